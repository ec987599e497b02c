Clock gating
============

Release 1.1 drew 105.98 mW on the workload at the typical corner, against a
goal of at most 75 mW. The run record Power of release 1.1 found most of it
in the clock pins of registers that hold their value: the coefficient-out
FIFO and column stages, coefficient-in's upper stages and the lane banks
that load in a few of the lane's cycles. The specification's section Power
gives the plan, which was reviewed before the RTL changed (cases 37 to 42 of
the design review). This record covers the runs that built it.

RTL
---

Commit cf5ccb7 adds 79 gates to the five of release 1.1, each a
``clock_gate`` wrapper whose enable comes from registers of the block. The
testbench passed unchanged on the first form, and so did coverage and the
mutants' bars, but the mutants' proof could not run: the FIFO entries, the
column stages and the capture registers had been written as elements of one
array from several gated clocks, which synthesis for the proof reads as a
memory with a write port per clock, and the prover has no model for it
(``Cannot find the model for subcircuit $mem_v2``). Two mutants that release
1.1 had proved equivalent were therefore left as survivors. Each gated bank
now holds its own register inside its generate block and drives the array
by a continuous assignment, and the proof runs again (``--only
lock,design,bench,coverage,mutants``, 269 s):

.. list-table::
   :header-rows: 1

   * - Check
     - First form
     - Committed form
   * - Testbench, 12 runs
     - pass
     - pass
   * - Mutants caught, all and control draws
     - bars met, 4 survivors, no proof
     - 29 of 30 and 18 of 20, two proved equivalent and replaced
   * - Survivors
     - 26, 90, 92, 104
     - 26, 92, 111, each shown unobservable in the testbench's notes

A bench of its own (``tests/mutant_tb.sv``) was then written against the
three survivors. It resets the core in the middle of the correlation clear
and of the update and checks the next join, and it catches none of them, as
their reasons predict.

Run 28: the gated base
----------------------

Commit 90df5ac built the gated design to GDS. A first build of the same RTL
before its memories were restructured (not committed) stopped at global
routing on 2 tracks of overflow in the west strip beside column A, where
release 1.1 had 1, so this run allowed 2. Run 28 itself overflowed by 1
track. Sign-off's power, slack, electrical and clocks checks passed on its
layout:

.. code-block:: text

   PASS  electrical   19 of 19 items passed, 225 s
   PASS  slack        39 of 39 items passed, 226 s
   PASS  power        3 of 3 items passed, 344 s
   PASS  clocks       13 of 13 items passed, 514 s
   figures: power_mw=60.237 period_ns=6.29 setup_slack_ns=0.061291 hold_slack_ns=0.020384

The ECO built on it missed its budget on one path after three rounds of
repair:

.. code-block:: text

   round 3    coef_in_inputs    setup  -0.072  hold   0.032  coef_in_valid -> u_coefficient_in.coef_in_ready$_DFF_PP0_/D

``make port-paths PORT_PATHS_REVISION=eco`` showed the cause. The ready
register had been placed in the west strip beside the sequencer, 2,871 um
from its pin, with 21 cells on the path (8 buffers, 13 logic). In release
1.1 it stood 2.57 mm away with 14 cells, and the ECO's repair had reached
+0.145 ns. The gated tree also put the free registers further below the mean
clock arrival (port skew 0.134 ns against 0.095 ns), which the input budget
pays.

Run 29: coefficient-in control at its pins
------------------------------------------

Commit 1e2eb5f holds coefficient-in's ready register, its 11-bit beat counter
and the first lane flags (14 registers) in a region at the south end of the
spine, at most 100 um from the pins, as the coefficient-out port registers
are held in the north strip. The path from ``coef_in_valid`` then runs
through the counter's increment beside the pins, and the long wires move to
register-to-register paths to the sequencer, which have the whole period.
The region's script counts its members and stops on any other number. Its
first form matched the lane flags by the netlist's names, which the database
keeps with escaped brackets, and it stopped as it should (``12
coefficient-in control registers found for their region, 14 expected``).
The ECO now meets every budget in its first round:

.. code-block:: text

   round 1    coef_in_inputs    setup   0.194  hold   0.041  coef_in_valid -> u_coefficient_in.coef_in_ready$_DFF_PP0_/D
   round 1    coef_out_inputs   setup   0.101  hold   0.186  coef_out_ready -> u_coefficient_out.credits[3]$_DFF_PP1_/D

The base's global route has no overflow in this run, so the route stage now
allows none, and the open item of the west strip is closed. The release run
(run 30) rebuilt this layout from commit f7824fe.

.. list-table:: Before and after (flow figures at the slow and fast corners; power from sign-off at the typical corner)
   :header-rows: 1

   * - Figure
     - Release 1.1 (run 27)
     - Run 28
     - Run 29
   * - Clock gates
     - 5
     - 84
     - 84
   * - Clock tree cells, depth
     - 2,842, 11 to 17
     - 3,579, 12 to 21
     - 4,101, 11 to 20
   * - Tree arrival at the slow corner (flow)
     - 1.47 to 2.25 ns
     - 1.58 to 2.49 ns, mean 2.41 ns
     - 1.57 to 2.50 ns, mean 2.39 ns
   * - Hold buffers
     - 933
     - 1,649
     - 1,487
   * - Setup, hold after routing (flow)
     - +0.014, +0.037 ns (sign-off)
     - +0.061, +0.018 ns
     - +0.091, +0.025 ns
   * - Global-route overflow
     - 1 track
     - 1 track
     - 0
   * - Router DRC after repair
     - 0
     - 0
     - 0
   * - ECO: worst coefficient-in input
     - +0.145 ns
     - -0.072 ns
     - +0.194 ns
   * - ECO: cells added and moved (its own count)
     - 505
     - 670
     - 541
   * - Workload power
     - 105.98 mW
     - 60.24 mW
     - see run 30
   * - Idle power
     - 53.01 mW
     - 12.79 mW
     - see run 30

Power by module and group
-------------------------

Summed from sign-off's instance report, on the workload at the typical
corner (mW):

.. list-table::
   :header-rows: 1

   * - Part
     - Release 1.1 (run 27)
     - Run 28
   * - ``u_coefficient_out``
     - 26.47
     - 2.68
   * - ``u_coefficient_in``
     - 7.48
     - 2.10
   * - The two lanes
     - 16.33
     - 11.85
   * - The two correlators
     - 5.18
     - 5.16
   * - SRAM macros
     - 13.89
     - 13.88
   * - Clock gates
     - 0.03
     - 0.13
   * - Clock tree, ingest, sequencer, register file and the rest
     - 36.61
     - 24.44
   * - Clock (sign-off's figure)
     - 23.58
     - 11.99
   * - Sequential (sign-off's figure)
     - 58.49
     - 24.82
   * - Total
     - 105.98
     - 60.24

The saving, 45.7 mW, is more than the plan's 37 mW, because the clock tree
below the new gates switches only in enabled cycles and lost more than the
estimated 4 mW. Idle power was measured with ``signoff/join_engine_idle.toml``
(``--only power`` on the idle bench, 100 us of STATUS polling): 53.01 mW on
release 1.1's layout (clock 15.51, sequential 37.48) and 12.79 mW on run 28's
(clock 5.13, sequential 7.64).

What was not checked
--------------------

Runs 28 and 29 were judged by the flow's reports, the ECO's repair report and
sign-off's power, slack, electrical and clocks checks on run 28; the whole
sign-off of both revisions is the release run's. ``make bank-loads`` still
builds and runs against the gated RTL, but its pricing against run 28's power
report stops, because no sg13g2_sdfrbpq_2 register there has quiet data pins
to take the clock-pin power from, so the load shares after gating were not
priced.
