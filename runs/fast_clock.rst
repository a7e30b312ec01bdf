Speed grade clock trees: the third attempt
==========================================

Release 1.5 left both speed grade revisions over the clock report's target of 0.20 ns of
register spread at ss, ``svc_fast`` at 0.269 ns and ``svc_reduced_fast`` at 0.331 ns
(``runs/restart.rst``). Two balances of the routed trees had been taken back. The runs below
ran on the development build and on scratch copies of its databases, at 8 threads, on top of
commit c7cbcae. Figures on paths that touch the SRAMs rest on the SRAMs' typical-only views and
are estimates.

Where the spread comes from
---------------------------

Each clock buffer's output arrival on the release 1.5 layouts was read twice, once on the tree
builder's placement wires (``cts.odb`` with the trunk layers priced as ``flow/settings.tcl``
prices them) and once on the sign-off parasitics of the final layout at ss.

In ``svc_fast`` the late registers sit under ``clkbuf_6_5__f_sample_clk`` in the east half. Along
that branch every stage comes out later than the builder had it, and the error adds up::

    clkbuf_6_5__f_sample_clk     out 1.677 ns (tree builder 1.652)  +0.025
    clkbuf_leaf_3_sample_clk     out 2.068 ns (tree builder 1.985)  +0.083   692 um net
    clkbuf_8_17_0_sample_clk     out 2.338 ns (tree builder 2.232)  +0.106
    clkbuf_9_30__f_sample_clk    out 2.669 ns (tree builder 2.530)  +0.139   435 um net
    clkbuf_leaf_27_sample_clk    out 3.039 ns (tree builder 2.853)  +0.186

The early registers sit in the passage's west end, where every stage is 0.04 to 0.07 ns earlier
than the builder had it. Summed over the clock nets, the routed wire capacitance is 1.12 to 1.15
times the builder's figure west of x = 1,200 um and 1.22 to 1.27 times east of it. Some leaf nets
near the interpolator (x 1,400 to 1,700 um, y 850 to 950 um) extract at 1.6 to 1.8 times their
estimate, since they are routed longer than their Steiner trees and with more neighbours.

In ``svc_reduced_fast`` the spread was set by one gated tree. The clock gate of net ``_00392_``
drives the sample side's settings registers (``u_cdc.ratio``, ``skew``, ``lead`` and
``grid_step``), which lie from x = 833 to 1,673 um. One of its level 2 nets,
``clknet_2_2_0__00392_``, was routed 1,548 um round the coefficient macros and extracted at
0.321 pF of wire against 0.112 pF estimated. Its eight leaves arrived at 2.81 to 2.87 ns, and
every other register at 2.74 ns or earlier. The reduced revision's own balance stage
(``flow/clock_balance.tcl``) then took 358 ps down to 330 ps and stopped.

The fix
-------

Three changes, all in the speed grade's flow:

- The router's tree repair is run with a slew bound of 0.20 ns at the register clock pins
  (``clock_balance_slew`` in ``flow/fast_settings.tcl``). Without the bound its rounds drove the
  pins' slew up until sign-off failed at tt (152.75 ps against 150 ps, ``runs/restart.rst``). On
  ``svc_reduced_fast``'s detailed routes the bounded rounds went 358, 294, 187 and 155 ps, where
  the unbounded ones stopped at 330 ps.
- ``svc_fast`` now balances its trees too, after its routed repair, and repairs again aiming at
  0.05 ns of setup slack (``balance_setup_margin``). It first keeps its routed design as
  ``unbalanced.odb``, which is where ``svc_reduced_fast`` starts. The second attempt had failed
  because ``svc_reduced_fast`` was placed from the balanced base and its global route ended
  0.978 ns short. The reduced revision builds its own trees, so it needs nothing of the base's
  balance. Its outline stage wrote a database byte for byte equal to the one written from the
  base's final database, so the reduced revision's placement and routes are those of release 1.5
  up to its tree balance.
- The alignment of the two trees' means after the repairs may also take the single-drive delay
  cells (``clock_align_cells``) where their output slew stays within the routed limit of
  0.62 ns. In ``svc_reduced_fast`` the double-drive cells left the fabric tree 0.127 ns after the
  sample tree's mean at ss or 0.291 ns before it, and the shift mode, which drives both trees
  from one clock, spread 0.205 ns at ss. ``clkdlybuf4s25_1`` leaves 0.030 ns, with 0.52 ns of
  slew at the fabric tree's root.

A first run of ``svc_fast``'s balance with no setup aim in the second repair ended at +0.012 ns
in the flow, and sign-off failed it::

    fail setup/func/ss_100C_1v60: -0.00749 ns (at least 0), u_delay.det_out[12]$_DFF_P_/Q to u_interp0.product[0][23]$_DFF_P_/D; 1 of 13352 endpoints miss, by 0.00749 ns in all

The repair's aim of 0.05 ns followed. The flow then read +0.064 ns after the second repair.

Results
-------

Clock report on the development build's final layouts, register spread in ns:

.. list-table::
   :header-rows: 1

   * - revision
     - release 1.5, ss
     - ss (func, shift)
     - tt (func, shift)
     - ff (func, shift)
   * - ``svc_fast``
     - 0.269
     - 0.148, 0.148
     - 0.094, 0.124
     - 0.060, 0.090
   * - ``svc_reduced_fast``
     - 0.331
     - 0.129, 0.129
     - 0.096, 0.096
     - 0.078, 0.086

In ``svc_fast`` the alignment holds the trees' means at ss and ff, and at tt the fabric
registers come 0.03 ns after the sample registers' latest, so the shift mode spreads 0.124 ns
there against 0.094 ns in the functional mode.

Both revisions then had a whole sign-off run with ``--record``::

    SIGNOFF PASS svc_fast: 31 passed; not applicable: levels, faults, record
    SIGNOFF PASS svc_reduced_fast: 31 passed; not applicable: levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - ``svc_fast``, release 1.5
     - ``svc_fast``
     - ``svc_reduced_fast``, release 1.5
     - ``svc_reduced_fast``
   * - setup at ss (tt, ff)
     - +0.088 ns (+2.210, +2.987)
     - +0.054 ns (+2.214, +2.997)
     - +0.135 ns (+2.064, +2.874)
     - +0.122 ns (+2.240, +3.016)
   * - hold at ff, ss
     - +0.123 ns, +0.416 ns
     - +0.084 ns, +0.435 ns
     - +0.118 ns, +0.455 ns
     - +0.120 ns, +0.459 ns
   * - clock skew (sign-off)
     - 0.279 ns
     - 0.149 ns
     - 0.317 ns
     - 0.171 ns
   * - worst register clock pin slew at tt (at most 150 ps)
     - not recorded
     - 129.8 ps
     - not recorded
     - 119.0 ps
   * - cell area
     - 436,333 um2
     - 435,000 um2
     - 438,583 um2
     - 436,506 um2, 47.4% of the free area
   * - static drop (estimate)
     - 0.64% at 122.8 mW
     - 0.63% at 121.6 mW
     - 0.62% at 122.2 mW
     - 0.62% at 121.9 mW

``svc_fast``'s worst hold, +0.084 ns at ff in the shift mode, is 0.039 ns less than before, since
the balance moved clock arrivals. The clock report, the floorplan and scan checks and the
simulations on these layouts ran in the clean-checkout sign-off of release 1.6
(``runs/release_1_6.rst``).
