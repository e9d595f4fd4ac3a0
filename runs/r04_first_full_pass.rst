R04 first full pass: clock trees, routing and the whole sign-off
================================================================

The design of commit 886e990 (RTL with the line-buffer request stage) taken
through the clock trees, global and detailed routing, fillers, the GDS merge and
the abstract LEF, then through the whole sign-off command in both modes at the
slow, typical and fast corners. Figures are from the sign-off report of that
run.

Clock trees
-----------

The coarse gates are the taps of one ``clk_core`` trunk, which is built over the
taps alone once the subtrees below them exist. Each subtree is padded below its
tap to the latest mean latency. The tree report at the slow corner::

    clk_core   slow  5658 registers  latency 2.000 to 2.321 ns  mean 2.135  skew 0.321
               sample in     283 registers  from the mean -0.093 to -0.023 ns
               pixel out      67 registers  from the mean -0.096 to -0.007 ns
               SRAM u_line_buffer.g_buffer[0].u_memory.u_macro 1.730 ns
    clk_core   fast  5658 registers  latency 0.881 to 1.012 ns  mean 0.937  skew 0.131

The SRAM clock pins are clocked 0.4 to 0.5 ns ahead of the registers around
them, which covers most of their input hold.

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup slack (ns)
     - Hold slack (ns)
   * - func, slow
     - +0.410
     - +0.208
   * - func, typical
     - +1.850
     - +0.116
   * - func, fast
     - +2.348
     - +0.057
   * - shift, slow
     - +1.620
     - +0.204
   * - shift, fast
     - +4.617
     - +0.057

.. list-table::
   :header-rows: 1

   * - Item
     - Result
   * - Port skew, ``clk_core`` slow
     - 0.087 ns (at most 0.5 with macros), 0 of 358 port registers over
   * - Clock-pin slew, typical
     - 54.9 ps (at most 150)
   * - Router violations, opens, shorts
     - 0, 0, 0
   * - Antenna
     - 0 nets
   * - DRC (862 KLayout rules), LVS
     - clean, clean
   * - Static IR drop
     - 0.046% on VDD, 0.043% on VSS (at most 3%)
   * - Power on the sustained workload, typical
     - 29.28 mW
   * - Placed cells, cell area, utilization
     - 38,124, 670,931 um2, 57.4%
   * - Wire length
     - 3.05 m, 329,630 vias

Three checks failed on that run and were mended in the configuration, not in
the design:

* structure: the unused AHB-Lite inputs (``hburst``, ``hprot``, ``hmastlock``
  and ``htrans[0]``) were unread and not listed. They are now listed with their
  reason, since the port takes single-word transfers only.
* crossings: the release synchronizer of the engine reset had no entry of the
  reset kind. It now has one.
* record: the run table had no row yet, which needs a run with ``--record``.

Not checked here: the strict antenna deck for macro pins of the kit notes, and
the hand-off timing views (Liberty) and SPEF, which the flow does not write yet.
