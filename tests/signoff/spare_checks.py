#!/usr/bin/env python3
"""The own checks on copies of a final DEF in which one unused spare flop is taken into use, and on broken copies
that the checks must fail."""

import argparse
import concurrent.futures
import contextlib
import io
import os
import re
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, os.path.join(ROOT, "flow"))
from check_floorplan import MACROS, PLATFORM, Checks, check_chains, read_def, read_lef, read_settings  # noqa: E402

SCRIPTS = os.path.join(ROOT, "signoff", "scripts")
CELL_LEFS = [os.path.join(PLATFORM, "lef", f"asap7sc7p5t_28_{flavour}_1x_220121a.lef") for flavour in ("L", "SL")]
TIMER_SESSIONS = 2


class Results:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def expect(self, name, condition, detail=""):
        if condition:
            self.passed += 1
        else:
            self.failed += 1
        print(f"{'PASS' if condition else 'FAIL'}  {name}" + (f" ({detail})" if detail else ""))


def run(command, log, env=None):
    """Runs a check with its output in a log, and returns its exit code and the lines that are no tool message."""
    with open(log, "w") as file:
        status = subprocess.run(command, cwd=ROOT, stdout=file, stderr=subprocess.STDOUT, text=True,
                                env=dict(os.environ, **(env or {}))).returncode
    with open(log) as file:
        lines = [line.rstrip("\n") for line in file if not line.startswith("[") and not re.match(r"  \S+$", line)]
    return status, lines


def find(lines, pattern):
    for line in lines:
        match = re.search(pattern, line)
        if match:
            return match
    return None


def spares_left_out(lines):
    match = find(lines, r"unused spares left out: (\d+)")
    return int(match.group(1)) if match else None


def make_copy(work, name, source, arguments, netlist=None):
    """A build folder with the generator's copy of a DEF (and netlist) and the source's parasitics."""
    final = os.path.join(work, name, "final")
    os.makedirs(final, exist_ok=True)
    command = [sys.executable, os.path.join(SCRIPTS, "connect_spare.py"), source["def"], os.path.join(final, "tilcara.def")]
    if netlist:
        command += ["--verilog", source["netlist"], os.path.join(final, "tilcara.v")]
    status, lines = run(command + arguments, os.path.join(work, f"{name}_copy.log"))
    if status:
        raise SystemExit(f"spare_checks: the copy {name} was not made:\n" + "\n".join(lines))
    spef = os.path.join(final, "tilcara.spef")
    if os.path.lexists(spef):
        os.remove(spef)
    os.symlink(os.path.abspath(source["spef"]), spef)
    print("\n".join(f"      {line}" for line in lines))
    return {"dir": os.path.join(work, name), "def": os.path.join(final, "tilcara.def"), "spef": spef,
            "netlist": os.path.join(final, "tilcara.v") if netlist else None, "log": lines}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", help="a final DEF, such as build/e0/final/tilcara.def")
    parser.add_argument("--spef", help="its parasitics (default tilcara.spef beside it)")
    parser.add_argument("--netlist", help="its netlist (default tilcara.v beside it)")
    parser.add_argument("--synth", default=os.path.join(ROOT, "build", "d0", "synth", "tilcara.v"),
                        help="the synthesized netlist for utilization (default D0's)")
    parser.add_argument("--work", default=os.path.join(ROOT, "build", "spare_checks"), help="folder for the copies and logs")
    parser.add_argument("--add-cluster", action="store_true",
                        help="first add a small spare cluster, for a DEF that has none (D0)")
    parser.add_argument("--no-timer", action="store_true", help="leave out the clock-tree and clock-slew checks")
    arguments = parser.parse_args()

    folder = os.path.dirname(os.path.abspath(arguments.def_file))
    source = {"def": os.path.abspath(arguments.def_file),
              "spef": os.path.abspath(arguments.spef or os.path.join(folder, "tilcara.spef")),
              "netlist": os.path.abspath(arguments.netlist or os.path.join(folder, "tilcara.v"))}
    synth = os.path.abspath(arguments.synth)
    work = os.path.abspath(arguments.work)
    os.makedirs(work, exist_ok=True)
    results = Results()

    # copies, with the netlist where there is one
    netlist = os.path.exists(source["netlist"])
    if not netlist:
        print(f"      no netlist at {source['netlist']}, so the Vt share of the netlist is left out")
    if arguments.add_cluster:
        base = make_copy(work, "base", source, ["--add-cluster", "--connect", "none"], netlist)
    else:
        base = make_copy(work, "base", source, ["--connect", "none"], netlist)
    connected = make_copy(work, "connected", base, [], netlist)
    match = find(connected["log"], r"connect_spare: (\S+) CLK on .* in front of (\S+)")
    spare, member = match.group(1), match.group(2)
    unchained = make_copy(work, "unchained", base, ["--spare", spare, "--connect", "clock"])
    open_clock = make_copy(work, "open_clock", base, ["--spare", spare, "--open-clock"])

    # chain check
    chains = {}
    for copy in (base, connected, unchained):
        name = os.path.basename(copy["dir"])
        chains[name] = run([sys.executable, os.path.join(SCRIPTS, "def_chains.py"), copy["def"]],
                           os.path.join(work, f"{name}_def_chains.log"))
    spares = spares_left_out(chains["base"][1])
    results.expect("chains: the base copy passes with its spares left out", chains["base"][0] == 0 and spares,
                   f"{spares} spares")
    problems = [line for line in chains["connected"][1] if line.startswith("        ") and "not balanced" not in line
                and "unused spares left out" not in line]
    results.expect("chains: the connected copy has one spare fewer and no miss but balance",
                   spares_left_out(chains["connected"][1]) == spares - 1 and not problems, "; ".join(problems))
    masters = read_lef(CELL_LEFS + [os.path.join(PLATFORM, "lef", f"{macro}.lef") for macro in MACROS])
    with contextlib.redirect_stdout(io.StringIO()):
        orders = check_chains(Checks(), read_def(connected["def"]), read_settings(os.path.join(ROOT, "flow", "settings.tcl")),
                              masters)
    traced = [order for order in orders if spare in order]
    results.expect(f"chains: {spare} is traced in front of {member}",
                   len(traced) == 1 and traced[0].index(member) == traced[0].index(spare) + 1)
    results.expect("chains: a connected spare flop in no chain fails",
                   chains["unchained"][0] == 1 and find(chains["unchained"][1], rf"1 scan flops are in no chain, such as {re.escape(spare)}$"))

    # utilization and Vt share
    figures = {}
    for copy in (base, connected):
        name = os.path.basename(copy["dir"])
        status, lines = run([sys.executable, os.path.join(SCRIPTS, "utilization.py"), copy["def"], synth],
                            os.path.join(work, f"{name}_utilization.log"))
        cells = find(lines, r"^final +(\d+) cells")
        figures[name, "utilization"] = (status, int(cells.group(1)) if cells else None, spares_left_out(lines))
        for kind in ("def", "netlist") if netlist else ("def",):
            status, lines = run([sys.executable, os.path.join(SCRIPTS, "vt_share.py"), copy[kind]],
                                os.path.join(work, f"{name}_vt_share_{kind}.log"))
            cells = find(lines, r"^cells +(\d+) counted")
            figures[name, f"vt share of the {kind}"] = (status, int(cells.group(1)) if cells else None, spares_left_out(lines))
    for check in ("utilization", "vt share of the def") + (("vt share of the netlist",) if netlist else ()):
        before, after = figures["base", check], figures["connected", check]
        results.expect(f"{check}: the spare is counted once connected",
                       before[0] == after[0] == 0 and after[1] == before[1] + 1 and after[2] == before[2] - 1,
                       f"{before[1]} to {after[1]} cells, {before[2]} to {after[2]} spares")

    # wrong inputs: a square die, and every LVT cell made SLVT
    square = os.path.join(work, "connected", "final", "tilcara_square.def")
    slvt = os.path.join(work, "connected", "final", "tilcara_slvt.def")
    with open(connected["def"]) as inputs, open(square, "w") as first, open(slvt, "w") as second:
        for line in inputs:
            if line.startswith("DIEAREA"):
                first.write(re.sub(r"\( (\d+) (\d+) \) \( (\d+) (\d+) \)", r"( \1 \2 ) ( \3 \3 )", line))
            else:
                first.write(line)
            second.write(line.replace("_ASAP7_75t_L ", "_ASAP7_75t_SL "))
    status, lines = run([sys.executable, os.path.join(SCRIPTS, "utilization.py"), square, synth],
                        os.path.join(work, "connected_utilization_square.log"))
    results.expect("utilization: a square die fails", status == 1 and find(lines, r"^miss +die aspect"))
    status, lines = run([sys.executable, os.path.join(SCRIPTS, "vt_share.py"), slvt],
                        os.path.join(work, "connected_vt_share_slvt.log"))
    results.expect("vt share: a layout of SLVT cells fails", status == 1 and find(lines, r"^miss +SLVT share"))

    if arguments.no_timer:
        print(f"{results.passed} passed, {results.failed} failed")
        return 1 if results.failed else 0

    # clock tree and clock slew, two sessions at a time
    def timer(script, copy, name, env=None):
        return run(["openroad", "-no_splash", "-exit", os.path.join(SCRIPTS, script)],
                   os.path.join(work, f"{name}.log"), dict(env or {}, FLOW_BUILD=copy["dir"]))

    with concurrent.futures.ThreadPoolExecutor(TIMER_SESSIONS) as pool:
        jobs = {"tree_base": pool.submit(timer, "clock_tree.tcl", base, "base_clock_tree"),
                "slew_base": pool.submit(timer, "clock_slew.tcl", base, "base_clock_slew"),
                "tree_connected": pool.submit(timer, "clock_tree.tcl", connected, "connected_clock_tree"),
                "slew_connected": pool.submit(timer, "clock_slew.tcl", connected, "connected_clock_slew"),
                "tree_open": pool.submit(timer, "clock_tree.tcl", open_clock, "open_clock_clock_tree")}
        slew_base = jobs["slew_base"].result()
        worst = find(slew_base[1], r"^worst +TT ([-0-9.]+) ps")
        worst = float(worst.group(1)) if worst else 0.0
        for name, bar in (("slew_over", worst + 1.0), ("slew_under", worst - 1.0)):
            jobs[name] = pool.submit(timer, "clock_slew.tcl", base, f"base_clock_slew_bar_{bar:.1f}",
                                     {"CLOCK_SLEW_BAR": f"{bar:.1f}"})
        done = {name: job.result() for name, job in jobs.items()}

    def sinks(lines):
        match = find(lines, r"^sinks +(\d+) flops on clk")
        return int(match.group(1)) if match else None

    def spread(lines):
        match = find(lines, r"^clk +SS +(\d+) registers")
        return int(match.group(1)) if match else None

    base_sinks, connected_sinks = sinks(done["tree_base"][1]), sinks(done["tree_connected"][1])
    results.expect("clock tree: the connected spare is one more clk sink, in the spread too",
                   done["tree_base"][0] == done["tree_connected"][0] == 0 and base_sinks is not None
                   and connected_sinks == base_sinks + 1 and spread(done["tree_connected"][1]) == spread(done["tree_base"][1]) + 1,
                   f"{base_sinks} to {connected_sinks} flops on clk")
    results.expect("clock tree: both copies give their spares", spares_left_out(done["tree_base"][1]) == spares
                   and spares_left_out(done["tree_connected"][1]) == spares - 1)
    results.expect(f"clock tree: {member}/CLK taken off its leaf fails", done["tree_open"][0] == 1
                   and find(done["tree_open"][1], rf"1 clock pins are on neither clk nor reg_clk: {re.escape(member)}/CLK"))

    def registers(lines):
        match = find(lines, r"^pins +\d+ read: (\d+) register")
        return int(match.group(1)) if match else None

    base_registers, connected_registers = registers(slew_base[1]), registers(done["slew_connected"][1])
    results.expect("clock slew: the connected spare's clock pin is read", base_registers is not None
                   and connected_registers == base_registers + 1, f"{base_registers} to {connected_registers} register clock pins")
    results.expect("clock slew: both copies give their spares", spares_left_out(slew_base[1]) == spares
                   and spares_left_out(done["slew_connected"][1]) == spares - 1)
    results.expect(f"clock slew: passes with the bar 1 ps over the worst ({worst + 1.0:.1f} ps)", done["slew_over"][0] == 0)
    results.expect(f"clock slew: fails with the bar 1 ps under the worst ({worst - 1.0:.1f} ps)",
                   done["slew_under"][0] == 1 and find(done["slew_under"][1], r"^miss +\d+ clock pins over"))
    print(f"      clock slew of the base at the bar of 60 ps: {'PASS' if slew_base[0] == 0 else 'FAIL'}, "
          f"worst at TT {worst:.1f} ps")

    print(f"{results.passed} passed, {results.failed} failed")
    return 1 if results.failed else 0


if __name__ == "__main__":
    sys.exit(main())
