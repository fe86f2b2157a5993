# rpu_top synthesis settings, the slice as a black box

export DESIGN_NAME = rpu_top
export DESIGN_NICKNAME = rpu_top
export PLATFORM = asap7

PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)

# Sources; the slice is kept as a black box
export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES = $(PROJECT_ROOT)/rtl/common/rpu_pkg.sv \
                       $(filter-out %/rpu_pkg.sv,$(sort $(wildcard $(PROJECT_ROOT)/rtl/common/*.sv))) \
                       $(sort $(wildcard $(PROJECT_ROOT)/rtl/slice/*.sv)) \
                       $(sort $(wildcard $(PROJECT_ROOT)/rtl/top/*.sv))
export SYNTH_BLACKBOXES = rpu_slice
export SDC_FILE = $(PROJECT_ROOT)/constraints/rpu_top.func.sdc
export ABC_CLOCK_PERIOD_IN_PS = 1250

# Slow corner, three threshold flavours
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT

# Map adders and logic for delay, since the stock adder cells are slow at 800 MHz
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc

# Macro views, so that the slice's wrappers elaborate inside the black box
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
