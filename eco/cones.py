#!/usr/bin/env python3
"""Find the registers whose input cones differ between two synthesized netlists, and write the new cones."""
import argparse
import json
import random
import subprocess
import threading
import re
import sys


# LIBERTY
def read_directions(paths):
    directions = {}
    sequential = set()
    functions = {}
    for path in paths:
        cell = None
        pin = None
        depth = 0
        cell_depth = 0
        for line in open(path, errors="replace"):
            text = line.strip()
            match = re.match(r'cell\s*\(\s*"?([\w$]+)"?\s*\)', text)
            if match:
                cell = match.group(1)
                directions.setdefault(cell, {})
                cell_depth = depth
            match = re.match(r'(pin|bus)\s*\(\s*"?([\w$\[\]]+)"?\s*\)', text)
            if match and cell:
                pin = match.group(2)
            match = re.match(r'direction\s*:\s*"?(\w+)"?', text)
            if match and cell and pin:
                directions[cell][pin] = match.group(1)
            match = re.match(r'function\s*:\s*"([^"]*)"', text)
            if match and cell and pin:
                functions.setdefault(cell, {})[pin] = match.group(1)
            if re.match(r'(ff|latch|clock_gating_integrated_cell|statetable)\b', text) and cell:
                sequential.add(cell)
            depth += text.count("{") - text.count("}")
            if cell and depth <= cell_depth:
                cell = None
                pin = None
    return directions, sequential, functions


# NETLIST
def read_netlist(path):
    text = open(path).read()
    text = re.sub(r"//[^\n]*", "", text)
    ports = {}
    instances = {}
    assigns = []
    for statement in text.split(";"):
        statement = " ".join(statement.split())
        if not statement:
            continue
        match = re.match(r"(input|output|inout)\s*(\[\d+:\d+\])?\s*(.+)$", statement)
        if match:
            for name in match.group(3).split(","):
                name = name.strip()
                if match.group(2):
                    high, low = [int(value) for value in match.group(2)[1:-1].split(":")]
                    for index in range(min(high, low), max(high, low) + 1):
                        ports[f"{name}[{index}]"] = match.group(1)
                else:
                    ports[name] = match.group(1)
            continue
        match = re.match(r"assign\s+(.+?)\s*=\s*(.+)$", statement)
        if match:
            assigns.append((match.group(1).strip(), match.group(2).strip()))
            continue
        match = re.match(r"([\w$]+)\s+(\\\S+|[\w$]+)\s*\((.*)\)$", statement)
        if match and match.group(1) not in ("module", "wire", "reg"):
            name = match.group(2).lstrip("\\")
            pins = {}
            for pin, net in re.findall(r"\.([\w$]+)\s*\(\s*((?:\\\S+\s)|[^()]*?)\s*\)", match.group(3)):
                net = net.strip()
                if net.startswith("{"):
                    bits = [bit.strip().lstrip("\\") for bit in net[1:-1].split(",")]
                    for index, bit in enumerate(reversed(bits)):
                        pins[f"{pin}[{index}]"] = bit
                else:
                    pins[pin] = net.lstrip("\\")
            instances[name] = (match.group(1), pins)
    return ports, instances, assigns


# EXACT COMPARISON
def to_smt(function, inputs):
    """Liberty function text as an SMT-LIB term over the given input terms."""
    tokens = re.findall(r"[A-Za-z_][\w]*|[01]|[!*+^()]", function)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "!":
            return f"(not {primary()})"
        if token == "(":
            term = disjunction()
            take()
            return term
        if token == "1":
            return "true"
        if token == "0":
            return "false"
        return inputs[token]

    def conjunction():
        terms = [primary()]
        while peek() == "*":
            take()
            terms.append(primary())
        return terms[0] if len(terms) == 1 else f"(and {' '.join(terms)})"

    def exclusive():
        terms = [conjunction()]
        while peek() == "^":
            take()
            terms.append(conjunction())
        return terms[0] if len(terms) == 1 else f"(xor {' '.join(terms)})"

    def disjunction():
        terms = [exclusive()]
        while peek() == "+":
            take()
            terms.append(exclusive())
        return terms[0] if len(terms) == 1 else f"(or {' '.join(terms)})"

    return disjunction()


class Design:
    def __init__(self, path, library, patterns):
        self.ports, self.instances, assigns = read_netlist(path)
        self.directions, self.sequential, functions = library
        self.patterns = patterns
        self.mask = (1 << patterns) - 1
        self.evaluators = {}
        self.functions = {}
        for master, pins in functions.items():
            for pin, function in pins.items():
                self.functions[(master, pin)] = function
        for master, pins in functions.items():
            for pin, function in pins.items():
                expression = function.replace("!", "~").replace("*", "&").replace("+", "|")
                self.evaluators[(master, pin)] = compile(expression, function, "eval")
        self.alias = {}
        for left, right in assigns:
            self.alias[left.lstrip("\\")] = right.lstrip("\\")
        self.driver = {}
        for name, (master, pins) in self.instances.items():
            for pin, net in pins.items():
                if self.direction(master, pin) == "output" and net:
                    self.driver[self.resolve(net)] = (name, pin)
        self.values = {}

    def direction(self, master, pin):
        cell = self.directions.get(master, {})
        if pin in cell:
            return cell[pin]
        base = re.sub(r"\[\d+\]$", "", pin)
        return cell.get(base, "input")

    def resolve(self, net):
        seen = 0
        while net in self.alias and seen < 100:
            net = self.alias[net]
            seen += 1
        return net

    def boundary(self, name):
        master = self.instances[name][0]
        return (master in self.sequential or not master.startswith("sg13g2_") or master.startswith("sg13g2_IOPad")
                or master.startswith("sg13g2_tie") and ".u_revision." in name)

    def leaf(self, key):
        # The same random patterns for a leaf of the same name in both netlists.
        generator = random.Random(key)
        return generator.getrandbits(self.patterns)

    def value(self, net):
        net = self.resolve(net)
        if net in self.values:
            return self.values[net]
        match = re.match(r"^\d+'[bh](\w+)$", net)
        if match:
            result = self.mask if int(match.group(1), 2 if "'b" in net else 16) else 0
        elif net not in self.driver:
            result = self.leaf("port " + net)
        else:
            name, pin = self.driver[net]
            master, pins = self.instances[name]
            if master.startswith("sg13g2_tie"):
                result = self.mask if master == "sg13g2_tiehi" else 0
            elif self.boundary(name):
                if pin == "Q_N":
                    result = ~self.leaf(f"cell {name} Q") & self.mask
                else:
                    result = self.leaf(f"cell {name} {pin}")
            else:
                inputs = {p: self.value(n) for p, n in pins.items() if self.direction(master, p) != "output"}
                result = eval(self.evaluators[(master, pin)], {}, inputs) & self.mask
        self.values[net] = result
        return result

    def smt(self, net, prefix, lines, leaves, done):
        """Define the net's cone in SMT-LIB, once a net, and give its term."""
        net = self.resolve(net)
        symbol = "|" + prefix + net + "|"
        if net in done:
            return done[net]
        match = re.match(r"^\d+'[bh](\w+)$", net)
        if match:
            term = "true" if int(match.group(1), 2 if "'b" in net else 16) else "false"
        elif net not in self.driver:
            term = leaves.setdefault("port " + net, f"|leaf port {net}|")
        else:
            name, pin = self.driver[net]
            master, pins = self.instances[name]
            if master.startswith("sg13g2_tie"):
                term = "true" if master == "sg13g2_tiehi" else "false"
            elif self.boundary(name):
                key = f"cell {name} Q" if pin == "Q_N" else f"cell {name} {pin}"
                term = leaves.setdefault(key, f"|leaf {key}|")
                if pin == "Q_N":
                    term = f"(not {term})"
            else:
                inputs = {p: self.smt(n, prefix, lines, leaves, done) for p, n in pins.items()
                          if self.direction(master, p) != "output"}
                lines.append(f"(define-fun {symbol} () Bool {to_smt(self.functions[(master, pin)], inputs)})")
                term = symbol
        done[net] = term
        return term

    def cone(self, net, gates):
        net = self.resolve(net)
        if net not in self.driver:
            return
        name, pin = self.driver[net]
        if self.boundary(name) or name in gates:
            return
        gates.add(name)
        master, pins = self.instances[name]
        for p, n in pins.items():
            if self.direction(master, p) != "output":
                self.cone(n, gates)

    def endpoints(self):
        for name, (master, pins) in self.instances.items():
            if self.boundary(name) and not master.startswith("sg13g2_tie"):
                for pin, net in pins.items():
                    if self.direction(master, pin) != "output" and net:
                        yield name, pin, net


def tcl(value):
    """A value as a Tcl word: dicts and lists in braces, names as they are."""
    if isinstance(value, dict):
        return "{" + " ".join(f"{tcl(key)} {tcl(item)}" for key, item in value.items()) + "}"
    if isinstance(value, (list, tuple)):
        return "{" + " ".join(tcl(item) for item in value) + "}"
    text = str(value)
    if re.search(r"[{}\\\s\"]", text):
        raise ValueError(f"name {text} cannot be written as a Tcl word")
    return "{" + text + "}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--old", required=True)
    parser.add_argument("--new", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--patterns", type=int, default=4096)
    parser.add_argument("--scope", nargs="+", required=True, help="instance prefixes of the changed modules")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    sys.setrecursionlimit(1000000)
    threading.stack_size(512 * 1024 * 1024)

    library = read_directions(arguments.liberty)
    old = Design(arguments.old, library, arguments.patterns)
    new = Design(arguments.new, library, arguments.patterns)

    # CHANGED ENDPOINTS
    # An endpoint changes when its input differs in any of the random patterns. The equivalence check of the
    # patched netlist proves the rest.
    old_endpoints = {(name, pin): net for name, pin, net in old.endpoints()}
    new_endpoints = {(name, pin): net for name, pin, net in new.endpoints()}
    # Only the registers of the changed modules are compared, since every output of those modules is a
    # register and the cones of other registers therefore cannot change.
    changed = []
    undecided = []
    # A cone that reaches a new cell, such as a tie cell of the release number, is taken whole even where it
    # gives the old function, so that the cell drives the logic in the layout too.
    added_cells = sorted(name for name in new.instances if name not in old.instances and new.boundary(name))
    for key, net in sorted(new_endpoints.items()):
        if key not in old_endpoints or not key[0].startswith(tuple(arguments.scope)):
            continue
        gates = set()
        new.cone(net, gates)
        reaches_new = any(new.driver.get(new.resolve(n), ("",))[0] in added_cells
                          for gate in gates | {key[0]} for n in new.instances[gate][1].values())
        if reaches_new or new.value(net) != old.value(old_endpoints[key]):
            changed.append(key)
        else:
            undecided.append(key)
    in_scope = len(changed) + len(undecided)
    lines = []
    leaves = {}
    old_done = {}
    new_done = {}
    queries = []
    for key in undecided:
        old_term = old.smt(old_endpoints[key], "old ", lines, leaves, old_done)
        new_term = new.smt(new_endpoints[key], "new ", lines, leaves, new_done)
        queries.append(f"(push 1)(assert (not (= {old_term} {new_term})))(check-sat)(pop 1)")
    script = "\n".join([f"(declare-const {symbol} Bool)" for symbol in leaves.values()] + lines + queries)
    answers = []
    if queries:
        result = subprocess.run(["z3", "-in", "-T:600"], input=script, capture_output=True, text=True)
        answers = result.stdout.split()
    if len(answers) != len(queries):
        sys.exit(f"cones: the solver gave {len(answers)} answers to {len(queries)} queries")
    proved = 0
    for key, answer in zip(undecided, answers):
        if answer == "unsat":
            proved += 1
        else:
            # A difference found, or none proved: the new cone is taken in either case.
            changed.append(key)
    print(f"cones: {in_scope} endpoints in the scope, {proved} proved equal, {len(changed)} changed")
    added = sorted(set(new_endpoints) - set(old_endpoints))
    removed = sorted(set(old_endpoints) - set(new_endpoints))

    # NEW CONES
    gates = set()
    for name, pin in changed + added:
        new.cone(new_endpoints[(name, pin)], gates)
    cells = []
    for name in sorted(gates):
        master, pins = new.instances[name]
        cells.append({"name": name, "master": master,
                      "pins": {pin: new.resolve(net) for pin, net in pins.items()}})
    leaves = {}
    for cell in cells:
        for pin, net in cell["pins"].items():
            if new.direction(cell["master"], pin) == "output" or net in leaves:
                continue
            driver = new.driver.get(net)
            if driver is None:
                leaves[net] = {"kind": "port", "name": net}
            elif driver[0] not in gates:
                leaves[net] = {"kind": "pin", "name": driver[0], "pin": driver[1],
                               "master": new.instances[driver[0]][0]}
    loads = [{"name": name, "pin": pin, "net": new.resolve(new_endpoints[(name, pin)])} for name, pin in changed + added]
    result = {"changed": loads, "added_endpoints": [list(key) for key in added],
               "removed_endpoints": [list(key) for key in removed],
               "added_cells": [{"name": name, "master": new.instances[name][0],
                                "pins": {pin: new.resolve(net) for pin, net in new.instances[name][1].items()}}
                               for name in added_cells],
               "cells": cells, "leaves": leaves}
    json.dump(result, open(arguments.out, "w"), indent=1)
    with open(re.sub(r"\.json$", "", arguments.out) + ".tcl", "w") as channel:
        for key, value in result.items():
            channel.write(f"dict set cones {key} {tcl(value)}\n")
    print(f"cones: {len(changed)} endpoints changed, {len(added)} added, {len(removed)} removed, "
          f"{len(cells)} gates in the new cones, {len(leaves)} leaves, {len(added_cells)} new cells at the boundary")
    for name, pin in changed + added:
        print(f"cones: {name}/{pin}")


if __name__ == "__main__":
    thread = threading.Thread(target=main)
    thread.start()
    thread.join()
