R08 release 1.0
===============

A clean clone of 24e0d5e built every level with ``make signoff
SIGNOFF_ARGS="--record -j 12"``, the hand-off views and the project's own checks
included, in 1,892 s, then ran the release bars with their own output folder in
403 s::

    make signoff:       SIGNOFF PASS sagaing_pre: 30 passed; not applicable: frozen, levels, faults, record
    signoff --release:  SIGNOFF PASS sagaing_pre: 31 passed; not applicable: frozen, levels, faults

Nothing is open in signoff/pending. The layout is byte for byte that of R07, so
``--record`` left runs/signoff.csv as R07 wrote it, and the release run's record
check passed against it. The release leaves out the kit's extra DRC rules, as
the command does for a block of over 10,000 cells; the whole runs of R07 and of
this clone ran them and found nothing.

.. list-table::
   :header-rows: 1

   * - Figure
     - R06
     - R07
     - R08, release
   * - Setup slack, func slow (ns)
     - +0.376
     - +0.940
     - +0.940
   * - Setup slack, shift slow (ns)
     - +1.065
     - +1.680
     - +1.680
   * - Hold slack, fast (ns)
     - +0.051
     - +0.062
     - +0.062
   * - Port skew, slow (ns)
     - 0.121
     - 0.068
     - 0.068
   * - IR drop, VDD
     - 0.052%
     - 0.167%
     - 0.167%
   * - Power, workload, typical (mW)
     - 29.14
     - 29.16
     - 29.16
   * - Placed cells
     - 37,178
     - 37,391
     - 37,391
   * - Own checks
     - all pass
     - all pass
     - all pass: idle ratio 6.8%, gated flops 99.7%, start utilization
       53.97%, ``clk_core`` skew 0.252 / 0.194 ns, TopMetal2 0 shapes, strict
       antenna 0 markers, models within 1.9 ps of flat timing, pins agree

Hand-off views (``make views``, committed LEF and Liberty under views/): the LEF
with antenna data and pin-free obstructions, Liberty models at slow and fast,
SPEF of both corners, the routed netlist and the SDC of each mode.

Not run or open: the kit's extra DRC rules in the release run (run in the whole
run); 45 tracks of global-route demand over the reserve at the middle channel
mouth; crosstalk, dynamic drop and signal electromigration, which the
integration notes list as not analysed.
