# Timing models of the hand-off views against the block's own port timing, by interface and corner
# Run: python3 scripts/liberty_compare.py FLOW_BUILD [CORNER ...]
import fnmatch
import re
import sys
from pathlib import Path

TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[^\s(){}:;,"]+|[(){}:;,]')


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.groups = []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S).replace("\\\n", " ")
    return [token.strip('"') if token.startswith('"') else token for token in TOKEN.findall(text)]


def parse(items):
    # Statements are 'name : value', 'name (args)' and 'name (args) { ... }'. The model
    # writer leaves the semicolon off some simple attributes.
    root = Group("root", [])
    stack = [root]
    index = 0
    while index < len(items):
        item = items[index]
        if item == "}":
            stack.pop()
            index += 1
        elif item == ";":
            index += 1
        elif index + 1 < len(items) and items[index + 1] == ":":
            stack[-1].attributes[item] = items[index + 2]
            index += 3
        elif index + 1 < len(items) and items[index + 1] == "(":
            close = items.index(")", index)
            args = [arg for arg in items[index + 2:close] if arg != ","]
            if close + 1 < len(items) and items[close + 1] == "{":
                group = Group(item, args)
                stack[-1].groups.append(group)
                stack.append(group)
                index = close + 2
            else:
                stack[-1].attributes[item] = args
                index = close + 1
        else:
            raise ValueError(f"unexpected token {item!r} at token {index}")
    if len(stack) != 1:
        raise ValueError("unbalanced braces")
    return root


def numbers(group, name):
    return [float(value) for arg in group.attributes[name] for value in arg.split(",") if value.strip()]


def pins(cell):
    found = {}
    for pin in cell.find("pin"):
        found[pin.args[0]] = pin
    for bus in cell.find("bus"):
        for pin in bus.find("pin"):
            found[pin.args[0]] = pin
    return found


def at_load(table, load):
    values = numbers(table, "values")
    if "index_1" not in table.attributes:
        return values[0]
    index = numbers(table, "index_1")
    for low in range(len(index) - 1):
        if load <= index[low + 1] or low == len(index) - 2:
            share = (load - index[low]) / (index[low + 1] - index[low])
            return values[low] + share * (values[low + 1] - values[low])
    return values[0]


def model_figures(path, interfaces, load):
    library = parse(tokens(path.read_text())).find("library")
    if not library:
        raise ValueError(f"{path} has no library group")
    cells = [cell for cell in library[0].find("cell") if cell.args[0] == "daphnis_cu"]
    if not cells:
        raise ValueError(f"{path} has no cell daphnis_cu")
    figures = {}
    for name, pin in pins(cells[0]).items():
        interface = next((key for key, pattern in interfaces.items() if fnmatch.fnmatchcase(name, pattern)), None)
        if interface is None:
            continue
        direction = pin.attributes.get("direction")
        values = figures.setdefault(interface, {})
        if direction == "input":
            values.setdefault("capacitance", []).append(float(pin.attributes["capacitance"]))
        for timing in pin.find("timing"):
            kind = timing.attributes.get("timing_type")
            if kind in ("setup_rising", "hold_rising"):
                figure = "setup" if kind == "setup_rising" else "hold"
                for table in timing.groups:
                    if table.kind in ("rise_constraint", "fall_constraint"):
                        values.setdefault(figure, []).append(numbers(table, "values")[0])
            elif kind == "rising_edge" and direction == "output":
                for table in timing.groups:
                    if table.kind in ("cell_rise", "cell_fall"):
                        delay = at_load(table, load)
                        values.setdefault("clock_to_output_max", []).append(delay)
                        values.setdefault("clock_to_output_min", []).append(delay)
    return figures


def block_figures(path):
    interfaces = {}
    figures = {}
    load = None
    for line in path.read_text().splitlines():
        fields = line.split()
        if not fields or fields[0].startswith("#"):
            continue
        if fields[0] == "interface":
            interfaces[fields[1]] = fields[2]
        elif fields[0] == "load":
            load = float(fields[1])
        else:
            figures[(fields[0], fields[1], fields[2])] = float(fields[3])
    if not interfaces or load is None:
        raise ValueError(f"{path} names no interfaces or no output load")
    return interfaces, load, figures


# The worst bit of each figure: the largest setup and hold margin, clock-to-output time
# and capacitance, and the smallest minimum clock-to-output time.
WORST = {"setup": max, "hold": max, "clock_to_output_max": max, "clock_to_output_min": min, "capacitance": max}
ROWS = [("setup", "setup (ps)"), ("hold", "hold (ps)"), ("clock_to_output_max", "clock to output, late (ps)"),
        ("clock_to_output_min", "clock to output, early (ps)"), ("capacitance", "input capacitance (fF)")]


def main():
    if len(sys.argv) < 2:
        raise SystemExit("usage: liberty_compare.py FLOW_BUILD [CORNER ...]")
    build = Path(sys.argv[1])
    corners = sys.argv[2:] or ["SS", "TT", "FF"]
    # Each corner's model and the port timing report that flow/views.tcl wrote in the same
    # session. A figure that either lacks fails the comparison.
    missing = []
    print(f"{'corner':6} {'interface':9} {'figure':28} {'model':>9} {'nominal':>9} {'with OCV':>9} {'model-OCV':>9}")
    for corner in corners:
        try:
            interfaces, load, block = block_figures(build / "reports" / f"views_ports.{corner}.txt")
            model = model_figures(build / "views" / f"daphnis_cu.{corner}.lib", interfaces, load)
        except (OSError, ValueError, KeyError, IndexError) as error:
            print(f"{corner:6} cannot be read: {error}")
            missing.append(f"{corner} views")
            continue
        for interface in interfaces:
            for figure, label in ROWS:
                values = model.get(interface, {}).get(figure)
                if figure == "capacitance":
                    nominal = ocv = block.get((figure, interface, "block"))
                else:
                    nominal = block.get((figure, interface, "nominal"))
                    ocv = block.get((figure, interface, "ocv"))
                if not values and nominal is None and ocv is None:
                    continue
                if not values or nominal is None or ocv is None:
                    print(f"{corner:6} {interface:9} {label:28} figure missing in the "
                          + ("model" if not values else "block's port timing"))
                    missing.append(f"{corner} {interface} {figure}")
                    continue
                worst = WORST[figure](values)
                print(f"{corner:6} {interface:9} {label:28} {worst:9.2f} {nominal:9.2f} {ocv:9.2f} {worst - ocv:9.2f}")
    if missing:
        print(f"LIBERTY COMPARE FAIL: {len(missing)} figures not read, such as {', '.join(missing[:3])}")
        sys.exit(1)
    print("The model holds one clock-to-output time for each output, the late one, so its early row")
    print("shows the smallest of those late times.")
    print("LIBERTY COMPARE DONE")


main()
