#!/usr/bin/env python3
"""The unused-spare rule of the own checks on a small block, through the DEF reader, the netlist reader and the
layout tool's procedures."""

import argparse
import contextlib
import io
import os
import re
import shutil
import subprocess
import sys
import tempfile

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, os.path.join(ROOT, "flow"))
sys.path.insert(0, os.path.join(ROOT, "signoff", "scripts"))
from check_floorplan import CELL_LEF, read_def, read_lef, spare_summary, unused_spares  # noqa: E402
from vt_share import main as vt_share, verilog_design  # noqa: E402

# cell, master and its connected pins as (pin, net); the other pins are open
CELLS = [
    ("tie_low", "TIELOx1_ASAP7_75t_L", [("L", "tie_low_net")]),
    ("tie_high", "TIEHIx1_ASAP7_75t_L", [("H", "tie_high_net")]),
    ("spare_inv", "INVx1_ASAP7_75t_L", [("A", "tie_low_net")]),
    ("spare[2].flop", "SDFHx1_ASAP7_75t_L", [("CLK", "tie_low_net"), ("D", "tie_low_net"), ("SE", "tie_low_net"),
                                             ("SI", "tie_low_net"), ("QN", "lone_net")]),
    ("spare_nand", "NAND2x1_ASAP7_75t_L", [("A", "tie_high_net"), ("B", "tie_low_net")]),
    ("driving_inv", "INVx1_ASAP7_75t_L", [("A", "tie_low_net"), ("Y", "logic_net")]),
    ("port_inv", "INVx1_ASAP7_75t_L", [("A", "tie_low_net"), ("Y", "y")]),
    ("floating_inv", "INVx1_ASAP7_75t_L", []),
    ("mixed_nand", "NAND2x1_ASAP7_75t_L", [("A", "tie_low_net"), ("B", "logic_net")]),
    ("clocked_flop", "SDFHx1_ASAP7_75t_L", [("CLK", "clk"), ("D", "tie_low_net"), ("SE", "tie_low_net"),
                                            ("SI", "tie_low_net")]),
    ("open_flop", "SDFHx1_ASAP7_75t_L", [("D", "logic_net"), ("SE", "tie_low_net"), ("SI", "tie_low_net")]),
    ("gate", "ICGx2_ASAP7_75t_L", [("CLK", "clk"), ("ENA", "logic_net"), ("SE", "tie_low_net"), ("GCLK", "gated")]),
    ("gated_flop", "SDFHx1_ASAP7_75t_L", [("CLK", "gated"), ("D", "logic_net"), ("SE", "tie_low_net"),
                                          ("SI", "tie_low_net"), ("QN", "y")]),
    ("fill", "FILLER_ASAP7_75t_L", []),
]
PORTS = [("clk", "INPUT"), ("y", "OUTPUT")]
SPARES = {"spare_inv": "INVx1_ASAP7_75t_L", "spare[2].flop": "SDFHx1_ASAP7_75t_L", "spare_nand": "NAND2x1_ASAP7_75t_L"}
UNCLOCKED = ["open_flop/CLK"]


def nets():
    pins = {}
    for cell, _, connections in CELLS:
        for pin, net in connections:
            pins.setdefault(net, []).append((cell, pin))
    for port, _ in PORTS:
        pins.setdefault(port, []).insert(0, ("PIN", port))
    return pins


def def_name(name):
    return name.replace("[", "\\[").replace("]", "\\]")


def verilog_name(name):
    return name if re.fullmatch(r"[A-Za-z_]\w*", name) else f"\\{name} "


def write_def(path):
    lines = ["VERSION 5.8 ;", 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;', "DESIGN spare_rules ;",
             "UNITS DISTANCE MICRONS 1000 ;", "DIEAREA ( 0 0 ) ( 20000 10000 ) ;", f"COMPONENTS {len(CELLS)} ;"]
    for index, (cell, master, _) in enumerate(CELLS):
        lines.append(f"    - {def_name(cell)} {master} + PLACED ( {1620 * index} 1080 ) N ;")
    lines += ["END COMPONENTS", f"PINS {len(PORTS)} ;"]
    for port, direction in PORTS:
        lines.append(f"    - {port} + NET {port} + DIRECTION {direction} + USE SIGNAL ;")
    lines += ["END PINS", f"NETS {len(nets())} ;"]
    for net, pins in nets().items():
        lines.append(f"    - {net} " + " ".join(f"( {def_name(cell)} {pin} )" for cell, pin in pins) + " + USE SIGNAL ;")
    lines += ["END NETS", "END DESIGN"]
    with open(path, "w") as file:
        file.write("\n".join(lines) + "\n")


def write_verilog(path):
    lines = ["/* spare rules */", f"module spare_rules ({', '.join(port for port, _ in PORTS)});"]
    lines += [f"  {direction.lower()} {port};" for port, direction in PORTS]
    lines += [f"  wire {net};" for net in nets() if net not in dict(PORTS)]
    for cell, master, connections in CELLS:
        if not master.startswith("FILLER"):
            pins = ", ".join(f".{pin}({net})" for pin, net in connections)
            lines.append(f"  {master} {verilog_name(cell)} ({pins});")
    lines.append("endmodule")
    with open(path, "w") as file:
        file.write("\n".join(lines) + "\n")


SHARE = """module share (clk);
  input clk;
  wire tie;
  TIELOx1_ASAP7_75t_L tie_low (.L(tie));
  INVx1_ASAP7_75t_SL spare_first (.A(tie));
  NAND2x1_ASAP7_75t_SL spare_second (.A(tie), .B(tie));
  SDFHx1_ASAP7_75t_SL spare_flop (.CLK({clk}), .D(tie), .SE(tie), .SI(tie));
endmodule
"""


def quiet(function, arguments):
    """A check's exit code, its printout kept back."""
    with contextlib.redirect_stdout(io.StringIO()):
        return function(arguments)


PROBE = """
source [file join {root} flow settings.tcl]
source [file join {root} signoff scripts spare_cells.tcl]
read_lef $tech_lef
read_lef [lindex $cell_lefs 0]
foreach library $typical_libraries {{
    read_liberty $library
}}
read_def {layout}
create_clock -name clk -period 1000 [get_ports clk]
set_propagated_clock [all_clocks]
set spares [unused_spares]
puts "spares [join [lsort [dict keys $spares]]]"
puts "summary [spare_summary $spares]"
lassign [register_clock_pins $spares] flops gates
puts "flops [join [lsort [lmap pin $flops {{get_full_name $pin}}]]]"
puts "gates [join [lsort [lmap pin $gates {{get_full_name $pin}}]]]"
set unclocked {{}}
foreach pin [concat $flops $gates] {{
    if {{![llength [get_property $pin clocks]]}} {{
        lappend unclocked [get_full_name $pin]
    }}
}}
puts "unclocked [join [lsort $unclocked]]"
"""


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--no-timer", action="store_true", help="leave out the layout tool's procedures")
    arguments = parser.parse_args()

    work = tempfile.mkdtemp(prefix="spare_rules_")
    results = []

    def expect(name, got, wanted):
        results.append(got == wanted)
        print(f"{'PASS' if got == wanted else 'FAIL'}  {name}" + ("" if got == wanted else f": {got!r}, wanted {wanted!r}"))

    try:
        masters = read_lef([CELL_LEF])
        write_def(os.path.join(work, "spare_rules.def"))
        write_verilog(os.path.join(work, "spare_rules.v"))
        from_def = unused_spares(read_def(os.path.join(work, "spare_rules.def")), masters)
        from_verilog = unused_spares(verilog_design(os.path.join(work, "spare_rules.v")), masters)
        summary = "3 (1 INVx1, 1 NAND2x1, 1 SDFHx1)"
        expect("DEF reader finds the spares", from_def, SPARES)
        expect("netlist reader finds the spares", from_verilog, SPARES)
        expect("summary", spare_summary(from_def), summary)
        expect("summary of none", spare_summary({}), "0")

        # Three SLVT spares beside one LVT tie cell would be three quarters of the cells.
        share = os.path.join(work, "share.v")
        with open(share, "w") as file:
            file.write(SHARE.format(clk="tie"))
        expect("Vt share leaves SLVT spares out", quiet(vt_share, [share]), 0)
        with open(share, "w") as file:
            file.write(SHARE.format(clk="clk"))
        expect("Vt share counts an SLVT spare flop once its clock is connected", quiet(vt_share, [share]), 1)

        if not arguments.no_timer:
            with open(os.path.join(work, "probe.tcl"), "w") as file:
                file.write(PROBE.format(root=ROOT, layout=os.path.join(work, "spare_rules.def")))
            run = subprocess.run(["openroad", "-no_splash", "-exit", os.path.join(work, "probe.tcl")], cwd=ROOT,
                                 capture_output=True, text=True, timeout=300)
            lines = dict(line.split(" ", 1) for line in run.stdout.splitlines()
                         if line.split(" ", 1)[0] in ("spares", "summary", "flops", "gates", "unclocked"))
            flops = sorted(f"{cell}/CLK" for cell, master, _ in CELLS if master.startswith("SDFH") and cell not in SPARES)
            expect("layout tool finds the spares", lines.get("spares", "").split(), sorted(SPARES))
            expect("layout tool summary", lines.get("summary"), summary)
            expect("flop clock pins, spares left out", lines.get("flops", "").split(), flops)
            expect("clock gate clock pins", lines.get("gates", "").split(), ["gate/CLK"])
            expect("clock pins on no clock", lines.get("unclocked", "").split(), UNCLOCKED)
    finally:
        shutil.rmtree(work)

    passed = sum(results)
    print(f"{passed} passed, {len(results) - passed} failed")
    return 0 if passed == len(results) else 1


if __name__ == "__main__":
    sys.exit(main())
