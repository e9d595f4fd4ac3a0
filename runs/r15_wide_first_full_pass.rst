R15 wide-line derivative: first full pass
=========================================

The derivative's first full pass took the frozen RTL (R14) through scan, clock
trees, routing, ECO timing, release 1.4's spare plan and GDS, then through
the whole sign-off and the project's own checks. This record covers the trial
that fixed the clock tree's settings and the run from a clean clone of commit
0100901 with an empty HOME (``make wide-signoff SIGNOFF_ARGS=--record``, then
``make wide-power-lines wide-demand-routed wide-reset-sweep
wide-reset-sweep-fails`` and the ECO stage's SRAM clock advance report), and a
second sign-off at commit 934f252 once the record was written.

Clock skew
----------

The first pass, with the standard grade's tree settings, routed at +0.471 ns
and signed off with 29 of 30 checks, but the own skew check failed::

    FAIL clock skew of clk_core at slow: 0.347 ns, over 0.3 ns
         2.243 ns at the line-buffer enable registers to 2.591 ns at the output FIFO words

Release 1.3 met the same check with an ``sg13g2_buf_2`` driving every leaf
cluster and a pad on each leaf whose registers come over 0.07 ns ahead of the
mean (R11). With those settings the derivative's tree reads 0.242 ns at slow
and 0.108 ns at fast, for 0.065 ns of setup, and the leaf drivers take
1.1 mW off the power. The derivative now uses them.

Stages
------

Setup at slow and hold at fast. Up to detailed routing the scan controls are
left free, so shift paths are timed at the functional clock; the ECO stage and
the spares time both modes on extracted wires::

    stage            cells    util    setup WNS   hold WNS   overflow, DRC, antennas
    placement        35,429   54.4%   -0.167 *    -          -
    clock tree          -     55.8%   +0.332      +0.038     -
    global route        -     56.0%   +0.403      +0.080     0 overflow (H 38 gcells / 44 tracks,
                                                             V 69 / 86 over the reserve, at most 3)
    detailed route   39,222     -     +0.407      +0.072     0 violations, 0 antennas
    ECO                 -       -     +0.406      +0.070     nothing to repair; shift +1.144
    spares           40,878     -     +0.402      +0.071     shift +1.144, 0 violations, 0 antennas

    * ideal clocks; only the 448 line-buffer read captures are short

The SRAM clocks arrive ahead of their capture registers as planned (ECO
database, extracted wires; after OCV on the paths that the two do not share)::

    SRAM               slow, raw   slow, after OCV   fast, raw   fast, after OCV
    line buffers 0-6   0.718-0.766   0.619-0.666     0.277-0.294   0.238-0.255
    calibration          1.156         1.084           0.467         0.438

The spare stage put 84 groups, 1,656 cells and 21,163 um2 beside the units'
registers and moved, resized or removed nothing. Two rules of release 1.4's
plan changed for the derivative (specification, Wide-line derivative, Spare
cells): the read-capture registers are left out of the line-buffer unit's
slack, and the groups keep clear of Metal1 wires only.

Sign-off
--------

The second whole run (``make wide-signoff`` at 934f252, 37 minutes with the
own checks) gave::

    SIGNOFF PASS sagaing_pre_wide: 30 passed; not applicable: frozen, rebuilt, levels, faults

    setup/func/slow     +0.420 ns  u_line_buffer.g_buffer[5].u_memory.u_macro/A_DOUT[15] to captured[15]
    setup/shift/slow    +1.384 ns  rst_core_n to g_bank[2].u_window_bank.u_unit_gate.u_cell/GATE
    hold/func/fast      +0.059 ns  s_axis_tdata[242] to u_sample_input.sample_data[242]
    port_skew clk_core  0.108 ns slow, 0.058 ns typical, 0.038 ns fast; clk_fabric 0.010 ns
    clock slew          94.5 ps worst (typical), 0 of 6358 pins over 150 ps
    drop/VDD            0.119 % (1.42 mV);  drop/VSS 0.182 % (2.19 mV)
    power               25.80 mW on the sustained workload, 100% of pins annotated
    drc                 862 rules, 0 markers; lvs, antenna, routing, electrical clean
    bench 12 of 12 runs, gatesim 24 of 24, coverage 99.734% lines and 99.320% branches,
    mutants 29 of 30 and 19 of 20, goals: 16 cycles a position, die 3.3261e+06 um2

The worst setup path is a line-buffer read capture, which the early SRAM clock
turns from -0.167 ns at placement into +0.420 ns.

The first whole run, with ``--record``, gave the same items and failed only
``record``, on the pending row that the run itself had made stale::

    FAIL  record       0 of 1 items passed
            fail pending/*: nothing fails under the pending row sagaing_pre_wide:record: remove the row
            note: 19 figures were written to runs/signoff.csv, not compared

The row was removed and runs/signoff.csv committed (934f252).

Own checks
----------

``make wide-signoff-own`` on the same layout, every check with its failing
run::

    scan shift           8 chains (895 to 898 flops, and 86), 0 mismatches; chain 3 broken: caught
    four-state reset     RTL and netlist, 1716 samples, 0 unknown control outputs
    gated flops          98.1%; with the line buffers' gates bypassed 84.5%: caught
    starting utilization 54.05% with the 19,846 um2 held for spares; shrunk core 56.37%: caught
    idle ratio           6.1% (1.446 of 23.568 mW); with every unit gate bypassed 19.6%: caught
    clock skew           clk_core 0.243 ns slow, 0.108 ns fast; clk_fabric 0.020 ns; rewired flop: caught
    TopMetal2            0 shapes; two strips 3 um apart: caught
    strict antenna       0 markers; a probe over the rule: caught
    views                func and shift models within 10 ps of flat timing at slow and fast

Power on 1024-pixel lines (``make wide-power-lines``, sign-off's power check
on the whole ``wide_frames`` run): 26.30 mW, of which 1.34 mW in the SRAMs and
5.40 mW in the clock network.

The mutants of the new logic, rerun with the bench that carries design review
W1's writes (``make wide-mutants``, commit 237920b, about 30 minutes at two at a
time): 31 of 31 caught, among them the mutant that checks ``WIDTH``'s bits
[10:0] alone (``width_low_bits_only``, 1 run failed), which the bench without
those writes let through. Eleven equivalent mutants stay out with their
reasons.

The random-start sweep (``make wide-reset-sweep``, design review S29)::

    without the start pulse: 33 of 40 pass (7 fail, 0 without a verdict)
    with it: 40 of 40 pass (0 fail, 0 without a verdict)

and ``make wide-reset-sweep-fails``, with ``s_axis_tready`` on a synchronous
reset, fails all 40 seeds with the pulse.

Global-route demand
-------------------

A fresh global route of every net of the final layout, with the flow's
reserves (``make wide-demand-routed``)::

    Horizontal: 20 gcells over the reserve by 25 tracks, at most 4
    Vertical: 68 gcells over the reserve by 82 tracks, at most 3

No edge is short of tracks. The plan aimed at none over the reserve. The
demand lies at M1E's inner corner and corridor B's east mouth, where the
buses of M1E, M2E and NE meet the read multiplexer (R14). Release 1.5 showed
47 tracks at its middle mouth (R13).

Before and after against release 1.5
------------------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.5 (R13)
     - Release 2.0, first full pass
   * - Die
     - 1913.28 x 1285.20 um, 2,458,948 um2
     - 2227.68 x 1493.10 um, 3,326,149 um2
   * - Cells, standard-cell area
     - 41,934, 731,091 um2
     - 40,878, 726,413 um2
   * - Setup at slow, func and shift
     - +0.880 ns, +2.823 ns
     - +0.420 ns, +1.384 ns
   * - Hold at fast
     - +0.056 ns
     - +0.059 ns
   * - Power, sustained workload
     - 25.33 mW
     - 25.80 mW
   * - Power, 1024-pixel lines (``wide_frames``)
     - not applicable
     - 26.30 mW (1.34 mW in the SRAMs)
   * - Idle ratio
     - 6.9%
     - 6.1% (1.446 of 23.568 mW)
   * - Static drop, VDD and VSS
     - 0.131% VDD
     - 0.119% VDD, 0.182% VSS
   * - Demand over the reserve, fresh route
     - 47 tracks
     - 107 tracks (25 H, 82 V)
   * - Spare cells
     - 1,539 in 75 groups (1,512 left)
     - 1,656 in 84 groups

Released layouts and CI
-----------------------

The derivative added settings to shared scripts (the gate hold in global
placement, the budget's read-capture rule and the spares' layers), each off by
default, and the starting-utilization checks now run for the configurations
that hold it to 54% (the standard grade 53.97%, the grade 54.04%). A clean clone
of commit c417941 rebuilt releases 1.0, 1.1, 1.3 and 1.4 and the grade with the
SHA-256 of runs/layouts.sha256 (``sha256sum -c``: every file OK), and release
1.5 with R13's (DEF 741f42ff..., GDS 1bdc0ce5...), in 6 minutes 27 seconds.
Those releases were not signed off again.

CI from a clean clone of commit 7445e51 with an empty HOME (.ci/run, ``make
ci``) took 15 minutes 17 seconds and ended with exit 0, and again at commit
5b43a8e, with the outline fixed in the flow, 15 minutes 46 seconds, exit 0. The derivative's bench
with coverage and mutants, its reason run and its placement with the
floorplan check, early sign-off and equivalence run beside the other checks.

Not run or not judged
---------------------

- ``--release`` was not run: the derivative has no committed views yet, and
  its release comes with closure.
- Crosstalk, dynamic drop and electromigration were not analysed.
- Sign-off's DRC leaves out density, and reads the SRAMs as black boxes.
- Idle power with 1024-pixel lines was not measured; the idle ratio is a
  figure of the sustained workload.
