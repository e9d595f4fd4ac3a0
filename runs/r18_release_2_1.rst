R18 release 2.1
===============

R17 found ten nets of release 2.0 whose coupled glitch passes the noise
margin of their receivers: one branch of the tie-high tree that holds
``RESET_B`` and nine branches of the ``scan_en`` tree, all driven by size-1 or
size-2 repair buffers and inverters. Release 2.1 fixes them with a scripted
stage on release 2.0's final database (flow/size_eco.tcl, edit list
eco/release_2_1.tcl). The crosstalk delay bound, which no change of the
routed layout can meet (R17, trial T1), stays open on release 2.1 as on
release 2.0. The fix was made in the working build at commits ba8676b to
21cf3a6. A clean clone of commit 21cf3a6 with an empty HOME and build folder
then ran ``make sized-signoff sized-fails sized-analyses``, which builds
releases 1.5 and 2.0 on the way, in 85 minutes 17 seconds with exit 0, and
gave the figures below.

The fix
-------

The stage swaps each listed cell for the larger cell of the same function,
removes the fill, lets only the resized cells move to the nearest free sites
while every other cell is held, routes every net on them again and fills the
rows again. It then fails on any cell outside the list that changed, on any
router or antenna violation, on an illegal placement and on a broken supply.

The first cut resized the ten failing drivers and the four ``scan_en``
branches within 25 mV of their margin, since new wires change the coupling
of their neighbours. Its noise check failed on two nets::

    FAIL glitch on net12368 (test) at fast held high: 0.664 V over the margin 0.583 V of sg13g2_slgcp_1 SCE at u_line_buffer.g_buffer[3].u_capture_gate.u_cell
    FAIL glitch on net12390 (test) at fast held high: 0.607 V over the margin 0.583 V of sg13g2_slgcp_1 SCE at u_line_buffer.g_buffer[2].u_capture_gate.u_cell

Both run 1,160 and 1,297 um from their ``max_cap`` buffers to the line
buffers' capture gates. At size 4 the driver's holding resistance fell from
1,069 and 1,276 ohm to 637 ohm, but 509 and 613 ohm of wire stay between it
and the far receiver, and the new route coupled 120 to 129 fF, 60 to 63% of the
net. A larger driver cannot help there, so the two nets now get a routing
rule of double width and double spacing on Metal2 to Metal5, which halves the
wire resistance and moves the neighbours a track away::

    cells resized: 14
    cells moved: 9
    nets routed: 27
      net12368                                  1391.2 um noise_space
      net12390                                  1528.1 um noise_space
    nets with the wide rule: 2
    router violations: 0
    antenna violations: 0

Nine cells moved, by one row or by up to 3.84 um along theirs. A clean
clone of commit 21cf3a6 built the same layout byte for byte (DEF
78cec9a0..., GDS 61b69374...), and runs/layouts.sha256 now holds it.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.0 (R16, R17)
     - Release 2.1
   * - Glitch, worst against its margin, nets over (of 5,129)
     - 0.555 V against 0.481 V, 10
     - 0.455 V against 0.481 V, 0
   * - Glitch slack, clock, reset and test nets
     - +0.148, -0.015, -0.074 V
     - +0.148, +0.043, +0.026 V
   * - Sign-off setup at slow, hold at fast
     - +0.420, +0.059 ns
     - +0.440, +0.060 ns
   * - Power, sustained workload at typical
     - 25.80 mW
     - 25.80 mW
   * - Cell area, wire length
     - 726,413 um2, 3.3348 m
     - 726,502 um2, 3.3355 m
   * - Crosstalk delay bound as in R17: func setup, shift setup, func hold, shift hold
     - -5.188, -0.063, -0.204, -0.220 ns
     - -5.219, -0.066, -0.209, -0.209 ns
   * - The same with switching windows (commit 24bfa9c)
     - -5.171, -0.063, -0.142, -0.154 ns
     - -5.199, -0.066, -0.153, -0.207 ns
   * - Wire current, worst ratio (1/r^2)
     - 0.276 (13.1)
     - 0.276 (13.1)
   * - Worst-cycle drop, VDD and VSS
     - 0.325%, 0.260%
     - 0.325%, 0.260%

The crosstalk delay figures of release 2.1 come from the same check as R17's
(scripts at commit be40c0a) and fail by as much as release 2.0's, on the
same paths, with switching windows too (Switching windows, below). The 31 ps
more of setup under the bound were not traced to a net. Hold under the bound
with windows is 11 and 53 ps worse than release 2.0's at two port paths
(``m_axis_tready`` to ``u_pixel_output.beat_taken`` and ``scan_in[1]`` to
``u_line_buffer.g_buffer[0].captured[40]``). The router moved 11 clock nets
of release 2.0 aside, among them ``_00533_``, which clocks
``beat_taken``, and with the arrivals a few picoseconds apart the
constraints choose another reference register for the core ports' budgets:
``u_window_sequencer.tag_output[0]`` in place of
``u_cal_table.g_word[8].data[12]`` at fast. Sign-off's timing takes the same
register and passes.

Sign-off and checks
-------------------

The sign-off of signoff/sagaing_pre_sized.toml checks the frozen table
against release 2.0's final DEF (ports, logic, clock tree, placement apart
from the nine moved cells, pins, pin order and outline) and the goals of no
added or removed cell, at most 14 resized and at most 9 moved. A run with
``--record`` wrote the figures into runs/signoff.csv and failed only on the
committed views, which were still those of the first cut. With the views
committed again the release run (``signoff run
signoff/sagaing_pre_sized.toml --release``, 12 minutes 5 seconds at 8
cores) reads::

    PASS  frozen       8 of 8 items passed, 214 s
    PASS  goals        7 of 7 items passed, 0 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS sagaing_pre_sized: 32 passed; not applicable: levels, faults

Its frozen figures are 0 cells added or removed, 14 resized, 9 moved and 184
nets whose wires differ from release 2.0's: the stage's 27 and 157 more that
the detailed router moved aside to make room, 11 of them clock nets. The
clock tree's cells, places and sinks are unchanged. The port skew is 0.112
ns at slow against release 2.0's 0.108 ns, and the static drop 0.182%, as on
release 2.0.

The failing runs of the stage (``make sized-fails``) stop on a cell named by
a master it does not have, before any change, and catch a cell outside the
list that is shifted by one site::

    Error: size_eco.tcl, 81 size fix: rebuffer1240 is sg13g2_buf_1, not sg13g2_buf_2
    CHECK cells: rebuffer9109 changed
    ERROR: size fix: 1 faults

The four analyses ran on release 2.1's views with their failing runs
(``make sized-analyses``). The wire-current check first stopped on the DEF's
``TAPER`` keyword, which a net with a routing rule carries where it narrows
at a pin, and now reads such a piece at the layer's own width (commit
ba8676b).

Switching windows
-----------------

R17's crosstalk delay bound applied no switching windows. The check now
adds a window round after the bound converges (integration notes,
Crosstalk delay): a pair whose windows under the bound cannot meet in a mode
and corner is counted once, and every other pair keeps the bound's factors
(commit 24bfa9c). Two ways of doing more were tried and not kept:

- Taking the slew rule again in the window round raised 5 coupling ends on
  release 1.5, because the timer's slews do not always fall with the
  factors (up to 16 ps slower at a slow pin), and pairs at a tie flip.
- Further rounds on the refined windows raised 98 ends at shift fast in
  round 3. The cause was in the constraints: the port budgets count from a
  reference register that the SDC picks from the timing it finds, and on
  release 2.0 the refined run picked ``u_line_buffer.g_buffer[2].captured[37]``
  in place of ``u_cal_table.g_word[1].data[0]``, which moved every
  ``s_axis_tdata`` window out by about 55 ps. Each session now reads the
  extracted SPEF before the SDC, so every run keeps the flow's register.
  With that fixed, full rounds on release 1.5 converged in 6 rounds and
  gained only 0.019 ns of setup over the single round, so the check keeps
  one round.

The window round refines 7 to 10% of the coupling ends, and no refined pair
meets again in the refined round's windows. Worst slack without and with the
windows, in ns, from the working build at commit 24bfa9c::

    check              release 1.5        grade              release 2.0        release 2.1
    func setup, slow   -3.965 -> -3.919   -2.922 -> -2.854   -5.188 -> -5.171   -5.219 -> -5.199
    shift setup, slow  +1.660 -> +1.660   +0.966 -> +0.966   -0.063 -> -0.063   -0.066 -> -0.066
    func hold, fast    -0.241 -> -0.237   -0.223 -> -0.218   -0.204 -> -0.142   -0.209 -> -0.153
    shift hold, fast   -0.243 -> -0.236   -0.317 -> -0.254   -0.226 -> -0.154   -0.278 -> -0.207
    items failed       15 -> 15 of 50     16 -> 16           21 -> 19           21 -> 19
    check run time     7 min 32 s         6 min 28 s         7 min 40 s         7 min 7 s

Release 2.0's accumulate-loop hold clears in both modes. Everything else
that failed still fails, on the same worst paths. The window-free shift hold
differs from R17's (-0.309, -0.328 and -0.220 ns) because of the reference
register alone. The new failing run couples 0.15 pF between the outputs of
the ``m_axis_tvalid`` and ``m_axis_tlast`` flops, whose windows meet, and
must fail on the port that passes in its baseline::

    BASELINE crosstalk setup func slow output port: +1.143 ns, u_pixel_output.m_axis_tvalid$_DFF_PP0_/Q -> m_axis_tvalid
    FAIL crosstalk setup func slow output port: -0.659 ns (baseline +1.143 ns), u_pixel_output.m_axis_tvalid$_DFF_PP0_/Q -> m_axis_tvalid

On release 2.1 the same input reads +0.007 ns without the windows and
-0.011 ns with them, since the output budgets count from the reference
register's clock arrival, which the refined factors move; the run still
fails as it must, but with little to spare there. A copy of the check whose
overlap test calls every pair apart passed this input on release 1.5, before
the reference-register fix; that was not
repeated after the fix or on the other layouts. Two weaknesses stay: the
timer is not quite monotone in load (one window of release 1.5 grew 18.8 ps
against falling factors, likely from the early files' negative
capacitances), and ``scan_in[0]`` to ``scan_in[6]`` have no clock domain in
functional mode, so they take no window, which is conservative.

Runs from clean clones
----------------------

CI from a clean clone of commit 27e0a61 with an empty HOME (.ci/run) took
19 minutes 8 seconds beside the run below and ended with exit 0. CI had
failed on the commit before this record's first with a failed compile of
the low-power bench while the disk stood at 99% full; with old build
folders removed the same commit passed CI in 17 minutes 35 seconds.

``make signoff`` from a clean clone of commit 21cf3a6 with an empty HOME and
build folder ran for 3 hours 8 minutes and was then stopped for the end of
the session, inside release 2.1's own checks. Up to there it rebuilt every
layout, matched all 21 files of runs/layouts.sha256, release 2.1's included,
and printed SIGNOFF PASS for sagaing_pre_spare (32 checks), sagaing_pre_metal
(32), sagaing_pre_wide (31) and sagaing_pre_sized (32), with the own checks,
reason runs, sweeps and mutants of releases 1.5 and 2.0 passing on the way.
Release 2.1's own checks, its failing runs and its analyses ran in full in
the first clean clone above, and the windowed crosstalk check in the working
build. The analyses of the four layouts, which ``make signoff`` runs one
after the other at about 45 minutes each, were not reached, so a whole run
now takes about 6 to 7 hours.

Not run
-------

- The crosstalk delay bound is not met and no fix is attempted: it needs a
  new layout (R17).
- Releases 1.5 and the grade keep their glitch misses (47 and 46 nets). Four
  of release 1.5's nets would still fail at size 4 in a re-solve, so their
  fix needs spacing or local tie cells, and each layout needs a point
  release of its own.
- ``make signoff`` was not run to its end; the analyses at its end ran
  from the first clean clone (release 2.1, window-free crosstalk check) and
  from the working build (the windowed check on all four layouts).
