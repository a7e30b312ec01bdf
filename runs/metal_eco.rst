Metal-only ECO of release 1.2: a start with a ratio outside 16.0 to 64.0 is refused
===================================================================================

Release 1.2 refuses a write of ``CTRL`` with ``ENABLE`` = 1 while ``RATIO`` is below 0x1000 or
above 0x4000, as release 1.1 refuses one with a zero ``GRID_STEP`` (``doc/interface.rst``, section
Refused starts). The RTL change is ``eco/refuse_ratio.patch`` and the model and bench change
``eco/ratio_bench.patch`` (``runs/ratio_bench.rst``). The change is made in metal only, from the
spare cells of each spare-cell revision (``runs/spares.rst``): ``flow/metal_eco.tcl`` wires the
gate list, ``flow/hold_route.tcl`` routes the changed nets, and the release flow's fill, views and
GDS follow. The figures come from the development build with the scripts of commit 20b5ce2, and from
``signoff run signoff/svc_metal.toml --record`` and
``signoff run signoff/svc_reduced_metal.toml --record`` on it, both SIGNOFF PASS (30 passed).

The gate list
-------------

Release 1.1's refusal is ``eco_cell_3``, an AND4 of the start term (the write of ``CTRL`` with
``ENABLE`` set) and the zero-pitch compare. Its net feeds three gates, each as one input of an
OR: ``eco_cell_0`` (a NOR3), ``eco_cell_20`` (a NOR2) and ``eco_cell_8`` (an O21AI). The new term
r, the start term AND the ratio outside its range, is ORed into another input of each of the
three, which gives the same function as ORing it into the refusal, and leaves the refusal's own
net, which has wire on met4, with the pins it had.

.. list-table::
   :header-rows: 1
   :widths: 18 10 52 20

   * - gate
     - function
     - inputs
     - meaning
   * - ``ratio_any_a``, ``_b``, ``_c``
     - OR4
     - ``RATIO`` bits 3:0, 7:4, 11:8
     - a bit set in the group
   * - ``ratio_any_d``
     - OR4
     - bits 12 and 13 (C and D stay tied low)
     -
   * - ``ratio_low_bits``
     - OR4
     - the four groups
     - bits 13:0 not all 0
   * - ``ratio_from_16``
     - OR4
     - ``ratio_any_d``, bit 14
     - bits 14:12 not all 0
   * - ``ratio_to_64``
     - A21OI
     - A1 bit 14, A2 ``ratio_low_bits``, B1 bit 15
     - ``RATIO`` at most 0x4000
   * - ``ratio_outside``
     - NAND2
     - ``ratio_from_16``, ``ratio_to_64``
     - below 0x1000 or above 0x4000
   * - ``start_ratio_n``
     - NAND2
     - write data bit 0 (``eco_cell_3/A``), ``ratio_outside``
     -
   * - ``index_other``
     - OR4
     - the AHB slave's index register, bits 3:0
     - the address is not ``CTRL``
   * - ``refuse_ratio_a``
     - NOR4
     - not-start (``eco_cell_14/A``), ``index_other``, not-write (``eco_cell_26/C``),
       ``start_ratio_n``
     - r
   * - ``refuse_ratio``
     - BUF
     - ``refuse_ratio_a``
     - r, driven to the three gates
   * - ``into_cell_0``
     - OR4
     - ``eco_cell_0/C``'s net, r
     - takes ``eco_cell_0/C``
   * - ``into_cell_20_n``, ``into_cell_20``
     - NOR2, INV
     - ``eco_cell_20/A``'s net, r
     - takes ``eco_cell_20/A``
   * - ``into_cell_8_n``, ``into_cell_8``
     - NOR2, INV
     - ``eco_cell_8/A2``'s net, r
     - takes ``eco_cell_8/A2``

When bit 15 is set, ``ratio_to_64`` is 0 and the ratio is outside, whatever ``ratio_from_16``
holds, so bit 15 enters once. The address compare is made again from the index registers, because
the NAND3B that makes it in release 1.1 drove the extra wire to the cluster at 1.11 ns of
transition. Each gate takes the free spare of its function nearest the cells that drive its
inputs, from the two compare clusters beside the AHB slave and the hand-over. 17 spares are used
in each revision. The review of release 1.2 (``doc/design_review.rst``) evaluated the list for all 65,536 values of
``RATIO`` and for every combination of the cone's control inputs, and sign-off's ``equiv`` check
proved each netlist equal to the synthesized release 1.2 RTL.

Nets and masks
--------------

``flow/metal_eco.tcl`` takes the wire off the nets that lose a pin (the three nets that the moved
inputs leave and the two clusters' tie nets) and keeps it on the nets that only gain pins. The
router keeps that wire and adds to it. Nets with li1 or met1 wire within 0.14 um of a pin of the
used spares are freed, unless they have wire on met4, and the router may add no cell: antennas
are cured with metal bridges alone (``-bridge_antennas``).

Compared with its spare-cell revision, the wiring of 55 nets differs in the base and 62 in the
reduced revision (the DEFs' NETS sections compared net by net). The masks that change, and why
none of them could be kept:

.. list-table::
   :header-rows: 1
   :widths: 22 18 60

   * - mask
     - nets (base, reduced)
     - why it changes
   * - li1, mcon
     - 55, 62
     - every new or rerouted connection to a cell pin is an mcon with its li1 enclosure
   * - met1, via, met2
     - 55, 62 (met2 61)
     - the new nets and the tapped nets reach the spare pins on them
   * - via2, met3
     - 40, 50
     - routes between the clusters and the registers and gates of the start run on met3
   * - via3, met4
     - 12, 22
     - bit 8 of ``RATIO`` and the start term have met4 wire and must gain a pin, and the router
       either routes such a net anew on the lower layers or adds met4 wire to it (attempts
       below); with met4 changed, new nets were allowed on it for routability
   * - via4, met5
     - 0, 0
     - unchanged, kept by the ``[frozen]`` table's ``layers``

Every base layer is unchanged: sign-off's ``base_layers`` compares the same cells in the same
places, fill included.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - base spare
     - base metal-only ECO
     - reduced spare
     - reduced metal-only ECO
   * - setup slack, ss (ns)
     - +0.930
     - +0.930
     - +0.053
     - +0.047
   * - hold slack (ns)
     - +0.103
     - +0.103
     - +0.087
     - +0.087
   * - clock skew (ns)
     - 0.154
     - 0.154
     - 0.196
     - 0.198
   * - wire length (um)
     - 1,820,040
     - 1,822,002
     - 1,916,243
     - 1,918,697
   * - cells added / removed / moved / resized
     -
     - 0 / 0 / 0 / 0
     -
     - 0 / 0 / 0 / 0
   * - nets rerouted (sign-off; ceiling 112)
     -
     - 55
     -
     - 62
   * - static IR drop
     - 0.58%
     - 0.58%
     - 0.56%
     - 0.56%

The stage routed 61 nets in the base (45 whose pins changed, 23 of which kept their wire and only
gained pins, and 16 freed over the spares' pins) and 72 in the reduced revision (45 and 27). The
paths of ``u_cdc.req``, ``u_ahb.hreadyout`` and ``u_ahb.hresp`` through the new logic keep 3.5 ns
or more of setup slack at ss in the flow's own timing, all in the fabric domain. Sign-off's
``equiv`` check proved each final netlist equal to the synthesized release 1.2 RTL, and the whole
release 1.2 bench, coverage and mutants passed on the RTL and the netlist::

    SIGNOFF PASS svc_metal: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS svc_reduced_metal: 30 passed; not applicable: rebuilt, levels, faults, record

The project's checks (floorplan and spares, notch, scan shift, reset simulation, clock report)
passed on the base layout of the development build; the release run runs them on both
(``runs/release_1_2.rst``).

What failed on the way
----------------------

The first gate list moved the refusal's loads to a new OR of the old and the new term. It
worked, but it rerouted the refusal's net, which has wire on met4 from ``eco_cell_3`` down to its
loads. ORing the new term into the three loads' other inputs kept that net.

NOR4s of the smallest size in the first compare recipe, and the release 1.1 NAND3B that the
address compare came from, left seven pins above the 0.75 ns slew limit. The recipe took OR4s
and NOR4s of size 2, the address compare was made from the index registers, and the NOR4 of r
drives the three gates through a buffer.

With every gate taken from one cluster, bit 10 of ``RATIO`` reached 0.774 ns of transition at
ss in sign-off (0.75 ns allowed), on the longer wire to that cluster. Taking each gate's spare
nearest its drivers from both compare clusters shortened the taps.

Three attempts to keep met4 and via3 as the spare-cell revision has them failed, because bit 8 of
``RATIO`` and the start term's net have wire on met4 and must each gain a pin:

1. Obstructing met4 in the routing session, except over the wire of the nets that keep it, left
   23,124 shorts between the obstructions and the held wire, and the router still added met4 wire.
2. Giving the router met3 as its top layer makes it route anew every net with wire above it, so
   both nets lost their met4 wire. In the reduced revision that run also left 121 markers on met1
   to met3 around the cluster.
3. Routing the two nets first with met4 allowed, then the rest with met3 as the top, kept their
   old wire but added met4 wire to both (the start term's net got 114 new segments).

The ECO therefore routes with met4 as the top layer, and keeps via4 and met5.
