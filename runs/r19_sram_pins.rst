R19 releases 1.2, 1.6 and 2.2
=============================

Every release up to 1.5, the 160 MHz grade and releases 2.0 and 2.1 drove
``A_MEN`` and ``A_WEN`` of the eight SRAMs from registers with an asynchronous
clear on their unit's reset. The reset synchronizer passes an assertion
straight through, so a core reset that falls shortly before an SRAM clock edge
moves those pins inside the macro's setup and hold window (slow Liberty of the
256x32 macro: falling ``A_MEN`` setup 0.46 to 0.97 ns, hold up to 0.38 ns), and
a table write or a lane read that misses the cache leaves its word undefined.
Neither the bench nor sign-off could see it: the kit's model drives its
timing-check notifier into nothing, and no mode times a clear through a flop
into a macro pin. Releases 1.6, 2.2 and 1.2 fix it on the final databases of
releases 1.5 and 2.1 and of the grade, by metal alone. All work ran in the
working build from commit 6de179b to the commit that adds this record.

First fix
---------

The RTL patch (eco/release_1_6.patch for releases 1.5 and 2.0, which take the
same text, and eco/release_1_2.patch for release 1.1) took the clear off the 16
enable and write registers. Their inputs come from registers that the reset
clears, and the unit clock gates stay open in reset, so they fall at the next
edge. The metal stage (flow/metal_eco.tcl with eco/sram_pins.tcl) moved each
register's ``RESET_B`` to the nearest tie-high net of a register of the same
SRAM that takes no reset. Synthesis had given three write registers a copy of
their signal one buffer or inverter away from the enable of their data gate,
so a reset in that delay could have loaded a write without its data. Those
registers took their D from the gate's enable net::

    u_cal_table.memory_write$_DFF_PP0_/D net3476 -> _02561_
    u_line_buffer.g_buffer\[1\].memory_write$_DFF_PP0_/D net2043 -> net2051
    u_line_buffer.g_buffer\[3\].memory_write$_DFF_PP0_/D net2062 -> net2066

Review and second fix
---------------------

A fresh review of this version (design review, P1 to P6) ran the routed
netlists of releases 1.6 and 2.2 with their SDF while stepping the reset across
a table write, and found a serious fault the zero-delay bench cannot see. A
reset 0.10 to 0.18 ns before the edge that loads the pin registers clears
``table_slot`` between two edges. Its select turns address bits to the lane's
word while the enable and write registers still load 1 (release 2.2, slow)::

    +0.28 ns  pin gate latch closes with GATE still 1, address registers clocked
    +0.36 ns  memory_address[4] and [7] D follow the select to the lane address
    +0.65 ns  memory_write clocked with D still 1
    next SRAM edge: MEN 1, WEN 1, ADDR 0x05, DIN = the new word of 0xB5

It also found line buffer 4's registers of release 1.6 on two tie-high nets
over their noise margin, and the emptied reset nets stopping the noise check
without a verdict. The second fix:

* ``table_slot`` loses its clear as well (both RTL patches and the edit
  commands), so every register at the table's pins sees only clocked signals.
* Tie-high nets over their ``RESET_B`` margin in the parent layout's noise
  check (21 on release 1.5, 17 on the grade, none on release 2.1), or longer
  than 150 um, take no new load.
* A reset buffer left without loads gives up its output net.

A second fresh review (design review, Q1 to Q4) found two more faults on
these layouts. The cleared ``served`` flag fell about 0.6 ns ahead of the
request, so with the engine idle the slot's input pulsed high in reset, and
the SRAM wrote the word again at the third edge in reset (20 of 358 reset
phases at slow on release 2.2, the same data). And the interface's band of
2 ns was too narrow: on release 2.2 at slow the word took its new value with
the reset 2.711 ns ahead of the grant edge. ``served`` now loses its clear as
well, and the interface gives 3.5 ns, above the 3.05 ns that 5% OCV gives on
release 2.2.

The metal stage then reports::

    release   pins moved   nets routed   router violations   antenna violations
    1.6       25           29            0                   0
    2.2       25           30            0                   0
    1.2       24           25            0                   0

On each layout 18 registers leave the reset tree. Three write registers take
a new D on releases 1.6 and 2.2 (the table's and line buffers 1 and 3 on
release 1.6, the table's and line buffers 3 and 4 on release 2.2) and one on
release 1.2 (line buffer 3), which loads its data through the pin gate. Four
emptied reset buffers lose their outputs on releases 1.6 and 2.2 and five on
release 1.2.

Verification
------------

* Bench: the SRAM models of the bench watch ``A_MEN``, ``A_WEN`` and
  ``A_REN`` in every run (a change later than 500 ps after a rising edge of
  ``A_CLK``, or ``A_MEN`` high from the third edge in reset, fails the run).
  The new run ``sram_reset`` cuts four table writes and four lane reads with a
  reset in mid-cycle. ``make sync-reason``, ``wide-sync-reason`` and
  ``grade-sync-reason`` fail on releases 1.5, 2.0 and 1.1 and pass on releases
  1.6, 2.2 and 1.2::

      ERROR sram_reset at 314991.810 ns [rst_core_n in the SRAM cycle of a table write, a line buffer writing]: SRAM pins of sagaing_pre_tb.dut.u_cal_table.u_memory.u_macro: A_MEN fell, A_WEN fell at 314991.310 ns, 6640 ps after the rising edge of A_CLK, later than 500 ps

* Gate-level reset sweep (``make sync-reset-edge``, ``wide-sync-reset-edge``,
  ``grade-sync-reset-edge``): the routed netlist with its SDF at slow (maximum
  delays) and fast (minimum), the reset stepped in 10 ps from about 8 ns before
  the grant edge G of a table write to 1 ns past G+4, where the reset clears the
  request, and over a lane read's SRAM cycle, the whole table compared after
  each trial. It fails on a word neither old nor new, on the new value more
  than 3.5 ns before G or the old one after G, on ``A_MEN`` high from the third
  edge of an SRAM's clock after the reset (the cut write's own edge apart), and
  on a timing violation at an SRAM pin:

  .. list-table::
     :header-rows: 1

     * - Layout
       - Trials, slow and fast
       - Faults
       - Old up to, new from (ns from G), slow
       - Same, fast
     * - Release 1.6
       - 4,752, 4,711
       - 0
       - -1.521, -1.511
       - -0.588, -0.578
     * - Release 2.2
       - 4,848, 4,747
       - 0
       - -2.720, -2.710
       - -1.017, -1.007
     * - Release 1.2
       - 4,161, 4,153
       - 0
       - -0.975, -0.965
       - -0.354, -0.344
     * - Release 1.6 without the slot register's line
       - 
       - 13 and 8 wrong words
       -
       -
     * - Release 1.6 without the served flag's line
       -
       - 141 and 52 resets with ``A_MEN`` high from the third edge
       -
       -
     * - Release 1.5
       -
       - 244 and 110 timing violations at the SRAM pins
       -
       -

  A band of 0.5 ns on release 1.6 fails it too (102 trials at slow).

* Noise: releases 1.6 and 1.2 have exactly the nets over their margin that
  releases 1.5 and the grade have (47 and 46), none of them a net that took a
  register; release 2.2 has none over its margin.
* Mutants: the first sign-off run of release 1.6 left the mutant of line
  buffer 6's enable register stuck at 1 alive. The watch's reset rule catches
  it in the bring-up of ``core_reset``::

      ERROR core_reset at 24.990 ns [bring-up]: SRAM pins of sagaing_pre_tb.dut.u_line_buffer.g_buffer[6].u_memory.u_macro: A_MEN high at 17.850 ns, rising edge 3 of A_CLK in reset

* The edit commands stop on a register already without its clear, on a unit
  with no tie-high net to offer and on a register whose new D carries another
  signal (``make sync-stage-fails``).

Results
-------

Sign-off, each configuration first with ``--record`` and then with
``--release`` on the final layouts::

    SIGNOFF PASS sagaing_pre_sync: 32 passed; not applicable: levels, faults
    SIGNOFF PASS sagaing_pre_wide_sync: 32 passed; not applicable: levels, faults
    SIGNOFF PASS sagaing_pre_160_sync: 32 passed; not applicable: levels, faults

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - Release 1.6
     - Release 2.2
     - Release 1.2
   * - Setup at slow, hold at fast
     - +0.880, +0.056 ns
     - +0.437, +0.060 ns
     - +0.449, +0.056 ns
   * - Power, sustained workload
     - 25.33 mW
     - 25.80 mW
     - 33.15 mW
   * - Port skew, static drop
     - 0.084 ns, 0.131%
     - 0.112 ns, 0.182%
     - 0.081 ns, 0.206%
   * - Mutants caught at the release, all and control
     - 28 of 30, 19 of 20
     - 28 of 30, 19 of 20
     - 29 of 30, 19 of 20
   * - Own checks: skew slow and fast, idle ratio, gated flops
     - 0.234, 0.127 ns, 6.9%, 98.2%
     - 0.222, 0.118 ns, 6.1%, 98.1%
     - 0.241, 0.112 ns, 7.9%, 99.7%

Every own check passes on all three, with the scan chains shifting clean,
no control output unknown after reset, the patched RTL proved equal to the
layout's netlist and the parent release's RTL proved different from it. The
first run of release 1.2's own checks failed the view timing check, with the
shift models' setup of ``rst_core_n`` 81 and 94 ps above flat timing: flat
timing ended its worst path on the output of a reset buffer that the fix had
left without loads, which no model can carry. The check now leaves out paths
that end on a cell output driving nothing, and the two agree within 1.2 ps.

The flow's timing of the final databases (slow setup, fast hold, ns):

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.5
     - Release 1.6
     - Release 2.1
     - Release 2.2
     - Grade
     - Release 1.2
   * - func setup
     - +0.757
     - +0.757
     - +0.402
     - +0.402
     - +0.480
     - +0.479
   * - func hold
     - +0.056
     - +0.056
     - +0.071
     - +0.071
     - +0.060
     - +0.060
   * - shift setup
     - +2.397
     - +2.633
     - +1.144
     - +1.367
     - +1.421
     - +1.602

Shift setup improves because the worst shift paths were the recovery of the
cleared registers, which no longer have a clear.

Open and unchecked
------------------

* The line buffers keep the race of P1 through ``staged_write``, which selects
  their pin address and keeps its clear. A pixel can land in another word of
  the same buffer, and the next frame writes every word before it is read. The
  sweep aims at the calibration SRAM alone.
* Releases 1.6 and 1.2 keep the glitch misses of releases 1.5 and the grade,
  among them the ``scan_en`` branch of line buffer 3's enable register
  (0.562 V against 0.468 V at slow on release 1.6), and all three keep the
  crosstalk delay misses of their parent layouts.
* ``ID`` is unchanged.
* In every table write that the sweep and the bench cut, the transfer ended
  ERROR, so "a write that ended OKAY has taken effect" was not exercised.

Layout analyses
---------------

``make sync-analyses``, ``grade-sync-analyses`` and ``wide-sync-analyses`` on
the final layouts, each check with its failing run:

.. list-table::
   :header-rows: 1

   * - Check
     - Release 1.6
     - Release 1.2
     - Release 2.2
   * - Crosstalk delay: func setup, func hold, shift hold
     - -3.956, -0.233, -0.232 ns; open
     - -2.854, -0.217, -0.216 ns; open
     - -5.199, -0.151, -0.176 ns, shift recovery +0.008 ns; open
   * - Nets over their glitch margin
     - 47 of 5,263, release 1.5's; open
     - 46 of 4,265, the grade's; open
     - 0 of 5,125
   * - Wire current, worst rectified ratio
     - 0.305
     - 0.392
     - 0.276
   * - Worst-cycle drop, VDD and VSS
     - 0.232%, 0.257%
     - 0.283%, 0.232%
     - 0.325%, 0.260%

R18 gave release 1.5 -3.919, -0.237 and -0.236 ns, the grade -2.854, -0.218
and -0.254 ns and release 2.1 -5.199, -0.153 and -0.207 ns with shift recovery
-0.066 ns. The fix reroutes a few dozen nets, which moves the crosstalk figures
by up to 0.04 ns, and removes release 2.1's failing recovery endpoints.

Runs and times
--------------

The metal stage takes seconds, the timing, final, GDS and view stages about a
minute per release. Each sign-off run took 20 to 35 minutes, most of it in
DRC, with up to three runs and the own checks beside each other on 15 cores.
The own checks took about 30 minutes per release, the layout analyses 30 to 40
minutes, the gate-level sweeps 80 seconds per release and six minutes for the
failing runs. A clean clone of commit be3d002 with an empty build folder built
every layout from release 1.0 to releases 1.6, 2.2 and 1.2 in 26 minutes
(``make sync-layout wide-sync-layout grade-sync-layout``), and the DEF and GDS
of the three new layouts equal those of the working build
(runs/layouts.sha256). CI from a clean clone of commit 47f38c5 with an empty
HOME (``.ci/run``) took 16 minutes 34 seconds and ended with exit 0, the three
reason runs included. In the same clone, at commit 07e3886, ``make
sync-signoff sync-reason sync-reset-edge`` (views, sign-off, own checks with
the edit commands' failing runs, the reason run and the sweep of release 1.6)
ended with exit 0 in 32 minutes and ``SIGNOFF PASS sagaing_pre_sync: 31
passed`` (lock is not applicable outside the working tree), and ``make
wide-sync-reset-edge grade-sync-reset-edge`` with exit 0 and the figures
above. A whole ``make signoff`` was not run from a clean clone in this record,
nor the sign-off of releases 2.2 and 1.2 there.

