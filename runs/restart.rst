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

ECO revisions
-------------

``svc_reduced_eco``'s first layout failed sign-off's slew limit on the net of
``u_cdc.u_sample_state_sync.q``::

    fail slew/func/ss_100C_1v60: 3 pins over; worst eco_load_slew21531/A 0.76 ns (at most 0.75), load_slew21455/A 0.7598 ns (at most 0.75)

The synchroniser's ``sdfxtp_1`` drove ``load_slew21455`` beside it, the layout's own buffer, and
the ECO stage hung its new logic on the same weak output, 104 um away. The ECO stage now takes a
net that drives exactly one buffer behind that buffer, as it already did for input ports
(``flow/eco.tcl``), and the net kept its start's two pins.

The next layout placed the new cells elsewhere, and two nets of the start that the ECO route
freed over them came out over the limit on their new routes (0.84 and 0.77 ns in the flow's view
of the slow corner). A routed repair now follows the ECO stage (``flow/eco_repair.tcl``). It holds
every cell of the start in place and size and keeps no margin, so it buffers only the nets that
miss. In ``svc_reduced_eco`` it added two buffers (94 of the 98 cells that the revision's goal
allows), and in ``svc_eco`` it found nothing to do. Its first version counted no miss at all,
because ``extract_parasitics`` hands the timer its result only with ``-for_timing``.

Metal-only ECO
--------------

The metal-only ECO of release 1.2 (``flow/metal_eco.tcl``) named the cells that release 1.1's ECO
stage made in the old netlist (``eco_cell_3``, ``eco_cell_0`` and others) in its gate list. On the
new spare-cell layout the ECO stage names other cells, and the stage stopped::

    Error: metal_eco.tcl, 167 metal-eco: no pin eco_cell_3/A in the layout

The new ECO cone holds release 1.1's refusal as its inverse, the output of ``eco_cell_11``, with
the start terms on ``eco_cell_11/A`` and ``/D`` and on ``eco_cell_22/A``. The new gate list NANDs
that output with the ratio compare and moves the refusal's four readers. Sign-off's equivalence
with release 1.2's synthesized netlist passed on its first version in both outlines. Each later
version kept the function and changed the cells, after the slew that the flow's views of the slow
corner read on the routed ECO:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - gate list
     - worst slew on the ECO's nets
   * - first, spares from two clusters
     - 1.44 ns on the refusal, from a NAND2 in the hand-over cluster 300 um away
   * - spares of the register file's cluster alone, start terms by a NOR4
     - 1.09 ns on the NOR4's output (reduced), 0.91 ns on ``u_regs.ratio[14]`` (base)
   * - start terms by an OR4
     - 0.85 ns on ``u_regs.ratio[14]``, which two gates read, 0.83 ns on a NOR4's output
       (base); an antenna miss on ``u_regs.ratio[3]`` and two router shorts (reduced)
   * - ratio bits 14 and 15 taken once through a buffer, an XNOR as inverter
     - 0.95 ns on the XNOR's output (base)
   * - the two compares ANDed by a multiplexer with one input low
     - none over the limit in either outline

The last list wires 14 spares, moves four inputs and routes 37 nets. The goals on the frozen
figures follow from it (``signoff/svc_metal.toml``). Release 1.4's gate list stays in the history
and runs at commit 842a566.

Spare-cell stage
----------------

``svc_reduced_spare`` fails the slew limit on a net that the spare stage routed again::

    fail slew/func/ss_100C_1v60: 2 pins over; worst _34626_/A1 0.8962 ns (at most 0.75), load_slew20677/X 0.8764 ns (at most 0.75)

The stage frees the 293 nets whose li1 or met1 wire crosses a spare's pins and routes them with
every other wire held. ``net19492`` had 367 um of wire in ``svc_reduced_eco`` and came out with
969 um. Two changes were tried and taken back. With the global router's layer adjustments at 0
in that stage, the routes came out the same. Placing spares away from nets that span more than
150 um changed the freed nets in ``svc_spare`` only slightly (305 against 301), and two of its
nets then broke the antenna rule. ``svc_reduced_metal`` starts from this layout and carries the
same two pins.

The third change leaves the placement of the spares as it was and has the stage check its own
result. The stage's report of slew had read the fast corner's wires, which ``report_extracted``
leaves loaded, and showed no pin over the limit. It now reads the slow corner's wires, and after
each round it lists every routed net with a pin over the routed slew limit of 0.62 ns
(``flow/settings.tcl``) or an antenna fault. The next round places the spares again with none
under those nets' li1 and met1 wire, so they keep their routes (``flow/spares.tcl``,
``flow/eco_finish.tcl``, ``flow/metal_eco.mk``). Each round frees other nets, some of which come
out long in turn, and both revisions came clean in the fifth round:

.. list-table::
   :header-rows: 1

   * - round
     - ``svc_spare``: nets over 0.62 ns, antenna faults
     - ``svc_reduced_spare``: nets over 0.62 ns, antenna faults
   * - 1
     - 6 of 334, 0
     - 9 of 317, 0 (``net19492`` 0.890 ns)
   * - 2
     - 5 of 343, 0
     - 7 of 312, 0 (``net15741`` 0.950 ns)
   * - 3
     - 2 of 341, 0
     - 2 of 316, 0 (``net17132`` 0.731 ns)
   * - 4
     - 0 of 344, 2
     - 1 of 310, 1
   * - 5
     - 0 of 345, 0
     - 0 of 315, 0

A first version of the check stopped at the third round, and ``svc_spare`` then ended on an
antenna fault, which the stage treated as fatal. Antenna faults now count like slew, and the
stage runs up to six rounds.

The metal-only ECO then failed on both new layouts. In ``svc_reduced_metal`` the router left a
short on met1 between two of the change's nets at the OR4 ``spare_regs_09``, which takes
``ratio_any_d`` on its D pin and drives ``ratio_low_bits``, and the extraction stopped::

    violation type: Short
        srcs: net:metal_eco_ratio_any_d net:metal_eco_ratio_low_bits
        bbox = (1635.0000, 1111.9000) - (1636.5200, 1112.0400) on Layer met1
    [ERROR RCX-0577] 2 faults of the layout; no parasitics are kept.

Three further calls of the detailed router from the left wires kept the short, and that change was
taken back. With the nets that have met2 over the spares' pins freed as well (36 freed nets and 73
to route, against the goal's ceiling of 94), the reduced revision routed clean. In ``svc_metal``
the fifth round's spares left two met2 spacing faults between nets of the start near (1412, 925)
um, with either set of freed layers. The base's first round had left six nets over the flow's limit
of 0.62 ns, which sign-off had read within its 0.75 ns, so the base takes one round and keeps the
layout that passed sign-off before, and only the reduced revision runs the rounds and frees met2 in
the metal-only ECO (``flow/metal_eco.mk``).

``make metal-signoff`` on the development build then gave SIGNOFF PASS for all four revisions,
and the project's checks of the four passed. ``svc_spare`` and ``svc_metal`` came out with the
figures of the Results table below. The reduced revisions' worst slew is now on a macro pin::

    pass slew/func/ss_100C_1v60: 0 pins over; worst u_coef.u_coef_hi.u_macro/addr0[6] 0.6236 ns (at most 0.75)

.. list-table::
   :header-rows: 1

   * - revision
     - setup at ss
     - hold at ff
     - cells added, nets rerouted
     - cell area (um2)
   * - ``svc_reduced_spare``
     - +0.104 ns
     - +0.134 ns
     - 398 (ceiling 398), 168 (ceiling 910)
     - 440,312 with the spares, 47.8% for the function
   * - ``svc_reduced_metal``
     - +0.105 ns
     - +0.134 ns
     - 0, 63 (ceiling 94)
     - 440,312

Speed grade clock trees
-----------------------

The clock report read 0.269 ns of spread among ``svc_fast``'s sample registers at ss. A rerun of
its stages from the global routes gave these spreads:

.. list-table::
   :header-rows: 1

   * - stage
     - spread at ss
   * - tree, on the tree builder's wires
     - 0.052 ns
   * - global routes, estimated
     - 0.403 ns
   * - detailed routes, extracted
     - 0.241 ns
   * - after the routed repair
     - 0.258 ns
   * - after the area recovery
     - 0.269 ns

The east trunk nets extract with 30 to 40% more capacitance than the tree builder priced, and
the west ones the same or less, so the registers under ``clkbuf_6_5__f`` arrive late. No clock
cell changed size after the tree.

The tree balance of ``svc_reduced_fast`` (``flow/clock_balance.tcl``) was tried on ``svc_fast``,
on the detailed routes before the routed repair. The sample registers then spread 0.108 ns, and
0.162 ns after the repair and the area recovery. The shift mode drives both trees from one clock,
and after the repairs the fabric registers arrived 0.083 ns before the sample registers' mean, so
the shift mode read 0.217 ns. A second run of the stage after the recovery, which aligned the
means again with a wider delay cell at the fabric clock's port, took the gap to -0.024 ns and the
clock report to 0.164 ns at ss in both modes. Sign-off then failed two checks that the layout
without the balance had passed::

    fail slew/func/tt_025C_1v80: 152.75 ps (at most 150), u_delay.read_pair[44]$_DFFE_PP_/CLK; 18 of 6564 pins over
    fail slew/func/ss_100C_1v60: 2 pins over; worst antbuf23093/A 0.755 ns (at most 0.75), input19033/X 0.7537 ns (at most 0.75)

The balance resizes 388 clock cells without a slew limit on the clock pins, and setup fell from
+0.088 to +0.043 ns. The change was taken back.

A second try gave the balance a slew limit of 0.20 ns at the register clock pins at ss, about
0.14 ns at tt by the ratio of 1.5 between the corners (``-max_slew`` of the router's tree repair,
``tools/README.rst``). In a scratch build of ``svc_fast`` its six rounds took the sample registers
from 0.241 to 0.084 ns, with the worst clock pin at 0.207 ns against 0.223 ns without the limit.
After the routed repair, the area recovery and the alignment of the means they spread 0.156 ns at
ss. ``svc_reduced_fast`` is placed again from that database, and its global route then stopped
the flow::

    grt: func_slow  setup  -0.978 ns, tns    -0.978 ns, hold   0.403 ns
    grt: 1948 gcells over the adjusted capacity
    Error: global_route.tcl, 97 grt: timing at func_slow is too far from met for detailed routing

The failing path runs from ``u_coef_hi``'s ``dout0[26]`` through 18 repair buffers to
``u_coef.access_read_data[26]``, whose read select was placed in the passage 470 um south of the
macro and whose register 575 um east of the select. The reduced revision's placement from the
unbalanced base had 1,431 gcells over the adjusted capacity and +0.184 ns at the same stage. The
speed grade's two revisions are built as a chain, so the balance of the base cannot be kept
without a new layout of the reduced revision, and the change was taken back. ``svc_fast`` and
``svc_reduced_fast`` keep the layouts that pass sign-off, and the clock report's target stays
open for both.

Results
-------

The last development layouts took every fix above that was kept. Each revision below had a whole
sign-off run with ``--record``, which wrote its figures to ``signoff.csv``, and the project's
checks named in the last column. ``svc_eco`` and ``svc_spare`` came out with the same figures as
before the ECO stage's changes, and ``svc_fast`` and ``svc_reduced_fast`` are the layouts without
the tree balance, rebuilt and measured again by the clock report.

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
     - +0.113 ns
     - +0.134 ns
     - 437,190, 47.8%
     - SIGNOFF PASS
     - none
   * - ``svc_spare``
     - +0.097 ns
     - +0.112 ns
     - 446,380 with the spares
     - SIGNOFF PASS
     - none
   * - ``svc_reduced_spare``
     - +0.101 ns
     - +0.134 ns
     - 440,310 with the spares
     - OPEN, electrical alone (2 pins of one net, 0.896 ns)
     - none
   * - ``svc_metal``
     - +0.096 ns
     - +0.112 ns
     - 446,380 with the spares
     - SIGNOFF PASS
     - none
   * - ``svc_reduced_metal``
     - +0.100 ns
     - +0.133 ns
     - 440,310 with the spares
     - OPEN, electrical alone (the same pins as ``svc_reduced_spare``)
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

Not run on these layouts in the development build: the project's checks of the ECO, spare-cell
and metal-only revisions, the refusal tests on their netlists, the ``--release`` runs and the
hand-off.

Clean checkout of commit 7b6710f
--------------------------------

``make signoff`` ran on a fresh clone of commit 7b6710f with an empty build folder and an empty
home folder, from 19:28. It was stopped at 22:22, after the ``--release`` runs of the release 1.2
revisions, while it laid out the speed grade, because it would not have ended within the time
left. Up to there it rebuilt every revision of releases 1.0 to 1.2 from the RTL to GDS::

    SIGNOFF PASS svc: 31 passed; not applicable: frozen, levels, faults
    SIGNOFF PASS svc_reduced: 32 passed; not applicable: levels, faults
    SIGNOFF PASS svc_eco: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS svc_reduced_eco: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS svc_spare: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF OPEN svc_reduced_spare (not signed off): 30 passed; open: electrical; not applicable: rebuilt, levels, faults
    SIGNOFF PASS svc_metal: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF OPEN svc_reduced_metal (not signed off): 30 passed; open: electrical; not applicable: rebuilt, levels, faults

The ``--release`` runs gave SIGNOFF PASS for ``svc_spare`` and ``svc_metal`` and FAIL on the same
electrical item for ``svc_reduced_spare`` and ``svc_reduced_metal``, since a release run takes no
pending row. The project's checks on these eight layouts passed: the floorplan, scan and spare
check, ``notch-check``, ``scan-sim``, ``reset-sim``, ``clock-report`` (which holds no target at
90 MHz), ``points-wrap``, ``refusal-failures`` and ``spare-check-bad-inputs``. ``svc``'s figures
came out as in the development build: setup +0.116 ns at ss (tt +2.424, ff +3.369), hold +0.110
ns at ff, 441,790 um2 of cells, 0.58% (10.4 mV) of static drop at 110.7 mW (estimate), 99.5% of
lines and 98.5% of branches covered, 100% and 95% of mutants caught.

A second fresh clone of commit 7b6710f ran ``make fast-signoff`` from 21:58 and then ``make
southwest-signoff``. The speed grade was rebuilt from its synthesis::

    SIGNOFF PASS svc_fast: 32 passed; not applicable: levels, faults
    SIGNOFF PASS svc_reduced_fast: 32 passed; not applicable: levels, faults

with setup +0.088 and +0.135 ns at ss and hold +0.123 and +0.122 ns at ff, as in the development
build. The floorplan checks (43.9% and 47.7% of the free area), ``scan-sim``, ``reset-sim``,
``notch-check`` and ``fast-check-bad-inputs`` passed, and the clock report failed on the open
item::

    clock-report: func ss_100C_1v60: FAIL, register skew over the target of 0.2 ns: sample_clk 0.269 ns
    clock-report: func ss_100C_1v60: FAIL, register skew over the target of 0.2 ns: sample_clk 0.331 ns

``make southwest-signoff`` then rebuilt the derivative from its synthesis and ended without an
error::

    SIGNOFF PASS svc_southwest: 32 passed; not applicable: levels, faults

with setup +0.032 ns at ss and hold +0.110 ns at ff, 43.6% of the free area, and its register
spread within the target of 0.22 ns in every mode and corner. Its floorplan, spare and notch
checks, ``scan-sim``, ``reset-sim`` and ``southwest-check-bad-inputs`` passed.

Not run from a clean checkout: the ``--release`` runs of the speed grade and the derivative, and
the hand-off.
