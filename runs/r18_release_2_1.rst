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
   * - Crosstalk delay bound: func setup, shift setup, func hold, shift hold
     - -5.188, -0.063, -0.204, -0.220 ns
     - -5.219, -0.066, -0.209, -0.209 ns
   * - Wire current, worst ratio (1/r^2)
     - 0.276 (13.1)
     - 0.276 (13.1)
   * - Worst-cycle drop, VDD and VSS
     - 0.325%, 0.260%
     - 0.325%, 0.260%

The crosstalk delay figures of release 2.1 come from the same check as R17's
(scripts at commit be40c0a) and fail by as much as release 2.0's, on the
same paths. The 31 ps more of setup under the bound were not traced to a
net.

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

Not run
-------

- The crosstalk delay bound is not met and no fix is attempted: it needs a
  new layout (R17).
- Releases 1.5 and the grade keep their glitch misses (47 and 46 nets). Four
  of release 1.5's nets would still fail at size 4 in a re-solve, so their
  fix needs spacing or local tie cells, and each layout needs a point
  release of its own.
