Speed grade: first layouts at 100 MHz
=====================================

These runs took the release 1.2 RTL from synthesis at a 10 ns sample clock to routed layouts of
``svc_fast`` and ``svc_reduced_fast``. They ran on the working tree above commit 51a3315, each
at 8 threads, and were judged at global route (``build/svc_fast/grt.log``) unless the table says
otherwise. The settings that each decision left are in ``flow/fast_settings.tcl`` and
``flow/fast.mk``. No RTL was changed.

The base
--------

.. image:: fast.png

The picture of the routed base is drawn from its GDS by ``flow/layout_image.py`` (``make
layout-picture`` in the speed grade's make, copied here).

The first trial ran the 90 MHz revisions' settings, with the spare clusters fixed ahead of global
placement. It met setup at sign-off with room to spare, but the floorplan check failed twice and
sign-off's electrical check once::

    check: FAIL  utilization 46.0% of 983314 um2 free, within 38.3% to 45.0%
    check: FAIL  every register within 500 um of a spare cell, farthest 516.3 um (u_merge.merged\[4\]$_DFF_P_)
    fail slew/func/ss_100C_1v60: 2 pins over; worst clkbuf_0_fabric_clk/A 0.8939 ns (at most 0.75)

The register lay at (1095.7, 1400.8) um, at the west end of the coefficient channel, a dead end
that a soft blockage keeps free of global placement only. The nearest clusters, above and below
the coefficient macros, are 465 um away vertically and 61 um across. The slew was the fabric
tree's single port delay, a clkdlybuf4s25_1, driving the long wire to the tree's root.

Synthesis at 10 ns gives 357,729 um2 of cells, 11,770 more than at 90 MHz, and the flow's growth
after it was the same as at 90 MHz (about 53,500 um2). Of that growth, timing-driven placement
kept 24,754 um2 of buffers and sizes that it had planned at an early overflow, and repair of the
whole design sized up 5,997 cells after the tree and 4,395 at global route, on paths that mostly
met. The trials below each changed one of these.

.. list-table::
   :header-rows: 1

   * - trial
     - change
     - setup at global route (ns)
     - cell area at global route (um2, with macros and taps)
     - result
   * - 1
     - 90 MHz settings, spares fixed before placement
     - +0.342
     - 1,989,099
     - sign-off setup +0.739 ns, hold +0.098 ns; 46.0%, reach 516.3 um, fabric root slew
   * - 2
     - every row of the dead end taken out, setup repair on failing paths only, delay cells of
       double drive
     - -1.155
     - 1,994,966
     - the sample tree's latency rose from 2.95 to 3.85 ns and the scan enable's paths failed;
       stopped at global route
   * - 3
     - rows kept, failing paths only
     - -0.175
     - 1,982,449
     - 6,650 um2 saved, not enough for 45%
   * - 4
     - only the west 45 um of the dead end without rows, whole-design repair, and slack above
       0.25 ns given back on the routed design
     - +0.222
     - 1,992,840
     - tree back to 2.95 to 3.01 ns; the routed recovery gave back nothing; 46.4%
   * - 5
     - placement keeps none of its own buffers, whole-design repair
     - +0.104
     - 1,996,443
     - repair put the buffers back and more
   * - 6
     - placement keeps none of its own buffers, failing paths only
     - -0.214 (one endpoint)
     - 1,975,789
     - 44.8%, reach 483.6 um; sign-off setup +0.044 ns, hold +0.101 ns, two pins at 0.763 and
       0.755 ns of slew
   * - 7
     - trial 6 with the routed repair of slew and load that the reduced revisions run
     - -0.214
     - 1,975,789
     - the committed base (below)

Trial 2 shows that taking every row out of the dead end costs more than it saves: the tree's
latency rose by 0.9 ns, and the paths from ``scan_en``, which the flow times against the crossing
bound while the chains are free, ran out of time. Keeping rows in all but the first 45 um of the
dead end keeps every place in the channel within 500 um of a cluster.

A flow-only bound of one shift period on the ``scan_en`` paths was also tried on trial 7. It left
the placement unchanged but moved one late path of the grid test (``u_grid.numerator[2]``, 0.54 pF
on its last buffer) to -0.907 ns at global route, so it was not kept.

The reduced revision
--------------------

The reduced revision goes on from the base's final database, as at 90 MHz. The base's function
takes 440,661 um2, which is already 48.2% of the reduced free area, against an upper bound of
48.3%, so every square micron that the strip's repair adds is over the target. Each attempt below
was judged at global route.

.. list-table::
   :header-rows: 1

   * - attempt
     - change
     - setup at global route (ns)
     - overflow (gcells)
     - cell area at global route (um2)
   * - 1
     - the 90 MHz revision's flow: buffers taken out and inserted again, density 0.65
     - -0.833 (one SRAM read, ``u_coef.access_read_data[10]``, through 1.97 ns of slew)
     - 2,676
     - 1,985,328
   * - 2
     - the base's buffers kept, only what the strip changes repaired
     - -2.745
     - 3,522
     - 2,009,570
   * - 3
     - placement keeps its own buffers and sizes, as at 90 MHz
     - -1.884 (``u_divide``)
     - 2,845
     - 1,996,130
   * - 4
     - density 0.60
     - -0.847
     - 2,746
     - 1,992,996
   * - 5
     - density 0.70
     - -0.274
     - 3,079
     - 1,986,313

Attempt 5 is the best on setup and about as small as attempt 1, so it was routed and signed off.
Its function's cells take 453,175 um2, 49.6% of the free area, and the floorplan check fails it::

    check: FAIL  utilization 49.6% of 913790 um2 free, within 41.2% to 48.3%

Every attempt that took the base's buffers out put back more than it took (20,400 um2 at the
repair stage in attempt 1), and every one overflowed global routing by 2.4 to 3.2 times the base,
and repair at global route added 18,000 to 28,000 um2, against 10,300 in the base. The reduced revision
needs a base about one point smaller, which the fixed die and the synthesized netlist leave no
room for in these settings.

Attempt 6: the base's placement kept
------------------------------------

A sixth attempt kept every cell of the fast base where it was, with the base's buffers, sizes and
clock trees, so that only the cells of the strip had to move. It ran from a working copy of
``flow/reduced.tcl`` that skips taking out the trees, the buffers and the chains, and legalizes
the cells into the narrower rows before the power grid. A short placement script then legalized
again round the new taps and repaired on placement estimates, and ``flow/global_route.tcl`` ran
unchanged. These scripts were not kept in the flow, since none of the three variants below came
under 48.3%. Utilization is the floorplan check's figure on each stage's DEF.

.. list-table::
   :header-rows: 1

   * - variant
     - after placement repair
     - setup at global route before repair (ns)
     - setup at global route after repair (ns)
     - overflow (gcells)
     - utilization at global route
   * - 6a, the legalizer moves the strip's cells west
     - +0.206 ns, 48.2%
     - -0.614 (tns -14.7)
     - -0.145
     - 2,336, then 2,866
     - 50.4%
   * - 6b, each row segment east of its last macro compressed in proportion, then legalized
     - +0.297 ns, 48.2%
     - -0.353 (tns -18.1)
     - -0.016
     - 2,152, then 2,320
     - 50.1%
   * - 6c, 6b with setup repaired at global route only beyond -0.30 ns
     - as 6b
     - -0.353
     - -0.630
     - 2,341
     - 48.7%

Keeping the base's buffers saved the area that the other attempts put back at the repair stage
(20,400 um2 in attempt 1), but global routing needed as much repair as before. Variant 6b was also
routed and repaired on its extracted wires with the revision's own scripts. Its repair's estimate
read setup +0.040 ns and no pin over the slew limit, and the clock report on its routed DEF and
extracted wires gave a register spread of 0.311 ns at ss, against 0.494 ns in attempt 5 and 0.152 ns
in the base. It was not signed off, because it takes 50.1% of the free area.

The cause is the east column beside the coefficient macros, which loses 37 um of its 270 um and
holds the interpolators, the float stages and the output. In 100 um tiles from y = 1,000 um to
1,800 um, the cells cover 58% of that column in the base and 69% in variant 6b, up to 78% in the
tiles at x = 1,700 um. Most of the overflow lies there (770 of 2,320 gcells in one 200 um tile),
and the paths through it are the ones that repair sizes up. Timing-driven placement cannot move
that logic further west, where the macros are. Both revisions share one netlist, so the reduced
revision can meet 48.3% only if the base's cells take about 44% of the base's free area, as the
specification's pair of figures assumes, where the fast base takes 44.8%.

Sign-off
--------

Both revisions were signed off with ``--record`` on the databases above, and the project's own
checks ran on both layouts. ``svc_fast`` passed::

    SIGNOFF PASS svc_fast: 31 passed; not applicable: levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - svc_fast
   * - setup slack, ss (ns)
     - +0.090 (tt +2.616, ff +3.302)
   * - hold slack (ns)
     - +0.101 (ff), +0.509 (ss)
   * - shift setup, ss (ns)
     - +15.086
   * - clock skew, sign-off (ns)
     - 0.201
   * - register spread, clock report (ns)
     - 0.152 (``sample_clk``, ss), 0.057 (``fabric_clk``, ss)
   * - port skew (ns)
     - 0.123
   * - function's cells
     - 440,661 um2, 44.8% of the free area
   * - spare cells and ties
     - 533 cells, 4,167.7 um2, farthest register 483.6 um
   * - static drop (estimate)
     - 0.64% (11.6 mV) at 123.5 mW
   * - lines, branches; mutants, control mutants
     - 99.5%, 98.5%; 96.7%, 95%

``scan-sim``, ``reset-sim``, ``notch-check`` and ``clock-report`` with the target of 0.20 ns passed
on ``svc_fast``.

``svc_reduced_fast`` met setup and hold at every corner, with its pins equal to those of
``svc_reduced`` and its netlist kept, but it is not signed off. Sign-off, the floorplan check and
the clock report failed it::

    SIGNOFF FAIL svc_reduced_fast (not signed off): 29 passed; failed: goals; open: electrical; not applicable: levels, faults, record
    fail slew/func/ss_100C_1v60: 22 pins over; worst _36216_/B1 0.9754 ns (at most 0.75), u_coef.word[43]$_DFF_P_/D 0.9255 ns (at most 0.75)
    fail free_utilisation_pct/max: 49.593 (at most 48.3)
    check: FAIL  utilization 49.6% of 913790 um2 free, within 41.2% to 48.3%
    clock-report: func ss_100C_1v60: FAIL, register skew over the target of 0.2 ns: sample_clk 0.494 ns

.. list-table::
   :header-rows: 1

   * - figure
     - svc_reduced_fast
   * - setup slack, ss (ns)
     - +0.031 (tt +2.466, ff +3.192)
   * - hold slack (ns)
     - +0.058 (worst of every mode and corner), +0.098 (func, ff)
   * - shift setup, ss (ns)
     - +14.776
   * - clock skew, sign-off (ns)
     - 0.542
   * - register spread, clock report (ns)
     - 0.494 (``sample_clk``, ss), 0.066 (``fabric_clk``, ss)
   * - port skew (ns)
     - 0.405
   * - function's cells
     - 453,175 um2, 49.6% of the free area
   * - spare cells and ties
     - 398 cells, 3,120.5 um2, farthest register 482.2 um
   * - static drop (estimate)
     - 0.62% (11.2 mV) at 125.5 mW

``scan-sim`` and ``reset-sim`` passed on ``svc_reduced_fast``. The tree builder left the sample
tree with 0.050 ns of skew before routing, and the register spread rose to 0.494 ns on the routed
layout, around the passage that global routing overflowed.

The routed repair had mended those pins in each of its rounds and undone every round, because
each cost about 0.2 ns of setup by its own estimate. A scripted slew ECO on the routed database
then repaired them in one step (132 buffers, 74 cells resized) and kept every change, but
sign-off still read 19 pins over the limit (worst 1.022 ns), and 45 register clock pins rose over
the 150 ps clock slew limit at tt, since the repair moved 2,278 cells and their wires were routed
again. The ECO was therefore taken out, and the routed database before it is the best one.

Attempt 7: area given back on the routed design
-----------------------------------------------

The seventh attempt kept the committed flow of attempt 5 and gave area back on its routed design,
where the extracted wires show which cells have slack to spare. The router's own power recovery
had left every cell as it was, on ``svc_fast`` too (``tools/README.rst``). ``flow/downsize.tcl``
takes each cell whose outputs meet setup by more than 0.10 ns down one drive strength, keeps the
smaller size only if setup and 80% of the slew limit still hold, and then mends hold, routes every
changed net again and repairs slew and load as the routed repair does. A first probe on attempt
5's routed database, with a margin of 0.15 ns and every cell allowed, took 15,077 um2 off in three
passes.

Three sign-off runs on the development build each found one more kind of cell that must keep its
size, and the script was changed after each:

.. list-table::
   :header-rows: 1

   * - run
     - cells taken down
     - result
     - change
   * - 7a
     - every buffer, gate and flip-flop, the clock network too
     - hold -0.179 ns at ss in shift mode, from macro clock pins 0.96 ns late behind a shrunk
       buffer of the tree; 489 hold buffers; stopped while routing
     - the clock network, found from the clock pins back through buffers, inverters and clock
       gates, keeps its 756 cells
   * - 7b
     - 6,613 cells, the clock network kept
     - cell area 444,251 um2, 48.3% (48.275); sign-off failed 2 pins at 1.932 ns, the select of the
       sample reset's test mux behind a ``buf_6`` of ``test_mode`` that became a ``buf_4``
     - a cell whose outputs show no transition in the timer, as behind ``test_mode`` and
       ``scan_en``, keeps its size
   * - 7c
     - 6,612 cells
     - cell area 444,116 um2 (48.26%); sign-off failed 1 pin, ``u_delay.u_delay3.u_macro/din0[14]``
       at 0.7545 ns, whose driver ``load_slew52529`` went from ``buf_2`` to ``buf_1``
     - slew is read at every pin that a cell drives, not only at its output
   * - 7d
     - 6,570 cells
     - cell area 444,194 um2 (48.27%), SIGNOFF PASS
     - none

Run 7d is the committed flow (``flow/downsize.tcl`` at commit 91c13db), whose stage runs after
the routed repair of the reduced revision alone. The base keeps its figures, since
``flow/layout.mk`` does not run the stage. Against attempt 5:

.. list-table::
   :header-rows: 1

   * - figure
     - attempt 5
     - run 7d
   * - sign-off verdict
     - FAIL (goals), electrical open
     - SIGNOFF PASS svc_reduced_fast: 31 passed
   * - setup slack, ss (ns)
     - +0.031 (tt +2.466, ff +3.192)
     - +0.116 (tt +2.288, ff +3.079)
   * - hold slack (ns)
     - +0.058
     - +0.121 (ff), +0.395 (ss)
   * - shift setup, ss (ns)
     - +14.776
     - +14.400
   * - pins over the slew limit at ss
     - 22
     - 0
   * - function's cells
     - 453,175 um2, 49.6%
     - 441,073 um2, 48.27%
   * - clock skew, sign-off (ns)
     - 0.542
     - 0.557
   * - register spread, clock report (ns)
     - 0.494
     - 0.542
   * - port skew (ns)
     - 0.405
     - 0.407
   * - static drop (estimate)
     - 0.62% at 125.5 mW
     - 0.62% (11.2 mV) at 124.6 mW

The register spread is still over the target, so ``clock-report`` fails ``svc_reduced_fast`` and
the item stays in ``tb/pending``. Measured without derates at ss on run 7d's databases, the
sample clock's registers spread as follows:

.. list-table::
   :header-rows: 1

   * - stage and wires
     - spread (ns)
     - earliest and latest register
   * - clock tree, placement wires
     - 0.104
     - ``u_output.trace_point3[29]``, ``u_unwrap_long.phase_previous[9]``
   * - global route, global routing wires
     - 0.498
     - ``u_align.stream_history[850]``, ``u_coef.word[13]``
   * - routed, extracted wires
     - 0.572
     - ``u_delay.det_out[11]``, ``u_coef.word[13]``

The tree is balanced as built, and the delays of its global routes take it apart. The late
branches lie in the east column, where global routing overflows. The clock nets' routed lengths
against their placement estimates were not measured. The recovery
keeps the clock network's cells, but the nets of each resized flip-flop are routed again, clock
pins included. The clock report's own figure on the final layout is 0.542 ns.


Attempt 8: the clock trees evened out on the routed wires
---------------------------------------------------------

The eighth attempt worked on the sample tree itself. Unless a line says otherwise, the spreads
below were measured in router sessions on the stage databases at ss, without derates, over
the sample clock's 6,292 registers, as the clock report counts them. The trial scripts were
working copies and are not kept. Only the stage of 8g is committed.

Cause. The clock nets' global routes were compared, as the summed length of their route guides,
right after the first global route of the grt stage and at the stage's end. After the first route
the registers spread 0.219 ns. The stage's repair then routes the changed nets again, and the
router also routes the nets round the congestion again (``tools/README.rst``). After that the spread is
0.498 ns. Fifty-three clock nets grew by more than 50 um. ``clknet_2_0_0__00391_``, the second
level below the coefficient word gate, grew from 635 um to 1,927 um against a half-perimeter of
355 um, and ``u_coef.word`` is the latest branch. The fabric trunk nets ``clknet_2_0_0_fabric_clk``
and ``clknet_1_0_0_fabric_clk`` grew from 1,139 to 3,245 um and from 1,097 to 2,431 um. With every
clock ideal at one latency, run 7d's routed design met setup by +0.081 ns at ss, against +0.019 ns
with its propagated trees in the same session. So an even tree costs no setup in itself.

.. list-table::
   :header-rows: 1

   * - trial
     - what was changed
     - result
   * - 8a
     - Before global routing, each clock net was given a maximum length of 1.0 or 1.2 times its
       half-perimeter, scaled for fanout, plus 20 um, by the router's net setting
       (``tools/README.rst``).
     - The routes and the figures came out identical: 0.498 ns at the end of the grt stage. The
       global router does not read the setting.
   * - 8b
     - All nets were routed globally again from scratch at the end of the grt stage.
     - 0.302 ns on the global routes, and setup went from -0.260 to -0.139 ns. After the
       revision's routed stages it was 0.511 ns, with setup +0.009 ns and 444,491 um2.
   * - 8c
     - The router's tree repair ran on run 7d's final routed design. It was judged by worst
       slack, by skew or by failing slack, and also run without regard to the data paths.
     - The tool took back every round (the functional mode met setup and would miss it
       by 0.20 to 0.23 ns). With the derates taken out, one round was kept: 0.572 to 0.319 ns.
   * - 8d
     - The tree repair ran on the global routes, in both modes, and then on the first global
       routes in the functional mode alone.
     - 0.488 to 0.349 ns by the tool's measure, and 0.524 ns after detailed routing. In the
       functional mode alone it went from 0.231 to 0.119 ns, but the stage's repair and a new
       route brought it back to 0.251 ns.
   * - 8e
     - The tree repair ran on the detailed routes before the routed repair, where setup still
       misses, in the functional mode alone and judged by skew.
     - In one session 0.496 to 0.279 ns, and then the rounds stopped. In a session that had read
       the constraints before extraction it reached 0.174 ns. The result depended on the port
       budgets in the session.
   * - 8f
     - As 8e, without regard to the data paths, in six rounds.
     - 0.117 ns at ss and 0.090 ns at ff, with setup at -0.241 ns before repair (-0.217 before
       the tree repair).
   * - 8g
     - As 8f. Then the delay cells at the fabric clock's port were changed in place to align the
       two trees' mean arrivals. After that came the routed repair and the area recovery.
     - The mean gap went from -0.450 ns at ss and -0.216 ns at ff to +0.006 and -0.038 ns. The
       clock report on the final routed design gave 0.142 ns (ss), 0.101 (tt) and 0.089 (ff) in
       the functional mode, and 0.142, 0.101 and 0.108 ns in the shift mode. Setup was +0.015 ns
       by the flow's measure, and the cells took 441,472 um2.

The route of 8a to 8d does not work, because the spread comes back with each later routing step.
The global estimate and extraction also disagree on which branches are early. Balancing on the
detailed routes works. It must come before the routed repair: with setup met there, the tool
refuses any round that costs setup, and with setup still missing, the repair closes it on the
balanced tree afterwards. The functional mode must be the only one in the session, because with
the shift clock present the tool took back the rounds that evened out the sample tree alone (8d).
The shift mode drives both trees from one clock, so the stage then aligns the trees' means, as the
clock tree stage did on placement wires.

8g is the committed stage ``flow/clock_balance.tcl`` (commit a01f41a, which calls the tree repair
through the router hook of ``tools/pnr_hooks.tcl`` since commit 23fa12a), which ``flow/reduced.mk``
runs after the detailed route when ``REDUCED_CLOCK_BALANCE`` is set. Only ``flow/fast.mk`` sets
it, so the 90 MHz revisions' stamps are unchanged.

The committed stage gave the same database as 8g in the development build, at 8 threads. A
sign-off run of its layout items (``--only``) failed one item::

    fail slew/func/ss_100C_1v60: 3 pins over; worst u_merge.high_scaled[25]$_DFF_P_/SCD 0.8367 ns (at most 0.75), load_slew51968/X 0.8349 ns (at most 0.75)

The net is a 900 um scan net from a ``buf_4`` at the south edge. The flow's extraction reads
0.740 ns there, under the limit, so the routed repair, which runs only where a limit is broken,
left it. Sign-off's 0.837 ns is 1.13 times the flow's figure. The area recovery's last repair
(``flow/downsize.tcl``, commit 04dff01) therefore takes 0.66 ns, the limit over 1.13, for the
limit in its own session. On the development database it mended 177 pins in two rounds with 32
buffers, for 272 um2. Setup, hold and the clock report's spread did not change (0.142 ns at ss).

The development build of commit 04dff01 was then taken through the layout items of sign-off
(``--only``, everything but the function, bench and record checks, which the layout does not
change) and the project's layout checks:

.. code-block:: text

    SIGNOFF PARTIAL svc_reduced_fast (not signed off): 18 passed; not run: lock, design, bench, coverage, mutants, gatesim, size, equiv, rtl, structure, crossings, rebuilt, levels, goals, faults, record
    check: pass  utilization 48.0% of 913790 um2 free, within 41.2% to 48.3%
    clock-report: func ss_100C_1v60: register skew within the target of 0.2 ns
    clock-report: shift ss_100C_1v60: register skew within the target of 0.2 ns

.. list-table::
   :header-rows: 1

   * - figure
     - run 7d (commit 91c13db)
     - attempt 8 (commit 04dff01)
   * - setup slack, ss (ns)
     - +0.116 (tt +2.288, ff +3.079)
     - +0.082 (tt +2.298, ff +3.114)
   * - hold slack (ns)
     - +0.121 (ff), +0.395 (ss)
     - +0.102 (ff), +0.396 (ss)
   * - shift setup, ss (ns)
     - +14.400
     - +14.376
   * - clock skew, sign-off (ns)
     - 0.557
     - 0.164
   * - register spread, clock report, ``sample_clk`` (ns)
     - 0.542 (ss)
     - 0.142 (ss), 0.083 (tt), 0.065 (ff)
   * - register spread, clock report, ``shift_clk`` (ns)
     - 0.637 (ss), by the report's script on run 7d's routed database and the flow's extraction;
       ``make clock-report`` stopped at the first failure
     - 0.142 (ss), 0.083 (tt), 0.076 (ff)
   * - trees' mean arrival, clock report, ss (ns)
     - 3.154 ``sample_clk``, 3.528 ``fabric_clk``
     - 3.107, 3.110
   * - port skew (ns)
     - 0.407
     - 0.091
   * - cell area, spares included (um2)
     - 444,194
     - 441,741
   * - function's cells, floorplan check
     - 48.27%
     - 48.0% (438,621 um2)
   * - placed cells
     - 45,365
     - 45,419
   * - static drop (estimate)
     - 0.62% (11.2 mV) at 124.6 mW
     - 0.62% (11.2 mV) at 122.8 mW

With the balanced trees, setup slack at ss is 0.034 ns lower and the cells take 2,453 um2 less.
Why the routed repair and the area recovery came out smaller was not traced. The delay cells at the fabric port went from
``clkdlybuf4s50_2``, ``clkdlybuf4s25_2`` and ``clkbuf_4`` to ``clkdlybuf4s25_2``,
``clkdlybuf4s25_2`` and ``clkbuf_2``.
