#!/usr/bin/env python3
# ------------------------------------------------------------------
# trace_table.py    counterexample trace of a verifier as cycle table
# ------------------------------------------------------------------

import re
import sys

RULE  = re.compile(r'^Rule "([^"]+)"(.*) fired\.$')
VALUE = re.compile(r"^([A-Za-z_][\w\[\]\.]*):(.*)$")


def parse(lines):
    """Return the error message and a list of (rule, params, state)."""
    message = ""
    steps   = []
    state   = {}
    inside  = False
    for line in lines:
        line = line.rstrip("\n")
        if "error trace for the error" in line:
            inside = True
            continue
        if not inside:
            continue
        text = line.strip()
        if not message and text and not text.startswith(("Startstate", "Rule")):
            message = text
            continue
        if text.startswith("Startstate"):
            steps.append(("start", {}, state))
            continue
        match = RULE.match(text)
        if match:
            params = {}
            for item in match.group(2).split(","):
                if ":" in item:
                    key, value = item.split(":", 1)
                    params[key.strip()] = value.strip()
            state = dict(state)
            steps.append((match.group(1), params, state))
            continue
        if text.startswith("End of the error trace"):
            break
        match = VALUE.match(text)
        if match and steps:
            state[match.group(1)] = match.group(2)
    return message, steps


def get(state, name, default="-"):
    value = state.get(name, default)
    return default if value == "Undefined" else value


# ---- tracker pipeline --------------------------------------------
def tracker_row(params, state, lanes=2, entries=8):
    cells = []
    for lane in range(lanes):
        pick = int(params.get("pick%d" % lane, "0"))
        dec  = "-" if pick == 0 else "c%d%s" % ((pick - 1) // 2,
                                                 "AG" if (pick - 1) % 2 else "RS")
        table = []
        for slot in range(entries):
            base = "entries[%d][%d]" % (lane, slot)
            if base + ".valid" not in state:
                break
            if get(state, base + ".valid") != "true":
                table.append("..")
                continue
            pend = ""
            if get(state, base + ".desc") != "LOAD_NONE":
                pend += "d"
            if get(state, base + ".arr") != "LOAD_NONE":
                pend += "a"
            table.append("c%s%s%s%s" % (get(state, base + ".chunk"),
                                        "AG" if get(state, base + ".phase") == "1" else "RS",
                                        get(state, base + ".count"), pend))
        ready = "%s%s" % ("T" if get(state, "ready_trk[%d]" % lane) == "true" else ".",
                          "L" if get(state, "ready_lane[%d]" % lane) == "true" else ".")
        cells += [dec, ready, " ".join(table)]
    words = sorted(name[6:].split("]")[0] + ("AG" if name.endswith("[1].valid") else "RS")
                   for name, value in state.items()
                   if name.startswith("words[") and name.endswith(".valid") and value == "true")
    cells.append(",".join("c" + w for w in words) or "-")
    return cells


# Each row is the state at the end of a cycle. The last row is the
# cycle in which the error occurred, with the updates made before it.
def lines(message, steps, kind):
    if not steps:
        return ["no error trace"]
    out = [message]
    previous = {}
    for cycle, (rule, params, state) in enumerate(steps):
        if kind == "tracker":
            if rule == "start":
                out.append("%-5s | %-6s %-3s %-40s | %-6s %-3s %-24s | %s"
                           % ("cycle", "dec0", "rdy", "lane 0 entries", "dec1", "rdy",
                              "lane 1 entries", "words"))
                continue
            out.append("%-5d | %-6s %-3s %-40s | %-6s %-3s %-24s | %s"
                       % tuple([cycle - 1] + tracker_row(params, state)))
        else:
            changed = {k: v for k, v in state.items() if previous.get(k) != v}
            out.append("%3d %s %s" % (cycle, rule,
                                      " ".join("%s=%s" % kv for kv in params.items())))
            for key in sorted(changed):
                out.append("      %s = %s" % (key, changed[key]))
            previous = state
    return out


def main():
    if len(sys.argv) < 2:
        sys.exit("usage: trace_table.py LOG [tracker|raw]")
    kind = sys.argv[2] if len(sys.argv) > 2 else "raw"
    with open(sys.argv[1], errors="replace") as handle:
        message, steps = parse(handle)
    print("\n".join(lines(message, steps, kind)))


if __name__ == "__main__":
    main()
