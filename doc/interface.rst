sagaing_pre interface
=====================

This note gives what can be seen at the ports of ``sagaing_pre``: the signals, the
two streams, the register port, the register map and the calibration table, and the
outcome wherever two requests meet on one address or resource. It is written to be
verified from. The internal design is in the specification.

Ports
-----

All ports are scalars or packed vectors. Stream ports are timed on ``clk_core``,
register-port signals on ``clk_fabric``.

.. list-table::
   :header-rows: 1
   :widths: 22 8 10 60

   * - Port
     - Dir
     - Clock
     - Function
   * - ``clk_core``
     - in
     -
     - Engine clock, 140 MHz (7.1428 ns)
   * - ``rst_core_n``
     - in
     - async
     - Engine reset, active low. Asserts asynchronously, released inside on a
       ``clk_core`` edge through a two-flop synchronizer
   * - ``clk_fabric``
     - in
     -
     - Register-port clock, 50 MHz, asynchronous to ``clk_core``
   * - ``rst_fabric_n``
     - in
     - ``clk_fabric``
     - AHB-Lite HRESETn, active low. Asserts asynchronously and must be released
       on a ``clk_fabric`` edge (it is used without a release synchronizer)
   * - ``s_axis_tvalid``
     - in
     - ``clk_core``
     - Sample stream valid
   * - ``s_axis_tready``
     - out
     - ``clk_core``
     - Sample stream ready, driven from a register
   * - ``s_axis_tdata[255:0]``
     - in
     - ``clk_core``
     - 32 photon counts of one scan position, element e in ``[8e+7:8e]``
   * - ``s_axis_tuser[1:0]``
     - in
     - ``clk_core``
     - Marks: bit 0 is the first position of a frame, bit 1 the first position of a line
   * - ``m_axis_tvalid``
     - out
     - ``clk_core``
     - Pixel stream valid
   * - ``m_axis_tready``
     - in
     - ``clk_core``
     - Pixel stream ready
   * - ``m_axis_tdata[63:0]``
     - out
     - ``clk_core``
     - Two pixels: column 2k in ``[31:0]``, column 2k+1 in ``[63:32]``, unsigned 24.8
   * - ``m_axis_tlast``
     - out
     - ``clk_core``
     - Last beat of an image row
   * - ``m_axis_tuser[0:0]``
     - out
     - ``clk_core``
     - First beat of a frame
   * - ``hsel``, ``haddr[11:0]``, ``htrans[1:0]``, ``hwrite``, ``hsize[2:0]``,
       ``hburst[2:0]``, ``hprot[3:0]``, ``hmastlock``, ``hwdata[31:0]``, ``hready``
     - in
     - ``clk_fabric``
     - AHB-Lite subordinate inputs. ``hburst``, ``hprot`` and ``hmastlock`` are
       accepted and not used
   * - ``hrdata[31:0]``, ``hreadyout``, ``hresp``
     - out
     - ``clk_fabric``
     - AHB-Lite subordinate outputs
   * - ``scan_en``
     - in
     -
     - Scan shift enable; 0 in functional mode
   * - ``test_mode``
     - in
     -
     - Test mode: bypasses the core reset synchronizer; 0 in functional mode
   * - ``scan_in[7:0]``, ``scan_out[7:0]``
     - in, out
     -
     - Scan chains. Chains 0 to 6 are clocked by ``clk_core``, chain 7 by
       ``clk_fabric``. The RTL drives ``scan_out`` low; the chains are stitched
       after placement

Sample stream
-------------

A beat is accepted on a rising edge of ``clk_core`` with ``s_axis_tvalid`` and
``s_axis_tready`` both high. Each accepted beat is one scan position. Element e of
the detector array is the unsigned count ``s_axis_tdata[8e+7:8e]``, e = 0 to 31.
Positions of a frame arrive line by line, W positions a line, H lines a frame, where
W and H are the frame width and height taken at the start of the frame.

``s_axis_tuser[0]`` marks the first position of a frame. ``s_axis_tuser[1]`` marks
the first position of a line other than the first of a frame. Bit 1 is not read on a
beat that has bit 0 set.

The engine tracks the column x and line y of the next position from W and H. The
marks are compared with these counters:

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - No frame open, ``tuser[0]`` = 1
     - A frame opens with this beat as position (0, 0). W and H are copied from
       the registers in the cycle the beat is accepted
   * - No frame open, ``tuser[0]`` = 0
     - The beat is accepted and dropped. ``DROPPED`` counts it and
       ``ERRORS.dropped`` is set
   * - Frame open, x = 0 and y > 0, ``tuser[1]`` = 1, ``tuser[0]`` = 0
     - Normal line start
   * - Frame open, x = 0 and y > 0, ``tuser[1]`` = 0, ``tuser[0]`` = 0
     - Missing line mark: ``ERRORS.line_missing`` is set and the beat is taken as
       position (0, y)
   * - Frame open, x > 0, ``tuser[1]`` = 1, ``tuser[0]`` = 0
     - Early line mark: ``ERRORS.line_early`` is set. Columns x to W-1 of line y are
       padded with zero counts, and the beat is taken as position (0, y+1). On the
       last line of the frame the padding ends the frame, and the beat is then
       handled as a beat with no frame open (dropped and counted)
   * - Frame open, not at (0, 0), ``tuser[0]`` = 1
     - Early frame mark: ``ERRORS.frame_early`` is set. The rest of the frame is
       padded with zero counts, the frame is drained, and the beat opens the next
       frame as its position (0, 0)

Padded positions take the same 32/LANES cycles as real ones, and
``s_axis_tready`` stays low while they are made. The pixel stream therefore always
carries whole frames of H rows of W pixels.

After the last position of a frame, (W-1, H-1), the engine drains the window and
the line buffers to the pixel stream. ``s_axis_tready`` is low from the acceptance
of the last position until the drain has ended. With the sink always ready the gap
between the acceptance of the last sample beat of one frame and that of the first
of the next is 32/LANES + 3W/2 + 35 cycles (3W/2 + 51 at LANES = 2); the bench
prints it as ``FIGURE frame_gap_cycles``. With the sink always ready, the beat
after an early frame mark that pads k positions is accepted
(k+1) x 32/LANES + 3W/2 + 34 cycles after the marked beat, and the beat after an
early line mark on the last line k x 32/LANES + 3W/2 + 36 cycles after it. A
frame opened by an early frame mark takes the W and H of the cycle in which the
marked beat was accepted.

``s_axis_tready`` is high only in a cycle at whose end the sample register will be
free. Under sustained traffic that is the cycle that issues the last element pair of
the position in progress, so one beat is taken every 32/LANES cycles. It is low
while the engine is in reset, during padding, for one extra cycle for each table
access, whose lane slot delays the next position, and whenever the output stage has no
room for the pixel that a new position will evict (the first 3W+4 positions of a
frame evict none). A dropped beat is followed by one cycle with ``s_axis_tready``
low, so dropped beats are taken at most every other cycle. Entering padding costs
one cycle before the first padded position.

Pixel stream
------------

A beat is taken by the sink on a rising edge of ``clk_core`` with ``m_axis_tvalid``
and ``m_axis_tready`` high. Once raised, ``m_axis_tvalid`` and the data stay until the
beat is taken. Every output comes straight from a register.

Each frame leaves as H rows in order, each row as W/2 beats from column 0 up. A beat
carries columns 2k and 2k+1. Each pixel is an unsigned 24.8 sum, in units of 1/256
of a count. ``m_axis_tlast`` is high on the last beat of each row and
``m_axis_tuser[0]`` on the first beat of each frame.

Pixel values
~~~~~~~~~~~~

For each accepted or padded position (x, y) and element e with count c and
calibration offsets dx, dy (from the table word of the position's zone):

* ix = dx >>> 4 (floor), fx = dx & 15, and likewise iy and fy from dy.
* The four weights are w00 = (16-fx)(16-fy), w10 = fx(16-fy), w01 = (16-fx)fy and
  w11 = fx fy, each in 1/256 and summing to 256.
* c x w00 is added to pixel (x+ix, y+iy), c x w10 to (x+ix+1, y+iy), c x w01 to
  (x+ix, y+iy+1) and c x w11 to (x+ix+1, y+iy+1).
* A product whose pixel lies outside the frame (column < 0 or >= W, row < 0 or
  >= H) is dropped.

A pixel of the output is the exact sum of all products that land on it in its
frame, starting from 0. No sum rounds, saturates or wraps: a pixel receives at most
49 x 32 x 255 x 256 = 102,359,040 units, under 2^32.

Zones
~~~~~

The field is divided into a 4 x 4 grid of zones. The position (x, y) of a frame of W
columns and H lines lies in zone

    zone = 4 * floor(4y / H) + floor(4x / W)

so zones are numbered along rows from the top left (zone 0) to the bottom right
(zone 15), and a boundary that falls inside a pixel belongs to the zone on its right
or below. For W = 18 the zone columns are x = 0..4, 5..8, 9..13 and 14..17. For
W = H = 512 the position at column 200 of line 100 is in zone 1. Padded positions
use the zone of their own column and line.

Register port
-------------

The register port is an AHB-Lite subordinate on ``clk_fabric``. It accepts 32-bit
transfers only. A transfer starts in an address phase with ``hsel``,
``htrans[1]`` and ``hready`` high. Every register and the table live on
``clk_core``, so each transfer is carried across by a four-phase request and
acknowledge and takes wait states (``hreadyout`` low) in its data phase: five to seven
``clk_fabric`` cycles for a register, and seven to fifteen for a table word at
LANES = 2 and seven to 21 at LANES = 1, whose slot may wait one position. An error
ends with the AHB-Lite two-cycle ERROR response (``hresp`` high with ``hreadyout``
low, then both high). Read data of an ERROR response is 0.

A transfer ends with ERROR when:

* ``hsize`` is not 2 (word) or ``haddr[1:0]`` is not 0;
* the address is not in the register map;
* it writes a read-only register, a setting whose whole 32-bit value is outside
  its range, or a table word with an offset outside -48..+48;
* the engine is in reset, unless the acknowledge had already reached the
  register port. The port samples ``rst_core_n`` through its synchronizer at
  the ``clk_fabric`` edge that ends a read's address phase, or at the edge after
  it for a write. A transfer within one ``clk_fabric`` cycle of either edge of
  the reset may go either way, and a write that passes is served after the
  release.

A refused write changes nothing. IDLE and BUSY transfers get a zero-wait OKAY.

Register map
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 12 14 8 14 52

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``ID``
     - RO
     - 0x5052_0202
     - [31:16] 0x5052, [15:8] version, [7:0] LANES. Version 2 from release 1.5,
       1 in releases 1.0 to 1.4
   * - 0x004
     - ``WIDTH``
     - RW
     - 512
     - [9:0] frame width W, even, 16 to 512; other bits read 0
   * - 0x008
     - ``HEIGHT``
     - RW
     - 512
     - [12:0] frame height H, 8 to 4096; other bits read 0
   * - 0x00C
     - ``STATUS``
     - RO
     - 0
     - [0] frame open, from its first position until its last position has
       issued (0 during the drain), [1] drain in progress, [2] output has beats
       waiting: a beat offered on ``m_axis`` or pixels held in the output stage,
       half a beat included; other bits read 0
   * - 0x010
     - ``ERRORS``
     - RW1C
     - 0
     - Sticky: [0] ``line_missing``, [1] ``line_early``, [2] ``frame_early``,
       [3] ``dropped``, [4] ``error_response``, [5] ``output_stall``; other bits
       read 0. Writing 1 clears a bit. Bits 4 and 5 from release 1.5; earlier
       releases read 0
   * - 0x014
     - ``DROPPED``
     - RW
     - 0
     - Beats dropped with no frame open, wrapping at 2^32. Any write clears it
   * - 0x400 to 0x7FC
     - ``TABLE[n]``
     - RW
     - not reset
     - Calibration word n = (offset - 0x400) / 4, n = 0 to 255

``ERRORS`` bits 4 and 5 are diagnostic flags, reset by ``rst_core_n`` alone:

- ``error_response`` is set when the engine answers a transfer with ERROR: a
  word transfer to an address outside the register map, or a refused write (a
  read-only register, a setting out of range, a table word with an offset out of
  range). A transfer that the register port refuses by itself (not a word,
  misaligned, or the engine in reset) never reaches the engine and leaves the
  bit as it is. A refused write that ``rst_fabric_n`` cuts more than one
  ``clk_core`` cycle after the port raised its request (*Where requests meet*)
  sets the bit, although the bus sees no response.
- ``output_stall`` is set in every ``clk_core`` cycle in which
  ``s_axis_tvalid`` is high and ``s_axis_tready`` is low for want of output
  room, which is either of:

  - ``s_axis_tready`` was predicted low in the cycle before only because the
    output stage had no room for the pixel that the next position will evict.
    This is the case when a frame is open and the sample register is empty or
    issues the last pair of a position that is not the frame's last.
  - The sample register holds a beat that waits for that room to start its
    position.

  Only a pixel sink that holds ``m_axis_tready`` low takes the room away, so
  with ``m_axis_tready`` high the bit is never set. A low ``s_axis_tready``
  caused only by reset, padding, a table slot, the issue of a beat, the cycle
  after a dropped beat or the drain at the end of a frame does not set it.
  While padding is issued with the sample register empty, ``s_axis_tready``
  follows the output room, and a low one sets the bit.

Bits 0 to 3 and ``DROPPED`` change within three ``clk_core`` cycles of the cycle in
which the engine takes up the beat that sets or counts them, which is the cycle
after its acceptance, or the end of its wait for a beat that waits behind padding
or, with a missing line mark, for output room. A read of ``ERRORS`` shows every
flag that was set before the read's address phase and none that is set after its
data phase. A stall or an ERROR answer in between may or may not show, and then
shows in the next read.

``WIDTH`` and ``HEIGHT`` are read by the engine only when a frame opens, so a write
during a frame takes effect at the next frame. A write that lands in the same
``clk_core`` cycle as a frame start applies to the following frame.

Calibration table
~~~~~~~~~~~~~~~~~

Word n = zone x 16 + p holds the offsets of elements 2p and 2p+1 in zone ``zone``:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - [7:0]
     - dx of element 2p
   * - [15:8]
     - dy of element 2p
   * - [23:16]
     - dx of element 2p+1
   * - [31:24]
     - dy of element 2p+1

Each field is a two's-complement count of sixteenths of a pixel in -48..+48. The
table is held in SRAM and is not cleared by either reset. Its contents after power-up
are undefined, so it must be written before the first frame.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Requests
     - Outcome
   * - Lane read and table access on the calibration SRAM
     - The table access is given a lane slot of its own, and only between two
       positions. An access that the engine takes in a given cycle applies from the
       first position that enters the lanes after that cycle, so every position is
       computed wholly with the table before the access or wholly after it. With
       positions back to back the slot delays the next position by one cycle: the
       accept-to-accept gap that starts at that position's beat is 32/LANES + 1
       cycles, and the access applies from that position on. At the ports, a
       position whose next beat was accepted before the access's address phase uses
       the old word, and one whose own beat was accepted after the transfer ended
       uses the new word. A request waits at most 32/LANES cycles for its slot. With
       no position in progress the slot costs the stream nothing
   * - Two table accesses
     - The register port carries one transfer at a time, so they never meet
   * - Settings write and frame start
     - The frame copies the register value of the cycle before its start; a write in
       the start cycle applies to the following frame
   * - Accumulate and column swap on a window slot
     - They never meet: a column is evicted only after the last write of the
       position before, and loaded before the first read of the position after
   * - Two lanes on one pixel in one cycle
     - The crossbar adds the two products and the bank makes one update
   * - ``ERRORS`` write-1-to-clear and a new error in the same cycle
     - The new error wins and the bit stays set. For ``output_stall`` this holds
       in every cycle of a stall, so a clear during a stall leaves the bit set
   * - ``ERRORS`` write-1-to-clear of ``error_response`` and an ERROR answer
     - They never meet: a write of ``ERRORS`` is always answered OKAY, and the
       register port carries one transfer at a time
   * - ``ERRORS`` read and a flag set during the read
     - The read may return the bit clear or set; the next read returns it set
   * - ``DROPPED`` write and a dropped beat in the same cycle
     - The write wins and the counter reads 0
   * - ``rst_core_n`` and a transfer in progress
     - If the acknowledge has reached the register port's synchronizer output by
       the cycle in which the port sees the reset, the transfer ends OKAY with the
       data held before the reset; otherwise it ends with ERROR. A write whose
       request reached the engine before the reset may or may not have taken
       effect; a table word afterwards holds its old or its new value, and every
       register its reset value. The outcome is set at the ``clk_core`` edge that
       grants the write its lane slot, two cycles before the SRAM write. The
       word takes its new value if ``rst_core_n`` falls after that edge, and
       keeps its old value if it falls more than 3.5 ns before it. In between
       either can happen. A write that ended OKAY has taken effect, and a word
       that no write addresses keeps its value. Releases 1.2, 1.6 and 2.2 hold
       this. The releases before them can leave the word that the table's SRAM
       is writing or reading undefined when ``rst_core_n`` falls within about
       1 ns of a ``clk_core`` edge
   * - ``rst_fabric_n`` and a transfer in progress
     - The register port drops its request, which it raises at the third
       ``clk_fabric`` edge of a write's data phase (the second for a read). A
       write cut before that edge has no effect, and one cut more than one
       ``clk_core`` cycle after it takes effect, since the engine completes its
       half with the held address and data. A read is discarded
   * - ``rst_core_n`` and the streams
     - Both streams stop at once: ``s_axis_tready`` and ``m_axis_tvalid`` fall, the
       frame in progress and the window are lost, and the next frame starts with a
       frame mark after the reset
   * - ``rst_fabric_n`` and the streams
     - No effect

Resets
------

.. list-table::
   :header-rows: 1
   :widths: 18 30 52

   * - Reset
     - Minimum length
     - What it clears
   * - ``rst_core_n``
     - 8 ``clk_fabric`` cycles and 16 ``clk_core`` cycles, both clocks running
     - The engine's control state, the settings (to their reset values),
       ``ERRORS``, ``DROPPED`` and the acknowledge. Not the table, the line
       buffers, the window sums or the held crossing words
   * - ``rst_fabric_n``
     - 16 ``clk_fabric`` cycles and 48 ``clk_core`` cycles, both clocks running
     - The register port and its request. Not the held crossing words

A transfer may start in the first ``clk_fabric`` cycle after ``rst_fabric_n`` is
released. A sample beat may be offered in the first ``clk_core`` cycle after
``rst_core_n`` is released; ``s_axis_tready`` rises about 25 cycles later, once
the window has been preloaded. A core reset loses the beats still held in the
output FIFO.

The minimum of ``rst_fabric_n`` lets a transfer that the reset interrupts finish on
the engine side, and its acknowledge return to low at the register port, before the
port can raise a new request. A shorter reset could let the old acknowledge complete
a new transfer with the old data. The minimum of ``rst_core_n`` lets the register
port see the reset and drop its request before the engine leaves reset, so that the
engine cannot serve a request that the port has already ended with ERROR.

Wide-line derivative (release 2.0)
----------------------------------

Release 2.0 takes frames up to 1024 pixels wide and is otherwise release 1.5.
Everything in this note holds for it, apart from the rows and rules below.

.. list-table:: Registers that differ in release 2.0
   :header-rows: 1
   :widths: 12 14 8 14 52

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``ID``
     - RO
     - 0x5052_0302
     - [31:16] 0x5052, [15:8] version 3 (the wide-line derivative), [7:0]
       LANES
   * - 0x004
     - ``WIDTH``
     - RW
     - 1024
     - [10:0] frame width W, even, 16 to 1024; other bits read 0

A ``WIDTH`` write is checked on its whole 32-bit value. A value outside the
range (1026, 1023 or 14, for example) is refused with ERROR, changes nothing
and sets ``ERRORS.error_response``, as in release 1.5. So is a value with any
of bits [31:11] set, such as 0x0000_0810, whose bits [10:0] alone would read
16. Even widths from 514 to 1024, which release 1.5 refuses, are taken.

Lines hold up to 1024 positions, and a row leaves as up to 512 beats. The line
buffers hold 512 words of two pixels, which sets that limit. The zone formula
is unchanged. At W = 1024 the zone columns are x = 0..255, 256..511, 512..767
and 768..1023, and at W = 1022 they are x = 0..255, 256..510, 511..766 and
767..1021.

The frame gap keeps its formula, 32/LANES + 3W/2 + 35 cycles with the sink
always ready, which is 1,587 cycles (11.3 us at 140 MHz) at W = 1024 and
LANES = 2. ``s_axis_tready`` stays low for the whole drain.

No rule of *Where requests meet* changes. A ``WIDTH`` write in the same
``clk_core`` cycle as a frame start still applies to the following frame, and a
refused write leaves the width of the next frame as it was. The resets keep
their minimum lengths and what they clear, and a core reset sets ``WIDTH`` to
1024.
