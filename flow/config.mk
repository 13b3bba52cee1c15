# ORFS settings for the synthesis of mlp_tile; floorplan and placement are the project's own stages

PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

export DESIGN_NAME = mlp_tile
export PLATFORM = asap7

# Sources
DESIGN_JSON = $(PROJECT_DIR)/design.json
ifneq ($(wildcard $(DESIGN_JSON)),)
export VERILOG_FILES ?= $(sort $(wildcard $(addprefix $(PROJECT_DIR)/,$(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON)))))
export VERILOG_INCLUDE_DIRS ?= $(addprefix $(PROJECT_DIR)/,$(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1])).get("inc") or []))' $(DESIGN_JSON)))
else
export VERILOG_FILES ?= $(sort $(wildcard $(PROJECT_DIR)/rtl/*.sv))
endif
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = $(PROJECT_DIR)/constraints/func.sdc

# SRAM views
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_256x256.lef $(PLATFORM_DIR)/lef/fakeram_256x128.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x256.lib $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib

# Libraries
# LVT comes first because the first flavour named gives the flops, ties and clock buffers. The mapper
# may use all three, and the leakage ECO later moves cells with slack to RVT.
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC

# Mapping
# The stock adder map (FAx1, HAxp5) and the generic ABC pass before mapping made slow arithmetic at
# this size, so both are off. The ABC delay script (ABC_AREA = 0) is enough for 1,176 ps.
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export ABC_AREA = 0

# Hierarchy
# Every module is kept, however small, so that the cell count comes out by module, the four dot-product
# units are not merged into each other, and instance paths such as u_weight_store/u_w1_row/u_macro
# survive into the layout, where the scripts find macros and groups by them.
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
