#!/usr/bin/env python3
"""Tables of a run record from the reports of flow/worst_paths.tcl."""

import argparse
import re
import sys
from pathlib import Path

MACRO_GROUPS = ("u_context", "u_rate", "u_replay", "u_token")
PATH_KEYS = ("startpoint", "endpoint", "units", "slack_ps", "arrival_ps", "required_ps",
             "start_ps", "launch_clock_ps", "capture_clock_ps", "depth")
HEADER_KEYS = ("mode", "corner", "check", "period_ps")
LABEL = re.compile(r"(worst \d|(into|from) u_\w+ \d+)$")
STAGE = re.compile(r"stage (\d) (-?[0-9.]+) (-?[0-9.]+) (\S+) (\S+)$")


class ReportError(Exception):
    pass


def parse_report(path):
    header = {}
    paths = []
    current = None
    for number, raw in enumerate(Path(path).read_text().splitlines(), 1):
        line = raw.strip()
        where = f"{path}:{number}"
        if not line or line.startswith("#"):
            continue
        if current is None:
            key, _, value = line.partition(" ")
            if key in HEADER_KEYS and key not in header:
                header[key] = value
            elif key == "path" and LABEL.match(value):
                current = {"label": value.split(), "stages": []}
            else:
                raise ReportError(f"{where}: unexpected line: {line}")
            continue
        if line == "end":
            missing = [key for key in PATH_KEYS if key not in current]
            if missing or not current["stages"]:
                raise ReportError(f"{where}: path {' '.join(current['label'])} lacks "
                                  f"{', '.join(missing) or 'stages'}")
            paths.append(current)
            current = None
            continue
        stage = STAGE.match(line)
        if stage:
            rank, delay, wire, pin, cell = stage.groups()
            current["stages"].append((float(delay), float(wire), pin, cell))
            continue
        key, _, value = line.partition(" ")
        if key not in PATH_KEYS or key in current or not value:
            raise ReportError(f"{where}: unexpected line: {line}")
        current[key] = value
    if current is not None:
        raise ReportError(f"{path}: ends inside path {' '.join(current['label'])}")

    missing = [key for key in HEADER_KEYS if key not in header]
    if missing:
        raise ReportError(f"{path}: no {', '.join(missing)} line")
    expected = {"slow": "setup", "fast": "hold"}.get(header["corner"])
    if header["check"] != expected:
        raise ReportError(f"{path}: {header['check']} at corner {header['corner']}")
    worst = [entry for entry in paths if entry["label"][0] == "worst"]
    if len(worst) != 3:
        raise ReportError(f"{path}: {len(worst)} worst paths, not 3")
    for group in MACRO_GROUPS:
        for direction in ("into", "from"):
            if not any(entry["label"][:2] == [direction, group] for entry in paths):
                raise ReportError(f"{path}: no path {direction} {group}")
    for entry in paths:
        for key in ("slack_ps", "depth"):
            try:
                float(entry[key])
            except ValueError:
                raise ReportError(f"{path}: {key} {entry[key]} is not a number") from None
    return header, paths


def cell_name(cell):
    return cell.removesuffix("_ASAP7_75t_L")


def stages_text(entry):
    parts = []
    for delay, wire, pin, cell in entry["stages"]:
        text = f"{cell_name(cell)} {delay:.1f}"
        if wire >= 10.0:
            text += f" (wire {wire:.1f})"
        parts.append(text)
    return ", ".join(parts)


def unit_text(entry):
    start, end = entry["units"].split()
    return start if start == end else f"{start} to {end}"


def literal(name):
    return f"``{name}``"


def list_table(title, columns, rows):
    lines = [f".. list-table:: {title}", "   :header-rows: 1", ""]
    for row in [columns] + rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}" for cell in row[1:])
    lines.append("")
    return lines


def worst_table(reports, check, label):
    columns = [label, "startpoint", "endpoint", "unit", "depth", "slack (ps)", "largest stages (ps)"]
    rows = []
    for header, paths in reports:
        if header["check"] != check:
            continue
        tag = header["period_ps"] if check == "setup" else header["mode"]
        if check == "setup" and header["mode"] != "func":
            tag += f" ({header['mode']})"
        for entry in paths:
            if entry["label"][0] == "worst":
                rows.append([tag, literal(entry["startpoint"]), literal(entry["endpoint"]),
                             unit_text(entry), entry["depth"], entry["slack_ps"], stages_text(entry)])
    return rows, columns


def macro_table(reports, check):
    chosen = [(header, paths) for header, paths in reports if header["check"] == check]
    tags = [header["period_ps"] if check == "setup" else header["mode"] for header, _ in chosen]
    merged = {}
    for tag, (header, paths) in zip(tags, chosen):
        for entry in paths:
            if entry["label"][0] == "worst":
                continue
            direction, group, count = entry["label"]
            key = (MACRO_GROUPS.index(group), direction, entry["startpoint"], entry["endpoint"])
            row = merged.setdefault(key, {"entry": entry, "group": f"{group} ({count})", "slacks": {}})
            row["slacks"][tag] = entry["slack_ps"]
    columns = ["group (macros)", "direction", "startpoint", "endpoint", "depth",
               f"slack (ps) at {' / '.join(tags)}", "largest stages (ps)"]
    rows = []
    for key in sorted(merged, key=lambda key: (key[0], key[1] != "into", key[2], key[3])):
        row = merged[key]
        entry = row["entry"]
        slacks = " / ".join(row["slacks"].get(tag, "-") for tag in tags)
        rows.append([row["group"], "in" if key[1] == "into" else "out", literal(entry["startpoint"]),
                     literal(entry["endpoint"]), entry["depth"], slacks, stages_text(entry)])
    return rows, columns


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("reports", nargs="+", help="paths_MODE_CORNER_PERIOD.txt files")
    arguments = parser.parse_args()

    try:
        reports = [parse_report(report) for report in arguments.reports]
    except (OSError, ReportError) as error:
        sys.exit(f"worst_paths: {error}")
    checks = {header["check"] for header, _ in reports}
    if checks != {"setup", "hold"}:
        sys.exit("worst_paths: the reports need both a setup (slow) and a hold (fast) corner")
    reports.sort(key=lambda report: (report[0]["mode"], -float(report[0]["period_ps"])))

    names = " ".join(Path(report).name for report in arguments.reports)
    lines = [f".. generated by flow/worst_paths.py from {names}", ""]
    rows, columns = worst_table(reports, "setup", "period (ps)")
    lines += list_table("Worst setup paths at SS, functional mode", columns, rows)
    rows, columns = worst_table(reports, "hold", "mode")
    lines += list_table("Worst hold paths at FF", columns, rows)
    rows, columns = macro_table(reports, "setup")
    lines += list_table("Macro groups, setup at SS", columns, rows)
    rows, columns = macro_table(reports, "hold")
    lines += list_table("Macro groups, hold at FF", columns, rows)
    print("\n".join(lines), end="")


if __name__ == "__main__":
    main()
