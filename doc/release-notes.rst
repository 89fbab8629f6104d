tcp_splice release 1.0 (draft)
==============================

Release 1.0 is the first hand-over of the TCP splice engine to chip integration. The engine
rewrites one TCP header every two core cycles between the flow classifier and the deparser and
passes it on exactly 12 cycles after it came in. It is a flat ASAP7 block of
330.912 x 206.820 um at 1.0 GHz, with 24 SRAM macros, the PLL as a black box and about 61,000
standard cells.

This is a draft. Its figures are those of run route9 and are to be renewed from the final run
before release. The block is not signed off: the sign-off of run route9 ended "open", with every
failure on the pending list below.

Contents
--------

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Part
     - Contents
   * - RTL
     - The Verilog of the engine, one module per file, with the SRAMs, clock gates, clock mux,
       clock buffer, synchronizers and reset synchronizers behind wrappers. ``STAT_COUNTERS``
       is 8. The RTL is frozen, with three changes since the freeze: the read mux split by
       side for routing (commit 77080a0), the register port's command handshake over resets
       and its ready flag (commit 1db1800), and the unscaled window of a segment with SYN set
       (commit e02c918).
   * - Testbench
     - The self-checking top-level testbench with its reference model and nine runs
       (``options``, ``framing``, ``install``, ``workload``, ``bypass``, ``core_reset``,
       ``fabric_reset``, ``pll_relock``, ``registers``), their input cases, and the Murphi
       model of the pair-record protocol (``make model``).
   * - Flow
     - Constraints for the ``func``, ``bypass`` and ``shift`` modes, and the Yosys and OpenROAD
       scripts for synthesis, scan insertion, floorplan, macro placement, power grid,
       placement, clock tree, global and detailed routing and the final views, driven by make.
   * - Checks
     - The project's own checks of the PLL keep-out, routing blockage and supplies, the VDDPLL
       drop, the SLVT share, the floorplan, the lock fanout, the clock tree, the scan shift
       and the four-state reset, the interface clock and slack report, and the sign-off
       configuration with its locked limits.
   * - Views
     - The PLL views that we wrote (abstract LEF, Liberty at SS, TT and FF, simulation model),
       the project's SRAM simulation models, and the block's views for integration: abstract
       LEF, Liberty and pin table, with the GDS, netlist, DEF, SPEF and SDC of the run.
   * - Documents
     - The design plan, the interface description, the design review, the layout and scan
       checks, the integration notes and the run records.

Results
-------

.. list-table:: Results as of run route9 (to be renewed from the final run)
   :header-rows: 1
   :widths: 40 25 35

   * - Figure
     - Specification
     - Run route9
   * - Throughput
     - 500 Mpps
     - 500 Mpps
   * - Latency, first ingress beat to first egress beat
     - at most 14 cycles, same for every header
     - 12 cycles, spread 0
   * - Cells
     - about 48,000
     - 61,077 from synthesis
   * - Coverage
     - 90% of lines and branches
     - 99.56% of lines, 98.69% of branches
   * - Mutants
     - 26 of 30, 14 of 20 in control
     - 28 of 30, 20 of 20
   * - Setup at SS, sign-off
     - 0
     - -103.1 ps (missed)
   * - Hold at FF, sign-off
     - 0
     - -129.1 ps (missed)
   * - Static drop, VDD
     - 2.5%
     - 2.65% (missed)
   * - Static drop, VDDPLL
     - 2%
     - 0.022% (sign-off), 0.049% (own check)
   * - Clock slew at TT
     - 60 ps
     - 107.6 ps on 88 pins (missed)
   * - SLVT share
     - at most 25% of cells
     - 4.94%
   * - Power at TT, functional mode, workload
     - not limited
     - 133.0 mW

Function, coverage, mutants, gate-level simulation, equivalence, the RTL check, crossings,
structure, placement, macros, the power grid, corners, parasitics, power, DRC in the windows
checked, constraints and exceptions passed in the sign-off of run route9.

Open at this release
--------------------

Each row is on the sign-off's pending list with the figure of run route9.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Check
     - Run route9
   * - slack
     - Setup -103.1 ps at SS (393 endpoints), output setup -63.8 ps on ``out_core_reset``,
       hold -129.1 ps at FF (892 endpoints, mostly scan inputs) and -149.8 ps at SS in shift.
   * - clocks
     - Clock slew 107.6 ps at TT on 88 of 14,209 clock pins.
   * - electrical
     - 475 slew misses at SS, the worst 1.135 ns on a tie-low net shared by 32 register inputs.
   * - ir
     - VDD drop 2.65% in the south C-macro channel.
   * - lvs
     - One VDD to VSS short on M9 beside the PLL, removed by the grid script since commit
       51b7998 but not yet rebuilt through routing.
   * - routing
     - 7 metal spacing markers and the short above.

The design review keeps DR-1 (routing congestion), DR-9 (SRAM hold on the read side, -60.0 ps
at SS) and DR-10 (size) open. Every timing figure rests on the SRAMs' typical-only Liberty with a
10% derate and on the PLL's black-box views, and the interface budgets have not been checked
against the classifier, the deparser or the chip's clock branches. The integration notes list
these risks with their figures.

Flow changes made after run route9 are not covered by these figures, and the final run's record
will describe them.
