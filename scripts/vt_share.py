#!/usr/bin/env python3
# ------------------------------------------------------------------
# vt_share.py    SLVT share of a level's layout against its limit
# ------------------------------------------------------------------

import argparse
import os
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True, choices=["lane", "top"])
    parser.add_argument("--odb", required=True)
    parser.add_argument("--limit", required=True, type=float, help="percent of logic cells")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    if not Path(args.odb).is_file():
        print(f"FAIL  {args.level}: no database {args.odb}")
        return 1

    # ---- count ---------------------------------------------------
    env = dict(os.environ, VT_DB=str(args.odb), VT_SLVT_MAX=str(args.limit),
               VT_REPORT=str(out / "vt.rpt"))
    try:
        result = subprocess.run(["openroad", "-exit", "-no_init", "-no_splash", "-threads", "4",
                                 str(ROOT / "flow/common/vt_count.tcl")],
                                env=env, capture_output=True, text=True, timeout=1800)
    except (OSError, subprocess.TimeoutExpired) as error:
        print(f"FAIL  {args.level}: count did not run: {error}")
        return 1
    log = result.stdout + result.stderr
    (out / "vt.log").write_text(log)

    # ---- verdict -------------------------------------------------
    # Only the count's own closing line decides; anything else fails.
    within = re.search(r"FLW-0923\] (SLVT holds \S+ of \d+ cells, within \S+)", log)
    above = re.search(r"FLW-0922\] (SLVT holds \S+ of \d+ cells, above \S+)", log)
    if result.returncode == 0 and within and not above:
        print(f"PASS  {args.level}: {within.group(1)} ({args.odb})")
        return 0
    if above:
        print(f"FAIL  {args.level}: {above.group(1)} ({args.odb})")
    else:
        print(f"FAIL  {args.level}: no verdict from the count (exit {result.returncode})")
        print("\n".join(log.strip().splitlines()[-6:]))
    return 1


if __name__ == "__main__":
    sys.exit(main())
