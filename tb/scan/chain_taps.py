#!/usr/bin/env python3
import argparse
import pathlib
import re
import sys

CHAINS = 16


def read_report(path):
    chains = {}
    outputs = {}
    current = None
    for number, line in enumerate(path.read_text().splitlines(), 1):
        header = re.match(r"^chain (\d+) group (\d+) length (\d+)$", line)
        if header:
            index, group, length = map(int, header.groups())
            current = {"group": group, "length": length, "registers": [], "polarity": []}
            chains[index] = current
            continue
        entry = re.match(r"^  ([+-]) (\S+)$", line)
        if entry:
            if current is None:
                sys.exit(f"{path}:{number}: register before the first chain")
            current["polarity"].append(entry.group(1))
            current["registers"].append(entry.group(2))
            continue
        summary = re.match(r"^\s+(\d+)\s+\d+\s+\d+\s+scan_in\[\d+\]\s+\S+\s+(true|inverted)$", line)
        if summary:
            outputs[int(summary.group(1))] = summary.group(2) == "inverted"
            continue
        if line.startswith("# FAIL"):
            sys.exit(f"{path}:{number}: the report records a failed rule: {line[7:]}")
        if re.match(r"^\s+\d[\d\s]*$", line):
            continue
        if line and not line.startswith("#"):
            sys.exit(f"{path}:{number}: unexpected line: {line}")
    if sorted(chains) != list(range(CHAINS)):
        sys.exit(f"{path}: chains {sorted(chains)}, expected 0 to {CHAINS - 1}")
    if sorted(outputs) != list(range(CHAINS)):
        sys.exit(f"{path}: summary lists chains {sorted(outputs)}, expected 0 to {CHAINS - 1}")
    for index, chain in chains.items():
        chain["inverted"] = outputs[index]
        if len(chain["registers"]) != chain["length"] or chain["length"] == 0:
            sys.exit(f"{path}: chain {index} lists {len(chain['registers'])} of {chain['length']} registers")
    return chains


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report", type=pathlib.Path)
    parser.add_argument("output", type=pathlib.Path)
    parser.add_argument("--data", action="store_true", help="also tap each register's D pin, as chain_data")
    args = parser.parse_args()

    chains = read_report(args.report)
    widest = max(chain["length"] for chain in chains.values())
    lines = [
        f"localparam int MAX_LENGTH = {widest};",
        "localparam int CHAIN_LENGTH [CHAINS] = '{"
        + ", ".join(str(chains[index]["length"]) for index in range(CHAINS)) + "};",
        "localparam int CHAIN_GROUP [CHAINS] = '{"
        + ", ".join(str(chains[index]["group"]) for index in range(CHAINS)) + "};",
        "localparam bit CHAIN_INVERTED [CHAINS] = '{"
        + ", ".join(str(int(chains[index]["inverted"])) for index in range(CHAINS)) + "};",
        "",
    ]

    # Bit p of each vector is register p of the chain, counted from scan_in.
    lines.append("localparam logic [MAX_LENGTH-1:0] CHAIN_POLARITY [CHAINS] = '{")
    polarity_rows = []
    for index in range(CHAINS):
        bits = "".join("1" if sign == "-" else "0" for sign in reversed(chains[index]["polarity"]))
        polarity_rows.append(f"  {widest}'b{bits}")
    lines.append(",\n".join(polarity_rows))
    lines.append("};")
    lines.append("")
    vectors = [("chain_state", "QN")] + ([("chain_data", "D")] if args.data else [])
    for vector, pin in vectors:
        lines.append(f"logic [MAX_LENGTH-1:0] {vector} [CHAINS];")
        for index in range(CHAINS):
            chain = chains[index]
            taps = [f"dut.\\{name} .{pin}" for name in reversed(chain["registers"])]
            padding = widest - chain["length"]
            if padding:
                taps.insert(0, f"{padding}'b0")
            lines.append(f"assign {vector}[{index}] = {{")
            lines.append(",\n".join(f"  {tap}" for tap in taps))
            lines.append("};")
    args.output.write_text("\n".join(lines) + "\n")
    total = sum(chain["length"] for chain in chains.values())
    print(f"{args.output}: {CHAINS} chains, {total} registers, longest {widest}")


if __name__ == "__main__":
    main()
