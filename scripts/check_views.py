#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys
from pathlib import Path

TCL_SCRIPT = Path(__file__).with_name("check_views.tcl")
CLASSES = [
    ("input", "setup"),
    ("input", "hold"),
    ("output", "max"),
    ("output", "min"),
]


def parse_arguments():
    parser = argparse.ArgumentParser(description="Compare the Liberty models of mvref with the routed macro, port by port.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--spef", required=True, help="SPEF path with {corner} for the corner's name")
    parser.add_argument("--lef", required=True)
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--model", required=True, help="model path with {corner} for the corner's name")
    parser.add_argument("--early-model", required=True, help="model path with {corner}, read with read_liberty -min")
    parser.add_argument("--library", required=True, help="the model's library name with {corner}")
    parser.add_argument("--corners", nargs="+", default=["slow", "typical", "fast"])
    parser.add_argument("--limit", type=float, required=True, help="largest difference in ps")
    parser.add_argument("--work", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--threads", type=int, default=1)
    return parser.parse_args()


# NETLIST HEADER
def read_header(netlist):
    text = Path(netlist).read_text()
    module = re.search(r"^\s*module\s+(\S+)\s*\(", text, re.M)
    if not module:
        raise ValueError(f"{netlist}: no module")
    body = text[module.end():]
    body = body[:body.index("endmodule")]
    declarations = []
    for match in re.finditer(r"^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?([^;\s]+)\s*;", body, re.M):
        declarations.append((match.group(1), (match.group(2) or "").strip(), match.group(3)))
    if not declarations:
        raise ValueError(f"{netlist}: no ports in module {module.group(1)}")
    return module.group(1), declarations


def write_wrapper(declarations, path):
    lines = ["module mvref_wrapper (" + ", ".join(name for _, _, name in declarations) + ");"]
    for direction, bus_range, name in declarations:
        lines.append(f"  {direction} {bus_range + ' ' if bus_range else ''}{name};")
    connections = ", ".join(f".{name}({name})" for _, _, name in declarations)
    lines.append(f"  mvref model ({connections});")
    lines.append("endmodule")
    Path(path).write_text("\n".join(lines) + "\n")


# ONE SIDE AT ONE CORNER
def run_side(side, corner, files, arguments, faults):
    work = Path(arguments.work)
    figures = work / f"{side}_{corner}.txt"
    log = work / f"{side}_{corner}.log"
    figures.unlink(missing_ok=True)
    environment = dict(os.environ, VIEW_SIDE=side, VIEW_CORNER=corner, VIEW_FIGURES=str(figures), **files)
    command = ["openroad", "-no_init", "-exit", "-threads", str(arguments.threads), str(TCL_SCRIPT)]
    with open(log, "w") as stream:
        result = subprocess.run(command, env=environment, stdout=stream, stderr=subprocess.STDOUT)
    if result.returncode != 0 or not figures.exists():
        lines = log.read_text().strip().splitlines()
        errors = [line for line in lines if "ERROR" in line or line.startswith("Error")] or lines[-2:]
        faults.append(f"{corner} {side}: the session failed (exit {result.returncode}), see {log}: " + " | ".join(errors[:2]))
        return None

    ports, model_pins, rows = {}, {}, {}
    complete = False
    for line in figures.read_text().splitlines():
        fields = line.split() or [""]
        if fields[0] == "port":
            ports[fields[1]] = fields[2]
        elif fields[0] == "model_pin":
            model_pins[fields[1]] = fields[2]
        elif fields[0] == "timing":
            port, direction, check, transition, clock, edge, slack, arrival = fields[1:]
            rows[(port, direction, check, transition, clock, edge)] = (float(slack), float(arrival))
        elif fields[0] == "end":
            complete = True
    if not complete:
        faults.append(f"{corner} {side}: {figures} is cut short")
        return None
    return {"ports": ports, "model_pins": model_pins, "rows": rows}


# COMPARISON
def compare(corner, macro, model, limit, faults, report):
    macro_ports = macro["ports"]
    model_pins = model["model_pins"]
    for name in sorted(set(macro_ports) - set(model_pins)):
        faults.append(f"{corner}: port {name} is missing from the model")
    for name in sorted(set(model_pins) - set(macro_ports)):
        faults.append(f"{corner}: model pin {name} is missing from the netlist")
    for name in sorted(set(macro_ports) & set(model_pins)):
        macro_direction = "input" if macro_ports[name] == "clock" else macro_ports[name]
        if macro_direction != model_pins[name]:
            faults.append(f"{corner}: port {name} is {macro_ports[name]} in the netlist and {model_pins[name]} in the model")

    for key in sorted(set(macro["rows"]) - set(model["rows"])):
        faults.append(f"{corner}: {' '.join(key)} is timed in the macro only (slack {macro['rows'][key][0]:.1f} ps)")
    for key in sorted(set(model["rows"]) - set(macro["rows"])):
        faults.append(f"{corner}: {' '.join(key)} is timed in the model only (slack {model['rows'][key][0]:.1f} ps)")

    timed = {key[0] for key in macro["rows"]} | {key[0] for key in model["rows"]}
    untimed = sorted(name for name, kind in macro_ports.items() if kind != "clock" and name not in timed)
    report.append(f"{corner}: {len(macro_ports)} ports, untimed on both sides: {' '.join(untimed) or 'none'}")

    common = set(macro["rows"]) & set(model["rows"])
    for direction, check in CLASSES:
        keys = [key for key in common if key[1] == direction and key[2] == check]
        if not keys:
            faults.append(f"{corner}: no {direction} {check} row is timed on both sides")
            continue
        differences = sorted(((model["rows"][key][0] - macro["rows"][key][0], key) for key in keys),
                             key=lambda item: abs(item[0]), reverse=True)
        difference, key = differences[0]
        macro_slack, macro_arrival = macro["rows"][key]
        model_slack, model_arrival = model["rows"][key]
        line = (f"{corner:8} {direction:6} {check:5} {len(keys):5} rows, worst {difference:+8.2f} ps at {key[0]} {key[3]} "
                f"from {key[4]} {key[5]}: slack {macro_slack:.2f} routed, {model_slack:.2f} model")
        if direction == "output":
            line += f", clock to output {macro_arrival:.2f} routed, {model_arrival:.2f} model"
        report.append(line)
        for difference, key in differences:
            if abs(difference) > limit:
                faults.append(f"{corner}: {' '.join(key)} differs by {difference:+.2f} ps")


def main():
    arguments = parse_arguments()
    work = Path(arguments.work)
    work.mkdir(parents=True, exist_ok=True)
    faults, report = [], []

    # FILES
    corner_models = {corner: arguments.model.format(corner=corner) for corner in arguments.corners}
    early_models = {corner: arguments.early_model.format(corner=corner) for corner in arguments.corners}
    corner_spefs = {corner: arguments.spef.format(corner=corner) for corner in arguments.corners}
    for path in [arguments.netlist, arguments.lef, arguments.sdc, *corner_spefs.values(), *corner_models.values(), *early_models.values()]:
        if not Path(path).is_file() or Path(path).stat().st_size == 0:
            faults.append(f"{path} is missing or empty")
    top = None
    if not faults:
        try:
            top, declarations = read_header(arguments.netlist)
            write_wrapper(declarations, work / "wrapper.v")
        except ValueError as error:
            faults.append(str(error))

    # CORNERS
    if top:
        for corner in arguments.corners:
            files = {
                "VIEW_TOP": top,
                "VIEW_NETLIST": str(Path(arguments.netlist).resolve()),
                "VIEW_SPEF": str(Path(corner_spefs[corner]).resolve()),
                "VIEW_LEF": str(Path(arguments.lef).resolve()),
                "VIEW_SDC_FILE": str(Path(arguments.sdc).resolve()),
                "VIEW_MODEL": str(Path(corner_models[corner]).resolve()),
                "VIEW_EARLY_MODEL": str(Path(early_models[corner]).resolve()),
                "VIEW_LIBRARY": arguments.library.format(corner=corner),
                "VIEW_WRAPPER": str((work / "wrapper.v").resolve()),
            }
            macro = run_side("macro", corner, files, arguments, faults)
            model = run_side("model", corner, files, arguments, faults)
            if macro and model:
                compare(corner, macro, model, arguments.limit, faults, report)

    # REPORT
    lines = [f"limit {arguments.limit:g} ps, difference is model slack minus routed slack", *report]
    lines += [f"FAIL {fault}" for fault in faults]
    lines.append(f"FAIL: {len(faults)} faults" if faults else "PASS")
    Path(arguments.report).parent.mkdir(parents=True, exist_ok=True)
    Path(arguments.report).write_text("\n".join(lines) + "\n")
    print("\n".join(lines[:60]))
    if len(lines) > 60:
        print(f"... {len(lines) - 60} more lines in {arguments.report}")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
