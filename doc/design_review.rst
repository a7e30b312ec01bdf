Design review
=============

Before design work began, the plan was worked through case by case, and every case below failed
on it. Each row gives the failing case, its severity, the fix now in :doc:`specification` and
:doc:`interface` or the reason for none, and the test or run that covers it. Bench runs are named
by their plusarg.

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 32 18

   * - item
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - With reference skew 8, ``sweep_start`` and ``sweep_dir`` reached the grid logic about 30
       cycles ahead of the phase of their own sample. Grid point 0 fell on the wrong sample and a
       falling sweep lost its first points.
     - serious
     - Both are registered with the ADC bits and delayed with the reference path up to
       ``svc_grid``.
     - ``+test=skew`` (grid index 0 with reference skew 8), ``+test=turn`` (falling from the start)
   * - R2
     - Previous phase 1000.000, step 1.000, grid point 1000.999. The fraction 0.999 gave phase
       index 256, which wrapped to 0, so the point was one sample off. A grid aligned with the
       samples does this at every point.
     - serious
     - A point is crossed when previous <= G < current, so the fraction is in [0, 1), and the
       index saturates at 255.
     - ``+test=fraction``
   * - R3
     - After 0.9 G steps the step grew to 1.2 G. The loop advanced one point a sample, fell
       behind, then gave negative fractions (index 0xD5) and never raised ``skip``.
     - serious
     - The loop tests two points a sample, gives the first and passes the second with ``skip``.
       No point is given outside [previous, current), and ``GRID_STEP`` is at least half the
       largest step.
     - ``+test=turn`` (1.2 G after 0.9 G)
   * - R4
     - Each unwrap started from its own first phase. With ``RATIO`` 40.5 and a start at
       193,401.4 turns the merge residual stayed at half a turn and ``hold`` never cleared.
     - serious
     - Both accumulators clear on the same aligned ``sweep_start`` sample, and the merge
       chooses and holds an integer turn correction.
     - ``+test=ratio``
   * - R5
     - At a turn to falling with the next point at (k + 1) G and the phase at (k + 0.5) G, the
       falling test fired at once and divided by the small turnaround step.
     - serious
     - On a ``sweep_dir`` change the next point moves back one step against the new direction
       before the test (see S2).
     - ``+test=turn``
   * - R6
     - A release synchroniser on ``fabric_rst_n`` kept the slave in reset for two cycles after
       the bus had left it. It answered OKAY and dropped a NONSEQ write.
     - serious
     - ``fabric_rst_n`` is the bus reset without a release synchroniser, with recovery and
       removal timed.
     - ``+test=fabric_reset`` (an access in the first cycle after each fabric reset)
   * - R7
     - A reset of one domain left the other half reset. A fabric reset admitted coefficient
       writes during a sweep or loaded mixed settings into it, a sample reset left ``ENABLE``
       reading 1, and a coefficient access answered ERROR during a sample reset but wrote later.
     - serious
     - The sample state returns through a synchroniser to drive the guard and the read-back.
       The sample side takes no request while it sees the fabric reset, and a sample reset ends
       an unserved request with ERROR. The block stays stopped until ``ENABLE`` is written. The
       held data is covered by S5.
     - ``+test=sample_reset``, ``+test=fabric_reset``, ``+test=resets``
   * - R8
     - A ``sweep_start`` in the first two ``sample_clk`` edges after reset release was ignored,
       and its sweep gave no points.
     - serious
     - ``sweep_start`` is taken from the third edge after ``sample_rst_n`` rises, as the
       interface and the integration notes state.
     - not reachable at the ports, since the block is stopped after a sample reset until ``ENABLE`` is written; ``reset-sim`` and the integration notes
   * - R9
     - The macros' met3 and met4 rings can be reached only by via4 from met5, and the upright
       delay macros' rings run parallel to the horizontal met5 straps.
     - serious
     - Met5 carries supply only, with straps laid exactly over the upright macros' ring rows.
       The feed points are where the chip grid meets the block.
     - sign-off grid and IR checks, floorplan check in CI (every macro supply pin on the grid)
   * - R10
     - The 1,806 um macro row with its 15 um west gap and 60 um east keep-out needs S of about
       1,881 um, but 0.475 mm\ :sup:`2` of cells gives 1,862 um and the strip would reach the last
       macro. The earlier fallback helped only where the plan already fitted.
     - serious
     - S is checked at the first synthesis, and the notch is widened towards 0.28 S\ :sup:`2`
       if S is short.
     - first synthesis area, floorplan check in CI (keep-outs in both outlines)
   * - R11
     - AHB pins spread to x of about 1,881 um, inside the strip (x > 1,839 um), and would have
       moved in the reduced revision.
     - serious
     - AHB pins lie at least 60 um from the east edge.
     - floorplan check in CI, pin comparison of the reduced revision
   * - R12
     - The macro model drives unknown data after every rising edge outside a read, so a read
       register that loaded in every cycle lost every odd sample.
     - minor
     - The read register loads only at the edge that ends a read.
     - every bench run, through the kit's macro model; gate-level runs of sign-off
   * - R13
     - ``csb1`` and ``addr1[6:2]`` face the south edge and ``clk1`` the outer sides, so a row
       flush with the edge left no room for their tie cells.
     - minor
     - The row stands 34.15 um above the south edge on six tie rows that keep their taps, and
       the outer sides have 15 um halos.
     - sign-off placement and routing checks, floorplan check in CI
   * - R14
     - At ``LEAD`` 960 with a sweep soon after reset, about 860 points used buffer words that had
       never been written.
     - minor
     - The buffer writes whenever the sample domain is out of reset, and points wait until the
       samples written since the settings load cover ``LEAD`` and the taps (see S3).
     - ``+test=lead``
   * - R15
     - A reset edge inside the macro's 0.103 ns setup window could change address bits while
       ``csb0`` was low.
     - minor
     - The wrappers' input registers have no reset, and the synchronised reset holds ``csb0``
       high.
     - ``+test=sample_reset`` (a reset in each cycle of a coefficient write); gate-level runs of sign-off
   * - R16
     - Zero converted to 0x3F000000, and the rounding carry of a sum of 2\ :sup:`25` - 1 was
       lost.
     - minor
     - Exact zero gives 0x00000000, and a rounding carry raises the exponent.
     - ``+test=fraction``
   * - R17
     - A sky130 full-adder carry takes 0.88 ns at ss, so a ripple carry closes only about 10
       bits in the 9.0 ns left after a scan flip-flop, OCV and uncertainty.
     - minor
     - Parallel-prefix adders in both loops and in the two-bit CORDIC and divider stages.
     - sign-off setup timing at ``ss_100C_1v60``
   * - R18
     - The plan's S and strip width did not follow its own rules (1,900 um and 40 um).
     - minor
     - Recomputed in the floorplan derivation. The built outline has S = 1,873 um and a strip of
       36.9 um, after the widening of R10.
     - none needed
   * - S1
     - A one-turn merge correction moves the phase past four points at the default pitch in one
       sample. The loop, which steps at most two points a sample, stays behind the phase, never
       sees a crossing again, and the output stops.
     - serious
     - Up to four points a sample that lie behind the previous phase are passed without a point,
       and ``skip`` is raised.
     - ``+test=ratio`` (a one-turn jump at a 0.25-turn grid)
   * - S2
     - In the sample where ``sweep_dir`` changes, the loop moved the next point back but did not
       test that sample, so a crossing in it was lost.
     - serious
     - The next point moves back first and is then tested against the same sample's interval.
     - ``+test=turn``
   * - S3
     - After ``ENABLE`` is written with new detector skews, the delay buffer still supplies
       samples stored under the old skews, and points made from them leave as valid.
     - serious
     - The fill count restarts at each settings load, and points stay off until the samples
       written since then cover ``LEAD`` plus the taps.
     - ``+test=lead`` (a changed detector skew and ``LEAD`` 960)
   * - S4
     - An asynchronous assertion of the sample reset changes macro inputs between clock edges,
       so it can meet a coefficient write inside the setup window and corrupt the word.
     - minor
     - The sample reset is synchronous on both edges through a two-stage synchroniser. The
       wrappers' input registers have no reset and ``csb0`` is held high by the synchronised
       reset, so no macro input changes inside its setup window.
     - ``+test=sample_reset``, ``+test=resets``
   * - S5
     - A fabric reset during a hand-over cleared the held command, address and data while the
       sample side could still take them, so it could load default or mixed values.
     - serious
     - A fabric reset withdraws only the request. The held registers have no reset and change
       only when a new request starts, which waits for the acknowledge to be low, and the
       fabric-side acknowledge synchroniser resets to busy.
     - ``+test=fabric_reset`` (a reset in each cycle of a coefficient write)
   * - S6
     - With four different reference skews, the delay of ``sweep_start`` was not defined, so
       grid point 0 could fall up to 8 samples from the intended one.
     - minor
     - ``sweep_start`` and ``sweep_dir`` follow the skew of ``adc_ref_short_i``, as the interface
       and the integration notes state.
     - ``+test=skew`` (reference skews that differ)

Worked through in the same way, these were found sound: the latency within the 56-cycle limit
(the detector skew adds, the reference skew does not), the buffer depth at ``LEAD`` 960 with skew
8 and TAPS = 5, the coefficient word at TAPS = 5, the SRAM read timing, the port budgets, the pin
counts on every edge, the scan chain length, the scan-enable path through the clock gates, and
the ERROR rules outside the cases above.

Review of the release 1.1 ECO
-----------------------------

The refusal of a start at a zero grid pitch was worked through in the same way before release,
against the interface and the patched RTL, with a directed testbench that ran release 1.0 and the
ECO side by side. No case failed on the design. Three faults of wording were found.

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 32 18

   * - item
     - failing case
     - severity
     - fix
     - covered by
   * - E1
     - A ``STATUS`` read is served, then a ``CTRL`` write with ``ENABLE`` = 1 at pitch 0 follows.
       The held registers load ``CTRL``, the data and the zero pitch, though no request is raised,
       while :doc:`specification` said that they change only when a new request starts. The
       sample side is idle then and never reads them.
     - minor
     - :doc:`specification` now says that a refused start loads them too.
     - none needed
   * - E2
     - The hand-over table was introduced as the sample domain's answers, but the refusal is
       answered by the fabric side without a request.
     - minor
     - :doc:`interface` now introduces the table as the answers to every transfer that needs the
       hand-over.
     - none needed
   * - E3
     - The ECO's run record said that three registers change their next state. In the refusal
       cycle ``u_ahb.hreadyout`` takes 0 in both releases, so only ``u_cdc.req`` and
       ``u_ahb.hresp`` change in value.
     - minor
     - ``runs/eco.rst`` says that three cones are copied and two registers change in function.
     - the equivalence run in ``runs/eco.rst``

Found sound: the response (one wait state, then the two-cycle ERROR) while stopped and running;
a zero pitch written by the transfer just before; unchanged running state, shadow settings,
``STATUS``, ``POINTS``, ``COEF_ADDR`` and ``CTRL`` read-back; refused starts followed at once by
other transfers; another slave holding ``hready`` low around the write; a fabric reset in each
cycle of the refused write; a sample reset and both resets during it; the wait states after a
transfer to a *sample* register at fabric clocks of 10 to 50 MHz; and release 1.0's behaviour on
eight random runs of about 750 transfers without a zero pitch, which matched the ECO in every
response and every sample cycle of ``trace_``. Not worked: gate netlists, timing, scan and test
mode.

Review of release 1.2
---------------------

The refusal of a start with a ratio outside 16.0 to 64.0, its gate list on spare cells and the
spare plan were worked through in the same way before release, against the interface, the
specification, the patched RTL and the gate list of ``flow/metal_eco.tcl``. The gate list was
evaluated for all 65,536 values of ``RATIO``, and the rewired cone for every combination of its
control inputs, and matched the patched RTL in every case. Six faults were found in the
documents, none in the logic. That gate list was written for release 1.4's netlist. The gate list
of the restart change's layouts was not evaluated in this way, and sign-off's equivalence with
release 1.2's synthesized netlist covers it in both outlines (``runs/restart.rst``).

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 32 18

   * - item
     - failing case
     - severity
     - fix
     - covered by
   * - F1
     - Running, in a sweep, ``POINTS`` = 100: a write of ``RATIO`` = 0x0800 and then ``CTRL`` = 1
       gets ERROR. Four places of :doc:`interface` said that any write to ``CTRL`` ends the sweep,
       restarts ``POINTS`` and loads the settings, which the refused write does not.
     - medium
     - Those places now say a write of ``CTRL`` that is answered OKAY. The fault stood in
       release 1.1 for a zero pitch too.
     - ``refuse_ratio`` (sweep, flags and ``POINTS`` unchanged)
   * - F2
     - A chip with ``svc_spare`` writes ``CTRL`` = 1 at ``RATIO`` = 0x0800. The specification put
       the spare-cell revisions in release 1.2 and the interface in release 1.1. The netlist
       takes the start.
     - medium
     - Both documents and the integration notes name each release's revisions; the spare-cell
       revisions keep release 1.1's function.
     - the spare-cell revisions' sign-off runs the release 1.1 bench
   * - F3
     - The reach's cost took a rising delay less a falling one (0.74 - 0.33 ns). Per edge a
       500 um leg adds 0.48 ns rising and 0.30 ns falling, plus 9 ps of wire.
     - medium
     - :doc:`specification` gives 0.49 ns a leg on the worse edge, 4.4% of the sample period,
       and 0.97 ns out and back.
     - none needed
   * - F4
     - The datapath recipe was given as 23 cells, its list and ``flow/spares.tcl`` hold 22.
     - low
     - corrected to 22
     - ``runs/spares.rst`` counts
   * - F5
     - The rule that an output leaving a cluster drives through a buffer is not kept by the gate
       list: an OR4 and two size-2 inverters drive gates 46 to 161 um away.
     - low
     - The rule now allows a cell with an output stage or of size 2 to drive such a leg.
     - sign-off's slew check on both revisions
   * - F6
     - The held registers take a refused start's command, data and settings, where the
       specification named only the zero pitch's refusal.
     - low
     - The specification now says that they load on any refused start.
     - none needed

Found sound: the compare at 0x0FFF, 0x1000, 0x1001, 0x3FFF, 0x4000, 0x4001, 0x7FFF, 0x8000, 0xFFFF
and every value with bit 14 set; the pins of release 1.1's cone that the list takes in both
revisions; the spare counts, areas, shares, keep-outs and ties; the reach's wire figures; and
the interface's rules for a stop with a bad ratio, a value written just before, a refused start
after each reset and behind a transfer to a *sample* register. Not worked: simulation of gate
netlists, timing of the new logic, DRC and LVS, scan and test mode, which sign-off and the
project's checks cover.

Review of the speed grade
-------------------------

The plan of the 100 MHz revisions, ``svc_fast`` and ``svc_reduced_fast``, was worked through
against the specification and the run records of the 90 MHz revisions before their layout began,
with the budgets and mode changes recomputed at a 10 ns sample clock. Five faults were found.

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 32 18

   * - item
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - A third interpolator stage would give a latency of 33 + skew beyond ``LEAD``. The model
       keeps 32, and the bench checks the cycle of the first point, so the netlist fails the bench.
     - serious
     - The latency at the ports stays as :doc:`interface` gives it. Logic may move between
       stages, but no stage is added, and the model and bench are unchanged.
     - the bench's first-point check on both fast netlists in sign-off
   * - S2
     - At 90 MHz the reduced revision's repair at global route sized up more than 3,000 cells on
       paths that met (49.0% of the free area against at most 48.3%), and the routed recovery
       took the slack from +0.642 to +0.188 ns to hold 47%. At 10 ns there is no slack to trade.
     - serious
     - Each fast revision gets an area budget from its trial placement, repair stays off paths
       that meet, and the base is placed so that the strip needs little new repair. The 44% and
       47% targets and their check window are unchanged.
     - the floorplan check on both fast final layouts, sign-off setup at ss
   * - S3
     - Placed anew in the reduced core, the 90 MHz netlist overflowed global routing (GRT-0232),
       and with its chains stitched again the frozen logic check found 5,514 changes.
     - serious
     - The reduced fast revision either goes on from the fast base's placement with the netlist
       kept cell for cell, or is placed anew with its chains stitched again, in which case
       equivalence with the same synthesized netlist stands for the kept netlist and the pins
       are held against ``svc_reduced``.
     - sign-off's frozen and equivalence checks of ``svc_reduced_fast``, the floorplan check's
       chain rules
   * - S4
     - The spare grid gives 533 spare and tie cells in the base and 398 in the reduced outline,
       which loses the east column. Removing the others is a change of logic.
     - minor
     - The reduced revision takes the nine clusters of the strip out. Sign-off's logic comparison
       counts no change for cells that drive nothing and fails an exception that matches nothing,
       so ``signoff/svc_reduced_fast.toml`` names none and says why.
     - sign-off's frozen check of ``svc_reduced_fast``
   * - S5
     - The SRAM read budget was given as 4.4 ns. 10 - 5.0 - 0.529 x 1.10 - 0.30 leaves about
       4.1 ns before the read register's setup.
     - minor
     - :doc:`specification` gives 4.1 ns.
     - sign-off setup at ss

Found sound: the setup deficits of about -0.15 ns (base) and -0.91 ns (reduced) that the 90 MHz
sign-off figures give at 10 ns; the port budgets inside the block (5.0 ns for the ADC inputs and
5.6 ns for the sweep inputs and trace outputs); the clock-gate and scan-enable paths at 10 ns; the
crossing and reset bounds; the 25 MHz shift mode; the static drop with macro and logic power scaled
to 100 MHz (about 0.65% against 3%, an estimate); and the spare reach, which slew sets.

Review of the southwest derivative
----------------------------------

The plan of ``svc_southwest`` was worked through against the specification, the budgets and the
geometry of ``svc``'s floorplan before its layout began, by reading and arithmetic. Three faults
were shown, and two budgets were found tight but not over.

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 32 18

   * - item
     - failing case
     - severity
     - fix
     - covered by
   * - D1
     - The clock enters at the leg's south edge. With the coefficient stack filling the leg up to
       x = 1,603 um, the trunk climbs the east column and runs west along the passage, about
       2.6 mm in floorplan (a). In (b) the delay macros cover 673 of the leg's 780 um top, so
       the trunk shares the east channel or the east gap with 160 to 190 other nets, about 3.1
       to 3.4 mm. A spread target taken from a trunk of about 2,000 um would be a third too
       short, and (b) invites the global-route detour of the reduced speed grade.
     - serious
     - The trunk is stated for each candidate, and the spread target (0.22 ns at every corner)
       is derived for the kept floorplan (a) in :doc:`specification`, section Derivative clock
       trees.
     - ``make clock-report`` on ``svc_southwest`` with that target; the spread after the tree,
       at global route and routed in ``runs/southwest.rst``; for (b), ``make southwest-b-trial``,
       whose corridor through the row's east gap did not lower the spread at the first global
       route (0.588 against 0.565 ns), and ``make southwest-clock-trial`` on (a), which measures
       the other nets' share of the clock's latency at global route
   * - D2
     - Only the passage's height, about 250 um of the west edge, faces logic. Spread over the
       whole 973.76 um at 8.7 um pitch, about 81 of the 112 ADC pins would face the row's 15 um
       west gap, which has 49 vertical tracks.
     - minor
     - The ADC pins take the passage's height at 1.36 um pitch, the bottom of the west edge
       above the notch in (a).
     - the floorplan check's west-edge rule (between the notch and the delay row); the
       global-route congestion map
   * - D3
     - Release 1.2's spare grid lies in ``svc``'s L. Its points with x < 1,093 um and
       y < 899 um fall in the new notch, and in (b) the passage's west end would be at least
       766 um from every old point.
     - minor
     - The grid is laid again on the new L from the macros' places with the same recipes, pitch
       and reach.
     - the floorplan check's spare rule (every register within 500 um of a spare cell)
   * - D4
     - In (a) the 93 bus nets cross the delay row beside 132 port-0 nets a channel, about 78% of
       the raw vertical tracks of both channels and the pair gap.
     - budget
     - The bus pins are spread over the west gap, both channels, the pair gap and the east gap
       (about 53%).
     - global-route overflow and congestion map of (a) in ``runs/southwest.rst``
   * - D5
     - Longer bus, scan and reset nets add about 0.2% of the free area in repeaters to release
       1.2's 44.8%, about 0.1 point below the check's 45.0%.
     - budget
     - Repair is kept off paths that meet, and area is given back on the routed design where the
       slack allows.
     - the floorplan check's utilization on the final DEF

Review of the restart change
----------------------------

The sample side's wait after a sample reset and the running-state synchronisers without the
fabric reset were worked through against the interface, the specification and the changed RTL,
with directed four-state testbenches written for the review, run on the RTL before and after the
change. No case failed on the logic. One fault of the release record, one of the power-up order
and four of wording were found.

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 32 18

   * - item
     - failing case
     - severity
     - fix
     - covered by
   * - T1
     - Every revision is built from ``rtl/``, so ``make`` now rebuilds the revisions of releases
       1.0 to 1.4 with the wait and the new read-back, while :doc:`releases` said that an earlier
       release is rebuilt unchanged.
     - serious
     - Release 1.5 changes every revision, and :doc:`releases` says that an earlier release is
       rebuilt from a checkout of its own commit. :doc:`interface` gives the behaviour of the
       current revisions.
     - the release record of release 1.5
   * - T2
     - Power-up with the fabric reset from 94.7 to 174.2 ns and the sample pin low from 162.1 to
       206.6 ns, and a ``COEF_DATA`` read at the first edge after the fabric reset. The guard reads
       the unreset synchroniser's unknown value, and in a four-state simulation the transfer never
       ends. Release 1.4 answered OKAY.
     - minor
     - At power-up ``sample_rst_n`` must fall at least 3 ``fabric_clk`` cycles before
       ``fabric_rst_n`` rises (:doc:`interface`, :doc:`integration`). In silicon the guard takes
       a random value until then.
     - not covered; ``make reset-sim`` runs with the bus idle
   * - T3
     - The register table gave ``CTRL`` a reset value of 0, which a fabric reset alone no longer
       gives.
     - minor
     - The table gives 0 after a sample reset, and the row says what a fabric reset leaves.
     - ``+test=fabric_restart``
   * - T4
     - The ``sample_rst_n`` row said that a request arriving before the 15th edge waits, while a
       request that reaches the sample domain in its reset ends with ERROR.
     - minor
     - Only a request that arrives after the reset has ended waits.
     - ``+test=sample_restart``
   * - T5
     - The sample domain's register count in :doc:`integration` was 6,292, and the wait adds 4.
     - minor
     - 6,296.
     - the floorplan check's chain count
   * - T6
     - The interface said that no untaken sample reaches a phase, but every aligned sample gets a
       CORDIC phase, and the delay buffer relies on the fill rule rather than the wait.
     - minor
     - The rule names the phases of a sweep, a ``STATUS`` flag or a point.
     - ``+test=sample_restart``

Found sound: a 4-cycle sample reset with a ``CTRL`` write, a ``STATUS`` or ``POINTS`` read or a
stopped coefficient write reaching the sample domain every 3 ns from 200 ns before to 200 ns
after it, with the pin changing 0.1, 0.98 and 0.02 of a cycle after an edge, in operation and in
test mode (requests in the reset end with ERROR, those after it are served at the 15th edge, the
13th in test mode, and later ones at once); no zero or unknown sample in an aligned stream after
the load with reference skews of 8 beside a stream-0 skew of 0 and detector skews of 8, where the
RTL before the change let 742 through; a fabric reset at eight points of the wait; a second
sample reset during it; both refusal patches and a refused start right after a sample reset; the
minimum reset lengths; the crossings and scan; and the reset simulation at its three orders. Not
worked: gate netlists, equivalence, the crossing and mutant checks, and metastable settling.

Mutants that no test catches
----------------------------

Sign-off's mutant check draws mutants of the RTL and needs each to fail a bench run. The draws
below survive every bench run of commit 209216d. Each row gives the mutant, why no run of the bench can tell it
from the RTL, and the draws in which it was seen, which ``runs/mutants.rst`` records.

.. list-table::
   :header-rows: 1
   :widths: 5 30 47 18

   * - item
     - mutant
     - reason
     - seen in
   * - M1
     - ``svc_align``: the direction history loses its reset
     - Equivalent. A sample reset stops the corrector and clears the start history, so the next
       sweep starts at a ``sweep_start`` taken after a later write of ``CTRL``. Every aligned sample
       takes its start and direction bits from the same tap, so no sample of a sweep uses a
       direction bit taken before the reset, and the grid loop restarts at each start.
     - earlier draws (README)
   * - M2
     - ``svc_cdc``: the busy term of ``take`` dropped
     - Equivalent in operation. The sample side starts the same coefficient access again in each
       cycle until it answers. A repeat writes the same word with the same data or reads it
       again, because the held registers do not change until the next request starts, and every
       repeat ends within five cycles. The next request reaches the sample side only after the
       acknowledge has gone round, nine or more ``sample_clk`` cycles later. Points cannot hold an
       access back, because they leave the coefficient stage within six cycles of a stop. Under a
       sample reset the ERROR comes one ``sample_clk`` cycle early, inside the synchronisers' own
       one-cycle uncertainty.
     - seed 0
   * - M3
     - ``svc_coef``: the access read register loads in every cycle
     - Only the answer to a coefficient write changes, and it shows on ``ahb_hrdata`` in the last
       cycle of the write. AHB-Lite leaves HRDATA undefined during a write, and the interface gives
       no value for it.
     - seed 1
   * - M4
     - ``svc_divide``: the sign of the trial of twice the divisor inverted in the last pair
     - Equivalent. The last pair then retires 01 in place of 10, so the quotient q becomes
       4m + 1 in place of 4m + 2. The phase index (q + 1) >> 1 is 2m + 1 for both, and the
       saturation at 255 is the same.
     - seed 3
   * - M5
     - ``svc_cdc``: a high bit of ``POINTS`` stuck, and the wrap of ``POINTS``
     - Reached only after 2\ :sup:`23` or more points, 93 ms of sample time at one point a cycle
       (48 s for the wrap), which no bench run reaches. The bench may not reach inside the
       design to preset the count.
     - seed 5
   * - M6
     - ``svc_coef``: the access command loads in every cycle without a request
     - Equivalent in operation. The command registers then follow the held command, which
       changes only when a new request starts. That is nine or more ``sample_clk`` cycles after
       the access ends, and after a fabric reset at least ten cycles after the withdrawal, while an
       access ends within seven.
     - seed 3
   * - M7
     - ``svc_sram_512x32``: the reset term of the delay macro's chip select stuck inactive
     - Equivalent in operation. The macro stays selected through a sample reset. The write phase
       clears at the reset's first edge, so the macro makes at most one write there, of the
       sample that it would have written anyway, and reads after it that nothing takes. The
       write address restarts at 0 after the reset, and points use only words written since the
       next settings load, which a sample reset forces.
     - seed 4 of the ECO bench
   * - M8
     - ``svc_merge``: the start delay loses its reset
     - Equivalent. The delay only clears the turn correction, which the reset clears itself. The
       start input is 0 while the sample domain is in reset, so the delay is empty before the
       reset ends, and the corrector is stopped after a sample reset until a new sweep starts,
       which clears the correction again.
     - seed 4 of the ECO bench
   * - M9
     - ``svc_cdc``: the coefficient access's busy flag held for one cycle only
     - Equivalent in operation, as M2. The sample side then starts the same access every second
       cycle until one finishes in a cycle where the flag is set, so a word is written again with
       the same data or read again, and the answer can come a cycle or two later. The number of
       wait states of a coefficient access is not specified. A request that a fabric reset
       withdraws has ended on the sample side before the next one can arrive, as in M6.
     - seed 4 of the ECO bench
   * - M10
     - ``svc_merge``: residual bit 8 stuck at 1 in the lower bound of the quarter-turn test
     - Equivalent. A residual below -16384 lies in 0x8000 to 0xBFFF, and setting its bit 8 keeps
       it below 0xC000 (-16384). A residual at or above -16384 only grows. The test gives the
       same answer for every residual.
     - seed 5 of the ECO bench
   * - M11
     - ``svc_coef``: the coefficient stage's point valid loses its reset
     - Equivalent. The bit then follows the stage before it, which does reset, so it clears one
       edge later. The interpolator that takes it is held in reset at that edge, because a sample
       reset lasts at least 4 cycles, so no point passes.
     - seed 5 of the ECO bench
   * - M12
     - ``svc_ahb``: ``hresp`` loses its reset
     - Only ``ahb_hresp`` while ``fabric_rst_n`` is low and in the first cycle after it changes,
       where no data phase is open. The interface gives only ``ahb_hreadyout`` during the reset,
       and an AHB-Lite master reads HRESP only in a data phase. The reset simulation
       (``reset-sim``) checks the reset value and fails on this mutant (``ahb_hresp is unknown
       during fabric_rst_n``).
     - seed 5 of the ECO bench
