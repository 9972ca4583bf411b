Myeik-IBC interface
===================

This is what the SoC sees of ``myeik_ibc``: its ports, the command word, the
beat orders, the register ring, the frame-store reads and every reset. A
verification engineer should be able to check the block from this page and
the sample rules in the specification alone.

Samples are 8 bits. Residuals are 9-bit two's complement. A fetch unit is one
8x8 region of a prediction block in all three components.

Ports
-----

======================  =====  ======  ==========  =================================================
port                    dir    width   clock       meaning
======================  =====  ======  ==========  =================================================
``clk_core``            in     1                   1.0 GHz core clock
``div_align``           in     1       clk_core    divider alignment pulse from the clock controller
``rst_core_n``          in     1       async       reset of the core, memory and command domains
``clk_ring``            in     1                   50 MHz ring clock, asynchronous
``rst_ring_n``          in     1       async       reset of the ring domain
``test_mode``           in     1       static      1 in scan shift and capture
``scan_en``             in     1       clk_core    scan shift enable
``scan_in``             in     16      clk_core    scan chain inputs
``scan_out``            out    16      clk_core    scan chain outputs, 0 while scan_en is 0
``cmd_valid``           in     1       clk_cmd     command offered
``cmd_data``            in     64      clk_cmd     command word
``cmd_ready``           out    1       clk_cmd     command taken when valid and ready
``res_valid``           in     1       clk_core    residual beat offered
``res_data``            in     432     clk_core    residual beat, 48 samples of 9 bits
``res_ready``           out    1       clk_core    residual beat taken when valid and ready
``lf_valid``            out    1       clk_core    reconstructed beat offered
``lf_data``             out    384     clk_core    reconstructed beat, 48 samples of 8 bits
``lf_ready``            in     1       clk_core    loop filter takes the beat
``axi_arvalid``         out    1       clk_mem     AXI4 read address valid
``axi_arready``         in     1       clk_mem
``axi_arid``            out    6       clk_mem     one ID per outstanding burst, at most 16 outstanding
``axi_araddr``          out    40      clk_mem     byte address, 8-byte aligned
``axi_arlen``           out    8       clk_mem     0 or 1
``axi_arsize``          out    3       clk_mem     always 3 (8 bytes)
``axi_arburst``         out    2       clk_mem     always 1 (INCR)
``axi_rvalid``          in     1       clk_mem
``axi_rready``          out    1       clk_mem
``axi_rid``             in     6       clk_mem
``axi_rdata``           in     64      clk_mem     sample at byte address A in bits [8*(A%8) +: 8]
``axi_rresp``           in     2       clk_mem     SLVERR or DECERR marks the fetch unit
``axi_rlast``           in     1       clk_mem
``ring_in_valid``       in     1       clk_ring    flit from the previous node
``ring_in_data``        in     16      clk_ring
``ring_out_valid``      out    1       clk_ring    flit to the next node
``ring_out_data``       out    16      clk_ring
======================  =====  ======  ==========  =================================================

clk_mem and clk_cmd are made on the block from clk_core and are not ports. A
port on clk_mem or clk_cmd is sampled and driven at the rising edges of
clk_core that are also rising edges of that clock (see Clocks below). Every
valid/ready port follows the AXI rule: a valid, once raised, holds its data
until it is taken, and a transfer is one rising edge of the port's clock with
valid and ready both high.

Command word
------------

Bits ``[63:62]`` give the kind of the command.

=====  ===========  ==========================================================
kind   name         meaning
=====  ===========  ==========================================================
0      copy         prediction block predicted by a block vector
1      external     block reconstructed elsewhere (intra, palette), prediction 0
2      marker       picture or slice start
3      reserved     dropped, sets ``bad_command``
=====  ===========  ==========================================================

Copy and external commands:

============  ==========================================================
bits          field
============  ==========================================================
``[61:52]``   ``x8``: left edge of the block in samples / 8
``[51:42]``   ``y8``: top edge of the block in samples / 8
``[41:39]``   ``w8m1``: width / 8 - 1 (8 to 64 samples)
``[38:36]``   ``h8m1``: height / 8 - 1 (8 to 64 samples)
``[35:22]``   ``bvx``: horizontal block vector in samples, two's complement
``[21:8]``    ``bvy``: vertical block vector in samples, two's complement
``[7:0]``     reserved, write 0
============  ==========================================================

The vector fields of an external command are ignored.

Marker commands:

============  ==========================================================
bits          field
============  ==========================================================
``[61:60]``   0: picture start, 1: slice start, 2 and 3: reserved (dropped, ``bad_command``)
``[59:46]``   first CTU address of the slice (slice start only)
``[45:0]``    reserved, write 0
============  ==========================================================

A picture start begins a new picture at CTU 0 and a new slice at CTU 0. A
slice start sets the first CTU of the slice, which must not be lower than the
CTU of the last block. CTU addresses count in raster order,
``ctu = (y >> 6) * ctu_columns + (x >> 6)`` with
``ctu_columns = ceil(PIC_WIDTH / 64)``. Blocks of a picture must come in CTU
raster order and, inside a CTU, in decoding order, and every 8x8 region of
every decoded CTU must be covered by exactly one copy or external command.

Outcomes of a block command
---------------------------

A command whose block leaves the picture, crosses a CTU boundary, or lies in
a CTU lower than the last block's CTU is dropped. It sets the sticky
``bad_command`` flag and takes no residual and gives no loop-filter beats.

Every other block command takes exactly 4 residual beats and gives exactly 4
loop-filter beats per fetch unit, and its samples become available as
references to later commands. The reconstructed sample is
``clip(pred + res, 0, 255)`` where ``pred`` is

- 0 for an external command,
- 128 for a copy command whose vector breaks a rule below (the sticky
  ``bv_error`` flag is set and ``BV_ERRORS`` counts the block),
- otherwise the sample of the current picture at the position plus the vector,
  as reconstructed before the loop filter.

The vector rules, for a block at (x, y) of w x h samples and its reference at
(xr, yr) = (x + bvx, y + bvy):

1. The reference lies inside the picture: ``xr >= 0``, ``yr >= 0``,
   ``xr + w <= PIC_WIDTH`` and ``yr + h <= PIC_HEIGHT``.
2. The reference lies wholly to the left of the block or wholly above it:
   ``bvx + w <= 0`` or ``bvy + h <= 0``.
3. CTU-row order: with ``yb = (yr + h - 1) >> 6`` and ``xb = (xr + w - 1) >> 6``,
   ``yb <= y >> 6`` and ``xb - (x >> 6) <= (y >> 6) - yb``.
4. Slice: the CTU of the reference's top-left sample is not lower than the
   first CTU of the current slice.
5. Decoding order: every 8x8 region of the reference that lies in the current
   CTU or in the CTU before it was covered by an earlier, not dropped, command
   of that CTU in the current picture.

A copy command whose reference is valid but whose samples come from the frame
store takes them from the frame store. A word whose read beat returned
SLVERR or DECERR gives samples of 0, the other words of the unit are used as
read, the sticky ``fs_error`` flag is set and ``FS_ERRORS`` counts the unit
once.

Beat order
----------

Each block is split into fetch units in z-scan order, the Morton order of the
units' (x, y) inside the block. Blocks follow their command order. Both the
residual port and the loop-filter port carry 4 beats per fetch unit, beat k
holding rows 2k and 2k+1 of the unit:

================  ================================  ================================
                  residual (``res_data``)           loop filter (``lf_data``)
================  ================================  ================================
component c       ``[c*144 +: 144]``                ``[c*128 +: 128]``
row r (0 upper)   ``[c*144 + r*72 +: 72]``          ``[c*128 + r*64 +: 64]``
sample s          ``[c*144 + r*72 + s*9 +: 9]``     ``[c*128 + r*64 + s*8 +: 8]``
================  ================================  ================================

Component 0 is Y, 1 is Cb, 2 is Cr, and sample 0 is the leftmost. The block
never takes a residual beat for a fetch unit before it has taken that unit's
command, and never reorders beats. ``res_ready`` may fall in any cycle, while
``lf_valid`` follows the valid rule above. The loop filter may hold ``lf_ready``
low for any time, which stalls the block without loss. Units inside a block
follow the Morton order with x in the low bit, so a 16x16 block gives its units
in the order (0,0), (8,0), (0,8), (8,8).

Frame store
-----------

Samples of CTUs at least two back in decoding order are read from the frame
store, where component c of picture sample (x, y) lies at byte address
``BASE_c + y * STRIDE + x``. BASE and STRIDE are taken as multiples of 8. For
each row and component of a fetch unit, the block reads the one or two 8-byte
words that hold the reference row, as one INCR burst of 1 or 2 beats
(``axi_arsize`` 3), except that a pair of words on both sides of a 4 KB line is
read as two single-beat bursts. Reads with different IDs may return in any
order. ``axi_rready`` is high whenever the block is out of reset, so R beats
are never back-pressured.

A fetch unit's reads are issued only when every CTU that they touch left the
loop-filter port at least ``FS_VISIBLE`` core cycles earlier: a CTU has left
when the last beat of its last fetch unit is taken. The SoC must make a loop
filter's unfiltered write visible to reads within that time. Reads of one unit
may go out in any order. A unit's first read can go out while ``lf_data``
still holds a unit up to 11 fetch units earlier. Of the units after the one
on ``lf_data``, up to and including the reading unit, at most 7 have
frame-store words.

Register ring
-------------

Flits move one node per ``clk_ring`` cycle. A packet is two flits, a header,
then the data flit in the next ``clk_ring`` cycle:

=================  ===============================================
header bits        field
=================  ===============================================
``[15:14]``        0: idle packet, 1: write, 2: read, 3: response
``[13:8]``         node address (this block answers to 6'd1)
``[7:0]``          register address
=================  ===============================================

A write or read packet addressed to this node is replaced by a response
packet with the same node and register address, whose data flit is the
register's value after the write or the value read. Any other packet, and any
packet to another node, leaves unchanged. A packet leaves exactly 1 cycle
after it arrives, so a flit in is a flit out one cycle later. A write to a
read-only register has no effect and is answered with its value. An unused
address ignores writes and reads as 0.

=========  ===============  =======  ====================================================
address    name             reset    meaning
=========  ===============  =======  ====================================================
0x00       ``ID``           0x1BC1   read-only
0x01       ``PIC_WIDTH``    0        samples, multiple of 8, 8 to 8192
0x02       ``PIC_HEIGHT``   0        samples, multiple of 8, 8 to 8192
0x03       ``STRIDE``       0        bytes per row of a plane, bits [2:0] ignored
0x04-06    ``BASE_Y``       0        bits [15:0], [31:16], [39:32] of the Y plane base, bits [2:0] ignored
0x07-09    ``BASE_CB``      0        as BASE_Y for Cb
0x0A-0C    ``BASE_CR``      0        as BASE_Y for Cr
0x0D       ``FS_VISIBLE``   512      core cycles from the loop-filter port to frame-store reads
0x0E       ``COMMIT``       0        write: commit registers 0x01 to 0x0D as one set; read: bit 0 = set in transfer, bits not listed read 0
0x10       ``STATUS``       0        read-only flags, below, bits not listed read 0
0x11       ``BV_ERRORS``    0        read-only count of blocks that broke a vector rule, 16 bits, saturates at 0xFFFF
0x12       ``FS_ERRORS``    0        read-only count of fetch units with an error response, 16 bits, saturates at 0xFFFF
=========  ===============  =======  ====================================================

=====  ===================  =========================================================
bit    STATUS flag          set when
=====  ===================  =========================================================
0      ``committed``        the ring holds a committed set
1      ``in_core``          the last committed set reached the core
2      ``active``           that set is in use, shown only once the core has applied it
3      ``bv_error``         a copy command broke a vector rule
4      ``fs_error``         a frame-store read returned SLVERR or DECERR
5      ``bad_command``      a command was dropped
6      ``align_error``      ``div_align`` came out of phase after reset
=====  ===================  =========================================================

Writes to registers 0x01 to 0x0D change only the ring's staging copy. They
read back as written, ``PIC_WIDTH`` and ``PIC_HEIGHT`` with 14 bits and the
[39:32] registers with 8 bits. A write to ``COMMIT`` copies the staging set
into the committed set and sends it to the core, where it waits. A later
``COMMIT`` replaces a set that still waits. Commit the next set only once
``STATUS.active`` shows this one in use. The core applies a waiting set at the
next picture start, once the earlier picture's last loop-filter beat has been
taken, or at once when the core holds no set (after ``rst_core_n``). A picture
start sent before ``STATUS.in_core`` reads 1 can take effect before the set
arrives and then uses the earlier set. Staging writes during a transfer do not
disturb it. A second commit while one is in transfer is sent once the first
has arrived.

A copy that breaks a rule is flagged and counted no later than its first
loop-filter beat, a dropped command no later than the first loop-filter beat
of the next unit, and a fetch unit with a read error no later than its last
loop-filter beat. The flags and counts are read from a copy that the core
sends to the ring every few ring cycles, so they trail the core by up to 8 ring
cycles. They are cleared only by ``rst_core_n``.

Clocks
------

clk_mem and clk_cmd are clk_core gated to every second and every fourth edge.
The rising edge of clk_core after the one that samples ``div_align`` high
while all three domains of ``rst_core_n`` are held in reset (section Resets
gives that window) is a rising edge of both. Outside that window a
``div_align`` pulse at any other phase is ignored, and once the core runs it
also sets ``align_error``. In ``test_mode`` both divided clocks and the ring logic run on every
edge of clk_core.

Resets
------

=================  ====================================  ============================================================
reset              minimum low time                      what it clears
=================  ====================================  ============================================================
``rst_core_n``     2 clk_core cycles, 32 at power-up,    all core, memory and command logic, the core's set, flags and
                   and with both resets until 4          counts; the divider counters keep running
                   clk_ring cycles after ``rst_ring_n``
                   has fallen
``rst_ring_n``     2 clk_ring cycles, 4 at power-up      the ring node: staging and committed sets, its status copy
=================  ====================================  ============================================================

Both pins are asynchronous and may be as short as given: once a clk_core
(or clk_ring) edge has sampled the pin low, the block runs its whole reset
sequence by itself. It first closes its ports, each with a register of its
own clock, then resets the logic behind them, and opens the ports again only
after that logic runs. Every handshake output therefore changes only at an
edge of its own clock: ``cmd_ready`` at clk_cmd, ``res_ready`` and
``lf_valid`` at clk_core, ``axi_arvalid`` and ``axi_rready`` at clk_mem, and
``ring_out_valid`` at clk_ring. While a port is closed its outputs are 0 and
``cmd_valid``, ``res_valid``, ``axi_arready``, ``axi_rvalid``, ``lf_ready``
and ``ring_in_valid`` are ignored.

Counted in clk_core edges from the first edge that samples ``rst_core_n``
low (edge 1, the first or second edge after the fall), and after the rise
from the first edge that samples it high:

==========================================  ==================================
event                                       clk_core edge
==========================================  ==================================
``res_ready`` and ``lf_valid`` fall         4
``axi_arvalid`` and ``axi_rready`` fall     4 or 5
``cmd_ready`` falls                         4 to 7
every domain's logic has been reset         15 at the latest
every domain's logic runs again             7 at the latest after the rise
``res_ready`` and ``lf_valid`` may rise     6 to 9 after the rise
``axi_arvalid``, ``axi_rready`` may rise    6 to 9 after the rise
``cmd_ready`` may rise                      8 to 11 after the rise
==========================================  ==================================

The block leaves reset at the third edge that samples the pin high, but no
earlier than 16 edges after its last domain has entered reset, which is
edge 25 to 28 after the fall. The counts after the rise therefore hold
whenever the first edge that samples the pin high is edge 26 or later.
After a shorter pulse they run from the edge at which the block leaves
reset, taken as edge 3, and after the shortest pulse the ports open again
from edge 30 to 35.

The ring node counts in clk_ring edges from the first edge that samples
``rst_ring_n`` low: ``ring_out_valid`` falls at edge 3 and the ring logic is
reset at edge 5. After the rise, the first flit is taken at the sixth or
seventh clk_ring edge.

A transfer offered between the reset's fall and its port's closing is taken
if its valid and ready are both high at an edge before the port closes.
What it brought is then cleared with the rest of the domain: a command taken
that late is lost and never answered, and residual and loop-filter beats
taken that late count as transferred although their unit is not finished.
Neither beat port marks the first beat of a unit, so the SoC must reset the
command source, the residual source and the loop filter's input together
with ``rst_core_n``, and none of them may offer anything from before the
reset afterwards. The first command after a core reset must be a picture
start, because the block has forgotten which CTUs are visible and a copy
from an earlier CTU would wait for it forever. A ``lf_valid`` or
``axi_arvalid`` that falls at the port's closing without a transfer is the
one exception to the rule that a valid stays high until it is taken.

The AXI interconnect must reset the block's port with ``rst_core_n``
delayed by 8 clk_core cycles, asserted and released. By then
``axi_arvalid`` is 0, so the port never sees a request during its own reset,
and reads in flight are dropped by the interconnect, not delivered into the
reset block. A ring reset resets every node of the ring together, and the
ring's master sends no packet from the fall of ``rst_ring_n`` until 8
clk_ring cycles after its rise, so that no packet is cut at a node's port.

``div_align`` phases the divider only while all three domains of
``rst_core_n`` are in reset, from edge 12 after the first sampling at the
latest until the edge at which the block leaves reset. That window is at
least 17 edges long, so it holds at least four ``div_align`` pulses. A pulse
in the few cycles around either end of the window may or may not phase the
divider.

When both pins are reset together, ``rst_core_n`` must stay low until 4
clk_ring cycles after ``rst_ring_n`` has fallen. The ring node has then
cleared its committed set before the core, leaving reset, asks for one.
Otherwise the ring can still hand over the set it held before the reset.

After ``rst_core_n`` ends, ``cmd_ready`` stays 0 until the core holds a set
as well: the core asks the ring for the committed set, which arrives within
12 clk_ring cycles if the ring is out of reset and holds one, and otherwise
after the next ``COMMIT``. A reset of the ring alone keeps the core's set and
the traffic on the other ports. After both resets the block needs a new
``COMMIT`` before it takes commands.

At power-up both pins must be low, with clk_core, clk_ring and
``div_align`` running, for at least 32 clk_core cycles and 4 clk_ring
cycles. The handshake outputs are undefined until their ports have closed,
and leaving ``test_mode`` needs the same reset. In ``test_mode`` the
sequencers are bypassed and the pins reset and open every domain in the same
cycle.
