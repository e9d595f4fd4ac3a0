R11 release 1.3
===============

Release 1.3 carries the function of release 1.1 at 140 MHz on release 1.1's
outline, ports, pins and pin order, with the goal of at least 10% less power in
the sustained workload (26.25 mW, the specification's limit) and no more idle
standard-cell power than release 1.1's 1.66 mW. This record covers the baseline
split, the layout attempts on release 1.1's RTL, the RTL change, the attempts on
the new RTL, and the sign-off of all four configurations from a clean clone.

Baseline
--------

Sign-off's power of release 1.1's routed layout (R09) is 29.17 mW at typical
over the whole workload run: 20.13 mW internal, 9.04 mW switching, 0.01 mW
leakage, or 5.93 mW clock network, 12.80 mW sequential, 6.96 mW combinational
and 3.48 mW in the SRAMs. ``scripts/power_split.py`` sums power/instances.tsv by
unit and by kind, and the specification (Power recovery, Where the power goes)
gives the tables. The largest items::

    flops                 12.80 mW, of it 8.25 mW at their clock pins (43.0 fJ a cycle)
    clock network          5.93 mW (leaf buffers 3.33, other tree buffers 1.55)
    logic                  4.72 mW
    calibration SRAM       2.42 mW (26 pJ a read, one read a cycle while busy)
    repair buffers         2.02 mW
    line-buffer SRAMs      1.06 mW

In idle the own check reads 1.66 mW of standard cells (0.42 sequential, 0.62
combinational, 0.62 clock).

The clock, with the flops' clock pins, is half of the power. The flops that are
clocked while their value stays are in the sample input (position counters and
frame size, about 0.5 mW) and the calibration table (its write-data register,
0.2 mW); the others load new data in most clocked cycles. The calibration SRAM
is read again for the same 16 words by 15 of every 16 positions.

Attempts
--------

Each attempt is a full layout from synthesis on the release's pins, with
sign-off's power (``signoff run signoff/sagaing_pre_lp.toml --only power``, the
whole workload at typical), the routed setup slack at slow and hold slack at
fast in the flow's timing, and the routed ``clk_core`` skew at slow from the
flow's clock report. Idle is the own check's standard-cell power in the idle
window, where it was run on that layout; R1 alone rose above release 1.1's
1.66 mW, and the gates of R2 brought it back. Every run repeats exactly: P0 and
R1, built again later from the committed scripts, gave the same power to the
microwatt.
A fresh layout of release 1.1's RTL with the standard settings (P0) is the
reference for the layout attempts; it draws 0.20 mW less than release 1.1's ECO
layout. Each setting is a ``LOW_POWER_TRY`` away from the release's make
include.

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 8 8 8 8 19

   * - Run
     - Change
     - Power (mW)
     - Idle (mW)
     - Setup (ns)
     - Hold (ns)
     - Skew (ns)
     - Outcome
   * - P0
     - Release 1.1's RTL, standard settings, release 1.1's pins
     - 28.97
     - 1.45
     - +0.644
     - +0.065
     - 0.219
     - reference
   * - P1
     - Synthesis without its 5% margin (``SYNTH_DERATE=0``)
     - 29.49
     - not run
     - +0.714
     - +0.064
     - 0.221
     - more repair buffers; dropped
   * - P2
     - Power recovery of the repairs on paths with slack (``RECOVER_POWER=100``)
     - 28.98
     - not run
     - +0.387
     - +0.065
     - 0.226
     - slack spent, no power; dropped
   * - P3
     - Trees of ``sg13g2_buf_1``, ``_2`` and ``_4`` only (``CTS_BUFFERS``)
     - 28.65
     - not run
     - +0.440
     - +0.061
     - 0.382
     - skew over 0.3 ns
   * - P4
     - P3 with ``sg13g2_buf_1`` pads, or with ``sg13g2_buf_1`` and ``_2`` only
     - 28.59, 28.37
     - not run
     - +0.621, +0.709
     - +0.061, +0.064
     - 0.385, 0.352
     - skew over 0.3 ns
   * - P4b
     - P3 and P4 with a skew limit of 0.1 ns on the tree builder
       (``CTS_FIRST_TREE_OPTIONS=-max_skew 0.1``)
     - 29.60, 28.89, 28.87
     - not run
     - +0.605, +0.341, +0.531
     - not read
     - 0.310, 0.382, 0.333
     - skew over 0.3 ns
   * - P5
     - P3 with leaf clusters of 50 um at most
     - 29.24
     - not run
     - +0.623
     - +0.037
     - 0.338
     - more leaves, more power
   * - P6
     - Leaf clusters driven by ``sg13g2_buf_2`` (``CTS_LEAF_BUFFER``)
     - 28.35
     - 1.44
     - +0.925
     - +0.057
     - 0.252
     - kept
   * - P7
     - Leaf clusters driven by ``sg13g2_buf_4``
     - 28.70
     - not run
     - +0.638
     - not read
     - 0.216
     - less gain than P6
   * - R1
     - The calibration word cache and the write-data gate (RTL)
     - 27.18
     - 1.67
     - +0.596
     - +0.063
     - 0.224
     - SRAM 3.48 to 1.08 mW; kept
   * - R2
     - R1 and the gates of the position counters and frame size (RTL)
     - 26.23
     - 1.63
     - +0.670
     - +0.062
     - 0.269
     - sample input 1.59 to 1.00 mW; kept
   * - C1
     - R2 with P6
     - 25.44
     - not run
     - +0.699
     - +0.057
     - 0.354
     - skew over 0.3 ns
   * - C2
     - R2 with ``sg13g2_buf_4`` leaves, or ``sg13g2_buf_2`` and ``_4``
     - 26.05, 26.11
     - not run
     - +0.745, +0.723
     - +0.060, +0.060
     - 0.239, 0.245
     - little margin on the goal
   * - C3
     - C1 again on the global routes (``CTS_REPAD_ON_ROUTES``), or with leaf
       clusters of 80 um, or untimed global placement
     - 25.42, 25.61, 26.27
     - not run
     - +0.676, +0.644, +0.925
     - +0.057 to +0.059
     - 0.361, 0.337, 0.246
     - skew or power
   * - C3b
     - C1 with the router's evening pass of the trees after padding (a hook
       of the trial, not kept in the flow)
     - 25.36
     - not run
     - +0.593
     - not read
     - 0.356
     - no cell changed; dropped
   * - C4
     - C1 with the router's setting that gives spare slack to power
       (``TOOL_SETTINGS=tools/spend_slack.tcl``), alone and with clusters of
       six or of 60 um
     - 25.67, 25.77, 25.77
     - not run
     - +0.425, +0.357, +0.317
     - +0.058 to +0.059
     - 0.281, 0.313, 0.288
     - no power gained; dropped
   * - C5
     - C1 with a pad on each leaf net whose registers come over 0.09 ns ahead
       of the mean (``CTS_PAD_EARLY_LEAVES``)
     - 25.45
     - 1.60
     - +0.628
     - +0.056
     - 0.284
     - skew under the limit
   * - C6
     - C5 at 0.07 ns
     - 25.50
     - 1.61
     - +0.524
     - +0.057
     - 0.247
     - kept
   * - F
     - C6 with the reset fix of the design review (S11)
     - 25.31
     - 1.59
     - +0.761
     - +0.056
     - 0.243
     - release 1.3

The rows of P3 to P5 and C1 show the same cause. A tree of small buffers is
cheaper but slower, and its spread grows with it: the earliest registers at
slow were always a few small groups close to a unit's gate (the crossbar's
``bank_valid`` and the lanes' ``decode_valid``), and the latest the
accumulators of one bank, 0.35 ns apart after routing where the tree report at
placement had said 0.26 ns. A skew limit on the tree builder (P4b) left the routed skew at 0.31 to
0.38 ns, the router's evening pass after the tree (C3b) changed no cell, and
padding the subtrees again on the global routes (C3) moved only the means of
the taps. Padding the leaf nets of
the early tail (18 pads in the release) lifts those groups and keeps the cheap
leaves. P6 alone gave 0.62 mW on release 1.1's RTL; on top of the RTL change
it gives about 0.8 mW, with the pads.

Timing-driven global placement adds about 10% of the cell area in buffers, but
untimed placement (C3) cost more in wire than the buffers save. Neither the
router's power recovery (P2) nor its setting that gives spare slack to power
(C4) reduced power: both spent slack without reducing the cells that switch.
Glitch power, which sign-off leaves out, was not a target.

RTL change
----------

The table of R1 and R2 is where the RTL change comes from: the calibration
SRAM's reads and the sample input's counters are power that no layout setting
reaches. The change is eco/release_1_3.patch on top of release 1.1's patched
RTL, in ``cal_table`` and ``sample_input`` only, and the specification (Power
recovery, RTL changes) describes it. In the workload 61,440 of 65,536 lane reads
hit, and the SRAM is enabled 4,352 times against 65,792 in release 1.1.

* ``make lp-proof``: the new ``cal_table`` against release 1.1's, from reset,
  one task per bit of the lanes' word: 32 of 32 pass in about 2 minutes at four
  at a time. With the clear of the valid bits on table writes removed, bit 0
  fails at step 10.
* ``make lp-equiv-1-1``: the release's RTL with release 1.1's ``cal_table``,
  synthesized, against release 1.1's netlist from a reset of both clocks on,
  ``scan_en`` held low: EQUIVALENT.
* The shadow check in ``cal_table`` (simulation only) fires in the
  ``table_rewrite`` run with the clear removed.
* The locked bench passes unchanged. Sign-off's mutants left one functional
  survivor in the cache (a tag bit of word 6 stuck at 0), which only a frame
  ended early in zone 8 reaches. The cache bench (tests/cache) runs that case
  and catches it, as ``[[extra_bench]]``, which counts outside the release runs
  only.
* The design review (doc/design_review.rst, Release 1.3) found two faults. S11:
  the new gates of the position counters and of the valid bits did not open in
  reset, so from random start values with the reset held from time zero the
  counters and valid bits kept random values. The first sign-off run of C6 failed
  the bench's ``workload``, ``backpressure`` and ``marks`` runs that way::

      fail run/test=workload,seed=1: BENCH FAIL: 2 errors in test workload, after:
      ERROR workload at 74188.170 ns [busy]: frame 1 row 0 columns 0,1:
      expected 368773,571661 (tdata=0008b90d0005a085), got 368773,541757

  Both enables now take ``~rst_n``, which gave F. S12: the 653 flops of the
  cache raise the starting utilization on the frozen outline to 55.77%, which
  the release reports and does not hold to 54%.

Sign-off
--------

A clean clone of f58fa6c ran ``make signoff SIGNOFF_ARGS=--record`` in
130 minutes, EXIT 0. It built and signed off release 1.0, release
1.1, the 160 MHz grade and release 1.3, each with the project's own checks, and
for release 1.3 also ran the cache proof and the equivalence with release 1.1.
The four release runs followed side by side::

    release 1.0, make signoff:  SIGNOFF PASS sagaing_pre: 30 passed; not applicable: frozen, levels, faults, record
    release 1.1, make signoff:  SIGNOFF PASS sagaing_pre_eco: 31 passed; not applicable: levels, faults, record
    grade, make signoff:        SIGNOFF PASS sagaing_pre_160: 31 passed; not applicable: levels, faults, record
    release 1.3, make signoff:  SIGNOFF PASS sagaing_pre_lp: 31 passed; not applicable: levels, faults, record
    release 1.3, cache proof:   cache proof: 32 of 32 bit tasks passed
    release 1.3, lp-equiv-1-1:  Verdict: EQUIVALENT (exit 0) ... mode reset, with registers free
    release 1.0, --release:     SIGNOFF PASS sagaing_pre: 31 passed; not applicable: frozen, levels, faults
    release 1.1, --release:     SIGNOFF PASS sagaing_pre_eco: 32 passed; not applicable: levels, faults
    grade, --release:           SIGNOFF PASS sagaing_pre_160: 32 passed; not applicable: levels, faults
    release 1.3, --release:     SIGNOFF PASS sagaing_pre_lp: 32 passed; not applicable: levels, faults

Release 1.0 rebuilt with R08's SHA-256 (DEF f037b6e6..., GDS 077177d3...), release
1.1's DEF has R09's (fadee33a...), and the grade's DEF and GDS equal R10's
(DEF a065bd2ac2a4088d4cbb314cb017a0cc73bf6e3a23a39e3b4e6d5560451757ed,
GDS 4c0e3ba7e34cfafc62efabe8fcdd72d06c267be83d8633cbbf8f4e568e232fb3). ``--record`` renewed runs/signoff.csv: the rows of release 1.3
are new, and those of the other three are unchanged. Release 1.3's layout is
the one built in the working tree before the run, byte for byte (DEF
838ff82cc0c985b23f1e69d63d1654655fd537bf6cfaf921a0aadbdaf5e98dba, GDS
027968678efa8b00e897e486b721bb27bc3e5e26ba9e742c20a1c934d32851f6).

.. list-table::
   :header-rows: 1

   * - Figure
     - R09, release 1.1
     - R11, release 1.3
   * - Power, workload at typical (mW)
     - 29.17
     - 25.31
   * - Clock network, sequential, combinational, SRAMs (mW)
     - 5.93, 12.80, 6.96, 3.48
     - 4.99, 12.23, 7.01, 1.08
   * - Internal, switching, leakage (mW)
     - 20.13, 9.04, 0.01
     - 16.22, 9.09, 0.01
   * - Standard cells, busy and idle window (mW)
     - 24.52, 1.66
     - 23.13, 1.59
   * - Idle ratio
     - 6.8%
     - 6.9%
   * - Setup slack, func and shift at slow (ns)
     - +0.940, +1.680
     - +0.883, +2.395
   * - Hold slack at fast (ns)
     - +0.062
     - +0.056
   * - ``clk_core`` skew, slow and fast (own check, ns)
     - 0.252, 0.194
     - 0.229, 0.125
   * - Port skew (ns)
     - 0.068
     - 0.086
   * - IR drop, VDD
     - 0.167%
     - 0.131%
   * - Placed cells, logic cells at synthesis
     - 37,495, 26,092
     - 40,395, 27,223
   * - Standard-cell area (um2), starting utilization
     - 664,528, 53.97%
     - 711,245, 55.77%
   * - Global route over the reserve (tracks)
     - 45
     - 72 (14 horizontal, 58 vertical)
   * - Router violations, DRC
     - 0, 0
     - 0, 0

CI now also runs the release's bench with coverage and mutants, its placement
with checks and early sign-off, its equivalence with synthesis and with release
1.1. A local clean clone of 4321e91 with an empty HOME ran ``.ci/run`` in
11 min 13 s, EXIT 0. The cache proof runs in ``make signoff`` only.

The worst path at slow is the accumulate loop,
``g_bank[0].u_window_bank.g_port[1].port_value[1]`` to
``g_bank[0].u_window_bank.g_entry[15].value[30]``, +0.883 ns at sign-off.

The own checks on release 1.3's layout all passed, each twin failing on its
planted fault: idle ratio 6.9% (1.59 of 23.13 mW), gated flops 99.7% (6,309 of
6,329), ``clk_core`` skew 0.229 ns at slow and 0.125 ns at fast, nothing on
TopMetal2, 0 strict antenna markers, scan shift through all eight chains with 0
mismatches, no unknown control output after reset (1,716 samples), and the
Liberty models within 1.5 ps of flat timing in functional mode and 4.8 ps in
shift mode, the bounds of ``rst_core_n`` and of the functional scan ports
included. The starting utilization is reported as 55.77%.

Not run or open: the kit's extra DRC rules in the release runs, which the
command leaves out for a block of over 10,000 cells (the whole runs ran them and
found nothing); the 72 tracks of global-route demand over the reserve;
crosstalk, dynamic drop and signal electromigration; the cache's gain on
workloads other than the testbench's. The idle figures of several attempts were
not measured (the table says which). In the whole run the mutants were 29 of 30
and 19 of 20, with the cache bench; in the release run, where an extra bench
does not count, the cache survivor counts again (28 of 30, bar 26). The other
survivors are release 1.1's (``mask_high`` of one line buffer, and
``load_column`` never reset).
