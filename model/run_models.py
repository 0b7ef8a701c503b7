#!/usr/bin/env python3
# ------------------------------------------------------------------
# run_models.py    self-test and protocol model runs with expectations
# ------------------------------------------------------------------

import argparse
import os
import re
import shutil
import subprocess
import sys
import time

import trace_table

ROOT    = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
THREADS = 4
LIMIT   = 300

# ---- configurations --------------------------------------------------
# Each run overrides constants of a model and names its outcome: None
# for no error, or a pattern that the verifier's error message must
# match. A run that takes longer than LIMIT seconds fails.
RUNS = [
    ("traffic_rules",       "link_protocol.m",   {}, None),
    ("traffic_alternate",   "link_protocol.m",   {"ALTERNATE": "true"},
     r'liveness property "every flit reduced" violated'),
    ("traffic_open_three",  "link_protocol.m",   {"OPEN_LIMIT": "3"},
     r'invariant "parking can drain" failed'),
    ("traffic_fill_order",  "link_protocol.m",   {"FILL_ORDER": "false"},
     r'invariant "parking can drain" failed'),
    ("link_disable",        "link_protocol.m",   {"TRAFFIC": "false"}, None),
    ("link_reset_only",     "link_protocol.m",
     {"TRAFFIC": "false", "DISABLE_MIN": "16"}, None),
    ("link_short_disable",  "link_protocol.m",
     {"TRAFFIC": "false", "DISABLE_MIN": "4"},
     r"credit beyond the receiver's places|\"credits conserved\" failed"),
    ("tracker_fixed",       "tracker_pipeline.m", {}, None),
    ("tracker_after",       "tracker_pipeline.m",
     {"READY_FREE": "3", "WB_FREE": "3", "COUNT_AFTER": "true"}, None),
    ("tracker_live",        "tracker_pipeline.m",
     {"CHUNKS": "3", "CHECK_LIVE": "true"}, None),
    ("tracker_ready_three", "tracker_pipeline.m",
     {"READY_FREE": "3", "WB_FREE": "3"},
     r"admitted request finds no entry"),
    ("tracker_split",       "tracker_pipeline.m", {"WB_FREE": "3"},
     r'invariant "lane without ready writes back" failed'),
    ("tracker_shared_word", "tracker_pipeline.m",
     {"READY_FREE": "3", "WB_FREE": "3", "SHARED_WORD": "true"},
     r"entry completes before its last request"),
]


def configure(source, overrides):
    text = open(source).read()
    for name, value in overrides.items():
        text, count = re.subn(r"^(\s+%s\s+:\s+)[^;]+;" % name,
                              r"\g<1>%s;" % value, text, flags=re.M)
        if count != 1:
            raise SystemExit("constant %s not found once in %s" % (name, source))
    return text


def run(command, log, limit):
    with open(log, "w") as handle:
        try:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT,
                                    timeout=limit)
        except subprocess.TimeoutExpired:
            return None
    return result.returncode


def error_message(log):
    text = open(log, errors="replace").read()
    match = re.search(r"error trace for the error:\s*\n\s*(.+)", text)
    if match:
        return match.group(1).strip()
    match = re.search(r"(liveness property .+ violated)", text)
    return match.group(1).strip() if match else ""


def states(log):
    match = re.search(r"(\d+) states, \d+ rules fired in (\d+)s", open(log).read())
    return (int(match.group(1)), int(match.group(2))) if match else (0, 0)


def write_trace(base, kind):
    with open(base + ".log", errors="replace") as handle:
        message, steps = trace_table.parse(handle)
    with open(base + ".trace.txt", "w") as handle:
        for line in trace_table.lines(message, steps, kind):
            handle.write(line + "\n")


def murphi(name, model, overrides, expected, build, flip):
    source = os.path.join(ROOT, "model", model)
    base   = os.path.join(build, name)
    with open(base + ".m", "w") as handle:
        handle.write(configure(source, overrides))

    if run(["rumur", "--quiet", "--threads", str(THREADS),
            "--deadlock-detection", "off", "--colour", "off",
            base + ".m", "--output", base + ".c"], base + ".gen.log", 120) != 0:
        return False, "rumur failed, see %s.gen.log" % base
    if run(["cc", "-std=c11", "-O2", "-mcx16", base + ".c", "-o", base,
            "-lpthread"], base + ".cc.log", 300) != 0:
        return False, "cc failed, see %s.cc.log" % base

    start  = time.time()
    code   = run([base], base + ".log", LIMIT)
    spent  = time.time() - start
    if code is None:
        return False, "timed out after %d s" % LIMIT
    count, _ = states(base + ".log")
    message  = error_message(base + ".log")
    if message:
        write_trace(base, "tracker" if model.startswith("tracker") else "raw")

    if expected is None:
        good = code == 0 and "No error found" in open(base + ".log").read()
        what = "no error" if good else "error: %s" % (message or "exit %d" % code)
    else:
        good = code != 0 and re.search(expected, message) is not None
        what = "expected error: %s" % message if good else \
               "wrong outcome: %s" % (message or "no error")
    if flip:
        good = not good
    return good, "%-60s %9d states %6.0f s" % (what, count, spent)


def self_test(flip):
    plain = subprocess.run([sys.executable, "-m", "model.test_model"], cwd=ROOT,
                           capture_output=True, text=True)
    wrong = subprocess.run([sys.executable, "-m", "model.test_model",
                            "--wrong-expectation"], cwd=ROOT,
                           capture_output=True, text=True)
    good = plain.returncode == 0 and wrong.returncode != 0
    if flip:
        good = not good
    what = "passes, and fails on the wrong expectation" if \
        plain.returncode == 0 and wrong.returncode != 0 else \
        "self-test exit %d, with wrong expectation exit %d" % (plain.returncode,
                                                               wrong.returncode)
    return good, what


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", default=os.path.join(ROOT, "build", "model"))
    parser.add_argument("--only", nargs="*", help="names of the runs to make")
    parser.add_argument("--flip", action="store_true",
                        help="invert every expectation, so that the runner fails")
    options = parser.parse_args()

    for tool in ("rumur", "cc"):
        if shutil.which(tool) is None:
            print("FAIL %s is not installed" % tool)
            return 1
    os.makedirs(options.build, exist_ok=True)

    failures = 0
    if not options.only or "self_test" in options.only:
        good, what = self_test(options.flip)
        print("%-4s %-20s %s" % ("ok" if good else "FAIL", "self_test", what), flush=True)
        failures += not good

    for name, model, overrides, expected in RUNS:
        if options.only and name not in options.only:
            continue
        good, what = murphi(name, model, overrides, expected, options.build,
                            options.flip)
        print("%-4s %-20s %s" % ("ok" if good else "FAIL", name, what), flush=True)
        failures += not good

    print("model: %d failed" % failures)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
