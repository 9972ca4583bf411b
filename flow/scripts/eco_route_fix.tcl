# ECO stage: repair of the few violations that a detailed route of the ECO left behind.
#
# The route of every net on kept guides can end with a handful of violations that the router's
# later iterations do not clear: trial F7a (the ECO stage of b64ffa4 on F7's routed database)
# ended with one M2 spacing violation beside an SRAM of bank 7, from the sixth iteration to the
# fifteenth. This session reads the router's result (<stem>_routed.odb, written before the
# judgement), takes the nets that the router's report names and the signal nets of every cell
# within MYEIK_ECO_FIX_WINDOW um of a violation, destroys their wires and routes them again in
# an incremental detailed route, in which every other net keeps its wires. Its judgement, fill
# and write-back are those of eco_route.tcl (eco_route_tail.tcl).
#
# ECO_FIX_REPORT names the report that the failed attempt wrote (the Makefile copies it, since the
# route below writes its own under the same name).

source $::env(SCRIPTS_DIR)/util.tcl
set eco_stem [expr {[info exists ::env(ECO_STEM)] ? $::env(ECO_STEM) : "5_4_eco"}]
file delete -force $::env(ECO_DONE_FILE)
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/${eco_stem}_routed.odb
set block [ord::get_db_block]
source $::env(PRE_GLOBAL_ROUTE_TCL)
set dbu [$block getDbUnitsPerMicron]

# The violations of the failed attempt: the nets named in each 'srcs:' line and each bbox
if {![file exists $::env(ECO_FIX_REPORT)]} {
  error "eco_route_fix: no report of the failed attempt ($::env(ECO_FIX_REPORT))"
}
set channel [open $::env(ECO_FIX_REPORT)]
set lines [split [read $channel] "\n"]
close $channel
set violations 0
set boxes {}
set touched [dict create]
set unparsed {}
foreach line $lines {
  set line [string trim $line]
  if {$line eq ""} {
    continue
  }
  if {[regexp {^violation type:} $line]} {
    incr violations
  } elseif {[regexp {^srcs:(.*)$} $line -> sources]} {
    # Names keep their backslashes (u_core.x\[3\]), so the line is split, not read as a list.
    foreach token [regexp -all -inline {\S+} $sources] {
      if {[regexp {^net:(.+)$} $token -> name]} {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
          error "eco_route_fix: net $name of the report is not in the database"
        }
        if {![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
          dict set touched $name $net
        }
      }
    }
  } elseif {[regexp {^bbox = \(\s*([-0-9.]+),\s*([-0-9.]+)\s*\) - \(\s*([-0-9.]+),\s*([-0-9.]+)\s*\) on Layer (\S+)$} \
      $line -> x0 y0 x1 y1 layer]} {
    lappend boxes [list $x0 $y0 $x1 $y1 $layer]
  } else {
    lappend unparsed $line
  }
}
if {[llength $unparsed]} {
  error "eco_route_fix: [llength $unparsed] lines of the report not understood, the first: [lindex $unparsed 0]"
}
if {$violations == 0 || [llength $boxes] != $violations} {
  error "eco_route_fix: the report gives $violations violations and [llength $boxes] boxes"
}
if {$violations > $::env(MYEIK_ECO_FIX_LIMIT)} {
  error "eco_route_fix: $violations violations, more than MYEIK_ECO_FIX_LIMIT ($::env(MYEIK_ECO_FIX_LIMIT))"
}
puts "eco_fix: $violations violations in the report of the failed attempt, [dict size $touched] signal nets named"

# Signal nets of the cells within the window of each violation, so that the router has room to
# move: clock nets stay as the tree was extracted unless the report names them, and nets of more
# than MYEIK_ECO_FIX_PINS pins keep their wires. In trial F7b's first repair sessions the window's
# nets included three scan-enable nets of 31 to 54 pins, which one violation beside a bank does not
# call for; routed again across the die, they left 194 and 228 violations after the router's first
# iteration.
set window [expr {round($::env(MYEIK_ECO_FIX_WINDOW) * $dbu)}]
set named [dict size $touched]
foreach box $boxes {
  lassign $box x0 y0 x1 y1 layer
  set wx0 [expr {round($x0 * $dbu) - $window}]
  set wy0 [expr {round($y0 * $dbu) - $window}]
  set wx1 [expr {round($x1 * $dbu) + $window}]
  set wy1 [expr {round($y1 * $dbu) + $window}]
  set cells {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isFiller] || [$master isBlock]} {
      continue
    }
    set b [$inst getBBox]
    if {[$b xMax] < $wx0 || [$b xMin] > $wx1 || [$b yMax] < $wy0 || [$b yMin] > $wy1} {
      continue
    }
    lappend cells [$inst getName]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND CLOCK}
          && [llength [$net getITerms]] + [llength [$net getBTerms]] <= $::env(MYEIK_ECO_FIX_PINS)} {
        dict set touched [$net getName] $net
      }
    }
  }
  puts "eco_fix: violation at ($x0, $y0) on $layer: [llength $cells] cells within\
    $::env(MYEIK_ECO_FIX_WINDOW) um: [lrange $cells 0 9]"
}
puts "eco_fix: [expr {[dict size $touched] - $named}] more nets of at most $::env(MYEIK_ECO_FIX_PINS) pins of cells beside the violations"

# Nets whose pins had no access point in an earlier fix attempt
set blocked_before {}
if {[info exists ::env(ECO_BLOCKED)] && [file exists $::env(ECO_BLOCKED)]} {
  set channel [open $::env(ECO_BLOCKED)]
  set blocked_before [split [string trim [read $channel]] "\n"]
  close $channel
  foreach name $blocked_before {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "eco_route_fix: net $name of $::env(ECO_BLOCKED) is not in the database"
    }
    dict set touched $name $net
  }
  puts "eco_fix: [llength $blocked_before] nets added from earlier attempts: $blocked_before"
}

# The nets that the report names get a box over their pins as a further guide, on M1 and every
# routing layer up to MAX_ROUTING_LAYER, widened by one global-routing cell (0.57 um) on each side
# and snapped to that grid, beside the guides of their global route. F7a's violating net _004793_
# had a guide up an M3 column of global-routing cells (151.62 to 152.19 um) that bank 7 covers up
# to 152.044 um, so its M3 wire had 0.15 um beside the bank's obstruction, and its M2 stub ran
# into the bank's spacing; the box lets the router leave that column and pass over the bank above
# M4, which the SRAMs do not block.
set tech [ord::get_db_tech]
set top_level [[$tech findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]
set guide_layers {}
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] >= 1 && [$layer getRoutingLevel] <= $top_level} {
    lappend guide_layers $layer
  }
}
set die [$block getDieArea]
set gcell 570
foreach name [lrange [dict keys $touched] 0 [expr {$named - 1}]] {
  set net [dict get $touched $name]
  set x0 {}; set y0 {}; set x1 {}; set y1 {}
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    lappend x0 [$box xMin]; lappend y0 [$box yMin]; lappend x1 [$box xMax]; lappend y1 [$box yMax]
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend x0 [$box xMin]; lappend y0 [$box yMin]; lappend x1 [$box xMax]; lappend y1 [$box yMax]
  }
  set bx0 [expr {max([$die xMin], ([tcl::mathfunc::min {*}$x0] / $gcell - 1) * $gcell)}]
  set by0 [expr {max([$die yMin], ([tcl::mathfunc::min {*}$y0] / $gcell - 1) * $gcell)}]
  set bx1 [expr {min([$die xMax], ([tcl::mathfunc::max {*}$x1] / $gcell + 2) * $gcell)}]
  set by1 [expr {min([$die yMax], ([tcl::mathfunc::max {*}$y1] / $gcell + 2) * $gcell)}]
  foreach layer $guide_layers {
    odb::dbGuide_create $net $layer $layer [odb::new_Rect $bx0 $by0 $bx1 $by1] 0
  }
  puts "eco_fix: $name gets a box ([expr {$bx0 / 1000.0}], [expr {$by0 / 1000.0}]) - ([expr {$bx1 / 1000.0}],\
    [expr {$by1 / 1000.0}]) on [llength $guide_layers] layers beside its [llength [$net getGuides]] guides"
}

# Every other net keeps its wires, so the detailed route below is incremental.
dict for {name net} $touched {
  if {[llength [$net getGuides]] == 0} {
    error "eco_route_fix: net $name has no guide in the database"
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco_fix: [dict size $touched] nets lost their wires: [lrange [dict keys $touched] 0 19]"

source [file join [file dirname [info script]] eco_route_tail.tcl]
