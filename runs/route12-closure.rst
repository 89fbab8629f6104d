Run route12: chain reorder, shift-mode repair with every scan input timed, the supply pin fix
==========================================================================================

Run route12 is built from synthesis by ``make FLOW_DIR=build/r12 THREADS=8`` with the flow of
commit 92353a6 up to the global route, the shift hold stage of commit 81caded and the ECO
stage of commit fef5f74 (each stage script was committed before its stage started; eight
threads). Against run route11 it adds:

* the core M9 supply pins clipped to their cut-back wires beside the PLL (the LVS short);
* the spare cells on VDD and VSS (placement stage);
* the scan chains reordered by clock leaf after the tree;
* the shift-mode hold repair with scan_en held at the flops' SE pins, so that the scan inputs
  behind clock gates, and the scan ports' first flops among them, are timed and repaired;
* one delay cell before a reset synchronizer pin for removal in shift;
* in the ECO stage, late port registers moved from behind the tree's split buffers;
* in the ECO route, a fresh global route of the whole design before the detailed route.

The LVS short
-------------

Sign-off of run route11 still found one VDD to VSS short after the cut-back of the VDD M9
strap beside the PLL (commit 51b7998). A trace of the GDS metal (klayout's netlist extractor
on M1 to M9 with their vias, labels of the M9 pins) put it on M9 at x 142.86 to 144.46 um,
y 22.16 to 22.66 um: the shape was a pin shape (layer 90/251), not a wire. pdngen makes every
core M9 strap a pin of the block as it draws it, and the grid script cut the wire back but
left the pin at the strap's old length, overlapping the PLL's VSS strap extension by 0.5 um.
The grid stage now clips each M9 pin to the wire at its place and stops when a pin lies on no
wire of its net (``FLW-0157``, ``FLW-0156``). On route11's macro database the VDD pin overlap
was there before the fix and gone after it (the same overlap test over every M8, V8 and M9
shape of VDD and VSS); route12's grid stage logs ``1 core M9 pins clipped``.

Stages
------

.. list-table:: Stage figures, route11 against route12 (setup at SS, hold at FF, ps)
   :header-rows: 1
   :widths: 34 33 33

   * - Figure
     - route11
     - route12
   * - placed WNS, cells, utilization
     - +16.3, 77,902, 54.4%
     - +16.3, 77,902, 54.4%
   * - clock tree stage WNS / TNS / hold, cells
     - -9.4 / -12.5 / -6.2, 88,938
     - -9.4 / -12.5 / -6.2, 88,938
   * - scan wire and hops between leaves
     - 69,110.5 um, 10,796 (no reorder)
     - 51,105.2 um, 2,233 (616 hop buffers)
   * - shift hold stage: buffers; scan input hold at SS before and after
     - 959 logged (scan_en held at the port)
     - 3,460 (cap of 4% reached); -140.1 and -44.8 ps, 5 inputs under 5 ps
   * - global route overflow, first and after the repairs
     - 72, 86
     - 152, 191
   * - global route stage WNS / TNS / hold
     - -90.9 / -655.8 / -66.8
     - -194.4 / -4,000.3 / -206.5
   * - detailed route: violations, time, peak memory
     - 1 after 16 iterations, 78 min, 36.4 GB
     - 1 after 16 iterations, 76 min 20 s, 36.6 GB
   * - routed extraction: setup WNS / TNS at SS, hold at FF / SS
     - -125.9 / -9,801.8 / -72.9 / -49.2
     - -217.0 / -18,892.7 / -198.4 / -155.2
   * - slew misses on the routed extraction (func, both corners)
     - 471
     - 601

The clock tree stage's database is the same as route11's (same figures to the picosecond); the
placement differs only in the spare cells' supply pins.

Clock nets detoured by the global route
---------------------------------------

The worst setup path of route12 at global route and after routing runs from
``u_pair_table.data_a_n_q[31]`` to the SRAM write data of bank 4's A macro. Its launch clock
reaches the register at 944.9 ps, the capture clock the SRAM at 419.2 ps; on the launch side
``clkbuf_leaf_12_core_clk`` takes 167.5 ps (wire and cell, 15.9 fF) and
``clkbuf_leaf_43_u_pair_table.data_clk`` 182.5 ps (9.4 fF), against 77.8 ps for the first in
route11. The global route guides show why: the net
``clknet_2_0__leaf_u_pair_table.data_clk`` has its pins within y 135 to 155 um and its guides
reach down to y 54 um (route11: 135 to 156 um), and ``net21117`` behind ``max_length21170`` has
its pins from y 137 um and its guides from y 96 um (route11: 123 um). Counted over all 2,244
clock nets, the guides' box exceeds the pins' box (ports included) by more than 20 um on 28
nets in route11 and on 32 in route12 (``clock_detours`` in ``flow/scripts/clock_detours.tcl``,
which the global route stage now reports as ``clock_nets_detoured_over_20um``; it stops with
FLW-0165 on a database without guides, seen on route12's shift database). The global router treats clock nets like any other net when it rips up and
reroutes around overflow, and route12's first route had twice route11's overflow, mostly in
the C channel (x 150 to 180 um, y 120 to 210 um: 125 of 152 overflowing gcells against 46 of
72). The clock tree and the cells there are the same as route11's, so the overflow comes from
the routing demand of the shift stage's changes; which part of them was not separated.

Two router settings were tried on route12's shift database, first global route only, four
threads each, figures on the route's own parasitics before any repair; the overflow is the
total of the router's own table (the stage counts the congestion markers instead and read 152
for its first route):

.. code-block:: text

   setting                        overflow  clock nets +20 um / +50 um   WNS SS    TNS SS
   (clock net counts here by a first script that left the ports out of the pins' box)
   default (as the stage)         170       35 / 3                      -479.6    -81,173.6
   -critical_nets_percentage 10   111       27 / 2                      -616.6    -103,738.0
   -use_cugr                      (69,339 wire overflow) 67 / 12        -897.7    -143,295.9

Neither cures it, and the flow keeps its setting. Clock nets that the global route detours
are an open cause of setup, hold and clock slew misses (closure finding C-1).

Sign-off subset without the ECO
-------------------------------

The finish stage was run on ``5_2_route.odb`` in ``build/r12n`` (links to route12's stage
databases; ``FINISH_DB=5_2_route.odb``), then ``signoff run signoff/tcp_splice.toml -D
flow_dir=build/r12n --only slack,clocks,electrical,ir,lvs,drc,routing --out
build/signoff/r12n``:

.. code-block:: text

   FAIL  lvs          7 of 8 items passed, 374 s
           fail pending/*: nothing fails under the pending row tcp_splice:lvs: remove the row
   PASS  drc          3 of 3 items passed, 779 s
   OPEN  electrical   10 of 19 items passed, 1111 s
           fail slew/func/SS: 595 pins over; worst _80855_/C 0.522 ns (at most 0.32)
   OPEN  slack        58 of 72 items passed, 1113 s
           fail setup/func/SS: -0.21698 ns, u_pair_table.data_a_n_q[31]$_DFF_P_/QN to
                u_pair_table.g_bank[4].u_bank.u_a.u_macro/wd_in[31]; 575 of 31003 endpoints miss
           fail hold/func/FF: -0.19844 ns, u_state_update.record_c_q[18]$_DFF_P_/QN to
                u_pair_table.data_c_n_q[18]$_SDFF_PP1_/D; 473 of 30992 endpoints miss
           fail removal/shift/SS: -0.03787 ns, core_rst_n to
                u_clock_reset.u_core_reset_sync.stage2$_DFF_PN0_/RESETN
           fail hold/shift/SS: -0.1552 ns, u_state_update.record_c_q[18]$_DFF_P_/QN to
                u_pair_table.data_c_n_q[18]$_SDFF_PP1_/D; 251 of 31009 endpoints miss
   FAIL  ir           3 of 4 items passed, 2379 s
           fail pending/*: nothing fails under the pending row tcp_splice:ir: remove the row
   OPEN  clocks       15 of 24 items passed, 2769 s
           fail port_skew/func/TT/core_clk: 0.088837 ns (at most 0.05),
                beat_error_q$_SDFF_PN0_/CLK at 0.5725, mean 0.4837; 11 of 1191 port registers over
           fail slew/func/TT: 285.55 ps (at most 60), u_state_update.record_b_q[18]$_DFF_P_/CLK;
                118 of 14209 pins over
   OPEN  routing      5 of 6 items passed, 3559 s
           fail rules/Metal_Spacing/M2: 1 ... _08491_ and inst:u_pair_table.g_bank[1].u_bank.u_b.u_macro
                at 111.341 121.581 um

* LVS passes: 0 shorts, 0 of 79,552 nets open, every port labelled. The pending row is gone.
* Static IR passes: VDD 2.3884% at (66.4, 2.4) um, VSS 2.0071%, VDDPLL 0.0221%, against 2.5%.
  This is the first sign-off of the second strap pair over the C band with the spare cells on
  their supplies (closure finding C-5). The pending row is gone.
* DRC passes (258 rules on 143 of 714 windows, 0 judged markers).
* The scan ports no longer lead the shift hold misses: the worst in shift is the functional
  path ``record_c_q`` to ``data_c_n_q`` that also leads func (route11: ``scan_in[2]``, -119.5
  ps).
* Removal in shift is -37.9 ps on the core reset synchronizer. The stage had inserted its one
  delay cell on another synchronizer pin, because it read +77.8 ps for this one on the
  placement's wires. The stage now keeps 150 ps of removal margin and makes its cells
  dont_touch (commit f815441; on route12's tree: 10 cells, +161.5 ps at the stage).
* Routing: the one marker is the detailed route's, at the same macro edge as route11's.
* ``make scan-sim SCAN_NETLIST=build/r12n/6_final.v``: 20 passed, 0 failed; all 17 reordered
  chains shift on the routed netlist.

ECO stage
---------

``reports/5_3_eco.txt`` of route12:

.. code-block:: text

   before setup_wns_ss_ps -217.0 setup_tns_ss_ps -18892.7 hold_wns_ff_ps -198.4 hold_wns_ss_ps -155.2
   before slew_violations 601 cap_violations 0
   port_register_retap core 11 4 19.5 fabric 0 0 32.6
   useful_skew_registers 484 buffers 628
   skewed setup_wns_ss_ps -217.0 setup_tns_ss_ps -4111.5 hold_wns_ff_ps -184.1 hold_wns_ss_ps -150.4
   repaired slew_violations 194 cap_violations 0
   clock_leaf_buffers 31
   cells_changed 3047
   nets_rerouted 5439

* Port registers: 11 core port register clocks moved from behind split buffers (4 buffers
  left without load removed); the latest core port register is then 19.5 ps after the mean
  on the session's parasitics, the latest fabric one 32.6 ps (behind no split buffer).
* Useful skew on 484 capture registers (628 BUFx4): TNS -18,892.7 to -4,111.5 ps. WNS stays
  at -217.0 ps, an SRAM write data pin, whose clock is the macro's.
* Setup repair: RSZ-0062, not every miss repaired.
* Long clock leaves: 21 leaf nets over 60 ps of sink slew at SS, 20 split with 31 buffers.
* Electrical: 421 slew violations found, 313 buffers in 418 nets.
* Hold: 1,265 endpoints, 1,989 hold buffers.
* Setup: 230 endpoints, RSZ-0062 (not every miss repaired).

ECO route
---------

The first ECO route session was killed by the kernel's out-of-memory handler while route12's
sign-off subset ran beside it: the guard meant to pause it had stopped the shell that started
it, not the router (``dmesg``: ``Killed process 12548 (openroad.bin)``, 32.2 GB resident).
``make`` would then have rebuilt the shift hold stage, whose script had changed since (commit
f815441), so the ECO route (``flow/scripts/eco_route.tcl`` of commit fef5f74) and the finish
stage (``FINISH_DB=5_3_eco.odb``) were run by hand on route12's folder, alone on the machine
apart from the CI run of commit 78dce04 in its first 15 minutes. The route: the fresh global
route of the whole design, then 16 detailed routing iterations, 1 violation left, 82 min 30 s,
peak 38.1 GB. ``reports/5_3_eco.txt``:

.. code-block:: text

   after setup_wns_ss_ps -346.3 setup_tns_ss_ps -50437.1 hold_wns_ff_ps -130.8 hold_wns_ss_ps -89.0
   after slew_violations 530 cap_violations 1
   drc_violations 1

Against the detailed route before the ECO (-217.0, -18,892.7, -198.4, -155.2; 601 slew
misses), hold and slew improved and setup got worse. The worst setup path after the ECO route
starts at ``u_pair_table.u_read_mux.record[139]``, whose clock the useful skew delayed behind
two BUFx4 (``skew_delay33091``, ``skew_delay33092``), and the hold repair then put an HB4xp67
delay cell (``hold34562``, 200.3 ps at SS) on the same register's output, on the path to
``u_pair_table.data_b_n_q[1]``: the two repairs, each made on the extraction with the new
cells' wires estimated, together cost that path more than its slack. The likely mechanism, not
traced further: the useful skew checks a register's outgoing setup slack before it delays the
clock, the later clock then creates hold misses on the outgoing paths, and the hold repair
(setup margin 20 ps on its own estimate) fills them with delay that the routed wires no longer
leave room for. The one DRC marker is again an M2 wire at a north-tier macro's pin edge, this
time bank 1's A macro at (101.28, 121.07) um. The finish stage on ``5_3_eco.odb`` reads WNS
-344.4 ps, TNS -50,157.0 ps and hold -130.8 ps.

Sign-off subset after the ECO
-----------------------------

``signoff run signoff/tcp_splice.toml -D flow_dir=build/r12 --only slack,clocks,electrical,lvs
--out build/signoff/r12eco`` on the final database of the ECO route:

.. code-block:: text

   PASS  lvs          7 of 7 items passed, 208 s
   OPEN  electrical   1 of 19 items passed, 1491 s
           fail slew/func/SS: 520 pins over; worst _96518_/A2 0.6811 ns (at most 0.32)
           fail capacitance/func/SS: 1 pins over; worst _96276_/Y 24.34 fF (at most 23.04)
   OPEN  slack        56 of 72 items passed, 1492 s
           fail setup/func/SS: -0.34442 ns, u_pair_table.u_read_mux.record[139]$_DFF_P_/QN to
                u_pair_table.data_b_n_q[1]$_DFF_P_/D; 563 of 31003 endpoints miss
           fail hold/func/FF: -0.097237 ns, in_tlast to beat_error_q$_SDFF_PN0_/D;
                229 of 30992 endpoints miss
           fail removal/shift/SS: -0.064851 ns, core_rst_n to
                u_clock_reset.u_core_reset_sync.stage2$_DFF_PN0_/RESETN
           fail hold/shift/SS: -0.087262 ns, scan_in[1] to
                u_delay_line.g_stage[1].g_group[0].data_q[32]$_DFF_P_/SI; 84 of 31009 endpoints miss

Against the detailed route before the ECO (sign-off subset ``r12n``): hold endpoints at FF 473
-> 229 and worst -198.4 -> -97.2 ps; hold at SS in shift -155.2 -> -87.3 ps, with a scan port
back among the worst; setup -217.0 -> -344.4 ps; slew misses at SS 595 -> 520. The sign-off's
hold at FF (-97.2 ps) differs from the ECO route's own extraction (-130.8 ps), which this
session did not trace. LVS stays clean after the ECO.

The clocks item of the same run:

.. code-block:: text

   OPEN  clocks       15 of 24 items passed, 3693 s
           fail port_skew/func/FF/core_clk: 0.10218 ns (at most 0.05),
                beat_error_q$_SDFF_PN0_/CLK at 0.4953, mean 0.3931; 7 of 1191 port registers over
           fail slew/func/TT: 308.15 ps (at most 60), in_core_reset_q$_DFF_P_/CLK; 80 of 14209 pins over

The port register retap did not hold: ``beat_error_q`` and the other ingress registers moved
from behind ``clock_split21218`` to its input net are still 102 ps after the mean at FF
(before the ECO 87.5 ps), so the lateness is in the leaf above the split buffer, not in the
buffer. The worst clock slew pin is now ``in_core_reset_q``, one of the registers moved onto
an input net of a split buffer, which adds load to a net that the split had relieved. Clock
slew misses fell from 118 to 80 pins, and the worst rose from 285.6 to 308.2 ps. The retap
(commit 5f2b3c3) is a weakness of its own and listed here: it measures only the buffer and not
the net it moves a register onto.
