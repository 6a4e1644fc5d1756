import argparse
import re
import sys
from collections import Counter

from design_data import CheckError, clock_root, read_verilog, scan_bits, scan_flops, trace_back, trace_chain

SYNCHRONIZER = re.compile(r"(?:^|[./])(u_\w*sync\w*(?:\[\d+\])?)[./]")


def synchronizer_of(name):
    matches = list(SYNCHRONIZER.finditer(name))
    return name[:matches[-1].end()] if matches else None


def first_stage(netlist, flop, clocks):
    source = trace_back(netlist, netlist.pin_net(flop, "D")).driver
    source_flop = source[0] if source and source[0] and netlist.kind(source[0]) == "flop" else None
    if source_flop is not None and clocks(source_flop) != clocks(flop):
        return f"its D comes from {source_flop} of {clocks(source_flop)}"
    synchronizer = synchronizer_of(flop)
    if synchronizer and not (source_flop and source_flop.startswith(synchronizer)):
        return f"it is the first flop of {synchronizer.rstrip('./')}"
    return None


def block_clock(netlist, instance, block_chains):
    pins = sorted(pin for pin in netlist.connections.get(instance, {}) if pin.startswith("clk"))
    named = {chain.clock for chain in block_chains.get(netlist.cells[instance], {}).values()}
    if len(named) == 1:
        pins = [pin for pin in pins if pin in named]
    if len(pins) != 1:
        raise CheckError(f"cannot tell which clock pin of {instance} runs its chains: {', '.join(pins) or 'none'}")
    return clock_root(netlist, instance, pins[0]).name()


def read_block(argument):
    master, _, path = argument.partition("=")
    if not path:
        raise CheckError(f"--block takes MASTER=NETLIST, not {argument}")
    netlist = read_verilog(path, master)
    chains = {}
    inputs, _ = scan_bits(netlist)
    for bit in sorted(inputs):
        chain = trace_chain(netlist, bit)
        if chain.error:
            raise CheckError(f"{master} chain {bit} {chain.error}")
        roots = {clock_root(netlist, flop).name() for flop in chain.flops()}
        if len(roots) != 1:
            raise CheckError(f"{master} chain {bit} has clocks {', '.join(sorted(roots))}")
        chain.clock = roots.pop()
        chains[bit] = chain
    return master, chains


def main():
    parser = argparse.ArgumentParser(description="Trace every scan chain of a stitched netlist.")
    parser.add_argument("netlist")
    parser.add_argument("--top")
    parser.add_argument("--block", action="append", default=[],
                        help="MASTER=NETLIST of a hardened block, to count its chains' flops")
    arguments = parser.parse_args()

    netlist = read_verilog(arguments.netlist, arguments.top)
    block_chains = dict(read_block(argument) for argument in arguments.block)
    known_roots = {}

    def clocks(flop):
        if flop not in known_roots:
            known_roots[flop] = clock_root(netlist, flop).name()
        return known_roots[flop]

    failures = []
    inputs, outputs = scan_bits(netlist)
    if not inputs:
        raise CheckError(f"{netlist.name} has no scan_in ports")
    for bit in sorted(inputs ^ outputs):
        failures.append(f"scan_in[{bit}] and scan_out[{bit}] do not both exist")

    # shift path
    scan_enable = netlist.port_nets.get("scan_en")
    if scan_enable is None:
        raise CheckError(f"{netlist.name} has no scan_en port")

    def enabled(instance, pin):
        trace = trace_back(netlist, netlist.pin_net(instance, pin))
        return trace.driver == (None, "scan_en") and trace.inversions % 2 == 0

    chained = Counter()
    longest = 0
    for bit in sorted(inputs & outputs):
        chain = trace_chain(netlist, bit)
        flops = chain.flops()
        chained.update(flops)
        if chain.error:
            failures.append(f"chain {bit} {chain.error}")
            continue
        roots = Counter(clocks(flop) for flop in flops)
        length = len(flops)
        inversions = chain.inversions
        for instance, block_bit in chain.blocks():
            roots[block_clock(netlist, instance, block_chains)] += 1
            inner = block_chains.get(netlist.cells[instance], {}).get(block_bit)
            if inner is not None:
                length += len(inner.flops())
                inversions += inner.inversions
            if not enabled(instance, "scan_en"):
                failures.append(f"chain {bit}: scan_en of {instance} is not driven from the scan_en port")
        longest = max(longest, length)

        blocks = "".join(f", through {instance} chain {block_bit}" for instance, block_bit in chain.blocks())
        opaque = any(netlist.cells[instance] not in block_chains for instance, _ in chain.blocks())
        parity = "unknown" if opaque else ("inverting" if inversions % 2 else "non-inverting")
        print(f"chain {bit}: {length} flops{' of this level' if opaque else ''}, {inversions} inversions "
              f"({parity}), clock {', '.join(sorted(roots)) or 'none'}{blocks}")

        if not flops and not chain.blocks():
            failures.append(f"chain {bit} holds no scan flop")
        if len(roots) > 1:
            failures.append(f"chain {bit} mixes clocks: " + ", ".join(
                f"{count} of {root}" for root, count in sorted(roots.items())))
        if flops and chain.stages[-1] == flops[-1]:
            reason = first_stage(netlist, flops[-1], clocks)
            if reason:
                failures.append(f"chain {bit} ends on synchronizer flop {flops[-1]}: {reason}")
        unshifted = [flop for flop in flops if not enabled(flop, "SE")]
        if unshifted:
            failures.append(f"chain {bit}: {len(unshifted)} flops have SE not driven from scan_en, "
                            f"first {unshifted[0]}")
        gates = {gate for flop in flops for gate in clock_root(netlist, flop).clock_gates}
        closed = sorted(gate for gate in gates if not enabled(gate, "SE"))
        if closed:
            failures.append(f"chain {bit}: clock gates without scan_en on SE, first {closed[0]}")

    # flops left out or used twice
    flops = set(scan_flops(netlist))
    left_out = sorted(flop for flop in flops if flop not in chained)
    if left_out:
        failures.append(f"{len(left_out)} scan flops are on no chain, first {left_out[0]}")
    twice = [flop for flop, count in chained.items() if count > 1]
    if twice:
        failures.append(f"{len(twice)} flops are on more than one chain, first {twice[0]}")
    plain = [instance for instance in netlist.cells
             if netlist.kind(instance) == "flop" and instance not in chained and instance not in flops]
    if plain:
        failures.append(f"{len(plain)} flops have no scan input, first {plain[0]}")

    print(f"FIGURE scan_chains {len(inputs & outputs)}")
    print(f"FIGURE scan_longest_chain {longest}")
    for failure in failures:
        print(f"FAIL {failure}")
    return 1 if failures else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except CheckError as error:
        print(f"FAIL {error}")
        sys.exit(1)
