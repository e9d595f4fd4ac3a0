sagaing_pre design review
=========================

The plan was reviewed before design work by working concrete cases through it:
ordinary operation, limits, errors and mode changes, and the area, timing and power
budgets. Each finding below gives its failing case, its severity, the fix or the
reason for none, and the test or run that covers it. The second table holds the
cases of a later review of the plan, taken in the same way, the third those of
the review of the floorplan change that widened the line-buffer channels, the
fourth those of the review of release 1.1, which grants a table slot only between
positions, and later tables those of the reviews of the wide-line derivative
(release 2.0), its hand-off, the layout analyses and the fix that keeps the SRAM
pins still through a core reset (releases 1.2, 1.6 and 2.2).

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 9 28 23

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Back-to-back frames of 18 x 9: W x H = 162 = 2 mod 8, so the last line's
       turnaround preloads slots 2 to 5 while the next frame restarts the running
       column at 0 and accumulates into slots still holding line 8. With
       W x H = 0 mod 8 the next frame's first positions evict drained slots again
       and send two extra beats.
     - serious
     - Each window column carries a tag (line and column, or empty). The drain
       empties every column, evicting an empty column sends nothing, and a frame
       start preloads zero columns 0 to 3 of line 0.
     - Bench run ``frames`` (18x9, 20x9, 22x9, 16x8 back to back, bit-exact, each
       pixel once, W x H / 2 beats a frame); RTL tag assertions.
   * - R2
     - A swap counted from the lanes evicts column x-4 while position x-1 still
       writes it at S7. With every offset at (-48,-48) the last five pairs of
       x-1 land after the eviction and pixel (x-4, y-3) comes out short.
     - moderate
     - The swap is timed at the bank stages: evictions after the last S7 write of
       position x-1, loads before the first S6 read of position x+1.
     - Bench run ``collision`` at (-48,-48) and (+48,+48); RTL tag assertions.
   * - R3
     - The drain between frames takes about 3W/2 + 40 cycles and cannot overlap the
       next frame's first line, which overwrites rows it still reads. Back-to-back
       16 x 8 frames average about 16.3 cycles a position.
     - moderate
     - The gap falls in the scanner's frame flyback. The specification states it and
       the throughput figure stays per frame.
     - Bench run ``workload`` prints ``cycles_per_position`` and
       ``frame_gap_cycles``.
   * - R4
     - A release synchronizer on ``rst_fabric_n`` keeps the port in reset for two or
       three edges after the master may start, so the first transfer is answered
       OKAY and lost.
     - serious
     - ``rst_fabric_n`` is HRESETn, released on a ``clk_fabric`` edge, and is used
       without a release synchronizer. Its recovery and removal are timed from its
       input delay.
     - Bench run ``fabric_reset``: write in the first cycle after release, read it
       back; no OKAY for an address phase the port did not register.
   * - R5
     - A reset clears held crossing words while the far side uses them: a core reset
       just after the acknowledge returns 0 with OKAY, and a fabric reset after the
       core caught the request writes a cleared address and data.
     - serious
     - Held address, data, direction and read data, and the SRAM address, data and
       mask registers, take no reset. Resets clear only the levels and the SRAM
       enables.
     - Bench runs ``core_reset`` and ``fabric_reset``, each reset in every cycle of a
       transfer: every OKAY read returns the stored word, every word holds its old
       or new value.
   * - R6
     - A table access granted in the last-pair cycle lets the next position load
       while pair 15 is unissued, so elements 30 and 31 are lost.
     - serious
     - The table slot is granted one cycle ahead, and the sample register never
       loads while a pair of its position is unissued.
     - Bench run ``table_phases`` (accesses at each of the 16 phases of a position, bit
       exact); RTL assertion on the sample register load.
   * - R7
     - One table access in a 16 x 8 frame gives (127 x 16 + 1) / 127 = 16.008 cycles
       a position, over the locked goal of 16.
     - moderate
     - Only the sustained workload and the collision-heavy run print the figure,
       over frames without table access, reset or mark error. The table run asserts
       that each access adds exactly one cycle.
     - Bench runs ``workload``, ``collision`` and ``table_phases``; sign-off goal
       ``bench_max_cycles_per_position``.
   * - R8
     - An early line mark that ends the whole frame: at 512 x 512, one sample short
       on line 1 pads 261,121 positions and drops the rest of the source's frame.
     - moderate
     - An early line mark pads only its line and takes the marked sample as
       position 0 of the next line.
     - Bench run ``marks`` (one line one sample short, bit-exact); model tests.
   * - R9
     - Coarse gates at the root put the west sample registers and the east pixel
       registers under separate gates 1,800 um apart, and the tree builder balances
       gated branches to only 270 to 330 ps, against sign-off's 300 ps.
     - moderate
     - Coarse gates hang from the taps of one balanced, ungated trunk at equal
       depth.
     - Clock tree run, then sign-off timing (clocks, port skew at slow and fast).
   * - R10
     - Nothing bounds the crossing paths tightly: an SDC bound of 20 ns would pass
       while the far side uses the held words 14.3 ns after launch.
     - moderate
     - Every crossing path gets ``set_max_delay`` 7.0 ns both ways, derived in the
       specification.
     - SDC read by sign-off's sdc, constrained and crossings checks.
   * - R11
     - Seven line buffers with 90 um channels need 1,251 um against a core about
       1,220 um high.
     - moderate
     - Three pairs in the east column, the seventh on the south edge with its pins
       facing north. Half selection, replication and mask decode sit in the
       channels.
     - Floorplan run and the floorplan check; global-route overflow at the channel
       mouths.
   * - R12
     - SRAM inputs need about 1.0 ns of hold at the slow corner and 0.4 ns at the
       fast one, about one delay cell a pin.
     - moderate
     - SRAM clock pins are tapped early from the trunk; the rest is padded in the
       channels.
     - Hold at slow and fast in sign-off timing; cell count after hold repair.
   * - R13
     - The locked cell ceiling of 62,000 is twice the planned 31,000, so a netlist up
       to 93,000 cells passes the size check.
     - moderate
     - No change: the ceiling allows for the spread of synthesis settings. Area is
       held by the utilization check at 54% and the die area frozen with the RTL.
     - First synthesis cell count; utilization check in CI.
   * - R14
     - The throughput goal is locked at 16 before LANES is settled; one lane gives 32.
     - moderate
     - No change now. If trial synthesis sets LANES = 1, the goal moves to 32.
     - Trial synthesis record in the run records.

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 9 28 23

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - A short fabric reset during a table read: the engine completes the old read
       and its acknowledge is still high when a new read, accepted in the first
       cycle after release, raises its request. The new read ends OKAY with the old
       read's data, and its own acknowledge can end a third transfer wrongly.
     - serious
     - ``rst_fabric_n`` has a minimum length (16 ``clk_fabric`` and 48
       ``clk_core`` cycles) that covers the engine finishing the interrupted
       access and its acknowledge returning to low. The specification derives it.
     - Bench run ``fabric_reset``: the reset at its minimum length, starting in
       each cycle of a transfer, followed by a read in the first cycle.
   * - S2
     - The mapping from scan position to zone was not defined, so the calibration
       software, the model and the RTL could each number zones differently (rows,
       columns or strips) and round differently where W or H is not a multiple of 4.
     - serious
     - The zone is ``4 * floor(4y/H) + floor(4x/W)``, numbered along rows from the
       top left, with worked examples in the interface note.
     - Model tests (W = 18 boundaries, 512 x 512 example, a wrong numbering fails);
       bench runs with random calibration over all zones.

Channel change
--------------

The channels grew from 90 um to 150, 170 and 150 um, the column's west face
snaps to the routing grid, and the rail stacks under the TopMetal1 straps went
from ten cuts to two (run R07).

.. list-table::
   :header-rows: 1
   :widths: 5 35 9 28 23

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S3
     - The technology LEF gives 0.4 for Via1 to Via4 in a field whose unit for a
       cut layer is mA per square micron. Read so, a 0.19 um cut takes
       0.014 mA and a two-cut stack, at 0.053 mA (fast, estimate), is at 184% of
       its limit, where ten cuts stood at 37%.
     - moderate
     - No change to the grid. The *SG13G2 Process Specification*, section 2.15,
       gives the limit as 0.4 mA a via (1.4 mA for TopVia1), so the LEF carries a
       per-via figure. The specification now says so.
     - Grid currents against the limits in the specification, from R07's IR
       solution: 6.6% at worst for a stack.
   * - S4
     - The column was derived as 1,223 um, but each SRAM lands on a whole row, so
       the channels are 153.38, 172.28 and 153.38 um and the column 1,233.88 um
       (y = 30.24 to 1,264.12 um). That leaves 18.90 um below it and 9.74 um
       above, no row on either side with 10 um halos, and a taller column needs
       shorter channels or a new outline.
     - minor
     - No layout change. The specification gives the column on whole rows and
       its margins, and states that nothing is placed above or below it.
     - Floorplan check (channel heights within 4 um); R07 floorplan.
   * - S5
     - Placement puts 72 of the 528 output FIFO flops and the port registers of
       four pixel-stream outputs west of the column, 924 to 1,043 um from their
       pins, with no row for a repeater across the column.
     - minor
     - No change. The pixel-stream outputs meet their 3.6 ns budget with 1.83 ns
       to spare at slow, and their registers lie within 0.07 ns of the mean clock
       arrival.
     - Sign-off port budgets and port skew at slow and fast (R07).

Release 1.1
-----------

The review had the requirements, the changed sections of the specification and
the interface note, and the RTL change. It worked a table write arriving at each
of the 16 phases of a position with positions back to back, two accesses back to
back, a read while streaming, a core reset while a request waits, is granted,
writes and completes, the sample register's load rule (R6), and an idle engine,
dropped beats, padding, frame start and drain, output backpressure, one lane and
starvation. It simulated ``sample_input`` and ``cal_table`` together with a
stand-in for the rest. Those cases showed no fault apart from the rows below.

.. list-table::
   :header-rows: 1
   :widths: 5 35 9 28 23

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S6
     - With the request driven straight into ``cal_table``, a fabric reset that
       drops it while it waits for a boundary leaves the write undone, against
       the interface row for ``rst_fabric_n``.
     - none
     - No change. The request comes from ``core_registers``, which holds it
       from its table state until the done pulse whatever the register port
       does. Only a core reset drops it.
     - Bench run ``fabric_reset``: the reset at its minimum length from each
       cycle of a transfer, with an access right after release.
   * - S7
     - The specification gave the longest wait for a slot as 16 cycles or about
       2.3 ``clk_fabric`` cycles. 16 x 7.14 ns is 114 ns, 5.7 ``clk_fabric``
       cycles, so the register port adds up to six wait states.
     - moderate
     - The figure is corrected in the specification (Admission and
       backpressure).
     - Bench run ``table_phases``, whose table rewrite sequence fails any
       table access over 15 wait states; it saw 7 to 13.
   * - S8
     - The derivation of the ``rst_fabric_n`` minimum still counted 4 cycles
       for the slot, access and capture. A request seen as a position's first
       pair issues takes 19, so the total is 27 cycles (193 ns), not 12.
     - minor
     - The table in Minimum lengths is corrected. The specified 16
       ``clk_fabric`` and 48 ``clk_core`` cycles still cover it, by about 1.7.
     - Bench run ``fabric_reset`` at the minimum length.
   * - S9
     - The rule was stated in terms that a testbench cannot see (the cycle in
       which the engine takes an access), twice, and "drops
       ``s_axis_tready`` for one cycle" is false with the source idle.
     - minor
     - The interface states the rule once, with what the ports show: the
       accept gap of 32/LANES + 1 cycles at the delayed position, and which
       positions must use the old or the new word.
     - Bench run ``table_phases``, whose table rewrite sequence finds the
       boundary from the accept gaps and checks it against the access's
       window.
   * - S10
     - With the new grant, the ready prediction's term for a slot in the next
       cycle can never be low when the rest of its branch is high. The term is
       dead logic on the ``s_axis_tready`` path, and no test can show a fault
       in it.
     - minor
     - The term and the ``table_slot_next`` input of ``sample_input`` are
       removed.
     - Assertions ``sample_load_check`` and ``slot_boundary_check``, bench run
       ``table_phases``.

Release 1.3
-----------

The review had the requirements, the new section of the specification (Power
recovery) and the RTL change. It traced a hit, a miss and both orders of the
two cycle by cycle, fills that meet a read of the same word, table writes to
the zone in use and to another zone against reads issued four cycles before
the slot up to one cycle after it, table reads, zone changes, frames back to
back, early frame marks, zero counts, the first position after a reset, a
core reset with hits and fills in flight, and LANES = 1. It checked the
section's figures and whether idle power or the share of gated flops can
suffer, and simulated ``sample_input`` and ``cal_table`` together from random
start values. Those cases showed no fault apart from the rows below.

.. list-table::
   :header-rows: 1
   :widths: 5 35 9 28 23

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S11
     - The new gates of the position counters and of the cache's valid bits
       did not open in reset, unlike every other gate of a register with a
       reset value. From random start values with the reset held from time
       zero (the simulator option that the ``both_resets`` run uses), the
       first frame issued table address 0x50 with ``column`` at 0x161, and a
       random valid bit and tag made the first read of word 2 hit.
     - moderate
     - Both enables take ``~rst_n`` as well, as the other gates of the design
       do.
     - Bench runs ``workload``, ``backpressure`` and ``marks`` from random
       start values, which failed on the first layout's RTL (R11); proof and
       equivalence start from a reset that acts.
   * - S12
     - The 653 flops of the cache add 43,303 um2, so the starting utilization
       on the frozen outline is 55.78%, outside the project's check of 54%
       +-0.5.
     - moderate
     - No change to the outline, which is fixed at the RTL freeze. Release
       1.3's own checks report the figure against the outline, and the
       specification and the run record state it.
     - ``start-util-report`` in ``make lp-signoff-own`` (R11); placement and
       routing of the release.

Release 1.4
-----------

The review had the requirements and the new section of the specification (Spare
cells), with the plan file, release 1.4's final netlist, DEF and groups file,
the RTL and the kit's Liberty. It worked three fixes through the plan with real
instances, distances and fanouts: a sticky bit in the register port (the
trial's fix), a one-bit change in the crossbar on
``u_product_crossbar.g_bank[2].g_port[1].port_value[1]`` (invert it from
``window12``'s inverter 125 um away, select another product bit by four pin
moves, invert a bank select by swapping decode copies, retime it on
``window12``'s flop 109 um away), and a stall flag in the output stage on
``spare_output4_flop_0`` from an existing ``m_axis_tvalid & ~m_axis_tready``
net. It recomputed the reach, the counts, the areas, the inventory, the ties
and the ID term. The estimates of clock shift and leg delay are Liberty slopes;
it ran no timing, routing or simulation of its own. The plan held for all three
fixes apart from the rows below.

.. list-table::
   :header-rows: 1
   :widths: 5 35 9 28 23

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S13
     - The reach assumes two gate stages, but the trial's read path takes four
       and its set path three. A three-stage fix in the window register file
       leaves 0.26 ns for both legs (165 um at 1.57 ps/um), and the nearest
       XOR2 then MUX2 lies farther than that from 1,039 of its 2,480
       registers; a four-stage fix leaves 0.01 ns there.
     - moderate
     - The specification gives the reach of three- and four-stage fixes per
       unit (window 80 and 0 um) and sends such fixes to a nearer group or
       through a register stage.
     - The fix's own timing run: the trial's (3.03 ns setup slack at slow on
       its worst register, R12) and release 1.5's ``make metal-slack`` (R13).
   * - S14
     - A retimed datapath bit takes "an existing leaf whose enable is its
       valid", but every leaf of the line buffers' capture and address gates
       (504 of 872 registers, for example ``clknet_leaf_0__00536_`` to
       ``clknet_leaf_7__00536_`` of ``g_buffer[2].u_capture_gate``) and of four
       gates of the calibration table already has 8 loads, and datapath groups
       hold no clock gate.
     - moderate
     - The specification names the fallback: a leaf of the unit's clock with
       room and a MUX2 hold on the gate's enable, or the control group's
       clock gate.
     - The metal stage's fanout check, seen to fail at a limit of 6 on the
       trial (R12) and at 7 on release 1.5 (``make metal-stage-fails``, R13);
       equivalence of the fix.
   * - S15
     - The plan said one more load shifts a leaf by a few picoseconds. On a
       ``sg13g2_buf_2`` leaf the trial's leg of at least 79 um adds about 36 ps
       at slow and 15 ps at fast to six answer-register flops, and a leg at
       the 300 um reach about 119 and 49 ps, against 0.056 ns of hold slack at
       fast.
     - moderate
     - The specification gives the estimate and has the fix take the spare
       flop nearest the leaf, time hold at fast in both modes on every sink of
       the leaf and run the port-skew check where a port register shares it;
       a miss is padded with the group's buffers.
     - Sign-off's slack and clocks checks on the fix's layout; the trial's
       run holds hold at fast at 0.056 ns (R12).
   * - S16
     - "Every version that differs from 1 in at most three bits fits" fails:
       the shared ID term ``_02688_`` already drives 6 gates, so three new 1
       bits (version 0x0F) put 9 loads on it, against the limit of 8.
     - minor
     - Up to two new 1 bits fit as they are; more take one of the group's
       buffers on the term.
     - The metal stage's fanout check on the fix's edit list.
   * - S17
     - The leg rate takes the NOR2's rise (9.1 ps/fF), but the O21AI rises at
       10.6 ps/fF (1.83 ps/um) and drives 2,149 of the window's 2,480
       next-state nets; at that rate 10 window, 19 line-buffer and 1 output
       registers lie beyond the reach.
     - minor
     - No change to the groups: a leg that starts at such a cell or runs near
       the reach is driven through the group's buffer, which the
       specification now says. With each driver's own rate, no register failed
       an XOR2 insertion.
     - The fix's own timing run.
   * - S18
     - The trial took its reset net from all core-register flops whose name
       ends in ``_PP0_``, which includes flops with a synchronous reset whose
       ``RESET_B`` sits on a tie-high net; the least loaded net won only by
       the order of the search.
     - minor
     - The edit list takes asynchronous-reset flops (``$_DFF_PP0_``) alone. It
       picks the same net (``net8999``, rooted at the engine reset), and the
       trial's layout is unchanged byte for byte. The specification forbids a
       tie-high ``RESET_B``.
     - Equivalence of the trial from reset (R12); four-state reset
       simulation of a released fix.
   * - S19
     - The chain rule did not require chain flop A to share the new flop's
       clock; the five chain flops nearest ``spare_regport0_flop_0`` are on
       ``clk_fabric``.
     - minor
     - The specification requires A on the same clock.
     - Scan shift through every chain of the fix's netlist (the trial's chain
       3 of 894 flops, 0 mismatches, R12; release 1.5's 895, R13).
   * - S20
     - The reach bounds register-to-spare distance only. The pixel stream's
       ``m_axis_tvalid`` and ``m_axis_tlast`` lie 975 um apart, and reading the
       stall flag into ``ERRORS`` takes 626 um to ``xfer_rdata[5]``.
     - minor
     - The specification has such a fix relay through buffers and be budgeted
       on the distance between its registers.
     - The fix's own timing run.
   * - S21
     - After the trial, group ``regport0`` has no NAND3 left, and a second
       sticky bit would put 9 loads on ``select_errors``.
     - minor
     - The specification sends a second bit to ``sample1``'s NAND3 (100 to
       130 um) with a buffer on ``select_errors``.
     - The metal stage's fanout check.
   * - S22
     - The budget's worst slacks (lanes 0.761 ns, output 0.861 ns) lie below
       release 1.3's sign-off setup slack of 0.883 ns.
     - minor
     - Both stand: the budget uses the flow's timer on the flow's extraction,
       which reads the worst path 0.12 ns tighter than sign-off, so the reach
       errs on the short side. The specification says so.
     - ``flow/spare_budget.tcl`` and sign-off's slack on release 1.3 (R11,
       R12).
   * - S23
     - A control group holds 27 cells, not 29, and the groups' areas are
       366.5 and 225.0 um2, not 366.3 and 224.9.
     - minor
     - Corrected in the specification.
     - The spare check's inventory and area (R12).

Release 1.5
-----------

The review had the requirements, the interface's change (register map, the
paragraphs on bits 4 and 5, the rows where requests meet, the resets) and the
specification's section on release 1.5, with the RTL patch, the edit list, the
metal stage and its report. It hunted at the edges: each reset alone, scan
shift and the return to ``func``, a flag read as it is set, the crossing of
each flag to the register port and a frame end with the output stage full. It
ran short simulations of its own on the patched RTL and the final netlist,
among them a shift of chain 3 (895 flops, 0 mismatches) and a 200,000-cycle
run with a random pixel sink. It found nothing at the crossing (both flags
reach the port only through the held answer word), in the write-1-to-clear,
in the drain after a frame end with the output full (the frame closes at the
last pair, so the drain never sets bit 5), in the scan order or in the edit
list's clocks, resets and relays. The rows below are its findings on the first
cut of the fix; the specification and the interface describe the release after
the fixes.

.. list-table::
   :header-rows: 1
   :widths: 5 35 9 28 23

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S24
     - Bit 5 read ``admit_ok`` of the present cycle and required ``~active``.
       A position takes the last credit, so the ready prediction in the
       cycle of its pair 14 is low; the sink takes one beat in the cycle of
       pair 13, so in the cycle of pair 15 the check passes again. A beat
       offered then meets ``s_axis_tready`` low for output room alone, but
       ``active`` is high and the flag stays clear, on RTL and netlist. In
       the random run 19 of 977 hold-offs left no trace.
     - minor
     - The condition takes the prediction's own case: a frame open and the
       sample register empty or issuing the last pair of a position that is
       not the frame's last. Four more spares of group ``sample1``; the
       held-beat case stays.
     - The bench's short hold-off at a last pair with the accept-gap rule,
       and the mutant that drops the case (``make metal-mutants``);
       equivalence of the layout with the patched RTL (R13).
   * - S25
     - Bit 4 counts the engine's ERROR answers, while the request says the
       register port's. A halfword read gets ERROR on the bus and leaves the
       bit clear; so does a read whose address phase falls in the last
       ``clk_fabric`` cycle before the port sees ``rst_core_n`` released. A
       refused write cut by ``rst_fabric_n`` after it reached the engine sets
       the bit with no ERROR on the bus.
     - moderate
     - No change: the request names the trial's flag, which counts the
       engine's answers. The specification (Why bit 4 counts the engine's
       answers) and the interface now state which responses set it and what
       a port-side flag would take.
     - The bench's registers run: each engine refusal sets the bit, halfword
       and misaligned refusals leave it.
   * - S26
     - The answer gate stays shut in reset, so a flag behind it keeps a
       random start value in simulation while reset is held from time zero
       (the mechanism of row S11). The bench's ``both_resets`` run with
       seeds 1 to 40 fails on five of them with ERRORS reading 0x10.
     - moderate
     - The flag runs on the acknowledge register's free ``clk_core`` leaf and
       holds through a MUX2 on the answer gate's enable. A clock gate of its
       own, as proposed, would have clocked it two buffer stages ahead of the
       answer register's leaf.
     - The seed sweep of ``both_resets`` (R13), the mutant of a lost reset,
       hold at the flag in both modes (``make metal-slack``).
   * - S27
     - The interface said that a table slot never sets bit 5, but a slot
       granted during a stall leaves the stall condition true.
     - minor
     - The interface now says that a low ``s_axis_tready`` caused only by a
       table slot does not set it.
     - The interface text.
   * - S28
     - The read-versus-set rule was given for the ``clk_core`` cycle in which
       the engine takes the read, which a bench cannot see.
     - minor
     - The interface states it at the ports: a flag set before the read's
       address phase shows, one set after its data phase does not, one set in
       between may.
     - The bench's register model, which checks bit 5 only outside that
       window.
   * - S29
     - The locked bench's ``both_resets`` run fails on some random seeds with
       ``s_axis_tready`` or ``m_axis_tvalid`` not low during ``rst_core_n``,
       on release 1.4's RTL as on release 1.5's: a register whose reset net
       starts low in a random start state sees no edge and keeps its start
       value until its clock ticks.
     - minor
     - No change in a metal-only release; the bench's own seed passes, and
       the silicon's reset acts on level. Listed as open.

       The cause has since been traced. From a random start the output of
       the ``clk_core`` reset synchronizer (``core_reset_n``) can start low.
       ``rst_core_n`` then clears synchronizer flops that are already 0, so
       ``core_reset_n`` never falls, and the simulator, which resets those
       flops on a falling edge, leaves ``s_axis_tready`` or
       ``m_axis_tvalid`` at its random 1 until the first ``clk_core`` edge
       at 3.57 ns, where the bench samples the old value. In seed 7 the
       synchronizer output starts at 0 with ``s_axis_tready`` at 1. Every
       failing seed of 40 (6, 7, 14, 16, 19, 24 and 29 on release 1.5's
       RTL, the same seven on release 2.0's) has that output at 0 at time
       zero.

       In silicon an asynchronous reset acts on its level, so no register
       on that net can be high while ``rst_core_n`` is low. The cause is
       the simulation's start, not the RTL, and release 2.0 keeps the RTL.
       A 1 ps pulse of ``core_reset_n`` high at time zero, as a four-state
       start from X gives, makes 40 of 40 seeds pass on release 1.5's RTL
       and leaves no reset failure on release 2.0's. With the pulse and
       ``s_axis_tready`` given a synchronous reset instead, all 40 still
       fail, so the pulse hides no real fault. The locked bench stays as
       it is, and the row is closed on the cause.
     - The seed sweep of ``both_resets`` on both releases (R13), and
       ``make wide-reset-sweep`` on release 2.0, 33 of 40 without the pulse
       and 40 of 40 with it, with ``make wide-reset-sweep-fails`` for the
       synchronous-reset fault (R14, R15).

Wide-line derivative (release 2.0)
----------------------------------

The review had the requirements and the specification alone, and took its
figures from the kit's Liberty and LEF views. The specification describes the
plan after the fixes.

.. list-table::
   :header-rows: 1
   :widths: 5 35 9 28 23

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - W1
     - A range check on bits [10:0] alone takes 0x0000_0810 (2064) as 16
       with OKAY and reads back 16, where the interface checks the whole
       32-bit value and asks for ERROR, no change and ``error_response``.
       0x0000_0C00, 0x8000_0400 and 0xFFFF_FC00 pass as 1024. The listed
       values (1024 taken, 1026, 1023 and 14 refused) all behave right on
       bits [10:0], so a mutant that drops the upper bits survives.
     - moderate
     - The ``wide_registers`` run writes a single 1 walked through bits 11
       to 31 on top of 16 and of 1024, and 0x0000_0C00 and 0xFFFF_FC00.
       Each must give ERROR, leave the width unchanged, set
       ``error_response`` and read back with bits [31:11] at 0.
     - Bench run ``wide_registers`` and the mutant of the ``WIDTH`` compare
       (``make wide-mutants``).
   * - W2
     - At clock and data transitions of 0.19 and 0.03 ns fast hold reaches
       0.472 ns on ``A_ADDR`` (plan 0.42) and 0.312, 0.308 and 0.320 ns on
       ``A_MEN``, ``A_WEN`` and ``A_REN`` (plan 0.26 to 0.27). On the
       advance's 0.4 ns floor (0.176 ns at fast), with at least 0.144 ns of
       clock-to-output and 0.245 ns of delay cell after derate, ``A_ADDR``
       arrives at 0.565 ns against 0.522 ns (+0.04, not about +0.14), and an
       enable with no delay cell at 0.32 against 0.362 ns (0.370 ns on
       ``A_REN``). The plan padded two control registers for three enables.
     - minor
     - The table is corrected and the hold fix is sized on the 0.4 ns floor,
       with a delay cell on every register that drives ``A_MEN``, ``A_WEN``
       or ``A_REN``, 46 a line buffer.
     - Sign-off's hold at fast on every SRAM input, and ``make
       wide-sram-inputs`` per line buffer: worst hold +0.231 ns on
       ``A_ADDR``, +0.157 ns on the enables and +0.156 ns on the data and
       mask pins (R15).
   * - W3
     - With the SRAM clock at the tree's 0.06 to 0.19 ns the rising access at
       0.005 pF is 6.446 to 6.481 ns, 6.768 to 6.805 ns with OCV, and the
       flop's rise setup at 0.07 ns data is 0.328 to 0.303 ns. The slack is
       7.143 - 0.21 - 0.02 - 6.805 - 0.303 = -0.195 ns (-0.183 ns at the
       other end), not about -0.15 ns. The table's 0.22 ns is the fall
       constraint, while a rising access meets the rise setup, 0.25 to
       0.30 ns over clocks of 0.2 to 0.45 ns.
     - minor
     - The figures are corrected. The 0.4 ns floor stays and still covers
       the read, with about 0.2 ns left rather than 0.25.
     - The read-capture class of the first full pass at slow with
       parasitics.
   * - W4
     - The plan scaled release 1.5's 0.131% by the mean cell density
       (1.69/2.14), but the worst drop is local at the window banks, whose
       density the centre gap keeps. Unscaled, 0.131% x 26.2/25.33 x 1.12
       is about 0.15% at fast, and twice that (0.30%) is over a quarter of
       1%. The solver makes no temperature correction, and the metal's
       40% more resistance at 125 C gives about 0.16% at slow. 64 of the 68
       ``VDD!`` pins span only y = 0 to 38.825 um on both macros, so the
       periphery current, 1.32 times the block's, meets the same stripes.
     - minor
     - The area factor is dropped, and so is the per-stripe claim, because
       only ``VDDARRAY!`` and four full-height ``VDD!`` pins gain stripes.
       The drop is stated as a local estimate, about 0.15% at fast and
       0.16% at slow, still far inside the 1% share, and the first full
       pass measures it per rail.
     - Sign-off's ir check on the first full pass.
   * - W5
     - The die is 2225.76 / 1493.10 = 1.4907:1, not 1.5:1. Only the core is
       1.5:1 (2205.60 / 1470.42). This is the block's own convention, whose
       die is 1913.28 / 1285.20 = 1.4887:1, because the floorplan rule sets
       the ratio on the core and a margin of about 10 um is added.
     - minor
     - No change to the outline. The specification states that the ratio,
       like the utilization, is taken on the core, as in the block's
       floorplan, and gives the die's ratio.
     - The floorplan check, which holds the core to 1.5.
   * - W6
     - The pin edges end at about x = 18 and 2208 um, so any point of the
       centre gap is at least 1,095 um in x from one of them. With about
       343 um in y from the spine's edge to the pins of NW and NE, the wire
       from the request stage to the farthest pin register is at least
       1.44 mm, and about 1.64 mm from the spine's centre, not 1.2 mm.
     - minor
     - The plan budgets 1.65 mm. A full cycle still covers it.
     - ``make wide-sram-inputs``: at least +1.593 ns of setup at slow from
       the request stage to the pin registers (R15). The path from the
       capture registers to the read multiplexer was not split out; sign-off's
       worst setup path, +0.420 ns, is the read capture itself, so it has at
       least that.

The review worked these through and found no fault:

* the outline, the fit, the pin counts per edge and the tracks at the mouths
  and across the centre gap;
* the read access figures, SRAM input setup and capture hold at fast;
* power and the feed points;
* the zone accumulator at W = 1024 and 1022, and the column, tag and word
  arithmetic at column 1023 and at the line wrap;
* the drain's last word, a core reset in mid-line past column 512 and an
  access after each reset;
* a ``WIDTH`` change from 1024 to 16 and back, and ``ID``.

Hand-off of the wide-line derivative
------------------------------------

A second review read the derivative's integration notes, LEF, Liberty models
and SDC as a chip integrator would, with the requirements, the specification
and the interface note beside them, and hunted faults at the block's
boundary. It recomputed the pin spans and pitches from the LEF, the feed
points from the sign-off configuration, the budgets from the SDC and a set of
arcs from the models, and timed a wrapper of the models against the budgets
at both corners and in both modes. It found no serious fault.

.. list-table::
   :header-rows: 1
   :widths: 5 35 9 28 23

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - H1
     - The views' SDC files name the slow library in all 334
       ``set_driving_cell`` lines, because they are written in a session
       with both corners. A chip's timing run at fast, with only the fast
       libraries loaded, stops at the first of them (OpenSTA: library
       ``sg13g2_stdcell_slow_1p08V_125C`` not found) and loses the drivers,
       the case analysis of ``scan_en`` and ``test_mode`` and the derates
       after it.
     - moderate
     - The SDC writer drops the library from every driving cell, so that
       each corner takes the cell from its own library. The fix applies to
       every release's views, which are built again.
     - Own check ``view-sdc``: each mode's SDC reads with one corner's
       libraries at slow and at fast. ``view-sdc-fails`` puts the slow
       library back and must fail at fast (R16).
   * - H2
     - Nothing tells the chip's test plan that the eight SRAMs have no test
       access. The wrappers tie the macros' BIST inputs low and ``A_DLY``
       high, the LEF has no test pin, and the line buffers cannot be read
       from any port. In shift, with ``test_mode`` high, ``rst_core_n``
       reaches the reset of every ``clk_core`` flop directly, and
       ``rst_fabric_n`` always reaches chain 7's flops, so either reset
       asserted in shift clears the chains.
     - moderate
     - The integration notes state the memory test access (none, BIST tied
       off inside the block) and that both resets must be held high through
       shift.
     - Integration notes, wide-line derivative, Test.
   * - H3
     - In shift mode the model's setup of ``rst_core_n`` to ``clk_core`` is
       5.83 ns at slow, against 4.57 ns in release 1.5, so of the 7.0 ns
       bound the chip's own path keeps about 1.17 ns, not 2.42 ns. Flat
       timing of the hand-off netlist reads +1.144 ns for the bound into
       ``u_line_buffer.g_buffer[0].enable_register``, below the +1.384 ns
       that the notes gave for shift (a setup path to a clock gate).
     - minor
     - The notes give the chip's share of the bound in shift and the
       recovery figure, which sign-off checks as an item of its own. The
       chip holds ``rst_core_n`` high in shift (H2), so the bound only
       matters to a chip that toggles it there.
     - Sign-off's recovery item in shift at slow, +1.168 ns into the same
       register (R16).
   * - H4
     - The LEF obstructs Metal1 to Metal5 only, so a chip router may run
       its own signals on TopMetal1 in the 33.8 um gaps between the block's
       straps, a layer that the requirements give to the block's grid.
     - minor
     - The derivative's LEF covers TopMetal1 outside each strap and its
       spacing. The released views keep their LEF.
     - Own check ``view-pins``, which now expects TopMetal1 among the
       obstructions and no pin under them (R16).
   * - H5
     - The specification's limit is 3% a rail, while the notes keep 1% for
       the block and give the chip 2%, so sign-off would pass a block drop
       of up to 3% that uses the chip's share. The notes give no count of
       feed points for another offset of the chip's straps.
     - minor
     - The derivative's sign-off configuration holds the drop to 1% as a
       goal. The notes state that any offset of the chip's straps gives
       each TopMetal1 strap 14 or 15 feeds.
     - Sign-off's goal on ``ir_drop_pct`` (R16).
   * - H6
     - The interface note gives about 20 ``clk_core`` cycles from the
       release of ``rst_core_n`` to ``s_axis_tready``, the integration notes
       about 25. ``htrans[0]`` is read by nothing but is not listed with the
       unused AHB-Lite inputs. The derivative's section gives no
       ``clk_fabric`` latency.
     - minor
     - A four-state run of the reset bench's sequence on the derivative's
       RTL counts 24 edges, so the interface note now says about 25.
       ``htrans[0]`` joins the unused inputs in the notes, and the section
       gives both clocks' latencies.
     - Integration notes and interface note (R16).

The review found these consistent: pins by edge, layer, span, pitch and
order against the LEF and the requirements; the TopMetal1 straps against
the feed points of the sign-off configuration, and TM2.bR for chip straps up
to 45 um wide; clocks, periods, uncertainties, budgets, loads, drivers and
case analysis in both SDC files; arcs on every port in all four models,
fast models with fast figures, and every port budget met by a wrapper of the
models with the chip's sinks at the stated latency; ``ID``, ``WIDTH`` and
the frame gap at W = 1024 in the interface note, the integration notes and
the specification. It did not run sign-off, the bench or a chip-level DRC.

Layout analyses
---------------

A fresh review read the methods and assumptions of the crosstalk, wire
current and worst-cycle drop checks as a chip's sign-off engineer would, with
their scripts, their outputs on the three layouts and the draft notes. It
recomputed figures by hand and with scripts of its own: the charge and current
of a clock net, the limits against the SG13G2 Process Specification, the
failing endpoint counts, and each check with other slews or classes.

.. list-table::
   :header-rows: 1
   :widths: 5 35 9 28 23

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - A1
     - 1,096 nets that hold ``RESET_B`` high through buffer trees from a tie
       cell, on about 5,900 flops, belonged to no victim class of the noise
       check. With its own method, 12 of them exceed the reset margin on
       release 1.5 (``net692``, 0.527 V against 0.455 V) and 6 on the grade.
     - serious
     - Every net that reaches an asynchronous set or reset pin is a victim
       of the reset class, whatever its root.
     - ``crosstalk-noise`` (R17).
   * - A2
     - Aggressor slews came from a run with every coupling counted once.
       Taken with the coupling removed, 11 test nets of release 2.0 exceed
       their margin (``net12312``, 0.559 V against 0.481 V), where the
       check passed it with 0.011 V to spare.
     - serious
     - Aggressor slews come from a run with every coupling at factor 0,
       which slightly overstates their speed.
     - ``crosstalk-noise`` (R17).
   * - A3
     - A pending check that stopped on a missing input was reported as open
       and ``make signoff`` went on: the crosstalk check run on a missing
       views folder printed ``OPEN metal-analyses/crosstalk-delay``.
     - serious
     - A listed check counts as open only with its ``SUMMARY`` line, which
       it prints when every part ran to its verdict.
     - scripts/analyses.mk; the same missing folder now fails (R17).
   * - A4
     - The crosstalk factors were chosen from the slews of the ordinary run.
       Under the bound victims slow down and aggressors speed up, and with
       slews from the bound 86% of coupling ends take 3 and -1, not 61%;
       release 2.0's shift setup then fails at -0.034 ns where the check
       read +0.338 ns.
     - moderate
     - The factors are chosen again from the bound's slews until no pair
       widens.
     - ``crosstalk-delay`` (R17).
   * - A5
     - The crosstalk failing run used a uniform factor of 4 late and the
       plain SPEF early, so it would still fail with the factor choice or
       the early file broken.
     - moderate
     - Failing runs through the real factor path, one on setup and one on
       hold, each naming its path.
     - ``crosstalk-delay-fails`` (R17).
   * - A6
     - The worst-cycle drop kept the cycles of highest total power, but drop
       follows local current: on the grade a 33 mW resume cycle gives 0.246%
       where the 96 mW cycle gives 0.214%. Metal4 grid elements were printed
       as not judged.
     - moderate
     - Cycles are also kept by the current of each of 16 regions of the die,
       which raised the worst drop on every layout (0.325% at most), and
       Metal4 elements are judged. The regions are still not a bound, which
       the notes state.
     - ``cycle-drop`` (R17).
   * - A7
     - The notes gave release 1.5's shift hold under the bound as -0.134 ns,
       the input-port row, where the worst is -0.186 ns.
     - moderate
     - The table gives the worst of every group.
     - Integration notes (R17).
   * - A8
     - The notes' list of what is not analysed left out the unjudged RMS
       current, the glitch carried through buffers, switching windows, the
       noise slews of functional mode only and the drop's typical corner.
     - moderate
     - The notes list each.
     - Integration notes (R17).
   * - A9
     - The worst net's 0.224 pF was called wire where it includes pins
       (0.213 pF of wire); the noise nets' coupling share was given as 60 to
       80% where it is 56 to 78%; the drop's failing run only judges saved
       powers again.
     - minor
     - Wording corrected; the failing run's reach is stated.
     - Integration notes, signoff/pending (R17).

The review found these sound: the SPEF capacitance scale in every script,
the limits against section 2.15 of the process specification, the wire
current method and every figure of its table, the slew thresholds, holding
resistance and ramp alignment of the noise check, and every crosstalk figure
but A7, with the failing endpoint counts. It did not read the bench and power
modules that the checks import, the drop's energy weighting, or the trial's
estimates.

SRAM pins in a core reset
-------------------------

A fresh review read the first version of the fix of releases 1.2, 1.6 and 2.2,
in which only the 16 enable and write registers lost their clear, with its RTL
patch, edit commands and routed layouts of releases 1.6 and 2.2. It traced
every input of the registers through reset, ran the routed netlists with their
extracted delays (SDF) at both corners while stepping the reset across a table
write, ran the noise check on both layouts and screened the reset paths with
the timer.

.. list-table::
   :header-rows: 1
   :widths: 5 35 9 28 23

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1
     - Release 2.2 at slow: a reset 0.10 to 0.18 ns before the edge that loads
       the pin registers clears ``table_slot``, whose select turns two address
       registers to the lane's word (0x05) while the enable and write registers
       still load 1, so table word 0xB5's new value lands in word 0x05. Release
       1.6 shows the same for 0.13 ns.
     - serious
     - ``table_slot`` loses its clear too, and samples the cleared request at
       the grant edge. 2,000 trials with it found every word old or new.
     - The gate-level reset sweep, and its failing run without the slot
       register's line (R19).
   * - P2
     - Release 1.6: line buffer 4's enable and write registers took the tie-high
       nets ``net1560`` and ``net1509``, whose coupled glitch passes the
       ``RESET_B`` margin at slow (0.575 and 0.505 V against 0.455 V), so a
       glitch could clear ``A_MEN`` in mid-cycle without any reset.
     - moderate
     - Tie-high nets over their margin on the parent layout, or over 150 um
       long, take no new load.
     - The noise check of releases 1.6 and 1.2: the same nets over their margin
       as releases 1.5 and the grade, none of them a new one (R19).
   * - P3
     - The line buffers keep the race of P1, since ``staged_write`` selects
       their pin address and keeps its clear: a pixel can land in another word
       of the same buffer. Nothing shows at the ports, because the next frame
       writes every word before it is read.
     - minor
     - The specification states it instead of claiming whole accesses there.
     - Specification, Releases 1.2, 1.6 and 2.2.
   * - P4
     - The documents placed the outcome of a cut table write at the edge that
       ends the lane slot, where a reset 1.5 to 1.8 ns before it still lets the
       write take effect; they called the residual window metastability; they
       dropped the releases that still clear the enables.
     - moderate
     - The interface gives the outcome as a band around the grant edge, and
       the specification gives the mechanism and names the releases.
     - Interface, Where requests meet; the gate-level sweep's transition.
   * - P5
     - The reset buffers left without loads kept their output nets, which the
       noise check could not find in the SPEF, so it reached no verdict.
     - minor
     - Such a buffer gives up its output net, as a spare cell has none.
     - The noise check of releases 1.6, 2.2 and 1.2, with every net solved.
   * - P6
     - ``ID`` does not change, so software cannot tell the fixed releases from
       the ones they change.
     - minor
     - No change: ``ID`` marks changes of function at the registers. The
       specification gives software the rule to write a word again after a
       core reset that may have cut its write.
     - Specification, Releases 1.2, 1.6 and 2.2.

The review found these sound: every input of the enable and write registers is
low in reset in both RTL versions; the unit clocks run in reset; an access whose
pins loaded before the reset completes whole; a lane read never writes the
array; the cache holds no wrong word after a reset; the read capture; the
four-state reset check and the equivalence of the patched RTL with the routed
netlist of release 1.6; and timing, which loses only the recovery and removal
checks of the changed registers. It did not review release 1.2.

A second fresh review read the fix with the slot register, on all three
layouts, including release 1.2. It ran the routed netlists with their SDF in
benches of its own: a write waiting inside a streaming position, an idle
engine with the reset stepped over the cycles after the SRAM write, and the
delays of the clear paths.

.. list-table::
   :header-rows: 1
   :widths: 5 35 9 28 23

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - Q1
     - Release 2.2 at slow: the word still takes its new value when
       ``rst_core_n`` falls 2.711 ns before the grant edge, where the interface
       promised the old value beyond 2 ns. The reset reaches ``table_slot``'s
       input 4.61 ns after the port against a clock latency of 2.13 ns, and no
       timing check bounds that path, which runs through a clear arc.
     - moderate
     - The interface gives 3.5 ns, above the 3.05 ns that 5% OCV gives on
       release 2.2.
     - The gate-level sweep measures the band at both corners and fails
       outside it (R19).
   * - Q2
     - Releases 1.6 and 2.2: ``served`` clears about 0.6 ns before
       ``table_request``, so with the engine idle the slot's input pulses high
       for 0.44 ns at slow. Caught at the first edge in reset, the slot loads
       the pin registers, and the SRAM writes word 0xB5 again at the third edge
       in reset (20 of 358 reset phases at slow on release 2.2).
     - moderate
     - ``served`` loses its clear too, by metal, and falls at the first edge
       after the request.
     - The gate-level sweep's rule of ``A_MEN`` low from the third edge in
       reset, and its failing run without the served flag's line (R19).
   * - Q3
     - The sweep passed release 2.2 without checking the band, its write window
       ended before the edges where Q2 writes, and it never streams a position
       or ends a write OKAY.
     - minor
     - The band and the third-edge rule are checked, the window reaches past
       the request's fall. The streaming and OKAY cases stay open.
     - The gate-level sweep (R19).
   * - Q4
     - The documents gave release 1.2 19 moved registers and four opened
       buffers, where it has 18 and five, and named the wrong line buffers for
       release 2.2's moved inputs.
     - minor
     - Figures corrected per release.
     - R19, README.

The review found these sound: release 1.2's table write and lane read at every
reset phase; the moved inputs on the gate enable nets in all three netlists;
the new value after the grant edge at every corner; a write that ends OKAY has
taken effect; the cache after a reset; the line buffers' pins; a slot left at 1
for one edge in reset; the pin watch's rule against the earlier releases. It
listed as weaknesses, not faults, a pulse of the slot's input from the position
boundary against the falling request (never seen in 358 phases a corner), the
untimed clear path, a possible extra SRAM read in reset, and the 4 ns that a
metastable slot register has to settle at 160 MHz.

A later review compared the crosstalk delay figures of release 1.6 with those
of release 1.5, from a clean build of both layouts.

.. list-table::
   :header-rows: 1
   :widths: 5 35 9 28 23

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - X1
     - Release 1.6: the write registers of line buffers 1 and 3 took their D
       from their data gates' enable nets, which the router laid again at 707
       and 798 um. ``net2066`` then ran along the line buffers' unit clock tree
       (16.4 and 18.8 fF to two of its nets), and functional setup under the
       bound read -3.956 ns on 2,952 endpoints (TNS -2,252 ns) against
       release 1.5's -3.919 ns on 2,944 (-2,227 ns).
     - moderate
     - The line buffers' write registers keep their D on all three releases;
       only the table's write register moves.
     - The layout analyses' comparison with the parent's crosstalk figures
       (R20).
   * - X2
     - Release 1.6 without those moves: the reset net that line buffer 1's
       registers left was routed again and coupled 10.4 fF to
       ``clknet_0__00535_`` (3.2 fF before), and the TNS stayed 16 ns worse
       than release 1.5's.
     - moderate
     - No net is routed again. The old net is cut back from the moved pin, the
       edits stay outside the stage's incremental global route, and the router
       adds a branch to the new net.
     - The same comparison; no figure of releases 1.6, 2.2 and 1.2 is worse
       than their parents' (R20).
   * - X3
     - No check held a metal release's crosstalk figures to those of the
       layout it changes, and the README gave release 1.6's figure as release
       1.5's.
     - minor
     - The layout analyses of releases 1.6, 2.2 and 1.2 fail on any of their
       64 crosstalk figures worse than the parent's.
     - Its failing run, and its run on the layouts of R19 (16, 11 and 7
       figures worse, R20).
