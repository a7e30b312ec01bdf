Reduced revision
================

The reduced revision gives up a strip along the whole east edge, 7% of the base's free area, to the
trace averager. ``flow/reduced.tcl`` builds it from the base's final database: it measures the free
area from the rows (983,314 um2 over a core height of 1,865.92 um), so the strip needs 36.89 um and
is rounded up to 81 sites, 37.26 um. The die becomes 1,835.74 x 1,873.00 um. The script takes out
fill, taps, diodes, wiring, the supply grid and both clock trees (485 cells) and 3,463 buffers,
cuts 686 rows at the new core edge, and moves the 149 ``trace_`` pins west by the strip at the
same heights. Every other pin and every macro stays where it is. The base's own stage scripts
then run on ``build/svc_reduced``: power grid, placement, repair, clock trees, global and detailed
routing, fill, views and GDS, with one more repair on the routed design
(``flow/reduced_route.tcl``).

``make reduced`` builds it, and ``make reduced-signoff`` runs ``signoff run
signoff/svc_reduced.toml``, the floorplan check with ``OUTLINE=reduced`` and the project's own
checks. ``make signoff`` runs both after the base.

What decided the flow
---------------------

- The reduced revision starts from the base's final database and not its placed one, because
  repair after the base's clock tree rebuilt 640 cones of logic, and the frozen check compares with
  the base's final netlist. The outline stage stores ``set_opt_config -keep_logic 1``, so that
  later repairs only size, buffer and clone.
- With the chains connected during placement, flip-flops were pulled along the base's chain order
  into the tie rows under the delay macros, and global routing overflowed in both channels (1,821
  gcells, setup -0.29 ns at global route). The scan data pins are now set aside in a list and
  joined again after placement.
- Placed from scratch at the base's density of 0.65, the same cells in less room were spread
  evenly (HPWL 1.83 mm against 1.50 mm) and global routing stopped with GRT-0232. Chains stitched
  anew by location cured that (221 gcells), but the frozen check then failed with 5,514 logic
  changes, so the base's chains stay.
- Placement now goes on from the base's places at a density of 0.70. Only the 1,882 cells of the
  strip and of the rows east of ``u_delay3`` that fell below 14 um are placed anew. HPWL was
  1.53 mm, and global routing ended with 1,039 gcells over the adjusted capacity and +0.338 ns.
- The first sign-off failed on slew alone, on nets that the router took round the crowded east
  column::

      fail slew/func/ss_100C_1v60: 5 pins over; worst u_coef.word[39]$_DFF_P_/D 0.7895 ns (at most 0.75), _34554_/B1 0.778 ns (at most 0.75)
      SIGNOFF FAIL svc_reduced (not signed off): 30 passed; failed: electrical; not applicable: levels, faults, record

  ``flow/reduced_route.tcl`` now repairs slew and load on the extracted wires at the slow corner's
  RC. It mended 39 slew violations with 46 buffers and 35 resized cells, and the router left no
  marker.

Sign-off
--------

The second run passed::

    PASS  electrical   19 of 19 items passed
    PASS  slack        48 of 48 items passed
    PASS  frozen       4 of 4 items passed
            note: pins: frozen.except allows 149 changes
    PASS  drc          3 of 3 items passed
    PASS  lvs          11 of 11 items passed
    SIGNOFF PASS svc_reduced: 31 passed; not applicable: levels, faults, record

It ran with ``--record``, which added the ``svc_reduced`` rows to ``signoff.csv``. The frozen
check kept the logic (0 changes), the pin order and every pin shape but the ``trace_`` pins.

.. list-table:: Base and reduced revision
   :header-rows: 1

   * - figure
     - base
     - reduced
   * - die (um)
     - 1,873.00 x 1,873.00
     - 1,835.74 x 1,873.00
   * - free area (um2)
     - 983,314
     - 913,790
   * - standard-cell area (um2)
     - 434,850
     - 435,827
   * - utilization of the free area
     - 44.2%
     - 47.7%
   * - setup slack at ss (ns)
     - +0.630
     - +0.642
   * - worst hold slack (ns)
     - +0.064
     - +0.092
   * - gcells over the adjusted capacity after global route (flow log)
     - 267
     - 1,039
   * - DRC, router markers
     - 0, 0
     - 0, 0
   * - power on the workload run (mW)
     - 110.4
     - 109.9
   * - static IR drop
     - 0.58%
     - 0.56%
   * - clock skew at ss (ns)
     - 0.295
     - 0.311

The free area and utilization are those of ``scripts/check_floorplan.tcl`` on the final DEF, which
counts the rows. The aim of the reduced revision is the base's 44% over the 93% that remains,
47.3%. Power, IR drop and the paths through the SRAMs are estimates, because the SRAM views are
typical only. A later ``make reduced-signoff``, which first rebuilt the base from placement and then the
reduced revision with the same figures, passed again and compared its figures with the record::

    PASS  record       16 of 16 items passed
    SIGNOFF PASS svc_reduced: 32 passed; not applicable: levels, faults

The same target ran the floorplan check on the placed and final designs (0 failed each) and the
project's own checks on the reduced netlist: ``scan-sim`` (16 chains, 6,560 flip-flops),
``reset-sim`` (six runs) and ``clock-report`` all passed.

Later runs
----------

The reduced revision is now built at a density of 0.65 with soft blockages over the tie rows and
the corner below ``u_coef_lo`` (:doc:`reduced_overflow`), and from the base on the L die
(:doc:`l_outline`). The figures above are those of commit e08dd84.
