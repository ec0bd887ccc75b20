# top synthesis, with the banks and SRAMs as macros
TOP := $(BUILD)/tcb
TOP_RESULTS := $(TOP)/results

# The bank's RTL stays out: slang would give its black box the bank's inner
# parameters, which the Liberty view lacks.
TOP_RTL := $(filter-out $(ROOT)/rtl/tcb_bank%,$(wildcard $(ROOT)/rtl/*.sv))
TOP_SDC := $(ROOT)/constraints/tcb_flow.sdc
# Synthesis and placement read the placed bank's early views. The clock
# tree and every later stage time the bank by its final views, one a corner.
TOP_BANK_LEF ?= $(BANK_EARLY_VIEWS)/tcb_bank.lef
TOP_BANK_LIB ?= $(BANK_EARLY_VIEWS)/tcb_bank_slow.lib
TOP_FINAL_LIBS := $(BANK_VIEWS)/tcb_bank_slow.lib $(BANK_VIEWS)/tcb_bank_fast.lib
TOP_MACRO_LEFS = $(TOP_BANK_LEF) $(PLATFORM_DIR)/lef/fakeram_256x128.lef $(PLATFORM_DIR)/lef/fakeram7_128x64.lef
TOP_MACRO_LIBS = $(TOP_BANK_LIB) $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib $(PLATFORM_DIR)/lib/NLDM/fakeram7_128x64.lib
TOP_ROUTED_LIBS = $(BANK_VIEWS)/tcb_bank_slow.lib $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib $(PLATFORM_DIR)/lib/NLDM/fakeram7_128x64.lib

# ADDITIONAL_LEFS on make's command line replaces the list to which the
# platform adds the LEFs of the other threshold flavours, so they are named
# here; without them the GDS merge left every RVT and SLVT cell out (run 13).
TOP_VT_LEFS = $(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef
TOP_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(ROOT)/flow/tcb/config.mk \
  TCB_ROOT=$(ROOT) \
  VERILOG_FILES="$(TOP_RTL)" \
  SDC_FILE=$(TOP_SDC) \
  ADDITIONAL_LEFS="$(TOP_MACRO_LEFS) $(TOP_VT_LEFS)" \
  ADDITIONAL_LIBS="$(TOP_MACRO_LIBS)" \
  WORK_HOME=$(TOP) \
  RESULTS_DIR=$(TOP_RESULTS) \
  LOG_DIR=$(TOP)/logs \
  REPORTS_DIR=$(TOP)/reports \
  OBJECTS_DIR=$(TOP)/objects \
  NUM_CORES=$(CORES) \
  DONT_USE_CELLS="$(PLATFORM_DONT_USE) $(TOP_DONT_USE)"

.PHONY: synth-tcb
synth-tcb: $(TOP_RESULTS)/1_synth.v

# The AND-OR cells with five and six inputs crowded the router's pin access
# in the per-slot tables (runs 17 and 18), so the top is mapped without them.
TOP_DONT_USE := AO32* AO33* AO221* AO222*
PLATFORM_DONT_USE = $(shell sed -n 's/^export DONT_USE_CELLS := //p' $(PLATFORM_CONFIG))

$(STAMPS)/top_dont_use.txt: FORCE
	@mkdir -p $(STAMPS)
	@echo "$(TOP_DONT_USE)" > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi

STAMP_top_synth := $(TOP_RTL) $(TOP_SDC) $(TOP_BANK_LIB) $(ROOT)/flow/tcb/config.mk $(STAMPS)/top_dont_use.txt
$(TOP_RESULTS)/1_synth.v: $(STAMPS)/top_synth.sha $(PLATFORM_CONFIG)
	rm -f $(TOP_RESULTS)/1_* $(TOP_RESULTS)/clock_period.txt
	$(TOP_ORFS) $(TOP_RESULTS)/1_2_yosys.v
	cp $(TOP_RESULTS)/1_2_yosys.v $@

# floorplan, derived in the plan
TOP_SPINE := 130
TOP_MARGIN := 6
TOP_CHANNEL := 6
TOP_PC_CHANNEL := 20
TOP_PC_WIDTH := 75
TOP_REG_SIDE := 40
TOP_REGION_GAP := 4
TOP_REGION_DENSITY := 0.15
TOP_REGION_GROWTH := 1.15

# placement
TOP_DENSITY := 0.18

# The clock's trunk and upper tree route on M6 and M7 only; the router
# keeps leaf nets on the full range.
TOP_CLOCK_LAYERS := M6-M7

top_stage = cd $(ROOT) && \
  PLATFORM_DIR=$(PLATFORM_DIR) \
  RESULTS_DIR=$(TOP_RESULTS) \
  REPORTS_DIR=$(TOP)/reports \
  DESIGN_NAME=tcb \
  DESIGN_SDC=$(TOP_SDC) \
  MACRO_LEFS="$(TOP_MACRO_LEFS)" \
  MACRO_LIBS="$${MACRO_LIBS:-$(TOP_MACRO_LIBS)}" \
  LEVEL=top \
  TOP_SPINE=$(TOP_SPINE) \
  TOP_MARGIN=$(TOP_MARGIN) \
  TOP_CHANNEL=$(TOP_CHANNEL) \
  TOP_PC_CHANNEL=$(TOP_PC_CHANNEL) \
  TOP_PC_WIDTH=$(TOP_PC_WIDTH) \
  TOP_REG_SIDE=$(TOP_REG_SIDE) \
  TOP_REGION_GAP=$(TOP_REGION_GAP) \
  TOP_REGION_DENSITY=$(TOP_REGION_DENSITY) \
  TOP_REGION_GROWTH=$(TOP_REGION_GROWTH) \
  TOP_DENSITY=$(TOP_DENSITY) \
  CLOCK_LAYERS=$(TOP_CLOCK_LAYERS) \
  STAGE_INPUT=$< \
  STAGE_OUTPUT=$@ \
  openroad -exit -no_init -no_splash -threads $(CORES) -log $(TOP)/logs/$(notdir $(basename $@)).log $(1)

# Each stage's stamp carries the floorplan settings too, since they reach
# the scripts through the environment.
$(STAMPS)/top_settings.txt: FORCE
	@mkdir -p $(STAMPS)
	@echo "$(TOP_SPINE) $(TOP_MARGIN) $(TOP_CHANNEL) $(TOP_PC_CHANNEL) $(TOP_PC_WIDTH) $(TOP_REG_SIDE)" \
	  "$(TOP_REGION_GAP) $(TOP_REGION_DENSITY) $(TOP_REGION_GROWTH) $(TOP_DENSITY) $(TOP_CLOCK_LAYERS)" > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi

TOP_COMMON := $(ROOT)/flow/common/stage.tcl $(ROOT)/flow/common/checks.tcl $(TOP_SDC) $(TOP_BANK_LEF) \
  $(TOP_BANK_LIB) $(STAMPS)/top_settings.txt
STAMP_top_floorplan := $(TOP_COMMON) $(ROOT)/flow/tcb/floorplan.tcl
STAMP_top_macros := $(TOP_COMMON) $(ROOT)/flow/tcb/macros.tcl $(ROOT)/flow/tcb/regions.tcl
STAMP_top_pins := $(TOP_COMMON) $(ROOT)/flow/tcb/pins.tcl $(ROOT)/flow/tcb/regions.tcl
STAMP_top_pdn := $(TOP_COMMON) $(ROOT)/flow/tcb/pdn.tcl
STAMP_top_scan := $(TOP_COMMON) $(ROOT)/flow/common/scan_swap.tcl
STAMP_top_place := $(TOP_COMMON) $(ROOT)/flow/tcb/place.tcl $(ROOT)/flow/tcb/scan_order.tcl $(ROOT)/flow/tcb/regions.tcl
STAMP_top_cts := $(TOP_COMMON) $(TOP_FINAL_LIBS) $(BANK_VIEWS)/tcb_bank_insertion.txt $(ROOT)/flow/tcb/cts.tcl $(ROOT)/flow/tcb/clock_balance.tcl $(ROOT)/flow/common/sram_clocks.tcl $(ROOT)/flow/common/clock_gates.tcl
STAMP_top_grt := $(TOP_COMMON) $(TOP_FINAL_LIBS) $(ROOT)/flow/common/global_route.tcl $(ROOT)/flow/common/sram_clocks.tcl
STAMP_top_route := $(TOP_COMMON) $(TOP_FINAL_LIBS) $(ROOT)/flow/tcb/detail_route.tcl
STAMP_top_names := $(TOP_COMMON) $(TOP_FINAL_LIBS) $(ROOT)/flow/tcb/net_names.tcl
STAMP_top_eco := $(TOP_COMMON) $(TOP_FINAL_LIBS) $(ROOT)/flow/tcb/eco.tcl $(ROOT)/flow/tcb/eco_edits.tcl $(ROOT)/flow/tcb/clock_balance.tcl
STAMP_top_eco_route := $(TOP_COMMON) $(TOP_FINAL_LIBS) $(ROOT)/flow/tcb/eco_route.tcl
STAMP_top_eco_names := $(STAMP_top_names)
STAMP_top_eco_vt := $(TOP_COMMON) $(TOP_FINAL_LIBS) $(ROOT)/flow/tcb/eco_vt.tcl $(ROOT)/flow/tcb/eco_vt_apply.tcl $(ROOT)/flow/tcb/eco_edits.tcl
STAMP_top_final := $(TOP_COMMON) $(TOP_FINAL_LIBS) $(ROOT)/flow/common/final.tcl
TOP_STAMPS := $(foreach stage,synth floorplan macros pins pdn scan place cts grt route names eco eco_route eco_names eco_vt final,$(STAMPS)/top_$(stage).sha)
$(TOP_STAMPS): $(STAMPS)/top_settings.txt $(STAMPS)/top_dont_use.txt | $(TOP_BANK_LIB) $(TOP_BANK_LEF)

$(TOP_RESULTS)/2_1_floorplan.odb: $(TOP_RESULTS)/1_synth.v $(STAMPS)/top_floorplan.sha $(PLATFORM_CONFIG)
	mkdir -p $(TOP)/logs $(TOP)/reports
	$(call top_stage,flow/tcb/floorplan.tcl)

$(TOP_RESULTS)/2_2_macros.odb: $(TOP_RESULTS)/2_1_floorplan.odb $(STAMPS)/top_macros.sha $(PLATFORM_CONFIG)
	$(call top_stage,flow/tcb/macros.tcl)

$(TOP_RESULTS)/2_3_pins.odb: $(TOP_RESULTS)/2_2_macros.odb $(STAMPS)/top_pins.sha $(PLATFORM_CONFIG)
	$(call top_stage,flow/tcb/pins.tcl)

$(TOP_RESULTS)/2_4_pdn.odb: $(TOP_RESULTS)/2_3_pins.odb $(STAMPS)/top_pdn.sha $(PLATFORM_CONFIG)
	$(call top_stage,flow/tcb/pdn.tcl)

$(TOP_RESULTS)/2_5_scan.odb: $(TOP_RESULTS)/2_4_pdn.odb $(STAMPS)/top_scan.sha $(PLATFORM_CONFIG)
	$(call top_stage,flow/common/scan_swap.tcl)

$(TOP_RESULTS)/3_place.odb: $(TOP_RESULTS)/2_5_scan.odb $(STAMPS)/top_place.sha $(PLATFORM_CONFIG)
	$(call top_stage,flow/tcb/place.tcl)

# Clock tree and routing repair hold at the fast corner as well.
$(TOP_RESULTS)/4_cts.odb: $(TOP_RESULTS)/3_place.odb $(STAMPS)/top_cts.sha $(PLATFORM_CONFIG) | $(TOP_FINAL_LIBS)
	export CORNERS="slow fast" MACRO_LIBS="$(TOP_ROUTED_LIBS)" BANK_INSERTION=$(BANK_VIEWS)/tcb_bank_insertion.txt; \
	  $(call top_stage,flow/tcb/cts.tcl)

$(TOP_RESULTS)/5_1_grt.odb: $(TOP_RESULTS)/4_cts.odb $(STAMPS)/top_grt.sha $(PLATFORM_CONFIG)
	export CORNERS="slow fast" MACRO_LIBS="$(TOP_ROUTED_LIBS)"; $(call top_stage,flow/common/global_route.tcl)

$(TOP_RESULTS)/5_2_route.odb: $(TOP_RESULTS)/5_1_grt.odb $(STAMPS)/top_route.sha $(PLATFORM_CONFIG)
	export MACRO_LIBS="$(TOP_ROUTED_LIBS)"; $(call top_stage,flow/tcb/detail_route.tcl)

# nets that share an instance's name are renamed, which a Verilog netlist
# requires
$(TOP_RESULTS)/5_3_names.odb: $(TOP_RESULTS)/5_2_route.odb $(STAMPS)/top_names.sha $(PLATFORM_CONFIG)
	export MACRO_LIBS="$(TOP_ROUTED_LIBS)"; $(call top_stage,flow/tcb/net_names.tcl)

# ECO on the routed top (flow/tcb/eco.tcl), then the whole top is routed
# again (flow/tcb/eco_route.tcl) and its nets renamed as before.
$(TOP_RESULTS)/5_4_eco.odb: $(TOP_RESULTS)/5_3_names.odb $(STAMPS)/top_eco.sha $(PLATFORM_CONFIG)
	export CORNERS="slow fast" MACRO_LIBS="$(TOP_ROUTED_LIBS)"; $(call top_stage,flow/tcb/eco.tcl)

$(TOP_RESULTS)/5_5_eco_route.odb: $(TOP_RESULTS)/5_4_eco.odb $(STAMPS)/top_eco_route.sha $(PLATFORM_CONFIG)
	export MACRO_LIBS="$(TOP_ROUTED_LIBS)"; $(call top_stage,flow/tcb/eco_route.tcl)

$(TOP_RESULTS)/5_6_eco_names.odb: $(TOP_RESULTS)/5_5_eco_route.odb $(STAMPS)/top_eco_names.sha $(PLATFORM_CONFIG)
	export MACRO_LIBS="$(TOP_ROUTED_LIBS)"; $(call top_stage,flow/tcb/net_names.tcl)

# setup repaired by Vt swaps on the routed top's extraction, with no wire
# changed (flow/tcb/eco_vt.tcl)
$(TOP_RESULTS)/5_7_eco_vt_list.txt: $(TOP_RESULTS)/5_6_eco_names.odb $(STAMPS)/top_eco_vt.sha $(PLATFORM_CONFIG)
	export CORNERS="slow fast" MACRO_LIBS="$(TOP_ROUTED_LIBS)"; $(call top_stage,flow/tcb/eco_vt.tcl)

$(TOP_RESULTS)/5_7_eco_vt.odb: $(TOP_RESULTS)/5_6_eco_names.odb $(TOP_RESULTS)/5_7_eco_vt_list.txt $(STAMPS)/top_eco_vt.sha $(PLATFORM_CONFIG)
	export VT_SWAPS=$(TOP_RESULTS)/5_7_eco_vt_list.txt; $(call top_stage,flow/tcb/eco_vt_apply.tcl)

$(TOP_RESULTS)/6_final.odb: $(TOP_RESULTS)/5_7_eco_vt.odb $(STAMPS)/top_final.sha $(PLATFORM_CONFIG)
	export MACRO_LIBS="$(TOP_ROUTED_LIBS)"; $(call top_stage,flow/common/final.tcl)

# GDS by the flow's own KLayout merge, with the bank's GDS for its instances
STAMP_top_gds := $(ROOT)/flow/tcb/tcb.mk
$(TOP_RESULTS)/6_final.gds: $(TOP_RESULTS)/6_final.odb $(BANK_RESULTS)/6_final.gds $(STAMPS)/top_gds.sha
	$(TOP_ORFS) ADDITIONAL_GDS=$(BANK_RESULTS)/6_final.gds do-klayout_tech do-klayout do-gds-merged
	cp $(TOP_RESULTS)/6_1_merged.gds $@

# spine crossings and a picture of the routed top
.PHONY: spine-tcb
spine-tcb: $(TOP_RESULTS)/5_1_grt.odb
	$(call top_stage,flow/tcb/spine_report.tcl)

.PHONY: floorplan-tcb macros-tcb pins-tcb pdn-tcb scan-tcb place-tcb cts-tcb grt-tcb route-tcb final-tcb gds-tcb
floorplan-tcb: $(TOP_RESULTS)/2_1_floorplan.odb
macros-tcb: $(TOP_RESULTS)/2_2_macros.odb
pins-tcb: $(TOP_RESULTS)/2_3_pins.odb
pdn-tcb: $(TOP_RESULTS)/2_4_pdn.odb
scan-tcb: $(TOP_RESULTS)/2_5_scan.odb
place-tcb: $(TOP_RESULTS)/3_place.odb
cts-tcb: $(TOP_RESULTS)/4_cts.odb
grt-tcb: $(TOP_RESULTS)/5_1_grt.odb
route-tcb: $(TOP_RESULTS)/5_2_route.odb
final-tcb: $(TOP_RESULTS)/6_final.odb
gds-tcb: $(TOP_RESULTS)/6_final.gds

# the placed top against the floorplan and scan targets
TOP_CHECK = openroad -python -exit -no_splash $(ROOT)/scripts/check_floorplan.py tcb $(TOP_RESULTS)/3_place.odb \
  --platform $(PLATFORM_DIR)/platform.tcl --spine $(TOP_SPINE) \
  --density $(TOP_DENSITY) --stitched

.PHONY: check-floorplan-tcb check-floorplan-tcb-fails
check-floorplan-tcb: $(TOP_RESULTS)/3_place.odb
	$(TOP_CHECK)

# A bank moved 20 um east leaves the die, and the check must say so. The
# item is matched, so that a check that cannot run does not pass here.
check-floorplan-tcb-fails: $(TOP_RESULTS)/3_place.odb
	$(TOP_CHECK) --move u_bank3 20 0 > $(TOP)/reports/check_floorplan_moved.txt || true
	cat $(TOP)/reports/check_floorplan_moved.txt
	grep -q "^macros inside the die, apart .*FAIL$$" $(TOP)/reports/check_floorplan_moved.txt

.PHONY: clean-tcb
clean-tcb:
	rm -rf $(TOP)

# the sign-off's feed points must be the bumps that the grid was built for
.PHONY: check-bumps-tcb
check-bumps-tcb: $(TOP_RESULTS)/2_4_pdn.odb
	grep -v '^#\|^\[power\]' $(ROOT)/signoff/tcb.bumps.toml | cmp - $(TOP)/reports/bumps.toml

# scan shift through every chain of the top, the banks' chains included
.PHONY: check-scan-tcb
check-scan-tcb: $(TOP_RESULTS)/$(SCAN_STAGE).odb $(BANK_RESULTS)/$(SCAN_STAGE).odb
	python3 $(ROOT)/scripts/check_scan.py tcb $(TOP_RESULTS)/$(SCAN_STAGE).odb \
	  --bank-database $(BANK_RESULTS)/$(SCAN_STAGE).odb --jobs $(CORES)

# the synthesized netlists of both levels after reset, with the kit's cells
.PHONY: check-four-state-netlist
check-four-state-netlist: $(BANK_RESULTS)/1_synth.v $(TOP_RESULTS)/1_synth.v
	$(FOUR_STATE) tcb_bank --netlist $(BANK_RESULTS)/1_synth.v --work $(BUILD)/dft/four_state_tcb_bank_synth
	$(FOUR_STATE) tcb --netlist $(TOP_RESULTS)/1_synth.v $(BANK_RESULTS)/1_synth.v --work $(BUILD)/dft/four_state_tcb_synth

# SLVT share of the top, and of the top with its four banks
.PHONY: check-vt-tcb
check-vt-tcb: $(TOP_RESULTS)/6_final.odb $(BANK_RESULTS)/6_final.odb
	openroad -python -exit -no_splash $(ROOT)/scripts/check_vt.py $^

# per-layer R and C estimates against extraction of the routed top
.PHONY: check-rc-tcb
check-rc-tcb: $(TOP_RESULTS)/6_final.odb
	$(RC_CHECK) tcb $< --setrc $(PLATFORM_DIR)/setRC.tcl --table $(TOP)/reports/rc_layers.txt

# endpoint slack at the tree stage against the routed top
# the tree stage's slack on the clock wire figure that the stage uses
# (flow/tcb/cts.tcl)
$(TOP)/reports/slack_4_cts.txt: $(TOP_RESULTS)/4_cts.odb $(ROOT)/scripts/dump_slack.tcl
	export CORNERS="slow fast" MACRO_LIBS="$(TOP_ROUTED_LIBS)" CLOCK_WIRE_RC="0.006 0.19"; \
	  $(call top_stage,scripts/dump_slack.tcl)

$(TOP)/reports/slack_6_final.txt: $(TOP_RESULTS)/6_final.odb $(ROOT)/scripts/dump_slack.tcl
	export CORNERS="slow fast" MACRO_LIBS="$(TOP_ROUTED_LIBS)" SLACK_SPEF=$(TOP_RESULTS)/6_final.spef; \
	  $(call top_stage,scripts/dump_slack.tcl)

.PHONY: check-slack-tcb
check-slack-tcb: $(TOP)/reports/slack_4_cts.txt $(TOP)/reports/slack_6_final.txt
	$(SLACK_CHECK) $^ --list $(TOP)/reports/slack_escapes.txt

# flat timing and clock tree of the whole hierarchy, from each level's final
# netlist and parasitics
$(TOP_RESULTS)/6_final.v $(TOP_RESULTS)/6_final.spef: $(TOP_RESULTS)/6_final.odb
$(BANK_RESULTS)/6_final.v $(BANK_RESULTS)/6_final.spef: $(BANK_RESULTS)/6_final.odb

FLAT_INPUTS := $(TOP_RESULTS)/6_final.v $(TOP_RESULTS)/6_final.spef \
  $(BANK_RESULTS)/6_final.v $(BANK_RESULTS)/6_final.spef
FLAT_ARGS = --top-netlist $(TOP_RESULTS)/6_final.v --top-spef $(TOP_RESULTS)/6_final.spef \
  --bank-netlist $(BANK_RESULTS)/6_final.v --bank-spef $(BANK_RESULTS)/6_final.spef

.PHONY: flat-timing flat-timing-fails clock-tree clock-tree-tcb_bank
flat-timing: $(FLAT_INPUTS) $(PLATFORM_CONFIG)
	cd $(ROOT) && python3 scripts/flat_timing.py $(FLAT_ARGS) --out $(TOP)/reports/flat_timing

clock-tree: $(FLAT_INPUTS) $(PLATFORM_CONFIG)
	cd $(ROOT) && python3 scripts/clock_tree_check.py $(FLAT_ARGS) --out $(TOP)/reports/clock_tree

# the bank's own tree, at clock tree synthesis
clock-tree-tcb_bank: $(BANK_RESULTS)/4_cts.odb $(PLATFORM_CONFIG)
	cd $(ROOT) && python3 scripts/clock_tree_check.py --db $< --design tcb_bank --out $(BANK)/reports/clock_tree

# A bank netlist with its module renamed leaves the banks unlinked, and the
# item itself must read FAIL.
flat-timing-fails: $(FLAT_INPUTS) $(PLATFORM_CONFIG)
	mkdir -p $(TOP)/reports
	sed 's/^module tcb_bank\b/module tcb_bank_renamed/' $(BANK_RESULTS)/6_final.v > $(TOP)/reports/flat_unlinked.v
	cd $(ROOT) && python3 scripts/flat_timing.py $(FLAT_ARGS) --bank-netlist $(TOP)/reports/flat_unlinked.v \
	  --modes func --corners slow --out $(TOP)/reports/flat_unlinked > $(TOP)/reports/flat_unlinked.txt || true
	grep -q '^func/slow unlinked tcb_bank: .*FAIL$$' $(TOP)/reports/flat_unlinked.txt
