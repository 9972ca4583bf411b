# Scan outputs held at 0 outside shift, run by the Makefile on 5_1_grt.odb after the fast-corner
# hold repair (with incremental global routing). It writes the database back in place and
# leaves SCAN_GATE_DONE behind only when it got to the end.
#
# The RTL ties scan_out low, and the interface gives it as 0 while scan_en is 0. Once the chains
# are stitched, each scan_out follows its chain's last register, so in functional mode the
# block's outputs toggled and the testbench's check of that port failed on release run F1's final
# netlist ("scan_out 3378 outside scan mode"). An AND gate with scan_en ahead of each scan_out
# port keeps the port at 0 outside shift; in shift mode it passes the chain.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_1_grt.odb 5_1_grt.sdc
file delete -force $::env(SCAN_GATE_DONE)

set block [ord::get_db_block]
set gate_master [[ord::get_db] findMaster AND2x2_ASAP7_75t_R]
if {$gate_master eq "NULL"} {
  error "scan_out_gate: no AND2x2_ASAP7_75t_R in the libraries"
}

# scan_en as it leaves its input buffer
set enable_port [$block findBTerm scan_en]
if {$enable_port eq "NULL"} {
  error "scan_out_gate: no scan_en port"
}
set enable_net [$enable_port getNet]
set enable_buffered ""
foreach iterm [$enable_net getITerms] {
  if {[$iterm isInputSignal]} {
    set buffer [$iterm getInst]
    foreach out [$buffer getITerms] {
      if {[$out isOutputSignal]} {
        set enable_buffered [$out getNet]
      }
    }
  }
}
if {$enable_buffered eq "" || $enable_buffered eq "NULL" || [llength [$enable_net getITerms]] != 1} {
  error "scan_out_gate: scan_en does not enter through one input buffer"
}
puts "scan_out_gate: scan_en enters through [[lindex [$enable_net getITerms] 0] getInst] onto [$enable_buffered getName]"

source $::env(PRE_GLOBAL_ROUTE_TCL)
global_route -start_incremental

set gated 0
foreach port [$block getBTerms] {
  set name [$port getName]
  if {![regexp {^scan_out\[([0-9]+)\]$} $name -> index]} {
    continue
  }
  set gate_name "scan_out_gate_$index"
  if {[$block findInst $gate_name] ne "NULL"} {
    puts "scan_out_gate: $name already gated"
    continue
  }
  set port_net [$port getNet]
  set drivers {}
  foreach iterm [$port_net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers $iterm
    }
  }
  if {[llength $drivers] != 1 || [llength [$port_net getITerms]] != 1} {
    error "scan_out_gate: $name is not driven by one cell alone"
  }
  set driver [lindex $drivers 0]
  set driver_inst [$driver getInst]

  # driver -> new net -> AND2 (A), scan_en -> AND2 (B), AND2 -> port net
  set chain_net [odb::dbNet_create $block "scan_out_chain_$index"]
  $driver disconnect
  $driver connect $chain_net
  set gate [odb::dbInst_create $block $gate_master $gate_name]
  set location [$driver_inst getLocation]
  $gate setLocation [lindex $location 0] [lindex $location 1]
  $gate setPlacementStatus PLACED
  [$gate findITerm A] connect $chain_net
  [$gate findITerm B] connect $enable_buffered
  [$gate findITerm Y] connect $port_net
  incr gated
  puts "scan_out_gate: $name now AND of [$driver_inst getName] and scan_en"
}
if {$gated != 16} {
  error "scan_out_gate: gated $gated scan outputs, expected 16"
}

global_connect
detailed_placement
check_placement -verbose
global_route -end_incremental \
  -congestion_report_file $::env(REPORTS_DIR)/congestion_scan_out_gate.rpt

set out $::env(RESULTS_DIR)/5_1_grt.odb
write_db $out.tmp
file rename -force $out.tmp $out
set f [open $::env(SCAN_GATE_DONE) w]
puts $f "gated $gated scan outputs with scan_en"
close $f
