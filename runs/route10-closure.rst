Run route10: tie cells per load, a gap in the C stacks, shift-mode hold repair and the ECO stage
================================================================================================

Run route10 is the flow of commit 6c4bde2 (with the ECO stage script of commit 22bc09c), built
by ``make FLOW_DIR=build/r10 THREADS=8 finish`` from synthesis. It is the first full build of
the changes that followed run route9's sign-off:

* one tie cell for each constant input (Yosys ``hilomap`` without ``-singleton``), since one
  TIELOx1 drove 32 register inputs across the die in run route9, with 1.135 ns of slew at SS;
* the outline fixed at the frozen die (330.912 x 206.820 um) as a setting of the floorplan
  stage, so that a changed netlist no longer moves it;
* a gap of ten M4 tracks (0.48 um) between the two C macros of each stack, because their end
  pins lie 48 nm from the macro edge and the wire to one of them broke the M4 spacing to the
  other macro (4 markers in run route9);
* 15 groups of spare gates at placement;
* a hold repair in shift mode after the tree (``4_2_shift.odb``), because no earlier session
  timed test_clk and the scan inputs missed hold by up to 149.8 ps at SS at sign-off;
* the grid script's cut-back of the VDD M9 strap beside the PLL (commit 51b7998), which had
  not been built before;
* a timing repair stage on the routed and extracted database (``5_3_eco.odb``) before the
  finish stage.

The run does not contain the later changes: the second M5 and M7 strap pair over the C band
(run record irtrial-grid), the reset output registers placed beside their ports, and spare
groups without a flop. Its 15 spare flops have their clocks tied low, which the sign-off's
constrained item refuses (15 registers clocked in no mode, seen in CI on a clean clone), so a
sign-off of this run would fail there.

Stages
------

.. list-table:: Stage figures, route9 against route10 (setup at SS, hold at FF, ps)
   :header-rows: 1
   :widths: 34 33 33

   * - Figure
     - route9
     - route10
   * - cells at synthesis (stage count)
     - 61,077
     - 61,115 (65 tie cells against 2)
   * - floorplan utilization
     - 53.0%
     - 53.0% (die fixed)
   * - placed WNS, cells, utilization
     - +4.3, 77,817, 54.4%
     - +16.3, 77,913, 54.4%
   * - clock tree stage: insertion from the mux at SS (M5 estimate)
     - 546.2
     - 467.7
   * - register arrival spread at SS
     - 83
     - 100.4
   * - port registers from the mean / least SRAM lead at FF
     - 20.6 / 55.5
     - 36.7 / 43.6 (both outside the stage's bounds, warnings FLW-0089 and FLW-0090)
   * - clock tree stage hold buffers (stage log) / WNS / hold
     - 185 / -3.1 / -40.4
     - 3,923 / -2.7 / -6.2
   * - shift-mode hold at the stage, SS and FF
     - not repaired
     - +13.3 and -13.0 before, +41.7 and +20.0 after 835 buffers
   * - global route overflow, first and after the repairs
     - 49, 60
     - 43, 98
   * - global route stage WNS / TNS / hold
     - -52.9 / -801.6 / -108.6
     - -31.5 / -404.1 / -95.5
   * - detailed route: violations left, time at 8 threads (route9: 12)
     - 7 after 16 iterations
     - 4 after 16 iterations, 76 min, peak 36.1 GB
   * - routed database on its own extraction, func: setup WNS / TNS at SS, hold at FF / SS
     - -103.0 / -10,011.5 / -129.1 / -111.1
     - -81.8 / -5,273.0 / -95.7 / -69.5

The routed figures are the ECO stage's first lines, read before its repair on the same
extraction as the finish stage (``reports/5_3_eco.txt``); for run route9 they equal its sign-off
in func (setup -103.1 ps, hold -129.1 ps).

The four C-stack markers of run route9 are gone. Three of the four markers left stand at one
place, a wire of ``net16813`` on M4 beside a VDD shape at the pin edge of bank 5's B macro
(128.07, 16.66) um (metal spacing twice and end-of-line spacing), and the fourth is again an M2
wire beside bank 1's A macro (101.28, 121.23) um, as in run route9:

.. code-block:: text

   violation type: Metal Spacing
       srcs: net:VDD net:net16813
       bbox = (128.0200, 16.6560) - (128.0770, 16.6800) on Layer M4
   violation type: Metal Spacing
       srcs: net:_06496_ inst:u_pair_table.g_bank\[1\].u_bank.u_a.u_macro
       bbox = (101.2840, 121.2210) - (101.2990, 121.2390) on Layer M2

The clock tree stage's hold repair behaves very differently on this placement: in run route9
it stopped at -40.4 ps and logged 185 buffers (the databases hold 8,478 hold cells, run record
route9-anatomy), here it ended at +5.0 ps with 3,923 logged. Why the log and the database
disagree in run route9 was not traced.

Cells by kind, from ``make report-cell-growth FLOW_DIR=build/r10`` (excerpt):

.. code-block:: text

   1_synth    tie cells                               65
   2_1_scan   tie cells                               48
   3_place    end caps                             10208
   3_place    taps                                  2027
   3_place    port buffers                          1300
   3_place    repair buffers, placement             7196
   3_place    scan-enable buffers                    228
   3_place    tie cells                               63
   3_place    cells, as the stage reports count    77913
   4_cts      clock buffers                         2071
   4_cts      clock load cells                      1439
   4_cts      hold cells                            7420
   4_cts      cells, as the stage reports count    88907
   4_2_shift  hold cells                            8255

The scan swap takes the tie cells of the flops' scan pins away (65 to 48), and placement adds
one for each of the 15 spare groups.

ECO stage trial on run route9 (eco9)
------------------------------------

The ECO stage was first run by hand on a copy of run route9's routed database. Its extraction
reproduced the sign-off (setup -103.0 ps at SS, hold -129.1 ps at FF). The hold repair logged:

.. code-block:: text

   [INFO RSZ-0046] Found 2443 endpoints with hold violations.
           0 |  0 |  0 | 0 | +0.0% | -129.062 | -22336.527 | u_pair_table.data_b_n_q[2]$_DFF_P_/SI
       final | 11 |  7 | 0 | +0.7% |  -61.985 |  -1362.745 | u_pair_table.data_b_n_q[55]$_DFF_P_/D
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.

The endpoints left are D pins of the write-data register ``data_b_n_q``, which also carry the
worst setup misses, so the repair has no setup slack to spend there (closure finding C-1). The
setup repair then stopped with RSZ-0089, because the session had no wire values for the
resizer. The stage now sets them (commit 22bc09c) and keeps the wires of cells that were only
swapped to another threshold voltage. The trial's detailed route was killed by the kernel for
lack of memory at 36 GB, beside this run's global route and other sessions, so the trial has no
routed or signed-off figure. Detailed routing at this size needs about 37 GB, so only one may
run at a time.

Not checked
-----------

* The ECO stage's repair and route and the finish stage of this run had not ended when these
  figures were taken, so the run has no final database, GDS or sign-off.
* The shift-mode hold figures are the stage's own, on the placement estimate.
