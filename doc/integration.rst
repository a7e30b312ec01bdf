Integration notes
=================

``svc`` is delivered as a flat hard block in two revisions, the base outline and a reduced one
that leaves a strip along the east edge to the trace averager. Both have the same netlist and
the same cell name, ``svc``. Its outline is an L in a square of side S, and the notch at the
northwest corner takes the sweep-control block. S and the layout are derived in
:doc:`specification`.

Deliverables
------------

``make handoff`` writes each revision into a folder of its own under ``build/handoff/``:
``svc/`` and ``svc_reduced/`` for release 1.0, ``svc_eco/`` and ``svc_reduced_eco/`` for their ECO
revisions of release 1.1 (see `ECO revisions`_), ``svc_spare/`` and ``svc_reduced_spare/`` for
the ECO revisions with spare cells, and ``svc_metal/`` and ``svc_reduced_metal/`` for the
metal-only ECO revisions of release 1.2 (see `Spare cells and the metal-only ECO`_), and
``svc_fast/`` and ``svc_reduced_fast/`` for the 100 MHz speed grade of release 1.3 (see
`Speed grade`_), and ``svc_southwest/`` for the derivative of release 1.4 with the notch at the
southwest corner (see `Southwest derivative`_). The file names are the same in all eleven.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - file
     - content
   * - ``svc.gds``
     - the layout, with the kit's cells and the six SRAM macros merged in
   * - ``svc.lef``
     - the abstract: outline, pins, obstructions and the met5 supply straps
   * - ``svc.v``
     - the routed netlist, with scan stitched, taps and fill
   * - ``svc_CORNER.lib``
     - the timing view at each corner (``ss_100C_1v60``, ``tt_025C_1v80``, ``ff_n40C_1v95``)
   * - ``svc_CORNER.spef``
     - the parasitics at each corner, extracted with the kit's max, nominal and min rules
   * - ``svc_func_CORNER.sdc``, ``svc_shift_CORNER.sdc``
     - the block's constraints of each mode at each corner, which need no other file
   * - ``power_sources.toml``
     - the feed points where the chip grid meets the block's met5 straps
   * - ``svc.sha256``
     - the checksums of the files above

Before it copies anything, ``make handoff`` times every view against the routed block and reads
every SDC in a bare timer session (see `Timing views`_ and `Constraints`_). A failed check stops
the hand-off. ``make handoff-bad-inputs`` shows each check failing on a bad input.

Outline
-------

The outline is a six-corner L whose notch takes the northwest corner. Coordinates are in um from
the block's southwest corner.

.. list-table::
   :header-rows: 1
   :widths: 36 32 32

   * -
     - base
     - reduced
   * - bounding box (width by height)
     - 1,873 by 1,873
     - 1,835.74 by 1,873
   * - notch (width by height)
     - 1,092.96 by 899.24
     - 1,092.96 by 899.24
   * - notch's inner corner
     - (1,092.96, 973.76)
     - (1,092.96, 973.76)
   * - corners, anticlockwise
     - (0, 0), (1873, 0), (1873, 1873), (1092.96, 1873), (1092.96, 973.76), (0, 973.76)
     - (0, 0), (1835.74, 0), (1835.74, 1873), (1092.96, 1873), (1092.96, 973.76), (0, 973.76)
   * - area of the L (um2)
     - 2,525,296
     - 2,455,508

The block's DEF ``DIEAREA``, its GDS boundary (layer 235/4) and its LEF footprint are this L. The
LEF has the bounding box as its ``SIZE``, obstructs only the two legs of the L on each layer, and
gives the same two legs as ``OVERLAP`` rectangles. No cell, wire, pin or obstruction of the block
lies in the notch, which ``make notch-check`` holds on each revision's DEF and LEF. Note that the
kit's technology LEF defines no ``OVERLAP`` layer, so a reader that takes it alone warns and skips
those rectangles; the obstructions give the same footprint.

Pins and neighbours
-------------------

The pin order is set by ``flow/svc.pins``, one port or bus a line, in order along its edge. The
west and east edges run from south to north, the north and south edges from west to east, and a
bus is laid from bit 0 upwards. The notch's pins sit next to its inner corner. Pins on the west,
east and notch east edges are on met3, and those on the north, south and notch south edges on
met2.

.. list-table::
   :header-rows: 1
   :widths: 18 36 14 32

   * - edge
     - ports, in order
     - layer
     - span (um)
   * - west, below the notch
     - ``adc_det0`` to ``adc_det3``, ``adc_ref_long_i``, ``adc_ref_long_q``, ``adc_ref_short_i``,
       ``adc_ref_short_q``
     - met3
     - y 766.70 to 936.70
   * - notch, south edge
     - ``sweep_start``
     - met2
     - x 1,081.23
   * - notch, east edge
     - ``sweep_dir``
     - met3
     - y 986.34
   * - north
     - ``ahb_hsel``, ``ahb_hready``, ``ahb_htrans``, ``ahb_hwrite``, ``ahb_hsize``, ``ahb_hburst``,
       ``ahb_hprot``, ``ahb_haddr``, ``ahb_hwdata``, ``ahb_hreadyout``, ``ahb_hresp``,
       ``ahb_hrdata``
     - met2
     - x 1,629.55 to 1,786.87
   * - east
     - ``trace_point3`` to ``trace_point0``, ``trace_index``, ``trace_flags``, ``trace_valid``
     - met3
     - y 1,095.82 to 1,748.62
   * - south
     - ``scan_in``, ``sample_rst_n``, ``sample_clk``, ``scan_en``, ``test_mode``, ``fabric_clk``,
       ``fabric_rst_n``, ``scan_out``
     - met2
     - x 898.15 to 932.19

The neighbours are the ADC capture on the west, the sweep control in the notch, the AHB fabric
on the north, the trace averager on the east, and the clock, reset and test distribution on the
south. Each pin's exact place is in the LEF of its revision. Every pin is at the same place in
both revisions, except that the east pins lie on the reduced revision's east edge
(x = 1,835.74) at the same heights.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - port
     - what you must provide
   * - ``sample_clk``
     - 90 MHz, the clock of the ADC capture neighbour
   * - ``fabric_clk``
     - 50 MHz, asynchronous to ``sample_clk``
   * - ``sample_rst_n``
     - low for at least 4 ``sample_clk`` cycles. It may be asserted and released at any time,
       because the block synchronises it on both edges.
   * - ``fabric_rst_n``
     - low for at least 4 ``fabric_clk`` cycles, released synchronously to ``fabric_clk``. The
       block uses it as the AHB system reset without a release synchroniser and times its
       recovery and removal.

Both clocks must run during a reset of either domain. At power-up, let ``sample_rst_n`` fall at
least 3 ``fabric_clk`` cycles before ``fabric_rst_n`` rises, because the ``CTRL`` read-back and
the coefficient guard follow the sample domain's running state, which only a sample reset
defines. After that the two resets need no order: either may come first, and they may overlap
or coincide. The reset simulation (``make reset-sim``) starts from an unknown state with the bus
idle, and runs with the fabric reset leading the sample reset by 60 ns, with both together, and
with the fabric reset 30 ns behind. :doc:`interface` gives what each reset clears.

The block takes ``sweep_start`` from the third ``sample_clk`` edge after ``sample_rst_n`` rises,
and a pulse before that edge is lost together with its sweep. The edges count from the first one
at which the rising pin meets the synchroniser's setup time. If you release ``sample_rst_n``
without regard to ``sample_clk``, send no ``sweep_start`` before the fourth edge.

``sweep_start`` and ``sweep_dir`` belong to the sample of ``adc_ref_short_i`` that arrives in
the same cycle, and they follow that stream's skew (``REF_SKEW`` bits 3:0). Drive them so that
they arrive with ``adc_ref_short_i``'s samples, whatever the other skews are.

Clock insertion delay
~~~~~~~~~~~~~~~~~~~~~

Balance the chip's clock tree against the insertion delay below, which is the mean latency from
the block's clock pin to its registers' clock pins, without derates. Skew is the spread of the
registers' latencies. The six SRAMs are on the ``sample_clk`` tree, and their latencies, which
rest on the macros' typical view at every corner, are estimates. The figures come from
``make clock-report`` on the final layouts of the release run (``runs/release.rst``), each
corner with its own extracted parasitics.

.. list-table::
   :header-rows: 1
   :widths: 16 16 17 17 17 17

   * - corner
     - clock
     - base, mean (ns)
     - base, skew (ns)
     - reduced, mean (ns)
     - reduced, skew (ns)
   * - ss_100C_1v60
     - ``sample_clk``
     - 2.728
     - 0.153
     - 3.059
     - 0.156
   * - ss_100C_1v60
     - ``fabric_clk``
     - 2.743
     - 0.032
     - 3.088
     - 0.089
   * - tt_025C_1v80
     - ``sample_clk``
     - 1.521
     - 0.083
     - 1.678
     - 0.079
   * - tt_025C_1v80
     - ``fabric_clk``
     - 1.576
     - 0.013
     - 1.811
     - 0.050
   * - ff_n40C_1v95
     - ``sample_clk``
     - 1.026
     - 0.062
     - 1.121
     - 0.056
   * - ff_n40C_1v95
     - ``fabric_clk``
     - 1.059
     - 0.008
     - 1.214
     - 0.031
   * - ss_100C_1v60
     - ``sample_clk`` at the SRAMs
     - 2.707 (estimate)
     - 0.114
     - 3.024 (estimate)
     - 0.124

``sample_clk`` has 6,296 registers and ``fabric_clk`` 268. Note that the reduced revision's trees
are about 0.33 ns longer at ss than the base's, so a chip tree balanced for one revision must be
balanced again for the other. In the shift mode the tester drives one clock into both pins, and
the two trees then differ by the gap between their means.

Port budgets
------------

The block is timed with the external delays below, with inputs driven by
``sky130_fd_sc_hd__buf_4`` and every output loaded with 10 fF. These assumptions hold for every
port in every mode, because every neighbour is an on-chip block in the same row of the
floorplan. The minimum external delay is 0 ns on every port. Keep your side of each interface
within its budget.

.. list-table::
   :header-rows: 1
   :widths: 26 8 16 16 34

   * - ports
     - dir
     - clock
     - external delay
     - left to the block
   * - ``adc_``
     - in
     - ``sample_clk``
     - 5.0 ns
     - 6.1 ns of 11.1 ns
   * - ``sweep_``
     - in
     - ``sample_clk``
     - 4.4 ns
     - 6.7 ns of 11.1 ns
   * - ``ahb_``, ``fabric_rst_n``
     - in
     - ``fabric_clk``
     - 10 ns
     - 10 ns of 20 ns
   * - ``ahb_``
     - out
     - ``fabric_clk``
     - 10 ns
     - 10 ns of 20 ns
   * - ``trace_``
     - out
     - ``sample_clk``
     - 4.4 ns
     - 6.7 ns of 11.1 ns
   * - ``scan_in[14:0]``, ``scan_out[14:0]``
     - in, out
     - ``sample_clk``
     - 2.0 ns
     - 9.1 ns of 11.1 ns
   * - ``scan_in[15]``, ``scan_out[15]``
     - in, out
     - ``fabric_clk``
     - 2.0 ns
     - 18 ns of 20 ns
   * - every other port in the shift mode
     - in, out
     - shift clock
     - 10 ns
     - 30 ns of 40 ns

Each external delay counts from the mean arrival of its clock at the block's registers, not
from the clock pin, so your side of an interface gets the block's insertion delay as well. In
the block's own SDC a sign-off helper finds that arrival on the layout. The hand-off SDCs write
it in as numbers instead, taken from the register nearest the mean, with the early and late
arrival that the 5% derates give it. ``sample_rst_n`` has no budget: the block bounds every path
from it to one sample period and checks no hold there.

Constraints
-----------

Each hand-off SDC holds one mode at one corner and needs no other file. It is written by
``scripts/handoff_sdc.tcl`` from ``constraints/svc_func.sdc`` or ``constraints/svc_shift.sdc`` and
the common file they source, with the clock arrivals of the revision's routed netlist at that
corner, and its header says so. The functional mode holds ``scan_en`` and ``test_mode`` at 0, and
the shift mode holds both at 1. Read the SDC of the corner that your session times, with the
clocks propagated. The hand-off check reads each of them in ``sta`` in a session that may source
no file, and fails on any error or warning.

The reference arrivals written into the SDCs are these (ns, early and late), from the run of
``make handoff`` on the release layouts.

.. list-table::
   :header-rows: 1
   :widths: 20 20 30 30

   * - corner
     - clock
     - base
     - reduced
   * - ss_100C_1v60
     - ``sample_clk``
     - 2.591, 2.864
     - 2.906, 3.211
   * - ss_100C_1v60
     - ``fabric_clk``
     - 2.606, 2.880
     - 2.917, 3.224
   * - ss_100C_1v60
     - shift clock
     - 2.592, 2.865
     - 2.907, 3.213
   * - tt_025C_1v80
     - ``sample_clk``
     - 1.445, 1.597
     - 1.594, 1.762
   * - tt_025C_1v80
     - ``fabric_clk``
     - 1.497, 1.655
     - 1.716, 1.897
   * - tt_025C_1v80
     - shift clock
     - 1.447, 1.600
     - 1.600, 1.768
   * - ff_n40C_1v95
     - ``sample_clk``
     - 0.974, 1.077
     - 1.065, 1.177
   * - ff_n40C_1v95
     - ``fabric_clk``
     - 1.006, 1.112
     - 1.153, 1.275
   * - ff_n40C_1v95
     - shift clock
     - 0.976, 1.078
     - 1.069, 1.181

Timing views
------------

Each Liberty view is the functional mode of one revision at one corner, written by the router in
a session that loads only that corner's cells, with the SRAMs' typical view. Its library is
named after the corner (``svc_ss_100C_1v60`` and so on), and ``scripts/liberty_corner.tcl``
writes in the corner's process, voltage and temperature from the kit's cell library, with an
``operating_conditions`` group as the default. The inputs carry setup and hold arcs against their
clock pin, the outputs clock-to-output arcs, and the clock pins their pulse-width and period
checks. The arcs include the clock tree.

The views were written without the inputs' driving cell, so that its delay is not counted twice.
The clock-to-output arcs are written without derates, while the inputs' setup and hold arcs
already hold the block's 5% derates. Give the ``svc`` instance cell derates of 0.95 early and
1.05 late, as the block's SDC sets them for the whole design.

The hand-off check times each view in a wrapper with the hand-off SDC of its corner and compares
every port's setup and hold slack with the routed block's at that corner (netlist, SPEF and the
project's SDC, timed as sign-off times it). It fails where a view's slack is more than 30 ps
looser than the block's, or more than 100 ps tighter. A view can be tighter by up to a tree's
skew, because its arcs merge a port's paths to registers of different clock latency. The reduced
revision's ``fabric_clk`` tree spreads 0.089 ns at ss. The run of ``make handoff`` on the release
layouts passed on every corner of both revisions. A negative difference is a view tighter than the
block.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - corner
     - base, largest difference
     - reduced, largest difference
   * - ss_100C_1v60
     - -12 ps (setup, ``sweep_dir``), -21 ps (hold, ``ahb_hsel``)
     - -23 ps (setup, ``sweep_dir``), -78 ps (hold, ``ahb_hready``)
   * - tt_025C_1v80
     - -5 ps (setup, ``sweep_dir``), +7 ps (hold, ``sweep_dir``)
     - -11 ps (setup, ``sweep_dir``), -55 ps (hold, ``ahb_hready``)
   * - ff_n40C_1v95
     - -5 ps (setup, ``sweep_dir``), -10 ps (hold, ``ahb_hsel``)
     - -6 ps (setup, ``sweep_start``), -32 ps (hold, ``ahb_hready``)

In ``make handoff-bad-inputs`` the base's ``ff_n40C_1v95`` view timed at ``ss_100C_1v60`` had 747
of 762 port slacks outside these bounds and failed the check, as it should.

The views hold no path exceptions. These matter at the boundary:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - constraint of the block
     - in the views, and what you must do
   * - ``set_max_delay`` one sample period from ``sample_rst_n``, without clock latency, and
       ``set_false_path -hold`` from it
     - The pin has no hold arc. Its setup arcs are the synchronisers' recovery against the clock
       pin, about 3 ns looser than the block's own bound at ss, and carry no requirement of the
       block. Treat ``sample_rst_n`` as an asynchronous input (``set_false_path -to`` the pin).
   * - ``set_case_analysis`` on ``scan_en`` and ``test_mode``
     - Neither pin has an arc, and the block times neither, since every mode holds both
       constant. Hold both at 0 in operation, and change them only while the clocks are
       stopped.
   * - crossings between ``sample_clk`` and ``fabric_clk`` (``-from`` one clock ``-to`` the other)
     - Left out by the router, which takes no exception with ``-to``. No path from or to a port
       crosses the clocks, so no arc changes.

``ahb_hburst``, ``ahb_hprot`` and ``ahb_htrans[0]`` reach no register and have no arcs. The
views model the functional mode alone. For the shift mode, time the block flat with its netlist,
SPEF and ``svc_shift_CORNER.sdc``.

The SRAM macros have a typical view only (tt, 25 C, 1.8 V), which serves every corner with a
10% derate either way. Every figure here that rests on paths through the SRAMs or on their clock
pins is an estimate, at ss and ff in particular.

Power
-----

Met5 belongs to the chip grid. Over the block it carries only horizontal supply straps, which
the chip grid continues at the block's edges, and the block routes its signals on met1 to met4.
The straps below are drawn by ``flow/pdn.tcl`` with the widths and pitch of
``flow/settings.tcl``. Heights are strap centres from the block's south edge.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * -
     - VSS
     - VDD
   * - width
     - 1.6 um
     - 1.6 um
   * - pitch
     - 27.0 um
     - 27.0 um
   * - first and last strap
     - 4.33 um, 1,867.33 um
     - 17.83 um, 1,853.83 um
   * - straps at the pitch
     - 70
     - 69
   * - straps over the delay macros' ring rows
     - 36.38 um, 715.02 um
     - 39.78 um, 711.62 um

The VDD and VSS straps are 13.5 um apart. The four straps over the ring rows lie off the pitch
and end at the block's edges like the others. Below the notch (under y = 973.76 um) every strap
runs from the west edge to the east edge, the last at y = 962.83 um. Above it, from
y = 976.33 um, the straps start on the notch's east edge, x = 1,092.96 um, and run to the east
edge. Join the chip grid's met5 straps to
every strap end, at the same heights, on the west edge, the notch's east edge and the east edge.
These ends are the block's feed points, 142 on VDD and 144 on VSS, listed in each revision's
``power_sources.toml``.

The block's static drop of 3% of the supply on each rail is counted from the feed points, so the
drop of the chip grid up to them comes on top and is the chip's share. The six macros count
42 mW of the block's power, and sign-off adds the cells' power from the activity of the workload
run.

Scan
----

.. list-table::
   :header-rows: 1
   :widths: 22 10 68

   * - port
     - dir
     - use
   * - ``scan_en``
     - in
     - 1 during shift. It also enables every clock gate, so all chains shift.
   * - ``test_mode``
     - in
     - 1 in test. It takes ``sample_rst_n`` straight to the sample domain's reset, without the
       synchroniser.
   * - ``scan_in[15:0]``
     - in
     - chain inputs
   * - ``scan_out[15:0]``
     - out
     - chain outputs

.. list-table::
   :header-rows: 1
   :widths: 20 25 55

   * - chains
     - clock
     - flip-flops
   * - 0 to 14
     - ``sample_clk``
     - 419 or 420 each, 6,296 in all
   * - 15
     - ``fabric_clk``
     - 268

Hold ``scan_en`` and ``test_mode`` at 0 in operation. To shift, set both to 1 and drive the
25 MHz shift clock on ``sample_clk`` and ``fabric_clk``. Chain k runs from ``scan_in[k]`` to
``scan_out[k]``, and no chain crosses a clock domain. Hold ``fabric_rst_n`` high while you shift,
because the fabric domain's flip-flops reset asynchronously. The chains are the same in both
revisions. ``make scan-sim`` shifts through every chain of the routed netlist. No capture
patterns were run.

Reduced revision
----------------

The trace averager's long-sweep option needs a strip along the whole east edge, equal to 7% of
the block's free area. As built, the strip is 81 sites or 37.26 um wide, and the reduced
outline is 1,835.74 by 1,873 um. The reduced revision gives up that strip and is otherwise the
same block:

- its netlist is equivalent to the base's,
- every pin on the west, north and south edges and on the notch stays exactly where it is,
- the east pins keep their order and heights along the new east edge,
- the north and south edges are shorter by the strip's width, and none of their pins lies in
  the strip,
- every target of the base is met.

What you must take from the reduced revision's own folder: its LEF and GDS, its views, whose
arcs and clock insertion delay differ from the base's (see `Clock insertion delay`_), its SPEF,
and its SDCs, whose reference arrivals are its own. The east feed points move with the east edge
to x = 1,835.74 um.

ECO revisions
-------------

Release 1.1 adds one functional change to both outlines: a write of ``CTRL`` with ``ENABLE`` = 1
while ``GRID_STEP`` holds 0 is answered with ERROR and changes nothing (:doc:`interface`, section
Refused starts). Every other answer, every port, pin, outline, clock tree and feed point is that
of release 1.0, so a chip that integrates release 1.0 takes the ECO revision in its place without
any other change. The change lies in the fabric domain's control logic and its AHB responses.

The ECO revisions are made from the routed databases of release 1.0. Only the cells of the changed
logic are added, sized or removed, and no cell of release 1.0 moves. The numbers, the slack before
and after, and the sign-off results are in the run record ``runs/eco.rst``. Take the views,
SPEF and SDCs of the ECO revision from its own folder, since the new cells and their wires sit on
the AHB paths and on nets next to the clock trees. Port budgets and clock insertion delays of the
release 1.0 tables above still hold within the sign-off's 2% record tolerance.

Spare cells and the metal-only ECO
----------------------------------

The spare-cell revisions, ``svc_spare`` and ``svc_reduced_spare``, are the ECO revisions of
release 1.1 with clusters of unused gates and flip-flops in free sites of their base layers
(:doc:`specification`, section Spare cells). Their function, ports, pins, outline, clock trees
and feed points are those of release 1.1, and no cell of release 1.1 moved. They are the base
layers that a chip of this block takes to tapeout, so that a later fix needs new metal masks only.

Release 1.2, ``svc_metal`` and ``svc_reduced_metal``, is one such fix: a start with ``RATIO``
outside 0x1000 to 0x4000 is refused as well (:doc:`interface`, section Refused starts). It
rewires 17 spare cells of the two clusters beside the AHB slave and the hand-over and adds,
removes, moves or resizes no cell, so every base layer is that of the spare-cell revision, and
the same fill stands in the same sites. Against the spare-cell revision of its outline:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - masks
     - state
   * - every layer below li1 (wells, diffusion, poly, implants, licon)
     - unchanged
   * - li1, mcon, met1, via, met2, via2, met3, via3, met4
     - changed: wire of the rewired nets and of the nets moved to reach the spares' pins
   * - via4, met5
     - unchanged: they carry only the supply straps

met4 and via3 change because two nets that the change must tap, bit 8 of ``RATIO`` and the start
term of the refusal, have wire on met4 in the spare-cell revision, and the router either routes
such a net anew on the lower layers or adds wire to it on met4. Take every file of a release 1.2
revision from its own folder. Its GDS shares the base layers with the spare-cell revision's, and
its views, SPEF and SDCs follow its own wiring.

Speed grade
-----------

The analyzer's faster model samples at 100 MHz, and it takes ``svc_fast`` in the base outline or
``svc_reduced_fast`` in the reduced outline. Each is a drop-in for the 90 MHz revision of the same
outline.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - item
     - 90 MHz revisions
     - speed grade
   * - revisions
     - ``svc``, ``svc_reduced`` and their ECO, spare-cell and metal-only ECO revisions
     - ``svc_fast``, ``svc_reduced_fast``
   * - ``sample_clk``
     - 11.111 ns
     - 10.0 ns
   * - ``fabric_clk``, shift clock
     - 20 ns, 40 ns
     - the same
   * - function
     - that of the revision's release
     - release 1.2's, with both refusals (``GRID_STEP`` = 0 and ``RATIO`` outside 0x1000 to 0x4000)
   * - die, pins, pin order, abstract footprint
     - the outline's
     - the same as the 90 MHz revision of the same outline
   * - latency beyond ``LEAD``
     - 32 + detector skew
     - the same
   * - port budgets
     - ADC inputs 5.0 ns, sweep inputs 4.4 ns, AHB 10 ns, trace outputs 4.4 ns
     - the same, in nanoseconds
   * - SDC and Liberty
     - at 11.111 ns
     - at 10.0 ns (``constraints/svc_fast_func.sdc``)
   * - spare cells
     - in the spare-cell and metal-only ECO revisions only
     - in both revisions, placed before the function's cells

Both speed grade revisions are signed off. Both have their clock trees evened out on their
detailed routes, and their sample trees' registers spread 0.148 ns (``svc_fast``) and 0.129 ns
(``svc_reduced_fast``) at ss (``runs/fast_clock.rst``). At ss the registers' mean latency is
2.945 ns on ``sample_clk`` and 2.964 ns on ``fabric_clk`` in ``svc_fast``, against 2.651 ns and
2.621 ns in ``svc_reduced_fast`` (``make clock-report`` in the clean-checkout run of
``runs/release_1_6.rst``), so balance the chip's tree to the revision in use.

The chip's floorplan and the trace averager need no change for the speed grade. What differs is
the netlist, which is synthesized and laid out anew at 10 ns, the clock tree and the timing views.
Note that the neighbours keep the same input and output delays in nanoseconds at both clocks, so
the block's own share of each sample-clock port path is 1.111 ns shorter in the speed grade (5.0 ns
behind the ADC inputs, 5.6 ns behind the sweep inputs and ahead of the trace outputs). Take the SDC and Liberty of each revision from its own hand-off folder, and do not
mix the views of the two speed grades in one chip.


Southwest derivative
--------------------

The family's second analyzer chip, whose sweep-control block sits at the chip's southwest
corner, takes ``svc_southwest``. It carries release 1.2's function at 90 MHz, with the SDC and
port budgets of the 90 MHz revisions, and it is not a drop-in for ``svc``: the notch takes the
southwest corner of the same square, so the die, the abstract, the pin places and the feed
points differ. Every interface keeps its side, and along each edge the pins keep the order of
``flow/svc.pins``.

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - item
     - ``svc_southwest``
   * - bounding box
     - 1,873 by 1,873
   * - notch (width by height)
     - 1,092.96 by 899.24, at the southwest corner
   * - notch's inner corner
     - (1,092.96, 899.24)
   * - corners, anticlockwise
     - (1092.96, 0), (1873, 0), (1873, 1873), (0, 1873), (0, 899.24), (1092.96, 899.24)
   * - area of the L (um2)
     - 2,525,296

.. list-table::
   :header-rows: 1
   :widths: 18 36 14 32

   * - edge
     - ports, in order
     - layer
     - span (um)
   * - west, above the notch
     - as in ``svc``
     - met3
     - y 936.70 to 1,106.70
   * - notch, north edge
     - ``sweep_start``
     - met2
     - x 1,081.23
   * - notch, east edge
     - ``sweep_dir``
     - met3
     - y 887.74
   * - north
     - as in ``svc``, spread over five stretches of the edge: x 3.45 to 17.25, 438.61 to 482.77,
       901.37 to 928.97, 1,348.49 to 1,394.03 and 1,814.01 to 1,831.95
     - met2
     - x 3.45 to 1,831.95
   * - east
     - as in ``svc``
     - met3
     - y 124.78 to 777.58
   * - south, east of the notch
     - as in ``svc``
     - met2
     - x 1,691.19 to 1,725.23

The bus pins lie over the gaps of the delay row that runs under the north edge, so that the bus
can cross it (:doc:`specification`, section Derivative sizes). Route the fabric's nets to them
from the north. The met5 straps keep ``svc``'s width and pitch, with the VSS straps from
y = 17.29 um to 1,853.29 um and the VDD straps from 30.79 um to 1,866.79 um. Above the notch they
run from the west edge to the east edge, and beside it they start on the notch's east edge. Join
the chip grid to every strap end on the west edge above the notch, the notch's east edge and the
east edge, 142 feed points on each net, listed in the hand-off's ``power_sources.toml`` and in
``signoff/svc_southwest.sources.toml``.

The clock enters at the leg's south edge and climbs the column east of the coefficient macros,
so its insertion delay differs from ``svc``'s. The figures below come from ``make clock-report``
on the development layout of ``runs/southwest.rst``. Balance the chip's tree to them, and take the
SDC, Liberty and LEF from the hand-off folder ``build/handoff/svc_southwest/``.

.. list-table::
   :header-rows: 1
   :widths: 20 20 30 30

   * - corner
     - clock
     - mean (ns)
     - skew (ns)
   * - ss_100C_1v60
     - ``sample_clk``
     - 2.990
     - 0.202
   * - ss_100C_1v60
     - ``fabric_clk``
     - 3.016
     - 0.019
   * - tt_025C_1v80
     - ``sample_clk``
     - 1.670
     - 0.106
   * - tt_025C_1v80
     - ``fabric_clk``
     - 1.701
     - 0.010
   * - ff_n40C_1v95
     - ``sample_clk``
     - 1.125
     - 0.076
   * - ff_n40C_1v95
     - ``fabric_clk``
     - 1.144
     - 0.011
