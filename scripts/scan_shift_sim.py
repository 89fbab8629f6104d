#!/usr/bin/env python3
"""Scan shift simulation through every chain of a stitched netlist (Icarus, kit cell models)."""

import argparse
import glob
import os
import random
import re
import resource
import shutil
import subprocess
import sys

CELL_NAME = re.compile(r"\b(\w+)_ASAP7_75t_(R|L|SL)\b")
TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|[()\[\]{},;.:=#]")
DECLARATIONS = {"input", "output", "inout", "wire", "reg", "tri", "supply0", "supply1"}
IGNORED = {"parameter", "localparam", "defparam"}
STATE_CELL = re.compile(r"^(DFF|SDF|DHL|DLL)")
PHYSICAL_CELL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
SHIFT_PERIOD_NS = 10
SAMPLE_LINE = re.compile(r"^[01xz]+$")
FINISH_LINE = re.compile(r"^\S+:\d+: \$finish called at \d+ \(\w+\)$")


class CheckError(Exception):
    pass


# Tool runs
def run_tool(command, work, log_name, timeout, memory_gb):
    """Runs one tool with a wall-clock and memory limit and returns its status and output."""
    if shutil.which(command[0]) is None:
        raise CheckError(f"{command[0]} is not installed or not on PATH")
    limit = int(memory_gb * 1024 ** 3)

    def limit_memory():
        resource.setrlimit(resource.RLIMIT_AS, (limit, limit))

    log_path = os.path.join(work, log_name)
    try:
        with open(log_path, "w") as log:
            status = subprocess.run(command, cwd=work, stdout=log, stderr=subprocess.STDOUT, timeout=timeout,
                                    preexec_fn=limit_memory)
    except subprocess.TimeoutExpired:
        raise CheckError(f"{command[0]} ran past {timeout} s and was stopped (see {log_path})")
    with open(log_path) as log:
        return status.returncode, log.read()


def compile_bench(top, sources, work, timeout, memory_gb):
    if os.path.exists(os.path.join(work, "bench.vvp")):
        os.remove(os.path.join(work, "bench.vvp"))
    status, text = run_tool(["iverilog", "-g2012", "-o", "bench.vvp", "-s", top] + sources, work, "compile.log",
                            timeout, memory_gb)
    if status:
        errors = [line for line in text.splitlines() if "error" in line.lower() or "unknown module" in line.lower()]
        raise CheckError(f"iverilog failed in {work}: {'; '.join(errors[:3]) or 'see compile.log'}")


# Cell models
def kit_models(flow_home):
    """The kit's behavioural models, with the port directions of each cell."""
    if not flow_home:
        raise CheckError("FLOW_HOME is not set")
    directory = os.path.join(flow_home, "platforms", "asap7", "verilog", "stdcell")
    files = sorted(glob.glob(os.path.join(directory, "asap7sc7p5t_*_RVT_TT_*.v")))
    if len(files) != 5:
        raise CheckError(f"expected five kit model files in {directory}, found {len(files)}")
    ports = {}
    for path in files:
        with open(path) as handle:
            text = handle.read()
        for match in re.finditer(r"^module\s+(\w+)\s*(?:\(([^)]*)\))?\s*;(.*?)^endmodule", text, flags=re.M | re.S):
            directions = {}
            for declaration in re.finditer(r"^\s*(input|output)\s+([^;]+);", match.group(3), flags=re.M):
                for name in declaration.group(2).split(","):
                    directions[name.strip()] = declaration.group(1)
            names = [name.strip() for name in (match.group(2) or "").split(",") if name.strip()]
            missing = [name for name in names if name not in directions]
            if missing:
                raise CheckError(f"{path}: no direction for {match.group(1)} pins {', '.join(missing)}")
            ports[match.group(1)] = [(name, directions[name]) for name in names]
    return files, ports


def cell_masters(paths):
    names = set()
    for path in paths:
        with open(path) as handle:
            names.update(match.group(0) for match in CELL_NAME.finditer(handle.read()))
    return names


def cell_library(masters, work, flow_home):
    """Writes the kit models under new names and one wrapper per cell name the design uses.

    Every flavour (R, L, SL) maps to the RVT model, which has the same function. Flip-flop and
    latch outputs get a 50 ps delay, because the gated clocks arrive a few delta cycles after
    the ungated ones in a zero-delay netlist, and a late flop would capture its neighbour's new
    value.
    """
    files, ports = kit_models(flow_home)
    copy = ["// Kit cell models, renamed for the wrappers in cell_wrappers.v"]
    for path in files:
        with open(path) as handle:
            copy.append(re.sub(r"^(module\s+\w+_ASAP7_75t_R)\b", r"\1_kit", handle.read(), flags=re.M))
    kit_path = os.path.join(work, "kit_cells.v")
    with open(kit_path, "w") as handle:
        handle.write("\n".join(copy) + "\n")

    lines = ["`timescale 1ns / 1ps", ""]
    missing = []
    for master in sorted(masters):
        base, _ = CELL_NAME.fullmatch(master).groups()
        model = f"{base}_ASAP7_75t_R"
        if model not in ports:
            if PHYSICAL_CELL.match(base):
                lines += [f"module {master} ();", "endmodule", ""]
            else:
                missing.append(master)
            continue
        pins = ports[model]
        lines.append(f"module {master} ({', '.join(name for name, _ in pins)});")
        lines += [f"    {direction} {name};" for name, direction in pins]
        delayed = bool(STATE_CELL.match(base))
        connections = []
        for name, direction in pins:
            if delayed and direction == "output":
                lines.append(f"    wire {name}_undelayed;")
                lines.append(f"    assign #0.05 {name} = {name}_undelayed;")
                connections.append(f".{name}({name}_undelayed)")
            else:
                connections.append(f".{name}({name})")
        lines.append(f"    {model}_kit u_cell ({', '.join(connections)});")
        lines += ["endmodule", ""]
    if missing:
        raise CheckError(f"no kit model for {', '.join(missing[:5])}")
    wrapper_path = os.path.join(work, "cell_wrappers.v")
    with open(wrapper_path, "w") as handle:
        handle.write("\n".join(lines))
    return [os.path.abspath(wrapper_path), os.path.abspath(kit_path)]


# Netlist reader
def tokens_of(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    text = re.sub(r"`[^\n]*", " ", text)
    position = 0
    result = []
    for match in TOKEN.finditer(text):
        skipped = text[position:match.start()]
        if skipped.strip():
            line = text.count("\n", 0, position) + 1
            raise CheckError(f"cannot parse line {line}: {skipped.strip()[:40]!r}")
        result.append(match.group(0))
        position = match.end()
    if text[position:].strip():
        line = text.count("\n", 0, position) + 1
        raise CheckError(f"cannot parse line {line}: {text[position:].strip()[:40]!r}")
    return result


def plain(name):
    return name[1:] if name.startswith("\\") else name


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.direction = {}
        self.width = {}
        self.instances = []
        self.assigns = []


def parse_range(tokens, index):
    if tokens[index] != "[":
        return None, index
    close = tokens.index("]", index)
    part = tokens[index + 1:close]
    if len(part) == 3 and part[1] == ":":
        return (int(part[0]), int(part[2])), close + 1
    raise CheckError(f"range {' '.join(part)} not understood")


def expression(tokens, index, module):
    """Bits of a net expression, most significant first."""
    token = tokens[index]
    if token == "{":
        bits = []
        index += 1
        while tokens[index] != "}":
            part, index = expression(tokens, index, module)
            bits.extend(part)
            if tokens[index] == ",":
                index += 1
        return bits, index + 1
    if re.match(r"\d*'", token):
        size, value = token.split("'")
        value = value.lstrip("sS")
        base = value[0].lower()
        digits = value[1:].replace("_", "")
        if base == "b":
            bits = list(digits)
        elif base == "h":
            bits = list("".join(format(int(d, 16), "04b") if d not in "xXzZ" else d * 4 for d in digits))
        elif base == "o":
            bits = list("".join(format(int(d, 8), "03b") if d not in "xXzZ" else d * 3 for d in digits))
        else:
            bits = list(format(int(digits), "b"))
        size = int(size) if size else len(bits)
        bits = (["0"] * size + bits)[-size:]
        return [f"1'b{bit.lower()}" for bit in bits], index + 1
    if re.match(r"\d+$", token):
        return [f"1'b{bit}" for bit in format(int(token), "b")], index + 1
    name = plain(token)
    index += 1
    if index < len(tokens) and tokens[index] == "[":
        close = tokens.index("]", index)
        part = tokens[index + 1:close]
        if len(part) == 1:
            return [f"{name}[{part[0]}]"], close + 1
        if len(part) == 3 and part[1] == ":":
            high, low = int(part[0]), int(part[2])
            step = -1 if high >= low else 1
            return [f"{name}[{i}]" for i in range(high, low + step, step)], close + 1
        raise CheckError(f"select {' '.join(part)} not understood")
    if name in module.width:
        high, low = module.width[name]
        step = -1 if high >= low else 1
        return [f"{name}[{i}]" for i in range(high, low + step, step)], index
    return [name], index


def parse_instance(statement, module):
    master = plain(statement[0])
    position = 1
    if statement[position] == "#":
        depth = 0
        position += 1
        while True:
            depth += {"(": 1, ")": -1}.get(statement[position], 0)
            position += 1
            if depth == 0:
                break
    name = plain(statement[position])
    position += 1
    if statement[position] != "(" or statement[-1] != ")":
        raise CheckError(f"instance {name} of {master} not understood")
    connections = {}
    position += 1
    while position < len(statement) - 1:
        if statement[position] == ",":
            position += 1
            continue
        if statement[position] != ".":
            raise CheckError(f"instance {name} uses ordered connections")
        pin = plain(statement[position + 1])
        if statement[position + 2] != "(":
            raise CheckError(f"pin {pin} of {name} not understood")
        if statement[position + 3] == ")":
            connections[pin] = []
            position += 4
            continue
        bits, position = expression(statement, position + 3, module)
        if statement[position] != ")":
            raise CheckError(f"pin {pin} of {name} not understood")
        connections[pin] = bits
        position += 1
    module.instances.append((master, name, connections))


def parse_netlist(path):
    with open(path) as handle:
        tokens = tokens_of(handle.read())
    modules = {}
    index = 0
    try:
        while index < len(tokens):
            if tokens[index] != "module":
                raise CheckError(f"expected module, found {tokens[index]}")
            module = Module(plain(tokens[index + 1]))
            modules[module.name] = module
            index += 2
            if tokens[index] == "(":
                close = tokens.index(")", index)
                module.ports = [plain(t) for t in tokens[index + 1:close] if t != ","]
                index = close + 1
            if tokens[index] != ";":
                raise CheckError(f"module {module.name} header not understood")
            index += 1
            while tokens[index] != "endmodule":
                end = tokens.index(";", index)
                statement = tokens[index:end]
                head = statement[0]
                if head in DECLARATIONS:
                    position = 1
                    while position < len(statement) and statement[position] in ("wire", "reg", "signed"):
                        position += 1
                    bounds, position = parse_range(statement, position)
                    for name in statement[position:]:
                        if name == ",":
                            continue
                        name = plain(name)
                        if bounds:
                            module.width[name] = bounds
                        if head in ("input", "output", "inout"):
                            module.direction[name] = head
                elif head == "assign":
                    equal = statement.index("=")
                    left, _ = expression(statement, 1, module)
                    right, _ = expression(statement, equal + 1, module)
                    if len(left) != len(right):
                        raise CheckError(f"assign of unequal widths in {module.name}")
                    module.assigns.extend(zip(left, right))
                elif head in IGNORED:
                    pass
                else:
                    parse_instance(statement, module)
                index = end + 1
            index += 1
    except (ValueError, IndexError):
        raise CheckError(f"{path} ends inside a statement or module near token {index}")
    return modules


# Chain tracing
def trace_chains(module, chains):
    """Follows each scan_in bit through SI to QN, over buffers, inverters and assigns, to scan_out."""
    loads = {}
    for number, (master, name, connections) in enumerate(module.instances):
        for pin, bits in connections.items():
            for bit in bits:
                loads.setdefault(bit, []).append((number, pin))
    aliases = {}
    for left, right in module.assigns:
        aliases.setdefault(right, []).append(left)

    def base(number):
        match = CELL_NAME.fullmatch(module.instances[number][0])
        return match.group(1) if match else module.instances[number][0]

    def single(number, pin):
        bits = module.instances[number][2].get(pin, [])
        return bits[0] if len(bits) == 1 else None

    def next_stage(net, polarity, depth=0):
        if depth > 200:
            raise CheckError(f"buffer path from {net} is deeper than 200 cells")
        found = []
        for number, pin in loads.get(net, []):
            cell = base(number)
            if cell.startswith("SDF") and pin == "SI":
                found.append(("flop", number, polarity))
            elif re.match(r"(BUF|HB|INV|CKINV)", cell) and pin == "A":
                output = single(number, "Y")
                if output:
                    found.extend(next_stage(output, polarity ^ cell.startswith(("INV", "CKINV")), depth + 1))
        for alias in aliases.get(net, []):
            found.extend(next_stage(alias, polarity, depth + 1))
        if re.match(r"scan_out\[\d+\]$", net):
            found.append(("port", net, polarity))
        return found

    results = []
    seen = set()
    for index in range(chains):
        net = f"scan_in[{index}]"
        polarity = 0
        length = 0
        problem = ""
        ending = ""
        while True:
            following = next_stage(net, polarity)
            if len(following) != 1:
                if following:
                    problem = f"forks after {length} flops"
                break
            kind, item, polarity = following[0]
            if kind == "port":
                ending = item
                break
            if item in seen:
                problem = f"meets a flop already on a chain after {length} flops"
                break
            seen.add(item)
            length += 1
            polarity ^= 1
            net = single(item, "QN")
            if net is None:
                problem = f"flop {module.instances[item][1]} has no QN net"
                break
        if not problem and length == 0:
            problem = "reaches no scan flop"
        elif not problem and ending != f"scan_out[{index}]":
            problem = f"ends at {ending or 'no port'} after {length} flops"
        results.append({"index": index, "length": length, "polarity": polarity, "problem": problem})
    scan_flops = sum(1 for number in range(len(module.instances)) if base(number).startswith("SDF"))
    return results, scan_flops, len(seen)


def port_drivers(module, kit_ports, chains):
    """Drivers of each scan_out bit other than its chain, from cell outputs and assigns."""
    outputs = {}
    for cell, pins in kit_ports.items():
        outputs[CELL_NAME.fullmatch(cell).group(1) if CELL_NAME.fullmatch(cell) else cell] = {
            name for name, direction in pins if direction == "output"}
    drivers = {f"scan_out[{index}]": [] for index in range(chains)}
    for master, name, connections in module.instances:
        match = CELL_NAME.fullmatch(master)
        driving = outputs.get(match.group(1) if match else master, set())
        for pin in driving:
            for bit in connections.get(pin, []):
                if bit in drivers:
                    drivers[bit].append(f"{name} ({master}) pin {pin}")
    for left, right in module.assigns:
        if left in drivers:
            drivers[left].append(f"assign from {right}")
    return {bit: found for bit, found in drivers.items() if len(found) > 1}


# Shift bench
def write_bench(module, work, chains, cycles):
    """Shifts the core chains on test_clk alone and then the fabric chains on fabric_clk alone.

    A flop on a chain of the wrong clock domain then does not shift, and its chain fails.
    """
    for name in ("scan_in", "scan_out", "scan_en", "test_mode", "test_clk", "fabric_clk"):
        if name not in module.ports:
            raise CheckError(f"netlist has no port {name}")
    for name in ("scan_in", "scan_out"):
        bounds = module.width.get(name)
        width = abs(bounds[0] - bounds[1]) + 1 if bounds else 1
        if width != chains:
            raise CheckError(f"{name} has {width} bits, not {chains}, so chains are missing")
    held = {"test_mode": 1, "scan_en": 1, "core_rst_n": 1, "fabric_rst_n": 1}
    connections = []
    for name in module.ports:
        if name in ("scan_in", "scan_out", "test_clk", "fabric_clk"):
            connections.append(f".{name}({name})")
        elif module.direction.get(name) == "input":
            bounds = module.width.get(name)
            width = abs(bounds[0] - bounds[1]) + 1 if bounds else 1
            connections.append(f".{name}({width}'d{held.get(name, 0)})")
        else:
            connections.append(f".{name}()")
    top = chains - 1
    lines = [
        "`timescale 1ns / 1ps",
        "module scan_shift_bench;",
        "    reg test_clk = 1'b0;",
        "    reg fabric_clk = 1'b0;",
        f"    reg [{top}:0] pattern [0:{2 * cycles - 1}];",
        f"    reg [{top}:0] scan_in;",
        f"    wire [{top}:0] scan_out;",
        "    integer cycle;",
        "    integer output_file;",
        "",
        f"    {module.name} dut ({', '.join(connections)});",
        "",
        "    task shift(input integer first, input integer domain);",
        "        begin",
        "            scan_in = pattern[first];",
        f"            for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin",
        "                #1;",
        "                if (domain == 0) test_clk = 1'b1; else fabric_clk = 1'b1;",
        f"                #{SHIFT_PERIOD_NS // 2};",
        "                if (domain == 0) test_clk = 1'b0; else fabric_clk = 1'b0;",
        "                #1;",
        f"                scan_in = (cycle + 1 < {cycles}) ? pattern[first + cycle + 1] : {chains}'d0;",
        f"                #{SHIFT_PERIOD_NS // 2 - 3};",
        '                $fdisplay(output_file, "%b", scan_out);',
        "                #1;",
        "            end",
        "        end",
        "    endtask",
        "",
        "    initial begin",
        '        $readmemb("pattern.txt", pattern);',
        '        output_file = $fopen("scan_out.txt", "w");',
        "        #5;",
        "        shift(0, 0);",
        f"        shift({cycles}, 1);",
        "        $fclose(output_file);",
        '        $display("DONE  scan_shift_bench");',
        "        $finish;",
        "    end",
        "endmodule",
    ]
    with open(os.path.join(work, "bench.v"), "w") as handle:
        handle.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", default=os.environ.get("SCAN_NETLIST", ""))
    parser.add_argument("--top", default="tcp_splice")
    parser.add_argument("--chains", type=int, default=17)
    parser.add_argument("--core-chains", type=int, default=16)
    parser.add_argument("--work", default="build/checks/scan_shift_sim")
    parser.add_argument("--models", nargs="*", default=sorted(glob.glob("views/sram/*.v")) + ["views/pll_core/pll_core.v"],
                        help="behavioural models of the macros")
    parser.add_argument("--extra-cycles", type=int, default=64)
    parser.add_argument("--timeout", type=int, default=1800)
    parser.add_argument("--memory-gb", type=float, default=4.0)
    arguments = parser.parse_args()

    passed = 0
    failed = 0

    def result(ok, item, figure):
        nonlocal passed, failed
        if ok:
            passed += 1
        else:
            failed += 1
        print(f"{'PASS' if ok else 'FAIL'}  {item:<18} {figure}", flush=True)

    try:
        for path in [arguments.netlist] + arguments.models:
            if not path or not os.path.isfile(path):
                raise CheckError(f"cannot read {path or 'the netlist (--netlist or SCAN_NETLIST)'}")
        modules = parse_netlist(arguments.netlist)
        if arguments.top not in modules:
            raise CheckError(f"no module {arguments.top} in {arguments.netlist}")
        if len(modules) > 1:
            others = sorted(set(modules) - {arguments.top})
            raise CheckError(f"the netlist is not flat, it also holds {', '.join(others[:5])}")
        module = modules[arguments.top]
        print(f"netlist {arguments.netlist}: {len(module.instances)} instances", flush=True)

        chains, scan_flops, on_chains = trace_chains(module, arguments.chains)
        complete = sum(1 for chain in chains if not chain["problem"])
        result(complete == arguments.chains, "chains", f"{complete} of {arguments.chains} chains run from scan_in to scan_out")
        result(scan_flops > 0 and on_chains == scan_flops, "scan_flops", f"{on_chains} of {scan_flops} scan flops on chains")
        _, kit_ports = kit_models(os.environ.get("FLOW_HOME", ""))
        shorted = port_drivers(module, kit_ports, arguments.chains)
        example = ""
        if shorted:
            bit = sorted(shorted)[0]
            example = f", {bit} from {' and '.join(shorted[bit][:2])}"
        result(not shorted, "scan_out_drivers", f"{len(shorted)} of {arguments.chains} scan_out bits with more than one driver{example}")
        if complete == 0:
            raise CheckError("no chain runs from scan_in to scan_out, so nothing is shifted")

        work = os.path.abspath(arguments.work)
        os.makedirs(work, exist_ok=True)
        masters = {master for master, _, _ in module.instances if CELL_NAME.fullmatch(master)}
        library = cell_library(masters, work, os.environ.get("FLOW_HOME", ""))
        cycles = max(chain["length"] for chain in chains) + arguments.extra_cycles
        write_bench(module, work, arguments.chains, cycles)
        generator = random.Random(1)
        pattern = [[generator.randint(0, 1) for _ in range(arguments.chains)] for _ in range(2 * cycles)]
        with open(os.path.join(work, "pattern.txt"), "w") as handle:
            for row in pattern:
                handle.write("".join(str(bit) for bit in reversed(row)) + "\n")

        sources = ["bench.v", os.path.abspath(arguments.netlist)] + library
        sources += [os.path.abspath(path) for path in arguments.models]
        compile_bench("scan_shift_bench", sources, work, arguments.timeout, arguments.memory_gb)
        output_path = os.path.join(work, "scan_out.txt")
        if os.path.exists(output_path):
            os.remove(output_path)
        status, text = run_tool(["vvp", "-n", "bench.vvp"], work, "run.log", arguments.timeout, arguments.memory_gb)
        if status or "DONE  scan_shift_bench" not in text.splitlines():
            raise CheckError(f"vvp ended with status {status} before the shift was done (see {work}/run.log)")
        for number, line in enumerate(text.splitlines(), 1):
            if line != "DONE  scan_shift_bench" and not FINISH_LINE.match(line):
                raise CheckError(f"cannot parse line {number} of {work}/run.log: {line[:60]!r}")
        with open(output_path) as handle:
            samples = [line.strip() for line in handle]
        for number, sample in enumerate(samples):
            if len(sample) != arguments.chains or not SAMPLE_LINE.match(sample):
                raise CheckError(f"cannot parse line {number + 1} of {output_path}: {sample[:40]!r}")
        if len(samples) != 2 * cycles:
            raise CheckError(f"simulation gave {len(samples)} samples for {2 * cycles} shift clocks")

        for chain in chains:
            index = chain["index"]
            length = chain["length"]
            clock = "test_clk" if index < arguments.core_chains else "fabric_clk"
            if chain["problem"]:
                result(False, f"chain_{index}", chain["problem"])
                continue
            first = 0 if index < arguments.core_chains else cycles
            mismatches = 0
            unknown = 0
            miss = None
            for cycle in range(length - 1, cycles):
                seen = samples[first + cycle][arguments.chains - 1 - index]
                expected = str(pattern[first + cycle - length + 1][index] ^ chain["polarity"])
                if seen != expected:
                    mismatches += 1
                    unknown += seen not in "01"
                    if miss is None:
                        miss = (cycle, seen, expected)
            compared = cycles - length + 1
            polarity = "inverted" if chain["polarity"] else "true"
            figure = f"{length} flops on {clock}, {polarity}, {compared - mismatches} of {compared} bits out"
            if miss:
                figure += f", {unknown} unknown, first miss at clock {miss[0] + 1}: {miss[1]} for {miss[2]}"
            result(mismatches == 0, f"chain_{index}", figure)
    except (CheckError, OSError) as error:
        failed += 1
        print(f"FAIL  scan_shift_sim     cannot run: {error}")

    print(f"scan_shift_sim: {passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
