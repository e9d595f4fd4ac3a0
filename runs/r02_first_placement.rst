R02 first placement
===================

The layout flow through detailed placement on the netlist of R01 (LANES = 2),
with the floorplan of the specification: six line buffers in three facing pairs
in the east column, the seventh on the south edge, the table at the north-west.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Cell area after scan swap
     - 584,181 um2 (the plan estimated 500,000)
   * - SRAM area
     - 701,752 um2
   * - Core
     - 1889.76 x 1258.74 um (1.5:1), starting utilization 54.1%
   * - Die
     - 1909.92 x 1281.42 um
   * - Placed utilization
     - 55.4%
   * - Channels and pair backs
     - 92.9 um and 22.7 um
   * - Scan chains
     - chains 0 to 6 on ``clk_core`` with 792 to 794 flops, chain 7 on
       ``clk_fabric`` with 86

The pixel-stream pins were first spread along the whole east edge, and the
output FIFO was then placed under the line-buffer column in the south-east
corner instead of in the 80 um strip. The pins were moved to the middle third
of the east edge, which also raised WNS from +0.905 to +1.025 ns.

.. list-table:: Timing at the slow corner, ideal clocks
   :header-rows: 1

   * - Clock
     - WNS (ns)
     - TNS (ns)
     - Failing endpoints
   * - ``clk_core``
     - +1.025
     - 0
     - 0
   * - ``clk_fabric``
     - +7.733
     - 0
     - 0

Worst slack was -0.10 ns after global placement and before repair. The worst
path after repair is the one-cycle accumulate loop of a window bank (operand
register, 32-bit carry chain, forwarding select), which is logic, not wire. The
SRAM read captures follow at +1.04 ns.

A global route of the placed design ends with one overflowed track. The
tightest spot is the channel mouth just west of the column at (979, 346) um,
with 1.3% of the die above full. The picture is doc/images/placed.png.

Not checked here: clock trees, hold, and any corner but the slow one.
