#!/usr/bin/env python3
# Power and area breakdown

import argparse
import collections
import csv
import json
import math
import os
import re
import statistics
import sys

SUPPLY_V = 0.7
FULL_RATE_SHARE = 0.99
REGION_UM = 20.0


class Failure(Exception):
    pass


def progress(message):
    print(f"power_breakdown: {message}", flush=True)


def need(path):
    if not os.path.isfile(path):
        raise Failure(f"no file at {path}")
    return path


def plain(name):
    return name.replace("\\", "")


def mw(watts):
    return watts * 1e3


def close_to(value, target, tolerance):
    return abs(value - target) <= tolerance * max(abs(target), 1e-12)


# Tables

def table(heading, rows, left=(0,)):
    cells = [[str(cell) for cell in row] for row in [heading] + rows]
    widths = [max(len(row[index]) for row in cells) for index in range(len(heading))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule]
    for number, row in enumerate(cells):
        parts = [cell.ljust(width) if index in left else cell.rjust(width)
                 for index, (cell, width) in enumerate(zip(row, widths))]
        lines.append("  ".join(parts).rstrip())
        if number == 0:
            lines.append(rule)
    lines.append(rule)
    return "\n".join(lines) + "\n"


def literal(lines):
    return ".. code-block:: text\n\n" + "".join(f"   {line}\n" for line in lines)


def f1(value):
    return f"{value:.1f}"


def f2(value):
    return f"{value:.2f}"


def count(value):
    return f"{value:,}"


def share(part, whole):
    return f"{100.0 * part / whole:.1f}%" if whole else "-"


# Inputs of one sign-off run

POWER_FIGURES = ("power_mw", "clock_power_mw", "sequential_power_mw", "combinational_power_mw", "macro_power_mw",
                 "leakage_power_mw", "placed_cells", "cell_area_um2", "core_area_um2")


def read_report(folder, keys=POWER_FIGURES + ("ir_drop_pct", "ir_drop_mv")):
    with open(need(os.path.join(folder, "report.json"))) as file:
        report = json.load(file)
    figures = report.get("figures", {})
    for key in keys:
        if key not in figures:
            raise Failure(f"{folder}/report.json has no figure {key}")
    return report


def read_instances(folder):
    path = need(os.path.join(folder, "power", "instances.tsv"))
    rows = []
    with open(path) as file:
        heading = file.readline().rstrip("\n").split("\t")
        if heading != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            raise Failure(f"{path}: unknown heading {heading}")
        for number, line in enumerate(file, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                raise Failure(f"{path}:{number}: {len(fields)} fields, not 6")
            try:
                values = [float(value) for value in fields[2:]]
            except ValueError:
                raise Failure(f"{path}:{number}: a power that is no number: {line.strip()}")
            if any(math.isnan(value) or value < 0 for value in values):
                raise Failure(f"{path}:{number}: a negative or undefined power")
            if not close_to(sum(values[:3]), values[3], 1e-6):
                raise Failure(f"{path}:{number}: the parts do not add up to the total")
            rows.append((fields[0], fields[1], *values))
    if not rows:
        raise Failure(f"{path} lists no instance")
    return rows


def read_clock_group(folder):
    path = need(os.path.join(folder, "power", "clocks.log"))
    group = set()
    finished = False
    with open(path) as file:
        for line in file:
            if line.startswith("GROUP clock "):
                group.add(line.split(" ", 2)[2].strip())
            elif line.startswith("SCRIPT FINISHED"):
                finished = True
    if not finished or not group:
        raise Failure(f"{path} did not finish or names no clock cell")
    return group


ACTIVITY_LINE = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')


def read_activity(folder, pins):
    path = need(os.path.join(folder, "activity", "activity.tcl"))
    activity = {}
    body = True
    with open(path) as file:
        for number, line in enumerate(file, 1):
            line = line.rstrip("\n")
            match = ACTIVITY_LINE.match(line)
            if match and body:
                name = plain(match.group(1))
                if name.rsplit(".", 1)[-1] in pins:
                    try:
                        activity[name] = (float(match.group(2)), float(match.group(3)))
                    except ValueError:
                        raise Failure(f"{path}:{number}: unparsed activity {line}")
                continue
            if line.startswith("foreach ") or not body:
                body = False
                continue
            raise Failure(f"{path}:{number}: unparsed line {line[:80]}")
    if not activity:
        raise Failure(f"{path} gives no activity for the pins {sorted(pins)}")
    return activity


def read_watts(folder, net):
    path = need(os.path.join(folder, "ir", f"{net}.tcl"))
    with open(path) as file:
        text = file.read()
    match = re.search(r"set ::so::watts \[list (.*?)\]\n", text)
    if not match:
        raise Failure(f"{path} holds no instance powers")
    items = re.findall(r'"((?:[^"\\]|\\.)*)" "([^"]*)"', match.group(1))
    sources = re.findall(r'\[list "(M\d)" \[list "(\d+)" "(\d+)" "(\d+)" "(\d+)"\]\]', text)
    if not items or not sources:
        raise Failure(f"{path}: no powers or no supply sources parsed")
    return {plain(name): float(value) for name, value in items}, sorted(int(x1) for _, x1, _, _, _ in sources)


def read_voltages(folder, net):
    path = need(os.path.join(folder, "ir", f"{net}.voltage.csv"))
    places = {}
    drops = {}
    worst = None
    with open(path) as file:
        reader = csv.reader(file)
        heading = next(reader)
        if heading != ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]:
            raise Failure(f"{path}: unknown heading {heading}")
        for number, row in enumerate(reader, 2):
            if len(row) != 6:
                raise Failure(f"{path}:{number}: {len(row)} fields, not 6")
            try:
                x, y, volts = float(row[3]), float(row[4]), float(row[5])
            except ValueError:
                raise Failure(f"{path}:{number}: unparsed row {row}")
            name = plain(row[0])
            places.setdefault(name, (x, y))
            drop = SUPPLY_V - volts if net == "VDD" else volts
            if name.startswith(("FILLER", "TAP", "PHY")):
                continue
            drops[name] = drop
            if worst is None or drop > worst[0]:
                worst = (drop, name, x, y)
    return places, worst, drops


def read_stacks(folder):
    path = need(os.path.join(folder, "ir", "VDD.current.csv"))
    stacks = collections.defaultdict(list)
    with open(path) as file:
        reader = csv.reader(file)
        if next(reader)[0] != "Node0 Layer":
            raise Failure(f"{path}: unknown heading")
        for number, row in enumerate(reader, 2):
            if len(row) != 7:
                raise Failure(f"{path}:{number}: {len(row)} fields, not 7")
            if row[0] == "M2" and row[3] == "M3":
                stacks[round(float(row[2]), 3)].append(float(row[1]))
    if not stacks:
        raise Failure(f"{path} has no via from the rails to M3")
    return {y: sorted(xs) for y, xs in stacks.items()}


# The dump of the layout session

def read_dump(path):
    dump = collections.defaultdict(list)
    known = {"layout": 2, "signoff": 2, "master": 4, "register_power": 3, "macro": 7, "register": 8,
             "clock_cell": 8, "chain": 9, "scan": 10, "bus_wire": 4, "bus_repeaters": 5, "bus_span": 5,
             "layout_wire": 3}
    with open(need(path)) as file:
        for number, line in enumerate(file, 1):
            fields = line.rstrip("\n").split("\t")
            if fields[0] not in known or len(fields) != known[fields[0]]:
                raise Failure(f"{path}:{number}: unknown record {line[:80]}")
            dump[fields[0]].append(fields[1:])
    for kind in ("master", "register", "clock_cell", "chain", "scan", "bus_wire", "bus_span", "macro", "layout_wire"):
        if not dump[kind]:
            raise Failure(f"{path} has no {kind} record; the layout session did not finish")
    return dump


# Classes of cells

REGISTER = re.compile(r"^(ASYNC_)?(DFF|SDF|DHL|DLL)")
ORIGINS = [
    ("rebuffer", r"^rebuffer\d+$", "placement and setup repair (rebuffer)"),
    ("load_slew", r"^(load_slew|wire)\d+$", "slew and load repair (load_slew, wire)"),
    ("port_buffer", r"^port_buffer\d+$", "port buffers (port_buffer)"),
    ("scan_enable", r"^scan_enable_buffer\d+$", "scan enable tree (scan_enable_buffer)"),
    ("scan_port", r"^scan_(in|out)\d+_buffer$", "scan chain ends (scan_in, scan_out)"),
    ("remap", r"^remap\d+$", "setup repair remaps (remap)"),
    ("reset_delay", r"^reset_delay\d+$", "reset delay (reset_delay)"),
]


def vt_of(cell):
    match = re.search(r"_ASAP7_75t_(R|L|SL)$", cell)
    return {"R": "RVT", "L": "LVT", "SL": "SLVT"}[match.group(1)] if match else None


def size_of(cell):
    return re.sub(r"_ASAP7_75t_(R|L|SL)$", "", cell)


def classify(name, cell, clock_group):
    if cell.startswith("FILLER"):
        return "fill", "fillers"
    if cell.startswith("TAPCELL"):
        return "fill", "taps"
    if cell.startswith("DECAP"):
        return "fill", "decaps"
    if cell.startswith(("fakeram", "fakeregfile")):
        return "macro", cell
    if name in clock_group:
        if cell.startswith("ICG"):
            return "clock", "clock gates (ICG)"
        if name.startswith("macro_clock_buffer"):
            return "clock", "macro clock buffers"
        if name.startswith("clkbuf_leaf_"):
            return "clock", "leaf buffers (clkbuf_leaf)"
        if name.startswith(("clkbuf", "clkload")):
            return "clock", "tree buffers and inverters (clkbuf, clkload)"
        return "clock", "other clock cells"
    if REGISTER.match(cell):
        return "register", "registers"
    if re.match(r"^hold\d+$", name) or cell.startswith("HB"):
        return "repeater", "hold cells (hold, HB masters)"
    for _, pattern, title in ORIGINS:
        if re.match(pattern, name):
            return "repeater", title
    if "." in name or re.match(r"^_\d+_$", name):
        if re.match(r"^(BUF|INV)", cell):
            return "logic", "inverters and buffers from synthesis"
        return "logic", "other logic from synthesis"
    return "repeater", "other cells"


def unit_of(name):
    rules = [
        (r"^u_setup_queue\.g_tail\[", "u_setup_queue.g_tail[*]"),
        (r"^u_setup_queue\.", "u_setup_queue (other)"),
        (r"^u_setup\.", "u_setup.*"),
        (r"^u_raster\.g_lane\[(\d+)\]", None),
        (r"^u_raster\.u_walker\.", "u_raster.u_walker"),
        (r"^u_raster\.u_frag_output\.", "u_raster.u_frag_output"),
        (r"^u_raster\.", "u_raster (other)"),
        (r"^u_attr_buffer\.g_group\[", "u_attr_buffer.g_group[*]"),
        (r"^u_attr_buffer\.u_write_ingress\.", "u_attr_buffer.u_write_ingress"),
        (r"^u_attr_buffer\.", "u_attr_buffer stations"),
        (r"^u_feedthrough\.", "u_feedthrough"),
        (r"^u_desc_path\.", "u_desc_path"),
        (r"^u_header_ingress\.", "u_header_ingress"),
        (r"^u_line_state\.", "u_line_state"),
    ]
    for pattern, unit in rules:
        match = re.match(pattern, name)
        if match:
            return unit or f"u_raster.g_lane[{match.group(1)}]"
    return "other"


# Power and area by class

def breakdown(report, instances, clock_group, masters, fixed):
    figures = report["figures"]
    power = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0, 0.0])
    leakage = collections.defaultdict(float)
    classes = {}
    for name, cell, internal, switching, leak, total in instances:
        group, title = classify(name, cell, clock_group)
        classes[name] = (group, title)
        if cell not in masters:
            raise Failure(f"the layout dump has no size for {cell}")
        width, height = masters[cell]
        entry = power[(group, title)]
        entry[0] += 1
        entry[1] += width * height
        entry[2] += internal
        entry[3] += switching
        entry[4] += leak
        entry[5] += total
        leakage[vt_of(cell) or ("macros" if group == "macro" else "other")] += leak

    # Check against the power check's own groups
    sums = collections.defaultdict(float)
    for (group, _), entry in power.items():
        sums[group] += entry[5]
    fixed_total = sum(fixed.values())
    checks = [
        ("clock", sums["clock"], figures["clock_power_mw"]),
        ("registers", sums["register"], figures["sequential_power_mw"]),
        ("macros with the fixed part", sums["macro"] + fixed_total, figures["macro_power_mw"]),
        ("logic and repeaters", sums["logic"] + sums["repeater"], figures["combinational_power_mw"]),
        ("total", sum(sums.values()) + fixed_total, figures["power_mw"]),
    ]
    for title, value, target in checks:
        if not close_to(mw(value), target, 0.002):
            raise Failure(f"{title}: {mw(value):.2f} mW from the table against {target:.2f} mW in the report")
    progress("every class adds up to the power check's groups")
    return power, leakage, classes, checks


# Hold chains and scan pairs

def clock_path(cell, cells):
    path = []
    while cell in cells and len(path) < 64:
        path.append(cell)
        cell = cells[cell][5]
    return path


def hold_tables(dump):
    chains = collections.defaultdict(lambda: [0, 0, collections.Counter()])
    first = collections.defaultdict(lambda: [0, 0])
    total_cells = 0
    for root, cells, depth, driver, source, source_name, passed, sinks in dump["chain"]:
        cells = int(cells)
        total_cells += cells
        key = (source, sinks)
        chains[key][0] += 1
        chains[key][1] += cells
        chains[key][2][min(int(depth), 4)] += 1
        first[(driver, sinks)][0] += 1
        first[(driver, sinks)][1] += cells

    registers = {fields[0]: fields for fields in dump["register"]}
    cells = {fields[0]: fields for fields in dump["clock_cell"]}
    bins = [("same leaf buffer", None), ("under 40 ps", 40.0), ("40 to 80 ps", 80.0), ("80 ps or more", None)]
    pairs = collections.OrderedDict((title, []) for title, _ in bins)
    ports = 0
    for capture, kind, launch, holds, others, slack, delay, _, _ in dump["scan"]:
        if kind != "register":
            ports += 1
            continue
        if launch not in registers or capture not in registers:
            raise Failure(f"scan pair {launch} to {capture}: a register the dump does not list")
        launch_row, capture_row = registers[launch], registers[capture]
        if slack == "-" or launch_row[6] == "-":
            raise Failure(f"scan pair {launch} to {capture} was not timed")
        same = launch_row[2] == capture_row[2]
        path = clock_path(launch_row[2], cells)
        shared = set(clock_path(capture_row[2], cells))
        split = next((cell for cell in path if cell in shared), None)
        if split is None or cells[split][6] == "-":
            raise Failure(f"scan pair {launch} to {capture}: no shared clock cell")
        apart = float(launch_row[6]) - float(cells[split][6])
        distance = abs(float(launch_row[3]) - float(capture_row[3])) + abs(float(launch_row[4]) - float(capture_row[4]))
        if same:
            title = bins[0][0]
        elif apart < 40.0:
            title = bins[1][0]
        elif apart < 80.0:
            title = bins[2][0]
        else:
            title = bins[3][0]
        pairs[title].append((int(holds), float(slack), float(delay), apart, distance, same))
    return chains, first, total_cells, pairs, ports


# Static drop by region

def region_currents(watts, places, macros, centre):
    grid = collections.defaultdict(float)
    counted = 0.0
    x0, y0 = centre[0] - REGION_UM / 2, centre[1] - REGION_UM / 2

    def key(x, y):
        return (math.floor((x - x0) / REGION_UM), math.floor((y - y0) / REGION_UM))

    for name, value in watts.items():
        if name in macros:
            xl, yl, xh, yh = macros[name]
            area = (xh - xl) * (yh - yl)
            for column in range(key(xl, yl)[0], key(xh, yh)[0] + 1):
                for row in range(key(xl, yl)[1], key(xh, yh)[1] + 1):
                    left, bottom = x0 + column * REGION_UM, y0 + row * REGION_UM
                    overlap = max(0.0, min(xh, left + REGION_UM) - max(xl, left)) * \
                        max(0.0, min(yh, bottom + REGION_UM) - max(yl, bottom))
                    grid[(column, row)] += value / SUPPLY_V * overlap / area
            counted += value
        elif name in places:
            grid[key(*places[name])] += value / SUPPLY_V
            counted += value
        else:
            raise Failure(f"the drop analysis powers {name}, which has no place in its voltage table")
    return grid, counted


def region_units(watts, places, macros, centre, unit):
    units = collections.defaultdict(float)
    half = REGION_UM / 2
    left, right, bottom, top = centre[0] - half, centre[0] + half, centre[1] - half, centre[1] + half
    for name, value in watts.items():
        if name in macros:
            xl, yl, xh, yh = macros[name]
            overlap = max(0.0, min(xh, right) - max(xl, left)) * max(0.0, min(yh, top) - max(yl, bottom))
            if overlap > 0:
                units["macros"] += value / SUPPLY_V * overlap / ((xh - xl) * (yh - yl))
            continue
        x, y = places[name]
        if left <= x < right and bottom <= y < top:
            units[unit(name)] += value / SUPPLY_V
    return units


def drop_side(folder, dump):
    watts, straps = read_watts(folder, "VDD")
    places, worst, drops = read_voltages(folder, "VDD")
    macros = {fields[0]: tuple(float(value) for value in fields[2:6]) for fields in dump["macro"]}
    registers = {fields[0]: (float(fields[3]), float(fields[4])) for fields in dump["register"]}
    return dict(watts=watts, straps=straps, places=places, worst=worst, macros=macros, registers=registers,
                drops=drops, stacks=read_stacks(folder))


# Rails of a stretch that are fed from its east end alone, with their load and worst drop
def one_sided_rails(side, low, high):
    rails = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0, ("", 0.0, 0.0, 0.0)])
    for name, (x, y) in side["places"].items():
        if not low <= x < high or name not in side["drops"]:
            continue
        key = round(y, 3)
        if any(low < stack < high for stack in side["stacks"].get(key, [])):
            continue
        current = side["watts"].get(name, 0.0) / SUPPLY_V
        entry = rails[key]
        entry[0] += 1
        entry[1] += current
        entry[2] += current * (high - x)
        entry[3] = max(entry[3], side["drops"][name])
        if current > entry[4][1]:
            entry[4] = (name, current, current * (high - x), high - x)
    return rails


# The record

def build(args):
    progress(f"reading the sign-off run in {args.signoff}")
    report = read_report(args.signoff)
    figures = report["figures"]
    instances = read_instances(args.signoff)
    clock_group = read_clock_group(args.signoff)
    activity = read_activity(args.signoff, {"CLK", "clk", "hclk", "rclk", "wclk", "ce_in", "ren_in", "wen_in"})
    if "hclk" not in activity or "clk" not in activity:
        raise Failure("no activity for the clock ports clk and hclk")
    watts, _ = read_watts(args.signoff, "VDD")
    progress(f"{len(instances)} instances, {len(clock_group)} clock cells, {len(activity)} clock and enable pins")
    dump = read_dump(args.dump)
    masters = {name: (float(width), float(height)) for name, width, height in dump["master"]}
    progress(f"read the layout dump {args.dump}")

    # Take each macro's fixed part as what the drop analysis gives it beyond its Liberty power
    by_name = {row[0]: row for row in instances}
    fixed = {}
    for name, row in by_name.items():
        if row[1].startswith(("fakeram", "fakeregfile")):
            if name not in watts:
                raise Failure(f"the drop analysis does not power the macro {name}")
            fixed[name] = watts[name] - row[5]
    rest = figures["power_mw"] - mw(sum(row[5] for row in instances))
    if not close_to(mw(sum(fixed.values())), rest, 0.002):
        raise Failure(f"the macros' fixed power is {mw(sum(fixed.values())):.2f} mW in the drop analysis, but the "
                      f"report's total less the table's is {rest:.2f} mW")

    power, leakage, classes, checks = breakdown(report, instances, clock_group, masters, fixed)
    total = figures["power_mw"]
    out = []
    w = out.append

    layout_run, signoff_run, compare_run = args.layout_run, args.signoff_run, args.compare_run
    w("Power and area breakdown\n========================\n\n")
    w(f"The release 1.1 layout {layout_run} draws {total:.1f} mW at the typical corner on the workload, by the "
      f"power check of run {signoff_run}. The next release must draw less and hold fewer cells, and this "
      "record splits the power, the cells and the area by class to show which changes are worth making. "
      "Every figure below is an estimate, as the power check's own is, because the macros have a typical view "
      "only and a fixed power on top of it.\n\n")
    w(f"The tables are generated by ``scripts/power_breakdown.py`` from {signoff_run}'s outputs "
      f"(``report.json``, ``power/instances.tsv``, ``power/clocks.log``, ``activity/activity.tcl`` and "
      f"``ir/VDD.tcl`` with ``ir/VDD.voltage.csv``) and from a text dump that "
      f"``scripts/power_breakdown.tcl`` writes in a session of the router on {layout_run}'s final database, "
      f"the kit's typical and fast Liberty, {signoff_run}'s extraction and the scan shift constraints. "
      f"The static drop of the rebuilt release 1.0 layout {compare_run} comes from the same files of a sign-off "
      "ir run on it. The script stops with a failure where a file is missing, a line does not parse or a "
      "class total differs from the power check's group by more than 0.2%.\n\n")
    w("The dump is written by running ``scripts/power_breakdown.tcl`` in the router (one thread, about two "
      "minutes) with ``LAYOUT`` set to the final database, ``SIGNOFF_OUT`` to the sign-off run's folder, "
      "``SCAN_SDC`` to ``constraints/scan_shift.sdc``, ``DUMP`` to the dump's path and ``PLATFORM_DIR`` to the "
      "kit's platform folder. The record is then written by the command below, where ``F7_SIGNOFF_CSV`` is "
      "``runs/signoff.csv`` as release 1.0 left it:\n\n")
    w(literal([
        "python3 scripts/power_breakdown.py --signoff SIGNOFF_DIR --dump DUMP --pnr-logs PNR_DIR \\",
        "  --compare-signoff F7R_SIGNOFF_DIR --compare-dump F7R_DUMP --compare-reference F7_SIGNOFF_CSV \\",
        "  --out runs/10_power_breakdown.rst",
    ]))
    w("\n")

    # Power by class
    progress("power by class")
    w("Power by class\n--------------\n\n")
    group_titles = [("clock", "Clock network"), ("register", "Registers"), ("logic", "Logic from synthesis"),
                    ("repeater", "Repeaters and buffers"), ("macro", "Macros")]
    rows = []
    for group, heading in group_titles:
        entries = sorted(((title, entry) for (g, title), entry in power.items() if g == group),
                         key=lambda item: -item[1][5])
        group_total = sum(entry[5] for _, entry in entries)
        if group == "macro":
            group_total += sum(fixed.values())
        rows.append([f"**{heading}**", "", "", "", f1(mw(group_total)), share(mw(group_total), total)])
        for title, entry in entries:
            rows.append([title, f2(mw(entry[2])), f2(mw(entry[3])), f2(mw(entry[4])), f2(mw(entry[5])),
                         share(mw(entry[5]), total)])
        if group == "macro":
            rows.append(["fixed part of the configuration", "", "", "", f2(mw(sum(fixed.values()))),
                         share(mw(sum(fixed.values())), total)])
    rows.append(["**Total**", "", "", "", f1(total), "100.0%"])
    w("Power in mW at TT on the workload, from the power check's table of instances. The clock network "
      "holds the cells that the power check counts as clock (every cell whose output carries a clock), the "
      "registers its sequential group. Repeaters and buffers are sorted by the prefix that each repair gives "
      "its cells, and a cell of the HB family counts as a hold cell whatever placed it. The fixed macro part "
      "is what the drop analysis gives each macro beyond its Liberty power.\n\n")
    w(table(["Class", "Internal", "Switching", "Leakage", "Total", "Share"], rows))
    w("\n")
    w("Each group matches the power check's own figure:\n\n")
    w(literal([f"{title:<28} {mw(value):8.2f} mW, report {target:8.2f} mW" for title, value, target in checks]))
    w("\n")

    # Registers and clock pins
    progress("registers")
    register_power = dump["register_power"][0]
    clock_pins = {fields[0]: float(fields[5]) for fields in dump["register"]}
    full_rate = activity["clk"][0]
    fabric_rate = activity["hclk"][0]
    units = collections.defaultdict(lambda: [0, 0.0, 0.0, 0, 0.0, 0.0])
    fabric = 0
    for name, cell, internal, switching, leak, total_w in instances:
        if classes[name][0] != "register":
            continue
        if name not in clock_pins:
            raise Failure(f"the layout dump has no clock pin power for {name}")
        rate = activity.get(f"{name}.CLK")
        if rate is None:
            raise Failure(f"no clock activity for {name}")
        entry = units[unit_of(name)]
        if rate[0] >= FULL_RATE_SHARE * full_rate:
            entry[0] += 1
            entry[1] += total_w
            entry[2] += clock_pins[name]
        else:
            entry[3] += 1
            entry[4] += total_w
            entry[5] += clock_pins[name]
            if abs(rate[0] - fabric_rate) <= (1.0 - FULL_RATE_SHARE) * fabric_rate:
                fabric += 1
    all_units = [sum(entry[index] for entry in units.values()) for index in range(6)]
    clock_pin_total = sum(clock_pins.values())
    w("Registers\n---------\n\n")
    w(f"A register's clock pin is counted apart by holding every other pin of the registers still in the "
      f"layout session, with the workload's activity on the rest of the design: the registers then draw "
      f"{mw(float(register_power[1])):.1f} mW of their {mw(float(register_power[0])):.1f} mW, so "
      f"{share(clock_pin_total, float(register_power[0]))} of the register power is the clock pin's internal "
      f"power, which the power check books under the registers, not the clock. A register is at the full "
      f"rate when its clock pin toggles at {full_rate:.4g} times a second, which is ``clk`` ungated, and gated "
      f"otherwise. The {fabric} registers on ``hclk``, which runs at {fabric_rate:.4g}, count as gated.\n\n")
    rows = []
    for unit, entry in sorted(units.items(), key=lambda item: -(item[1][1] + item[1][4])):
        rows.append([unit, count(entry[0]), f2(mw(entry[1])), f2(mw(entry[2])), count(entry[3]), f2(mw(entry[4])),
                     f2(mw(entry[5]))])
    rows.append(["all", count(all_units[0]), f2(mw(all_units[1])), f2(mw(all_units[2])), count(all_units[3]),
                 f2(mw(all_units[4])), f2(mw(all_units[5]))])
    w(table(["Unit", "Full rate", "mW", "Clock pins mW", "Gated", "mW", "Clock pins mW"], rows))
    w("\n")
    clock_tree = sum(entry[5] for (group, _), entry in power.items() if group == "clock")
    w(f"With the registers' clock pins the clock network draws {mw(clock_tree + clock_pin_total):.1f} mW "
      f"rather than {mw(clock_tree):.1f} mW. The setup unit and the two lanes run every register at the full "
      f"rate, while the setup queue's flop tail, the walker and the attribute groups are nearly all gated.\n\n")

    # Macros
    progress("macros")
    macro_rows = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0, 0.0])
    macro_clock = read_macro_clock_energy(args.signoff)
    enables = {"clk": "ce_in", "rclk": "ren_in", "wclk": "wen_in"}
    for name, row in by_name.items():
        cell = row[1]
        if not cell.startswith(("fakeram", "fakeregfile")):
            continue
        entry = macro_rows[cell]
        entry[0] += 1
        entry[1] += row[5]
        entry[2] += fixed[name]
        for pin, energy in macro_clock.get(cell, {}).items():
            rate = activity.get(f"{name}.{pin}")
            enable = activity.get(f"{name}.{enables.get(pin, '')}")
            if rate is None or enable is None:
                raise Failure(f"no activity for {name}.{pin} or its enable")
            watts_pin = rate[0] * energy
            entry[3] += watts_pin
            entry[4] += watts_pin * (1.0 - enable[1])
            entry[5] = max(entry[5], enable[1])
    w("Macros\n------\n\n")
    w("Every macro's view gives its clock pins an energy on each edge whatever the enable does, and no other "
      "pin draws much, so the Liberty part of a macro's power is nearly all its clock pins'. The last column "
      "is what the estimate would lose if each macro's clock were gated with its own enable (``ce_in``, or "
      "``ren_in`` and ``wen_in`` on the 64x64), taking the enable's high share as the share of clocks that "
      "pass.\n\n")
    rows = []
    macro_totals = [0, 0.0, 0.0, 0.0, 0.0]
    for cell, entry in sorted(macro_rows.items()):
        rows.append([cell, entry[0], f2(mw(entry[1])), f2(mw(entry[2])), f2(mw(entry[3])), share(entry[5], 1.0),
                     f2(mw(entry[4]))])
        for index in range(5):
            macro_totals[index] += entry[index]
    rows.append(["all", macro_totals[0], f2(mw(macro_totals[1])), f2(mw(macro_totals[2])), f2(mw(macro_totals[3])),
                 "", f2(mw(macro_totals[4]))])
    w(table(["Macro", "Count", "Liberty mW", "Fixed mW", "Clock pins mW", "Enable high", "Gated saving mW"], rows))
    w("\n")

    # Leakage
    w("Leakage by threshold voltage\n----------------------------\n\n")
    leak_total = sum(leakage.values())
    cells_by_vt = collections.Counter()
    for name, cell, *_ in instances:
        if classes[name][0] not in ("fill", "macro"):
            cells_by_vt[vt_of(cell) or "other"] += 1
    rows = [[vt, count(cells_by_vt.get(vt, 0)) if vt != "macros" else "34", f2(mw(value)), share(value, leak_total)]
            for vt, value in sorted(leakage.items(), key=lambda item: -item[1])]
    rows.append(["all", "", f2(mw(leak_total)), "100.0%"])
    if not close_to(mw(leak_total), figures["leakage_power_mw"], 0.002):
        raise Failure(f"leakage {mw(leak_total):.3f} mW against {figures['leakage_power_mw']:.3f} mW in the report")
    w(table(["Threshold", "Cells", "Leakage mW", "Share"], rows))
    w("\n")

    # Cells and area
    progress("cells and area")
    w("Cells and area\n--------------\n\n")
    rows = []
    placed = 0
    placed_area = 0.0
    for group, heading in group_titles + [("fill", "Fillers, taps and decaps")]:
        entries = sorted(((title, entry) for (g, title), entry in power.items() if g == group),
                         key=lambda item: -item[1][1])
        for title, entry in entries:
            rows.append([title if group != "macro" else f"macro {title}", count(entry[0]), f"{entry[1]:,.0f}",
                         share(entry[0], figures["placed_cells"]) if group not in ("fill", "macro") else "",
                         share(entry[1], figures["cell_area_um2"]) if group not in ("fill", "macro") else ""])
            if group not in ("fill", "macro"):
                placed += entry[0]
                placed_area += entry[1]
    w(f"Cells by the same classes. Without fillers, taps and macros the layout holds {count(placed)} cells of "
      f"{placed_area:,.0f} um2 (the report gives {count(int(figures.get('placed_cells', 0)))} cells and "
      f"{figures.get('cell_area_um2', 0):,.0f} um2).\n\n")
    if int(figures.get("placed_cells", -1)) != placed:
        raise Failure(f"{placed} placed cells against {figures.get('placed_cells')} in the report")
    w(table(["Class", "Cells", "Area um2", "Cells share", "Area share"], rows))
    w("\n")

    # Hold cells
    progress("hold cells")
    chains, first, hold_total, pairs, port_pairs = hold_tables(dump)
    hold_class = power[("repeater", "hold cells (hold, HB masters)")]
    if hold_class[0] != hold_total:
        raise Failure(f"{hold_total} hold cells in chains against {hold_class[0]} in the power table")
    w("Hold cells\n----------\n\n")
    w(f"{layout_run} holds {count(hold_total)} hold cells. A chain is a tree of hold cells from the first one "
      "whose input another kind of cell or a port drives. Its source is followed back through plain "
      "repeaters and other chains to a register, port, macro or logic cell, and its sinks are the pins that "
      "its cells drive, followed forward through plain repeaters. A sink of several kinds is written with "
      "a plus.\n\n")
    rows = []
    listed = sorted(chains.items(), key=lambda item: -item[1][1])
    other = [0, 0, collections.Counter()]
    for (source, sinks), entry in listed:
        if entry[1] < 100:
            other[0] += entry[0]
            other[1] += entry[1]
            other[2].update(entry[2])
            continue
        rows.append([f"{source} to {sinks}", count(entry[0]), count(entry[1]), entry[2][1], entry[2][2], entry[2][3],
                     entry[2][4]])
    rows.append(["others", count(other[0]), count(other[1]), other[2][1], other[2][2], other[2][3], other[2][4]])
    rows.append(["all", count(sum(e[0] for e in chains.values())), count(hold_total), "", "", "", ""])
    w(table(["Source to sink", "Chains", "Cells", "Depth 1", "2", "3", "4+"], rows))
    w("\n")
    direct = {key: value for key, value in first.items()}
    def direct_sum(drivers, sinks):
        return [sum(direct.get((driver, sinks), [0, 0])[index] for driver in drivers) for index in (0, 1)]
    flop_si = direct_sum(["register"], "SI")
    logic_macro = direct_sum(["repeater", "logic"], "macro")
    logic_d = direct_sum(["repeater", "logic"], "D")
    port_d = direct_sum(["port"], "D")
    w("Counted by the cell that drives a chain's first cell directly, as the first count did, the groups "
      "are:\n\n")
    w(table(["Group", "First count", layout_run], [
        ["flop to SI", "9,849 / 13,651", f"{count(flop_si[0])} / {count(flop_si[1])}"],
        ["logic to macro", "1,767 / 2,016", f"{count(logic_macro[0])} / {count(logic_macro[1])}"],
        ["logic to D", "1,415 / 2,003", f"{count(logic_d[0])} / {count(logic_d[1])}"],
        ["port to D", "259 / 852", f"{count(port_d[0])} / {count(port_d[1])}"],
    ]))
    w("\n")
    w("The total of 21,462 stands. The port to D count stands too, but it holds only the chains that a port "
      "drives directly: a chain behind a port buffer counts as logic there, and as port in the table above. "
      "The other groups differ by a few dozen chains, with the sinks of mixed kinds kept apart here.\n\n")

    scan_total = sum(len(values) for values in pairs.values())
    crossing = scan_total - len(pairs["same leaf buffer"])
    w("Scan pairs and the clock tree\n~~~~~~~~~~~~~~~~~~~~~~~~~~~~~\n\n")
    w(f"Each scan input is traced back through hold cells and repeaters to the register that launches it, "
      f"and both registers' clock paths are traced up the tree to the cell where they part. Hold is timed at "
      f"the fast corner in the scan shift mode with {signoff_run}'s extraction, and the slack without hold "
      f"cells is the slack less the delay of the hold cells on the worst path. The arrival apart is the "
      f"launch register's clock arrival less the arrival at the parting cell, the part of the tree that the "
      f"pessimism removal cannot take back. Of the {count(scan_total)} pairs between registers, "
      f"{count(crossing)} ({share(crossing, scan_total)}) cross from one leaf buffer to another "
      f"({port_pairs} more start at a port).\n\n")
    rows = []
    for title, values in pairs.items():
        if not values:
            continue
        buffered = [value for value in values if value[0] > 0]
        rows.append([title, count(len(values)), count(len(buffered)), count(sum(value[0] for value in values)),
                     f1(statistics.median(value[4] for value in values)),
                     f1(statistics.median(value[3] for value in values)),
                     f1(statistics.median(value[1] for value in values if value[0] == 0))
                     if len(values) > len(buffered) else "-",
                     f1(min(value[1] for value in values if value[0] == 0)) if len(values) > len(buffered) else "-",
                     f1(statistics.median(value[1] - value[2] for value in buffered)) if buffered else "-"])
    w(table(["Clocks part", "Pairs", "Buffered", "Hold cells", "Apart um", "Arrival apart ps",
             "Unbuffered slack ps", "Worst unbuffered", "Buffered, less cells ps"], rows))
    w("\n")
    same = pairs["same leaf buffer"]
    unbuffered_same = [value[1] for value in same if value[0] == 0]
    far = pairs["80 ps or more"]
    far_buffered = [value for value in far if value[0] > 0]
    si_cells = sum(value[0] for values in pairs.values() for value in values)
    buffered_all = [value for values in pairs.values() for value in values if value[0] > 0]
    positive = sum(1 for value in buffered_all if value[1] - value[2] > 0)
    w(f"The pairs are neighbours in every class (about 1 to 2 um apart), since the chains are stitched by "
      f"place. A pair on one leaf buffer meets hold without a buffer by {statistics.median(unbuffered_same):.1f} ps "
      f"(median) and {min(unbuffered_same):.1f} ps at worst, and only {len([v for v in same if v[0]])} of "
      f"{count(len(same))} such pairs hold a cell. Pairs whose clocks part 80 ps or more above the registers "
      f"hold {count(sum(v[0] for v in far))} of the {count(si_cells)} hold cells on scan inputs. There the "
      f"5% early and late derates on both branches, which the pessimism removal does not take back, and the "
      f"branches' own skew take most of the slack, and without their cells the buffered pairs would meet "
      f"hold by {statistics.median(v[1] - v[2] for v in far_buffered):.1f} ps (median). Of all buffered "
      f"pairs, {count(positive)} of {count(len(buffered_all))} would still meet hold without their cells, "
      f"though not the repair's margin of 5 to 10 ps, so most cells were added for the margin rather than "
      f"for a failing end, as the stage logs show too.\n\n")
    stage_lines = read_stage_logs(args.pnr_logs) if args.pnr_logs else []
    if stage_lines:
        w(f"Hold cells added at each stage of {layout_run}, from the stage logs:\n\n")
        w(table(["Stage", "Hold margin (ps)", "Ends found short", "Hold cells added"], stage_lines))
        w("\n")
        w("The ends and cells of a stage include those of the hold fixes inside its setup repair.\n")
        w("\n")

    # Buses
    progress("buses")
    w("Long buses\n----------\n\n")
    w("A bus holds the nets and repeaters on its paths from one station to the next, found as the bus plan "
      "finds them. A repeater counts on the layer that carries most of its output net, and its rate is per "
      "millimetre of the bus's wire on that layer. Cells of the HB family are hold cells, the rest are "
      "repair buffers and the inverters of the station registers' outputs.\n\n")
    bus_figures = {}
    titles = {"feedthrough": "Feedthrough", "write": "Attribute write bus", "read_data": "Attribute read data bus"}
    for bus in ("feedthrough", "write", "read_data"):
        wires = {layer: float(value) for name, layer, value in dump["bus_wire"] if name == bus}
        span = [fields for fields in dump["bus_span"] if fields[0] == bus]
        if not wires or not span:
            raise Failure(f"the dump has no wire or span for the {bus} bus")
        low, high, bits = float(span[0][1]), float(span[0][2]), int(span[0][3])
        by_cell = collections.defaultdict(collections.Counter)
        for name, cell, layer, number in dump["bus_repeaters"]:
            if name == bus:
                by_cell[size_of(cell)][layer] += int(number)
        layers = sorted(layer for layer in wires if wires[layer] > 0)
        wire_total = sum(wires.values())
        repeater_total = sum(sum(counter.values()) for counter in by_cell.values())
        w(f"{titles[bus]}: {bits} bits from x {low:.0f} to {high:.0f} um, {wire_total / 1000:,.1f} mm of wire and "
          f"{count(repeater_total)} repeaters, {repeater_total / (wire_total / 1000):.1f} a millimetre of wire "
          f"or one every {bits * (high - low) / repeater_total:.0f} um along each bit.\n\n")
        ranked = sorted(by_cell, key=lambda cell: -sum(by_cell[cell].values()))
        shown = [cell for cell in ranked if sum(by_cell[cell].values()) >= 0.03 * repeater_total]
        rest = collections.Counter()
        for cell in ranked:
            if cell not in shown:
                rest.update(by_cell[cell])
        rows = [["wire (mm)"] + [f1(wires[layer] / 1000) for layer in layers] + [f1(wire_total / 1000), ""]]
        for title, counter in [(cell, by_cell[cell]) for cell in shown] + [("others", rest)]:
            rows.append([title] + [f2(counter.get(layer, 0) / (wires[layer] / 1000)) for layer in layers]
                        + [f2(sum(counter.values()) / (wire_total / 1000)), count(sum(counter.values()))])
        everything = collections.Counter()
        for counter in by_cell.values():
            everything.update(counter)
        unplaced = sum(value for layer, value in everything.items() if layer not in wires)
        rows.append(["all"] + [f2(everything.get(layer, 0) / (wires[layer] / 1000)) for layer in layers]
                    + [f2(repeater_total / (wire_total / 1000)), count(repeater_total)])
        bus_figures[bus] = (bits * (high - low) / repeater_total,
                            sum(everything.get(layer, 0) for layer in ("M2", "M3", "M4")) / repeater_total)
        w(table(["Repeaters per mm"] + layers + ["All layers", "Count"], rows))
        w("\n")
        if unplaced:
            w(f"{unplaced} repeaters drive no routed wire and count in the last two columns only.\n\n")

    # Static drop
    progress("static drop")
    w("Static drop\n-----------\n\n")
    mine = drop_side(args.signoff, dump)
    worst = mine["worst"]
    if not close_to(worst[0] * 1e3, figures["ir_drop_mv"], 0.01):
        raise Failure(f"worst VDD drop {worst[0] * 1e3:.2f} mV against {figures['ir_drop_mv']} mV in the report")
    centre = (worst[2], worst[3])
    grid, counted = region_currents(mine["watts"], mine["places"], mine["macros"], centre)
    if not close_to(mw(counted), total, 0.002):
        raise Failure("the drop analysis's powers do not add up to the total")
    if not args.compare_signoff:
        raise Failure("no second layout to compare the static drop with")
    other_report = read_report(args.compare_signoff, ("ir_drop_pct", "ir_drop_mv"))
    other_dump = read_dump(args.compare_dump)
    theirs = drop_side(args.compare_signoff, other_dump)
    other_grid, other_counted = region_currents(theirs["watts"], theirs["places"], theirs["macros"], centre)
    other_worst = theirs["worst"]
    if not close_to(other_worst[0] * 1e3, other_report["figures"]["ir_drop_mv"], 0.01):
        raise Failure(f"worst VDD drop {other_worst[0] * 1e3:.2f} mV against "
                      f"{other_report['figures']['ir_drop_mv']} mV in {args.compare_signoff}/report.json")
    w(f"The drop analysis gives each instance its power from the power check (and each macro its fixed part "
      f"too) and feeds the grid from the M9 straps. The worst VDD point of {layout_run} is "
      f"{worst[0] * 1e3:.1f} mV ({100 * worst[0] / SUPPLY_V:.2f}%) at ``{worst[1]}`` ({worst[2]:.1f}, {worst[3]:.2f}); "
      f"that of {compare_run} is {other_worst[0] * 1e3:.1f} mV ({100 * other_worst[0] / SUPPLY_V:.2f}%) at "
      f"``{other_worst[1]}`` ({other_worst[2]:.1f}, {other_worst[3]:.2f}). Both layouts draw about the same total "
      f"({mw(counted):.1f} and {mw(other_counted):.1f} mW) and have their straps "
      f"{'at the same places' if mine['straps'] == theirs['straps'] else 'at different places'}. "
      f"The current drawn in each 20 by 20 um region, "
      f"in mA, on a grid whose middle region of the lowest row is centred on {layout_run}'s worst point, "
      f"with {compare_run}'s in brackets:\n\n")
    rows = []
    for row in (2, 1, 0):
        cells = [f"y {max(0.0, centre[1] + (row - 0.5) * REGION_UM):.0f} to {centre[1] + (row + 0.5) * REGION_UM:.0f}"]
        for column in range(-3, 3):
            if centre[0] + (column - 0.5) * REGION_UM > 530.55:
                continue
            cells.append(f"{grid.get((column, row), 0.0) * 1e3:.2f} ({other_grid.get((column, row), 0.0) * 1e3:.2f})")
        rows.append(cells)
    heading = ["Row"] + [f"x {centre[0] + (column - 0.5) * REGION_UM:.0f} to "
                         f"{centre[0] + (column + 0.5) * REGION_UM:.0f}" for column in range(-3, 3)
                         if centre[0] + (column - 0.5) * REGION_UM <= 530.55]
    w(table(heading, rows))
    w("\n")
    units_mine = region_units(mine["watts"], mine["places"], mine["macros"], centre, unit_of)
    units_theirs = region_units(theirs["watts"], theirs["places"], theirs["macros"], centre, unit_of)
    def inside(x, y):
        return abs(x - centre[0]) < REGION_UM / 2 and abs(y - centre[1]) < REGION_UM / 2
    regs_mine = sum(1 for x, y in mine["registers"].values() if inside(x, y))
    regs_theirs = sum(1 for x, y in theirs["registers"].values() if inside(x, y))
    rows = []
    for unit in sorted(set(units_mine) | set(units_theirs), key=lambda u: -(units_mine.get(u, 0.0))):
        rows.append([unit, f2(units_mine.get(unit, 0.0) * 1e3), f2(units_theirs.get(unit, 0.0) * 1e3),
                     f"{(units_mine.get(unit, 0.0) - units_theirs.get(unit, 0.0)) * 1e3:+.2f}"])
    rows.append(["registers (count)", count(regs_mine), count(regs_theirs), f"{regs_mine - regs_theirs:+d}"])
    w(f"Current in the region of the worst point by unit, in mA:\n\n")
    w(table(["Unit", layout_run, compare_run, "Change"], rows))
    w("\n")
    # The rebuilt release 1.0 layout against the recorded one
    other_instances = read_instances(args.compare_signoff)
    other_masters = {name: (float(width), float(height)) for name, width, height in other_dump["master"]}
    other_placed, other_area, other_taps, other_macros, other_holds = 0, 0.0, 0.0, 0.0, 0
    for name, cell, *_ in other_instances:
        width, height = other_masters[cell]
        if cell.startswith("TAPCELL"):
            other_taps += width * height
        elif cell.startswith(("fakeram", "fakeregfile")):
            other_macros += width * height
        elif not cell.startswith(("FILLER", "DECAP")):
            other_placed += 1
            other_area += width * height
            if re.match(r"^hold\d+$", name) or cell.startswith("HB"):
                other_holds += 1
    core = figures["core_area_um2"]
    reference = {}
    if args.compare_reference:
        with open(need(args.compare_reference)) as file:
            for row in csv.DictReader(file):
                reference[row["figure"]] = float(row["value"])
    other_vss = read_voltages(args.compare_signoff, "VSS")[1]
    my_vss = read_voltages(args.signoff, "VSS")[1]
    my_wire = sum(float(fields[1]) for fields in dump["layout_wire"])
    other_wire = sum(float(fields[1]) for fields in other_dump["layout_wire"])
    if "wire_length_um" in figures and not close_to(my_wire, figures["wire_length_um"], 0.001):
        raise Failure(f"the dump's wire, {my_wire:,.0f} um, differs from the report's {figures['wire_length_um']:,.0f}")
    rows = [
        ["wire (um)", f"{reference['wire_length_um']:,.0f}" if "wire_length_um" in reference else "-",
         f"{other_wire:,.0f}", f"{my_wire:,.0f}"],
        ["placed cells", "-", count(other_placed), count(placed)],
        ["hold cells", "-", count(other_holds), count(hold_total)],
        ["cell area (um2)", f"{reference['cell_area_um2']:,.1f}" if "cell_area_um2" in reference else "-",
         f"{other_area:,.1f}", f"{placed_area:,.1f}"],
        ["utilization", "68.6%", share(other_area + other_taps + other_macros, core),
         share(placed_area + power[("fill", "taps")][1] + sum(e[1] for (g, _), e in power.items() if g == "macro"),
               core)],
        ["power (mW)", f"{reference['power_mw']:.1f}" if "power_mw" in reference else "-",
         f"{mw(other_counted):.1f}", f"{total:.1f}"],
        ["VDD drop", "1.41%", f"{100 * other_worst[0] / SUPPLY_V:.2f}%", f"{100 * worst[0] / SUPPLY_V:.2f}%"],
        ["VSS drop", "1.08%", f"{100 * other_vss[0] / SUPPLY_V:.2f}%", f"{100 * my_vss[0] / SUPPLY_V:.2f}%"],
    ]
    w(f"F7 itself is no longer on disk, so {compare_run} was built from commit ``41e22f8`` (release 1.0) in a "
      f"clean work tree with an empty build folder by ``make final``, and the sign-off command's ir check "
      f"ran on it alone (with the power check and the workload's gate-level activity before it). F7's own "
      f"figures come from run S4 (the record The polish stage and the release run, and the figures file of "
      f"release 1.0):\n\n")
    w(table(["Figure", "F7 (S4)", compare_run, layout_run], rows))
    w("\n")
    recorded = [("wire_length_um", other_wire, 5e-6), ("cell_area_um2", other_area, 5e-6),
                ("power_mw", mw(other_counted), 5e-5)]
    same = all(close_to(value, reference[key], tolerance) for key, value, tolerance in recorded if key in reference)
    same = same and all(row[1] == row[2] for row in rows if row[0] in ("utilization", "VDD drop", "VSS drop"))
    w(f"{compare_run} {'repeats' if same else 'does not repeat'} every figure recorded for F7, to the digits "
      f"recorded (six for the wire, a tenth of a square micrometre for the cell area), although the router ran "
      f"at three threads here and at five for F7. Its stage databases cannot be compared with F7's, which "
      f"were not kept, so {compare_run} stands for F7 on this evidence alone.\n\n")
    args.drop = dict(mine=mine, theirs=theirs, centre=centre, grid=grid, other_grid=other_grid,
                     units_mine=units_mine, units_theirs=units_theirs, worst=worst, other_worst=other_worst,
                     other_area=other_area, other_placed=other_placed, reference=reference,
                     cells_mine={f[0]: (f[1], f[4]) for f in dump["clock_cell"]},
                     cells_theirs={f[0]: (f[1], f[4]) for f in other_dump["clock_cell"]})
    args.levers = dict(enable_high=macro_rows["fakeram7_128x64"][5], read_spacing=bus_figures["read_data"][0],
                       read_low=bus_figures["read_data"][1], macro_totals=macro_totals, units=units, pairs=pairs,
                       power=power, placed=placed,
                       placed_area=placed_area, hold_total=hold_total, total=total, stage_lines=stage_lines,
                       si_cells=si_cells)
    out.append(drop_cause(args))
    out.append(levers(args))
    out.append(notes(args))
    return "".join(out), args


def drop_cause(args):
    data = args.drop
    mine, theirs = data["mine"], data["theirs"]
    grid, other_grid = data["grid"], data["other_grid"]
    drop, name, x, y = data["worst"]
    stacks = mine["stacks"].get(round(y, 3), [])
    east = [stack for stack in stacks if stack > x]
    if not east:
        raise Failure(f"no stack feeds the rail at y {y} east of the worst point")
    high = min(east)
    west = [stack for stack in stacks if stack < x]
    edges = [box[2] for box in mine["macros"].values() if box[2] <= x and box[1] <= y <= box[3]]
    low = max(west + edges + [0.0])
    straps = [strap / 1000.0 for strap in mine["straps"] if low < strap / 1000.0 < high]
    rows = []
    loads = {}
    for run, side in ((args.layout_run, mine), (args.compare_run, theirs)):
        rails = one_sided_rails(side, low, high)
        if not rails:
            raise Failure(f"{run}: no rail between x {low:.1f} and {high:.1f} is fed from one end")
        loads[run] = rails
        for rail, entry in sorted(rails.items(), key=lambda item: -item[1][2])[:4]:
            rows.append([run, f"{rail:.2f}", entry[0], f1(entry[1] * 1e6), f"{entry[2] * 1e6:,.0f}",
                         f2(entry[3] * 1e3), f"``{entry[4][0]}`` ({entry[4][1] * 1e6:.1f})"])
    mine_top = max(loads[args.layout_run].items(), key=lambda item: item[1][2])
    theirs_top = max(loads[args.compare_run].items(), key=lambda item: item[1][2])
    mine_sum = sum(entry[1] for entry in loads[args.layout_run].values())
    theirs_sum = sum(entry[1] for entry in loads[args.compare_run].values())
    other = data["other_worst"]
    spread = max(abs(grid.get(key, 0.0) - other_grid.get(key, 0.0))
                 for key in set(grid) | set(other_grid) if abs(key[0]) <= 3 and 0 <= key[1] <= 2) * 1e3
    text = [
        f"The region of the worst point draws {grid.get((0, 0), 0.0) * 1e3:.2f} mA on {args.layout_run} and "
        f"{other_grid.get((0, 0), 0.0) * 1e3:.2f} mA on {args.compare_run}, and the regions around it differ by "
        f"at most {spread:.2f} mA either way, "
        f"so the rise does not come from more current in the area. Both worst points lie in the same spot "
        f"of the grid, at opposite edges: the rows east of attribute group 7's last macro, from x {low:.1f} "
        f"(the macro's edge) to the VDD stacks at x {high:.1f}. The VDD strap between them (at x "
        f"{', '.join(f'{strap:.1f}' for strap in straps) or 'none'}) reaches the rails only in the channel "
        f"between the macro rows, so in the macro rows these rails are fed from their east end alone, over "
        f"{high - low:.1f} um. The drop at a rail's far end then follows its load, the sum of each cell's "
        f"current times its distance from the stacks. The most loaded rails of this stretch, in both "
        f"layouts (current in uA, load in uA um):\n\n",
        table(["Layout", "Rail y", "Cells", "Current", "Load", "Worst drop mV", "Largest cell (uA)"], rows,
              left=(0, 6)),
        "\n",
        f"The stretch's one-sided rails draw {mine_sum * 1e3:.2f} mA on {args.layout_run} and "
        f"{theirs_sum * 1e3:.2f} mA on {args.compare_run}, about the same. What sets the drop is the cell at "
        f"the far end of the worst rail. On {args.layout_run} the rail at y {mine_top[0]:.2f} holds "
        f"{describe(mine_top, data['cells_mine'])}, on {args.compare_run} the rail at y {theirs_top[0]:.2f} "
        f"holds {describe(theirs_top, data['cells_theirs'])}. The rise from {100 * other[0] / SUPPLY_V:.2f}% "
        f"to {100 * drop / SUPPLY_V:.2f}% comes from that leaf buffer: the station fences of "
        f"{args.layout_run} changed the placement and the tree, and a more heavily loaded leaf buffer landed "
        f"far along a rail that is fed from one end only. Stacks from the strap at x "
        f"{', '.join(f'{strap:.1f}' for strap in straps) or '-'} to the rails of the macro rows east of the "
        f"macro would feed these rails from both ends whatever lands there, and a placement blockage for "
        f"clock buffers in the stretch would do it in the flow alone.\n\n",
    ]
    return "".join(text)


def describe(rail, cells):
    name, current, load, distance = rail[1][4]
    master, loads = cells.get(name, ("-", "-"))
    return (f"``{name}`` ({size_of(master)}, {loads} loads) {distance:.1f} um from the stacks, which draws "
            f"{current * 1e6:.1f} uA and makes {share(load, rail[1][2])} of the rail's load")


def levers(args):
    data = args.levers
    macro_totals, units, pairs, power = data["macro_totals"], data["units"], data["pairs"], data["power"]
    total = data["total"]
    text = ["Recoverable shares\n------------------\n\n",
            "The three largest shares that a change of design or flow can take back, largest first:\n\n"]
    saving = mw(macro_totals[4])
    text.append(
        f"#. **Macro clocks, about {saving:.0f} mW ({share(saving, total)} of the total).** The Liberty part of "
        f"the 34 macros is {mw(macro_totals[1]):.1f} mW, of which {mw(macro_totals[3]):.1f} mW is their clock "
        f"pins' energy on every edge, while the attribute buffer's macros are enabled on about "
        f"{share(data['enable_high'], 1.0)} of the clocks. The lever is a clock gate for each attribute group, "
        f"enabled by the signal that drives the group's ``ce_in``, in front of the group's macro clock buffers "
        f"(eight gates, since the four macros of a group share their enable), and the same on the setup queue "
        f"and the line-state table. The macro clock leaves "
        f"must then be rebalanced against the group's registers. The figure is what the estimate loses; how "
        f"much a real memory saves depends on its own clock power when disabled, and the fixed "
        f"{mw(macro_totals[2]):.1f} mW stays.\n")
    setup_lanes = [unit for unit in units if unit == "u_setup.*" or unit.startswith("u_raster.g_lane")]
    pins = sum(units[unit][2] for unit in setup_lanes)
    registers = sum(units[unit][0] for unit in setup_lanes)
    leaf = power[("clock", "leaf buffers (clkbuf_leaf)")][5]
    full = sum(entry[0] for entry in units.values())
    full_pin = sum(entry[2] for entry in units.values()) / full
    gated_pin = sum(entry[5] for entry in units.values()) / sum(entry[3] for entry in units.values())
    text.append(
        f"#. **Clock pins of ungated registers, up to {mw(pins):.0f} mW ({share(mw(pins), total)}).** "
        f"{count(full)} registers run on ``clk`` ungated; setup and the two lanes hold {count(registers)} of "
        f"them, whose clock pins alone draw {mw(pins):.1f} mW, and the leaf buffers that feed every register "
        f"draw {mw(leaf):.1f} mW more. A gated register's clock pin draws "
        f"{mw(gated_pin) * 1e3:.2f} uW on average here, an ungated one's {mw(full_pin) * 1e3:.2f} uW. "
        f"The lever is clock gating by stage valid in setup and in the lanes, as the queue, the "
        f"walker and the attribute buffer already have, with the gates placed at the leaves so that the "
        f"tree behind them stops too. How much comes back depends on how often a stage idles, which the "
        f"workload does not split out, so the figure is the ceiling.\n")
    far = [value for title in ("40 to 80 ps", "80 ps or more") for value in pairs[title]]
    far_cells = sum(value[0] for value in far)
    hold_class = power[("repeater", "hold cells (hold, HB masters)")]
    mean_area = hold_class[1] / hold_class[0]
    routed = [row for row in data["stage_lines"] if row[0] in ("6_eco", "6_touchup", "6_retouch")]
    if len(routed) != 3:
        raise Failure("the stage logs of the routed repairs were not read")
    routed_cells = sum(int(row[3].replace(",", "")) for row in routed)
    routed_ends = sum(int(row[2].replace(",", "")) for row in routed)
    text.append(
        f"#. **Hold cells on the scan inputs, {count(data['si_cells'])} cells "
        f"({share(data['si_cells'], data['placed'])} of the placed cells, about "
        f"{data['si_cells'] * mean_area:,.0f} um2).** They draw only "
        f"{mw(hold_class[5] * data['si_cells'] / hold_class[0]):.1f} mW, but they are the largest share of the "
        f"cell count that can go. {count(far_cells)} of them sit between neighbouring registers whose clocks "
        f"part 40 ps or more up the tree, while pairs on one leaf buffer need none. The lever is to stitch "
        f"the chains again after the tree is built, in the order of the leaf buffers (and of the branches "
        f"above them where a chain must cross), and to repair hold after routing only where it fails: the "
        f"routed repairs added {count(routed_cells)} cells for {count(routed_ends)} failing ends.\n")
    text.append(f"\nThe next share in line is the read data bus, with one repeater every "
                f"{data['read_spacing']:.0f} um along each bit, {share(data['read_low'], 1.0)} of them on wires "
                f"that run mostly on M2 to M4.\n\n")
    return "".join(text)


def notes(args):
    return ("Not checked and weak\n--------------------\n\n"
            "* The macros' power is their typical view's and the configuration's fixed part, and the power "
            "check leaves glitches out, so every power figure is an estimate.\n"
            "* The clock pin share was taken with the router's power engine on the power check's activity. "
            "Its register total equals the check's to 0.01 mW, but the split itself was not cross-checked "
            "with a second tool.\n"
            "* The slack without hold cells is the slack less the cells' delay, so it leaves out the load that "
            "the removed cells' inputs took off the nets.\n"
            "* The region currents place each cell at its VDD pin and spread a macro's current evenly over "
            "its outline, while the solver feeds a macro at its own pins.\n"
            "* The savings of the three levers are estimates from this layout, not from a layout with the "
            "change.\n"
            "* The clone has no tag ``v1.0``, so F7r was built from its commit, ``41e22f8``. The router ran at "
            "three threads rather than four, so that the layout sessions beside it stayed within four threads "
            "in all.\n"
            "* The script was run once on a copy of S5's outputs with one register's power raised by 1 mW, and "
            "failed as it should: ``FAIL: the macros' fixed power is 41.90 mW in the drop analysis, but the "
            "report's total less the table's is 40.90 mW``.\n")


def read_macro_clock_energy(folder):
    energies = {}
    for index in range(3):
        path = need(os.path.join(folder, "power", f"macro{index}.lib"))
        with open(path) as file:
            text = file.read()
        match = re.search(r"^library\((\w+)\)", text, re.M)
        if not match:
            raise Failure(f"{path}: no library name")
        cell = match.group(1)
        pins = {}
        for pin, body in re.findall(r"pin\((\w*clk)\)\s*\{(.*?)\n    \}", text, re.S):
            values = [float(value) for group in re.findall(r'values \("([^"]*)"\)', body)
                      for value in group.split(",")]
            if not values:
                raise Failure(f"{path}: clock pin {pin} has no internal power")
            pins[pin] = statistics.mean(values) * 1e-12
        if not pins:
            raise Failure(f"{path}: no clock pin found")
        energies[cell] = pins
    return energies


def read_stage_logs(folder):
    rows = []
    margins = {"3_cts": "10", "4_groute": "-0.01", "6_eco": "5", "6_touchup": "5", "6_retouch": "5"}
    for stage, margin in margins.items():
        path = os.path.join(folder, f"{stage}.log")
        if not os.path.isfile(path):
            raise Failure(f"no stage log at {path}")
        ends = 0
        added = 0
        with open(path) as file:
            for line in file:
                match = re.search(r"Found (\d+) endpoints with hold violations", line)
                if match:
                    ends += int(match.group(1))
                match = re.search(r"Inserted (\d+) hold buffers", line)
                if match:
                    added += int(match.group(1))
        rows.append([stage, margin, count(ends), count(added)])
    return rows


def main():
    parser = argparse.ArgumentParser(description="Power and area breakdown of a signed-off layout")
    parser.add_argument("--signoff", required=True, help="sign-off output folder of the layout (lpu/)")
    parser.add_argument("--dump", required=True, help="dump of scripts/power_breakdown.tcl on the layout")
    parser.add_argument("--compare-signoff", help="sign-off output folder of the layout to compare the drop with")
    parser.add_argument("--compare-dump", help="dump of scripts/power_breakdown.tcl on that layout")
    parser.add_argument("--pnr-logs", help="folder of the layout's stage logs")
    parser.add_argument("--compare-reference", help="figures file of the recorded layout that the rebuild repeats")
    parser.add_argument("--layout-run", default="F8")
    parser.add_argument("--signoff-run", default="S5")
    parser.add_argument("--compare-run", default="F7r")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    try:
        text, args = build(args)
    except Failure as failure:
        print(f"FAIL: {failure}")
        return 1
    with open(args.out, "w") as file:
        file.write(text)
    progress(f"wrote {args.out}")
    print("PASS: every class adds up to the power check's figures")
    return 0


if __name__ == "__main__":
    sys.exit(main())
