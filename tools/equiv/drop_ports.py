#!/usr/bin/env python3
import re
import sys


def main():
    if len(sys.argv) < 4:
        sys.exit("usage: drop_ports.py NETLIST COPY PORT...")
    source, target, ports = sys.argv[1], sys.argv[2], sys.argv[3:]
    text = open(source).read()

    header = re.search(r"^module\s+\w+\s*\((.*?)\);", text, re.S | re.M)
    if header is None:
        sys.exit(f"drop_ports: no module header in {source}")
    names = [name.strip() for name in header.group(1).split(",")]

    for port in ports:
        if port not in names:
            sys.exit(f"drop_ports: {port} is not a port of {source}")
        names.remove(port)
        text, count = re.subn(rf"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?{re.escape(port)}\s*;)",
                              r"\1wire\2", text, count=1, flags=re.M)
        if count != 1:
            sys.exit(f"drop_ports: no output declaration of {port} in {source}")

    start, end = header.span(1)
    text = text[:start] + ",\n    ".join(names) + text[end:]
    with open(target, "w") as out:
        out.write(text)


if __name__ == "__main__":
    main()
