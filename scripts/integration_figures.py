#!/usr/bin/env python3
import argparse
import fnmatch
import re
import sys
from collections import defaultdict
from pathlib import Path

REPO = Path(__file__).resolve().parent.parent
CLOCK_OF = {"core_clock": "clk", "apb_clock": "pclk"}
MODES = ["func", "mbist", "shift"]


def read_def(path):
    text = Path(path).read_text()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    area = re.search(r"^DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text, re.M)
    if not units or not area:
        sys.exit(f"integration_figures: no units or die area in {path}")
    units = int(units.group(1))
    die = [int(value) / units for value in area.groups()]
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S)
    if not section:
        sys.exit(f"integration_figures: no PINS section in {path}")
    pins = []
    for entry in section.group(1).split("\n    - ")[1:]:
        name = entry.split()[0]
        direction = re.search(r"\+ DIRECTION (\w+)", entry).group(1)
        use = re.search(r"\+ USE (\w+)", entry).group(1)
        ports = re.findall(r"\+ LAYER (\w+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)\s*"
                           r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", entry)
        if not ports:
            sys.exit(f"integration_figures: pin {name} has no placed shape")
        for layer, x0, y0, x1, y1, x, y, _ in ports:
            box = [(int(x) + int(x0)) / units, (int(y) + int(y0)) / units,
                   (int(x) + int(x1)) / units, (int(y) + int(y1)) / units]
            pins.append({"name": name, "direction": direction, "use": use, "layer": layer, "box": box})
    return die, pins


def edge_of(box, die):
    width, height = die[2], die[3]
    distances = {"west": box[0], "east": width - box[2], "south": box[1], "north": height - box[3]}
    return min(distances, key=distances.get)


# port budgets as the mode's constraint files set them: the external delay of each port and its clock

def port_matches(pattern, name):
    bus = re.fullmatch(r"(\w+)\[(\d+):(\d+)\]", pattern)
    if bus:
        index = re.fullmatch(re.escape(bus.group(1)) + r"\[(\d+)\]", name)
        low, high = sorted((int(bus.group(2)), int(bus.group(3))))
        return bool(index) and low <= int(index.group(1)) <= high
    return fnmatch.fnmatchcase(name, pattern.replace("[", "[[]"))


def sdc_patterns(text):
    inner = re.fullmatch(r"\[get_ports (?:\{([^}]*)\}|(\S+))\]", text.strip())
    if not inner:
        return None
    return (inner.group(1) or inner.group(2)).split()


def read_budgets(level, mode):
    files = [REPO / "constraints" / f"{level}_{mode}.sdc"]
    lines = []
    while files:
        path = files.pop(0)
        for line in path.read_text().splitlines():
            source = re.match(r"source \[file join \[file dirname \[info script\]\] (\S+)\]", line)
            if source:
                files.insert(0, path.parent / source.group(1))
                continue
            lines.append(line)
    variables = {}
    budgets = []
    for line in lines:
        line = line.split("#")[0].strip()
        assignment = re.fullmatch(r"set (\w+) (\[get_ports .*\])", line)
        if assignment:
            variables[assignment.group(1)] = sdc_patterns(assignment.group(2))
            continue
        delay = re.fullmatch(r"set_(input|output)_delay \{\*\}\$(\w+) -(max|min) ([\d.]+) (.+)", line)
        if delay:
            kind, clock, side, value, target = delay.groups()
            if clock not in CLOCK_OF:
                sys.exit(f"integration_figures: unknown clock variable {clock} in {level}_{mode}")
            patterns = variables.get(target[1:]) if target.startswith("$") else sdc_patterns(target)
            if patterns is None:
                sys.exit(f"integration_figures: unread target in {line}")
            budgets.append((kind, side, CLOCK_OF[clock], float(value), patterns))
            continue
        case = re.fullmatch(r"set_case_analysis (\d) (\[get_ports .*\])", line)
        if case:
            budgets.append(("case", "max", "", float(case.group(1)), sdc_patterns(case.group(2))))
            continue
        clock = re.fullmatch(r"create_clock -name (\w+) -period ([\d.]+) (\[get_ports .*\])", line)
        if clock:
            budgets.append(("clock", "max", clock.group(1), float(clock.group(2)), sdc_patterns(clock.group(3))))
            continue
        limit = re.fullmatch(r"set_max_delay ([\d.]+) .*-from (\[get_ports .*\])", line)
        if limit:
            budgets.append(("max_delay", "max", "", float(limit.group(1)), sdc_patterns(limit.group(2))))
    if not budgets:
        sys.exit(f"integration_figures: no port delay in the constraints of {level}_{mode}")
    return budgets


def budget_of(budgets, name):
    found = {}
    for kind, side, clock, value, patterns in budgets:
        if side == "max" and any(port_matches(pattern, name) for pattern in patterns):
            found = {"kind": kind, "clock": clock, "value": value}
    return found


def budget_text(found):
    if not found:
        return "none"
    if found["kind"] == "case":
        return f"held at {found['value']:g}"
    if found["kind"] == "clock":
        return f"clock, {found['value']:g} ns"
    if found["kind"] == "max_delay":
        return f"max delay {found['value']:g} ns"
    return f"{found['value']:g} ns, {found['clock']}"


def group_of(name):
    base = name.split("[")[0]
    match = re.match(r"(rx\d|tx\d|inj|ej|apb)_", base)
    return f"{match.group(1)}_*" if match else base


def main_pins(args):
    die, pins = read_def(args.def_file)
    budgets = {mode: read_budgets(args.level, mode) for mode in MODES}
    groups = defaultdict(list)
    for pin in pins:
        if pin["use"] in ("POWER", "GROUND"):
            continue
        texts = tuple(budget_text(budget_of(budgets[mode], pin["name"])) for mode in MODES)
        groups[(group_of(pin["name"]), pin["direction"], texts)].append(pin)
    edge_order = {"west": 0, "north": 1, "east": 2, "south": 3}
    rows = []
    for (group, direction, texts), members in groups.items():
        texts = dict(zip(MODES, texts))
        indices = sorted(int(index) for pin in members for index in re.findall(r"\[(\d+)\]$", pin["name"]))
        if len(members) == 1:
            group = members[0]["name"]
        elif not group.endswith("*") and indices:
            bits = f"{indices[0]}" if len(indices) == 1 else f"{indices[-1]}:{indices[0]}"
            group = f"{group}[{bits}]"
        edges = sorted({edge_of(pin["box"], die) for pin in members}, key=edge_order.get)
        layers = sorted({pin["layer"] for pin in members})
        along = []
        for pin in members:
            box = pin["box"]
            vertical = edge_of(box, die) in ("west", "east")
            along.append((box[1] + box[3]) / 2 if vertical else (box[0] + box[2]) / 2)
        along.sort()
        pitch = min((b - a for a, b in zip(along, along[1:])), default=0.0)
        span = f"{along[0]:.2f}" if len(along) == 1 else f"{along[0]:.2f} to {along[-1]:.2f}"
        rows.append((edge_order[edges[0]], along[0], group, direction.lower(), len(members), "/".join(edges),
                     ", ".join(layers), span, f"{pitch:.2f}" if len(along) > 1 else "",
                     texts["func"] if texts["func"] == texts["mbist"] else f"{texts['func']}; mbist {texts['mbist']}",
                     texts["shift"]))
    rows.sort()
    print(f".. outline of {args.level}: {die[2]:.2f} x {die[3]:.2f} um, {len(pins)} pin shapes, from {args.def_file}")
    print()
    print(".. list-table:: Pins by edge")
    print("   :header-rows: 1")
    print()
    header = ["ports", "dir", "bits", "edge", "layer", "position along the edge (um)", "least pitch (um)",
              "external delay, func and mbist", "external delay, shift"]
    print("   * - " + "\n     - ".join(header))
    for row in rows:
        cells = [f"``{row[2]}``"] + [str(value) for value in row[3:]]
        print("   * - " + "\n     - ".join(cells))
    return 0


def main_taps(args):
    die, pins = read_def(args.def_file)
    rows = []
    for pin in pins:
        if pin["use"] not in ("POWER", "GROUND"):
            continue
        box = pin["box"]
        rows.append((pin["name"], edge_of(box, die), (box[0] + box[2]) / 2, (box[1] + box[3]) / 2,
                     box[2] - box[0], box[3] - box[1], pin["layer"]))
    if not rows:
        sys.exit(f"integration_figures: no supply pins in {args.def_file}")
    rows.sort()
    print(f".. supply taps of {args.def_file}")
    print()
    print(".. list-table:: Supply taps")
    print("   :header-rows: 1")
    print()
    print("   * - rail\n     - edge\n     - center (um)\n     - size (um)\n     - layer")
    for name, edge, x, y, width, height, layer in rows:
        print(f"   * - ``{name}``\n     - {edge}\n     - {x:.2f}, {y:.2f}\n     - {width:.1f} x {height:.1f}\n     - {layer}")
    return 0


def read_chains(path):
    chains = []
    for line in Path(path).read_text().splitlines():
        if line.startswith("Scan chain"):
            chains.append([])
        elif chains and line.startswith("  ") and line.strip():
            chains[-1].append(line.split(" (")[0].strip().replace("\\", ""))
    if not chains:
        sys.exit(f"integration_figures: no chain in {path}")
    return chains


def main_chains(args):
    port = read_chains(args.port_chains)
    top = read_chains(args.top_chains)
    rows = []
    for index, chain in enumerate(port):
        bits = ", ".join(str(copy * len(port) + index) for copy in range(4))
        rows.append((bits, f"partition chain {index}, ``u_port0`` to ``u_port3``", len(chain), chain[0], chain[-1]))
    for index, chain in enumerate(top):
        rows.append((str(4 * len(port) + index), f"top chain {index}", len(chain), chain[0], chain[-1]))
    print(f".. scan chains from {args.port_chains} and {args.top_chains}")
    print()
    print(".. list-table:: Scan chains")
    print("   :header-rows: 1")
    print()
    print("   * - ``scan_in`` and ``scan_out`` bit\n     - chain\n     - length\n     - first register\n     - last register")
    for bit, name, length, first, last in rows:
        print(f"   * - {bit}\n     - {name}\n     - {length}\n     - ``{first}``\n     - ``{last}``")
    print()
    total = 4 * sum(len(chain) for chain in port) + sum(len(chain) for chain in top)
    print(f".. {total} registers in {4 * len(port) + len(top)} chains, longest {max(row[2] for row in rows)}")
    return 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    pins = commands.add_parser("pins")
    pins.add_argument("--level", default="rtr_top")
    pins.add_argument("def_file")
    taps = commands.add_parser("taps")
    taps.add_argument("def_file")
    chains = commands.add_parser("chains")
    chains.add_argument("port_chains")
    chains.add_argument("top_chains")
    args = parser.parse_args()
    return {"pins": main_pins, "taps": main_taps, "chains": main_chains}[args.command](args)


if __name__ == "__main__":
    sys.exit(main())
