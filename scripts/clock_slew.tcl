# ----------------------------------------------------------------------------
# clock_slew.tcl : clock tree slew against each level's limit
# ----------------------------------------------------------------------------
# Reads the flat design as scripts/flat_timing.tcl does, with the same
# environment, and starts one sta session for each mode and corner. The
# typical corner is timed as well, on the typical SPEF of sign-off. A second
# set of sessions judges the tile alone, under its own constraints.

set ::flat_library 1
source [file join [file dirname [info script]] flat_timing.tcl]

set flat_corners {slow typ fast}
set stdcell_corner(typ) typ_1p20V_25C
set sram_corner(typ)    typ_1p20V_25C

proc fail_now {message} {
  puts "FAIL $message"
  puts "0 passed, 1 failed"
  exit 1
}

# ----------------------------------------------------------------------------
# Limits from the constraints
# ----------------------------------------------------------------------------
# Each level's files (ddm_tile_*.sdc, ddm_top_*.sdc) give a limit for each of
# its clocks. Only a literal value is read. A limit that the SDC computes
# can't be read here, so the check fails rather than guess it.
array set level_prefix {tile ddm_tile block ddm_top}
set sdc_dir [setting CLOCK_SLEW_SDC_DIR [file join $project_dir constraints]]
set sdc_files [lsort [glob -nocomplain -directory $sdc_dir *.sdc]]
if {$sdc_files eq ""} {
  fail_now "slew no SDC in $sdc_dir"
}

foreach sdc $sdc_files {
  set level ""
  foreach {name prefix} [array get level_prefix] {
    if {[string match ${prefix}_* [file tail $sdc]]} { set level $name }
  }
  set handle [open $sdc]
  set text [string map [list "\\\n" " "] [read $handle]]
  close $handle
  foreach line [split $text "\n"] {
    if {![regexp {^\s*set_max_transition\s} $line] || ![regexp {\s-clock_path(\s|$)} $line]} continue
    if {$level eq ""} {
      fail_now "slew [file tail $sdc] names no level, but limits a clock path: $line"
    }
    if {![regexp {\[get_clocks\s+(?:\{([^\}]*)\}|([^\]\s]+))\s*\]} $line object listed single]} {
      fail_now "slew cannot read the clocks in [file tail $sdc]: $line"
    }
    set values {}
    foreach word [lrange [regexp -all -inline {\S+} [string map [list $object ""] $line]] 1 end] {
      if {[string match -* $word]} continue
      lappend values $word
    }
    if {[llength $values] != 1 || ![string is double -strict [lindex $values 0]]} {
      fail_now "slew cannot read the limit in [file tail $sdc]: $line"
    }
    set value [lindex $values 0]
    foreach clock [concat $listed $single] {
      if {![info exists limit($level,$clock)] || $value < $limit($level,$clock)} {
        set limit($level,$clock) $value
      }
    }
  }
}

foreach level {tile block} {
  if {[array names limit $level,*] eq ""} {
    fail_now "slew no set_max_transition -clock_path in $sdc_dir for $level_prefix($level)"
  }
}

if {[setting FLAT_MODE] eq ""} {
  foreach name [lsort [array names limit]] {
    lassign [split $name ,] level clock
    puts "NOTE slew limit $level_prefix($level) $clock [format %.3f $limit($name)] ns"
  }
  # CLOCK_SLEW_ALONE=1 judges the tile alone and leaves out the flat design
  set flat_status 0
  if {![setting CLOCK_SLEW_ALONE 0]} {
    set flat_status [run_sessions [file normalize [info script]] clock_slew]
  }
  set ::env(CLOCK_SLEW_ALONE) 1
  set alone_status [run_sessions [file normalize [info script]] clock_slew alone.]
  exit [expr {$flat_status || $alone_status}]
}

# ----------------------------------------------------------------------------
# Slew at every pin of each clock tree
# ----------------------------------------------------------------------------
# A clock's tree is every pin that its source reaches through wires and
# combinational arcs: buffers, gates and muxes, and the clock pins of
# registers, SRAMs and tiles. Pins inside a tile instance are held to the
# tile's limit, the rest to the block's.
proc pin_level {name} {
  foreach tile $::tiles {
    if {[string match $tile/* $name]} { return tile }
  }
  return block
}

proc pin_kind {pin} {
  if {[get_property $pin is_port]} { return "clock port" }
  set cell [get_property [get_cells -of_objects $pin] liberty_cell]
  if {$cell eq ""} { return "no Liberty cell" }
  return "[get_property $cell name] [get_property $pin lib_pin_name]"
}

proc load_count {driver} {
  return [llength [lsearch -all -inline -not -exact \
    [lmap pin [get_fanout -from $driver -flat -pin_levels 1] {get_full_name $pin}] [get_full_name $driver]]]
}

proc driver_of {pin} {
  foreach other [get_fanin -to $pin -flat -pin_levels 1] {
    if {[get_full_name $other] eq [get_full_name $pin]} continue
    if {[get_property $other is_port] || [get_property $other direction] eq "output"} { return $other }
  }
  return ""
}

# Pins of each clock's tree, as a dict of name to {pin clocks}
proc tree_pins {} {
  set tree [dict create]
  foreach clock [all_clocks] {
    set sources [get_property $clock sources]
    if {$sources eq ""} { error "clock [get_name $clock] has no source" }
    foreach pin [get_fanout -from $sources -flat] {
      set name [get_full_name $pin]
      set clocks [expr {[dict exists $tree $name] ? [lindex [dict get $tree $name] 1] : {}}]
      dict set tree $name [list $pin [concat $clocks [list [get_name $clock]]]]
    }
  }
  return $tree
}

# Slew of a pin, or "" where the timer gives none
proc pin_slew {pin} {
  set slew [get_property $pin slew_max]
  if {![string is double -strict $slew] || $slew <= 0.0 || $slew > 1e6} { return "" }
  return $slew
}

# One line for a pin over its limit, with its driver and that driver's load
# count
proc over_line {level name pin slew bound} {
  set driver $pin
  if {![get_property $pin is_port] && [get_property $pin direction] ne "output"} {
    set driver [driver_of $pin]
  }
  set source "no driver found"
  if {$driver ne ""} {
    set source [format "driver %s (%s), %d loads" [get_full_name $driver] [pin_kind $driver] [load_count $driver]]
  }
  return [format "over %-5s %-50s %-36s %.3f ns > %.3f ns, %s" $level $name [pin_kind $pin] $slew $bound $source]
}

set mode   $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)

# ----------------------------------------------------------------------------
# The tile alone
# ----------------------------------------------------------------------------
# The tile is handed off as a block of its own, so its tree is also judged as
# the tile's sign-off sees it: its final netlist and sign-off SPEF under its
# own constraints, whose driving cell on the clock port sets the slew there.
# Loaded drivers without parasitics fail, since they would read slews without
# wires.
if {[setting CLOCK_SLEW_ALONE 0]} {
  run_session {
    set item "slew/ddm_tile-alone/$mode/$corner"
    set platform_dir [file join [need_file [setting FLOW_HOME] FLOW_HOME] platforms ihp-sg13g2]
    read_liberty [need_file [file join $platform_dir lib sg13g2_stdcell_$stdcell_corner($corner).lib] "cell Liberty"]
    read_verilog [need_file [setting TILE_NETLIST] "tile netlist (TILE_NETLIST)"]
    link_design ddm_tile
    read_spef [need_file [file join [setting TILE_SPEF_DIR] $stdcell_corner($corner).spef] "tile SPEF"]
    set ::clock_tree_built 1
    read_sdc [need_file [file join $project_dir constraints ddm_tile_$mode.sdc] "tile SDC"]
    set_propagated_clock [all_clocks]
    sta::find_timing_cmd 1

    sta::redirect_string_begin
    report_parasitic_annotation -report_unannotated
    set annotation [sta::redirect_string_end]
    if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated] ||
        ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
      error "no parasitic annotation report"
    }
    set loaded 0
    foreach line [lrange [split $annotation "\n"] 1 $unannotated] {
      set pin [get_pins -quiet [string trim $line]]
      if {$pin ne "" && [load_count $pin]} { incr loaded }
    }
    if {$partial || $loaded} {
      puts "FAIL $item $loaded loaded drivers without parasitics, $partial with part of them"
    }

    set count 0
    set over {}
    set worst 0.0
    set worst_pin ""
    set unread {}
    dict for {name entry} [tree_pins] {
      lassign $entry pin clocks
      set bound [tcl::mathfunc::min {*}[lmap clock $clocks {
        if {![info exists limit(tile,$clock)]} { error "no clock-path limit for $clock in ddm_tile, which reaches $name" }
        set limit(tile,$clock)
      }]]
      set slew [pin_slew $pin]
      if {$slew eq ""} {
        lappend unread $name
        continue
      }
      incr count
      if {$slew > $bound} { lappend over [list $name $pin $slew $bound] }
      if {$slew > $worst} {
        set worst $slew
        set worst_pin $name
      }
    }
    foreach entry [lsort -real -decreasing -index 2 $over] {
      puts [over_line tile {*}$entry]
    }
    # The clock ports and their loads, whose slew the port's driving cell sets
    foreach clock [all_clocks] {
      foreach port [get_property $clock sources] {
        set loads [lsearch -all -inline -not -exact [get_fanout -from $port -flat -pin_levels 1] $port]
        puts [format "NOTE %s port %s %.3f ns, loads %s" $item [get_full_name $port] [pin_slew $port] \
          [join [lmap load $loads {format "%s %.3f ns" [get_full_name $load] [pin_slew $load]}] {, }]]
      }
    }
    if {[llength $unread]} {
      puts "FAIL $item [llength $unread] clock tree pins without a slew, first [lindex $unread 0]"
    }
    set bounds [lsort -unique -real [lmap name [array names limit tile,*] {set limit($name)}]]
    set text [format "%d pins, worst %.3f ns at %s, %d over %s ns" $count $worst $worst_pin \
      [llength $over] [join [lmap bound $bounds {format %.3f $bound}] /]]
    if {$count == 0} {
      puts "FAIL $item no clock tree pin read"
    } else {
      puts "[expr {[llength $over] ? "FAIL" : "PASS"}] $item $text"
    }
  }
  exit
}

# ----------------------------------------------------------------------------
# Tiles and block, flat
# ----------------------------------------------------------------------------
run_session {
  load_flat $mode $corner
  sta::find_timing_cmd 1

  # A register clock pin that no clock reaches would be missed by the walk
  sta::redirect_string_begin
  check_setup -no_clock
  set unclocked [string trim [sta::redirect_string_end]]
  if {$unclocked ne ""} {
    puts "FAIL slew/$mode/$corner clock pins off every clock tree: [lindex [split $unclocked \n] 0]"
  }

  # Pins of each tree
  set tree_clocks [dict create]
  set tree_pin [dict create]
  dict for {name entry} [tree_pins] {
    dict set tree_pin $name [lindex $entry 0]
    dict set tree_clocks $name [lindex $entry 1]
  }

  # Slews
  foreach level {tile block} {
    set count($level) 0
    set over($level) {}
    set worst($level) 0.0
    set worst_pin($level) ""
  }
  set unread {}
  set row_count [dict create]
  set row_worst [dict create]
  set row_pin [dict create]
  dict for {name clocks} $tree_clocks {
    set pin [dict get $tree_pin $name]
    set level [pin_level $name]
    set bound ""
    foreach clock $clocks {
      if {![info exists limit($level,$clock)]} {
        error "no clock-path limit for $clock in $level_prefix($level), which reaches $name"
      }
      if {$bound eq "" || $limit($level,$clock) < $bound} { set bound $limit($level,$clock) }
    }
    set slew [pin_slew $pin]
    if {$slew eq ""} {
      lappend unread "$name ([get_property $pin slew_max])"
      continue
    }
    incr count($level)
    if {$slew > $bound} {
      lappend over($level) [list $name $slew $bound]
    }
    if {$slew > $worst($level)} {
      set worst($level) $slew
      set worst_pin($level) $name
    }
    set key [list $level [join $clocks ,] [pin_kind $pin]]
    dict incr row_count $key
    if {![dict exists $row_worst $key] || $slew > [dict get $row_worst $key]} {
      dict set row_worst $key $slew
      dict set row_pin $key $name
    }
  }

  # Table by kind of pin
  puts ""
  puts [format "%-6s %-9s %-42s %7s %9s  %s" Level Clock "Cell and pin" Pins "Worst ns" "Worst pin"]
  foreach key [lsort -dictionary [dict keys $row_count]] {
    puts [format "%-6s %-9s %-42s %7d %9.3f  %s" {*}$key [dict get $row_count $key] [dict get $row_worst $key] [dict get $row_pin $key]]
  }
  puts ""

  # Tile clock pins at the block, as the loads of the block's last buffer,
  # and the SRAM clock pins
  foreach tile $tiles {
    set entry_worst($tile) ""
  }
  dict for {name pin} $tree_pin {
    if {[pin_level $name] ne "block" || [get_property $pin is_port] || [get_property $pin direction] ne "output"} continue
    foreach load [get_fanout -from $pin -flat -pin_levels 1] {
      set load_name [get_full_name $load]
      if {[pin_level $load_name] ne "tile"} continue
      set tile [lindex [split $load_name /] 0]
      set slew [get_property $load slew_max]
      puts [format "tile clock pin %-40s %.3f ns, from %s" $load_name $slew $name]
      if {$entry_worst($tile) eq "" || $slew > $entry_worst($tile)} { set entry_worst($tile) $slew }
    }
  }
  set entry_text {}
  foreach tile $tiles {
    if {$entry_worst($tile) eq ""} { error "no clock tree pin of the block reaches $tile" }
    lappend entry_text [format "%s %.3f" $tile $entry_worst($tile)]
  }
  puts "NOTE slew/$mode/$corner tile clock pins at the block: [join $entry_text {, }] ns"

  set sram_pins 0
  set sram_worst 0.0
  dict for {key pins} $row_count {
    if {![string match RM_* [lindex $key 2]]} continue
    incr sram_pins $pins
    set sram_worst [expr {max($sram_worst, [dict get $row_worst $key])}]
  }
  if {!$sram_pins} { error "no SRAM clock pin on a clock tree" }
  puts [format "NOTE slew/%s/%s SRAM clock pins: %d, worst %.3f ns" $mode $corner $sram_pins $sram_worst]

  # Pins over the limit, worst first, each with its driver and that
  # driver's load count
  foreach level {tile block} {
    set listed 0
    foreach entry [lsort -real -decreasing -index 1 $over($level)] {
      if {[incr listed] > 100} {
        puts "over ... [expr {[llength $over($level)] - 100}] more"
        break
      }
      lassign $entry name slew bound
      puts [over_line $level $name [dict get $tree_pin $name] $slew $bound]
    }
  }

  # Verdict by level
  if {[llength $unread]} {
    puts "FAIL slew/$mode/$corner [llength $unread] clock tree pins without a slew, first [lindex $unread 0]"
  }
  foreach level {tile block} {
    set item "slew/$level/$mode/$corner"
    if {$count($level) == 0} {
      puts "FAIL $item no clock tree pin read"
      continue
    }
    set bounds [lsort -unique -real [lmap name [array names limit $level,*] {set limit($name)}]]
    set text [format "%d pins, worst %.3f ns at %s, %d over %s ns" $count($level) $worst($level) $worst_pin($level) \
      [llength $over($level)] [join [lmap bound $bounds {format %.3f $bound}] /]]
    puts "[expr {[llength $over($level)] ? "FAIL" : "PASS"}] $item $text"
  }
}
