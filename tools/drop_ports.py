#!/usr/bin/env python3
import re
import sys


def drop_ports(text, top, names):
    header = re.search(r"\bmodule\s+%s\s*\((.*?)\)\s*;" % re.escape(top), text, re.S)
    if not header:
        sys.exit(f"drop_ports: no module {top}")
    ports = [port.strip() for port in header.group(1).split(",")]
    missing = [name for name in names if name not in ports]
    if missing:
        sys.exit(f"drop_ports: {top} has no port {' '.join(missing)}")
    kept = ", ".join(port for port in ports if port not in names)
    text = text[:header.start(1)] + kept + text[header.end(1):]

    body_start = header.start(1) + len(kept)
    body_end = text.index("endmodule", body_start)
    body = text[body_start:body_end]
    for name in names:
        declaration = re.compile(r"\boutput\b(\s*(?:wire\s*)?(?:\[[^\]]*\]\s*)?)%s\s*;" % re.escape(name))
        body, count = declaration.subn(r"wire\1%s;" % name, body, count=1)
        if count != 1:
            sys.exit(f"drop_ports: no output declaration of {name}")
    return text[:body_start] + body + text[body_end:]


def main():
    if len(sys.argv) < 5:
        sys.exit("usage: drop_ports.py TOP IN.v OUT.v PORT...")
    top, source, target, names = sys.argv[1], sys.argv[2], sys.argv[3], sys.argv[4:]
    with open(source) as handle:
        text = handle.read()
    with open(target, "w") as handle:
        handle.write(drop_ports(text, top, names))


if __name__ == "__main__":
    main()
