sagaing_pre design review
=========================

The plan was reviewed before design work by working concrete cases through it:
ordinary operation, limits, errors and mode changes, and the area, timing and power
budgets. Each finding below gives its failing case, its severity, the fix or the
reason for none, and the test or run that covers it. The second table holds the
cases of a later review of the plan, taken in the same way, the third those of
the review of the floorplan change that widened the line-buffer channels, and the
fourth those of the review of release 1.1, which grants a table slot only between
positions.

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
