Run route18: command ownership over power-up, and a clock tree that reaches its port and SRAM figures
======================================================================================================

Run route18 builds the RTL with the register port's command ownership (commit f75f83b) from
synthesis, with the clock tree stage of merge commit d52f306. The stages up to placement ran by
``make FLOW_DIR=build/r18 THREADS=8 place`` on commit f75f83b, and the clock tree trials below
on that placement. The adopted tree was built in ``build/r18b``, a copy of ``build/r18`` up to
``3_place.odb``, by ``make FLOW_DIR=build/r18b THREADS=6 SRAM_CTS_DELAY_NS=0.160 cts`` (the
value that commit 197a679 then made the default, so the stage's inputs are those of d52f306),
and every later stage by ``make FLOW_DIR=build/r18b THREADS=14 finish``, with ``-o`` on the
databases already built.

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
read mux and scan hop nets and the five M4 and M5 spacing and end-of-line markers against the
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

Own checks
----------

``make reset-sim`` on route18's synthesis: 22 passed, 0 failed. ``make check-clock-tree`` on
its tree: see above.

Not done
--------

* No sign-off has run on route18. The detailed route ended at 04:52 UTC after 3 h 31 min, and a
  full sign-off takes about 72 minutes (route17's), which did not fit in the session that built
  it. Route17's sign-off stays the recorded one.
* The 17 M6 shorts at bank 0's C macro would fail LVS as they stand. An ECO route of that window
  (the nets of the 28 markers) was not tried.
* The scan shift simulation, the routed PLL, VDDPLL and SLVT checks, the port clock report, the
  views and the layout picture were not made from route18's final database.
* The clock tree stage corrects only the core clock's tree. The fabric clock's port registers
  read up to 58.9 ps from their mean on the platform's wire values (``make check-clock-tree``),
  and the sign-off's fabric port skew (limit 100 ps) was not measured on route18.
