R10 160 MHz grade
=================

The 160 MHz grade lays out the function of release 1.1 again for ``clk_core`` at
6.25 ns, on release 1.1's outline, ports, pins and pin order. This record covers
the baseline and where its time goes, the attempts that led to the grade's
settings, and the sign-off of all three configurations from a clean clone.

Baseline
--------

The release 1.1 RTL was synthesized for 6.25 ns with the standard grade's
settings and taken through placement, the trees, routing and the ECO stage on
the present floorplan, scan flops, clock gates, OCV and uncertainty included.
A first run let the pin placer choose the pins (B0). It met the clock with
+0.443 ns at sign-off (``setup_slack_ns=0.44347``), but 141 of the 444 signal
pins had moved from release 1.1's places, so the floorplan now takes every pin
from release 1.1's committed LEF. With those pins the baseline (B1) routed at
+0.237 ns in the flow's own timing. ``make grade-paths`` splits the worst path of
each class; the specification (160 MHz grade, Where the time goes) gives the
table and the fix that follows for each class. The worst paths of B1, routed::

    lane product       +0.271  g_lane[0].u_element_lane.weight_count[2] -> product_value[15]
    clock-gate enable  +0.322  u_sample_input.active -> u_cal_table.u_unit_gate (GATE)
    input port         +0.325  m_axis_tready -> u_pixel_output.u_output_gate (GATE)
    crossbar merge     +0.359  g_lane[1].product_slot[3] -> u_product_crossbar.g_bank[2].g_port[0].port_value[15]
    accumulate loop    +0.505  g_bank[0].g_port[0].port_operand[0] -> g_bank[0].g_entry[2].value[27]
    SRAM read capture  +0.823  u_line_buffer.g_buffer[0] A_DOUT[24] -> captured[24]

The logic classes spend 5.0 to 5.4 ns in their cells and almost nothing in the
RC of their wires. The coarse gates' enables lose 1.66 ns because each gate is a
trunk tap, a subtree ahead of its registers. The SRAM read capture is the worst
path with ideal clocks (+0.148 ns: 5.43 ns of access and 0.34 ns of setup) and
gets 0.5 ns back from the early SRAM branch.

For comparison, release 1.1's own netlist, synthesized for 7.14 ns, was taken
through the same flow under the grade's constraints and pins (A0). It routed at
+0.376 ns, better than B1. The two differ only in synthesis, so a single run
resolves no change smaller than about 0.15 ns, and each attempt below was judged
by the class it aims at as well as by the worst path.

Attempts
--------

Each attempt is a ``GRADE_TRY`` setting on top of the run it names, with the
worst slack at placement (ideal clocks, crossbar merge), at global route before
repair, and routed after the ECO stage, all at the slow corner in the flow's
timing, and the global-route demand over the reserve (horizontal and vertical
tracks).

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Placed (ns)
     - Global route (ns)
     - Routed (ns)
     - Over the reserve
     - Outcome
   * - A0
     - release 1.1's netlist for 7.14 ns
     - +0.176
     - +0.194
     - +0.376
     - 53 + 36
     - reference
   * - B1
     - synthesis for 6.25 ns, release 1.1's pins
     - +0.258
     - +0.315
     - +0.237
     - 6 + 52
     - baseline
   * - A2
     - B0, every pixel-output register in the east strip by its pin
       (``PLACE_EAST_CELLS='u_pixel_output.*'``)
     - +0.360
     - -1.026
     - -0.027
     - 3,612 + 9,544
     - dropped: the unit's inputs then crowd the channels
   * - A2b
     - B0, the output FIFO's read side beside ``m_axis_tready``
     - +0.284
     - +0.370
     - +0.195
     - 36 + 20
     - dropped: the input port class fell to +0.273
   * - C1
     - B1, repairs aim at 0.3 ns (``SETUP_SLACK_MARGIN=0.3``)
     - +0.314
     - +0.271
     - +0.310
     - 14 + 60
     - kept
   * - C2
     - B1, synthesis 10% shorter (``SYNTH_DERATE=0.10``)
     - +0.225
     - +0.406
     - +0.427
     - 11 + 83
     - kept: crossbar cells 5.15 to 4.85 ns
   * - C3
     - B1, pads above the coarse gates (``CTS_PADS_ABOVE_GATES=1``)
     - +0.258
     - +0.196
     - +0.171
     - 7 + 53
     - kept: gate enables +0.322 to +0.526
   * - D1
     - C2 and C3
     - +0.225
     - +0.406
     - +0.338
     - 6 + 88
     -
   * - D2
     - C1, C2 and C3
     - +0.347
     - +0.301
     - +0.541
     - 10 + 92
     - sign-off +0.535 ns
   * - E1
     - D2, cell density 25% in front of the middle mouth
       (``PLACE_MOUTH_DENSITY=25``)
     - +0.375
     - -0.836
     - +0.401
     - 62 + 401
     - dropped
   * - F4
     - D2, every input's buffer at its pin (``PORT_BUFFERS_AT_PINS=1``)
     - +0.347
     - +0.344
     - +0.480
     - 19 + 93
     - the grade

Attempts on the worst class. The first class to fail at the start was the
enable of a gate that a port or a register launches a subtree later. Three
attempts went at it: the output FIFO by its pins (A2), only its read side there
(A2b), and the pads above the gates (C3). The first two made things worse and
were dropped; C3 moved the coarse gates' enables from +0.322 to +0.526 ns and
their capture edge from 0.62 to 1.58 ns. The fine gate of the output registers
(``m_axis_tready`` to ``u_output_gate``) is not a tap and gains nothing from C3,
so it stays the grade's worst path, with about 0.45 ns. The logic classes took
the synthesis and repair settings (C1, C2); together they gave D2 +0.541 ns,
where no class fell under +0.50 ns.

Views. The Liberty models of D2 missed flat timing by up to 40 ps on ``scan_in[0]``
to ``[2]`` and ``[7]``, because those inputs had no buffer of their own and ran
up to 1.1 mm of wire to their first cell, which a Liberty pin can hold only as
capacitance. F4 puts every input's buffer at its pin and gives the scan inputs
one, as release 1.1's ECO did. The models then agree within the check's 10 ps.
F4 routed at +0.480 ns, the spread of a new placement.

The middle mouth. The demand over the reserve lies in one band at the lower
corner of the middle channel's mouth, 300 um west of the column, where the seven
line buffers' read buses meet the multiplexer that joins them: 393 of the band's
net crossings are ``captured`` bits. The multiplexer sits at the buses'
centroid, and the cell density there is already 0.2 to 0.3. Holding it to 25%
(E1) moved the multiplexer away from its inputs and quadrupled the demand, and
moving the output FIFO's read side east (A2b) lowered it to 56 tracks at the cost
of timing. The grade keeps 112 tracks over the reserve, against 45 in release
1.1, with no edge short of real tracks, and detailed routing is clean. It stays
open.

No RTL change was needed, so there was no new design review.

Where the time went, after
--------------------------

The grade's worst path of each class, routed, in the flow's timing at slow
(``make grade-paths``)::

    input port         +0.457  m_axis_tready -> u_pixel_output.u_output_gate (GATE)
    accumulate loop    +0.504  u_window_sequencer.command_cycle -> g_entry value
    lane product       +0.557  weight_count -> product_value
    crossbar merge     +0.563  product_slot -> port_value
    SRAM read capture  +0.705  u_cal_table A_DOUT[0] -> read_data[0]
    clock-gate enable  +0.774  u_sample_input.active -> a coarse gate
    output port        +0.999  m_axis_tdata
    SRAM launch        +2.824

The logic classes gained about 0.2 to 0.3 ns over B1 and their cells take 4.9
to 5.1 ns; the coarse gates' enables now capture at 1.33 ns instead of 0.62. The
calibration table's read capture became the SRAM class's worst, because its SRAM
branch now follows the pads of its unit, and still keeps 0.7 ns.

Sign-off
--------

The grade's bench is release 1.1's, all twelve runs with ``+period_ns=6.25``.
Its clock has a grain of 10 ps, so the runs apply 6.26 ns; sign-off accepts that
and times the layout at 6.25 ns. The workload and collision runs give 16.0 cycles
a position and the frame gap stays 147 cycles. Coverage (99.7% lines, 99.6%
branches) and mutants (29 of 30, 19 of 20, the same two survivors as release
1.1) were run again on the grade's configuration.

The run is a clean clone of f91f747 (build folder empty).
``make signoff SIGNOFF_ARGS=--record`` built and signed off all three
configurations, with the project's own checks on each, in 103 minutes, and
exited 0::

    SIGNOFF PASS sagaing_pre: 30 passed; not applicable: frozen, levels, faults, record
    SIGNOFF PASS sagaing_pre_eco: 31 passed; not applicable: levels, faults, record
    SIGNOFF PASS sagaing_pre_160: 31 passed; not applicable: levels, faults, record

The release runs in the same clone (``signoff run ... --release``) gave::

    SIGNOFF PASS sagaing_pre: 31 passed; not applicable: frozen, levels, faults
    SIGNOFF PASS sagaing_pre_eco: 32 passed; not applicable: levels, faults
    SIGNOFF PASS sagaing_pre_160: 32 passed; not applicable: levels, faults

Release 1.0 rebuilt with the SHA-256 of R08's DEF and GDS, and release 1.1's
final DEF has R09's SHA-256 (fadee33a...), so the new layout folders, constraint
lists and options left both releases as they were. ``--record`` left their rows
in runs/signoff.csv unchanged and added those of the grade. The grade's DEF and
GDS equal, byte for byte, those built in the working tree before the run. The
frozen check against release 1.1's final DEF found 0 changes in ports, pins, pin
order and outline, and the grade's LEF pins equal release 1.1's.

The own checks on the grade all passed: scan shift through all eight chains (7 x
808 to 809 flops on ``clk_core``, 86 on ``clk_fabric``) with 0 mismatches, no
unknown control output after reset on the RTL and the routed netlist, gated flops
99.7%, starting utilization 54.04% on the held outline, idle ratio 7.9% with the
workload at 6.25 ns, ``clk_core`` skew 0.241 ns at slow and 0.112 ns at fast,
nothing on TopMetal2, 0 strict antenna markers, and the Liberty models within
5.5 ps of flat timing in both modes, the bounded ports included. The grade's
constraints set no clock-path slew limit, so there is no clock slew check. Each
check's twin failed on its planted fault. Local CI from a clean clone with an
empty HOME took 9 min 56 s, with the grade's bench, placement, early sign-off
and equivalence.

.. list-table::
   :header-rows: 1

   * - Figure
     - R09, release 1.1 (140 MHz)
     - R10, 160 MHz grade
   * - Setup slack, func slow (ns)
     - +0.940
     - +0.450
   * - Setup slack, shift slow (ns)
     - +1.680
     - +1.377
   * - Hold slack, fast (ns)
     - +0.062
     - +0.056
   * - Port skew, slow (ns)
     - 0.068
     - 0.081
   * - IR drop, VDD and VSS
     - 0.167%, 0.137%
     - 0.206%, 0.166%
   * - Power, workload, typical (mW)
     - 29.17
     - 33.15
   * - Idle ratio, own check
     - 6.8% (1.66 of 24.52 mW)
     - 7.9% (2.20 of 28.00 mW)
   * - Placed cells
     - 37,495
     - 38,531
   * - Logic cells, synthesis of the RTL
     - 26,092
     - 26,763
   * - Standard-cell area (um2)
     - 664,528
     - 674,842
   * - Starting utilization
     - 53.97%
     - 54.04%
   * - Global route, tracks over the reserve
     - 45
     - 112 (19 horizontal, 93 vertical)

Not run or open: the kit's extra DRC rules in the release runs, which the
command leaves out for a block of over 10,000 cells (the whole runs ran them and
found nothing); the 112 tracks over the reserve at the middle mouth; crosstalk,
dynamic drop and signal electromigration, as for the standard grade. Each
attempt was run once, and the spread between runs is about 0.15 ns.
