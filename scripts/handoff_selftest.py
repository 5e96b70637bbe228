#!/usr/bin/env python3
"""Self-test of the hand-off read-back checks.

Every check is run on a good copy of the views, where it must pass, and on copies in which one view is damaged,
where it must fail. Each case is a folder of links to the views with the damaged view as a file of its own, so the
views themselves are never touched. The test passes only if every check passes on the good copy and fails on each
of its damaged ones.

Run by make handoff-selftest, after make handoff-views:
    python3 scripts/handoff_selftest.py --views DIR --scratch DIR --tolerance PS --optimism PS \\
        --klayout KLAYOUT --make "make --no-print-directory"
"""

import argparse
import os
import re
import shlex
import shutil
import subprocess
import sys
import time

VIEWS = ["lpu.gds", "lpu.lef", "lpu_pins.txt", "lpu_slow.lib", "lpu_fast.lib", "lpu.v", "lpu_slow.spef",
         "lpu_fast.spef", "lpu_func.sdc", "lpu_scan_shift.sdc", "clocks_slow.txt", "clocks_fast.txt"]
GOOD_CHECKS = ["views", "lef", "gds", "sdc-func", "sdc-scan_shift", "layout-slow", "model-slow", "layout-fast",
               "model-fast"]
HERE = os.path.dirname(os.path.abspath(__file__))


class SelfTestError(Exception):
    """A damage that could not be made: the self-test fails."""


# Files of a case

def replace_file(case, name):
    """Turn a case's link into a file of its own and return its path and the good view's path."""
    path = os.path.join(case, name)
    good = os.path.realpath(path)
    if os.path.islink(path):
        os.unlink(path)
    return path, good


def read_text(path):
    with open(path) as handle:
        return handle.read()


def write_text(path, text):
    with open(path, "w") as handle:
        handle.write(text)


def edit_text(case, name, change):
    """Write a damaged copy of a text view, which change makes from the good text."""
    path, good = replace_file(case, name)
    text = read_text(good)
    damaged = change(text)
    if damaged == text:
        raise SelfTestError("the damage to %s changed nothing" % name)
    write_text(path, damaged)


def block_end(text, start):
    """The index after the brace that closes the one at or after start."""
    opening = text.index("{", start)
    depth = 0
    for index in range(opening, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return index + 1
    raise SelfTestError("unbalanced braces in a Liberty group")


# Pin order and abstract

def pin_order(text):
    """The signal pins of a pin order by edge, south to north."""
    edges = {"west": [], "east": []}
    for line in text.splitlines():
        fields = line.split()
        if fields and fields[0] in edges:
            edges[fields[0]].append(fields[4])
    return edges


def lef_pin(text, name):
    """The start and end of a pin's geometry lines (from PORT to END) in the abstract."""
    start = text.index("  PIN %s\n" % name)
    port = text.index("    PORT\n", start) + len("    PORT\n")
    end = text.index("    END\n", port)
    return port, end


def lef_move_north(text):
    port, end = lef_pin(text, "hdr_valid")
    size = re.search(r"SIZE (\S+) BY (\S+) ;", text)
    height = float(size.group(2))
    geometry = "      LAYER M4 ;\n        RECT  100 %.3f 100.024 %.3f ;\n" % (height - 0.084, height)
    return text[:port] + geometry + text[end:]


def lef_swap(views):
    def change(text):
        west = pin_order(read_text(os.path.join(views, "lpu_pins.txt")))["west"]
        first, second = west[100], west[102]
        port1, end1 = lef_pin(text, first)
        port2, end2 = lef_pin(text, second)
        geometry1, geometry2 = text[port1:end1], text[port2:end2]
        if port1 < port2:
            return text[:port1] + geometry2 + text[end1:port2] + geometry1 + text[end2:]
        return text[:port2] + geometry1 + text[end2:port1] + geometry2 + text[end1:]
    return change


def pins_swap(text):
    lines = text.splitlines(keepends=True)
    west = [index for index, line in enumerate(lines) if line.startswith("west ")]
    first, second = west[100], west[101]
    fields1, fields2 = lines[first].split(), lines[second].split()
    lines[first] = lines[first].replace(" %s" % fields1[4], " %s" % fields2[4])
    lines[second] = lines[second].replace(" %s" % fields2[4], " %s" % fields1[4])
    return "".join(lines)


def lef_supply_m8(text):
    start = text.index("  PIN VDD\n")
    layer = text.index("LAYER M9 ;", start)
    return text[:layer] + "LAYER M8 ;" + text[layer + len("LAYER M9 ;"):]


def lef_open_m5(text):
    start = text.index("  OBS\n")
    return text[:start] + re.sub(r"    LAYER M5 ;\n\s*RECT[^\n]*\n", "", text[start:], count=1)


# Constraints

def sdc_drop_port(text):
    return "".join(line for line in text.splitlines(keepends=True)
                   if not (line.startswith("set_input_delay") and "[get_ports {hdr_valid}]" in line))


# Timing models

def liberty_pin(text, name):
    start = text.index('pin("%s")' % name)
    return start, block_end(text, start)


def timing_groups(text, start, end):
    """The spans of the timing() groups between start and end."""
    spans = []
    position = text.find("timing()", start, end)
    while position >= 0:
        close = block_end(text, position)
        spans.append((position, close))
        position = text.find("timing()", close, end)
    return spans


def shift_values(block, delta):
    def shift(match):
        numbers = re.sub(r"-?\d+(?:\.\d+)?(?:[eE][-+]?\d+)?",
                         lambda number: "%.2f" % (float(number.group(0)) + delta), match.group(2))
        return match.group(1) + numbers + match.group(3)
    return re.sub(r"(values\s*\()(.*?)(\)\s*;)", shift, block, flags=re.S)


def liberty_shift(pin, timing_type, tables, delta):
    """Shift every value of the named tables of a pin's timing groups of one type by delta ps."""
    def change(text):
        start, end = liberty_pin(text, pin)
        pieces = []
        last = 0
        shifted = 0
        for group_start, group_end in timing_groups(text, start, end):
            group = text[group_start:group_end]
            if "timing_type : %s;" % timing_type not in group:
                continue
            for table in tables:
                position = group.find(table + "(")
                while position >= 0:
                    close = block_end(group, position)
                    group = group[:position] + shift_values(group[position:close], delta) + group[close:]
                    shifted += 1
                    position = group.find(table + "(", close)
            pieces.append(text[last:group_start])
            pieces.append(group)
            last = group_end
        if not shifted:
            raise SelfTestError("no %s table of %s %s to shift" % (tables, pin, timing_type))
        pieces.append(text[last:])
        return "".join(pieces)
    return change


def liberty_drop_arcs(pin):
    def change(text):
        start, end = liberty_pin(text, pin)
        groups = timing_groups(text, start, end)
        if not groups:
            raise SelfTestError("%s has no timing group" % pin)
        return text[:groups[0][0]] + text[groups[-1][1]:]
    return change


def liberty_from_slow(views):
    def change(text):
        slow = read_text(os.path.join(views, "lpu_slow.lib"))
        return slow.replace("library (lpu_slow)", "library (lpu_fast)", 1)
    return change


# Netlist and parasitics

def netlist_rename_port(text):
    header_end = text.index(";")
    header = text[:header_end].replace("    hdr_valid,", "    hdr_valid_x,", 1)
    body = text[header_end:].replace("input hdr_valid;", "input hdr_valid_x;", 1)
    return header + body


def spef_drop_net(case, name):
    """Leave out the parasitics of the thousandth net that has a driver and a load."""
    path, good = replace_file(case, name)
    dropped = None
    seen = 0
    with open(good) as source, open(path, "w") as target:
        block = None
        for line in source:
            if block is None:
                if line.startswith("*D_NET"):
                    block = [line]
                else:
                    target.write(line)
                continue
            block.append(line)
            if line.startswith("*END"):
                connections = sum(1 for entry in block if entry.startswith(("*I ", "*P ")))
                if connections >= 2 and dropped is None:
                    seen += 1
                    if seen == 1000:
                        dropped = block[0].split()[1]
                        block = None
                        continue
                target.writelines(block)
                block = None
    if dropped is None:
        raise SelfTestError("%s has too few nets to drop one" % name)


# GDS

def gds_rename_top(case, name):
    path, good = replace_file(case, name)
    with open(good, "rb") as handle:
        data = handle.read()
    record = b"\x00\x08\x06\x06lpu\x00"
    if data.count(record) != 1:
        raise SelfTestError("%s does not name the cell lpu exactly once" % name)
    with open(path, "wb") as handle:
        handle.write(data.replace(record, b"\x00\x08\x06\x06lpx\x00"))


def gds_edit(klayout, mode):
    def damage(case, name):
        path, good = replace_file(case, name)
        command = [klayout, "-zz", "-rd", "source=%s" % good, "-rd", "target=%s" % path, "-rd", "mode=%s" % mode,
                   "-rd", "pin=hdr_valid", "-r", os.path.join(HERE, "handoff_selftest_gds.py")]
        result = subprocess.run(command, capture_output=True, text=True)
        if result.returncode != 0 or not os.path.exists(path):
            raise SelfTestError("klayout could not damage %s: %s" % (name, result.stdout + result.stderr))
    return damage


# Cases

def make_case(scratch, views, name, layout_ports=()):
    """A folder of links to the views, with logs of its own and the good run's port timing of the layout."""
    case = os.path.join(scratch, name)
    os.makedirs(os.path.join(case, "logs"))
    for entry in os.listdir(views):
        if entry != "logs":
            os.symlink(os.path.join(views, entry), os.path.join(case, entry))
    for corner in layout_ports:
        found = os.path.join(scratch, "good", "logs", "ports_%s_layout.txt" % corner)
        if os.path.exists(found):
            os.symlink(found, os.path.join(case, "logs", "ports_%s_layout.txt" % corner))
    return case


def run_check(make, case, check, tolerance, optimism):
    command = shlex.split(make) + ["handoff-check-%s" % check, "HANDOFF_DIR=%s" % case,
                                   "HANDOFF_TOLERANCE_PS=%s" % tolerance, "HANDOFF_OPTIMISM_PS=%s" % optimism]
    start = time.time()
    result = subprocess.run(command, capture_output=True, text=True)
    output = result.stdout + result.stderr
    failures = [line for line in output.splitlines() if line.startswith(("FAIL", "Error", "ERROR"))]
    return result.returncode == 0, failures, output, time.time() - start


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--views", required=True)
    parser.add_argument("--scratch", required=True)
    parser.add_argument("--tolerance", required=True, type=float)
    parser.add_argument("--optimism", required=True, type=float)
    parser.add_argument("--klayout", default="klayout")
    parser.add_argument("--make", default="make --no-print-directory")
    parser.add_argument("--only", default="", help="comma-separated cases to run (good for the good views); "
                        "the others are left out, so the self-test is then not whole")
    arguments = parser.parse_args()
    only = set(filter(None, arguments.only.split(",")))
    views = os.path.abspath(arguments.views)
    scratch = os.path.abspath(arguments.scratch)
    tolerance, optimism = arguments.tolerance, arguments.optimism

    missing = [view for view in VIEWS if not os.path.isfile(os.path.join(views, view))]
    if missing:
        print("FAIL: %s lacks %s; write the views first (make handoff-views)" % (views, ", ".join(missing)))
        return 1
    if os.path.realpath(scratch).startswith(os.path.realpath(views) + os.sep) or \
            os.path.realpath(scratch) == os.path.realpath(views):
        print("FAIL: the scratch folder %s must lie outside the views" % scratch)
        return 1
    if not only:
        shutil.rmtree(scratch, ignore_errors=True)
    os.makedirs(scratch, exist_ok=True)
    print("selftest: views of %s, cases in %s, tolerance %g ps pessimistic and %g ps optimistic"
          % (views, scratch, tolerance, optimism), flush=True)

    def text(name, change):
        return lambda case: edit_text(case, name, change)

    def remove(name):
        return lambda case: os.unlink(os.path.join(case, name))

    shift = 1.5 * tolerance
    lead = 1.5 * optimism
    cases = [
        # (case, check, damage, how, corners whose layout port timing the case needs)
        ("views-no-scan-sdc", "views", "lpu_scan_shift.sdc left out", remove("lpu_scan_shift.sdc"), ()),
        ("sdc-no-scan-sdc", "sdc-scan_shift", "lpu_scan_shift.sdc left out", remove("lpu_scan_shift.sdc"), ()),
        ("sdc-driving-cell", "sdc-func", "a set_driving_cell added to lpu_func.sdc",
         text("lpu_func.sdc", lambda t: t + "set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]\n"),
         ()),
        ("sdc-period", "sdc-func", "clk given a period of 750 ps in lpu_func.sdc",
         text("lpu_func.sdc", lambda t: re.sub(r"(create_clock -name clk -period )\S+", r"\g<1>750.0000", t)), ()),
        ("sdc-port-delay", "sdc-func", "the input delays of hdr_valid left out of lpu_func.sdc",
         text("lpu_func.sdc", sdc_drop_port), ()),
        ("lef-north", "lef", "hdr_valid moved to the north edge of the abstract",
         text("lpu.lef", lef_move_north), ()),
        ("lef-swap", "lef", "two west pins swapped in the abstract", text("lpu.lef", lef_swap(views)), ()),
        ("lef-old-outline", "lef", "the abstract given the old outline 525.636 by 106.920 um",
         text("lpu.lef", lambda t: re.sub(r"SIZE \S+ BY \S+ ;", "SIZE 525.636 BY 106.92 ;", t, count=1)), ()),
        ("lef-supply-m8", "lef", "the VDD pin shapes moved from M9 to M8", text("lpu.lef", lef_supply_m8), ()),
        ("lef-m5-open", "lef", "the M5 blockage left out of the abstract", text("lpu.lef", lef_open_m5), ()),
        ("pins-swap", "lef", "two west pins swapped in the pin order", text("lpu_pins.txt", pins_swap), ()),
        ("pins-old-die", "lef", "the pin order's die line set to the old outline",
         text("lpu_pins.txt", lambda t: re.sub(r"(?m)^die .*$", "die 525.636 106.920", t, count=1)), ()),
        ("pins-unparsed", "lef", "a line that no reader knows added to the pin order",
         text("lpu_pins.txt", lambda t: t + "corner 0 0\n"), ()),
        ("gds-missing", "gds", "lpu.gds left out", remove("lpu.gds"), ()),
        ("gds-top-renamed", "gds", "the top cell of lpu.gds renamed lpx", lambda case: gds_rename_top(case, "lpu.gds"),
         ()),
        ("gds-outside", "gds", "a shape added outside the die in lpu.gds",
         lambda case: gds_edit(arguments.klayout, "outside")(case, "lpu.gds"), ()),
        ("gds-label-north", "gds", "the label of hdr_valid moved to the north edge in lpu.gds",
         lambda case: gds_edit(arguments.klayout, "label")(case, "lpu.gds"), ()),
        ("layout-netlist-port", "layout-slow", "the port hdr_valid of lpu.v renamed",
         text("lpu.v", netlist_rename_port), ()),
        ("layout-spef-net", "layout-slow", "the parasitics of one loaded net left out of lpu_slow.spef",
         lambda case: spef_drop_net(case, "lpu_slow.spef"), ()),
        ("model-setup-shift", "model-slow", "the setup arc of hdr_valid in lpu_slow.lib shifted by +%g ps" % shift,
         text("lpu_slow.lib", liberty_shift("hdr_valid", "setup_rising", ["rise_constraint", "fall_constraint"],
                                            shift)), ("slow",)),
        ("model-hold-shift", "model-slow", "the hold arc of attr_wr_beat[2] in lpu_slow.lib shifted by +%g ps" % shift,
         text("lpu_slow.lib", liberty_shift("attr_wr_beat[2]", "hold_rising", ["rise_constraint", "fall_constraint"],
                                            shift)), ("slow",)),
        ("model-output-shift", "model-slow",
         "the clock-to-output arcs of hdr_ready in lpu_slow.lib shifted by -%g ps" % lead,
         text("lpu_slow.lib", liberty_shift("hdr_ready", "rising_edge", ["cell_rise", "cell_fall"], -lead)),
         ("slow",)),
        ("model-no-arcs", "model-slow", "the arcs of frag_ready left out of lpu_slow.lib",
         text("lpu_slow.lib", liberty_drop_arcs("frag_ready")), ("slow",)),
        ("model-truncated", "model-slow", "lpu_slow.lib cut off at half its length",
         text("lpu_slow.lib", lambda t: t[:len(t) // 2]), ("slow",)),
        ("model-fast-is-slow", "model-fast", "lpu_fast.lib replaced by the slow model (several corners loaded)",
         text("lpu_fast.lib", liberty_from_slow(views)), ("fast",)),
        ("model-no-layout-timing", "model-slow", "the layout's port timing not measured", lambda case: None, ()),
    ]

    passed = 0
    failed = 0
    report = []

    # Every check on the good views
    good = os.path.join(scratch, "good")
    if not only or "good" in only:
        shutil.rmtree(good, ignore_errors=True)
        make_case(scratch, views, "good")
    for check in GOOD_CHECKS if not only or "good" in only else []:
        ok, failures, output, seconds = run_check(arguments.make, good, check, tolerance, optimism)
        if ok:
            passed += 1
            line = "selftest: %-15s passes on the good views (%.0f s)" % (check, seconds)
        else:
            failed += 1
            line = "selftest: %-15s FAILS on the good views (%.0f s): %s" % (
                check, seconds, failures[0] if failures else output.strip().splitlines()[-1:])
        print(line, flush=True)
        report.append(line)

    # Every check on its damaged views
    for name, check, damage, how, corners in cases:
        if only and name not in only:
            continue
        shutil.rmtree(os.path.join(scratch, name), ignore_errors=True)
        case = make_case(scratch, views, name, corners)
        try:
            how(case)
        except (SelfTestError, OSError, ValueError) as error:
            failed += 1
            line = "selftest: %-15s could not be damaged (%s): %s" % (check, damage, error)
            print(line, flush=True)
            report.append(line)
            continue
        ok, failures, output, seconds = run_check(arguments.make, case, check, tolerance, optimism)
        if ok:
            failed += 1
            line = "selftest: %-15s PASSES with %s (%s), which it must not" % (check, damage, name)
        else:
            passed += 1
            line = "selftest: %-15s fails with %s (%.0f s): %s" % (
                check, damage, seconds, failures[0] if failures else "exit status only")
        print(line, flush=True)
        report.append(line)

    with open(os.path.join(scratch, "selftest-partial.txt" if only else "selftest.txt"), "w") as handle:
        handle.write("\n".join(report) + "\n%d passed, %d failed\n" % (passed, failed))
    print("%d passed, %d failed" % (passed, failed))
    if only:
        print("selftest: only %s were run, so the self-test is not whole" % ", ".join(sorted(only)))
        return 1 if failed else 0
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
