# Thread count for every tool run; results repeat exactly only at a fixed count
THREADS ?= 8
export THREADS

LEVELS := fpc_bank fpc_front fpc_top

.PHONY: all ci bench early model signoff clean

all: bench

# FUNCTION
bench:
	for level in $(LEVELS); do signoff run signoff/$$level.toml --only lock,design,bench --out build/signoff/$$level.bench || exit 1; done

include flow/flow.mk
include model/model.mk
include eco/eco.mk
include flow/handoff.mk

# CONTINUOUS INTEGRATION
ci:
	bash scripts/ci.sh

# SIGN-OFF
# Every level to GDS, then the sign-off command and the project's own checks at each level. It takes hours and runs outside CI.
signoff:
	bash scripts/signoff.sh

clean:
	rm -rf build/*
