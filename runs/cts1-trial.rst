Run cts1: first clock tree and routing trials
=============================================

Trials of the clock tree and global routing stages on the placement of run flow2c, run from
``flow/scripts/cts.tcl`` and ``grt.tcl`` outside make. They decided the next steps, so they are
recorded here, but no stage after placement has run through make yet.

Clock tree
----------

The root is found from the core clock's source net (``u_clock_reset.u_clock_mux.u_mux/Y``), and
``core_clk_out`` is reconnected to the root after the build. Two faults of the tree builder were
worked round: it crashed in its latency balancing with the clock defined on the PLL's pin, so
the build defines core_clk at the mux output, and it moved the mux into the middle of the core,
so the mux is locked during the build.

.. code-block:: text

   ss registers 15451 mean_ps 554.4 min_ps 511.1 max_ps 646.7 spread_ps 135.7 insertion_from_mux_ps 445.1
   ff registers 15451 mean_ps 357.5 min_ps 327.1 max_ps 415.4 spread_ps 88.4 insertion_from_mux_ps 276.5
   port registers 1191 worst_offset_from_mean_ps 37.5
   sram worst_lead_ff_ps 40.9
   wns_ss_ps -181.0   tns_ss_ps -71082.5
   [INFO CTS-0036] inserted 48 delay buffers

.. list-table::
   :header-rows: 1

   * - Figure
     - Target
     - cts1
   * - insertion from the mux at SS (ps)
     - 250 to 300 (plan)
     - 445
   * - port registers from the mean (ps)
     - at most 30
     - 37.5 (missed)
   * - SRAM clock lead at FF (ps)
     - at least 45 (DR-9)
     - 40.9 for the C macro of bank 3, 45.8 to 105.8 for the others (missed)

Most of the extra insertion comes from delay chains that the builder added to balance the
gated branches against the ungated registers, up to nine buffers long. The mux, an AO22x2,
is too weak to drive the trunk (111 ps with 216 ps of slew in one trial). Setup repair after the
tree found 1,234 violating endpoints and made no progress in 30 minutes, so it was stopped and
hold was never repaired or measured.

Routing
-------

.. code-block:: text

   [ERROR DRT-0073] No access point for u_pll/ref_clk (pll_core)

Pin access fails for the PLL's ``ref_clk`` pin only. Cutting the routing obstructions over the
PLL back to the pins' lower edge did not help, and the cause is not found. A global route
without pin access on the flow2c placement had not finished after 51 minutes on two threads
and was stopped, so there is no overflow figure and no congestion map for DR-1 yet.

Not run: detailed routing, filler, GDS, ``make signoff``.
