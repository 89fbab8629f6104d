tcp_splice runs
===============

This folder keeps the table of implementation runs and a short record of each run that decided
something, failed runs included. A record gives the tool's own lines, the diagnosis, the fix
that followed and the figures before and after, and it says what was not checked.

The figures are taken from the reports of the stage reached. WNS, TNS and hold are in
picoseconds, for the worst mode and corner that the stage reports (setup at SS, hold at FF).
Overflow is the global route overflow, the DRC count is that of detailed routing, and area is
the standard-cell area in um². Every timing figure rests on the typical-only SRAM Liberty with
its 10% derate, so it is an estimate until the macros have slow and fast corner views.

.. list-table:: Runs
   :header-rows: 1
   :widths: 14 14 9 9 9 10 9 12 14

   * - Run
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC count
     - Area (um²)
     - Record
   * - src4
     - sources (lock, design, bench, coverage, mutants)
     -
     -
     -
     -
     -
     -
     - ``src4-sources.rst``
   * - flow1
     - placement, no repair
     - -210.4
     - -74,410.7
     - not run
     - not run
     - not run
     - 10,947
     - ``flow1-place.rst``
   * - flow2
     - crash in ``repair_design`` at placement
     -
     -
     -
     -
     -
     - 10,283
     - ``flow2-place.rst``
   * - flow2c
     - placement with repair
     - -107.1
     - -1,943.3
     - not run
     - not run
     - not run
     - 11,307
     - ``flow2-place.rst``
   * - flow3
     - placement with repair, synthesis for 650 ps
     - -77.5
     - -1,137.1
     - not run
     - not run
     - not run
     - 11,221
     - ``flow3-place.rst``
   * - cts1
     - clock tree trial, global route stopped
     - -181.0
     - -71,082.5
     - not measured
     - not measured
     - not run
     -
     - ``cts1-trial.rst``
   * - route1
     - global route trials, flow3 placement without a tree
     -
     -
     - not run
     - 211
     - not run
     -
     - ``route1-grt.rst``
   * - cts2
     - clock tree trials
     - -5.9
     - -17.0
     - -47.5
     - not run
     - not run
     - 12,074
     - ``cts2-trial.rst``
   * - flow4
     - placement of the retimed RTL
     - +21.0
     - 0.0
     - not run
     - not run
     - not run
     - 10,491
     - ``flow4-place.rst``
   * - flow4 clock tree
     - clock tree with repair
     - -3.2
     - -7.5
     - -64.4
     - not run
     - not run
     - 11,862
     - ``flow4-backend.rst``
   * - flow4 global route
     - first global route not finished after 90 minutes
     -
     -
     -
     - not known
     - not run
     -
     - ``flow4-backend.rst``
   * - route2
     - global route and clock tree trials on the flow4 databases; ``make signoff`` stopped in
       global route
     - -1.6 (cts6)
     - -1.6 (cts6)
     - -42.6 (cts6)
     - 526 (grtA)
     - not run
     - 12,047 (cts6)
     - ``route2-trials.rst``
   * - route3
     - ``make signoff`` stopped in the global route stage's repair after 40 minutes
     -
     -
     -
     - not read
     - not run
     -
     - ``route2-trials.rst``
   * - route4
     - clock tree with SRAM insertion delay, global route; detailed route ended in its first
       iteration
     - -286.5 (global route, no repair)
     - -20,863.3
     - -163.2
     - 452
     - not known
     - 12,047
     - ``route4-backend.rst``
   * - route4b
     - detailed route of route4 again with 6 threads; ended the same way
     -
     -
     -
     - 452
     - not known
     - 12,047
     - ``route4-backend.rst``
   * - route5
     - detailed route of the flow with the SRAM tiers on the M4 tracks, stopped after its
       first iteration
     - -7.1 (tree)
     - -9.5 (tree)
     - -56.2 (tree)
     - 639
     - 40,195 (first iteration)
     - 11,985
     - ``route5-backend.rst``
   * - route5b
     - detailed route of one iteration, finish, GDS, whole sign-off
     - -290.6 (sign-off)
     - -76,260 (sign-off)
     - -101.6 (sign-off)
     - 639
     - 36,007 markers
     - 11,985
     - ``route5-backend.rst``
   * - cx
     - ``signoff run --only crossings,structure`` on route5b's netlist with the crossing entries
     -
     -
     -
     -
     -
     -
     - ``route5-backend.rst``
   * - route5c
     - sign-off of route5b again with ``--record``, stopped after 58 minutes
     -
     -
     -
     -
     -
     -
     - ``route5-backend.rst``
   * - route6
     - rebuild of the route5 flow (commit 079d9c0), one detailed routing iteration, GDS, sign-off
       with ``--record``: SIGNOFF FAIL, 20 checks passed, every failure pending but the stale
       record row
     - -290.6 (sign-off)
     - -76,260 (sign-off)
     - -115.6 (sign-off)
     - 639
     - 36,007
     - 11,984.9
     - ``route6-backend.rst``
   * - route7
     - trial to global route: north gap blocked, read mux moved into the band, SRAM clock delay
       0.150 ns (reverted)
     - -180.9
     - -36,596.9
     - -123.8
     - 1,396
     -
     - 11,967.2
     - ``route6-backend.rst``
   * - rtl8
     - commit da84864 to placement (``THREADS=14``), then ``signoff run --only rtl`` on the
       placed database: 7 of 7 items passed
     - -13.5
     - -27.0
     -
     -
     -
     - 10,480.8
     - ``route6-backend.rst``

   * - route8
     - read mux split by side, clock tree corrections, repair at global route; four detailed
       routing iterations, GDS, sign-off with ``--record``
     - -319.1 (sign-off)
     - -67,760 (sign-off)
     - -139.5 (sign-off)
     - 54 (23 after repair)
     - 450
     - 12,355.1
     - ``route8-split.rst``
   * - exp9
     - trial on route8's placement: clock tree stage with the platform's clock wire values
       throughout (did not settle), then the reordered global route stage
     - -36.9
     - -57.0
     - -77.9
     - 50 (62 after repair)
     -
     - 12,317.8
     - ``route9-leaves.rst``
   * - route9
     - commit f5270d4 by ``make``: long clock leaves buffered, hold before setup repair at
       global route, finish stage timing its SPEF; 16 detailed routing iterations, GDS,
       sign-off with ``--record``
     - -103.1 (sign-off)
     - -10,030 (sign-off)
     - -129.1 (sign-off)
     - 49 (60 after repair)
     - 7
     - 12,307.5
     - ``route9-leaves.rst``
   * - eco9
     - trial of the ECO stage on run route9's routed database: extraction, hold repair; setup
       repair stopped (RSZ-0089), detailed route killed for lack of memory
     - -103.0 (before)
     -
     - -62.0 (resizer, unrouted)
     -
     -
     -
     - ``route10-closure.rst``
   * - route10
     - commit 6c4bde2 by ``make``: tie cell per load, fixed die, gap in the C stacks, spare
       groups, shift-mode hold repair, ECO stage; detailed route reached when recorded,
       timed on its own extraction
     - -81.8 (routed)
     - -5,273.0
     - -95.7
     - 43 (98 after repair)
     - 4
     - 12,278.5
     - ``route10-closure.rst``
   * - ctstrials
     - clock tree stage on route9's placement: own tree below the mux, clock gates cloned by
       region (trial ctsK, at the tree stage); then global route of it (ctsV); not adopted
     - -7.8 (tree), -106.2 (global route)
     - -95.5 (tree), -10,376.3 (global route)
     - -8.6 (tree), -84.0 (global route)
     - 42 (96 after repair)
     - not run
     - 11,305.5
     - ``ctstrials.rst``
   * - route11
     - commit 0d978c9 by ``make`` to the detailed route: second strap pair over the C band,
       reset output paths beside their ports, spare gates without flops; ECO repairs on the
       extraction, ECO route crashed at 47 GB; final database without the ECO
     - -125.9 (finish stage)
     - -9,801.8
     - -73.0
     - 72 (86 after repair)
     - 1
     - 12,299.0
     - ``route11-closure.rst``
   * - route12
     - commit 92353a6 by ``make`` with the shift hold stage of 81caded and the ECO of
       fef5f74: supply pins clipped (LVS clean), spares on their supplies, chain reorder,
       shift hold with every scan input timed; sign-off subset of the detailed route
       (``build/r12n``): LVS, IR and DRC pass; ECO and ECO route by hand: setup worse, hold
       better
     - -217.0 (detailed route extraction), -346.3 (after the ECO route)
     - -18,892.7, -50,437.1
     - -198.4, -130.8
     - 152 (191 after repair)
     - 1, 1
     - 12,057.7
     - ``route12-closure.rst``
   * - route13
     - route12's databases to the clock tree, then commit 2b54b40 by ``make`` (ECO of 9e45c95):
       clock nets routed alone and their guides kept; sign-off subset of the detailed route
       (``build/r13n``): clocks item passes; first ECO route spoilt by stale guides (fixed in
       afe7bcc)
     - -111.7 (detailed route extraction), -914.7 (first ECO route)
     - -24,220.7, -199,923.9
     - -10.9, -15.0
     - 109 (first route, before the clock guides)
     - 1, 2
     - 12,050.4
     - ``route13-closure.rst``
   * - route14
     - route13's databases to the clock tree, then the flow of commit 704ac90 by ``make``
       (``ECO=0``): clock guides with their vias, fanout, slew and setup repaired on the
       placement's estimate at global route, scan input delay cells, M2 strips at the SRAMs;
       sign-off subset ``build/signoff/r14a``
     - -87.0 (detailed route extraction)
     - -4,072.3
     - -16.1
     - 120 (first route), 0 after the repairs
     - 76
     - 12,252.0
     - ``route14-closure.rst``
   * - route15
     - route14's databases to the clock tree, then the flow of commit 9185328 by ``make``:
       wire capacitance calibrated to the extraction at global route, scan port hold margin,
       up to 24 detailed route iterations; the machine was replaced before the detailed
       route ended, and the run's folder was lost
     - -32.4 (global route, calibrated estimate)
     - -43.1
     - -11.0
     - 151 (first route), 0 after the repairs
     - 220 after 19 of at most 24 iterations
     - 12,320.1
     - ``route15-closure.rst``
   * - mouthtrial
     - route15's floorplan placed again with partial blockages at three north channel mouths,
       then one global route of the placed database (no clock tree); three variants, V3 (70% of
       the sites free) adopted
     - +6.1 (placement)
     - 0.0
     - not run
     - 37 (route15's placement: 46)
     - not run
     - 10,475.8
     - ``mouthtrial.rst``
   * - route16
     - the whole flow by ``make`` from synthesis on the RTL of commit 0bc7f06 (register port
       and SYN window mends) with the flow of commit 397dbb3: channel mouth blockages, clock
       pins moved up the tree only to a driver within 60 um, delay cell nets held through the
       global route repairs, a second hold pass; the machine was replaced before the detailed
       route ended, and the run's folder was lost
     - -27.3 (global route, calibrated estimate)
     - -49.4
     - -22.0
     - 51 (first route), 0 after the repairs
     - 56,978 after the first pass, not ended
     - 12,319.2
     - ``route16-closure.rst``
   * - route17
     - route16's RTL and flow built again by ``make`` from synthesis (flow of commit 08f525a),
       the finish stage of commit 9398d53 run again on its detailed route (``build/r17f``:
       supplies of the dont_touch delay cells), then the whole sign-off with ``--record``
     - -20.4 (sign-off)
     - -96.9
     - -10.0
     - 51 (first route), 0 after the repairs
     - 10 after 24 iterations, on M4 at SRAM pin edges, no short
     - 12,319.2
     - ``route17-closure.rst``
   * - route18
     - the RTL with the register port's command ownership (commit f75f83b) by ``make`` from
       synthesis, with the clock tree stage that retaps late port registers and SRAM clock pins
       and an SRAM insertion delay of 0.160 ns (merge commit d52f306), to sign-off (``SIGNOFF
       OPEN``: routing, LVS, slack and electrical open, port skew passes)
     - -50.2
     - -575.0
     - -11.0
     - 37 (first route), 0 after the repairs
     - 28 after 24 iterations, 27 of them beside bank 0's C macro, 17 M6 shorts
     - 12,328.7
     - ``route18-closure.rst``
   * - route18 ECO
     - the ECO stage of commit fef684c on route18's detailed route (``build/r18e``): nets at the
       route's violations, port register clocks, slew, hold and setup repair, and the ECO route
       over the kept wires; the route was stopped after 11 iterations
     - -50.9 (before repair)
     - -411.7
     - +10.0 (repair's margin)
     - not counted
     - 2,694 after 11 iterations, shorts on M2 to M7
     - not measured
     - ``route18-closure.rst``
   * - route18 ECO, nets at violations only
     - the ECO stage of commit 037a195 with ``ECO_REPAIR=0`` on route18's detailed route
       (``build/r18f``): the 30 nets at the route's violations routed again over the kept wires;
       stopped after 4 iterations
     - not timed
     -
     -
     - not counted
     - 64 after 4 iterations (386 after the first)
     - 12,328.7
     - ``route18-closure.rst``
   * - route19
     - the same RTL by ``make`` from synthesis with the M5 straps cut along the SRAM pin edges
       and the clock tree stage that corrects the core clock's port registers and balances the
       fabric clock's leaves (commit 9f89294, ``build/r21f``); the detailed route had not ended
       when the session closed
     - -4.2 (global route)
     - -7.8
     - -4.8
     - 50 (first route), 0 after the repairs
     - 171 after 12 iterations (not ended); after 10, 95 M6 shorts, most beside bank 0's C macro
     - 12,363.2
     - ``route19-closure.rst``
   * - route19, builder's fabric tree
     - route19's placement with the clock tree of commit 38898a8 and ``PORT_CLOCKS=core_clk``
       (``build/r21``), to global route, as a comparison
     - -52.1 (global route)
     - -576.0
     - -8.8
     - 42 (first route), 0 after the repairs
     - not routed
     - 12,336.0
     - ``route19-closure.rst``

``route9-anatomy.rst`` is no run of its own. It measures run route9's databases (cells by kind
per stage, the clock tree, the slew misses) with the report scripts ``make report-cell-growth``,
``report-clock-anatomy`` and ``report-slew-classes``, which later runs can use the same way.

``route9-analyses.rst`` is generated by ``make release-analyses`` (``scripts/release_analyses.py``)
from run route9's folder and its sign-off in ``build/signoff/route9b``. It gives the analyses that
a hand-off needs: power by group and mode, static drop, SLVT share, timing by mode and corner with
the worst paths, utilization by stage and cell growth. The generator stops on any missing file or
report section and on any line it cannot read, and it checks its sums against the sign-off's own
figures. On a copy of ``route9b`` without its ``ir`` folder it stopped with ``release_analyses:
missing folder build/analyses/bad/signoff-no-ir/ir: the sign-off's ir output`` and wrote nothing.
The sign-off computes power in mode ``func`` only, so the power of ``bypass`` and ``shift`` is
not measured.

``signoff.csv`` is generated: ``signoff run signoff/tcp_splice.toml --record`` (``make signoff
SIGNOFF_ARGS=--record``) wrote it in run route18 (``-D flow_dir=build/r18b``; before, in runs
route17, route9, route8 and route6), and the sign-off's ``record`` check compares every later run's main
figures with it.
