Myeik-IBC design review
=======================

The plan of the block was reviewed against the requirements before design
work began, by working concrete cases through it. Every finding came with a
case that fails, and each was settled in the plan as below. The status
column gives the result of the named test or run at the commit that the
README names, or open where it has not run yet.

.. list-table:: Findings of the review
   :header-rows: 1
   :widths: 5 37 8 28 16 6

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
     - status
   * - R1
     - With the window half taken from picture x, two consecutive CTUs share
       a half at the wrap of a row with an odd CTU count (1600 wide, 25 CTUs)
       or in a picture one CTU wide. The new CTU clears the half, late writes
       of the old one set its bits again, and a (-8,0) or (-8,56) reference
       reads the old CTU's samples.
     - high
     - The half is bit 0 of the CTU address and the window is the current
       and previous CTU in decoding order. The first unit of a CTU clears
       its half only when no write to it is pending.
     - ``+test=window_edge``, ``model/ibc_pipeline.m``
     - passed (bench and model)
   * - R2
     - In a picture 128 or 64 wide, the first block of a CTU row can
       reference the last block of the row above, decoded just before it
       (vector (120,-8) or (56,-8)). The plan read it from the frame store,
       before that block had even issued.
     - high
     - The previous CTU is read from the banks. A frame-store read waits
       until every CTU it touches left the loop-filter port at least
       ``FS_VISIBLE`` core cycles earlier.
     - ``+test=visibility``
     - passed
   * - R3
     - ``cmd_ready`` rose a few cycles after ``rst_core_n``, before the ring
       had reloaded the picture size and bases, so legal vectors were
       rejected and frame-store reads went to address 0.
     - high
     - ``cmd_ready`` stays low until the core's set is reloaded, and the
       reset length counts the reload.
     - ``+test=reset_core``
     - passed
   * - R4
     - Port handshake outputs from synchronous-reset registers stayed high
       until the edge after the reset asserted (for the whole reset with the
       dividers stopped), so a neighbor counted a transfer that the block
       lost.
     - high
     - Each port is closed by a register of its own clock before the
       logic behind it is reset (case 5 below replaced the asynchronous
       gating), and the divider counters run through reset.
     - ``+test=reset_core``
     - passed
   * - R5
     - A row with words at 4088 and 4096 becomes two single-beat bursts.
       Both were taken as first beats and written to the first return buffer
       at the same place.
     - high
     - The tracker names the buffer of each beat by the word's place in the
       row, a slot is done when all its pieces are back, and an error on any
       piece marks the unit.
     - ``+test=frame_store``, ``model/ibc_messages.m``
     - passed (bench and model)
   * - R6
     - Word parity does not always alternate (Nx2N blocks, a 24-wide CTU at
       the right edge of a 1368-wide picture), so a write buffer that waits
       for a partner fills and stops issue for good.
     - medium
     - A row pair is written alone when no partner waits, and issue takes a
       write-buffer credit per parity for every unit in flight.
     - ``+test=workload``, ``model/ibc_pipeline.m``
     - passed (bench and model)
   * - R7
     - In shift mode a mux around a flop divider took 52 to 70 ps off the
       divided sinks, and the ring tree from its own pin joined clk_core
       about 150 ps early, so skew exceeded 80 ps.
     - high
     - The divided clocks are clock-gate outputs held open in test, and the
       ring's test clock is a clk_core tap at the core's mean arrival.
     - sign-off timing in shift mode, the project's skew script
     - passed for hold: in the whole sign-off run of release run F5's layout
       (without its ECO stage, extracted, ``runs/r15_release_f5.rst``)
       shift-mode hold between the ring core's snapshot registers and the
       ring node's copy registers is met at every corner (F3: -16 ps at FF
       and -6 ps at TT on 31 and 15 endpoints). The cause was the flow's
       own shift-mode sessions, which held ``scan_en`` at 1 and never saw the
       capture paths; they now leave it free. Shift mode's only hold miss
       there is -3.9 ps at FF on 5 SRAM write-data inputs, shared with the
       functional mode. Skew is still open: the project's skew script reads
       144.3 ps within clk_core in shift mode at SS (F3: 163 ps), while the
       ring's branch lands within 56 ps of the core at every crossing. In
       release run F7 (``runs/r18_release_f7.rst``) shift-mode hold at the
       ring node is met at every corner; shift mode's only hold miss is
       -2.4 ps at FF on 2 SRAM write-data inputs, shared with the
       functional mode, and the skew script reads 146.8 ps within clk_core
       in shift mode at SS, with the ring's branch within 55.3 ps of the
       core at every crossing.
   * - R8
     - With supply pins on M6 under M7 signals the SoC could feed them only
       at the block edges, and the macros alone dropped about 4.6% at the
       centre, which a check that feeds every pin does not show.
     - medium
     - The M7 straps are the supply pins, and IR is judged with the SoC's
       feed points on them as the sources.
     - ``signoff`` ir check with the M7 feed points
     - passed on release run F3's layout (``signoff run --only ir``,
       ``runs/r08_grid_routing_clock.rst``): with M7 strap pairs every 2.7
       um and the feed points written from the floorplan
       (``scripts/power_sources.py``, 264 on VDD and 267 on VSS, checked
       in ``make signoff``), VDD drops 1.70% and VSS 2.59% (F2, with pairs
       every 10.8 um: 2.34% and 5.74% at the return buffers' corner)
   * - R9
     - Return buffers under the bank columns need 42 + 10 + 42 + 10 + 33.6
       = 137.6 um of a 134 um core height, and turning them by 90 degrees
       breaks their supply connection.
     - low
     - Both buffers stand upright at the east edge in its south part.
     - ``scripts/check_floorplan.py``
     - passed on the placed design

A later reading of the plan found four more cases.

.. list-table:: Findings of the later reading
   :header-rows: 1
   :widths: 5 37 8 28 16 6

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
     - status
   * - L1
     - Blocks coded in other modes (intra, palette) never enter the window,
       so a copy that references them waits at issue forever.
     - high
     - A command kind for blocks reconstructed elsewhere, with prediction 0
       and the samples on the residual port.
     - ``+test=illegal``
     - passed
   * - L2
     - Prediction blocks narrower or lower than 8 samples share an 8x8 fetch
       unit and overwrite each other.
     - medium
     - Not fixed. Sizes below 8 are not accepted, and the specification
       lists this as an open limitation.
     - none
     - open, listed
   * - L3
     - The plan did not say when a new ring configuration takes effect, so a
       set could change under fetches in flight.
     - medium
     - A committed set applies at the next picture start after the earlier
       picture drains. ``STATUS`` shows ``in_core`` and ``active``, and a
       ring reset alone keeps the core's set.
     - ``+test=ring``, ``+test=reset_mix``
     - passed
   * - L4
     - The intake did not check slices. A vector into the previous CTU, when
       that CTU belonged to a slice that the decoder dropped, waits for
       regions that are never written and hangs the block.
     - high
     - The slice-start marker carries the slice's first CTU address, and the
       interface's vector rule 4 rejects a reference above it.
     - ``+test=illegal``
     - passed

Model checking and the first testbench runs added three more.

.. list-table:: Findings of the models and the first runs
   :header-rows: 1
   :widths: 5 37 8 28 16 6

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
     - status
   * - M1
     - The CTU tag of the plan is the decoding-index parity, which is also
       the half, so it always matches and protects nothing. After a picture
       with an odd CTU count, CTU 0 of the next picture follows a CTU in the
       same half.
     - medium
     - The wait before the clear is the protection: the first unit of a CTU
       clears its half only when no write to it is pending. The tag is bit 1
       of the CTU address.
     - ``model/ibc_pipeline.m`` with ``PICTURE_START``, and its variant
       ``clear_without_wait``, which fails
     - passed
   * - M2
     - A write buffer that waits for a partner of the other word parity
       deadlocks as soon as a unit references the unit just before it.
     - high
     - A write goes alone whenever its banks are free.
     - ``model/ibc_pipeline.m`` variant ``pair_waits_for_partner``, which
       fails; ``+test=dependent``
     - passed
   * - D1
     - A dropped command leaves its region unwritten. A copy in the next CTU
       that referenced it passed the vector rules and waited at issue
       forever.
     - high
     - Rule 5 also covers the previous CTU, whose covered map the intake
       keeps, so such a reference is rejected.
     - ``+test=illegal`` (reference into a dropped block), which hung
       before the fix
     - passed

Case 5 of the second review, on the edges of the handshake outputs at a
reset, was answered after RTL freeze. A fresh reading of the new sequence,
given the requirements and the changed specification only, then found the
cases C5.1 to C5.6.

.. list-table:: Case 5 of the second review, and what a fresh reading of the new sequence found
   :header-rows: 1
   :widths: 5 37 8 28 16 6

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
     - status
   * - C5
     - ``cmd_ready``, ``res_ready``, ``lf_valid`` and ``ring_out_valid``
       fell combinationally from the asynchronously asserted reset (for
       example ``lf_valid = port_valid && rst_n``), so they could change
       inside the setup window of a neighbor that keeps running.
     - high
     - Every handshake output is a register of its own clock, or the AND
       of two, and each reset closes the ports with a register before it
       resets the logic behind them (specification, section Resets).
     - ``+test=reset_phase``, ``+test=reset_burst``,
       ``+test=reset_minimum``, the bench's edge assertion on every
       handshake output
     - passed (testbench on the RTL)
   * - C5.1
     - The first sequence gave each of the three domains of ``rst_core_n``
       its own synchronizer. clk_cmd samples the pin up to 7 core cycles
       after clk_core, so a command could be taken after the core's logic
       was reset, and a pulse of 5 to 15 cycles, or a glitch, reset some
       domains and not others.
     - high
     - One controller in clk_core samples the pin and steps all three
       domains through closing, reset and release together, holding the
       reset by itself for at least 16 cycles.
     - as C5
     - passed (testbench on the RTL)
   * - C5.2
     - Phasing by ``div_align`` was allowed as soon as clk_core was in
       reset, so it could shorten a clk_cmd period while the intake still
       ran.
     - medium
     - Phasing only while all three domains are in reset.
     - as C5
     - passed (testbench on the RTL)
   * - C5.3
     - Neither beat port marks the first beat of a unit, so a source or
       sink that is not reset with the block loses framing after a reset in
       mid-unit. After a core reset a copy from an earlier CTU waits for
       visibility that never comes.
     - high
     - The interface requires the command source, the residual source and
       the loop filter's input to be reset with ``rst_core_n``, and the
       first command after it to be a picture start.
     - interface, section Resets; not tested, since the bench's agents
       follow it
     - settled
   * - C5.4
     - ``axi_arvalid`` stays high for up to 5 cycles after the fall, while
       an interconnect port reset with ``rst_core_n`` is already in reset,
       and stale read data could reach a reused ID.
     - medium
     - The interconnect resets the block's port with ``rst_core_n``
       delayed by 8 clk_core cycles.
     - interface, section Resets
     - settled
   * - C5.5
     - A ring packet cut at a node's closing or opening loses its framing.
     - medium
     - A ring reset resets every node together, and the ring's master sends
       nothing from the fall until 8 clk_ring cycles after the rise.
     - interface, section Resets
     - settled
   * - C5.6
     - A core reset during a status copy can leave that copy mixed between
       old and cleared flags.
     - low
     - Not fixed. ``STATUS`` shows it until the next copy, within 12
       clk_ring cycles, and the specification says so.
     - none
     - open, listed

