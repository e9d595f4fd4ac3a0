sagaing_pre integration notes
=============================

These notes are for the SoC integrator who places ``sagaing_pre`` in the chip. The
block is one flat hard macro of 1913.28 x 1285.20 um with one supply, two clocks
and three interfaces. What is seen at its ports is given in the interface note.
These notes describe release 1.1 and its 160 MHz grade, and what releases 1.3
to 1.5 change. Release 2.0, the wide-line derivative, is a separate macro of
2227.68 x 1493.10 um, and its own section gives where it differs. Figures
come from run R09 where release 1.1 changed them and from R07 where the ECO
left them as they were, unless another run is named.

Changes in release 1.1
----------------------

Release 1.1 is the routed layout of release 1.0 changed by a functional ECO.
Every cell of release 1.0 keeps its place and size, apart from seven gates that
the new logic replaced, and the pins, pin order, outline, supply straps and clock
tree are those of release 1.0. For the chip:

* A table access is given its lane slot only between two positions, so every
  position is computed wholly with the table before or after it (interface,
  Where requests meet). A table word takes up to six more wait states on the
  register port, 7 to 15 in all.
* ``scan_in[0]``, ``[1]``, ``[2]`` and ``[7]`` now meet a buffer at their pins.
  Their pin capacitance at slow falls from 80 to 169 fF to 5.1 to 5.8 fF, and
  only their antenna figures change in the LEF.
* Liberty models of the shift mode are added at slow and fast.
* The minimum reset lengths, port budgets and supply feed are unchanged.

160 MHz grade
-------------

The 160 MHz grade is release 1.1's function laid out again for ``clk_core`` at
160 MHz (*sagaing_pre specification*, 160 MHz grade). It replaces release 1.1 in
the chip without other changes: the outline, the ports, every pin's layer, shape
and place, the pin order, the supply straps and the feed points are those of
release 1.1, and its LEF pins equal release 1.1's. The standard grade stays at
140 MHz. Figures come from run R10. For the chip:

* ``clk_core`` runs at 6.25 ns. The port budgets in ns, the loads, ``clk_fabric``
  and the shift mode are unchanged.
* The bound of ``rst_core_n`` and, in functional mode, of the scan ports is
  6.1 ns (7.0 ns at 140 MHz).
* Every input meets a buffer at its pin, ``rst_core_n``, ``rst_fabric_n``,
  ``test_mode`` and every ``scan_in`` included.
* The cells and the trees are new, so the insertion delays, the Liberty tables
  and the SPEF are the grade's own. The ``clk_core`` registers are clocked at
  2.116 to 2.357 ns at slow and 0.962 to 1.074 ns at fast, the SRAMs at 1.614 to
  1.834 ns and 0.777 to 0.851 ns (the calibration SRAM last, since its branch now
  follows the pads of its unit). ``clk_fabric`` reaches its registers at 0.519 to
  0.562 ns and 0.225 to 0.246 ns. These are the own clock check's figures at
  nominal RC.
* The Liberty models of the grade carry the bounds of ``rst_core_n`` and of the
  functional scan ports (see Liberty models).
* Standard-cell power in the sustained workload at typical rises with the clock,
  from 24.52 to 28.00 mW, and in idle from 1.66 to 2.20 mW, because the pads of
  the clock subtrees now stand above the coarse gates and run in idle too. The
  idle ratio is 7.9%. The SRAMs add 5.70 mW under load.

The grade's views are built by ``make grade-views`` into build/grade/views, and
its LEF and models are committed in views/grade_160 (``make grade-views-update``).
Its GDS and netlist are build/grade/flow/final/sagaing_pre.gds and .v.

Release 1.3
-----------

Release 1.3 is release 1.1's function at 140 MHz with less power (*sagaing_pre
specification*, Power recovery). It replaces release 1.1 in the chip without
other changes: the outline, the ports, every pin's layer, shape and place, the
pin order, the supply straps and the feed points are those of release 1.1, and
its LEF pins equal release 1.1's. Every port behaves cycle for cycle as in
release 1.1. Figures come from run R11. For the chip:

* Power in the sustained workload at typical is 25.31 mW over the whole run,
  against 29.17 mW for release 1.1 (clock network 4.99 mW, sequential 12.23 mW,
  combinational 7.01 mW, SRAMs 1.08 mW). Standard-cell power is 23.13 mW in
  the busy window and 1.59 mW in idle (release 1.1: 24.52 and 1.66 mW), an idle
  ratio of 6.9%.
* The calibration SRAM is read only when a position needs a word that the
  table's cache does not hold, so its current comes in bursts at zone changes
  and after table writes, not in every busy cycle.
* The cells and the trees are new, so the insertion delays, the Liberty tables
  and the SPEF are the release's own. The ``clk_core`` registers are clocked at
  1.863 to 2.092 ns at slow and 0.834 to 0.959 ns at fast, the SRAMs at 0.939
  to 1.479 ns and 0.448 to 0.706 ns. ``clk_fabric`` reaches its registers at
  0.556 to 0.573 ns and 0.237 to 0.252 ns. These are the own clock check's
  figures at nominal RC.
* Every input meets a buffer at its pin, as in the 160 MHz grade, and the
  Liberty models carry the bounds of ``rst_core_n`` and of the functional scan
  ports (see Liberty models).
* The scan chains are restitched by placement: eight chains as before, seven of
  891 to 893 flops on ``clk_core`` and one of 86 on ``clk_fabric``. The scan
  ports and the shift mode are unchanged.

The release's views are built by ``make lp-views`` into build/release_1_3/views,
and its LEF and models are committed in views/release_1_3 (``make
lp-views-update``). Its GDS and netlist are build/release_1_3/flow/final/
sagaing_pre.gds and .v.

Release 1.4
-----------

Release 1.4 is release 1.3 with spare cells for metal-only fixes (*sagaing_pre
specification*, Spare cells). The RTL, function, clock trees, outline, ports,
pins, pin order, supply straps and feed points are release 1.3's, and every cell
of release 1.3 keeps its place and size. Its LEF pins equal release 1.1's and
release 1.3's. Figures come from run R12. For the chip:

* 75 groups of spare cells stand beside the registers of every unit: 1,539
  cells of 19,846 um2 (2.79% of the standard cells), 96 flops, 21 clock gates,
  246 inverters, 171 NAND2, 117 NAND3, 171 NOR2, 96 AOI21, 96 OAI21, 129 MUX2,
  75 XOR2, 75 XNOR2, 96 buffers and one low and one high tie per group. Every
  register lies within its unit's reach of a spare of each kind that its unit's
  mix holds: 160 um in the window register file, 290 um in the lanes and the
  crossbar, 300 um elsewhere.
* Every spare input is on its group's low tie, clock and reset pins included,
  so the spares are off the clock trees, out of the scan chains and draw
  leakage alone. Outputs are open.
* A metal-only fix may use any spare cell and the ties, move pins of any cell
  between nets and add nets. It changes Metal1 to Metal5 and Via1 to Via4 and
  no cell, fill included, so the base layers stay as released. A tapped net must
  keep at most 8 loads. A flop of a fix takes a leaf net of the tree, a reset
  net and, if it joins a chain, a place between two chain flops (the chain then
  grows by one flop and the chain list changes).
* Power in the sustained workload at typical is 25.32 mW (release 1.3:
  25.31 mW), and standard-cell power is 23.14 mW busy and 1.59 mW idle
  (release 1.3: 23.13 and 1.59 mW).
* Timing is release 1.3's within a few picoseconds: setup slack at slow in
  ``func`` is 0.880 ns (release 1.3: 0.883 ns) and hold slack at fast 0.056 ns
  (0.056 ns). The insertion delays are release 1.3's to the picosecond. The
  tie wires add a little coupling to neighbouring wires, so the Liberty tables
  and the SPEF are rebuilt; their port figures move by under 5 ps.
* The 96 spare flops are not behind a clock gate, so the share of flops behind
  gates reads 98.2% over all flops (release 1.3: 99.7%); the functional flops
  keep release 1.3's gates.

.. image:: images/spares_1_4.png
   :width: 480

The picture shows each unit's spare cells in its own colour over the block's
cells (dark) and SRAMs (grey), from release 1.4's final DEF
(``scripts/spare_picture.py``, ``make spare-layout``, R12).

The release's views are built by ``make spare-views`` into build/release_1_4/
views, and its LEF and models are committed in views/release_1_4 (``make
spare-views-update``). Its GDS and netlist are build/release_1_4/final/
sagaing_pre.gds and .v. The scan chains are release 1.3's.

Release 1.5
-----------

Release 1.5 is release 1.4 changed in metal alone (*sagaing_pre
specification*, Release 1.5). Every cell of release 1.4, fill and spares
included, keeps its master, place and orientation, so the base layers are
release 1.4's as made; the outline, ports, pins, pin order, supply straps and
feed points are those of release 1.4, and its LEF pins equal release 1.1's.
Figures come from run R13. For the chip:

* ``ERRORS`` gains two sticky bits, reset by ``rst_core_n`` alone and cleared
  by writing 1 (interface, Register map): bit 4 ``error_response``, set when
  the engine answers a transfer with ERROR, and bit 5 ``output_stall``, set
  while the sample stream is held off because the pixel sink has left the
  output stage without room. Software that wrote 1 to bits 4 and 5 of
  ``ERRORS`` before reads them now and must clear them on purpose.
* ``ID`` reads as follows:

  .. list-table::
     :header-rows: 1

     * - Release
       - ``ID``
     * - 1.0, 1.1, the 160 MHz grade, 1.3, 1.4
       - 0x5052_0102
     * - 1.5
       - 0x5052_0202

* Masks: the GDS differs from release 1.4's on Metal1 to Metal5 and Via1 to
  Via4 alone, nine layers (``make metal-layers``); Metal1 changes only in the
  via cells. Every base layer, Activ, GatPoly, Cont, the implants and the wells
  among them, and TopVia1, TopMetal1 and TopMetal2 are unchanged.
* The fix uses 27 of the 1,539 spares, 12 of group ``regport0`` and 15 of group
  ``sample1``, and 1,512 stay for later fixes: 94 flops, 21 clock gates, 239
  inverters, 167 NAND2, 111 NAND3, 170 NOR2, 94 AOI21, 94 OAI21, 128 MUX2, 75
  XOR2, 75 XNOR2, 94 buffers and the 150 ties. Group ``regport0`` keeps 15 of its
  27 cells and no NAND3 or MUX2, and ``sample1`` keeps 12 and no inverter, NAND2, NAND3
  or OAI21.
* The two flags run on free ``clk_core`` leaves and join scan chain 3, which
  grows from 893 to 895 flops; the chain list changes, the scan ports do not.
* Power and timing against release 1.4 (R13):

  .. list-table::
     :header-rows: 1

     * - Figure
       - Release 1.4
       - Release 1.5
     * - Power, sustained workload at typical
       - 25.32 mW
       - 25.33 mW
     * - Standard cells busy, idle, idle ratio
       - 23.14 mW, 1.587 mW, 6.9%
       - 23.15 mW, 1.598 mW, 6.9%
     * - Setup slack, func at slow
       - +0.880 ns
       - +0.880 ns
     * - Hold slack at fast
       - +0.056 ns
       - +0.056 ns

  The Liberty tables and the SPEF are rebuilt: ``s_axis_tvalid`` carries one
  more gate input, and the insertion delays are release 1.4's within a few
  picoseconds.

The release's views are built by ``make metal-views`` into build/release_1_5/
views, and its LEF and models are committed in views/release_1_5 (``make
metal-views-update``). Its GDS and netlist are build/release_1_5/final/
sagaing_pre.gds and .v, and build/release_1_5/scan_chains.txt lists its chains.

Wide-line derivative (release 2.0)
----------------------------------

Release 2.0 is release 1.5's function for frames up to 1024 pixels wide
(*sagaing_pre specification*, Wide-line derivative (release 2.0)). Its lines
are held in seven 512x64 line-buffer SRAMs, so it is a hard macro of its own,
with its own outline, pin places and supply straps, and does not replace
release 1.5 in the chip. The port names, clocks, modes, port budgets and
loads, resets and their minimum lengths, and the scan ports are release 1.5's.
It is released at commit d464585 on R15's layout: the release run from a
clean clone signs off with the release bars, and ``make signoff`` runs the own
checks (R16). Figures come from R16 unless another run is named.

``make wide-layout`` builds the GDS into build/release_2_0/final, and ``make
wide-views`` builds the LEF, the Liberty models of both modes at slow and
fast, the netlist, the SPEF and the SDC of both modes into build/release_2_0/
views. The LEF and the four models are committed in views/sagaing_pre_wide
(``make wide-views-update``), where sign-off holds them to the ones built. The
GDS, netlist, SPEF and SDC are rebuilt by make, and runs/layouts.sha256 holds
their SHA-256. The SDC files name no library in their driving cells, so each
reads in a session that holds only one corner's libraries (own check
``view-sdc``).

The die is 2227.68 x 1493.10 um (3.326 mm2), fixed with the RTL at the
derivative's freeze from the netlist of R15, and the core runs from x = 10.08
to 2217.60 um and y = 11.34 to 1481.76 um. The SRAMs stand in two columns at
the west and east core edges, with the centre gap between them (x = 799.2 to
1432.8 um). Pins keep release 1.5's layers and sizes (0.72 x 0.20 um on
Metal3, 0.20 x 0.72 um on Metal2) but stand four tracks apart instead of five.
The table is read from the built LEF of R15's layout, which gives every
position (spans are pin centres).

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
     - Layer
     - Span (um)
     - Pitch (um)
     - Order
   * - West
     - ``clk_core``, ``rst_core_n``, ``s_axis_*`` (262)
     - Metal3
     - y = 841.68 to 1280.16
     - 1.68
     - from the south: ``clk_core``, the stream controls, ``rst_core_n``,
       then ``s_axis_tdata[0]`` to ``[255]``
   * - East
     - ``m_axis_*`` (68)
     - Metal3
     - y = 357.84 to 534.24
     - 1.68
     - from the south: ``m_axis_tdata[0]`` to ``[63]``, then ``tuser[0]``,
       ``tlast``, ``tvalid`` and ``tready`` over the next 71 um
   * - North
     - ``h*``, ``clk_fabric``, ``rst_fabric_n`` (96)
     - Metal2
     - x = 810.24 to 992.64
     - 1.92
     - the placer's, ``haddr[2]`` at the west end
   * - South
     - ``scan_en``, ``test_mode``, ``scan_in[7:0]``, ``scan_out[7:0]`` (18)
     - Metal2
     - x = 810.24 to 1119.36
     - 1.92 in a group
     - from the west: ``test_mode``, ``scan_in[0]`` to ``[7]``, ``scan_en``
       at x = 1008.00, then ``scan_out`` in the placer's order from 1105.92

The sample pins lie beside the calibration SRAM in the west column, and the
north and south pins over the west half of the centre gap. The LEF obstructs
Metal1 to Metal5 over the whole die, leaving only each pin and its spacing
free on Metal2 and Metal3. VDD and VSS are the 29 upright TopMetal1 straps of
each net (25 in release 1.5), 4.0 um wide and 75.6 um apart, from y = 11.1 to
1482.0 um, centred at x = 28.98 + 75.6 k um for VSS and 66.78 + 75.6 k um for
VDD (k = 0 to 28). TopMetal1 belongs to the block's grid, so unlike release
1.5's LEF the derivative's also obstructs TopMetal1 everywhere outside the
straps and their spacing, and the chip routes nothing of its own there.
Nothing is drawn on TopMetal2 (0 shapes, R15).

The static drop was judged with ideal sources where the chip's TopMetal2
straps are assumed to cross the block's straps of the same net, as the
derivative's sign-off configuration lists them. Those straps run horizontally,
100 um apart for each net with VDD and VSS alternating every 50 um, VDD
centred at y = 50 + 100 n um (n = 0 to 14) and VSS at y = 100 + 100 n um
(n = 0 to 13). That gives 15 feed points on every VDD strap and 14 on every VSS
strap, 435 and 406 in all. Straps of the same pitch at any other offset give
every TopMetal1 strap 14 or 15 feeds, since the straps are 1,470.9 um long.
The chip must provide straps at that pitch with TopVia2 at every crossing of
its own net, keep its drop above the feed points within 2% of the supply and
keep the kit's TM2.bR spacing (see Power). The block keeps the other 1%, which
its sign-off configuration holds as a goal. The specification estimates about
0.06 mA a feed point at the fast corner.

Clocks, uncertainties, port budgets and loads are release 1.5's (see Port
budgets and loads), and the bound of ``rst_core_n`` and, in functional mode,
of the scan ports stays 7.0 ns. ``htrans[0]`` is read by nothing, like
``hburst``, ``hprot`` and ``hmastlock``, because the port treats SEQ as
NONSEQ. The views' sagaing_pre_func.sdc and sagaing_pre_shift.sdc are written
from release 1.5's mode constraints, unchanged. The Liberty models carry the
bounds, as since release 1.3, and read within 10 ps of flat timing in both
modes at slow and fast (R15). In shift mode ``rst_core_n`` reaches the reset
of every ``clk_core`` flop through the test bypass, and the shift models
charge it 5.83 ns of the 7.0 ns bound at slow (release 1.5: 4.57 ns), which
leaves the chip's path about 1.17 ns. Sign-off reads +1.168 ns for its
recovery in shift at slow, into the enable register of line buffer 0 (R16).

The registers' insertion delays, from the clock pin at an edge of 0 ns
transition, were read by OpenSTA on the hand-off netlist and SPEF without OCV
(R16). The chip's tree should balance its sinks against the means:

.. list-table::
   :header-rows: 1

   * - Clock
     - Slow, mean (range)
     - Fast, mean (range)
   * - ``clk_core``
     - 2.158 ns (2.001 to 2.262)
     - 0.909 ns (0.839 to 0.940)
   * - ``clk_fabric``
     - 0.543 ns (0.536 to 0.555)
     - 0.229 ns (0.218 to 0.232)

The line buffers are clocked 0.619 to 0.666 ns ahead of their capture
registers at slow after OCV (R15). Chains 0 to 6 hold 895 to 898 flops on
``clk_core`` and chain 7 holds 86 on ``clk_fabric`` (R15, build/release_2_0/
flow/scan/scan_chains.txt).

The block gives the chip no memory test. The wrappers tie every SRAM's BIST
inputs low and ``A_DLY`` high, the LEF has no test pin, and the line buffers
can't be read from any port, while the calibration SRAM can be read over the
register port. Scan reaches the capture registers behind the SRAMs, not the
arrays. Both resets must stay high through shift: with ``test_mode`` high,
``rst_core_n`` clears chains 0 to 6 directly, and ``rst_fabric_n`` clears
chain 7 in either mode.

Two registers change for software (*sagaing_pre interface*, Wide-line
derivative (release 2.0)):

.. list-table::
   :header-rows: 1

   * - Register
     - Release 1.5
     - Release 2.0
   * - ``ID``
     - 0x5052_0202 (version 2)
     - 0x5052_0302 (version 3)
   * - ``WIDTH``
     - [9:0], even, 16 to 512, reset 512
     - [10:0], even, 16 to 1024, reset 1024

A ``WIDTH`` write is checked on its whole 32-bit value. An odd value, one
outside 16 to 1024 or one with any of bits [31:11] set (0x0000_0810, for
example) is refused with ERROR, leaves the width as it was and sets
``ERRORS.error_response``. Software that relied on the reset width of 512 must
now write it. The frame gap grows with W, because the drain reads its rows at
one word a cycle. With the sink always ready it is 32/LANES + 3W/2 + 35
cycles, 1,587 cycles (11.3 us) at W = 1024, as the bench measures (R14, R15),
and it must fall in the scanner's flyback.

.. list-table::
   :header-rows: 1

   * - Figure (power at typical)
     - R16
   * - Setup slack at slow, func and shift
     - +0.420 ns (a line-buffer read capture), +1.384 ns, and +1.168 ns for
       the recovery of ``rst_core_n`` in shift
   * - Hold slack at fast, port skew of ``clk_core`` at slow and fast
     - +0.059 ns, 0.108 ns and 0.038 ns
   * - Power, sustained workload
     - 25.80 mW (release 1.5: 25.33 mW, R13)
   * - Power, 1024-pixel lines (``wide_frames``)
     - 26.30 mW, with 1.34 mW in the SRAMs and 5.40 mW in the clock network
   * - Idle ratio of the standard cells (sustained workload), flops behind
       clock gates
     - 6.1% (1.446 of 23.568 mW), 98.1%
   * - Static drop, VDD and VSS, sustained workload
     - 0.119% (1.42 mV) and 0.182% (2.19 mV), in the centre gap

Known weaknesses, beyond the list in Not analysed, which holds for the
derivative too:

* A fresh global route of every net shows demand over the reserve on 20
  horizontal gcell edges (25 tracks) and 68 vertical ones (82 tracks), where
  release 1.5 showed 47 tracks (R15, R13). No edge is short of tracks and the
  detailed route is clean. The demand lies where the read buses of three
  line buffers in the east column meet their multiplexer. Holding the
  multiplexer in a band across the centre gap brought it to 47 tracks but
  cost 0.1 to 0.2 ns of setup, so the release keeps the layout above (R16).
* The 84 spare groups (1,656 cells, 21,163 um2) exceed the 19,846 um2 that
  the outline counted, so the starting utilization is 54.09% (R15).
* The crosstalk bounds fail (functional setup -5.188 ns, shift recovery
  -0.063 ns, hold -0.220 ns, 10 nets over their glitch margin), and sign-off's
  DRC leaves out density and reads the SRAMs as black boxes (R15, R17). Wire
  current and the worst-cycle drop pass (Crosstalk, wire current and
  worst-cycle drop).
* Idle power on 1024-pixel lines was not measured, and the drop was solved at
  the sustained workload's power only, about 2% below theirs.

Release 2.1
-----------

Release 2.1 is release 2.0 with a sizing fix against crosstalk noise. Its
RTL, bench, netlist connections, outline, ports, pins, pin order, supply
straps, feed points and clock trees are release 2.0's, so it replaces release
2.0 in the chip without any change outside the macro, and its LEF equals
release 2.0's. The fix is a scripted stage on release 2.0's final database
(flow/size_eco.tcl with the edit list eco/release_2_1.tcl, ``make
sized-layout``):

* Fourteen drivers in the ``scan_en`` tree and the tie-high tree that holds
  ``RESET_B`` become size 4 (``sg13g2_buf_4``, ``sg13g2_inv_4``): the ten
  whose glitch broke the receiver's margin on release 2.0 (R17) and four more
  within 25 mV of it. Nine of them move to the nearest free sites, by one row
  or up to 3.84 um along theirs. No other cell moves, fill apart.
* The two longest of them, 1,160 and 1,297 um to the line buffers' capture
  gates, still failed after the resize, because their wire resistance leaves
  the far end to the coupling. They are routed again with a rule of double
  width and double spacing on Metal2 to Metal5.
* The 27 nets on the resized cells are routed again, with no router or
  antenna violation.

Sign-off holds the layout to release 2.0's with a frozen check (the ports,
the logic, the clock tree, the placement apart from the nine moved cells,
the pins, the pin order and the outline) and goals of no added or removed
cell, at most 14 resized and at most 9 moved. ``make sized-views`` builds the
views into build/release_2_1/views, and the LEF and the four models are
committed in views/release_2_1 (``make sized-views-update``). Figures come
from R18.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.0
     - Release 2.1
   * - Setup slack at slow, hold slack at fast (sign-off)
     - +0.420 ns, +0.059 ns
     - +0.440 ns, +0.060 ns
   * - Port skew of ``clk_core`` at slow
     - 0.108 ns
     - 0.112 ns
   * - Power, sustained workload at typical
     - 25.80 mW
     - 25.80 mW
   * - Cell area
     - 726,413 um2
     - 726,502 um2
   * - Nets over their glitch margin, of 5,129
     - 10
     - 0

The Liberty models differ from release 2.0's because the router moved 157
neighbouring nets aside, 11 of them clock nets: at slow by up to 14 ps on
``m_axis_tready``'s setup and 6 ps on the ``clk_core`` arcs in functional
mode, and by up to 22 ps at the scan ports in shift. The crosstalk delay
bound fails on release 2.1 as on release 2.0 (Crosstalk delay).

Releases 1.2, 1.6 and 2.2
-------------------------

Releases 1.6, 2.2 and 1.2 replace release 1.5, release 2.1 and the 160 MHz
grade in the chip without any change outside the macro. Each keeps the
cells, clock tree, placement, outline, pins and LEF of the release it
changes, and only metal changes: the registers that drive the SRAMs' enable
and write pins and the calibration table's slot register lose their
asynchronous clear, so that a core reset never moves an SRAM pin between two
clock edges (specification, Releases 1.2, 1.6 and 2.2). For the chip this
means:

* A core reset may assert at any time, also while software writes the
  calibration table. A cut table write leaves the word old or new (interface,
  Where requests meet). With any earlier release, software must write the
  table again after a core reset that may have cut a table write or a lane
  read, since the word can be left undefined.
* ``ID`` reads as that of the release each one changes, so software cannot
  tell them apart.

The flow builds them with ``make sync-layout``, ``wide-sync-layout`` and
``grade-sync-layout`` (the metal stage, flow/metal_eco.tcl with
eco/sram_pins.tcl and the release's edit commands), and the views with
``make sync-views``, ``wide-sync-views`` and ``grade-sync-views`` into
build/release_1_6/views, build/release_2_2/views and build/release_1_2/views.
The LEF and the four models are committed in views/release_1_6,
views/release_2_2 and views/release_1_2. Figures come from R20.

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - Release 1.6
     - Release 2.2
     - Release 1.2
   * - Setup slack at slow, hold slack at fast
     - +0.880 ns, +0.056 ns
     - +0.437 ns, +0.060 ns
     - +0.451 ns, +0.056 ns
   * - Port skew of ``clk_core``
     - 0.084 ns
     - 0.112 ns
     - 0.081 ns
   * - Power, sustained workload at typical
     - 25.33 mW
     - 25.80 mW
     - 33.15 mW
   * - Static drop
     - 0.131%
     - 0.182%
     - 0.205%

The functional models differ from those of the releases they change by at
most 2 ps, since the fix routes no net again and only adds a branch to each
moved pin. In the shift models the setup of ``rst_core_n`` to ``clk_core`` is
up to 0.26 ns shorter, since the registers that lost their clear were its
latest endpoints. Under the crosstalk delay bound no figure of the three is
worse than that of the layout it changes (Crosstalk delay).

Views
-----

``make eco-layout`` builds the GDS of release 1.1, and ``make eco-views`` builds
the other views from its final layout into build/eco/views. The LEF and the four
Liberty models are also committed in views/release_1_1, and ``make
eco-views-update`` copies them there after a new layout. Sign-off fails while the
committed files differ from the built ones. Release 1.0 keeps its views in
views/release_1_0 (``make final`` and ``make views``, into build/flow), with
functional models only. The view rules take any layout: its database, DEF,
netlist and SPEF files are given to make as ``VIEWS_SOURCE_DB``,
``VIEWS_SOURCE_DEF``, ``VIEWS_SOURCE_NETLIST``, ``VIEWS_SOURCE_SLOW_SPEF`` and
``VIEWS_SOURCE_FAST_SPEF``, with ``VIEWS_DIR`` for the views, ``VIEW_MODES`` for
the modes of the models and ``VIEW_CHECK_DIR`` for their checks.

.. list-table::
   :header-rows: 1
   :widths: 14 34 14 38

   * - View
     - File
     - Target
     - Contents
   * - GDS
     - build/eco/final/sagaing_pre.gds
     - ``make eco-layout``
     - Layout, Metal1 to TopMetal1, with the SRAMs and cells merged
   * - LEF
     - views/release_1_1/sagaing_pre.lef
     - ``make eco-views``
     - Signal pins with the gate area of their input buffer or the diffusion
       area of their output driver, VDD and VSS on the TopMetal1 straps,
       obstructions on Metal1 to Metal5 that leave each pin and its spacing
       free, nothing on TopMetal2
   * - Liberty, slow
     - views/release_1_1/sagaing_pre_slow.lib
     - ``make eco-views``
     - Functional mode at 1.08 V, 125 C, maximum wire capacitance
   * - Liberty, fast
     - views/release_1_1/sagaing_pre_fast.lib
     - ``make eco-views``
     - Functional mode at 1.32 V, -40 C (the SRAMs' view at -55 C), minimum
       wire capacitance
   * - Liberty, shift, slow
     - views/release_1_1/sagaing_pre_shift_slow.lib
     - ``make eco-views``
     - Scan shift at the slow corner
   * - Liberty, shift, fast
     - views/release_1_1/sagaing_pre_shift_fast.lib
     - ``make eco-views``
     - Scan shift at the fast corner
   * - Netlist
     - build/eco/views/sagaing_pre.v
     - ``make eco-views``
     - Routed, with the scan chains stitched and without filler cells
   * - SPEF
     - build/eco/views/sagaing_pre_slow.spef, sagaing_pre_fast.spef
     - ``make eco-views``
     - The flow platform's RC rules, with the wire capacitance 12% over
       nominal at slow and 12% under at fast, as sign-off extracts them
   * - SDC
     - build/eco/views/sagaing_pre_func.sdc, sagaing_pre_shift.sdc
     - ``make eco-views``
     - Each mode's constraints as sign-off reads them on the routed block,
       with every helper and variable resolved, and driving cells that name
       no library, so that either corner's libraries read them (design
       review, H1)
   * - Scan chains
     - build/flow/scan/scan_chains.txt
     - ``make final``, unchanged by the ECO
     - The flops of each chain from ``scan_in[k]`` to ``scan_out[k]``

Pins
----

Signal pins are 0.72 x 0.20 um on Metal3 at the west and east edges and
0.20 x 0.72 um on Metal2 at the north and south edges. The LEF gives every
position. The pin placer chooses the order within each edge except for the data
buses of both streams, which keep their bit order.

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
     - Layer
     - Span (um)
     - Pitch (um)
     - Order
   * - West
     - ``clk_core``, ``rst_core_n``, ``s_axis_*`` (262)
     - Metal3
     - y = 585.48 to 1133.58
     - 2.10
     - from the south: ``clk_core``, ``rst_core_n``, ``s_axis_tvalid``,
       ``s_axis_tready``, ``s_axis_tuser[1:0]``, ``s_axis_tdata[0]`` to ``[255]``
   * - East
     - ``m_axis_*`` (68)
     - Metal3
     - y = 530.88 to 843.78
     - 2.10
     - from the south: ``m_axis_tdata[0]`` to ``[63]``, then the controls
   * - North
     - ``h*``, ``clk_fabric``, ``rst_fabric_n`` (96)
     - Metal2
     - x = 448.32 to 1026.72
     - 2.40
     - the placer's, buses interleaved
   * - South
     - ``scan_en``, ``test_mode``, ``scan_in[7:0]``, ``scan_out[7:0]`` (18)
     - Metal2
     - x = 1017.12 to 1893.12
     - 2.40
     - ``test_mode``, ``scan_out[0]`` to ``[7]``, ``scan_en``, then
       ``scan_in[0]`` to ``[7]`` at the east end

Port budgets and loads
----------------------

Every budget counts from the mean clock arrival at the block's registers. The
constraints drive each input with ``sg13g2_buf_2`` and the clock pins with
``sg13g2_buf_8``. Each port meets a buffer of its own inside the block.

.. list-table::
   :header-rows: 1

   * - Interface
     - Clock
     - Input delay (ns)
     - Output delay (ns)
     - Output load
   * - Sample stream ``s_axis_*``
     - ``clk_core``
     - 0 to 2.9
     - 0 to 2.9
     - 10 fF
   * - Pixel stream ``m_axis_*``
     - ``clk_core``
     - 0 to 3.6
     - 0 to 3.6
     - 20 fF
   * - Register port ``h*`` and ``rst_fabric_n``
     - ``clk_fabric``
     - 0 to 9.0
     - 0 to 9.0
     - 10 fF
   * - Every port in scan shift
     - either, 40 ns
     - 0 to 10.0
     - 0 to 10.0
     - 10 fF

``rst_core_n`` and, in functional mode, the scan ports have no budget. They keep
a bound of 7.0 ns from the port to the first register (``scan_out`` from the last
register to the port), so that a chip path into them must not be slower than
that.

Clocks and resets
-----------------

``clk_core`` is rated at 140 MHz and ``clk_fabric`` at 50 MHz, asynchronous to each
other. Either clock may run at any frequency up to its rated one, in any ratio; the
wait-state counts are those at 140 and 50 MHz. ``clk_fabric`` may stop while no
transfer and no reset is in progress. In scan shift both run at 25 MHz from the
same pins, with ``scan_en`` and ``test_mode`` high. Insertion delays from the
clock pin at a clock edge of 0 ns transition. The earliest sink and the latest
register come from the Liberty models, the mean from the flow's timing of the
routed wires at nominal RC:

.. list-table::
   :header-rows: 1

   * - Clock
     - Corner
     - Earliest sink
     - Latest register
     - Mean of the registers
   * - ``clk_core``
     - slow
     - 0.965 ns (calibration SRAM)
     - 2.248 ns
     - 2.148 ns
   * - ``clk_core``
     - fast
     - 0.420 ns (calibration SRAM)
     - 0.964 ns
     - 0.941 ns
   * - ``clk_fabric``
     - slow
     - 0.548 ns
     - 0.574 ns
     - 0.577 ns
   * - ``clk_fabric``
     - fast
     - 0.234 ns
     - 0.242 ns
     - 0.248 ns

The line-buffer SRAMs are clocked at 1.46 to 1.55 ns at slow and 0.68 to
0.69 ns at fast, ahead of the registers by design (*sagaing_pre specification*,
Clock trees). The chip's tree should balance its sinks against
the mean of the registers.

``rst_fabric_n`` is the AHB-Lite HRESETn and must be released on a ``clk_fabric``
edge, within its 9.0 ns budget. ``rst_core_n`` may assert and release at any
time. Their minimum lengths, with both clocks running, are 16 ``clk_fabric`` and
48 ``clk_core`` cycles for ``rst_fabric_n``, and 8 ``clk_fabric`` and 16
``clk_core`` cycles for ``rst_core_n`` (*sagaing_pre specification*, Minimum
lengths). After ``rst_core_n`` is released the engine needs about 25 ``clk_core``
cycles before ``s_axis_tready`` rises.

Liberty models
--------------

There is one model for each mode at each corner. Each is written in a session
that holds only its corner's libraries, from the routed layout and its SPEF at
that corner, under its mode's constraints without their driving cells. Every
model names its cell ``sagaing_pre``, as the chip's netlist does, so that one
netlist serves both modes. The library names differ (``sagaing_pre_slow``,
``sagaing_pre_shift_slow`` and so on). Each timing scene of the chip must read
one model of the block only, because the functional and shift models of a
corner hold cells of the same name. A model contains:

* clock-to-output arcs of every output, with an early and a late table over
  clock transition and load;
* setup and hold of every timed input against its clock, over clock and data
  transition, ``rst_fabric_n`` included. In the shift models these include
  ``scan_in[0]`` to ``[6]`` against ``clk_core`` and ``scan_in[7]`` against
  ``clk_fabric``;
* the insertion delay of each clock, its minimum pulse width and the minimum
  period of the paths inside the block;
* the capacitance of every pin, and a load limit of 0.3 pF on every output.

The setup and hold tables hold the 5% derates of the constraints. The delay arcs
do not, so the chip's own derates apply to them as to any cell. ``make
view-timing`` applies the models with the port budgets counted from the clock
pin plus the registers' arrival, and compares each port group's setup and hold
slack with flat timing of the block, where each scan chain is a group of its
own. It allows 10 ps. On release 1.1 (R09) the functional models agree within
1.9 ps at slow and 1.5 ps at fast, and the shift models within 6.3 ps and 1.5 ps.

On the layout of release 1.0, ``scan_in[0]``, ``[1]``, ``[2]`` and ``[7]`` ran a
wire of up to 1.4 mm inside the block before their first buffer. A Liberty pin
holds such a wire only as a lumped capacitance (80 to 169 fF at slow), so the
driver of the constraints was timed into the whole load, and the shift models
read those ports up to 30.1 ps from flat timing. Release 1.1 places a buffer at
each of these pins, which brings them within the bound.

The models leave out:

* paths inside the block, for which only the minimum period stands, and the
  crossing between the clocks;
* in the functional models, scan shift. ``scan_en`` and ``test_mode`` are held
  at 0 there and carry only their capacitance;
* in the shift models, any change of ``scan_en`` and ``test_mode``. The shift
  constraints hold both at 1, so the chip's shift mode must hold them at 1 too.
  Neither mode of the block times ``scan_en`` as a signal, for example at the
  change from shift to capture;
* in the models of releases 1.0 and 1.1, the bounds of ``rst_core_n`` in both
  modes, and of ``scan_in`` and ``scan_out`` in functional mode. These ports get
  a setup check or a clock-to-output arc against the clock pin, which holds the
  block's insertion delay, while the bound counts from the port. On release
  1.1's layout at slow, checked against the new port groups described below,
  the functional models read ``rst_core_n`` and ``scan_in[7]`` about 0.55 ns
  optimistic, ``scan_in[0]`` to ``[6]`` about 2.1 ns optimistic and
  ``scan_out[0]`` to ``[6]`` about 2.3 ns pessimistic. In those releases these
  ports must be timed on the netlist and SPEF.

The models of the 160 MHz grade and of release 1.3 carry these bounds. Their
tables come from the block's own timing, without the clock insertion delay:

* the setup check of ``rst_core_n`` against each clock, and of each ``scan_in``
  bit against the clock of its chain, is the delay from the pin to the worst
  endpoint plus that endpoint's setup or recovery time, with the 5% derates of
  the other checks. It depends on the pin's transition only, so every row of its
  table is the same;
* the clock-to-output arcs of ``scan_out`` count from the clock pin of the last
  register of the chain and, like the other arcs, hold no derates.

The chip must apply the same bound, 6.1 ns in the grade and 7.0 ns in release
1.3, with ``set_max_delay`` and
``-ignore_clock_latency`` from its source to ``rst_core_n`` or ``scan_in``, and
through ``scan_out`` to its sink (``-through``, since a timer takes no block
output pin as ``-from``), with hold false-pathed. The chip's own path then gets
the bound less the check, or less the arc. The tables are right only under such
a bound: a chip that times these pins as ordinary synchronous ports reads the
checks pessimistic, and the ``scan_out`` arcs optimistic, by the block's
insertion delay (about 2.1 ns on ``clk_core`` at slow). ``make view-timing``
applies the bounds in the same way, with each of these ports a group of its own,
and finds the models within the check's 10 ps on the layouts of the grade and
of release 1.3.

The flow and sign-off time the standard cells with the flow platform's copy of
the kit's Liberty. The PDK's own standard-cell Liberty has other pin
capacitances, and on an earlier layout gave about 50 ps more ``clk_core`` skew.
A chip that times with the PDK's files should expect differences of that order.

Power
-----

The block has one supply, VDD and VSS, and its supply pins are the upright
TopMetal1 straps of its grid. Each net has 25 straps, 4.0 um wide and 75.6 um
apart, over the core height (y = 10.7 to 1274.5 um). The first VSS strap is
centred at x = 28.98 um and every VDD strap lies 37.8 um east of a VSS strap
(centres at x = 28.98 + 75.6 k and 66.78 + 75.6 k um, k = 0 to 24). The LEF also
holds a short VDD piece at x = 1022.9 um beside the south line buffer, which needs
no feed. Nothing is drawn on TopMetal2, which belongs to the chip.

The chip's horizontal TopMetal2 straps, 100 um apart for each net with VDD and VSS
alternating every 50 um, join the block's straps of the same net by TopVia2 where
they cross. The block's static drop was judged with ideal sources at exactly those
crossings, VDD at y = 50 + 100 n um and VSS at y = 100 + 100 n um, 325 feed points
on VDD and 300 on VSS. Another placement of the TopMetal2 straps still gives every
TopMetal1 strap 12 or 13 feeds. One feed carries at most about 0.09 mA at the fast
corner.

The chip's drop at a feed point adds to the block's own. Of the specification's
3% a rail we keep 1% for the block, from its TopMetal1 pins to the cell rails,
where it measures about 0.05%. TopVia2, TopMetal2 and the chip's grid, bumps and
package above it must stay within the other 2% (24 mV at 1.2 V) at every feed
point (*sagaing_pre specification*, Grid currents and drop).

The chip's TopMetal2 lines over the block must keep the kit's TM2.bR spacing: 5 um
between two lines where one is wider than 5 um and they run side by side for more
than 50 um, in power straps and rings too. Straps of the pitch above meet it with
any width up to 45 um.

Scan
----

Eight chains run from ``scan_in[k]`` to ``scan_out[k]``. Chains 0 to 6 are
clocked by ``clk_core`` and hold 808 to 810 flops each. Chain 7 is clocked by
``clk_fabric`` and holds 86 flops. No chain ends on a synchronizer's first stage.
The chains are stitched by placement, so their order changes with each layout;
build/flow/scan/scan_chains.txt lists them. In shift mode ``scan_en`` and
``test_mode`` are high and both clocks run at 25 MHz.

The chip times its scan path in shift mode with the shift models. There every
port has the scan shift budget of 0 to 10 ns (see Port budgets and loads), and
``scan_in[k]`` and ``scan_out[k]`` are timed against the clock of chain k.

Crosstalk, wire current and worst-cycle drop
--------------------------------------------

Sign-off times the block with each coupling capacitance grounded once, judges
the grid's static drop at average power, and does not look at the current in
signal and clock wires. We analyse these on the hand-off netlist and SPEF of
four layouts: release 1.5, the 160 MHz grade, release 2.0 and release 2.1.
``make metal-analyses``, ``make grade-analyses``, ``make wide-analyses`` and
``make sized-analyses`` run the four checks of scripts/analyses.mk on each
layout's views, each with its failing run, and ``make signoff`` runs all
four. A check that fails while signoff/pending lists it is reported as open.
Figures come from R17, and the crosstalk delay and every figure of release
2.1 from R18.

The hand-off SPEF is the flow's extraction with the platform's rules. It reads
release 1.5's functional setup 0.123 ns below sign-off's own extraction
(+0.757 against +0.880 ns), so every crosstalk figure below is counted from
the flow's baseline, which the table gives.

Crosstalk delay
~~~~~~~~~~~~~~~

Each coupling capacitance is moved to ground at the victim's node with a
bounding factor, and the block is timed in OpenSTA with the sign-off
constraints (5% OCV, uncertainty, propagated clocks):

* Setup and recovery are checked at slow on a late SPEF, in which each coupling
  counts twice (the aggressor switches against the victim). Hold and removal
  are checked at fast on an early SPEF, in which it counts zero (the aggressor
  switches with the victim). A net that is constant in both modes (ties,
  ``scan_en``, ``test_mode``) counts once.
* Where the aggressor's fastest driver slew is below the victim's slowest pin
  slew, the factors widen to 3 and -1. The first round takes both slews from
  the ordinary run. Each later round takes the victim's slew from the late
  arrivals and the aggressor's from the early arrivals of the round before, so
  that slowed victims and sped-up aggressors choose the factors, and a pair
  once widened stays wide. The verdict comes from the round after which no pair
  widens: 5 or 6 rounds, against a limit of 8, which fails the check. In the
  end about 86% of coupling ends take the wider factors.
* Late arrivals read the late SPEF and early ones the early SPEF (OCV
  analysis), so clock nets get the same factors with the launch clock late and
  the capture clock early for setup, and the reverse for hold. Setup takes no
  clock-pessimism credit, because its two edges need not see the same
  aggressors.
* The timer takes a net whose early total comes out negative at its pin load
  alone (about 10,000 nets a corner), so the hold bound reaches only as far as
  removing all wire capacitance.
* After the rounds converge, each net gets a rise and a fall window in each
  mode and corner, from its earliest arrival (early SPEF) less 1.25 slews to
  its latest arrival (late SPEF) plus 1.25 slews over all its pins, measured
  from the ideal rising edge of ``clk_core`` and compared modulo its period.
  A net has no window, and may switch at any time, when a pin has no
  arrival, no clock domain or a domain other than ``clk_core``, when it lies
  in a reset tree back from a clear or preset pin, or when its window is as
  long as the period. A pair whose windows cannot meet gets factor 1 in that
  mode's late and early files, and every other pair keeps the bound's
  factors. This is still a bound, because the bound's factors give later
  late arrivals, earlier early ones and so wider windows than the real
  switching. One window round gives the verdict, and the check fails if a
  refined pair meets again in the refined round's own windows (none did).
  The round refines 7 to 10% of the coupling ends.
* Every session reads the extracted SPEF before the constraints and the
  bound's files after them. The port budgets count from the mean arrival of
  a reference register that the constraints choose from the timing they
  find, so every run keeps the register that the flow's timing chooses.

Coupling is 52.5 to 53.5% of the wire capacitance in every layout. The worst
slack under the bound with switching windows, against the flow's baseline, in
ns (R18):

.. list-table::
   :header-rows: 1

   * - Check
     - Release 1.5
     - 160 MHz grade
     - Release 2.0
     - Release 2.1
   * - Functional setup at slow
     - -3.919 (+0.757)
     - -2.854 (+0.480)
     - -5.171 (+0.402)
     - -5.199 (+0.403)
   * - Endpoints failing it, TNS
     - 2,944, -2,227
     - 3,457, -2,726
     - 3,719, -5,203
     - 3,725, -5,347
   * - Shift setup and recovery at slow
     - +1.660 (+2.397)
     - +0.966 (+1.422)
     - -0.063 (+1.144)
     - -0.066 (+1.144)
   * - Functional hold at fast
     - -0.237 (+0.058)
     - -0.218 (+0.058)
     - -0.142 (+0.069)
     - -0.153 (+0.069)
   * - Endpoints failing it
     - 1,028
     - 509
     - 893
     - 1,117
   * - Shift hold at fast
     - -0.236 (+0.058)
     - -0.254 (+0.058)
     - -0.154 (+0.069)
     - -0.207 (+0.069)

Without the windows the same check reads -3.965, -2.922, -5.188 and
-5.219 ns of functional setup and -0.241, -0.223, -0.204 and
-0.209 ns of functional hold, so the windows gain at most 0.07 ns
of setup. They gain more in hold, up to 0.07 ns of slack and a quarter to a
half of the failing endpoints, since hold paths are short and their
aggressors often switch at another time. Release 2.1 reads 11 and 53 ps
worse than release 2.0 in functional and shift hold under the bound, at
ports: the router moved 11 clock nets of release 2.0 aside, and the
constraints then choose another reference register for the core ports'
budgets (``u_window_sequencer.tag_output[0]`` in place of
``u_cal_table.g_word[8].data[12]`` at fast), which sign-off's own timing
takes too. R17's figures differ in shift hold (-0.309, -0.328
and -0.220 ns) because its runs let the port reference register move with
the bound.

Releases 1.6, 2.2 and 1.2 are held to the layouts they change. Their
analyses fail when any figure of this check, the slack of a path class or the
failing endpoints or TNS in a mode and corner, is worse than the parent's. They
count their port budgets from the reference registers of the parent's run,
because on release 2.2 a shift of 0.015 ps in the mean clock arrival chose
another register, whose clock the bound moves by 79 ps. None of their 64
figures is worse (R20). They read -3.919, -5.199 and -2.854 ns of functional
setup and -0.233, -0.153 and -0.217 ns of functional hold.

Every layout fails. On release 1.5 the window-bank entries, the output
FIFO words and the port operands lead the setup misses, and the line
buffers' SRAM data inputs and the scan data pins the hold misses. Release
2.0's shift miss is the recovery of ``rst_core_n`` at
``u_line_buffer.g_buffer[0].enable_register``. The worst setup path runs from
``u_line_buffer.g_buffer[3].captured[55]``, an ``sg13g2_sdfrbpq_1`` that
drives a load of 0.224 pF (0.213 pF of wire) with a 1.15 ns slew, and of
0.502 pF with a 2.56 ns slew under the bound. On the first version of the
bound, with factors from the ordinary slews alone, the added stage delay
summed over the failing paths put 44% of it on 100 nets and 89% on 1,000.
They are long nets (median 515 um for the top 200, against 33 um for the
design) driven by X1 cells (``sdfrbpq_1``, ``buf_1``, ``inv_1``,
``a22oi_1``, ``nand2_1``), with 55 to 84% of their wire capacitance in
coupling. The clock tree, which is routed without a spacing rule and switches
faster than any data net, is the largest single aggressor. The loss on the
worst nets comes from their own bus neighbours, which switch in the same
window, so the windows leave it in place.

The cause lies in the layout, not in single nets, so no ECO of these releases
can meet the bound. The trial of R17 estimated on the first version of the
bound, on release 1.5, that shielding the 300 worst data nets still leaves
-1.70 ns, that shielding every clock net cuts the setup misses from 1,936 to
706 and the hold misses from 528 to 24, and that both together leave 207
accumulate-loop endpoints at up to -1.20 ns. A layout that meets the bound
needs a spacing or shield rule on the clock tree, spacing on the line
buffers' read and write buses, buffering of every long net that an X1 cell
drives (``a22oi``, ``nand3`` and ``nand4`` have no stronger size), and a
placement that brings the crossbar's port registers nearer to the banks'
operand registers. Until then the chip must treat the three layouts as
carrying crosstalk delay that sign-off's margin does not cover.

The failing runs add 1.25 pF to the largest coupling of the net into
``u_ahb_port.xfer_wdata[0]``, with an input delay of -1.0 ns on ``hwdata[0]``
so that only the early file's factor can break its hold, and must fail setup
and hold on that path through the whole check; a third counts every coupling
four times. A fourth adds 0.15 pF between the outputs of the ``m_axis_tvalid``
and ``m_axis_tlast`` flops, which launch on the same edge, so their windows
meet: the window round must keep that pair at its bound and fail setup on the
``m_axis_tvalid`` port, which it passes in the baseline and would pass under
a window test that took every pair as apart.

Crosstalk noise
~~~~~~~~~~~~~~~

The nets whose glitch breaks the function are checked: every clock net from
``clk_core`` and ``clk_fabric`` through buffers, inverters, clock gates and
multiplexers, the resets ``rst_core_n``, ``u_core_reset.u_release.q`` (after
the release synchronizer) and ``rst_fabric_n`` with their buffers and the
test bypass multiplexer, and ``scan_en`` and ``test_mode`` with their buffer
trees. Every other net that reaches a clear, preset or clock pin of a used
cell (from the Liberty's ``ff`` groups and clock attributes) joins them,
followed back through combinational cells to a flop, a port or a tie cell.
That adds the buffer tree of the tie-high cell that holds ``RESET_B`` of the
flops without a reset (1,061 to 1,137 nets over 5,349 to 5,934 flops) and the
tie-low nets of the SRAMs' ``A_BIST_CLK``. The netlists hold no latch. About
5,000 nets a layout are checked, each at slow and fast.

* Each net's RC network comes from the SPEF, with the receivers' Liberty pin
  capacitances. A linear holding resistor joins the driver node to the held
  rail. It is the largest slope of the driver's Liberty delay and transition
  tables against load, which overstates the resistance that holds a quiet net
  near its rail. A tie cell, which has no tables, holds through the largest
  ratio of voltage to current of an ngspice sweep of its netlist up to Vdd/2.
* Every coupling capacitance goes to an ideal ramp from 0 to Vdd, all in the
  same direction. Each ramp lasts the aggressor's fastest slew over 0.6, from
  a timing run with every coupling grounded at factor 0, which slightly
  overstates the aggressors' speed. All ramps end at the same instant, which
  is the worst alignment for a victim with one time constant. Nets that never
  switch, found by carrying the tie levels through the netlist, count as
  ground, and as victims are judged at their own level.
* ngspice solves each net's transient, and the peak at each receiver is held
  below that receiver's DC noise margin: VIL for a net held low and Vdd - VIH
  for one held high, at the unity-gain points of a DC sweep of the kit's
  netlist of the receiving cell, for every sensitizing state of its other
  inputs (``mos_ss`` at 125 C, ``mos_ff`` at -40 C). The margins lie between
  0.45 and 0.62 V.

.. list-table::
   :header-rows: 1

   * - Class, worst glitch against its margin (V), nets over
     - Release 1.5
     - 160 MHz grade
     - Release 2.0
     - Release 2.1
   * - Clock
     - 0.534 / 0.468, 1 of 2,443
     - 0.265 / 0.470, 0 of 1,488
     - 0.320 / 0.468, 0 of 2,412
     - 0.320 / 0.468, 0 of 2,412
   * - Resets, synchronized, port and tie trees
     - 0.737 / 0.537, 21 of 1,264
     - 0.778 / 0.565, 17 of 1,234
     - 0.492 / 0.477, 1 of 1,290
     - 0.536 / 0.579, 0 of 1,290
   * - ``scan_en`` and ``test_mode``
     - 0.925 / 0.568, 25 of 1,560
     - 0.855 / 0.583, 29 of 1,548
     - 0.555 / 0.481, 9 of 1,427
     - 0.455 / 0.481, 0 of 1,427

Releases 1.5 and 2.0 and the grade fail. Every reset net over its margin lies
in the tie-high tree that holds ``RESET_B``, and every test net over it is a
branch of the ``scan_en`` tree. They are repair buffers and inverters of size
1 or 2 over the line-buffer flops, with 40 to 216 fF of coupling, 51 to 77% of
their capacitance. The synchronized and port reset trees pass. A re-solve with
size-4 drivers clears release 2.0's 10 nets and all but 4 of the others, whose
long wires need spacing or a split, and local tie cells for each group of
flops would remove the tie-high tree. Release 2.1 applies the fix to release
2.0 (Release 2.1): fourteen drivers at size 4, and a rule of double width and
spacing on its two longest branches, which the resize alone left over their
margin once they were routed again. It passes with 0 of 5,129 nets over their
margin, the worst 26 mV inside it (0.455 V against 0.481 V at a clock gate's
``SCE``), and the reset trees 43 mV inside theirs (R18). Releases 1.5 and the
grade keep their misses. The one clock net over its margin on release 1.5 owes
half its coupling to a net of the same gated tree, which cannot switch while
it is held, a credit the check does not take. In functional mode ``scan_en``
is constant and its receivers sample it only at a clock edge, and an estimate
that keeps only the aggressors able to switch near that edge cleared the test
nets of the first version of this check; the check takes no such credit.

Signal and clock wire current
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The current in every routed wire piece and via of the signal and clock nets is
held to the SG13G2 Process Specification, section 2.15 (Maximum Current
Densities, 11 years at 105 C), with no credit for AC recovery: the rectified
average is held to the DC limit. Every signal wire is at the default width and
every via has one cut, so the limits that apply are 0.6 mA a wire on Metal2 to
Metal5 and 0.4 mA a via on Via1 to Via4.

* Each transition moves a charge of 1.32 V times the net's ground capacitance,
  twice its coupling and its load pins. Wire capacitance comes from the slow
  SPEF, pin capacitance from the fast Liberty.
* Clock nets switch twice in every period of their clock, gated or not.
  Other nets switch at their rate in the busy window of the workload run on
  the routed netlist, which the check runs itself.
* The RMS current takes each transition as a square pulse lasting the
  driver's slew at fast.
* Every piece first gets the whole net's charge. Where that comes above half
  the limit, the routed DEF gives the net's tree from the driver pin, and each
  piece carries the pins downstream of it and a length share of the wire.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.5
     - 160 MHz grade
     - Release 2.0
   * - Worst average against the limit, Via1 to Via3
     - 0.305
     - 0.392
     - 0.276
   * - Metal2, Metal3, Metal4, Metal5
     - 0.162, 0.162, 0.204, 0.110
     - 0.159, 0.160, 0.247, 0.153
     - 0.133, 0.145, 0.184, 0.144
   * - Via4
     - 0.164
     - 0.368
     - 0.274
   * - Worst RMS against the same limit
     - 2.95, 46 clock nets over 1
     - 3.23, 186 clock nets over 1
     - 2.47, 52 clock nets over 1

Every layout passes, and no net comes above half its limit. The worst figure
of each layout is a clock driver's single-cut via stack, which carries the
net's whole charge. The specification gives no RMS (self-heating) limit, so
the RMS figures are not judged. ``--hold-rms`` holds them to the DC limit
and lists the clock nets over it. Double-cut vias at the clock buffers'
outputs would halve them. Glitches are not counted, because the workload runs
without delays. The worst other signal net is at 0.053 of its limit.

Above 105 C
~~~~~~~~~~~

The specification's limits hold for 11 years at 105 C and give nothing at the
slow corner's 125 C. Under Black's equation with a current exponent of 2 and,
as we assume here, no activation energy, a wire at a ratio r of its limit
lasts 1/r^2 times as long, which is the room left for a derating to 125 C.

.. list-table::
   :header-rows: 1

   * - Element
     - Release 1.5
     - 160 MHz grade
     - Release 2.0
   * - Signal and clock wires, worst r and 1/r^2
     - 0.305, 10.7
     - 0.392, 6.5
     - 0.276, 13.1
   * - Grid, Metal1 rail in the worst cycle scaled to fast, r and 1/r^2
     - 0.332, 9.1
     - 0.357, 7.8
     - 0.265, 14.2

The grid's ratio is its Metal1 rail in the worst cycle, scaled from typical to
fast by 1.12 (estimate), which overstates its average. A derating that the
chip's reliability rules set for 125 C, with its activation energy, must stay
within these factors.

Worst-cycle drop
~~~~~~~~~~~~~~~~

Sign-off solves the grid at the workload's average power. The worst-cycle
check solves it again at the ``clk_core`` cycles that draw the most current.

* Power is typical (1.2 V, 25 C, typical Liberty of cells and SRAMs), as in
  sign-off's drop, on the views' extraction and the routed grid, with ideal
  sources at the chip's TopMetal2 crossings (325 VDD and 300 VSS feed points,
  435 and 406 on release 2.0). At average power the check gives 0.133% VDD on
  release 1.5 and 0.117% VDD and 0.181% VSS on release 2.0, where sign-off
  reads 0.131%, 0.119% and 0.182%. The grade reads 0.194% against sign-off's
  0.206%, because its own activity spreads differently over the instances.
  Fed sign-off's instance powers, the same grid gives sign-off's figure.
* The workload and collision runs on the routed netlist are dumped whole, and
  each cycle's energy is estimated from its toggles, weighted by each
  driver's energy a toggle in the average run, with each SRAM cycle priced
  by the state of its enables. Each energy is booked to one of 16 regions of
  the die (4 by 4) at its cell's place. The resume windows are the 64 cycles
  from each sample accepted after more than 128 cycles without one: the first
  frame after bring-up, the second frame after the frame gap, and each of the
  collision run's frames after its table load.
* For each run and for the resume windows the three cycles of highest total
  energy and the highest cycle of each region are kept, 58 to 64 cycles a
  layout. Each is dumped again alone, priced per instance in OpenROAD, and
  the grid is solved with its currents. The static drop at a point is the sum
  of the load currents times their transfer resistance to it, which is
  largest for near loads, so the region's highest cycle is the likely worst
  there.

.. list-table::
   :header-rows: 1

   * - Drop (% of 1.2 V)
     - Release 1.5
     - 160 MHz grade
     - Release 2.0
   * - Average power, VDD / VSS (sign-off's)
     - 0.133 / 0.120 (0.131 / 0.120)
     - 0.194 / 0.155 (0.206 / 0.166)
     - 0.117 / 0.181 (0.119 / 0.182)
   * - Worst cycle, VDD
     - 0.232, collision cycle 52091, 16.1 mW
     - 0.283, workload cycle 72896, 19.7 mW
     - 0.325, workload cycle 59497, 64.0 mW
   * - Worst cycle, VSS
     - 0.257, collision cycle 52108, 17.4 mW
     - 0.232, collision cycle 52540, 23.0 mW
     - 0.260, workload cycle 38216, 64.5 mW
   * - Grid element, largest share of its limit, worst cycle
     - 29.6%
     - 31.9%
     - 23.7%

Every layout stays far inside the block's 1% share and the 3% a rail. The
cycles of highest total power, 83 to 103 mW with five to eight SRAM accesses
at once, give only 0.16 to 0.21%. On release 1.5 and the grade the worst
drops lie in the last 20 um at the east edge, in cycles of low total power
after a frame ends, when the output side still sends rows, and on release 2.0
at the west edge and in the centre gap. Cycles are counted from the run's
first ``clk_core`` edge. The SRAMs' Metal4 supply pins carry at most 3.0% of
their limit.

This is a static drop at one cycle's power, not a dynamic drop. It leaves out
the on-die decoupling, the package and the chip's grid above the feed points,
and the time within the cycle: each cycle's energy is spread over the period,
so the peak just after the clock edge is higher. The simulation has no
delays, so glitches are not counted, and the power is typical, about 1.12
times less than at fast (estimate). The regions are not a bound: in only 6 to
9 of the 16 regions did the region's own cycle give its worst drop, and on
release 1.5 and the grade each rail's worst came from a cycle kept for a
neighbouring region of the same east column, so a cycle whose current spreads
over a column can still be missed. The failing run scales the worst cycles'
currents by 10, the smallest round factor that breaks the 1% share on every
layout (doubled currents reach 0.65% at most), and must fail it.

Not analysed
------------

The following were not analysed for the block, and the chip's flow must cover
them where they matter:

* crosstalk with aggressor correlation or glitch width, windows in the
  glitch check, and a glitch carried through a buffer to the next net (the
  checks above bound without them);
* dynamic voltage drop within a cycle, with the on-die decoupling and the
  package, and its effect on timing;
* the RMS (self-heating) current of clock nets, for which the kit gives no
  limit, and the current inside the cells and the SRAMs;
* the older releases 1.0 to 1.4, which share release 1.5's routing style and
  can be expected to fail the crosstalk bound alike;
* metal density and fill, which the chip's fill covers;
* timing with the PDK's own standard-cell Liberty, and corners other than slow,
  typical and fast.
