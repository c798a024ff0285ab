#!/usr/bin/env python3
import argparse
import pathlib
import re
import sys

from macro_taps import instances, vector

GATE_CELL = r"ICGx\w+_ASAP7_75t_[A-Z]+"
GATE_NAME = re.compile(r"^g_egress\[(\d+)\]\.u_egress\.u_tx_gate\.u_icg$")
GATE_PINS = {"tx_gate_enable": "ENA", "tx_gate_test_enable": "SE", "tx_gate_output": "GCLK"}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", type=pathlib.Path)
    parser.add_argument("output", type=pathlib.Path)
    args = parser.parse_args()

    text = args.netlist.read_text()
    ports = sorted(int(port) for port in re.findall(r"^\s*input\s+p(\d+)_tx_ready;", text, re.MULTILINE))
    gates = [name for name in instances(text, GATE_CELL) if GATE_NAME.match(name)]
    gates.sort(key=lambda name: int(GATE_NAME.match(name).group(1)))
    egresses = [int(GATE_NAME.match(name).group(1)) for name in gates]
    if not ports:
        sys.exit(f"{args.netlist}: no pN_tx_ready input")
    if egresses != ports:
        sys.exit(f"{args.netlist}: tx gates of egresses {egresses}, expected one for each of ports {ports}")

    lines = [
        f"localparam int TX_GATES = {len(gates)};",
        "localparam string TX_GATE_NAMES [TX_GATES] = '{" + ", ".join(f'"{name}"' for name in gates) + "};",
        "",
    ]
    for signal, pin in GATE_PINS.items():
        vector(lines, signal, gates, pin)
    args.output.write_text("\n".join(lines) + "\n")
    print(f"{args.output}: {len(gates)} tx gates")


if __name__ == "__main__":
    main()
