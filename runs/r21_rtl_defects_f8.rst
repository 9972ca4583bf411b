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
