"""Damaged copies of the hand-off views, on which make check-views must fail.

Each copy holds every view of VIEWS_DIR (by link) with one fault:
  slow_arc     the clock-to-output arcs of out_tdata[0] three times slower in both models of every corner
  no_setup     the setup arcs of in_tvalid removed from both models of every corner
  moved_pin    the LEF pin of ahb_hsel moved 2.16 um along the north edge
  late_early   the early clock-to-output arcs of out_tdata[0] replaced by the late ones
  no_early     the early clock-to-output arcs of out_tdata[0] removed

usage: bad_views.py VIEWS_DIR OUT_DIR
"""

import os
import re
import shutil
import sys

TOP = "tcp_splice"


def pin_block(text, pin):
    match = re.search(rf'^    pin\("{re.escape(pin)}"\) \{{\n.*?^    \}}\n', text, re.M | re.S)
    if not match:
        sys.exit(f"no pin {pin} in the model")
    return match


def slow_arc(text):
    match = pin_block(text, "out_tdata[0]")
    block = re.sub(r'(cell_(?:rise|fall)\(\w+\) \{\n\s*index_1\([^)]*\);\n\s*values\(")([^"]*)',
                   lambda m: m.group(1) + ",".join(f"{3 * float(v):.5f}" for v in m.group(2).split(",")), match.group(0))
    if block == match.group(0):
        sys.exit("out_tdata[0] has no delay table")
    return text[: match.start()] + block + text[match.end() :]


def no_setup(text):
    match = pin_block(text, "in_tvalid")
    block, count = re.subn(r"      timing\(\) \{\n(?:(?!      \}\n).)*?timing_type : setup_rising;.*?\n      \}\n", "",
                           match.group(0), flags=re.S)
    if not count:
        sys.exit("in_tvalid has no setup arc")
    return text[: match.start()] + block + text[match.end() :]


def late_early(text, late_text):
    match = pin_block(text, "out_tdata[0]")
    return text[: match.start()] + pin_block(late_text, "out_tdata[0]").group(0) + text[match.end() :]


def no_early(text, late_text):
    match = pin_block(text, "out_tdata[0]")
    block, count = re.subn(r"      timing\(\) \{\n(?:(?!      \}\n).)*?timing_type : rising_edge;.*?\n      \}\n", "",
                           match.group(0), flags=re.S)
    if not count:
        sys.exit("out_tdata[0] has no clock-to-output arc")
    return text[: match.start()] + block + text[match.end() :]


def moved_pin(text):
    match = re.search(r"(^  PIN ahb_hsel\n.*?RECT\s+)([\d.]+) ([\d.]+) ([\d.]+) ([\d.]+)", text, re.M | re.S)
    if not match:
        sys.exit("no ahb_hsel pin in the LEF")
    x_low, y_low, x_high, y_high = (float(v) for v in match.groups()[1:])
    moved = f"{x_low + 2.16:.3f} {y_low} {x_high + 2.16:.3f} {y_high}"
    return text[: match.start(2)] + moved + text[match.end(5) :]


def main():
    views, out = sys.argv[1:3]
    # The early model's faults are given the late model of the same corner.
    faults = {"slow_arc": (".lib", slow_arc), "no_setup": (".lib", no_setup), "moved_pin": (".lef", moved_pin),
              "late_early": ("_early.lib", late_early), "no_early": ("_early.lib", no_early)}
    for name, (ending, damage) in faults.items():
        folder = os.path.join(out, name)
        shutil.rmtree(folder, ignore_errors=True)
        os.makedirs(folder)
        for entry in os.listdir(views):
            source = os.path.abspath(os.path.join(views, entry))
            target = os.path.join(folder, entry)
            if entry.endswith(ending) and entry.startswith(TOP) and not entry.endswith(".raw.lef"):
                with open(source) as handle:
                    text = handle.read()
                if ending == "_early.lib":
                    with open(source.replace("_early.lib", ".lib")) as handle:
                        text = damage(text, handle.read())
                else:
                    text = damage(text)
                with open(target, "w") as handle:
                    handle.write(text)
            else:
                os.symlink(source, target)
        print(f"{folder}: {name}")


if __name__ == "__main__":
    main()
