Coefficient ports at the ECO budgets
====================================

The ECO revision tightens the coefficient budgets to 3.1 ns (coefficient-in)
and 3.3 ns (coefficient-out), which leaves 3.00 ns and 2.80 ns inside the
block. This run times the base revision's routed layout against those
budgets, with the coefficient-out pins still on the east edge, to show what
the ECO has to mend before any cell is touched.

The figures come from ``make eco-budgets`` on the base's routed database of
run 17 (``6_final.odb`` of commit 728793f, the layout that the whole sign-off
passed), with ``eco/func.sdc`` read once the wires were extracted as
sign-off extracts them (``flow/extraction.tcl``: the technology LEF's via
resistance, capacitance times 1.12 at the slow corner and 0.88 at the fast
corner). The report is
``build/eco/reports/ihp-sg13g2/join_engine/eco/port_timing.rpt``. A first
version of this record, on the layout of run 12, found coefficient-in
meeting its budget by 0.073 ns; on the closed layout it misses.

Worst slack by port group
-------------------------

Setup is at the slow corner and hold at the fast corner. The distance is
taken from the pin to the register's cell.

.. list-table::
   :header-rows: 1

   * - Group
     - Setup (ns)
     - Hold (ns)
     - Worst setup path
     - Distance (um)
   * - ``coef_in`` inputs
     - -0.290
     - +0.049
     - ``coef_in_valid`` to ``u_coefficient_in.coef_in_ready``
     - 2,517
   * - ``coef_in`` outputs
     - +1.173
     - +0.288
     - ``u_coefficient_in.coef_in_ready`` to ``coef_in_ready``
     - 2,516
   * - ``coef_out`` inputs
     - -0.331
     - +0.193
     - ``coef_out_ready`` to ``u_coefficient_out.coef_out_data[57]``
     - 1,312
   * - ``coef_out`` outputs
     - -0.476
     - +0.166
     - ``u_coefficient_out.coef_out_data[35]`` to ``coef_out_data[35]``
     - 1,207

Coefficient-in misses its ECO budget as placed. The ``coef_in_ready``
register stands in band 1's west channel, next to the west strip, 2.57 mm
from the pins under the spine,
and ``coef_in_valid`` reaches it through fourteen gates, most of them a
chain of nand and nor gates.
The base's 2.5 ns budget leaves room for that, and 3.1 ns does not. The
data registers of the first stage meet the budget, with a buffer before
each.

Coefficient-out misses setup in both directions at the east pins, on 11
ports. The output paths are limited by weak drivers more than by distance:
the port register of ``coef_out_data[35]`` (sg13g2_sdfrbpq_1) and the
sg13g2_buf_1 behind it, which drives 274 fF with a slew of 1.7 ns, spend
2.2 ns. The ready path spends 0.36 ns in the input buffer and two inverters
and 1.3 ns in a tree of buffers that fans it out to the 256 data registers'
enables.

::

    0.795    4.683 ^ u_coefficient_out.coef_out_data[35]$_DFFE_PP_/Q (sg13g2_sdfrbpq_1)
    1.455    6.139 ^ rebuffer24539/X (sg13g2_buf_1)
    0.729    6.867 ^ output20964/X (sg13g2_buf_1)
   -0.476   slack (VIOLATED)

Estimate at the north pins
--------------------------

The ECO pins are planned on Metal2 at a pitch of 0.96 um, from x = 1402.80
to 1649.52 um along the north edge, in bus order (``data[0]`` at the west
end, then ``ready`` and ``valid``), so that the bus ends as close to the port
registers above the spine as the west half allows. The estimate keeps each
path's measured slack and charges 0.55 ns/mm of buffered wire (the
specification's budget) for the change in distance between its register and
its pin.

.. list-table::
   :header-rows: 1

   * - Port
     - East pin (um)
     - North pin (um)
     - Slack now (ns)
     - Estimate (ns)
   * - ``coef_out_data[35]``
     - 1,207
     - 860
     - -0.476
     - -0.285
   * - ``coef_out_data[20]``
     - 1,207
     - 887
     - -0.320
     - -0.144
   * - ``coef_out_ready``
     - 1,312
     - 569
     - -0.331
     - +0.077
   * - ``coef_out_valid``
     - 1,170
     - 696
     - +0.533
     - +0.794

Moving the pins alone brings all coefficient-out paths but two within the
budget by the estimate. ``coef_out_data[35]`` and ``[20]`` cannot reach
3.3 ns from their registers' places with the drivers they have now, and
need stronger drivers or buffers on their wires, which the ECO's repair of
the coefficient nets provides. Coefficient-in needs the same repair on the
path from ``coef_in_valid`` to its ready register. No port register needs
to move. The estimate does not replace timing the ECO's own extracted
layout, which its run record gives.
