# ======================================================================
# config.mk
# Top synthesis settings for the ORFS flow
# ======================================================================

export DESIGN_NAME        = cfm_top
export DESIGN_NICKNAME    = cfm_top
export PLATFORM           = asap7

export SYNTH_HDL_FRONTEND = slang
# The slice's own source stays out, so that its instances resolve to the
# Liberty cell of its timing view. Read from source, slang's black box
# takes the slice's generate variables as parameters, which no netlist
# reader accepts.
export VERILOG_FILES      = $(addprefix $(PROJECT_ROOT)/,$(shell python3 -c 'import json, sys; \
                              print(" ".join(name for name in json.load(open(sys.argv[1]))["files"] \
                              if name != "rtl/cfm_slice.sv"))' $(PROJECT_ROOT)/design.json))
export SDC_FILE           = $(PROJECT_ROOT)/constraints/cfm_top/flow.sdc

# The slices are hardened, so synthesis takes them as black boxes by their
# timing view
export SLICE_LIB          = $(PROJECT_ROOT)/build/cfm_slice/cfm_slice_slow.lib

# Slow corner
export CORNER                 = WC
export ABC_CLOCK_PERIOD_IN_PS = 1176

# LVT first, so flops and clock buffers are LVT
export ASAP7_USE_VT       = LVT RVT SLVT

# The stock full-adder map is slow at this period, and the generic ABC
# pass inside synth is skipped so that only the timing-driven one maps.
# FSM extraction is off, so that state registers keep their RTL encoding
# and names (sign-off matches registers to the RTL by name; the AHB-Lite
# slave's re-encoded state register had no partner).
# Read registers are not merged into memories. The slang reader turns the
# AHB-Lite slave's address decode case into a ROM, the top's only inferred
# memory, and the merge moved its lookup ahead of the address register
# into an unnamed flop.
export ADDER_MAP_FILE     =
export SYNTH_ARGS         = -noabc -nofsm -nordff

export SYNTH_HIERARCHICAL = 0

# SRAM macros
export ADDITIONAL_LEFS    = $(PLATFORM_DIR)/lef/fakeram_256x64.lef \
                            $(PLATFORM_DIR)/lef/fakeram_256x128.lef
export ADDITIONAL_LIBS    = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib \
                            $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib \
                            $(SLICE_LIB)
