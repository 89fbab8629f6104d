tcp_splice release 1.0 (draft)
==============================

Release 1.0 is the first hand-over of the TCP splice engine to chip integration. The engine
rewrites one TCP header every two core cycles between the flow classifier and the deparser and
passes it on exactly 12 cycles after it came in. It is a flat ASAP7 block of
330.912 x 206.820 um at 1.0 GHz, with 24 SRAM macros, the PLL as a black box and about 61,000
standard cells.

This is a draft. Its figures are those of run route18, the latest full run, built by make from
the RTL of commit f75f83b and the flow of merge commit d52f306, and are to be renewed from the
final run before release. The block is not signed off. The sign-off of run route18 ended
"SIGNOFF OPEN", with 26 checks passed and the four below open on the pending list.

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
       is 8. The RTL is frozen, with four changes since the freeze: the read mux split by
       side for routing (commit 77080a0), the register port's command handshake over resets
       and its ready flag (commit 1db1800), the unscaled window of a segment with SYN set
       (commit e02c918), and the register port's command ownership over a functional-mode
       power-up (commit f75f83b).
   * - Testbench
     - The self-checking top-level testbench with its reference model and ten runs
       (``options``, ``framing``, ``install``, ``workload``, ``bypass``, ``core_reset``,
       ``fabric_reset``, ``pll_relock``, ``registers`` and ``power_up``), their input cases,
       and the Murphi model of the pair-record protocol (``make model``). ``power_up`` runs
       twice, with ``core_rst_n`` released 24 and 423 fabric cycles after ``fabric_rst_n``.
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

.. list-table:: Results as of run route18 (to be renewed from the final run)
   :header-rows: 1
   :widths: 40 25 35

   * - Figure
     - Specification
     - Run route18
   * - Throughput
     - 500 Mpps
     - 500 Mpps
   * - Latency, first ingress beat to first egress beat
     - at most 14 cycles, same for every header
     - 12 cycles, spread 0
   * - Cells
     - about 48,000
     - 60,828 from synthesis
   * - Coverage
     - 90% of lines and branches
     - 99.56% of lines, 99.05% of branches
   * - Mutants
     - 26 of 30, 14 of 20 in control
     - 29 of 30, 20 of 20
   * - Setup at SS, sign-off
     - 0
     - -50.2 ps (missed)
   * - Hold at FF, sign-off
     - 0
     - -10.0 ps (missed)
   * - Port skew of the core clock at SS
     - 50 ps
     - 39.4 ps
   * - Static drop, VDD
     - 2.5%
     - 2.10%
   * - Static drop, VDDPLL
     - 2%
     - 0.02% (sign-off), 0.049% (own check)
   * - Clock slew at TT
     - 60 ps
     - 55.9 ps
   * - SLVT share
     - at most 25% of cells
     - 6.54% (own check on the routed database)
   * - Power at TT, functional mode, workload
     - not limited
     - 132.7 mW

Function, coverage, mutants, gate-level simulation, equivalence, the RTL check, size, crossings,
structure, placement, macros, the power grid, static drop, power, DRC in the windows checked,
clocks and port skew, corners, parasitics, constraints, exceptions, the goals, the faults of the
own checks and the rebuilt views passed in the sign-off of run route18.

Open at this release
--------------------

Each row is on the sign-off's pending list with the figure of run route18. The
check-clock-tree row is the project's own check.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Check
     - Run route18
   * - slack
     - Setup -50.2 ps at SS (50 endpoints, from ``u_pair_table.u_read_mux.record[182]``, whose
       net is shorted beside bank 0's C macro), hold -11.0 ps at SS (3 endpoints), -7.7 ps at
       TT (7 endpoints) and -10.0 ps at FF (26 endpoints), in every mode.
   * - electrical
     - 116 slew misses at SS, the worst 0.379 ns against 0.32 ns.
   * - routing
     - 28 markers, 27 of them at the pin edge of bank 0's C macro with 17 M6 shorts, and one M4
       spacing marker at bank 3's B macro.
   * - lvs
     - The 17 M6 shorts join 11 groups of nets.
   * - check-clock-tree
     - Insertion 563.7 ps at SS against 300, port registers up to 58.9 ps from the mean
       against 30 (fabric clock). The least SRAM lead passes with 52.6 ps at FF (own check).

The design review keeps DR-1 (routing congestion), DR-9 (SRAM clock lead and hold, 52.6 ps of
lead at FF in the own clock tree check) and DR-10 (size) open. Every timing figure rests on the
SRAMs' typical-only Liberty with a 10% derate and on the PLL's black-box views, and the
interface budgets have not been checked against the classifier, the deparser or the chip's
clock branches. The integration notes list these risks with their figures.

Run route18 was built with the RTL of commit f75f83b and the flow of merge commit d52f306. Its
final database is the detailed route with the finish stage, without an ECO (``ECO=0``). Its
record describes the run. Changes made to the flow after commit d52f306 are not covered by these
figures.
