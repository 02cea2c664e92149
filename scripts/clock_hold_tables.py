#!/usr/bin/env python3
# ============================================================================
# clock_hold_tables.py
# Tables of the hold buffer, skew and correlation sessions
# ============================================================================

import re
import statistics
import sys
from collections import Counter, defaultdict
from pathlib import Path

MODES = ["func", "bist", "scan_capture", "scan_shift"]
CORNERS = ["ss", "tt", "ff"]
CLASSES = ["scan across gates", "scan under one gate", "functional", "port", "sram", "no path"]
FIELDS = {
    "chain": 7, "reach": 4, "path": 16, "nopath": 4, "latency": 3, "reference": 3, "slack": 3,
    "sink": 14, "cell": 10, "layer": 4, "clock_nets": 3, "end": 7, "leaf": 3,
}


def fail(text):
    sys.exit(f"clock_hold_tables: {text}")


def rows(path):
    """Rows of a session file by kind; every line must be a known kind."""
    if not path.exists():
        fail(f"{path} not found")
    found = defaultdict(list)
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split("\t")
        if fields[0] not in FIELDS or len(fields) != FIELDS[fields[0]]:
            fail(f"{path}:{number}: line not parsed: {line[:120]}")
        found[fields[0]].append(fields[1:])
    return found


def spread(values):
    """Median, 90th percentile and extremes of a list, in a fixed order."""
    if not values:
        return None
    ordered = sorted(values)
    p90 = ordered[min(len(ordered) - 1, int(round(0.9 * (len(ordered) - 1))))]
    return statistics.median(ordered), p90, ordered[0], ordered[-1], statistics.fmean(ordered)


def table(title, header, body, note=None):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *body)] if body else [len(h) for h in header]
    lines = [title, ""]
    lines.append("  ".join(str(cell).rjust(width) if index else str(cell).ljust(width)
                           for index, (cell, width) in enumerate(zip(header, widths))))
    lines.append("  ".join("-" * width for width in widths))
    for row in body:
        lines.append("  ".join(str(cell).rjust(width) if index else str(cell).ljust(width)
                               for index, (cell, width) in enumerate(zip(row, widths))))
    if note:
        lines += ["", note]
    return "\n".join(["```"] + lines + ["```", ""])


def short(gate):
    if gate.startswith("none:"):
        return "ungated (" + gate[5:] + ")"
    return gate.replace("\\", "").replace(".u_icg", "").replace("/u_", "/")


def f1(value):
    return "-" if value is None else f"{value:.1f}"


# ----------------------------------------------------------------------------
# Hold buffers
# ----------------------------------------------------------------------------
def path_class(path):
    end_name, lib_pin, end_kind, start_kind, launch_gate, capture_gate = (
        path["end"], path["lib_pin"], path["end_kind"], path["start_kind"], path["launch_gate"], path["capture_gate"])
    if end_kind == "port" or start_kind == "port":
        return "port"
    if end_kind == "macro" or start_kind == "macro":
        return "sram"
    if lib_pin == "SI":
        return "scan across gates" if launch_gate != capture_gate else "scan under one gate"
    return "functional"


def hold_section(folder, out):
    sessions = {}
    for mode in MODES:
        sessions[mode, "ff"] = rows(folder / f"hold_{mode}_ff.tsv")
    sessions["func", "ss"] = rows(folder / "hold_func_ss.tsv")
    base = sessions["func", "ff"]
    latency = {corner: {pin: float(value) for pin, value in sessions["func", corner]["latency"]}
               for corner in ("ff", "ss")}

    chains = {}
    for head, members, exits, endpoints, delay, names in base["chain"]:
        chains[head] = {"members": int(members), "exits": int(exits), "endpoints": int(endpoints),
                        "delay": None if delay == "none" else float(delay), "paths": [], "ends": []}
    for head, end, lib_pin in base["reach"]:
        chains[head]["ends"].append(end)
    for fields in base["path"]:
        (head, end, lib_pin, end_kind, slack, start, start_kind, launch_clock, capture_clock,
         launch_pin, launch_gate, launch_latency, capture_pin, capture_gate, capture_latency) = fields
        chains[head]["paths"].append({
            "end": end, "lib_pin": lib_pin, "end_kind": end_kind, "slack": float(slack), "start": start,
            "start_kind": start_kind, "launch_pin": launch_pin, "launch_gate": launch_gate,
            "capture_pin": capture_pin, "capture_gate": capture_gate,
            "clocks": f"{launch_clock}>{capture_clock}"})
    buffers = sum(chain["members"] for chain in chains.values())

    reached = {end for chain in chains.values() for end in chain["ends"]}
    # Every chain is counted under its worst path.
    by_class = defaultdict(lambda: {"buffers": 0, "chains": 0, "ends": set(), "paths": []})
    for head, chain in chains.items():
        if not chain["paths"]:
            entry = by_class["no path"]
            entry["buffers"] += chain["members"]
            entry["chains"] += 1
            entry["ends"].update(chain["ends"])
            continue
        worst = min(chain["paths"], key=lambda path: path["slack"])
        chain["class"] = path_class(worst)
        chain["worst"] = worst
        entry = by_class[chain["class"]]
        entry["buffers"] += chain["members"]
        entry["chains"] += 1
        entry["ends"].update(chain["ends"])
        entry["paths"].append(worst)

    out.append("## 1. Hold buffers\n")
    out.append(f"Hold buffers (instances named holdN by repair_timing): {buffers} in {len(chains)} chains "
               f"reaching {len(reached)} endpoints; {len(base['nopath'])} chains have no timed hold path "
               f"through them at FF in func.\n")

    # Class table with mode, skew at FF and SS
    body = []
    for name in CLASSES:
        if name not in by_class:
            continue
        entry = by_class[name]
        skews = {}
        for corner in ("ff", "ss"):
            values = []
            for path in entry["paths"]:
                launch = latency[corner].get(path["launch_pin"])
                capture = latency[corner].get(path["capture_pin"])
                if launch is None or capture is None:
                    fail(f"no {corner} arrival for {path['launch_pin']} or {path['capture_pin']}")
                values.append(capture - launch)
            skews[corner] = spread(values)
        row = [name, entry["buffers"], entry["chains"], len(entry["ends"])]
        for corner in ("ff", "ss"):
            stats = skews[corner]
            row += ["-"] * 4 if stats is None else [f1(stats[0]), f1(stats[1]), f1(stats[3]), f1(stats[2])]
        body.append(row)
    body.append(["total", buffers, len(chains), len(reached)] + [""] * 8)
    out.append("Each chain is put in the class of its worst hold path at FF in func (extracted SPEF). The skew "
               "is the capture clock pin's arrival less the launch clock pin's (mean of early and late arrival, "
               "ps); positive means the capture clock is later, which costs hold. Port paths count from the "
               "SDC's reference register.\n")
    out.append(table("Table 1.1  Hold buffers by path class, with launch-to-capture skew (ps)",
                     ["class", "buffers", "chains", "endpoints", "FF med", "FF p90", "FF max", "FF min",
                      "SS med", "SS p90", "SS max", "SS min"], body))

    # Mode: timed per mode, and slack without the chain
    out.append("The mode column rests on two readings. First, which sign-off mode times the endpoint at all "
               "(a slack at FF in that mode's session). Second, the slack that the endpoint would have without "
               "its chain, estimated as the mode's slack less the chain's delay; a negative figure means the "
               "mode needs the chain. Removing a chain also changes the load on its driver, which the estimate "
               "ignores, so this column is an inference.\n")
    body = []
    for name in CLASSES:
        if name not in by_class or name == "no path":
            continue
        row = [name]
        for mode in MODES:
            slacks = {end: value for end, value in sessions[mode, "ff"]["slack"]}
            delays = {fields[0]: None if fields[4] == "none" else float(fields[4])
                      for fields in sessions[mode, "ff"]["chain"]}
            timed = 0
            needed = 0
            worst = None
            for head, chain in chains.items():
                if chain.get("class") != name:
                    continue
                value = slacks.get(chain["worst"]["end"], "none")
                if value == "none":
                    continue
                timed += 1
                value = float(value)
                worst = value if worst is None else min(worst, value)
                delay = delays.get(head)
                if delay is not None and value - delay < 0:
                    needed += 1
            row += [timed, needed, f1(worst)]
        body.append(row)
    header = ["class"]
    for mode in MODES:
        header += [f"{mode} timed", "needs", "worst"]
    out.append(table("Table 1.2  Chains by mode at FF: chains whose endpoint the mode times, chains the mode "
                     "needs (slack less chain delay < 0), worst slack (ps)", header, body))

    # Buffers per endpoint
    per_end = Counter()
    for chain in chains.values():
        for end in chain["ends"]:
            per_end[end] += chain["members"]
    bins = [(1, 1), (2, 2), (3, 3), (4, 4), (5, 9), (10, 19), (20, 10 ** 9)]
    body = []
    for low, high in bins:
        ends = [count for count in per_end.values() if low <= count <= high]
        label = str(low) if low == high else (f"{low}-{high}" if high < 10 ** 9 else f"{low}+")
        body.append([label, len(ends), sum(ends)])
    stats = spread(list(per_end.values()))
    out.append(table("Table 1.3  Hold buffers per endpoint (buffers on the chains that reach it)",
                     ["buffers", "endpoints", "buffers total"], body,
                     f"Median {stats[0]:.0f}, 90th percentile {stats[1]:.0f}, maximum {stats[3]:.0f} "
                     f"buffers per endpoint over {len(per_end)} endpoints."))
    worst_ends = sorted(per_end.items(), key=lambda item: -item[1])[:10]
    out.append(table("Table 1.4  Endpoints with the most hold buffers",
                     ["endpoint", "buffers", "class"],
                     [[end, count, ", ".join(sorted({c.get("class", "no path") for c in chains.values()
                                                     if end in c["ends"]}))]
                      for end, count in worst_ends]))

    # Clock-gate pairs
    pairs = defaultdict(lambda: [0, 0, []])
    for chain in chains.values():
        if "worst" not in chain:
            continue
        worst = chain["worst"]
        key = (short(worst["launch_gate"]), short(worst["capture_gate"]))
        pairs[key][0] += chain["members"]
        pairs[key][1] += 1
        launch = latency["ss"][worst["launch_pin"]]
        capture = latency["ss"][worst["capture_pin"]]
        pairs[key][2].append(capture - launch)
    body = []
    for (launch, capture), (count, number, skews) in sorted(pairs.items(), key=lambda item: -item[1][0])[:15]:
        body.append([launch, capture, count, number, f1(statistics.median(skews)), f1(max(skews))])
    out.append(table("Table 1.5  Top 15 clock-gate pairs (launch gate, capture gate) by hold buffers, with "
                     "SS skew (ps)", ["launch gate", "capture gate", "buffers", "chains", "SS skew med",
                                      "SS skew max"], body,
                     f"{len(pairs)} gate pairs in all; {sum(1 for k in pairs if k[0] != k[1])} of them "
                     f"pair two different gates."))
    return chains


# ----------------------------------------------------------------------------
# Skew
# ----------------------------------------------------------------------------
def skew_session(path):
    found = rows(path)
    sinks = []
    for fields in found["sink"]:
        (pin, group, port, gate, latency, levels, to_gate, delaybuf, port_delay, ctrl_delay,
         split, sram_buffer, cells) = fields
        sinks.append({"pin": pin, "group": group, "port": port, "gate": gate, "latency": float(latency),
                      "levels": int(levels), "to_gate": int(to_gate), "delaybuf": int(delaybuf),
                      "port_delay": int(port_delay), "ctrl_delay": int(ctrl_delay), "split": int(split),
                      "cells": cells.split(",")})
    cells = {}
    for name, master, port, depth, parent, in_latency, out_latency, fanout_cells, fanout_sinks in found["cell"]:
        cells[name] = {"master": master, "port": port, "depth": int(depth), "parent": parent,
                       "in": float(in_latency), "out": float(out_latency), "cells": int(fanout_cells),
                       "sinks": int(fanout_sinks)}
    return {"sinks": sinks, "cells": cells, "layers": found["layer"], "clock_nets": found["clock_nets"]}


def branch_of(sink, trunk):
    """First cell below the trunk on the sink's path."""
    for cell in sink["cells"]:
        if cell not in trunk:
            return cell
    return sink["cells"][-1]


def skew_section(folder, out):
    final = {corner: skew_session(folder / f"skew_final_{corner}.tsv") for corner in CORNERS}
    cts = {corner: skew_session(folder / f"skew_cts_{corner}.tsv") for corner in CORNERS}

    def flop_mean(session, port="clk"):
        values = [s["latency"] for s in session["sinks"] if s["port"] == port and s["group"] != "sram"]
        return statistics.fmean(values), min(values), max(values), len(values)

    out.append("## 2. Clock skew\n")
    body = []
    for label, sessions in (("routed, SPEF", final), ("CTS, placement estimate", cts)):
        for corner in CORNERS:
            mean, low, high, count = flop_mean(sessions[corner])
            macros = [s["latency"] for s in sessions[corner]["sinks"] if s["group"] == "sram"]
            ctrl = flop_mean(sessions[corner], "ctrl_clk")
            body.append([label, corner.upper(), count, f1(mean), f1(low), f1(high), f1(high - low),
                         f1(max(macros) - min(macros)), f1(ctrl[0] - mean)])
    out.append(table("Table 2.1  clk register arrival (ps) on the routed database with extracted SPEF and on "
                     "the CTS database with placement estimates (M5 clock wire)",
                     ["database", "corner", "registers", "mean", "min", "max", "skew", "SRAM spread",
                      "ctrl_clk - clk"], body))

    # Trunk: from the clk port to the first cell that feeds more than one cell
    session = final["ss"]
    cells = session["cells"]
    roots = [name for name, cell in cells.items() if cell["parent"] == "" and cell["port"] == "clk"]
    if len(roots) != 1:
        fail(f"clk port drives {len(roots)} tree cells")
    trunk = []
    name = roots[0]
    children = defaultdict(list)
    for child, cell in cells.items():
        if cell["parent"]:
            children[cell["parent"]].append(child)
    while True:
        trunk.append(name)
        if len(children[name]) != 1 or cells[name]["sinks"]:
            break
        name = children[name][0]
    split = trunk[-1]
    body = []

    def trunk_row(section, name):
        row = [section, name, cells[name]["master"], len(children[name]), cells[name]["sinks"]]
        for corner in CORNERS:
            row.append(f1(final[corner]["cells"][name]["out"]))
        row.append(f1(cts["ss"]["cells"][name]["out"]) if name in cts["ss"]["cells"] else "-")
        return row

    for name in trunk:
        body.append(trunk_row("root", name))
    # Each side of the split, down to its own first split
    for child in children[split]:
        name = child
        while True:
            body.append(trunk_row(f"below {child}", name))
            if len(children[name]) != 1 or cells[name]["sinks"]:
                break
            name = children[name][0]
    out.append(table("Table 2.2  Trunk: clk port to the top-level split, and each side of the split down to "
                     "its next split; arrival at each cell output (ps)",
                     ["section", "cell", "master", "cells driven", "sinks driven", "SS", "TT", "FF", "CTS SS"],
                     body, f"The top-level split is {split}, which drives {len(children[split])} tree cells."))

    # Trunk insertion at the clock gates by the cells ahead of them
    by_depth = defaultdict(list)
    for name, cell in cells.items():
        if cell["master"].startswith("ICG") and cell["port"] == "clk":
            by_depth[cell["depth"] - 1].append(name)
    body = []
    for depth in sorted(by_depth):
        names = by_depth[depth]
        row = [depth, len(names)]
        for corner in CORNERS:
            values = [final[corner]["cells"][name]["in"] for name in names]
            row += [f1(statistics.fmean(values)), f1(min(values)), f1(max(values))] if corner == "ss" \
                else [f1(statistics.fmean(values))]
        row.append(f1(statistics.fmean(cts["ss"]["cells"][name]["in"] for name in names)))
        body.append(row)
    out.append(table("Table 2.2a  Trunk insertion at the clock gates' CLK pins, by the number of tree cells "
                     "ahead of the gate (ps)",
                     ["cells ahead", "gates", "SS mean", "SS min", "SS max", "TT mean", "FF mean", "CTS SS mean"],
                     body))

    # Branches under the split
    trunk_set = set(trunk)
    body = []
    branches = defaultdict(list)
    for sink in session["sinks"]:
        if sink["port"] == "clk":
            branches[branch_of(sink, trunk_set)].append(sink)
    clk_mean = flop_mean(final["ss"])[0]
    for branch, members in sorted(branches.items(), key=lambda item: -len(item[1])):
        values = [s["latency"] for s in members]
        groups = Counter(s["group"] for s in members)
        gates = len({s["gate"] for s in members if s["gate"] != "none"})
        body.append([branch, len(members), gates, ", ".join(f"{k} {v}" for k, v in sorted(groups.items())),
                     f1(statistics.fmean(values)), f1(min(values)), f1(max(values)),
                     f1(statistics.fmean(values) - clk_mean)])
    out.append(table("Table 2.3  Branches under the top-level split at SS (ps)",
                     ["branch", "sinks", "gates", "groups", "mean", "min", "max", "vs clk mean"], body))

    # Groups
    def group_rows(key_of, wanted):
        result = {}
        for corner in CORNERS:
            for label, sessions in (("final", final), ("cts", cts)):
                grouped = defaultdict(list)
                for sink in sessions[corner]["sinks"]:
                    key = key_of(sink)
                    if key is not None and wanted(sink):
                        grouped[key].append(sink)
                result[label, corner] = grouped
        return result

    def group_key(sink):
        if sink["group"] == "gated":
            return sink["gate"]
        return sink["group"]

    grouped = group_rows(group_key, lambda sink: True)
    means = {corner: flop_mean(final[corner])[0] for corner in CORNERS}
    cts_means = {corner: flop_mean(cts[corner])[0] for corner in CORNERS}
    summary = []
    for key in ["ungated", "port_delay", "sram", "ctrl_clk"] + ["gated"]:
        if key == "gated":
            members = [s for s in session["sinks"] if s["group"] == "gated"]
        else:
            members = grouped["final", "ss"].get(key, [])
        if not members:
            continue
        row = [key, len(members)]
        for corner in CORNERS:
            pins = {s["pin"] for s in members}
            values = [s["latency"] for s in final[corner]["sinks"] if s["pin"] in pins]
            row += [f1(statistics.fmean(values)), f1(statistics.fmean(values) - means[corner])]
        pins = {m["pin"] for m in members}
        cts_values = [s["latency"] for s in cts["ss"]["sinks"] if s["pin"] in pins]
        levels = [s["levels"] for s in members]
        row += [f"{min(levels)}-{max(levels)}", f1(min(s["latency"] for s in members)),
                f1(max(s["latency"] for s in members)),
                f1(statistics.fmean(cts_values)) if cts_values else "-",
                f1(statistics.fmean([s["latency"] for s in members]) - statistics.fmean(cts_values))
                if cts_values else "-"]
        cts_fast = [s["latency"] for s in cts["ff"]["sinks"] if s["pin"] in pins]
        routed_fast = [s["latency"] for s in final["ff"]["sinks"] if s["pin"] in pins]
        row.append(f1(statistics.fmean(routed_fast) - statistics.fmean(cts_fast)) if cts_fast else "-")
        summary.append(row)
    out.append(table("Table 2.4  Sink groups: mean arrival and offset from the clk register mean at each corner, "
                     "levels (cells from the port), SS range, and CTS estimate at SS (ps)",
                     ["group", "sinks", "SS mean", "SS off", "TT mean", "TT off", "FF mean", "FF off",
                      "levels", "SS min", "SS max", "CTS SS", "routed-CTS SS", "routed-CTS FF"], summary,
                     "ungated excludes the registers behind port-register delay buffers (port_delay); gated "
                     "is every register behind one of the clock gates, detailed per gate in Table 2.5; "
                     "ctrl_clk offsets are against the clk register mean."))

    # Levels and the builder's balance buffers
    body = []
    for label, key in (("levels", "levels"), ("delaybuf_* on path", "delaybuf"), ("clock_split_* on path", "split")):
        values_by = defaultdict(list)
        for sink in session["sinks"]:
            if sink["port"] == "clk" and sink["group"] != "sram":
                values_by[sink[key]].append(sink["pin"])
        for count in sorted(values_by):
            pins = set(values_by[count])
            row = [label, count, len(pins)]
            for corner in ("ss", "ff"):
                values = [s["latency"] for s in final[corner]["sinks"] if s["pin"] in pins]
                row += [f1(statistics.fmean(values) - means[corner]), f1(min(values)), f1(max(values))]
            body.append(row)
    out.append(table("Table 2.4a  clk registers by levels (cells from the port), by the tree builder's balance "
                     "buffers (delaybuf_*) and by the slew repair's repeaters and clones (clock_split_*) on the "
                     "path; off = mean less the clk register mean (ps)",
                     ["count of", "n", "registers", "SS off", "SS min", "SS max", "FF off", "FF min", "FF max"],
                     body))

    # Per gate
    gates = sorted({s["gate"] for s in session["sinks"] if s["group"] == "gated"},
                   key=lambda gate: statistics.fmean(s["latency"] for s in grouped["final", "ss"][gate]))
    body = []
    early = late = 0
    for gate in gates:
        members = grouped["final", "ss"][gate]
        values = [s["latency"] for s in members]
        gate_cell = cells[gate]
        mean = statistics.fmean(values)
        levels = [s["levels"] for s in members]
        row = [short(gate), len(members), f"{min(levels)}-{max(levels)}", gate_cell["depth"] - 1,
               f1(gate_cell["in"]), f1(gate_cell["out"] - gate_cell["in"]), f1(mean - gate_cell["out"]),
               f1(mean), f1(min(values)), f1(max(values)), f1(mean - means["ss"])]
        for corner in ("tt", "ff"):
            other = [s["latency"] for s in grouped["final", corner][gate]]
            row.append(f1(statistics.fmean(other) - means[corner]))
        cts_members = grouped["cts", "ss"].get(gate, [])
        if cts_members:
            cts_mean = statistics.fmean(s["latency"] for s in cts_members)
            row += [f1(cts_mean), f1(mean - cts_mean)]
        else:
            row += ["-", "-"]
        early += mean < means["ss"]
        late += mean >= means["ss"]
        body.append(row)
    out.append(table(f"Table 2.5  The {len(gates)} clock-gate groups at SS, earliest first (ps). trunk = arrival "
                     "at the gate's CLK pin, gate = CLK to GCLK, branch = mean sink less GCLK; off = group mean "
                     "less the clk register mean; levels = cells from the port to the sink; buffers ahead = "
                     "cells from the port to the gate",
                     ["gate", "sinks", "levels", "buffers ahead", "trunk", "gate", "branch", "mean", "min",
                      "max", "SS off", "TT off", "FF off", "CTS SS", "routed-CTS"], body,
                     f"{early} gate groups have their mean before the clk register mean at SS and {late} after."))

    # SRAM clock pins
    body = []
    for sink in sorted(grouped["final", "ss"]["sram"], key=lambda s: s["latency"]):
        row = [sink["pin"], short(sink["gate"]), sink["levels"], f1(sink["latency"]),
               f1(sink["latency"] - means["ss"])]
        gate_members = grouped["final", "ss"].get(sink["gate"], [])
        row.append(f1(sink["latency"] - statistics.fmean(s["latency"] for s in gate_members)) if gate_members else "-")
        for corner in ("tt", "ff"):
            other = next(s for s in final[corner]["sinks"] if s["pin"] == sink["pin"])
            row.append(f1(other["latency"] - means[corner]))
        cts_sink = next((s for s in cts["ss"]["sinks"] if s["pin"] == sink["pin"]), None)
        row += [f1(cts_sink["latency"]) if cts_sink else "-",
                f1(sink["latency"] - cts_sink["latency"]) if cts_sink else "-"]
        body.append(row)
    out.append(table("Table 2.6  SRAM clock pins at SS (ps): offset from the clk register mean and from the "
                     "mean of the registers behind the same gate",
                     ["pin", "gate", "levels", "SS", "SS off", "vs gate regs", "TT off", "FF off", "CTS SS",
                      "routed-CTS"], body))

    # Port-register delay buffers and ctrl_clk
    body = []
    for key, label in (("port_delay", "behind port_delay_*"), ("ctrl_clk", "ctrl_clk registers")):
        members = grouped["final", "ss"].get(key, [])
        by_count = defaultdict(list)
        for sink in members:
            by_count[sink["port_delay"] if key == "port_delay" else sink["ctrl_delay"]].append(sink)
        for count, group in sorted(by_count.items()):
            values = [s["latency"] for s in group]
            pins = {s["pin"] for s in group}
            row = [label, count, len(group), f"{min(s['levels'] for s in group)}-{max(s['levels'] for s in group)}",
                   f1(statistics.fmean(values)), f1(min(values)), f1(max(values)),
                   f1(statistics.fmean(values) - means["ss"])]
            for corner in ("tt", "ff"):
                other = [s["latency"] for s in final[corner]["sinks"] if s["pin"] in pins]
                row.append(f1(statistics.fmean(other) - means[corner]))
            cts_values = [s["latency"] for s in cts["ss"]["sinks"] if s["pin"] in pins]
            row.append(f1(statistics.fmean(values) - statistics.fmean(cts_values)) if cts_values else "-")
            body.append(row)
    out.append(table("Table 2.7  Registers behind the port-register delay buffers and the ctrl_clk balance "
                     "buffers, by the number of those buffers on the path (ps; off = against the clk register "
                     "mean)", ["group", "delay buffers", "sinks", "levels", "SS mean", "SS min", "SS max",
                               "SS off", "TT off", "FF off", "routed-CTS"], body))

    # Wire by layer
    lengths = defaultdict(dict)
    for kind, layer, length in final["ss"]["layers"]:
        lengths[layer][kind] = float(length)
    if not lengths:
        fail("no wire lengths in skew_final_ss.tsv")
    clock_total = sum(v.get("clock", 0.0) for v in lengths.values())
    all_total = sum(sum(v.values()) for v in lengths.values())
    body = []
    for layer in sorted(lengths, key=lambda name: int(re.sub(r"\D", "", name) or 0)):
        clock = lengths[layer].get("clock", 0.0)
        total = clock + lengths[layer].get("signal", 0.0)
        body.append([layer, f"{clock:.0f}", f"{100 * clock / clock_total:.1f}", f"{total:.0f}",
                     f"{100 * total / all_total:.1f}"])
    body.append(["total", f"{clock_total:.0f}", "100.0", f"{all_total:.0f}", "100.0"])
    out.append(table("Table 2.8  Routed wire length by layer in the final database (um)",
                     ["layer", "clock nets", "clock %", "all nets", "all %"], body,
                     f"The clock network has {final['ss']['clock_nets'][0][0]} nets (walked from the clock "
                     f"ports through buffers and gates); {final['ss']['clock_nets'][0][1]} nets in the "
                     f"database carry the CLOCK signal type."))


# ----------------------------------------------------------------------------
# Hold correlation
# ----------------------------------------------------------------------------
def correlation_section(folder, out):
    out.append("## 3. Hold correlation, global-route estimate against extraction\n")
    body = []
    details = {}
    for mode in MODES:
        extracted = rows(folder / f"corr_spef_{mode}_ff.tsv")
        estimated = rows(folder / f"corr_grt_{mode}_ff.tsv")
        estimate = {fields[0]: fields for fields in estimated["end"]}
        worst = sorted(extracted["end"], key=lambda fields: float(fields[1]))[:100]
        losses = []
        clock = []
        capture = []
        data = []
        missing = 0
        for fields in worst:
            other = estimate.get(fields[0])
            if other is None:
                missing += 1
                continue
            losses.append(float(other[1]) - float(fields[1]))
            data.append(float(other[2]) - float(fields[2]))
            clock.append(float(other[3]) - float(fields[3]))
            capture.append(float(other[4]) - float(fields[4]))
        stats = spread(losses)
        body.append([mode, len(worst), missing, f1(float(worst[0][1])), f1(float(worst[-1][1])),
                     f1(stats[2]), f1(stats[0]), f1(stats[1]), f1(stats[3]), f1(stats[4]),
                     f1(statistics.median(data)), f1(statistics.median(clock)), f1(statistics.median(capture))])
        details[mode] = (worst, estimate)
    out.append(table("Table 3.1  Worst 100 hold endpoints at FF per mode: loss = slack on the global-route "
                     "estimate (5_1_grt.odb) less slack on the extracted SPEF (6_final.odb), ps",
                     ["mode", "endpoints", "not in estimate", "worst SPEF", "100th SPEF", "loss min",
                      "loss median", "loss p90", "loss max", "loss mean", "arrival est-SPEF med",
                      "required est-SPEF med", "capture clock est-SPEF med"], body,
                     "A positive loss means the estimate was more optimistic than the extraction. "
                     "Required time at a hold check is the capture clock arrival plus uncertainty and hold "
                     "time, so its change is the capture clock's."))
    worst, estimate = details["func"]
    body = []
    for fields in worst[:25]:
        other = estimate.get(fields[0])
        body.append([fields[0], fields[5], f1(float(other[1])) if other else "-", f1(float(fields[1])),
                     f1(float(other[1]) - float(fields[1])) if other else "-"])
    out.append(table("Table 3.2  The 25 worst hold endpoints at FF in func (ps)",
                     ["endpoint", "startpoint", "estimate", "SPEF", "loss"], body))

    # Leaf valid path, side by side
    reports = {}
    for label in ("grt", "spef"):
        path = folder / f"corr_{label}_func_ff.tsv.leaf.rpt"
        if not path.exists():
            fail(f"{path} not found")
        reports[label] = path.read_text()
    leaf = {label: rows(folder / f"corr_{label}_func_{corner}.tsv")["leaf"][0]
            for label in ("grt", "spef") for corner in ("ff",)}
    out.append(leaf_table(reports))
    body = []
    for corner in ("ff", "ss"):
        for label in ("grt", "spef"):
            hold, setup = rows(folder / f"corr_{label}_func_{corner}.tsv")["leaf"][0]
            body.append([corner.upper(), "global-route estimate" if label == "grt" else "extracted SPEF",
                         hold, setup])
    out.append(table("Table 3.4  leaf_valid -> u_leaf_ingress/queue_write, func mode (ps)",
                     ["corner", "parasitics", "hold slack", "setup slack"], body))


LINE = re.compile(r"^\s*(?:(\d+)\s+)?(?:(-?[\d.]+)\s+)?(?:(-?[\d.]+)\s+)?(-?[\d.]+)\s+(-?[\d.]+)\s+([\^v])\s+(\S+)\s+\((.+)\)$")


EXTRA = re.compile(r"^\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(?:[\^v] )?(input external delay|clock uncertainty|"
                   r"clock reconvergence pessimism|library hold time)$")


def path_points(text):
    """Pins of the hold report (min, the first report) with incremental delay and time."""
    block = text.split("Path Type: max")[0]
    sections = block.split("data arrival time")
    if len(sections) < 2:
        fail("leaf report has no data arrival")
    points = []
    for part, label in ((sections[0], "data"), (sections[1], "capture")):
        for line in part.splitlines():
            extra = EXTRA.match(line)
            if extra:
                points.append((label, extra.group(3), "", float(extra.group(1)), float(extra.group(2))))
                continue
            if not re.search(r"[\^v] \S+ \(", line):
                continue
            match = LINE.match(line)
            if not match:
                fail(f"leaf report line not parsed: {line}")
            delay, time, pin, cell = match.group(4), match.group(5), match.group(7), match.group(8)
            points.append((label, pin, cell, float(delay), float(time)))
    return points


def leaf_table(reports):
    grt = path_points(reports["grt"])
    spef = path_points(reports["spef"])
    keys = []
    for label, pin, *_ in grt + spef:
        if (label, pin) not in keys:
            keys.append((label, pin))
    grt_map = {(p[0], p[1]): p for p in grt}
    spef_map = {(p[0], p[1]): p for p in spef}
    body = []
    slacks = {}
    for name, text in reports.items():
        match = re.search(r"^\s+(-?[\d.]+)\s+slack \(", text.split("Path Type: max")[0], re.M)
        if not match:
            fail(f"leaf report ({name}) has no slack")
        slacks[name] = float(match.group(1))
    for label, pin in keys:
        a = grt_map.get((label, pin))
        b = spef_map.get((label, pin))
        cell = (a or b)[2]
        body.append([label, pin, cell, f1(a[3]) if a else "-", f1(a[4]) if a else "-",
                     f1(b[3]) if b else "-", f1(b[4]) if b else "-",
                     f1(b[3] - a[3]) if a and b else "-"])
    body.append(["", "slack", "", "", f1(slacks["grt"]), "", f1(slacks["spef"]), f1(slacks["spef"] - slacks["grt"])])
    return table("Table 3.3  leaf_valid -> u_leaf_ingress/queue_write$_SDFF_PP0_/D at FF, func: hold path on "
                 "the global-route estimate and on the extracted SPEF (ps). data = launch reference clock and "
                 "data path, capture = capture clock path",
                 ["part", "pin", "cell", "est incr", "est time", "SPEF incr", "SPEF time", "SPEF-est"], body)


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: clock_hold_tables.py SESSION_FOLDER OUTPUT")
    folder = Path(sys.argv[1])
    out = [f"Generated by scripts/clock_hold_tables.py from the session files of {folder.name}/; do not edit.\n"]
    hold_section(folder, out)
    skew_section(folder, out)
    correlation_section(folder, out)
    Path(sys.argv[2]).write_text("\n".join(out))


if __name__ == "__main__":
    main()
