Runs
====

Setup slack is at the slow corner (SS, 0.63 V, 100 C) with 5% derates and the
uncertainties of the specification, from the flow's own report or log after
the stage named: with ideal clocks through placement, with the built tree
from the clock tree on. Hold is the flow's worst hold slack after its
repair, which aims at a 15 ps margin ("met": no endpoint below it). Area is cells and macros. Trials of the clock tree
(C0 to C19) are in r05.

=====  ===================  ==============  ========  ==============  ======  ========  =====  ==========  ================
run    commit               stage reached   WNS (ps)  TNS (ps)        hold    overflow  DRC    area (um2)  record
=====  ===================  ==============  ========  ==============  ======  ========  =====  ==========  ================
S1     5fc4dc4              synthesis       n/a       n/a             n/a     n/a       n/a    22,911      r01
P1     5fc4dc4              placement       -218      -570,827        n/a     n/a       n/a    25,223      r04
P1b    9df4315              placement       -169      -892,320        n/a     n/a       n/a    25,223      r04
S2     work tree            synthesis       n/a       n/a             n/a     n/a       n/a    19,458      r01
P2     work tree            placement       +20       0               n/a     n/a       n/a    21,440      r04
P3     bf62331              placement       -2        -5              n/a     n/a       n/a    21,729      r04
F1a    ed7af4d              clock tree      -82       -2,797          n/a     n/a       n/a    n/a         r06
F1     2fb8f32              clock tree      -83       -4,017          -71     n/a       n/a    n/a         r06
F1     fe1172e              global route    -139      -14,049         met     0         n/a    23,535      r06
F1     fefbda4              detailed route  n/a       n/a             n/a     n/a       72903  23,535      r06
F1     8250625              GDS, sign-off   -262      -52,280         -110    0         16377  23,339      r06
F2     57a5e6a              clock tree      -121      -3,735          met     n/a       n/a    n/a         r07
F2     57a5e6a              global route    -49       -439            -38     0         n/a    23,699      r07
F2     0c28547              GDS, sign-off   -176      -39,290         -93     0         19180  23,503      r07
F3     8ce8fb2              placement       n/a       n/a             n/a     n/a       n/a    n/a         r08
F3     8ce8fb2              clock tree      +1        0               met     n/a       n/a    n/a         r08
F3     8ce8fb2              global route    -17       -34             +14     0         n/a    22,808      r08
F3     8ce8fb2              detailed route  n/a       n/a             n/a     n/a       3673   n/a         r08
F3     11a0742              detailed route  n/a       n/a             n/a     n/a       0      n/a         r08
F3     11a0742              GDS, sign-off   -51       -2,395          -16     0         0      22,612      r08
F4     bd53ed4              clock tree      -14       -226            met     n/a       n/a    n/a         r13
F4     054e03b              global route    +0        0               met     0         n/a    21,232      r13
F4     054e03b              detailed route  n/a       n/a             n/a     n/a       15339  n/a         r13
F5     ac93864              clock tree      -9        -149            met     n/a       n/a    n/a         r13
F5     ac93864              global route    +1        0               met     0         n/a    n/a         r13
F5     ac93864              detailed route  n/a       n/a             n/a     n/a       3039   n/a         r13
F5     129ccbf              detailed route  n/a       n/a             n/a     n/a       0      n/a         r15
F5     129ccbf              ECO repairs     +2        0               met     n/a       n/a    n/a         r15
F5b    1a2d734              ECO repairs     +1        0               met     n/a       n/a    n/a         r15
F5     1cd60c6              GDS, sign-off   -210      -1,199          -4      0         0      23,492      r15
F6     d2a0146              detailed route  n/a       n/a             n/a     n/a       0      n/a         r16
F6     1d49f2c              ECO repairs     +1        0               met     n/a       n/a    n/a         r16
F6     004390f              ECO route       n/a       n/a             n/a     0         0      n/a         r16
F6     004390f              GDS, sign-off   -80       -5,573          -9      0         0      23,583      r16
F6a    8d15944              ECO repairs     +4        0               met     n/a       n/a    n/a         r17
F6a    8d15944              ECO route       n/a       n/a             n/a     n/a       734    n/a         r17
F6c    26f5da1              ECO repairs     +1        0               met     n/a       n/a    n/a         r17
F6c    26f5da1              ECO route       n/a       n/a             n/a     n/a       0      n/a         r17
F6c    26f5da1              GDS, sign-off   -25       -222            +2      0         0      23,583      r17
F6d    f635cba              ECO repairs     +1        0               met     n/a       n/a    n/a         r17
F6f    35eb854              ECO repairs     +23       0               met     n/a       n/a    n/a         r18
F7     35eb854              global route    n/a       n/a             n/a     0         n/a    n/a         r18
F7     35eb854              detailed route  n/a       n/a             n/a     n/a       0      n/a         r18
F7     35eb854              ECO repairs     +23       0               met     n/a       n/a    n/a         r18
F7     35eb854              ECO route       n/a       n/a             n/a     n/a       0      n/a         r18
F7     35eb854              GDS, sign-off   -66       -999            -2      0         0      23,593      r18
F6e    1cecf70              ECO route, GDS  -46       -1,223          -8      0         0      n/a         r17
F7a    b64ffa4              ECO repairs     +2        0               met     n/a       n/a    n/a         r19
F7a    b64ffa4              ECO route       n/a       n/a             n/a     n/a       1      n/a         r19
F7v    b64ffa4              GDS, sign-off   -55       -464            +0.5    0         0      23,593      r19
F7b    f6cbbc2              ECO route       n/a       n/a             n/a     n/a       1      n/a         r20
F7b    f6cbbc2              ECO repair      n/a       n/a             n/a     n/a       0      n/a         r20
F7b    f6cbbc2              GDS, sign-off   +1.5      0               +1.2    0         0      23,592      r20
=====  ===================  ==============  ========  ==============  ======  ========  =====  ==========  ================

S2 and P2 ran on a work tree between 9df4315 and bf62331, with the clock
gating and part of the RTL changes of bf62331. P3 is the CI run of the
landed commit on a clean clone. F1a and F1 are the release run, ``make
signoff`` in a clean clone; F1a stopped in the hold repair after the tree,
and F1 went on from the tree with the fixes (r06 names the commit of each
stage). F1 was stopped in the second pass of detailed routing; its DRC
figure is the router's count after the first pass. F1 on ``8250625`` went
on from ``5_1_grt.odb`` to GDS; its WNS and hold are the whole ``signoff``
run's (extracted, SS; TNS is the sum over the 897 missing endpoints, hold
the worst of hold and removal in either mode, here removal in shift mode),
its DRC the router's count after three iterations, and its area the
sign-off's cell area plus the macros. F2 (r07) times with the slow corner
alone in the flow; its hold through global route is the fast-corner
step's worst after its repair, and its last row is read as F1's on
``8250625``. F3 (r08) is ``make signoff`` in a clean clone of ``ec5d745``,
stopped twice in the tree stage by hook errors and mended, then started
again from placement on ``8ce8fb2`` with the scan chains mended; its
placement row has no timing figure because the stage reports none, and its
half-perimeter wirelength is 496,023 um (F2: 835,935). Its first detailed
route ran two iterations (3,673 violations); detailed routing was then run
again from the same global route with up to 16 iterations (``11a0742``)
and converged; its last row is the whole sign-off run's, read as F1's.
F4 (r13) is ``make route`` in a clean clone of ``c7e555c``, pulled to
``bd53ed4`` while the tree was built and to ``054e03b`` after the
``scan_out`` gate step stopped; its area at global route is the flow's
design area (cells and macros), and it was stopped in the fourth iteration of
detailed routing. The clock tree variants of r11 (e0 to e15) are not runs
of the flow and are listed there. F5 (r13) is ``make grt`` and ``make
route`` in a clean clone of ``ac93864``; its first detailed route row is
the count after the third iteration, as far as it was recorded. It then ran
as ``make signoff`` from its global route (r15): the detailed route row on
``129ccbf`` is the router's own count at its end, and the ECO rows give the
repair sessions' own figures (SS setup from the last slow-corner session,
FF hold met with the 15 ps margin), with extracted wires on unchanged nets
and estimates on changed ones. F5's hold sessions ran after its only slow
session and took the loop-filter registers to about -30 ps at SS, as read
on F5b, whose sessions were the same up to there. F5 was stopped in the ECO's detailed route. F5b (r15) is F5's build
copied up to detailed routing, with the ECO stage of later commits; its
repair row includes the last slow-corner session of ``1a2d734``. F5's
last row is its detailed route taken to GDS without the ECO stage (ORFS's
``finish`` by hand at ``1cd60c6``) and the whole ``signoff`` run on it,
read as F1's (sign-off's cell area plus 8,989 um2 of macros).
F6 (r16) is ``make signoff`` in a clean clone of ``d2a0146``, pulled to
later commits that change only the ECO stage and the pending list; its
detailed route row is the router's own count, and its ECO row the last
slow-corner session's; its ECO route row is the route of every net run
again by hand at ``004390f``, and its last row is the whole sign-off run,
read as F1's (r16). F7 (r18) is ``make signoff NUM_CORES=14`` in a clean clone
of 35eb854, left alone to its end: release 1.0. Its ECO row is the last
slow session's estimate, and its last row the whole sign-off run, read
as F1's. F6f is the ECO's sessions of 35eb854 (the setup margin) on a
copy of F6's routed database before its ECO, not routed. F6a to F6d (r17) are trials of the ECO stage on copies of F6's
databases, not runs of ``make signoff``: F6a is a second ECO pass on F6's
final database, whose incremental route stopped on DRT-1231 (its DRC
figure is the router's count after iteration 1); F6b (one session, setup
-419 ps) has no row; F6c is the ECO stage of ``26f5da1`` on F6's routed
database before its ECO, routed on kept guides and taken to GDS, with
the whole ``signoff`` run on it, read as F1's. F6d is the ECO's sessions
of ``f635cba`` (the wide-net split) on another copy of that database, not
routed. F6e is F6c's repaired database routed on guides from a full
global route (``1cecf70``) and taken to GDS; its slacks are our own
sessions' on the SPEF of ORFS's ``finish``, one corner each, not a
``signoff`` run. F7a and F7v (r19) are trials of ``b64ffa4``'s ECO stage
on copies of F7's build, not runs of ``make signoff``: F7a is the whole
stage on F7's routed database before its ECO, whose detailed route ended
with one violation after its last iteration (its ECO row is the last slow
session's estimate); F7v is the stage's last step, the threshold-voltage
swaps, alone on F7's final layout, taken to GDS by ORFS's ``do-finish``
and ``do-gds`` with the whole ``signoff`` run on it, read as F1's. F7b (r20) is a trial too: F7a's repaired database
routed again with the route script of ``f6cbbc2`` (the ECO's sessions of
``b64ffa4`` are unchanged there), its one violation repaired in place by
that commit's repair sessions (the last one with three nets given by
hand), then the threshold-voltage step, ``do-finish``, ``do-gds`` and the
whole ``signoff`` run, read as F1's. Bench runs that decided something are in r02 (throughput), r03 (mutants) and r22 (the picture-start wait).
