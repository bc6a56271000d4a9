# ----------------------------------------------------------------------------
# signoff.mk : the project's own checks on the final files
# ----------------------------------------------------------------------------

OWN_MAKEFILE  := $(lastword $(MAKEFILE_LIST))

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
# Sign-off runs of each level, and the files that they write
BUILD         ?= build
TILE_SIGNOFF  ?= $(BUILD)/signoff/ddm_tile
TOP_SIGNOFF   ?= $(BUILD)/signoff/ddm_top
TILE_NETLIST  ?= $(TILE_SIGNOFF)/layout/final.v
TOP_NETLIST   ?= $(TOP_SIGNOFF)/layout/final.v
TILE_SPEF_DIR ?= $(TILE_SIGNOFF)/parasitics
TOP_SPEF_DIR  ?= $(TOP_SIGNOFF)/parasitics
TILE_IR       ?= $(TILE_SIGNOFF)/ir
TOP_IR        ?= $(TOP_SIGNOFF)/ir
TILE_DEF      ?= $(TILE_SIGNOFF)/layout/final.def
TILE_LEF      ?= $(BUILD)/ddm_tile/ddm_tile.lef
TOP_DEF       ?= $(TOP_SIGNOFF)/layout/final.def

# Final databases
TILE_DB       ?= $(BUILD)/ddm_tile/6_final.odb
TOP_DB        ?= $(BUILD)/ddm_top/6_final.odb

OWN_CHECKS    ?= $(BUILD)/own-checks
OWN_STA       := sta -no_init -no_splash -exit
OWN_OPENROAD  := openroad -no_init -no_splash -exit -threads 4

export TILE_NETLIST TOP_NETLIST TILE_SPEF_DIR TOP_SPEF_DIR TILE_DB TOP_DB

.PHONY: own-checks own-flat-timing own-clock-insertion own-tile-clock own-utilization own-current-density own-clock-slew \
        own-antenna-strict own-flat-power own-checks-fail

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
# Every check runs, and the target fails at the end if any of them failed.
# The checks run from this file alone, so each pipe sets its own pipefail.
own-checks:
	failed=0; \
	for check in own-flat-timing own-clock-insertion own-tile-clock own-utilization own-current-density \
	             own-clock-slew own-antenna-strict own-flat-power; do \
	  $(MAKE) --no-print-directory -f $(OWN_MAKEFILE) $$check || failed=$$((failed + 1)); \
	done; \
	echo "own checks: $$failed of 8 failed"; \
	[ $$failed -eq 0 ]

own-flat-timing:
	mkdir -p $(OWN_CHECKS)
	set -o pipefail; FLAT_OUT=$(OWN_CHECKS)/flat_timing $(OWN_STA) scripts/flat_timing.tcl 2>&1 | tee $(OWN_CHECKS)/flat_timing.log

own-clock-insertion:
	mkdir -p $(OWN_CHECKS)
	set -o pipefail; FLAT_OUT=$(OWN_CHECKS)/clock_insertion $(OWN_STA) scripts/clock_insertion.tcl 2>&1 | tee $(OWN_CHECKS)/clock_insertion.log

own-tile-clock:
	mkdir -p $(OWN_CHECKS)
	set -o pipefail; FLAT_OUT=$(OWN_CHECKS)/tile_clock TILE_VIEW_DIR=$(BUILD)/ddm_tile $(OWN_STA) scripts/tile_clock_target.tcl 2>&1 \
	  | tee $(OWN_CHECKS)/tile_clock.log

own-utilization:
	mkdir -p $(OWN_CHECKS)
	set -o pipefail; $(OWN_OPENROAD) scripts/utilization.tcl 2>&1 | tee $(OWN_CHECKS)/utilization.log

own-current-density:
	mkdir -p $(OWN_CHECKS)
	set -o pipefail; failed=0; \
	python3 scripts/current_density.py --ir $(TILE_IR) --def $(TILE_DEF) 2>&1 | tee $(OWN_CHECKS)/current_density_tile.log || failed=1; \
	python3 scripts/current_density.py --ir $(TOP_IR) --def $(TOP_DEF) --macro-lef $(TILE_LEF) 2>&1 | tee $(OWN_CHECKS)/current_density_top.log || failed=1; \
	[ $$failed -eq 0 ]

own-clock-slew:
	mkdir -p $(OWN_CHECKS)
	set -o pipefail; FLAT_OUT=$(OWN_CHECKS)/clock_slew $(OWN_STA) scripts/clock_slew.tcl 2>&1 | tee $(OWN_CHECKS)/clock_slew.log

own-antenna-strict:
	mkdir -p $(OWN_CHECKS)
	set -o pipefail; scripts/antenna_strict.sh $(BUILD)/ddm_top/6_final.gds ddm_top $(OWN_CHECKS)/antenna_strict 2>&1 \
	  | tee $(OWN_CHECKS)/antenna_strict.log

# Power of tiles and block, flat, from a gate-level run of the workload
own-flat-power:
	mkdir -p $(OWN_CHECKS)
	set -o pipefail; scripts/flat_power.sh $(OWN_CHECKS)/flat_power 2>&1 | tee $(OWN_CHECKS)/flat_power.log

# ----------------------------------------------------------------------------
# Failure cases
# ----------------------------------------------------------------------------
# Each check must refuse a bad input. A run that passes one stops the target.
OWN_FAIL := $(OWN_CHECKS)/fail
CASES    := tests/cases

COMMA := ,

define expect_failure
	if $(2) > $(OWN_FAIL)/$(1).log 2>&1; then echo "$(1): a bad input passed"; exit 1; fi
	grep -q "$(3)" $(OWN_FAIL)/$(1).log
	tail -n 1 $(OWN_FAIL)/$(1).log
endef

own-checks-fail:
	mkdir -p $(OWN_FAIL)
	$(call expect_failure,flat_setup_miss,FLAT_OUT=$(OWN_FAIL)/flat_setup_miss \
	  FLAT_EXTRA_SDC=$(CASES)/own_checks_flat_timing/setup_miss.sdc $(OWN_STA) scripts/flat_timing.tcl,^FAIL setup/shift/slow)
	$(call expect_failure,flat_tile_spef_swapped,FLAT_OUT=$(OWN_FAIL)/flat_tile_spef_swapped TILE_SPEF_DIR=$(TOP_SPEF_DIR) \
	  $(OWN_STA) scripts/flat_timing.tcl,is of design ddm_top$(COMMA) not ddm_tile)
	mkdir -p $(OWN_FAIL)/spef_missing_net
	for corner in slow_1p08V_125C fast_1p32V_m40C; do \
	  awk '/^\*D_NET /{skip = (++nets == 1)} !skip' $(TOP_SPEF_DIR)/$$corner.spef > $(OWN_FAIL)/spef_missing_net/$$corner.spef; \
	done
	$(call expect_failure,flat_missing_net,FLAT_OUT=$(OWN_FAIL)/flat_missing_net TOP_SPEF_DIR=$(OWN_FAIL)/spef_missing_net \
	  $(OWN_STA) scripts/flat_timing.tcl,^FAIL annotation/func/slow)
	$(call expect_failure,flat_no_netlist,FLAT_OUT=$(OWN_FAIL)/flat_no_netlist TOP_NETLIST=$(OWN_FAIL)/missing.v \
	  $(OWN_STA) scripts/flat_timing.tcl,no top netlist)
	$(call expect_failure,insertion_source_latency,FLAT_OUT=$(OWN_FAIL)/insertion_source_latency \
	  FLAT_EXTRA_SDC=$(CASES)/own_checks_clock_insertion/source_latency.sdc $(OWN_STA) scripts/clock_insertion.tcl,^FAIL insertion/func/slow)
	$(call expect_failure,tile_clock_slow_branch,FLAT_OUT=$(OWN_FAIL)/tile_clock_slow_branch TILE_VIEW_DIR=$(BUILD)/ddm_tile \
	  FLAT_EXTRA_SDC=$(CASES)/own_checks_tile_clock/slow_branch.sdc $(OWN_STA) scripts/tile_clock_target.tcl,^FAIL tile_clock/func/slow u_tile2)
	$(call expect_failure,utilization_swapped,TILE_DB=$(TOP_DB) $(OWN_OPENROAD) scripts/utilization.tcl,TILE_DB holds ddm_top)
	$(call expect_failure,current_density,python3 scripts/current_density.py --ir $(CASES)/current_density/over_limit \
	  --def $(CASES)/current_density/grid.def,^FAIL VDD/Via4)
	python3 scripts/current_density.py --demo-fail > $(OWN_FAIL)/current_density_cases.log
	$(call expect_failure,current_density_macro,python3 scripts/current_density.py --ir $(TOP_IR) --def $(TOP_DEF) \
	  --macro-lef $(PLATFORM_DIR)/lef/sg13g2_tech.lef,no supply pins)
	$(call expect_failure,clock_slew_limit,CLOCK_SLEW_SDC_DIR=$(CASES)/own_checks_clock_slew FLAT_OUT=$(OWN_FAIL)/clock_slew_limit \
	  $(OWN_STA) scripts/clock_slew.tcl,^FAIL slew/tile/func/slow)
	grep -q "^FAIL slew/ddm_tile-alone/func/slow" $(OWN_FAIL)/clock_slew_limit.log
	mkdir -p $(OWN_FAIL)/tile_spef_half_nets
	for corner in slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C; do \
	  awk '/^\*D_NET /{skip = (++nets % 2 == 0)} !skip' $(TILE_SPEF_DIR)/$$corner.spef > $(OWN_FAIL)/tile_spef_half_nets/$$corner.spef; \
	done
	$(call expect_failure,clock_slew_alone_half_nets,CLOCK_SLEW_ALONE=1 TILE_SPEF_DIR=$(OWN_FAIL)/tile_spef_half_nets \
	  FLAT_OUT=$(OWN_FAIL)/clock_slew_alone_half_nets $(OWN_STA) scripts/clock_slew.tcl,^FAIL slew/ddm_tile-alone/func/slow .* loaded drivers without parasitics)
	$(call expect_failure,clock_slew_no_limit,CLOCK_SLEW_SDC_DIR=$(CASES)/own_checks_clock_slew/block_missing \
	  $(OWN_STA) scripts/clock_slew.tcl,no set_max_transition -clock_path .* for ddm_top)
	$(PYTHON_EXE) $(CASES)/antenna_strict/make_bad_gds.py $(OWN_FAIL)/antenna_strict > $(OWN_FAIL)/antenna_strict_cases.log
	$(call expect_failure,antenna_strict,scripts/antenna_strict.sh $(OWN_FAIL)/antenna_strict/large_plate.gds antenna_plate \
	  $(OWN_FAIL)/antenna_strict/large_plate,^FAIL antenna/strict 1 gate over the ratio)
	$(call expect_failure,antenna_strict_diode_above,scripts/antenna_strict.sh $(OWN_FAIL)/antenna_strict/diode_above.gds \
	  antenna_plate $(OWN_FAIL)/antenna_strict/diode_above,^FAIL antenna/strict 1 gate over the ratio)
	$(call expect_failure,antenna_strict_over_allowance,scripts/antenna_strict.sh $(OWN_FAIL)/antenna_strict/over_allowance.gds \
	  antenna_plate $(OWN_FAIL)/antenna_strict/over_allowance,^FAIL antenna/strict 1 gate over the ratio)
	scripts/antenna_strict.sh $(OWN_FAIL)/antenna_strict/small_plate.gds antenna_plate $(OWN_FAIL)/antenna_strict/small_plate \
	  > $(OWN_FAIL)/antenna_strict_small_plate.log 2>&1
	scripts/antenna_strict.sh $(OWN_FAIL)/antenna_strict/within_allowance.gds antenna_plate \
	  $(OWN_FAIL)/antenna_strict/within_allowance > $(OWN_FAIL)/antenna_strict_within_allowance.log 2>&1
	grep -q '^1 gate over the metal ratio limit and within 1.1 times it, cumulative 210.00$$' \
	  $(OWN_FAIL)/antenna_strict_within_allowance.log
	$(call expect_failure,flat_power_no_netlist,TOP_NETLIST=$(OWN_FAIL)/missing.v scripts/flat_power.sh \
	  $(OWN_FAIL)/flat_power_no_netlist,^FAIL no TOP_NETLIST)
	$(call expect_failure,flat_power_replay,python3 scripts/flat_power_record.py compare \
	  $(CASES)/flat_power/bad_replay/record.txt $(CASES)/flat_power/bad_replay/replay.txt,^FAIL map_tdata)
	$(call expect_failure,flat_power_window,python3 scripts/flat_power_record.py activity \
	  $(CASES)/flat_power/bad_window/window.txt $(CASES)/flat_power/bad_window/activity.saif \
	  $(OWN_FAIL)/flat_power_window.activity,^FAIL SAIF duration)
	$(call expect_failure,flat_power_annotation,python3 scripts/flat_power_report.py \
	  --work $(CASES)/flat_power/low_annotation --tile-netlist $(TILE_NETLIST) --top-netlist $(TOP_NETLIST) \
	  --sram-lib-dir $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib --sessions func.typ,^FAIL func.typ: 100 of 1000 pins)

# ----------------------------------------------------------------------------
# Whole sign-off
# ----------------------------------------------------------------------------
# Both levels to GDS, the command on each level, then the project's own
# scripts. Every step runs; the target fails at the end if any failed. The
# tile's sign-off runs beside the block's flow, and the block's sign-off
# waits for it, since it reads the tile's report. SIGNOFF_FLAGS reaches both
# sign-off runs (--record after a change that moves their figures).
SIGNOFF_FLAGS ?=
SIGNOFF_JOBS  ?= 8

.PHONY: signoff
signoff:
	failed=0; \
	$(MAKE) tile-final tile-views || failed=$$((failed + 1)); \
	mkdir -p $(BUILD); \
	( signoff run signoff/ddm_tile.toml -j $(SIGNOFF_JOBS) --out $(TILE_SIGNOFF) $(SIGNOFF_FLAGS) > $(BUILD)/signoff-tile.log 2>&1 ) & \
	tile_signoff=$$!; \
	$(MAKE) $(BUILD)/ddm_top/6_final.odb $(BUILD)/ddm_top/6_final.gds || failed=$$((failed + 1)); \
	wait $$tile_signoff || failed=$$((failed + 1)); \
	tail -n 5 $(BUILD)/signoff-tile.log; \
	signoff run signoff/ddm_top.toml -j $(SIGNOFF_JOBS) --out $(TOP_SIGNOFF) $(SIGNOFF_FLAGS) || failed=$$((failed + 1)); \
	$(MAKE) own-checks || failed=$$((failed + 1)); \
	scripts/four_state_sim.sh || failed=$$((failed + 1)); \
	scripts/scan_shift_sim.sh $(TILE_DB) $(TOP_DB) $(BUILD)/scan-shift || failed=$$((failed + 1)); \
	scripts/scan_reset_sim.sh $(BUILD)/scan-reset || failed=$$((failed + 1)); \
	echo "make signoff: $$failed steps failed"; \
	[ $$failed -eq 0 ]
