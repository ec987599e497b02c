Join engine interface
=====================

The join engine is seen from outside through four streaming ports, an
AXI4-Lite register slave, two clocks' worth of timing inputs, two resets and
the scan ports. This page gives everything that a testbench or a driver needs:
the ports, the registers, the commands and their outcomes, the order rules of
the error stream and the arithmetic of the update. Where two requests can meet
on one address or resource, the outcome is stated, or the order is said to be
free.

Ports
-----

All ports are registered at the boundary. An output comes straight from a
flip-flop, and an input goes straight into one, except for five inputs that
also steer logic. ``coef_out_ready``, ``s_axi_bready`` and ``s_axi_rready``
steer their own output registers. ``err_valid``, ANDed with ``err_ready``,
steers the error port's skid buffer and the next state of ``err_ready``.
``coef_in_valid``, ANDed with ``coef_in_ready``, is added into the 11-bit beat
counter, and the counter's carry decides the next state of ``coef_in_ready``.
Its path is given in Join engine specification, section Port paths as built.
Every streaming port follows the usual valid/ready rule: a beat moves on a
rising edge of ``clk`` at which both are high, and a source holds valid and
data until its beat moves.

.. list-table:: Clocks, resets and test
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``clk``
     - in
     - 1
     - Core clock, 158.976 MHz (6.290 ns)
   * - ``rst_n``
     - in
     - 1
     - Core reset, active low
   * - ``s_axi_aresetn``
     - in
     - 1
     - Register file reset, active low
   * - ``s_axi_phase``
     - in
     - 1
     - High during the ``clk`` cycle that begins with a rising edge of the
       chip's AXI clock
   * - ``scan_en``
     - in
     - 1
     - Scan shift enable
   * - ``test_mode``
     - in
     - 1
     - Opens every clock gate and bypasses both reset synchronizers
   * - ``scan_in``
     - in
     - 8
     - Scan chain inputs
   * - ``scan_out``
     - out
     - 8
     - Scan chain outputs

.. list-table:: Error ingest (west)
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``err_valid``
     - in
     - 1
     - Beat valid
   * - ``err_ready``
     - out
     - 1
     - Beat accepted when high with ``err_valid``
   * - ``err_data``
     - in
     - 48
     - Two complex samples, see below
   * - ``err_line``
     - in
     - 3
     - Line of both samples
   * - ``err_group``
     - in
     - 7
     - Tone group of sample 0, even in a legal beat; sample 1 is group
       ``err_group + 1``
   * - ``err_symbol``
     - in
     - 4
     - Sync symbol index, 0 to 15

.. list-table:: Layout of ``err_data``
   :header-rows: 1

   * - Bits
     - Field
   * - 11:0
     - Sample 0, real, 12-bit two's complement
   * - 23:12
     - Sample 0, imaginary
   * - 35:24
     - Sample 1, real
   * - 47:36
     - Sample 1, imaginary

.. list-table:: Coefficient ports
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``coef_in_valid``
     - in
     - 1
     - Column beat valid (south edge)
   * - ``coef_in_ready``
     - out
     - 1
     - High from a LOAD until its 1,024th beat is taken, an ABORT or a
       core reset, and low otherwise
   * - ``coef_in_data``
     - in
     - 256
     - One column of one group
   * - ``coef_out_valid``
     - out
     - 1
     - Column beat valid (east edge, north edge after the ECO)
   * - ``coef_out_ready``
     - in
     - 1
     - Beat accepted when high with ``coef_out_valid``
   * - ``coef_out_data``
     - out
     - 256
     - One column of one group

A column beat carries row ``e`` (0 to 7) of the column in bits
``32e+15:32e`` (real part) and ``32e+31:32e+16`` (imaginary part). Each part
is Q2.14 two's complement, so 16384 stands for 1.0. Both coefficient streams
run in group-major order: beat ``b`` (0 to 1023) holds column ``b mod 8`` of
tone group ``b / 8``.

.. list-table:: AXI4-Lite slave (west), clocked by the AXI clock
   :header-rows: 1

   * - Port
     - Dir
     - Width
   * - ``s_axi_awaddr``, ``s_axi_araddr``
     - in
     - 12
   * - ``s_axi_awvalid``, ``s_axi_wvalid``, ``s_axi_bready``, ``s_axi_arvalid``, ``s_axi_rready``
     - in
     - 1
   * - ``s_axi_wdata``
     - in
     - 32
   * - ``s_axi_wstrb``
     - in
     - 4
   * - ``s_axi_awready``, ``s_axi_wready``, ``s_axi_bvalid``, ``s_axi_arready``, ``s_axi_rvalid``
     - out
     - 1
   * - ``s_axi_bresp``, ``s_axi_rresp``
     - out
     - 2
   * - ``s_axi_rdata``
     - out
     - 32

AXI clock and ``s_axi_phase``
-----------------------------

The AXI clock of the chip is the core clock divided by two at the top level.
The block does not divide. It registers ``s_axi_phase`` in a flip-flop that no
reset touches, and that flip-flop enables the clock gate that makes the
block's AXI clock, ``axi_clk``. The gate therefore passes every second rising
edge of ``clk``, exactly those at which the chip's AXI clock rises, and the
AXI ports are sampled and driven on the chip's AXI edges. Drive
``s_axi_phase`` high in the ``clk`` cycle that starts with an AXI edge and low
in the other. The first AXI edge seen by the block comes two ``clk`` edges
after the first cycle in which ``s_axi_phase`` is high. A core reset alone
leaves ``axi_clk`` running. In ``test_mode`` the gate is open and the register
file runs on ``clk``.

Resets
------

Each reset is sampled by a two-stage synchronizer on its own domain's clock,
so both assertion and release take effect at a clock edge, and recovery and
removal are checked at every clear pin for both edges. In each
domain the handshake outputs are forced inactive first, and the rest of the
domain is cleared at the next edge of its clock, so that a running neighbour
never completes a transfer with logic that is being cleared.

.. list-table:: Reset timing, counted in rising edges of the domain's clock
   :header-rows: 1

   * - Reset
     - Handshakes inactive
     - Domain cleared
     - Domain released
   * - ``rst_n`` (``clk``)
     - 3rd edge after it falls
     - 4th edge after it falls
     - 4th edge after it rises
   * - ``s_axi_aresetn`` (``axi_clk``)
     - 3rd edge after it falls
     - 4th edge after it falls
     - 4th edge after it rises

The handshake outputs are released together with the rest of the domain, so
a ready or valid output rises no earlier than one edge after the release.
A reset must therefore be held for at least four edges of its domain's clock,
with the clock running. In ``test_mode`` both synchronizers are bypassed and
the resets act at once.

Because assertion is synchronized, ``s_axi_bvalid`` and ``s_axi_rvalid`` can
stay high until the third ``axi_clk`` edge after ``s_axi_aresetn`` falls,
where AXI asks for them to be low while the reset is asserted. The master is
reset with the same signal and must ignore them then. The delay is kept so
that a register file reset never changes a core register in the middle of a
``clk`` cycle.

While a domain is in reset, no port behind it accepts or offers a transfer:
``err_ready``, ``coef_in_ready`` and ``coef_out_valid`` are low during a core
reset, and ``s_axi_awready``, ``s_axi_wready``, ``s_axi_arready``,
``s_axi_bvalid`` and ``s_axi_rvalid`` are low during a register file reset.

.. list-table:: A reset of one domain alone
   :header-rows: 1

   * - Reset
     - Effect on its own domain
     - Effect on the other domain
   * - ``rst_n``
     - The sequencer returns to idle, the load, the acquisition and any join
       are lost, STATUS and the core flags and counts are cleared, and the
       latched configuration is unlocked. Memory contents are kept but no
       longer valid (LOADED is 0).
     - The register file keeps its registers and goes on answering. A
       CONTROL write taken from the 3rd edge after ``rst_n`` falls through
       the 4th edge after it rises gets SLVERR and has no effect, and a read
       taken in that window returns STATUS as 0x80 (CORE_RESET), the core's
       bits of FLAGS as 0, and DISCARD_COUNT, SINGULAR_COUNT and
       SATURATION_COUNT as 0.
   * - ``s_axi_aresetn``
     - Every register returns to its reset value, the AXI-side flag
       CONFIG_LOCKED is cleared, and an outstanding response is lost.
     - None. A join in progress goes on with the configuration latched at
       ACQUIRE, and no command is issued by the reset.

After a reset ends, the first access is served normally. A register access
presented in the first ``axi_clk`` cycle after ``s_axi_aresetn`` releases is
taken with the usual handshake latency. An error beat presented in the first
``clk`` cycle after the core releases waits for ``err_ready``, which rises at
the 5th edge after ``rst_n`` rises, so that beat moves at the 6th. It is
discarded as out of phase unless an acquisition has been started.
``coef_in_ready`` stays low after a core reset until a LOAD is taken, so the
first coefficient beat after a core reset is the first beat of the next load.

Operation
---------

A join runs in four phases: load, acquire, update and unload. Load and
acquire may overlap, since they use different memories.

1. Write LOAD. The block raises ``coef_in_ready`` and takes 1,024 column
   beats, the current inverse of the 128 tone groups in group-major order.
   STATUS.LOADED is set after the last beat has been written.
2. Write SLOT0, SLOT1, ACTIVE, SCALE and PILOT, then ACQUIRE. The block
   latches the configuration into the core domain, clears the correlation
   memories and accumulates error beats until every active line has delivered
   its 1,024 beats. STATUS.ACQUIRED is then set.
3. Write START. Every enabled slot gets a column update and a row update in
   every tone group.
4. The updated inverse streams out on the coefficient-out port in the load
   order, and STATUS.DONE is set once the last beat has been accepted.

After DONE the memories hold the updated inverse, LOADED stays set,
ACQUIRED is cleared, and a new join may begin with ACQUIRE alone. Do this
only while the precoder's inverse is unchanged since that unload, for
example with tracking paused, because the next unload overwrites it with the
block's copy. Otherwise LOAD the current inverse again.

Commands
~~~~~~~~

A command is written to CONTROL. A write that sets ABORT performs ABORT alone.
Otherwise a write that sets more than one of LOAD, ACQUIRE and START does
nothing and sets COMMAND_ERROR. A write that sets none of them does nothing
and sets no flag, whether bits 3:0 are 0 or ``s_axi_wstrb[0]`` is low.
Commands take effect in the order that their writes complete.

.. list-table::
   :header-rows: 1

   * - Command
     - Taken when
     - Outcome
     - Otherwise
   * - LOAD
     - Not updating or unloading
     - LOADED is cleared, the beat count restarts at 0 and ``coef_in_ready``
       rises. A LOAD during a load restarts it. Beats accepted before the
       LOAD are written where the old count put them.
     - COMMAND_ERROR, nothing changes
   * - ACQUIRE
     - Not acquiring, not acquired, not updating or unloading, and the
       configuration legal
     - The configuration is latched and locked, the correlation memories
       and discard counts are cleared, and acquisition begins. While the
       memories are cleared (256 cycles) ``err_ready`` falls after at most
       two more beats, which are held until the clear ends.
     - COMMAND_ERROR, nothing changes
   * - START
     - LOADED and ACQUIRED, not updating or unloading
     - The update phase begins, then the unload.
     - START_ERROR, nothing changes; the write is answered normally
   * - ABORT
     - Not updating or unloading
     - A load in progress ends and LOADED stays 0. An acquisition in
       progress or complete ends, ACQUIRED is cleared and the configuration
       is unlocked. A completed load is kept. ABORT during the clear ends the
       acquisition, and the clear runs to its end with ``err_ready`` low.
     - COMMAND_ERROR, nothing changes

The configuration is legal when at least one slot is enabled, every enabled
slot's line is in ACTIVE, and two enabled slots name different lines.

The configuration registers (SLOT0, SLOT1, ACTIVE, SCALE, PILOT) are locked
from an accepted ACQUIRE until DONE or ABORT. A write to one of them while
locked leaves the register unchanged, is answered with OKAY and sets
CONFIG_LOCKED. Software should therefore read back what it wrote if it has
not checked STATUS first.

To give up a join whose line has stopped sending, write ABORT and then a new
ACQUIRE with a changed ACTIVE. The loaded inverse is kept.

The coefficient-in stream has no start marker, so the source must begin
every load at beat 0. Hold ``coef_in_valid`` low from before the LOAD write
until its write response, and after a core reset or an ABORT of a load
discard the stream in progress and start again at beat 0 after the next
LOAD. Likewise the precoder must restart its count of coefficient-out beats
when the core is reset, because a reset during the unload ends it and the
next unload starts again at beat 0. The beats of an unload that a core
reset ends are not a whole inverse. The precoder must not use them, and the
join is made again from a new LOAD.

Every active line must have its own PILOT value. The block does not check
this, and two active lines with one pilot corrupt the new column and row of
a joiner without a flag.

Error stream
~~~~~~~~~~~~

``err_ready`` is high whenever the core is out of reset, except while the
correlation memories are being cleared and while the correlators are busy with
earlier beats. During an acquisition an accumulated beat takes 5 ``clk``
cycles at the port, or 13 for a beat of a joiner's line, and a discarded beat
takes one. At four lanes, beats of neighbouring group pairs can overlap. Every
beat that is accepted is either accumulated or discarded, and each discard is
counted in DISCARD_COUNT and flagged in FLAGS. A beat is judged when it leaves
the port's two-beat skid buffer, so a beat accepted in the last cycles before
an ACQUIRE takes effect is judged under the new acquisition; send a stale beat
at least four ``clk`` cycles before the ACQUIRE write is taken if it must be
discarded. A sample that has been judged but not yet accumulated when ABORT or
ACQUIRE takes effect is dropped. The checks are made in this order, and the
first that applies decides:

.. list-table::
   :header-rows: 1

   * - Beat
     - Outcome
   * - Any beat while not acquiring (idle, loading only, acquired, updating,
       unloading, done)
     - Discarded, DISCARD_PHASE
   * - Line not in the latched ACTIVE mask, or odd ``err_group``
     - Discarded, DISCARD_TAG
   * - Line already complete, or (``err_symbol``, ``err_group / 2``) not the
       line's expected pair
     - Discarded, DISCARD_ORDER
   * - Otherwise
     - Accumulated; the line's expected pair advances

Each active line must deliver its beats in a fixed order: symbol 0 with group
pairs 0 to 63, then symbol 1, and so on to symbol 15, 1,024 beats in all.
Beats of different lines may interleave freely. A line is complete after its
1,024th beat. The expected pair of every line is reset by ACQUIRE. A sample
value of -2048 is clamped to -2047 in both parts, so that every correlation
sums exactly 16 terms of at most 2047 and fits 16 bits.

Measurement model
~~~~~~~~~~~~~~~~~

During a join, the sync symbols that carry the pilots are assumed not to be
precoded, so that line ``i``'s error on symbol ``t`` is the normalized
channel's row ``i`` applied to the pilot chips of symbol ``t``. The pilot
chip of line ``i`` on symbol ``t`` is ``p_i(t) = (-1)^popcount(PILOT_i AND
t)``, the Walsh-Hadamard row PILOT_i. For joiner slot ``j`` on line ``L_j``,
summing over the 16 symbols:

- ``C[i][j] = sum_t e_i(t) p_Lj(t)``, the correlation of line ``i``'s error
  with the joiner's pilot, estimates the new column;
- ``R[j][k] = sum_t e_Lj(t) p_k(t)``, the correlation of the joiner's error
  with line ``k``'s pilot, estimates the new row.

Both are exact sums kept in 16 bits, real and imaginary. A tone group uses
its own samples only.

Arithmetic of the update
~~~~~~~~~~~~~~~~~~~~~~~~

Notation: ``P`` is a group's 8x8 inverse, entries Q2.14. For complex
integers, ``a*b`` is the exact complex product. ``rnd(v) = floor((v + 8192)
/ 16384)``, rounding half up from 28 to 14 fraction bits. ``sat(v)`` clamps a
real or imaginary part to -32768..32767 and sets SATURATION when it clamps.

The estimate of a correlation ``c`` with shift ``S`` (SCALE) is ``est(c) =
floor((c + 2^(S-1)) / 2^S)`` for ``S`` > 0 and ``c`` for ``S`` = 0, in each
part.

For every tone group, the block applies in order: the column update of slot
0, the row update of slot 0, the column update of slot 1 and the row update
of slot 1, skipping a slot that is not enabled. Each uses the inverse left by
the one before.

Column update of slot ``j`` on line ``L``:

- ``u_i = est(C[i][j])`` for ``i`` not ``L``, and ``u_L = 0``;
- ``x_i = sat(rnd(sum_k P[i][k] * u_k))``, summed exactly before rounding;
- ``y_k = P[L][k]``;
- ``a = x_L``.

Row update of slot ``j`` on line ``L``:

- ``w_k = est(R[j][k])`` for ``k`` in the latched ACTIVE mask and not the
  line of an enabled slot, and ``w_k = 0`` otherwise;
- ``x_i = P[i][L]``;
- ``y_k = sat(rnd(sum_i w_i * P[i][k]))``, summed exactly before rounding;
- ``a = y_L``.

Both then continue alike. The denominator is ``d = 16384 + a`` in 18 bits,
real part ``dr = 16384 + Re a`` and imaginary part ``di = Im a``, with no
saturation. Its squared magnitude is ``m = dr^2 + di^2``.

- If ``m < 2^20`` (``|d|^2`` below 1/256), the update is skipped for this
  group, SINGULAR is set and SINGULAR_COUNT advances. The group's next update
  goes ahead.
- Otherwise let ``e = floor(log2 m)`` (20 to 32), ``M = floor(m * 2^(32-e) /
  2^16)`` (65536 to 131071) and ``n = floor(M / 1024) mod 64``. The first
  reciprocal estimate is ``R0 = floor(2^32 / (66048 + 1024 n) + 1/2)``. One
  Newton step gives ``F = 2^33 - M * R0`` and ``R1 = floor((R0 * F + 2^31) /
  2^32)``.
- The scaled reciprocal ``r = conj(d) / |d|^2`` has 14 fraction bits:
  ``Re r = floor((dr * R1 + 2^(e-13)) / 2^(e-12))`` and ``Im r = floor((-di *
  R1 + 2^(e-13)) / 2^(e-12))``, each clamped to 20 bits (-524288..524287,
  setting SATURATION).
- For every column ``k``: ``z_k = sat(rnd(y_k * r))``.
- For every row ``i`` and column ``k``: ``P[i][k] := sat(P[i][k] -
  rnd(x_i * z_k))``.

Registers
---------

Registers are 32 bits wide at word addresses, decoded from
``s_axi_awaddr[11:2]`` and ``s_axi_araddr[11:2]``; the two low address bits
are ignored. Reserved bits read 0 and are ignored on write. ``s_axi_wstrb``
masks writes per byte, also for CONTROL and FLAGS.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ID
     - RO
     - 0x4A45_01_LANES
     - [31:16] 0x4A45, [15:8] version 0x01, [7:0] number of update lanes
   * - 0x004
     - CONTROL
     - WO, reads 0
     - 0
     - [0] LOAD, [1] ACQUIRE, [2] START, [3] ABORT
   * - 0x008
     - STATUS
     - RO
     - 0x80 during a core reset, else 0
     - [0] LOADING, [1] LOADED, [2] ACQUIRING (including the clear),
       [3] ACQUIRED, [4] UPDATING, [5] UNLOADING, [6] DONE,
       [7] CORE_RESET, [15:8] LINE_COMPLETE per line, [26:16] LOAD_COUNT
       (beats taken since the last LOAD, 0 to 1024, kept when the load
       completes or is aborted), [27] LOCKED
   * - 0x00C
     - FLAGS
     - RW1C
     - 0
     - [0] START_ERROR, [1] COMMAND_ERROR, [2] CONFIG_LOCKED,
       [3] SINGULAR, [4] SATURATION, [5] DISCARD_PHASE, [6] DISCARD_TAG,
       [7] DISCARD_ORDER
   * - 0x010
     - SLOT0
     - RW, locked
     - 0
     - [0] ENABLE, [6:4] LINE
   * - 0x014
     - SLOT1
     - RW, locked
     - 0
     - [0] ENABLE, [6:4] LINE
   * - 0x018
     - ACTIVE
     - RW, locked
     - 0
     - [7:0] one bit per line
   * - 0x01C
     - SCALE
     - RW, locked
     - 0
     - [3:0] shift S of the estimates
   * - 0x020
     - PILOT
     - RW, locked
     - 0
     - [4i+3:4i] PILOT_i, Walsh-Hadamard row of line i
   * - 0x030
     - DISCARD_COUNT
     - RO
     - 0
     - [7:0] phase, [15:8] tag, [23:16] order discards since ACQUIRE, each
       saturating at 255
   * - 0x034
     - SINGULAR_COUNT
     - RO
     - 0
     - [8:0] updates skipped since START, saturating at 511

DONE stays set until the next accepted ACQUIRE or START. LINE_COMPLETE and
the discard counts are cleared by ACQUIRE. CONFIG_LOCKED belongs to the
register file and is cleared by ``s_axi_aresetn``; every other flag belongs
to the core and is cleared by ``rst_n``. A flag set in the same cycle as a
write of 1 to it stays set.

AXI4-Lite behaviour
~~~~~~~~~~~~~~~~~~~

The slave takes one write and one read at a time. Its inputs are registered,
so it answers from what the master drove one cycle earlier. Counting
``axi_clk`` cycles, ``s_axi_awready`` and ``s_axi_wready`` are high in cycle
n+1 exactly when ``s_axi_awvalid`` and ``s_axi_wvalid`` were both high in
cycle n-1 and both the ready and ``s_axi_bvalid`` were low in cycle n.
``s_axi_bvalid`` rises in the cycle after the handshake. Likewise
``s_axi_arready`` is high in cycle n+1 exactly when ``s_axi_arvalid`` was
high in cycle n-1 and both ``s_axi_arready`` and ``s_axi_rvalid`` were low
in cycle n, and ``s_axi_rvalid`` rises with the data in the cycle after the
handshake. A write or a read therefore takes at least three cycles from
valid to ready. The slave takes the transfer at the end of its ready cycle,
so the master must hold its valid signals and their payload until the
handshake, as AXI requires.

.. list-table:: Responses
   :header-rows: 1

   * - Access
     - Response
   * - Read or write of a mapped, accessible register
     - OKAY
   * - Write to a locked configuration register
     - OKAY, register unchanged, CONFIG_LOCKED set
   * - Write to CONTROL while the core is in reset
     - SLVERR, no effect
   * - Write to ID, STATUS, DISCARD_COUNT or SINGULAR_COUNT
     - SLVERR, no effect
   * - Read or write of an unmapped address
     - SLVERR; a read returns 0

Reads and writes proceed independently. A read whose address is taken in the
same ``axi_clk`` cycle as a write to the same register returns the value
before the write; otherwise it returns the value after every write taken
before it. Except in the window of a core reset given in section Resets, a
read returns the core's state in the ``clk`` cycle that ends at the edge at
which its address is taken. A command takes effect in the core within four
``clk`` cycles after its write is taken, so STATUS read after ``s_axi_bvalid``
shows it.

Metal revision
--------------

Release 2.1 is a metal revision of release 2.0 (base and ECO revision)
that adds one read-only register. Every other word of the 1,024, every
port and every cycle is as in release 2.0, and ID is unchanged, so software
tells release 2.1 from 2.0 by the response to a read of 0x044 (OKAY against
SLVERR).

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x044
     - SATURATION_COUNT
     - RO
     - 0
     - [9:0] rank-one updates since START in which a saturation was
       reported, over both lanes

The count advances once for every update of a tone group that clamps at
least one value and so sets SATURATION (``x``, ``y``, ``r``, ``z`` or a
written coefficient), however many values it clamps. An update that clamps
in its vector pass and then proves singular counts. A START with two
joiners applies at most 4 x 128 = 512 updates, so the count never wraps.

A lane reports the clamps of an update's written coefficients up to five
cycles into the next update's period (or into the drain after its last
update), and the first clamp of an update no sooner than its thirteenth
cycle. Each report is counted with the update that made it, because a lane's
record of an update is closed in the seventh and eighth cycles of the next
update's period. The count takes new updates every second core cycle. It is
final within two core cycles after STATUS.UPDATING falls, so it is final
when DONE is set, and reads during an update never decrease.

.. list-table:: SATURATION_COUNT access
   :header-rows: 1

   * - Access
     - Outcome
   * - Read
     - OKAY, the count (release 2.0: SLVERR, 0)
   * - Read while the core is in reset (STATUS.CORE_RESET)
     - OKAY, 0
   * - Write
     - SLVERR, no effect (as in release 2.0)
   * - Accepted START
     - clears the count; from the core cycle after the START is taken until
       the count is cleared the register reads 0, so a read issued after the
       START write's response returns the new START's count
   * - Refused START (START_ERROR), ACQUIRE, LOAD, ABORT, ``s_axi_aresetn``
     - no effect on the count
   * - ``rst_n``
     - clears the count

A read taken before the START takes effect in the core (at most four core
cycles after the START write is taken) returns the previous START's count.

Throughput
----------

The update phase takes each lane at most 80 cycles per rank-one update of a
group, so a joining line takes at most 256 x 80 / LANES cycles, 10,240 at
the two lanes built. The testbench measures it from START to the first
``coef_out_valid``, divided by the enabled slots.
