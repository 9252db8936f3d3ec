# Synthesis settings common to every level (ORFS, asap7, slow corner)
ROOT := $(abspath $(dir $(DESIGN_CONFIG))/..)

export PLATFORM = asap7
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT

export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES = $(addprefix $(ROOT)/,$(shell python3 $(ROOT)/flow/design_files.py $(DESIGN_JSON)))
export SDC_FILE = $(ROOT)/constraints/$(DESIGN_NAME).sdc
export ABC_CLOCK_PERIOD_IN_PS = 1017

# The stock adder map gives slow ripple adders, so ABC maps them with the rest.
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
