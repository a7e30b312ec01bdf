Release 1.6: one make signoff from a clean checkout
===================================================

Release 1.6 changes the speed grade's layouts (``runs/fast_clock.rst``) and the way ``make
signoff`` runs its parts. One ``make signoff`` ran on a fresh clone of commit dcc446b, beside the
project's locked limits, with an empty build folder and an empty home folder, at 8 threads for
the layout stages and three sign-off runs or groups of checks side by side. It started at 06:46
and ended at 09:02 with exit status 0, after 2 hours 16 minutes. The figures below are read from
each run's ``report.json`` and from the log.

Order of the run
----------------

The layouts were built in one chain, and each sign-off run started when its layout was done and
a place was free. Times are those of each run's log file.

.. list-table::
   :header-rows: 1

   * - layout
     - final DEF written
     - sign-off runs ended
   * - ``svc``
     - 06:53
     - 07:09
   * - ``svc_reduced``
     - 07:00
     - 07:14
   * - ``svc_eco``, ``svc_reduced_eco``
     - 07:03
     - 07:22, 07:27
   * - ``svc_spare``, ``svc_reduced_spare``, ``svc_metal``, ``svc_reduced_metal``
     - 07:19
     - 07:37 to 07:54, ``--release`` runs 07:59 to 08:15
   * - ``svc_fast``, ``svc_reduced_fast``
     - 07:48, 07:57
     - 08:41, 08:44, ``--release`` runs 08:26, 08:31
   * - ``svc_southwest``
     - 08:38
     - 08:54, ``--release`` run 08:57

The hand-off of all eleven revisions ended at 09:02. Memory in use, read four times during the
run, was 13 to 17 GB of 47 GB. Until 07:06 two sign-off runs of the development build and a CI run
shared the machine with it.

Sign-off
--------

All eleven revisions and the seven ``--release`` runs gave SIGNOFF PASS::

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

.. list-table::
   :header-rows: 1

   * - revision
     - setup at ss (tt, ff)
     - hold at ff
     - cell area (um2)
     - static drop (estimate)
   * - ``svc``
     - +0.116 ns (+2.424, +3.369)
     - +0.110 ns
     - 441,790
     - 0.58% at 110.7 mW
   * - ``svc_reduced``
     - +0.161 ns (+2.339, +3.252)
     - +0.135 ns
     - 436,698
     - 0.56% at 109.6 mW
   * - ``svc_eco``
     - +0.093 ns (+2.411, +3.362)
     - +0.110 ns
     - 442,215
     - 0.58% at 110.8 mW
   * - ``svc_reduced_eco``
     - +0.113 ns (+2.338, +3.251)
     - +0.134 ns
     - 437,192
     - 0.56% at 109.6 mW
   * - ``svc_spare``
     - +0.097 ns (+2.411, +3.362)
     - +0.112 ns
     - 446,383
     - 0.58% at 110.8 mW
   * - ``svc_reduced_spare``
     - +0.104 ns (+2.331, +3.247)
     - +0.134 ns
     - 440,312
     - 0.56% at 109.7 mW
   * - ``svc_metal``
     - +0.096 ns (+2.411, +3.362)
     - +0.112 ns
     - 446,383
     - 0.58% at 110.8 mW
   * - ``svc_reduced_metal``
     - +0.105 ns (+2.331, +3.247)
     - +0.134 ns
     - 440,312
     - 0.56% at 109.7 mW
   * - ``svc_fast``
     - +0.054 ns (+2.214, +2.997)
     - +0.084 ns (shift mode)
     - 435,000
     - 0.63% at 121.6 mW
   * - ``svc_reduced_fast``
     - +0.122 ns (+2.240, +3.016)
     - +0.120 ns
     - 436,506
     - 0.62% at 121.9 mW
   * - ``svc_southwest``
     - +0.032 ns (+3.427, +3.987)
     - +0.110 ns
     - 431,411
     - 0.57% at 110.3 mW

The nine revisions that release 1.6 leaves as they were came out with release 1.5's figures
(``runs/release_1_5.rst``). ``svc_fast`` and ``svc_reduced_fast`` came out as in the development
build of ``runs/fast_clock.rst``, to the last digit printed.

Project checks
--------------

Every one of the project's own checks passed, and the run ended without an error. The clock
report of both speed grade revisions holds the target of 0.20 ns::

    clock-report: func   ss_100C_1v60   sample_clk  registers  6296   2.899   2.945   3.046   0.148
    clock-report: shift  ss_100C_1v60   shift_clk   registers  6564   2.899   2.946   3.046   0.148
    clock-report: func   ss_100C_1v60   sample_clk  registers  6296   2.601   2.651   2.730   0.129
    clock-report: shift  ss_100C_1v60   shift_clk   registers  6564   2.601   2.650   2.730   0.129

with every mode and corner of both within the target. The checks that ran:

- floorplan, scan and spare checks on every layout, with the utilization of the function's
  cells at 44.9% (``svc``), 47.8% (``svc_reduced``), 43.8% (``svc_fast``) and 47.4%
  (``svc_reduced_fast``) of the free area;
- ``notch-check``, ``scan-sim`` (16 chains of 6,564 flip-flops) and ``reset-sim`` on the RTL and
  netlist of every revision;
- ``clock-report`` on every revision, with a target on the speed grade (0.20 ns) and the
  derivative (0.22 ns) alone;
- ``points-wrap``, ``refusal-failures``, ``spare-check-bad-inputs``, ``fast-check-bad-inputs``
  and ``southwest-check-bad-inputs``;
- the hand-off of all eleven revisions, 17 files each, after 33 checks of a timing view against
  its routed block and 66 checks of a standalone SDC.

Not run: scan capture patterns, since ``scan-sim`` checks the shift alone, and the density rules,
since the flow inserts no metal fill (``runs/release.rst``).
