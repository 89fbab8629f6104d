Trial mouthtrial: partial blockages at the channel mouths
=========================================================

Each bank of the north tier has its A and B macros facing across a 10 um channel with their pins
on the channel edges, and the two C stacks face each other the same way. The channels open into
the middle band at y 119.9 um (C macros) and 120.4 um (A and B macros). Runs route13 to route15
left most of their detailed route violations where three of these channels open into the band:
route15 had 1,002 markers after 10 iterations, 353 in x 190 to 210 um and y 110 to 120 um
(bank 2), 314 in x 160 to 180 um and y 110 to 130 um (C) and 157 in x 110 to 120 um and y 110 to
130 um (bank 1). Route15's first start, which derated the global router's capacity by a fifth on
M4 to M6 over these mouths, overflowed 1,409 gcells against 151 without the derating, so the
mouths have no routing to spare.

This trial keeps part of each mouth free of cells at global placement and judges the result by a
global route of the placed database. The clock tree, the global route stage's repairs and the
detailed route were not run.

Method
------

Every session ran by hand at four threads from a checkout of this change, with the environment of
``flow/flow.mk``, on copies of route15's inputs (``2_4_pdn.odb``, libraries) in
``build/mouth`` (variants in ``v1`` to ``v3``, the control below in ``v0``). A variant ran ``place_global.tcl`` and then ``place.tcl`` as the make stages do,
and then one global route of its ``3_place.odb`` as ``grt_route.tcl`` routes (``open.tcl``,
``route_settings.tcl``, ``set_route_settings``, ``global_route`` with 10 congestion iterations,
``-critical_nets_percentage 0`` and ``-allow_congestion``). The overflow was summed from the
router's markers, by the centre of each overflowing gcell (0.57 um square), and cells were
counted by their centre, tap cells left out. The baseline is the same global route of route15's
``3_place.odb``, no clock tree in either.

A control run of the unchanged placement scripts at four threads (route15 ran at eight) gave
route15's placement exactly: 77,902 cells, WNS +16.3 ps, and a congestion report identical to
the baseline's byte for byte. The figures below therefore differ by the blockages alone. Any
change to the placer's input moves the whole placement, though, so a difference of a few
picoseconds or a few gcells from one variant to the next is not shown to come from the mouths.

Blockages in this OpenROAD
--------------------------

We read OpenROAD's public source, which need not be exactly that of the installed build. The
global placer (``PlacerBase::initInstsForUnusableSites``) turns a share of the sites under any
blockage into fixed dummy cells, all of them or (100 - max density) percent, and takes no notice
of the soft flag. Detailed placement skips soft blockages and blocks every site under a hard one,
whatever its density. So a partial blockage works only in global placement, and it must not
reach detailed placement as a hard one. ``create_blockage -max_density 50 -soft`` made a hard
blockage with the warning ``[WARNING ODB-1016] Soft flag ignored as density was passed as
argument.``, so the script makes the blockages in odb (``dbBlockage_create``, ``setSoft``,
``setMaxDensity``) and removes them after global placement. In the 50% variant the global
placer's dummy instances went from 8,776 to 33,036 and its fixed area grew by 353.7 um², 45% of
the three boxes' 781 um² of free area. The detailed placer's handling was read in the source only, since no
blockage reaches it.

Cause
-----

On route15's placement the global route left an overflow of 46, summed over the overflowing
gcells. 20 of it lay in the three mouth windows, and 17 in the gcells at the SRAMs' bottom edges
on either side of each mouth (y 119.7 to 121.4 um), where the channel nets turn into the band:

.. code-block:: text

   violation type: Horizontal congestion
   comment: capacity:10 usage:14 overflow:4
   bbox = (164.1600, 119.7000) - (164.7300, 120.2700) on Layer -

The band under each mouth held 37 to 39% of its free area in cells (18 x 18 um boxes), as much
as the band around it (39.4%). Most of the rest lay over the macros, in rows at y 144 to
168 um, where M6 is the only horizontal layer above the SRAMs.

Variants
--------

Each variant places one soft partial blockage per mouth, from 4 um west of the channel to 4 um
east of it, over the three mouths that carried route15's markers. The south tier's mouths and
the channels themselves were left open: the south tier showed one overflowing gcell, and the
channels hold the banks' own address and data registers.

* V1, 10 um into the band and 8 um into the channel, 50% of the sites free. The mouths cleared
  (no overflow left at the SRAM edges), but setup after placement fell by 29 ps, on the paths
  from the read mux register through the state update to the write-data registers
  (``u_pair_table.data_b_n_q``), whose cells lie between x 129 and 208 um beside the C mouth.
* V2, the same density on a box of 5 um each way, to leave more room to the state update. Setup
  came back, but 10 of the 17 edge gcells still overflowed, so the band 5 to 10 um below the
  mouth matters: V1's boxes held 28 to 29% of their free area in cells in V2, against 19% in
  V1 and 37 to 39% in route15.
* V3, V1's box with 70% of the sites free: the edge gcells cleared but one, with setup met.

.. list-table:: Placement and global route of the placed database, route15 against the variants
   :header-rows: 1
   :widths: 34 16 16 16 16

   * - Figure
     - route15
     - V1 (10/8 um, 50%)
     - V2 (5/5 um, 50%)
     - V3 (10/8 um, 70%)
   * - cells after placement (stage report)
     - 77,902
     - 78,429
     - 78,041
     - 78,247
   * - standard-cell area (um²)
     - 10,451.6
     - 10,494.7
     - 10,462.1
     - 10,475.8
   * - WNS / TNS at SS after placement (ps)
     - +16.3 / 0.0
     - -12.8 / -86.6
     - +14.0 / 0.0
     - +6.1 / 0.0
   * - overflow, total
     - 46
     - 22
     - 37
     - 37
   * - overflow in the mouth windows, bank 1 / C / bank 2
     - 9 / 7 / 4
     - 0 / 3 / 1
     - 2 / 4 / 5
     - 0 / 5 / 2
   * - overflow at the SRAM bottom edges of the mouths
     - 17
     - 0
     - 10
     - 1
   * - cells in the mouth windows, bank 1 / C / bank 2
     - 1,336 / 1,917 / 1,626
     - 1,118 / 1,552 / 1,243
     - 1,222 / 1,713 / 1,419
     - 1,213 / 1,725 / 1,420
   * - cell area in the mouth windows (um²)
     - 199.5 / 246.6 / 185.7
     - 150.2 / 198.3 / 137.2
     - 176.2 / 220.5 / 162.6
     - 167.7 / 219.9 / 158.8
   * - cells in the channels, bank 1 / C / bank 2
     - 1,360 / 1,613 / 2,195
     - 1,322 / 1,386 / 2,073
     - 1,403 / 1,478 / 2,114
     - 1,377 / 1,461 / 2,131
   * - cell area in the channels (um²)
     - 199.3 / 222.7 / 275.9
     - 174.6 / 195.3 / 264.0
     - 196.6 / 204.3 / 267.2
     - 194.7 / 203.1 / 269.5
   * - band density (floorplan check, at most 60%)
     - 40.2%
     - 39.0%
     - 39.5%
     - 39.4%

The mouth windows are x 100 to 122, 155 to 185 and 195 to 215 um, y 105 to 140 um (those of
route15's derating), and the channels run from the SRAM bottom edge to the top of the tier
between the facing macros (bank 1 x 101.3 to 111.3 um, C x 165.0 to 175.0 um, bank 2 x 200.1
to 210.2 um). Most of V3's remaining overflow lies in the rows over the macros, which moved
from variant to variant (y 157 to 172 um in V3, 144 to 168 um in route15).

V3 is taken into ``place_global.tcl`` (``MOUTH_DENSITY`` 70 in ``flow/flow.mk``). V1 cleared
more overflow but cost 29 ps of setup at placement, and at the mouths it left 4 against V3's 7,
a small difference beside route15's 20 that one run of each does not establish. The floorplan
check (``scripts/check_floorplan.tcl``) passes all 15 items on V3's database (band density
39.4% against 40.2%), and the new stop on a missing SRAM (FLW-0043) fired
on a copy of route15's ``2_4_pdn.odb`` with bank 1's A macro renamed:

.. code-block:: text

   [ERROR FLW-0043] no SRAM u_pair_table.g_bank\[1\].u_bank.u_a.u_macro beside a channel mouth

Not checked
-----------

* The clock tree, shift hold and global route stages and the detailed route were not run, so
  the trial does not show that route15's markers at the mouths go away. Route15's first global
  route after the clock tree overflowed 151 gcells where its placement gave 46. The tree's
  buffers, the hold buffers in the channels and the global route stage's repair buffers are
  placed after the blockages are gone, and they may fill the mouths again.
* Timing is the placement estimate at SS only, without a clock tree. Hold was not looked at.
* Each setting ran once. The setup loss of V1 and the remaining overflow of each variant were
  not separated from the placer's scatter by repeated runs.
* The south tier's mouths and the bank 0 and bank 3 mouths were not given blockages, and no
  variant put a blockage over the channels.
* No make target ran the changed scripts end to end; the variants ran the same scripts by hand.
