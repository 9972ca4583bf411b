# Trim of the routed database: threshold-voltage swaps for the last few misses at SS
#
# Runs after the ECO stage on its extraction, in one session at the slow corner in the functional
# mode. Swaps between RVT, LVT and SLVT keep outline and pins, so no wire changes:
#   port registers behind the ECO's clock buffers (eco_skew_*) that arrive more than
#   MYEIK_TRIM_SKEW_TARGET past the mean get a faster buffer;
#   the driver of each pin over its slew limit goes one step faster;
#   an endpoint that misses setup gets a slower clock buffer on its own clock path, nearest the
#   register first, kept only where the endpoint gains, the worst setup slack gets no worse and
#   no port register moves past MYEIK_TRIM_SKEW_TARGET.
# The sessions that follow (eco_vt.tcl, VT_ACTION=report) time the other corners and modes.

source $::env(SCRIPTS_DIR)/util.tcl
file delete -force $::env(ECO_DONE_FILE)

set corner slow
source_env_var_if_exists PLATFORM_TCL
define_corners $corner
foreach library $::env(SLOW_LIB_FILES) {
  read_liberty -corner $corner $library
}
read_db $::env(RESULTS_DIR)/$::env(TRIM_INPUT)
if {![file exists $::env(TRIM_SPEF)]} {
  error "eco_trim: no parasitics ($::env(TRIM_SPEF))"
}
read_spef $::env(TRIM_SPEF)

set ::clock_tree_built 1
source $::env(ECO_SDC)
set_propagated_clock [all_clocks]

set target $::env(MYEIK_TRIM_SKEW_TARGET)
set clock clk_core

proc trim_report {when} {
  puts "eco_trim: $when"
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  puts "eco_trim: $when: setup violations [sta::endpoint_violation_count max],\
    hold violations [sta::endpoint_violation_count min],\
    slew violations [sta::max_slew_violation_count]"
}

proc trim_step {name direction} {
  if {![regexp {^(.*_ASAP7_75t_)(R|L|SL)$} $name -> stem vt]} {
    return ""
  }
  set order {R L SL}
  set index [expr {[lsearch $order $vt] + ($direction eq "faster" ? 1 : -1)}]
  if {$index < 0 || $index >= [llength $order]} {
    return ""
  }
  set lib_cell [get_lib_cells -quiet */$stem[lindex $order $index]]
  if {$lib_cell eq "" || [[ord::get_db] findMaster $stem[lindex $order $index]] eq "NULL"} {
    return ""
  }
  return [lindex $lib_cell 0]
}

proc trim_master {cell} {
  return [get_property [get_lib_cells -of_objects $cell] name]
}

proc trim_mid {pin} {
  return [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0}]
}

proc trim_driver {net} {
  set pin [get_pins -quiet -of_objects $net -filter "direction == output"]
  if {$pin eq ""} {
    return ""
  }
  return [get_cells -of_objects $pin]
}

# Latest port register behind the ECO's clock buffers, past the mean
proc trim_skew_worst {clock} {
  set mean [mean_clock_arrival $clock]
  set worst -1e9
  foreach cell [get_cells -quiet eco_skew_*] {
    set out [get_pins -of_objects $cell -filter "direction == output"]
    foreach pin [get_pins -quiet -of_objects [get_nets -of_objects $out] -filter "direction == input"] {
      set worst [expr {max($worst, [trim_mid $pin] - $mean)}]
    }
  }
  return $worst
}

trim_report before
set swaps 0

# Port registers behind the ECO's clock buffers
set mean [mean_clock_arrival $clock]
foreach cell [get_cells -quiet eco_skew_*] {
  set out [get_pins -of_objects $cell -filter "direction == output"]
  set loads [get_pins -quiet -of_objects [get_nets -of_objects $out] -filter "direction == input"]
  if {$loads eq ""} {
    continue
  }
  while {1} {
    set late [tcl::mathfunc::max {*}[lmap pin $loads {trim_mid $pin}]]
    if {$late <= $mean + $target} {
      break
    }
    set faster [trim_step [trim_master $cell] faster]
    if {$faster eq ""} {
      puts [format "eco_trim: %s stays %.1f ps past the mean, at its fastest" [get_full_name $cell] [expr {$late - $mean}]]
      break
    }
    set before [trim_master $cell]
    replace_cell $cell $faster
    incr swaps
    set late [tcl::mathfunc::max {*}[lmap pin $loads {trim_mid $pin}]]
    puts [format "eco_trim: %s %s to %s, %d registers now %.1f ps past the mean" [get_full_name $cell] \
      $before [get_property $faster name] [llength $loads] [expr {$late - $mean}]]
  }
}

# Slew
for {set round 1} {$round <= 3} {incr round} {
  with_output_to_variable text {
    report_check_types -max_slew -violators -max_count 100000 -digits 1
  }
  set drivers [dict create]
  foreach line [split $text "\n"] {
    if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> name]} {
      set pin [get_pins -quiet $name]
      if {$pin eq ""} {
        continue
      }
      set cell [trim_driver [get_nets -of_objects $pin]]
      if {$cell ne ""} {
        dict set drivers [get_full_name $cell] $name
      }
    }
  }
  if {![dict size $drivers]} {
    break
  }
  set count 0
  dict for {name pin} $drivers {
    set cell [get_cells $name]
    set faster [trim_step [trim_master $cell] faster]
    if {$faster eq ""} {
      puts "eco_trim: $name, driver of $pin over its slew limit, is at its fastest"
      continue
    }
    set before [trim_master $cell]
    replace_cell $cell $faster
    incr count
    puts "eco_trim: $name $before to [get_property $faster name] for $pin, now\
      [format %.1f [get_property [get_pins $pin] slew_max_rise]] ps"
  }
  incr swaps $count
  if {$count == 0} {
    break
  }
}

# Setup: a later clock for each endpoint that misses
set ends {}
foreach path [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 -slack_max 0] {
  set clk [get_property $path endpoint_clock_pin]
  if {$clk ne ""} {
    lappend ends [list [get_full_name [get_property $path endpoint]] [get_full_name $clk]]
  }
}
foreach item $ends {
  lassign $item end_name clk_name
  set end [get_pins $end_name]
  set pin [get_pins $clk_name]
  for {set level 1} {$level <= 3 && [get_property $end slack_max] < 0} {incr level} {
    set cell [trim_driver [get_nets -of_objects $pin]]
    if {$cell eq "" || [[[sta::sta_to_db_inst $cell] getMaster] isSequential]} {
      break
    }
    set slower [trim_step [trim_master $cell] slower]
    if {$slower ne ""} {
      set before [trim_master $cell]
      set slack [get_property $end slack_max]
      set worst [sta::worst_slack_cmd max]
      replace_cell $cell $slower
      set gain [expr {[get_property $end slack_max] - $slack}]
      if {$gain > 0 && [sta::worst_slack_cmd max] >= min($worst, 0) - 1e-3 && [trim_skew_worst clk_core] <= $target} {
        incr swaps
        puts [format "eco_trim: %s %s to %s for %s, %+.1f ps" [get_full_name $cell] $before \
          [get_property $slower name] $end_name $gain]
      } else {
        replace_cell $cell [lindex [get_lib_cells */$before] 0]
      }
    }
    set pin [get_pins -of_objects $cell -filter "direction == input"]
    if {[llength $pin] != 1} {
      break
    }
  }
  puts [format "eco_trim: %s setup slack %.1f ps" $end_name [get_property $end slack_max]]
}

puts "eco_trim: $swaps cells swapped"
puts [format "eco_trim: port registers behind the ECO's clock buffers at most %.1f ps past the mean" [trim_skew_worst clk_core]]
trim_report after
report_checks -path_delay max -group_path_count 5 -format end -digits 1

write_db $::env(RESULTS_DIR)/$::env(TRIM_OUTPUT).tmp
file rename -force $::env(RESULTS_DIR)/$::env(TRIM_OUTPUT).tmp $::env(RESULTS_DIR)/$::env(TRIM_OUTPUT)
set marker [open $::env(ECO_DONE_FILE) w]
puts $marker "$swaps cells swapped"
close $marker
