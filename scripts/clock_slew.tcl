# ----------------------------------------------------------------------------
# clock_slew.tcl : clock tree slew against the SDC's clock-path limit
# ----------------------------------------------------------------------------
# Reads the flat design as scripts/flat_timing.tcl does, with the same
# environment, and starts one sta session for each mode and corner.

set ::flat_library 1
source [file join [file dirname [info script]] flat_timing.tcl]

# ----------------------------------------------------------------------------
# Limit from the constraints
# ----------------------------------------------------------------------------
# Only a literal value is taken. A limit that the SDC computes can't be read
# here, so the check fails rather than guess it.
set limit ""
set sdc_dir [setting CLOCK_SLEW_SDC_DIR [file join $project_dir constraints]]
set sdc_files [lsort [glob -nocomplain [file join $sdc_dir *.sdc]]]
if {$sdc_files eq ""} {
  puts "FAIL no SDC in $sdc_dir"
  puts "0 passed, 1 failed"
  exit 1
}
foreach sdc $sdc_files {
  set handle [open $sdc]
  foreach line [split [read $handle] "\n"] {
    if {[regexp {^\s*#} $line] || ![regexp {set_max_transition\s.*-clock_path} $line]} continue
    if {![regexp {set_max_transition\s+(?:-\S+\s+)*([0-9.]+)\s} "$line " -> value]} {
      puts "FAIL cannot read the limit in [file tail $sdc]: $line"
      puts "0 passed, 1 failed"
      exit 1
    }
    if {$limit eq "" || $value < $limit} { set limit $value }
  }
  close $handle
}

if {$limit eq ""} {
  puts "NOTE no set_max_transition -clock_path in $sdc_dir, so no clock pin is checked"
  puts "0 passed, 0 failed"
  exit 0
}

if {[setting FLAT_MODE] eq ""} {
  exit [run_sessions [file normalize [info script]] clock_slew]
}

# ----------------------------------------------------------------------------
# Slew at every pin of the clock network
# ----------------------------------------------------------------------------
set mode   $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
run_session {
  load_flat $mode $corner
  sta::find_timing_cmd 1

  set pins 0
  set over 0
  set worst 0.0
  set worst_pin ""
  foreach pin [get_pins -hierarchical *] {
    if {[get_property $pin is_hierarchical] || ![get_property $pin is_clock]} continue
    incr pins
    set slew [get_property $pin slew_max]
    if {$slew > $limit} {
      incr over
      puts [format "over %-60s %.3f ns" [get_full_name $pin] $slew]
    }
    if {$slew > $worst} {
      set worst $slew
      set worst_pin [get_full_name $pin]
    }
  }
  if {$pins == 0} { error "no clock pin found" }

  set text [format "worst %.3f ns at %s, %d of %d clock pins over %.3f ns" $worst $worst_pin $over $pins $limit]
  puts "[expr {$over ? "FAIL" : "PASS"}] slew/$mode/$corner $text"
}
