Antenna data at the block's edge
================================

Release 1.1
-----------

``make antenna-strict REVISION=base`` and ``REVISION=eco``, with
``HANDOFF_BASE_GDS`` and ``HANDOFF_ECO_GDS`` pointed at the final GDS files
of release run 27 (commit f83b5e7), ran the stricter copy of the kit's deck
side by side, each on one core, after that run. Neither found a violation.
Run 27's ``make handoff`` read back both revisions' LEF views with the
antenna check (400 inputs with a gate area, 442 pins with a diffusion area,
none without the area of its direction) and its fault run failed as it
must.

.. list-table:: Strict deck on release 1.1's GDS
   :header-rows: 1

   * - Revision
     - GDS (sha256)
     - Wall time
     - Violations
     - Ratios above the limit
   * - Base
     - b03f964a4c78
     - 43.9 min
     - 0
     - none
   * - ECO
     - 61515d289288
     - 42.9 min
     - 0
     - none

In release 1.1's LEF the inputs without a diode in the block (262 of them)
reach a cumulative ratio of up to 199.4 (``coef_in_data[7]``), and 111 are
above 100, so the integration notes ask the chip to protect them.

Release 1.0's layouts
---------------------

These runs were made on the layouts of run 20, the release run, built from
commit 18d3a70. No layout was rebuilt: the hand-off variables
(``HANDOFF_BASE_ODB``, ``HANDOFF_BASE_DEF``, ``HANDOFF_BASE_NETLIST``,
``HANDOFF_BASE_GDS`` and ``HANDOFF_ECO_RESULTS``) were pointed at that run's
final views. The hand-off runs used commit 2b081ce and the deck runs commit
fd92eca, whose script differs from the current one only in the progress
lines that it prints.

Abstract
^^^^^^^^

A chip that routes to the block's pins counts the block's gates and
diffusion only if the LEF view gives them at the pins. The abstract writer
of the release run already wrote antenna data on every pin whose net is
wired in the block (partial metal and cut areas by layer, diffusion area,
gate area and the block's own cumulative ratios). It wrote nothing on the
four inputs that meet no gate, ``s_axi_araddr[1:0]`` and
``s_axi_awaddr[1:0]``, and nothing checked the data. The read-back check of
``make handoff`` now fails on an input without a gate area or an output
without a diffusion area. On the LEF that the release's abstract script
writes it failed as follows:

::

  FAIL lef_antenna: 396 pins with gate area, 448 with diffusion area, 4 without the area of their
       direction (s_axi_araddr[0] gate, s_axi_araddr[1] gate, s_axi_awaddr[0] gate, s_axi_awaddr[1] gate)

The abstract session now sums the gate and diffusion areas on each pin's net
from the cells' LEF data, holds the written areas to these sums, and adds a
gate area of 0 on the four unconnected inputs. In both revisions the written
areas equalled the sums on all 708 signal pins:

::

  handoff_abstract: antenna areas of 708 of 708 signal pins checked against the cells' LEF data, 0 differing
  handoff_abstract: gate area added on 4 pins (s_axi_araddr[0], s_axi_araddr[1], s_axi_awaddr[0], s_axi_awaddr[1])
  PASS lef_antenna: 400 pins with gate area, 448 with diffusion area, 0 without the area of their direction
  INFO lef_antenna: gate area 0 on 4 inputs that meet no gate inside the block (s_axi_araddr[0], ...)

``make handoff-check-fault``, which ``make handoff`` also runs, removes the
antenna data of ``clk`` from a copy of the base LEF and failed on it, as it
must:

::

  FAIL lef_antenna: 399 pins with gate area, 448 with diffusion area, 1 without the area of their direction (clk gate)
  handoff-check-fault: the check fails a pin without its antenna area, as it must

.. list-table:: Read-back of the LEF, both revisions
   :header-rows: 1

   * - Figure
     - Release run's LEF
     - With the antenna check
   * - Inputs with a gate area
     - 396 of 400
     - 400 of 400 (4 of them 0)
   * - Outputs with a diffusion area
     - 308 of 308
     - 308 of 308
   * - Inputs with a diffusion area (antenna diode inside)
     - 140
     - 140
   * - Read-back checks passed
     - 46 of 46 (no antenna check)
     - 48 of 48

``make handoff`` from an empty ``build/handoff`` took 4.0 minutes for both
revisions and the fault run, with the two deck runs below going on beside it.

Strict antenna deck
^^^^^^^^^^^^^^^^^^^

``make antenna-strict REVISION=base`` and ``REVISION=eco``, with
``HANDOFF_BASE_GDS`` and ``HANDOFF_ECO_GDS`` pointed at run 20's final GDS
files, ran the stricter copy of the kit's deck side by side, each on one
core. Neither found a violation.

.. list-table::
   :header-rows: 1

   * - Revision
     - GDS (sha256)
     - Wall time
     - Peak memory
     - Violations
     - Ratios above the limit
   * - Base
     - 21c5c0fbd6c2
     - 39.5 min
     - 6.7 GB
     - 0
     - none
   * - ECO
     - ecf0f5a79adf
     - 38.0 min
     - 6.7 GB
     - 0
     - none

::

  wall time 39.5 min
  rule               violations
  total                       0
  gates over their limit: 0, 0 of them may stand, 0 break it; 0 violations without a ratio
  antenna_strict: PASS

Most of the time, 27 minutes of each run, goes to the evaluation of every
net's ratio layer by layer, the step that the strict edits change. The deck
counts each layer's
metal against a net's gates only while no diffusion joins the net up to that
layer. On the block alone an input net has no driver, so its whole wiring
is counted, which matches the block's own ratios in the LEF view (at most
196.6 of 200 on an input without a diode, ``err_group[3]``). Before these
runs, the copy was tried on a small layout drawn for the purpose: a gate
under 1,000 um2 of Metal1 with its driver joined only on Metal2 passed the
kit's deck and failed the copy with a ratio of 7,669. That layout is not
kept.

Not checked
-----------

The chip's wiring is not in these layouts, so neither deck sees the nets
across the block's edge. No chip-level antenna check was run with the LEF
view. The writer's partial areas and ratios were compared with the routed
wiring on three pins of the base only.
