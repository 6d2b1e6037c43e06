#!/usr/bin/env python3
# ============================================================================
# scan_chains.py
# Scan chain trace of a flat netlist
# ============================================================================

import argparse
import re
import sys

CHAINS = 8
TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|[\[\](){}.,;:=]")


class TraceError(Exception):
    pass


# ============================================================================
# Netlist
# ============================================================================

class Instance:
    __slots__ = ("cell", "name", "pins", "offset", "end")

    def __init__(self, cell, name, offset):
        self.cell = cell
        self.name = name
        self.pins = {}
        self.offset = offset
        self.end = offset

    def label(self):
        return self.name.lstrip("\\")


def read_netlist(path):
    with open(path) as stream:
        text = stream.read()
    tokens = [(match.group(0), match.start()) for match in TOKEN.finditer(text)]
    instances = []
    position = 0
    count = len(tokens)

    def skip_statement(index):
        while index < count and tokens[index][0] != ";":
            index += 1
        return index + 1

    while position < count:
        word, offset = tokens[position]
        if word in ("module", "input", "output", "inout", "wire"):
            position = skip_statement(position)
            continue

        # An assign joins two nets, so it is kept as a buffer from the right
        # side to the left.
        if word == "assign":
            end = skip_statement(position)
            words = [token for token, _ in tokens[position + 1:end - 1]]
            if "=" not in words:
                raise TraceError("cannot parse the assign at offset %d" % offset)
            split = words.index("=")
            instance = Instance("assign", "assign " + "".join(words[:split]), offset)
            instance.pins["Y"] = single_net(words[:split])
            instance.pins["A"] = single_net(words[split + 1:])
            instances.append(instance)
            position = end
            continue
        if word == "endmodule":
            position += 1
            continue

        # Instance: CELL NAME ( .PIN(EXPR), ... );
        instance = Instance(word, tokens[position + 1][0], offset)
        if tokens[position + 2][0] != "(":
            raise TraceError("cannot parse the statement at offset %d" % offset)
        position += 3
        while tokens[position][0] != ")":
            if tokens[position][0] == ",":
                position += 1
                continue
            if tokens[position][0] != ".":
                raise TraceError("cannot parse the pins of %s" % instance.label())
            pin = tokens[position + 1][0]
            position += 3
            expression = []
            depth = 1
            while True:
                word = tokens[position][0]
                if word == "(":
                    depth += 1
                elif word == ")":
                    depth -= 1
                    if depth == 0:
                        break
                expression.append(word)
                position += 1
            position += 1
            instance.pins[pin] = single_net(expression)
        position += 1
        if tokens[position][0] != ";":
            raise TraceError("no end of statement after %s" % instance.label())
        instance.end = tokens[position][1]
        position += 1
        instances.append(instance)
    return text, instances


def single_net(expression):
    if len(expression) == 1:
        return expression[0]
    if len(expression) == 4 and expression[1] == "[" and expression[3] == "]":
        return "%s[%s]" % (expression[0], expression[2])
    return None


# ============================================================================
# Cell roles
# ============================================================================

def is_scan_flop(cell):
    return cell.startswith("SDFH")


def is_latch(cell):
    return cell.startswith("DLL")


def is_buffer(cell):
    return cell.startswith("BUF") or cell.startswith("HB") or cell == "assign"


def is_inverter(cell):
    return cell.startswith("INV")


def is_flop(cell):
    return cell.startswith("DFF") or cell.startswith("SDF")


# ============================================================================
# Trace
# ============================================================================

class Design:
    def __init__(self, instances):
        self.instances = instances
        self.loads = {}
        self.drivers = {}
        for instance in instances:
            cell = instance.cell
            if is_scan_flop(cell):
                self.add_load(instance.pins.get("SI"), instance, "SI")
                self.add_driver(instance.pins.get("QN"), instance)
            elif is_latch(cell):
                self.add_load(instance.pins.get("D"), instance, "D")
                self.add_driver(instance.pins.get("Q"), instance)
            elif is_buffer(cell) or is_inverter(cell):
                self.add_load(instance.pins.get("A"), instance, "A")
                self.add_driver(instance.pins.get("Y"), instance)
            elif cell.startswith("ICG"):
                self.add_driver(instance.pins.get("GCLK"), instance)

    def add_load(self, net, instance, pin):
        if net is not None:
            self.loads.setdefault(net, []).append((instance, pin))

    def add_driver(self, net, instance):
        if net is not None:
            self.drivers[net] = instance

    # Every scan input, latch input or scan output reached from a net through
    # buffers and inverters, with the inverters passed on the way.
    def links(self, net):
        found = []
        pending = [(net, 0)]
        while pending:
            current, inversions = pending.pop()
            if current.startswith("scan_out["):
                found.append((current, inversions))
            for instance, pin in self.loads.get(current, []):
                if pin in ("SI", "D"):
                    found.append((instance, inversions))
                elif instance.pins.get("Y") is not None:
                    step = 1 if is_inverter(instance.cell) else 0
                    pending.append((instance.pins["Y"], inversions + step))
        return found

    # Clock port behind a clock pin, through buffers, inverters and gates
    def clock_root(self, net):
        for _ in range(64):
            if net in ("clk", "pclk"):
                return net
            driver = self.drivers.get(net)
            if driver is None:
                return None
            net = driver.pins.get("CLK") if driver.cell.startswith("ICG") else driver.pins.get("A")
            if net is None:
                return None
        return None

    def trace(self, chain):
        net = "scan_in[%d]" % chain
        flops = []
        inversions = 0
        latches = []
        seen = set()
        while True:
            found = self.links(net)
            if len(found) != 1:
                raise TraceError("chain %d: %d links after %d flops at net %s"
                                 % (chain, len(found), len(flops), net.lstrip("\\")))
            target, passed = found[0]
            inversions += passed
            if isinstance(target, str):
                if target != "scan_out[%d]" % chain:
                    raise TraceError("chain %d ends at %s" % (chain, target))
                return flops, inversions, latches
            if target.name in seen:
                raise TraceError("chain %d loops at %s" % (chain, target.label()))
            seen.add(target.name)
            if is_latch(target.cell):
                latches.append(len(flops))
                net = target.pins.get("Q")
            else:
                flops.append(target)
                inversions += 1
                net = target.pins.get("QN")
            if net is None:
                raise TraceError("chain %d: %s has no output net" % (chain, target.label()))


# ============================================================================
# Synchronizers
# ============================================================================

# Instance paths of the synchronizers, as synthesis listed them
def synchronizer_prefixes(path):
    prefixes = set()
    with open(path) as stream:
        for line in stream:
            line = line.strip()
            if line:
                prefixes.add(line.split("/")[-1] + ".")
    if not prefixes:
        raise TraceError("no synchronizer listed in %s" % path)
    return sorted(prefixes)


def in_synchronizer(instance, prefixes):
    return any(instance.label().startswith(prefix) for prefix in prefixes)


# ============================================================================
# Broken copy
# ============================================================================

# Ties the scan input of the middle flop of one chain low, so that the
# second half of the chain shifts zeros.
def write_broken(text, flop, path):
    statement = text[flop.offset:flop.end]
    broken, replaced = re.subn(r"\.SI\([^)]*\)", ".SI(1'b0)", statement)
    if replaced != 1:
        raise TraceError("cannot find the SI pin of %s" % flop.label())
    with open(path, "w") as stream:
        stream.write(text[:flop.offset] + broken + text[flop.end:])


# ============================================================================
# Main
# ============================================================================

def main():
    parser = argparse.ArgumentParser(description="Trace the scan chains of a flat netlist")
    parser.add_argument("netlist")
    parser.add_argument("syncs", help="synchronizer instances from synthesis")
    parser.add_argument("plusargs", help="chain lengths and parities for the testbench")
    parser.add_argument("--break-chain", type=int, help="chain to break in a copy")
    parser.add_argument("--broken", help="netlist copy with the broken chain")
    arguments = parser.parse_args()

    text, instances = read_netlist(arguments.netlist)
    design = Design(instances)
    prefixes = synchronizer_prefixes(arguments.syncs)
    scan_flops = [instance for instance in instances if is_scan_flop(instance.cell)]
    plain_flops = [instance for instance in instances if is_flop(instance.cell) and not is_scan_flop(instance.cell)]

    chains = [design.trace(chain) for chain in range(CHAINS)]
    faults = []

    on_chains = {}
    for chain, (flops, _, _) in enumerate(chains):
        for flop in flops:
            if flop.name in on_chains:
                faults.append("%s on chains %d and %d" % (flop.label(), on_chains[flop.name], chain))
            on_chains[flop.name] = chain
    missing = [flop.label() for flop in scan_flops if flop.name not in on_chains]
    if missing:
        faults.append("%d scan flops on no chain, first %s" % (len(missing), missing[0]))
    unscanned = [flop.label() for flop in plain_flops if not in_synchronizer(flop, prefixes)]
    if unscanned:
        faults.append("%d flops outside the chains and the synchronizers, first %s" % (len(unscanned), unscanned[0]))

    print("scan: %d cells, %d scan flops, %d flops in the synchronizers %s"
          % (len(instances), len(scan_flops), len(plain_flops) - len(unscanned),
             " ".join(prefix.rstrip(".") for prefix in prefixes)))
    print("%-6s %7s %11s %8s %5s  %-46s %s" % ("chain", "length", "inversions", "latches", "pclk", "first flop", "last flop"))
    for chain, (flops, inversions, latches) in enumerate(chains):
        if not flops:
            faults.append("chain %d holds no flop" % chain)
            continue
        domains = [design.clock_root(flop.pins.get("CLK")) for flop in flops]
        if None in domains:
            unknown = flops[domains.index(None)].label()
            faults.append("chain %d: no clock port found behind %s" % (chain, unknown))
        pclk = domains.count("pclk")
        print("%-6d %7d %11d %8d %5d  %-46s %s"
              % (chain, len(flops), inversions, len(latches), pclk, flops[0].label(), flops[-1].label()))

        for end in (flops[0], flops[-1]):
            if in_synchronizer(end, prefixes):
                faults.append("chain %d ends on the synchronizer flop %s" % (chain, end.label()))
        synchronizers = [flop.label() for flop in flops if in_synchronizer(flop, prefixes)]
        if synchronizers:
            faults.append("chain %d holds %d synchronizer flops, first %s" % (chain, len(synchronizers), synchronizers[0]))

        # Chain 7 crosses into pclk once, behind its lockup latch
        if chain == CHAINS - 1:
            crossing = domains.index("pclk") if pclk else len(flops)
            if (pclk == 0 or latches != [crossing] or "clk" in domains[crossing:]
                    or "pclk" in domains[:crossing]):
                faults.append("chain %d does not end with its pclk flops behind one latch" % chain)
        elif pclk or latches:
            faults.append("chain %d holds %d pclk flops and %d latches" % (chain, pclk, len(latches)))

    on_synchronizers = sum(1 for flop in scan_flops if in_synchronizer(flop, prefixes))
    print("scan: %d synchronizer flops on the chains, %d chain ends in a synchronizer"
          % (on_synchronizers, sum(1 for flops, _, _ in chains for end in flops[:1] + flops[-1:]
                                   if in_synchronizer(end, prefixes))))

    lengths = [len(flops) for flops, _, _ in chains]
    ratio = max(lengths) / max(1, min(lengths))
    print("scan: lengths %d to %d, max/min %.4f (limit 1.02)" % (min(lengths), max(lengths), ratio))
    if ratio > 1.02:
        faults.append("chains unbalanced, max/min %.4f" % ratio)

    with open(arguments.plusargs, "w") as stream:
        for chain, (flops, inversions, _) in enumerate(chains):
            stream.write("+length%d=%d +invert%d=%d\n" % (chain, len(flops), chain, inversions % 2))
        stream.write("+cycles=%d\n" % (2 * max(lengths) + 64))

    if arguments.break_chain is not None:
        flops = chains[arguments.break_chain][0]
        middle = flops[len(flops) // 2]
        write_broken(text, middle, arguments.broken)
        print("scan: chain %d broken at flop %d of %d (%s), SI tied low in %s"
              % (arguments.break_chain, len(flops) // 2 + 1, len(flops), middle.label(), arguments.broken))

    # A fault leaves a whole trace, so the shift can still run and show it.
    for fault in faults:
        print("scan: FAULT %s" % fault)
    return 3 if faults else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except TraceError as error:
        print("scan: TRACE FAILED %s" % error)
        sys.exit(1)
