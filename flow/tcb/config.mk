export DESIGN_NAME = tcb
export PLATFORM = asap7
export PLATFORM_DIR = $(TCB_ROOT)/build/platform/asap7

# synthesis
export SYNTH_HDL_FRONTEND = slang
export CORNER = WC
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export ABC_AREA = 1
export ABC_CLOCK_PERIOD_IN_PS = $(shell expr 1000 - $(ABC_CLOCK_MARGIN_PS))
