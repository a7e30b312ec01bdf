# Sweep velocity corrector (svc)

The sweep velocity corrector is the block of the swept-laser optical component analyzer that
resamples four detector streams onto a uniform optical-frequency grid. It extracts the phase of a
short and a long reference interferometer with two CORDICs, merges them into one fine axis, finds
each crossing of the next grid point, and interpolates the delayed detector streams there with a
five-tap polyphase filter, giving binary32 points to the trace averager. It is one flat sky130hd
block at 90 MHz with six SRAM macros in an L-shaped outline, programmed over AHB-Lite at 50 MHz.

![routed layout of the base revision](runs/final.png)

This is release 1.0 of the block. Both revisions, the base and the reduced revision with the
trace averager's east strip, are signed off: a `make signoff` from a clean checkout of commit
4ec321c, the release commit, rebuilt both from the RTL to GDS and ended with SIGNOFF PASS for
each, with every project check passing, and the `--release` run of each passed too
(`runs/release.rst`). The commit after it adds the release record and names the commit here.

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

The RTL is frozen at commit b9157ad. In the reduced revision the netlist is the frozen one, every
pin but the east ones stays in place, and the east pins keep their order, as sign-off's frozen
check and the floorplan check hold.

## Status

Closed:

- The L is the block's outline in the DEF, the GDS boundary and the abstract, with nothing of the
  block in the notch (`runs/l_outline.rst`). `make notch-check` holds this on both revisions and
  was seen to fail on the router's square abstract and on a macro moved into the notch.
- Both revisions meet every target, including the die-area goal and the reduced revision's own
  goals (its die area and 47% of the free area).
- Hand-off of both revisions (`make handoff`): Liberty views with their own corner's operating
  conditions, checked against the routed block; standalone SDC for each mode and corner, read by
  the timer without any helper file; GDS, LEF, netlist, SPEF and feed points
  (`doc/integration.rst`).
- The mutants that survived earlier draws are caught by new tests or explained in
  `doc/design_review.rst`. `GRID_STEP` = 0, a `RATIO` outside 16 to 64, writes to `POINTS` and a
  `sweep_start` inside a `CTRL` write are specified and tested (`runs/mutants.rst`).
- The scan_en report of `flow/repair.tcl` finds buffers and inverters by their function
  (`runs/clock_skew.rst`).

Open, each with its reason in the known limits below: the clock skew stays above the tree
builder's 0.10 ns setting, the reduced revision keeps more global-route overflow than the base
and a thinner setup margin, two mutant draws have survivors not yet analysed, and the router
reports two markers on the notch pins that sign-off does not.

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
| `make signoff` | every stage to GDS, then `signoff run signoff/svc.toml` and the project's own checks (the floorplan check on the final DEF, `scan-sim`, `reset-sim`, `clock-report`, `notch-check` on the final DEF and the abstract); then the reduced revision, its sign-off, the floorplan check on its placed and final DEF and the same checks |
| `make handoff` | the hand-off of both revisions into `build/handoff/svc/` and `build/handoff/svc_reduced/`: GDS, LEF, Liberty and SPEF for each corner, netlist, standalone SDC for each mode and corner, feed points; it first checks each view against the routed block and each SDC in a bare timer session (`doc/integration.rst`) |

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
  `STATUS` clear inside a sweep. The wrap of `POINTS` is not reached, since it takes 2^32 points
  (48 s of sample time). `GRID_STEP` = 0 is not allowed, because the frozen RTL then lets points
  leave as valid with grid numbers that do not number the grid; no register guards the value,
  and the bench checks only that the block follows its grid rules there and does not hang.
- Mutant draws can still leave survivors. Those that no test of the specified behaviour can
  catch are explained in `doc/design_review.rst`, and the draws, with the survivors of seeds 4
  and 5 not yet analysed, are in `runs/mutants.rst`. Every draw tried passed the bars.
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
  (reduced). The rest comes from the crowded east half of the core (`runs/clock_skew.rst`).
- The reduced revision still ends global routing with more overflow than the base (773 against
  553 gcells over the adjusted capacity, none short of tracks), most in the passage above
  `u_delay3`, whose height the macros fix. Its routed stage gives setup slack back for area to
  hold 47% (setup +0.164 ns at ss, against +0.932 ns in the base), so it has less margin for later
  changes (`runs/reduced_overflow.rst`).
