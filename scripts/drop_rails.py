#!/usr/bin/env python3
"""Rails behind the worst static drop of a signed-off layout.

Reads a sign-off run's drop analysis (ir/VDD.tcl, ir/VDD.voltage.csv, ir/VDD.current.csv, ir/VSS.voltage.csv) and
the dump that scripts/power_breakdown.tcl writes on the same layout. It prints the worst point of each rail, the
current in the 20 by 20 um region around the VDD worst point, and the most loaded VDD rails of the stretch around
that point that are fed from one end only, as the record Power and area breakdown reads them. It stops with a
failure on a missing file, an unparsed line or a worst drop that differs from the run's report.
"""

import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import power_breakdown as pb  # noqa: E402


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--signoff", required=True, help="sign-off output folder of the layout (lpu/)")
    parser.add_argument("--dump", required=True, help="dump of scripts/power_breakdown.tcl on the layout")
    parser.add_argument("--run", required=True, help="name of the layout's run, for the printed lines")
    args = parser.parse_args()

    figures = pb.read_report(args.signoff, ("ir_drop_pct", "ir_drop_mv", "power_mw"))["figures"]
    dump = pb.read_dump(args.dump)
    side = pb.drop_side(args.signoff, dump)
    drop, name, x, y = side["worst"]
    if not pb.close_to(drop * 1e3, figures["ir_drop_mv"], 0.01):
        raise pb.Failure(f"worst VDD drop {drop * 1e3:.2f} mV against {figures['ir_drop_mv']} mV in the report")
    print(f"drop_rails: {args.run}: VDD worst {drop * 1e3:.2f} mV ({100 * drop / pb.SUPPLY_V:.2f}%) at {name} "
          f"({x:.1f}, {y:.2f})")
    _, vss_worst, _ = pb.read_voltages(args.signoff, "VSS")
    print(f"drop_rails: {args.run}: VSS worst {vss_worst[0] * 1e3:.2f} mV "
          f"({100 * vss_worst[0] / pb.SUPPLY_V:.2f}%) at {vss_worst[1]} ({vss_worst[2]:.1f}, {vss_worst[3]:.2f})")

    grid, counted = pb.region_currents(side["watts"], side["places"], side["macros"], (x, y))
    print(f"drop_rails: {args.run}: {pb.mw(counted):.1f} mW in the drop analysis, "
          f"{grid.get((0, 0), 0.0) * 1e3:.2f} mA in the 20 um region around the VDD worst point")

    stacks = side["stacks"].get(round(y, 3), [])
    east = [stack for stack in stacks if stack > x]
    if not east:
        raise pb.Failure(f"no stack feeds the rail at y {y} east of the worst point")
    high = min(east)
    west = [stack for stack in stacks if stack < x]
    edges = [box[2] for box in side["macros"].values() if box[2] <= x and box[1] <= y <= box[3]]
    low = max(west + edges + [0.0])
    rails = pb.one_sided_rails(side, low, high)
    if not rails:
        raise pb.Failure(f"no rail between x {low:.1f} and {high:.1f} is fed from one end")
    total = sum(entry[1] for entry in rails.values())
    print(f"drop_rails: {args.run}: stretch x {low:.1f} to {high:.1f}, {len(rails)} rails fed from one end, "
          f"{total * 1e3:.2f} mA")
    for rail, entry in sorted(rails.items(), key=lambda item: -item[1][2])[:4]:
        cell, current, load, distance = entry[4]
        print(f"drop_rails: {args.run}: rail y {rail:.2f}: {entry[0]} cells, {entry[1] * 1e6:.1f} uA, "
              f"load {entry[2] * 1e6:,.0f} uA um, worst {entry[3] * 1e3:.2f} mV; largest {cell} "
              f"{current * 1e6:.1f} uA at {distance:.1f} um, {100 * load / entry[2]:.1f}% of the load")


if __name__ == "__main__":
    try:
        main()
    except pb.Failure as failure:
        print(f"FAIL: {failure}")
        sys.exit(1)
