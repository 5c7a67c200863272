#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# swap_pins.py : netlist copy with two pins of one gate swapped
# ----------------------------------------------------------------------------
import argparse
import re
import sys

INSTANCE = re.compile(r"^ (\S+) (\\\S+ |\S+) ?\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(([^()]*)\)")
OUTPUT_PINS = {"Y", "QN", "GCLK", "CON", "SN"}
PASSING = re.compile(r"^(BUF|INV|HB|CKINV)")


def read_instances(text):
    instances = []
    drivers = {}
    for match in INSTANCE.finditer(text):
        pins = {pin.group(1): pin for pin in PIN.finditer(match.group(3))}
        instance = (match, pins)
        instances.append(instance)
        for name, pin in pins.items():
            if name in OUTPUT_PINS:
                drivers[pin.group(2).strip()] = instance
    return instances, drivers


def back_through_buffers(net, drivers):
    for _ in range(16):
        instance = drivers.get(net)
        if instance is None or not PASSING.match(instance[0].group(1)):
            return instance
        net = instance[1]["A"].group(2).strip()
    return None


# From the port back through buffers to its register, then from the data pin
# of that register back to the gate that computes it
def gate_before_port(port, instances, drivers):
    for match, pins in instances:
        if "Y" in pins and pins["Y"].group(2).strip() == port:
            register = back_through_buffers(pins["A"].group(2).strip(), drivers)
            break
    else:
        raise ValueError(f"no buffer drives the port {port}")
    if register is None or "D" not in register[1]:
        raise ValueError(f"no register stands behind {port}")
    gate = back_through_buffers(register[1]["D"].group(2).strip(), drivers)
    if gate is None:
        raise ValueError(f"no gate computes the data of {register[0].group(2).strip()}")
    return gate


# An A pin and a B pin sit in different terms of every AO, OA, AOI and OAI
# cell of the kit. Synthesis can tie one net to both terms (AO332 with A1
# and B1 on one net), so the first pair on two different nets is taken.
def pins_to_swap(gate):
    match, pins = gate
    first_pins = [name for name in sorted(pins) if re.fullmatch(r"A\d", name)]
    second_pins = [name for name in sorted(pins) if re.fullmatch(r"B\d?", name)]
    if not first_pins or not second_pins:
        raise ValueError(f"{match.group(1)} {match.group(2).strip()} has no A1 and B pins")
    for first in first_pins:
        for second in second_pins:
            if pins[first].group(2).strip() != pins[second].group(2).strip():
                return first, second
    raise ValueError(f"every A and B pin of {match.group(2).strip()} shares one net")


def swap(text, gate, first_pin, second_pin):
    match, pins = gate
    first, second = pins[first_pin], pins[second_pin]
    if first.group(2).strip() == second.group(2).strip():
        raise ValueError(f"{first_pin} and {second_pin} of {match.group(2).strip()} share a net")
    # Pin offsets count from the start of the pin list; the later one goes first
    body = match.group(3)
    edits = sorted([(first.span(2), second.group(2)), (second.span(2), first.group(2))], reverse=True)
    for (start, end), net in edits:
        body = body[:start] + net + body[end:]
    return text[:match.start(3)] + body + text[match.end(3):]


def main():
    parser = argparse.ArgumentParser(description="netlist copy with two pins of one gate swapped")
    parser.add_argument("--port", required=True, help="output port whose register's gate is changed")
    parser.add_argument("netlist")
    parser.add_argument("output")
    args = parser.parse_args()

    with open(args.netlist) as source:
        text = source.read()
    try:
        instances, drivers = read_instances(text)
        gate = gate_before_port(args.port, instances, drivers)
        first_pin, second_pin = pins_to_swap(gate)
        text = swap(text, gate, first_pin, second_pin)
    except ValueError as error:
        sys.exit(f"swap_pins: {args.netlist}: {error}")
    with open(args.output, "w") as target:
        target.write(text)
    match = gate[0]
    print(f"swap_pins: {match.group(1)} {match.group(2).strip()} before {args.port}: "
          f"{first_pin} and {second_pin} swapped")


if __name__ == "__main__":
    main()
