# ----------------------------------------------------------------------------
# Makefile : synthesis, layout and checks of tile and block
# ----------------------------------------------------------------------------

SHELL       := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:
.SECONDARY:

# Threads are pinned so that placement repeats from run to run.
NUM_CORES   ?= 4
FLOW_HOME   ?= /opt/orfs/flow
export NUM_CORES FLOW_HOME

# Yosys's ABC hangs with a long TMPDIR.
export TMPDIR := /tmp

BUILD       ?= build
export BUILD_ROOT := $(BUILD)
TILE        := $(BUILD)/ddm_tile
TOP         := $(BUILD)/ddm_top
RTL         := $(wildcard rtl/*.sv)
COMMON      := flow/common.tcl flow/plan.tcl
OPENROAD    := openroad -no_init -no_splash -exit -threads $(NUM_CORES)
STAMP       := scripts/stamp.sh

# Kit
PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_DIR     := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAMS        := RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist
KIT          := $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
                $(foreach corner,slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C,$(PLATFORM_DIR)/lib/sg13g2_stdcell_$(corner).lib) \
                $(foreach sram,$(SRAMS),$(SRAM_DIR)/lef/$(sram).lef \
                  $(foreach corner,slow_1p08V_125C typ_1p20V_25C fast_1p32V_m55C,$(SRAM_DIR)/lib/$(sram)_$(corner).lib)) \
                $(PLATFORM_DIR)/setRC.tcl $(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
GDS_LEFS     := $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
GDS_FILES    := $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds

.PHONY: test top-early-synth check-floorplan-fails-gpl tile-synth tile-floorplan tile-gpl tile-place tile-views tile-early \
        tile-cts tile-grt tile-route tile-eco tile-final tile-signoff \
        top-synth top-floorplan top-gpl top-place top-cts top-grt top-route top-eco top-final top-early flow-check \
        check-floorplan check-floorplan-top check-floorplan-final check-floorplan-fails pictures clean adopt-stamps FORCE

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------
tile-synth:      $(TILE)/1_synth.v
tile-floorplan:  $(TILE)/2_floorplan.odb
tile-gpl:        $(TILE)/5_gpl.odb
tile-place:      $(TILE)/placed.odb
tile-cts:        $(TILE)/7_cts.odb
tile-grt:        $(TILE)/8_grt.odb
tile-route:      $(TILE)/9_route.odb
tile-eco:        $(TILE)/10_eco.odb
tile-final:      $(TILE)/6_final.odb $(TILE)/6_final.gds
tile-views:      $(TILE)/ddm_tile.lef $(TILE)/ddm_tile_slow.lib $(TILE)/ddm_tile_fast.lib $(TILE)/ddm_tile_typ.lib

top-synth:       $(TOP)/1_synth.v
top-floorplan:   $(TOP)/2_floorplan.odb
top-gpl:         $(TOP)/5_gpl.odb
top-place:       $(TOP)/placed.odb
top-cts:         $(TOP)/7_cts.odb
top-grt:         $(TOP)/8_grt.odb
top-route:       $(TOP)/9_route.odb
top-eco:         $(TOP)/10_eco.odb
top-final:       $(TOP)/6_final.odb $(TOP)/6_final.gds

# ----------------------------------------------------------------------------
# Stage inputs
# ----------------------------------------------------------------------------
# Files that each stage reads, with % for the level. The previous stage's
# stamp is added in the stamp rules below.
# The SDCs source sign-off's helper, so its content is a stage input too.
LEVEL_SDC           := constraints/%_func.sdc constraints/%_common.sdc /opt/signoff/sdc.tcl
STAGE_COMMON        := $(COMMON) $(LEVEL_SDC) $(KIT)

SYNTH_INPUTS        := flow/%/config.mk $(RTL) $(LEVEL_SDC)
FLOORPLAN_INPUTS    := flow/%/floorplan.tcl $(STAGE_COMMON)
SCAN_INPUTS         := flow/scan_replace.tcl $(STAGE_COMMON)
PDN_INPUTS          := flow/%/pdn.tcl $(STAGE_COMMON)
GPL_INPUTS          := flow/global_place.tcl flow/scan_stitch.tcl $(STAGE_COMMON)
DETAIL_PLACE_INPUTS := flow/detail_place.tcl $(STAGE_COMMON)
DUPLICATE_INPUTS    := flow/duplicate.tcl $(STAGE_COMMON)
CTS_INPUTS          := flow/cts.tcl $(STAGE_COMMON)
GRT_INPUTS          := flow/global_route.tcl $(STAGE_COMMON)
ROUTE_INPUTS        := flow/detail_route.tcl $(STAGE_COMMON)
ECO_INPUTS          := flow/eco.tcl $(STAGE_COMMON)
SLEW_INPUTS         := flow/slew.tcl $(STAGE_COMMON)
FINAL_INPUTS        := flow/final.tcl $(STAGE_COMMON)
GDS_INPUTS          := $(PLATFORM_DIR)/sg13g2.lyt $(PLATFORM_DIR)/sg13g2.map $(GDS_LEFS) $(GDS_FILES) \
                       $(FLOW_HOME)/util/generate_klayout_tech.py $(FLOW_HOME)/util/def2stream.py

# Tile views
LEF_VIEW_INPUTS     := flow/abstract.tcl $(COMMON)
LIB_VIEW_INPUTS     := flow/abstract.tcl $(COMMON) constraints/ddm_tile_func.sdc constraints/ddm_tile_common.sdc $(KIT)

# The block's own stages and the tile's views in the block. The stages after
# the floorplan read the tile's Liberty again and follow it through the
# floorplan's stamp.
TOP_FLOORPLAN_INPUTS := $(TILE)/ddm_tile.lef $(TILE)/ddm_tile_slow.lib $(TILE)/ddm_tile_fast.lib
TOP_CTS_INPUTS       := flow/ddm_top/sram_clock.tcl flow/ddm_top/tile_clock.tcl \
                        $(TILE)/ddm_tile_slow.insertion $(TILE)/ddm_tile_fast.insertion
TOP_GRT_INPUTS       := flow/ddm_top/tile_antennas.tcl
TOP_SLEW_INPUTS      := flow/ddm_top/tile_clock.tcl $(TILE)/ddm_tile_slow.insertion $(TILE)/ddm_tile_fast.insertion
TOP_GDS_LEFS         := $(foreach sram,$(SRAMS),$(SRAM_DIR)/lef/$(sram).lef) $(TILE)/ddm_tile.lef
TOP_GDS_FILES        := $(foreach sram,$(SRAMS),$(SRAM_DIR)/gds/$(sram).gds) $(TILE)/6_final.gds

# ----------------------------------------------------------------------------
# Stamps
# ----------------------------------------------------------------------------
# A stage reruns when the content of one of its inputs changes, whatever the
# files' dates. Its stamp holds a hash of every input, the previous stage's
# stamp among them, the tool's version and the thread count. Stamp rules run
# on every call, make -n included (the + prefix), and rewrite a stamp only
# when its text changes. The stage before is taken order-only, so the stamp
# alone dates a stage.
$(BUILD)/%.stamp: export STAMP_INPUTS = $(filter-out FORCE,$^)

FORCE:

# Stamps are named here so that make never takes one as intermediate. Make
# would then rebuild its stage for the stamp's FORCE alone.
STAGE_FILES := 1_synth.v 2_floorplan.odb 3_scan.odb 4_pdn.odb 5_gpl.odb 6_place.odb placed.odb \
               7_cts.odb 8_grt.odb 9_route.odb 10_eco.odb 11_slew.odb 6_final.odb 6_final.gds
STAMPS      := $(foreach level,$(TILE) $(TOP),$(patsubst %,$(level)/%.stamp,$(STAGE_FILES))) \
               $(patsubst %,$(TILE)/%.stamp,ddm_tile.lef ddm_tile_slow.lib ddm_tile_typ.lib ddm_tile_fast.lib)
.NOTINTERMEDIATE: $(STAMPS)

# Results built before the stamps are taken as current without running a
# stage: each existing stage file gets its stamp, dated like the file.
adopt-stamps:
	STAMP_ADOPT=1 $(MAKE) --no-print-directory -n tile-final tile-views top-final

# ----------------------------------------------------------------------------
# Synthesis (ORFS)
# ----------------------------------------------------------------------------
# Only the netlist is taken from ORFS. The stages below read it themselves.
# The tile's black-box instances keep the parameters that slang saw, which
# OpenROAD's Verilog reader refuses, so they are dropped from the netlist.
# ORFS judges its results by date and misses a change of config.mk, so they
# are removed first. ORFS is called through ORFS_MAKE, not $(MAKE) directly,
# so that make -n prints the call rather than running it over the log.
ORFS_MAKE = $(MAKE)

$(BUILD)/%/1_synth.v: $(BUILD)/%/1_synth.v.stamp
	mkdir -p $(@D)/logs
	rm -rf $(@D)/orfs/results
	$(ORFS_MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/$*/config.mk \
	  WORK_HOME=$(abspath $(@D))/orfs NUM_CORES=$(NUM_CORES) \
	  $(abspath $(@D))/orfs/results/ihp-sg13g2/$*/base/1_2_yosys.v 2>&1 | tee $(@D)/logs/1_synth.log
	perl -0pe 's/\bddm_tile\s+#\((?:[^()]|\([^()]*\))*\)\s*/ddm_tile /g' \
	  $(@D)/orfs/results/ihp-sg13g2/$*/base/1_2_yosys.v > $@

$(BUILD)/%/1_synth.v.stamp: $(SYNTH_INPUTS) FORCE
	+@$(STAMP) $@ yosys NUM_CORES=$(NUM_CORES)

# ----------------------------------------------------------------------------
# Floorplan, scan, power grid and placement
# ----------------------------------------------------------------------------
define stage
	mkdir -p $(@D)/logs
	LEVEL=$* $(OPENROAD) -log $(@D)/logs/$(basename $(@F)).log $(1)
endef

$(BUILD)/%/2_floorplan.odb: $(BUILD)/%/2_floorplan.odb.stamp | $(BUILD)/%/1_synth.v
	$(call stage,flow/$*/floorplan.tcl)
$(BUILD)/%/2_floorplan.odb.stamp: $(BUILD)/%/1_synth.v.stamp $(FLOORPLAN_INPUTS) FORCE
	+@$(STAMP) $@ openroad NUM_CORES=$(NUM_CORES)

$(BUILD)/%/3_scan.odb: $(BUILD)/%/3_scan.odb.stamp | $(BUILD)/%/2_floorplan.odb
	$(call stage,flow/scan_replace.tcl)
$(BUILD)/%/3_scan.odb.stamp: $(BUILD)/%/2_floorplan.odb.stamp $(SCAN_INPUTS) FORCE
	+@$(STAMP) $@ openroad NUM_CORES=$(NUM_CORES)

$(BUILD)/%/4_pdn.odb: $(BUILD)/%/4_pdn.odb.stamp | $(BUILD)/%/3_scan.odb
	$(call stage,flow/$*/pdn.tcl)
$(BUILD)/%/4_pdn.odb.stamp: $(BUILD)/%/3_scan.odb.stamp $(PDN_INPUTS) FORCE
	+@$(STAMP) $@ openroad NUM_CORES=$(NUM_CORES)

$(BUILD)/%/5_gpl.odb: $(BUILD)/%/5_gpl.odb.stamp | $(BUILD)/%/4_pdn.odb
	$(call stage,flow/global_place.tcl)
$(BUILD)/%/5_gpl.odb.stamp: $(BUILD)/%/4_pdn.odb.stamp $(GPL_INPUTS) FORCE
	+@$(STAMP) $@ openroad NUM_CORES=$(NUM_CORES)

$(BUILD)/%/6_place.odb: $(BUILD)/%/6_place.odb.stamp | $(BUILD)/%/5_gpl.odb
	$(call stage,flow/detail_place.tcl)
$(BUILD)/%/6_place.odb.stamp: $(BUILD)/%/5_gpl.odb.stamp $(DETAIL_PLACE_INPUTS) FORCE
	+@$(STAMP) $@ openroad NUM_CORES=$(NUM_CORES)

$(BUILD)/%/placed.odb: $(BUILD)/%/placed.odb.stamp | $(BUILD)/%/6_place.odb
	$(call stage,flow/duplicate.tcl)
$(BUILD)/%/placed.odb.stamp: $(BUILD)/%/6_place.odb.stamp $(DUPLICATE_INPUTS) FORCE
	+@$(STAMP) $@ openroad NUM_CORES=$(NUM_CORES)

# ----------------------------------------------------------------------------
# Clock tree, routing and fill
# ----------------------------------------------------------------------------
$(BUILD)/%/7_cts.odb: $(BUILD)/%/7_cts.odb.stamp | $(BUILD)/%/placed.odb
	$(call stage,flow/cts.tcl)
$(BUILD)/%/7_cts.odb.stamp: $(BUILD)/%/placed.odb.stamp $(CTS_INPUTS) FORCE
	+@$(STAMP) $@ openroad NUM_CORES=$(NUM_CORES)

$(BUILD)/%/8_grt.odb: $(BUILD)/%/8_grt.odb.stamp | $(BUILD)/%/7_cts.odb
	$(call stage,flow/global_route.tcl)
$(BUILD)/%/8_grt.odb.stamp: $(BUILD)/%/7_cts.odb.stamp $(GRT_INPUTS) FORCE
	+@$(STAMP) $@ openroad NUM_CORES=$(NUM_CORES)

$(BUILD)/%/9_route.odb: $(BUILD)/%/9_route.odb.stamp | $(BUILD)/%/8_grt.odb
	$(call stage,flow/detail_route.tcl)
$(BUILD)/%/9_route.odb.stamp: $(BUILD)/%/8_grt.odb.stamp $(ROUTE_INPUTS) FORCE
	+@$(STAMP) $@ openroad NUM_CORES=$(NUM_CORES)

# Repair on extracted wires, and reroute of what it changed
$(BUILD)/%/10_eco.odb: $(BUILD)/%/10_eco.odb.stamp | $(BUILD)/%/9_route.odb
	$(call stage,flow/eco.tcl)
$(BUILD)/%/10_eco.odb.stamp: $(BUILD)/%/9_route.odb.stamp $(ECO_INPUTS) FORCE
	+@$(STAMP) $@ openroad NUM_CORES=$(NUM_CORES)

# Slew misses that the ECO left, found on the extracted wires in one session
# and sized in a second one (flow/slew.tcl). With nothing to size, the stage
# copies the ECO's database, whose date Tcl keeps, so the file is dated anew.
$(BUILD)/%/11_slew.odb: $(BUILD)/%/11_slew.odb.stamp | $(BUILD)/%/10_eco.odb
	mkdir -p $(@D)/logs
	LEVEL=$* SLEW_STEP=find $(OPENROAD) -log $(@D)/logs/11_slew_find.log flow/slew.tcl
	LEVEL=$* SLEW_STEP=apply $(OPENROAD) -log $(@D)/logs/11_slew.log flow/slew.tcl
	touch $@
$(BUILD)/%/11_slew.odb.stamp: $(BUILD)/%/10_eco.odb.stamp $(SLEW_INPUTS) FORCE
	+@$(STAMP) $@ openroad NUM_CORES=$(NUM_CORES)

# The final database keeps the name that the sign-off configuration reads.
$(BUILD)/%/6_final.odb: $(BUILD)/%/6_final.odb.stamp | $(BUILD)/%/11_slew.odb
	$(call stage,flow/final.tcl)
$(BUILD)/%/6_final.odb.stamp: $(BUILD)/%/11_slew.odb.stamp $(FINAL_INPUTS) FORCE
	+@$(STAMP) $@ openroad NUM_CORES=$(NUM_CORES)

# The layout view looks for its LEFs relative to the DEF, so both lie in the
# level's folder.

# The block merges the SRAMs' and the tile's own GDS in place of their
# abstracts. Its settings are private, because a tile GDS built on the way
# would take them too.
$(TOP)/6_final.gds: private GDS_LEFS += $(abspath $(TOP_GDS_LEFS))
$(TOP)/6_final.gds: private GDS_FILES += $(abspath $(TOP_GDS_FILES))
$(TOP)/6_final.gds.stamp: $(TOP_GDS_LEFS) $(TOP_GDS_FILES)

# The kit's SRAM layouts hold their BITKIT edge and corner cells empty, which
# the merge counts as missing cells unless they are named here.
$(TOP)/6_final.gds: private export GDS_ALLOW_EMPTY := RM_IHPSG13_[12]P_BITKIT_16x2_.*

$(BUILD)/%/6_final.gds.stamp: $(BUILD)/%/6_final.odb.stamp $(GDS_INPUTS) FORCE
	+@$(STAMP) $@ klayout

$(BUILD)/%/6_final.gds: $(BUILD)/%/6_final.gds.stamp | $(BUILD)/%/6_final.odb
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/sg13g2.lyt \
	  --output $(@D)/klayout.lyt --reference-dir $(@D) --map-files $(PLATFORM_DIR)/sg13g2.map \
	  --lef-files $(GDS_LEFS)
	klayout -zz -rd design_name=$* -rd in_def=$(@D)/6_final.def \
	  -rd in_files="$(GDS_FILES)" -rd seal_file= -rd layer_map= \
	  -rd tech_file=$(@D)/klayout.lyt -rd out_file=$@ \
	  -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(@D)/logs/6_final_gds.log

tile-signoff: $(TILE)/6_final.odb $(TILE)/6_final.gds
	signoff run signoff/ddm_tile.toml --out $(BUILD)/signoff-tile

# The block places the tile by its abstract and its timing views. The typical
# view is not read by the stages, only made ready for sign-off.
$(TOP)/2_floorplan.odb.stamp: $(TOP_FLOORPLAN_INPUTS)
$(TOP)/2_floorplan.odb: | $(TILE)/ddm_tile_typ.lib
$(TOP)/7_cts.odb.stamp: $(TOP_CTS_INPUTS)
$(TOP)/8_grt.odb.stamp: $(TOP_GRT_INPUTS)
$(TOP)/11_slew.odb.stamp: $(TOP_SLEW_INPUTS)

# ----------------------------------------------------------------------------
# Tile views
# ----------------------------------------------------------------------------
# Views of the routed tile, one session a corner, because with several
# corners loaded every view gets the slow corner's clock to output.
$(TILE)/ddm_tile.lef: $(TILE)/ddm_tile.lef.stamp | $(TILE)/6_final.odb
	mkdir -p $(@D)/logs
	LEVEL=ddm_tile VIEW=lef $(OPENROAD) -log $(@D)/logs/abstract_lef.log flow/abstract.tcl

$(TILE)/ddm_tile.lef.stamp: $(TILE)/6_final.odb.stamp $(LEF_VIEW_INPUTS) FORCE
	+@$(STAMP) $@ openroad NUM_CORES=$(NUM_CORES)

$(TILE)/ddm_tile_%.lib: $(TILE)/ddm_tile_%.lib.stamp | $(TILE)/6_final.odb
	mkdir -p $(@D)/logs
	LEVEL=ddm_tile VIEW=$* $(OPENROAD) -log $(@D)/logs/abstract_$*.log flow/abstract.tcl

$(TILE)/ddm_tile_%.lib.stamp: $(TILE)/6_final.odb.stamp $(LIB_VIEW_INPUTS) FORCE
	+@$(STAMP) $@ openroad NUM_CORES=$(NUM_CORES)

# Each view's session also writes the tile's insertion delay at its corner.
$(TILE)/ddm_tile_%.insertion: $(TILE)/ddm_tile_%.lib
	test -f $@

# ----------------------------------------------------------------------------
# Floorplan check
# ----------------------------------------------------------------------------
check-floorplan: $(TILE)/placed.odb
	LEVEL=ddm_tile $(OPENROAD) -log $(TILE)/logs/check_floorplan.log scripts/check_floorplan.tcl

check-floorplan-top: $(TOP)/placed.odb
	LEVEL=ddm_top $(OPENROAD) -log $(TOP)/logs/check_floorplan.log scripts/check_floorplan.tcl

check-floorplan-final: $(TILE)/6_final.odb
	LEVEL=ddm_tile CHECK_DB=$(TILE)/6_final.odb $(OPENROAD) -log $(TILE)/logs/check_floorplan_final.log \
	  scripts/check_floorplan.tcl

# A tile with one pin moved off its edge must be refused.
check-floorplan-fails: $(TILE)/placed.odb
	LEVEL=ddm_tile $(OPENROAD) -log $(TILE)/logs/pin_moved.log tests/cases/floorplan_pin_moved.tcl
	if LEVEL=ddm_tile CHECK_DB=$(TILE)/pin_moved.odb $(OPENROAD) -log $(TILE)/logs/check_floorplan_fails.log \
	  scripts/check_floorplan.tcl; then echo "check_floorplan passed a moved pin"; exit 1; fi
	grep -q "FAIL west_\* must be on the west edge: west_strobe on north" $(TILE)/logs/check_floorplan_fails.log

# The same refusal on the globally placed tile, for the landing check
check-floorplan-fails-gpl: $(TILE)/5_gpl.odb
	LEVEL=ddm_tile START_DB=$(TILE)/5_gpl.odb $(OPENROAD) -log $(TILE)/logs/pin_moved.log tests/cases/floorplan_pin_moved.tcl
	if LEVEL=ddm_tile CHECK_DB=$(TILE)/pin_moved.odb $(OPENROAD) -log $(TILE)/logs/check_floorplan_fails.log \
	  scripts/check_floorplan.tcl; then echo "check_floorplan passed a moved pin"; exit 1; fi
	grep -q "FAIL west_\* must be on the west edge: west_strobe on north" $(TILE)/logs/check_floorplan_fails.log

# ----------------------------------------------------------------------------
# Early sign-off and the landing check
# ----------------------------------------------------------------------------
tile-early: $(TILE)/placed.odb
	signoff run signoff/ddm_tile.toml --early $(TILE)/placed.odb --out $(BUILD)/signoff-early-tile

top-early-synth: $(TOP)/1_synth.v
	signoff run signoff/ddm_top.toml --early $(TOP)/1_synth.v --out $(BUILD)/signoff-early-top-synth

# The README's test command: every landing check, with a closing count
test:
	scripts/landing_checks.sh

top-early: $(TOP)/placed.odb
	signoff run signoff/ddm_top.toml --early $(TOP)/placed.odb --out $(BUILD)/signoff-early-top

# The tile through global placement: the stages themselves stop on a
# constraint that names nothing, an unconstrained endpoint, an illegal macro
# or a loose supply. The floorplan check and the early sign-off follow.
flow-check: $(TILE)/5_gpl.odb
	LEVEL=ddm_tile CHECK_DB=$(TILE)/5_gpl.odb $(OPENROAD) -log $(TILE)/logs/check_floorplan_gpl.log \
	  scripts/check_floorplan.tcl
	signoff run signoff/ddm_tile.toml --early $(TILE)/5_gpl.odb --out $(BUILD)/signoff-early-tile-gpl

# ----------------------------------------------------------------------------
# Placement and routed pictures for the run records
# ----------------------------------------------------------------------------
runs/%_placed.png: $(BUILD)/%/placed.odb scripts/layout_boxes.tcl scripts/layout_picture.py
	LEVEL=$* $(OPENROAD) -log $(BUILD)/$*/logs/layout_boxes.log scripts/layout_boxes.tcl
	klayout -zz -r scripts/layout_picture.py -rd boxes=$(BUILD)/$*/placed.boxes -rd png=$@ -rd width=800

runs/%_routed.png: $(BUILD)/%/6_final.gds scripts/layout_routed.py
	klayout -zz -r scripts/layout_routed.py -rd gds=$< -rd png=$@ -rd width=1200

pictures: runs/ddm_tile_placed.png runs/ddm_top_placed.png runs/ddm_tile_routed.png runs/ddm_top_routed.png

clean:
	rm -rf $(TILE) $(TOP) $(BUILD)/signoff-early-tile $(BUILD)/signoff-early-tile-gpl $(BUILD)/signoff-early-top

# Hand-off views of both levels, and the project's own sign-off scripts
include handoff.mk
include signoff.mk
