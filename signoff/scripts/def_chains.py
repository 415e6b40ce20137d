#!/usr/bin/env python3
# usage: signoff/scripts/def_chains.py FINAL_DEF [SETTINGS] [--spread N]
# The floorplan check's chain rules on a routed DEF that holds SLVT cells too.
# The clk chains may differ by N flops (1 unless given).

import os
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, os.path.join(ROOT, "flow"))
from check_floorplan import MACROS, PLATFORM, Checks, check_chains, read_def, read_lef, read_settings  # noqa: E402

CELL_LEFS = [os.path.join(PLATFORM, "lef", f"asap7sc7p5t_28_{flavour}_1x_220121a.lef") for flavour in ("L", "SL")]


def main():
    arguments = sys.argv[1:]
    spread = 1
    if "--spread" in arguments:
        index = arguments.index("--spread")
        try:
            spread = int(arguments[index + 1])
        except (IndexError, ValueError):
            print("usage: def_chains.py FINAL_DEF [SETTINGS] [--spread N]", file=sys.stderr)
            return 2
        del arguments[index:index + 2]
    if len(arguments) not in (1, 2):
        print("usage: def_chains.py FINAL_DEF [SETTINGS] [--spread N]", file=sys.stderr)
        return 2
    settings_path = arguments[1] if len(arguments) == 2 else os.path.join(ROOT, "flow", "settings.tcl")
    settings = read_settings(settings_path)
    masters = read_lef(CELL_LEFS + [os.path.join(PLATFORM, "lef", f"{macro}.lef") for macro in MACROS])
    design = read_def(arguments[0])
    unknown = sorted({component["master"] for component in design["components"].values()} - set(masters))
    if unknown:
        print(f"def_chains: FAIL (no LEF for {', '.join(unknown[:3])})")
        return 1
    checks = Checks()
    check_chains(checks, design, settings, masters, spread)
    if checks.failed:
        print("def_chains: FAIL")
        return 1
    print("def_chains: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
