R05 whole sign-off of the frozen design
=======================================

The whole sign-off command on commit d742509, with the routed layout of R04's
flow after its last rebuild, run with ``--record``. Verdict::

    SIGNOFF PASS sagaing_pre: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The configuration changes after R04 (unread AHB-Lite inputs listed, the reset
crossing of the release synchronizer listed) made structure and crossings pass.
runs/signoff.csv holds the recorded figures. A fresh clone of commit 3e9f14f
then rebuilt the layout from the RTL with ``make final`` (72 s of wall time on
four threads), and a second whole sign-off of that layout gave SIGNOFF PASS with
the same recorded figures, so the signed-off layout is rebuilt from committed
files.

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup slack (ns)
     - Hold slack (ns)
   * - func, slow
     - +0.518
     - +0.182
   * - func, typical
     - +1.919
     - +0.103
   * - func, fast
     - +2.405
     - +0.050
   * - shift, slow
     - +0.525
     - +0.182
   * - shift, fast
     - +4.179
     - +0.050

.. list-table::
   :header-rows: 1

   * - Item
     - Result
   * - Port skew, ``clk_core`` slow
     - 0.096 ns (at most 0.5 with macros), 0 of 358 port registers over
   * - Clock latency, skew (sign-off's figures)
     - 2.231 ns, 0.377 ns
   * - Clock-pin slew, typical
     - 64.5 ps (at most 150)
   * - Router violations, DRC, LVS, antenna
     - 0, clean, clean, 0 nets
   * - Static IR drop
     - 0.053% on VDD, 0.043% on VSS (at most 3%)
   * - Power on the sustained workload, typical
     - 29.00 mW
   * - Placed cells, cell area, utilization
     - 37,245, 665,050 um2, 57.2%
   * - Coverage, mutants
     - 99.7% lines, 99.6% branches; 29 of 30, 19 of 20
   * - Gate-level runs of the bench
     - pass on the synthesized and the final netlist, three random starts and
       all ones

Not judged by the command and checked by the project's own scripts instead:
the idle power ratio (6.9%), the gated-flop share (99.6%), the starting
utilization (54.0%), clock skew and insertion per clock (``clk_core`` 0.293 ns
slow, 0.143 ns fast, from the tree's own arrivals without derates), TopMetal2
(no shape), the scan shift and the reset from unknown.

Not done: the Liberty timing views and the SPEF of the block, and the strict
antenna deck for macro pins.
