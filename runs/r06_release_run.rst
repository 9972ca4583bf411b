Release run F1: make signoff from a clean checkout
==================================================

F1 is ``make signoff NUM_CORES=10`` in a fresh clone of the repository. It
was started on ``ed7af4d`` and stopped twice, each time at a stage whose
report showed that the stage could not end well; the fix was committed,
pulled into the same clone, and ``make signoff`` started again, so each
stage ran once to its end with the files of the commit named below.

==============================  ===========  ====================================================
stages                          commit       note
==============================  ===========  ====================================================
synthesis to detailed           ``ed7af4d``  67,018 cells, 19,244 um2 (Yosys); the floorplan reads
placement                                    10,438 um2 of cells and 8,989 um2 of macros, 54.00% of
                                             the 240.084 x 149.85 um core
clock tree (first start, F1a)   ``ed7af4d``  stopped in hold repair, see below
clock tree                      ``2fb8f32``
global route (first start)      ``2fb8f32``  stopped after ten extra iterations, see below
global route (second start)     ``f3966ed``  stopped: the new reserve was set where the floorplan
                                             reads it, not where global routing does
global route, first detailed    ``fefbda4``  stopped in the second iteration, see below
route
detailed route to GDS,          ``8250625``  the same stages again from ``5_1_grt.odb``, with
whole signoff, own checks                    detailed routing capped at its iterations 0 to 2
==============================  ===========  ====================================================

F1a: hold repair after the tree
-------------------------------

The repair after the tree found::

   [INFO RSZ-0046] Found 18546 endpoints with hold violations.
   Iteration | Resized | Buffers | Cloned Gates |   Area   |   WNS   |   TNS   | Endpoint
           0 |       0 |       0 |            0 |    +0.0% | -125.179 | -148744.500 | u_core.u_res_in.fifo[1][85]$_DFFE_PP_/SI

and added one buffer an iteration. Nearly every endpoint was a scan input:
the chains had been stitched by location after the first placement, before
the clock tree, and neighbours on a chain hung on different clock leaves.
``flow/scripts/scan_reorder.tcl`` now stitches the chains again after the
tree, leaf by leaf (21,062 flops on 3,109 leaves). With it the repair found
5,365 endpoints and ended::

   final |       0 |     885 |            0 |    +2.4% | -71.355 | -3265.949 | u_fs_request.c_base_cr[21]$_DFFE_PP_/SI
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.

The setup repair before it ended at -83 ps on the enables of clock gate
clones (``_107616__clone82/ENA``): the gates of the loop-filter output and
skid registers and of the prediction FIFO entries take enables that start
at ``lf_ready`` or cross the whole core, and each clone's enable pin needs
50 to 140 ps of set-up. This stays open (see ``signoff/pending``).

The tree as built, measured by ``scripts/clock_tree.tcl`` on ``4_cts.odb``
with placement parasitics (an estimate)::

   sinks clk_core core 18622 302.5 400.0
   sinks clk_mem mem 797 279.5 399.0
   sinks clk_cmd cmd 1068 285.4 379.2
   sinks clk_ring ring 597 226.4 273.4
   crossing clk_core clk_mem 3075 -82.3 88.0
   crossing clk_mem clk_core 5863 -44.8 89.6

The ring's test clock found no tap within 60 um of its mux at the target
arrival::

   clock_attach: u_clock.u_ring_mux.u_mux on clknet_3_4_0_clk_core_root: tree below 108.0 ps,
   arc 66.1 ps, tap target 178.9 ps, tap 235.6 ps at 56.8 um, off by 70.9 ps

so in shift mode the ring's registers arrive about 70 ps after the core's
mean.

Global route
------------

With the platform's 25% reserve on every layer, global routing still had
1,815 places with an overflow of one track after ten extra iterations
(``congestion-10.rpt``), mostly horizontal, in the channels beside the bank
columns, and each iteration took about two minutes. The reserve is now 15%
(``flow/scripts/fastroute.tcl``). It was first given as FASTROUTE_TCL, which
the flow reads at the floorplan and stores in the database, so the second
start showed the same derated resources and the same overflow; it now comes
from PRE_GLOBAL_ROUTE_TCL.

With 15% held back, global routing ended after 25 extra iterations (36
minutes) with no overflow (congestion-5, -10, -15 and -20 listed 641, 257,
34 and 11 places)::

   [INFO GRT-0096] Final congestion report:
   M2              741071        365533           49.32%             0 /  0 /  0
   M3             1059609        633136           59.75%             0 /  0 /  0
   M4              836930        397836           47.54%             0 /  0 /  0
   M5              909641        422773           46.48%             0 /  0 /  0
   M6              691463        279148           40.37%             0 /  0 /  0
   M7              699261        162910           23.30%             0 /  0 /  0
   Total          4937975       2261336           45.79%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 1518745 um

Repair with global-route parasitics then ended::

   final |      34 |     235 |       80 |      3 |    25 |    +0.0% | -139.182 |   -21268.4 |   -14049.3 |    164 | _107616__clone83/ENA
   [WARNING RSZ-0062] Unable to repair all setup violations.
   [INFO RSZ-0046] Found 1619 endpoints with hold violations.
   ...
   final |       0 |    2741 |            0 |    +0.9% |  15.004 |   0.000 | u_core.g_component[0].u_recon.pred_fifo[5][118]$_DFFE_PP_/SI
   [INFO RSZ-0032] Inserted 2741 hold buffers.

so hold met its 15 ps margin everywhere and setup missed by 139 ps on 164
endpoints. The worst path, read on the tree's database with our own OpenSTA
session (placement parasitics, -82 ps there), runs from ``lf_ready`` (450 ps
after the core's mean arrival, as the specification gives) through its
input buffer, the skid control and a chain of repeaters to the enable pins
of the 24 clones of the skid-register gate along the east edge, whose clock
arrives 64 ps before the registers' mean and which need 54 ps of set-up.
Cloning the gate spread its enable; the remedy is in the RTL (a registered
enable for the skid and output registers), which is frozen, so it is listed
in ``signoff/pending``.

Detailed route (stopped)
------------------------

The database after global route holds 90,299 instances and 23,535 um2, 65%
of the core (54% at the floorplan): the tree's 2,832 gates and 370 buffers,
and hold buffers from both repairs. ``signoff run --early`` on it
(``5_1_grt.odb``) passed lock, placement (taps), sdc, constrained and
exceptions. Detailed routing on ten threads then gave, after its first pass
(54 minutes, 35 GB)::

   [INFO DRT-0199]   Number of violations = 72903.
   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   Short                0   8083    636   4487    121   2351     49    516     36    306      4     28
   eolKeepOut           0  13071      0   5670      0   5569      0    564      0     84      0      6
   Recheck             63   6327      0   5080      0   2212      0    896      0    294      0     46
   Total wire length = 1319759 um.

and 57,102 at 30% of the second pass. At about 50 minutes a pass it could
not end within the session, so the run was stopped there: F1 has no routed
database, no GDS and no whole ``signoff`` run. The violations sit mostly on
M2 to M4 (end-of-line keep-outs and shorts), where the cells are densest. The
next run must lower the density the router sees: fewer hold buffers (most
hold repair was on scan paths between clock leaves, so the leaf skew and the
chain order come first), no scan-enable-free hold repair in the functional
mode for paths that only shift mode times, and cell padding for pin access. Of the 10,319 buffers named ``hold*`` in
``5_1_grt.odb``, followed down their chains by our own odb script, 5,197
end on scan inputs, 120 on SRAM pins and 5,002 on other pins.

Own checks on the global-route database
---------------------------------------

``scripts/clock_tree.tcl`` on ``5_1_grt.odb`` with placement parasitics
(estimates, which the script never passes) failed 14 targets::

   func slow: insertion delay 400.0 ps on clk_core (core branch) at u_core.u_res_in.fifo[2][357]$_DFFE_PP_/CLK, limit 350
   func slow: skew 97.4 ps within clk_core, limit 80
   func slow: skew 119.5 ps within clk_mem, limit 80
   func slow: skew 93.8 ps within clk_cmd, limit 80
   shift slow: skew 154.4 ps within clk_core, limit 80
   func slow: skew 88.0 ps from clk_core to clk_mem (...), limit 80
   func slow: skew 89.6 ps from clk_mem to clk_core (...), limit 80

In shift mode the ring's registers arrive at 266 to 298 ps at FF against
216 to 291 ps for the core's, the late tap above. ``scripts/slvt_share.py``
on the netlist of the same database: 6.75% of cells are SLVT (limit 25%).

Detailed route to GDS, the whole sign-off run and the own checks
----------------------------------------------------------------

``8250625`` caps detailed routing at its iterations 0 to 2
(``DETAILED_ROUTE_END_ITERATION = 2``; the router counts the end iteration
in). ``make signoff NUM_CORES=10`` in the same clone then started again from
``5_1_grt.odb``. The first iteration repeated the figure above exactly
(72,903), and the next two ended at::

   [INFO DRT-0199]   Number of violations = 19108.
   [INFO DRT-0199]   Number of violations = 16377.
   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   CutSpcTbl            0      0      0      0    636      0    257      0     38      0      4      0
   EOL                  0    642      0    475      0    484      0     49      0     15      0      0
   Metal Spacing      231    337      0   2181      0    479      0     45      0     15      0      0
   Short                0    791     60    915     13    726     14     76      1     16      0      1
   eolKeepOut           0   2635      0   1498      0   2278      0    280      0     51      0      0
   5_2_route                       8629          37333 c309dd765bf767746c47

(2 hours 24 minutes and 37 GB for the three iterations.) The flow went on
to fill, the final report and ``6_final.gds``, so F1 has a GDS with these
violations in it. The layout with its wires is ``runs/f1_routed.png``:
signal wires on M7 (red, like the supply straps) run over the bank columns,
where the macros block M1 to M4.

The whole ``signoff run signoff/myeik_ibc.toml --record`` took 35 minutes
and ended::

   SIGNOFF FAIL myeik_ibc (not signed off): 10 passed; failed: equiv, rtl, placement, macros, grid, antenna, corners, parasitics, record; open: gatesim, structure, crossings, routing, power, ir, drc, lvs, slack, clocks, electrical

Every ``failed`` there is a row of ``signoff/pending`` that had been
written before a routed database existed and whose check now passes
("nothing fails under the pending row ...: remove the row"): equivalence,
the RTL comparison, placement, macros, grid, antennas, corners, parasitics
and the record. The open checks, with the figures that ``signoff/pending``
now gives:

===========  =========================================================================
check        F1, whole run on ``6_final``
===========  =========================================================================
gatesim      every run fails on the final netlist: ``scan_out 3378 outside scan
             mode``; all pass on the synthesized netlist
structure    ``axi_arid[4]`` constant, ``axi_rid[4]`` and ``cmd_data[7:0]`` unread
crossings    ``scan_out[15]`` takes a ring register (the end of chain 15)
routing      16,377 violations left by detailed routing
drc          13 rules beyond a stock block's (M4.S.2 348 markers, M4.S.1 216, ...)
lvs          1,003 shorts, where routing left them
power, ir    not computed: the workload run fails on the final netlist
slack        setup -262 ps at SS (897 endpoints, clone enables); shift-mode
             removal -110 ps and hold -26 ps at the ring synchronizers
clocks       port skew 56 ps (limit 50); clock slew 179 ps at TT (limit 60)
electrical   data slew up to 556 ps at SS on 1,298 pins (limit 320)
===========  =========================================================================

``runs/signoff.csv``, written by the run itself (``--record``), holds its figures (setup -0.262 ns, hold
-0.110 ns, 67,004 cells at synthesis, 14,350 um2 of cells, 1.316 m of
wire).

Three causes lie in the flow, not in the routing:

- The stitched chains drive ``scan_out`` in functional mode, where the RTL
  ties it to 0 and the testbench checks that it stays 0. That failed every
  gate-level run, and with it the activity for power and IR drop, and it
  made ``scan_out[15]`` a crossing out of the ring domain. Each
  ``scan_out`` is now the AND of its chain and ``scan_en``
  (``flow/scripts/scan_out_gate.tcl``, r07).
- The clock gate clones share their gate's tie-low test enable
  (``clock_prep.tcl``), so each tie cell that the floorplan had placed for
  one gate reached about 60 SE pins across the die; repair buffered those
  nets as long wires (``wire16771``, a BUFx24, drives 69 SE pins): 506 ps of
  slew. ``post_cts.tcl`` now runs ``repair_tie_fanout`` again before its
  repair, so every SE pin gets its own tie cell; F2's tree was built before
  that change.
- ``axi_arid[4]``, ``axi_rid[4]`` and ``cmd_data[7:0]`` are fixed or
  unread by the specification (16 outstanding reads; reserved command
  bits), and are now listed under ``[[allow]]`` with that reason.

The own checks (``make check-own``) ran on the final layout:
``scripts/clock_tree.tcl`` failed 14 targets (insertion up to 446 ps on
clk_core at SS against 350; skew 140 ps within clk_core, 122 within clk_mem
and 105 within clk_cmd at SS against 80; 164 ps in shift mode; crossings up
to 106 ps against 80; the ring registers in shift mode at 390 to 439 ps at
SS against the core's 306 to 446), and wrote the crossing table
(``build/own/crossings.rst``: worst setup -47 ps from clk_core to clk_mem
and -45 ps back at SS); the SLVT share was 7.30% (limit 25%), the
utilization at the floorplan 54.00%, the four-state simulation passed
with no unknown control output after reset, and the scan shift simulation
on ``6_final.v`` passed (``SCAN PASS: 16 chains, 21062 flops, 1381 edges at
100 MHz``, every bit at every ``scan_out`` as shifted in). Each own check
also rejected its bad case in the same run (``make check-own-catches``).
``make signoff`` ended with ``power sources exit 0, signoff exit 1, own
checks exit 2`` (the clock-tree targets).

A second release run (F2, r07) was running its detailed routing while the
sign-off run read F1's GDS; the two together ran out of memory and the
system stopped F2's router 28 minutes in. Since then no sign-off run shares
the machine with detailed routing.
