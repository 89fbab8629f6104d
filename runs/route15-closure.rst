Run route15: wire capacitance calibrated to the extraction
==========================================================

Run route15 takes run route14's databases up to the clock tree stage (``4_cts.odb``) and runs
the rest of the flow by ``make FLOW_DIR=build/r15 THREADS=8 finish`` with the scripts of commit
9185328. Against run route14 it changes:

* the global route stage times with wire capacitance fitted to the sign-off extraction
  (``rc_calibration.tcl``, below);
* the shift hold stage keeps 80 ps of hold margin at the scan ports' first flops (commit
  3efe899): 13 scan input delay cells against 7;
* the detailed route may run 24 iterations (route14: 15, still converging at the cap).

Estimate against extraction
---------------------------

Route14's worst setup path read +10.0 ps on its global route stage's estimate and -87.0 ps at
sign-off. A sample of 1,704 signal nets (every 40th) was read on both databases in sessions by
hand (``report_net`` at SS; global route database with ``estimate_parasitics
-global_routing``, the final database with the sign-off's SPEF), and each net's detailed route
length was summed by layer from its wires:

.. code-block:: text

   nets by estimated wire capacitance   nets   extracted / estimated (sum)   median
   under 1 fF                           1,095  0.71                          0.64
   1 to 3 fF                              256  1.00                          1.00
   3 to 10 fF                             226  1.05                          1.08
   10 to 30 fF                            117  1.19                          1.20
   over 30 fF                              10  1.12                          1.12

   nets over 10 fF: extracted 2,625.3 fF, estimate 2,231.6 fF,
                    platform values on the detailed route's lengths 2,227.8 fF

The global route's lengths match the detailed route's, so the shortfall is in the capacitance
per micron. A least-squares fit of the extracted wire capacitance on the lengths by layer gives,
in fF/um:

.. code-block:: text

   layer      M2     M3     M4     M5     M6     M7
   platform   0.185  0.154  0.189  0.172  0.176  0.147
   fitted     0.197  0.174  0.238  0.191  0.200  0.208

The fit predicts the nets over 10 fF within 1.3% in sum (median error 8%). On route14's global
route database with the fitted values, the same worst path reads -26.9 ps instead of +10.0 ps;
two x1 stages carry most of what is left (the read mux register's QN at 21.9 fF against 24.4 fF
extracted, an x1 inverter at 9.7 against 11.7 fF). The global route stage now takes the fitted
values for both of its estimates (the placement's at 0.202 fF/um, the fit's mean with vias), and
the resistances stay the platform's (commit ae7520d).

Channel mouth derating, taken back
----------------------------------

Route14's last routing markers lay where the north SRAM channels open into the middle band. The
first start of this run kept a fifth of M4 to M6 free in three windows there (x 100 to 122,
155 to 185 and 195 to 215 um, y 105 to 140 um). Its first global route overflowed 1,409 gcells
against 120, over the repair's bound of 200, so the stage skipped every repair (WNS -528.6 ps on
its estimate). The make was stopped at the detailed route's start and the derating taken out
(commit 9185328).

Global route stage
------------------

From ``reports/5_1_grt.txt`` and ``logs/grt.log``:

.. code-block:: text

   figure (stage report)                 route14             route15
   cells                                 92,446              92,679
   first overflow / after repairs        120 / 0             151 / 0
   on the placement's estimate
     repair_design buffers               1,775 in 783 nets   1,898 in 839 nets
     setup repair                        1,725 endpoints     2,066 endpoints (-362.1 ps at its start)
     hold buffers                        408                 240 (beat_error_q -40.0 ps left)
   on the global route's parasitics
     repair_design buffers               328 in 207 nets     580 in 354 nets
     setup endpoints before / after      157 / -             253 / 3
   WNS / TNS at SS                       -26.7 / -163.3      -32.4 / -43.1 (calibrated estimate)
   hold at FF                            -13.8               -11.0

The stage's hold repair again left ``beat_error_q`` (the ``in_tvalid`` port path) at -40.0 ps
on its estimate, since it keeps 100 ps of setup slack and that D pin has less.

Detailed route
--------------

``make`` at eight threads, peak 37.3 GB by the router's own memory lines. The route starts
with more violations than route14's and converges more slowly; after each iteration:

.. code-block:: text

   iteration   0       1       2       3      4      5      6      7      8      9      10     11    12    13    14    15    16
   route14     57,021  14,257  11,154  2,648  1,752  1,540  1,335  1,202  978    798    484    288   239   145   85    76    (end)
   route15     63,200  16,673  13,212  3,702  2,493  2,250  1,942  1,738  1,509  1,462  1,002  713   411   379   273   192   185

   route15, iterations 17 to 19: 880, 285, 220

After 10 iterations (``reports/5_2_route_drc.rpt-10.rpt``) 964 of the 1,002 markers lay in three
windows where the north tier's channels open into the middle band: 385 in x 185 to 215 um (bank
2's A and B channel), 418 in x 155 to 185 um (the C channel) and 161 in x 100 to 122 um (bank
1), each for y 105 to 140 um. By layer: M4 262, M2 257, M3 191, M6 130, M5 87. Route14's markers
lay in the same places after 10 iterations. The iterations from the eleventh on took 10 to 15
minutes each, and the seventeenth raised the count again, so the route's end (24 iterations at
most) came after this record was written; its figures and the sign-off subset of the route are
not in it.

The cause is read as the mouths themselves: route14's and route15's global routes overflowed
most there (30 of route14's 111 first markers in x 160 to 180 um, y 120 to 140 um), and keeping
a fifth of M4 to M6 free there made the first route overflow 1,409 (above). Run mouthtrial
(``runs/mouthtrial.rst``) places the design again with partial blockages at the three mouths
and takes the mouths' overflow in the global route of the placed design from 20 to 7; that
change is in the flow since commit 8c8c1e9 and has not yet run through the later stages. An M5
strap pair of the regular grid falls 0.25 to 0.56 um inside bank 0's C macro edge (x 164.40 and
164.59 um) and 0.19 to 0.50 um inside bank 2's (x 175.20 and 175.39 um), right beside the
macros' M4 pins (x 164.936 to 164.960 um and 175.014 to 175.038 um), and route14's 68 last
markers lay on M4 to M6 at bank 0's pin edge. The C band's second strap pair stands at x 161.7,
167.1, 172.5 and 177.9 um, clear of both edges (read on run route16's grid, ``2_4_pdn.odb``).
The south tier's C macros have the same straps at the same pin edges and few markers, so the
straps are not taken for the cause.

Not checked
-----------

* The detailed route's end, the finish stage, the sign-off subset and LVS of this run: the
  machine was replaced while the route ran, and its folder was lost with it.
* The ECO route of the changed nets only, written on a branch at the time, was lost with the
  machine too; it was written again for run route16.
