#!/usr/bin/env python3
"""Four-state reset simulation of tcp_splice in func and bypass modes (Icarus), on the RTL and a netlist."""

import argparse
import glob
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from scan_shift_sim import CheckError, cell_library, cell_masters, compile_bench, run_tool  # noqa: E402

BENCH = os.path.join(os.path.dirname(os.path.abspath(__file__)), "reset_sim_bench.v")
MODES = ("func", "bypass")
ITEMS = ("ready", "held_core", "held_fabric", "released_core", "released_fabric", "core_clk_out")
RESULT_LINE = re.compile(r"^(PASS|FAIL|INFO)  (\w+) (.+)$")
DONE_LINE = re.compile(r"^DONE  (\w+)$")
FINISH_LINE = re.compile(r"^\S+:\d+: \$finish called at \d+ \(\w+\)$")


def run_mode(label, mode, work, arguments):
    status, text = run_tool(["vvp", "-n", "bench.vvp", f"+mode={mode}"], work, f"{mode}.log", arguments.timeout,
                            arguments.memory_gb)
    if status:
        raise CheckError(f"vvp ended with status {status} (see {work}/{mode}.log)")
    lines = []
    items = {}
    done = False
    for number, line in enumerate(text.splitlines(), 1):
        result = RESULT_LINE.match(line)
        if result and result.group(2).startswith(f"{mode}_"):
            items[result.group(2)[len(mode) + 1:]] = result.group(1)
            lines.append(f"{result.group(1)}  {label}_{result.group(2)} {result.group(3)}")
        elif DONE_LINE.match(line) and DONE_LINE.match(line).group(1) == mode:
            done = True
        elif not FINISH_LINE.match(line):
            raise CheckError(f"cannot parse line {number} of {work}/{mode}.log: {line[:60]!r}")
    missing = [item for item in ITEMS if item not in items]
    if not done or missing:
        raise CheckError(f"the bench did not finish, no result for {', '.join(missing) or 'DONE'}")
    return lines


def simulate(label, design, models, work, arguments):
    """Compiles the bench once and runs it in each mode, returning the result lines."""
    os.makedirs(work, exist_ok=True)
    for path in design + models:
        if not os.path.isfile(path):
            raise CheckError(f"{label}: cannot read {path}")
    library = cell_library(cell_masters(design), work, os.environ.get("FLOW_HOME", ""))
    sources = [BENCH] + [os.path.abspath(path) for path in design + models] + library
    compile_bench("reset_sim_bench", sources, work, arguments.timeout, arguments.memory_gb)

    lines = []
    for mode in MODES:
        try:
            lines += run_mode(label, mode, work, arguments)
        except CheckError as error:
            lines.append(f"FAIL  {label}_{mode} cannot run: {error}")
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--rtl", nargs="*", default=sorted(glob.glob("rtl/*.v")))
    parser.add_argument("--netlist", default="", help="flat netlist of the top, simulated after the RTL")
    parser.add_argument("--no-rtl", action="store_true", help="simulate the netlist only")
    parser.add_argument("--work", default="build/checks/reset_sim")
    parser.add_argument("--models", nargs="*", default=sorted(glob.glob("views/sram/*.v")) + ["views/pll_core/pll_core.v"],
                        help="behavioural models of the macros and the PLL")
    parser.add_argument("--timeout", type=int, default=900)
    parser.add_argument("--memory-gb", type=float, default=4.0)
    arguments = parser.parse_args()

    runs = []
    if not arguments.no_rtl:
        runs.append(("rtl", arguments.rtl))
    if arguments.netlist:
        runs.append(("netlist", [arguments.netlist]))

    lines = []
    problems = []
    if not runs or (not arguments.no_rtl and not arguments.rtl):
        problems.append("no RTL files or netlist given")
    else:
        for label, design in runs:
            try:
                lines += simulate(label, design, arguments.models, os.path.abspath(os.path.join(arguments.work, label)),
                                  arguments)
            except (CheckError, OSError) as error:
                problems.append(str(error))

    for line in lines:
        print(line)
    for problem in problems:
        print(f"FAIL  reset_sim cannot run: {problem}")
    failed = sum(line.startswith("FAIL") for line in lines) + len(problems)
    passed = sum(line.startswith("PASS") for line in lines)
    print(f"reset_sim: {passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
