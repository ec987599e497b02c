Power of release 1.1
====================

Release 1.1 (run 27, commit f83b5e7) draws 105.98 mW at the typical corner
(typ_1p20V_25C) in sign-off's power check of the base revision, on the
activity of the testbench's workload run (456 us at 158.976 MHz, one load of
the inverse, 8,192 error beats, one join of two lines and one unload). The
ECO revision draws 105.91 mW. The power limit is at most 75 mW, so about
31 mW must go. This record breaks the base revision's figure down by group,
by module and by register bank, to decide which banks get a clock gate.

Every figure below comes from sign-off's own report of run 27
(``signoff/whole/power/instances.tsv``, ``report.json`` and
``activity/activity.tcl`` in that run's output folder) or from the workload
run of the locked testbench at commit f83b5e7 with ``tests/bank_loads.sv``
bound in. Figures that rest on the macros' typical-corner model are
estimates.

Where the power goes
--------------------

Registers take 58.5 mW, and 54.9 mW of it is the internal power of their
clock pins. The data pins of most registers hardly move in this workload.
The clock tree adds 23.6 mW, which matches the report's ``clock_power_mw``
(23.58 mW), and the macros 13.9 mW. Logic is below 10%.

.. list-table:: Release 1.1 base revision by group (typical corner, workload, mW)
   :header-rows: 1

   * - Group
     - Power
     - Share
     - Found by
   * - Register clock pins
     - 54.94
     - 51.8%
     - estimate, see Method
   * - Register data
     - 3.54
     - 3.3%
     - register internal power less its clock-pin part, plus the switching power of its output
   * - Clock tree
     - 23.58
     - 22.2%
     - 2,837 ``clkbuf_*`` repeaters and the five clock gates, traced from ``clk``
   * - SRAM macros
     - 13.88
     - 13.1%
     - the 24 macros (estimate, typical-corner model)
   * - Logic
     - 10.02
     - 9.5%
     - every other cell
   * - Leakage
     - 0.03
     - 0.0%
     - all cells
   * - Total
     - 105.98
     - 
     - ``power_mw`` 105.98

.. list-table:: Release 1.1 base revision by module (mW)
   :header-rows: 1

   * - Module
     - Clock pins
     - Register data
     - Clock tree
     - Macros
     - Logic
     - Total
   * - ``u_coefficient_out``
     - 26.37
     - 0.10
     - 
     - 
     - 0.22
     - 26.69
   * - ``u_coefficient_in``
     - 7.37
     - 0.11
     - 
     - 
     - 0.03
     - 7.50
   * - ``gen_lane[0].u_lane``
     - 6.86
     - 1.31
     - 2.82
     - 0.95
     - 3.89
     - 15.85
   * - ``gen_lane[1].u_lane``
     - 6.86
     - 1.30
     - 2.87
     - 0.95
     - 3.88
     - 15.87
   * - ``gen_lane[0].u_correlator``
     - 2.26
     - 0.35
     - 1.13
     - 5.99
     - 0.93
     - 10.65
   * - ``gen_lane[1].u_correlator``
     - 2.26
     - 0.31
     - 1.27
     - 5.99
     - 0.88
     - 10.70
   * - ``u_ingest``
     - 1.79
     - 0.03
     - 
     - 
     - 0.17
     - 1.99
   * - ``u_sequencer``
     - 0.58
     - 0.01
     - 
     - 
     - 0.00
     - 0.59
   * - ``u_register_file``
     - 0.56
     - 0.01
     - 
     - 
     - 0.02
     - 0.59
   * - Resets
     - 0.05
     - 0.01
     - 
     - 
     - 0.00
     - 0.06
   * - Top (clock tree above the gates, AXI clock gate)
     - 
     - 
     - 15.50
     - 
     - 
     - 15.50

Coefficient-out is the largest single consumer at 26.7 mW, although it moves
only 1,024 beats in the run. Its eleven FIFO entries hold 2,816 of the
design's 16,389 flops, sit on the free clock, and are written 93 or 94
times each in 72,506 cycles. Coefficient-in spends 7.5 mW in the same way
on its four 256-bit stages, which shift on every edge. The two lanes are
already gated as a whole and run for 20.6% of the cycles. The correlator
gate is open for 81.6% of them, because it opens whenever ingest offers a
sample.

Register banks
--------------

The bind file counts, for every bank, the edges of its clock, the edges at
which its enable (the condition of its ``always_ff``) is true, and the edges
at which its value differs from the one before. A bank written on every
edge loads on every clocked cycle. The change count shows what an enable
from the bank's valid flag could reach. Flop counts come from the RTL widths
and agree with the register names of the netlist, except that synthesis
removed the two ``request_lanes`` flops of lane 0 above its band, which are
constant. The control banks are counted in the netlist, as every register of
the unit that no other bank claims. The power always sums the netlist's
registers.

The saving is the bank's clock-pin power times one less its load share of
its own clocked cycles, which is what a gate on the bank's present enable
would stop. The bound uses the change share instead, for a bank that first
needs an enable. Both are estimates and leave out the clock-tree buffers
that a gate would also stop.

.. list-table:: Register banks in the workload run (72,506 cycles; power in mW, both lanes or both correlators summed)
   :header-rows: 1

   * - Module
     - Bank
     - Flops
     - Clocked
     - Loads
     - Changes
     - Power
     - Clock pins
     - Saving
     - Bound
   * - coefficient-out
     - ``fifo_data[0]`` to ``[10]``
     - 2,816
     - 100%
     - 0.1% each
     - 0.1%
     - 19.09
     - 19.08
     - 19.06
     - 19.06
   * - coefficient-out
     - ``coef_out_data``
     - 256
     - 100%
     - 1.4%
     - 1.4%
     - 1.77
     - 1.75
     - 1.72
     - 1.72
   * - coefficient-out
     - ``column_data[1]`` to ``[3]``
     - 768
     - 100%
     - 100%
     - 3.7 to 4.4%
     - 5.03
     - 4.96
     - 0
     - 4.76
   * - coefficient-out
     - request stages, valid, counters
     - 87 (85 placed)
     - 100%
     - 100%
     - 0.0 to 1.4%
     - 0.58
     - 0.58
     - 0
     - 0.57
   * - coefficient-in
     - ``stage_data[0]`` to ``[3]``
     - 1,024
     - 100%
     - 100%
     - 1.4% each
     - 7.09
     - 6.98
     - 0
     - 6.89
   * - coefficient-in
     - address, lanes, load count, ready
     - 56
     - 100%
     - 100%
     - 0.0 to 1.4%
     - 0.39
     - 0.38
     - 0
     - 0.38
   * - lane slice
     - ``capture[0]``, ``capture[1]``
     - 1,024
     - 20.6%
     - 100%
     - 15.4%
     - 1.58
     - 1.44
     - 0
     - 1.21
   * - lane slice
     - ``operand_a``, ``operand_b``
     - 512
     - 20.6%
     - 100%
     - 91.5%, 31.6%
     - 1.12
     - 0.72
     - 0
     - 0.28
   * - lane slice
     - multiplier products
     - 1,024
     - 20.6%
     - 100%
     - 79.9%
     - 2.48
     - 1.44
     - 0
     - 0.29
   * - lane slice
     - ``accumulator_first``
     - 576
     - 20.6%
     - 27.4%
     - 22.0%
     - 0.92
     - 0.81
     - 0.59
     - 0.63
   * - lane slice
     - ``accumulator_second``
     - 576
     - 20.6%
     - 6.9%
     - 5.9%
     - 0.80
     - 0.78
     - 0.73
     - 0.73
   * - lane slice
     - ``x_first``, ``x_second``
     - 512
     - 20.6%
     - 1.7%
     - 1.7%
     - 0.69
     - 0.68
     - 0.67
     - 0.67
   * - lane slice
     - ``write_data``
     - 512
     - 20.6%
     - 17.1%
     - 17.1%
     - 0.80
     - 0.72
     - 0.60
     - 0.60
   * - lane slice
     - ``result``
     - 544
     - 20.6%
     - 18.0%
     - 17.2%
     - 0.91
     - 0.76
     - 0.63
     - 0.63
   * - lane slice
     - relays
     - 448
     - 20.6%
     - 100%
     - 90.9%
     - 0.80
     - 0.62
     - 0
     - 0.06
   * - lane slice
     - ``port_address``
     - 64
     - 20.6%
     - 100%
     - 67.7%
     - 0.12
     - 0.09
     - 0
     - 0.03
   * - lane slice
     - control
     - 160
     - 20.6%
     - 100%
     - 71.2%
     - 0.27
     - 0.22
     - 0
     - 0.06
   * - lane control
     - ``vector``
     - 512
     - 20.6%
     - 5.1%
     - 5.1%
     - 0.69
     - 0.68
     - 0.65
     - 0.65
   * - lane control
     - ``y_store``
     - 512
     - 20.6%
     - 13.7%
     - 13.2%
     - 0.69
     - 0.69
     - 0.59
     - 0.60
   * - lane control
     - ``fetch_word``
     - 256
     - 20.6%
     - 5.1%
     - 5.1%
     - 0.38
     - 0.35
     - 0.33
     - 0.33
   * - lane control
     - ``scalar``
     - 256
     - 20.6%
     - 54.9%
     - 31.7%
     - 0.49
     - 0.36
     - 0.16
     - 0.25
   * - lane control
     - ``partial_re``, ``partial_im``
     - 576
     - 20.6%
     - 100%
     - 18.0%
     - 0.89
     - 0.81
     - 0
     - 0.66
   * - lane control
     - ``result_relay``
     - 544
     - 20.6%
     - 100%
     - 18.0%
     - 0.85
     - 0.76
     - 0
     - 0.63
   * - lane control
     - control (reciprocal, scale multiplier, sequence)
     - 1,300
     - 20.6%
     - 100%
     - 
     - 1.88
     - 1.79
     - 0
     - 
   * - correlator
     - ``capture``
     - 512
     - 81.6%
     - 100%
     - 21.3%
     - 2.45
     - 2.40
     - 0
     - 1.89
   * - correlator
     - ``sum``
     - 256
     - 81.6%
     - 100%
     - 60.1%
     - 1.93
     - 1.42
     - 0
     - 0.57
   * - correlator
     - sample (line, symbol, group, error)
     - 74
     - 81.6%
     - 13.9%
     - 13.9%
     - 0.38
     - 0.36
     - 0.31
     - 0.31
   * - correlator
     - control
     - 62
     - 81.6%
     - 100%
     - 
     - 0.41
     - 0.34
     - 0
     - 
   * - ingest
     - ``head_beat``, ``spare_beat``
     - 124
     - 100%
     - 11.3%
     - 11.3%
     - 0.73
     - 0.71
     - 0.63
     - 0.63
   * - ingest
     - ``expected``
     - 80
     - 100%
     - 11.3%
     - 11.3%
     - 0.42
     - 0.42
     - 0.38
     - 0.38
   * - ingest
     - ``sample_data`` and its tags
     - 67
     - 100%
     - 11.3%
     - 11.3%
     - 0.40
     - 0.39
     - 0.34
     - 0.34
   * - ingest
     - control
     - 41
     - 100%
     - 100%
     - 
     - 0.27
     - 0.27
     - 0
     - 

At the present enables, gating every bank would save 27.4 mW of clock-pin
power, and 45.8 mW at the change shares. The following banks are worth a
gate, because they load in a small share of their clocked cycles and hold
many flops:

- The coefficient-out FIFO entries, one gate each on ``push`` and the write
  pointer (19.1 mW), and the port data register on ``pop`` (1.7 mW).
- The coefficient-out column stages and the coefficient-in data stages,
  which need an enable from their valid or lane flags first (4.8 and 6.9 mW).
- In each lane slice, ``accumulator_second``, ``x_first`` and ``x_second``,
  ``write_data``, ``result`` and ``accumulator_first`` (3.2 mW in all).
- In lane control, ``vector``, ``fetch_word`` and ``y_store`` (1.6 mW).

Together these come to about 38 mW of clock-pin power, enough for the goal
if the new gates and their tree cost less than 7 mW. The slice multiplier
operands, products and relays change in 68 to 92% of the lane's cycles, and
the control banks of the lane, the correlators and ingest load on every
edge, so they stay on their parent's clock. The correlator capture and sum
registers (3.8 mW of clock pins) could only gain from a narrower correlator
gate, and the ingest banks hold fewer than 130 flops each.

Method
------

Groups
  A register is an ``sg13g2_sdfrbpq`` cell. The clock tree is every cell
  reached from ``clk`` in the layout netlist through repeaters and clock
  gates, 2,842 cells, all of them named ``clkbuf_*`` apart from the five
  gates. Its figure includes the switching power of the clock nets, which
  the report charges to their drivers, so the register clock pins carry
  only their internal power. Leakage is summed over every cell and kept
  out of the other groups.

Clock-pin part of a register
  The report gives one internal figure per register. The median internal
  power of the registers on the free clock whose D, SCD and Q pins never
  toggle in ``activity.tcl`` is taken as the clock-pin power of that cell
  type at the full clock rate: 6.820 uW for ``sg13g2_sdfrbpq_1`` (109
  registers) and 6.829 uW for ``sg13g2_sdfrbpq_2`` (3 registers). Every
  register gets that figure scaled by the toggle rate of its own CLK pin,
  capped at its internal power. This is an estimate. The rest of the
  internal power and the switching power of its output are its data part.
  A cell type with fewer than three such registers takes the median of its
  whole family (``sg13g2_sdfrbpq_*``) instead, because the kit's typical
  Liberty gives the clock pins of both drive strengths the same internal
  power tables to 0.1%.

Modules
  A cell with a hierarchical name belongs to that module. A cell without
  one (about 130,000 logic cells, 10 mW) takes the module of the nearest
  named cell that it drives, else of the nearest one that drives it. Clock
  tree cells below a lane or correlator gate belong to that unit, and the
  rest of the tree to the top. This split of the logic is an estimate.

What was run
------------

.. code-block:: sh

   make power-groups SIGNOFF_POWER=<run 27 output>/whole SIGNOFF_POWER_ECO=<run 27 output>/eco
   make bank-loads SIGNOFF_POWER=<run 27 output>/whole

``power-groups`` reads the report, the activity and the layout netlist, and
stops with an error on a missing file, a line that does not parse or a sum
more than 0.5% from ``power_mw``. It gave 105.982 mW against 105.982 mW,
and 105.910 mW for the ECO revision. On a copy of ``instances.tsv`` cut at
20 MB it stopped at the cut line, and on its first 200,000 lines at the sum
(1.643 mW against 105.982 mW)::

   power_groups: FAIL, .../power/instances.tsv line 290636 does not parse: _239427_	sg13
   power_groups: FAIL, the groups add up to 1.643 mW against power_mw 105.982 mW

``bank-loads`` builds the testbench with ``tests/bank_loads.sv`` in the
simulator (``--binary --timing``, as sign-off builds it), runs only
``+test=workload +period_ns=6.29`` and prints one line per bank (168 lines,
BENCH PASS), then prices them from the report. A bound name that the RTL
does not have stops the build (checked once with a misspelled name). The
run counted 72,506 rising edges of ``clk``, one more than sign-off's
activity run.

What was not checked
--------------------

- Only the typical corner and this workload were analysed. The macro
  figures rest on their typical-corner model.
- The clock-pin split assumes that a register's clock-pin energy per edge
  does not depend on its data. It was not checked against the cell's
  Liberty tables.
- The savings leave out the clock-tree cells below a new gate and the power
  of the new gates themselves. Only a layout of the changed RTL and its
  sign-off power check will give the real figure.
- The bank counts come from the RTL simulation, not from the netlist. The
  clock gate cell is modelled in the bind file as a latch and an AND.

Register banks after gating (release 1.2)
-----------------------------------------

Release 1.2 (run 30, commit f7824fe) gates the banks chosen above and draws
59.71 mW. Its register clock pins take 19.66 mW, against 54.94 mW in
release 1.1. The clock before gating is the bank's parent clock (the free
clock, a lane's or a correlator's) in the bind file's run. The table gives
each bank's clock after gating, as the share
of all workload cycles in which its registers' clock pins still get an edge
in sign-off's activity of run 30. A gated bank loads at every edge that
its gate passes, so that share is also its load share after gating. The
bound is the clock-pin power that a gate on the bank's changes could still
save, counted against those edges.

.. list-table:: Register banks of release 1.2 in the workload run (72,506 cycles; power in mW, both lanes or both correlators summed)
   :header-rows: 1

   * - Module
     - Bank
     - Flops
     - Clocked before gating
     - Clocked after gating
     - Changes
     - Clock pins
     - Bound
   * - coefficient-out
     - ``fifo_data[0]`` to ``[10]``
     - 2,816
     - 100%
     - 0.1% each
     - 0.1%
     - 0.02
     - 0
   * - coefficient-out
     - ``coef_out_data``
     - 256
     - 100%
     - 100%
     - 1.4%
     - 1.75
     - 1.72
   * - coefficient-out
     - ``column_data[1]`` to ``[3]``
     - 768
     - 100%
     - 0.7 to 1.4%
     - 0.7 to 1.4%
     - 0.05
     - 0
   * - coefficient-out
     - request stages, valid, counters
     - 87 (85 placed)
     - 100%
     - 100%
     - 0.0 to 1.4%
     - 0.58
     - 0.57
   * - coefficient-in
     - ``stage_data[0]`` (``port_data``)
     - 256
     - 100%
     - 100%
     - 1.4%
     - 1.75
     - 1.72
   * - coefficient-in
     - ``stage_data[1]`` to ``[3]``
     - 768
     - 100%
     - 0.7 to 1.4%
     - 0.7 to 1.4%
     - 0.05
     - 0
   * - coefficient-in
     - address, lanes, load count, ready
     - 56
     - 100%
     - 26 to 100%
     - 0.0 to 1.4%
     - 0.20
     - 0.19
   * - lane slice
     - ``capture[0]``, ``capture[1]``
     - 1,024
     - 20.6%
     - 3.2%
     - 15.4%
     - 0.22
     - 0
   * - lane slice
     - ``operand_a``, ``operand_b``
     - 512
     - 20.6%
     - 20.6%
     - 91.5%, 31.6%
     - 0.72
     - 0.28
   * - lane slice
     - multiplier products
     - 1,024
     - 20.6%
     - 20.6%
     - 79.9%
     - 1.44
     - 0.29
   * - lane slice
     - ``accumulator_first``
     - 576
     - 20.6%
     - 5.6%
     - 22.0%
     - 0.22
     - 0.04
   * - lane slice
     - ``accumulator_second``
     - 576
     - 20.6%
     - 1.4%
     - 5.9%
     - 0.06
     - 0.01
   * - lane slice
     - ``x_first``, ``x_second``
     - 512
     - 20.6%
     - 0.5%
     - 1.7%
     - 0.02
     - 0.01
   * - lane slice
     - ``write_data``
     - 512
     - 20.6%
     - 3.5%
     - 17.1%
     - 0.12
     - 0
   * - lane slice
     - ``result``
     - 544
     - 20.6%
     - 3.7%
     - 17.2%
     - 0.14
     - 0.01
   * - lane slice
     - relays, ``port_address``, control
     - 672
     - 20.6%
     - 20.6%
     - 67.7 to 90.9%
     - 0.93
     - 0.15
   * - lane control
     - ``vector``, ``fetch_word``
     - 768
     - 20.6%
     - 1.1%
     - 5.1%
     - 0.06
     - 0
   * - lane control
     - ``y_store``
     - 512
     - 20.6%
     - 2.8%
     - 13.2%
     - 0.10
     - 0
   * - lane control
     - ``scalar``
     - 256
     - 20.6%
     - 20.6%
     - 31.7%
     - 0.36
     - 0.25
   * - lane control
     - ``partial_re``, ``partial_im``
     - 576
     - 20.6%
     - 20.6%
     - 18.0%
     - 0.81
     - 0.66
   * - lane control
     - ``result_relay``
     - 544
     - 20.6%
     - 20.6%
     - 18.0%
     - 0.76
     - 0.63
   * - lane control
     - control (reciprocal, scale multiplier, sequence)
     - 1,300
     - 20.6%
     - 20.6%
     - 
     - 1.79
     - 
   * - correlator
     - ``capture``
     - 512
     - 81.6%
     - 81.6%
     - 21.3%
     - 2.40
     - 1.89
   * - correlator
     - ``sum``
     - 256
     - 81.6%
     - 81.6%
     - 60.1%
     - 1.42
     - 0.57
   * - correlator
     - sample, control
     - 136
     - 81.6%
     - 81.6%
     - 13.9%
     - 0.70
     - 0.31
   * - ingest
     - ``head_beat``, ``spare_beat``, ``expected``, ``sample_data`` and its tags
     - 271
     - 100%
     - 100%
     - 11.3%
     - 1.52
     - 1.35
   * - ingest
     - control
     - 41
     - 100%
     - 100%
     - 
     - 0.27
     - 

The gated banks now take their clock in 0.1 to 5.6% of the cycles, close to
their change shares of the lane's or the port's cycles, and their clock pins
sum to 1.05 mW. The banks priced here take 18.45 mW of the 19.66 mW. The
rest is in the sequencer, the register file and the reset synchronizers,
which the bind file does not count. At the change shares, a gate on every
bank could still save 10.6 mW, against 45.8 mW in release 1.1. Most of it is
in the correlator capture and sum registers (2.5 mW), the two port
registers of the coefficient buses (3.4 mW), the lane control's
``partial`` and ``result_relay`` (1.3 mW) and ingest (1.4 mW). Every ungated
bank shows the same clocked share in the bind file's run and in sign-off's
activity.

The pricing stopped on run 28's report, which has no ``sg13g2_sdfrbpq_2``
register with quiet data pins on the free clock. Run 30's report has one,
so the pricing ran there, but it took that one register's figure and found
none of the gated banks' registers, which release 1.2 renamed
(``g_entry[N].entry_data``, ``port_data``, ``g_stage[N].data``,
``g_column[N].stage_data``, ``g_macro[N].capture_data``). Commits a65ef7c and
501e77b take the family's median for a type with fewer than three quiet
registers, match the new names and count the savings against the edges
after gating. On run 30's report the clock pins then price at 6.821 uW for
both types (60 and 61 registers), 19.661 mW in all (19.659 mW before).

Run, at commit 501e77b:

.. code-block:: sh

   make bank-loads SIGNOFF_POWER=<run 30 output>/whole

It printed 168 bank lines with BENCH PASS over 72,506 cycles, and
``power_groups: PASS`` at 59.713 mW. The same script on run 27's report, with
the bind file's run on commit f83b5e7's RTL, gave the release 1.1 savings
above again (27.372 and 45.784 mW). The loads column of the earlier table
is left out here, because the bind file's enables are those of release
1.1's RTL and do not follow the new gates.

Idle bench description
----------------------

``tests/idle_design.json`` is now written by ``make idle-design`` from
``design.json``, and ``make idle-power`` stops first when the committed copy
differs. It differed from ``design.json`` only in the bench and the new
``generated`` key. With a copy that drops ``rtl/reciprocal.sv`` from the
file list, the check failed, as it must::

   idle_design: tests/idle_design.json differs from design.json in 'files'
   idle_design: FAIL, tests/idle_design.json is not the one that design.json gives; run make idle-design

Sign-off's power check on the idle bench with the written description
(``signoff run signoff/join_engine_idle.toml --only power``, on run 30's base
DEF and GDS copied into the build folder, commit 2c9b775) gave 12.314 mW, as
in the release run. ``make idle-power`` itself was not run, because it
rebuilds the base layout first.

