# TCP splice engine

The TCP splice engine rewrites one TCP header every two core cycles for a load-balancing DPU.
The classifier hands it the first 128 bytes of each packet in one or two 512-bit beats, with the
pair index and direction in the sideband. The engine reads that pair's record from a table of
2,048 records in 24 SRAM macros, adds the sequence delta, subtracts the opposite delta from the
acknowledgment and the SACK edges, offsets the timestamps, rescales the window unless SYN is
set, patches the checksum incrementally, and raises the highest sequence and acknowledgment of
the pair and its close state. Every header leaves exactly 12 core cycles after its first beat.
Software installs and reads records and reads 48-bit statistics counters over an AHB-Lite port,
and a PLL black box makes the 1.0 GHz core clock. The block is built flat in ASAP7 with Yosys
and OpenROAD.

![Placed design](runs/flow4-place.png)

The picture is the placement density of run flow4: the two macro tiers (orange), the middle band
between them, the channels, and the PLL at the south edge. The logic fills the middle band,
the channels and the inner parts of the end regions, and the far corners stay nearly empty.

## Documents

| Document | Contents |
|---|---|
| `doc/plan.rst` | the design plan and specification: pipeline, pair table, clocks and resets, floorplan, power grid, sizes |
| `doc/interface.rst` | every port and register, and what happens where requests meet |
| `doc/design_review.rst` | the review findings, their fixes and the runs that cover them |
| `doc/checks.rst` | the project's own layout and scan checks, what each reads and how each was seen to fail |
| `doc/integration.rst` | integration notes for the chip, classifier and deparser teams: pins, clock latencies, resets, PLL, test, supplies and residual risks |
| `doc/release-notes.rst` | draft notes of release 1.0 |
| `runs/README.rst` | the table of implementation runs, with one record per run that decided something |

## Status

The design is not signed off. Run route18 (`runs/route18-closure.rst`) is the recorded
sign-off: the present RTL, with the register port's command ownership over a functional-mode
power-up (commit f75f83b), built by `make` from synthesis with the clock tree stage that
retaps late port registers and SRAM clock pins (merge commit d52f306), to the finish stage with
`ECO=0` (folder `build/r18b`). Its sign-off (`signoff run signoff/tcp_splice.toml -D
flow_dir=build/r18b --record`) ended `SIGNOFF OPEN` with 26 checks passed and every failure on
the pending list (routing, LVS, slack, electrical), and wrote `runs/signoff.csv`. Against
route17 its port skew passes (core port registers within 39.4 ps of their clock's mean at SS,
route17 77.4 ps), and its routing is worse: 17 M6 shorts beside bank 0's C macro, which fail
LVS, where route17 had none.

Route18 is also the last finished layout. A new layout of the same RTL with the flow of this
checkout, run route19 (`runs/route19-closure.rst`), did not finish: its detailed route was
still running when the session closed, so it has no final database or sign-off. Its flow cuts
the M5 power straps along every SRAM signal pin edge and, in the clock tree stage, corrects the
core clock's port registers and balances the fabric clock's leaves on the platform's clock wire
values. On route19's tree `make check-clock-tree` reads the port registers within 19.5 ps (core)
and 27.0 ps (fabric) of their clock's mean, where route18's tree read 31.1 and 58.9 ps. Its
detailed route still had 79 M6 shorts beside bank 0's C macro after ten of its 24 iterations,
moved from the cut straps at the pin edge to the macro's west part, so the run neither shows
the strap cut to mend that window nor rules it out.

Still open, each in `signoff/pending` with its figure:

* 28 detailed route violations, 27 of them in one window at bank 0's C macro pin edge with
  17 M6 shorts, and LVS on the 11 groups of nets that the shorts join (route17: 10 violations,
  no short, LVS clean);
* setup -50.2 ps at SS in func and bypass on 50 endpoints, the worst from the read mux register
  of record bit 182, whose net is one of the shorted ones (route17: -20.4 ps on 13);
* hold -11.0 ps at SS on 3 scan inputs, -7.7 ps at TT and -10.0 ps at FF on 26 endpoints
  between delay line stages, in every mode;
* 116 slew misses at SS, 6 at TT and 4 at FF (route17: 112, 12 and 9), the worst 0.379 ns
  against 0.32 at the input of a shift hold delay cell;
* the project's own clock tree check (`make check-clock-tree`) on route18's tree: mean
  insertion 563.7 ps at SS against the plan's 300, and port registers up to 58.9 ps from the
  mean against 30 (a fabric clock register; the core clock's 31.1 ps), on the platform's clock
  wire values; on the final extraction (`CLOCK_TREE_SPEF`) 503.6 ps and 39.4 ps
  (`in_core_reset_q`), while the least SRAM lead passes (+52.6 ps at FF, +79.6 ps on the
  extraction; closure finding C-1).

An ECO on route18's detailed route was tried in `build/r18e` and stopped, because its route
did not converge (2,694 violations after 11 iterations; `runs/route18-closure.rst`, ECO on the
routed database). A second one that only routes again the 30 nets at the violations
(`ECO_REPAIR=0`, `build/r18f`) stood at 64 violations after four iterations when it was
stopped. Its scripts stay in the tree from commit 037a195, outside the default flow
(`ECO=0`).

Function (bench, coverage, mutants, gate-level simulation of the final netlist), equivalence,
the RTL check, crossings, structure, size, placement, macros, grid, static drop (VDD 2.10%, VSS
2.01%, VDDPLL 0.02%), corners, parasitics, power, DRC in the windows checked, clocks,
constraints, exceptions, goals, faults and the rebuilt views pass in route18's sign-off.

The hand-off views of route18 are committed under `views/tcp_splice/` (`make views-commit
FLOW_DIR=build/r18b`), with the early Liberty models beside the late ones. The integration
notes and the release notes give route18's figures, since route19 did not finish. One mutant survives, in the option
locator's walk (`runs/src4-sources.rst`), and the counter event 10 (window saturation) is not
read by any testbench run, since `STAT_COUNTERS` is 8. What is closed and what is open is
listed in `runs/README.rst` and in the review table. CI passed on a clean clone of commit
a67781e (9 passed, 0 failed), which holds every flow change of run route19; the later commits
change documents only. CI runs the
flow to placement only, so the clock tree, shift hold, global route, detailed route, ECO and
finish stages have not run in it.

The RTL is frozen at commit c116102. Four changes since are listed in the design plan (RTL
freeze): the read mux split for DR-1, the register port's command handshake over resets with
its ready flag (commit 1db1800), the unscaled window of a segment with SYN set (commit
e02c918), and the register port's command ownership over a functional-mode power-up (commit
f75f83b).

![Routed design](runs/route18-layout.png)

The picture is the signal routing of run route18's final database (M1 to M7; power, M8 and M9
hidden; `make routed-picture ROUTED_ODB=build/r18b/6_final.odb`): M6 (light blue) carries the
horizontal wiring over the SRAM tiers, and the vertical bundles (pink, M5 and M7) run in the
channels. The PLL sits at the south edge.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput | 500 Mpps | 500 Mpps | route18 sign-off (testbench run `workload`) |
| Latency, first ingress beat to first egress beat | at most 14 cycles, the same for every header | 12 cycles, spread 0 | route18 sign-off |
| Cells | about 61,000 (corrected from the estimate of 48,000, DR-10), at most 96,000 | 60,828 (synthesis) | route19 |
| Starting utilization | 53% at 1.6:1 | 53.0%, die 330.9 x 206.8 um | flow4, floorplan |
| Setup at SS, placed, 5% OCV, ideal clocks | WNS no worse than -50 ps | WNS -5.0 ps, TNS -7.9 ps | route19, placement |
| Middle band density at placement | about a third (plan) | 39.4% | CI on bb34b84, `make check-floorplan` |
| Setup at SS after the clock tree | WNS 0 | WNS +1.4 ps, TNS 0 | route19, clock tree |
| Hold at FF after the clock tree | 0 | WNS -24.3 ps (missed) | route19, clock tree |
| Global route overflow | 0 | 50, 0 after the repairs' incremental routes | route19, global route |
| Setup and hold at global route, after repair | WNS 0, hold 0 | WNS -4.2 ps, TNS -7.8 ps on the estimate calibrated to the extraction, hold -4.8 ps (missed) | route19, global route |
| Detailed route | no violation | 28 after 24 iterations, 27 of them at bank 0's C macro pin edge with 17 M6 shorts (missed) | route18 |
| Setup at SS, sign-off | WNS 0 | WNS -50.2 ps, 50 endpoints (missed) | route18 sign-off |
| Hold, sign-off | 0 | WNS -10.0 ps at FF, 26 endpoints; -11.0 ps at SS on 3 scan inputs (missed) | route18 sign-off |
| Hold at the SRAM data inputs (DR-9) | 0 | +49.3 ps least, all 24 SRAMs, both corners | route18, finish stage |
| Hold from the SRAM read data (DR-9) | 0 | +11.9 ps least (bank 2's C macro) | route18, finish stage |
| Static drop | 2.5% | VDD 2.10%, VSS 2.01%, VDDPLL 0.02% | route18 sign-off |
| DRC and LVS | clean | DRC clean in the 143 windows checked; LVS finds the 11 groups of nets that the M6 shorts join (missed) | route18 sign-off |
| Clock slew | at most 60 ps at TT | 55.9 ps, no clock pin over | route18 sign-off |
| Port registers from their clock's mean, sign-off | at most 50 ps (core clock), 100 ps (fabric clock) | core 39.4 ps at SS (`in_core_reset_q`), 31.3 ps at TT, 24.9 ps at FF, none of 1,191 over; fabric 28.9 ps | route18 sign-off |
| Clock insertion from the mux, SS | 250 to 300 ps (plan) | 522.1 ps (stage report), 563.7 ps by `make check-clock-tree` (missed) | route19, clock tree |
| Port registers from the mean clock arrival | at most 30 ps | by `make check-clock-tree` on the tree 19.5 ps for the core clock and 27.0 ps for the fabric clock (route19; route18: 31.1 and 58.9 ps); on the final extraction 39.4 ps and 28.9 ps (route18; route19 has none) (missed) | route19, clock tree; route18, final database |
| SRAM clock lead at FF (DR-9) | at least 45 ps | +74.3 ps least (stage report), +52.6 ps by `make check-clock-tree` | route19, clock tree |
| SLVT share | at most 25% of cells | 6.54% | route18, `make check-slvt-routed` |
| VDDPLL drop | at most 2% | 0.049% on the routed grid | route18, `make check-vddpll-drop` |
| Coverage | 90% of lines and branches | 99.56% of lines, 99.05% of branches | route18 sign-off |
| Reset simulation, four-state | no unknown control output after reset | 22 passed, 0 failed | route19, `make reset-sim` on its synthesis |
| Scan shift | every chain shifts | 17 chains, 20 passed, 0 failed | route18, `make scan-sim` on the final netlist |
| Mutants | 26 of 30, and 14 of 20 in control | 29 of 30, 20 of 20 | route18 sign-off |

The clock tree figures are those of the clock tree stage's own report, on its M5 estimate of
the clock wires. `make check-clock-tree` estimates them with the platform's resistance, or
reads the final extraction with `CLOCK_TREE_SPEF` (figures above). The SRAMs' figures rest on their typical-only Liberty with a 10% derate.

## Tools

The project needs these tools on the machine:

* `signoff`, the installed sign-off command. Only its SIGNOFF PASS counts as signed off.
* Yosys with read_slang, OpenROAD with the ASAP7 platform of OpenROAD-flow-scripts under
  `$FLOW_HOME`, Verilator, Icarus Verilog, Python 3.11.
* rumur (Debian package) for `make model`, which runs outside CI.

## Building

`build/` holds every output and is not committed. The main targets are:

| Target | What it does |
|---|---|
| `make place` | synthesis, scan flop swap and stitching, constraints, floorplan, macros, power grid, placement |
| `make cts`, `make shift-hold`, `make grt`, `make route`, `make eco`, `make finish` | clock tree, hold repair in shift mode, global route, detailed route, timing repair on the routed database, fill and final views with the GDS |
| `make views` | hand-off views of the final database: abstract LEF, late and early Liberty at SS, TT and FF, netlist with supplies, SDCs, pin table and a manifest of the large files (`VIEWS_DIR`, default `FLOW_DIR/views`); `make views-commit` copies the small ones to `views/tcp_splice/` |
| `make check-views` | the views timed in a two-instance top against the flat block; `make bad-views` writes damaged copies |
| `make report-cell-growth`, `make report-clock-anatomy`, `make report-slew-classes` | measurements of a run's databases for its record |
| `make port-clock-report` | clock arrivals and interface slack of a routed run, for the integration notes |
| `make release-analyses` | power by group and mode, static drop, SLVT share, timing by mode and corner, utilization by stage and cell growth of a routed run and its sign-off, generated as `runs/RUN-analyses.rst` (`FLOW_DIR`, `SIGNOFF_DIR`, `RUN`) |
| `make signoff` | the hand-off views, then the whole sign-off run on the final database (`SIGNOFF_DIR`, default `build/signoff/full`) |
| `make check-floorplan` | utilization, keep-out, pin sides, macro orientation, chains and routing layers of the placed database |
| `make check-lock` | fanout of the PLL lock, the proof behind its hold false paths in the SDCs |
| `make check-pll-placed`, `make check-pll-routed` | PLL keep-out, signal wires over the PLL, VDDPLL and the VDD cut-out |
| `make check-vddpll-drop-placed`, `make check-vddpll-drop` | static drop on VDDPLL |
| `make check-slvt` | SLVT share of the cells |
| `make check-clock-tree` | insertion, port register skew and SRAM clock lead of the database with the tree |
| `make grt-picture` | overflow markers of the global route |
| `make picture` | placement density picture of the placed database |
| `make routed-picture` | signal routing picture of the routed database |
| `make reset-sim` | four-state reset simulation of the RTL and the synthesized netlist in func and bypass |
| `make scan-sim` | scan shift through every chain of the placed netlist |
| `make model` | Murphi model check of the pair-record protocol |

The own checks are described in `doc/checks.rst`. A stage reruns when the content of its
inputs or settings changes, not their dates. `THREADS` (default 8) pins the thread count of
every OpenROAD stage, so runs repeat exactly. `SCAN_REORDER=0` keeps the scan chains in the
order cut at global placement (run route11 is rebuilt with it and `ECO=0`). The finish stage
takes the detailed route as it stands by default (`ECO=0`), since the ECO route does not yet
converge (runs route13 and route18); `ECO=1` runs the ECO stage and takes its route. The stage
strips the nets at the detailed route's violations, and with `ECO_REPAIR=1` (the default) it
also corrects port register clocks on the extraction and repairs slew, hold and setup. Its
route lays every net again by default (`ECO_ROUTE=all`); `ECO_ROUTE=changed` keeps the wires of
every net that the repair left alone and routes the rest over them, and starts a new session
when the router stops on a pin without access point (in route18's ECO it did not converge). `ADVANCE_REACH_UM` (60) is the furthest the clock tree stage moves a clock gate up
the tree, `RETAP_REACH_UM` (80) the furthest it retaps a late port register or SRAM clock pin,
`SRAM_CTS_DELAY_NS` (0.160) the SRAMs' clock insertion delay that the tree builder reads,
`PORT_LIMIT_PS` (20) the bound to which the stage corrects the core clock's port registers on
the platform's clock wire values, and `FABRIC_LEAF_TOLERANCE_PS` (10) how far a fabric clock
leaf may lead the latest one before it gets delay buffers. `PIN_EDGE_CLEAR_UM` (1.0) is how
close an M5 power strap may come to an SRAM signal pin edge before the power grid stage cuts it
over the macro. `GRT_MAX_FANOUT`,
`GRT_SETUP_MARGIN` and `SCAN_PORT_HOLD_MARGIN` set the global route stage's fanout bound and
setup margin and the hold margin at the scan ports' first flops, and `MOUTH_DENSITY` the share
of sites (percent) that global placement may fill at the north channel mouths. The global route
stage takes the wire capacitance of `flow/scripts/rc_calibration.tcl`, fitted to the sign-off
extraction of run route14. The detailed route stops after `DRT_END_ITER` iterations (24).
The ECO stage's route needs a machine of its own: a full detailed route of this design peaks at
about 41 GB, and the ECO route over kept wires at about 38 GB.

## Tests

The test command is `.ci/run`. It runs `signoff run --only lock,design,bench,coverage,mutants`
beside the flow, the reference model's self-test, the flow through placement (each stage stops
on an unconstrained endpoint, a constraint that matches nothing, an illegal macro or an
unconnected supply), `signoff run --early` on the placed database, and the floorplan, lock
fanout, PLL, VDDPLL drop and SLVT checks on it.

    bash .ci/run
