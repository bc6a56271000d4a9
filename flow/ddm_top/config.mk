# ----------------------------------------------------------------------------
# config.mk : ORFS synthesis settings for the correlator block
# ----------------------------------------------------------------------------

PROJECT_DIR ?= $(abspath $(dir $(DESIGN_CONFIG))/../..)
RTL_DIR     ?= $(PROJECT_DIR)/rtl
SRAM_DIR    ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

export DESIGN_NAME            = ddm_top
export DESIGN_NICKNAME        = ddm_top
export PLATFORM               = ihp-sg13g2

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------
export VERILOG_FILES          = $(RTL_DIR)/ddm_pkg.sv \
                                $(filter-out $(RTL_DIR)/ddm_pkg.sv,$(sort $(wildcard $(RTL_DIR)/*.sv)))
export SDC_FILE               = $(PROJECT_DIR)/constraints/ddm_top_func.sdc
export SYNTH_HDL_FRONTEND     = slang

# The tile is hardened on its own and stays a black box here.
export SYNTH_BLACKBOXES       = ddm_tile

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
# Both SRAMs are taken from the kit, because the platform folder lacks the
# two-port one.
SRAMS                         = RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist
export ADDITIONAL_LEFS        = $(foreach sram,$(SRAMS),$(SRAM_DIR)/lef/$(sram).lef)
export ADDITIONAL_TYP_LIBS    = $(foreach sram,$(SRAMS),$(SRAM_DIR)/lib/$(sram)_typ_1p20V_25C.lib)
export ADDITIONAL_SLOW_LIBS   = $(foreach sram,$(SRAMS),$(SRAM_DIR)/lib/$(sram)_slow_1p08V_125C.lib)
export ADDITIONAL_FAST_LIBS   = $(foreach sram,$(SRAMS),$(SRAM_DIR)/lib/$(sram)_fast_1p32V_m55C.lib)
export ADDITIONAL_LIBS        = $(ADDITIONAL_TYP_LIBS)
export ADDITIONAL_GDS         = $(foreach sram,$(SRAMS),$(SRAM_DIR)/gds/$(sram).gds)

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
export SYNTH_HIERARCHICAL     = 1
export SYNTH_ARGS             = -noabc
export ABC_AREA               = 1
export ABC_CLOCK_PERIOD_IN_PS = 8145.9
export REMOVE_ABC_BUFFERS     = 1

export DONT_USE_CELLS         = sg13g2_dfrbp_1 sg13g2_sdfbbp_1 \
                                sg13g2_sdfrbp_1 sg13g2_sdfrbp_2 \
                                sg13g2_sdfrbpq_1 sg13g2_sdfrbpq_2
