Run route17: the register port and SYN window mends laid out again from synthesis
===================================================================================

Run route17 builds the RTL of run route16 (register port handshake over resets, commits 1db1800
and 0bc7f06, and the unscaled window of a segment with SYN set, commit e02c918) again from
synthesis, because route16's folder was lost with its machine during the detailed route. The
flow is that of commit 08f525a: route16's flow with the detailed route's antenna count read from
the router's own summary (commit 9c70254) and the ECO route's ``changed`` setting (merge commit
81f4be6), which the finish stage does not use with ``ECO=0``. The whole flow ran by ``make
FLOW_DIR=build/r17 THREADS=8 finish`` from a clean folder on a new machine.

Repeatability
-------------

Up to the global route every stage report equals route16's (``build/r16b``) to the last digit:

.. list-table:: Stages of runs route16 and route17 (setup at SS, hold at FF, ps)
   :header-rows: 1
   :widths: 30 35 35

   * - Stage
     - route16 and route17
     - route17, minutes
   * - synthesis
     - 61,018 cells
     - 2
   * - placement
     - 77,860 cells, WNS +1.9
     - 14
   * - clock tree
     - 89,561 cells, WNS -7.2, TNS -54.8, hold -18.9, SRAM lead +17.3 at FF
     - 13
   * - shift hold
     - scan wire 68,812 to 51,429 um, 3,473 hold buffers, 11 scan input and 7 removal delay
       cells, scan input hold -124.3 to +6.3
     - 6

``make check-clock-tree`` on route17's ``4_cts.odb`` reads what it read on route16's: mean
insertion 587.5 ps at SS (at most 300), port registers up to 85.5 ps from the mean
(``in_core_reset_q``, at most 30) and the least SRAM lead 0.6 ps at FF (bank 1's C macro, at
least 45); 2 passed, 3 failed. ``make reset-sim`` on route17's synthesis: 22 passed, 0 failed.
