Bench of the ECO revision: the refused start at GRID_STEP 0
==========================================================

The ECO revisions answer a write of ``CTRL`` with ``ENABLE`` = 1 with ERROR when the ``GRID_STEP``
that it carries is 0, and change nothing (``eco/refuse_zero_step.patch``). The patched model and
bench come from ``eco/bench.patch``, which ``make eco-sources`` applies after the RTL patch. The
model refuses such a start and leaves its settings, sweep, flags and count as they were. The
bench checks the refused write's response on every transfer (one wait state, then the two-cycle
ERROR, longer only while the hand-over still ends an earlier request) and checks that the
trace, ``STATUS``, ``POINTS`` and the ``CTRL`` read-back go on as before.

The new test (``refuse``) runs after ``regs`` in the same run, so the design file keeps its twelve
runs, and each test starts from both resets. It covers:

- refused starts while stopped, in a moving sweep, in a resting sweep and while running without a
  sweep, with the zero written just before the ``CTRL`` write, written earlier, and written as
  0xFF000000, which the register holds as 0;
- sticky ``MERGE_HOLD`` and ``GRID_SKIP`` and a non-zero ``POINTS`` that a taken start would clear,
  and a sweep after the refusal that must use the settings of the last start;
- a good start right behind a refused one, a stop at ``GRID_STEP`` 0 (OKAY), and starts at
  pitches of 1 and 0x800000;
- 40 refused starts right behind each kind of transfer that needs the hand-over, after 0 to 3 idle
  cycles;
- a refused start in the first fabric cycle after the sample reset pin rises, at two phases, and
  in the second fabric cycle after a fabric reset during a sweep.

The turn run's sweeps at ``GRID_STEP`` 0 now expect the refusal, then run the same motions at the
pitch of the last start and check their first point and ``STATUS``. The random runs draw
``GRID_STEP`` from 9,000 to 32,000 and their background traffic writes no setting, so no other
run can start at pitch 0.

Commands
--------

Each run into its own folder, from the worktree root::

    make eco-sources
    signoff run signoff/svc_eco.toml --only design,bench --out build/signoff/eco1
    signoff run build/verif/rel/rel_rtl.toml --only design,bench --out build/signoff/rel-rtl
    signoff run build/verif/rel/rel_gates.toml --only gatesim --out build/signoff/rel-gates -j 4
    signoff run signoff/svc_eco.toml --only bench,coverage,mutants --seed 4 --out build/signoff/mut-s4 -j 4

and the same with ``--seed 5`` and the default seed 0. ``rel_rtl.toml`` and ``rel_gates.toml``
are scratch copies of ``signoff/svc_eco.toml`` under ``build/`` and are not committed. The first
takes a design file with the frozen ``rtl/`` paths and the patched bench. The second gives the
synthesized netlist and final DEF of release 1.0 as ``files.synth`` and ``files.def`` and runs only
``+test=regs +then=refuse`` and ``+test=turn``, to save time.

Results
-------

.. list-table::
   :header-rows: 1

   * - design
     - check
     - result
   * - patched RTL
     - bench, 12 runs
     - PASS, 16 of 16 items, 2.2 s of simulation for all runs
   * - release 1.0 RTL
     - bench, 12 runs
     - FAIL, 14 of 16 items: ``test=turn`` and ``test=regs,then=refuse`` fail
   * - release 1.0 netlists (synthesized and final)
     - gatesim, 2 runs
     - FAIL, 0 of 4 items: both runs fail from every start (three random starts and all ones)

The first failures of the release 1.0 RTL, in ``test=regs,then=refuse``::

    ERROR at 296544000 ps, sample cycle 26687: start at GRID_STEP 0 got OKAY after 5 wait states, expected ERROR
    ERROR at 296564000 ps, sample cycle 26689: CTRL read 00000001, running state allows 1
    ERROR at 296744000 ps, sample cycle 26705: STATUS read 00000004: bit 2 may only be 0
    ERROR at 296984000 ps, sample cycle 26726: after the refused start while stopped after both resets STATUS, POINTS and CTRL read 00000004 0 00000001, before it 00000000 0 00000000

and in ``test=turn``, where the taken start ends the sweep and restarts it at pitch 0::

    ERROR at 109044000 ps, sample cycle 9813: start at GRID_STEP 0 got OKAY after 5 wait states, expected ERROR
    ERROR at 109720000 ps, sample cycle 9874: point of sample 9842 (phase index 0, sums -16825780 -6054248 -12442200 -14025779): expected index 0 flags 1000 points c6005eda c538c2d0 c5bdda58 c5d60433, got index 0 flags 1010 points c6005eda c538c2d0 c5bdda58 c5d60433
    ERROR at 109731000 ps, sample cycle 9875: point missing at cycle 9875: sample 9843, index 1 flags 0000 points c512ecbe 4483ef18 4560d3fe c46b9ff0

"Allows 1" is the bench's mask of allowed values, in which 1 stands for 0 alone. Both release
1.0 netlists fail with the same first lines, from every start. The bench stops a run after ten
errors.

Wait states of a refused start
------------------------------

The interface first gave up to 6 more wait states right behind a transfer to a sample register
and up to 2 after a fabric reset. In simulation of the patched RTL the hand-over ends exactly 2
fabric cycles after such a transfer at 50 MHz, so the refused write waits 3 cycles before its
ERROR. Each idle cycle between the two transfers takes one off. This held in 600 trials at each of
``fabric_clk`` 20.0, 20.05 and 20.3 ns with ``sample_clk`` 11.111 and 11.2 ns. At 23.1 and 26 ns it
was 1 or 2. After a fabric reset the refused start can only come in the second cycle, because
``GRID_STEP`` resets to 0x004000, and in 120 trials, most with a request in flight when the reset
came, it waited the single cycle. The "Zero grid pitch" section now gives these numbers, and the
bench checks the 2-cycle tail exactly at 50 MHz. The clock sweep was a scratch test outside the
bench and is not committed.

Mutants
-------

The patch adds expressions to ``svc_cdc``, so some numbers moved by one against the release
draws of ``runs/mutants.rst`` (93 and 97 of seed 4 are now 94 and 98, 104 of seed 0 is 105).
Percent caught over all modules / in control logic, from ``report.json``. Bench and coverage
passed in each run, with 99.5% of lines and 98.5% of branches.

.. list-table::
   :header-rows: 1

   * - seed
     - caught
     - survivors
     - answer
   * - 0
     - 100.0 / 95.0
     - 105 busy term of ``take``
     - M2
   * - 4
     - 96.7 / 90.0
     - 8 delay macro select in reset, 94 busy held one cycle, 98 merge start delay's reset
     - M7, M9, M8
   * - 5
     - 90.0 / 95.0
     - 2 ``POINTS`` bit 23, 15 merge residual bit 8, 21 coefficient valid's reset, 92 ``hresp``
       reset
     - M5, M10, M11, M12

Every draw passes the bars. Survivor 1 of seed 4 (the grid loop's double step), which survived the
bench before commit 209216d, is now caught by ``test=fraction``. No survivor could be caught by a
test of the specified behaviour, so each has its reason in ``doc/design_review.rst``. The
``hresp`` reset (M12) is caught by the reset testbench of ``reset-sim``, which was run by hand at
a fabric lead of 0 ns on a copy of the RTL with that reset removed and failed with ``ahb_hresp is
unknown (0000000X) during fabric_rst_n``.

POINTS wrap
-----------

``make points-wrap`` runs ``tests/points_wrap_tb.sv`` in the simulator on ``rtl/``. It counts 74
points through the ports, presets the counter to 0xFFFFFFF8 at rest, and reads ``POINTS`` as
0x00000032 after 58 more points. ``make points-wrap-bad-input`` runs it on a copy whose counter stops
at 0xFFFFFFFF, and it fails there as it should (``POINTS 58 points after the preset read ffffffff,
expected 00000032``). Both targets are in ``scripts/eco_checks.mk``, which the Makefile does not
include yet, so they were run through a scratch makefile that includes both. ``points-wrap`` also
passes on the patched RTL of ``build/eco/src/rtl/``. The preset reaches
inside the design, so this test cannot be a sign-off bench run, and survivor 2 of seed 5 still
stands as M5 there.

Not run
-------

- Gate-level runs of the patched bench on an ECO netlist, since none is built yet. The release
  1.0 netlists ran only the two runs above.
- The other nine runs on the release 1.0 netlists.
- The ``record`` check, and any check beyond design, bench, gatesim, coverage and mutants.
