Run route19: M5 straps off the SRAM pin edges, and port registers of both clocks on the tree
===========================================================================================

Run route19 lays out the present RTL (commit f75f83b) again from synthesis with two flow
changes against route18: the power grid stage cuts the M5 straps that run along an SRAM signal
pin edge, and the clock tree stage corrects the port registers of the core clock on the
platform's clock wire values and balances the fabric clock's leaves. The stages up to placement
ran by ``make FLOW_DIR=build/r21 THREADS=14 place`` on commit 38898a8 (whose placement stages
are those of commit 9f89294). The clock tree and the later stages ran in ``build/r21f``, a copy
of ``build/r21`` up to ``3_place.odb``: ``make FLOW_DIR=build/r21f THREADS=7 cts`` and ``grt``,
then ``make FLOW_DIR=build/r21f THREADS=14 finish`` on commit 9f89294, with ``-o`` on the
databases already built. The detailed route had not ended when the session closed (below).
``build/r21`` went on with the clock tree of commit 38898a8 with ``PORT_CLOCKS=core_clk`` (the
core clock corrected, the fabric clock left to the builder) to its global route, as a
comparison.

M5 straps at the SRAM pin edges
-------------------------------

Cause, as read before the run. Route18's 27 markers beside bank 0's C macro lay in x 163.3 to
165.2 um, over the M5 strap pair of the regular grid at x 164.40 and 164.59 um (widths to
164.71 um), 0.25 to 0.56 um inside the macro's edge at x 164.96 um and beside its M4 pins.
Route15's record named the same pair, and the pair at x 175.20 um inside bank 2's C macro
edge (x 175.014 um), but set them aside because the south tier's C macros have the same straps
and few markers. The cause is read as the straps alone, since route18's window sits exactly on
them. Our reading was that a pin's M4 square there reaches M5 only through a via onto a track
beside the edge, which the straps and their vias take, so that the router brings the pins'
wires out past the straps on M4 and M6. The detailed route below leaves this reading unsettled.

Mend. The power grid stage (``flow/scripts/pdn.tcl``, section SRAM pin edges) now finds every
M5 strap that comes within ``PIN_EDGE_CLEAR_UM`` (1.0 um) of an SRAM signal pin edge and cuts it
over the macro and its 1 um halo, with its vias there:

.. code-block:: text

   [INFO FLW-0232] 8 M5 straps cut along 24 SRAM pin edges, 1136 vias removed

The eight straps are the pairs at x 164.40 and 175.20 um (the C macros' edges) and at x 67.2 and
110.4 um (in front of the B macros of banks 0 and 4, and 1 and 5); they now run only through
the middle band, y 87.2 to 119.4 um. ``check_power_grid`` passes. Placement reads route18's figures
(77,737 cells, WNS -5.0 ps, TNS -7.9 ps at SS).

Clock tree
----------

Core clock. The stage's rounds on the M5 estimate are those of route18. After them, the core
clock's port registers are corrected on the platform's clock wire values, which ``make
check-clock-tree`` reads on the tree, changing only the tail within 12 ps of the worst in a
round:

.. code-block:: text

   [INFO FLW-0233] port registers of core_clk: worst 27.1 ps from the mean
   [INFO FLW-0229] port registers of core_clk, round 0: 2 pins changed, worst now 18.5 ps from the mean
   [INFO FLW-0229] port registers of core_clk, round 1: 0 pins changed, worst now 18.5 ps from the mean

Fabric clock, cause. A first version corrected the fabric clock's port registers one by one in
the same way. In trial r20 (all registers past 20 ps at once) the worst offset went 95.3, 76.5,
146.3 and 136.0 ps over four rounds, and in trial r20b (only the tail) round 0 moved 108 pins
and took it from 58.5 to 65.5 ps. A measure of ``build/r21/4_1_tree.odb`` by leaf buffer showed
why: 675 of the fabric clock's 694 registers are port registers, each leaf's registers lie
within 2 ps of one another, and the leaves run from late in the west to early in the east,
ordered by their distance from the ``fabric_clk`` pin:

.. list-table:: Fabric clock leaves on r21's tree, SS, about the clock's mean (ps)
   :header-rows: 1
   :widths: 34 22 22 22

   * - Leaves
     - x (um)
     - platform's clock wire values
     - M5 estimate
   * - west, 32 leaves
     - 142 to 171
     - +22.2 to +58.3 (``clkbuf_leaf_82``)
     - +11.2 to +29.7
   * - middle, 12 leaves
     - 202 to 207
     - -35.0 to +9.6
     - -13.1 to +3.8
   * - east, 41 leaves
     - 248 to 285
     - -39.2 (``clkbuf_leaf_42``) to -18.9
     - -21.2 to -10.3

So the fabric clock's skew lies between leaves, and the builder's tree is balanced on neither
measure. Moving port registers one by one shifts the mean of a clock whose registers are nearly
all port registers.

Fabric clock, mend. The stage now balances the fabric clock leaf by leaf on the mean of the two
estimates: in two rounds, a leaf buffer more than ``FABRIC_LEAF_TOLERANCE_PS`` (10 ps) ahead of
the latest leaf gets BUFx4 delay buffers at its input, one for each 20 ps. The mean of the two
measures is chosen because the check reads the platform's values on the tree and the final
extraction follows the M5 estimate on this tree (route18: 58.9 ps on the tree, 28.9 ps on the
final extraction); balanced on it, each leaf stands within half the two measures' difference of
the mean on either.

.. code-block:: text

   [INFO FLW-0234] fabric clock leaves, round 0: 85 leaves, latest 268.6 ps on both estimates, 181 delay buffers added
   [INFO FLW-0234] fabric clock leaves, round 1: 85 leaves, latest 292.5 ps on both estimates, 89 delay buffers added
   [INFO FLW-0235] port registers of fabric_clk: worst 19.6 ps from the mean

Round 1 raised the latest leaf by 25 ps, since some leaves of round 0 came out later than the
target, and padded the rest after it, so 89 of the 270 buffers serve that chase. Applied alone
to r21's tree, the step raised the fabric clock's mean arrival from 243.8 to 314.4 ps at SS on
the platform's values and took its port registers to -19.5..+18.4 ps there and to
-26.5..+13.7 ps on the M5 estimate. The fabric clock has no
insertion target, and its interface budgets follow the tree.

Stage report (M5 estimate) and ``make check-clock-tree`` on ``build/r21f/4_cts.odb``
(platform's clock wire values):

.. code-block:: text

   ss registers 13520 mean_ps 677.8 min_ps 636.8 max_ps 740.4 spread_ps 103.5 insertion_from_mux_ps 522.1
   port registers 1192 worst_offset_from_mean_ps 18.8
   port registers core_clk worst_offset_from_mean_ps 20.3 on the platform's clock wire values
   port registers fabric_clk worst_offset_from_mean_ps 20.3 on the platform's clock wire values
   sram worst_lead_ff_ps 74.3

   FAIL  insertion_ss       mean 563.7 ps from the mux, at most 300
   INFO  port_registers     core_clk: worst 19.5 ps from the mean, ingress_keep_q[8]$_DFF_P_ (ss)
   INFO  port_registers     fabric_clk: worst 27.0 ps from the mean, u_register_port.readback[276]$_SDFFE_PN0P_ (ff)
   PASS  port_registers     1866 registers, worst 27.0 ps from the mean, at most 30: u_register_port.readback[276]$_SDFFE_PN0P_ (fabric_clk, ff)
   PASS  sram_lead_ff       24 SRAMs, least lead 52.6 ps (u_pair_table.g_bank\[5\].u_bank.u_a.u_macro), at least 45

Route18's tree read 31.1 ps (core) and 58.9 ps (fabric) on the same check. The insertion is
route18's and stays listed. Setup after the tree is +1.4 ps and hold at FF -24.3 ps, as in
route18.

Shift hold and global route
---------------------------

Shift hold stage: scan wire 68,083.1 to 50,599.6 um, 3,478 hold buffers, 12 scan input and 8
removal delay cells; scan input hold -76.2 to +8.4 ps, hold at FF -37.1 to +11.5 ps.

Global route: overflow 50 in the first route (route18: 37), 54 clock nets of the full route
detoured over 20 um before their guides were replaced, overflow 0 after the repairs' incremental
routes; 93,053 cells, WNS -4.2 ps and TNS -7.8 ps at SS on the estimate calibrated to the
extraction, hold -4.8 ps at FF (route18: -6.4, -6.4 and -4.8 ps). The comparison run
``build/r21``, the same placement with the fabric clock left to the builder, read WNS -52.1 ps
and TNS -576.0 ps at its global route (overflow 42 first, 0 after the repairs), the worst paths
from ``u_pair_table.op5_select_q[2]`` through its long fanout tree to the read mux registers;
its repair on the global route had ended at -5.4 ps before the last incremental route. So the
global route's setup moves by tens of picoseconds with a small change of the tree, and that
variance was not analysed further. Route19 took ``build/r21f`` on to the detailed route.

Detailed route
--------------

The detailed route (14 threads, at most 24 iterations) started at 17:48 UTC and was in its
13th iteration at 21:00 UTC, when the session had to close, so route19 has no routed database,
finish stage or sign-off, and route18 stays the last finished layout. The count after each iteration that ended:

.. code-block:: text

   route19  59406 14406 10329 1698 953 626 534 514 410 311 236 171
   route18  61637 14460 10859 2054 1236 883 655 523 368 268 184 158 154

The router's report after the tenth iteration (``reports/5_2_route_drc.rpt-10.rpt``) still has
a window beside bank 0's C macro. Of its 236 markers, 149 lie in x 150 to 170 um, y 118 to
140 um, and 79 of its 90 M6 shorts lie there, between the same kinds of nets as in route18
(``table_record[181]``, read mux and scan hop nets, ``net15992``). By layer after that
iteration:

.. code-block:: text

   Viol/Layer          M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   CutSpcTbl            0      0      0      4      0      5      0     15      0      2      0
   EOL                  4      0      1      0     17      0      2      0      2      0      1
   Metal Spacing        2      0      4      0     60      0      1      0      3      0      1
   Short                9      1      3      0     14      0      0      0     95      0      0
   eolKeepOut          15      0      3      0     14      0      9      0     21      0      3

The shorts have moved. Route18's final ones lay at the cut strap pair (x 163.3 to 165.2 um), and
route19's lie at x 156.4 to 159.2 um, y 128.9 to 130.5 um, over the west part of bank 0's C
macro (x 156.60 to 164.96 um, orientation MY), just west of the M5 strap pair at x 159.0 and
159.19 um and between the M6 strap pairs at y 126.7 to 127.4 and 132.1 um. Route18's report
after its tenth iteration is not kept, so it is not known where its 184 markers lay then, and
the iterations that route19 did not reach may still clear the window. So the run neither shows
the strap cut to mend the window nor rules it out.

The nets of those shorts cross the macro from side to side. On the global route's database,
``net15992`` joins cells at x 154 um (the channel west of the macro) with cells at x 167 to
169 um (the C channel east of it), ``_48994_`` runs from x 169 to x 155 um, and ``net18459``,
``net13961`` and ``_08514_`` run from the delay line and placement buffers at x 103 to 134 um
to cells at x 172 to 206 um, all at y 129 to 143 um. Over an SRAM the macro's obstructions
take M1 to M4, and M8 and M9 carry power, so a net that crosses the C macro's 8.4 um in x
there has M6 as its only horizontal layer, less the M6 straps and their vias. That is our
reading for the next run, and it was not tested here. The strap cut stays in the flow, and its
effect on the static drop has not been measured (route18: VDD 2.10% against 2.5%).

Not checked
-----------

* The end of the detailed route, the finish stage, the extraction, ``make check-clock-tree`` on
  the final extraction and the sign-off of route19: the session closed first.
* The static drop with the cut straps.
* Whether the fabric clock's leaf balance holds on the extraction; the tree check reads
  27.0 ps on the platform's values only.
