Myeik-IBC integration notes
===========================

Each decoder pipe of the SoC carries one ``myeik_ibc``. The block takes one
command per prediction block from the entropy decoder, reads its references
from its own window of the current and previous CTU or from the frame store,
adds the residual and hands the reconstructed, unfiltered samples to the loop
filter. The port rules are in *Myeik-IBC interface* and the design in
*Myeik-IBC specification*.


What the SoC gets
-----------------

- The bank-bound rate of fetch units, and the slower rate of a chain of
  blocks that each reference the one before, given in the specification's
  Pipeline section. Units with frame-store words are paced by the AXI4 port.
- Reconstructed samples on the loop-filter port in command order, four beats
  per fetch unit.
- Frame-store reads only, never writes, with at most ``OUTSTANDING`` bursts
  in flight and no read of a CTU before the visibility time below.
- Sticky error flags and counts in ``STATUS``, ``BV_ERRORS`` and
  ``FS_ERRORS``. A bad vector or a read error never stops the block.
- A hard block of 244.442 x 152.675 um with its own clock tree, signal pins
  on all four edges and its supply pins on M7, delivered as the views listed
  under Views.


What the SoC must provide
-------------------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - item
     - requirement
   * - commands
     - A copy or external command over every 8x8 region of every decoded CTU,
       CTUs in raster order in one tile, a picture start before each picture
       and a slice start with its first CTU address before each later slice.
   * - block sizes
     - Widths and heights of 8 to 64 in steps of 8 (see Limitations).
   * - residual beats
     - Four beats per fetch unit in the order of the interface's Beat order.
       For an external command the beats carry the reconstructed samples.
   * - loop filter
     - Takes the beats in the same order and stores them unfiltered at
       ``BASE_c + y * STRIDE + x`` with the ring's base and stride.
   * - visibility
     - A CTU's unfiltered samples are readable by the block within
       ``FS_VISIBLE`` core cycles of the last beat of its last unit.
   * - AXI4 port
     - Reset with ``rst_core_n`` delayed by 8 clk_core cycles.
   * - clocks
     - clk_core into the south-west corner pin and clk_ring into the west
       edge, both running through every reset. The neighbors' registers on
       each port are clocked at the block's mean register arrival (Clocks).
   * - ``div_align``
     - A one-cycle pulse every fourth clk_core cycle from a clk_core register
       of the clock controller, in the phase of the neighbors' dividers.
   * - resets
     - ``rst_core_n`` low for at least 2 clk_core cycles and ``rst_ring_n``
       for at least 2 clk_ring cycles, with the longer times of Resets at
       power-up and when both are reset.
   * - port timing
     - The budgets, drivers and loads of Port timing.
   * - ring
     - One node on the register ring at the address ``RING_NODE``, which no
       other node uses.
   * - supply
     - M8 straps across the block's M7 supply pins at least at the feed
       points of the IR check (Supply).
   * - test pins
     - ``test_mode`` and ``scan_en`` held at 0 outside test.


Commands and beats
------------------

Blocks coded in another mode (intra or palette) are reconstructed by another
unit and sent to this block as external commands, with the samples as the
residual (0 to 255 in the 9-bit field) and a prediction of 0. The block
writes them into its window so that later copies can reference them. A
region that no command covers is never written, and a copy that references
it waits forever.

The block rejects references above the first CTU of the current slice, which
also keeps them away from the CTUs of a slice that the decoder dropped. The
residual source and the loop filter see the fetch units of a block in
z-scan order, and a non-square block's units skip the positions outside it.


Clocks
------

clk_core enters at the ``clk_core`` pin on the south edge, 2.3 um from the
south-west corner, where the block's own tree starts. The tree takes the
clock from there to every register, so the SoC delivers clk_core to that pin
only. clk_mem and clk_cmd are made inside the block by clock gates on
clk_core and are not ports. clk_ring enters on the west edge and is
asynchronous to everything else.

The insertion that the block adds counts from the pin to the register clock
pins. The port budgets below do not count from the pin but from the mean
clock arrival at the block's registers, so the SoC must clock the neighbors'
port registers at that mean arrival and not at the pin. For release run F7
at SS, a register clock pin sees clk_core 432.4 ps after the pin at the
latest (F6: 421.8), and the mean is 325.8 ps (the other corners are under
Figures of the release run). The Liberty models carry the insertion as the clock tree path
of ``clk_core`` and ``clk_ring``, so the SoC's tree can be balanced against
it.

``div_align`` phases the divide-by-2 and divide-by-4 clocks while the three
domains of ``rst_core_n`` are held in reset. The clk_core edge after the one
that samples it high
is a rising edge of both, and it must be a rising edge of the neighbors'
clk_mem and clk_cmd as well. It is a clk_core input with the 450 ps budget of
the table below, like a residual bit, and the SoC's driving register must sit
on the same clock as the neighbors' dividers. The block holds all three
domains in reset for at least 17 clk_core edges on every reset, and a pulse
comes every 4 cycles, so each reset catches at least four. The pulse may
keep running after the reset if it stays in phase. A
pulse out of phase after the reset is ignored and sets ``align_error``,
which only ``rst_core_n`` clears.


Resets
------

Both reset pins are asynchronous and active low. ``rst_core_n`` is sampled
by one controller in clk_core, which closes the ports of the core, memory
and command domains, resets their logic, holds the reset for at least 16
cycles and reopens the ports once the logic runs again. A pulse that one
clk_core edge samples is enough. The ring node samples ``rst_ring_n`` through
its own sequencer. The edges at which each port closes and opens are given
in the interface (*Myeik-IBC interface*, section Resets).

==============  ==================  ==========================  =====================================
reset           minimum low time    domains                     what it clears
==============  ==================  ==========================  =====================================
``rst_core_n``  2 clk_core cycles   clk_core, clk_mem, clk_cmd  core, memory and command logic, the
                                                                core's set, flags and counts
``rst_ring_n``  2 clk_ring cycles   clk_ring                    the ring node's staging and committed
                                                                sets and its status copy
==============  ==================  ==========================  =====================================

At power-up ``rst_core_n`` must be low for at least 32 clk_core cycles and
``rst_ring_n`` for at least 4 clk_ring cycles. When both are reset,
``rst_core_n`` must stay low until 4 clk_ring cycles after ``rst_ring_n`` has
fallen, so that the ring node has cleared its committed set before the core
asks for one. The divider counters are never reset. A transfer that
completes before its port closes is taken and then cleared with the logic,
so a command or a beat taken in that window is lost (interface, Resets). The
AXI interconnect port must be reset with ``rst_core_n`` delayed by 8
clk_core cycles for the same reason: a read in flight at the reset is
forgotten by the block, and the delay lets ``axi_arvalid`` fall first.

Power-up:

1. Start clk_core, clk_ring and ``div_align`` with ``rst_core_n``,
   ``rst_ring_n`` and the AXI interconnect port in reset, and hold the
   resets for at least their power-up times.
2. Release ``rst_ring_n`` and write the configuration as below, ending with
   ``COMMIT``. The ring node passes flits from its sixth clk_ring edge after
   the release.
3. Release ``rst_core_n`` and the AXI port, before or after the ring writes.
   ``cmd_ready`` rises once the set has reached the core and is active,
   within 12 clk_ring cycles if the ring already holds a committed set.

A core reset alone, to recover a pipe, resets the AXI interconnect port with
it and needs no ring access, because the ring sends its committed set again.
The block forgets partly sent commands and beats, so the entropy decoder,
the residual source and the loop filter must start over with a picture
start. A unit cut short at the loop-filter port must be dropped by the loop
filter. The flags and counts are cleared.

A ring reset alone loses the staging and committed sets but not the set that
the core uses, and the other ports go on. A new set then needs a full write
of the registers and a ``COMMIT``.

In ``test_mode`` the sequencers are bypassed, and the pins reset and open
every domain in the cycle that they change.


Port timing
-----------

Every budget counts from the mean arrival of the port's clock at the block's
registers, in both directions. An input budget is the latest time after that
edge at which the SoC's data may reach the pin, and an output budget is the
time that the SoC needs after the pin before its capturing edge. Every
minimum is 0. The block's timing is closed with the driver and load below,
so the SoC's drivers must be at least as strong and its loads no larger.

=========================================  ========  ====================  =======================
ports                                      clock     input max (ps)        output max (ps)
=========================================  ========  ====================  =======================
``res_*``                                  clk_core  450                   500 (``res_ready``)
``lf_*``                                   clk_core  450 (``lf_ready``)    500
``div_align``                              clk_core  450
``cmd_*``                                  clk_cmd   1,800                 2,000
``axi_*``                                  clk_mem   900                   1,000
``ring_*``                                 clk_ring  8,000                 8,000
``scan_in``, ``scan_en``, ``scan_out``     clk_core  450                   500
every port, shift mode (100 MHz)           clk_core  3,000                 3,000
=========================================  ========  ====================  =======================

Every input, the clock pins included, is driven by a ``BUFx4_ASAP7_75t_R``,
and every output drives 4.0 fF. The setup uncertainty is 3% of the period,
and the hold uncertainty 10 ps.

The resets need no timing against the block's clocks, because each pin is
synchronized in the block. Inside the block the way from each reset pin to
its first synchronizer stage is bounded by 1 ns. ``test_mode`` is static.

For hold, a minimum of 0 means that the block's hold is closed against a
neighbor clocked exactly at the mean arrival. The margin left at the FF
corner is what the SoC may spend on the skew between its neighbors' clock
and that arrival, less its own path delay. In release run F3 the outputs
hold 20.6 ps beyond the minimum (``lf_data[346]``). The largest hold
constraint in the FF model is 206.4 ps after the edge at the pin
(``axi_rid[1]``), 30 ps before the mean arrival.


Configuration
-------------

The block's ring node answers at the address ``RING_NODE`` (6'd1). Its
registers are listed in *Myeik-IBC interface*, section Register ring: the
read-only ``ID`` at 0x00, the picture size, stride, plane bases and
``FS_VISIBLE`` at 0x01 to 0x0D, ``COMMIT`` at 0x0E, and ``STATUS``,
``BV_ERRORS`` and ``FS_ERRORS`` at 0x10 to 0x12.

1. Write ``PIC_WIDTH``, ``PIC_HEIGHT``, ``STRIDE``, ``BASE_Y``, ``BASE_CB``,
   ``BASE_CR`` and ``FS_VISIBLE`` on the ring at the block's node address.
2. Write ``COMMIT``. The set goes to the core, where it waits.
3. Once ``STATUS.in_core`` reads 1, send the picture start of the picture
   that uses it. The block applies the set there, once the earlier picture's
   last loop-filter beat has been taken.
4. Commit the next set only once ``STATUS.active`` shows this one in use,
   because a later ``COMMIT`` replaces a set that still waits (*Myeik-IBC
   interface*, section Register ring).

``STATUS.in_core`` shows that the set reached the core and ``STATUS.active``
that it is in use. A set committed after a core reset becomes active at
once. ``FS_VISIBLE`` must cover the SoC's worst path from the loop-filter port
to memory that the AXI port reads. A larger value only delays the few reads
that reference the end of the CTU two back.


Frame store
-----------

The AXI4 port reads 8-byte words in bursts of one or two beats and splits a
pair that crosses a 4 KB line. Reads of different IDs may return in any
order. ``axi_rready`` is high whenever the block is out of reset, so the
block never holds back an R beat.


Physical view
-------------

The block is a fixed outline of 244.442 x 152.675 um with every signal pin on
an edge, M5 on the north and south edges and M4 on the east and west edges.
Signals use M1 to M7, and the LEF blocks all of them over the whole outline,
so the SoC routes over the block on M8 and above. Pin regions are set by
``flow/scripts/pins.tcl``, and the positions below are those of release run
F3 (x along the north and south edges, y along the east and west edges, from
the south-west corner):

=====  ========================================================  ===============
edge   pins                                                      F3 span (um)
=====  ========================================================  ===============
south  ``clk_core``, within 2 um of the core's west edge          2.3
south  ``scan_en``, ``scan_in``, ``scan_out``, ``test_mode``,     6.2 to 122.2
       ``div_align``, ``rst_core_n``, ``rst_ring_n``, up to the
       middle of the edge
north  ``res_data``, each component's 144 bits above the           66.9 to 193.7
       channel of its bank column
north  ``res_valid``, ``res_ready``, between the first two         98.6
       bank columns
east   ``lf_*``, north half                                       107.1 to 151.9
east   ``axi_*``, from 2 um above the return buffers to the        37.0 to 43.5
       middle
west   ``cmd_*``, north half                                      76.4 to 151.9
west   ``clk_ring``, ``ring_*``, south half                       6.9 to 25.4
=====  ========================================================  ===============


Supply
------

The supply pins ``VDD`` and ``VSS`` are the block's M7 straps, 0.544 um wide,
running up the core from y = 1.34 to 151.21 um, with a VDD and VSS pair every
2.7 um (88 VDD and 89 VSS straps in F3). The SoC joins them with M8 straps
and V7 vias where they cross.

The IR figure assumes ideal feed points at the crossings with the SoC's M8
straps: VDD at y = 25, 75 and 125 um and VSS at y = 50, 100 and 150 um, on
every M7 strap of the net (264 VDD and 267 VSS points in F3).
``make power-sources`` writes them from the floorplan, and they are listed
in ``signoff/myeik_ibc.toml`` under ``[power]``. The SoC's straps must cross
the pins at least that often. The block's share of the static drop is 3% of
the supply on each rail, counted from those points, and F7 takes 1.34% on
VDD and 2.60% on VSS (F6: 1.32% and 2.60%). Whatever the SoC's grid loses between its bumps and
the feed points adds to that.


Figures of the release run
--------------------------

The figures marked F7 come from release run F7, ``make signoff`` in a clean
clone of 35eb854, the layout of release 1.0 (``runs/r18_release_f7.rst``:
its whole sign-off run, the own checks and ``make views`` on its final
database); those marked F3 come from release run F3 (``make signoff`` in a
clean clone) and were not read again since.

===========================================  =========================================  =========================  ===
figure                                       value                                      source                     run
===========================================  =========================================  =========================  ===
clk_core insertion, latest register          432.4 ps SS, 331.7 ps FF                   own clock check            F7
clk_mem and clk_cmd insertion, SS            360.9 and 357.0 ps                         own clock check            F7
clk_core mean register arrival               325.8 SS, 266.2 TT, 236.2 FF ps            sign-off (clocks)          F7
clk_ring mean register arrival, SS           201.2 ps                                   sign-off (clocks)          F7
clk_core clock tree path in the model, max   400.4 ps SS, 310.8 ps FF                   Liberty views              F7
clk_core clock tree path in the model, min   259.2 ps SS, 188.2 ps FF                   Liberty views              F7
setup slack, SS                              -66.2 ps                                   sign-off (slack)           F7
hold slack, FF                               -2.4 ps                                    sign-off (slack)           F7
output setup slack, SS                       +66 ps (``lf_data[84]``)                   sign-off (slack)           F3
output hold slack, FF                        +20.6 ps (``lf_data[346]``)                sign-off (slack)           F3
latest input hold constraint, FF model       206.4 ps after the pin (``axi_rid[1]``)    Liberty views              F3
clock-to-output of ``lf_valid`` at 4 fF      563.2 ps SS, 360.3 ps FF                   Liberty views              F7
static IR drop, VDD and VSS                  1.34% and 2.60%                            sign-off (ir)              F7
power, TT                                    95.9 mW                                    sign-off (power)           F7
===========================================  =========================================  =========================  ===

The model's insertion is below the own check's because the model carries no
derates. F7 is not signed off: it misses setup at SS behind ``lf_ready``
(-66.2 ps), hold on two SRAM inputs at FF (-2.4 ps) and data slew on 52
pins of one net at FF, and clk_core misses its 350 ps insertion target and
its skew targets; clock slew, port skew, the divided clocks' crossings and
shift-mode hold at the ring node are met.


Views
-----

``make views`` writes the hand-off views of the final database
``$(RESULTS)/6_final.odb`` (``build/flow/results/asap7/myeik_ibc/base``) into
``build/views``, and ``make signoff`` runs it after the last flow stage. With
``FLOW_WORK`` it reads another run's database, for example
``make views FLOW_WORK=/var/cache/myeik/f3/flow``, and writes nothing there.
The views are not committed.

.. list-table::
   :header-rows: 1
   :widths: 24 34 42

   * - file
     - written by
     - contents
   * - ``myeik_ibc.gds``
     - copy of ``6_final.gds``
     - final layout, the SRAMs as the kit's empty fake macros
   * - ``myeik_ibc.lef``
     - ``flow/scripts/views_abstract.tcl`` (``write_abstract_lef``)
     - outline, 1,095 signal pins, ``VDD`` and ``VSS`` on M7, M1 to M7
       blocked
   * - ``myeik_ibc_ss.lib``, ``myeik_ibc_ff.lib``
     - ``flow/scripts/views_model.tcl`` (``write_timing_model``)
     - timing model of the functional mode, one per corner
   * - ``myeik_ibc.v``
     - copy of ``6_final.v``
     - final netlist with the scan chains, no supply ports
   * - ``myeik_ibc_ss.spef``
     - ``flow/scripts/views_extract.tcl`` (``extract_parasitics``)
     - parasitics of the final layout
   * - ``myeik_ibc_ff.spef``
     - copy of the SS file
     - the same RC (see below)
   * - ``myeik_ibc_func.sdc``, ``myeik_ibc_shift.sdc``
     - copies of ``flow/myeik_ibc.sdc`` and ``flow/myeik_ibc_shift.sdc``
     - constraints of both modes, with the port budgets

Each timing model is written in an OpenROAD session of its own, with only
that corner's libraries loaded (``SLOW_LIB_FILES`` or ``FAST_LIB_FILES`` of
``flow/config.mk``, the SRAMs' typical views in both). With both corners in
one session the fast model gets the slow clock-to-output and hides hold
misses at the top. On F3's database such a model gave 620.9 ps for
``lf_valid``, against 390.1 ps with the fast corner alone. The session reads
the extracted SPEF and ``myeik_ibc_model.sdc``, the functional SDC without
``set_driving_cell``, which the target writes. Left in, that line would put a buffer ahead of
``clk_core`` and count its delay into every arc. The session also removes
clk_mem and clk_cmd before writing the model, because a clock that starts
inside the block gives its ports no arc. The command and AXI4 ports
therefore have arcs to ``clk_core``.

The platform has a single set of extraction rules (``rcx_patterns.rules``),
so the SS and FF SPEF files hold the same RC. Sign-off also times ASAP7 with
one set at every corner.

``scripts/check_views.py`` (``make check-views``, run by ``make views``)
reads every view back. It reads the LEF in OpenROAD over the kit's
technology LEF, each Liberty file in OpenSTA, and the netlist linked to the
SS libraries with each SPEF. It fails when a port that should be timed has
no arc, when the FF clock-to-output or insertion is not clearly below the SS
one, when a loaded net has no parasitics, or when two views disagree on the
ports. ``make check-views-catches`` shows it failing on a fast model with
the slow timing, on a model that lost a port's arcs and on an empty folder.

What the SoC must do with them:

- Place ``myeik_ibc.lef`` as a block, reach the pins from outside the
  outline on M4 and M5, cross the M7 supply pins as under Supply, and route
  only M8 and above over the block. Stream ``myeik_ibc.gds`` in its place.
- Time the top with the two Liberty models. The models hold setup and hold
  on every timed input, the latest clock-to-output on every clocked output,
  and the clock tree path of both clock pins, all for the functional mode
  without derates. The top applies its own derates.
- Give the command and AXI4 ports a multicycle path of 4 and 2 clk_core
  cycles for setup (3 and 1 for hold) at the top, because the model times
  them against clk_core edges while they change only at clk_cmd and clk_mem
  edges.
- Check hold at the SoC's capturing registers against the output hold
  figure above, or on the netlist with the SPEF, because the models give
  only the latest clock-to-output.
- Expect no arc on ``test_mode``, ``scan_en``, ``scan_out`` and the unread
  and constant ports listed under ``[[allow]]`` in ``signoff/myeik_ibc.toml``.
  Shift mode is timed with ``myeik_ibc_shift.sdc`` on the netlist and SPEF.
- Keep ``/opt/signoff/sdc.tcl`` at hand wherever the SDCs are read. Both
  source it for ``at_mean_arrival``, which places the port budgets.

The SRAM macros are the kit's abstract models, so timing and power figures
that rest on them are estimates.


Limitations
-----------

Prediction blocks narrower or lower than 8 samples are not supported, and
widths and heights must be multiples of 8. This excludes the 8x4 and 4x8
blocks of an 8x8 coding unit and the asymmetric parts of a 16x16 coding
unit. The SoC must not send them, and streams that use them cannot be
decoded by this block (specification, Limitations).
