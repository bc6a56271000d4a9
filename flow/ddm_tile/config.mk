# ----------------------------------------------------------------------------
# config.mk : ORFS synthesis settings for the hardened tile
# ----------------------------------------------------------------------------

PROJECT_DIR ?= $(abspath $(dir $(DESIGN_CONFIG))/../..)
RTL_DIR     ?= $(PROJECT_DIR)/rtl

export DESIGN_NAME            = ddm_tile
export DESIGN_NICKNAME        = ddm_tile
export PLATFORM               = ihp-sg13g2

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------
# The package goes first. Modules outside the tile's hierarchy are read and
# dropped by the elaboration from the top named here.
export VERILOG_FILES          = $(RTL_DIR)/ddm_pkg.sv \
                                $(filter-out $(RTL_DIR)/ddm_pkg.sv,$(sort $(wildcard $(RTL_DIR)/*.sv)))
export SDC_FILE               = $(PROJECT_DIR)/constraints/ddm_tile_func.sdc
export SYNTH_HDL_FRONTEND     = slang

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
export SYNTH_HIERARCHICAL     = 1
export SYNTH_ARGS             = -noabc
export ABC_AREA               = 1
export ABC_CLOCK_PERIOD_IN_PS = 8145.9
export REMOVE_ABC_BUFFERS     = 1

# Flops map to the Q-only sg13g2_dfrbpq_1, whose scan twin is the smallest.
export DONT_USE_CELLS         = sg13g2_dfrbp_1 sg13g2_sdfbbp_1 \
                                sg13g2_sdfrbp_1 sg13g2_sdfrbp_2 \
                                sg13g2_sdfrbpq_1 sg13g2_sdfrbpq_2
