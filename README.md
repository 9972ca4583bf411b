# Myeik-IBC

Myeik-IBC is the intra block copy predictor of an HEVC 4:4:4 screen-content
decoder. It takes block commands from the entropy decoder, copies reference
samples of the current picture out of its own twelve SRAM banks or, for older
CTUs, from the frame store over AXI4, adds the residual, clips, writes the
result back into its reference window and hands it to the loop filter. The
block is one flat level, `myeik_ibc`, in ASAP7 at a 1.0 GHz core clock, with
12 `fakeram_256x64` banks and 2 `fakeregfile_128x64` return buffers.

![Routed layout of release run F8](runs/f8_routed.png)

The picture is release run F8's final layout after the trim stage
(`make picture` on its `6_final.odb`; banks in orange, cells in blue, M7
wires and supply straps in red).
**The block is not signed off**: on release run F8's trimmed layout the
project's own clock check (`scripts/clock_tree.tcl`) misses its clk_core
targets, with insertion 404.3 ps at SS (350) and skew 109.1 ps at SS,
90.2 ps at FF and 124.2 ps in shift mode (80), so `make signoff` ends
with exit 1. That miss stands in `signoff/pending` under the key
`clock_tree`. The `signoff` command's own result on the same layout, from
`make signoff` at `1261d95`, is SIGNOFF PASS (28 passed).

Release run F8 (`runs/r21_rtl_defects_f8.rst`) is `make signoff
NUM_CORES=14` of `4cb1440`, the RTL with three defects mended (see *RTL
freeze*), in a clean clone with an empty build folder. It reached GDS with
no router violation, and its first `signoff` run ended SIGNOFF FAIL (25
passed) on three items at SS, each by under 3 ps: setup -0.9 ps on one
loop-filter port register, one data pin at 322.9 ps of slew, and port
skew 52.7 ps on four port registers behind the ECO's clock buffers. The
trim stage (`1261d95`, `flow/scripts/eco_trim.tcl`) swaps threshold
voltages on the routed database for exactly such misses, with no new
wire. `make signoff` in the same clone at `1261d95` ran it on F8's
database (19 cells), then `finish` and the whole `signoff` run:
**SIGNOFF PASS myeik_ibc: 28 passed** (recording `runs/signoff.csv`).
Setup is met by +3.6 ps at SS, hold by +9.2 ps at FF, port skew is
49.3 ps (50), and no pin is over its slew limit. `signoff/pending` holds
the own clock check's miss alone.

Figures in this README are F8's where the table says F8, and release run
F7's (`runs/r18_release_f7.rst`, the RTL before `4cb1440`) where it says
F7. Trials F7a and F7b on F7's build are in r19 and r20.

## Targets and results

Figures are release run F8's (`runs/r21_rtl_defects_f8.rst`): timing,
electrical and clock rows from the whole `signoff` run of its trimmed
layout (SIGNOFF PASS), the other sign-off rows from that run too, and the
own checks on the same trimmed layout unless a row says otherwise. Where a row names F7, the figure is release run F7's
(`runs/r18_release_f7.rst`) and F8's own check passed without the figure
being copied here. Runs are listed in [runs/table.rst](runs/table.rst).
The design is one flat level, so the flat timing of the whole block is the
level's own.

| target | limit | measured | run | state |
|---|---|---|---|---|
| sustained bank workload | 6.0 cycles per 8x8 block | 5.982 | F8 sign-off (`bench`, `goals`) | met |
| dependent chain | 16 cycles per block | 11.968 | F8 sign-off (`bench`) | met |
| testbench on the RTL | 12 runs pass | 16 of 16 items, the tests of the three mended defects among them; 16 of 16 again at `37eb323` with the picture-start tests (r22) | F8 sign-off (`bench`); `signoff --only lock,design,bench,coverage,mutants` at `37eb323` | met |
| testbench on the synthesized and final netlists | 12 runs pass from every start | 24 of 24 items, before the picture-start tests of `37eb323`, which have not run on the netlists | F8 sign-off (`gatesim`) | met at F8 |
| coverage | 90% lines and branches | 99.85% of lines, 99.81% of branches (the tracker's full-queue branch is not reached) | F8 sign-off (`coverage`); the same at `37eb323` | met |
| mutants | 85% of all, 70% of control | 29 of 30 (96.7%), 19 of 20 control (95%); survivors 6 and 101 equivalent (r09) | F8 sign-off (`mutants`); the same at `37eb323` | met |
| equivalence, RTL to final netlist | equal | passed | F8 sign-off (`equiv`, `rtl`) | met |
| crossings, structure | listed schemes, no unlisted finding | passed, 7 of 7 | F8 sign-off (`crossings`) | met |
| cells | about 68,000 planned (corrected from 50,000), ceiling 100,000 | 67,989 synthesized; 82,992 placed cells and 14 macros | F8 sign-off (`size`, `placement`) | met |
| outline | 1.6:1 at 54% starting utilization | die 244.442 x 152.675 um, 54.25% | F8, `scripts/utilization.py` | met |
| clk_core insertion, SS | 350 ps | 404.3 ps (F7: 432.4) | F8, `scripts/clock_tree.tcl` | missed |
| clk_mem, clk_cmd insertion, SS | 420 ps | 340.8 and 344.7 ps | F8, `scripts/clock_tree.tcl` | met |
| skew within a clock | 80 ps | clk_core 109.1 ps at SS and 90.2 at FF, 124.2 in shift mode at SS; clk_mem 53.3, clk_cmd 55.1 (before the trim) | F8, `scripts/clock_tree.tcl` | clk_core missed |
| crossing table | every synchronous pair within 80 ps, no negative slack | passed | F8, `doc/crossings.rst` | met |
| setup | no negative slack | +3.6 ps at SS (`lf_ready` to `lf_data[122]`), +106.9 at TT, +159.9 at FF (before the trim: -0.9 ps; F7: -66.2) | F8 sign-off (`slack`) | met |
| hold and removal | no negative slack | met at every corner in both modes, worst +9.2 ps at FF (F7: -2.4) | F8 sign-off (`slack`) | met |
| port skew | 50 ps at port registers | 49.3 ps at SS (clk_core), 45.3 at TT, 44.1 at FF (before the trim: 52.7 at SS) | F8 sign-off (`clocks`) | met |
| clock slew | 60 ps | 57.6 ps at TT | F8 sign-off (`clocks`) | met |
| slew and capacitance | Liberty and SDC limits | no pin over; worst 315.7 ps at SS (before the trim: one pin at 322.9 ps; F7: 52 pins at FF) | F8 sign-off (`electrical`) | met |
| global routing | no overflow | 0, 28.26% of capacity | F8 (r21) | met |
| detailed routing | no violation | 0 after twelve iterations of the ECO's route | F8, and sign-off (`routing`) | met |
| DRC | no class beyond a stock block's | passed | F8 sign-off (`drc`) | met |
| LVS | clean | passed | F8 sign-off (`lvs`) | met |
| static IR drop | 3% per rail, SoC feed points on M7 | VDD 1.39%, VSS 2.60% | F8 sign-off (`ir`) | met |
| power | estimate at TT with the workload's activity | 96.25 mW | F8 sign-off (`power`) | figure |
| grid, placement, macros, parasitics, corners, size | pass | passed | F8 sign-off | met |
| SLVT share | at most 25% of cells | 8.24% | F8, `scripts/slvt_share.py` | met |
| scan chains | 16 balanced chains, shift on the final netlist | 16 chains, 21,096 flops; shift passes at 100 MHz | F8, `scripts/scan_shift.py` | met |
| four-state simulation | no unknown control output after reset | none | F8, `tests/xprop/run.py` | met |
| supply connectivity in CI | `check_power_grid` on the floorplan, and its bad case | passed, bad case caught | CI of `fb64076` | met |
| routing layers | signals on M1 to M7 | MAX_ROUTING_LAYER = M7 | F8 | met |
| constraints | sdc, constrained, exceptions | passed | F8 sign-off | met |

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
  is over 55 ps. The first slow session then gives port registers whose
  input paths miss setup a later clock (one buffer per leaf net, each
  register at most 40 ps past the mean arrival at which the port budgets
  count; r19), and splits changed nets of 48 loads or
  more whose estimated slew is 140 ps or more (the scan-enable nets that
  read about twice their estimate once routed, r17). Each hold session
  repairs its own corner's slew before hold and splits every net of 24
  loads or more with a load at 80% of the limit (F7's one slew miss, r19;
  48 loads until F7b, r20), and the last slow session splits changed nets
  of 24 loads or more estimated at 140 ps or more before its setup repair
  (F7b's slew miss, r20). Each session times unchanged nets on the routed
  database's extraction and changed nets on their placement estimate,
  each read from a SPEF (r20). The slow sessions repair setup to zero on their estimate
  (`MYEIK_ECO_SETUP_MARGIN`); F7's margin of 30 ps added buffer
  stages on `lf_ready`'s tree which extraction did not bear out (r18).
  After its route the stage swaps threshold voltages on the extracted
  routed database, which needs no routing since ASAP7's RVT, LVT and SLVT
  cells share outline and pins (`flow/scripts/eco_vt.tcl`): cells on
  paths under +5 ps of setup at SS one step faster, cells on paths under
  +2 ps of hold at FF and TT one step slower where 25 ps of setup slack
  is left (r19). Its detailed route routes every net again on kept guides
  (`MYEIK_ECO_ROUTE_MODES = guides all`): the changed nets get new guides
  from the incremental global route, every other net keeps the flow's
  own, and nets that the incremental global route leaves without a guide
  (450 on F6's database) get a box over their pins on M1 to M4. A new
  global route of every net, F6's ECO route and now the fallback,
  lengthened nets that the ECO had not changed (the `lf_ready` nets from
  116 and 133 um to 189 and 207 um), the cause of F6's setup and slew
  misses; the incremental router stopped on DRT-1231 in its third
  iteration on three databases (F5, F5b, F6a; r16, r17). A route attempt
  that ends with at most 20 violations (`MYEIK_ECO_FIX_LIMIT`) is repaired
  in place before the next mode is tried (`flow/scripts/eco_route_fix.tcl`,
  up to eight sessions): the nets that the router's report names get a box
  over their pins on M1 to M7 beside their own guides, they and the signal
  nets of at most 8 pins of every cell within 1.5 um of a violation lose
  their wires, and an
  incremental detailed route, in which every other net keeps its wires,
  routes them again.
- After the ECO a trim stage (`flow/scripts/eco_trim.tcl`, since
  `1261d95`) swaps threshold voltages on the extracted routed database,
  which needs no routing: the ECO's port-register clock buffers go faster
  while their registers sit over 42 ps past the mean arrival
  (`MYEIK_TRIM_SKEW_TARGET`), each slew violator's driver goes one step
  faster, and an endpoint that misses setup gets a slower buffer on its
  own clock path where that gains. The other corners and modes are then
  timed for the log.
- A sign-off run must not share the machine with detailed routing: together
  they ran out of memory twice (F2's router, and F5b's ECO route at 33.8 GB
  while a sign-off run compiled its benches).

## RTL freeze

The RTL is frozen at `fd3f8d7`. From there on an RTL change needs a reason
from a report, a review or a failing test, written in its commit and in
`runs/`. `4cb1440` mends three defects found that way, each with a test
in the testbench that fails without the mend (`runs/r21_rtl_defects_f8.rst`):
rule 4 took CTU rows and columns of 64 and more as negative, the
frame-store visibility tracker stalled every later frame-store unit of a
picture once a CTU had left the port before the next CTU began, and
`STATUS.active` could read 1 after a `COMMIT` before the set was in use.
`37eb323` adds to the testbench, with the RTL unchanged, a rule on the
commands taken behind a picture start and the `picture_wait` test, which a
faulty picture-start acknowledge had passed (`runs/r22_picture_wait.rst`). At freeze the synthesized netlist has 67,018 cells and 19,244 um2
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

Since F3, and judged on F5's layout without its ECO stage and on F6's: the reset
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

F6 added the ECO stage's layout: SRAM clock pins on slow leaves buffered
(clock slew and port skew now pass), and the ECO's route of every net
(no router violation, drc and lvs pass). Release run F7 (r18) routes the
ECO on kept guides and splits wide changed nets: no slew pin over at SS
or TT, clocks, drc and lvs pass.

Closed since F7 (release run F8, r21): every check of the `signoff`
command (SIGNOFF PASS on the trimmed layout), the three RTL defects with
their tests, the supply check in CI, and an ECO route with no repair session (edge boxes for changed nets
beside macros, `d0be65f`). After F8 (r22, `37eb323`): the
intake's wait after a picture start is held at the ports by the command
monitor and by `picture_wait`, which fails on a picture-start acknowledge
that toggles on the wrong cycles.

Open, as misses of the own checks or as weaknesses:

- The clock tree misses its clk_core targets: insertion 404.3 ps (350)
  and skew 109.1 ps at SS, 90.2 ps at FF, 124.2 ps in shift mode (80) in
  F8, so `make signoff` ends with exit 1 for the own clock check and the
  block is not signed off (the `clock_tree` row of `signoff/pending`).
  Three kinds of attempt have not closed them (r05, r11, r15); wide wires for the
  trunk (`flow/scripts/trial_clock_wide.tcl`) are scripted but not run.
- The testbench no longer reaches the visibility tracker's full-queue
  branch (`ibc_block_seq.sv`, the overwrite of the newest entry), since
  entries now start as soon as their CTU has left; no test drives it.
- The ECO's incremental detailed route stopped on DRT-1231 on untouched
  pins on F5, F5b and F6a and in F7b's repair sessions (r16, r17, r20);
  its cause is not known. The stage routes every net on kept guides
  instead and keeps the in-place repair (`eco_route_fix.tcl`, last used
  on trial F7b at `30825e4`) for a route that ends with a few violations;
  F8 did not need it.
- The gate-level runs (`gatesim`) have not run with the picture-start
  tests of `37eb323`; they need the final netlist of a release run, and
  F8's 24 of 24 items predate the tests (r22).
- Prediction blocks smaller than 8 samples in either direction are not
  supported (see the specification).

## Release

Release 1.0 is commit `35eb854` (tag `v1.0`), with the layout of release
run F7 (`runs/r18_release_f7.rst`), `make signoff NUM_CORES=14` in a clean
clone of that commit. It is **not signed off**: `make signoff` ended with
SIGNOFF OPEN (26 passed; open: slack, electrical) and exit 1 for the own
clock check. The misses that stand, with their figures:

- setup -66.2 ps at SS on 60 loop-filter port registers behind `lf_ready`;
- hold -2.4 ps at FF on two SRAM write-data inputs, both modes;
- data slew over 320 ps on 52 pins of one net at FF (worst 332 ps);
- clk_core insertion 432.4 ps (350) and skew 134.3 ps at SS, 119.7 at FF,
  146.8 in shift mode (80), from the own clock check.

`signoff run signoff/myeik_ibc.toml --release -j 6` on F7's layout, in a
second clean clone of `858b4b0` (F7's figures in `runs/signoff.csv` and
its rows in `signoff/pending`): **SIGNOFF FAIL myeik_ibc (not signed off):
27 passed; failed: slack, electrical**, the same items as in F7's own run,
with record passing against F7's figures (r18).

`make views` in F7's run wrote and read back every hand-off view (GDS, LEF
abstract, Liberty at SS and FF each in a session of its own, netlist, SPEF
at each corner, SDC of both modes; `VIEWS PASS`), described in
`doc/integration.rst`, whose figures are still F7's; the crossing table
(`doc/crossings.rst`) is F8's trimmed layout's.
`doc/` holds the plan and specification with its floorplan and clocking
(`doc/spec.rst`), the interface (`doc/interface.rst`), the integration
notes (`doc/integration.rst`) and the review table
(`doc/design_review.rst`).

## Building and testing

The project needs these installed tools: the `signoff` command (the
project's sign-off), OpenROAD-flow-scripts with its ASAP7 platform, Yosys with
`read_slang`, Verilator, Icarus Verilog, OpenROAD, KLayout, Python 3 with
docutils, and `rumur` for the Murphi models. `build/` holds every result.

| command | what it does |
|---|---|
| `bash .ci/run` | the test command: installs packages, then `make ci` |
| `make ci` | the flow through global placement with `signoff --early` and the floorplan check on that database, the supply check of the floorplan (`check_power_grid` on VDD and VSS) and its bad case, and beside them the model test, own checks against their bad cases, four-state simulation and `signoff` lock, design, bench, coverage and mutants |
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
