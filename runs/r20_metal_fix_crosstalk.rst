R20 releases 1.6, 2.2 and 1.2 held to their parents' crosstalk figures
=======================================================================

Release 1.6 of R19 read worse than release 1.5 under the crosstalk delay
bound: functional setup -3.956 against -3.919 ns, 2,952 against 2,944 failing
endpoints, TNS -2,252 against -2,227 ns. The worst path was the same in both,
with the same data path; only its launch clock was slower. Release 1.6
replaces release 1.5 in the chip, so its metal fix must not make the block
slower than the figures already given for release 1.5, and the same holds for
releases 2.2 and 1.2 against release 2.1 and the grade. All work ran in the
working build from commit 01330c1 to the commit that adds this record.

Cause
-----

The metal stage routed every touched net again from scratch: the old net and
the new net of each moved pin.

* The write registers of line buffers 1 and 3 took their D from the enable
  net of their data gates (R19). Those nets grew from 537 and 572 um to 707
  and 798 um, and ``net2066`` then ran along the clock tree of the line
  buffers' unit clock (16.4 fF to ``clknet_3_0__f__00544_``, 18.8 fF to
  ``clknet_7_3__f__00544_``). Release 2.2 moved two such D pins and release
  1.2 one, onto nets of 486 to 811 um.
* The reset net that line buffer 1's registers left, ``net14694``, was laid
  again at 309 um and coupled 10.4 fF to ``clknet_0__00535_`` where it had
  coupled 3.2 fF.

Check
-----

``crosstalk-delay-parent`` joins the layout analyses of the three releases
(scripts/crosstalk_parent.py). It reads the verdict lines of the release's
crosstalk delay check and of its parent's, and fails when any figure is
worse: the slack of each path class, the failing endpoints and the TNS, in
each mode and corner, 64 figures in all. Its failing run lowers the parent's
worst setup slack by 1 ps. On the layouts of R19 it failed all three::

    FAIL TNS setup func slow: -2251.95 against -2227.06
    FAIL failing endpoints hold func fast: 1114 against 1028
    FAIL slack setup func slow all: -3.956 against -3.919
    FAIL slack setup func slow input port: -0.419 against -0.385
    SUMMARY crosstalk-delay-parent: 16 of 64 figures of release 1.6 worse than those of release 1.5

Release 2.2 had 11 figures worse than release 2.1, and release 1.2 7 worse
than the grade, among them its output port class at +0.191 against
+0.263 ns.

Fix and trials
--------------

The line buffers' write registers now keep their D, so the edits move 18
``RESET_B`` pins on each release and one D pin, the table's write register's,
on releases 1.6 and 2.2. Their data gates' enable nets lie along the unit's
clock tree, and the race that the copy one buffer away leaves is harmless at
the ports (specification, Releases 1.2, 1.6 and 2.2). The table's register
keeps its move, since a write loaded there without its data would leave a
table word wrong; its new branch couples 0.24 fF to one clock leaf.

The wires took four trials before the final version, each judged on release
1.6 by the crosstalk delay check and a comparison of its coupling to clock
nets with release 1.5's SPEF:

.. list-table::
   :header-rows: 1

   * - Trial
     - Wires
     - Figures worse: 1.6, 2.2, 1.2
     - Finding
   * - T1
     - old net cut back to the last point that leads to another pin, new
       net keeps its wire
     - 2, 3, 0
     - The stage's incremental global route still took wire off 7 tie-high
       nets of release 1.6, and the router laid it again: ``net795``
       gained 5.3 fF to line buffer 1's clock root ``clknet_0__00612_``.
       Release 2.2's output port class fell from -0.011 to -0.090 ns and its
       input port class rose by the same 79 ps.
   * - T2
     - T1, cut back only to a branching point of the route, so that emptied
       reset nets keep their trunks
     - 4, 5, 0
     - The router listed 31 dead-end faults on those trunks and dropped one
       of them.
   * - T3
     - T2, two tie-high nets barred on release 1.6
     - 2, -, -
     - Shift hold TNS -60.573 against -60.542 ns; the replacement nets
       coupled 2.5 and 0.7 fF to the same clock roots.
   * - T4
     - T3, five more barred
     - 8, -, -
     - New couplings of 3.3 and 2.6 fF elsewhere, and the port classes moved
       by 0.35 ns. Barring nets only moves the fault.
   * - Final
     - T1, with the edits outside the incremental global route, and the
       port budgets counted from the parent's reference registers
     - 0, 0, 0
     - No wire taken off; the router only adds the branches.

Two causes remained after T1. The incremental global route, which the metal
stage opens before the edits, lays every touched net again and takes off the
wire outside its new route, so the edits now close it, run, and open it again
(eco/sram_pins.tcl). The detailed router then adds a branch to each moved pin
and leaves the rest: on release 1.6 the new nets keep every shape but up to
two patches or stubs where a branch joins, the old nets keep a subset of
theirs, and only the 25 touched nets differ from release 1.5's DEF.

The second cause is a property of the port budgets. They count from the
register that ``at_mean_arrival`` finds nearest the mean clock arrival. On
release 2.2 the edits moved the mean by 0.015 ps, and the choice went from
``u_window_sequencer.command_slot[2]`` (0.011 ps from the mean on release 2.1)
to ``g_lane[0].u_element_lane.weight_slot[16]`` (0.005 ps on release 2.2,
where the first reads 0.026 ps). Under the bound the second register's clock
arrives 79 ps earlier, which moves 79 ps of budget from the output ports to
the input ports. A metal release keeps its parent's clock tree, so its
crosstalk check now counts its port budgets from the registers its parent's
run chose (scripts/crosstalk_timing.tcl), and each run lists them::

    BASELINE crosstalk setup func slow port reference clk_core: u_window_sequencer.command_slot[2]$_DFF_P_/CLK (the parent's)

Sign-off and the flow's own timing still use the SDC's own choice.

Results
-------

The metal stage, with no wire taken off and the DEF changed on 25, 26 and 23
nets (the moved pins' old and new nets)::

    release   RESET_B moved   D moved   buffer outputs opened   router violations   antenna violations
    1.6       18              1         4                       0                   0
    2.2       18              1         4                       0                   0
    1.2       18              0         5                       0                   0

Crosstalk delay under the bound with switching windows, in ns (TNS in ns,
endpoints failing):

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.5
     - Release 1.6
     - Release 2.1
     - Release 2.2
     - Grade
     - Release 1.2
   * - func setup at slow
     - -3.919
     - -3.919
     - -5.199
     - -5.199
     - -2.854
     - -2.854
   * - Endpoints, TNS
     - 2,944, -2,227.06
     - 2,944, -2,226.99
     - 3,725, -5,346.54
     - 3,725, -5,341.39
     - 3,457, -2,725.70
     - 3,457, -2,724.27
   * - shift setup and recovery at slow
     - +1.660
     - +1.715
     - -0.066
     - +0.008
     - +0.966
     - +0.966
   * - func hold at fast, endpoints
     - -0.237, 1,028
     - -0.233, 1,013
     - -0.153, 1,117
     - -0.153, 1,117
     - -0.218, 509
     - -0.217, 502
   * - shift hold at fast, endpoints
     - -0.236, 1,030
     - -0.232, 1,030
     - -0.207, 1,118
     - -0.207, 1,118
     - -0.254, 501
     - -0.254, 498

No figure of the 64 is worse than the parent's on any of the three. The
bound still fails on all six layouts, as the pending rows list.

Sign-off, each configuration first with ``--record`` and then with
``--release`` on the final layouts::

    SIGNOFF PASS sagaing_pre_sync: 31 passed; not applicable: levels, faults, record
    SIGNOFF PASS sagaing_pre_wide_sync: 31 passed; not applicable: levels, faults, record
    SIGNOFF PASS sagaing_pre_160_sync: 31 passed; not applicable: levels, faults, record
    SIGNOFF PASS sagaing_pre_sync: 32 passed; not applicable: levels, faults
    SIGNOFF PASS sagaing_pre_wide_sync: 32 passed; not applicable: levels, faults
    SIGNOFF PASS sagaing_pre_160_sync: 32 passed; not applicable: levels, faults

.. list-table::
   :header-rows: 1

   * - Figure (sign-off, R19 in brackets)
     - Release 1.6
     - Release 2.2
     - Release 1.2
   * - Setup at slow, hold at fast
     - +0.880, +0.056 ns (same)
     - +0.437, +0.060 ns (same)
     - +0.451, +0.056 ns (+0.449, +0.056)
   * - Power, sustained workload
     - 25.33 mW (same)
     - 25.80 mW (same)
     - 33.15 mW (same)
   * - Port skew, static drop
     - 0.084 ns, 0.131% (same)
     - 0.112 ns, 0.182% (same)
     - 0.081 ns, 0.205% (0.081, 0.206%)
   * - Mutants caught at the release, all and control
     - 28 of 30, 19 of 20 (same)
     - 28 of 30, 19 of 20 (same)
     - 29 of 30, 19 of 20 (same)
   * - Own checks: skew slow and fast, idle ratio, gated flops
     - 0.229, 0.124 ns (0.234, 0.127), 6.9%, 98.2%
     - 0.222, 0.116 ns (0.222, 0.118), 6.1%, 98.1%
     - 0.241, 0.112 ns, 7.9%, 99.7% (same)

Every own check passes on all three: the scan chains shift clean, no control
output is unknown after reset, the patched RTL is proved equal to the layout's
netlist and the parent's RTL proved different, the view timing agrees with
flat timing within 10 ps, and the edit commands still stop on their three
failing inputs. The gate-level reset sweeps give R19's figures on all three
layouts (4,752 and 4,711 trials on release 1.6, 4,848 and 4,747 on 2.2, 4,161
and 4,153 on 1.2, 0 faults, new value from 1.511, 2.710 and 0.965 ns before the
grant edge at slow), and their failing runs still fail: without the slot
register's line a wrong word, without the served flag's line 142 resets with
``A_MEN`` high from the third edge (141 in R19), release 1.5 SRAM timing
violations, and a band of 0.5 ns 102 trials. The reason runs pass on releases
1.6, 2.2 and 1.2.

The other layout analyses read as in R19: 47 of 5,263 nets over their glitch
margin on release 1.6, the same nets as on release 1.5 and none of them a net
that the fix touched, 46 of 4,265 on release 1.2, the grade's, and none of 5,125 on release
2.2; worst wire-current ratios 0.305, 0.392 and 0.276; worst-cycle drop
0.232% and 0.257%, 0.283% and 0.232%, and 0.325% and 0.260%.

Runs and times
--------------

Each trial took a minute of metal stage, about four minutes of timing, final
stage, GDS and views, and 12 minutes of crosstalk check per release. The
sign-off runs took 11 to 13 minutes each, the own checks about 15 minutes per
release and the layout analyses about 40. The layouts were rebuilt once more
after the unused list of barred tie-high nets was removed from the edit
commands, and their DEF and GDS came out byte for byte as before
(runs/layouts.sha256). A clean clone of commit 5bf4b71 with an empty build
folder built every layout up to releases 1.6, 2.2 and 1.2 in 7 minutes (``make
sync-layout wide-sync-layout grade-sync-layout``), and the DEF and GDS of
releases 1.5, 1.6, 2.1, 2.2 and 1.2 equal runs/layouts.sha256. CI from a clean
clone of the same commit with an empty HOME (``.ci/run``) took 17 minutes 50
seconds and ended with exit 0, with the three reason runs. In that clone
``make sync-signoff``, ``wide-sync-signoff`` and ``grade-sync-signoff``
(views, sign-off and the own checks with their failing runs, side by side)
ended with exit 0 in 32, 34 and 30 minutes and ``SIGNOFF PASS`` with 31 checks
each (lock is not applicable outside the working tree). The first try of
``wide-sync-signoff`` there stopped at once on the missing design file of
release 2.2's patched sources, which the working build already held; its
targets now build those sources first (commit cc30d5a), as release 1.2's did.
A whole ``make signoff`` was not run from a clean clone in this record.

Open and unchecked
------------------

* The tie-high nets' new branches still add up to 1.5 fF to clock nets
  (``net780`` to line buffer 0's clock root on release 1.6, ``net829`` 4.2 fF
  to a clock leaf pad on release 2.2). They carry a constant, so the bound
  counts them once, and no figure got worse.
* The check compares against the parent's figures, not against a margin, so
  a metal release can still carry its parent's misses.
* The port budgets of the metal releases' crosstalk check count from the
  parent's reference registers, while sign-off counts from the release's own.
  On release 2.2 they differ by 0.02 ps at baseline.
