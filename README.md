# Myeik-IBC

Myeik-IBC is the intra block copy predictor of an HEVC 4:4:4 screen-content
decoder. It takes block commands from the entropy decoder, copies reference
samples of the current picture out of its own twelve SRAM banks or, for older
CTUs, from the frame store over AXI4, adds the residual, clips, writes the
result back into its reference window and hands it to the loop filter. The
block is one flat level, `myeik_ibc`, in ASAP7 at a 1.0 GHz core clock, with
12 `fakeram_256x64` banks and 2 `fakeregfile_128x64` return buffers.

![Layout after the clock tree](runs/cts.png)

The picture is F1's design after the clock tree (banks in orange, cells in
blue, M7 supply straps in red, the M5 and M6 grid faint). **The block is not
signed off and has no GDS.** Release run F1 (`make signoff` in a clean clone)
reached global routing with no overflow; detailed routing left 72,903
violations after its first pass of 54 minutes and was stopped in its second,
so no routed database, GDS or whole `signoff` run exists. The misses known so
far are listed below and in `signoff/pending`.

## Targets and results

Function figures come from the CI run of `2fb8f32` (the RTL of `fd3f8d7`),
layout figures from release run F1: `make signoff` in a clean clone, started
on `ed7af4d`, continued on `fefbda4` and stopped in detailed routing (see `runs/r06_release_run.rst` for
which stage ran on which commit). The design is one flat level, so the flat
timing of the whole block is the level's own. Runs are listed in
[runs/table.rst](runs/table.rst).

| target | limit | measured | run | state |
|---|---|---|---|---|
| sustained bank workload | 6.0 cycles per 8x8 block | 5.98 | bench `test=workload`, CI of `2fb8f32` | met |
| dependent chain | 16 cycles per block | 11.97 | bench `test=dependent`, CI of `2fb8f32` | met |
| testbench on the RTL | 11 runs pass | 11 of 11 | `signoff --only bench`, CI of `2fb8f32` | met |
| coverage | 90% lines and branches | passed | `signoff --only coverage`, CI of `2fb8f32` | met |
| mutants | 26 of 30, 14 of 20 control | passed | `signoff --only mutants`, CI of `2fb8f32` | met |
| cells | about 50,000 planned, ceiling 100,000 | 67,018 after synthesis | F1 | over plan |
| outline | 1.6:1 at 54% starting utilization | die 244.442 x 152.675 um, 54.00% | F1 | met |
| clk_core insertion, SS | 350 ps | 400 ps (estimate after global route) | F1 | missed |
| clk_mem, clk_cmd insertion, SS | 420 ps | 399 and 379 ps (estimate) | F1 | met on the estimate |
| skew within a clock | 80 ps | 97 ps clk_core, 120 ps clk_mem, 94 ps clk_cmd, 154 ps in shift mode (estimate) | F1 | missed |
| divided clocks at crossings | within 80 ps of the core | up to 90 ps (estimate) | F1 | missed |
| setup at SS | no negative slack | -139 ps on 164 gate-enable endpoints, after global route | F1 | missed |
| hold | no negative slack | met with a 15 ps margin, after global route | F1 | met before extraction |
| global routing | no overflow | 0 | F1 | met |
| detailed routing | no violation | 72,903 after the first pass; stopped | F1 | missed |
| SLVT share | at most 25% of cells | 6.75% on the global-route netlist | F1 | met before the final netlist |
| static IR drop | 3% per rail | not run (no final netlist) | | open |
| routing layers | signals on M1 to M7 | MAX_ROUTING_LAYER = M7; no routed database | | open |
| DRC, LVS, antennas, whole `signoff` run | clean | not run (no GDS) | | open |
| constraints (`signoff --early`) | sdc, constrained, exceptions, taps | all passed on `5_1_grt.odb` | F1 | met |

The clock figures are `scripts/clock_tree.tcl` on F1's `5_1_grt.odb` with
parasitics estimated from placement, which the script itself never passes;
routed and extracted figures need a routed database.

## RTL freeze

The RTL is frozen at `fd3f8d7`. From there on an RTL change needs a reason
from a report, a review or a failing test, written in its commit and in
`runs/`. At freeze the synthesized netlist has 67,018 cells and 19,244 um2
(Yosys); the floorplan reads 10,438 um2 of cells and 8,989 um2 of macros,
54.00% of the core. The outline is fixed from then on: die 244.442 x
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
overflow, and the project's own checks with their bad cases.

Open, each with its figure and cause in `signoff/pending`:

- Detailed routing does not converge in time: 72,903 violations after the
  first pass (54 minutes on ten threads), mostly end-of-line keep-outs and
  shorts on M2 to M4, where the cells after repair fill 65% of the core.
  So there is no GDS, no whole `signoff` run in either mode, no run of the
  own checks on a final layout and no `runs/signoff.csv`; `make signoff`
  from a clean checkout was run once (F1) and ended there. The next run
  must cut the density the router sees (`runs/r06_release_run.rst`).
- Setup misses by 139 ps on the enable pins of clock gate clones, worst from
  `lf_ready` to the skid-register gate's clones (`runs/r06_release_run.rst`).
  The remedy, a registered enable, is an RTL change after freeze.
- The clock tree misses the 350 ps insertion cap of clk_core by about 50 ps
  and the 80 ps skew by about 20 ps (estimate); the ring's test clock lands
  about 70 ps late in shift mode, so review finding R7 stays open
  (`runs/r05_clock_tree.rst`).
- Static IR drop with the SoC's feed points (review finding R8) has not run.
- The hold repair added several thousand buffers, most on scan paths
  between clock leaves in the functional mode, where the flow leaves
  `scan_en` free; they are a large part of the density above.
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
| `make synth`, `floorplan`, `place`, `cts`, `route`, `final` | flow stages |
| `make check-own` | the own checks on the final layout: clock insertion, skew and crossings per mode and corner, the crossing table, SLVT share, utilization at the floorplan, four-state simulation and the scan shift simulation |
| `make check-own-catches` | each own check against its bad case |
| `make power-sources` | writes the power sources' feed points from the floorplan into `signoff/myeik_ibc.toml` |
| `make signoff` | every stage to GDS, the feed point check, the whole `signoff` run (recording `runs/signoff.csv`) and the own checks |

Documents: `doc/spec.rst` (the specification with floorplan and clocking),
`doc/interface.rst` (ports, command word, beat orders, ring registers,
resets), `doc/integration.rst` (what the SoC must provide) and
`doc/design_review.rst` (review findings and their tests).
