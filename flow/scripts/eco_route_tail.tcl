# ECO stage: detailed routing of the prepared database, its judgement, fill and write-back.
# Sourced by eco_route.tcl and eco_route_fix.tcl, which set block, eco_stem, blocked_before and
# touched (a dict of the nets routed again) first.

# Detailed routing
# The thread count is held at MYEIK_ECO_THREADS, because a full detailed route of this design
# peaked at 33 GB.
set_thread_count [expr {min($::env(NUM_CORES), $::env(MYEIK_ECO_THREADS))}]
set drc_report $::env(REPORTS_DIR)/${eco_stem}_drc.rpt
file delete -force $drc_report

# A detailed route on a routed database can stop with DRT-1231 (a pin without an access point)
# on a net that the ECO did not touch. The nets of the pins that the router names in its log are
# then written to ECO_BLOCKED.new, and the Makefile runs this script again in a new session,
# which destroys their wires as well; MYEIK_ECO_ROUTE_MODES may end with a route of every net
# (ECO_REROUTE_ALL in eco_route.tcl). A retry inside the same session was tried on F5 and started
# from the router's state of the failed attempt.
proc eco_blocked_nets {block log_file} {
  set nets [dict create]
  if {![file exists $log_file]} {
    return $nets
  }
  set channel [open $log_file]
  set lines [split [read $channel] "\n"]
  close $channel
  foreach line $lines {
    if {![regexp {DRT-1231} $line]} {
      continue
    }
    foreach token [regexp -all -inline {[^\s(),]+/[^\s(),.]+} $line] {
      set split [string last / $token]
      set inst [$block findInst [string range $token 0 [expr {$split - 1}]]]
      if {$inst eq "NULL"} {
        continue
      }
      set iterm [$inst findITerm [string range $token [expr {$split + 1}] end]]
      if {$iterm ne "NULL" && [$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
        dict set nets [[$iterm getNet] getName] [$iterm getNet]
      }
    }
  }
  return $nets
}

set route_log [file join $::env(LOG_DIR) $::env(RUN_LOG_NAME_STEM).log]
if {[catch {detailed_route -output_drc $drc_report -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1} message]} {
  set blocked [eco_blocked_nets $block $route_log]
  set new_nets {}
  foreach name [dict keys $blocked] {
    if {$name ni $blocked_before} {
      lappend new_nets $name
    }
  }
  if {[info exists ::env(ECO_BLOCKED)] && [llength $new_nets] > 0} {
    set channel [open $::env(ECO_BLOCKED).new w]
    puts $channel [join [concat $blocked_before $new_nets] "\n"]
    close $channel
    puts "eco: the router stopped ($message); [llength $new_nets] more nets whose pins had no\
      access point go to the next attempt: $new_nets"
  }
  error "eco_route: detailed routing stopped: $message"
}
# The router's result is kept before it is judged, so that a failed judgement can be read. (Up
# to trial F7a the judgement came first, and F7a's route, left with one violation, was lost.)
write_db $::env(RESULTS_DIR)/${eco_stem}_routed.odb
if {![file exists $drc_report]} {
  error "eco_route: the router wrote no report ($drc_report)"
}
set report [open $drc_report]
set violations [regexp -all -line {^\s*violation type:} [read $report]]
close $report
puts "eco: $violations router violations after detailed routing"
if {$violations > 0} {
  error "eco_route: detailed routing left $violations violations ($drc_report)"
}
check_antennas -report_file $::env(REPORTS_DIR)/${eco_stem}_antennas.log
if {![design_is_routed -verbose]} {
  error "eco_route: the design has unrouted nets"
}

# Fill and write back
filler_placement $::env(FILL_CELLS)
check_placement
global_connect

write_db $::env(RESULTS_DIR)/5_route.odb.tmp
file rename -force $::env(RESULTS_DIR)/5_route.odb.tmp $::env(RESULTS_DIR)/5_route.odb
set marker [open $::env(ECO_DONE_FILE) w]
puts $marker "routed the ECO: [dict size $touched] nets, $violations violations"
close $marker
