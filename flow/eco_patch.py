#!/usr/bin/env python3
"""Functional ECO patch from the released routed top and the resynthesized patched netlist.

Both netlists are read from connection dumps (flow/eco_dump.tcl). Every net of both is simulated on
the same random values of the registers, blocks and input ports, so that a register whose next state
has changed, and every net of the patched netlist that already exists in the routed database, are
found by their signatures. The cones of the changed registers are copied in down to nets that exist,
the released gates that nothing reads any more are removed, and the new scan flops are stitched into
one chain. The result is a Tcl file of plain database commands and a JSON summary.
"""

import argparse
import fnmatch
import gzip
import hashlib
import json
import math
import random
import re
import sys
from collections import defaultdict

WORDS = 4096
MASK = (1 << WORDS) - 1


# liberty functions
def open_text(path):
    if path.endswith(".gz"):
        return gzip.open(path, "rt")
    return open(path)


def liberty_cells(paths):
    cells = {}
    for path in paths:
        text = open_text(path).read()
        for match in re.finditer(r"\n\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)\s*\{", text):
            name = match.group(1)
            start = match.end()
            depth = 1
            position = start
            while depth:
                brace = re.compile(r"[{}]").search(text, position)
                depth += 1 if brace.group() == "{" else -1
                position = brace.end()
            body = text[start:position]
            sequential = bool(re.search(r"\b(ff|latch|statetable|clock_gating_integrated_cell)\b", body))
            pins = {}
            for pin in re.finditer(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body):
                pin_start = pin.end()
                depth = 1
                pin_end = pin_start
                while depth:
                    brace = re.compile(r"[{}]").search(body, pin_end)
                    depth += 1 if brace.group() == "{" else -1
                    pin_end = brace.end()
                pin_body = body[pin_start:pin_end]
                direction = re.search(r"direction\s*:\s*\"?(\w+)", pin_body)
                function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", pin_body)
                clock = re.search(r"\bclock\s*:\s*true", pin_body)
                pins[pin.group(1)] = {
                    "direction": direction.group(1) if direction else "input",
                    "function": function.group(1) if function else None,
                    "clock": bool(clock),
                }
            cells[name] = {"sequential": sequential, "pins": pins}
    return cells


def compile_function(text):
    tokens = re.findall(r"[A-Za-z_]\w*|[01]|[()!'*&+|^]", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "(":
            value = sum_of()
            take()
        elif token == "!":
            value = f"(M ^ {primary()})"
        elif token == "0":
            value = "0"
        elif token == "1":
            value = "M"
        else:
            value = f"v['{token}']"
        while peek() == "'":
            take()
            value = f"(M ^ {value})"
        return value

    def product():
        value = primary()
        while peek() is not None and peek() not in (")", "+", "|", "^"):
            if peek() in ("*", "&"):
                take()
            value = f"({value} & {primary()})"
        return value

    def exclusive():
        value = product()
        while peek() == "^":
            take()
            value = f"({value} ^ {product()})"
        return value

    def sum_of():
        value = exclusive()
        while peek() in ("+", "|"):
            take()
            value = f"({value} | {exclusive()})"
        return value

    source = sum_of()
    return eval(f"lambda v, M: {source}")


# netlist dumps
class Netlist:
    def __init__(self, path):
        self.ports = {}
        self.insts = {}
        self.nets = defaultdict(list)
        inst = None
        for line in open(path):
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "port":
                self.ports[fields[1]] = (fields[2], fields[3])
            elif fields[0] == "inst":
                inst = fields[1]
                self.insts[inst] = {
                    "master": fields[2],
                    "x": int(fields[3]),
                    "y": int(fields[4]),
                    "status": fields[5],
                    "pins": {},
                    "dirs": {},
                }
            elif fields[0] == "pin":
                self.insts[inst]["pins"][fields[1]] = fields[2]
                self.insts[inst]["dirs"][fields[1]] = fields[3]
        for name, item in self.insts.items():
            for pin, net in item["pins"].items():
                self.nets[net].append((name, pin))
        for port, (direction, net) in self.ports.items():
            self.nets[net].append(("port", port))

    def driver(self, net):
        for inst, pin in self.nets.get(net, []):
            if inst == "port":
                if self.ports[pin][0] == "INPUT":
                    return ("port", pin)
            elif self.insts[inst]["dirs"][pin] == "OUTPUT":
                return (inst, pin)
        return None

    def loads(self, net):
        result = []
        for inst, pin in self.nets.get(net, []):
            if inst == "port":
                if self.ports[pin][0] == "OUTPUT":
                    result.append((inst, pin))
            elif self.insts[inst]["dirs"][pin] != "OUTPUT":
                result.append((inst, pin))
        return result


def register_key(name):
    return re.sub(r"\$_\w+_$", "", name)


def leaf_value(key):
    seed = int.from_bytes(hashlib.sha256(key.encode()).digest()[:8], "little")
    generator = random.Random(seed)

    def word(width, ones, tries):
        value = generator.getrandbits(width)
        for _ in range(tries - 1):
            if ones:
                value |= generator.getrandbits(width)
            else:
                value &= generator.getrandbits(width)
        return value

    # A quarter of the words are unbiased; the rest lean to ones or zeros, at 7/8 and at 63/64, so
    # that wide AND and OR terms, such as a test of 72 bits for zero, also take both values.
    parts = [(WORDS // 4, True, 1), (WORDS // 8, True, 3), (WORDS // 8, False, 3),
             (WORDS // 4, True, 6), (WORDS // 4, False, 6)]
    value = 0
    shift = 0
    for width, ones, tries in parts:
        value |= word(width, ones, tries) << shift
        shift += width
    return value


class Design:
    def __init__(self, netlist, cells, constant_ports):
        self.netlist = netlist
        self.cells = cells
        self.kind = {}
        for name, item in netlist.insts.items():
            cell = cells.get(item["master"])
            if cell is None:
                self.kind[name] = "block"
            elif cell["sequential"]:
                self.kind[name] = "register"
            else:
                self.kind[name] = "logic"
        self.value = {}
        self.key = {}
        for port, (direction, net) in netlist.ports.items():
            if direction == "INPUT":
                key = "port:" + port
                self.key[net] = key
                self.value[net] = 0 if port in constant_ports else leaf_value(key)
        for name, item in netlist.insts.items():
            if self.kind[name] == "logic":
                continue
            for pin, net in item["pins"].items():
                if item["dirs"][pin] == "OUTPUT":
                    key = register_key(name) + "/" + pin
                    self.key[net] = key
                    self.value[net] = leaf_value(key)
        self.simulate()

    def simulate(self):
        functions = {}
        pending = {}
        readers = defaultdict(list)
        for name, item in self.netlist.insts.items():
            if self.kind[name] != "logic":
                continue
            inputs = [net for pin, net in item["pins"].items() if item["dirs"][pin] != "OUTPUT"]
            pending[name] = len(inputs)
            for net in inputs:
                readers[net].append(name)
        ready = [name for name, count in pending.items() if count == 0]
        for net in list(self.value):
            for name in readers.get(net, []):
                pending[name] -= 1
                if pending[name] == 0:
                    ready.append(name)
        # nets that nothing drives read 0
        for net in self.netlist.nets:
            if net not in self.value and self.netlist.driver(net) is None:
                self.value[net] = 0
                for name in readers.get(net, []):
                    pending[name] -= 1
                    if pending[name] == 0:
                        ready.append(name)
        evaluated = 0
        while ready:
            name = ready.pop()
            item = self.netlist.insts[name]
            cell = self.cells[item["master"]]
            values = {pin: self.value[net] for pin, net in item["pins"].items() if item["dirs"][pin] != "OUTPUT"}
            for pin, net in item["pins"].items():
                if item["dirs"][pin] != "OUTPUT":
                    continue
                text = cell["pins"][pin]["function"]
                if text not in functions:
                    functions[text] = compile_function(text)
                self.value[net] = functions[text](values, MASK)
                for reader in readers.get(net, []):
                    pending[reader] -= 1
                    if pending[reader] == 0:
                        ready.append(reader)
            evaluated += 1
        left = [name for name, count in pending.items() if count > 0]
        if left:
            sys.exit(f"eco_patch: {len(left)} gates not evaluated (a loop or an unread net), e.g. {left[:3]}")
        return evaluated

    def sinks(self):
        result = {}
        for name, item in self.netlist.insts.items():
            if self.kind[name] == "logic":
                continue
            cell = self.cells.get(item["master"])
            for pin, net in item["pins"].items():
                if item["dirs"][pin] == "OUTPUT":
                    continue
                if pin in ("SI", "SE") and self.kind[name] == "register" and item["master"].startswith("SDF"):
                    continue
                result[(register_key(name), pin)] = net
        for port, (direction, net) in self.netlist.ports.items():
            if direction == "OUTPUT":
                result[("port", port)] = net
        return result


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--released", required=True)
    parser.add_argument("--patched", required=True)
    parser.add_argument("--chain", type=int, required=True)
    parser.add_argument("--inserted", nargs="*", default=[])
    parser.add_argument("--prefix", default="eco1_")
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--summary", required=True)
    parser.add_argument("--frozen", required=True)
    args = parser.parse_args()

    cells = liberty_cells(args.liberty)
    released_netlist = Netlist(args.released)
    patched_netlist = Netlist(args.patched)
    released = Design(released_netlist, cells, ())
    patched = Design(patched_netlist, cells, ())
    print(f"released: {len(released_netlist.insts)} cells, patched: {len(patched_netlist.insts)} cells")

    # registers, blocks and outputs whose inputs changed
    released_sinks = released.sinks()
    patched_sinks = patched.sinks()
    released_by_key = {register_key(name): name for name in released_netlist.insts}
    patched_by_key = {register_key(name): name for name in patched_netlist.insts if patched.kind[name] != "logic"}
    changed = []
    for sink, net in sorted(patched_sinks.items()):
        # ports that layout adds, such as the scan outputs, are not compared
        if sink[0] == "port" and any(fnmatch.fnmatchcase(sink[1], pattern) for pattern in args.inserted):
            continue
        if sink[0] != "port" and sink[0] not in released_by_key:
            changed.append(sink)
            continue
        old_net = released_sinks.get(sink)
        if old_net is None:
            sys.exit(f"eco_patch: pin {sink} of the patched netlist has no twin in the database")
        if patched.value[net] != released.value[old_net]:
            changed.append(sink)
    gone = sorted(key for key, name in released_by_key.items()
                  if released.kind[name] != "logic" and key not in patched_by_key)
    added_registers = sorted({sink[0] for sink in changed if sink[0] != "port" and sink[0] not in released_by_key})
    changed_pins = [sink for sink in changed if sink[0] == "port" or sink[0] in released_by_key]
    print(f"changed pins: {len(changed_pins)}, new registers: {len(added_registers)}, registers gone: {len(gone)}")
    for sink in changed_pins:
        print(f"  changed {sink[0]}/{sink[1]}")
    for key in added_registers:
        print(f"  new {key}")
    if gone:
        sys.exit(f"eco_patch: registers of the database are gone from the patched netlist: {gone[:5]}")
    if any(sink[0] == "port" for sink in changed_pins):
        sys.exit("eco_patch: an output port changed; the patch handles register and block inputs only")

    # nets of the database by signature; clock nets only serve clock pins
    clock_nets = set()
    frontier = [net for port, (direction, net) in released_netlist.ports.items()
                if port in ("clk_core", "clk_fabric", "tck")]
    while frontier:
        net = frontier.pop()
        if net in clock_nets:
            continue
        clock_nets.add(net)
        for inst, pin in released_netlist.loads(net):
            if inst == "port":
                continue
            item = released_netlist.insts[inst]
            cell = cells.get(item["master"])
            if cell is None:
                continue
            if released.kind[inst] == "logic" or item["master"].startswith("ICG"):
                if cell["pins"].get(pin, {}).get("clock") or released.kind[inst] == "logic":
                    for out_pin, out_net in item["pins"].items():
                        if item["dirs"][out_pin] == "OUTPUT":
                            frontier.append(out_net)
    by_signature = defaultdict(list)
    for net, value in released.value.items():
        if net in released_netlist.nets and released_netlist.driver(net) is not None:
            by_signature[value].append(net)

    def location(netlist, inst):
        item = netlist.insts[inst]
        return (item["x"], item["y"])

    def net_points(net):
        points = []
        for inst, pin in released_netlist.nets.get(net, []):
            if inst != "port":
                points.append(location(released_netlist, inst))
        return points

    # cone copy, from each changed pin down to nets that the database already has
    new_cells = {}
    net_map = {}
    new_nets = set()
    clock_pins = []

    def patched_cell_of(net):
        return patched_netlist.driver(net)

    def map_net(net, clock):
        if (net, clock) in net_map:
            return net_map[(net, clock)]
        candidates = [n for n in by_signature.get(patched.value[net], []) if (n in clock_nets) == clock]
        if candidates:
            net_map[(net, clock)] = ("old", candidates)
            return net_map[(net, clock)]
        driver = patched_cell_of(net)
        if driver is None:
            sys.exit(f"eco_patch: net {net} of the patched netlist has no driver and no twin")
        inst, pin = driver
        if inst != "port" and patched.kind[inst] == "logic":
            new_cells.setdefault(inst, {})
            for in_pin, in_net in patched_netlist.insts[inst]["pins"].items():
                if patched_netlist.insts[inst]["dirs"][in_pin] != "OUTPUT":
                    new_cells[inst][in_pin] = map_net(in_net, False)
        elif inst == "port" or register_key(inst) in released_by_key:
            sys.exit(f"eco_patch: net {net} comes from {inst}/{pin} but has no twin in the database")
        new_nets.add(net)
        net_map[(net, clock)] = ("new", net)
        return net_map[(net, clock)]

    pin_targets = {}
    for sink in changed_pins:
        inst = patched_by_key[sink[0]]
        pin_targets[sink] = map_net(patched_sinks[sink], False)
    register_pins = {}
    for key in added_registers:
        inst = patched_by_key[key]
        item = patched_netlist.insts[inst]
        cell = cells[item["master"]]
        register_pins[key] = {}
        for pin, net in item["pins"].items():
            if item["dirs"][pin] == "OUTPUT":
                continue
            clock = cell["pins"][pin]["clock"]
            register_pins[key][pin] = map_net(net, clock)
    print(f"cells to copy: {len(new_cells)}, new nets: {len(new_nets)}")

    # places: each new cell at the mean of what it connects to, released cells first
    place = {}
    net_of_new = defaultdict(list)
    for inst, pins in new_cells.items():
        for pin, target in pins.items():
            net_of_new[inst].append(target)
        for pin, net in patched_netlist.insts[inst]["pins"].items():
            if patched_netlist.insts[inst]["dirs"][pin] == "OUTPUT":
                net_of_new[inst].append(("new", net))
    for key, pins in register_pins.items():
        inst = patched_by_key[key]
        # scan enable and released clock nets reach everywhere and do not place a cell
        for pin, target in pins.items():
            if pin != "SE" and not (pin == "CLK" and target[0] == "old"):
                net_of_new[inst].append(target)
        for pin, net in patched_netlist.insts[inst]["pins"].items():
            if patched_netlist.insts[inst]["dirs"][pin] == "OUTPUT":
                net_of_new[inst].append(("new", net))
    readers_of_new = defaultdict(list)
    for inst, targets in net_of_new.items():
        for target in targets:
            if target[0] == "new":
                readers_of_new[target[1]].append(inst)
    for sink, target in pin_targets.items():
        if target[0] == "new":
            readers_of_new[target[1]].append(("old", released_by_key[sink[0]]))

    def old_points(target):
        if target[0] != "old":
            return []
        net = target[1][0]
        points = net_points(net)
        return points if len(points) <= 40 else []

    for inst in net_of_new:
        points = []
        for target in net_of_new[inst]:
            points += old_points(target)
            if target[0] == "new":
                for reader in readers_of_new[target[1]]:
                    if isinstance(reader, tuple):
                        points.append(location(released_netlist, reader[1]))
        place[inst] = points
    anchors = {inst: points for inst, points in place.items() if points}
    position = {}
    for inst, points in anchors.items():
        position[inst] = (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))
    for iteration in range(20):
        for inst in net_of_new:
            neighbours = list(anchors.get(inst, []))
            for target in net_of_new[inst]:
                if target[0] != "new":
                    continue
                for reader in readers_of_new[target[1]]:
                    if not isinstance(reader, tuple) and reader != inst and reader in position:
                        neighbours.append(position[reader])
                driver = patched_cell_of(target[1])
                if driver and driver[0] != inst and driver[0] in position:
                    neighbours.append(position[driver[0]])
            if neighbours:
                position[inst] = (sum(p[0] for p in neighbours) / len(neighbours),
                                  sum(p[1] for p in neighbours) / len(neighbours))
    missing = [inst for inst in net_of_new if inst not in position]
    if missing:
        sys.exit(f"eco_patch: no place found for {missing[:5]}")

    # each copied input takes the twin net nearest to its cell
    def nearest(candidates, point):
        def distance(net):
            points = net_points(net) or [(0, 0)]
            return min(abs(p[0] - point[0]) + abs(p[1] - point[1]) for p in points)
        return min(sorted(candidates), key=distance)

    # names in the database
    names = {}
    counter = 0
    for inst in sorted(new_cells):
        counter += 1
        names[inst] = f"{args.prefix}cell_{counter}"
    for key in added_registers:
        names[patched_by_key[key]] = patched_by_key[key]
    net_names = {}
    counter = 0
    for net in sorted(new_nets):
        counter += 1
        net_names[net] = f"{args.prefix}net_{counter}"

    def database_net(target, point):
        if target[0] == "new":
            return net_names[target[1]]
        return nearest(target[1], point)

    # scan twin of each new register
    def scan_master(master):
        match = re.match(r"^DFF([HL])QNx(\d)_ASAP7_75t_(R|L|SL)$", master)
        if match:
            return f"SDF{match.group(1)}x{match.group(2)}_ASAP7_75t_{match.group(3)}"
        return master

    # the released gates that nothing reads once the changed pins are moved
    load_count = defaultdict(int)
    for net in released_netlist.nets:
        load_count[net] = len(released_netlist.loads(net))
    used_old = set()
    for inst, pins in new_cells.items():
        for pin, target in pins.items():
            if target[0] == "old":
                used_old.add(database_net(target, position[inst]))
    for key, pins in register_pins.items():
        for pin, target in pins.items():
            if target[0] == "old":
                used_old.add(database_net(target, position[patched_by_key[key]]))
    for sink, target in pin_targets.items():
        if target[0] == "old":
            used_old.add(database_net(target, location(released_netlist, released_by_key[sink[0]])))
    for net in used_old:
        load_count[net] += 1
    removed = []
    work = []
    for sink in changed_pins:
        inst = released_by_key[sink[0]]
        net = released_netlist.insts[inst]["pins"][sink[1]]
        load_count[net] -= 1
        work.append(net)
    while work:
        net = work.pop()
        if load_count[net] > 0 or net in clock_nets:
            continue
        driver = released_netlist.driver(net)
        if driver is None or driver[0] == "port" or released.kind[driver[0]] != "logic":
            continue
        inst = driver[0]
        item = released_netlist.insts[inst]
        outputs = [n for p, n in item["pins"].items() if item["dirs"][p] == "OUTPUT"]
        if any(load_count[n] > 0 for n in outputs) or inst in removed:
            continue
        removed.append(inst)
        for pin, in_net in item["pins"].items():
            if item["dirs"][pin] != "OUTPUT":
                load_count[in_net] -= 1
                work.append(in_net)
    print(f"released cells removed: {len(removed)}")

    # the scan chain: the link nearest to the new registers takes them
    chain_port = f"scan_out[{args.chain}]"
    chain_port_escaped = f"scan_out\\[{args.chain}\\]"
    port_entry = released_netlist.ports.get(chain_port) or released_netlist.ports.get(chain_port_escaped)
    if port_entry is None:
        sys.exit(f"eco_patch: no port {chain_port}")
    links = []
    net = port_entry[1]
    previous = ("port", chain_port)
    steps = 0
    while True:
        steps += 1
        driver = released_netlist.driver(net)
        if driver is None or driver[0] == "port":
            break
        inst = driver[0]
        item = released_netlist.insts[inst]
        if item["master"].startswith("SDF"):
            links.append((inst, net, previous))
            previous = (inst, "SI")
            net = item["pins"]["SI"]
        else:
            inputs = [n for p, n in item["pins"].items() if item["dirs"][p] != "OUTPUT"]
            if len(inputs) != 1:
                sys.exit(f"eco_patch: chain {args.chain} passes through {inst} with {len(inputs)} inputs")
            previous = (inst, [p for p in item["pins"] if item["dirs"][p] != "OUTPUT"][0])
            net = inputs[0]
        if steps > 100000:
            sys.exit("eco_patch: the scan chain does not end")
    print(f"chain {args.chain}: {len(links)} flops")
    new_flops = [patched_by_key[key] for key in added_registers
                 if scan_master(patched_netlist.insts[patched_by_key[key]]["master"]).startswith("SDF")]
    stitch = None
    if new_flops:
        centre = (sum(position[f][0] for f in new_flops) / len(new_flops),
                  sum(position[f][1] for f in new_flops) / len(new_flops))
        best = None
        for flop, net, load in links:
            if load[0] == "port" or not released_netlist.insts[load[0]]["master"].startswith("SDF"):
                continue
            if released_netlist.insts[load[0]]["pins"].get("SI") != net:
                continue
            # a synchronizer's stage feeds the next one and nothing else, so such a pair stays whole
            feed = released_netlist.insts[load[0]]["pins"].get("D")
            for depth in range(4):
                driver = released_netlist.driver(feed)
                if driver is None or driver[0] == "port" or released.kind[driver[0]] != "logic":
                    break
                inputs = [n for p, n in released_netlist.insts[driver[0]]["pins"].items()
                          if released_netlist.insts[driver[0]]["dirs"][p] != "OUTPUT"]
                if len(inputs) != 1:
                    break
                feed = inputs[0]
            if feed == net:
                continue
            a = location(released_netlist, flop)
            b = location(released_netlist, load[0])
            distance = abs(a[0] - centre[0]) + abs(a[1] - centre[1]) + abs(b[0] - centre[0]) + abs(b[1] - centre[1])
            if best is None or distance < best[0]:
                best = (distance, flop, net, load[0])
        if best is None:
            sys.exit(f"eco_patch: no link of chain {args.chain} between two scan flops")
        order = sorted(new_flops, key=lambda f: (position[f][0], position[f][1]))
        stitch = {"from": best[1], "net": best[2], "to": best[3], "order": order}
        print(f"stitched between {best[1]} and {best[3]}")

    # the Tcl patch
    def brace(text):
        return "{" + text + "}"

    lines = [
        "# generated by flow/eco_patch.py from the patched netlist and the released database",
        "set block [ord::get_db_block]",
        "set db [ord::get_db]",
        "",
        "# new nets",
    ]
    for net in sorted(new_nets):
        lines.append(f"odb::dbNet_create $block {net_names[net]}")
    lines += ["", "# copied gates and new registers"]
    scan_enable = None
    for inst in sorted(new_cells) + [patched_by_key[key] for key in added_registers]:
        master = patched_netlist.insts[inst]["master"]
        if inst not in new_cells:
            master = scan_master(master)
        lines.append(f"odb::dbInst_create $block [$db findMaster {master}] {brace(names[inst])}")
    lines += ["", "# connections of the new cells"]
    for inst in sorted(new_cells):
        for pin, target in sorted(new_cells[inst].items()):
            lines.append(f"[[$block findInst {brace(names[inst])}] findITerm {pin}] connect "
                         f"[$block findNet {brace(database_net(target, position[inst]))}]")
        for pin, net in sorted(patched_netlist.insts[inst]["pins"].items()):
            if patched_netlist.insts[inst]["dirs"][pin] == "OUTPUT":
                lines.append(f"[[$block findInst {brace(names[inst])}] findITerm {pin}] connect "
                             f"[$block findNet {brace(net_names[net])}]")
    scan_enable_net = released_netlist.ports.get("scan_en")[1]
    scan_enable_twins = [n for n in by_signature[released.value[scan_enable_net]] if n not in clock_nets]
    for key in added_registers:
        inst = patched_by_key[key]
        for pin, target in sorted(register_pins[key].items()):
            lines.append(f"[[$block findInst {brace(names[inst])}] findITerm {pin}] connect "
                         f"[$block findNet {brace(database_net(target, position[inst]))}]")
        for pin, net in sorted(patched_netlist.insts[inst]["pins"].items()):
            if patched_netlist.insts[inst]["dirs"][pin] == "OUTPUT":
                target = net_map.get((net, False)) or net_map.get((net, True))
                if net in new_nets:
                    lines.append(f"[[$block findInst {brace(names[inst])}] findITerm {pin}] connect "
                                 f"[$block findNet {brace(net_names[net])}]")
                else:
                    lines.append(f"odb::dbNet_create $block {brace(args.prefix + 'out_' + str(len(lines)))}")
                    sys.exit(f"eco_patch: output {inst}/{pin} is read by nothing that the patch copies")
        if scan_master(patched_netlist.insts[inst]["master"]).startswith("SDF"):
            lines.append(f"[[$block findInst {brace(names[inst])}] findITerm SE] connect "
                         f"[$block findNet {brace(nearest(scan_enable_twins, position[inst]))}]")
    lines += ["", "# changed inputs of released registers"]
    for sink in changed_pins:
        inst = released_by_key[sink[0]]
        net = database_net(pin_targets[sink], location(released_netlist, inst))
        lines.append(f"[[$block findInst {brace(inst)}] findITerm {sink[1]}] disconnect")
        lines.append(f"[[$block findInst {brace(inst)}] findITerm {sink[1]}] connect [$block findNet {brace(net)}]")
    if stitch:
        lines += ["", f"# chain {args.chain} passes through the new flops"]
        lines.append(f"[[$block findInst {brace(stitch['to'])}] findITerm SI] disconnect")
        previous_net = stitch["net"]
        for index, flop in enumerate(stitch["order"]):
            lines.append(f"[[$block findInst {brace(names[flop])}] findITerm SI] connect [$block findNet {brace(previous_net)}]")
            qn_net = patched_netlist.insts[flop]["pins"]["QN"]
            previous_net = net_names[qn_net]
        lines.append(f"[[$block findInst {brace(stitch['to'])}] findITerm SI] connect [$block findNet {brace(previous_net)}]")
    lines += ["", "# released gates that nothing reads"]
    for inst in removed:
        lines.append(f"odb::dbInst_destroy [$block findInst {brace(inst)}]")
    lines += ["", "# places before legalization"]
    for inst in sorted(position):
        x, y = position[inst]
        lines.append(f"[$block findInst {brace(names[inst])}] setLocation {int(x)} {int(y)}")
        lines.append(f"[$block findInst {brace(names[inst])}] setPlacementStatus PLACED")
    touched = set()
    for line in lines:
        for name in re.findall(r"findNet \{([^}]*)\}", line):
            touched.add(name)
    for sink in changed_pins:
        touched.add(released_netlist.insts[released_by_key[sink[0]]]["pins"][sink[1]])
    for inst in removed:
        touched.update(released_netlist.insts[inst]["pins"].values())
    if stitch:
        touched.add(stitch["net"])
    lines += ["", "# nets whose pins changed, for the router"]
    lines.append("set eco_nets {}")
    for name in sorted(touched):
        lines.append(f"lappend eco_nets {brace(name)}")
    with open(args.tcl, "w") as out:
        out.write("\n".join(lines) + "\n")

    summary = {
        "changed_pins": [f"{sink[0]}/{sink[1]}" for sink in changed_pins],
        "new_registers": [names[patched_by_key[key]] for key in added_registers],
        "copied_cells": [names[inst] for inst in sorted(new_cells)],
        "removed_cells": removed,
        "new_nets": [net_names[net] for net in sorted(new_nets)],
        "stitch": {"after": stitch["from"], "before": stitch["to"],
                   "order": [names[f] for f in stitch["order"]]} if stitch else None,
        "nets_touched": len(touched),
        "cells_added": len(new_cells) + len(added_registers),
        "cells_removed": len(removed),
    }
    with open(args.summary, "w") as out:
        json.dump(summary, out, indent=1)

    # The sign-off configuration names under [frozen] except, as its failures print them, the new
    # registers and clock gate, which join the clock tree, and the removed released cells. The
    # copied gates change nothing that [frozen] keeps, and a name that matches no change fails.
    def printed(name):
        return name.replace("\\", "")

    listed = summary["new_registers"] + removed
    with open(args.frozen, "w") as out:
        out.write("# generated by flow/eco_patch.py: the clock tree's new cells and the removed released cells\n")
        out.write("except = [\n")
        for name in listed:
            out.write(f'  "{printed(name)}",\n')
        out.write("]\n")
    print(f"cells added {summary['cells_added']}, removed {summary['cells_removed']}")


if __name__ == "__main__":
    main()
