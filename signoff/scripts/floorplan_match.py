#!/usr/bin/env python3
# usage: signoff/scripts/floorplan_match.py START.def FINAL.def

import sys
from collections import Counter

# Macros carry no ASAP7 cell suffix. Every special wire is compared, on
# every layer, with its shape and vias.
CELL_SUFFIX = "_ASAP7_75t_"
SEGMENT_STARTS = ("ROUTED", "FIXED", "COVER", "SHIELD", "NEW")
LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]


class Unreadable(Exception):
    pass


def statements(file, end):
    """The statements of a DEF section, each as its words, up to END name."""
    words = []
    for line in file:
        parts = line.split()
        if parts[:2] == ["END", end]:
            if words:
                raise Unreadable(f"the {end} section ends inside a statement")
            return
        words.extend(parts)
        if words and words[-1] == ";":
            yield words
            words = []
    raise Unreadable(f"the {end} section has no end")


def read_def(path):
    macros = {}
    wires = Counter()
    sections = set()
    with open(path) as file:
        for line in file:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                units = words[3]
            elif words[0] == "COMPONENTS":
                sections.add("COMPONENTS")
                for statement in statements(file, "COMPONENTS"):
                    if statement[0] != "-" or len(statement) < 3:
                        raise Unreadable(f"{path}: can't read the component '{' '.join(statement[:6])}'")
                    if CELL_SUFFIX in statement[2]:
                        continue
                    place = None
                    for index, word in enumerate(statement):
                        if word in ("PLACED", "FIXED", "COVER") and statement[index + 1] == "(":
                            place = (word, statement[index + 2], statement[index + 3], statement[index + 5])
                    macros[statement[1]] = (statement[2], place)
            elif words[0] == "SPECIALNETS":
                sections.add("SPECIALNETS")
                for statement in statements(file, "SPECIALNETS"):
                    net = statement[1]
                    segment = None
                    for word in statement[2:]:
                        if word in SEGMENT_STARTS:
                            if segment:
                                wires[(net, segment[0], " ".join(segment[1:]))] += 1
                            segment = []
                        elif segment is not None:
                            segment.append(word)
                    if segment:
                        wires[(net, segment[0], " ".join(segment[1:]).rstrip(" ;"))] += 1
    for section in ("COMPONENTS", "SPECIALNETS"):
        if section not in sections:
            raise Unreadable(f"{path} has no {section} section")
    if not macros:
        raise Unreadable(f"{path} holds no macro")
    if not wires:
        raise Unreadable(f"{path} holds no special wire")
    return units, macros, wires


def report(name, problems, note):
    if problems:
        print(f"FAIL  {name}")
        for problem in problems[:12]:
            print(f"        {problem}")
        if len(problems) > 12:
            print(f"        and {len(problems) - 12} more")
        return False
    print(f"PASS  {name}: {note}")
    return True


def main(arguments):
    if len(arguments) != 2:
        raise Unreadable("usage: floorplan_match.py START.def FINAL.def")
    start_units, start_macros, start_wires = read_def(arguments[0])
    units, macros, wires = read_def(arguments[1])
    if units != start_units:
        raise Unreadable(f"the DEFs count {start_units} and {units} units to the micron")

    problems = []
    for name in sorted(set(start_macros) | set(macros)):
        if name not in macros:
            problems.append(f"{name} is gone")
        elif name not in start_macros:
            problems.append(f"{name} is new")
        elif macros[name] != start_macros[name]:
            problems.append(f"{name} was {' '.join(start_macros[name][1] or ('unplaced',))}, "
                            f"is {' '.join(macros[name][1] or ('unplaced',))}")
    passed = report("macros", problems, f"{len(macros)} macros in the same place and orientation")

    for layer in LAYERS:
        before = Counter({key: count for key, count in start_wires.items() if key[1] == layer})
        after = Counter({key: count for key, count in wires.items() if key[1] == layer})
        if not before and not after:
            continue
        problems = [f"{net} {layer} {text} is gone" for (net, _, text) in (before - after).elements()]
        problems += [f"{net} {layer} {text} is new" for (net, _, text) in (after - before).elements()]
        note = f"{sum(after.values())} special wires and vias as in the start"
        passed = report(f"power grid {layer}", problems, note) and passed
    unknown = {key[1] for key in wires} - set(LAYERS)
    if unknown:
        raise Unreadable(f"special wires on unknown layers {sorted(unknown)}")

    print(f"floorplan_match: {'PASS' if passed else 'FAIL'}")
    return 0 if passed else 1


if __name__ == "__main__":
    try:
        sys.exit(main(sys.argv[1:]))
    except (Unreadable, OSError, ValueError, IndexError) as error:
        print(f"floorplan_match: {error}")
        print("floorplan_match: FAIL")
        sys.exit(1)
