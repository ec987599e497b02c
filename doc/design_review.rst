Design review
=============

The plan of the join engine was reviewed before any design work by readers
who had no part in it and were given only the requirements and the plan.
Each reading hunted one kind of failure across the whole design: ordinary
operation, limits, errors and mode changes, and the budgets. The readers
worked concrete cases through the plan step by step, recomputed its budgets
against the floorplan, the corners and the clock and power plans, and
reported only faults that they could show with a failing case. The plan was
then fixed. A second review, made the same way on the fixed plan, found cases
11 to 14. The changes that followed (LOAD, ABORT, the zeroing of w outside
the active mask, the synchronized reset assertion and the two-lane build)
were reviewed the same way, by a reader who had only the requirements and
the changed specification, and gave cases 15 to 28, and the closure of the
base layout gave case 29. The shorter clock tree, the ECO's rebuilt counter
and moved ready buffer, and the antenna data of the hand-off LEF were
reviewed the same way after their first runs and before the release run of
release 1.1, and gave cases 30 to 36. The clock gating of the register
banks was reviewed the same way from its plan (the specification's section
Power) before the RTL changed, and gave cases 37 to 42. The derivative
outline, its area recovery and the spare cells were reviewed the same way
from the specification's section Area, before the RTL and the outline
changed, and gave cases 43 to 47. The metal revision of release 2.1 was
reviewed the same way from the specification's section Metal revision and
the interface's, before its patch was written, and gave cases 48 to 56. Its
changed design (the count's taking cycle, the or-gate override, the spares
kept and the remade upper masks) was reviewed the same way after the first
layouts and gave cases 57 to 61. The read override through the read data
registers' scan multiplexers and the new repeaters were reviewed the same
way before their first layout and gave cases 62 to 68. The scan form was
then built (run 48), missed its timing and was not kept. Any later change
of the architecture gets the same review before it is built, and its cases
are added here.

.. list-table::
   :header-rows: 1
   :widths: 4 38 7 29 22

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - 1
     - If the pilots' sync symbols are precoded, the joiner's row is measured
       as (hP)_k and P is applied twice. With three lines, coupling 0.2 and a
       row of (0.1, 0.1), -0.0694 is written for -0.0833, and the residual
       crosstalk is only 15.6 dB below the uncancelled value.
     - High
     - None to the update, because the requirements define the scaled
       correlations as the estimates. The measurement model (pilots not
       precoded) is stated in Join engine interface.
     - ``model/check_model.py`` against the exact inverse of the new
       channel, one and two joiners
   * - 2
     - The configuration was latched at START, but acquire comes first and
       needs it. A first join after reset correlates with the reset
       configuration, and with 6 lines in service acquisition never
       completes.
     - High
     - ACQUIRE latches slots, pilots, ACTIVE and SCALE and clears the
       correlations. START needs LOADED and ACQUIRED, and an early START
       sets START_ERROR.
     - ``+test=six_lines``, ``+test=commands``, ``+test=two_joins``
   * - 3
     - At LANES = 2 the local address reaches 511 on 8 bits, so group 64
       overwrites group 0, and only 12 of the 24 macros are built.
     - Medium
     - A slice owns 4 / LANES inverse macros and a correlator 8 / LANES,
       picked by the top bit of a 9-bit address. The window is designed to
       24 cycles at two lanes (22 at four).
     - Synthesis at LANES = 2 counting 24 macros, model layout check at two
       and four lanes
   * - 4
     - A core reset alone resets the AXI divider. Held closed, an accepted
       write never gets its response. Held open, ``axi_clk`` runs at
       158.976 MHz and the AXI inputs get 1.10 ns instead of 7.39 ns.
     - High
     - The block no longer divides. ``s_axi_phase`` goes into a register
       that no reset touches.
     - ``+test=core_reset``
   * - 5
     - The block's own divider restarts on either parity, so half the time
       its edges fall one core cycle after the chip's, and both directions
       get 1.10 ns while sign-off times 7.39 ns.
     - High
     - ``s_axi_phase`` from the chip's divider, registered at its pin,
       enables the AXI clock gate.
     - Every testbench run, with ``s_axi_phase`` from the bench's own
       divider, which is never reset with the block
   * - 6
     - A register file reset alone after symbol 7 makes symbols 8 to 15
       correlate against pilot row 0 instead of 8, so C = 0 instead of 16h,
       with no flag. A pilot write during acquire does the same.
     - Medium
     - The configuration is latched at ACQUIRE and locked until DONE or
       ABORT. Locked writes are ignored and set CONFIG_LOCKED.
     - ``+test=axi_reset``, ``+test=registers``
   * - 7
     - A stale beat held by the parser is taken when acquire opens, so its
       entry sums 17 terms (up to 34,799) and wraps in 16 bits while the
       line's count still completes. Odd groups and inactive lines had no
       outcome.
     - Medium
     - Every beat is accepted, and beats outside acquire or with bad tags
       are discarded and counted. One expected (symbol, pair) per line, and
       -2048 is clamped.
     - ``+test=beat_faults``, ``+test=full_scale``
   * - 8
     - A spine of 384 x 483 um (0.186 mm2) needs at least 0.111 mm2 (60%)
       for the coefficient stages and ``lane_control``, 86% in band 3 with
       the output FIFO and 77% in band 0, before the 15 to 20% of the tree
       and repair.
     - High
     - FIFO, scheduler and port register moved to the north strip, west
       strip narrowed to 100 um (140 um at RTL freeze), spine widened and
       sized from a per-unit estimate.
     - First placements (runs 4 to 7), with a density for each region
   * - 9
     - Band 3's channel at the spine's east edge carries 258 bus, 256 slice
       data and about 140 scalar nets, 90% of its 723 usable tracks. Over
       column C only Metal5 is free, with fewer than 258 tracks.
     - Medium
     - The coefficient-out bus runs east in the north strip to the top of
       the east edge, and the ECO turns it west in the same strip.
     - First global routes (runs 4 to 7), with their congestion at band 3
       and the north strip
   * - 10
     - A drop check fed along the whole TopMetal1 pins reads under 1%, so it
       cannot show the drop along TopMetal1 between the chip's feed points.
     - Medium
     - The 3% stays, because the block is one level. Each net is fed only at
       the crossings with the chip's TopMetal2 straps, at the pitch in
       Integration notes.
     - IR-drop check with the TopMetal2 feed points (runs 9 to 11, 0.229%)
   * - 11
     - An active line stops sending. Acquisition never completes, START is
       never taken, and only a core reset, which loses the load, ends the
       join.
     - High
     - ABORT, legal in load and acquire, ends them and unlocks the
       configuration, keeping a completed load.
     - ``+test=commands``
   * - 12
     - An idle line whose PILOT equals an active line's gets a nonzero
       w_k = est(R[j][k]), so false crosstalk is written into its row and
       corrupts its own later join. The model shows 0.106 (1,737 steps of
       Q2.14) against a tolerance of 16 steps.
     - High
     - w_k is zero at every line outside the latched ACTIVE mask as well as
       at the lines of enabled slots.
     - ``model/check_model.py`` and its failing mode
       ``--no-active-mask``, ``+test=six_lines``
   * - 13
     - An asynchronous assertion of one domain's reset changes flops that
       the other, running, domain samples inside their setup window, on a
       path that no timing check sees.
     - High
     - Both resets are synchronized for assertion as well as release.
       Handshake outputs go inactive first, and the rest of the domain at
       the next edge.
     - ``+test=core_reset``, ``+test=axi_reset``
   * - 14
     - A core reset in mid-load restarts the beat count while the tracking
       engine goes on mid-stream, which has no start marker, so the inverse
       is stored misaligned with no error.
     - Medium
     - LOAD clears the beat count, and ``coef_in_ready`` stays low until it
       is given.
     - ``+test=core_reset``, ``+test=commands``
   * - 15
     - At two lanes each lane applies 128 updates of about 53 cycles, so a
       joining line takes about 6,800 cycles, over the goal of 5,120 cycles
       then locked, which was stated for four lanes.
     - High
     - None to the design. The locked goal is now the requirements' bound
       at two lanes, 256 x 80 / 2 = 10,240 cycles, which the workload meets
       with 6,799. Interleaving two groups per lane would reach about 4,500
       cycles at more area.
     - ``+test=workload`` (figure ``join_cycles``), sign-off goal
   * - 16
     - The specification was still derived for four lanes, so the outline,
       densities and track shares rest on the four-lane estimate.
     - Medium
     - The specification is set to two lanes with the first synthesis counts;
       the outline is derived again at RTL freeze from the placed area.
     - First placement, region densities in ``runs/``
   * - 17
     - A load or acquisition still in flight when LOAD or ABORT is taken
       could set LOADED or ACQUIRED afterwards.
     - Medium
     - Already handled: completion is judged only in the loading or acquiring
       state, and not in the two cycles after a start pulse.
     - ``+test=commands``
   * - 18
     - The coefficient-in stream has no boundary after a core reset, an ABORT
       of a load or a LOAD during a load.
     - Medium
     - The source must hold valid low across the LOAD write and begin every
       load at beat 0; stated in Join engine interface, section Commands.
     - ``+test=core_reset``, ``+test=commands``
   * - 19
     - A core reset during the unload leaves the precoder counting from the
       middle of the stream.
     - Medium
     - The precoder must restart its beat count with the core reset; stated
       in Join engine interface and Integration notes.
     - Integration rule; no test in the block
   * - 20
     - ACQUIRED after DONE was not defined; if it stayed set a second START
       would apply the first join twice.
     - Medium
     - ACQUIRED is cleared at DONE, so a second START is refused until a new
       acquisition completes.
     - ``+test=two_joins``, ``+test=commands``
   * - 21
     - ACQUIRE right after ABORT could clear the correlation memories under
       pending accumulations, so an entry sums 17 terms.
     - Medium
     - Already handled: a sample judged but not accumulated is dropped at
       ACQUIRE, and the correlator ends its read-modify-write before
       clearing. When a beat is judged is now stated.
     - ``+test=commands``
   * - 22
     - Handshakes seemed to be released two edges before their domain, so a
       beat could move into a skid buffer still in reset.
     - Medium
     - Not a fault of the design: the handshakes are released with the
       domain. The release is now stated.
     - ``+test=core_reset``
   * - 23
     - A register file reset near an ACQUIRE could hand the core a zeroed
       configuration, and a SLOT write could beat the lock.
     - Medium
     - Not a fault of the design: the core latches the configuration in the
       cycle it takes the command, before the register file clears, and the
       next write is taken at least three AXI cycles later, after the lock is
       set.
     - ``+test=axi_reset``, ``+test=commands``
   * - 24
     - Two active lines with one pilot corrupt a joiner's column and row
       without a flag.
     - Medium
     - None in the block: the pilot plan belongs to the vectoring firmware.
       The rule is stated in Join engine interface.
     - Software rule
   * - 25
     - ACQUIRE alone after DONE overwrites any tracking update made to the
       precoder since the last unload.
     - Medium
     - Stated as a rule: start a second join without LOAD only while the
       precoder's inverse is unchanged.
     - Software rule
   * - 26
     - The first coefficient-in beat after a core reset cannot be served,
       because ready waits for LOAD.
     - Low
     - The first-access outcome is restated port by port.
     - ``+test=core_reset``
   * - 27
     - ``s_axi_bvalid`` and ``s_axi_rvalid`` stay high for up to three AXI
       edges after ``s_axi_aresetn`` falls.
     - Low
     - Kept, because the assertion is synchronized; the deviation from AXI is
       stated and the master is reset by the same signal.
     - ``+test=axi_reset``
   * - 28
     - The timer leaves paths through clear pins out by default, a reset
       input ends at a flop's data pin, and the two-lane clear must write
       both banks at once.
     - Low
     - Recovery and removal are checked at every clear pin; the reset inputs
       carry a maximum delay with a written reason; both banks are cleared in
       the same cycles.
     - Early sign-off run in CI, ``+test=commands``
   * - 29
     - The closure of the base layout (east strip widened to 80 um, cells
       kept out of the strips beside the back-to-back macro rows, via stacks
       of four cuts, routed repair at a 0.02 ns setup margin) was reviewed
       the same way. A 0.02 ns margin would not survive sign-off if the
       repair ran without sign-off's 5% derates or timed its new wires only
       on estimates, since a 25 um detour behind a small buffer costs about
       20 ps.
     - Medium
     - None needed: the repair reads the same constraints with their 5%
       derates, and every round is routed in detail and extracted as
       sign-off extracts before its slack is judged. The gap between the
       flow's last slack and sign-off's is recorded. The reviewer found
       the spine, the drop with four-cut stacks (at most about 0.3%), the
       west-edge port registers and the ECO bus to hold.
     - Runs records, closure of the base revision
   * - 30
     - The ECO's frozen table no longer holds the logic, and keeps only the
       TopMetal1 layers of the grid, so a trimmed Metal5 strap, a moved
       macro or a rewired scan input of a counter flop would pass sign-off's
       frozen check, and the rtl check leaves 3,299 compare points to random
       simulation.
     - Medium
     - None needed: the ECO's own layout check holds every macro's place and
       orientation, every supply wire and via from Metal1 to TopMetal1, the
       clock net of every flop and the eight chains, and the scan shift
       simulation of the ECO's netlist shifts through every chain. The
       project's equivalence proof of the ECO netlist against the frozen RTL
       is complete.
     - ECO layout check, scan shift simulation and equivalence proof in
       ``make signoff``
   * - 31
     - The shorter tree changes the insertion delay by 1.23 ns (slow),
       0.72 ns (typical) and 0.45 ns (fast), so a chip tree balanced to
       release 1.0's views is off by that much.
     - Medium
     - The integration notes give the new mean arrivals and say that a chip
       balanced to release 1.0 must be balanced again. The Liberty views are
       written again from the release run's layouts. Port budgets count from
       the mean arrival at the port registers, whose spread sign-off holds
       (0.095 ns).
     - Release run, sign-off clocks check and ``make handoff``
   * - 32
     - The ECO record gave only the input slacks at first, and the
       coefficient-out outputs run up to 930 um from their registers to the
       north pins within 2.8 ns.
     - Medium
     - None needed: the ECO's repair times all four coefficient port groups
       for setup and hold in every round (the ECO record gives them), and
       the whole sign-off times every port in both modes at all three
       corners.
     - ECO record, release run's ECO sign-off
   * - 33
     - Moving the branching buffer of ``coef_out_ready`` to its loads left
       the port's net 0.68 mm long with no buffer at the pin, 82 fF of pin
       capacitance in the ECO's Liberty view against 15 fF in the base's.
     - Medium
     - Fixed: the pin stage puts that buffer at the new pin instead, so the
       port's net stays short and the buffer drives the wire to its loads.
     - Release run's ECO and its Liberty view
   * - 34
     - The rebuilt counter's select gate drives ten mux selects, over the
       library's fanout limit of 8.
     - Low
     - None needed: the ECO's repair splits that net (the gate drives five
       selects and a buffer), and sign-off's electrical check passes.
     - Release run's ECO sign-off, electrical
   * - 35
     - The inputs with no antenna diode in the block already reach a
       cumulative antenna ratio of up to 196.6 against 200 on run 20's
       layout (199.4 over 262 such inputs in release 1.1), so nearly any
       chip wire to them breaks the rule unless the chip adds a diode.
     - Low
     - None in this release: the LEF now gives each pin's areas, and the
       integration notes tell the chip to place a diode at these pins. A
       diode at every input inside the block is a change of the base's
       layout, left for a later release.
     - Read-back check of the LEF in ``make handoff``
   * - 36
     - A tree-wide skew of 0.188 ns cannot include the memories' clock pins
       where the tree stage holds them well ahead of their capture registers
       (0.03 to 0.51 ns on the shorter tree), so the figure hides the
       memories' paths.
     - Low
     - None needed: the skew figure is sign-off's, taken over the registers,
       and the memories' lead is a deliberate offset that the tree stage
       reports for each macro. Setup and hold through the memories' pins are
       timed in every mode and corner.
     - Tree stage's memory report, release run's sign-off slack
   * - 37
     - With the north strip's FIFO on gated leaves, an ECO that had to add a
       coefficient-out port register near the new pins could only join a
       gated leaf, which clocks on FIFO writes alone, and the port would
       carry wrong data.
     - High
     - None needed: the ECO adds and moves no register, and the port
       registers stay on their free leaves in the north strip above the
       spine (section ECO provisions). The Power section now says which
       leaves an added flop would join.
     - ECO sign-off's frozen and clock-tree comparison, ECO equivalence
   * - 38
     - The claim that the port registers' clock arrival is unchanged has no
       support, because the tree is built again through 79 more gates and a
       lane flop now passes two gates. A later port register takes the
       increase straight out of the output budgets (2.80 ns left for
       coefficient-out after the ECO).
     - Medium
     - The claim is withdrawn. The tree stage reports the arrival at the
       port registers, and sign-off checks the port budgets and the skew at
       the port registers on the new tree in both revisions.
     - Tree stage's report, sign-off's slack and port skew, both revisions
   * - 39
     - A free register into a gated one, such as the last column stage into
       a FIFO entry, loses its hold multiplexer. With about 1 ns of clock
       path not shared and 5% derates, the fast corner's hold margin is of
       the order of a clock-to-output delay.
     - Medium
     - Hold is repaired by the flow after the tree and after routing at the
       fast corner, and checked by sign-off in both modes. The hold buffers
       count in the utilization that sign-off measures.
     - Flow's hold repair, sign-off's slack at the fast corner
   * - 40
     - If the capture gate's enable were a flag set on the edge after the
       macro's read, the gate would open one cycle late and back-to-back
       reads would lose the first word.
     - Low
     - The enable is ``read_done``, registered on the same edge at which the
       macro samples its enable, so the capture register loads on the next
       edge. The Power section states it.
     - Testbench workload run (back-to-back unload reads of one lane)
   * - 41
     - ``test_mode`` drives every gate's test enable, so it must be held by
       the functional constraints, and it keeps the gates open in a scan
       capture, where faults in the 79 enables are not observed.
     - Low
     - The functional constraints hold ``test_mode`` at 0 by case analysis.
       The unobserved enables are accepted and stated, because the block
       has no pattern generation and the earlier gates work the same way.
     - Sign-off's constrained and sdc checks, scan shift simulation
   * - 42
     - The plan's figures disagree: coefficient-in's upper stages have 792
       flops with their addresses, not 768, the group table sums to
       106.03 mW, and the gates' own power is left out of the 68 mW.
     - Low
     - Counts corrected, the gates' 0.4 mW added (69 mW expected). The
       group table is the rounded release 1.1 breakdown, and the run record
       Power of release 1.1 gives it to 0.01 mW.
     - Run record Power of release 1.1, sign-off's power check of release 1.2
   * - 43
     - The 66.5% ceiling is not shown to hold. The layout check divides by the
       core that the rows fill (6,750,845 um2 on the derivative outline, one
       row less than 560 x 6,657 sites), the recovery compares a routed
       figure with a globally routed one, and the spares' area is not
       stated, so 2.250 + 0.019 - 0.031 + 0.020 mm2 would read 66.57%,
       and 561 rows exceed the die limit.
     - Medium
     - The section names the layout check's basis and its core. The outline
       is fixed only from a routed base with the spares in, and the spares'
       count, mix and ties are stated.
     - Layout check of the routed base with spares, release run
   * - 44
     - Lane control's scale multiplier adds the parts of r in its own stage,
       because r comes from the reciprocal's last register, so that stage
       is deeper than the slices', and its slack is not given.
     - Medium
     - Lane control's multiply stage is reported on its own from the flow's
       and sign-off's paths. Should it bind, the sum of r's parts is
       registered beside r.
     - Flow's timing after the tree and after routing, sign-off's slack
   * - 45
     - The ECO's 5% bound still reads 7,554 from release 1.2's 151,087
       cells, while the derivative base has about 145,000, so an ECO of
       7,400 added and moved cells would pass at 5.1%. A spare that the
       legalizer shifts counts as moved.
     - Low
     - The bound is taken again from the derivative base's final DEF. The
       spares are placed FIXED, so no legalization moves them.
     - ECO sign-off's goals and frozen check
   * - 46
     - The section gives no macro positions for the derivative core, and the
       RTL-freeze table's column C position lies outside it. The status
       section still gives the old die limit.
     - Low
     - The derivative's macro positions and regions are listed, and the
       status section gives the new limit.
     - Layout check, macro placement report
   * - 47
     - "Only D tied" leaves the spare flops' reset pin unstated, and the
       chain lengths of release 1.2 (2,050 or 2,051) change with the spares
       and the new multipliers.
     - Low
     - The spare flops' reset pin is tied inactive, and the chain lengths
       are stated from the routed base.
     - Scan shift simulation, layout check's chain count
   * - 48
     - The read override needs ten multiplexers beside the read data
       registers, but the five nearest spare groups hold five, and under the
       half rule eight can be used, so the rest stand 560 to 850 um away
       and their nets need buffers that are not counted.
     - Medium
     - The override ors the count into the released next state, which is 0
       on a taken read of 0x044, so a bit needs an a21oi and an inverter or
       a mux2, and the last two gates of every bit are held within 1 mm of
       the registers. The read paths still miss (pending).
     - Metal revision timing of ``s_axi_rdata[9:0]``, spare use check
   * - 49
     - Placing the count between the lanes puts eleven long nets into the
       patch, ``update_start`` drives ten loads, and the patch takes at
       least 22 groups rather than 16 to 20.
     - Medium
     - The records stay beside their lanes, the count and its clear stand
       in the spine, the count takes updates every second cycle so that its
       adder has two, ``update_start`` is caught once by ``start_seen``,
       and far loads get spare buffers. The patch takes 187 spares in 48
       groups.
     - Metal revisions' timing and spare lists
   * - 50
     - The changed-net and mask checks pass a rerouted signal net or a moved
       via of the grid on Metal1 to Metal4, and the grid below Metal5 is
       not among the held items.
     - Medium
     - The net check fails on any change to a supply net and on any net
       that the flow did not route (the patch's own and the neighbours that
       its routing moved, which it lists), and on a clock net. The mask
       check fails outside the metals and vias that are remade.
     - ``make metal-checks-base``, ``-eco``, their fault runs
   * - 51
     - A read that meets a START has no stated outcome.
     - Low
     - The interface states that a read issued after the START write's
       response returns the new count and that a read within two cycles of
       the write may return the old one.
     - Count bench, test ``start_clear``
   * - 52
     - Reset and select taps ignore the fanout limit of 8.
     - Low
     - A tap takes the nearest net of the signal with fewer than eight
       loads, and the script fails on a patch net with more than eight.
     - Assignment script, sign-off's electrical checks
   * - 53
     - The half rule lets a one-group region give up every cell.
     - Low
     - Not adopted as proposed: the west strip's single groups are the only
       spares within 150 um of the read data registers, so the minimum is a
       third of each type in each region, rounded down, and the patch uses
       them.
     - Spare use check
   * - 54
     - The timing table lists only new paths, and no buffer is set aside
       for hold.
     - Low
     - The table lists the released next state through the override and
       the taps' added load, and the run record gives each path's slack.
       Hold needs no buffer at the flow's timing (+0.021 ns, release 2.0's
       worst path).
     - Metal revisions' timing
   * - 55
     - The lane positions contradict the Units table.
     - Low
     - The positions are the die coordinates of lane control's registers in
       release 2.0's base DEF, which stand in column B's channel.
     - Assignment script's placement of the records
   * - 56
     - The interface says that ``r`` and ``z`` spill into the next update.
     - Low
     - Only written coefficients spill, up to phase 4; the interface says so.
     - Documentation
   * - 57
     - The two-cycle constraint into the count also covers each bit's path
       from itself through the hold select, which must settle in one cycle
       because the bit reloads its own value between taking cycles.
     - Medium
     - Each bit's two-cycle paths start only at the other bits, the pending
       updates and the clear; its path from itself keeps one cycle, and the
       taking cycle, one cycle too, masks the others.
     - ``make metal-paths-base``, ``-eco`` (count bits from themselves)
   * - 58
     - With the clear landing up to five cycles after ``update_start``, a
       read just after the START write's response can return the previous
       count, against the interface.
     - Medium
     - The count reads 0 from the cycle after the START is taken until it
       is cleared, and the interface states the window.
     - Count bench, test ``start_clear``
   * - 59
     - The assertion checks only the close cycles, while the margin that
       matters is that no report comes in phases 5 to 11.
     - Low
     - Lane control asserts that no report arrives in phases 5 to 11 (3 to 9
       at four lanes).
     - Every simulation of the patched RTL
   * - 60
     - A third rounded down keeps nothing in the one-group regions beside
       the register file, where the next register change would land.
     - Low
     - Not adopted: the read override needs those groups. The README lists
       the spares left there as a weakness.
     - Spare use check
   * - 61
     - The claim that the count is final within four cycles after UPDATING
       falls rests on an edge that neither document gives.
     - Low
     - The specification gives the drain's edges and the claim from them.
     - Count bench, read after UPDATING falls
   * - 62
     - The section Metal revision as built still gives the layouts of the
       earlier override, its misses and its spares.
     - Medium
     - The section gives run 49's layouts and run 50's sign-off.
     - Runs 49 and 50
   * - 63
     - Nothing proves the patched layouts against the patched RTL, so a scan
       data gate left on a low tie would pass every stated check.
     - Medium
     - Sign-off's equivalence check proves each metal revision's final
       netlist against the resynthesized patched RTL, register by register
       with ``scan_en`` held at 0, and its RTL check against the RTL; the
       specification says so. The count bench runs on both final netlists.
     - Run 50 (equiv, rtl), ``make metal-gate-checks-base`` and ``-eco``
   * - 64
     - No cell or place is given for the scan data's constant 1, and each
       group's tie-high cell already drives eight pins.
     - Low
     - Not adopted: the scan form was not kept.
     - Run 48
   * - 65
     - Scan data gates up to 1 mm away add about 100 fF to a functional
       flop's output, on paths that release 2.0 closed at +0.051 ns.
     - Low
     - Not adopted: the scan form was not kept.
     - Run 48
   * - 66
     - The claim that the timer sees no path through the scan data needs
       ``scan_en`` held at 0.
     - Low
     - The functional constraints hold ``scan_en`` and ``test_mode`` at 0
       by case analysis. The claim left with the scan form.
     - Sign-off's sdc and slack checks, run 50
   * - 67
     - Two repeater stages leave segments over 600 um on 2 mm nets, and a
       net of eight loads under 600 um each can pass 300 fF.
     - Low
     - Each far load takes the stage nearest to it; the stage count stays
       at two, and a net's total load is held by sign-off's load check.
     - Sign-off's electrical check, run 50 (0 pins over on both)
   * - 68
     - The ten read data registers would leave their direct chain links, and
       no shift run of the patched netlists is named.
     - Low
     - Not adopted: the scan form was not kept. The chains' shift runs on
       both final netlists.
     - ``make metal-gate-checks-base`` and ``-eco`` (8 chains each)

The testbench runs (``+test=NAME``) are described with the testbench. Every
check in the last column has run. The twelve testbench runs pass, and the
functional sign-off catches 29 of 30 mutants and 18 of 20 in control logic.
The reference model's floating-point check passes with a worst entry error
of 5.1 steps of Q2.14 against a tolerance of 16, and its failing mode fails
as it must at 1,737 steps; the layout check uses each of the 6,144 macro
words exactly once at two and at four lanes. The synthesis at two lanes
builds all 24 macros, the first placements and global routes are recorded
with their region densities and overflow in the runs records, and the drop
check, fed at the planned TopMetal2 crossings, reads 0.229%. Case 15 is
closed by the goal of 10,240 cycles at two lanes.
