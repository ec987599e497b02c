Integration notes
=================

The join engine is delivered as one hard block of 3235.36 x 2156.8 um in IHP
SG13G2, with its signals on Metal1 to Metal5 and its supply grid on Metal5
and TopMetal1. TopMetal2 is the chip's: the block draws nothing on it, and
the chip may route and strap across the whole block there. The block ships in
two revisions, base and ECO, which differ only in the coefficient-out pins and
in the two coefficient budgets. Each revision has its own views and its own
sign-off. The ports and registers are specified in Join engine interface, and
the design in Join engine specification.

Pins
----

Every port is registered at the boundary. Pins on the west and east edges
are on the horizontal layers (Metal3, Metal5), and pins on the south and
north edges on the vertical layers (Metal2, Metal4). The LEF view gives every
position. Coordinates below are from the die's south-west corner.

.. list-table::
   :header-rows: 1

   * - Interface
     - Ports
     - Pins
     - Side and position
   * - Clocks, resets and test
     - ``clk``, ``rst_n``, ``s_axi_aresetn``, ``scan_en``, ``test_mode``,
       ``scan_in[7:0]``, ``scan_out[7:0]``
     - 21
     - West; ``clk`` near the middle of the edge (y = 1078.35 um), the
       others spread along the edge
   * - Error ingest
     - ``err_*``
     - 64
     - West, y from 438.69 to 720.09 um
   * - AXI4-Lite
     - ``s_axi_*``, ``s_axi_phase`` included
     - 108
     - West, y from 8.61 to 299.25 um
   * - Coefficient-in
     - ``coef_in_data[255:0]``, ``coef_in_ready``, ``coef_in_valid``
     - 258
     - South, under the spine, x from 1809.84 to 2056.56 um at a pitch of
       0.96 um
   * - Coefficient-out, base
     - ``coef_out_data[255:0]``, ``coef_out_ready``, ``coef_out_valid``
     - 258
     - East, y from 1935.57 to 2151.45 um at a pitch of 0.84 um, inside the
       northernmost 250 um
   * - Coefficient-out, ECO
     - The same
     - 258
     - North, on Metal2, x from 1364.40 to 1611.12 um at a pitch of 0.96 um,
       in the same order (``data[0]`` at the west end)

Each coefficient bus runs in one order: ``data[0]`` to ``data[255]``, then
``ready`` and ``valid``. Coefficient-in runs from west to east, and the base
coefficient-out from south to north on the east edge and from west to east
on the north edge. The LEF view gives every position; the figures above are
read from the routed layouts of both revisions in the release run of
release 2.0 (run 39). The error ingest, AXI4-Lite and test pins moved
along the west edge from release 1.2, and the base coefficient-out pins
follow the lower die top.

Port timing
-----------

The chip's logic must meet the outside part of every budget, counted from the
mean arrival of ``clk`` at the block's registers, which the Liberty view
carries. Each input is assumed to be driven by sg13g2_buf_4 or stronger, and
each output to see at most 20 fF. Every minimum delay is 0, so an input must
not change before the ``clk`` edge at the block's registers. The
coefficient-in data need more at the fast corner, and so do the scan inputs
in scan shift (section Hand-off views).

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Outside budget, base (ns)
     - Outside budget, ECO (ns)
   * - ``err_*``
     - ``clk``
     - 2.2
     - 2.2
   * - ``coef_in_*``
     - ``clk``
     - 2.5
     - 3.1
   * - ``coef_out_*``
     - ``clk``
     - 2.5
     - 3.3
   * - ``s_axi_*`` except ``s_axi_phase``
     - Chip's AXI clock (12.58 ns)
     - 5.0
     - 5.0
   * - ``s_axi_phase``
     - ``clk``
     - 5.0
     - 5.0
   * - ``scan_in*``, ``scan_out*``
     - ``clk``
     - 25% of the period
     - 25% of the period

In scan shift every port gets 25% of the 40 ns period outside the block.

AXI clock and phase
-------------------

The block does not divide the core clock. It makes its AXI clock by gating
``clk`` with the chip's phase, so its AXI edges coincide with the chip's.
``s_axi_phase`` goes straight into a register at the block's pin, which no
reset touches, and that register enables the AXI clock gate. The chip's AXI
clock divider must drive ``s_axi_phase`` as follows:

- It is high during the ``clk`` cycle that begins with a rising edge of the
  chip's AXI clock, and low during the other cycle.
- It comes straight from a flop on ``clk`` at the top, with no logic after
  the flop. Place that flop near the pin, which is on the west edge at
  y = 953.61 um. Its clock-to-output delay and the wire to the pin must fit
  in the 5.0 ns budget less any lateness of the flop's clock against the
  mean arrival of ``clk`` at the block's registers. The minimum is 0, as for
  every other input, so the phase must not change before the ``clk`` edge at
  the block's registers.
- It keeps running whenever ``clk`` runs, through a reset of either domain
  of the block. Never reset the divider or its flop with ``rst_n`` or
  ``s_axi_aresetn``. The register file's reset needs AXI edges to take
  effect, and a core reset must leave the AXI clock running.

The budget leaves 6.29 - 5.0 - 0.19 = 1.1 ns inside the block, for the wire
to the phase register and its setup, so the block cannot absorb a late
phase. A phase that misses the setup point of the edge that should take it
is low again by the next edge, so the register never takes it, the AXI clock
gate stays closed and the register file gets no clock.
With an arrival near the setup point the register, which has no
synchronizer, can go metastable or take the phase only in some cycles, and
AXI edges are then dropped at random. Either way AXI transfers stall or are
lost.

The first AXI edge seen by the block comes two ``clk`` edges after the first
cycle in which ``s_axi_phase`` is high, so start no AXI transfer before it.
The Liberty view times the AXI ports against ``clk``, since the AXI clock is
made inside the block. Time the paths between the chip's AXI master and
these ports as two-cycle paths of ``clk`` (multicycle 2 for setup and 1 for
hold), because the block samples and drives them only on the chip's AXI
edges. ``s_axi_phase`` is the exception, an ordinary one-cycle path of
``clk``.

Resets
------

Both resets are active low and may be asserted and released asynchronously.
Each is synchronized inside the block on its own domain's clock, for
assertion as well as release.

.. list-table::
   :header-rows: 1

   * - Reset
     - Domain
     - Hold asserted for
     - What the chip sees
   * - ``rst_n``
     - Core, on ``clk``
     - At least 4 ``clk`` edges, with ``clk`` running
     - The load, acquisition and any join are lost. The register file goes
       on answering, and a write to CONTROL gets SLVERR until the core is
       out of reset.
   * - ``s_axi_aresetn``
     - Register file, on the AXI clock
     - At least 4 AXI edges, with ``clk`` and ``s_axi_phase`` running
     - Registers return to their reset values and an outstanding response
       is lost, so reset the AXI master with it. A join in progress goes on.

The edge counts and the full effect of each reset are in Join engine
interface, section Resets. While a domain is in reset, no port behind it
accepts or offers a transfer. With ``test_mode`` at 1 both synchronizers are
bypassed and the resets act at once, so the tester must change them only
while the clock is stopped.

Test
----

Hold ``scan_en`` and ``test_mode`` at 0 in functional operation. For scan
shift, set both to 1 and clock ``clk`` at up to 25 MHz. The eight chains run
from ``scan_in[n]`` to ``scan_out[n]``. With ``test_mode`` at 1 every clock
gate is open and the register file runs on ``clk``.

Power
-----

The block's supply pins are its TopMetal1 straps, VDD and VSS, 6 um wide,
which run north to south over the whole height of the core, macro rows
included. They come in pairs 10 um apart, so each net has a strap every
75.6 um, and a few short straps stand beside macro rows. The chip must
strap TopMetal2 east to west across the block, in VDD and VSS pairs at a
pitch of 200 um, with the pair centres at y = 178.4 + 200k um (k = 0 to 9),
symmetric about the die's centre line, VDD 5 um below and VSS 5 um above
each centre. Each strap must have a via array at every crossing with a
TopMetal1 pin of its net. The drop check feeds each net at exactly these
crossings (425 for VDD and 426 for VSS in the base revision of release
2.0).

The block's static drop limit is 3% per rail, and its drop check feeds each
net only at those crossings. The drop in the chip's grid above them is the
chip's share. The block uses 0.181% (2.18 mV of 1.2 V) at the workload's
62.1 mW in the base revision (run 39, the release run of release 2.0), and
0.183% in the ECO revision, so about 2.8% of the
3% is left to the chip's grid above the crossings if the chip holds the
whole path to the same 3%.

The block draws 62.1 mW on the sign-off workload (one load, acquisition and
join of two lines, and one unload, 456 us at the typical corner) and
14.9 mW at idle, with both clocks running, the engine configured, no join in
progress and STATUS polled once a microsecond (base revision, run 39).
Release 1.2 drew 59.7 mW and 12.3 mW, and release 1.1 106.0 mW and 53.0 mW;
release 2.0's spare flops take their clock in every cycle. A line joins seldom, so the idle
figure sets the unit's average draw. Idle power is measured by sign-off's
power check on the idle bench alone (``make idle-power``). A wider pitch, or a shift of the straps, needs a new drop check
before the block can be used.

Keep-outs
---------

Place nothing of the chip inside the block's outline below TopMetal2. The
LEF view obstructs Metal1 to TopMetal1 over the whole block, and the
TopMetal1 obstruction also covers the supply pins, which the chip reaches
only from TopMetal2 through the via arrays above. Keep the chip's signal
wiring on TopMetal2 clear of the strap pairs above, or route it between
them. Give the block's pins the ordinary spacing of their layers, since they
sit on the die edge. No halo beyond that is needed.

Clocks
------

``clk`` is the only clock input, 158.976 MHz (6.29 ns) in functional mode and
25 MHz in scan shift. The block's tree reaches its registers on average
1.00 ns (fast corner), 1.45 ns (typical) and 2.23 ns (slow corner) after the
pin, with a skew of 0.28 ns at the slow corner (sign-off's clocks check on
the base of release 2.0, run 39). The Liberty views carry this insertion
delay, so balance the chip's tree to it. Release 1.2 reached its registers at
2.35 ns, release 1.1 at 2.22 ns and release 1.0 at 3.45 ns (slow corner), so a
chip balanced to their views must be balanced again. Since release 1.2, 79 clock gates below the lanes'
and correlators' own stop the registers that hold their value, so the
block's supply current follows its activity more closely than before
(section Power). The AXI clock is
made inside the block (section AXI clock and phase), and there are no
asynchronous clocks.

ECO
---

The top level is moving the precoder above the block, so the ECO revision
moves coefficient-out to the west half of the north edge (see section Pins)
and tightens the coefficient budgets to 3.1 ns for coefficient-in and 3.3 ns
for coefficient-out. Everything else stays as in the base revision: the
outline, the macros, the power grid and its pins, the clock tree and every
other pin. You can therefore plan the chip around either revision until the
bump map is approved, and take the matching views.

Spare cells
-----------

The base layout holds 133 groups of spare cells (release 2.0) for a fix in the metal
layers after tape-out, and the ECO revision keeps them. Join engine
specification, section Spare cells, gives the cells of a group and where
the groups stand. Every spare instance is named
``spare_AREA_INDEX_FUNCTION``, for example
``spare_band2_spine_5_nand1``, so you can find them all by the prefix
``spare_`` in the DEF, the netlist or the timing views.

.. list-table::
   :header-rows: 1

   * - Part of the name
     - Values
   * - ``AREA``
     - ``bandB_channel_west``, ``bandB_channel_east``, ``bandB_west_strip``,
       ``bandB_spine`` (B from 0 at the south to 3), ``coefficient_in``,
       ``coefficient_out``
   * - ``INDEX``
     - The group's number in its area, from 0, row by row from the south and
       west to east in a row
   * - ``FUNCTION``
     - ``nand0``, ``nand1``, ``nor0``, ``nor1``, ``inv0``, ``inv1``, ``buf0``,
       ``aoi21``, ``aoi22``, ``mux0``, ``flop``; the ties ``tie_high``,
       ``tie_low0`` and ``tie_low1``

The ties drive the nets ``spare_AREA_INDEX_high``, ``_low0`` and ``_low1``.
The spare flop's output net, ``spare_AREA_INDEX_flop_scan_q``, is part of a
scan chain, so keep its scan input, scan enable and clock as they are when
you use it. You may add loads to its output and move its ``D`` to the logic.
``make spare-list`` writes every spare with its type, status and place
(lower-left corner in um) to ``build/spares/spare_list.txt``, from the base's
final DEF or from the DEF that ``SPARE_DEF`` names.

To use a spare, clear the do-not-touch mark of the cell and of the tie net
that you take its input from, reconnect the pins and mark them again, then
take the wires off every touched net and route those nets again in an
incremental global route and a detailed route. No cell is added or moved, so
only the metal and via masks change. The run record Spare cell trial shows
one such change, and ``make spare-trial`` repeats it on the routed base. It
is not part of ``make signoff`` or ``make eco``, and its layout is never
shipped.

The ECO revision leaves every spare in place and unchanged. The spares are
fixed, so its legalization never moves them, and its repair works only on
the cones of the coefficient ports, which no spare is part of, and marks
every other cell do-not-touch while it runs. On the base of run 37 the ECO's
final DEF has the same 1,946 spare cells as the base, each with the same
type, place and orientation and the same net on each of its 4,170 pins. In release 2.0 (run 39) the ECO's final DEF places the same
1,862 spare cells as the base, each with the same type, place and
orientation (their pins' nets were not compared in that run).

Metal revision
--------------

Release 2.1 is a metal revision of both release 2.0 layouts: the base and
the ECO revision each have one, with the base masks of release 2.0 (Join
engine interface and specification, sections Metal revision). It adds the
read-only register SATURATION_COUNT at 0x044. ID keeps version 0x01, so
software tells release 2.1 from 2.0 by the response to a read of 0x044:
OKAY in 2.1, SLVERR in 2.0. The ports, pins, outline, macros, power grid,
clock tree and every cell stand as in release 2.0. The LEF of each metal
revision holds the same lines as release 2.0's of the same revision; only
the order of its two supply pins differs, because the metal revision's
database is read back from its DEF. The timing views and SPEF come from the
metal revisions' own layouts, whose read data paths miss at the slow corner
(section Metal revision of the specification).

.. list-table:: Masks to make again
   :header-rows: 1

   * - Revision
     - Masks
     - Held
   * - Base, metal revision
     - Metal1 to Metal5, Via1 to Via4
     - every base layer, TopVia1, TopMetal1
   * - ECO, metal revision
     - Metal1 to Metal5, Via1 to Via4
     - every base layer, TopVia1, TopMetal1

Metal5 and Via4 are made again because the lanes' saturation events, which
the change must read, run only on nets that reach Metal5. The change uses
209 of the 1,463 spare gates and flops in 56 groups, mostly in the spine of
bands 0 to 2 and in the west channels and west strips of bands 0 to 2. Every
region keeps at least a third of each spare type, and 1,254 spares are left:
all of band 3's, of the east channels and of the coefficient regions, and
most of the rest. The west strip's groups of bands 0 and 1, beside the
register file, have little left. ``make metal-checks-base`` (and ``-eco``)
lists the spares used and left by region and type.

Hand-off views
--------------

``make handoff`` builds every view of both revisions from the routed
databases into ``build/handoff/base`` and ``build/handoff/eco``
(``make handoff-base`` and ``make handoff-eco`` build one). Each timing model
is written in a session that loads only its own corner, from an SDC without
the driving-cell lines, with that corner's extracted parasitics. The target
then reads every view back and fails if one is missing or unreadable: the GDS
into KLayout, the LEF and both Liberty models into the timer, where their
pins must agree, and the netlists linked against the cell, SRAM and block
views. Each model session also times the block with sharp edges at its
inputs and the minimum input delays of the next section, and fails if hold
is missed. A session for each corner does the same in scan shift, with the
scan inputs' minimum delay. Take the views of the revision that matches the
chip's floorplan: base with the precoder east of the block, ECO with it
above.

.. list-table::
   :header-rows: 1

   * - View
     - Content
   * - GDS
     - The full layout, with the cell and SRAM layouts merged in, and nothing
       on TopMetal2
   * - LEF
     - Abstract with the outline, the pins, the TopMetal1 supply pins and the
       obstructions on Metal1 to Metal5
   * - Liberty
     - Timing model of the block for the slow corner (1.08 V, 125 C) and the
       fast corner (1.32 V, -40 C), one file each
   * - Netlist
     - The routed Verilog netlist, with the 24 macros as instances
   * - SPEF
     - Parasitics at maximum RC (slow) and minimum RC (fast)
   * - SDC
     - Constraints of the functional and shift modes, with the budgets of the
       revision

Hold at the coefficient-in data pins
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

At the fast corner, ``coef_in_data[255:0]`` must not change at the pins
until 0.010 ns after the mean arrival of ``clk`` at the block's registers,
even with the sharpest edge that the chip drives. Every other input keeps
the minimum delay of 0.

The coefficient-in input registers (``u_coefficient_in.port_data``) are
clocked about 0.12 ns after the mean arrival at the fast corner, and the pin
nets carry up to 0.15 pF of wire to the input buffers. On
``coef_in_data[233]`` the fast Liberty view's hold arc (``hold_rising`` on
``clk``) is 0.937 ns for a falling data edge with sharp edges on both pins.
That is the register's clock latency of 1.150 ns, plus its hold time of
-0.100 ns, less the 0.113 ns from the pin to its D input. Sign-off meets
hold on these pins because its constraints drive every input from
``sg13g2_buf_4``. That driver takes 0.033 ns into the pin's load, and its
slower edge adds 0.024 ns in the wire and the input buffer. Without a
driver, five of the base's data pins miss hold, so a chip that drives them
with a stronger cell, or from a short wire, needs the delay above.

.. list-table:: Fast-corner hold on ``coef_in_data[233]`` (ns)
   :header-rows: 1

   * - Input at the pin
     - Base
     - ECO
   * - ``sg13g2_buf_4``, minimum delay 0 (sign-off)
     - +0.048
     - +0.048
   * - Sharp edge, minimum delay 0
     - -0.007
     - -0.008
   * - Sharp edge, minimum delay 0.010
     - +0.003
     - +0.002

The fast Liberty view carries these arcs, so a chip that times hold against
the view finds the requirement itself. The minimum delay is for budgeting the
port before the chip's timing is run. The figures are from release 1.2's
layouts, by sign-off's fast corner and by the model sessions of
``make handoff``. Release 1.1 did not need the delay, because its
coefficient-in registers were clocked at the mean arrival. On release 2.0's
layouts the coefficient-in data meet hold at the fast corner by 0.050 ns
with a sharp edge and no delay (``coef_in_data[132]``, both revisions), so
there the delay only keeps the budget of release 1.2.

Hold at the scan inputs in scan shift
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

In scan shift at the fast corner, ``scan_in[7:0]`` must not change at the
pins until 0.050 ns after the mean arrival of ``clk`` at the block's
registers, even with the sharpest edge that the chip drives. This leaves
0.053 ns of hold margin on ``scan_in[0]`` in the base revision and 0.052 ns
in the ECO revision, the least of the eight inputs. At the slow corner the
scan inputs meet hold by 0.073 ns or more without the delay.

Each scan input goes through one ``sg13g2_buf_2``, placed beside the first
flop of its chain, into that flop's scan data input. The first flop of
chain 0 is in lane 1's reciprocal, at the west edge 854 um above the die's
south edge, and ``scan_in[0]`` is at the south end of that edge, so the pin
reaches its buffer over 847 um of Metal4. At the fast corner that wire and
the buffer take only 0.057 ns from a sharp edge at the pin, and the flop is
clocked at about the mean arrival. With no delay, hold is then met by only
0.003 ns (0.002 ns in the ECO revision). With the ``sg13g2_buf_4`` that the
block's constraints assume at every input, the path is 0.044 ns slower and
hold is met by 0.045 ns (0.044 ns in the ECO revision).

.. list-table:: Fast-corner hold on ``scan_in[0]`` in scan shift (ns)
   :header-rows: 1

   * - Input at the pin
     - Base
     - ECO
   * - ``sg13g2_buf_4``, minimum delay 0
     - +0.045
     - +0.044
   * - Sharp edge, minimum delay 0
     - +0.003
     - +0.002
   * - Sharp edge, minimum delay 0.050
     - +0.053
     - +0.052

No Liberty view covers scan shift, so budget this delay in the chip's own
timing of the shift mode.

The SDC of each mode sources the sign-off command's helper for the mean
clock arrival (``at_mean_arrival``), so a timer that reads it needs that
file. The Liberty models cover the functional mode only, with ``scan_en``
and ``test_mode`` at 0. They carry no timing arcs on ``scan_in[7:0]``,
because with ``scan_en`` at 0 no flop takes its scan data. The kit's scan
flops check their scan data against the clock whatever their scan enable
is, so a timer that reads the functional SDC still times the scan inputs.
Not checked on the views: DRC and LVS of the GDS
outside the block's own sign-off, the GDS against the LEF, the LEF's antenna
data beyond its gate and diffusion areas (section Antennas), and timing of
the models at the typical corner, which is not written.

Antennas
--------

The LEF view gives every signal pin the antenna data of the block's side of
its net, so that the chip's antenna repair and check can count the block's
gates, diffusion and wiring on every net that reaches a pin. Every input
has a gate area and every output a diffusion area, each the sum of the
cells' LEF values over the pin's net inside the block. The read-back in
``make handoff`` fails on a signal pin without the area of its direction.

.. list-table:: Antenna data at the pins (base revision)
   :header-rows: 1

   * - Pins
     - Count
     - Data at the pin
   * - Inputs with no diode inside the block
     - 256
     - ``ANTENNAGATEAREA`` of the input cell, 0.1807 um2 on most (a
       ``sg13g2_buf_1``) and up to 1.9344 um2
   * - Inputs with a diode inside the block
     - 140
     - ``ANTENNAGATEAREA``, and ``ANTENNADIFFAREA`` 2.0154 um2 of the
       ``sg13g2_antennanp``
   * - ``s_axi_araddr[1:0]``, ``s_axi_awaddr[1:0]``
     - 4
     - ``ANTENNAGATEAREA 0``, because these inputs meet no gate in the block
   * - Outputs
     - 308
     - ``ANTENNADIFFAREA`` of the output driver, 0.7068 to 0.7086 um2

Every pin that is wired in the block also has the partial metal, side and
cut areas of that wiring by layer (``ANTENNAPARTIALMETALAREA``,
``ANTENNAPARTIALMETALSIDEAREA``, ``ANTENNAPARTIALCUTAREA``) and, under
``ANTENNAMODEL OXIDE1``, the cumulative ratios that the block's wiring
reaches (``ANTENNAMAXAREACAR``, ``ANTENNAMAXSIDEAREACAR``,
``ANTENNAMAXCUTCAR``). Each gate and diffusion area is given on the layer at
which the block's wiring first joins it to the pin. That is a layer above
the pin's own on 338 of the 400 inputs, mostly Metal5, and on 118 of the 308
outputs (208 in the ECO revision, whose north pins are on Metal2).

At these pins the chip must do the following:

- Read the LEF view with its antenna data into the antenna repair and the
  antenna check, and count the block's gate, diffusion and partial areas on
  each net. A check that ignores a block's pin data sees no gate at the
  inputs and passes nets that break in the GDS.
- Check against the kit's antenna rules (section 7.1, Antenna Rules, of
  the kit's layout rules: a cumulative metal ratio of 200 and a cumulative
  via ratio of 20 without a diode), with the kit's technology LEF for the
  router and the kit's KLayout antenna deck on the merged GDS.
- Protect every input that has no diode in the block. Its own wiring
  already reaches a cumulative ratio of up to 199.4 (``coef_in_data[7]``,
  and above 100 on 111 of the 262 such inputs, in both revisions of
  release 1.1). At 0.1807 um2 of gate this leaves about 0.1 um2 of the
  chip's metal, well under a micron of wire, before the chip's driver joins
  the net. Place an ``sg13g2_antennanp`` beside each such pin
  and join it on the pin's layer, or have the driver join the net on the
  pin's layer or below. Where neither is possible, break the long wire with
  a jump to a higher layer next to the pin, so that it joins the pin only
  once the driver has joined it.
- Count the block's output drivers only from the layer that the LEF gives.
  Below that layer the chip's gates on a net from the block see the chip's
  metal and the block's partial areas without any diffusion, and long nets
  need a diode beside the chip's gates.
- Run the stricter copy of the kit's deck on the chip's GDS as well.
  The kit's deck counts a driver that only a higher metal joins, so it
  passes the nets described above. ``make antenna-strict`` writes
  that copy and runs it on one revision's GDS (``REVISION=base`` or
  ``eco``). It takes about 40 minutes on one core and 7 GB.

The stricter deck found no violation in either revision's GDS of release
1.1 (run 27's layouts) or of release 1.0 (run 20's), as the run record
Antenna data at the block's edge gives. Neither that deck nor the survey of
the inputs' ratios was run again on release 1.2's layouts, whose LEF antenna
data ``make handoff`` checked in its release run. Not checked: the nets across
the block's edge, because no chip layout exists here, and any chip-level
antenna check with the LEF view. The partial areas and ratios that the
abstract writer gives were compared with the routed wiring on three pins of
the base only.
