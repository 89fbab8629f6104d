Run route2: global route and clock tree trials on the flow4 placement
=====================================================================

Trials on the databases of run flow4 (``3_place.odb`` and the clock tree's ``4_cts.odb``),
each in a scratch session or a build folder of its own. They decided the global route stage's
form, gave the congestion map of the tree, and tried two fixes for the SRAM clock lead (DR-9)
and one for the congestion (DR-1). ``make signoff`` of commit 7b27f62 was the run route2
itself; it was stopped in its global route stage. Run route3, ``make signoff`` of commit
f89dbc1, held every repair of the stage in one incremental window; it was stopped too, after
40 minutes in that window's electrical repair. A debugger backtrace showed the resizer routing
each new buffer's net again as it was inserted (``GlobalRouter::updateDirtyRoutes`` under
``EstimateParasitics::ensureWireParasitic``). The stage now routes once and repairs nothing.

Non-default rules on the clock nets
-----------------------------------

The first global route of run flow4 had not ended after 108 minutes. In a trial with the
router's output unbuffered, its rip-up rounds started over again and again:

.. code-block:: text

   [INFO GRT-0102] Start extra iteration 2/3
   [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_0_core_clk_regs
   [INFO GRT-0102] Start extra iteration 1/3
   [INFO GRT-0102] Start extra iteration 2/3
   [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_0_u_pair_table.data_clk
   [INFO GRT-0102] Start extra iteration 1/3

The tree builder gives a double-spacing rule to the root net of every tree, the trees below
the clock gates included: 233 nets. Where a rule's net crosses an overflowing gcell, the router
drops that one rule and runs all its rounds again. With the rules taken off before routing, the
same route ended after 3 rounds in 2 min 22 s. The global route stage now takes them off
(FLW-0107).

.. list-table:: Global route of the flow4 tree, rules off, layer adjustments of run route1
   :header-rows: 1

   * - Trial
     - Rounds
     - Time
     - Overflow (M2 / M4 / M6, total)
   * - grt1
     - 3
     - 2 min 22 s
     - 799 / 2,681 / 1,533, total 5,023
   * - grtA, not timing-driven
     - 10
     - 13 min 16 s
     - 46 / 129 / 335, total 526
   * - grtP, flow4 placement without the tree, for comparison
     - 10
     - 12 min 19 s
     - 29 / 67 / 113, total 218
   * - route2 stage, timing-driven
     - 10
     - about 20 min
     - not read (stage stopped)

In run route2 the stage then repaired slew on the global route parasitics (621 buffers on 346
nets) and routed incrementally with the router's default rounds; that route had not ended
after 29 minutes and the run was stopped. The stage now routes without timing-driven weights,
holds every repair in one incremental window, and routes that window with 3 rounds.

Congestion
----------

.. image:: route2-congestion.png

Overflowing gcells of trial grtA (white crosses) over the macros (green) and the PLL (south
edge), drawn by ``make grt-picture``'s script from the router's markers. Of 495 gcells, 487
overflow horizontally. They lie over the north tier from x 150 to 240 um (the C-macro group,
bank 2's A macro and the channels beside them) and in the middle band below it, as in run
route1. Over a macro M6 is the only horizontal layer (the SRAMs block M1 to M4), and M6 is the
layer that overflows most.

The nets named in the overflowing gcells of grtA, by kind:

.. list-table::
   :header-rows: 1

   * - Nets
     - Times named
   * - buffer nets of repair and hold repair (``netNNNN``)
     - 2,404
   * - other synthesis nets
     - 1,255
   * - ``u_pair_table.bank_record`` (SRAM read data to the read mux)
     - 909
   * - clock nets
     - 164
   * - ``sack_new``, ``sack_old``
     - 157
   * - ``bank_data_a``, ``bank_data_b`` (SRAM write data)
     - 70
   * - ``u_read_mux.merged``, ``readback_record``, ``staging_next``, ``stat_value``
     - 65

Hold buffers here are the cells named ``hold*`` in the database: 9,283 in flow4's
``4_cts.odb``, where the stage's log reports 8,119 inserted before the repair stopped at its
limit (RSZ-0060). The difference was not traced. The tree with its hold buffers more than
doubles the overflow of the same placement without it (526 against 218). The read data of the north banks crosses the north tier on M6 to
the read mux: its 2,129 cells (the cone from the SRAM outputs to the 288 read mux registers)
centre at x 157, y 110 um, but a fifth of them stand in the north tier's gap column and the
C-macro channel, at y 120 to 160 um.

Placement blockage over the north gap column (trial place6)
-----------------------------------------------------------

A hard placement blockage over the north tier's gap column above the PLL gap (28.5 x 74.2 um,
from 10 um above the tier's south edge to the core's north edge) was tried at global placement.
The global placer ignored it and left 788 cells inside. Detailed placement then failed on two of
them (DPL-0036), and with a displacement limit of 200 x 100 sites it placed them but left
cells that ``check_placement`` rejects (DPL-0033). The blockage is not in the flow. Keeping the
placer out of the column needs another means (a fence region or a density screen), not tried.

SRAM clock lead (trials cts5 and cts6)
--------------------------------------

Both reran the clock tree stage on the flow4 placement with 6 threads.

.. list-table::
   :header-rows: 1

   * - Trial
     - SRAM lead at FF (ps)
     - Port registers from the mean (ps)
     - WNS / TNS SS (ps)
     - Hold FF (ps)
     - Hold buffers
   * - flow4 (for reference)
     - -48.1 to +24.7
     - 52.3
     - -3.2 / -7.5
     - -64.4
     - 9,283
   * - cts5, SRAM clock pins moved up their delay chains
     - -94.2 to +55.3
     - 50.3
     - -4.0 / -6.4
     - -64.4
     - not counted
   * - cts6, SRAM views with a 0.120 ns clock insertion delay
     - +19.3 to +91.6
     - 34.0
     - -1.6 / -1.6
     - -42.6
     - 11,908

In cts5 each SRAM whose lead was short moved to an earlier net of the chain of delay buffers
that feeds it. The SRAMs whose chain buffers stood near them gained (bank 0's A macro from -32.1
to +38.1 ps), but the south tier's lost up to 154 ps, since the earlier nets ran long wires to
them. The script is not kept.

In cts6 the clock tree stage read copies of the SRAM views whose clock pin carries a
``max_clock_tree_path`` and ``min_clock_tree_path`` arc of 0.120 ns. The builder then clocks the
SRAMs that much ahead of the registers when it balances them. 17 of the 24 SRAMs lead by 45 ps
or more at FF. The seven that do not are bank 0's A and B (21.1, 27.9 ps), all three of bank 5
(30.1, 19.3, 22.4 ps) and bank 6's A and B (36.0, 42.8 ps). The clock tree stage now reads
these copies (``SRAM_CTS_DELAY_NS``). Insertion from the mux rose from 472 to 490 ps at SS, the
spread at SS from 93.6 to 114.5 ps, and the hold buffers by 2,625. Of the worst hold paths
left, the first five run between delay line stages.

Not measured in these trials: detailed routing, DRC, and sign-off.
