Release 1.3: make signoff from a clean checkout
===============================================

``make signoff`` ran on a fresh clone of commit 2a0298d, beside the project's locked limits, with
an empty build folder and an empty home folder, at 8 threads for the layout stages and 7 for
each of the paired sign-off runs. It started at 01:20 and rebuilt releases 1.0 to 1.2 from the
RTL to GDS before the speed grade. The release 1.2 part ended as in ``release_1_2.rst``, and
each figure below equals that release's to the last digit printed::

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

.. list-table::
   :header-rows: 1

   * - revision
     - setup, ss (ns)
     - hold (ns)
     - clock skew (ns)
     - cell area (um2)
   * - svc
     - +0.932
     - +0.101
     - 0.137
     - 439,981
   * - svc_reduced
     - +0.164
     - +0.082
     - 0.158
     - 435,983
   * - svc_eco
     - +0.930
     - +0.103
     - 0.154
     - 440,369
   * - svc_reduced_eco
     - +0.084
     - +0.085
     - 0.174
     - 436,447
   * - svc_spare
     - +0.930
     - +0.103
     - 0.154
     - 444,536
   * - svc_reduced_spare
     - +0.053
     - +0.087
     - 0.196
     - 439,568
   * - svc_metal
     - +0.930
     - +0.103
     - 0.154
     - 444,536
   * - svc_reduced_metal
     - +0.047
     - +0.087
     - 0.198
     - 439,568

So the stage scripts that the speed grade shares with the 90 MHz revisions left all eight of
their databases as they were. The project's checks passed on all eight layouts: the floorplan,
scan and spare check (9 runs, 0 failed), ``notch-check`` (8), ``scan-sim``, ``reset-sim`` and
``clock-report`` (8 each), ``points-wrap`` with its bad input, ``refusal-failures`` and ``spare-check-bad-inputs``.

The speed grade was then synthesized and laid out from its own synthesis, and its two
configurations were signed off side by side at 04:06::

    SIGNOFF PASS svc_fast: 32 passed; not applicable: levels, faults
    SIGNOFF OPEN svc_reduced_fast (not signed off): 30 passed; open: electrical, goals; not applicable: levels, faults

Every figure equals the development runs of ``fast.rst``, and the record check passed for both.

.. list-table::
   :header-rows: 1

   * - revision
     - setup, ss (ns)
     - hold (ns)
     - clock skew (ns)
     - cell area (um2)
     - static drop (estimate)
   * - svc_fast
     - +0.090
     - +0.101
     - 0.201
     - 444,829
     - 0.64%
   * - svc_reduced_fast
     - +0.031
     - +0.058
     - 0.542
     - 456,295
     - 0.62%

``svc_reduced_fast`` is open, not signed off. Its two open checks are the rows of ``tb/pending``
(22 pins over the slew limit at ss, and 49.6% of the free area against at most 48.3%), and the
floorplan check and the clock report fail it on the same utilization and on a register spread of
0.494 ns against the target of 0.20 ns, which ``tb/pending`` also lists. ``make signoff`` therefore
ends with a failure status.

The project's checks on both fast layouts followed: ``fast-check-bad-inputs`` passed (both bad
inputs failed their checks), ``scan-sim``, ``reset-sim`` and ``notch-check`` passed on both, and
the floorplan check and ``clock-report`` failed ``svc_reduced_fast`` as above. The ``--release``
runs ended at 04:27::

    SIGNOFF PASS svc_fast: 32 passed; not applicable: levels, faults                                                 (--release)
    SIGNOFF FAIL svc_reduced_fast (not signed off): 30 passed; failed: electrical, goals; not applicable: levels, faults  (--release)

The second fails as it must, since the release bars allow no open item. What was not run to its
end: this record was written while ``make handoff`` was still running, so the hand-off of this run
is not recorded. The hand-off of both fast revisions ran in the development build (17 files each,
every view within the tolerance of the routed block). Release 1.3 is therefore not declared.
