#!/usr/bin/env python3
"""Stage the inputs of an eqcheck run and write its job file."""
import argparse
import pathlib
import re
import shutil


def drop_ports(text, top, ports):
    """Turn output ports of the top module into plain wires."""
    start = re.search(r"\bmodule\s+" + re.escape(top) + r"\s*\(", text)
    if not start:
        raise SystemExit(f"module {top} not found in the netlist")
    close = text.index(");", start.end())
    header = text[start.end():close]
    names = [name.strip() for name in header.split(",")]
    for port in ports:
        if port not in names:
            raise SystemExit(f"port {port} not found on module {top}")
    kept = ", ".join(name for name in names if name not in ports)
    body = text[close:]
    for port in ports:
        pattern = re.compile(r"^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?)" + re.escape(port) + r"\s*;", re.M)
        body, count = pattern.subn(r"\1wire\2" + port + ";", body, count=1)
        if count != 1:
            raise SystemExit(f"no output declaration of {port}")
    return text[:start.end()] + kept + body


def golden_x(findings):
    """An x that the RTL leaves open may take any value in the netlist."""
    if not findings:
        return "free"
    open_kinds = {"x", "undriven", "full_case", "parallel_case"}
    for line in pathlib.Path(findings).read_text().splitlines():
        if line.split(" ", 1)[0] in open_kinds:
            return "dont_care"
    return "free"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--dir", required=True, help="run folder, a real path")
    parser.add_argument("--top", required=True)
    parser.add_argument("--golden", required=True, help="reference from the RTL, with its .boxes beside it")
    parser.add_argument("--findings", help="what the reference writer found open in the RTL")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--hints", action="append", default=[])
    parser.add_argument("--remove-port", action="append", default=[])
    parser.add_argument("--constant", action="append", default=[], help="NAME=VALUE")
    parser.add_argument("--clock", action="append", default=[])
    parser.add_argument("--lib", action="append", default=[])
    parser.add_argument("--ignore-cell", action="append", default=[])
    parser.add_argument("--wall", type=int, default=3600)
    parser.add_argument("--threads", type=int, default=8)
    args = parser.parse_args()

    run = pathlib.Path(args.dir)
    inputs = run / "in"
    if inputs.exists():
        shutil.rmtree(inputs)
    inputs.mkdir(parents=True)

    # Inputs one folder below the run
    golden = pathlib.Path(args.golden)
    shutil.copy(golden, inputs / "golden.v")
    shutil.copy(golden.with_name(golden.name + ".boxes"), inputs / "golden.v.boxes")
    netlist = pathlib.Path(args.netlist).read_text()
    if args.remove_port:
        netlist = drop_ports(netlist, args.top, args.remove_port)
    (inputs / "netlist.v").write_text(netlist)
    hints = []
    for number, folder in enumerate(args.hints):
        target = inputs / f"hints{number}"
        shutil.copytree(folder, target)
        hints.append(f"'in/{target.name}'")

    # Job
    quoted = lambda items: "[" + ", ".join(f"'{item}'" for item in items) + "]"
    lines = [
        "input_paths:",
        "  - ['in/golden.v', 'in/golden.v.boxes']",
        "  - ['in/netlist.v', 'in/golden.v.boxes']",
        f"verilog_design1_top: '{args.top}'",
        f"verilog_design2_top: '{args.top}'",
        f"liberty_files: {quoted(args.lib)}",
        "mode: replace",
        f"golden_x: {golden_x(args.findings)}",
        "coarse_cells: true",
        f"clock: {quoted(args.clock)}",
    ]
    # Two asynchronous clocks: the pulse guards would refuse the crossings
    if len(args.clock) > 1:
        lines.append("control_rule: off")
    if args.constant:
        pairs = ", ".join(item.replace("=", ": ") for item in args.constant)
        lines.append(f"constants: {{{pairs}}}")
    if args.ignore_cell:
        lines.append(f"ignored_cells: {quoted(args.ignore_cell)}")
    if hints:
        lines.append(f"hints: [{', '.join(hints)}]")
    lines += [
        f"budget_wall_s: {args.wall}",
        f"threads: {args.threads}",
        "report_json: 'report.json'",
        "log_file: 'eqcheck.log'",
    ]
    (run / "job.yaml").write_text("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
