# Myeik-IBC

Myeik-IBC is the intra block copy predictor of an HEVC 4:4:4 screen-content
decoder. It takes block commands from the entropy decoder, copies reference
samples of the current picture out of its own twelve SRAM banks or, for older
CTUs, from the frame store over AXI4, adds the residual, clips, writes the
result back into its reference window and hands it to the loop filter. The
block is one flat level, `myeik_ibc`, in ASAP7 at a 1.0 GHz core clock, with
12 `fakeram_256x64` banks and 2 `fakeregfile_128x64` return buffers.

![Routed layout of release run F5](runs/f5_routed.png)

The picture is release run F5's routed design without its ECO stage (banks
in orange, cells in blue, M7 wires and supply straps in red). **The block
is not signed off, and release 1.0 has not been made.**

The latest layout judged by the whole `signoff` run is F5's without its ECO
stage (`runs/r15_release_f5.rst`, at `1cd60c6`): **SIGNOFF FAIL myeik_ibc:
24 passed; failed: crossings, record; open: slack, clocks, electrical**.
Crossings failed on an entry of the configuration that matched nothing
(since dropped; `--only crossings` then passes, 7 of 7 items), and record
because `runs/signoff.csv` still holds F3's figures. That run is not a
`make signoff`, because it leaves out the ECO stage.

Release run F6 (`runs/r16_release_f6.rst`) is `make signoff
NUM_CORES=14` in a clean clone of `d2a0146`, pulled to later commits that
change only the ECO stage and the pending list. It reproduced F5's
stages exactly up to detailed routing (the same router counts and
772,337 um of wire), and its ECO sessions, with the new first session that
gives each SRAM clock pin on a slow clock leaf a buffer of its own, left
setup at +1.4 ps at SS, hold at +15 ps at FF and TT, and no slew or clock
slew over its limit (estimates on changed nets). Its first route of every
net ran to no router violation, but the stage failed on 450 nets that the
incremental global route had left without guides in the database; the
route now runs a full global route first (`004390f`), and F6's route was
started again from its repaired database. `signoff/pending` was emptied
for F6's sign-off run, which writes it again from what it finds; F5's
misses stand in the list below and in r15.

## Targets and results

Figures are release run F5's layout without its ECO stage (F5 below), from
the whole `signoff` run and the own checks on its final database, unless
another run is named; F3's are in `runs/r08_grid_routing_clock.rst`. Runs
are listed in [runs/table.rst](runs/table.rst). The design is one flat
level, so the flat timing of the whole block is the level's own.

| target | limit | measured | run | state |
|---|---|---|---|---|
| sustained bank workload | 6.0 cycles per 8x8 block | 5.982 | F5 sign-off (`bench`, `goals`) | met |
| dependent chain | 16 cycles per block | 11.968 | F5 sign-off (`bench`) | met |
| testbench on the RTL | 12 runs pass | 16 of 16 items | F5 sign-off (`bench`) | met |
| testbench on the synthesized and final netlists | 12 runs pass from every start | 24 of 24 items pass, the reset tests among them | F5 sign-off (`gatesim`) | met |
| coverage | 90% lines and branches | 100% of 1,295 lines and 534 branches | F5 sign-off (`coverage`) | met |
| mutants | 85% of all, 70% of control | 29 of 30 (96.7%), 19 of 20 control (95%); survivors 6 and 101 equivalent (r09) | F5 sign-off (`mutants`) | met |
| equivalence, RTL to final netlist | equal | passed | F5 sign-off (`equiv`, `rtl`) | met |
| crossings, structure | listed schemes, no unlisted finding | passed (7 of 7) once the unmatched shift-mode entry was dropped (`--only crossings`) | F5 | met |
| cells | about 68,000 planned (corrected from 50,000), ceiling 100,000 | 81,391 standard cells and 14 macros in the final netlist | F5, `scripts/slvt_share.py` | met |
| outline | 1.6:1 at 54% starting utilization | die 244.442 x 152.675 um, 54.17% | F5, `scripts/utilization.py` | met |
| clk_core insertion, SS | 350 ps | 429.6 ps (F3: 406) | F5, `scripts/clock_tree.tcl` | missed |
| clk_mem, clk_cmd insertion, SS | 420 ps | 360.4 and 356.2 ps | F5, `scripts/clock_tree.tcl` | met |
| skew within a clock | 80 ps | clk_core 132.2 ps at SS and 117.5 at FF, 144.3 in shift mode at SS; clk_mem 63.5, clk_cmd 56.9, clk_ring 36.4 | F5, `scripts/clock_tree.tcl` | clk_core missed |
| divided clocks at crossings | within 80 ps of the core | at most 53.5 ps (clk_core to clk_mem; F3: 88) | F5, `scripts/clock_tree.tcl` | met |
| crossing table | every synchronous pair within 80 ps, no negative slack | all within 80 ps; setup -209.6 ps at SS from clk_core to clk_mem | F5, `doc/crossings.rst` | missed (setup) |
| setup | no negative slack | -209.6 ps at SS on 75 endpoints: one clk_core to clk_mem path behind three hold buffers, the rest at up to -35 ps on the loop-filter port registers (F3: -51) | F5 sign-off (`slack`) | missed |
| hold and removal | no negative slack | -3.9 ps at FF on 5 SRAM write-data inputs in both modes; shift-mode hold at the ring node met (F3: -16) | F5 sign-off (`slack`) | missed |
| port skew | 50 ps at port registers | passed (F3: 61) | F5 sign-off (`clocks`) | met |
| clock slew | 60 ps | 68.4 ps at TT on 10 of 21,094 clock pins (F3: 100 on 115) | F5 sign-off (`clocks`) | missed |
| slew and capacitance | Liberty and SDC limits | data slew over 320 ps on 413 pins at SS, worst a `scan_out` gate's enable (448 ps; F3: 114 pins) | F5 sign-off (`electrical`) | missed |
| global routing | no overflow | 0, 28.4% of capacity | F5 (r13) | met |
| detailed routing | no violation | 0 after seven iterations | F5, and sign-off (`routing`) | met |
| DRC | no class beyond a stock block's | passed (80 of 400 windows, as the check samples) | F5 sign-off (`drc`) | met |
| LVS | clean | passed | F5 sign-off (`lvs`) | met |
| static IR drop | 3% per rail, SoC feed points on M7 | VDD 1.34%, VSS 2.60% | F5 sign-off (`ir`) | met |
| power | estimate at TT with the workload's activity | 95.8 mW (F3: 88.8) | F5 sign-off (`power`) | figure |
| grid, placement, macros, parasitics, corners, size | pass | passed | F5 sign-off | met |
| SLVT share | at most 25% of cells | 7.97% | F5, `scripts/slvt_share.py` on `6_final.v` | met |
| scan chains | 16 balanced chains, shift on the final netlist | 16 chains, 21,094 flops; shift passes at 100 MHz on the final netlist | F5, `scripts/scan_shift.py` | met |
| four-state simulation | no unknown control output after reset | none | F5, `tests/xprop/run.py` | met |
| routing layers | signals on M1 to M7 | MAX_ROUTING_LAYER = M7 | F5 | met |
| constraints | sdc, constrained, exceptions | passed | F5 sign-off | met |

The planned size was corrected to the trial synthesis. The statement of work
estimated about 50,000 cells, and with `OUTSTANDING` at 16, the low end of
its range, synthesis gives about 68,000. The difference is registers that
the plan asks for: the write buffer of two blocks of 3,072 bits, and the
prediction FIFO, the residual skid FIFO and the port registers with another
5,000 bits among them (the run record *First synthesis and the cell count*
has the figures). The design was neither padded nor cut to meet the
estimate, and it stays well under the ceiling of 100,000 cells.

## Flow and sign-off notes

- The flow's sessions load the slow corner alone. With the slow and fast
  corners loaded together, OpenSTA gave the divided clocks the other
  corner's latency up to their gates (on F1's tree, clk_mem reached a
  register at 345.6 ps in the fast corner of a two-corner session and at
  287.2 ps with the fast corner alone), so the flow repaired false hold
  misses. Hold is repaired at the fast corner alone in sessions of their
  own after the tree and after global routing (`flow/scripts/hold_fast.tcl`,
  `runs/r07_corners_and_density.rst`). Sign-off times one corner at a time.
- Detailed routing stops by itself with no violation left, and after its
  iteration 15 at the latest (`DETAILED_ROUTE_END_ITERATION`). F1 and F2
  were capped at three iterations, since the router did not converge there.
- Both scan stitching scripts walk bands of rows in alternate directions.
  Up to F2 their stable sorts made x the first key, so chains ran the
  length of the die in columns: scan links were a fifth of F2's routed
  wire and pulled the placement apart (`runs/r08_grid_routing_clock.rst`).
- The block's M7 supply straps stand in pairs every 2.7 um (10.8 um up to
  F2), for the ground drop in the return buffers' corner (r08).
- After global routing the flow puts an AND gate with `scan_en` on each
  `scan_out` (`flow/scripts/scan_out_gate.tcl`), so that the port stays 0
  outside shift as the interface gives; the own scan shift simulation
  follows a chain through such a gate only where its other input is
  `scan_en` (bad case `tests/cases/scan_gate_wrong_enable.v`).
- Hold is also repaired in shift mode, with the shift SDC alone, after the
  tree and after global routing; the loop-filter port registers are kept
  off clock gates in synthesis; every clock gate clone's test enable gets
  its own tie cell; and each `scan_out` gate now sits ahead of the port's
  output buffer with a local enable. These four came after F2; release
  run F3 carries them.
- `make power-sources` writes the feed points from the floorplan in
  `build/`. Stages are redone by the dates of their inputs, so a build
  folder from before the outline was fixed once gave a stale list (r08):
  write the list from a floorplan built in a clean folder.
- The ECO stage begins with a session at TT that gives each SRAM clock pin
  (25 fF) a buffer of its own where a register clock pin on its leaf net
  is over 55 ps, and its detailed route routes every net again after a
  full global route (`MYEIK_ECO_ROUTE_MODES`): the incremental router
  stopped on DRT-1231 on untouched pins (F5, F5b), and the incremental
  global route left the repair sessions' new nets without guides in the
  database, where the detailed router reads them (F6, r16).
- A sign-off run must not share the machine with detailed routing: together
  they ran out of memory twice (F2's router, and F5b's ECO route at 33.8 GB
  while a sign-off run compiled its benches).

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
ordering rules, the RTL of every unit (frozen), the testbench with its twelve
runs and both throughput figures, coverage (90% of lines and branches) and
mutants in CI, the constraints of both modes, the fixed outline with its
floorplan, pin placement and power grid, the feed points of the power
sources written from the floorplan, scan replacement and 16 balanced chains
(stitched again leaf by leaf after the clock tree), the project's own clock
structure (`flow/scripts/clock_prep.tcl`, `clock_attach.tcl`: enable gates
cloned beside their registers, a trunk from the southwest pin, the divider
gates and the ring's test clock joined at taps balanced to the core's mean
arrival, SRAM clock pins on the register tree), global routing with no
overflow, detailed routing with no violation, GDS from `make signoff` in
clean clones (F1, F2, F3) with the whole `signoff` run in both modes at
every corner and the own checks on the final layout, and the own checks
with their bad cases. In F3's whole run routing, drc and lvs passed for the
first time, with the testbench on the RTL, the synthesized and the final
netlist, coverage, mutants, equivalence, crossings, structure, size,
placement, macros, grid, parasitics, corners, constraints, exceptions,
goals and power.

Since F3, and judged on F5's layout (without its ECO stage): the reset
sequence that closes each port with a register of its own clock before the
logic behind it is reset (one controller for the three domains of
`rst_core_n`, review case 5 and the six cases of a fresh reading,
`doc/design_review.rst`), the loop-filter skid register's enable without
`lf_ready` and the port registers spread beside their pins
(`runs/r12_loop_filter_port.rst`, r13), the clock tree's smaller clone
clusters and buffered branch taps (`runs/r11_clock_tree.rst`), hold repair
in shift mode with `scan_en` free (shift-mode hold at the ring node is now
met, review finding R7), the renamed clock tap nets, and CI through global
placement. On that layout the testbench on the RTL and both netlists,
coverage, mutants, equivalence, routing, lvs, IR, port skew and the divided
clocks' crossings pass (see the table).

Open, each with its figure and cause as found on F5's layout without its
ECO stage (r15; `signoff/pending` is empty until F6's sign-off run writes
it again) or as a miss of an own check:

- The ECO stage has not yet produced a routed layout. On F6 its sessions
  met every timing and slew target on estimates, and its detailed route of
  every net ended with no router violation but 450 nets without wires, for
  want of guides in the database (r16); the rerun with a full global route
  is F6's open step. F5b's incremental route stopped on DRT-1231 in the
  router's third iteration again when run alone, on the same pin.
- Setup misses by 209.6 ps at SS on 75 endpoints: a clk_core to clk_mem
  path that the flow's fast-corner hold sessions loaded with three hold
  buffers, and the loop-filter port registers and one gate's clone enables
  at up to -35 ps. The ECO stage repairs both in its sessions.
- Hold misses by 3.9 ps at FF on 5 SRAM write-data inputs.
- Data slew over its limit on 413 pins at SS, on long high-fanout
  scan-enable nets (the `scan_out` gates' and clock-gate clones' enables);
  the ECO's repair and net split leave none in its own session.
- Clock slew 68.4 ps at TT on 10 clock pins beside the SRAM of bank 5 on
  one leaf net (60); the ECO now buffers SRAM clock pins on such leaves.
- The clock tree misses its clk_core targets: insertion 429.6 ps (350) and
  skew 132.2 ps at SS, 144.3 ps in shift mode (80). Three kinds of attempt
  have not closed them: the stock tree (F1 to F3), the tree structures of
  r11 (clone clusters, clone cells, trunk lengths and cells, branch taps;
  best 375 ps and 70 ps of spread on placement estimates) and the
  extraction fix of r15, which moved only the divided clocks. Wide wires
  for the trunk and the upper H-tree levels are scripted
  (`flow/scripts/trial_clock_wide.tcl`) but not run: they need a routed
  database and a detailed route of their own.
- Prediction blocks smaller than 8 samples in either direction are not
  supported (see the specification).

## Release

Release 1.0 is not made. It needs a `make signoff` from a clean checkout
that reaches GDS with the ECO stage, followed by `signoff run
signoff/myeik_ibc.toml --release` on that layout. The views that `make
views` writes (GDS, LEF abstract, Liberty at SS and FF, netlist, SPEF, SDC of
both modes) have been written and checked on F3's final database only
(`doc/integration.rst`); the crossing table (`doc/crossings.rst`) is F5's.

## Building and testing

The project needs these installed tools: the `signoff` command (the
project's sign-off), OpenROAD-flow-scripts with its ASAP7 platform, Yosys with
`read_slang`, Verilator, Icarus Verilog, OpenROAD, KLayout, Python 3 with
docutils, and `rumur` for the Murphi models. `build/` holds every result.

| command | what it does |
|---|---|
| `bash .ci/run` | the test command: installs packages, then `make ci` |
| `make ci` | the flow through global placement with `signoff --early` and the floorplan check on that database, and beside it the model test, own checks against their bad cases, four-state simulation and `signoff` lock, design, bench, coverage and mutants |
| `make bench` | the testbench through `signoff` |
| `make model` | the Murphi models and their wrong variants (outside CI) |
| `make synth`, `floorplan`, `place`, `cts`, `grt`, `route`, `final` | flow stages, with the own steps after the tree and after global routing (fast-corner hold repair, `scan_out` gates) |
| `make check-own` | the own checks on the final layout: clock insertion, skew and crossings per mode and corner, the crossing table, SLVT share, utilization at the floorplan, four-state simulation and the scan shift simulation |
| `make check-own-catches` | each own check against its bad case |
| `make power-sources` | writes the power sources' feed points from the floorplan into `signoff/myeik_ibc.toml` |
| `make signoff` | every stage to GDS with the ECO stage after detailed routing, the feed point check, the whole `signoff` run (recording `runs/signoff.csv`), the own checks and the views |
| `make views` | the hand-off views of the final database into `build/views`, each read back by `scripts/check_views.py` |

Documents: `doc/spec.rst` (the specification with floorplan and clocking),
`doc/crossings.rst` (the crossing table, generated),
`doc/interface.rst` (ports, command word, beat orders, ring registers,
resets), `doc/integration.rst` (what the SoC must provide) and
`doc/design_review.rst` (review findings and their tests).
