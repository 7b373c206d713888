#!/usr/bin/env python3
# ============================================================================
# port_budgets.py : lane port budgets from flat timing
# ============================================================================
import argparse
import csv
import fnmatch
import math
import re
import sys
from pathlib import Path

MODES = ("func", "shift")
CORNERS = ("slow", "fast")
PREFIXES = ("cl_", "xb_", "rq_", "rs_", "ring_in_", "ring_out_")

# Margins of the plan, section 13.4
MAX_MARGIN = 0.30
MIN_MARGIN = 0.07
MAX_STEP = 0.05
MIN_STEP = 0.01

# Lane-to-lane links, output group to the next lane's input group
LINKS = {"ring_out_*": "ring_in_*", "scan_out[1]": "scan_in[1]"}

# Allowance on each link for the offset of two lanes' ring clocks: the 80 ps
# limit on the spread at the lane taps plus the 5% derate on the lane's
# ring-clock latency of 1.302 ns (slow), 0.145 ns rounded up
LINK_ALLOWANCE = 0.15

SUMMARY_FIELDS = ["mode", "group", "direction", "clock", "ports", "old_max", "old_min",
                  "seen_max", "seen_max_lane", "seen_min", "seen_min_lane", "seen_min_slow",
                  "period", "uncertainty_setup", "uncertainty_hold", "link",
                  "launch_max", "launch_min", "wire_max", "wire_min", "band_max", "band_min"]
CLOCK_FIELDS = ("period", "uncertainty_setup", "uncertainty_hold")

BANNER = "# " + "=" * 76


class Failure(Exception):
    pass


def group_of(port):
    base = re.sub(r"\[\d+\]$", "", port)
    for prefix in PREFIXES:
        if base.startswith(prefix):
            return prefix + "*"
    return port


def number(text):
    return None if text in ("", None) else float(text)


def partner_of(port):
    return port.replace("_out", "_in", 1)


def link_of(port, direction):
    group = group_of(port)
    if direction == "output" and group in LINKS:
        return LINKS[group]
    if direction == "input" and group in LINKS.values():
        return next(output for output, link_input in LINKS.items() if link_input == group)
    return ""


def lane_order(rows, where):
    lanes = sorted({row["lane"] for row in rows}, key=lambda lane: int(re.sub(r"\D", "", lane) or -1))
    if len(lanes) < 2:
        raise Failure(f"{where}: {len(lanes)} lane, no link between lanes")
    return lanes


def figure(index, key, field, where):
    row = index.get(key)
    if row is None:
        raise Failure(f"{where}: no reading of {key[2]}/{key[3]} ({key[0]}, {key[1]})")
    value = number(row.get(field))
    if value is None:
        raise Failure(f"{where}: {key[2]}/{key[3]} ({key[0]}, {key[1]}) has no {field}")
    return value


# ----------------------------------------------------------------------------
# Links between lanes
# ----------------------------------------------------------------------------
# Each link joins an output of lane k to the same bit's input of lane k+1.
# The wire is the input's flat figure less the output's launch arrival, the
# max at the slow corner and the min at either corner.
def link_readings(rows, where):
    index = {(row["mode"], row["corner"], row["lane"], row["port"]): row for row in rows}
    lanes = lane_order(rows, where)
    readings = []
    for mode in MODES:
        outputs = sorted({row["port"] for row in rows if row["mode"] == mode and row["direction"] == "output"
                          and group_of(row["port"]) in LINKS}, key=port_order)
        for port in outputs:
            partner = partner_of(port)
            for sender, receiver in zip(lanes, lanes[1:]):
                launch_max = figure(index, (mode, "slow", sender, port), "launch_max", where)
                seen_max = figure(index, (mode, "slow", receiver, partner), "seen_max", where)
                wire_min = min(figure(index, (mode, corner, receiver, partner), "seen_min", where)
                               - figure(index, (mode, corner, sender, port), "launch_min", where) for corner in CORNERS)
                launch_min = min(figure(index, (mode, corner, sender, port), "launch_min", where) for corner in CORNERS)
                output_row = index[(mode, "slow", sender, port)]
                input_row = index[(mode, "slow", receiver, partner)]
                readings.append({"mode": mode, "sender": sender, "receiver": receiver, "output": port, "input": partner,
                                 "group": group_of(port), "launch_max": launch_max, "launch_min": launch_min,
                                 "wire_max": seen_max - launch_max, "wire_min": wire_min,
                                 "period": float(output_row["period"]),
                                 "output_max": float(output_row["budget_max"]), "output_min": float(output_row["budget_min"]),
                                 "input_max": float(input_row["budget_max"]), "input_min": float(input_row["budget_min"])})
    if not readings:
        raise Failure(f"{where}: no lane-to-lane link was read")
    return readings


def round_up(value, step):
    return round(math.ceil(round(value / step, 6)) * step, 3)


def round_down(value, step):
    return round(math.floor(round(value / step, 6)) * step, 3)


# ----------------------------------------------------------------------------
# Flat figures by group
# ----------------------------------------------------------------------------
def summarise(flat_csv):
    rows = list(csv.DictReader(flat_csv.open()))
    if not rows:
        raise Failure(f"{flat_csv} holds no rows")
    lanes = sorted({row["lane"] for row in rows})
    ports = sorted({row["port"] for row in rows})
    for mode in MODES:
        for corner in CORNERS:
            for lane in lanes:
                found = {row["port"] for row in rows if (row["mode"], row["corner"], row["lane"]) == (mode, corner, lane)}
                if found != set(ports):
                    raise Failure(f"{flat_csv}: {mode} {corner} {lane} lacks {sorted(set(ports) - found)[:3]}")

    groups = {}
    for row in rows:
        key = (row["mode"], group_of(row["port"]), row["direction"])
        entry = groups.setdefault(key, {"clock": row["clock"], "ports": set(), "old_max": set(), "old_min": set(),
                                        "max": [], "min": [], "min_slow": [], "empty": 0, "rows": 0,
                                        "clock_figures": set()})
        if entry["clock"] != row["clock"]:
            raise Failure(f"group {key} mixes clocks {entry['clock']} and {row['clock']}")
        entry["clock_figures"].add(tuple(float(row[field]) for field in CLOCK_FIELDS))
        entry["ports"].add(row["port"])
        entry["old_max"].add(float(row["budget_max"]))
        entry["old_min"].add(float(row["budget_min"]))
        entry["rows"] += 1
        seen_max, seen_min = number(row["seen_max"]), number(row["seen_min"])
        if seen_max is None or seen_min is None:
            entry["empty"] += 1
            continue
        if row["corner"] == "slow":
            entry["max"].append((seen_max, row["lane"]))
            entry["min_slow"].append(seen_min)
        entry["min"].append((seen_min, row["lane"]))

    links = {}
    for reading in link_readings(rows, flat_csv):
        links.setdefault((reading["mode"], reading["group"]), []).append(reading)
    ordered = lane_order(rows, flat_csv)
    band_lanes = {"output": ordered[-1], "input": ordered[0]}

    summary = []
    for (mode, group, direction), entry in sorted(groups.items()):
        if len(entry["old_max"]) != 1 or len(entry["old_min"]) != 1:
            raise Failure(f"group {group} ({direction}, {mode}) has more than one budget")
        if len(entry["clock_figures"]) != 1:
            raise Failure(f"group {group} ({direction}, {mode}) has more than one clock period or uncertainty")
        constant = entry["empty"] == entry["rows"]
        if entry["empty"] and not constant:
            raise Failure(f"group {group} ({direction}, {mode}) is read flat on some ports only")
        record = {"mode": mode, "group": group, "direction": direction, "clock": entry["clock"],
                  "ports": " ".join(sorted(entry["ports"], key=port_order)),
                  "old_max": entry["old_max"].pop(), "old_min": entry["old_min"].pop()}
        if constant:
            record.update(seen_max="constant", seen_max_lane="", seen_min="constant", seen_min_lane="", seen_min_slow="")
        else:
            seen_max = max(entry["max"])
            seen_min = min(entry["min"])
            record.update(seen_max=f"{seen_max[0]:.3f}", seen_max_lane=seen_max[1],
                          seen_min=f"{seen_min[0]:.3f}", seen_min_lane=seen_min[1],
                          seen_min_slow=f"{min(entry['min_slow']):.3f}")
        record.update(zip(CLOCK_FIELDS, (f"{value:.3f}" for value in entry["clock_figures"].pop())))
        record.update(link="", launch_max="", launch_min="", wire_max="", wire_min="", band_max="", band_min="")
        link = link_of(sorted(entry["ports"])[0], direction)
        if link:
            output_group = group if direction == "output" else link
            readings = links.get((mode, output_group))
            if not readings:
                raise Failure(f"group {group} ({direction}, {mode}) is a link between lanes but none was read")
            band = [row for row in rows if (row["mode"], row["lane"], row["direction"]) == (mode, band_lanes[direction], direction)
                    and group_of(row["port"]) == group]
            record.update(link=link,
                          wire_max=f"{max(item['wire_max'] for item in readings):.3f}",
                          wire_min=f"{min(item['wire_min'] for item in readings):.3f}",
                          band_max=f"{max(float(row['seen_max']) for row in band if row['corner'] == 'slow'):.3f}",
                          band_min=f"{min(float(row['seen_min']) for row in band):.3f}")
            if direction == "output":
                record.update(launch_max=f"{max(item['launch_max'] for item in readings):.3f}",
                              launch_min=f"{min(item['launch_min'] for item in readings):.3f}")
        summary.append(record)
    return summary


def port_order(port):
    match = re.match(r"(.*)\[(\d+)\]$", port)
    return (match.group(1), int(match.group(2))) if match else (port, -1)


def write_summary(summary, path, source):
    with path.open("w", newline="") as handle:
        handle.write(f"# Generated by scripts/port_budgets.py --flat from {source}.\n")
        handle.write("# Flat timing of the lane ports, worst over the four lanes, in ns.\n")
        writer = csv.DictWriter(handle, fieldnames=SUMMARY_FIELDS)
        writer.writeheader()
        writer.writerows(summary)


def read_summary(path):
    lines = [line for line in path.open() if not line.startswith("#")]
    summary = list(csv.DictReader(lines))
    if not summary:
        raise Failure(f"{path} holds no groups")
    for record in summary:
        if set(record) != set(SUMMARY_FIELDS):
            raise Failure(f"{path}: unexpected columns {sorted(record)}")
    return summary


# ----------------------------------------------------------------------------
# Budgets
# ----------------------------------------------------------------------------
def budgets(summary):
    result = []
    for record in summary:
        entry = dict(record)
        if record["seen_max"] == "constant":
            entry["max"], entry["min"] = float(record["old_max"]), float(record["old_min"])
        else:
            entry["max"] = round_up(float(record["seen_max"]) + MAX_MARGIN, MAX_STEP)
            entry["min"] = round_down(float(record["seen_min"]) - MIN_MARGIN, MIN_STEP)
        entry["patterns"] = patterns(record["ports"].split())
        result.append(entry)
    for entry in result:
        if entry["link"] and entry["direction"] == "output":
            other = [item for item in result if (item["mode"], item["group"], item["direction"]) == (entry["mode"], entry["link"], "input")]
            if len(other) != 1:
                raise Failure(f"link {entry['group']} ({entry['mode']}) has no input group {entry['link']}")
            split_link(entry, other[0])
    every = {port for entry in result for port in entry["ports"].split()}
    for entry in result:
        ports = set(entry["ports"].split())
        matched = {port for port in every for pattern in entry["patterns"]
                   if fnmatch.fnmatchcase(port, pattern.replace("[", "[[]"))}
        same_direction = {port for other in result if other["direction"] == entry["direction"] and other["mode"] == entry["mode"]
                          for port in other["ports"].split()}
        if matched & same_direction != ports:
            raise Failure(f"patterns {entry['patterns']} do not match exactly the ports of {entry['group']}")
    return result


# The output end keeps the launching lane's own arrival with the margins once,
# written as the delay outside that leaves it exactly that arrival after
# uncertainty. The input end takes the rest of the link. At the band ends
# (lane 0 inputs, lane 3 outputs) each group keeps the flat rule on its own
# lane's figures where that is stricter: a larger max or a smaller min.
def split_link(output, link_input):
    def value(record, field):
        if record[field] in ("", None):
            raise Failure(f"link {output['group']} ({output['mode']}) has no {field}")
        return float(record[field])

    period = value(output, "period")
    output_max = round_down(period - value(output, "uncertainty_setup") - value(output, "launch_max") - MAX_MARGIN, MAX_STEP)
    output_min = round_up(value(output, "uncertainty_hold") - value(output, "launch_min") + MIN_MARGIN, MIN_STEP)
    input_max = round_up(period + value(output, "wire_max") + LINK_ALLOWANCE - output_max, MAX_STEP)
    input_min = round_down(value(output, "wire_min") - LINK_ALLOWANCE - output_min, MIN_STEP)
    for record, link_max, link_min in ((output, output_max, output_min), (link_input, input_max, input_min)):
        band_max = round_up(value(record, "band_max") + MAX_MARGIN, MAX_STEP)
        band_min = round_down(value(record, "band_min") - MIN_MARGIN, MIN_STEP)
        record.update(link_max=link_max, link_min=link_min, band_rule_max=band_max, band_rule_min=band_min,
                      max=max(link_max, band_max), min=min(link_min, band_min))


def patterns(ports):
    names = []
    for port in ports:
        match = re.match(r"(.*)\[\d+\]$", port)
        if match and sum(1 for other in ports if other.startswith(match.group(1) + "[")) > 1:
            name = match.group(1) + "*"
        else:
            name = port
        if name not in names:
            names.append(name)
    return names


def sdc_text(entries):
    lines = [BANNER, "# harq_lane.budgets.sdc : lane port budgets from flat timing", BANNER,
             "# Generated by scripts/port_budgets.py from constraints/harq_lane.flat.csv;",
             "# run make port_budgets after changing either. Each max delay is the flat",
             f"# figure plus {MAX_MARGIN:.2f} ns, each min delay the lowest fast-corner figure less",
             f"# {MIN_MARGIN:.2f} ns. The ring and scan links between lanes are split once",
             "# instead, so that the two ends of a link add up to the period plus its wire",
             f"# and {LINK_ALLOWANCE:.2f} ns on max, and to its wire less {LINK_ALLOWANCE:.2f} ns on min. The lane",
             "# SDC sets port_budget_mode, core and ring first.", ""]
    for mode in MODES:
        lines += ["# " + "-" * 76, f"# {mode.capitalize()} mode" if mode == "func" else "# Shift mode", "# " + "-" * 76,
                  f"if {{$port_budget_mode eq \"{mode}\"}} {{"]
        for direction in ("input", "output"):
            command = "set_input_delay " if direction == "input" else "set_output_delay"
            chosen = [entry for entry in entries if entry["mode"] == mode and entry["direction"] == direction]
            for entry in sorted(chosen, key=lambda item: (item["clock"] != "clk", item["group"])):
                reference = "$core" if entry["clock"] == "clk" else "$ring"
                ports = "[get_ports {" + " ".join(entry["patterns"]) + "}]"
                note = "constant in this mode" if entry["seen_max"] == "constant" else \
                    f"flat {entry['seen_max']} / {entry['seen_min']}"
                if entry["link"]:
                    note += f", link to {entry['link']}, wire {entry['wire_max']} / {entry['wire_min']}"
                    if entry["direction"] == "output":
                        note += f", launch {entry['launch_max']} / {entry['launch_min']}"
                lines.append(f"  # {entry['group']} {direction}, {note}")
                lines.append(f"  {command} {{*}}{reference} -max {entry['max']:7.3f} {ports}")
                lines.append(f"  {command} {{*}}{reference} -min {entry['min']:7.3f} {ports}")
        lines += ["}", ""]
    return "\n".join(lines)


def toml_text(entries):
    lines = ["# begin port budgets, generated by scripts/port_budgets.py from constraints/harq_lane.flat.csv"]
    for mode in MODES:
        named = {}
        for entry in entries:
            if entry["mode"] != mode:
                continue
            name = entry["group"]
            named.setdefault(name, {})[entry["direction"]] = entry
        loosest = {}
        for name in sorted(named, key=lambda item: (item.startswith("scan"), item)):
            lines += ["", "[[timing.port]]", f'name       = "{name}"', f'modes      = ["{mode}"]']
            for direction in ("input", "output"):
                if direction in named[name]:
                    entry = named[name][direction]
                    key = f"{direction}_ns"
                    lines.append(f"{key:<10} = [{entry['min']:.2f}, {entry['max']:.2f}]")
                    low, high = loosest.get(direction, (-math.inf, math.inf))
                    loosest[direction] = (max(low, entry["min"]), min(high, entry["max"]))
        lines += ["", "[[timing.port]]", 'name       = "*"', f'modes      = ["{mode}"]',
                  f"input_ns   = [{loosest['input'][0]:.2f}, {loosest['input'][1]:.2f}]",
                  f"output_ns  = [{loosest['output'][0]:.2f}, {loosest['output'][1]:.2f}]",
                  'driver     = "sg13g2_buf_4"', "load_ff    = 10"]
    lines += ["", "# end port budgets"]
    return "\n".join(lines)


def label(entry):
    ports = entry["ports"].split()
    return f"``{ports[0]}``" if len(ports) == 1 else f"``{entry['group']}``"


def rst_table(headers, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(headers, *rows)]
    rule = "  ".join("=" * width for width in widths)
    line = lambda cells: "  ".join(str(cell).ljust(width) for cell, width in zip(cells, widths)).rstrip()
    return "\n".join([rule, line(headers), rule] + [line(row) for row in rows] + [rule])


def tables_text(entries, source):
    headers = ["Ports", "Dir", "Clock", "Old max", "Old min", "Flat max", "Flat min", "New max", "New min"]
    text = [".. Generated by scripts/port_budgets.py from constraints/harq_lane.flat.csv; do not edit.", ""]
    for mode in MODES:
        rows = []
        chosen = [entry for entry in entries if entry["mode"] == mode]
        for entry in sorted(chosen, key=lambda item: (item["direction"], item["clock"] != "clk", item["group"])):
            constant = entry["seen_max"] == "constant"
            rows.append([label(entry), entry["direction"], entry["clock"],
                         f"{float(entry['old_max']):.3f}", f"{float(entry['old_min']):.3f}",
                         "constant" if constant else entry["seen_max"], "-" if constant else f"{float(entry['seen_min']):+.3f}",
                         f"{entry['max']:.3f}", f"{entry['min']:+.3f}"])
        text += [f".. begin {mode}", "",
                 f"The following table gives the lane's port budgets in ``{mode}`` mode, in ns, before and after "
                 f"the derivation from {source}.", "", rst_table(headers, rows), ""]
        links = [entry for entry in chosen if entry["link"] and entry["direction"] == "output"]
        if links:
            link_rows = []
            for output in sorted(links, key=lambda item: item["group"]):
                link_input = next(entry for entry in chosen if (entry["group"], entry["direction"]) == (output["link"], "input"))
                link_rows.append([f"``{output['group']}`` to ``{link_input['group']}``", output["launch_max"],
                                  f"{float(output['launch_min']):+.3f}", output["wire_max"], f"{float(output['wire_min']):+.3f}",
                                  f"{output['max']:.3f}", f"{link_input['max']:.3f}", f"{output['min']:+.3f}",
                                  f"{link_input['min']:+.3f}"])
            text += [f"The lane-to-lane links in ``{mode}`` mode are split as given in the following table, in ns. "
                     "L is the launch arrival at the output and w the wire to the next lane's input, worst over "
                     f"the three links, and the allowance is {LINK_ALLOWANCE:.2f} ns.", "",
                     rst_table(["Link", "L max", "L min", "w max", "w min", "Out max", "In max", "Out min", "In min"],
                               link_rows), ""]
        text += [f".. end {mode}", ""]
    return "\n".join(text)


def replace_block(path, block):
    text = path.read_text()
    start = text.find("# begin port budgets")
    end = text.find("# end port budgets")
    if start < 0 or end < 0:
        raise Failure(f"{path} has no port budget block")
    end += len("# end port budgets")
    path.write_text(text[:start] + block + text[end:])


# ----------------------------------------------------------------------------
# Check of a rebuilt block against its budgets
# ----------------------------------------------------------------------------
def check(flat_csv):
    rows = list(csv.DictReader(flat_csv.open()))
    if not rows:
        raise Failure(f"{flat_csv} holds no rows")
    outside = []
    read = 0
    for row in rows:
        seen_max, seen_min = number(row["seen_max"]), number(row["seen_min"])
        if seen_max is None and seen_min is None:
            continue
        if seen_max is None or seen_min is None:
            raise Failure(f"{flat_csv}: {row['lane']}/{row['port']} is read on one side only")
        read += 1
        if row["corner"] == "slow" and seen_max > float(row["budget_max"]):
            outside.append(f"{row['mode']} {row['corner']} {row['lane']}/{row['port']}: max {seen_max:.3f} > {row['budget_max']}")
        if seen_min < float(row["budget_min"]):
            outside.append(f"{row['mode']} {row['corner']} {row['lane']}/{row['port']}: min {seen_min:.3f} < {row['budget_min']}")
    if not read:
        raise Failure(f"{flat_csv}: no port was read flat")
    for line in outside:
        print(f"outside budget  {line}")
    print(f"{read} port readings, {len(outside)} outside their budgets")

    broken = []
    readings = link_readings(rows, flat_csv)
    for item in readings:
        where = f"{item['mode']} {item['sender']}/{item['output']} to {item['receiver']}/{item['input']}"
        sum_max = item["output_max"] + item["input_max"]
        need = item["period"] + item["wire_max"] + LINK_ALLOWANCE
        if sum_max < need - 0.0005:
            broken.append(f"{where}: max {item['output_max']:.3f} + {item['input_max']:.3f} = {sum_max:.3f} < {need:.3f}")
        sum_min = item["output_min"] + item["input_min"]
        limit = item["wire_min"] - LINK_ALLOWANCE
        if sum_min > limit + 0.0005:
            broken.append(f"{where}: min {item['output_min']:.3f} + {item['input_min']:.3f} = {sum_min:.3f} > {limit:.3f}")
    for line in broken:
        print(f"link rule       {line}")
    print(f"{len(readings)} lane-to-lane links, {len(broken)} sums outside the link rules")
    if outside:
        print("FAIL  a lane port lies outside its budget")
    if broken:
        print("FAIL  the two ends of a lane-to-lane link do not add up")
    return not outside and not broken


def source_of(path):
    header = path.open().readline()
    match = re.match(r"# Generated by scripts/port_budgets.py --flat from (.*)\.$", header.strip())
    if not match:
        raise Failure(f"{path} does not name its source")
    return match.group(1)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--flat", type=Path, help="lane_budgets.csv of a timing report, summarised into --summary")
    parser.add_argument("--source", default="the timing report", help="run names of the flat data, for the header")
    parser.add_argument("--summary", type=Path, default=Path("constraints/harq_lane.flat.csv"))
    parser.add_argument("--sdc", type=Path, default=Path("constraints/harq_lane.budgets.sdc"))
    parser.add_argument("--toml", type=Path, default=Path("signoff/harq_lane.toml"))
    parser.add_argument("--tables", type=Path, default=Path("doc/budget_tables.rst"))
    parser.add_argument("--check", type=Path, help="lane_budgets.csv of a rebuilt block, checked against its budgets")
    arguments = parser.parse_args()
    try:
        if arguments.check:
            ok = check(arguments.check)
            if ok:
                print("PASS")
            return 0 if ok else 1
        if arguments.flat:
            write_summary(summarise(arguments.flat), arguments.summary, arguments.source)
        entries = budgets(read_summary(arguments.summary))
        arguments.sdc.write_text(sdc_text(entries))
        arguments.tables.write_text(tables_text(entries, source_of(arguments.summary)))
        replace_block(arguments.toml, toml_text(entries))
        print("PASS")
        return 0
    except (Failure, OSError, KeyError, ValueError) as error:
        print(f"FAIL  port budgets: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
