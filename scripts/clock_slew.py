#!/usr/bin/env python3
# ------------------------------------------------------------------
# clock_slew.py    clock slew at every tree sink, by corner and mode
# ------------------------------------------------------------------

import argparse
import re
import sys
from pathlib import Path

from check_common import (PLATFORM, ROOT, CannotRun, Report, main_guard, need_file, openroad_script,
                          platform_libs, sram_libs)

SRAMS = {"lane": ["fakeram7_128x64", "fakeram7_64x256"], "top": ["fakeram_256x64", "fakeram7_256x32"]}

# Sign-off holds clock-path slew to 60 ps at the typical corner on
# asap7 when the constraints set no limit of their own.
SIGNOFF_LIMIT_PS = 60.0
SIGNOFF_CORNER = "typical"


def sdc_limit(path):
    """The tightest set_max_transition -clock_path of an SDC, in ps."""
    limits = []
    for line in need_file(path, "SDC").read_text().splitlines():
        line = line.split("#")[0]
        if "set_max_transition" in line and "-clock_path" in line:
            value = re.search(r"set_max_transition\s+(?:-\S+\s+)*([0-9.]+)", line)
            if not value:
                raise CannotRun(f"{path}: unparsed clock-path limit '{line.strip()}'")
            limits.append(float(value.group(1)))
    return min(limits) if limits else None


def session(args, folder, mode, corner):
    name = f"{mode}_{corner}"
    libraries = platform_libs(corner) + sram_libs(SRAMS[args.level])
    if args.level == "top":
        libraries.append(str(need_file(Path(args.lane_views) / f"rse_lane_{corner}.lib", "lane Liberty")))
    rows = folder / f"{name}.rpt"
    log = openroad_script(ROOT / "flow/common/clock_slew.tcl", folder / f"{name}.log", args.timeout, {
        "SLEW_DB": str(need_file(args.odb, "database")),
        "SLEW_LIBS": " ".join(libraries),
        "SLEW_SDC": str(ROOT / f"flow/rse_{args.level}/{mode}.sdc"),
        "SLEW_SPEF": str(need_file(args.spef, "SPEF")) if args.spef else "",
        "SLEW_RC": str(PLATFORM / "setRC.tcl"),
        "SLEW_REPORT": str(rows),
    })
    figures = dict(line.split()[1:3] for line in log.splitlines() if line.startswith("SLEW ") and len(line.split()) == 3)
    if figures.get("done") != "1":
        raise CannotRun(f"{name}: the session did not finish, see {folder / (name + '.log')}")
    sinks = []
    for number, line in enumerate(rows.read_text().splitlines(), 1):
        words = line.split()
        try:
            sinks.append((float(words[2]), words[0], words[1]))
        except (IndexError, ValueError):
            raise CannotRun(f"{rows}:{number}: unparsed line '{line}'")
    if not sinks or len(sinks) != int(figures["sinks"]):
        raise CannotRun(f"{name}: {len(sinks)} sinks written, the session counted {figures.get('sinks')}")
    return sinks, int(figures["unclocked"])


def check(args):
    folder = Path(args.out).resolve()
    report = Report(f"clock_slew {args.level}", folder)
    if not args.spef:
        report.note("parasitics estimated from placement (no --spef)")
    table = ["mode   corner   sinks  limit   worst  over  worst sink"]
    for mode in args.modes:
        limit = sdc_limit(ROOT / f"flow/rse_{args.level}/{mode}.sdc")
        for corner in args.corners:
            judged = limit if limit is not None else (SIGNOFF_LIMIT_PS if corner == SIGNOFF_CORNER else None)
            sinks, unclocked = session(args, folder, mode, corner)
            worst = max(sinks)
            over = [s for s in sinks if judged is not None and s[0] > judged]
            table.append(f"{mode:6s} {corner:7s} {len(sinks):6d} {str(judged or '-'):>6s} {worst[0]:7.1f} "
                         f"{len(over):5d}  {worst[1]} ({worst[2]})")
            label = f"{mode} {corner}"
            report.expect(unclocked == 0, f"{label}: {len(sinks)} sinks clocked, {unclocked} without a clock")
            if judged is None:
                report.note(f"{label}: worst {worst[0]:.1f} ps, reported only (no limit at this corner)")
            else:
                source = "SDC" if limit is not None else "sign-off"
                report.expect(not over, f"{label}: worst {worst[0]:.1f} ps against the {source} limit of "
                              f"{judged:.0f} ps" + (f", {len(over)} sinks over" if over else ""))
            (folder / f"{mode}_{corner}_over.txt").write_text(
                "".join(f"{value:.1f} {pin} {cell}\n" for value, pin, cell in sorted(over, reverse=True)))
    print("\n".join(table))
    return report.finish("\n".join(table))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", choices=["lane", "top"], required=True)
    parser.add_argument("--odb", required=True, help="a database with its clock tree built")
    parser.add_argument("--spef", help="parasitics; without it they are estimated from placement")
    parser.add_argument("--lane-views", help="top only: the folder with rse_lane_<corner>.lib")
    parser.add_argument("--modes", nargs="+", default=["func", "shift"])
    parser.add_argument("--corners", nargs="+", default=["slow", "fast", "typical"],
                        choices=["slow", "fast", "typical"])
    parser.add_argument("--out", required=True)
    parser.add_argument("--timeout", type=int, default=1800)
    args = parser.parse_args()

    def body():
        if args.level == "top" and not args.lane_views:
            raise CannotRun("the top needs --lane-views")
        return check(args)

    return main_guard(f"clock_slew {args.level}", body, args.out)


if __name__ == "__main__":
    sys.exit(main())
