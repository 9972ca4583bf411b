# ECO stage: parasitics and netlist record of the routed database

# ECO_STEM names this pass's files (5_4_eco for the first pass, 5_5_eco for the second).
set eco_stem [expr {[info exists ::env(ECO_STEM)] ? $::env(ECO_STEM) : "5_4_eco"}]
# ECO_SOURCE is the routed database that the pass starts from.
set eco_source [expr {[info exists ::env(ECO_SOURCE)] ? $::env(ECO_SOURCE) : "5_route_pre_eco.odb"}]
read_db $::env(RESULTS_DIR)/$eco_source
set block [ord::get_db_block]
file delete -force $::env(ECO_DONE_FILE)

# Cells and connections before the ECO
set record [open $::env(RESULTS_DIR)/${eco_stem}_before.txt w]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isFiller]} {
    continue
  }
  puts $record [list inst [$inst getName] [$master getName] {*}[$inst getLocation]]
}
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set terms {}
  foreach iterm [$net getITerms] {
    lappend terms "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend terms [$bterm getName]
  }
  puts $record [list net [$net getName] {*}[lsort $terms]]
}
close $record

# Extraction
# This session never writes the database: extract_parasitics reorders the wires it reads, and
# a database written afterwards can then carry shorts (a known OpenROAD problem).
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/${eco_stem}.spef

set marker [open $::env(ECO_DONE_FILE) w]
puts $marker "extracted [llength [$block getNets]] nets"
close $marker
