Run flow2: placement of the reduced netlist
===========================================

The flow from synthesis, with the complement registers, ``STAT_COUNTERS`` = 8 and electrical
and setup repair after global placement.

.. code-block:: text

   synth_area.txt    63438 3.41E+04 cells
   FLW-0040          cells 10282.7 um2, macros and PLL 25532.6 um2, core 67576.2 um2 at 53%
   FLW-0041          die 334.368 x 208.980 um, 758 rows
   FLW-0011          stitched 15447 core flops into 16 chains and 682 fabric flops into one

The first attempt crashed in ``repair_design`` after the scan chains were cut again by
location:

.. code-block:: text

   Signal 11 received
    2# odb::dbModITerm::getParent() const
    3# sta::Network::isTopLevelPort(sta::Pin const*) const
    5# rsz::RepairDesign::repairDriver(...)

The stitching removed the tie cell and buffer that synthesis left on each ``scan_out`` net. At
the second stitching the old port net was the previous chain end, and when that flop had no
other load, the flop itself was removed while the timer still held it. The removal is now
limited to tie cells and buffers on a net named after a ``scan_out`` port, and the placement
stage was run again from the power-grid database of the same run. It crashed again at the same
place, so the chains are not the whole cause. The timer of a session that has rewired the
chains is not trusted any more: global placement and the stitching now write
``3_1_place_gp.odb``, and the repair runs in a new session that reads it. A fresh session on a
stitched database ran ``repair_design`` without a crash, and the split flow finished
(flow2c).

Run flow2c
----------

.. code-block:: text

   RSZ-0038   Inserted 60 buffers in 31 nets.
   RSZ-0094   Found 1262 endpoints with setup violations.
   RSZ-0099   Repairing 252 out of 1262 (20.00%) violating endpoints...
   RSZ-0062   Unable to repair all setup violations.
   3_place.txt  utilization_pct 54.5
   3_place.txt  wns_ss_ps -107.1
   3_place.txt  tns_ss_ps -1943.3
   check_floorplan: 15 passed, 0 failed
   band_density  54.3% (4529 um2 of cells in 8338 um2 free, band 228.9 x 36.4 um at y 86.2)

.. list-table::
   :header-rows: 1

   * - Figure
     - flow1
     - flow2c
   * - standard cells after synthesis
     - 73,688
     - 63,396
   * - standard-cell area after scan swap (um²)
     - 10,947
     - 10,283
   * - WNS at SS, placed (ps)
     - -210.4
     - -107.1
   * - TNS at SS, placed (ps)
     - -74,410.7
     - -1,943.3

The worst paths now end at ``u_rewrite_adders.sack_new``. They start at the SACK position from
the option locator, go through the six-level extraction shifter of cycle 7 and then through
the 32-bit subtraction of the opposite delta, which ABC had mapped as a ripple chain of 13
AO221 and OA21 levels (about 500 ps). Synthesis had been given 850 ps, which the placed
netlist then overran by wire and uncertainty. The next run maps for 650 ps and repairs half of
the TNS instead of a fifth (flow3).

The middle band is 54% full at placement, against the third that the plan assumed for DR-1.
Global routing was not run on this database, so its congestion is not measured here.
