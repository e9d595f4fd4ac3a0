R12 release 1.4
===============

Release 1.4 is release 1.3 with spare cells for metal-only fixes, added by a
scripted stage on release 1.3's saved final database, with the same RTL,
function, clock, outline, pins and power. This record covers the plan's figures,
the insertion, the trial metal fix that the next release will build on, and the
sign-off of every configuration from a clean clone of commit 0fbad13.

Plan
----

The specification (Spare cells) derives the plan. Reach comes from each unit's
10th-percentile setup slack at slow on release 1.3's final database, less two
gate stages of 0.25 ns and a 0.1 ns margin, at 1.57 ps/um a leg, capped at
300 um::

    unit       registers    worst      p10   median     reach
    regport          266    1.047    3.956    5.672    300 um
    table            666    1.667    4.530    5.288    300 um
    sample           433    1.483    2.281    2.949    300 um
    sequencer        363    1.676    2.355    5.632    300 um
    output           676    0.861    1.883    2.582    300 um
    lanes            406    0.761    1.528    3.669    290 um
    crossbar         188    0.840    1.529    3.748    290 um
    window          2480    0.833    1.110    1.538    160 um
    linebuf          872    1.302    1.580    1.655    300 um

The own spare check on the final layout::

    unit       groups  flop  gate   inv nand2 nand3  nor2 aoi21 oai21  mux2  xor2 xnor2   buf tielo tiehi
    regport         1     2     1     4     3     3     3     2     2     1     1     1     2     1     1
    table           4     8     4    16    12    12    12     8     8     4     4     4     8     4     4
    sample          5    10     5    20    15    15    15    10    10     5     5     5    10     5     5
    sequencer       3     6     3    12     9     9     9     6     6     3     3     3     6     3     3
    output          8    16     8    32    24    24    24    16    16     8     8     8    16     8     8
    lanes           3     3     0     9     6     3     6     3     3     6     3     3     3     3     3
    crossbar        4     4     0    12     8     4     8     4     4     8     4     4     4     4     4
    window         33    33     0    99    66    33    66    33    33    66    33    33    33    33    33
    linebuf        14    14     0    42    28    14    28    14    14    28    14    14    14    14    14
    total          75    96    21   246   171   117   171    96    96   129    75    75    96    75    75
    spare cells 1539, 19846 um2, 2.79% of the 711245 um2 of standard cells
    starting utilization 55.77% frozen, 56.60% with the spares, not judged
    reach window      2480 registers, farthest spare   160 um (flop), reach 160 um
    spare inputs tied 3183
    scan chains hold 6329 flops, 0 spares
    PASS spare cells

Insertion
---------

The first insertion let the detailed placer put each group's cells at its
register. The router then rerouted 371 nets of release 1.3 around the new pins.
With the cells kept clear of Metal1 wires between their rails it still rerouted
352, most of them Metal2 wires that passed over a new pin and were jogged aside.
Keeping Metal2 clear of the whole cell rerouted none, but in the dense window
register file it put cells up to 355 um from their register. Keeping Metal2
clear of the signal pins alone rerouted none and put every cell within 146 um,
so the plan takes that rule. The greedy cover then left some window registers
out of reach of a kind whose cell had landed far off; a second round of groups
for those registers brought the window from 22 to 33 groups and the total from
57 to 75 (2.79% of the standard-cell area).

The stage log::

    groups: 75
    spare cells: 1539
    spare area: 19845.9 um2
    tie nets: 75
    cells removed: 0
    cells resized: 0
    cells moved: 0
    router violations: 0
    antenna violations: 0

Trial fix
---------

The trial (specification, Trial fix) maps a sticky flag of ERROR answers in
``ERRORS`` bit 4 and version 2 in ``ID`` onto group ``regport0``. Its first
cut failed sign-off's electrical check::

    fail fanout/func/slow_1p08V_125C: 2 pins over; worst load_slew12029/X 9 (at most 8), rebuffer2117/Y 9 (at most 8)

The flag's reset came from the reset net of ``errors[0]`` and the read path
from the table-wait decode, both already at the cells' limit of 8 loads. The
edit list now takes the least loaded reset net of the core registers and the
inverse of the decode (one NAND2 and one INV more), and the metal stage checks
fanout on every net it routes. The plan's text gained that rule (specification,
Tie-offs); its mix and reach stand.

The stage's log of the final edit list::

    pins moved: 38
    nets routed: 26
    cells changed: 0
    router violations: 0
    antenna violations: 0

``signoff run signoff/sagaing_pre_trial.toml --only frozen,equiv,timing``::

    PASS  equiv        6 of 6 items passed, 36 s
    PASS  frozen       5 of 5 items passed, 48 s
    PASS  parasitics   3 of 3 items passed, 55 s
    PASS  electrical   19 of 19 items passed, 55 s
    PASS  corners      12 of 12 items passed, 55 s
    PASS  slack        42 of 42 items passed, 55 s
    PASS  constrained  19 of 19 items passed
    PASS  clocks       16 of 16 items passed
    PASS  exceptions   3 of 3 items passed
    PASS  sdc          21 of 21 items passed
    figures: setup_slack_ns=0.87972 hold_slack_ns=0.056325
    SIGNOFF PARTIAL sagaing_pre_trial (not signed off): 10 passed

``frozen`` holds ``base_layers`` against release 1.4's final DEF and counts 0
cells added, removed or moved; ``equiv`` proves the trial's layout equal to the
trial's RTL as synthesized. The worst paths are release 1.4's: setup +0.880 ns
in ``func`` at slow (the accumulate loop of bank 0), hold +0.056 ns at fast.

``make trial-slack`` (the router's timer on the trial run's parasitics,
without sign-off's derates) and ``make trial-scan``::

    pin                                               setup      hold
    spare_regport0_flop_0/D                           3.026     0.299
    u_core_registers.xfer_rdata[4]$_DFF_P_/D          3.532     0.349
    u_core_registers.xfer_rdata[8]$_DFF_P_/D          3.974     0.236
    u_core_registers.xfer_rdata[9]$_DFF_P_/D          3.428     0.377

    chain 3 length 894: 926 bits compared, 0 mismatches
    scan shift passed on 8 chains

The trial's bench (``make trial-bench``, the release's twelve runs with ID
version 2 and ``ERRORS`` bit 4 in the register model, and a directed set, clear
and halfword case) passes; with the flag's set removed, its clear removed or
the old ID, the bench fails:

::

    BENCH PASS, twelve runs (make trial-bench)
    flag never set:    ERROR registers at 1860.220 ns [ERROR response flag]: ERRORS reads 00000000 after a refused write, expected bit 4 set
    flag never cleared: ERROR registers at 2539.540 ns [ERROR response flag]: ERRORS reads 00000010 after a write of 0x10, expected bit 4 clear
    old ID:            ID reads 50520102, expected 0x505202 in bits 31:8

The three failing cases ran on scratch copies of the trial's RTL, once, and are
not a make target.

The metal stage fails on a fix that moves a spare by one site and on the
trial's edit list held to a fanout limit of 6 (``make trial-metal-fails``)::

    CHECK base layers: cell spare_regport0_buf_0 changed
    CHECK fanout: u_core_registers.select_errors has 7 loads, at most 6
    CHECK fanout: u_core_registers.command_data\[4\] has 7 loads, at most 6

Release runs
------------

``make signoff SIGNOFF_ARGS=--record`` from a clean clone of 0fbad13 with an
empty build folder took 167 minutes and ended with exit 0::

    SIGNOFF PASS sagaing_pre: 30 passed; not applicable: frozen, levels, faults, record
    SIGNOFF PASS sagaing_pre_eco: 31 passed; not applicable: levels, faults, record
    SIGNOFF PASS sagaing_pre_160: 31 passed; not applicable: levels, faults, record
    SIGNOFF PASS sagaing_pre_lp: 31 passed; not applicable: levels, faults, record
    cache proof: 32 of 32 bit tasks passed
    SIGNOFF PASS sagaing_pre_spare: 31 passed; not applicable: levels, faults, record
    PASS spare cells
    SIGNOFF PARTIAL sagaing_pre_trial (not signed off): 10 passed (frozen, equiv, timing)
    SIGNOFF PARTIAL sagaing_pre_trial (not signed off): 3 passed (lock, design, bench)

Every own check of every configuration passed, and each planted fault failed
as it must, among them the new ones of release 1.4::

    FAIL spare ties: input spare_regport0_flop_0/CLK is on net clknet_leaf_6__00509_ with 0 tie cells and [...]
    FAIL spare inventory: group window3 has 0 buf, the plan 1
    FAIL spare reach: g_bank[0].u_window_bank.g_entry[0].value[1]$_DFF_P_ of window is 116 um from a flop, over 100 um
    fail power_mw/max: 29.174 (at most 25.36)
    FAIL idle power 1.587 mW is over 1.0 mW

The release bars, each run in the same clone after its layout was built
(6 to 8 minutes each)::

    SIGNOFF PASS sagaing_pre: 31 passed; not applicable: frozen, levels, faults
    SIGNOFF PASS sagaing_pre_eco: 32 passed; not applicable: levels, faults
    SIGNOFF PASS sagaing_pre_160: 32 passed; not applicable: levels, faults
    SIGNOFF PASS sagaing_pre_lp: 32 passed; not applicable: levels, faults
    SIGNOFF PASS sagaing_pre_spare: 32 passed; not applicable: levels, faults

Each layout keeps its SHA-256:

.. list-table::
   :header-rows: 1

   * - Layout
     - DEF
     - GDS
   * - Release 1.0 (R08)
     - f037b6e6a99d8296...
     - 077177d3405439fd...
   * - Release 1.1 (R09, R11)
     - fadee33ae1ac4697...
     - 6e654702348abb51911904b7f813c7f1b7801d1b42ff35ce46faf14198bae71a
   * - 160 MHz grade (R10)
     - a065bd2ac2a4088d...
     - 4c0e3ba7e34cfafc...
   * - Release 1.3 (R11)
     - 838ff82cc0c985b2...
     - 027968678efa8b00...
   * - Release 1.4
     - 845f3f830e1a0080c0c63a3f4f892e8f53a1403ee5330d85a70daefb9beb4d38
     - 2f396d0a66d953141b1c280c06fcc9f097cbf1522f558795be949ceeb5aaf8b1
   * - Trial fix (not released)
     - 7c93770837822aef...
     -

Release 1.1's GDS had no recorded hash before; it is given in full here.
``--record`` added the rows of release 1.4 to runs/signoff.csv and left the
others unchanged.

The targets ``trial-slack`` and ``trial-scan`` and the trial's narrower reset
query came after 0fbad13. ``make trial-signoff trial-slack trial-scan`` ran
again in the same clone at commit b67f163: the trial's DEF kept its SHA-256,
and the verdict, slack and scan lines above are that run's.

The CI command (.ci/run) from a clean clone of 2aff9e7 with an empty HOME
took 11 minutes 11 seconds and ended with exit 0.

Sign-off 1.6d times shift setup on the unchanged layouts at +2.532 ns (release
1.1), +1.654 ns (grade) and +2.824 ns (release 1.3), where the README quoted
+1.680, +1.377 and +2.395 ns from earlier records. The layouts are the same
byte for byte, so the difference lies in the timing runs that gave the old
figures; the README now quotes R12's.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - R11, release 1.3
     - R12, release 1.4
   * - Power, workload at typical (mW)
     - 25.31
     - 25.32 (25.316, goal 25.26 to 25.36)
   * - Clock network, sequential, combinational, SRAMs (mW)
     - 4.99, 12.23, 7.01, 1.08
     - 4.99, 12.23, 7.02, 1.08
   * - Internal, switching, leakage (mW)
     - 16.22, 9.09, 0.01
     - 16.22, 9.09, 0.01
   * - Standard cells, busy and idle window (mW), idle ratio
     - 23.13, 1.59, 6.9%
     - 23.14, 1.59 (1.587), 6.9%
   * - Setup slack, func and shift at slow (ns)
     - +0.883, +2.824
     - +0.880, +2.823
   * - Hold slack at fast (ns)
     - +0.056
     - +0.056
   * - Port skew (ns)
     - 0.086
     - 0.086
   * - ``clk_core`` skew, slow and fast (own check, ns)
     - 0.229, 0.125
     - 0.229, 0.125
   * - IR drop, VDD and VSS
     - 0.131%, 0.120%
     - 0.131%, 0.120%
   * - Placed cells, standard-cell area (um2)
     - 40,395, 711,245
     - 41,934, 731,091
   * - Starting utilization on the frozen outline
     - 55.77%
     - 56.60% with the spares
   * - Flops behind clock gates
     - 99.7%
     - 98.2% (96 spare flops, clock tied low)
   * - Global route demand over the reserve
     - 72 tracks
     - not measured again: the stage routes the 75 tie nets by an
       incremental global route, which stored no congestion markers

The extra 0.004 mW is the tie wires' coupling to their neighbours
(combinational 0.002, clock 0.001) and the spares' leakage (0.0002 mW).

Not run
-------

- The kit's extra DRC rules run in the whole runs, clean; the release runs
  leave them out for a design of over 10,000 cells, as in R11. Density is not
  checked, since the chip's fill covers the block.
- The trial's sign-off covers frozen, equivalence and timing, with its bench,
  slack and scan shift; its DRC, LVS, antenna, power and drop were not run by
  sign-off (the metal stage's router check found 0 violations and 0 antenna
  nets).
- The review's crossbar and output-stage fixes were worked on paper from the
  netlist and Liberty, not laid out; its clock-shift and leg-delay figures are
  Liberty estimates.
- The global-route demand of release 1.4 was not measured again (above).
- Crosstalk, dynamic drop and signal electromigration are not analysed.
