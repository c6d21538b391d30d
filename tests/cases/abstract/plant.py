# Deliberate test bug: writes a copy of the block's abstract with one planted fault
# Run: python3 tests/cases/abstract/plant.py KIND ABSTRACT COPY, with KIND a key of FAULTS
import re
import sys


def obstruction_section(lines):
    start = lines.index("  OBS")
    end = next(index for index in range(start + 1, len(lines)) if lines[index] == "  END")
    return start, end


def size(lines):
    for line in lines:
        found = re.match(r"\s*SIZE (\S+) BY (\S+) ;", line)
        if found:
            return float(found.group(1)), float(found.group(2))
    raise SystemExit("no SIZE in the abstract")


def add_obstruction(lines, layer, box):
    start, end = obstruction_section(lines)
    rect = " ".join(f"{value:.3f}" for value in box)
    return lines[:end] + [f"    LAYER {layer} ;", f"     RECT  {rect} ;"] + lines[end:]


# The abstract writer's own obstructions: the outline on every layer in use
def bloated(lines):
    width, height = size(lines)
    start, end = obstruction_section(lines)
    layers = [re.match(r"\s*LAYER (\S+) ;", line).group(1) for line in lines[start:end] if "LAYER" in line]
    cover = []
    for layer in layers:
        cover += [f"    LAYER {layer} ;", f"     RECT  0 0 {width} {height} ;"]
    return lines[:start + 1] + cover + lines[end:]


# An M3 obstruction a micron inside the keep-out's north-east corner
def keepout(lines):
    width, height = size(lines)
    return add_obstruction(lines, "M3", (width - 2.0, height - 2.0, width - 1.0, height - 1.0))


# An M7 strip down the middle of the block, wide enough to cover a reserved track
def track(lines):
    width, height = size(lines)
    return add_obstruction(lines, "M7", (width / 2 - 0.2, 0.0, width / 2 + 0.2, height))


# The first signal pin moved from its edge layer to M3
def pin_layer(lines):
    for index, line in enumerate(lines):
        if re.match(r"\s*LAYER M[45] ;", line):
            return lines[:index] + [line.replace("LAYER M4", "LAYER M3").replace("LAYER M5", "LAYER M3")] + lines[index + 1:]
    raise SystemExit("no signal pin on M4 or M5")


# VDD's shapes on M8 instead of M9
def supply_layer(lines):
    start = lines.index("  PIN VDD")
    end = lines.index("  END VDD")
    return lines[:start] + [line.replace("LAYER M9", "LAYER M8") for line in lines[start:end]] + lines[end:]


# The file cut off in the middle of its pins
def truncated(lines):
    return lines[:len(lines) // 2]


FAULTS = {
    "bloated": bloated,
    "keepout": keepout,
    "track": track,
    "pin_layer": pin_layer,
    "supply_layer": supply_layer,
    "truncated": truncated,
}

if len(sys.argv) != 4 or sys.argv[1] not in FAULTS:
    raise SystemExit(f"usage: plant.py {'|'.join(FAULTS)} ABSTRACT COPY")
kind, source, target = sys.argv[1:]
with open(source) as stream:
    lines = stream.read().split("\n")
with open(target, "w") as stream:
    stream.write("\n".join(FAULTS[kind](lines)))
