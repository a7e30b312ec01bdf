Release 1.3: make signoff from a clean checkout
===============================================

``make signoff`` ran on a fresh clone of commit 1318d44, beside the project's locked limits, with
an empty build folder, at 8 threads for the layout stages and 7 for each of the paired sign-off
runs. It started at 06:51 and rebuilt releases 1.0 to 1.2 from the RTL to GDS before the speed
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
configurations were signed off side by side at 09:20::

    SIGNOFF PASS svc_fast: 32 passed; not applicable: levels, faults
    SIGNOFF PASS svc_reduced_fast: 32 passed; not applicable: levels, faults

Every figure equals the development runs of ``fast.rst`` (run 7d for the reduced revision), and
the record check passed for both.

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
     - +0.116
     - +0.121
     - 0.557
     - 444,194
     - 48.27%
     - 0.62%

The project's checks ran on all ten layouts. The floorplan, scan and spare check, ``notch-check``,
``scan-sim`` and ``reset-sim`` passed on every one, and ``fast-check-bad-inputs`` passed (both of
its bad inputs failed their checks). ``clock-report`` passed the eight 90 MHz revisions and
``svc_fast``, whose sample tree's registers lie within 0.152 ns at ss against the target of
0.20 ns. It failed ``svc_reduced_fast``, as ``tb/pending`` lists::

    clock-report: func ss_100C_1v60: FAIL, register skew over the target of 0.2 ns: sample_clk 0.542 ns

``make signoff`` therefore ends with a failure status.

The ``--release`` runs of both revisions ended at 09:39::

    SIGNOFF PASS svc_fast: 32 passed; not applicable: levels, faults          (--release)
    SIGNOFF PASS svc_reduced_fast: 32 passed; not applicable: levels, faults  (--release)

``make handoff`` then delivered all ten revisions by 09:50, 17 files each, whose checksum files
verify. The view check passed 30 times (ten revisions at three corners, every port slack within
0.030 ns looser and 0.100 ns tighter than the routed block's), and the SDC check passed all 60
standalone SDC files in a bare timer session.

Release 1.3 is declared on commit 1318d44. ``svc_reduced_fast`` passes sign-off but is not signed
off, since the project's clock report fails it on the register spread above. The item stays in
``tb/pending`` with its cause (``fast.rst``). No metal fill was inserted and the density rules were
not run, as in the earlier releases.

An earlier clean run of commit 2a0298d passed the same eight revisions and ``svc_fast``, and left
``svc_reduced_fast`` open on utilization, slew and its register spread, before the area recovery of
``fast.rst`` (attempt 7) was added. Its hand-off step was not recorded.
