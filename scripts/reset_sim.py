#!/usr/bin/env python3
# ------------------------------------------------------------------
# reset_sim.py    four-state reset simulation of a level
# ------------------------------------------------------------------

import argparse
import re
import sys
from pathlib import Path

from check_common import ROOT, CannotRun, Report, cell_models, main_guard, need_file, run, write_netlist

# ==================================================================
# levels
# ==================================================================

# Resets are held for their minimum length in core cycles. Outputs
# left out of the check carry data qualified by a valid or have no
# reset at all.
LEVELS = {
    "lane": {
        "rtl": ["rtl/common/rse_pkg.sv", "rtl/common/*.sv", "rtl/lane/*.sv", "rtl/models/*.sv"],
        "header": "rtl/lane/rse_lane.sv",
        "resets": {"rst_n": 16},
        "data": {
            "ring_out_data": "flit payload, qualified by ring_out_valid",
            "ring_out_hdr": "flit header, qualified by ring_out_valid",
            "trk_req_chunk": "tracker request chunk, qualified by trk_req_valid",
            "trk_req_kind": "tracker request kind, qualified by trk_req_valid",
            "scan_out": "last flop of each chain, which need not have a reset",
        },
    },
    "top": {
        "rtl": ["rtl/common/rse_pkg.sv", "rtl/common/*.sv", "rtl/lane/*.sv", "rtl/top/*.sv", "rtl/models/*.sv"],
        "header": "rtl/top/rse_top.sv",
        "resets": {"rst_n": 16, "axi_rst_n": 16},
        "data": {
            **{f"ring_out{n}_data": f"lane {n} flit payload, qualified by ring_out{n}_valid" for n in range(4)},
            **{f"ring_out{n}_hdr": f"lane {n} flit header, qualified by ring_out{n}_valid" for n in range(4)},
            "axi_rdata": "read data, qualified by axi_rvalid",
            "pass_out": "pass-through stages, which have no reset",
            "scan_out": "last flop of each chain, which need not have a reset",
        },
    },
}

# Every other input is held at 0. clk_axi_en alternates from the first
# cycle, as the parent's controller drives it.
TOGGLED = {"clk_axi_en"}

HEADER_PORT = re.compile(r"^\s*(input|output)\s+(?:logic|wire)?\s*(\[[^\]]+\])?\s*(\w+)\s*,?\s*(//.*)?$")


def rtl_ports(path):
    """(direction, range text, name) of each port in the module header."""
    text = need_file(ROOT / path, "RTL").read_text()
    match = re.search(r"^module\s+\w+.*?\(\s*$(.*?)^\);", text, re.M | re.S)
    if not match:
        raise CannotRun(f"no module header in {path}")
    ports = []
    for line in match.group(1).splitlines():
        if not line.strip() or line.strip().startswith("//"):
            continue
        port = HEADER_PORT.match(line)
        if not port:
            raise CannotRun(f"{path}: unparsed port line '{line.strip()}'")
        ports.append((port.group(1), port.group(2) or "", port.group(3)))
    return ports


def netlist_ports(path, module):
    text = need_file(path, "netlist").read_text()
    found = re.search(rf"^module\s+{module}\s*\(([^)]*)\);", text, re.M)
    if not found:
        raise CannotRun(f"no module {module} in {path}")
    names = [name.strip().lstrip("\\") for name in found.group(1).split(",")]
    body = text[found.end():text.find("endmodule", found.end())]
    declared = {}
    for direction, bits, listed in re.findall(r"^\s*(input|output)\s+(\[\d+:\d+\])?\s*([^;]+);", body, re.M):
        for name in listed.split(","):
            declared.setdefault(name.strip(), (direction, bits))
    missing = [name for name in names if name not in declared]
    if missing:
        raise CannotRun(f"{path}: ports without a declaration: {missing[:5]}")
    return [(*declared[name], name) for name in names]


def testbench(module, ports, resets, checked, after, package):
    longest = max(resets.values())
    lines = ["module reset_tb;", "  import rse_pkg::*;" if package else ""]
    for direction, bits, name in ports:
        lines.append(f"  {'logic' if direction == 'input' else 'wire'} {bits} {name};")
    lines += ["  integer cycle;", "", f"  {module} dut ({', '.join(f'.{n}({n})' for _, _, n in ports)});", ""]
    lines += ["  initial begin", "    clk = 0;"]
    for direction, bits, name in ports:
        if direction != "input" or name == "clk":
            continue
        if name in resets:
            lines.append(f"    {name} = 0;")
        elif name in TOGGLED:
            lines.append(f"    {name} = 1;")
        else:
            lines.append(f"    {name} = '0;")
    lines.append(f"    for (cycle = 0; cycle < {longest + after}; cycle++) begin")
    for name, length in resets.items():
        lines.append(f"      if (cycle == {length}) {name} = 1;")
    for name in TOGGLED & {n for _, _, n in ports}:
        lines.append(f"      {name} = ~{name};")
    lines += ["      #5 clk = 1;", "      #5 clk = 0;"]
    lines.append(f"      if (cycle >= {longest}) begin")
    for name in checked:
        lines.append(f"        if ((^{name}) === 1'bx) $display(\"XZ %0d {name} %b\", cycle - {longest}, {name});")
    lines += ["      end", "    end", "    $display(\"DONE\");", "    $finish;", "  end", "endmodule", ""]
    return "\n".join(lines)


def expand(patterns):
    files = []
    for pattern in patterns:
        found = sorted(ROOT.glob(pattern))
        if not found:
            raise CannotRun(f"no file matches {pattern}")
        files += [path for path in found if path not in files]
    return files


# Icarus reads neither 'case inside' nor concurrent assertions, so
# Yosys elaborates the RTL first, with the kit's clock gate and the
# SRAMs as black boxes that get their models back in simulation.
def elaborate(level, module, folder, timeout):
    rtl = expand(level["rtl"])
    srams = [path for path in rtl if path.parent.name == "models"]
    stub = folder / "icg_stub.v"
    stub.write_text("module ICGx1_ASAP7_75t_R (output GCLK, input ENA, input SE, input CLK); endmodule\n")
    boxes = " ".join(f"--blackboxed-module {name}" for name in ["ICGx1_ASAP7_75t_R"] + [p.stem for p in srams])
    script = folder / "elaborate.ys"
    script.write_text(f"read_slang -D SYNTHESIS --compat=vcs --ignore-assertions --top {module} {boxes} "
                      + " ".join(map(str, rtl + [stub])) + "\n"
                      f"hierarchy -top {module}\nproc\nopt_clean\n"
                      f"write_verilog -noattr {folder / 'elaborated.v'}\n")
    run(["yosys", "-q", "-s", script], folder / "elaborate.log", timeout)
    cells, _ = cell_models(folder, {"ICGx1_ASAP7_75t_R"}, timeout)
    return [folder / "elaborated.v", cells[1], *srams], netlist_ports(folder / "elaborated.v", module)


def check(args):
    level = LEVELS[args.level]
    folder = Path(args.out).resolve()
    report = Report(f"reset_sim {args.level} {args.source}", folder)
    if args.source == "rtl":
        report.note(f"RTL read by {'Icarus' if args.reader == 'icarus' else 'Yosys (read_slang, proc)'}")
    module = f"rse_{args.level}"

    # ---- design sources --------------------------------------------
    if args.source == "rtl" and args.reader == "icarus":
        sources = expand(level["rtl"])
        ports = rtl_ports(level["header"])
        cells, _ = cell_models(folder, {"ICGx1_ASAP7_75t_R"}, args.timeout)
        sources.append(cells[1])
    elif args.source == "rtl":
        sources, ports = elaborate(level, module, folder, args.timeout)
    else:
        netlists = [need_file(args.netlist, "netlist") if args.netlist else
                    write_netlist(args.odb, folder / f"{args.level}.v", args.timeout)]
        if args.level == "top":
            netlists.append(need_file(args.lane_netlist, "netlist") if args.lane_netlist else
                            write_netlist(args.lane_odb, folder / "lane.v", args.timeout))
        text = "".join(path.read_text() for path in netlists)
        masters = set(re.findall(r"^\s*([A-Za-z]\w*_ASAP7_75t_\w+)\s", text, re.M))
        cells, missing = cell_models(folder, masters, args.timeout)
        if missing:
            raise CannotRun(f"no model for {', '.join(missing[:5])}")
        srams = [path for path in expand(["rtl/models/*.sv"]) if re.search(rf"^\s*{path.stem}\s", text, re.M)]
        sources = [*netlists, *cells, *srams]
        ports = netlist_ports(netlists[0], module)

    names = {name for _, _, name in ports}
    missing = sorted((set(level["resets"]) | set(level["data"])) - names)
    if missing:
        raise CannotRun(f"{module} has no port {', '.join(missing)}")
    checked = [name for direction, _, name in ports if direction == "output" and name not in level["data"]]
    if not checked:
        raise CannotRun("no control output to check")

    # ---- simulation ----------------------------------------------
    (folder / "reset_tb.sv").write_text(testbench(module, ports, level["resets"], checked, args.after,
                                                  args.reader == "icarus" and args.source == "rtl"))
    run(["iverilog", "-g2012", "-o", folder / "reset.vvp", "-s", "reset_tb", *sources, folder / "reset_tb.sv"],
        folder / "iverilog.log", args.timeout)
    log = run(["vvp", "-n", folder / "reset.vvp"], folder / "vvp.log", args.timeout, cwd=folder)
    if "DONE" not in log.split():
        raise CannotRun(f"the simulation did not finish, see {folder / 'vvp.log'}")

    unknown = {}
    for line in log.splitlines():
        words = line.split()
        if words and words[0] == "XZ":
            first, count, _ = unknown.get(words[2], (int(words[1]), 0, ""))
            unknown[words[2]] = (first, count + 1, words[3])
    resets = ", ".join(f"{name} {length} cycles" for name, length in level["resets"].items())
    table = ["output                  first  cycles  last value"] + [
        f"{name:22s} {first:6d} {count:7d}  {value}" for name, (first, count, value) in sorted(unknown.items())]
    report.expect(not unknown, f"{len(checked)} control outputs known for {args.after} cycles after {resets}"
                  if not unknown else f"{len(unknown)} of {len(checked)} control outputs X or Z after reset: "
                  + ", ".join(sorted(unknown)[:8]))
    report.note("not checked: " + ", ".join(sorted(level["data"])))
    return report.finish("\n".join(table))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", choices=sorted(LEVELS), required=True)
    parser.add_argument("--source", choices=["rtl", "netlist"], default="rtl")
    parser.add_argument("--reader", choices=["yosys", "icarus"], default="yosys",
                        help="rtl source: how the RTL reaches Icarus")
    parser.add_argument("--odb", help="netlist source: the level's database")
    parser.add_argument("--netlist", help="netlist source: the level's netlist, in place of --odb")
    parser.add_argument("--lane-odb", help="netlist source, top only: the lane's database")
    parser.add_argument("--lane-netlist", help="netlist source, top only: the lane's netlist")
    parser.add_argument("--after", type=int, default=64, help="cycles checked after the longest reset")
    parser.add_argument("--out", required=True)
    parser.add_argument("--timeout", type=int, default=3600)
    args = parser.parse_args()

    def body():
        if args.source == "netlist" and not (args.odb or args.netlist):
            raise CannotRun("the netlist source needs --odb or --netlist")
        if args.source == "netlist" and args.level == "top" and not (args.lane_odb or args.lane_netlist):
            raise CannotRun("the top's netlist needs the lane's too")
        return check(args)

    return main_guard(f"reset_sim {args.level}", body, args.out)


if __name__ == "__main__":
    sys.exit(main())
