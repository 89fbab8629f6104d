"""Release analyses of a routed run and its sign-off, as a generated run record"""

import argparse
import collections
import csv
import hashlib
import json
import math
import os
import re
import sys
import tomllib

MODES = ("func", "bypass", "shift")
CORNERS = ("SS", "TT", "FF")
SUPPLIES = ("VDD", "VSS", "VDDPLL")
STAGES = ("2_1_scan", "2_2_floorplan", "2_3_macro", "2_4_pdn", "3_place", "4_cts", "5_1_grt",
          "5_2_route", "6_final")
SLACK_KINDS = {
    "max": ("setup", "output setup", "recovery"),
    "min": ("hold", "output hold", "removal"),
}
PHYSICAL_CELLS = ("TAPCELL", "FILLER", "DECAP")

# The specification's VDDPLL limit is tighter than the sign-off's one bar for every net.
VDDPLL_LIMIT_PCT = 2.0


class AnalysisError(Exception):
    pass


def need_file(path):
    if not os.path.isfile(path):
        raise AnalysisError(f"missing file {path}")
    return path


def number(text, where):
    try:
        value = float(text)
    except ValueError:
        raise AnalysisError(f"{where}: cannot read a number from {text!r}") from None
    if not math.isfinite(value):
        raise AnalysisError(f"{where}: {text!r} is not a finite number")
    return value


def near(first, second, tolerance):
    return abs(first - second) <= tolerance


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


# Sign-off report

def read_report(signoff_dir, flow_dir):
    path = need_file(os.path.join(signoff_dir, "report.json"))
    try:
        with open(path) as handle:
            report = json.load(handle)
    except json.JSONDecodeError as error:
        raise AnalysisError(f"{path}: {error}") from None
    for key in ("verdict", "figures", "checks", "inputs"):
        if key not in report:
            raise AnalysisError(f"{path}: no \"{key}\" section")

    # The sign-off must have judged this run's final database, not an older one.
    final = os.path.join(flow_dir, "6_final.odb")
    judged = [digest for name, digest in report["inputs"].items() if name.endswith("/6_final.odb")]
    if len(judged) != 1:
        raise AnalysisError(f"{path}: no single 6_final.odb among the sign-off's inputs")
    if sha256(need_file(final)) != judged[0]:
        raise AnalysisError(f"{final} is not the database that {signoff_dir} judged")
    return path, report


def figure(report, name, path):
    value = report["figures"].get(name)
    if not isinstance(value, (int, float)) or isinstance(value, bool):
        raise AnalysisError(f"{path}: no figure {name}")
    return float(value)


def check_item(report, check, item, path):
    for entry in report["checks"].get(check, {}).get("items", []):
        if entry.get("name") == item:
            return entry
    raise AnalysisError(f"{path}: no item {item} in check {check}")


# Power

def read_groups(path):
    groups = {}
    finished = False
    with open(need_file(path)) as handle:
        for line in handle:
            words = line.split(" ", 2)
            if words[0] == "GROUP":
                if len(words) != 3 or words[1] not in ("clock", "sequential"):
                    raise AnalysisError(f"{path}: cannot read {line.strip()!r}")
                groups.setdefault(words[2].rstrip("\n"), set()).add(words[1])
            elif line.strip() == "SCRIPT FINISHED":
                finished = True
    if not finished:
        raise AnalysisError(f"{path}: the script did not finish")
    kinds = set().union(*groups.values()) if groups else set()
    if kinds != {"clock", "sequential"}:
        raise AnalysisError(f"{path}: no clock or no sequential group")
    return groups


def read_instances(signoff_dir, macros, macro_mw):
    groups = read_groups(os.path.join(signoff_dir, "power", "clocks.log"))
    path = need_file(os.path.join(signoff_dir, "power", "instances.tsv"))
    sums = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
    flavours = collections.Counter()
    physical = set()
    with open(path) as handle:
        header = handle.readline().rstrip("\n")
        if header != "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w":
            raise AnalysisError(f"{path}: unexpected header {header!r}")
        for number_of_line, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                raise AnalysisError(f"{path}:{number_of_line}: cannot read {line.strip()!r}")
            name, cell = fields[:2]
            values = [number(text, f"{path}:{number_of_line}") for text in fields[2:]]
            if cell in macros:
                group = cell
            elif "clock" in groups.get(name, ()):
                group = "clock"
            elif "sequential" in groups.get(name, ()):
                group = "sequential"
            elif cell.startswith(PHYSICAL_CELLS):
                group = "physical"
                physical.add(name)
            else:
                group = "logic"
            if group not in macros and group != "physical":
                match = re.search(r"_ASAP7_75t_(R|L|SL)$", cell)
                flavours[match.group(1) if match else cell] += 1
            entry = sums[group]
            entry[0] += 1
            for index, value in enumerate(values):
                entry[index + 1] += value * 1e3
    for macro in macros:
        if macro not in sums:
            raise AnalysisError(f"{path}: no instance of the macro {macro}")
    for group in ("clock", "sequential", "logic"):
        if group not in sums:
            raise AnalysisError(f"{path}: no instance in the {group} group")
    added = {macro: sums[macro][0] * macro_mw.get(macro, 0.0) for macro in macros}
    return sums, added, flavours, physical


def power_section(report, report_path, sums, added, macros):
    item = check_item(report, "power", "total", report_path)
    match = re.fullmatch(r"([\d.]+) mW on the run (\S+), mode (\S+), corner (\S+)", item["text"])
    if not match:
        raise AnalysisError(f"{report_path}: cannot read the power total {item['text']!r}")
    workload, mode, corner = match.group(2, 3, 4)
    if mode not in MODES:
        raise AnalysisError(f"{report_path}: power in an unknown mode {mode}")

    # Groups against the sign-off's own sums
    total = sum(entry[4] for entry in sums.values()) + sum(added.values())
    expected = {
        "power_mw": total,
        "clock_power_mw": sums["clock"][4],
        "sequential_power_mw": sums["sequential"][4],
        "combinational_power_mw": sums["logic"][4] + sums.get("physical", [0] * 5)[4],
        "macro_power_mw": sum(sums[macro][4] + added[macro] for macro in macros),
    }
    for name, value in expected.items():
        reported = figure(report, name, report_path)
        if not near(value, reported, 1e-6 + 1e-9 * abs(reported)):
            raise AnalysisError(f"power by group gives {name} {value:.6f} mW, "
                                f"the sign-off {reported:.6f} mW")

    labels = [(macro, f"macro {macro}") for macro in macros]
    labels += [("clock", "clock tree"), ("sequential", "registers"), ("logic", "logic")]
    if "physical" in sums:
        labels.append(("physical", "taps, end caps and fillers"))
    rows = []
    for group, label in labels:
        count, internal, switching, leakage, own = sums[group]
        extra = added.get(group, 0.0)
        rows.append([label, f"{count:,}", f"{internal:.3f}", f"{switching:.3f}", f"{leakage:.3f}",
                     f"{extra:.3f}" if group in added else "", f"{own + extra:.3f}",
                     f"{100.0 * (own + extra) / total:.1f}"])
    rows.append(["total", f"{sum(entry[0] for entry in sums.values()):,}",
                 *(f"{sum(entry[index] for entry in sums.values()):.3f}" for index in (1, 2, 3)),
                 f"{sum(added.values()):.3f}", f"{total:.3f}", "100.0"])

    text = [section("Power", "-")]
    text.append(
        f"The sign-off computed power at {corner} in mode ``{mode}`` with the activity of the bench "
        f"run ``{workload}`` ({figure(report, 'workload_ns', report_path):,.1f} ns, "
        f"{figure(report, 'workload_energy_nj', report_path):,.1f} nJ). Each instance of "
        "``power/instances.tsv`` is put in the first group that fits: a macro by its master, the "
        "clock tree if an output carries a clock, the registers, and the logic. The clock and "
        "register groups are those that the sign-off lists in ``power/clocks.log``, and every group "
        "total was checked against the sign-off's own figure. The added power is what "
        "``[power.macro_mw]`` of the limits gives each macro on top of its Liberty view, which is "
        "the specification's power for the IR analysis.\n\n")
    text.append(table(f"Power by group, {corner}, mode {mode}, {workload}",
                      ["Group", "Instances", "Internal (mW)", "Switching (mW)", "Leakage (mW)",
                       "Added (mW)", "Total (mW)", "Share (%)"], rows))
    macro_total = expected["macro_power_mw"]
    text.append(f"The macros draw {macro_total:.1f} mW ({100.0 * macro_total / total:.1f}%) and the "
                f"clock tree {sums['clock'][4]:.1f} mW ({100.0 * sums['clock'][4] / total:.1f}%).\n\n")

    rows = []
    for name in MODES:
        if name == mode:
            rows.append([name, corner, workload, f"{total:.3f}"])
        else:
            rows.append([name, "", "", "not reported by the sign-off"])
    text.append(table("Power by mode", ["Mode", "Corner", "Workload", "Total (mW)"], rows))
    notes = report["checks"]["power"].get("notes", [])
    text.append("The sign-off computes power in one mode only, so bypass and shift are not "
                "measured here.")
    if notes:
        text.append(" Its notes on this figure: " + "; ".join(notes) + ".")
    text.append("\n\n")
    return "".join(text)


# Static IR drop

def read_ir_log(path):
    keys = {"Net": None, "Supply voltage": None, "Worstcase IR drop": None,
            "Average IR drop": None, "Percentage drop": None, "Total power": None}
    finished = False
    with open(need_file(path)) as handle:
        for line in handle:
            match = re.match(r"^([A-Za-z ]+?)\s*:\s*(\S+)", line)
            if match and match.group(1) in keys:
                keys[match.group(1)] = match.group(2)
            elif line.strip() == "SCRIPT FINISHED":
                finished = True
    if not finished:
        raise AnalysisError(f"{path}: the analysis did not finish")
    for key, value in keys.items():
        if value is None:
            raise AnalysisError(f"{path}: no line \"{key}\" in the IR report")
    values = {key: number(value, f"{path}: {key}") for key, value in keys.items() if key != "Net"}
    values["Net"] = keys["Net"]
    return values


def worst_pin(path, ground, supply_v, limit_v, physical):
    worst = None
    over = 0
    count = 0
    with open(need_file(path), newline="") as handle:
        rows = csv.reader(handle)
        header = next(rows, None)
        if header != ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]:
            raise AnalysisError(f"{path}: unexpected header {header!r}")
        for fields in rows:
            where = f"{path}:{rows.line_num}"
            if len(fields) != 6:
                raise AnalysisError(f"{where}: cannot read {','.join(fields)!r}")
            voltage = number(fields[5], where)
            if fields[0] in physical:
                continue
            drop = voltage if ground else supply_v - voltage
            count += 1
            over += drop > limit_v
            if worst is None or drop > worst[0]:
                worst = (drop, fields[0], fields[1], number(fields[3], where), number(fields[4], where))
    if worst is None:
        raise AnalysisError(f"{path}: no pin voltages of cells that draw current")
    return worst, over, count


def ir_section(signoff_dir, limit_pct, physical):
    ir_dir = os.path.join(signoff_dir, "ir")
    if not os.path.isdir(ir_dir):
        raise AnalysisError(f"missing folder {ir_dir}: the sign-off's ir output")
    logs = {net: read_ir_log(os.path.join(ir_dir, f"{net}.log")) for net in SUPPLIES}
    core_v = logs["VDD"]["Supply voltage"]
    rows = []
    for net in SUPPLIES:
        log = logs[net]
        if log["Net"] != net:
            raise AnalysisError(f"{ir_dir}/{net}.log reports the net {log['Net']}")
        ground = log["Supply voltage"] == 0.0
        reference_v = core_v if ground else log["Supply voltage"]
        net_limit = VDDPLL_LIMIT_PCT if net == "VDDPLL" else limit_pct
        limit_v = net_limit / 100.0 * reference_v
        (drop, instance, terminal, x, y), over, count = worst_pin(
            os.path.join(ir_dir, f"{net}.voltage.csv"), ground, reference_v, limit_v, physical)

        # The solver prints three digits, and no pin can be worse than its worst node.
        solver = log["Worstcase IR drop"]
        rounding = 0.5 * 10 ** (math.floor(math.log10(solver)) - 2) if solver > 0 else 0.0
        if drop > solver + rounding * 1.01:
            raise AnalysisError(f"{ir_dir}/{net}: worst pin drop {drop * 1e3:.3f} mV exceeds the "
                                f"solver's {solver * 1e3:.3f} mV")
        percent = 100.0 * drop / reference_v
        rows.append([net, f"{log['Total power'] * 1e3:.1f}", f"{solver * 1e3:.3g}",
                     f"{drop * 1e3:.3f}", f"{percent:.3f}", f"{net_limit:g}",
                     "met" if percent <= net_limit else "missed",
                     f"``{instance}/{terminal}`` ({x:.3f}, {y:.3f})", f"{over:,} of {count:,}",
                     f"{log['Average IR drop'] * 1e3:.3g}"])
    text = [section("Static IR drop", "-")]
    text.append(
        f"The figures are read from the sign-off's ``ir`` folder: the solver's report of each net "
        f"(``NET.log``) and the voltage of every cell supply pin (``NET.voltage.csv``). A drop in "
        f"percent is of the core supply, {core_v:g} V. The sign-off judges every net against "
        f"{limit_pct:g}%, and the specification holds VDDPLL to {VDDPLL_LIMIT_PCT:g}%. The worst "
        "pin and the pins over the limit are those of cells that draw current, so taps, end caps "
        "and fillers are left out.\n\n")
    text.append(table("Static IR drop", [
        "Net", "Power (mW)", "Worst node, solver (mV)", "Worst pin (mV)", "Worst pin (%)",
        "Limit (%)", "Result", "Worst pin, at (um)", "Pins over the limit", "Average (mV)"], rows))
    return "".join(text)


# SLVT share

def slvt_section(path):
    with open(need_file(path)) as handle:
        text = handle.read()
    failed = re.search(r"^FAIL\s+check_slvt\s+cannot run: (.*)$", text, re.M)
    if failed:
        raise AnalysisError(f"{path}: check_slvt.tcl could not run: {failed.group(1)}")
    matches = re.findall(
        r"^(PASS|FAIL)\s+slvt_share\s+([\d.]+)% of cells \((\d+) SLVT of (\d+); LVT (\d+), RVT (\d+); "
        r"at most ([\d.]+)%\), ([\d.]+)% of cell area; (\S+)$", text, re.M)
    status = re.findall(r"^exit (\d+)$", text, re.M)
    if len(matches) != 1 or len(status) != 1:
        raise AnalysisError(f"{path}: no single slvt_share line and exit status of check_slvt.tcl")
    verdict, share, slvt, total, lvt, rvt, limit, area, database = matches[0]
    if (verdict == "PASS") != (status[0] == "0"):
        raise AnalysisError(f"{path}: verdict {verdict} with exit status {status[0]}")
    if int(slvt) + int(lvt) + int(rvt) != int(total):
        raise AnalysisError(f"{path}: the flavours do not add up to {total} cells")
    rows = [[database, f"{int(total):,}", f"{int(slvt):,}", f"{int(lvt):,}", f"{int(rvt):,}", share,
             area, limit, "met" if verdict == "PASS" else "missed"]]
    header = ["Database", "Cells", "SLVT", "LVT", "RVT", "SLVT (% of cells)", "SLVT (% of cell area)",
              "Limit (%)", "Result"]
    text = (section("SLVT share", "-")
            + "``scripts/check_slvt.tcl`` counted the standard cells of the final database by "
              "threshold voltage flavour, leaving out macros, taps, end caps and fillers. The limit "
              "counts cells, and the area share is given alongside. The same count from the "
              "masters in the sign-off's ``power/instances.tsv`` agrees.\n\n"
            + table("SLVT share", header, rows))
    return text, int(slvt), int(total)


def slvt_against_power(flavours, slvt, total):
    # Same count from the sign-off's instance list, which names every cell's master
    if flavours["SL"] != slvt or sum(flavours.values()) != total:
        raise AnalysisError(f"the sign-off's power/instances.tsv has {flavours['SL']} SLVT of "
                            f"{sum(flavours.values())} cells, check_slvt.tcl {slvt} of {total}")


# Timing

def read_slacks(path):
    slacks = {kind: {} for kinds in SLACK_KINDS.values() for kind in kinds}
    worst = {}
    with open(need_file(path)) as handle:
        for number_of_line, line in enumerate(handle, 1):
            if line.startswith("worst\t"):
                fields = line.rstrip("\n").split("\t")
                if len(fields) != 3 or fields[1] not in SLACK_KINDS:
                    raise AnalysisError(f"{path}:{number_of_line}: cannot read {line.strip()!r}")
                worst[fields[1]] = number(fields[2], f"{path}:{number_of_line}")
            elif line.startswith("slack\t"):
                fields = line.rstrip("\n").split("\t")
                if len(fields) != 7 or fields[2] not in SLACK_KINDS.get(fields[1], ()):
                    raise AnalysisError(f"{path}:{number_of_line}: cannot read {line.strip()!r}")
                slack = number(fields[4], f"{path}:{number_of_line}") * 1e3
                end, start = fields[5], fields[6]
                known = slacks[fields[2]].get(end)
                if known is None or slack < known[0]:
                    slacks[fields[2]][end] = (slack, start)
    for analysis, kinds in SLACK_KINDS.items():
        if analysis not in worst:
            raise AnalysisError(f"{path}: no worst {analysis} slack")
        least = min((value[0] for kind in kinds for value in slacks[kind].values()), default=None)
        if least is None or not near(least, worst[analysis] * 1e3, 1e-3):
            raise AnalysisError(f"{path}: the endpoints' least {analysis} slack {least} ps is not the "
                                f"reported worst {worst[analysis] * 1e3:.3f} ps")
    for kind in ("setup", "hold"):
        if not slacks[kind]:
            raise AnalysisError(f"{path}: no {kind} endpoints")
    return slacks


def summary(endpoints):
    values = [slack for slack, _ in endpoints.values()]
    failing = [slack for slack in values if slack < 0.0]
    return min(values), sum(failing), len(failing), len(values)


def timing_rows(slacks, kind, output_kind):
    rows = []
    for mode in MODES:
        for corner in CORNERS:
            endpoints = slacks[mode, corner]
            wns, tns, failing, count = summary(endpoints[kind])
            row = [mode, corner, f"{wns:,.1f}", f"{tns:,.1f}", f"{failing:,} of {count:,}"]
            if endpoints[output_kind]:
                wns, tns, failing, count = summary(endpoints[output_kind])
                row += [f"{wns:,.1f}", f"{failing:,} of {count:,}"]
            else:
                row += ["no output checks", ""]
            rows.append(row)
    return rows


def worst_paths(slacks, kinds, corner, count=3):
    endpoints = [(slack, start, end, kind) for kind in kinds
                 for end, (slack, start) in slacks["func", corner][kind].items()]
    return sorted(endpoints)[:count]


def timing_section(signoff_dir):
    slacks = {}
    for mode in MODES:
        for corner in CORNERS:
            path = os.path.join(signoff_dir, "timing", mode, corner, "sta.tsv")
            slacks[mode, corner] = read_slacks(path)

    text = [section("Timing", "-")]
    text.append(
        "The slacks are those of the sign-off's ``timing/MODE/CORNER/sta.tsv``, on its own "
        "extraction, with each endpoint counted once at its worst path. WNS and TNS are in ps. "
        "The register and macro endpoints and the output ports are given apart, as the sign-off "
        "judges them.\n\n")
    header = ["Mode", "Corner", "WNS (ps)", "TNS (ps)", "Violating endpoints", "Outputs, WNS (ps)",
              "Outputs, violating"]
    text.append(table("Setup by mode and corner", header, timing_rows(slacks, "setup", "output setup")))
    text.append(table("Hold by mode and corner", header, timing_rows(slacks, "hold", "output hold")))

    sentences = []
    for kind in ("recovery", "removal"):
        least = min(((value[0], MODES.index(mode), CORNERS.index(corner))
                     for (mode, corner), endpoints in slacks.items()
                     for value in endpoints[kind].values()), default=None)
        if least is None:
            raise AnalysisError(f"no {kind} endpoints in any mode")
        sentences.append(f"The least {kind} slack is {least[0]:,.1f} ps "
                         f"({MODES[least[1]]}, {CORNERS[least[2]]}).")
    text.append(" ".join(sentences) + "\n\n")

    for title, kinds in (("setup", ("setup", "output setup")), ("hold", ("hold", "output hold"))):
        rows = []
        for corner in ("SS", "FF"):
            for slack, start, end, kind in worst_paths(slacks, kinds, corner):
                rows.append([corner, f"{slack:,.1f}", f"``{start}``", f"``{end}``"])
        header = ["Corner", "Slack (ps)", "Start", "End"]
        text.append(table(f"Worst {title} paths, func", header, rows))
    return "".join(text)


# Utilization

def read_stage(path, stage):
    values = {}
    with open(need_file(path)) as handle:
        lines = handle.read().splitlines()
    if not lines or lines[0] != f"stage {stage}":
        raise AnalysisError(f"{path}: first line is not \"stage {stage}\"")
    for number_of_line, line in enumerate(lines[1:], 2):
        words = line.split()
        if len(words) != 2:
            raise AnalysisError(f"{path}:{number_of_line}: cannot read {line!r}")
        values[words[0]] = number(words[1], f"{path}:{number_of_line}")
    for key in ("cells", "cell_area_um2", "macro_area_um2"):
        if key not in values:
            raise AnalysisError(f"{path}: no {key}")
    return values


def stage_names(reports_dir):
    # Stages beyond the usual ones (a later flow's ECO stage) are taken in when they write a summary.
    names = list(STAGES)
    for entry in sorted(os.listdir(reports_dir)):
        stem, extension = os.path.splitext(entry)
        if extension == ".txt" and re.fullmatch(r"\d_(\d_)?[a-z]+", stem) and stem not in names:
            with open(os.path.join(reports_dir, entry)) as handle:
                if handle.readline().strip() == f"stage {stem}":
                    names.append(stem)
    return sorted(names)


def utilization_section(flow_dir):
    reports_dir = os.path.join(flow_dir, "reports")
    if not os.path.isdir(reports_dir):
        raise AnalysisError(f"missing folder {reports_dir}")
    rows = []
    stages = {}
    for stage in stage_names(reports_dir):
        path = os.path.join(reports_dir, f"{stage}.txt")
        values = read_stage(path, stage)
        stages[stage] = values
        cells = [stage, f"{int(values['cells']):,}", f"{values['cell_area_um2']:,.1f}",
                 f"{values['macro_area_um2']:,.1f}"]
        if "core_area_um2" in values:
            if "utilization_pct" not in values:
                raise AnalysisError(f"{path}: a core area but no utilization_pct")
            area = values["cell_area_um2"] + values["macro_area_um2"]
            computed = 100.0 * area / values["core_area_um2"]
            if not near(computed, values["utilization_pct"], 0.1):
                raise AnalysisError(f"{path}: utilization_pct {values['utilization_pct']} against "
                                    f"{computed:.2f} from its areas")
            cells += [f"{values['core_area_um2']:,.1f}", f"{values['utilization_pct']:.1f}"]
        elif stage == "2_1_scan":
            cells += ["no core yet", ""]
        else:
            raise AnalysisError(f"{path}: no core_area_um2")
        rows.append(cells)
    text = (section("Utilization by stage", "-")
            + "Each stage of the flow writes a summary (``reports/STAGE.txt``). Utilization is "
              "standard-cell and macro area over the core area. The cells exclude macros and "
              "fillers and include taps and end caps. The scan stage has no core yet.\n\n"
            + table("Utilization by stage", ["Stage", "Cells", "Cell area (um²)", "Macro area (um²)",
                                             "Core area (um²)", "Utilization (%)"], rows))
    return text, stages


# Cell growth

GROWTH_ORDER = (
    "synthesized logic", "registers", "clock gates", "tie cells", "SRAMs and PLL", "taps", "end caps",
    "port buffers", "scan-enable buffers", "repair buffers, placement", "repair buffers, long wires",
    "repair buffers, slew and fanout", "repair buffers, setup", "clock buffers", "clock load cells",
    "clock gate delay buffers", "clock leaf buffers", "hold cells", "hold chains", "fillers",
    "cells, as the stage reports count", "master changed", "of which threshold voltage only",
    "removed since the previous",
)
GROWTH_CHANGES = ("master changed", "of which threshold voltage only", "removed since the previous")
GROWTH_OUTSIDE = ("hold chains", "fillers", "SRAMs and PLL",
                  "cells, as the stage reports count") + GROWTH_CHANGES


def growth_section(path, stage_reports):
    counts = collections.OrderedDict()
    with open(need_file(path)) as handle:
        for number_of_line, line in enumerate(handle, 1):
            match = re.fullmatch(r"(\S+)\s+(.+?)\s+(\d+)", line.rstrip("\n"))
            if not match:
                raise AnalysisError(f"{path}:{number_of_line}: cannot read {line.strip()!r}")
            counts.setdefault(match.group(1), {})[match.group(2)] = int(match.group(3))
    if not counts:
        raise AnalysisError(f"{path}: empty")
    stages = list(counts)
    if stages[0] != "1_synth" or stages[-1] != "6_final":
        raise AnalysisError(f"{path}: the stages run from {stages[0]} to {stages[-1]}, "
                            "not 1_synth to 6_final")

    # Each stage's kinds add up to its count, and that count is the stage summary's.
    for stage, kinds in counts.items():
        reported = kinds.get("cells, as the stage reports count")
        if reported is None:
            raise AnalysisError(f"{path}: no cell count for {stage}")
        added = sum(value for kind, value in kinds.items() if kind not in GROWTH_OUTSIDE)
        if added != reported:
            raise AnalysisError(f"{path}: the kinds of {stage} add up to {added}, not {reported}")
        if stage in stage_reports and int(stage_reports[stage]["cells"]) != reported:
            raise AnalysisError(f"{path}: {stage} has {reported} cells, its stage summary "
                                f"{int(stage_reports[stage]['cells'])}; the file is of another run")
        if stage != stages[0] and any(change not in kinds for change in GROWTH_CHANGES):
            raise AnalysisError(f"{path}: no comparison with the stage before {stage}")

    kinds = [kind for kind in GROWTH_ORDER if any(kind in values for values in counts.values())]
    kinds += sorted({kind for values in counts.values() for kind in values} - set(kinds))
    rows = []
    for kind in kinds:
        row = [kind] + [f"{counts[stage][kind]:,}" if kind in counts[stage] else "" for stage in stages]
        if kind in GROWTH_CHANGES:
            row.append("")
        else:
            change = counts[stages[-1]].get(kind, 0) - counts[stages[0]].get(kind, 0)
            row.append(f"{change:+,}")
        rows.append(row)
    first = counts[stages[0]]["cells, as the stage reports count"]
    last = counts[stages[-1]]["cells, as the stage reports count"]
    text = (section("Cell growth", "-")
            + f"The cells of each stage's database by kind, from ``{path}``, which "
              "``make report-cell-growth`` writes (``scripts/report_cell_growth.tcl``). A kind is "
              "taken from the instance name that the tool gave a cell and otherwise from its master. "
              "A blank means the stage has no cell of that kind. The stage counts leave out macros "
              "and fillers, and each was checked against the sum of its kinds and against the stage "
              f"summary. From synthesis to the final database the count grew from {first:,} to "
              f"{last:,} ({100.0 * (last - first) / first:+.1f}%).\n\n"
            + table("Cells by kind and stage", ["Kind"] + stages + ["Change"], rows))
    return text


# reStructuredText

def section(title, underline):
    return f"{title}\n{underline * len(title)}\n\n"


def table(title, header, rows):
    lines = [f".. list-table:: {title}", "   :header-rows: 1", ""]
    for row in [header] + rows:
        if len(row) != len(header):
            raise AnalysisError(f"table {title!r}: a row of {len(row)} cells "
                                f"under {len(header)} headings")
        for index, cell in enumerate(row):
            lines.append(f"   {'* -' if index == 0 else '  -'} {cell}".rstrip())
    return "\n".join(lines) + "\n\n"


def main():
    parser = argparse.ArgumentParser()
    for option in ("flow-dir", "signoff-dir", "run", "slvt", "growth", "limits", "design", "command",
                   "out"):
        parser.add_argument(f"--{option}", required=True)
    arguments = parser.parse_args()

    try:
        with open(need_file(arguments.limits), "rb") as handle:
            limits = tomllib.load(handle)
        with open(need_file(arguments.design)) as handle:
            macros = json.load(handle).get("macros") or []
        macro_mw = limits.get("power", {}).get("macro_mw", {})
        limit_pct = limits.get("limits", {}).get("ir_drop_pct")
        if not macros or not isinstance(limit_pct, (int, float)):
            raise AnalysisError(f"no macros in {arguments.design} "
                                f"or no ir_drop_pct in {arguments.limits}")

        report_path, report = read_report(arguments.signoff_dir, arguments.flow_dir)
        sums, added, flavours, physical = read_instances(arguments.signoff_dir, macros, macro_mw)
        power_text = power_section(report, report_path, sums, added, macros)
        ir_text = ir_section(arguments.signoff_dir, limit_pct, physical)
        slvt_text, slvt, total = slvt_section(arguments.slvt)
        slvt_against_power(flavours, slvt, total)
        timing_text = timing_section(arguments.signoff_dir)
        utilization_text, stage_reports = utilization_section(arguments.flow_dir)
        growth_text = growth_section(arguments.growth, stage_reports)
    except (AnalysisError, OSError) as error:
        print(f"release_analyses: {error}", file=sys.stderr)
        return 1

    title = f"Run {arguments.run}: release analyses"
    opening = (
        f".. Generated by ``{arguments.command}`` (scripts/release_analyses.py). Do not edit.\n\n"
        + section(title, "=")
        + f"This file is generated by ``{arguments.command}`` from the flow's run folder "
          f"``{arguments.flow_dir}`` and the sign-off of its final database in "
          f"``{arguments.signoff_dir}``, whose verdict was SIGNOFF {report['verdict']}. The sign-off "
          "was checked to have judged this run's ``6_final.odb``. Every figure below belongs to "
          f"run {arguments.run}, and the generator stops on any file, section or line that it "
          "cannot read.\n\n")
    text = opening + power_text + ir_text + slvt_text + timing_text + utilization_text + growth_text
    temporary = arguments.out + ".part"
    os.makedirs(os.path.dirname(os.path.abspath(arguments.out)), exist_ok=True)
    with open(temporary, "w") as handle:
        handle.write(text.rstrip("\n") + "\n")
    os.replace(temporary, arguments.out)
    print(f"release_analyses: wrote {arguments.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
