# ----------------------------------------------------------------------------
# views.tcl : hand-off views of one level, one session a view
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] .. common.tcl]
set out_dir [file normalize $::env(HANDOFF_DIR)]
file mkdir $out_dir
read_db [stage_file 6_final]

set view $::env(VIEW)

# ----------------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------------
# Bloated over each occupied layer, which at the block is every layer from
# Metal1 to TopMetal2. A die-sized obstruction on Metal1, in this session
# only, brings the bloat out to the outline, which the block's shapes stop
# short of at the south edge.
if {$view eq "lef"} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  odb::dbObstruction_create $block [[ord::get_db_tech] findLayer Metal1] \
    [$die xMin] [$die yMin] [$die xMax] [$die yMax]
  write_abstract_lef -bloat_occupied_layers [file join $out_dir $level.lef]
  exit
}

# ----------------------------------------------------------------------------
# Netlists
# ----------------------------------------------------------------------------
# The logical netlist leaves out the fill, the one with supplies keeps every
# cell for layout versus schematic.
if {$view eq "netlist"} {
  write_verilog -remove_cells $plan(fill_cells) [file join $out_dir $level.v]
  write_verilog -include_pwr_gnd [file join $out_dir ${level}_pg.v]
  exit
}

# ----------------------------------------------------------------------------
# Constraints of one mode
# ----------------------------------------------------------------------------
# The mode's constraints as sign-off reads them, with the driving cell, on the
# routed design at all three corners. Each port budget is then written against
# the one register that lies nearest the mean arrival at every corner.
if {[regexp {^sdc_(\w+)$} $view -> mode]} {
  read_timing_views {slow typ fast}
  foreach corner {slow typ fast} {
    read_spef -corner $corner [file join $out_dir ${level}_$corner.spef]
  }
  set ::clock_tree_built 1
  read_constraints $mode
  set_propagated_clock [all_clocks]
  set path [file join $out_dir ${level}_$mode.sdc]
  write_sdc -no_timestamp -digits 4 $path

  set handle [open $path]
  set written [read $handle]
  close $handle
  set rule "# [string repeat - 76]"
  set handle [open $path w]
  puts $handle $rule
  puts $handle "# ${level}_$mode.sdc : routed $level constraints, $mode mode"
  puts $handle $rule
  puts $handle "# Written from constraints/${level}_$mode.sdc on the final database. Port"
  puts $handle "# budgets count from the -reference_pin register, which lies nearest the"
  puts $handle "# mean clock arrival at the slow, typical and fast corners."
  puts $handle ""
  puts -nonewline $handle $written
  close $handle
  exit
}

# ----------------------------------------------------------------------------
# Timing views of one corner
# ----------------------------------------------------------------------------
# Written with the built tree, so each arc holds the level's own insertion
# delay. write_timing_model adds a port's driving cell to every arc from it,
# so the constraints are read without set_driving_cell. The tile's
# constraints leave it out for a timing view, the block's set it always.
set corner $view
read_timing_views $corner
set ::timing_view 1
set ::clock_tree_built 1
rename ::set_driving_cell ::views_set_driving_cell
proc ::set_driving_cell {args} {}
set failed [catch {read_constraints func} message]
rename ::set_driving_cell {}
rename ::views_set_driving_cell ::set_driving_cell
if {$failed} {
  error $message
}
set_propagated_clock [all_clocks]

# Extraction writes the corner's SPEF into the view folder.
set build_dir $out_dir
read_extracted_parasitics $level

# The tile's Liberty comes from flow/abstract.tcl, which feeds the block's
# flow.
if {$level eq "ddm_top"} {
  write_timing_model -library_name ${level}_$corner -cell_name $level \
    [file join $out_dir ${level}_$corner.lib]
}

# ----------------------------------------------------------------------------
# Insertion delay
# ----------------------------------------------------------------------------
# clk arrival from the clock port at the registers, midway between early and
# late as the port budgets count it, and the latest late arrival. At the block
# only the registers of the sample ports are taken, which the neighbouring
# correlators match.
proc register_clock_pin {instance} {
  foreach pin [get_pins -quiet -of_objects $instance] {
    if {[get_property $pin is_register_clock]} {
      return $pin
    }
  }
  return ""
}

set latencies [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk]
if {$level eq "ddm_top"} {
  set instances [concat \
    [get_fanout -from [get_ports {sample_in_*}] -flat -endpoints_only -only_cells] \
    [get_fanin -to [get_ports {sample_out_*}] -flat -startpoints_only -only_cells]]
  set pins {}
  foreach instance $instances {
    set pin [register_clock_pin $instance]
    if {$pin ne "" && [dict exists $latencies $pin]} {
      lappend pins $pin
    }
  }
  set pins [lsort -unique -command {apply {{a b} {string compare [get_full_name $a] [get_full_name $b]}}} $pins]
  set registers "sample_in_* and sample_out_* registers"
} else {
  set pins [dict keys $latencies]
  set registers "registers"
}
if {[llength $pins] < 2} {
  error "insertion: [llength $pins] registers found"
}

set times {}
set late_max 0.0
foreach pin $pins {
  lappend times [expr {1e9 * [dict get $latencies $pin $corner]}]
  puts [format "register %-60s %.4f ns" [get_full_name $pin] [lindex $times end]]
  dict for {key time} [::clock_arrival::edges [lindex [$pin vertices] 0] rise max] {
    lassign $key clock key_corner
    if {$clock eq "clk"} {
      set late_max [expr {max($late_max, 1e9 * $time)}]
    }
  }
}
set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]

set file [open [file join $out_dir ${level}_$corner.insertion] w]
puts $file "# $level: clk arrival (ns) from the clk port at the $registers,"
puts $file "# $corner corner, midway between early and late, and the latest late arrival,"
puts $file "# with no driving cell on the port, as the Liberty counts it"
puts $file [format "%-10s %d"   registers [llength $times]]
puts $file [format "%-10s %.4f" mean $mean]
puts $file [format "%-10s %.4f" min [tcl::mathfunc::min {*}$times]]
puts $file [format "%-10s %.4f" max [tcl::mathfunc::max {*}$times]]
puts $file [format "%-10s %.4f" late_max $late_max]
close $file
