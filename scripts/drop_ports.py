#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# drop_ports.py : turn output ports of a netlist's top into wires
# ----------------------------------------------------------------------------

import re
import sys


def drop_ports(text, top, ports):
    start = re.search(r"\bmodule\s+" + re.escape(top) + r"\s*\(", text)
    if not start:
        sys.exit(f"drop_ports.py: no module {top}")
    end = text.index("endmodule", start.end())
    header_end = text.index(");", start.end())

    # Port list of the header
    names = [name.strip() for name in text[start.end():header_end].split(",")]
    missing = [port for port in ports if port not in names]
    if missing:
        sys.exit(f"drop_ports.py: {top} has no port {' '.join(missing)}")
    header = ",\n    ".join(name for name in names if name not in ports)

    # Declarations inside the module
    body = text[header_end + 2:end]
    for port in ports:
        pattern = re.compile(r"\boutput(\s+(?:wire\s+)?(?:\[[^\]]+\]\s*)?)" + re.escape(port) + r"\s*;")
        body, count = pattern.subn(r"wire\1" + port + ";", body)
        if count != 1:
            sys.exit(f"drop_ports.py: {port} is not declared as one output")

    return text[:start.end()] + header + text[header_end:header_end + 2] + body + text[end:]


def main():
    source, target, top = sys.argv[1:4]
    with open(source) as handle:
        text = handle.read()
    with open(target, "w") as handle:
        handle.write(drop_ports(text, top, sys.argv[4:]))


if __name__ == "__main__":
    main()
