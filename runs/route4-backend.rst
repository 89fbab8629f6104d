Run route4: clock tree with SRAM insertion delay, global route, detailed route stopped
=====================================================================================

``make signoff THREADS=8`` of commit 1ce03d0 on the flow4 placement (the placed database of
run flow4 was reused, since its inputs were unchanged). The clock tree stage ran with the SRAM
views that carry a 0.120 ns clock insertion delay, and the global route stage routed once
without repair. Detailed routing ended 10 minutes into its first iteration, so there is no
routed database, no GDS and no sign-off run of the whole design. Its stage figures:

.. list-table::
   :header-rows: 1

   * - Stage
     - Cells
     - Area (um²)
     - WNS / TNS SS (ps)
     - Hold FF (ps)
     - Other
   * - clock tree (``4_cts.txt``)
     - 93,049
     - 12,046.8
     - -1.6 / -1.6
     - -42.6
     - insertion 490.3 ps SS, spread 114.5 ps SS and 75.2 ps FF, port registers 34.0 ps from
       the mean, SRAM lead at FF +19.3 to +91.6 ps
   * - global route (``5_1_grt.txt``), global route parasitics, no repair
     - 93,049
     - 12,046.8
     - -286.5 / -20,863.3
     - -163.2
     - overflow 452 after 10 rounds, utilization 56.8%
   * - detailed route
     - not reached
     -
     -
     -
     - DRC count not known

The clock tree figures equal those of trial cts6 (run route2), which ran the same script with 6
threads.

Global route
------------

The overflow fell from 526 (trial grtA on the flow4 tree) to 452. With global route parasitics
and no repair after the tree, setup and hold read much worse than after the clock tree stage.
The worst setup path runs from ``u_pair_table.op5_direction_q`` to
``u_state_update.record_seq_ahead_q`` (-286.5 ps), and the next ones into ``header_merge`` and
``checksum_patcher`` from ``u_rewrite_adders.merge_sack_position[0]`` (-136.6 ps). The worst
hold paths run between delay line stages (-143.9 ps at FF), already behind three hold buffers
each. Repair on the global route parasitics was not run (see the stage's script and run route2).

.. image:: route4-congestion.png

Overflowing gcells of run route4's global route (white crosses), drawn from the router's markers
by the global route picture script. The first channel from the west, where detailed routing
failed, has none.

Detailed route
--------------

Pin access took 4 min 46 s and track assignment 50 s. In the first iteration the router
reported 44 nets that it could not route:

.. code-block:: text

   [ERROR DRT-0255] Maze Route cannot find path of net clknet_leaf_32_core_clk in worker of routeBox ( 55860 0 ) ( 59850 3990 ).
   [ERROR DRT-0255] Maze Route cannot find path of net net20526 in worker of routeBox ( 63840 199500 ) ( 67830 203490 ).
   Failed to find a path between pin u_pair_table.g_bank\[0\].u_bank.u_b.u_macro/wd_in[68] and source aps:
       Completing 10% with 0 violations.
       elapsed time = 00:02:43, memory = 20381.64 (MB).
       Completing 20% with 0 violations.
       elapsed time = 00:05:31, memory = 28435.29 (MB).

43 of the 44 end on SRAM pins, all in the first channel from the west (x 57.8 to 67.8 um),
shared by the A and B macros of banks 0 and 4: 10 or 11 pins of each of the four macros, and
one cell pin. Every failing worker lies on one of the two pin edges of that channel. No other
channel has one. The channel is the least full of five measured (20% of its area, against 27 to
30% in the others), so crowding does not explain it. Of the special wires within 1 um of the
ten pin edges of the north tier, the VSS strap on M5 at x 67.39 to 67.51 um stands 0.31 um from
bank 0's B macro pins; bank 1's B pins have the same pair of straps 0.64 um away and route. The
A macros' pin edge at x 57.74 um has no strap within 1 um, so the straps are not the whole cause.
Not diagnosed further.

The log ends after the 20% line with no further message, and ``make`` reported the stage
failed. The router's memory rose from 20.4 to 28.4 GB in those 2 min 48 s, on a machine of 47
GB with a placement trial of about 3 GB beside it. Run route4b (``make signoff THREADS=6`` of
commit 655e4f0, which differs from 1ce03d0 only in documents and the sign-off target's
arguments) ran the stage again with 6 threads and only a CI run of about 1.4 GB beside it. It
ended the same way: the same 44 DRT-0255 errors, 28.0 GB at 20% after 6 min 52 s, and no
message after that. Memory was therefore not what ended it. The errors are the likely cause: an
error raised inside a routing worker ends the command when its batch of workers finishes, and
the logger had printed it already. This was not confirmed in the router's source.

What this leaves open
---------------------

* Detailed routing, antenna and filler steps, GDS, and ``make signoff`` with its three modes:
  none has a result.
* The router's failures at the first channel's pins, and its memory.
* Setup and hold after the tree on routed parasitics; repair at global route costs too much
  in its present form.
* DR-1: overflow 452 at global route, horizontal, over the north C-macro group.
* DR-9: 7 of 24 SRAMs lead their launching registers by less than 45 ps at FF.
