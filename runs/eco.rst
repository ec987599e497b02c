ECO revision
============

The ECO revision moves coefficient-out (``coef_out_data[255:0]``,
``coef_out_ready``, ``coef_out_valid``) to the west half of the north edge in
bus order, and tightens the coefficient budgets to 3.1 ns (coefficient-in)
and 3.3 ns (coefficient-out). It is a script on the base revision's routed
database. The clock tree, the macros, the power grid and every other pin stay
as they are.

The ECO was first built on the layout of run 12, then on the closed base
layouts of runs 17 and 19, and for release 1.1 on run 20's base and on the
base with the shorter clock tree (run 23). This record gives the newest runs
first, and then the first run, whose account of the stages still holds.

Repeat of release 1.1's ECO
---------------------------

The ECO stages repeat exactly. ``make eco`` was run twice side by side, at
``ECO_CORES = 4``, from a worktree at commit 5ddc652 into two empty build
folders with different names, each with ``ECO_BASE_DB`` set to run 27's base
``6_final.odb``, which was read in place. That commit carries the ECO stage
scripts of commit f83b5e7 unchanged. Each build took 8 minutes. Every result
of the stages is the same, byte for byte, in both rebuilds, in run 27's build
folder and in run 26's:

.. list-table:: sha256 prefixes of the ECO results
   :header-rows: 1

   * - File
     - Rebuild A
     - Rebuild B
     - Run 27
     - Run 26
   * - ``eco_1_pins.odb``
     - b59af9cf3cbf
     - b59af9cf3cbf
     - b59af9cf3cbf
     - b59af9cf3cbf
   * - ``eco_2_repair.odb``
     - 961754b83460
     - 961754b83460
     - 961754b83460
     - 961754b83460
   * - ``eco_3_fill.odb``
     - 9a69461ccb94
     - 9a69461ccb94
     - 9a69461ccb94
     - 9a69461ccb94
   * - ``6_final.def``
     - f83ad0df517f
     - f83ad0df517f
     - f83ad0df517f
     - f83ad0df517f
   * - ``6_final.v``
     - 63e309613730
     - 63e309613730
     - 63e309613730
     - 63e309613730

The DEF holds no path and no date, and the build folder's name and the
checkout's place did not change any result. ``eco_changes.txt`` is the same
as run 27's.

The sha256 41bf42de71b49756 in ``runs/eco_clock_tree.txt`` was therefore not
run 27's. It is that of run 24's ECO DEF (commit 0c1f2a8, the ready input's
buffer in the middle of its loads), which the sign-off report of run 24
lists among its inputs. Run 27 wrote f83ad0df517f7e86 into its own
checkout's copy of that file, and so does its sign-off report, but the copy
committed with release 1.1's record is the older one. The clock tree lines
are the same in both copies (2,842 cells, none changed), so only the
header differed. ``runs/eco_clock_tree.txt`` was written again from rebuild
A's DEF against run 27's base DEF with the command of ``make
eco-clock-tree``, and now gives f83ad0df517f7e86. The release record's own
statement, that run 27's ECO DEF equals run 26's, holds.

.. list-table:: Final ECO DEF (sha256 prefix)
   :header-rows: 1

   * - Source
     - Before
     - After
   * - ``runs/eco_clock_tree.txt``
     - 41bf42de71b49756 (run 24)
     - f83ad0df517f7e86
   * - Run 27, rebuilds A and B
     - f83ad0df517f7e86
     - f83ad0df517f7e86

``make eco`` now prints the final DEF's sha256 as its last line, so that a
run's log names the layout that its records quote. The GDS is not the same
byte for byte between the builds. The stream merge writes the time of
writing into the 213 library and cell headers, and with those dates blanked
all three GDS files give the same sha256 (61d9e9a488806f39).

Setup miss worked at its cause
------------------------------

Release 1.0 left ``coef_out_ready`` 13.7 ps short of 3.3 ns at
``unload_done`` (and 4 ps at ``fifo_count[3]``). The four earlier repairs
(runs 18a to 19b) sized, buffered and moved cells and rebuilt the cone with
the repair's own logic rebuild. Three causes that none of them touched were
then worked on, each in the ECO's scripts or in the base:

- The late input entered the counter's carry chain at its first gate.
  ``unload_done`` and ``delivered[9]`` are the carry outputs of the
  ``delivered`` counter's incrementer, which synthesis shared with the
  handshake, so the ready input (after its buffers, 0.41 ns) passed an and3,
  an and2 and four more and3 gates (1.61 ns in all). The ECO's repair stage
  now first rebuilds that logic from the registers, so that the handshake
  acts at the last gate (specification, section ECO provisions).
- The buffer where ``coef_out_ready`` branches stayed beside the base's pin
  on the east edge (x = 3267 um). The ready wire ran from the new north pin
  east to it and back to the counter at x = 2335 um, 2.1 mm of detour that
  every register steered by the ready input paid. The coefficient port path
  report (``make port-paths``, specification section Port paths as built)
  found it. The pin stage now moves that buffer next to the new pin, as
  it does the first buffer of every other moved port (run 26). Runs 22c and
  24 had moved it to the middle of its loads instead, which left the port's
  own net 0.68 mm long and 82 fF of pin capacitance in the ECO's Liberty
  view (design review, case 33).
- The clock tree was 24 to 40 levels deep with a mean latency of 3.45 ns at
  the slow corner, so each port path paid the 5% derates on a long unshared
  part of it. The base's tree stage no longer bounds the repeater distance,
  and the mean latency is 2.22 ns (run 23, record Clock tree depth). The
  tree is frozen for the ECO, so this change was made in the base, with the
  ECO's sign-off report as its reason, and the ECO was built again on it.

.. list-table:: Attempts on the coefficient-out input (setup at the slow corner, ns)
   :header-rows: 1

   * - Run
     - Base
     - Change in the ECO
     - Before repair
     - After repair
     - Limited by
   * - 22a
     - run 20
     - counter rebuilt, ready taken from the port's own net
     - -0.499
     - -0.298 (flow)
     - the two new gates on the port's net slowed every branch behind it
       (``credits[2]``)
   * - 22b
     - run 20
     - counter rebuilt, ready taken from the net after the input buffer
     - -0.499
     - +0.012 (flow)
     - ``fifo_count[3]`` through the queue's pop, and the detour to the east
       edge
   * - 22c
     - run 20
     - as 22b, and the branching buffer moved to its loads
     - -0.184
     - +0.126 (flow); sign-off slack passes
     - nothing at the ports; sign-off's electrical check failed on a fanout of
       20 on the ``unload_start`` net that the rebuild used
   * - 24
     - run 23 (shorter tree)
     - as 22c, with ``unload_start`` buffered for each four bits
     - -0.019
     - +0.089 (flow); sign-off slack, electrical and frozen pass
     - the data enables of ``coef_out_data``
   * - 26
     - run 23 (shorter tree)
     - as 24, with the ready input's buffer at the new pin
     - +0.011
     - +0.100 (flow)
     - ``fifo_count[3]`` through the queue's pop

Before repair is the layout after the pin stage, the worst coefficient-out
input. The flow's figure is the ECO repair's own timing on wires extracted
as sign-off extracts them. Runs 22a to 22c were made on run 20's base
(``ECO_BASE_DB`` set to its final database), run 24 with ``make eco`` at
commit 0c1f2a8 and run 26 at commit 8dbf523. On run 20's base the rebuild alone took the ready input from
-0.013 ns (run 19a) to +0.012 ns, and moving the buffer to +0.126 ns. On the
shorter tree the same ECO starts 0.165 ns better before its repair (-0.019
against -0.184 ns), because the capture clocks of the port registers lie
nearer the mean and the derated part of the tree is shorter.

``signoff run signoff/join_engine_eco.toml --only slack,electrical,frozen``
on run 22c's layout gave slack and frozen PASS (setup +0.021 ns, the base's
own worst path, hold +0.020 ns) and electrical FAIL:

::

  FAIL  electrical   13 of 19 items passed
        fail fanout/func/slow_1p08V_125C: 1 pins over; worst fanout50415/X 20 (at most 8)

The rebuild had put the 20 ``unload_start`` loads of its gates on the
nearest copy of that signal. Run 24 gives each four bits a buffer of their
own, and on its layout the same command with ``clocks`` added gave the
following (setup +0.014 ns and hold +0.037 ns, both on the base's own
paths). The same command without ``clocks`` gave the same on run 26's
layout.

::

  PASS  frozen       8 of 8 items passed
  PASS  electrical   19 of 19 items passed
  PASS  slack        39 of 39 items passed
  PASS  clocks       13 of 13 items passed

.. list-table:: Run 26, ECO on the base of run 23 (flow, ns)
   :header-rows: 1

   * - Group
     - Setup before
     - Setup after
     - Hold after
     - Worst setup path after
   * - ``coef_in`` inputs
     - -0.181
     - +0.145
     - +0.082
     - ``coef_in_valid`` to ``coef_in_ready`` register
   * - ``coef_in`` outputs
     - +0.815
     - +0.634
     - +0.516
     - ``coef_in_ready`` register to ``coef_in_ready``
   * - ``coef_out`` inputs
     - +0.011
     - +0.100
     - +0.148
     - ``coef_out_ready`` to ``fifo_count[3]``
   * - ``coef_out`` outputs
     - +0.587
     - +0.481
     - +0.186
     - ``coef_out_data[2]`` register to its pin
   * - Whole design
     - -0.181
     - +0.013
     - +0.037
     - the base's own worst path (lane 1)

Run 26 added 87 cells (53 of them the rebuilt counter and its three
buffers), removed the counter's 27 old gates, moved 418 cells and resized
16, so 505 cells were added or moved (0.31% of the base's 161,802, bound
8,090). The ready input's pin capacitance in the ECO's slow Liberty view is
21 fF (82 fF in run 24, 15 fF in the base).
No flop was added or moved. The release run (run 27, record Release run)
rebuilt this ECO from a clean checkout and gives its whole sign-off.

Runs on the closed base
-----------------------

On the layout of run 17 the coefficient ports missed the ECO budgets by more
than on run 12's (Coefficient ports at the ECO budgets): coefficient-in by
0.29 ns and coefficient-out by up to 0.48 ns. The repair's fence then took
the coefficient-in cones as well as the coefficient-out ones. It mended
coefficient-in, the outputs and most of ``coef_out_ready``, but the ready
input stayed 0.164 ns short at the read scheduler's credit counter, which the
placer had put in the west strip, 2.7 mm from the pins, behind the queue's
pop and six inverters of wire. Letting the repair move cells on the paths,
and then rebuild their logic, changed nothing. No repair that the ECO may
make shortens that distance, and the counter's flops must keep their clock
leaf, so the base was changed: the credit counter is now held beside the port
registers in the north strip above the spine (run 19, commit 18d3a70).

.. list-table:: Attempts on the coefficient-out input
   :header-rows: 1

   * - Run
     - Base
     - ECO repair
     - ``coef_out_ready`` setup (ns)
     - Limited by
   * - 18a
     - run 17
     - sizes and buffers
     - -0.164
     - the credit counter in the west strip
   * - 18b
     - run 17
     - sizes, buffers and moves
     - -0.164
     - the same
   * - 19a
     - run 19, credit counter above the spine
     - sizes, buffers and moves
     - -0.013
     - the ``delivered`` counter's chain of and gates into ``unload_done``
   * - 19b
     - run 19
     - sizes, buffers, moves and rebuilt logic
     - -0.013
     - the same

Run 19a is the committed ECO, and run 20 (the release run, below and in the
runs table) rebuilt it from a clean checkout. Its last path runs from
``coef_out_ready`` through five and gates that detect the last delivered beat
into ``unload_done``, whose clock arrives 0.63 ns before the mean arrival
that the budget counts from. The clock tree is frozen for the ECO, and the
chain is as synthesis built it, so the 13 ps stay open in the pending list.

.. list-table:: Run 19a, final ECO layout (setup at the slow corner, hold at the fast corner, ns)
   :header-rows: 1

   * - Group
     - Setup before
     - Setup after
     - Hold after
     - Worst setup path after
   * - ``coef_in`` inputs
     - -0.081
     - +0.102
     - +0.032
     - ``coef_in_valid`` to ``coef_in_ready`` register
   * - ``coef_in`` outputs
     - +0.960
     - +0.957
     - +0.368
     - ``coef_in_ready`` register to ``coef_in_ready``
   * - ``coef_out`` inputs
     - -0.499
     - -0.013
     - +0.376
     - ``coef_out_ready`` to ``unload_done``
   * - ``coef_out`` outputs
     - +0.405
     - +0.510
     - +0.103
     - ``coef_out_data[37]`` register to ``coef_out_data[37]``
   * - Whole design
     - -0.499
     - -0.013
     - +0.020
     - the ``coef_out_ready`` path above

Before is the layout after the pin stage, with the pins already on the north
edge.

.. list-table:: Run 19a, changes against the base (``eco_changes.txt``)
   :header-rows: 1

   * - Item
     - Count
   * - Standard cells of the base (fillers and macros aside)
     - 163,503
   * - Cells added
     - 109 buffers and inverters, no flop
   * - Cells moved
     - 422
   * - Cells resized
     - 255
   * - Added and moved
     - 531, 0.32% of the base's standard cells (limit 5%)
   * - Nets routed again
     - 1,452
   * - Pins moved
     - 258, on Metal2 at a pitch of 0.96 um, x from 1402.80 to 1649.52 um

No flop was added or moved, so every flop keeps its clock leaf and the chains
stay whole.

First run, on the layout of run 12
----------------------------------

This record covers the ECO run ``make eco`` with its checks, from an empty
``build/eco`` folder at commit 4ff46e6:

::

  make eco eco-check eco-check-fault eco-floorplan-check eco-clock-tree \
    eco-equivalence eco-gate-checks ECO_BASE_DB=<base 6_final.odb> EXTRACTION_DIR=<flow folder>

The base database is the ``6_final.odb`` of ``make gds`` at commit d9df42f.
``EXTRACTION_DIR`` names a flow folder that holds the extraction procedures
(``flow/extraction.tcl`` and the extractor script ``flow/extract.tcl``),
which that commit did not carry yet. The final DEF has the sha256 prefix
c490be79092fb1e1, the same as in the earlier runs of the same scripts on
which the sign-off checks below were run. At commit 3eb9567, which only
rewrites a step of the pin stage, ``make eco`` ran the pin stage again and
wrote the same ``eco_1_pins.odb`` byte for byte, so the later stages were
left as they stood. At commit 969cb29, which moves the repair's tool options
into their own include, the repair stage ran again and wrote the same
``eco_2_repair.odb``.

Stages
~~~~~~

.. list-table::
   :header-rows: 1

   * - Stage
     - Database
     - What it does
   * - Pins
     - ``eco_1_pins.odb``
     - Lifts the base's placement blockage over the north strip west of the
       spine, moves the 258 pins, spreads each port's chain of buffers
       between its new pin and its register, legalizes the moved cells with
       every other cell locked, and routes again every net on a moved pin or
       cell
   * - Repair
     - ``eco_2_repair.odb``
     - Fences the repair to the 1,401 cells between the coefficient-out pins
       and their registers, repairs slew, load and fanout there, and repairs
       setup and hold only where a coefficient port group misses its margin
   * - Fill
     - ``eco_3_fill.odb``
     - Fills the rows, checks routes and antennas, and times the layout on
       its extracted wires
   * - Final
     - ``6_final.*``
     - Writes the database, DEF, netlist and constraints, and streams the
       GDS with the base's KLayout merge

Cause and fix
~~~~~~~~~~~~~

Timed at the ECO budgets, the base layout misses setup on coefficient-out in
both directions (Coefficient ports at the ECO budgets). The output paths are
limited by weak drivers on long wires to the east edge, and the ready path
by the inverters that carry ``coef_out_ready`` from the east edge.

Moving the pins brings every port path within the budget. The output buffer
of each port moves beside its new pin and the buffer between it and the
register moves halfway, so neither drives a wire to the east edge any longer. The ready input's four inverters move onto the way from its pin to
the gate where its tree branches. The repair stage then found no slew, load or
fanout violation inside its fence and no port group under its 0.05 ns setup
margin, so it added and resized nothing:

::

  eco_repair: fence of 1401 cells and 1892 nets, 3993 clock tree cells marked
  final      coef_out_inputs   setup   0.079  hold   0.102  coef_out_ready -> u_coefficient_out.delivered[9]$_DFFE_PP0P_/D
  final      coef_out_outputs  setup   0.453  hold   0.127  u_coefficient_out.coef_out_data[2]$_DFFE_PP_/Q -> coef_out_data[2]

Coefficient-in needed no change. Its margin at 3.1 ns is 0.075 ns, set by
``coef_in_valid`` into the ``coef_in_ready`` register in the west strip.

Before and after
~~~~~~~~~~~~~~~~

Setup is at the slow corner and hold at the fast corner, on wires extracted
as sign-off extracts them, with ``eco/func.sdc``. Before is the base layout
with the ECO budgets and its pins on the east edge (``make eco-budgets``);
after is the final ECO layout (``eco_3_fill.rpt``).

.. list-table::
   :header-rows: 1

   * - Group
     - Setup before (ns)
     - Setup after (ns)
     - Hold before (ns)
     - Hold after (ns)
     - Worst setup path after
   * - ``coef_in`` inputs
     - +0.073
     - +0.075
     - +0.023
     - +0.022
     - ``coef_in_valid`` to ``coef_in_ready`` register
   * - ``coef_in`` outputs
     - +1.086
     - +1.084
     - +0.357
     - +0.358
     - ``coef_in_ready`` register to ``coef_in_ready``
   * - ``coef_out`` inputs
     - -0.136
     - +0.079
     - +0.172
     - +0.102
     - ``coef_out_ready`` to ``delivered[9]``
   * - ``coef_out`` outputs
     - -0.229
     - +0.453
     - +0.167
     - +0.127
     - ``coef_out_data[2]`` register to ``coef_out_data[2]``
   * - Whole design
     - -0.229
     - +0.015
     - +0.016
     - +0.016
     - ``axi_phase_q``, unchanged from the base

The ready path now spends 0.34 ns in its inverters instead of 0.52 ns. Its
1.58 ns in the and gates of the ``delivered`` counter's enable are unchanged,
and they set its margin.

Changes
~~~~~~~

``eco/changes.py`` counts against the base's final DEF, and sign-off's
``frozen`` check gives the same figures.

.. list-table::
   :header-rows: 1

   * - Item
     - Count
   * - Standard cells of the base (fillers and macros aside)
     - 162,251
   * - Cells added
     - 0
   * - Cells moved
     - 408 (257 port output buffers, 147 buffers between register and
       output buffer, 4 inverters of ``coef_out_ready``)
   * - Cells resized or removed
     - 0
   * - Added and moved
     - 408, 0.25% of the base's standard cells (limit 5%)
   * - Nets routed again
     - 672
   * - Pins moved
     - 258, on Metal2 at a pitch of 0.96 um, x from 1402.80 to 1649.52 um
   * - Fillers
     - 17,760 placed and 3,307 removed, most of them in the north strip west
       of the spine, which the base left empty

No flop was added or moved, so every flop keeps its clock leaf and the eight
chains keep their 2,048 to 2,049 flops. The final netlist is the base's,
byte for byte, because the ECO changed only places, pins and wires.

Checks
~~~~~~

.. list-table::
   :header-rows: 1

   * - Check
     - Command
     - Result
   * - Sign-off timing
     - ``signoff run ... --only sdc,slack,electrical``
     - PASS: sdc 20 of 20, slack 39 of 39, electrical 19 of 19; setup
       +0.0137 ns, hold +0.0165 ns
   * - Sign-off frozen
     - ``signoff run ... --only frozen,goals``
     - frozen PASS, 10 of 10 (258 pin changes allowed by ``except``);
       ``eco_cells_changed`` = 408. goals reported the other four goals as
       errors, since their figures come from checks that this run left out
   * - Sign-off layout
     - ``signoff run ... --only frozen,placement,routing,antenna``
     - PASS: placement 3 of 3, antenna 1 of 1, frozen 10 of 10, routing 6 of
       6
   * - Sign-off fault
     - ``signoff run ... --only faults``
     - PASS: the base budgets put back into ``eco/func.sdc`` fail
       ``sdc:input_delay/func``
   * - Equivalence with the frozen RTL
     - ``make eco-equivalence``
     - PASS (``Verdict: EQUIVALENT (exit 0)``)
   * - ECO layout check
     - ``make eco-check``
     - PASS: 24 macros in place, 2 supply nets unchanged, 16,389 flops on
       their clock nets, 8 chains whole, 258 pins in bus order
   * - ECO layout check on a faulty input
     - ``make eco-check-fault``
     - fails as it must on ``tests/cases/eco_pins_swapped.def``
       (``coef_out_data[0]`` and ``[1]`` swapped)
   * - Floorplan targets
     - ``make eco-floorplan-check``
     - PASS, utilization 65.5%, pins on their ECO sides
   * - Clock tree
     - ``make eco-clock-tree``
     - 3,993 cells in each revision, none changed (``runs/eco_clock_tree.txt``)
   * - Scan shift and reset
     - ``make eco-gate-checks``
     - PASS, every chain and every control output

Every sign-off run named ``-D base_results`` as the folder of the base's
database above and took its own output folder.

What failed on the way
~~~~~~~~~~~~~~~~~~~~~~

* The first port timing run stopped because the extraction procedures had
  moved to an extractor run from ``FLOW_DIR``. The ECO scripts now point
  ``FLOW_DIR`` at ``EXTRACTION_DIR`` while they extract.
* The first repair stage ended with unrouted nets. Setup repair tried the
  base's own worst path (``axi_phase_q``, +0.015 ns, outside the fence),
  kept nothing, and still took the detailed wires off 56 nets. The stage now
  routes again every net left without wires, and leaves setup and hold
  repair out while every port group keeps its margin.
* In that run the clock tree cells were marked do-not-touch after the fence
  and were released with it. They are now marked first and stay marked.

Not run in the first run
~~~~~~~~~~~~~~~~~~~~~~~~

The whole sign-off was not run on the ECO revision. In particular DRC, LVS,
power, IR drop, the grid, clocks, corners, the testbench, coverage, mutants
and the ``rtl`` and ``equiv`` checks of sign-off were not run, and the fill that now covers the north strip
west of the spine has not been through the kit's DRC deck. The goals that
need those checks are unmeasured. The ECO was built on the base database of
commit d9df42f. The whole sign-off of the final ECO is run 20.
