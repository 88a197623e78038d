# DESIGN
export DESIGN_NAME = lemongrass_ddp
export DESIGN_NICKNAME = lemongrass_ddp
export PLATFORM = ihp-sg13g2

export VERILOG_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
export SDC_FILE = flow/sdc/func.sdc

# MACROS
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM_MASTERS = RM_IHPSG13_1P_64x64_c2_bm_bist \
               RM_IHPSG13_1P_512x64_c2_bm_bist \
               RM_IHPSG13_2P_512x32_c2_bm_bist

export ADDITIONAL_LEFS = $(foreach m,$(SRAM_MASTERS),$(SRAM_DIR)/lef/$(m).lef)
export ADDITIONAL_GDS = $(foreach m,$(SRAM_MASTERS),$(SRAM_DIR)/gds/$(m).gds)
export ADDITIONAL_LIBS = $(foreach m,$(SRAM_MASTERS),$(SRAM_DIR)/lib/$(m)_slow_1p08V_125C.lib)

# CORNERS
export CORNERS = slow fast
export SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                        $(foreach m,$(SRAM_MASTERS),$(SRAM_DIR)/lib/$(m)_slow_1p08V_125C.lib)
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                        $(foreach m,$(SRAM_MASTERS),$(SRAM_DIR)/lib/$(m)_fast_1p32V_m55C.lib)

# Synthesis maps against the slow corner, where the targets are set.
export LIB_FILES = $(SLOW_LIB_FILES)

# SYNTHESIS
export SYNTH_HDL_FRONTEND = slang
# Units stay apart in synthesis, because flat synthesis merged equal pipeline registers of
# different units into one flop that then had to reach across the die.
export SYNTH_HIERARCHICAL = 1
# ABC's delay script gave fewer cells (50,618 against 62,610) and a better placed worst path here.
export ABC_AREA = 0
export ABC_CLOCK_PERIOD_IN_PS = 8510
export REMOVE_ABC_BUFFERS = 1
# Arrays keep one register per element, named as in the RTL.
export SYNTH_CANONICALIZE_TCL = flow/synth_arrays.tcl

export NUM_CORES = 8
