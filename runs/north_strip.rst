North strip rules
=================

Run 12 (commit 7c92540) is run 11 with two placement rules. In run 11 most
of the 204 tracks of global-route overflow lay in the gap between columns A
and B at band 3's top row. Lane 1's reciprocal and slice 2 multiplier had
been placed in the north strip above columns A and B, and their nets
climbed that gap. The coefficient-out port registers also stood in bands 2
and 3 east of the spine, and the delivered counter in the west strip, not
in the north strip above the spine that the specification's ECO provisions
assume.

Cells are now blocked from the north strip west of the spine, and the port
registers, the FIFO's read pointer and count and the delivered counter are
held in a placement region over the north strip above the spine. A first
trial with the blockage alone lost the buffer of ``scan_in[0]`` to timing
repair, so the scan port buffers are now marked do-not-touch.

.. list-table:: Before and after
   :header-rows: 1

   * - Figure
     - Run 11
     - Run 12
   * - Global-route overflow
     - 204 tracks
     - 85 tracks
   * - Setup, hold (flow, nominal RC)
     - +0.063 ns, +0.024 ns
     - +0.077 ns, +0.030 ns
   * - Setup, hold (sign-off)
     - +0.002 ns, +0.021 ns
     - +0.012 ns, +0.017 ns
   * - Port registers in the north strip above the spine
     - 108 of 256
     - 256 of 256
   * - Router DRC markers
     - 0
     - 0

The remaining overflow lies in the 60 um east strip beside column C, where
the macro rows of bands 0, 1 and 2 meet back to back. It stays in the
pending list.

The whole sign-off was started on this layout. These checks passed before
this record was written, and the rest (DRC, LVS and the checks that follow
them) had not finished, so run 11 keeps the figures that rest on them:

::

  PASS  slack        39 of 39 items passed
  PASS  electrical   19 of 19 items passed
  PASS  corners      12 of 12 items passed
  PASS  gatesim      24 of 24 items passed
  PASS  equiv        6 of 6 items passed
  PASS  power        3 of 3 items passed
  PASS  routing      6 of 6 items passed
  PASS  ir           2 of 2 items passed
  figures: period_ns=6.29 setup_slack_ns=0.011566 hold_slack_ns=0.017084

The project's own checks passed on the same layout: the layout check
(utilization 65.5%, 8 chains of 2,048 to 2,049 flops), the slack check, and
the scan shift and reset simulations with their fault runs.
