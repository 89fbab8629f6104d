Run route11: reset output paths, the IR grid and the ECO stage on a full build
==============================================================================

Run route11 is built from synthesis by ``make FLOW_DIR=build/r11`` with the flow of commit
0d978c9 up to the detailed route (eight threads), and its ECO and finish stages were run by
hand with the scripts of commit 194e4ff, because the ECO stage stopped twice on script errors
(below) and ``make`` would by then have rebuilt the shift hold stage for the chain reorder of
commit 8bcd6a6, which this run does not contain. The same database comes from the present
flow with ``SCAN_REORDER=0``. Against run route10 it adds:

* the second M5 and M7 strap pair over the C macro band (run record irtrial-grid);
* the core reset output registers beside their ports, with the inverter and buffers between
  each register's QN and its port moved along;
* spare gate groups without flops;
* an ECO stage in two sessions that splits long clock leaves, gives capture registers of setup
  misses a later clock where their own paths have slack (useful skew), repairs slew on the
  extraction, then hold and setup, and routes the changed nets in a session of its own.

Reset output paths
------------------

The first build of this run moved only the two reset registers after global placement. The
inverter behind ``out_core_reset_q`` stayed on the west side, 320 um from the register, and the
placement repair strung seven ``wire`` buffers across the die to reach it:

.. code-block:: text

   out_core_reset_q$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)       58.7
   rebuffer21171/Y, wire20912/Y ... wire20906/Y           +245.2
   _52687_/Y (INVx4_ASAP7_75t_SL)                          324.2
   place18982/Y (BUFx4f_ASAP7_75t_SL)                      609.2
   out_core_reset (out)                                    704.3
                                                          -184.3   slack (VIOLATED)

The placement stage's WNS was -184.3 ps on that one endpoint (route10: +16.3). The build was
stopped at global route, and the stage now moves every inverter or buffer between the
register's QN and its port with the register (``FLW-0039``: ``_52687_``, ``place18984``,
``place18983``, ``place18982`` and ``wire5085`` for ``out_core_reset``). The placement then
read WNS +16.3 ps again, and the output path no longer appears among the worst paths.

Stages
------

.. list-table:: Stage figures, route10 against route11 (setup at SS, hold at FF, ps)
   :header-rows: 1
   :widths: 34 33 33

   * - Figure
     - route10
     - route11
   * - placed WNS, cells, utilization
     - +16.3, 77,913, 54.4%
     - +16.3, 77,902, 54.4%
   * - clock tree stage: insertion from the mux at SS (M5 estimate), spread
     - 467.7, 100.4
     - 466.6, 157.9
   * - port registers from the mean / least SRAM lead at FF
     - 36.7 / 43.6
     - 39.1 / 43.6
   * - clock tree stage WNS / TNS / hold
     - -2.7 / - / -6.2
     - -9.4 / -12.5 / -6.2
   * - shift-mode hold at the stage, SS and FF
     - +41.7 and +20.0 after 835 buffers
     - +41.7 and +20.0 after 959 buffers (logged)
   * - global route overflow, first and after the repairs
     - 43, 98
     - 72, 86
   * - global route stage WNS / TNS / hold
     - -31.5 / -404.1 / -95.5
     - -90.9 / -655.8 / -66.8
   * - detailed route: violations left, time at 8 threads
     - 4 after 16 iterations, 76 min, peak 36.1 GB
     - 1 after 16 iterations, 78 min, peak 36.4 GB
   * - routed database on its own extraction: setup WNS / TNS at SS, hold at FF / SS
     - -81.8 / -5,273.0 / -95.7 / -69.5
     - -125.9 / -9,801.8 / -72.9 / -49.2
   * - slew misses on the routed extraction (func, both corners)
     - 404
     - 471

The worst setup path at global route is an AHB read, from ``ahb_haddr[11]`` through the
address decode and the read data multiplexer to ``u_register_port.ahb_hrdata[1]``, -90.9 ps
against the 800 ps input budget in the 2 ns fabric period. Its logic spans the die, and two
cells behind long wires (``_84653_``, an OA222x2 at 208.4 ps, and ``_84654_``, an OA211x2 at
188.4 ps) take most of it. Run route9's sign-off had the same path at -35.3 ps. The
``ahb_hrdata`` registers drive output ports, so the useful skew below leaves them alone.

The detailed route leaves one marker, again an M2 wire at the pin edge of a north-tier macro
(bank 1's B macro this time):

.. code-block:: text

   violation type: Metal Spacing
       srcs: net:_33790_ inst:u_pair_table.g_bank\[1\].u_bank.u_b.u_macro
       bbox = (111.3350, 121.5360) - (111.3480, 121.5540) on Layer M2

ECO stage
---------

The stage reads the routed database, extracts it with the finish stage's rules and repairs in
this order, each step on the extraction (``reports/5_3_eco.txt``):

.. code-block:: text

   before setup_wns_ss_ps -125.9 setup_tns_ss_ps -9801.8 hold_wns_ff_ps -72.9 hold_wns_ss_ps -49.2
   before slew_violations 471 cap_violations 0
   useful_skew_registers 374 buffers 439
   skewed setup_wns_ss_ps -106.7 setup_tns_ss_ps -670.8 hold_wns_ff_ps -80.8 hold_wns_ss_ps -106.1
   repaired slew_violations 173 cap_violations 0
   clock_leaf_buffers 23
   cells_changed 3408
   nets_rerouted 6370

* Long clock leaves: 16 leaf nets had more than 60 ps of sink slew at SS on the extraction,
  the worst ``clknet_4_11_0_u_state_update.record_clk`` at 244.5 ps, and got 23 buffers.
* Useful skew: 374 capture registers of setup misses whose own outgoing paths keep at least
  20 ps got their clock later behind 439 BUFx4. TNS fell from -9,801.8 to -670.8 ps. WNS moved
  only from -125.9 to -106.7 ps, because the worst endpoints are port registers, which keep
  their clocks for the port budgets. Hold at SS fell to -106.1 ps, which the hold repair then
  takes up.
* Electrical: ``repair_design`` with 10% margin took the slew misses from 471 to 173.
* Hold: 2,603 endpoints with hold misses, 2,611 buffers logged, with RSZ-0064 (not every
  endpoint within its 10 ps margin).
* Setup: 169 endpoints repaired in two passes, with RSZ-0075 on ten drivers.

The stage stopped twice before this run of it. The first time ``get_property`` met an empty
cell for a miss that ends at an output port, the second time a list of path ends, because a
register that starts paths of two path groups gives one path end for each. Both are fixed
(commits 5d6c5d7 and 194e4ff). The trial of the same script on run route10's routed database
(before the route moved to a session of its own) showed the memory hazard: its detailed route
had reached 44.5 GB of the machine's 47 in the first iteration beside the session's timer and
extraction, and was stopped.

ECO route
---------

The route of the changed nets ran in its own session on ``5_3_eco_placed.odb``, with the old
wires of every other net in place. The router's memory rose through pin access and the guide
set-up to the machine's 47 GB (45.2 GB at 21:10, 47.0 GB at 21:20 by ``free``) and the session
ended with a segmentation fault while it set up the guide query:

.. code-block:: text

   [INFO DRT-0157] Number of guides:     1014216
   [INFO DRT-0169] Post process guides.
   [INFO DRT-0178] Init guide query.
   /tmp/r11eco.sh: line 6: 13790 Segmentation fault      openroad ... eco_route.tcl

The detailed route stage of the same design peaked at 36.4 GB with no wires loaded. The ECO
route now destroys every signal wire and routes the whole design again on the guides, which
the incremental global route of the ECO session keeps for the changed nets and the database
keeps for the others (checked on route10: guides survive ``write_db`` and the reload). That
costs a full detailed route (78 min here) instead of an incremental one, and it has not been
run. ``5_3_eco_placed.odb`` of this run is kept for it.

Run route11's final database is therefore its detailed route without the ECO: the finish stage
was run on ``5_2_route.odb`` (``make finish ECO=0`` in the present flow).

The ECO route was then run in the next session with every signal wire destroyed (commit
2aa0be9), alone on the machine: 0 violations left, 68 min 33 s, peak 38.2 GB. Its own
extraction (``reports/5_3_eco.txt``) reads far worse than before the ECO:

.. code-block:: text

   after setup_wns_ss_ps -1102.9 setup_tns_ss_ps -208814.8 hold_wns_ff_ps -226.5 hold_wns_ss_ps -255.8
   after slew_violations 1330 cap_violations 93
   drc_violations 0

The worst path runs through ``wire32739``, a BUFx2 that the ECO's ``repair_design`` added,
into 131.7 fF with 764 ps of slew. Its output net ``net32686`` spans 106 um between its pins
and has 738 um of wire; its global route guides reach from y 1 to 184 um. Over the whole
design, 557 nets carry more than 2.5 times their bounding box in wire (18 after the detailed
route stage), 107 mm of excess wire, all of them nets of the ECO session. Their guides come
from the ECO session's incremental global route, which ran without the global route stage's
layer settings and capacity adjustments and routed only the changed nets around the others.
The ECO route now routes the whole design globally again with the stage's settings before the
detailed route (commit fef5f74). A fresh global route of this run's
``5_3_eco_placed.odb`` with those settings took 6 min 41 s and reads, on its own parasitics,
overflow 86, setup WNS -137.6 ps and TNS -896.4 ps at SS, hold -71.0 ps at FF and -90.8 ps
at SS, 253 slew misses; its worst setup endpoints are SRAM write data pins and read mux
registers, and the AHB read data (fabric_clk) no longer misses.

Sign-off subset
---------------

``signoff run signoff/tcp_splice.toml -D flow_dir=build/r11 --only
slack,clocks,electrical,ir,lvs,drc --out build/signoff/r11part`` on the final database:

.. code-block:: text

   OPEN  lvs          6 of 7 items passed, 540 s
           fail shorts: 1 shorts: VDD to VSS
   PASS  drc          3 of 3 items passed, 654 s
   OPEN  ir           0 of 1 items passed, 1031 s
           error run: the current of spare_14_bufx2, spare_14_ao22x1, spare_14_invx2 and 87 more
           cannot be counted, since their supply pins are on no supply net
   OPEN  electrical   10 of 19 items passed, 1059 s
           fail slew/func/SS: 450 pins over; worst _82590_/B 0.5732 ns (at most 0.32)
   OPEN  clocks       15 of 24 items passed, 2780 s
           fail port_skew/func/FF/core_clk: 0.072688 ns (at most 0.05),
                u_header_merge.out_tlast$_SDFF_PN0_/CLK at 0.4601, mean 0.3874
           fail slew/func/TT: 241.04 ps (at most 60), u_state_update.record_b_q[22]$_DFF_P_/CLK;
                74 of 14209 pins over
   OPEN  slack        58 of 72 items passed, 1060 s
           fail setup/func/SS: -0.12591 ns, u_pair_table.u_read_mux.record[138]$_DFF_P_/QN to
                u_pair_table.data_b_n_q[52]$_DFF_P_/D; 386 of 31003 endpoints miss
           fail hold/func/FF: -0.073029 ns, u_header_merge.merged_user_q[3]$_DFF_P_/QN to
                u_header_merge.out_tvalid$_SDFF_PN0_/SI; 537 of 30992 endpoints miss
           fail removal/shift/SS: -0.015818 ns, core_rst_n to
                u_clock_reset.u_core_reset_sync.stage2$_DFF_PN0_/RESETN
           fail hold/shift/SS: -0.11949 ns, scan_in[2] to
                u_delay_line.g_stage[3].g_group[0].data_q[22]$_DFF_P_/SI

The sign-off's slack equals the finish stage's extraction to the picosecond (setup -125.9 ps,
hold -73.0 ps at FF). The LVS short is still there after the cut-back of commit 51b7998; its
place was not traced in this session. The spare cells were created with their inputs tied and
set dont_touch, and the ``global_connect`` after them left their supply pins unconnected; the
placement stage now connects VDD and VSS on each spare cell by hand. The removal miss on the
core reset synchronizer in shift is new. The clock slew misses sit on the state update's record
leaves, which the ECO stage's leaf split found at 244.5 ps on the extraction and would have
split (``clknet_4_11_0_u_state_update.record_clk``); the port register ``out_tlast`` is 72.7 ps
after the mean at FF, against 39.1 ps for the worst port register at the clock tree stage.

Not checked
-----------

* The chain reorder of commit 8bcd6a6 is not in this run.
* The sign-off's routing, power, macros, grid and function items were not run on this run, and
  the run was not recorded (``runs/signoff.csv`` is still run route9's).
* The ECO stage's repairs have no routed figure that counts: the one ECO route that ran used
  the detoured guides above. The figures of the repairs are the resizer's and the timer's on
  the extraction with the new cells' wires estimated, and the fresh global route's.
* The first finish session stopped after it had written the database, DEF, GDS and SPEF,
  because its script was edited while it ran (the timer's Tcl reader takes the file line by
  line). The finish stage was run again in full.
