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

The design is not signed off, and no sign-off run of the whole design exists yet. Every check
that needs only the sources passes, the RTL is frozen at commit c116102, and placed timing
meets its target with 21 ps to spare (run flow4). Run route4 (commit 1ce03d0) built the clock
tree with SRAM views that carry a clock insertion delay, which brought most SRAM leads over
45 ps, and routed globally with an overflow of 452. Detailed routing then ended in its first
iteration, twice (runs route4 and route4b, with 8 and 6 threads): the router could not reach
43 SRAM pins of the first channel from the west (DRT-0255), and the stage ended after that
without another message. Detailed route, antennas, filler, GDS and `make signoff` have no result, so
signoff/pending has no rows yet: its rows and figures come with the first whole sign-off run.
CI takes 24 to 28 minutes on this machine (`.ci/run` on clean clones of commits 1ce03d0 and
655e4f0: 9 passed, 0 failed, 27 min 49 s and 24 min 24 s, the same placed WNS and TNS as run
flow4), against the 20 it aims at.
Global placement alone takes 13 of them.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput | 500 Mpps | 500 Mpps | flow4 sources (testbench run `workload`) |
| Latency, first ingress beat to first egress beat | at most 14 cycles, the same for every header | 12 cycles, spread 0 | flow4 sources |
| Cells | about 48,000 | 61,310 (synthesis) | flow4 |
| Starting utilization | 53% at 1.6:1 | 53.0%, die 330.9 x 206.8 um | flow4, floorplan |
| Setup at SS, placed, 5% OCV, ideal clocks | WNS no worse than -50 ps | WNS +21.0 ps, TNS 0 | flow4, placement |
| Middle band density at placement | about a third (plan) | 39.8% | flow4, placement |
| Setup at SS after the clock tree | WNS 0 | WNS -1.6 ps, TNS -1.6 ps (missed) | route4, clock tree |
| Hold at FF after the clock tree | 0 | WNS -42.6 ps, 11,908 hold buffers (missed) | route4, clock tree |
| Setup and hold at global route, no repair | WNS 0, hold 0 | WNS -286.5 ps, TNS -20,863 ps, hold -163.2 ps (missed) | route4, global route |
| Global route overflow | 0 | 452 after 10 rounds (missed) | route4, global route |
| Detailed route, DRC, GDS, sign-off | SIGNOFF PASS | not reached: detailed route ended in its first iteration | route4 |
| Clock insertion from the mux, SS | 250 to 300 ps (plan) | 490 ps (stage report) | route4, clock tree |
| Port registers from the mean clock arrival | at most 30 ps | 34.0 ps (missed) | route4, clock tree |
| SRAM clock lead at FF (DR-9) | at least 45 ps | +19.3 to +91.6 ps, 7 of 24 under 45 (missed) | route4, clock tree |
| SLVT share | at most 25% of cells | 3.97% | flow4, placement (CI) |
| VDDPLL drop | at most 2% | 0.05% on the placed grid | flow4, placement (CI) |
| IR drop, VDD | 2.5% | not measured yet | |
| Coverage | 90% of lines and branches | 99.56% of lines, 98.69% of branches | flow4 sources |
| Reset simulation, four-state | no unknown control output after reset | 22 passed, 0 failed | `make reset-sim` on the flow4 synthesis |
| Scan shift | every chain shifts | 17 chains, 20 passed | `make scan-sim` on the flow4 placement |
| Mutants | 26 of 30, and 14 of 20 in control | 28 of 30, 20 of 20 | flow4 sources |

"flow4 sources" is `signoff run --only bench,coverage,mutants` on the frozen RTL, as CI runs it.
The clock figures are those of the stage's own report. `make check-clock-tree` estimates the
clock wires with the platform's resistance, not the M5 that the stage uses, and on the tree of
run flow4 read worse (port registers 77.8 ps from the mean, SRAM lead -67.5 ps). What is closed and what is open is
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
