Myeik-IBC specification
=======================

Myeik-IBC is the intra block copy predictor of an HEVC 4:4:4 screen-content
decoder. For each prediction block it copies reference samples of the current
picture, as they were before the loop filter, adds the residual, clips, writes
the result back into its own reference window and passes it on to the loop
filter. The design is one flat level, ``myeik_ibc``, in ASAP7 at a 1.0 GHz core
clock, with about 68,000 cells (the plan said 50,000; section Floorplan gives the correction), 12 single-port 256x64 SRAM banks and 2
two-clock 128x64 return buffers. We keep it flat because that size fits one
run, and one flat clock tree is the only way to hold the insertion cap and
the crossing skew without sharing their budgets between levels.

What the SoC sees at the ports (command word, vector rules, beat orders,
register ring, frame-store reads and resets) is fixed in *Myeik-IBC
interface*. Below is the design behind it, with its clocking and floorplan.


Data flow
---------

A command arrives on the command port and is decoded and checked by the
intake, which runs on the divided command clock. The block sequencer splits
each prediction block into 8x8 fetch units and decides for every word of a
unit whether it comes from the banks or from the frame store. Units wait in
order in a queue in front of issue. Issue checks the scoreboard and sends the
unit to the banks, whose words are captured, aligned to the vector, merged
with any frame-store words, added to the residual and clipped. The result goes
to the loop-filter port and, through the write buffer, back into the banks,
where it sets the scoreboard bits that later units wait for. Frame-store words
are requested as soon as the sequencer emits a unit, well ahead of issue, and
land in the return buffers.

.. code-block:: text

   cmd_data -> ibc_cmd_intake -> ibc_block_seq -> unit queue -> ibc_fetch_issue -> ibc_bank_ctrl
               (clk_cmd)             |                          (ibc_scoreboard)   (12 banks)
                                     |                                                 |
                                     v                                                 v
                              ibc_fs_request -> ibc_axi_master -> return buffers -> ibc_align
                              (clk_mem)          (AXI4 read)                           |
                                                                      res_data -> ibc_recon -> lf_data
                                                                                       |
                                                              bank writes <- write buffer

.. list-table:: Units
   :header-rows: 1
   :widths: 22 12 66

   * - unit
     - clock
     - job
   * - ``ibc_clock_ctrl``
     - clk_core
     - divider counter and clock gates, ring test clock mux, the reset
       controller of ``rst_core_n`` with the ``run`` and ``open`` registers
       of its three domains, and the ring node's reset sequencer
   * - ``ibc_cmd_intake``
     - clk_cmd
     - command skid buffer, decode, vector rules, covered map, markers
   * - ``ibc_block_seq``
     - clk_core
     - fetch units in z-scan order, word sources, CTU and picture markers,
       return-buffer slots, visibility tracker
   * - ``ibc_scoreboard``
     - clk_core
     - one bit per 8x8 region of the two window halves
   * - ``ibc_fetch_issue``
     - clk_core
     - in-order ready check, credits and issue in one cycle
   * - ``ibc_bank_ctrl``
     - clk_core
     - read and write scheduling, write buffer, bank addresses, the 12 banks
   * - ``ibc_align``
     - clk_core
     - per component: bank word capture, row and word swap, 8:1 sample
       shift, merge of frame-store words
   * - ``ibc_recon``
     - clk_core
     - per component: residual add, clip, write-buffer and loop-filter data
   * - ``ibc_res_in``, ``ibc_lf_out``
     - clk_core
     - port registers at the north and east edges, residual skid buffer
   * - ``ibc_fs_request``
     - clk_mem
     - request queue from the core, AXI4 bursts per row and component
   * - ``ibc_axi_master``
     - clk_mem
     - AR and R register slices, read tracker, return-buffer writes
   * - ``ibc_ring_node``
     - clk_ring
     - ring node, staging and committed sets, status copy, handshakes to
       the core


Samples and the window
----------------------

Samples are 8 bits in the banks and in the frame store, and residuals are
9-bit two's complement. A CTU is 64x64 samples in each of the three
components. The block supports one tile per picture, with CTUs in raster
order, so a CTU's position in decoding order is its raster address as the
interface defines it.

The window holds the current CTU and the CTU decoded just before it, 128x64
samples per component, in two halves of 64x64. A CTU occupies the half given
by bit 0 of its address. Consecutive CTUs of a picture therefore never share
a half, also at the wrap of a CTU row with an odd number of CTUs and in a
picture one CTU wide. Across a picture start they can, since addresses begin
again at 0 (see the scoreboard below). A sample is in the window when its CTU is the current one or the one
before it, whatever its x position. In a picture two or more CTUs wide the
previous CTU is the left neighbor, except at the start of a CTU row, where it
is the last CTU of the row above. Samples of older CTUs are read from the
frame store.


Bank mapping
------------

A bank word holds 8 horizontally adjacent samples of one component, with the
leftmost sample in the low byte as on the AXI data bus. Each component has
four banks, selected by the row parity ``y[0]`` and the word parity ``x[3]``.
Inside its half a sample has row ``y[5:0]`` and word ``x[5:3]``, and the bank
address is ``{row[5:1], half, word[2:1]}``, which fills the 256 words of a
bank exactly.

A fetch unit reads its 8 reference rows two at a time. Two adjacent rows
differ in row parity, and the two words that hold an unaligned row of 8
samples differ in word parity, so one read cycle uses each bank of a
component once and a unit is read in four cycles. The two words of a row may
lie in different halves, which is why the half is part of each bank's own
address rather than a common select.

As an example, take a picture 1920 samples wide (30 CTU columns) and a block
8x8 at (1032, 80) in CTU 46 with the vector (-12, -3). Its reference starts
at (1020, 77). The left word of each row starts at x = 1016, word 7 of CTU 45
(half 1), and the right word at x = 1024, word 0 of CTU 46 (half 0). The
first read cycle fetches rows 77 and 78, which are rows 13 and 14 of their
CTU row:

===============  ==========  ====================  ================  ===========
row, word        bank        ``row[5:1]``          half, word[2:1]   address
===============  ==========  ====================  ================  ===========
13, left (7)     odd, odd    6                     1, 3              55
13, right (0)    odd, even   6                     0, 0              48
14, left (7)     even, odd   7                     1, 3              63
14, right (0)    even, even  7                     0, 0              56
===============  ==========  ====================  ================  ===========

Alignment puts the odd-row words first because the reference starts on an
odd row, and takes samples 4 to 11 of the concatenated left and right words.
The next three read cycles fetch rows 15 to 20 in the same way.


Fetch units
-----------

A prediction block is split into 8x8 fetch units in z-scan order, the Morton
order of the units' local coordinates (ux, uy) inside the block. Widths and
heights run from 8 to 64 in steps of 8. The sequencer steps through the
Morton codes of the block's bounding square and skips those outside a
non-square block, so a 32x16 block gives the units (0,0), (1,0), (0,1),
(1,1), (2,0), (3,0), (2,1), (3,1). Stepping one code per cycle keeps ahead of
the banks for every shape that HEVC produces, at most 2.75 codes per unit
(16x64 and 8x32). Tall 8-wide shapes that only the command word allows need
more, up to 6.6 codes per unit for 8x40, which is slightly slower than the
banks.

For each unit the sequencer computes the reference position and, for each of
its rows, whether the left word and the right word come from the banks or
from the frame store. The CTU of the word decides. The current and the
previous CTU are in the banks, and every older CTU is in the frame store. The
three components share the same source masks. Consecutive 8x8 units in
z-scan order alternate their destination word parity, which the write
scheduling below relies on in the common case.


Command intake
--------------

The intake takes at most one command per clk_cmd cycle, one block every 4
core cycles, so it never limits the banks. It decodes the three kinds of the
interface's command word and passes blocks and markers to the core through
a descriptor FIFO.

Copy commands are checked against the five vector rules of the interface.
Rules 1 to 4 are arithmetic on the block, the vector, the picture size and
the first CTU of the slice. Rule 5 uses a 64-bit covered map of the current
CTU's 8x8 regions. A region is covered once an accepted command of this CTU
contains it, and the check is that the reference's regions inside the
current CTU are all covered. A block that breaks a rule still covers its
regions, because it is written with the prediction 128. The map is cleared
by the first block of a new CTU.

External commands carry blocks that another unit reconstructed (intra or
palette). They pass through the pipeline with the prediction 0 and take no
bank or frame-store reads, so their samples arrive as residual beats and are
written to the banks and the loop filter like any other block. Later copies
can then reference them. This is why the interface asks for a command over
every region of every decoded CTU, since a reference to a region that nothing
writes would wait at issue forever.

A picture start clears the CTU tracking, the covered map and the slice's
first CTU. After a picture start the intake takes up to two more commands
into its buffer and passes none on until the core has taken the earlier
picture's last loop-filter beat and applied any waiting set, so the intake
and the core change sets at the same command. A slice start sets the first
CTU of the slice, and rule 4 rejects a reference whose top-left CTU is below
it. The top-left CTU is the lowest CTU address that the reference touches in
raster order, so this one check covers the whole reference. It also keeps
references away from the CTUs of a slice that the decoder skipped, which
were never written. The intake does not check that a slice start is not
lower than the last block's CTU. A lower value only lets rule 4 pass more
references, which rules 3 and 5 still keep on decoded samples.

Dropped commands (reserved kinds and markers, and blocks that leave the
picture, cross a CTU boundary or go back in CTU order) cover nothing. The
intake's error events become single-cycle pulses on clk_core for the ring
node's flags and counts.


Scoreboard and the slide
------------------------

The scoreboard holds one bit per 8x8 region of each half, 128 bits. A bit is
set at the clock edge at which the bank captures the last write of its
region. Issue checks that every region touched by the bank words of the unit
at the head of the queue is set. The bank words of a unit touch at most four
regions, possibly in both halves.

Bit 0 of a CTU's address selects its half, and bit 1 is its tag. CTU n and
CTU n-2 share a half but differ in the tag. Every bank write carries the tag
of its CTU, the scoreboard keeps the tag of the CTU that owns each half, and
a write sets a bit only when the two match. The slide orders the change of
owner. The first unit of a new CTU waits at issue until no unit with a write
to its half is in flight (issued but not wholly written, in the pipeline or
in the write buffer). It then clears the 64 bits of that half and takes
ownership in the cycle in which it issues. The wait is the measure that
holds in every case. The tag alone fails across a picture start, where CTU 0
of a new picture can follow a CTU of the same half and the same tag (the
Murphi pipeline model shows this with its wait switched off). The other half, which holds
CTU n-1, keeps its bits, so no waiting fetch of CTU n-1 loses its regions.
Because CTU n-1 lies between them, the last writes of CTU n-2 are normally
long done and the wait is zero. It matters only when CTU n-1 has few units,
as a narrow CTU at the right or bottom edge of a picture has. A picture start
clears both halves once the earlier picture has drained.

The scoreboard cannot deadlock. The intake keeps a covered map of the
current CTU and of the CTU before it, and rejects a reference to any region
of either that no earlier, accepted command covered. A dropped command leaves
its region uncovered, so a reference into it is rejected rather than left
waiting. Issue therefore only waits for regions that units ahead of it in
order will write.


Bank schedule and write buffer
------------------------------

Per unit and component the banks serve 16 reads and 8 writes. Reads use all
four banks of a component for four cycles. The 8 written rows go to the two
banks of the unit's word parity, one row pair per write cycle, so a unit
written alone takes four cycles on half the banks. A read and a write cannot
share a single-port bank, and 24 accesses on 4 banks bound the banks at 6
cycles per unit.

To reach that bound the scheduler pairs a row pair of an even-parity unit
with a row pair of an odd-parity unit in one write cycle. In steady state a
unit then takes four read cycles and two paired write cycles. Reads have
priority, and the write buffer holds reconstructed row pairs until a cycle
without reads. It holds two units of each parity.

Parity does not alternate everywhere. Nx2N blocks give pairs of equal parity,
and a CTU 24 samples wide at the right edge of a picture gives runs of it.
The scheduler therefore writes a row pair alone whenever no partner of the
other parity is waiting, and such runs cost 8 cycles per unit. Issue takes a
write-buffer credit of the unit's parity, two per parity, and the last row
pair's write returns it. Issue stalls only for lack of a credit, so the write
buffer never overflows, and once issue stops the banks are free for writes.


Pipeline
--------

A unit goes through issue (I), four bank read cycles (B0 to B3), capture (C),
align (A), reconstruct (R) and the write buffer (W). Each stage is one
register level at 1 GHz. Row pair k of a unit, rows 2k and 2k+1 of all three
components, moves one cycle behind row pair k-1:

=====  ====================  ==================================================================
stage  cycle of row pair k   work
=====  ====================  ==================================================================
I      0                     scoreboard check, credit, slide, unit leaves the queue
Bk     1 + k                 bank addresses registered and rows 2k and 2k+1 read
C      2 + k                 bank words captured in the registers beside each bank pair
A      3 + k                 row and word swap, 8:1 shift, frame-store words merged
R      4 + k                 residual beat k added, clip to 0..255, loop-filter beat k
W      5 + k                 row pair enters the write buffer, written in a later write cycle
=====  ====================  ==================================================================

R needs the unit's residual beat and room at the loop-filter port. When
either is missing the stages up to R hold, and the idle read cycles go to
writes.

The ordering loop, from a row's write to the first bank read of a unit that
references it, may take at most 5 cycles. The last row pair of a
unit enters the write buffer in cycle 8 and is written in cycle 9 at the
earliest. Its scoreboard bit is set at the end of that cycle, a dependent
unit is checked and issued in cycle 10 and reads in cycle 11. The loop is
therefore 3 cycles, which leaves room for 2 transport stages if distance
needs them.

Independent units run at the bank bound of 6 cycles per block. A chain of
8x8 blocks each referencing the one before issues every 10 cycles, and one
cycle more when a read of another unit holds the write cycle, so it runs at
about 11 cycles per block against the 16 allowed.


Frame-store path
----------------

When the sequencer emits a unit with frame-store words, it gives the unit one
of 5 return-buffer slots (24 rows each, 120 of a buffer's 128 words) and,
once the visibility rule below allows, pushes a request (slot, reference
position, left and right word masks per row) into an 8-entry queue that ``ibc_fs_request`` reads on clk_mem. The unit queue in
front of issue holds at least 8 units, so requests can run ahead of issue by
the whole return-buffer capacity.

For each row and component the request path reads the one or two 8-byte
words of the reference row as one INCR burst of 1 or 2 beats at
``BASE_c + y * STRIDE + x`` rounded down to 8 bytes. A burst may not cross a
4 KB boundary (*AMBA AXI and ACE Protocol Specification*, section A3.4.1,
Address structure). Because words are 8-byte aligned, a 2-beat burst crosses
one only when its first word starts 8 bytes below the boundary, and that
burst is sent as two single-beat bursts.

Every outstanding burst has its own ID and an entry in the read tracker, so
returns may come in any order across IDs. ``OUTSTANDING`` sets the number of
entries and most of the area of this path. The plan asked for 32 and accepted
16 to 64 after trial synthesis. The first synthesis gave 112,760 cells against
the planned 50,000, so we set ``OUTSTANDING`` to 16, the end of the range
nearest the plan. Five return-buffer units of 24 rows, with one or two bursts a
row, still keep 16 bursts in flight (the frame-store run of the testbench fills
the tracker in each picture). An entry names the slot, component and row of its burst
and the return buffer of each beat, by the word's place in the row. The left
word of a row goes to the first buffer and the right word to the second,
whatever the burst, so the two single beats of a split land in different
buffers. Each beat is written at ``slot * 24 + component * 8 + row``, and a
slot is done when all its pieces have returned. A beat with SLVERR or DECERR
writes zeros and marks the slot, and the unit counts once in ``FS_ERRORS``.

A unit with frame-store words issues once its slot is done. The return
buffers are read one row of one component per core cycle, both words at once,
so such a unit spends 24 core cycles at the align stage, and its slot is then
released. A unit read wholly from the frame store needs 48 beats, 96 core
cycles at the AXI port, so the port and not the readout sets the pace of
that path.

The loop filter stores its unfiltered input in the frame store with a delay
that the block does not see. A frame-store request therefore waits until
every CTU that it touches left the loop-filter port at least ``FS_VISIBLE``
core cycles earlier. A CTU has left when the last beat of its last unit is
taken. The tracker keeps a FIFO of 4 entries of CTU address and the cycle it
left, and a CTU is visible when an entry at or above its address is at least
``FS_VISIBLE`` cycles old. When the FIFO is full a newer CTU overwrites the
newest entry, which only delays visibility. The tracker empties at a picture
start. Only CTUs two or more back are read from the frame store, and the
full CTU between takes at least 384 cycles at the bank bound, so the reset
value of ``FS_VISIBLE`` costs a stall of at most about 130 cycles plus the
read latency, and only for a unit that references the end of the CTU two
back.


Register ring and configuration sets
------------------------------------

The ring node forwards packets one node per clk_ring cycle and answers the
packets addressed to its node address (``RING_NODE``), as the interface
describes. The configuration (picture size, stride, plane bases and
``FS_VISIBLE``) exists in four copies:

=============  ===========  ====================================================  ===========
copy           clock        loaded when                                           reset by
=============  ===========  ====================================================  ===========
staging        clk_ring     a register write to 0x01 to 0x0D                      rst_ring_n
committed      clk_ring     a write to ``COMMIT``                                 rst_ring_n
waiting        clk_core     the committed set arrives by the handshake            rst_core_n
active         clk_core     the next picture start after the drain, or at once    rst_core_n
                            when the core holds no active set
=============  ===========  ====================================================  ===========

A commit starts a toggle handshake that carries a held copy of the
committed set into the waiting copy. The ring toggles its request and keeps
the held copy still until the core's acknowledge, which follows the request
through a two-stage synchronizer at all times, toggles back across. The core
takes the set in that cycle unless either side is in reset, so it never takes
a mixed set. A later set replaces a waiting one. When the core holds neither
an active nor a waiting set it raises a level that asks the ring for its
committed set, and the ring sends it again whenever it holds one.

A waiting set becomes active at the next picture start, once the earlier
picture's last loop-filter beat has been taken, because every unit in flight
uses the active set and it must not change under them. The core applies it
in the same cycle for the intake, the sequencer and the frame-store path.
``STATUS`` shows the set's progress: ``committed`` when the ring holds it,
``in_core`` once it reached the waiting copy and ``active`` once it is in
use. While the core holds no active set ``cmd_ready`` stays low. The flags
and counts are kept in the core domain and copied to the ring over a second
toggle handshake, each time the ring has taken the previous copy.


Residual and loop-filter beats
------------------------------

Both ports carry four beats per fetch unit, in the order and bit layout of
*Myeik-IBC interface*, section Beat order. Beat k holds row pair k, so the R
stage takes residual beat k and produces loop-filter beat k in the same
cycle, and units follow the command order. The residual port has a skid
buffer behind its port registers so that ``res_ready`` comes from a
register. Because the intake passes commands on only after taking them, no
residual beat is taken before its unit's command.


Clocks
------

=========  ============================  ========  =============  =======================================
clock      source                        period    insertion cap  serves
=========  ============================  ========  =============  =======================================
clk_core   port at the southwest corner  1.0 ns    350 ps         banks, datapath and control
clk_mem    ICG on clk_core, every 2nd    2.0 ns    420 ps         AXI4 port, return-buffer writes
clk_cmd    ICG on clk_core, every 4th    4.0 ns    420 ps         command port and intake
clk_ring   port on the west edge         20.0 ns   none           ring node, asynchronous to the others
=========  ============================  ========  =============  =======================================

clk_mem and clk_cmd are pulse clocks. Each is the output of an
``ibc_clock_gate`` (an ICG cell) on clk_core, whose enable comes from a
2-bit counter in ``ibc_clock_ctrl``. Their rising edges are clk_core edges
and their high phase is clk_core's, so every flop and the return buffers'
write port see the core's pulse width. In the SDC they are generated clocks
on the gate outputs with the edges 1, 2, 5 and 1, 2, 9 of clk_core. The gate
is one cell inside the core tree and is balanced with it, and skew is at most
80 ps within each clock and between a divided clock and the core sinks that
it meets. All paths among clk_core, clk_mem and clk_cmd are timed as
synchronous at their nearest edges. clk_ring reaches the others only through
the ring node's synchronizers and handshakes, and each of those crossings is
bounded by a maximum delay without a hold check.

The counter is never reset, so the divided clocks run through a core reset.
While the three domains of ``rst_core_n`` are held in reset, a ``div_align``
pulse sampled at a clk_core edge sets the counter so that the next clk_core
edge is a rising edge of both divided clocks, in step with the neighbors'
dividers. After reset a pulse out
of phase is ignored and sets ``align_error``, because realigning would cut a
divided period short.


Resets
------

Both reset pins are asynchronous, and no register of the block has an
asynchronous reset. Each pin is sampled by two synchronizer stages, and a
sequencer then closes the ports with registered signals, resets the logic
behind them, and reopens the ports only after that logic runs again. Every
handshake output toward a neighbor is a register of its own clock, or the
AND of two registers of that clock, so it changes only at an edge of that
clock:

=====================  ========  ==========================================
output                 clock     closed by
=====================  ========  ==========================================
``cmd_ready``          clk_cmd   ``open`` of the clk_cmd domain
``res_ready``          clk_core  ``open`` of the clk_core domain
``lf_valid``           clk_core  ``open`` of the clk_core domain
``axi_arvalid``        clk_mem   ``open`` of the clk_mem domain
``axi_rready``         clk_mem   ``open`` of the clk_mem domain
``ring_out_valid``     clk_ring  ``open`` of the ring node
=====================  ========  ==========================================

While a port is closed, ``cmd_valid``, ``res_valid``, ``axi_arready``,
``axi_rvalid``, ``lf_ready`` and ``ring_in_valid`` are ignored.

Each domain has two registers in its own clock: ``run``, which holds the
domain's logic in reset while it is 0, and ``open``, which is loaded with
``run`` AND NOT ``close``. Every other register of a domain resets
synchronously while its ``run`` is 0, except the synchronizers, the divider
counter and the core's acknowledge toggle of the configuration handshake.

``rst_core_n`` serves three domains whose clocks come from one clk_core, so
one controller in the clk_core domain decides for all of them. It samples
the pin through two stages and steps through four states. Each step waits
until all three domains have taken the previous one, which it reads from
their ``open`` and ``run`` registers over timed synchronous paths:

=========  ===================================================================
state      what the controller does
=========  ===================================================================
RUN        ``close`` and ``reset`` are 0. When the second stage reads the pin
           low, go to CLOSE.
CLOSE      ``close`` is 1, so each domain's ``open`` falls at its next edge.
           When all three ``open`` read 0, go to RESET.
RESET      ``reset`` is 1, so each domain's ``run`` falls at its next edge and
           its logic takes its reset values at the edge after. Stay for at
           least 16 clk_core cycles after all three ``run`` read 0, and until
           the second stage reads the pin high, then go to RELEASE.
RELEASE    ``reset`` is 0, so each ``run`` rises at its next edge. When all
           three ``run`` read 1, go to RUN, where ``close`` falls and each
           ``open`` rises at its domain's next edge.
=========  ===================================================================

A pin that falls again during RELEASE sends the controller back to CLOSE.
The controller and the domain registers are plain flops, and ``close``,
``reset``, ``open`` and ``run`` pass between clk_core, clk_mem and clk_cmd
as ordinary synchronous paths timed at the nearest edges.

We count clk_core edges from the first edge that samples the pin low
(``E1``, the edge after the fall or the one after that if the fall comes
inside the first stage's resolving window). The second stage reads the pin
low after ``E2``, and ``close`` is set at ``E3``. Each ``open`` falls at the
next edge of its own clock, so the core port closes at ``E4``, the memory
port at ``E4`` or ``E5`` and the command port at the first clk_cmd edge from
``E4`` to ``E7``. ``reset`` is set at the edge after the last port has
closed, and each ``run`` falls at the next edge of its own clock. Where the
clk_cmd edges fall decides the rest. With ``Ec`` the clk_cmd edge that
closes the command port:

===========================  ===========  ===========  ===========  ===========
event                        Ec = E4      Ec = E5      Ec = E6      Ec = E7
===========================  ===========  ===========  ===========  ===========
memory port closed           E4           E5           E4           E5
``reset`` set                E5           E6           E7           E8
core and memory ``run`` 0    E6           E7           E8           E9
command ``run`` 0            E8           E9           E10          E11
core logic reset             E7           E8           E9           E10
memory logic reset           E8           E9           E10          E11
command logic reset          E12          E13          E14          E15
===========================  ===========  ===========  ===========  ===========

The controller reads every ``run`` at 0 one edge after the command ``run``
falls (``E9`` to ``E12``) and holds RESET for 16 edges from there. Because it
holds RESET by itself, a pulse that one clk_core edge samples is enough, and
a glitch that the first stage catches resets the whole block rather than one
domain.

On release we count from the first edge that samples the pin high (``F1``).
The controller leaves RESET at ``F3``, or 16 edges after it read every
``run`` at 0 (``E25`` to ``E28``) if that is later, and the table below then
counts from that edge as ``F3``. Each ``run`` rises at the next edge of its
own clock, ``close`` falls at the edge after the last one, and each ``open``
rises at the next edge of its own clock after that. With ``Fc`` the first
clk_cmd edge from ``F4``:

===========================  ===========  ===========  ===========  ===========
event                        Fc = F4      Fc = F5      Fc = F6      Fc = F7
===========================  ===========  ===========  ===========  ===========
core ``run`` 1               F4           F4           F4           F4
memory ``run`` 1             F4           F5           F4           F5
command ``run`` 1            F4           F5           F6           F7
``close`` cleared            F5           F6           F7           F8
core port open               F6           F7           F8           F9
memory port open             F6           F7           F8           F9
command port open            F8           F9           F10          F11
===========================  ===========  ===========  ===========  ===========

A domain's registers leave their reset values at the first edge of its clock
after its ``run`` rises, which for the command domain is the edge that opens
its port. The logic behind every port is therefore running when the port
opens. For the shortest pin the controller leaves RESET at ``E25`` to
``E28``, and the ports are open again from ``E30`` to ``E35``.

The divider counter is phased by ``div_align`` only in RESET while all three
``run`` are 0 (``core_in_reset``). A phasing can then shorten a clk_mem or
clk_cmd period only while every register of those domains that the short
period could reach holds a constant reset value. The ``run`` registers
themselves take ``reset`` from a clk_core register, a path that is timed
over one core cycle anyway. The window is open from the edge after the
command ``run`` falls until the edge at which the controller leaves RESET,
at least 17 edges, so at least four ``div_align`` pulses fall inside it.

The controller's hold time is a 16-bit shift register that fills with ones
while it is in RESET with every ``run`` at 0, and is cleared otherwise. In a
four-state simulation a counter would stay unknown after power-up, because
nothing clears it before it is first used, while the shift register is known
once it has filled.

No register of the block has an asynchronous reset, so everything comes up
from power-up with no defined value. With ``rst_core_n`` low, the pin alone
sets ``close`` at ``E3``, each port is closed by ``E7`` and the three
domains are in reset by ``E15``. The handshake outputs are undefined until
their ports close. The hold register can come up partly filled, so RESET
may then end early once the pin rises. To give the divider its phasing in
every case, ``rst_core_n`` must stay low for at least 32 clk_core cycles
after power-up, with clk_core and ``div_align`` running. ``rst_ring_n`` must
stay low for at least 4 clk_ring cycles with clk_ring running, and the
ring's handshake outputs are undefined until ``E3`` of the ring node.

The ring node is a single domain, so its own sequencer of five registers in
the ring node's clock does the same for ``rst_ring_n``. With ``E1`` the first
ring edge that samples the pin low, the third stage and ``open`` fall at
``E3``, ``run`` falls at ``E4`` and the ring logic takes its reset at ``E5``.
``open`` is a register loaded with the second stage AND the third stage AND
``run``, so the port stays closed from ``E3`` until the edge after ``run``
rises again, and a pulse that only one edge samples still resets the ring
logic once. On release ``run`` rises after ``E4'`` and ``open`` after
``E5'``, so the first flit is taken at ``E6'`` or ``E7'`` counted from the
rise.

A transfer that completes before its port closes is taken, and what it
brought is cleared with the rest of its domain when the logic is reset: a
command taken before clk_cmd's ``open`` falls is lost, and residual and
loop-filter beats taken before clk_core's ``open`` falls count as
transferred although their unit is not finished. The block marks no unit
boundary on either beat port, so the sources and sinks of those ports must
be reset with the block (*Myeik-IBC interface*, section Resets).

A core reset alone clears the three synchronous domains: the command and
unit queues, the scoreboard, the write buffer, the read tracker and request
queue, the waiting and active sets, and the flags and counts. The banks and
return buffers keep their contents, which the cleared scoreboard and slots
make unreachable. Reads in flight are forgotten, so the AXI interconnect port
must be reset with it. The ring keeps its staging and committed sets and
goes on forwarding packets. After the release the core asks for the
committed set and ``cmd_ready`` stays low until it is active, so the time
until the first command includes that reload.

A ring reset alone clears the ring node's ring side: the staging and
committed sets and the status copy. ``ring_out_valid`` is low and incoming
flits are dropped while its port is closed. The core keeps its active and
waiting sets, its flags and its counts, and every other port goes on.
Because the ring then holds no committed set, ``STATUS`` shows ``committed``
and ``in_core`` as 0 until a new ``COMMIT`` reaches the core, and ``active``
as 0 until that set is in use. The flags and counts return with the next
status copy. After both resets the block waits for a new ``COMMIT``.

The minimum low times follow from the sequencers:

- ``rst_core_n``, 2 clk_core cycles. One clk_core edge must sample it low
  outside the resolving window, which one period plus the window always
  gives. The controller then runs the whole sequence by itself.
  The core's acknowledge follows the ring's request even in reset, so the
  toggles never fall out of step, a set that arrives during the reset is
  acknowledged but not taken, and the core's request for a set, a level,
  makes the ring send it again afterwards.
- ``rst_ring_n``, 2 clk_ring cycles, for the same reason with the ring
  node's own sequencer. The synchronizers that bring the core's levels into
  the ring are not reset, and need their two stages to show the core's
  present state when the ring leaves reset.

When both domains are reset, ``rst_core_n`` must stay low until 4 clk_ring
cycles after ``rst_ring_n`` has fallen. The ring node has then cleared its
committed set before the core, leaving reset, asks for one. If the core
leaves reset first, the ring can still hand it the set from before the
reset.

A core reset during a status copy to the ring can leave that one copy mixed
between the old and the cleared flags and counts, since the snapshot
registers are reset while the ring may be sampling them. ``STATUS`` shows
it until the next copy, at most 12 clk_ring cycles later.

In ``test_mode`` the sequencers are bypassed: the reset pins drive ``run``
and ``open`` of every domain directly, so a scan pattern resets and opens
the block in the cycle it sets the pins. Leaving ``test_mode`` needs a full
reset of both pins.


Modes and scan
--------------

=======  =============  ===========  ==================  ================================
mode     ``test_mode``  clk_core     divided clocks      ring logic
=======  =============  ===========  ==================  ================================
func     0              1.0 GHz      gated by counter    clk_ring
shift    1              100 MHz      gates held open     clk_core through ``ibc_clock_mux``
=======  =============  ===========  ==================  ================================

In shift mode ``scan_en`` is 1 and the divider gates are held open by their
test enable, so the divided domains keep the same cells, and the same
balance, as in func mode. The ring logic is switched to a clk_core tap
chosen so that its sinks land at the core's mean arrival. Every scan flop is
therefore on one clock in shift, and the chains need no lock-up latches.
Capture uses the shift mode's clocks with ``scan_en`` at 0. The flow
stitches the scan flops into 16 chains of equal length, within one flop,
from ``scan_in`` to ``scan_out`` on the south edge. Every register is a scan
flop, the reset synchronizers and sequencers included, and only the SRAMs
are outside the chains. No chain ends on a synchronizer's first stage.


Floorplan
---------

.. code-block:: text

            north edge: residual pins, each component's 144 bits above its column
   +--------+------------------+------------------+------------------+-------------+
   | cmd    | Y  pair (MY | R0)| Cb pair (MY | R0)| Cr pair (MY | R0)|  loop-filter|
   | ring   |                  |                  |                  |  registers  |
   |        | align, recon Y   | align, recon Cb  | align, recon Cr  |             |
   |        | Y  pair (MY | R0)| Cb pair (MY | R0)| Cr pair (MY | R0)|             |
   |        |                  |                  |                  |             |
   | clock  +------------------+------------------+------------------+------+------+
   | control| sequencer, scoreboard, issue, bank control| AXI master  | RB0  | RB1  |
   +--------+-------------------------------------------+-------------+------+------+
   ^ clk_core at the southwest corner         south edge: test, resets, div_align

Each component is a column of four banks in two mirrored pairs. The banks of
a pair face each other with their pin edges across a 10 um channel, where the
capture and write registers of both banks sit. A component's align and
reconstruct slice lies in a 12 um row between its two pairs, so the
alignment network stays within reach of its four banks. Control sits in the
south band, central to the 12 address fan-outs. The two return buffers stand
upright at the east end of the south band with their pins facing west to the
AXI master, next to the AXI pins. The loop-filter registers line the east
edge above them, and the residual registers sit at the north end of each
column's channel. Channels between macros are at least 10 um, macros at an
edge of the core are flush with it, and macros are used as R0 and MY only,
because R90 would break their supply connection.

The core is a 1.6:1 rectangle sized for 54% utilization at the floorplan,
counting cells and macros. The margins between core and die are 2.16 um on
the west and east and 1.35 um on the north and south (8 and 5 rows), in the
same ratio, so the die is 1.6:1 too. With the macro area ``A_macro`` and the
cell area ``A_cell``:

.. code-block:: text

   A_core = (A_macro + A_cell) / 0.54
   core   = sqrt(1.6 A_core) x sqrt(A_core / 1.6)
   die    = core + 4.32 um x 2.70 um

The cell area is recomputed at the first synthesis and the outline is fixed
at RTL freeze. The planned figures are:

============================  ==============================================  ===========
item                          derivation                                      planned
============================  ==============================================  ===========
macro area                    12 x 16.72 x 42.0 + 2 x 8.36 x 33.6             8,988.7 um2
cell area                     estimate before synthesis                       6,500 um2
core area                     (8,988.7 + 6,500) / 0.54                        28,683 um2
core                          1.6:1                                           214.2 x 133.9 um
die                           core plus the margins                           218.5 x 136.6 um
bank pair (column width)      16.72 + 10 + 16.72                              43.4 um
bank columns                  3 x 43.4 + 2 x 10                               150.3 um
east strip                    10 + 8.36 + 10 + 8.36                           36.7 um
west strip                    214.2 - 150.3 - 36.7                            27.2 um
column height                 42.0 + 12 + 42.0                                96 um
south band                    133.9 - 96                                      37.9 um
room for cells                28,683 - 8,988.7, of which cells fill 33%       19,694 um2
============================  ==============================================  ===========

The planned size was corrected to the trial synthesis. The estimate of about
50,000 cells and 6,500 um2 above came before any synthesis, and with
``OUTSTANDING`` at 16, the low end of its range, synthesis gives about 68,000
cells and 10,400 um2. The difference is registers that this specification
requires: the write buffer of two blocks of 3,072 bits, and the prediction
FIFO, the residual skid FIFO and the port registers with another 5,000 bits
among them (*First synthesis and the cell count*). The design was neither
padded nor cut to meet the estimate. The outline at RTL freeze is sized by the
same rule from the synthesized cell area.

Pins are placed on M5 on the north and south edges and on M4 on the east and
west edges, both at a 48 nm pitch. On the north edge the spacing is counted
within each column:

=====  ===========  ==============================================  ====  ==============  =================
edge   length (um)  ports                                           pins  um per pin      M4 or M5 tracks
=====  ===========  ==============================================  ====  ==============  =================
north  218.5        residual, 144 bits above each 43.4 um column    434   0.30            6.3
east   136.6        loop filter on the north half                   386   0.18            3.7
east   136.6        AXI4 on the south half                          136   0.50            10.5
west   136.6        command, ring, ``clk_ring``, ``rst_ring_n``     102   1.34            28
south  218.5        ``clk_core``, ``div_align``, ``rst_core_n``,    37    5.9             123
                    test and scan
=====  ===========  ==============================================  ====  ==============  =================

The port registers sit at their edges. Budgets count from the mean clock
arrival at the registers, and each leaves the following for the block, less
the setup uncertainty and the flop's setup:

===============  ========  ===================  ==========================================
interface        clock     delay outside        left inside the block
===============  ========  ===================  ==========================================
residual         clk_core  450 ps in            550 ps from pin to flop
loop filter      clk_core  500 ps out           500 ps from flop clock to pin
command          clk_cmd   1.8 ns in, 2.0 out   2.2 ns in, 2.0 ns out
AXI4             clk_mem   0.9 ns in, 1.0 out   1.1 ns in, 1.0 ns out
ring             clk_ring  8 ns in and out      12 ns in and out
``lf_ready``     clk_core  450 ps in            550 ps from pin to flop
``res_ready``    clk_core  500 ps out           500 ps from flop clock to pin
``div_align``    clk_core  450 ps in            550 ps to the divider counter
scan             clk_core  3 ns in and out      7 ns each, shift mode only
===============  ========  ===================  ==========================================

The setup uncertainty is 3% of each period (30 ps on clk_core), so a residual
bit has about 520 ps, less the flop's setup, to reach its flop. The farthest residual pin
is about 22 um from its register at the channel's north end and is routed
over the banks on M5 to M7, which ASAP7's macros leave free.

clk_core enters at the southwest corner and its farthest sinks, the
loop-filter and residual registers in the northeast, are about 350 um of
Manhattan path away. The insertion cap of 350 ps on clk_core is therefore
the main clock risk, and an estimate near 300 ps leaves little margin. The
divided clocks' ICGs sit at the root beside ``ibc_clock_ctrl``, so their
sinks share the core trunk, and the 70 ps between the caps of 420 ps and 350
ps is room for the gate's delay beyond the buffer it replaces. The ring tree
in func mode starts at its west pin and has no cap. The project's skew script
checks the 80 ps limit within each clock and at the crossings in both modes.

The grid has M1 and M2 rails under the rows, an M5 and M6 mesh with M5
straps over every macro's M4 supply pins, and M7 straps that are the block's
supply pins. Signals use M7 too and would cover M6 straps from above, which
is why the pins are on M7. Static IR drop is at most 3% of the supply on each
rail and is judged with feed points where the SoC's straps cross the M7
pins, taken every 20 um across the die height (planned), not with every pin
fed. The 12 banks at 1.2 mW and the 2 return buffers at 0.6 mW add 15.6 mW to
the cells' own power.

Cells come from the LVT, RVT and SLVT libraries, and SLVT cells may make up
at most 25% of all cells. A project script counts them on the final netlist.


Limitations
-----------

Prediction blocks narrower or lower than 8 samples are not supported, and
widths and heights must be multiples of 8. This is an open limitation of the
block. It excludes the 8x4 and 4x8 blocks of an 8x8 coding unit and the
asymmetric parts of a 16x16 coding unit (4 and 12 samples). Two such blocks
would share an 8x8 fetch unit and overwrite each other, so the command word
cannot express them and the SoC must not send them.


Verification
------------

A Python reference model follows this document and the interface. The
testbench prints ``FIGURE cycles_per_block`` from the sustained workload and
``FIGURE dependent_cycles_per_block`` from the dependent chain. Two Murphi
models check the ordering rules before their RTL is written.
``model/ibc_pipeline.m`` runs the scoreboard, credits, write buffer and slide
cycle by cycle on a row of three CTUs, and ``model/ibc_messages.m`` runs the
frame-store requests, split bursts and returns in any order. None of these
had been run when this document was written.
