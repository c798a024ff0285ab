#!/usr/bin/env python3
import glob
import os
import sys

MACROS = {"fakeram7_64x256", "fakeregfile_64x64"}
SIGNAL_OBSTRUCTIONS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]


class Report:
    def __init__(self):
        self.lines = []
        self.failures = 0

    def check(self, view, name, passed, seen, expected=None):
        verdict = "PASS" if passed else "FAIL"
        if not passed:
            self.failures += 1
        detail = f"{seen}" if expected is None else f"{seen} (expected {expected})"
        self.lines.append(f"{verdict}  {view:<22} {name:<26} {detail}")

    def equal(self, view, name, seen, expected):
        self.check(view, name, seen is not None and str(seen) == str(expected), seen, expected)


def read_values(path):
    values = {}
    if not os.path.exists(path):
        return None
    for line in open(path):
        key, _, value = line.rstrip("\n").partition(" ")
        if key:
            values.setdefault(key, value)
    return values


def number(values, key):
    try:
        return float(values[key])
    except (KeyError, TypeError, ValueError):
        return None


def main():
    if len(sys.argv) != 7:
        sys.exit("usage: check_views.py VIEW_DIR DATABASE MODES CORNERS SPEF_CORNERS REPORT")
    view_dir, database_file, modes, corners, spef_corners, report_file = sys.argv[1:]
    modes, corners, spef_corners = modes.split(), corners.split(), spef_corners.split()
    out_dir = os.path.join(view_dir, "readback")
    database = read_values(database_file)
    if database is None:
        sys.exit(f"FAIL  no database counts in {database_file}")
    masters = {key[len("master_"):]: value for key, value in database.items() if key.startswith("master_")}
    port_layers = {key[len("port_layer_"):]: value for key, value in database.items() if key.startswith("port_layer_")}
    report = Report()

    def results(name):
        failed = os.path.join(out_dir, f"{name}.failed")
        values = read_values(os.path.join(out_dir, f"{name}.txt"))
        if os.path.exists(failed) or values is None:
            report.check(name, "read", False, "the read-back did not run to its end")
            return None
        return values

    # GDS
    gds = results("gds")
    if gds is not None:
        report.equal("gds", "top cell", gds.get("gds_top_cells"), database["design"])
        report.equal("gds", "bounding box um", gds.get("gds_bbox_um"), database["die_um"])
        wrong = [name for name, count in masters.items() if gds.get(f"gds_cell_{name}") != count]
        placed = sum(int(gds.get(f"gds_cell_{name}", 0)) for name in masters)
        report.check("gds", "instances by master", not wrong,
                     f"{placed} in {len(masters) - len(wrong)} of {len(masters)} masters", database["instances"])
        empty = set(gds.get("gds_empty_cells", "").split())
        report.check("gds", "empty cells", empty <= MACROS, " ".join(sorted(empty)) or "none")
        for layer, count in port_layers.items():
            report.equal("gds", f"pin labels on {layer}", gds.get(f"gds_labels_{layer}"), count)
        for layer in database["supply_layers"].split():
            report.equal("gds", f"supply labels on {layer}", gds.get(f"gds_labels_{layer}"),
                         database["supply_ports"])

    # LEF
    lef = results("lef")
    if lef is not None:
        die = [float(value) for value in database["die_um"].split()]
        report.equal("lef", "macro", lef.get("lef_macros"), database["design"])
        report.equal("lef", "size um", lef.get("lef_size_um"), f"{die[2] - die[0]:g} {die[3] - die[1]:g}")
        report.equal("lef", "signal pins", lef.get("lef_ports"), database["ports"])
        for layer, count in port_layers.items():
            report.equal("lef", f"signal pins on {layer}", lef.get(f"lef_port_layer_{layer}"), count)
        for supply in ("VDD", "VSS"):
            report.equal("lef", f"{supply} pin layer", lef.get(f"lef_supply_{supply}"), database["supply_layers"])
        report.equal("lef", "obstruction layers", lef.get("lef_obstruction_layers"),
                     " ".join(SIGNAL_OBSTRUCTIONS + ["M8"]))
        whole = [layer for layer in SIGNAL_OBSTRUCTIONS if lef.get(f"lef_obstructions_{layer}") != "1"]
        report.check("lef", "whole block M1 to M7", not whole, "not on " + " ".join(whole) if whole else "yes")
        report.equal("lef", "M8 strap obstructions", lef.get("lef_obstructions_M8"), database["m8_straps"])

    # NETLISTS AND SPEF
    netlist = results("netlist")
    if netlist is not None:
        report.equal("netlist", "instances", netlist.get("instances"), database["logic_instances"])
        report.equal("netlist", "registers", netlist.get("registers"), database["registers"])
        report.equal("netlist", "ports", netlist.get("ports"), database["ports"])
        report.equal("netlist", "nets", netlist.get("nets"), database["nets"])
        report.equal("netlist", "instance pins on nets", netlist.get("instance_pins"), database["instance_pins"])
        logic = {name for name in masters if f"master_{name}" in netlist}
        wrong = [name for name in logic if netlist[f"master_{name}"] != masters[name]]
        report.check("netlist", "instances by master", not wrong, f"{len(logic) - len(wrong)} of {len(logic)} masters")
        # Only drivers whose net has no load may stay without parasitics.
        for corner in spef_corners:
            partial = netlist.get(f"spef_{corner}_partial")
            missing = netlist.get(f"spef_{corner}_unannotated")
            loaded = netlist.get(f"spef_{corner}_unannotated_loaded")
            report.check(f"spef {corner}", "drivers annotated", partial == "0" and loaded == "0",
                         f"{missing} left out, {loaded} of them with loads, {partial} partly")

    scan = results("scan")
    if scan is not None:
        report.equal("scan netlist", "instances", scan.get("instances"), database["instances"])
        handoff = read_values(os.path.join(view_dir, "swc_core.scan")) or {}
        report.equal("scan hand-off", "chains", scan.get("handoff_chains"), handoff.get("chains"))
        lengths = 0
        for line in open(os.path.join(view_dir, "swc_core.scan")):
            if line.startswith("chain "):
                words = line.split()
                lengths += int(words[words.index("length") + 1])
        report.equal("scan hand-off", "registers traced", scan.get("traced_registers"), lengths)
        report.equal("scan hand-off", "mismatches", scan.get("mismatches"), 0)
        report.check("scan hand-off", "lines read", "unread_line" not in scan, scan.get("unread_line", "all"))

    # TIMING MODELS
    for mode in modes:
        delays = {}
        for corner in corners:
            name = f"model_{mode}_{corner}"
            model = results(name)
            if model is None:
                continue
            report.equal(name, "library", model.get("library"), f"swc_core_{mode}_{corner}")
            report.equal(name, "ports", model.get("ports"), database["ports"])
            delay = model.get("clock_to_output_ps", "").split()
            report.check(name, "clock to output ps", len(delay) == 2, " ".join(delay) or "missing")
            if len(delay) == 2:
                delays[corner] = [float(value) for value in delay]
        # The fast model must not carry the slow clock-to-output.
        if "SS" in delays and "FF" in delays:
            faster = all(fast < slow for fast, slow in zip(delays["FF"], delays["SS"]))
            report.check(f"model_{mode}", "FF faster than SS", faster,
                         f"FF {delays['FF'][0]:g}/{delays['FF'][1]:g}, SS {delays['SS'][0]:g}/{delays['SS'][1]:g} ps")
        else:
            report.check(f"model_{mode}", "FF faster than SS", False, "a corner is missing")

    # CONSTRAINTS
    for mode in modes:
        sdc = results(f"sdc_{mode}")
        if sdc is not None:
            report.check(f"sdc_{mode}", "clocks", number(sdc, "clocks") not in (None, 0.0), sdc.get("clock_names"))
            report.check(f"sdc_{mode}", "setup and hold ps at SS",
                         None not in (number(sdc, "setup_ps"), number(sdc, "hold_ps")),
                         f"{sdc.get('setup_ps')} / {sdc.get('hold_ps')}")
        for corner in spef_corners:
            effective = results(f"effective_{mode}_{corner}")
            if effective is not None and sdc is not None:
                same = effective.get("clock_names") == sdc.get("clock_names")
                report.check(f"effective_{mode}_{corner}", "clocks", same,
                             f"{effective.get('clocks')}, " + ("as the mode SDC" if same else "not the mode SDC's"))

    for leftover in sorted(glob.glob(os.path.join(out_dir, "*.failed"))):
        name = os.path.basename(leftover)[:-len(".failed")]
        if not any(line.split()[1] == name for line in report.lines):
            report.check(name, "read", False, "the read-back did not run to its end")

    verdict = "VIEWS READ-BACK PASS" if report.failures == 0 else f"VIEWS READ-BACK FAIL ({report.failures})"
    text = "\n".join(report.lines + [verdict]) + "\n"
    open(report_file, "w").write(text)
    print(text, end="")
    sys.exit(1 if report.failures else 0)


if __name__ == "__main__":
    main()
