tcp_splice integration notes
============================

The TCP splice engine is placed twice on the DPU chip. Each copy sits between a flow classifier
on its west side and a deparser on its east side. The classifier hands it the first 128 bytes of
every TCP packet in one or two 512-bit beats, and the engine passes the rewritten header to the
deparser exactly 12 core cycles after the first beat came in, at up to one header every two
cycles. Software reaches it through an AHB-Lite slave on the north edge, and its own PLL makes
the 1.0 GHz core clock from a 100 MHz reference on the south edge. The block is a flat hard
macro in ASAP7 of 330.912 x 206.820 um, with 24 SRAM macros, the PLL and about 61,000 standard
cells. It has three supplies (VDD, VSS and VDDPLL) and routes its signals on M1 to M7, with M8
and M9 carrying power.

These notes give the chip team and the classifier and deparser owners what they need to place,
clock, reset, test and supply the block. Every port and register and every outcome at them is
specified in the tcp_splice interface description, and the reasons behind the numbers are in the
tcp_splice design plan. Figures below come from run route18, the latest full run, unless a table
names another: its final database and parasitics, and its sign-off. The final database (folder
``build/r18b``) is route18's detailed route with its finish stage, taken without an ECO
(``ECO=0``). The figures are to be renewed from the final run (see `Renewing the figures`_).

Pins
----

The pin table below is generated from the block's abstract LEF, so it always matches the views
that are handed over.

.. include:: ../views/tcp_splice/pins.rst

The classifier's ports (``in_*``) are on the west edge and the deparser's (``out_*``) on the
east edge, both in bit order and centred on the middle of the block's height. The AHB-Lite port,
``fabric_clk`` and ``fabric_rst_n`` are on the north edge over the north-east corner. The clock,
reset, test and scan pins are on the south edge, with ``pll_ref_clk``, ``test_clk`` and
``core_clk_out`` next to the PLL.

Clocks
------

The block has three clock inputs and one clock output.

.. list-table::
   :header-rows: 1
   :widths: 16 12 72

   * - Port
     - Period
     - Use
   * - ``pll_ref_clk``
     - 10 ns
     - PLL reference. It reaches only the PLL's reference pin.
   * - ``test_clk``
     - 1 ns or 10 ns
     - Core clock in PLL bypass (1 GHz) and in scan shift (100 MHz). Unused in functional mode.
   * - ``fabric_clk``
     - 2 ns
     - Register port, asynchronous to the core clock. 10 ns in scan shift.
   * - ``core_clk_out``
     - 1 ns
     - The core clock, taken from the clock mux output through one buffer. The classifier and
       deparser must run on it.

Inside the block the core clock root is the bypass clock mux at the north side of the PLL. It
selects the PLL output in functional mode and ``test_clk`` when ``test_mode`` or
``test_pll_bypass`` is set. The tree runs from there to 13,520 core-domain registers, and
``core_clk_out`` branches off at the root.

Clock latency
~~~~~~~~~~~~~

The table gives the rising-edge arrival at each point, midway between the early and late arrival
with the 5% derates, from the final database of run route18 and its SPEF. A register's arrival is
taken at its clock pin, and the mean is over every register of the clock, as the sign-off
measures it for the port budgets. The sign-off of run route18 reports the same register means (for
example 642.0 ps at SS in functional mode).

.. list-table:: Clock arrival (ps), run route18
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Point
     - func SS
     - func FF
     - bypass SS
     - bypass FF
   * - ``pll_ref_clk`` port to the PLL's reference pin
     - 14.6
     - 7.2
     -
     -
   * - PLL output (from ``pll_ref_clk``, through the PLL model)
     - 74.8
     - 42.4
     -
     -
   * - clock mux output (from ``pll_ref_clk`` or ``test_clk``)
     - 138.4
     - 72.6
     - 110.6
     - 54.6
   * - ``core_clk_out`` port
     - 261.0
     - 134.7
     - 233.2
     - 116.7
   * - core registers, mean
     - 642.0
     - 391.4
     - 614.2
     - 373.4
   * - core registers, earliest to latest
     - 577.1 to 725.0
     - 357.2 to 449.9
     - 549.3 to 697.2
     - 339.2 to 431.9
   * - ``fabric_clk`` port to the fabric registers, mean
     - 197.8
     - 123.9
     - 197.8
     - 123.9
   * - fabric registers, earliest to latest
     - 174.0 to 226.6
     - 105.4 to 147.5
     - 174.0 to 226.6
     - 105.4 to 147.5

Two differences matter for the chip, and they are the same in both modes:

.. list-table:: Derived latencies (ps), run route18
   :header-rows: 1
   :widths: 60 20 20

   * - Interval
     - SS
     - FF
   * - clock mux output to the mean core register arrival
     - 503.6
     - 318.8
   * - ``core_clk_out`` port to the mean core register arrival
     - 381.0
     - 256.7

In scan shift the core clock takes the bypass path, and the sign-off reports the same register
means as in bypass mode. The PLL leg (reference pin to PLL output, 60.2 ps at SS and 35.2 ps at
FF) is the delay of the PLL's timing view that we wrote, not a property of the real PLL, so the
functional-mode arrivals measured from ``pll_ref_clk`` mean little by themselves. No data path
is timed between ``pll_ref_clk`` and the core clock. The insertion from the mux, 503.6 ps at SS,
is about 200 ps more than the 250 to 300 ps that the plan expected (see `Residual risks`_).

What the classifier and deparser must time
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every port budget of the block counts from the mean clock arrival at its registers, not from
``core_clk_out``. In the sign-off of run route18 the 1,191 ingress and egress port registers
stand within 39.4 ps of that mean at SS (``in_core_reset_q``) and 24.9 ps at FF, inside the
port skew limit of 50 ps. The AHB port registers stand within 28.9 ps of the mean fabric clock
arrival, against a limit of 100 ps. So the block assumes that the classifier's and deparser's
own interface registers are clocked at the block's mean arrival, which is 381.0 ps after the
edge leaves ``core_clk_out`` at SS and 256.7 ps after it at FF. The chip must build the
classifier and deparser branches from ``core_clk_out`` to that insertion delay. Any difference
between their register arrival and the block's mean is skew that the block's budgets do not
contain, and it must be carried in the chip's timing of these interfaces.

The budgets are the specification's and are set in the block's constraints as follows.

.. list-table:: Port budgets against the mean core or fabric clock arrival
   :header-rows: 1
   :widths: 30 14 14 42

   * - Ports
     - Max (ps)
     - Min (ps)
     - Meaning for the other side
   * - ``in_tdata``, ``in_tkeep``, ``in_tuser``, ``in_tvalid``, ``in_tlast`` (input delay)
     - 500
     - 0
     - The classifier's clock to output and wire must bring the data to the pin within 500 ps
       of its clock edge, and must not change it before that edge.
   * - ``in_tready``, ``in_core_reset`` (output delay)
     - 500
     - 0
     - The classifier has 500 ps from the pin to its register, setup included. Its hold
       requirement at the pin must be 0 ps or less.
   * - ``out_*`` (output delay)
     - 450
     - 0
     - The deparser has 450 ps from the pin to its register, setup included. Its hold
       requirement at the pin must be 0 ps or less.
   * - ``ahb_*`` inputs and outputs, on ``fabric_clk``
     - 800
     - 0
     - As above within the 2 ns fabric period, counted from the mean fabric register arrival.
   * - ``scan_in``, ``scan_out``
     - 2,000
     - 0
     - Tester budget, timed in scan shift only.

In the RTL every ingress data input goes straight to a flip-flop and every ingress and egress
output comes straight from one. In the layout the flow adds port buffers and, where the fast
corner needs them, hold buffers on the inputs (``in_tdata[33]`` passes three of them in run
route18, which is why its setup is short). ``in_tvalid`` and ``in_tlast`` also feed the ready
logic and the ingress clock gate. Clock uncertainty is 30 ps for setup
on the core clock (12 ps of it PLL jitter), 60 ps on the fabric clock and 10 ps for hold.
The worst slacks at the interfaces in run route18 are these.

.. list-table:: Worst interface slack (ps), run route18, final database and SPEF
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Interface
     - Setup SS
     - Setup FF
     - Hold SS
     - Hold FF
   * - ingress inputs
     - -3.0 (bypass -7.6)
     - +226.2 (bypass +224.1)
     - +83.3 (bypass +78.7)
     - +30.0 (bypass +27.9)
   * - ``in_tready``, ``in_core_reset``
     - +298.6
     - +371.1
     - +86.1
     - +43.2
   * - egress outputs
     - +282.0
     - +394.2
     - +78.7
     - +31.7
   * - AHB inputs
     - +44.8
     - +500.9
     - +60.3
     - +23.4
   * - AHB outputs
     - +933.4
     - +1,042.2
     - +104.7
     - +48.0

Every interface meets hold at both corners and setup at FF. The one miss is ingress setup at
SS, -3.0 ps in functional mode and -7.6 ps in bypass, at the data register of ``in_tdata[33]``
(``ingress_data_q[33]``), and it is part of the open timing row of `Residual risks`_. The
classifier and deparser owners should not take the slack of run route18 as their margin.

Timing models
~~~~~~~~~~~~~

The block's Liberty models come in pairs, one pair for each corner. ``tcp_splice_ss.lib`` holds
the late arcs and ``tcp_splice_ss_early.lib`` the early ones, and likewise for TT and FF. The
chip must read both, the late model for setup and the early one for hold. In OpenSTA this is::

    read_liberty -max tcp_splice_ss.lib
    read_liberty -min tcp_splice_ss_early.lib

Other tools take them as the late and early library of one delay corner. The two differ only
in the clock-to-output arcs, by the block's own spread between its early and late arrival at
each output. With the late model alone, hold at the block's outputs reads up to 40.9 ps (SS) and
20.1 ps (FF) easier than in the block (run route18, ``make check-views`` with each early model
replaced by the late one).

The models are timed with ``sdc/model.sdc``, which has scan off. In functional mode the arcs
refer to a 1 ns clock on ``pll_ref_clk``, since the model carries the PLL's delay inside, and in
bypass to ``test_clk`` at 1 ns. ``core_clk_out`` follows either clock through a combinational
arc. Shift mode is timed from the block's netlist and ``sdc/shift.sdc``.

``make check-views`` times a top of two instances, built from the abstract LEF and both models,
against the flat block. On the views of run route18 it passes at SS and FF (10 passed, 0 failed
at each corner), and every compared port agrees within 1.4 ps. The models read output setup up
to 1.4 ps easier and output hold up to 1.4 ps harder than the block, and input setup and hold
exactly as the block. The lag of ``out_tdata[0]`` behind ``core_clk_out`` reads up to 1.95 ps
longer than in the block (SS, bypass leg), within the check's 2.0 ps tolerance.

Resets
------

The block has two asynchronous, active-low reset inputs, ``core_rst_n`` and ``fabric_rst_n``.
Each asserts at once and is released through a reset synchronizer, two edges of its own clock
after it rises. ``core_rst_n`` also resets the PLL control register and holds the PLL in reset,
so in functional mode it stops the core clock and ``core_clk_out``.

Power-up order
~~~~~~~~~~~~~~

1. Set ``test_mode`` and ``test_pll_bypass`` for the mode while ``core_rst_n`` is low. They must
   not change while it is high.
2. Run ``pll_ref_clk`` and ``fabric_clk`` with ``core_rst_n`` low. The PLL control register is
   clocked by ``fabric_clk`` and needs it to take its reset values (``div`` 10, ``bw`` 3).
3. Release ``core_rst_n``. The PLL leaves reset two fabric cycles later and locks within 1 us
   (100 reference cycles). In functional mode the core domain leaves reset two core clock edges
   after lock. In bypass mode it leaves reset two ``test_clk`` edges after ``core_rst_n`` rises.
4. The pair table is cleared for 256 cycles. ``in_tready`` is high in a phase 0 within 260
   cycles of the first cycle in which ``in_core_reset`` is low, and STATUS shows ``core_ready``.

``fabric_rst_n`` is independent of this order and may be released before or after
``core_rst_n``. The register port takes its first address phase at the third ``fabric_clk``
rising edge after the release.

In functional mode the core-domain outputs (``in_tready``, ``in_core_reset``, ``out_tvalid``,
``out_tlast`` and ``out_core_reset``) are undefined while ``core_rst_n`` is low, because the
core clock does not run. The classifier and deparser must ignore them until ``core_clk_out``
runs. In bypass mode they are defined from the first ``test_clk`` edge in reset.

Each reset may be applied alone at any time. A fabric reset leaves the core, the table, the
counters and the PLL running. A core reset or a PLL relock loses the headers in flight, clears the
table and the counters, and leaves the register port reachable. The tcp_splice interface
description gives the full outcome in "Reset of each domain alone".

Core reset at the ingress and egress ports
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``in_core_reset`` (west) and ``out_core_reset`` (east) are high in every cycle after a core
clock edge at which the core domain was in reset. Let R be the first cycle in which they are
high.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Side
     - Rule
   * - Classifier
     - A beat transferred in cycle R - 1 is not taken, although ``in_tready`` was high, and
       ``in_tready`` is low from cycle R. When the classifier sees ``in_core_reset`` high it must
       discard a header of which it has moved only the first beat, and start again with a first
       beat once ``in_core_reset`` is low. A header whose last beat was transferred in cycle
       R - 1 is lost as well.
   * - Deparser
     - Headers whose first beat was transferred in cycles R - 12 to R - 1 never leave. A two-beat
       header whose first beat came in cycle R - 13 leaves its first beat in cycle R - 1 and never
       its second. ``out_tvalid`` is low from cycle R. When the deparser sees ``out_core_reset``
       high it must discard a header whose first beat arrived without its ``out_tlast`` beat.

For example, a core reset that takes effect after a first beat with ``in_tlast`` low has been
accepted leaves that beat in the pipeline. The classifier must not present the held second beat
after the reset, because the engine would take it in phase 0 as a new header.

Latency and throughput
----------------------

A header's first beat is taken only in phase 0 of a free-running two-cycle slot and its second
beat in the following phase 1. The first egress beat is on ``out_*`` in cycle 12, counted from
the cycle in which the first ingress beat was transferred, and the second beat in cycle 13. This
holds for every header, including headers passed unchanged with an error flag, and it is the
same in functional and bypass modes.

.. list-table:: Results of the testbench in the sign-off of run route18
   :header-rows: 1
   :widths: 40 20 40

   * - Figure
     - Specification
     - Run route18 (testbench run ``workload``)
   * - Latency, first ingress beat to first egress beat
     - at most 14 cycles
     - 12 cycles
   * - Latency spread over all headers
     - 0
     - 0 cycles
   * - Throughput
     - 500 Mpps
     - 500 Mpps at 1.0 GHz (one header per slot)

The deparser may rely on these rules:

* ``out_tvalid`` is high only on the two beats of a header, in cycles 12 and 13 after its first
  ingress beat. There is no ready signal, so it must take every beat.
* Two headers' first beats are at least two cycles apart, and a second beat always follows its
  first beat in the next cycle.
* ``out_tkeep`` equals the ingress ``in_tkeep`` of the same beat, and ``out_tuser`` carries the
  ingress sideband with four status bits on both beats.
* ``out_tdata``, ``out_tkeep`` and ``out_tuser`` are meaningful only while ``out_tvalid`` is
  high and are not reset.
* A header that broke the ingress rules leaves unchanged with status bit 14 at the same
  latency. Only beats dropped while a ``tlast`` beat is owed never leave.

The classifier sees at most one held slot per install or read-back, so at full load it loses one
slot per software command. The full ingress rules are in the tcp_splice interface description,
"Slots and ingress" and "Interface violations".

PLL
---

The PLL runs at 100 MHz x ``div`` from ``pll_ref_clk``. Software controls it through the
PLL_CTRL register of the register port, which is reset by ``core_rst_n`` and not by
``fabric_rst_n``.

.. list-table:: PLL_CTRL
   :header-rows: 1
   :widths: 12 18 12 58

   * - Bits
     - Field
     - Reset
     - Meaning
   * - 0
     - ``pll_reset``
     - 0
     - Holds the PLL in reset when 1.
   * - 13:8
     - ``div``
     - 10
     - Output frequency 100 MHz x ``div``.
   * - 18:16
     - ``bw``
     - 3
     - PLL bandwidth.

``div`` and ``bw`` change only while the PLL is held in reset. A write changes them only when
``pll_reset`` was 1 before the write and is written as 1. Otherwise they keep their values, and
STATUS bit 4 (``pll_write_ignored``) is set if the write tried to change them. The PLL's reset
pin is also high while ``core_rst_n`` is low, for two fabric cycles after it rises, and in scan
test mode. The sequence that reprograms the PLL is:

1. Write PLL_CTRL with ``pll_reset`` = 1 and the current ``div`` and ``bw``.
2. Write PLL_CTRL with ``pll_reset`` = 1 and the new ``div`` and ``bw``.
3. Write PLL_CTRL with ``pll_reset`` = 0 and the new ``div`` and ``bw``.
4. Poll STATUS until ``pll_locked`` (bit 1) and then ``core_ready`` (bit 0) read 1.

The PLL locks within 1 us after its reset pin falls. Lock is asynchronous, and it is
synchronized into both clock domains. In functional mode the core clock and ``core_clk_out``
stop at step 1, and the core domain stays in reset until the PLL has locked again, so the table
is cleared and the counters restart from 0. A loss of lock in functional mode resets the core
domain at once in the same way. In bypass mode the core runs on ``test_clk`` and a relock does
not touch it.

In functional mode the PLL stops its output as soon as its reset pin rises (``pll_reset``
written as 1 or ``core_rst_n`` low), so the last ``core_clk_out`` pulse before a stop can be
shorter than half a period. The classifier and deparser must not rely on that pulse, and they
treat the stop like the core reset that follows it.

While ``core_ready`` is 0, the register port never waits on the core:

.. list-table:: Register port while the core is not ready
   :header-rows: 1
   :widths: 50 50

   * - Access
     - Response
   * - CMD write
     - ERROR after its one wait state
   * - CNTi_LO read
     - ERROR, no wait state, and a read already waiting ends with ERROR at once
   * - ID, STATUS, PLL_CTRL, STAGE, READBACK, CNTi_HI
     - OKAY, as always

An ERROR response takes the usual two AHB cycles and changes no register. The chip's software
must therefore treat ERROR on CMD and CNTi_LO as "core not ready" and retry after
``core_ready`` reads 1.

Test
----

Every flip-flop is a scan flip-flop except the first stages of the synchronizers and the reset
synchronizers, 13 flops in all, which are bypassed in test mode. The chains link each flop's QN
output to the next flop's SI, and each chain stays in one clock domain, so no lockup latch is
needed. The lengths below are traced from scan input to scan output through the final netlist of
run route18 with the parser of the scan shift check (``make scan-sim``), and the shift
simulation of that netlist passed (20 passed, 0 failed).

.. list-table:: Scan chains, run route18
   :header-rows: 1
   :widths: 28 18 18 36

   * - Chains
     - Clock
     - Flops each
     - ``scan_out`` against the bit shifted in
   * - 0, 4, 8, 12
     - ``test_clk``
     - 844
     - true
   * - 1 to 3, 5 to 7, 9 to 11, 13 to 15
     - ``test_clk``
     - 845
     - inverted
   * - 16
     - ``fabric_clk``
     - 685
     - inverted

That makes 14,201 scan flops, 13,516 in the core domain and 685 in the fabric domain. The test
pins are ``test_mode``, ``test_pll_bypass``, ``scan_en``, ``test_clk`` and ``scan_in[16:0]``
and ``scan_out[16:0]``, all on the south edge, with ``fabric_clk`` on the north edge for
chain 16.

The shift sequence is:

1. With ``core_rst_n`` low, set ``test_mode`` to 1. The PLL is held in reset, the clock mux
   selects ``test_clk``, and the reset synchronizers pass their inputs straight through.
2. Set ``scan_en`` to 1 and hold ``core_rst_n`` and ``fabric_rst_n`` high, as in the shift
   simulation.
3. Shift the 16 core chains on ``test_clk`` and chain 16 on ``fabric_clk``, each at 100 MHz, for
   845 and 685 clocks to fill the chains. The two clocks are asynchronous to each other in
   shift, and no chain crosses between them.

Only shift is constrained and signed off (``shift`` mode, 10 ns on both clocks, 2 ns tester
budgets on every port). No capture mode is constrained, and no test patterns have been
generated. Clock gates take ``scan_en`` on their test enable, so every gated register shifts.

In bypass mode (``test_mode`` 0, ``test_pll_bypass`` 1, ``scan_en`` 0) the core runs from
``test_clk`` at 1 GHz, and ``core_clk_out`` carries that clock. The core domain is then reset by
``core_rst_n`` alone, because PLL lock is ignored, and the PLL and its register stay reachable.
Bypass is signed off with the functional limits. In the sign-off of run route18 its worst setup
at SS equals that of functional mode (-50.2 ps), its worst hold is that of functional mode at
every corner (-10.0 ps at FF), and the testbench run ``bypass`` passed.

Supplies
--------

The block has three supply nets. VDD and VSS feed the core through a grid of M1 and M2 rails,
M5 and M6 straps and an M7, M8 and M9 mesh. VDDPLL feeds only the PLL and is kept off the core
grid, and VSS is shared with the PLL.

Bumps
~~~~~

VDD and VSS come from bumps on a 50 um pitch per rail over the whole die, in alternate rows
25 um apart, each bump centred on an M9 strap of its own rail. The sign-off feeds each bump at
three points along that strap, 6 um apart under its 16 um pad, and leaves out points that fall
beyond the core edge. Coordinates are bump centres from the block's lower left corner.

.. list-table:: Supply bumps
   :header-rows: 1
   :widths: 12 14 36 38

   * - Net
     - Bumps
     - x (um)
     - y (um)
   * - VDD
     - 28
     - 6.16, 56.16, 106.16, 156.16, 206.16, 256.16, 306.16
     - 29.5, 79.5, 129.5, 179.5
   * - VSS
     - 34
     - 9.36, 59.36, 109.36, 159.36, 209.36, 259.36, 309.36
     - 4.5, 54.5, 104.5, 154.5, 204.5, except (159.36, 4.5)
   * - VDDPLL
     - 1
     - over the PLL (centre 142.152)
     - over the PLL (centre 9.160)

The VSS bump of the south row at x 159.36 um is left out because the VDDPLL bump stands about
18 um west of it, over the PLL. The PLL occupies x 133.152 to 151.152 um and y 2.160 to
16.160 um, and the block's VDDPLL pins are three M9 straps right above it, which the one bump
must cover. The block gives no exact position or pad size for this bump. VDDPLL has no other
connection in the block.

Power
~~~~~

Power was measured only by the sign-off, at TT, in functional mode, with the activity of the
testbench run ``workload`` (5,727.3 ns of simulated time). The
bypass and shift modes, idle and reset were not measured.

.. list-table:: Power at TT, functional mode, workload, run route18 sign-off
   :header-rows: 1
   :widths: 50 50

   * - Group
     - Power (mW)
   * - macros (24 SRAMs and the PLL)
     - 105.6
   * - clock tree
     - 10.6
   * - sequential cells
     - 8.8
   * - combinational cells
     - 7.7
   * - total
     - 132.7

The macro figure rests on the SRAMs' typical Liberty and the analysis powers of the
specification (2.0 mW per 256x128 SRAM, 0.6 mW per 256x32 SRAM and 1.5 mW for the PLL), and the
activity comes from a simulation without cell delays, so glitch power is left out. Both figures
are estimates. The groups are the sign-off's own. The plan's estimate was about 110 mW.

Static drop
~~~~~~~~~~~

.. list-table:: Static IR drop, run route18 sign-off, ideal sources at the bumps
   :header-rows: 1
   :widths: 16 20 24 40

   * - Net
     - Limit
     - Drop
     - Where
   * - VDD
     - 2.5%
     - 2.10%, 14.7 mV
     - (66.4, 2.4) um, south edge west of the PLL
   * - VSS
     - 2.5%
     - 2.01%, 14.1 mV
     - (142.2, 7.6) um, the PLL's VSS pin
   * - VDDPLL
     - 2%
     - 0.02%, 0.155 mV
     - at the PLL

The project's own VDDPLL check (``make check-vddpll-drop``), with a single contact point under
the bump, gives 0.049% (0.343 mV) on the same database. The sign-off takes the bumps as ideal
sources, so any drop in the package, the bumps and the chip's own distribution adds to these
figures. The block is judged against the whole of the specification's limit, so the chip team
must set how the limit is shared between the levels.

Keep-outs
~~~~~~~~~

The PLL abuts the south edge west of centre. The block keeps these areas, and the chip must
respect them where they reach the block's edge:

* No cell, fill or tap cell lies within 5 um of the PLL outline. The PLL's bottom edge is
  2.16 um above the block's south edge, so this keep-out reaches 2.84 um beyond the block, over
  x 128.152 to 156.152 um. The chip must leave that strip south of the block free of cells.
* No signal wire runs over the PLL below M8. The block obstructs M1 to M7 over the PLL and its
  halo, and the chip must not route signals over it either.
* No VDD shape lies over the PLL or its halo. The chip must not bring VDD over that area and
  must feed VDDPLL only from its own bump over the PLL, not from any VDD net.

The tcp_splice layout and scan checks describe how the keep-out, the signal blockage, the VDDPLL
net and the VDD cut-out are checked. On run route18's routed database all five items passed
(``make check-pll-routed``, 5 passed, 0 failed). The sign-off does not judge these items
itself. Its faults check plants a fault in the placed database, on which the project's check
fails as it must, and the routed fault is planted only at a release.

Residual risks
--------------

The block is not signed off. The sign-off of run route18 ended "SIGNOFF OPEN", with 26 checks
passed and four failed with every miss on the pending list (routing, LVS, slack and
electrical). These are the risks that remain, each with its figure.

Timing views and constraints
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Basis
     - Risk and figure
   * - SRAM views
     - The SRAMs have a typical Liberty only (218 ps clock to output, 50 ps setup and hold),
       timed at every corner with a 10% derate. Every timing figure that passes through an SRAM
       is an estimate until slow and fast views exist. In the sign-off of run route18
       (functional mode) the read side holds by 11.9 ps at SS (bank 2 C macro to the read mux
       register) and by 87.9 ps at FF.
   * - Port budgets
     - The interface budgets (500 ps in, 450 ps out, 800 ps on AHB) are the specification's and
       have not been checked against the classifier, the deparser or the chip's clock branches.
       They assume the outside registers are clocked at the block's mean arrival, 381.0 ps
       after ``core_clk_out`` at SS (run route18). The measured insertion from the clock mux,
       503.6 ps at SS, is about 200 ps more than the plan's 250 to 300 ps, and the chip's
       branches must match it.
   * - Block models
     - The early model is the late one with each clock-to-output table moved down by the
       block's spread between early and late arrival at that output, measured at the block's
       own port load. At other loads its tables keep the late load slope and output
       transitions. The views check compares the models with the block at 10 fF only.
   * - PLL model
     - The PLL is a black box timed by the views we wrote from the analog team's sheet: a
       reference-to-output delay of 60 to 95 ps at SS, 12 ps period jitter inside the 30 ps
       setup uncertainty, asynchronous lock bounded by one core period, 1 us lock time and
       1.5 mW. No silicon or circuit figure stands behind them. A change of ``bw`` while the
       PLL runs cannot be seen by the testbench and is not checked.

Misses on the pending list
~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Check
     - Run route18 sign-off
   * - slack
     - Setup -50.2 ps at SS in functional and bypass mode, 50 of 31,013 endpoints, -575.0 ps in
       all, the worst from ``u_pair_table.u_read_mux.record[182]`` to
       ``u_state_update.record_b_q[57]``. The net of that record bit is one of those shorted
       on M6 beside bank 0's C macro (see routing), so its extraction is in doubt. Hold in
       every mode is -11.0 ps at SS (3 endpoints, the worst a scan input of the delay line),
       -7.7 ps at TT (7 endpoints) and -10.0 ps at FF (26 endpoints, the worst between two
       delay line stages).
   * - electrical
     - 116 slew misses at SS in every mode, the worst 0.379 ns at ``scan_delay32457/A`` against
       0.32 ns, and 6 at TT and 4 at FF.
   * - routing
     - 8 of 12 items fail on 28 markers. 27 lie in one window of about 2 x 11 um at the pin
       edge of bank 0's C macro: 17 M6 shorts between pair table record, read mux, scan hop and
       other signal nets, one of them a clock leaf net of the delay line, and 10 spacing,
       end-of-line and cut spacing markers on M4, M5 and V5. The 28th is an M4 spacing marker
       at bank 3's B macro.
   * - lvs
     - 1 of 7 items fails: the 17 M6 shorts join 11 groups of nets. No net is open.
   * - check-clock-tree
     - The project's own check on run route18's clock tree database: insertion 563.7 ps at SS
       against 300, and port registers up to 58.9 ps from the mean against 30
       (``u_register_port.readback[182]`` on the fabric clock, 31.1 ps on the core clock).
       The least SRAM lead passes with 52.6 ps at FF against 45 (bank 5's A macro).

Two more limits of the sign-off itself apply. DRC found no marker in the 143 of 714 windows it
checked, so the rest of the die was not checked. LVS traces metal and vias to the cells' pins,
because the kit has no LVS deck, and extracts no devices.

Open rows of the design review
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Row
     - Open point and figure
   * - DR-1
     - Routing congestion in the middle band. Run route18's global route left an overflow of
       37, and 0 after the incremental routes of the repairs (flow log). Detailed routing left
       the 28 markers above, with 17 M6 shorts beside bank 0's C macro. It is open until a
       build is clean.
   * - DR-9
     - SRAM clock lead and hold. In the sign-off of run route18 (functional mode) every SRAM
       input holds by 49.3 ps or more at both corners (the least at FF, bank 1's A macro), and
       the read side holds by 11.9 ps at SS, as above. The project's own clock tree check finds
       a least SRAM lead of 52.6 ps at FF against 45.
   * - DR-10
     - Size. Synthesis of run route18 gives 60,828 cells (the sign-off counts 60,803) against
       about 48,000 in the requirements.

The tcp_splice design review gives each row in full.

Renewing the figures
--------------------

The clock arrivals and interface slacks of these notes come from one script on a routed run
folder, one mode and corner per session::

    make port-clock-report FLOW_DIR=build/r18b CHECKS_DIR=build/checks/renew18

The comparison of the timing models with the block comes from ``make views`` and then
``make check-views`` on the same run folder. The scan chain lengths come from the scan shift
check on the run's final netlist (``make scan-sim SCAN_NETLIST=build/r18b/6_final.v``), and the
latency, throughput, power, drop and pending figures from the run's sign-off and its record.
The PLL keep-out items and the VDDPLL drop of run route18 come from ``make check-pll-routed``
and ``make check-vddpll-drop`` on its routed database. When the final run is made, every table
that names run route18 is to be renewed from it.
