ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
BUILD := $(ROOT)/build

export FLOW_HOME ?= /opt/orfs/flow
export TMPDIR ?= /tmp
CORES ?= 4

.DELETE_ON_ERROR:

# A stamp file changes only when the contents of its inputs change, so a new
# checkout with fresh file dates rebuilds nothing whose inputs are the same.
# Each writes a file of its own first, so that two makes can share stamps.
STAMPS := $(BUILD)/stamps

.PHONY: FORCE
FORCE:

$(STAMPS)/%.sha: FORCE
	@mkdir -p $(STAMPS)
	@cd $(ROOT) && sha256sum $(patsubst $(ROOT)/%,%,$(sort $(STAMP_$*))) > $@.$$$$ && \
	  if cmp -s $@.$$$$ $@; then rm -f $@.$$$$; else mv -f $@.$$$$ $@; fi

.PHONY: all
all: platform place-tcb_bank

# platform
PLATFORM_DIR := $(BUILD)/platform/asap7
PLATFORM_CONFIG := $(PLATFORM_DIR)/config.mk

.PHONY: platform
platform: $(PLATFORM_CONFIG)

STAMP_platform := $(ROOT)/flow/platform/make_platform.py

$(PLATFORM_CONFIG): $(STAMPS)/platform.sha
	python3 $(ROOT)/flow/platform/make_platform.py --out $(PLATFORM_DIR)

# bank synthesis
BANK := $(BUILD)/tcb_bank
BANK_RESULTS := $(BANK)/results
BANK_RTL := $(ROOT)/rtl/tcb_pkg.sv \
            $(wildcard $(ROOT)/rtl/tcb_bank*.sv) \
            $(ROOT)/rtl/tcb_sram_256x128.sv \
            $(ROOT)/rtl/tcb_clock_gate.sv
BANK_SDC := $(ROOT)/constraints/tcb_bank_flow.sdc

BANK_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(ROOT)/flow/tcb_bank/config.mk \
  TCB_ROOT=$(ROOT) \
  WORK_HOME=$(BANK) \
  RESULTS_DIR=$(BANK_RESULTS) \
  LOG_DIR=$(BANK)/logs \
  REPORTS_DIR=$(BANK)/reports \
  OBJECTS_DIR=$(BANK)/objects \
  NUM_CORES=$(CORES)

.PHONY: synth-tcb_bank
synth-tcb_bank: $(BANK_RESULTS)/1_synth.v

STAMP_bank_synth := $(BANK_RTL) $(BANK_SDC) $(ROOT)/flow/tcb_bank/config.mk

$(BANK_RESULTS)/1_synth.v: $(STAMPS)/bank_synth.sha $(PLATFORM_CONFIG)
	rm -f $(BANK_RESULTS)/1_* $(BANK_RESULTS)/clock_period.txt
	$(BANK_ORFS) $(BANK_RESULTS)/1_2_yosys.v
	cp $(BANK_RESULTS)/1_2_yosys.v $@

# bank stages, each from the database of the one before
BANK_COMMON := $(ROOT)/flow/common/stage.tcl $(ROOT)/flow/common/checks.tcl $(BANK_SDC)
STAMP_bank_floorplan := $(BANK_COMMON) $(ROOT)/flow/tcb_bank/floorplan.tcl
STAMP_bank_macros := $(BANK_COMMON) $(ROOT)/flow/tcb_bank/macros.tcl
STAMP_bank_pins := $(BANK_COMMON) $(ROOT)/flow/tcb_bank/pins.tcl
STAMP_bank_pdn := $(BANK_COMMON) $(ROOT)/flow/tcb_bank/pdn.tcl
STAMP_bank_scan := $(BANK_COMMON) $(ROOT)/flow/common/scan_swap.tcl
STAMP_bank_place := $(BANK_COMMON) $(ROOT)/flow/tcb_bank/place.tcl $(ROOT)/flow/common/scan_stitch.tcl

bank_stage = cd $(ROOT) && \
  PLATFORM_DIR=$(PLATFORM_DIR) \
  RESULTS_DIR=$(BANK_RESULTS) \
  REPORTS_DIR=$(BANK)/reports \
  DESIGN_NAME=tcb_bank \
  DESIGN_SDC=$(BANK_SDC) \
  MACRO_LEFS=$(PLATFORM_DIR)/lef/fakeram_256x128.lef \
  MACRO_LIBS=$(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib \
  LEVEL=partition \
  STAGE_INPUT=$< \
  STAGE_OUTPUT=$@ \
  openroad -exit -no_init -no_splash -threads $(CORES) -log $(BANK)/logs/$(notdir $(basename $@)).log $(1)

$(BANK_RESULTS)/2_1_floorplan.odb: $(BANK_RESULTS)/1_synth.v $(STAMPS)/bank_floorplan.sha $(PLATFORM_CONFIG)
	mkdir -p $(BANK)/logs $(BANK)/reports
	$(call bank_stage,flow/tcb_bank/floorplan.tcl)

$(BANK_RESULTS)/2_2_macros.odb: $(BANK_RESULTS)/2_1_floorplan.odb $(STAMPS)/bank_macros.sha $(PLATFORM_CONFIG)
	$(call bank_stage,flow/tcb_bank/macros.tcl)

$(BANK_RESULTS)/2_3_pins.odb: $(BANK_RESULTS)/2_2_macros.odb $(STAMPS)/bank_pins.sha $(PLATFORM_CONFIG)
	$(call bank_stage,flow/tcb_bank/pins.tcl)

$(BANK_RESULTS)/2_4_pdn.odb: $(BANK_RESULTS)/2_3_pins.odb $(STAMPS)/bank_pdn.sha $(PLATFORM_CONFIG)
	$(call bank_stage,flow/tcb_bank/pdn.tcl)

$(BANK_RESULTS)/2_5_scan.odb: $(BANK_RESULTS)/2_4_pdn.odb $(STAMPS)/bank_scan.sha $(PLATFORM_CONFIG)
	$(call bank_stage,flow/common/scan_swap.tcl)

$(BANK_RESULTS)/3_place.odb: $(BANK_RESULTS)/2_5_scan.odb $(STAMPS)/bank_place.sha $(PLATFORM_CONFIG)
	$(call bank_stage,flow/tcb_bank/place.tcl)

# Clock tree and routing repair hold at the fast corner as well.
STAMP_bank_cts := $(BANK_COMMON) $(ROOT)/flow/common/cts.tcl $(ROOT)/flow/common/sram_clocks.tcl $(ROOT)/flow/common/clock_gates.tcl
STAMP_bank_grt := $(BANK_COMMON) $(ROOT)/flow/common/global_route.tcl $(ROOT)/flow/common/sram_clocks.tcl
STAMP_bank_route := $(BANK_COMMON) $(ROOT)/flow/common/detail_route.tcl
STAMP_bank_final := $(BANK_COMMON) $(ROOT)/flow/common/final.tcl

$(BANK_RESULTS)/4_cts.odb: $(BANK_RESULTS)/3_place.odb $(STAMPS)/bank_cts.sha $(PLATFORM_CONFIG)
	export CORNERS="slow fast"; $(call bank_stage,flow/common/cts.tcl)

$(BANK_RESULTS)/5_1_grt.odb: $(BANK_RESULTS)/4_cts.odb $(STAMPS)/bank_grt.sha $(PLATFORM_CONFIG)
	export CORNERS="slow fast"; $(call bank_stage,flow/common/global_route.tcl)

$(BANK_RESULTS)/5_2_route.odb: $(BANK_RESULTS)/5_1_grt.odb $(STAMPS)/bank_route.sha $(PLATFORM_CONFIG)
	$(call bank_stage,flow/common/detail_route.tcl)

$(BANK_RESULTS)/6_final.odb: $(BANK_RESULTS)/5_2_route.odb $(STAMPS)/bank_final.sha $(PLATFORM_CONFIG)
	$(call bank_stage,flow/common/final.tcl)

# GDS by the flow's own KLayout merge, from the final DEF
$(BANK_RESULTS)/6_final.gds: $(BANK_RESULTS)/6_final.odb
	$(BANK_ORFS) do-klayout_tech do-klayout do-gds-merged
	cp $(BANK_RESULTS)/6_1_merged.gds $@

.PHONY: cts-tcb_bank grt-tcb_bank route-tcb_bank final-tcb_bank gds-tcb_bank
cts-tcb_bank: $(BANK_RESULTS)/4_cts.odb
grt-tcb_bank: $(BANK_RESULTS)/5_1_grt.odb
route-tcb_bank: $(BANK_RESULTS)/5_2_route.odb
final-tcb_bank: $(BANK_RESULTS)/6_final.odb
gds-tcb_bank: $(BANK_RESULTS)/6_final.gds

.PHONY: floorplan-tcb_bank macros-tcb_bank pins-tcb_bank pdn-tcb_bank scan-tcb_bank place-tcb_bank
floorplan-tcb_bank: $(BANK_RESULTS)/2_1_floorplan.odb
macros-tcb_bank: $(BANK_RESULTS)/2_2_macros.odb
pins-tcb_bank: $(BANK_RESULTS)/2_3_pins.odb
pdn-tcb_bank: $(BANK_RESULTS)/2_4_pdn.odb
scan-tcb_bank: $(BANK_RESULTS)/2_5_scan.odb
place-tcb_bank: $(BANK_RESULTS)/3_place.odb

# the placed bank against the floorplan and scan targets
BANK_CHECK = openroad -python -exit -no_splash $(ROOT)/scripts/check_floorplan.py tcb_bank $(BANK_RESULTS)/3_place.odb \
  --platform $(PLATFORM_DIR)/platform.tcl --start $(BANK_RESULTS)/2_2_macros.odb --stitched

.PHONY: check-floorplan-tcb_bank check-floorplan-tcb_bank-fails
check-floorplan-tcb_bank: $(BANK_RESULTS)/3_place.odb
	$(BANK_CHECK)

# An SRAM moved 2 um off the north edge must fail the check. The item itself
# must read FAIL, so a check that crashes does not pass here.
check-floorplan-tcb_bank-fails: $(BANK_RESULTS)/3_place.odb
	$(BANK_CHECK) --move 'g_subbank\[0\].u_sram.u_ram' 0 -2 > $(BANK)/reports/floorplan_moved.txt || true
	grep -E '^g_subbank.*0.*u_ram flush with north edge .*FAIL$$' $(BANK)/reports/floorplan_moved.txt

# Bank views for the top. The early views come from the placed bank and
# serve the top's synthesis and placement, and CI. The hand-off views come
# from the final bank and serve the top from its clock tree on.
BANK_VIEWS := $(BANK)/views
BANK_EARLY_VIEWS := $(BANK)/views_early
STAMP_bank_views := $(BANK_COMMON) $(ROOT)/flow/tcb_bank/views.tcl $(BANK_RESULTS)/6_final.odb
STAMP_bank_early_views := $(BANK_COMMON) $(ROOT)/flow/tcb_bank/views.tcl $(BANK_RESULTS)/3_place.odb

$(BANK_VIEWS)/tcb_bank_%.lib: $(BANK_RESULTS)/6_final.odb $(STAMPS)/bank_views.sha $(PLATFORM_CONFIG)
	export VIEW_CORNER=$*; $(call bank_stage,flow/tcb_bank/views.tcl)

$(BANK_EARLY_VIEWS)/tcb_bank_%.lib: $(BANK_RESULTS)/3_place.odb $(STAMPS)/bank_early_views.sha $(PLATFORM_CONFIG)
	export VIEW_CORNER=$*; $(call bank_stage,flow/tcb_bank/views.tcl)

$(BANK_VIEWS)/tcb_bank.lef $(BANK_VIEWS)/tcb_bank_insertion.txt: $(BANK_VIEWS)/tcb_bank_slow.lib
$(BANK_EARLY_VIEWS)/tcb_bank.lef: $(BANK_EARLY_VIEWS)/tcb_bank_slow.lib

.PHONY: views-tcb_bank early-views-tcb_bank
views-tcb_bank: $(BANK_VIEWS)/tcb_bank_slow.lib $(BANK_VIEWS)/tcb_bank_typical.lib $(BANK_VIEWS)/tcb_bank_fast.lib
early-views-tcb_bank: $(BANK_EARLY_VIEWS)/tcb_bank_slow.lib $(BANK_EARLY_VIEWS)/tcb_bank_fast.lib

.PHONY: clean-tcb_bank
clean-tcb_bank:
	rm -rf $(BANK)

# scan shift through every chain, from the placed bank or another stage
SCAN_STAGE ?= 3_place
SCAN_CHECK_BANK = python3 $(ROOT)/scripts/check_scan.py tcb_bank $(BANK_RESULTS)/$(SCAN_STAGE).odb --jobs $(CORES)

.PHONY: check-scan-tcb_bank check-scan-tcb_bank-fails
check-scan-tcb_bank: $(BANK_RESULTS)/$(SCAN_STAGE).odb
	$(SCAN_CHECK_BANK)

# Two scan inputs of chain 0 swapped take ten flops out of it. The measured
# figure must be there, so a check that crashes does not pass here.
check-scan-tcb_bank-fails: $(BANK_RESULTS)/$(SCAN_STAGE).odb
	mkdir -p $(BUILD)/dft
	$(SCAN_CHECK_BANK) --work $(BUILD)/dft/scan_tcb_bank_swapped --swap-si 0 10 20 > $(BUILD)/dft/scan_swapped.txt || true
	grep -E '^chain 0 shift +expected [0-9]+ [a-z]+, shifted [0-9]+ .*FAIL$$' $(BUILD)/dft/scan_swapped.txt

# no control output unknown after reset, on the RTL of both levels
FOUR_STATE = python3 $(ROOT)/scripts/check_four_state.py

.PHONY: check-four-state check-four-state-fails
check-four-state:
	$(FOUR_STATE) tcb_bank
	$(FOUR_STATE) tcb

# the bank with its reset never asserted must fail
check-four-state-fails:
	mkdir -p $(BUILD)/dft
	$(FOUR_STATE) tcb_bank --no-reset --work $(BUILD)/dft/four_state_no_reset > $(BUILD)/dft/four_state_no_reset.txt || true
	grep -E '^ret0_valid +[0-9]+ X, .*FAIL$$' $(BUILD)/dft/four_state_no_reset.txt

# SLVT share of the bank's cells
.PHONY: check-vt-tcb_bank check-vt-tcb_bank-fails
check-vt-tcb_bank: $(BANK_RESULTS)/6_final.odb
	openroad -python -exit -no_splash $(ROOT)/scripts/check_vt.py $<

# 30% of the logic moved to SLVT must fail
check-vt-tcb_bank-fails: $(BANK_RESULTS)/6_final.odb
	openroad -python -exit -no_splash $(ROOT)/scripts/check_vt.py $< --force-slvt 0.3 > $(BANK)/reports/vt_forced.txt || true
	grep -q "^tcb_bank SLVT share .*FAIL$$" $(BANK)/reports/vt_forced.txt

# per-layer R and C estimates against extraction of the routed bank
RC_CHECK = openroad -python -exit -no_splash $(ROOT)/scripts/check_rc.py --rules $(PLATFORM_DIR)/rcx_patterns.rules

.PHONY: check-rc-tcb_bank check-rc-tcb_bank-fails
check-rc-tcb_bank: $(BANK_RESULTS)/6_final.odb
	$(RC_CHECK) tcb_bank $< --setrc $(PLATFORM_DIR)/setRC.tcl --table $(BANK)/reports/rc_layers.txt

# 15% on M5's C fails from anywhere inside the 5% limit
check-rc-tcb_bank-fails: $(BANK_RESULTS)/6_final.odb
	awk '$$1 == "set_layer_rc" && $$3 == "M5" { $$7 = $$7 * 1.15 } { print }' $(PLATFORM_DIR)/setRC.tcl > $(BANK)/reports/setRC_m5.tcl
	$(RC_CHECK) tcb_bank $< --setrc $(BANK)/reports/setRC_m5.tcl > $(BANK)/reports/rc_m5.txt || true
	grep -q "^M5 C estimate against extraction .*FAIL$$" $(BANK)/reports/rc_m5.txt

# endpoint slack at the tree stage against the routed bank
$(BANK)/reports/slack_4_cts.txt: $(BANK_RESULTS)/4_cts.odb $(ROOT)/scripts/dump_slack.tcl
	export CORNERS="slow fast"; $(call bank_stage,scripts/dump_slack.tcl)

$(BANK)/reports/slack_6_final.txt: $(BANK_RESULTS)/6_final.odb $(ROOT)/scripts/dump_slack.tcl
	export CORNERS="slow fast" SLACK_SPEF=$(BANK_RESULTS)/6_final.spef; $(call bank_stage,scripts/dump_slack.tcl)

SLACK_CHECK = python3 $(ROOT)/scripts/check_slack_correlation.py --platform $(PLATFORM_DIR)/platform.tcl

.PHONY: check-slack-tcb_bank check-slack-tcb_bank-fails
check-slack-tcb_bank: $(BANK)/reports/slack_4_cts.txt $(BANK)/reports/slack_6_final.txt
	$(SLACK_CHECK) $^ --list $(BANK)/reports/slack_escapes.txt

# every routed setup slack lowered by a period must fail both setup items
check-slack-tcb_bank-fails: $(BANK)/reports/slack_4_cts.txt $(BANK)/reports/slack_6_final.txt
	awk '!/^#/ && $$2 != "-" { $$2 = $$2 - 1000 } { print }' $(word 2,$^) > $(BANK)/reports/slack_lowered.txt
	$(SLACK_CHECK) $< $(BANK)/reports/slack_lowered.txt > $(BANK)/reports/slack_lowered_check.txt || true
	grep -q "^setup endpoints within 30 ps .*FAIL$$" $(BANK)/reports/slack_lowered_check.txt
	grep -q "^setup failures after route .*FAIL$$" $(BANK)/reports/slack_lowered_check.txt

-include $(ROOT)/flow/tcb/tcb.mk

# A diagnosis of the top's detailed routing: the router on one window of the
# global-routed top (by default the tables west of the spine), then its
# violations sorted by the cells and pins under them. No stage reads it.
CLIP_WINDOW ?= 445 118 505 254
CLIP_ITERS ?= 0
CLIP_SMALL_DIE ?= 1
CLIP_OUT := $(TOP)/route_clip
.PHONY: route-clip-tcb
route-clip-tcb: $(TOP_RESULTS)/5_1_grt.odb
	mkdir -p $(CLIP_OUT) $(TOP)/logs
	export CLIP_WINDOW="$(CLIP_WINDOW)" CLIP_ITERS=$(CLIP_ITERS) CLIP_SMALL_DIE=$(CLIP_SMALL_DIE) \
	  CLIP_OUT=$(CLIP_OUT) MACRO_LIBS="$(TOP_ROUTED_LIBS)"; \
	  $(call top_stage,scripts/route_clip.tcl)
	cd $(ROOT) && STAGE_INPUT=$(CLIP_OUT)/clip.odb ROUTE_DRC=$(CLIP_OUT)/route_drc.rpt \
	  CLIP_WINDOW="$(CLIP_WINDOW)" VIOLATIONS_OUT=$(CLIP_OUT)/violations.txt \
	  openroad -exit -no_init -no_splash scripts/route_violations.tcl

# both levels to GDS, the sign-off command and the project's checks
.PHONY: signoff
signoff:
	scripts/run_signoff.sh

# landing checks, as CI runs them
.PHONY: test
test:
	scripts/run_tests.sh
-include $(ROOT)/flow/views.mk
