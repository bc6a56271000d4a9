# ----------------------------------------------------------------------------
# tile_clock_target.tcl : tile clock pins against their balance targets
# ----------------------------------------------------------------------------
# A tile's target is the block registers' mean clk arrival less the tile's
# own insertion delay from its timing view. Both terms belong to the block
# with the tiles as macros, so the block is timed as sign-off times it: its
# final netlist and SPEF with the tiles' Liberty views, not flat. A flat
# session would count the tiles' registers in the mean and leave the view's
# insertion out of the pin's arrival.

set ::flat_library 1
source [file join [file dirname [info script]] flat_timing.tcl]

# The tiles are balanced for the compute clock only.
set flat_modes {func}
set offset_limit 0.10

if {[setting FLAT_MODE] eq ""} {
  exit [run_sessions [file normalize [info script]] tile_clock_target]
}

# ----------------------------------------------------------------------------
# Block with the tiles as macros
# ----------------------------------------------------------------------------
proc view_dir {} {
  return [setting TILE_VIEW_DIR [file join [setting BUILD build] ddm_tile]]
}

proc load_block {mode corner} {
  global project_dir stdcell_corner sram_corner srams tiles
  set platform_dir [file join [need_file [setting FLOW_HOME] FLOW_HOME] platforms ihp-sg13g2]
  set sram_dir [file join [need_file [setting PDK_ROOT] PDK_ROOT] ihp-sg13g2 libs.ref sg13g2_sram lib]

  # Liberty
  read_liberty [need_file [file join $platform_dir lib sg13g2_stdcell_$stdcell_corner($corner).lib] "cell Liberty"]
  foreach sram $srams {
    read_liberty [need_file [file join $sram_dir ${sram}_$sram_corner($corner).lib] "SRAM Liberty"]
  }
  read_liberty [need_file [file join [view_dir] ddm_tile_$corner.lib] "tile Liberty"]

  # Netlist
  read_verilog [need_file [setting TOP_NETLIST] "top netlist (TOP_NETLIST)"]
  link_design ddm_top
  foreach tile $tiles {
    set instance [get_cells -quiet $tile]
    if {$instance eq ""} { error "no instance $tile in the top netlist" }
    if {[get_property $instance ref_name] ne "ddm_tile" || [get_property $instance is_hierarchical]} {
      error "$tile is not the ddm_tile macro of [file join [view_dir] ddm_tile_$corner.lib]"
    }
  }

  # Parasitics
  read_spef [need_file [file join [setting TOP_SPEF_DIR] $stdcell_corner($corner).spef] "top SPEF"]

  # Constraints with the tree built
  set ::clock_tree_built 1
  read_sdc [need_file [file join $project_dir constraints ddm_top_$mode.sdc] "SDC"]
  if {[setting FLAT_EXTRA_SDC] ne ""} {
    read_sdc [need_file [setting FLAT_EXTRA_SDC] "extra SDC"]
  }
  set_propagated_clock [all_clocks]
}

# Last value line of an insertion file, as the block's flow reads it (ns)
proc tile_insertion {corner} {
  set path [need_file [file join [view_dir] ddm_tile_$corner.insertion] "tile insertion file"]
  set handle [open $path]
  set value ""
  foreach line [split [read $handle] \n] {
    if {[string match "#*" $line] || [string trim $line] eq ""} continue
    set value [string trim $line]
  }
  close $handle
  if {![string is double -strict $value]} {
    error "no insertion delay in $path"
  }
  return $value
}

# The session's only corner from a dict keyed by corner
proc only_corner {times what} {
  if {[dict size $times] != 1} {
    error "$what has [dict size $times] corners, not one"
  }
  return [lindex [dict values $times] 0]
}

set mode   $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
run_session {
  load_block $mode $corner
  set insertion [tile_insertion $corner]

  # Parasitics on every loaded driver
  # Unused SRAM read ports and the last tile's east outputs drive nothing,
  # so only a driver with a load counts.
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set annotation [sta::redirect_string_end]
  if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
      || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
    error "no parasitic annotation report"
  }
  if {$partial > 0} { error "$partial drivers with part of their parasitics" }
  set loaded {}
  foreach line [lrange [split $annotation "\n"] 1 $unannotated] {
    set name [string trim $line]
    set pin [get_pins -quiet $name]
    if {$pin eq ""} { error "unannotated driver $name not found" }
    set fanout [lmap load [get_fanout -from $pin -flat -pin_levels 1] {get_full_name $load}]
    if {[llength [lsearch -all -inline -not -exact $fanout [get_full_name $pin]]]} {
      lappend loaded $name
    }
  }
  if {[llength $loaded]} {
    error "[llength $loaded] loaded drivers have no parasitics, first [lindex $loaded 0]"
  }
  puts "NOTE $mode/$corner $unannotated drivers without parasitics, none with a load"

  # Registers' mean
  # The block's flow measures in openroad, where the sign-off helper leaves
  # the macros out of the registers. In sta it finds no database to name
  # them and counts the SRAMs' clock pins, so the macros are named here.
  set latencies [::clock_arrival::latencies [concat ddm_tile $srams]]
  if {![dict exists $latencies clk]} { error "no register clock pins on clk" }
  set pins [dict get $latencies clk]
  set sums {}
  dict for {pin times} $pins {
    dict for {name time} $times { dict lappend sums $name $time }
  }
  set means [dict map {name values} $sums { expr {[tcl::mathop::+ {*}$values] / [llength $values]} }]
  set registers [expr {1e9 * [only_corner $means "register mean"]}]
  set target [expr {$registers - $insertion}]
  puts [format "NOTE %s/%s %d register clock pins, mean %.3f ns, tile insertion %.4f ns, target %.3f ns" \
    $mode $corner [dict size $pins] $registers $insertion $target]

  # Tile pins
  # Midway between early and late rise, as the flow's tuning reads them.
  puts [format "%-8s %10s %10s %10s %10s" tile pin_ns regs_ns target_ns off_ns]
  set offsets {}
  set arrivals {}
  foreach tile $tiles {
    set pin [get_pins $tile/clk]
    set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    if {![dict exists $times clk]} { error "no clk arrival at $tile/clk" }
    set arrival [expr {1e9 * [only_corner [dict get $times clk] "$tile/clk arrival"]}]
    set offset [expr {$arrival - $target}]
    dict set offsets $tile $offset
    dict set arrivals $tile $arrival
    puts [format "%-8s %10.3f %10.3f %10.3f %+10.3f" $tile $arrival $registers $target $offset]
  }

  dict for {tile offset} $offsets {
    set text [format "%s pin %.3f ns, target %.3f ns, offset %+.3f ns, limit %.2f ns" \
      $tile [dict get $arrivals $tile] $target $offset $offset_limit]
    if {abs($offset) > $offset_limit} {
      puts "FAIL tile_clock/$mode/$corner $text"
    } else {
      puts "PASS tile_clock/$mode/$corner $text"
    }
  }
}
