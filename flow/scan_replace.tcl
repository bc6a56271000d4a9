# ----------------------------------------------------------------------------
# scan_replace.tcl : swap every flop for its scan twin
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]
load_stage 2_floorplan

# On IHP, scan_replace crashes once the power grid is built, so it runs here.
scan_replace

# Scan enable to every scan flop. Chains are stitched after global placement.
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
set plain {}
foreach inst [$block getInsts] {
  switch [cell_kind $inst] {
    scan_flop {
      [$inst findITerm SCE] connect $scan_enable
    }
    flop -
    latch {
      lappend plain [$inst getName]
    }
  }
}
if {[llength $plain]} {
  error "[llength $plain] flops or latches have no scan twin, first [lindex $plain 0]"
}

save_stage 3_scan
