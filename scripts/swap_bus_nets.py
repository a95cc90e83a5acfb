#!/usr/bin/env python3
# ============================================================================
# swap_bus_nets.py  Swap two nets of one bus pin of one instance in a netlist
# ============================================================================
"""Write a copy of a structural Verilog netlist with two bits of one bus pin
of one instance exchanged, as a bad input for the benches that run on the
netlist.

Usage: swap_bus_nets.py NETLIST OUT INSTANCE PIN BIT BIT

INSTANCE is the instance name as the netlist writes it (without the escape
backslash), PIN the bus pin whose connection is a concatenation, and BIT the
bit numbers of the bus, its most significant bit first in the concatenation.
The script stops when the instance, the pin or the bits are not found, or
when the two bits carry the same net.
"""
import re
import sys


def fail(message):
    print("SWAP FAIL: %s" % message)
    sys.exit(1)


def main():
    if len(sys.argv) != 7:
        fail("usage: swap_bus_nets.py NETLIST OUT INSTANCE PIN BIT BIT")
    netlist, out, instance, pin = sys.argv[1:5]
    try:
        bits = [int(sys.argv[5]), int(sys.argv[6])]
    except ValueError:
        fail("bits must be integers")
    text = open(netlist).read()

    start = re.search(r"\s\\?%s\s+\(" % re.escape(instance), text)
    if not start:
        fail("instance %s not found" % instance)
    end = text.find(");", start.end())
    if end < 0:
        fail("instance %s has no end" % instance)
    body = text[start.end():end]

    connection = re.search(r"\.%s\(\{([^}]*)\}\)" % re.escape(pin), body)
    if not connection:
        fail("pin %s of %s is not a concatenation" % (pin, instance))
    nets = [net.strip() for net in connection.group(1).split(",")]
    width = len(nets)
    for bit in bits:
        if not 0 <= bit < width:
            fail("bit %d outside %s[%d:0]" % (bit, pin, width - 1))
    first, second = (width - 1 - bit for bit in bits)
    if nets[first] == nets[second]:
        fail("bits %d and %d of %s both carry %s" % (bits[0], bits[1], pin, nets[first]))
    nets[first], nets[second] = nets[second], nets[first]

    swapped = ".%s({%s})" % (pin, ",\n    ".join(nets))
    body = body[:connection.start()] + swapped + body[connection.end():]
    with open(out, "w") as channel:
        channel.write(text[:start.end()] + body + text[end:])
    print("swapped %s %s[%d] and [%d]: %s and %s" % (instance, pin, bits[0], bits[1], nets[second], nets[first]))


if __name__ == "__main__":
    main()
