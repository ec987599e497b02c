Clock tree depth
================

The base revision of release run 20 (``make signoff`` at commit 18d3a70)
clocked its registers 3.449 ns after the edge on average at the slow corner,
more than half of the 6.29 ns period. Every port path pays the 5% derates on
the part of the tree that it does not share with the mean reference, so the
long tree cost port margin as well as clock power. The tree stage of the flow
set ``CTS_BUF_DISTANCE = 200``, and that bound was the main cause.

Cause
-----

The clock tree probe (``make clock-tree-report``) walks the tree of a routed
database from the ``clk`` pin and times it with the router's SPEF of that
layout at the slow corner, late derate included. It sorts every tree cell by
its loads. A repeater drives one tree cell more than 30 um away, a branch
drives several, a balance stage drives one within 30 um, and a leaf drives
registers or macros. Each cell's share of a sink's arrival runs from its
input pin to the input pin of the next cell on the path, and the root's
share starts at the ``clk`` pin. For run 20 the target was run with
``CLOCK_TREE_DB`` and ``CLOCK_TREE_PARASITICS`` set to that build's
``6_final.odb`` and ``6_final.spef``.

The tree had 3,919 cells (3,909 from the tree builder, the five clock gates
and five that the timing repair added) and 24 to 40 cells from the pin to a
sink. The root inverter stands 24 um from the pin, and it and five more
``sg13g2_inv_8``, 210 to 305 um apart, carry the clock 1,470 um east to the
first branch at (1494, 1227) um, whose input it reaches 0.42 ns after the edge.
The paths are then 3.8 to 6.3 mm long (4.9 mm on average), because the
balanced tree must also reach the east edge, 3.3 mm from the pin. The longest
of the 40-cell paths runs 4,769 um to a lane 1 control register that stands
1,075 um from the pin.

.. list-table:: Mean latency over the 16,413 sinks by kind of stage (``make clock-tree-report``, slow corner, late derate, ns and levels)
   :header-rows: 1

   * - Stage
     - Run 20
     - Commit e55ed24
   * - Repeater
     - 1.454 in 15.3
     - 0.616 in 4.5
   * - Branch
     - 1.190 in 9.5
     - 1.110 in 7.0
   * - Balance
     - 0.480 in 4.6
     - 0.129 in 1.3
   * - Clock gate
     - 0.125 in 0.7
     - 0.128 in 0.7
   * - Leaf
     - 0.185 in 1.0
     - 0.182 in 1.0
   * - Total
     - 3.434
     - 2.165

The column of commit e55ed24 comes from run 27's base database, whose DEF is
the same, byte for byte, as that of the layout of e55ed24.

Repeaters made 42% of the latency. The tree builder could not keep the
200 um bound (it reported cells up to 319 um apart) and put a stage every 200
to 320 um on every path. Below the lane gates these chains were built of
``sg13g2_inv_1`` to ``sg13g2_buf_2`` cells with slews up to 0.28 ns and up to
0.29 ns a stage, where the ``sg13g2_inv_8`` repeaters spend 0.04 to 0.09 ns
on 111 to 318 um. Balance stages, which hold the earlier branches back to the
latest one, added 0.48 ns on average. Lane 1 paid the most, because its gate
was reached at 0.66 ns, 0.48 ns before lane 0's.

.. list-table:: Clock gates of run 20 (``make clock-tree-report``)
   :header-rows: 1

   * - Gate
     - Place (um)
     - Cells from the pin
     - Below it
   * - ``gen_lane[1].u_lane.u_clock_gate``
     - 924, 1253
     - 10
     - 1,231 cells in 30 levels, 4,962 sinks
   * - ``gen_lane[0].u_lane.u_clock_gate``
     - 1639, 682
     - 13
     - 1,335 cells in 18 levels, 4,962 sinks
   * - ``gen_lane[1].u_correlator.u_clock_gate``
     - 165, 1393
     - 18
     - 187 cells in 12 levels, 456 sinks
   * - ``gen_lane[0].u_correlator.u_clock_gate``
     - 156, 611
     - 21
     - 95 cells in 9 levels, 456 sinks
   * - ``u_axi_clock_gate``
     - 85, 936
     - 25
     - 28 cells in 4 levels, 169 sinks

The memories did not lengthen the tree. Their clock pins arrived 0.38 to
0.86 ns before the mean of all sinks, and the memory moves of
``flow/cts.tcl`` moved one memory in run 20.

To weigh each cause, the tree step alone was repeated on run 20's
``3_place.odb`` in a scratch session of the router at four threads, with the
flow's options and one change each, and timed with placement parasitics. The
committed options reproduce run 20's tree exactly. The tree builder's own
report lines of these trials and of both flow runs are kept in the tools
folder. The session script was not committed, so no make target rebuilds the
trial figures below; only those lines of the tree builder back them.

.. list-table:: Tree step alone on run 20's placement (mean over all clock pins, slow corner, late derate)
   :header-rows: 1

   * - Setting
     - Depth
     - Tree cells
     - Mean (ns)
     - Memories (ns)
   * - Committed (200 um)
     - 24 to 40
     - 3,909
     - 3.459
     - 2.63 to 3.19
   * - No repeater distance
     - 11 to 17
     - 2,837
     - 2.298
     - 1.55 to 2.04
   * - 200 um, buffers and inverters of size 4 to 16 only
     - 33 to 40
     - 3,449
     - 3.381
     - 2.60 to 3.13
   * - 200 um, skew bound 0.15 ns
     - 38 to 49
     - 3,773
     - 4.397
     - 4.35 to 4.43
   * - No distance, sizes 4 to 16, ``sg13g2_inv_16`` root
     - 12 to 17
     - 3,168
     - 2.337
     - 1.57 to 2.06
   * - As above, skew bound 0.25 ns
     - 13 to 16
     - 2,880
     - 2.412
     - 2.25 to 2.28
   * - No distance, inverters of size 2 to 16 only
     - 9 to 21
     - 2,990
     - 2.114
     - 1.25 to 1.61

Only the repeater distance moves the latency much. Strong cells alone save
0.08 ns, and without the distance they cost 330 cells for no gain. A skew
bound raises the latency, because the builder then pads every branch to the
latest one, and it shrinks the memories' lead on their read paths. The trunk
from the west-edge pin to the first branch at the middle of the die follows
from the floorplan and was kept.

Change
------

Commit e55ed24 removes ``CTS_BUF_DISTANCE`` from ``flow/config.mk`` and keeps
``CTS_CLUSTER_SIZE = 8``. It sets no cell list and no skew bound, for the
reasons above. ``flow/cts.tcl`` now prints the tree's size, depth and arrival
at the slow corner before and after the repair:

::

  clock_report: built tree of 2842 cells, 16413 sinks at depth 11 to 17, arrival 1.547 to 2.365 ns, mean 2.298 ns
  clock_report: final tree of 2842 cells, 16413 sinks at depth 11 to 17, arrival 1.547 to 2.365 ns, mean 2.298 ns
  clock_report: slow setup wns -0.280 tns -4.713, hold wns 0.125 tns 0.000
  clock_report: 933 hold buffers

The layout was built with ``make gds`` at eight threads from the floorplan
to GDS in 10 minutes, on a copy of the synthesized netlist, which is the same
file as run 20's. Its placement (``3_place.def``) is identical to run 20's, so
the two layouts differ from the tree stage on. On that layout, ``signoff run signoff/join_engine.toml``
was run with ``--only slack,electrical``, ``--only clocks`` and
``--only power``, each into a folder of its own:

::

  PASS  electrical   19 of 19 items passed, 260 s
  PASS  slack        39 of 39 items passed, 260 s
  figures: period_ns=6.29 setup_slack_ns=0.014365 hold_slack_ns=0.037316
  PASS  clocks       13 of 13 items passed, 611 s
  PASS  power        3 of 3 items passed, 379 s

Results
-------

Run 20's figures come from its ``make signoff`` (sign-off's whole report and
the flow's reports of that build). The new figures come from ``make gds`` at
commit e55ed24 and the three sign-off runs above. Slack is in ns, setup at
the slow corner and hold at the fast corner, in mode func unless noted.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 20 (18d3a70)
     - Commit e55ed24
   * - Mean clock arrival at the registers, slow, typical, fast (sign-off)
     - 3.449, 2.152, 1.438
     - 2.224, 1.434, 0.986
   * - Spread of the register arrivals at slow (sign-off ``clock_skew_ns``)
     - 0.334
     - 0.188
   * - Farthest port register from the mean (sign-off ``port_skew_ns``)
     - 0.199
     - 0.095
   * - Clock slew at typical (sign-off)
     - 68.3 ps
     - 69.4 ps
   * - Cells from the pin to a sink
     - 24 to 40
     - 11 to 17
   * - Tree cells (builder, repair)
     - 3,909, 5
     - 2,837, 0
   * - Clock wire (builder's estimate, routed)
     - 373.2 mm, 394.2 mm
     - 376.9 mm, 397.2 mm
   * - Hold buffers (tree stage, final)
     - 1,245, 1,253
     - 933, 933
   * - Flow setup, hold after the tree stage (placement parasitics)
     - +0.003, +0.077
     - -0.280, +0.099
   * - Flow setup, hold before and after the routed repair
     - -0.109, +0.005 and +0.020, +0.022
     - -0.277, +0.037 and +0.013, +0.037
   * - Sign-off setup, hold (func)
     - +0.021, +0.022
     - +0.014, +0.037
   * - Sign-off setup, hold (shift)
     - +14.488, +0.022
     - +14.596, +0.037
   * - Global-route overflow
     - 1 track (Metal4)
     - 1 track (Metal2, west strip at 166, 1166 um)
   * - Router DRC violations, after routing and after repair
     - 0, 0
     - 0, 0
   * - Standard cells (without fillers), cell area
     - 163,503, 2.394 mm2
     - 161,802, 2.379 mm2
   * - Utilization (cells and macros over the core)
     - 65.46%
     - 65.24%
   * - Power on the workload at typical (sign-off), clock share
     - 107.06 mW, 24.65 mW
     - 105.98 mW, 23.58 mW

The ECO's worst path ends at ``u_coefficient_out.unload_done``, whose clock
arrives 3.342 ns after the edge in run 20 and 2.180 ns here (sign-off, slow,
before derates). Against the late-derated mean, its early-derated capture
clock loses 0.446 ns in run 20 and 0.264 ns here.

Sources of the figures
----------------------

.. list-table::
   :header-rows: 1

   * - Figures
     - Made by
   * - Tree cells and clock gates, depth, stages by kind, trunk, path
       lengths, repeaters, gate table, memory arrivals against the mean
     - ``make clock-tree-report`` (the report ``clock_tree_base.rpt`` of the
       ECO's reports folder)
   * - Tree step trials on run 20's placement
     - a scratch session of the router, not committed
   * - Built and final tree, hold buffers, slack after the tree stage
     - ``flow/cts.tcl`` in ``make gds`` (``clock_report:`` lines of its log)
   * - Mean arrival, spread, port skew, slew, power
     - the sign-off runs named above
   * - Clock wire, tree and path depth of the builder
     - the tree step's log, lines kept in the tools folder

The probe lists the masters of every level as well. On run 27's base they
run from one ``sg13g2_inv_8`` at level 1 to mostly ``sg13g2_buf_4`` leaves
at levels 13 to 16.

Not run and open
----------------

- The setup margin at sign-off fell from +0.021 to +0.014 ns, on lane 1's
  reciprocal to its scale multiplier. The repair of the tree stage no longer
  closes setup on placement parasitics (-0.280 ns, 81 endpoints on the same
  multiplier), and the routed repair closes it.
- This run itself had only the slack, electrical, clocks and power checks
  of sign-off. The release run of release 1.1 (run 27, record Release runs)
  then rebuilt the same layout from a clean checkout, byte for byte in its
  DEF, and ran the whole sign-off (SIGNOFF PASS), the project's checks and
  the equivalence proof on it. The ECO was built on this base in runs 24,
  26 and 27, and the ECO's bound became 8,090 cells (5% of 161,802).
- The inverter-only tree of the trials was 0.18 ns shorter still, with
  2,990 cells and 395 mm of estimated wire, and it was not taken to a full
  run. With the router's default activity its tree cells drew 42.0 mW against
  41.4 mW for the committed change and 43.6 mW for run 20, figures that only
  compare the trees.
- The trunk from the west-edge pin to the first branch (0.41 ns here) and
  the clock gates in the middle of their registers were left as they are.
