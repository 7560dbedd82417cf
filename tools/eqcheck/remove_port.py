#!/usr/bin/env python3
import re
import sys


def remove_ports(text, top, ports):
    header = re.search(r"\bmodule\s+" + re.escape(top) + r"\s*\((.*?)\);", text, re.S)
    if not header:
        raise SystemExit(f"module {top} not found")
    names = [name.strip() for name in header.group(1).split(",")]
    missing = [port for port in ports if port not in names]
    if missing:
        raise SystemExit(f"{top} has no port {' '.join(missing)}")
    kept = ", ".join(name for name in names if name not in ports)
    body_end = text.index("endmodule", header.end())
    body = text[header.end():body_end]
    for port in ports:
        body, count = re.subn(r"\boutput(\s+(?:wire\s+)?(?:\[[^\]]+\]\s*)?)" + re.escape(port) + r"\s*;",
                              r"wire\1" + port + ";", body, count=1)
        if count != 1:
            raise SystemExit(f"no output declaration of {port} in {top}")
    return text[:header.start()] + f"module {top}({kept});" + body + text[body_end:]


def main():
    if len(sys.argv) < 5:
        raise SystemExit("usage: remove_port.py NETLIST OUTPUT TOP PORT...")
    netlist, output, top, ports = sys.argv[1], sys.argv[2], sys.argv[3], sys.argv[4:]
    with open(netlist) as handle:
        text = handle.read()
    with open(output, "w") as handle:
        handle.write(remove_ports(text, top, ports))


if __name__ == "__main__":
    main()
