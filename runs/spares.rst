Spare cells in the base layers of both ECO revisions
====================================================

Release 1.2 starts by adding spare cells to the routed databases of release 1.1's ECO revisions,
so that a fix found after the base layers are made costs metal masks only. The plan, its reach
and its recipes are in ``doc/specification.rst``, section Spare cells. The stage is
``flow/spares.tcl`` followed by ``flow/hold_route.tcl`` and ``flow/eco_finish.tcl``, then the
release flow's fill, views and GDS. The figures come from the development build with the scripts of
commit 20b5ce2, and from ``signoff run signoff/svc_spare.toml --record`` and
``signoff run signoff/svc_reduced_spare.toml --record`` on it, both SIGNOFF PASS (30 passed).

.. figure:: spares.png
   :width: 600

   The base metal-only ECO layout (met4 and met5 of the top level, and the outline) with each of
   the 533 spare and tie cells drawn as a 14 um square: blue free, red the 17 that the metal-only
   ECO uses, in the compare clusters beside the AHB slave and the hand-over. Drawn by ``make
   spare-picture`` (``flow/spare_picture.py``) from the clean-checkout build of
   ``runs/release_1_2.rst``; the picture is a generated file.

How the stage works
-------------------

``flow/spares.tcl`` finds the macros and the channels between them by query, lays the grid of
cluster points (pitch 232.8 um, half the delay macros' pitch, columns through the delay channels'
mouths, one row through the coefficient channel's east mouth) and keeps the points that lie on a
row outside the macros, their halos, the channels and the blockages at the channels' mouths. The
four denser clusters go to the mean place of the registers that they serve, moved out of the
macros to the nearest row. A map of free sites is made from the routed database, with a site on
either side of every tie cell kept free for the kit's npc.2 rule. Sites under li1 and met1 wire
count as 30 um further and sites under met2 wire as 10 um, so that few nets must be routed again
for a spare. Each cluster's cells are then placed widest first into the free site of least cost
near its point, and every input is tied to the cluster's tie cell. Nothing is legalized, so no
cell of release 1.1 moves.

``flow/hold_route.tcl`` routes the 33 or 24 tie nets in a session from the DEF in which every
other wire is held as special wiring. Nets with li1 or met1 wire within 0.14 um of a spare input,
or over the body of a spare flip-flop (which has met1 of its own), are set free and routed again,
up to met4.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - base ECO (1.1)
     - base spare
     - reduced ECO (1.1)
     - reduced spare
   * - clusters, spare cells, tie cells
     -
     - 33, 500, 33
     -
     - 24, 374, 24
   * - spare and tie cell area (um2, ``check_floorplan.tcl``)
     -
     - 4,167.7 (0.42% of the free area)
     -
     - 3,120.5 (0.34%)
   * - utilization of the function's cells
     - 44.7%
     - 44.8%
     - 47.8%
     - 47.8%
   * - farthest register from a spare (um, 500 allowed)
     -
     - 471.7 (``u_delay.u_delay2.write_data_q[19]``)
     -
     - 472.5 (``u_delay.u_delay2.write_data_q[27]``)
   * - setup slack, ss (ns)
     - +0.930
     - +0.930
     - +0.084
     - +0.053
   * - hold slack (ns)
     - +0.103
     - +0.103
     - +0.085
     - +0.087
   * - clock skew (ns)
     - 0.154
     - 0.154
     - 0.174
     - 0.196
   * - cell area (um2, sign-off)
     - 440,369
     - 444,536
     - 436,447
     - 439,568
   * - cells added / removed / moved / resized
     -
     - 533 / 0 / 0 / 0 (ceiling 533)
     -
     - 398 / 0 / 0 / 0 (ceiling 398)
   * - nets rerouted (sign-off)
     -
     - 139 (ceiling 1,207)
     -
     - 186 (ceiling 910)
   * - static IR drop
     - 0.58%
     - 0.58%
     - 0.56%
     - 0.56%

The ceilings come from the plan: cells added are the plan's spares and tie cells; nets rerouted are
the tie nets and at most one net for each spare input (1,174 and 886 inputs), which the pins to
reach count (1,207 and 910). The stage routed 268 nets in the base (33 tie nets and 235 freed over
the spares' pins) and 310 in the reduced revision (24 and 286). Sign-off counts only those whose
wiring differs from the start. The router left only the two markers on the notch pins that every
run of this layout has. Sign-off's frozen check kept the logic, pins, pin order, outline and
placement of release 1.1, with the spares under ``except``; DRC, LVS, antennas, equivalence with
release 1.1's synthesized netlist and the release 1.1 bench on the netlist passed::

    SIGNOFF PASS svc_spare: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS svc_reduced_spare: 30 passed; not applicable: rebuilt, levels, faults, record

The reduced revision lost 31 ps of setup slack on a path with no spare, from the coupling of
freed and tie nets, and its clock skew rose by 22 ps, since leaf nets of the clock trees with met1
wire over spare inputs were freed and routed again. In the base neither moved by more than 1 ps.
The floorplan and spare check passed on both layouts of the development build, and the notch
check, scan shift, reset simulation and clock report on the metal-only base layout, which has the
same spares; the release run runs all of them on all four layouts (``runs/release_1_2.rst``). The
clock report leaves out register clock pins that a tie cell drives, which are the spare
flip-flops' (35 and 26 of them), and prints their count. It printed 41 such pins at each corner of
the base. The six beyond the 35 flip-flops are the ``clk1`` pins of the six SRAM macros, whose
second port the block does not use and ties low; the clock report of release 1.0's base layout in
the release 1.2 run prints 6 (``runs/release_1_2.rst``), and a search of its final netlist for
clock pins on tie-cell nets found those six and no other. The report's message calls all of them
spare flip-flops, which is inexact for the macro pins.

What failed on the way
----------------------

The first map of free sites left out every site under li1 or met1 wire. In the crowded parts of
the middle strip this spread the cells of a cluster up to 148 um from its point. Counting those
sites as further away kept each cluster within about 60 um, and the pin rule below frees only the
nets that must move.

Freeing every net with li1, met1 or met2 wire over a spare freed 893 nets. Freeing only nets
with li1 or met1 wire over the cells freed 455, and only those within 0.14 um (the met1 spacing)
of a spare's inputs 228 in the base, with no router marker. With no net freed, 110 spare inputs
had no access point (DRT-0073). With the window at 0 um, two met1 spacing and short markers were
left.

In the reduced revision two spare flip-flops sat under met1 wire of held nets, which the router
reported as a met1 short and a met1 spacing marker against the cells' own met1. Setting free the
nets over the whole body of a cell with met1 of its own cured both.

The south rows of the reduced revision carry a soft blockage that kept its global placement out
of the tie rows. Taking every blockage as a keep-out left the registers at the bottom of the
channel between ``u_delay2`` and ``u_delay3`` 880 um from a spare. Soft blockages are now kept out
only where they lie at a channel's mouth.

An attempt to keep the spare stage below met4, so that a later metal-only ECO that frees a spare
would find no met4 wire on the tie nets, left sites under the li1 and met1 wire of every net with
met4 wire out of the map, never freed such a net and routed with met3 as the top layer. Both
revisions routed without a marker, but the reduced revision's own timing fell to -0.12 ns at ss
on ``u_grid.far_offset`` (-0.07 ns with the stage as it is, which sign-off reads as +0.05 ns), and
its metal-only ECO left a net of the start at 0.92 ns of transition. The stage went back to
routing up to met4. In this release met4 changes in the metal-only ECO all the same
(``runs/metal_eco.rst``).

The first compare recipe held NOR4s of the smallest size, which gave 0.89 ns of transition into a
NAND4 in the same cluster at the slow corner. The recipe now has OR4s with an output stage and
NOR4s of size 2.

Not checked
-----------

How many of the block's sample paths have room for a detour of two 500 um legs (0.97 ns at ss)
was not measured. The reach is measured from each register's origin to each spare's origin.
