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

The design is not signed off, and run route9 is still the recorded sign-off (below).

Run route16 (`runs/route16-closure.rst`) is the latest build and the first layout of the
present RTL, with the register port's command handshake over resets and the unscaled window of
a segment with SYN set. It ran by `make` from synthesis, with the channel mouth blockages at
placement in a routed run for the first time. Its first clock tree did not settle: moving
clock pins up the tree had put bank 1's C macro on a net driven from 183 um away (332 ps of
wire at FF, SRAM lead -262.6 ps, stage WNS -210.3 ps), so the clock tree stage now moves a pin
only to a driver within 60 um. The tree of the second build settled (WNS -7.2 ps, hold
-18.9 ps, SRAM lead +17.3 ps, mean insertion 698.7 ps at SS). Its global route overflowed 51
at first (route15: 151) and 0 after the repairs, with WNS -27.3 ps and TNS -49.4 ps at SS on
the calibrated estimate and hold -22.0 ps at FF. Its detailed route
(at most 24 iterations, 8 threads) read 56,978 violations after its first pass (route15:
63,200) and had not ended when these documents were written, so route16 has no sign-off
figures yet. The RTL's own tests pass on it: the sign-off of the sources (lock, design,
bench, coverage, mutants) on commit 0f672eb, and CI on commit 74af221.

Run route15 (`runs/route15-closure.rst`) was the build before: route14's databases to the clock
tree with the global route stage's wire capacitance fitted to the sign-off extraction (route14's
worst path -26.9 ps on the fitted estimate, against +10.0 ps before and -87.0 ps at sign-off).
The machine was replaced while its detailed route ran, and its folder was lost.

Run route14 (`runs/route14-closure.rst`) is the build before: route13's databases up to the
clock tree and the flow of its time from the shift hold stage on, with the finish stage on the
detailed route (`ECO=0`, now the default). It found that the global route stage had timed every
clock net without wire: the clock guides replaced from the clock-only route were all read as
wires on single layers, so the route never reached the pins (route13's stage database:
`clknet_1_0_1_core_clk_regs` 0.00 fF, 50.2 fF with the vias restored, 55.7 fF extracted; stage
WNS +7.0 ps on the path that signed off at -111.7 ps). `clock_guides.tcl` now keeps the vias,
and the stage repairs fanout (bound 24), slew (20% margin, scan_en free) and setup (50 ps
margin, every endpoint) on the placement's estimate before its repair on the global route.
The shift hold stage puts a delay cell before each scan input that its repair leaves under
5 ps (scan inputs at the stage -44.8 to +7.9 ps), and the detailed route bars M2 in a 0.5 um
strip around every SRAM. On the finish stage's extraction: setup at SS -111.7 to -87.0 ps,
TNS -24,220.7 to -4,072.3 ps, hold at FF -10.9 to -9.1 ps, slew misses 495 to 329 over both
corners (route13 to route14, both without ECO). The detailed route got worse: 76 violations
(28 shorts) against route13's 1, 68 of them in one window of the middle band between the C
macro stacks, which holds only 42 more cells than in route13 (1,974 against 1,932), so its
cause is not yet known; the SRAM edge marker of every run since route10 is gone. Its sign-off subset (`signoff run ... --only slack,electrical`, folder
`build/signoff/r14a`): setup -87.0 ps at SS on 197 endpoints (read mux register to the
sequence adder; route13 -111.7 ps on 672), hold -16.1 ps at FF on 8 endpoints (the `in_tvalid`
port to `beat_error_q`), shift hold -64.7 ps at SS from `scan_in[7]` (9 endpoints; the delay
cells went to other scan inputs: the shift stage's estimate gave this one at least 5 ps, and on
the extraction its capture flop's clock arrives 111 ps after that of the register its input
delay refers to), and 329 slew misses at SS
(route13 459), 38 at TT and 20 at FF. The clocks item passes all 24 of its
checks (`--only clocks`, folder `build/signoff/r14c`; clock slew at most 51.1 ps against 60,
the latest core port register `out_core_reset_q` 45.0 ps after its clock's mean at FF against
50, clock latency 645.8 ps at SS against the plan's 300), and its pending row is gone.

Run route13 (`runs/route13-closure.rst`) is the build before: the clock nets routed alone before
the global route (route12: 32 clock nets detoured more than 20 um; none after). Its sign-off
subset of the detailed route (`build/signoff/r13n`) passed the clocks item for the first time
(clock slew at most 46.1 ps, port registers within 50 ps, the latest 49.9 ps at FF), with hold
-10.9 ps at FF, -55.2 ps in shift, setup -111.7 ps on 672 endpoints and 459 slew misses at SS.
Its ECO route left 15 routing violations with 4 LVS shorts and setup -196.9 ps, so the finish
stage now takes the detailed route by default.

Run route12 (`runs/route12-closure.rst`) is the build before that: its sign-off subset passes LVS
(the VDD M9 pin clipped to its wire; the short of runs route9 to route11 gone), static IR
(VDD 2.39%, VSS 2.01%, VDDPLL 0.02%) and DRC. Its ECO showed that the useful skew and the hold
repair met on the same paths (setup -217.0 to -344.4 ps after its ECO route); the useful skew
is now bounded by the hold slack at the skewed register's D pin, and the port register move
of that ECO, which made port skew worse, is gone. The scan ports are no longer among the worst
shift hold paths since route12.

All 17 reordered chains shift in `make scan-sim SCAN_NETLIST=build/r14/6_final.v` (20
passed, 0 failed, route14's routed netlist, with the scan input delay cells). `make release-analyses` writes the analyses of a
hand-off (power by group, static drop, SLVT share, timing by mode and corner, utilization and
cell growth) from a run and its sign-off, so far for run route9 (`runs/route9-analyses.rst`).
The measurements of run route9's databases in `runs/route9-anatomy.rst` place the cause of
most timing misses in the clock tree (599 ps mean insertion, a third of it the tree builder's
delay chains), closure finding C-1 of the review table; a tree of the stage's own lost at
global route (`runs/ctstrials.rst`), so the flow keeps the builder's tree. The hand-off views
of run route9 are committed under `views/tcp_splice/`, without the early Liberty models that
`make views` now writes beside the late ones. On run route14's views `make check-views` passes
at SS and FF, output hold included (within 1.6 ps of the flat block, as the layout and scan
checks document gives under Hand-off views). CI passed on a clean clone of commit 8c8c1e9 (9 passed, 0 failed, 12 min 58
s), with the channel mouth blockages in its placement. CI runs the flow to placement only, so the shift hold, global route, ECO and finish stages of the present
flow have not run in it.

Run route9's sign-off: Run route9 is the recorded sign-off (`runs/route9-leaves.rst`):
the netlist of commit 77080a0 (read mux split by side, DR-1) and the whole flow of commit
f5270d4, built by `make` from synthesis to the final views with 16 detailed routing iterations,
then `signoff run signoff/tcp_splice.toml -D flow_dir=build/r9 --record`. Its first sign-off
ended `SIGNOFF FAIL` only because DRC now passed under a stale pending row; with the pending
list renewed, the second ended `SIGNOFF OPEN` with 22 checks passed and every failure on the pending list, and
wrote `runs/signoff.csv`. Against run route8 the
clock tree's leaf buffers took the clock slew from 397.2 ps on 184 pins to 107.6 ps on 88, the
reordered repair at global route took setup there from -247.5 to -52.9 ps, and the detailed
route converged to 7 violations (route8: 450 after four iterations) with no DRC marker at
sign-off and one short. Still open, each in `signoff/pending` with its figure: setup (-103.1 ps
at SS, state update to the pair table's write data, with 121.6 ps of clock skew against it) and
one output (-63.8 ps), hold (-129.1 ps at FF, 892 endpoints, mostly scan inputs), clock slew
(107.6 ps at TT on 88 pins), slew (475 pins at SS, the worst on one tie-low cell that drives 32
register inputs across the die), static drop on VDD (2.65%), LVS (one VDD to VSS short on M9
beside the PLL) and the routing rules (7 spacing markers and that short). Function (bench,
coverage, mutants, gate-level simulation of the final netlist), equivalence, the RTL check,
crossings, structure, placement, macros, grid, corners, parasitics, power, DRC, constraints and
exceptions pass.

Commit 51b7998 cut back the core VDD M9 strap that overlapped a PLL VSS strap extension, and
commit 92353a6 clips the block's VDD M9 pin, which pdngen had drawn at the strap's full length,
to the wire; run route12's LVS is clean. Until commit f5270d4 the finish stage timed
its extraction without reading it back, so its figures up to run route8 (WNS -5.3 ps, SRAM input
hold +3.0 ps) were pin loads alone and are void; it now matches the sign-off to the picosecond
on route8's database. The RTL is frozen at commit c116102. Three changes
since are listed in the design plan (RTL freeze): the read mux split for DR-1, the register
port's command handshake over resets with its ready flag (commit 1db1800), and the unscaled
window of a segment with SYN set (commit e02c918). Run route16 is the first layout of the
last two. CI passed on clean clones of commit f5270d4
(9 passed, 0 failed, 14 min 51 s) and commit 1001efb (9 passed, 0 failed, 16 min 7 s; its grid
stage cut back one VDD M9 wire by commit 51b7998's rule, and `vdd_cutout` passed on its
placement); the later commit changes documents only.

![Routed design](runs/route14-layout.png)

The picture is the signal routing of run route14's detailed route (M1 to M7; power, M8 and M9
hidden; `make routed-picture ROUTED_ODB=build/r14/6_final.odb`): M6 (light blue) carries the horizontal wiring over the SRAM tiers, and the
vertical bundles (pink, M5 and M7) run in the channels. The PLL sits at the south edge.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput | 500 Mpps | 500 Mpps | sign-off of the sources on commit 0f672eb (testbench run `workload`) |
| Latency, first ingress beat to first egress beat | at most 14 cycles, the same for every header | 12 cycles, spread 0 | sign-off of the sources on commit 0f672eb |
| Cells | about 61,000 (corrected from the estimate of 48,000, DR-10), at most 96,000 | 61,018 (synthesis) | route16 |
| Starting utilization | 53% at 1.6:1 | 53.0%, die 330.9 x 206.8 um | flow4, floorplan |
| Setup at SS, placed, 5% OCV, ideal clocks | WNS no worse than -50 ps | WNS +1.9 ps, TNS 0 | route16, placement |
| Middle band density at placement | about a third (plan) | 39.4% | CI on bb34b84, `make check-floorplan` |
| Setup at SS after the clock tree | WNS 0 | WNS -7.2 ps, TNS -54.8 ps (missed) | route16, clock tree |
| Hold at FF after the clock tree | 0 | WNS -18.9 ps (missed) | route16, clock tree |
| Global route overflow | 0 | 51, 0 after the repairs' incremental routes | route16, global route |
| Setup and hold at global route, after repair | WNS 0, hold 0 | WNS -27.3 ps, TNS -49.4 ps on the estimate calibrated to the extraction, hold -22.0 ps (missed) | route16, global route |
| Detailed route | no violation | 76 after 16 iterations, 28 shorts (missed; route13: 1) | route14 |
| Setup at SS, sign-off | WNS 0 | WNS -87.0 ps, 197 endpoints (missed) | route14, sign-off subset |
| Hold at FF, sign-off | 0 | WNS -16.1 ps, 8 endpoints, an ingress port path (missed); shift -64.7 ps at SS | route14, sign-off subset |
| Hold at the SRAM data inputs (DR-9) | 0 | +25.6 ps least, all 24 SRAMs, both corners | route9, finish stage |
| Hold from the SRAM read data (DR-9) | 0 | -60.0 ps at SS, +13.7 ps at FF (missed) | route9, finish stage |
| Static drop | 2.5% | VDD 2.39%, VSS 2.01%, VDDPLL 0.02% | route12, sign-off subset |
| DRC and LVS | clean | DRC clean in the windows checked, LVS clean | route12, sign-off subset |
| Clock slew | at most 60 ps at TT | 51.1 ps, 0 of 14,209 clock pins over | route14, sign-off subset |
| Clock insertion from the mux, SS | 250 to 300 ps (plan) | 542.8 ps (stage report; missed) | route16, clock tree |
| Port registers from the mean clock arrival | at most 30 ps | 80.4 ps at either corner (stage report; missed) | route16, clock tree |
| SRAM clock lead at FF (DR-9) | at least 45 ps | +17.3 ps least (missed) | route16, clock tree |
| SLVT share | at most 25% of cells | 4.94% | route9, `make check-slvt-routed` |
| VDDPLL drop | at most 2% | 0.049% on the routed grid | route9, `make check-vddpll-drop` |
| Coverage | 90% of lines and branches | 99.56% of lines, 99.04% of branches | sign-off of the sources on commit 0f672eb |
| Reset simulation, four-state | no unknown control output after reset | 22 passed, 0 failed | route16, `make reset-sim` on its synthesis |
| Scan shift | every chain shifts | 17 chains, 20 passed | route9, `make scan-sim` on the final netlist |
| Mutants | 26 of 30, and 14 of 20 in control | 28 of 30, 20 of 20 | route9 sign-off |

The clock figures are those of the clock tree stage's own report, on its M5 estimate of the
clock wires. `make check-clock-tree` estimates them with the platform's resistance and on run
route9's tree reads insertion 588.7 ps at SS, port registers up to 44.5 ps from the mean (1,555
registers by its own count; fails, route8: 30.3 ps) and a least SRAM lead of 45.6 ps. The
sign-off's own port skew item passes (core_clk 16.3 ps at SS, limit 50 ps). One mutant
survives, in the option locator's walk, as described for run src4 (`runs/src4-sources.rst`).
The other survivor of run src4, the register port's snapshot load, is caught since the
`fabric_reset` run reads two counters in turn on the 100 MHz core clock (sign-off of the sources
on commit 0f672eb: 29 of 30 caught over all modules, 20 of 20 in control logic). What is closed and what is open is listed in `runs/README.rst` and in
the review table.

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
converge (run route13); `ECO=1` runs the ECO stage and takes its route. Its route lays every
net again by default (`ECO_ROUTE=all`); `ECO_ROUTE=changed` keeps the wires of every net that
the repair left alone and routes the rest over them, which so far has run on a 400-cell test
block only. `ADVANCE_REACH_UM` (60) is the furthest the clock tree stage moves a clock pin up
the tree. `GRT_MAX_FANOUT`,
`GRT_SETUP_MARGIN` and `SCAN_PORT_HOLD_MARGIN` set the global route stage's fanout bound and
setup margin and the hold margin at the scan ports' first flops, and `MOUTH_DENSITY` the share
of sites (percent) that global placement may fill at the north channel mouths. The global route
stage takes the wire capacitance of `flow/scripts/rc_calibration.tcl`, fitted to the sign-off
extraction of run route14. The detailed route stops after `DRT_END_ITER` iterations (24).
The ECO stage's route needs a machine of its own: a full detailed route of this design peaks at
about 37 GB.

## Tests

The test command is `.ci/run`. It runs `signoff run --only lock,design,bench,coverage,mutants`
beside the flow, the reference model's self-test, the flow through placement (each stage stops
on an unconstrained endpoint, a constraint that matches nothing, an illegal macro or an
unconnected supply), `signoff run --early` on the placed database, and the floorplan, lock
fanout, PLL, VDDPLL drop and SLVT checks on it.

    bash .ci/run
