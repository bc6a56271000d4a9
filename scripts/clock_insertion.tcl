# ----------------------------------------------------------------------------
# clock_insertion.tcl : clk insertion delay at the sample port registers
# ----------------------------------------------------------------------------
# Reads the flat design as scripts/flat_timing.tcl does, with the same
# environment, and starts one sta session for each mode and corner.

set ::flat_library 1
source [file join [file dirname [info script]] flat_timing.tcl]

# Neighbouring correlators are balanced to this insertion delay (ns).
set insertion_limit 5.1

if {[setting FLAT_MODE] eq ""} {
  exit [run_sessions [file normalize [info script]] clock_insertion]
}

# ----------------------------------------------------------------------------
# Late clock arrival at a register's clock pin
# ----------------------------------------------------------------------------
# The largest late arrival of clk's rising edge over every tag, from the
# timer's own paths. Path arrivals are in seconds.
proc clock_arrival {pin} {
  set latest ""
  set vertex [lindex [$pin vertices] 0]
  set paths [$vertex path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp {^\S+ \S+ \S+ clk \^ \(clock prop} [$path tag]]} continue
    set arrival [expr {[$path arrival] * 1e9}]
    if {$latest eq "" || $arrival > $latest} { set latest $arrival }
  }
  $paths finish
  return $latest
}

proc clock_pin_of {instance} {
  foreach pin [get_pins -quiet -of_objects $instance] {
    if {[get_property $pin is_register_clock]} { return $pin }
  }
  return ""
}

set mode   $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
run_session {
  load_flat $mode $corner
  sta::worst_slack_cmd max

  # Port registers
  set input_registers  [get_fanout -from [get_ports {sample_in_*}] -flat -endpoints_only -only_cells]
  set output_registers [get_fanin -to [get_ports {sample_out_*}] -flat -startpoints_only -only_cells]
  set registers {}
  foreach instance [concat $input_registers $output_registers] {
    if {[clock_pin_of $instance] ne ""} {
      lappend registers $instance
    }
  }
  if {[llength $registers] < 2} {
    error "found [llength $registers] sample port registers"
  }

  # Worst register
  set worst ""
  set worst_pin ""
  foreach instance $registers {
    set pin [clock_pin_of $instance]
    if {$pin eq ""} { error "no clock pin on [get_full_name $instance]" }
    set arrival [clock_arrival $pin]
    if {$arrival eq ""} { error "no clk arrival at [get_full_name $pin]" }
    puts [format "register %-60s %.3f ns" [get_full_name $pin] $arrival]
    if {$worst eq "" || $arrival > $worst} {
      set worst $arrival
      set worst_pin [get_full_name $pin]
    }
  }

  set item "insertion/$mode/$corner"
  set text [format "%.3f ns at %s, %d registers, limit %.1f ns" $worst $worst_pin [llength $registers] $insertion_limit]
  if {$worst > $insertion_limit} {
    puts "FAIL $item $text"
  } else {
    puts "PASS $item $text"
  }
}
