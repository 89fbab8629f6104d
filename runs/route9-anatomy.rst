Run route9 anatomy: cell growth, clock tree and slew misses
===========================================================

Run route9 grew from 61,077 cells at synthesis to 92,451 at global route, ended with a setup
miss of -103.1 ps whose clocks were said to be 121.6 ps apart, and left 475 slew misses at SS.
This record takes its databases apart to show where the cells, the clock insertion delay and
the slew misses come from. Nothing in the flow was changed or run again. Every table below is
made from the output of one of three report scripts, run on the databases in ``build/r9`` and
on the sign-off output in ``build/signoff/route9b``:

.. list-table::
   :header-rows: 1

   * - Script (``make`` target)
     - Reads
     - Tables
   * - ``scripts/report_cell_growth.tcl`` (``report-cell-growth``)
     - ``1_synth.v``, ``2_1_scan.odb``, ``2_2_floorplan.odb``, ``3_place.odb``,
       ``4_cts.odb``, ``5_1_grt.odb``, ``5_2_route.odb``, ``6_final.odb``
     - Cells by kind
   * - ``scripts/report_clock_anatomy.tcl`` (``report-clock-anatomy``)
     - ``4_cts.odb`` on the placement estimate; ``6_final.odb`` with ``6_final.spef`` at SS
     - Insertion delay, where it goes, clock gates, the worst setup path's clocks, the reset
       registers
   * - ``scripts/report_slew_classes.tcl`` (``report-slew-classes``)
     - ``timing/func/SS/max_slew.rpt`` of the sign-off, ``6_final.odb`` with ``6_final.spef``
     - Slew misses by class

The targets take ``FLOW_DIR`` and ``REPORTS_DIR`` (default ``$(FLOW_DIR)/anatomy``), so any
later run can be measured the same way. For this record ``make report-cell-growth
FLOW_DIR=build/r9 REPORTS_DIR=build/anatomy/r9`` ran the first, and the other two ran as the
same ``openroad`` commands that their targets give, each with one thread.

Cells by kind
-------------

A cell's kind is taken from its instance name (``clkbuf``, ``delaybuf``, ``clkload``,
``clock_delay``, ``clock_split``, ``hold``, ``input``, ``output``, ``place``, ``wire``,
``load_slew``, ``rebuffer``, ``split``) and otherwise from its master. The scan-enable buffers
are found by tracing from the ``scan_en`` port through buffers, because ``repair_design`` gives
them its usual names. "Master changed" counts instances of the same name whose master differs
from the stage before.

.. list-table:: Run route9, cells by kind (``report_cell_growth.tcl``)
   :header-rows: 1

   * - Kind
     - Synthesis
     - Scan
     - Placed
     - Clock tree
     - Global route
     - Final
   * - synthesized logic
     - 46,739
     - 46,722
     - 42,352
     - 42,352
     - 42,352
     - 42,352
   * - registers
     - 14,209
     - 14,209
     - 14,209
     - 14,209
     - 14,209
     - 14,209
   * - clock gates (ICG)
     - 102
     - 102
     - 102
     - 102
     - 102
     - 102
   * - tie cells
     - 2
     - 2
     - 2
     - 2
     - 2
     - 2
   * - SRAMs and PLL
     - 25
     - 25
     - 25
     - 25
     - 25
     - 25
   * - taps / end caps
     -
     -
     - 2,019 / 10,192
     - 2,019 / 10,192
     - 2,019 / 10,192
     - 2,019 / 10,192
   * - port buffers
     -
     -
     - 1,302
     - 1,302
     - 1,302
     - 1,302
   * - scan-enable buffers
     -
     -
     - 227
     - 227
     - 227
     - 227
   * - repair buffers (``place``, ``wire``, ``load_slew``, ``rebuffer``)
     -
     -
     - 7,412
     - 7,427
     - 7,864
     - 7,864
   * - clock buffers (``clkbuf``, ``delaybuf``)
     -
     -
     -
     - 2,122
     - 2,122
     - 2,122
   * - clock load cells (``clkload``)
     -
     -
     -
     - 1,416
     - 1,416
     - 1,416
   * - gate delay / leaf buffers (``clock_delay`` / ``clock_split``)
     -
     -
     -
     - 56 / 31
     - 56 / 31
     - 56 / 31
   * - hold cells (in chains)
     -
     -
     -
     - 8,478 (8,225)
     - 10,557 (9,461)
     - 10,557 (9,461)
   * - cells as the stage reports count them
     - 61,052
     - 61,035
     - 77,817
     - 89,935
     - 92,451
     - 92,451
   * - master changed (threshold voltage only)
     -
     - 14,196 (0)
     - 201 (2)
     - 111 (107)
     - 787 (728)
     - 0
   * - removed since the stage before
     -
     - 17
     - 4,370
     - 0
     - 0
     - 0

Yosys counts the 24 SRAMs and the PLL among its 61,077 cells, and the stage reports count taps
and end caps but not macros and fillers (879,482 fillers in the final database). The floorplan
and the two routing stages add or change no cell.

The steps are these. The scan stage swaps 14,196 flops to ``SDFHx1`` (the other 13 are the reset
synchronizers' ``DFFASRHQNx1``) and removes the 17 ``BUFx2`` of the scan outputs' tie-offs.
Placement removes 4,370 buffers that synthesis left (4,354 of them ``BUFx2``), adds 12,211 taps and
end caps, 1,302 port buffers and 227 scan-enable buffers, and its repair adds 7,412 buffers and
changes 201 masters (195 inverters sized up from ``INVx1``). The clock tree stage adds 12,118 cells,
and 8,478 of them are hold cells, not clock cells. The global route stage adds 2,079 hold cells and
437 repair buffers.

Note that the resizer's own counts of hold buffers are far below what the databases hold. At
the clock tree stage ``RSZ-0032`` reports 185 hold buffers, and the database has 8,478 new
``hold`` instances (8,473 ``HB4xp67``) in 8,225 chains. At global route it reports 22, and
2,079 were added. Every hold figure in the earlier run records that rests on those messages
should be read with that in mind. The 1,416 ``clkload`` cells are the tree builder's dummy
loads (``CTS-0207``), inverters and buffers that add capacitance to balance branches.

Clock tree
----------

The core clock tree starts at the bypass mux output (``u_clock_reset.u_clock_mux.u_mux/Y``).
All times are at SS in ps from the mux output, midway between the early and the late arrival as
the flow's own clock figures count them. The clock tree database is timed on the placement
estimate with the platform's clock wire values (``set_parasitics``), as ``make
check-clock-tree`` does, and matches that check's 588.7 ps. The stage's own report (546.2 ps)
uses the optimistic M5 estimate. The final database is timed on its own extraction.

.. list-table:: Run route9, core clock insertion (``report_clock_anatomy.tcl``)
   :header-rows: 1

   * - Figure
     - Clock tree stage
     - Final, extracted
   * - registers, mean insertion (ps)
     - 13,518, 588.7
     - 13,518, 599.2
   * - registers, earliest to latest (ps)
     - 542.9 to 667.4 (spread 124.4)
     - 539.3 to 745.0 (spread 205.7)
   * - SRAM clock pins, mean (ps)
     - 432.8 (370.1 to 475.4)
     - 416.2 (343.0 to 458.7)
   * - leaf nets with sink slew over 60 / 80 ps (of 1,584)
     - 2 / 0
     - 14 / 7
   * - worst setup path below, slack (ps)
     - +38.4
     - -103.0

At the final stage 98.6% of the registers arrive between 540 and 680 ps, and 117 arrive after
700 ps.

Where the insertion delay goes
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each register's clock path was cut into its cells and the wires into them, and each part was
averaged over the 13,518 registers by the kind of cell.

.. list-table:: Mean insertion delay per register by stage kind (ps)
   :header-rows: 1

   * - Stage kind
     - Clock tree stage
     - Final
   * - tree builder's delay chains (``delaybuf``, 137 ``BUFx16f``)
     - 191.9
     - 199.2
   * - tree buffers (``clkbuf`` above the leaves)
     - 157.4
     - 167.4
   * - wires
     - 102.5
     - 91.3
   * - leaf buffers
     - 55.3
     - 56.9
   * - clock gates
     - 32.9
     - 34.9
   * - repair buffers on clock nets (``wire21238``, ``load_slew21237`` and others)
     - 28.7
     - 29.7
   * - gate delay buffers (``clock_delay``)
     - 12.0
     - 12.2
   * - leaf split buffers (``clock_split``)
     - 5.9
     - 5.7
   * - register root (``clkbuf_regs_0``)
     - 2.1
     - 2.1

A third of the insertion is the builder's delay chains. They run as strings of one-fanout
``BUFx16f`` at about 19 ps each: the ungated registers reach their own root
(``clkbuf_regs_0_core_clk``) through 14 of them (``delaybuf_123`` to ``delaybuf_136``, 280 ps), and
the gated paths traced here pass 2 to 10 more. The chains exist because the builder balances every
branch against the slowest, and they also lengthen the part of every path that two registers do not
share. The repair buffer ``wire21238`` sits on the root net itself, right after the mux.

Clock gates
~~~~~~~~~~~

.. list-table:: Latest and earliest clock gates at the final stage, mean sink arrival (ps)
   :header-rows: 1

   * - Gate
     - Sinks
     - Span (um)
     - At CLK
     - Sinks, mean (min to max)
     - Clock tree stage, mean
   * - ``u_delay_line.g_stage[3].g_group[2]``
     - 72
     - 14.7 x 12.7
     - 466.5
     - 699.0 (696.4 to 701.5)
     - 615.7
   * - ``u_delay_line.g_stage[5].g_group[6]``
     - 72
     - 169.8 x 14.8
     - 468.1
     - 681.7 (669.7 to 727.0)
     - 574.1
   * - ``u_pair_table.u_data_gate``
     - 288
     - 173.9 x 64.8
     - 430.5
     - 666.6 (624.0 to 745.0)
     - 605.8
   * - ``u_delay_line.g_stage[1].g_group[1]``
     - 72
     - 15.9 x 10.8
     - 466.4
     - 665.4 (660.7 to 671.2)
     - 630.9
   * - ``u_state_update.u_header_gate``
     - 64
     - 75.1 x 28.1
     - 524.0
     - 663.0 (627.7 to 671.8)
     - 570.7
   * - ungated registers
     - 1,006
     - 300.5 x 93.2
     -
     - 594.1 (558.8 to 672.8)
     - 593.9
   * - ``u_option_locator.u_gate_3``
     - 525
     - 78.7 x 67.5
     - 395.1
     - 557.4 (549.2 to 572.6)
     - 571.7
   * - ``u_header_aligner.u_gate_2``
     - 436
     - 77.2 x 50.8
     - 396.5
     - 553.5 (546.7 to 559.6)
     - 566.1
   * - ``u_header_aligner.u_gate_1``
     - 220
     - 40.2 x 50.5
     - 425.4
     - 549.7 (546.3 to 553.1)
     - 565.2

The latest gate is small and compact, and it is late by its own output: the ``ICGx1`` of
``g_stage[3].g_group[2]`` takes 124.3 ps with 281.2 ps of output slew, because its output net
carries 15.7 fF of wire for 23.6 um of half perimeter into the ``BUFx16f`` below it. At the 0.2
fF/um or so of the other clock nets that is a route of about three times the distance. Every gate in
the design is an ``ICGx1``, so any detour on a gate's output costs this much. The pair table's write
data gate spreads 288 registers over 174 um. The net that feeds 14 of its leaf buffers (from
``clkbuf_2_0__f_u_pair_table.data_clk``) has 58.6 fF of wire on 89 um, and the latest register's
leaf (``clkbuf_leaf_36_u_pair_table.data_clk``) takes 88.5 ps of that wire and 66.4 ps in the cell.
The early gates are the header aligner's and the option locator's, whose clock pins are reached at
395 to 425 ps against 460 to 525 ps for most of the delay line's gates. The leaf with the worst sink
slew is ``clknet_3_3_0_u_delay_line.g_stage[6].g_group[2].group_clk`` at 112.5 ps, the group the
sign-off's clock slew check names.

The worst setup path's clocks
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The script times ``u_state_update.header6_seq_q[21]`` to ``u_pair_table.data_b_n_q[51]`` with
``report_checks`` on the final database and ``6_final.spef`` and gets the sign-off's path: slack
-103.0 ps, the launch clock at the register at 815.5 ps (late, from the reference clock port).
Its two clock paths part at the output of ``clkbuf_0_core_clk``, 86.3 ps after the mux, and have
nothing in common below it.

.. list-table:: Launch and capture clocks of the worst setup path, final, SS (ps from the mux)
   :header-rows: 1

   * - Section
     - Launch (``header6_seq_q[21]``)
     - Capture (``data_b_n_q[51]``)
   * - shared: mux, ``wire21238``, ``clkbuf_0_core_clk``
     - 86.3
     - 86.3
   * - trunk and delay chains to the leaf
     - ``clkbuf_1_1_0``, 6 ``delaybuf``, ``clkbuf_2_3_0``/``_1``, ``delaybuf_22``/``_21``:
       to 334.0
     - 2 ``delaybuf``, ``clkbuf_1_0_0``, ``clkbuf_2_1_0``/``_1``, ``wire21241``,
       ``load_slew21240``: to 253.7
   * - leaf and delays ahead of the gate
     - ``clkbuf_leaf_12_core_clk`` 58.8 cell + 43.1 wire (its input net 215 um, 51 fF),
       ``delaybuf_14``/``_13``: gate at 524.0
     - ``clkbuf_leaf_13_core_clk``, 4 ``clock_delay``: gate at 430.5
   * - gate to register
     - ``u_header_gate``, 2 tree buffers: 627.7
     - ``u_data_gate``, 3 tree buffers, ``clkbuf_leaf_26``: 645.8
   * - clock tree stage, same register
     - 562.6
     - 601.5

Nominally the capture clock is 18.1 ps later than the launch, so the tree's balance helps the path.
The loss is on-chip variation over the two separate branches, 541.4 and 559.5 ps long: the late
launch less the early capture is 127.6 ps in this timing, and the pessimism removal returns only the
64.8 ps of the shared part, so the clocks cost the path 62.8 ps plus the 30 ps of uncertainty. The
sign-off's own ``setup.rpt`` shows the same slack with its capture edge at 724.0 ps and 28.8 ps of
pessimism removal (62.7 ps net). Its figure of 121.6 ps is the launch clock less the capture clock
after uncertainty (815.5 less 693.9), before the pessimism removal. From the clock tree stage to the
final database the launch clock moved 65.1 ps later, 44 ps of it on the 215 um net into
``clkbuf_leaf_12_core_clk``, and the capture clock 44.3 ps.

So the fix is not to rebalance the two gates but to shorten what they do not share. The delay chains
are the largest part of it (ten ``delaybuf`` on the launch side, two plus four ``clock_delay`` on
the capture side). The variation costs 80.9 ps on the 1,100.9 ps of the two branches (7.3%), so each
100 ps taken out of both branches returns about 15 ps. Hanging the header gate and the write data
gate from a common subtree would return more.

Reset output registers
~~~~~~~~~~~~~~~~~~~~~~

``out_core_reset_q`` is placed at (29.5, 142.3) um beside ``in_core_reset_q`` (28.9, 141.2) on
the west side, while the ``out_core_reset`` port is on the east edge at (330.7, 46.3) um, about
400 um of Manhattan distance away. The ``in_core_reset`` port is on the west edge at (0.0, 46.6).
Both registers are ungated, on the register root's branch through leaf
``clkbuf_leaf_125_core_clk_regs``, and their clock arrives at 613.4 ps at the final stage
(608.9 ps at the clock tree stage), 14.2 ps after the mean. The sign-off's output delay on
``out_core_reset`` is referred to ``u_delay_line.g_stage[7].g_group[0].data_q[34]``, the same
register that the script finds nearest the mean, so the -63.8 ps output miss is in the data
wire across the die and not in the clock.

Slew misses
-----------

The sign-off's ``max_slew.rpt`` for ``func`` at SS lists 475 pins over the 320 ps limit (the
``bypass`` and ``shift`` reports have the same count). Each pin's net was looked up in the final
database with its extraction and put in the first class of this list that fits: tie net, clock
net, scan-enable tree, fanout of 16 or more, half perimeter of 100 um or more, driver of drive
strength 1 or less, other.

.. list-table:: Run route9, slew misses at SS by class (``report_slew_classes.tcl``)
   :header-rows: 1

   * - Class
     - Pins
     - Nets
     - Worst (ns)
     - Drivers and nets
   * - tie net
     - 18
     - 1
     - 1.135
     - one ``TIELOx1`` for 32 register inputs, 273 um, 98.4 fF
   * - clock net
     - 0
     - 0
     -
     -
   * - scan-enable tree
     - 22
     - 2
     - 0.367
     - ``BUFx24`` (``wire21026``, ``wire21036``) with 54 and 65 loads, 76 and 120 fF
   * - fanout 16 or more
     - 15
     - 2
     - 0.370
     - ``place`` buffers (``BUFx6f``, ``BUFx3``) with 31 and 21 loads
   * - 100 um or more
     - 118
     - 78
     - 0.486
     - ``BUFx2`` and ``BUFx3`` drive 108 pins, 89 of them behind the placement's repair
       buffers (``place``); median net 114 um
   * - drive strength 1 or less
     - 288
     - 106
     - 0.447
     - ``SDFHx1`` outputs 146 pins, ``INVx1`` 61, ``AO21x1`` 60, hold cells 19; median net 61 um
   * - other
     - 14
     - 11
     - 0.380
     - ``BUFx2`` and ``INVx2`` on nets of 89.6 to 99.2 um

.. list-table:: Worst net of each class
   :header-rows: 1

   * - Pin
     - Slew (ns)
     - Driver
     - Fanout
     - Half perimeter (um)
     - Load (fF)
   * - ``u_option_locator.next_reg[232]/D``
     - 1.135
     - ``_52628_`` (``TIELOx1``)
     - 32
     - 272.8
     - 98.4
   * - ``place19018/A``
     - 0.486
     - ``place19019`` (``BUFx3``)
     - 1
     - 144.0
     - 50.3
   * - ``_81182_/C``
     - 0.447
     - ``_80720_`` (``AO21x1``)
     - 2
     - 54.0
     - 26.6
   * - ``place18638/A``
     - 0.410
     - ``u_delay_line.g_stage[4].g_group[6].data_q[15]/QN`` (``SDFHx1``)
     - 2
     - 65.9
     - 27.5
   * - ``_82484_/A``
     - 0.380
     - ``place13384`` (``BUFx2``)
     - 1
     - 97.5
     - 38.9
   * - ``place18965/A``
     - 0.370
     - ``place18966`` (``BUFx6f``)
     - 31
     - 88.4
     - 53.2
   * - ``u_pair_table.u_read_mux.u_record_gate.u_icg/SE``
     - 0.367
     - ``wire21036`` (``BUFx24``)
     - 65
     - 89.4
     - 120.2

Apart from the tie net, the misses are small drivers on ordinary nets rather than a few bad
nets. The largest group is the scan flops' own ``QN`` outputs (146 pins): an ``SDFHx1`` drives
its logic and the next flop's scan input over 50 to 75 um, and 35 of the misses are scan inputs.
The second is the placement repair's ``BUFx2`` and ``BUFx3`` on nets of 100 to 150 um, sized on
the placement's estimate. Of the 84 such ``place`` drivers among the misses, one changed master
after placement (a threshold voltage swap). No clock net
misses. The scan-enable tree's two ``BUFx24`` nets miss in the functional mode too, where
``scan_en`` is held at 0 but its slew is still checked.

Not checked
-----------

The slew classes rest on the sign-off's list for ``func`` at SS only, and the nets were
measured on ``6_final.spef``, the finish stage's extraction, not on the sign-off's own. Routed
wire lengths were not read, since the database's wire length call returns no number in this
OpenROAD build; the extracted wire capacitance stands in for them. The clock figures are at SS
only, and the fast corner's clocks and hold were not looked at. Why the resizer's hold counts
differ from the databases was not traced into its code. The data path of the worst setup path
was not analysed.
