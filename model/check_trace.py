#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

from swc_model import CLASS_NAMES, POSTED, PORTS, Switch, may_pass_posted  # noqa: E402

TRACE = re.compile(r"TRACE\s+(IN|OUT|REL)\s+(.*)$")
CLASS_CODES = {"0": 0, "1": 1, "2": 2, "P": 0, "NP": 1, "CPL": 2}


class Mismatch(Exception):
    pass


class Pending:
    def __init__(self, source, outcome, line):
        self.source = source
        self.outcome = outcome
        self.line = line


class Checker:
    def __init__(self):
        self.switch = Switch()
        self.pending = [[] for _ in range(PORTS)]
        self.owed = [[[0, 0] for _ in range(3)] for _ in range(PORTS)]
        self.released = [[[0, 0] for _ in range(3)] for _ in range(PORTS)]
        self.counts = {"IN": 0, "OUT": 0, "REL": 0, "drop": 0}

    def take(self, number, kind, fields):
        self.counts[kind] += 1
        if kind == "IN":
            self.arrive(number, fields)
        elif kind == "OUT":
            self.leave(number, fields)
        else:
            self.release(fields)

    def arrive(self, number, fields):
        port, _, beat = int(fields[0]), fields[1], int(fields[2], 16)
        data_beat = int(fields[3], 16) if len(fields) > 3 else None
        try:
            outcome = self.switch.route(port, beat, data_beat)
        except ValueError as error:
            raise Mismatch(f"line {number}: {error}")

        owed = self.owed[port][outcome.release_class]
        owed[0] += outcome.release_hdr
        owed[1] += outcome.release_data
        if outcome.kind == "drop":
            self.counts["drop"] += 1
            return
        self.pending[outcome.egress].append(Pending(port, outcome, number))

    def leave(self, number, fields):
        port, beat = int(fields[0]), int(fields[2], 16)
        data_beat = int(fields[3], 16) if len(fields) > 3 else None
        queue = self.pending[port]

        found = None
        for index, entry in enumerate(queue):
            if entry.outcome.beat != beat:
                continue
            found = index
            break
        if found is None:
            raise Mismatch(f"line {number}: egress {port} sent {beat:032x}, which no TLP in flight predicts")

        entry = queue[found]
        if data_beat is not None and entry.outcome.data_beat is not None and entry.outcome.data_beat != data_beat:
            raise Mismatch(f"line {number}: egress {port} completion data {data_beat:032x}, "
                           f"expected {entry.outcome.data_beat:032x}")
        header = entry.outcome.header
        for older in queue[:found]:
            if older.source != entry.source:
                continue
            if older.outcome.header.tlp_class == header.tlp_class:
                raise Mismatch(f"line {number}: egress {port} sent the TLP of line {entry.line} "
                               f"ahead of the older {CLASS_NAMES[header.tlp_class]} TLP of line {older.line}")
            if older.outcome.header.tlp_class == POSTED and not may_pass_posted(header):
                raise Mismatch(f"line {number}: egress {port} sent the TLP of line {entry.line} "
                               f"ahead of the older posted TLP of line {older.line}")
        del queue[found]

    def release(self, fields):
        port, cls = int(fields[0]), CLASS_CODES[fields[1]]
        released = self.released[port][cls]
        released[0] += int(fields[2])
        released[1] += int(fields[3])
        owed = self.owed[port][cls]
        if released[0] > owed[0] or released[1] > owed[1]:
            raise Mismatch(f"ingress {port} released {released[0]} header and {released[1]} data "
                           f"{CLASS_NAMES[cls]} credits, more than the {owed[0]} and {owed[1]} its TLPs took")

    def finish(self):
        for port in range(PORTS):
            if self.pending[port]:
                entry = self.pending[port][0]
                raise Mismatch(f"TLP of line {entry.line} never left egress {port} "
                               f"(expected {entry.outcome.beat:032x})")
        for port in range(PORTS):
            for cls in range(3):
                if self.released[port][cls] != self.owed[port][cls]:
                    released, owed = self.released[port][cls], self.owed[port][cls]
                    raise Mismatch(f"ingress {port} released {released[0]} header and {released[1]} data "
                                   f"{CLASS_NAMES[cls]} credits, expected {owed[0]} and {owed[1]}")


def main():
    parser = argparse.ArgumentParser(description="Check a testbench trace against the reference model.")
    parser.add_argument("log", type=Path)
    arguments = parser.parse_args()

    if not arguments.log.is_file():
        print(f"check_trace: no trace file {arguments.log}", file=sys.stderr)
        return 2

    checker = Checker()
    try:
        with arguments.log.open() as log:
            for number, text in enumerate(log, 1):
                match = TRACE.search(text)
                if match:
                    fields = match.group(2).split()
                    try:
                        checker.take(number, match.group(1), fields)
                    except (IndexError, KeyError, ValueError):
                        raise Mismatch(f"line {number}: malformed trace line")
        checker.finish()
    except Mismatch as error:
        print(f"check_trace: FAIL {arguments.log}: {error}")
        return 1

    if checker.counts["IN"] == 0:
        print(f"check_trace: FAIL {arguments.log}: no TRACE lines")
        return 1
    counts = checker.counts
    print(f"check_trace: PASS {arguments.log}: {counts['IN']} in, {counts['OUT']} out, "
          f"{counts['drop']} dropped, {counts['REL']} releases")
    return 0


if __name__ == "__main__":
    sys.exit(main())
