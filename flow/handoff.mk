# HAND-OFF
# Each revision's top goes to chip integration with its views, constraints, reports and the partitions' views beside
# it, in build/handoff/REVISION. Logs and stamps stay in build/handoff_work/REVISION.
HANDOFF := $(FLOW_BUILD)/handoff
HANDOFF_WORK := $(FLOW_BUILD)/handoff_work
HANDOFF_CORNERS := SS TT FF
HANDOFF_SCRIPTS := flow/scripts/handoff_ports.tcl flow/platform.tcl flow/settings/fpc_top.tcl
# At most two OpenROAD or OpenSTA sessions run at once beside the place-and-route runs, at two threads each.
HANDOFF_THREADS ?= 2
export HANDOFF_THREADS

# SOURCES
# The base revision is the flow's own top. The fast-reroute top is made from the base top's layout with the revised
# bank's abstract, and its functional constraints are the patched copy in which bit 58 of the banks' results is live.
HANDOFF_TOP_DB_base ?= $(FLOW_BUILD)/fpc_top/6_final.odb
HANDOFF_TOP_GDS_base ?= $(FLOW_BUILD)/fpc_top/6_final.gds
HANDOFF_SDC_func_base ?= constraints/fpc_top.func.sdc
HANDOFF_SDC_shift_base ?= constraints/fpc_top.shift.sdc
HANDOFF_BANK_base ?= $(FLOW_BUILD)/fpc_bank
HANDOFF_SIGNOFF_base ?= fpc_top fpc_bank fpc_front

HANDOFF_TOP_DB_frr ?= $(FRR_BUILD)/fpc_top/6_final.odb
HANDOFF_TOP_GDS_frr ?= $(FRR_BUILD)/fpc_top/6_final.gds
HANDOFF_SDC_func_frr ?= $(FRR_SDC_ROOT)/constraints/fpc_top.func.sdc
HANDOFF_SDC_shift_frr ?= $(FRR_SDC_ROOT)/constraints/fpc_top.shift.sdc
HANDOFF_SDC_STAMP_frr ?= $(FRR_SDC_STAMP)
HANDOFF_BANK_frr ?= $(FRR_BANK)
HANDOFF_SIGNOFF_frr ?= fpc_top_frr fpc_bank_frr fpc_front

HANDOFF_FRONT ?= $(FLOW_BUILD)/fpc_front

# FLAT TIMING
# scripts/flat_timing.tcl gives the timing across the levels of a revision, here from the handed-off netlists and
# SPEF, which a folder of links lays out as each level's build folder, and from the revision's constraints.
HANDOFF_FLAT_MODES ?= func shift
HANDOFF_FLAT_CORNERS ?= SS FF
# Exit 1 is the check's verdict of a miss, which the step keeps (see FLAT TIMING below); any other failure stops it.
HANDOFF_FLAT = { THREADS=$(HANDOFF_THREADS) CORNER=$(1) FLAT_MODE=$(2) FLAT_REVISION=$(3) FLAT_OUT=$(4) \
  FLAT_TOP=$(5)/fpc_top FLAT_BANK=$(5)/fpc_bank FLAT_FRONT=$(5)/fpc_front FLAT_SDC=$(6) FLAT_STAGE=6_final \
  sta -no_init -exit scripts/flat_timing.tcl; [ $$? -le 1 ]; }

# Each step logs to build/handoff_work/REVISION/STEP.log and keeps its run time beside it.
define handoff_run
	@mkdir -p $(HANDOFF_WORK)/$(1)
	@echo "handoff $(1) $(2)"
	@start=$$(date +%s); \
	$(3) > $(HANDOFF_WORK)/$(1)/$(2).log 2>&1 || { tail -30 $(HANDOFF_WORK)/$(1)/$(2).log; exit 1; }; \
	echo "$(2) $$(( $$(date +%s) - start )) s" > $(HANDOFF_WORK)/$(1)/$(2).time; cat $(HANDOFF_WORK)/$(1)/$(2).time
endef

# PARTITION VIEWS
# $(1) revision, $(2) partition, $(3) its build folder
define handoff_partition
$(HANDOFF_WORK)/$(1)/$(2).copied: $(3)/6_final.odb $(3)/6_final.gds $(3)/views/written
	@mkdir -p $(HANDOFF)/$(1)/$(2) $(HANDOFF_WORK)/$(1)
	cp $(3)/views/$(2).lef $(foreach corner,$(HANDOFF_CORNERS),$(3)/views/$(2)_$(corner).lib) $(HANDOFF)/$(1)/$(2)/
	cp $(3)/6_final.v $(HANDOFF)/$(1)/$(2)/$(2).v
	cp $(3)/6_final.gds $(HANDOFF)/$(1)/$(2)/$(2).gds
	$(foreach corner,$(HANDOFF_CORNERS),cp $(3)/6_final.spef $(HANDOFF)/$(1)/$(2)/$(2)_$(corner).spef;)
	touch $$@
endef

# TOP
# $(1) revision
define handoff_revision
HANDOFF_ENV_$(1) := LEVEL=fpc_top HANDOFF_DIR=$(HANDOFF)/$(1) HANDOFF_WORK=$(HANDOFF_WORK)/$(1) \
  HANDOFF_DB=$(HANDOFF)/$(1)/fpc_top.odb

$(eval $(call handoff_partition,$(1),fpc_bank,$(HANDOFF_BANK_$(1))))
$(eval $(call handoff_partition,$(1),fpc_front,$(HANDOFF_FRONT)))

$(HANDOFF)/$(1)/fpc_top.odb: $(HANDOFF_TOP_DB_$(1))
	@mkdir -p $(HANDOFF)/$(1)
	cp $$< $$@

$(HANDOFF)/$(1)/fpc_top.gds: $(HANDOFF_TOP_GDS_$(1))
	@mkdir -p $(HANDOFF)/$(1)
	cp $$< $$@

# Abstract, netlists and extraction, then one SPEF for each corner. The GDS is copied with the database, so that
# both come from the same build of the top.
$(HANDOFF_WORK)/$(1)/top.done: $(HANDOFF)/$(1)/fpc_top.odb $(HANDOFF)/$(1)/fpc_top.gds flow/scripts/handoff_top.tcl \
    flow/platform.tcl flow/settings/fpc_top.tcl
	$$(call handoff_run,$(1),top,$$(HANDOFF_ENV_$(1)) $(OPENROAD) -exit -no_init flow/scripts/handoff_top.tcl)
	$(foreach corner,$(HANDOFF_CORNERS),cp $(HANDOFF)/$(1)/fpc_top.spef $(HANDOFF)/$(1)/fpc_top_$(corner).spef;)
	rm $(HANDOFF)/$(1)/fpc_top.spef
	touch $$@

# Each mode's constraints are resolved at SS and written for the chip; FF is timed from the written file. The timing
# model of each corner is written in one session and its arcs are derated in a second.
$(HANDOFF_WORK)/$(1)/timing_%_SS.done: $(HANDOFF_WORK)/$(1)/top.done $(HANDOFF_WORK)/$(1)/fpc_bank.copied \
    $(HANDOFF_WORK)/$(1)/fpc_front.copied $(or $(HANDOFF_SDC_STAMP_$(1)),$(HANDOFF_SDC_func_$(1)) \
    $(HANDOFF_SDC_shift_$(1))) flow/scripts/handoff_timing.tcl $(HANDOFF_SCRIPTS)
	$$(call handoff_run,$(1),timing_$$*_SS,$$(HANDOFF_ENV_$(1)) CORNER=SS MODE=$$* \
	  HANDOFF_SDC=$$(HANDOFF_SDC_$$*_$(1)) HANDOFF_SDC_OUT=$(HANDOFF)/$(1)/fpc_top.$$*.sdc \
	  $(OPENROAD) -exit -no_init flow/scripts/handoff_timing.tcl)
	touch $$@

$(HANDOFF_WORK)/$(1)/timing_%_FF.done: $(HANDOFF_WORK)/$(1)/timing_%_SS.done
	$$(call handoff_run,$(1),timing_$$*_FF,$$(HANDOFF_ENV_$(1)) CORNER=FF MODE=$$* \
	  HANDOFF_SDC=$(HANDOFF)/$(1)/fpc_top.$$*.sdc $(OPENROAD) -exit -no_init flow/scripts/handoff_timing.tcl)
	touch $$@

$(HANDOFF_WORK)/$(1)/liberty_%.done: $(HANDOFF_WORK)/$(1)/timing_func_SS.done flow/scripts/handoff_liberty.tcl \
    $(HANDOFF_SCRIPTS)
	$$(call handoff_run,$(1),liberty_model_$$*,$$(HANDOFF_ENV_$(1)) CORNER=$$* LIBERTY_PASS=model \
	  $(OPENROAD) -exit -no_init flow/scripts/handoff_liberty.tcl)
	$$(call handoff_run,$(1),liberty_insertion_$$*,$$(HANDOFF_ENV_$(1)) CORNER=$$* LIBERTY_PASS=insertion \
	  $(OPENROAD) -exit -no_init flow/scripts/handoff_liberty.tcl)
	$$(call handoff_run,$(1),liberty_$$*,$$(HANDOFF_ENV_$(1)) CORNER=$$* LIBERTY_PASS=derate \
	  $(OPENROAD) -exit -no_init flow/scripts/handoff_liberty.tcl)
	touch $$@

# IR DROP
# Sign-off's static drop of each level, taken from its runs once they are shown to have judged these databases.
$(HANDOFF)/$(1)/reports/ir.rpt: $(HANDOFF_WORK)/$(1)/fpc_bank.copied $(HANDOFF_WORK)/$(1)/fpc_front.copied \
    $(HANDOFF)/$(1)/fpc_top.odb flow/scripts/handoff_ir.tcl \
    $(foreach run,$(HANDOFF_SIGNOFF_$(1)),$(FLOW_BUILD)/signoff/$(run)/report.json)
	@mkdir -p $(HANDOFF)/$(1)/reports
	$$(call handoff_run,$(1),ir,tclsh flow/scripts/handoff_ir.tcl $$@.partial \
	  fpc_top $(FLOW_BUILD)/signoff/$(word 1,$(HANDOFF_SIGNOFF_$(1))) \
	    "$(HANDOFF_TOP_DB_$(1)) $(HANDOFF)/$(1)/fpc_top.odb" \
	  fpc_bank $(FLOW_BUILD)/signoff/$(word 2,$(HANDOFF_SIGNOFF_$(1))) \
	    "$(HANDOFF_BANK_$(1))/6_final.odb $(HANDOFF_BANK_$(1))/6_final.odb \
	    $(HANDOFF_BANK_$(1))/6_final.gds $(HANDOFF)/$(1)/fpc_bank/fpc_bank.gds" \
	  fpc_front $(FLOW_BUILD)/signoff/$(word 3,$(HANDOFF_SIGNOFF_$(1))) \
	    "$(HANDOFF_FRONT)/6_final.odb $(HANDOFF_FRONT)/6_final.odb \
	    $(HANDOFF_FRONT)/6_final.gds $(HANDOFF)/$(1)/fpc_front/fpc_front.gds")
	mv $$@.partial $$@

# READ-BACK
# The views are read in fresh sessions, and their port timing must agree with the top's own report.
$(HANDOFF_WORK)/$(1)/readback_%.done: $(HANDOFF_WORK)/$(1)/timing_func_%.done \
    $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_WORK)/$(1)/liberty_$(corner).done) \
    flow/scripts/handoff_readback.tcl flow/scripts/handoff_readback_model.tcl $(HANDOFF_SCRIPTS)
	$$(call handoff_run,$(1),readback_$$*,$$(HANDOFF_ENV_$(1)) CORNER=$$* \
	  sta -no_init -exit flow/scripts/handoff_readback.tcl)
	$$(call handoff_run,$(1),readback_model_$$*,$$(HANDOFF_ENV_$(1)) CORNER=$$* \
	  $(OPENROAD) -exit -no_init flow/scripts/handoff_readback_model.tcl)
	touch $$@

# FLAT TIMING
# Flat timing across the levels of this revision, in each mode. Its verdict goes into reports/flat beside its report:
# a miss is a finding for the chip team and stays in the pending list of sign-off, so it does not hold back the views,
# while a run that stops (any exit other than 0 for a pass and 1 for a miss) or gives no verdict fails.
$(HANDOFF_WORK)/$(1)/flat_%.done: $(HANDOFF_WORK)/$(1)/fpc_bank.copied $(HANDOFF_WORK)/$(1)/fpc_front.copied \
    $(HANDOFF_WORK)/$(1)/top.done $(HANDOFF_WORK)/$(1)/timing_func_SS.done scripts/flat_timing.tcl
	@mkdir -p $(HANDOFF)/$(1)/reports/flat
	for level in fpc_top fpc_bank fpc_front; do \
	  mkdir -p $(HANDOFF_WORK)/$(1)/flat_source/$$$$level; \
	  folder=$$$$(cd $(HANDOFF)/$(1) && pwd); [ $$$$level = fpc_top ] || folder=$$$$folder/$$$$level; \
	  ln -sfn $$$$folder/$$$$level.v $(HANDOFF_WORK)/$(1)/flat_source/$$$$level/6_final.v; \
	  ln -sfn $$$$folder/$$$${level}_SS.spef $(HANDOFF_WORK)/$(1)/flat_source/$$$$level/6_final.spef; \
	done
	$$(call handoff_run,$(1),flat_$$*,$$(call HANDOFF_FLAT,$$(lastword $$(subst _, ,$$*)),$$(firstword \
	  $$(subst _, ,$$*)),$(1),$(HANDOFF)/$(1)/reports/flat,$(HANDOFF_WORK)/$(1)/flat_source,$$(HANDOFF_SDC_$$(firstword \
	  $$(subst _, ,$$*))_$(1))))
	grep -E '^FLAT .*: (PASS|FAIL)' $(HANDOFF_WORK)/$(1)/flat_$$*.log > $(HANDOFF)/$(1)/reports/flat/verdict_$$*.txt
	touch $$@

# MANIFEST
$(HANDOFF)/$(1)/SHA256SUMS: $(foreach corner,SS FF,$(HANDOFF_WORK)/$(1)/readback_$(corner).done) \
    $(foreach mode,func shift,$(foreach corner,SS FF,$(HANDOFF_WORK)/$(1)/timing_$(mode)_$(corner).done)) \
    $(HANDOFF)/$(1)/reports/ir.rpt \
    $(foreach mode,$(HANDOFF_FLAT_MODES),$(foreach corner,$(HANDOFF_FLAT_CORNERS),$(HANDOFF_WORK)/$(1)/flat_$(mode)_$(corner).done))
	cd $(HANDOFF)/$(1) && find . -type f ! -name SHA256SUMS | sort | xargs sha256sum > SHA256SUMS.partial
	mv $(HANDOFF)/$(1)/SHA256SUMS.partial $$@

handoff-$(1): $(HANDOFF)/$(1)/SHA256SUMS

.PRECIOUS: $(HANDOFF_WORK)/$(1)/timing_%_SS.done $(HANDOFF_WORK)/$(1)/timing_%_FF.done \
  $(HANDOFF_WORK)/$(1)/liberty_%.done $(HANDOFF_WORK)/$(1)/readback_%.done $(HANDOFF_WORK)/$(1)/flat_%.done
endef

$(foreach revision,base frr,$(eval $(call handoff_revision,$(revision))))

# Both revisions must share the abstract and the timing arcs, bit 58 of the result apart.
$(HANDOFF)/revisions.rpt: $(HANDOFF)/base/SHA256SUMS $(HANDOFF)/frr/SHA256SUMS flow/scripts/handoff_revisions.tcl
	tclsh flow/scripts/handoff_revisions.tcl $@.partial $(HANDOFF)/base $(HANDOFF)/frr $(HANDOFF_CORNERS)
	mv $@.partial $@

handoff: handoff-base handoff-frr $(HANDOFF)/revisions.rpt

# CHECKS SEEN TO FAIL
handoff-bad: $(HANDOFF_WORK)/base/readback_SS.done
	sh tests/handoff_readback_bad.sh base SS
	sh tests/handoff_ir_bad.sh
	sh tests/handoff_revisions_bad.sh $(HANDOFF)/base SS
	sh tests/handoff_flat_bad.sh

.PHONY: handoff handoff-base handoff-frr handoff-bad
