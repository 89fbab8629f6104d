Run route16: the register port and SYN window mends laid out from synthesis
===========================================================================

Run route16 is the first layout of the RTL with the register port's command handshake over
resets (commits 1db1800 and 0bc7f06) and the unscaled window of a segment with SYN set (commit
e02c918). No database of an earlier run was at hand, so the whole flow ran by ``make`` from
synthesis, with the channel mouth blockages of commit 8c8c1e9 in a routed run for the first time
and a second hold pass at the global route stage (commit e2d3dc1).

First clock tree
----------------

The first build (folder ``build/r16``, RTL of commit 1db1800, without 0bc7f06) reached the clock
tree stage at WNS -210.3 ps, TNS -13,196.5 ps and hold -174.8 ps after repair, with 93,376
cells. Its corrections of the tree did not settle in six rounds:

.. code-block:: text

   [INFO FLW-0092] late branches, round 0: 15 gates, 12 port registers and 7 SRAM clock pins moved up one level
   ...
   [INFO FLW-0092] late branches, round 5: 37 gates, 0 port registers and 7 SRAM clock pins moved up one level
   [WARNING FLW-0090] an SRAM clock leads its registers by -262.6 ps at the fast corner
   [INFO RSZ-0046] Found 8862 endpoints with hold violations.

A hold path into bank 1's C macro, read by hand on ``4_cts.odb`` at FF, showed why: the macro's
clock pin had been moved up, round by round, onto the net of ``clkbuf_2_1_1_core_clk``, whose
driver stands 183 um away across the tier, and the pin read 332 ps of wire delay. Every move
trades one buffer for a longer wire, and on a trunk net the wire wins. The stage now moves a
pin only to a driver within ``ADVANCE_REACH_UM`` (60 um; commit d861a2d), and the build was
started again from synthesis with the final RTL, once as planned (``build/r16b``) and once with
``SRAM_CTS_DELAY_NS`` at 0.180 ns in place of 0.120 (``build/r16c``), in case the SRAMs, held
back by the reach, then led too little.

.. list-table:: Clock tree stage (``4_cts.txt``, ``4_cts_clock.txt``)
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - first build
     - r16b
     - r16c (0.180 ns)
   * - late branch rounds (gates moved)
     - 6, not settled (15 to 37)
     - 6, settled (15, 7, 4, 3, 4, 0)
     - 5, settled (18, 17, 4, 2, 0)
   * - SRAM clock pins moved
     - 37
     - 0
     - 0
   * - WNS / TNS at SS, hold at FF (ps)
     - -210.3 / -13,196.5 / -174.8
     - -7.2 / -54.8 / -18.9
     - -31.5 / -316.0 / -22.6
   * - register arrival at SS: mean, spread (ps)
     - 698.4, 179.9
     - 698.7, 124.7
     - 766.4, 129.2
   * - least SRAM lead at FF (ps)
     - -262.6
     - +17.3
     - +58.9
   * - port register furthest from the mean (ps, either corner)
     - 53.6
     - 80.4
     - 66.0
   * - cells
     - 93,376
     - 89,561
     - 90,130

Run route16 continues from ``build/r16b``: its setup is the better by 24 ps and its mean insertion
67.7 ps shorter; its SRAM lead of 17.3 ps is below the stage's 45 ps goal, which the hold
repair then covers at the SRAM inputs. ``build/r16c`` was stopped after its clock tree stage.

Global route stage
------------------

The stage first stopped in its fanout repair:

.. code-block:: text

   [WARNING ODB-1211] InsertBufferBeforeLoads: Load pin 'scan_delay33413/A' is dont_touch. Cannot insert a buffer.
   [ERROR RSZ-3006] Failed to insert buffer before loads for net net20723

``net20723`` is a scan chain link with more than 24 loads, one of them a delay cell that the
shift hold stage placed before a scan input and made dont_touch. Route15 had no such net by
chance. The nets into the stage's dont_touch delay cells (18: 11 scan input, 7 removal) are now
held dont_touch through the repairs (commit 397dbb3), and the stage ran again from the same
shift hold database.

.. list-table:: Stages of run route16 (setup at SS, hold at FF, ps)
   :header-rows: 1
   :widths: 40 60

   * - Stage
     - Figures
   * - synthesis, scan flops swapped
     - 61,018 cells from synthesis, 60,959 after the swap
   * - placement
     - 77,860 cells, 54.4%, WNS +1.9 (route11 to route15: +16.3); mouths 70% free
   * - clock tree
     - 89,561 cells, WNS -7.2, TNS -54.8, hold -18.9
   * - shift hold
     - chains ordered (scan wire 68,812 to 51,429 um, hops across leaves 10,782 to 2,277),
       3,473 hold buffers, 11 scan input delay cells, 7 removal delay cells; scan input hold
       -124.3 to +6.3
   * - global route
     - overflow 51 (route15: 151), 0 after the repairs; 92,778 cells, 57.2%; WNS -27.3,
       TNS -49.4 on the calibrated estimate, hold -22.0; no clock net detoured

The clock tree check of the project's own (``make check-clock-tree``, platform clock wire values,
on ``4_cts.odb``) reads mean insertion 587.5 ps at SS against the plan's 300, port registers up
to 85.5 ps from the mean (``in_core_reset_q``) against 30, and the least SRAM lead 0.6 ps at FF
(bank 1's C macro) against 45; it passes the forwarded clock and the leaf size. The four-state
reset simulation passes on the run's synthesized netlist (``make reset-sim``: 22 passed, 0
failed).

Detailed route
--------------

The detailed route started at 14:27 from ``5_1_grt.odb`` (8 threads, at most 24 iterations)
and finished its first pass after 50 minutes at 35.1 GB:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 56978.
   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   Short                0   6307    229   3793    151   3022     66    509     38    596      8     17
   eolKeepOut           0  11224      0   4601      0   3424      0    468      0    177      0      0
   [INFO DRT-0267] cpu time = 06:19:44, elapsed time = 00:50:12, memory = 33355.57 (MB), peak = 35095.01 (MB)

Route15's first pass read 63,200. The router writes its log in blocks, and nothing of the
later iterations had reached the log two hours into the route. The machine was then replaced
while the route ran, and the run's folder was lost with it, so the record has no count after the
first pass, no marker map and no timing of the routed database. Run route17
(``route17-closure.rst``) builds the same RTL again from synthesis with the flow of commit
08f525a.

Not checked
-----------

* The finish stage, the sign-off of the routed database, LVS and the scan shift simulation of
  the routed netlist: the detailed route had not ended when the machine was replaced, and the
  run folder was lost.
* ``ECO_ROUTE=changed`` (merge commit 81f4be6) has run on
  a 400-cell test block only. The ECO stage's own repairs may meet the dont_touch delay cells'
  nets as the global route stage did (RSZ-3006); that stage holds no such guard yet.
* Run route16c's tree (``SRAM_CTS_DELAY_NS`` 0.180 ns) was not routed.
