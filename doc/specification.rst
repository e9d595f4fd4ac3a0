sagaing_pre specification
=========================

``sagaing_pre`` is the pixel reassignment engine of the 32-element detector-array
confocal controller. For every scan position it takes 32 photon counts, moves each
count to its element's calibrated place on the pixel grid with bilinear weights, and
sums the results into an image that leaves the block as finished rows. It is one flat
hard macro on IHP SG13G2, closed at 140 MHz on ``clk_core``, with a 50 MHz AHB-Lite
register port on ``clk_fabric``.

What is seen at the ports (signals, register map, table layout, marks, errors,
resets, and the outcome where requests meet) is given in the interface note,
*sagaing_pre interface*. This document describes how the block does it and derives
its main sizes and margins.

Data flow
---------

A position enters on the sample stream at the west edge and is held in the sample
register. Two element lanes take two elements per cycle, so a position occupies the
lanes for 16 cycles. For each pair of elements one calibration word is read. Each
lane splits its element's offset into an integer pixel step and a fraction, forms
the four weights and the four products, and passes them with their target window
slots to the crossbar. The crossbar sends each product to the bank that owns its
pixel and adds the two lanes' products when they hit the same pixel. The four window
banks accumulate. Once a window column can receive nothing more from the current
line it is swapped: rows that later lines still reach go to the line buffers, the one
finished row goes to the pixel stream at the east edge, and the column is reloaded
for the position four columns ahead.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Unit
     - Contents
   * - ``sample_input``
     - 256-bit sample register, column, line and zone counters, mark checks,
       padding, ``s_axis_tready``
   * - ``cal_table``
     - 256x32 calibration SRAM, lane reads and register-port accesses
   * - ``element_lane`` (x LANES)
     - Offset decode, four weights, four 8x9 products, target slots, frame
       clipping, zero-weight suppression
   * - ``product_crossbar``
     - Bank select by slot parity, same-pixel merge of the two lanes
   * - ``window_bank`` (x 4)
     - 16 accumulators of 32 bits, LANES accumulate ports, one load and evict port,
       forwarding
   * - ``window_sequencer``
     - Column swap schedule, column tags, line and frame turnaround, frame drain,
       admission credits
   * - ``line_buffer``
     - Seven 256x64 SRAMs, row rotation, masked writes, read capture
   * - ``pixel_output``
     - 8-beat output FIFO, pixel pairing, TLAST and TUSER
   * - ``ahb_port``
     - AHB-Lite subordinate on ``clk_fabric``, request side of the crossing
   * - ``core_registers``
     - Settings, status and error registers, acknowledge side of the crossing
   * - Wrappers
     - ``sram_256x64``, ``sram_256x32``, ``clock_gate``, ``sync_cell``,
       ``reset_sync`` keep kit cells and macros behind project names

LANES is the sizing parameter, 1 or 2. Throughput is one position per 32/LANES
cycles. The block is built with LANES = 2. Its first synthesis gave 28,844
cells, against 21,925 at LANES = 1, so two lanes come nearest the planned
31,000 cells and keep one position per 16 cycles (run record R01).

Number formats
--------------

.. list-table::
   :header-rows: 1

   * - Quantity
     - Format
     - Range
   * - Count
     - unsigned 8 bits
     - 0 to 255
   * - Offset dx, dy
     - two's complement sixteenths of a pixel, 8 bits
     - -48 to +48
   * - Step ix, iy and fraction fx, fy
     - ix = dx >>> 4, fx = dx & 15
     - -3 to +3, 0 to 15
   * - Weight
     - unsigned 1.8, 9 bits
     - 0 to 256
   * - Product
     - unsigned 16 bits (255 x 256 = 65,280)
     - 0 to 65,280
   * - Merged pair of products
     - unsigned 17 bits
     - 0 to 130,560
   * - Accumulator and output pixel
     - unsigned 24.8, 32 bits
     - 0 to 102,359,040

A pixel is reached by the products of at most 7 x 7 positions of 32 elements. Its
sum is therefore at most 49 x 32 x 255 x 256 = 102,359,040, which is under 2^32, so
no sum saturates, wraps or rounds. Because every product is exact and the four
weights of an element sum to 256, the image total equals 256 times the sum of all
counts whose products stay inside the frame.

Nonzero products of position (x, y) reach columns x-3 to x+3 and rows y-3 to y+3:
w00 lands at (x+ix, y+iy) with ix >= -3, and w11 at (x+ix+1, y+iy+1) is nonzero only
when fx and fy are nonzero, which needs ix <= 2 and iy <= 2. A product whose weight
is zero is not written.

Zones
-----

The zone of a position is ``4 * floor(4y/H) + floor(4x/W)`` (interface note,
*Zones*). The sample input computes both quotients with counters and no divider:
a column accumulator adds 4 for each position and subtracts W, advancing the zone
column, whenever it reaches W. Because W >= 16 > 4, one subtraction per step is
enough, and the accumulator always equals 4x - W * floor(4x/W). The line quotient
works the same way with H >= 8 > 4. The table address of the pair p of a position
is zone x 16 + p.

Window
------

The window is 8 x 8 slots of 32-bit accumulators. A pixel's slot is (running
column mod 8, row mod 8), where the running column counts positions from the start
of the frame and does not restart at a line start. The bank of a slot is (slot
column bit 0, slot row bit 0) and its entry is the other four bits. The four products
of one element have the four combinations of column and row parity, so they always
fall in four different banks, and each bank receives at most one product per lane
per cycle.

Eight columns are needed: a position reaches seven (x-3 to x+3), and the eighth is
the one being swapped. During position x the slot of running column x+4 takes no
product. The sequencer evicts the pixel of column x-4 from it and loads column x+4.
Each column holds eight rows (y-3 to y+4 at line y), and each row of the window maps
to one of the two banks of the column's parity, four entries each. One swap therefore
uses the load and evict port of two banks for four cycles out of the 16 of a
position.

The swap is timed at the bank stages, not at the lanes. Let t0 be the cycle in
which pair 0 of position x issues. The swap is set up at t0+1 from the tag of slot
(x+4) mod 8, and the seven line-buffer rows of column x+4 are read and captured by
t0+4. Line-buffer requests pass a register stage beside the sequencer before they
reach the pin registers in the channels, so that the row decode and the wire to
the east column each have a cycle. The swap runs in cycles t0+7 to t0+10: cycle j reads and rewrites entry j of
the column in the two banks of its parity. The last add of position x-1 is written
at t0+6 and the first operand read of position x+1 comes at t0+22 or later, so
the swap has no margin at its early end and 11 cycles at its late end. Its evictions read after the
last accumulate of position x-1 has been written (stage S7), and its loads are
written before the first operand read of position x+1 (stage S6). Products of
position x-1 can still reach column x-4 in its last pair, so a swap counted from the
lanes would evict too early (design review, R2).

Every window column carries a tag: the line and column it holds, or empty. Every
accumulate hits a column whose tag matches its pixel, and evicting an empty column
sends nothing. Both are assertions in the RTL. The frame drain leaves every column
empty, and a frame start preloads zero columns 0 to 3 of line 0 before its first
position is taken, so the slot mapping needs no alignment with the previous frame
(design review, R1).

Line buffers
------------

Row r of the image lives in line buffer (r mod 7), at word column/2, with the pixel
in the half given by column bit 0. Writes use the SRAM bit masks, so one half is
written without disturbing the other. At line y the window holds rows y-3 to y+4.
A column load takes rows y-3 to y+3 from the seven line buffers and row y+4 as zero.
A column eviction sends row y-3, which is final, to the pixel stream and writes rows
y-2 to y+4 back to their line buffers. Row y+4 shares a line buffer with row y-3, but
its write to a column always follows the read of row y-3 at that column, which
happened when the column was loaded. Every line buffer therefore sees one read and
one write per position.

On the first line of a frame every load is zero, because no row of the frame has
been written yet. Rows outside the frame are loaded and written like others and
hold zeros, because products outside the frame are dropped at the lanes.

The high mask of a low-half write guards nothing that is read. A line writes its
rows back through its evictions, one column per position in column order, the last
four columns of a frame through the drain's evict-only swaps. W is even, so the high
half of word w (column 2w+1) is written by the swap after the one that writes its
low half (column 2w), and the only read between the two is the load that the later
position sets up, at column 2w+9, or 2w+9-W past the line end: another word, because
W is at least 16. Every word that is read was written in full in this way by the
line before, or for the drain by the last line, whose reads start after its last
eviction. A line cut short by a reset leaves no half-written word to be read,
because the next frame's first line reads nothing and rewrites every word that its
second line reads. A high mask stuck at 1 (the mutant of line buffer 6 that survives
the mutant check) thus writes a copy of the even pixel that the odd pixel replaces
before any read. The bench checks what the ports show of this schedule: with the
sink taking every beat, the beat of columns 2w and 2w+1 leaves before the position
two past the one whose swap evicts column 2w+1 is taken.

Seven 256-word buffers of two pixels serve widths up to 512, and seven rows are the
rows y-3 to y+3 that a later line still reaches.

Line and frame turnaround
~~~~~~~~~~~~~~~~~~~~~~~~~

Past the line end the column that a swap loads is the next line's column x+4-W, with
the next line's rows, so the next line starts without a bubble. On the last line of
a frame these loads mark their columns empty instead.

After the last position of a frame the sequencer evicts the last four columns and
then reads rows H-3 to H-1 out of the line buffers to the pixel stream, one word per
beat. The next frame's first sample waits until the drain has finished. The line
buffers cannot serve the
drain and the next frame's first line together, because that line overwrites rows
the drain still reads, so the gap is placed in the scanner's frame flyback (design
review, R3).

The drain starts with a flush of six cycles after the last pair of the frame, so
that its adds are written. Four evict-only swaps follow, then rows H-3 to H-1 are
read from the line buffers at one word, one beat, per cycle. With the sink always
ready the gap between the acceptance of the last sample beat of one frame and that
of the first of the next is 32/LANES + 3W/2 + 35 cycles. The zero columns 0 to 3
of line 0 are preloaded while the drain reads, so the window is ready when the
next frame opens.

Pipeline
--------

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Stage
     - Work at LANES = 2
   * - S0
     - Sample register holds the position. The next position is taken in the cycle
       that issues the last element pair
   * - S1
     - Calibration address {zone, pair}, SRAM access
   * - S2
     - SRAM read data registered at the macro pins, no logic in front
   * - S3
     - Offset decode, weights, target slots, clipping, zero-weight suppression
   * - S4
     - Four products per lane
   * - S5
     - Crossbar: bank select, same-pixel merge
   * - S6
     - Bank operand read, forwarded from S7 when either port writes that entry
   * - S7
     - 32-bit add and write back

The loop from the S7 adder through the forwarding multiplexer to the S6 operand is
one cycle by design. Its path is a 32-bit adder and a two-way multiplexer, well
inside the 7.14 ns period.

The SRAM read path binds the S2 register. The macros give read data 5.2 to 5.4 ns
after the clock at the slow corner, which leaves about 1.2 ns of the 7.14 ns period
after 0.21 ns of uncertainty and the setup time. Every SRAM output is therefore
captured by a register at its pins, and half selection follows in the next stage.

Admission and backpressure
~~~~~~~~~~~~~~~~~~~~~~~~~~

Every position from the (3W+5)th of a frame on evicts exactly one finished pixel,
and the first 3W+4 evict none. A position enters only when the sequencer holds a
credit for the output space that it and the positions already in flight will fill,
so output backpressure stalls the sample stream and never the pipeline in flight.

A register-port access to the table takes one lane cycle. Its slot is granted one
cycle ahead, because ``s_axis_tready`` comes from a register, and only for a cycle
in which no position has issued some but not all of its pairs. The slot therefore
falls between two positions and delays the first pair of the next one, and every
position reads the table wholly before or wholly after an access (release 1.1). The
sample register never loads while a pair of its position is still unissued (design
review, R6), and a slot never falls inside a position. Both are assertions in the
RTL. Since a slot is never granted in the cycle that issues a last pair, the ready
prediction needs no term for it.

Without table traffic the rule costs nothing, and a position still takes 32/LANES
cycles. With positions back to back a request waits at most 16 cycles for its slot
at LANES = 2, which is 114 ns or 5.7 ``clk_fabric`` cycles, and 32 at LANES = 1,
11.4 ``clk_fabric`` cycles. The register port adds up to six wait states for it at
LANES = 2 (design review, S7) and up to 12 at LANES = 1, so a table word takes
seven to fifteen wait states at LANES = 2 and seven to 21 at LANES = 1.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Uncertainty (hold, setup)
     - Reaches
   * - ``clk_core``
     - 7.1428 ns (140 MHz)
     - 0.05, 0.21 ns
     - Everything but the register port
   * - ``clk_fabric``
     - 20 ns (50 MHz), asynchronous to ``clk_core``
     - 0.05, 0.6 ns
     - ``ahb_port`` and its half of the synchronizers

The modes are ``func`` and ``shift``. In ``shift`` both clocks run at 40 ns
(25 MHz) from the same ports with ``scan_en`` and ``test_mode`` high. In ``func``
both are held low by case analysis.

Crossing
~~~~~~~~

The register port raises a request level, with the address, data and direction held
beside it. The core answers with an acknowledge level and held read data and error
flag. Each level passes a two-flop ``sync_cell``. Apart from these, only the core
reset crosses, into a ``sync_cell`` of the register port.

The far side samples a held word two of its own edges after the level reached its
synchronizer's first stage. On the core side that is at least 7.14 ns, and on the
fabric side 20 ns. Every crossing path is therefore bounded by ``set_max_delay``
7.0 ns, one ``clk_core`` period, in both directions, with its hold check removed.

Resets
------

``rst_core_n`` asserts asynchronously and is released through a ``reset_sync`` on
``clk_core``, which is bypassed in ``test_mode``. ``rst_fabric_n`` is the AHB-Lite
HRESETn, which the system releases on a ``clk_fabric`` edge, so the register port
takes it without a release synchronizer (design review, R4). Its recovery and
removal are timed from its input delay on ``clk_fabric``.

A reset clears only control state. The held words of the crossing and the SRAM
address, data and mask registers take no reset, while the request and acknowledge
levels do (design review, R5). In releases 1.2, 1.6 and 2.2 the SRAM enable and
write registers and the calibration table's slot register and served flag take
no asynchronous clear either. Registers cleared by the reset feed them, and the unit clocks run
in reset, so they fall within two clock edges after the reset reaches the unit,
and the SRAM pins change only just after an edge (Releases 1.2, 1.6 and 2.2).
Earlier releases clear them asynchronously.

The sequencer's load column takes a reset that nothing sees. A core reset starts
the refill of the zero columns 0 to 3 of line 0, whose end sets the load column to 4
in the cycle that makes the engine ready. Only the setup of a position (its load and
the word the line buffers read) and the drain's evict setups read the load column;
a position needs an open frame, which opens only once the engine is ready, and the
drain follows a frame. Whatever value a reset leaves, in mid-frame or at power-up,
is overwritten before it is read, so the mutant check cannot catch the loss of that
reset. The bench holds this at the ports: after a release of ``rst_core_n``,
``s_axis_tready`` stays low through the two synchronizer edges and the refill's
four swaps of four cycles.

Minimum lengths
~~~~~~~~~~~~~~~

The minimum of ``rst_fabric_n`` covers a transfer that the reset interrupts after
its request reached the engine. The engine finishes it with the held words:

.. list-table::
   :header-rows: 1

   * - Step
     - ``clk_core`` cycles, at most
   * - Request through the synchronizer
     - 3
   * - Wait for a table slot between positions, SRAM access and capture
     - 19
   * - Acknowledge raised
     - 1
   * - Fallen request through the synchronizer, acknowledge cleared
     - 4
   * - Total
     - 27

A request that reaches the engine as the first pair of a position issues waits 16
cycles for its slot at LANES = 2, and the access, read return and done pulse take 3
more. The 27 ``clk_core`` cycles are 193 ns, about 9.6 ``clk_fabric`` cycles. The
acknowledge must then be low at the register port's synchronizer input before the
release. We specify 16 ``clk_fabric`` cycles and 48 ``clk_core`` cycles, which
leaves a factor of about 1.7 at the specified frequencies (release 1.0, whose slot
came in any cycle, needed 12 cycles). Without this minimum an
acknowledge of the interrupted transfer could complete a new transfer with the old
data.

The minimum of ``rst_core_n`` lets the register port see the reset through its
synchronizer (3 ``clk_fabric`` cycles), end the transfer and drop its request (1),
before the engine leaves reset and could serve that request. We specify 8
``clk_fabric`` cycles and 16 ``clk_core`` cycles.

Clock gating and idle power
---------------------------

Gating has two levels. Coarse gates, one per unit, hang from the taps of one
balanced ``clk_core`` trunk at equal depth, and open only while the unit has work.
Fine gates sit below them, one per accumulator entry and per pipeline register
group, enabled by a write or a valid. The trunk itself stays ungated, so the sample
registers at the west pins and the pixel registers at the east pins are clocked
within the port skew that sign-off allows (design review, R9). With no samples only
the trunk down to the coarse gates and the few ungated registers (synchronizers and
sequencer state) toggle. At least 95% of the flops sit behind a gate.

Test
----

Every flop is a scan flop (``sg13g2_sdfrbpq_1``), swapped in after the floorplan
and stitched by placement into eight chains. Chains 0 to 6 are on ``clk_core`` and
chain 7 on ``clk_fabric``, balanced within each clock. No chain ends on a
synchronizer's first stage. Clock gates are ``sg13g2_slgcp_1`` with their test
enable on ``scan_en``.

Floorplan
---------

The core size follows from 54% starting utilization (standard cells after the scan
swap, plus macros, over the core) and a 1.5:1 outline. The first estimate is
500,000 um2 of cells and 702,000 um2 of macros (seven 784.48 x 118.78 um line
buffers and one 416.64 x 118.78 um table), which gives a core of
(500,000 + 702,000) / 0.54 = 2.23 mm2, about 1830 x 1220 um.

* Six line buffers stand in a column along the east side, about 80 um in from the
  edge to leave room for the output FIFO and the pixel-stream pins. They form three
  facing pairs: in each pair the upper SRAM is R0 and the lower MX, so both pin rows
  face a shared channel that holds only their interface registers. Pair backs are
  20 um apart. The column's west face lies on a line of the global routing grid
  (7.2 um), so that no gcell at a channel mouth is cut by an SRAM edge.
* The channels are 150, 170 and 150 um high, from the south. Everything that
  leaves a channel runs west through its mouth, because Metal3 is blocked over the
  SRAMs. For two SRAMs that is 2 x 64 bits of read data, the 64 bits of the shared
  write data, 16 address bits and some controls, about 220 nets, and the routed
  layouts show 280 to 380 with the buffers, the copies of the shared request nets
  and, in the middle channel, the pixel stream's nets. Global routing leaves 0.5
  of Metal3 and 0.85 of Metal5 after its reserves, about 3.2 horizontal tracks per
  micron of mouth, so 375 nets need about 117 um between the 10 um halos. A
  channel of 90 um, the first plan, gave global-route demand up to 127% of that
  capacity at every mouth (run R06). The column is 6 x 118.78 + 470 + 2 x 20 =
  1223 um high before each SRAM is placed on a whole row. On whole rows the
  channels are 153.38, 172.28 and 153.38 um and the column spans y = 30.24 to
  1264.12 um, which leaves 18.90 um below it and 9.74 um above. With the 10 um
  halos nothing is placed above or below the column, and a taller column needs
  shorter channels or a new outline (design review, S4).
* The seventh line buffer lies on the south edge under the bank block, MX, with its
  pins facing north (design review, R11).
* The calibration SRAM lies at the north-west, R0, with its pins facing the lanes,
  and the register port logic beside it under the north-edge pins.
* The sample register lies along the west edge at its pins, the lanes west of the
  centre, and the crossbar and the four banks as a 2 x 2 block just west of the
  channel mouths.

SRAM pins are on Metal2 along one long edge, so no SRAM is rotated.

RTL freeze
~~~~~~~~~~

The RTL and the outline are frozen at commit d742509. The netlist of the frozen
RTL (LANES = 2) has 588,212 um2 of standard cells after the scan swap, against
the first estimate of 500,000, and 701,752 um2 of SRAMs. At 54% starting
utilization this gives a core of (588,212 + 701,752) / 0.54 = 2.389 mm2, and
with 1.5:1 and whole sites and rows a core of 1893.12 x 1262.52 um. With a
margin of about 10 um the die is 1913.28 x 1285.20 um (2.459 mm2). Later RTL
changes need a reason from a report, a review or a failing test.

Release 1.0 is built from the frozen RTL and scripts. Release 1.1 changes the
table slot grant by a functional ECO on the routed database of release 1.0. Its
RTL and testbench changes stand as a patch in ``eco/``, which make applies to a
copy, so the frozen sources still build release 1.0 exactly. Only
``s_axis_tready``, ``table_slot`` and ``served`` get a new next state.

Clock trees
~~~~~~~~~~~

Every coarse gate is a tap of the ``clk_core`` trunk. The few ungated registers
on ``clk_core`` get a tap buffer of their own, so that their branch is balanced
like a gated one. The subtrees below the taps are built first over the whole
clock, the trunk is then rebuilt over the taps alone, and each subtree is padded
below its tap until its mean latency matches the latest one. The SRAM clock pins
leave their gate's tree before it is built and come back as branches of their
own, about a tree's depth earlier than the registers around them (1.65 to
1.74 ns against a register mean of 2.14 ns at the slow corner), which covers
most of the SRAM input hold.

Power grid and layers
---------------------

One supply, VDD and VSS. Metal1 rails, Metal5 horizontal straps, and TopMetal1
vertical straps, which are also the block's supply pins. The SRAMs get a Metal5
macro grid across their Metal4 supply pins. Nothing is drawn on TopMetal2, which
belongs to the chip. Signals use Metal1 to Metal5, with pins on Metal3 at west and
east and on Metal2 at north and south.

Grid currents and drop
~~~~~~~~~~~~~~~~~~~~~~

Each rail carries the whole workload current of the block. The chip feeds it where
its TopMetal2 straps, 100 um apart for each net, cross the 25 TopMetal1 straps of
the same net, which gives 325 feed points on VDD (13 a strap) and 300 on VSS (12 a
strap). The typical power is R06's; R07 gives 29.16 mW. The slow and fast figures
were computed with OpenROAD's ``report_power`` on R06's routed layout, parasitics
and workload activity with the libraries of each corner (the kit's fast SRAM model
is at -55 C). The same computation gives 29.05 mW at typical against R06's
29.14 mW. OpenROAD counts the flops' unconditional clock-pin energy on top of the
conditional tables, so these figures err high, which is the safe side here.

.. list-table::
   :header-rows: 1

   * - Corner
     - Power (mW)
     - Current a rail (mA)
     - One TopMetal1 strap (mA)
     - One feed point, VDD / VSS (mA)
   * - slow, 1.08 V
     - 24.29 (computed)
     - 22.5
     - 0.90
     - 0.069 / 0.075
   * - typical, 1.20 V
     - 29.14 (R06)
     - 24.3
     - 0.97
     - 0.075 / 0.081
   * - fast, 1.32 V
     - 35.87 (computed)
     - 27.2
     - 1.09
     - 0.084 / 0.091

At fast the standard cells take 30.99 mW over the 1.688 mm2 of core outside the
SRAMs, 18.4 mW/mm2. A Metal1 rail (0.44 um, the cells' own rail) serves two rows,
and the stacks of its net are 75.6 um apart, so the cells of one segment (75.6 x
7.56 um) draw 7.9 uA. The segment is fed from both ends, so the rail carries at
most 4.0 uA. Each stack carries 7.9 uA through Via1 to Via4 arrays of 2 cuts and
a TopVia1 array of 2 cuts (2,689 stacks on VDD and 2,782 on VSS in the routed
DEF of R07). Two cuts a layer are far more than that current needs, and a stack
of two cuts, 0.8 um wide, leaves most of the vertical Metal2 and Metal4 tracks
under a 4 um strap free, where a stack as wide as the strap had cut the vertical
capacity of its gcell column from 17 to 7 tracks at the channel mouths. At even draw the largest current in a TopMetal1 strap is 0.077 mA, in the
89 um of VSS strap below its lowest feed point. The Metal5 straps join only the
TopMetal1 straps, so they carry no cell current, only what evens out between
TopMetal1 straps. The SRAMs draw through Via4 arrays of 24 cuts on their Metal4
pins, the Metal5 macro grid and TopVia1 arrays of 4 cuts. Because the real draw is
uneven, the table below also gives the largest branch current of each element in
R07's IR solution (typical power, larger net), as printed by
scripts/grid_current.py, and scales it by the current ratio of fast to typical
(1.12) as an estimate.

.. list-table::
   :header-rows: 1

   * - Element
     - Size
     - Even draw, fast (mA, computed)
     - Largest, R07 (mA)
     - Largest, fast (mA, estimate)
     - Kit limit (mA)
     - Share of limit
   * - Metal1 rail
     - 0.44 um
     - 0.0040
     - 0.072
     - 0.081
     - 0.44
     - 18%
   * - Via1 to Via4 array of a stack
     - 2 cuts
     - 0.0079
     - 0.047
     - 0.053
     - 0.8
     - 6.6%
   * - TopVia1 array of a stack
     - 2 cuts
     - 0.0079
     - 0.047
     - 0.053
     - 2.8
     - 1.9%
   * - Metal5 strap
     - 2.0 um
     - 0
     - 0.002
     - 0.002
     - 4.0
     - 0.1%
   * - Via4 array on an SRAM pin
     - 24 cuts
     -
     - 0.026
     - 0.029
     - 9.6
     - 0.3%
   * - Metal5 SRAM stripe
     - 2.0 um
     -
     - 0.049
     - 0.055
     - 4.0
     - 1.4%
   * - TopVia1 array on Metal5
     - 4 cuts
     -
     - 0.083
     - 0.093
     - 5.6
     - 1.7%
   * - TopMetal1 strap
     - 4.0 um
     - 0.077
     - 0.186
     - 0.208
     - 60
     - 0.3%

The limits are the average current densities of the technology LEF, which agree
with the *SG13G2 Process Specification*, section 2.15 (Maximum Current Densities).
They are 1 mA/um on Metal1 wider than 0.36 um, 2 mA/um on Metal5, 15 mA/um on
TopMetal1, 0.4 mA a cut on Via1 to Via4 and 1.4 mA a cut on TopVia1, for 11 years
at 105 C. The document gives the via limits per via. The LEF carries the same
figures in a field whose unit for a cut layer is mA per square micron, so a tool
that reads the LEF literally would allow a 0.19 um cut only 0.014 mA (design
review, S3). The document gives no limit at 125 C, the slow corner's temperature.
The worst element, the Metal1 rail beside a stack, uses 18% of its limit in this
estimate of R07. On the released layouts the grid solutions of R17 (typical
power) give it 10.7% on release 1.5, 24.0% on the 160 MHz grade and 12.8% on
release 2.0 at average power, and 29.6%, 31.9% and 23.7% in their worst cycles,
about 1.12 times more at fast (estimate).

The specification's 3% a rail covers the whole supply path, and the drops of chip
and block add. We give the block 1% (12 mV at 1.2 V), from its TopMetal1 pins to
the cell rails, and the chip 2%, for TopVia2 at the feed points, TopMetal2, the
chip grid above it and the bumps. The block's own drop in R07 is 0.167% on VDD
(2.0 mV) and 0.14% on VSS (1.65 mV), at typical power and 1.2 V with ideal
sources at the feed points. Most of it lies in the rail stacks of two cuts,
about 42 ohm each from Metal1 to TopMetal1 against 8.4 ohm with ten; R06, with
the wide stacks, measured 0.052% and 0.042%. Scaled with the current the VDD
drop is about 0.19% at fast (estimate), a fifth of the block's share. The solver takes
the LEF's sheet resistances at every corner, with no correction for temperature.

160 MHz grade
-------------

The 160 MHz grade runs ``clk_core`` at 6.25 ns (10.0 M positions a second at 16
cycles a position) with the function of release 1.1, on the same outline, ports,
pins and pin order, so that it replaces release 1.1 in the chip. The 140 MHz
layout stays the standard grade. Uncertainty, port budgets in ns, ``clk_fabric``
and the shift mode are unchanged. The asynchronous bounds of one ``clk_core``
period (``rst_core_n``, the crossing and the functional scan ports) become 6.1 ns,
the period less the same 0.14 ns as at 140 MHz. The grade's constraint file sets
the period and the bound ahead of each mode's own file.

Where the time goes
~~~~~~~~~~~~~~~~~~~

We synthesized the release 1.1 RTL for 6.25 ns, placed it on the present
floorplan with release 1.1's pins, and took it through the tree and routing with
the standard grade's settings (run R10, baseline). The table gives the worst setup
path of each class at the slow corner, split by ``make path-classes``: the time of
the cells (with the load of their wires), the RC delay of the wires, the SRAM's
access, the setup time of the end and the 0.21 ns uncertainty, and what the clocks
take (launch arrival less capture arrival). A port path counts its budget from the
registers' mean clock arrival.

.. list-table::
   :header-rows: 1

   * - Class
     - Placed slack (ns)
     - Routed slack (ns)
     - Cells
     - Wires
     - SRAM access
     - Setup and uncertainty
     - Clocks
   * - Lane product (``weight_count`` to ``product_value``)
     - +0.458
     - +0.271
     - 5.37
     - 0.00
     -
     - 0.56
     - 0.20
   * - Crossbar merge (``product_slot`` to ``port_value``)
     - +0.258
     - +0.359
     - 5.15
     - 0.00
     -
     - 0.56
     - 0.22
   * - Accumulate loop (``port_operand`` to an entry)
     - +0.710
     - +0.505
     - 4.98
     - 0.01
     -
     - 0.63
     - 0.27
   * - SRAM read capture (``A_DOUT`` to ``captured``)
     - +0.148
     - +0.823
     - 0.00
     - 0.00
     - 5.48
     - 0.54
     - -0.50
   * - SRAM launch (pin registers to the SRAM)
     - +3.334
     - +2.788
     - 3.22
     - 0.01
     -
     - -0.56
     - 0.89
   * - Clock-gate enable (``active`` to the table's coarse gate)
     - +0.992
     - +0.322
     - 3.90
     - 0.02
     -
     - 0.41
     - 1.66
   * - Input port (``m_axis_tready`` to the output gate)
     - +0.420
     - +0.325
     - 0.86
     - 0.06
     -
     - 0.41
     - 1.00
   * - Output port (``m_axis_tvalid``)
     - +0.994
     - +0.768
     - 1.46
     - 0.02
     -
     - 0.21
     - 0.23

Placed slack is with ideal clocks. The port columns leave out the budgets
(3.6 ns at the pixel stream).

* Logic classes. The lane product, the crossbar merge and the accumulate loop
  spend 5.0 to 5.4 ns in 20 to 26 levels of small gates, and almost nothing in the
  RC of their wires, because each stays inside its unit. Skew and OCV on the
  subtrees below the coarse gates take another 0.2 to 0.27 ns. The fix is faster
  logic: synthesis builds paths 10% shorter than the constraints ask (5% in the
  standard grade), and the repairs aim at 0.3 ns of slack instead of 0.
* SRAM read capture. The access of 5.43 ns (5% derate included) and the scan
  flop's setup leave 0.15 ns with ideal clocks. The SRAM's clock branch leaves
  its gate ahead of the registers and gives 0.5 ns back, as at 140 MHz. The fix is
  to keep that branch early, and the capture flop at the pin.
* SRAM launch keeps more than 2.7 ns.
* Clock-gate enables. A coarse gate is a tap of the trunk, so its edge comes a
  subtree (1.7 ns at slow) ahead of the registers that launch its enable. The
  pads that even out the subtrees stood below the gates. The fix is to put them
  above the gates, where a gate gets their delay (up to 0.65 ns) and its registers
  keep their latency. The pads then run in idle too, and the SRAM branch of the
  table follows them.
* Ports. ``m_axis_tready`` enables the fine gate of the pixel stream's output
  registers, whose edge comes about 1.0 ns before the mean arrival from which the
  3.6 ns budget counts. Two placements that held the output FIFO, or only its read
  side, beside the east pins made the path slower (R10). It keeps about 0.5 ns.

Layout settings
~~~~~~~~~~~~~~~

The grade takes the standard grade's floorplan, grid, trees and stages with
these differences, set in its make include:

* the pins are placed from release 1.1's committed LEF;
* synthesis builds paths 10% shorter than the constraints ask;
* the repairs at every stage aim at 0.3 ns of setup slack;
* the pads of the ``clk_core`` subtrees stand above the coarse gates;
* every input's buffer stands at its pin, and the scan inputs get one, so that
  the Liberty models see no wire behind a pin.

No RTL change was needed. Routed, every class keeps at least 0.45 ns at the slow
corner in the flow's timing, and sign-off reads the grade's worst path as given
in R10.

Power recovery
--------------

Release 1.3 carries the function of release 1.1 at 140 MHz on the same outline,
ports, pins and pin order, and draws less power under the sustained workload. The
goal is 26.25 mW at the typical corner over the whole workload run, 10% below
release 1.1's 29.17 mW, with idle standard-cell power not above release 1.1's
1.66 mW. Every port behaves cycle for cycle as in release 1.1.

Where the power goes
~~~~~~~~~~~~~~~~~~~~

The tables split sign-off's power of release 1.1's routed layout (run R09) with
``scripts/power_split.py``, which sums sign-off's power of each instance. A cell
without a unit in its name (synthesis flattens the logic) counts for the unit of
the registers that its output reaches first. The clock network is its own row.
The flops' clock pins are estimated from the flops whose output never toggles in
the workload, which draw 43.0 fJ a clock cycle, times each flop's clock cycles.

.. list-table:: Release 1.1, sustained workload at typical, by kind
   :header-rows: 1

   * - Kind
     - Cells
     - Internal (mW)
     - Switching (mW)
     - Total (mW)
     - Share
   * - Flops (8.25 mW of it at their clock pins)
     - 5,744
     - 11.82
     - 0.98
     - 12.80
     - 43.9%
   * - Logic
     - 19,697
     - 1.43
     - 3.29
     - 4.72
     - 16.2%
   * - SRAMs (calibration table 2.42 mW)
     - 8
     - 3.47
     - 0.01
     - 3.48
     - 11.9%
   * - Leaf buffers of the clock trees
     - 897
     - 1.61
     - 1.72
     - 3.33
     - 11.4%
   * - Repair buffers
     - 7,638
     - 0.28
     - 1.75
     - 2.02
     - 6.9%
   * - Other tree buffers
     - 286
     - 0.66
     - 0.88
     - 1.55
     - 5.3%
   * - Fine and coarse gates
     - 157
     - 0.41
     - 0.07
     - 0.48
     - 1.7%
   * - Trunk, taps and subtree pads
     - 108
     - 0.30
     - 0.28
     - 0.58
     - 2.0%
   * - Hold and port buffers
     - 1,861
     - 0.15
     - 0.07
     - 0.22
     - 0.8%

Leakage is 0.01 mW in all. The clock is the largest item: 5.93 mW in the
network and 8.25 mW at the flops' clock pins, 49% of the total.

.. list-table:: Release 1.1, sustained workload at typical, by unit
   :header-rows: 1

   * - Unit
     - Total (mW)
     - Of it at flop clock pins
     - Largest parts
   * - Window register file
     - 8.96
     - 3.04
     - accumulators 2.67, operand registers 1.51, port registers 0.92
   * - Clock network
     - 5.93
     -
     - leaf buffers 3.33, other tree buffers 1.55, gates 0.48
   * - Lanes
     - 4.91
     - 2.09
     - products 1.05, weights 0.59
   * - Calibration table
     - 3.10
     - 0.42
     - SRAM 2.42, read capture 0.30, write data 0.20
   * - Line buffers
     - 2.22
     - 0.53
     - seven SRAMs 1.05
   * - Crossbar
     - 2.05
     - 0.83
     - port registers 0.93
   * - Sample input
     - 1.20
     - 0.88
     - position counters and frame size about 0.5, sample register 0.25
   * - Window sequencer, pixel output, register port, ports
     - 0.82
     - 0.45
     -

In idle, with the clock running and no samples, release 1.1 draws 1.66 mW of
standard cells (its own idle check, R09): 0.42 mW sequential, 0.62 mW
combinational and 0.62 mW in the clock network. The trunk and the few ungated
registers make most of it.

The levers follow from the tables:

* Calibration SRAM. The lanes read one word a cycle while busy, and the
  SRAM's model charges 26 pJ for each read. A position reads the 16 words of its
  zone, and the zone changes only every quarter of a line, so 15 of 16 positions
  of the workload read the same words again. No layout change reaches this. A
  cache of the zone's words removes the reads (RTL, below).
* Registers clocked without a change. The position counters and the frame size
  in the sample input load once a position or once a frame, but their clock runs
  in every cycle of the unit (about 0.5 mW). So does the SRAM's write-data register on
  every lane read (0.20 mW). A clock gate on each group removes it (RTL).
* Leaf buffers. Most leaf clusters are driven by ``sg13g2_buf_4`` and
  ``sg13g2_buf_8`` for eight flops, where ``sg13g2_buf_2`` meets the slew. Smaller
  leaf drivers cut their internal power (layout).
* Repair buffers and logic. Timing-driven placement adds about 10% of cell area
  in buffers for a clock that is met with 0.6 ns to spare. The levers are the
  synthesis margin and repairs that give spare slack back for power, which R11
  tried without a gain.
* The remaining flops (accumulators, operand, product and weight registers) load
  new data in most of their clocked cycles, and the glitches that sign-off's power
  leaves out are not counted, so no change that only removes glitches is made.

RTL changes
~~~~~~~~~~~

The release changes two units on top of release 1.1's RTL, as a patch that make
applies to a copy (``eco/release_1_3.patch``). Every other file is release 1.1's,
byte for byte.

Calibration word cache
^^^^^^^^^^^^^^^^^^^^^^

Release 1.3 places a cache of sixteen table words in ``cal_table``, between the
lane reads and the calibration SRAM. A position reads the words {zone, pair}
for pair 0 to 15, so the low four address bits select the cache word and the
zone is its tag. At LANES = 1 the address is {zone, pair/2} and the same
indexing holds. Each word has its own valid bit and its own 4-bit tag, so a
change of zone needs no invalidation. It only replaces the words as the new
zone reads them.

The lookup is made in the issue cycle from ``issue_address``. A read hits when
the word is valid, its tag equals the zone of the address and no fill of that
word is in flight. A hit leaves the SRAM disabled and loads no pin register. A
miss reads the SRAM exactly as release 1.1 does. Register-port reads and
writes take their slot, their SRAM cycle and their done pulse as in release 1.1,
and ``table_read_data`` is still the SRAM capture register.

The SRAM output still goes straight into the capture register at the pins,
since its clock-to-output at the slow corner leaves no room for logic in front.
That register now loads only when an SRAM read returns. A hit loads a register
of its own from the cache word in the same cycle, and the lanes take a 2:1
multiplexer of the two registers whose select is a register too. The lanes
therefore see every word in the cycle in which release 1.1 gave it to them.

In the sustained workload the lanes read 65,536 words, of which 61,440 hit
(15 of 16). The SRAM is enabled 4,352 times where release 1.1 enabled it
65,792 times, and ``memory_data`` loads only for the 256 table writes.

Hit and miss
""""""""""""

Cycle 0 is the issue cycle. The registers named load at the end of the cycle.

.. list-table:: Lane read
   :header-rows: 1
   :widths: 8 46 46

   * - Cycle
     - Hit
     - Miss
   * - 0
     - Lookup hits. ``hit_access_word`` loads the word index
     - Lookup misses. ``memory_address`` and ``memory_enable`` load
   * - 1
     - ``hit_access``. The SRAM stays disabled
     - SRAM read. ``fill_return_address`` loads ``memory_address``
   * - 2
     - ``hit_return``. ``hit_data`` loads the cache word and ``hit_selected``
       is set
     - SRAM output at the pins. ``capture_data`` loads it, ``hit_selected`` is
       cleared and ``fill_address`` loads
   * - 3
     - The lanes see ``hit_data``
     - The lanes see ``capture_data``. The fill writes the word and its tag from
       ``capture_data`` and sets its valid bit
   * - 4
     -
     - A read of the word issued now can hit

A fill writes the word in the cycle after the capture, from the capture
register and not from the SRAM pins. A read of a word whose fill is in
cycle 2 or 3 is a miss, because the fill would replace the word before the hit
register loads it. The pair counter never reads a word again that soon, so
this only keeps the cache correct for any order of reads.

Table writes
""""""""""""

A table write clears every valid bit in the cycle of its slot (cycle S), and
the clear wins over a fill in the same cycle. It also cancels the fills of the
reads issued before the slot, which are in cycles 1 and 2 of their read. Those
reads saw the old word, since the SRAM writes in cycle S+1. The first read after
the slot misses and reads the new word, as in release 1.1. ``table_done``
follows in cycle S+3 as before.

A table read returns through the capture register and clears
``hit_selected``, so the lanes' word shows it exactly as release 1.1 does.

Reset and clock gating
""""""""""""""""""""""

``rst_n`` clears the valid bits and the in-flight flags, and the gate of the
valid bits stays open in reset. The cache words, tags and address registers
take no reset, like every data register of the design.
Each cache word has a clock gate of its own, enabled by its fill, and every new
register is behind a gate. The unit clock runs while ``hit_access``,
``hit_return``, ``fill_return`` or ``fill_write`` is set.

.. list-table:: New registers of ``cal_table``
   :header-rows: 1
   :widths: 24 10 22 12 32

   * - Register
     - Width
     - Clock gate
     - Reset
     - Purpose
   * - ``g_word[i].data``
     - 16 x 32
     - ``g_word[i].u_word_gate``
     - none
     - Cache word
   * - ``g_word[i].zone``
     - 16 x 4
     - ``g_word[i].u_word_gate``
     - none
     - Tag of the cache word
   * - ``cache_valid``
     - 16
     - ``u_valid_gate``
     - 0
     - Valid bit of each word
   * - ``hit_access``, ``hit_return``
     - 1 each
     - ``u_unit_gate``
     - 0
     - A hit in cycles 1 and 2
   * - ``hit_access_word``
     - 4
     - ``u_hit_access_gate``
     - none
     - Word index of a hit in cycle 1
   * - ``hit_return_word``
     - 4
     - ``u_hit_return_gate``
     - none
     - Word index of a hit in cycle 2
   * - ``hit_data``
     - 32
     - ``u_hit_gate``
     - none
     - Word of a hit, for the lanes
   * - ``hit_selected``
     - 1
     - ``u_unit_gate``
     - 0
     - Lanes take ``hit_data`` when set, else ``capture_data``
   * - ``fill_return``, ``fill_write``
     - 1 each
     - ``u_unit_gate``
     - 0
     - A fill in cycles 2 and 3
   * - ``fill_return_address``
     - 8
     - ``u_fill_return_gate``
     - none
     - Address of a fill in cycle 2
   * - ``fill_address``
     - 8
     - ``u_fill_gate``
     - none
     - Address of a fill in cycle 3, which selects the word and gives its tag

These are 653 flops and 23 clock gates. The capture register of release 1.1
(``read_data``) is now ``capture_data``. ``memory_address`` loads for table
slots and lane misses only, and ``memory_data`` has its own gate
(``u_write_gate``) and loads for table writes only.

Verification
""""""""""""

We check the cache in three ways:

* The testbench of release 1.1 runs unchanged on release 1.3 and passes,
  with the coverage and mutant checks of sign-off. One mutant of the cache
  survives it: a tag bit of word 6 stuck at 0, which only shows when a frame
  ends early in zone 8 and the next frame reads zone 0 with no table write
  between. The cache bench (tests/cache) runs that case twice, the second
  time after a table write that clears the cache, and requires the same pixel
  stream; it catches the mutant.
* A simulation check in ``cal_table`` keeps a shadow of the SRAM from the
  writes that the SRAM performs. On every hit it compares the lanes' word with
  the shadow word at the edge where release 1.1 read the SRAM for the same read.
  Synthesis and the mutant tool do not see it. With the clear of the valid bits
  on table writes removed, it fires in the ``table_rewrite`` run.
* ``make lp-proof`` runs a formal proof of release 1.1's ``cal_table``
  against release 1.3's, driven by the same inputs from reset on. It holds
  ``table_slot`` and ``table_done`` equal in every cycle, ``table_read_data``
  equal with ``table_done``, and the lanes' word equal in every cycle after a
  read of the tracked word returns, until the next read returns.

The proof models every clock gate as a latch and a gate, which the tool turns
into clock enables, so a missing enable term shows as a failure. Each copy has a
stand-in SRAM that tracks one word at a free constant address exactly and
returns a free value for every other word. The cache decides hits and fills
from addresses alone, so the other words reach the tracked one only through
tags, valid bits and index conflicts, which are modeled exactly, and the free
address makes the result hold for every word. The one assumption is that no
lane read is issued in a slot cycle, which the sample input ensures because
its issue term is gated by ``table_slot``. The solver proves one bit of the
word per task, since it did not converge on all 32 at once. The 32 tasks take
about 2.5 minutes at four at a time, and with the clear of the valid bits
removed the proof fails within seconds, on a trace of ten cycles.

The proof covers ``cal_table`` alone. Timing of the new paths, scan and the
netlist are left to synthesis, equivalence and sign-off.

Position counters and frame size
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

In release 1.1 the position counters of the sample input (``column``,
``columns_left``, ``line``, ``lines_left``, ``running_slot`` and the zone
counters) and the frame size (``frame_width``, ``frame_height``) sit on the
unit clock and hold their value by a multiplexer in every cycle but the few
that change them. Release 1.3 gives each group a clock gate of its own:
``u_position_gate`` opens in the cycles of a frame start, a frame end, a line
end or the finish of a position, and in reset, and ``u_size_gate`` in the
cycle of a frame start. The gate of a group with a reset value stays open in
reset, as every such gate of the design does, so that the reset values load
when a simulation holds the reset from time zero (design review, S11). The
branches of the registers are those of release 1.1, so every register holds
the same value in every cycle. These 99 flops then take about
one clock in sixteen while the stream is busy.

This change keeps the register set of release 1.1, so it is checked by
equivalence (``make lp-equiv-1-1``): the release's RTL with release 1.1's
``cal_table`` is synthesized and proved equal to release 1.1's netlist from a
reset of both clocks on, with ``scan_en`` held low. In shift mode the new gates
are open, as every gate of the design is.

Layout settings
~~~~~~~~~~~~~~~

Release 1.3 takes the standard grade's floorplan, grid, trees and stages with
these differences, set in its make include:

* the pins are placed from release 1.1's committed LEF, and every input's buffer
  stands at its pin, as in the 160 MHz grade;
* every leaf cluster of the clock trees is driven by an ``sg13g2_buf_2``, in
  place of the ``sg13g2_buf_4`` to ``sg13g2_buf_16`` that the tree builder
  chooses, which cuts the leaf buffers from 3.33 to 2.52 mW;
* a leaf net whose registers come more than 0.07 ns ahead of the mean of all
  ``clk_core`` registers at the slow corner gets a pad of its own after the
  subtrees are padded. The smaller leaf drivers leave an early tail of a few
  small groups near each unit's gate (the crossbar's ``bank_valid``, the lanes'
  valid flags), which without the pads took the routed skew to 0.35 ns against
  the 0.3 ns limit (R11).

Synthesis and the repairs keep the standard grade's margins: with the 5%
synthesis margin removed, or with the repairs giving spare slack back for
power, the layout drew more power or the same (R11).

The added cells raise the starting utilization on the frozen outline from
53.97% to 55.77%, which release 1.3 reports and does not hold to the 54% of the
RTL freeze. The global route needs 72 tracks over the reserve at the channel
mouths (release 1.1: 45), with no edge short of real tracks, and detailed
routing is clean.

Result
~~~~~~

Release 1.3 draws 25.31 mW in the sustained workload at typical, 13.2% below
release 1.1 (sign-off's split, R11):

.. list-table::
   :header-rows: 1

   * - Split (mW)
     - Release 1.1 (R09)
     - Release 1.3 (R11)
   * - Clock network
     - 5.93
     - 4.99
   * - Sequential
     - 12.80
     - 12.23
   * - Combinational
     - 6.96
     - 7.01
   * - SRAMs
     - 3.48
     - 1.08
   * - Internal, switching, leakage
     - 20.13, 9.04, 0.01
     - 16.22, 9.09, 0.01
   * - Total
     - 29.17
     - 25.31
   * - Standard cells, busy and idle window (own check)
     - 24.52, 1.66
     - 23.13, 1.59

The calibration SRAM gives 2.40 mW of the 3.86 mW, the leaf drivers of the trees
0.81 mW and the gated counters about 0.6 mW. The figure rests on the workload's
frames of 64 x 32, in which the zone changes every 16 positions. Narrower frames
or frequent table writes hit the cache less: at a frame width of 16 the zone
changes every 4 positions and 3 of 4 positions hit.

Spare cells
-----------

Release 1.3 goes into the chip's base layers, so a fault found after that can
only be mended in metal. Release 1.4 is release 1.3 with spare cells: the same
RTL, function, clock tree, outline, pins and power, with groups of unused cells
in free sites beside every unit's registers. A later fix connects them by wires
and vias alone. The plan stands in ``release_1_4/spare_plan.txt`` and the
insertion is a scripted stage on release 1.3's saved final database.

Fixes to serve
~~~~~~~~~~~~~~

The mix follows from the fixes that a metal change must be able to make:

.. list-table::
   :header-rows: 1

   * - Fix
     - Cells it takes
   * - Sticky status bit with its clear and read path (register port, core
       registers)
     - 1 flop, 1 NAND3 for the clear, 1 AOI21 and 1 INV for hold-or-set, and
       for the read path 1 NAND2, 1 INV and 2 NAND3 (the trial below)
   * - New value of a field such as the ID's version
     - a bit from 1 to 0 moves one gate input to a tie, a bit from 0 to 1
       takes 1 NOR2 and 1 INV
   * - Stream control (sample input, window sequencer, output stage), for
       example one more condition in a ready or valid
     - 1 or 2 AOI21/OAI21, 1 or 2 NAND or NOR, 1 or 2 INV, 1 flop for a new
       state bit, and a clock gate where that flop needs an enable of its own
   * - One-bit change in a datapath unit (lanes, crossbar, window register
       file, line-buffer logic, output)
     - 1 XOR2 or XNOR2 to invert or compare a bit, 1 MUX2 to select, 1 flop to
       retime a bit, 1 buffer to drive a long leg or to pad a hold path, and
       1 or 2 simple gates

Control units get the first mix and datapath units the second:

.. list-table::
   :header-rows: 1

   * - Kind
     - Cell
     - Control group
     - Datapath group
     - Reason
   * - Flop with reset and scan
     - ``sg13g2_sdfrbpq_1``
     - 2
     - 1
     - a sticky bit or a new state bit, and its pipeline partner; a datapath
       fix retimes one bit
   * - Clock gate
     - ``sg13g2_slgcp_1``
     - 1
     - 0
     - a new control register whose load condition no existing gate covers;
       datapath registers take an existing leaf whose enable is their valid
   * - Inverter
     - ``sg13g2_inv_1``
     - 4
     - 3
     - polarity of a term, about one per gate of a fix
   * - NAND2, NAND3
     - ``sg13g2_nand2_1``, ``sg13g2_nand3_1``
     - 3, 3
     - 2, 1
     - the terms of a set, clear or select; the sticky bit takes three NAND3
   * - NOR2
     - ``sg13g2_nor2_1``
     - 3
     - 2
     - OR of a new term into a next-state net, with an inverter
   * - AOI21, OAI21
     - ``sg13g2_a21oi_1``, ``sg13g2_o21ai_1``
     - 2, 2
     - 1, 1
     - hold-or-set and hold-or-clear loops, and-or terms of a condition
   * - MUX2
     - ``sg13g2_mux2_1``
     - 1
     - 2
     - select between two values, or hold a flop on a free-running clock
   * - XOR2, XNOR2
     - ``sg13g2_xor2_1``, ``sg13g2_xnor2_1``
     - 1, 1
     - 1, 1
     - invert, compare or count one bit
   * - Buffer
     - ``sg13g2_buf_2``
     - 2
     - 1
     - drive a leg near the reach, or pad a hold path that a fix shortens
   * - Ties
     - ``sg13g2_tielo``, ``sg13g2_tiehi``
     - 1, 1
     - 1, 1
     - the group's inputs, and the constants that a fix needs
   * - Area
     -
     - 366.5 um2
     - 225.0 um2
     -

Reach
~~~~~

A fix adds two wire legs to a path of its unit, from a register out to a group
and back, and about two gate stages. The legs may take what is left of the
unit's 10th percentile setup slack at the slow corner after two stages of
0.25 ns and a margin of 0.1 ns, so that nine in ten of the unit's registers can
take a fix. A leg is driven by an x1 spare, taken at the NOR2's rise of 9.1 ps/fF at
slow; with 0.173 fF/um of signal wire a leg costs 1.57 ps/um. The wire's own
resistance adds under 20 ps at 300 um, inside the margin. Past 300 um the NOR2's
rising edge exceeds 0.7 ns and slows the next stage, so the reach stops there.
The O21AI rises slower, at 10.6 ps/fF (1.83 ps/um), and NAND3 falls at 9.9
ps/fF, and most next-state nets of the window register file come from an O21AI,
so a leg that starts at such a cell or runs near the reach is driven through
the group's ``sg13g2_buf_2``. The slacks come from release 1.3's final database
with the flow's slow parasitics (``flow/spare_budget.tcl``). The flow's timer
reads the worst path 0.12 ns tighter than sign-off (0.761 against 0.883 ns), so
the reach errs on the short side:

.. list-table::
   :header-rows: 1

   * - Unit
     - Timed data pins
     - Worst slack (ns)
     - 10th percentile (ns)
     - Reach (um)
   * - Register port and core registers
     - 266
     - 1.047
     - 3.956
     - 300
   * - Calibration table
     - 666
     - 1.667
     - 4.530
     - 300
   * - Sample input
     - 433
     - 1.483
     - 2.281
     - 300
   * - Window sequencer
     - 363
     - 1.676
     - 2.355
     - 300
   * - Pixel output
     - 676
     - 0.861
     - 1.883
     - 300
   * - Element lanes
     - 406
     - 0.761
     - 1.528
     - 290
   * - Crossbar
     - 188
     - 0.840
     - 1.529
     - 290
   * - Window register file
     - 2,480
     - 0.833
     - 1.110
     - 160
   * - Line-buffer logic
     - 872
     - 1.302
     - 1.580
     - 300

Reach is measured from the centre of a register to the centre of the nearest
spare of each kind of its unit's mix, along x plus y. A neighbouring unit's
group counts.

The reach holds for a fix of two gate stages. Each stage more takes 0.25 ns from
the legs: a three-stage fix reaches 80 um in the window register file, 210 um
in the lanes and the crossbar and 230 um in the line-buffer logic, and a
four-stage fix 0, 130 and 150 um. Such a fix takes a nearer group or adds a
register stage. The reach bounds the distance from a register to a spare, not
between the registers that a fix joins: a fix between registers far apart (the
pixel stream's ``m_axis_tvalid`` and ``m_axis_tlast`` lie 975 um apart) relays
through buffers and is budgeted on that distance.

Groups and places
~~~~~~~~~~~~~~~~~

``scripts/spare_groups.py`` finds each unit's registers by instance name and
places groups by a greedy cover: each group sits at the register that brings the
most registers not yet served within reach. Each cell of a group then takes the
free site nearest that register, in a stretch of filler cells, where no wire of
release 1.3 lies on Metal1 between the cell's rails and none lies on Metal2 over
one of its signal pins, with 0.3 um of clearance. The router then reaches the
new pins without moving a wire of release 1.3. Where the free sites of a dense
region put a kind out of reach of some registers, a second round adds groups for
those registers. The window register file needs 33 groups because its reach is
the shortest and its rows are the fullest.

.. list-table::
   :header-rows: 1

   * - Unit
     - Mix
     - Groups
     - Farthest spare of a required kind (um)
   * - Register port and core registers
     - control
     - 1
     - 208
   * - Calibration table
     - control
     - 4
     - 243
   * - Sample input
     - control
     - 5
     - 227
   * - Window sequencer
     - control
     - 3
     - 234
   * - Pixel output
     - control
     - 8
     - 298
   * - Element lanes
     - datapath
     - 3
     - 217
   * - Crossbar
     - datapath
     - 4
     - 140
   * - Window register file
     - datapath
     - 33
     - 160
   * - Line-buffer logic
     - datapath
     - 14
     - 283
   * - Total
     -
     - 75
     -

The 75 groups hold 1,539 cells of 19,846 um2, 2.79% of release 1.3's 711,245
um2 of standard cells. The starting utilization on the frozen outline rises from
55.77% to 56.60%; it is reported and not held to 54%, since the outline was
fixed at the RTL freeze.

A group is named after its unit and number (``window12``). Its cells are
``spare_GROUP_KIND_N`` (``spare_window12_mux2_1``) and its low tie net is
``spare_GROUP_low``; the stage's groups file (``build/release_1_4/spare/
groups.txt``) lists every group with its register and every cell with its site,
so that a fix script finds the nearest group by query.

Tie-offs
~~~~~~~~

Every input of a group's cells goes to the group's ``sg13g2_tielo``: the data,
select, clock, reset, scan-in, scan-enable and gate-enable pins alike. A spare
flop is then held in reset with its clock pin off the tree, so no spare toggles
and the spares draw leakage alone. No spare is on a clock, reset or scan net,
and the scan chains of release 1.3 are unchanged. The group's ``sg13g2_tiehi``
drives nothing until a fix needs a constant one, and every output stays open.

A flop that a fix uses gets its connections by metal:

- Clock: its clock pin moves onto a leaf net of the tree that already clocks a
  neighbouring register whose load condition covers the new flop's, as the
  trial's flag takes the answer register's leaf. Where no such gate exists, the
  control group's clock gate takes a leaf net of the unit's branch on ``CLK``,
  the fix's enable on ``GATE`` and the scan-enable net on ``SCE``, and drives
  the flop. Where every leaf of the fitting gate already has 8 loads (the line
  buffers' capture and address gates, four gates of the calibration table),
  the flop takes a leaf of the unit's clock with room and holds its value
  through a MUX2 whose select is that gate's enable.
- The new load delays every sink of the leaf. A ``sg13g2_buf_2`` leaf driver
  takes about 2.2 ps/fF at slow and 0.9 ps/fF at fast, so 80 um of wire and a
  clock pin add about 35 ps at slow and 15 ps at fast, and 300 um about 120 and
  50 ps, against release 1.3's 0.056 ns of hold slack at fast. The fix takes
  the spare flop nearest the leaf, times hold at fast in both modes on every
  sink of the touched leaf, and runs the port-skew check where the leaf clocks
  a port register; a hold miss is padded with the group's buffers.
- Reset: its ``RESET_B`` moves onto the net of a neighbouring register with the
  same asynchronous reset, chosen with a free fanout slot. A register without a
  reset has its ``RESET_B`` on a tie-high net, which a fix must not take.
- Scan: its ``SCD`` moves onto the output net of chain flop A, which is on the
  same clock, its ``SCE`` onto A's scan-enable net, and the ``SCD`` of A's
  successor onto the new flop's output. The chain grows by one flop, so the
  chain list of the scan check grows too. A flop left out of the chains keeps
  ``SCD`` and ``SCE`` on the tie and is not covered by scan, which the fix must
  say.

Every net that a fix taps must stay within the cells' fanout limit of 8 loads;
tie nets carry a constant and have none. The first cut of the trial put a ninth
load on a reset buffer and on the table-wait decode, which sign-off's electrical
check failed, so the plan takes each tapped net with a free slot, and the
metal stage checks every routed net against the limit.

The ID's version field
~~~~~~~~~~~~~~~~~~~~~~

``ID`` reads 0x5052_0100 plus LANES, with the version in bits 15:8. Synthesis
builds the read path of each bit that reads 1 from one shared term (``ID``
selected, no other register selected, and no table access waiting) that enters
that bit's next-state gate of the answer register. A metal fix changes a 1 to 0
by moving that gate input onto its inactive level (a tie net of the register
port's group), and a 0 to 1 by a NOR2 and an INV of the group that add the term
to the bit's next-state net. Version 2 takes one tie move and two spares. The
shared term already drives 6 gates, so a version with up to two new 1 bits fits
as it is, and one with more bits drives the new gates through one of the
group's buffers.

What a metal fix changes
~~~~~~~~~~~~~~~~~~~~~~~~

A fix moves pins between nets and adds nets, so it changes Metal1 to Metal5 and
Via1 to Via4 only. No cell is added, removed, moved or swapped, fill included:
an antenna diode or a hold buffer would be a new cell, so an antenna violation
fails the stage and hold is padded with the group's buffers. The stage
(``flow/metal_eco.tcl``) reads an edit list of pin moves, routes again only the
nets whose pins moved, and checks the base layers, routing, antennas, supplies
and fanout. Sign-off's ``[frozen]`` table with ``base_layers`` against release
1.4's final layout holds the same cells in the same places.

Trial fix
~~~~~~~~~

The trial maps a representative change onto release 1.4 and is not released:
a sticky flag in bit 4 of ``ERRORS``, set by every answer of the engine with an
ERROR response and cleared by writing 1 to that bit, and version 2 in ``ID``.
Its patch and edit list stood in eco/ until release 1.5 took its place (see
Release 1.5, whose bit 4 and version are the trial's); run record R12 gives
its results. The flag loads with the answer register, so it takes
that register's leaf of the tree, and its next state is the answer's error bit
or its old value without a clear:

.. list-table::
   :header-rows: 1

   * - Function
     - Spares of group ``regport0``
     - Existing nets
   * - Flag register
     - ``flop_0``
     - the answer register's clock leaf, the engine reset with the most room,
       the chain between bits 4 and 9 of the answer register
   * - Clear and hold or set
     - ``nand3_0``, ``aoi21_0``, ``inv_0``
     - ``command_write``, ``select_errors``, ``command_data[4]``, the next
       state of ``xfer_error``
   * - Read path of bit 4
     - ``nand2_0``, ``inv_2``, ``nand3_1``, ``nand3_2``
     - the inverse of the table-wait decode, the inverse of
       ``select_dropped``, the two terms of the bit's old next state
   * - ID bit 8 from 1 to 0
     - the group's low tie
     - input C1 of the bit's A221OI
   * - ID bit 9 from 0 to 1
     - ``nor2_1``, ``inv_1``
     - the shared ID term and the bit's old next state

It uses 10 of the group's 27 cells and moves 38 pins, and 26 nets are routed
again. Every cell of release 1.4 stays in its place, fill included. The first
cut tapped the reset net of ``errors[0]`` and the table-wait decode itself,
each already at 8 loads, and sign-off's electrical check failed both at 9; the
edit list now takes the reset net with the most room and the inverse of the
decode, and the stage checks fanout (see Tie-offs). The trial bears out the
rest of the plan: the register port's group held every kind the fix needed,
with all three of its NAND3 used, so a second sticky bit after it takes NAND3
from group ``sample1``, 100 to 130 um away, and a buffer on ``select_errors``,
which the trial leaves at 7 loads. The scan shift check passes on the trial's
netlist with the flag in chain 3 (894 flops, 0 mismatches), and the registers
that the fix feeds keep 3.03 to 3.97 ns of setup slack at slow and 0.24 to
0.38 ns of hold slack at fast (the router's timer on sign-off's parasitics of
the trial, without sign-off's derates, R12). Release 1.5 shares the read
decode between its two bits, so ``select_errors`` reaches 8 loads without a
buffer.

Result
~~~~~~

Release 1.4 and the trial, from run R12:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3
     - Release 1.4
     - Trial fix on release 1.4
   * - Power, sustained workload at typical (mW)
     - 25.31
     - 25.32
     -
   * - Standard cells busy, idle (mW), idle ratio
     - 23.13, 1.59, 6.9%
     - 23.14, 1.59, 6.9%
     -
   * - Setup slack, func at slow (ns)
     - 0.883
     - 0.880
     - 0.880
   * - Hold slack at fast (ns)
     - 0.056
     - 0.056
     - 0.056
   * - Cells added, removed, moved, resized
     -
     - 1,539 placed (sign-off counts 1,464, the 75 high ties that have no net
       being the difference), 0, 0, 0
     - 0, 0, 0, 0
   * - Nets routed
     -
     - 75 tie nets
     - 26

Release 1.5
-----------

Release 1.5 is a functional change made in metal alone on release 1.4. It adds
two sticky diagnostic flags to ``ERRORS`` and moves ``ID`` to version 2; the
interface gives the register map, the resets and the collisions. The base
layers are release 1.4's as made: every cell, fill and spares included, keeps
its master, place and orientation, and only Metal1 to Metal5 and Via1 to Via4
change. The RTL change is ``eco/release_1_5.patch`` on release 1.4's sources
(release 1.3's), the bench change is ``eco/release_1_5_bench.patch``, and
``eco/release_1_5.tcl`` is the edit list that the metal stage applies to
release 1.4's final database (``make metal-layout``). The release replaces the
trial fix of release 1.4, whose bit 4 and version it keeps.

The flags
~~~~~~~~~

- ``error_response`` (bit 4) is set by every answer of the engine with an
  ERROR response and cleared by writing 1 to it. It loads with the answer
  register, and a write of ``ERRORS`` is never refused, so its set and its
  clear never meet. It runs on a free ``clk_core`` leaf and holds its value
  through a MUX2 between answers: the answer register's gate stays shut in
  reset, and a flag behind it keeps a random start value in simulation while
  reset is held from time zero, which the trial's flag did.
- ``output_stall`` (bit 5) is set in every ``clk_core`` cycle in which a beat
  is offered and held off for want of output room, and cleared by writing 1
  to it. A stall in the cycle of a clearing write wins. It runs on a free
  ``clk_core`` leaf, since a stall can come in any cycle.
- ``ID`` reads 0x5052_0202. Bit 8 of the version loses the ID term and bit 9
  gains it, as in the trial.

Both flags are cleared by the engine reset alone. A fabric reset leaves them,
as it leaves the rest of ``ERRORS``.

Bit 5's condition
~~~~~~~~~~~~~~~~~

The ready register predicts ``s_axis_tready`` a cycle ahead, so "held low
because the output has no room" means that the prediction of the cycle before
was refused by the admission check alone. The netlist has no net for that
refusal: synthesis merged ``admit_ok`` into six gates of the start decode and
the prediction (two A22OI, two NAND3, a NAND2 and a NAND4). The flag instead
reads the states in which the prediction is the admission check itself. With a
frame open, the sample register empty or issuing the last pair of a position
that is not the frame's last, the prediction of the cycle before was exactly
``admit_ok``, so a low ``s_axis_tready`` then had no other cause. To that the
flag adds the cycles in which a held beat waits for room to start its position
(``~admit_ok & ~active`` with a plain beat), because the held beat then holds
the stream off for the frame writer alone. In RTL terms:

::

    output_stall = s_axis_tvalid & ~s_axis_tready &
                   (frame_open & (~held | consume & ~frame_end) |
                    ~admit_ok & ~active & held & frame_open & ~pad_mode &
                    ~beat_frame_mark & (~beat_line_mark | line_start))

Padding issued with the sample register empty leaves ``s_axis_tready`` on
``admit_ok``, so a refusal there sets the flag. A beat held behind padding,
a table slot, a dropped beat, the last position of a frame and its drain
never do, since the prediction then has another cause or the frame is closed.
The first cut of the fix read ``admit_ok`` of the present cycle in place of
the prediction, and missed a hold-off of one or two cycles that began at a
last pair (design review, row S24); the present condition is the
prediction's own.

Why bit 4 counts the engine's answers
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The request names the trial's flag, which the engine sets on its own ERROR
answers. The register port also refuses a transfer by itself (not a word,
misaligned, or the engine in reset) without a request to the engine, and those
do not set the flag; a write refused by the engine after ``rst_fabric_n`` has
cut its transfer does. Counting the port's own refusals would take a second
sticky register on ``clk_fabric``, a decode of the ``ERRORS`` address on the
fabric side and an OR into ``hrdata[4]``, with a clear and a reset on both
sides of the crossing. We keep the trial's flag, which the request names, and
the interface states which ERROR responses set it.

Verification
~~~~~~~~~~~~

- The bench of release 1.5 sets, holds and clears each flag, meets a clear
  with a stall, runs each reset alone in mid-traffic with an access in the
  first cycle after it, and reads the new ``ID``. Bit 5 is checked against an
  exact rule where the ports allow one: 0 where no cycle since the last clear
  could have been a stall, 1 where a beat was taken more than 32/LANES cycles
  after the one before it with ``s_axis_tvalid`` high throughout, and free in
  between. ``make metal-reason`` runs it on release 1.4's RTL, where it fails.
- The ports cannot place a clearing write in the last cycle of a stall, so the
  RTL holds the rule that the stall wins by an assertion
  (``stall_wins_check``) in every cycle.
- ``make metal-mutants`` runs 18 mutants of the new logic, each of which the
  bench or the assertion catches. Three more, each dropping one term of the
  held-beat case (padding, frame mark, line mark), are equivalent from reset:
  while padding runs, the held beat is the marked beat that started it, and
  outside padding a marked beat is held only in the cycle after its accept,
  with ``admit_ok`` still high.
- A metal fix has no synthesis of its own, so sign-off's ``equiv`` compares
  the layout with its own netlist and ``rtl`` compares it with the patched
  RTL. ``make metal-equiv`` proves the patched RTL equal to the layout's
  netlist, and a synthesis of the patched RTL equal to it register by
  register, which sign-off's ``equiv`` leaves undecided on nine lane product
  bits because that synthesis builds the multipliers differently.

Spare cells and nets
~~~~~~~~~~~~~~~~~~~~

Bit 4 and the version take group ``regport0``, as the trial did. Bit 5 takes
group ``sample1``, which stands between the sample unit's ready logic and the
register port, 60 to 130 um from the nets it taps.

.. list-table::
   :header-rows: 1

   * - Function
     - Spares
     - Existing nets
   * - Bit 4 register and hold
     - ``regport0_flop_1``, ``mux2_0``
     - the free leaf of the acknowledge register, the nearest engine reset
       with room, the answer gate's enable, chain 3 after bit 4 of the answer
       register
   * - Bit 4 clear and set
     - ``regport0_nand3_0``, ``aoi21_0``, ``inv_0``
     - ``command_write``, ``select_errors``, ``command_data[4]``, the next
       state of ``xfer_error``
   * - ``ERRORS`` read decode
     - ``regport0_nand2_0``, ``inv_2``, ``buf_0``
     - the inverse of the table-wait decode, the inverse of
       ``select_dropped``
   * - Read path of bit 4
     - ``regport0_nand3_1``, ``nand3_2``
     - ``select_errors``, the two terms of the bit's old next state
   * - ``ID`` version 2
     - ``regport0_nor2_1``, ``inv_1``, the group's low tie
     - the shared ID term, input C1 of bit 8's A221OI, bit 9's old next state
   * - Stall condition
     - ``sample1_inv_2``, ``inv_3``, ``aoi21_0``, ``nand2_0``, ``nand2_1``,
       ``oai21_1``, ``nand3_1``
     - ``s_axis_tvalid`` after its input buffer, ``s_axis_tready``,
       ``admit_ok``, ``held``, ``frame_open``, the held register's next state
       without an accept (``held & ~consume``), the frame-end decode, the
       waiting-beat and line-mark terms of the start decode
   * - Bit 5 register, clear and hold or set
     - ``sample1_flop_0``, ``inv_0``, ``oai21_0``, ``nand2_2``
     - the free leaf of the register port's state, the nearest engine reset
       with room, chain 3 after ``table_request``, the inverse of the
       ``ERRORS`` write decode, ``command_data[5]``
   * - Read path of bit 5
     - ``sample1_nand3_2``, ``inv_1``, ``nand3_0`` (two inputs on one net),
       ``buf_1``
     - ``select_errors``, the old next state of bit 5

The fix uses 27 spares (12 of ``regport0``, 15 of ``sample1``), moves 95 pins
and routes the 61 nets it touches again, which sign-off counts as 62 nets
rerouted (``make metal-spares`` gives the inventory after the fix). Every part of the change was made from the spares. No tie-high cell is
used: one that drives nothing in release 1.4 has no net, and sign-off counts
it as added once it gets one (run record R13).

Registers
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Flag
     - Spare
     - Clock
     - Reset
     - Chain
   * - ``error_response``
     - ``spare_regport0_flop_1``
     - ``clknet_leaf_5_clock_free13884``, the free leaf of ``xfer_ack``, now
       3 loads
     - ``rst_core_n`` through ``reset_sync`` (``net14670``)
     - chain 3, after ``xfer_rdata[4]``, before ``xfer_rdata[9]``
   * - ``output_stall``
     - ``spare_sample1_flop_0``
     - ``clknet_leaf_3_clock_free13884``, the free leaf of the register
       port's state, now 4 loads
     - ``rst_core_n`` through ``reset_sync`` (``net8649``)
     - chain 3, after ``table_request``, before ``event_line_early``

Each flag takes the spare flop nearest its leaf (147 and 114 um), and the two
leaves grow by 137 and 56 um of wire. Chain 3 grows from 893 to 895 flops, and
``scripts/chain_inserts.py`` writes the chain list of the scan check from the
metal stage's report.

Legs and relays
~~~~~~~~~~~~~~~

Each register-to-register path of the fix is budgeted on the distance between
its registers, at the leg rate of the spare plan (1.57 ps/um, 1.83 ps/um from
an O21AI). The register port's and the sample unit's reach is 300 um. A new
net over 200 um, two thirds of the reach, is driven through a buffer of its
group, so the x1 gates drive short stubs:

.. list-table::
   :header-rows: 1

   * - Leg
     - Routed length
     - Driver
   * - ``ERRORS`` read decode to group ``sample1``
     - 228 um
     - ``regport0_buf_0`` (relay)
   * - Bit 5's next read state to ``xfer_rdata[5]``
     - 200 um
     - ``sample1_buf_1`` (relay)
   * - ``error_response`` to its read gate, hold gates and chain successor
     - 164 um
     - the flag's register
   * - Bit 4's and bit 9's next read states
     - 151 and 152 um
     - ``regport0_nand3_2``, ``regport0_inv_1``

The longest register-to-register path is ``s_axis_tvalid`` through the stall
condition to the stall flag: the input net from the west edge, 1,027 um long
with its new load, then three spare gates within 30 um of each other.

Timing at the new registers
~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make metal-slack`` times the registers that the fix feeds, the flags' chain
successors and every register on the two leaves that gained a flag, in both
modes, with setup at slow and hold at fast on sign-off's parasitics and
without its derates. From run R13:

.. list-table::
   :header-rows: 1

   * - Register
     - Setup, func at slow (ns)
     - Hold at fast (ns)
   * - ``error_response`` (D, SCD)
     - 2.612
     - 0.315, 0.153
   * - ``output_stall`` (D, SCD)
     - 2.662
     - 0.162, 0.243
   * - ``xfer_rdata[4]``, ``[5]``, ``[8]``, ``[9]`` (D)
     - 3.367, 3.258, 3.809, 3.322
     - 0.303, 0.304, 0.248, 0.370
   * - Chain successors ``xfer_rdata[9]``, ``event_line_early`` (SCD)
     - 5.894, 5.939
     - 0.158, 0.201
   * - Other sinks of the acknowledge's free leaf (D, SCD)
     - 5.685 or more
     - 0.128 or more
   * - Other sinks of the state's free leaf (D, SCD)
     - 2.953 or more
     - 0.124 or more

Hold is the same in ``func`` and ``shift``. The state flops lost 13 ps of hold
at fast to the longer leaf (``state[0]`` from 0.281 to 0.268 ns at D). Neither
leaf clocks a port register; sign-off's port skew reads 0.084 ns against
release 1.4's 0.086 ns.

Wide-line derivative (release 2.0)
----------------------------------

Release 2.0 is a derivative of release 1.5 for frames up to 1024 pixels wide.
It keeps release 1.5's function (the table slots of release 1.1, the
calibration cache of release 1.3 and bits 4 and 5 of ``ERRORS``), runs at
LANES = 2 and 16 cycles a position, and holds its lines in seven 512-word line
buffers on an outline of its own. It is a separate hard macro and does not
replace release 1.5 in the chip.

What changes
~~~~~~~~~~~~

``WIDTH`` grows to 11 bits and takes even widths from 16 to 1024, with 1024 as
its reset value. A write outside that range is refused with ERROR and changes
nothing, as before. ``ID`` reads 0x5052_0302, version 3, so that software can
tell the derivative from release 1.5 (version 2). The register rows and the
rules where requests meet are in the interface note (*sagaing_pre interface*,
Wide-line derivative (release 2.0)). Zones keep their formula and their
counters. The column accumulator now subtracts a W of up to 1024, and one
subtraction per step is still enough because W is at least 16.

A line of 1024 pixels takes 512 words of two pixels. Each line buffer is
therefore the kit's ``RM_IHPSG13_1P_512x64_c2_bm_bist`` (784.48 x 191.34 um)
behind a new wrapper, ``sram_512x64``. We take the shallowest kit macro of the
256x64's width that holds such a line, because it keeps the 256x64's data pins,
bit masks and read port, so the line-buffer logic only gains an address bit.
Row r still lives in line buffer (r mod 7) at word column/2, now 9 bits
(``A_ADDR[8:0]``), in the half given by column bit 0, with masked writes. The
macro has its pins on Metal2 along its bottom edge, ``A_CLK`` at x = 386.4 um,
and blocks Metal1 to Metal4. The calibration SRAM stays the 256x32
(416.64 x 118.78 um).

Everything else is release 1.5's:

* the ports and their budgets, the streams, ``HEIGHT``, ``STATUS``, ``ERRORS``
  bits 0 to 5, ``DROPPED``, ``TABLE`` and the register port;
* the pipeline, the window, the line-buffer schedule, the table slot and the
  calibration cache;
* the clocks and constraints, the resets and their minimum lengths, the
  crossing and the clock gating;
* the specification's limits, which stand in the derivative's own sign-off
  configuration (``signoff/sagaing_pre_wide.toml``). Its outline, frozen with
  the RTL, joins them at closure, and until then the configuration holds the
  die area as a goal.

The RTL change is ``eco/release_2_0.patch`` and the bench change
``eco/release_2_0_bench.patch``. ``make wide-source`` copies release 1.5's
sources to build/release_2_0 and applies both with ``patch -p1``, the RTL
first. No committed source file changes, so every earlier release still rebuilds
byte for byte. Release 1.5 was made in metal on spares, while the derivative is
synthesized afresh, so its ``ERRORS`` bits 4 and 5 come from the RTL.

The drain between frames reads rows H-3 to H-1 at one word a cycle, so the gap
grows with W. It takes about 3W/2 + 40 cycles, 1,576 at W = 1024. With the
sink always ready the gap between the acceptance of the last sample beat of one
frame and that of the first of the next stays 32/LANES + 3W/2 + 35 cycles,
which is 1,587 cycles or 11.3 us at W = 1024. It must fall in the scanner's
frame flyback, as before (design review, R3).

Read path
~~~~~~~~~

The 512x64 reads more slowly than the 256x64. The kit's slow model gives 6.42
to 6.59 ns from ``A_CLK`` to ``A_DOUT`` (rising output at a light load, over
the clock transitions of the table), against 5.15 ns at best for the 256x64.
A one-cycle read into the capture flop at the pins then has this budget at the
slow corner with ideal clocks:

.. list-table::
   :header-rows: 1

   * - Term
     - ns
   * - Period
     - 7.143
   * - Setup uncertainty
     - -0.21
   * - Access with 5% OCV (6.42 to 6.59 x 1.05)
     - -6.74 to -6.92
   * - Setup of the capture flop (``sg13g2_sdfrbpq_1``)
     - -0.25 to -0.30
   * - Wire at the pins
     - -0.02
   * - Slack
     - -0.08 to -0.31

The flop's setup is the rise constraint of the kit's Liberty at the slow
corner, which is the one a rising access meets, for an input transition of
about 0.07 ns (the SRAM output at a light load) and clock transitions of 0.2 to
0.45 ns. The access grows and the setup shrinks as the clock transition grows.
At the tree's clock transitions of 0.06 to 0.19 ns the rising access at
0.005 pF is 6.446 to 6.481 ns (6.768 to 6.805 ns with OCV) and the setup 0.328
to 0.303 ns, so the slack is -0.183 to -0.195 ns (design review, W3).

The read therefore stays one cycle, with the block's two measures. The capture
registers stand at the SRAM pins with no logic in front of them, and the SRAM
clock pins are fed early. The SRAM clock must arrive at least 0.4 ns before the
clock of its capture registers, counted after 5% OCV on the parts of the two
clock paths that they do not share. That covers the worst end of the table
(-0.31 ns) and keeps about 0.1 ns for extraction and the place of the flops.
At the tree's transitions it leaves about 0.2 ns. We aim at 0.5 ns, which is
what the early SRAM branch gave back on the 160 MHz grade's read capture
(160 MHz grade, Where the time goes).

A two-cycle read was not taken. It would forbid an access to a line buffer in
the cycle after a read. Positions use each buffer for one read and one write in
16 cycles, but the drain reads one word a cycle from one buffer. Under that rule
the drain would run at half rate and the frame gap would grow to about
3W + 40 cycles (3,112 at W = 1024). It would also move the frame gap that the
locked bench measures, and the read path would need a multicycle exception with
an assertion that holds the rule.

SRAM inputs
^^^^^^^^^^^

The early SRAM clock takes its advance from the setup of the SRAM inputs and
gives it to their hold. The 512x64's input tables equal the 256x64's within
15 ps. At the transitions of the tree (clock 0.06 to 0.19 ns, data 0.03 to
0.19 ns) the kit's Liberty gives:

.. list-table::
   :header-rows: 1

   * - Pins
     - Setup, slow (ns)
     - Hold, slow (ns)
     - Hold, fast (ns)
   * - ``A_DIN``, ``A_BM``
     - -0.97 to -0.67
     - 0.78 to 1.09
     - 0.28 to 0.43
   * - ``A_ADDR``
     - -0.89 to -0.47
     - 0.58 to 1.00
     - 0.22 to 0.47
   * - ``A_MEN``, ``A_WEN``
     - 0.16 to 0.56
     - 0.24 to 0.53
     - 0.10 to 0.31
   * - ``A_REN``
     - -0.23 to 0.24
     - 0.28 to 0.56
     - 0.11 to 0.32

The worst hold at fast is at a clock transition of 0.19 ns and a data
transition of 0.03 ns (``A_ADDR`` 0.472 ns, ``A_REN`` 0.320 ns, ``A_MEN``
0.312 ns, ``A_WEN`` 0.308 ns).

These are the block's figures of about 1.0 ns of hold at slow and 0.4 ns at
fast. The pin registers launch with about 0.35 to 0.40 ns of clock-to-output at
slow and 0.17 to 0.19 ns at fast, at least 0.144 ns at fast after the early
derate. We size the hold fix on the advance's 0.4 ns floor, not on the 0.5 ns
aim. At fast the tree is 0.44 times as deep (the block's mean latencies are
0.941 and 2.148 ns), so the floor is 0.176 ns there. With 0.05 ns of hold
uncertainty and no pad, the data and mask pins miss about 0.4 ns at slow, and
an enable pin arrives at fast at 0.176 + 0.144 = 0.32 ns against
0.320 + 0.05 = 0.370 ns on ``A_REN``, a miss of 0.05 ns.

Every pin register therefore gets one delay cell in the corridor
(``sg13g2_dlygate4sd3_1``, about 0.6 ns at slow and 0.27 ns at fast), as in
the block, and that includes each register that drives ``A_MEN``, ``A_WEN`` or
``A_REN``. With at least 0.245 ns for the delay cell after the early derate,
the address pins arrive at fast at 0.565 ns against 0.472 + 0.05 = 0.522 ns,
which leaves about 0.04 ns. That is 46 delay cells a line buffer (32 data,
2 mask, 9 address and 3 enable registers). In the first full pass (R15) hold
is met at fast on every SRAM input in both modes. ``make wide-sram-inputs``
gives the worst hold of the seven line buffers as +0.231 ns on ``A_ADDR``,
+0.157 ns on the enables and +0.156 ns on ``A_DIN`` and ``A_BM``, with at
least 3.76 ns of setup at slow. The hold repair placed about 770 cells, where
the plan counted 322 for the line buffers, because it also pads scan and
bank-port paths and holds the SRAM inputs to the flow's larger SRAM margin
(design review, W2).

On setup the launch at slow takes the 0.21 ns uncertainty, the 0.5 ns advance,
0.42 ns of clock-to-output, 0.63 ns for the delay cell and at most 0.56 ns of
SRAM setup, which leaves about 4.8 ns. The 160 MHz grade's SRAM launch paths
kept 2.79 ns at 6.25 ns with their pads.

Floorplan
~~~~~~~~~

The floorplan follows the data. Samples enter at the west and go to the lanes
beside the calibration SRAM, the products go east to the banks in the centre,
the line buffers stand around the centre with their pins in two corridors, the
finished rows leave east through the lower corridor, and the register port
comes from the north. The eight SRAMs form a grid of two columns and four
rows, and the logic fills the H-shaped area between them: the centre gap
between the columns and the two corridors across it.

The sizes below were planned on the 2205.60 um core of the Outline
subsection. On the frozen core of 2207.52 um (RTL freeze) the columns' inner
faces stand at x = 799.20 and 1432.80 um, 633.6 um apart (613.6 um between
the halos), corridor A runs from y = 202.68 to 544.32 um and corridor B from
947.00 to 1290.42 um.

.. list-table::
   :header-rows: 1

   * - Row
     - West slot
     - East slot
     - Orientation
     - Pin edge faces
   * - N, at the core's top
     - NW, line buffer
     - NE, line buffer
     - R0
     - down, corridor B
   * - M2
     - M2W, calibration SRAM at the slot's east and top end
     - M2E, line buffer
     - MX
     - up, corridor B
   * - M1
     - M1W, line buffer
     - M1E, line buffer
     - R0
     - down, corridor A
   * - S, at the core's bottom
     - SW, line buffer
     - SE, line buffer
     - MX
     - up, corridor A

* The columns stand at the west and east core edges. Each is moved in by less
  than a gcell so that its inner face lies on the global routing grid (7.2 um),
  as the block's column did, because the corridors open into the centre gap
  there. Flush columns would leave 2205.60 - 2 x 784.48 = 636.64 um between
  them, and on the grid the faces are 626.4 um apart (606.4 um between the
  10 um halos).
* Rows M1 and M2 stand back to back at the middle, 20 um apart, so that their
  pin edges face away from each other. Rows S and N lie on the core's edges.
  The corridors take the rest, (1470.42 - 4 x 191.34 - 20) / 2 = 342.5 um
  each, about 322 um between the halos. Every SRAM's pin edge faces a
  corridor, so every pin register stands beside its pin and no pin edge faces
  a core edge or another SRAM.
* The calibration SRAM, the shortest macro, takes the east and top end of slot
  M2W. Its pins then face corridor B level with M2E's, beside the lanes, and
  the west edge is free from the top of M1W to the bottom of NW, about 555 um
  (535 um between the halos). The 262 pins of the sample stream, ``clk_core``
  and ``rst_core_n`` stand there four Metal3 tracks (1.68 um) apart, about
  440 um. The sample register and the lanes fill the space between those pins
  and the calibration SRAM.
* The pixel stream's pins lie on the east edge at corridor A's height, beside
  the output FIFO. The register port's pins (``h*``, ``clk_fabric``,
  ``rst_fabric_n``) lie on the north edge over the centre gap, with the
  register port and the core registers below them, and the test pins on the
  south edge over the centre gap. Pins use Metal3 at west and east and Metal2
  at north and south, as before.
* The centre gap holds the crossbar, the four window banks and the sequencer,
  centred on the spine of rows M1 and M2. These units took about 0.32 mm2 in
  the first synthesis (R01), about 0.36 mm2 after the scan swap, in the
  0.89 mm2 of the gap between the halos.
* The read multiplexer that joins the seven ``captured`` buses was drawn in
  the spine. Placement puts it at M1E's inner corner (about x = 1432 um,
  y = 540 um), the point of least wire to the seven capture rows. Held in the
  centre it moved the congestion into the bank block and cost the accumulate
  loop up to 0.45 ns, so it is left where the placer puts it (R14).
* The line-buffer logic (pin registers, half selection, mask decode and hold
  pads) stands in the corridors at the pins. Every gate that feeds one SRAM's
  pin registers alone (write-data select, address select, enables) is held in
  the rows behind those registers during global placement. Left free, the
  write-data selects of NW drifted toward those of M1W, shared repair buffers
  with them, and sent about 46 nets up the strip between the west die edge
  and M1W (R14).

Corridor mouths
^^^^^^^^^^^^^^^

The centre gap splits each corridor into a west and an east half, and each
half opens on the gap at a mouth as high as the corridor. Everything that
leaves a half runs through its mouth. Metal5 crosses the SRAMs, but only
horizontally, so a net changes rows only in the centre gap or beside the
calibration SRAM. A line buffer sends 64 read bits, 9 address bits and about 6
controls through its mouth, and the 64 bits of write data are shared by the
buffers of one mouth. That is about 145 nets for one buffer and 222 for two,
before buffers. The released layouts routed 280 to 380 nets through mouths
planned at about 220, with the buffers, the copies of shared nets and the
pixel stream, so we allow 1.7 times the count before buffers.

.. list-table::
   :header-rows: 1

   * - Mouth
     - SRAMs
     - Other nets
     - Nets before buffers
     - Allowance
     - Mouth needed (um)
   * - A west
     - SW, M1W
     -
     - 222
     - 380
     - 119
   * - A east
     - SE, M1E
     - pixel stream to the output FIFO, about 70
     - 292
     - 500
     - 156
   * - B west
     - NW
     - table accesses from the core registers, about 76, and the lanes'
       products, about 190
     - 411
     - 700
     - 219
   * - B east
     - M2E, NE
     -
     - 222
     - 380
     - 119

Global routing leaves 0.5 of Metal3 and 0.85 of Metal5 after its reserves, about
3.2 horizontal tracks per micron of mouth at the 0.42 um track pitch. With the
two 10 um halos the worst mouth needs a corridor of about 240 um, against the
342 um that the corridors get, and the rest holds the corridor's own logic.
The lanes' products also have a way east below the calibration SRAM, between
its halo and that of M1W (about 73 um), and on Metal5 over it.

In the centre gap Metal2 (0.35 after the reserve) and Metal4 (0.85) give about
2.5 vertical tracks per micron, about 1,500 across the 606 um between the
halos. The nets from corridor A's mouths that turn north into the spine cross
its south edge, at most about 880, and those from corridor B cross its north
edge, at most about 1,080. Both stay under three quarters of the tracks.

Every release so far showed global-route demand over the reserve at the middle
channel mouth of the east column, where the seven read buses met the
multiplexer that joins them (47 tracks in release 1.5, R13, and a band of 393
crossings of ``captured`` bits in the 160 MHz grade, R10). The grid removes
that meeting point in part. No mouth carries more than two SRAMs' interfaces,
and the read buses come from four sides (two from the south-west, two from the
south-east, one from the north-west and two from the north-east), about 128
bits from each.

The flow's global route must end with no overflow, and a fresh route of every
net must show no demand over the reserve. The first full pass (R15) met the
first and not the second. Its global route ended with no overflow and its
detailed route with no violation. A fresh route of every net of the final
layout shows 20 gcell edges over the reserve by 25 tracks horizontally (at
most 4) and 68 by 82 tracks vertically (at most 3), with no edge short of
tracks. R13 counted 47 tracks for release 1.5. Most of it lies at M1E's inner
corner and at corridor B's east mouth, where the buses of M1E, M2E and NE meet
the read multiplexer, so the multiplexer's place remains the cause.

One more attempt at that cause (R16) held the multiplexer's gates in a band of
60 um across the centre gap, just under M1, so that the buses cross the gap at
many places instead of at one corner. The fresh route then showed 47 tracks over the reserve, but setup lost
0.106 ns on the read capture, 0.108 ns on the accumulate loop and 0.208 ns on
the crossbar, whose cells the band displaces. The released layout keeps the
multiplexer free and its 107 tracks. The demand is not a sign-off item, and
no edge is short of tracks.

The pin edges end at about x = 18 and 2208 um, so every point of the centre
gap is at least 1,095 um in x from one of their outer ends, and the pins of NW
and NE lie about 343 um in y beyond the spine's edge. The wire from the request
stage to the farthest pin register is therefore at least 1.44 mm, and about
1.64 mm from the spine's centre. We budget 1.65 mm for it (design review, W6).
The request stage beside the sequencer and the capture at the pins keep a full
cycle for that wire on each side, as in the block.

Outline
~~~~~~~

The specification's floorplan rule sizes the core: 54% starting utilization
(standard cells after the scan swap, plus macros, over the core) and 1.5:1. We
count the spare cells of release 1.4's plan as cells, because the derivative
carries them from its first layout. Until the derivative's own netlist exists,
the cell figures are release 1.4's:

.. list-table::
   :header-rows: 1

   * - Item
     - Area (um2)
   * - Standard cells after the scan swap (release 1.4)
     - 631,141
   * - Spare cells (release 1.4's plan)
     - 19,846
   * - Seven line buffers, 784.48 x 191.34 um
     - 1,050,717
   * - Calibration SRAM, 416.64 x 118.78 um
     - 49,489
   * - Total
     - 1,751,192
   * - Core at 54%
     - 3,242,948

At 1.5:1 that is about 2205.6 x 1470.4 um. On whole sites (0.48 um) and rows
(3.78 um) the core is 2205.60 x 1470.42 um, 4,595 sites by 389 rows, at 54.00%.
With a margin of about 10 um on each side (21 sites and 3 rows) the die is
2225.76 x 1493.10 um, 3.323 mm2, against the block's 2.459 mm2. The ratio,
like the utilization, is taken on the core, as the block's floorplan takes it
(Floorplan, RTL freeze). The die is therefore 1.4907:1, where the block's is
1.4887:1 (design review, W5). The derivative's own netlist fixes the outline at
its RTL freeze.

RTL freeze
^^^^^^^^^^

The derivative's RTL and outline are frozen at commit 0100901, the commit of
its first full pass (R15). The RTL patch has not changed since the commit that
brought it in (895a28f). The frozen netlist has 634,472 um2 of standard cells
after the scan swap, against release 1.4's 631,141, so the outline is:

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Cells after the scan swap, spares and macros
     - 634,472 + 19,846 + 1,100,205 = 1,754,523 um2
   * - Core at 54%
     - 3,249,117 um2
   * - Core on whole sites and rows
     - 2207.52 x 1470.42 um (4,599 sites by 389 rows), 3,245,982 um2, 54.05%
   * - Margins
     - 10.08 um (21 sites) at west and east, 11.34 um (3 rows) at south and
       north
   * - Die
     - 2227.68 x 1493.10 um, 3,326,149 um2, 1.492:1 (the core 1.501:1)

The derivative's flow takes this core and die as fixed values from here on,
and rebuilds R15's layout with them byte for byte. The specification's
limits for the derivative hold the die area to 3,326,150 um2. Later changes to the
derivative's RTL need a reason from a report, a review or a failing test.

Power grid and drop
~~~~~~~~~~~~~~~~~~~

The block's grid carries over. It has Metal1 rails, Metal5 horizontal straps,
TopMetal1 vertical straps that are also the supply pins (4.0 um wide, 75.6 um
apart for each net, VDD 37.8 um east of VSS), and the SRAM macro grid of Metal5
stripes at a 20 um pitch across each SRAM's upright Metal4 supply pins. Over the
2205.6 um core that is 29 TopMetal1 straps a net (25 in the block). Over a
191.34 um line buffer the macro grid has about nine stripes a net, where the
118.78 um SRAMs had six. Nothing is drawn on TopMetal2.

The chip feeds the grid where its TopMetal2 straps, 100 um apart for each net
with VDD and VSS alternating every 50 um (*sagaing_pre integration notes*,
Power), cross the TopMetal1 straps of the same net. Over the core height that
gives 15 feed points a VDD strap and 14 a VSS strap, 435 on VDD and 406 on VSS.

The specification's 3% a rail covers the whole supply path, and the drops of
chip and block add. We keep the block's split: 1% (12 mV at 1.2 V) for the block
from its TopMetal1 pins to the cell rails, and 2% for the chip above them.

The plan estimated the current so:

* Release 1.5 draws 25.33 mW in the sustained workload at typical (R13).
* The 512x64 takes 68.9 pJ a read and 80.0 pJ a write at typical, against
  49.6 and 63.4 pJ for the 256x64 (the kit's Liberty). Each line buffer makes
  one read and one write per position, which costs 1.32 times as much, so the
  seven line buffers' 1.06 mW (R11) become about 1.40 mW.
* The longer trunk and branches add about a tenth to the clock network's
  5.0 mW.

The derivative then draws about 26.2 mW at typical, 21.8 mA a rail, and about
24.5 mA at fast with the block's ratio of fast to typical current (1.12). One
feed point carries about 0.056 mA on VDD and 0.060 mA on VSS at fast, against
the block's 0.084 and 0.091 mA.

The block's drop lies mostly in the rail stacks and the Metal1 rails, so it
follows the local draw of the cells, and its worst point is at the window banks.
The derivative spreads about the same cells over 2.14 mm2 of core outside the
SRAMs, where the block had 1.69 mm2, but the centre gap keeps the banks' local
density, so the estimate takes no area factor. From release 1.5's measured
0.131% on VDD the local drop is about 0.131% x (26.2 / 25.33) x 1.12 = 0.15% at
fast (estimate). The drop solver makes no temperature correction. At 125 C the
metal has about 40% more resistance, which gives about 0.16% at slow
(estimate). Both lie far inside the block's 1% (design review, W4).

The line buffers draw 1.32 times the current, and most of it meets the same
stripes as in the block. 64 of the 68 ``VDD!`` pins of the 512x64 span only
y = 0 to 38.825 um, as on the 256x64, so the periphery gains no stripes. Only
``VDDARRAY!`` and the four full-height ``VDD!`` pins do. The first full pass
measures the drop on each rail. Its sign-off (R15) reads 0.119% (1.42 mV) on
VDD and 0.182% (2.19 mV) on VSS, both in the centre gap beside the banks, at
25.80 mW on the sustained workload and 26.30 mW on 1024-pixel lines.

Clock trees
~~~~~~~~~~~

The trees are built as in the block (Floorplan, Clock trees). Every coarse gate
is a tap of one ungated ``clk_core`` trunk. The subtrees below the taps are
built first, the trunk is then rebuilt over the taps alone, and each subtree is
padded below its tap until its mean latency matches the latest one.

* ``clk_core`` enters on the west edge between M1W and NW, and the trunk runs
  east into the centre gap. The taps stand with their units: the sample input
  at the west pins, the calibration table and the lanes beside the calibration
  SRAM, the crossbar, banks and sequencer in the centre gap, the pixel output in
  corridor A's east half and the core registers under the north pins.
* The line-buffer unit's gate stands in the centre gap, and its subtree reaches
  all four corridor halves, up to about 1.65 mm away. It sets the latest mean
  latency (2.131 ns at slow in the first full pass), and the other subtrees
  are padded to it.
* The eight SRAM clock pins lie at the middle of each SRAM's pin edge. A line
  buffer's ``A_CLK`` is 386.4 um from its west edge, at about x = 401 um in the
  west column and 1819 um in the east column (die coordinates), and the
  calibration SRAM's is at about 585 um. In each corridor half the two
  line-buffer clock pins therefore face each other across the corridor at the
  same x, about 342 um apart.
* Each SRAM clock pin is a branch of its own from its unit's coarse gate, built
  after the subtrees. The gate is a trunk tap, so the branch leaves at the
  trunk's depth and skips the subtree below the gate. It must arrive at least
  0.4 ns before its capture registers after OCV, aiming at 0.5 ns (Read path),
  and it stays ahead of the pads below the gate.
* The sample registers at the west pins and the pixel registers at the east
  pins lie about 2.1 mm apart, against 1.8 mm in the block. Both hang from
  trunk taps at equal depth, and the plan holds every port register within
  0.3 ns of the mean arrival (release 1.5: 0.084 ns).
* ``clk_fabric`` keeps its small tree under the north pins.

The first full pass (R15) found the standard grade's tree settings spreading
the registers of ``clk_core`` over 0.347 ns at slow, from 2.243 ns at the
line-buffer enable registers to 2.591 ns at the output FIFO, over the trees'
0.3 ns skew target, which the project's skew check holds. As in release 1.3 (R11), every leaf
cluster is therefore driven by an ``sg13g2_buf_2`` and each leaf whose
registers come over 0.07 ns ahead of the mean gets a pad. The trees then
measure:

.. list-table::
   :header-rows: 1

   * - Figure
     - Slow
     - Fast
   * - ``clk_core`` register latency, mean
     - 2.06 to 2.22 ns, 2.15 ns (at the tree)
     - 0.98 ns mean (sign-off)
   * - Port-register skew, ``clk_core`` (sign-off)
     - 0.108 ns
     - 0.038 ns
   * - Line-buffer ``A_CLK`` ahead of its capture registers, after OCV
     - 0.619 to 0.666 ns
     - 0.238 to 0.255 ns
   * - Calibration ``A_CLK`` ahead of its capture registers, after OCV
     - 1.084 ns
     - 0.438 ns
   * - Clock slew, worst pin (sign-off, typical)
     - 94.5 ps
     -


Scan chains
~~~~~~~~~~~

Scan follows the block's Test section. Every flop is a ``sg13g2_sdfrbpq_1``,
swapped in after the floorplan and stitched by location after global placement
into eight chains. Chains 0 to 6 are on ``clk_core`` and chain 7 on
``clk_fabric``, balanced within each clock, and no chain ends on a
synchronizer's first stage. The scan ports stand on the south edge over the
centre gap. The wider column, word and width registers add 27 flops to
release 1.5's count, 6,358 in all. In the first full pass chains 0 to 6 hold
895 to 898 flops and chain 7 holds 86 (R15).

Spare cells
~~~~~~~~~~~

The derivative carries release 1.4's plan (Spare cells): the control and
datapath mixes (366.5 and 225.0 um2 a group), groups placed by a greedy cover
within each unit's reach, and every input on the group's low tie. Their area
is counted in the outline at release 1.4's 19,846 um2. The reach is recomputed
from the derivative's own 10th percentile setup slack at slow, since the
longer wires change it. Two rules of the plan change for the derivative:

* The read-capture registers are left out of the line-buffer unit's slack.
  The read takes their whole cycle, so no fix can stand in front of them, and
  their slack of about 0.56 ns gave the unit no reach at all.
* The groups keep clear of Metal1 wires only, and the router moves Metal2
  wires off their pins. In the dense east end of the spine no flop site was
  clear of Metal2, which left 110 window registers without a spare flop in
  reach. Release 1.4 kept Metal2 clear because release 1.3's wiring lay under
  its spares, and no earlier release's wiring lies under this layout.

The first full pass (R15) gives:

.. list-table::
   :header-rows: 1

   * - Unit
     - Setup slack, 10th percentile (ns)
     - Reach (um)
   * - regport
     - 3.620
     - 300
   * - table
     - 4.746
     - 300
   * - sample
     - 1.981
     - 300
   * - sequencer
     - 2.243
     - 300
   * - output
     - 1.566
     - 300
   * - lanes
     - 1.586
     - 300
   * - crossbar
     - 1.106
     - 160
   * - window
     - 1.134
     - 160
   * - linebuf
     - 1.728
     - 300

That is 84 groups of 1,656 cells and 21,163 um2, 1,317 um2 more than the
outline holds for them, because the line buffers' seven edges and the spine
need more groups than release 1.4's column did. The starting utilization with
the spares placed is 54.09% instead of 54.05%.

The layout moves some units apart. The line-buffer logic now lies along seven
pin edges of 784 um, where a reach of at most 300 um takes about two groups an
edge in the plan, and the first full pass placed 21 groups there, three an
edge. The sample input and the output stage stand about 2 mm apart, so a fix
between them relays through buffers and is budgeted on that distance (Spare
cells, Reach).

Verification
~~~~~~~~~~~~

Release 1.5's twelve bench runs stay as they are, except where the register
map differs:

* every run checks ``ID`` for version 3 (0x5052_0302), and ``WIDTH``'s reset
  value is 1024 in the bench's register model, also after each core reset;
* the bench's width rule takes even widths up to 1024, so the ``registers``
  run moves 514 and 1022 from the refused widths to the taken ones, writes
  1024 where it wrote 512, and refuses 1023, 1026 and 2046;
* the random widths of the ``registers`` and reset runs span 16 to 1024.

Sign-off takes at most twelve runs, so each new test follows one of release
1.5's runs in the same simulation (``+then=NAME``), starting from the state
that run left, and also runs alone with ``+test=NAME``:

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - Test
     - After run
     - Checks
   * - ``wide_frames``
     - ``frames``
     - Two 1024 x 8 frames with a random table and counts, bit-exact, so that
       all seven line buffers are written and read over their 512 words,
       drain included. The second frame has gaps at the source and a sink
       that is ready 85% of the time. The gap between the frames is 1,587
       cycles with the sink always ready
   * - ``wide_zones``
     - ``mixed``
     - Frames of 1024 x 8 and 1022 x 8, bit-exact, with a table that gives
       each zone its own offsets, so that zone columns starting at 256, 512
       and 768 (W = 1024) and at 256, 511 and 767 (W = 1022) show in the pixels
   * - ``wide_registers``
     - ``registers``
     - ``WIDTH`` writes of 1022 and 1024 taken and read back. Writes of 1026,
       1023, 14 and 2048 are refused with ERROR, set ``error_response`` and
       leave the width as it was. A single 1 walked through bits 11 to 31 on
       top of 16 and of 1024, and 0x0000_0C00 and 0xFFFF_FC00, are refused in
       the same way and read back with bits [31:11] at 0 (design review, W1).
       A 1024 x 8 frame then runs at the width taken
   * - ``wide_collision``
     - ``wide``
     - The collision-heavy calibration at W = 1024 (every element of a zone
       on one offset, ±48 included), bit-exact, with its
       ``cycles_per_position`` figure, which must not exceed 16
   * - ``wide_resets``
     - ``core_reset``
     - Each reset alone past column 512 of a 1024-pixel line. During
       ``rst_core_n`` no beat is taken and a register write ends with ERROR,
       a read in the first ``clk_fabric`` cycle after the release returns
       1024, and the next frame is bit-exact at the reset width. A write in
       the first cycle after ``rst_fabric_n`` rises is taken, and the frame
       in flight keeps 16 cycles a position, bit-exact

* The reason run (``make wide-reason``) runs the bench on release 1.5's RTL,
  where every run fails on the ``ID`` version, and the ``registers``,
  ``wide_registers`` and ``wide_frames`` tests on the width's reset and range.
* Each of 31 mutants of the new logic (``make wide-mutants``, R15: the range
  compare of ``WIDTH`` and its upper bits, its reset value, the version in
  ``ID``, bit 8 of every line-buffer word and address, bit 10 of every width,
  bit 9 of the column, zone and load counters, and the drain's last word) is
  caught. Eleven more are equivalent and left out with their reasons in the
  make file: bit 10 of a count that holds a column, which never exceeds 1023,
  bit 11 of the zone step, which never exceeds 1027, and bit 10 of the
  compares against W - 1, which wrap to the same 1023 in ten bits.
* Coverage is 99.73% of lines and 99.32% of branches (R14, R15), release
  1.5's figures (R13).
* The random start of ``both_resets`` (design review, S29) is run by
  ``make wide-reset-sweep`` over seeds 1 to 40 (R15): 33 pass without the start
  pulse and 40 with it, and ``make wide-reset-sweep-fails`` shows that the
  pulse leaves a real reset fault failing on every seed.

Release 2.1
-----------

Release 2.1 is release 2.0 with a layout fix against crosstalk noise. Its
function, registers, ``ID``, ports, pins, outline, timing budgets and bench
are release 2.0's, and nothing seen at the ports or registers changes.

The noise check of run record R17 found ten nets of release 2.0 whose glitch
passes the margin of a receiving pin: one branch of the tie-high tree that
holds ``RESET_B`` of the flops without a reset, and nine branches of the
``scan_en`` tree. A glitch there resets a flop or makes it take its scan
input in functional mode. The fix is at the driver and the wire:

* Every driver of these nets, and of the four ``scan_en`` branches within
  25 mV of their margin, becomes the size-4 cell of the same function, which
  holds the net to its rail through a quarter to a half of the resistance of
  the size-1 or size-2 cell it replaces.
* The two branches to the line buffers' capture gates run over 1,100 um, and
  their own wire resistance leaves the far end to the coupling. They get a
  routing rule of double width and double spacing on Metal2 to Metal5.

The stage runs on release 2.0's final database and holds every other cell in
place. Nine resized cells move to the nearest free sites, by one row or
along it, and only the 27 nets on the resized cells are routed again. Sign-off
holds the result to release 2.0's layout with its frozen check, and release
2.1 passes the noise check with every net inside its margin (R18).

Releases 1.2, 1.6 and 2.2
-------------------------

Releases 1.2, 1.6 and 2.2 are the 160 MHz grade and releases 1.5 and 2.1 with
the SRAM pins held still through a core reset. Their function, registers,
``ID``, ports, pins, outlines and timing budgets are those of the releases they
change. What changes at the ports is the outcome of a core reset during a table
access, which the interface gives under *Where requests meet*.

The reset synchronizer passes an assertion straight through, so a register with
an asynchronous clear changes at any point of the cycle. A pin of an SRAM must
not: the slow Liberty of the 256x32 macro gives a falling ``A_MEN`` a setup of
0.46 to 0.97 ns and a hold of up to 0.38 ns, and a pin that moves inside that
window leaves the addressed word undefined, a mix of old and new bits for a
write. Every register whose output reaches the table's pins within one cycle
therefore takes no asynchronous clear:

* The 16 enable and write registers (``memory_enable`` and ``memory_write`` of
  the calibration table, ``enable_register`` and ``memory_write`` of each line
  buffer). Their inputs come from registers that the reset clears, and the unit
  clock gates stay open in reset, so they fall within two edges after the reset
  reaches the unit.
* The table's slot register ``table_slot``, which selects the pin address
  between the register port's word and the lane's. Cleared between two edges,
  it would switch the address registers to the lane's word while the enable and
  write registers still load 1, and write the new data into another word. It
  samples the cleared request at the grant edge, two cycles before the SRAM
  write. A reset that falls within its capture window leaves it at 0 or 1, with
  about 5 ns to settle before the pin registers sample it (4 ns at 160 MHz).
* The slot's ``served`` flag. Cleared ahead of the request, it would let the
  slot's input pulse high in reset and grant a slot, whose SRAM write then
  comes at the third edge in reset. It falls at the first edge, after the
  request.
* The address and data registers load through clock gates enabled by the same
  signals that feed the enable and write registers. Where synthesis gave the
  table's write register a copy of the signal one buffer away from its data
  gate's enable (releases 1.6 and 2.2), the register takes its D from the
  gate's enable net, so that the pair captures one net.

The line buffers keep a narrower race. ``staged_write`` selects their pin
address and keeps its clear, so a reset close to the edge that loads the pins
can write a pixel into another word of the same line buffer. The write
registers of line buffers 1 and 3 in release 1.6, 3 and 4 in release 2.2 and
3 in release 1.2 keep a copy of their data gate's enable one buffer or
inverter away, because a branch to the gate's enable net would run along the
unit's clock tree. A reset inside that delay can load a write without its
data, which writes the data register's old pixel into the addressed word.
Nothing of either reaches the ports, because the first lines of the next frame
write every word before it is read. The pins themselves change only just after
an edge.

The layout change is metal-only. Each register's ``RESET_B`` moves from its
unit's reset tree to the nearest tie-high net of a register of the same SRAM that
takes no reset. The edit commands check that each new net is driven from a
tie-high cell, that each old one is not, and that a register's new D carries the
same signal as its old one. They skip tie-high nets longer than 150 um and those
whose coupled glitch passes the ``RESET_B`` margin in the noise check of the
layout they change, since a glitch there would clear an enable register in
mid-cycle. No net is routed again: the old net of each moved pin is cut back
from the pin to the last point that leads to another pin, and the router adds
one branch to the new net and leaves the rest of its wire but for patches
where the branch joins. A reset buffer left without loads gives up its output
net. The stage runs on the final databases of the grade (release 1.2), release
1.5 (release 1.6) and release 2.1 (release 2.2), and synthesis of the changed RTL gives the same cells with ``RESET_B``
tied high. No figure of a release's crosstalk delay check may be worse than
that of the layout it changes.

``ID`` is unchanged, so software cannot tell these releases from the ones they
change. Software that must know a table word after a core reset that may have
cut a table write should write the word again.

Verification:

* The bench's models of the SRAMs watch ``A_MEN``, ``A_WEN`` and ``A_REN`` in
  every run. A run fails if one of them moves later than 500 ps after a rising
  edge of ``A_CLK``, or if ``A_MEN`` is high at the third or a later edge of
  ``A_CLK`` in a core reset. The run ``sram_reset`` cuts four table writes and
  four lane reads that reach the SRAM with a core reset 300 to 600 ps before
  the access edge while frames stream, then reads back every table word and
  checks a fresh frame. The earlier releases fail it on the pin watch, and
  releases 1.2, 1.6 and 2.2 pass.
* A gate-level simulation of each layout with its extracted delays at both
  corners steps the reset in 10 ps from 8 ns before the grant edge of a table
  write to 1 ns past the edge at which the reset clears the request, and over
  the SRAM cycle of a lane read, and compares the whole table after each
  trial. It fails on a word that is neither old nor new, on a new value more
  than 3.5 ns before the grant edge or an old one after it, on ``A_MEN`` high
  at any SRAM from the third edge of its clock after the reset falls at the
  port, but for the cut write's own SRAM edge, and on a timing violation at an
  SRAM pin.
