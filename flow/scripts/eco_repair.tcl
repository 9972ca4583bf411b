# ECO stage: repair of one corner and one mode on the extracted routed database

source $::env(SCRIPTS_DIR)/util.tcl
# ECO_STEM names this pass's files (5_4_eco for the first pass, 5_5_eco for the second).
set eco_stem [expr {[info exists ::env(ECO_STEM)] ? $::env(ECO_STEM) : "5_4_eco"}]
file delete -force $::env(ECO_DONE_FILE)

# Libraries of this corner
# Each session loads one corner, because with two loaded a divided clock takes the other
# corner's latency up to its gate (hold_fast.tcl).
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

read_db $::env(RESULTS_DIR)/$::env(ECO_INPUT)
remove_fillers

# Parasitics
# Unchanged nets take the extraction of the routed database; nets that an earlier session changed
# take their placement estimate, because their extracted wire still reaches the old pins. The
# estimate of every net is written to a SPEF of its own, and the changed nets' part of it is read
# after the extraction's: read_spef drops the estimate that estimate_parasitics leaves in the
# timer for each net that the SPEF does not hold, so up to trial F7b (runs/r20) every session
# timed the earlier sessions' nets with no wire (net24053's far load: 19.8 ps at SS against 188.3
# ps estimated and 333.8 ps at sign-off). Two SPEFs read one after the other add up (a session of
# our own on F7a's repaired database: 188.3 ps on net24053, 289.8 ps extracted on net13343). The
# resizer estimates its own changes the same way (with the SPEF alone it falls back to wire load
# models, EST-0027, and stops on RSZ-0089).
source [file join [file dirname [info script]] eco_changes.tcl]
lassign [eco_read_record $::env(RESULTS_DIR)/${eco_stem}_before.txt] cells_before nets_before
set changed [eco_changed_nets [ord::get_db_block] $nets_before]
set spef $::env(RESULTS_DIR)/${eco_stem}_session.spef
set dropped [eco_filter_spef $::env(RESULTS_DIR)/${eco_stem}.spef $changed $spef]
puts "eco: [llength $changed] nets changed since extraction, $dropped left out of the SPEF"
source $::env(LAYER_PARASITICS_FILE)
set estimate_spef $::env(RESULTS_DIR)/${eco_stem}_estimate.spef
set changed_spef $::env(RESULTS_DIR)/${eco_stem}_changed.spef
estimate_parasitics -placement -spef_file $estimate_spef
set others [eco_filter_spef $estimate_spef $changed $changed_spef 1]
read_spef $spef
# With no changed net the filtered SPEF has a name map and no net, which read_spef rejects.
if {[llength $changed]} {
  read_spef $changed_spef
}
puts "eco: the changed nets' placement estimate read after the SPEF ($others other nets left out of it)"

# Constraints of the mode, counted from the built tree
set ::clock_tree_built 1
set sdc $::env(ECO_SDC)
source $sdc
set_propagated_clock [all_clocks]

# Capture in test mode runs every register on clk_core with scan_en low, and sign-off times
# those D paths with the shift mode (F3: hold -16 ps at FF from the ring core's snapshot
# registers into the ring node's copy registers). With scan_en held at 1 they are invisible
# here, so scan_en is left free in this mode too, as the functional SDC does for the flow.
if {[info exists ::env(FLOW_SCAN_EN_FREE)]} {
  unset_case_analysis [get_ports scan_en]
}
set_dont_use $::env(DONT_USE_CELLS)

set session "$corner [file rootname [file tail $sdc]]"
proc eco_report {session when} {
  puts "eco: $session, $when"
  report_worst_slack -max -digits 1
  report_tns -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -min -digits 1
  puts "eco: $session, $when: setup violations [sta::endpoint_violation_count max],\
    hold violations [sta::endpoint_violation_count min],\
    slew violations [sta::max_slew_violation_count],\
    capacitance violations [sta::max_capacitance_violation_count]"
}

eco_report $session before

# Nets still over their slew limit after repair_design
# repair_design judges a net by its placement estimate, and on F5's routed database 55 pins stayed
# over the limit on their extracted wires while their estimates were under it: high-fanout
# scan-enable and clock-gate enable nets of 60 to 97 um (one BUFx24 drove 88 SE pins) and a few
# long two-pin nets. Each such net is split once: its loads go into two halves along the longer
# side of their box, and a buffer at each half's centre drives that half. A net with one or two
# loads gets one buffer halfway to their centre.
proc eco_slew_violators {} {
  with_output_to_variable text {
    report_check_types -max_slew -violators -max_count 100000 -digits 1
  }
  set pins {}
  foreach line [split $text "\n"] {
    if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> pin]} {
      lappend pins $pin
    }
  }
  return $pins
}

# sta::pin_location gives metres, insert_buffer -location microns.
proc eco_pin_um {pin} {
  lassign [sta::pin_location $pin] x y
  return [list [expr {$x * 1e6}] [expr {$y * 1e6}]]
}

proc eco_centre {pins} {
  set x 0.0
  set y 0.0
  foreach pin $pins {
    lassign [eco_pin_um $pin] px py
    set x [expr {$x + $px}]
    set y [expr {$y + $py}]
  }
  return [list [expr {$x / [llength $pins]}] [expr {$y / [llength $pins]}]]
}

proc eco_split_slow_nets {buffer_cell} {
  set nets [dict create]
  foreach name [eco_slew_violators] {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      continue
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} {
      continue
    }
    dict set nets [get_full_name $net] $net
  }
  set count [eco_split_nets $nets $buffer_cell]
  puts "eco: [dict size $nets] nets over the slew limit split with $count buffers ($buffer_cell)"
}

# Each net of the dictionary (name to net) gets its loads split in two halves along the longer
# side of their box, each half behind a buffer at its centre; a net of one or two loads gets one
# buffer halfway. Returns the number of buffers.
proc eco_split_nets {nets buffer_cell} {
  set count 0
  dict for {name net} $nets {
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
    if {[llength $driver] != 1 || [llength $loads] == 0} {
      puts "eco: net $name left as it is (no single driving pin)"
      continue
    }
    set groups {}
    if {[llength $loads] <= 2} {
      lassign [eco_pin_um $driver] dx dy
      lassign [eco_centre $loads] lx ly
      lappend groups [list $loads [list [expr {($dx + $lx) / 2.0}] [expr {($dy + $ly) / 2.0}]]]
    } else {
      set xs {}
      set ys {}
      foreach load $loads {
        lassign [eco_pin_um $load] px py
        lappend xs $px
        lappend ys $py
      }
      set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
      set sorted [lsort -real -index 1 [lmap load $loads {list $load [lindex [eco_pin_um $load] $axis]}]]
      set half [expr {[llength $sorted] / 2}]
      foreach part [list [lrange $sorted 0 [expr {$half - 1}]] [lrange $sorted $half end]] {
        set pins [lmap item $part {lindex $item 0}]
        lappend groups [list $pins [eco_centre $pins]]
      }
    }
    foreach group $groups {
      lassign $group pins centre
      incr count
      insert_buffer -buffer_cell $buffer_cell -net $net -load_pins $pins \
        -location $centre -buffer_name eco_split_$count -net_name eco_split_net_$count
    }
  }
  return $count
}

# Wide nets that the ECO made or changed (MYEIK_ECO_WIDE_LOADS, MYEIK_ECO_WIDE_SLEW)
# On trial F6c (runs/r17) every pin over the slew limit at sign-off sat on one of five scan-enable
# nets of 61 to 105 loads behind buffers of the ECO's repair_design, 204 to 261 um long, which read
# 149 to 194 ps at their far loads on placement estimates and 319 to 398 ps extracted. A changed
# net with at least MYEIK_ECO_WIDE_LOADS loads and an estimated load slew of at least
# MYEIK_ECO_WIDE_SLEW ps is split in halves, again until none is left (three rounds at most).
proc eco_split_wide_nets {buffer_cell min_loads min_slew nets_before} {
  set total 0
  for {set round 1} {$round <= 3} {incr round} {
    set nets [dict create]
    foreach name [eco_changed_nets [ord::get_db_block] $nets_before] {
      set net [get_nets -quiet $name]
      if {$net eq ""} {
        continue
      }
      set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
      if {[llength $loads] < $min_loads} {
        continue
      }
      set worst 0.0
      foreach load $loads {
        set worst [expr {max($worst, [get_property $load slew_max_rise], [get_property $load slew_max_fall])}]
      }
      if {$worst >= $min_slew} {
        dict set nets $name $net
      }
    }
    if {[dict size $nets] == 0} {
      break
    }
    set count [eco_split_nets $nets $buffer_cell]
    incr total $count
    puts "eco: round $round: [dict size $nets] changed nets of $min_loads loads or more at $min_slew ps or more split with $count buffers"
  }
  puts "eco: $total buffers split wide changed nets ($buffer_cell)"
}

# Wide nets near the slew limit at the hold corners (MYEIK_ECO_NEAR_SLEW)
# The ECO's route lays every net again, and wires of nets that it did not change can come out
# longer: on F7's layout net11083 (109 loads, a placement buffer) read 273 ps at FF on the routed
# database before the ECO and 332 ps on the final one, against the limit of 320 ps, while no
# session had found it over (repair_design reports such extracted nets as repaired and adds
# nothing). A net of at least MYEIK_ECO_NEAR_LOADS loads (Makefile) with a load at
# MYEIK_ECO_NEAR_SLEW ps or more is split in halves once.
proc eco_split_near_wide_nets {buffer_cell min_loads near_slew} {
  with_output_to_variable text {
    report_check_types -max_slew -max_count 1000000 -digits 1
  }
  set nets [dict create]
  foreach line [split $text "\n"] {
    if {![regexp {^(\S+)\s+[-0-9.]+\s+([-0-9.]+)\s+[-0-9.]+\s+\((VIOLATED|MET)\)} $line -> name slew]} {
      continue
    }
    if {$slew < $near_slew} {
      continue
    }
    set pin [get_pins -quiet $name]
    if {$pin eq "" || [get_property $pin direction] ne "input"} {
      continue
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq "" || [dict exists $nets [get_full_name $net]]} {
      continue
    }
    if {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]] >= $min_loads} {
      dict set nets [get_full_name $net] $net
    }
  }
  set count [eco_split_nets $nets $buffer_cell]
  puts "eco: [dict size $nets] nets of $min_loads loads or more with a load at $near_slew ps or more split with $count buffers ($buffer_cell)"
}

# Clock pins over the slew bar at the typical corner (ECO_CLOCK_SLEW)
# An SRAM's clock pin loads its leaf net with 25 fF, as much as forty register clock pins. On F5's
# layout leaf net clknet_leaf_103 of clk_core drove the clock pin of bank 5 at the far end of its
# wire with 13 clock gates and two port registers, and the pins beside the SRAM read 68 to 90 ps at
# TT against sign-off's bar of 60 ps (the driver's output 33 ps). Each SRAM clock pin on a net with
# a clock pin over MYEIK_ECO_CLOCK_SLEW gets a buffer of its own next to it, so that the leaf net
# sees one buffer input in its place. Nets without an SRAM are reported and left as they are.
proc eco_macro_clock_buffers {limit buffer_cell} {
  set block [ord::get_db_block]
  set nets [dict create]
  set over 0
  foreach pin [all_registers -edge_triggered -clock_pins] {
    if {[get_property $pin slew_max_rise] > $limit || [get_property $pin slew_max_fall] > $limit} {
      incr over
      dict set nets [get_full_name [get_nets -of_objects $pin]] 1
    }
  }
  puts "eco: $over register clock pins over $limit ps on [dict size $nets] nets"
  set count 0
  foreach name [dict keys $nets] {
    set net [$block findNet $name]
    set macros {}
    foreach iterm [$net getITerms] {
      if {[[[$iterm getInst] getMaster] isBlock] && [$iterm isInputSignal]} {
        lappend macros $iterm
      }
    }
    if {![llength $macros]} {
      puts "eco: clock net $name has no SRAM clock pin and is left as it is"
      continue
    }
    foreach iterm $macros {
      set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      lassign [eco_pin_um $pin] px py
      incr count
      # SRAM pins are on the macro's west edge: the buffer goes 1.5 um outside it.
      insert_buffer -buffer_cell $buffer_cell -net [get_nets $name] -load_pins $pin \
        -location [list [expr {$px - 1.5}] $py] -buffer_name eco_clock_$count -net_name eco_clock_net_$count
      puts "eco: [get_full_name $pin] on $name now driven by eco_clock_$count ($buffer_cell)"
    }
  }
  # insert_buffer estimates the nets that it changes; the others keep their extracted wires.
  set left 0
  foreach pin [all_registers -edge_triggered -clock_pins] {
    if {[get_property $pin slew_max_rise] > $limit || [get_property $pin slew_max_fall] > $limit} {
      incr left
    }
  }
  puts "eco: $count SRAM clock pins on their own buffer; $left register clock pins over $limit ps\
    (changed nets estimated from placement, the others extracted)"
}

# Port registers clocked early for their input paths (MYEIK_ECO_SKEW_*)
# Input port budgets count from the mean clock arrival at the registers, and sign-off holds each
# port register within 50 ps of it. On F7's final layout the loop-filter port registers behind
# lf_ready missed setup by up to 66 ps at SS, sat from 6 ps before to a few ps after the mean
# (lf_data[130]: 320 ps midway between early and late, the mean 326 ps), and had 239 ps of setup
# slack on their output paths. A register whose input path from a port misses
# MYEIK_ECO_SKEW_SLACK, whose own outputs keep MYEIK_ECO_SKEW_KEEP of setup slack, and whose clock
# arrives at least 10 ps before MYEIK_ECO_SKEW_TARGET past the mean gets a later clock: the
# qualifying registers of each leaf net move behind one buffer at their centre, the slowest of
# MYEIK_ECO_SKEW_BUFFERS that keeps each of them at most MYEIK_ECO_SKEW_TARGET past the mean and
# their clock slew at MYEIK_ECO_SKEW_SLEW at most (here, at SS). In a probe of F7's layout one
# BUFx3 RVT buffer gave 13 registers 40 ps and 2 registers 21 ps. The hold sessions that follow
# see the later clock.
proc eco_pin_mid_arrival {pin} {
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  return [expr {($early + $late) / 2.0}]
}

proc eco_port_register_skew {clock buffer_cells min_slack keep target max_slew} {
  set mean [mean_clock_arrival $clock]
  set paths [find_timing_paths -from [all_inputs] -path_delay max -group_path_count 100000 \
    -endpoint_path_count 1 -slack_max $min_slack]
  # Path ends last only until the next timing query, so their endpoints are read first.
  set ends {}
  foreach path $paths {
    set end [get_property $path endpoint]
    set clk [get_property $path endpoint_clock_pin]
    set end_clock [get_property $path endpoint_clock]
    if {$end_clock ne ""} {
      set end_clock [get_full_name $end_clock]
    }
    lappend ends [list $end $clk $end_clock]
  }
  set groups [dict create]
  set seen 0
  set taken 0
  foreach item $ends {
    lassign $item end clk end_clock
    if {[$end is_top_level_port]} {
      continue
    }
    incr seen
    if {$clk eq "" || $end_clock ne $clock} {
      continue
    }
    set inst [get_cells -of_objects $end]
    set worst_out 1e9
    foreach out [get_pins -quiet -of_objects $inst -filter "direction == output"] {
      set worst_out [expr {min($worst_out, [get_property $out slack_max])}]
    }
    set mid [eco_pin_mid_arrival $clk]
    if {$worst_out < $keep || $mid > $mean + $target - 10.0} {
      continue
    }
    incr taken
    dict lappend groups [get_full_name [get_nets -of_objects $clk]] [get_full_name $clk]
  }
  puts [format "eco: %d port register endpoints under %.1f ps of setup slack, %d taken (mean arrival of %s %.1f ps)" \
    $seen $min_slack $taken $clock $mean]
  set count 0
  dict for {name pins} $groups {
    set pins [get_pins [lsort -unique $pins]]
    set before [tcl::mathfunc::max {*}[lmap pin $pins {eco_pin_mid_arrival $pin}]]
    lassign [eco_centre $pins] x y
    incr count
    set made [insert_buffer -buffer_cell [lindex $buffer_cells 0] -net [get_nets $name] -load_pins $pins \
      -location [list $x $y] -buffer_name eco_skew_$count -net_name eco_skew_net_$count]
    # insert_buffer may add a number to the names that it is given.
    set buffer [get_full_name [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects [lindex $pins 0]] -filter "direction == output"]]]
    puts "eco: insert_buffer gave '$made', driver $buffer"
    # insert_buffer estimates the nets that it changes; the cell is the slowest that fits.
    set chosen ""
    foreach cell $buffer_cells {
      replace_cell [get_cells $buffer] [get_lib_cells */$cell]
      set late [tcl::mathfunc::max {*}[lmap pin $pins {eco_pin_mid_arrival $pin}]]
      set slew [tcl::mathfunc::max {*}[lmap pin $pins {get_property $pin slew_max_rise}]]
      if {$late <= $mean + $target && $slew <= $max_slew} {
        set chosen $cell
        break
      }
    }
    if {$chosen eq ""} {
      puts [format "eco: %d registers of %s kept %s (%.1f ps, %.1f ps of slew), since no buffer keeps them within %.1f ps of the mean" \
        [llength $pins] $name $cell [expr {$late - $mean}] $slew $target]
    } else {
      puts [format "eco: %d registers of %s now clocked through %s (%s), latest %.1f ps past the mean (%.1f before), clock slew %.1f ps" \
        [llength $pins] $name $buffer $chosen [expr {$late - $mean}] [expr {$before - $mean}] $slew]
    }
  }
  puts "eco: $count clock buffers put ahead of port registers"
  return $count
}

# Slew, load and setup at the slow corner, hold at the others.
# Each hold session sees only its own corner, so its buffers can break setup at SS: on F5b the
# fast and typical sessions took the loop-filter port registers from +1.7 ps to -30.1 ps at SS.
# A last slow session (ECO_FINAL_SETUP) therefore repairs setup again without removing buffers,
# which would undo the hold repair.
if {[info exists ::env(ECO_CLOCK_SLEW)]} {
  if {$corner ne "typ"} {
    error "eco_repair: ECO_CLOCK_SLEW is for the typical corner"
  }
  eco_macro_clock_buffers $::env(MYEIK_ECO_CLOCK_SLEW) $::env(MYEIK_ECO_CLOCK_BUFFER)
} elseif {[info exists ::env(ECO_FINAL_SETUP)]} {
  if {$corner ne "slow"} {
    error "eco_repair: ECO_FINAL_SETUP is for the slow corner"
  }
  # Nets that the hold sessions' repair_design made are seen at SS here for the first time
  # (MYEIK_ECO_FINAL_WIDE_LOADS in the Makefile), on their placement estimate.
  eco_split_wide_nets $::env(MYEIK_ECO_SPLIT_BUFFER) $::env(MYEIK_ECO_FINAL_WIDE_LOADS) $::env(MYEIK_ECO_WIDE_SLEW) $nets_before
  repair_timing -setup -setup_margin $::env(MYEIK_ECO_SETUP_MARGIN) -skip_buffer_removal -verbose
} elseif {$corner eq "slow"} {
  if {[string match *myeik_ibc.sdc $sdc] && ![info exists ::env(ECO_FINAL_SETUP)]} {
    if {[eco_port_register_skew clk_core $::env(MYEIK_ECO_SKEW_BUFFERS) $::env(MYEIK_ECO_SKEW_SLACK) \
          $::env(MYEIK_ECO_SKEW_KEEP) $::env(MYEIK_ECO_SKEW_TARGET) $::env(MYEIK_ECO_SKEW_SLEW)]} {
      eco_report $session "after the port registers' clock buffers"
    }
  }
  repair_design -verbose -slew_margin $::env(MYEIK_ECO_SLEW_MARGIN) -cap_margin $::env(MYEIK_ECO_CAP_MARGIN)
  eco_split_slow_nets $::env(MYEIK_ECO_SPLIT_BUFFER)
  eco_split_wide_nets $::env(MYEIK_ECO_SPLIT_BUFFER) $::env(MYEIK_ECO_WIDE_LOADS) $::env(MYEIK_ECO_WIDE_SLEW) $nets_before
  repair_timing -setup -setup_margin $::env(MYEIK_ECO_SETUP_MARGIN) -verbose
} else {
  # Slew limits bind at every corner that sign-off reads. On F6's routed database the slow
  # session's repair left 18 pins over 320 ps at FF alone, the test-enable pins of clock gate
  # clones at 321 to 331 ps, so each hold session repairs its own corner's slew first, with the
  # same margin as the slow session: on F7's final layout 52 pins of one net read 321 to 332 ps
  # at FF, a net that no session changed and whose FF session, repairing only where a pin was
  # over the limit itself, had found none.
  repair_design -verbose -slew_margin $::env(MYEIK_ECO_SLEW_MARGIN) -cap_margin $::env(MYEIK_ECO_CAP_MARGIN)
  eco_split_slow_nets $::env(MYEIK_ECO_SPLIT_BUFFER)
  eco_split_near_wide_nets $::env(MYEIK_ECO_SPLIT_BUFFER) $::env(MYEIK_ECO_NEAR_LOADS) $::env(MYEIK_ECO_NEAR_SLEW)
  repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
}

eco_report $session after
report_check_types -max_slew -max_capacitance -violators -max_count 20 -digits 1
report_checks -path_delay min -group_path_count 5 -format end -digits 1
report_checks -path_delay max -group_path_count 5 -format end -digits 1

write_db $::env(RESULTS_DIR)/${eco_stem}.odb.tmp
file rename -force $::env(RESULTS_DIR)/${eco_stem}.odb.tmp $::env(RESULTS_DIR)/${eco_stem}.odb
set marker [open $::env(ECO_DONE_FILE) w]
puts $marker "repaired $session"
close $marker
