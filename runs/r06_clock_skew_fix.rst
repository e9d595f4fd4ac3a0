R06 clock-skew fix and the whole sign-off again
===============================================

The project's own clock check read 0.326 ns of ``clk_core`` skew at the slow
corner on the layout of R05, over its bound of 0.3 ns. The padding that brings
every subtree below a trunk tap to the same mean latency ran before the SRAM
branches were built, so the buffer that each SRAM branch adds below the
line-buffer and table gates was not counted. The padding now follows the SRAM
branches. One net also ended at 301.7 fF against its 300 fF limit at the slow
corner, so repair now keeps 15% of each load limit.

A fresh clone rebuilt the layout with ``make final`` in 82 s, byte for byte
equal to the layout signed off below. The whole sign-off passed again, with
the record check passing against runs/signoff.csv::

    SIGNOFF PASS sagaing_pre: 30 passed; not applicable: frozen, rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - Figure
     - R05
     - R06
   * - Own check, ``clk_core`` skew slow / fast (ns)
     - 0.326 / not run on this layout
     - 0.267 / 0.153
   * - Setup slack, func slow (ns)
     - +0.518
     - +0.376
   * - Setup slack, shift slow (ns)
     - +0.525
     - +1.065
   * - Hold slack, fast (ns)
     - +0.050
     - +0.051
   * - Port skew, slow (ns)
     - 0.096
     - 0.121
   * - IR drop, VDD
     - 0.053%
     - 0.052%
   * - Power, workload, typical (mW)
     - 29.00
     - 29.14
   * - Placed cells, cell area (um2)
     - 37,245, 665,050
     - 37,178, 665,212
   * - Idle against busy standard-cell power
     - 6.9% (earlier layout)
     - 6.7% (1.97 of 29.23 mW)

The worst setup path is now the clock-gating check of the line-buffer coarse
gate, the cost of placing coarse gates at the trunk taps. DRC, LVS, routing and
antenna stay clean. Global route reported demand above the reserved capacity at
the channel mouths (2,569 horizontal tracks on 772 gcell edges, tightest 127%
at (1037, 605) um) and detailed routing still finished with no violation; the
channel mouths remain the crowded place of the floorplan.
