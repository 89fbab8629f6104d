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
   * - route18's final database with ``CLOCK_TREE_SPEF`` naming a file that does not exist
       (``make check-clock-tree``)
     - no extraction
     - ``clock_tree`` fails with "the check could not run: no readable parasitics"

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

``make check-clock-tree`` estimates the wires of the database with the tree from its placement,
with the platform's clock wire values. On a routed database ``CLOCK_TREE_SPEF`` gives it the
extraction instead (the finish stage's ``6_final.spef``), read for both corners. On route18's
final database the two disagree: port registers 58.9 ps from the mean on the estimate and
39.4 ps on the extraction, insertion 532.7 ps and 503.6 ps at SS.

Limits of these checks
----------------------

The drop check places the bump by assumption, because the plan gives no bump coordinates or pad
size. Its 0.35 mV is mostly the V8 vias and the PLL's own M8 pins, so it shows that the path
from the bump exists more than it tests a margin. The signal-wire check judges only the PLL
outline, while the flow also blocks M1 to M3 over the halo. Over the halo only the keep-out and
the VDD cut-out are judged. The scan simulation has no delays apart from 50 ps on flop outputs,
so it proves the chain order, polarity and clock domains, not shift timing.

Hand-off views
--------------

``make views FLOW_DIR=build/<run>`` builds the views of the final block for the chip top into
``$(FLOW_DIR)/views`` (``VIEWS_DIR``), and ``make views-commit`` copies the small ones into
``views/tcp_splice/``. The sign-off configuration's ``[[rebuilt]]`` entries compare those with the
ones just built.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - View
     - Built by
   * - ``tcp_splice.lef``
     - ``write_abstract_lef -bloat_occupied_layers``, then ``scripts/abstract_lef.py``: every
       layer from M1 to M8 is blocked whole, VDD and VSS are pins on M9 only under the bumps of
       the sign-off configuration (28 and 34), VDDPLL keeps its three straps over the PLL, and
       M9 is blocked everywhere else
   * - ``tcp_splice_ss.lib``, ``_tt``, ``_ff``
     - the late model: ``write_timing_model`` from ``flow/sdc/views/model.sdc``, one session
       for each corner
   * - ``tcp_splice_ss_early.lib``, ``_tt_early``, ``_ff_early``
     - the early model, written in the same session: the late model with each clock-to-output
       table moved down by the block's own late minus early arrival at that output
   * - ``tcp_splice.v``
     - ``write_verilog -include_pwr_gnd``, for the top's LVS
   * - ``sdc/func.sdc``, ``bypass.sdc``, ``shift.sdc``, ``model.sdc``
     - copies of the block's constraints and of the model's
   * - ``pins.rst``
     - ``scripts/pin_table.py``, the signal pins by edge with layer and position, from the LEF
   * - ``tcp_splice.def``, ``.gds``, ``_ss.spef``, ``_tt``, ``_ff``
     - links to the run's files, with their sha256 in ``MANIFEST``; the kit's extraction rules
       have one process corner, so one SPEF serves every corner

The model SDC has no ``set_driving_cell``, since ``write_timing_model`` would add the clock
port's driver to every arc. It puts the core clock on ``pll_ref_clk`` at the core period: the
session reads a copy of the PLL view whose ``ref_clk`` to ``clk_out`` arc is combinational, so
that the clock reaches the core with the PLL's delay. The top must run a 1 ns clock on
``pll_ref_clk`` to time the model in functional mode, and ``test_clk`` at 1 ns in bypass. Each
leg of the clock mux is modelled with ``test_pll_bypass`` set to it, and the arcs are merged.
``core_clk_out`` gets a combinational arc from each clock port, so that the top's clock runs
through the model to the forwarded clock.

``write_timing_model`` gives each clock-to-output arc the late arrival only. In the block the
early arrival at an output comes sooner although the model SDC has no derate, because the kit
gives each input pin a capacitance range (0.62 to 0.82 fF on the input of
``BUFx8_ASAP7_75t_L`` at SS) and the early analysis loads every net with its low end. At
``out_tdata[0]`` in run route14 the clock tree and the output path then arrive 38.9 ps sooner
at SS (733.5 against 772.3 ps for a rising output). A top that reads the late model alone
times hold at the outputs on the late value, so we write an early model beside it. After the
late model is written, the session reads the latest and earliest arrival at each output for
each launch clock and output edge, and moves the late tables down by the difference. It first
checks that each late table gives the late arrival at the pin's own load (within 0.1 ps), and
it stops on an arc it does not cover, such as a falling-edge or an input-to-output arc. The
early tables are exact at the block's own port load and keep the late load slope and output
transitions elsewhere. In run route14 the 2,526 tables of each corner moved by up to 44.7 ps
at SS, 30.5 ps at TT and 22.6 ps at FF.

A top reads both models of a corner, the late one with ``read_liberty -max`` and the early one
with ``read_liberty -min`` (OpenSTA), or as the late and early library of one delay corner in
other tools. The early arcs cannot share the late file: on a small test cell this OpenSTA
ignored the Liberty attribute ``min_delay_flag`` and kept only the last of two timing groups
with the same pins and type, for setup and hold alike.

``make check-views`` (``scripts/check_views.py``) builds a top of two instances from the LEF and
the two Liberty models, read as above. Every input feeds the first instance, its egress beat
feeds the second's ingress, and the outputs come from the second. The same ports of the flat
block are timed by OpenSTA on the final netlist and SPEF, with the model SDC, zero port delays
and 10 fF on each output, at SS and FF (``VIEWS_CHECK_CORNERS``). Each leg of the clock mux is timed with the mode
pin set to it, as it was modelled. Every scalar port and bits 0, 64, ... and the last of each
bus are compared. An item fails when a figure differs by more than 2 ps
(``VIEWS_TOLERANCE_PS``) or is timed on one side only.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Item
     - Rule
   * - ``lef_lib_ports``
     - The LEF's signal pins and the Liberty ports are the same set.
   * - ``lef_pins_as_built``
     - Each LEF signal pin has the layer and shape of the final database's pin.
   * - ``lef_pins_on_edge``
     - Each LEF signal pin touches a die edge.
   * - ``lef_supply_pins``
     - VDD, VSS and VDDPLL have pins, all on M9.
   * - ``early_model``
     - The early model has the ports of the late one, and the top finds every arc of the late
       model in it. OpenSTA takes the late arc for the early analysis wherever the early model
       lacks one, and only warns (STA-1110, STA-1111), so the item fails on those warnings.
   * - ``input_setup``, ``input_hold``
     - Worst slack from each input port to the first instance's registers.
   * - ``output_setup``, ``output_hold``
     - Worst slack from the second instance's registers to each output port.
   * - ``clock_out_lag``
     - How far ``out_tdata[0]`` trails the rising ``core_clk_out``, for each leg.

Results on run route14
~~~~~~~~~~~~~~~~~~~~~~

``make views`` and ``make check-views`` were run on run route14's final database and SPEF,
once with the late model alone (the scripts of commit 9185328) and once with both models.
The table gives the range of the differences over the compared ports, top minus flat, in ps.
A positive output difference means the top reads more slack than the block.

.. list-table::
   :header-rows: 1
   :widths: 22 20 20 19 19

   * - Item
     - SS, late model only
     - SS, both models
     - FF, late model only
     - FF, both models
   * - ``input_setup``
     - 0.00 over 43
     - 0.00 over 43
     - 0.00 over 43
     - 0.00 over 43
   * - ``input_hold``
     - 0.00 over 40
     - 0.00 over 40
     - 0.00 over 40
     - 0.00 over 40
   * - ``output_setup``
     - +0.54 to +1.54
     - +0.54 to +1.54
     - +0.51 to +1.46
     - +0.51 to +1.46
   * - ``output_hold``
     - +11.25 to +43.52, FAIL
     - -1.58 to -0.58
     - +5.35 to +21.50, FAIL
     - -1.57 to -0.59
   * - ``clock_out_lag``
     - +0.26 to +0.36
     - +0.26 to +0.36
     - +0.24 to +0.32
     - +0.24 to +0.32
   * - ``early_model``
     - (not run)
     - PASS
     - (not run)
     - PASS

With both models every item passes at both corners, 10 of 10. At ``out_tdata[0]`` (pll leg, SS)
the hold slack is 749.46 ps in the block, 787.60 ps at the top with the late model alone and
748.74 ps with both. Inputs agree to the hundredth of a picosecond, since the model's setup and
hold values are the block's own margins. The outputs differ by up to 1.6 ps, most likely from
the output load: the model drives the 10 fF alone, while in the block the driver also sees the
wire to the pin. That makes the top's setup slightly easier and its hold slightly harder than
the block's. The negative input hold slack (-445.24 ps at ``in_tdata[0]``, SS) is the hold that
the top must give each input after the clock edge at the block's pin, because the block's clock
tree delays the capturing edge.

Faulty views
~~~~~~~~~~~~

``make bad-views`` (``scripts/bad_views.py``) writes five damaged copies of the views into
``build/checks/bad_views``, and ``make check-views VIEWS_CHECK_DIR=build/checks/bad_views/NAME``
must fail on each. The results below are for run route14's views at SS
(``VIEWS_CHECK_CORNERS=ss``).

.. list-table::
   :header-rows: 1
   :widths: 18 40 42

   * - Copy
     - Fault
     - Result at SS, run route14
   * - ``slow_arc``
     - the clock-to-output tables of ``out_tdata[0]`` three times slower in both models
     - ``output_setup_ss`` fails at ``out_tdata[0]`` (slack 210.01 ps in the block, -1367.97 ps
       at the top), and ``output_hold_ss`` and ``clock_out_lag_ss`` with it
   * - ``no_setup``
     - the setup arcs of ``in_tvalid`` removed from both models
     - ``input_setup_ss`` fails, ``in_tvalid`` timed in the block only, in both legs
   * - ``moved_pin``
     - the LEF pin of ``ahb_hsel`` moved 2.16 um along the north edge
     - ``lef_pins_as_built`` fails, naming ``ahb_hsel``
   * - ``late_early``
     - the early clock-to-output arcs of ``out_tdata[0]`` replaced by the late ones
     - ``output_hold_ss`` fails at ``out_tdata[0]`` (hold slack 749.46 ps in the block,
       787.60 ps at the top, pll leg, and 38.56 ps apart in bypass)
   * - ``no_early``
     - the early clock-to-output arcs of ``out_tdata[0]`` removed
     - ``early_model`` fails on two STA-1111 warnings (``pll_ref_clk`` and ``test_clk`` to
       ``out_tdata[0]``), and ``output_hold_ss`` as for ``late_early``, because the top falls
       back to the late arcs

Limits of the views
~~~~~~~~~~~~~~~~~~~

The model covers the functional and bypass modes with scan off. Scan inputs have no arcs, and
the arcs to ``scan_out`` are those of the functional clocks, so the top times shift mode from
the block's netlist and ``shift.sdc``. The check compares every scalar port and bits 0, 64, ...
and the last of each bus, not every bit, and the outputs at 10 fF only, while the early tables
are exact at the block's own port load alone. The one SPEF of the run serves all three corners.

The views committed under ``views/tcp_splice/`` are run route9's and have no early models.
``make views-commit`` on the final run adds them. Until then the built early models match the
``[[rebuilt]]`` entry for ``tcp_splice_*.lib`` without a committed copy.
