#!/usr/bin/env python3
# ------------------------------------------------------------------
# cell_count.py    synthesized cells of both levels by unit
# ------------------------------------------------------------------

import argparse
import re
import sys
from collections import Counter, deque
from pathlib import Path

from check_common import PLATFORM, ROOT, CannotRun, need_file

LANES = 4
OUTPUTS = {"Y", "Q", "QN", "GCLK", "H", "L", "CON", "SN"}
SEQUENTIAL = ("DFF", "SDF", "DHL", "DLL", "ICG")
FLOPS = ("DFF", "SDF")
KEEP = ("BUF", "TIE")

INSTANCE = re.compile(r"^  (\S+)\s+(\S+)\s*\($")
PIN = re.compile(r"\.(\w+)\(\s*(\{[^}]*\}|[^()]*?)\s*\)", re.S)
DECLARATION = re.compile(r"^\s*(?:wire|input|output|inout)\s+\[(\d+):(\d+)\]\s+(\S+)\s*;")
BIT = re.compile(r"^(\\\S+|[\w$.]+)\s*\[(\d+)\]$")


# ==================================================================
# netlist
# ==================================================================

def read_netlist(path):
    """{module: {'cells': [(master, name, text)], 'buses': {name: (msb, lsb)}}}.
    Every instance statement of the writer ends on a line '  );', so a
    statement that the pattern misses, or one that never closes, stops
    the count."""
    modules = {}
    current = None
    cell = None
    for line in need_file(path, "netlist").read_text().splitlines():
        if cell is not None:
            if line.startswith(("module ", "endmodule")):
                raise CannotRun(f"{path}: instance {cell[1]} does not close")
            if line == "  );":
                current["cells"].append((cell[0], cell[1], " ".join(cell[2])))
                cell = None
            else:
                cell[2].append(line.strip())
            continue
        if line.startswith("module "):
            name = line.split()[1].split("(")[0].lstrip("\\")
            current = modules.setdefault(name, {"cells": [], "buses": {}})
            continue
        if line.startswith("endmodule"):
            current = None
            continue
        if current is None:
            continue
        match = INSTANCE.match(line)
        if match and match.group(1) not in ("module", "wire", "input", "output", "inout", "assign"):
            cell = (match.group(1).lstrip("\\"), match.group(2).lstrip("\\"), [])
            continue
        if line == "  );":
            raise CannotRun(f"{path}: an instance statement was not recognized before '  );'")
        declared = DECLARATION.match(line)
        if declared:
            current["buses"][declared.group(3).lstrip("\\")] = (int(declared.group(1)), int(declared.group(2)))
    if cell is not None:
        raise CannotRun(f"{path}: instance {cell[1]} does not close")
    if not modules:
        raise CannotRun(f"{path} holds no module")
    return modules


def bits(text, buses):
    """The single-bit nets of a pin's connection; constants are left out."""
    text = text.strip()
    if text.startswith("{"):
        parts = [part for part in text.strip("{} ").split(",") if part.strip()]
    else:
        parts = [text]
    found = []
    for part in parts:
        part = part.strip()
        if re.match(r"^\d+'[bhd]", part) or not part:
            continue
        bit = BIT.match(part)
        if bit:
            found.append(f"{bit.group(1).lstrip(chr(92))}[{bit.group(2)}]")
            continue
        name = part.lstrip("\\")
        if name in buses:
            msb, lsb = buses[name]
            step = 1 if msb >= lsb else -1
            found.extend(f"{name}[{index}]" for index in range(lsb, msb + step, step))
        else:
            found.append(name)
    return found


def cell_sizes():
    """Master name to area in um2, from the platform's LEF files."""
    sizes = {}
    files = sorted((PLATFORM / "lef").glob("*.lef"))
    if not files:
        raise CannotRun(f"no LEF files in {PLATFORM / 'lef'}")
    for path in files:
        master = None
        for line in path.read_text(errors="replace").splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                master = words[1]
            elif master and len(words) >= 4 and words[0] == "SIZE":
                sizes[master] = float(words[1]) * float(words[3])
                master = None
    return sizes


# ==================================================================
# units
# ==================================================================

def lane_units(modules, top="rse_lane"):
    """{unit: Counter of masters}, one unit for each instance in the lane's
    own module and one for the cells of that module itself."""
    if top not in modules:
        raise CannotRun(f"the lane netlist has no module {top}")
    memo = {}

    def leaves(name):
        if name not in memo:
            found = Counter()
            for master, _, _ in modules[name]["cells"]:
                if master in modules:
                    found.update(leaves(master))
                else:
                    found[master] += 1
            memo[name] = found
        return memo[name]

    units = {}
    for master, name, _ in modules[top]["cells"]:
        if master in modules:
            units[name] = leaves(master)
        else:
            units.setdefault(f"{top} module", Counter())[master] += 1
    return units


def top_units(modules, macros, top="rse_top"):
    """{unit: Counter of masters} for the flat top. A named register,
    clock gate or SRAM belongs to the instance at the head of its name.
    Logic goes to the unit of the nearest such cell that it feeds, and
    logic that feeds none to the unit of the nearest cell feeding it.
    What is left joins lane pins and block ports."""
    if top not in modules:
        raise CannotRun(f"the top netlist has no module {top}")
    module = modules[top]
    cells = [(master, name, dict(PIN.findall(text))) for master, name, text in module["cells"]]

    def unit_of(name):
        head = name.split(".", 1)[0]
        return head if head.startswith("u_") and "." in name else None

    driver, loads, sinks = {}, {}, {}
    for index, (master, name, pins) in enumerate(cells):
        if master in macros or master.startswith("fakeram"):
            continue
        for pin, text in pins.items():
            for net in bits(text, module["buses"]):
                if pin in OUTPUTS:
                    driver[net] = index
                elif pin != "CLK":
                    loads.setdefault(net, []).append(index)

    # SRAM inputs are sinks of the SRAM's unit; lane inputs are left to
    # the forward pass.
    for master, name, pins in cells:
        if not master.startswith("fakeram"):
            continue
        for text in pins.values():
            for net in bits(text, module["buses"]):
                if net in driver:
                    sinks.setdefault(driver[net], Counter())[unit_of(name)] += 1

    unit = {}
    anchors = set()
    for index, (master, name, pins) in enumerate(cells):
        if master in macros or master.startswith("fakeram"):
            continue
        if master.startswith(SEQUENTIAL) and unit_of(name):
            unit[index] = unit_of(name)
            anchors.add(index)

    # ---- inverters on QN --------------------------------------------
    # The kit's flops have QN only, so synthesis puts an inverter after
    # each flop whose true output is used. It is part of that register,
    # although it feeds the next unit (the pass-through stages).
    for index in anchors:
        for pin, text in cells[index][2].items():
            if pin != "QN":
                continue
            for net in bits(text, module["buses"]):
                for load in loads.get(net, []):
                    if cells[load][0].startswith("INV") and load not in unit:
                        unit[load] = unit[index]

    # ---- backward from named registers and SRAMs --------------------
    frontier = Counter()
    for index in anchors:
        master, name, pins = cells[index]
        for pin, text in pins.items():
            if pin in OUTPUTS or pin == "CLK":
                continue
            for net in bits(text, module["buses"]):
                if net in driver and driver[net] not in anchors:
                    frontier[(driver[net], unit[index])] += 1
    for index, counts in sinks.items():
        if index not in anchors:
            for name, count in counts.items():
                frontier[(index, name)] += count
    while frontier:
        votes = {}
        for (index, name), count in frontier.items():
            if index not in unit:
                votes.setdefault(index, Counter())[name] += count
        frontier = Counter()
        for index, counts in votes.items():
            unit[index] = sorted(counts.items(), key=lambda item: (-item[1], item[0]))[0][0]
        for index in votes:
            for pin, text in cells[index][2].items():
                if pin in OUTPUTS or pin == "CLK":
                    continue
                for net in bits(text, module["buses"]):
                    if net in driver and driver[net] not in unit:
                        frontier[(driver[net], unit[index])] += 1

    # ---- forward into logic that feeds no register -----------------
    queue = deque(unit)
    while queue:
        index = queue.popleft()
        for pin, text in cells[index][2].items():
            if pin not in OUTPUTS:
                continue
            for net in bits(text, module["buses"]):
                for load in loads.get(net, []):
                    if load not in unit:
                        unit[load] = unit[index]
                        queue.append(load)

    units = {}
    for index, (master, name, _) in enumerate(cells):
        if master in macros or master.startswith("fakeram"):
            continue
        units.setdefault(unit.get(index, "lane pins and block ports"), Counter())[master] += 1
    return units


# ==================================================================
# table
# ==================================================================

def row(label, masters, sizes):
    cells = sum(count for master, count in masters.items() if not master.startswith("fakeram"))
    flops = sum(count for master, count in masters.items() if master.startswith(FLOPS))
    kept = sum(count for master, count in masters.items() if master.startswith(KEEP))
    missing = sorted(master for master in masters if master not in sizes and not master.startswith("fakeram"))
    if missing:
        raise CannotRun(f"no LEF size for {', '.join(missing[:5])}")
    area = sum(sizes[master] * count for master, count in masters.items() if not master.startswith("fakeram"))
    return [label, f"{cells:,}", f"{flops:,}", f"{cells - flops - kept:,}", f"{kept:,}", f"{area:,.0f}"]


def table(rows):
    header = ["Unit", "Cells", "Flops", "Logic", "Buffers, ties", "Area um2"]
    widths = [max(len(line[column]) for line in rows + [header]) for column in range(len(header))]
    rule = " ".join("=" * width for width in widths)
    lines = [rule, " ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip(), rule]
    for line in rows:
        lines.append(" ".join([line[0].ljust(widths[0])] +
                              [text.rjust(width) for text, width in zip(line[1:], widths[1:])]).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def shown(path):
    build = (ROOT / "build").resolve()
    return f"build/{path.relative_to(build)}" if path.is_relative_to(build) else str(path)


def main():
    parser = argparse.ArgumentParser(description="Synthesized cells of the lane and the top by unit")
    parser.add_argument("--lane-work", default="main", help="folder under build/rse_lane")
    parser.add_argument("--top-work", default="main", help="folder under build/rse_top")
    parser.add_argument("--lane-netlist", help="a lane netlist elsewhere, in place of the work folder's")
    parser.add_argument("--top-netlist", help="a top netlist elsewhere, in place of the work folder's")
    args = parser.parse_args()

    lane_path = Path(args.lane_netlist or
                     ROOT / f"build/rse_lane/{args.lane_work}/results/asap7/rse_lane/base/1_2_yosys.v").resolve()
    top_path = Path(args.top_netlist or
                    ROOT / f"build/rse_top/{args.top_work}/results/asap7/rse_top/base/1_2_yosys.v").resolve()
    sizes = cell_sizes()

    # ---- lane ----------------------------------------------------
    lane = lane_units(read_netlist(lane_path))
    lane_total = sum(lane.values(), Counter())
    rows = [row(name, lane[name], sizes) for name in sorted(lane)]
    rows.append(row("rse_lane", lane_total, sizes))

    # ---- top -----------------------------------------------------
    top_modules = read_netlist(top_path)
    top = top_units(top_modules, {"rse_lane"})
    top_total = sum(top.values(), Counter())
    rows += [row(name, top[name], sizes) for name in sorted(top)]
    rows.append(row("rse_top", top_total, sizes))
    block = Counter({master: count * LANES for master, count in lane_total.items()}) + top_total
    rows += [row(f"block, {LANES} lanes and top", block, sizes)]

    # ---- consistency ---------------------------------------------
    flat = Counter(master for master, _, _ in top_modules["rse_top"]["cells"])
    if flat["rse_lane"] != LANES:
        raise CannotRun(f"the top holds {flat['rse_lane']} lanes, not {LANES}")
    counted = sum(top_total.values()) + sum(count for master, count in flat.items()
                                            if master == "rse_lane" or master.startswith("fakeram"))
    if counted != sum(flat.values()):
        raise CannotRun(f"the top's units hold {counted} of its {sum(flat.values())} instances")

    print(f".. generated by scripts/cell_count.py from {shown(lane_path)}")
    print(f".. and {shown(top_path)}")
    print()
    print(table(rows))
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except CannotRun as error:
        print(f"cell_count.py: cannot run: {error}", file=sys.stderr)
        sys.exit(2)
