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
# A pass-through register is clocked at every capture edge and takes its D from a pin, so a scan
# enable stuck high shows in any stitching. A register behind a unit clock gate may see no edge.
STUCK_SHIFT = "u_passthru_east.stage_entry[107]$_DFF_P_"

SELECTED_BANK = "g_pair[1].u_bank_pair.g_bank[0].u_bank.u_ram"
CLOSED_GATE = "u_clock_ctrl.u_gate_g3.u_icg"
# Egress 5 keeps its tx data registers in another chain than the registers that its tx_load
# reads. Where the tx data sits ahead of those in one chain (egress 2), the unknown gated clock
# before the load keeps tx_load unknown for the whole test, and the gate shows only an unknown GCLK.
TX_GATE = "g_egress[5].u_egress.u_tx_gate.u_icg"
PHASE = ("u_clock_ctrl.phase[0]$_DFF_P_", "u_clock_ctrl.phase[1]$_DFF_P_")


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
    parser.add_argument("fault", choices=["swap_scan_in", "wrong_group", "sram_select", "tx_test_enable", "stuck_shift",
                                           "closed_gate"])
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
    elif args.fault == "wrong_group":
        moved = register(*MOVED)
        donor = register(*CLOCK_DONOR)
        text = set_pin(text, moved, "CLK", pin_net(text, donor, "CLK"))
        print(f"{moved} moved to the clock of {donor}")
    elif args.fault == "sram_select":
        text = set_pin(text, SELECTED_BANK, "ce_in", "1'b1")
        print(f"ce_in of {SELECTED_BANK} tied high")
    elif args.fault == "tx_test_enable":
        text = set_pin(text, TX_GATE, "SE", "1'b0")
        print(f"SE of {TX_GATE} tied low, so its GCLK follows ENA")
    elif args.fault == "stuck_shift":
        stuck = STUCK_SHIFT
        chain, position = next((c, names.index(stuck)) for c, names in chains.items() if stuck in names)
        text = set_pin(text, stuck, "SE", "1'b1")
        print(f"scan enable of {stuck} tied high, chain {chain} register {position}")
    else:
        # The gate keeps its shift phase, phase == 3, which NOR of the two inverted phase bits
        # gives, and loses the open state that scan_en low gives it in capture.
        phase_low, phase_high = (pin_net(text, name, "QN") for name in PHASE)
        enable = "closed_gate_enable"
        text = set_pin(text, CLOSED_GATE, "ENA", enable)
        cell = (f" NOR2xp33_ASAP7_75t_L closed_gate_nor (.A({phase_low}),\n    .B({phase_high}),\n"
                f"    .Y({enable}));\n")
        header = text.index(");", text.index("module swc_core")) + 3
        text = text[:header] + f" wire {enable};\n" + text[header:]
        end = text.rindex("endmodule")
        text = text[:end] + cell + text[end:]
        print(f"{CLOSED_GATE} opens on shift phase 3 alone")
    args.output.write_text(text)


if __name__ == "__main__":
    main()
