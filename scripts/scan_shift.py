#!/usr/bin/env python3
"""Scan shift through every chain of a gate-level netlist, in Icarus with the kit's cell models.

python3 scripts/scan_shift.py NETLIST.v [--work DIR] [--chains 16]
"""

import argparse
import random
import re
import subprocess
import sys
from collections import defaultdict
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT / "scripts"))
import kit_models  # noqa: E402
import netlist  # noqa: E402

RETURN_BUFFER = ROOT / "model/fakeregfile_128x64.sv"
MACROS = {"fakeram_256x64", "fakeregfile_128x64"}
PERIOD_NS = 10.0
EXTRA_BITS = 64

# Tester settings while the chains shift
HELD = {"test_mode": 1, "scan_en": 1, "rst_core_n": 0, "rst_ring_n": 0, "clk_ring": 0, "div_align": 0}


def fail(message):
    print(f"SCAN FAIL: {message}")
    sys.exit(1)


parser = argparse.ArgumentParser()
parser.add_argument("netlist")
parser.add_argument("--work", default=str(ROOT / "build/scan_shift"))
parser.add_argument("--chains", type=int, default=16)
parser.add_argument("--minutes", type=float, default=30)
arguments = parser.parse_args()
work = Path(arguments.work)
work.mkdir(parents=True, exist_ok=True)

# Netlist and cell pins
try:
    modules = netlist.parse(arguments.netlist)
    design = netlist.top(modules)
except netlist.NetlistError as error:
    fail(str(error))
if set(modules) != {design.name}:
    fail("the netlist is not flat")
masters = {master for master, _, _ in design.instances}
try:
    cells, _ = kit_models.kit_cells()
except kit_models.ModelError as error:
    fail(str(error))


def outputs_of(master):
    """Output pin names of a kit cell, from its model."""
    match = kit_models.CELL_NAME.fullmatch(master)
    if not match or match.group(1) not in cells:
        return None
    declared = re.findall(r"^\s*output\s+([^;]+);", cells[match.group(1)], re.M)
    return {name.strip() for line in declared for name in line.split(",")}


pin_outputs = {master: outputs_of(master) for master in masters if master not in MACROS}
unknown = sorted(master for master, pins in pin_outputs.items() if pins is None)
empty = {master for master in unknown
         if all(not pins for cell, _, pins in design.instances if cell == master)}
if set(unknown) - empty:
    fail("no kit model for " + ", ".join(sorted(set(unknown) - empty)[:10]))

# Nets joined by assignments
alias = {}


def find(net):
    while alias.get(net, net) != net:
        net = alias[net]
    return net


for left, right in design.assigns:
    for target, source in zip(netlist.bits(left), netlist.bits(right)):
        alias[find(target)] = find(source)

loads = defaultdict(list)
for master, name, pins in design.instances:
    outputs = pin_outputs.get(master) or set()
    for pin, expression in pins.items():
        if master in MACROS or pin in outputs:
            continue
        for net in netlist.bits(expression):
            loads[find(net)].append((master, name, pin))
instance_pins = {name: (master, pins) for master, name, pins in design.instances}

port_bits = defaultdict(list)
for port, (direction, msb, lsb) in design.ports.items():
    if direction != "output":
        continue
    for bit in [port] if msb is None else [f"{port}[{index}]" for index in range(min(msb, lsb), max(msb, lsb) + 1)]:
        port_bits[find(bit)].append(bit)

# Chains from scan_in to scan_out, through buffers and inverters, and through an AND gate whose
# other input is scan_en itself (the flow's scan_out gates, which pass the chain in shift)
FOLLOW = re.compile(r"^(BUF|HB|INV|CKINV)\w*_ASAP7_75t_\w+$")
AND2 = re.compile(r"^AND2x\d+_ASAP7_75t_\w+$")
NONINVERTING = re.compile(r"^(BUF|HB)\w*_ASAP7_75t_\w+$")

enable_nets, todo = set(), [find("scan_en")]
while todo:
    net = todo.pop()
    if net in enable_nets:
        continue
    enable_nets.add(net)
    for master, name, pin in loads[net]:
        if NONINVERTING.match(master):
            output = next(iter(pin_outputs[master]))
            nets = netlist.bits(instance_pins[name][1].get(output, ""))
            if nets and nets[0]:
                todo.append(find(nets[0]))


def reach(net):
    """Scan inputs and output ports reached from a net, each with the inversions on the way."""
    found, ports, todo, seen = [], [], [(find(net), 0)], set()
    while todo:
        net, inverted = todo.pop()
        if net in seen:
            continue
        seen.add(net)
        ports += [(bit, inverted) for bit in port_bits[net]]
        for master, name, pin in loads[net]:
            if pin == "SI" and master.startswith("SDF"):
                found.append((name, inverted))
            elif FOLLOW.match(master):
                output = next(iter(pin_outputs[master]))
                nets = netlist.bits(instance_pins[name][1].get(output, ""))
                if nets and nets[0]:
                    todo.append((find(nets[0]), inverted ^ master.startswith(("INV", "CKINV"))))
            elif AND2.match(master) and pin in ("A", "B"):
                other = netlist.bits(instance_pins[name][1].get("B" if pin == "A" else "A", ""))
                output = netlist.bits(instance_pins[name][1].get("Y", ""))
                if other and other[0] and find(other[0]) in enable_nets and output and output[0]:
                    todo.append((find(output[0]), inverted))
    return found, ports


scan_flops = {name for master, name, _ in design.instances if master.startswith("SDF")}
chains = []
visited = set()
problems = []
for chain in range(arguments.chains):
    net = f"scan_in[{chain}]"
    flops, inversions = [], 0
    while True:
        found, ports = reach(net)
        if len(found) > 1:
            problems.append(f"chain {chain} forks after {len(flops)} flops into {', '.join(name for name, _ in found[:3])}")
            break
        if not found:
            out = [inverted for port, inverted in ports if port == f"scan_out[{chain}]"]
            if not out:
                problems.append(f"chain {chain} stops after {len(flops)} flops without reaching scan_out[{chain}]")
            elif not flops:
                problems.append(f"chain {chain} has no flop")
            else:
                inversions += out[0]
            break
        name, inverted = found[0]
        if name in visited:
            problems.append(f"chain {chain} reaches {name} a second time")
            break
        visited.add(name)
        flops.append(name)
        inversions += inverted + 1
        master, pins = instance_pins[name]
        net = netlist.bits(pins.get("QN", ""))[0] if pins.get("QN") else ""
    chains.append((flops, inversions))
if problems:
    print("\n".join(f"  {problem}" for problem in problems))
    fail(f"{len(problems)} of {arguments.chains} chains broken in the netlist")
if visited != scan_flops:
    fail(f"{len(scan_flops - visited)} scan flops are on no chain")
for chain, (flops, inversions) in enumerate(chains):
    print(f"chain {chain:2}: {len(flops)} flops, {inversions} inversions")

# Models
try:
    kit_models.write_cell_models({master for master in pin_outputs if master not in empty}, work / "cells.v",
                                 output_delay_ns=0.02)
    kit_models.write_sram_model("fakeram_256x64", work / "fakeram_256x64.v")
except kit_models.ModelError as error:
    fail(str(error))
stubs = "".join(f"module {master}();\nendmodule\n" for master in sorted(empty))
(work / "physical.v").write_text(stubs)

# Bench
# Each chain gets random bits, one per clk_core edge. The bit driven before edge j is at scan_out
# after edge j + length - 1, inverted once per inversion on the chain, and every bit that has
# passed the whole chain by the last edge is checked.
generator = random.Random(7)
longest = max(len(flops) for flops, _ in chains) + EXTRA_BITS
patterns = []
for _ in chains:
    patterns.append([generator.randint(0, 1) for _ in range(longest)])
(work / "patterns.mem").write_text("\n".join("".join(str(pattern[edge]) for pattern in reversed(patterns))
                                             for edge in range(longest)) + "\n")

declarations, connections, drives = [], [], []
for port, (direction, msb, lsb) in design.ports.items():
    width = f"[{msb}:{lsb}] " if msb is not None else ""
    kind = "logic" if direction == "input" else "wire"
    declarations.append(f"  {kind} {width}{port};")
    connections.append(f"    .{port}({port})")
    if direction == "input" and port not in ("clk_core", "scan_in"):
        drives.append(f"    {port} = '{HELD.get(port, 0)};")
for port in ("clk_core", "scan_in", "scan_out", "test_mode", "scan_en"):
    if port not in design.ports:
        fail(f"the netlist has no port {port}")
lengths = "\n".join(f"    length[{chain}] = {len(flops)};" for chain, (flops, _) in enumerate(chains))
parities = "".join(str(inversions % 2) for _, inversions in reversed(chains))
bench = f"""`timescale 1ns/1ps
module scan_shift_tb;
{chr(10).join(declarations)}

  {design.name} dut (
{("," + chr(10)).join(connections)}
  );

  localparam int CHAINS = {arguments.chains};
  localparam int EDGES = {longest};
  int length [CHAINS];
  localparam logic [CHAINS-1:0] INVERTED = {arguments.chains}'b{parities};
  logic [CHAINS-1:0] pattern [EDGES];
  int checked [CHAINS];
  int wrong [CHAINS];
  int unknown [CHAINS];

  initial begin
    $readmemb("{work / 'patterns.mem'}", pattern);
{lengths}
    clk_core = 1'b0;
    scan_in = '0;
{chr(10).join(drives)}
    for (int chain = 0; chain < CHAINS; chain++) begin
      checked[chain] = 0;
      wrong[chain] = 0;
      unknown[chain] = 0;
    end
    #({PERIOD_NS / 2});
    for (int edge_index = 1; edge_index <= EDGES; edge_index++) begin
      scan_in = pattern[edge_index - 1];
      #({PERIOD_NS / 2}) clk_core = 1'b1;
      #({PERIOD_NS / 2}) clk_core = 1'b0;
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (edge_index >= length[chain]) begin
          checked[chain]++;
          if (scan_out[chain] !== 1'b0 && scan_out[chain] !== 1'b1) begin
            unknown[chain]++;
          end else if (scan_out[chain] !== (pattern[edge_index - length[chain]][chain] ^ INVERTED[chain])) begin
            wrong[chain]++;
          end
        end
      end
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("SCAN chain %0d length %0d checked %0d wrong %0d unknown %0d",
               chain, length[chain], checked[chain], wrong[chain], unknown[chain]);
    end
    $finish;
  end
endmodule
"""
(work / "scan_shift_tb.sv").write_text(bench)

# Compile and run
program = work / "scan_shift.vvp"
program.unlink(missing_ok=True)
sources = [work / "scan_shift_tb.sv", Path(arguments.netlist), work / "cells.v", work / "physical.v",
           work / "fakeram_256x64.v", RETURN_BUFFER]
try:
    compiled = subprocess.run(["iverilog", "-g2012", "-s", "scan_shift_tb", "-o", str(program), *map(str, sources)],
                              capture_output=True, text=True, timeout=1800)
except (OSError, subprocess.TimeoutExpired) as error:
    fail(f"iverilog did not run: {error}")
(work / "compile.log").write_text(compiled.stdout + compiled.stderr)
if compiled.returncode != 0 or not program.exists():
    fail(f"compile error, see {work / 'compile.log'}")
try:
    run = subprocess.run(["vvp", "-n", str(program)], capture_output=True, text=True, timeout=arguments.minutes * 60)
except (OSError, subprocess.TimeoutExpired) as error:
    fail(f"vvp did not finish: {error}")
(work / "run.log").write_text(run.stdout + run.stderr)

# Verdict
results = {}
for line in run.stdout.splitlines():
    match = re.fullmatch(r"SCAN chain (\d+) length (\d+) checked (\d+) wrong (\d+) unknown (\d+)", line.strip())
    if match:
        chain, length, checked, wrong, unknown_bits = map(int, match.groups())
        results[chain] = (length, checked, wrong, unknown_bits)
misses = []
for chain, (flops, inversions) in enumerate(chains):
    if chain not in results:
        misses.append(f"chain {chain}: no result, see {work / 'run.log'}")
        continue
    length, checked, wrong, unknown_bits = results[chain]
    print(f"chain {chain:2}: {checked} bits checked at scan_out, {wrong} wrong, {unknown_bits} unknown")
    if length != len(flops) or checked != longest - len(flops) + 1 or wrong or unknown_bits:
        misses.append(f"chain {chain}: {wrong} wrong and {unknown_bits} unknown of {checked} bits")
if misses:
    print("\n".join(f"  {miss}" for miss in misses))
    fail(f"{len(misses)} of {arguments.chains} chains do not shift")
print(f"SCAN PASS: {arguments.chains} chains, {len(visited)} flops, {longest} edges at {1000 / PERIOD_NS:.0f} MHz")
