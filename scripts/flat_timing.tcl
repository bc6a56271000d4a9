# ----------------------------------------------------------------------------
# flat_timing.tcl : setup and hold across tiles and block, flat
# ----------------------------------------------------------------------------
# Inputs come from the environment, as signoff.mk sets them. FLAT_NO_SPEF=1
# times without parasitics, for netlists written from a placed database.
# Each mode and corner is timed in an sta session of its own, as sign-off
# does, so this script starts itself once for each.

set project_dir [file normalize [file join [file dirname [info script]] ..]]
set flat_script [file normalize [info script]]

set flat_modes   {func shift}
set flat_corners {slow fast}
array set stdcell_corner {slow slow_1p08V_125C fast fast_1p32V_m40C}
array set sram_corner    {slow slow_1p08V_125C fast fast_1p32V_m55C}
set srams {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist}
set tiles {u_tile0 u_tile1 u_tile2 u_tile3}

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
  return $default
}

proc need_file {path what} {
  if {$path eq "" || ![file readable $path]} {
    error "no $what ($path)"
  }
  return $path
}

# ----------------------------------------------------------------------------
# Flat design of one mode and corner
# ----------------------------------------------------------------------------
proc load_flat {mode corner} {
  global project_dir stdcell_corner sram_corner srams tiles
  set platform_dir [file join [need_file [setting FLOW_HOME] FLOW_HOME] platforms ihp-sg13g2]
  set sram_dir [file join [need_file [setting PDK_ROOT] PDK_ROOT] ihp-sg13g2 libs.ref sg13g2_sram lib]

  # Liberty
  read_liberty [need_file [file join $platform_dir lib sg13g2_stdcell_$stdcell_corner($corner).lib] "cell Liberty"]
  foreach sram $srams {
    read_liberty [need_file [file join $sram_dir ${sram}_$sram_corner($corner).lib] "SRAM Liberty"]
  }

  # Netlists, tile first so that the top links to it
  read_verilog [need_file [setting TILE_NETLIST] "tile netlist (TILE_NETLIST)"]
  read_verilog [need_file [setting TOP_NETLIST] "top netlist (TOP_NETLIST)"]
  link_design ddm_top
  foreach tile $tiles {
    if {[get_cells -quiet $tile] eq ""} { error "no instance $tile in the top netlist" }
  }

  # Parasitics of the sign-off runs, each corner's capacitance scaled as
  # sign-off scales it. Read apart, the tile's and the block's SPEF leave
  # every net across a tile's edge without wires, so they are stitched into
  # one SPEF first (scripts/stitch_spef.py).
  if {[setting FLAT_NO_SPEF 0]} {
    puts "NOTE no parasitics read (FLAT_NO_SPEF)"
  } else {
    set spef_name $stdcell_corner($corner).spef
    set tile_spef [need_file [file join [setting TILE_SPEF_DIR] $spef_name] "tile SPEF"]
    set top_spef [need_file [file join [setting TOP_SPEF_DIR] $spef_name] "top SPEF"]
    set out_dir [setting FLAT_OUT [file join [setting BUILD build] own-checks flat]]
    file mkdir $out_dir
    set stitched [file join $out_dir flat_[setting FLAT_MODE]_$spef_name]
    set instances {}
    foreach tile $tiles {
      lappend instances --inst $tile
    }
    if {[catch {exec python3 [file join $project_dir scripts stitch_spef.py] --top $top_spef --tile $tile_spef \
                  {*}$instances --out $stitched} said]} {
      error "no stitched SPEF: $said"
    }
    puts $said
    read_spef $stitched
    file delete $stitched
  }

  # Constraints with the tree built
  set ::clock_tree_built 1
  read_sdc [need_file [file join $project_dir constraints ddm_top_$mode.sdc] "SDC"]
  if {[setting FLAT_EXTRA_SDC] ne ""} {
    read_sdc [need_file [setting FLAT_EXTRA_SDC] "extra SDC"]
  }
  set_propagated_clock [all_clocks]
}

# ----------------------------------------------------------------------------
# Sessions
# ----------------------------------------------------------------------------
# Each session prints PASS and FAIL lines. A session that dies, or reports
# nothing, counts as a failure. A prefix names a second set of sessions in
# the same folder.
proc run_sessions {script name {prefix ""}} {
  global flat_modes flat_corners
  set out_dir [setting FLAT_OUT [file join [setting BUILD build] own-checks $name]]
  file mkdir $out_dir
  set passed 0
  set failed 0
  foreach mode $flat_modes {
    foreach corner $flat_corners {
      set log [file join $out_dir $prefix$mode.$corner.log]
      set ::env(FLAT_MODE) $mode
      set ::env(FLAT_CORNER) $corner
      set status [catch {exec sta -no_init -no_splash -exit $script >& $log} message]
      set handle [open $log]
      set lines [split [read $handle] "\n"]
      close $handle
      set items 0
      set session_failed 0
      foreach line $lines {
        if {[regexp {^(PASS|FAIL|NOTE) } $line -> kind]} {
          puts $line
          if {$kind eq "PASS"} { incr passed; incr items }
          if {$kind eq "FAIL"} { incr failed; incr items; incr session_failed }
        }
      }
      if {($status && !$session_failed) || $items == 0} {
        puts "FAIL $name/$prefix$mode/$corner session ended without results, see $log"
        incr failed
      }
    }
  }
  unset ::env(FLAT_MODE) ::env(FLAT_CORNER)
  puts "$passed passed, $failed failed"
  return [expr {$failed == 0 ? 0 : 1}]
}

# A Tcl error in a session is printed as a failure, and the session exits 1.
proc run_session {body} {
  if {[catch {uplevel 1 $body} message]} {
    puts "FAIL $::env(FLAT_MODE)/$::env(FLAT_CORNER) $message"
    exit 1
  }
}

if {[info exists ::flat_library]} {
  return
}

# ----------------------------------------------------------------------------
# Setup and hold
# ----------------------------------------------------------------------------
if {[setting FLAT_MODE] eq ""} {
  exit [run_sessions $flat_script flat_timing]
}

set mode   $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
run_session {
  load_flat $mode $corner
  if {![setting FLAT_NO_SPEF 0]} {
    sta::redirect_string_begin
    report_parasitic_annotation -report_unannotated
    set annotation [sta::redirect_string_end]
    puts $annotation
    # A driver without parasitics counts where it has a load: open tile
    # outputs and the SRAMs' unused read ports drive nothing.
    if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
      puts "FAIL annotation/$mode/$corner no parasitic annotation report"
    } else {
      set loaded {}
      foreach line [lrange [split $annotation "\n"] 1 $unannotated] {
        set name [string trim $line]
        set pin [get_pins -quiet $name]
        if {$pin eq ""} {
          puts "FAIL annotation/$mode/$corner unannotated driver $name not found"
          continue
        }
        set fanout [get_fanout -from $pin -flat -pin_levels 1]
        if {[llength [lsearch -all -inline -not -exact [lmap p $fanout {get_full_name $p}] [get_full_name $pin]]]} {
          lappend loaded $name
        }
      }
      if {![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial] || $partial > 0} {
        puts "FAIL annotation/$mode/$corner drivers with part of their parasitics: [expr {[info exists partial] ? $partial : {no count}}]"
      }
      puts "NOTE $mode/$corner $unannotated drivers without parasitics, [llength $loaded] of them with loads"
      if {[llength $loaded]} {
        puts "FAIL annotation/$mode/$corner [llength $loaded] loaded drivers have no parasitics, first [lindex $loaded 0]"
      }
    }
  }
  report_checks -path_delay max -digits 3
  report_checks -path_delay min -digits 3

  foreach {check side} {setup max hold min} {
    set slack [worst_slack -$side]
    if {![string is double -strict $slack] || abs($slack) > 1e20} {
      puts "FAIL $check/$mode/$corner no path was timed"
    } elseif {$slack < 0} {
      puts [format "FAIL %s/%s/%s worst slack %.3f ns" $check $mode $corner $slack]
    } else {
      puts [format "PASS %s/%s/%s worst slack %.3f ns" $check $mode $corner $slack]
    }
  }
}
