First synthesis and the number of lanes
=======================================

Runs 1 and 2 synthesized the full design at the slow corner, with every
register kept and the instantiated clock gates kept as written, at four and
at two lanes. Run 3 placed the four-lane netlist on a die made large enough
for it.

.. list-table:: Cells by module (hierarchical count)
   :header-rows: 1

   * - Module
     - LANES = 4
     - LANES = 2
   * - ``lane_slice`` (all)
     - 139,336
     - 72,748
   * - ``lane_control`` with ``reciprocal`` (all)
     - 85,384
     - 43,150
   * - of these, ``complex_multiplier`` (all)
     - 91,524
     - 45,920
   * - ``coefficient_out``
     - 16,316
     - 14,813
   * - ``correlator`` (all)
     - 6,473
     - 4,005
   * - ``ingest``
     - 1,594
     - 1,327
   * - ``coefficient_in``
     - 1,123
     - 1,116
   * - ``register_file``, ``sequencer``
     - 915
     - 890
   * - Flat netlist
     - 252,045
     - 137,905

Cause. The lane is about 2.3 times the plan's estimate. Each of its four
slices holds a complex multiplier of four 16 x 16 products with its
accumulators and rounding, and lane control holds the table-plus-Newton
reciprocal (about 8,000 cells) and the 16 x 20 complex multiplier for the
scale factors.

Decision. LANES is set to 2, the legal value nearest the planned 105,000
cells. Four lanes would also exceed the roughly 150,000 cells that sign-off
runs on the target machine at 130 nm, and run 3 showed that four lanes need a
core of about 9.2 mm2 for 66% utilization against the planned 6.2 mm2:

::

  GPL-0301 Utilization 109.342 % exceeds 100%        (four lanes on the planned outline)
  die 3759 x 2506 um: utilization 66.5%, overflow 3,960, WNS +0.057 after trial repair

The planned size becomes about 138,000 cells. No function was removed or
added. The two-lane build misses the locked goal of 5,120 cycles per joining
line, which is the four-lane figure; it stays open in ``signoff/pending``.

Not checked: the estimate's timing is the synthesis tool's own and rests on
no placement; run 3 used the four-lane RTL, which is not the committed build.
