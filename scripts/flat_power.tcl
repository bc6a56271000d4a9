# ----------------------------------------------------------------------------
# flat_power.tcl : power of tiles and block, flat, from simulation
# ----------------------------------------------------------------------------
# One sta session for one mode and corner, started by flat_power.sh. The
# design, parasitics and constraints are loaded as flat timing loads them.

set ::flat_library 1
source [file join [file dirname [info script]] flat_timing.tcl]
array set stdcell_corner {typ typ_1p20V_25C}
array set sram_corner    {typ typ_1p20V_25C}

set mode   $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set out    [need_file [setting POWER_OUT] "output folder (POWER_OUT)"]

run_session {
  load_flat $mode $corner

  # Activity of the simulation window, one line a pin. A net of a netlist
  # module, not a pin, finds nothing and is skipped.
  set activity [need_file [setting POWER_ACTIVITY] "activity (POWER_ACTIVITY)"]
  set prefix [setting POWER_SCOPE]/
  set handle [open $activity]
  set annotated 0
  while {[gets $handle line] >= 0} {
    lassign [split $line " "] path density duty
    if {[string first $prefix $path] != 0} { continue }
    set pin [sta::find_pin [string range $path [string length $prefix] end]]
    if {$pin eq "NULL" || $pin eq ""} { continue }
    sta::set_power_pin_activity $pin $density $duty
    set seen($pin) 1
  }
  close $handle

  # Share of pins with an activity, clock pins included
  set pins 0
  foreach pin [get_pins -hierarchical *] {
    if {[get_property $pin direction] in {power ground}} { continue }
    if {[get_property $pin is_hierarchical]} { continue }
    incr pins
    if {[info exists seen($pin)]} { incr annotated }
  }
  foreach port [get_ports *] {
    if {[get_property $port direction] in {power ground}} { continue }
    incr pins
    set pin [sta::find_pin [get_full_name $port]]
    if {[info exists seen($pin)]} { incr annotated }
  }
  puts [format "ANNOTATED %d of %d pins %.2f%%" $annotated $pins [expr {100.0 * $annotated / max($pins, 1)}]]

  # Totals by group, then every instance
  report_power -digits 6
  report_power -instances [get_cells -hierarchical * -filter "is_hierarchical==0"] -format json -digits 6 \
    > [file join $out instances.$mode.$corner.json]

  # Enables and clocks of the SRAMs, for the access count
  set handle [open [file join $out sram_pins.$mode.$corner.tsv] w]
  foreach macro [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13_*"] {
    foreach port {A_CLK A_MEN A_WEN A_REN B_CLK B_MEN B_WEN B_REN} {
      set pin [get_pins -quiet [get_full_name $macro]/$port]
      if {$pin eq ""} { continue }
      set activity [get_property $pin activity]
      puts $handle [join [list [get_full_name $macro] [get_property $macro ref_name] $port {*}$activity] "\t"]
    }
  }
  close $handle
  puts "NOTE session finished"
}
