#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# swap_ports.py : netlist copy with the buffers of two ports crossed
# ----------------------------------------------------------------------------
import argparse
import sys

from swap_pins import INSTANCE, PIN

BUFFER_PREFIX = "BUF"


# The buffer that drives an output port or reads an input port, and nothing
# else on that net
def port_buffer(port, text):
    found = []
    for match in INSTANCE.finditer(text):
        for pin in PIN.finditer(match.group(3)):
            nets = [net.strip() for net in pin.group(2).strip().strip("{}").split(",")]
            found += [(match, pin)] * nets.count(port)
    if len(found) != 1:
        raise ValueError(f"{port} reaches {len(found)} pins, not one buffer")
    match, pin = found[0]
    if not match.group(1).startswith(BUFFER_PREFIX) or pin.group(1) not in ("A", "Y"):
        raise ValueError(f"{port} ends at {match.group(1)} {match.group(2).strip()} pin {pin.group(1)}, not at a buffer")
    for input_pin in PIN.finditer(match.group(3)):
        if input_pin.group(1) == "A":
            return match, input_pin
    raise ValueError(f"{match.group(2).strip()} has no pin A")


def swap(text, first, second):
    first_net, second_net = first[1].group(2), second[1].group(2)
    if first_net.strip() == second_net.strip():
        raise ValueError(f"both buffers read {first_net.strip()}")
    edits = [
        (first[0].start(3) + first[1].start(2), first[0].start(3) + first[1].end(2), second_net),
        (second[0].start(3) + second[1].start(2), second[0].start(3) + second[1].end(2), first_net),
    ]
    for start, end, net in sorted(edits, reverse=True):
        text = text[:start] + net + text[end:]
    return text


def main():
    parser = argparse.ArgumentParser(description="netlist copy with the buffers of two ports crossed")
    parser.add_argument("--port", action="append", required=True, help="port bit, given twice")
    parser.add_argument("netlist")
    parser.add_argument("output")
    args = parser.parse_args()
    if len(set(args.port)) != 2:
        sys.exit("swap_ports: give two different ports")

    with open(args.netlist) as source:
        text = source.read()
    try:
        buffers = [port_buffer(port, text) for port in args.port]
        text = swap(text, *buffers)
    except ValueError as error:
        sys.exit(f"swap_ports: {args.netlist}: {error}")
    with open(args.output, "w") as target:
        target.write(text)
    names = [match.group(2).strip() for match, _ in buffers]
    print(f"swap_ports: {names[0]} ({args.port[0]}) and {names[1]} ({args.port[1]}) "
          f"take each other's input")


if __name__ == "__main__":
    main()
