Release run F2: one corner a session, and placement spread
==========================================================

Two findings on release run F1's databases decided the changes of F2. Both
were read in OpenROAD sessions of this project's own (the commands are
below); F2 is ``make signoff`` in a fresh clone of the commit that carries
the changes.

Finding 1: a two-corner session mixes the divided clocks' latency
-----------------------------------------------------------------

The hold repair after F1's tree ended at -71.4 ps on
``u_fs_request.c_base_cr[21]$_DFFE_PP_/SI`` (r06). The same database
(``4_1_cts.odb``, placement parasitics, the functional SDC with the scan
enable free) was timed three ways:

=======================================  ===============  ================  ==========
session                                  clk_core launch  clk_mem capture   hold slack
=======================================  ===============  ================  ==========
slow and fast loaded, fast corner path   210.0 ps         345.6 ps          -69.9 ps
fast corner alone                        210.0 ps         287.2 ps          +3.8 ps
=======================================  ===============  ================  ==========

and for set-up into the same register:

=======================================  ================
session                                  clk_mem capture
=======================================  ================
slow and fast loaded, slow corner path   293.5 ps
slow corner alone                        344.1 ps
=======================================  ================

With both corners loaded, OpenSTA gives a generated clock the other
corner's latency up to its clock gate; the master clock's own paths are
timed right. Swapping the order of the corners, or naming the gate's clock
pin as the generated clock's source, changed nothing. The flow therefore
repaired hold misses that do not exist on paths into clk_mem and clk_cmd
(up to 58 ps too large), missed real ones on paths out of them, and judged
set-up across them about 50 ps off. With the fast corner alone, F1's
clock-tree database had a worst hold slack of -2.6 ps and 144 endpoints
under the 15 ps margin, where the two-corner repair had counted 5,365 and
stopped at -71 ps.

Fix (``flow/config.mk``, ``Makefile``, ``flow/scripts/hold_fast.tcl``):
the flow's sessions load the slow corner alone (``CORNERS = slow``), and
hold is repaired at the fast corner alone, in a session of its own, after
the tree (on ``4_1_cts.odb``) and after global routing (on
``5_1_grt.odb``, with incremental global routing). Tried on copies of F1's
databases, the step found 144 and 123 endpoints and inserted 143 and 118
buffers, ending at +14.4 ps and +5.6 ps of hold slack at the fast corner.
Sign-off times one corner at a time, as these sessions do.

Finding 2: placement packed to the target density, and repair packed it further
----------------------------------------------------------------------------------

At placement F1's cells filled 45.8% of the area that the macros leave free
(12,350 um2 of 26,988 um2), and 53.9% after the repair at global route
(14,547 um2). The placer's target density was 0.60, so it left the core's
edges empty (``runs/cts.png``) and packed the rest. Binned in squares of
10 um (bins with at least 30 um2 free of macros):

=============  =================  ===================
cell density   bins, placement    bins, global route
=============  =================  ===================
0-39%          99                 64
40-59%         141                96
60-79%         60                 140
=============  =================  ===================

Detailed routing broke down where the bins were full: 72,903 violations after
its first iteration, nearly all on M2 to M4 (end-of-line keep-outs 24,964,
shorts 16,617, spacing and rechecks the rest). F2 places at a target
density of 0.50, just above the mean, so that the cells and what the
repairs add spread over the whole free area.

F2: the run
-----------

F2 is ``make grt NUM_CORES=4`` and then ``make signoff NUM_CORES=12`` in a
fresh clone of ``57a5e6a``; ``0c28547`` (the ``scan_out`` gates, r06) was
pulled into it before detailed routing.

===========================  ==========================  ==========================
                             F1                          F2
===========================  ==========================  ==========================
placement density target     0.60                        0.50
10 um bins at 60-79%,        140 of 300                  66 of 300
global route
cells after global route     14,547 um2, 53.9% of free   14,711 um2, 54.5% of free
buffers named ``hold*``      10,319                      6,957
setup after the tree's       -83 ps (two corners)        -121 ps (slow corner)
repair
setup after global route     -139 ps, 164 endpoints      -49 ps, 29 endpoints
repair
global route                 25 extra iterations,        18 extra iterations,
                             1.519 m, no overflow        1.627 m, no overflow
===========================  ==========================  ==========================

After the tree the fast-corner step found 4,549 endpoints under the 15 ps
margin (worst -26.4 ps, most of them scan inputs of neighbours on a chain)
and inserted 3,927 buffers; the slow-corner repair in the tree's own
session had added 490. After global routing the slow-corner repair inserted
364 and the fast-corner step found 2,264 endpoints (worst -96.3 ps on
``u_core.u_cmd_intake.covered_prev[24]``: global-route parasitics moved
clk_cmd later than the placement estimate had) and inserted 2,176, ending
at -37.7 ps on ``u_core.u_res_in.port_data[23]`` with six endpoints below
zero after the incremental reroute.

The worst setup endpoint after the global-route repair is an ``lf_data``
output port (-49 ps; 29 endpoints miss), where F1's was a clock gate
clone's enable: the spread placement put the loop-filter port's output
registers further from their pins (their QN pins drove 22 fF at 280 ps of
slew before the repair).

Detailed routing began on ``5_1_grt.odb`` while F1's sign-off run read F1's
GDS; the two ran out of memory, and the system stopped F2's router 28
minutes into its first iteration (``Command terminated by signal 9``, peak
28 GB). The ``scan_out`` gates were then added (``5_1_scan_out_gate``) and
detailed routing started again on its own.

After F2's global route: shift-mode hold
----------------------------------------

F1's whole sign-off run missed hold in shift mode at the ring
synchronizers (-26 ps at FF) and removal at the ring reset synchronizer:
the flow times the functional mode only, where the ring runs on its own
asynchronous clock, so nothing repaired the paths that shift mode times
between the core and the ring. ``hold_fast.tcl`` now loads the database
with one mode's SDC alone (the flow's written SDC is left out, since
sourcing the shift SDC over it crashed OpenSTA in its input-delay seeding:
``sta::ArrivalVisitor::enqueueRefPinInputDelays``, signal 11), and the
Makefile runs it for the functional and then the shift mode after the tree
and after global routing. On a copy of F2's gated ``5_1_grt.odb`` the shift
pass found 5 endpoints (worst -26.3 ps, 99.7 ps in all) and ended at +14.3
ps with 5 buffers; a functional pass after it found F2's 30 remaining
endpoints (worst -37.7 ps) and ended at +13.2 ps with 30 buffers. F2 itself
routes without these passes.

After F2's global route: the loop-filter port registers without a clock gate
-------------------------------------------------------------------------------

F1's whole sign-off run missed set-up by 262 ps at SS from ``lf_ready`` to
the enable pins of the clones of the clock gate that Yosys's ``clockgate``
had put over the loop-filter port register (``lf_data``) and its skid
entry: ``lf_ready`` arrives 450 ps into the cycle, and a gate's enable must
also beat the gate's clock, which is earlier than its registers', and its
54 ps of set-up, on every clone. The RTL needs ``lf_ready`` in that cycle
(the valid/ready rule), so the change is in synthesis
(``flow/scripts/synth.tcl``): ``dffunmap -ce-only`` turns the enables of
those registers into multiplexers before ``clockgate`` runs, and the
registers are clocked by the tree directly. The pattern had to name the
top-level wire ``lf_data``, which the flattened port register drives, and
``clockgate`` with a selection of its own gated nothing at all, since it
skips a module that is only partly selected. Synthesis of the same RTL then
gives 111 clock gates instead of 113, 68,133 cells instead of 67,006 and
19,369 um2 instead of 19,244 (Yosys), 54.3% of the fixed core. F2 was
synthesized before this change.

F2: detailed route, GDS, the whole sign-off run and the own checks
-------------------------------------------------------------------

Detailed routing on twelve threads, alone on the machine, gave 86,022,
22,479 and 19,180 violations after its iterations 0 to 2 (F1: 72,903,
19,108 and 16,377; 37 to 55 minutes each, 38.6 GB at its peak)::

   [INFO DRT-0199]   Number of violations = 19180.
   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   CutSpcTbl            0      0      0      0    678      0    301      0     34      0     11      0
   EOL                  0    706      0    657      0    492      0     90      0     12      0      0
   Metal Spacing      247    376      0   2590      0    452      0     70      0     11      0      0
   Short                0   1014     88   1257     16    821      9     84      0     23      0      1
   eolKeepOut           0   3000      0   2088      0   2495      0    423      0     60      0      0

So spreading the cells over the free area did not help the router: the
wire grew by 7% (1.627 m against 1.519 m at global route) and the
violations stayed on M2 to M4. In F1's final layout they cluster in two
bands, 20 to 60 um and 100 to 120 um from the bottom edge (6,039 and 2,908
of 15,236 markers), under the lower bank row and in the channel between
the rows, and about a fifth of them touch VDD or VSS (the M2 rails and their
vias up to the M5 straps). That is where the next diagnosis starts.

The whole ``signoff run --record`` (40 minutes) ended::

   SIGNOFF FAIL myeik_ibc (not signed off): 17 passed; failed: gatesim, structure, crossings, power; open: routing, ir, drc, lvs, slack, clocks, electrical

The four failures are rows of ``signoff/pending`` that described F1 and now
pass: every testbench run passes on the final netlist (the ``scan_out``
gates), the allow lists cover the constant and unread ports, no crossing is
left unlisted, and power has its workload (99.6 mW at TT). The open checks:

===========  =========================================================================
check        F2, whole run on ``6_final``
===========  =========================================================================
routing      19,180 violations left by detailed routing
drc          12 rules beyond a stock block's (M4.S.2 258 markers, M4.AUX.3 190, ...)
lvs          1,108 shorts, where routing left them
ir           VDD 2.34%; VSS 5.74% (40.2 mV) at ``u_return_right`` (238, 18 um)
slack        setup -176 ps at SS (716 endpoints); shift-mode hold -67 ps at FF
             (102), removal -93 ps; functional hold -20 ps at FF (11)
clocks       port skew 84 ps on 197 of 843 port registers; clock slew 177 ps at TT
electrical   1,634 pins over the data slew limit at SS, worst the ``scan_out``
             gates' enables (1.38 ns); the 16 gates drive their ports with no
             buffer between
===========  =========================================================================

``runs/signoff.csv`` now holds F2's figures (written by the run itself).

The VSS drop sits where the SoC's feed points leave a gap: VSS is fed at y
= 50, 100 and 150 um, so the return buffer in the southeast corner (below y
= 45 um) draws its ground current along the M7 straps from y = 50. VDD,
fed at y = 25 um, drops 2.34% at worst.

The own checks on F2's final layout: ``scripts/clock_tree.tcl`` failed 23
targets, worse than F1's 14 (clk_core insertion 518 ps against 446, clk_cmd
555 ps, skew 184 ps within clk_core and 257 ps within clk_cmd at SS, 261 ps
in shift mode, crossings up to 173 ps): with the cells spread, the clock
gate clones lie further from their registers. The crossing table has four
of six pairs outside the targets (worst setup -12.5 ps from clk_core to
clk_mem at SS). SLVT share 8.20%, utilization at the floorplan 54.00%, and
the four-state simulation passed. The scan shift simulation stopped before
simulating: ``SCAN FAIL: 16 of 16 chains broken in the netlist``, because
its trace followed buffers and inverters only and every chain now ends in
a ``scan_out`` gate. The trace now follows an AND gate whose other input is
``scan_en`` itself, and rejects one whose other input is anything else
(``tests/cases/scan_gate_wrong_enable.v``, where chain 3's gate takes
``test_mode``: ``chain 3 stops after 2 flops without reaching
scan_out[3]``). ``make signoff`` ended with ``power sources exit 0, signoff
exit 1, own checks exit 2``. Run again by hand with the new trace (commit
``93a1212``) on F2's ``6_final.v``, the simulation passed: ``SCAN PASS: 16
chains, 21062 flops, 1381 edges at 100 MHz``, every bit at every
``scan_out`` as shifted in.

With ``signoff/pending`` rewritten for F2 (commit ``93a1212``), the whole
run was made once more on F2's layout, without ``--record``::

   SIGNOFF OPEN myeik_ibc (not signed off): 22 passed; open: routing, ir, drc, lvs, slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, faults
