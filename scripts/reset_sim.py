#!/usr/bin/env python3
"""Four-state reset simulation of tcp_splice in func and bypass modes (Icarus), on the RTL and a netlist."""

import argparse
import glob
import os
import re
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import scan_shift_sim  # noqa: E402

BENCH = os.path.join(os.path.dirname(os.path.abspath(__file__)), "reset_sim_bench.v")
MODES = ("func", "bypass")


def run(command, work, log_name, timeout):
    with open(os.path.join(work, log_name), "w") as log:
        status = subprocess.run(command, cwd=work, stdout=log, stderr=subprocess.STDOUT, timeout=timeout)
    with open(os.path.join(work, log_name)) as log:
        return status.returncode, log.read()


def flavour_aliases(paths, kit_ports, work):
    """Modules for the LVT and SLVT cells named in the RTL, built on the RVT models."""
    names = set()
    for path in paths:
        with open(path) as handle:
            names.update(re.findall(r"\b(\w+_ASAP7_75t_(?:L|SL))\b", handle.read()))
    lines = ["`timescale 1ns / 1ps"]
    for name in sorted(names):
        regular = re.sub(r"_(L|SL)$", "_R", name)
        if regular not in kit_ports:
            raise RuntimeError(f"no simulation model for {name}")
        ports = kit_ports[regular]
        lines.append(f"module {name} ({', '.join(port for port, _ in ports)});")
        lines += [f"    {direction} {port};" for port, direction in ports]
        lines.append(f"    {regular} u_cell ({', '.join(f'.{port}({port})' for port, _ in ports)});")
        lines.append("endmodule")
    os.makedirs(work, exist_ok=True)
    path = os.path.join(work, "flavour_aliases.v")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return path


def simulate(label, sources, work, timeout):
    """Compile once and run each mode, returning the bench's result lines."""
    os.makedirs(work, exist_ok=True)
    status, text = run(["iverilog", "-g2012", "-o", "reset.vvp", "-s", "reset_sim_bench"] + sources,
                       work, "compile.log", timeout)
    if status:
        lines = [line for line in text.splitlines() if "error" in line.lower()][:3]
        raise RuntimeError(f"{label}: iverilog failed ({'; '.join(lines) or 'see compile.log'})")
    results = []
    for mode in MODES:
        status, text = run(["vvp", "-n", "reset.vvp", f"+mode={mode}"], work, f"{mode}.log", timeout)
        lines = [line for line in text.splitlines() if re.match(r"(PASS|FAIL)  ", line)]
        if status or not lines:
            raise RuntimeError(f"{label} {mode}: simulation gave no result, see {mode}.log")
        results += [re.sub(r"^(PASS|FAIL)  (\S+)", lambda m: f"{m.group(1)}  {label}_{m.group(2)}", line)
                    for line in lines]
    return results


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--rtl", nargs="*", default=sorted(glob.glob("rtl/*.v")))
    parser.add_argument("--netlist", default=os.environ.get("RESET_NETLIST", ""))
    parser.add_argument("--top", default="tcp_splice")
    parser.add_argument("--work", default="build/checks/reset_sim")
    parser.add_argument("--sram-models", nargs="*", default=sorted(glob.glob("views/sram/*.v")))
    parser.add_argument("--pll-model", default="views/pll_core/pll_core.v")
    parser.add_argument("--timeout", type=int, default=3600)
    arguments = parser.parse_args()

    lines = []
    problems = []
    models = arguments.sram_models + [arguments.pll_model]
    missing = [path for path in [BENCH] + arguments.rtl + models if not os.path.isfile(path)]
    if not arguments.rtl:
        problems.append("no RTL files")
    if len(arguments.sram_models) < 2 or missing:
        problems.append(f"cannot read {', '.join(missing) or 'the SRAM models'}")

    if not problems:
        try:
            kit_files, kit_ports = scan_shift_sim.kit_models(os.environ.get("FLOW_HOME", ""))
            work = os.path.join(arguments.work, "rtl")
            aliases = flavour_aliases(arguments.rtl, kit_ports, work)
            sources = [BENCH] + [os.path.abspath(p) for p in arguments.rtl + models] + kit_files + [os.path.abspath(aliases)]
            lines += simulate("rtl", sources, work, arguments.timeout)
        except (RuntimeError, OSError, subprocess.TimeoutExpired, scan_shift_sim.NetlistError) as error:
            problems.append(str(error))

    if arguments.netlist and not problems:
        try:
            work = os.path.join(arguments.work, "netlist")
            os.makedirs(work, exist_ok=True)
            if not os.path.isfile(arguments.netlist):
                raise RuntimeError(f"cannot read {arguments.netlist}")
            modules = scan_shift_sim.parse_netlist(arguments.netlist)
            if arguments.top not in modules or len(modules) > 1:
                raise RuntimeError(f"{arguments.netlist} is not a flat netlist of {arguments.top}")
            module = modules[arguments.top]
            kit_files, kit_ports = scan_shift_sim.kit_models(os.environ.get("FLOW_HOME", ""))
            renames = scan_shift_sim.write_copy(module, work, kit_ports, scan_shift_sim.model_modules(models))
            scan_shift_sim.write_netlist(module, work, renames)
            sources = [BENCH, "cell_wrappers.v", "netlist.v"] + [os.path.abspath(p) for p in models] + kit_files
            lines += simulate("netlist", sources, work, arguments.timeout)
        except (RuntimeError, OSError, subprocess.TimeoutExpired, scan_shift_sim.NetlistError) as error:
            problems.append(str(error))

    for line in lines:
        print(line)
    for problem in problems:
        print(f"FAIL  reset_sim          cannot run: {problem}")
    failed = sum(line.startswith("FAIL") for line in lines) + len(problems)
    passed = sum(line.startswith("PASS") for line in lines)
    print(f"reset_sim: {passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
