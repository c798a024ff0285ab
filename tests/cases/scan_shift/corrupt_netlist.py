#!/usr/bin/env python3
import argparse
import pathlib
import re
import sys

# Registers are picked by chain and position in the chain report, so the same
# faults land in any netlist of the same stitching.
SWAPPED = ((1, 500), (6, 900))
MOVED = (5, 700)
CLOCK_DONOR = (0, 0)


def report_chains(path):
    chains = {}
    current = None
    for line in path.read_text().splitlines():
        header = re.match(r"^chain (\d+) group \d+ length \d+$", line)
        if header:
            current = chains.setdefault(int(header.group(1)), [])
        elif current is not None and re.match(r"^  [+-] \S+$", line):
            current.append(line.split()[1])
    return chains


def instance_span(text, name):
    match = re.search(r"\s\\" + re.escape(name) + r"\s+\(", text)
    if not match:
        sys.exit(f"instance {name} is not in the netlist")
    end = text.index(");", match.end())
    return match.start(), end + 2


def pin_net(text, name, pin):
    start, end = instance_span(text, name)
    found = re.search(r"\." + pin + r"\(([^()]*)\)", text[start:end])
    if not found:
        sys.exit(f"{name} has no {pin} connection")
    return found.group(1)


def set_pin(text, name, pin, net):
    start, end = instance_span(text, name)
    block, count = re.subn(r"\." + pin + r"\([^()]*\)", f".{pin}({net})", text[start:end])
    if count != 1:
        sys.exit(f"{name} has {count} {pin} connections")
    return text[:start] + block + text[end:]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("fault", choices=["swap_scan_in", "wrong_group"])
    parser.add_argument("report", type=pathlib.Path)
    parser.add_argument("netlist", type=pathlib.Path)
    parser.add_argument("output", type=pathlib.Path)
    args = parser.parse_args()

    chains = report_chains(args.report)
    text = args.netlist.read_text()

    def register(chain, position):
        return chains[chain][position]

    if args.fault == "swap_scan_in":
        first, second = (register(*place) for place in SWAPPED)
        first_net = pin_net(text, first, "SI")
        second_net = pin_net(text, second, "SI")
        text = set_pin(text, first, "SI", second_net)
        text = set_pin(text, second, "SI", first_net)
        print(f"scan inputs of {first} and {second} swapped")
    else:
        moved = register(*MOVED)
        donor = register(*CLOCK_DONOR)
        text = set_pin(text, moved, "CLK", pin_net(text, donor, "CLK"))
        print(f"{moved} moved to the clock of {donor}")
    args.output.write_text(text)


if __name__ == "__main__":
    main()
