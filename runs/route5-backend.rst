Run route5: SRAM pins on their tracks, detailed route, GDS and the first whole sign-off
=====================================================================================

``make signoff THREADS=8`` of commit d35005d, which moves each SRAM tier onto the M4 tracks,
with the finish stage of commits 20ae073 and 7171796 (the make run read those scripts when it
reached the stage). Every stage from the macro placement on ran anew. The detailed route with
the flow's cap of 30 iterations was stopped after its first iteration (58 minutes, 40,195
violations, 36 GB), because the remaining iterations could not end within the working day.
Run route5b is ``make signoff THREADS=8 DRT_END_ITER=0`` on the same databases: the same
first iteration only, then fill, GDS and the sign-off run of all three modes.

The failure of run route4
-------------------------

In run route4 the router could not reach 43 SRAM pins of the first channel from the west
(DRT-0255). A reduced copy of that run's global route (the nets of the A and B macros of banks
0, 1, 4 and 5, and the cells on them; 1,432 instances) showed the same 45 failures in a minute
on 8 threads, so it served as the test bench:

.. list-table::
   :header-rows: 1

   * - Trial on the reduced copy
     - DRT-0255
     - DRT-0419 (no track through a pin's centre)
   * - as placed in run route4
     - 45, all on banks 0 and 4
     - over 1,000 (the message limit)
   * - banks 0 and 4 moved 12 nm west
     - 23, all on the B macros
     - over 1,000
   * - the four banks moved onto the M4 tracks in y
     - 0
     - 8

The SRAM LEF puts every signal pin on M4 as a 24 nm square at the pin edge, inside the macro's
own M4 obstruction, on a 48 nm pattern that lies on the M4 tracks only when the macro's lower
edge is a whole number of tracks from the track origin (or, flipped, half a track off). The
row-snapped tiers left every pin 24 or 36 nm off its track. The router then reaches a pin only
through off-track shapes; that worked in most channels, and failed where an M5 track runs over
the pin (the A edge of banks 0 and 4) or where a worker boundary cuts the pin (the B edge at
x 67.824 um, 6 nm inside the boundary at 67.830 um). The macro placement now moves the north
tier 36 nm down and the south tier 24 nm up (FLW-0059), which puts every SRAM pin on a track.
In run route5 the detailed router reported no DRT-0255.

Stage figures
-------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Cells
     - Area (um²)
     - WNS / TNS SS (ps)
     - Hold FF (ps)
     - Other
   * - placement (``3_place.txt``)
     - 77,318
     - 10,476.1
     - -25.0 / -27.9
     -
     - utilization 54.4%
   * - clock tree (``4_cts.txt``)
     - 92,257
     - 11,984.9
     - -7.1 / -9.5
     - -56.2
     - 11,415 hold buffers; insertion from the mux 478.6 ps SS, spread 95.2 ps SS and 74.3 ps
       FF; port registers 37.6 ps from the mean; SRAM lead at FF +28.9 to +95.1 ps, 6 of 24
       under 45 ps
   * - global route (``5_1_grt.txt``), no repair
     - 92,257
     - 11,984.9
     - -215.1 / -49,480.5
     - -83.7
     - overflow 639 (599 horizontal and 9 vertical gcells among the markers)
   * - detailed route, first iteration
     -
     -
     -
     -
     - 40,195 violations (run route5)

The placement differs from that of run flow4 only by the macros' few nanometres, yet its WNS
moved from +21.0 to -25.0 ps and the tree's from -1.6 to -7.1 ps: global placement does not
repeat across a change of its inputs, however small.

Global route
------------

.. image:: route5-congestion.png

Overflowing gcells of run route5's global route (white crosses). As in run route4 they lie over
the north C-macro group, the channel west of it and bank 2, and the congestion report names the
nets: mostly ``u_pair_table.bank_record`` bits, the 288-bit output of the banks' read mux, and
the rewrite buses (``ack_old``, ``sack_new``). Over an SRAM only M6 runs horizontally, since the
macros block M1 to M4.

Detailed route
--------------

Pin access, track assignment and the first iteration took 45 minutes in run route5b (the same
iteration took 58 in run route5, which ran on), at a peak of about 36 GB. No DRT-0255 was
reported. The first iteration left 40,195 violations by the router's count and 36,007 markers
in its report: ``Lef58EolKeepOut`` 10,000 (the report's cap), ``Recheck`` 9,571, ``Short``
7,737, metal spacing 4,429, end-of-line spacing 3,114, cut spacing 892 and cut shorts 264. They
lie where the global route overflowed. ``check_antennas`` found no violating net (the kit
states no antenna rules).

Finish
------

The finish stage placed filler of all three threshold flavours, wrote the database, netlist,
DEF and GDS, and timed the design on parasitics extracted by OpenROAD
(``6_final.txt``): WNS +71.6 ps and TNS 0 at SS, hold -64.1 ps at FF. The first sign-off of
run route5b stopped in the logic checks, because Yosys refused the final netlist: the clock
tree stage names its delay buffers and their nets from separate counters with the one prefix
``clock_delay``, and 7 nets had the name of an instance. The finish stage now gives such a net
the suffix ``_net``; it ran again and the sign-off was started anew.

DR-9, hold at the SRAM inputs (``6_final_sram_hold.txt``, both corners, OpenROAD extraction):
the worst input of every one of the 24 SRAMs holds with +29.4 ps (bank 3 A, ``wd_in[14]``) to
+63.6 ps (bank 4 C). The sign-off's hold misses do not end on SRAM pins. The SRAM clock lead
itself is under 45 ps for 6 SRAMs at the tree stage (+28.9 ps least) and for the A macro of
bank 4 in the routed database (+26.4 ps by ``make check-clock-tree``).

Own checks on the routed database
---------------------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``make check-pll-routed``
     - 5 passed: no instance in the 5 um keep-out, no signal shape below M8 over the PLL but 13
       on its own pins, VDDPLL on one instance pin and 3 bump pins, no VDD over the PLL and its
       halo
   * - ``make check-vddpll-drop``
     - passed: 0.343 mV, 0.049% at 2.14 mA
   * - ``make check-slvt-routed``
     - passed: 3.82% of cells (3,059 of 80,046)
   * - ``make check-clock-tree CLOCK_TREE_ODB=build/flow/6_final.odb``
     - 2 passed, 3 failed: insertion 512.6 ps from the mux at SS (at most 300), port registers
       61.1 ps from the mean (at most 30), least SRAM lead 26.4 ps at FF (at least 45). The
       script estimates clock wires with the platform's resistance, not the routed wires.
   * - ``make scan-sim SCAN_NETLIST=build/flow/6_final.v``
     - 17 of 17 chains shift from ``scan_in`` to ``scan_out``, 14,195 of 14,195 scan flops on
       chains

Sign-off
--------

``signoff run signoff/tcp_splice.toml`` on run route5b's final database took 129 minutes:
``SIGNOFF FAIL``, 18 checks passed; failed: rtl, structure, crossings, routing, ir, drc, lvs,
slack, clocks, electrical, record; not applicable: frozen, antenna, rebuilt, levels, faults.

.. list-table::
   :header-rows: 1

   * - Check
     - Result in run route5b
   * - lock, design, bench, coverage, mutants, gatesim, size, equiv
     - passed; gate-level simulation passed on the final netlist (18 of 18 items)
   * - placement, macros, grid, power, corners, parasitics, sdc, constrained, exceptions, goals
     - passed; power 131.84 mW
   * - structure, crossings
     - failed: the configuration listed no crossing and not the unread ``ahb_htrans[0]``. With
       the entries of commit 994f5a7, ``signoff run --only crossings,structure`` on the same
       netlist passed 11 of 11 and 7 of 7 items (run cx).
   * - rtl
     - 1 of 632 outputs and 450 of 14,704 registers differ by name pairing: synthesis merged
       ``in_core_reset_q`` into its equal ``out_core_reset_q``, and the netlist numbers the
       option locator's array ``ahead_b_exit_reg`` from 0 where the RTL declares it from 4.
       Whether any difference is real was not checked.
   * - slack
     - setup -290.6 ps at SS (700 of 31,001 endpoints, 76.26 ns in all, worst
       ``u_state_update.header6_seq_q[12]`` to ``record_b_q[33]``); hold -101.6 ps at FF in
       func (3,134 endpoints, worst into a scan input SI) and -115.6 ps at SS in shift
   * - clocks
     - clock slew 375.7 ps at TT on 139 of 14,208 clock pins (at most 60)
   * - electrical
     - 1,355 slew misses at SS, worst 1.136 ns; one load of 46.23 fF against 46.08
   * - ir
     - static drop 3.55% on VSS (at x 171.0, y 2.7 um, east of the PLL on the south edge, where
       the nearest VSS bumps stand at y 48.5 um) and 2.80% on VDD, against 2.5%
   * - drc, lvs, routing
     - 17 deck rules broken (M4.AUX.3 755, M4.S.1 666, M4.S.2 399 markers, on 143 of 714
       windows), 2,340 shorts and no open, 38 of 42 routing rule items failed
   * - record
     - no row in ``runs/signoff.csv`` yet

Every failure stands in ``signoff/pending`` with its figure. Run route5c repeated the sign-off
with ``--record`` on the committed configuration (``make signoff THREADS=8 DRT_END_ITER=0
SIGNOFF_ARGS=--record``). It was stopped after 58 minutes, before its rtl, drc, lvs, routing,
timing and drop checks had ended, so that the work could land; it wrote no ``runs/signoff.csv``. Its
structure and crossings items passed (11 of 11 crossings), as in run cx.

What this leaves open
---------------------

* DR-1: overflow 639 over the north C-macro group; detailed routing needs the global route
  clean, or near it, before its 30 iterations can end in a working day. Candidates from the
  report: keep the read mux output ``bank_record`` out of the channels next to the C macros
  (soft blockages or a region), and more horizontal room over the C group.
* Setup after routing (-290.6 ps) and hold, mostly on scan inputs (-101.6 ps at FF), with no
  repair after the clock tree: an ECO stage on the routed database is not written yet.
* Static drop on the south edge east of the PLL: the bump pattern leaves it 48 um from a VSS
  bump.
* The rtl check's pairing: equal registers merged by synthesis and arrays numbered from 0.
* DR-9: SRAM leads under 45 ps for 6 SRAMs, although hold at every SRAM input is met.
* Port registers 37.6 ps from the mean clock arrival (at most 30).
