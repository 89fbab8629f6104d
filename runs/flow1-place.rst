Run flow1: first placement of the trial netlist
===============================================

The first pass through placement, with ``STAT_COUNTERS`` = 16 and before the complement
registers. Placement ran without electrical repair.

.. code-block:: text

   synth_area.txt    73713 3.48E+04 cells
   FLW-0041          die 337.392 x 210.870 um, 765 rows
   IFP-0104          Effective utilization: 0.530
   3_place.txt       utilization_pct 54.3
   3_place.txt       wns_ss_ps -210.4
   3_place.txt       tns_ss_ps -74410.7
   check_floorplan   band_density 53.3% (4676 um2 of cells in 8771 um2 free)

The worst path runs from ``u_rewrite_adders.sack_new[100]`` to
``u_checksum_patcher.partial[14]``. Its launching flop (an SDFHx1) drives 43.5 fF unbuffered,
with 557 ps of slew and 232 ps from clock to output, and the following INVx1 takes another
203 ps. The logic behind it is about 15 levels of the carry-save tree. So most of the miss was
the missing repair step, and the flow now runs ``repair_design`` and a bounded
``repair_timing`` before detailed placement.

The cell count was 54% above the plan. Each kit flip-flop has only an inverted output, and
yosys put an inverter behind every flop whose output went straight to another flop or a macro
pin (5,311 in the delay line alone). The delay line, the bank registers and the egress register
now hold complements, and ``STAT_COUNTERS`` went to 8 (run flow2).

The middle band was 53% full against the third planned in the design review (DR-1). Global
routing was not run, so its congestion is not known from this run.
