tcp_splice design review
========================

The findings below come from two reviews of the design plan. Both worked concrete cases through
the plan and the requirements, and nothing was run in them. Each finding gives the failing case,
its severity, the fix now in the specification and the test or run that covers it. The fixes
are described in the design plan (tcp_splice design plan) and the interface description
(tcp_splice interface), cited here by section.

Runs named in the last column are runs of the top-level testbench, ``make model`` for the
Murphi model of the pair-record pipeline, and stages of the implementation flow. A run marked
"not run yet" has not been carried out, so the finding is open until it passes. Run bench2 is
``signoff run --only design,bench`` at the commit that added the last five testbench runs, in
which all nine runs passed (see the run table).

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 34 18

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - With the whole delay line, the read mux, the state update, both rewrite stages and the
       checksum in the middle band, cells fill about two thirds of it, and the nets that cross
       it outnumber the usable M2, M4 and M6 tracks. Global routing overflows.
     - high
     - The band holds only the read mux, the state update, the cycle-6 rewrite and a few delay
       stages. The delay line is split by byte lanes and crosses the macro tiers on M6. The
       option locator is placed west, the cycle-7 rewrite, checksum patcher and merge east
       (plan, Floorplan).
     - floorplan and global placement stages, band density and global route congestion.
       Run flow3 placed 54% of the band's free area with cells, and its global route (run
       route1, no clock tree) overflowed by 211 after 10 rounds, mostly horizontal over the
       north C-macro column and the PLL gap and on into the band. Run flow4 places at a lower
       density and fills the band to 39.8%. The placer is still not held to the plan's regions.
       With the clock tree and its hold buffers the global route of the flow4 placement
       overflowed by 526 (trial grtA of run route2, against 218 without the tree), and by 452
       in run route4, almost all horizontal over the north tier's C-macro group and bank 2,
       where M6 is the only horizontal layer over the macros. The nets named there are mostly
       repair and hold buffer nets and the SRAM read data on its way to the read mux. Run
       route5 (SRAM tiers moved onto the M4 tracks, placed anew) overflowed by 639, in the same
       place; the congestion report names mostly ``u_pair_table.bank_record``, the read mux's
       output, and the rewrite buses. Its one-iteration detailed route (run route5b) left
       36,007 markers and 2,340 shorts there (open). Run route6 rebuilt the same flow with the
       same result (639) and showed why: the placer puts the read mux and the state update in
       the north tier beside the C macros, so the eastern banks' read data crosses the north
       C group on M6. Trial route7 blocked the north gap and moved the read mux into the band:
       the north tier cleared, but the overflow rose to 1,396 in one stripe at the read mux's
       east edge over the band, where the read data meets the band's cut. Run route8 splits the
       read mux's AND-OR into a west and an east half kept as nets (commit 77080a0, a change
       after the RTL freeze for this finding): the halves are placed beside their banks, 288
       nets of each side reach the register, and the global route overflowed by 54 with the
       clock tree and hold buffers (23 after the repair's incremental route), against 639 in
       run route6. Four detailed routing iterations left 450 violations (route6: 36,007 after
       one), and the sign-off of run route8 found 56 shorts and 42 DRC markers, most in the band
       beside the C group. Run route9, on the same placement, overflowed by 49 at global route
       (60 after the repairs' incremental routes), and 16 detailed routing iterations left 7
       metal spacing markers, none in the band's congestion and none a short; its sign-off
       found no DRC marker in the windows it checked and one short, VDD to VSS on the power
       grid's M9 beside the PLL, which the grid script removes in later builds (open until a
       build is clean).
   * - DR-2
     - Two VLAN tags, IHL 15 and a 60-byte TCP header end at byte 142, beyond the two beats.
       Either a third beat is taken as a new header, or SACK edges that travel with the
       payload are rewritten and summed into the checksum, which is then wrong.
     - high
     - Every header must end within byte 128. A header whose TCP end is past byte 128 or
       past its valid length is a header error. It passes unchanged with status bit 14,
       is counted and does not update its pair (interface, Decode and Interface violations).
     - ``framing`` (passes in run bench2)
   * - DR-3
     - After a legal bandwidth change, a core reset alone returns the divider and bandwidth
       to their reset values while the PLL is running. At power-up and in scan shift the PLL
       inputs also move while it runs.
     - high
     - The PLL control registers have their own reset from ``core_rst_n`` in the fabric
       domain, and the PLL reset pin is the OR of the reset bit, that reset and
       ``test_mode``. A write may change ``div`` and ``bw`` only while the reset bit stays
       set (plan, Clocks, resets and modes, and interface, PLL_CTRL).
     - ``pll_relock`` and ``core_reset``, with a check that the core clock period changes only
       across a stop of the clock (passes in run bench2). Only the divider can be seen this
       way, so a change of ``bw`` while the PLL runs is not checked.
   * - DR-4
     - A fabric reset just after an install request clears the staging registers while the
       core has already seen the request. The core writes a zero record into pair 0, and a
       later request takes the stale acknowledge as its own.
     - high
     - The staging registers, the command's operation and its pair have no reset, so a
       request the core still takes after a fabric reset carries the staged command (CMD
       reads 0 after the reset all the same). The core copies them when it accepts a command
       and always finishes it. After a fabric reset no request is raised until the wait of
       R2-5 has ended (plan, Register port and crossings).
     - ``fabric_reset``, a fabric reset at every step of an install, and at swept points
       around the request edge of installs and read-backs at 1 GHz and 100 MHz, checking
       that no pair but the commanded one changes (passes on commit 0f672eb)
   * - DR-5
     - An install accepted shortly after a core reset lands in the 256-cycle table clear. The
       clear then overwrites its C word with valid 0, or both write one macro at one edge.
     - high
     - The core accepts no command until the clear has ended, and a CMD write is answered
       with ERROR while ``core_ready`` is 0. A command in progress when the reset starts is
       carried out after the clear (plan, Table clear, and interface, Where requests meet).
     - ``core_reset`` and ``bypass``, installs during the reset, during the clear and in
       progress at the reset (passes in run bench2); ``core_reset`` and ``pll_relock``, core
       resets swept over 30 ns after installs and read-backs and PLL relocks one to six
       cycles after an install, each command that STATUS shows busy carried out after the
       clear (passes on commit 0f672eb)
   * - DR-6
     - Software sets the PLL reset bit, the core goes into reset for the relock, and a counter
       read or a CMD write then holds ``ahb_hreadyout`` low for good. The write that releases
       the PLL can never be issued.
     - high
     - A core-ready flag crosses into the fabric domain and can be read in STATUS. While it is
       low, core-domain accesses end with ERROR and no wait state. PLL_CTRL and STATUS stay
       reachable, and ``table_cleared`` reports the clear (interface, Core readiness). The
       flag is made trustworthy by R2-2.
     - ``pll_relock`` and ``registers`` (passes in run bench2)
   * - DR-7
     - A read-back of pair P between the read and the write-back of a header of P either
       cancels that header's update, as an install would, or returns the record without it,
       although the header is ordered first.
     - medium
     - A read-back cancels nothing. It takes a read edge of its own, runs down the record path
       as a header without an update, and so gets the previous header's record by forwarding
       (plan, Read-back).
     - ``make model`` finds no error, and its variant without forwarding fails. ``install``,
       read-backs between headers of one pair in both directions (passes in run bench2)
   * - DR-8
     - The classifier drops ``in_tvalid`` for one cycle between the two beats. The second
       beat arrives in phase 0 and is taken as a new header, two headers are rewritten wrongly
       and the deparser's schedule slips.
     - medium
     - ``in_tvalid`` must stay high from the first beat to ``tlast``. A missing second beat is
       a header error, and the engine drops beats until the owed ``tlast`` beat (interface,
       Interface violations).
     - ``framing``, a gap between the beats (passes in run bench2)
   * - DR-9
     - An SRAM clock lead of 40 ps set at the slow corner shrinks to about 24 ps at the fast
       corner, and about 2,500 SRAM inputs then miss hold by up to 16 ps.
     - medium
     - The lead is set at the fast corner, at least 45 ps after derates, with room for one
       hold buffer per SRAM input in each channel (plan, Clock tree).
     - clock tree stage, SRAM clock lead and hold at the fast corner (``make
       check-clock-tree``). The trials of run cts2 did not reach the lead: hung by hand above
       their channel registers, the south tier's SRAMs were clocked up to 108 ps after those
       registers, and left on the builder's tree up to 58 ps after them. In run flow4 every SRAM
       leads by less than 45 ps (-48.1 to +24.7 ps), and hold at FF ends at -64.4 ps after
       8,119 hold buffers. Since run route4 the tree builder reads SRAM views with a 0.120 ns
       clock insertion delay: the leads are +19.3 to +91.6 ps, 7 of 24 SRAMs still under 45 ps,
       and hold at FF after the tree is -42.6 ps, its worst paths between delay line stages.
       In run route5b, routed and extracted by OpenROAD, the finish stage reported every SRAM
       input holding at both corners, by +29.4 ps (bank 3 A) to +63.6 ps, but that stage timed
       pin loads alone until commit f5270d4, so the figure is void; no sign-off hold miss ended
       on an SRAM pin; the lead itself is still under 45 ps for bank 4 A (+26.4 ps, ``make
       check-clock-tree`` on the routed database) and for 6 SRAMs at the tree stage (open).
       In trial route7 a delay of 0.150 ns brought every SRAM to a lead of +55.9 ps or more,
       but the port registers moved from 37.6 to 72.0 ps off the mean arrival; the delay went
       back to 0.120 ns with the rest of that trial. Since commit a47a37c the clock tree stage
       moves an SRAM clock pin with less than 50 ps of lead one level up the tree, and late
       gates and port registers likewise: in run route8 every SRAM leads by +55.5 ps or more
       at the tree stage and the port registers lie within 17.7 ps of the mean (run route9:
       +55.5 ps and 20.6 ps). Route8's finish stage figure of +3.0 ps for the SRAM inputs is
       void for the reason above. Run route9's finish stage, which times its extracted SPEF
       and matches the sign-off to the picosecond on run route8's database, finds every SRAM
       data input (address, enables, write data and mask) holding at both corners by +25.6 ps
       or more (bank 3 C, ``addr_in[7]``). The lead costs hold on the read side: from the SRAM
       read data to the read mux register route9 misses by -60.0 ps at SS (bank 2 C; four
       more SRAMs below 0) and holds by +13.7 ps or more at FF; route8's sign-off had -130.4 ps
       at SS there (open). Run route17, whose tree stage moved no SRAM pin, had a least lead of
       +17.3 ps. In run route18 the tree builder reads 0.160 ns, and every SRAM leads by
       +74.3 ps or more at the tree stage (+52.6 ps by ``make check-clock-tree``, +79.6 ps on
       the final extraction). Its finish stage finds every SRAM data input holding by +49.3 ps
       or more and the read side by +11.9 ps or more (bank 2 C), and none of its sign-off's hold
       misses in func (3, 7 and 26 endpoints at SS, TT and FF) starts or ends at an SRAM.
   * - DR-10
     - The registers that the units need come to about 7,600 flip-flops outside the delay
       line, not 4,600, and the merge needs about 7,500 two-input mux equivalents. The block
       is near 52,000 cells, not 44,500.
     - medium
     - Unit table, flip-flop count and outline re-baselined. The trial synthesis sets the
       figures, ``STAT_COUNTERS`` is then chosen within 8 to 32, and the planned size is
       corrected if it is still off (plan, Sizes).
     - synthesis stage, cell count by unit. Run flow2 gives 63,396 standard cells, so
       ``STAT_COUNTERS`` is 8 and the plan's sizes are corrected to the synthesis (plan,
       Sizes). The planned size is corrected to about 61,000 cells (61,077 at the freeze,
       run route9) with no function cut and nothing padded, and the ceiling of 96,000 cells
       stands. The block stays 27% above the estimate of 48,000 in the requirements.

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 34 18

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R2-1
     - A read-back of a pair in bank 1 takes bank 1's idle read edge while a header of bank 0
       reads at the same edge. Both records reach the single 288-bit read mux register, so
       the header is rewritten with the wrong record or the read-back returns the header's.
     - high
     - A read-back takes only a read edge at which no bank has a header read. If none comes
       within two slots, ``in_tready`` is held low for one slot to free one (plan, Slot
       schedule and Read-back).
     - ``make model`` finds no error, and its variant that checks only the read-back's own
       bank fails. ``registers``, read-backs while headers of other banks fill every slot
       (passes in run bench2)
   * - R2-2
     - Software sets ``pll_reset``. The PLL holds its output low, so the core clock stops
       before the core's synchronous reset can clear the ready flop, and the ready flag stays
       1 in the fabric domain. A counter read then waits for a snapshot that never comes and
       the bus hangs.
     - high
     - A hold-down in the fabric domain forces ``core_ready`` to 0 while the PLL control reset
       is active, or in functional mode while ``pll_reset`` is set or lock is lost. It clears
       only after the synchronized flag has read 0. A waiting counter read ends with ERROR
       when ``core_ready`` falls (plan, Register port and crossings, and interface, Core
       readiness).
     - ``pll_relock``, a counter read waiting when the PLL reset bit is set (passes in run bench2)
   * - R2-3
     - A header with a SACK option of a wrong length is found malformed by the last option
       scan stage at the end of cycle 5. The state update took its sequence, acknowledgment
       and FIN a cycle earlier, a following header of the pair has it by forwarding, and it
       is written back at that same edge. The interface promises no update for such a
       header.
     - medium
     - The record path starts two cycles later, with the bank address register in cycle 3 and
       the state update in cycle 6, gated by the malformed flag registered at the end of
       cycle 5. The latency stays 12 cycles (plan, Pipeline).
     - ``options`` for the malformed cases and ``workload`` for the latency (passes in run bench2).
       ``make model``, in which header errors gate the update, finds no error
   * - R2-4
     - ``core_rst_n`` falls after the first beat of a two-beat header. After the clear the
       classifier presents the held second beat, which the engine takes in phase 0 as a new
       header, and the deparser joins the first beat it saw before the reset to the next
       header.
     - medium
     - ``in_core_reset`` and ``out_core_reset`` are high while the core is in reset. The
       classifier and deparser discard a partly transferred header when they see it, and the
       classifier starts again with a first beat (interface, Core reset at the ports).
     - ``core_reset`` and ``bypass``, a core reset between the two beats (passes in run bench2)
   * - R2-5
     - The core has accepted an install, but its acknowledge has not yet reached the fabric
       domain when a fabric reset comes. The low acknowledge is taken as an idle core, the
       next request is raised at once, the acknowledge of the first install is taken as the
       second one's, and the second install is lost.
     - high
     - A busy level crosses from the core along with the acknowledge. After a fabric reset the
       register port waits 16 fabric cycles for the crossing round trip and then raises a
       request only when busy and acknowledge both read 0. ``cmd_busy`` reads 1 until then
       (plan, Register port and crossings, and interface, Reset of each domain alone).
     - ``fabric_reset``, a fabric reset at every step of an install followed by another
       install (passes in run bench2)

The first review also worked through these and found them sound: reads on phase-0 edges and
write-backs on phase-1 edges, a single forwarding source, installs freed by one held slot, the
same latency for one- and two-beat headers, the read path of about 435 ps from the farthest
read pin, the macro area and the IR-drop arithmetic.

Closure findings
----------------

These findings come from the sign-off of run route9 and from the measurements of its databases
in the run record route9-anatomy. Unlike the two reviews above they rest on runs. A row stays
open until a sign-off run passes the check that it names.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 34 18

   * - ID
     - Finding
     - Severity
     - Fix
     - Run
   * - C-1
     - Clock tree. The mean register insertion from the mux is 599 ps at SS on the final
       extraction (the plan allows 250 to 300), and a third of it (199 ps) is the tree
       builder's delay chains. Gated branches run up to 560 ps apart from the ungated ones,
       so on-chip variation costs long paths between them (62.8 ps net on the worst setup
       path). A delay line gate (``g_stage[3].g_group[2]``) drives 23.6 um of wire with 281 ps
       of slew, and 14 leaf nets exceed 60 ps of slew after routing.
     - high
     - The clock tree stage builds the core clock's tree itself: a trunk from the mux to the
       centre of the sinks, two halving and three quartering levels, every clock gate cloned
       for groups of at most 16 registers within 25 um, and the SRAMs on a branch of their
       own. On run route9's placement (trial ctsK, run record ctstrials) the insertion fell
       from 588.7 to 404.3 ps at SS and the port registers from 44.5 to 25.7 ps on the
       platform's wire values, but the least SRAM lead at FF is 38.1 ps (at least 45). At
       global route the same tree gave setup WNS -106.2 ps and TNS -10,376 ps (builder's tree,
       run route10: -31.5 and -404.1), so the flow keeps the builder's tree and the new
       script stays in commit 64603ad. Run route12 found a further cause: the global route
       detours clock nets around overflow like any other net (28 clock nets over 20 um beyond
       their pins' box in route11, 32 in route12, the pair table's write-data leaf among
       them); on route12's worst path ``clkbuf_leaf_12_core_clk`` takes 167.5 ps with its wire
       (route11: 77.8 ps). The global route stage now routes the clock nets alone first and
       gives every clock net those guides in the route of the whole design (run route13:
       42 clock nets of the full route detoured over 20 um, none after; stage WNS -7.8 ps and
       hold -31.2 ps, route12: -194.4 and -206.5). On route13's detailed route the sign-off's
       clocks item passes for the first time: clock slew 46.1 ps at worst
       (at most 60), every port register within its limit (``build/signoff/r13n``). The
       core clock latency (641 ps at SS by the sign-off's figure) is still
       above the plan's 300 ps. Run route14 found that the guides so replaced had lost their
       vias, so the global route stage timed every clock net without wire (route13's stage
       database: 0.00 fF on a net that extracts at 55.7 fF); the replacement keeps them now
       (run record route14-closure). Run route17's tree, with clock pins moved up the tree
       only to a driver within 60 um, fails the sign-off's port skew: core port registers up
       to 77.4 ps from their clock's mean at SS (72 of 1,191 over 50 ps, the latest
       ``in_core_reset_q``), 62.9 ps at TT and 52.7 ps at FF; its clock slew passes. The
       bound had refused every move: the late pins hung 54 to 179 um from any pin of their
       parent nets. Since run route18 the stage retaps a late ungated port register or SRAM
       clock pin to a buffer within 80 um whose sinks are clocked early enough, with delay
       buffers for the rest, and the tree builder reads an SRAM insertion delay of 0.160 ns.
       Route18's tree stage: port registers within 18.8 ps of the mean, least SRAM lead
       +74.3 ps, insertion 522.1 ps at SS; ``make check-clock-tree`` reads 31.1 ps for the
       core clock's port registers, 58.9 ps for the fabric clock's (the stage does not correct
       that tree) and 563.7 ps of insertion; on route18's final extraction the same check reads
       39.4 ps and 28.9 ps and 503.6 ps. Route18's sign-off passes the port skew: core port
       registers within 39.4 ps of their clock's mean at SS, 31.3 ps at TT and 24.9 ps at FF,
       fabric ones within 28.9 ps, clock slew 55.9 ps (``build/signoff/r18b``). Since run
       route19 the stage corrects the core clock's port registers on the platform's clock wire
       values, and balances the fabric clock leaf by leaf on the mean of those values and the
       M5 estimate, since the fabric clock's skew lay between leaves ordered by their distance
       from the ``fabric_clk`` pin (+58.3 to -39.2 ps on the builder's tree of route19's placement). ``make
       check-clock-tree`` on route19's tree: port registers within 19.5 ps (core) and 27.0 ps
       (fabric) of their clock's mean, least SRAM lead +52.6 ps, insertion 563.7 ps. Route19's
       detailed route did not finish, so it has no extraction or sign-off. The insertion and
       the plan's 30 ps for port registers on the final extraction stay open.
     - sign-off items slack and clocks, ``make check-clock-tree``
   * - C-2
     - Setup at SS: -103.1 ps on 393 endpoints in run route9, the worst from the state
       update header register to the pair table's write data. ``out_core_reset`` misses its
       450 ps output budget by 63.8 ps because its register sat 400 um from the pin, beside
       ``in_core_reset_q`` on the west side.
     - high
     - The two reset output registers are placed beside their ports after global placement,
       with the inverter and buffers between each QN and its port (run route11: placed WNS
       +16.3 ps; moving the registers alone left the inverter behind and gave -184.3 ps). The
       ECO stage gives capture registers of setup misses a later clock where their outgoing
       paths have slack (run route11: 374 registers, TNS -9,801.8 to -670.8 ps on the routed
       extraction). The worst misses are now port paths, the AHB read data (-90.9 ps at global
       route in run route11) and the ingress inputs, which the skew may not touch. Run
       route11's ECO route had routed the repairs on detoured guides (setup -1,102.9 ps); the
       ECO route now routes the design globally again. With it, run route12's ECO took hold at
       FF from -198.4 to -130.8 ps and setup at SS from -217.0 to -346.3 ps: the useful skew
       and the hold repair met on the same registers (run record route12-closure). With the
       clock nets routed alone (C-1), run route13's detailed route reads -111.7 ps on 672
       endpoints, the worst now a data path of weak drivers on long nets (an INVx1 into
       16.2 fF, placement buffers with 56 and 85 loads) behind the read mux's select
       register. Its first ECO route was spoilt by stale guides (run record route13-closure);
       after the fix the second read -196.9 ps on 331 endpoints at sign-off, with hold passing
       in func and bypass but 4 LVS shorts from its 15 routing violations. Run route14 repairs
       fanout (bound 24), slew and setup (50 ps margin, every endpoint) on the placement's
       estimate at the global route stage, with the clock wires counted: -87.0 ps and TNS
       -4,072.3 ps at SS on the finish stage's extraction (route13: -111.7 and -24,220.7 ps),
       at the cost of 76 routing violations in the middle band (C-6). The stage's estimate
       still fell short of the extraction: on route14 nets over 10 fF extracted 18% above it on
       the same lengths, and two x1 stages lost 77 ps of the worst path to it. The global route
       stage now takes wire capacitance fitted to the extraction (run route15: stage WNS
       -32.4 ps and TNS -43.1 ps on the calibrated estimate; its detailed route had not ended
       when its machine was replaced, run record route15-closure). Run route18's sign-off:
       setup -50.2 ps at SS on 50 endpoints (TNS -575.0 ps), the worst from the read mux
       register of record bit 182, whose net is shorted beside bank 0's C macro (route17:
       -20.4 ps on 13). Open.
     - sign-off item slack
   * - C-3
     - Hold: -129.1 ps at FF in func (892 endpoints, scan inputs and the write-data register
       ``data_b_n_q``, whose capture branch is the latest), -149.8 ps at SS in shift from
       ``scan_in[13]``, because no flow session timed the shift mode. SRAM read data to the
       read mux register: -60.0 ps at SS.
     - high
     - A hold repair in shift mode after the clock tree (run route10: 835 buffers, shift hold
       at the stage +41.7 ps at SS and +20.0 ps at FF). The ECO stage repairs hold on the
       extraction. In trial eco9 on run route9's routed database its repair took func hold from
       -129.1 to -62.0 ps by the resizer's own figures, and what remains are ``data_b_n_q`` D
       pins that have no setup slack to give (C-1). That trial's detailed route was killed
       for lack of memory beside another run, so it has no routed figure.
       The ECO stage now routes in a session of its own (run route11: 2,611 hold buffers
       logged on the extraction, with scan_en free). The scan chains are reordered by clock
       leaf after the tree (shift hold stage, not yet in a routed run): on run route10's tree
       the scan wire fell from 69,064 to 50,600 um and the hops between different leaves from
       10,791 to 2,221. The SRAM read side is not done. Run route12 has the reorder and
       repairs shift hold with scan_en held at the flops' SE pins, so the scan inputs behind
       clock gates are timed: its sign-off no longer has a scan port among the worst shift hold
       paths (route11: scan_in[2], -119.5 ps at SS). Removal in shift on the core reset
       synchronizer: -37.9 ps in route12; the stage now keeps 150 ps of margin with dont_touch
       delay cells. Run route13's detailed route, with the clock nets routed alone (C-1):
       hold -10.9 ps at FF on 15 endpoints (route12: -198.4 ps on 473), -55.2 ps at SS in
       shift on 12 endpoints from ``scan_in[7]``, and removal passes. The shift stage's repair
       never took those scan inputs, whatever its buffer cap (route14's first start: 6,919
       buffers, the same -47.5 ps); each scan input under 5 ps now gets a delay cell (route14:
       7 cells, scan inputs -44.8 to +7.9 ps at the stage; hold -9.1 ps at FF on the finish
       stage's extraction). Run route18's sign-off: hold -10.0 ps at FF on 26 endpoints between
       delay line stages, -7.7 ps at TT and -11.0 ps at SS on 3 scan inputs, in every mode;
       removal passes (route17: -10.0 ps at FF on 18). Open.
     - sign-off item slack
   * - C-4
     - Electrical: 475 slew misses at SS. One tie cell drove 32 loads across the die
       (1.135 ns), 118 pins sit on nets over 100 um behind the placement repair's BUFx2 and
       BUFx3, and 288 behind x1 drivers, 146 of them scan flop outputs.
     - medium
     - One tie cell per constant input in synthesis (run route10 onward). The ECO stage runs
       ``repair_design`` on the extraction with scan_en free (run route11: slew misses 471 to
       173 over both corners in func, before the ECO route). Run route13's detailed route:
       459 slew misses at SS, the worst (0.86 ns) on the scan enable tree at the clock gates'
       SE pins. The global route stage now repairs slew with scan_en free and a 20% margin on
       the placement's estimate (route14: 329 misses over both corners on the finish stage's
       extraction, route13 495). Run route18's sign-off: 116 slew misses at SS, 6 at TT and 4
       at FF, the worst 0.379 ns against 0.32 at the input of a shift hold delay cell, a net
       that the repairs hold because its load is dont_touch (route17: 112, 12 and 9). Open.
     - sign-off item electrical
   * - C-5
     - Static drop on VDD 2.65% at (173.6, 54.8) um. The band of the C macros and the channel
       between them (x 156 to 184 um) draws about three times the current per unit width of
       the rest of the die, with one VDD M5 strap in the channel.
     - medium
     - A second M5 and M7 strap pair over that band. On run route9's routing with the new
       grid the sign-off's ir item reads 2.13% on VDD and 2.01% on VSS (run record
       irtrial-grid). Run route11 is built with it, but there the sign-off's ir item could
       not run, because the 90 spare cells were on no supply net; the placement stage now
       connects them. Run route12's sign-off subset passes the ir item: VDD 2.39%, VSS 2.01%,
       VDDPLL 0.02% (run record route12-closure). Closed by run route12.
     - sign-off item ir
   * - C-6
     - Routing and LVS: the VDD to VSS short on M9 beside the PLL, 4 M4 spacing markers
       where the two C macros of a stack abut (their end pins lie 48 nm from the macro edge),
       3 M2 markers beside A and B macros, and a global route overflow of 49 (60 after the
       repairs).
     - medium
     - The grid script cuts the VDD strap back (commit 51b7998) and the C macros of a stack
       stand ten M4 tracks apart. Run route10's detailed route has no C-stack marker and 4
       violations in all: one M2 marker beside an A macro as before, and three at one M4 wire
       beside a VDD shape at bank 5's B macro. Run route11 left one marker, an M2 wire at the
       pin edge of bank 1's B macro, and its LVS still finds one VDD to VSS short after the
       cut-back. Traced in the GDS: the block's VDD M9 pin kept the strap's old length over
       the PLL's VSS strap extension; the grid stage now clips every M9 pin to its wire, and
       run route12's LVS passes (0 shorts). Route12 leaves the same M2 marker at bank 1's B
       macro; it and the overflow (route12: 152, 191 after the repairs) are open. The detailed
       route now bars M2 in a 0.5 um strip around every SRAM, and run route14 has no marker at
       an SRAM edge, but 76 violations (28 shorts), 68 of them in one window of the middle band
       (x 160 to 180 um, y 100 to 140 um), whose cell count hardly changed (1,974 against
       1,932 in route13). Read over runs route13 to route15, the markers gather where the
       north tier's bank 1, C and bank 2 channels open into the middle band (route15: 964 of
       1,002 after 10 iterations), and the global routes overflow most there; keeping a fifth
       of M4 to M6 free at the mouths made the first route overflow 1,409. Global placement now
       leaves 30% of the sites free at the three mouths (run mouthtrial: overflow at the mouths
       20 to 7 in a global route of the placed design); run route16, the first routed run with
       them, overflowed 51 at its first global route (route15: 151). Its machine was replaced during the detailed route, and run route17, the same layout built
       again, ended its detailed route with 10 violations after 24 iterations, all on M4 where a
       signal wire meets an SRAM's pin edge, with no short and none in the middle band; its
       sign-off passes LVS and DRC in the windows checked (run record route17-closure). Run
       route18 ended with 28, 27 of them in one window at bank 0's C macro pin edge with 17 M6
       shorts, and its sign-off fails LVS on the 11 groups of nets they join; two ECO routes of
       those nets over the kept wires had not converged when they were stopped (run record
       route18-closure). Route18's window lay on the M5 strap pair of the regular grid 0.25 to
       0.56 um inside the macro's edge, beside its M4 pins. Since run route19 the grid stage
       cuts every M5 strap within 1 um of an SRAM signal pin edge over the macro and its halo
       (eight straps at 24 pin edges). Run route19, the first layout with the cut, still had 149
       of its 236 markers and 79 M6 shorts in the same window after ten iterations of its
       detailed route, which did not finish in its session; they had moved from the cut straps to
       the macro's west part (x 156.4 to 159.2 um). Whether the cut mends the window is not
       known yet. Open.
       Open.
     - sign-off items lvs and routing
