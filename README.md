# Myeik-IBC

Myeik-IBC is the intra block copy predictor of an HEVC 4:4:4 screen-content
decoder. It takes block commands from the entropy decoder, copies reference
samples of the current picture out of its own twelve SRAM banks or, for older
CTUs, from the frame store over AXI4, adds the residual, clips, writes the
result back into its reference window and hands it to the loop filter. The
block is one flat level, `myeik_ibc`, in ASAP7 at a 1.0 GHz core clock, with
12 `fakeram_256x64` banks and 2 `fakeregfile_128x64` return buffers.

![Routed layout of release run F1](runs/f1_routed.png)

The picture is release run F1's routed design (banks in orange, cells in
blue, M7 wires and supply straps in red). **The block is not signed off.**
F1 (`make signoff` in a clean clone) reached GDS with detailed routing
capped at three iterations, which left 16,377 routing violations, and the
whole `signoff` run in both modes ended SIGNOFF FAIL: nine checks failed only
because their rows in `signoff/pending` predated the routed database (they
pass now and the rows are gone), and eleven checks are open with the misses
listed below and in `signoff/pending`. Release run F2, with the flow's fixes
from F1 (runs/r07), is in detailed routing.

## Targets and results

Function figures come from the CI run of `2fb8f32` (the RTL of `fd3f8d7`),
layout figures from release run F1: `make signoff` in a clean clone, started
on `ed7af4d`, continued through global route on `fefbda4` and from there to
GDS, the whole `signoff` run and the own checks on `8250625` (see
`runs/r06_release_run.rst` for which stage ran on which commit). The design
is one flat level, so the flat timing of the whole block is the level's
own. Runs are listed in [runs/table.rst](runs/table.rst).

| target | limit | measured | run | state |
|---|---|---|---|---|
| sustained bank workload | 6.0 cycles per 8x8 block | 5.98 | bench `test=workload`, CI of `2fb8f32`; F1 sign-off | met |
| dependent chain | 16 cycles per block | 11.97 | bench `test=dependent`, CI of `2fb8f32`; F1 sign-off | met |
| testbench on the RTL | 11 runs pass | 11 of 11 | F1 sign-off (`bench`) | met |
| testbench on the final netlist | 11 runs pass | 0 of 11: `scan_out` toggles outside shift | F1 sign-off (`gatesim`) | missed, fixed in the flow for F2 |
| coverage | 90% lines and branches | passed | F1 sign-off (`coverage`) | met |
| mutants | 26 of 30, 14 of 20 control | passed | F1 sign-off (`mutants`) | met |
| equivalence, synthesized to final netlist | equal | passed | F1 sign-off (`equiv`, `rtl`) | met |
| cells | about 50,000 planned, ceiling 100,000 | 67,004 after synthesis, 83,545 in the final netlist | F1 | over plan |
| outline | 1.6:1 at 54% starting utilization | die 244.442 x 152.675 um, 54.00% | F1, `scripts/utilization.py` | met |
| clk_core insertion, SS | 350 ps | 446 ps | F1, `scripts/clock_tree.tcl` on `6_final` | missed |
| clk_mem, clk_cmd insertion, SS | 420 ps | 421 and 387 ps | F1, `scripts/clock_tree.tcl` | clk_mem missed by 1 ps |
| skew within a clock | 80 ps | 140 ps clk_core, 122 clk_mem, 105 clk_cmd at SS; 164 in shift mode | F1, `scripts/clock_tree.tcl` | missed |
| divided clocks at crossings | within 80 ps of the core | up to 106 ps | F1, `scripts/clock_tree.tcl` | missed |
| setup | no negative slack | -262 ps at SS on 897 endpoints (clock gate clone enables) | F1 sign-off (`slack`) | missed |
| hold and removal | no negative slack | shift mode: hold -26 ps, removal -110 ps at the ring synchronizers; functional mode met | F1 sign-off (`slack`) | missed |
| port budgets and port skew | 50 ps skew at port registers | 56 ps on 17 of 857 | F1 sign-off (`clocks`) | missed |
| slew and capacitance | Liberty and SDC limits | data slew up to 556 ps on 1,298 pins at SS | F1 sign-off (`electrical`) | missed |
| global routing | no overflow | 0 | F1 | met |
| detailed routing | no violation | 16,377 after three iterations | F1 sign-off (`routing`) | missed |
| DRC | no class beyond a stock block's | 13 rules, where routing left violations | F1 sign-off (`drc`) | missed |
| LVS | clean | 1,003 shorts (routing); opens, ports, wells pass | F1 sign-off (`lvs`) | missed |
| antennas, grid, placement, macros, parasitics, corners | pass | passed | F1 sign-off | met |
| SLVT share | at most 25% of cells | 7.30% | F1, `scripts/slvt_share.py` on `6_final.v` | met |
| scan chains | 16 balanced chains through every scannable flop, shift on the final netlist | 16 chains of 1,316 to 1,317 flops, 21,062 flops; shift passes at 100 MHz | F1, `scripts/scan_shift.py` on `6_final.v` | met |
| four-state simulation | no unknown control output after reset | none | F1, `tests/xprop/run.py` | met |
| static IR drop | 3% per rail | not computed: the workload fails on the final netlist | F1 sign-off (`ir`) | open |
| routing layers | signals on M1 to M7 | MAX_ROUTING_LAYER = M7; no signal wire above M7 in F1 | F1 | met |
| constraints | sdc, constrained, exceptions | passed | F1 sign-off | met |

## Flow and sign-off notes

- The flow's sessions load the slow corner alone. With the slow and fast
  corners loaded together, OpenSTA gave the divided clocks the other
  corner's latency up to their gates (on F1's tree, clk_mem reached a
  register at 345.6 ps in the fast corner of a two-corner session and at
  287.2 ps with the fast corner alone), so the flow repaired false hold
  misses. Hold is repaired at the fast corner alone in sessions of their
  own after the tree and after global routing (`flow/scripts/hold_fast.tcl`,
  `runs/r07_corners_and_density.rst`). Sign-off times one corner at a time.
- Detailed routing stops after its iterations 0 to 2
  (`DETAILED_ROUTE_END_ITERATION`); what remains stands in `routing`, `drc`
  and `lvs` of `signoff/pending`.
- A sign-off run must not share the machine with detailed routing: together
  they ran out of memory once (F2's router was stopped by the system).

## RTL freeze

The RTL is frozen at `fd3f8d7`. From there on an RTL change needs a reason
from a report, a review or a failing test, written in its commit and in
`runs/`. At freeze the synthesized netlist has 67,018 cells and 19,244 um2
(Yosys); the floorplan reads 10,438 um2 of cells and 8,989 um2 of macros,
54.00% of the core. After release run F2 the loop-filter port registers lost
their clock gate in synthesis (`flow/scripts/synth.tcl`, same RTL): 68,133
cells and 19,369 um2. The outline is fixed from then on: die 244.442 x
152.675 um, core 240.084 x 149.85 um (4,446 sites by 555 rows), written in
`flow/config.mk`.

## What is closed and what is open

Closed: the specification and interface (`doc/`), the Murphi models of the
ordering rules, the RTL of every unit (frozen), the testbench with its eleven
runs and both throughput figures, coverage (90% of lines and branches) and
mutants in CI, the constraints of both modes, the fixed outline with its
floorplan, pin placement and power grid, the feed points of the power
sources written from the floorplan, scan replacement and 16 balanced chains
(stitched again leaf by leaf after the clock tree), the project's own clock
structure (`flow/scripts/clock_prep.tcl`, `clock_attach.tcl`: enable gates
cloned beside their registers, a trunk from the southwest pin, the divider
gates and the ring's test clock joined at taps balanced to the core's mean
arrival, SRAM clock pins on the register tree), global routing with no
overflow, a GDS from `make signoff` in a clean clone (F1) with the whole
`signoff` run in both modes at every corner and the own checks run on its
final layout, and the own checks with their bad cases. In F1's whole run
equivalence, the RTL comparison, placement, macros, grid, antennas,
parasitics, corners, constraints, exceptions, size, coverage, mutants and
the testbench on the RTL passed.

Open, each with its figure and cause in `signoff/pending` (figures of F1):

- Detailed routing was capped at three iterations and left 16,377
  violations (end-of-line keep-outs, shorts and spacing on M2 to M4, where
  F1's placement packed cells to 60-79% of 10 um bins); they are the open
  `routing`, `drc` and `lvs` items. F2 places at a target density of 0.50
  and repairs hold with about a third fewer buffers (r07).
- Setup misses by 262 ps at SS on 897 endpoints, worst from `lf_ready` to
  the enable pins of the skid-register gate's clones
  (`runs/r06_release_run.rst`). The remedy, a registered enable, is an RTL
  change after freeze.
- The clock tree misses the 350 ps insertion cap of clk_core (446 ps) and
  the 80 ps skew (140 ps); the ring's test clock lands about 70 ps late in
  shift mode, where hold at the ring synchronizers misses by 26 ps and
  removal at the ring reset synchronizer by 110 ps, so review finding R7
  stays open (`runs/r05_clock_tree.rst`, r06).
- Every gate-level run failed on F1's final netlist, because the stitched
  chains drive `scan_out` outside shift; F2 gates each `scan_out` with
  `scan_en`. Without a passing workload run there is no power figure and no
  static IR drop, so review finding R8 stays open.
- The clock gate clones shared their gate's tie-low test enable, so each
  tie cell reached about 60 SE pins across the die through a buffered net
  (506 ps of slew). The flow now gives every load its own tie cell after
  cloning (`flow/scripts/post_cts.tcl`); F2's tree was built before that.
- Prediction blocks smaller than 8 samples in either direction are not
  supported (see the specification).
- The cell count is about 67,000 at synthesis against the 50,000 planned,
  mostly registers that the plan requires (the write buffer alone is 6,144
  bits); `OUTSTANDING` is 16, the low end of its range.

## Building and testing

The project needs these installed tools: the `signoff` command (the
project's sign-off), OpenROAD-flow-scripts with its ASAP7 platform, Yosys with
`read_slang`, Verilator, Icarus Verilog, OpenROAD, KLayout, Python 3 with
docutils, and `rumur` for the Murphi models. `build/` holds every result.

| command | what it does |
|---|---|
| `bash .ci/run` | the test command: installs packages, then `make ci` |
| `make ci` | model test, own checks against their bad cases, four-state simulation, `signoff` lock, design, bench, coverage and mutants, the flow through detailed placement, `signoff --early` on that database, and the floorplan check |
| `make bench` | the testbench through `signoff` |
| `make model` | the Murphi models and their wrong variants (outside CI) |
| `make synth`, `floorplan`, `place`, `cts`, `grt`, `route`, `final` | flow stages, with the own steps after the tree and after global routing (fast-corner hold repair, `scan_out` gates) |
| `make check-own` | the own checks on the final layout: clock insertion, skew and crossings per mode and corner, the crossing table, SLVT share, utilization at the floorplan, four-state simulation and the scan shift simulation |
| `make check-own-catches` | each own check against its bad case |
| `make power-sources` | writes the power sources' feed points from the floorplan into `signoff/myeik_ibc.toml` |
| `make signoff` | every stage to GDS, the feed point check, the whole `signoff` run (recording `runs/signoff.csv`) and the own checks |

Documents: `doc/spec.rst` (the specification with floorplan and clocking),
`doc/interface.rst` (ports, command word, beat orders, ring registers,
resets), `doc/integration.rst` (what the SoC must provide) and
`doc/design_review.rst` (review findings and their tests).
