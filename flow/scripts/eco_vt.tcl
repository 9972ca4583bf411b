# ECO stage, last step: threshold-voltage swaps on the routed and extracted database
#
# ASAP7's RVT, LVT and SLVT cells of one function and size share their outline and pin shapes (the
# LEF macros differ only in the implant layer of their obstruction), so a swap between them
# leaves every wire valid and needs no routing. Each session loads one corner and one mode, as
# sign-off times them, with parasitics extracted from the routed database (VT_SPEF):
#   VT_ACTION = setup   swap cells on paths that miss setup by less than MYEIK_VT_SETUP_MARGIN
#                       one step faster (RVT to LVT to SLVT), and write each cell's setup slack
#                       (VT_SLACK_FILE) for the hold sessions;
#   VT_ACTION = hold    swap cells on paths under MYEIK_VT_HOLD_MARGIN of hold slack one step
#                       slower, nearest the endpoint first and only cells with MYEIK_VT_HOLD_KEEP
#                       of setup slack left in the slow sessions' records (VT_SLACK_FILES), until
#                       each path has its margin;
#   VT_ACTION = report  change nothing.
# Flip-flops may be swapped; latches, clock gates, clock network cells and macros never are.

source $::env(SCRIPTS_DIR)/util.tcl
file delete -force $::env(ECO_DONE_FILE)

set corner $::env(CORNERS)
if {$corner eq "typ"} {
  set libraries $::env(MYEIK_TYP_LIB_FILES)
} else {
  set libraries $::env([string toupper $corner]_LIB_FILES)
}
source_env_var_if_exists PLATFORM_TCL
define_corners $corner
foreach library $libraries {
  read_liberty -corner $corner $library
}
read_db $::env(RESULTS_DIR)/$::env(VT_INPUT)
if {![file exists $::env(VT_SPEF)]} {
  error "eco_vt: no parasitics ($::env(VT_SPEF))"
}
read_spef $::env(VT_SPEF)

set ::clock_tree_built 1
set sdc $::env(ECO_SDC)
source $sdc
set_propagated_clock [all_clocks]
# As in eco_repair.tcl: shift-mode capture paths are timed with scan_en free.
if {[info exists ::env(FLOW_SCAN_EN_FREE)]} {
  unset_case_analysis [get_ports scan_en]
}

set action $::env(VT_ACTION)
set session "$corner [file rootname [file tail $sdc]] $action"

proc vt_report {session when} {
  puts "eco_vt: $session, $when"
  report_worst_slack -max -digits 1
  report_tns -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -min -digits 1
  puts "eco_vt: $session, $when: setup violations [sta::endpoint_violation_count max],\
    hold violations [sta::endpoint_violation_count min],\
    slew violations [sta::max_slew_violation_count],\
    capacitance violations [sta::max_capacitance_violation_count]"
}

# Master name with its threshold voltage one step faster or slower, or "" at the end of the range.
proc vt_step {name direction} {
  if {![regexp {^(.*_ASAP7_75t_)(R|L|SL)$} $name -> stem vt]} {
    return ""
  }
  set order {R L SL}
  set index [expr {[lsearch $order $vt] + ($direction eq "faster" ? 1 : -1)}]
  if {$index < 0 || $index >= [llength $order]} {
    return ""
  }
  return $stem[lindex $order $index]
}

# Cells that may be swapped: standard cells off the clock network, flip-flops among them.
proc vt_swappable {inst} {
  set cell [get_cells -quiet $inst]
  if {$cell eq ""} {
    return 0
  }
  set master [[sta::sta_to_db_inst $cell] getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} {
    return 0
  }
  if {[$master isSequential] && ![regexp {^(SDFH|DFFH)} [$master getName]]} {
    return 0
  }
  if {[string match ICG* [$master getName]]} {
    return 0
  }
  foreach pin [get_pins -quiet -of_objects $cell -filter "direction == output"] {
    if {[sta::is_clock $pin]} {
      return 0
    }
  }
  return 1
}

# Instances along the data part of each path (startpoint excluded), endpoint side first.
proc vt_path_cells {side slack_max} {
  set paths [find_timing_paths -path_delay $side -group_path_count 100000 -endpoint_path_count 1 \
    -slack_max $slack_max]
  set found {}
  foreach path $paths {
    set cells {}
    set points [get_property $path points]
    foreach point [lrange $points 1 end] {
      set pin [get_property $point pin]
      if {[$pin is_top_level_port]} {
        continue
      }
      set inst [get_full_name [get_cells -of_objects $pin]]
      if {[lsearch -exact $cells $inst] < 0} {
        lappend cells $inst
      }
    }
    lappend found [list [get_full_name [get_property $path endpoint]] [lreverse $cells]]
  }
  return $found
}

proc vt_swap {inst direction} {
  set cell [get_cells $inst]
  set name [get_property [get_lib_cells -of_objects $cell] name]
  set target [vt_step $name $direction]
  if {$target eq ""} {
    return ""
  }
  set lib_cell [get_lib_cells -quiet */$target]
  if {$lib_cell eq "" || [[ord::get_db] findMaster $target] eq "NULL"} {
    return ""
  }
  replace_cell $cell [lindex $lib_cell 0]
  return $target
}

vt_report $session before
set swaps 0
set margin $::env(MYEIK_VT_SETUP_MARGIN)

if {$action eq "setup"} {
  for {set round 1} {$round <= $::env(MYEIK_VT_ROUNDS)} {incr round} {
    set paths [vt_path_cells max $margin]
    if {![llength $paths]} {
      break
    }
    set done {}
    set count 0
    foreach item $paths {
      foreach inst [lindex $item 1] {
        if {[dict exists $done $inst] || ![vt_swappable $inst]} {
          continue
        }
        dict set done $inst 1
        if {[vt_swap $inst faster] ne ""} {
          incr count
        }
      }
    }
    incr swaps $count
    puts "eco_vt: round $round: [llength $paths] endpoints under $margin ps, $count cells one step faster"
    if {$count == 0} {
      break
    }
  }
  # Setup slack of every swappable cell's output for the hold sessions
  set record [open $::env(VT_SLACK_FILE).tmp w]
  foreach cell [get_cells *] {
    set worst 1e9
    foreach pin [get_pins -quiet -of_objects $cell -filter "direction == output"] {
      set slack [get_property $pin slack_max]
      if {$slack ne "" && $slack ne "INF"} {
        set worst [expr {min($worst, $slack)}]
      }
    }
    puts $record "[get_full_name $cell] $worst"
  }
  close $record
  file rename -force $::env(VT_SLACK_FILE).tmp $::env(VT_SLACK_FILE)
} elseif {$action eq "hold"} {
  set keep $::env(MYEIK_VT_HOLD_KEEP)
  # The worst of the slow sessions' records (functional and shift mode)
  set setup_slack [dict create]
  foreach file $::env(VT_SLACK_FILES) {
    if {![file exists $file]} {
      error "eco_vt: no setup record $file"
    }
    set record [open $file]
    while {[gets $record line] >= 0} {
      lassign $line inst slack
      if {![dict exists $setup_slack $inst] || $slack < [dict get $setup_slack $inst]} {
        dict set setup_slack $inst $slack
      }
    }
    close $record
  }
  set hold_margin $::env(MYEIK_VT_HOLD_MARGIN)
  set paths [vt_path_cells min $hold_margin]
  puts "eco_vt: [llength $paths] endpoints under $hold_margin ps of hold slack"
  foreach item $paths {
    lassign $item endpoint cells
    # An endpoint is a pin, or an output port with a hold check.
    set end [get_pins -quiet $endpoint]
    if {$end eq ""} {
      set end [get_ports $endpoint]
    }
    foreach inst $cells {
      if {[get_property $end slack_min] >= $hold_margin} {
        break
      }
      if {![vt_swappable $inst] || ![dict exists $setup_slack $inst] || [dict get $setup_slack $inst] < $keep} {
        continue
      }
      set target [vt_swap $inst slower]
      if {$target ne ""} {
        incr swaps
        # The slow record loses the cell's margin, so a second swap on it needs the same room again.
        dict set setup_slack $inst [expr {[dict get $setup_slack $inst] - $keep}]
        puts "eco_vt: $inst to $target for $endpoint"
      }
    }
    puts [format "eco_vt: %s hold slack %.1f ps" $endpoint [get_property $end slack_min]]
  }
} elseif {$action ne "report"} {
  error "eco_vt: unknown VT_ACTION $action"
}

puts "eco_vt: $session: $swaps cells swapped"
vt_report $session after
report_checks -path_delay max -group_path_count 5 -format end -digits 1
report_checks -path_delay min -group_path_count 5 -format end -digits 1

if {$action ne "report"} {
  write_db $::env(RESULTS_DIR)/$::env(VT_OUTPUT).tmp
  file rename -force $::env(RESULTS_DIR)/$::env(VT_OUTPUT).tmp $::env(RESULTS_DIR)/$::env(VT_OUTPUT)
}
set marker [open $::env(ECO_DONE_FILE) w]
puts $marker "$session: $swaps cells swapped"
close $marker
