L outline
=========

Until commit 4a4d59e the block's die was the 1,873 um square, and the notch was kept free by a
hard placement blockage and by obstructions on met1 to met5. The abstract, written with
``write_abstract_lef -bloat_occupied_layers``, then obstructed the whole square on every layer, so
the chip could neither place the sweep-control block in the notch nor route there.

Since commit 361013d ``flow/floorplan.tcl`` gives ``initialize_floorplan`` the six corners of the
L for the die and for the core, and the notch blockage and obstructions are gone. The same side,
notch (1,092.96 x 899.24 um, held in ``flow/settings.tcl`` as ``notch_frozen``) and pins are kept.
The rows, the grid builder, the placer and the router keep out of the notch by the outline alone.
The DEF's DIEAREA and the GDS boundary (layer 235/4) are the L.

What changed in each stage
--------------------------

- Floorplan: the row generator makes rows inside the L only, so the script no longer shortens
  rows that reach into the notch.
- Power grid: the grid builder stops the met5 straps over the east leg one strap width
  (1.6 um) short of the notch's edge. ``flow/pdn.tcl`` brings each of them out to the edge, and
  the feed points are now found on the vertical edges of the die polygon: 142 on VDD and 144 on
  VSS, against 143 and 144 on the square die.
- Final: the abstract writer still blocks each layer over the whole bounding box. ``flow/final.tcl``
  replaces each of those eight obstructions with the two legs of the L (0, 0 to 1,873 x 973.76 um
  and 1,092.96 x 973.76 to 1,873 x 1,873 um) and gives the legs again as ``OVERLAP`` rectangles.
  Note that the kit's technology LEF defines no ``OVERLAP`` layer, so the router's LEF reader warns
  (ODB-0176) and skips those rectangles; the obstructions alone give the same footprint.
- Reduced revision: ``flow/reduced.tcl`` finds the notch from the die polygon and sets the
  narrower L with ``initialize_floorplan``, then puts the base's rows back before cutting them at
  the new core edge.

What failed on the polygon
--------------------------

The detailed router leaves two markers on the base and on the reduced revision. Each is a pin of
the notch's inner edges whose shape touches the outline, which the router models as an
obstruction outside the L::

    violation type: Short
        srcs: net:sweep_start obstruction:
        bbox = (1081.1600, 973.7590) - (1081.3000, 973.7610) on Layer met2
    violation type: Short
        srcs: net:sweep_dir obstruction:
        bbox = (1092.9590, 986.1900) - (1092.9610, 986.4900) on Layer met3

The markers are 2 nm wide, on the outline itself, and no metal lies outside it. Sign-off's
routing check and the kit's DRC deck pass on the same layout. The pins stay on the edge, where
the sweep-control block meets them, so these two markers remain in the router's report of every
run. No stage and no sign-off check failed on the polygonal die, so the fallback to a square die
with an L abstract was not needed.

The openroad DEF reader also adds obstructions over the area outside a polygonal die, on every
layer, which the DEF itself does not hold. ``scripts/check_notch.tcl`` therefore reads blockages
from the DEF's own BLOCKAGES section.

Notch check
-----------

``make notch-check`` runs ``scripts/check_notch.tcl`` on a DEF and, where given, on an abstract.
CI runs it on the placed DEF, and ``make signoff`` on both revisions' final DEF and abstract. It
failed as it should in ``make check-bad-inputs``::

    notch-check: FAIL  8 obstruction and pin shapes of the abstract in the notch obs nwell 0 0 1873 1873, ...
    notch-check: FAIL  footprint of 0 rectangles covers 0 um2 of the L's 2525296 um2, 0 outside it, 0 overlapping
    notch-check: FAIL  1 cells in the notch u_coef.u_coef_lo.u_macro
    notch-check: FAIL  build/svc/checks/bad/missing.def does not exist

The first two lines come from the abstract as the router writes it with
``-bloat_occupied_layers`` (the abstract of commit 4a4d59e), the third from a DEF with the lower
coefficient macro moved 100 um west into the notch.

Sign-off of the base
--------------------

The whole sign-off of the base on commit 361013d passed every check but ``record``, whose setup
figure had moved with the new layout::

    PASS  goals        2 of 2 items passed
    FAIL  record       15 of 16 items passed
            fail setup_slack_ns: 0.92934, recorded as 0.62952 (within 0.222)

.. list-table::
   :header-rows: 1

   * - figure
     - square die (8d0c81e)
     - L die (361013d)
   * - setup slack at ss (ns)
     - +0.630
     - +0.929
   * - hold slack (ns)
     - +0.064
     - +0.105
   * - global-route overflow (gcells)
     - 267
     - 311
   * - router markers
     - 0
     - 2 (pins on the outline)
   * - cell area (um2)
     - 434,850
     - 438,477
   * - sample_clk tree (buffers)
     - 452
     - 626
   * - clock skew, sign-off (ns)
     - 0.295
     - 0.247
   * - static IR drop
     - 0.58%
     - 0.58%

The sample tree came out larger because the tree builder clustered the sinks of the new
placement differently (422 leaf buffers against 304), which is most of the 3,600 um2 of extra
cell area. Paths that touch the SRAMs, and the power and drop figures, rest on the macros'
typical-only views and are estimates.
