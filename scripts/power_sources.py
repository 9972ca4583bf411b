# Feed points of the power sources: where the SoC's M8 straps cross the block's M7 supply pins.
# The SoC runs each rail's M8 straps every 50 um (VDD at y = 25, 75, 125 um, VSS at 50, 100,
# 150 um), so every M7 strap of a rail gets a point at each of its rail's heights that it spans.
#
# openroad -python -exit scripts/power_sources.py -- FLOORPLAN.odb signoff/myeik_ibc.toml
#   writes the points into the [power] table of the configuration, between its sources lines
# openroad -python -exit scripts/power_sources.py -- FLOORPLAN.odb signoff/myeik_ibc.toml --check
#   fails if the configuration's points are not the ones the floorplan gives

import re
import sys

import odb

HEIGHTS = {"VDD": [25.0, 75.0, 125.0], "VSS": [50.0, 100.0, 150.0]}
LAYER = "M7"


def fail(message):
    print(f"POWER SOURCES FAIL: {message}")
    sys.exit(1)


arguments = [argument for argument in sys.argv[1:] if argument != "--"]
check = "--check" in arguments
arguments = [argument for argument in arguments if argument != "--check"]
if len(arguments) != 2:
    fail("usage: power_sources.py FLOORPLAN.odb CONFIG.toml [--check]")
database_path, config_path = arguments

database = odb.dbDatabase.create()
try:
    odb.read_db(database, database_path)
except Exception as error:  # a missing or unreadable database is a failure, not an empty list
    fail(f"cannot read {database_path}: {error}")
if database.getChip() is None:
    fail(f"no design in {database_path}")
block = database.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()

points = {}
for rail, heights in HEIGHTS.items():
    net = block.findNet(rail)
    if net is None:
        fail(f"no {rail} net")
    straps = []
    for swire in net.getSWires():
        for box in swire.getWires():
            if box.getTechLayer() is None or box.getTechLayer().getName() != LAYER:
                continue
            # Upright straps only: taller than wide
            if box.yMax() - box.yMin() <= box.xMax() - box.xMin():
                continue
            straps.append(((box.xMin() + box.xMax()) / 2 / dbu, box.yMin() / dbu, box.yMax() / dbu))
    if not straps:
        fail(f"no upright {LAYER} straps on {rail}")
    found = []
    for height in heights:
        for x, low, high in sorted(set(straps)):
            if low <= height <= high:
                found.append((round(x, 3), height))
    points[rail] = found


def block_text(rail):
    entries = [f'["{LAYER}", {x:g}, {y:.1f}]' for x, y in points[rail]]
    lines = []
    for start in range(0, len(entries), 6):
        lines.append("  " + ", ".join(entries[start:start + 6]) + ",")
    return f"sources.{rail} = [\n" + "\n".join(lines) + "\n]"


try:
    with open(config_path) as handle:
        text = handle.read()
except OSError as error:
    fail(f"cannot read {config_path}: {error}")
new_text = text
for rail in HEIGHTS:
    pattern = re.compile(rf"sources\.{rail} = \[\n.*?\n\]", re.S)
    if not pattern.search(new_text):
        fail(f"no sources.{rail} list in {config_path}")
    new_text = pattern.sub(lambda match: block_text(rail), new_text, count=1)

counts = ", ".join(f"{len(points[rail])} on {rail}" for rail in HEIGHTS)
if check:
    if new_text != text:
        fail(f"the feed points in {config_path} are not those of {database_path} ({counts})")
    print(f"power sources: {config_path} matches {database_path} ({counts})")
else:
    with open(config_path, "w") as handle:
        handle.write(new_text)
    print(f"power sources: wrote {counts} into {config_path}")
