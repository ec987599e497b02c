First full pass: routing, GDS and the whole sign-off
=====================================================

Run 8 took the two-lane design on the freeze outline (3312 x 2208 um) from
synthesis to GDS, and the whole sign-off was run on its result.

Layout
------

The clock tree keeps its leaf clusters to eight sinks, the fanout limit of
the library, and moves an SRAM clock that arrives after its capture registers
up its own tree (two were moved). Setup and hold were repaired after the tree
with the constraints read again. Hard blockages in the gap between columns A
and B beside each macro row, and global-route derates of 0.3 on Metal2 and
Metal3 and 0.1 above, brought the overflow from 2,374 tracks to 207, nearly
all in the gap at the top row of band 3. Detailed routing of that result was
clean.

.. list-table:: Run 8 as the flow reports it (nominal RC)
   :header-rows: 1

   * - Figure
     - Value
   * - Global route overflow
     - 207 tracks (Metal2 114, Metal4 93)
   * - Router DRC and antenna violations
     - 0 and 0
   * - Setup, slow corner
     - WNS -0.215 ns, TNS -1.878 ns
   * - Hold, fast corner
     - WNS +0.021 ns
   * - Cells without fill, utilization
     - 2.394 mm2, 65.5% of the core with the macros
   * - Clock tree
     - 4,494 cells, insertion 2.67 to 3.55 ns
   * - Hold buffers
     - 1,332

Whole sign-off
--------------

The first whole run (``make signoff`` without the ECO, 26 minutes) passed 22
checks, among them bench, coverage, mutants, gatesim, equiv, rtl,
crossings, placement, macros, grid, routing, antenna, clocks, sdc,
constrained, exceptions, DRC and LVS, and failed six:

::

  FAIL  structure    fail unread_input: 4 unread inputs not listed under [[allow]]: s_axi_araddr[0], s_axi_araddr[1], ...
  FAIL  parasitics   994 of 164906 loaded nets have no or partial parasitics (unrouted or open?): scan_out_net[1], ...
  ERROR power        the parasitics do not fit the layout (net scan_out_buffer\[5\] not found)
  ERROR ir           (the same)
  FAIL  electrical   fail port_buffers: 2 ports meet logic with no buffer or pad between: scan_in[2], scan_in[4]
  FAIL  slack        setup/func/slow_1p08V_125C: -0.38757 ns, a_value[12] to u_reciprocal.square_re[30]; 58 of 34573 endpoints
                     hold/func/fast_1p32V_m40C: -0.0343 ns, scan_in[2] to u_reciprocal.scaled_im[27]/SCD

Causes and fixes
----------------

- The low two bits of both AXI addresses are unread by design, because the
  registers are decoded by word. They are now listed under ``[[allow]]`` with
  that reason.
- The scan stitching named its new cells and nets like bus bits
  (``scan_out_buffer[5]``, ``scan_en_leaf[12]``), which the parasitics file
  writes in a form that the timer cannot match to the netlist. The 994 nets
  were all of the scan-enable tree and the scan-out buffers, and the power and
  drop checks stopped on the same names. The stitching now names them
  ``scan_out_buffer_5`` and so on.
- Two chains began on a scan flop's SCD straight from the port. The stitching
  now puts a buffer after every ``scan_in`` port, which also gives the port
  path its own hold delay.
- Setup at sign-off (-0.388 ns) was worse than the flow's own report
  (-0.215 ns), because sign-off spreads the RC by 12% each way. A repair
  stage after detailed routing now extracts with that spread, repairs setup
  on the failing paths and hold only where it is missed, legalizes only the
  changed cells and reroutes only their nets (on a copy of run 8: 167 cells
  resized, 19 buffers added, 550 nets rerouted, setup +0.025 ns and hold
  +0.021 ns at the spread, no DRC or antenna marker).

Not checked in this run: the drop and the power, which stopped on the
parasitics; the figures of the two goals stay open as listed.
