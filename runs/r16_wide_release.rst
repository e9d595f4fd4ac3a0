R16 release 2.0
===============

Release 2.0 is the wide-line derivative of R14 and R15, closed and handed
off. This record covers one more attempt at the global-route demand over the
reserve, the review of the hand-off and its fixes, the hand-off views, and
the runs from clean clones that released it: ``signoff run
signoff/sagaing_pre_wide.toml --release``, and ``make signoff``, which builds
every release and signs off releases 1.4, 1.5 and 2.0.

Demand attempt
--------------

R14 and R15 traced the demand to the read multiplexer. Its gates take the
448 nets of the seven capture rows and settle at M1E's inner corner, the
point of least wire to those rows, to the output FIFO in corridor A and to
the banks. The buses of corridor B (M2E, NE and NW) come down the east edge
of the centre gap to it, and those of SE and M1E come in along corridor A,
so the two corners of the gap beside M1E and M2E carry them all. A trace of
the nets in the gcells over the reserve on R15's final layout gave 266 read
nets of 858, 123 of them from M2E and NE.

The netlist leaves no cheaper split. Each capture bit drives three gates,
one for the drain's beat and one for the swap of each row parity, and the
swap gates pair the two halves of one buffer. Holding those gates beside
their capture rows would send 128 nets from each SRAM instead of 64, and
the three multiplexers share every input, so the buses can only meet. The
attempt therefore spreads where they meet. Each trial ran from R15's scan
netlist and floorplan; placement was judged by a fresh global route and the
setup classes with ideal clocks, and the two band trials were taken on
through the ECO stage::

    trial                                      placement            setup classes at placement       routed
                                               over the reserve     lane    crossbar  accumulate
    R15, the multiplexer free                  21 H + 39 V = 60     +0.661  +0.609    +0.608
    T1 placer judges against the reserves      34 H + 49 V = 83     +0.622  +0.549    +0.848
    T2 two empty sites beside each gate         9 H + 124 V = 133   +0.607  +0.034    +0.624
    T3 T1 and T2                               21 H + 204 V = 225   +0.258  +0.216    +0.643
    T4 band y = 500 to 560 um across the gap    1 H + 33 V = 34     +0.732  +0.389    +0.359    see below
    T5 band y = 715 to 775 um (the spine)      12 H + 104 V = 116   +0.530  +0.620    +0.278
    T6 T4 from x = 1000 um                      6 H + 42 V = 48     +0.313  +0.081    +0.296    see below

The options are ``PLACE_ROUTE_RESERVE``, ``PLACE_READ_MUX_PADDING``,
``PLACE_READ_MUX_BAND`` and ``PLACE_READ_MUX_WEST`` of the placement stage,
all off in every released layout (for example ``make wide-demand
wide-run-path-classes WIDE_FLOW_DIR=build/wide_try4/flow
PLACE_READ_MUX_BAND="500 560"``).

- T1. The placer's own routability pass judged its routes against every
  track, while the router and the demand figure take the reserves. Given the
  reserves it read its worst 1% of gcells at 1.08 of its target, not 1.19,
  and stopped there, and the demand rose to 83 tracks.
- T2 and T3. Padding spread the multiplexer but not its entry: the corridor B
  buses still came down the east edge, now to a band along M1's lower edge,
  and the crossbar lost up to 0.58 ns to the room taken.
- T4. A band of 60 um across the whole gap, just under M1, holds the
  multiplexer's 941 gates. They spread along it (the gates of ten sampled
  bits of three buffers lie from x = 830 to 1415 um, against 1230 to 1410 um
  when free), so the buses cross the gap at many places instead of at the
  corner. It cleared corridor A and halved what is left at M2E's
  corner.
- T5. The same band at the spine, among the banks' rows, gave 116 tracks
  and the lowest accumulate loop of all trials (+0.278 ns).
- T6. With its west end at x = 1000 um, clear of the crossbar's column, the
  band gave 48 tracks at placement but 106 at global route, and lost more
  setup than T4.

T4 through the clock tree, routing and ECO stage, against R15's layout at
the same stage::

    figure                                       R15       T4
    flow global route, tracks over the reserve   130       27
    fresh route of the routed layout             107       47
    setup at slow, worst (read capture)          +0.471    +0.365
    accumulate loop                              +0.845    +0.737
    crossbar merge                               +0.576    +0.368
    lane product                                 +0.502    +0.467
    line-buffer A_CLK ahead, after OCV, slow     0.619 to 0.666   0.568 to 0.650

T6 routed at +0.224 ns on the read capture, with the crossbar at +0.147 and
the accumulate loop at +0.435, and 106 tracks over the reserve at global
route.

T4 is the best figure, 47 tracks, as low as release 1.5's. It costs the
accumulate loop 0.108 ns and the read capture 0.106 ns, and the crossbar
0.208 ns, and T6 lost more on each. Both band trials cost the crossbar and
the accumulate loop, which sit beside the band, and the read capture lost
the advance of a few capture registers to the changed clock tree. Because the
attempt was to be kept only without such a cost, the release keeps R15's
layout, whose demand is 107 tracks over the reserve with every edge inside
its tracks. What limits it is the floorplan: corridor B's three line buffers
must bring 192 read bits to a multiplexer that the output FIFO and the
banks hold near corridor A, and the only way found to spread them takes the
room that the crossbar and the banks use.

Review of the hand-off
----------------------

A fresh review read the integration notes, the LEF, the four Liberty models
and both SDC files as a chip integrator would (design review, H1 to H6). It
found no serious fault. Two moderate faults changed the views and the notes:

- H1. The views' SDC named the slow library in every driving cell, and a
  timing session at fast with only the fast libraries stopped at line 1354::

      Error 115: sagaing_pre_func.sdc line 1354, library 'sg13g2_stdcell_slow_1p08V_125C' not found.

  The SDC writer now drops the library, and the own check ``view-sdc`` reads
  each mode's SDC with one corner's libraries at slow and at fast. Its failing
  run puts the library back and must fail at fast, and does with the line
  above.
- H2. Nothing told the chip that its eight SRAMs have no test access, or
  that both resets must stay high through shift. The notes now say both.

The minor ones: the LEF now covers TopMetal1 between the supply straps
(H4), the block's 1% share of the drop is a goal of the sign-off
configuration (H5), and the notes give the chip's share of the
``rst_core_n`` bound in shift, the recovery figure, both clocks' latencies
and ``htrans[0]`` among the unused inputs (H3, H6). The interface note had
about 20 cycles from the release of ``rst_core_n`` to ``s_axis_tready``; a
four-state run of the reset bench's sequence on the derivative's RTL counted
24, and it now says about 25, as the integration notes did.

The latencies in the notes were read by OpenSTA on the hand-off netlist and
SPEF, with clocks of 0 ns transition and no OCV::

    clock        slow mean (range)            fast mean (range)
    clk_core     2.158 ns (2.001 to 2.262)    0.909 ns (0.839 to 0.940)
    clk_fabric   0.543 ns (0.536 to 0.555)    0.229 ns (0.218 to 0.232)

Hand-off views
--------------

The LEF and the four models are committed in views/sagaing_pre_wide, and
sign-off's ``rebuilt`` check holds them to the ones built. The netlist, both
SPEF files and both SDC files are not committed; runs/layouts.sha256 now
holds their SHA-256 with the derivative's DEF and GDS, and release 1.5's DEF
and GDS with R13's figures. ``make signoff`` builds release 1.5 and the
derivative's views before it compares the list. The view checks on the
built views (``make wide-view-checks``)::

    PASS LEF pins against the RTL, four models against the RTL, LEF size
    PASS west, east, north and south pins, supply pins, nothing on TopMetal2
    PASS obstructions (Metal1 to Metal5 and TopMetal1, no pin under them)
    PASS outline against the DEF, pins against the DEF
    PASS func and shift models against flat timing at slow and fast, within 10 ps
    PASS both SDC files at slow and at fast, 2 clocks each
    failing runs: a moved pin (edge, obstruction and DEF), a dropped pin and a
    narrowed bus fail exactly;
    outputs 15 ps late fail exactly their own groups; the slow library at fast fails

The SRAM checks on the final layout, each with its failing run::

    make wide-eco-advance      line buffers 0.619 to 0.666 ns ahead after OCV at slow (at least 0.4)
    make wide-advance-fails    CHECK SRAM advance: ... under 5.0 ns
    make wide-sram-inputs      PASS SRAM inputs: 56 pin groups, at least 0 ns (A_ADDR hold 0.231 ns)
    make wide-sram-inputs-fails FAIL SRAM inputs: ...g_buffer?0?...A_ADDR* hold in func: 0.231, under 0.5 ns

The SRAM checks and the comparison of the LEF with the DEF ran in the
working checkout on the same layout (DEF a8d151bb...), after the clean clone
of ``make signoff`` had started; later commits add them to ``make signoff``.
The comparison with the DEF also passes, and its failing run fails, on the
views of releases 1.4 and 1.5.

Release run
-----------

A clean clone of commit d464585 with an empty HOME built the derivative's
layout and views (``make wide-views``), matched runs/layouts.sha256 for all
seven of its files, and ran ``signoff run signoff/sagaing_pre_wide.toml
--release``, in 13 minutes 33 seconds in all::

    PASS  rebuilt      5 of 5 items passed
    PASS  slack        42 of 42 items passed
    PASS  mutants      2 of 2 items passed   (28 of 30 and 19 of 20; the extra bench does not count)
    PASS  ir           2 of 2 items passed
    PASS  goals        3 of 3 items passed   (16 cycles, die 3.3261e+06 um2, ir_drop_pct 0.18225, at most 1)
    PASS  record       21 of 21 items passed
    SIGNOFF PASS sagaing_pre_wide: 31 passed; not applicable: frozen, levels, faults

    setup/func/slow      +0.420 ns  line buffer 5 A_DOUT[15] to captured[15]
    setup/shift/slow     +1.384 ns  rst_core_n to g_bank[2] unit gate GATE
    recovery/shift/slow  +1.168 ns  rst_core_n to line buffer 0 enable_register RESET_B
    hold/func/fast       +0.059 ns
    port_skew clk_core   0.108 ns slow, 0.058 ns typical, 0.038 ns fast
    drop                 0.119% VDD (1.42 mV), 0.182% VSS (2.19 mV)
    power                25.80 mW, 100% of pins annotated

The mutants' survivors at the release are the cache's (a tag bit of word 6,
which only the cache bench catches, as since release 1.3) and release 1.1's
two, argued in the specification. R15 quoted +1.384 ns for shift, which is
sign-off's setup item. The recovery item, +1.168 ns here, was not quoted
then. The layout is R15's byte for byte, so no margin fell.

make signoff
------------

``make signoff`` in a clean clone of commit d464585 with an empty HOME and
an empty build folder took 2 hours 24 minutes 35 seconds (8,675 s) and
ended with exit 0. For its first 18 minutes CI shared the machine. It built
every release and compared the list::

    build/flow/final/sagaing_pre.def: OK              (and .gds)
    build/eco/final/sagaing_pre.def: OK               (and .gds)
    build/grade/flow/final/sagaing_pre.def: OK        (and .gds)
    build/release_1_3/flow/final/sagaing_pre.def: OK  (and .gds)
    build/release_1_4/final/sagaing_pre.def: OK       (and .gds)
    build/release_1_5/final/sagaing_pre.def: OK       (and .gds)
    build/release_2_0/final/sagaing_pre.def: OK       (and .gds)
    build/release_2_0/views/sagaing_pre.v, _slow.spef, _fast.spef, _func.sdc, _shift.sdc: OK

and then signed off releases 1.4, 1.5 and 2.0 whole, without the release
bars, each with its own checks::

    SIGNOFF PASS sagaing_pre_spare: 32 passed; not applicable: levels, faults
    SIGNOFF PASS sagaing_pre_metal: 32 passed; not applicable: levels, faults
    SIGNOFF PASS sagaing_pre_wide: 31 passed; not applicable: frozen, levels, faults

The derivative's own checks, each with its failing run (the figure of the
failing run in brackets)::

    scan shift           8 chains, 0 mismatches                  (chain 3 broken)
    four-state reset     RTL and netlist, 1716 samples, 0 unknown (s_axis_tready unknown at 3.0 ns)
    gated flops          98.1%                                    (84.5% with the line buffers' gates bypassed)
    starting utilization 54.05% with the spare plan's area        (56.37% on a shrunk core)
    idle ratio           6.1% (1.446 mW idle)                      (19.6% with every unit gate bypassed)
    clock skew           clk_core 0.243 ns slow, 0.108 ns fast    (1.006 ns at fast with a rewired flop)
    TopMetal2            0 shapes                                  (two strips 3 um apart: 1 violation)
    strict antenna       0 markers                                 (a probe at ratio 459.5)
    views                as above, from the clean clone

    power on 1024-pixel lines (wide_frames): 26.3 mW, 1.34 mW in the SRAMs, 5.40 mW in the clock network
    fresh route: Horizontal 20 gcells over the reserve by 25 tracks; Vertical 68 by 82
    random-start sweep: 33 of 40 without the start pulse, 40 of 40 with it; the synchronous-reset fault 0 of 40
    mutants of the new logic: 31 of 31 caught; release 1.5's 18 of 18

The reason runs failed as they must: release 2.0's bench on release 1.5's
RTL (``wide_registers``, ``wide_frames``) and release 1.5's bench on release
1.4's RTL.

Against the README, what the run printed for releases 1.4 and 1.5 agrees
with the table (func +0.880 ns, shift +2.823 ns, hold +0.056 ns, skew 0.086
and 0.084 ns, drop 0.131%, power 25.32 and 25.33 mW, idle 6.9%, gated flops
98.2%, own skew 0.229 and 0.124 to 0.125 ns, 41,934 cells), with two
differences. The shift figure in the table is sign-off's setup item; its
recovery item reads +2.393 ns on both, now stated under the table. The
starting utilization prints 55.77%, from the placed netlist before the spare
cells, where the table gives 56.60% with them; the README now says so. For
the derivative it printed the figures of its table.

CI
--

CI from a clean clone of commit d464585 with an empty HOME (.ci/run) took
17 minutes 56 seconds beside the clean-clone ``make signoff`` and ended with
exit 0. At commit 0602e27, which adds the SRAM checks to ``make signoff``,
the comparison of the LEF with the DEF and this record, it took 16 minutes 5
seconds on its own, exit 0.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - R15, first full pass
     - R16, release 2.0
   * - Sign-off
     - SIGNOFF PASS, 30 checks, no release bars, no committed views
     - SIGNOFF PASS, 31 checks with the release bars, views committed and
       rebuilt
   * - Setup at slow, func; shift setup and recovery
     - +0.420 ns; +1.384 ns, recovery not quoted
     - +0.420 ns; +1.384 ns and +1.168 ns
   * - Hold at fast, port skew
     - +0.059 ns, 0.108 ns
     - +0.059 ns, 0.108 ns
   * - Drop, VDD and VSS
     - 0.119%, 0.182%
     - 0.119%, 0.182%, goal at most 1%
   * - Power, sustained and 1024-pixel lines; idle ratio
     - 25.80 mW, 26.30 mW; 6.1%
     - 25.80 mW, 26.30 mW; 6.1%
   * - Demand over the reserve, fresh route
     - 107 tracks
     - 107 tracks (best trial 47, not kept)
   * - Cells, standard-cell area
     - 40,878, 726,413 um2
     - 40,878, 726,413 um2

Not run or open
---------------

- The demand over the reserve stays at 107 tracks; the plan aimed at none.
  It is not a sign-off item.
- The spare plan is 1,317 um2 over the outline's allowance, and two of its
  rules differ from release 1.4's (R15).
- Crosstalk, dynamic drop and electromigration were not analysed. Sign-off's
  DRC leaves out density and reads the SRAMs as black boxes, and the release
  run left out the kit's extra rules (a release of over 10,000 cells); the
  whole run in ``make signoff`` ran them.
- Idle power on 1024-pixel lines was not measured.
- ``make signoff`` at d464585 did not yet run the SRAM advance and input
  checks or the comparison of the LEF with the DEF; they ran in the working
  checkout on the same layout, as above.
- The other releases (1.0, 1.1, 1.3 and the grade) were held to their
  SHA-256 and not signed off again.
