Where F6's last misses came from, and the ECO route on kept guides
==================================================================

F6 (r16) failed sign-off on setup (-79.6 ps at SS, 142 endpoints behind
``lf_ready``), hold (-9.5 ps at FF, 2 SRAM inputs) and data slew (203 pins
at SS), while its ECO sessions had read every one of them met. This record
holds three trials on F6's own databases, copied from its build, that found
the cause, and the fix in the flow. None of them is a run of ``make
signoff``; each names the commit whose scripts it ran.

F6a: a second ECO pass on F6's final database, incremental route
-----------------------------------------------------------------

The ECO stage's recipe (``make -n``, ``8d15944``'s scripts, 4 threads for
the sessions and 8 for the route) on a copy of F6's final routed
database, with its own extraction of that database as the sessions'
parasitics.

The sessions' own extraction agrees with sign-off's on F6
   The first slow session read setup -78.6 ps on 139 endpoints (sign-off:
   -79.6 ps on 142) and 203 pins over their slew limit at SS (sign-off:
   203); the typical session read 188 at TT (sign-off: 188). Whatever the
   sessions see on extracted wires, sign-off sees too.

Repairs
   549 new cells and 39 resized: the slow session met setup and slew on
   its parasitics (+0.9 ps, 18 buffers from ``repair_design``, 6 nets split
   with 11 buffers), the fast session found 417 endpoints under the 15 ps
   hold margin and inserted 448 hold buffers, and the last slow session
   took setup from -49.1 ps (49 endpoints) back to +0.9 ps. The fast
   sessions left 18 pins over 320 ps at FF, test-enable pins of clock gate
   clones at 321 to 331 ps, which no session repaired, since only the slow
   ones ran ``repair_design``. Each hold session now repairs its own
   corner's slew first (``8d15944``); an extra fast session with that
   change split 2 nets with 4 buffers and left none, and one more slow
   session took setup from -15.8 ps back to +3.6 ps.

Guides of nets that the incremental global route leaves out
   227 of the 2,961 nets to be routed again had no guide in the database
   after ``global_route -end_incremental``: nets of 2 to 46 pins, some
   over 70 um long, all of them in the set that was marked for rerouting
   (``grt::add_net_to_route`` on each, tried once, changed nothing). The
   route script now gives each such net a guide box of its own over its
   pins, one global-routing cell (0.57 um) wider on every side, on M1 to
   M4 (``8d15944``); the route of every net after a new global route
   still stops on a missing guide, since there the router writes them all.

DRT-1231 again
   The incremental detailed route (8 threads) ran iteration 0 in 31 min
   (12,290 violations) and iteration 1 in 30 min (734), peaking at 33.5 GB,
   and stopped 23 s into iteration 2, 75 min after it began:

   .. code-block:: text

      [ERROR DRT-1231] Pin u_core.u_block_seq.queue\[2\]\[75\]$_DFFE_PP_/SE does not have access point

   on a scan-enable net that the ECO had not changed, as on F5 and F5b
   (r15, r16): the third database on which an incremental route stopped
   in its third iteration. The second attempt, with that net's wires
   destroyed too, was stopped by hand in its first iteration, so that the
   trial below had the machine. The incremental route costs as much as a
   route of every net: its first iterations take the whole die.

Where the misses came from
--------------------------

A session of our own on F6's final database (slow corner, functional SDC)
read the worst loop-filter path on placement estimates and on sign-off's
SS SPEF: -25.3 ps estimated, -70.9 ps extracted (sign-off: -79.6). The two
nets behind ``wire12364`` and ``wire12371``, with 14 and 21 loads, read
116 and 143 ps of slew at their far loads estimated and 394 and 387 ps
extracted. Both nets existed before the ECO and were not changed by it:
the ECO's route of every net, after a new global route, gave them longer
wires. Wire lengths on F6's database before the ECO and on its final one
(``odb``, ``dbWire::getLength``):

=====================  ==================  ============  ============
net                    what it is          before ECO    final
=====================  ==================  ============  ============
net12347               lf_ready, 14 loads  115.8 um      188.5 um
net12354               lf_ready, 21 loads  133.2 um      207.2 um
net9097                8 loads             193.1 um      220.5 um
net10749               6 loads             164.4 um      215.6 um
net23077               hold buffer         45.1 um       71.8 um
net15283               hold buffer         24.9 um       89.8 um
=====================  ==================  ============  ============

Of the 18 nets that carry sign-off's 203 slew pins at SS, 11 existed
before the ECO (these among them) and 7 are driven by the ECO's own buffers, with 25 to
102 loads. Over all 5,067 signal nets longer than 40 um, the final wires
have 30.3 ohm/um and 0.181 fF/um at the median (the platform's estimate:
32.3 and 0.173) and are 1.22 times their pins' half-perimeter at the
median and 2.42 times at the 90th percentile. The estimate per micron is
sound; what moved was where the router took the nets, once a new global
route met the ECO's 1,037 new cells.

F6b: twice the wire estimate at the slow corner
-----------------------------------------------

``3be4134`` estimated changed nets in the slow sessions at twice the
platform's resistance and capacitance per micron, to cover the detours.
On F6's routed database before its ECO the first slow session's
``repair_design`` then put 166 buffers on 83 nets, and setup went from
-209.6 ps (73 endpoints) to -419.0 ps on 384 loop-filter endpoints, which
``repair_timing`` could not recover, with 70 slew pins left. The trial was
stopped after that session and the change reverted (``e326ff8``): a
longer estimate buffers every long net in series and costs more than it
saves, and the lengthened nets were not the changed ones.

F6c: the ECO of 26f5da1, routed on kept guides
----------------------------------------------

The route now keeps the flow's own guides (``26f5da1``,
``MYEIK_ECO_ROUTE_MODES = guides all``): the incremental global route
gives only the changed nets new guides, every net then loses its wires,
and the detailed router routes the whole block from those guides, as the
route stage did. Nets that the ECO did not change follow the same guides
as before, so their wires should come out as the sessions read them; the
router starts from no wire, as in the route stage, which has never met
DRT-1231. A dry run on F6a's repaired database (the script up to the
detailed route) marked 1,121 changed nets, destroyed the wires of 83,041
and gave the 227 guide-less nets their boxes.

F6c is the ECO stage's recipe of ``26f5da1`` (14 threads, as in F6) on a
copy of F6's routed database before its ECO, which a clean ``make signoff``
of ``26f5da1`` is expected to reproduce, since no stage before the ECO changed
after F6 and F6 repeated F5 exactly (r16); it is still no such run.

Its eight sessions repeated F6's exactly (r16: setup +2.4 ps after the
first slow session, 437 and 16 hold buffers at FF, +1.4 ps after the last
slow session; 1,037 new cells, 17 resized, 5 removed). The route marked
1,990 changed nets, destroyed the wires of 81,623 nets and gave 450 nets
without a guide their boxes, the same 450 nets that F6's first route had
left without wires (r16): the incremental global route wrote a guide for
none of the nets that the sessions made. The detailed router then ended with no violation
after seven iterations (37,420, 4,599, 3,105, 44, 19, 19 and 0; F6's
route after a new global route: 34,737, 4,580, 2,977, 139 and 0), with
771,562 um of wire (F6: 772,465; before the ECO: 772,337) and 986,274
vias, in 1 h 28 min at 14 threads with a peak of 35.8 GB.

``ORFS finish`` by hand, then the whole ``signoff`` run (``--record``,
default cores, 40 min) in the trial's work tree on F6c's final database:

.. code-block:: text

   SIGNOFF OPEN myeik_ibc (not signed off): 26 passed; open: slack, electrical;
   not applicable: frozen, antenna, rebuilt, levels, faults, record

OPEN because both failing checks stand in ``signoff/pending``, whose rows
now give F6c's figures. Against F6 (r16; SS 0.63 V, 100 C, extracted):

==============  ===========================================================  ==========================
check           F6c                                                          F6
==============  ===========================================================  ==========================
slack           setup -24.8 ps at SS on 22 of 46,163 endpoints (0.222 ns),   -79.6 ps on 142 (5.573 ns);
                worst ``lf_ready`` to ``u_lf_out.lf_data[130]``; hold met,   hold -9.5 ps
                +2.1 ps at FF
electrical      data slew over 320 ps on 163 pins at SS (160 TT, 192 FF),    203 pins (188, 238)
                worst ``_109207__clone69/SE`` at 404 ps
clocks          passed                                                       passed
routing         passed, 771,563 um, 986,274 vias                             772,465 um, 971,407 vias
drc, lvs        passed                                                       passed
ir              passed, worst rail 2.60%                                     2.60%
power           95.9 mW at TT                                                95.9 mW
gatesim         24 of 24 items passed                                        24 of 24
==============  ===========================================================  ==========================

with bench, coverage, mutants, equivalence, crossings and the rest passing
as in F6. The run wrote its figures to ``runs/signoff.csv``, which now
holds F6c's.

What is left
   Setup: the 22 endpoints are loop-filter port registers behind
   ``lf_ready``'s buffer tree, mostly cells from before the ECO; the far
   net of ``wire12370`` (6 loads) still gives its AND gates 95 ps, and the
   sessions' estimate of the tree's changed nets read +1.4 ps. Slew: all
   163 pins at SS are on 5 scan-enable nets of 61 to 105 loads, 204 to 261
   um long, driven by buffers that the ECO's ``repair_design`` made; two
   of them were routed in the guide boxes on M1 to M4, three on guides
   from the incremental global route, so the boxes are not the whole
   cause: one buffer for up to 105 scan-enable pins over 200 um is too
   weak once routed. Hold is met at every corner and mode.

Next
   Route mode ``guides-global`` (``1cecf70``): the changed nets take
   guides from a full global route of the repaired block, and every other
   net gets its recorded guides back. Its steps up to the detailed route
   ran on F6c's repaired database in 3.6 min (a global route of 938,283
   um with no overflow; 81,623 unchanged nets got their guides back and
   every net had guides). F6e below routed it. A fanout bound on the nets that the ECO's repairs
   build would meet the scan-enable nets' slew at its cause: on F6c's
   final database the five nets read 149 to 194 ps at their far loads on
   placement estimates and 319 to 398 ps on sign-off's SS SPEF (2.0 to
   2.4 times), so the slow session's 10% slew margin cannot cover them,
   while a split of every ECO-made net of more than about 48 loads whose
   estimate is over 140 ps would have taken in all five. The first slow
   session now does that (``MYEIK_ECO_WIDE_LOADS`` = 48,
   ``MYEIK_ECO_WIDE_SLEW`` = 140 ps, ``eco_split_wide_nets``). Run as the
   ECO's sessions on another copy of F6's routed database before its ECO
   (F6d, sessions only, no route), it split 13 changed nets in one round
   with 26 buffers, and the session still ended at +2.4 ps of setup with
   no slew pin over, as F6's and F6c's did. Whether the split nets meet
   their limit once routed is not yet known.

F6e: F6c's repairs routed on guides from a full global route
------------------------------------------------------------

F6c's repaired database (its sessions' ``5_4_eco.odb``) on another copy,
routed with ``MYEIK_ECO_ROUTE_MODES = guides-global`` (``1cecf70``, 14
threads) and taken through ORFS's ``finish`` by hand. The detailed router
ended with no violation after five iterations (36,793, 4,646, 3,036, 115
and 0) in 1 h 20 min, peaking at 37.5 GB, with 773,078 um of wire and
988,272 vias. No ``signoff`` run was made on it. A session of our own per
corner (functional SDC, the final SPEF that ORFS's ``finish`` wrote; on
F6c the same sessions gave sign-off's own figures, -24.8 ps and +2.1 ps):

=====================  =====================================  =====================================
figure                 F6e, guides from a full global route   F6c, guide boxes
=====================  =====================================  =====================================
setup at SS            -46.1 ps on 61 endpoints (1.223 ns),   -24.8 ps on 22 (0.222 ns)
                       worst ``u_lf_out.lf_data[136]``
hold at FF             -7.9 ps on 4 endpoints                 +2.1 ps
slew pins over, SS     140                                    163
slew pins over, FF     184                                    192
=====================  =====================================  =====================================

Guides from a full global route for the ECO's nets made setup and hold
worse and cut the slew pins by a seventh: the boxes were not what held
F6c back, and the stage keeps ``guides`` as its first route mode.
``guides-global`` stays as a mode to be named, not a default.
