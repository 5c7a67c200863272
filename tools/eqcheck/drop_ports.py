#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# drop_ports.py : netlist copy without the named output ports
# ----------------------------------------------------------------------------
import argparse
import re
import sys


# The drivers stay and feed a wire that nothing reads, as in the reference
def drop_ports(text, ports):
    header = re.search(r"\bmodule\s+\w+\s*\((.*?)\);", text, re.S)
    if header is None:
        raise ValueError("no module header")
    names = [name.strip() for name in header.group(1).split(",")]
    missing = [port for port in ports if port not in names]
    if missing:
        raise ValueError("no port named " + ", ".join(missing))
    kept = [name for name in names if name not in ports]
    start, end = header.span(1)
    text = text[:start] + ",\n    ".join(kept) + text[end:]

    for port in ports:
        pattern = re.compile(r"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?)" + re.escape(port) + r"\s*;", re.M)
        text, count = pattern.subn(lambda match: match.group(1) + "wire" + match.group(2) + port + ";", text, count=1)
        if count != 1:
            raise ValueError(f"{port} is no output")
    return text


def main():
    parser = argparse.ArgumentParser(description="netlist copy without some output ports")
    parser.add_argument("--port", action="append", required=True)
    parser.add_argument("netlist")
    parser.add_argument("output")
    args = parser.parse_args()

    with open(args.netlist) as source:
        text = source.read()
    try:
        text = drop_ports(text, args.port)
    except ValueError as error:
        sys.exit(f"drop_ports: {args.netlist}: {error}")
    with open(args.output, "w") as target:
        target.write(text)


if __name__ == "__main__":
    main()
