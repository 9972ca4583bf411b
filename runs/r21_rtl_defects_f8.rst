Three RTL defects, the supply check in CI, and release run F8
=============================================================

Three defects of the frozen RTL came to light as failing cases against the
interface and the specification. ``4cb1440`` mends all three, the testbench
gained a directed test for each (``fb64076``), and release run F8 lays out
the mended RTL from an empty build folder.

RTL defects
-----------

Rule 4 with CTU rows or columns of 64 and more
   The intake's second stage formed the reference CTU as
   ``14'(7'(ref_y_ctu)) * 14'(columns) + 14'(7'(ref_x_ctu))``. Both CTU
   coordinates are signed, and a size cast keeps the operand signed
   (IEEE 1800, *Size casting*), so the outer cast sign-extended CTU rows and
   columns 64 to 127 as -64 to -1. In an 8192x192 picture with a slice from
   CTU 191, a copy at (4104,64) from (4096,64) in CTU 192 was rejected
   (prediction 128, ``bv_error``); in a 64x8192 picture with a slice from
   CTU 100, a copy whose reference lies in CTU 98 was read from the frame
   store. The CTU now comes from the unsigned bits ``[6:0]``. No other
   narrowing cast of a signed value is widened again in the RTL.

Frame-store visibility
   The tracker wrote an entry for a CTU when the next CTU's first unit was
   emitted, and started its FS_VISIBLE count only when the CTU's last unit
   left the loop-filter port after that. When the last unit had already
   left, or left in the same cycle, the entry never started and stayed at
   the head of the tracker, so every later frame-store unit of the picture
   waited for the whole block to drain plus FS_VISIBLE. Units leave in order,
   so an entry written when every generated unit has left now starts at once
   with the idle count since the last one left.

``STATUS.active`` after a ``COMMIT``
   ``active`` was ``in_core`` (the ring's own record that the core
   acknowledged the set) and the snapshot's ``current`` bit, which could have
   been taken before the set arrived and then told of the set before. The
   snapshot now carries the core's ``config_ack``, and ``active`` needs it
   equal to the ring's request.

Tests
-----

The design check allows twelve runs, so each test is called at the end of
an existing run and can also run alone by its own ``+test`` name. Each was
run on the RTL before ``4cb1440`` (``signoff run --only lock,design,bench``,
13 of 16 items) and fails there:

====================  ==========  ===============================================================
test                  run         first errors on the RTL before the mend
====================  ==========  ===============================================================
``slice_ctu``         illegal     ``component 0 sample (4104,64): got 132 expected 4``, and
                                  ``the copy at (0,6432) reads (2,6315) in CTU 98, before the
                                  slice's first CTU 100, which breaks rule 4, but BV_ERRORS
                                  went from 9 to 9``
``visibility_rate``   visibility  ``82855 core cycles with FS_VISIBLE 512 against 9903 with
                                  FS_VISIBLE 0, 72952 more for 3 CTUs copied from the frame
                                  store (bound 900)``, and after a pause 9,803 cycles with
                                  FS_VISIBLE 0 against the 6,544 that the AR port allows
``commit_status``     ring        ``STATUS read 2 after COMMIT is 0047, active before a picture
                                  start applied the set``, in 7 of 9 commits
====================  ==========  ===============================================================

With the mend the bench passes, 16 of 16 items, with 5.982 and 11.968
cycles per block as before. ``visibility_rate`` reads 9,903 and 10,151
cycles back to back with FS_VISIBLE 0 and 512, and 6,219 for both after the
pause. Its bound is 300 cycles per copied CTU: the CTU between a unit and
its reference takes at least 384 cycles to pass, so FS_VISIBLE 512 can stall
a unit by 128 at most, and the rest is queued units that ask early with 0
and one unit's reads no longer hidden. ``commit_status`` reads every second
ring cycle and misses the one- or two-cycle ``active`` of the old RTL in
about one commit in four, which still fails the run every time since the
simulation is deterministic. The bench's reference keeps samples beyond its
2048x256 array in a sparse store, so the 8192-wide case is checked sample by
sample. Gate-level simulation and mutants of the longer runs are left to the
sign-off run below.

Supply check in CI
------------------

The only ``check_power_grid`` ran after detailed placement, which CI does
not reach. ``scripts/grid_check.tcl`` now checks VDD and VSS on the
floorplan (``-floorplanning``: macros, taps and the grid) in CI after global
placement. Its bad case removes every VDD shape over the first bank (446 on
F8's floorplan) and must stop with PSM-0039 on the bank's VDD pin and
PSM-0069, which it does.

Release run F8
--------------

``make signoff NUM_CORES=14`` in a clean clone of ``4cb1440`` with an
empty build folder, started 06:26. The clone was fast-forwarded four times,
each time by commits that change no input of a stage already built:
to ``d0be65f`` during global routing (edge boxes in the ECO route, CI
targets, testbench, documents), to ``48f3957`` after the first ECO session
stopped on an empty SPEF of changed nets (STA-1670; the route stage's own
detailed route was kept and the ECO restarted from its extraction), to
``41e34fb`` during ``finish`` (the pending list emptied), and to ``1261d95``
after the sign-off below, for the trim stage (see the end).

==========================  ===============================================  ========
stage                       result                                           time
==========================  ===============================================  ========
synthesis                   67,989 cells, 19,336 um2                         2 min
floorplan to placement      die 244.442 x 152.675 um, as fixed               9 min
clock tree, fast hold       ``4_1_cts`` and both modes' hold sessions        7 min
global route, hold, gates   no overflow, 28.26% of capacity, 938,184 um      20 min
detailed route              37,199, 4,893, 3,200, 293, 79, 0 violations      50 min
ECO sessions                SS: setup -35.7 ps on 70 endpoints and 418       25 min
                            slew pins before, 24 port-register clock
                            buffers; last SS session +1.6 ps on estimates
ECO route (``guides``)      890 new cells, 1,709 nets with new guides, 421   61 min
                            boxes for unguided nets, 39 edge boxes;
                            37,917 down to 0 violations in 12 iterations,
                            no repair session
threshold-voltage step      37 cells faster at SS (-5.9 to -0.9 ps), no      10 min
                            hold swap needed
``finish``                  GDS at 10:15:54                                  6 min
==========================  ===============================================  ========

Sign-off (``signoff run --record``, recording ``runs/signoff.csv``):
**SIGNOFF FAIL myeik_ibc: 25 passed; failed: clocks; open: slack,
electrical**. The run read the pending list of release run F7, whose two
whole-check rows made slack and electrical read open; with the list of
``41e34fb`` they fail. What misses, all at SS:

=====================================  ==========================================================
item                                   figure
=====================================  ==========================================================
``slack:setup/func/SS``                -0.9 ps, ``lf_ready`` to ``u_lf_out.lf_data[31]``, 1 of
                                       46,220 endpoints; the capture register sits behind its own
                                       ECO clock buffer (BUFx2 RVT), every data cell is SLVT
``electrical:slew/func/SS``,           one pin, ``_102581_/A``, 322.9 ps (320), on a 69 um net
``electrical:slew/shift/SS``           driven by ``_098435_`` (OA21x2 RVT)
``clocks:port_skew/func/SS/clk_core``  52.7 ps (50) at ``u_lf_out.lf_data[192]``, 4 of 843 port
                                       registers, behind two of the ECO's clock buffers
=====================================  ==========================================================

Everything else passed: setup at TT (+103.1 ps) and FF, hold at every
corner in both modes (worst +8.0 ps at FF), clock slew 57.6 ps at TT, port
skew at TT (47.7 ps) and FF (45.8 ps), routing, drc, lvs, IR drop (VDD
1.39%, VSS 2.60%), power 96.25 mW, gatesim (24 of 24, the new tests among
them), mutants (29 of 30, 19 of 20 control), coverage (99.85% of lines,
99.81% of branches) and equivalence. Coverage no longer reaches the
tracker's full-queue branch (``ibc_block_seq.sv`` lines 483 and 484), since
entries now start at once and the bench never fills all four; no test
drives that branch now, which is a gap of the testbench.

The own checks: clock tree FAIL with six misses (clk_core insertion
405.5 ps against 350 at ``lf_data[192]``, an ECO clock buffer's register;
skew 110.3 ps at SS and 90.2 ps at FF, 125.4 and 113.9 ps in shift mode,
against 80), the crossing table, SLVT share, utilization, four-state
simulation and scan shift passed; ``make views`` passed.

Trim stage
----------

The three misses are small and lie on cells whose threshold voltage can
change with no wire. A probe on F8's final database with sign-off's own
parasitics swapped four cells: the two clock buffers of the late port
registers to SLVT (52.7 to 40.0 ps past the mean), ``_098435_`` to SLVT
(no slew pin over), and the leaf buffer ahead of ``lf_data[31]``'s own
clock buffer from SLVT to LVT (setup -0.9 to +5.1 ps). Hold then read
+9.2 ps at FF and +19.6 ps at TT, and port skew 40.1 and 39.5 ps. The
stage ``flow/scripts/eco_trim.tcl`` (``1261d95``) makes such swaps by rule
on the flow's extraction, and on F8's database it swapped 19 cells and
ended with no setup, hold or slew violation at SS and at the other corners
and modes that it timed.

``make signoff`` in the same clone at ``1261d95`` then ran the trim stage
alone on F8's database (19 cells swapped: 11 ECO clock buffers faster,
``_098435_`` faster, ``clkbuf_leaf_167_clk_core_root`` slower), ``finish``
and the whole ``signoff`` run: **SIGNOFF PASS myeik_ibc: 28 passed; not
applicable: frozen, antenna, rebuilt, levels, faults, record**.

==================================  =================  =================
item                                F8                 F8 trimmed
==================================  =================  =================
setup, SS (worst)                   -0.9 ps            +3.6 ps
setup, TT and FF                    +103.1, +159.9 ps  +106.9, +159.9 ps
hold, FF (worst, both modes)        +8.0 ps            +9.2 ps
port skew, clk_core, SS / TT / FF   52.7 / 47.7 /      49.3 / 45.3 /
                                    45.8 ps            44.1 ps
data slew, SS (worst)               322.9 ps, 1 pin    315.7 ps, none
IR drop VDD / VSS                   1.39 / 2.60%       1.39 / 2.60%
power, TT                           96.25 mW           96.25 mW
==================================  =================  =================

Port skew at SS is now 0.7 ps inside its bar, at a bank-controller port
register that no trim swap touched. The own checks on the trimmed layout:
clock tree FAIL with six misses (clk_core insertion 404.3 ps, skew 109.1
ps at SS and 90.2 ps at FF, 124.2 and 113.9 ps in shift mode), the
crossing table, SLVT share (8.24%), utilization, four-state simulation and
scan shift passed, and ``make views`` passed (VIEWS PASS). ``make
signoff`` therefore ended with exit 1 for the own clock check alone.
