R17 crosstalk, wire current and worst-cycle drop
================================================

Sign-off grounds each coupling capacitance once, solves the grid at average
power and does not judge the current in signal and clock wires. This run
added four own checks for these and ran them on the hand-off views of
release 1.5, the 160 MHz grade and release 2.0 (``make metal-analyses``,
``grade-analyses``, ``wide-analyses``; integration notes, Crosstalk, wire
current and worst-cycle drop). The layouts are the released ones, byte for
byte (runs/layouts.sha256). Each check has a failing run, and ``make
signoff`` runs all of them. Wire current and the worst-cycle drop pass on all
three layouts. Crosstalk delay and crosstalk noise fail on all three, and
those six misses stand in signoff/pending. No layout was changed.

Crosstalk delay
---------------

The bound times each mode with every coupling grounded at 2 (3 where the
aggressor is faster than the victim) for late arrivals at slow, and at 0
(-1) for early arrivals at fast. The first version chose the factors from
the ordinary run's slews. After the review (design review, A4) the factors
are chosen again from the bound's own slews until no pair widens, which took
5 or 6 rounds and widened 86% of coupling ends, against 61%. Against the
flow's baseline on the same SPEF, first version and final::

    check                 release 1.5                grade                      release 2.0
    func setup, slow      -3.173  -3.965 (+0.757)    -2.644  -2.922 (+0.480)    -4.753  -5.188 (+0.402)
    shift setup, slow     +1.765  +1.660 (+2.397)    +1.145  +0.966 (+1.422)    +0.338  -0.063 (+1.144)
    func hold, fast       -0.186  -0.241 (+0.058)    -0.134  -0.223 (+0.058)    -0.127  -0.204 (+0.069)
    shift hold, fast      -0.186  -0.309 (+0.058)    -0.216  -0.328 (+0.058)    -0.133  -0.220 (+0.069)
    func setup endpoints  1,936   3,008              -       3,705              -       3,732

    FAIL crosstalk setup func slow every group: -3.965 ns (baseline +0.757 ns),
      u_line_buffer.g_buffer[3].captured[55]$_DFF_P_/Q -> u_pixel_output.g_entry[5].word[55]$_DFF_P_/D

On the first version, with factors 2 and 0 on every pair and none wider,
release 1.5 still failed setup at -1.170 ns and hold at -0.064 ns, so the
result does not rest on the slew rule. Coupling is 53% of the wire
capacitance. The added delay, summed per net over the failing paths of the
first version, sits on long nets driven by X1 cells::

    top nets    share of added delay    endpoints cleared without it
    10          14%                     322 of 1,936
    100         44%                     994
    1,000       89%                     1,865

    net                                      added (ns)  ends  driver            load (pF)  length (um)  coupling
    net2454                                  101.0       72    sg13g2_buf_1      0.486      818          0.74
    u_line_buffer.g_buffer[1].captured[63]   65.2        72    sg13g2_sdfrbpq_1  0.345      605          0.77
    net9366                                  56.1        50    sg13g2_buf_1      0.432      1028         0.61

Trial T1, on the first version, tried to give the 300 worst nets (250 setup, 50 hold) a rule of
double spacing on Metal2 to Metal5 and route them again in a metal-only ECO
of release 1.5. OpenROAD's detailed route of the DEF stopped in its first
iteration (``DRT-1231``, a pin without an access point, on nets that were
not touched), so the spaced route was not measured. In its place the SPEF
was edited, moving part of the chosen nets' coupling to ground on the same
node, and the check was run on the copy. An unedited copy reproduces the
check exactly::

    change                                setup worst  TNS      fail   hold worst  fail
    none (as routed)                      -3.173       -1117.7  1936   -0.186      528
    300 nets, coupling halved             -1.807       -441.7   1261   -0.171      395
    300 nets shielded                     -1.699       -311.3   980    -0.170      327
    300 drivers one size up, in place     -1.916       -504.4   1392   not run
    every clock net shielded              -2.475       -391.9   706    -0.066      24
    clock nets and 300 nets shielded      -1.196       -67.8    207    -0.062      5

Halving the coupling stands for double spacing and is an estimate, not an
extraction. Shielding is the most that spacing can give. The clock tree,
routed without a spacing rule, is the largest single aggressor: its nets
switch faster than any data net, so they take the factor 3 everywhere.
With the clock nets and the 300 nets shielded, 207 endpoints of the
accumulate loop still fail by up to 1.196 ns, where a ``nor4_1`` and a
``nand2_1`` drive 0.06 and 0.24 pF with 1.5 and 2.3 ns slews. Meeting the
bound needs a new layout: a spacing or shield rule on the clock tree,
spacing on the line buffers' read and write buses, buffers on the long
X1-driven nets, and a placement that brings the crossbar's port registers
nearer to the banks' operand registers. No point release was made.

Crosstalk noise
---------------

The first version took the smaller of the charge-sharing bound and Devgan's
resistive bound as the peak. Most nets over their margin sat on the
charge-sharing bound, which leaves the holding driver out, and it failed
8 clock, 0 reset and 91 test nets on release 1.5. The second solved each
victim's RC network in ngspice with a holding resistor and aligned aggressor
ramps, and failed only 9 and 6 ``scan_en`` branches on release 1.5 and the
grade. The review then found the tie-high trees that hold ``RESET_B`` outside
every class, and aggressor slews taken with their own coupling counted once
(design review, A1 and A2). The final check takes every net that reaches a
clear, preset or clock pin, and aggressor slews from a run without coupling::

    class       release 1.5                  grade                        release 2.0
    clock       0.534 / 0.468,  1 of 2,443   0.265 / 0.470,  0 of 1,488   0.320 / 0.468, 0 of 2,412
    reset       0.737 / 0.537, 21 of 1,264   0.778 / 0.565, 17 of 1,234   0.492 / 0.477, 1 of 1,290
    test        0.925 / 0.568, 25 of 1,560   0.855 / 0.583, 29 of 1,548   0.555 / 0.481, 9 of 1,427
    (worst glitch / its receiver's margin in V, nets over)

    SUMMARY crosstalk-noise: 47 of 5267 nets over their margin (clock 1 of 2443, reset 21 of 1264, test 25 of 1560)

Every reset net over its margin lies in the tie-high tree, and every test net
is a branch of the ``scan_en`` tree: repair buffers and inverters of size 1
or 2 over the line-buffer flops, with 40 to 216 fF of coupling, 51 to 77% of
their capacitance. A re-solve with size-4 drivers clears release 2.0's 10 and
all but 4 of the others, whose long wires need spacing or a split. The ramp
alignment matters too: ramps that start together, rather than end together,
passed release 1.5's second version with one net over. The failing run
couples 200 fF from the synchronized core reset to a data net::

    FAIL glitch on u_core_reset.u_release.q (reset) at fast held high: 1.202 V over the margin 0.565 V of sg13g2_buf_2 A at load_slew11344

Signal and clock wire current
-----------------------------

The worst rectified average is a clock driver's single-cut via stack on
every layout: 0.305 of the 0.4 mA limit on release 1.5, 0.392 on the grade
and 0.276 on release 2.0. No net comes above half its limit. The RMS
current, for which the kit gives no limit, comes to 2.95, 3.23 and 2.47
times the DC limit on 46, 186 and 52 clock nets. The failing run gives the
root of the ``clk_core`` tree 2 pF of wire::

    FAIL wire current of clknet_0_clk_core on Via1: average 0.869 mA over the specification's 0.40 mA (tree)

Worst-cycle drop
----------------

The first version kept the three cycles of highest total power of each run
and of the resume windows. At average power it reproduced sign-off's drop on
release 1.5 (0.133% against 0.131% VDD) and release 2.0 (0.117% against
0.119% VDD, 0.181% against 0.182% VSS); on the grade it read 0.194% against
0.206%, because its own activity spreads differently, and sign-off's instance
powers on the same grid give sign-off's figure. Its worst was 0.246% VDD on
the grade, in a 33 mW resume cycle, above the 96 mW busy cycle's 0.214%. The
review read that as a sign that total power does not find the worst drop
(design review, A6), so the check now also keeps each of 16 regions' highest
cycle and solves them all (58 to 64 cycles a layout)::

    rail   release 1.5                         grade                               release 2.0
    VDD    0.182 -> 0.232  collision 52091     0.246 -> 0.283  workload 72896      0.165 -> 0.325  workload 59497
    VSS    0.168 -> 0.257  collision 52108     0.215 -> 0.232  collision 52540     0.181 -> 0.260  workload 38216

    FAIL worst-cycle drop VDD 2.830% is over the block's 1% share (workload cycle 72896 ..., currents times 10)

All stay far inside the 1% share. The worst cycles draw 16 to 65 mW, against
83 to 103 mW for the busiest, and on release 1.5 and the grade their drops sit
at the east edge after a frame ends. In only 6 to 9 of 16 regions did the
region's own cycle give that region's worst drop, so the figure is not a
bound: a cycle whose current spreads along a column of regions can still be
missed. Grid elements reach at most 31.9% of their limit (the grade's Metal1
rail, in a cycle; 24.0% at average power), which corrects the 18% that the
specification carried from R07.

Review
------

A fresh review read the four checks' methods, scripts and outputs as a chip's
sign-off engineer would (design review, A1 to A9). Three findings were
serious. Two were wrong passes: the tie-high reset trees outside the noise
check's classes (A1) and aggressor slews counted with their own coupling
(A2), whose fixes made release 2.0's glitch check and, with the factor
rounds of A4, its shift recovery fail. The third was the glue: a pending
check that stopped on a missing input was reported as open. The glue now
wants the check's ``SUMMARY`` line, and the same input fails::

    FAIL crosstalk: missing NONE/sagaing_pre.v (a views folder that does not exist)
    FAIL metal-analyses/crosstalk-delay did not run to its verdict

Runs from clean clones
----------------------

``make signoff`` in a clean clone of commit 0316b3d, with an empty HOME and
build folder, took 2 hours 16 minutes and ended with exit 0: every layout
matched runs/layouts.sha256, and sign-off printed SIGNOFF PASS for
sagaing_pre_spare (32 checks), sagaing_pre_metal (32) and sagaing_pre_wide
(31). That commit held the glue alone. The same clone, pulled to commit
6fd9dfc, then ran the analyses with which ``make signoff`` now ends, the three
layouts side by side (``make metal-analyses``, ``grade-analyses``,
``wide-analyses``)::

    layout        crosstalk-delay   crosstalk-noise   wire-current   cycle-drop   failing runs   time        exit
    release 1.5   OPEN 15 of 50     OPEN 47 nets      PASS           PASS         4 of 4 fail    40 min 45   0
    grade         OPEN 16 of 50     OPEN 46 nets      PASS           PASS         4 of 4 fail    37 min 55   0
    release 2.0   OPEN 20 of 50     OPEN 10 nets      PASS           PASS         4 of 4 fail    41 min 34   0

The figures of this record and of the notes are those of that run. CI from a
clean clone of 6fd9dfc, beside the analyses, took 16 minutes 56 seconds and
ended with exit 0.

Not run
-------

- No switching-window refinement of the crosstalk bound, no glitch
  propagation through buffers, and noise slews from functional mode only.
- No fix: every miss needs a new layout, and no point release was made.
- The drop's regions are not a bound, and the power is typical only.
- No spaced route (T1 stopped in the detailed route), so no router DRC count
  or extracted SPEF of a spacing fix.
- Crosstalk figures count from the hand-off SPEF, whose functional setup on
  release 1.5 is 0.123 ns below sign-off's own extraction.
