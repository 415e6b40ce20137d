#!/usr/bin/env python3
# usage: signoff/scripts/vt_share.py NETLIST.v|LAYOUT.def

import os
import re
import sys
from collections import Counter

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, os.path.join(ROOT, "flow"))
from check_floorplan import PLATFORM, read_def, read_lef, spare_summary, unused_spares  # noqa: E402

CELL_LEFS = [os.path.join(PLATFORM, "lef", f"asap7sc7p5t_28_{flavour}_1x_220121a.lef") for flavour in ("R", "L", "SL")]

# ASAP7 names the threshold voltage in the cell name's last part.
FLAVOURS = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
SLVT_LIMIT = 35.0

# Taps, fill and decap hold no logic and are left out. Macros carry no
# ASAP7 suffix and are left out too. Tie cells are counted.
LEFT_OUT = re.compile(r"(TAPCELL|FILLER|DECAP)\w*_ASAP7_75t_")


class Unreadable(Exception):
    pass


def def_masters(path):
    masters = Counter()
    declared = None
    statement = []
    with open(path) as file:
        for line in file:
            words = line.split()
            if not words:
                continue
            if declared is None:
                if words[0] == "COMPONENTS":
                    declared = int(words[1])
                continue
            if words[:2] == ["END", "COMPONENTS"]:
                break
            statement.extend(words)
            if statement[-1] != ";":
                continue
            if statement[0] != "-" or len(statement) < 3:
                raise Unreadable(f"{path}: can't read the component '{' '.join(statement[:6])}'")
            masters[statement[2]] += 1
            statement = []
        else:
            raise Unreadable(f"{path} has no complete COMPONENTS section")
    if sum(masters.values()) != declared:
        raise Unreadable(f"{path} declares {declared} components and lists {sum(masters.values())}")
    return masters


def verilog_masters(path):
    masters = Counter()
    with open(path) as file:
        for number, line in enumerate(file, 1):
            match = re.match(r"\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_]\w*)\s*\(", line)
            if match and match.group(1) != "module":
                masters[match.group(1)] += 1
            elif "_ASAP7_75t_" in line.split("(")[0]:
                raise Unreadable(f"{path}:{number}: can't read the instance '{line.strip()[:60]}'")
    return masters


def verilog_design(path):
    """Cells and the pins on each net of a flat netlist, in the form that the DEF reader gives. A net that is a
    port, or a bit of one, or is assigned, gets a connection to the outside."""
    with open(path) as file:
        text = re.sub(r"/\*.*?\*/|//[^\n]*", "", file.read(), flags=re.DOTALL)
    components = {}
    nets = {}
    ports = set()
    assigned = set()
    for statement in text.split(";"):
        statement = statement.strip()
        words = statement.split()
        if not words or words[0] in ("module", "endmodule", "wire"):
            continue
        if words[0] in ("input", "output", "inout"):
            ports.update(word.strip(",") for word in words[1:] if not word.startswith("["))
            continue
        if words[0] == "assign":
            assigned.update(net_name(token) for token in re.findall(r"\\\S+\s|[A-Za-z_][\w$]*(?:\[\d+\])?", statement[6:]))
            continue
        match = re.match(r"([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)$", statement, re.DOTALL)
        if not match:
            raise Unreadable(f"{path}: can't read the statement '{statement[:60]}'")
        inst = net_name(match.group(2))
        components[inst] = {"master": match.group(1)}
        for pin, token in re.findall(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]*)\s*\)", match.group(3)):
            if token:
                nets.setdefault(net_name(token), {"connections": []})["connections"].append((inst, pin))
    for name, net in nets.items():
        if name in assigned or re.sub(r"\[\d+\]$", "", name) in ports:
            net["connections"].append(("PIN", name))
    return {"components": components, "nets": nets}


def net_name(token):
    token = token.strip()
    return token[1:] if token.startswith("\\") else token


def main(arguments):
    if len(arguments) != 1:
        raise Unreadable("usage: vt_share.py NETLIST.v|LAYOUT.def")
    path = arguments[0]
    layout = path.endswith(".def")
    masters = def_masters(path) if layout else verilog_masters(path)

    # Unused spares hold no logic until an ECO connects them.
    spares = unused_spares(read_def(path) if layout else verilog_design(path), read_lef(CELL_LEFS))
    masters -= Counter(spares.values())

    counts = Counter()
    left_out = 0
    for name, count in masters.items():
        if "_ASAP7_75t_" not in name:
            left_out += count
            continue
        flavour = name.rsplit("_", 1)[1]
        if flavour not in FLAVOURS:
            raise Unreadable(f"{name} has no known threshold-voltage suffix")
        if LEFT_OUT.match(name):
            left_out += count
        else:
            counts[FLAVOURS[flavour]] += count
    cells = sum(counts.values())
    if cells == 0:
        raise Unreadable(f"{path} holds no ASAP7 standard cells")

    print(f"cells      {cells} counted, {left_out} taps, fill, decap and macros left out")
    print(f"cells      unused spares left out: {spare_summary(spares)}")
    for flavour in FLAVOURS.values():
        print(f"{flavour:<10} {counts[flavour]:>7} cells {100.0 * counts[flavour] / cells:6.2f}%")
    share = 100.0 * counts["SLVT"] / cells
    if share > SLVT_LIMIT:
        print(f"miss       SLVT share {share:.2f}% is over {SLVT_LIMIT:.0f}%")
        print("vt_share: FAIL")
        return 1
    print("vt_share: PASS")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main(sys.argv[1:]))
    except (Unreadable, OSError, ValueError, KeyError) as error:
        print(f"vt_share: {error}")
        print("vt_share: FAIL")
        sys.exit(1)
