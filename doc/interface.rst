tcp_splice interface
====================

The engine takes TCP headers from the flow classifier on the west edge, rewrites them against
a table of 2,048 connection pairs and passes them to the deparser on the east edge exactly 12
core cycles after their first beat came in. It takes one header every two core cycles. Software
installs and reads pairs, sets the PLL and reads statistics through an AHB-Lite slave on the
north edge. This document gives everything that can be seen at the ports and registers, and
the outcome wherever two requests meet on one record, register or port. The internal design
and its timing are in the design plan.

Ports
-----

The module header lists the ports in the order of the tables below. ``STAT_COUNTERS`` is the
only parameter (16 planned, 8 to 32 allowed). Every output marked "from a flop" is driven
directly by a flip-flop with no logic after it.

West edge, core clock
~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 22 6 6 66

   * - Port
     - Dir
     - Bits
     - Description
   * - ``in_tdata``
     - in
     - 512
     - Header beat. Byte i is ``in_tdata[8i+7:8i]`` and byte 0 is the first byte on the wire.
   * - ``in_tkeep``
     - in
     - 64
     - Byte enables, contiguous from byte 0.
   * - ``in_tuser``
     - in
     - 12
     - ``{direction, pair[10:0]}``, taken from the first beat only.
   * - ``in_tvalid``
     - in
     - 1
     - Beat valid.
   * - ``in_tlast``
     - in
     - 1
     - Last beat of the header.
   * - ``in_tready``
     - out
     - 1
     - From a flop. A beat is transferred in a cycle in which ``in_tvalid`` and ``in_tready``
       are both high.
   * - ``in_core_reset``
     - out
     - 1
     - From a flop. High while the core domain is in reset (see `Core reset at the ports`_).

East edge, core clock
~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 22 6 6 66

   * - Port
     - Dir
     - Bits
     - Description
   * - ``out_tdata``
     - out
     - 512
     - From flops. The input beat with the rewritten fields merged in.
   * - ``out_tkeep``
     - out
     - 64
     - From flops. The input beat's ``in_tkeep``.
   * - ``out_tuser``
     - out
     - 16
     - From flops. ``{status[3:0], direction, pair[10:0]}`` (see `Status bits`_).
   * - ``out_tvalid``
     - out
     - 1
     - From a flop. There is no ready signal, so the deparser must take every beat.
   * - ``out_tlast``
     - out
     - 1
     - From a flop. High on the last beat of each header.
   * - ``out_core_reset``
     - out
     - 1
     - From a flop. High in the same cycles as ``in_core_reset``.

North edge, fabric clock
~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 22 6 6 66

   * - Port
     - Dir
     - Bits
     - Description
   * - ``ahb_hsel``
     - in
     - 1
     - Slave select.
   * - ``ahb_haddr``
     - in
     - 12
     - Byte address (see `Register map`_).
   * - ``ahb_htrans``
     - in
     - 2
     - NONSEQ and SEQ are transfers. IDLE and BUSY get OKAY with no wait state.
   * - ``ahb_hwrite``
     - in
     - 1
     - Write when high.
   * - ``ahb_hsize``
     - in
     - 3
     - Must be 2 (32 bits).
   * - ``ahb_hwdata``
     - in
     - 32
     - Write data, in the data phase.
   * - ``ahb_hready``
     - in
     - 1
     - Bus ready. The address phase is sampled when ``ahb_hsel``, ``ahb_hready`` and
       ``ahb_htrans[1]`` are high.
   * - ``ahb_hrdata``
     - out
     - 32
     - From flops.
   * - ``ahb_hreadyout``
     - out
     - 1
     - From a flop. High while the register port is in reset.
   * - ``ahb_hresp``
     - out
     - 1
     - From a flop. 0 OKAY, 1 ERROR.
   * - ``fabric_clk``
     - in
     - 1
     - 500 MHz, asynchronous to the core clock.
   * - ``fabric_rst_n``
     - in
     - 1
     - Asynchronous fabric reset, active low.

South edge
~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 22 6 6 66

   * - Port
     - Dir
     - Bits
     - Description
   * - ``pll_ref_clk``
     - in
     - 1
     - 100 MHz PLL reference.
   * - ``test_clk``
     - in
     - 1
     - Core clock in PLL bypass (1 GHz) and in scan shift (100 MHz).
   * - ``core_rst_n``
     - in
     - 1
     - Asynchronous core reset, active low. It also resets the PLL control registers.
   * - ``core_clk_out``
     - out
     - 1
     - The core clock root, through one buffer. The classifier and deparser run on it.
   * - ``test_mode``
     - in
     - 1
     - Scan test mode. Static.
   * - ``test_pll_bypass``
     - in
     - 1
     - Core clock from ``test_clk``. Static.
   * - ``scan_en``
     - in
     - 1
     - Scan shift enable. Static in functional and bypass modes.
   * - ``scan_in``
     - in
     - 17
     - Scan chain inputs (16 core chains and 1 fabric chain). Read by nothing in the RTL.
   * - ``scan_out``
     - out
     - 17
     - Scan chain outputs. Tied low in the RTL and driven by the chain ends after stitching.

``test_mode`` and ``test_pll_bypass`` may change only while ``core_rst_n`` is low.

Headers in and out
------------------

Slots and ingress
~~~~~~~~~~~~~~~~~

The engine counts free-running slots of two core cycles, phase 0 and phase 1. A header's first
beat is taken only in phase 0 and its second beat only in the following phase 1. The classifier
does not need to know the phase. It presents a beat and waits for ``in_tready`` in the usual
AXI4-Stream way. Cycle 0 of a header is the cycle in which its first beat is transferred.

.. list-table:: When ``in_tready`` is high
   :header-rows: 1
   :widths: 15 85

   * - Phase
     - ``in_tready`` is high when
   * - 0
     - the core is out of reset, the table clear has ended, no ``tlast`` beat is owed and the
       slot is not held for an install or read-back
   * - 1
     - the first beat was transferred in the previous cycle with ``in_tlast`` = 0, or a
       ``tlast`` beat is owed
   * - any
     - a ``tlast`` beat is owed (see `Interface violations`_)

A slot is held (``in_tready`` low in its phase 0) at most once per command, so at full load
the engine takes at least one header in every slot but one per install or read-back.

The classifier must keep these rules:

* ``in_tvalid`` stays high from the first beat to the ``in_tlast`` beat, and a header has one or
  two beats.
* The Ethernet, IP and TCP headers end within the two beats (byte 128).
* ``in_tkeep`` is contiguous from byte 0.

The valid length L of a header is the number of consecutive ones in the first beat's
``in_tkeep`` counted from bit 0. When that beat is full (L = 64) and a second beat follows, the
consecutive ones of the second beat's ``in_tkeep`` from bit 0 are added. Bytes beyond L are
still decoded as they stand, so the reference model must decode the raw ``in_tdata`` bytes too.

Egress
~~~~~~

The first beat of every header is on ``out_*`` in cycle 12 and its second beat, if any, in cycle
13, whatever the header holds. So the deparser can schedule on a fixed latency of 12 cycles from
the first ingress beat to the first egress beat. ``out_tvalid`` is high only on these beats,
and ``out_tlast`` is 0 whenever ``out_tvalid`` is 0.
``out_tdata``, ``out_tkeep`` and ``out_tuser`` are meaningful only when ``out_tvalid`` is high
and are not reset. ``out_tvalid`` and ``out_tlast`` are 0 from the first core clock edge in
reset onwards.

Each egress beat carries the ingress beat with the rewritten bytes merged in. Bytes that the
rewrite does not change, and every byte of a header passed unchanged, leave exactly as they
came, including bytes beyond L. ``out_tkeep`` equals ``in_tkeep`` of the same beat.
``out_tuser[11:0]`` is the first beat's ``in_tuser`` on both beats, and ``out_tuser[15:12]`` is
the header's status on both beats.

Interface violations
~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 22 44 34

   * - Case
     - What the engine does
     - What leaves
   * - Missing second beat (``in_tvalid`` low in the phase 1 after a first beat with
       ``in_tlast`` = 0)
     - Header error, no update. The engine then owes a ``tlast`` beat. ``in_tready`` is high in
       every cycle and each beat transferred is dropped, until a beat with ``in_tlast`` = 1 has
       been dropped. The normal rule applies again from the next phase 0.
     - The first beat alone in cycle 12 with ``out_tlast`` = 1 and ``status[14]``.
   * - More than two beats (second beat with ``in_tlast`` = 0)
     - Header error, no update. A ``tlast`` beat is owed from the next cycle, as above.
     - Both beats, ``out_tlast`` = 1 on the second, ``status[14]``.
   * - Header past byte 128 or past L (TCP end > 128 or TCP end > L)
     - Header error, no update.
     - The beats as they came, ``status[14]``.
   * - A beat offered in phase 1 that is not a due second beat
     - Not taken. ``in_tready`` is low, so the classifier holds it to the next phase 0, where
       it is taken as a first beat.
     - As for any header.

Beats dropped while a ``tlast`` beat is owed are counted (event 23) and never leave.

Header processing
-----------------

Decode
~~~~~~

The decode reads the first 128 bytes of the header (both beats, or the first beat followed by
64 zero bytes when there is no second beat).

* Ethernet type at bytes 12 and 13. Up to two VLAN tags (type 0x8100 or 0x88A8), each 4
  bytes, come before the final type.
* IPv4 (type 0x0800) needs version 4, IHL 5 to 15 and protocol 6. Its header length is 4 x IHL.
* IPv6 (type 0x86DD) needs next header 6. Its header length is 40, and extension headers are
  not supported.
* Anything else is non-TCP and a header error.

The TCP offset is 14 + 4 x (number of VLAN tags) + IP header length, and the TCP end is the TCP
offset + 4 x doff. A doff below 5, a TCP end past byte 128 or a TCP end past L is a header error.
With two VLAN tags, IHL 15 and doff 15 the TCP end is 142, so such a header is an error.

The options are the TCP bytes from 20 to 4 x doff - 1, scanned from byte 20:

* Kind 0 ends the scan and kind 1 is one byte long.
* Any other kind has a length byte. A length below 2, or an option (or its length byte) running
  past 4 x doff, is malformed.
* SACK is kind 5 with length 10, 18, 26 or 34 (1 to 4 blocks), and other lengths are malformed.
* TS is kind 8 with length 10, and other lengths are malformed.
* Options may start at any byte. Only the first SACK option and the first TS option are
  rewritten, but every option up to the end of the scan is checked.

Malformed options are a header error.

Rewrite
~~~~~~~

A header is rewritten when its pair is valid (``C.valid`` = 1) and it has no header error.
Direction d is ``in_tuser[11]`` and the record fields are those of `Pair records`_, as they
stand before this header's update. Arithmetic is modulo 2\ :sup:`32` unless shown otherwise.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Field
     - Rewrite
   * - Sequence number
     - seq + ``seq_delta[d]``
   * - Acknowledgment number
     - ack - ``seq_delta[1-d]`` when the ACK flag is set, else unchanged
   * - SACK edges
     - Each left and right edge of every block of the first SACK option becomes
       edge - ``seq_delta[1-d]`` when ``C.sack_en`` is set, whether or not ACK is set.
   * - TSval
     - TSval + ``ts_off[d]`` when ``C.ts_en`` is set and a TS option exists
   * - TSecr
     - TSecr - ``ts_off[1-d]`` when ``C.ts_en`` is set, a TS option exists and ACK is set
   * - Window
     - ws_in = min(``wscale_in[d]``, 14) and ws_out = min(``wscale_out[d]``, 14).
       w = (win << ws_in) >> ws_out, computed without loss, and the new window is
       min(w, 0xFFFF). The window is saturated when w > 0xFFFF. The window of a segment with
       SYN set is unchanged and never saturated, because it is not scaled (RFC 7323,
       section 2.2).
   * - Checksum
     - Incremental update, below

The checksum is patched as in RFC 1624 equation 3. The candidate 16-bit halves are the two
halves of the sequence number, the acknowledgment number, TSval, TSecr and the eight SACK
edges, and the window, 25 in all. A half that is not rewritten counts with m' = m. Each half
h has its old value m and new value m' read big-endian from its own two bytes, and gives the
term t = fold(~m + m'). When the half starts at an odd byte offset from the TCP header start,
t is byte-swapped, because its bytes straddle two of the aligned words that the checksum sums.
Then S = fold(~HC + the sum of the 25 terms) and HC' = ~S. Here ~ is the 16-bit complement
and fold adds the bits above bit 15 back into the low 16 bits until the value fits in 16 bits.
The checksum of every rewritten header must verify when recomputed in full over the pseudo
header and segment.

Update
~~~~~~

A rewritten header updates its pair with the raw fields, before any rewrite:

* ``hi_seq[d]`` = seq when (int32)(seq - ``hi_seq[d]``) > 0.
* ``hi_ack[d]`` = ack when ACK is set and (int32)(ack - ``hi_ack[d]``) > 0.
* FIN sets ``fin[d]`` and RST sets ``rst``. The other C bits and the A word are unchanged.

A header on a pair that is not valid, or with a header error, passes unchanged and does not
update its pair. Every header reads its pair after the updates of all headers transferred
before it, in both directions (see `Where requests meet`_).

Status bits
~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 18 16 66

   * - Bit of ``out_tuser``
     - Name
     - Set when
   * - 12
     - closed
     - after this header's update the pair has ``fin[0]`` and ``fin[1]`` set, or ``rst`` set.
       0 when bit 13 or 14 is set.
   * - 13
     - pair not valid
     - ``C.valid`` = 0 when the header reads its pair. The header passes unchanged.
   * - 14
     - header error
     - any header error of `Decode`_ or `Interface violations`_. The header passes unchanged.
   * - 15
     - sequence not advanced
     - (int32)(seq - ``hi_seq[d]``) <= 0 against the record before this header's update.
       0 when bit 13 or 14 is set.

Bits 13 and 14 are independent, so both can be set.

Statistics events
~~~~~~~~~~~~~~~~~

Counter i counts event i for i below ``STAT_COUNTERS``. Counters are 48 bits wide, wrap at
2\ :sup:`48`, are cleared by a core reset and count every event no later than the cycle in
which the header's first beat leaves. A header error counts once in event 3 and in exactly one
of events 4 to 7, in the order of precedence 5, 6, 4, 7. A doff below 5 counts as event 4.

.. list-table::
   :header-rows: 1
   :widths: 8 92

   * - Event
     - Counted for
   * - 0
     - every header (first beat transferred)
   * - 1
     - every rewritten header (status bits 13 and 14 clear)
   * - 2
     - every header with status bit 13
   * - 3
     - every header with status bit 14
   * - 4
     - TCP end past L or past byte 128, or doff below 5
   * - 5
     - missing second beat or more than two beats
   * - 6
     - non-TCP (Ethernet type, IP version, IHL, protocol or next header)
   * - 7
     - malformed options
   * - 8
     - rewritten header with a SACK option and ``C.sack_en`` set
   * - 9
     - rewritten header with a TS option and ``C.ts_en`` set
   * - 10
     - rewritten header with a saturated window
   * - 11
     - header with status bit 15
   * - 12
     - rewritten header with FIN set
   * - 13
     - rewritten header with RST set
   * - 14
     - install done
   * - 15
     - read-back done
   * - 16
     - header whose second beat was transferred
   * - 17
     - header of direction 1
   * - 18
     - header with final Ethernet type 0x86DD
   * - 19
     - header with at least one VLAN tag
   * - 20
     - slot held for an install or read-back, also when ``in_tready`` is high in it because a
       ``tlast`` beat is owed
   * - 21
     - record taken by forwarding (a header or read-back whose B and C were taken from the
       record register, that is, whose pair was read by the header or read-back of the previous
       slot with no install of that pair between them)
   * - 22
     - header with status bit 12
   * - 23
     - beat dropped while a ``tlast`` beat is owed
   * - 24 to 31
     - header of bank 0 to 7 (``pair[2:0]``)

Pair records
------------

Pair p lives in bank ``p[2:0]``, row ``p[10:3]``. Its record has three words, A, B and C. The
staging and read-back registers hold them in the order A[31:0], A[63:32], A[95:64], A[127:96],
B[31:0] to B[127:96], then C.

.. list-table::
   :header-rows: 1
   :widths: 10 16 74

   * - Word
     - Bits
     - Field
   * - A
     - 31:0
     - ``seq_delta[0]``
   * - A
     - 63:32
     - ``seq_delta[1]``
   * - A
     - 95:64
     - ``ts_off[0]``
   * - A
     - 127:96
     - ``ts_off[1]``
   * - B
     - 31:0
     - ``hi_seq[0]``
   * - B
     - 63:32
     - ``hi_seq[1]``
   * - B
     - 95:64
     - ``hi_ack[0]``
   * - B
     - 127:96
     - ``hi_ack[1]``
   * - C
     - 3:0, 7:4
     - ``wscale_in[0]``, ``wscale_out[0]``
   * - C
     - 11:8, 15:12
     - ``wscale_in[1]``, ``wscale_out[1]``
   * - C
     - 16, 17
     - ``sack_en``, ``ts_en``
   * - C
     - 18, 19, 20
     - ``fin[0]``, ``fin[1]``, ``rst``
   * - C
     - 30:21
     - reserved, kept as written
   * - C
     - 31
     - ``valid``

Direction 0 is client to server. After every core reset the table clear writes C = 0 in every
row, so every pair reads as not valid. A and B keep their contents through the clear, and a
read-back of a cleared pair returns them with C = 0.

Register port
-------------

Transfers
~~~~~~~~~

The slave takes 32-bit accesses only (``ahb_hsize`` = 2, address aligned to 4). Reads and writes
of fabric-domain registers complete with OKAY and no wait state. A CMD write takes one wait
state, in which its data is checked, and then completes with OKAY or ERROR. A CNTi_LO read has
wait states until the core returns the snapshot. An ERROR response takes two cycles
(``ahb_hreadyout`` low with ``ahb_hresp`` high, then both high) with no wait state before it,
except after the one wait state of a CMD write, or after the wait states of a CNTi_LO read in
which ``core_ready`` falls. It has no effect on any register and returns ``ahb_hrdata`` = 0.
Writes to read-only registers complete with OKAY and have no effect.

Every read returns the state left by all earlier transfers, including a write in the transfer
just before it. So a STATUS read right after a CMD write already shows ``cmd_busy`` = 1, and a
read of a register right after a write to it returns the written value.

Register map
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 14 14 12 60

   * - Address
     - Name
     - Access
     - Content
   * - 0x000
     - ID
     - RO
     - 0x5443_5053
   * - 0x004
     - STATUS
     - RO, W1C
     - See `STATUS`_
   * - 0x008
     - PLL_CTRL
     - RW
     - See `PLL_CTRL`_
   * - 0x00C
     - CMD
     - RW
     - [10:0] pair, [17:16] op (1 install, 2 read-back). A write starts the command.
   * - 0x010 to 0x030
     - STAGE0 to STAGE8
     - RW
     - Staging record in the word order of `Pair records`_. No reset.
   * - 0x040 to 0x060
     - READBACK0 to READBACK8
     - RO
     - Last read-back record, same word order. 0 after a fabric reset.
   * - 0x100 + 8i
     - CNTi_LO
     - RO
     - Counter i bits [31:0]. The read takes a snapshot of all 48 bits of counter i.
   * - 0x104 + 8i
     - CNTi_HI
     - RO
     - [15:0] bits [47:32] of the last snapshot, of whichever counter. No core access. 0
       after a fabric reset.

Addresses not in this table, including counters with i of ``STAT_COUNTERS`` or more, are
unmapped. Bits not listed read as 0. CMD reads back the last accepted command and is 0 after a
fabric reset.

STATUS
~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 10 22 68

   * - Bit
     - Name
     - Meaning
   * - 0
     - ``core_ready``
     - The core is out of reset and its table clear has ended, as seen from the fabric. See
       `Core readiness`_.
   * - 1
     - ``pll_locked``
     - PLL lock, synchronized to the fabric clock.
   * - 2
     - ``table_cleared``
     - Sticky, write 1 to clear. Set when a table clear ends while the register port is out of
       reset and past its 16-cycle wait after a fabric reset.
   * - 3
     - ``cmd_busy``
     - A command is in progress, or the register port is in its wait after a fabric reset.
   * - 4
     - ``pll_write_ignored``
     - Sticky, write 1 to clear. Set when a PLL_CTRL write tried to change ``div`` or ``bw``
       and was not allowed to.
   * - 13:8
     - ``stat_counters``
     - The value of ``STAT_COUNTERS``.

PLL_CTRL
~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 10 14 12 64

   * - Bits
     - Name
     - Reset
     - Meaning
   * - 0
     - ``pll_reset``
     - 0
     - Holds the PLL in reset when 1. Always takes the written value.
   * - 13:8
     - ``div``
     - 10
     - PLL output frequency = 100 MHz x ``div``.
   * - 18:16
     - ``bw``
     - 3
     - PLL bandwidth setting.

PLL_CTRL is reset by ``core_rst_n``, not by ``fabric_rst_n``, and needs ``fabric_clk`` running
to take its reset values. A write changes ``div`` and ``bw`` only when ``pll_reset`` was 1
before the write and the written ``pll_reset`` is 1. Otherwise they keep their values, and if
the written ``div`` or ``bw`` differs from the current one, ``pll_write_ignored`` is set. The
PLL's reset pin is high while ``pll_reset`` is 1, while ``core_rst_n`` is low and for two fabric
cycles after it rises, and in scan test mode, so the PLL sees ``div`` and ``bw`` change only
while it is held in reset. After its reset pin falls the PLL locks in 1 us (100 reference
cycles).

A write while PLL_CTRL is held in reset (``core_rst_n`` low and two fabric cycles after it
rises) has no lasting effect on it. What a PLL_CTRL read returns then, and whether such a write
sets ``pll_write_ignored``, are not specified.

The sequence that reprograms the PLL is:

1. Write PLL_CTRL with ``pll_reset`` = 1 and the current ``div`` and ``bw``.
2. Write PLL_CTRL with ``pll_reset`` = 1 and the new ``div`` and ``bw``.
3. Write PLL_CTRL with ``pll_reset`` = 0 and the new ``div`` and ``bw``.

In functional mode the core clock stops at step 1 and the core domain goes into reset until
the PLL has locked again, so the table is cleared and the counters restart from 0. In bypass
mode the core runs on ``test_clk`` and is not affected.

Commands
~~~~~~~~

Software installs a pair by writing STAGE0 to STAGE8 and then CMD with op 1. It reads a pair
back by writing CMD with op 2, waiting for ``cmd_busy`` = 0 and reading READBACK0 to READBACK8.
A command is done when ``cmd_busy`` reads 0. With a ready core running at 1 GHz,
``cmd_busy`` falls within 32 fabric cycles of the CMD write. The core copies the staging record
when it accepts a command, and the staging registers cannot be written while ``cmd_busy`` is 1.

An install replaces A, B and C of the pair at one core clock edge. A read-back returns the
record as it stands at one core clock edge, with all updates of the headers ordered before it.
A read-back changes nothing. An install is carried out at most three slots (six core cycles)
after the core accepts the command, and a read-back takes its record at most four slots after
it, one cycle later when the command is accepted in phase 1. Each command holds at most one
slot of ingress.

A CNTi_LO read has at most 16 wait states with a ready core running at 1 GHz. Its value is
counter i at one core cycle between the read's address phase and its last wait state.

Core readiness
~~~~~~~~~~~~~~

``core_ready`` is 1 when the synchronized ready flag of the core is 1 and no hold-down is in
force. The hold-down is set while the PLL control reset is active (``core_rst_n`` low and two
fabric cycles after it), or in functional mode while ``pll_reset`` is 1 or the synchronized
lock is 0. A PLL_CTRL write that sets ``pll_reset`` counts from its data phase, so the next
transfer already sees ``core_ready`` = 0. It is cleared only when none of these hold and the synchronized ready flag reads 0.
So a ready flag of 1 left behind by a core clock that has stopped is never trusted. The
hold-down is 0 after a fabric reset.

While ``core_ready`` is 0, CMD writes end with ERROR after their wait state, and CNTi_LO reads
with ERROR and no wait state. A CNTi_LO read that is waiting when ``core_ready`` falls ends with
ERROR at once. ID, STATUS, PLL_CTRL, STAGE, READBACK and CNTi_HI stay reachable in every state,
so the bus never hangs.

ERROR responses
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Access
     - ERROR when
   * - any
     - ``ahb_hsize`` is not 2, ``ahb_haddr[1:0]`` is not 0, or the address is unmapped
   * - CMD write
     - ``cmd_busy`` is 1, ``core_ready`` is 0, or op is not 1 or 2
   * - STAGE write
     - ``cmd_busy`` is 1
   * - CNTi_LO read
     - ``core_ready`` is 0 at the address phase, or falls during the wait states

Every other access completes with OKAY, including writes to read-only registers (ignored),
reads of CNTi_HI whatever the core state, and writes to CNTi_LO.

Clocks and resets
-----------------

Clocks and modes
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 16 14 18 52

   * - Mode
     - ``test_mode``
     - ``test_pll_bypass``
     - Core clock
   * - functional
     - 0
     - 0
     - PLL output, 1 GHz with the reset ``div`` of 10
   * - bypass
     - 0
     - 1
     - ``test_clk``, 1 GHz
   * - scan
     - 1
     - any
     - ``test_clk``, 100 MHz in shift with ``scan_en`` = 1

The fabric clock is 500 MHz in functional and bypass modes and asynchronous to the core clock.
In functional mode the core domain is in reset while ``core_rst_n`` is low or the PLL is not
locked. In bypass mode only ``core_rst_n`` resets it. In scan test mode the reset
synchronizers are bypassed.

Core reset at the ports
~~~~~~~~~~~~~~~~~~~~~~~

The core domain enters reset asynchronously and leaves it synchronously, two core clock edges
after its cause ends. Core flip-flops take the reset at the first core clock edge after it is
asserted. ``in_core_reset`` and ``out_core_reset`` are high in every cycle that follows a core
clock edge at which the core domain was in reset. The domain is still in reset at the second core
clock edge after its cause ends, so they fall at the third. Let R be the first cycle in which
they are high.

* The beat transferred in cycle R - 1, if any, is not taken, although ``in_tready`` was high.
  ``in_tready`` is low from cycle R.
* Headers whose first beat was transferred in cycles R - 12 to R - 1 never leave. A two-beat
  header whose first beat was transferred in cycle R - 13 leaves its first beat in cycle R - 1
  and never its second. ``out_tvalid`` is low from cycle R.
* After ``in_core_reset`` falls, the table clear runs for 256 cycles. ``in_tready`` stays low
  for at least 256 cycles and is high in a phase 0 within 260 cycles of the first cycle in
  which ``in_core_reset`` is low.

At power-up in ``func``, the PLL is held in reset while ``core_rst_n`` is low, so the core clock
does not run and the core-domain outputs (``in_tready``, ``in_core_reset``, ``out_tvalid``,
``out_tlast``, ``out_core_reset``) are undefined until the first core clock edges after the
release. The classifier and deparser must ignore them while ``core_rst_n`` is low. In ``bypass``
they are defined from the first ``test_clk`` edge in reset.

The classifier must discard a partly transferred header when it sees ``in_core_reset`` high,
and start again with a first beat once ``in_core_reset`` is low. A header whose last beat was
transferred in cycle R - 1 is lost as well. The deparser must discard a header whose first beat
has arrived without its ``out_tlast`` beat when it sees ``out_core_reset`` high, and must not
expect the headers lost as above.

Reset of each domain alone
~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Reset
     - Outcome
   * - ``core_rst_n`` pulse
     - Core domain reset as in `Core reset at the ports`_. Headers in flight are lost, the
       counters are cleared and the table is cleared after the reset. PLL_CTRL returns to its
       reset values (``pll_reset`` = 0, ``div`` = 10, ``bw`` = 3) and the PLL is held in reset,
       so in functional mode the core clock stops and the core stays in reset until the PLL
       locks again. In the register port ``core_ready`` falls, a waiting CNTi_LO read ends
       with ERROR, and ``table_cleared`` is set when the clear ends. STAGE, READBACK, CMD,
       CNTi_HI and ``pll_write_ignored`` keep their values. A command that was in progress is
       carried out after the clear, from the staging record, which is still held, and a
       read-back then returns the record after the clear. The port decides at the fabric clock
       edge where it first sees the reset, the edge at which a STATUS read first shows
       ``core_ready`` = 0: the command is carried out again if that read shows ``cmd_busy`` = 1,
       and ``cmd_busy`` stays 1 until it is done.
   * - ``fabric_rst_n`` pulse
     - The register port is reset. ``ahb_hreadyout`` is 1 and transfers are ignored while it
       is in reset, which lasts until the second ``fabric_clk`` rising edge after
       ``fabric_rst_n`` rises, so an address phase sampled at the third edge is the first one
       taken. READBACK, CNTi_HI, CMD and the sticky STATUS bits are 0. STAGE and PLL_CTRL keep
       their values and the PLL keeps running. The core domain is not affected: headers, the
       table and the counters carry on. A command that the core had accepted, or still accepts
       before its synchronizer sees the request fall (up to one fabric cycle and two core
       cycles after the reset is asserted), is completed with
       the staged operation, pair and record (a read-back's data is then discarded). No other
       command starts, and no other pair changes.
       ``cmd_busy`` reads 1 until 16 fabric cycles have passed and the core's synchronized busy
       and acknowledge read 0. ``core_ready`` reads 0 for at least the first two cycles.
   * - PLL relock (``pll_reset`` set, or lock lost, functional mode)
     - As a ``core_rst_n`` pulse for the core domain, except that PLL_CTRL keeps its values.
       The core clock and ``core_clk_out`` stop while the PLL is in reset.

An access in the first cycle after the register port leaves reset gets these responses: ID,
STATUS, PLL_CTRL, STAGE reads and READBACK reads complete with OKAY, STAGE and CMD writes and
CNTi_LO reads end with ERROR. A header presented in the first cycle of a phase 0 after the
table clear is taken when ``in_tready`` is high and is processed like any other.

Where requests meet
-------------------

Headers are ordered by the cycle in which their first beat is transferred. A command is ordered
at the single core clock edge at which the core carries it out, between two headers.

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - Requests
     - Outcome
   * - Headers of one pair in consecutive slots, same or opposite direction
     - The second header reads the record with the first one's update. This holds for one
       header in every slot, for any mix of directions and of rewritten, error and invalid-pair
       headers.
   * - Headers of different pairs of one bank, or of different banks
     - Independent. No header stalls for another.
   * - Install against headers of the same pair in flight
     - Headers ordered before the install are rewritten with the old record, and their updates
       are lost, because the install replaces the whole record. Headers ordered after it read
       the installed record with only their own updates added. A header whose first beat was
       transferred at least 4 core cycles before the end of the CMD write's data phase, counted
       from the core clock edge that transfers the beat to the fabric clock edge that ends the
       data phase, is ordered before the install. A header whose first beat is transferred
       after STATUS shows ``cmd_busy`` = 0 is ordered after it. Headers between may be on
       either side, but every header before the split point comes earlier than every header
       after it.
   * - Install against headers of other pairs
     - Their data is unchanged. Ingress may be held for one slot.
   * - Read-back against headers of the same pair
     - The read-back returns the record with the updates of every header ordered before it and
       of none after it, with the same split rule as an install. It cancels no update.
   * - Install or read-back against the table clear
     - Not accepted during the clear (CMD write ERROR, as ``core_ready`` is 0). A command in
       progress when a core reset starts is carried out after the clear.
   * - Two commands
     - Serialized by ``cmd_busy``. A CMD write while ``cmd_busy`` is 1 ends with ERROR.
   * - STAGE write during a command
     - ERROR. The staging record that the core copied is the one the command uses.
   * - CMD write followed by a STATUS read
     - The read shows ``cmd_busy`` = 1.
   * - CNTi_LO read while counter i counts
     - The snapshot is the count at one core cycle within the read. The 48 bits are
       consistent.
   * - CNTi_LO read followed by CNTi_HI read of another counter
     - CNTi_HI returns bits [47:32] of the snapshot just taken, whichever i it is read at.
   * - PLL_CTRL write and the PLL
     - See `PLL_CTRL`_. A write that changes ``pll_reset`` and ``div`` together never changes
       ``div``.
   * - ``fabric_rst_n`` during a command or counter read
     - See `Reset of each domain alone`_.
   * - ``core_rst_n`` or PLL relock during a header, a command or a counter read
     - See `Core reset at the ports`_ and `Reset of each domain alone`_.

Integration
-----------

The classifier and deparser owners need these facts:

* The classifier and deparser must be clocked from ``core_clk_out``. The insertion delay from
  that port to the mean register arrival is given in the integration notes.
* The first egress beat leaves exactly 12 core cycles after the first ingress beat, for every
  header. There is no egress ready signal.
* The engine takes at most one header per two core cycles (500 million headers per second at
  1 GHz). A slot is held for each install or read-back.
* The classifier must keep the ingress rules of `Slots and ingress`_ and the reset rule of
  `Core reset at the ports`_, and the deparser the reset rule of the same section.
* A header that breaks the ingress rules still leaves, unchanged and flagged in ``status[14]``,
  at the same latency, except for the dropped beats of `Interface violations`_.
* In functional mode ``core_clk_out`` stops while the PLL is held in reset, and the core domain
  stays in reset until the PLL has locked again (1 us after its reset falls).
