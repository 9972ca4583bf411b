# Supply connectivity of the floorplan: every macro and tap must reach the M7 supply pins
# Usage: GRID_DB=<floorplan odb> [GRID_BREAK=1] openroad -exit -no_splash scripts/grid_check.tcl

read_db $::env(GRID_DB)
set block [ord::get_db_block]

# Bad case: every VDD strap and via over one bank goes, so its M4 supply pins float
if {[info exists ::env(GRID_BREAK)] && $::env(GRID_BREAK) ne "0"} {
  set banks [lsort [lmap inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeram_256x64"} continue
    $inst getName
  }]]
  set bank [$block findInst [lindex $banks 0]]
  set box [$bank getBBox]
  set removed 0
  foreach swire [[$block findNet VDD] getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox xMax] <= [$box xMin] || [$sbox xMin] >= [$box xMax]
          || [$sbox yMax] <= [$box yMin] || [$sbox yMin] >= [$box yMax]} continue
      odb::dbSBox_destroy $sbox
      incr removed
    }
  }
  if {$removed == 0} {
    puts "GRID: no VDD shape over [$bank getName] to remove"
    exit 2
  }
  puts "GRID: removed $removed VDD shapes over [$bank getName]"
}

# Cells are not yet placed on the floorplan, so only macros, taps and the grid count.
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning
puts "GRID PASS: VDD and VSS connected"
