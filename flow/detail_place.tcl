# ----------------------------------------------------------------------------
# detail_place.tcl : design repair and legal placement
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]
load_stage 5_gpl

# ----------------------------------------------------------------------------
# Tie cells
# ----------------------------------------------------------------------------
# Synthesis leaves one tie cell for each constant, and at the block one
# sg13g2_tiehi holds over 2,000 unused resets across the die. Its loads are
# split by location into groups, each with a tie cell of its own at their
# centre. The stock repair_tie_fanout gave every load its own tie.
set block [ord::get_db_block]
set bin [ord::microns_to_dbu $plan(tie_bin)]
set tie_count 0
foreach inst [$block getInsts] {
  if {[cell_kind $inst] ne "tie"} continue
  set output ""
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set output $iterm
    }
  }
  set net [$output getNet]
  if {$net eq "NULL" || [llength [$net getBTerms]]} continue
  set loads {}
  foreach iterm [$net getITerms] {
    if {$iterm ne $output} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] <= $plan(tie_max_loads)} continue

  set groups [dict create]
  foreach iterm $loads {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      lassign [[$iterm getInst] getLocation] x y
    }
    dict lappend groups "[expr {$x / $bin}] [expr {$y / $bin}]" [list $iterm $x $y]
  }
  dict for {key members} $groups {
    for {set first 0} {$first < [llength $members]} {incr first $plan(tie_max_loads)} {
      set part [lrange $members $first [expr {$first + $plan(tie_max_loads) - 1}]]
      set sum_x 0
      set sum_y 0
      foreach member $part {
        incr sum_x [lindex $member 1]
        incr sum_y [lindex $member 2]
      }
      set name "tie_split_$tie_count"
      set tie [odb::dbInst_create $block [$inst getMaster] $name]
      $tie setLocation [expr {$sum_x / [llength $part]}] [expr {$sum_y / [llength $part]}]
      $tie setPlacementStatus PLACED
      set tie_net [odb::dbNet_create $block "${name}_net"]
      [$tie findITerm [[$output getMTerm] getName]] connect $tie_net
      foreach member $part {
        set iterm [lindex $member 0]
        $iterm disconnect
        $iterm connect $tie_net
      }
      incr tie_count
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
}
puts "tie cells added: $tie_count"

# ----------------------------------------------------------------------------
# Ports and repair
# ----------------------------------------------------------------------------
# Every port that switches gets a buffer of its own. It also parts a scan_out
# from a functional output that the chain's last flop drives.
buffer_ports -inputs -outputs

# Slew, capacitance and fanout, with placement parasitics
estimate_parasitics -placement
repair_design_margins

detailed_placement
optimize_mirroring
check_placement -verbose
check_supplies

save_stage 6_place
