# hand-off views, one folder a level
VIEWS := $(BUILD)/views
VIEW_CORNERS := slow typical fast
VIEW_MODES := func shift

STAMP_views_spef := $(ROOT)/flow/views/spef.tcl
STAMP_views_liberty := $(ROOT)/flow/views/liberty.tcl $(TOP_SDC)
STAMP_views_abstract := $(ROOT)/flow/views/abstract.tcl
STAMP_views_netlist := $(ROOT)/flow/views/netlist.tcl

# one openroad session for each view: $(1) level, $(2) platform level, $(3) script
view_session = mkdir -p $(@D) $(BUILD)/$(1)/logs $(BUILD)/$(1)/reports && cd $(ROOT) && \
  PLATFORM_DIR=$(PLATFORM_DIR) \
  LEVEL=$(2) \
  DESIGN_NAME=$(1) \
  REPORTS_DIR=$(BUILD)/$(1)/reports \
  STAGE_INPUT=$< \
  STAGE_OUTPUT=$@ \
  openroad -exit -no_init -no_splash -threads $(CORES) -log $(BUILD)/$(1)/logs/views_$(notdir $@).log flow/views/$(3)

copy_view = mkdir -p $(@D) && cp $< $@

# bank
BANK_HANDOFF := $(VIEWS)/tcb_bank
BANK_HANDOFF_FILES := $(BANK_HANDOFF)/tcb_bank.gds $(BANK_HANDOFF)/tcb_bank.lef \
  $(BANK_HANDOFF)/tcb_bank_synth.v $(BANK_HANDOFF)/tcb_bank.v \
  $(foreach corner,$(VIEW_CORNERS),$(BANK_HANDOFF)/tcb_bank_$(corner).lib $(BANK_HANDOFF)/tcb_bank_$(corner).spef) \
  $(foreach mode,$(VIEW_MODES),$(BANK_HANDOFF)/tcb_bank_$(mode).sdc)

# The slow Liberty session of views-tcb_bank also writes the abstract and
# the final netlist, so they are taken from there.
$(BANK_VIEWS)/tcb_bank.v: $(BANK_VIEWS)/tcb_bank_slow.lib

$(BANK_HANDOFF)/tcb_bank.gds: $(BANK_RESULTS)/6_final.gds
	$(copy_view)

$(BANK_HANDOFF)/tcb_bank.lef: $(BANK_VIEWS)/tcb_bank.lef
	$(copy_view)

$(BANK_HANDOFF)/tcb_bank.v: $(BANK_VIEWS)/tcb_bank.v
	$(copy_view)

$(BANK_HANDOFF)/tcb_bank_synth.v: $(BANK_RESULTS)/1_synth.v
	$(copy_view)

$(BANK_HANDOFF)/tcb_bank_%.lib: $(BANK_VIEWS)/tcb_bank_%.lib
	$(copy_view)

$(BANK_HANDOFF)/tcb_bank_%.spef: $(BANK_RESULTS)/6_final.odb $(STAMPS)/views_spef.sha $(PLATFORM_CONFIG)
	export VIEW_CORNER=$*; $(call view_session,tcb_bank,partition,spef.tcl)

$(BANK_HANDOFF)/tcb_bank_%.sdc: $(ROOT)/constraints/tcb_bank_%.sdc
	$(copy_view)

# top
TOP_HANDOFF := $(VIEWS)/tcb
TOP_HANDOFF_FILES := $(TOP_HANDOFF)/tcb.gds $(TOP_HANDOFF)/tcb.lef \
  $(TOP_HANDOFF)/tcb_synth.v $(TOP_HANDOFF)/tcb.v \
  $(foreach corner,$(VIEW_CORNERS),$(TOP_HANDOFF)/tcb_$(corner).lib $(TOP_HANDOFF)/tcb_$(corner).spef) \
  $(foreach mode,$(VIEW_MODES),$(TOP_HANDOFF)/tcb_$(mode).sdc)

$(TOP_HANDOFF)/tcb.gds: $(TOP_RESULTS)/6_final.gds
	$(copy_view)

$(TOP_HANDOFF)/tcb.lef: $(TOP_RESULTS)/6_final.odb $(STAMPS)/views_abstract.sha
	$(call view_session,tcb,top,abstract.tcl)

$(TOP_HANDOFF)/tcb.v: $(TOP_RESULTS)/6_final.odb $(STAMPS)/views_netlist.sha
	$(call view_session,tcb,top,netlist.tcl)

$(TOP_HANDOFF)/tcb_synth.v: $(TOP_RESULTS)/1_synth.v
	$(copy_view)

$(TOP_HANDOFF)/tcb_%.spef: $(TOP_RESULTS)/6_final.odb $(STAMPS)/views_spef.sha $(PLATFORM_CONFIG)
	export VIEW_CORNER=$*; $(call view_session,tcb,top,spef.tcl)

# Each corner's model is timed with the bank's view of the same corner and
# the top's parasitics extracted for it.
$(TOP_HANDOFF)/tcb_%.lib: $(TOP_RESULTS)/6_final.odb $(TOP_HANDOFF)/tcb_%.spef $(BANK_VIEWS)/tcb_bank_%.lib \
    $(STAMPS)/views_liberty.sha $(PLATFORM_CONFIG)
	export VIEW_CORNER=$* VIEW_SPEF=$(TOP_HANDOFF)/tcb_$*.spef DESIGN_SDC=$(TOP_SDC) MACRO_LIBS="$(TOP_ROUTED_LIBS)"; \
	  $(call view_session,tcb,top,liberty.tcl)

$(TOP_HANDOFF)/tcb_%.sdc: $(ROOT)/constraints/tcb_%.sdc
	$(copy_view)

.PHONY: views handoff-tcb_bank handoff-tcb clean-views
views: handoff-tcb_bank handoff-tcb
handoff-tcb_bank: $(BANK_HANDOFF_FILES)
handoff-tcb: $(TOP_HANDOFF_FILES)

clean-views:
	rm -rf $(VIEWS)
