tcp_splice layout and scan checks
=================================

The sign-off command measures timing, the power grid, DRC, LVS and most layout rules, but a few
targets of the specification lie outside it. The PLL's keep-out, its routing blockage and its own
supply VDDPLL, the static drop on VDDPLL against the specification's 2%, the SLVT share and
the scan shift through every chain are checked by the project's own short scripts under
``scripts/``. Each prints one line per item with PASS or FAIL and a figure, ends with a count,
and exits non-zero when an item fails. A check that cannot measure its item (a missing database
or tool, a report line it cannot parse, a design object it cannot find) fails with "cannot
run", so it never passes silently.

.. list-table::
   :header-rows: 1
   :widths: 30 34 36

   * - Target
     - Script
     - Database or netlist
   * - ``make check-pll-placed``
     - ``check_pll_routed.tcl``, ``STAGE=placed``
     - ``PLACED_ODB``, default ``build/flow/3_place.odb``
   * - ``make check-pll-routed``
     - ``check_pll_routed.tcl``, ``STAGE=routed``
     - ``ROUTED_ODB``, default ``build/flow/6_final.odb``
   * - ``make check-vddpll-drop``
     - ``check_vddpll_drop.tcl``
     - ``ROUTED_ODB``
   * - ``make check-vddpll-drop-placed``
     - ``check_vddpll_drop.tcl``
     - ``PLACED_ODB``
   * - ``make check-slvt``
     - ``check_slvt.tcl``
     - ``PLACED_ODB``
   * - ``make check-slvt-routed``
     - ``check_slvt.tcl``
     - ``ROUTED_ODB``
   * - ``make scan-sim``
     - ``scan_shift_sim.py``
     - ``SCAN_NETLIST``, default ``build/checks/netlist/3_place.v``, written from the placed
       database by ``write_verilog``
   * - ``make bad-layouts``
     - ``bad_layouts.tcl``
     - writes the faulty databases below into ``build/checks/bad``

PLL keep-out, blockage and supplies
-----------------------------------

``check_pll_routed.tcl`` reads the database in ``ODB`` and judges five items around ``u_pll``.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Item
     - Rule
   * - ``pll_keepout``
     - No instance, fill and tap cells included, overlaps the PLL outline grown by 5 um.
   * - ``pll_signal_wires``
     - No wire or via of a signal net below M8 overlaps the PLL outline. A segment may reach
       into the outline only where it lies on the PLL's own pin of the same net, because the
       signal pins are on M5 at the north edge and can only be reached that way. Routed
       databases only.
   * - ``routed_nets``
     - Every net with more than one pin has wires, so no net escaped the previous item.
       Routed databases only.
   * - ``vddpll_net``
     - ``u_pll/VDDPLL`` is the only instance pin on VDDPLL. Its block pins (the bump straps)
       are on M9, and every one of its special shapes is on M8, M9 or a via between them, all
       within the PLL outline, where the bump sits. VDDPLL has no routed wires.
   * - ``vdd_cutout``
     - No VDD special shape and no VDD instance pin overlaps the PLL outline grown by 5 um.

On a placed database the script runs with ``STAGE=placed`` and leaves out the two routing items,
saying so in its output. With ``STAGE=routed`` a database without any signal wires fails.

Drop on VDDPLL
--------------

``check_vddpll_drop.tcl`` runs ``analyze_power_grid`` on VDDPLL alone. The PLL draws 1.5 mW from
the analog team's sheet, set with ``set_pdnsim_inst_power``, at 0.7 V, which is 2.14 mA. The
source is the VDDPLL bump, written as a voltage source file with one contact point of 0.1 um at
the PLL's centre, on the M9 strap under it. A bump pad covers all three straps, so a single
point is the worst case. ``BUMP="x y"`` (um) moves it, and the script fails when no VDDPLL strap
on M9 lies under that point, because the analysis would otherwise snap to the nearest node
without a word.

The platform gives M8 and M9 no resistance, so ``set_layer_rc`` sets them to 8.4e-3 and 8.9e-3
per um, the values of the extraction rules. ``set_layer_rc`` reads its value in the Liberty's
resistance unit, so a kit Liberty is read first and the unit is checked to be 1 kohm. The
analysis then uses 0.336 and 0.356 ohm per square on M8 and M9, and the lower layers' values
from the technology LEF (6.3 ohm per V8 cut).

The check reads the analysis report through ``tee`` and fails when the total power is not the
PLL's 1.5 mW within 1%, when the supply is not 0.7 V or when the drop is zero. The judged figure
is the worst drop on the net, which must be at most 2% of 0.7 V (14 mV). The voltage of
``u_pll/VDDPLL`` from the voltage file is printed beside it. The node voltages are written to
``build/checks/vddpll_drop/placed`` or ``routed``.

SLVT share
----------

The specification limits SLVT to 25% of cells, so ``check_slvt.tcl`` counts standard-cell
instances by threshold flavour from their master names. Macros, the PLL, tap, fill and decap
cells are left out, and a cell of no known flavour makes the check fail. The SLVT share of cell
area is printed beside the count but not judged.

Scan shift
----------

``scan_shift_sim.py`` reads a flat netlist, traces the 17 chains from ``scan_in`` to
``scan_out`` through SI and QN and through buffers and inverters, and fails on a broken chain, a
scan flop on no chain or a ``scan_out`` bit with a second driver. It then simulates the netlist
in Icarus with the kit's cell models, ``test_mode`` and ``scan_en`` high. The 16 core chains
shift on ``test_clk`` alone, then the fabric chain on ``fabric_clk`` alone, at 100 MHz, with a
random pattern for the chain length plus 64 clocks. Every bit that has passed through a whole
chain is compared at its ``scan_out`` with the chain's polarity. A flop on the wrong clock does
not shift in its chain's phase, so its chain fails.

The placed netlist is written from ``build/flow/3_place.odb`` into
``build/checks/netlist/3_place.v`` by ``write_verilog``, which ``make scan-sim`` does on every call
unless ``SCAN_NETLIST`` names another file.

Results
-------

These are the results on the placed database of run flow3. No routed database of the flow
existed when they were taken, so ``check-pll-routed``, ``check-vddpll-drop`` and
``check-slvt-routed`` failed with "cannot read build/flow/6_final.odb".

.. list-table::
   :header-rows: 1
   :widths: 26 12 62

   * - Check
     - Result
     - Figure
   * - ``pll_keepout``
     - pass
     - no instance within 5 um of ``u_pll``
   * - ``vddpll_net``
     - pass
     - one instance pin, 3 M9 bump pins, 12 special shapes, all on M8 and M9 over the PLL
   * - ``vdd_cutout``
     - pass
     - no VDD shape among 71,832 over the PLL and its halo
   * - ``vddpll_drop``
     - pass
     - 0.343 mV, 0.049% of 0.7 V at 2.14 mA
   * - ``slvt_share``
     - pass
     - 7.84% of cells (5,408 of 68,966), 5.43% of cell area
   * - ``scan-sim``
     - pass
     - 17 of 17 chains with all 16,129 scan flops, core chains of 965 or 966 flops and a
       fabric chain of 682, every compared bit right (65 or 66 per core chain, 349 on the
       fabric chain), 7 minutes

Faulty inputs
-------------

Each check was seen to fail on a faulty copy of its input. ``make bad-layouts`` writes the two
databases from the placed one.

.. list-table::
   :header-rows: 1
   :widths: 30 34 36

   * - Input
     - Fault
     - Result
   * - ``bad/pll_faults.odb``, ``STAGE=placed``
     - an inverter moved 1 um east of the PLL, a VDD strap on M9 over the PLL, the middle
       VDDPLL strap carried 100 um north on M9
     - ``pll_keepout``, ``vddpll_net`` and ``vdd_cutout`` fail, naming the cell and shapes
   * - ``bad/pll_faults.odb``, ``STAGE=routed``
     - as above, with ``pll_lock`` routed across the PLL on M5, and on M3 and M4 joined by a
       via
     - ``pll_signal_wires`` fails with all four shapes, ``routed_nets`` fails because the
       other nets have no wires
   * - ``bad/pll_faults.odb``, ``BUMP="143.076 112.796"``
     - bump at the far end of the 100 um strap (1.6 um wide)
     - ``vddpll_drop`` fails at 48.6 mV, 6.94%
   * - placed database, ``BUMP="100 100"``
     - bump where VDDPLL has no strap
     - cannot run, no VDDPLL strap on M9 under the bump
   * - ``bad/slvt_swapped.odb``
     - every cell with an SLVT twin swapped to it
     - ``slvt_share`` fails at 100%
   * - placed netlist with the clock of one chain-3 flop
       (``u_delay_line.g_stage[0].g_group[0].data_q[61]``) moved to ``fabric_clk``
     - flop on the wrong clock
     - ``chain_3`` fails with 0 of 66 bits out, all unknown, because the first flop never
       shifts in the core phase, and the other 16 chains pass
   * - CI's placed database of commit a47a37c (``make check-pll-placed``)
     - a real fault: with the M8 straps at 12.5 um, pdngen left one VDD M8 strap over the
       halo north of the PLL
     - ``vdd_cutout`` fails, naming the strap at y 17.86 to 19.46 um; commit bb34b84 cuts VDD
       wires back to the halo in the grid script
   * - missing ``build/flow/6_final.odb``
     - no database
     - every check that reads it fails with "cannot run"

A wire that lands on the PLL's ``lock`` pin from the north on M5 passes
``pll_signal_wires`` as pin access, as it must.

The sign-off plants these faults again in every full run. Each own check has a ``[[fault]]``
entry in the sign-off configuration that builds its faulty input in the sign-off's copy of the
build folder and expects the check to fail with a given line: ``macro_turned`` (one SRAM flipped
in place, ``check-floorplan``), ``lock_to_flop`` (``lock`` into the D pin of an ordinary flop,
``check-lock``), ``pll_faults_placed`` and, with ``--release``, ``pll_faults_routed`` and
``vddpll_far_bump``, ``slvt_everywhere``, ``core_reset_sync_unclear`` (the core reset
synchronizer without its clear in the synthesized netlist, ``reset-sim``) and
``scan_flop_wrong_clock`` (the flop above, now on ``chain_0``, ``scan-sim``). On run route9's
build ``signoff run --only faults`` caught 6 of 6 in 4 min, and a copy of the configuration
without the release flags caught all 8 in 5 min 11 s. ``check-clock-tree`` has no entry, because
a fault must turn a passing check into a failing one and the check still fails on run route9's
tree.

Limits of these checks
----------------------

The drop check places the bump by assumption, because the plan gives no bump coordinates or pad
size. Its 0.35 mV is mostly the V8 vias and the PLL's own M8 pins, so it shows that the path
from the bump exists more than it tests a margin. The signal-wire check judges only the PLL
outline, while the flow also blocks M1 to M3 over the halo. Over the halo only the keep-out and
the VDD cut-out are judged. The scan simulation has no delays apart from 50 ps on flop outputs,
so it proves the chain order, polarity and clock domains, not shift timing.
