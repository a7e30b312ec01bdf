Release 1.2: make signoff from a clean checkout
===============================================

``make signoff`` ran on a fresh clone of commit afec3e5 with an empty build folder and an empty
home folder, and ended with exit 0 after 2 h 41 min (the layout stages at 8 threads, release 1.2's
paired sign-off runs at 7 threads each). It rebuilt release 1.0's base and reduced revisions from
the RTL to GDS, release 1.1's patched synthesis and both ECO revisions, release 1.2's patched
synthesis, both spare-cell revisions and both metal-only ECO revisions, signed off all eight with
the project's own checks, ran the ``--release`` run of each of the four new configurations, and
ran ``make handoff``. The clone sat beside the project's locked limits, so every run compared
them (the ``lock`` check passed in each). The closing lines::

    SIGNOFF PASS svc: 31 passed; not applicable: frozen, levels, faults
    SIGNOFF PASS svc_reduced: 32 passed; not applicable: levels, faults
    SIGNOFF PASS svc_eco: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS svc_reduced_eco: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS svc_spare: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS svc_reduced_spare: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS svc_metal: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS svc_reduced_metal: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS svc_spare: 31 passed; not applicable: rebuilt, levels, faults          (--release)
    SIGNOFF PASS svc_reduced_spare: 31 passed; not applicable: rebuilt, levels, faults  (--release)
    SIGNOFF PASS svc_metal: 31 passed; not applicable: rebuilt, levels, faults          (--release)
    SIGNOFF PASS svc_reduced_metal: 31 passed; not applicable: rebuilt, levels, faults  (--release)

The frozen check of each metal-only ECO configuration, from its ``report.json``::

    base_layers  pass  0 changes
    pins         pass  0 changes
    pin_order    pass  0 changes
    outline      pass  0 changes
    layer/via4   pass  0 changes
    layer/met5   pass  0 changes
    cells added 0, removed 0, resized 0, moved 0; nets rerouted 55 (base), 62 (reduced)

Sign-off's figures of the four new revisions equal those of the development runs in
``runs/signoff.csv``, ``runs/spares.rst`` and ``runs/metal_eco.rst`` to the last digit printed:

.. list-table::
   :header-rows: 1

   * - figure
     - svc_spare
     - svc_reduced_spare
     - svc_metal
     - svc_reduced_metal
   * - setup slack, ss (ns)
     - +0.930
     - +0.053
     - +0.930
     - +0.047
   * - hold slack, ff (ns)
     - +0.103
     - +0.087
     - +0.103
     - +0.087
   * - clock skew (ns)
     - 0.154
     - 0.196
     - 0.154
     - 0.198
   * - cells added / removed / moved / resized
     - 533 / 0 / 0 / 0
     - 398 / 0 / 0 / 0
     - 0 / 0 / 0 / 0
     - 0 / 0 / 0 / 0
   * - nets rerouted
     - 139
     - 186
     - 55
     - 62
   * - static IR drop
     - 0.58%
     - 0.56%
     - 0.58%
     - 0.56%
   * - lines, branches; mutants, control mutants
     - 99.5%, 98.5%; 100%, 95%
     - the same
     - the same (release 1.2 bench)
     - the same

The project's checks, from the same log:

- The floorplan and scan check passed on all eight final layouts and on the reduced revision's
  placed layout. On the four release 1.2 layouts it printed the spare area apart (533 cells of
  4,167.7 um2 in the base, 0.42% of the free area), the function's utilization (44.8% and 47.8%),
  every input of the free spares tied to its cluster's tie cell (483 free spares in the
  metal-only base, 500 in the spare-cell base), every register within 500 um of a spare (farthest
  471.7 um in the base, 472.5 um in the reduced revision) and 6,560 flip-flops in 16 chains with
  the spare flip-flops outside them.
- ``spare-check-bad-inputs``: the check failed, as it should, on a spare input taken off its tie
  net (``spare_g0_0_00/D``) and on a reach of 300 um.
- ``notch-check``, ``scan-sim`` (16 chains of 6,560 flip-flops), ``reset-sim`` and
  ``clock-report`` passed on all eight layouts. The clock report printed 6 tie-driven clock pins
  in release 1.0's and 1.1's layouts (the SRAM macros' unused ``clk1`` pins), 41 in the base
  spare-cell and metal-only layouts and 32 in the reduced ones (the spare flip-flops and the same
  six pins).
- ``points-wrap`` passed on release 1.1's and release 1.2's RTL, and ``points-wrap-bad-input``
  failed as it should each time.
- ``refusal-failures``: release 1.1's test passed on its RTL and failed on both release 1.0
  netlists (``start at GRID_STEP 0 got OKAY after 5 wait states, expected ERROR``); release
  1.2's test passed on its RTL and failed on both release 1.1 netlists (``start at RATIO 0000 got
  OKAY after 5 wait states, expected ERROR``).
- ``make handoff`` checked each view against its routed block and each SDC in a bare timer
  session, and filled ``build/handoff/<revision>/`` with 17 files for each of the eight revisions.

The commits after afec3e5 change records and documents, and add ``make spare-picture``, which
drew ``runs/spares.png`` from this build.
