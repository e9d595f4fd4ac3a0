R01 trial synthesis and the choice of LANES
===========================================

The first synthesis of the full RTL at the slow corner, once with LANES = 2 and
once with LANES = 1, both from commit f2c598b. The flat netlist feeds the layout
flow. A second build keeps every module apart and only counts cells by unit.

.. list-table:: Cells by unit (unit-kept build)
   :header-rows: 1

   * - Unit
     - LANES = 2 cells
     - flops
     - area (um2)
     - LANES = 1 cells
     - flops
     - area (um2)
   * - ``window_bank`` (x 4)
     - 16,446
     - 2,480
     - 254,673
     - 12,304
     - 2,264
     - 199,872
   * - ``element_lane``
     - 3,542
     - 412
     - 50,154
     - 1,792
     - 208
     - 25,202
   * - ``window_sequencer``
     - 2,737
     - 358
     - 40,358
     - 2,804
     - 358
     - 40,684
   * - ``line_buffer``
     - 1,499
     - 770
     - 43,932
     - 1,500
     - 770
     - 43,795
   * - ``sample_input``
     - 1,449
     - 433
     - 30,575
     - 1,443
     - 426
     - 30,348
   * - ``product_crossbar``
     - 1,429
     - 192
     - 20,878
     - 447
     - 92
     - 7,886
   * - ``pixel_output``
     - 1,314
     - 676
     - 39,455
     - 1,314
     - 676
     - 39,397
   * - ``core_registers``
     - 471
     - 145
     - 10,032
     - 466
     - 145
     - 10,018
   * - wrappers (8 SRAMs, 156 clock gates, synchronizers)
     - 345
     - 8
     - 6,543
     - 332
     - 8
     - 6,142
   * - ``ahb_port``
     - 164
     - 82
     - 4,754
     - 163
     - 82
     - 4,728
   * - ``cal_table``
     - 110
     - 81
     - 4,207
     - 110
     - 81
     - 4,207
   * - top level
     - 125
     - 0
     - 920
     - 85
     - 0
     - 630
   * - Total
     - 29,631
     - 5,637
     - 506,480
     - 22,760
     - 5,110
     - 412,909

The flat netlist has 28,844 cells and 500,195 um2 at LANES = 2, and 21,925
cells and 407,014 um2 at LANES = 1.

Decision
--------

LANES = 2. Its 28,844 cells lie 7% under the planned 31,000, while one lane
lies 29% under. Two lanes also keep the throughput of 16 cycles a position
that the locked goal states, so the goal needs no change (design review, R14).

Timing
------

With ideal clocks and no buffering the worst paths were:

.. list-table::
   :header-rows: 1

   * - Path
     - Slack (ns)
     - Logic
   * - ``element_lane`` product slot to crossbar merge
     - -0.82
     - select fan-out, a22oi multiplexer, ripple merge adder
   * - ``element_lane`` weight to product
     - -0.77
     - 9 x 8 multiply
   * - ``cal_table`` read data to lane weight
     - -0.57
     -
   * - ``core_registers`` dropped-sample counter
     - -0.40
     - 32-bit ripple increment

Synthesis's own layout estimate met the clock with 0.04 ns to spare. None of
these paths is far off, so no RTL change was made for timing. The larger
misses in plain timing of the netlist came from the unbuffered core reset net
(339 loads), which the layout flow buffers.

Not checked here: hold, and any corner but the slow one.
