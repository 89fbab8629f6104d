# TCP splice engine

The TCP splice engine rewrites one TCP header every two core cycles for a load-balancing DPU.
The classifier hands it the first 128 bytes of each packet in one or two 512-bit beats, with the
pair index and direction in the sideband. The engine reads that pair's record from a table of
2,048 records in 24 SRAM macros, adds the sequence delta, subtracts the opposite delta from the
acknowledgment and the SACK edges, offsets the timestamps, rescales the window, patches the
checksum incrementally, and raises the highest sequence and acknowledgment of the pair and its
close state. Every header leaves exactly 12 core cycles after its first beat. Software installs
and reads records and reads 48-bit statistics counters over an AHB-Lite port, and a PLL black box
makes the 1.0 GHz core clock. The block is built flat in ASAP7 with Yosys and OpenROAD.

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
| `runs/README.rst` | the table of implementation runs, with one record per run that decided something |

## Status

The design is not signed off. Run route8 is the recorded sign-off (`runs/route8-split.rst`):
the netlist of commit 77080a0, whose read mux is split into a west and an east half (DR-1), with
the flow of commit a47a37c to the clock tree and the global route stage of commit 94f54e8, four
detailed routing iterations, then `signoff run signoff/tcp_splice.toml -D flow_dir=build/split
--record`. Verdict `SIGNOFF OPEN`: 21 checks passed, and every failure stands on the pending list; it wrote `runs/signoff.csv`. The split took the global
route overflow from 639 (run route6) to 54, and four detailed routing iterations left 450
violations where run route6 left 36,007 after one. Still open, each in `signoff/pending` with its
figure: setup (-319.1 ps at SS on the read mux register to the pair table's write data), hold
(-139.5 ps at FF, mostly scan inputs behind long clock leaf wires), clock slew (397.2 ps at TT
on a delay line group), slew (666 pins at SS), static drop on VDD (2.63%), DRC (6 rules, 42
markers in the windows checked), LVS (56 shorts) and the routing rules (22 of 26 items, 442 violations). Function
(bench, coverage, mutants, gate-level simulation of the final netlist), equivalence, the RTL
check, crossings, structure, placement, macros, grid, corners, parasitics, power, constraints
and exceptions pass.

Commit bb34b84 cuts a VDD M8 strap back from the PLL's halo; it came after run route8's grid, so
route8's database fails the own check `vdd_cutout` (one strap over the halo north of the PLL),
and the fix has been checked on a placed database only (`vdd_cutout` passes in CI). The RTL
is frozen at commit c116102; the read mux split is the one change since, made for DR-1
(doc/plan.rst, RTL freeze). CI passed on clean clones of commit bb34b84 (9 passed, 0 failed,
12 min 26 s) and commit ab1ad39 (9 passed, 0 failed, 15 min 23 s); the later commit changes
documents only.

![Routed design](runs/route8-layout.png)

The picture is the signal routing of run route8 (M1 to M7; power, M8 and M9 hidden): M6 (light
blue) carries the horizontal wiring over the SRAM tiers, and the vertical bundles (pink, M5 and
M7) run in the channels.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput | 500 Mpps | 500 Mpps | route8 sign-off (testbench run `workload`) |
| Latency, first ingress beat to first egress beat | at most 14 cycles, the same for every header | 12 cycles, spread 0 | route8 sign-off |
| Cells | about 48,000 | 61,077 (synthesis) | route8 |
| Starting utilization | 53% at 1.6:1 | 53.0%, die 330.9 x 206.8 um | flow4, floorplan |
| Setup at SS, placed, 5% OCV, ideal clocks | WNS no worse than -50 ps | WNS +4.3 ps, TNS 0 | route8, placement |
| Middle band density at placement | about a third (plan) | 39.4% | CI on bb34b84, `make check-floorplan` |
| Setup at SS after the clock tree | WNS 0 | WNS +0.8 ps, TNS 0 | route8, clock tree |
| Hold at FF after the clock tree | 0 | WNS -10.3 ps, 340 hold buffers (missed) | route8, clock tree |
| Global route overflow | 0 | 54, 23 after the repair's incremental route (missed) | route8, global route |
| Setup and hold at global route, after repair | WNS 0, hold 0 | WNS -247.5 ps, TNS -30,482 ps, hold -139.8 ps (missed) | route8, global route |
| Detailed route | no violation | 450 after four iterations (missed) | route8 |
| Setup at SS, sign-off | WNS 0 | WNS -319.1 ps, 1,071 endpoints (missed) | route8, sign-off |
| Hold at FF, sign-off | 0 | WNS -139.5 ps, 1,395 endpoints, mostly scan inputs (missed) | route8, sign-off |
| Hold at the SRAM inputs (DR-9) | 0 | +3.0 ps least, all 24 SRAMs | route8, finish stage |
| Static drop | 2.5% | VDD 2.63% (missed), VSS within | route8, sign-off |
| DRC and LVS | clean | 6 rules broken (42 markers), 56 shorts (missed) | route8, sign-off |
| Clock insertion from the mux, SS | 250 to 300 ps (plan) | 542.0 ps (stage report; missed) | route8, clock tree |
| Port registers from the mean clock arrival | at most 30 ps | 17.7 ps | route8, clock tree |
| SRAM clock lead at FF (DR-9) | at least 45 ps | +55.5 ps least | route8, clock tree |
| SLVT share | at most 25% of cells | 4.99% | route8, `make check-slvt-routed` |
| VDDPLL drop | at most 2% | 0.049% on the routed grid | route8, `make check-vddpll-drop` |
| Coverage | 90% of lines and branches | 99.56% of lines, 98.69% of branches | route8 sign-off |
| Reset simulation, four-state | no unknown control output after reset | 22 passed, 0 failed | route8, `make reset-sim` on its synthesis |
| Scan shift | every chain shifts | 17 chains, 20 passed | route8, `make scan-sim` on the final netlist |
| Mutants | 26 of 30, and 14 of 20 in control | 28 of 30, 20 of 20 | route8 sign-off |

The clock figures are those of the clock tree stage's own report, on its M5 estimate of the
clock wires. `make check-clock-tree` estimates them with the platform's resistance and on run
route8's tree reads insertion 584.6 ps at SS, port registers up to 30.3 ps from the mean (1,555
registers by its own count) and a least SRAM lead of 45.6 ps. What is closed and what is open is
listed in `runs/README.rst` and in the review table.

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
| `make cts`, `make grt`, `make route`, `make finish` | clock tree, global route, detailed route, fill and final views with the GDS |
| `make signoff` | the whole sign-off run on the final database (`SIGNOFF_DIR`, default `build/signoff/full`) |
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
every OpenROAD stage, so runs repeat exactly.

## Tests

The test command is `.ci/run`. It runs `signoff run --only lock,design,bench,coverage,mutants`
beside the flow, the reference model's self-test, the flow through placement (each stage stops
on an unconstrained endpoint, a constraint that matches nothing, an illegal macro or an
unconnected supply), `signoff run --early` on the placed database, and the floorplan, lock
fanout, PLL, VDDPLL drop and SLVT checks on it.

    bash .ci/run
