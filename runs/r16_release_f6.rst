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

The second route of every net (004390f, run by hand from the repaired
database) gave every net its guides (0 overflow, 28.34% of capacity,
938,283 um in the global route) and ended with no violation after five
iterations (34,737, 4,580, 2,977, 139 and 0), 772,465 um of wire and
971,407 vias, in 1 h 10 min at 14 threads with a peak of 35.9 GB. Every
net was routed, and no antenna violation was found. ``make signoff
NUM_CORES=14`` then went on from there: ``finish``, the feed point check,
the whole ``signoff`` run (``--record``), the own checks and the views.

Own checks on F6's final layout
-------------------------------

``make -k check-own`` in a second clean clone of 004390f on F6's final
database, beside ``make signoff``'s sign-off run; ``make signoff`` then ran
them itself and printed the same verdicts (clock tree FAIL with 6 misses,
the others PASS; the feed point check passed):

==========================  =============================================  ================
check                       F6                                             F5 without ECO
==========================  =============================================  ================
clock tree                  FAIL: clk_core insertion 421.8 ps at SS        429.6; 132.2,
                            (350); skew 124.6 ps at SS, 110.1 at FF,       117.5, 144.3,
                            140.3 and 130.8 in shift mode (80);            137.3
                            clk_mem 344.3 ps and clk_cmd 343.7 (420),
                            their skew 62.8 and 57.7; crossings at most
                            68.8 ps from the core (80)
crossing table              PASS: every synchronous pair within 80 ps,     FAIL (setup
                            worst setup slack +6.5 ps (clk_core to         -209.6)
                            clk_mem at SS)
SLVT share                  PASS, 7.89%                                    7.97%
utilization                 PASS, 54.17%                                   54.17%
four-state simulation       PASS                                           PASS
scan shift                  PASS, 16 chains, 21,094 flops                  PASS
==========================  =============================================  ================

The crossing table in ``doc/crossings.rst`` is F6's.

Sign-off of F6
--------------

The whole ``signoff`` run of ``make signoff`` (``--record``, default
cores, 45 min) on F6's final database, against F5's layout without its
ECO stage (r15; SS 0.63 V, 100 C, extracted):

==============  ==============================================================  ==================
check           F6                                                              F5 without ECO
==============  ==============================================================  ==================
slack           setup -79.6 ps at SS on 142 of 46,163 endpoints (5.573 ns in    setup -209.6 (75);
                all), worst ``lf_ready`` to ``u_lf_out.lf_data[16]``; hold      hold -3.9 (5)
                -9.5 ps at FF on 2 SRAM write-data inputs (bank 6), both modes
clocks          passed: clock slew and port skew                                slew 68.4 ps on 10
electrical      data slew over 320 ps on 203 pins at SS (188 TT, 238 FF),       413 pins
                worst ``_102000_/A2`` at 395 ps
crossings       passed, 7 of 7                                                  failed (an entry)
drc, lvs        passed                                                          passed
routing         passed, 772,465 um, 971,407 vias                                772,337 um
ir              passed, worst rail 2.60%                                        2.60%
power           95.9 mW at TT                                                   95.8 mW
gatesim         24 of 24 items passed                                           24 of 24
==============  ==============================================================  ==================

.. code-block:: text

   SIGNOFF FAIL myeik_ibc (not signed off): 26 passed; failed: slack, electrical;
   not applicable: frozen, antenna, rebuilt, levels, faults, record

with the bench (5.982 cycles per block, 11.968 on the dependent chain),
coverage (100% of lines and branches), mutants (29 of 30, 19 of 20) and
equivalence passing. Record wrote 15 figures to ``runs/signoff.csv``.

Where the ECO's estimates missed
   The ECO sessions judge changed nets by their placement estimates, and
   its route of every net changed every net's wires. The last slow
   session read +1.4 ps of setup and no slew pin; sign-off read -79.6 ps
   on the loop-filter port registers behind ``lf_ready``, whose buffer
   tree's nets got slower wires (net12347, 15 loads behind a BUFx16f, at
   395 ps of slew, and net12354 with 22 loads), and the fast sessions'
   +15 ps of hold at the SRAM inputs became -9.5 ps behind bank 6's new
   clock buffer. The remedy is a second pass of the ECO on the routed
   database, judged on its extracted wires, with an incremental route of
   what that pass changes; its incremental global route must first write
   the guides of the nets it makes into the database (above), and its
   detailed route may meet DRT-1231 again. Not run in this session.

The release run
   ``signoff run signoff/myeik_ibc.toml --release -j 6 --out
   build/signoff-release`` was started on F6's layout in a second clean
   clone of 004390f while F6's own sign-off run was at work, and its
   ``runs/signoff.csv`` was replaced by the one that F6's run wrote as soon
   as that run ended, so that its record check compares with F6's figures
   (``--release`` refuses ``--record``: a release compares with a record
   written by a run of its own). It ended:

   .. code-block:: text

      SIGNOFF FAIL myeik_ibc (not signed off): 27 passed; failed: slack, electrical;
      not applicable: frozen, antenna, rebuilt, levels, faults

   with the same items failing as in F6's own run, and record passing
   (17 of 17 items within 2% of F6's recorded figures).

Views
-----

``make views`` in F6's ``make signoff`` wrote and read back every view of
F6's final database (``VIEWS PASS``): GDS (126.6 MB), the LEF abstract
(244.442 x 152.675 um, 1,097 pins), Liberty at SS and FF (1,095 ports, 1,648
arc sets each; clk_core insertion 244.9 to 390.0 ps at SS and 175.8 to
302.4 ps at FF; ``lf_valid`` clock to output 565.6 ps at SS and 362.5 ps at
FF at 4 fF), the netlist with its SPEF at each corner, and the model SDC
(the functional one less its ``set_driving_cell`` line). ``make signoff``
ended with ``power sources exit 0, signoff exit 1, own checks exit 2, views
exit 0``.
