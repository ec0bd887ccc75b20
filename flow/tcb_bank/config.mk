export DESIGN_NAME = tcb_bank
export PLATFORM = asap7
export PLATFORM_DIR = $(TCB_ROOT)/build/platform/asap7

# synthesis
export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES = $(TCB_ROOT)/rtl/tcb_pkg.sv \
  $(wildcard $(TCB_ROOT)/rtl/tcb_bank*.sv) \
  $(TCB_ROOT)/rtl/tcb_sram_256x128.sv \
  $(TCB_ROOT)/rtl/tcb_clock_gate.sv
export SDC_FILE = $(TCB_ROOT)/constraints/tcb_bank_flow.sdc
export CORNER = WC

# The kit's adder map (FAx1, HAxp5) and the generic ABC pass give slow
# logic at SS, so adders and gates are mapped once, by ABC's area script,
# which maps for delay against the clock less the platform's margin.
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export ABC_AREA = 1
export ABC_CLOCK_PERIOD_IN_PS = $(shell expr 1000 - $(ABC_CLOCK_MARGIN_PS))

# macros
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib

# level
export LEVEL = partition
