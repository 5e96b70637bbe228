#!/usr/bin/env python3
"""Broken scan netlists for the scan shift self-test."""

import argparse
import json
import re
import sys


def fail(message):
    print(f"scan mutate: FAIL: {message}")
    sys.exit(1)


def instance_span(text, name):
    """Start and end of an instance statement, found by its plain or escaped name."""
    for written in (re.escape("\\" + name) + r"\s", re.escape(name) + r"\s"):
        match = re.search(r"^\s*\w+\s+" + written + r"\s*\(", text, flags=re.M)
        if match:
            return match.start(), text.index(";", match.end()) + 1
    fail(f"instance {name} not found")


def scan_input(text, name):
    start, end = instance_span(text, name)
    match = re.search(r"\.SI\(([^()]*)\)", text[start:end])
    if not match:
        fail(f"{name} has no scan input")
    return start + match.start(1), start + match.end(1), match.group(1)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("chains", help="chain table written by the tracer (JSON)")
    parser.add_argument("output")
    parser.add_argument("--chain", type=int, default=3)
    mode = parser.add_mutually_exclusive_group(required=True)
    mode.add_argument("--cut", action="store_true", help="leave one scan input open")
    mode.add_argument("--swap", action="store_true", help="swap the scan inputs of two flops")
    arguments = parser.parse_args()

    with open(arguments.netlist) as handle:
        text = handle.read()
    with open(arguments.chains) as handle:
        chains = {item["chain"]: item for item in json.load(handle)}
    if arguments.chain not in chains or chains[arguments.chain]["length"] < 4:
        fail(f"chain {arguments.chain} is missing or too short to break")
    members = chains[arguments.chain]["members"]

    # Open the scan input in the middle of the chain
    if arguments.cut:
        victim = members[len(members) // 2]
        start, end, net = scan_input(text, victim)
        text = text[:start] + text[end:]
        print(f"scan mutate: chain {arguments.chain} cut at {victim} (scan input was {net.strip()})")

    # Swap the scan inputs of the flops a third and two thirds down the chain
    if arguments.swap:
        first = members[len(members) // 3]
        second = members[2 * len(members) // 3]
        first_start, first_end, first_net = scan_input(text, first)
        second_start, second_end, second_net = scan_input(text, second)
        if first_start > second_start:
            first_start, first_end, first_net, second_start, second_end, second_net = \
                second_start, second_end, second_net, first_start, first_end, first_net
        text = text[:first_start] + second_net + text[first_end:second_start] + first_net + text[second_end:]
        print(f"scan mutate: chain {arguments.chain} scan inputs of {first} and {second} swapped")

    with open(arguments.output, "w") as handle:
        handle.write(text)


if __name__ == "__main__":
    main()
