Release run F6: make signoff with the ECO stage to GDS
======================================================

F6 is ``make signoff NUM_CORES=14`` in a clean clone of d2a0146, started
with an empty build folder. While its global route ran, the clone was
pulled to ac3c208 and 1d49f2c, which change only the ECO's detailed route
(the Makefile's route loop and ``MYEIK_ECO_THREADS`` in
``flow/config.mk``), and during its detailed route to a9b633d, which
empties ``signoff/pending`` (below); no stage before the ECO reads these
files. Its ECO route then failed (below), and after the fix the clone was
pulled to 004390f (``eco_route.tcl`` only); the route was run again by
hand with the command that ``make -n`` prints for the stage, and ``make
signoff NUM_CORES=14`` went on from there.

Changes since F5
----------------

SRAM clock pins on their own buffer
   On F5's layout (without its ECO) sign-off read clock slew 68.4 ps at TT
   on 10 of 21,094 clock pins, against 60. All of them hang on leaf net
   ``clknet_leaf_103_clk_core_root``, whose BUFx24 drives 13 clock gate
   clones, two residual port registers, a load inverter and the clock pin
   of bank 5. A session of our own with sign-off's TT SPEF read 32.9 ps at
   the driver's output, 71.8 ps at the SRAM pin and 73.9 to 89.5 ps at the
   clock gates beside it: the SRAM pin (25 fF, as much as forty register
   clock pins) sits at the far end of the net's wire. The ECO stage now
   begins with a session at TT (``ECO_CLOCK_SLEW`` in ``eco_repair.tcl``)
   that gives each SRAM clock pin on a net with a register clock pin over
   ``MYEIK_ECO_CLOCK_SLEW`` (55 ps) a BUFx12f (SLVT) of its own, 1.5 um
   west of the pin. Tried on F5's routed database, that session read 18
   register clock pins over 55 ps on 4 leaf nets, each with SRAMs on it,
   buffered 6 SRAM clock pins, and left none over 55 ps (changed nets
   estimated from placement, the others extracted).

The ECO's detailed route routes every net
   F5b's incremental ECO route was run once more with nothing beside it
   (12 threads, the neighbour rule, no net added from earlier attempts).
   It stopped exactly where it had stopped before: 20,392 violations after
   iteration 0, 1,160 after iteration 1, and then, 4 min into iteration 2
   and 55 min after the route began,

   .. code-block:: text

      [ERROR DRT-1231] Pin u_core.g_component\[2\].u_align.staging_right\[0\]\[38\]$_DFFE_PP_/SI does not have access point

   The failure repeats at a fixed thread count. An incremental attempt
   thus costs about an hour before it can fail, and three of them on F5
   and F5b each found a new pin. The route's attempts are now a list
   (``MYEIK_ECO_ROUTE_MODES`` in the Makefile); its default, ``all``,
   destroys the wires of every net after the incremental global route and
   lets the router route the whole block from its guides, as F5's own
   detailed route did with no violation left in 1 h 30 min. The second
   attempt that this left of F5b was stopped in pin access, so that F6's
   detailed route had the machine to itself.

The pending list emptied
   The four rows of ``signoff/pending`` described F5's layout without the
   ECO stage (slack, clocks, electrical, and record, since
   ``runs/signoff.csv`` held F3's figures). F6's sign-off run records its
   figures, and its ECO sessions repair the other three, while a row under
   which nothing fails fails its check. The list was therefore emptied
   before F6's sign-off run, to be written again from what that run finds.

Stages to detailed routing
--------------------------

F6 reproduced F5 exactly up to detailed routing: the same seven
iterations of the router (37,064, 4,868, 3,039, 89, 16, 16 and 0
violations) and the same 772,337 um of wire, in 1 h 14 min at 14 threads
with a peak of 34.1 GB (``5_2_route.log``). The flow repeats at a fixed
thread count from a clean checkout.

ECO repairs
-----------

The eight sessions (``5_4_eco_*.log``; extracted wires on unchanged nets,
estimates on changed ones; counts are endpoints or pins):

=====================  ========================================  ========================================
session                before                                    after
=====================  ========================================  ========================================
TT functional, clock   18 register clock pins over 55 ps         6 SRAM clock pins buffered; none over
                       on 4 leaf nets                            55 ps
SS functional          setup -209.6 ps (73), slew 413            setup +2.4 ps, slew 0; 77 buffers from
                                                                 repair_design, 6 nets split with 11
                                                                 buffers, 5 buffers removed, 13 cells
                                                                 resized
SS shift               met                                       met
FF functional          hold -20.0 ps (6)                         +15.0 ps, 437 hold buffers
FF shift               hold -0.5 ps (2)                          +15.0 ps, 16 hold buffers
TT functional          hold +15.3 ps                             met
TT shift               hold +15.3 ps                             met
SS functional, again   setup -29.4 ps (45)                       +1.4 ps, 4 cells resized
=====================  ========================================  ========================================

In all, 1,037 new cells, 17 resized and 5 removed (F5b: 1,597 new, made
with the tap nets' wires missing, r15).

ECO detailed route
------------------

The first route of every net (1d49f2c) destroyed the wires of all 83,613
nets after the incremental global route and ran the detailed router for
68 min at 14 threads (36,980, 4,457, 2,946, 63, 22, 22 and 0 violations,
peak 34.8 GB). The stage then stopped:

.. code-block:: text

   eco: 0 router violations after detailed routing
   Error: eco_route.tcl, 243 eco_route: the design has unrouted nets

and, since the script wrote the database only after that check, the
router's result was lost. A session of our own on the repaired database,
with the script up to the detailed route, listed the cause: 450 nets of
two pins or more had no guide in the database, nearly all of them nets
that the repair sessions had made (hold buffers' outputs, ``rebuffer``,
``load_slew`` and ``wire`` buffers, the net split's halves). The
incremental global route gives them guides in its own memory only (the
file that ``write_guides`` wrote lacked them too), and the detailed router
reads its guides from the database, so it left those nets without wires
and reported no violation. The incremental attempts of F5 and F5b would
have met the same gap had they reached their end.

The route of every net now runs a full global route after destroying the
wires (3 min; 0 overflow, 28.34% of capacity, 938,283 um, as tried on
F6's repaired database), checks that every net of two pins or more has
guides in the database before the detailed route, and writes the router's
result (``5_4_eco_routed.odb``) before judging it.
