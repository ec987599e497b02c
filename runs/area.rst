Area of release 1.2
===================

The base revision of release 1.2 (run 30, commit f7824fe) places 151,087
standard cells of 2,308,929 um2 and 24 macros of 2,236,333 um2 on a core of
7,073,896 um2, which is 64.25% utilization. These are the figures of the
layout check (64.3%) and of sign-off (``cell_area_um2`` 2,308,929.2,
``placed_cells`` 151,087), and the tables below add up to them exactly.
After RTL freeze an RTL change needs a reason from a report. This record is
the report that gives the reasons of area, with the cycles in which each
large datapath item works in a rank-one update.

Every area comes from ``make area-report``, ``make area-stages`` and ``make
area-synth`` at commit 9cc186a on the release run's build folder, read only,
and the busy cycles from ``make update-phases`` at commit a350156 on the RTL
of f7824fe (see What was run). Areas are the LEF footprints of the cells.

By class
--------

Every cell is sorted by its instance name and its master into exactly one
class, and the report stops with an error on a cell that no class or two
classes take. Flops are nearly half of the standard cell area, and the logic
that synthesis built is 43%. The cells that the flow adds come to 9.4%,
tie cells not counted.

.. list-table:: Release 1.2 base, final DEF of run 30
   :header-rows: 1

   * - Class
     - Instance name
     - Master
     - Cells
     - Area (um2)
     - Share
   * - Scan flops
     - a synthesis register (``...$_DFF_P_``)
     - ``sg13g2_sdfrbpq_*``
     - 16,405
     - 1,042,799
     - 45.2%
   * - Other flops and latches
     - a synthesis register
     - ``sg13g2_dfrbpq_*``, latches
     - 0
     - 0
     -
   * - Clock gates
     - ``*.u_cell``
     - ``sg13g2_slgcp_1``
     - 84
     - 2,591
     - 0.1%
   * - Datapath and control logic
     - ``_NNN_``
     - the library's logic cells
     - 103,022
     - 992,969
     - 43.0%
   * - ECO logic
     - ``eco_*``
     - the library's logic cells
     - 0
     - 0
     -
   * - Repair buffers and inverters
     - ``rebuffer*``, ``fanout*``, ``load_slew*``, ``max_cap*``
     - buffers, inverters
     - 17,450
     - 130,526
     - 5.7%
   * - Clock tree buffers and inverters
     - ``clkbuf_*``
     - buffers, inverters
     - 4,017
     - 62,726
     - 2.7%
   * - Hold buffers
     - ``hold*``
     - buffers, ``sg13g2_dlygate4sd*``
     - 1,488
     - 14,853
     - 0.6%
   * - Port buffers
     - ``input*``, ``output*``, ``scan_in_buffer_*``, ``scan_out_buffer_*``
     - buffers
     - 701
     - 5,162
     - 0.2%
   * - Scan enable buffers
     - ``scan_en_root_*``, ``scan_en_trunk_*``, ``scan_en_leaf_*``
     - buffers
     - 593
     - 4,306
     - 0.2%
   * - Tap cells
     - ``TAP_*``
     - tap cells
     - 0
     - 0
     -
   * - Tie cells
     - any but ``spare*``
     - ``sg13g2_tiehi``, ``sg13g2_tielo``
     - 7,229
     - 52,465
     - 2.3%
   * - Antenna diodes
     - ``ANTENNA_*``
     - ``sg13g2_antennanp``
     - 98
     - 533
     - 0.0%
   * - Spare cells
     - ``spare*``
     - any cell of the library
     - 0
     - 0
     -
   * - Standard cells
     -
     -
     - 151,087
     - 2,308,929
     - 100%
   * - Macros
     - ``*.u_macro``
     - RM_IHPSG13_1P_256x64_c2_bm_bist
     - 24
     - 2,236,333
     -
   * - Fill, not in utilization
     - ``FILLER_*``
     - fill and decap cells
     - 183,756
     - 1,692,231
     -

The kit's rows need no tap cells, so that class is empty, and the spare
class is ready for the spare cells that the base is to get. The ECO logic
class holds the counter that the ECO revision rebuilds, so the report also
sorts that revision's DEF (section What was run). Of the 7,229
tie cells, 4,944 tie macro pins (206 on each macro: the bit mask, the BIST
port and ``A_DLY``), each pin with a tie cell of its own, and 2,285 tie
flop inputs. Together they take 52,465 um2, as much as 830 flops.

By module
---------

A cell whose instance path names a unit is that unit's (registers, clock
gates, macros, and the tie cells that the floorplan names after their load).
Synthesis flattens the design, so its logic cells have no path. Each of them
is given the unit of the nearest named cell that it drives, or failing that
of the nearest one that drives it, as the power record does. That share is
an estimate. At synthesis it lies within 3% of the hierarchical synthesis
view for the lanes and the coefficient ports, and within 9% for the smaller
units (section At synthesis). Cells that the flow
added without a unit in their name stand in a row of their own.

.. list-table:: Release 1.2 base by module, final DEF of run 30
   :header-rows: 1

   * - Module
     - Cells by name
     - Logic by wiring
     - Cells
     - Area (um2)
     - Macros
     - With macros (um2)
   * - top
     - 10
     - 0
     - 10
     - 606
     -
     - 606
   * - ingest
     - 338
     - 956
     - 1,294
     - 28,481
     -
     - 28,481
   * - register_file
     - 175
     - 364
     - 539
     - 13,898
     -
     - 13,898
   * - sequencer
     - 86
     - 255
     - 341
     - 7,689
     -
     - 7,689
   * - correlator 0
     - 1,337
     - 1,304
     - 2,641
     - 48,042
     - 4
     - 420,764
   * - correlator 1
     - 1,338
     - 1,360
     - 2,698
     - 48,762
     - 4
     - 421,484
   * - lane 0, 1 (lane clock gate)
     - 1, 1
     - 4, 5
     - 5, 6
     - 82, 82
     -
     - 82, 82
   * - lane_control 0
     - 2,268
     - 18,760
     - 21,028
     - 309,208
     -
     - 309,208
   * - lane_control 1
     - 2,272
     - 18,687
     - 20,959
     - 308,695
     -
     - 308,695
   * - lane_slice 0.0
     - 1,269
     - 7,405
     - 8,674
     - 122,122
     - 2
     - 308,483
   * - lane_slice 0.1
     - 1,275
     - 7,235
     - 8,510
     - 121,206
     - 2
     - 307,567
   * - lane_slice 0.2
     - 1,275
     - 7,333
     - 8,608
     - 121,249
     - 2
     - 307,610
   * - lane_slice 0.3
     - 1,268
     - 7,245
     - 8,513
     - 121,010
     - 2
     - 307,371
   * - lane_slice 1.0
     - 1,264
     - 7,248
     - 8,512
     - 120,739
     - 2
     - 307,100
   * - lane_slice 1.1
     - 1,273
     - 7,196
     - 8,469
     - 120,603
     - 2
     - 306,964
   * - lane_slice 1.2
     - 1,270
     - 7,166
     - 8,436
     - 120,476
     - 2
     - 306,837
   * - lane_slice 1.3
     - 1,275
     - 7,213
     - 8,488
     - 121,443
     - 2
     - 307,804
   * - coefficient_in
     - 1,245
     - 38
     - 1,283
     - 70,292
     -
     - 70,292
   * - coefficient_out
     - 4,478
     - 3,248
     - 7,726
     - 286,140
     -
     - 286,140
   * - Added by the flow
     - 24,347
     - 0
     - 24,347
     - 218,105
     -
     - 218,105
   * - Total
     -
     -
     - 151,087
     - 2,308,929
     - 24
     - 4,545,262

The two lanes hold 1,586,915 um2 of cells, 69% of the standard cell area:
each slice about 121,000 um2 and each lane control about 309,000 um2. The
coefficient ports take 356,432 um2 (15%), and ingest, the register file, the
sequencer and the top 50,674 um2 (2%). The row added by the flow holds the
repair, clock tree, hold, port, scan enable and antenna cells.

Stage by stage
--------------

The report was run on the synthesized netlist and on the DEF after each
stage of the same build. The floorplan swaps every flop for a scan flop
(+238,122 um2) and gives every tied pin its own tie cell (20,391 cells).
Placement then removes 13,164 of those tie cells, where a neighbouring tie
cell serves the load, and its repair adds 17,804 buffers and inverters. The
clock tree stage builds the tree and repairs setup and hold again, which
leaves 354 fewer repair buffers and 390 fewer scan enable buffers and adds
1,487 hold buffers. Routing adds antenna diodes and the routed repair one hold buffer.

.. list-table:: Standard cells by stage (fill not counted)
   :header-rows: 1

   * - Stage (DEF)
     - Cells
     - Area (um2)
     - Added cells
     - Added area (um2)
     - What changed
   * - Synthesis (``1_2_yosys.v``)
     - 127,102
     - 1,858,035
     -
     -
     - 16,405 flops without scan, 2 tie cells
   * - Floorplan (``2_4_floorplan_pdn``)
     - 143,702
     - 2,208,464
     - +16,600
     - +350,430
     - scan flops +238,122 um2; +20,391 tie cells (+147,990 um2);
       3,791 synthesis buffers removed (-35,682 um2)
   * - Placement (``3_place``)
     - 146,795
     - 2,235,433
     - +3,093
     - +26,969
     - repair +17,804 cells (+132,382 um2); port buffers +701 (+5,147);
       scan enable tree +983 (+8,640); tie cells -13,164 (-95,539); logic
       -3,231 cells (-24,028)
   * - Clock tree (``4_cts``)
     - 150,988
     - 2,308,497
     - +4,193
     - +73,064
     - clock tree +4,017 (+62,726 um2); hold buffers +1,487 (+14,954);
       repair -354 (-1,856); scan enable tree -390 (-4,335); logic -567
       cells (+1,158 um2 by sizing)
   * - Global route (``5_1_grt``)
     - 151,041
     - 2,308,786
     - +53
     - +288
     - antenna diodes
   * - Routing and routed repair (``5_route``, equal to ``6_final``)
     - 151,087
     - 2,308,929
     - +46
     - +143
     - 45 antenna diodes (+245 um2); one hold buffer, and hold buffers
       resized (-102 um2)

From synthesis to the final layout the standard cell area grows by 24%
(450,894 um2): 238,891 um2 for the scan flops and their sizing, 218,105 um2
for the cells added by the flow and 52,450 um2 for the tie cells, less the
58,552 um2 of synthesis logic that the repair removed or sized down.

At synthesis
------------

The same sort of the synthesized netlist of run 30 (``1_2_yosys.v``, equal
to ``synth/join_engine.v``) gives the module breakdown before layout. Its
flops have no scan yet (``sg13g2_dfrbpq_1``, 49.0 um2 against 63.5 um2).
The hierarchical view of the same synthesis run (``make synth``,
``synth/reports/module_cells.txt``) keeps the module borders and counts
125,839 cells against the flat netlist's 127,102, and its counts show how
far the wiring estimate can be trusted.

.. list-table:: Modules at synthesis and in the final layout (run 30)
   :header-rows: 1

   * - Module
     - Synthesis cells
     - Synthesis area (um2)
     - Hierarchical view cells
     - Final cells
     - Final area (um2)
   * - top
     - 10
     - 472
     - 148 own, 8 in the synchronizers
     - 10
     - 606
   * - ingest
     - 1,332
     - 24,291
     - 1,308
     - 1,294
     - 28,481
   * - register_file
     - 557
     - 11,578
     - 547
     - 539
     - 13,898
   * - sequencer
     - 381
     - 6,786
     - 351
     - 341
     - 7,689
   * - correlator 0, 1
     - 1,866, 1,923
     - 35,780, 36,551
     - 2,022, 2,033
     - 2,641, 2,698
     - 48,042, 48,762
   * - lane_control 0, 1
     - 22,110, 22,157
     - 288,455, 288,553
     - 21,485
     - 21,028, 20,959
     - 309,208, 308,695
   * - lane_slice, mean of 8
     - 8,485
     - 110,137
     - 8,426
     - 8,526
     - 121,106
   * - coefficient_in
     - 1,122
     - 53,331
     - 1,119
     - 1,283
     - 70,292
   * - coefficient_out
     - 7,746
     - 230,924
     - 7,790
     - 7,726
     - 286,140
   * - Added by the flow
     - 2
     - 15
     -
     - 24,347
     - 218,105
   * - Total
     - 127,102
     - 1,858,035
     - 125,839
     - 151,087
     - 2,308,929

The hierarchical view counts the wrappers' tie cells (32 in each SRAM
wrapper) and the lane's own cells (63) in their modules, where the flat
netlist has two shared tie cells. The wiring estimate lies 0.7% above the
hierarchical view at a slice, 3% above it at a lane control and 7% below it
at a correlator, whose read logic partly drives the lane control's fetch
registers. The top's own 148 cells go by wiring to the units that they
drive. The final correlators gain the tie cells of their macro pins.

Datapath items and the lane schedule
------------------------------------

A lane runs one rank-one update every 53 cycles, against the limit of 80,
and the window from the last column read to the first write-back takes 24
cycles, which is its limit (specification, section Lane schedule). The
table gives the area of each large item of the final layout and the cycles
of one update in which it works. An item is the registers of its RTL name
with their clock gate and the logic that the wiring places by them, so the
multipliers include their product registers and the accumulators the adder
tree of the add stage. At synthesis the three arithmetic blocks come within
1% of the hierarchical view.

Phases are those of lane control's counter, 0 to 52, with the read commands
at 0 to 14 and the write commands at 38 to 52. A slice acts on a command
three cycles after its phase (lane control's command register, the slice's
relay and the add stage's register), so its events appear three phases
later, and the last of them fall into the first phases of the next update.
Busy cycles count the cycles in which an arithmetic item forms a result that
the update uses, or in which a register holds a value still to be read.

.. list-table:: Large datapath items in one rank-one update (run 30 area; phases from the workload run)
   :header-rows: 1
   :widths: 22 6 10 10 30 10 12

   * - Item
     - Count
     - Area each (um2)
     - Area, all (um2)
     - Used at phases
     - Busy (of 53)
     - Free (of 53)
   * - Slice complex multiplier, four 16 x 16 products
     - 8
     - 47,063
     - 376,503
     - products taken at 7 to 22 (read pass) and 39 to 54 (write pass)
     - 32
     - 21: 23 to 38 in the window, 2 to 6
   * - Slice capture registers, two of 64 bits
     - 8
     - 8,194
     - 65,549
     - the register of the group's macro loads at 4 to 18 and 39 to 53,
       every second cycle, and each column is used for two cycles
     - 32 in one register, 0 in the other
     - the other register in every update
   * - Slice accumulators, first and second row, 36-bit complex
     - 8
     - 23,405
     - 187,242
     - first at 7 to 22 and 39 to 54; second at 8 to 23 in column updates
       only
     - first 32; second 16 (column update) or 0 (row update)
     - first 21; second 37 or 53
   * - Lane control scale multiplier, 16 x 20 complex
     - 2
     - 57,134
     - 114,267
     - operands at 33 to 47, every second cycle; each z_k launched for two
       cycles, 35 to 50
     - 16, for 8 products
     - 37, which hold the reciprocal's 25 to 33
   * - Reciprocal, nine stages with six real multipliers
     - 2
     - 91,915
     - 183,830
     - input at 24, one stage a cycle at 25 to 33, r read until 48
     - 1 for each stage, 9 in all
     - 52 for each stage's multiplier
   * - Lane control vector, 8 x 32 bits
     - 2
     - 43,878
     - 87,755
     - filled at 26 to 29 (four words before a column update) or 26 to 27
       (two words before a row update) of the update before, read at 3 to 18
     - 46
     - 7: 19 to 25
   * - Lane control y store, 8 x 32 bits
     - 2
     - 31,794
     - 63,587
     - written at 7 to 21 (column update) or 11 to 25 (row update), read at
       24 (row update) and 33 to 47
     - 41 (column), 37 (row)
     - 12 or 16: 48 to 6 or 10
   * - Coefficient-out FIFO, 11 x 256 bits
     - 1
     - 179,333
     - 179,333
     - none; written in the unload only
     - 0
     - 53
   * - Coefficient-out column stages, 3 x 256 bits
     - 1
     - 53,276
     - 53,276
     - none; used in the unload only
     - 0
     - 53
   * - Coefficient-in stages 1 to 3, 3 x 264 bits
     - 1
     - 50,674
     - 50,674
     - none; used in the load only
     - 0
     - 53

The slices' other registers are smaller: the write data (10,976 um2 each
with the write-back adders) loads eight times an update at 40 to 54, the
result register (7,928 um2) eight or nine times, the x registers (7,844
um2) once or twice, and the operand registers (5,901 um2) on every cycle,
of which the 32 of the multiplier count.

The following is what the schedule leaves free. Each observation is a
possible reason for an RTL change. Such a change goes through the design
review first, and its area and timing are measured on a layout.

- Every update leaves 27 of its 80 cycles unused, 3,456 cycles in a joining
  line at two lanes. A slice multiplier at half rate would need 16 more
  cycles in each pass, 32 in all, so the spare cycles do not pay for it.
- The slice multipliers stand idle for 21 cycles of each update, 16 of them
  in the window, where the lane waits for the denominator. The window is
  full, so nothing can be added between the last column read and the first
  write-back.
- The reciprocal (25 to 33) and the scale multiplier (34 to 49) never work
  in the same cycle, and each of the reciprocal's multipliers forms one
  product in an update. Sharing them needs wider operands than the scale
  multiplier's 16 x 20 bits (the reciprocal forms a 16 x 26-bit product and
  takes 17-bit operands) and a multiplexer on paths inside the window.
- The scale multiplier forms one z_k every second cycle. Two real
  multipliers used over two cycles would keep that rate at about half the
  area, but the first z_k would come one cycle later, inside the full
  window, unless its operand and r arrive one cycle earlier.
- Only one capture register of a slice is used in an update, because a
  lane's group lies in one of the slice's two macros, and the other
  register is idle for half the join. One register per slice would do if
  the macros' outputs were selected ahead of it, which puts the select into
  the SRAM read path (specification, section SRAM read path). That is about
  half of 65,549 um2.
- The second accumulator works only in the read pass of a column update.
- The coefficient stages and the FIFO, with their port registers about
  343,000 um2, never work during an update, and the lanes' arithmetic never
  works during the load and the unload. The slices already reuse their
  write data and result registers for the load and the unload.

The phases were read from ``lane_control.sv`` and ``lane_slice.sv`` and
then traced in the workload run with ``make update-phases``, which binds
``tests/update_phases.sv`` into lane 0 and its slice 0 and prints the phases
of the third and fourth update (a column and a row update)::

   PHASES column update, control read command: 0-14/2
   PHASES column update, control write command: 38-52/2
   PHASES column update, control reciprocal input: 24
   PHASES column update, control scale operand: 33-47/2
   PHASES column update, slice capture 0: 0 4-18/2 39-51/2
   PHASES column update, slice capture 1: none
   PHASES column update, slice first accumulator: 0 7-21/2 39-51/2
   PHASES column update, slice second accumulator: 8-22/2
   PHASES row update, slice second accumulator: none
   PHASES row update, control y store partial: 11-25/2

The listed event is the load of a register, so an accumulator that loads
at 7 and adds up to 21 holds its sum until the x registers take it at 22.
Three things are inferred from the RTL and were not traced: the
reciprocal's stage timing from its input at 24, the multiplier products
taken by the write-back of the second row, and the idle coefficient stages
during an update, which follow from the sequencer (LOAD is refused while a
join runs, and the unload starts once every lane has finished).

What was run
------------

.. code-block:: sh

   R=<run 30 build>/flow/results/ihp-sg13g2/join_engine/base
   make area-report AREA_DEF=$R/6_final.def
   make area-stages AREA_RESULTS=$R
   make area-synth AREA_NETLIST=$R/1_2_yosys.v
   make area-report-fault
   make update-phases
   make area-report AREA_DEF=<run 30 build>/eco/results/ihp-sg13g2/join_engine/eco/6_final.def

The report reads the DEF and the LEF of the cells and the SRAM, and prints
its progress and the tables::

   area_report: 334867 components and 152925 nets from .../6_final.def
   area_report: every one of 334867 cells is in exactly one class
   utilization: 2,308,929 um2 of cells and 2,236,333 um2 of macros over a core of 7,073,896 um2, 64.25%
   utilization: the classes differ from the layout check's sum by 0.0 um2
   area_report: PASS

The core is the box of the rows, as in the layout check. The module sums
are held to the class sums, and the class sums to the layout check's sum of
every cell but fill and decap. On ``tests/cases/area_unknown_cells.def``,
which holds a buffer under a name that no repair step gives, a spare cell
named like a clock gate and a master that the library does not have, the
report fails and names all three::

   area_report: unsorted cell split2 (sg13g2_buf_2): no class
   area_report: unsorted cell spare_0.u_cell (sg13g2_slgcp_1): classes clock gates and spare cells
   area_report: unsorted cell _000002_ (sg13g2_nand5_1): no LEF size
   area_report: FAIL, 3 of 6 cells match no class or more than one

On the ECO revision's final DEF of the same run the report gives 151,224
standard cells of 2,310,250 um2 and 64.27%, 137 cells more than the base
(the ECO adds 164 and removes 27), with the 53 cells of the rebuilt counter
(606 um2) as ECO logic. Each run of the report on a final DEF takes about 8
seconds. Synthesis was not run again: the netlist and the hierarchical view
are those of run 30.
``make update-phases`` builds the testbench in Verilator with the trace
bound in (23 seconds at four threads) and runs only the workload, which
passed (``BENCH PASS``, ``FIGURE update_cycles 53``).

What was not checked
--------------------

- The split of the logic between modules rests on the wiring and is an
  estimate. It was checked against the hierarchical view at synthesis only.
- Areas are LEF footprints. The Liberty area of ``sg13g2_a22oi_1`` is
  0.038 um2 smaller, so synthesis reports 504 um2 less for the same netlist.
- The tie cells were counted, not traced to the step that removed them.
- The busy cycles were traced in one column and one row update of lane 0
  and slice 0, in the workload only. The other slices receive the same
  commands, and lane 1 runs the same schedule, but neither was traced.
- The savings named under the free cycles are estimates from this record's
  areas. No changed RTL was built.

Release 2.0 against release 1.2
-------------------------------

Release 2.0 (run 38, the release run of commit fab2921) is built on the
derivative outline, with the complex products from three multiplications,
the memories' shared ties and 1,862 spare cells. Its base DEF is the same,
byte for byte, as that of run 36 (sha256 46e2fa8f...), on which the figures
below were taken with ``make area-report`` and ``make area-stages``.

.. list-table:: Final DEF by class
   :header-rows: 1

   * - Class
     - Release 1.2 cells
     - um2
     - Release 2.0 cells
     - um2
     - Change (um2)
   * - Scan flops
     - 16,405
     - 1,042,799
     - 16,424
     - 1,044,022
     - +1,223
   * - Clock gates
     - 84
     - 2,591
     - 84
     - 2,591
     - 0
   * - Datapath and control logic
     - 103,022
     - 992,969
     - 101,934
     - 968,064
     - -24,904
   * - Repair buffers and inverters
     - 17,450
     - 130,526
     - 13,202
     - 98,457
     - -32,070
   * - Clock tree buffers and inverters
     - 4,017
     - 62,726
     - 4,256
     - 61,236
     - -1,490
   * - Hold buffers
     - 1,488
     - 14,853
     - 1,768
     - 16,346
     - +1,493
   * - Port and scan enable buffers
     - 1,294
     - 9,468
     - 1,330
     - 9,700
     - +232
   * - Tie cells
     - 7,229
     - 52,465
     - 2,918
     - 21,178
     - -31,288
   * - Antenna diodes
     - 98
     - 533
     - 74
     - 403
     - -131
   * - Spare cells
     - 0
     - 0
     - 1,862
     - 23,408
     - +23,408
   * - Standard cells
     - 151,087
     - 2,308,929
     - 143,852
     - 2,245,403
     - -63,526
   * - Utilization (layout check)
     - 64.3% of 7,073,896 um2
     -
     - 66.4% of 6,750,845 um2
     -
     -

The multipliers take 0.084 mm2 out of the logic at synthesis and give 0.035
mm2 back in operand registers, and the placement repair adds 4,248 fewer
buffers (0.032 mm2) than in release 1.2. Which paths no longer need them was
not traced. The tie step takes 0.031 mm2. The clock tree has 239 more cells,
with 133 spare flops and 19 more flops on it, and hold repair adds 280 more
buffers, also not traced one by one.

.. list-table:: Added by each stage of release 2.0 (um2)
   :header-rows: 1

   * - Stage
     - Adds
   * - Scan swap at the floorplan (16,424 flops)
     - +238,398
   * - Tie repair at the floorplan (16,116 ties), shared at placement (2,918)
     - +116,949, then -95,786
   * - Placement repair (13,607 buffers) and spares (1,862 cells)
     - +103,922 and +23,408
   * - Clock tree (4,256 cells) and hold repair (1,768 buffers)
     - +61,236 and +16,397

.. list-table:: Datapath items that changed (final DEF, logic placed by its wiring)
   :header-rows: 1

   * - Item
     - Release 1.2 each (um2)
     - Release 2.0 each (um2)
   * - Slice complex multiplier with its product registers
     - 47,063
     - 38,204
   * - Slice operand registers and operand sums
     - 5,901
     - 10,020
   * - Lane control scale multiplier
     - 57,134
     - 50,864

Synthesis of the same RTL (``make synth``) gives 123,875 cells and 4,060,384
um2 with the macros, against 127,126 and 4,093,864 um2 for release 1.2.
