export DESIGN_NAME      = corvallis_afc
export DESIGN_NICKNAME  = corvallis_afc
export PLATFORM         = asap7

PROJECT_DIR            ?= $(abspath $(dir $(DESIGN_CONFIG))/..)
RTL_DIR                ?= $(PROJECT_DIR)/rtl
LANES                  ?= 3

# SOURCES
export VERILOG_FILES      = $(sort $(wildcard $(RTL_DIR)/*.v))
export VERILOG_TOP_PARAMS = LANES $(LANES)
export SDC_FILE           = $(PROJECT_DIR)/flow/sdc/place.sdc

# MACROS
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef \
                         $(PLATFORM_DIR)/lef/fakeram7_64x28.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x28.lib

# SYNTHESIS
export CORNER                  = WC
export ASAP7_USE_VT            = LVT RVT SLVT
export ABC_CLOCK_PERIOD_IN_PS  = 1017
export SYNTH_HIERARCHICAL      = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export SYNTH_ARGS              = -noabc
export ADDER_MAP_FILE          =

# The sine tables are case ROMs, which Yosys infers as memories and maps to logic
export SYNTH_MEMORY_MAX_BITS   = 65536
