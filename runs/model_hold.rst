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
