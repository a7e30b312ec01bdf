Release 1.1: make signoff from a clean checkout
===============================================

``make signoff`` ran on a fresh clone of commit 0d1282f with an empty build folder, and ended
with exit 0 after 1 h 18 min (8 threads). It rebuilt release 1.0's base and reduced revisions from
the RTL to GDS, then the patched synthesis and both ECO revisions, signed off all four with the
project's own checks, and ran the ``--release`` run of each ECO configuration. The closing lines::

    SIGNOFF PASS svc: 30 passed; not applicable: lock, frozen, levels, faults
    SIGNOFF PASS svc_reduced: 31 passed; not applicable: lock, levels, faults
    SIGNOFF PASS svc_eco: 30 passed; not applicable: lock, rebuilt, levels, faults
    SIGNOFF PASS svc_reduced_eco: 30 passed; not applicable: lock, rebuilt, levels, faults
    SIGNOFF PASS svc_eco: 30 passed; not applicable: lock, rebuilt, levels, faults        (--release)
    SIGNOFF PASS svc_reduced_eco: 30 passed; not applicable: lock, rebuilt, levels, faults (--release)

The project's checks passed on all four layouts: the floorplan and scan check, the notch check,
``scan-sim`` (16 chains of 6,560 flip-flops each time), ``reset-sim`` and ``clock-report``, and on
the ECO revisions ``points-wrap`` with its bad input (``points-wrap-bad-input: failed as it
should``). The figures equal those of ``runs/signoff.csv`` and ``runs/eco.rst`` (setup +0.930 ns
and +0.084 ns, hold +0.103 ns and +0.085 ns for the base and reduced ECO revisions). ``make
handoff`` was run on the development build of commit 2876516's layouts, not on this clone, and
filled ``build/handoff/svc_eco/`` and ``build/handoff/svc_reduced_eco/`` with 17 files each after
its view and SDC checks passed.
