#!/usr/bin/env python3
import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

COPIES = ["u_port0", "u_port1", "u_port2", "u_port3"]
GROUPS = [("SRAM", "Macro"), ("clock", "Clock"), ("registers", "Sequential"), ("logic", "Combinational")]
RECORD = re.compile(r"^\s*\((\S+) \(T0 (\d+)\) \(T1 (\d+)\) \(TZ \d+\) \(TX \d+\) \(TB \d+\) \(TC (\d+)\)")
GENERATED = re.compile(r"^(_\d+_|net\d+|place\d+|split\d+|rebuffer\d+|clone\d+|wire\d+|input\d+|output\d+|"
                       r"hold\d+|max_length\d+|clkload\d+|load_slew\d+|delaynet_\d+|ANTENNA\S*)")


def fail(message):
    sys.exit(f"power_virus: {message}")


def read_saif(path, scope):
    # scope path to its nets: {scope: {net: (t1, tc)}}, only under the design's scope
    nets = defaultdict(dict)
    path_stack = []
    kinds = []
    duration = None
    with open(path) as source:
        for line in source:
            if duration is None:
                found = re.match(r"^\s*\(DURATION (\d+)\)", line)
                if found:
                    duration = int(found.group(1))
                    continue
            stripped = line.strip()
            if stripped.startswith("(INSTANCE "):
                kinds.append("INSTANCE")
                path_stack.append(stripped.split()[1].replace("\\", ""))
                continue
            if stripped == "(NET":
                kinds.append("NET")
                continue
            if stripped == ")":
                if kinds and kinds.pop() == "INSTANCE":
                    path_stack.pop()
                continue
            if not kinds or kinds[-1] != "NET":
                continue
            found = RECORD.match(line)
            if not found:
                continue
            full = "/".join(path_stack)
            if full != scope and not full.startswith(scope + "/"):
                continue
            nets[full[len(scope) + 1:]][found.group(1).replace("\\", "")] = (int(found.group(3)), int(found.group(4)))
    if duration is None or not nets:
        fail(f"no duration or no net under {scope} in {path}")
    return duration, nets


def unit_of(name):
    if name in ("clk", "pclk") or name.startswith("clknet") or name.startswith("clkbuf"):
        return "clock tree"
    if "." in name:
        return name.split(".")[0].split("[")[0]
    if GENERATED.match(name):
        return "generated names"
    return "level's own nets and ports"


def toggle_rates(nets, cycles):
    units = defaultdict(lambda: [0, 0.0])
    for name, (_, toggles) in nets.items():
        entry = units[unit_of(name)]
        entry[0] += 1
        entry[1] += toggles / cycles
    return units


def read_keys(path):
    values = {}
    for line in Path(path).read_text().splitlines():
        parts = line.split()
        if len(parts) == 2:
            values[parts[0]] = float(parts[1])
    return values


def read_groups(path):
    groups = {}
    for line in Path(path).read_text().splitlines():
        parts = line.split()
        if len(parts) == 6 and parts[0] in ("Sequential", "Combinational", "Clock", "Macro", "Total"):
            groups[parts[0]] = 1e3 * float(parts[4])
    if "Total" not in groups:
        fail(f"no group table in {path}")
    return groups


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--saif", required=True)
    parser.add_argument("--scope", required=True)
    parser.add_argument("--period-ns", type=float, required=True)
    parser.add_argument("--logs", nargs=3, required=True, metavar=("START", "END", "RUN"))
    parser.add_argument("--port", required=True, help="folder of the partition's power run")
    parser.add_argument("--top", required=True, help="folder of the top's power run")
    args = parser.parse_args()

    # window
    marks = {}
    for path in args.logs[:2]:
        for line in Path(path).read_text().splitlines():
            found = re.match(r"power window: (start|end) at cycle (\d+), ([\d.]+) ns", line)
            if found:
                marks[found.group(1)] = (int(found.group(2)), float(found.group(3)))
    if set(marks) != {"start", "end"}:
        fail("the window's start or end is missing from the cut runs' logs")
    run = Path(args.logs[2]).read_text()
    throughput = re.search(r"^FIGURE port_flits_per_cycle (\S+)", run, re.M)
    verdict = "BENCH PASS" if re.search(r"^BENCH PASS", run, re.M) and "BENCH FAIL" not in run else "BENCH FAIL"
    duration, nets = read_saif(args.saif, args.scope)
    cycles = duration / (1000.0 * args.period_ns)
    print(f"window: cycles {marks['start'][0]} to {marks['end'][0]} of the workload run "
          f"({marks['start'][1]:.3f} to {marks['end'][1]:.3f} ns), {cycles:.0f} cycles at {args.period_ns} ns")
    print(f"bench: {verdict}, port_flits_per_cycle {throughput.group(1) if throughput else 'missing'}")

    # annotation
    port_keys = read_keys(Path(args.port) / "power.txt")
    top_keys = read_keys(Path(args.top) / "power.txt")
    for copy in COPIES:
        annotated = port_keys.get(f"{copy}_nets_annotated")
        if annotated is None:
            fail(f"no annotation count of {copy}")
        print(f"annotated: {copy} {annotated:.0f} of {port_keys['nets_driven']:.0f} driven nets "
              f"({100 * annotated / port_keys['nets_driven']:.1f}%)")
    print(f"annotated: top {top_keys['top_nets_annotated']:.0f} of {top_keys['nets_driven']:.0f} driven nets "
          f"({100 * top_keys['top_nets_annotated'] / top_keys['nets_driven']:.1f}%)")

    # toggle rate by unit, the partitions' averaged over the four copies
    partition_units = defaultdict(lambda: [0, 0.0])
    for copy in COPIES:
        if copy not in nets:
            fail(f"no nets of {copy} in the activity")
        for unit, (count, rate) in toggle_rates(nets[copy], cycles).items():
            partition_units[unit][0] += count
            partition_units[unit][1] += rate
    print(f"{'level':<9} {'unit':<28} {'nets':>7} {'toggles a net a cycle':>22}")
    for level, units in (("rtr_port", partition_units), ("rtr_top", toggle_rates(nets[""], cycles))):
        for unit, (count, rate) in sorted(units.items()):
            shown = count // 4 if level == "rtr_port" else count
            print(f"{level:<9} {unit:<28} {shown:>7} {rate / count:>22.3f}")

    # SRAM enables, from the power run's window report
    writes, reads = [], []
    for line in (Path(args.port) / "activity.txt").read_text().splitlines():
        found = re.match(r"(\S+) (\S+) write ([\d.]+) read ([\d.]+)", line)
        if found:
            writes.append(float(found.group(3)))
            reads.append(float(found.group(4)))
    if len(writes) != 16:
        fail(f"{len(writes)} SRAMs in the activity report, expected 16")
    print(f"sram: 16 SRAMs, writes a cycle {min(writes):.3f} to {max(writes):.3f}, "
          f"reads a cycle {min(reads):.3f} to {max(reads):.3f}")

    # data buses at the pins of both levels
    buses = defaultdict(list)
    for path in (Path(args.port) / "activity.txt", Path(args.top) / "activity.txt"):
        for line in path.read_text().splitlines():
            found = re.match(r"(\S+) port (\S+) bits (\d+) high ([\d.]+) toggles ([\d.]+)", line)
            if found:
                level = "rtr_top" if found.group(1) == "top" else "rtr_port"
                buses[(level, found.group(2))].append(float(found.group(5)))
    if not buses:
        fail("no data bus in the activity reports")
    for (level, bus), rates in sorted(buses.items()):
        print(f"data: {level} {bus} toggles a bit a cycle {min(rates):.3f} to {max(rates):.3f}")

    # replays and packets, from the partitions' event pulses (one cycle high each)
    for copy in COPIES:
        counts = {}
        for event in ("ev_packet", "ev_nak", "ev_replay", "ev_timeout", "ev_crc_error"):
            if event not in nets[copy]:
                fail(f"no {event} of {copy} in the activity")
            counts[event] = nets[copy][event][0] / (1000.0 * args.period_ns)
        print(f"events: {copy} packets {counts['ev_packet']:.0f}, replays {counts['ev_replay']:.0f} "
              f"({1000 * counts['ev_replay'] / cycles:.2f} per 1,000 cycles), naks sent {counts['ev_nak']:.0f}, "
              f"CRC errors {counts['ev_crc_error']:.0f}, timeouts {counts['ev_timeout']:.0f}")

    # power by level and group (typical corner)
    rows = []
    for copy in COPIES:
        rows.append((copy, read_groups(Path(args.port) / f"power_{copy}.rpt")))
    rows.append(("top's own cells", read_groups(Path(args.top) / "power_top.rpt")))
    print(f"{'power (mW)':<16}" + "".join(f"{name:>11}" for name, _ in GROUPS) + f"{'total':>11}")
    total = defaultdict(float)
    for name, groups in rows:
        print(f"{name:<16}" + "".join(f"{groups.get(key, 0.0):>11.2f}" for _, key in GROUPS)
              + f"{groups['Total']:>11.2f}")
        for _, key in GROUPS + [("", "Total")]:
            total[key] += groups.get(key, 0.0)
    print(f"{'both levels':<16}" + "".join(f"{total[key]:>11.2f}" for _, key in GROUPS) + f"{total['Total']:>11.2f}")
    print(f"power: {total['Total']:.2f} mW, {total['Total'] / 1.2:.1f} mA a rail at 1.2 V")
    return 0 if verdict == "BENCH PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
