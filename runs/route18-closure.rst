Run route18: command ownership over power-up, and a clock tree that reaches its port and SRAM figures
======================================================================================================

Run route18 builds the RTL with the register port's command ownership (commit f75f83b) from
synthesis, with the clock tree stage of merge commit d52f306. The stages up to placement ran by
``make FLOW_DIR=build/r18 THREADS=8 place`` on commit f75f83b, and the clock tree trials below
on that placement. The adopted tree was built in ``build/r18b``, a copy of ``build/r18`` up to
``3_place.odb``, by ``make FLOW_DIR=build/r18b THREADS=6 SRAM_CTS_DELAY_NS=0.160 cts`` (the
value that commit 197a679 then made the default, so the stage's inputs are those of d52f306),
and every later stage by ``make FLOW_DIR=build/r18b THREADS=14 finish``, with ``-o`` on the
databases already built. Its sign-off is the recorded one (``build/signoff/r18b``).

Register port after a power-up
------------------------------

After a functional-mode power-up with ``fabric_rst_n`` released first, the register port was
past its 16-cycle wait while the PLL was still held in reset and the core clock had not run. The
core's ``command_busy`` and ``command_ack`` take their reset only at a core clock edge, so their
power-up values crossed into the fabric domain and read as a command in progress; with the PLL
control reset as a hold-down cause the port raised ``command_request`` with an op, pair and
staging record that nobody wrote, and the core ran it after the table clear. The mend counts the
synchronized levels only while the fabric owns a command (``command_owned``, reset by
``core_rst_n`` alone and kept over a fabric reset).

The new testbench run ``power_up`` (two runs, ``core_rst_n`` released 24 and 423 fabric cycles
after ``fabric_rst_n``, with ``+verilator+rand+reset+1`` so that every flop starts at 1) checks
the first STATUS read with ``core_ready`` = 1, a STAGE write, CMD, and the read-back of six
pairs, 7FF among them, where an all-ones operation and pair would install. ``signoff run
--only bench``:

.. code-block:: text

   route17's RTL (build/signoff/pu-old2)
   fail run/test=power_up,core_release_cycles=24,...: CHECK FAILED at 1333.3 ns: power-up, core_rst_n
        released 24 fabric cycles after fabric_rst_n: first STATUS read with core_ready 1 reads 0000080f,
        cmd_busy 1 with no CMD written
   fail run/test=power_up,core_release_cycles=423,...: CHECK FAILED at 2131.3 ns: ... reads 0000080f
   FAIL  bench        14 of 16 items passed

   route18's RTL (build/signoff/pu-new3)
   PASS  bench        16 of 16 items passed, 100 s

A first version of the mend also let the rerun decision act during the startup wait. The
``fabric_reset`` run then failed (``READBACK C 82a33377, expected 0`` after a read-back cut by a
fabric reset), because the lock synchronizer restarts with a fabric reset and reads as a hold-down
cause during the wait; the decision keeps its startup gate. ``signoff run --only
design,coverage,mutants`` on the mended RTL (``build/signoff/r18-func``): lines 99.564%,
branches 99.048%, mutants 29 of 30 and 20 of 20 (survivor 22 as before).

Clock tree
----------

Cause of route17's misses. Commit d861a2d let the stage move a pin up the tree only when the
parent net's driver lay within ``ADVANCE_REACH_UM`` (60 um) of it. In route17's stage log every
round moved gates but no SRAM pin and only two port registers (``late branches, round 0: 15
gates, 2 port registers and 0 SRAM clock pins moved up one level``). A trial on route17's
placement that logged each refused move (the bound measured to the nearest pin of the parent net
instead) showed the late pins far from any pin of their parent nets:

.. code-block:: text

   [INFO FLW-0200] in_core_reset_q$_DFF_P_/CLK stays: 145.5 um from net clknet_4_0__leaf_core_clk_regs
   [INFO FLW-0200] out_core_reset_q$_DFF_P_/CLK stays: 124.2 um from net clknet_4_10__leaf_core_clk_regs
   [INFO FLW-0200] u_pair_table.g_bank\[1\].u_bank.u_c.u_macro/clk stays: 179.4 um from net delaynet_58_core_clk
   [INFO FLW-0200] u_pair_table.g_bank\[7\].u_bank.u_c.u_macro/clk stays: 120.9 um from net delaynet_37_core_clk

On route17's ``4_1_tree.odb``, ``in_core_reset_q`` hangs 0.5 um from the split buffer
``clock_split21737``, whose output arrives at 806.1 ps at SS (the stage's mean 698.7 ps), and
the nearest other ungated buffers lie 64 to 80 um away at 512 to 594 ps. Bank 1's C macro hangs
54 um from ``wire21732`` (456.2 ps at its pin at FF), bank 7's C macro 121 um from
``delaybuf_38_core_clk``. So no move up the tree could bring these pins to the mean: a move
within reach did not exist, and one beyond it would put the pin on a long trunk wire, which is
what went wrong in route16's first tree.

The stage now retaps such a pin instead of moving it up: a late ungated port register goes to
the output net of the latest ungated tree buffer within ``RETAP_REACH_UM`` (80 um) whose sinks
are clocked at least 10 ps before the mean at SS, with BUFx4 delay buffers at the register for
the rest; an SRAM goes to the latest such buffer whose sinks are clocked 60 ps before its
launching register at FF, or moves up one level when none is in reach. Gates still move up
within 60 um. Three trees on route18's placement:

.. list-table:: Clock tree stage on route18's placement (stage report, M5 clock wire estimate)
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Figure
     - retap by the buffer's own arrival
     - retap by its sinks' arrival
     - the same, SRAM insertion 0.160 ns (adopted)
     - route17 (0.120 ns, moves within 60 um)
   * - port registers from the mean, either corner
     - 16.8
     - 19.9
     - 18.8
     - 80.4
   * - least SRAM lead at FF
     - +5.4 (bank 5 B)
     - +0.9 (bank 4 A)
     - +74.3 (bank 5 A), at most +131.4
     - +17.3
   * - insertion from the mux, SS
     - 483.0
     - 482.1
     - 522.1
     - 542.8
   * - setup WNS / hold WNS at FF
     - -2.7 / -9.3
     - -0.2 / -9.3
     - +1.4 / -24.3
     - -7.2 / -18.9

With the tree builder's SRAM insertion delay at 0.120 ns, the SRAMs of banks 4 and 5 found no
buffer in reach that was early enough, and the retapped ones were retapped again in every round
while gates moved up and their launching registers came earlier. With 0.160 ns no SRAM pin
needed a move at all. Trial route7 had found the same lead with 0.150 ns, but its port registers
went from 37.6 to 72.0 ps off the mean with nothing to correct them; the retap now corrects
them (12 and 10 port registers retapped or delayed in the first two rounds).

``make check-clock-tree`` on ``build/r18b/4_cts.odb`` (platform clock wire values):

.. code-block:: text

   FAIL  insertion_ss       mean 563.7 ps from the mux, at most 300
   INFO  port_registers     core_clk: worst 31.1 ps from the mean, u_header_merge.out_tvalid$_SDFF_PN0_ (ff)
   INFO  port_registers     fabric_clk: worst 58.9 ps from the mean, u_register_port.readback[182]$_SDFFE_PN0P_ (ss)
   FAIL  port_registers     1866 registers, worst 58.9 ps from the mean, at most 30: u_register_port.readback[182]$_SDFFE_PN0P_ (fabric_clk, ss)
   PASS  sram_lead_ff       24 SRAMs, least lead 52.6 ps (u_pair_table.g_bank\[5\].u_bank.u_a.u_macro), at least 45
   INFO  sram_input_hold    worst slack 19.9 ps over both corners

The SRAM lead passes the check for the first time since route9 (+45.6 ps). The port register
figure now fails on the fabric clock's tree, which the stage builds with the tree builder alone
and does not correct; the core clock's port registers read 31.1 ps on the platform's wire
values (route17: 85.5 ps). The per-clock lines are new in the check (commit d21b702).

Shift hold and global route
---------------------------

Shift hold stage: scan wire 68,072.5 to 50,675.6 um, 3,468 hold buffers, 12 scan input and 8
removal delay cells; scan input hold -76.2 to +8.4 ps, hold at FF -37.1 to +11.5 ps.

Global route: overflow 37 in the first route (route17: 51), 44 clock nets of the full route
detoured over 20 um before their guides were replaced.

Detailed route
--------------

The detailed route (14 threads, at most 24 iterations) took 3 h 31 min with a peak of 41.0 GB.
Its late iterations ran mostly on one thread (load average near 1), some of them 9 to 15
minutes long. The count after each iteration:

.. code-block:: text

   61637 14460 10859 2054 1236 883 655 523 368 268 184 158 154 138 124 119 117 401 72 59 54 54 28 28 28

   [INFO DRT-0199]   Number of violations = 28.
   Viol/Layer          M4     M5     V5     M6
   CutSpcTbl            0      0      1      0
   EOL                  1      1      0      0
   Metal Spacing        4      1      0      0
   Short                0      0      0     17
   eolKeepOut           0      3      0      0

27 of the 28 markers lie in one window of 2 x 11 um (x 163.3 to 165.2 um, y 125.0 to 136.2 um)
at the pin edge of bank 0's C macro (x 164.96 um): 17 M6 shorts between pair table record,
read mux, scan hop and clock split nets (``clock_split21340``, a delay line leaf) and the five M4 and M5 spacing and end-of-line markers against the
macro's pins. The 28th is an M4 spacing marker at bank 3's B macro. Route17 ended with 10
markers and no short, spread over five macros' pin edges. The antenna count after the route
is 0.

Finish stage
------------

The finish stage times its own extraction (``6_final.spef``) in ``func`` at SS and FF:

.. list-table:: Finish stage, route17 and route18 (ps)
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - route17
     - route18
   * - setup WNS / TNS at SS
     - -20.4 / -96.9
     - -50.2 / -660.9
   * - worst setup path
     - ``u_header_aligner.seq[0]`` to ``u_rewrite_adders.seq_new[31]``
     - ``u_pair_table.u_read_mux.record[182]`` to ``u_state_update.record_b_q[57]``
   * - hold WNS at FF
     - -12.7
     - -10.0 (delay line stage 2 to stage 3)
   * - slew misses at SS
     - 112
     - 116 (worst ``scan_delay32457/A``, 0.379 ns against 0.32)
   * - least SRAM hold
     - +22.8 at a data input, +15.4 on the read side
     - +49.3 at a data input (bank 1's A macro, ``addr_in[3]``), +11.9 on the read side
       (bank 2's C macro)

Setup at the finish stage is 43.8 ps worse than at the global route (-6.4 ps). The worst paths
start at the read mux register of record bit 182, whose net ``table_record[182]`` is one of the
nets shorted on M6 beside bank 0's C macro, so the extraction of that window is suspect; the
next paths (-31.6 ps) end on the read mux registers themselves. This was not analysed further.

ECO on the routed database
--------------------------

An ECO on route18's detailed route was tried and stopped, so the final database stays the
finish stage of ``build/r18b``. It ran in ``build/r18e``, a copy of ``build/r18b``, by ``make
build/r18e/5_3_eco_placed.odb ECO=1 ECO_ROUTE=changed FLOW_DIR=build/r18e THREADS=8 -o
build/r18e/5_2_route.odb`` on commit 001d2c2, and its route by ``make build/r18e/5_3_eco.odb``
with 12 threads. The stage gained three steps for it:

* every net that the detailed route's report names at a violation loses its wires with the
  changed nets (29 nets at the 28 markers);
* the nets into the shift hold stage's dont_touch delay cells are held through the repairs, as
  in the global route stage, since the first try stopped with RSZ-3006 ahead of
  ``scan_delay32455``;
* port registers more than 25 ps from the core clock's mean at SS on the extraction get delay
  buffers counted on one buffer's measured delay (25.7 ps at SS, 14.8 ps at FF), ahead of their
  clock gate or at the register, or skip the tree stage's delay buffers when late.

The port register step follows from the extraction, where the tree stage's estimate had gone
wrong. On route18's final extraction the ingress gate's 588 port registers arrived 26 to 38 ps
before the core clock's mean at SS, ``in_core_reset_q`` 40.2 ps before it and ``out_tlast`` and
``out_tvalid`` 38.9 ps after it, the last three behind the tree stage's delay buffers, whose
count the stage had set on its M5 estimate. Applied to that extraction in a trial session before
the run, with a limit of 30 ps, the step took the worst port register from 40.2 to 30.0 ps
(``second_due_q``, 28.6 ps early before). The stage's report (``5_3_eco.txt``):

.. code-block:: text

   before setup_wns_ss_ps -50.2 setup_tns_ss_ps -660.9 hold_wns_ff_ps -10.0 hold_wns_ss_ps -11.0
   before slew_violations 116 cap_violations 0
   port_register_clocks gates 1 registers 10
   useful_skew_registers 13 buffers 10
   skewed setup_wns_ss_ps -50.9 setup_tns_ss_ps -411.7 hold_wns_ff_ps -22.7 hold_wns_ss_ps -11.0
   repaired slew_violations 28 cap_violations 0
   cells_changed 315
   nets_rerouted 669
   route_violation_nets 29 markers 28

The hold repair added 130 buffers and ended at its 10 ps margin, and the setup repair resized
55 cells, 50 of them to another threshold voltage.

The ECO route did not converge. Its first session stopped with DRT-1231 (``data_q[31]/SE`` in
the delay line, net ``net33994``) 20% into the first iteration, and the route started again in
the same session after that net lost its wires. That second route began with 2,670 violations
and still had 2,694 after its 11th iteration, 52 minutes in, when it was stopped:

.. code-block:: text

   Viol/Layer          M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   CutSpcTbl            0      0      0     33      0     40      0     14      0      4      0
   EOL                 11      0     22      0     23      0     21      0      8      0      4
   Metal Spacing       18      0     35      0     29      0     18      0     28      0      3
   Short              220      8    384      2    251      0    528      1    200      2    115
   eolKeepOut         117      0    136      0    158      0    177      0     54      0     30

The retry now runs in a new session from a database with the net unrouted (commit e59bca1).
The new second session stopped in turn with DRT-1231 on another scan enable pin
(``u_option_locator.ahead_b_exit_reg[9][4]/SE``, net ``net33655``), 40% into its first
iteration, and it too had 2,670 violations at 30% of that iteration, so the count comes from
the database that the repair session wrote and not from the retry. The 81,551 kept wires equal
those of the detailed route in segment count and length. The total wire length grew by
31,121 um (2.5%) by the 11th iteration for 668 routed nets, whose old wires held about 1.5% of
the total. The third session was stopped to free the machine for the sign-off.

A second ECO tested the route alone. With ``ECO_REPAIR=0`` (commit 037a195, folder
``build/r18f``, a copy of ``build/r18b``) the stage changed no cell and stripped only the 30
nets at the detailed route's violations. The route stopped on the same two scan enable pins
without access point, so its third session routed 32 nets over 81,895 kept wires:

.. code-block:: text

   violations after iterations 0 to 3: 386 118 85 64   (the detailed route left 28)

So the ECO route's first pass over kept wires breaks more than it mends, with 32 nets as with
669, though by a few hundred violations instead of 2,670, and the later passes then work at
about 6.5 minutes each. The fifth iteration had run 14 minutes, slowed by a CI run beside it,
when the route was stopped at 11:45 UTC to free the machine. The ECO stage's scripts stay in
the tree from commit 037a195, and the flow's default is still ``ECO=0``.

Sign-off
--------

``signoff run signoff/tcp_splice.toml -D flow_dir=build/r18b --record --out build/signoff/r18b
-j 12``, on the views of ``build/r18b`` (``make views-commit FLOW_DIR=build/r18b``) and the
pending rows below, took 61 minutes:

.. code-block:: text

   OPEN  lvs          6 of 7 items passed, 516 s
         fail shorts: 11 shorts: _08518_ to net15150 to net19142, net15992 to table_record[182] to
         u_pair_table.u_read_mux.merged_west[162], net18877 to table_record[164], ...
   OPEN  electrical   10 of 19 items passed, 1156 s
   OPEN  slack        61 of 72 items passed, 1159 s
         fail setup/func/SS: -0.050206 ns (at least 0), u_pair_table.u_read_mux.record[182]$_DFF_P_/QN
         to u_state_update.record_b_q[57]$_DFF_P_/D; 50 of 31013 endpoints miss, by 0.575 ns in all
   PASS  clocks       24 of 24 items passed, 2568 s
   OPEN  routing      4 of 12 items passed, 3290 s
   SIGNOFF OPEN tcp_splice (not signed off): 26 passed; open: routing, lvs, slack, electrical;
   not applicable: frozen, antenna, levels, record

The port skew that route17 failed now passes in every mode and corner:

.. list-table:: Port registers from their clock's mean at sign-off, func (ps)
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Clock
     - limit
     - SS
     - TT
     - FF
   * - ``core_clk``, 1,191 port registers
     - 50
     - 39.4 (``in_core_reset_q``)
     - 31.3 (``out_tvalid``)
     - 24.9 (``out_tvalid``)
   * - ``core_clk``, route17
     - 50
     - 77.4
     - 62.9
     - 52.7
   * - ``fabric_clk``, 675 port registers
     - 100
     - 28.9 (``readback[182]``)
     - 25.4
     - 23.6

The clock slew is 55.9 ps at TT at worst (at most 60). Static drop: VDD 2.10%, VSS 2.01%,
VDDPLL 0.02%. Power on the workload at TT: 132.7 mW. The routing and LVS failures are the
shorts beside bank 0's C macro, and the worst setup paths start on one of the shorted nets.

Own checks
----------

``make reset-sim`` on route18's synthesis: 22 passed, 0 failed. On the final database of
``build/r18b`` (outputs in ``build/checks/renew18``): ``make check-pll-routed`` 5 passed,
``make check-vddpll-drop`` 0.049%, ``make check-slvt-routed`` 6.54% SLVT, ``make scan-sim`` 20
passed (17 chains, 14,201 scan flops), ``make check-views`` 10 passed at SS and FF. ``make
port-clock-report`` finds the ingress inputs 3.0 ps short of setup at SS in func
(``in_tdata[33]`` to ``ingress_data_q[33]``, behind two hold buffers of about 235 ps) and 7.6 ps
in bypass, and their hold 30.0 ps clear at FF.

``make check-clock-tree`` on the tree stage's database: see above. On the final database, on
its placement estimate and with the finish stage's extraction (``CLOCK_TREE_SPEF``, new in
commit 001d2c2):

.. code-block:: text

   estimate    FAIL  insertion_ss   mean 532.7 ps from the mux, at most 300
               INFO  port_registers core_clk: worst 55.1 ps from the mean, u_header_merge.out_tvalid$_SDFF_PN0_ (ss)
               INFO  port_registers fabric_clk: worst 58.9 ps from the mean, u_register_port.readback[182]$_SDFFE_PN0P_ (ss)
               PASS  sram_lead_ff   24 SRAMs, least lead 59.6 ps
   extraction  FAIL  insertion_ss   mean 503.6 ps from the mux, at most 300
               INFO  port_registers core_clk: worst 39.4 ps from the mean, in_core_reset_q$_DFF_P_ (ss)
               INFO  port_registers fabric_clk: worst 28.9 ps from the mean, u_register_port.readback[182]$_SDFFE_PN0P_ (ss)
               PASS  sram_lead_ff   24 SRAMs, least lead 79.6 ps

The extraction's port register figures equal the sign-off's at SS. With ``CLOCK_TREE_SPEF``
naming a missing file the check fails with "the check could not run: no readable parasitics".

Not done
--------

* The 17 M6 shorts beside bank 0's C macro stay in the final database. The ECO that routes
  their nets again had not converged when it was stopped (see above).
* The clock tree stage corrects only the core clock's tree, on its M5 estimate. The port
  register figure of ``make check-clock-tree`` stays missed after three attempts: the reach
  bound of route17 (85.5 ps), the retap of route18's tree stage (31.1 ps for the core clock and
  58.9 ps for the fabric clock on the estimate, 39.4 ps and 28.9 ps on the final extraction),
  and the ECO's correction on the extraction (30.0 ps in a trial with a 30 ps limit, never
  routed). The ingress gate's registers, which arrive about 32 ps early on the extraction, are
  the largest group of late or early port registers.
