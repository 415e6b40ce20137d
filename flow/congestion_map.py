#!/usr/bin/env python3
"""Text maps of global routing congestion, for the run records.

congestion_map.py map REPORT             overflowing gcell edges per 5 x 6 um bin
congestion_map.py share GUIDES NETLIST X1 Y1 X2 Y2
                                          who uses the horizontal tracks of a window
"""

import collections
import re
import sys

DIE = (332.64, 167.40)
COLUMNS = 67
ROWS = 28
GCELL_NM = 570
HORIZONTAL = ("M4", "M6")

ENTRY = re.compile(r"violation type: (\w+) congestion.*?capacity:(\d+) usage:(\d+) congestion:(\d+)\s+"
                   r"bbox = \(([\d.]+), ([\d.]+)\)", re.S)


def overflow_map(report):
    text = open(report).read()
    entries = [(float(x), float(y)) for _, _, _, _, x, y in ENTRY.findall(text)]
    if text.count("violation type") != len(entries):
        sys.exit(f"congestion_map: {text.count('violation type') - len(entries)} entries not read in {report}")
    grid = [[0] * COLUMNS for _ in range(ROWS)]
    for x, y in entries:
        grid[min(ROWS - 1, int(y / DIE[1] * ROWS))][min(COLUMNS - 1, int(x / DIE[0] * COLUMNS))] += 1
    print(f"{len(entries)} entries; a digit is the count in its bin, # ten or more; north at the top, rows by their south edge in um")
    for row in reversed(range(ROWS)):
        line = "".join(" " if count == 0 else (str(count) if count < 10 else "#") for count in grid[row])
        print(f"{row * DIE[1] / ROWS:5.0f} |{line}|")


def meter_nets(netlist):
    """Nets of the meter bus: the ports, the stage outputs, and every buffer
    and inverter chain behind them."""
    text = open(netlist).read()
    followers = collections.defaultdict(list)
    for match in re.finditer(r"\n\s*(?:BUF|INV)\w+\s+\S+\s*\(\.A\(([^)]+)\),\s*\.Y\(([^)]+)\)\);", text):
        followers[match.group(1).strip()].append(match.group(2).strip())
    front = [f"meter_in[{bit}]" for bit in range(576)]
    for match in re.finditer(r"\n\s*SDF\w+\s+(\\?u_meter\S+)\s*\(([^;]*)\);", text):
        front += [net.strip() for net in re.findall(r"\.QN\(([^)]+)\)", match.group(2))]
    found = set(front)
    while front:
        for net in followers.get(front.pop(), []):
            if net not in found:
                found.add(net)
                front.append(net)
    return {net.replace("\\", "") for net in found}


def track_share(guides, netlist, window):
    x1, y1, x2, y2 = (round(value * 1000) for value in window)
    meter = meter_nets(netlist)
    total = 0
    on_meter = 0
    name = None
    for line in open(guides):
        words = line.split()
        if len(words) == 1 and words[0] not in "()":
            name = words[0].replace("\\", "")
        elif len(words) == 5 and words[4] in HORIZONTAL:
            left, bottom, right, top = map(int, words[:4])
            if right - left <= GCELL_NM and top - bottom <= GCELL_NM:
                continue
            width = min(right, x2) - max(left, x1)
            height = min(top, y2) - max(bottom, y1)
            if width > 0 and height > 0:
                total += max(width, height)
                if name in meter:
                    on_meter += max(width, height)
    if total == 0:
        sys.exit("congestion_map: no horizontal guide crosses the window")
    print(f"{len(meter)} meter nets; {total / 1000:.0f} um of M4 and M6 guides in the window, "
          f"{100.0 * on_meter / total:.1f}% of it on meter nets")


if __name__ == "__main__":
    if len(sys.argv) == 3 and sys.argv[1] == "map":
        overflow_map(sys.argv[2])
    elif len(sys.argv) == 8 and sys.argv[1] == "share":
        track_share(sys.argv[2], sys.argv[3], [float(value) for value in sys.argv[4:8]])
    else:
        sys.exit(__doc__)
