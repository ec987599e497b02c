Second whole sign-off
=====================

Run 9 is run 8 with the fixes of the first whole sign-off: scan cells and
nets named without brackets, a buffer after every ``scan_in`` port, the AXI
address byte offsets allowed as unread inputs, and the repair stage after
detailed routing. The flow reported 204 tracks of global-route overflow, no
router DRC or antenna marker, and setup +0.059 ns and hold +0.027 ns after
extraction at nominal RC (+0.030 ns setup at sign-off's RC spread).

The whole run took 26 minutes and passed 27 checks, among them parasitics,
electrical, power and the drop, which the first run could not judge:

::

  PASS  parasitics   3 of 3 items passed
  PASS  electrical   19 of 19 items passed
  PASS  power        3 of 3 items passed        power_mw=110.91 (clock 27.90, macros 13.88)
  PASS  ir           2 of 2 items passed        ir_drop_pct=0.229 (2.75 mV), fed at 482 VDD and 489 VSS points
  PASS  drc          3 of 3 items passed
  PASS  lvs          10 of 10 items passed
  FAIL  slack        setup/func/slow_1p08V_125C: -0.10229 ns, g_slice[2].u_slice.u_multiplier.product_ii[17]
                     to g_slice[2].u_slice.result[33] in lane 1; 4 of 34573 endpoints miss, by 0.182 ns in all
  OPEN  goals        bench_join_cycles: 6799 (at most 5120), listed
  OPEN  record       runs/signoff.csv has no row yet, listed

.. list-table:: Before and after
   :header-rows: 1

   * - Figure
     - First run (run 8)
     - Second run (run 9)
   * - Checks passed
     - 22
     - 27
   * - Setup, slow corner (sign-off)
     - -0.388 ns, 58 endpoints
     - -0.102 ns, 4 endpoints
   * - Hold, fast corner (sign-off)
     - -0.034 ns
     - +0.022 ns
   * - Parasitics, power, drop
     - stopped on 994 nets
     - passed; drop 0.229%
   * - Clock latency, skew at the registers
     - not judged
     - 3.45 ns, 0.33 ns

The remaining setup miss lies in lane 1's slice 2, beside the gap between
columns A and B at band 3 that still holds most of the global-route
overflow. The flow's repair at sign-off's RC spread saw this path at
+0.030 ns, so the flow's extraction is about 0.13 ns more optimistic than
sign-off's on it. The clock tree is deep (insertion 3.45 ns), so the 5%
derates alone cost about 0.17 ns on a path whose launch and capture
branches part early.

Closing the last setup misses
-----------------------------

Two more attempts followed, each run through sign-off's own slack check.

- Restructuring allowed and 0.12 ns of setup kept in hand in the routed
  repair, to cover the 0.13 ns by which sign-off's extraction read the slice
  paths slower: sign-off's setup went to -0.002 ns on one endpoint,
  ``s_axi_phase`` into ``axi_phase_q``.
- That input has only 1.1 ns inside the block, and the clock tree stage had
  put a hold delay cell (0.23 ns) behind it, padding hold with the 0.1 ns
  margin that the SRAMs need. The routed repair now swaps such delay cells
  behind input ports for plain buffers where the fast corner's hold stays
  above its margin; 29 were swapped.

Run 10 is the result. Its first whole sign-off, made with ``--record`` to
write ``runs/signoff.csv``, passed 28 checks and failed the record check only
because its pending row had been left in. With the row removed, the second
whole sign-off of the same layout gave:

::

  SIGNOFF OPEN join_engine (not signed off): 29 passed; open: goals

Setup is +0.002 ns and hold +0.021 ns at their worst corners, the drop
0.229%, power 111.2 mW, and DRC and LVS are clean. The goal on join cycles
stays open as listed.

::

  PASS  slack        39 of 39 items passed     setup_slack_ns=0.001841 hold_slack_ns=0.020825
  PASS  ir           2 of 2 items passed       ir_drop_pct=0.229
  PASS  drc          3 of 3 items passed
  PASS  lvs          10 of 10 items passed
  OPEN  goals        bench_join_cycles: 6799 (at most 5120), listed
  PASS  record       17 of 17 items passed

.. list-table:: The three whole runs
   :header-rows: 1

   * - Figure
     - Run 8
     - Run 9
     - Run 10
   * - Checks passed
     - 22
     - 27
     - 29
   * - Setup, slow corner
     - -0.388 ns
     - -0.102 ns
     - +0.002 ns
   * - Hold, fast corner
     - -0.034 ns
     - +0.022 ns
     - +0.021 ns
   * - Drop
     - not judged
     - 0.229%
     - 0.229%
   * - Cell area
     - 2.394 mm2
     - 2.388 mm2
     - 2.404 mm2

The setup margin of 2 ps is thin: the clock tree is deep (3.45 ns of
insertion), and its derates cost about 0.17 ns on paths whose clock branches
part early. A shallower tree is the next work on timing.

Repeat from an empty build
--------------------------

Run 11 rebuilt everything with ``make signoff`` from an empty build folder on
the committed tree, at the same thread counts, and ran the whole sign-off
and the project's own checks again. Synthesis, the layout and every sign-off
figure came out equal to run 10's, so the flow repeats exactly:

::

  SIGNOFF OPEN join_engine (not signed off): 29 passed; open: goals; not applicable: frozen, rebuilt, levels, faults
  figures: ... setup_slack_ns=0.001841 hold_slack_ns=0.020825 power_mw=111.19 ...

The layout check, the slack check (flow setup +0.063 ns, hold +0.024 ns),
the scan shift through all eight chains and the reset-X simulation passed,
and each fault run failed as it must.
