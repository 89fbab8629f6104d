tcp_splice design plan
======================

The TCP splice engine joins a client connection to a server connection inside the load
balancer's DPU. Every TCP header that the flow classifier sends it gets the pair's sequence
delta added, the opposite delta subtracted from its acknowledgment and SACK edges, its
timestamps offset, its window rescaled (unless SYN is set) and its checksum patched. The engine
then passes the header to the deparser exactly 12 core cycles after its first beat came in. The
payload never enters the block. We take one header every two cycles, which is 500 million
headers per second at 1.0 GHz.

The block is flat, in ASAP7, with 24 SRAM macros for a table of 2,048 pairs and the analog
team's PLL as a black box. Ports, registers, the rewrite and every outcome seen from outside
are given in the interface description (tcp_splice interface). This plan covers how the
engine does it, and the sizes and margins behind the floorplan, clocks and power.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 30 55 15

   * - Module
     - Job
     - Cells (est.)
   * - ``header_aligner``
     - L2 and L3 decode, TCP offset and end, 60-byte TCP header extraction
     - 4,000
   * - ``option_locator``
     - scan of the 40 option bytes in three stages, SACK and TS positions, malformed flag
     - 8,000
   * - ``pair_table``, ``pair_bank`` x8, ``bank_read_mux``
     - banks and their channel registers, slot schedule, command arbitration, table clear,
       288-bit read mux register
     - 4,500
   * - ``state_update``
     - forwarding compare, update of B and C, record register, write-back data
     - 2,000
   * - ``rewrite_adders``
     - sequence, acknowledgment and window in cycle 6, SACK edges and timestamps in cycle 7
     - 4,000
   * - ``checksum_patcher``
     - incremental checksum over the 25 candidate halves
     - 4,000
   * - ``delay_line``, ``header_merge``
     - beat delay, merge of the rewritten bytes, egress register
     - 14,500
   * - ``register_port``
     - AHB-Lite slave, staging, PLL control, command and snapshot handshakes
     - 3,000
   * - ``statistics``
     - ``STAT_COUNTERS`` counters of 48 bits
     - 4,500
   * - ``clock_reset``
     - clock mux, reset and lock synchronizers, core-ready hold-down
     - 500

The top module ``tcp_splice`` holds the ingress and egress control and the slot phase, and the
PLL instance ``u_pll`` sits at its top level. Kit cells appear only in the wrappers
``sram_256x128``, ``sram_256x32``, ``clock_gate``, ``clock_mux``, ``sync_2ff`` and
``reset_sync``.

Pipeline
--------

A free-running slot of two cycles (phase 0 and phase 1) starts after core reset. A first beat is
taken only in phase 0 and a second beat only in phase 1. Cycle 0 is the cycle in which the
first beat is taken, and each row below is registered at the end of its cycle.

.. list-table::
   :header-rows: 1
   :widths: 8 46 46

   * - Cycle
     - Header path
     - Pair-record path
   * - 0
     - ingress register, beat 0 with its sideband and ``tlast``
     -
   * - 1
     - beat 1 registered, L2 and L3 decode of beat 0, TCP offset
     -
   * - 2
     - 60-byte TCP header extracted from both beats
     -
   * - 3
     - seq, ack, window, flags, doff check, option scan 1
     - bank address register in the channel
   * - 4
     - option scan 2
     - SRAM read of A, B and C (phase-0 edge)
   * - 5
     - option scan 3, malformed flag, first SACK and TS positions
     - read mux register, 288 bits
   * - 6
     - seq, ack and window rewritten, SACK and TS fields extracted
     - state update into the record register and the write-data register, gated by the
       registered error
   * - 7
     - SACK edges and timestamps rewritten
     - write-back of B and C (phase-1 edge)
   * - 8
     - checksum carry-save sum
     -
   * - 9
     - checksum fold
     -
   * - 10
     - merge into beat 0
     -
   * - 11
     - egress register beat 0, merge into beat 1
     -
   * - 12
     - beat 0 on ``out_*``, egress register beat 1
     -
   * - 13
     - beat 1 on ``out_*``
     -

The record path starts in cycle 3, two cycles later than the first plan, so that the update in
cycle 6 can be gated by the malformed-options flag registered at the end of cycle 5. The rewrite
reads A and the C fields it needs (scales, enables, valid) from the read mux register, never from
the forwarded record, because only an install changes them. The read mux register holds A with
the header's own direction first, so no direction select sits in front of the adders. A read-back
takes direction 0 and gets A in its stored order.

The delay line moves one beat per cycle, beat 1 one cycle behind beat 0, so a single line of
576 bits (data and keep) plus the sideband serves both beats, and one merge unit handles
beat 0 in cycle 10 and beat 1 in cycle 11. The rewritten fields are held for two cycles for
that. Every header leaves in cycle 12 whatever its content. The requirement allows 14 cycles,
so two cycles stay in reserve for repeater stages if placement needs them, and any such stage
is added to every header alike.

Stages of the delay line are clock gated by the valid bit of the beat entering them, through
``clock_gate`` with ``scan_en`` on its test enable.

Pair table
----------

Banks and records
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 8 20 18 54

   * - Macro
     - Master
     - Size (um)
     - Access
   * - A
     - ``fakeram_256x128``
     - 16.72 x 84
     - header read, install write
   * - B
     - ``fakeram_256x128``
     - 16.72 x 84
     - header read, write-back, install write, read-back
   * - C
     - ``fakeram7_256x32``
     - 8.36 x 42
     - as B, plus the table clear

Bank is ``pair[2:0]`` and row ``pair[10:3]``, so consecutive pairs fall in different banks.
Instances are named ``u_pair_table.g_bank[i].u_bank.u_a.u_macro`` (and ``u_b``, ``u_c``). The
kit's SRAM models OR on write, so simulation uses the project's own read-first models in
``views/sram``. The only Liberty of the macros is typical (218 ps clock to output, 50 ps setup
and hold), so they are timed with a 10% derate and every figure that rests on them is an
estimate.

Slot schedule
~~~~~~~~~~~~~

Reads and installs use phase-0 edges, and write-backs use phase-1 edges, so no single-port
macro sees two accesses at one edge.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Edge
     - Users, at most one per bank and one per read mux
   * - phase 0 of slot s + 2
     - read for the header taken in slot s, or an install in a bank with no header read, or a
       read-back when no bank has a header read
   * - phase 1 of slot s + 3
     - write-back of B and C for the header taken in slot s, when it updated its pair
   * - every edge of the clear
     - C = 0 at one row in all eight banks

A header's write-back lands three cycles after its read, so the header of the next slot reads
a stale record when it has the same pair. The header two slots later reads after the
write-back. That leaves exactly one forwarding source.

Forwarding
~~~~~~~~~~

The record register holds B and C of the last pass through the state update. A qualifier bit
records that the register was loaded at the previous phase-0 edge, and it is cleared at a
phase-0 edge with no pass in the state update. A pass takes B and C from the record register
when the qualifier is set, the record is forwardable and the full 11-bit pair matches. It takes
them from the read mux register otherwise. The pair compare is registered a cycle early from the
pair indices, so the loop in cycle 6 is record register, select, update and record register.
One shared write-data register, beside the state update, is loaded at the same edge as the
record register and drives the write-back in cycle 7. Cycle 7 has no logic on this path, so the
long wires to the eight banks take the whole cycle. A header writes back only when it updated the record (valid pair and no
header error).

Installs
~~~~~~~~

The arbiter knows each read edge two slots ahead, since a header taken in slot s reads in slot
s + 2. At the edge that ends each phase 1 (where ``in_tready`` for the next phase 0 is
registered) a pending install looks at the next two read edges of its bank:

1. If the next read edge has no header read in its bank, the install writes A, B and C there.
2. Otherwise, if the read edge one slot later is free, it waits one slot and takes that edge.
3. Otherwise ``in_tready`` is held low for the next phase 0, which frees the read edge two slots
   later, and the install takes it.

So an install starts within two slots and holds at most one slot of ingress. At the install
edge the header of the same pair in the state update (it read one slot earlier) has its
write-back cancelled and its record marked not forwardable. It keeps the old deltas for its own
rewrite. Headers that read later see the installed record.

Read-back
~~~~~~~~~

A read-back follows the same three steps, except that it needs a read edge at which no bank has
a header read, because every bank shares one read mux register. It then runs down the record
path as a header without an update. The state update takes B and C from the record register
when the previous slot held the same pair, so the read-back includes that header's update. It
loads the record register (forwardable), writes nothing back and cancels nothing. Its result is A
from the read mux register and B and C from the record register, 288 bits, held for the
handshake.

Table clear
~~~~~~~~~~~

After every core reset a counter writes C = 0 in one row per cycle, in all eight banks at once,
for 256 cycles. Ingress is held off, and the core accepts no command until the clear has ended.
The core-ready flop is set when the clear ends and feeds the register port.

Model check
-----------

The read-modify-write with forwarding, installs and read-backs is the block's memory ordering
protocol, so it was model-checked in Murphi before the RTL (``model/pair_record.m``, run by
``make model``, outside CI). The model steps the record path one core clock edge at a time with
the schedule above and only the stalls and bypasses stated here: the held slot, forwarding from
the previous slot, and the cancel and mark at an install. It has two banks with the shared read
mux, three pairs (two in bank 0 and one in bank 1), headers of both directions and with or
without a header error, and one command at a time, an install or a read-back of any pair,
arriving at any slot.

Record data is abstract. Each copy of a record (SRAM, read mux register, record register,
expected value) carries its owner pair, an install epoch for B and C, a version for A and, for
each direction, the number of ordered updates it lacks. A header is ordered at its read edge,
where every current copy of its pair falls one update further behind. This keeps the state
small without absolute counters.

It checks:

* every header's update starts from the record with all updates ordered before it, of its own
  pair and epoch;
* a read-back returns the record with every update ordered before it;
* an install replaces the record and no earlier header's write-back reaches it;
* with no header of a pair between read and write-back, the SRAM holds the ordered record;
* at most one access per bank and one read into the read mux per edge;
* the record register still holds a header's record at its write-back;
* a command holds ingress for at most one slot, and an install is carried out at most six core
  cycles, and a read-back's record is complete at most eight, after the phase-0 edge that
  accepts it, so every command completes.

Commands start at phase-0 edges only in the model, because one accepted at a phase-1 edge
behaves as one accepted a cycle later. Header errors are given direction 0 only, because an
error header never uses its direction. Dropping both reductions gives 6.6 million states and
about 220 s, which is too close to the five-minute limit of ``make model``.

It leaves out the header path and the rewrite, the table clear and core reset, the command
and snapshot handshakes across the clock domains, second beats and dropped beats (which only
free read edges), and pairs that are not valid (a not-valid pair gates the update exactly as a
header error does). The clear and resets are covered by testbench runs instead.

.. list-table:: Results (rumur 2025.02.02, 4 threads)
   :header-rows: 1
   :widths: 40 60

   * - Run
     - Result
   * - as specified
     - no error, 1,268,032 states, 7,488,736 rules fired, 38 s
   * - fault 5, install mark left out
     - no error, same states

The model decided these points, which the RTL follows:

* The forwarding compare is qualified by the previous slot and uses the full pair index. A
  compare on the bank alone forwards one pair's record into another pair of the same bank.
* A record register that keeps its contents in an idle slot needs the install mark, or a header
  two slots after a cancelled one forwards the record from before the install. With the
  previous-slot qualifier the mark is redundant (fault 5 passes). We keep both.
* Write-back only when the header updated the record, and never for a read-back.
* The arbiter decides at the end of phase 1 from the two following read edges, and holds one
  slot only when both are taken.

Each planted fault gives a short counterexample (``make model-faults``), and each becomes a
testbench case. The bench cannot place a command on an exact core edge through the clock
crossing, so these cases sweep the CMD write over a window of slots while headers stream.

.. list-table::
   :header-rows: 1
   :widths: 24 38 38

   * - Fault
     - Counterexample
     - Testbench case
   * - 1 no forwarding
     - header of pair P, then a read-back of P reading in the next slot, returns the record
       without the header's update
     - same-pair headers in consecutive slots in both directions, and read-backs of P one slot
       after a header of P
   * - 2 read-back checked against its own bank only
     - header of bank 0 and read-back of bank 1 read at the same edge, two reads into the mux
     - read-backs of every bank under full header load in other banks, checking both the
       read-back and the headers' rewrite
   * - 3 install cancels nothing
     - header of P, install of P one slot after its read, the header's write-back overwrites
       the installed B and C
     - install of P while headers of P stream, then check the following headers and a
       read-back against the installed record
   * - 4 record register kept while idle, no mark
     - header of P, install of P at the next read edge, empty slot, header of P forwards the
       record from before the install
     - header of P, install, one empty slot, header of P
   * - 6 forwarding compare on the bank only
     - read-back of pair 1 then header of pair 0 (one bank) in consecutive slots, foreign record
     - headers of two pairs of one bank (for example 0 and 8) in consecutive slots, with
       read-backs between
   * - 7 no held slot
     - install of P with a header of P's bank in every slot, never started
     - install and read-back under full load in one bank, checking one held slot and
       completion

Ingress, egress and reset control
---------------------------------

The ingress control is a small state machine in the top module: idle, second beat due, and
owing a ``tlast`` beat. ``in_tready`` is registered, and its next value depends on
``in_tvalid`` and ``in_tlast`` of the current cycle (a first beat without ``tlast`` makes the
next phase 1 ready, and a missing second beat starts the owed-``tlast`` state). The
missing-second-beat and more-than-two-beats flags travel with the header as header errors.

``in_core_reset`` and ``out_core_reset`` are two flops, one at each edge, set by the synchronous
core reset and cleared by the first edge out of reset. ``in_tready``, ``out_tvalid`` and
``out_tlast`` are cleared by the same reset.

Register port and crossings
---------------------------

The register port runs on ``fabric_clk``. The staging registers have no reset, so a fabric
reset never changes a record that the core may be copying. Every crossing uses ``sync_2ff``.

.. list-table::
   :header-rows: 1
   :widths: 26 20 54

   * - Signal
     - Direction
     - Held data and rule
   * - ``cmd_req``
     - fabric to core
     - staging record, pair and op held while it is high
   * - ``cmd_ack``, ``cmd_busy``
     - core to fabric
     - read-back record held by the core while ``cmd_ack`` is high
   * - ``snap_req``
     - fabric to core
     - counter index held while it is high
   * - ``snap_ack``
     - core to fabric
     - 48-bit snapshot held by the core while ``snap_ack`` is high
   * - core ready
     - core to fabric
     - qualified by the hold-down
   * - PLL lock
     - PLL to fabric and core
     - status, and the hold-down cause in the fabric
   * - ``div``, ``bw``
     - fabric to PLL
     - static while the PLL runs, no synchronizer

The core takes a command when its synchronized ``cmd_req`` is high, it is idle and the clear has
ended. It copies the staging record, pair and op, sets busy, carries the command out, and sets
``cmd_ack``. When the synchronized request is low again it clears ``cmd_ack`` and busy together.
The fabric raises a request only when the synchronized busy and acknowledge are both low, and
after a fabric reset only once 16 fabric cycles have passed and they then read low. A core reset
clears the core side, and a request still held by the fabric is then taken again after the
clear. The counter snapshot uses the same scheme.

The synchronized busy and acknowledge count as a command in progress, for ``cmd_busy`` and for
the decision to run a command again, only while the fabric owns a command: from the edge that
starts a request until the request has ended and both levels read low past the 16-cycle wait.
The ownership flag is reset by ``core_rst_n`` alone, like the PLL controls, and keeps its value
over a fabric reset, like the op, pair and staging record. In functional mode the core's
handshake flops take their reset only at a core clock edge, and the core clock does not run
while ``core_rst_n`` is low, so after a power-up with ``fabric_rst_n`` released first their
levels can show a command that was never written. Without the flag the port took such levels
for a command in progress and raised a request with an op, pair and record that nobody wrote.

The hold-down of the core-ready flag is set while the PLL control reset is active, or in
functional mode while ``pll_reset`` is set or the synchronized lock is low. It clears only when
none of these holds and the synchronized ready flag reads 0. So a ready flag left at 1 by a
core clock that stopped (the PLL holds its output low in reset) is never trusted. A fabric reset
clears the hold-down. Setting it at a fabric reset would keep the flag low for good while the
core runs, because the synchronized ready flag would never read 0.

A CMD write takes one wait state, because the slave registers ``ahb_hresp`` and must see the op
in ``ahb_hwdata`` before it can answer ERROR.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1
   :widths: 18 32 17 17 16

   * - Clock
     - Source
     - func
     - bypass
     - shift
   * - ``core_clk``
     - ``clock_mux`` in ``clock_reset``: ``u_pll/clk_out`` or ``test_clk``
     - 1.0 ns, PLL
     - 1.0 ns, ``test_clk``
     - 10 ns, ``test_clk``
   * - ``fabric_clk``
     - port
     - 2.0 ns
     - 2.0 ns
     - 10 ns
   * - ``pll_ref_clk``
     - port
     - 10 ns
     - unused
     - unused
   * - ``core_clk_out``
     - generated on its port from the mux output through one buffer
     - 1.0 ns
     - 1.0 ns
     - 10 ns

The mux selects ``test_clk`` when ``test_mode`` or ``test_pll_bypass`` is set (both static). The
PLL runs at 100 MHz x ``div``, so the reset value of 10 gives 1.0 GHz. Setup uncertainty is 30 ps
on the core clock (12 ps of it PLL jitter) and 60 ps on the fabric clock, and hold uncertainty
10 ps on both.

.. list-table::
   :header-rows: 1
   :widths: 14 44 42

   * - Reset
     - Asserted by
     - Resets
   * - core
     - ``!core_rst_n``, or ``func & !lock`` with func = ``!test_mode & !test_pll_bypass``,
       through ``reset_sync`` on ``core_clk``
     - all core logic, synchronously, then the table clear
   * - fabric
     - ``!fabric_rst_n`` through ``reset_sync`` on ``fabric_clk``
     - the register port except PLL_CTRL and the staging registers, synchronously
   * - PLL control
     - ``!core_rst_n`` through its own ``reset_sync`` on ``fabric_clk``
     - PLL_CTRL, and the PLL reset pin while active

Every reset asserts asynchronously and releases after two edges of its clock. Logic uses the
synchronized reset synchronously, because ASAP7 has no scan flip-flop with an asynchronous
reset. In ``test_mode`` every ``reset_sync`` passes its input straight through and every
``sync_2ff`` bypasses its first stage. The PLL reset pin is ``pll_reset | ctl_reset_active |
test_mode``, so ``div`` and ``bw`` only move while the PLL is in reset.

.. list-table::
   :header-rows: 1
   :widths: 14 14 22 14 36

   * - Mode
     - ``test_mode``
     - ``test_pll_bypass``
     - ``scan_en``
     - Use
   * - ``func``
     - 0
     - 0
     - 0
     - PLL clock
   * - ``bypass``
     - 0
     - 1
     - 0
     - ``test_clk`` at 1 GHz
   * - ``shift``
     - 1
     - any
     - 1
     - scan shift at 100 MHz

Floorplan
---------

The outline is fixed at RTL freeze from the trial synthesis. With the present estimate of
8,100 um² of standard cells it comes out as follows.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Item
     - Area (um²)
   * - 16 macros of 256x128, 16.72 x 84 um
     - 22,472
   * - 8 macros of 256x32, 8.36 x 42 um
     - 2,809
   * - PLL, 18 x 14 um
     - 252
   * - standard cells (estimate)
     - 8,100
   * - sum
     - 33,633
   * - core at 53% utilization (sum / 0.53)
     - 63,458

At 1.6:1 that is a core of about 319 x 199 um (199 = sqrt(63,458 / 1.6)).

::

   north:  AHB pins over the north-east region
   +-------+------------------------------------------------+---------+
   | west  | north tier, banks 0-3, 84 um, R0 and MY         | east    |
   |       |   A|ch|B  A|ch|B  CC|ch|CC  A|ch|B  A|ch|B       | cycle-7 |
   |ingress|   delay line over the tier on M6                 | rewrite |
   |aligner|------------------------------------------------| checksum|
   |option | middle band, 31 um: read mux, state update,     | merge   |
   |locator|   cycle-6 rewrite, a few delay stages            | egress  |
   |       |------------------------------------------------| reg port|
   |       | south tier, banks 4-7, MX and R180, PLL gap      | stats   |
   |       |   delay line over the tier on M6                 |         |
   +-------+-----------------[PLL]---------------------------+---------+
   south:  pll_ref_clk, test_clk, core_clk_out beside the PLL, then test and scan pins

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Dimension
     - Derivation
   * - tier height 84 um
     - one A or B macro standing, two C macros stacked (2 x 42)
   * - middle band 31 um
     - 199 - 2 x 84
   * - bank group width 43.4 um
     - A, 10 um channel, B: 16.72 + 10 + 16.72
   * - C group width 26.7 um
     - two stacks of two C macros with a channel: 8.36 + 10 + 8.36
   * - tier width 200.5 um
     - 4 x 43.44 + 26.72
   * - PLL gap 28 x 19 um
     - 18 + 2 x 5 wide, 14 + 5 tall from the south edge
   * - end regions about 90 um together
     - 319 - 200.5 - 28 in the south tier

Both tiers are flush with their core edges, less the step of at most one M4 track (36 nm north,
24 nm south) that puts every SRAM pin on an M4 track: the pins are one-track squares inside the
macro's M4 obstruction, and off their tracks the detailed router failed to reach some of them
(run route4). Each macro keeps its M4 pin edge on a channel of
10 um, shared face to face by two macros and holding the bank's address and enable
registers and the hold buffers. The north tier uses R0 and MY and the south tier MX and R180,
so the read-data pins (the lower 37 um of the pin edge) face the middle band in both tiers. The
C macros stack in pairs at the middle of each tier, nearest the state update. The farthest read
pin is about 190 um from the read mux register.

The middle band holds only the read mux, the state update, the cycle-6 rewrite and a few delay
stages, at about a third of its area, because the cut across it has about 1,180 usable tracks on
M2, M4 and M6. The read mux's AND-OR is built in two halves, kept as nets through synthesis: the
west half ORs banks 0, 1, 4 and 5 and the east half banks 2, 3, 6 and 7, so each half is placed
beside its own four banks and only 288 nets of each side run to the read mux register, in place
of 1,152 (run route8). The delay line is split by byte lanes and crosses the tiers on M6 (macro
obstruction ends at M4), with its stage registers in the channels and end regions. The option
locator sits in the west region, and the cycle-7 rewrite, checksum patcher, merge, register port
and statistics in the east region. The PLL abuts the south edge west of center in a gap of the
south tier, with a 5 um placement halo and an obstruction from M1 to M7 over it and the halo.

.. list-table::
   :header-rows: 1
   :widths: 14 12 74

   * - Edge
     - Pins
     - Placement
   * - west
     - 592
     - ``in_*`` in bit order on M4 and M6, centered on the middle band
   * - east
     - 595
     - ``out_*`` in bit order on M4 and M6, centered on the middle band
   * - north
     - 88
     - ``ahb_*``, ``fabric_clk``, ``fabric_rst_n`` over the north-east region
   * - south
     - 41
     - ``pll_ref_clk``, ``test_clk`` and ``core_clk_out`` beside the PLL, then reset, test and
       scan pins

Signals route on M1 to M7, and M8 and M9 carry only power.

Clock tree
----------

The clock root is the ``clock_mux`` output at the PLL's north side, which also feeds
``core_clk_out`` through one buffer. A trunk runs north into the middle band and splits west and
east, with leaf trees into the channels and the end regions. Port registers stay within 30 ps of
the mean arrival, and the expected insertion delay is 250 to 300 ps.

SRAM clock pins hang higher in the tree so that they arrive at least 45 ps before their channel
registers at the fast corner after derates (about 75 ps at the slow corner). With a 27 to 43 ps
register clock to output, 55 ps derated SRAM hold and 10 ps uncertainty, that needs at most one
hold buffer per SRAM input, and each channel keeps room for one. The read path and the SRAM
input paths both afford the lead.

The tree builder sets the lead itself. It balances the SRAMs on a macro tree of their own
against the register tree and clocks a macro early by the insertion delay that the Liberty view
gives its clock pin. The kit's SRAM views give none, so the clock tree stage reads run-time
copies with an insertion delay of 0.160 ns on the clock pin, and every other stage and the
sign-off read the kit's views.

The builder balances gated branches coarsely, so the stage corrects the tree before its timing
repair. A gated branch more than 25 ps early at SS gets delay buffers ahead of its gate. Then,
round by round, the clock pin of a gate whose registers arrive more than 25 ps after the mean
(12 ps for the ingress and egress gates) moves up one level, to the input net of the buffer that
drives it, when that net's driver lies within 60 um of the pin. An ungated port register more
than 20 ps late is moved to the latest ungated tree buffer within 80 um whose sinks are clocked
at least 10 ps before the mean at SS, with delay buffers at the register for the rest, and one
more than 20 ps early gets delay buffers. An SRAM clock pin whose lead at FF is under 50 ps is
moved to the latest such buffer whose sinks are clocked 60 ps before its launching register at
FF, or else up one level. These rounds correct the core clock's tree on the builder's M5
estimate.

Last, the port registers are corrected on the platform's clock wire values, which ``make
check-clock-tree`` reads. In up to eight rounds, a core clock port register more than 20 ps
early gets delay buffers at its clock pin, and a late ungated one moves to the latest ungated
buffer of the tree within 80 um that arrives 10 ps before the mean, with delay buffers for the
rest; a clock gate whose registers are on average more than 20 ps early or late is treated the
same way at its own clock pin. A round changes only the registers within 12 ps of the worst, and
the rounds stop when the worst offset grows. Nearly all of the fabric clock's registers are port
registers of the register port, spread along the north-east region, and its tree has no gate:
the builder's leaves there arrive later the further they lie from the ``fabric_clk`` pin. So the
fabric clock is balanced leaf by leaf on the mean of the platform's values and the M5 estimate,
which the extraction follows: in two rounds, each leaf buffer more than 10 ps ahead of the latest
leaf gets delay buffers at its input.

The builder also leaves long final wires on some gated trees, above all those of the delay line
groups, whose 72 registers spread along the band: at sign-off run route8 had 184 clock pins over
the specification's 60 ps clock slew at TT, up to 397.2 ps, and its worst hold misses sat behind
those wires. The stage therefore estimates the slew at every register clock pin with the
platform's clock wire values, which the M5 estimate of the builder undercuts on the leaves, and
gives a net with more than 60 ps at SS a BUFx8 near each compact group of its sinks, or one
buffer at their centre when the driver is far off. It does so after the build and again after
the corrections. In the sign-off of run route18 the clock slew was 55.9 ps at TT at worst, with
no clock pin over the limit.

Power grid and IR drop
----------------------

The grid has M1 and M2 rails, M5 and M6 straps and an M7, M8, M9 mesh, with the M8 and M9
straps of each rail 12.5 um apart (25 um until run route6, whose drop between bumps was 2.86% on
VDD and 3.01% on VSS). VDD and VSS come from
bumps on a 50 um pitch per rail over the whole die, given to sign-off as source points on the M9
straps under each bump. The rails stand in alternate rows 25 um apart, VDD rows at y 29.5 um
plus multiples of 50 and VSS rows at y 4.5 um plus multiples of 50, so that no edge of the die
lies more than about 25 um from a row of either rail: 28 VDD bumps and 34 VSS bumps, the VSS
bump of the south row next to the VDDPLL bump being left out. The VDD mesh is cut out over the
PLL and its halo. The M5 straps stand 5.4 um apart, and 2.7 um over the C band. An M5 strap that
comes within 1 um of an SRAM's signal pin edge is cut along the macro and its halo, so that the
pins' M4 squares keep the M5 tracks beside the edge for their vias: the pairs 0.2 to 0.6 um from
the edges of the eight C macros and of the B macros of banks 0, 1, 4 and 5 stop at the macro
tiers and run only through the middle band.
VDDPLL comes from one bump above the PLL through M9 and M8 to the PLL's M8 pins, and VSS is
shared.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Figure
     - Derivation
   * - SRAM power 36.8 mW
     - 16 x 2.0 mW + 8 x 0.6 mW
   * - VDD power about 110 mW
     - SRAMs, flip-flops, clock tree and logic
   * - VDD current 160 mA
     - 110 mW / 0.7 V
   * - VDD drop limit 17.5 mV
     - 2.5% of 0.7 V
   * - VDDPLL current 2.1 mA
     - 1.5 mW / 0.7 V
   * - VDDPLL drop limit 14 mV
     - 2% of 0.7 V, so under 6.5 ohm from bump to pin

Timing budgets
--------------

Budgets are at SS, 0.63 V, 100 C with a 5% derate.

.. list-table::
   :header-rows: 1
   :widths: 34 18 48

   * - Path
     - Budget (ps)
     - Derivation and content
   * - register to register, core
     - 845
     - 1000 - 30 uncertainty - 55 clock to output - 25 setup, less the derate
   * - SRAM read to read mux register
     - about 435 used
     - 240 (218 x 1.1) SRAM, about 190 um of wire, AND-OR mux
   * - forwarding loop
     - 845
     - record register, select on the early compare, update, record register
   * - ``in_*`` pin to ingress register
     - 445
     - 1000 - 500 input delay - 30 - 25. No logic before the ingress registers.
   * - ``in_tvalid``, ``in_tlast`` to ``in_tready`` flop
     - 445
     - the ready state logic fits in a few gates
   * - egress register to ``out_*`` pin
     - 465
     - 1000 - 450 output delay - 30 - 55. No logic after the egress registers.
   * - ``ahb_*`` pin to register
     - 1115
     - 2000 - 800 - 60 - 25
   * - register to ``ahb_*`` pin
     - 1085
     - 2000 - 800 - 60 - 55

Flip-flops and clock buffers are LVT, with SLVT on at most 25% of cells.

Sizes
-----

The unit estimates of this plan added up to about 49,000 cells before timing and hold buffers.
The trial synthesis of run flow2 (SS libraries, ``STAT_COUNTERS`` = 8) gives 63,396 standard
cells and 10,283 um² after the scan flop swap, well above that. ``STAT_COUNTERS`` is therefore
set to 8, the bottom of its range, which saves about 2,100 cells against 16. The planned size
is corrected to the synthesized one rather than cutting function, and the floorplan is derived
from it. The planned size of the block is therefore about 61,000 cells (61,077 at the RTL
freeze with the read mux split, run route9), not the 48,000 estimated in the requirements.
Nothing is padded, and the ceiling of 96,000 cells stands.

.. list-table:: Cells by unit, trial synthesis of run flow2
   :header-rows: 1
   :widths: 40 20 20 20

   * - Unit
     - Cells
     - Plan estimate
     - Main cause of the difference
   * - ``header_merge``
     - 13,012
     - with the delay line, 14,500
     - two byte-shifters for SACK and TS and the 128-byte image shift
   * - ``delay_line``
     - 5,998
     -
     - 9 stages x 589 bits
   * - ``rewrite_adders``
     - 10,564
     - 4,000
     - two option-byte extraction shifters, eight 32-bit SACK subtractors
   * - ``option_locator``
     - 6,909
     - 8,000
     -
   * - ``header_aligner``
     - 6,106
     - 4,000
     - 94-byte TCP header shifter
   * - ``register_port``
     - 5,213
     - 3,000
     - staging and read-back records with their read mux
   * - ``checksum_patcher``
     - 4,939
     - 4,000
     -
   * - ``pair_table`` with its banks and ``bank_read_mux``
     - 5,866
     - 4,500
     - 288-bit read mux
   * - ``statistics`` (8 counters)
     - 2,131
     - 4,500 (16 counters)
     -
   * - ``state_update``
     - 1,901
     - 2,000
     -
   * - top level and ``clock_reset``
     - 1,297
     - 500
     - ingress register
   * - total
     - 63,936 (with the 25 macros)
     - 49,000
     -

The kit's flip-flops have only an inverted output, so every flop whose output goes straight to
another flop or to a macro pin costs an inverter. The delay line, the bank row and write-data
registers and the egress register therefore hold complements (the write-data registers of the
banks have since become one shared register), which removed about 7,000
inverters before this run.

With 10,283 um² of standard cells, the macros (25,533 um² with the PLL) and 53% starting
utilization, the core is 67,576 um² and the die at 1.6:1 is 334.4 x 209.0 um (run flow2,
floorplan stage). The tiers, channels and pin sides of the floorplan above keep their
dimensions, and the end regions grow with the die.

.. list-table:: Flip-flops, trial synthesis of run flow2
   :header-rows: 1
   :widths: 34 16 50

   * - Group
     - Flops
     - Note
   * - all scan flops after the swap
     - 16,129
     - 16 core chains of about 965 and a fabric chain of 682
   * - flops kept out of the chains
     - 13
     - the synchronizers and reset synchronizers with asynchronous clear
   * - delay line
     - 5,310
     - 9 stages x 590 bits, the merge and egress registers are in ``header_merge``

RTL freeze
~~~~~~~~~~

The RTL is frozen at commit c116102, after the retiming that met placed timing (run flow4).
Its synthesis gives 61,310 cells, 9,535 um² of standard cells after the scan flop swap and
14,195 scan flops. With the macros and the PLL at 53% starting utilization and 1.6:1, the core
is 66,135 um² and the die is 330.912 x 206.820 um. That outline is fixed from the freeze on,
as the specification's goal on the die area (68,400 to 68,480 um²) requires, so the floorplan
stage takes the die size as a setting and reports the utilization that each netlist reaches.
Later RTL changes need a reason from a report, a review or a failing test, and they are named
in the run records.

Changes after the freeze:

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - Commit
     - Change
     - Reason
   * - 77080a0
     - ``bank_read_mux``: the AND-OR in a west half (banks 0, 1, 4, 5) and an east half
       (banks 2, 3, 6, 7), kept as nets, ORed into the register; same function, 61,077 cells
     - global route overflow of 639 in run route6, the eastern banks' read data crossing the
       north tier to a read mux placed there (DR-1, run records route6 and route8)
   * - 1db1800
     - ``register_port``: command operation and pair kept over a fabric reset (CMD still reads
       0 after it); a command that STATUS shows busy when a core reset or PLL relock begins is
       held and run again after the clear; the hold-down takes a PLL_CTRL write from its data
       phase, and STATUS, the CMD check and the CNTi_LO check read the ready flag's next state
     - failing testbench runs ``fabric_reset``, ``core_reset``, ``pll_relock`` and
       ``registers``: pair 0 overwritten after a fabric reset, installs lost over a core reset,
       ``core_ready`` read 1 after ``pll_reset`` was written (run route16)
   * - e02c918
     - ``header_aligner``, ``rewrite_adders``: the window of a segment with SYN set is not
       rescaled and counts no saturation
     - RFC 7323, section 2.2; failing ``options`` run (pair 0x0E5, run route16)
   * - f75f83b
     - ``register_port``: the core's synchronized busy and acknowledge count only while the
       fabric owns a command (flag reset by ``core_rst_n``, kept over a fabric reset)
     - failing testbench run ``power_up``: after a functional power-up with ``fabric_rst_n``
       released first, ``cmd_busy`` read 1 with no CMD written and a command that nobody wrote
       ran after the table clear (route17's RTL)

Test
----

All flip-flops are scan flip-flops (SDFHx1, swapped after synthesis by script) except
synchronizer first stages and reset synchronizers, which are bypassed in test mode. There are
16 core chains and one fabric chain, each in one clock domain, so no lockup latch is needed.
Clock gates take ``scan_en`` on their test enable.
