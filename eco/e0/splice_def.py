#!/usr/bin/env python3
# usage: eco/e0/splice_def.py PLACED_DEF HELD_DEF NETS_FILE OUT_DEF
# The placed DEF with the listed nets' routing taken from the held route's
# DEF, and the via definitions that their routing adds.

import sys


def sections(lines, name):
    """(start, end) line numbers of a DEF section, end being its END line."""
    start = next(i for i, line in enumerate(lines) if line.split()[:1] == [name])
    end = next(i for i in range(start, len(lines)) if lines[i].split()[:2] == ["END", name])
    return start, end


def statements(lines, start, end):
    """Statements of a section as (name, first line, last line)."""
    found = []
    index = start + 1
    while index < end:
        words = lines[index].split()
        if not words or words[0] != "-":
            index += 1
            continue
        first = index
        while not lines[index].rstrip().endswith(";"):
            index += 1
        found.append((words[1], first, index))
        index += 1
    return found


def main():
    if len(sys.argv) != 5:
        print(__doc__ or "usage: splice_def.py PLACED_DEF HELD_DEF NETS_FILE OUT_DEF", file=sys.stderr)
        return 2
    placed_path, held_path, nets_path, out_path = sys.argv[1:]
    with open(placed_path) as file:
        placed = file.readlines()
    with open(held_path) as file:
        held = file.readlines()
    with open(nets_path) as file:
        wanted = {line.strip() for line in file if line.strip() and not line.startswith("#")}

    held_start, held_end = sections(held, "NETS")
    routed = {}
    for name, first, last in statements(held, held_start, held_end):
        if name in wanted:
            routed[name] = held[first:last + 1]
    missing = sorted(wanted - set(routed))
    if missing:
        print(f"splice_def: the held route's DEF lacks {len(missing)} nets, such as {missing[0]}", file=sys.stderr)
        return 1

    # via definitions that the new routing brings
    placed_vias = sections(placed, "VIAS")
    held_vias = sections(held, "VIAS")
    known = {name for name, _, _ in statements(placed, *placed_vias)}
    added_vias = []
    for name, first, last in statements(held, *held_vias):
        if name not in known:
            added_vias.extend(held[first:last + 1])

    start, end = sections(placed, "NETS")
    replaced = 0
    out = placed[:start]
    position = start
    for name, first, last in statements(placed, start, end):
        if name in routed:
            out.extend(placed[position:first])
            out.extend(routed[name])
            position = last + 1
            replaced += 1
    out.extend(placed[position:])
    if replaced != len(wanted):
        print(f"splice_def: {replaced} of {len(wanted)} nets found in the placed DEF", file=sys.stderr)
        return 1

    if added_vias:
        vias_start, vias_end = sections(out, "VIAS")
        words = out[vias_start].split()
        count = int(words[1]) + sum(1 for line in added_vias if line.split()[:1] == ["-"])
        out[vias_start] = f"VIAS {count} ;\n"
        out[vias_end:vias_end] = added_vias
    with open(out_path, "w") as file:
        file.writelines(out)
    print(f"splice_def: {replaced} nets spliced, {sum(1 for line in added_vias if line.startswith('-') or line.split()[:1] == ['-'])} via definitions added")
    return 0


if __name__ == "__main__":
    sys.exit(main())
