Trials F7a and F7v: port-register clock skew, slew splits at FF and threshold-voltage swaps after the route
============================================================================================================

F7 (r18, release 1.0) missed sign-off on setup (-66.2 ps at SS, 60
loop-filter port registers behind ``lf_ready``), hold (-2.4 ps at FF, two
SRAM write-data inputs) and data slew (52 pins at FF on one net). This
record reads those misses on F7's own final layout, gives the changes to
the ECO stage that follow from them, and two trials on copies of F7's
build: F7a, the changed ECO stage on F7's routed database before its
ECO, whose detailed route ended with one violation and no layout, and
F7v, the stage's last step alone on F7's final layout, taken to GDS with
the whole ``signoff`` run on it. Neither is a run of ``make signoff``; a
clean run of the same commit reproduces F7 up to its ECO, as F7
reproduced F6 (r18), so F7a's sessions are what such a run is expected to
give up to its route.

What F7's layout shows
----------------------

Sessions of our own on F7's final database, one corner each, with
sign-off's SPEF and the functional SDC; they gave sign-off's figures
(setup -66.2 ps at SS, TNS 0.999 ns; hold -2.4 ps at FF; 52 slew pins at
FF).

Setup
   The loop-filter port registers have 239 ps of setup slack on their
   output paths (``lf_data`` ports) and miss on their input paths from
   ``lf_ready``. Input budgets count from the mean clock arrival at the
   registers (326 ps at SS); ``lf_data[130]`` is clocked at 320 ps,
   midway between its early and late arrival, 5 ps before the mean, and
   sign-off holds port registers within 50 ps of it. The data path is
   SLVT but for two cells, so threshold voltages alone gain little: all
   swaps one step faster on the paths under +5 ps took the worst from
   -66.2 to -55.4 ps (106 cells; -60.1 ps with flip-flops left alone).
   A later clock on the registers themselves gains more: one BUFx3 RVT
   buffer ahead of the 13 loop-filter registers of one leaf net moved
   ``lf_data[130]``'s late clock arrival by 44 ps and its slack from
   -66.2 to -26.5 ps (a BUFx4f: -32.1 ps, a BUFx6f: -38.1 ps), its new
   leaf net estimated from placement.

Hold
   Both endpoints (bank 5, ``wd_in[11]`` and ``wd_in[27]``) become met
   when the last buffer before each, an LVT BUFx3 with setup slack to
   spare at SS, becomes RVT: +0.5 and +1.8 ps at FF.

Slew
   ``net11083`` (109 loads) read 273 ps at FF on the routed database
   before the ECO and 332 ps on the final one, against 320 ps: the ECO's
   route of every net laid it again, longer. An SLVT driver changes it by
   3 ps (wire and pin load set it). The ECO's FF session had run no
   ``repair_design``, since no pin was over the limit itself, and
   ``repair_design`` with a margin reports such extracted nets as repaired
   without adding a buffer.

Changes to the ECO stage
------------------------

Port registers' clock (``eco_port_register_skew``)
   In the first slow session, before any repair, every register whose
   input path from a port misses setup, which keeps 100 ps of setup slack
   on its own outputs and whose clock arrives at least 10 ps before 40 ps
   past the mean, goes behind one new buffer per leaf net, the slowest of
   BUFx2, BUFx3, BUFx4f, BUFx6f (RVT) and BUFx6f (SLVT) that keeps each of
   them at most 40 ps past the mean with a clock slew of 50 ps at most
   (``MYEIK_ECO_SKEW_*``). The hold sessions after it see the later clock.

Setup margin back to zero
   F7's 30 ps margin bought buffer stages that extraction did not bear
   out (r18); the slow sessions repair to zero again, as in F6c.

Slew at the hold corners
   Each hold session runs ``repair_design`` with the slow session's
   margin, and splits every net of 48 loads or more with a load at 256
   ps (80% of the limit) or more, changed or not
   (``eco_split_near_wide_nets``, ``MYEIK_ECO_NEAR_SLEW``).

Threshold-voltage swaps after the route (``eco_vt.tcl``)
   ASAP7's RVT, LVT and SLVT cells of one function and size share outline
   and pins (their LEF macros differ only in the implant layer), so a
   swap needs no routing. After the ECO's route the stage extracts the
   routed database, then: at SS in each mode, cells on paths under +5 ps
   of setup go one step faster (up to four rounds), and every cell's
   setup slack is recorded; at FF and TT in each mode, cells on paths
   under +2 ps of hold go one step slower, nearest the endpoint first and
   only where 25 ps of setup slack is left in the record. Latches, clock
   gates and clock network cells are never swapped.

The ECO's detailed route also keeps its result before judging it now
(``eco_route.tcl``): F7a's route below was lost because the judgement
came first.

F7a: the ECO stage of b64ffa4 on F7's routed database before its ECO
---------------------------------------------------------------------

The ECO stage's recipe (``make -n``, 14 threads) of ``b64ffa4`` on a copy
of F7's build, from its extraction of ``5_route_pre_eco.odb`` on.

ECO sessions
   =====================  ========================================  ========================================
   session                before                                    after
   =====================  ========================================  ========================================
   TT functional, clock   18 register clock pins over 55 ps         6 SRAM clock pins buffered (as F7)
   SS functional          setup -209.6 ps (73), slew 413            port registers: 55 endpoints under 0 ps,
                                                                    55 registers behind 24 new buffers
                                                                    (BUFx2 RVT on 16 leaf nets, BUFx3 RVT
                                                                    on one, BUFx6f SLVT on 7, where the
                                                                    registers sat 15 to 24 ps past the
                                                                    mean already); then setup +2.6 ps,
                                                                    slew 0: 77 buffers from
                                                                    repair_design, 6 nets split with 11,
                                                                    13 wide nets with 26, 6 buffers and
                                                                    6 resized by repair_timing
   SS shift               met                                       met
   FF functional          hold -20.0 ps (9)                         8 wide nets near the slew limit split
                                                                    with 16 buffers; hold +15.0 ps, 827
                                                                    hold buffers (F7: 437)
   FF shift               hold -9.5 ps (6)                          +15.0 ps, 39 hold buffers (F7: 16)
   TT functional          hold +13.6 ps                             +23.9 ps
   TT shift               hold +13.6 ps                             +20.3 ps
   SS functional, again   setup -8.7 ps (30)                        +1.8 ps, 3 resized
   =====================  ========================================  ========================================

   The session's report right after the port registers' buffers read a
   worst setup slack of -10,208.4 ps (``report_worst_slack``). A session
   of our own that repeated the step on F7's routed database before its
   ECO (without the TT session's SRAM clock buffers) read the same figure
   there, while ``report_checks`` on that state gave -209.6 ps as the
   worst path, as before the buffers; the repairs that followed in F7a
   ended at +2.6 ps. The figure is OpenSTA's worst slack read right after
   the edits on clock nets; it was not traced further.

ECO detailed route
   1,032 new cells, 11 resized, 3 removed; 1,991 nets to route again, the
   wires of all 81,619 nets destroyed, 437 nets without a guide given
   boxes. The router at 14 threads (93 min, peak about 35 GB, 772,922 um
   of wire) went 37,210, 4,928, 3,074, 99, 16, 16 and then 1 violation in
   every iteration up to its last:

   .. code-block:: text

      violation type: Metal Spacing
        srcs: net:_004793_ inst:u_core.u_bank_ctrl.g_bank\[7\].u_sram.u_macro
        bbox = (152.0440, 90.5940) - (152.0590, 90.6120) on Layer M2

   an M2 wire against bank 7's obstruction. The route script stopped on
   it, before it wrote the routed database (fixed above), so F7a has no
   layout and no sign-off run. In ``make`` the stage would have gone on to
   its second route mode (every net after a new global route, F6's); the
   trial's recipe ran under ``set -e`` and stopped there.

F7v: the threshold-voltage step on F7's final layout
----------------------------------------------------

The last step of ``b64ffa4``'s ECO stage alone (its recipe from ``make
-n``, 14 threads) on a copy of F7's build, from the extraction of F7's
routed and repaired ``5_route.odb``; then ORFS's ``do-finish`` and
``do-gds`` by hand (the plain ``finish`` target began to rebuild from
synthesis, since the copy's configuration was newer than its results;
it was stopped within three minutes and the three files it had rewritten,
``1_1_yosys_canonicalize.rtlil``, ``clock_period.txt`` and ``mem.json``,
were copied back from F7's build; ``1_2_yosys.v`` was untouched), and the
whole ``signoff`` run (default cores, not recorded) with the own checks
beside it. F7v carries none of the other ECO changes above: its layout
is F7's with cells swapped.

=====================  =============================================  ==========================
session                what it did                                    after (own session)
=====================  =============================================  ==========================
SS functional          52 endpoints under +5 ps; 106 cells one step   setup -55.4 ps (43)
                       faster in two rounds (a third found none)
SS shift               none under +5 ps                               met
FF functional          4 endpoints under +2 ps of hold; 3 cells one   hold +0.5 ps
                       step slower (bank 5's write-data buffers)
FF shift               3 endpoints under +2 ps (the same SRAM         hold +0.5 ps
                       inputs, now +0.5, +0.5 and +1.8 ps); none
                       swapped
TT functional, shift   none under +2 ps                               met
=====================  =============================================  ==========================

Two write-data inputs of bank 5 stay at +0.5 ps, under the step's 2 ps
aim: their paths have no other cell with a slower threshold voltage and
25 ps of setup slack to give.

Sign-off of F7v, against F7 (r18):

==============  ==============================================================  ==========================
check           F7v                                                             F7
==============  ==============================================================  ==========================
slack           setup -55.1 ps at SS on 41 of 46,163 endpoints (0.464 ns in     -66.2 (60, 0.999 ns);
                all), worst ``lf_ready`` to ``u_lf_out.lf_data[130]``; hold     hold -2.4 at FF
                met at every corner in both modes, worst +0.5 ps at FF
electrical      data slew over 320 ps on the same 52 pins at FF in both         the same
                modes (``net11083``), none at SS or TT
clocks          passed; port skew 48.6 ps at SS (clk_core, at most 50),         the same
                clock slew 50.7 ps at TT
drc, lvs        passed                                                          passed
routing         passed, 772,350 um, 986,233 vias                                the same
ir              passed, worst rail 2.60%                                        2.60%
power           95.9 mW at TT (leakage 2.095 mW against 2.093)                  95.9
gatesim         24 of 24 items passed                                           24 of 24
record          17 of 17 items within the bar of F7's recorded figures          n/a
==============  ==============================================================  ==========================

.. code-block:: text

   SIGNOFF OPEN myeik_ibc (not signed off): 27 passed; open: slack, electrical;
   not applicable: frozen, antenna, rebuilt, levels, faults

OPEN because both failing checks stand under rows of ``signoff/pending``.
The own checks beside it (``make -k check-own``): clock tree FAIL with
F7's figures (clk_core insertion 432.4 ps, skew 134.3 ps at SS; the step
swaps no clock cell), crossing table PASS, SLVT 8.02% (F7: 7.91%),
utilization 54.17%, four-state simulation and scan shift (16 chains,
21,094 flops) PASS.

What F7a and F7v show
---------------------

* The threshold-voltage step closes small hold misses on the routed
  layout without routing (F7's two, at sign-off), and buys about 11 ps
  of setup on F7's ``lf_ready`` paths, which are SLVT already: it is a
  finishing step, not the fix for those paths.
* The port registers' later clock is what the setup miss needs (40 ps
  on ``lf_data[130]`` in the probe of F7's layout; F7a's sessions met
  setup with it), but F7a's route did not converge, so its effect on a
  routed layout is not known.
* The slew split at the hold corners took eight nets in F7a's FF
  session; whether ``net11083``'s successor meets its limit once routed is
  not known either.

Next: route F7a's repaired database again, now kept with its violations
(a run of ``make signoff`` of the commit that carries this record would
route it in the stage's second mode, every net after a new global route,
if the first leaves a violation), and take the routed layout through the
threshold-voltage step and sign-off.
