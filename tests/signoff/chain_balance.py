#!/usr/bin/env python3
"""The chain check's balance rule on small made-up chains: sixteen chains of a few flops, fifteen on clk and the
last on reg_clk, judged with the spread of one flop that the revisions up to E0 keep and the two flops that E1's
plan allows."""

import contextlib
import io
import os
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, os.path.join(ROOT, "flow"))
from check_floorplan import CELL_LEF, Checks, check_chains, read_lef, read_settings  # noqa: E402

FLOP = "SDFHx1_ASAP7_75t_L"


def design(lengths):
    """A DEF-like design whose chain i holds lengths[i] flops."""
    components = {}
    nets = {"clk": {"connections": [("PIN", "clk")]}, "reg_clk": {"connections": [("PIN", "reg_clk")]}}
    pins = {"clk": {"net": "clk", "direction": "INPUT"}, "reg_clk": {"net": "reg_clk", "direction": "INPUT"}}
    for chain, length in enumerate(lengths):
        clock = "reg_clk" if chain == len(lengths) - 1 else "clk"
        pins[f"scan_in[{chain}]"] = {"net": f"in_{chain}", "direction": "INPUT"}
        pins[f"scan_out[{chain}]"] = {"net": f"out_{chain}", "direction": "OUTPUT"}
        previous = f"in_{chain}"
        nets[previous] = {"connections": [("PIN", f"scan_in[{chain}]")]}
        for index in range(length):
            name = f"flop_{chain}_{index}"
            components[name] = {"master": FLOP}
            nets[previous]["connections"].append((name, "SI"))
            nets[clock]["connections"].append((name, "CLK"))
            previous = f"shift_{chain}_{index}"
            nets[previous] = {"connections": [(name, "QN")]}
        nets[previous]["connections"].append(("PIN", f"scan_out[{chain}]"))
    return {"components": components, "nets": nets, "pins": pins}


def judged(lengths, spread, settings, masters):
    checks = Checks()
    with contextlib.redirect_stdout(io.StringIO()) as text:
        check_chains(checks, design(lengths), settings, masters, spread)
    return not checks.failed, text.getvalue()


def main():
    settings = read_settings(os.path.join(ROOT, "flow", "settings.tcl"))
    masters = read_lef([CELL_LEF])
    core = int(settings["core_chains"])
    cases = [
        ("all equal", [4] * core + [2], 1, True),
        ("one chain a flop longer", [4] * (core - 1) + [5, 2], 1, True),
        ("one chain two flops longer", [4] * (core - 1) + [6, 2], 1, False),
        ("one chain two flops longer, spread 2", [4] * (core - 1) + [6, 2], 2, True),
        ("one chain three flops longer, spread 2", [4] * (core - 1) + [7, 2], 2, False),
        ("one chain two flops shorter, spread 2", [5] * (core - 1) + [3, 2], 2, True),
        ("reg_clk chain left out of the rule", [4] * core + [40], 1, True),
    ]
    failed = 0
    for name, lengths, spread, expected in cases:
        passed, text = judged(lengths, spread, settings, masters)
        verdict = "PASS" if passed == expected else "FAIL"
        if passed != expected:
            failed += 1
        print(f"{verdict}  {name}: check {'passes' if passed else 'fails'}, expected to "
              f"{'pass' if expected else 'fail'}")
        if passed != expected:
            print(text.rstrip())
    print(f"chain_balance: {len(cases) - failed} of {len(cases)} cases as expected")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
