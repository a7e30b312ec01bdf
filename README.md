# Sweep velocity corrector (svc)

The sweep velocity corrector is the block of the swept-laser optical component analyzer that
resamples four detector streams onto a uniform optical-frequency grid. It extracts the phase of a
short and a long reference interferometer with two CORDICs, merges them into one fine axis, finds
each crossing of the next grid point, and interpolates the delayed detector streams there with a
five-tap polyphase filter, giving binary32 points to the trace averager. It is one flat sky130hd
block at 90 MHz with six SRAM macros in an L-shaped outline, programmed over AHB-Lite at 50 MHz.

![routed layout of the base revision](runs/final.png)

This is release 1.2 of the block. It holds eight signed-off layouts: release 1.0's base and
reduced revisions, the latter with the trace averager's east strip; release 1.1's ECO revision of
each, which refuses a start at a zero grid pitch (`runs/eco.rst`); the spare-cell revision of each
ECO revision, which adds designed spare cells to the base layers (`runs/spares.rst`); and the
metal-only ECO revision of each, which also refuses a start with `RATIO` outside 16.0 to 64.0 and
is made from those spares in metal only, leaving every base layer and the via4 and met5 masks as
they were (`runs/metal_eco.rst`). A `make signoff` from a clean checkout of commit afec3e5, the
release commit, rebuilt all eight from the RTL to GDS, gave SIGNOFF PASS for each with every
project check passing, passed the `--release` run of each of the four new revisions, and ran
`make handoff` (`runs/release_1_2.rst`). The commits after it add records and documents, and a
make target that draws the spare cells (`runs/spares.png`).
Release 1.1 stays as it was declared on commit 0d1282f and release 1.0 on commit 4ec321c, and
`make` still rebuilds both unchanged: release 1.2 leaves `rtl/`, `tb/`, `model/`, `constraints/`,
the release 1.0 flow scripts, the release 1.1 ECO stage and its patches as they are. It changed
the make rules, which now redo a layout stage when its inputs' content changes, and two of the
project's checks, the floorplan check and the clock report, which now tell spare cells apart.

## Targets and results

Measured by the whole sign-off runs of the release (`runs/release.rst`), one for each revision,
unless the row says otherwise. Figures on paths that touch the SRAMs, power and IR drop
rest on the SRAMs' typical-only views and are estimates.

| target | specification | base (1,873 x 1,873 um) | reduced (1,835.74 x 1,873 um) |
| --- | --- | --- | --- |
| sample clock | 90 MHz, setup at ss_100C_1v60 with 5% OCV and 3% uncertainty | setup slack +0.932 ns (tt +3.144, ff +3.774) | +0.164 ns (tt +2.639, ff +3.489) |
| fabric clock, scan shift | 50 MHz, 25 MHz | met in both modes; shift setup +15.226 ns at ss | met; shift setup +14.046 ns at ss |
| hold | ss and ff, 50 ps uncertainty | +0.101 ns (ff), +0.498 ns (ss) | +0.082 ns (ff), +0.456 ns (ss) |
| port budgets | ADC 5.0 ns, sweep 4.4 ns, AHB 10 ns, trace 4.4 ns | met; port skew 0.075 ns | met; port skew 0.109 ns |
| clock skew | no target of its own; the tree builder is set to 0.10 ns | 0.137 ns (sign-off) | 0.158 ns |
| modes | functional and scan shift, full scan, clock gating | 16 chains, 6,560 scan flip-flops, 26 clock gates; `scan-sim` passes | the same chains; `scan-sim` passes |
| utilization (`scripts/check_floorplan.tcl`, final DEF) | 44% in the base outline, 47% after the strip | 44.7% (439,981 um2 over 983,314 um2 free) | 47.7% (435,983 um2 over 913,790 um2 free) |
| outline | L in a square box, notch about a quarter; die area at most 3,508,129 um2 | L, notch 1,092.96 x 899.24 um (0.28 S2), 3,508,129 um2 of bounding box | same notch, east strip of 37.26 um, 3,438,341 um2 |
| routing layers | met1 to met4 for signals | met1 to met4; no signal on met5 | the same |
| static IR drop | 3% a rail, 8 mW per 512x32 and 5 mW per 256x32 macro | 0.58% (10.4 mV) at 110.4 mW | 0.56% (10.0 mV) at 110.2 mW |
| throughput | one point per sample | 1,000 points per 1,000 cycles on the workload run | the same netlist |
| latency | at most 56 cycles beyond `LEAD` | 32 + detector skew, 40 at skew 8 (bench run `+test=skew`) | the same netlist |
| size | about 38,000 cells | 35,399 at synthesis, 42,661 placed with tree, repair and taps | 43,118 placed |
| DRC, LVS, antennas | clean | clean (the router reports two markers where the notch pins touch the outline, see `runs/l_outline.rst`) | clean, the same two router markers |
| coverage and mutants | 90% of lines and branches; 85% and 70% of mutants caught | 99.5% lines, 98.5% branches; 100% and 95% of mutants | the same bench |

The ECO revisions, from the same clean run. Every row not given here is as in release 1.0.

| target | specification | base ECO | reduced ECO |
| --- | --- | --- | --- |
| function | a start with `GRID_STEP` = 0 gets ERROR and changes nothing | the patched bench passes on the RTL and both netlists; release 1.0 fails its new test (`runs/eco_bench.rst`) | the same |
| sample clock | as above | setup slack +0.930 ns at ss | +0.084 ns |
| hold | as above | +0.103 ns | +0.085 ns |
| clock skew | no target of its own | 0.154 ns | 0.174 ns |
| ECO size | ceilings from the patch's cone of 47 cells: 94 cells added, 302 nets rerouted, no start cell moved or resized | 74 added, 12 removed, 178 nets rerouted, 0 moved, 0 resized | 82 added, 11 removed, 208 rerouted, 0, 0 |
| utilization | 44% and 47% | 440,369 um2 of cells | 47.8% of the free area (436,447 um2) |
| static IR drop | 3% a rail | 0.58% | 0.56% |
| coverage and mutants | as above | 99.5% lines, 98.5% branches; 100% and 95% of mutants | the same bench |

The release 1.2 revisions, from the same clean run. Every row not given here is as in the ECO
revision that each starts from.

| target | specification | base spare | reduced spare | base metal-only ECO | reduced metal-only ECO |
| --- | --- | --- | --- | --- | --- |
| function | spare-cell revisions as release 1.1; metal-only ECO revisions also refuse a start with `RATIO` below 0x1000 or above 0x4000 | the release 1.1 bench passes on the netlist | the same | the release 1.2 bench passes on the RTL and netlist; both release 1.1 netlists fail its new test (`make refusal-failures`) | the same |
| sample clock | as above | setup slack +0.930 ns at ss | +0.053 ns | +0.930 ns | +0.047 ns |
| hold | as above | +0.103 ns | +0.087 ns | +0.103 ns | +0.087 ns |
| clock skew | no target of its own | 0.154 ns | 0.196 ns | 0.154 ns | 0.198 ns |
| spare cells | about 1% of the placed cells, clustered, every register within a stated reach (500 um) | 500 spares (1.2% of 43,256 placed cells) and 33 tie cells in 33 clusters, 4,167.7 um2; farthest register 471.7 um | 374 (0.9% of 43,587) and 24 in 24 clusters, 3,120.5 um2; 472.5 um | 17 spares used, no cell added | the same |
| ECO size | spare stage: ceilings from the plan; metal-only ECO: no cell changed, ceiling from the gate list | 533 added (ceiling 533), 139 nets rerouted (1,207), 0 moved, 0 resized | 398 (398), 186 (910), 0, 0 | 0 added, removed, moved or resized; 55 nets rerouted (112) | 0; 62 (112) |
| masks | the metal-only ECO leaves every base layer, via4 and met5 as they were | | | li1 to met4 change, via4 and met5 kept (`runs/metal_eco.rst`) | the same |
| utilization | 44% and 47% for the function, spares apart | 44.8% of the free area for the function | 47.8% | 44.8% | 47.8% |
| static IR drop | 3% a rail | 0.58% | 0.56% | 0.58% | 0.56% |
| coverage and mutants | as above | the release 1.1 bench | the same | the release 1.2 bench: 99.5% lines, 98.5% branches; 100% and 95% of mutants | the same bench |

The RTL is frozen at commit b9157ad. In the reduced revision the netlist is the frozen one, every
pin but the east ones stays in place, and the east pins keep their order, as sign-off's frozen
check and the floorplan check hold.

## Status

Closed in release 1.2:

- Both ECO revisions carry designed spare cells in their base layers: 33 and 24 clusters of 14 to
  25 cells (inverters, NAND/NOR, wide OR/NOR for register-field compares, AOI/OAI, MUX2, XOR2,
  buffers and flip-flops), on a grid of 232.8 um with denser clusters beside the AHB slave, the
  settings hand-over and the axis logic, none in the macro channels or the notch, every input
  tied through the cluster's own tie cell. Every register lies within 500 um of a cluster, the
  reach that the specification derives from the slow corner's met2/met3 wire delay
  (`doc/specification.rst`, section Spare cells; `runs/spares.rst`).
- The metal-only ECO revisions refuse a write of `CTRL` with `ENABLE` = 1 while `RATIO` is below
  0x1000 or above 0x4000, with ERROR and no other change, made from 17 spare cells by a readable
  gate list in `flow/metal_eco.tcl`. No cell is added, removed, moved or resized; sign-off's
  frozen check keeps every base layer and the via4 and met5 masks. The masks from li1 to met4
  change, and the run record says why met4 could not be kept (`runs/metal_eco.rst`).
- The RTL and bench changes are `eco/refuse_ratio.patch` and `eco/ratio_bench.patch`, applied by
  `make metal-sources` after release 1.1's patches. `make refusal-failures` shows release 1.0's
  netlists failing release 1.1's test and release 1.1's netlists failing release 1.2's, and the
  patched RTL passing each (`runs/ratio_bench.rst`).
- The layout stages' make rules redo a stage when the content of its inputs changes, not their
  dates.
- `make handoff` delivers the four new revisions beside the earlier ones, and the integration
  notes say which masks differ between the spare-cell and metal-only ECO revisions.

Closed in release 1.1:

- The ECO revisions of both outlines refuse a start at a zero grid pitch with ERROR and change
  nothing else. The RTL and bench changes are patches in `eco/`, applied by `make eco-sources` to
  a copy under `build/eco/src/`. The ECO stage copies the changed registers' cones from the
  patched netlist into each routed database of release 1.0, repairs only the new logic and routes
  only the changed nets and those over the new cells, with every other wire held (`runs/eco.rst`).
  The decision to refuse on the fabric side, and its reason, are in `doc/interface.rst`.
- Release 1.0's RTL and both its netlists fail the new test; the patched RTL and both ECO netlists
  pass the whole patched bench (`runs/eco_bench.rst`).
- The survivors of the mutant draws of seeds 4 and 5 have a test or a reason in
  `doc/design_review.rst` (M7 to M12). The wrap of `POINTS` from 0xFFFFFFFF to 0 is tested by
  `make points-wrap`, with the counter preset in simulation, and fails on a saturating copy.
- `make handoff` delivers both ECO revisions beside those of release 1.0.

Closed in release 1.0: the L outline in every view (`runs/l_outline.rst`), both revisions at
every target, the hand-off with checked views and standalone SDC, and the earlier mutant
survivors (`runs/mutants.rst`).

Open, each with its reason in the known limits below: the clock skew stays above the tree
builder's 0.10 ns setting and rose again in the reduced spare-cell revision, the reduced revision
keeps more global-route overflow than the base and a thinner setup margin, which its ECO and
spare stages made thinner, the metal-only ECO changes met4 as well as the lower masks, and the
router reports two markers on the notch pins that sign-off does not.

## Building

You need the installed tools named in `tools/README.rst` (synthesis, place and route, simulator
and equivalence checker), the open tools (OpenROAD, KLayout, Yosys, Verilator), the sky130 PDK
with its SRAM macros in `$PDK_ROOT`, `jq`, and the `signoff` command, which is the project's
sign-off.

| command | what it does |
| --- | --- |
| `make ci` | the test command: sign-off's lock, design, bench, coverage and mutants checks; the flow through placement; the floorplan and scan check and the notch check on the placed DEF; the scan shift and reset simulations; early sign-off on the placed DEF; equivalence of the placed netlist with the RTL |
| `make sim` | the testbench's twelve runs in the simulator |
| `make check-bad-inputs`, `make handoff-bad-inputs` | each of the project's own checks run on a bad input, where it must fail |
| `make synth`, `make place`, `make final`, `make gds` | the flow up to each stage, each saving its database under `build/svc/` |
| `make signoff` | every stage to GDS, then `signoff run signoff/svc.toml` and the project's own checks (the floorplan check on the final DEF, `scan-sim`, `reset-sim`, `clock-report`, `notch-check` on the final DEF and the abstract); then the reduced revision, its sign-off, the floorplan check on its placed and final DEF and the same checks; then `eco-signoff`, `metal-signoff`, `metal-release` and `make handoff` |
| `make eco` | the patched sources, their synthesis into `build/svc_eco/`, and the ECO stage on both revisions' routed databases, with fill, views and GDS, into `build/svc_eco/` and `build/svc_reduced_eco/` |
| `make eco-signoff`, `make eco-release` | sign-off of both ECO revisions with the project's own checks and `make points-wrap`, and their `--release` runs; `make signoff` runs `eco-signoff` after the reduced revision (release 1.1's `--release` runs passed in its own release run) |
| `make metal` | release 1.2's patched sources and synthesis into `build/svc_metal/`, the spare-cell stage on both ECO revisions into `build/svc_spare/` and `build/svc_reduced_spare/`, and the metal-only ECO on each into `build/svc_metal/` and `build/svc_reduced_metal/`, with fill, views and GDS |
| `make metal-signoff`, `make metal-release` | sign-off of the four release 1.2 revisions, two runs side by side, with the floorplan and spare check, its bad inputs, `points-wrap`, `refusal-failures` and the project's checks on each layout; and their `--release` runs; `make signoff` runs both after the ECO revisions |
| `make refusal-failures` | each refusal test on the RTL of its release, where it must pass, and on every netlist of the release before, where it must fail with the expected first mismatch |
| `make handoff` | the hand-off of all eight revisions into `build/handoff/<revision>/` (`svc`, `svc_reduced`, `svc_eco`, `svc_reduced_eco`, `svc_spare`, `svc_reduced_spare`, `svc_metal`, `svc_reduced_metal`): GDS, LEF, Liberty and SPEF for each corner, netlist, standalone SDC for each mode and corner, feed points; it first checks each view against the routed block and each SDC in a bare timer session (`doc/integration.rst`) |

`build/` is a scratch folder. Link it to a large disk if you like; everything in it is rebuilt
from the committed files.

## Where things are

| folder | content |
| --- | --- |
| `doc/` | the specification (`specification.rst`), the interface (`interface.rst`), integration notes and the design review table |
| `rtl/` | the RTL, one module per file |
| `model/`, `tb/` | the reference model and the testbench |
| `constraints/` | the SDC for the functional and the scan shift mode |
| `flow/`, `scripts/` | the layout flow by stage and the project's own checks |
| `tools/` | everything that names the team's tools |
| `signoff/` | the sign-off configuration, the specification's limits and the open items |
| `runs/` | the table of runs and a record of each run that decided something |
| `tests/` | inputs and generators for the project's own checks |

Flat timing across a hierarchy does not apply: the block is flat, and sign-off times it whole.

## Known limits

- Paths that touch the SRAMs, and the macros' share of power, rest on the macros' typical-only
  views and are estimates.
- The testbench compares only the index and flags of points still in flight at a settings load,
  whose values the specification leaves open. `MERGE_HOLD` is checked exactly only after a
  `STATUS` clear inside a sweep. The bench cannot reach the wrap of `POINTS` (2^32 points), so
  `make points-wrap` tests it with the counter preset inside the design. In release 1.0,
  `GRID_STEP` = 0 lets points leave as valid with grid numbers that do not number the grid; the
  ECO revisions refuse that start.
- Mutant draws can still leave survivors. Those that no test of the specified behaviour can
  catch are explained in `doc/design_review.rst`, and the draws are in `runs/mutants.rst` and
  `runs/eco_bench.rst`. Every draw tried passed the bars.
- The scan shift simulation checks shift connectivity only; no capture patterns were run.
- The block's Liberty views carry no path exceptions and no shift-mode arcs; the integration
  notes say what the chip must add at the boundary.
- The flow inserts no metal fill, and the density rules were not run.
- The SDC sets no clock-path transition limit, so no clock-slew check of the project's own is
  needed.
- The detailed router leaves two markers in every run, where the shapes of `sweep_start` and
  `sweep_dir` touch the notch's edges, which it models as an obstruction outside the L. Sign-off's
  routing check and the kit's DRC deck pass on the same layout (`runs/l_outline.rst`).
- The kit's technology LEF has no `OVERLAP` layer, so a reader of the abstract that takes that
  LEF alone skips the footprint rectangles and keeps the L from the obstructions.
- The clock tree builder is set to 0.10 ns of skew; sign-off reads 0.137 ns (base) and 0.158 ns
  (reduced). The rest comes from the crowded east half of the core (`runs/clock_skew.rst`). In the
  ECO revisions it reads 0.154 ns and 0.174 ns, since clock leaf nets with vias over the new cells
  were routed again (`runs/eco.rst`).
- The reduced ECO revision's setup margin is +0.084 ns at ss, 80 ps less than release 1.0's, on
  a path that has no new cell, from coupling to the new wires (`runs/eco.rst`).
- The reduced revision still ends global routing with more overflow than the base (773 against
  553 gcells over the adjusted capacity, none short of tracks), most in the passage above
  `u_delay3`, whose height the macros fix. Its routed stage gives setup slack back for area to
  hold 47% (setup +0.164 ns at ss, against +0.932 ns in the base), so it has less margin for later
  changes (`runs/reduced_overflow.rst`).
- The spare cells' reach is measured from each register's origin to each spare's origin. How
  many of the block's sample paths have room for a detour of two 500 um legs (0.97 ns at ss) was
  not measured (`runs/spares.rst`).
- The reduced spare-cell revision's setup margin is +0.053 ns at ss, on a path with no spare,
  from the coupling of the tie nets and the nets freed over the spares' pins, and its clock skew
  rose to 0.196 ns, since clock leaf nets with met1 wire over spare inputs were routed again
  (`runs/spares.rst`).
- The metal-only ECO keeps via4 and met5 but changes met4 and via3: two nets that must gain a pin
  have wire on met4, and three attempts to route without changing met4 failed
  (`runs/metal_eco.rst`).
- The clock report leaves out clock pins driven by a tie cell and prints their count under the
  name of spare flip-flops; six of them in every revision are the SRAM macros' `clk1` pins of the
  unused second port, tied low since release 1.0 (`runs/spares.rst`).
