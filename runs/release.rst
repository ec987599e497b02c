Release runs
============

A release run is ``make signoff`` from a clean checkout into an empty build
folder, at eight threads for the base flow and four for the ECO stages. It
rebuilds the base revision from synthesis to GDS, runs its whole sign-off and
the project's checks on it, builds the ECO revision on that database, runs
the ECO's whole sign-off and its own checks, and (from commit 0b24983 on)
builds and reads back the hand-off views of both revisions. Both sign-offs
record their figures in ``runs/signoff.csv``. A release is named by the
commit that its run was made from.

Release 2.1 (run 51, not signed off)
------------------------------------

Run 51 is ``make signoff`` from a clean checkout of commit 0e5429e into an
empty build folder linked outside the checkout, with the locked limits beside
it, on this 15-core machine. It took 3 hours 32 minutes and ended with exit
0. It rebuilt and signed off release 2.0's two revisions, then rebuilt both
metal revisions of run 49 (run record Metal revision) and signed them off.
The final DEFs are byte for byte those of release 2.0 (base 46e2fa8f...,
ECO efc986f5...) and of run 49's metal revisions (base f56a9189..., ECO
750a19f7...).

.. list-table:: Verdicts of run 51
   :header-rows: 1

   * - Configuration
     - Verdict
   * - ``join_engine``
     - SIGNOFF PASS, 29 passed
   * - ``join_engine_eco``
     - SIGNOFF PASS, 31 passed (planted fault caught)
   * - ``join_engine_metal``
     - SIGNOFF OPEN, 29 passed; open: slack
   * - ``join_engine_eco_metal``
     - SIGNOFF OPEN, 30 passed (planted fault caught); open: slack

Release 2.1 is therefore not signed off, and release 2.0 stays the
signed-off release. The one open check of each metal revision is the
functional setup at the slow corner, listed in ``signoff/pending``::

  setup/func/slow_1p08V_125C  -0.15371 ns (at least 0), u_core_reset.stage[1]$_DFF_P_/Q to
    u_register_file.s_axi_rdata[8]$_DFFE_PP0P_/D; 3 of 34877 endpoints miss, by 0.2692 ns in all  (base)
  setup/func/slow_1p08V_125C  -0.17785 ns (at least 0), u_core_reset.stage[1]$_DFF_P_/Q to
    u_register_file.s_axi_rdata[8]$_DFFE_PP0P_/D; 2 of 34877 endpoints miss, by 0.3054 ns in all  (ECO)

The base's three endpoints are ``s_axi_rdata[8]``, ``s_axi_rdata[4]`` and
the count's ``start_seen`` flop (-0.003 ns by the flow's timer); the ECO
revision's are the two read data bits. The run record Metal revision gives
their cause and the eight layout attempts. Every other check passed on both
metal revisions: frozen (8 of 8: 0 cells added, removed, resized or moved;
base layers, clock tree, ports, pins, pin order, outline, TopVia1 and
TopMetal1 kept), equivalence with the resynthesized patched netlist, the RTL
check, bench and gate-level benches with the SATURATION_COUNT bench as an
extra bench, coverage, mutants, the electrical limits (slew, load and
fanout), IR drop, power, LVS, DRC without the extra rules, and goals.

The project's checks all passed in the same run, each with its fault run
where it has one: on release 2.0 the layout, slack, scan shift and reset
checks, the ECO's checks, equivalence, clock-tree comparison and hand-off
views; on both metal revisions the changed-net and mask lists, the spare
check, the new paths' slack, the count bench on each final netlist, scan
shift and reset checks on each, the count bench on the patched RTL, the
comparison bench, the hand-off views, the two-part equivalence proof of the
patched RTL against release 2.0, and the idle power.

.. list-table:: Metal revisions of run 51
   :header-rows: 1

   * - Figure
     - Base
     - ECO revision
   * - Cells added, removed, resized, moved
     - 0, 0, 0, 0
     - 0, 0, 0, 0
   * - Nets rerouted (sign-off)
     - 388
     - 386
   * - Clock nets changed
     - 0 of 4,341
     - 0 of 4,341
   * - Masks made again
     - Metal1 to Metal5, Via1 to Via4
     - Metal1 to Metal5, Via1 to Via4
   * - Spares used, left
     - 209, 1,254 of 1,463 left (each type in each area at a third or more)
     - the same
   * - New paths under +0.05 ns setup, and the least hold (flow's timer,
       31 endpoints, slow corner)
     - ``s_axi_rdata[8]`` -0.149, ``[4]`` -0.114, ``start_seen`` -0.003,
       ``count_4`` +0.027 ns; hold +0.285 ns (``count_1``)
     - ``s_axi_rdata[8]`` -0.173, ``[4]`` -0.128, ``count_4`` +0.003 ns;
       hold +0.286 ns (``count_1``)
   * - Workload power (typical)
     - 62.39 mW
     - 62.36 mW
   * - Idle power
     - 15.18 mW
     - 15.18 mW
   * - Static IR drop
     - 0.181%
     - 0.183%
   * - Kit's extra DRC rules (run 52, on run 51's GDS)
     - not finished: five of six decks 0 markers, the front-end deck
       still running
     - the same

Release 2.0's idle power in run 51 is 14.90 mW (base). Each new path's slack
is listed in the run record Metal revision (``make metal-paths-base``,
``-eco``), and run 51 gave the same figures.

.. list-table:: Base metal revision, worst paths of each mode and corner (sign-off, ns)
   :header-rows: 1

   * - Mode, corner
     - Setup
     - Hold
   * - func, slow
     - -0.154, ``u_core_reset.stage[1]$_DFF_P_`` to ``u_register_file.s_axi_rdata[8]$_DFFE_PP0P_``
     - +0.128, ``gen_lane[1].u_correlator.sum[60]$_DFF_P_`` to ``gen_lane[1].u_correlator.g_bank[0].g_half[0].u_sram.u_macro/A_DIN[60]``
   * - func, typical
     - +0.421, ``s_axi_phase`` to ``axi_phase_q$_DFF_P_``
     - +0.070, ``gen_lane[1].u_correlator.sum[60]$_DFF_P_`` to ``gen_lane[1].u_correlator.g_bank[0].g_half[0].u_sram.u_macro/A_DIN[60]``
   * - func, fast
     - +0.640, ``s_axi_phase`` to ``axi_phase_q$_DFF_P_``
     - +0.033, ``gen_lane[1].u_correlator.sum[60]$_DFF_P_`` to ``gen_lane[1].u_correlator.g_bank[0].g_half[0].u_sram.u_macro/A_DIN[60]``
   * - shift, slow
     - +13.549, ``rst_n`` to ``u_register_file.s_axi_rdata[8]$_DFFE_PP0P_``
     - +0.128, ``gen_lane[1].u_correlator.sum[60]$_DFF_P_`` to ``gen_lane[1].u_correlator.g_bank[0].g_half[0].u_sram.u_macro/A_DIN[60]``
   * - shift, typical
     - +16.194, ``rst_n`` to ``u_register_file.s_axi_rdata[8]$_DFFE_PP0P_``
     - +0.070, ``gen_lane[1].u_correlator.sum[60]$_DFF_P_`` to ``gen_lane[1].u_correlator.g_bank[0].g_half[0].u_sram.u_macro/A_DIN[60]``
   * - shift, fast
     - +17.579, ``rst_n`` to ``u_coefficient_out.delivered[3]$_DFFE_PP0P_``
     - +0.033, ``gen_lane[1].u_correlator.sum[60]$_DFF_P_`` to ``gen_lane[1].u_correlator.g_bank[0].g_half[0].u_sram.u_macro/A_DIN[60]``

.. list-table:: ECO metal revision, worst paths of each mode and corner (sign-off, ns)
   :header-rows: 1

   * - Mode, corner
     - Setup
     - Hold
   * - func, slow
     - -0.178, ``u_core_reset.stage[1]$_DFF_P_`` to ``u_register_file.s_axi_rdata[8]$_DFFE_PP0P_``
     - +0.128, ``gen_lane[1].u_correlator.sum[60]$_DFF_P_`` to ``gen_lane[1].u_correlator.g_bank[0].g_half[0].u_sram.u_macro/A_DIN[60]``
   * - func, typical
     - +0.421, ``s_axi_phase`` to ``axi_phase_q$_DFF_P_``
     - +0.070, ``gen_lane[1].u_correlator.sum[60]$_DFF_P_`` to ``gen_lane[1].u_correlator.g_bank[0].g_half[0].u_sram.u_macro/A_DIN[60]``
   * - func, fast
     - +0.640, ``s_axi_phase`` to ``axi_phase_q$_DFF_P_``
     - +0.033, ``gen_lane[1].u_correlator.sum[60]$_DFF_P_`` to ``gen_lane[1].u_correlator.g_bank[0].g_half[0].u_sram.u_macro/A_DIN[60]``
   * - shift, slow
     - +13.525, ``rst_n`` to ``u_register_file.s_axi_rdata[8]$_DFFE_PP0P_``
     - +0.128, ``gen_lane[1].u_correlator.sum[60]$_DFF_P_`` to ``gen_lane[1].u_correlator.g_bank[0].g_half[0].u_sram.u_macro/A_DIN[60]``
   * - shift, typical
     - +16.181, ``rst_n`` to ``u_register_file.s_axi_rdata[8]$_DFFE_PP0P_``
     - +0.069, ``gen_lane[1].u_correlator.sum[60]$_DFF_P_`` to ``gen_lane[1].u_correlator.g_bank[0].g_half[0].u_sram.u_macro/A_DIN[60]``
   * - shift, fast
     - +17.574, ``rst_n`` to ``u_coefficient_out.delivered[3]$_DFFE_PP0P_``
     - +0.033, ``gen_lane[1].u_correlator.sum[60]$_DFF_P_`` to ``gen_lane[1].u_correlator.g_bank[0].g_half[0].u_sram.u_macro/A_DIN[60]``

The hand-off views of both metal revisions (netlist, SPEF, Liberty, GDS and
LEF) were built and read back in run 51. Their slow timing models carry the
read data miss (setup -0.149 ns on the base and -0.173 ns on the ECO
revision, without driving cells), and the fast models hold +0.019 ns on
both. Each metal revision's LEF is byte for byte run 49's, and holds the
same lines as release 2.0's LEF of the same revision built in run 51,
compared sorted line by line after the run. Only the order of the two supply
pins differs.

Release 2.0's revisions gave the figures of run 39 again (setup +0.051 and
+0.054 ns, hold +0.033 ns, 62.08 and 62.04 mW, 613 cells added and moved by
the ECO), and with them run 39's shift-mode setup: +14.344 ns at the slow
corner on both revisions, ``rst_n`` to lane 0's slice 3 command relay.
Their worst paths of each mode and corner are those given for run 39 below.

Release 2.1, first release run (run 47)
---------------------------------------

Run 47 is ``make signoff`` from a clean checkout of commit 6a583c3 into an
empty build folder linked outside the checkout, with the locked limits beside
it, on this 15-core machine. It took 3 hours 59 minutes and ended with exit
0. It rebuilt and signed off release 2.0's two revisions and then built and
signed off both metal revisions (run record Metal revision). The final DEFs
are byte for byte those of release 2.0 (base 46e2fa8f..., ECO
efc986f5...) and of run 45's metal revisions (base 0469e139..., ECO
850de2fe...).

.. list-table:: Verdicts of run 47
   :header-rows: 1

   * - Configuration
     - Verdict
   * - ``join_engine``
     - SIGNOFF PASS, 29 passed
   * - ``join_engine_eco``
     - SIGNOFF PASS, 31 passed (planted fault caught)
   * - ``join_engine_metal``
     - SIGNOFF OPEN, 28 passed; open: slack, electrical
   * - ``join_engine_eco_metal``
     - SIGNOFF OPEN, 29 passed (planted fault caught); open: slack,
       electrical

Release 2.1 is therefore not signed off, and release 2.0 stays the
signed-off release. Commit 2e76c68 has since changed the metal revisions'
layouts (runs 49 and 50 of the run record Metal revision), and run 51 above
is the release run of those layouts. The open items of run 47 were those of
``signoff/pending`` at the time::

  fail setup/func/slow_1p08V_125C: -0.58786 ns (at least 0), u_core_reset.stage[1]$_DFF_P_/Q to
  u_register_file.s_axi_rdata[0]$_DFFE_PP0P_/D; 4 of 34877 endpoints miss, by 1.457 ns in all       (base)
  fail setup/func/slow_1p08V_125C: -0.70061 ns (at least 0), ...; 5 of 34877 endpoints miss,
  by 1.612 ns in all                                                                               (ECO)
  fail slew/func/slow_1p08V_125C: 7 pins over; worst spare_band0_channel_west_3_aoi21/A2 3.193 ns  (base; ECO 3.166)
  fail capacitance/func/slow_1p08V_125C: 1 pins over; worst spare_band2_spine_0_flop/Q 486.3 fF    (base; ECO 487.5)

The ECO revision's fifth setup endpoint is a count flop's two-cycle path
(-0.073 ns). Every other check passed on both metal revisions: frozen (8 of
8: 0 cells added, removed, resized or moved; base layers, clock tree, ports,
pins, pin order, outline, TopVia1 and TopMetal1 kept), equivalence with the
resynthesized patched netlist, the RTL check, bench and gate-level benches
with the SATURATION_COUNT bench as an extra bench, coverage, mutants, IR
drop, power, LVS, DRC without the extra rules, and goals.

The project's checks all passed in the same run: on release 2.0 the layout,
slack, scan shift and reset checks, the ECO's checks, equivalence,
clock-tree comparison and hand-off views, each with its fault run; on both
metal revisions the changed-net and mask lists, the spare check, the new
paths' slack, the count bench, scan shift and reset check on each final
netlist, the count bench on the patched RTL with its fault run, the
comparison bench with its fault run, the fault runs of the net, mask and
spare checks, the hand-off views, and the two-part equivalence proof of the
patched RTL against release 2.0 with its fault runs.

.. list-table:: Metal revisions of run 47
   :header-rows: 1

   * - Figure
     - Base
     - ECO revision
   * - Cells added, removed, resized, moved
     - 0, 0, 0, 0
     - 0, 0, 0, 0
   * - Nets rerouted (sign-off)
     - 350
     - 353
   * - Clock nets changed
     - 0 of 4,341
     - 0 of 4,341
   * - Masks made again
     - Metal1 to Metal5, Via1 to Via4
     - Metal1 to Metal5, Via1 to Via4
   * - Spares used, left
     - 193 in 48 groups, 1,270 of 1,463 left
     - the same
   * - Workload power (typical)
     - 62.29 mW
     - 62.26 mW
   * - Idle power
     - 15.10 mW
     - 15.09 mW
   * - Static IR drop
     - 0.181%
     - 0.183%
   * - Kit's extra DRC rules (run 45's GDS, from the same DEF)
     - PASS, 0 markers, 6,130 s
     - PASS, 0 markers, 6,406 s

Release 2.0's idle power in run 47 is 14.90 mW (base). The metal revisions'
idle power was measured apart on run 45's layouts, the same DEFs, with
``make metal-idle-power-base`` and ``-eco`` (commit 65731c7), which run 47's
commit did not yet hold. Each new path's slack is in the run record Metal
revision (``make metal-paths-base``, ``-eco``).

.. list-table:: Base metal revision, worst paths of each mode and corner (sign-off, ns)
   :header-rows: 1

   * - Mode, corner
     - Setup
     - Hold
   * - func, slow
     - -0.588, ``u_core_reset.stage[1]$_DFF_P_/Q`` to ``u_register_file.s_axi_rdata[0]$_DFFE_PP0P_/D``
     - +0.128, ``gen_lane[1].u_correlator.sum[60]$_DFF_P_/Q`` to ``gen_lane[1].u_correlator.g_bank[0].g_half[0].u_sram.u_macro/A_DIN[60]``
   * - func, typical
     - +0.424, ``s_axi_phase`` to ``axi_phase_q$_DFF_P_/D``
     - +0.069, ``gen_lane[1].u_correlator.sum[60]$_DFF_P_/Q`` to ``gen_lane[1].u_correlator.g_bank[0].g_half[0].u_sram.u_macro/A_DIN[60]``
   * - func, fast
     - +0.642, ``s_axi_phase`` to ``axi_phase_q$_DFF_P_/D``
     - +0.033, ``gen_lane[1].u_correlator.sum[60]$_DFF_P_/Q`` to ``gen_lane[1].u_correlator.g_bank[0].g_half[0].u_sram.u_macro/A_DIN[60]``
   * - shift, slow
     - +13.405, ``rst_n`` to ``u_register_file.s_axi_rdata[0]$_DFFE_PP0P_/D``
     - +0.128, ``gen_lane[1].u_correlator.sum[60]$_DFF_P_/Q`` to ``gen_lane[1].u_correlator.g_bank[0].g_half[0].u_sram.u_macro/A_DIN[60]``
   * - shift, typical
     - +16.098, ``rst_n`` to ``u_register_file.s_axi_rdata[0]$_DFFE_PP0P_/D``
     - +0.069, ``gen_lane[1].u_correlator.sum[60]$_DFF_P_/Q`` to ``gen_lane[1].u_correlator.g_bank[0].g_half[0].u_sram.u_macro/A_DIN[60]``
   * - shift, fast
     - +17.572, ``rst_n`` to ``u_register_file.s_axi_rdata[0]$_DFFE_PP0P_/D``
     - +0.033, ``gen_lane[1].u_correlator.sum[60]$_DFF_P_/Q`` to ``gen_lane[1].u_correlator.g_bank[0].g_half[0].u_sram.u_macro/A_DIN[60]``

.. list-table:: ECO metal revision, worst paths of each mode and corner (sign-off, ns)
   :header-rows: 1

   * - Mode, corner
     - Setup
     - Hold
   * - func, slow
     - -0.701, ``u_core_reset.stage[1]$_DFF_P_/Q`` to ``u_register_file.s_axi_rdata[0]$_DFFE_PP0P_/D``
     - +0.128, ``gen_lane[1].u_correlator.sum[60]$_DFF_P_/Q`` to ``gen_lane[1].u_correlator.g_bank[0].g_half[0].u_sram.u_macro/A_DIN[60]``
   * - func, typical
     - +0.426, ``s_axi_phase`` to ``axi_phase_q$_DFF_P_/D``
     - +0.069, ``gen_lane[1].u_correlator.sum[60]$_DFF_P_/Q`` to ``gen_lane[1].u_correlator.g_bank[0].g_half[0].u_sram.u_macro/A_DIN[60]``
   * - func, fast
     - +0.643, ``s_axi_phase`` to ``axi_phase_q$_DFF_P_/D``
     - +0.033, ``gen_lane[1].u_correlator.sum[60]$_DFF_P_/Q`` to ``gen_lane[1].u_correlator.g_bank[0].g_half[0].u_sram.u_macro/A_DIN[60]``
   * - shift, slow
     - +13.295, ``rst_n`` to ``u_register_file.s_axi_rdata[0]$_DFFE_PP0P_/D``
     - +0.128, ``gen_lane[1].u_correlator.sum[60]$_DFF_P_/Q`` to ``gen_lane[1].u_correlator.g_bank[0].g_half[0].u_sram.u_macro/A_DIN[60]``
   * - shift, typical
     - +16.035, ``rst_n`` to ``u_register_file.s_axi_rdata[0]$_DFFE_PP0P_/D``
     - +0.069, ``gen_lane[1].u_correlator.sum[60]$_DFF_P_/Q`` to ``gen_lane[1].u_correlator.g_bank[0].g_half[0].u_sram.u_macro/A_DIN[60]``
   * - shift, fast
     - +17.534, ``rst_n`` to ``u_register_file.s_axi_rdata[0]$_DFFE_PP0P_/D``
     - +0.033, ``gen_lane[1].u_correlator.sum[60]$_DFF_P_/Q`` to ``gen_lane[1].u_correlator.g_bank[0].g_half[0].u_sram.u_macro/A_DIN[60]``

Release 2.0's revisions gave the figures of run 39 again (setup +0.051 and
+0.054 ns, hold +0.033 ns, 62.08 and 62.04 mW, 613 cells added and moved by
the ECO). Their shift-mode setup reads +14.938 ns (base) and +15.357 ns
(ECO) against run 39's +14.344 ns on the same DEF. Run 51 reads +14.344 ns
on both revisions again. Run 47's build folder was removed to free the disk
before its reports were read again, so the cause of its figures was not
traced.

Release 2.0 (run 39)
--------------------

Run 39 is ``make signoff`` from a clean checkout of commit 78c2bb2 into an
empty build folder linked outside the checkout, with the locked limits beside
it, on this 15-core machine. It took 1 hour 42 minutes. It is the first release on
the derivative outline (3235.36 x 2156.8 um, section Area of the
specification), with the complex products from three multiplications, the
memories' shared ties and 1,862 spare cells. The base's final DEF is the
same, byte for byte, as those of runs 36 and 38 (sha256 46e2fa8f...).

Run 38, the first release run of this outline (commit fab2921), passed every
check of the base's sign-off but goals, which failed on the pending list::

  FAIL  goals        5 of 6 items passed
        fail pending/die_area_um2: nothing fails under the pending row join_engine:goals:die_area_um2: remove the row

The die goal was met, and the row that had listed it since the lock was
copied had not been taken out. Commit 78c2bb2 empties the pending list, and
run 39 starts again from a clean checkout. Run 38 stopped there, so its ECO
revision was never built.

Base revision
^^^^^^^^^^^^^

::

  PASS  lock         3 of 3 items passed
  PASS  bench        15 of 15 items passed
  PASS  mutants      2 of 2 items passed
  PASS  slack        39 of 39 items passed
  PASS  clocks       13 of 13 items passed
  PASS  power        3 of 3 items passed
  PASS  ir           2 of 2 items passed
  PASS  lvs          10 of 10 items passed
  PASS  drc          3 of 3 items passed
  PASS  rtl          7 of 7 items passed
        note: not a full proof: 2248 of 56288 compare points rest on 20000 random cycles
  PASS  goals        5 of 5 items passed
  figures: bench_join_cycles=6799 bench_update_cycles=53 synth_cells=1.2385e+05 die_area_um2=6.978e+06
    cell_area_um2=2.2454e+06 power_mw=62.076 setup_slack_ns=0.051418 hold_slack_ns=0.033008
  SIGNOFF PASS join_engine: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The project's checks passed on the same layout: the layout check
(utilization 66.4% within 65.5 to 66.5%, 24 macros facing their channels,
halos clear, 708 pins on their sides, 144,379 signal nets routed, 8 chains of
2,069 and 2,070 flops), the slack check (setup +0.053 ns, hold +0.025 ns,
2 ps and 8 ps from sign-off's), and the scan shift and reset simulations,
each with its fault run caught. The global route has no overflow, and the
router reports no DRC. The spare list passes (1,463 spare gates and flops,
1.02% of the standard cells, by the spare list script on run 39's DEF). The
clock-tree report counts 4,340 cells (4,256 buffers and inverters and 84
clock gates), 11 to 18 cells from the pin to a sink, and 1,768 hold buffers
were added after the tree. Idle power on the idle bench is 14.90 mW
(``make idle-power``), 2.6 mW more than release 1.2's, and the workload
draws 2.4 mW more. The clock takes 1.7 mW of the workload's increase, with
133 spare flops, which take a clock edge in every cycle, and 239 more tree
buffers. The rest was not split further.

.. list-table:: Base, worst paths of each mode and corner (sign-off, ns)
   :header-rows: 1

   * - Mode, corner
     - Setup
     - Hold
   * - func, slow
     - +0.051, ``s_axi_phase`` to ``axi_phase_q``
     - +0.128, lane 1's correlator ``sum[60]`` to its first correlation
       macro
   * - func, typical
     - +0.421, as at slow
     - +0.069, as at slow
   * - func, fast
     - +0.640, as at slow
     - +0.033, as at slow
   * - shift, slow
     - +14.344, ``rst_n`` to lane 0's slice 3 ``second_load``
     - +0.127, as in func
   * - shift, typical
     - +16.487, as at slow
     - +0.069, as in func
   * - shift, fast
     - +17.659, ``rst_n`` to coefficient-out's ``delivered[3]``
     - +0.033, as in func

``s_axi_phase`` keeps the thinnest setup margin, as in every release: the
fast corner's hold needs a 0.33 ns delay cell on that input, and the 5.0 ns
budget leaves 1.29 ns inside the block.

.. list-table:: Release 1.2 against release 2.0 (sign-off)
   :header-rows: 1

   * - Figure
     - Release 1.2 (run 30)
     - Release 2.0 (run 39)
   * - Die
     - 3312 x 2208 um, 7,312,896 um2
     - 3235.36 x 2156.8 um, 6,978,024 um2
   * - Standard cells
     - 151,087, 2.309 mm2
     - 143,852, 2.245 mm2 (1,862 spares, 0.023 mm2)
   * - Utilization (layout check)
     - 64.3%
     - 66.4%
   * - Synthesized cells
     - 127,102
     - 123,851
   * - Clock tree, mean latency, skew, port skew (slow)
     - 2.35 ns, 0.274 ns, 0.121 ns
     - 2.23 ns, 0.281 ns, 0.142 ns
   * - Hold buffers
     - 1,487
     - 1,768
   * - Workload power, clock share (typical)
     - 59.71 mW, 11.31 mW
     - 62.08 mW, 13.00 mW
   * - Idle power
     - 12.31 mW
     - 14.90 mW
   * - Static IR drop
     - 0.162%
     - 0.181%

The run record Area gives the area by module and class before and after,
and the run record Derivative outline the runs that fitted the outline.

ECO revision
^^^^^^^^^^^^

The ECO stage built the ECO revision on run 39's base by its scripts, with
the coefficient-out pins on the west half of the north edge (x 1364.40 to
1611.12 um, in bus order) and the ECO budgets::

  PASS  lock         2 of 2 items passed
  PASS  slack        39 of 39 items passed
  PASS  frozen       8 of 8 items passed
  PASS  ir           2 of 2 items passed
  PASS  lvs          10 of 10 items passed
  PASS  drc          3 of 3 items passed
  PASS  rtl          7 of 7 items passed
        note: not a full proof: 2254 of 56288 compare points rest on 20000 random cycles
  PASS  goals        6 of 6 items passed
  PASS  faults       1 of 1 items passed
  SIGNOFF PASS join_engine_eco: 31 passed; not applicable: rebuilt, levels, record

Sign-off counts 185 cells added, 428 moved, 41 resized and 30 removed, 613
added and moved against the bound of 7,192. The worst setup path is
``s_axi_phase`` again (+0.054 ns at the slow corner), and the tightest ECO
port path ``coef_in_valid`` into coefficient-in's ready register (+0.092
ns). Hold and the worst paths of every mode and corner are those of the base
within 3 ps (+0.033 ns at the fast corner, lane 1's correlator ``sum[60]``
into its macro). The ECO's static drop is 0.183% and its workload power
62.04 mW. The ECO check found the 24 macros, the supply wiring, every flop's
clock net and the eight chains unchanged, and the ECO's final DEF places the
same 1,862 spare cells as the base, each with the same master, place and
orientation.

Hand-off views
^^^^^^^^^^^^^^

``make handoff`` built and read back every view of both revisions, and its
fault run was caught. The fast timing models, written from constraints
without driving cells, read hold +0.003 ns (base) and +0.002 ns (ECO) with
the chip's minimum input delay of 0.010 ns on ``coef_in_data`` (integration
notes). Their worst hold path now runs from ``scan_in[0]`` into a scan input
in lane 1's reciprocal, not from ``coef_in_data``, and it is not traced
further. Sign-off's hold, with the specified drivers, is +0.033 ns.

Antennas
^^^^^^^^

``make antenna-strict`` ran the stricter copy of the kit's antenna deck on
both revisions' GDS of run 39 (34 minutes each, one thread). Both pass
with no violation and no gate over its limit::

  rule               violations
  total                       0
  gates over their limit: 0, 0 of them may stand, 0 break it; 0 violations without a ratio
  antenna_strict: PASS

As before, the chip's wiring is not in these layouts, so neither deck sees
the nets across the block's edge.

Release 1.2 (run 30)
--------------------

Run 30 is ``make signoff`` from a clean checkout of commit f7824fe into an
empty build folder linked outside the checkout, with the locked limits beside
it, on this 15-core machine. It took 1 hour 26 minutes. It is the first release with
the gated register banks (84 clock gates), the coefficient-in control region
at the spine's south end and the power goal of at most 75 mW, and the first
in which ``make signoff`` also measures idle power and writes the clock-tree
report of both revisions. The base's final DEF is the same, byte for byte,
as that of run 29.

Base revision
^^^^^^^^^^^^^

::

  PASS  lock         3 of 3 items passed
  PASS  bench        15 of 15 items passed
  PASS  mutants      2 of 2 items passed
  PASS  slack        39 of 39 items passed
  PASS  clocks       13 of 13 items passed
  PASS  power        3 of 3 items passed
  PASS  ir           2 of 2 items passed
  PASS  drc          3 of 3 items passed
  PASS  lvs          10 of 10 items passed
  PASS  rtl          7 of 7 items passed
        note: not a full proof: 2576 of 56231 compare points rest on 20000 random cycles
  PASS  goals        5 of 5 items passed
  figures: bench_join_cycles=6799 synth_cells=1.271e+05 die_area_um2=7.3129e+06
    cell_area_um2=2.3089e+06 power_mw=59.713 setup_slack_ns=0.089464 hold_slack_ns=0.037
  SIGNOFF PASS join_engine: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The project's checks passed on the same layout: the layout check
(utilization 64.3%, 24 macros facing their channels, halos clear, 708 pins on
their sides, 152,898 signal nets routed, 8 chains of 2,050 and 2,051 flops),
the slack check (setup +0.091 ns, hold +0.025 ns), and the scan shift and
reset simulations, each with its fault run caught. The global route has no
overflow. The clock-tree report counts 4,101 cells (4,017 buffers and
inverters and 84 clock gates), 11 to 20 cells from the pin to a sink, and
1,487 hold buffers were added after the tree.

.. list-table:: Base, worst paths of each mode and corner (sign-off, ns)
   :header-rows: 1

   * - Mode, corner
     - Setup
     - Hold
   * - func, slow
     - +0.089, ``s_axi_phase`` to ``axi_phase_q``
     - +0.116, lane 1's slice 1 write data to its second inverse macro
   * - func, typical
     - +0.424, as at slow
     - +0.083, as at slow
   * - func, fast
     - +0.626, as at slow
     - +0.037, coefficient-in's third stage (gated) to lane 0's slice 2
       capture register (gated)
   * - shift, slow
     - +15.514, ``rst_n`` to lane 0's ``unload_stage[3]``
     - +0.116, as in func
   * - shift, typical
     - +17.224, as at slow
     - +0.083, as in func
   * - shift, fast
     - +18.183, as at slow
     - +0.037, as in func

The fast corner's worst hold path runs between two gated banks, the case that
the design review's case 39 raised, and the flow's hold repair met it.

.. list-table:: Power at the typical corner (sign-off's power check, mW)
   :header-rows: 1

   * - Figure
     - Release 1.1 (run 27)
     - Release 1.2 (run 30)
   * - Workload, total
     - 105.98
     - 59.71
   * - Clock
     - 23.58
     - 11.31
   * - Sequential
     - 58.49
     - 24.77
   * - Combinational
     - 10.03
     - 9.75
   * - Macros
     - 13.89
     - 13.88
   * - Leakage
     - 0.03
     - 0.03
   * - Idle (``make idle-power``)
     - 53.01
     - 12.31

Release 1.1's idle figure was measured after its release, on run 27's layout,
with the same configuration (run record Clock gating). The split of the
workload by module is in that record, for run 28.

ECO revision
^^^^^^^^^^^^

The ECO stage built the same layout as in run 29 (final DEF sha256
95451b0f9621bc24, equal in both runs, which were made in two different
build folders): 258 pins moved, the ``delivered`` counter rebuilt (53 cells
added, its 27 old gates removed), 164 cells added in all, 377 moved and 36
resized by its own count, and 1,146 nets routed again. Its repair met every
coefficient budget in its first round: +0.194 ns on ``coef_in_valid``,
+2.148 ns on ``coef_in_ready``, +0.101 ns on ``coef_out_ready`` and
+0.583 ns on the coefficient-out outputs.

::

  PASS  lock         2 of 2 items passed
  PASS  frozen       8 of 8 items passed
        note: pins: frozen.except allows 258 changes
  PASS  slack        39 of 39 items passed
  PASS  clocks       13 of 13 items passed
  PASS  power        3 of 3 items passed
  PASS  ir           2 of 2 items passed
  PASS  drc          3 of 3 items passed
  PASS  lvs          10 of 10 items passed
  PASS  rtl          7 of 7 items passed
        note: not a full proof: 2551 of 56231 compare points rest on 20000 random cycles
  PASS  goals        6 of 6 items passed
  PASS  faults       1 of 1 items passed
  figures: power_mw=59.694 setup_slack_ns=0.090564 hold_slack_ns=0.037032 eco_cells_changed=551
  SIGNOFF PASS join_engine_eco: 31 passed; not applicable: rebuilt, levels, record

Sign-off's frozen figures count 164 cells added, 387 moved, 36 resized and 27
removed, and 1,172 nets routed again. Its goal on ``cells_added +
cells_moved`` read 551 against 8,090, the bound of release 1.1's base that
commit f7824fe still held. The bound for release 1.2's base, 5% of its
151,087 standard cells, is 7,554, which the limits file holds from commit
e3bb2b7 on, and 551 meets it too (0.36%). The frozen check found the ports,
the clock tree, every pin but the 258 moved ones, the pin order, the outline
and the TopMetal1 grid unchanged. The planted fault, the base budgets put
back into the ECO's constraints, failed the sdc check as it must. The drop
is 0.171%, the workload power 59.69 mW and the mean clock arrival 2.35 ns.

.. list-table:: ECO, worst paths of each mode and corner (sign-off, ns)
   :header-rows: 1

   * - Mode, corner
     - Setup
     - Hold
   * - func, slow
     - +0.091, ``s_axi_phase`` to ``axi_phase_q``
     - +0.116, as in the base
   * - func, typical
     - +0.424, as at slow
     - +0.083, as in the base
   * - func, fast
     - +0.626, as at slow
     - +0.037, as in the base
   * - shift, slow
     - +15.514, as in the base
     - +0.116, as in the base
   * - shift, typical
     - +17.224, as in the base
     - +0.083, as in the base
   * - shift, fast
     - +18.183, as in the base
     - +0.037, as in the base

No coefficient port path is the worst of any mode and corner. The
specification's section Port paths as built gives them for both revisions
(``make port-paths`` on this run's layouts).

The ECO's own checks passed on its layout: macros in place and orientation,
the 108,006 wire and via statements of the supply nets unchanged, 16,405
flops on their clock nets with no flop added, the eight chains whole, the
258 pins in bus order on the north edge (and the check failed on the
swapped-pin input, as it must), the floorplan targets with the ECO's pin
sides (utilization 64.3%, 153,035 signal nets routed), the scan shift and
reset simulations, the equivalence proof of the final netlist against the
frozen RTL, and the clock-tree comparison: 4,101 cells, 84 of them clock
gates, none changed (``runs/eco_clock_tree.txt``, from this run).

Hand-off views
^^^^^^^^^^^^^^

``make handoff``, the last step before the ECO's clock-tree report, built
the views of both revisions from the run's layouts and read them back, with
the antenna data on every signal pin of both LEFs (400 inputs with a gate
area and 403 pins with a diffusion area), and the fault run failed on a LEF
without the antenna data of ``clk``, as it must. Its timing model reports,
which time the block without the driving cells of its inputs, read setup
+0.119 ns and hold +0.078 ns at the slow corner and setup +0.635 ns and hold
-0.007 ns at the fast corner for the base (release 1.1: hold +0.030 ns at
the fast corner). Sign-off's hold with the specified drivers is +0.037 ns.
The fast model's figure was traced after the release to the coefficient-in
data pins, which need a minimum input delay without those drivers (record
Hold of the fast timing model).

``runs/layout.png``, ``runs/layout_eco.png`` and ``runs/congestion.png`` were
drawn from run 30's final databases with ``make picture eco-picture`` in the
release checkout after the run.

Not run: the kit's extra DRC rules (left out of every run of this size) and
the stricter antenna deck, which runs outside this target.

Release 1.1 (run 27)
--------------------

Run 27 is ``make signoff`` from a clean checkout of commit f83b5e7 into an
empty build folder linked outside the checkout, with the locked limits beside
it, on this 15-core machine. It took 1 hour 42 minutes: about 11 minutes for
the base flow, 24 for its sign-off, 8 for the ECO stage and 52 for the ECO
sign-off with its fault run, and the rest for the project's checks and the
hand-off views. It is the first release run with the shorter clock tree, the
ECO's rebuilt counter and ready buffer (ECO record, section Setup miss worked
at its cause) and the antenna data of the hand-off LEF. The final DEF of each
revision is the same, byte for byte, as that of runs 23 and 26.

Base revision
^^^^^^^^^^^^^

::

  PASS  lock         2 of 2 items passed
  PASS  slack        39 of 39 items passed
  PASS  electrical   19 of 19 items passed
  PASS  clocks       13 of 13 items passed
  PASS  ir           2 of 2 items passed
  PASS  drc          3 of 3 items passed
  PASS  lvs          10 of 10 items passed
  PASS  rtl          7 of 7 items passed
        note: not a full proof: 3286 of 56207 compare points rest on 20000 random cycles
  PASS  goals        4 of 4 items passed
  figures: bench_join_cycles=6799 die_area_um2=7.3129e+06 cell_area_um2=2.3789e+06
    power_mw=105.98 setup_slack_ns=0.014365 hold_slack_ns=0.037316
  SIGNOFF PASS join_engine: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The project's checks passed on the same layout: the layout check
(utilization 65.2%, 24 macros facing their channels, halos clear, 708 pins
on their sides, 163,583 signal nets routed, 8 chains of 2,048 and 2,049
flops), the slack check (setup +0.013 ns, hold +0.037 ns, 1 ps and 0 ps from
sign-off's), and the scan shift and reset simulations, each with its fault
run caught. The global route overflows by 1 track on Metal2 in the west
strip, at column A's halo beside band 2's bottom macro row.

.. list-table:: Base, worst paths of each mode and corner (sign-off, ns)
   :header-rows: 1

   * - Mode, corner
     - Setup
     - Hold
   * - func, slow
     - +0.014, lane 1's reciprocal ``r_re`` to its scale multiplier
     - +0.139, lane 0's correlator sum to its correlation macro's data input
   * - func, typical
     - +0.582, ``s_axi_phase`` to ``axi_phase_q``
     - +0.079, lane 0's correlator sum to its correlation macro's data input
   * - func, fast
     - +0.756, ``s_axi_phase`` to ``axi_phase_q``
     - +0.037, as at typical
   * - shift, slow
     - +15.983, ``rst_n`` to the read scheduler's credit counter
     - +0.139, as in func
   * - shift, typical
     - +17.514, as at slow
     - +0.079, as in func
   * - shift, fast
     - +18.398, as at slow
     - +0.037, as in func

The shift setup figures are the slack check's items, each with its worst
path. Sign-off's own figures for shift setup (``runs/signoff.csv``) read
14.596, 16.598 and 17.635 ns.

ECO revision
^^^^^^^^^^^^

The ECO stage rebuilt run 26's result exactly: 258 pins moved, the
``delivered`` counter rebuilt (53 cells added, its 27 old gates removed),
87 cells added in all, 418 moved and 16 resized, so 505 cells were added or
moved (0.31% of the base's 161,802 standard cells, bound 8,090), and 878
nets were routed again.

::

  PASS  lock         1 of 1 items passed
  PASS  frozen       8 of 8 items passed
        note: pins: frozen.except allows 258 changes
  PASS  slack        39 of 39 items passed
  PASS  electrical   19 of 19 items passed
  PASS  clocks       13 of 13 items passed
  PASS  ir           2 of 2 items passed
  PASS  drc          3 of 3 items passed
  PASS  lvs          10 of 10 items passed
  PASS  equiv        6 of 6 items passed
  PASS  rtl          7 of 7 items passed
        note: not a full proof: 3242 of 56207 compare points rest on 20000 random cycles
  PASS  goals        5 of 5 items passed
  PASS  faults       1 of 1 items passed
  figures: power_mw=105.91 setup_slack_ns=0.014365 hold_slack_ns=0.037303 eco_cells_changed=509
  SIGNOFF PASS join_engine_eco: 31 passed; not applicable: rebuilt, levels, record

Sign-off's frozen figures count 87 cells added, 422 moved, 16 resized and 27
removed, and 904 nets routed again; its goal on ``cells_added +
cells_moved`` reads 509 against 8,090. The ECO's own count gives 418 moved,
since sign-off also counts as moved a few cells that the repair resized and
placed again. The frozen check found the ports, the clock tree, every pin
but the 258 moved ones, the pin order, the outline and the TopMetal1 grid
unchanged. The planted fault, the base budgets put back into the ECO's
constraints, failed the sdc check as it must. The drop is 0.121% and the
mean clock arrival 2.22 ns, as in the base.

.. list-table:: ECO, worst paths of each mode and corner (sign-off, ns)
   :header-rows: 1

   * - Mode, corner
     - Setup
     - Hold
   * - func, slow
     - +0.014, the base's own path (lane 1's reciprocal to its scale
       multiplier)
     - +0.139, as in the base
   * - func, typical
     - +0.583, ``s_axi_phase`` to ``axi_phase_q``
     - +0.079, as in the base
   * - func, fast
     - +0.757, ``s_axi_phase`` to ``axi_phase_q``
     - +0.037, as in the base
   * - shift, slow
     - +16.117, ``rst_n`` to ``fifo_count[3]``
     - +0.139, as in the base
   * - shift, typical
     - +17.600, ``rst_n`` to a ``coef_out_data`` register
     - +0.079, as in the base
   * - shift, fast
     - +18.439, ``rst_n`` to ``fifo_count[3]``
     - +0.037, as in the base

No coefficient port path is the worst of any mode and corner. The ECO's
coefficient ports, timed by the ECO's repair on the same layout, keep
+0.145 ns (coefficient-in inputs), +0.634 ns (its output), +0.100 ns
(``coef_out_ready``) and +0.481 ns (coefficient-out outputs) at the slow
corner (ECO record, run 26).

The ECO's own checks passed on its layout: macros in place and orientation,
the 108,006 wire and via statements of the supply nets unchanged, 16,389
flops on their clock nets with no flop added, the eight chains whole, the
258 pins in bus order on the north edge (and the check failed on the
swapped-pin input, as it must), the floorplan targets with the ECO's pin
sides (utilization 65.3%, 163,643 signal nets routed), the scan shift and
reset simulations, the equivalence proof of the final netlist against the
frozen RTL, and the clock-tree comparison: 2,842 cells, none changed. The
run wrote ``runs/eco_clock_tree.txt`` again in its checkout, but the copy
committed with this record carried run 24's ECO DEF sha256 (41bf42de...)
instead of run 27's (f83ad0df...). The clock-tree lines were the same, and
the ECO record's section Repeat of release 1.1's ECO corrects the file.

Hand-off views
^^^^^^^^^^^^^^

``make handoff``, the last step of the run, built the views of both
revisions from the run's layouts and read them back: 24 checks for each revision, among them the
antenna data on every signal pin of both LEFs (400 inputs with a gate area,
four of them 0 on unused address bits, and 442 pins with a diffusion area),
and the fault run failed on a LEF without the antenna data of ``clk``, as it
must. After the run, ``make equivalence`` in the same checkout proved the
base's final netlist equal to the RTL.

Layout pictures
^^^^^^^^^^^^^^^

``runs/layout.png`` (base), ``runs/layout_eco.png`` (ECO) and
``runs/congestion.png`` (the base's global route) were drawn from run 27's
final databases with ``make picture eco-picture`` in the release checkout
after the run.

Not run: the kit's extra DRC rules (left out of every run of this size).
The stricter antenna deck runs outside this target (record Antenna data at
the block's edge).


Release check of commit 786766f (run 21)
----------------------------------------

``make signoff`` was run once more from a clean checkout of commit 786766f
(release 1.0's record), into an empty build folder linked outside the
checkout and with the locked limits beside it, on a 15-core machine. It took
2 hours 57 minutes, of which the ECO's sign-off with its fault run took
about an hour and a half.

- Base revision: SIGNOFF PASS at ``join_engine``, 29 checks passed with the
  lock included. Setup +0.021 ns, hold +0.022 ns, power 107.06 mW, the same
  figures as run 20. The layout, slack, scan shift and reset checks passed.
- ECO revision: SIGNOFF OPEN at ``join_engine_eco``, 30 passed, open: slack.
  Setup -0.013653 ns on ``coef_out_ready`` to ``u_coefficient_out.unload_done``
  (then listed in ``signoff/pending``), hold +0.020 ns, frozen 9 of 9, the
  fault caught, ``eco_cells_changed`` 634. The ECO's own checks passed, its
  pin-order fault failed as it must, equivalence was proved, and the
  clock-tree comparison found 3,919 cells unchanged.
- ``runs/signoff.csv`` and ``runs/eco_clock_tree.txt`` were written again
  with no change.

This was the first whole run of the ECO's configuration with the frozen
table that release 1.0's record describes, so its verdict, SIGNOFF OPEN,
replaces the FAIL of run 20 as the last whole verdict of release 1.0's ECO.

Release 1.0 (run 20)
--------------------

Run 20 is ``make signoff`` from a clean checkout of commit 18d3a70, made on
a 15-core machine. It took 91.5 minutes. The lock check had nothing to
compare, since no locked limits stood beside that checkout.

Base revision
^^^^^^^^^^^^^

::

  PASS  slack        39 of 39 items passed
  PASS  electrical   19 of 19 items passed
  PASS  ir           2 of 2 items passed
  PASS  lvs          10 of 10 items passed
  PASS  drc          3 of 3 items passed
  PASS  goals        4 of 4 items passed
  figures: bench_join_cycles=6799 die_area_um2=7.3129e+06 cell_area_um2=2.3943e+06
    power_mw=107.06 setup_slack_ns=0.02134 hold_slack_ns=0.022116
  SIGNOFF PASS join_engine: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

The lock check has nothing to compare in a clean checkout outside the
project's working folder, and runs in CI. The project's checks passed on the
same layout: the layout check (utilization 65.5%, 24 macros facing their
channels, halos clear, 708 pins on their sides, 165,271 nets routed, 8 chains
of 2,048 and 2,049 flops), the slack check (setup +0.020 ns, hold +0.022 ns,
1 ps and 0 ps from sign-off's), and the scan shift and reset simulations,
each with its fault run caught. The global route overflows by 1 track in the
west strip, at column A's halo beside band 2's bottom macro row, and the
static drop is 0.119% (1.43 mV).

.. list-table:: Base, worst paths of each mode and corner (sign-off, ns)
   :header-rows: 1

   * - Mode, corner
     - Setup
     - Hold
   * - func, slow
     - +0.021, lane 1's ``y_operand`` to its scale multiplier
     - +0.131, lane 1's scale multiplier to its correlator's capture register
   * - func, typical
     - +0.444, ``s_axi_phase`` to ``axi_phase_q``
     - +0.074, ``coef_in_data[188]`` to its first stage
   * - func, fast
     - +0.660, ``s_axi_phase`` to ``axi_phase_q``
     - +0.022, a queue entry to a result relay of lane 1 (scan path)
   * - shift, slow
     - +14.488, ``rst_n`` to a slice register
     - +0.131, as in func
   * - shift, typical
     - +16.588, ``rst_n`` to a slice register
     - +0.074, as in func
   * - shift, fast
     - +17.636, ``rst_n`` to a slice's command relay
     - +0.022, as in func

ECO revision
^^^^^^^^^^^^

The ECO stage rebuilt run 19a's result exactly: 258 pins moved, 109 buffers
and inverters added, 422 cells moved and 255 resized, 531 added and moved
(0.32% of the base's 163,503 standard cells), and 1,452 nets routed again.

::

  FAIL  slack        38 of 39 items passed
        fail setup/func/slow_1p08V_125C: -0.013653 ns (at least 0), coef_out_ready to
        u_coefficient_out.unload_done$_DFF_PP0_/D; 2 of 34573 endpoints miss, by 0.01925 ns in all
  FAIL  frozen       9 of 10 items passed
        fail netlist: 555 changes: _127488_ (was sg13g2_and2_2 ..., is sg13g2_and2_1 ...) and 550 more
  PASS  sdc          20 of 20 items passed
  PASS  lvs          10 of 10 items passed
  PASS  drc          3 of 3 items passed
  PASS  goals        5 of 5 items passed
  PASS  faults       1 of 1 items passed
  figures: power_mw=106.99 setup_slack_ns=-0.013653 hold_slack_ns=0.020349 eco_cells_changed=634
  SIGNOFF FAIL join_engine_eco (not signed off): 28 passed; failed: frozen, slack;
    not applicable: lock, rebuilt, levels, record

Sign-off's frozen figures count 109 cells added and 525 moved, where the
ECO's own count gives 422 moved; sign-off also counts as moved the cells
that the repair resized and placed again. Either count is far below the
bound of 8,175, and the goal on ``cells_added + cells_moved`` (634) passes.
The planted fault, the base budgets put back into the ECO's constraints,
failed the sdc check as it must. The drop is 0.136% and hold +0.020 ns.

The setup miss is the one that the ECO record traces to the ``delivered``
counter's last-beat detection and the frozen clock of ``unload_done``; the
flow read it as -0.013 ns. It stands in ``signoff/pending``. The frozen
check failed because the configuration of the run kept the netlist exact,
although the requirements let the ECO size and add cells up to 5%. The
configuration now keeps the logic (sizes and buffers may differ, registers
and function may not) with the clock tree, pins, pin order and outline.

The ECO's own checks passed on its layout: macros in place and orientation,
the supply wiring unchanged, 16,389 flops on their clock nets with no flop
added, the eight chains whole, the 258 pins in bus order on the north edge
(and the check fails on the swapped-pin input, as it must), the floorplan
targets with the ECO's pin sides, the clock-tree comparison (every cell
unchanged, ``runs/eco_clock_tree.txt``), the equivalence proof of the final
netlist with the frozen RTL, and the scan shift and reset simulations.

Frozen check after the configuration change
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

On the same build, with the frozen table of commit e07c089 (logic in place
of the exact netlist),
``signoff run signoff/join_engine_eco.toml --only frozen,slack`` gave:

::

  PASS  frozen       9 of 9 items passed
  OPEN  slack        38 of 39 items passed
        fail setup/func/slow_1p08V_125C: -0.013653 ns ... [open: listed in signoff/pending]
  SIGNOFF PARTIAL join_engine_eco (not signed off): 1 passed; open: slack

Run 20 made no whole run of the ECO sign-off with that table. Run 21 did,
and ended SIGNOFF OPEN (above).

Not run: the kit's extra DRC rules (left out of every run of this size) and
the stricter antenna deck of the closing notes.

Hand-off views
^^^^^^^^^^^^^^

``make handoff`` on the same build (commit e07c089, which changes no layout
input) built the views of both revisions in 4.6 minutes, redoing no stage of
either layout, and all 46 read-back checks passed: for each revision the GDS
top cell, the LEF outline, pins and supplies, both Liberty models against
the LEF and linked in a top wrapper, the netlists linked against every
corner's cells, both SPEF files, and both modes' SDC read without a warning.
