# rpu_slice synthesis settings

export DESIGN_NAME = rpu_slice
export DESIGN_NICKNAME = rpu_slice
export PLATFORM = asap7

PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)

# Sources
export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES = $(PROJECT_ROOT)/rtl/common/rpu_pkg.sv \
                       $(filter-out %/rpu_pkg.sv,$(sort $(wildcard $(PROJECT_ROOT)/rtl/common/*.sv))) \
                       $(sort $(wildcard $(PROJECT_ROOT)/rtl/slice/*.sv))
export SDC_FILE = $(PROJECT_ROOT)/constraints/rpu_slice.func.sdc
export ABC_CLOCK_PERIOD_IN_PS = 1250

# Macros
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef \
                         $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
export GDS_ALLOW_EMPTY = fake.*

# Slow corner, three threshold flavours
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT

# Map adders and logic for delay, since the stock adder cells are slow at 800 MHz
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
