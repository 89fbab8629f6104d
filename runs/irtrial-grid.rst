Trial irtrial: power grid over the C macro band
==============================================

In run route9 the sign-off ir check read a worst VDD drop of 2.65% (18.6 mV of 0.7 V) at
``clkbuf_leaf_29_core_clk`` (173.6, 54.8) um, against the specification's 2.5%, while the average
drop was 0.64%. The drop map showed a vertical band over x 156 to 184 um for the whole die height.
That band holds the two stacks of 256x32 SRAMs (x 156.6 to 165.0 and 175.0 to 183.4 um) and the
10 um channel between them.

Cause
-----

The grid in the band was the same as elsewhere (M5 and M6 at 5.4 um, M7 at 10.8 um, M8 and M9 at
12.5 um, and nothing is missing or cut back apart from the PLL cut-out at its south-west corner),
but the band draws about three times the current per unit width of the rest of the die. Each 256x32
SRAM is given 3.4 mW for the ir analysis against 4.8 mW for a 256x128, on a quarter of its area, and
only two VDD M5 straps cross each one to feed its M4 supply pins. The channel holds 2.6 mW of cells
in 10 um, of which 1.4 mW are clock leaf buffers, against about 0.9 mW per 5 um in the logic west of
it. Its rails are fed from a single VDD M5 strap at x 169.8 um, so the worst buffer sat 3.8 um from
it. Along y 54.8 um in route9 the drop rose from 14.1 mV beside that strap to 18.5 mV at the
channel's east edge. The C macros read 10 to 13.7 mV, and the 256x128 macros 4.8 to 10.6 mV.
These figures were read from the sign-off's ``ir/VDD.voltage.csv`` and ``power/instances.tsv`` of
route9.

Fix
---

Over the band, M5 and M7 get a second strap pair halfway between the regular ones: four M5 pairs
(VDD at x 161.76, 167.16, 172.56 and 177.96 um) and three M7 pairs (VDD at x 159.76, 170.56 and
181.36 um). The rails in the channel are then fed every 2.7 um, and each C macro is crossed by
three VDD M5 straps. A fifth M5 pair at 183.36 um was dropped, because it straddled the east
stack's edge and pdngen could not place its M4 to M5 vias (PDN-0110). M6, M8 and M9 and all
connect cut pitches are unchanged, and no strap enters the PLL halo.

Trial
-----

The trial databases were made from route9's ``6_final.odb`` with the supply wiring of VDD, VSS and
VDDPLL removed and the grid rebuilt by the pdn stage's commands, unchanged (``irtrial/base``) and
with the fix (``irtrial/fix``). The signal routing, and so the workload's power, stay route9's.
Each was judged by ``signoff run ... --only ir``.

.. list-table::
   :header-rows: 1

   * - Net
     - route9b (sign-off)
     - irtrial/base
     - irtrial/fix
   * - VDD worst
     - 2.6514 %, 18.6 mV at clkbuf_leaf_29_core_clk (173.556, 54.81)
     - 2.6514 %, 18.6 mV at clkbuf_leaf_29_core_clk (173.556, 54.81)
     - 2.1253 %, 14.9 mV at clkbuf_leaf_35_core_clk (66.366, 2.43)
   * - VDD worst in x 156 to 184 um
     - 18.6 mV
     - 18.6 mV
     - 11.9 mV at the SRAM u_pair_table.g_bank[7].u_bank.u_c
   * - VDD average (solver)
     - 4.50e-03 V
     - 4.50e-03 V
     - 4.38e-03 V
   * - VSS worst
     - 2.3851 %, 16.7 mV at clkbuf_leaf_29_core_clk (173.556, 55.08)
     - 2.3851 %, 16.7 mV at clkbuf_leaf_29_core_clk (173.556, 55.08)
     - 2.0106 %, 14.1 mV at u_pll (142.152, 7.556)
   * - VDDPLL worst
     - 0.022143 %, 0.155 mV
     - 0.022143 %, 0.155 mV
     - 0.022143 %, 0.155 mV

The base trial reproduces route9b exactly, so the rebuild itself changes nothing. With the fix the
band is no longer the worst place on either net. The worst VDD node is now at the south edge near
x 66 um, at the same 14.9 mV it had before, and the worst VSS node is the PLL's ground pin, which
has no VSS bump of its own.

On the fixed trial, ``check_pll_routed.tcl`` passed with STAGE placed (3 passed) and routed
(5 passed, VDD cut-out 0 shapes over the PLL halo), and ``check_vddpll_drop.tcl`` passed with
0.343 mV (0.049%). The grid script's own checks (FLW-0060 to FLW-0068, ``check_power_grid`` on
VDD, VSS and VDDPLL) ran without error in both trials. The pdn stage itself, run on route9's
``2_3_macro.odb`` (``irtrial2``), also passed them and gave no PDN warning.

Not checked
-----------

The new straps were drawn over route9's signal wires, so the trial databases have shorts and were
not judged for DRC, LVS or routing. The cost in M5 and M7 tracks over the band (about 6% more of
M5 there) and its effect on congestion and timing will only show in the next full run. Current
density (EM) was not judged.
