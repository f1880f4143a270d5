#!/usr/bin/env python3
"""Fan-in cone of the buffer write enables in the patched synthesized netlist, cut ahead of the wrapper's scan
gate at the net that is low when a return is taken, written as JSON for logic.tcl.

Usage: cone.py NETLIST LIB_FILES OUTPUT
"""

import gzip
import json
import random
import re
import sys

TARGETS = [f"u_reorder.g_buffer[{k}].u_buffer.u_macro" for k in range(4)]
TARGET_PIN = "wen_in"
PATTERNS = 256


# Liberty: output pin functions and sequential cells
def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as file:
            text = file.read()
        for match in re.finditer(r"\bcell\s*\(\s*\"?([\w]+)\"?\s*\)\s*\{", text):
            name = match.group(1)
            depth, index = 1, match.end()
            while depth:
                brace = re.compile(r"[{}]").search(text, index)
                depth += 1 if brace.group() == "{" else -1
                index = brace.end()
            body = text[match.end():index]
            sequential = bool(re.search(r"\b(ff|latch|clock_gating_integrated_cell)\s*[({:]", body))
            pins = {}
            for pin in re.finditer(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{([^{}]*)", body):
                direction = re.search(r"direction\s*:\s*(\w+)", pin.group(2))
                function = re.search(r"function\s*:\s*\"([^\"]*)\"", pin.group(2))
                pins[pin.group(1)] = (direction.group(1) if direction else None,
                                      function.group(1) if function else None)
            cells[name] = {"sequential": sequential, "pins": pins}
    return cells


# Netlist: one flat module as written by Yosys
def net_name(text):
    text = text.strip()
    if text.startswith("\\"):
        match = re.match(r"\\(\S+)\s*(\[\d+\])?$", text)
        return match.group(1) + (match.group(2) or "")
    return re.sub(r"\s+", "", text)


def read_netlist(path):
    with open(path) as file:
        text = file.read()
    module = re.search(r"\bmodule\s+zdec\s*\((.*?)\);(.*?)\bendmodule", text, re.S)
    body = module.group(2)
    inputs = set()
    for match in re.finditer(r"^\s*input\s+(\[(\d+):(\d+)\]\s*)?(\S+)\s*;", body, re.M):
        name = net_name(match.group(4))
        if match.group(1):
            high, low = int(match.group(2)), int(match.group(3))
            inputs.update(f"{name}[{bit}]" for bit in range(min(high, low), max(high, low) + 1))
        else:
            inputs.add(name)
    aliases = {}
    for match in re.finditer(r"^\s*assign\s+(.+?)\s*=\s*(.+?)\s*;", body, re.M):
        aliases[net_name(match.group(1))] = net_name(match.group(2))
    instances = {}
    pattern = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
    for match in pattern.finditer(body):
        master, name = match.group(1), match.group(2).lstrip("\\")
        if master in ("wire", "input", "output", "assign", "reg", "module"):
            continue
        pins = {}
        for pin in re.finditer(r"\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?=,|$)", match.group(3), re.S):
            pins[pin.group(1)] = net_name(pin.group(2))
        instances[name] = (master, pins)
    return inputs, aliases, instances


def resolve(aliases, net):
    seen = set()
    while net in aliases and net not in seen:
        seen.add(net)
        net = aliases[net]
    return net


def evaluate(function, values, mask):
    expression = function.replace("!", " ~").replace("*", " & ").replace("+", " | ")
    expression = re.sub(r"\b([A-Za-z_]\w*)\b", lambda match: f"values['{match.group(1)}']", expression)
    return eval(expression) & mask


def main():
    netlist, lib_list, output = sys.argv[1:4]
    with open(lib_list) as file:
        libraries = read_liberty(file.read().split())
    inputs, aliases, instances = read_netlist(netlist)

    drivers = {}
    for name, (master, pins) in instances.items():
        cell = libraries.get(master)
        for pin, net in pins.items():
            net = resolve(aliases, net)
            if cell is None or cell["pins"].get(pin, (None,))[0] == "output":
                if cell is not None or pin.endswith("_out"):
                    drivers[net] = (name, pin)

    # Cone, from the write enables back to registers, ports and constants
    targets = {}
    for name in TARGETS:
        if name not in instances:
            sys.exit(f"cone: {name} is not in {netlist}")
        targets[f"{name}/{TARGET_PIN}"] = resolve(aliases, instances[name][1][TARGET_PIN])
    cells, leaves, order = {}, {}, []

    def visit(net):
        if net in leaves or any(net == cell["output"] for cell in cells.values()):
            return
        if re.fullmatch(r"\d+'[bh][01]", net):
            leaves[net] = {"kind": "constant", "value": int(net[-1])}
            return
        if net in inputs:
            leaves[net] = {"kind": "port", "port": net}
            return
        if net not in drivers:
            sys.exit(f"cone: {net} has no driver")
        name, pin = drivers[net]
        master, pins = instances[name]
        cell = libraries.get(master)
        if cell is None or cell["sequential"]:
            leaves[net] = {"kind": "register", "instance": name, "pin": pin}
            return
        connections = {pin_name: resolve(aliases, pin_net) for pin_name, pin_net in pins.items()}
        cells[name] = {"master": master, "output": net, "output_pin": pin, "pins": connections}
        for pin_name, pin_net in connections.items():
            if pin_name != pin:
                visit(pin_net)
        order.append(name)

    sys.setrecursionlimit(10000)
    for net in targets.values():
        visit(net)

    # Signatures under random leaves with scan_en low, to find the net that carries the write itself, ahead of
    # the scan gate, for the other loads of the return valid register
    generator = random.Random(1)
    mask = (1 << PATTERNS) - 1
    values, scan_dependent = {}, set()
    for net, leaf in leaves.items():
        if leaf["kind"] == "constant":
            values[net] = mask if leaf["value"] else 0
        elif leaf.get("port") == "scan_en":
            values[net] = 0
            scan_dependent.add(net)
        else:
            values[net] = generator.getrandbits(PATTERNS)
    for name in order:
        cell = cells[name]
        function = libraries[cell["master"]]["pins"][cell["output_pin"]][1]
        operands = {pin: values[net] for pin, net in cell["pins"].items() if pin != cell["output_pin"]}
        values[cell["output"]] = evaluate(function, operands, mask)
        if any(net in scan_dependent for pin, net in cell["pins"].items() if pin != cell["output_pin"]):
            scan_dependent.add(cell["output"])
    enables = {values[net] for net in targets.values()}
    if len(enables) != 1:
        sys.exit("cone: the four write enables differ")
    enable = enables.pop()
    write_inverted = None
    for name in order:
        net = cells[name]["output"]
        if net not in scan_dependent and values[net] == enable ^ mask:
            write_inverted = net
            break
    if write_inverted is None:
        sys.exit("cone: no net of the cone is low exactly when a return is taken, ahead of the scan gate")

    # Only the cone of that net is new logic: the scan gate and the decode of the taken return stay as they are.
    cells, leaves, order = {}, {}, []
    visit(write_inverted)

    with open(output, "w") as file:
        json.dump({"targets": targets, "cells": [dict(cells[name], name=name) for name in order],
                   "leaves": leaves, "write_inverted": write_inverted}, file, indent=1)
    print(f"cone: {len(cells)} cells and {len(leaves)} leaves into {write_inverted}, low when a return is taken")
    for master in sorted({cell["master"] for cell in cells.values()}):
        print(f"  {master}: {sum(cell['master'] == master for cell in cells.values())}")


if __name__ == "__main__":
    main()
