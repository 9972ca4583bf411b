# ECO stage: changes against the record of the routed database (5_4_eco_before.txt)

proc eco_net_terms {net} {
  set terms {}
  foreach iterm [$net getITerms] {
    lappend terms "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend terms [$bterm getName]
  }
  return [lsort $terms]
}

proc eco_read_record {path} {
  set cells [dict create]
  set nets [dict create]
  set record [open $path]
  while {[gets $record line] >= 0} {
    if {[lindex $line 0] eq "inst"} {
      dict set cells [lindex $line 1] [lrange $line 2 end]
    } else {
      dict set nets [lindex $line 1] [lrange $line 2 end]
    }
  }
  close $record
  return [list $cells $nets]
}

# Nets that are new, removed or connect other pins than before
proc eco_changed_nets {block nets_before} {
  set changed {}
  set present [dict create]
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set name [$net getName]
    dict set present $name 1
    if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne [eco_net_terms $net]} {
      lappend changed $name
    }
  }
  foreach name [dict keys $nets_before] {
    if {![dict exists $present $name]} {
      lappend changed $name
    }
  }
  return $changed
}

# Copy of the SPEF without the given nets, whose extracted wires no longer match their pins, or
# (keep = 1) with only those nets. Names are compared without escapes, since the SPEF escapes
# brackets and odb may not. Returns the number of nets left out.
proc eco_filter_spef {source_path nets out_path {keep 0}} {
  set skip [dict create]
  foreach name $nets {
    dict set skip [string map {\\ ""} $name] 1
  }
  set names [dict create]
  set in_map 0
  set dropping 0
  set dropped 0
  set in [open $source_path]
  set out [open $out_path w]
  while {[gets $in line] >= 0} {
    if {$dropping} {
      if {[string match {\*END*} $line]} {
        set dropping 0
      }
      continue
    }
    if {$line eq "*NAME_MAP"} {
      set in_map 1
    } elseif {$in_map && [regexp {^(\*[0-9]+) (.*)$} $line -> key name]} {
      dict set names $key $name
    } elseif {[regexp {^\*D_NET (\S+)} $line -> key]} {
      set in_map 0
      set name [expr {[dict exists $names $key] ? [dict get $names $key] : $key}]
      if {[dict exists $skip [string map {\\ ""} $name]] != $keep} {
        set dropping 1
        incr dropped
        continue
      }
    }
    puts $out $line
  }
  close $in
  close $out
  return $dropped
}
