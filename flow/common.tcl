# ----------------------------------------------------------------------------
# common.tcl : views, stage loading and stage reports
# ----------------------------------------------------------------------------

set project_dir  [file normalize [file join [file dirname [info script]] ..]]
set level        $::env(LEVEL)
set build_root   [file normalize [expr {[info exists ::env(BUILD_ROOT)] ? $::env(BUILD_ROOT) : [file join $project_dir build]}]]
set build_dir    [file join $build_root $level]
set platform_dir [file join $::env(FLOW_HOME) platforms ihp-sg13g2]
set sram_dir     [file join $::env(PDK_ROOT) ihp-sg13g2 libs.ref sg13g2_sram]
set tile_dir     [file join $build_root ddm_tile]

set_thread_count $::env(NUM_CORES)
file mkdir [file join $build_dir reports]

source [file join $project_dir flow plan.tcl]

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------
set srams {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist}

array set corner_suffix {
  slow slow_1p08V_125C
  typ  typ_1p20V_25C
  fast fast_1p32V_m55C
}
array set cell_corner_suffix {
  slow slow_1p08V_125C
  typ  typ_1p20V_25C
  fast fast_1p32V_m40C
}

proc read_physical_views {} {
  global platform_dir sram_dir srams level tile_dir
  read_lef [file join $platform_dir lef sg13g2_tech.lef]
  read_lef [file join $platform_dir lef sg13g2_stdcell.lef]
  if {$level eq "ddm_top"} {
    foreach sram $srams {
      read_lef [file join $sram_dir lef $sram.lef]
    }
    read_lef [file join $tile_dir ddm_tile.lef]
  }
}

# Slow and fast corners, each with its own SRAM and tile views
proc read_timing_views {{corners {slow fast}}} {
  global platform_dir sram_dir srams level tile_dir corner_suffix cell_corner_suffix
  define_corners {*}$corners
  set ::timing_corners $corners
  foreach corner $corners {
    read_liberty -corner $corner [file join $platform_dir lib sg13g2_stdcell_$cell_corner_suffix($corner).lib]
    if {$level eq "ddm_top"} {
      foreach sram $srams {
        read_liberty -corner $corner [file join $sram_dir lib ${sram}_$corner_suffix($corner).lib]
      }
      read_liberty -corner $corner [file join $tile_dir ddm_tile_$corner.lib]
    }
  }
}

# Repair keeps to the cells that synthesis may use, with the Q-only scan
# flops that scan_replace picks. Needs a linked design.
proc set_repair_cells {} {
  set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_1 sg13g2_dfrbp_2
                sg13g2_sdfbbp_1 sg13g2_sdfrbp_1 sg13g2_sdfrbp_2}
}

# Slew and capacitance repair, with the level's margin below the Liberty
# limits
proc repair_design_margins {} {
  global plan level
  set wire {}
  if {$plan(max_wire_length,$level) ne ""} {
    set wire [list -max_wire_length $plan(max_wire_length,$level)]
  }
  repair_design -slew_margin $plan(slew_margin,$level) -cap_margin $plan(cap_margin,$level) {*}$wire
}

# Wire estimates from the platform's layer values, with each corner's
# capacitance scaled as sign-off scales its extraction (plan rc_scale). The
# values are read from the platform's own file, which sets them for every
# corner alike.
proc set_parasitic_model {} {
  global platform_dir level plan
  set rc_file [file join $platform_dir setRC.tcl]
  source $rc_file
  set_routing_layers -signal Metal2-$plan(top_layer,$level)
  set handle [open $rc_file]
  set text [read $handle]
  close $handle
  set layers [regexp -all -inline -line {^set_layer_rc -layer (\S+) -resistance (\S+) -capacitance (\S+)\s*$} $text]
  set wires [regexp -all -inline -line {^set_wire_rc -(signal|clock) -resistance (\S+) -capacitance (\S+)\s*$} $text]
  if {[llength $layers] < 4 * 5 || [llength $wires] != 4 * 2} {
    error "set_parasitic_model: layer and wire values not found in $rc_file"
  }
  foreach corner $::timing_corners {
    set factor [rc_scale $corner]
    foreach {line layer resistance capacitance} $layers {
      set_layer_rc -corner $corner -layer $layer -resistance $resistance \
        -capacitance [expr {$capacitance * $factor}]
    }
    foreach {line kind resistance capacitance} $wires {
      set_wire_rc -corner $corner -$kind -resistance $resistance -capacitance [expr {$capacitance * $factor}]
    }
  }
}

proc rc_scale {corner} {
  if {[dict exists $::plan(rc_scale) $corner]} {
    return [dict get $::plan(rc_scale) $corner]
  }
  error "no rc_scale for corner $corner"
}

# Routed wires by the kit's OpenRCX rules, with the kit's cut resistances.
# Extraction alone leaves the timer on pin loads, so the wires reach it
# through a SPEF for each corner, its capacitance scaled as sign-off scales
# it (plan rc_scale); resistance stays nominal.
proc read_extracted_parasitics {stage} {
  global build_dir
  set tech [[ord::get_db] getTech]
  foreach {layer ohms} {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2} {
    [$tech findLayer $layer] setResistance $ohms
  }
  # adjust_rc takes factors against the extraction, and keeps the last ones
  # through a later extraction in the same session, so they are set back to
  # 1 first.
  define_process_corner -ext_model_index 0 X
  adjust_rc -res_factor 1.0 -cc_factor 1.0 -gndc_factor 1.0
  extract_parasitics -ext_model_file [file join $::env(PDK_ROOT) ihp-sg13g2 libs.tech librelane openrcx IHP_rcx_patterns.rules]
  foreach corner $::timing_corners {
    set factor [rc_scale $corner]
    adjust_rc -res_factor 1.0 -cc_factor $factor -gndc_factor $factor
    set spef [file join $build_dir ${stage}_$corner.spef]
    write_spef $spef
    read_spef -corner $corner $spef
  }
  set ::parasitics_source extracted
}

# ----------------------------------------------------------------------------
# Stage database
# ----------------------------------------------------------------------------
proc stage_file {stage} {
  return [file join $::build_dir $stage.odb]
}

proc load_stage {stage {mode func}} {
  read_db [stage_file $stage]
  read_timing_views
  set_repair_cells
  read_constraints $mode
  set_parasitic_model
}

# A constraint that names nothing is an error here, not a warning.
proc read_constraints {{mode func}} {
  global project_dir level
  utl::teeStringBegin
  set failed [catch {read_sdc [file join $project_dir constraints ${level}_$mode.sdc]} message]
  set said [utl::teeStringEnd]
  if {$failed} {
    error "constraints: $message"
  }
  if {[regexp -line {^.*(WARNING|ERROR) STA-.*$} $said line]} {
    error "constraints: $line"
  }
}

# Instances of a master, by name
proc instances_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [list [$inst getName] $inst]
    }
  }
  return [lmap entry [lsort -dictionary -index 0 $found] {lindex $entry 1}]
}

proc save_stage {stage} {
  write_db [stage_file $stage]
  report_stage $stage
}

# ----------------------------------------------------------------------------
# Stage report
# ----------------------------------------------------------------------------
# Cells are counted by kind from their master's name. Placement parasitics
# are used once every cell is placed, unless the stage has routed wires.
proc cell_kind {inst} {
  set master [$inst getMaster]
  set name   [$master getName]
  if {[$master isBlock]}                   { return macro }
  if {[$master isFiller]}                  { return filler }
  if {[string match sg13g2_tie* $name]}    { return tie }
  if {[string match sg13g2_*lgcp* $name]}  { return clock_gate }
  if {[string match sg13g2_sdf* $name]}    { return scan_flop }
  if {[string match sg13g2_df* $name]}     { return flop }
  if {[string match sg13g2_dl* $name] && ![string match sg13g2_dlygate* $name]} { return latch }
  if {[regexp {^sg13g2_(buf|dlygate)} $name]} { return buffer }
  if {[string match sg13g2_inv* $name]}    { return inverter }
  return logic
}

proc report_stage {stage} {
  global build_dir level
  set block [ord::get_db_block]

  foreach kind {macro tie clock_gate scan_flop flop latch buffer inverter logic filler} {
    set count($kind) 0
    set area($kind) 0.0
  }
  set placed 1
  foreach inst [$block getInsts] {
    set kind [cell_kind $inst]
    set master [$inst getMaster]
    incr count($kind)
    set area($kind) [expr {$area($kind) + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    if {![$inst isPlaced]} {
      set placed 0
    }
  }

  set core [$block getCoreArea]
  set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
  set cell_area 0.0
  set cell_count 0
  foreach kind {tie clock_gate scan_flop flop latch buffer inverter logic} {
    set cell_area [expr {$cell_area + $area($kind)}]
    incr cell_count $count($kind)
  }

  # Utilization as the floorplan defines it: at the top, tile outlines are
  # taken out of the core and SRAMs are counted with the cells.
  set free_area $core_area
  set used_area $cell_area
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} continue
    set macro_area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    if {[$master getName] eq "ddm_tile"} {
      set free_area [expr {$free_area - $macro_area}]
    } else {
      set used_area [expr {$used_area + $macro_area}]
    }
  }
  set utilization [expr {100.0 * $used_area / $free_area}]

  set parasitics none
  if {[info exists ::parasitics_source]} {
    set parasitics $::parasitics_source
  } elseif {$placed} {
    estimate_parasitics -placement
    set parasitics placement
  }
  set setup_wns [sta::worst_slack -corner slow -max]
  set setup_tns [sta::total_negative_slack -corner slow -max]
  set hold_slow [sta::worst_slack -corner slow -min]
  set hold_fast [sta::worst_slack -corner fast -min]

  set report [open [file join $build_dir reports $stage.rpt] w]
  puts $report [format "%-28s %s" stage $stage]
  puts $report [format "%-28s %s" level $level]
  foreach kind {macro tie clock_gate scan_flop flop latch buffer inverter logic filler} {
    puts $report [format "%-28s %8d %12.1f um2" cells_$kind $count($kind) $area($kind)]
  }
  puts $report [format "%-28s %8d" cells_placeable $cell_count]
  puts $report [format "%-28s %8d" cells_without_buffers_ties [expr {$cell_count - $count(buffer) - $count(tie)}]]
  puts $report [format "%-28s %12.1f um2" cell_area $cell_area]
  puts $report [format "%-28s %12.1f um2" core_area $core_area]
  puts $report [format "%-28s %12.2f %%" utilization $utilization]
  puts $report [format "%-28s %s" parasitics $parasitics]
  puts $report [format "%-28s %12.3f ns" setup_wns_slow $setup_wns]
  puts $report [format "%-28s %12.3f ns" setup_tns_slow $setup_tns]
  puts $report [format "%-28s %12.3f ns" hold_wns_slow $hold_slow]
  puts $report [format "%-28s %12.3f ns" hold_wns_fast $hold_fast]
  foreach group [concat [lmap clock [all_clocks] {get_name $clock}] asynchronous] {
    foreach path [find_timing_paths -path_group $group -corner slow -sort_by_slack -group_path_count 1] {
      puts $report [format "%-28s %12.3f ns" setup_wns_slow_$group [get_property $path slack]]
    }
  }
  close $report

  report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 3 > [file join $build_dir reports $stage.setup.rpt]
  report_checks -path_delay min -group_path_count 3 -digits 3 > [file join $build_dir reports $stage.hold.rpt]
  set handle [open [file join $build_dir reports $stage.rpt]]
  puts [read $handle]
  close $handle
}

# ----------------------------------------------------------------------------
# Supply check
# ----------------------------------------------------------------------------
# Every cell's supply pins are on their net and each net reaches the grid's
# pins. Run after any step that adds cells. Cells off their rows (after global
# placement) cannot touch a rail yet, so only the grid itself is checked then.
proc check_supplies {{legal 1}} {
  global_connect
  set block [ord::get_db_block]
  set loose {}
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
      if {[$iterm getNet] eq "NULL"} {
        lappend loose "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  if {[llength $loose]} {
    error "[llength $loose] supply pins are unconnected, first [lindex $loose 0]"
  }
  foreach net {VDD VSS} {
    if {$legal} {
      check_power_grid -net $net
    } else {
      check_power_grid -net $net -floorplanning
    }
  }
}

# ----------------------------------------------------------------------------
# Timing setup check
# ----------------------------------------------------------------------------
# Every endpoint constrained, every register clocked, no loop. check_setup
# prints only what it finds, so any line it prints is a failure.
proc check_constraints {} {
  utl::teeStringBegin
  check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks -multiple_clock
  set said [string trim [utl::teeStringEnd]]
  if {$said ne ""} {
    error "check_setup: [lindex [split $said \n] 0]"
  }
}

# ----------------------------------------------------------------------------
# Macro legality
# ----------------------------------------------------------------------------
# Each macro is fixed inside the core, on the site grid across and the
# manufacturing grid up, and clear of the others.
proc check_macros {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set macros {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      error "macro [$inst getName] is not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      error "macro [$inst getName] lies outside the core"
    }
    if {[$box xMin] % [ord::microns_to_dbu 0.48] || [$box yMin] % [ord::microns_to_dbu 0.005]} {
      error "macro [$inst getName] is off the site grid"
    }
    foreach other $macros {
      set other_box [$other getBBox]
      if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
        error "macros [$inst getName] and [$other getName] overlap"
      }
    }
    lappend macros $inst
  }
}
