Clock skew
==========

The block has two clock trees, both fed from pins on the south edge. ``sample_clk`` reaches 6,292
registers, the clock pins of the six SRAMs and 26 clock gates, and ``fabric_clk`` reaches 268
registers through a chain of delay cells at its port that brings its mean arrival to the sample
tree's. In the shift mode ``shift_clk`` drives both ports, so both trees count as one. The tree is
built with a skew limit of 0.10 ns (``clock_max_skew``), but sign-off's clocks check measured
0.295 ns at ss on the base of commit 4a4d59e and 0.311 ns on its reduced revision.

The figures below are sign-off's (``signoff run signoff/svc.toml --only clocks,slack``), which
times each register's clock pin without derates on its own extraction. Figures on paths that touch
the SRAMs rest on their typical-only view and are estimates.

Cause
-----

The arrivals were read for each sink on the routed database with sign-off's SPEF at ss. Neither
the gated branches, the SRAM clock pins nor the fabric tree set the extremes, since all three lie
inside the range of the free registers:

.. list-table:: Arrivals at ss before the change (ns)
   :header-rows: 1

   * - sinks
     - count
     - min
     - mean
     - max
   * - free sample registers
     - 4,886
     - 3.278
     - 3.417
     - 3.573
   * - registers behind the 26 gates
     - 1,406
     - 3.412
     - 3.470
     - 3.538
   * - SRAM clock pins
     - 6
     - 3.265
     - 3.429
     - 3.550
   * - fabric registers
     - 268
     - 3.367
     - 3.387
     - 3.431

At the clock tree stage the same registers lay within 3.231 and 3.292 ns. Routing added 0.026 ns
to the leaves in the west of the core and up to 0.300 ns to those in the channel between
``u_delay2`` and ``u_delay3`` (x of about 1,366 um), whose branch runs 720 um down that channel on
met4. The excess follows the met4 length of each sink's trunk (correlation 0.65) and not its met3
length. A fit of the extracted wire capacitance of the routed clock nets against their length on
each layer gives the reason:

.. list-table:: Wire capacitance of clock nets (pF/um)
   :header-rows: 1

   * - layer
     - platform estimate
     - extracted at ss
     - extracted at tt
     - extracted at ff
   * - met3
     - 2.15e-4
     - 1.99e-4
     - 1.86e-4
     - 1.65e-4
   * - met4
     - 1.48e-4
     - 1.94e-4
     - 1.76e-4
     - 1.61e-4

The tree builder prices trunks by layer, so it took met4 for 0.69 of met3 where extraction gives
0.97 at every corner, and it counted a quarter too little capacitance on every vertical trunk.

The fabric chain was balanced at the slow corner alone. The chain (two ``clkdlybuf4s50_1`` and a
``clkbuf_1``) is 2.48 times slower at ss than at ff where the trees are 2.63 times slower, so the
fabric tree arrived 41 ps before the sample tree at ss and 36 ps after it at ff.

Note that the flow's ``report_clock_skew`` shows 1.74 ns of setup skew at the tree stage. It counts
the clock pin of ``u_cdc.u_shadow_gate`` as an endpoint, which the tree reaches 1.2 ns before its
registers (CTS-0927), and says nothing about the registers' skew.

Fix
---

``flow/cts.tcl`` now prices met3 and met4 by ``clock_layer_capacitance`` (the ss fit above) while
it builds the trees and balances them, and goes back to the platform's values for repair. The
fabric chain is balanced at the slow and the fast corner: each step tries every cell of
``clock_delay_cells`` in place and keeps the one that leaves the worse corner closest. The tree
stage now reports::

    [INFO CTS-0901]  Latency 2711.6 - 2751.8 ps, skew 40.2 ps, largest slew at a register 163.8 ps, wire 88176 um
    cts: sky130_fd_sc_hd__clkdlybuf4s50_1 added, fabric_clk ahead by 0.425 ns at slow, 0.163 ns at fast
    cts: sky130_fd_sc_hd__clkdlybuf4s25_1 added, fabric_clk ahead by -0.037 ns at slow, 0.005 ns at fast

against 3210.3 to 3290.2 ps, 79.9 ps of skew and 89,221 um of wire before.

The run of commit 2c817ad rebuilt the base from the floorplan, with every cell placed as before,
and sign-off's clocks and slack checks passed on it::

    PASS  slack        48 of 48 items passed, 103 s
    PASS  clocks       13 of 13 items passed, 187 s
    figures: period_ns=11.111 setup_slack_ns=1.0389 hold_slack_ns=0.089763

Result
------

.. list-table:: Sign-off's clock figures before (4a4d59e) and after (2c817ad), in ns
   :header-rows: 1

   * - clock
     - corner
     - skew before
     - skew after
     - min, mean, max before
     - min, mean, max after
   * - ``sample_clk``
     - ss_100C_1v60
     - 0.295
     - 0.213
     - 3.278, 3.428, 3.573
     - 2.763, 2.839, 2.975
   * - ``sample_clk``
     - tt_025C_1v80
     - 0.175
     - 0.103
     - 1.856, 1.932, 2.031
     - 1.554, 1.603, 1.657
   * - ``sample_clk``
     - ff_n40C_1v95
     - 0.127
     - 0.081
     - 1.243, 1.301, 1.370
     - 1.039, 1.086, 1.120
   * - ``fabric_clk``
     - ss_100C_1v60
     - 0.064
     - 0.071
     - 3.367, 3.387, 3.431
     - 2.874, 2.889, 2.945
   * - ``fabric_clk``
     - tt_025C_1v80
     - 0.049
     - 0.051
     - 1.967, 1.982, 2.016
     - 1.641, 1.653, 1.692
   * - ``fabric_clk``
     - ff_n40C_1v95
     - 0.033
     - 0.031
     - 1.325, 1.337, 1.358
     - 1.106, 1.112, 1.136
   * - ``shift_clk``
     - ss_100C_1v60
     - 0.295
     - 0.213
     - 3.278, 3.427, 3.573
     - 2.763, 2.841, 2.975
   * - ``shift_clk``
     - tt_025C_1v80
     - 0.175
     - 0.138
     - 1.856, 1.934, 2.031
     - 1.554, 1.605, 1.692
   * - ``shift_clk``
     - ff_n40C_1v95
     - 0.127
     - 0.098
     - 1.243, 1.303, 1.370
     - 1.039, 1.087, 1.136

.. list-table:: Other figures of the base
   :header-rows: 1

   * - figure
     - before
     - after
   * - setup slack at ss, tt, ff (ns)
     - +0.630, +3.134, +3.807 (``runs/signoff.csv``)
     - +1.039, +3.030, +3.702
   * - worst hold slack over both modes (ns)
     - +0.064
     - +0.090 (shift, ff)
   * - port skew (ns)
     - 0.148
     - 0.134
   * - clock-pin slew at tt (ps)
     - 112.5
     - 109.5
   * - standard-cell area (um2)
     - 434,850
     - 437,855
   * - gcells over the adjusted capacity after global route
     - 267
     - 265

The area grew by 0.7% because repair after the tree and at global route sized up more cells. The
project's clock report (``make clock-report``) on the views' SPEF of the same layout, which the
router extracts, gives 0.194 ns at ss for ``sample_clk`` and 0.138 ns at tt for ``shift_clk``.

The reduced revision was rebuilt from this base with the new clock stage, and its clocks and
slack checks passed (``signoff run signoff/svc_reduced.toml --only clocks,slack``)::

    PASS  slack        48 of 48 items passed, 99 s
    PASS  clocks       13 of 13 items passed, 177 s
    figures: period_ns=11.111 setup_slack_ns=0.91649 hold_slack_ns=0.087403

.. list-table:: Reduced revision, sign-off's skew in ns (before from ``runs/reduced.rst``)
   :header-rows: 1

   * - clock
     - corner
     - skew before
     - skew after
     - min, mean, max after
   * - ``sample_clk``
     - ss_100C_1v60
     - 0.311
     - 0.186
     - 3.149, 3.230, 3.334
   * - ``sample_clk``
     - tt_025C_1v80
     - not recorded
     - 0.109
     - 1.745, 1.807, 1.854
   * - ``sample_clk``
     - ff_n40C_1v95
     - not recorded
     - 0.080
     - 1.168, 1.214, 1.249
   * - ``fabric_clk``
     - ss_100C_1v60
     - not recorded
     - 0.039
     - 3.219, 3.231, 3.258
   * - ``shift_clk``
     - ss_100C_1v60
     - not recorded
     - 0.186
     - 3.149, 3.230, 3.334
   * - ``shift_clk``
     - tt_025C_1v80
     - not recorded
     - 0.166
     - 1.745, 1.810, 1.910
   * - ``shift_clk``
     - ff_n40C_1v95
     - not recorded
     - 0.115
     - 1.168, 1.217, 1.283

Its setup slack at ss went from +0.642 to +0.917 ns and its worst hold slack from +0.092 to
+0.087 ns. Global routing ended with 925 gcells over the adjusted capacity (1,039 before), and the
standard-cell area is 439,122 um2.

What limits it
--------------

The skew that is left is routing's again, but regional rather than by layer. With the new prices the
trunks of the east half extract at 1.18 times their estimate and those of the west half at 1.08, and
routing adds 0.04 to 0.06 ns to the leaves at the west edge against 0.15 to 0.17 ns in the east. The
latest sinks (2.964 and 2.975 ns) are two leaves of ``u_cdc.u_shadow_gate``, which sits at (1,204,
922) um and drives 24 of its 82 registers about 850 um away, east of the coefficient SRAMs. The
fabric tree also came out 50 ps after the sample tree at ss and tt and 26 ps at ff (in the reduced
revision 88 ps at tt and 62 ps at ff), which is why ``shift_clk`` has more skew than ``sample_clk``
at tt and ff. The chain is balanced on estimates, and the fabric tree lies in the east, where
extraction adds most. Setting these right needs the tree evened out on extracted parasitics after
routing, or the shadow gate copied near its eastern registers. Neither is an OpenROAD command that
the clock stage can use, so neither was tried.

Trial of the ``scan_en`` report
-------------------------------

The report of the ``scan_en`` tree in ``flow/repair.tcl`` took every cell with ``buf`` in its name
for a buffer and read its pin X, so it stopped with ``invalid command name "NULL"`` on a ``bufinv``
(pin Y) and left the tree at the first inverter. It now tells buffers and inverters by their Liberty
function and follows whichever output they drive. The reduced revision was placed again at a
density of 0.75 in a folder of its own (``make BUILD=build/trial_base REDUCED=svc_reduced_d75_old
REDUCED_PLACE_DENSITY=0.75``), from the base of 4a4d59e read back from its final DEF, and repaired
with both versions::

    repair: scan_en tree of 4 buffers in 3 levels
    repair: scan_en tree of 267 buffers and 360 inverters in 14 levels

In this trial repair built the tree from ``inv`` cells, so the old report gave a wrong count
without stopping. With the first inverter swapped for a ``bufinv_8`` in a scratch session, the old
report stopped with ``invalid command name "NULL"`` and the new one gave the same 267 and 360.

Not checked
-----------

Only sign-off's clocks and slack checks were run on the new layout, not a whole run, so DRC, LVS,
antennas, power, IR drop and the other checks were not run on it. Its setup slack is 65% over
``runs/signoff.csv``, so the check ``record`` will fail until a whole run writes the record again.
The reduced revision was rebuilt with the new clock stage and only its clocks and slack checks
were run.
