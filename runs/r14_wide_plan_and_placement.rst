R14 wide-line derivative: plan, RTL, bench and placement
========================================================

Release 2.0 is release 1.5's function for lines of up to 1024 pixels, on seven
512x64 line buffers and an outline of its own. This record covers the plan's
choices, the review of the plan, the RTL and bench patches, the first
synthesis and the placement on the grid floorplan, up to the first full pass
(R15). The specification (Wide-line derivative (release 2.0)) holds the plan.

Plan and review
---------------

Two choices came first. The read stays one cycle: the 512x64 takes 6.42 to
6.59 ns from ``A_CLK`` to ``A_DOUT`` at slow, so the capture registers stay at
the pins and the SRAM clock arrives at least 0.4 ns early. A two-cycle read
would halve the drain's rate, because the drain reads one word a cycle from
one buffer. The floorplan puts the eight SRAMs in a grid of two columns and
four rows with every pin edge facing one of two corridors and the banks in the
centre gap, so that no mouth carries more than two SRAMs' interfaces.

A review of the plan from the requirements and the specification alone found
one moderate and five minor faults (design review, W1 to W6). The moderate
one was a test gap: no listed ``WIDTH`` write set a bit above [10:0]. The
minor ones corrected figures of the plan (SRAM input hold at fast and a delay
cell on every enable, the read budget at the tree's transitions, the drop
estimate, the outline's ratio on the core, the request wire of 1.65 mm). The
plan was fixed before the first full pass.

RTL and bench
-------------

``eco/release_2_0.patch`` widens every count that carries W or a column by one
bit, moves the line buffers to ``sram_512x64`` with a 9-bit word, sets
``WIDTH``'s reset to 1024 and its range to 16..1024, and sets ``ID`` to
0x5052_0302. It adds no lint warning to release 1.5's 13. Counter paths keep
at least 2.5 ns of slack with ideal clocks, so no path was restructured.

``eco/release_2_0_bench.patch`` changes the twelve runs only where the
register map differs, and adds five tests as follow-ons (sign-off takes
twelve runs at most): 1024-pixel frames through every buffer's depth, zones at
1024 and 1022, ``WIDTH`` writes, the collision run at 1024 and each reset
alone past column 512. Results on the derivative's RTL::

    PASS  bench        16 of 16 items passed
    FIGURE cycles_per_position 16.0000      (wide_collision, W = 1024)
    frame gap 1,587 cycles at W = 1024      (3W/2 + 51)
    coverage 99.734% lines, 99.320% branches (release 1.5: 99.73%, 99.32%)
    make wide-mutants: 30 of 30 caught, 11 equivalent left out with reasons
                       (31 with design review W1's mutant, R15)

``make wide-reason`` runs the same bench on release 1.5's RTL, where all twelve
runs fail, first on::

    ERROR registers ... ID reads 50520202, expected 0x50520302 (version 3, LANES = 2)
    ERROR registers ... read of 0x004: expected 00000400, got 00000200
    ERROR wide_frames ... frame 1 row 0 columns 0,1: expected 320567,320458 ..., got 530282,616339

Random start (design review, S29)
---------------------------------

The locked bench's ``both_resets`` run failed on 7 of 40 random start seeds
(6, 7, 14, 16, 19, 24 and 29) on release 1.5's RTL, and on the same seven on
release 2.0's. In each the output of the ``clk_core`` reset synchronizer
starts low, ``rst_core_n`` clears flops that are already 0, the net never
falls, and the simulator, which applies the asynchronous reset on that edge,
leaves ``s_axis_tready`` or ``m_axis_tvalid`` at its random 1 until the first
``clk_core`` edge. Silicon acts on the level, so the cause is the simulation's
start and the RTL stays. ``make wide-reset-sweep`` shows it (see R15 for the
counts).

Synthesis
---------

The first synthesis of the derivative at 140 MHz::

    unit                  cells    flops     area_um2  macros
    element_lane           3572      412      50200.6       0
    window_bank           16362     2480     253547.2       0
    line_buffer            1647      881      49429.7       0
    ...
    total                 31058     6358     548476.6       8
    cells 30152   (sign-off's synth_cells 30144)

Release 1.5's RTL through the same synthesis gave 29,985 cells and 6,331
flops, so the wider counters add 27 flops and 2,870 um2 (0.5%).

Outline and placement
---------------------

The floorplan derives the outline from the netlist::

    outline: cells 634472 + spares 19846 + macros 1100205 um2 at 54% = 3249117 um2
    outline: core 2207.52 x 1470.42 um (1.501:1), die 2227.68 x 1493.10 um, utilization 54.05%

Placement at the slow corner with ideal clocks, OCV and uncertainty, worst
path of each class::

    class                         stand-in    real RTL
    line-buffer read capture       -0.166      -0.167   (448 endpoints, TNS -70.958)
    lane product                   +0.394      +0.661
    crossbar merge                 +0.512      +0.609
    accumulate loop                +0.827      +0.608
    clock-gate enable              +0.738      +1.049
    SRAM launch                       -        +5.399
    input / output port               -        +0.928 / +1.413
    calibration read capture       +1.193         -

The stand-in was release 1.5's RTL with the line buffer's macro swapped, run
while the patch was written. Only the read capture is short, by 2.3% of the
period, which the early SRAM clock covers after the tree (R15). The placed
design has 35,429 cells at 54.4%, with chains 0 to 6 of 895 to 898 flops and
chain 7 of 86.

The first placement read -0.278 ns on the read capture, because the flow
platform's 512x64 view gives the output capacitance limit as a string and the
repair put a buffer on all 448 read-data pins. Placement now reads the
PDK's SRAM views, as the later stages do.

Global-route demand
-------------------

A fresh global route of every net of the placed design, with the flow's
reserves and no trees, counts the gcell edges whose demand passes the
reserve. No edge is short of tracks in any of these runs::

    placement                         horizontal          vertical            worst class
                                      gcells/tracks/max   gcells/tracks/max   besides capture
    stand-in                          21 / 34 / -         102 / 409 / 7       +0.394
    real RTL                          34 / 58 / 6         77 / 108 / 5        +0.406
    read multiplexer held in the
      centre, fill 0.5                112 / 173 / 5       334 / 622 / 7       -
    same, fill 0.25                   23 / 30 / 3         113 / 441 / 8       +0.285
    single-SRAM gates held            16 / 21 / 4         39 / 39 / 1         +0.608

- On the stand-in the placer put the write-data selects of the line buffers
  far from their pin registers (a median of 536 um for NW), and repair buffers
  shared between NW's and M1W's selects ran about 46 nets up the 14.7 um strip
  between the west die edge and M1W (22 tracks on 15).
- The read multiplexer of the seven ``captured`` buses settles at M1E's inner
  corner (about x = 1432, y = 540 um), the point of least wire to the seven
  capture rows, not in the spine as the plan drew it. Held in a block at the
  core's centre it moved the congestion into the block and cost the
  accumulate loop up to 0.45 ns, so it stays free.
- Holding each gate that feeds one SRAM's pin registers alone in the rows
  behind them (``PLACE_SRAM_GATES``) brought the selects within 8 to 9 um of
  their registers for six of the seven buffers and cleared the strip. Holding
  the whole cone of those selects brought 406 tracks back into the strip.

What is left, 60 tracks over the reserve, comes from the buses of M1E, M2E
and NE meeting the read multiplexer at M1E's corner. R15 gives the figure on
the routed layout.
