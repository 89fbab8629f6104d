"""Port timing and pins of the hand-off views against the flat block.

A top holding two instances of the block, read from the abstract LEF and the Liberty models
(the late one with read_liberty -max, the early one with -min), is timed with the model's own
constraints, and so is the flat block (OpenSTA on the final netlist and SPEF). Every input is
given a zero input delay and every output a zero output delay and a 10 fF load. The items
compare, port by port, the setup and hold slack from each input to the first instance's
registers, the slack from the second instance's registers to each output, and how far
out_tdata[0] trails core_clk_out. The LEF pins are compared with the final database, and the
early model's ports and arcs with the late one's.

usage: check_views.py --views DIR --flow DIR --corner ss --work DIR [--tolerance-ps 2.0]
"""

import argparse
import os
import re
import subprocess
import sys

TOP = "tcp_splice"
CLOCK_PORTS = {"pll_ref_clk", "test_clk", "fabric_clk"}
STATIC_PORTS = {"test_mode", "scan_en", "test_pll_bypass"}
SUPPLIES = {"VDD", "VSS", "VDDPLL"}
CORE_CLOCKS = ("core_clk", "core_clk_bypass")
RESULTS = []


def item(name, ok, figure):
    RESULTS.append(ok)
    print(f"{'PASS' if ok else 'FAIL'} {name}: {figure}")


def cannot_run(message):
    print(f"FAIL cannot run: {message}")
    print(f"views check: {sum(RESULTS)} passed, {len(RESULTS) - sum(RESULTS) + 1} failed")
    sys.exit(1)


def liberty_ports(lib_file):
    """Ports of the model with their directions, bit by bit and as buses"""
    with open(lib_file) as handle:
        text = handle.read()
    ports = {}
    buses = {}
    for name, body in re.findall(r'^    pin\("([^"]+)"\) \{\n(.*?)^    \}', text, re.M | re.S):
        direction = re.search(r"direction : (\w+);", body).group(1)
        base, bit = re.fullmatch(r"(.*?)(?:\[(\d+)\])?", name).groups()
        if base in SUPPLIES:
            continue
        ports[name] = direction
        if bit is None:
            buses[base] = (None, None, direction)
        else:
            high, low, _ = buses.get(base, (int(bit), int(bit), direction))
            buses[base] = (max(high, int(bit)), min(low, int(bit)), direction)
    return ports, buses


def lef_pins(lef_file):
    with open(lef_file) as handle:
        text = handle.read()
    size = re.search(r"SIZE ([\d.]+) BY ([\d.]+) ;", text)
    pins = {}
    for name, body in re.findall(r"^  PIN (\S+)\n(.*?)^  END \1\n", text, re.M | re.S):
        layer = None
        shapes = []
        for line in body.splitlines():
            words = line.split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                shapes.append((layer, *(round(float(word), 3) for word in words[1:5])))
        pins[name] = shapes
    return (float(size.group(1)), float(size.group(2))), pins


def run(command, log, env=None):
    with open(log, "w") as handle:
        return subprocess.Popen(command, stdout=handle, stderr=subprocess.STDOUT, env=env)


def read_figures(log):
    figures = {}
    with open(log) as handle:
        for line in handle:
            if line.startswith("FIGURE "):
                _, key, value = line.split()
                figures[key] = None if value in ("INF", "none") else float(value)
    return figures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--views", required=True)
    parser.add_argument("--flow", required=True)
    parser.add_argument("--corner", default="ss")
    parser.add_argument("--work", required=True)
    parser.add_argument("--libs", required=True, help="cell libraries of the corner, for the flat block")
    parser.add_argument("--tolerance-ps", type=float, default=2.0)
    args = parser.parse_args()
    os.makedirs(args.work, exist_ok=True)

    lib_file = f"{args.views}/{TOP}_{args.corner}.lib"
    early_file = f"{args.views}/{TOP}_{args.corner}_early.lib"
    lef_file = f"{args.views}/{TOP}.lef"
    for path in (lib_file, early_file, lef_file, f"{args.flow}/6_final.v", f"{args.flow}/6_final.spef", f"{args.flow}/6_final.odb"):
        if not os.path.isfile(path):
            cannot_run(f"no {path}")

    # Pins
    ports, buses = liberty_ports(lib_file)
    die, pins = lef_pins(lef_file)
    signal_pins = {name for name, shapes in pins.items() if name not in SUPPLIES}
    missing = sorted(set(ports) ^ signal_pins)
    item("lef_lib_ports", not missing, f"{len(signal_pins)} LEF pins, {len(ports)} Liberty ports" + (f", unmatched {missing[:5]}" if missing else ""))

    pins_tcl = f"{args.work}/final_pins.tcl"
    with open(pins_tcl, "w") as handle:
        handle.write(f"read_db {args.flow}/6_final.odb\n"
                     "foreach bterm [[ord::get_db_block] getBTerms] {\n"
                     "    foreach bpin [$bterm getBPins] { foreach box [$bpin getBoxes] {\n"
                     "        puts \"PIN [$bterm getName] [[$box getTechLayer] getName] [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]\"\n"
                     "    } }\n}\n")
    pins_job = run(["openroad", "-exit", "-no_init", "-threads", "1", pins_tcl], f"{args.work}/final_pins.log")

    # Constraints of the probes
    inputs = sorted(p for p, d in ports.items() if d == "input" and p not in CLOCK_PORTS | STATIC_PORTS and not p.startswith("scan_in"))
    outputs = sorted(p for p, d in ports.items() if d == "output" and p != "core_clk_out" and not p.startswith("scan_out"))
    probe_sdc = f"{args.work}/probe.sdc"
    with open(probe_sdc, "w") as handle:
        for group, clocks in (("input", None), ("output", None)):
            for port in inputs if group == "input" else outputs:
                clocks = ("fabric_clk",) if port.startswith("ahb_") or port == "fabric_rst_n" else CORE_CLOCKS
                for index, clock in enumerate(clocks):
                    add = " -add_delay" if index else ""
                    handle.write(f"set_{group}_delay 0 -clock {clock}{add} [get_ports {{{port}}}]\n")
        handle.write("set_load 10 [get_ports -filter {direction == output} *]\n")

    # Timing of one design, flat or top
    # Each leg of the core clock mux is timed with the mode pin set to it, as the model was
    # written. The figures are the worst slack of the paths launched by one clock. The paths
    # are picked by their launch clock here, because find_timing_paths -from a clock found no
    # path after a call -from another clock.
    def sample(names):
        picked = []
        for name in names:
            base, bit = re.fullmatch(r"(.*?)(?:\[(\d+)\])?", name).groups()
            high = buses[base][0]
            if bit is None or int(bit) % 64 == 0 or int(bit) == high:
                picked.append(name)
        return picked

    fabric = lambda port: port.startswith("ahb_") or port == "fabric_rst_n"
    probes = []
    for leg, clock in (("pll", "core_clk"), ("bypass", "core_clk_bypass")):
        for kind, names in (("input", sample(inputs)), ("output", sample(outputs))):
            for port in names:
                if fabric(port) and leg == "pll":
                    probes.append(f"{leg} {kind} fabric_clk {{{port}}}")
                elif not fabric(port):
                    probes.append(f"{leg} {kind} {clock} {{{port}}}")
    report = f"""
proc figure {{key value}} {{ puts "FIGURE $key $value" }}
proc worst {{path_ends what {{launch ""}}}} {{
    set worst none
    foreach path_end $path_ends {{
        set clock [get_property $path_end startpoint_clock]
        if {{$launch ne "" && ($clock eq "" || [get_property $clock name] ne $launch)}} continue
        if {{$what eq "slack"}} {{
            set value [get_property $path_end slack]
        }} else {{
            set value [get_property [lindex [get_property $path_end points] end] arrival]
        }}
        if {{$worst eq "none" || $value < $worst}} {{
            set worst $value
        }}
    }}
    return $worst
}}
read_sdc flow/sdc/views/model.sdc
read_sdc {probe_sdc}
foreach leg {{pll bypass}} case {{0 1}} clock {{{' '.join(CORE_CLOCKS)}}} {{
    set_case_analysis $case [get_ports test_pll_bypass]
    foreach probe {{{' '.join('{' + probe + '}' for probe in probes)}}} {{
        lassign $probe probe_leg kind launch port
        if {{$probe_leg ne $leg}} continue
        foreach delay {{max min}} name {{setup hold}} {{
            if {{$kind eq "input"}} {{
                set ends [find_timing_paths -through [get_ports $port] -path_delay $delay -group_path_count 8 -endpoint_path_count 8]
            }} else {{
                set ends [find_timing_paths -to [get_ports $port] -path_delay $delay -group_path_count 8 -endpoint_path_count 8]
            }}
            figure ${{kind}}_$name:$port:$leg [worst $ends slack $launch]
        }}
    }}
    set clock_out [worst [find_timing_paths -rise_to [get_ports core_clk_out] -unconstrained -path_delay max -group_path_count 10 -endpoint_path_count 10] arrival $clock]
    set data [worst [find_timing_paths -to [get_ports {{out_tdata[0]}}] -path_delay max -group_path_count 1] arrival $clock]
    figure clock_out_lag:out_tdata[0]:$leg [expr {{$data - $clock_out}}]
}}
"""
    flat_tcl = f"{args.work}/flat.tcl"
    with open(flat_tcl, "w") as handle:
        for lib in args.libs.split():
            handle.write(f"read_liberty {lib}\n")
        handle.write(f"read_verilog {args.flow}/6_final.v\nlink_design {TOP}\nread_spef {args.flow}/6_final.spef\n")
        handle.write(report)

    # Two instances: every input feeds the first, whose egress beat feeds the second's
    # ingress, and every output comes from the second but the first's in_tready and
    # in_core_reset.
    top_v = f"{args.work}/views_top.v"
    links = {"tdata", "tkeep", "tvalid", "tlast", "tuser"}
    ingress_outputs = {"in_tready", "in_core_reset"}
    width = lambda high, low: "" if high is None else f"[{high}:{low}] "
    with open(top_v, "w") as handle:
        handle.write("module views_top (" + ", ".join(sorted(buses)) + ");\n")
        for name, (high, low, direction) in sorted(buses.items()):
            handle.write(f"  {direction} {width(high, low)}{name};\n")
        for field in sorted(links):
            high, low, _ = buses[f"out_{field}"]
            handle.write(f"  wire {width(high, low)}link_{field};\n")
        for instance in ("u_first", "u_second"):
            connections = []
            for name, (high, low, direction) in sorted(buses.items()):
                net = name
                field = name.split("_", 1)[1]
                if instance == "u_first" and direction == "output" and name not in ingress_outputs:
                    net = f"link_{field}" if name.startswith("out_") and field in links else ""
                elif instance == "u_second" and direction == "output" and name in ingress_outputs:
                    net = ""
                elif instance == "u_second" and name.startswith("in_") and field in links:
                    net = f"link_{field}" + ("" if high is None else f"[{high}:{low}]")
                connections.append(f".{name}({net})")
            handle.write(f"  {TOP} {instance} (" + ", ".join(connections) + ");\n")
        handle.write("endmodule\n")

    top_tcl = f"{args.work}/top.tcl"
    with open(top_tcl, "w") as handle:
        handle.write(f"read_lef $::env(TECH_LEF)\nread_lef {lef_file}\n"
                     f"read_liberty -max {lib_file}\nread_liberty -min {early_file}\n")
        handle.write(f"read_verilog {top_v}\nlink_design views_top\n")
        handle.write(report)

    flat_job = run(["sta", "-no_init", "-no_splash", "-exit", flat_tcl], f"{args.work}/flat.log")
    top_job = run(["openroad", "-exit", "-no_init", "-threads", "1", top_tcl], f"{args.work}/top.log")
    for job, name in ((pins_job, "final_pins"), (flat_job, "flat"), (top_job, "top")):
        if job.wait() != 0:
            cannot_run(f"{name} session failed (see {args.work}/{name}.log)")

    # Pins against the final database
    final = {}
    with open(f"{args.work}/final_pins.log") as handle:
        for line in handle:
            if line.startswith("PIN "):
                _, name, layer, *box = line.split()
                final.setdefault(name, []).append((layer, *(round(float(v), 3) for v in box)))
    moved = sorted(name for name in signal_pins if sorted(pins[name]) != sorted(final.get(name, [])))
    item("lef_pins_as_built", not moved, f"{len(signal_pins) - len(moved)} of {len(signal_pins)} signal pins on the layer and at the place of the final database" + (f", differing {moved[:5]}" if moved else ""))
    off_edge = []
    for name in signal_pins:
        for layer, x_low, y_low, x_high, y_high in pins[name]:
            if not (x_low <= 0 or y_low <= 0 or x_high >= die[0] or y_high >= die[1]):
                off_edge.append(name)
    item("lef_pins_on_edge", not off_edge, f"{len(signal_pins) - len(off_edge)} of {len(signal_pins)} signal pins on a die edge" + (f", off the edge {off_edge[:5]}" if off_edge else ""))
    supply_layers = {shape[0] for name in ("VDD", "VSS", "VDDPLL") for shape in pins.get(name, [])}
    item("lef_supply_pins", supply_layers == {"M9"} and all(pins.get(n) for n in ("VDD", "VSS", "VDDPLL")),
         ", ".join(f"{n} {len(pins.get(n, []))}" for n in ("VDD", "VSS", "VDDPLL")) + f" shapes on {sorted(supply_layers)}")

    # Early model against the late one
    # OpenSTA takes the late model's arc for the early analysis wherever the early model lacks a
    # port or an arc, and only warns (STA-1110, STA-1111).
    early_ports, _ = liberty_ports(early_file)
    with open(f"{args.work}/top.log") as handle:
        unmapped = [line.strip() for line in handle if re.search(r"STA-111[01]", line)]
    differing = sorted(set(ports) ^ set(early_ports))
    figure = f"{len(early_ports)} ports, {len(unmapped)} ports or arcs of one model missing in the other"
    if differing:
        figure += f", ports on one side only {differing[:5]}"
    if unmapped:
        figure += f", first: {unmapped[0]}"
    item("early_model", not differing and not unmapped, figure)

    # Port timing, flat block against the two-instance top
    flat = read_figures(f"{args.work}/flat.log")
    top = read_figures(f"{args.work}/top.log")
    if not flat or not top:
        cannot_run("no figures in flat.log or top.log")
    with open(f"{args.work}/ports_{args.corner}.txt", "w") as table:
        table.write("# figure flat_ps top_ps difference_ps\n")
        for kind in ("input_setup", "input_hold", "output_setup", "output_hold", "clock_out_lag"):
            keys = sorted(k for k in flat if k.startswith(kind + ":"))
            if not keys:
                cannot_run(f"no {kind} figures from the flat block")
            worst_key, worst = None, -1.0
            unmatched = []
            for key in keys:
                a, b = flat[key], top.get(key)
                table.write(f"{key} {a} {b} {'' if a is None or b is None else round(b - a, 2)}\n")
                if (a is None) != (b is None):
                    unmatched.append(key.split(":", 1)[1])
                elif a is not None and abs(b - a) > worst:
                    worst_key, worst = key, abs(b - a)
            timed = [k for k in keys if flat[k] is not None]
            figure = f"{len(timed)} timed, worst difference {worst:.2f} ps"
            if worst_key:
                figure += f" at {worst_key.split(':', 1)[1]} (flat {flat[worst_key]:.2f}, top {top[worst_key]:.2f})"
            if unmatched:
                figure += f", timed on one side only: {unmatched[:5]} ({len(unmatched)})"
            item(f"{kind}_{args.corner}", worst <= args.tolerance_ps and not unmatched and bool(timed), figure)

    failed = len(RESULTS) - sum(RESULTS)
    print(f"views check: {sum(RESULTS)} passed, {failed} failed (tolerance {args.tolerance_ps} ps, table in {args.work}/ports_{args.corner}.txt)")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
