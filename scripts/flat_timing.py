#!/usr/bin/env python3
# ------------------------------------------------------------------
# flat_timing.py    flat timing of the top across lane boundaries
# ------------------------------------------------------------------

import argparse
import gzip
import json
import re
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

from check_common import ROOT, CannotRun, Report, main_guard, need_file, platform_libs, run, sram_libs

SRAMS = ["fakeram7_128x64", "fakeram7_64x256", "fakeram_256x64", "fakeram7_256x32"]
LANES = [f"u_lane{n}" for n in range(4)]
CORNERS = {"slow": "SS", "fast": "FF"}
CLASSES = ["top", "lane", "crossing"]
FIGURES = ["spef_seconds", "unannotated", "partial", "floating", "instances", "lane_pins",
           "setup_wns", "setup_tns", "setup_top", "setup_lane", "setup_crossing",
           "hold_wns", "hold_tns", "hold_top", "hold_lane", "hold_crossing", "untimed_lane_pins", "done"]

# The kit's clock gate puts the condition ENA | SE on its falling arc.
# Where case analysis holds a gate open, as scan_enable does in shift,
# OpenSTA then drops the gate's plain arc and times the gated clock
# wrongly, so copies without the condition are read, as in sign-off.
GATE_CONDITION = re.compile(r'(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";')


def libraries(folder, corner):
    found = []
    for path in map(Path, platform_libs(corner) + sram_libs(SRAMS)):
        opener = gzip.open if path.suffix == ".gz" else open
        with opener(path, "rt", errors="replace") as handle:
            text, count = GATE_CONDITION.subn(r"\1", handle.read())
        if count:
            path = folder / "liberty" / path.name.removesuffix(".gz")
            path.parent.mkdir(parents=True, exist_ok=True)
            path.write_text(text)
        found.append(str(path))
    return found


# ==================================================================
# inputs
# ==================================================================

def signoff_inputs(args):
    """The netlist and the parasitics of each corner that each level's
    sign-off run timed, checked against the level's database."""
    inputs = {}
    for level, folder, database in (("top", args.top_signoff, args.top_db), ("lane", args.lane_signoff, args.lane_db)):
        folder = Path(folder).resolve()
        netlist = need_file(folder / "layout" / "final.v", f"{level} sign-off netlist")
        if database and need_file(database, f"{level} database").stat().st_mtime > netlist.stat().st_mtime:
            raise CannotRun(f"{level} sign-off in {folder} is older than {database}: run sign-off again")
        spefs = {corner: need_file(folder / "parasitics" / f"{CORNERS[corner]}.spef", f"{level} {corner} SPEF")
                 for corner in args.corners}
        inputs[level] = {"netlist": netlist, "spef": spefs, "folder": folder}
    return inputs


def signoff_slack(folder, mode, corner):
    """Setup and hold slack in ps of the level's own sign-off run."""
    try:
        figures = json.loads((Path(folder) / "report.json").read_text())["figures"]
        return [1000 * figures[f"{side}_slack_{mode}_{CORNERS[corner]}_ns"] for side in ("setup", "hold")]
    except (OSError, ValueError, KeyError):
        return [None, None]


# ==================================================================
# one session a mode and corner
# ==================================================================

def session(args, folder, mode, corner, inputs, libs):
    name = f"{mode}_{corner}"
    top_spef = "" if args.no_parasitics else str(inputs["top"]["spef"][corner])
    lane_spef = "" if args.no_parasitics else str(inputs["lane"]["spef"][corner])
    env = {
        "FLAT_LIBS": " ".join(libs[corner]),
        "FLAT_MACRO_CELLS": " ".join(SRAMS),
        "FLAT_TOP_NETLIST": str(inputs["top"]["netlist"]),
        "FLAT_LANE_NETLIST": str(inputs["lane"]["netlist"]),
        "FLAT_SDC": str(need_file(Path(args.sdc_dir).resolve() / f"{mode}.sdc", "SDC")),
        "FLAT_TOP_SPEF": top_spef,
        "FLAT_LANE_SPEFS": " ".join(f"{lane} {lane_spef}" for lane in LANES) if lane_spef else "",
        "FLAT_IDEAL_CLOCKS": "1" if args.ideal_clocks else "0",
        "FLAT_REPORT": str(folder / f"{name}.rpt"),
    }
    log = folder / f"{name}.log"
    text = run(["sta", "-no_init", "-no_splash", "-threads", "4", "-exit", ROOT / "flow/common/flat_timing.tcl"],
               log, args.timeout, env=env, cwd=ROOT)
    figures = {"reference": [], "unannotated_driver": [], "untimed_lane_pin": []}
    for line in text.splitlines():
        words = line.split(maxsplit=2)
        if len(words) == 3 and words[0] == "FLAT":
            if words[1] in figures and isinstance(figures[words[1]], list):
                figures[words[1]].append(words[2])
            else:
                figures[words[1]] = words[2]
    missing = [key for key in FIGURES if key not in figures]
    if missing:
        raise CannotRun(f"{name}: sta gave no {', '.join(missing)}, see {log}")
    if "Error:" in text:
        raise CannotRun(f"{name}: sta reported an error, see {log}")
    return figures


def slack(value):
    return None if value == "none" else float(value)


def cell(value):
    return f"{'-':>8s}" if value is None else f"{value:8.1f}"


# ==================================================================
# check
# ==================================================================

def check(args):
    folder = Path(args.out).resolve()
    report = Report("flat_timing", folder)
    inputs = signoff_inputs(args)
    if args.no_parasitics:
        print("flat_timing: NOTE --no-parasitics: wires carry no RC, so these figures are not sign-off figures")
        report.fail("run without parasitics (--no-parasitics)")
    if args.ideal_clocks:
        print("flat_timing: NOTE --ideal-clocks: clocks are ideal, as before the clock tree is built")
        report.fail("run with ideal clocks (--ideal-clocks)")

    # ---- sessions, two at a time ---------------------------------
    libs = {corner: libraries(folder, corner) for corner in args.corners}
    cases = [(mode, corner) for mode in args.modes for corner in args.corners]
    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        futures = {case: pool.submit(session, args, folder, *case, inputs, libs) for case in cases}
        results = {case: future.result() for case, future in futures.items()}

    # ---- figures -------------------------------------------------
    table = ["                 ------------------ setup ------------------  ------------------- hold ------------------",
             "mode   corner         WNS      TNS      top     lane crossing      WNS      TNS      top     lane crossing",
             ]
    alone = ["mode   corner    top setup  top hold lane setup lane hold   (each level's own sign-off)"]
    for mode, corner in cases:
        figures = results[(mode, corner)]
        label = f"{mode} {corner}"
        row = {}
        for side in ("setup", "hold"):
            row[side] = [slack(figures[f"{side}_{key}"]) for key in ("wns", "tns", *CLASSES)]
        table.append(f"{mode:6s} {corner:6s} " + " ".join(cell(value) for value in row["setup"] + row["hold"]))
        alone.append(f"{mode:6s} {corner:6s} " + "  ".join(
            cell(value) for value in signoff_slack(inputs["top"]["folder"], mode, corner)
            + signoff_slack(inputs["lane"]["folder"], mode, corner)))

        for side in ("setup", "hold"):
            wns, tns, *classes = row[side]
            crossing = classes[-1]
            report.expect(wns >= 0, f"{label}: {side} WNS {wns:.1f} ps, TNS {tns:.1f} ps")
            report.expect(crossing is not None, f"{label}: {side} through a lane pin "
                          + ("not found" if crossing is None else f"{crossing:.1f} ps"))
            worst = min((value for value in classes if value is not None), default=None)
            report.expect(worst is not None and abs(worst - wns) < 0.05,
                          f"{label}: {side} WNS {wns:.1f} ps, worst of the top, lane and crossing paths "
                          + ("none" if worst is None else f"{worst:.1f} ps"))
        report.expect(int(figures["lane_pins"]) > 0,
                      f"{label}: {figures['lane_pins']} lane pins, {figures['instances']} instances")
        unannotated, partial = int(figures["unannotated"]), int(figures["partial"])
        report.expect(unannotated == 0 and partial == 0,
                      f"{label}: {unannotated} loaded nets unannotated, {partial} partly annotated"
                      + "".join(f"\n        {name}" for name in figures["unannotated_driver"]))
        report.note(f"{label}: {figures['floating']} drivers without a load, parasitics read in "
                    f"{figures['spef_seconds']} s")
        untimed = int(figures["untimed_lane_pins"])
        report.expect(untimed == 0, f"{label}: {untimed} lane pins without a timed path"
                      + "".join(f"\n        {name}" for name in figures["untimed_lane_pin"]))
        for line in figures["reference"]:
            report.note(f"{label}: port budgets against {line} ps")

    text = "\n".join(table) + "\n\n" + "\n".join(alone)
    print(text)
    return report.finish(text)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top-signoff", required=True, help="the top's sign-off folder")
    parser.add_argument("--lane-signoff", required=True, help="the sign-off folder of the lane that the top holds")
    parser.add_argument("--top-db", help="the top's database, which sign-off must not be older than")
    parser.add_argument("--lane-db", help="the lane's database, which sign-off must not be older than")
    parser.add_argument("--no-parasitics", action="store_true", help="development only: no SPEF is read")
    parser.add_argument("--ideal-clocks", action="store_true", help="development only: before the clock tree")
    parser.add_argument("--modes", nargs="+", default=["func", "shift"])
    parser.add_argument("--sdc-dir", default=str(ROOT / "flow/rse_top"), help="the folder of MODE.sdc")
    parser.add_argument("--corners", nargs="+", default=["slow", "fast"], choices=list(CORNERS))
    parser.add_argument("--jobs", type=int, default=2, choices=[1, 2], help="sessions at a time, 4 threads each")
    parser.add_argument("--out", required=True)
    parser.add_argument("--timeout", type=int, default=3600)
    args = parser.parse_args()
    return main_guard("flat_timing", lambda: check(args), args.out)


if __name__ == "__main__":
    sys.exit(main())
