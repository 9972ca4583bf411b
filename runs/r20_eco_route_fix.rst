Trial F7b: F7a's repaired database routed, its one violation repaired in place, and sign-off
============================================================================================

F7a (r19) ran the ECO stage of ``b64ffa4`` on F7's routed database before
its ECO: its sessions met setup and hold on their estimates, but its
detailed route ended with one violation and no layout. F7b routes F7a's
repaired database again with the route script of ``30825e4`` (which keeps
the router's result before judging it), repairs the violation in place
with the new repair sessions (``eco_route_fix.tcl``), runs the ECO's
threshold-voltage step, takes the layout to GDS and runs the whole
``signoff`` on it. It is a trial on a copy of F7's build, not a run of
``make signoff``.

Result: setup and hold met at every corner in both modes (worst setup
+1.5 ps at SS on ``lf_ready`` into ``u_lf_out.lf_data[17]``; worst hold
+1.2 ps at FF on bank 5's write data), the first layout of this block with
no timing miss at sign-off. Data slew stays over 320 ps on 8 pins at SS,
5 at TT and 13 at FF, all on clock-gate test-enable inputs, and the own
clock-tree targets stay missed.

What ran
--------

All at 14 threads, in a worktree whose ``build`` is the copy of F7's build
that F7a used.

========================  ======================================================  =======
step                      what it did                                             time
========================  ======================================================  =======
ECO route (``guides``)    every net on kept guides, as F7a: 1,032 new cells,      83 min
                          1,991 nets with new guides, 437 boxes; the router went
                          37,210, 4,928 and down to 1 violation from the sixth
                          iteration to the fifteenth, the same net and place as
                          F7a's
repair 1 (``30825e4``)    the report's net ``_004793_`` and 21 nets of the cells  10 min
                          within 1.5 um; stopped on DRT-1231 in the first
                          iteration: ``u_bank_ctrl.buffer_data[0][720]/SE``
repair 2                  as 1, with that pin's net ``net12072``; 194, 32         36 min
                          violations, then DRT-1231 on
                          ``u_cmd_fifo.storage[2][39]/SE``
repair 3                  as 2, with ``net11964``; 228, 33 violations, then       38 min
                          DRT-1231 on
                          ``g_component[1].u_recon.pred_fifo[0][62]/D``
repair 4 (``f6cbbc2``)    the window's nets of at most 8 pins only (19 nets,      9 min
                          none of the three scan-enable nets of 31 to 54 pins
                          that 1 to 3 rerouted); DRT-1231 on the first pin
                          again, in the first iteration
repair 5                  as 4, with the three nets of the DRT-1231 pins given    37 min
                          by hand; 128, 31, 34, then 0 violations in the fourth
                          iteration; antennas, fill, written
threshold-voltage step    ``b64ffa4``'s ``eco_vt.tcl``, below                     13 min
finish, GDS               ORFS ``do-finish`` and ``do-gds``                       7 min
``signoff run``           whole run, with ``make -k check-own`` beside it         42 min
========================  ======================================================  =======

The violation that stayed (the router's report of the route and the input
of the repairs):

.. code-block:: text

   violation type: Metal Spacing
     srcs: net:_004793_ inst:u_core.u_bank_ctrl.g_bank\[7\].u_sram.u_macro
     bbox = (152.0440, 90.5940) - (152.0590, 90.6120) on Layer M2

A session of our own that repeated the route's preparation on F7a's
repaired database (legalization, incremental global route, guides, no
detailed route) gave the cause: ``_004793_`` (a register east of bank 7,
F7a's hold buffer ``hold24280`` and a gate north of the bank) is guided up
the M3 column of global-routing cells from x 151.62 to 152.19 um, which
bank 7 covers up to 152.044 um; the router has 0.15 um beside the bank's
obstruction there, and its M2 stub into that column keeps the violation.
The repair gives the reported net a box over its pins on M1 to M7 beside
its guides, so that it can pass over the bank above M4.

The DRT-1231 stops are the incremental router's, as on F5, F5b and F6a
(r16, r17): pins far from the violation, on nets that the repair did not
touch, with and without the window's scan-enable nets. Each session names
one pin; the Makefile's loop now gives each next session that pin's net as
well, up to eight sessions (``MYEIK_ECO_FIX_ATTEMPTS``). Repairs 1 to 4
ran with three sessions at most; repair 5 was started by hand with the
three nets that 1 to 3 had named.

Threshold-voltage step
----------------------

==================  ==================================================  ========================
session             what it did                                         after (own session)
==================  ==================================================  ========================
SS functional       33 endpoints under 0 ps at first; 57 under +5 ps,   setup met, no endpoint
                    99 cells one step faster in one round (a second     under 0 ps
                    found none to swap)
SS shift            none under +5 ps                                    met
FF functional       hold under 0 ps on 2 endpoints, 4 under +2 ps; 2    hold met, worst +1.2 ps
                    cells one step slower (bank 5's write-data buffers
                    ``place9938`` and ``place9952`` to RVT)
FF shift, TT both   none swapped                                        met
==================  ==================================================  ========================

Sign-off of F7b, against F7 (r18) and F7v (r19)
-----------------------------------------------

============  ==================================================  ==============  ================
check         F7b                                                 F7v             F7
============  ==================================================  ==============  ================
slack         setup +1.5 ps at SS (``lf_ready`` to                -55.1 ps (41);  -66.2 ps (60);
              ``lf_data[17]``), hold +1.2 ps at FF (bank 5 write  hold met        hold -2.4 ps
              data, both modes); met at SS, TT and FF in both
              modes. The check fails only on its pending row:
              "nothing fails under the pending row
              myeik_ibc:slack: remove the row"
electrical    data slew over 320 ps: 8 pins at SS (worst          52 pins at FF   52 pins at FF
              ``_109178__clone2/SE``, 333.8 ps), 5 at TT, 13 at
              FF, both modes; none on ``net11083``, which the
              hold sessions split
clocks        passed; port skew 48.8 ps at SS (clk_core, at most  48.6 ps         48.6 ps
              50), clock slew 51.7 ps at TT
drc, lvs      passed                                              passed          passed
routing       passed, 772,920 um                                  772,350 um      772,350 um
ir            passed, VDD 1.35%, VSS 2.60%                        2.60%           2.60%
power         96.0 mW at TT                                       95.9 mW         95.9 mW
record        16 of 17: setup slack +0.0015 ns against F7's       17 of 17        n/a
              recorded -0.066 (bar 0.02)
============  ==================================================  ==============  ================

.. code-block:: text

   SIGNOFF FAIL myeik_ibc (not signed off): 26 passed; failed: slack, record; open: electrical;
   not applicable: frozen, antenna, rebuilt, levels, faults

``slack`` and ``record`` fail because the trial beats the figures that
``signoff/pending`` and ``runs/signoff.csv`` hold for F7, the release's
layout; both stay as they are until a run of ``make signoff`` gives the
new figures. The own checks beside it (``make -k check-own``): clock tree
FAIL with 6 misses (clk_core insertion 433.3 ps at SS, 350 allowed; skew
within clk_core 135.0 ps at SS and 119.1 ps at FF in the functional mode,
146.8 and 140.2 ps in shift mode, 80 allowed), crossing table PASS, SLVT
7.97% of cells, utilization 54.17%, four-state simulation PASS, scan
shift PASS (16 chains, 21,094 flops).

The slew misses
---------------

Sessions of our own on F7b's final database with sign-off's SPEF, one
corner each.

``net24053`` (every SS and TT pin, 8 of the FF pins)
   28 test-enable pins of clock-gate clones of ``_109178_``, spread over
   92 x 30 um, behind ``wire24070`` (BUFx16f, RVT), a buffer that the FF
   session's ``repair_design`` made; 249.3 um of wire on M2 to M6. The
   driver's output slew is 23.6 ps and the far pins read 333.8 ps: the
   wire sets it. An SLVT driver reads 325.0 ps, still over. On a placement
   estimate the far pin reads 185.4 ps (188.3 ps on F7a's repaired
   database). No slow session judged the net after the FF session but
   the last, which only repairs setup; and that session saw it with no
   wire at all (19.8 ps), since ``read_spef`` drops the placement estimate
   of every net that the SPEF does not hold, which a session of our own
   showed on F7a's repaired database (188.3 ps estimated, 19.8 ps after
   ``read_spef``, 188.3 ps after a new estimate).

``net13343`` (the other 5 FF pins)
   46 test-enable pins behind ``load_slew13360``, a net the ECO did not
   change: 299.6 ps at FF on F7's routed database before the ECO, 322.9
   ps after the ECO's route laid it again. The hold sessions split nets
   near the limit only from 48 loads.

Changes that follow (``443d09f``)
---------------------------------

* The hold sessions split nets near the slew limit (a load at 256 ps or
  more) from 24 loads, not 48 (``MYEIK_ECO_NEAR_LOADS``).
* The last slow session estimates every net from its placement again,
  splits changed nets of 24 loads or more at 140 ps or more
  (``MYEIK_ECO_FINAL_WIDE_LOADS``), and reads the session's SPEF again
  before its setup repair. Run on F7a's repaired database, it split
  ``net24053`` and ``net24058`` (25 loads, 191.5 ps estimated) with four
  buffers and left setup met on its estimate.
* Both thresholds are in the Makefile, not in ``flow/config.mk``, which
  every stage reads, so that changing them redoes only the ECO stage.

Neither change has run on a routed layout yet.

What F7b shows, and what it does not
------------------------------------

* The ECO stage as it stands since ``b64ffa4`` (port registers' later
  clock, hold-corner slew work, threshold-voltage step) closes setup and
  hold at sign-off on this database. The margins are thin (+1.5 and
  +1.2 ps): the threshold-voltage step took the last 33 setup endpoints
  from under 0 ps to met without routing.
* A run of ``make signoff`` of ``f6cbbc2`` would repeat F7b up to the
  route's violation (the ECO's sessions and route are unchanged and the
  router repeats itself at a fixed thread count), but its repair loop
  would not get the three nets by hand: it would take one more session
  per DRT-1231 pin, and which pins the smaller window meets after the
  first is not known.
* Every ECO session up to F7b timed the nets that an earlier session had
  made without wire parasitics (the ``read_spef`` finding above), in
  setup and hold alike: optimistic for setup, pessimistic for hold.

Later change
------------

The sessions now write the placement estimate of every net to a SPEF of
its own and read the changed nets' part of it after the extraction's
(``eco_repair.tcl``); a session of our own on F7a's repaired database
showed that two SPEFs read one after the other add up (188.3 ps at
``net24053``'s far load from the estimate, 289.8 ps at SS on
``net13343`` from the extraction). The last slow session on that database
then split the same two nets with four buffers as with the work-around of
``443d09f``, which it replaces, and left setup met on its estimate (7
endpoints under 0 ps before its repair). Not yet on a routed layout.
