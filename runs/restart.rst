Restart change: layouts of every revision
=========================================

Commit fe0bce2 changes ``svc_cdc``: the sample side serves no request until 12 cycles after the
sample reset, and the two synchronisers that return the running state have no fabric reset. It
adds four flip-flops and a few gates, and every revision carries it, so every revision is laid
out again from its synthesis. The runs below ran on the development build on top of commit
47d032e and the commits after it, at 8 threads, with up to three layouts side by side. Figures
on paths that touch the SRAMs, power and IR drop rest on the SRAMs' typical-only views and are
estimates.

Before any layout, release 1.4's ``svc_southwest`` was rebuilt on this machine from commit
54c6a7c through global route. It gave 323 and 731 gcells over the adjusted capacity, as in
``runs/southwest.rst``, so the tools repeat the released runs here.

First layouts, with the flow of release 1.4
-------------------------------------------

Synthesis draws its cells anew at any change of the RTL. The base's netlist came out 1,919 cells
and 9,909 um2 larger than release 1.4's, though the change itself is four registers. Other draws
of both texts (synthesis from other seeds, on a scratch build) show that release 1.4's netlist was
a small one:

.. list-table::
   :header-rows: 1

   * - RTL
     - draw
     - cells
     - area with the macros (um2)
   * - before fe0bce2
     - default (release 1.4)
     - 35,405
     - 1,865,538
   * - before fe0bce2
     - seed 1
     - 37,468
     - 1,872,297
   * - fe0bce2
     - default
     - 37,324
     - 1,875,448
   * - fe0bce2
     - seed 1
     - 37,277
     - 1,874,362
   * - fe0bce2
     - seed 2
     - 38,133
     - 1,873,737

Each new netlist also placed differently, and four of the five layouts that start from a
synthesis missed a target:

- ``svc`` routed at 45.8% of the free area in the floorplan check, over its bound of 45.0%, and
  ``svc_reduced`` at 49.5%, over 48.3%.
- ``svc_fast`` stopped at global route 0.451 ns short on paths from ``scan_en`` to the
  ``SCE`` pins of ``u_coef``'s write registers. The flow times ``scan_en`` in the functional mode
  for hold repair, and there it took the 10 ns bound between the clocks::

      u_coef.u_coef_lo.write_data_q[22]$_DFF_P_/SCE (sky130_fd_sc_hd__sdfxtp_1)    9.72   10.17   -0.45 (VIOLATED)

- ``svc_southwest`` stopped in global routing with 1,679 gcells over the adjusted capacity and
  33 gcell edges short of real tracks in the channel between ``u_delay2`` and ``u_delay3``. The
  router counted 318 nets that had to cross the edge of the area from (931.5, 1159.2) to
  (1400.7, 1669.8) um, round ``u_delay2``, over 234 tracks.

  Global placement had put 1,529 cells in the band of the delay row against 1,276 in release
  1.4, about 250 more of them in the tie rows above the macros (98 of ``u_align`` against 7).

Fixes
-----

Each fix below was made once the cause was read from the paths, the congestion report or the
placement, and the next run took all of them.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - file
     - change and reason
   * - ``flow/downsize.tcl`` in every revision (``Makefile``, ``flow/reduced.mk``)
     - The routed design gives setup slack beyond ``routed_recover_margin`` back for area, as the
       speed grade's reduced revision and the derivative already did, since a draw of the
       netlist can cost about 2% of the cell area.
   * - ``flow/reduced_route.tcl`` in every revision (``Makefile``)
     - The routed repair on the extracted wires runs in the base too.
   * - ``constraints/svc_func.sdc``, ``constraints/svc_fast_func.sdc``
     - The layout flow's functional mode drops setup from ``scan_en``, which the chip holds at 0
       in operation (sign-off's case analysis) and whose setup the shift mode checks.
       Sign-off's SDC is unchanged.
   * - ``flow/floorplan.tcl``
     - A delay row along the north edge keeps global placement out of the tie rows above its
       macros.
   * - ``flow/global_route.tcl``
     - After the antenna repair, a path that misses setup or a pin over its slew limit gets one
       more round of repair on the global routes.
   * - ``flow/settings.tcl``
     - The routed slew limit is 0.62 ns, the recovery margin 0.111 ns, and registers left far
       from their leaf clock buffers are taken back (``flow/clock_sinks.tcl``).
   * - ``flow/base_settings.tcl``
     - The 90 MHz base chain repairs with 0.2 ns of setup in hand.

Findings that set the values
----------------------------

Derivative, second run: 192 gcells over the adjusted capacity, but global route ended 0.416 ns
short. The repair had met setup (+0.133 ns) before the incremental routes, and the antenna
repair's 79 repeaters then left a 743 um net from ``u_delay.det_out[37]`` with 1.05 ns of slew::

    load_slew19916/X (sky130_fd_sc_hd__buf_6)   0.34 pF   1.05 ns slew
    u_interp2.product[0][24]$_DFF_P_/D   13.68   14.07   -0.39

With the second round after the antenna repair, global route ended at +0.129 ns. Two other
settings were tried on the same run beside it, and both made the channel worse: keeping
placement 60 um (against 20 um) below the channel mouths gave 1,204 gcells over and -0.362 ns,
and a placement density of 0.60 gave 1,144 gcells and -0.840 ns.

Base, second run: sign-off failed the slew limit after the area recovery::

    fail slew/func/ss_100C_1v60: 4 pins over; worst output6828/A 0.7837 ns (at most 0.75)

The flow's extraction read 0.659 ns on that pin (``make extraction-probe``), so sign-off read
19% more, beyond the 13% that the routed slew limit of 0.66 ns covered. The limit is now 0.62 ns.

Base, recovery margin: at 0.05 ns the recovered layout missed sign-off by 0.043 ns on
``u_coef.u_coef_hi.u_macro/dout0[21]`` into ``u_coef.access_read_data[21]``. With the routed
repair and 0.111 ns the path still missed (-0.074 ns), and the flow showed why: global route had
+0.295 ns, and the detailed routes of these read-back nets, which leave the coefficient channel
round the macros through 13 to 20 buffers, came out 0.39 ns behind in ``svc`` and 1.05 ns in
``svc_reduced``. The routed repair found no cell to change. Repair with 0.2 ns in hand before
routing (``flow/base_settings.tcl``) gave the base +0.552 ns before the recovery and +0.057 ns
after it at 44.9%, and the reduced revision +0.074 ns at 47.8%, on a scratch build.

Speed grade, base: sign-off's clock check failed at the typical corner::

    fail slew/func/tt_025C_1v80: 161.34 ps (at most 150), u_delay.u_delay1.write_data_q[25]$_DFF_P_/CLK; 18 of 6564 pins over

The register had been at (454, 373) um beside its leaf buffer at global route and stood at
(454, 666) um after the routed repairs, on a 288 um stub of the leaf net. 99.9% of the layout's
registers lie within 175 um of their clock driver. ``flow/clock_sinks.tcl`` takes a register
that lies more than 180 um from its leaf buffer and whose clock pin has over 0.22 ns of slew at
ss back beside the buffer. It moved four registers in ``svc_fast``, 5.5 to 12.7 um from their
buffers, and setup stayed at +0.020 ns in the flow. A first version without the slew condition
also moved 22 registers of the derivative, among them a coefficient copy that feeds the
multipliers, and sign-off then read -0.533 ns on it.

Metal-only ECO
--------------

The metal-only ECO of release 1.2 (``flow/metal_eco.tcl``) names the cells that release 1.1's ECO
stage made in the old netlist (``eco_cell_3``, ``eco_cell_0`` and others) in its gate list. On the
new spare-cell layout the ECO stage names other cells, and the stage stops::

    Error: metal_eco.tcl, 167 metal-eco: no pin eco_cell_3/A in the layout

Results
-------

The last development layouts took every fix above. Each revision below had a whole sign-off run
with ``--record``, which wrote its figures to ``signoff.csv``, and the project's checks named in
the last column. The metal-only ECO revisions were not laid out.

.. list-table::
   :header-rows: 1

   * - revision
     - setup at ss
     - hold
     - cell area (um2), utilization
     - sign-off
     - project's checks run
   * - ``svc``
     - +0.116 ns
     - +0.110 ns
     - 441,790, 44.9%
     - SIGNOFF PASS
     - floorplan, scan shift, reset simulation, clock report, notch check: pass
   * - ``svc_reduced``
     - +0.161 ns
     - +0.135 ns
     - 436,700, 47.8%
     - SIGNOFF PASS
     - floorplan: pass
   * - ``svc_eco``
     - +0.093 ns
     - +0.110 ns
     - 442,220
     - SIGNOFF PASS
     - none
   * - ``svc_reduced_eco``
     - +0.159 ns
     - +0.134 ns
     - 437,180, 47.8%
     - FAIL, electrical alone
     - none
   * - ``svc_spare``
     - +0.097 ns
     - +0.112 ns
     - 446,380 with the spares
     - SIGNOFF PASS
     - none
   * - ``svc_reduced_spare``
     - +0.145 ns
     - +0.134 ns
     - 440,300 with the spares
     - FAIL, electrical alone (the same pins as ``svc_reduced_eco``)
     - none
   * - ``svc_fast``
     - +0.088 ns
     - +0.123 ns
     - 436,330, 43.9%
     - SIGNOFF PASS
     - floorplan, scan shift, reset simulation: pass; clock report: fail, 0.269 ns
   * - ``svc_reduced_fast``
     - +0.135 ns
     - +0.118 ns
     - 438,580, 47.7%
     - SIGNOFF PASS
     - floorplan, scan shift, reset simulation: pass; clock report: fail, 0.331 ns
   * - ``svc_southwest``
     - +0.032 ns
     - +0.110 ns
     - 431,411, 43.6%
     - SIGNOFF PASS
     - floorplan: pass; clock report: 0.116 ns against 0.22 ns, pass

``svc_reduced_eco`` fails sign-off's slew limit on nets that its ECO stage changed::

    fail slew/func/ss_100C_1v60: 3 pins over; worst eco_load_slew21531/A 0.76 ns (at most 0.75), load_slew21455/A 0.7598 ns (at most 0.75)

The ECO stage repairs its new nets on placement estimates with half of each limit in hand, and
holds the start's cells, so a long new net can still come out over the limit on its routes.

The speed grade's trees spread 0.269 ns (``svc_fast``) and 0.331 ns (``svc_reduced_fast``) at
ss against their target of 0.20 ns, where release 1.3's layouts spread 0.152 and 0.142 ns. Both
pass sign-off's own clock checks.

Not run on these layouts: the project's checks of the ECO and spare-cell revisions, the
refusal tests on their netlists, the ``--release`` runs and the hand-off.
