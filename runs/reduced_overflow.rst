Global-route overflow of the reduced revision
=============================================

The reduced revision (:doc:`reduced`, commit e08dd84) ended global routing with 1,039 gcells over
the adjusted capacity, against the base's 267. This run found where the overflow lay and why, and
changed the outline stage, the placement density and the routed repair of the reduced revision.
Every trial was judged at global route (``build/svc_reduced/grt.log`` and ``grt_congestion.rpt``).
Only the committed candidate was routed in detail and signed off, at commit 4a3d1ab.

Where the overflow was
----------------------

The router's congestion report was read as markers over the placed design in the OpenROAD GUI,
and binned by region. Two places held nearly all of it: the channel between ``u_delay2`` and
``u_delay3``, where vertical edges ran one to three tracks over along most of its height, and
the passage above ``u_delay3``, from the channel's mouth to the corner below the east edge of
``u_coef_lo``::

    [INFO GRT-9011] Tightest area (1393.8, 676.2) (1421.4, 703.8) um: 128% of what detailed routing can fill; 1.0% of the die is above 100%.
    grt: 1039 gcells over the adjusted capacity

.. list-table:: Overflowing gcell edges by region, from the last congestion report of each run
   :header-rows: 1

   * - region
     - base
     - before
     - after
   * - channel between ``u_delay2`` and ``u_delay3``, below its mouth
     - 1
     - 234
     - 42
   * - mouth of that channel
     - 96
     - 80
     - 7
   * - passage above ``u_delay3`` (x from 1,400 um, y 700 to 980 um)
     - 105
     - 403
     - 303
   * - rest of the passage, notch corner, east column, north edge, other channel
     - 15
     - 130
     - 197

Why
---

The four suspects were checked in turn.

- The east column beside ``u_delay3`` is 23.56 um wide after the strip, against 60.8 um in the
  base. No edge in it overflowed, and only 6 routed nets of the base used it.
- The moved ``trace_`` pins are reached from buffers within 40 um of the east edge, and the
  east column above the passage held under 6% of the overflow.
- The soft blockages that the reduced revision keeps from the base held about as many cells as in
  the base (19 against 24 in the mouth of the channel between ``u_delay2`` and ``u_delay3`` after
  placement). The one that was clipped at the strip now covers only rows that the strip took away.
- The density of 0.70 was the cause. In 8% less room the same cells (65,400 um2 above
  ``u_delay3``) were packed to the target, about 67% of the rows there against 62% in the base,
  and the nets on the overflowing edges there were short: their median half-perimeter was 57 um,
  against 153 um in the base. The router takes capacity from gcells with many pins, so the local
  nets overflowed.

The density could not simply go back to the base's 0.65. At 0.65 alone the placer spread the
cells into the six tie rows under the delay macros (907 cells against 342 at 0.70) and into the
channels (875 cells against 586 in the channel between ``u_delay2`` and ``u_delay3`` at global
route). The tie rows are a dead end that only the channels lead out of, and the channels were
already full with what the macros need: their port-0 pins lie between 187 and 626 um, and the
read registers that the base left at the channel foot send each bit down the channel and back
up. Both channels overflowed (1,636 gcells).

Fix
---

``flow/reduced.tcl`` now keeps global placement out of the tie rows with a soft blockage, and out
of the corner below the east edge of ``u_coef_lo``, sized like the base's channel mouths: 40 um
along each of the macro's two edges and 35 um (halo and 20 um) out from them. Every route
between the east column and the rest of the block turns at that corner, and slew-repair buffers
had crowded it (73 against 23 in the base). The port-1 ties are still moved into the tie rows
after global placement, and the legalizer may use them. ``flow/reduced.mk`` places at 0.65
again. The rows are unchanged, so the free area is that of :doc:`reduced`.

.. list-table:: Trials at global route; gcells over the adjusted capacity after the first routes and at the end of the stage
   :header-rows: 1

   * - trial
     - first routes
     - end of stage
     - setup at ss (ns)
   * - before: density 0.70
     - 782
     - 1,039
     - +0.338
   * - density 0.65
     - 1,978
     - 1,636
     - +0.244
   * - 0.70, tie rows and channel feet below the lowest port-0 pin (187 um) blocked
     - 875
     - 1,011
     - +0.670
   * - 0.65, tie rows and channel feet blocked
     - 888
     - 1,112
     - +0.913
   * - 0.70, tie rows blocked
     - 1,836
     - 1,769
     - +0.289
   * - 0.65, tie rows blocked
     - 649
     - 695
     - +0.877
   * - 0.65, tie rows and the corner blocked (5f1f0b3)
     - 390
     - 571
     - +0.615
   * - the same with inverting buffers barred (8ce1eba, committed)
     - 636
     - 761
     - +0.321

Blocking the channel feet pushed the channel's registers up into its upper half, whose rows then
overflowed in both channels, so that blockage was dropped. A partial blockage that held the
passage above ``u_delay3`` to 62% was tried first and stopped at legalization. The legalizer and
the placement check took it as a hard blockage (1,352 fixed taps reported under it), and the
legalized HPWL rose to 1.99 m against 1.52 m, so it was not routed.

Two more changes were needed before the candidate of 5f1f0b3 passed the floorplan check.
Timing-driven placement put a ``bufinv_8`` between the tail of chain 9 and ``scan_out[9]``, which
the check does not trace, so inverting buffers are barred for the reduced revision. The repair at
global route then sized up over 3,000 cells on paths that met, and the final design held 48.5% of
the free area against at most 48.3%. ``flow/reduced_route.tcl`` now gives setup slack back for
area on the extracted wires and routes the changed nets again. The buffers of ``test_mode`` are
held out of that recovery, since case analysis hides their slew: without that a shrunk buffer
drove the reset select at 2.19 ns. Barring the inverting buffers changed the placement, and with
it the overflow, from 571 to 761 gcells, so figures of single runs that lie closer than about 200
gcells say little.

Results
-------

.. list-table:: Reduced revision before (e08dd84) and after (4a3d1ab), with the base
   :header-rows: 1

   * - figure
     - base
     - before
     - after
   * - gcells over the adjusted capacity after the first routes
     - 261
     - 782
     - 636
   * - gcells over the adjusted capacity at the end of global route
     - 267
     - 1,039
     - 761
   * - tracks over in the last congestion report (GRT-9010)
     - 255
     - 1,230
     - 647
   * - tightest area, share of what detailed routing can fill
     - 105%
     - 128%
     - 119%
   * - HPWL after legalization (m)
     - 1.48
     - 1.52
     - 1.59
   * - detailed-route wire length (m)
     - 1.79
     - 1.82
     - 1.88
   * - setup at ss at the end of global route (ns)
     - +0.089
     - +0.338
     - +0.321
   * - slew misses mended on the routed design
     - not run
     - 39
     - 29 and 3 in two rounds, none after the recovery
   * - router markers, antenna violations after the routed repair
     - 0, 0
     - 0, 0
     - 0, 0
   * - utilization of the free area, floorplan check on the final DEF
     - 44.1%
     - 47.7%
     - 47.4%

Sign-off
--------

On 4a3d1ab, ``signoff run signoff/svc_reduced.toml --only timing,routing,antenna,drc,frozen,placement
--out build/signoff-reroute -j 4`` passed every check that it ran::

    PASS  electrical   19 of 19 items passed, 124 s
    PASS  slack        48 of 48 items passed, 125 s
    PASS  frozen       4 of 4 items passed, 190 s
            note: pins: frozen.except allows 149 changes
    PASS  routing      5 of 5 items passed, 199 s
    PASS  drc          3 of 3 items passed, 712 s
    SIGNOFF PARTIAL svc_reduced (not signed off): 13 passed; not run: lock, design, bench, coverage, mutants, gatesim, size, equiv, rtl, structure, crossings, macros, grid, power, ir, lvs, rebuilt, levels, goals, faults, record

The placement, antenna, parasitics, corners, clocks, sdc, constrained and exceptions checks passed
as well. Paths through the SRAMs rest on their typical-only views, so their slack is an estimate.

.. list-table:: Worst slack at sign-off (ns), 4a3d1ab
   :header-rows: 1

   * - mode
     - corner
     - setup
     - hold
   * - func
     - ss_100C_1v60
     - +0.188
     - +0.426
   * - func
     - tt_025C_1v80
     - +2.866
     - +0.196
   * - func
     - ff_n40C_1v95
     - +3.615
     - +0.086
   * - shift
     - ss_100C_1v60
     - +14.667
     - +0.426
   * - shift
     - tt_025C_1v80
     - +16.444
     - +0.160
   * - shift
     - ff_n40C_1v95
     - +17.192
     - +0.074

Setup at ss fell from +0.642 ns in :doc:`reduced` to +0.188 ns, most of it given back for area by
the routed recovery; the candidate of 5f1f0b3, before it, had +0.583 ns. Worst hold is +0.074 ns
against +0.092 ns. The standard-cell area is 432,799 um2, clock skew 0.393 ns and port skew
0.271 ns, all within sign-off's bars. Sign-off's frozen check kept the logic and every pin but the
``trace_`` pins in place. The floorplan check (``make reduced-check``) passed on the placed and the
final design, with 47.4% of the 913,790 um2 free and the pins of every edge in order. The other
checks of sign-off, the whole run with ``--record``, and the project's ``scan-sim``, ``reset-sim``
and ``clock-report`` were not run on this layout.

What limits it
--------------

Most of the rest of the overflow lies in the passage above the west half of ``u_delay3`` and in
the halo along its top, where the horizontal edges between x = 1,480 and 1,590 um run over. Every
net between the east column, the coefficient channel's east mouth and the rest of the block
crosses there, and the passage's height is set by the macros. The strip took 37 um from the east
column and the passage but none of their logic, so that cut stays about three times as full as in
the base. Fewer nets across it would need logic moved west of it, or a taller passage. The
tightest area is now the halo between the notch and ``u_coef_lo`` (1104.0, 1117.8 to 1131.6,
1145.4 um, 119%), where 34 edges run one track over.

The area recovery gives the slack back in one step or not at all, and at a margin of 0.1 ns it
recovered nothing, so it runs at 0.05 ns. It leaves +0.067 ns of setup at ss on the routed
estimate. A new start database, such as the base's coming L outline, may land on the other side
of that step, and the utilization and the setup margin should then be checked again.

On the L base
-------------

Rebuilt from the base on the L die (:doc:`l_outline`, with the tree of :doc:`clock_skew`) and with
``bufinv`` cells allowed again, since the floorplan check now traces them on the chains, the
reduced revision ended global routing with 773 gcells over the adjusted capacity (the base 553).
The routed recovery took the cell area from 447,742 to 435,820 um2, and the whole sign-off passed
with +0.164 ns of setup at ss, +0.082 ns of hold and 47.7% of the free area (``runs/release.rst``).
Without the recovery the revision would stand at 49.0%, over the 48.3% that the floorplan check
and the configuration's goal allow.
