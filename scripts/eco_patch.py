#!/usr/bin/env python3
# ---------------------------------------------------------------
# eco_patch.py  Functional patch from a resynthesized netlist
# ---------------------------------------------------------------
"""Compares the routed netlist with the netlist of the changed RTL and
writes the smallest patch that makes the first compute the second.

Both netlists are simulated with the same random values on their ports,
register outputs and macro outputs. An input of a register, clock gate or
macro, or an output port, whose values differ is rewired. Its new logic is
copied from the new netlist, gate by gate, down to nets that the routed
netlist already computes (equal or complement values), so unchanged logic
is reused. Logic that drives nothing afterwards is removed.
"""

import argparse
import gzip
import os
import re
import sys
from collections import defaultdict

import numpy as np

WORDS = 256
SEQ_SUFFIX = re.compile(r"\$_[A-Za-z0-9]+(?:_[A-Za-z0-9]+)*_$")


# ---------------------------------------------------------------
# Liberty
# ---------------------------------------------------------------
def group_end(text, start):
    depth = 0
    for index in range(start, len(text)):
        char = text[index]
        if char == "{":
            depth += 1
        elif char == "}":
            depth -= 1
            if depth == 0:
                return index
    raise ValueError("unbalanced Liberty group")


def flat_body(body):
    out = []
    depth = 0
    for char in body:
        if char == "{":
            depth += 1
        elif char == "}":
            depth -= 1
        elif depth == 0:
            out.append(char)
    return "".join(out)


def read_liberty(paths, wanted):
    cells = {}
    cell_start = re.compile(r"\bcell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{")
    pin_start = re.compile(r"\b(pin|bus)\s*\(\s*\"?([\w\[\]]+)\"?\s*\)\s*\{")
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for found in cell_start.finditer(text):
            name = found.group(1)
            if name not in wanted or name in cells:
                continue
            end = group_end(text, found.end() - 1)
            body = text[found.end():end]
            sequential = bool(re.search(r"\b(ff|latch|statetable)\s*\(|clock_gating_integrated_cell", body))
            pins = {}
            functions = {}
            buses = set()
            for pin in pin_start.finditer(body):
                pin_end = group_end(body, pin.end() - 1)
                own = flat_body(body[pin.end():pin_end])
                direction = re.search(r"direction\s*:\s*\"?(\w+)", own)
                if not direction:
                    continue
                pins[pin.group(2)] = direction.group(1)
                if pin.group(1) == "bus":
                    buses.add(pin.group(2))
                function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", own)
                if function and direction.group(1) == "output":
                    functions[pin.group(2)] = function.group(1)
            cells[name] = {"seq": sequential, "pins": pins, "func": functions, "bus": buses}
    missing = sorted(set(wanted) - set(cells))
    return cells, missing


def compile_function(expression, inputs):
    """A Liberty function as a Python expression over numpy words."""
    tokens = re.findall(r"[A-Za-z_]\w*|[()!*&+|^']|\S", expression)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = peek()
        if token == "!":
            take()
            return "(~%s)" % primary()
        if token == "(":
            take()
            inner = disjunction()
            if take() != ")":
                raise ValueError(expression)
            result = "(%s)" % inner
        elif token in ("0", "1"):
            take()
            result = "ONES" if token == "1" else "ZEROS"
        else:
            name = take()
            if name not in inputs:
                raise ValueError("unknown pin %s in %s" % (name, expression))
            result = "v[%d]" % inputs.index(name)
        while peek() == "'":
            take()
            result = "(~%s)" % result
        return result

    def conjunction():
        terms = [primary()]
        while peek() is not None and peek() not in (")", "+", "|", "^"):
            if peek() in ("*", "&"):
                take()
            terms.append(primary())
        return " & ".join(terms)

    def exclusive():
        terms = [conjunction()]
        while peek() == "^":
            take()
            terms.append(conjunction())
        return " ^ ".join("(%s)" % term for term in terms)

    def disjunction():
        terms = [exclusive()]
        while peek() in ("+", "|"):
            take()
            terms.append(exclusive())
        return " | ".join("(%s)" % term for term in terms)

    code = disjunction()
    if position != len(tokens):
        raise ValueError("unparsed function %s" % expression)
    return eval("lambda v, ONES, ZEROS: " + code)


# ---------------------------------------------------------------
# Netlist
# ---------------------------------------------------------------
class Netlist:
    def __init__(self):
        self.inputs = []
        self.outputs = []
        self.ranges = {}
        self.insts = {}        # name -> (master, {pin: net})
        self.drivers = {}      # net -> (inst, pin) or ("", port)
        self.loads = defaultdict(list)


def split_tokens(text):
    return re.findall(r"\\\S+|[A-Za-z_][\w$]*(?:\s*\[\s*\d+\s*\])?|\d+'[bh][0-9a-fA-F]+|\d+|[(){}.,;:\[\]]|\S", text)


def net_name(token):
    if token.startswith("\\"):
        return token[1:]
    return re.sub(r"\s+", "", token)


def read_netlist(path, cells):
    netlist = Netlist()
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    tokens = split_tokens(text)
    statement = []
    for token in tokens:
        if token == ";":
            parse_statement(netlist, statement, cells)
            statement = []
        else:
            statement.append(token)
    for name, (master, pins) in netlist.insts.items():
        cell = cells.get(master)
        for pin, nets in pins.items():
            for bit, net in nets:
                key = pin if bit is None else "%s[%d]" % (pin, bit)
                direction = cell["pins"].get(pin, "input") if cell else "input"
                if direction == "output":
                    netlist.drivers[net] = (name, key)
                else:
                    netlist.loads[net].append((name, key))
    for port in netlist.inputs:
        netlist.drivers[port] = ("", port)
    for port in netlist.outputs:
        netlist.loads[port].append(("", port))
    return netlist


def expand(netlist, name):
    if name in netlist.ranges:
        high, low = netlist.ranges[name]
        step = -1 if high >= low else 1
        return ["%s[%d]" % (name, bit) for bit in range(high, low + step, step)]
    return [name]


def parse_statement(netlist, tokens, cells):
    if not tokens:
        return
    head = tokens[0]
    if head == "endmodule":
        tokens = tokens[1:]
        if not tokens:
            return
        head = tokens[0]
    if head == "module":
        return
    if head in ("input", "output", "wire", "inout"):
        rest = tokens[1:]
        bounds = None
        if rest and rest[0] == "[":
            bounds = (int(rest[1]), int(rest[3]))
            rest = rest[5:]
        names = [net_name(token) for token in rest if token != ","]
        for name in names:
            if bounds:
                netlist.ranges[name] = bounds
            if head == "input":
                netlist.inputs.extend(expand(netlist, name))
            elif head == "output":
                netlist.outputs.extend(expand(netlist, name))
        return
    if head == "assign":
        raise ValueError("assign statements are not expected")
    master = head
    name = net_name(tokens[1])
    pins = {}
    index = 2
    if tokens[index] != "(":
        raise ValueError("unparsed instance %s" % " ".join(tokens[:6]))
    index += 1
    while index < len(tokens) and tokens[index] != ")":
        if tokens[index] == ",":
            index += 1
            continue
        if tokens[index] != ".":
            raise ValueError("unparsed pin in %s" % name)
        pin = tokens[index + 1]
        index += 3
        expression = []
        depth = 1
        while True:
            token = tokens[index]
            if token == "(":
                depth += 1
            elif token == ")":
                depth -= 1
                if depth == 0:
                    break
            expression.append(token)
            index += 1
        index += 1
        bits = []
        for token in expression:
            if token in ("{", "}", ","):
                continue
            if re.match(r"\d+'b[01]$", token):
                bits.append("1'b" + token[-1])
            else:
                bits.extend(expand(netlist, net_name(token)))
        cell = cells.get(master)
        if not bits:
            continue
        if cell and pin in cell["bus"] or len(bits) > 1:
            width = len(bits)
            pins[pin] = [(width - 1 - offset, net) for offset, net in enumerate(bits)]
        else:
            pins[pin] = [(None, bits[0])]
    netlist.insts[name] = (master, pins)


def masters_of(path):
    masters = set()
    with open(path) as handle:
        for line in handle:
            found = re.match(r"\s*([A-Za-z]\w*)\s+\\?\S+\s*\(", line)
            if found and found.group(1) not in ("module", "input", "output", "wire"):
                masters.add(found.group(1))
    return masters


# ---------------------------------------------------------------
# Netlists for the equivalence check
# ---------------------------------------------------------------
def write_netlist(path, netlist, cells, insts, drop_ports):
    """insts: name -> (master, {pin: [(bit, net)]})"""
    def escape(name):
        return "\\%s " % name
    inputs = [port for port in netlist.inputs if not any(re.match(p, port) for p in drop_ports)]
    outputs = [port for port in netlist.outputs if not any(re.match(p, port) for p in drop_ports)]
    nets = set()
    for master, pins in insts.values():
        for bits in pins.values():
            for _, net in bits:
                if not net.startswith("1'b"):
                    nets.add(net)
    ports = set(inputs) | set(outputs)
    with open(path, "w") as out:
        out.write("module pbuf(%s);\n" % ", ".join(escape(port) for port in inputs + outputs))
        for port in inputs:
            out.write("  input %s;\n" % escape(port))
        for port in outputs:
            out.write("  output %s;\n" % escape(port))
        for net in sorted(nets - ports):
            out.write("  wire %s;\n" % escape(net))
        for name, (master, pins) in sorted(insts.items()):
            connections = []
            for pin, bits in pins.items():
                if len(bits) == 1 and bits[0][0] is None:
                    expression = bits[0][1] if bits[0][1].startswith("1'b") else escape(bits[0][1])
                else:
                    ordered = sorted(bits, key=lambda item: -item[0])
                    expression = "{%s}" % ", ".join(
                        net if net.startswith("1'b") else escape(net) for _, net in ordered)
                connections.append(".%s(%s)" % (pin, expression))
            out.write("  %s %s(%s);\n" % (master, escape(name), ", ".join(connections)))
        out.write("endmodule\n")


# ---------------------------------------------------------------
# Simulation
# ---------------------------------------------------------------
def base_name(netlist, cells, inst):
    master = netlist.insts[inst][0]
    if cells[master]["seq"]:
        return SEQ_SUFFIX.sub("", inst)
    return inst


def source_key(netlist, cells, inst, pin):
    if inst == "":
        return ("port", pin)
    return (base_name(netlist, cells, inst), pin)


class Stimulus:
    def __init__(self, seed):
        self.generator = np.random.default_rng(seed)
        self.values = {}

    def value(self, key):
        if key not in self.values:
            self.values[key] = self.generator.integers(0, 2 ** 63, size=WORDS, dtype=np.uint64) * np.uint64(2) \
                + self.generator.integers(0, 2, size=WORDS, dtype=np.uint64)
        return self.values[key]


def simulate(netlist, cells, stimulus, constants):
    ones = np.full(WORDS, np.uint64(0xFFFFFFFFFFFFFFFF))
    zeros = np.zeros(WORDS, dtype=np.uint64)
    values = {"1'b1": ones, "1'b0": zeros}
    waiting = {}
    ready = []
    consumers = defaultdict(list)
    compiled = {}
    for net, (inst, pin) in netlist.drivers.items():
        if inst == "":
            values[net] = ones if constants.get(pin) == 1 else zeros if constants.get(pin) == 0 \
                else stimulus.value(("port", pin))
            continue
        master = netlist.insts[inst][0]
        if cells[master]["seq"] or pin not in cells[master]["func"]:
            values[net] = stimulus.value(source_key(netlist, cells, inst, pin))
    for inst, (master, pins) in netlist.insts.items():
        cell = cells.get(master)
        if cell is None or cell["seq"] or not cell["func"]:
            continue
        inputs = [pin for pin, direction in cell["pins"].items() if direction == "input"]
        count = 0
        for pin in inputs:
            if pin in pins:
                net = pins[pin][0][1]
                if net not in values:
                    consumers[net].append(inst)
                    count += 1
        waiting[inst] = count
        if count == 0:
            ready.append(inst)
    done = 0
    while ready:
        inst = ready.pop()
        master, pins = netlist.insts[inst]
        cell = cells[master]
        inputs = [pin for pin, direction in cell["pins"].items() if direction == "input"]
        operands = [values[pins[pin][0][1]] if pin in pins else zeros for pin in inputs]
        for pin, function in cell["func"].items():
            if pin not in pins:
                continue
            key = (master, pin)
            if key not in compiled:
                compiled[key] = compile_function(function, inputs)
            result = compiled[key](operands, ones, zeros)
            if not isinstance(result, np.ndarray):
                result = np.full(WORDS, np.uint64(result))
            net = pins[pin][0][1]
            values[net] = result
            for consumer in consumers.get(net, []):
                waiting[consumer] -= 1
                if waiting[consumer] == 0:
                    ready.append(consumer)
        done += 1
    stuck = [inst for inst, count in waiting.items() if count > 0]
    if stuck:
        raise RuntimeError("%d gates not evaluated (a loop or an undriven net), such as %s" % (len(stuck), stuck[:3]))
    return values


def sinks_of(netlist, cells, skip_ports):
    """Compared inputs: every input of a register, clock gate or macro
    (clock and scan pins aside) and every output port."""
    sinks = {}
    for inst, (master, pins) in netlist.insts.items():
        cell = cells.get(master)
        if cell is None or not cell["seq"] and cell["func"]:
            continue
        base = base_name(netlist, cells, inst) if cell else inst
        for pin, nets in pins.items():
            if cell["pins"].get(pin) != "input" or pin in ("CLK", "clk", "SI", "SE") and master.startswith("SDFH"):
                continue
            if pin in ("CLK", "clk"):
                continue
            for bit, net in nets:
                key = pin if bit is None else "%s[%d]" % (pin, bit)
                sinks[(base, key)] = (inst, key, net)
    for port in netlist.outputs:
        if not any(re.match(pattern, port) for pattern in skip_ports):
            sinks[("port", port)] = ("", port, port)
    return sinks


# ---------------------------------------------------------------
# Rectification at internal nets
# ---------------------------------------------------------------
class Cones:
    """Combinational gates of a netlist in topological order, with the
    fanout cone and the compared inputs behind each net."""

    def __init__(self, netlist, cells, sinks):
        self.netlist = netlist
        self.cells = cells
        self.gates = {}
        for inst, (master, pins) in netlist.insts.items():
            cell = cells.get(master)
            if cell is None or cell["seq"] or not cell["func"]:
                continue
            inputs = [pin for pin, direction in cell["pins"].items() if direction == "input"]
            self.gates[inst] = (master, inputs)
        self.sink_of_pin = {}
        for key, (inst, pin, net) in sinks.items():
            self.sink_of_pin[(inst, pin)] = key
        self.order = {}
        indegree = {}
        for inst, (master, inputs) in self.gates.items():
            pins = netlist.insts[inst][1]
            indegree[inst] = sum(1 for pin in inputs if pin in pins
                                 and netlist.drivers.get(pins[pin][0][1], ("", ""))[0] in self.gates)
        ready = [inst for inst, count in indegree.items() if count == 0]
        while ready:
            inst = ready.pop()
            self.order[inst] = len(self.order)
            for net in self.outputs(inst):
                for load, _ in netlist.loads.get(net, []):
                    if load in indegree:
                        indegree[load] -= 1
                        if indegree[load] == 0:
                            ready.append(load)

    def outputs(self, inst):
        master, pins = self.netlist.insts[inst]
        return [nets[0][1] for pin, nets in pins.items() if self.cells[master]["pins"].get(pin) == "output"]

    def fanout(self, net, limit):
        gates = set()
        sinks = set()
        stack = [net]
        seen = {net}
        while stack:
            current = stack.pop()
            for load, pin in self.netlist.loads.get(current, []):
                if load in self.gates:
                    if load not in gates:
                        gates.add(load)
                        if len(gates) > limit:
                            return None, None
                        for output in self.outputs(load):
                            if output not in seen:
                                seen.add(output)
                                stack.append(output)
                elif (load, pin) in self.sink_of_pin:
                    sinks.add(self.sink_of_pin[(load, pin)])
        return sorted(gates, key=self.order.get), sinks

    def evaluate(self, gates, values, overrides, ones, zeros, compiled, pin_overrides=None):
        local = dict(overrides)
        pin_overrides = pin_overrides or {}
        for inst in gates:
            master, inputs = self.gates[inst]
            pins = self.netlist.insts[inst][1]
            operands = []
            for pin in inputs:
                if (inst, pin) in pin_overrides:
                    operands.append(pin_overrides[(inst, pin)])
                elif pin in pins:
                    net = pins[pin][0][1]
                    operands.append(local[net] if net in local else values[net])
                else:
                    operands.append(zeros)
            for pin, function in self.cells[master]["func"].items():
                if pin not in pins:
                    continue
                key = (master, pin)
                if key not in compiled:
                    compiled[key] = compile_function(function, inputs)
                result = compiled[key](operands, ones, zeros)
                if not isinstance(result, np.ndarray):
                    result = np.full(len(ones), np.uint64(result))
                local[pins[pin][0][1]] = result
        return local


def rectify(start, new, cells, start_sinks, new_sinks, start_values, new_values, remaining, added_outputs, limit=4000):
    """Start nets whose new value, taken from a net of the new netlist,
    makes every compared input behind them equal to the new netlist.
    Chosen greedily, most fixed inputs first; returns (net, new net,
    complemented) for each, and the inputs that none fixed."""
    width = len(next(iter(start_values.values())))
    ones = np.full(width, np.uint64(0xFFFFFFFFFFFFFFFF))
    zeros = np.zeros(width, dtype=np.uint64)
    cones = Cones(start, cells, start_sinks)
    compiled = {}
    values = dict(start_values)
    expected = {key: new_values[new_sinks[key][2]] for key in start_sinks if key in new_sinks}

    # Candidate nets of the new netlist: the fanin of its changed inputs
    pool = []
    stack = [new_sinks[key][2] for key in remaining]
    seen = set(stack)
    while stack:
        net = stack.pop()
        driver = new.drivers.get(net)
        if driver is None:
            continue
        pool.append(net)
        inst, _ = driver
        if inst == "" or cells[new.insts[inst][0]]["seq"] or not cells[new.insts[inst][0]]["func"]:
            continue
        master, pins = new.insts[inst]
        for pin, nets in pins.items():
            if cells[master]["pins"].get(pin) == "input" and nets[0][1] not in seen:
                seen.add(nets[0][1])
                stack.append(nets[0][1])
    pool_values = np.stack([new_values[net] for net in pool])

    chosen = []
    remaining = set(remaining)
    while remaining:
        # Start nets in the fanin of the inputs still to fix
        candidates = []
        stack = [start_sinks[key][2] for key in remaining]
        seen = set(stack)
        while stack:
            net = stack.pop()
            driver = start.drivers.get(net)
            if driver is None or driver[0] not in cones.gates:
                continue
            if not net.startswith("clknet"):
                candidates.append(net)
            master, pins = start.insts[driver[0]]
            for pin, nets in pins.items():
                if cells[master]["pins"].get(pin) == "input" and nets[0][1] not in seen:
                    seen.add(nets[0][1])
                    stack.append(nets[0][1])
        best = None
        for net in candidates:
            if any(load[0] == "" for load in start.loads.get(net, [])):
                continue
            gates, sinks = cones.fanout(net, limit)
            if gates is None or not sinks & remaining:
                continue
            if best is not None and len(sinks & remaining) < len(best[3]):
                continue
            checks = [(start_sinks[key][2], expected[key]) for key in sinks if key in expected]
            outcome = []
            for forced in (zeros, ones):
                local = cones.evaluate(gates, values, {net: forced}, ones, zeros, compiled)
                good = ones.copy()
                for sink_net, wanted in checks:
                    good &= ~((local[sink_net] if sink_net in local else values[sink_net]) ^ wanted)
                outcome.append(good)
            if not np.all((outcome[0] | outcome[1]) == ones):
                continue
            must_one = outcome[1] & ~outcome[0]
            must_zero = outcome[0] & ~outcome[1]
            match = np.all((pool_values & must_one) == must_one, axis=1) & np.all((pool_values & must_zero) == 0, axis=1)
            inverse = np.all((~pool_values & must_one) == must_one, axis=1) & np.all((~pool_values & must_zero) == 0, axis=1)
            found = None
            for index in list(np.nonzero(match)[0]):
                found = (pool[index], False)
                break
            if found is None:
                for index in list(np.nonzero(inverse)[0]):
                    found = (pool[index], True)
                    break
            if found is None:
                continue
            fixed = sinks & remaining
            if best is None or len(fixed) > len(best[3]) or (len(fixed) == len(best[3]) and len(gates) < len(best[4])):
                best = (net, found[0], found[1], fixed, gates)
        if best is None:
            break
        net, source, inverted, fixed, gates = best
        value = ~new_values[source] if inverted else new_values[source]
        plan = refine(cones, start, net, value, gates, values, expected, start_sinks, added_outputs,
                      ones, zeros, compiled)
        values.update(cones.evaluate(gates, values, {}, ones, zeros, compiled,
                                     {load: choice[1] for load, choice in plan.items()}))
        chosen.append((net, source, inverted, gates, plan))
        remaining -= fixed
    return chosen, remaining


# Each load of a rectified net keeps the net, takes the new value, or
# takes a two-input gate of the net and an added register. The cheapest
# assignment that keeps every compared input right is used, so that
# loads that only need the register do not wait for the new logic.
GATE_CHOICES = [("AND2x2_ASAP7_75t_L", lambda a, b: a & b), ("OR2x2_ASAP7_75t_L", lambda a, b: a | b),
                ("NAND2xp5_ASAP7_75t_L", lambda a, b: ~(a & b)), ("NOR2xp33_ASAP7_75t_L", lambda a, b: ~(a | b))]


def refine(cones, start, net, value, gates, values, expected, start_sinks, added_outputs, ones, zeros, compiled):
    loads = [tuple(load) for load in start.loads.get(net, [])]
    plan = {load: ("new", value, 2) for load in loads}
    if len(loads) > 3 or not added_outputs:
        return plan
    old = values[net]
    options = [("keep", old, 0), ("new", value, 2)]
    for base, register in added_outputs.items():
        for master, function in GATE_CHOICES:
            for flipped in (False, True):
                operand = ~old if flipped else old
                options.append((("gate", master, flipped, base), function(operand, register), 1 + flipped))
    sink_pins = {(start_sinks[key][0], start_sinks[key][1]): key for key in start_sinks}
    checks = []
    for inst in gates:
        for output in cones.outputs(inst):
            for load, pin in start.loads.get(output, []):
                if (load, pin) in sink_pins and sink_pins[(load, pin)] in expected:
                    checks.append((sink_pins[(load, pin)], output))
    direct = [(sink_pins[load], load) for load in loads if load in sink_pins and sink_pins[load] in expected]
    best = None
    stack = [(0, [])]
    while stack:
        index, picked = stack.pop()
        cost = sum(option[2] for option in picked)
        if best is not None and cost >= best[0]:
            continue
        if index < len(loads):
            for option in options:
                stack.append((index + 1, picked + [option]))
            continue
        overrides = {load: option[1] for load, option in zip(loads, picked)}
        local = cones.evaluate(gates, values, {}, ones, zeros, compiled, overrides)
        good = all(np.array_equal(local.get(output, values[output]), expected[key]) for key, output in checks) \
            and all(np.array_equal(overrides[load], expected[key]) for key, load in direct)
        if good:
            best = (cost, picked)
    if best is None:
        return plan
    return {load: option for load, option in zip(loads, best[1])}


# ---------------------------------------------------------------
# Patch
# ---------------------------------------------------------------
def balanced(value):
    ones = int(sum(bin(int(word)).count("1") for word in value))
    return min(ones, WORDS * 64 - ones) >= 8


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True, help="netlist of the routed database")
    parser.add_argument("--new", required=True, help="netlist of the changed RTL")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--skip-port", nargs="*", default=[], help="output ports not compared (regex)")
    parser.add_argument("--scan-map", nargs=2, default=[r"^DFFHQNx(\d)_ASAP7_75t_(\w+)$", r"SDFHx\1_ASAP7_75t_\2"])
    parser.add_argument("--force", help="inputs (INSTANCE/PIN, one a line) whose logic is copied whole, "
                        "and start nets (net NAME) that are never reused")
    parser.add_argument("--whole", action="store_true", help="copy the logic of every changed input whole")
    parser.add_argument("--rectify", action="store_true",
                        help="give new values to internal nets of the start netlist where that fixes the changed inputs")
    parser.add_argument("--prefix", default="eco1_")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--candidate", help="the patched netlist, written for the equivalence check")
    parser.add_argument("--golden", help="the new netlist, written alike")
    arguments = parser.parse_args()

    wanted = masters_of(arguments.start) | masters_of(arguments.new)
    cells, _ = read_liberty(arguments.liberty, wanted)
    start = read_netlist(arguments.start, cells)
    new = read_netlist(arguments.new, cells)
    unknown = sorted({master for master, pins in list(start.insts.values()) + list(new.insts.values())
                      if master not in cells and pins})
    if unknown:
        sys.exit("eco_patch: no Liberty for %s" % ", ".join(unknown[:10]))

    # Two draws: a net is reused only where both agree
    stimulus = Stimulus(arguments.seed)
    second = Stimulus(arguments.seed + 1000)
    start_values = simulate(start, cells, stimulus, {})
    new_values = simulate(new, cells, stimulus, {})
    start_second = simulate(start, cells, second, {})
    new_second = simulate(new, cells, second, {})

    # Registers and macros of both, by base name
    def sequential(netlist):
        table = {}
        for inst, (master, pins) in netlist.insts.items():
            cell = cells.get(master)
            if cell and (cell["seq"] or not cell["func"]) and pins:
                table[base_name(netlist, cells, inst)] = inst
        return table
    start_seq = sequential(start)
    new_seq = sequential(new)
    added = sorted(set(new_seq) - set(start_seq))
    dropped = sorted(set(start_seq) - set(new_seq))
    if dropped:
        sys.exit("eco_patch: %d registers or macros of the start netlist are gone, such as %s" % (len(dropped), dropped[:5]))

    # A register that the first synthesis merged into an equal one, and the
    # second kept, is read as that one
    def data_net(netlist, inst):
        return netlist.insts[inst][1]["D"][0][1] if "D" in netlist.insts[inst][1] else None
    start_by_data = {}
    for base, inst in start_seq.items():
        net = data_net(start, inst)
        if net is not None and net in start_values:
            start_by_data.setdefault(start_values[net].tobytes(), base)
    merged = {}
    for base in added:
        net = data_net(new, new_seq[base])
        if net is not None and new_values[net].tobytes() in start_by_data:
            merged[base] = start_by_data[new_values[net].tobytes()]
    if merged:
        for base, partner in merged.items():
            stimulus.values[(base, "QN")] = stimulus.value((partner, "QN"))
            second.values[(base, "QN")] = second.value((partner, "QN"))
        new_values = simulate(new, cells, stimulus, {})
        new_second = simulate(new, cells, second, {})
        added = [base for base in added if base not in merged]

    forced = set()
    shunned = set()
    if arguments.force:
        with open(arguments.force) as handle:
            for line in handle:
                if line.startswith("net "):
                    shunned.add(line.split()[1])
                elif line.strip() and not line.startswith("#"):
                    base, pin = line.strip().rsplit("/", 1)
                    forced.add((base, pin))

    start_sinks = sinks_of(start, cells, arguments.skip_port)
    new_sinks = sinks_of(new, cells, arguments.skip_port)
    changed = []
    for key, (inst, pin, net) in sorted(new_sinks.items()):
        if key[0] in merged:
            continue
        if key[0] in added or key in forced:
            changed.append(key)
            continue
        if key not in start_sinks:
            sys.exit("eco_patch: input %s/%s has no counterpart in the start netlist" % key)
        start_net = start_sinks[key][2]
        if not np.array_equal(new_values[net], start_values[start_net]) \
                or not np.array_equal(new_second[net], start_second[start_net]):
            changed.append(key)
    unknown_forced = forced - set(new_sinks)
    if unknown_forced:
        sys.exit("eco_patch: forced inputs not found: %s" % sorted(unknown_forced)[:5])

    # Nets of the start netlist by value, the earliest driver first
    by_value = {}
    for net in start.drivers:
        inst, pin = start.drivers[net]
        if inst == "" or net not in start_values:
            continue
        if any(load[0] == "" for load in start.loads.get(net, [])):
            continue
        master = start.insts[inst][0]
        if master.startswith(("ICG", "CKINV", "TIE")) or net.startswith("clknet"):
            continue
        if net in shunned:
            continue
        by_value.setdefault(start_values[net].tobytes() + start_second[net].tobytes(), net)

    # Internal nets that take the change, where the option allows. Nets
    # behind them take new values, so none of them is reused.
    targets = []
    if arguments.rectify:
        joined_start = {net: np.concatenate([start_values[net], start_second[net]]) for net in start_values}
        joined_new = {net: np.concatenate([new_values[net], new_second[net]]) for net in new_values}
        plain = [key for key in changed if key[0] not in added and key not in forced]
        added_outputs = {base: joined_new[new.insts[new_seq[base]][1]["QN"][0][1]] for base in added
                         if "QN" in new.insts[new_seq[base]][1]}
        targets, unfixed = rectify(start, new, cells, start_sinks, new_sinks, joined_start, joined_new, plain,
                                   added_outputs)
        settled = set(plain) - unfixed
        changed = [key for key in changed if key not in settled]
        stale = set()
        for net, _, _, gates, _ in targets:
            for inst in gates:
                master, pins = start.insts[inst]
                stale.update(nets[0][1] for pin, nets in pins.items() if cells[master]["pins"].get(pin) == "output")
        by_value = {key: net for key, net in by_value.items() if net not in stale}
        del joined_start, joined_new

    # ---------------------------------------------------------------
    # Copy gates from the new netlist
    # ---------------------------------------------------------------
    created_insts = []      # (name, master)
    created_nets = []
    connections = []        # (inst, pin, net)
    counter = [0]
    memo = {True: {}, False: {}}
    flop_outputs = {}
    new_flops = []          # [instance, scan master, base, clock siblings]

    def fresh(kind):
        counter[0] += 1
        return "%s%s_%d" % (arguments.prefix, kind, counter[0])

    def new_net():
        net = fresh("net")
        created_nets.append(net)
        return net

    def start_source_net(base, pin):
        inst = start_seq[merged.get(base, base)]
        pins = start.insts[inst][1]
        name = pin.split("[")[0]
        bit = int(pin.split("[")[1][:-1]) if "[" in pin else None
        for pin_bit, net in pins.get(name, []):
            if pin_bit == bit:
                return net
        net = new_net()
        connections.append((inst, pin, net))
        pins.setdefault(name, []).append((bit, net))
        return net

    def flop_output(base):
        if base not in flop_outputs:
            inst = new_seq[base]
            master = new.insts[inst][0]
            scan_master = re.sub(arguments.scan_map[0], arguments.scan_map[1], master)
            net = new_net()
            flop_outputs[base] = net
            new_flops.append([inst, scan_master, base])
            connections.append((inst, "QN", net))
        return flop_outputs[base]

    # An input port is read after its port buffer
    def port_net(port):
        loads = start.loads.get(port, [])
        if len(loads) == 1 and loads[0][0]:
            inst = loads[0][0]
            master, pins = start.insts[inst]
            if master.startswith("BUF") and "Y" in pins:
                return pins["Y"][0][1]
        return port

    def make_tie(high):
        gate = fresh("tie")
        net = new_net()
        created_insts.append((gate, "TIEHIx1_ASAP7_75t_L" if high else "TIELOx1_ASAP7_75t_L"))
        connections.append((gate, "H" if high else "L", net))
        return net

    def complement(net):
        return (~new_values[net]).tobytes() + (~new_second[net]).tobytes()

    def realize(net, reuse):
        table = memo[reuse]
        if net in table:
            return table[net]
        if net in ("1'b0", "1'b1"):
            table[net] = make_tie(net == "1'b1")
            return table[net]
        if net not in new.drivers:
            sys.exit("eco_patch: net %s of the new netlist has no driver" % net)
        inst, pin = new.drivers[net]
        value = new_values[net]
        key = value.tobytes() + new_second[net].tobytes()
        cell = cells[new.insts[inst][0]] if inst else None
        source = inst == "" or cell["seq"] or not cell["func"]
        if inst == "":
            result = port_net(pin)
        elif reuse and not source and balanced(value) and key in by_value:
            result = by_value[key]
        elif source:
            base = base_name(new, cells, inst)
            result = flop_output(base) if base in added else start_source_net(base, pin)
        elif reuse and balanced(value) and complement(net) in by_value:
            result = new_net()
            gate = fresh("inv")
            created_insts.append((gate, "INVx1_ASAP7_75t_L"))
            connections.append((gate, "A", by_value[complement(net)]))
            connections.append((gate, "Y", result))
        else:
            result = copy_gate(inst, pin, reuse)
        table[net] = result
        return result

    def copy_gate(inst, output_pin, reuse):
        master, pins = new.insts[inst]
        gate = fresh("cell")
        created_insts.append((gate, master))
        result = None
        for pin, nets in pins.items():
            if cells[master]["pins"].get(pin) == "output":
                net = new_net()
                memo[reuse][nets[0][1]] = net
                connections.append((gate, pin, net))
                if pin == output_pin:
                    result = net
        for pin, nets in pins.items():
            if cells[master]["pins"].get(pin) != "output":
                connections.append((gate, pin, realize(nets[0][1], reuse)))
        return result

    rewired = []            # (inst, pin, old net, new net)
    for key in changed:
        inst, pin, net = new_sinks[key]
        target = realize(net, key not in forced and not arguments.whole)
        if key[0] in added:
            flop_output(key[0])
            connections.append((new_seq[key[0]], pin, target))
            continue
        start_inst, start_pin, start_net = start_sinks[key]
        if start_inst == "":
            sys.exit("eco_patch: output port %s changed; ports are not patched" % start_pin)
        rewired.append((start_inst, start_pin, start_net, target))
    def inverter(net):
        gate = fresh("inv")
        result = new_net()
        created_insts.append((gate, "INVx1_ASAP7_75t_L"))
        connections.append((gate, "A", net))
        connections.append((gate, "Y", result))
        return result

    for net, source, inverted, _, plan in targets:
        for (inst, pin), choice in plan.items():
            kind = choice[0]
            if kind == "keep":
                continue
            if kind == "new":
                target = realize(source, True)
                if inverted:
                    if "inverted" not in memo:
                        memo["inverted"] = {}
                    if source not in memo["inverted"]:
                        memo["inverted"][source] = inverter(target)
                    target = memo["inverted"][source]
            else:
                _, master, flipped, base = kind
                operand = inverter(net) if flipped else net
                gate = fresh("gate")
                target = new_net()
                created_insts.append((gate, master))
                connections.append((gate, "A", operand))
                connections.append((gate, "B", flop_output(base)))
                connections.append((gate, "Y", target))
            rewired.append((inst, pin, net, target))
    for base in added:
        flop_output(base)
        inst = new_seq[base]
        for pin in ("D",):
            if not any(c[0] == inst and c[1] == pin for c in connections):
                sys.exit("eco_patch: added register %s has no data input" % inst)

    # Clock siblings of each added flop: scan flops of the start netlist
    # whose registers share its clock net in the new netlist
    clock_loads = defaultdict(list)
    for inst, (master, pins) in new.insts.items():
        if cells[master]["seq"] and "CLK" in pins:
            clock_loads[pins["CLK"][0][1]].append(inst)
    for flop in new_flops:
        inst = flop[0]
        clock = new.insts[inst][1]["CLK"][0][1]
        siblings = []
        for other in clock_loads[clock]:
            other_base = base_name(new, cells, other)
            if other_base in start_seq and start.insts[start_seq[other_base]][0].startswith("SDFH"):
                siblings.append(start_seq[other_base])
        if not siblings:
            sys.exit("eco_patch: added register %s has no clock sibling" % inst)
        flop.append(siblings)

    # ---------------------------------------------------------------
    # Dead logic of the start netlist
    # ---------------------------------------------------------------
    load_count = {net: len(loads) for net, loads in start.loads.items()}
    original_count = dict(load_count)
    for inst, pin, old, target in rewired:
        load_count[old] -= 1
    used_start_nets = [net for (_, _, net) in connections] + [net for (_, _, _, net) in rewired]
    for net in used_start_nets:
        if net in start.drivers:
            load_count[net] = load_count.get(net, 0) + 1
    used_start_nets = {net for net in used_start_nets if net in start.drivers}

    def outputs_of(inst):
        master, pins = start.insts[inst]
        return [nets[0][1] for pin, nets in pins.items() if cells[master]["pins"].get(pin) == "output"]
    combinational = [inst for inst, (master, pins) in start.insts.items()
                     if master in cells and not cells[master]["seq"] and cells[master]["func"] and pins]
    live = [inst for inst in combinational
            if not all(original_count.get(net, 0) == 0 for net in outputs_of(inst))]
    gone = set()
    progress = True
    while progress:
        progress = False
        for inst in live:
            if inst in gone or not all(load_count.get(net, 0) == 0 for net in outputs_of(inst)):
                continue
            gone.add(inst)
            progress = True
            master, pins = start.insts[inst]
            for pin, nets in pins.items():
                if cells[master]["pins"].get(pin) == "input" and nets[0][1] in load_count:
                    load_count[nets[0][1]] -= 1
    removed = sorted(gone)

    # ---------------------------------------------------------------
    # Patch for the layout
    # ---------------------------------------------------------------
    def tcl(text):
        return "{%s}" % text

    created = {name for name, _ in created_insts} | {flop[0] for flop in new_flops}
    members = defaultdict(set)
    for inst, pin, net in connections:
        members[net].add(inst)
    for inst, pin, old, net in rewired:
        members[net].add(inst)
    neighbours = defaultdict(set)
    for net, insts in members.items():
        anchors = set(insts)
        driver = start.drivers.get(net)
        if driver and driver[0] and driver[0] not in gone:
            anchors.add(driver[0])
        for load in start.loads.get(net, []):
            if load[0] and load[0] not in gone:
                anchors.add(load[0])
        for inst in insts:
            if inst in created:
                neighbours[inst] |= anchors - {inst}

    with open(arguments.tcl, "w") as out:
        out.write("# Generated by scripts/eco_patch.py; do not edit\n")
        out.write("set eco_nets {\n%s}\n" % "".join("  %s\n" % tcl(net) for net in created_nets))
        out.write("set eco_cells {\n%s}\n" % "".join("  {%s %s}\n" % (tcl(name), master)
                                                      for name, master in created_insts))
        out.write("set eco_flops {\n%s}\n" % "".join(
            "  {%s %s {%s}}\n" % (tcl(flop[0]), flop[1], " ".join(tcl(s) for s in sorted(flop[3])))
            for flop in new_flops))
        out.write("set eco_connect {\n%s}\n" % "".join(
            "  {%s %s %s}\n" % (tcl(inst), tcl(pin), tcl(net)) for inst, pin, net in connections))
        out.write("set eco_rewire {\n%s}\n" % "".join(
            "  {%s %s %s %s}\n" % (tcl(inst), tcl(pin), tcl(old), tcl(net)) for inst, pin, old, net in rewired))
        out.write("set eco_remove {\n%s}\n" % "".join("  %s\n" % tcl(inst) for inst in removed))
        out.write("set eco_neighbours {\n%s}\n" % "".join(
            "  {%s {%s}}\n" % (tcl(inst), " ".join(tcl(n) for n in sorted(neighbours[inst])))
            for inst in [name for name, _ in created_insts] + [flop[0] for flop in new_flops]))

    # ---------------------------------------------------------------
    # Netlists for the equivalence check
    # ---------------------------------------------------------------
    if arguments.candidate:
        rename = {inst: new_seq[base] for base, inst in start_seq.items() if base in new_seq}
        insts = {}
        for inst, (master, pins) in start.insts.items():
            if inst in gone or not pins or master not in cells:
                continue
            insts[rename.get(inst, inst)] = (master, {pin: list(bits) for pin, bits in pins.items()})
        def connect(inst, pin, net):
            name = pin.split("[")[0]
            bit = int(pin.split("[")[1][:-1]) if "[" in pin else None
            bits = [item for item in insts[inst][1].get(name, []) if item[0] != bit]
            insts[inst][1][name] = bits + [(bit, net)]
        for name, master in created_insts:
            insts[name] = (master, {})
        for flop in new_flops:
            master = new.insts[flop[0]][0]
            sibling = flop[3][0]
            clock = start.insts[sibling][1]["CLK"][0][1]
            insts[flop[0]] = (master, {"CLK": [(None, clock)]})
        for inst, pin, net in connections:
            connect(rename.get(inst, inst), pin, net)
        for inst, pin, old, net in rewired:
            connect(rename.get(inst, inst), pin, net)
        write_netlist(arguments.candidate, start, cells, insts, arguments.skip_port)

        # The patched netlist against the new one on a third draw, every
        # compared input, before the equivalence check proves it
        check = read_netlist(arguments.candidate, cells)
        third = Stimulus(arguments.seed + 2000)
        for base, partner in merged.items():
            third.values[(base, "QN")] = third.value((partner, "QN"))
        check_values = simulate(check, cells, third, {})
        golden_values = simulate(new, cells, third, {})
        check_sinks = sinks_of(check, cells, arguments.skip_port)
        differ = [key for key, (_, _, net) in new_sinks.items() if key[0] not in merged
                  and (key not in check_sinks or not np.array_equal(check_values[check_sinks[key][2]], golden_values[net]))]
        if differ:
            sys.exit("eco_patch: the patched netlist differs from the new one at %d inputs, such as %s" % (len(differ), differ[:5]))
        if os.environ.get("ECO_DEBUG"):
            check = read_netlist(arguments.candidate, cells)
            other = Stimulus(7)
            if os.environ["ECO_DEBUG"].endswith(".json"):
                import json
                failing = json.load(open(os.environ["ECO_DEBUG"]))["diagnosis"]["failing"][int(os.environ.get("ECO_CEX", "0"))]
                for leaf, bit in failing["leaves"].items():
                    leaf_inst, leaf_pin = leaf.rsplit(":", 1)
                    leaf_key = (SEQ_SUFFIX.sub("", leaf_inst), "QN") if leaf_pin == "q" else ("port", leaf_inst)
                    other.values[leaf_key] = np.full(WORDS, np.uint64(0xFFFFFFFFFFFFFFFF) if bit else np.uint64(0))
            check_values = simulate(check, cells, other, {})
            new_values = simulate(new, cells, other, {})
            bad = 0
            for reuse in (True, False):
                for net, copy in memo[reuse].items():
                    if net.startswith("1'b") or copy not in check_values:
                        continue
                    if not np.array_equal(check_values[copy], new_values[net]):
                        bad += 1
                        if bad < 15:
                            print("debug: %s -> %s reuse=%s driver %s copy driver %s" % (net, copy, reuse, new.drivers.get(net), check.drivers.get(copy)))
            print("debug: %d realized nets differ" % bad)
            check_sinks = sinks_of(check, cells, arguments.skip_port)
            for key in changed:
                golden_net = new_sinks[key][2]
                cand = check_sinks.get(key)
                if cand is None:
                    print("debug: sink %s/%s missing in candidate" % key)
                    continue
                if not np.array_equal(check_values[cand[2]], new_values[golden_net]):
                    print("debug: sink %s/%s differs: candidate net %s golden net %s realized %s forced %s" % (
                        key[0], key[1], cand[2], golden_net, memo[key not in forced].get(golden_net), key in forced))
    if arguments.golden:
        insts = {}
        for inst, (master, pins) in new.insts.items():
            insts[inst] = (master, {pin: list(bits) for pin, bits in pins.items()})
        for base, partner in merged.items():
            inst = new_seq[base]
            output = insts[inst][1]["QN"][0][1]
            partner_output = insts[new_seq[partner]][1]["QN"][0][1]
            del insts[inst]
            for name, (master, pins) in insts.items():
                for pin, bits in pins.items():
                    pins[pin] = [(bit, partner_output if net == output else net) for bit, net in bits]
        write_netlist(arguments.golden, new, cells, insts, arguments.skip_port)

    with open(arguments.report, "w") as out:
        def line(text):
            out.write(text + "\n")
            print("eco_patch: " + text)
        line("compared inputs       %d" % len(new_sinks))
        line("changed inputs        %d (%d forced whole)" % (len(changed), len(forced)))
        line("added registers       %d (%s)" % (len(added), ", ".join(added)))
        line("merged registers      %d (%s)" % (len(merged), ", ".join("%s as %s" % item for item in merged.items())))
        line("gates copied          %d" % len(created_insts))
        line("nets created          %d" % len(created_nets))
        line("inputs rewired        %d" % len(rewired))
        line("gates removed         %d" % len(removed))
        line("start nets reused     %d" % len(used_start_nets))
        line("nets rectified        %d" % len(targets))
        for net, source, inverted, gates, plan in targets:
            out.write("rectified %s from %s%s, %d gates behind it\n" % (net, "~" if inverted else "", source, len(gates)))
            for (inst, pin), choice in sorted(plan.items()):
                kind = choice[0]
                text = kind if isinstance(kind, str) else "%s of %s%s and %s" % (
                    kind[1], "~" if kind[2] else "", net, kind[3])
                out.write("  load %s/%s: %s\n" % (inst, pin, text))
        for key in changed:
            out.write("changed %s/%s\n" % key)


if __name__ == "__main__":
    main()
