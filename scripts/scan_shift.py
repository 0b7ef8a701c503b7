#!/usr/bin/env python3
# ------------------------------------------------------------------
# scan_shift.py    shift a pattern through every scan chain
# ------------------------------------------------------------------

import argparse
import random
import re
import sys
from pathlib import Path

from check_common import (ROOT, CannotRun, Report, cell_models, main_guard, need_file, run,
                          write_netlist)

LANE_CHAINS = 17
TOP_CHAINS = 10
LANES = 4

# ==================================================================
# netlist
# ==================================================================

# Instances in the form that write_verilog gives them, one statement
# a cell, pins by name.
STATEMENT = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|[^()]*?)\s*\)", re.S)
PORT = re.compile(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?([^;]+)$")


def net_name(text):
    return text.strip().lstrip("\\").strip()


def read_modules(path):
    """{module: {'ports': [(dir, name, msb, lsb)], 'cells': [(master, name, {pin: [nets]})]}}"""
    modules = {}
    current = None
    text = Path(path).read_text()
    for statement in text.split(";"):
        body = statement.strip()
        if body.startswith("module "):
            name = body.split()[1].split("(")[0]
            current = modules.setdefault(name, {"ports": [], "cells": []})
            continue
        if body.startswith("endmodule"):
            body = body[len("endmodule"):].strip()
            if body.startswith("module "):
                name = body.split()[1].split("(")[0]
                current = modules.setdefault(name, {"ports": [], "cells": []})
            continue
        if current is None or not body:
            continue
        port = PORT.match(body)
        if port:
            for name in port.group(4).split(","):
                msb = int(port.group(2)) if port.group(2) else None
                lsb = int(port.group(3)) if port.group(3) else None
                current["ports"].append((port.group(1), name.strip(), msb, lsb))
            continue
        if body.startswith(("wire", "assign")):
            continue
        cell = STATEMENT.match(body)
        if cell:
            pins = {}
            for pin, value in PIN.findall(cell.group(3)):
                value = value.strip()
                if value.startswith("{"):
                    pins[pin] = [net_name(v) for v in value[1:-1].split(",")][::-1]
                else:
                    pins[pin] = [net_name(value)] if value else []
            current["cells"].append((cell.group(1), net_name(cell.group(2)), pins))
    if not modules:
        raise CannotRun(f"{path} holds no module")
    return modules


def trace_chains(module, bits, lane_master=None):
    """Follows each chain from scan_in[bit] over SI and QN, through
    buffers, inverters and lockup latches, to scan_out[bit]. Returns {bit: [element]},
    an element being a flop name or a (lane, chain) pair. A chain that
    breaks or forks ends in None."""
    loads = {}
    for master, name, pins in module["cells"]:
        for pin, nets in pins.items():
            for bit, net in enumerate(nets):
                loads.setdefault(net, []).append((master, name, pin, bit, pins))

    def next_element(net):
        found, seen, todo = [], set(), [net]
        while todo:
            net = todo.pop()
            if net in seen:
                continue
            seen.add(net)
            for master, name, pin, bit, pins in loads.get(net, []):
                if master.startswith("SDF") and pin == "SI":
                    found.append((name, (pins.get("QN") or [None])[0]))
                elif master == lane_master and pin == "scan_in":
                    after = pins.get("scan_out", [])
                    found.append(((name, bit), after[bit] if bit < len(after) else None))
                elif re.match(r"^(BUF|INV|HB)", master) and pin == "A" and pins.get("Y"):
                    todo.append(pins["Y"][0])
                elif master.startswith("DLL") and pin == "D" and pins.get("Q"):
                    todo.append(pins["Q"][0])
        return found, seen

    traced = {}
    for bit in bits:
        net, elements = f"scan_in[{bit}]", []
        while True:
            found, reached = next_element(net)
            if len(found) == 1 and found[0][1] and len(elements) < 100000:
                elements.append(found[0][0])
                net = found[0][1]
            else:
                if found or f"scan_out[{bit}]" not in reached:
                    elements.append(None)
                break
        traced[bit] = elements
    return traced


# ==================================================================
# expected chains
# ==================================================================

def read_chains(path):
    chains = {}
    for number, line in enumerate(need_file(path, "scan chain report").read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        words = line.split()
        if len(words) != 4 or not words[0].isdigit() or not words[1].isdigit():
            raise CannotRun(f"{path}:{number}: unparsed line '{line}'")
        chains.setdefault(int(words[0]), []).append((int(words[1]), words[2].replace("\\", ""), int(words[3])))
    for k, rows in chains.items():
        if [row[0] for row in rows] != list(range(len(rows))):
            raise CannotRun(f"{path}: chain {k} positions are not 0 to {len(rows) - 1} in order")
    return {k: [row[1] for row in rows] for k, rows in chains.items()}


def chain_ports(level):
    """(port bit, label, (lane instance, lane chain) or None) of each scan port"""
    if level == "lane":
        return [(k, f"chain {k}", None) for k in range(LANE_CHAINS)]
    ports = [(k, f"top chain {k}", None) for k in range(TOP_CHAINS)]
    for number in range(LANES):
        ports += [(TOP_CHAINS + LANE_CHAINS * number + k, f"lane {number} chain {k}", (f"u_lane{number}", k))
                  for k in range(LANE_CHAINS)]
    return ports


def match(path, chains):
    """The stitch report numbers chains by band, not by port, so a traced
    chain is matched by its first flop. Returns (chain, first difference)."""
    for number, flops in chains.items():
        if path and flops and path[0] == flops[0]:
            where = next((i for i, (a, b) in enumerate(zip(path, flops)) if a != b), None)
            if where is None and len(path) != len(flops):
                where = min(len(path), len(flops))
            return number, where
    return None, 0


# ==================================================================
# simulation
# ==================================================================

def testbench(top, ports, width, cycles):
    declared = []
    connections = []
    for direction, name, msb, lsb in ports:
        size = f"[{msb}:{lsb}] " if msb is not None else ""
        kind = "logic" if direction == "input" else "wire"
        declared.append(f"  {kind} {size}{name};")
        connections.append(f".{name}({name})")
    drives = []
    for direction, name, msb, lsb in ports:
        if direction != "input" or name in ("clk", "scan_in"):
            continue
        drives.append(f"    {name} = {'1' if name in ('scan_enable', 'test_mode', 'rst_n', 'axi_rst_n') else '0'};")
    return f"""
module shift_tb;
{chr(10).join(declared)}
  logic [{width - 1}:0] pattern [{cycles}];
  integer cycle, file;

  {top} dut ({', '.join(connections)});

  initial begin
    $readmemb("pattern.mem", pattern);
    file = $fopen("scan_out.txt", "w");
{chr(10).join(drives)}
    clk = 0;
    scan_in = pattern[0];
    for (cycle = 0; cycle < {cycles}; cycle++) begin
      #5 clk = 1;
      #5 clk = 0;
      $fwrite(file, "%b\\n", scan_out);
      if (cycle + 1 < {cycles}) scan_in = pattern[cycle + 1];
    end
    $fclose(file);
    $finish;
  end
endmodule
"""


def simulate(args, folder, netlists, module, width, cycles):
    masters, defined = set(), set()
    for modules in netlists.values():
        defined.update(modules)
        for body in modules.values():
            masters.update(cell[0] for cell in body["cells"])
    srams = [path for path in sorted((ROOT / "rtl" / "models").glob("*.sv")) if path.stem in masters]
    cells, missing = cell_models(folder, masters - defined - {path.stem for path in srams}, args.timeout)
    if missing:
        raise CannotRun(f"no model for {', '.join(missing[:5])}")

    generator = random.Random(args.seed)
    bits = [[generator.randint(0, 1) for _ in range(width)] for _ in range(cycles)]
    (folder / "pattern.mem").write_text("".join("".join(str(b) for b in reversed(row)) + "\n" for row in bits))
    (folder / "shift_tb.sv").write_text(testbench(args.top_module, module["ports"], width, cycles))

    sources = [folder / "shift_tb.sv", *netlists.keys(), *cells, *srams]
    run(["verilator", "--binary", "--timing", "-j", "4", "--top-module", "shift_tb", "-Wno-fatal",
         "-Wno-lint", "-Wno-style", "-Wno-MULTIDRIVEN", "--x-initial", "unique", "--x-assign", "unique",
         "-O1", "--Mdir", folder / "obj", "-o", "shift_sim", *sources],
        folder / "verilator.log", args.timeout)
    run([folder / "obj" / "shift_sim", "+verilator+rand+reset+2", f"+verilator+seed+{args.seed}"],
        folder / "sim.log", args.timeout, cwd=folder)
    rows = (folder / "scan_out.txt").read_text().split()
    if len(rows) != cycles or any(len(row) != width or set(row) - {"0", "1"} for row in rows):
        raise CannotRun(f"the simulation wrote {len(rows)} of {cycles} cycles of {width} bits")
    outputs = [[int(row[width - 1 - bit]) for row in rows] for bit in range(width)]
    inputs = [[row[bit] for row in bits] for bit in range(width)]
    return inputs, outputs


def measure(sent, seen, longest):
    """Length and inversion at which scan_out repeats scan_in. seen[t] is
    sampled after clock t, so a chain of n flops gives seen[t] = sent[t - n + 1]."""
    for length in range(1, longest + 1):
        span = range(length - 1, len(seen))
        for inverted in (0, 1):
            if all(seen[t] == sent[t - length + 1] ^ inverted for t in span):
                return length, inverted
    return None, None


# ==================================================================
# main
# ==================================================================

def check(args):
    folder = Path(args.out).resolve()
    report = Report(f"scan_shift {args.level}", folder)
    ports = chain_ports(args.level)

    # ---- netlists -------------------------------------------------
    sources = [(args.odb, args.netlist, args.level)]
    if args.level == "top":
        sources.append((args.lane_odb, args.lane_netlist, "lane"))
    netlists = {}
    for odb, netlist, name in sources:
        path = need_file(netlist, "netlist") if netlist else write_netlist(odb, folder / f"{name}.v", args.timeout)
        netlists[path] = read_modules(path)
    merged = {}
    for modules in netlists.values():
        merged.update(modules)
    for needed in [args.top_module] + (["rse_lane"] if args.level == "top" else []):
        if needed not in merged:
            raise CannotRun(f"no module {needed} in {', '.join(map(str, netlists))}")
    module = merged[args.top_module]
    widths = {name: (msb - lsb + 1 if msb is not None else 1) for _, name, msb, lsb in module["ports"]}
    width = len(ports)
    report.expect(widths.get("scan_in") == width and widths.get("scan_out") == width,
                  f"scan_in and scan_out {widths.get('scan_in')} and {widths.get('scan_out')} bits, "
                  f"expected {width}")
    if widths.get("scan_in") != width or widths.get("scan_out") != width:
        return report.finish()

    # ---- order against the stitch report ---------------------------
    own = read_chains(args.chains)
    lane_chains = read_chains(args.lane_chains) if args.level == "top" else None
    traced = trace_chains(module, [bit for bit, _, _ in ports], "rse_lane")
    lane_traced = trace_chains(merged["rse_lane"], range(LANE_CHAINS)) if args.level == "top" else None
    expected, faults, used = {}, [], set()
    for bit, label, lane in ports:
        path, chains = traced.get(bit, [None]), own
        if lane:
            if path != [lane]:
                faults.append(f"{label} (port {bit}) does not run through {lane[0]} scan_in[{lane[1]}]")
            path, chains = lane_traced[lane[1]], lane_chains
        number, where = match(path, chains)
        expected[bit] = (number, chains.get(number, []))
        if number is None:
            faults.append(f"{label} (port {bit}) starts at a flop that begins no chain of the stitch report")
        elif where is not None:
            faults.append(f"{label} (port {bit}) differs from report chain {number} at position {where}")
        if not lane and number is not None:
            faults += [f"{label} (port {bit}) repeats report chain {number}"] if number in used else []
            used.add(number)
    report.expect(not faults and len(used) == len(own), f"{width} chains in the netlist follow the stitch report "
                  "flop by flop" if not faults else "; ".join(faults[:5]))
    for fault in faults[5:]:
        report.fail(fault)

    # ---- shift ------------------------------------------------------
    longest = max(len(flops) for _, flops in expected.values())
    cycles = max(longest, 700) + 256
    inputs, outputs = simulate(args, folder, netlists, module, width, cycles)
    table = ["port  chain                report chain  length  report  inverted"]
    faults = []
    for bit, label, lane in ports:
        number, flops = expected[bit]
        length, inverted = measure(inputs[bit], outputs[bit], cycles - 128)
        table.append(f"{bit:4d}  {label:20s} {str(number):>12s}  {str(length):>6s}  {len(flops):6d}  {inverted}")
        if length is None:
            faults.append(f"{label} (port {bit}): scan_out never repeats scan_in")
        elif length != len(flops):
            faults.append(f"{label} (port {bit}): {length} flops shifted, report gives {len(flops)}")
        elif inverted != length % 2:
            faults.append(f"{label} (port {bit}): inversion {inverted} after {length} QN stages")
    (folder / "chains.txt").write_text("\n".join(table) + "\n")
    lengths = [len(flops) for _, flops in expected.values()]
    report.expect(not faults, f"{width} chains shift {sum(lengths)} flops, {min(lengths)} to {max(lengths)} "
                  f"a chain, in {cycles} cycles" if not faults else "; ".join(faults[:6]))
    for fault in faults[6:]:
        report.fail(fault)
    print("\n".join(table))
    return report.finish("\n".join(table))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", choices=["lane", "top"], required=True)
    parser.add_argument("--odb", help="the level's final database, written out as a netlist")
    parser.add_argument("--netlist", help="the level's netlist, in place of --odb")
    parser.add_argument("--chains", required=True, help="the level's scan_chains.rpt")
    parser.add_argument("--lane-odb", help="top only: the lane's final database")
    parser.add_argument("--lane-netlist", help="top only: the lane's netlist, in place of --lane-odb")
    parser.add_argument("--lane-chains", help="top only: the lane's scan_chains.rpt")
    parser.add_argument("--out", required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=3600)
    args = parser.parse_args()
    args.top_module = f"rse_{args.level}"

    def body():
        if not (args.odb or args.netlist):
            raise CannotRun("give --odb or --netlist")
        if args.level == "top" and not ((args.lane_odb or args.lane_netlist) and args.lane_chains):
            raise CannotRun("the top needs the lane's database or netlist and its chain report")
        return check(args)

    return main_guard(f"scan_shift {args.level}", body, args.out)


if __name__ == "__main__":
    sys.exit(main())
