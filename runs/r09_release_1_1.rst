R09 release 1.1
===============

Release 1.1 gives a register-port access to the calibration table its lane slot
only between two positions (interface, Where requests meet). It is made as a
functional ECO on the routed database of release 1.0, which make builds from the
frozen RTL and scripts. This record covers the reason for the change, how the
ECO was brought to its final form, and the sign-off of its layout from a clean
clone.

Reason
------

The bench's table rewrite sequence writes words of the zone in use while a frame
streams, with every offset moved to another integer pixel step, at every phase of
a position, and takes each write from the position whose accept gap shows its
slot. On the frozen RTL (``make eco-reason``, ``+test=table_rewrite +seed=13``)
it fails::

    ERROR table_rewrite at 57473.430 ns [table rewrites while streaming]: table write of word 5 (zone 0, pair 5): its slot delayed position (8,1), accepted at core cycle 8032, before the address phase at core cycle 8033, so the write landed within that position
    ERROR table_rewrite at 72745.890 ns [table rewrites while streaming]: frame 1 row 0 columns 6,7: expected 501804,534566 (tdata=000828260007a82c), got 501668,534430 (tdata=0008279e0007a7a4)
    BENCH FAIL: 30 errors in test table_rewrite

Columns 6 to 11 of row 0 lie within reach of position (8,1), whose first pairs
read word 5 before the write and its later pairs after it. Sign-off takes twelve
bench runs, so in the bench of release 1.1 the sequence ends the
``table_phases`` run. That run's own stimulus also needed a change: with the
access end tied to a boundary, its spacing of 0 to 6 ``clk_fabric`` cycles after
an accept left phases 0 and 10 without an access (``ERROR table_phases ... no
table access issued at phase 0 of a position``). It now waits 0 to 15
``clk_core`` cycles at random, and every check of the run stands.

The design review of the change found five cases (S6 to S10 in the design
review): a wrong wait figure, a stale row in the derivation of the
``rst_fabric_n`` minimum, wording that a bench cannot verify, a term of the ready
prediction that the new grant makes dead, and one case that the full design
already covers. The RTL change is the grant condition in ``cal_table``, the
boundary flag from ``sample_input`` and the removal of the dead term.

ECO
---

Synthesis of the new RTL maps much unchanged logic into other gates, so the
netlists are compared by equivalence, not by structure: three registers get a
new next state (``u_cal_table.table_slot``, ``u_cal_table.served`` and
``u_sample_input.s_axis_tready``). Their fan-in cones, 104 cells, are copied
from the new netlist into the routed database of release 1.0, cut at registers
and ports. Seven old gates of the ``s_axis_tready`` cone then drive nothing and
are removed. The new cells are legalized with every start cell held, and only
the nets whose pins changed are routed again. The ECO stage's repair then runs on
the result.

Three tries in the working tree decided the final form. Timing here is the ECO
stage's own, with the router's extraction:

* New cells at the mean place of every cell on their nets, a few rounds. A cone
  input such as ``u_sample_input.active`` has loads across the west half, so
  cells drifted away from their drivers, and func setup at slow fell to -0.046 ns
  before repair and +0.229 ns after it, against +0.929 ns on release 1.0.
* Drivers and loads only, six rounds, from the origin for cells with no old
  neighbour: +0.858 ns, and the repair added 73 hold buffers at the release hold
  margin of 0.03 ns, 56 of them on sample register inputs that the ECO does not
  touch and that pass hold by 0.061 ns. The repair's hold margin is now set just
  under zero, so it pads only failing paths. After the review's RTL fix the
  new cones were laid out differently, and the same placement gave -1.290 ns on
  three endpoints: the path from ``u_window_sequencer.slot_counter[0]`` to
  ``s_axis_tready`` ran through cells up to 300 um apart, with 1.2 ns slews on
  unit-drive gates.
* All new cells start at the mean of the old cells they touch and settle over
  thirty rounds: +0.928 ns before repair, equal to release 1.0's. The repair
  only buffers three cone inputs whose fanout went over 8.

The shift-mode Liberty models read ``scan_in[0]``, ``[1]``, ``[2]`` and ``[7]``
up to 30.1 ps from flat timing on the release 1.0 layout, where those ports ran
up to 1.4 mm of wire before their first buffer. The ECO therefore also places a
``sg13g2_buf_4`` at each input pin whose first cell lies over 200 um away, which
takes those four pins from 80 to 169 fF to 5.1 to 5.8 fF.

Sign-off
--------

A clean clone of f02f3ae ran ``make signoff SIGNOFF_ARGS="--record -j 10"`` in
63 minutes, and the two release runs, side by side, took 10 minutes each. It built release 1.0 from the frozen sources and signed it off with
its own checks, then built the patched RTL, its synthesis, the ECO and the views
of release 1.1 and signed those off with their own checks. The release bars then
ran on both configurations::

    make release-1-0:           build/flow/final/sagaing_pre.def: OK
                                build/flow/final/sagaing_pre.gds: OK
    release 1.0, make signoff:  SIGNOFF PASS sagaing_pre: 30 passed; not applicable: frozen, levels, faults, record
    release 1.1, make signoff:  SIGNOFF PASS sagaing_pre_eco: 31 passed; not applicable: levels, faults, record
    release 1.1, --release:     SIGNOFF PASS sagaing_pre_eco: 32 passed; not applicable: levels, faults
    release 1.0, --release:     SIGNOFF PASS sagaing_pre: 31 passed; not applicable: frozen, levels, faults

The rebuilt layout of release 1.0 has the SHA-256 of R08's DEF (f037b6e6...) and
GDS (077177d3...), which eco/release_1_0.sha256 holds and the ECO checks before
it starts. ``--record`` left the rows of release 1.0 in runs/signoff.csv as R08
had them and added those of release 1.1. The ECO's layout equals the one built
in the working tree before this run, byte for byte.

The ECO's own log (build/eco/patch/eco.txt), with the lists cut::

    registers changed: 3
    cells added: 108
    cells removed: 7
    cells resized: 0
    cells moved: 0
    nets rerouted: 195
    router violations: 0
    antenna violations: 0
    repair: electrical limits
    repair: 3 cells added or resized

The frozen check against release 1.0's final DEF passed every item (ports,
pins, pin order, outline, clock tree, placement) with the seven removed gates
listed under its exceptions, and gave cells_added 111, cells_removed 7,
cells_resized 0, cells_moved 0 and nets_rerouted 239, within the goals of 120,
10, 0, 0 and 300. It counts the three fanout buffers as added cells and the nets
of the repair as rerouted, which the ECO's own log lists apart. Equivalence of
the routed netlist with the new synthesis passed in sign-off and in ``make
eco-equiv`` (EQUIVALENT with ``scan_en`` held at 0).

.. list-table::
   :header-rows: 1

   * - Figure
     - R08, release 1.0
     - R09, release 1.1
   * - Setup slack, func slow (ns)
     - +0.940
     - +0.940
   * - Setup slack, shift slow (ns)
     - +1.680
     - +1.680
   * - Hold slack, fast (ns)
     - +0.062
     - +0.062
   * - Port skew, slow (ns)
     - 0.068
     - 0.068
   * - IR drop, VDD and VSS
     - 0.167%, 0.137%
     - 0.167%, 0.137%
   * - Power, workload, typical (mW)
     - 29.16
     - 29.17
   * - Idle ratio, own check
     - 6.8% (1.66 of 24.50 mW)
     - 6.8% (1.66 of 24.52 mW)
   * - Placed cells
     - 37,391
     - 37,495
   * - Logic cells, synthesis of the RTL
     - 26,250
     - 26,092
   * - Standard-cell area (um2)
     - 663,631
     - 664,528

The own checks on release 1.1 all passed: scan shift through all eight chains
with 0 mismatches, no unknown control output after reset on the patched RTL and
the routed netlist (1,716 samples), gated flops 99.7%, starting utilization
53.97%, ``clk_core`` skew 0.252 ns at slow and 0.194 ns at fast, nothing on
TopMetal2, 0 strict antenna markers, the Liberty models within 1.9 ps of flat
timing in functional mode and 6.3 ps in shift mode, and the pins of the LEF and
of the four models against the RTL and floorplan. Each check's twin failed on
its planted fault as it should.

Not run or open: the kit's extra DRC rules in the release runs, which the
command leaves out for a block of over 10,000 cells (the whole runs ran them and
found nothing); 45 tracks of global-route demand over the reserve, which the ECO
did not touch; crosstalk, dynamic drop and signal electromigration, which the
integration notes list as not analysed. The review's cycle-level cases ran on
``sample_input`` and ``cal_table`` with a stand-in for the rest, and the full
design's cases rest on the bench.
