Derivative outline
==================

These runs took the base from release 1.2's outline (3312 x 2208 um) to the
derivative outline of the specification's section Area, 3235.36 x 2156.8 um
(6.978 mm2, a core of 560 rows at 3:2), and fitted it to 66% utilization.
Every run is ``make gds`` or the stage named, at eight threads, in the
project's build folder. Utilization is the layout check's (cells without
fill and macros over the core of 6,750,845 um2 that the rows fill).

Outline trial (run 31)
----------------------

Run 31 built release 1.2's RTL and flow (commit ef474b1) on the derivative
outline. It routed without global-route overflow and with no router DRC,
and sign-off's slack and electrical checks passed (setup +0.067 ns, hold
+0.022 ns). It placed 2.303 mm2 of cells, 67.2%, which the layout check
fails at the new tolerance of 0.5 points::

  FAIL utilization: 67.2% (cells 2302824 um2, macros 2236333 um2, core 6750845 um2; target 66.0% +/- 0.5)

So the spine (521.92 um, 598.56 before) and the channels (221.64 um, 234.44
before) carry the design, and about 0.07 mm2 had to come out before the
spares went in. The run record Area of release 1.2 gives where the area is.

Recovery (runs 32 to 35)
------------------------

Run 32 added the floorplan step that ties eight macro pins to one tie cell.
The step reported 4,944 tied macro pins on 648 ties, but the placement's
design repair gave every macro pin its own tie again (7,221 ties after
placement, as before). Run 34 kept those nets from the repair (do-not-touch
on the shared nets), which left 2,925 ties, 0.031 mm2 less.

Run 33 added the complex products from three multiplications (commit
4259f7c). The cells at global route fell from 2.302 mm2 (run 31) to 2.250
mm2, more than the 0.033 mm2 of synthesis, because the flow buffered less.
After the clock tree the flow's setup was +0.110 ns and hold +0.100 ns.

A trial on run 34's tree gave the spare slack to area
(``repair_timing -recover_power 100``): it resized 3,770 cells for 8,658 um2
(0.2%) and cut the flow's setup from +0.199 to +0.129 ns, so it was not
taken.

Runs 32 to 34 each stopped at global route on one to three tracks of
overflow, each time somewhere else at 27% use of the tracks: the spine's
edges at band 0 and the north strip (run 32), the north strip at the east
end of the spine (run 33), band 2's east channel (run 34). Run 35 took run
34's tree through the global route with the route's layer derates lowered
by 0.05 (Metal2 and Metal3 0.25, Metal4 and Metal5 0.05), routed without
overflow and with no DRC, and met timing at sign-off (setup +0.020 ns on
``s_axi_phase``, whose port register takes a 0.33 ns hold delay cell, hold
+0.025 ns) at 65.9% without spares.

Spares (run 36)
---------------

Run 36 (commit 01531b3) is the first base with everything: the new
multipliers, the shared ties, the outline, and 1,862 spare cells in fixed
groups. Its global route again held one track over, on Metal3 at the corner
where the coefficient-out bus leaves its registers east along the north
strip (x 2333, y 2016 um), the place of run 33's overflow too, at usage
equal to capacity. Metal3's derate went to 0.2, and the route then had no
overflow and no DRC.

.. list-table:: Release 1.2 against run 36
   :header-rows: 1

   * - Figure
     - Release 1.2 (run 30)
     - Run 31
     - Run 36
   * - Die (um2)
     - 7,312,896
     - 6,978,024
     - 6,978,024
   * - Standard cells (mm2)
     - 2.309
     - 2.303
     - 2.245 (spares 0.023)
   * - Utilization (layout check)
     - 64.3%
     - 67.2%
     - 66.4%
   * - Standard cells
     - 151,087
     - 150,397
     - 143,852 (spares 1,862)
   * - Tie cells
     - 7,229
     - 7,204
     - 2,918
   * - Hold buffers
     - 1,488
     - 1,233
     - 1,768
   * - Sign-off setup, hold (ns)
     - +0.089, +0.037
     - +0.067, +0.022
     - +0.051, +0.033
   * - Scan chains
     - 8 x 2,050 or 2,051
     - 8 x 2,050 or 2,051
     - 8 x 2,069 or 2,070

Run 36's layout check passed every item, the spare list passed its count,
reach and crowding checks, and the ECO built on it by its scripts added and
moved 600 cells (0.42%). The whole sign-off of both revisions was left to
the release run.
