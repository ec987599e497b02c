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
run 45 from commit efb83d0, which carries the fixes of the second review. The slack is the flow's, from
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

From run 42 on, the routing held the clock nets and every net with wire on
Metal5 or above as special wiring. The other nets could be moved below
Metal5, and the splice took the 13 to 17 that the router moved. No clock net
and no supply net changed in any of them.

The read data registers
-----------------------

The remaining misses are release 2.0's own read paths. The released next
state of each read data bit reaches its register within about 0.7 ns of the
AXI edge (from the core reset's stages through the register file's read
multiplexer), and it now passes the override's or-gate. Only the west
strip's one group of band 0 stands within 150 um of those registers, so the
or-gates of most bits stand 200 to 1,000 um away, in band 0's and band 1's
channels:

.. code-block:: text

   endpoint                             setup_ns  hold_ns  worst setup startpoint
   u_register_file.s_axi_rdata[0]        -0.587    0.891  u_core_reset.stage[1]
   u_register_file.s_axi_rdata[1]        -0.082    0.754  count_clear (spare_band2_spine_1_flop)
   u_register_file.s_axi_rdata[2]        -0.225    0.895  u_core_reset.stage[1]
   u_register_file.s_axi_rdata[4]        -0.560    0.760  u_core_reset.stage[3]
   u_register_file.s_axi_rresp[1]         6.940    0.410  u_register_file.read_word[3]

An or-gate beside each register would mend them, and the layout has no
spare there. The miss stands in the pending list of both metal revisions.

Paths of the patch
------------------

``make metal-paths-base`` and ``-eco`` give the worst setup slack at the
slow corner and hold slack at the fast corner at every endpoint of the
patch. On the base (run 45):

.. list-table::
   :header-rows: 1

   * - Endpoints
     - Setup (ns)
     - Hold (ns)
   * - Count bits, two cycles but from themselves
     - +0.155 to +2.436
     - +0.342 to +0.798
   * - ``pending``, ``count_clear``, ``start_seen``, ``take``
     - +2.374 to +4.158
     - +0.415 to +0.529
   * - Records, ``counted``, ``record_take``
     - +2.440 to +4.654
     - +0.328 to +0.511
   * - ``s_axi_rdata[9:0]``
     - -0.587 to +1.013
     - +0.393 to +0.895
   * - ``s_axi_rresp[1]``
     - +6.940
     - +0.410

Hold needs no delay: the worst hold of the layout stays release 2.0's
+0.021 ns. Every endpoint of the base's metal revision, in ns (``make
metal-paths-base``, run 45):

.. code-block:: text

   endpoint                               register            setup    hold
   spare_band2_spine_0_flop               count_5            +0.308  +0.798
   spare_band2_spine_1_flop               count_clear        +3.501  +0.420
   spare_band2_spine_3_flop               start_seen         +2.447  +0.415
   spare_band1_spine_7_flop               take               +4.158  +0.529
   spare_band0_spine_4_flop               count_2            +2.411  +0.344
   spare_band0_spine_8_flop               pending_0          +2.693  +0.460
   spare_band0_spine_2_flop               pending_1          +2.374  +0.485
   spare_band0_spine_3_flop               count_0            +1.131  +0.483
   spare_band0_spine_0_flop               count_1            +1.395  +0.418
   spare_band1_spine_4_flop               count_4            +1.953  +0.687
   spare_band0_spine_7_flop               count_3            +1.357  +0.459
   spare_band1_channel_west_10_flop       saturated_0        +3.213  +0.383
   spare_band1_channel_west_11_flop       counted_0          +2.440  +0.510
   spare_band2_channel_west_7_flop        saturated_1        +2.639  +0.328
   spare_band2_channel_west_8_flop        counted_1          +2.726  +0.511
   spare_band1_channel_west_8_flop        record_take        +4.654  +0.371
   spare_band1_spine_3_flop               count_8            +0.155  +0.464
   spare_band1_spine_1_flop               count_7            +1.452  +0.409
   spare_band1_spine_0_flop               count_6            +2.436  +0.342
   spare_band1_spine_6_flop               count_9            +0.758  +0.703
   u_register_file.s_axi_rdata[0]         s_axi_rdata[0]     -0.587  +0.891
   u_register_file.s_axi_rdata[1]         s_axi_rdata[1]     -0.082  +0.754
   u_register_file.s_axi_rdata[2]         s_axi_rdata[2]     -0.225  +0.895
   u_register_file.s_axi_rdata[3]         s_axi_rdata[3]     +0.207  +0.779
   u_register_file.s_axi_rdata[4]         s_axi_rdata[4]     -0.560  +0.760
   u_register_file.s_axi_rdata[5]         s_axi_rdata[5]     +0.300  +0.602
   u_register_file.s_axi_rdata[6]         s_axi_rdata[6]     +0.842  +0.415
   u_register_file.s_axi_rdata[7]         s_axi_rdata[7]     +1.013  +0.393
   u_register_file.s_axi_rdata[8]         s_axi_rdata[8]     +0.463  +0.559
   u_register_file.s_axi_rdata[9]         s_axi_rdata[9]     +0.895  +0.423
   u_register_file.s_axi_rresp[1]         s_axi_rresp[1]     +6.940  +0.410

And of the ECO revision's (``make metal-paths-eco``):

.. code-block:: text

   endpoint                               register            setup    hold
   spare_band2_spine_0_flop               count_5            +0.402  +0.780
   spare_band2_spine_1_flop               count_clear        +3.525  +0.412
   spare_band2_spine_3_flop               start_seen         +2.583  +0.408
   spare_band1_spine_7_flop               take               +4.175  +0.523
   spare_band0_spine_4_flop               count_2            +2.516  +0.342
   spare_band0_spine_8_flop               pending_0          +2.724  +0.460
   spare_band0_spine_2_flop               pending_1          +2.304  +0.497
   spare_band0_spine_3_flop               count_0            +1.228  +0.483
   spare_band0_spine_0_flop               count_1            +1.535  +0.410
   spare_band1_spine_4_flop               count_4            +1.978  +0.690
   spare_band0_spine_7_flop               count_3            +1.452  +0.458
   spare_band1_channel_west_10_flop       saturated_0        +3.246  +0.369
   spare_band1_channel_west_11_flop       counted_0          +2.507  +0.497
   spare_band2_channel_west_7_flop        saturated_1        +2.453  +0.327
   spare_band2_channel_west_8_flop        counted_1          +2.503  +0.525
   spare_band1_channel_west_8_flop        record_take        +4.625  +0.377
   spare_band1_spine_3_flop               count_8            -0.073  +0.461
   spare_band1_spine_1_flop               count_7            +1.253  +0.412
   spare_band1_spine_0_flop               count_6            +2.216  +0.342
   spare_band1_spine_6_flop               count_9            +0.525  +0.686
   u_register_file.s_axi_rdata[0]         s_axi_rdata[0]     -0.700  +0.917
   u_register_file.s_axi_rdata[1]         s_axi_rdata[1]     -0.076  +0.766
   u_register_file.s_axi_rdata[2]         s_axi_rdata[2]     -0.131  +0.874
   u_register_file.s_axi_rdata[3]         s_axi_rdata[3]     +0.248  +0.770
   u_register_file.s_axi_rdata[4]         s_axi_rdata[4]     -0.629  +0.759
   u_register_file.s_axi_rdata[5]         s_axi_rdata[5]     +0.415  +0.564
   u_register_file.s_axi_rdata[6]         s_axi_rdata[6]     +0.769  +0.416
   u_register_file.s_axi_rdata[7]         s_axi_rdata[7]     +0.967  +0.390
   u_register_file.s_axi_rdata[8]         s_axi_rdata[8]     +0.475  +0.557
   u_register_file.s_axi_rdata[9]         s_axi_rdata[9]     +0.833  +0.427
   u_register_file.s_axi_rresp[1]         s_axi_rresp[1]     +6.738  +0.408

Both revisions
--------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Base
     - ECO revision
   * - Spares used
     - 193 in 48 groups: 20 flops, 30 a21oi, 3 a22oi, 28 buf_2, 42 inv_2,
       4 mux2, 24 nand2, 36 nor2 (about 30 of the buffers are repeaters)
     - the same spares
   * - Spares left
     - 1,270 of 1,463, every region and type at a third or more
     - 1,270 of 1,463
   * - Nets routed again
     - 350 (the patch's, and the neighbours moved below Metal5)
     - 353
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
     - -0.587, +0.022 ns
     - -0.700, +0.021 ns

The lanes' ``saturation_event`` runs only on nets that reach Metal5 (the
flop's output and the inverter pair behind it), so Metal5 and Via4 are made
again. With the taps kept off every net with Metal5 wiring, the assignment
found no net of either lane's event below Metal5 and, in run 44's trial, the
taps of ``update_start`` and the core reset moved far enough to cost
1.6 ns on release 2.0's own paths. TopVia1 and TopMetal1 are held.

Hand-off views
--------------

``make handoff-views`` built and read back the views of both metal
revisions from run 45's databases (``HANDOFF_REVISION=metal_base`` and
``metal_eco``, with each revision's functional constraints and the count's
two-cycle paths): 24 read-back checks pass on each. The model sessions read
the read data paths' miss again (setup -0.587 ns on the base and -0.700 ns on
the ECO revision at the slow corner; hold +0.019 ns at the fast corner on
both). Each LEF holds the same lines as release 2.0's LEF of the same
revision, compared sorted line by line with the views that ``make handoff``
built from release 2.0's databases; only the order of the two supply pins
differs, because the metal revision's database is read back from its DEF.

Extra DRC rules
---------------

The kit's extra DRC rules ran on both metal revisions' GDS of run 45 with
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
   * - extra0
     - the 179 front-end rules (NWell, PWellBlock, NBuLay, Activ and its
       fill, ThickGateOx, GatPoly and its fill, pSD, nSD block, salicide,
       contacts, bipolar devices and more)
     - 0 in 92.1
     - 0 in 96.3

Sign-off
--------

Both metal revisions ran their whole sign-off with ``--record`` on run 45's
layouts (release record, section Release 2.1): the base's on run 45
(SIGNOFF OPEN, 28 checks passed) and the ECO revision's as run 46 (commit
89db2e1, SIGNOFF OPEN, 29 checks passed with its planted fault). Both leave
slack and electrical open, as ``signoff/pending`` lists. On the ECO
revision sign-off finds a fifth setup miss that the flow's timer had met:
count flop ``spare_band1_spine_3_flop`` at -0.073 ns on its two-cycle path,
which runs through 16 spare gates of the adder in the spine groups of three
bands. Sign-off counts 353 nets rerouted on the ECO revision, as the net
list of ``make metal-checks-eco`` does (350 on the base).

Release run
-----------

Run 47, the release run of commit 6a583c3, rebuilt both metal revisions
byte for byte and gave the same verdicts and figures (release record,
section Release 2.1). The kit's extra DRC rules were not rerun on its GDS.
