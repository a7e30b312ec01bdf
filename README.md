# Sweep velocity corrector (svc)

The sweep velocity corrector resamples the four detector streams of the swept-laser optical
component analyzer onto a uniform optical-frequency grid. Two CORDICs extract the phase of a short
and a long reference interferometer, which are merged into one fine axis. The block finds each
crossing of the next grid point, interpolates the delayed detector streams there with a five-tap
polyphase filter and passes binary32 points to the trace averager. It is one flat sky130hd block
at 90 MHz with six SRAM macros in an L-shaped outline, and it is programmed over AHB-Lite at
50 MHz.

![routed layout of the base revision](runs/final.png)

## Targets and results

`svc` is the base outline (1,873 x 1,873 um). `svc_reduced` (1,835.74 x 1,873 um) leaves a strip
along the east edge to the trace averager. Their figures come from the clean-checkout sign-off
run of release 1.6 (`runs/release_1_6.rst`). Figures on paths that touch the SRAMs, power and IR
drop rest on the SRAMs' typical-only views and are estimates.

The speed grade (`svc_fast` and `svc_reduced_fast`) runs the sample clock at 100 MHz (10.0 ns,
0.30 ns setup uncertainty) with the function of release 1.2. Each of its revisions is a drop-in
for the 90 MHz revision of the same outline, with the same die, pins, pin order and latency. Its
targets are those of the specification, with the port budgets kept in the same nanoseconds and
the SRAM power for the IR-drop figure scaled to 8.9 mW per 512x32 macro and 5.6 mW per 256x32
macro. Its figures come from the same release run. Both revisions give SIGNOFF PASS and pass the
project's own checks, the clock report's 0.20 ns of register spread included.

| target | specification | svc | svc_reduced | svc_fast | svc_reduced_fast |
| --- | --- | --- | --- | --- | --- |
| sample clock | 90 MHz, setup at ss_100C_1v60 with 5% OCV and 3% uncertainty | setup slack +0.116 ns (tt +2.424, ff +3.369) | +0.161 ns (tt +2.339, ff +3.252) | setup slack +0.054 ns (tt +2.214, ff +2.997), at 100 MHz | +0.122 ns (tt +2.240, ff +3.016), at 100 MHz |
| fabric clock, scan shift | 50 MHz, 25 MHz | met in both modes, shift setup +13.694 ns at ss | met, shift setup +13.739 ns at ss | met in both modes, shift setup +14.445 ns at ss | met, shift setup +14.455 ns at ss |
| hold | ss and ff, 50 ps uncertainty | +0.110 ns (ff), +0.497 ns (ss) | +0.135 ns (ff), +0.464 ns (ss) | +0.084 ns (ff), +0.435 ns (ss) | +0.120 ns (ff), +0.459 ns (ss) |
| port budgets | ADC 5.0 ns, sweep 4.4 ns, AHB 10 ns, trace 4.4 ns | met, port skew 0.194 ns (sign-off allows 0.300 ns) | met, port skew 0.137 ns | met in the same nanoseconds, port skew 0.086 ns | met, port skew 0.091 ns |
| clock skew | no target of its own at 90 MHz, the tree builder is set to 0.10 ns; 0.20 ns of register spread at 100 MHz | 0.306 ns (sign-off), registers within 0.327 ns at ss (clock report) | 0.205 ns, registers within 0.173 ns at ss | 0.149 ns (sign-off), registers within 0.148 ns at ss (clock report), every mode and corner within 0.20 ns | 0.171 ns (sign-off), registers within 0.129 ns at ss, every mode and corner within 0.20 ns |
| modes | functional and scan shift, full scan, clock gating | 16 chains, 6,564 scan flip-flops, 26 clock gates, `scan-sim` passes | the same chains, `scan-sim` passes | the same chains and clock gates, `scan-sim` passes | the same chains, `scan-sim` passes |
| utilization (`scripts/check_floorplan.tcl`, final DEF) | 44% in the base outline, 47% after the strip | 44.9% (441,790 um2 over 983,314 um2 free) | 47.8% (436,698 um2 over 913,790 um2 free) | 43.8% of the free area for the function's cells, spares apart | 47.4%, spares apart, after area recovery on the routed design |
| outline | L in a square box with a notch of about a quarter, die area at most 3,508,129 um2 | L with a notch of 1,092.96 x 899.24 um (0.28 S2), 3,508,129 um2 of bounding box | the same notch, east strip of 37.26 um, 3,438,341 um2 | the die and every pin of `svc` (sign-off's frozen check) | the die and every pin of `svc_reduced` (floorplan check) |
| routing layers | met1 to met4 for signals | met1 to met4, no signal on met5 | the same | met1 to met4, no signal on met5 | the same |
| static IR drop (estimate) | 3% a rail, 8 mW per 512x32 and 5 mW per 256x32 macro | 0.58% (10.4 mV) at 110.7 mW | 0.56% (10.0 mV) at 109.6 mW | 0.63% (11.4 mV) at 121.6 mW, with 8.9 and 5.6 mW a macro | 0.62% (11.1 mV) at 121.9 mW |
| throughput | one point per sample | 1,000 points per 1,000 cycles on the workload run | the same netlist | 1,000 points per 1,000 cycles | the same netlist |
| latency | at most 56 cycles beyond `LEAD` | 32 + detector skew, 40 at skew 8 (bench run `+test=skew`) | the same netlist | the same, by the release 1.2 bench at 10 ns | the same netlist |
| size | about 38,000 cells | 37,318 at synthesis, 45,426 placed with tree, repair and taps | 45,248 placed | 37,926 at synthesis, 44,182 placed | 44,519 placed |
| DRC, LVS, antennas | clean | clean, with two router markers where the notch pins touch the outline (`runs/l_outline.rst`) | clean, with the same two router markers | clean, with the same two router markers | clean, with the same two router markers |
| coverage and mutants | 90% of lines and branches, 85% and 70% of mutants caught | 99.5% of lines, 98.5% of branches, 100% and 95% of mutants | the same bench | 99.5% of lines, 98.5% of branches, 96.7% and 95% of mutants | the same bench |

The RTL was frozen at commit b9157ad, and commit fe0bce2 adds the restart change to it.
`svc_reduced` uses the base's netlist, keeps every pin but the east ones in place and keeps the
order of the east pins, which sign-off's frozen check and the floorplan check hold. The block is
flat, so sign-off times it whole and no hierarchical timing applies.

## Other revisions

The revisions of releases 1.1 and 1.2 start from `svc` and `svc_reduced`, and that of release 1.4
from its own synthesis. Their targets and figures are given in [doc/releases.rst](doc/releases.rst).

| revision | release | content |
| --- | --- | --- |
| `svc_eco` | 1.1 | `svc` with a start at a zero grid pitch refused, see [doc/releases.rst](doc/releases.rst) |
| `svc_reduced_eco` | 1.1 | the same change on `svc_reduced`, see [doc/releases.rst](doc/releases.rst) |
| `svc_spare` | 1.2 | `svc_eco` with designed spare cells in the base layers, see [doc/releases.rst](doc/releases.rst) |
| `svc_reduced_spare` | 1.2 | `svc_reduced_eco` with spare cells, see [doc/releases.rst](doc/releases.rst) |
| `svc_metal` | 1.2 | metal-only ECO of `svc_spare` that also refuses a start with `RATIO` outside 16.0 to 64.0, see [doc/releases.rst](doc/releases.rst) |
| `svc_reduced_metal` | 1.2 | the same metal-only ECO of `svc_reduced_spare`, see [doc/releases.rst](doc/releases.rst) |
| `svc_southwest` | 1.4 | release 1.2's function at 90 MHz, laid out again with the notch at the southwest corner for the chip whose sweep-control block sits there, see [doc/releases.rst](doc/releases.rst) |

## Status

Release 1.6 is declared on commit dcc446b (`runs/release_1_6.rst`). It keeps release 1.5's RTL
(commit fe0bce2), which serves no request until 12 sample cycles after a sample reset and keeps
the `CTRL` read-back and the coefficient guard through a fabric reset (`doc/interface.rst`,
section Resets). It changes the speed grade's layouts alone. Both of its revisions now even out
their clock trees on the routed design, which brings their sample registers within the clock
report's 0.20 ns at every corner and mode (`runs/fast_clock.rst`). The other nine revisions come
out as in release 1.5. Release 1.4's metal-only gate list runs at commit 842a566.

One `make signoff` from a clean checkout of commit dcc446b rebuilt every revision from the RTL to
GDS in 2 hours 16 minutes and ended without an error. It gave SIGNOFF PASS for all eleven
revisions, the seven `--release` runs passed, every one of the project's checks passed, and
`make handoff` delivered all eleven revisions. Every revision is signed off.

The following items are open:

- Paths that touch the SRAMs, and the macros' share of power, rest on the macros' typical-only
  views and are estimates.
- The clock skew stays above the tree builder's setting of 0.10 ns because of the crowded east
  half of the core (`runs/clock_skew.rst`). Sign-off reads 0.306 ns in `svc`, 0.316 ns in
  `svc_spare` and 0.190 ns in `svc_reduced_spare`, and every port register stays within sign-off's
  0.300 ns of the mean (`runs/release_1_6.rst`). The 90 MHz revisions have no spread target.
- `svc_reduced` ends global routing with more overflow than `svc` (773 against 553 gcells over
  the adjusted capacity, none short of tracks), most of it in the passage above `u_delay3`, whose
  height the macros fix. It gives setup slack back for area to hold 47%, so its margin for later
  changes is small (`runs/reduced_overflow.rst`). The ECO and spare stages made it thinner
  (`runs/eco.rst`, `runs/spares.rst`).
- The metal-only ECO changes met4 and via3 as well as the lower masks, and keeps via4 and met5
  (`runs/metal_eco.rst`).
- The detailed router leaves two markers in every run where the shapes of `sweep_start` and
  `sweep_dir` touch the edges of the notch, which it models as an obstruction outside the L.
  Sign-off's routing check and the kit's DRC deck pass on the same layout (`runs/l_outline.rst`).
- The kit's technology LEF has no `OVERLAP` layer. A reader of the abstract that takes that LEF
  alone skips the footprint rectangles and keeps the L from the obstructions
  (`runs/l_outline.rst`).
- The testbench compares only the index and flags of points still in flight at a settings load,
  whose values the specification leaves open. `MERGE_HOLD` is checked exactly only after a
  `STATUS` clear inside a sweep. The bench cannot reach the wrap of `POINTS` (2^32 points), and
  `make points-wrap` tests it with the counter preset inside the design. In release 1.0 a
  `GRID_STEP` of 0 lets points leave as valid with grid numbers that do not number the grid, and
  the ECO revisions refuse that start (`runs/eco_bench.rst`).
- Mutant draws can still leave survivors. Those that no test of the specified behaviour can catch
  are explained in `doc/design_review.rst`. Every draw tried passed the bars (`runs/mutants.rst`,
  `runs/eco_bench.rst`).
- The scan shift simulation checks shift connectivity only, and no capture patterns were run. The
  flow inserts no metal fill, and the density rules were not run (`runs/release.rst`).
- The block's Liberty views carry no path exceptions and no shift-mode arcs. The integration notes
  say what the chip must add at the boundary (`doc/integration.rst`).
- The SDC sets no clock-path transition limit, so the project needs no clock-slew check of its
  own (`constraints/`).
- The spare cells' reach was measured between cell origins, and the room for detours on sample
  paths was not measured (`runs/spares.rst`).
- The clock report counts the clock pins that a tie cell drives apart from the registers, the
  spare flip-flops on one line and the SRAM macros' six unused `clk1` pins on another
  (`runs/spares.rst`).
- The speed grade's trees come apart on their routes, since the routed clock nets extract with
  12 to 27% more capacitance than the tree builder priced, most in the crowded east half. Both
  revisions even them out on the detailed routes with the router's tree repair, which looks at
  no data path, and a routed repair follows it (`runs/fast_clock.rst`). A later change to either
  routed layout needs both steps again, and `svc_fast`'s balance took 0.039 ns of its worst hold.
- In `svc_fast` the trees' means are aligned at ss and ff. At tt the fabric registers arrive
  0.03 ns after the latest sample register, so the shift mode spreads 0.124 ns there against
  0.094 ns in the functional mode, within the target.
- `svc_reduced_fast` reaches 47.4% by taking cells with slack to spare down one drive strength on
  its routed design (`runs/fast.rst`). Every revision now does so, and holds slew to 0.62 ns on
  its routed design, since sign-off's extraction read up to 19% more slew than the flow's on a
  long net (`runs/restart.rst`).
- The area recovery on the routed design extracts the wires without handing them to the timer, so
  it judges setup on the parasitics that the timer holds then. This was found by reading
  `flow/reduced_route.tcl` and was not measured (`doc/releases.rst`, release 1.5).
- The spare stage of the reduced outline routes again the nets over its spares' pins with every
  other wire held, and it took five rounds to leave no net over the routed slew limit. The base's
  stage runs one round, which leaves six routed nets over the flow's limit of 0.62 ns, and
  sign-off reads every pin of `svc_spare` within its 0.75 ns (`runs/restart.rst`).

The figures of the open items of releases 1.1 to 1.6 are given in
[doc/releases.rst](doc/releases.rst).

## Building

You need the team's tools for synthesis, place and route, simulation and equivalence checking,
which `tools/README.rst` names, and the open tools (OpenROAD, KLayout, Yosys, Verilator). You
also need the sky130 PDK with its SRAM macros in `$PDK_ROOT`, `jq`, and the `signoff` command,
which is the project's sign-off command.

| command | what it does |
| --- | --- |
| `make ci` | The test command. It runs sign-off's lock, design, bench, coverage and mutants checks, the flow through placement, the floorplan and scan check and the notch check on the placed DEF, the scan shift and reset simulations, early sign-off on the placed DEF, and the equivalence check of the placed netlist against the RTL. It then takes `svc_fast` and `svc_southwest` through placement with their floorplan, scan and spare checks, early sign-off and equivalence, and `svc_southwest` through the notch check. |
| `make sim` | the testbench's twelve runs in the simulator |
| `make synth`, `make place`, `make final`, `make gds` | the flow up to each stage, with the database of each stage saved under `build/svc/` |
| `make eco`, `make metal` | the layout of the release 1.1 ECO revisions, and of the release 1.2 spare-cell and metal-only ECO revisions, each into `build/<revision>/` |
| `make fast`, `make fast-signoff`, `make fast-release` | the speed grade's layout from its own synthesis into `build/svc_fast/` and `build/svc_reduced_fast/`, its sign-off with the project's checks, and its `--release` runs. Like every sign-off target, `fast-signoff` first builds the layouts ahead of its own in the chain of `make signoff`. |
| `make southwest`, `make southwest-signoff`, `make southwest-release` | the same for the southwest derivative, into `build/svc_southwest/` |
| `make signoff` | every revision from the RTL to GDS, `signoff run signoff/<revision>.toml` on each with the project's own checks (floorplan, `scan-sim`, `reset-sim`, `clock-report`, `notch-check`), the `--release` runs of the release 1.2 revisions, the speed grade and the southwest derivative, and `make handoff`. The layouts are built one after another, and three sign-off runs or groups of checks go side by side (`SIGNOFF_JOBS`), each as soon as its layout is done. A failure stops nothing else and fails the target. |
| `make eco-signoff`, `make metal-signoff` | sign-off of the ECO revisions of release 1.1 or 1.2 with the project's checks (`make eco-release` and `make metal-release` give their `--release` runs). Each run is a target of its own (`make signoff-run-<revision>` or `signoff-run-<revision>-release`), so `make -j3 metal-signoff` runs three at a time. |
| `make refusal-failures` | each refusal test on the RTL of its release, where it must pass, and on every netlist of the release before, where it must fail with the expected first mismatch |
| `make check-bad-inputs`, `make handoff-bad-inputs` | each of the project's checks on a bad input, where it must fail |
| `make handoff` | the hand-off of all eleven revisions into `build/handoff/<revision>/` (GDS, LEF, Liberty, SPEF, netlist, standalone SDC and feed points), after a check of each view against the routed block and of each SDC in a bare timer session (`doc/integration.rst`) |

`build/` is a scratch folder. You can link it to a large disk, since everything in it is rebuilt
from the committed files.

## Where things are

| folder | content |
| --- | --- |
| `doc/` | the specification, interface, integration notes, releases and design review |
| `rtl/`, `model/`, `tb/` | the RTL, the reference model and the testbench |
| `constraints/` | the SDC of the functional and the scan shift mode |
| `flow/`, `scripts/` | the layout flow by stage and the project's own checks |
| `tools/` | everything that names the team's tools |
| `signoff/` | the sign-off configurations, the specification's limits and the open items |
| `runs/` | the table of runs and a record of each run that decided something |
| `tests/` | inputs and generators for the project's own checks |
