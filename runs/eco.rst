ECO of release 1.1: a start at a zero grid pitch is refused
===========================================================

Release 1.1 changes one answer of the block. A write of ``CTRL`` with ``ENABLE`` = 1 while
``GRID_STEP`` holds 0 gets ERROR and changes nothing (``doc/interface.rst``, section Zero grid
pitch). The change is made as an ECO on the routed databases of release 1.0 of both outlines,
with the RTL change as ``eco/refuse_zero_step.patch`` and the bench change as ``eco/bench.patch``
(``runs/eco_bench.rst``). The figures below come from the build of commit 2876516 and the
sign-off runs ``signoff run signoff/svc_eco.toml --record`` and
``signoff run signoff/svc_reduced_eco.toml --record``, both SIGNOFF PASS.

The change
----------

The refusal is one term in the fabric side of the settings hand-over (``rtl/svc_cdc.sv``). It
takes the write's data in the cycle that would raise the request, withholds the request, and
answers ``done`` with ``error``. The cones of three registers change: the request
``u_cdc.req`` and the AHB slave's ``u_ahb.hreadyout`` and ``u_ahb.hresp``. Only ``u_cdc.req`` and
``u_ahb.hresp`` change in function, since ``u_ahb.hreadyout`` takes 0 in the refusal cycle in both
releases. The coefficient
address step and the answer capture keep their functions, since the refused write is a ``CTRL``
write and the capture now takes the hand-over's own answer. Equivalence of release 1.0's
synthesized netlist with the patched RTL (the equivalence checker, run by hand) ends
NOT-EQUIVALENT at two compare points, with the suspects in the old next-state logic of
``u_ahb.hresp``. Sign-off's ``equiv`` check of each ECO netlist against the patched netlist
passes, which shows that no other register needed a change.

How the stage works
-------------------

``flow/eco.tcl`` reads the patched synthesized netlist and copies the fan-in cones of the three
registers into each routed database, stopping at registers, macros and ports. The cone is 47
cells with 57 inputs. Each input is joined at its register or behind its port buffer. The cells
that then drive nothing are removed (12 in the base, 11 in the reduced revision). New cells go
to the mean place of the cells that they join and are legalized with every cell of the start
locked. A repair of slew, load and setup follows on the new logic alone, with every cell of the
start and every net whose pins did not change held. ``flow/eco_route.tcl`` then routes the changed
nets in a session from the DEF in which every other wire is held as special wiring, except the
nets with wire or vias on li1, met1 or met2 over a new cell, and splices the new wiring into the
edited DEF. ``flow/eco_finish.tcl`` reads the result, checks antennas and times it, and the
release flow's fill, view and GDS stages finish it.

The ceilings on the frozen check's figures (``[[goal]]`` in both configurations) are derived from
the cone. Cells added are at most twice the cone (94): its 47 cells and at most one repair buffer
or size for each. Nets rerouted are at most 302: the cone's 104 nets (47 outputs and 57 inputs),
one net for each possible buffer (47), and as many again for nets over the new cells that the
router may move to reach their pins. No cell of the start moves or changes size.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure (sign-off)
     - base 1.0
     - base ECO
     - reduced 1.0
     - reduced ECO
   * - setup slack, ss (ns)
     - +0.932
     - +0.930
     - +0.164
     - +0.084
   * - hold slack (ns)
     - +0.101
     - +0.103
     - +0.082
     - +0.085
   * - clock skew (ns)
     - 0.137
     - 0.154
     - 0.158
     - 0.174
   * - cell area (um2)
     - 439,981
     - 440,369
     - 435,983
     - 436,447
   * - wire length (um)
     - 1,807,710
     - 1,817,020
     - 1,901,040
     - 1,912,820
   * - power (mW, estimate)
     - 110.44
     - 110.47
     - 110.22
     - 110.27
   * - cells added / removed / resized / moved
     -
     - 74 / 12 / 0 / 0
     -
     - 82 / 11 / 0 / 0
   * - nets rerouted
     -
     - 178
     -
     - 208

The ECO stage routed 358 nets in the base (137 whose pins changed and 221 freed over the new
cells) and 453 in the reduced revision (147 and 306). Sign-off counts as rerouted only the nets
whose wiring differs from the start. DRC, LVS, antennas, IR drop (0.58% and 0.56%), coverage
(99.5% of lines, 98.5% of branches) and mutants (100% and 95% caught) pass as in release 1.0.
Sign-off's closing lines::

    SIGNOFF PASS svc_eco: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS svc_reduced_eco: 30 passed; not applicable: rebuilt, levels, faults, record

The project's checks passed on the base ECO (floorplan and scan, notch, scan shift of 16 chains
and 6,560 flip-flops, reset simulation of the patched RTL and the netlist, clock report, and the
``POINTS`` wrap test with its bad input). On the reduced ECO only the floorplan and scan check was
run by hand before the release run, which runs them all.

What failed on the way
----------------------

With the router free to move other nets, the reduced revision's ECO rewired 361 nets and one net
of the start (``net14082``, between two inverters on the east column) came out at 0.868 ns of slew
against 0.75 ns. Holding every other wire as special wiring cured it, but then the router found
no access to 26 new pins under the held met1 and met2 wires (DRT-0073). Freeing the nets with
wire over a new cell let them be reached.

The first repair ran with only the start's cells held and buffered nets of the start from
placement estimates, the fabric reset tree among them (``eco_load_slew18203`` on
``fabric_rst_n``). Holding every net whose pins did not change kept the repair on the new logic.
At the flow's slew margin of 20% the new nets, routed round the held wiring, reached 0.98 ns of
slew. With half of each limit kept in hand they pass.

Open
----

The clock skew rose by 17 ps in the base and 16 ps in the reduced revision. Clock nets with vias on
met1 or met2 over new cells were routed again with the other freed nets: in the base four leaf
nets of ``sample_clk``, one leaf of the shadow settings' gated clock and five nets of
``fabric_clk``, two of them above the leaves; in the reduced revision six leaves of
``sample_clk``, two of the gated clock and three of ``fabric_clk``. Holding every clock net left
two new cells without pin access. Moving those cells away from the clock vias before routing was
not tried.

The reduced revision's setup slack fell by 80 ps on its worst path, from ``u_merge.merged[7]`` to
``u_grid.far_offset[169]``, which has no new cell and the same worst path as release 1.0. The
launch clock arrives 46 ps later, with 23 fF more on ``clknet_4_3_0_sample_clk`` (150 fF against
127 fF), a trunk net that stayed held, so the rise is coupling to new wires beside it. The data
path lost the other 35 ps in steps of 1 to 11 ps on nets that were held too. The margin is
+0.084 ns at ss.
