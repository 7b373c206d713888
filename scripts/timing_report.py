#!/usr/bin/env python3
# ============================================================================
# timing_report.py : timing report tables from the flat sessions
# ============================================================================

import argparse
import csv
import re
import statistics
import sys
import textwrap
from pathlib import Path

MODES = ("func", "shift")
CORNERS = ("slow", "fast")

# Classes of the worst-path table, in order: key, label, home mode
CLASSES = (
    ("dm_inputs", "``dm_*`` inputs", "func"),
    ("dm_ready", "``dm_ready``", "func"),
    ("lane_to_band", "link, lane to band", "func"),
    ("band_to_lane", "link, band to lane", "func"),
    ("rd_req", "``rd_req_*`` inputs", "func"),
    ("rd_outputs", "``rd_resp_*``, ``rd_req_ready``", "func"),
    ("done", "``done_*``", "func"),
    ("ring_inputs", "``ring_in_*``", "func"),
    ("ring_outputs", "``ring_out_*``", "func"),
    ("ring_lanes", "ring, stop to stop", "func"),
    ("scan_inputs", "``scan_in*``", "shift"),
    ("scan_outputs", "``scan_out*``", "shift"),
    ("scan_chain", "scan chains", "shift"),
    ("rst_n", "``rst_n``", "func"),
    ("ring_rst_n", "``ring_rst_n``", "func"),
    ("synchronizers", "synchronizer outputs", "func"),
    ("asynchronous", "recovery and removal", "func"),
)

# Read path stages: key, label, capture edge
STAGES = (
    ("request_inputs", "``rd_req_*`` pins to buffer and issue registers", "e"),
    ("request_buffer", "request buffer to issue registers", "e + wait"),
    ("issue_to_lane", "issue registers to lane (``rq_*``)", "e+1"),
    ("lane_request", "request registers to SRAM port B", "e+2"),
    ("sram_read", "SRAM read to DOUT registers", "e+3"),
    ("lane_output", "DOUT to lane output registers", "e+4"),
    ("response", "lane (``rs_*``) to pin registers", "e+5"),
    ("response_outputs", "pin registers to ``rd_resp_*``", "after e+5"),
)

DIRECTIONS = (("lane_to_band", "lane to band"), ("band_to_lane", "band to lane"))
BINS = ((None, 0.0), (0.0, 0.1), (0.1, 0.2), (0.2, 0.3), (0.3, 0.5), (0.5, 1.0), (1.0, 2.0), (2.0, None))

# Fields of each record after its type: (name, kind), kind one of
# text, int, float, float- (a float or "-"), list (one or more texts)
RECORDS = {
    "session": (("mode", "text"), ("corner", "text"), ("run", "text")),
    "lane_case": (("port", "text"), ("value", "int")),
    "lane_clock": (("clock", "text"), ("period", "float"), ("setup", "float"), ("hold", "float")),
    "lane_budget": (("port", "text"), ("direction", "text"), ("clock", "text"), ("max", "float"), ("min", "float")),
    "lanes": (("names", "list"),),
    "annotation": (("unannotated", "int"), ("loaded", "int")),
    "synchronizers": (("names", "list"),),
    "class": (("key", "text"), ("delay", "text"), ("count", "int"), ("slack", "float-"),
              ("start", "text"), ("end", "text"), ("role", "text")),
    "stage": (("key", "text"), ("place", "text"), ("count", "int"), ("slack", "float-"),
              ("start", "text"), ("end", "text"), ("role", "text")),
    "lane_reference": (("lane", "text"), ("clock", "text"), ("count", "int"), ("late", "float"), ("early", "float")),
    "lane_seen": (("lane", "text"), ("port", "text"), ("direction", "text"), ("clock", "text"),
                  ("max", "float-"), ("min", "float-")),
    "lane_launch": (("lane", "text"), ("port", "text"), ("clock", "text"), ("max", "float-"), ("min", "float-")),
    "hold_cell": (("name", "text"), ("direction", "text"), ("cell", "text"), ("area", "float")),
    "hold_total": (("level", "text"), ("count", "int"), ("area", "float")),
    "hold": (("direction", "text"), ("lane", "text"), ("end", "text"), ("start", "text"), ("slack", "float"),
             ("nominal", "float"), ("band_cells", "int"), ("lane_cells", "int"), ("cell_delay", "float")),
    "end": (("count", "int"),),
}


class Failure(Exception):
    pass


def parse_field(kind, text, where):
    if kind in ("text", "list"):
        if not text:
            raise Failure(f"{where}: empty field")
        return text
    if kind == "float-" and text == "-":
        return None
    try:
        return int(text) if kind == "int" else float(text)
    except ValueError:
        raise Failure(f"{where}: '{text}' is not a number") from None


def read_session(path):
    if not path.is_file():
        raise Failure(f"{path} is missing")
    records = {}
    lines = path.read_text().splitlines()
    for number, line in enumerate(lines, 1):
        where = f"{path}:{number}"
        kind, *fields = line.split("\t")
        spec = RECORDS.get(kind)
        if spec is None:
            raise Failure(f"{where}: unparsed line '{line[:60]}'")
        if spec[-1][1] == "list":
            if len(fields) < len(spec):
                raise Failure(f"{where}: {kind} has no names")
            values = {spec[0][0]: fields}
        else:
            if len(fields) != len(spec):
                raise Failure(f"{where}: {kind} has {len(fields)} fields, not {len(spec)}")
            values = {name: parse_field(field_kind, field, where) for (name, field_kind), field in zip(spec, fields)}
        if kind == "end" and (values["count"] != number - 1 or number != len(lines)):
            raise Failure(f"{where}: end record does not close the file")
        records.setdefault(kind, []).append(values)
    if "end" not in records:
        raise Failure(f"{path}: no end record, the session did not finish")
    return records


def one(records, kind):
    if len(records.get(kind, [])) != 1:
        raise Failure(f"expected one {kind} record, found {len(records.get(kind, []))}")
    return records[kind][0]


def short(name):
    return f"``{name}``"


def number(value, digits=3, sign=True):
    if value is None:
        return "-"
    return f"{value:+.{digits}f}" if sign else f"{value:.{digits}f}"


def table(headers, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(headers, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(headers, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def section(name, paragraphs):
    text = [paragraph if paragraph.startswith("=") else textwrap.fill(paragraph, 100, break_on_hyphens=False)
            for paragraph in paragraphs]
    return "\n".join([f".. begin {name}", "", "\n\n".join(text), "", f".. end {name}", ""])


def write_csv(path, headers, rows):
    with path.open("w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(headers)
        writer.writerows(rows)


def port_group(port):
    base = re.sub(r"\[\d+\]$", "", port)
    for prefix in ("cl_", "xb_", "rq_", "rs_", "ring_in_", "ring_out_"):
        if base.startswith(prefix):
            return prefix + "*", base
    return port, port


# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
def check_sessions(sessions):
    for (mode, corner), records in sessions.items():
        label = f"{mode} {corner}"
        session = one(records, "session")
        if (session["mode"], session["corner"]) != (mode, corner):
            raise Failure(f"{label}: the file holds session {session['mode']} {session['corner']}")
        lanes = one(records, "lanes")["names"]
        classes = {(entry["key"], entry["delay"]): entry for entry in records.get("class", [])}
        for key, label_text, home in CLASSES:
            for delay in ("max", "min"):
                entry = classes.get((key, delay))
                if entry is None or entry["count"] == 0 or entry["slack"] is None:
                    raise Failure(f"{label}: class {key} ({delay}) is empty")
        stages = {(entry["key"], entry["place"]): entry for entry in records.get("stage", [])}
        for key, label_text, edge in STAGES:
            places = ["band"] if key.startswith(("request", "response_outputs")) else lanes
            for place in places:
                entry = stages.get((key, place))
                if entry is None or entry["count"] == 0 or entry["slack"] is None:
                    raise Failure(f"{label}: read path stage {key} ({place}) is empty")
        for direction, text in DIRECTIONS:
            for lane in lanes:
                if not any(entry["direction"] == direction and entry["lane"] == lane for entry in records.get("hold", [])):
                    raise Failure(f"{label}: no {text} hold path through {lane}")
        constant = {entry["port"] for entry in records.get("lane_case", [])}
        budgets = {entry["port"] for entry in records.get("lane_budget", [])}
        seen = records.get("lane_seen", [])
        if not seen:
            raise Failure(f"{label}: no lane port was read flat")
        for entry in seen:
            if (entry["max"] is None or entry["min"] is None) and entry["port"] not in constant:
                raise Failure(f"{label}: no path through {entry['lane']}/{entry['port']}")
        unread = sorted(budgets - {entry["port"] for entry in seen})
        if unread:
            raise Failure(f"{label}: lane port {unread[0]} has a budget but was not read flat")
        launches = {(entry["lane"], entry["port"]): entry for entry in records.get("lane_launch", [])}
        for entry in seen:
            if entry["direction"] != "output" or entry["max"] is None:
                continue
            launch = launches.get((entry["lane"], entry["port"]))
            if launch is None or launch["max"] is None or launch["min"] is None:
                raise Failure(f"{label}: no launch arrival at {entry['lane']}/{entry['port']}")
        annotation = one(records, "annotation")
        if annotation["loaded"]:
            raise Failure(f"{label}: {annotation['loaded']} drivers with loads have no parasitics")


# ----------------------------------------------------------------------------
# Tables
# ----------------------------------------------------------------------------
def classes_section(sessions, runs, csv_rows):
    def entry(mode, corner, key, delay):
        return next(item for item in sessions[(mode, corner)]["class"] if item["key"] == key and item["delay"] == delay)

    slack_rows = []
    path_rows = []
    for key, label, home in CLASSES:
        row = [label, str(entry("func", "slow", key, "max")["count"])]
        for mode in MODES:
            row += [number(entry(mode, "slow", key, "max")["slack"]),
                    number(entry(mode, "slow", key, "min")["slack"]),
                    number(entry(mode, "fast", key, "min")["slack"])]
            for corner in CORNERS:
                for delay in ("max", "min"):
                    item = entry(mode, corner, key, delay)
                    csv_rows.append([key, mode, corner, delay, item["count"], item["slack"], item["start"], item["end"], item["role"]])
        slack_rows.append(row)
        for corner, delay, check in (("slow", "max", "setup"), ("fast", "min", "hold")):
            item = entry(home, corner, key, delay)
            path_rows.append([label, f"{check}, {corner}", number(item["slack"]), short(item["start"]), short(item["end"]),
                              item["role"]])
    worst_setup = min((entry(mode, "slow", key, "max")["slack"], mode) for key, _, _ in CLASSES for mode in MODES)
    worst_hold = min((entry(mode, corner, key, "min")["slack"], mode, corner)
                     for key, _, _ in CLASSES for mode in MODES for corner in CORNERS)
    return section("classes", [
        f"The following table gives the worst slack of each class of paths in ns, flat on {runs}. Setup is read "
        "at the slow corner and hold at the slow and fast corners, each mode in a session of its own. Paths "
        "counts the endpoints of the class in func mode at the slow corner.",
        table(["Class", "Paths", "func setup", "func hold slow", "func hold fast",
               "shift setup", "shift hold slow", "shift hold fast"], slack_rows),
        f"Over these classes the least setup slack is {number(worst_setup[0])} ns ({worst_setup[1]} mode) and "
        f"the least hold slack {number(worst_hold[0])} ns ({worst_hold[1]} mode, {worst_hold[2]} corner).",
        "The worst path of each class is given in the following table, in func mode except for the scan "
        "classes, which are read in shift mode. Register names are given without the suffix that synthesis "
        "appends to them.",
        table(["Class", "Check", "Slack", "Start", "End", "Type"], path_rows),
    ])


def read_path_section(sessions, runs, csv_rows):
    records = sessions[("func", "slow")]
    lanes = one(records, "lanes")["names"]
    stages = {(item["key"], item["place"]): item for item in records["stage"]}
    rows = []
    slacks = []
    for key, label, edge in STAGES:
        band = ("band",) if ("band" in {place for stage, place in stages if stage == key}) else ()
        places = band or tuple(lanes)
        items = [stages[(key, place)] for place in places]
        for place, item in zip(places, items):
            csv_rows.append([key, place, item["count"], item["slack"], item["start"], item["end"]])
            slacks.append((item["slack"], label, place))
        worst = min(items, key=lambda item: item["slack"])
        cells = [number(stages[(key, "band")]["slack"]) if band else "-"]
        cells += ["-"] * len(lanes) if band else [number(stages[(key, lane)]["slack"]) for lane in lanes]
        rows.append([label, edge, *cells, f"{short(worst['start'])} to {short(worst['end'])}"])
    least = min(slacks)
    responses = {lane: stages[("response", lane)]["slack"] for lane in lanes}
    tightest_response = min(responses, key=responses.get)
    places = [place for slack, label, place in slacks if label == least[1] and abs(slack - least[0]) < 0.0005]
    if places == ["band"]:
        where = "in the band"
    elif len(places) == len(lanes):
        where = "alike in every lane"
    else:
        where = "in " + ", ".join(short(place) for place in places)
    return section("read path", [
        f"The following table gives the worst setup slack of each register stage of the read path in ns, at "
        f"the slow corner in func mode on {runs}. Each stage is timed from its launching registers to its "
        "capturing ones, and the lanes' stages lane by lane. Edge e is the edge at which the request is "
        "accepted and issued, and the response is on the pins in the cycle after edge e+5.",
        table(["Stage", "Edge", "Band", *[f"Lane {lane[-1]}" for lane in lanes], "Worst path"], rows),
        f"The least margin is {number(least[0])} ns, in stage \"{least[1].replace('``', '')}\", {where}. "
        f"Of the four responses, that of {short(tightest_response)} has the least margin, "
        f"{number(responses[tightest_response])} ns.",
    ])


def hold_section(sessions, runs, csv_rows):
    def paths(mode, corner, direction):
        return [item for item in sessions[(mode, corner)]["hold"] if item["direction"] == direction]

    for (mode, corner), records in sessions.items():
        for item in records["hold"]:
            csv_rows.append([mode, corner, item["direction"], item["lane"], item["start"], item["end"], item["slack"],
                             item["nominal"], round(item["nominal"] - item["slack"], 4), item["band_cells"], item["lane_cells"],
                             item["cell_delay"]])

    def bin_label(low, high):
        if low is None:
            return f"< {high:g}"
        if high is None:
            return f">= {low:g}"
        return f"{low:g} to {high:g}"

    histogram = []
    for direction, text in DIRECTIONS:
        for corner in CORNERS:
            items = paths("func", corner, direction)
            counts = [sum(1 for item in items if (low is None or item["slack"] >= low) and (high is None or item["slack"] < high))
                      for low, high in BINS]
            histogram.append([text, corner, str(len(items)), *[str(count) for count in counts],
                              number(min(item["slack"] for item in items))])
    shift_change = max(abs(a["slack"] - b["slack"])
                       for corner in CORNERS
                       for a, b in zip(sorted(paths("func", corner, "lane_to_band") + paths("func", corner, "band_to_lane"),
                                              key=lambda item: (item["direction"], item["lane"], item["end"])),
                                       sorted(paths("shift", corner, "lane_to_band") + paths("shift", corner, "band_to_lane"),
                                              key=lambda item: (item["direction"], item["lane"], item["end"])))
                       if (a["direction"], a["lane"], a["end"]) == (b["direction"], b["lane"], b["end"]))

    # Hold cells on the fast corner's paths
    fast = sessions[("func", "fast")]
    lanes = one(fast, "lanes")["names"]
    totals = {item["level"]: item for item in fast["hold_total"]}
    cells = fast.get("hold_cell", [])
    cell_rows = []
    for direction, text in DIRECTIONS:
        items = paths("func", "fast", direction)
        band = [cell for cell in cells if cell["direction"] == direction and "/" not in cell["name"]]
        lane = [cell for cell in cells if cell["direction"] == direction and "/" in cell["name"]]
        with_cells = [item for item in items if item["band_cells"] + item["lane_cells"]]
        bare = min((item["slack"] - item["cell_delay"] for item in with_cells), default=None)
        cell_rows.append([text, str(len(items)), str(len(with_cells)), str(len(band)), f"{sum(cell['area'] for cell in band):,.1f}",
                          str(len(lane)), f"{sum(cell['area'] for cell in lane):,.1f}", number(bare)])
    kinds = sorted({cell["cell"] for cell in cells}) or ["none"]
    lane_total = sum(totals[lane]["count"] for lane in lanes)
    lane_area = sum(totals[lane]["area"] for lane in lanes)
    link_band = sum(1 for cell in cells if "/" not in cell["name"])
    link_lane = sum(1 for cell in cells if "/" in cell["name"])

    # Clock derate on the unshared branches
    ocv_rows = []
    for direction, text in DIRECTIONS:
        for corner in CORNERS:
            items = paths("func", corner, direction)
            costs = [item["nominal"] - item["slack"] for item in items]
            shares = [cost / item["nominal"] for cost, item in zip(costs, items) if item["nominal"] > 0]
            worst = min(items, key=lambda item: item["slack"])
            ocv_rows.append([text, corner, number(worst["slack"]), number(worst["nominal"] - worst["slack"], sign=False),
                             number(statistics.median(costs), sign=False), number(max(costs), sign=False),
                             f"{100 * statistics.median(shares):.0f}%", f"{100 * max(shares):.0f}%"])
    tight_rows = []
    for direction, text in DIRECTIONS:
        for item in sorted(paths("func", "fast", direction), key=lambda item: item["slack"])[:5]:
            cost = item["nominal"] - item["slack"]
            tight_rows.append([text, item["lane"][-1], short(item["start"]), short(item["end"]), number(item["slack"]),
                               number(item["nominal"]), number(cost, sign=False), str(item["band_cells"] + item["lane_cells"]),
                               number(item["cell_delay"], sign=False)])
    return section("hold", [
        "The following table gives the hold slack of the link paths between the lanes and the band in ns, one "
        f"path for each endpoint and lane, in func mode on {runs}. Each bin holds the paths whose slack is at "
        "least its lower bound and below its upper one.",
        table(["Direction", "Corner", "Paths", *[bin_label(low, high) for low, high in BINS], "Worst"], histogram),
        "Shift mode gives every one of these paths the same slack." if shift_change < 0.0005 else
        f"Shift mode reads every one of these paths within {1000 * shift_change:.0f} ps of func mode.",
        "The hold cells on those paths at the fast corner are given in the following table, counted once "
        f"each on the worst path to every endpoint ({', '.join(kinds)}). A path that crosses into a lane takes "
        "the lane's own cells behind its pin.",
        table(["Direction", "Paths", "With hold cells", "Band cells", "Band um2", "Lane cells", "Lane um2",
               "Without their delay"], cell_rows),
        "The last column is the least slack of the paths that have hold cells, less the cells' own delay on "
        "the path. It leaves out the change of load that taking a cell out would bring, so it is an estimate "
        "of what the paths would hold without them.",
        f"The band holds {totals['band']['count']} hold cells ({totals['band']['area']:,.1f} um2) and the four "
        f"lanes {lane_total} ({lane_area:,.1f} um2), so the link took {link_band} of the band's and "
        f"{link_lane} of the lanes'.",
        "The following table gives how much of the hold margin the derate on the unshared clock tree takes, in "
        "ns. Each path was timed again with the clock derates at 1.0 and the data derates kept, and the cost is "
        "the difference of the two slacks. Reconvergence pessimism removal gives back the derate on the shared "
        "root and trunk in both, so the cost is the derate on the branches that the launch and capture clocks "
        "do not share. The share is the cost over the slack without the clock derate.",
        table(["Direction", "Corner", "Worst slack", "Its cost", "Median cost", "Largest cost", "Median share",
               "Largest share"], ocv_rows),
        "The five paths with the least hold slack at the fast corner in each direction are given in the "
        "following table, with their slack without the clock derate and the hold cells on them.",
        table(["Direction", "Lane", "Start", "End", "Slack", "No clock derate", "Cost", "Hold cells", "Cell delay"],
              tight_rows),
    ])


def budget_section(sessions, runs, csv_rows):
    def groups(mode):
        found = {}
        constant = {item["port"] for item in sessions[(mode, "slow")].get("lane_case", [])}
        budgets = {item["port"]: item for item in sessions[(mode, "slow")]["lane_budget"]}
        clocks = {item["clock"]: item for item in sessions[(mode, "slow")]["lane_clock"]}
        for corner in CORNERS:
            launches = {(item["lane"], item["port"]): item for item in sessions[(mode, corner)].get("lane_launch", [])}
            for item in sessions[(mode, corner)]["lane_seen"]:
                group, base = port_group(item["port"])
                if item["port"] in constant:
                    group = "constant"
                budget = budgets[item["port"]]
                entry = found.setdefault((group, item["direction"]), {
                    "clock": item["clock"], "budget_max": set(), "budget_min": set(), "constant": True,
                    "slow": [], "fast": [], "names": set(),
                })
                entry["names"].add(base)
                entry["budget_max"].add(budget["max"])
                entry["budget_min"].add(budget["min"])
                if item["max"] is not None:
                    entry["constant"] = False
                    entry[corner].append((item["max"], item["min"], item["lane"], item["port"]))
                launch = launches.get((item["lane"], item["port"]), {})
                clock = clocks[item["clock"]]
                csv_rows.append([mode, corner, item["lane"], item["port"], item["direction"], item["clock"],
                                 budget["max"], item["max"], budget["min"], item["min"],
                                 launch.get("max"), launch.get("min"), clock["period"], clock["setup"], clock["hold"]])
        return found

    def span(values):
        low, high = f"{min(values):.3f}", f"{max(values):.3f}"
        return low if low == high else f"{low} to {high}"

    def label_of(group, entry):
        names = sorted(entry["names"]) if group == "constant" or len(entry["names"]) == 1 else [group]
        return ", ".join(short(name) for name in names)

    def ordered(found):
        return sorted(found, key=lambda key: (key[1] != "input", key[0] == "constant", found[key]["clock"] != "clk", key[0]))

    def rows_for(found, keys):
        rows = []
        for group, direction in keys:
            entry = found[(group, direction)]
            label = [label_of(group, entry), direction, entry["clock"], span(entry["budget_max"])]
            if entry["constant"]:
                rows.append(label + ["constant"] + ["-"] * 5)
                continue
            slow_max = max(entry["slow"])
            used = 100 * slow_max[0] / max(entry["budget_max"])
            rows.append(label + [number(slow_max[0], sign=False), f"{used:.0f}%", number(max(entry["fast"])[0], sign=False),
                                 span(entry["budget_min"]), number(min(value[1] for value in entry["slow"])),
                                 number(min(value[1] for value in entry["fast"]))])
        return rows

    headers = ["Ports", "Dir", "Clock", "Budget max", "Seen slow", "Used", "Seen fast", "Budget min",
               "Seen min slow", "Seen min fast"]
    func = groups("func")
    shift = groups("shift")
    references = {}
    for corner in CORNERS:
        for item in sessions[("func", corner)]["lane_reference"]:
            references.setdefault((item["clock"], corner), []).append(item)

    def reference_text(clock, corner):
        items = references[(clock, corner)]
        return " and ".join(f"{span([item[side] for item in items])} ns {side}" for side in ("late", "early")) \
            + f" at the {corner} corner"

    over = [(label_of(group, entry), direction) for (group, direction), entry in func.items()
            if not entry["constant"] and max(entry["slow"])[0] > max(entry["budget_max"])]
    short_min = [(label_of(group, entry), direction) for (group, direction), entry in func.items()
                 if not entry["constant"] and min(min(value[1] for value in entry[corner]) for corner in CORNERS) < min(entry["budget_min"])]
    differing = []
    for key, entry in shift.items():
        other = func.get(key)
        if other is None or entry["constant"] != other["constant"]:
            differing.append(key)
            continue
        if entry["constant"]:
            continue
        for corner in CORNERS:
            mine = sorted((lane, port, value_max, value_min) for value_max, value_min, lane, port in entry[corner])
            theirs = sorted((lane, port, value_max, value_min) for value_max, value_min, lane, port in other[corner])
            if any(abs(a[2] - b[2]) > 0.001 or abs(a[3] - b[3]) > 0.001 for a, b in zip(mine, theirs)):
                differing.append(key)
                break
    paragraphs = [
        "The following table compares the lane's port budgets with the external delays that flat timing "
        f"sees at the lane pins in func mode on {runs}, in ns, worst over the four lanes. An input's delay is its "
        "arrival at the first cell behind the lane pin less the lane's clock. An output's is the delay that, "
        "set at the pin, would give the required time that flat timing has at the last lane cell ahead of the "
        "pin. The lane's clock is the mean clock arrival at its registers, late for the max delays and early "
        "for the min ones, as the lane's constraints take it. Used is the seen max delay at the slow corner "
        "over the budget.",
        table(headers, rows_for(func, ordered(func))),
        f"The {references[('clk', 'slow')][0]['count']} ``clk`` registers of each lane have their mean clock "
        f"arrival at {reference_text('clk', 'slow')}, and at {reference_text('clk', 'fast')}.",
    ]
    if over:
        paragraphs.append("Flat timing sees more than the max budget on "
                          + ", ".join(f"{label} ({direction})" for label, direction in over) + ".")
    if short_min:
        paragraphs.append("Flat timing sees less than the min budget on "
                          + ", ".join(f"{label} ({direction})" for label, direction in short_min) + ".")
    if differing:
        paragraphs += ["In shift mode the groups in the following table read differently from func mode, against "
                       "the shift budgets, and the others read the same delays within 1 ps.",
                       table(headers, rows_for(shift, [key for key in ordered(shift) if key in differing]))]
    else:
        paragraphs.append("In shift mode every group reads the same delays within 1 ps, against the shift "
                          f"budget of {span({value for entry in shift.values() for value in entry['budget_max']})} ns.")
    return section("budgets", paragraphs)


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description="Timing report tables from the flat sessions.")
    parser.add_argument("--data", required=True, type=Path, help="folder with one data file a mode and corner")
    parser.add_argument("--tables", required=True, type=Path, help="reStructuredText file to write")
    parser.add_argument("--top-run", required=True)
    parser.add_argument("--lane-run", required=True)
    parser.add_argument("--top-signoff-run", required=True)
    parser.add_argument("--lane-signoff-run", required=True)
    arguments = parser.parse_args()

    runs = (f"run {arguments.top_run} (lane {arguments.lane_run}) with the sign-off extraction of runs "
            f"{arguments.top_signoff_run} and {arguments.lane_signoff_run}")
    try:
        sessions = {(mode, corner): read_session(arguments.data / f"{mode}_{corner}.tsv")
                    for mode in MODES for corner in CORNERS}
        check_sessions(sessions)
        class_rows, stage_rows, hold_rows, budget_rows = [], [], [], []
        sections = [
            classes_section(sessions, runs, class_rows),
            read_path_section(sessions, runs, stage_rows),
            hold_section(sessions, runs, hold_rows),
            budget_section(sessions, runs, budget_rows),
        ]
    except Failure as error:
        print(f"FAIL  timing report: {error}")
        return 1
    except (KeyError, ValueError, StopIteration) as error:
        print(f"FAIL  timing report: a record the tables need is missing ({type(error).__name__} {error})")
        return 1

    header = "\n".join([
        "..",
        "   " + "=" * 76,
        f"   {arguments.tables.name} : generated flat timing tables",
        "   " + "=" * 76,
        "   Generated by scripts/timing_report.py from the sessions of",
        "   scripts/timing_report.tcl (make timing_report); do not edit.",
        f"   Runs: top {arguments.top_run}, lane {arguments.lane_run}, sign-off extraction of",
        f"   {arguments.top_signoff_run} and {arguments.lane_signoff_run}.",
        "",
    ])
    arguments.tables.write_text(header + "\n" + "\n".join(sections))
    write_csv(arguments.data / "classes.csv",
              ["class", "mode", "corner", "delay", "endpoints", "slack", "start", "end", "check"], class_rows)
    write_csv(arguments.data / "read_path.csv", ["stage", "place", "endpoints", "slack", "start", "end"], stage_rows)
    write_csv(arguments.data / "link_hold.csv",
              ["mode", "corner", "direction", "lane", "start", "end", "slack", "slack_without_clock_derate",
               "clock_derate_cost", "band_hold_cells", "lane_hold_cells", "hold_cell_delay"], hold_rows)
    write_csv(arguments.data / "lane_budgets.csv",
              ["mode", "corner", "lane", "port", "direction", "clock", "budget_max", "seen_max", "budget_min", "seen_min",
               "launch_max", "launch_min", "period", "uncertainty_setup", "uncertainty_hold"],
              budget_rows)
    print(f"wrote {arguments.tables} and the tables in {arguments.data} for run {arguments.top_run}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
