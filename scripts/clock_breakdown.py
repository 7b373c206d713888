#!/usr/bin/env python3
# ============================================================================
# clock_breakdown.py : clock network cells and power by role
# ============================================================================
import argparse
import json
import re
import sys
from pathlib import Path

LANES = 4
ROLES = ["H-tree", "spine", "region root", "tree buffer", "tree leaf buffer", "balance delay",
         "dummy load", "gate clone", "leaf buffer", "ring clock tree", "other"]


class Failure(Exception):
    pass


# Same names as flow/lib/tree_estimate.tcl
def role(name, master):
    base = name.split("/")[-1]
    if master == "sg13g2_slgcp_1":
        return "gate clone"
    if base.endswith("_leaf"):
        return "leaf buffer"
    if base.startswith("htree_"):
        return "H-tree"
    if base.startswith("clkload"):
        return "dummy load"
    if "delay" in base or "trim" in base:
        return "balance delay"
    if re.match(r"clk_band_(half|quarter)|clk_strip", base):
        return "spine"
    if re.match(r"clk_band_region_|clk_root_", base):
        return "region root"
    if "ring_clk" in base:
        return "ring clock tree"
    if base.startswith("clkbuf_leaf_"):
        return "tree leaf buffer"
    if base.startswith("clkbuf_") or base.startswith("wire"):
        return "tree buffer"
    return "other"


def clock_of(group):
    return "ring_clk" if group == "ring clock tree" else "clk"


def read_level(directory, report_path):
    directory = Path(directory)
    clocks_log = directory / "clocks.log"
    instances = directory / "instances.tsv"
    for path in (clocks_log, instances, Path(report_path)):
        if not path.is_file():
            raise Failure(f"{path} is missing")
    cells = set()
    for line in clocks_log.open():
        found = re.match(r"GROUP clock (\S+)$", line.strip())
        if found:
            cells.add(found.group(1))
    if not cells:
        raise Failure(f"{clocks_log}: no clock group")
    rows = {}
    with instances.open() as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            raise Failure(f"{instances}: unexpected header")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                raise Failure(f"{instances}:{number}: unparsed line")
            if fields[0] in cells:
                try:
                    rows[fields[0]] = (fields[1], *[float(value) * 1000 for value in fields[2:]])
                except ValueError:
                    raise Failure(f"{instances}:{number}: unparsed number")
    missing = cells - set(rows)
    if missing:
        raise Failure(f"{instances}: {len(missing)} clock cells without power, first {sorted(missing)[0]}")
    report = json.load(open(report_path))
    recorded = report.get("figures", {}).get("clock_power_mw")
    if recorded is None:
        raise Failure(f"{report_path}: no clock_power_mw figure")
    total = sum(row[4] for row in rows.values())
    if abs(total - float(recorded)) > 0.005 * float(recorded):
        raise Failure(f"{directory}: clock cells add up to {total:.3f} mW, sign-off reports {recorded} mW")
    groups = {}
    for name, (master, internal, switching, leakage, power) in rows.items():
        key = role(name, master)
        entry = groups.setdefault(key, {"cells": 0, "masters": {}, "internal": 0.0, "switching": 0.0,
                                        "leakage": 0.0, "total": 0.0})
        entry["cells"] += 1
        entry["masters"][master] = entry["masters"].get(master, 0) + 1
        entry["internal"] += internal
        entry["switching"] += switching
        entry["leakage"] += leakage
        entry["total"] += power
    return groups, total


def table(headers, rows):
    widths = [max(len(str(item)) for item in column) for column in zip(headers, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(item).ljust(width) for item, width in zip(headers, widths)).rstrip(), rule]
    lines += ["  ".join(str(item).ljust(width) for item, width in zip(row, widths)).rstrip() for row in rows]
    return "\n".join(lines + [rule])


def masters_text(masters):
    short = {name.replace("sg13g2_", ""): count for name, count in masters.items()}
    return ", ".join(f"{count} {name}" for name, count in sorted(short.items(), key=lambda item: -item[1]))


def level_rows(groups, scale=1):
    rows = []
    for name in ROLES:
        if name not in groups:
            continue
        entry = groups[name]
        rows.append([name, clock_of(name), f"{entry['cells'] * scale:,}", masters_text(entry["masters"]),
                     f"{entry['internal'] * scale:.2f}", f"{entry['switching'] * scale:.2f}",
                     f"{entry['total'] * scale:.2f}"])
    return rows


def read_summary(path):
    """Role rows of a clock report summary (scripts/clock_report.py)."""
    levels = {"top": {}, "lane": {}}
    totals = {}
    with open(path) as handle:
        lines = [line for line in handle if not line.startswith("#")]
    if not lines or lines[0].strip() != "item,level,cells,value":
        raise Failure(f"{path}: unexpected header")
    for number, line in enumerate(lines[1:], 2):
        fields = line.rstrip("\n").split(",")
        if len(fields) != 4:
            raise Failure(f"{path}:{number}: unparsed line")
        item, level, cells, value = fields
        try:
            if item.startswith("role "):
                if level not in levels:
                    raise Failure(f"{path}:{number}: unknown level {level}")
                levels[level][item[5:]] = (int(cells), float(value))
            elif item == "clock power mW":
                totals[level] = float(value)
        except ValueError:
            raise Failure(f"{path}:{number}: unparsed number")
    for level in ("top", "lane"):
        if not levels[level] or level not in totals:
            raise Failure(f"{path}: no {level} rows")
        total = sum(value for _, value in levels[level].values())
        if abs(total - totals[level]) > 0.005 * totals[level]:
            raise Failure(f"{path}: {level} roles add up to {total:.3f} mW, the summary gives {totals[level]}")
    return levels, totals


def summary_rows(roles):
    return [[name, clock_of(name), f"{roles[name][0]:,}", f"{roles[name][1]:.2f}"]
            for name in ROLES if name in roles]


def main():
    parser = argparse.ArgumentParser(description="Clock network by role from sign-off's power runs.")
    parser.add_argument("--summary", nargs=2, action="append", default=[], metavar=("LABEL", "CSV"),
                        help="a clock report summary whose role rows come first, cells and total only")
    parser.add_argument("--run", nargs=5, action="append", required=True,
                        metavar=("LABEL", "TOP_POWER", "TOP_REPORT", "LANE_POWER", "LANE_REPORT"))
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    headers = ["Role", "Clock", "Cells", "Masters", "Internal, mW", "Switching, mW", "Total, mW"]
    parts = [
        "..",
        "   " + "=" * 76,
        f"   {Path(arguments.output).name} : clock network by role",
        "   " + "=" * 76,
        "",
        "Clock Network by Role",
        "=====================",
        "",
        "Generated by ``scripts/clock_breakdown.py`` (``make clock_breakdown``) from sign-off's power runs",
        "(``power/instances.tsv`` and ``power/clocks.log`` of each level, on the",
        "workload run at the slow_1p08V_125C corner in func mode), and for an",
        "earlier release from the summary that the clock report wrote from that",
        "release's runs in the same way. A clock cell is a cell with a clock on an",
        "output, as in the Clock Report, section 6; each level's cells add up to",
        "sign-off's ``clock_power_mw`` within 0.5%. Roles follow the cell names that",
        "the flow gives. The register clock pins' power is counted with the",
        "registers.",
        "",
    ]
    number = 0
    for label, path in arguments.summary:
        levels, totals = read_summary(path)
        number += 1
        title = f"{number} {label}"
        block = totals["top"] + LANES * totals["lane"]
        parts += [title, "-" * len(title), "",
                  f"From ``{path}``, the summary that ``scripts/clock_report.py`` wrote from that release's "
                  f"sign-off power runs; it holds cells and total power by role only. The band and H-tree "
                  f"(top level) take {totals['top']:.2f} mW, one lane {totals['lane']:.2f} mW, and the block "
                  f"{block:.2f} mW with four lanes. The following table gives the top level.",
                  "", table(["Role", "Clock", "Cells", "Total, mW"], summary_rows(levels["top"])), "",
                  "The following table gives one lane.", "",
                  table(["Role", "Clock", "Cells", "Total, mW"], summary_rows(levels["lane"])), ""]
    for label, top_power, top_report, lane_power, lane_report in arguments.run:
        number += 1
        top, top_total = read_level(top_power, top_report)
        lane, lane_total = read_level(lane_power, lane_report)
        block = top_total + LANES * lane_total
        title = f"{number} {label}"
        parts += [title, "-" * len(title), "",
                  f"The band and H-tree (top level) take {top_total:.2f} mW, one lane {lane_total:.2f} mW, "
                  f"and the block {block:.2f} mW with four lanes. The following table gives the top level.",
                  "", table(headers, level_rows(top)), "", "The following table gives one lane.", "",
                  table(headers, level_rows(lane)), ""]
    Path(arguments.output).write_text("\n".join(parts))


if __name__ == "__main__":
    try:
        main()
    except Failure as error:
        print(f"FAIL  clock breakdown: {error}")
        sys.exit(1)
