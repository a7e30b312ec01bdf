Release 1.5: sign-off from clean checkouts
==========================================

Release 1.5 carries the restart change (commit fe0bce2) in every revision, with the layouts and
flow fixes of ``runs/restart.rst``. A whole ``make signoff`` takes longer than the time that was
left for it, so its parts ran side by side on three fresh clones, each beside the project's
locked limits, with an empty build folder and an empty home folder, at 8 threads for the layout
stages:

.. list-table::
   :header-rows: 1

   * - clone
     - commit
     - command
     - ran
   * - A
     - 39768a7
     - ``make signoff``
     - from 01:28, stopped at 05:04 after the speed grade's sign-off and checks
   * - B
     - 5161241
     - ``make fast-signoff``, ``fast-release``, ``southwest-signoff``, ``southwest-release``
     - 00:27 to 02:22
   * - C
     - 39768a7
     - ``make final eco metal fast southwest``, then ``make -j3 handoff``
     - 01:28 to 02:38

Clone A also rebuilt the speed grade after the ``--release`` runs of release 1.2's revisions, and
its sign-off and checks of ``svc_fast`` and ``svc_reduced_fast`` came out as clone B's, to the last
digit printed. Commit 39768a7 differs from 5161241 only in the rules of the spare-cell and
metal-only stages in ``flow/metal_eco.mk``, which the speed grade and the derivative do not run,
and in documents, so B's runs stand for commit 39768a7. The figures below are read from each run's
``report.json`` and logs.

Sign-off
--------

Clone A rebuilt releases 1.0 to 1.2 from the RTL to GDS, and clone B the speed grade and the
derivative from their own synthesis::

    SIGNOFF PASS svc: 31 passed; not applicable: frozen, levels, faults
    SIGNOFF PASS svc_reduced: 32 passed; not applicable: levels, faults
    SIGNOFF PASS svc_eco: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS svc_reduced_eco: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS svc_spare: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS svc_reduced_spare: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS svc_metal: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS svc_reduced_metal: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS svc_fast: 32 passed; not applicable: levels, faults
    SIGNOFF PASS svc_reduced_fast: 32 passed; not applicable: levels, faults
    SIGNOFF PASS svc_southwest: 32 passed; not applicable: levels, faults

The seven ``--release`` runs, of ``svc_spare``, ``svc_reduced_spare``, ``svc_metal`` and
``svc_reduced_metal`` in clone A and of ``svc_fast``, ``svc_reduced_fast`` and ``svc_southwest``
in clone B, gave SIGNOFF PASS as well. The figures of each sign-off report:

.. list-table::
   :header-rows: 1

   * - revision
     - setup, ss (ns)
     - hold, ff (ns)
     - cell area (um2)
     - clock skew (ns)
   * - svc
     - +0.116
     - +0.110
     - 441,790
     - 0.306
   * - svc_reduced
     - +0.161
     - +0.135
     - 436,698
     - 0.205
   * - svc_eco
     - +0.093
     - +0.110
     - 442,215
     - 0.308
   * - svc_reduced_eco
     - +0.113
     - +0.134
     - 437,192
     - 0.193
   * - svc_spare
     - +0.097
     - +0.112
     - 446,383 with the spares
     - 0.316
   * - svc_reduced_spare
     - +0.104
     - +0.134
     - 440,312 with the spares
     - 0.190
   * - svc_metal
     - +0.096
     - +0.112
     - 446,383
     - 0.317
   * - svc_reduced_metal
     - +0.105
     - +0.134
     - 440,312
     - 0.190
   * - svc_fast
     - +0.088
     - +0.123
     - 436,333
     - 0.279
   * - svc_reduced_fast
     - +0.135
     - +0.118
     - 438,583
     - 0.317
   * - svc_southwest
     - +0.032
     - +0.110
     - 431,411
     - 0.145

Each figure equals that of the development build in ``runs/restart.rst`` to the digits printed
there. ``svc``'s static drop is 0.58% (10.4 mV) at 110.7 mW and ``svc_fast``'s 0.64% (11.4 mV) at
122.8 mW, both estimates. Coverage is 99.5% of lines and 98.5% of branches, and 100% and 95% of
mutants are caught (96.7% and 95% for the speed grade's bench).

Project's checks
----------------

The project's checks passed on clone A's eight layouts of releases 1.0 to 1.2: the floorplan, scan
and spare check, ``notch-check``, ``scan-sim`` (16 chains of 6,564 flip-flops on every layout),
``reset-sim``, ``clock-report``, which holds no target at 90 MHz, ``points-wrap``,
``refusal-failures`` and ``spare-check-bad-inputs``. The floorplan check read 44.9% of 983,314 um2
of free area for ``svc`` and 47.8% of 913,790 um2 for ``svc_reduced``, and the spare check put
every register within 500 um of a spare, the farthest at 499.8 um in the base and 469.6 um in the
reduced outline. In clone B the floorplan checks (43.9% and 47.7% for the speed grade, 43.6% for
the derivative), ``scan-sim``, ``reset-sim``, ``notch-check``, ``fast-check-bad-inputs`` and
``southwest-check-bad-inputs`` passed.

The speed grade's clock report fails on its open item::

    clock-report: func ss_100C_1v60: FAIL, register skew over the target of 0.2 ns: sample_clk 0.269 ns
    clock-report: func ss_100C_1v60: FAIL, register skew over the target of 0.2 ns: sample_clk 0.331 ns

The derivative's registers spread 0.116 ns at ss against its target of 0.22 ns.

Hand-off
--------

``make handoff`` in clone C delivered all eleven revisions, 17 files each. The view check passed
33 times (eleven revisions at three corners), and the SDC check passed 66 times. No metal fill was
inserted and the density rules were not run, as in the earlier releases.

Not run
-------

``make signoff`` did not run as one command from start to end. Clone A was stopped before the
speed grade's ``--release`` runs, the derivative and the hand-off, and those parts stand on
clones B and C.
