#!/usr/bin/env python3
import argparse
import pathlib
import re
import sys

FAMILIES = ["AO", "INVBUF", "OA", "SEQ", "SIMPLE"]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("model_dir", type=pathlib.Path)
    parser.add_argument("output", type=pathlib.Path)
    parser.add_argument("netlist", type=pathlib.Path)
    parser.add_argument("--clock-to-q", default="0.02", help="register output delay in ns")
    args = parser.parse_args()

    suffixes = sorted(set(re.findall(r"_ASAP7_75t_([A-Z]+)\b", args.netlist.read_text())))
    if not suffixes:
        sys.exit(f"{args.netlist} has no ASAP7 cells")

    sources = []
    for family in FAMILIES:
        found = sorted(args.model_dir.glob(f"asap7sc7p5t_{family}_RVT_TT_*.v"))
        if len(found) != 1:
            sys.exit(f"expected one {family} model in {args.model_dir}, found {len(found)}")
        sources.append(found[0])
    physical = args.model_dir / "empty.v"
    if not physical.is_file():
        sys.exit(f"{physical} is missing")
    sources.append(physical)

    # The models have no delays, and the clock reaches the registers through
    # gates, each a delta later. A small delay at every register and latch
    # output keeps a register from taking data that changed on the same edge.
    output_buffer = re.compile(r"^(\s*)buf \((QN?), (int_fwire_IQN?)\);", re.MULTILINE)
    text = []
    delayed = 0
    for suffix in suffixes:
        for source in sources:
            body = re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{suffix}", source.read_text())
            body, count = output_buffer.subn(rf"\1buf #({args.clock_to_q}) (\2, \3);", body)
            delayed += count
            text.append(body)
    if delayed == 0:
        sys.exit("no register output found to delay")
    args.output.write_text("\n".join(text))
    print(f"{args.output}: {len(sources)} model files for {' '.join(suffixes)}, {delayed} outputs delayed")


if __name__ == "__main__":
    main()
