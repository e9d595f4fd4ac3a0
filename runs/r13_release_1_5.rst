R13 release 1.5
===============

Release 1.5 is a functional change made in metal alone on release 1.4: two
sticky flags in ``ERRORS`` and ``ID`` version 2, mapped onto 27 of release
1.4's spare cells by a scripted stage that moves pins between nets and routes
only the touched nets. This record covers the attempts that shaped the fix, the
review, and the run from a clean clone of commit 1907d69 that built every
release, compared releases 1.0 to 1.3 and the grade with their recorded SHA-256,
and signed off releases 1.4 and 1.5.

Attempts
--------

The first cut of the edit list (23 spares) routed clean and met timing, but
sign-off's run with ``--only frozen,equiv,timing,goals`` failed on two items::

    ERROR equiv        5 of 6 items passed, 536 s
            error registers: 9 of 6333 registers' next states are undecided:
            g_lane[0].u_element_lane.product_value[25], ... and 4 more
    FAIL  goals        3 of 8 items passed
            fail cells_added: 1 (at most 0)

- Equivalence. Synthesis of the patched RTL builds the lanes' multipliers
  differently from release 1.3's synthesis, which release 1.4's layout keeps,
  and sign-off's ``equiv`` leaves nine product bits undecided. A metal fix has
  no synthesis of its own, so ``[files] synth`` is now the layout's own netlist
  (release 1.4's with pins moved), ``rtl`` holds the layout to the patched RTL
  (65 lane product points on random cycles, as for release 1.4), and ``make
  metal-equiv`` proves the patched RTL equal to the layout's netlist in full,
  and the resynthesised netlist equal to it register by register. Release
  1.4's RTL against release 1.5's layout must fail that proof, and does
  (``make metal-equiv-fails``).
- Cells added. Bit 5's read path took its constant one from the group's
  ``sg13g2_tiehi``. A tie-high spare drives nothing in release 1.4 and has no
  net there, so sign-off's netlist leaves it out and counts it as added once it
  gets one. The read path now uses an inverter and a NAND instead, and no
  tie-high cell is used.

Two legs between the groups ran over 200 um (the read decode to ``sample1``,
269 um, and bit 5's next read state to ``xfer_rdata[5]``, 208 um); each is now
driven through a buffer of its group.

Review
------

A fresh review of the first cut found six faults (design review, S24 to S29).
Two changed the fix:

- Bit 5 read ``admit_ok`` of the present cycle and missed a hold-off of one or
  two cycles that began at a last pair. The condition now takes the ready
  prediction's own case, a frame open with the sample register empty or issuing
  the last pair of a position that is not the frame's last, mapped on four more
  spares of ``sample1`` (the held-register next state and the frame-end decode
  stand in for ``consume`` and ``frame_end``).
- Bit 4, behind the answer gate, kept a random start value in simulation while
  reset was held from time zero. It now runs on the acknowledge register's free
  ``clk_core`` leaf with a MUX2 hold on the answer gate's enable.

Both changes are proved equal to the patched RTL like the rest.

The metal stage
---------------

The stage's report of the final edit list::

    pins moved: 95
    nets routed: 61
    cells changed: 0
    chain inserts: 2
      spare_regport0_flop_1 after u_core_registers.xfer_rdata[4]$_DFF_P_
      spare_sample1_flop_0 after u_core_registers.table_request$_DFF_PP0_
    router violations: 0
    antenna violations: 0

The inventory after the fix (``make metal-spares``; columns flop, gate, inv,
nand2, nand3, nor2, aoi21, oai21, mux2, xor2, xnor2, buf, tielo, tiehi,
total)::

    regport0   used      1     0     3     1     3     1     1     0     1     0     0     1     0     0     12
               left      1     1     1     2     0     2     1     2     0     1     1     1     1     1     15
    sample1    used      1     0     4     3     3     0     1     2     0     0     0     1     0     0     15
               left      1     1     0     0     0     3     1     0     1     1     1     1     1     1     12
    total      left     94    21   239   167   111   170    94    94   128    75    75    94    75    75   1512
    PASS spare inventory: 27 of 1539 spares used, 1512 left

The layer-by-layer comparison with release 1.4's GDS (``make metal-layers``;
shapes of the top cell, and shapes in via cells placed or removed)::

    layer    name                   added removed via added via removed  allowed
      8/0    Metal1.drawing             0       0        52          26  yes
     10/0    Metal2.drawing           255     217       227         137  yes
     19/0    Via1.drawing               0       0        52          26  yes
     29/0    Via2.drawing               0       0       175         111  yes
     30/0    Metal3.drawing           232     135       286         155  yes
     49/0    Via3.drawing               0       0       111          44  yes
     50/0    Metal4.drawing           137      75       182          88  yes
     66/0    Via4.drawing               0       0        71          44  yes
     67/0    Metal5.drawing            71      53        71          44  yes
    instances of other cells added or removed: 0

Nine layers differ, Metal1 to Metal5 and Via1 to Via4; every other layer and
every cell instance is release 1.4's. The comparison fails on an Activ shape
added in the top cell, on a spare moved by one site and on a GDS cut short.

Timing at the new registers
---------------------------

``make metal-slack`` on the sign-off run's parasitics (the router's timer,
without sign-off's derates; hold is the same in both modes)::

    leaf clknet_leaf_5_clock_free13884 of spare_regport0_flop_1
    leaf clknet_leaf_3_clock_free13884 of spare_sample1_flop_0
    mode func
    pin                                                          setup      hold
    spare_regport0_flop_1/D                                      2.612     0.315
    spare_regport0_flop_1/SCD                                    5.995     0.153
    spare_sample1_flop_0/D                                       2.662     0.162
    spare_sample1_flop_0/SCD                                     5.973     0.243
    u_core_registers.state[0]$_DFF_PP0_/SCD                      6.064     0.124
    u_core_registers.xfer_rdata[5]$_DFF_P_/D                     3.258     0.304
    u_core_registers.xfer_rdata[9]$_DFF_P_/SCD                   5.894     0.158

The worst hold among the sinks of the two leaves that gained a flag is 0.124 ns
(``state[0]`` at its scan input), and ``state[0]`` lost 13 ps at D to the
longer leaf (0.281 to 0.268 ns). The new registers keep 2.61 ns of setup slack
or more.

Release run
-----------

``make signoff SIGNOFF_ARGS=--record`` in a clean clone of 1907d69 with an empty
build folder stopped after the layouts of releases 1.0 to 1.3 were built: the
hash list named release 1.4's layout, which was not built yet. Those four
layouts had kept their SHA-256. Commit 9bc9f82 builds release 1.4 first; the
clone was brought to it by ``git pull`` with its build folder kept, and the
same command then took 80 minutes and ended with exit 0::

    build/flow/final/sagaing_pre.def: OK
    build/flow/final/sagaing_pre.gds: OK
    build/eco/final/sagaing_pre.def: OK
    build/eco/final/sagaing_pre.gds: OK
    build/grade/flow/final/sagaing_pre.def: OK
    build/grade/flow/final/sagaing_pre.gds: OK
    build/release_1_3/flow/final/sagaing_pre.def: OK
    build/release_1_3/flow/final/sagaing_pre.gds: OK
    build/release_1_4/final/sagaing_pre.def: OK
    build/release_1_4/final/sagaing_pre.gds: OK
    SIGNOFF PASS sagaing_pre_spare: 31 passed; not applicable: levels, faults, record
    PASS spare cells
    SIGNOFF PASS sagaing_pre_metal: 31 passed; not applicable: levels, faults, record

This run signed off releases 1.4 and 1.5 alone. Releases 1.0, 1.1 and 1.3 and
the 160 MHz grade were rebuilt and compared with the SHA-256 of the runs that
signed them off (runs/layouts.sha256; R08 to R12), and were not signed off
again. Every own check of releases 1.4 and 1.5 passed, and each planted fault
failed as it must, among them the new ones of release 1.5::

    CHECK base layers: cell spare_regport0_buf_0 changed
    CHECK fanout: u_core_registers.select_errors has 8 loads, at most 7
    FAIL layer 1/0 (Activ.drawing) differs: 1 shapes added, 0 removed
    FAIL expected use: spare_regport0_aoi21_0 is used and not listed
    FAIL spare use: spare_window12_flop_0 has CLK on clknet_leaf_6__00509_ but its output is open
    Verdict: NOT-EQUIVALENT (exit 1)          (release 1.4's RTL against release 1.5's layout)
    fail power_mw/max: 29.174 (at most 25.37) (release 1.1's layout)
    FAIL idle power 1.598 mW is over 1.0 mW

The proofs of the patched RTL and of its synthesis against the layout's
netlist (``make metal-equiv``) both ended EQUIVALENT. The reason run and the
mutants of the new logic (``make metal-reason``, ``make -j2 metal-mutants``)::

    ERROR registers at 541.540 ns [reset values]: ID reads 50520102, expected 0x505202 in bits 31:8
    ERROR registers at 1840.240 ns [error response flag]: read of ERRORS: expected 00000010 (bits 0-5), got 00000000
    ERROR backpressure at 188027.560 ns [output stall flag]: read of ERRORS: expected 00000020 (bits 0-5), got 00000000
    PASS  bench        16 of 16 items passed      (release 1.5's RTL)

    18 of 18 mutants caught, among them:
    stall_missed_at_last_pair: ERROR backpressure [room regained at a last pair]: expected 00000020, got 00000000
    stall_lost_to_clear:       Assertion failed in ...u_core_registers.stall_wins_check
    id_version_1:              ID reads 50520102, expected 0x505202 in bits 31:8

Three mutants of the held-beat case (without its padding term, its frame-mark
term or its line-mark term) are left out as equivalent from reset: while
padding runs the held beat is the marked beat that started it, and outside
padding a marked beat is held only in the cycle after its accept, with
``admit_ok`` still high. Monitors for the three cases in a scratch copy of the
RTL never fired in the twelve runs, which had 1,166 cycles of padding waiting
for room; this is an argument and a simulation, not a proof.

The release bars, each run in the same clone once its layout was built::

    SIGNOFF PASS sagaing_pre_spare: 32 passed; not applicable: levels, faults
    SIGNOFF PASS sagaing_pre_metal: 32 passed; not applicable: levels, faults

The first ``--release`` run of release 1.5 started before the recording run had
written its row, and its record check failed ("runs/signoff.csv has no row for
sagaing_pre_metal"); the run above followed the recording. At a release the
extra cache bench does not count, so sign-off's own mutants read 28 of 30 (bar
26) for both releases, 29 of 30 with it.

Release 1.5's layout, byte for byte the same in the working tree and the clean
clone:

.. list-table::
   :header-rows: 1

   * - Layout
     - DEF
     - GDS
   * - Release 1.5
     - 741f42ffdd54ca41372998a1800d123ddc253fcbb75b74813506d2851574761c
     - 1bdc0ce5267ab4e5a20a6835d92a97dc2c81daa12a21586a94c92278b44ad02a

``--record`` added the rows of release 1.5 to runs/signoff.csv and left the
others unchanged.

The seed sweep of the ``both_resets`` run (``+verilator+seed+1`` to ``40``, run
once outside make on the patched bench) fails 7 of 40 seeds on release 1.5's
RTL, and the same 7 on release 1.4's with its own bench, each with
``s_axis_tready`` or ``m_axis_tvalid`` not low during ``rst_core_n`` at the
first ``clk_core`` edge (design review, S29). No seed fails on ``ERRORS``, so
bit 4 takes its reset value from a random start.

The CI command (.ci/run) from a clean clone with an empty HOME ended with exit
0 at 1907d69 (14 minutes 55 seconds, while the release run shared the machine)
and at 1a9114f, which adds this record (14 minutes 17 seconds).

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - R12/R13, release 1.4
     - R13, release 1.5
   * - Power at typical, sustained workload (mW)
     - 25.316
     - 25.328
   * - Split: clock, sequential, combinational, SRAMs (mW)
     - 4.994, 12.228, 7.016, 1.078
     - 4.999, 12.237, 7.015, 1.078
   * - Standard cells busy, idle (mW), idle ratio
     - 23.135, 1.587, 6.9%
     - 23.147, 1.598, 6.9% (bound 1.605)
   * - Setup slack, func at slow; shift setup at slow (ns)
     - +0.880; +2.823
     - +0.880; +2.823
   * - Hold slack at fast (ns)
     - +0.0564
     - +0.0564
   * - ``clk_core`` skew, slow and fast (own check, ns)
     - 0.229, 0.125
     - 0.229, 0.124
   * - Port skew at the stream registers (ns)
     - 0.086
     - 0.084
   * - Static IR drop, VDD
     - 0.131%
     - 0.131%
   * - Cells placed, standard-cell area
     - 41,934, 731,091 um2
     - 41,934, 731,091 um2
   * - Spares left
     - 1,539
     - 1,512
   * - Global route over the reserve, fresh route of every net (tracks)
     - 51 (11 horizontal, 40 vertical)
     - 47 (8 horizontal, 39 vertical)
   * - Layers that differ from release 1.4
     -
     - Metal1 to Metal5, Via1 to Via4
   * - Nets routed again
     - 75 tie nets
     - 62
   * - Gated flops
     - 98.2%
     - 98.2%
   * - Coverage, lines and branches
     - 99.73%, 99.30%
     - 99.73%, 99.32%

The same fresh route, run once in the working tree on release 1.3's layout,
gives 52 tracks over the reserve where its own flow's route counted 72 (R11),
so the figures compare only with each other; releases 1.4 and 1.5 differ
within the spread of the router.

Not run
-------

- Releases 1.0, 1.1 and 1.3 and the grade were compared by SHA-256 and not
  signed off again in this run.
- Sign-off's ``equiv`` compares release 1.5's layout with its own netlist; the
  proof from the patched RTL is ``rtl`` (with the 65 lane product points on
  random cycles, as for release 1.4) and ``make metal-equiv``.
- The DRC of the release runs leaves out the kit's extra rules, and density is
  not checked.
- Crosstalk, dynamic drop and electromigration are not analysed.
- The three equivalent mutants of the held-beat case rest on an argument and a
  simulation, not a proof.
