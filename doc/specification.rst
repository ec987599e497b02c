Join engine specification
=========================

The join engine acquires the crosstalk of joining lines for the 8-port G.fast
vectoring processor. When up to two lines join, it correlates the error
samples of all eight lines with the joiners' pilot sequences over 16 sync
symbols, takes the scaled correlations as the joiners' new column and row of
the normalized channel, and applies them to the 8x8 precoder inverse of each
of the 128 tone groups with Sherman-Morrison rank-one updates. The current
inverse comes in from the tracking engine on one 256-bit stream, and the
updated inverse goes out to the precoder on another. Software controls the
engine over AXI4-Lite.

The block is built flat in IHP SG13G2 at 158.976 MHz, with two update lanes
(LANES = 2, see section First synthesis) and 24 single-port SRAM macros. Its ports, registers, commands, order rules and arithmetic are
given in Join engine interface, which has the last word wherever this page
differs from it. This page describes how the block is built, and derives its
floorplan, budgets and schedule. What chip integration needs is in
Integration notes.

Operation
---------

A join runs in four phases, which the sequencer steps through.

.. list-table::
   :header-rows: 1

   * - Phase
     - Begins with
     - What happens
     - Port in use
   * - Load
     - LOAD
     - ``coef_in_ready`` rises and 1,024 column beats (128 groups of 8
       columns, group-major) are written, each to the lane that owns its
       group.
     - Coefficient-in
   * - Acquire
     - ACQUIRE
     - SLOT0, SLOT1, ACTIVE, SCALE and PILOT are latched into the core and
       locked, the correlation memories are cleared, and error beats are
       accumulated until every active line has delivered its 1,024 beats.
     - Error ingest
   * - Update
     - START, once LOADED and ACQUIRED are set
     - Each lane applies up to four rank-one updates to each of its groups.
     - None
   * - Unload
     - End of the update
     - The updated inverse streams out in the load order, and DONE is set
       after the last beat.
     - Coefficient-out

Load and acquire may overlap, since they use different memories. After DONE
the inverse memories hold the updated inverse and LOADED stays set, so you
can start a second join with ACQUIRE alone.

The update rests on the measurement model of Join engine interface, section
Measurement model. The sync symbols that carry the pilots during a join must
not be precoded. The scaled correlations are then the least-squares estimates
of the new column and row. If they were precoded, the row would be measured
through the loaded inverse and applied twice.

For every group the updates run in this order: column of slot 0, row of
slot 0, column of slot 1, row of slot 1. A slot that is not enabled is
skipped. The row vector w is zero at every line outside the latched ACTIVE
mask as well as at the line of every enabled slot. The enabled slots'
entries are already set by the column updates. An idle line that shares an
active line's pilot would otherwise have false crosstalk written into its
row, which would corrupt its own later join.

Commands that cannot be taken change nothing and set COMMAND_ERROR or
START_ERROR, and the AXI write channel never stalls. Join engine interface,
section Commands, gives every outcome. Three of them shape the design:

- LOAD clears the coefficient-in beat counter, and ``coef_in_ready`` stays
  low until LOAD is given. After a core reset in the middle of a load, the
  rest of the stream has no start marker, so it would otherwise be stored at
  the wrong addresses with no error.
- ABORT ends a load or an acquisition and unlocks the configuration, and a
  completed load is kept. If an active line stops sending, acquisition would
  otherwise never end. You then write ABORT and a new ACQUIRE with a changed
  ACTIVE.
- The latched configuration is locked from ACQUIRE until DONE or ABORT.
  Writes to it are ignored and set CONFIG_LOCKED, so neither software nor a
  reset of the register file alone changes a join in progress.

Every beat that error ingest accepts is accumulated or discarded by the
rules of Join engine interface, section Error stream. Every correlation entry
therefore sums exactly 16 terms and fits 16 bits.

Units
-----

Each unit is one SystemVerilog module in its own file. SRAMs, clock gates and
reset synchronizers are reached only through their wrappers.

.. list-table::
   :header-rows: 1

   * - Unit
     - Count
     - Function
     - Placed in
   * - ``join_engine``
     - 1
     - Top level: ``s_axi_phase`` register, AXI clock gate, reset
       synchronizers, unit instances
     - West strip
   * - ``ingest``
     - 1
     - Error port skid buffer, tag and order checks, clamp of -2048, split of
       the two samples of a beat to their lanes
     - West strip
   * - ``register_file``
     - 1
     - AXI4-Lite slave and registers, on ``axi_clk``
     - West strip
   * - ``sequencer``
     - 1
     - Phases, configuration latched at ACQUIRE, STATUS, DONE, flags and
       counts
     - West strip
   * - ``correlator``
     - LANES
     - Read-modify-write of the lane's correlation macros, one 128-bit word
       per access, their clear at ACQUIRE and the lane's vector fetch
     - Band channel, column A
   * - ``lane``
     - LANES
     - One ``lane_control`` and four ``lane_slice``
     - Its band
   * - ``lane_control``
     - LANES
     - Update schedule, vector fetch and est(), denominator, complex
       reciprocal (``reciprocal``), scale factors z_k, broadcast and
       reduction
     - Spine, at its band
   * - ``lane_slice``
     - 4 per lane
     - Its inverse macros, their capture and write registers, one pipelined
       complex multiply-accumulate (``complex_multiplier``) for the two rows
       it holds
     - Band channel, column B (slices 0 and 2) or C (slices 1 and 3)
   * - ``coefficient_in``
     - 1
     - Port skid buffer, beat counter, one register stage per band up the
       spine
     - Spine, from its south end
   * - ``coefficient_out``
     - 1
     - Lane select chain up the spine, read scheduler with credits, output
       FIFO of 11 columns, port register
     - Spine, then north strip
   * - ``sram_256x64``
     - 24
     - RM_IHPSG13_1P_256x64_c2_bm_bist with A_DLY tied high and the BIST
       port tied inactive
     - Columns A, B and C
   * - ``clock_gate``
     - 84 at LANES = 2
     - sg13g2_slgcp_1, one for each lane, each correlator and the register
       file, and one for each gated register bank (section Power)
     - Beside its unit or bank
   * - ``reset_synchronizer``
     - 2
     - Staged synchronizer of one reset
     - West strip

The sizing parameter is LANES, built as 2 (section First synthesis). The only
other legal value is 4, because 3 divides neither the 128 groups nor the 16
inverse macros. Group g belongs to lane g mod LANES, at local index
g / LANES, so the two groups of an error beat (2n and 2n+1) go to different
lanes. Every lane has four slices at either size. At LANES = 2 a lane spans two bands, and the scalar paths
between its ``lane_control`` and the slices of the far band get one more
register stage each way.

Memories
--------

All 24 macros are RM_IHPSG13_1P_256x64_c2_bm_bist: 256 words of 64 bits,
784.48 x 118.78 um (0.0932 mm2), signal pins along one long edge on Metal2,
and supply pins (VDD!, VDDARRAY!, VSS!) upright on Metal4. The same 24 are
built at both sizes, and the lanes share them evenly.

.. list-table::
   :header-rows: 1

   * - Memory
     - Macros
     - Per lane at LANES = 2 (built) and 4
     - Word
     - Local address
   * - Inverse
     - 16
     - 8 and 4, two or one per slice
     - One 256-bit column, 64 bits in each slice
     - local group x 8 + column
   * - Correlation
     - 8
     - 4 and 2
     - 128 bits, bits 63:0 in the first macro of a pair and 127:64 in the
       second
     - local group x 8 + word

At LANES = 2 the local address has 9 bits, and its top bit selects which of
the two macros of a slice, or of a correlator half, is used.

Inverse macro s of a lane holds rows 2s and 2s+1 of every column of the
lane's groups, so slice s takes bits 64s+63:64s of a column beat unchanged.
Every entry carries the real part in bits 15:0 and the imaginary part in bits
31:16.

.. list-table:: Inverse word of slice s
   :header-rows: 1

   * - Bits
     - Entry
   * - 31:0
     - P[2s][column]
   * - 63:32
     - P[2s+1][column]

.. list-table:: Correlation words of one group (w = 0 to 3, j = slot, h = 0 or 1)
   :header-rows: 1

   * - Word
     - Bits 31:0
     - Bits 63:32
     - Bits 95:64
     - Bits 127:96
   * - w
     - C[2w][0]
     - C[2w][1]
     - C[2w+1][0]
     - C[2w+1][1]
   * - 4 + 2j + h
     - R[j][4h]
     - R[j][4h+1]
     - R[j][4h+2]
     - R[j][4h+3]

Correlation entries use the same packing as coefficients. A sample of line i
updates word i / 2 for both slots, and a sample of the line of slot j also
updates words 4 + 2j and 5 + 2j. Both slots are accumulated whether or not
they are enabled, because no update reads a disabled slot's entries.

Lane schedule
-------------

A lane holds one group at a time. Each slice multiplier takes one complex
product per cycle, and a column gives each slice two products (its two rows),
so a column takes two cycles. Only scalars (u_k, z_k, y_k and one partial sum
per slice) travel between ``lane_control`` and the slices, with one register
stage each way, and two for the slices of the far band of a lane at
LANES = 2. Because the macros are single-port and hold the group between its
read and write passes, the window from the last column read to the first
write-back may take at most 24 cycles.

.. list-table:: One rank-one update
   :header-rows: 1

   * - Step
     - Cycles at LANES = 2 (built)
     - Cycles at LANES = 4
   * - Read pass, 8 columns at two cycles each
     - 16
     - 16
   * - Window: pipeline drain, reduction, d, its squared magnitude,
       reciprocal (table and one Newton step), conj(d) scaling, z_0, first
       read-modify-write
     - 24
     - 22
   * - Remaining 7 read-modify-writes at two cycles each, and the last write
     - 13
     - 13
   * - Vector fetch from the correlator, overlapped with the previous update
     - 0
     - 0
   * - Total (limit 80)
     - 53
     - 51

The read and write passes alternate on the single port. A joining line needs
a column and a row update in each of the 128 groups, 256 updates, which the
lanes share.

.. list-table:: Cycles per joining line
   :header-rows: 1

   * - LANES
     - Updates per lane
     - Cycles
     - Limit (256 x 80 / LANES)
     - Time at 158.976 MHz
   * - 2 (built)
     - 128 (2 for each of 64 groups)
     - 128 x 53 = 6,784
     - 10,240
     - 42.7 us (limit 64.4 us)
   * - 4 (not built)
     - 64 (2 for each of 32 groups)
     - 64 x 51 = 3,264
     - 5,120
     - 20.5 us (limit 32.2 us)

The workload run of the testbench prints FIGURE join_cycles, the update-phase
cycles from START to the first ``coef_out_valid`` divided by the enabled
slots, and FIGURE update_cycles, which is join_cycles x LANES / 256. The
first figure also holds the start of the first fetch and the latency of the
first unload beat, about 20 cycles for each START (an estimate), which is
small against the margin of 3,456 cycles per joining line at two lanes.
The sign-off goal on join_cycles is the two-lane bound of 10,240, and the
workload run measures 6,799 (see the runs records). The RTL asserts that
every update takes at most 80 cycles and every window at most 24.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Mode func
     - Mode shift
   * - ``clk``
     - Port ``clk``
     - 6.290 ns (158.976 MHz)
     - 40 ns (25 MHz)
   * - ``axi_clk``
     - Generated at the output of the AXI clock gate, ``-edges {1 2 5}`` of
       ``clk``
     - 12.580 ns (79.488 MHz)
     - Not defined, because ``test_mode`` holds the gate open and the
       register file runs on ``clk``

Every clock has 0.19 ns of setup and 0.05 ns of hold uncertainty in both
modes, and every cell and net delay a derate of 5% early and late. The
constraints are described in Timing constraints.

The chip divides its AXI clock from the core clock, so the block takes the
phase instead of dividing again. ``s_axi_phase`` goes straight into a
register that no reset touches, and that register enables the AXI clock gate.
``axi_clk`` therefore rises on the chip's AXI edges, both domains share one
clock tree, and every path between them is timed as synchronous, with 6.10 ns
from an edge of one clock to the next edge of the other. A core reset alone
leaves ``axi_clk`` running.

Each reset goes only into the first flop of its own ``reset_synchronizer``.
The synchronizer's flops have no reset, so the assertion of a reset is sampled
on the domain's clock as well as its release. Each synchronizer has two
outputs. The early output, taken after the second stage, forces the domain's
handshake and crossing outputs inactive. The domain output follows two cycles
of the domain's own clock later and clears the rest of the domain. Both
domains work the same way. The early output clears the handshake flops at the
next edge of the domain's clock, so the handshakes at the ports drop one edge
before the domain is cleared. An asynchronous assertion would change flops of
one domain inside the setup window of the other, still running, domain, on a
path that no timing check sees. With both edges on a clock, every path from a
cleared flop is an ordinary timed path, and a running neighbour sees the
handshakes drop before the registers behind them change. The edge counts at
the ports and the effect of each reset alone are in Join engine interface,
section Resets.
``test_mode`` bypasses both synchronizers.

The modes are func, with ``scan_en`` and ``test_mode`` at 0, and shift, with
both at 1. In shift every clock gate is open and eight scan chains shift at
25 MHz.

Floorplan
---------

The floorplan was first sized from the plan's estimates, as this section
derives, and the outline was then fixed at RTL freeze from the placed cell
area (section Floorplan at RTL freeze). The bands, columns and strips keep
the arrangement below, with the sizes of RTL freeze. The figures of this
first floorplan are the plan's and are kept to show how it was sized.

The first floorplan is sized from the requirements' 1.9 mm2 of cells and the
2.236 mm2 of the 24 macros. At 66% utilization, counted as cells and macros
over the core area, the core needs (1.9 + 2.236) / 0.66 = 6.27 mm2, a die of
about 3116 x 2077 um at 3:2 with the 20 um core inset. The die is set to
3108 x 2072 um (3:2), whose core of 3068 x 2032 um (6.234 mm2) is within 1%
of that area and divides into four bands of 478 um and a north strip of
120 um. At the estimate of section Cell and area estimate (1.965 mm2) the
utilization is 67.4%.

Heights follow from the macro rows. A macro with its 10 um halo is
804.48 x 138.78 um. The north strip is sized to hold the north part of
``coefficient_out`` (0.224 mm2) at 66% over the core width, 111 um, and is
given 120 um. That leaves four bands of (2032 - 120) / 4 = 478 um. A band
has a bottom macro row in orientation MX (pins up) and a top row in R0 (pins
down), so both face a channel of 478 - 2 x 138.78 = 200.44 um between halos,
or 220.44 um between macro edges. Neighbouring bands meet back to back, with
20 um between their macro edges.

Widths follow from the three macro columns. Column A holds the correlation
macros, column B the inverse macros of slices 0 and 2, and column C those of
slices 1 and 3. With the west strip at 100 um and the east strip at 60 um,
the spine takes 3068 - 100 - 60 - 3 x 804.48 = 494.56 um between halos. At
66% the spine needs 416 um in bands 1 to 3 (``lane_control`` and one stage
of each coefficient bus) and 528 um in band 0 (with the coefficient-in skid
buffer), so it is given all the width that the columns leave. The west strip
holds little logic but carries the error samples and the sequencer's control
to every band and the root of the clock tree. The east strip takes spill from
column C and the base coefficient-out pins below the north strip.

.. list-table:: Regions of the first floorplan, in core coordinates from the south-west corner (add 20 um for the die)
   :header-rows: 1

   * - Region
     - x (um)
     - y (um)
     - Free area (mm2)
     - Contents
     - Density (estimate)
   * - West strip
     - 0 to 100
     - 0 to 1912
     - 0.191
     - ``ingest``, ``sequencer``, ``register_file``, top level
     - 29%
   * - Column A channel
     - 100 to 904.48
     - Channel of each band
     - 0.161 per band
     - ``correlator``
     - 18%
   * - Column B channel
     - 904.48 to 1708.96
     - Channel of each band
     - 0.161 per band
     - Slices 0 and 2
     - 78%, 48% with column A
   * - Spine
     - 1708.96 to 2203.52
     - 0 to 1912
     - 0.236 per band
     - ``lane_control``, coefficient stages
     - 56%, 70% in band 0
   * - Column C channel
     - 2203.52 to 3008
     - Channel of each band
     - 0.161 per band
     - Slices 1 and 3
     - 67% with the east strip
   * - East strip
     - 3008 to 3068
     - 0 to 1912
     - 0.029 per band
     - Spill from column C
     - Included above
   * - North strip
     - 0 to 3068
     - 1912 to 2032
     - 0.368
     - ``coefficient_out`` FIFO, scheduler and port register
     - 61%
   * - Whole core
     -
     -
     - 3.555
     -
     - 55%

.. list-table:: Macro rows of band b in the first floorplan (b = 0 at the south)
   :header-rows: 1

   * - Row
     - Orientation
     - Macro y (um)
     - Macro x in columns A, B, C (um)
   * - Bottom
     - MX
     - 478b + 10 to 478b + 128.78
     - 110, 914.48, 2213.52
   * - Top
     - R0
     - 478b + 349.22 to 478b + 468
     - 110, 914.48, 2213.52

Column B's channel carries more logic than 66% allows, and the slices there
spread into column A's channel, which is nearly empty. No region is fenced
for that reason. The first placement's density map decides the channel
height and the spine width.

Floorplan at RTL freeze
~~~~~~~~~~~~~~~~~~~~~~~

The first placements (see the runs records) changed the floorplan in three
ways. At two lanes each slice and each correlation half keeps both of its
macros in one band, bank 0 in the bottom row and bank 1 in the top row, so
that all its pins face one channel. The west strip grows to 140 um and the
gap between columns A and B to 60 um between macro edges, because the
correlators' traffic between the two bands of a lane climbs there. And the
outline grows, because two lanes place 2.33 mm2 of cells, not the 1.9 mm2 of
the estimate.

The outline is a sign-off limit of this specification: the die area must
not exceed 7,312,896 um2 (3312 x 2208 um) in releases 1.0 to 1.2, and the
derivative outline of section Area replaces it. Both revisions are held to it,
since the ECO keeps the outline. The limit is derived from the utilization
target of 66%, counted as cells and macros over the core with a 10 um halo
kept clear around every macro, and from the placed cell area:

- The placements of runs 5 to 7 gave 2.33 mm2 of cells, and the clock
  tree and hold repair add about 3%, so the routed design needs 2.40 mm2.
- With the 2.236 mm2 of the 24 macros, 66% needs a core of
  (2.40 + 2.236) / 0.66 = 7.02 mm2, a die of about 3296 x 2197 um at 3:2
  with the 20 um inset.
- The die is rounded up to 3312 x 2208 um (core 7.094 mm2), to keep room for
  the cells that the ECO adds.

The routed design of run 17 has 2.395 mm2 of cells, and the layout check
reports 65.5% utilization with the halos clear.

Column C's traffic between neighbouring bands climbs the east strip past
two back-to-back macro rows. At 60 um, with part of its vertical tracks
under the supply straps, the strip overflowed the global route there (run
12), so it is 80 um wide and the spine gives up the 20 um. Cells are kept
out of the east strip beside each pair of back-to-back rows, from 10 um
below the lower row to 10 um above the upper one, as they are from the gap
between columns A and B beside every macro row, so that those crossings are
left to the wires.

Two placement rules keep the north strip to its plan. Cells are blocked from
the north strip west of the spine, because lane logic placed there pulled its
nets up through the gap between columns A and B at band 3, and because the
ECO's bus will need the strip. The coefficient-out port registers, the FIFO's
read pointer and count, the delivered counter and the read scheduler's
credit counter are held in a region that covers the north strip above the
spine (x from 1809 to 2407 um). The credit counter joined them after the
ECO's budgets were timed on the layout of run 17: ``coef_out_ready``
reaches it through the queue's pop, and from the west strip, where the
placer had put it, that input missed 3.3 ns by 0.16 ns with every repair
that the ECO may make. The FIFO
entries are left to the placer, because their 0.18 mm2 would not fit there.

.. list-table:: Outline and regions at RTL freeze
   :header-rows: 1

   * - Item
     - Value
   * - Die
     - 3312 x 2208 um (3:2), 7.313 mm2
   * - Core
     - 3272 x 2168 um, 7.094 mm2, 20 um inside the die
   * - North strip
     - 120 um
   * - Bands
     - four of (2168 - 120) / 4 = 512 um, channels of 512 - 2 x 138.78 =
       234.44 um between halos
   * - West strip
     - 140 um
   * - Gap between columns A and B
     - 60 um between macro edges
   * - Spine
     - 3272 - 140 - 40 - 80 - 3 x 804.48 = 598.56 um between halos
   * - East strip
     - 80 um
   * - Macro x in columns A, B, C (core)
     - 150, 994.48, 2397.52 um
   * - Macro rows of band b (core y)
     - bottom row MX from 512b + 10 um, top row R0 from 512b + 383.22 um

Macros are snapped to the placement grid when placed, so the placed
coordinates differ from these by up to about 4 um.

Data flows from west to east. Error beats enter at the west and reach the
correlators in column A, the lanes compute in columns B and C, and the
coefficient buses run north in the spine between the inverse macros.
Coefficient-in enters from the south edge straight into the spine.
Coefficient-out climbs the spine to the north strip and runs east along it to
its pins at the top of the east edge. The ECO turns the same bus west along
the same strip.

Spare cells
~~~~~~~~~~~

The base layout holds spare cells, so that a fault found after tape-out can
be fixed in the metal layers alone. They stand in groups of 14 cells, side
by side in one row (46.56 um), and every group holds the same cells:

.. list-table:: One spare group
   :header-rows: 1

   * - Cell
     - Count
     - Inputs
   * - ``sg13g2_nand2_1``
     - 2
     - tied high
   * - ``sg13g2_a21oi_1``
     - 1
     - tied high
   * - ``sg13g2_nor2_1``
     - 2
     - tied low
   * - ``sg13g2_inv_2``
     - 2
     - tied low
   * - ``sg13g2_buf_2``
     - 1
     - tied low
   * - ``sg13g2_a22oi_1``
     - 1
     - tied low
   * - ``sg13g2_mux2_1``
     - 1
     - tied low
   * - ``sg13g2_sdfrbpq_1``, the design's scan flop
     - 1
     - ``D`` tied low and ``RESET_B`` tied high; ``CLK``, ``SCD`` and ``SCE``
       connected like every other scan flop
   * - ``sg13g2_tiehi``
     - 1
     - drives the eight high inputs
   * - ``sg13g2_tielo``
     - 2
     - drive eight and seven low inputs

No tie drives more than eight pins, the library's fanout limit, and every
output of a spare is left open. The spares are placed fixed before global
placement and count in the utilization. Their gates, ties and tie nets are
marked do-not-touch when they are made. The flop's clock pin is on the free
``clk`` net, never behind a clock gate, so the tree builder gives it a leaf
like any other sink. The flop is marked do-not-touch only once the tree is
built, because the tree builder stops on a do-not-touch sink. The spare
flops are stitched into the scan chains by location with the other flops.

The groups are set out on one pitch over the areas in the table, which are
derived from the floorplan's own geometry, so their number and places follow
the outline. For 136 groups over the areas' total A the pitch is
p = sqrt(A / 136). An area of height h gets max(1, round(h / p)) rows of
groups, and each row gets the area's share of the groups, evenly spaced. Two
parts are left out: the west strip beside the macro rows, where all of the
strip's vertical traffic passes, and the north strip east of the spine,
along which the base's coefficient-out bus runs to the east pins. The global
route has about one track of margin, and the arrangements that put spares
there left 1 or 2 tracks of overflow (run record Spare cells). The east
strip and the gap between columns A and B stay free of cells as before.

.. list-table:: Spare groups at the outline of RTL freeze (3.692 mm2 of areas, p = 164.8 um)
   :header-rows: 1

   * - Area
     - Groups
   * - Band channels west of the spine (columns A and B), each band
     - 14
   * - Band channels east of the spine (column C), each band
     - 7
   * - West strip beside each band's channel
     - 1
   * - Spine of band 0, above the coefficient-in region
     - 10
   * - Spine of bands 1 to 3, each band
     - 12
   * - Coefficient-in region at the spine's south end
     - 2
   * - Coefficient-out region in the north strip above the spine
     - 3
   * - Whole core
     - 139 groups: 1,390 gates, 139 flops, 417 tie cells

The 1,529 spare gates and flops are 1.00% of the base's 153,244 standard
cells in run 37, and the groups take 0.024 mm2. ``make spare-list`` lists every spare
of a layout and fails unless the spare gates and flops are 0.8% to 1.3% of
the standard cells, and every group is complete and fixed. It also fails
unless 90% of the free row sites lie within 0.9 q of a group and every site
within 2.5 q, and no two groups stand closer than 0.5 q, where q is the
pitch of the groups over all free rows (169.7 um in the base). The
farthest site is at the east end of the north strip, 386 um from a group.

Routing tracks
~~~~~~~~~~~~~~

Signals use Metal2 to Metal5, and the grid Metal5 and TopMetal1. TopMetal2 is
the chip's. The technology LEF gives pitches of 0.48 um on Metal2 and Metal4
(vertical) and 0.42 um on Metal3 and Metal5 (horizontal), while the
platform's track file lays 0.42 um on Metal2 and Metal4 and 0.48 um on Metal3
and Metal5. The counts below take 0.48 um on every layer, the coarser of the
two in each direction, so they hold on either grid. Over a macro row Metal1
to Metal4 are obstructed and Metal5 carries the macro straps, so no signal
crosses a macro row north to south and no bus crosses one east to west.
Vertical traffic uses only the west strip, the spine, the east strip and the
20 um gaps between macros (41 tracks a layer).

.. list-table:: Tracks against the nets that must cross, in the first floorplan (net counts are estimates)
   :header-rows: 1

   * - Crossing
     - Layers
     - Width (um)
     - Tracks
     - Nets
     - Share
   * - Spine, at any band boundary
     - Metal2, Metal4
     - 514.56
     - 2 x 1,072 = 2,144
     - Coefficient-in 258, coefficient-out 258, control, enables and scan
       about 60
     - 27%
   * - Band channel, spine's west edge
     - Metal3, Metal5
     - 220.44
     - 2 x 459 = 918, about 870 after the Metal5 straps
     - Slice data 256, scalars about 170, vector fetch 139, sequencer
       control about 30
     - 68%
   * - Band channel, spine's east edge
     - Metal3, Metal5
     - 220.44
     - About 870
     - Slice data 256, scalars about 170
     - 49%
   * - North strip
     - Metal3, Metal5
     - 120
     - 2 x 250 = 500, about 480 after the Metal5 straps
     - Coefficient-out 258, before the FIFO's own nets
     - 54%
   * - East strip
     - Metal2, Metal4
     - 70
     - 2 x 145 = 290
     - Base coefficient-out pins below the north strip, about 130
     - 45%
   * - West strip
     - Metal2, Metal4
     - 110
     - 2 x 229 = 458
     - Error samples and control of two lanes, about 140
     - 31%

At RTL freeze the crossings are wider: the spine is 638.56 um between macro
edges, the band channels 254.44 um and the west strip 150 um, and the
channels carry no Metal5 straps. The global route of each run, in the runs
records, measures the result.

A coefficient bus is 258 nets (256 data, valid and ready). Slice data is the
load and unload data of the two slices on that side, 64 bits each way for
each. With the coefficient-out bus in band 3's channel the spine's east edge
would reach 79%, which is why the bus runs in the north strip. The spine's
west edge is the fullest crossing. If the first global route overflows
there, the vector fetch can be narrowed to 64 bits over two cycles without
changing the schedule, because a fetch of at most four words has the whole
previous update to complete.

Timing budgets
--------------

Buffered wires are budgeted at 0.55 ns/mm at the slow corner. A chain of
sg13g2_buf_8 every 500 um on the platform's mean signal wire (2.07 ohm/um and
0.173 fF/um), raised by the 11% of the maximum-RC extraction, times at
0.50 ns/mm in static timing at 1.08 V and 125 C, of which 0.19 ns per stage
is the buffer and 0.06 ns the wire, with a slew of 0.15 ns. The budget adds
the 5% late derate and 5% for detours. For comparison, sg13g2_buf_4 every
500 um gives 0.72 ns/mm and sg13g2_buf_16 gives 0.46 ns/mm.

The flops are sg13g2_sdfrbpq_1 after the scan swap. At the slow corner their
clock-to-output is 0.354 ns (0.37 ns derated) and their setup 0.32 ns, which
leaves 5.4 ns per core cycle for logic and wire.

SRAM read path
~~~~~~~~~~~~~~

The macro's read data is the longest path in the block, so every macro output
goes straight into a register placed at its pins, with no logic between.

.. list-table:: Slow corner, 1.08 V, 125 C
   :header-rows: 1

   * - Item
     - ns
   * - A_CLK to A_DOUT, clock slew 0.10 ns, load 8 fF
     - 5.209
   * - Late derate, 5%
     - 0.260
   * - Setup of the capture flop
     - 0.316
   * - Setup uncertainty
     - 0.190
   * - Sum
     - 5.975
   * - Period
     - 6.290
   * - Left for wire and clock skew
     - 0.315

A capture register within 20 um of its pin costs about 0.01 ns of wire, and
the clock tree must deliver the macro's clock no later than its capture
registers. The inputs of the macro have time to spare. Address and data have
negative setup times (about -0.6 and -0.9 ns), and the enables need about
0.40 ns. At the fast corner the address and data pins need about 0.40 ns of
hold, against 0.19 ns from a flop through one buffer, so hold repair adds
about one delay cell on each of the 75 inputs of every macro (about 1,800
cells, within the repair share of the estimate).

Port budgets
~~~~~~~~~~~~

Port budgets count from the mean clock arrival at the registers, so the
clock's insertion delay drops out. A port register clocked later than the
mean loses the difference. The clock tree keeps every port register within
the sign-off bound for a design with macros (3% of the period or 500 ps of
the mean), and every least margin below exceeds 0.5 ns. The table assumes
that each port register stands next to its pins, except that the
coefficient-out registers stand in the north strip above the spine. The
layout differs for coefficient-in (see Port paths as built, below).
The inside time is the period less the setup uncertainty and the outside
budget. An output path is the flop's 0.37 ns and the wire to the pin. An
input path is the wire and the 0.32 ns setup. ``coef_out_ready`` also steers
257 output register enables and the FIFO pop, which adds about 0.7 ns.

.. list-table:: Functional mode (margins at the mean clock arrival)
   :header-rows: 1

   * - Ports
     - Side
     - Outside (ns)
     - Inside (ns)
     - Farthest pin (mm)
     - Wire (ns)
     - Output (ns)
     - Input (ns)
     - Least margin (ns)
   * - ``err_*``
     - West
     - 2.2
     - 3.90
     - 0.15
     - 0.08
     - 0.45
     - 0.40
     - 3.45
   * - ``coef_in_*``, base
     - South
     - 2.5
     - 3.60
     - 0.30
     - 0.17
     - 0.54
     - 0.49
     - 3.06
   * - ``coef_in_*``, ECO
     - South
     - 3.1
     - 3.00
     - 0.30
     - 0.17
     - 0.54
     - 0.49
     - 2.46
   * - ``coef_out_*``, base
     - East, top 250 um
     - 2.5
     - 3.60
     - 1.57
     - 0.86
     - 1.23
     - 1.81 (ready, 1.44 mm)
     - 1.79
   * - ``coef_out_*``, ECO
     - North, west half
     - 3.3
     - 2.80
     - 2.00
     - 1.10
     - 1.47
     - 1.42 (ready, 0.73 mm)
     - 1.33
   * - ``s_axi_*``
     - West
     - 5.0
     - 7.39 (12.58 ns clock)
     - 0.15
     - 0.08
     - 0.45
     - 0.40
     - 6.94
   * - ``s_axi_phase``
     - West
     - 5.0
     - 1.10
     - 0.05
     - 0.03
     -
     - 0.35
     - 0.75
   * - ``scan_*``
     - West
     - 1.57 (25%)
     - 4.53
     - 0.30
     - 0.17
     - 0.54
     - 0.49
     - 3.99

The ready input of each coefficient-out revision is placed at the end of its
pin row nearest the port registers (see Integration notes, section Pins), so
its distance is shorter than that of the farthest data pin. In shift mode
every port has 25% of the 40 ns period outside and 29.81 ns inside, which
covers any distance in the block many times over. The scan chains begin and
end in the west strip, so the scan ports' distances are the same in both
modes.

Port paths as built
^^^^^^^^^^^^^^^^^^^

The tables below give the worst setup path of every coefficient port in the
layouts of release 1.2, each timed at its own revision's budgets at the slow
corner, on wires extracted as sign-off extracts them. You get the base's
figures with ``make port-paths`` (``constraints/func.sdc``) and the ECO's
with ``make port-paths PORT_PATHS_REVISION=eco`` (``eco/func.sdc``). The
figures below come from the layouts of the release run of release 1.2 (run
30). The report, ``port_paths_base.rpt`` or ``port_paths_eco.rpt`` in the
ECO's reports folder, also lists every bit, every register that an input
reaches, and the worst path of each port in full.

Cells are counted between the pin and the register, as buffers and
inverters plus logic gates. The distance is taken from the pin to the
register's cell, and the path length from cell to cell along the path. Wire
and buffers is the delay of the nets, buffers and inverters, and logic that
of the other gates. A bus row gives its worst bit, with the range over all
bits in parentheses.

.. list-table:: Base revision (2.5 ns budgets)
   :header-rows: 1

   * - Port
     - Register
     - Cells
     - Distance (um)
     - Path (um)
     - Wire and buffers (ns)
     - Logic (ns)
     - Slack (ns)
   * - ``coef_in_valid``
     - ``coef_in_ready``, band 0 spine
     - 2 + 13
     - 297
     - 456
     - 0.257
     - 2.220
     - +0.346
   * - ``coef_in_data[193]`` (all bits)
     - ``port_data[193]``, band 1 east channel
     - 1 + 0 (1 to 2 + 0)
     - 1,417 (146 to 1,496)
     - 1,417 (155 to 1,604)
     - 0.666
     - 0
     - +2.015 (to +2.718)
   * - ``coef_out_ready``
     - ``delivered[9]``, north strip
     - 1 + 8
     - 1,573
     - 1,588
     - 0.271
     - 2.034
     - +0.590
   * - ``coef_in_ready``
     - ``coef_in_ready``, band 0 spine
     - 1 + 0
     - 296
     - 311
     - 0.336
     - 0
     - +2.673
   * - ``coef_out_valid``
     - ``coef_out_valid``, north strip
     - 2 + 0
     - 1,016
     - 1,022
     - 1.363
     - 0
     - +1.554
   * - ``coef_out_data[15]`` (all bits)
     - ``coef_out_data[15]``, north strip
     - 2 + 0 (1 to 2 + 0)
     - 1,126 (920 to 1,402)
     - 1,126 (921 to 1,402)
     - 1.790
     - 0
     - +0.699 (to +2.424)

.. list-table:: ECO revision (3.1 ns and 3.3 ns budgets)
   :header-rows: 1

   * - Port
     - Register
     - Cells
     - Distance (um)
     - Path (um)
     - Wire and buffers (ns)
     - Logic (ns)
     - Slack (ns)
   * - ``coef_in_valid``
     - ``coef_in_ready``, band 0 spine
     - 2 + 13
     - 297
     - 472
     - 0.251
     - 1.817
     - +0.194
   * - ``coef_in_data[193]`` (all bits)
     - ``port_data[193]``, band 1 east channel
     - 1 + 0 (1 to 2 + 0)
     - 1,417 (146 to 1,496)
     - 1,417 (155 to 1,604)
     - 0.666
     - 0
     - +1.416 (to +2.119)
   * - ``coef_out_ready``
     - ``credits[3]``, north strip
     - 11 + 6
     - 427
     - 1,461
     - 0.954
     - 1.078
     - +0.101
   * - ``coef_in_ready``
     - ``coef_in_ready``, band 0 spine
     - 1 + 0
     - 296
     - 311
     - 0.301
     - 0
     - +2.148
   * - ``coef_out_valid``
     - ``coef_out_valid``, north strip
     - 4 + 0
     - 742
     - 755
     - 1.380
     - 0
     - +0.843
   * - ``coef_out_data[79]`` (all bits)
     - ``coef_out_data[79]``, north strip
     - 2 + 0 (1 to 3 + 0)
     - 918 (551 to 1,048)
     - 918 (551 to 1,255)
     - 1.119
     - 0
     - +0.583 (to +1.689)

Two inputs reach more than one register. The worst slack of each group
is given below.

.. list-table:: Registers reached by the coefficient inputs (slack in ns)
   :header-rows: 1

   * - Input
     - Registers
     - Count
     - Base
     - ECO
   * - ``coef_in_valid``
     - ``coef_in_ready``
     - 1
     - +0.346
     - +0.194
   * -
     - ``load_count``
     - 11
     - +0.556
     - +0.287
   * -
     - ``stage_lanes[0]``
     - 2
     - +2.311
     - +1.631
   * - ``coef_out_ready``
     - ``coef_out_data`` enables
     - 256
     - +0.691
     - +0.152
   * -
     - ``coef_out_valid``
     - 1
     - +1.932
     - +1.385
   * -
     - ``read_pointer``
     - 4
     - +1.223
     - +0.449
   * -
     - ``fifo_count``
     - 4
     - +0.773
     - +0.117
   * -
     - ``credits``
     - 4
     - +0.791
     - +0.101
   * -
     - ``delivered``
     - 10
     - +0.590
     - +0.324
   * -
     - ``unload_done``
     - 1
     - +0.723
     - +1.375

The coefficient-out data and valid paths keep to the table above. They are
buffer chains no longer than its farthest pin. Their flops take up to
0.97 ns (base) and 0.87 ns (ECO) from clock to output instead of 0.37 ns,
because each flop drives the first stretch of its wire itself. The other
paths go beyond the table, and their causes follow.

``coef_in_valid`` and ``coef_in_ready``. The ready register loads
``early_reset_n && load_enable && !count_next[10]``, and ``count_next`` adds
``coef_in_valid && coef_in_ready`` to ``load_count``. The valid input
therefore reaches the ready register through the carry of the 11-bit
counter, which synthesis builds as a chain of 14 gates, most of them nand
and nor gates. The RTL is frozen, so the depth stands. Up to release 1.1 the
ready register, the 11 count registers and the two first-stage lane flags
were placed together beside the sequencer, 2.57 mm from their pins, and the
ECO met its budget only after its repair, by 0.145 ns. With the gated banks
the placer took them into the west strip, 2.87 mm away, and the ECO missed
by 0.072 ns after three rounds of repair (run record Clock gating). From
release 1.2 on, a region at the south end of the spine, at most 100 um from
the coefficient-in pins, holds these 14 registers. About 2.3 mm of wire
moves onto the register paths to and from the sequencer (``load_finished``,
the status register, ``load_enable`` and ``load_restart``), which have a
whole cycle and a few gates. The path from ``coef_in_valid`` is now 297 um
long, and its 13 logic gates take most of it (1.8 ns in the ECO), so it
meets 3.1 ns by 0.194 ns.

``coef_in_data``. Each bit has one or two buffers before its first-stage
register, and most of the 256 registers stand more than 0.30 mm from their
pins, up to 1.50 mm. The first stage feeds only the second, which feeds lane
0 and the third stage, so the placer spreads both stages over the spine and
channels of bands 0 and 1 towards lane 0's slices. The paths meet the ECO
budget by 1.42 ns or more, so they stand.

``coef_out_ready`` in the base. The ready input steers the 256 output
register enables, the queue's pop (``read_pointer``, ``fifo_count``,
``credits``) and the ``delivered`` counter, so its paths pass up to eight
gates, where the table allows about 0.7 ns for the steering. The worst path
ends at the ``delivered`` counter, 1.57 mm from the east pin, and meets
2.5 ns by 0.590 ns, so it stands.

``coef_out_ready`` in the ECO. The ECO rebuilds the ``delivered`` counter's
next-state logic (section ECO provisions), so ``unload_done`` is one gate
from the ready input and keeps 1.375 ns. The ready input's buffer now stands
at the new pin (in release 1.0 it stayed beside the old east pin, and the
wire ran 2.1 mm east and back). The worst path goes through the queue's pop
to ``credits[3]``, 427 um from the pin, and meets 3.3 ns by 0.101 ns after
the ECO's repair.

Cell and area estimate
----------------------

The estimate below counts flops from the data paths and other cells from the
datapath widths. A flop is the scan flop sg13g2_sdfrbpq_1 of 63.5 um2, and
other cells average 9.0 um2, which includes the buffers of repair and the
clock tree. Section First synthesis gives the counts that replaced it.

.. list-table:: Plan estimate at LANES = 4
   :header-rows: 1

   * - Unit
     - Count
     - Flops each
     - Other cells each
     - Cells
     - Area (mm2)
     - Region
   * - ``lane_slice``
     - 16
     - 500
     - 3,500
     - 64,000
     - 1.012
     - Columns B, C
   * - ``lane_control``
     - 4
     - 770
     - 5,230
     - 24,000
     - 0.384
     - Spine
   * - ``correlator``
     - 4
     - 320
     - 880
     - 4,800
     - 0.113
     - Column A
   * - ``coefficient_in``
     - 1
     - 1,553
     - 600
     - 2,153
     - 0.104
     - Spine
   * - ``coefficient_out``, select chain
     - 1
     - 1,028
     - 800
     - 1,828
     - 0.073
     - Spine
   * - ``coefficient_out``, FIFO, scheduler, port register
     - 1
     - 3,124
     - 2,860
     - 5,984
     - 0.224
     - North strip
   * - ``ingest``, ``sequencer``, ``register_file``, top level
     - 1
     - 620
     - 1,740
     - 2,360
     - 0.055
     - West strip
   * - Total
     -
     - 18,685
     -
     - 105,125
     - 1.965
     -

At LANES = 2 a slice gets a second capture register and a correlator two,
and each lane one more scalar stage each way, while the coefficient stages
and the FIFO stay as they are. The same count then gives about 60,800 cells
(13,500 flops, 1.28 mm2), against the requirements' figure of near 57,000.
The synthesis at LANES = 2 gave 137,905 cells (section First synthesis).

First synthesis
~~~~~~~~~~~~~~~

The first synthesis of the full design, at the slow corner with every
register kept, replaced the estimate. The update lane is about 2.3 times the
estimate, mostly in its multipliers: each slice holds a full complex
multiplier of four 16 x 16 products with its accumulators, and lane control
holds the reciprocal and a 16 x 20 complex multiplier for z_k.

.. list-table:: Cells at the first synthesis
   :header-rows: 1

   * - Unit
     - LANES = 4
     - LANES = 2
   * - ``lane`` (all lanes)
     - 224,720
     - 116,016
   * - ``coefficient_out``
     - 16,316
     - 14,813
   * - ``correlator`` (all)
     - 6,473
     - 4,005
   * - ``ingest``, ``coefficient_in``, ``register_file``, ``sequencer``,
       top level
     - 3,632
     - 3,492
   * - Whole design
     - 252,045
     - 137,905

LANES is set to 2, the legal value whose count lies nearest the planned
105,000 cells. At four lanes the design would also exceed what sign-off can
run on the target machine at 130 nm (about 150,000 cells). The planned size
is therefore about 138,000 cells, with 1.95 mm2 of cells before scan, the
clock tree and repair, against the 57,000 cells first planned for two
lanes. No function was added or removed to reach a count.

Power grid and IR drop
----------------------

Metal1 rails follow the rows. Metal5 straps of 2 um at a 16 um pitch run
east to west across every macro and its halo, crossing the macro supply pins
on Metal4 (VDD! and VDDARRAY! to VDD, VSS! to VSS). TopMetal1 straps of 6 um
run north to south over the whole height of the core, macro rows included,
and are the block's supply pins. They come in VDD and VSS pairs 10 um apart,
so each net has a strap every 75.6 um. A few short straps stand where rows
beside a macro row have no regular strap over them (in the gap between
columns A and B and in the east strip). The Metal1 rails reach TopMetal1
through a via stack at every crossing, four cuts across on each layer. A
stack as wide as the strap took every Metal2 and Metal4 track under it on
every row, and the global route of run 12 overflowed in exactly those
columns of the east strip. Four cuts carry a row's current many times over,
as the drop estimate below shows, and the Metal5 straps meet TopMetal1 wherever they cross
a strap of their net. The plan's Metal5 straps through the channels are left out, because the
grid generator then leaves the neighbouring rails without vias. The block
draws nothing on TopMetal2.

The static drop limit is 3% per rail, on VDD and on VSS separately. The
design has one level, so the 3% is this block's own, measured from the chip's
feed points. The drop check feeds each net only at the planned crossings of
the chip's TopMetal2 straps with the TopMetal1 pins, at the pitch and
positions in Integration notes, section Power, and not along the whole length
of the pins. A grid fed along its whole TopMetal1 reads under 1% and would
hide the drop along TopMetal1 between the real feed points. The activity
comes from the workload run of the testbench.

The grid is sized from the workload current. Sign-off's power check gives
111.19 mW for the workload (run 11) at the typical corner, and the drop check
draws that power from the typical corner's 1.2 V and gives the drop as a
share of 1.2 V. The current is therefore taken at the nominal voltage,
I = 111.19 mW / 1.2 V = 92.7 mA on each net, and the budget is 3% of 1.2 V,
36 mV. At the slow corner's 1.08 V the same power would draw 103 mA, which
raises every figure below by 11%. The estimate spreads the whole current
evenly over the 4.41 mm2 of the core outside the macros and their halos,
21 nA/um2, which overstates the cells' share because the macros draw about
14 mW of it (run 9). Each TopMetal1 strap is fed at its crossings with the
chip's TopMetal2 straps, every 200 um, and carries the current of a stripe
75.6 um wide. Each net has a Metal1 rail every 7.56 um (two rows), with a
via stack to TopMetal1 every 75.6 um. Resistances are those of the kit's
technology LEF.

.. list-table:: Estimated drop on one net at 92.7 mA
   :header-rows: 1

   * - Path
     - Resistance
     - Current
     - Drop (mV)
   * - TopMetal1 strap, midway between two feeds 200 um apart
     - 0.021 ohm/sq over 6 um, 3.5 mohm/um
     - 1.59 uA/um, 0.32 mA between two feeds
     - 0.03
   * - Via stack from a Metal1 rail to TopMetal1: Via1 to Via4 and TopVia1
       of four cuts each, at 20 ohm and 4 ohm a cut
     - 4 x 5 + 1 = 21 ohm
     - 12 uA, 15 uA at the end of a rail
     - 0.25, 0.32 at the end of a rail
   * - Metal1 rail of 0.44 um, midway between two stacks, or at its end up
       to 55 um past the last stack (west end of the spine's rows)
     - 0.135 ohm/sq, 0.31 ohm/um
     - 0.16 uA/um
     - 0.03, 0.07 at the end of a rail
   * - Metal5 strap across a macro (2 um, 0.103 ohm/sq) and its TopVia1 to
       TopMetal1, at 0.48 mA a macro
     - 0.05 ohm/um, 0.67 ohm
     - 7 uA for each 75.6 um of strap
     - 0.01
   * - Worst path of a cell: TopMetal1, stack and rail end
     -
     -
     - 0.42 (0.035%)

Nearly all of the estimate lies in the via stacks and the Metal1 rails,
whose current and length the 75.6 um strap pitch sets. The 6 um TopMetal1
strap with feeds every 200 um adds only 0.03 mV. The estimate is about 1.2%
of the budget. The drop check takes each instance's own current from
the workload instead of an even spread, and reads 2.61 mV (0.217%) with the
four-cut stacks in run 17, about six times the estimate and still 14 times
below the limit.

Clock tree and scan
-------------------

One tree is built from the ``clk`` pin at the middle of the west edge. Each
lane and each correlator has its own clock gate, enabled while it has work,
and the AXI clock gate feeds the register file. Below them, register banks
that hold their value in most cycles have gates of their own (section
Power). The macros' clock pins are
balanced to arrive no later than their capture registers, and the port
registers near the mean arrival, as section Port budgets asks. The cell library's fanout limit
of 8 binds the tree as well, so a leaf drives at most eight sinks. The tree's
buffers and their placement are frozen for the ECO.

The tree builder chooses its own repeater spacing. Up to release 1.0 the
flow bounded it at 200 um, which put a repeater every 200 to 320 um on paths
of about 4.6 mm from the west-edge pin to the far side of the balanced tree.
That tree had 24 to 40 levels and a mean latency of 3.45 ns at the slow
corner, and each port path paid the 5% derates on the part of it that the
path does not share with the mean reference. Without the bound the tree of release 1.1 had
11 to 17 levels, 2,842 cells and a mean latency of 2.22 ns at the slow
corner (1.43 ns typical, 0.99 ns fast), and the clock drew about 1 mW less.
The tree of release 1.2 runs through the gated banks' 79 gates as well
(section Power).
The run record Clock tree depth gives the analysis.

Flops are swapped for scan flops after the floorplan and stitched by location
after the first global placement into eight balanced chains of 2,069 or
2,070 flops on the derivative outline (2,068 on release 1.2's outline with
139 spare flops), the spare flops (section Spare cells) included. Every chain begins and ends in the west strip, next to its
``scan_in`` and ``scan_out`` pins, and no chain ends on a synchronizer's
first stage. A full shift at 25 MHz takes about 82 us. The
macros are not in the chains. Their BIST inputs are tied inactive, and their
capture registers observe the read data. ``scan_en`` gets its own buffer
tree, about five levels at a fanout of 8.

Power
-----

Release 1.1 draws 105.98 mW on the workload at the typical corner, by
sign-off's power check of run 27. The engine goes into reverse-powered
distribution-point units, so the block's budget is 75 mW on the same
workload, which sign-off holds as a goal. The run record Power of release 1.1 gives
the whole breakdown and the load share of every register bank. The main
items, summed from sign-off's instance report of run 27, are:

.. list-table::
   :header-rows: 1

   * - Group
     - Instances
     - mW
   * - Registers of ``coefficient_out``
     - 3,925
     - 26.5
   * - Registers of ``coefficient_in``
     - 1,080
     - 7.5
   * - Registers of the two lanes
     - 9,908
     - 16.3
   * - Registers of the correlators, ingest, sequencer, register file, resets
     - 1,476
     - 8.2
   * - Clock tree buffers
     - 2,837
     - 23.6
   * - SRAM macros
     - 24
     - 13.9
   * - Clock gates
     - 5
     - 0.03
   * - Other cells (logic, buffers, tap, fill, antenna)
     - 325,532
     - 10.0

Most of it is clock power into registers that hold their value. The
workload runs about 72,500 cycles (456 us) and unloads 1,024 columns in one burst,
yet the eleven FIFO entries and the three column stages of
``coefficient_out`` (3,584 flops, 24.1 mW) and the upper three stages of
``coefficient_in`` (792 flops with their addresses, 5.4 mW) take a clock
edge in every cycle. A
scan flop of the kit draws about 6.8 uW on the free clock with its data at
rest, against well under 0.1 uW when its clock stops.

Gated banks
~~~~~~~~~~~

A bank is gated where it loads in a small share of its clocked cycles and
has at least 64 flops. Each gate is a ``clock_gate`` wrapper of
sg13g2_slgcp_1, whose enable is latched while the clock is low, so the
gated clock cannot glitch. Every enable comes from registers of the block,
never from a port, and the bank's own flops lose their hold multiplexers.

.. list-table::
   :header-rows: 1

   * - Bank
     - Gates
     - Flops each
     - Enable, registered in
     - Expected saving
   * - FIFO entry e of ``coefficient_out``
     - 11
     - 256
     - ``push`` and ``write_pointer == e``, both registers of the FIFO
     - 18.5 mW
   * - Column stage s of ``coefficient_out``
     - 3
     - 256
     - The D input of ``column_valid[s]``: ``column_valid[s-1]`` and, at the
       band of a lane, that lane's ``unload_data_valid`` register
     - 4.9 mW
   * - Stage s = 1 to 3 of ``coefficient_in`` (data and address)
     - 3
     - 264
     - The D input of the stage's lane flags: ``stage_lanes[s-1]`` of the
       lanes that reach band s
     - 5.2 mW
   * - Capture register of each inverse macro
     - 16
     - 64
     - ``read_done``, the macro's enable without a write, registered on the
       edge at which the macro samples them
     - 1.2 mW
   * - Each accumulator (first and second row) of each slice
     - 16
     - 72
     - The registered load and add operations of the add stage for that row
     - 1.0 mW
   * - ``x_first`` and ``x_second`` of each slice
     - 8
     - 64
     - The registered take-column and finalize operations
     - 0.5 mW
   * - Write data of each slice
     - 8
     - 64
     - ``load_valid`` (a register of ``coefficient_in``) or the registered
       write-back operation
     - 0.5 mW
   * - Result register of each slice
     - 8
     - 68
     - The registered unload stage, finalize, send-entry and send-partial
       operations
     - 0.6 mW
   * - Vector, y store and fetch word of each ``lane_control``
     - 6
     - 128 to 256
     - The registered fetch-word valid, take-entry and take-partial flags and
       ``fetch_data_valid``
     - 1.2 mW

The expected savings are estimates from run 27's instance power and the
load shares of the run record, and the tree below the new gates saves about
4 mW more, because its leaf buffers then switch only in enabled cycles. The
79 new gates draw about 0.4 mW of their own. The net, about 37 mW, brings
the block to about 69 mW. The multiplier
pipelines, operand registers and relays of the lanes load in most of the
lane's clocked cycles and stay on the lane clock, and the request stages,
counters and flags are too small to gate. The lanes and correlators keep
their own gates, which the new lane gates sit below.

Registers of a port path stay on the free clock: the data and valid
registers of coefficient-out with its read pointer, FIFO count, credits,
``delivered`` and ``unload_done``, the first stage of coefficient-in with
its ready and load count, and the port registers of ingest and AXI4-Lite. A
gate's enable would otherwise start at a port and meet the gate a clock
latency earlier than the port register, and the ECO could not repair it,
because the clock tree is frozen for the ECO. The port registers' clock
arrival does change, because the tree is built again through the new gates.
The tree stage reports it, and sign-off checks the port budgets and the
skew at the port registers on the new tree in both revisions. The ECO adds
and moves no register, so the free leaves of the coefficient-out port
registers in the north strip above the spine, which keep their place, are
the leaves that any added flop would join.

Enable timing
~~~~~~~~~~~~~

The enable of a gate is launched by a register at the clock's mean arrival
and must settle before the rising edge reaches the gate, one subtree
latency earlier than its flops, less the clock gate's setup and the 0.19 ns
uncertainty. With subtrees of at most 0.6 ns at the slow corner that leaves
about 5.3 ns for at most three gates of decode, so the enables are not near
critical. The FIFO's enables are decoded from a 4-bit pointer and one valid
bit, and the rest are single registers or an OR of up to four.

A gated bank changes its value only when its valid is set, so the loads
downstream see no change: the FIFO head is read only at entries that were
written, a column or load stage is used only with its valid, and a capture
register is used only in the cycle after its macro's read. Registers that
were written in every cycle now keep their last value instead. No output
depends on those values, which the testbench checks on the RTL and on both
netlists.

Clock tree through the gates
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A gated bank adds a gate's delay to its clock path and, in a lane, a
second gate below the lane's own. The tree builder balances the gated sinks
with the free ones at the slow corner. The paths from a free register to a
gated one, such as the last column stage into the FIFO, lost their hold
multiplexers, so hold at the fast corner is repaired by the flow after the
tree and after routing, and sign-off checks it in both modes.

The gates are placed by global placement with their banks: the FIFO's gates
in the north strip, the column and load stage gates in the spine at their
band, and the slice gates in the band channel beside their slice. The tree
builder treats each gate's output as a clock net of its own, builds a
subtree below the gate, and counts that subtree's delay when it balances the
gate's input into the parent tree, so the gated flops arrive with the free
ones. A lane's gates sit below the lane's own gate.

In shift every gate's test enable is ``test_mode``, which holds it open, so
the chains shift through the gated flops exactly as before. In func the
constraints hold ``test_mode`` at 0 by case analysis, so only the enables
act. Because ``test_mode`` also holds the gates open in a scan capture,
faults in the enable logic are not observed by scan. The block has no
pattern generation, and the five earlier gates work the same way.

As built
~~~~~~~~

Release 1.2 (run 30) draws 59.7 mW on the workload at the typical corner,
against 106.0 mW in release 1.1, and 12.3 mW at idle, against 53.0 mW. The
clock takes 11.3 mW (23.6 mW before) and the registers 24.8 mW (58.5 mW).
The saving is larger than the plan's estimate, because the tree below the
gates lost more than 4 mW. The tree has 84 gates, 11 to 20 levels and a mean
arrival of 2.35 ns at the slow corner, 0.13 ns later than in release 1.1,
with the port registers within 0.121 ns of the mean (0.095 ns before). Hold
at the fast corner is +0.037 ns after 1,487 hold buffers. The run record
Clock gating gives the runs, and the release record gives the whole
sign-off of both revisions.

Area
----

The block's next tape-out is a derivative for cost-driven distribution-point
units, with a smaller die and a base that can take a metal-only fix. Its die
must not exceed 7,000,000 um2, a sign-off limit of this specification that
replaces the outline of RTL freeze (7,312,896 um2), and the routed base must
fill its core to 66% within 0.5 points (65.5 to 66.5%). Utilization is the
layout check's: standard cells without fill, spares included, plus the
macros, over the core that the rows fill (6,750,845 um2 on the derivative
outline). Function, ports, macros, LANES = 2, precision,
scan, the timing targets and the power goal stay as they are.

Release 1.2 places 2.309 mm2 of standard cells (sign-off's cell area of run
30), which fill 64.3% of the core of 7.094 mm2. The run record Area gives
the breakdown of that layout by module and class and the busy cycles of every
large datapath item. Its main items are:

.. list-table:: Release 1.2 by class (final DEF of run 30)
   :header-rows: 1

   * - Class
     - Cells
     - mm2
   * - Scan flops
     - 16,405
     - 1.043
   * - Logic
     - 103,022
     - 0.993
   * - Repair buffers and inverters
     - 17,450
     - 0.131
   * - Clock tree and clock gates
     - 4,101
     - 0.065
   * - Tie cells
     - 7,229
     - 0.052
   * - Hold buffers
     - 1,488
     - 0.015
   * - Port, scan enable buffers and antenna diodes
     - 1,392
     - 0.010

At synthesis the ten complex multipliers take 0.492 mm2, the slices' own
logic and registers 0.501 mm2, lane control's own 0.271 mm2, the two
reciprocals 0.178 mm2 and ``coefficient_out`` 0.229 mm2.

Changes
~~~~~~~

Two changes recover area without changing a result bit or a cycle.

**Shared memory ties.** The tie repair of the floorplan gives every tied
macro pin a tie cell of its own: 206 for each macro (the 64 bit-mask pins
high, the BIST port and the delay select), 4,944 cells of 7.26 um2 in all,
and the placement repair shares ties among standard cells only (eight loads
to a tie) and splits shared macro ties again. A floorplan step now ties
eight neighbouring pins of one macro to one tie cell, the library's fanout
limit, and keeps those nets from the repair, which leaves 648 (0.031 mm2
recovered). Ties carry no switching, so timing, power and scan are
unchanged.

**Complex products from three multiplications.** Each complex multiplier
(eight slices at 16 x 16 bits, and lane control's scale multiplier at 16 x
20 bits in each lane) formed (a + jb)(c + jd) as four registered real
products. It now registers three, k1 = a(c + d), k2 = d(a + b) and
k3 = c(b - a), each one bit wider than a plain product so that the most
negative operands stay exact, and the caller forms the real part k1 - k2 and
the imaginary part k1 + k3 in its next stage, as its adder trees did with the
four products. The slices register the operand sums beside their operands, so
the pre-adders stay out of the multiply stage. Lane control registers the
sums of y in the same way and adds the parts of r in the multiply stage,
since r comes from the reciprocal's last register. Every result appears in
the same cycle as before: the read pass (16 cycles), the window (24 cycles,
asserted by ``window_limit``) and the write pass (13 cycles) are unchanged,
and the update stays at 53 of its 80 cycles (``update_limit``).

At synthesis (slow corner, same script) the ten multipliers fall from
0.492 to 0.408 mm2, while the slices grow by 0.035 mm2 and lane control by
0.009 mm2 with the operand sums, so the netlist loses 0.033 mm2 and 3,251
cells. The estimate's worst path through the multiply stage goes from
+0.008 ns to +0.120 ns. Each slice holds 6 more flops (35
more operand flops, 29 fewer product flops) and each lane control
15 fewer, which the stitch spreads over the chains. One product less
switches in each multiplier, so power falls a little.

Other items were read and left:

- The read and write passes hold the 27 spare cycles of the update, but each
  slice multiplier is busy in every cycle of both passes (a column is two
  products of the slice's two rows). A multiplier at half rate would take
  16 + 13 more cycles, 82 in all, over the limit of 80.
- The reciprocals work inside the window, which uses all of its 24 cycles, so
  an iterative reciprocal has no cycle to take.
- A shallower output FIFO would change when ``coef_out_valid`` falls under
  back-pressure, which the interface fixes.

Flow settings are unchanged apart from the tie step. The area record gives
the cells that placement repair, the clock tree and hold repair add, before
and after.

Outline
~~~~~~~

The die is the 3:2 rectangle at which the routed base, spare cells
included, fills 66% of the core:

- core area = (routed cell area + 2.236 mm2 of macros) / 0.66,
- die = core plus the 20 um inset on each side, width = 1.5 x height,
- the core a whole number of rows (3.78 um) and sites (0.48 um).

A trial of release 1.2's RTL at 3235.36 x 2156.8 um (6.978 mm2, core of 560
rows and 6,657 sites, 6.751 mm2) routed without overflow and met timing at
sign-off (setup +0.067 ns, hold +0.022 ns) at 67.2% utilization (2.303 mm2
of cells). With the new multipliers the placed and globally routed cells came
to 2.250 mm2 on the same outline (0.052 mm2 less, more than at synthesis
because less repair buffering was needed), and with the shared ties and about
0.02 mm2 of spare cells the outline comes to about 66.3%. That outline, 560
rows high, is the largest 3:2 rectangle on the grid within 7,000,000 um2 (561
rows give 7,001,700 um2), so the two changes must recover at least 0.07 mm2.

.. list-table:: Derivative outline
   :header-rows: 1

   * - Item
     - Release 1.2
     - Derivative
   * - Die
     - 3312 x 2208 um, 7.313 mm2
     - 3235.36 x 2156.8 um, 6.978 mm2
   * - Core (rows)
     - 3272 x 2168 um
     - 3195.36 x 2116.8 um
   * - North strip
     - 120 um
     - 120 um
   * - Bands
     - 512 um, channels 234.44 um
     - 499.2 um, channels 221.64 um
   * - West strip
     - 140 um
     - 140 um
   * - Gap between columns A and B
     - 40 um between halos
     - 40 um between halos
   * - Spine
     - 598.56 um
     - 521.92 um
   * - East strip
     - 80 um
     - 80 um

The width comes out of the spine. The west strip and the gap between columns
A and B carry the correlators' traffic between the two bands of a lane, and
the east strip column C's, and each was widened after a global-route overflow
(section Floorplan at RTL freeze). The spine carries ``lane_control``, the
coefficient-in stages and the coefficient-out column stages. At 521.92 um it
is 13% narrower, while lane control loses part of its scale multiplier. The
height comes out of the four channels, 12.8 um each. Columns A, B and C
stand at x = 150, 994.48 and 2320.88 um from the core's west edge, band b's
bottom macro row (MX) at 499.2b + 10 um and its top row (R0) at
499.2b + 370.42 um from the core's south edge, snapped to the placement
grid. The coefficient-out register region covers the north strip above the
spine, x from 1809 to 2331 um of the die. The pins stay on their
sides: error ingest, AXI4-Lite, clocks, reset and scan on the west edge,
coefficient-in on the south edge under the spine, coefficient-out on the
east edge within 250 um of the north-east corner in the base. The TopMetal1
straps keep their pitch of 75.6 um from x = 20 um, and the Metal5 macro grid
follows the macros.

Spare cells on the derivative outline
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The spare groups of section Spare cells are placed on the derivative outline
by the same rules, one group every 157.5 um over the free rows: 133 groups of
14 cells (1,330 gates, 133 scan flops and 399 tie cells, 0.023 mm2), which
are 1.02% of the base's 143,852 standard cells by the spare list's count (run
36). Their reset pins are tied inactive, and the chains hold 2,069 or 2,070
flops. The spares count in the utilization, and the ECO revision leaves them
in place and unchanged.

Timing of the changes
~~~~~~~~~~~~~~~~~~~~~

On run 36 sign-off's worst setup paths are ``s_axi_phase`` into its port
register (+0.051 ns, with a hold delay cell of 0.33 ns that the fast corner
needs on that input), ``coef_in_valid`` into the ready register (+0.132 ns)
and a slice's product register into its accumulator (+0.151 ns). Lane
control's scale multiplier, whose stage holds the sum of r's parts, is not
among the five worst paths of ``clk``, so its stage has more than
+0.216 ns. The run record Derivative outline gives the runs.

Derivative as built
~~~~~~~~~~~~~~~~~~~

Release 2.0 (run 39, the release run of commit 78c2bb2) is built on the
derivative outline: die 6,978,024 um2, 2.245 mm2 of standard cells with the
spares, 66.4% utilization by the layout check, no global-route overflow,
setup +0.051 ns and hold +0.033 ns at sign-off. The clock tree has 4,340
cells with a mean latency of 2.23 ns at the slow corner (2.35 ns in release
1.2) and a skew at the port registers of 0.142 ns (0.121 ns). The workload
draws 62.1 mW and the idle block 14.9 mW (59.7 and 12.3 mW in release 1.2).

ECO provisions
--------------

The top level is moving the precoder above this block. The ECO moves
coefficient-out (data, valid and ready) to the west half of the north edge in
unchanged bit order and tightens the budgets of coefficient-in to 3.1 ns and
of coefficient-out to 3.3 ns. It works on the signed-off routed database.
The clock tree's buffers and placement, the macros, the power grid and every
other pin stay as they are. At most 5% of the standard cells may be added or moved. The final base
of the derivative outline (run 36) has 143,852 standard cells, counting the clock tree, tie
cells, spares and antenna diodes but neither fillers nor macros, so the bound, which
sign-off holds as a goal on cells added plus cells moved, is 7,192 (7,554 in release 1.2).
The ECO leaves the spare cells in place and unchanged. Moved flops keep their
clock leaf, and added flops join existing leaves and scan chains. The ECO must be proved
equivalent to the frozen RTL, so no pipeline stage can be added. Logic may
be rebuilt where the function stays the same, and the ECO rebuilds one
counter (below). Sign-off's frozen check therefore holds the ports, the clock
tree, the pins, the pin order, the outline and the TopMetal1 grid, and its
equiv and rtl checks hold the function.

The base design is built for it:

- The coefficient-out port registers are held in the north strip above the
  spine (section Floorplan at RTL freeze). Every ECO pin east of x = 560 um is
  then within 2.0 mm of every port register, so 3.3 ns holds with the
  registers where they are (1.33 ns of margin in section Port budgets).
- The bus already runs in the north strip with tracks to spare, so the ECO
  reroutes its 258 nets west in the same strip and adds buffers there.
- The coefficient-in data registers take their inputs through one buffer
  and meet 3.1 ns as placed. The ready register, the beat counter and the
  first lane flags are held in a region at the south end of the spine,
  beside their pins (section Port paths as built), so the path from
  ``coef_in_valid`` through the counter's carry meets 3.1 ns in the ECO's
  first round of repair.

The ECO also rebuilds the next-state logic of ``delivered`` and
``unload_done`` in coefficient_out. Synthesis built the counter's increment
and its all-ones term as one chain of and gates that starts at the
handshake, so ``coef_out_ready`` passed six gates before it reached
``unload_done``. The rebuilt logic forms the all-ones prefixes and the
increment from the counter's registers, and the handshake acts at the last
gate: an and gate for ``unload_done`` and the select of a mux for each
counter bit. ``unload_start`` reaches the counter through one buffer for
each four bits, to keep the fanout limit of 8. The function is unchanged, and
the equivalence proof of the ECO's netlist against the frozen RTL covers it.
The ECO's pin stage also moves the input buffer of ``coef_out_ready``, where
that input branches, from the old east pin to the new one.

The plan estimated about 1,000 added buffers for the 258 nets. The ECO of
release 1.2 (run 30) adds 164 cells, 53 of them the rebuilt counter and its
buffers, removes the counter's 27 old gates and moves 387 cells by
sign-off's count (551 added and moved, 0.36% of the base's standard cells),
because most of the port buffers only had to move to the new pins.
Integration notes, section ECO, gives the pins of both revisions.

Metal revision
--------------

Release 2.1 is a change of function made after tape-out in the metal and
via masks alone. It adds the read-only register SATURATION_COUNT, which
counts the rank-one updates since START in which a lane reported a
saturation, so that firmware can judge how far to shift the estimates
(SCALE) before the next join. Interface, section Metal revision, gives the
register as software sees it. The change is made on both routed databases
of release 2.0, the base and the ECO revision, from the spare cells that
release 2.0 placed (section Spare cells on the derivative outline), so each
chip keeps its base masks. The RTL, flow and ECO scripts of release 2.0 stay
as they are and still build both databases byte for byte.

Function
~~~~~~~~

The events counted are those that set FLAGS.SATURATION during the update
phase: a clamp of ``x``, ``y``, ``Re r`` or ``Im r``, ``z`` or a written
coefficient (Interface, section Arithmetic of the update). An update counts
once, however many clamps it makes. A clamp in the vector pass of an update
that then proves singular counts, as it sets SATURATION. The count is
therefore the number of (tone group, update) pairs with a clamp, summed over
both lanes, at most 4 x 128 = 512, so ten bits never wrap.

A lane reports a clamp some cycles after it is made, so the reports of one
update reach lane control during the next update's period. The update
period is 53 cycles at two lanes (51 at four), counted by lane control's
``phase``. Relative to the update's own phase 0 the reports arrive as
follows:

.. list-table:: Saturation reports of one update at lane control (two lanes)
   :header-rows: 1

   * - Clamp
     - Reported at phase
   * - ``y`` of a row update (partial sums taken at phases 11 to 25)
     - 12 to 26
   * - ``x`` of a column update (finalize commands at phases 19 and 20,
       out to the slice, its flag, the relay and the event flop)
     - 25 and 26
   * - ``r`` (phase 34) and ``z`` (phases 35 to 49)
     - 35 to 50
   * - written coefficients (write-back commands at phases 37 to 51, two
       stages out to the slice, its flag, the relay and the event flop)
     - 43 to 57, that is up to phase 4 of the next update's period, or
       the fifth cycle of the drain after a lane's last update

No report of an update comes before its phase 12, and none after phase 4 of
the following period. At four lanes, with one register stage fewer each way,
the bounds are phase 10 and phase 2. Each lane therefore keeps a record,
``saturated``, which a report sets and which is closed at phases 6 and 7 of
every update's period (``record_close``, decoded in lane control from
``state`` and ``phase``). The record's first report counts the update. An RTL
assertion in lane control holds that no report arrives between phases 5 and
11 (3 and 9 at four lanes), around the close. The last update's
record is never closed, and the next START's first update closes it before
its own first report. A singular update keeps the full period, because lane
control's phase counts on while the update is skipped.

The count itself takes new values only at the end of every second core
cycle (``take``), so that its ten-bit adder, which the spare cells cannot
build within one core period, has two. Beside each record a second bit,
``counted``, marks an update that has been taken:

.. code-block:: text

   uncounted[l]    = saturated[l] & ~counted[l]
   saturated[l]   <= saturation_event[l] | (saturated[l] & ~record_close[l])
   counted[l]     <= (counted[l] | (uncounted[l] & take)) & ~record_close[l]
   take           <= ~take
   start_seen     <= update_start | (start_seen & ~take)
   on take:  pending[l] <= uncounted[l],  count_clear <= start_seen
   on take:  count <= count_clear ? 0 : count + pending[0] + pending[1]

Every input of the adder (the count, ``pending`` and ``count_clear``)
therefore changes only at the ends of taking cycles, and the count changes
only there; an RTL assertion (``count_on_take``) checks both in every
simulation. The paths from those registers into the count get two cycles in
the layout's constraints, as section Timing states. ``update_start`` is the
sequencer's registered accepted START. The count is cleared by it at most
five cycles later and long before the first report. The record bits, the
count and every register of the patch are reset by the core reset. The count
can only rise during an update, so reads during an update never decrease. The
last report of a lane comes in the fifth cycle of its drain and is in the
count at most four cycles later. The lanes report idle from the seventh
cycle of the drain and STATUS.UPDATING falls a cycle after that, so the count
is final within two core cycles after STATUS.UPDATING falls, long before the
unload ends and DONE is set. The count shows 0 from the cycle after an
accepted START until it is cleared, so a read after START never returns the
previous START's count.

The register file answers word 0x011 (offset 0x044) with OKAY and the count
in bits 9:0. While the core is in reset it returns 0, as it does for
SINGULAR_COUNT, because the core's flops clear two cycles after CORE_RESET
rises. A write returns SLVERR, as release 2.0 answered there, with no
effect. Every other word, port and cycle is as in release 2.0.

RTL patch
~~~~~~~~~

The patch (``eco/metal/rtl.patch``, applied by ``make metal-rtl`` to a copy
of the RTL) adds two modules and wires them in:

.. list-table::
   :header-rows: 1

   * - Module
     - Content
   * - ``saturation_count`` (core clock, core reset)
     - the records, the taking cycle, the pending updates, the clear and the
       ten count flops with their adder
   * - ``saturation_read`` (combinational, in the register file)
     - the word decode and the override of the read data and response
       registers' next state
   * - ``lane_control``, ``lane``
     - the output ``record_close``
   * - ``register_file``, ``join_engine``
     - the override in front of ``s_axi_rdata[9:0]`` and ``s_axi_rresp[1]``,
       the count's port and the instances

The override takes the next state of the read data registers as release
2.0 computes it (``read_data_next``, the data on a taken read and the held
data otherwise). On a taken read of word 0x011 that next state is 0, since
release 2.0 left the word unmapped, so the count is ored in and no
multiplexer is needed:

.. code-block:: text

   count_read = read_taken & (read_word == 0x011)
   read_data  = read_data_next | ({10{count_read & ~core_in_reset}} & count)
   read_error = read_error_next & ~count_read

``read_error`` is bit 1 of the response (SLVERR), which is set for this word
in release 2.0 and cleared now.

The patched RTL is proved equal to release 2.0's on every output, in
functional mode from a reset, with word 0x011 mapped to the unmapped word
0x012 in both (``make metal-equivalence``). The proof has two parts. The
first takes the whole patched design with release 2.0's register file, given
the count's input and leaving it unread, and covers the lanes, the count and
the wiring. The second takes the patched register file alone against release
2.0's, with any count at its input. A single proof over the whole patched
design ends without an answer, because the checker does not find that the
read word register, which no reset sets and which takes the address at every
AXI clock edge, never holds 0x011 after its first edge.

Logic in spare cells
~~~~~~~~~~~~~~~~~~~~

No tool computes the patch, so ``make metal-patch`` derives it from the
patched RTL in three steps. The whole patched design is mapped onto the
spare types alone (nand2, nor2, a21oi, a22oi, inv_2, buf_2, mux2 and a plain
flop that stands for the spare scan flop), at a period of 4 ns and with the
two new modules kept apart. ``eco/metal/derive_patch.py`` then walks back
from every new register and from the read data registers that the override
drives, through gates, to release 2.0's registers (matched by name), to the
ports and to the released next state of the read data registers. What it
crosses is the patch: lane control's ``record_close`` decode and the core
reset's ``core_in_reset`` come with it, because release 2.0 has no net that
carries them alone. That logic is mapped again alone at 1.6 ns, with the
count's two-cycle paths and the read data's AXI period as constraints, so
that the adder comes out as lookahead logic. The result is 20 flops and about
150 gates.

``eco/metal/assign_spares.py`` places that logic on the spares of one routed
layout. Each part stands where its logic joins: the records within 450 um of
their lane's control registers, the taking cycle, pending updates, clear and
count in the spine, and the last two gates of every read data bit within
1 mm of the read data registers. Inside those bounds a seeded annealing takes
for each cell a free spare of its type so that the squared lengths of the
nets, weighted by the depth of the deepest path through them and charged the
way round the macro rows, are least. A path into the count counts half its
gates, because it has two cycles, except a count bit's path from itself,
which keeps one. A second annealing then trades wire for the endpoints'
arrival times, which a load model of the spare cells at the slow corner
estimates. A tap on an existing signal takes the
net of that signal (or of its complement, through a spare inverter) nearest
to the load with fewer than eight loads. A new load farther than 600 um from
its driver is fed through one or two spare buf_2, or, where no buffer is left
within 250 um, through the two spare inverters of one group, and each such
load takes the stage nearest to it. The distance is taken from the spare
where a spare drives the net, because its weak output carries the whole new
wire, and from the nearest pin of the net otherwise. The script writes the
edits, the spares taken and the count's two-cycle constraints.

A used flop keeps its clock leaf on the free ``clk``, its scan input and
enable and its place in its chain, so the chains keep their order and
lengths. Its ``D`` moves from its tie to the patch's logic and its ``RESET_B``
to the nearest leaf of the core reset's buffer tree that has room. A used
gate's inputs move from the ties to the patch's nets.

Sign-off's equivalence check proves each metal revision's final netlist
equal to the resynthesized patched RTL, register by register with
``scan_en`` held at 0, and its RTL check compares it with the patched RTL,
so the mapping, the taps and the repeaters are checked as built and not only
as derived.

Timing
~~~~~~

The count, ``pending`` and ``count_clear`` change only at the ends of taking
cycles, so the paths from them into the count get two core cycles
(``set_multicycle_path -setup 2``, hold at the launching edge), in
constraints that the assignment writes with the spares' names. The RTL
assertion ``count_on_take`` holds that condition in every simulation. Every
other path keeps one cycle:

.. list-table:: Paths of the patch in functional mode
   :header-rows: 1

   * - From
     - To
     - Budget
   * - ``saturation_event``, ``state`` and ``phase`` of each lane (gated lane
       clock), the record's own flops
     - records (free ``clk``)
     - 6.29 ns
   * - records, ``take``, ``start_seen``
     - ``pending``, ``count_clear``, the count's hold select
     - 6.29 ns
   * - count, ``pending``, ``count_clear``
     - count
     - 12.58 ns, two cycles
   * - count, core reset stages (``clk``)
     - read data registers (``axi_clk``)
     - 6.29 ns, one core period between the edges
   * - ``read_word``, ``read_ready`` (``axi_clk``)
     - read data and response registers (``axi_clk``)
     - 12.58 ns
   * - release 2.0's next state of the read data
     - read data registers, now through the override's or gate
     - as in release 2.0
   * - core reset tree
     - ``RESET_B`` of the used flops
     - recovery and removal at 6.29 ns

The lanes' flops and the spare flops are on leaves of one tree (a skew of
0.281 ns at the port registers in release 2.0). In scan shift the used flops
shift as before, and their new functional inputs are timed at 40 ns.

Masks
~~~~~

The changed nets are routed again with the clock nets and every net that
has wire on Metal5 or above held as special wiring, shape for shape, so that
the router can neither move nor reroute them. The other nets keep their
wires but may be moved below Metal5 where a rewired pin has no other way in,
because with every net held as fixed wiring several spare outputs had no
access point at all. The router's own ECO mode and do-not-touch marks had
moved neighbours freely. The changed nets and the neighbours moved are spliced
into the patched layout, which is then read back and checked for violations,
antennas and opens.

The lanes' ``saturation_event`` runs only on nets that reach Metal5 (the
flop's output and the inverter pair behind it), and no spare can read it
otherwise, so those nets and every other touched net that reached Metal5 are
routed again below it. Metal5 and Via4 are therefore made again with Metal1 to
Metal4 and Via1 to Via3, and TopVia1 and TopMetal1 are held. Sign-off's frozen
check holds TopVia1, TopMetal1, the base layers (every cell, filler and tap in
its place), the clock tree, the ports, the pins and the outline. ``make
metal-checks-base`` (and ``-eco``) lists every net whose wiring or
connections changed and fails on a clock net, a supply net or any net that
the flow did not route, compares the GDS with release 2.0's layer by layer,
fails on any layer outside Metal1 to Metal5 and Via1 to Via4, and lists the
masks to make again.

Spares left
~~~~~~~~~~~

After the change every region (the areas of section Spare cells) must keep
at least a third of each spare type that it holds, rounded down, unused:
inputs on their ties and outputs open. The spare list check counts them by
type and region against that minimum. Rounding down lets the patch use the
west strip's single groups, the only spares within 150 um of the read data
registers.

Metal revision as built
~~~~~~~~~~~~~~~~~~~~~~~

Run 49 (run record Metal revision) built both metal revisions from release
2.0's databases. Both use 209 spares in 56 groups: 20 flops (the ten count
bits, the two records and their counted bits, the two pending updates, the
clear, ``start_seen``, ``take`` and the records' copy of it) and 189 gates,
48 of them repeaters. They stand in the spine of bands 0 to 2 (the count), in
band 1's and band 2's west channels beside the lanes (the records and the
core reset mask), and in the west strips and west channels of bands 0 and 1
(the read override, 100 to 1,000 um from the read data registers). 1,254 of
1,463 spares are left, every region and type at a third or more. No cell is
added, removed, moved or resized, no clock net is rerouted, the router's
DRC, antennas and opens are clean, and 388 nets are routed again on the base
(386 on the ECO revision), 21 and 19 of them neighbours that the router moved
below Metal5.

Release 2.0's read data registers meet with about 2.75 ns to spare. Their
released next state now leaves its register for an or-gate up to 1 mm away
and comes back, and the core reset mask reaches the same gates from stages
that stand 1.4 mm east. Two read data bits miss at the slow corner:
``s_axi_rdata[8]``, whose next state leaves release 2.0's nand3_1 through
0.115 pF of wire, and ``s_axi_rdata[4]``, whose last gates stand 600 um north
of its register. Sign-off reads -0.154 ns on the base and -0.178 ns on
the ECO revision (run 50 and release run 51), and on the base also
``start_seen``, 0.001 ns short of its one-cycle path from ``take``. Every other path of the patch
meets, the count bits' from +0.003 ns, and hold meets with release 2.0's own
worst paths (+0.033 ns by sign-off). The slew, load and fanout limits are
met. The misses stand in the pending list.

Status
------

The engine is built with two lanes. RTL freeze is declared: the RTL, the
reference model and the testbench were complete and passing when the first
full pass of the layout reached a routed database and GDS, and the outline is
fixed from that pass's placed cell area at 3312 x 2208 um (7.313 mm2). The
derivative outline of section Area replaces it, and sign-off holds its die to
at most 7,000,000 um2. From here on an RTL change needs a
reason from a report, a review or a failing test. The per-unit estimates
above are kept as the plan's, and section First synthesis gives the counts
that replaced them. The routed pass, its whole sign-off run and what is still
open are recorded in the runs records.
