"""Turn output ports of a flat netlist into internal wires.

python3 tools/strip_ports.py PORT.. < netlist.v > stripped.v

The equivalence checker compares every output, so the scan outputs, which
the layout rewires, are taken off the candidate as they are off the reference.
"""

import re
import sys


def strip(text, ports):
    header = re.search(r"\bmodule\s+\\?\S+\s*\((.*?)\);", text, re.S)
    if header is None:
        raise SystemExit("strip_ports: no module header found")
    names = [name.strip() for name in header.group(1).split(",")]
    for port in ports:
        if port not in names:
            raise SystemExit(f"strip_ports: {port} is not a port of the module")
    kept = ", ".join(name for name in names if name not in ports)
    text = text[: header.start(1)] + kept + text[header.end(1):]

    for port in ports:
        pattern = re.compile(r"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?)" + re.escape(port) + r"\s*;", re.M)
        text, count = pattern.subn(lambda match: f"{match.group(1)}wire{match.group(2)}{port};", text)
        if count != 1:
            raise SystemExit(f"strip_ports: expected one output declaration of {port}, found {count}")
    return text


def main():
    ports = sys.argv[1:]
    if not ports:
        raise SystemExit("strip_ports: name at least one port")
    sys.stdout.write(strip(sys.stdin.read(), ports))


if __name__ == "__main__":
    main()
