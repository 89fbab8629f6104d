Run ctstrials: clock distribution on route9's placement
=======================================================

These trials redesigned the core clock's distribution in the clock tree stage
(``flow/scripts/cts.tcl``). Each one ran the stage alone with four threads on a copy of run
route9's ``3_place.odb``, by ``openroad`` with the make-exported environment and the Liberty
lists of the stage's make rule (``CTS_SS_LIBS``, ``CTS_FF_LIBS``), not by ``make cts``. No
global or detailed routing was run. Figures at SS and FF are the
stage's own (``4_cts_clock.txt``, ``4_cts.txt``, clock wires on M5), and for the last trials
also those of ``make check-clock-tree`` on the platform's wire values.

How route9's tree was made up
-----------------------------

The builder put the 102 clock gates and the 24 SRAMs on one tree and the 1,006 ungated
registers on a second::

    [INFO CTS-0011]  Clock net "core_clk" for macros has 126 sinks.
    [INFO CTS-0011]  Clock net "core_clk_regs" for registers has 1006 sinks.

Traced on route9's ``4_1_tree.odb`` at SS (M5), the mux output is at 120.6 ps. The gates'
clock pins are reached 374 to 492 ps after it, through seven or eight tree buffers and the
stage's delay buffers, and each gate then drives a tree of its own, two to four levels deep,
which puts its registers 89 to 182 ps after the gate (gates of more than 50 registers). The
pair table's write data gate (``u_pair_table.u_data_gate.u_icg``) drives 288 registers over
174 x 65 um and the ingress gate 588 over 100 um of the west edge. To match all that, the
builder delayed the ungated registers with 14 buffers (``delaybuf_123`` to ``delaybuf_136``,
about 290 ps) at the root of their tree, and the stage's own correction added 46 more ahead of
early gates. Insertion came to 546.2 ps at SS.

The new tree
------------

Every gate is cloned into copies that each drive at most 16 of its registers within 25 um
(half perimeter), from their centre, with the same clock, enable and test enable, and upsized
to ICGx4. The ungated registers get a BUFx12f for each such group. The stage then builds the
core clock's tree itself: a BUFx16f beside the mux, a second at the centre of the sinks, two
levels that halve the sinks and three that quarter them, to at most 16 sinks a leaf net. Every
register sees the same number of buffers. The SRAMs get a branch of their own from the first
trunk buffer, three levels deep, with one or two SRAMs on each leaf. The builder now builds only
the fabric clock (``clock_tree_synthesis -clk_nets fabric_clk``). In the corrections that
follow, only port register gates, ungated port registers and SRAM pins move up the tree, never
onto the trunk::

    [INFO FLW-0095] clock gates: 102 gates, 1391 clones added for groups of at most 16 sinks within 25.0 um
    [INFO FLW-0096] 1006 ungated registers on 146 leaf buffers
    [INFO FLW-0097] clock tree: 1639 sinks, 5 levels and 364 branch buffers below the trunk
    [INFO FLW-0094] long clock leaves, after the build, pass 0: 0 nets over 60 ps, 0 split with 0 buffers
    [INFO FLW-0086] gated branches, round 0: mean 447.5 ps at ss, 0 delay buffers added

The last line is trial ctsK. No leaf net needed splitting and no gate needed delay, so the tree
comes out balanced by construction.

Trials
------

Figures are from the stage's reports after its repair. Pre-correction means are absolute (the
mux output is at about 104 ps at SS).

.. list-table::
   :header-rows: 1

   * - Trial
     - Tree
     - Insertion SS / FF (ps)
     - Spread SS (ps)
     - Port registers (ps)
     - SRAM lead FF (ps)
     - WNS SS / TNS SS / hold FF (ps)
   * - route9
     - builder, gates and SRAMs on one tree
     - 546.2 / 337.1
     - 83.3
     - 20.6
     - 55.5
     - -3.1 / -4.2 / -40.4
   * - ctsA
     - builder, gates cloned to 64 sinks in 40 um, leaves 20 in 40 um
     - 520.6 / 317.9
     - 122.8
     - 36.2
     - 15.8
     - -8.8 / -51.1 / -15.8
   * - ctsB
     - builder, gates cloned to 32 in 30 um, gate clusters of 16 in 60 um
     - 501.4 / 307.5
     - 159.3
     - 82.9
     - -8.1
     - -42.2 / -1,722.0 / -8.3
   * - ctsC to ctsE
     - own halving tree, 6 to 11 levels; stopped before the end
     - mean 488 to 498 at SS before the corrections
     -
     -
     -
     -
   * - ctsF
     - own tree, two halving and three quartering levels, SRAM branch from the centre
     - 578.8 / 382.8 (mean 436.9 before the corrections)
     - 91.3
     - 43.6
     - -334.8
     - -145.1 / -12,407.5 / -298.7
   * - ctsG
     - as ctsF, SRAM branch two levels from the first trunk buffer
     - 560.3 / 373.3 (mean 447.5 before)
     - 67.9
     - 20.1
     - -241.7
     - -73.5 / -2,034.8 / -171.2
   * - ctsH
     - as ctsF, third trunk buffer, SRAM branch three levels from the trunk's middle, nothing
       moved onto the trunk
     - 354.8 / 224.3
     - 67.9
     - 20.1
     - 43.2
     - -2.0 / -3.7 / -8.6
   * - ctsK (committed)
     - as ctsF, SRAM branch three levels from the first trunk buffer, nothing moved onto the
       trunk
     - 345.7 / 220.5
     - 67.9
     - 20.1
     - 43.0
     - -7.8 / -95.5 / -8.6
   * - ctsL
     - as ctsK, SRAMs moved up while their lead is under 60 ps
     - 534.7 / 381.7
     - 67.9
     - 20.1
     - -326.4
     - -150.9 / -7,286.2 / -338.5
   * - ctsM
     - as ctsK, BUFx24 on the SRAM branch
     - 567.6 / 410.0
     - 67.9
     - 20.1
     - -338.2
     - -76.3 / -5,996.7 / -370.6

Trial ctsI (as ctsH with BUFx24 on the trunk and the first two levels) was stopped after its
build, at a mean of 474.9 ps at SS against ctsH's 457.5.

Tree stage against route9, with ``make check-clock-tree`` (platform wire values) and our own
measurement on ``4_cts.odb``:

.. list-table::
   :header-rows: 1

   * - Figure
     - route9
     - ctsK
   * - insertion from the mux at SS, mean (ps, at most 300)
     - 588.7
     - 404.3
   * - register spread at SS (ps)
     - 124.4
     - 83.2
   * - port registers from the mean (ps, at most 30)
     - 44.5
     - 25.7
   * - least SRAM lead at FF (ps, at least 45)
     - 45.6
     - 38.1
   * - clock pins over 60 ps (slew at SS or FF), worst pin
     - 29, 201.4 ps (an SRAM)
     - 11, 76.3 ps (an SRAM)
   * - ``header6_seq_q`` to ``data_b_n_q``, capture minus launch arrival at SS (ps)
     - +28.7
     - -3.7
   * - clock gates
     - 102
     - 1,493
   * - hold buffers of the stage's repair
     - 185
     - 2,268
   * - cells after the stage
     - 89,935
     - 82,245
   * - standard-cell area after the stage (um²)
     - 12,029.5
     - 11,305.5

The first four rows are ``make check-clock-tree``, run here on route9's ``4_cts.odb`` as well.
On ctsK it gave::

    INFO  insertion_ss       registers 13518 mean 404.3 min 371.6 max 454.9 spread 83.2 ps, mux output at 104.0 ps
    FAIL  insertion_ss       mean 404.3 ps from the mux, at most 300
    PASS  port_registers     1555 registers, worst 25.7 ps from the mean, at most 30: u_header_merge.out_tlast$_SDFF_PN0_ (core_clk, ss)
    FAIL  sram_lead_ff       24 SRAMs, least lead 38.1 ps (u_pair_table.g_bank\[2\].u_bank.u_a.u_macro), at least 45
    INFO  sram_input_hold    worst slack 0.5 ps over both corners
    clock tree: 3 passed, 2 failed

On route9 the same check failed insertion and port registers, and passed the SRAM lead.
The slew and pair rows are our own measurement, a scratch script that loads the database,
estimates with the platform's clock wire values and reads each clock pin's slew and the mean
arrival of each register group. It is not part of the repository.

What we learned
---------------

The builder cannot be told to keep gated branches shallow. Cloning the gates ahead of it
(ctsA, ctsB) cut insertion by 26 and 45 ps only, while skew, the port registers and the SRAM
lead got worse.

With our own tree, the stage's corrections were the hazard. They were written for the builder's
tree, where moving a late gate up a level is a small step. On ours they moved up to 364 gates a
round (ctsC) and SRAM pins round after round. In ctsF and ctsG the mux output then arrived
103 ps later at SS and the registers' insertion rose by 246 and 217 ps, which fits SRAM pins
moved onto the trunk and the mux output (not traced further). Only port register gates, ungated
port registers and SRAMs move now, and never onto the trunk. Forcing every branch to the depth
of the widest group (the first start of ctsD) gave 11 levels and 3,709 buffers, and groups of
32 registers per gate
(ctsE) left 164 leaf nets over 60 ps on the platform's wire values. Quartering below the second
level took two levels off and made the tree balanced before any correction.

A third trunk buffer (ctsH) and BUFx24 on the upper levels (ctsI) each added delay. Hanging the
SRAMs three levels below the first trunk buffer gave all of them at least 50 ps of lead before
the repair (no SRAM pin moved in ctsK), but the stage ended with 43.0 ps and the check, on the
platform's wire values, with 38.1 ps. Asking for 60 ps in the corrections (ctsL) did not settle:
SRAM pins kept moving for all six rounds (22 moves), and after the repair the registers arrived
189 ps later at SS and the SRAMs 326 ps after them at FF. BUFx24 on the SRAM branch (ctsM)
made SRAM pins move too, with the same outcome. What slows the registers once SRAM pins move
within their own branch was not traced, so the committed script keeps ctsK's 50 ps.

What was not checked
--------------------

* Insertion is still over the plan's 300 ps at SS (see the table). Traced in ctsG (M5, SS,
  same trunk as ctsK), the two trunk buffers from the mux to the centre, about 120 um, took
  119 ps, and each of the first three levels below 33 to 48 ps.
* Clock slew at TT was not measured: the stage loads SS and FF only. Global route and
  extracted parasitics, where route9's leaf slew grew from 34.4 to 126.8 ps, were not run.
* The stage's hold repair inserted 2,268 buffers where route9's inserted 185, for a hold WNS of
  -8.6 ps at FF against -40.4. Why it inserts so many more was not looked into.
* Equivalence was not run. Sign-off's ``equiv`` compares the final netlist with the synthesis
  netlist and proves clock gates as enables, and each clone has the same inputs as its gate,
  but the 1,391 clones have not been through it.
* The stage still reads the SRAM Liberty copies with ``SRAM_CTS_DELAY_NS``, which only the
  builder used. Whether their clock insertion arcs change the stage's SRAM timing was not
  checked, nor was ``flow/flow.mk`` changed.
* The fabric clock's tree was built by the builder as before (765 sinks, 74 dummy loads, path
  depth 3 to 4 in ctsK's log, 765 sinks in route9's too) and was not compared further.
* The committed script is trial ctsK's with comments reworded. Run again on route9's placement
  (folder ctsV), it gave ctsK's figures exactly: 82,245 cells, insertion 345.7 ps at SS and
  220.5 ps at FF, spread 67.9 ps, port registers 20.1 ps, WNS -7.8 ps, TNS -95.5 ps, hold
  -8.6 ps, least SRAM lead 43.0 ps at the stage.
* The clones are placed at their groups' centres and legalised only by the stage's final
  ``detailed_placement``. Placement density and routability around them were not looked at.

Global route of the new tree
----------------------------

The shift-mode hold repair and the global route stage were then run on ctsV's tree (folder
ctsV, flow of commit 283cea9). The global route is worse than with the builder's tree:

.. code-block:: text

   [WARNING FLW-0101] global route leaves an overflow of 42
   [INFO FLW-0113] hold repair done, overflow 55 after the incremental route
   [INFO RSZ-0094] Found 583 endpoints with setup violations.
          0* | ... | -353.083 |   -10463.3 |   -60991.5 |    583 | u_pair_table.data_b_n_q\[62\]$_DFF_P_/D
          2* | ... | -300.605 |   -10345.6 |   -55744.0 |    583 | u_ingress_gate.u_icg_5/ENA
       final | ... |  -75.013 |    -1716.9 |    -4585.4 |    195 | u_pair_table.data_b_n_q\[62\]$_DFF_P_/D
   [INFO FLW-0103] repair on the global route done, overflow 96 after the incremental route

.. list-table:: Global route stage (setup at SS, hold at FF, ps)
   :header-rows: 1

   * - Tree
     - WNS
     - TNS
     - Hold
     - Overflow
   * - builder (run route9)
     - -52.9
     - -801.6
     - -108.6
     - 49, 60 after repair
   * - builder (run route10)
     - -31.5
     - -404.1
     - -95.5
     - 43, 98 after repair
   * - own tree, ctsK's script (ctsV)
     - -106.2
     - -10,376.3
     - -84.0
     - 42, 96 after repair

Before the repair the worst endpoints are the pair table's write data and the enable of a
cloned ingress clock gate, so the tree's gains at its own stage did not survive the global
route's parasitics. The cause was not traced. The flow therefore keeps the builder's tree, and
the stage script of commit 64603ad stays in the history for the next attempt.

