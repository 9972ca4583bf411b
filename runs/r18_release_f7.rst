Release run F7: make signoff of the current flow from a clean clone
====================================================================

F7 is ``make signoff NUM_CORES=14`` in a clean clone of 35eb854, started
with an empty build folder at 05:21 and left alone to its end: no file of
the clone was changed while it ran. It is the first clean run of the ECO
stage as it now stands: routing of every net on kept guides (26f5da1),
guide boxes for nets left without a guide (8d15944), the split of wide
changed nets (f635cba) and a setup margin in the slow sessions (35eb854).
It is the release run of 1.0 (README, *Release*).

Changes since F6
----------------

Every net routed again on kept guides
   Trial F6c (r17): the incremental global route gives only the changed
   nets new guides, every net loses its wires, and the detailed router
   routes the block from the flow's own guides. F6's route after a new
   global route had lengthened nets that the ECO had not changed.

Wide changed nets split
   Trial F6d (r17): the first slow session splits changed nets of 48 loads
   or more whose estimated slew is 140 ps or more, the five scan-enable
   nets that read about twice their estimate once routed in F6c.

Setup margin in the slow sessions
   In F6c the changed nets of ``lf_ready``'s buffer tree read +1.4 ps of
   setup on their estimate and -24.8 ps at sign-off, so the slow sessions
   now repair setup to +30 ps on their estimate
   (``MYEIK_ECO_SETUP_MARGIN``). Tried first as the ECO's sessions alone
   on a copy of F6's routed database before its ECO (trial F6f, 4
   threads, not routed): the first slow session ended at +26.7 ps and the
   last at +22.9 ps, the hold sessions met +15 ps, and F7's sessions gave
   the same figures.

Stages
------

F7 reproduced F6 up to the ECO: the route stage's detailed router gave
the same counts as F6's (37,064, 4,868, 3,039, 89, 16, 16 and 0 violations;
1 h 33 min at 14 threads, peak 35.1 GB), and the ECO's first sessions read the
same figures as F6's (setup -209.6 ps on 73 endpoints and 413 slew pins
at SS before repair). Times from the logs' dates: synthesis 3 min,
floorplan 2, placement 14, tree 7 and fast hold 6, global route with its
hold sessions 20, detailed route 93, extraction and the ECO's eight
sessions 22, the ECO's route 84, ``finish`` 8; GDS at 09:40, 4 h 19 min
after the start. Sign-off took 33 min, then the own checks and views.

ECO repairs
-----------

=====================  ========================================  ========================================
session                before                                    after
=====================  ========================================  ========================================
TT functional, clock   18 register clock pins over 55 ps         6 SRAM clock pins buffered
SS functional          setup -209.6 ps (73), slew 413            setup +26.7 ps, slew 0; 77 buffers from
                                                                 repair_design, 6 nets split with 11
                                                                 buffers, 13 wide nets with 26, then
                                                                 10 buffers, 39 resized, 2 cloned
SS shift               met                                       met
FF functional          hold -20.0 ps (6)                         +15.0 ps, 437 hold buffers
FF shift               hold -0.5 ps (2)                          +15.0 ps, 16 hold buffers
TT functional          hold +15.3 ps                             met
TT shift               hold +15.3 ps                             met
SS functional, again   setup -20.1 ps (27)                       +22.9 ps, 2 buffers, 24 resized,
                                                                 1 cloned
=====================  ========================================  ========================================

Changed nets are estimated from placement, the others extracted. In all,
1,072 new cells, 47 resized and 3 removed (F6: 1,037, 17 and 5).

ECO detailed route
------------------

Mode ``guides``, the first of ``MYEIK_ECO_ROUTE_MODES``: 2,090 nets to
route again, all 81,560 nets' wires destroyed, 453 nets without a guide
after the incremental global route given boxes over their pins, and the
detailed router at 14 threads ended with no violation after eight
iterations (37,117, 4,868, 2,956, 71, 9, 4, 4 and 0) in 1 h 17 min, peak
35.8 GB, with 772,350 um of wire and 986,233 vias.

Sign-off of F7
--------------

The whole ``signoff`` run of ``make signoff`` (``--record``, default
cores, 33 min) on F7's final database, against trial F6c (r17) and F6
(r16):

==============  ==============================================================  ======================
check           F7                                                              F6c; F6
==============  ==============================================================  ======================
slack           setup -66.2 ps at SS on 60 of 46,163 endpoints (0.999 ns in     -24.8 (22), hold met;
                all), worst ``lf_ready`` to ``u_lf_out.lf_data[130]``; hold     -79.6 (142), hold
                -2.4 ps at FF on 2 SRAM write-data inputs of bank 5, both       -9.5
                modes; TT and SS hold met
electrical      data slew over 320 ps on 52 pins at FF (both modes), all on     163 pins at SS;
                one net, worst ``place11099/A`` at 332 ps; none at SS or TT     203 at SS
clocks          passed                                                          passed; passed
drc, lvs        passed                                                          passed; passed
routing         passed, 772,350 um, 986,233 vias                                771,562 um; 772,465
ir              passed, worst rail 2.60%                                        2.60%; 2.60%
power           95.9 mW at TT                                                   95.9; 95.9
gatesim         24 of 24 items passed                                           24; 24
==============  ==============================================================  ======================

.. code-block:: text

   SIGNOFF OPEN myeik_ibc (not signed off): 26 passed; open: slack, electrical;
   not applicable: frozen, antenna, rebuilt, levels, faults, record

OPEN because both failing checks stood under rows of ``signoff/pending``
(the clone's rows described F6c); the bench (5.982 cycles per block,
11.968 on the dependent chain), coverage (100% of lines and branches),
mutants (29 of 30, 19 of 20 control), equivalence, crossings, structure,
size (67,640 cells synthesized, 82,460 placed) and the rest passed. Record
wrote 15 figures to ``runs/signoff.csv``, which now holds F7's, and
``signoff/pending`` now gives F7's misses.

Where the misses come from
   Setup: the worst path runs from ``lf_ready`` through ten cells of its
   buffer tree to a loop-filter port register. Against F6c's path
   (``setup.rpt`` of both runs) the margin made the repair put a BUFx2
   (``rebuffer25137``, 34 ps) between ``rebuffer13929`` and
   ``wire12370`` and turn ``rebuffer23282`` from a BUFx2 into a BUFx6f
   (46 ps against 36); ``rebuffer13929`` still takes 103 ps and
   ``wire12370``'s far net still gives the AND gate 99 ps, as in F6c
   (106 and 95 ps). The sessions read these changes as a gain on their
   estimate (+22.9 ps at the end), and extraction gave the path 42 ps more
   arrival than F6c's: the buffer tree's long nets are slower
   than their placement estimate, and stages added in front of them buy
   nothing. All six nets of the path had guides from the global route,
   none a box. Three kinds of ECO have now missed this path (F6, F6c,
   F7); what limits it is the distance from the ``lf_ready`` pin to 384
   port registers within the port's 450 ps budget, with the capture
   clock at 295 ps against the launch reference's 351 ps.

   Hold: two SRAM write-data inputs of bank 5 (``bank_wdata[1][75]`` to
   ``wd_in[11]``) at -2.4 ps at FF, where the fast session had left them
   at +15 ps on estimates, as in F6 (-9.5 ps, bank 6).

   Slew: the 52 pins over at FF are the loads of ``net11083`` (109 loads
   in an 18.5 x 12.4 um box, driven by the placement buffer
   ``place11100``, a BUFx10 of LVT), a net from before the ECO whose FF
   session read no slew pin over; at 332 ps it is 12 ps over the limit.
   SS and TT have no pin over: the wide-net split mended F6c's five
   scan-enable nets.

The release run
   ``signoff run signoff/myeik_ibc.toml --release -j 6 --out
   build/signoff-release`` on F7's layout, in a second clean clone of
   858b4b0 (F7's figures in ``runs/signoff.csv`` and its rows in
   ``signoff/pending``), beside F7's own checks and views, took 60 min
   and ended with exit 1:

   .. code-block:: text

      SIGNOFF FAIL myeik_ibc (not signed off): 27 passed; failed: slack, electrical;
      not applicable: frozen, antenna, rebuilt, levels, faults

   with the same items failing as in F7's own run (``--release`` admits
   no open row) and record passing (17 of 17 items within the bar of
   F7's recorded figures).

Own checks on F7's final layout
-------------------------------

``make -k check-own`` within ``make signoff`` (own checks exit 2, the
clock tree's misses):

==========================  =============================================  ================
check                       F7                                             F6
==========================  =============================================  ================
clock tree                  FAIL: clk_core insertion 432.4 ps at SS        421.8; 124.6,
                            (350); skew 134.3 ps at SS, 119.7 at FF,       110.1, 140.3,
                            146.8 and 139.9 in shift mode (80);            130.8
                            clk_mem 360.9 ps and clk_cmd 357.0 (420),
                            their skew 64.8 and 58.8; crossings at most
                            55.3 ps from the core (80)
crossing table              PASS: every synchronous pair within 80 ps,     PASS, +6.5
                            worst setup slack +22.7 ps (clk_core to
                            clk_mem at SS)
SLVT share                  PASS, 7.91%                                    7.89%
utilization                 PASS, 54.17%                                   54.17%
four-state simulation       PASS                                           PASS
scan shift                  PASS, 16 chains, 21,094 flops                  PASS
==========================  =============================================  ================

The crossing table in ``doc/crossings.rst`` is F7's.

Views
-----

``make views`` in F7's ``make signoff`` wrote and read back every view of
F7's final database (``VIEWS PASS``): GDS (128.3 MB), the LEF abstract
(244.442 x 152.675 um, 1,097 pins), Liberty at SS and FF, each in a
session of its own (1,095 ports, 1,648 arc sets each; clk_core insertion
259.2 to 400.4 ps at SS and 188.2 to 310.8 ps at FF; ``lf_valid`` clock to
output 563.2 ps at SS and 360.3 ps at FF at 4 fF), the netlist with its
SPEF at each corner, and the model SDC (the functional one less its
``set_driving_cell`` line). ``make signoff`` ended with ``power sources
exit 0, signoff exit 0, own checks exit 2, views exit 0`` and exit 1, for
the clock tree check's misses.
