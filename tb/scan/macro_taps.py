#!/usr/bin/env python3
import argparse
import pathlib
import re
import sys

BANK = "fakeram7_64x256"
LINK = "fakeregfile_64x64"

# Pins of each macro's LEF, as the models in tb/models name them
BANK_PINS = {"bank_clock": "clk", "bank_select": "ce_in", "bank_write": "we_in"}
LINK_PINS = {"link_read_clock": "rclk", "link_read": "ren_in", "link_write_clock": "wclk", "link_write": "wen_in"}


def instances(text, cell):
    found = re.findall(r"^\s*" + cell + r"\s+(\\\S+|[A-Za-z_]\w*)\s*\(", text, re.MULTILINE)
    return sorted(name.lstrip("\\") for name in found)


def tap(name, pin):
    return f"dut.\\{name} .{pin}"


def vector(lines, signal, names, pin):
    lines.append(f"logic [{len(names) - 1}:0] {signal};")
    lines.append(f"assign {signal} = {{" + ", ".join(tap(name, pin) for name in reversed(names)) + "};")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", type=pathlib.Path)
    parser.add_argument("output", type=pathlib.Path)
    args = parser.parse_args()

    text = args.netlist.read_text()
    banks = instances(text, BANK)
    links = instances(text, LINK)
    if not 7 <= len(banks) <= 9:
        sys.exit(f"{args.netlist}: {len(banks)} instances of {BANK}, expected 7 to 9")
    if len(links) != (len(banks) + 1) // 2:
        sys.exit(f"{args.netlist}: {len(links)} instances of {LINK} for {len(banks)} banks")

    lines = [
        f"localparam int BANKS = {len(banks)};",
        f"localparam int LINK_MEMORIES = {len(links)};",
        "localparam string BANK_NAMES [BANKS] = '{" + ", ".join(f'"{name}"' for name in banks) + "};",
        "localparam string LINK_NAMES [LINK_MEMORIES] = '{" + ", ".join(f'"{name}"' for name in links) + "};",
        "",
    ]
    for signal, pin in BANK_PINS.items():
        vector(lines, signal, banks, pin)
    for signal, pin in LINK_PINS.items():
        vector(lines, signal, links, pin)
    args.output.write_text("\n".join(lines) + "\n")
    print(f"{args.output}: {len(banks)} banks, {len(links)} link memories")


if __name__ == "__main__":
    main()
