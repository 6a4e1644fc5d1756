import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent))

from design_data import REPOSITORY, STANDARD_CELL, CheckError, read_verilog, tied_value  # noqa: E402
from scan_shift_bench import model_ports, platform_folder, threshold_wrappers  # noqa: E402

SLICES = 8

# memory numbers of the BIST_STATUS register, from the slice's instance names
MEMORY_PATTERNS = [
    (re.compile(r"lookup\.way\[([0-3])\]\.sram\.u_ram$"), "way", 0),
    (re.compile(r"pool\[([0-3])\]\.allocator\.u_bitmap\.u_ram$"), "bitmap", 4),
    (re.compile(r"directory\.sram\.u_ram$"), "directory", 8),
]
MEMORY_WIDTHS = {"fakeram_256x64": 64, "fakeram7_256x32": 32}


def memory_number(instance):
    for pattern, name, first in MEMORY_PATTERNS:
        match = pattern.search(instance)
        if match:
            if match.groups():
                return first + int(match.group(1)), f"{name}{match.group(1)}"
            return first, name
    return None


def slice_memories(netlist):
    found = {}
    for instance, master in sorted(netlist.cells.items()):
        if STANDARD_CELL.search(master):
            continue
        if master not in MEMORY_WIDTHS:
            raise CheckError(f"{netlist.name} holds {instance} of {master}, which is no known SRAM")
        number = memory_number(instance)
        if number is None:
            raise CheckError(f"SRAM {instance} has no memory number in BIST_STATUS")
        if number[0] in found:
            raise CheckError(f"SRAMs {found[number[0]][0]} and {instance} both take memory number {number[0]}")
        found[number[0]] = (instance, number[1], master)
    missing = sorted(set(range(9)) - set(found))
    if missing:
        raise CheckError(f"{netlist.name} has no SRAM for memory {', '.join(map(str, missing))}")
    return [found[number] for number in range(9)]


def slice_instances(netlist):
    found = {}
    for instance, master in sorted(netlist.cells.items()):
        if master != "tpe_slice":
            continue
        bits = [tied_value(netlist, netlist.pin_net(instance, f"slice_id[{bit}]")) for bit in (2, 1, 0)]
        if None in bits:
            raise CheckError(f"slice_id of {instance} is not tied")
        number = bits[0] * 4 + bits[1] * 2 + bits[2]
        if number in found:
            raise CheckError(f"{found[number]} and {instance} are both tied to slice {number}")
        found[number] = instance
    if sorted(found) != list(range(SLICES)):
        raise CheckError(f"{netlist.name} ties slices {sorted(found)}, not 0 to {SLICES - 1}")
    return [found[number] for number in range(SLICES)]


def escaped(name):
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name):
        return name
    return "\\" + name + " "


def fault_include(slices, memories):
    lines = [
        f"localparam string MEMORY_NAME [9] = '{{{', '.join(chr(34) + name + chr(34) for _, name, _ in memories)}}};",
        f"localparam int MEMORY_WIDTH [9] = '{{{', '.join(str(MEMORY_WIDTHS[master]) for _, _, master in memories)}}};",
        "",
        "task automatic plant_fault(input int slice, input int memory, input int row, input int bit_index,",
        "                           input logic value);",
        "  case (slice * 9 + memory)",
    ]
    for slice_number, slice_instance in enumerate(slices):
        for memory, (instance, _, _) in enumerate(memories):
            path = f"dut.{escaped(slice_instance)}.{escaped(instance)}"
            lines.append(f"    {slice_number * 9 + memory}: begin")
            lines += [f"      {path}.fault_{field} = {value};" for field, value in
                      (("row", "row"), ("bit", "bit_index"), ("value", "value"), ("kind", "1"))]
            lines.append("    end")
    lines += [
        "    default: $fatal(1, \"no memory %0d in slice %0d\", memory, slice);",
        "  endcase",
        "endtask",
    ]
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description="Write the file list of the netlist BIST bench.")
    parser.add_argument("--top", required=True, help="final netlist of tpe_top")
    parser.add_argument("--slice", required=True, help="final netlist of tpe_slice")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    top = read_verilog(arguments.top, "tpe_top")
    block = read_verilog(arguments.slice, "tpe_slice")
    slices = slice_instances(top)
    memories = slice_memories(block)

    stdcell = platform_folder() / "verilog" / "stdcell"
    cell_models = sorted(stdcell.glob("asap7sc7p5t_*_RVT_*.v"))
    if not cell_models:
        raise CheckError(f"no ASAP7 cell models in {stdcell}")
    masters = set(top.cells.values()) | set(block.cells.values())
    standard = {master for master in masters if STANDARD_CELL.search(master)}
    unknown = sorted(masters - standard - set(MEMORY_WIDTHS) - {"tpe_slice"})
    if unknown:
        raise CheckError(f"no model of {', '.join(unknown)}")
    sram_models = [REPOSITORY / "tb" / "models" / f"{master}.sv" for master in sorted(MEMORY_WIDTHS)]

    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    (out / "cells.v").write_text(threshold_wrappers(standard, model_ports(cell_models)))
    (out / "bist_memories.svh").write_text(fault_include(slices, memories))
    files = [*cell_models, out / "cells.v", *sram_models, Path(arguments.slice), Path(arguments.top),
             REPOSITORY / "tb" / "tpe_tb_ref.sv", REPOSITORY / "tb" / "tpe_tb_tap.sv",
             REPOSITORY / "tests" / "bist" / "bist_netlist_tb.sv"]
    for path in files:
        if not path.is_file():
            raise CheckError(f"{path} does not exist")
    lines = [f"+incdir+{out.resolve()}", *(str(path.resolve()) for path in files)]
    (out / "bist_netlist.f").write_text("\n".join(lines) + "\n")

    for number, instance in enumerate(slices):
        print(f"slice {number}: {instance}")
    for number, (instance, name, master) in enumerate(memories):
        print(f"memory {number}: {name}, {instance} ({master})")
    print(f"wrote {out / 'bist_netlist.f'}, top bist_netlist_tb")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except CheckError as error:
        print(f"FAIL {error}")
        sys.exit(1)
