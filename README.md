# Sweep velocity corrector (svc)

The sweep velocity corrector is the block of the swept-laser optical component analyzer that
resamples four detector streams onto a uniform optical-frequency grid. It extracts the phase of a
short and a long reference interferometer with two CORDICs, merges them into one fine axis, finds
each crossing of the next grid point, and interpolates the delayed detector streams there with a
five-tap polyphase filter, giving binary32 points to the trace averager. It is one flat sky130hd
block at 90 MHz with six SRAM macros in an L-shaped outline, programmed over AHB-Lite at 50 MHz.

![routed layout](runs/final.png)

Both revisions are signed off. The base's whole run of `signoff run signoff/svc.toml`, and a
release run with `--release`, ended SIGNOFF PASS, and so did the reduced revision's run of
`signoff run signoff/svc_reduced.toml` (`runs/reduced.rst`).

## Targets and results

Measured by the whole sign-off run of commit 9414e6e (`runs/signoff_base.rst`) unless the row
says otherwise. Figures on paths that touch the SRAMs rest on their typical-only timing view and
are estimates.

| target | specification | measured |
| --- | --- | --- |
| sample clock | 90 MHz, setup at ss_100C_1v60 with 5% OCV and 3% uncertainty | setup slack +0.630 ns (tt +3.134, ff +3.807) |
| fabric clock, scan shift | 50 MHz, 25 MHz | met in both modes; shift setup slack +15.11 ns at ss, shift hold +0.064 ns at ff |
| hold | ss and ff, 50 ps uncertainty | +0.422 ns at ss, +0.096 ns at ff; +0.064 ns over both modes |
| port budgets | ADC 5.0 ns, sweep 4.4 ns, AHB 10 ns in and out, trace 4.4 ns | met; port skew 0.148 ns |
| modes | functional and scan shift, full scan, clock gating | 16 chains, 6,560 scan flip-flops, 26 clock gates; `scan-sim` passes |
| utilization | 44% in the base outline | 44.1% (434,850 um2 of cells over 985,219 um2 free) |
| utilization after the strip | 47% | 47.7% in the reduced revision, 1,835.74 by 1,873 um (`runs/reduced.rst`) |
| routing layers | met1 to met4 for signals | met1 to met4; no signal wire on met5 |
| static IR drop | 3% a rail, 8 mW per 512x32 and 5 mW per 256x32 macro | 0.58% (10.4 mV) at 110.4 mW (estimate) |
| throughput | one point per sample | 1,000 points per 1,000 cycles on the workload run |
| latency | at most 56 cycles beyond `LEAD` | 32 + detector skew, 40 at skew 8 (bench run `+test=skew`) |
| size | about 38,000 cells | 35,399 at synthesis, 41,779 placed with tree, repair and taps |
| DRC, LVS, antennas | clean | clean |

The RTL is frozen at commit b9157ad. The base outline is a square of 1,873 um with a notch of
1,092.96 by 899.24 um at the northwest corner (0.28 S2), which gives a die area of 3,508,129 um2.

## Status

Closed: the base revision and the reduced revision, each signed off with SIGNOFF PASS, and the
project's own checks (scan shift simulation, four-state reset simulation, clock report, floorplan
and scan check) pass on both. In the reduced revision the netlist is the frozen one, every pin
but the east ones stays in place, and the east pins keep their order, as sign-off's frozen check
and the floorplan check hold.

Open: nothing that sign-off or the project's checks report. The known limits below stand.

## Building

You need the installed tools named in `tools/README.rst` (synthesis, place and route, simulator
and equivalence checker), the open tools (OpenROAD, KLayout, Yosys, Verilator), the sky130 PDK
with its SRAM macros in `$PDK_ROOT`, `jq`, and the `signoff` command, which is the project's
sign-off.

| command | what it does |
| --- | --- |
| `make ci` | the test command: sign-off's lock, design, bench and mutants checks; the flow through placement; the floorplan and scan checks; the scan shift and reset simulations; early sign-off on the placed DEF; equivalence of the placed netlist with the RTL |
| `make sim` | the testbench's twelve runs in the simulator |
| `make synth`, `make place`, `make final`, `make gds` | the flow up to each stage, each saving its database under `build/svc/` |
| `make signoff` | every stage to GDS, then `signoff run signoff/svc.toml` and the project's own checks (`scan-sim`, `reset-sim`, `clock-report`); then the reduced revision, its sign-off and the same checks |
| `make handoff` | the hand-off views: GDS, LEF, Liberty for each corner, netlist, SPEF for each corner and the SDC |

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
  (48 s of sample time). `GRID_STEP` = 0 is not allowed; the bench checks only that the block
  follows its grid rules there and does not hang.
- Mutant draws can still leave survivors. Those that no test of the specified behaviour can
  catch are explained in `doc/design_review.rst`, and the draws, with the survivors not yet
  analysed, are in `runs/mutants.rst`. Every draw tried passed the bars.
- The scan shift simulation checks shift connectivity only; no capture patterns were run.
- The Liberty views of the block state 25 C and 1.8 V in their headers at every corner, and they
  leave out path exceptions with `-through` or `-to`.
- The flow inserts no metal fill, and the density rules were not run.
- The SDC sets no clock-path transition limit, so no clock-slew check of the project's own is
  needed; sign-off holds the clock-pin slew at the typical corner to 150 ps (112.5 ps measured).
- The report of the `scan_en` tree in `flow/repair.tcl` stops on a `bufinv` cell, which has no X
  pin; a trial of the reduced revision at a placement density of 0.75 hit it. The committed
  settings never choose that cell there.
- The reduced revision keeps about four times the base's global-route overflow (1,039 gcells over
  the adjusted capacity against 267, none short of tracks), so it has less routing margin for
  later changes.
