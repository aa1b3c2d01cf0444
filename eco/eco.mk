# FAST-REROUTE REVISION SOURCES
# The frozen tree is copied and the revision's patch applied to the copy, so make still rebuilds the base from rtl/.
FRR_BUILD := $(FLOW_BUILD)/frr
FRR_SOURCE := $(FRR_BUILD)/src
FRR_SOURCE_STAMP := $(FRR_BUILD)/src.applied
FRR_PATCHES := eco/frr/rtl.patch eco/frr/tb.patch

.PHONY: eco-frr-src eco-frr-vectors eco-frr-bank eco-frr-top

eco-frr-src: $(FRR_SOURCE_STAMP)

# Each patch gets a dry run before it is applied, so that a patch that no
# longer fits stops make and leaves no half-patched copy behind.
$(FRR_SOURCE_STAMP): $(FRR_PATCHES) $(wildcard rtl/*.sv tb/*.sv tb/models/*.sv tests/cases/* model/*)
	rm -rf $(FRR_SOURCE) $@
	mkdir -p $(FRR_SOURCE)
	cp -r rtl tb tests model $(FRR_SOURCE)/
	for patch_file in $(FRR_PATCHES); do \
	  patch -p1 --dry-run --batch --forward --fuzz=0 -d $(FRR_SOURCE) < $$patch_file > $(FRR_BUILD)/patch_check.log 2>&1 || { \
	    cat $(FRR_BUILD)/patch_check.log; \
	    echo "eco-frr-src: $$patch_file does not apply cleanly to this tree"; \
	    rm -rf $(FRR_SOURCE); \
	    exit 1; \
	  }; \
	  patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch -d $(FRR_SOURCE) < $$patch_file || { \
	    echo "eco-frr-src: $$patch_file failed"; \
	    rm -rf $(FRR_SOURCE); \
	    exit 1; \
	  }; \
	done
	touch $@

# FAST-REROUTE VECTORS
# The revision's results file must be what its generator writes, and the base files must stay as they are.
eco-frr-vectors: eco-frr-src
	mkdir -p $(FRR_BUILD)/cases
	python3 $(FRR_SOURCE)/model/fpc_model.py --self-test
	python3 $(FRR_SOURCE)/model/gen_vectors.py --frr --output $(FRR_BUILD)/cases
	cmp $(FRR_BUILD)/cases/model_headers.hex tests/cases/model_headers.hex
	cmp $(FRR_BUILD)/cases/model_results.hex tests/cases/model_results.hex
	cmp $(FRR_BUILD)/cases/model_results_frr.hex $(FRR_SOURCE)/tests/cases/model_results_frr.hex

# FAST-REROUTE BANK
# The revision is synthesized by the flow's own script into its own build root, for the equivalence check. The patch
# adds the revision's gates to a copy of the routed base bank, which stays as it is, and routes them. The final stage
# is the flow's own script on that build root.
FRR_BANK := $(FRR_BUILD)/fpc_bank
FRR_ENV := LEVEL=fpc_bank BUILD_ROOT=$(FRR_BUILD)

define eco_run
	@mkdir -p $(FRR_BANK)/logs
	@echo "frr $(1)"
	@start=$$(date +%s); \
	$(2) > $(FRR_BANK)/logs/$(1).log 2>&1 || { tail -30 $(FRR_BANK)/logs/$(1).log; exit 1; }; \
	echo "$(1) $$(( $$(date +%s) - start )) s" > $(FRR_BANK)/logs/$(1).time; cat $(FRR_BANK)/logs/$(1).time
endef

# The revision's netlist follows the RTL and its patch alone; a change to the bench or the cases renews the copy only.
$(FRR_BANK)/1_synth.v: eco/frr/rtl.patch $(FLOW_RTL_fpc_bank) flow/scripts/synth.tcl flow/settings/fpc_bank.tcl flow/platform.tcl \
    $(FLOW_LIB_STAMP) | $(FRR_SOURCE_STAMP)
	@mkdir -p $(FRR_BANK)
	ln -sfn ../lib $(FRR_BUILD)/lib
	$(call eco_run,1_synth,$(FRR_ENV) RTL_FILES="`ls $(FRR_SOURCE)/rtl/fpc_pkg.sv $(FRR_SOURCE)/rtl/fpc_bank*.sv \
	  $(FRR_SOURCE)/rtl/fpc_sram_*.sv`" $(YOSYS) -c flow/scripts/synth.tcl)

$(FRR_BANK)/5_1_eco_patch.odb: $(FRR_BANK)/1_synth.v $(FLOW_BUILD)/fpc_bank/6_final.odb eco/frr/patch_netlist.tcl $(FLOW_COMMON)
	$(call eco_run,5_1_eco_patch,$(FRR_ENV) ECO_BASE=$(FLOW_BUILD)/fpc_bank $(OPENROAD) -exit -no_init eco/frr/patch_netlist.tcl)

# The changed nets take their guides from a route of every signal net, and the detailed route then routes every
# signal net again from its guides. Every clock net keeps the base's wires, held as FIXED, apart from the clock leaves
# that the new flip-flops join. The routed ECO of the base flow, threshold swaps and hold buffers, follows on the
# extracted wires.
$(FRR_BANK)/5_1_eco_guides.txt: $(FRR_BANK)/5_1_eco_patch.odb eco/frr/guides.tcl $(FLOW_COMMON)
	$(call eco_run,5_1_eco_guides,$(FRR_ENV) $(OPENROAD) -exit -no_init eco/frr/guides.tcl)

$(FRR_BANK)/5_route.odb: $(FRR_BANK)/5_1_eco_guides.txt eco/frr/route.tcl flow/scripts/route_changed.tcl $(FLOW_COMMON)
	$(call eco_run,5_2_eco_route,$(FRR_ENV) FLOW_THREADS=7 $(OPENROAD) -exit -no_init eco/frr/route.tcl)

$(FRR_BANK)/5_3_repair.odb: $(FRR_BANK)/5_route.odb eco/frr/extract.tcl $(FLOW_COMMON)
	$(call eco_run,5_3_extract,$(FRR_ENV) $(OPENROAD) -exit -no_init eco/frr/extract.tcl)

$(FRR_BANK)/5_4_eco.odb: $(FRR_BANK)/5_3_repair.odb flow/scripts/eco_routed.tcl flow/scripts/route_changed.tcl $(FLOW_COMMON)
	$(call eco_run,5_4_eco_swap,$(FRR_ENV) ECO_PASS=swap $(OPENROAD) -exit -no_init flow/scripts/eco_routed.tcl)
	$(call eco_run,5_4_eco,$(FRR_ENV) $(OPENROAD) -exit -no_init flow/scripts/eco_routed.tcl)

$(FRR_BANK)/5_5_slew.odb: $(FRR_BANK)/5_4_eco.odb eco/frr/slew.tcl flow/scripts/route_changed.tcl $(FLOW_COMMON)
	$(call eco_run,5_5_slew,$(FRR_ENV) $(OPENROAD) -exit -no_init eco/frr/slew.tcl)

$(FRR_BANK)/6_final.odb: $(FRR_BANK)/5_5_slew.odb flow/scripts/final.tcl flow/scripts/final_report.tcl $(FLOW_COMMON)
	$(call eco_run,6_final,$(FRR_ENV) FINAL_SOURCE=5_5_slew $(OPENROAD) -exit -no_init flow/scripts/final.tcl)
	$(call eco_run,6_report_SS,$(FRR_ENV) CORNER=SS $(OPENROAD) -exit -no_init flow/scripts/final_report.tcl)
	$(call eco_run,6_report_FF,$(FRR_ENV) CORNER=FF $(OPENROAD) -exit -no_init flow/scripts/final_report.tcl)

$(FRR_BANK)/6_final.gds: $(FRR_BANK)/6_final.odb flow/scripts/gds.py
	$(call eco_run,6_gds,GDS_TECHNOLOGY=$(FLOW_PLATFORM)/KLayout/asap7.lyt GDS_ALLOW_EMPTY=fake GDS_LEFS="$(FLOW_LEFS)" \
	  GDS_SOURCES="$(FLOW_CELL_GDS)" $(PYTHON_EXE) flow/scripts/gds.py $(FRR_BANK)/6_final.def $@ fpc_bank)

$(FRR_BANK)/views/written: $(FRR_BANK)/6_final.odb flow/scripts/views.tcl constraints/fpc_bank.func.sdc $(FLOW_COMMON)
	$(call eco_run,views_SS,$(FRR_ENV) CORNER=SS VIEW_SOURCE=6_final $(OPENROAD) -exit -no_init flow/scripts/views.tcl)
	$(call eco_run,views_TT,$(FRR_ENV) CORNER=TT VIEW_SOURCE=6_final $(OPENROAD) -exit -no_init flow/scripts/views.tcl)
	$(call eco_run,views_FF,$(FRR_ENV) CORNER=FF VIEW_SOURCE=6_final $(OPENROAD) -exit -no_init flow/scripts/views.tcl)
	@touch $@

$(FRR_BANK)/reports/6_final.png: $(FRR_BANK)/6_final.odb flow/scripts/image.tcl $(FLOW_COMMON)
	$(call eco_run,6_image,$(FRR_ENV) IMAGE_SOURCE=6_final $(OPENROAD) -exit -no_init flow/scripts/image.tcl)

# Every clock net keeps the base's wires to the end, apart from the clock leaves of the patch.
$(FRR_BANK)/reports/clock_wires.rpt: $(FRR_BANK)/6_final.odb $(FLOW_BUILD)/fpc_bank/6_final.odb scripts/check_clock_wires.tcl
	$(call eco_run,6_clock_wires,BASE_DB=$(FLOW_BUILD)/fpc_bank/6_final.odb CHECK_DB=$(FRR_BANK)/6_final.odb \
	  $(OPENROAD) -exit -no_init scripts/check_clock_wires.tcl)
	cp $(FRR_BANK)/logs/6_clock_wires.log $@

eco-frr-bank: $(FRR_BANK)/6_final.gds $(FRR_BANK)/views/written $(FRR_BANK)/reports/6_final.png \
  $(FRR_BANK)/reports/clock_wires.rpt

# FAST-REROUTE CONSTRAINTS
# The top's constraints for the revision are a patch on a copy of its own, kept apart from the sources of the bank,
# so that a change to them does not start the bank's revision again.
FRR_SDC_ROOT := $(FRR_BUILD)/sdc
FRR_SDC_STAMP := $(FRR_SDC_ROOT)/applied

$(FRR_SDC_STAMP): eco/frr/constraints.patch constraints/fpc_top.func.sdc constraints/fpc_top.shift.sdc
	rm -rf $(FRR_SDC_ROOT)
	mkdir -p $(FRR_SDC_ROOT)
	cp -r constraints $(FRR_SDC_ROOT)/
	patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch -d $(FRR_SDC_ROOT) < eco/frr/constraints.patch || { \
	  echo "eco-frr-top: eco/frr/constraints.patch does not apply cleanly to this tree"; \
	  rm -rf $(FRR_SDC_ROOT); \
	  exit 1; \
	}
	touch $@

# FAST-REROUTE TOP
# The top keeps the base's layout. A scripted stage reads the base top's final layout again over the revised bank's
# abstract, and the GDS takes the revised bank's layout. Its reports time bit 58 with the revision's constraints.
FRR_TOP := $(FRR_BUILD)/fpc_top
FRR_TOP_ENV := LEVEL=fpc_top BUILD_ROOT=$(FRR_BUILD)

define eco_top_run
	@mkdir -p $(FRR_TOP)/logs
	@echo "frr top $(1)"
	@start=$$(date +%s); \
	$(2) > $(FRR_TOP)/logs/$(1).log 2>&1 || { tail -30 $(FRR_TOP)/logs/$(1).log; exit 1; }; \
	echo "$(1) $$(( $$(date +%s) - start )) s" > $(FRR_TOP)/logs/$(1).time; cat $(FRR_TOP)/logs/$(1).time
endef

$(FRR_TOP)/6_final.odb: $(FLOW_BUILD)/fpc_top/6_final.odb $(FRR_BANK)/views/written $(FLOW_BUILD)/fpc_front/views/written \
    $(FRR_SDC_STAMP) eco/frr/top.tcl eco/frr/top_report.tcl $(FLOW_COMMON)
	@mkdir -p $(FRR_TOP)
	ln -sfn ../lib $(FRR_BUILD)/lib
	ln -sfn ../fpc_front $(FRR_BUILD)/fpc_front
	$(call eco_top_run,6_final,$(FRR_TOP_ENV) ECO_BASE=$(FLOW_BUILD)/fpc_top $(OPENROAD) -exit -no_init eco/frr/top.tcl)
	$(call eco_top_run,6_report_SS,$(FRR_TOP_ENV) CORNER=SS FRR_CONSTRAINTS=$(FRR_SDC_ROOT)/constraints/fpc_top.func.sdc \
	  $(OPENROAD) -exit -no_init eco/frr/top_report.tcl)
	$(call eco_top_run,6_report_FF,$(FRR_TOP_ENV) CORNER=FF FRR_CONSTRAINTS=$(FRR_SDC_ROOT)/constraints/fpc_top.func.sdc \
	  $(OPENROAD) -exit -no_init eco/frr/top_report.tcl)

$(FRR_TOP)/6_final.gds: $(FRR_TOP)/6_final.odb $(FRR_BANK)/6_final.gds $(FLOW_BUILD)/fpc_front/6_final.gds flow/scripts/gds.py
	$(call eco_top_run,6_gds,GDS_TECHNOLOGY=$(FLOW_PLATFORM)/KLayout/asap7.lyt GDS_ALLOW_EMPTY=fake \
	  GDS_LEFS="$(FLOW_LEFS) $(FRR_BANK)/views/fpc_bank.lef $(FLOW_BUILD)/fpc_front/views/fpc_front.lef" \
	  GDS_SOURCES="$(FLOW_CELL_GDS) $(FRR_BANK)/6_final.gds $(FLOW_BUILD)/fpc_front/6_final.gds" \
	  $(PYTHON_EXE) flow/scripts/gds.py $(FRR_TOP)/6_final.def $@ fpc_top)

eco-frr-top: $(FRR_TOP)/6_final.gds

.PRECIOUS: $(FRR_BANK)/1_synth.v $(FRR_BANK)/5_1_eco_patch.odb $(FRR_BANK)/5_1_eco_guides.txt \
  $(FRR_BANK)/5_route.odb $(FRR_BANK)/5_3_repair.odb $(FRR_BANK)/5_4_eco.odb \
  $(FRR_BANK)/5_5_slew.odb $(FRR_BANK)/6_final.odb $(FRR_BANK)/6_final.gds \
  $(FRR_BANK)/views/written $(FRR_TOP)/6_final.odb $(FRR_TOP)/6_final.gds
