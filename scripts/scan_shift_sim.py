#!/usr/bin/env python3
"""Scan shift simulation through every chain of the stitched netlist (Icarus, kit cell models)."""

import argparse
import glob
import os
import random
import re
import subprocess
import sys

CHAINS = 17
CELL_SUFFIX = re.compile(r"_ASAP7_75t_(R|L|SL|SRAM)$")
TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|[()\[\]{},;.:=#]")
KEYWORDS = {"input", "output", "inout", "wire", "reg", "tri", "supply0", "supply1", "parameter",
            "localparam", "defparam", "specify", "timescale"}


class NetlistError(Exception):
    pass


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
            raise NetlistError(f"unparsed text {skipped.strip()[:40]!r}")
        result.append(match.group(0))
        position = match.end()
    if text[position:].strip():
        raise NetlistError(f"unparsed text {text[position:].strip()[:40]!r}")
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
    raise NetlistError(f"range {' '.join(part)} not understood")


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
        base = value[0].lower()
        digits = value[1:].replace("_", "")
        if base == "b":
            bits = list(digits)
        elif base == "h":
            bits = list("".join(format(int(d, 16), "04b") if d not in "xXzZ" else d * 4 for d in digits))
        else:
            bits = list(format(int(digits, 10 if base == "d" else 8), "b"))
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
        raise NetlistError(f"select {' '.join(part)} not understood")
    if name in module.width:
        high, low = module.width[name]
        step = -1 if high >= low else 1
        return [f"{name}[{i}]" for i in range(high, low + step, step)], index
    return [name], index


def parse_netlist(path):
    with open(path) as handle:
        tokens = tokens_of(handle.read())
    modules = {}
    index = 0
    while index < len(tokens):
        if tokens[index] != "module":
            raise NetlistError(f"expected module, found {tokens[index]}")
        module = Module(plain(tokens[index + 1]))
        modules[module.name] = module
        index += 2
        if tokens[index] == "(":
            close = tokens.index(")", index)
            module.ports = [plain(t) for t in tokens[index + 1:close] if t != ","]
            index = close + 1
        if tokens[index] != ";":
            raise NetlistError(f"module {module.name} header not understood")
        index += 1
        while tokens[index] != "endmodule":
            end = tokens.index(";", index)
            statement = tokens[index:end]
            head = statement[0]
            if head in ("input", "output", "inout", "wire", "reg", "tri", "supply0", "supply1"):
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
                    raise NetlistError(f"assign of unequal widths in {module.name}")
                module.assigns.extend(zip(left, right))
            elif head in KEYWORDS:
                pass
            else:
                master = plain(head)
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
                    raise NetlistError(f"instance {name} not understood")
                connections = {}
                position += 1
                while position < len(statement) - 1:
                    if statement[position] == ",":
                        position += 1
                        continue
                    if statement[position] != ".":
                        raise NetlistError(f"instance {name} uses ordered connections")
                    pin = plain(statement[position + 1])
                    if statement[position + 2] != "(":
                        raise NetlistError(f"pin {pin} of {name} not understood")
                    if statement[position + 3] == ")":
                        connections[pin] = []
                        position += 4
                        continue
                    bits, position = expression(statement, position + 3, module)
                    if statement[position] != ")":
                        raise NetlistError(f"pin {pin} of {name} not understood")
                    connections[pin] = bits
                    position += 1
                module.instances.append((master, name, connections))
            index = end + 1
        index += 1
    return modules


def base_master(master):
    return CELL_SUFFIX.sub("", master)


def trace_chains(module):
    loads = {}
    for number, (master, name, connections) in enumerate(module.instances):
        for pin, bits in connections.items():
            for bit in bits:
                loads.setdefault(bit, []).append((number, pin))
    aliases = {}
    for left, right in module.assigns:
        aliases.setdefault(right, []).append(left)

    def single(number, pin):
        bits = module.instances[number][2].get(pin, [])
        return bits[0] if len(bits) == 1 else None

    def next_stage(net, polarity, depth=0):
        if depth > 200:
            raise NetlistError(f"buffer path from {net} too deep")
        found = []
        for number, pin in loads.get(net, []):
            cell = base_master(module.instances[number][0])
            if cell.startswith("SDF") and pin == "SI":
                found.append(("flop", number, polarity))
            elif re.match(r"(BUF|HB|INV|CKINV)", cell) and pin == "A":
                flip = polarity ^ (1 if re.match(r"(INV|CKINV)", cell) else 0)
                output = single(number, "Y")
                if output:
                    found.extend(next_stage(output, flip, depth + 1))
        for alias in aliases.get(net, []):
            found.extend(next_stage(alias, polarity, depth + 1))
        if re.match(r"scan_out\[\d+\]$", net):
            found.append(("port", net, polarity))
        return found

    chains = []
    seen = set()
    for index in range(CHAINS):
        net = f"scan_in[{index}]"
        polarity = 0
        length = 0
        problem = ""
        ending = ""
        while True:
            following = next_stage(net, polarity)
            if len(following) != 1:
                if len(following) > 1:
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
        chains.append({"index": index, "length": length, "polarity": polarity, "problem": problem})
    scan_flops = sum(1 for master, _, _ in module.instances if base_master(master).startswith("SDF"))
    return chains, scan_flops, len(seen)


def kit_models(flow_home):
    directory = os.path.join(flow_home, "platforms", "asap7", "verilog", "stdcell")
    files = sorted(glob.glob(os.path.join(directory, "asap7sc7p5t_*_RVT_TT_*.v")))
    if len(files) != 5:
        raise NetlistError(f"expected five kit model files in {directory}, found {len(files)}")
    ports = {}
    for path in files:
        with open(path) as handle:
            text = handle.read()
        for match in re.finditer(r"^module\s+(\S+)\s*\(([^)]*)\);(.*?)^endmodule", text, flags=re.M | re.S):
            directions = {}
            for declaration in re.finditer(r"^\s*(input|output)\s+([^;]+);", match.group(3), flags=re.M):
                for name in declaration.group(2).split(","):
                    directions[name.strip()] = declaration.group(1)
            ports[match.group(1)] = [(name.strip(), directions.get(name.strip(), "input"))
                                     for name in match.group(2).split(",")]
    return files, ports


def model_modules(paths):
    names = set()
    for path in paths:
        with open(path) as handle:
            names.update(re.findall(r"^\s*module\s+(\w+)", handle.read(), flags=re.M))
    return names


def write_copy(module, work, kit_ports, other_models):
    """Netlist copy on the RVT models, flops behind a clock-to-output delay."""
    renames = {}
    wrappers = set()
    stubs = set()
    missing = set()
    for master, _, _ in module.instances:
        if master in renames or master in other_models:
            continue
        match = CELL_SUFFIX.search(master)
        if not match:
            missing.add(master)
            continue
        regular = CELL_SUFFIX.sub("_ASAP7_75t_R", master)
        if regular not in kit_ports:
            if re.match(r"(TAPCELL|FILLER|DECAP)", master):
                stubs.add(master)
                renames[master] = master
                continue
            missing.add(master)
            continue
        if re.match(r"(SDF|DFF)", base_master(master)):
            renames[master] = regular + "_delayed"
            wrappers.add(regular)
        else:
            renames[master] = regular
    if missing:
        raise NetlistError(f"no simulation model for {', '.join(sorted(missing)[:5])}")

    lines = ["`timescale 1ns / 1ps", ""]
    # Zero-delay clock buffers would let a flop clocked a few delta cycles late capture its
    # neighbour's new value. The delay on each flop output keeps every capture on the old one.
    for regular in sorted(wrappers):
        ports = kit_ports[regular]
        lines.append(f"module {regular}_delayed ({', '.join(name for name, _ in ports)});")
        for name, direction in ports:
            lines.append(f"    {direction} {name};")
        for name, direction in ports:
            if direction == "output":
                lines.append(f"    wire {name}_undelayed;")
                lines.append(f"    assign #0.05 {name} = {name}_undelayed;")
        body = ", ".join(f".{name}({name}_undelayed)" if direction == "output" else f".{name}({name})"
                         for name, direction in ports)
        lines.append(f"    {regular} u_cell ({body});")
        lines.append("endmodule")
        lines.append("")
    for master in sorted(stubs):
        lines.append(f"module {master} ();")
        lines.append("endmodule")
        lines.append("")
    with open(os.path.join(work, "cell_wrappers.v"), "w") as handle:
        handle.write("\n".join(lines))
    return renames


def escape(name):
    return name if re.match(r"[A-Za-z_][A-Za-z0-9_$]*$", name) else "\\" + name + " "


def bit_text(bit, module):
    match = re.match(r"(.*)\[(\d+)\]$", bit)
    if match and match.group(1) in module.width:
        return f"{escape(match.group(1))}[{match.group(2)}]"
    if bit.startswith("1'b"):
        return bit
    return escape(bit)


def write_netlist(module, work, renames):
    lines = ["`timescale 1ns / 1ps", f"module {module.name} ({', '.join(module.ports)});"]
    declared = set()
    for name in module.ports:
        bounds = module.width.get(name)
        width = f" [{bounds[0]}:{bounds[1]}]" if bounds else ""
        lines.append(f"    {module.direction[name]}{width} {escape(name)};")
        declared.add(name)
    for name, bounds in module.width.items():
        if name not in declared:
            lines.append(f"    wire [{bounds[0]}:{bounds[1]}] {escape(name)};")
            declared.add(name)
    nets = set()
    for _, _, connections in module.instances:
        for bits in connections.values():
            nets.update(bits)
    for left, right in module.assigns:
        nets.update((left, right))
    for bit in sorted(nets):
        match = re.match(r"(.*)\[(\d+)\]$", bit)
        if bit.startswith("1'b") or bit in declared or (match and match.group(1) in module.width):
            continue
        lines.append(f"    wire {escape(bit)};")
    for left, right in module.assigns:
        lines.append(f"    assign {bit_text(left, module)} = {bit_text(right, module)};")
    for master, name, connections in module.instances:
        pins = []
        for pin, bits in connections.items():
            if not bits:
                pins.append(f".{escape(pin)}()")
            elif len(bits) == 1:
                pins.append(f".{escape(pin)}({bit_text(bits[0], module)})")
            else:
                pins.append(f".{escape(pin)}({{{', '.join(bit_text(b, module) for b in bits)}}})")
        lines.append(f"    {renames.get(master, master)} {escape(name)} ({', '.join(pins)});")
    lines.append("endmodule")
    with open(os.path.join(work, "netlist.v"), "w") as handle:
        handle.write("\n".join(lines) + "\n")


def write_bench(module, work, cycles):
    held = {"test_mode": 1, "test_pll_bypass": 1, "scan_en": 1, "core_rst_n": 1, "fabric_rst_n": 1}
    clocks = ("test_clk", "fabric_clk")
    lines = ["`timescale 1ns / 1ps", "module scan_shift_bench;", "    reg clock = 1'b0;",
             f"    reg [{CHAINS - 1}:0] pattern [0:{cycles - 1}];", f"    reg [{CHAINS - 1}:0] scan_in;",
             f"    wire [{CHAINS - 1}:0] scan_out;", "    integer cycle;", "    integer output_file;"]
    connections = []
    for name in module.ports:
        direction = module.direction.get(name)
        bounds = module.width.get(name)
        width = abs(bounds[0] - bounds[1]) + 1 if bounds else 1
        if name in ("scan_in", "scan_out"):
            if width != CHAINS:
                raise NetlistError(f"{name} has {width} bits, not {CHAINS}")
            connections.append(f".{name}({name})")
        elif direction == "input":
            value = "clock" if name in clocks else f"{width}'d{held.get(name, 0)}"
            connections.append(f".{name}({value})")
        else:
            connections.append(f".{escape(name)}()")
    for name in ("scan_in", "scan_out", "test_mode", "scan_en", "test_clk", "fabric_clk"):
        if name not in module.ports:
            raise NetlistError(f"netlist has no port {name}")
    lines.append(f"    {module.name} dut ({', '.join(connections)});")
    lines += [
        "    always #5 clock = !clock;",
        "    initial begin",
        '        $readmemb("pattern.txt", pattern);',
        '        output_file = $fopen("scan_out.txt", "w");',
        "        scan_in = pattern[0];",
        f"        for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin",
        "            @(posedge clock);",
        "            #4;",
        f"            scan_in = (cycle + 1 < {cycles}) ? pattern[cycle + 1] : {CHAINS}'d0;",
        "            #5;",
        '            $fdisplay(output_file, "%b", scan_out);',
        "        end",
        "        $fclose(output_file);",
        "        $finish;",
        "    end",
        "endmodule",
    ]
    with open(os.path.join(work, "bench.v"), "w") as handle:
        handle.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", default=os.environ.get("SCAN_NETLIST", ""))
    parser.add_argument("--top", default=os.environ.get("TOP", "tcp_splice"))
    parser.add_argument("--work", default="build/checks/scan_shift_sim")
    parser.add_argument("--sram-models", nargs="*", default=sorted(glob.glob("views/sram/*.v")))
    parser.add_argument("--pll-model", default="views/pll_core/pll_core.v")
    parser.add_argument("--extra-cycles", type=int, default=64)
    parser.add_argument("--timeout", type=int, default=3600)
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
        flow_home = os.environ.get("FLOW_HOME")
        if not flow_home:
            raise NetlistError("FLOW_HOME is not set")
        for path in [arguments.netlist, arguments.pll_model] + arguments.sram_models:
            if not path or not os.path.isfile(path):
                raise NetlistError(f"cannot read {path or 'the netlist (SCAN_NETLIST)'}")
        if len(arguments.sram_models) < 2:
            raise NetlistError("the SRAM models are missing")
        modules = parse_netlist(arguments.netlist)
        if arguments.top not in modules:
            raise NetlistError(f"no module {arguments.top} in {arguments.netlist}")
        module = modules[arguments.top]
        if len(modules) > 1:
            raise NetlistError("the netlist is not flat: " + ", ".join(sorted(set(modules) - {arguments.top}))[:80])
        print(f"netlist {arguments.netlist}: {len(module.instances)} instances", flush=True)

        chains, scan_flops, on_chains = trace_chains(module)
        result(scan_flops > 0 and on_chains == scan_flops, "scan_flops", f"{on_chains} of {scan_flops} scan flops on chains")

        kit_files, kit_ports = kit_models(flow_home)
        other_files = arguments.sram_models + [arguments.pll_model]
        os.makedirs(arguments.work, exist_ok=True)
        renames = write_copy(module, arguments.work, kit_ports, model_modules(other_files))
        write_netlist(module, arguments.work, renames)
        longest = max(chain["length"] for chain in chains)
        cycles = longest + arguments.extra_cycles
        write_bench(module, arguments.work, cycles)
        generator = random.Random(1)
        pattern = [[generator.randint(0, 1) for _ in range(CHAINS)] for _ in range(cycles)]
        with open(os.path.join(arguments.work, "pattern.txt"), "w") as handle:
            for row in pattern:
                handle.write("".join(str(row[CHAINS - 1 - i]) for i in range(CHAINS)) + "\n")

        sources = [os.path.abspath(p) for p in other_files] + kit_files
        sources = ["bench.v", "cell_wrappers.v", "netlist.v"] + sources
        compile_log = os.path.join(arguments.work, "compile.log")
        with open(compile_log, "w") as log:
            status = subprocess.run(["iverilog", "-g2012", "-o", "shift.vvp", "-s", "scan_shift_bench"] + sources,
                                    cwd=arguments.work, stdout=log, stderr=subprocess.STDOUT, timeout=arguments.timeout)
        if status.returncode:
            raise NetlistError(f"iverilog failed, see {compile_log}")
        output_path = os.path.join(arguments.work, "scan_out.txt")
        if os.path.exists(output_path):
            os.remove(output_path)
        with open(os.path.join(arguments.work, "run.log"), "w") as log:
            status = subprocess.run(["vvp", "-n", "shift.vvp"], cwd=arguments.work, stdout=log,
                                    stderr=subprocess.STDOUT, timeout=arguments.timeout)
        if status.returncode:
            raise NetlistError("vvp failed, see run.log")
        with open(output_path) as handle:
            samples = [line.strip() for line in handle if line.strip()]
        if len(samples) != cycles:
            raise NetlistError(f"simulation gave {len(samples)} samples for {cycles} cycles")

        for chain in chains:
            index = chain["index"]
            length = chain["length"]
            if chain["problem"]:
                result(False, f"chain_{index}", chain["problem"])
                continue
            mismatches = 0
            unknown = 0
            first = None
            for cycle in range(length - 1, cycles):
                seen = samples[cycle][CHAINS - 1 - index]
                expected = str(pattern[cycle - length + 1][index] ^ chain["polarity"])
                if seen != expected:
                    mismatches += 1
                    unknown += seen not in "01"
                    if first is None:
                        first = (cycle, seen, expected)
            compared = cycles - length + 1
            polarity = "inverted" if chain["polarity"] else "true"
            figure = f"{length} flops, {polarity}, {compared - mismatches} of {compared} bits out after {length} clocks"
            if first:
                figure += f"; {unknown} unknown, first miss at clock {first[0] + 1}: {first[1]} for {first[2]}"
            result(mismatches == 0, f"chain_{index}", figure)
    except (NetlistError, OSError, ValueError, IndexError, subprocess.TimeoutExpired) as error:
        failed += 1
        print(f"FAIL  scan_shift_sim     cannot run: {error}")

    print(f"scan_shift_sim: {passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
