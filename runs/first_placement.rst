First placement and trial global route
======================================

Runs 4 to 7 took the two-lane netlist through the floorplan, scan swap,
global placement, scan stitching into eight chains, placement repair,
detailed placement, a trial setup and hold repair and a trial global route.
The die is the plan's first outline, 3108 x 2072 um, except in run 7.

Run 4: the plan's outline, first macro mapping
----------------------------------------------

Utilization came out at 73.8%, above the 66% target, because the cells at
two lanes (2.35 mm2 placed) exceed the plan's estimate. Global routing
overflowed by 49,290 tracks, mostly in the spine and the strips at the
back-to-back macro rows (band 0 10,035, band 3 15,471, west strip 6,809).

Cause. At two lanes each slice and each correlation half owns two macros,
and the macro script put them in the bottom rows of neighbouring bands. Their
pins then faced two channels separated by a double macro row, so each
slice's data buses climbed round the macros through the spine and the
strips.

Fix (run 5). Both macros of a slice, and both banks of a correlation half,
stand in one band: bank 0 in the bottom row, bank 1 in the top row, facing
one channel. Overflow fell to 10,448 tracks.

Run 6: strip widths
-------------------

The remaining hot spots were the west strip (1,686 tracks) and the 20 um gap
between columns A and B at the macro rows, through which the correlators'
traffic climbs. The west strip was widened from 100 to 140 um and the gap by
40 um, both taken from the spine, which stays at 67% density.

.. list-table:: Regions of run 6 (density of placed cells over free area)
   :header-rows: 1

   * - Region
     - Density
     - Overflow
   * - West strip
     - 68.0%
     - 314
   * - East strip
     - 66.1%
     - 328
   * - North strip
     - 66.3%
     - 166
   * - Band channels, west of the spine
     - 64.9 to 65.9%
     - 104 to 609
   * - Band channels, east of the spine
     - 64.3 to 64.6%
     - 53 to 475
   * - Spine, per band
     - 65.7 to 67.4%
     - 78 to 302
   * - Band 3 (whole band)
     - 73.9%
     - 3,883
   * - North strip (whole)
     - 66.3%
     - 166

Total overflow was 9,048 tracks, 3,883 of them in band 3 and 166 in the north
strip. The gap between columns A and B at the macro rows is still the
fullest spot.

Timing. Before repair the worst paths were the slice multipliers' products
(-2.49 ns) and the recovery of the core reset tree (-1.01 ns); the trial
repair left the SRAM read paths into the correlators' capture registers:

::

  gen_lane[0].u_correlator.capture[16]/D          5.70  5.82  -0.12 (VIOLATED)
  gen_lane[1].u_lane.g_slice[3].u_slice.saturation/D  5.69  5.77  -0.08 (VIOLATED)
  slow setup wns -0.121 tns -1.091, worst hold +0.026

This is within the 5% of the period (-0.31 ns) asked for at placement.

Run 7: a trial outline
----------------------

The same scripts on a die of 3312 x 2208 um (3:2, core 7.07 mm2) gave 64.5%
utilization, an overflow of 4,553 tracks and WNS +0.106 ns after the trial
repair. This shows the size that the outline must reach at RTL freeze, when
it is fixed from the placed cell area.

Not checked
-----------

No clock tree, detailed route or DRC was run. The trial repair is not carried
into the database that the clock tree stage reads. The region overflow counts
only the gcell edges that the congestion report lists. Utilization stays
above target at the plan's outline (``floorplan_utilization`` in
``signoff/pending``).
