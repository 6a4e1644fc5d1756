#!/usr/bin/env python3
"""ECO-2 in metal only: the change of the resynthesized netlist mapped onto B0's spare cells.

Both netlists are simulated on the same random values of registers, blocks and input ports, as for
ECO-1 (flow/eco_patch.py), and the registers whose next state changed are listed. The two new
registers become spare flops of their domains, already on the clock tree and the scan chains.
Their next-state logic is built from spare gates of the nearest cluster, with the nets that it
needs found in B0 by signature:

    threshold_written  D = AOI21(QN, INV(write), reset)        core, set by a threshold write
    record_after_reset D = OAI21(QN, issue, not reset)         fabric, set by the fabric reset

A changed register input either has a pin in its B0 cone that takes a new register's output in
place of an old net, or a changed data input, rebuilt as AO22(old, 1, select, new register). The
result is a Tcl file of plain database commands, a JSON summary and the frozen table's figures.
"""

import argparse
import json
import math
import sys
from collections import defaultdict

import eco_patch
from eco_patch import MASK, Design, Netlist, liberty_cells, register_key

sys.setrecursionlimit(100000)

NEW_REGISTERS = {
    "u_free_counts.threshold_written": "clk_core",
    "u_fill_master.record_after_reset": "clk_fabric",
}
FLOP_KIND = {"clk_core": "ff_core", "clk_fabric": "ff_fabric"}


def fail(message):
    sys.exit(f"eco2_map: {message}")


def cone_value(design, net, pin_values, memo, depth=0):
    """The net's value with some cell pins given other values; other nets keep the simulated ones."""
    if net in memo:
        return memo[net]
    netlist = design.netlist
    driver = netlist.driver(net)
    if driver is None or driver[0] == "port" or design.kind.get(driver[0]) != "logic" or depth > 60:
        memo[net] = design.value[net]
        return memo[net]
    inst, out_pin = driver
    item = netlist.insts[inst]
    values = {}
    for pin, in_net in item["pins"].items():
        if item["dirs"][pin] == "OUTPUT":
            continue
        if (inst, pin) in pin_values:
            values[pin] = pin_values[(inst, pin)]
        else:
            values[pin] = cone_value(design, in_net, pin_values, memo, depth + 1)
    function = eco_patch.compile_function(design.cells[item["master"]]["pins"][out_pin]["function"])
    memo[net] = function(values, MASK)
    return memo[net]


def cone_pins(design, net, depth):
    """Logic cell pins in the fan-in of a net, nearest first."""
    netlist = design.netlist
    found = []
    frontier = [net]
    seen = set()
    for _ in range(depth):
        following = []
        for current in frontier:
            driver = netlist.driver(current)
            if driver is None or driver[0] == "port" or design.kind.get(driver[0]) != "logic":
                continue
            inst = driver[0]
            if inst in seen:
                continue
            seen.add(inst)
            item = netlist.insts[inst]
            for pin, in_net in item["pins"].items():
                if item["dirs"][pin] != "OUTPUT":
                    found.append((inst, pin))
                    following.append(in_net)
        frontier = following
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--base", required=True, help="dump of B0's routed top")
    parser.add_argument("--patched", required=True, help="dump of the resynthesized ECO-2 netlist")
    parser.add_argument("--spares", required=True, help="B0's spare manifest")
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--summary", required=True)
    parser.add_argument("--frozen", required=True)
    args = parser.parse_args()

    cells = liberty_cells(args.liberty)
    base_netlist = Netlist(args.base)
    patched_netlist = Netlist(args.patched)
    base = Design(base_netlist, cells, ())
    patched = Design(patched_netlist, cells, ())
    print(f"B0: {len(base_netlist.insts)} cells, ECO-2 netlist: {len(patched_netlist.insts)} cells")

    # registers whose next state changed, and the new ones
    base_sinks = base.sinks()
    patched_sinks = patched.sinks()
    base_by_key = {register_key(name): name for name in base_netlist.insts}
    patched_by_key = {register_key(name): name for name in patched_netlist.insts if patched.kind[name] != "logic"}
    changed, added = [], set()
    for sink, net in sorted(patched_sinks.items()):
        if sink[0] == "port":
            if sink[1].startswith("scan_out"):
                continue
            if base.value[base_sinks[sink]] != patched.value[net]:
                changed.append(sink)
            continue
        if sink[0] not in base_by_key:
            added.add(sink[0])
            continue
        old = base_sinks.get(sink)
        if old is None:
            fail(f"pin {sink} of the ECO-2 netlist has no twin in B0")
        if patched.value[net] != base.value[old]:
            changed.append(sink)
    print(f"changed pins: {len(changed)}, new registers: {len(added)}")
    for sink in changed:
        print(f"  changed {sink[0]}/{sink[1]}")
    for key in sorted(added):
        print(f"  new {key}")
    if any(sink[0] == "port" for sink in changed):
        fail("an output port changed")
    if set(added) != set(NEW_REGISTERS):
        fail(f"new registers {sorted(added)} are not the two that ECO-2 adds")

    # each new register's output and next state in the ECO-2 netlist
    outputs = {}
    for key in NEW_REGISTERS:
        item = patched_netlist.insts[patched_by_key[key]]
        pins = {pin: net for pin, net in item["pins"].items() if item["dirs"][pin] == "OUTPUT"}
        if "QN" in pins:
            state = MASK ^ patched.value[pins["QN"]]
        elif "Q" in pins:
            state = patched.value[pins["Q"]]
        else:
            fail(f"{key} has neither Q nor QN")
        outputs[key] = {"state": state, "nets": pins, "d": item["pins"]["D"]}

    def cofactor(key, state):
        """The new register's D with its own output held at a value."""
        memo = {}
        for pin, net in outputs[key]["nets"].items():
            memo[net] = (MASK ^ state) if pin == "QN" else state
        return cone_value(patched, outputs[key]["d"], {}, memo)

    # nets of B0 by signature, clock nets aside
    clock_nets = set()
    frontier = [net for port, (direction, net) in base_netlist.ports.items() if port in ("clk_core", "clk_fabric", "tck")]
    while frontier:
        net = frontier.pop()
        if net in clock_nets:
            continue
        clock_nets.add(net)
        for inst, pin in base_netlist.loads(net):
            if inst == "port":
                continue
            item = base_netlist.insts[inst]
            if base.kind[inst] == "logic" or item["master"].startswith("ICG"):
                for out_pin, out_net in item["pins"].items():
                    if item["dirs"][out_pin] == "OUTPUT":
                        frontier.append(out_net)
    signal_nets = [net for net in base.value if net in base_netlist.nets and net not in clock_nets
                   and base_netlist.driver(net) is not None and not net.startswith("spare_")]
    by_signature = defaultdict(list)
    for net in signal_nets:
        by_signature[base.value[net]].append(net)

    def place_of(inst):
        item = base_netlist.insts[inst]
        return (item["x"], item["y"])

    def net_distance(net, point):
        points = [place_of(inst) for inst, _ in base_netlist.nets.get(net, []) if inst != "port"]
        return min((abs(x - point[0]) + abs(y - point[1]) for x, y in points), default=math.inf)

    def nearest_net(candidates, point, what):
        if not candidates:
            fail(f"no net of B0 carries {what}")
        return min(sorted(candidates), key=lambda net: net_distance(net, point))

    # spare clusters and their free cells
    with open(args.spares) as manifest:
        spare_cells = json.load(manifest)["cells"]
    free = defaultdict(list)
    for cell in spare_cells:
        free[cell["name"].split("_")[1]].append(cell)
    used = set()

    def take(cluster, kind):
        for cell in free[cluster]:
            if cell["kind"] == kind and cell["name"] not in used:
                used.add(cell["name"])
                return cell["name"]
        fail(f"cluster {cluster} has no free {kind}")

    def cluster_near(point, needs):
        best = None
        for cluster, members in free.items():
            count = defaultdict(int)
            for cell in members:
                if cell["name"] not in used:
                    count[cell["kind"]] += 1
            if any(count[kind] < number for kind, number in needs.items()):
                continue
            centre = (sum(c["x_um"] for c in members) / len(members) * 1000,
                      sum(c["y_um"] for c in members) / len(members) * 1000)
            distance = abs(centre[0] - point[0]) + abs(centre[1] - point[1])
            if best is None or distance < best[0]:
                best = (distance, cluster)
        if best is None:
            fail(f"no cluster has {dict(needs)}")
        return best[1], best[0] / 1000

    commands = []
    new_nets = []
    touched = set()
    summary = {"changed_pins": [f"{s[0]}/{s[1]}" for s in changed], "new_registers": sorted(added), "spares": {},
               "connections": []}

    def net_name():
        name = f"eco2_net_{len(new_nets) + 1}"
        new_nets.append(name)
        commands.append(f"odb::dbNet_create $block {name}")
        return name

    def connect(inst, pin, net):
        commands.append(f"set iterm [[$block findInst {{{inst}}}] findITerm {pin}]")
        commands.append("if {[$iterm getNet] ne \"NULL\"} { $iterm disconnect }")
        commands.append(f"$iterm connect [$block findNet {{{net}}}]")
        summary["connections"].append(f"{inst}/{pin} {net}")

    def base_pin_net(inst, pin):
        return base_netlist.insts[inst]["pins"][pin]

    def spare_input(inst, pin, net):
        touched.add(base_pin_net(inst, pin))
        touched.add(net)
        connect(inst, pin, net)

    def spare_output(inst, pin):
        net = net_name()
        touched.add(net)
        connect(inst, pin, net)
        return net

    # core register: set by a threshold write, cleared by the core reset
    key = "u_free_counts.threshold_written"
    kept = cofactor(key, MASK)
    cleared = cofactor(key, 0)
    anchor = place_of(base_by_key["u_free_counts.record_pending"])
    reset = nearest_net(by_signature.get(MASK ^ kept, []), anchor, "the core reset")
    # the write's complement where B0 has it, as a register's QN, else the write through an inverter
    complements = [net for net in signal_nets if (MASK ^ base.value[net]) & kept == cleared]
    needs = {"ff_core": 1, "inv": 1, "aoi21": 1} if complements else {"ff_core": 1, "inv": 2, "aoi21": 1}
    cluster, distance = cluster_near(anchor, needs)
    flop = take(cluster, "ff_core")
    gate = take(cluster, "aoi21")
    cells_used = [gate]
    if complements:
        not_write = nearest_net(complements, anchor, "the threshold write's complement")
        print(f"{key}: {flop}, {gate} in cluster {cluster}, {distance:.1f} um from record_pending")
        print(f"  reset {reset}, write's complement {not_write}")
    else:
        write = nearest_net([net for net in signal_nets if base.value[net] & kept == cleared], anchor, "the threshold write")
        inverter = take(cluster, "inv")
        cells_used.append(inverter)
        print(f"{key}: {flop}, {gate}, {inverter} in cluster {cluster}, {distance:.1f} um from record_pending")
        print(f"  reset {reset}, write {write}")
        spare_input(inverter, "A", write)
        not_write = spare_output(inverter, "Y")
    flop_qn = base_pin_net(flop, "QN")
    spare_input(gate, "A1", flop_qn)
    spare_input(gate, "A2", not_write)
    spare_input(gate, "B", reset)
    next_state = spare_output(gate, "Y")
    spare_input(flop, "D", next_state)
    summary["spares"][key] = {"flop": flop, "cells": cells_used, "cluster": cluster}
    register_outputs = {key: {"QN": flop_qn, "state": outputs[key]["state"], "cluster": cluster}}

    # fabric register: set by the fabric reset, cleared by a status record's issue
    key = "u_fill_master.record_after_reset"
    kept = cofactor(key, MASK)
    cleared = cofactor(key, 0)
    anchor = place_of(base_by_key["u_fill_master.write_data\\[84\\]"])
    not_reset = nearest_net(by_signature.get(MASK ^ cleared, []), anchor, "the fabric reset's complement")
    issue_target = MASK ^ kept
    issue = nearest_net([net for net in signal_nets if base.value[net] & base.value[not_reset] == issue_target],
                        anchor, "the status issue")
    cluster, distance = cluster_near(anchor, {"ff_fabric": 1, "oai21": 1, "inv": 1, "ao22": 1})
    flop = take(cluster, "ff_fabric")
    gate = take(cluster, "oai21")
    print(f"{key}: {flop}, {gate} in cluster {cluster}, {distance:.1f} um from write_data[84]")
    print(f"  not reset {not_reset}, issue {issue}")
    flop_qn = base_pin_net(flop, "QN")
    spare_input(gate, "A1", flop_qn)
    spare_input(gate, "A2", issue)
    spare_input(gate, "B", not_reset)
    next_state = spare_output(gate, "Y")
    spare_input(flop, "D", next_state)
    summary["spares"][key] = {"flop": flop, "cells": [gate], "cluster": cluster}
    register_outputs[key] = {"QN": flop_qn, "state": outputs[key]["state"], "cluster": cluster}

    # changed register inputs
    for sink in changed:
        inst = base_by_key[sink[0]]
        old_net = base_pin_net(inst, sink[1])
        target = patched.value[patched_sinks[sink]]
        done = False
        for key, output in register_outputs.items():
            # a pin of the cone that takes the new register's QN, or its Q through a spare inverter
            for polarity in ("QN", "Q"):
                value = (MASK ^ output["state"]) if polarity == "QN" else output["state"]
                for pin in cone_pins(base, old_net, 6):
                    if cone_value(base, old_net, {pin: value}, {}) == target:
                        cell, cell_pin = pin
                        if polarity == "QN":
                            source = output["QN"]
                        else:
                            inverter = take(output["cluster"], "inv")
                            spare_input(inverter, "A", output["QN"])
                            source = spare_output(inverter, "Y")
                            summary["spares"][key]["cells"].append(inverter)
                        touched.add(base_pin_net(cell, cell_pin))
                        touched.add(source)
                        connect(cell, cell_pin, source)
                        print(f"{sink[0]}/{sink[1]}: {cell}/{cell_pin} takes {key} ({polarity})")
                        done = True
                        break
                if done:
                    break
            if done:
                break
            # a data input rebuilt as AO22(old, 1, select, new register)
            gained = target & ~base.value[old_net] & MASK
            if base.value[old_net] & ~target & MASK or not gained:
                continue
            state = output["state"]
            selects = [net for net in signal_nets if (base.value[net] & state) | base.value[old_net] == target]
            if not selects:
                continue
            select = nearest_net(selects, place_of(inst), f"the select of {sink[0]}")
            cluster = output["cluster"]
            inverter = take(cluster, "inv")
            gate = take(cluster, "ao22")
            tie = [c["name"] for c in free[cluster] if c["kind"] == "tiehi"][0]
            tie_net = base_pin_net(tie, "H")
            spare_input(inverter, "A", output["QN"])
            state_net = spare_output(inverter, "Y")
            spare_input(gate, "A1", old_net)
            spare_input(gate, "A2", tie_net)
            spare_input(gate, "B1", select)
            spare_input(gate, "B2", state_net)
            rebuilt = spare_output(gate, "Y")
            touched.add(old_net)
            connect(inst, sink[1], rebuilt)
            summary["spares"][key]["cells"].extend([inverter, gate])
            print(f"{sink[0]}/{sink[1]}: AO22({old_net}, 1, {select}, {key}) in {gate}")
            done = True
            break
        if not done:
            fail(f"no mapping onto spares for {sink[0]}/{sink[1]}")

    with open(args.tcl, "w") as out:
        out.write("# generated by flow/eco2_map.py from B0's routed top and the ECO-2 netlist\n")
        out.write("set block [ord::get_db_block]\n\n")
        out.write("\n".join(commands) + "\n")
    summary["spares_used"] = sorted(used)
    summary["nets_changed"] = sorted(touched)
    with open(args.summary, "w") as out:
        json.dump(summary, out, indent=1)
    with open(args.frozen, "w") as out:
        out.write("# generated by flow/eco2_map.py: the figures of the mapped patch\n")
        for figure in ("cells_added", "cells_removed", "cells_resized", "cells_moved"):
            out.write(f"[[goal]]\nfigure = \"{figure}\"\nmax = 0\n\n")
        out.write(f"[[goal]]\nfigure = \"nets_rerouted\"\nmax = {len(touched)}\n")
    print(f"spares used: {len(used)}, nets changed: {len(touched)}")


if __name__ == "__main__":
    main()
