Metal revision
==============

Release 2.1 adds SATURATION_COUNT to both routed databases of release 2.0
with spare cells and wires alone (specification, section Metal revision).
This record gives the runs that built the change on the base, in the order
they decided it, and the figures of the two metal revisions as they stand.
Every run started from release 2.0's base DEF, which the unchanged flow
rebuilt byte for byte on this machine (sha256 46e2fa8f...; the ECO revision's
efc986f5...), and ran the assignment, the rewiring and the routing at four
threads. Runs 40 to 43 ran from the working tree while the scripts took
shape, between commits 28b1b2c and 8c3aa79, run 44 from commit 8c3aa79 and
run 45 from commit efb83d0, which carries the fixes of the second review.
Runs 48 and 49 ran from the working tree that became commit 2e76c68, which
rebuilds run 49's layouts byte for byte. The slack is the flow's, from
its own extraction in the functional constraints at the slow corner, unless
sign-off is named.

Runs
----

.. list-table:: Attempts on the base
   :header-rows: 1
   :widths: 6 44 14 36

   * - Run
     - Change
     - Setup (ns)
     - What limited it
   * - 40
     - Patch mapped for area (a ripple adder), each cell on the nearest free
       spare of its type, changed nets routed by the router's ECO mode
     - -24.703
     - 15 gates from a lane's event through the carry into the count, spread
       over two channel rows; nets of 0.28 to 0.34 pF took 3 to 4.6 ns a gate
   * - 41
     - Patch mapped again alone at 1.6 ns (nine gates in the carry), the
       count in the spine, a seeded annealing on squared net lengths
     - -0.597 (count -0.17, read data -0.60)
     - the router moved 31 neighbouring nets despite do-not-touch marks
   * - 42
     - Every other net held as special wiring: no route (DRT-0073, spare
       outputs with no access point); neighbours released around the cells:
       a released net's own pin then had none. Clock and upper-layer nets
       held, the others movable below Metal5: routed clean, 16 neighbours
       moved; a registered pending update and clear
     - -1.511
     - the count's carry from its own bits (7 gates of about 1 ns each at the
       slow corner) and the read data through far or-gates
   * - 43
     - The count takes updates every second cycle, with two-cycle paths
       into it and an assertion of the condition
     - -3.058, then -1.729
     - the taking cycle's fan-out of 13 across the spine, then the core
       reset's logic and the read select spread over two channel rows
   * - 44
     - A copy of the taking cycle beside the records, the read override as
       an or-gate, the west strip's single groups open to the patch, the
       core reset's mask moved beside the count; taps kept off nets with
       Metal5 wiring, then not
     - -0.797 (sign-off -0.799)
     - the lanes' event exists only on nets that reach Metal5, and keeping
       off them moved the taps of ``update_start`` (-2.420); read data paths
   * - 45
     - Second review: the count shows 0 from the cycle after START until it
       is cleared, a bit's path from itself keeps one cycle, the report
       window is asserted around the close
     - base -0.587, ECO -0.700
     - four read data bits, below
   * - 48
     - The ten read data bits set through their own scan multiplexers
       (scan enable ``scan_en`` or the bit's set term, scan data the chain or
       1), so that ``D`` keeps release 2.0's next state; built with
       ``METAL_SCAN_SET``
     - -5.253, then -3.439 (read data ``D`` +2.4 to +2.9)
     - the set terms' path from the core reset stages, 1.4 mm east, through
       eight gates, with the per-bit gates 600 um north of the registers
       because the 20 scan data gates shared the few spares beside them,
       and the scan enable's 0.51 ns setup
   * - 49
     - The override in front of ``D`` again. Nets weighted by depth against
       their budget (a path into the count counts half, a bit's path from
       itself in full), a second annealing on estimated arrival times,
       inverter pairs where no buffer is left, a spare's net measured from
       the spare, each far load on its nearest stage
     - base -0.149, ECO -0.173 (then -1.069 before the bits' own paths
       were weighted in full)
     - two read data bits, below

From run 42 on, the routing held the clock nets and every net with wire on
Metal5 or above as special wiring. The other nets could be moved below
Metal5, and the splice took the 13 to 17 that the router moved. No clock net
and no supply net changed in any of them.

Run 48: read data through the scan multiplexers
-----------------------------------------------

Runs 40 to 45 put the override's or-gate in front of each read data
register's ``D``, so the released next state of each bit left its register,
reached a spare 200 to 1,000 um away and came back. Run 48 tried to keep
``D`` as release 2.0 built it. The override only sets bits over a next state
of 0, so each of the ten registers can take it through its own scan
multiplexer: scan enable ``scan_en`` or the bit's set term, scan data the
chain where ``scan_en`` is 1 and 1 otherwise. The derivation checked the
split on every build with a copy of the logic at a next state of 1, which
synthesis had to reduce to the constant 1 (``make metal-base
METAL_SCAN_SET='u_register_file\.s_axi_rdata\[[0-9]+\]'``).

``D`` then met with +2.4 to +2.9 ns, but the scan enables missed by 2.1 to
5.3 ns:

.. code-block:: text

   u_core_reset.stage[3]/Q (1455, 771)     0.430  sdfrbpq_2
   spare_band1_channel_west_5_nand1/Y      1.240  0.132 pF of wire
   spare_band0_channel_west_5_nor0/Y       1.301  fanout 4
   spare_band0_channel_west_6_buf0/X       1.102  0.338 pF
   spare_band1_channel_west_3_aoi21/Y      1.499
   u_register_file.s_axi_rdata[3]/SCE     19.253  arrival, required 14.000
                                          -5.253  slack

The set terms carry the core reset mask, whose stages stand 1.4 mm east of
the registers, through eight gates. The 20 scan data gates took spares
beside the registers, so the set terms' last gates stood 600 um north in
band 1, and the scan enable's setup time is 0.51 ns. Weighting the nets by
their budgets and a second annealing on estimated arrivals brought it to
-3.439 ns, and the form was given up.

Run 49: the override in front of D, placed by budget
----------------------------------------------------

Run 49 went back to the or-gate in front of ``D`` and changed how the
assignment places and repeats the patch:

- Each net's weight counts the gates of the deepest path through it against
  that path's budget: a path into the count counts half, because it has two
  cycles, and a count bit's path from itself counts in full. Before, the
  count's 16-gate adder outweighed the read data paths of one cycle.
- A second annealing of 20,000 steps trades wire for the endpoints'
  arrival times, from a load model of the spare cells at the slow corner.
- Where no spare buffer is left within 250 um, the two inverters of one
  group repeat a long net. A spare's own net is measured from the spare,
  since the count flop that broke the slew and load limits in run 45 had
  been measured from its nearest old pin, and each far load takes the
  repeater stage nearest to it.

The first build weighted a count bit's path from itself as a two-cycle path,
and ``count_4`` missed by 1.069 ns through a repeater that fed a nearby gate
from the far end of its wire. With those paths weighted in full, both
revisions came to about -0.15 ns. A trial that gave the second annealing
each bit's released next state from release 2.0's own timing (about +2.75 ns
at every read data register) read -0.717 ns, and one that held the last two
gates of ``s_axi_rdata[4]`` and ``[8]`` within 400 um of their registers read
-0.411 ns, because the bits pushed out took the far gates. Both were
dropped.

.. list-table:: Worst setup at the slow corner (ns)
   :header-rows: 1

   * - Endpoint
     - Run 45 base
     - Run 49 base
     - Run 45 ECO
     - Run 49 ECO
   * - ``s_axi_rdata[0]``
     - -0.587
     - +0.365
     - -0.700
     - +0.691
   * - ``s_axi_rdata[4]``
     - -0.560
     - -0.114
     - -0.629
     - -0.128
   * - ``s_axi_rdata[8]``
     - +0.463
     - -0.149
     - +0.475
     - -0.173
   * - worst count bit
     - +0.155 (``count_8``)
     - +0.027 (``count_4``)
     - -0.073 (``count_8``)
     - +0.003 (``count_4``)
   * - ``start_seen``
     - +2.447
     - -0.003
     - +2.583
     - +0.081
   * - Electrical (sign-off)
     - 7 slew pins, 1 load pin
     - 0 pins over
     - 7 slew pins, 1 load pin
     - 0 pins over

The two bits that still miss are limited as before by the spares around the
register file. ``s_axi_rdata[8]``'s next state leaves release 2.0's nand3_1,
which was sized for the register beside it, and drives 0.115 pF of wire to
the a21oi of band 0's fifth channel group, 1.32 ns. No spare buffer stands
within 250 um of that gate to repeat it. ``s_axi_rdata[4]``'s last two gates
stand in band 1's first channel group, 600 um north of the register, because
band 0's groups within 1 mm hold nine a21oi for ten bits and the core reset
mask. The misses stand in the pending list of both metal revisions.

Paths of the patch
------------------

``make metal-paths-base`` and ``-eco`` give the worst setup slack at the
slow corner and hold slack at the fast corner at every endpoint of the
patch, by the flow's timer. The report fails unless it reaches its last
endpoint. The count bits' paths from the other bits have two cycles, a
bit's path from itself one. Every endpoint of the base's metal revision, in
ns (run 49):

.. code-block:: text

   endpoint                               register           setup    hold
   spare_band2_spine_4_flop/D             count_5             +0.968  +0.391
   spare_band1_spine_1_flop/D             count_clear         +1.834  +0.369
   spare_band1_spine_0_flop/D             start_seen          -0.003  +0.773
   spare_band1_spine_5_flop/D             take                +3.022  +0.830
   spare_band0_spine_4_flop/D             count_2             +0.966  +0.554
   spare_band0_spine_6_flop/D             pending_0           +1.865  +0.492
   spare_band0_spine_7_flop/D             pending_1           +1.860  +0.372
   spare_band0_spine_0_flop/D             count_0             +0.732  +0.313
   spare_band0_spine_3_flop/D             count_1             +0.986  +0.285
   spare_band2_spine_1_flop/D             count_4             +0.027  +0.763
   spare_band0_spine_2_flop/D             count_3             +1.072  +0.415
   spare_band1_channel_west_10_flop/D     saturated_0         +1.580  +0.450
   spare_band1_channel_west_9_flop/D      counted_0           +1.642  +0.535
   spare_band2_channel_west_6_flop/D      saturated_1         +1.566  +0.662
   spare_band2_channel_west_8_flop/D      counted_1           +2.128  +0.558
   spare_band1_channel_west_12_flop/D     record_take         +4.560  +0.395
   spare_band1_spine_3_flop/D             count_8             +0.612  +0.444
   spare_band2_spine_2_flop/D             count_7             +1.996  +0.473
   spare_band1_spine_4_flop/D             count_6             +1.775  +0.641
   spare_band1_spine_8_flop/D             count_9             +1.896  +0.380
   u_register_file.s_axi_rdata[0]/D       s_axi_rdata[0]      +0.365  +0.673
   u_register_file.s_axi_rdata[1]/D       s_axi_rdata[1]      +1.124  +0.541
   u_register_file.s_axi_rdata[2]/D       s_axi_rdata[2]      +0.426  +0.718
   u_register_file.s_axi_rdata[3]/D       s_axi_rdata[3]      +0.829  +0.771
   u_register_file.s_axi_rdata[4]/D       s_axi_rdata[4]      -0.114  +0.719
   u_register_file.s_axi_rdata[5]/D       s_axi_rdata[5]      +0.605  +0.583
   u_register_file.s_axi_rdata[6]/D       s_axi_rdata[6]      +1.345  +0.360
   u_register_file.s_axi_rdata[7]/D       s_axi_rdata[7]      +0.467  +0.385
   u_register_file.s_axi_rdata[8]/D       s_axi_rdata[8]      -0.149  +0.705
   u_register_file.s_axi_rdata[9]/D       s_axi_rdata[9]      +0.149  +0.579
   u_register_file.s_axi_rresp[1]/D       s_axi_rresp[1]      +7.257  +0.565

And of the ECO revision's:

.. code-block:: text

   endpoint                               register           setup    hold
   spare_band2_spine_4_flop/D             count_5             +1.134  +0.391
   spare_band1_spine_1_flop/D             count_clear         +1.874  +0.370
   spare_band1_spine_0_flop/D             start_seen          +0.081  +0.767
   spare_band1_spine_5_flop/D             take                +3.035  +0.827
   spare_band0_spine_4_flop/D             count_2             +0.985  +0.556
   spare_band0_spine_6_flop/D             pending_0           +1.739  +0.497
   spare_band0_spine_7_flop/D             pending_1           +1.933  +0.374
   spare_band0_spine_0_flop/D             count_0             +0.969  +0.310
   spare_band0_spine_3_flop/D             count_1             +1.071  +0.286
   spare_band2_spine_1_flop/D             count_4             +0.003  +0.795
   spare_band0_spine_2_flop/D             count_3             +1.006  +0.415
   spare_band1_channel_west_10_flop/D     saturated_0         +1.512  +0.482
   spare_band1_channel_west_9_flop/D      counted_0           +1.644  +0.523
   spare_band2_channel_west_6_flop/D      saturated_1         +1.639  +0.651
   spare_band2_channel_west_8_flop/D      counted_1           +2.170  +0.556
   spare_band1_channel_west_12_flop/D     record_take         +4.621  +0.381
   spare_band1_spine_3_flop/D             count_8             +0.554  +0.444
   spare_band2_spine_2_flop/D             count_7             +2.055  +0.488
   spare_band1_spine_4_flop/D             count_6             +1.701  +0.658
   spare_band1_spine_8_flop/D             count_9             +1.968  +0.380
   u_register_file.s_axi_rdata[0]/D       s_axi_rdata[0]      +0.691  +0.670
   u_register_file.s_axi_rdata[1]/D       s_axi_rdata[1]      +1.090  +0.546
   u_register_file.s_axi_rdata[2]/D       s_axi_rdata[2]      +0.253  +0.738
   u_register_file.s_axi_rdata[3]/D       s_axi_rdata[3]      +0.846  +0.756
   u_register_file.s_axi_rdata[4]/D       s_axi_rdata[4]      -0.128  +0.727
   u_register_file.s_axi_rdata[5]/D       s_axi_rdata[5]      +0.594  +0.587
   u_register_file.s_axi_rdata[6]/D       s_axi_rdata[6]      +1.313  +0.360
   u_register_file.s_axi_rdata[7]/D       s_axi_rdata[7]      +0.435  +0.385
   u_register_file.s_axi_rdata[8]/D       s_axi_rdata[8]      -0.173  +0.711
   u_register_file.s_axi_rdata[9]/D       s_axi_rdata[9]      +0.116  +0.604
   u_register_file.s_axi_rresp[1]/D       s_axi_rresp[1]      +7.227  +0.554

Hold needs no delay: the worst hold of both layouts stays release 2.0's own
(+0.021 ns by the flow's timer).

Both revisions
--------------

.. list-table:: Run 49
   :header-rows: 1

   * - Figure
     - Base
     - ECO revision
   * - Spares used
     - 209 in 56 groups: 20 flops, 31 a21oi, 2 a22oi, 40 buf_2, 46 inv_2,
       4 mux2, 31 nand2, 35 nor2 (48 of the buffers and inverters are
       repeaters)
     - the same types and counts
   * - Spares left
     - 1,254 of 1,463, every region and type at a third or more
     - 1,254 of 1,463
   * - Nets routed again
     - 388 (367 of the patch, 21 neighbours moved below Metal5)
     - 386 (367 and 19)
   * - Clock nets changed
     - 0 of 4,341
     - 0 of 4,341
   * - Masks to make again
     - Metal1 to Metal5, Via1 to Via4
     - Metal1 to Metal5, Via1 to Via4
   * - Router DRC, antennas, opens
     - 0, 0, 0
     - 0, 0, 0
   * - Setup, hold (flow)
     - -0.149, +0.021 ns
     - -0.173, +0.021 ns

Run 45's layouts, which runs 46 and 47 signed off, used 193 spares in 48
groups, left 1,270 and routed 350 nets again on the base (353 on the ECO
revision), with the flow's setup at -0.587 and -0.700 ns.

The lanes' ``saturation_event`` runs only on nets that reach Metal5 (the
flop's output and the inverter pair behind it), so Metal5 and Via4 are made
again. With the taps kept off every net with Metal5 wiring, the assignment
found no net of either lane's event below Metal5 and, in run 44's trial, the
taps of ``update_start`` and the core reset moved far enough to cost
1.6 ns on release 2.0's own paths. TopVia1 and TopMetal1 are held.

Hand-off views
--------------

``make handoff-metal-base`` and ``-eco`` built and read back the views of
both metal revisions from run 49's databases, with each revision's
functional constraints and the count's two-cycle paths. All 24 read-back
checks pass on each. The model sessions read the read data miss again
(setup -0.149 ns on the base and -0.173 ns on the ECO revision at
the slow corner) and hold +0.019 ns at the fast corner on the base
(+0.019 ns on the ECO revision). Each LEF holds the same lines as
release 2.0's LEF of the same revision, compared sorted line by line with
the views that ``make handoff`` built from release 2.0's databases in run 47,
and is byte for byte run 45's metal LEF. Only the order of the two supply
pins differs from release 2.0's, because the metal revision's database is
read back from its DEF.

Extra DRC rules
---------------

Run 52 ran the kit's extra DRC rules on both metal revisions' GDS of
release run 51 (run 49's layouts), with the command of ``make
metal-drc-extra-base`` and ``-eco`` given directly in the release run's
checkout, so that its make did not rebuild into a folder in use. A first
start beside the release run, at 20:04, and a second, at 23:14 after the
release run had ended, were stopped when the machine's free memory fell to
4 GB, by a guard that keeps a running release safe: the two runs' six decks
each, at up to 6 GB a deck, did not fit beside the sign-off's heavy checks,
nor both runs together at their peak. In the second start, decks extra1
(LU.a) and extra2 (LU.d) had finished on both revisions with no marker (626
and 1,482 s on the base, 654 and 1,488 s on the ECO revision). The third
start, at 00:12, ran the two again side by side with no guard and nothing
else on the machine.

.. list-table:: Run 52, third start, decks finished (markers and seconds)
   :header-rows: 1

   * - Deck
     - Base
     - ECO revision
   * - extra1 (LU.a)
     - 0 in 729
     - 0 in 753
   * - extra2 (LU.d)
     - 0 in 1,612
     - 0 in 1,604
   * - extra3 (LU.d1)
     - 0 in 1,508
     - 0 in 1,529
   * - extra4 (LU.c, LU.c1)
     - 0 in 2,228
     - 0 in 2,384
   * - extra5 (metal, via, fill and slot rules)
     - 0 in 942
     - 0 in 989
   * - extra0 (front-end rules)
     - not finished after 80 minutes
     - not finished after 80 minutes

The third start had not ended when this record was written: deck extra0,
the front-end rules, was still running on both revisions, so the drc check
gave no verdict, and the extra rules stay not passed on run 51's GDS. The
per-deck figures above are read from the decks' own logs and marker
databases, not from a verdict. extra0 checks only layers below Metal1, which
the metal revisions take unchanged from release 2.0 (the frozen check holds
them), and it found no marker on run 45's GDS, whose base layers are the
same. The metal deck, extra5, found none on either revision.

Run 45's GDS
~~~~~~~~~~~~

The extra rules ran on both metal revisions' GDS of run 45 with
``make metal-drc-extra-base`` and ``-eco`` (``signoff run
signoff/join_engine_metal_drc.toml -D revision=... --only drc``, outside CI
and ``make signoff``), both at once, from 05:35 on this machine, with the
kit's regular rules beside them. The sign-off cuts the extra rules into six
decks that run on one core each:

.. list-table::
   :header-rows: 1

   * - Deck
     - Rules
     - Base, markers and minutes
     - ECO revision, markers and minutes
   * - extra0
     - the 179 front-end rules (NWell, PWellBlock, NBuLay, Activ and its
       fill, ThickGateOx, GatPoly and its fill, pSD, nSD block, salicide,
       contacts, bipolar devices and more)
     - 0 in 92.1
     - 0 in 96.3
   * - extra1
     - LU.a
     - 0 in 14.3
     - 0 in 14.8
   * - extra2
     - LU.d
     - 0 in 30.5
     - 0 in 31.8
   * - extra3
     - LU.d1
     - 0 in 29.7
     - 0 in 30.4
   * - extra4
     - LU.c, LU.c1
     - 0 in 42.8
     - 0 in 47.9
   * - extra5
     - M1.c to M5.d, the metal fill rules, V1.b1 to V4.c1, TopMetal fill
       and the slot rules (89 rules)
     - 0 in 19.9
     - 0 in 21.1

Both runs ended ``PASS  drc  3 of 3 items passed`` with no marker, after
6,130 s (base) and 6,406 s (ECO revision) of wall time, the two side by side
on this 15-core machine. Density was not checked, and the SRAM macros are
black boxes, as in every sign-off of this block. No marker needs mending.

Sign-off
--------

Run 50 ran the whole sign-off of both metal revisions on run 49's layouts
(commit 2e76c68), one at a time. A first try ran the two side by side, and
the machine's 47 GB did not hold them: the base's run was stopped by the
system after 15 minutes, and the ECO revision's, which had found the slew
and load pending rows empty, was then stopped as well. The runs of record
followed one at a time, after the empty rows had left ``signoff/pending``:

.. list-table:: Run 50
   :header-rows: 1

   * - Configuration
     - Verdict
   * - ``join_engine_metal``
     - 29 passed; open: slack; failed: record, because the slack had moved
       from run 47's recorded -0.588 ns. ``--record --only slack`` then
       renewed the three slack figures in ``runs/signoff.csv``.
   * - ``join_engine_eco_metal``
     - SIGNOFF OPEN, 30 passed (planted fault caught); open: slack. Run with
       ``--record``.

.. code-block:: text

   fail setup/func/slow_1p08V_125C: -0.15371 ns (at least 0), u_core_reset.stage[1]$_DFF_P_/Q to
   u_register_file.s_axi_rdata[8]$_DFFE_PP0P_/D; 3 of 34877 endpoints miss, by 0.2692 ns in all    (base)
   fail setup/func/slow_1p08V_125C: -0.17785 ns (at least 0), ...; 2 of 34877 endpoints miss,
   by 0.3054 ns in all                                                                             (ECO)
   PASS  electrical   19 of 19 items passed                                                        (both)
   PASS  frozen       8 of 8 items passed                                                          (both)

The base's third endpoint is ``start_seen`` at -0.001 ns, on its one-cycle
path from ``take``. Sign-off counts 0 cells added, removed, resized and
moved and 388 nets rerouted on the base (386 on the ECO revision), power at
62.39 and 62.36 mW on the workload and hold at +0.033 ns at the fast corner
on both. ``make metal-idle-power-base`` and ``-eco`` read 15.18 mW on both
on the idle bench (15.10 and 15.09 mW on run 45's layouts). The project's
own checks passed on both layouts: the net and mask lists and the spare use
check, the count bench, scan shift and reset check on both final netlists,
and the fault runs of the three layout checks.

Runs 45 and 46 signed off run 45's layouts with ``--record`` (release
record, section Release 2.1): SIGNOFF OPEN on both, with 28 and 29 checks
passed, slack at -0.588 and -0.701 ns and seven slew pins and one load pin
over their limits on each.

Release run
-----------

Run 47, the release run of commit 6a583c3, rebuilt run 45's metal
revisions byte for byte and gave the same verdicts and figures (release
record, section Release 2.1, first release run). The kit's extra DRC rules
were not rerun on its GDS.

Run 51, the release run of commit 0e5429e, rebuilt run 49's metal revisions
byte for byte (base f56a9189..., ECO 750a19f7...) and gave run 50's
verdicts and figures: SIGNOFF OPEN on slack alone, -0.154 ns (base) and
-0.178 ns (ECO), with every other check passed, and every new path's slack
as listed above (release record, section Release 2.1). CI from a clean
clone of commit 16ec4ae into an empty build folder passed in 22 minutes and
rebuilt the base's metal revision byte for byte (final DEF sha256
f56a9189...).
