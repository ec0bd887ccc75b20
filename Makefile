ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
BUILD := $(ROOT)/build

export FLOW_HOME ?= /opt/orfs/flow
export TMPDIR ?= /tmp
CORES ?= 4

.DELETE_ON_ERROR:

# A stamp file changes only when the contents of its inputs change, so a new
# checkout with fresh file dates rebuilds nothing whose inputs are the same.
STAMPS := $(BUILD)/stamps

.PHONY: FORCE
FORCE:

$(STAMPS)/%.sha: FORCE
	@mkdir -p $(STAMPS)
	@cd $(ROOT) && sha256sum $(patsubst $(ROOT)/%,%,$(sort $(STAMP_$*))) > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi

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

# bank views for the top, from the placed bank until it is routed
BANK_VIEWS := $(BANK)/views
STAMP_bank_views := $(BANK_COMMON) $(ROOT)/flow/tcb_bank/views.tcl

$(BANK_VIEWS)/tcb_bank_%.lib: $(BANK_RESULTS)/3_place.odb $(STAMPS)/bank_views.sha $(PLATFORM_CONFIG)
	export VIEW_CORNER=$*; $(call bank_stage,flow/tcb_bank/views.tcl)

$(BANK_VIEWS)/tcb_bank.lef: $(BANK_VIEWS)/tcb_bank_slow.lib

.PHONY: views-tcb_bank
views-tcb_bank: $(BANK_VIEWS)/tcb_bank_slow.lib $(BANK_VIEWS)/tcb_bank_typical.lib $(BANK_VIEWS)/tcb_bank_fast.lib

.PHONY: clean-tcb_bank
clean-tcb_bank:
	rm -rf $(BANK)

-include $(ROOT)/flow/tcb/tcb.mk

# landing checks, as CI runs them
.PHONY: test
test:
	scripts/run_tests.sh
