#!/usr/bin/env python3
"""Scan chains of a ulm netlist: the walk, the shift check and a broken copy."""

import argparse
import json
import re
import sys

CHAINS = 32
SCAN_FLOP = re.compile(r"SDF[HL]x\d+_ASAP7_75t_(L|R|SL)$")
OTHER_STATE = re.compile(r"(DFF|DHL|DLL)\w*_ASAP7_75t_(L|R|SL)$")
BUFFER = re.compile(r"(BUF|HB)\w*_ASAP7_75t_(L|R|SL)$")
INVERTER = re.compile(r"(INV|CKINVDC)\w*_ASAP7_75t_(L|R|SL)$")
OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "H", "L", "CON", "SN", "rdata_out"}
TOKEN = re.compile(r"//[^\n]*|/\*.*?\*/|\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdD][\w]+|\d+|\S", re.S)


class Netlist:
    def __init__(self, path):
        self.inputs = set()
        self.outputs = set()
        self.cells = {}
        self.driver = {}
        self.alias = {}
        self.spans = {}
        with open(path) as handle:
            self.text = handle.read()
        self.parse()

    def parse(self):
        tokens = [(match.group(), match.start()) for match in TOKEN.finditer(self.text)
                  if not match.group().startswith(("//", "/*"))]
        position = 0
        modules = 0
        while position < len(tokens):
            word, start = tokens[position]
            if word == "endmodule":
                position += 1
                continue
            end = position
            while end < len(tokens) and tokens[end][0] != ";":
                end += 1
            if end == len(tokens):
                raise SystemExit("check_scan: the netlist ends inside a statement")
            statement = [token for token, _ in tokens[position:end]]
            if word == "module":
                modules += 1
                if modules > 1:
                    raise SystemExit("check_scan: the netlist holds more than one module")
            elif word in ("input", "output"):
                self.declare(word, statement[1:])
            elif word == "wire":
                pass
            elif word == "assign":
                self.assign(statement)
            elif len(statement) > 2 and statement[2] == "(":
                self.instance(statement, start, tokens[end][1] + 1)
            else:
                raise SystemExit(f"check_scan: statement not understood: {' '.join(statement[:8])}")
            position = end + 1

    def assign(self, statement):
        # Only one net given another's value, as the netlist writer joins a
        # port to the net that drives it; anything else is not understood.
        if "=" not in statement:
            raise SystemExit(f"check_scan: assign statement not understood: {' '.join(statement)}")
        equals = statement.index("=")
        left = self.nets(statement[1:equals])
        right = self.nets(statement[equals + 1:])
        if len(left) != 1 or len(right) != 1 or not re.fullmatch(r"[A-Za-z_\\][^\s\[\]]*(\[\d+\])?", right[0]):
            raise SystemExit(f"check_scan: assign statement not understood: {' '.join(statement)}")
        if left[0] in self.alias:
            raise SystemExit(f"check_scan: {left[0]} is assigned twice")
        self.alias[left[0]] = right[0]

    def declare(self, direction, words):
        width = None
        if words[0] == "[":
            width = (int(words[1]), int(words[3]))
            words = words[5:]
        for name in words:
            if name == ",":
                continue
            names = [name] if width is None else [
                f"{name}[{bit}]" for bit in range(min(width), max(width) + 1)]
            (self.inputs if direction == "input" else self.outputs).update(names)

    def instance(self, statement, start, end):
        kind, name = statement[0], statement[1]
        pins = {}
        position = 3
        while statement[position] == ".":
            pin = statement[position + 1]
            depth = 0
            cursor = position + 2
            expression = []
            while True:
                token = statement[cursor]
                depth += (token == "(") - (token == ")")
                if depth == 0 and token == ")":
                    break
                if token != "(" or depth > 1:
                    expression.append(token)
                cursor += 1
            pins[pin] = self.nets(expression)
            position = cursor + 1
            if statement[position] == ",":
                position += 1
        self.cells[name] = (kind, pins)
        self.spans[name] = (start, end)
        for pin, nets in pins.items():
            if pin in OUTPUT_PINS:
                for net in nets:
                    self.driver[net] = (name, pin)

    @staticmethod
    def nets(expression):
        names = []
        position = 0
        while position < len(expression):
            token = expression[position]
            if token in ("{", "}", ","):
                position += 1
                continue
            if position + 3 < len(expression) and expression[position + 1] == "[":
                names.append(f"{token}[{expression[position + 2]}]")
                position += 4
            else:
                names.append(token)
                position += 1
        return names

    def net(self, name, pin):
        nets = self.cells[name][1].get(pin, [])
        return nets[0] if len(nets) == 1 else None


def walk(netlist):
    """Each chain from scan_out back to its scan_in, through buffers and inverters."""
    chains = []
    for index in range(CHAINS):
        chain = {"index": index, "flops": [], "inverters": 0, "start": None, "error": None}
        net = f"scan_out[{index}]"
        seen = set()
        if net not in netlist.outputs:
            chain["error"] = f"no port {net}"
        while chain["error"] is None:
            aliased = set()
            while net in netlist.alias and net not in aliased:
                aliased.add(net)
                net = netlist.alias[net]
            if net in netlist.inputs:
                chain["start"] = net
                if net != f"scan_in[{index}]":
                    chain["error"] = f"starts at {net}"
                break
            if net not in netlist.driver:
                chain["error"] = f"net {net} has no driver"
                break
            name, pin = netlist.driver[net]
            kind = netlist.cells[name][0]
            if name in seen:
                chain["error"] = f"loops at {name}"
                break
            seen.add(name)
            if SCAN_FLOP.match(kind) and pin == "QN":
                chain["flops"].append(name)
                net = netlist.net(name, "SI")
            elif BUFFER.match(kind) and pin == "Y":
                net = netlist.net(name, "A")
            elif INVERTER.match(kind) and pin == "Y":
                chain["inverters"] += 1
                net = netlist.net(name, "A")
            else:
                chain["error"] = f"reaches {kind} {name} pin {pin}"
            if net is None and chain["error"] is None:
                chain["error"] = f"{name} has no single net on its input"
        chain["flops"].reverse()
        chain["length"] = len(chain["flops"])
        chain["parity"] = (chain["length"] + chain["inverters"]) % 2
        chains.append(chain)
    return chains


def command_walk(arguments):
    netlist = Netlist(arguments.netlist)
    chains = walk(netlist)
    flops = sorted(name for name, (kind, _) in netlist.cells.items() if SCAN_FLOP.match(kind))
    other = sorted(name for name, (kind, _) in netlist.cells.items() if OTHER_STATE.match(kind))
    with open(arguments.output, "w") as handle:
        json.dump({"netlist": arguments.netlist, "flops": flops, "other": other, "chains": chains}, handle)
    longest = max(chain["length"] for chain in chains)
    print(f"walk: {len(chains)} chains, {len(flops)} scan flops, {len(other)} other flops, longest chain {longest}")


def read_stream(path):
    inputs, outputs = [], []
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) != 2 or len(fields[0]) != CHAINS or len(fields[1]) != CHAINS:
                raise SystemExit(f"check_scan: line not understood in {path}: {line.strip()}")
            # bit i of the bus is the i-th character from the right
            inputs.append(fields[0][::-1])
            outputs.append(fields[1][::-1])
    return inputs, outputs


def columns(inputs, outputs, index):
    driven = "".join(bits[index] for bits in inputs)
    seen = "".join(bits[index] for bits in outputs)
    return {0: driven, 1: driven.translate(str.maketrans("01", "10"))}, seen


def delayed_errors(driven, seen, length, parity):
    expected = driven[parity][:len(seen) - length]
    return sum(got != want for got, want in zip(seen[length:], expected))


def measure(driven, seen, window):
    """Every delay and inversion at which scan_out follows scan_in over at least window cycles."""
    found = []
    for length in range(0, len(seen) - window + 1):
        for parity in (0, 1):
            if seen[length:] == driven[parity][:len(seen) - length]:
                found.append((length, parity))
    return found


def command_check(arguments):
    with open(arguments.walk) as handle:
        structure = json.load(handle)
    inputs, outputs = read_stream(arguments.stream)
    chains = structure["chains"]
    failures = 0

    # every scan flop on exactly one chain
    owner = {}
    repeated = set()
    for chain in chains:
        for name in chain["flops"]:
            if name in owner:
                repeated.add(name)
            owner.setdefault(name, chain["index"])
    missing = [name for name in structure["flops"] if name not in owner]
    placed = sum(chain["length"] for chain in chains)

    print(f"{'chain':>5} {'flops':>6} {'inverters':>9} {'parity':>6} {'measured':>8} {'parity':>6} {'errors':>6}  result")
    longest = 0
    for chain in chains:
        index = chain["index"]
        driven, seen = columns(inputs, outputs, index)
        found = measure(driven, seen, arguments.window)
        if len(found) == 1:
            measured, measured_parity = found[0]
            text = f"{measured:>8} {measured_parity:>6}"
        else:
            measured, measured_parity = None, None
            text = f"{'none' if not found else 'many':>8} {'-':>6}"
        errors = None
        reasons = []
        if chain["error"]:
            reasons.append(chain["error"])
        else:
            errors = delayed_errors(driven, seen, chain["length"], chain["parity"])
            longest = max(longest, chain["length"])
            if len(inputs) - chain["length"] < arguments.window:
                reasons.append(f"shifted only {len(inputs)} cycles")
            if errors:
                reasons.append(f"{errors} bits differ from scan_in[{index}] delayed {chain['length']}")
        if measured is None:
            reasons.append(f"no single delay of scan_in[{index}] matches")
        elif (measured, measured_parity) != (chain["length"], chain["parity"]):
            reasons.append("measured length or parity differs from the walk")
        if repeated & set(chain["flops"]):
            reasons.append(f"{len(repeated & set(chain['flops']))} flops also on another chain")
        result = "PASS" if not reasons else "FAIL " + ", ".join(reasons)
        failures += bool(reasons)
        print(f"{index:>5} {chain['length']:>6} {chain['inverters']:>9} {chain['parity']:>6} {text} "
              f"{'-' if errors is None else errors:>6}  {result}")

    print(f"shift: {len(inputs)} cycles, longest chain {longest}, delays measured over at least {arguments.window} cycles")
    print(f"flops: {len(structure['flops'])} scan flops, {placed} on chains, {len(missing)} on no chain, "
          f"{len(repeated)} on more than one, {len(structure['other'])} flops or latches without scan")
    accounting = (placed == len(structure["flops"]) and not missing and not repeated
                  and not structure["other"])
    if not accounting:
        failures += 1
        for name in (missing + sorted(repeated) + structure["other"])[:10]:
            print(f"  off chain or repeated: {name}")
    verdict = "PASS" if failures == 0 else "FAIL"
    print(f"scan-sim: {len(chains)} chains, {len(structure['flops'])} flops, {verdict}")
    return 0 if failures == 0 else 1


def command_break(arguments):
    """Moves the SI pin of one flop of a chain to the QN net of a flop of the next chain."""
    netlist = Netlist(arguments.netlist)
    chains = walk(netlist)
    victim_chain = chains[arguments.chain]
    donor_chain = chains[(arguments.chain + 1) % CHAINS]
    victim = victim_chain["flops"][len(victim_chain["flops"]) // 2]
    donor = donor_chain["flops"][len(donor_chain["flops"]) // 2]
    old_net = netlist.net(victim, "SI")
    new_net = netlist.net(donor, "QN")
    start, end = netlist.spans[victim]
    statement = netlist.text[start:end]
    pattern = re.compile(r"\.SI\(\s*" + re.escape(old_net) + r"\s*\)")
    if len(pattern.findall(statement)) != 1:
        raise SystemExit(f"check_scan: cannot find the SI pin of {victim}")
    statement = pattern.sub(lambda _: f".SI({new_net} )", statement)
    with open(arguments.output, "w") as handle:
        handle.write(netlist.text[:start] + statement + netlist.text[end:])
    print(f"break: chain {arguments.chain}, SI of {victim} moved from {old_net} to {new_net}, "
          f"the QN of {donor} on chain {donor_chain['index']}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    step = commands.add_parser("walk")
    step.add_argument("netlist")
    step.add_argument("output")
    step = commands.add_parser("check")
    step.add_argument("walk")
    step.add_argument("stream")
    step.add_argument("--window", type=int, default=64)
    step = commands.add_parser("break")
    step.add_argument("netlist")
    step.add_argument("output")
    step.add_argument("--chain", type=int, default=0)
    arguments = parser.parse_args()
    handlers = {"walk": command_walk, "check": command_check, "break": command_break}
    sys.exit(handlers[arguments.command](arguments))


if __name__ == "__main__":
    main()
