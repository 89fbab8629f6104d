Run flow3: placement mapped for 650 ps
======================================

The whole flow from synthesis with ABC mapping for 650 ps instead of 850 ps and the setup repair
working on half of the violating endpoints instead of a fifth. This is the run that CI repeats.

.. code-block:: text

   synth_area.txt   63438 3.41E+04 cells
   2_2_floorplan    cell_area_um2 10287.8
   RSZ-0038         Inserted 65 buffers in 34 nets.
   RSZ-0094         Found 1076 endpoints with setup violations.
   RSZ-0099         Repairing 538 out of 1076 (50.00%) violating endpoints...
   RSZ-0062         Unable to repair all setup violations.
   3_place.txt      utilization_pct 54.4
   3_place.txt      wns_ss_ps -77.5
   3_place.txt      tns_ss_ps -1137.1
   check_floorplan  band_density 54.1% (4511 um2 of cells in 8338 um2 free)
   check_floorplan: 15 passed, 0 failed

.. list-table::
   :header-rows: 1

   * - Figure
     - flow2c
     - flow3
   * - WNS at SS, placed (ps)
     - -107.1
     - -77.5
   * - TNS at SS, placed (ps)
     - -1,943.3
     - -1,137.1
   * - violating endpoints before repair
     - 1,262
     - 1,076
   * - standard-cell area after repair (um²)
     - 11,307
     - 11,221

The target of -50 ps is still missed. Two groups of paths remain:

.. code-block:: text

   u_rewrite_adders.sack_new[31]/D                    -77.50
   u_pair_table.g_bank[4].u_bank.data_b_n_q[5]/D      -63.86
   u_pair_table.g_bank[5].u_bank.data_b_n_q[5]/D      -63.83
   u_rewrite_adders.sack_new[94]/D                    -54.53

* The SACK subtraction of cycle 7 starts at the SACK position register of the option locator,
  so the extraction shifter and the 32-bit subtraction share one cycle. A fix in the RTL is to
  extract the SACK edges in cycle 6 from the option locator's registered hit vector, or to
  use one of the two cycles of latency that the plan keeps in reserve.
* The bank write data of banks 4 and 5 come from the sequence number through the state
  update's compare in cycle 6 and then cross to the south tier.

The placement density map (``runs/flow3-place.png``) shows the cause of the second group and of
the band density. The placer put nearly all logic into the middle band and the channels, and
the west and east end regions, where the plan puts the option locator, the cycle-7 rewrite,
the checksum patcher and the merge, are almost empty. The plan's regions are not given to the
placer yet. Guiding those units into the end regions is the next step for both timing and
DR-1.

Not run on this database: clock tree, global routing (so no overflow or congestion map), hold
at the fast corner, SLVT share.
