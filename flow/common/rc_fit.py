#!/usr/bin/env python3
# ------------------------------------------------------------------
# rc_fit.py    net-by-net RC comparison and layer fit
# ------------------------------------------------------------------

import argparse
import os
import pickle
import re
import sys
from collections import defaultdict

import numpy as np

UNITS = {"PF": 1e3, "FF": 1.0, "OHM": 1.0, "KOHM": 1e3}


def fail(message):
    sys.exit(f"rc_fit: {message}")


def plain(name):
    return name.replace("\\", "")


# ==================================================================
# SPEF
# ==================================================================

def read_spef(path, full):
    """Per net: wire cap (fF), total R (ohm), and with full the Elmore
    delay (ps) from the driver to the farthest load."""
    names, nets = {}, {}
    c_unit = r_unit = None
    net = None
    section = None
    with open(path) as handle:
        for line in handle:
            if not line.strip():
                continue
            if line[0] == "*":
                words = line.split()
                key = words[0]
                if key == "*C_UNIT":
                    c_unit = float(words[1]) * UNITS[words[2].upper()]
                elif key == "*R_UNIT":
                    r_unit = float(words[1]) * UNITS[words[2].upper()]
                elif key == "*NAME_MAP":
                    section = "map"
                elif key == "*D_NET":
                    if c_unit is None or r_unit is None:
                        fail(f"{path}: no C_UNIT or R_UNIT before the first net")
                    name = plain(names.get(words[1], words[1]))
                    net = {"c": float(words[2]) * c_unit, "r": 0.0}
                    if full:
                        net.update(driver=None, loads=[], caps=defaultdict(float), edges=[])
                    nets[name] = net
                    section = None
                elif key in ("*CONN", "*CAP", "*RES"):
                    section = key
                elif key == "*END":
                    net, section = None, None
                elif section == "map" and len(words) == 2:
                    names[key] = words[1]
                elif section == "*CONN" and full:
                    pin, direction = words[1], words[2]
                    driving = (key == "*I" and direction == "O") or (key == "*P" and direction == "I")
                    if driving:
                        net["driver"] = pin
                    elif direction in ("I", "O"):
                        net["loads"].append(pin)
                continue
            if net is None:
                continue
            words = line.split()
            if section == "*RES":
                value = float(words[3]) * r_unit
                net["r"] += value
                if full:
                    net["edges"].append((words[1], words[2], value))
            elif section == "*CAP" and full:
                net["caps"][words[1]] += float(words[-1]) * c_unit
    if not nets:
        fail(f"{path}: no nets")
    if full:
        for net in nets.values():
            net["elmore"] = elmore(net)
            for key in ("loads", "caps", "edges"):
                del net[key]
    return nets


def elmore(net):
    # Coupling caps count as grounded at this net's node. Loops left by
    # the extractor are cut at the first edge that closes them.
    if net["driver"] is None or not net["loads"]:
        return None
    adjacent = defaultdict(list)
    for a, b, value in net["edges"]:
        adjacent[a].append((b, value))
        adjacent[b].append((a, value))
    order, parent, resistance = [net["driver"]], {net["driver"]: None}, {net["driver"]: 0.0}
    for node in order:
        for other, value in adjacent[node]:
            if other not in parent:
                parent[other] = node
                resistance[other] = value
                order.append(other)
    below = {node: net["caps"].get(node, 0.0) for node in order}
    for node in reversed(order[1:]):
        below[parent[node]] += below[node]
    delay = {net["driver"]: 0.0}
    for node in order[1:]:
        delay[node] = delay[parent[node]] + resistance[node] * below[node]
    reached = [delay[load] for load in net["loads"] if load in delay]
    return max(reached) * 1e-3 if reached else None


def cached(path, out):
    store = os.path.join(out, "extracted.pickle")
    stamp = (os.path.abspath(path), os.path.getmtime(path), os.path.getsize(path))
    if os.path.exists(store):
        with open(store, "rb") as handle:
            saved = pickle.load(handle)
        if saved["stamp"] == stamp:
            return saved["nets"]
    nets = read_spef(path, True)
    with open(store, "wb") as handle:
        pickle.dump({"stamp": stamp, "nets": nets}, handle)
    return nets


# ==================================================================
# route lengths and layer RC
# ==================================================================

def read_lengths(path, layers):
    lengths = {}
    with open(path) as handle:
        header = handle.readline().split()
        columns = [header.index(f"{layer}_wl") for layer in layers]
        for line in handle:
            words = line.split()
            if len(words) != len(header) or words[0] != "grt:":
                fail(f"{path}: cannot parse '{line.strip()}'")
            lengths[plain(words[1])] = np.array([float(words[i]) for i in columns])
    return lengths


def read_rc(path, layers):
    text = open(path).read()
    rc = {}
    for layer in layers:
        found = re.search(rf"set_layer_rc\s+-layer\s+{layer}\s+-resistance\s+(\S+)\s+-capacitance\s+(\S+)", text)
        if not found:
            fail(f"{path}: no RC for {layer}")
        rc[layer] = (float(found.group(1)), float(found.group(2)))
    return rc, text


def layer_class(length, layers):
    # Layers that carry at least a fifth of the net's route
    total = length.sum()
    return "+".join(layer for layer, part in zip(layers, length) if part >= 0.2 * total)


# ==================================================================
# main
# ==================================================================

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--ext", required=True)
    parser.add_argument("--rc", required=True)
    parser.add_argument("--layers", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--split", action="store_true")
    options = parser.parse_args()
    layers = options.layers.split()
    out = options.out

    lengths = read_lengths(os.path.join(out, "layers.txt"), layers)
    clocks = {plain(line.strip()) for line in open(os.path.join(out, "clock_nets.txt")) if line.strip()}
    estimate = read_spef(os.path.join(out, "base.spef"), True)
    extracted = cached(options.ext, out)

    # Every routed net of the estimate must be in the extraction.
    routed = [name for name in estimate if name in lengths and lengths[name].sum() > 0]
    missing = [name for name in routed if name not in extracted]
    if missing:
        fail(f"{len(missing)} routed nets have no extracted parasitics, first {missing[:5]}")
    unrouted = len(estimate) - len(routed)

    # ---- comparison ----------------------------------------------
    groups = defaultdict(lambda: np.zeros(6))
    with open(os.path.join(out, "nets.tsv"), "w") as handle:
        handle.write("net\tkind\tclass\tlength_um\tc_est_ff\tc_ext_ff\tr_est_ohm\tr_ext_ohm\telmore_est_ps\telmore_ext_ps\n")
        for name in routed:
            a, b = estimate[name], extracted[name]
            kind = "clock" if name in clocks else "signal"
            group = layer_class(lengths[name], layers)
            pair = a["elmore"] is not None and b["elmore"] is not None
            row = [a["c"], b["c"], a["r"], b["r"], a["elmore"] if pair else 0.0, b["elmore"] if pair else 0.0]
            for key in ("all", kind, f"{kind} {group}"):
                groups[key] += row
            handle.write(f"{name}\t{kind}\t{group}\t{lengths[name].sum():.2f}\t"
                         + "\t".join(f"{x:.5g}" for x in row) + "\n")

    count = defaultdict(int)
    for name in routed:
        count["all"] += 1
        kind = "clock" if name in clocks else "signal"
        count[kind] += 1
        count[f"{kind} {layer_class(lengths[name], layers)}"] += 1

    with open(os.path.join(out, "summary.txt"), "w") as handle:
        def say(text):
            print(text)
            handle.write(text + "\n")
        say(f"nets compared {len(routed)}, without global route {unrouted}")
        say(f"{'group':24} {'nets':>7} {'C est/ext':>10} {'R est/ext':>10} {'Elmore est/ext':>15} {'C ext fF':>11}")
        for key in sorted(groups, key=lambda k: (k not in ("all", "signal", "clock"), k)):
            if count[key] < 20:
                continue
            c_est, c_ext, r_est, r_ext, d_est, d_ext = groups[key]
            say(f"{key:24} {count[key]:7d} {c_est / c_ext:10.3f} {r_est / r_ext:10.3f} "
                f"{d_est / d_ext if d_ext else 0:15.3f} {c_ext:11.1f}")
        for line in open(os.path.join(out, "slack.txt")):
            say(line.strip())

    if not options.split:
        return

    # ---- fit -----------------------------------------------------
    # Each layer's share of a net's estimate is the rise when that
    # layer's RC is doubled. The rest (vias) stays as it is.
    rc, text = read_rc(options.rc, layers)
    share_c = {name: np.zeros(len(layers)) for name in routed}
    share_r = {name: np.zeros(len(layers)) for name in routed}
    for index, layer in enumerate(layers):
        doubled = read_spef(os.path.join(out, f"{layer}.spef"), False)
        for name in routed:
            share_c[name][index] = doubled[name]["c"] - estimate[name]["c"]
            share_r[name][index] = doubled[name]["r"] - estimate[name]["r"]

    factors = {}
    for kind in ("signal", "clock"):
        names = [n for n in routed if ("clock" if n in clocks else "signal") == kind]
        classes = defaultdict(list)
        for name in names:
            classes[layer_class(lengths[name], layers)].append(name)
        result = {}
        for quantity, share in (("c", share_c), ("r", share_r)):
            rows, targets = [], []
            kind_total = sum(extracted[n][quantity] for n in names)
            for members in classes.values():
                if len(members) < 20:
                    continue
                extracted_sum = sum(extracted[n][quantity] for n in members)
                fixed = sum(estimate[n][quantity] - share[n].sum() for n in members)
                # Relative error, weighted to the class's share of the
                # kind's extracted total so that small classes cannot
                # pull a layer off.
                weight = np.sqrt(extracted_sum / kind_total) / extracted_sum
                rows.append(sum(share[n] for n in members) * weight)
                targets.append((extracted_sum - fixed) * weight)
            # Layers with under 1% of this kind's estimate keep their value.
            # With too few classes (the top's clock), nets are fitted
            # one by one, weighted to their size.
            totals = np.array([sum(share[n][i] for n in names) for i in range(len(layers))])
            used = totals >= 0.01 * totals.sum()
            if len(rows) < used.sum() + 2:
                rows, targets = [], []
                for n in names:
                    weight = 1 / np.sqrt(max(extracted[n][quantity], 1e-9))
                    rows.append(share[n] * weight)
                    targets.append((extracted[n][quantity] - estimate[n][quantity] + share[n].sum()) * weight)
            matrix = np.array(rows)
            solution = np.ones(len(layers))
            solution[used] = np.linalg.lstsq(matrix[:, used], np.array(targets), rcond=None)[0]
            if (solution[used] <= 0).any():
                fail(f"{kind} {quantity}: fit gives a factor of zero or less: {solution}")
            result[quantity] = solution
            result[f"{quantity}_used"] = used
        factors[kind] = result

    with open(os.path.join(out, "fit.tsv"), "w") as handle:
        handle.write("kind\tlayer\tr_platform\tr_factor\tc_platform\tc_factor\n")
        for kind, result in factors.items():
            for index, layer in enumerate(layers):
                r, c = rc[layer]
                handle.write(f"{kind}\t{layer}\t{r:.5e}\t{result['r'][index]:.4f}\t{c:.5e}\t{result['c'][index]:.4f}"
                             f"\t{'used' if result['c_used'][index] else 'unused'}\n")
    print(open(os.path.join(out, "fit.tsv")).read())

    # ---- fitted layer RC -----------------------------------------
    # The signal and clock wire RC (placement and tree build) are the
    # fitted layers' mean, weighted by each kind's global-route length.
    fitted = {layer: (rc[layer][0] * factors["signal"]["r"][i], rc[layer][1] * factors["signal"]["c"][i])
              for i, layer in enumerate(layers)}
    lines = []
    for line in text.splitlines():
        found = re.match(r"set_layer_rc\s+-layer\s+(\S+)\s", line)
        if found and found.group(1) in fitted:
            r, c = fitted[found.group(1)]
            line = f"set_layer_rc -layer {found.group(1)} -resistance {r:.5E} -capacitance {c:.5E}"
        for kind, flag in (("signal", "-signal"), ("clock", "-clock")):
            if re.match(rf"set_wire_rc\s+{flag}\s", line):
                names = [n for n in routed if ("clock" if n in clocks else "signal") == kind]
                weight = sum(lengths[n] for n in names)
                weight = weight / weight.sum()
                r = sum(weight[i] * rc[l][0] * factors[kind]["r"][i] for i, l in enumerate(layers))
                c = sum(weight[i] * rc[l][1] * factors[kind]["c"][i] for i, l in enumerate(layers))
                line = f"set_wire_rc {flag} -resistance {r:.5E} -capacitance {c:.5E}"
        if not line.startswith("#"):
            lines.append(line)
    with open(os.path.join(out, "layer_rc.tcl"), "w") as handle:
        handle.write("\n".join(lines).strip() + "\n")


if __name__ == "__main__":
    main()
