Spare cell trial
================

This record is history. The metal revisions of release 2.1 (run record
Metal revision) make a real change of function on both of release 2.0's
routed databases from the spare cells, and replace this trial as the
evidence that the spares serve.

This trial shows that the spare cells of the base can take a change of
function with wires alone. It ran ``make spare-trial`` on the routed base of
commit 32cd81d (run 37, ``6_final.def`` sha256 3166dc31...cf31), with the
trial script and configuration of the commit that adds this record.

What was wired
--------------

The change delays the ``done`` bit of STATUS by one cycle. The script takes
the spare group nearest to the ``done`` register, which is group 0 of the
west strip beside band 1's channel, 177 um away, and rewires three cells:

.. list-table::
   :header-rows: 1

   * - Pin
     - Before
     - After
   * - ``spare_band1_west_strip_0_buf0/A`` (``sg13g2_buf_2``)
     - ``spare_band1_west_strip_0_low0`` (tie)
     - ``u_sequencer.done``
   * - ``spare_band1_west_strip_0_flop/D`` (``sg13g2_sdfrbpq_1``)
     - ``spare_band1_west_strip_0_low0`` (tie)
     - ``spare_band1_west_strip_0_trial``, from the buffer's output
   * - ``_145223_/B1`` (``sg13g2_a221oi_1``, the read multiplexer towards
       ``s_axi_rdata[6]``)
     - ``u_sequencer.done``
     - ``spare_band1_west_strip_0_flop_scan_q``, the spare flop's output

The spare flop keeps its clock leaf, its scan input and enable, and its
place in the scan chain, and its reset stays tied inactive. The script
cleared the do-not-touch marks of the two spares and the tie net for the
change and set them again afterwards. It started an incremental global
route, took the wires off the four touched nets, ended the global route and
routed in detail. It added, moved or resized no cell and did not repair
antennas, since a diode would be a new cell. From the trial's report:

.. code-block:: text

   cells: 0 added, 0 resized, 0 moved, 3 rewired, 0 removed
   4 nets routed again: spare_band1_west_strip_0_flop_scan_q spare_band1_west_strip_0_low0
     spare_band1_west_strip_0_trial u_sequencer.done
   0 router DRC violations, 0 antenna violations
   trial      slow setup wns   0.066 tns    0.000   fast hold wns   0.020 tns    0.000

The slack is the flow's, from its own extraction in the functional
constraints. The new path from ``done`` through the buffer into the spare
flop arrives at 3.229 ns at the slow corner.

Frozen check
------------

The trial's own sign-off configuration (``signoff/join_engine_spare_trial.toml``)
holds the trial's DEF to the base's final DEF with ``base_layers`` (the same
cells in the same places, fill included), ``clock_tree``, ``pins`` and
``outline``. ``signoff run signoff/join_engine_spare_trial.toml --only frozen``
gave:

.. code-block:: text

   PASS  frozen       4 of 4 items passed, 167 s
     base_layers  0 changes
     clock_tree   0 changes
     pins         0 changes
     outline      0 changes
   figures: cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 5

Sign-off counts five nets rerouted against the trial's four. A comparison of
the two DEFs' nets gives the fifth as ``u_ingest.line_complete\[0\]``, a
neighbour that the detailed router moved.

.. list-table:: Base and trial
   :header-rows: 1

   * - Figure
     - Base (run 37)
     - Trial
   * - Standard cells
     - 153,244
     - 153,244, each in its place, fill included
   * - Router DRC violations
     - 0
     - 0
   * - Setup, slow corner (flow)
     - +0.065 ns
     - +0.066 ns
   * - Hold, fast corner (flow)
     - +0.020 ns
     - +0.020 ns

Not checked
-----------

Only the frozen check was run on the trial's layout. Its function was not
simulated or proved, and its timing was taken from the flow's extraction,
not from sign-off. Sign-off's routing and DRC checks were not run on it, so
the detailed router's count of 0 violations is the only routing figure.
