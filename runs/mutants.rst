Mutant draws before and after the new tests
===========================================

Sign-off's mutant check was run on the bench of commit 4a4d59e with the default draw (seed 0)
and ``--seed 1`` to ``--seed 5``, and on the bench of commit 209216d with seeds 0 to 3, each time
as ``signoff run signoff/svc.toml --only bench,coverage,mutants -j 4`` into its own folder under
``build/``. The RTL is the frozen one, so each seed draws the same mutants both times. Bench and
coverage passed in every run, and every draw passed the bars (26 of 30 over all modules, 14 of
20 in control logic).

Before the new tests the six draws left 21 survivors, 13 of them in seeds 0 to 3. After them,
seeds 0 to 3 leave 4, each explained below. Seed 1 before, for example::

    PASS  mutants      2 of 2 items passed, 263 s
            note: survivor 24 (all): rtl/svc_grid.sv:132: u_grid.dir_previous stuck at 1 in '{mirrored[j][27], mirrored[j]} + {28'd0, dir_previous}', in the logic of u_grid.near_offset_next (Yosys's $add, pin B, bit 0 of 2)
            note: survivor 26 (all): rtl/svc_cdc.sv:129: u_cdc.held_grid_step[7] inverted (Yosys's $dff, pin Q, bit 7 of 24)
            note: survivor 30 (all): rtl/svc_merge.sv:75: u_merge.fine_delay[37] stuck at 0 (Yosys's $dff, pin Q, bit 37 of 40)
            note: survivor 100 (control): rtl/svc_coef.sv:90: 'access_stage[1] & ~command_write' stuck at 1 as the condition of 'access_read_data <= command_address[8] ? high_data : low_data;', in the logic of u_coef.access_read_data

Causes and fixes
----------------

The held ``GRID_STEP`` bit survived because the mutant inverts the register's output, which also
feeds its own hold path, so the bit toggles in every ``fabric_clk`` cycle. At 20 ns against
11.111 ns the sample side always takes a request between the first and the second fabric edge
after it starts, 22.2 to 33.3 ns, where the bit has toggled back. Every held register would hide
the same way. One random run now uses a 26 ns fabric clock, so the sample side also takes
requests inside the first fabric cycle.

The returned sample-state synchroniser survived because the interface allowed ``CTRL`` to read 1
for up to 4 ``sample_clk`` and 3 ``fabric_clk`` cycles after the sample reset pin fell, which the
running state's own synchroniser meets alone. The interface now gives the RTL's bound, the second
fabric edge after the pin falls (the third when the pin changes close to an edge), and a read
just behind a ``CTRL`` write gives the new state. The bench checks both in fabric cycles, with
``CTRL`` read in every fabric cycle around nine sample resets at phases 0.05 to 0.85.

The grid loop's direction term in the near offsets only moves the distance to a candidate by one
LSB, so it shows only in a phase index that sits one LSB from a step. The fraction run now leaves
b points behind, for b = 0 to 4, and places the next candidate 32 LSB ahead in a step of 16,896,
rising and falling, where one LSB more moves the phase index from 0 to 1.

The fine phase's bit 37 cancels against the turn correction, which takes the same bit, except
while the merge holds its correction. The turn run now passes the start phase inside a sample
with the correction held.

A fabric reset a fraction of a cycle into a request now lets the sample side take the request
after the fabric registers have reset, for a ``CTRL`` write and a coefficient write, which
covers held registers that load outside their start cycle. The test mode of the reset select is
covered by the second random run, which runs with ``test_mode`` = 1 and checks that the sample
domain resets at the first ``sample_clk`` edge. That run fails when the bench drives
``test_mode`` = 0 into the design.

The other survivors are equivalent in operation or change only values that the interface leaves
undefined or that no run reaches (the direction history's reset, the busy term of the
hand-over's ``take``, the access read register, the divider's last trial, the high bits of
``POINTS``, the access command loading without a request). Each is explained in
``doc/design_review.rst`` (M1 to M6). The direction history's reset was not drawn in these six
seeds, so M1 rests on its reasoning alone.

Results
-------

Percent caught over all modules / in control logic, from ``report.json`` of each run.

.. list-table::
   :header-rows: 1

   * - seed
     - before
     - after
     - survivors before
     - after
   * - 0
     - 96.7 / 95.0
     - 100.0 / 95.0
     - 19 sample-state synchroniser stage 1, 104 busy term of ``take``
     - 104 (M2); 19 caught by ``test=sample_reset``
   * - 1
     - 90.0 / 95.0
     - 100.0 / 95.0
     - 24 direction term of the near offset, 26 held ``GRID_STEP`` bit 7, 30 fine phase bit 37,
       100 access read register
     - 100 (M3); 24 caught by ``test=fraction``, 26 by ``test=random,seed=1,fabric_ns=26``,
       30 by ``test=turn``
   * - 2
     - 100.0 / 90.0
     - 100.0 / 100.0
     - 96 held ``LEAD`` and 104 held address loading outside the start cycle
     - none; both caught by ``test=fabric_reset``
   * - 3
     - 96.7 / 80.0
     - 96.7 / 95.0
     - 15 divider's last trial, 90 value that ends busy, 92 held data and 101 held ``LEAD``
       loading outside the start cycle, 107 access command address
     - 15 (M4), 107 (M6); 90 and 101 caught by ``test=fabric_reset``, 92 by
       ``test=random,seed=1,fabric_ns=26``
   * - 4
     - 93.3 / 90.0
     - not run
     - 1 a double step of the grid loop, 8 delay macro select in reset, 93 busy held one cycle,
       97 merge start delay's reset
     - not run
   * - 5
     - 90.0 / 95.0
     - not run
     - 2 ``POINTS`` bit 23, 15 merge residual bit 8, 21 coefficient valid's reset, 92 ``hresp``
       reset
     - not run

Not done
--------

Seeds 4 and 5 were not run again on this bench, for want of time. They were run later on the
bench of the ECO revisions, where each survivor has a test or an entry in
``doc/design_review.rst`` (``runs/eco_bench.rst``). Their survivors other than
``POINTS`` (busy held for one cycle only, the grid loop's double step behind several candidates,
the delay macro's select in reset, the merge's start delay and the coefficient valid bit losing
their resets, the merge residual's bit 8) are not analysed yet. A fabric reset inside an ERROR
response was added for the ``hresp`` reset of seed 5, but it was not run against that draw.

The figures of sign-off's record (``runs/signoff.csv``) came from the bench before these tests,
so the ``record`` check needs a new run with ``--record``, which was not made here.
