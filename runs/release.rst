Release 1.0
===========

First attempt
-------------

The first ``make signoff`` from a clean checkout, of commit 76c3f73, passed both whole sign-off
runs. Of the project's checks, the base's ``notch-check``, ``scan-sim`` and ``reset-sim`` and
every check of the reduced revision passed, and the base's clock report failed::

    SIGNOFF PASS svc: 31 passed; not applicable: frozen, levels, faults
    clock-report: func ss_100C_1v60: FAIL, build/svc/views/svc_ss_100C_1v60.spef does not exist, so the routed clock tree cannot be measured
    SIGNOFF PASS svc_reduced: 32 passed; not applicable: levels, faults

The base's clock report reads each corner's SPEF from the views stage, which ``make signoff`` did
not build for the base (the reduced revision's target builds its views, and the working builds
had them from ``make views``). The SPEF of each corner is now a prerequisite of ``make signoff``.
The figures of both sign-off runs equal those of the runs with ``--record`` that made
``signoff.csv``, but for the bench's run time.

Second attempt
--------------

Release 1.0 is commit 4ec321c. It was built and signed off from a clean checkout, with
``build/`` linked to an empty folder: ``make signoff`` rebuilt every stage of the base and of the
reduced revision from the RTL to GDS, ran ``signoff run`` on each and the project's own checks,
and ended with exit status 0 in 40 minutes (39 min 32 s on 15 cores). The ``--release`` run of each revision followed on
the same build. The commit after it adds this record only.

Sign-off
--------

The base's whole run::

    PASS  goals        2 of 2 items passed
    PASS  record       16 of 16 items passed
    SIGNOFF PASS svc: 31 passed; not applicable: frozen, levels, faults

The reduced revision's whole run::

    PASS  frozen       4 of 4 items passed
    PASS  goals        5 of 5 items passed
    PASS  record       17 of 17 items passed
    figures: ... setup_slack_ns=0.16374 hold_slack_ns=0.082044 ... free_utilisation_pct=47.712
    SIGNOFF PASS svc_reduced: 32 passed; not applicable: levels, faults

The release runs, ``signoff run signoff/svc.toml --release`` and ``signoff run
signoff/svc_reduced.toml --release``, each into its own folder::

    svc, --release:
    PASS  lock         2 of 2 items passed
    PASS  goals        2 of 2 items passed
    PASS  record       16 of 16 items passed
    SIGNOFF PASS svc: 31 passed; not applicable: frozen, levels, faults

    svc_reduced, --release:
    PASS  goals        5 of 5 items passed
    PASS  record       17 of 17 items passed
    SIGNOFF PASS svc_reduced: 32 passed; not applicable: levels, faults

Project checks
--------------

``make signoff`` ran these on each revision, and each passed: ``scan-sim`` (16 chains of 6,560
flip-flops shift their exact lengths), ``reset-sim`` (three reset orders on the RTL and on the
routed netlist), ``clock-report`` (every clock in both modes at the three corners),
``notch-check`` (final DEF and abstract), and the floorplan and scan check on the base's final
design (44.7% of 983,314 um2 free) and on the reduced revision's placed and final design (47.7% of
913,790 um2 free). Every figure of both sign-off runs and both clock reports equals that of the
working runs that wrote ``signoff.csv``, but for the bench's run time.

Figures
-------

Figures on paths that touch the SRAMs, power and IR drop rest on the SRAMs' typical-only views and
are estimates.

.. list-table::
   :header-rows: 1

   * - figure
     - base
     - reduced
   * - setup slack at ss, tt, ff (ns)
     - +0.932, +3.144, +3.774
     - +0.164, +2.639, +3.489
   * - hold slack, worst over modes and corners (ns)
     - +0.101
     - +0.082
   * - clock skew, port skew (ns)
     - 0.137, 0.075
     - 0.158, 0.109
   * - global-route overflow (gcells)
     - 553
     - 773
   * - router markers, sign-off DRC
     - 2 (the notch pins on the outline), 0
     - 2, 0
   * - standard-cell area (um2)
     - 439,981
     - 435,983
   * - utilization of the free area (floorplan check)
     - 44.7%
     - 47.7%
   * - die area, bounding box (um2)
     - 3,508,129
     - 3,438,341
   * - static IR drop, power
     - 0.58%, 110.4 mW
     - 0.56%, 110.2 mW
   * - lines, branches, mutants (all, control)
     - 99.5%, 98.5%, 100%, 95%
     - the same bench

Not run in this release: a gate-level simulation with timing, capture patterns for scan, metal
fill and the density rules.
