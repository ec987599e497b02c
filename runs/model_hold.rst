Hold of the fast timing model
=============================

Release 1.2's fast timing model session read hold -0.007 ns on the base
(-0.008 ns on the ECO revision), where release 1.1's had read +0.030 ns and
sign-off reads +0.037 ns. The figure comes from ``scripts/handoff_model.tcl``,
which times the block in one corner, with the functional constraints less
their ``set_driving_cell`` lines, before it writes that corner's Liberty
view. The session named no path, so this record traces it.

What was run
------------

Every run took the final databases, DEFs, netlists and GDS of the release
run (run 30, commit f7824fe), copied into this build folder, and rebuilt
the hand-off views from them at four threads:

.. code-block:: sh

   make handoff HANDOFF_REVISIONS=base HANDOFF_BASE_ODB=<copy>/6_final.odb \
     HANDOFF_BASE_DEF=<copy>/6_final.def HANDOFF_BASE_NETLIST=<copy>/6_final.v \
     HANDOFF_BASE_GDS=<copy>/6_final.gds
   make handoff-eco HANDOFF_ECO_ODB=<copy>/6_final.odb ...

At commit ef474b1 the base run gave the release's figures again, and both
Liberty views equal the release's byte for byte::

  handoff_model: slow corner without driving cells, setup wns 0.119 ns, hold wns 0.078 ns
  handoff_model: fast corner without driving cells, setup wns 0.635 ns, hold wns -0.007 ns

The path was then traced with ``report_checks -path_delay min`` in a timing
session of the router, loaded as the model session loads it (fast corner
alone, the hand-off fast SPEF, the model's constraints). That trace script
was not committed. The same trace ran with the driving cells kept, and on
run 27's base (release 1.1) with its own hand-off files.

The path
--------

The worst hold path runs from ``coef_in_data[233]`` through its input buffer
to ``u_coefficient_in.port_data[233]``. The other four pins that miss are
``coef_in_data[206]``, ``[235]``, ``[192]`` and ``[224]``. The input delay
of 0 counts from the early arrival of ``clk`` at the reference register that
``at_mean_arrival`` picks (0.980 ns, against a mean of 1.031 ns).

::

  clock network delay (propagated)          0.9798
  input external delay                      0.0000    0.9798 v
  coef_in_data[233] (in)       cap 0.1496   0.0000    0.9798 v
  input20542/A (sg13g2_buf_1)  slew 0.0736  0.0350    1.0147 v
  input20542/X (sg13g2_buf_1)               0.0767    1.0914 v
  port_data[233]/D                          0.0017    1.0932 v
  clock network delay (propagated)          1.1500
  clock uncertainty                         0.0500    1.2000
  library hold time                        -0.0996    1.1005
  slack (VIOLATED)                                   -0.0073

The fast view's ``hold_rising`` arc on ``coef_in_data[233]`` is 0.93709 ns
for a falling edge with both transitions at 0, which is the register's
latency less its hold time and the pin-to-D delay (1.1500 - 0.0996 - 0.1134
= 0.9370). The model carries the clock latency, holds the fast corner alone,
reads the fast SPEF and has no driving cell, so it is written as intended.

Cause of the gap to sign-off
----------------------------

With the driving cells kept, the same session gives +0.0477 ns on this pin
and +0.0417 ns on ``coef_in_data[192]``, against sign-off's +0.0482 ns and
+0.0422 ns. The whole gap is the ``sg13g2_buf_4`` that the constraints put on
every input.

.. list-table:: The gap on ``coef_in_data[233]`` (fast corner, ns; the parts add up to the slack)
   :header-rows: 1

   * - Part
     - Without driver
     - With ``sg13g2_buf_4``
     - Difference
   * - Driver into the pin's 0.15 pF
     - 0
     - 0.0331
     - +0.0331
   * - Wire to the input buffer
     - 0.0350
     - 0.0467
     - +0.0117
   * - Input buffer and wire to D
     - 0.0784
     - 0.0905
     - +0.0121
   * - Launch less capture clock (the clock pin's own driver)
     - -0.1702
     - -0.1724
     - -0.0022
   * - Less the hold time and the uncertainty
     - +0.0496
     - +0.0498
     - +0.0002
   * - Slack
     - -0.0073
     - +0.0477
     - +0.0550

Release 1.1's session gave +0.065 ns on the same pin. Its coefficient-in
register (then ``stage_data[0]``) was clocked at 0.964 ns against a mean of
0.963 ns, and its pin-to-D delay was 0.071 ns. Release 1.2's ``port_data``
registers are clocked 0.12 ns after the mean, on a leaf of the free tree.
Release 1.1's worst path was ``s_axi_phase`` at +0.030 ns, which reads
+0.156 ns in release 1.2.

Fix
---

The views stay as written. The integration notes (section Hand-off views)
now ask the chip for 0.010 ns of minimum input delay on ``coef_in_data`` at
the fast corner. Each model session names its worst hold path, applies those
delays once the model is written, and fails where hold is then missed
(``HANDOFF_MIN_INPUT_DELAYS`` in ``handoff.mk``). At commit 2240d60:

::

  handoff_model: fast corner without driving cells, hold wns -0.007 ns, from coef_in_data[233] to u_coefficient_in.port_data[233]$_DFF_P_/D
  handoff_model: fast corner with the chip's minimum input delays (coef_in_data* 0.010), hold wns 0.003 ns, from coef_in_data[233] to u_coefficient_in.port_data[233]$_DFF_P_/D

.. list-table:: Fast-corner hold of the model sessions (ns)
   :header-rows: 1

   * - Inputs
     - Base
     - ECO
   * - No driver, minimum delay 0 (release run, and commit ef474b1)
     - -0.007
     - -0.008
   * - No driver, ``coef_in_data`` at 0.010 (commit 2240d60)
     - +0.003
     - +0.002
   * - ``sg13g2_buf_4``, minimum delay 0 (sign-off, run 30)
     - +0.037 (+0.048 on this pin)
     - +0.037 (+0.048 on this pin)

The check failed once, as it must, with the delays taken away
(``make handoff-base ... HANDOFF_MIN_INPUT_DELAYS=``)::

  handoff_model: fast corner with the chip's minimum input delays (), hold wns -0.007 ns, from coef_in_data[233] to u_coefficient_in.port_data[233]$_DFF_P_/D
  Error: handoff_model.tcl, 44 handoff_model: hold is missed at the fast corner with the chip's minimum input delays

The slow corner reads +0.078 ns (base) and +0.077 ns (ECO) either way. Every
view of both revisions read back.

Not checked
-----------

- The margin is 2 to 3 ps. It rests on the router's timer, which came within
  0.5 ps of sign-off on these pins with the drivers kept, but was not run in
  sign-off without them.
- The read-back of the netlist gives fast hold +0.025 ns against sign-off's
  +0.037 ns. The one-corner trace with the drivers kept gives the same
  +0.025 ns, on ``s_axi_wdata[0]`` to ``u_register_file.write_data[0]``,
  where sign-off takes 0.082 ns of clock reconvergence credit between the
  reference register and the capture register (+0.107 ns) and the router's
  timer takes none. The read-back itself, which loads both corners, was not
  traced.
- No chip timing with the views was run.

Release 2.0: the scan input
---------------------------

Release 2.0's fast timing models read hold +0.003 ns (base) and +0.002 ns
(ECO) with the 0.010 ns on ``coef_in_data``, and their worst hold path runs
from ``scan_in[0]`` into the scan data input (SCD) of
``gen_lane[1].u_lane.u_control.u_reciprocal.correction[37]``, the first
flop of chain 0. This section traces that path.

What was run
^^^^^^^^^^^^

At commit 9ab4117, ``make handoff`` rebuilt both revisions' views at four
threads from the final databases, DEFs, netlists and GDS of the release run
(run 39), named by ``HANDOFF_BASE_*`` and ``HANDOFF_ECO_*``, and gave the
release's figures again::

  handoff_model: fast corner without driving cells, hold wns 0.003 ns, from scan_in[0] to gen_lane[1].u_lane.u_control.u_reciprocal.correction[37]$_DFF_P_/SCD
  handoff_model: fast corner with the chip's minimum input delays (coef_in_data* 0.010), hold wns 0.003 ns, from scan_in[0] to gen_lane[1].u_lane.u_control.u_reciprocal.correction[37]$_DFF_P_/SCD

The ECO session read 0.002 ns on the same path. The path was traced with
``report_checks -path_delay min`` in a timing session of the router, loaded
as the model session loads it, with the model's constraints, then with the
driving cells kept, and with the shift constraints with and without them.
The trace script was not committed. OpenSTA, reading the routed netlist with
the same fast SPEF and the model's constraints, gave +0.0028 ns on this path
against the router's +0.0030 ns.

The path
^^^^^^^^

The input delay of 0 counts from the early arrival of ``clk`` at the
reference register (``gen_lane[1].u_lane.u_control.fetch_word[121]``). The
lines below are taken from the report, with the clock buffers left out::

  Fanout       Cap      Slew     Delay      Time   Description
                      0.0245    0.0012    0.9316 ^ gen_lane[1].u_lane.u_control.fetch_word[121]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
                                0.0000    0.9316 v input external delay
       1    0.0804    0.0000    0.0000    0.9316 v scan_in[0] (in)
                      0.0247    0.0117    0.9434 v scan_in_buffer_0/A (sg13g2_buf_2)
       1    0.0041    0.0138    0.0454    0.9888 v scan_in_buffer_0/X (sg13g2_buf_2)
                      0.0138    0.0003    0.9890 v gen_lane[1].u_lane.u_control.u_reciprocal.correction[37]$_DFF_P_/SCD (sg13g2_sdfrbpq_1)
       8    0.0355    0.0213    0.0606    1.0252 ^ clkbuf_leaf_201__001557_/X (sg13g2_buf_8)
                      0.0216    0.0023    1.0276 ^ gen_lane[1].u_lane.u_control.u_reciprocal.correction[37]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
                                0.0500    1.0776   clock uncertainty
                                0.0000    1.0776   clock reconvergence pessimism
                               -0.0915    0.9861   library hold time
                                          0.0030   slack (MET)

Cause
^^^^^

``scan_in[0]`` is at the south end of the west edge (y = 7.77 um). The scan
stitching puts each chain's port buffer beside the chain's first flop, which
for chain 0 is in lane 1's reciprocal at the west edge, 854 um up, so the pin
reaches its ``sg13g2_buf_2`` over 847 um of Metal4 and the buffer drives
8 um to SCD. Neither net has a hold buffer. From a sharp edge the wire adds
only 0.012 ns at the fast corner, so the pin reaches SCD in 0.057 ns.

The capture flop is clocked at the mean arrival (0.930 ns early and
1.028 ns late, against a mean of 0.981 ns), behind lane 1's clock gate. Its
clock path leaves the reference register's at ``clkbuf_leaf_0__001557_``, but
neither timer takes clock reconvergence credit on this path, so the check
sets the capture flop's late arrival against the reference's early one
and loses 0.096 ns to the 5% derates. With the 0.05 ns of hold uncertainty
and SCD's hold time of -0.092 ns, any input path shorter than 0.055 ns fails.

The functional SDC gives ``scan_in*`` the scan share of the period as its
maximum delay and 0 as its minimum, with ``scan_en`` and ``test_mode`` held
at 0. The kit's scan flop (``sg13g2_sdfrbpq_1``) puts no ``when`` condition
on its SCD setup and hold checks, so the timer keeps those checks with
``scan_en`` at 0 and the model carried a hold arc on every scan input
(0.8787 ns on ``scan_in[0]`` for a falling edge with sharp transitions). No
functional edge takes scan data, so that arc asked the chip for something
that the block never needs. The shift SDC gives every clocked input 10 ns
and 0 with ``scan_en`` at 1, and there the check is real: with sharp edges
the same path meets shift hold by 0.0026 ns (base) and 0.0017 ns (ECO). No
view carries it, because the Liberty models cover the functional mode only.

.. list-table:: Shift hold on ``scan_in[0]``, base, fast corner (ns; the parts add up to the slack)
   :header-rows: 1

   * - Part
     - Sharp edge
     - ``sg13g2_buf_4``
     - Difference
   * - Driver into the pin's 0.080 pF
     - 0
     - 0.0280
     - +0.0280
   * - Wire to the port buffer
     - 0.0118
     - 0.0157
     - +0.0039
   * - Port buffer and wire to SCD
     - 0.0456
     - 0.0580
     - +0.0124
   * - Launch (reference, early) less capture clock (late)
     - -0.0963
     - -0.0984
     - -0.0021
   * - Less the hold time and the uncertainty
     - +0.0415
     - +0.0418
     - +0.0003
   * - Slack
     - +0.0026
     - +0.0451
     - +0.0425

Fix
^^^

The models now leave the scan inputs untimed. ``make handoff`` appends
``set_false_path -from [get_ports {scan_in*}]`` to the model constraints
(``HANDOFF_UNTIMED_INPUTS`` in ``handoff.mk``), and each model session fails
if a path from those inputs is still timed. Against the release's views,
the eight ``scan_in`` pins of all four Liberty files lose their hold and
setup arcs, and nothing else changes.

The shift requirement is stated in the integration notes (section Hand-off
views): in scan shift at the fast corner, ``scan_in[7:0]`` must not change
until 0.050 ns after the mean arrival of ``clk``, a little more than the
0.044 ns that the specified driver adds to the path. A new session for each corner in ``make handoff`` loads the
shift constraints without driving cells, names the worst hold path, applies
that delay (``HANDOFF_SHIFT_MIN_INPUT_DELAYS``) and fails where hold is
missed. At commit bd16e6c::

  handoff_model: fast corner without driving cells, hold wns 0.018 ns, from s_axi_awaddr[2] to u_register_file.write_word[0]$_DFF_P_/D
  handoff_model: fast corner, no timed path from scan_in*
  handoff_shift_hold: fast corner with sharp edges, hold wns 0.003 ns, from scan_in[0] to gen_lane[1].u_lane.u_control.u_reciprocal.correction[37]$_DFF_P_/SCD
  handoff_shift_hold: fast corner with the chip's minimum input delays (scan_in* 0.050), hold wns 0.033 ns, from gen_lane[1].u_correlator.sum[60]$_DFF_P_/Q to gen_lane[1].u_correlator.g_bank[0].g_half[0].u_sram.u_macro/A_DIN[60]

.. list-table:: Fast-corner hold of the hand-off sessions (ns)
   :header-rows: 1

   * - Session
     - Base
     - ECO
   * - Model, release views (commit 9ab4117)
     - +0.003 (``scan_in[0]``)
     - +0.002 (``scan_in[0]``)
   * - Model, scan inputs untimed (commit bd16e6c)
     - +0.018 (``s_axi_awaddr[2]``)
     - +0.018 (``s_axi_awaddr[2]``)
   * - Shift, sharp edges, minimum delay 0
     - +0.003 (``scan_in[0]``)
     - +0.002 (``scan_in[0]``)
   * - Shift, ``scan_in`` at 0.050
     - +0.033 (internal), +0.053 on ``scan_in[0]``
     - +0.033 (internal), +0.052 on ``scan_in[0]``

``coef_in_data`` now meets hold with sharp edges and no delay by 0.051 ns
(base) and 0.050 ns (ECO), on ``coef_in_data[132]``. The slow corner reads
+0.120 ns (model) and +0.076 ns (shift, sharp edges) on the base, +0.120 and
+0.073 ns on the ECO. Every view of both revisions read back (24 checks
each), and the fault run of the abstract check was caught.

Both new checks were seen to fail at commit bd16e6c. The shift session with
``HANDOFF_SHIFT_MIN_INPUT_DELAYS="scan_in* -0.010"``::

  handoff_shift_hold: fast corner with the chip's minimum input delays (scan_in* -0.010), hold wns -0.007 ns, from scan_in[0] to gen_lane[1].u_lane.u_control.u_reciprocal.correction[37]$_DFF_P_/SCD
  Error: handoff_shift_hold.tcl, 34 handoff_shift_hold: hold is missed at the fast corner with the chip's minimum input delays

and the model session on the release's model constraints, without the cut::

  Error: handoff_model.tcl, 35 handoff_model: paths from scan_in* are still timed

Not checked
^^^^^^^^^^^

- Sign-off was not run. Its functional mode still times the scan inputs,
  with the specified drivers, and the block's constraints are unchanged.
- The 0.050 ns rests on the router's timer, which OpenSTA matched within
  0.2 ps on this path. OpenSTA read the routed netlist, which leaves out the
  antenna diodes, and skipped their parasitics. No chip timing of the shift
  mode was run.
- ``scan_out`` keeps its arcs in the functional models, although the chip
  reads it only in shift.
