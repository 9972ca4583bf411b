# ECO stage: legalize and route what the repair sessions changed, then fill

source $::env(SCRIPTS_DIR)/util.tcl
# ECO_STEM names this pass's files (5_4_eco for the first pass, 5_5_eco for the second).
set eco_stem [expr {[info exists ::env(ECO_STEM)] ? $::env(ECO_STEM) : "5_4_eco"}]
file delete -force $::env(ECO_DONE_FILE)
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/${eco_stem}.odb
set block [ord::get_db_block]
source $::env(PRE_GLOBAL_ROUTE_TCL)

# Changes against the routed database
source [file join [file dirname [info script]] eco_changes.tcl]
lassign [eco_read_record $::env(RESULTS_DIR)/${eco_stem}_before.txt] cells_before nets_before

set new_cells {}
set resized_cells {}
set kept_cells {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [$inst getMaster]
  if {[$master isFiller]} {
    continue
  }
  if {![dict exists $cells_before $name]} {
    lappend new_cells $inst
  } elseif {[lindex [dict get $cells_before $name] 0] ne [$master getName]} {
    lappend resized_cells $inst
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    lappend kept_cells $inst
  }
}
puts "eco: [llength $new_cells] new cells, [llength $resized_cells] resized,\
  [expr {[dict size $cells_before] - [llength [$block getInsts]] + [llength $new_cells]}] removed"

set reroute_all [expr {[info exists ::env(ECO_REROUTE_ALL)] && $::env(ECO_REROUTE_ALL)}]
# Route of every net on kept guides (ECO_KEEP_GUIDES): the incremental global route gives the
# changed nets new guides, every other net keeps the guides of the flow's own global route, and
# then every net loses its wires, so that the detailed router routes the whole block from those
# guides as the flow's route stage did. On F6 the route of every net after a new global route
# (ECO_REROUTE_ALL) lengthened nets that the ECO had not changed, with the congestion of its new
# cells: the loop-filter nets net12347 and net12354 from 115.8 and 133.2 um to 188.5 and
# 207.2 um, whose far loads then read 395 ps of slew and -79.6 ps of setup at sign-off.
set keep_guides [expr {[info exists ::env(ECO_KEEP_GUIDES)] && $::env(ECO_KEEP_GUIDES)}]
if {$reroute_all && $keep_guides} {
  error "eco_route: ECO_REROUTE_ALL and ECO_KEEP_GUIDES exclude each other"
}
# ECO_NEW_GUIDES=global (with kept guides): the changed nets take their guides from a full global
# route of the repaired block, and every other net gets its recorded guides back, in place of the
# incremental global route, which wrote no guide for the 450 nets that F6's sessions made (F6c
# gave them boxes on M1 to M4, and their far loads read up to 404 ps of slew).
set global_guides [expr {$keep_guides && [info exists ::env(ECO_NEW_GUIDES)] && $::env(ECO_NEW_GUIDES) eq "global"}]
set incremental_grt [expr {!$reroute_all && !$global_guides}]

# Legalization of new and resized cells
# Guides come from the database, so the incremental route starts from the global route.
if {$incremental_grt} {
  grt::have_routes
  global_route -start_incremental
}
foreach inst $kept_cells {
  $inst setPlacementStatus LOCKED
}
detailed_placement
foreach inst $kept_cells {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Nets to route again
set touched [dict create]
foreach name [eco_changed_nets $block $nets_before] {
  set net [$block findNet $name]
  if {$net ne "NULL"} {
    dict set touched $name $net
  }
}
foreach inst [concat $new_cells $resized_cells] {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}

# Signal nets of the cells beside a new or resized cell are routed again too. On F5b the router
# stopped twice with DRT-1231 on a scan-enable pin of a register next to a new cell, on a net
# that the ECO had not changed; with its wires destroyed the pin was reached. Clock nets are
# kept, so that the tree's wires stay as extracted.
proc eco_neighbour_nets {block cells margin_um} {
  set dbu [$block getDbUnitsPerMicron]
  set margin [expr {round($margin_um * $dbu)}]
  set bucket [expr {5 * $dbu}]
  set grid [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isFiller] || [[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    for {set bx [expr {[$box xMin] / $bucket}]} {$bx <= [$box xMax] / $bucket} {incr bx} {
      dict lappend grid "$bx [$box yMin]" $inst
    }
  }
  set nets [dict create]
  foreach cell $cells {
    set box [$cell getBBox]
    set x0 [expr {[$box xMin] - $margin}]
    set x1 [expr {[$box xMax] + $margin}]
    for {set bx [expr {$x0 / $bucket}]} {$bx <= $x1 / $bucket} {incr bx} {
      if {![dict exists $grid "$bx [$box yMin]"]} {
        continue
      }
      foreach inst [dict get $grid "$bx [$box yMin]"] {
        set other [$inst getBBox]
        if {[$other xMax] < $x0 || [$other xMin] > $x1} {
          continue
        }
        foreach iterm [$inst getITerms] {
          set net [$iterm getNet]
          if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ne "CLOCK"} {
            dict set nets [$net getName] $net
          }
        }
      }
    }
  }
  return $nets
}
# With kept guides every wire is routed again anyway, so only the changed nets get new guides.
if {$keep_guides} {
  set neighbours [dict create]
} else {
  set neighbours [eco_neighbour_nets $block [concat $new_cells $resized_cells] $::env(MYEIK_ECO_NEIGHBOUR_MARGIN)]
}
set added 0
dict for {name net} $neighbours {
  if {![dict exists $touched $name]} {
    dict set touched $name $net
    incr added
  }
}
puts "eco: $added more nets of cells within $::env(MYEIK_ECO_NEIGHBOUR_MARGIN) um of a new or resized cell in its row"

# Nets whose pins had no access point in an earlier attempt (see below) are routed again too.
set blocked_before {}
if {[info exists ::env(ECO_BLOCKED)] && [file exists $::env(ECO_BLOCKED)]} {
  set channel [open $::env(ECO_BLOCKED)]
  set blocked_before [split [string trim [read $channel]] "\n"]
  close $channel
  foreach name $blocked_before {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "eco_route: net $name of $::env(ECO_BLOCKED) is not in the database"
    }
    dict set touched $name $net
  }
  puts "eco: [llength $blocked_before] nets added from earlier attempts: $blocked_before"
}

# Route of every net (ECO_REROUTE_ALL): every net loses its wires and the block is routed
# globally and in detail again, as in the flow's own route stages. The incremental global route
# does not serve here: on F6 it left the 450 nets that the repair sessions had made without guides
# in the database, where the detailed router reads them, and the router then left those nets
# without wires (design_is_routed failed after 68 min with no router violation). The incremental
# router also met DRT-1231 on F5 and F5b (MYEIK_ECO_ROUTE_MODES in the Makefile).
if {$reroute_all} {
  set destroyed 0
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr destroyed
    }
  }
  puts "eco: every net routed again: $destroyed nets lost their wires"
  global_route -congestion_iterations 30 -allow_congestion -verbose \
    -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt
}

if {$global_guides} {
  set kept [dict create]
  foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $touched [$net getName]]} {
      continue
    }
    set guides {}
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      lappend guides [list [$guide getLayer] [$guide getViaLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
        [$guide isCongested] [$guide isConnectedToTerm] [$guide isJumper]]
    }
    if {[llength $guides]} {
      dict set kept [$net getName] $guides
    }
  }
  set destroyed 0
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr destroyed
    }
  }
  global_route -congestion_iterations 30 -allow_congestion -verbose \
    -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt
  dict for {name guides} $kept {
    set net [$block findNet $name]
    $net clearGuides
    foreach item $guides {
      lassign $item layer via_layer x0 y0 x1 y1 congested to_term jumper
      set guide [odb::dbGuide_create $net $layer $via_layer [odb::new_Rect $x0 $y0 $x1 $y1] $congested]
      $guide setIsConnectedToTerm $to_term
      $guide setIsJumper $jumper
    }
  }
  puts "eco: every net routed again on its guides: $destroyed nets lost their wires, [dict size $kept]\
    unchanged nets got their recorded guides back after a full global route"
}

# The changes come from other sessions, so the incremental router has not seen them. Taking
# one pin off each touched net and putting it back marks the net for rerouting.
if {$incremental_grt} {
  dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    set iterm [lindex [$net getITerms] 0]
    if {$iterm ne ""} {
      $iterm disconnect
      $iterm connect $net
    }
  }
  puts "eco: [dict size $touched] nets to route again"

  # On F3's database an incremental route of a few repaired nets ended with GRT-0116
  # (congestion), so any overflow is left to the detailed router, whose violations stop the stage.
  global_route -end_incremental -allow_congestion -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt
}
if {$keep_guides && !$global_guides} {
  set destroyed 0
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr destroyed
    }
  }
  puts "eco: every net routed again on its guides: $destroyed nets lost their wires"
}

# The detailed router reads its guides from the database: a net of two pins or more without one
# would stay without wires.
set unguided {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [llength [$net getGuides]] == 0} {
    lappend unguided [$net getName]
  }
}
# After the incremental global route, nets that it has not written back get guides of their own
# (F6's database in the second pass: 227 of 2,961 rerouted nets had none): a box over the net's
# pins, widened by one global-routing cell (0.57 um) on each side and snapped to that grid, on
# M1 to M4, which the detailed router connects through their overlap. The route of every net
# writes every guide itself, so there a missing guide stops the stage.
proc eco_net_box {net} {
  set x0 {}
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    lappend x0 [$box xMin]; lappend y0 [$box yMin]; lappend x1 [$box xMax]; lappend y1 [$box yMax]
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend x0 [$box xMin]; lappend y0 [$box yMin]; lappend x1 [$box xMax]; lappend y1 [$box yMax]
  }
  return [list [tcl::mathfunc::min {*}$x0] [tcl::mathfunc::min {*}$y0] \
    [tcl::mathfunc::max {*}$x1] [tcl::mathfunc::max {*}$y1]]
}
if {[llength $unguided] && $incremental_grt} {
  set tech [ord::get_db_tech]
  set die [$block getDieArea]
  set gcell 570
  set shown 0
  foreach name $unguided {
    set net [$block findNet $name]
    lassign [eco_net_box $net] x0 y0 x1 y1
    if {$shown < 10} {
      puts "eco: no guide on $name ([llength [$net getITerms]] pins, box\
        [expr {($x1 - $x0) / 1000.0}] x [expr {($y1 - $y0) / 1000.0}] um,\
        [expr {[dict exists $touched $name] ? "rerouted" : "not rerouted"}])"
      incr shown
    }
    set x0 [expr {max([$die xMin], ($x0 / $gcell - 1) * $gcell)}]
    set y0 [expr {max([$die yMin], ($y0 / $gcell - 1) * $gcell)}]
    set x1 [expr {min([$die xMax], ($x1 / $gcell + 2) * $gcell)}]
    set y1 [expr {min([$die yMax], ($y1 / $gcell + 2) * $gcell)}]
    foreach layer_name {M1 M2 M3 M4} {
      set layer [$tech findLayer $layer_name]
      odb::dbGuide_create $net $layer $layer [odb::new_Rect $x0 $y0 $x1 $y1] 0
    }
  }
  puts "eco: [llength $unguided] nets without a guide after the incremental global route got boxes over their pins"
  set still {}
  foreach name $unguided {
    if {[llength [[$block findNet $name] getGuides]] == 0} {
      lappend still $name
    }
  }
  set unguided $still
}
if {[llength $unguided]} {
  error "eco_route: [llength $unguided] nets have no guide in the database: [lrange $unguided 0 19]"
}

# Changed nets with a new guide on M1 to M4 in a global-routing cell that a macro partly covers
# also get a box over their pins on every routing layer up to MAX_ROUTING_LAYER, as in
# eco_route_fix.tcl. The incremental global route led F7a's net _004793_ up an M3 column that
# bank 7 covers but for 0.15 um, and the route ended there with one M2 spacing violation
# against the bank; the box lets the router pass over the bank above M4.
if {$incremental_grt && (![info exists ::env(MYEIK_ECO_EDGE_BOXES)] || $::env(MYEIK_ECO_EDGE_BOXES))} {
  set tech [ord::get_db_tech]
  set die [$block getDieArea]
  set gcell 570
  set top_level [[$tech findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]
  set box_layers {}
  foreach layer [$tech getLayers] {
    if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] >= 1 && [$layer getRoutingLevel] <= $top_level} {
      lappend box_layers $layer
    }
  }
  set macro_boxes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macro_boxes [$inst getBBox]
    }
  }
  set edge_nets 0
  dict for {name net} $touched {
    set at_edge 0
    foreach guide [$net getGuides] {
      if {[[$guide getLayer] getRoutingLevel] > 4} {
        continue
      }
      set rect [$guide getBox]
      foreach macro $macro_boxes {
        if {[$rect xMax] > [$macro xMin] && [$rect xMin] < [$macro xMax]
            && [$rect yMax] > [$macro yMin] && [$rect yMin] < [$macro yMax]} {
          set at_edge 1
          break
        }
      }
      if {$at_edge} {
        break
      }
    }
    if {!$at_edge || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
      continue
    }
    lassign [eco_net_box $net] x0 y0 x1 y1
    set x0 [expr {max([$die xMin], ($x0 / $gcell - 1) * $gcell)}]
    set y0 [expr {max([$die yMin], ($y0 / $gcell - 1) * $gcell)}]
    set x1 [expr {min([$die xMax], ($x1 / $gcell + 2) * $gcell)}]
    set y1 [expr {min([$die yMax], ($y1 / $gcell + 2) * $gcell)}]
    foreach layer $box_layers {
      odb::dbGuide_create $net $layer $layer [odb::new_Rect $x0 $y0 $x1 $y1] 0
    }
    incr edge_nets
  }
  puts "eco: $edge_nets changed nets with a guide beside a macro got boxes over their pins on\
    [llength $box_layers] layers"
}
puts "eco: every net of two pins or more has guides in the database"

# Detailed routing, its judgement, fill and write-back (shared with eco_route_fix.tcl)
source [file join [file dirname [info script]] eco_route_tail.tcl]
