FLOW_BUILD ?= build
FLOW_LOG = $(FLOW_BUILD)/$*/logs
# Each level's synthesis follows the RTL files that its settings read.
FLOW_RTL_fpc_bank := $(wildcard rtl/fpc_pkg.sv rtl/fpc_bank*.sv rtl/fpc_sram_*.sv)
FLOW_RTL_fpc_front := $(wildcard rtl/fpc_pkg.sv rtl/fpc_front*.sv)
FLOW_RTL_fpc_top := $(wildcard rtl/*.sv)
FLOW_COMMON := flow/platform.tcl flow/scripts/open.tcl
FLOW_VIEW_SOURCE ?= 6_final
OPENROAD ?= openroad
YOSYS ?= yosys

# THREADS
# Yosys runs read_slang and every OpenROAD session on the thread count of flow/platform.tcl (8 unless FLOW_THREADS is set).
# Results repeat exactly only at one count, so a level built at another count keeps it here. The front's signed-off
# database was routed at six (run route-14).
FLOW_THREADS_fpc_front := 6

export FLOW_HOME
export BUILD_ROOT := $(FLOW_BUILD)
# The GUI renders layout images without a display.
export QT_QPA_PLATFORM := offscreen

# Each stage logs to build/LEVEL/logs/STAGE.log and keeps its run time beside it.
define flow_run
	@mkdir -p $(FLOW_LOG)
	@echo "$* $(1)"
	@start=$$(date +%s); \
	LEVEL=$* $(if $(FLOW_THREADS_$*),FLOW_THREADS=$(FLOW_THREADS_$*)) $(2) > $(FLOW_LOG)/$(1).log 2>&1 || { tail -30 $(FLOW_LOG)/$(1).log; exit 1; }; \
	echo "$(1) $$(( $$(date +%s) - start )) s" > $(FLOW_LOG)/$(1).time; cat $(FLOW_LOG)/$(1).time
endef

# LIBERTY
# Yosys and ABC read the kit's Liberty uncompressed; the copies live in the build tree only.
FLOW_LIB_STAMP := $(FLOW_BUILD)/lib/.unpacked
$(FLOW_LIB_STAMP):
	@mkdir -p $(FLOW_BUILD)/lib
	for f in $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*_nldm_2*.lib*; do \
	  case $$f in *.gz) gunzip -c $$f > $(FLOW_BUILD)/lib/$$(basename $$f .gz) ;; *) cp $$f $(FLOW_BUILD)/lib/ ;; esac; \
	done
	@touch $@

# STAGES
define flow_synth_rule
$(FLOW_BUILD)/$(1)/1_synth.v: $(FLOW_RTL_$(1))
endef
$(foreach level,fpc_bank fpc_front fpc_top,$(eval $(call flow_synth_rule,$(level))))

$(FLOW_BUILD)/%/1_synth.v: flow/scripts/synth.tcl flow/settings/%.tcl flow/platform.tcl $(FLOW_LIB_STAMP)
	$(call flow_run,1_synth,$(YOSYS) -c flow/scripts/synth.tcl)

$(FLOW_BUILD)/%/2_1_floorplan.odb: $(FLOW_BUILD)/%/1_synth.v flow/scripts/floorplan.tcl flow/scripts/floorplan_%.tcl \
    flow/scripts/pins_%.tcl flow/settings/%.tcl constraints/%.func.sdc $(FLOW_COMMON)
	$(call flow_run,2_1_floorplan,$(OPENROAD) -exit -no_init flow/scripts/floorplan.tcl)

# The top's scan enable branch is made at global placement (flow/scripts/pins_fpc_top.tcl).
$(FLOW_BUILD)/fpc_top/3_1_global_place.odb: flow/scripts/scan_branch.tcl

$(FLOW_BUILD)/%/2_2_scan.odb: $(FLOW_BUILD)/%/2_1_floorplan.odb flow/scripts/scan_swap.tcl $(FLOW_COMMON)
	$(call flow_run,2_2_scan,$(OPENROAD) -exit -no_init flow/scripts/scan_swap.tcl)

$(FLOW_BUILD)/%/2_3_pdn.odb: $(FLOW_BUILD)/%/2_2_scan.odb flow/scripts/pdn.tcl flow/scripts/pdn_partition.tcl \
    flow/scripts/pdn_top.tcl $(FLOW_COMMON)
	$(call flow_run,2_3_pdn,$(OPENROAD) -exit -no_init flow/scripts/pdn.tcl)

$(FLOW_BUILD)/%/3_1_global_place.odb: $(FLOW_BUILD)/%/2_3_pdn.odb flow/scripts/global_place.tcl flow/scripts/scan_stitch.tcl $(FLOW_COMMON)
	$(call flow_run,3_1_global_place,$(OPENROAD) -exit -no_init flow/scripts/global_place.tcl)

$(FLOW_BUILD)/fpc_bank/3_1_global_place.odb: flow/scripts/blockages_fpc_bank.tcl
$(FLOW_BUILD)/fpc_bank/2_1_floorplan.odb: flow/scripts/constraints_fpc_bank.tcl
$(FLOW_BUILD)/fpc_top/2_1_floorplan.odb: flow/scripts/constraints_fpc_top.tcl

$(FLOW_BUILD)/%/3_place.odb: $(FLOW_BUILD)/%/3_1_global_place.odb flow/scripts/place.tcl flow/scripts/report_place.tcl $(FLOW_COMMON)
	$(call flow_run,3_place,$(OPENROAD) -exit -no_init flow/scripts/place.tcl)

$(FLOW_BUILD)/fpc_top/4_1_cts.odb: flow/scripts/cts_pre_fpc_top.tcl flow/scripts/cts_fpc_top.tcl flow/scripts/partition_views.tcl
$(FLOW_BUILD)/fpc_bank/4_1_cts.odb: flow/scripts/cts_pre_fpc_bank.tcl

$(FLOW_BUILD)/%/4_1_cts.odb: $(FLOW_BUILD)/%/3_place.odb flow/scripts/cts.tcl $(FLOW_COMMON)
	$(call flow_run,4_1_cts,$(OPENROAD) -exit -no_init flow/scripts/cts.tcl)

$(FLOW_BUILD)/%/4_cts.odb: $(FLOW_BUILD)/%/4_1_cts.odb flow/scripts/hold.tcl $(FLOW_COMMON)
	$(call flow_run,4_2_hold,$(OPENROAD) -exit -no_init flow/scripts/hold.tcl)
	$(call flow_run,4_3_hold_slow,HOLD_PASS=slow $(OPENROAD) -exit -no_init flow/scripts/hold.tcl)

$(FLOW_BUILD)/%/5_1_global_route.odb: $(FLOW_BUILD)/%/4_cts.odb flow/scripts/global_route.tcl $(FLOW_COMMON)
	$(call flow_run,5_1_global_route,$(OPENROAD) -exit -no_init flow/scripts/global_route.tcl)

$(FLOW_BUILD)/%/5_route.odb: $(FLOW_BUILD)/%/5_1_global_route.odb flow/scripts/detailed_route.tcl flow/settings/%.tcl \
    $(FLOW_COMMON)
	$(call flow_run,5_route,$(OPENROAD) -exit -no_init flow/scripts/detailed_route.tcl)

# Repair on the extracted routed wires; a level without a routed repair passes its database through.
$(FLOW_BUILD)/%/5_3_repair.odb: $(FLOW_BUILD)/%/5_route.odb flow/scripts/repair_routed.tcl flow/scripts/route_changed.tcl \
    flow/settings/%.tcl $(FLOW_COMMON)
	$(call flow_run,5_3_extract,REPAIR_PASS=extract $(OPENROAD) -exit -no_init flow/scripts/repair_routed.tcl)
	$(call flow_run,5_3_repair,$(OPENROAD) -exit -no_init flow/scripts/repair_routed.tcl)

# At the top the partitions' clock pins are brought back to their goal on the extracted wires, and the port registers
# to the mean at FF, by threshold voltage.
$(FLOW_BUILD)/fpc_top/5_3_repair.odb: $(FLOW_BUILD)/%/5_3_repair.odb: $(FLOW_BUILD)/%/5_route.odb flow/scripts/repair_routed.tcl \
    flow/scripts/route_changed.tcl flow/scripts/clock_pins_%.tcl flow/scripts/clock_ports_%.tcl \
    flow/scripts/partition_views.tcl $(FLOW_COMMON)
	$(call flow_run,5_3_extract,REPAIR_PASS=extract $(OPENROAD) -exit -no_init flow/scripts/repair_routed.tcl)
	$(call flow_run,5_3_repair,$(OPENROAD) -exit -no_init flow/scripts/repair_routed.tcl)
	$(call flow_run,5_3_clock_pins,$(OPENROAD) -exit -no_init flow/scripts/clock_pins_fpc_top.tcl)
	$(call flow_run,5_3_clock_ports,$(OPENROAD) -exit -no_init flow/scripts/clock_ports_fpc_top.tcl)

# Threshold swaps for setup on the repaired database, then its last slew and hold fixes; a level without this ECO
# passes its database through.
$(FLOW_BUILD)/%/5_4_eco.odb: $(FLOW_BUILD)/%/5_3_repair.odb flow/scripts/eco_routed.tcl flow/scripts/route_changed.tcl \
    flow/settings/%.tcl $(FLOW_COMMON)
	$(call flow_run,5_4_eco_swap,ECO_PASS=swap $(OPENROAD) -exit -no_init flow/scripts/eco_routed.tcl)
	$(call flow_run,5_4_eco,$(OPENROAD) -exit -no_init flow/scripts/eco_routed.tcl)

# Threshold swaps for flat timing at the front and the top: faster hold buffers on the front's header inputs, and a
# margin on the paths into the partitions at the top.
$(FLOW_BUILD)/fpc_front/5_5_swap.odb: $(FLOW_BUILD)/%/5_5_swap.odb: $(FLOW_BUILD)/%/5_4_eco.odb flow/scripts/swap_routed.tcl \
    flow/settings/%.tcl $(FLOW_COMMON)
	$(call flow_run,5_5_swap_list,SWAP_PASS=list SWAP_SOURCE=5_4_eco $(OPENROAD) -exit -no_init flow/scripts/swap_routed.tcl)
	$(call flow_run,5_5_swap_hold,SWAP_PASS=hold SWAP_SOURCE=5_4_eco $(OPENROAD) -exit -no_init flow/scripts/swap_routed.tcl)
	$(call flow_run,5_5_swap_verify_FF,SWAP_PASS=verify SWAP_CORNER=FF SWAP_SOURCE=5_5_swap $(OPENROAD) -exit -no_init flow/scripts/swap_routed.tcl)
	$(call flow_run,5_5_swap_verify_SS,SWAP_PASS=verify SWAP_CORNER=SS SWAP_SOURCE=5_5_swap $(OPENROAD) -exit -no_init flow/scripts/swap_routed.tcl)
	$(call flow_run,5_5_swap_slower,SWAP_PASS=slower SWAP_SOURCE=5_5_swap $(OPENROAD) -exit -no_init flow/scripts/swap_routed.tcl)
	$(call flow_run,5_5_swap_slower_check,SWAP_PASS=slower_check SWAP_SOURCE=5_5_swap $(OPENROAD) -exit -no_init flow/scripts/swap_routed.tcl)
	$(call flow_run,5_5_swap_report,SWAP_PASS=report SWAP_SOURCE=5_5_swap $(OPENROAD) -exit -no_init flow/scripts/swap_routed.tcl)

$(FLOW_BUILD)/fpc_top/5_5_swap.odb: $(FLOW_BUILD)/%/5_5_swap.odb: $(FLOW_BUILD)/%/5_4_eco.odb flow/scripts/swap_routed.tcl \
    flow/settings/%.tcl $(FLOW_COMMON)
	$(call flow_run,5_5_swap_setup,SWAP_PASS=setup SWAP_SOURCE=5_4_eco $(OPENROAD) -exit -no_init flow/scripts/swap_routed.tcl)
	$(call flow_run,5_5_swap_verify_FF,SWAP_PASS=verify SWAP_CORNER=FF SWAP_SOURCE=5_4_eco $(OPENROAD) -exit -no_init flow/scripts/swap_routed.tcl)
	$(call flow_run,5_5_swap_verify_SS,SWAP_PASS=verify SWAP_CORNER=SS SWAP_SOURCE=5_5_swap $(OPENROAD) -exit -no_init flow/scripts/swap_routed.tcl)
	$(call flow_run,5_5_swap_slower,SWAP_PASS=slower SWAP_SOURCE=5_5_swap $(OPENROAD) -exit -no_init flow/scripts/swap_routed.tcl)
	$(call flow_run,5_5_swap_slower_check,SWAP_PASS=slower_check SWAP_SOURCE=5_5_swap $(OPENROAD) -exit -no_init flow/scripts/swap_routed.tcl)
	$(call flow_run,5_5_swap_report,SWAP_PASS=report SWAP_SOURCE=5_5_swap $(OPENROAD) -exit -no_init flow/scripts/swap_routed.tcl)

$(FLOW_BUILD)/fpc_front/6_final.odb: $(FLOW_BUILD)/%/6_final.odb: $(FLOW_BUILD)/%/5_5_swap.odb \
    flow/scripts/final.tcl flow/scripts/final_report.tcl $(FLOW_COMMON)
	$(call flow_run,6_final,FINAL_SOURCE=5_5_swap $(OPENROAD) -exit -no_init flow/scripts/final.tcl)
	$(call flow_run,6_report_SS,CORNER=SS $(OPENROAD) -exit -no_init flow/scripts/final_report.tcl)
	$(call flow_run,6_report_FF,CORNER=FF $(OPENROAD) -exit -no_init flow/scripts/final_report.tcl)

# The top's strong repair buffers leave the first row along its bottom edge (flow/scripts/edge_fpc_top.tcl).
$(FLOW_BUILD)/fpc_top/5_6_edge.odb: $(FLOW_BUILD)/%/5_6_edge.odb: $(FLOW_BUILD)/%/5_5_swap.odb \
    flow/scripts/edge_fpc_top.tcl flow/scripts/route_changed.tcl $(FLOW_COMMON)
	$(call flow_run,5_6_edge,$(OPENROAD) -exit -no_init flow/scripts/edge_fpc_top.tcl)

# The port registers' clock drivers take their last threshold steps at FF, and the last setup and hold misses at SS are
# closed, on the routed database (flow/scripts/clock_ports_fpc_top.tcl, flow/scripts/close_fpc_top.tcl).
$(FLOW_BUILD)/fpc_top/5_7_close.odb: $(FLOW_BUILD)/%/5_7_close.odb: $(FLOW_BUILD)/%/5_6_edge.odb \
    flow/scripts/close_fpc_top.tcl flow/scripts/clock_ports_fpc_top.tcl flow/scripts/route_changed.tcl \
    flow/settings/%.tcl $(FLOW_COMMON)
	$(call flow_run,5_7_close_extract,CLOSE_PASS=extract $(OPENROAD) -exit -no_init flow/scripts/close_fpc_top.tcl)
	$(call flow_run,5_7_close_ports,CLOCK_PORTS_STAGE=close $(OPENROAD) -exit -no_init flow/scripts/clock_ports_fpc_top.tcl)
	$(call flow_run,5_7_close,$(OPENROAD) -exit -no_init flow/scripts/close_fpc_top.tcl)

$(FLOW_BUILD)/fpc_top/6_final.odb: $(FLOW_BUILD)/%/6_final.odb: $(FLOW_BUILD)/%/5_7_close.odb \
    flow/scripts/final.tcl flow/scripts/final_report.tcl $(FLOW_COMMON)
	$(call flow_run,6_final,FINAL_SOURCE=5_7_close $(OPENROAD) -exit -no_init flow/scripts/final.tcl)
	$(call flow_run,6_report_SS,CORNER=SS $(OPENROAD) -exit -no_init flow/scripts/final_report.tcl)
	$(call flow_run,6_report_FF,CORNER=FF $(OPENROAD) -exit -no_init flow/scripts/final_report.tcl)

$(FLOW_BUILD)/%/6_final.odb: $(FLOW_BUILD)/%/5_4_eco.odb flow/scripts/final.tcl flow/scripts/final_report.tcl $(FLOW_COMMON)
	$(call flow_run,6_final,$(OPENROAD) -exit -no_init flow/scripts/final.tcl)
	$(call flow_run,6_report_SS,CORNER=SS $(OPENROAD) -exit -no_init flow/scripts/final_report.tcl)
	$(call flow_run,6_report_FF,CORNER=FF $(OPENROAD) -exit -no_init flow/scripts/final_report.tcl)

# GDS
# Cells are filled from the kit's GDS; the SRAM and register file macros have no layout in the kit and stay empty.
FLOW_PLATFORM := $(FLOW_HOME)/platforms/asap7
FLOW_CELL_GDS := $(foreach vt,L R SL,$(FLOW_PLATFORM)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
FLOW_LEFS := $(FLOW_PLATFORM)/lef/asap7_tech_1x_201209.lef $(foreach vt,L R SL,$(FLOW_PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(foreach macro,fakeram_256x128 fakeram7_256x32 fakeregfile_64x64,$(FLOW_PLATFORM)/lef/$(macro).lef)
FLOW_PARTITION_GDS_fpc_top := $(FLOW_BUILD)/fpc_bank/6_final.gds $(FLOW_BUILD)/fpc_front/6_final.gds
FLOW_PARTITION_LEFS_fpc_top := $(FLOW_BUILD)/fpc_bank/views/fpc_bank.lef $(FLOW_BUILD)/fpc_front/views/fpc_front.lef

$(FLOW_BUILD)/%/6_final.gds: $(FLOW_BUILD)/%/6_final.odb flow/scripts/gds.py
	$(call flow_run,6_gds,GDS_TECHNOLOGY=$(FLOW_PLATFORM)/KLayout/asap7.lyt GDS_ALLOW_EMPTY=fake \
	  GDS_LEFS="$(FLOW_LEFS) $(FLOW_PARTITION_LEFS_$*)" GDS_SOURCES="$(FLOW_CELL_GDS) $(FLOW_PARTITION_GDS_$*)" \
	  $(PYTHON_EXE) flow/scripts/gds.py $(FLOW_BUILD)/$*/6_final.def $@ $*)

$(FLOW_BUILD)/fpc_top/6_final.gds: $(FLOW_BUILD)/fpc_bank/6_final.gds $(FLOW_BUILD)/fpc_front/6_final.gds

# LAYOUT PICTURE
$(FLOW_BUILD)/%/reports/6_final.png: $(FLOW_BUILD)/%/6_final.odb flow/scripts/image.tcl $(FLOW_COMMON)
	$(call flow_run,6_image,IMAGE_SOURCE=6_final $(OPENROAD) -exit -no_init flow/scripts/image.tcl)

# PARTITION VIEWS
# Abstract and timing views for the top, from FLOW_VIEW_SOURCE; each corner's view is written in a session of its own.
$(FLOW_BUILD)/%/views/written: $(FLOW_BUILD)/%/$(FLOW_VIEW_SOURCE).odb flow/scripts/views.tcl constraints/%.func.sdc $(FLOW_COMMON)
	$(call flow_run,views_SS,CORNER=SS VIEW_SOURCE=$(FLOW_VIEW_SOURCE) $(OPENROAD) -exit -no_init flow/scripts/views.tcl)
	$(call flow_run,views_TT,CORNER=TT VIEW_SOURCE=$(FLOW_VIEW_SOURCE) $(OPENROAD) -exit -no_init flow/scripts/views.tcl)
	$(call flow_run,views_FF,CORNER=FF VIEW_SOURCE=$(FLOW_VIEW_SOURCE) $(OPENROAD) -exit -no_init flow/scripts/views.tcl)
	@touch $@

$(FLOW_BUILD)/fpc_top/2_1_floorplan.odb: $(FLOW_BUILD)/fpc_bank/views/written $(FLOW_BUILD)/fpc_front/views/written

# CHECKS
# The floorplan check holds the placed database to the plan; the second target shows it failing on a flipped macro.
flow-check-%: $(FLOW_BUILD)/fpc_%/3_place.odb
	LEVEL=fpc_$* CHECK_DB=$< $(OPENROAD) -exit -no_init scripts/check_floorplan.tcl

flow-check-bad: $(FLOW_BUILD)/fpc_bank/3_place.odb
	sh tests/check_floorplan_bad.sh $<

# SHORT NAMES
define flow_level_targets
$(1)-synth: $(FLOW_BUILD)/fpc_$(1)/1_synth.v
$(1)-floorplan: $(FLOW_BUILD)/fpc_$(1)/2_1_floorplan.odb
$(1)-scan: $(FLOW_BUILD)/fpc_$(1)/2_2_scan.odb
$(1)-pdn: $(FLOW_BUILD)/fpc_$(1)/2_3_pdn.odb
$(1)-global-place: $(FLOW_BUILD)/fpc_$(1)/3_1_global_place.odb
$(1)-place: $(FLOW_BUILD)/fpc_$(1)/3_place.odb
$(1)-cts: $(FLOW_BUILD)/fpc_$(1)/4_cts.odb
$(1)-global-route: $(FLOW_BUILD)/fpc_$(1)/5_1_global_route.odb
$(1)-route: $(FLOW_BUILD)/fpc_$(1)/5_route.odb
$(1)-repair: $(FLOW_BUILD)/fpc_$(1)/5_3_repair.odb
$(1)-eco: $(FLOW_BUILD)/fpc_$(1)/5_4_eco.odb
$(1)-swap: $(FLOW_BUILD)/fpc_$(1)/5_5_swap.odb
$(1)-final: $(FLOW_BUILD)/fpc_$(1)/6_final.odb $(FLOW_BUILD)/fpc_$(1)/6_final.gds $(FLOW_BUILD)/fpc_$(1)/reports/6_final.png
$(1)-views: $(FLOW_BUILD)/fpc_$(1)/views/written
$(1)-check: flow-check-$(1)
.PHONY: $(1)-synth $(1)-floorplan $(1)-scan $(1)-pdn $(1)-global-place $(1)-place $(1)-cts $(1)-global-route $(1)-route \
  $(1)-repair $(1)-eco $(1)-swap $(1)-final $(1)-views $(1)-check
endef
$(foreach level,bank front top,$(eval $(call flow_level_targets,$(level))))

.PHONY: flow-check-bad
.PRECIOUS: $(FLOW_BUILD)/%/1_synth.v $(FLOW_BUILD)/%/2_1_floorplan.odb $(FLOW_BUILD)/%/2_2_scan.odb \
  $(FLOW_BUILD)/%/2_3_pdn.odb $(FLOW_BUILD)/%/3_1_global_place.odb $(FLOW_BUILD)/%/3_place.odb $(FLOW_BUILD)/%/4_1_cts.odb $(FLOW_BUILD)/%/4_cts.odb \
  $(FLOW_BUILD)/%/5_1_global_route.odb $(FLOW_BUILD)/%/5_route.odb $(FLOW_BUILD)/%/5_3_repair.odb $(FLOW_BUILD)/%/5_4_eco.odb \
  $(FLOW_BUILD)/%/5_5_swap.odb $(FLOW_BUILD)/%/5_7_close.odb $(FLOW_BUILD)/%/6_final.odb \
  $(FLOW_BUILD)/%/6_final.gds $(FLOW_BUILD)/%/views/written

# BUMP FEED POINTS
# The top's sign-off feeds VDD and VSS at the chip's bumps on the M9 straps; the list follows the top's power grid.
bump-sources: $(FLOW_BUILD)/fpc_top/2_3_pdn.odb scripts/bump_sources.tcl
	CHECK_DB=$< BUMP_OUT=signoff/fpc_top.bumps.toml $(OPENROAD) -exit -no_init scripts/bump_sources.tcl
.PHONY: bump-sources
