Releases
========

``svc`` is delivered as a set of signed-off layouts of two outlines, the base outline (``svc``)
and the reduced outline with the trace averager's east strip (``svc_reduced``). Each release adds
revisions to this set, or changes every revision, and is declared on one commit, after ``make
signoff`` from a clean checkout of that commit has rebuilt all revisions from the RTL to GDS and
passed sign-off with the project's checks. An earlier release is rebuilt from a checkout of its
own commit.

.. list-table::
   :header-rows: 1
   :widths: 12 14 44 30

   * - release
     - commit
     - revisions added
     - record of the clean-checkout run
   * - 1.0
     - 4ec321c
     - ``svc``, ``svc_reduced``
     - ``runs/release.rst``
   * - 1.1
     - 0d1282f
     - ``svc_eco``, ``svc_reduced_eco``
     - ``runs/release_1_1.rst``
   * - 1.2
     - afec3e5
     - ``svc_spare``, ``svc_reduced_spare``, ``svc_metal``, ``svc_reduced_metal``
     - ``runs/release_1_2.rst``
   * - 1.3
     - 1318d44
     - ``svc_fast``, ``svc_reduced_fast`` (100 MHz speed grade)
     - ``runs/release_1_3.rst``
   * - 1.4
     - 842a566
     - ``svc_southwest`` (the notch at the southwest corner)
     - ``runs/release_1_4.rst``
   * - 1.5
     - 39768a7
     - none; the restart change in every revision, signed off in three parts
     - ``runs/release_1_5.rst``
   * - 1.6
     - dcc446b
     - none; the speed grade's routed tree balance
     - ``runs/release_1_6.rst``

Figures on paths that touch the SRAMs, power and IR drop rest on the SRAMs' typical-only views
and are estimates. This holds for the tables below.

Release 1.0
-----------

Release 1.0 holds the base and the reduced revision. A ``make signoff`` from a clean checkout of
commit 4ec321c rebuilt both from the RTL to GDS and gave SIGNOFF PASS for each with all project
checks passing, and the ``--release`` run of each revision passed too (``runs/release.rst``). The
figures of both revisions are in the table of targets in ``README.md``.

The following was closed in release 1.0:

- The L is the block's outline in every view (``runs/l_outline.rst``).
- Both revisions meet all targets.
- The hand-off delivers checked views and standalone SDC.
- The mutants that survived the earlier draws are caught by new tests or explained
  (``runs/mutants.rst``).

Release 1.1
-----------

Release 1.1 adds an ECO revision of each outline (``svc_eco`` and ``svc_reduced_eco``). These
revisions refuse a start at a zero grid pitch (``runs/eco.rst``). A ``make signoff`` from a clean
checkout of commit 0d1282f rebuilt all four revisions from the RTL to GDS and gave SIGNOFF PASS
for each with all project checks passing, and the ``--release`` run of each ECO revision passed
(``runs/release_1_1.rst``).

The figures below are those of the ECO stage's sign-off runs (``runs/eco.rst``), which the clean
run of release 1.1 gave again. Targets not listed are as in release 1.0.

.. list-table::
   :header-rows: 1
   :widths: 16 30 30 24

   * - target
     - specification
     - ``svc_eco``
     - ``svc_reduced_eco``
   * - function
     - A start with ``GRID_STEP`` = 0 gets ERROR and changes nothing.
     - The patched bench passes on the RTL and both netlists, and release 1.0 fails its new test
       (``runs/eco_bench.rst``).
     - the same
   * - sample clock
     - as in release 1.0
     - setup slack +0.930 ns at ss
     - +0.084 ns
   * - hold
     - as in release 1.0
     - +0.103 ns
     - +0.085 ns
   * - clock skew
     - no target of its own
     - 0.154 ns
     - 0.174 ns
   * - ECO size
     - at most 94 cells added and 302 nets rerouted, with no cell of the start moved or resized
       (ceilings derived from the patch's cone of 47 cells)
     - 74 cells added, 12 removed, 178 nets rerouted, 0 moved, 0 resized
     - 82 added, 11 removed, 208 rerouted, 0 moved, 0 resized
   * - utilization
     - 44% and 47%
     - 440,369 um2 of cells
     - 47.8% of the free area (436,447 um2)
   * - static IR drop (estimate)
     - 3% a rail
     - 0.58%
     - 0.56%
   * - coverage and mutants
     - as in release 1.0
     - 99.5% of lines and 98.5% of branches, 100% and 95% of mutants caught
     - the same bench

The following was closed in release 1.1:

- The ECO revisions of both outlines refuse a start at a zero grid pitch with ERROR and change
  nothing else. The RTL and bench changes are patches in ``eco/``, which ``make eco-sources``
  applies to a copy under ``build/eco/src/``. The ECO stage copies the cones of the changed
  registers from the patched netlist into each routed database of release 1.0. It repairs the new
  logic alone and routes only the changed nets and those over the new cells, with every other
  wire held (``runs/eco.rst``). The decision to refuse the start on the fabric side, and its
  reason, are given in ``doc/interface.rst``.
- Release 1.0's RTL and both its netlists fail the new test. The patched RTL and both ECO
  netlists pass the whole patched bench (``runs/eco_bench.rst``).
- The survivors of the mutant draws of seeds 4 and 5 have a test or a reason in
  ``doc/design_review.rst`` (M7 to M12). The wrap of ``POINTS`` from 0xFFFFFFFF to 0 is tested by
  ``make points-wrap`` with the counter preset in simulation, and the test fails on a saturating
  copy of the counter.
- ``make handoff`` delivers both ECO revisions beside those of release 1.0.

Two figures of the ECO revisions are still open. The clock skew rose to 0.154 ns and 0.174 ns,
because clock leaf nets with vias over the new cells were routed again. The reduced ECO
revision's setup margin is +0.084 ns at ss, 80 ps less than in release 1.0. Its worst path has no
new cell, and the loss comes from coupling to the new wires (``runs/eco.rst``).

Release 1.2
-----------

Release 1.2 adds four revisions. The spare-cell revisions (``svc_spare`` and
``svc_reduced_spare``) add designed spare cells to the base layers of each ECO revision
(``runs/spares.rst``). The metal-only ECO revisions (``svc_metal`` and ``svc_reduced_metal``) are
made from those spares in metal only and also refuse a start with ``RATIO`` outside 16.0 to 64.0.
They leave every base layer and the via4 and met5 masks as they were (``runs/metal_eco.rst``).

A ``make signoff`` from a clean checkout of commit afec3e5 rebuilt all eight revisions from the
RTL to GDS and gave SIGNOFF PASS for each with all project checks passing. The ``--release`` run
of each of the four new revisions passed, and ``make handoff`` ran on the same build
(``runs/release_1_2.rst``). The commits after afec3e5 add records and documents, and a make target
that draws the spare cells (``runs/spares.png``).

Release 1.2 leaves ``rtl/``, ``tb/``, ``model/``, ``constraints/``, the release 1.0 flow scripts,
the release 1.1 ECO stage and its patches as they were. It changed the make rules, which now redo
a layout stage when the content of its inputs changes, and two of the project's checks. The
floorplan check and the clock report now tell spare cells apart.

The figures below come from the clean run of release 1.2 (``runs/release_1_2.rst``), and equal
those of the development runs in ``runs/spares.rst`` and ``runs/metal_eco.rst``. Targets not
listed are as in the ECO revision that each revision starts from.

.. list-table::
   :header-rows: 1
   :widths: 12 24 16 16 16 16

   * - target
     - specification
     - ``svc_spare``
     - ``svc_reduced_spare``
     - ``svc_metal``
     - ``svc_reduced_metal``
   * - function
     - The spare-cell revisions keep the function of release 1.1. The metal-only ECO revisions
       also refuse a start with ``RATIO`` below 0x1000 or above 0x4000.
     - The release 1.1 bench passes on the netlist.
     - the same
     - The release 1.2 bench passes on the RTL and the netlist, and both release 1.1 netlists fail
       its new test (``make refusal-failures``).
     - the same
   * - sample clock
     - as in release 1.0
     - setup slack +0.930 ns at ss
     - +0.053 ns
     - +0.930 ns
     - +0.047 ns
   * - hold
     - as in release 1.0
     - +0.103 ns
     - +0.087 ns
     - +0.103 ns
     - +0.087 ns
   * - clock skew
     - no target of its own
     - 0.154 ns
     - 0.196 ns
     - 0.154 ns
     - 0.198 ns
   * - spare cells
     - about 1% of the placed cells, in clusters, with every register within a stated reach
       (500 um)
     - 500 spares (1.2% of 43,256 placed cells) and 33 tie cells in 33 clusters, 4,167.7 um2,
       farthest register at 471.7 um
     - 374 spares (0.9% of 43,587) and 24 tie cells in 24 clusters, 3,120.5 um2, farthest
       register at 472.5 um
     - 17 spares used, no cell added
     - the same
   * - ECO size
     - For the spare stage, ceilings from the plan. For the metal-only ECO, no cell changed and a
       ceiling on rerouted nets from the gate list.
     - 533 cells added (ceiling 533), 139 nets rerouted (ceiling 1,207), 0 moved, 0 resized
     - 398 added (398), 186 rerouted (910), 0 moved, 0 resized
     - no cell added, removed, moved or resized, 55 nets rerouted (ceiling 112)
     - no cell changed, 62 nets rerouted (112)
   * - masks
     - The metal-only ECO leaves every base layer, via4 and met5 as they were.
     - not applicable
     - not applicable
     - li1 to met4 change, via4 and met5 are kept (``runs/metal_eco.rst``)
     - the same
   * - utilization
     - 44% and 47% for the function, with the spares counted apart
     - 44.8% of the free area for the function
     - 47.8%
     - 44.8%
     - 47.8%
   * - static IR drop (estimate)
     - 3% a rail
     - 0.58%
     - 0.56%
     - 0.58%
     - 0.56%
   * - coverage and mutants
     - as in release 1.0
     - the release 1.1 bench
     - the same
     - the release 1.2 bench, with 99.5% of lines and 98.5% of branches, 100% and 95% of
       mutants caught
     - the same bench

The following was closed in release 1.2:

- Both ECO revisions carry designed spare cells in their base layers, in 33 and 24 clusters of 14
  to 25 cells. A cluster holds inverters, NAND and NOR gates, wide OR and NOR gates for the
  compares of register fields, AOI and OAI gates, MUX2, XOR2, buffers and flip-flops. The
  clusters sit on a grid of 232.8 um, with denser clusters beside the AHB slave, the settings
  hand-over and the axis logic, and none in the macro channels or the notch. The inputs are tied
  through the tie cell of their cluster. Every register lies within 500 um of a cluster, which is
  the reach that the specification derives from the wire delay of met2 and met3 at the slow corner
  (``doc/specification.rst``, section Spare cells, and ``runs/spares.rst``).
- The metal-only ECO revisions refuse a write of ``CTRL`` with ``ENABLE`` = 1 while ``RATIO`` is
  below 0x1000 or above 0x4000. The write gets ERROR and nothing else changes. The change is made
  from 17 spare cells by a readable gate list in ``flow/metal_eco.tcl``. No cell is added,
  removed, moved or resized, and sign-off's frozen check keeps all base layers and the via4 and
  met5 masks. The masks from li1 to met4 change, and the run record explains why met4 could not
  be kept (``runs/metal_eco.rst``).
- The RTL and bench changes are ``eco/refuse_ratio.patch`` and ``eco/ratio_bench.patch``, which
  ``make metal-sources`` applies after the patches of release 1.1. ``make refusal-failures`` shows
  release 1.0's netlists failing the test of release 1.1, release 1.1's netlists failing the test
  of release 1.2, and the patched RTL passing each (``runs/ratio_bench.rst``).
- The make rules of the layout stages redo a stage when the content of its inputs changes, not
  their dates.
- ``make handoff`` delivers the four new revisions beside the earlier ones. The integration notes
  give the masks that differ between the spare-cell and the metal-only ECO revisions
  (``doc/integration.rst``).

The following is still open after release 1.2:

- The setup margin of ``svc_reduced_spare`` is +0.053 ns at ss, on a path with no spare. The loss
  comes from the coupling of the tie nets and of the nets freed over the spares' pins. Its clock
  skew rose to 0.196 ns, because clock leaf nets with met1 wire over spare inputs were routed
  again (``runs/spares.rst``).
- The reach of the spare cells is measured from the origin of each register to the origin of each
  spare. How many of the block's sample paths have room for a detour of two 500 um legs (0.97 ns
  at ss) was not measured (``runs/spares.rst``).
- The metal-only ECO keeps via4 and met5 but changes met4 and via3. Two nets that must gain a pin
  have wire on met4, and three attempts to route without changing met4 failed
  (``runs/metal_eco.rst``).
- The clock report leaves out clock pins that a tie cell drives and prints their count under the
  name of spare flip-flops. Six of them in every revision are the SRAM macros' ``clk1`` pins of
  the unused second port, which are tied low since release 1.0 (``runs/spares.rst``).

Release 1.3
-----------

Release 1.3 adds the 100 MHz speed grade, ``svc_fast`` and ``svc_reduced_fast``, with the function
of release 1.2, as drop-ins for the 90 MHz revisions of each outline. Its targets and figures are in
the README's table, and its layouts in ``runs/fast.rst``. Both revisions pass sign-off, also with
``--release``, and the project's own checks. ``svc_reduced_fast`` evens out its clock trees on its
detailed routes (``flow/clock_balance.tcl``), so that its sample tree's registers spread 0.142 ns
at ss against the speed grade's target of 0.20 ns. It reaches 48.0% of the free area after area
recovery on its routed design (``flow/downsize.tcl``). The release is declared on commit 3a58d97,
whose release run is recorded in ``runs/release_1_3.rst``. The first declaration, on commit
1318d44, left ``svc_reduced_fast`` not signed off at a register spread of 0.542 ns.

Release 1.4
-----------

Release 1.4 adds ``svc_southwest``, a derivative for the family's second analyzer chip, whose
sweep-control block sits at the chip's southwest corner. The notch takes that corner of the same
square, and every interface keeps its side and its pin order. The block carries the function of
release 1.2 at 90 MHz, synthesized and laid out from its own synthesis with the delay row along
the north edge (``doc/specification.rst``, section Southwest derivative). Its floorplan trials and
layouts are recorded in ``runs/southwest.rst``. It is a revision for the other chip, not a
drop-in for ``svc``.

Release 1.4 leaves ``rtl/``, ``tb/``, ``model/``, the constraints, the ECO stages and the patches
in ``eco/`` as they were. The floorplan, placement and final stages take the notch's corner and
the delay row's edge from the settings, and with ``svc``'s settings they write the same
databases, which the record check of each earlier revision's sign-off holds. The layout stages'
content stamps now hold the router hooks, and the last routed repair's slew limit is a setting.

The release is declared on commit 842a566, whose ``make signoff`` from a clean checkout gave
SIGNOFF PASS for all eleven revisions, with and without ``--release`` where the release asks for
it, passed the project's own checks on all eleven and delivered their hand-off
(``runs/release_1_4.rst``). The figures below come from that run; the development build
(``runs/southwest.rst``) and the first clean run, of commit b0cad1f, gave the same. Targets not
listed are as in the README's table for ``svc``.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - target
     - specification
     - ``svc_southwest``
   * - function
     - release 1.2's
     - The release 1.2 bench passes on the RTL and the netlist, 1,000 points per 1,000 cycles.
   * - sample clock
     - 90 MHz, setup at ss with OCV and 3% uncertainty
     - setup slack +0.179 ns (tt +3.004, ff +3.674)
   * - hold
     - ss and ff, 50 ps uncertainty
     - +0.125 ns (ff), +0.456 ns (ss)
   * - port budgets
     - as in release 1.0
     - met, port skew 0.136 ns
   * - register spread
     - 0.22 ns at every corner (``doc/specification.rst``, section Derivative clock trees)
     - 0.202 ns at ss, 0.106 ns at tt, 0.076 ns at ff (clock report); sign-off's clock skew
       0.213 ns
   * - outline
     - ``svc``'s square and notch, the notch at the southwest
     - the L with the notch at (0, 0) to (1,092.96, 899.24), 3,508,129 um2 of bounding box
       (notch check)
   * - pins
     - every interface on its side, ``svc``'s order along each edge
     - held by the floorplan check and by sign-off's pin-order comparison with ``svc``, which
       excepts the two notch pins and the first east pin for their new neighbours in the walk round
       the outline
   * - utilization
     - 44% of the free area, at most 45.0%, spares counted apart
     - 43.5% (426,837 um2 of the function's cells over 980,341 um2), after area recovery on the
       routed design
   * - spare cells
     - release 1.2's recipes, pitch and reach, on the new L
     - 500 spares and 33 tie cells in 33 clusters, farthest register at 462.1 um
   * - static IR drop (estimate)
     - 3% a rail
     - 0.58% (10.5 mV) at 110.0 mW
   * - size, DRC, LVS, antennas
     - about 38,000 cells; clean
     - 37,390 at synthesis, 43,336 placed; clean
   * - coverage and mutants
     - as in release 1.0
     - the release 1.2 bench: 99.5% of lines, 98.5% of branches, 100% and 95% of mutants caught

The following is still open after release 1.4:

- The derivative's register spread is 0.202 ns at ss against its target of 0.22 ns. The global
  routes' estimate read 0.398 ns, and routing the clock nets ahead of the others did not serve
  (``runs/southwest.rst``). Against the clock nets routed alone, the other nets lengthen the
  clock's global routes by 2% and delay its registers by 0.36 ns and more, most in the north; a
  clock routed to the end and kept before the other nets was not tried.
- Its setup margin at ss is +0.179 ns after the area recovery, which took 6,564 cells down one
  drive strength.
- Its last routed repair holds slew to 0.62 ns, since sign-off's extraction gives the bus net
  down the pair gap 15.5% more wire capacitance than the flow's, beyond the 95th percentile of
  nets of its size. The cause was not found (``runs/southwest.rst``).
- Floorplan (b) was not taken past global route. With the kept settings it misses setup by
  1.154 ns after the tree, and a clock corridor through the row's east gap left its spread at the
  first global route at 0.588 ns (0.565 ns without), since its latest registers lie south of the
  row.


Release 1.5
-----------

Release 1.5 changes every revision. Its RTL (commit fe0bce2) serves no request until 12 sample
cycles after a sample reset, so that no sample that the input register did not take reaches a
point, and keeps the ``CTRL`` read-back and the coefficient guard through a fabric reset. The
refusals of releases 1.1 and 1.2 stay in their revisions. The bench's three reset runs test both
changes (``eco/restart_bench.patch``), on the RTL and on every netlist.

Every revision is laid out again from its synthesis, and the flow changed with it: every revision
now repairs and recovers area on its routed design, the 90 MHz base chain repairs with 0.2 ns of
setup in hand, and the routed slew limit is 0.62 ns (``runs/restart.rst``). The ECO stage takes a
net that drives exactly one buffer behind that buffer, and a routed repair follows it that
buffers only the nets that miss a limit, with every cell of the start held. The spare stage of
the reduced outline places its spares in up to six rounds, keeping them off nets that an earlier
round routed past the routed slew limit or the antenna rule, and the reduced revision's
metal-only ECO frees the nets with met2 over the spares' pins as well. The metal-only ECO has a
new gate list of 14 spare cells for the new ECO netlist. Release 1.4's gate list runs at commit
842a566.

The release is declared on commit 39768a7. Its sign-off ran on clean checkouts
(``runs/release_1_5.rst``), and the README's table gives the figures of ``svc``, ``svc_reduced``
and the speed grade. All eleven revisions give SIGNOFF PASS, the seven ``--release`` runs pass,
and the project's checks pass on every revision except the speed grade's clock report, so the
speed grade is not signed off. The figures of the other revisions follow.

.. list-table::
   :header-rows: 1

   * - revision
     - setup at ss
     - hold at ff
     - utilization, spares apart
     - other figures
   * - ``svc_eco``
     - +0.093 ns
     - +0.110 ns
     - 45.0%
     - 79 cells added, 187 nets rerouted
   * - ``svc_reduced_eco``
     - +0.113 ns
     - +0.134 ns
     - 47.8%
     - 94 cells added, 261 nets rerouted
   * - ``svc_spare``
     - +0.097 ns
     - +0.112 ns
     - 45.0%
     - 533 cells added (ceiling 533), 208 nets rerouted (ceiling 1,207), farthest register 499.8 um
       from a spare
   * - ``svc_reduced_spare``
     - +0.104 ns
     - +0.134 ns
     - 47.8%
     - 398 added (398), 168 rerouted (910), farthest register 469.6 um
   * - ``svc_metal``
     - +0.096 ns
     - +0.112 ns
     - 45.0%
     - no cell changed, 51 nets rerouted (ceiling 94)
   * - ``svc_reduced_metal``
     - +0.105 ns
     - +0.134 ns
     - 47.8%
     - no cell changed, 63 nets rerouted (94)
   * - ``svc_southwest``
     - +0.032 ns
     - +0.110 ns
     - 43.6%
     - registers within 0.116 ns at ss against 0.22 ns, 0.57% of static drop (estimate)

The following is still open after release 1.5:

- The speed grade's sample registers spread 0.269 ns (``svc_fast``) and 0.331 ns
  (``svc_reduced_fast``) at ss, against the target of 0.20 ns, so the speed grade is not signed
  off on that target. The east trunk nets extract with 30 to 40% more capacitance than the tree
  builder priced. Two balances of ``svc_fast``'s routed trees were taken back: without a slew limit
  it broke sign-off's clock pin slew at tt, and with one the reduced revision, which is placed from
  the base's database, stopped at global route (``runs/restart.rst``).
- ``flow/reduced_route.tcl`` extracts the routed wires before its area recovery without
  ``-for_timing``, so that extraction does not reach the timer, and the recovery judges setup on
  whatever parasitics the timer holds then. This was found by reading the script and was not
  measured. Changing it changes every layout that recovers area, and it was left for a later
  release.

Release 1.6
-----------

Release 1.6 changes the layouts of the speed grade alone, with the RTL, bench and constraints of
release 1.5. Both revisions now even out their clock trees on the extracted wires of the detailed
route, with the router's tree repair held to 0.20 ns of slew at the register clock pins, and
align the two trees' means again after their repairs, also with delay cells of single drive.
``svc_fast`` balances after its routed repair and repairs again to 0.05 ns of setup slack.
``svc_reduced_fast`` starts from the base's routed design before that balance, so its placement
and routes are those of release 1.5 up to its own balance (``runs/fast_clock.rst``). The sample
registers of both now arrive within the clock report's 0.20 ns at every corner and mode: 0.148 ns
(``svc_fast``) and 0.129 ns (``svc_reduced_fast``) at ss, against 0.269 and 0.331 ns in release
1.5.

``make signoff`` now starts every sign-off run and every layout's checks as soon as its layout
is done, three side by side. One run from a clean checkout took 2 hours 16 minutes, where the
parts of release 1.5's serial run added up to about five and a half hours
(``runs/release_1_5.rst``).

The release is declared on commit dcc446b, whose ``make signoff`` from a clean checkout gave
SIGNOFF PASS for all eleven revisions and passed the seven ``--release`` runs, every one of the
project's checks and the hand-off (``runs/release_1_6.rst``). The nine revisions that it leaves
as they were came out with release 1.5's figures, and the README's table gives those of ``svc``,
``svc_reduced`` and the speed grade.

The following is still open after release 1.6:

- ``flow/reduced_route.tcl`` extracts the routed wires before its area recovery without
  ``-for_timing``, as in release 1.5. Found by reading, not measured, and left for a later
  release, since changing it changes every layout that recovers area.
- ``svc_fast``'s tree balance took its worst hold from +0.123 to +0.084 ns at ff in the shift
  mode.
