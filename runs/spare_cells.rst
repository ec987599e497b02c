Spare cells
===========

The base layout gets groups of spare cells for a metal-only fix after
tape-out (Join engine specification, section Spare cells). The hook places
them fixed before global placement, on one pitch over the areas that the
floorplan gives. This record covers the four arrangements that were built
from the same netlist, with the flow at eight threads, and run 37, the
committed one (commit 32cd81d).

Global route
------------

The first arrangement spread the groups over the whole west strip, the band
channels, the spine and the north strip east of the spine. The flow stopped
at global routing on 2 tracks of overflow, which the project does not allow.
Each of the next arrangements left out one part, and only the third routed
without overflow. The release run itself came to 0 tracks only in the router's
last round, so the route has about one track of margin, and these runs show
where spares may stand rather than prove a cause.

.. list-table::
   :header-rows: 1

   * - Arrangement
     - Groups
     - Overflow (tracks)
     - Where
   * - Whole west strip, north strip east of the spine
     - 140
     - 2
     - Metal2 at (165.6, 655.2) um, the west strip's east edge beside
       band 1's lower macro row, and at (2412.0, 2044.8) um, the corner of
       column C's top row in band 3
   * - West strip beside the channels only, north strip east of the spine
     - 141
     - 1
     - horizontal at (2462.4, 2109.6) um, in the north strip east of the
       spine, where the base's coefficient-out bus runs to its pins
   * - West strip beside the channels only, no north strip east of the spine
       (run 37)
     - 139
     - 0
     - none
   * - Whole west strip, no north strip east of the spine
     - not kept
     - 1
     - horizontal at (2390.4, 2116.8) um, in the north strip at the
       coefficient-out region's east edge

The committed hook takes the third arrangement. The west strip keeps one
group beside each band's channel, and the north strip only the three groups
in the coefficient-out region above the spine.

Run 37
------

Run 37 built commit 32cd81d to GDS (``make gds``). The flow placed 139
groups (1,390 gates, 139 flops, 417 tie cells), stitched eight chains of
2,068 flops and marked the 139 spare flops do-not-touch after the tree. Every
spare flop is a leaf of the free ``clk`` tree, 15 or 16 cells from the pin,
with at most eight sinks on its leaf net and no clock gate on its path (a
trace of ``6_final.v``). Sign-off's checks on its final DEF:

.. code-block:: text

   PASS  electrical   19 of 19 items passed, 203 s
   PASS  slack        39 of 39 items passed, 204 s
   figures: period_ns=6.29 setup_slack_ns=0.066581 hold_slack_ns=0.020058
   PASS  structure    7 of 7 items passed, 35 s
   PASS  crossings    4 of 4 items passed, 63 s
   PASS  clocks       13 of 13 items passed, 508 s
   PASS  placement    3 of 3 items passed, 28 s
   PASS  antenna      1 of 1 items passed, 105 s
   PASS  grid         7 of 7 items passed, 120 s
   PASS  routing      6 of 6 items passed, 477 s
   PASS  equiv        6 of 6 items passed, 51 s
   PASS  rtl          7 of 7 items passed, 832 s

The structure check finds no undriven net and no unlisted constant output,
so the open spare outputs and tied inputs need no entry. The equiv and rtl
checks take the spare flops, which no output sees in the functional mode,
without an entry. As in release 1.2, rtl rests 2,579 of its 56,231 compare
points on random cycles, against 2,576 there. The project's own
checks passed on the same layout: the layout check (``CHECK PASS``, scan
chains ``8 chains of 2068 ... flops``), the scan shift simulation through
every chain and its fault run, the reset check, the equivalence job against
the RTL (``EQUIVALENT``, 88 s at four threads) and ``make spare-list``.

.. list-table:: Release 1.2 against run 37
   :header-rows: 1

   * - Figure
     - Run 30 (release 1.2)
     - Run 37
   * - Standard cells
     - 151,087
     - 153,244, 1,946 of them spares and their ties
   * - Cell area, utilization
     - 2.309 mm2, 64.3%
     - 2.340 mm2, 64.7%
   * - Global-route overflow, router DRC
     - 0, 0
     - 0, 0
   * - Setup, slow corner (sign-off)
     - +0.089 ns
     - +0.067 ns
   * - Hold, fast corner (sign-off)
     - +0.037 ns
     - +0.020 ns
   * - Setup and hold (flow, after the routed repair)
     - +0.091 ns, +0.025 ns
     - +0.065 ns, +0.020 ns
   * - Clock skew, port skew (slow corner)
     - 0.274 ns, 0.121 ns
     - 0.379 ns, 0.176 ns
   * - Mean clock arrival (slow corner)
     - 2.35 ns
     - 2.35 ns
   * - Scan chains
     - 2,050 to 2,051 flops
     - 2,068 flops

The worst setup path is still a coefficient-out port path
(``u_coefficient_out.read_pointer[2]`` into the port registers), and the
worst hold end a FIFO entry, as in release 1.2. The slack is 22 ps and 17 ps
smaller but met, and the skews stay within the limits.

Smaller outline
---------------

The hook takes every place from the floorplan's geometry, so it was also
run on the derivative outline of 3240 x 2160 um, with only the die and core
areas given on the command line (``make place DIE_AREA="0 0 3240 2160"
CORE_AREA="20 20 3220 2140"`` into a build folder of its own, commit
3217ffc). It placed 142 groups at a pitch of 158.0 um, 1.06% of 148,042
standard cells. ``make spare-list``'s checks passed on the placed DEF, and
the layout check gave 66.3% utilization and chains of 2,068 or 2,069 flops.
That layout was not routed.

ECO revision
------------

``make eco`` ran on run 37's base (the base was rebuilt first from commit
4ac1168, whose hook differs only in a comment, and gave the same final DEF,
sha256 3166dc31...cf31). The ECO added and moved 709 cells (0.46% of the
base's standard cells), routed with 0 router DRC violations and ended at
+0.130 ns setup and +0.021 ns hold in the flow's timing. A comparison of the
two final DEFs (components and net connections) gives:

.. code-block:: text

   spare cells: base 1946 eco 1946
   missing in eco [] added in eco []
   changed cells []
   spare pins: base 4170 eco 4170 differing []

so the ECO leaves every spare cell, its place and its connections as they
are. The ECO's sign-off was not run on this base.

Not run on run 37: the whole sign-off (power, the drop check, DRC, LVS, the
testbench on the netlists, the lock and the goals) and the hand-off views.
The spare flops sit on the free clock, so the workload and idle power will
rise by roughly 139 times the 6.8 uW of a scan flop at rest on it, about
1 mW (an estimate, not measured).
