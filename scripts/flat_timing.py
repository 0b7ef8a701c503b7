#!/usr/bin/env python3
# ------------------------------------------------------------------
# flat_timing.py    flat timing of the top across lane boundaries
# ------------------------------------------------------------------

import argparse
import sys
from pathlib import Path

from check_common import (ROOT, CannotRun, Report, main_guard, need_file, platform_libs, run, sram_libs,
                          write_netlist)

SRAMS = ["fakeram7_128x64", "fakeram7_64x256", "fakeram_256x64", "fakeram7_256x32"]
LANES = [f"u_lane{n}" for n in range(4)]
FIGURES = ["instances", "lane_pins", "setup_wns", "setup_tns", "setup_crossing",
           "hold_wns", "hold_tns", "hold_crossing", "done"]


def session(args, folder, mode, corner, netlists, spefs):
    name = f"{mode}_{corner}"
    env = {
        "FLAT_LIBS": " ".join(platform_libs(corner) + sram_libs(SRAMS)),
        "FLAT_SRAM_CELLS": " ".join(f"*/{sram}" for sram in SRAMS),
        "FLAT_TOP_NETLIST": str(netlists["top"]),
        "FLAT_LANE_NETLIST": str(netlists["lane"]),
        "FLAT_SDC": str(need_file(Path(args.sdc_dir) / f"{mode}.sdc", "SDC")),
        "FLAT_TOP_SPEF": str(spefs["top"]) if spefs else "",
        "FLAT_LANE_SPEFS": " ".join(f"{lane} {spefs[lane]}" for lane in LANES) if spefs else "",
        "FLAT_IDEAL_CLOCKS": "1" if args.ideal_clocks else "0",
        "FLAT_REPORT": str(folder / f"{name}.rpt"),
    }
    log = run(["sta", "-no_init", "-exit", ROOT / "flow/common/flat_timing.tcl"],
              folder / f"{name}.log", args.timeout, env=env)
    figures = {}
    for line in log.splitlines():
        words = line.split()
        if len(words) == 3 and words[0] == "FLAT":
            figures[words[1]] = words[2]
    missing = [key for key in FIGURES if key not in figures]
    if missing:
        raise CannotRun(f"{name}: sta gave no {', '.join(missing)}, see {folder / (name + '.log')}")
    if "Error:" in log:
        raise CannotRun(f"{name}: sta reported an error, see {folder / (name + '.log')}")
    return figures


def slack(value):
    return None if value == "none" else float(value)


def check(args):
    folder = Path(args.out).resolve()
    report = Report("flat_timing", folder)

    # ---- inputs -----------------------------------------------------
    netlists = {
        "top": need_file(args.top_netlist, "netlist") if args.top_netlist
        else write_netlist(args.top_odb, folder / "top.v", args.timeout),
        "lane": need_file(args.lane_netlist, "netlist") if args.lane_netlist
        else write_netlist(args.lane_odb, folder / "lane.v", args.timeout),
    }
    spefs = None
    if args.no_parasitics:
        print("flat_timing: NOTE --no-parasitics: wires carry no RC, so these figures are not sign-off figures")
        report.fail("run without parasitics (--no-parasitics)")
    else:
        if not args.top_spef or not args.lane_spef:
            raise CannotRun("give --top-spef and --lane-spef (one file, or one for each of the four lanes)")
        lane_spefs = args.lane_spef * 4 if len(args.lane_spef) == 1 else args.lane_spef
        if len(lane_spefs) != 4:
            raise CannotRun("--lane-spef takes one file or four")
        spefs = {"top": need_file(args.top_spef, "SPEF")}
        spefs.update({lane: need_file(path, "SPEF") for lane, path in zip(LANES, lane_spefs)})
    if args.ideal_clocks:
        print("flat_timing: NOTE --ideal-clocks: clocks are ideal, as before the clock tree is built")
        report.fail("run with ideal clocks (--ideal-clocks)")

    # ---- sessions, one corner each ------------------------------------
    table = ["mode   corner  setup WNS  setup TNS  crossing    hold WNS   hold TNS  crossing  (ps)"]
    for mode in args.modes:
        for corner in args.corners:
            figures = session(args, folder, mode, corner, netlists, spefs)
            annotation = (folder / f"{mode}_{corner}.rpt.annotation").read_text(errors="replace")
            row = [slack(figures[key]) for key in ("setup_wns", "setup_tns", "setup_crossing",
                                                  "hold_wns", "hold_tns", "hold_crossing")]
            table.append(f"{mode:6s} {corner:6s} " + " ".join(
                f"{value:10.1f}" if value is not None else f"{'none':>10s}" for value in row))
            label = f"{mode} {corner}"
            report.expect(row[0] >= 0, f"{label}: setup WNS {row[0]:.1f} ps, TNS {row[1]:.1f} ps")
            report.expect(row[3] >= 0, f"{label}: hold WNS {row[3]:.1f} ps, TNS {row[4]:.1f} ps")
            report.expect(int(figures["lane_pins"]) > 0, f"{label}: {figures['lane_pins']} lane boundary pins, "
                          f"{figures['instances']} instances")
            for side, value in (("setup", row[2]), ("hold", row[5])):
                report.expect(value is not None, f"{label}: worst {side} path across a lane boundary "
                              + (f"{value:.1f} ps" if value is not None else "not found"))
            if spefs:
                unannotated = [line for line in annotation.splitlines() if "unannotated" in line.lower()]
                report.note(f"{label}: {unannotated[0].strip() if unannotated else 'annotation summary not found'}")
    print("\n".join(table))
    return report.finish("\n".join(table))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top-odb")
    parser.add_argument("--top-netlist", help="in place of --top-odb")
    parser.add_argument("--lane-odb")
    parser.add_argument("--lane-netlist", help="in place of --lane-odb")
    parser.add_argument("--top-spef")
    parser.add_argument("--lane-spef", nargs="+", help="one SPEF for every lane, or one each for u_lane0 to u_lane3")
    parser.add_argument("--no-parasitics", action="store_true", help="development only: no SPEF is read")
    parser.add_argument("--ideal-clocks", action="store_true", help="development only: before the clock tree")
    parser.add_argument("--modes", nargs="+", default=["func", "shift"])
    parser.add_argument("--sdc-dir", default=str(ROOT / "flow/rse_top"), help="the folder of MODE.sdc")
    parser.add_argument("--corners", nargs="+", default=["slow", "fast"], choices=["slow", "fast"])
    parser.add_argument("--out", required=True)
    parser.add_argument("--timeout", type=int, default=1800)
    args = parser.parse_args()

    def body():
        if not (args.top_odb or args.top_netlist) or not (args.lane_odb or args.lane_netlist):
            raise CannotRun("give the top's and the lane's database or netlist")
        return check(args)

    return main_guard("flat_timing", body, args.out)


if __name__ == "__main__":
    sys.exit(main())
