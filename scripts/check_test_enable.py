#!/usr/bin/env python3
import argparse
import re
import sys

from trace_scan_chains import Netlist, NetlistError

CLOCK_GATE = "sg13g2_slgcp_1"
TEST_ENABLE = "SCE"
ENABLE_PORT = "scan_en"
BUFFERS = re.compile(r"^sg13g2_(buf|dlygate)")
INVERTERS = re.compile(r"^sg13g2_inv")


def source(netlist, net, port_net):
    """Walks back from a net through buffers and inverters. Returns the
    inversions on the way, or the reason the walk stopped short of the port."""
    ports = {netlist.find(port): port for port in netlist.ports}
    inversions = 0
    path = []
    while net != port_net:
        if net is None:
            return None, "an unconnected pin"
        if net in ports:
            return None, "the port %s" % ports[net]
        drivers = netlist.drivers.get(net, [])
        if len(drivers) != 1:
            return None, "net %s with %d drivers" % (net, len(drivers))
        instance, _ = drivers[0]
        cell = netlist.instances[instance][0]
        if INVERTERS.match(cell):
            inversions += 1
        elif not BUFFERS.match(cell):
            return None, "%s (%s)" % (instance, cell)
        if instance in path:
            return None, "a loop through %s" % instance
        path.append(instance)
        net = netlist.pin_net(instance, "A")
    return inversions, None


def main():
    parser = argparse.ArgumentParser(description="Checks that the test enable of every clock gate of a flat "
                                     "netlist comes from scan_en through buffers and inverter pairs only. "
                                     "Exit 1 on a FAIL, 2 on an unreadable netlist.")
    parser.add_argument("netlist")
    arguments = parser.parse_args()

    try:
        netlist = Netlist(arguments.netlist)
        port_net = netlist.port_net(ENABLE_PORT)
    except (OSError, NetlistError) as error:
        print("FAIL test enable: %s" % error)
        return 2

    gates = sorted(name for name, (cell, _, _) in netlist.instances.items() if cell == CLOCK_GATE)
    faults = []
    for gate in gates:
        inversions, stop = source(netlist, netlist.pin_net(gate, TEST_ENABLE), port_net)
        if stop is not None:
            faults.append("%s: %s comes from %s, not from %s" % (gate, TEST_ENABLE, stop, ENABLE_PORT))
        elif inversions % 2:
            faults.append("%s: %s is %s inverted (%d inverters)" % (gate, TEST_ENABLE, ENABLE_PORT, inversions))

    if not gates:
        print("FAIL test enable: no %s in %s" % (CLOCK_GATE, arguments.netlist))
        return 1
    for fault in faults:
        print("FAIL test enable: %s" % fault)
    if faults:
        print("FAIL test enable: %d of %d clock gates" % (len(faults), len(gates)))
        return 1
    print("PASS test enable: %d clock gates take %s from %s through buffers and inverter pairs" % (
        len(gates), TEST_ENABLE, ENABLE_PORT))
    return 0


if __name__ == "__main__":
    sys.exit(main())
