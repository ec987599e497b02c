Runs
====

Every run that decided something has a record in this folder. Figures are
taken from the flow's own reports: setup and hold at the slow corner
(slow_1p08V_125C) in mode func, with scan flops, clock gates, 5% derates and
the specification's uncertainty, and with ideal clocks before the clock
tree. A run is named by the commit of its scripts and RTL. Runs 1 to 10 were
made during development, before this repository's history begins, so the
commit given for them names a development snapshot that the history does not
contain. Runs 1 to 3 and 7 were made on the working tree of that snapshot,
with LANES given on the command line where it differs from the RTL's
default.

.. list-table::
   :header-rows: 1
   :widths: 6 10 22 9 9 9 9 6 20

   * - Run
     - Commit
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow (tracks)
     - DRC
     - Area
   * - 1
     - 3837f44
     - Synthesis, LANES = 4
     - +0.004 (estimate)
     -
     -
     -
     -
     - 252,045 cells, 3.37 mm2 of cells
   * - 2
     - 3837f44
     - Synthesis, LANES = 2
     - +0.01 (estimate)
     -
     -
     -
     -
     - 137,905 cells, 1.95 mm2 of cells
   * - 3
     - 3837f44
     - Trial global route, LANES = 4, die 3759 x 2506 um
     - -2.268, +0.057 after trial repair
     - -286.7, 0
     - +0.018
     - 3,960
     - not run
     - 66.5% of the core
   * - 4
     - d0cb5fe
     - Trial global route, planned outline 3108 x 2072 um
     - -4.387, -0.176 after trial repair
     - -134.9, -0.45
     - +0.031
     - 49,290
     - not run
     - 2.351 mm2 of cells, 73.8%
   * - 5
     - 2676170
     - Trial global route, both macros of a slice in one band
     - -2.767, +0.195 after trial repair
     - -261.8, 0
     - not kept
     - 10,448
     - not run
     - 2.329 mm2 of cells, 73.4%
   * - 6
     - 6da7e0b
     - Trial global route, west strip 140 um, gap A to B 60 um
     - -2.489, -0.121 after trial repair
     - -480.9, -1.09
     - +0.026
     - 9,048
     - not run
     - 2.325 mm2 of cells, 73.4%
   * - 7
     - 6da7e0b
     - Trial global route, outline 3312 x 2208 um
     - -2.432, +0.106 after trial repair
     - -301.2, 0
     - +0.023
     - 4,553
     - not run
     - 2.325 mm2 of cells, 64.5%

   * - 8
     - 034551f
     - GDS on the freeze outline 3312 x 2208 um; whole sign-off
     - -0.215 (flow), -0.388 (sign-off)
     - -1.88 (flow)
     - +0.021 (flow), -0.034 (sign-off)
     - 207
     - 0
     - 2.394 mm2 of cells, 65.5%
   * - 9
     - 5ab6a23
     - GDS with the routed repair stage; whole sign-off
     - +0.059 (flow), -0.102 (sign-off)
     - 0 (flow), -0.18 (sign-off)
     - +0.027 (flow), +0.022 (sign-off)
     - 204
     - 0
     - 2.388 mm2 of cells, 65.4%
   * - 10
     - 2a918c1
     - GDS with the routed repair restructuring paths and relieving port
       inputs; whole sign-off
     - +0.063 (flow), +0.002 (sign-off)
     - 0
     - +0.024 (flow), +0.021 (sign-off)
     - 204
     - 0
     - 2.404 mm2 of cells, 65.6%
   * - 11
     - 21a4413
     - GDS and whole sign-off from an empty build folder with ``make signoff``
     - +0.063 (flow), +0.002 (sign-off)
     - 0
     - +0.024 (flow), +0.021 (sign-off)
     - 204
     - 0
     - 2.404 mm2 of cells, 65.6%
   * - 12
     - 7c92540
     - GDS with the north strip rules; sign-off slack and electrical, whole
       sign-off not finished
     - +0.077 (flow), +0.012 (sign-off)
     - 0
     - +0.030 (flow), +0.017 (sign-off)
     - 85
     - 0
     - 2.398 mm2 of cells, 65.5%

   * - 13a, 13b
     - 1b70c66 with trial edits
     - Global route, regions for the coefficient pipelines and the slices
     - -0.181 (global route)
     -
     -
     - 433; placement stopped at 13b
     - not run
     -
   * - 14
     - aec748d
     - GDS, via stacks of four cuts
     - +0.022 (flow)
     - 0
     - +0.021 (flow)
     - 9
     - 0
     -
   * - 15a, 15b
     - aec748d with trial edits
     - GDS (15a), global route (15b)
     - +0.009 (flow, 15a)
     - 0
     - +0.030 (flow, 15a)
     - 1 (15a), 5 (15b)
     - 0
     -
   * - 16
     - e8a8ffe
     - GDS, east strip 80 um with its keep-outs
     - +0.016 (flow)
     - 0
     - +0.028 (flow)
     - 1
     - 0
     - 2.395 mm2 of cells, 65.5%
   * - 16a, 16b
     - e8a8ffe with trial edits
     - Global route, west strip lane and output queue region
     - -0.202 (global route, 16a)
     -
     -
     - 321 (16a), 236 (16b)
     - not run
     -
   * - 17
     - 728793f
     - GDS and whole sign-off with ``make signoff``: SIGNOFF PASS
     - +0.016 (flow), +0.013 (sign-off)
     - 0
     - +0.028 (flow), +0.026 (sign-off)
     - 1
     - 0
     - 2.395 mm2 of cells, 65.5%

   * - 18a, 18b
     - 4a96392 with the fence edit (18a), 22e95c8 (18b)
     - ECO on run 17's layout, repair with sizes and buffers (18a), and
       moves (18b)
     - -0.164 (ECO, flow)
     -
     - +0.026 (ECO, flow)
     -
     - 0
     -
   * - 19
     - 18d3a70
     - GDS, credit counter held beside the port registers
     - +0.020 (flow)
     - 0
     - +0.022 (flow)
     - 1
     - 0
     - 2.394 mm2 of cells, 65.5%
   * - 19a, 19b
     - 18d3a70; 19b with rebuilt logic allowed
     - ECO on run 19's layout
     - -0.013 (ECO, flow)
     - -0.017
     - +0.020 (ECO, flow)
     -
     - 0
     - 531 cells added and moved (0.32%)
   * - 20
     - 18d3a70
     - Release run: ``make signoff`` from a clean checkout and an empty
       build folder, both revisions
     - base +0.021, ECO -0.014 (sign-off)
     - base 0, ECO -0.019
     - base +0.022, ECO +0.020 (sign-off)
     - 1
     - 0
     - 2.394 mm2 of cells, 65.5%
   * - 21
     - 786766f
     - Release check: ``make signoff`` from a clean checkout and an empty
       build folder, with the lock beside it
     - base +0.021, ECO -0.014 (sign-off)
     -
     - base +0.022, ECO +0.020 (sign-off)
     - 1
     - 0
     - as run 20
   * - 22a
     - 3fda838, first form
     - ECO on run 20's layout, counter rebuilt, ready from the port's net
     - -0.298 (ECO, flow)
     - -24.264
     - +0.022 (ECO, flow)
     -
     - 0
     -
   * - 22b
     - 3fda838
     - ECO on run 20's layout, counter rebuilt
     - +0.012 (ECO, flow)
     - 0
     - +0.020 (ECO, flow)
     -
     - 0
     - 192 cells added by the repair stage
   * - 22c
     - 09c90ff
     - ECO on run 20's layout, counter rebuilt, ready buffer moved
     - +0.021 (ECO, sign-off; ports +0.126, flow)
     - 0
     - +0.020 (ECO, sign-off)
     -
     - 0
     - 540 cells added and moved (0.33%)
   * - 23
     - e55ed24
     - GDS, clock tree without a repeater distance
     - +0.014 (sign-off)
     - 0
     - +0.037 (sign-off)
     - 1
     - 0
     - 161,802 cells, 65.2%
   * - 24
     - 0c1f2a8
     - ECO on run 23's layout
     - +0.013 (ECO, flow; ports +0.089)
     - 0
     - +0.037 (ECO, flow)
     -
     - 0
     - 503 cells added and moved (0.31%)
   * - 26
     - 8dbf523
     - ECO on run 23's layout, ready buffer at the new pin
     - +0.014 (ECO, sign-off; ports +0.100, flow)
     - 0
     - +0.037 (ECO, sign-off)
     -
     - 0
     - 505 cells added and moved (0.31%)
   * - 27
     - f83b5e7
     - Release 1.1: ``make signoff`` from a clean checkout and an empty
       build folder, both revisions and the hand-off views
     - base +0.014, ECO +0.014 (sign-off)
     - base 0, ECO 0
     - base +0.037, ECO +0.037 (sign-off)
     - 1
     - 0
     - 2.379 mm2 of cells, 65.2%; ECO 509 cells added and moved
   * - 28
     - 90df5ac
     - GDS with the gated banks (84 clock gates); ECO; sign-off's power,
       slack, electrical and clocks checks
     - +0.061 (sign-off); ECO -0.072 (flow, coef_in_valid)
     - 0; ECO -0.072
     - +0.020 (sign-off)
     - 1
     - 0
     - 64%; 60.24 mW, idle 12.79 mW
   * - 29
     - 1e2eb5f
     - GDS and ECO, coefficient-in control registers held at their pins
     - +0.091; ECO +0.091, ports +0.101 (flow)
     - 0
     - +0.025 (flow)
     - 0
     - 0
     - 151,087 cells; ECO 541 cells added and moved (its own count)
   * - 30
     - f7824fe
     - Release 1.2: ``make signoff`` from a clean checkout and an empty
       build folder, both revisions and the hand-off views
     - base +0.089, ECO +0.091 (sign-off)
     - base 0, ECO 0
     - base +0.037, ECO +0.037 (sign-off)
     - 0
     - 0
     - 2.309 mm2 of cells, 64.3%; 59.71 mW, idle 12.31 mW; ECO 551
       cells added and moved
   * - 31
     - ef474b1, derivative outline
     - GDS; sign-off slack and electrical
     - +0.067 (sign-off)
     - 0
     - +0.022 (sign-off)
     - 0
     - 0
     - 2.303 mm2, 67.2% (layout check fails at +/- 0.5)
   * - 32
     - run 31 and the tie step
     - Global route, stopped on overflow
     - +0.124 (after the tree)
     - 0
     - +0.100 (after the tree)
     - 3
     -
     - ties split again by the placement repair (7,221)
   * - 33
     - run 32 and 4259f7c's multipliers
     - Global route, stopped on overflow
     - +0.110 (after the tree)
     - 0
     - +0.100 (after the tree)
     - 2
     -
     - 2.250 mm2 at global route
   * - 34
     - 50165cf and 4259f7c's multipliers, derivative outline
     - Global route, stopped on overflow
     - +0.115 (after the tree)
     - 0
     - +0.100 (after the tree)
     - 1
     -
     - 2.215 mm2 at global route, 2,925 ties
   * - 35
     - run 34's tree, global route derates of 4c4905b
     - GDS; sign-off slack and electrical
     - +0.020 (sign-off)
     - 0
     - +0.025 (sign-off)
     - 0
     - 0
     - 2.215 mm2, 65.9%, no spares
   * - 36
     - 01531b3
     - GDS with spares; sign-off slack and electrical; ECO stage
     - +0.051 (sign-off)
     - 0
     - +0.033 (sign-off)
     - 0
     - 0
     - 2.245 mm2, 66.4%, 143,852 cells (1,862 spares); ECO 600 cells added
       and moved
   * - 37
     - 32cd81d
     - GDS with 139 spare groups on release 1.2's outline; sign-off's slack, electrical, structure,
       crossings, clocks, placement, routing, antenna, grid and equiv
       checks; metal-only trial on it
     - +0.067 (sign-off)
     - 0
     - +0.020 (sign-off)
     - 0
     - 0
     - 2.340 mm2 of cells, 64.7%; 153,244 cells, 1,946 of them spares
   * - 38
     - fab2921
     - Release run of release 2.0, stopped after the base's sign-off: goals
       failed on the pending row of the die goal that the outline meets
     - +0.051 (sign-off)
     - 0
     - +0.033 (sign-off)
     - 0
     - 0
     - 2.245 mm2, 66.4%, 6.978 mm2 die; 62.08 mW
   * - 39
     - 78c2bb2
     - Release 2.0: ``make signoff`` from a clean checkout and an empty
       build folder, both revisions and the hand-off views
     - base +0.051, ECO +0.054 (sign-off)
     - base 0, ECO 0
     - base +0.033, ECO +0.033 (sign-off)
     - 0
     - 0
     - 2.245 mm2 of cells, 66.4%, die 6.978 mm2; 62.08 mW, idle 14.90 mW;
       ECO 613 cells added and moved
   * - 40
     - working tree after 28b1b2c
     - Metal revision of the base, patch mapped for area on the nearest
       spares, routed by the router's ECO mode
     - -24.703
     - -161.800
     - +0.021
     - 0
     - 0
     - 0 cells changed, about 110 spares
   * - 41
     - working tree
     - Metal revision of the base, patch mapped again for speed, annealed
       assignment, count in the spine
     - -0.597
     - -1.113
     - +0.021
     - 0
     - 0
     - 0 cells changed; 31 neighbours moved
   * - 42
     - working tree
     - Metal revision of the base, clock and upper-layer nets held as
       special wiring, parts and repeaters, registered pending updates
     - -1.511
     - -6.220
     - +0.021
     - 0
     - 0
     - 0 cells changed; 16 neighbours moved
   * - 43
     - working tree
     - Metal revision of the base, count taking updates every second cycle
       with two-cycle paths
     - -1.729
     - -7.441
     - +0.021
     - 0
     - 0
     - 0 cells changed
   * - 44
     - 8c3aa79
     - Both metal revisions: taking-cycle copy, or-gate override, core reset
       mask beside the count
     - base -0.797 (sign-off -0.799), ECO -0.728
     - base -1.989, ECO -1.887
     - +0.021
     - 0
     - 0
     - 0 cells changed; 187 spares, 14 neighbours moved
   * - 45
     - efb83d0
     - Both metal revisions after the second review: START mask, one-cycle
       path of each count bit from itself, asserted report window
     - base -0.587, ECO -0.700
     - base -1.454, ECO -1.609
     - base +0.022, ECO +0.021
     - 0
     - 0
     - 0 cells changed; 193 spares, Metal1 to Metal5 and Via1 to Via4
   * - 46
     - 89db2e1
     - Whole sign-off of the ECO revision's metal revision on run 45's
       layout (SIGNOFF OPEN, 29 passed)
     - -0.701 (sign-off)
     - -1.612 (sign-off)
     - +0.033 (sign-off, fast)
     - 0
     - 0
     - 0 cells changed, 353 nets rerouted by sign-off's count
   * - 47
     - 6a583c3
     - Release run of release 2.1: release 2.0's revisions SIGNOFF PASS,
       both metal revisions SIGNOFF OPEN (slack, electrical)
     - base +0.051, ECO +0.054; metal -0.588, -0.701 (sign-off)
     - metal -1.457, -1.612 (sign-off)
     - +0.033 (sign-off, fast, all four)
     - 0
     - 0
     - DEFs byte for byte those of runs 39 and 45
   * - 48
     - working tree of 2e76c68
     - Base metal revision with the read data bits set through their scan
       multiplexers (``METAL_SCAN_SET``), through routing
     - -5.253, then -3.439
     - -34.736, then -26.186
     - +0.021
     - 0
     - 0
     - 0 cells changed; 225 spares
   * - 49
     - 2e76c68
     - Both metal revisions, placed by each path's budget, through routing
     - base -0.149, ECO -0.173
     - base -0.265, ECO -0.301
     - base +0.021, ECO +0.021
     - 0
     - 0
     - 0 cells changed; 209 spares, 388 and 386 nets routed again
   * - 50
     - 2e76c68
     - Whole sign-off of both metal revisions on run 49's layouts
     - base -0.154, ECO -0.178 (sign-off)
     - base -0.269, ECO -0.305 (sign-off)
     - +0.033 (sign-off, fast, both)
     - 0
     - 0
     - 0 cells changed, 388 and 386 nets rerouted by sign-off's count
   * - 51
     - 0e5429e
     - Release run of release 2.1 on run 49's layouts: release 2.0's
       revisions SIGNOFF PASS, both metal revisions SIGNOFF OPEN (slack)
     - base +0.051, ECO +0.054; metal -0.154, -0.178 (sign-off)
     - metal -0.269, -0.305 (sign-off)
     - +0.033 (sign-off, fast, all four)
     - 0
     - 0
     - DEFs byte for byte those of runs 39 and 49
   * - 52
     - 0e5429e
     - The kit's extra DRC rules on both metal revisions' GDS of run 51
     - not timed
     - not timed
     - not timed
     - not routed
     - no verdict (five of six decks 0)
     - GDS of run 51

Run 7 is a trial of the outline. From run 8 on, the committed floorplan is
the freeze outline, and setup and hold are given after extraction: the flow's
own figure, at nominal RC up to run 12 and from run 14 on extracted as
sign-off extracts, and the sign-off's with its 12% RC spread where it was
run. The DRC column counts the router's markers; the kit's DRC deck is
run by the whole sign-off.

.. list-table:: Records
   :header-rows: 1

   * - Record
     - Runs
   * - first_synthesis.rst
     - 1, 2, 3
   * - metal.rst
     - 40 to 46, 48 to 50 and 52, the metal revisions of release 2.1 (runs
       47 and 51 in release.rst)
   * - first_placement.rst
     - 4, 5, 6, 7
   * - first_full_pass.rst
     - 8
   * - second_signoff.rst
     - 9, 10, 11
   * - north_strip.rst
     - 12
   * - closure.rst
     - 13 to 17
   * - eco_budgets.rst
     - the base of run 17 at the ECO budgets
   * - eco.rst
     - the first ECO run, 18a to 19b, 22a to 22c, 24, 26
   * - clock_tree.rst
     - 23
   * - power.rst
     - release 1.1's power by group, module and register bank (run 27), and
       release 1.2's register banks after gating (run 30)
   * - clock_gating.rst
     - 28, 29
   * - antenna.rst
     - the antenna data of the hand-off LEF and the stricter antenna deck
   * - release.rst
     - 20, 21, 27, 30, 38, 39, 47, 51
   * - area.rst
     - release 1.2's area by class, module, stage and datapath item (run 30)
   * - model_hold.rst
     - the hold of the fast timing models of release 1.2 (run 30's layouts)
       and release 2.0 (run 39's), and the scan inputs' hold in scan shift
   * - derivative.rst
     - 31 to 36
   * - spare_cells.rst
     - 37 and the spare arrangements before it
   * - spare_trial.rst
     - the metal-only trial on run 37
