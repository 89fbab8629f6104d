Run route17: the register port and SYN window mends laid out again from synthesis
===================================================================================

Run route17 builds the RTL of run route16 (register port handshake over resets, commits 1db1800
and 0bc7f06, and the unscaled window of a segment with SYN set, commit e02c918) again from
synthesis, because route16's folder was lost with its machine during the detailed route. The
flow is that of commit 08f525a: route16's flow with the detailed route's antenna count read from
the router's own summary (commit 9c70254) and the ECO route's ``changed`` setting (merge commit
81f4be6), which the finish stage does not use with ``ECO=0``. The whole flow ran by ``make
FLOW_DIR=build/r17 THREADS=8 finish`` from a clean folder on a new machine.

Repeatability
-------------

Up to the global route every stage report equals route16's (``build/r16b``) to the last digit:

.. list-table:: Stages of runs route16 and route17 (setup at SS, hold at FF, ps)
   :header-rows: 1
   :widths: 30 35 35

   * - Stage
     - route16 and route17
     - route17, minutes
   * - synthesis
     - 61,018 cells
     - 2
   * - placement
     - 77,860 cells, WNS +1.9
     - 14
   * - clock tree
     - 89,561 cells, WNS -7.2, TNS -54.8, hold -18.9, SRAM lead +17.3 at FF
     - 13
   * - shift hold
     - scan wire 68,812 to 51,429 um, 3,473 hold buffers, 11 scan input and 7 removal delay
       cells, scan input hold -124.3 to +6.3
     - 6

``make check-clock-tree`` on route17's ``4_cts.odb`` reads what it read on route16's: mean
insertion 587.5 ps at SS (at most 300), port registers up to 85.5 ps from the mean
(``in_core_reset_q``, at most 30) and the least SRAM lead 0.6 ps at FF (bank 1's C macro, at
least 45); 2 passed, 3 failed. ``make reset-sim`` on route17's synthesis: 22 passed, 0 failed.

Global route
------------

The global route stage also repeated route16's figures (overflow 51 at first and 0 after the
repairs, 92,778 cells, WNS -27.3 ps and TNS -49.4 ps at SS on the calibrated estimate, hold
-22.0 ps at FF, no clock net detoured), in 25 minutes.

Detailed route
--------------

The detailed route (8 threads, at most 24 iterations) took 2 h 22 min with a peak of 40.6 GB.
Its first pass read 57,847 violations, 869 more than route16's, so the router does not repeat
itself across machines to the last marker. The count after each iteration:

.. code-block:: text

   57847 13357 9276 1311 730 518 355 295 195 164 117 113 78 71 70 64 30 38 26 24 23 23 10 10 10

   [INFO DRT-0199]   Number of violations = 10.
   Viol/Layer          M4
   EOL                  2
   Metal Spacing        8

All ten lie on M4 where a signal wire reaches an SRAM's pin edge (bank 1's A and B, bank 2's B
and C, bank 5's B and bank 6's B macros, each between the macro and one net of the pair table's
record or read data). There is no short, and no marker in the middle band that held route14's 68.
The antenna count after the route is 0.

Finish stage
------------

The finish stage times its own extraction (``6_final.spef``) in ``func`` at SS and FF:

.. list-table:: Finish stage, route14 and route17 (ps)
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - route14
     - route17
   * - setup WNS / TNS at SS
     - -87.0 / -4,072.3
     - -20.4 / -96.9
   * - worst setup path
     - read mux register to the sequence adder
     - ``u_header_aligner.seq[0]`` to ``u_rewrite_adders.seq_new[31]``
   * - hold WNS at FF
     - -16.1
     - -12.7 (the ``in_tlast`` port to ``beat_error_q``)
   * - slew misses at SS
     - 329
     - 112 (worst ``_81032_/B``, 0.393 ns against 0.32)
   * - least SRAM hold, both corners
     -
     - +22.8 at a data input (bank 2's C macro), +15.4 on the read side (paths through bank
       0's C macro clock pin)

The next setup paths end on the read mux registers (-18.9 and -16.7 ps). No recovery or removal
path misses.

Own checks on the routed database
---------------------------------

.. code-block:: text

   PASS  slvt_share         6.09% of cells (4902 SLVT of 80543; LVT 27844, RVT 47797; at most 25%), 4.71% of cell area; 6_final.odb
   PASS  pll_keepout        0 instances within 5.0 um of u_pll
   PASS  pll_signal_wires   0 signal shapes below M8 over u_pll, 13 on its own pins
   PASS  routed_nets        81937 nets with wires, 0 with more than one pin and none
   PASS  vddpll_net         1 instance pins, 3 M9 bump pins, 12 special shapes, all on M8 and M9 over u_pll unless listed
   PASS  vdd_cutout         0 VDD shapes or pins over u_pll and its halo (128.152, -2.840) to (156.152, 21.160) of 74234 VDD shapes
   PASS  vddpll_drop        0.343 mV, 0.049% of 0.70 V (worst node; u_pll/VDDPLL at 0.343 mV) at 2.14 mA from the bump at (142.152, 9.160); at most 2.0% (14.0 mV)

``route17-layout.png`` is the routed picture (``make routed-picture
ROUTED_ODB=build/r17/6_final.odb``).

Sign-off
--------

The first sign-off (``signoff run signoff/tcp_splice.toml -D flow_dir=build/r17 --out
build/signoff/r17 --record -j 12``, on the views of commit 284336e) could not count the
static drop:

.. code-block:: text

   ERROR ir           0 of 1 items passed, 891 s
           error run: the current of scan_delay33412, scan_delay33413, scan_delay33414 and 15 more cannot be counted, since their supply pins are on no supply net
   FAIL  grid         8 of 9 items passed, 1234 s
           fail pins: 36 supply pins are on no net of their kind (global_connect ties cells that were added late): scan_delay33412/VDD, ...

The 18 cells are the shift hold stage's delay cells (11 before scan inputs, 7 before reset
synchronizer pins), which the stage makes dont_touch as it inserts them. odb refuses to connect a
dont_touch cell's pins (ODB-0369), so every later ``global_connect`` left them on no supply net.
Their rails touch the row rails by abutment, so the GDS and LVS were not affected, but the
database, the netlist with supplies and the drop analysis lacked them. The finish stage now
releases each such cell, connects its supply pins and holds it again, and stops if any cell's
VDD or VSS is still on no net (commit 9398d53: ``FLW-0198 36 supply pins connected by hand``).
The check stopped on route17's ``5_2_route.odb``, taken before any ``global_connect`` of the
finish stage (``FLW-0199 clkbuf_leaf_59_u_rewrite_adders.clock_6/VDD is on no supply net``).
The finish stage ran again from route17's detailed route in ``build/r17f`` (a copy of the
folder up to ``5_2_route.odb``, with ``make -o build/r17f/5_2_route.odb``), which gives the same
timing (WNS -20.4 ps, TNS -96.9 ps, hold -12.7 ps), and the sign-off ran again on it.

The sign-off of ``build/r17f`` (``signoff run signoff/tcp_splice.toml -D flow_dir=build/r17f
--out build/signoff/r17f --record -j 12``, started on commit 6c90e59; the fault build script was
mended by commit 4149f85 while the run's first batch ran, and the faults check, which runs last,
built on it) ended open and renewed ``runs/signoff.csv``:

.. code-block:: text

   PASS  grid         9 of 9 items passed
   PASS  ir           3 of 3 items passed, 2588 s
   PASS  faults       6 of 6 items passed, 351 s
   SIGNOFF OPEN tcp_splice (not signed off): 26 passed; open: routing, slack, clocks, electrical; not applicable: frozen, antenna, levels, record

.. list-table:: Sign-off of run route17 (``build/signoff/r17f``)
   :header-rows: 1
   :widths: 30 70

   * - Check
     - Figure
   * - slack
     - setup -20.4 ps at SS in func and bypass, 13 of 31,011 endpoints, -96.9 ps in all
       (``u_header_aligner.seq[0]`` to ``u_rewrite_adders.seq_new[31]``); hold -10.0 ps at SS
       in every mode on delay line scan inputs (17 endpoints) and at FF in bypass and shift
       (18 endpoints, ``in_tlast`` to ``beat_error_q``), -9.2 ps at FF in func
   * - electrical
     - 112 slew misses at SS, 12 at TT, 9 at FF in every mode, the worst ``_81032_/B`` 0.393 ns
       against 0.32
   * - clocks
     - port skew of ``core_clk`` 77.4 ps at SS (72 of 1,191 port registers over 50 ps, the
       latest ``in_core_reset_q``), 62.9 ps at TT and 52.7 ps at FF, one register over; clock
       slew passes (53.1 ps at TT)
   * - routing
     - the 10 M4 markers of the detailed route, at SRAM pin edges
   * - ir
     - VDD 2.40% (16.8 mV) at (66.4, 2.4) um, VSS 2.00% (14.0 mV) at the PLL's VSS pin, VDDPLL
       0.02%
   * - lvs, drc
     - pass (DRC in 143 of 714 windows)
   * - bench, coverage, mutants
     - 12 cycles, spread 0, 500 Mpps; 99.56% of lines, 99.04% of branches; 29 of 30 and 20 of 20
   * - power
     - 132.6 mW at TT, func, workload

The first sign-off (``build/r17``) read the same slack, electrical, clocks and routing figures.
Its clocks item failed outside the pending list, since the row for it was written only after its
port skew was read, and the second run was started with that row.

Not checked
-----------

* No ECO ran on route17. The remaining misses are small (13 setup and 18 hold endpoints, 112
  slew pins at SS), but an ECO route costs a detailed route of its own and was not started.
* The SRAMs' timing rests on their typical-only Liberty, and the PLL on the project's own views.
* The detailed route does not repeat itself across machines to the last marker (first pass
  57,847 here against route16's 56,978 from the same global route).
