Release 1.3: make signoff from a clean checkout
===============================================

``make signoff`` ran on a fresh clone of commit 3a58d97, beside the project's locked limits, with
an empty build folder, at 8 threads for the layout stages and 7 for each of the paired sign-off
runs. It started at 12:25 and rebuilt releases 1.0 to 1.2 from the RTL to GDS before the speed
grade. The release 1.2 part ended as in ``release_1_2.rst``, and each figure below equals that
release's to the last digit printed::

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

So the stage scripts that the speed grade shares with the 90 MHz revisions, and the area recovery
stage that only the reduced speed grade runs, left all eight of their databases as they were.

The speed grade was then synthesized and laid out from its own synthesis, and its two
configurations were signed off side by side at 15:00::

    SIGNOFF PASS svc_fast: 32 passed; not applicable: levels, faults
    SIGNOFF PASS svc_reduced_fast: 32 passed; not applicable: levels, faults

Every figure equals the development runs of ``fast.rst`` (attempt 8 for the reduced revision),
and the record check passed for both. The record file of this commit still held run 7d's figures
for ``svc_reduced_fast``, within the record check's 2% (0.2 ns on slack); it is renewed from the
development build of the same flow in the commit that declares the release.

.. list-table::
   :header-rows: 1

   * - revision
     - setup, ss (ns)
     - hold (ns)
     - clock skew (ns)
     - cell area (um2)
     - free area taken
     - static drop (estimate)
   * - svc_fast
     - +0.090
     - +0.101
     - 0.201
     - 444,829
     - 44.8%
     - 0.64%
   * - svc_reduced_fast
     - +0.082
     - +0.102
     - 0.164
     - 441,741
     - 48.0%
     - 0.62%

The project's checks ran on all ten layouts. The floorplan, scan and spare check, ``notch-check``,
``scan-sim``, ``reset-sim`` and ``clock-report`` passed on every one, and
``fast-check-bad-inputs`` passed (both of its bad inputs failed their checks). On the speed grade
the clock report held each clock's registers to the target of 0.20 ns at every corner in both
modes. ``svc_fast``'s sample tree spreads 0.152 ns at ss, and ``svc_reduced_fast``'s spreads
0.142 ns (0.083 ns at tt, 0.065 ns at ff, 0.142 ns for the shift clock at ss)::

    clock-report: func ss_100C_1v60: register skew within the target of 0.2 ns
    clock-report: shift ss_100C_1v60: register skew within the target of 0.2 ns

The ``--release`` runs of both revisions ended at 15:22::

    SIGNOFF PASS svc_fast: 32 passed; not applicable: levels, faults          (--release)
    SIGNOFF PASS svc_reduced_fast: 32 passed; not applicable: levels, faults  (--release)

``make handoff`` then delivered all ten revisions by 15:38, 17 files each, whose checksum files
verify. The view check passed 30 times (ten revisions at three corners), and the SDC check passed
all 60 standalone SDC files in a bare timer session. The run's log holds no failure.

Release 1.3 is declared on commit 3a58d97. All ten revisions are signed off, and ``tb/pending``
lists no item. No metal fill was inserted and the density rules were not run, as in the earlier
releases.

Earlier runs
------------

A clean run of commit 1318d44 (06:51 to 09:50) gave the same figures for the
eight 90 MHz revisions and ``svc_fast``, passed ``svc_reduced_fast``'s sign-off at +0.116 ns of
setup and 48.27% of the free area, and delivered the hand-off. The clock report failed
``svc_reduced_fast`` on a register spread of 0.542 ns at ss. Release 1.3 was first declared on that
commit, with ``svc_reduced_fast`` not signed off. The clock trees are evened out on the routed
wires since then (``fast.rst``, attempt 8).

A clean run of commit 04dff01 was stopped during the 90 MHz revisions, because its stage calls the
router's own command outside ``tools/``. Commit 3a58d97 calls it through the router hook, with the
same databases in the development build. A clean run of commit a01f41a was stopped too, because the
development build of that commit failed sign-off's slew item (``fast.rst``, attempt 8).

An earlier clean run of commit 2a0298d passed the same eight revisions and ``svc_fast``, and left
``svc_reduced_fast`` open on utilization, slew and its register spread, before the area recovery of
``fast.rst`` (attempt 7) was added. Its hand-off step was not recorded.
