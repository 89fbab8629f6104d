Run route14: clock guides with their vias, repair margins at global route
=======================================================================

Run route14 takes run route13's databases up to the clock tree stage (``4_cts.odb``; route12's
tree, no script of those stages has changed) and runs the rest of the flow by ``make
FLOW_DIR=build/r14 THREADS=8`` with the scripts of commit 10edc4b's parent chain (de726e2,
e43c9f8, the detailed route strips of this record). Against run route13 it changes:

* the clock guides of the global route stage, which now keep their vias (below);
* the global route stage's repairs: ``repair_design`` with scan_en freed, a 20% slew margin,
  a 10% capacitance margin and a fanout bound of 24; setup repair of every violating endpoint
  with a 50 ps margin (route13: the worst endpoint alone, no margin); hold margin 10 ps;
* the shift hold stage: one HB4 delay cell before each scan input that the hold repair leaves
  under 5 ps;
* the detailed route: M2 barred in a 0.5 um strip around every SRAM;
* the finish stage takes the detailed route by default (``ECO=0``).

Clock wires missing from the global route stage's timing
--------------------------------------------------------

Route13's global route stage read WNS -7.8 ps at SS; its detailed route read -111.7 ps on the
sign-off extraction. The worst path of the sign-off, timed on both databases in sessions by hand
(``/work`` scripts outside the repository, four threads; global route database with
``estimate_parasitics -global_routing``, routed database with the sign-off's SPEF), showed the
clock nets as the first cause:

.. code-block:: text

   net (driver)                                    global route stage   extracted
   clknet_1_0_1_core_clk_regs (BUFx12f, 3 loads)   5.3 fF (pins only)   55.7 fF
   core_clk (clock mux AO22x2, 3 loads)            5.0 fF               19.7 fF
   launch clock at op5_select_q[4]/CLK             494.8 ps             721.5 ps
   capture clock at record[11]/CLK (less 1 ns)     364.4 ps             568.2 ps
   path slack                                      +7.0 ps              -111.7 ps

``report_net`` on the stage's database gave every clock net a wire capacitance of 0.00 fF, and
40.0 fF for the same net on the placement estimate. The stage replaces each clock net's guides
by those of a route of the clock nets alone, read from a guide file; the file holds a via as one
gcell box on each of its two layers, and the replacement made every box a wire guide (its two
layers the same), so the router's route read back from the database never joined the pins to
the wires, and the parasitic estimate left the wire out. ``clock_guides.tcl`` now makes a box
that lies inside a box of the same net one layer up a via guide to that layer (commit de726e2).
On route13's database with the guides so replaced: ``clknet_1_0_1_core_clk_regs`` 50.2 fF,
``core_clk`` 20.1 fF, launch 743.3 ps and capture 571.4 ps on the same path, path slack
-31.0 ps, stage WNS -51.6 ps and TNS -5,568.0 ps at SS, hold -13.8 ps. The other 60 to 80 ps
lie in the data path: signal nets carry 7 to 39% more capacitance extracted than estimated on
that path (``_34319_`` 6.9 against 9.6 fF, the AO222x2 driving it 143.8 against 184.3 ps).
The stage's repair margins (20% slew, 50 ps setup) are sized on those figures.

Shift hold stage
----------------

Route13's shift stage stopped its hold repair at the 4% buffer cap (RSZ-0060, 3,460 buffers)
with the scan inputs at -47.5 ps on its estimate; the sign-off read -55.2 ps at SS in shift on
12 scan port paths. With an 8% cap (first start of this run) the repair inserted 6,919 buffers
and left the same worst slack and TNS (-47.5 ps, -112.6 ps), so the cap was not the cause:
the repair never takes those inputs. The cap is back at 4%, and each scan input under 5 ps gets
one HB4 delay cell before its pin (commit e43c9f8):

.. code-block:: text

   figure (stage estimate)          route13    route14
   hold buffers                     3,460      3,460
   scan input delay cells           -          7
   scan inputs, worst hold slack    -44.8      +7.9
   scan inputs under 5 ps           5          0
   hold WNS at SS / FF after        12.2 / -25.5   33.8 / 4.1
   reset synchronizer delay cells   10         10 (removal +161.5 ps)

The same stage run by hand at four threads on the same tree (``build/sh14``) gave the same
figures.

Global route stage
------------------

The stage took four starts. The first (shift stage with the 8% cap) was stopped to take the
delay cell version of the shift stage. In the second, ``repair_design`` with the fanout bound on
the global route's parasitics had not ended after 26 minutes: a debugger backtrace showed
``updateDirtyRoutes`` under ``makeFanoutRepeater``, so every fanout buffer routed its nets again
at once (as the hold repair had in run route8). The third start repaired slew, fanout, setup and
hold on the placement's estimate (commit 1abbb8b), and then ``repair_design`` with the 20% slew
margin on the global route's parasitics had not ended after 18 minutes, for the same reason. The
fourth ran the stage's last session (``grt.tcl``) by hand on the third start's
``5_1_grt_route.odb`` with ``repair_design`` on the global route without margins (commit
704ac90); ``make`` then renewed the stage's stamp and took the stage's databases as they stood.

From ``logs/grt.log``:

.. code-block:: text

   on the placement's estimate
     repair_design   95 slew, 729 fanout, 1 capacitance violations; 1,775 buffers in 783 nets, 43 resized
     repair_timing -setup (50 ps margin)   1,725 endpoints; 2,020 buffers, 41 clones, 38 resized; final -0.041 ps against the margin
     repair_timing -hold (10 ps margin)    408 buffers; worst left -42.4 ps (beat_error_q D)
   on the global route's parasitics
     repair_design   207 slew violations; 328 buffers in 207 nets, 23 resized
     repair_timing -setup (worst endpoint) 157 endpoints violating; worst -26.6 ps after

.. code-block:: text

   figure (stage report)             route13                 route14
   cells                             90,347                  92,446
   utilization                       56.8%                   57.1%
   WNS / TNS at SS                   -7.8 / -13.8 (no clock wires; -51.6 / -5,568.0 with them)   -26.7 / -163.3
   hold at FF                        -31.2                   -13.8
   first overflow / after repairs    109 / 0                 120 / 0
   clock nets detoured over 20 um    0                       0

Detailed route
--------------

``make`` (eight threads), about 2 h 12 min, peak 36.3 GB by the router's own memory lines; the
new strips (``FLW-0185``: 96 M2 strips around the 24 SRAMs) left pin access unharmed. The
route converged more slowly than route13's and ended with 76 violations after its 16 iterations
(violations after each):

.. code-block:: text

   iteration   0       1       2       3      4      5      6      7      8     9     10    11    12    13    14    15
   route13     42,631  10,417  8,428   1,098  590    464    412    274    249   168   129   35    10    10    1     1
   route14     57,021  14,257  11,154  2,648  1,752  1,540  1,335  1,202  978   798   484   288   239   145   85    76

   route14 markers by type: 28 Short, 19 Metal Spacing, 19 Lef58EolKeepOut, 6 Lef58SpacingEndOfLine,
   3 Lef58CutSpacingTable, 1 Cut Short

68 of the 76 markers lie in one window of the middle band, x 160 to 180 um and y 100 to 140 um
(31 on M6, 18 on M4, 11 on M5), the band between the C macro stacks; none lies at an SRAM edge,
where every run since route10 had left its M2 marker. The design has 2,099 cells more than
route13's (92,446 against 90,347; the global route stage's repairs inserted 1,775, 2,020, 408
and 328 buffers and 41 clones, and the net growth is smaller, so they also took buffers out).
The window itself hardly changed: counted on both detailed routes by a session by hand (cells
placed in the window, taps and fill left out), 1,974 cells and 249.8 um² against 1,932 and
243.5 um², with 15 fanout and 6 rebuffer cells and 12 more wire repeaters among the new ones.
So the markers are not explained by the window's own cells; the nets that cross it (the
global route's congestion there) were not read.

Finish stage and timing on the extraction
-----------------------------------------

``make finish`` (``ECO=0``, the detailed route as it stands); ``reports/6_final.txt`` on the
stage's own extraction:

.. code-block:: text

   figure                     route13 (no ECO)   route14
   setup WNS / TNS at SS      -111.7 / -24,220.7   -87.0 / -4,072.3
   hold WNS at FF             -10.9              -9.1
   slew misses (both corners) 495                329

``make scan-sim SCAN_NETLIST=build/r14/6_final.v``: 20 passed, 0 failed; all 17 chains shift
on the routed netlist with the seven scan input delay cells.

Sign-off subset
---------------

``signoff run signoff/tcp_splice.toml -D flow_dir=build/r14 --only slack,electrical --out
build/signoff/r14a`` (718 s) and ``--only clocks --out build/signoff/r14c``, side by side on
the finish stage's database:

.. code-block:: text

   OPEN  slack        61 of 72 items passed
     fail setup/func/SS: -0.087004 ns, u_pair_table.u_read_mux.record[13]$_DFF_P_/QN to
          u_rewrite_adders.seq_new[30]$_DFF_P_/D; 197 of 31003 endpoints miss, by 4.057 ns in all
     fail hold/func/SS: -0.015982 ns, delay line data_q[22] to data_q[20]/SI; 3 endpoints
     fail hold/func/TT: -0.005095 ns; 3 endpoints
     fail hold/func/FF: -0.016063 ns, in_tvalid to beat_error_q$_SDFF_PN0_/D; 8 endpoints
     fail hold/shift/SS: -0.064749 ns, scan_in[7] to
          u_delay_line.g_stage[4].g_group[4].data_q[63]$_DFF_P_/SI; 9 of 31009 endpoints miss
     fail hold/shift/TT: -0.042124 ns (7); fail hold/shift/FF: -0.032996 ns (11)
     (bypass repeats func)
   OPEN  electrical   10 of 19 items passed
     fail slew/func/SS: 329 pins over; worst _80657_/B 0.4653 ns (at most 0.32)
     fail slew/func/TT: 38 pins over; fail slew/func/FF: 20 pins over

Against route13's detailed route by the same subset: setup -111.7 ps on 672 endpoints to
-87.0 ps on 197, hold at FF -10.9 ps on 15 to -16.1 ps on 8 (now a port path, the ingress
``in_tvalid`` to ``beat_error_q``, which the stage's hold repair could not take: -42.4 ps left
on its estimate), slew misses at SS 459 to 329, at FF 137 to 20; shift hold at SS -55.2 ps to
-64.7 ps. The scan input of that path got no delay cell: the shift stage's estimate gave it at
least 5 ps, and on the extraction its capture flop's clock arrives 111 ps after that of the
register its input delay refers to (``u_header_merge.frame_q[596]``, 0.572 ns, against
0.683 ns). The stage's 5 ps threshold is too small for the estimate's error on these paths.

The clocks subset (2,057 s) passed all 24 of its checks and failed only on its pending row
(route13's ECO figures), which is now removed: clock slew at most 51.1 ps at TT (limit 60;
``data_a_n_q[64]``), core port registers within 26.5 ps of their clock's mean at SS, 39.2 ps
at TT and 45.0 ps at FF (limit 50; the latest ``out_core_reset_q``; route13 49.9 ps at FF),
fabric port registers within 30.2 ps (limit 100), clock latency 645.8 ps at SS (route13 641),
clock skew 157.6 ps.

Open next
---------

* Routing: the middle band window between the C stacks (68 of 76 markers). Read its cells and
  the global route's congestion there; bound the repair buffers' density in that window, or
  let the fanout trees of the select nets spread into the channels.
* Setup at SS: -87.0 ps on 197 endpoints; the worst now from the read mux register to the
  sequence adder. The ECO stage on the extraction (its skew bound now on D and SI at both
  corners, commit 8bb93cd) has not run on this database.
* Hold: the ingress port path to ``beat_error_q`` (-16.1 ps at FF) and the shift scan inputs
  (-64.7 ps at SS). Commit 3efe899 keeps an 80 ps margin (``SCAN_PORT_HOLD_MARGIN``) at the
  first flops of the 17 scan ports for their delay cells; on route14's tree (shift stage by
  hand at four threads, ``build/sh14b``) it gave 13 delay cells against 7. It has not been in a
  routed run, and its stop on finding no scan port input (FLW-0186) has not been seen to fire;
  nor has the strips' stop on finding no SRAM (FLW-0184).
* Slew: 329 misses at SS after the margins; class them as in route9's anatomy.
* The estimate's shortfall against the extraction on signal nets (7 to 39% of capacitance on
  route13's worst path) was measured on one path only.
