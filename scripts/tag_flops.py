#!/usr/bin/env python3
"""Cache tag state flops of a synthesized ulm netlist: probes for the reset bench and a broken copy."""

import argparse
import re
import sys

ENTRIES = 32
STATES = ("valid", "pending", "drop")
FLOP = re.compile(r"(DFFHQNx\d+_ASAP7_75t_\w+)\s+\\u_tags\.(\w+)\[(\d+)\]\$\S*\s*\(([^;]*)\);")


def pin(body, name):
    match = re.search(r"\." + name + r"\(\s*(\\\S+ |[^()\s]+)\s*\)", body)
    if not match:
        raise SystemExit(f"tag_flops: no single net on pin {name} in: {body.strip()}")
    return match.group(1).strip()


def find(text):
    flops = {state: {} for state in STATES}
    for match in FLOP.finditer(text):
        state, entry = match.group(2), int(match.group(3))
        if state in flops:
            flops[state][entry] = match
    for state in STATES:
        if sorted(flops[state]) != list(range(ENTRIES)):
            raise SystemExit(f"tag_flops: found u_tags.{state} flops {sorted(flops[state])}, "
                             f"not entries 0 to {ENTRIES - 1}")
    return flops


def reference(net):
    # an escaped name ends at white space
    return f"dut.{net} " if net.startswith("\\") else f"dut.{net}"


def command_probes(arguments):
    # Each flop is a QN-only cell with the next state on D, so the state is ~QN. The bench
    # confirms the sense by counting the valid entries after its line fills.
    with open(arguments.netlist) as handle:
        flops = find(handle.read())
    with open(arguments.output, "w") as handle:
        for state in STATES:
            for entry in range(ENTRIES):
                net = pin(flops[state][entry].group(4), "QN")
                handle.write(f"assign tag_{state}[{entry}] = ~{reference(net)};\n")
    print(f"tag_flops: {len(STATES) * ENTRIES} probes written to {arguments.output}")


def command_break(arguments):
    """Each valid flop holds its value while rst_n is low, as if its reset were removed."""
    with open(arguments.netlist) as handle:
        text = handle.read()
    flops = find(text)
    wires = []
    added = []
    pieces = []
    last = 0
    for entry, match in sorted(flops["valid"].items(), key=lambda item: item[1].start()):
        body = match.group(4)
        data, state = pin(body, "D"), pin(body, "QN")
        held = f"ulm_valid_held_{entry}"
        new_body, count = re.subn(r"\.D\(\s*" + re.escape(data) + r"\s*\)", f".D({held})", body)
        if count != 1:
            raise SystemExit(f"tag_flops: cannot move the D pin of u_tags.valid[{entry}]")
        pieces.append(text[last:match.start(4)] + new_body)
        last = match.end(4)
        wires.append(f"  wire {held};\n")
        added.append(f"  assign {held} = rst_n ? {data} : ~{state} ;\n")
    text = "".join(pieces) + text[last:]

    # Icarus wants a net declared before its first use, so the wires go right after the header.
    header = text.index(";", text.index("module ulm")) + 1
    end = text.rindex("endmodule")
    with open(arguments.output, "w") as handle:
        handle.write(text[:header] + "\n" + "".join(wires) + text[header:end] + "".join(added) + text[end:])
    print(f"tag_flops: reset of {ENTRIES} valid flops removed in {arguments.output}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    for name in ("probes", "break"):
        step = commands.add_parser(name)
        step.add_argument("netlist")
        step.add_argument("output")
    arguments = parser.parse_args()
    {"probes": command_probes, "break": command_break}[arguments.command](arguments)
    sys.exit(0)


if __name__ == "__main__":
    main()
