#!/usr/bin/env python3
# usage: signoff/scripts/def_chains.py FINAL_DEF [SETTINGS]
# The floorplan check's chain rules on a routed DEF that holds SLVT cells too

import os
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, os.path.join(ROOT, "flow"))
from check_floorplan import MACROS, PLATFORM, Checks, check_chains, read_def, read_lef, read_settings  # noqa: E402

CELL_LEFS = [os.path.join(PLATFORM, "lef", f"asap7sc7p5t_28_{flavour}_1x_220121a.lef") for flavour in ("L", "SL")]


def main():
    if len(sys.argv) not in (2, 3):
        print("usage: def_chains.py FINAL_DEF [SETTINGS]", file=sys.stderr)
        return 2
    settings_path = sys.argv[2] if len(sys.argv) == 3 else os.path.join(ROOT, "flow", "settings.tcl")
    settings = read_settings(settings_path)
    masters = read_lef(CELL_LEFS + [os.path.join(PLATFORM, "lef", f"{macro}.lef") for macro in MACROS])
    design = read_def(sys.argv[1])
    unknown = sorted({component["master"] for component in design["components"].values()} - set(masters))
    if unknown:
        print(f"def_chains: FAIL (no LEF for {', '.join(unknown[:3])})")
        return 1
    checks = Checks()
    check_chains(checks, design, settings, masters)
    if checks.failed:
        print("def_chains: FAIL")
        return 1
    print("def_chains: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
