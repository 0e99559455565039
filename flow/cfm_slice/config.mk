# ======================================================================
# config.mk
# Slice synthesis settings for the ORFS flow
# ======================================================================

export DESIGN_NAME        = cfm_slice
export DESIGN_NICKNAME    = cfm_slice
export PLATFORM           = asap7

export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES      = $(addprefix $(PROJECT_ROOT)/,$(shell python3 -c 'import json, sys; \
                              print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(PROJECT_ROOT)/designs/cfm_slice.json))
export SDC_FILE           = $(PROJECT_ROOT)/constraints/cfm_slice/flow.sdc

# Slow corner
export CORNER                 = WC
export ABC_CLOCK_PERIOD_IN_PS = 1176

# LVT first, so flops and clock buffers are LVT
export ASAP7_USE_VT       = LVT RVT SLVT

# The stock full-adder map is slow at this period, and the generic ABC
# pass inside synth is skipped so that only the timing-driven one maps.
export ADDER_MAP_FILE     =
export SYNTH_ARGS         = -noabc

export SYNTH_HIERARCHICAL = 0

# SRAM macros
export ADDITIONAL_LEFS    = $(PLATFORM_DIR)/lef/fakeram_256x64.lef \
                            $(PLATFORM_DIR)/lef/fakeram_256x128.lef
export ADDITIONAL_LIBS    = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib \
                            $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib
