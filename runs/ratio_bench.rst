Bench of release 1.2: the refused start at a RATIO outside 0x1000 to 0x4000
============================================================================

Release 1.2 answers a write of ``CTRL`` with ``ENABLE`` = 1 with ERROR, and changes nothing, when
the ``RATIO`` that it carries is below 0x1000 or above 0x4000, as it already does for a zero
``GRID_STEP``. The RTL change is ``eco/refuse_ratio.patch``. The model and bench change is
``eco/ratio_bench.patch``, which ``make metal-sources`` applies after it, on top of the release 1.1
patches. The model's ``refuses`` function takes the ratio's bounds, and the bench's messages name
the value that was refused (``start at RATIO 0fff``), while a refusal for the pitch alone keeps the
release 1.1 wording. ``eco/ratio_design.json`` is ``eco/design.json`` pointed at
``build/metal_eco/src``, with the new test run after the ratio run (``+test=ratio
+then=refuse_ratio``). It was first a thirteenth run of its own, which sign-off's ``design`` check
refuses (``bench/runs: 13 runs (at most 12)``, in the first whole sign-off of ``svc_metal``), so it
was joined to the ratio run, where it passes in the simulator in 1.6 s with its compile. The
figures below were taken with the thirteen-run file.

The new test checks every refused write's response exactly: one wait state and the two-cycle
ERROR when the hand-over is free, and exactly its 2-cycle tail less the idle cycles behind a
transfer to a *sample* register at 50 MHz. The trace, ``STATUS``, ``POINTS`` and the ``CTRL``
read-back are checked by the model throughout, and compared before and after each refusal at
rest. It covers:

- ``RATIO`` 0x0000, 0x0FFF, 0x4001, 0xFFFF, 0x8000 and 0xC000, and 0xFFFF0FFF and 0x00014001, which
  the register holds as 0x0FFF and 0x4001, each written just before the start and then earlier,
  while stopped after both resets;
- 0x4001 and 0x0FFF together with ``GRID_STEP`` 0, stopped and running;
- a refused start at 0xC000 right behind a ``STATUS`` read made at 0xC000, and right behind it a
  start at 0x1000 written just before it, then a sweep at 0x1000 checked from its first point;
- refused starts in a moving sweep with sticky ``MERGE_HOLD`` and ``GRID_SKIP`` and a non-zero
  ``POINTS``, with the value written earlier, just before, and with a good value written just
  after the start, which must not count; then in the resting sweep;
- a start at 0xFFFF4000 (held as 0x4000) with 0x4001 written just after it, which is taken, then
  refused starts while running without a sweep, and a sweep that must use the settings of the
  start at 0x4000;
- a stop in a sweep at 0x4001 (OKAY, the corrector stops) with a refused start right behind it,
  and a stop at ``RATIO`` 0 and ``GRID_STEP`` 0 while stopped;
- 20 refused starts behind the five kinds of transfer that need the hand-over, after 0 to 3
  idle cycles;
- a refused start in the first fabric cycle after the sample reset pin rises, once in a sweep and
  once stopped, and once while the pin is low, with ``RATIO`` kept through the reset;
- after a fabric reset during a sweep, a write of 0x4001 in the first cycle and a refused start
  in the second, after which the sweep goes on; and a start in the first cycle after a fabric
  reset, taken with the reset values although ``RATIO`` held 0 before it.

The ratio run had started sweeps at 0x0100, 0x0C00, 0x8000 and 0xFFFF to show that releases 1.0
and 1.1 take them with the same arithmetic. Those starts are now refused, so the run expects the
refusal and checks the first point of each sweep at the settings of the last start at 0x2000.

Commands
--------

From the worktree root::

    make metal-sources eco-sources
    signoff run build/verif/rel12.toml --only bench,coverage,mutants --seed 0 --out build/signoff/rel12-s0 -j 4
    make refusal-failures REFUSAL_NETLISTS_1_0="/var/cache/svc-build/svc/final.v /var/cache/svc-build/svc_reduced/final.v" \
        REFUSAL_NETLISTS_1_1="/var/cache/svc-build/svc_eco/final.v /var/cache/svc-build/svc_reduced_eco/final.v"
    make refusal-failures-bad-input REFUSAL_NETLISTS_1_0=... REFUSAL_NETLISTS_1_1=...

and the sign-off run again with ``--seed 4`` and ``--seed 5``. ``rel12.toml`` is a scratch copy of
``signoff/svc_eco.toml`` with ``design = "eco/ratio_design.json"`` and is not committed. The
bench runs on the release 1.1 RTL used a scratch design file with the ``build/eco/src/rtl`` files
and the release 1.2 bench, run one run at a time in the simulator.

Results
-------

.. list-table::
   :header-rows: 1

   * - design
     - check
     - result
   * - release 1.2 RTL
     - bench, 13 runs
     - PASS, 17 of 17 items, 1.8 to 2.1 s of simulation for all runs in the three sign-off runs
       (the budget is 40 s), ``refuse_ratio`` about 1 s in the simulator with its compile
   * - release 1.1 RTL
     - bench, 13 runs
     - FAIL: ``test=refuse_ratio`` and ``test=ratio`` fail, the other eleven runs pass
   * - release 1.0 netlists (base, reduced)
     - ``refuse`` of release 1.1
     - FAIL as expected, first error the OKAY on the first refused start
   * - release 1.1 netlists (ECO, reduced ECO)
     - ``refuse_ratio`` of release 1.2
     - FAIL as expected, first error the OKAY on the first refused start
   * - release 1.1 and 1.2 RTL
     - ``refuse`` and ``refuse_ratio``, the controls
     - PASS

``make refusal-failures`` passed in 10 s, and ``make refusal-failures-bad-input`` in 57 s. The
first error of each netlist run::

    refusal-failures:   failed as it should: ERROR at 104384000 ps, sample cycle 9394: start at GRID_STEP 0 got OKAY after 5 wait states, expected ERROR
    refusal-failures:   failed as it should: ERROR at 104384000 ps, sample cycle 9394: start at RATIO 0000 got OKAY after 5 wait states, expected ERROR

The first lines give the release 1.0 netlists and the second the release 1.1 netlists, the same
for both outlines. The ratio run fails on the release 1.1 RTL with
``start at RATIO 0100 got OKAY after 5 wait states, expected ERROR`` and the points that the
taken start then cut. Run once on the release 1.1 RTL with the bench's error limit raised in a
scratch copy, the new test failed in every section, from the stopped starts to the refused start
after the fabric reset. Each start at an unusable ratio got OKAY there, except the one while the
sample reset pin was low, which got ERROR after 5 wait states instead of 1. Only the starts that
also carried ``GRID_STEP`` 0 were refused as in release 1.2.

The bad inputs each failed the target with the expected line: the release 1.2 RTL in one file as
a release 1.1 netlist (``passed test refuse_ratio``), a missing netlist (``does not exist``), a
netlist cut short (``failed without a bench error``), a release 1.1 netlist with the reset of
``u_ahb.hreadyout`` dropped (``the first error ... is not 'start at RATIO 0000 got OKAY after':
ERROR at 104000 ps, sample cycle 9: ahb_hreadyout or ahb_hresp unknown``), and a time limit of
1 s (``did not run to its verdict``).

Mutants
-------

Percent caught over all modules / in control logic, from ``report.json``. Coverage was 99.5% of
lines and 98.5% of branches in each run, as in release 1.1.

.. list-table::
   :header-rows: 1

   * - seed
     - caught
     - survivors
     - answer
   * - 0
     - 100.0 / 95.0
     - 106 busy term of ``take``
     - M2
   * - 4
     - 96.7 / 90.0
     - 8 delay macro select in reset, 94 busy held one cycle, 98 merge start delay's reset
     - M7, M9, M8
   * - 5
     - 90.0 / 95.0
     - 15 merge residual bit 8, 21 ``POINTS`` bit 23, 22 coefficient valid's reset, 92 ``hresp``
       reset
     - M10, M5, M11, M12

The survivors are those of the release 1.1 draws, with some numbers moved by the patch. The draws
put one mutant into the ratio check itself (seed 0, number 92, ``fabric_ratio > RATIO_MAX`` stuck
at 0, caught by ``refuse_ratio``). Because a draw seldom lands there, thirteen mutants of the
``unusable`` line were also made by hand and run with ``refuse_ratio`` and ``ratio``. Two
survived the first version of the test: the comparison on bits 14:0 alone, and a refusal that
also looked at the ratio held by the last request. The test now refuses 0xC000 and takes the start
at 0x1000 behind a request made at 0xC000, and both are caught. The thirteenth, a pitch compared
on its low 16 bits, is release 1.1 logic and is caught by ``refuse`` at pitch 0x800000.

Not run
-------

- Gate-level runs of the whole release 1.2 bench, since no release 1.2 netlist is built here. The
  netlists ran only ``refuse`` and ``refuse_ratio``, and only until their tenth error.
- ``refusal-failures`` on its default netlist paths, which this build folder does not have.
- Any sign-off check other than bench, coverage and mutants on the release 1.2 sources.
