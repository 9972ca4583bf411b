# OpenROAD-flow-scripts settings for myeik_ibc on asap7

export DESIGN_NAME = myeik_ibc
export PLATFORM = asap7

FLOW_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
HOOKS = $(FLOW_DIR)/scripts

# Sources
# The RTL list is design.json's, unless RTL_FILES names another.
RTL_FILES ?= $(shell $(PYTHON_EXE) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
export VERILOG_FILES = $(RTL_FILES)
export SDC_FILE = $(FLOW_DIR)/myeik_ibc.sdc
export MYEIK_SDC = $(FLOW_DIR)/myeik_ibc.sdc

# The functional SDC holds scan_en at 0 except in this flow, which must buffer it and repair
# hold on the shift paths.
export FLOW_SCAN_EN_FREE = 1

# Macros
# Both SRAMs have typical views only, read at every corner.
MACRO_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
export ADDITIONAL_LIBS = $(MACRO_LIBS)
export GDS_ALLOW_EMPTY = fake.*

# Corners
# The flow's sessions load the slow corner alone: with both loaded, a divided clock takes the
# other corner's latency up to its gate (scripts/hold_fast.tcl gives the figures). Hold is
# repaired at the fast corner alone by scripts/hold_fast.tcl, which the Makefile runs with
# CORNERS=fast after the tree and after global routing.
export CORNER = WC
export CORNERS = slow
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(MACRO_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(MACRO_LIBS)
export LAYER_PARASITICS_FILE = $(HOOKS)/parasitics.tcl

# Synthesis
# LVT first gives the flops and clock buffers. The kit's adder map and ABC inside synth give
# slower logic at this period, so both are off.
export ASAP7_USE_VT = LVT RVT SLVT
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export ABC_CLOCK_PERIOD_IN_PS = 1000

# Registers that share an enable get one clock gate, which takes their enable muxes away
# (112,760 cells without it, 72,078 with it).
export SYNTH_SCRIPT = $(HOOKS)/synth.tcl

# Yosys's own reader stops at assignment patterns into structs; slang reads the RTL as written.
export SYNTH_HDL_FRONTEND = slang

# The write buffer (two blocks of 3,072 bits) and the FIFOs are flop arrays by design.
export SYNTH_MEMORY_MAX_BITS = 8192

# Floorplan
# The outline is fixed at RTL freeze: a 1.6:1 core that the synthesized netlist fills to 54% of
# cells and macros (19,427 um2 in 240.084 x 149.85 um: 4,446 sites by 555 rows), with margins of
# 2.16 and 2.198 um at the sides, 1.35 below and 1.475 above. It is written out so that the
# feed points of the power sources and the pin regions stay where they are;
# scripts/utilization.py checks that the netlist still fills it to 54%.
export DIE_AREA = 0 0 244.442 152.675
export CORE_AREA = 2.16 1.35 242.244 151.2
export POST_FLOORPLAN_TCL = $(HOOKS)/scan_flops.tcl
export MACRO_PLACEMENT_TCL = $(HOOKS)/macros.tcl
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08
export PDN_TCL = $(HOOKS)/pdn.tcl

# Placement
# Cells fill 46% of the area that the macros leave free at placement and 54% after repair.
# At a target density of 0.60, release run F1 left the core's edges empty and packed 140 of
# 300 bins of 10 um to 60-79% after global-route repair, where detailed routing broke down
# (72,903 violations in the first iteration, M2 to M4). A target just above the mean spreads
# the cells over the whole free area.
export PLACE_DENSITY = 0.50
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(HOOKS)/scan_chains.tcl
# The loop-filter port registers go beside their pins once global placement is done.
export POST_GLOBAL_PLACE_TCL = $(HOOKS)/port_registers.tcl
export PRE_IO_PLACEMENT_TCL = $(HOOKS)/pins.tcl
export PLACE_PINS_ARGS = -min_distance 1 -min_distance_in_tracks
export POST_DETAIL_PLACE_TCL = $(HOOKS)/supply_check.tcl

# Clock tree
# clock_prep.tcl clones each enable clock gate next to its registers, puts a root buffer at the
# clk_core pin and takes the SRAM clock pins, the divider gates and the ring mux's test input off
# the tree. The tree is then built on the root nets only, so a clone drives its registers
# directly, and clock_attach.tcl (from post_cts.tcl) joins the rest where each lands on the core
# registers' mean arrival. The SLVT buffers have a third less delay per stage than BUFx24 in LVT.
export PRE_CTS_TCL = $(HOOKS)/clock_prep.tcl
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -no_insertion_delay \
  -buf_list {BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL} -root_buf BUFx16f_ASAP7_75t_SL \
  -sink_clustering_size 16 -sink_clustering_max_diameter 25 \
  -clk_nets {clk_core_root clk_mem clk_cmd clk_ring_node}
# Clusters of at most 16 registers within 20 um behind an ICGx5 clone: with 32 within 40 um
# behind an ICGx4, release run F3 had 100 ps of clock slew at TT on 115 write-buffer pins and
# the gated registers arrived 43 ps after the ungated ones on average (runs/r11).
export MYEIK_CLUSTER_SINKS = 16
export MYEIK_CLUSTER_SPAN = 20
export MYEIK_CLONE_CELL = ICGx5_ASAP7_75t_SL
# Port budgets follow the built tree, so the SDC is read again after CTS before any repair.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(HOOKS)/post_cts.tcl
# The flow clears its own variables outside their stages, so post_cts.tcl reads the platform's
# tie-low cell and tie separation under names of this project's own.
export MYEIK_TIELO = $(TIELO_CELL_AND_PORT)
export MYEIK_TIE_SEPARATION = $(TIE_SEPARATION)
# Every stage's metrics report times paths through the clock mux and gates for minutes; the
# stage reports and signoff give the figures.
export SKIP_REPORT_METRICS = 1
# Nets named like an instance lose their parasitics in a SPEF reader, so the final stage names
# them apart before it writes the database, netlist and SPEF (scripts/final_names.tcl).
export PRE_FINAL_REPORT_TCL = $(HOOKS)/final_names.tcl
export HOLD_SLACK_MARGIN = 15

# Routing
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
# The platform's 25% reserve stays for placement; global routing takes 15% (see the hook).
export PRE_GLOBAL_ROUTE_TCL = $(HOOKS)/fastroute.tcl
# Detailed routing stops by itself once no violation is left, and after its iteration 15 at the
# latest (the platform allows 64). In release runs F1 and F2 it did not converge (F2: 86,022
# violations after the first iteration, 19,180 after the third, each 35 to 55 minutes on twelve
# threads), because the scan chains pulled the placement apart and global routing put half of
# the layers' capacity to use (runs/r08). With the chains mended, F3's global route uses 27%.
export DETAILED_ROUTE_END_ITERATION = 15

# ECO on the routed database (flow/scripts/eco_*.tcl)
# Signoff also times the typical corner, so hold is checked and repaired there too.
export MYEIK_TYP_LIB_FILES = $(TC_NLDM_LIB_FILES) $(MACRO_LIBS)
# Rerouted nets are only estimated during the repair, so slew and capacitance keep a 10% margin
# against the Liberty limits.
export MYEIK_ECO_SLEW_MARGIN = 10
export MYEIK_ECO_CAP_MARGIN = 10
# Signal nets of cells within this distance (um, same row) of a new or resized cell are routed
# again in the ECO (eco_route.tcl): on F5b's database 0.3 um takes in both nets whose pins lost
# their access point (DRT-1231): 3,878 more nets than the ECO changed.
export MYEIK_ECO_NEIGHBOUR_MARGIN = 0.3
# Buffer for the nets that stay over their slew limit on extracted wires (eco_repair.tcl)
export MYEIK_ECO_SPLIT_BUFFER = BUFx12f_ASAP7_75t_L
# Changed nets this wide and this slow on their estimate (ps) are split in the first slow session:
# on trial F6c five such scan-enable nets (61 to 105 loads, 149 to 194 ps estimated) read 319 to
# 398 ps extracted, against the limit of 320 (runs/r17).
export MYEIK_ECO_WIDE_LOADS = 48
export MYEIK_ECO_WIDE_SLEW = 140
# Nets of MYEIK_ECO_NEAR_LOADS loads or more (in the Makefile, with the reason for 24) with a load
# at this slew (ps) or more are split in the hold sessions too, changed or not: on F7 one such net
# read 273 ps at FF before the ECO's route and 332 ps after it (runs/r18), so 80% of the limit.
export MYEIK_ECO_NEAR_SLEW = 256
# Setup slack (ps) that the slow sessions repair to on their estimate. A margin of 30 ps (F7,
# runs/r18) made the repair add buffer stages to lf_ready's tree that counted as a gain on the
# estimate and cost 42 ps once routed and extracted (F7 -66.2 ps, against F6c's -24.8 ps without
# a margin), so the sessions repair to zero and the port registers' clock takes the rest.
export MYEIK_ECO_SETUP_MARGIN = 0
# Port registers whose input paths miss setup get a later clock in the first slow session
# (eco_port_register_skew in eco_repair.tcl): endpoints under MYEIK_ECO_SKEW_SLACK ps whose
# register keeps MYEIK_ECO_SKEW_KEEP ps on its own outputs go behind one buffer per leaf net, the
# slowest of MYEIK_ECO_SKEW_BUFFERS that keeps them at most MYEIK_ECO_SKEW_TARGET ps past the
# mean arrival (sign-off's bar: 50 ps) with a clock slew of MYEIK_ECO_SKEW_SLEW ps at most at SS
# (sign-off's bar: 60 ps at TT).
export MYEIK_ECO_SKEW_BUFFERS = BUFx2_ASAP7_75t_R BUFx3_ASAP7_75t_R BUFx4f_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx6f_ASAP7_75t_SL
export MYEIK_ECO_SKEW_SLACK = 0
export MYEIK_ECO_SKEW_KEEP = 100
export MYEIK_ECO_SKEW_TARGET = 40
export MYEIK_ECO_SKEW_SLEW = 50
# Threshold-voltage swaps after the ECO's route (eco_vt.tcl): cells on paths under
# MYEIK_VT_SETUP_MARGIN ps of setup slack at SS go one step faster, in up to MYEIK_VT_ROUNDS rounds;
# paths under MYEIK_VT_HOLD_MARGIN ps of hold slack at FF and TT take cells one step slower that keep
# MYEIK_VT_HOLD_KEEP ps of setup slack.
export MYEIK_VT_SETUP_MARGIN = 5
export MYEIK_VT_ROUNDS = 4
export MYEIK_VT_HOLD_KEEP = 25
export MYEIK_VT_HOLD_MARGIN = 2
# The ECO's detailed route routes every net (MYEIK_ECO_ROUTE_MODES in the Makefile) with as many
# threads as F5's route stage, which peaked at 34.9 GB with fourteen; nothing else may run beside it.
export MYEIK_ECO_THREADS = 14
# A route attempt of the ECO that ends with at most MYEIK_ECO_FIX_LIMIT violations is repaired in
# place (eco_route_fix.tcl): the nets that the router's report names and the signal nets of every
# cell within MYEIK_ECO_FIX_WINDOW um of a violation that have at most MYEIK_ECO_FIX_PINS pins
# lose their wires and are routed again, every other net keeping its own. Trial F7a's route ended
# with one violation beside an SRAM.
export MYEIK_ECO_FIX_LIMIT = 20
export MYEIK_ECO_FIX_WINDOW = 1.5
export MYEIK_ECO_FIX_PINS = 8
# Clock pins over this slew at TT (ps) make the ECO give each SRAM clock pin on their net a buffer
# of its own (eco_repair.tcl, ECO_CLOCK_SLEW): sign-off's bar is 60 ps, and the changed nets are
# only estimated in that session.
export MYEIK_ECO_CLOCK_SLEW = 55
export MYEIK_ECO_CLOCK_BUFFER = BUFx12f_ASAP7_75t_SL
