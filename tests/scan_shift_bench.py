import argparse
import os
import re
import sys
from pathlib import Path

from design_data import (STANDARD_CELL, CheckError, VerilogReader, cell_kind, clock_root, read_text,
                         read_verilog, scan_bits, trace_chain)

PERIOD_NS = 10
CHECKED_BITS = 64

BENCH = """\
`timescale 1ns/1ps

module scan_shift_tb;
{declarations}

  {top} dut (.*);

  localparam int CHAINS = {chains};
  localparam int CYCLES = {cycles};
  localparam int PORT_BIT [CHAINS] = '{{{bits}}};
  localparam int LENGTH [CHAINS] = '{{{lengths}}};
  localparam bit INVERTING [CHAINS] = '{{{inverting}}};

  int matched [CHAINS];
  int failed_chains;

  function automatic bit stimulus(int chain, int cycle);
    int unsigned value;
    value = (cycle + 1) * 32'h9e3779b1 ^ (chain + 1) * 32'h85ebca6b;
    value = value ^ (value >> 15);
    value = value * 32'h2c1b3c6d;
    value = value ^ (value >> 12);
    return value[0];
  endfunction

  initial begin
{settings}
    for (int chain = 0; chain < CHAINS; chain++) begin
      matched[chain] = 0;
    end

    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      #1;
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[PORT_BIT[chain]] = stimulus(chain, cycle);
      end
      #4;
{rise}
      #3;
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= LENGTH[chain] - 1 && cycle < LENGTH[chain] - 1 + {checked}) begin
          if (scan_out[PORT_BIT[chain]] === (stimulus(chain, cycle - LENGTH[chain] + 1) ^ INVERTING[chain])) begin
            matched[chain]++;
          end
        end
      end
      #2;
{fall}
    end

    failed_chains = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %0d: %0d flops, %0d of {checked} bits shifted out", PORT_BIT[chain], LENGTH[chain], matched[chain]);
      if (matched[chain] != {checked}) begin
        failed_chains++;
      end
    end
    $display("FIGURE scan_shift_failed_chains %0d", failed_chains);
    if (failed_chains != 0) begin
      $error("%0d scan chains did not shift", failed_chains);
    end
    $finish;
  end
endmodule
"""


def platform_folder():
    platform = os.environ.get("PLATFORM_DIR")
    if not platform and os.environ.get("FLOW_HOME"):
        platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
    if not platform:
        raise CheckError("neither PLATFORM_DIR nor FLOW_HOME is set, so the kit's cell models cannot be found")
    return Path(platform)


def model_ports(model_files):
    ports = {}
    for path in model_files:
        text = read_text(path, "cell model")
        for match in re.finditer(r"^\s*module\s+(\w+)\s*\(([^)]*)\)\s*;(.*?)^\s*endmodule", text, re.S | re.M):
            directions = {}
            for kind, names in re.findall(r"^\s*(input|output)\s+([^;]+);", match.group(3), re.M):
                for name in names.split(","):
                    directions[name.strip()] = kind
            ports[match.group(1)] = [(name.strip(), directions.get(name.strip(), "input"))
                                     for name in match.group(2).split(",") if name.strip()]
    return ports


def threshold_wrappers(masters, ports):
    lines = []
    for master in sorted(masters):
        if master in ports:
            continue
        base = STANDARD_CELL.sub("_ASAP7_75t_R", master)
        if base in ports:
            names = [name for name, _ in ports[base]]
            lines.append(f"module {master} ({', '.join(names)});")
            lines += [f"  {kind} {name};" for name, kind in ports[base]]
            connections = ", ".join(f".{name}({name})" for name in names)
            lines.append(f"  {base} u_model ({connections});")
            lines.append("endmodule")
        elif cell_kind(master) == "physical":
            lines.append(f"module {master} ();")
            lines.append("endmodule")
        else:
            raise CheckError(f"no model of {master} in the kit")
    return "\n".join(lines) + "\n"


def chain_figures(netlist, blocks):
    inputs, outputs = scan_bits(netlist)
    figures = []
    for bit in sorted(inputs & outputs):
        chain = trace_chain(netlist, bit)
        if chain.error:
            raise CheckError(f"{netlist.name} chain {bit} {chain.error}")
        length = len(chain.flops())
        inversions = chain.inversions
        for instance, block_bit in chain.blocks():
            master = netlist.cells[instance]
            if master not in blocks:
                raise CheckError(f"chain {bit} runs through {instance}, so the netlist of {master} is needed")
            inner_netlist, inner_figures = blocks[master]
            inner_length, inner_inversions = inner_figures[block_bit]
            length += inner_length
            inversions += inner_inversions
        if length == 0:
            raise CheckError(f"chain {bit} holds no flop")
        figures.append((bit, length, inversions % 2))
    if not figures:
        raise CheckError(f"{netlist.name} has no scan chain")
    return figures


def main():
    parser = argparse.ArgumentParser(description="Write a scan shift testbench for a stitched netlist.")
    parser.add_argument("netlist")
    parser.add_argument("--out", required=True, help="folder for the testbench and its file list")
    parser.add_argument("--top")
    parser.add_argument("--block", action="append", default=[], help="MASTER=NETLIST of a hardened block")
    arguments = parser.parse_args()

    reader = VerilogReader(arguments.netlist)
    netlist = read_verilog(arguments.netlist, arguments.top)
    module = reader.modules[netlist.name]

    blocks = {}
    netlists = []
    for argument in arguments.block:
        master, _, path = argument.partition("=")
        if not path:
            raise CheckError(f"--block takes MASTER=NETLIST, not {argument}")
        block = read_verilog(path, master)
        blocks[master] = (block, {bit: (length, parity) for bit, length, parity in chain_figures(block, {})})
        netlists.append(Path(path).resolve())
    netlists.append(Path(arguments.netlist).resolve())
    figures = chain_figures(netlist, blocks)

    # clocks of every chain, toggled together as in shift mode
    clocks = set()
    for bit, _, _ in figures:
        chain = trace_chain(netlist, bit)
        for flop in chain.flops():
            clocks.add(clock_root(netlist, flop).name())
        for instance, _ in chain.blocks():
            clocks |= {clock_root(netlist, instance, pin).name()
                       for pin in netlist.connections[instance] if pin.startswith("clk")}
    unknown = sorted(clock for clock in clocks if clock not in module.directions)
    if unknown:
        raise CheckError(f"chains are clocked from {', '.join(unknown)}, which are not ports")
    for name in ("scan_en", "scan_in", "scan_out"):
        if name not in module.directions:
            raise CheckError(f"{netlist.name} has no port {name}")

    declarations = []
    settings = []
    for port in module.port_order:
        width = ""
        if port in module.ranges:
            high, low = module.ranges[port]
            width = f"[{high}:{low}] "
        declarations.append(f"  logic {width}{port};")
        if module.directions[port] != "input" or port == "scan_in":
            continue
        value = "1'b1" if port in ("scan_en", "test_mode") else "'0"
        settings.append(f"    {port} = {value};")
    settings.append("    scan_in = '0;")

    # kit models, with wrappers for the other thresholds
    folder = platform_folder() / "verilog"
    cell_models = sorted((folder / "stdcell").glob("asap7sc7p5t_*_RVT_*.v"))
    if not cell_models:
        raise CheckError(f"no ASAP7 cell models in {folder / 'stdcell'}")
    masters = set(netlist.cells.values())
    for block, _ in blocks.values():
        masters |= set(block.cells.values())
    standard = {master for master in masters if STANDARD_CELL.search(master)}
    macro_models = []
    for master in sorted(masters - standard - set(blocks)):
        found = [path for path in (folder / f"{master}.sv", folder / f"{master}.v") if path.is_file()]
        if not found:
            raise CheckError(f"no simulation model of {master} in {folder}")
        macro_models.append(found[0])

    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    wrappers = out / "scan_shift_cells.v"
    wrappers.write_text(threshold_wrappers(standard, model_ports(cell_models)))
    bench = out / "scan_shift_tb.sv"
    bench.write_text(BENCH.format(
        declarations="\n".join(declarations), top=netlist.name, chains=len(figures),
        cycles=max(length for _, length, _ in figures) + CHECKED_BITS, checked=CHECKED_BITS,
        bits=", ".join(str(bit) for bit, _, _ in figures),
        lengths=", ".join(str(length) for _, length, _ in figures),
        inverting=", ".join(str(parity) for _, _, parity in figures),
        settings="\n".join(settings),
        rise="\n".join(f"      {clock} = 1'b1;" for clock in sorted(clocks)),
        fall="\n".join(f"      {clock} = 1'b0;" for clock in sorted(clocks))))
    files = [*cell_models, wrappers, *macro_models, *netlists, bench]
    (out / "scan_shift.f").write_text("".join(f"{path}\n" for path in files))

    for bit, length, parity in figures:
        print(f"chain {bit}: {length} flops, {'inverting' if parity else 'non-inverting'}")
    print(f"wrote {bench} and {out / 'scan_shift.f'}, top scan_shift_tb, {len(figures)} chains")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except CheckError as error:
        print(f"FAIL {error}")
        sys.exit(1)
