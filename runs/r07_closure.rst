R07 closure: channel mouths, ECO stage, exact bounds and a new sign-off
=======================================================================

R06 passed the whole sign-off, but global routing saw demand above its reserved
capacity at every line-buffer channel mouth, the flow had no stage that repairs
on the routed wires, the asynchronous bounds read about 2.2 ns tighter than they
were written, and the strict antenna deck had not been run. This run closes
those and signs off again from a clean clone of 5803dd1::

    SIGNOFF PASS sagaing_pre: 30 passed; not applicable: frozen, levels, faults, record

``make signoff SIGNOFF_ARGS="--record -j 12"`` took 1,653 s from the clone,
``make signoff-own`` included, and renewed runs/signoff.csv. A first clean run at
60972e0 failed only ``rebuilt``, because the committed views came from a working
build of older scripts; the views of the clean layout were committed (5803dd1)
and the run repeated. Its layout equals, byte for byte, a second build from the
same scripts.

Channel mouths
--------------

Everything that leaves a channel runs west through its mouth, because Metal3 is
blocked over the SRAMs. On R06's routed layout 369 nets crossed the middle
mouth, in 70 um between the halos, where global routing leaves about 3.2
horizontal tracks a micron (half of Metal3 and 85% of Metal5). Most were the two
SRAMs' own read data, write data and addresses; the rest were their buffers, the
shared write data on its way between channels and the pixel stream. The cure was
the floorplan:

* channels of 150, 170 and 150 um in place of 90 um, the middle one wider
  because it also carries the pixel stream's nets;
* the column's west face on a 7.2 um gcell line, so that no gcell at a mouth is
  cut by an SRAM edge;
* rail stacks of two cuts under the TopMetal1 straps. The ten-cut stacks, as
  wide as the strap, had cut the vertical capacity of each strap's gcell column
  from 17 to 7 tracks, and the routes that leave a mouth turn north and south
  there;
* placement density 0.59 in place of 0.62.

.. list-table::
   :header-rows: 1

   * - Global route, after repair
     - R06
     - 150 um each, ten-cut stacks
     - 150/170/150 um, two-cut stacks, on the grid, density 0.59 (R07)
   * - Horizontal edges over the reserve, tracks, worst
     - 772, 2,569, 11
     - 71, 99, 4
     - 6, 7, 2
   * - Vertical edges over the reserve, tracks, worst
     - 221, 398, 13
     - 85, 102, 3
     - 30, 38, 3

.. image:: images/r07_congestion_before.png
   :width: 380

.. image:: images/r07_congestion_after.png
   :width: 380

Gcells over their reserve in R06 (above) and R07 (below): red horizontal, blue
vertical, yellow both, SRAMs grey. Pictures from flow/congestion_map.py.

The layer reserves stayed as they were. Three other changes made things worse
and were dropped: reserves cut to the upper layers' value in the SRAM halos, a
20 um halo on the column's west face, and placement that judged congestion with
the global router. What is left, 45 tracks on 36 edges, lies at the two corners
of the middle mouth where the routes turn along the column. It stays open;
detailed routing is clean.

ECO stage
---------

flow/eco.tcl now runs between detailed routing and the final views. A timing
session (flow/eco_timing.tcl) extracts the routed wires with the platform's rules,
writes the slow and fast SPEF with the capacitance scaled by 1.12 and 0.88 as
sign-off scales it, and times func (test controls free) and shift. The ECO
session then repairs with legal placement changes and an incremental route, and
checks the route, antennas, placement, supplies and port buffers. Its own report,
with the SRAM input hold margin of the earlier stages::

    before func  fast  setup WNS   2.374 TNS     0.000 (0)  hold WNS   0.050 TNS     0.000 (0)
    repair: hold at fast
    repair: 261 cells added or resized
    router violations: 0
    antenna violations: 0
    after  func  fast  setup WNS   2.374 TNS     0.000 (0)  hold WNS   0.061 TNS     0.000 (0)

.. list-table::
   :header-rows: 1

   * - Slack (ns)
     - ECO stage, before
     - ECO stage, after
     - Sign-off
   * - func setup, slow
     - 0.929
     - 0.929
     - 0.940
   * - func hold, slow
     - 0.181
     - 0.220
     - 0.229
   * - func setup, fast
     - 2.374
     - 2.374
     - 2.371
   * - func hold, fast
     - 0.050
     - 0.061
     - 0.062
   * - shift setup, slow
     - 1.622
     - 1.620
     - 1.680
   * - shift hold, fast
     - 0.050
     - 0.061
     - 0.062
   * - slew, capacitance, fanout violations
     - 0, 0, 0
     - 0, 0, 0
     - 0

One difference is over 25 ps. The worst shift setup path is the bound of
``rst_core_n`` through the test bypass into 30 reset buffers, which the router's
timer reads 59 ps slower than sign-off (5.157 ns against 5.098 ns of arrival,
about 2 ps a stage; the required time is the same). On the layout of the first
working build the func setup path also differed by 49 ps: there the router read
the clock paths 49 ps faster on both ends and the data path 52 ps faster, most
of it in the slew that a long, heavily loaded net delivers to its far pin. The
stage keeps no margin for this; its setup readings run up to 1% of the path
optimistic against sign-off.

Forced with a hold margin of 0.06 ns on another build, the stage added or
resized 815 cells and routed them with no violation, which exercises its repair
and routing path.

Asynchronous bounds
-------------------

``rst_core_n``, the functional scan ports and, during layout, ``scan_en`` and
``test_mode`` take their input delay against the ideal clock edge. The bound of
7.0 ns then counts from the port. Before, with the delay at the mean clock
arrival, the same path started 2.41 ns late::

    before   0.000    2.410 ^ input external delay      after   0.000    0.000 ^ input external delay
                      3.065   data arrival time                           0.655   data arrival time
             7.000    7.000   max_delay                          7.000    7.000   max_delay
                      3.581   slack (MET)                                 5.991   slack (MET)

(``rst_core_n`` to the register port's reset synchronizer, slow corner, R06
layout.) The output bounds and the bounds between the clocks already counted
from the launching register, since ``-ignore_clock_latency`` drops the launch
latency (``xfer_wdata`` to ``command_data``: 0.502 ns of arrival against 7.0).

Other items
-----------

* Strict antenna deck (``make strict-antenna``): 0 markers on the final GDS, as
  on R06's. A lone inverter with 111 um2 of Metal2 on its input gives a ratio of
  459 and fails the check.
* The own idle-power and clock checks run in the router: idle ratio 6.8% (1.66
  of 24.50 mW), ``clk_core`` skew 0.252 ns slow and 0.194 ns fast, insertion
  2.287 and 1.104 ns. OpenROAD, which gave R06's 6.7%, counts the flops'
  unconditional clock-pin energy on top of the conditional tables.
* The two surviving mutants are argued in the specification, with their
  premises under bench checks that fail on broken copies of the RTL.
* IR drop rose from 0.052% to 0.167% on VDD with the two-cut stacks, against
  the block's 1% share of the 3%.

.. list-table::
   :header-rows: 1

   * - Figure
     - R06
     - R07
   * - Setup slack, func slow (ns)
     - +0.376
     - +0.940
   * - Setup slack, shift slow (ns)
     - +1.065
     - +1.680
   * - Hold slack, fast (ns)
     - +0.051
     - +0.062
   * - Port skew, slow (ns)
     - 0.121
     - 0.068
   * - Clock skew, sign-off figure (ns)
     - 0.310
     - 0.279
   * - IR drop, VDD
     - 0.052%
     - 0.167%
   * - Power, workload, typical (mW)
     - 29.14
     - 29.16
   * - Placed cells, cell area (um2)
     - 37,178, 665,212
     - 37,391, 663,631
   * - Global route over the reserve (tracks)
     - 2,967
     - 45
   * - Idle against busy power, own check
     - 6.7% (OpenROAD)
     - 6.8% (router)

Not done or not checked: the global-route overflow is not zero; the excepted
endpoints of sign-off's record went from 1,114 to 1,116 with the same 20
exceptions, which was not traced further; the ECO stage's shift setup reads
59 ps optimistic against sign-off.
