import json
import os
import re
import subprocess
import sys
from pathlib import Path

import pytest

TESTS = Path(__file__).resolve().parent

PINS = {
    "SDFHx1_ASAP7_75t_R": (1.35, ["CLK", "D", "SE", "SI"], ["QN"]),
    "BUFx4_ASAP7_75t_R": (0.378, ["A"], ["Y"]),
    "BUFx2_ASAP7_75t_R": (0.27, ["A"], ["Y"]),
    "HB1xp67_ASAP7_75t_R": (0.216, ["A"], ["Y"]),
    "HB2xp67_ASAP7_75t_R": (0.27, ["A"], ["Y"]),
    "NAND2xp5_ASAP7_75t_R": (0.216, ["A", "B"], ["Y"]),
    "NAND2x1_ASAP7_75t_R": (0.324, ["A", "B"], ["Y"]),
    "NOR2x1_ASAP7_75t_R": (0.324, ["A", "B"], ["Y"]),
    "INVx1_ASAP7_75t_R": (0.162, ["A"], ["Y"]),
    "INVx2_ASAP7_75t_R": (0.216, ["A"], ["Y"]),
    "AOI21x1_ASAP7_75t_R": (0.432, ["A1", "A2", "B"], ["Y"]),
    "OAI21x1_ASAP7_75t_R": (0.432, ["A1", "A2", "B"], ["Y"]),
    "AO22x1_ASAP7_75t_R": (0.486, ["A1", "A2", "B1", "B2"], ["Y"]),
    "AOI22x1_ASAP7_75t_R": (0.54, ["A1", "A2", "B1", "B2"], ["Y"]),
    "XOR2x1_ASAP7_75t_R": (0.648, ["A", "B"], ["Y"]),
    "TIEHIx1_ASAP7_75t_R": (0.162, [], ["H"]),
    "TIELOx1_ASAP7_75t_R": (0.162, [], ["L"]),
    "ICGx1_ASAP7_75t_R": (0.972, ["CLK", "ENA", "SE"], ["GCLK"]),
    "TAPCELL_ASAP7_75t_R": (0.108, [], []),
    "FILLER_ASAP7_75t_R": (0.108, [], []),
}
PORTS = {"clk_core": "input", "scan_en": "input", "data_in": "input", "scan_in[0]": "input",
         "data_out": "output", "scan_out[0]": "output"}
SPARE_KINDS = {"nand2": "NAND2x1", "nor2": "NOR2x1", "inv": "INVx2", "aoi21": "AOI21x1", "oai21": "OAI21x1",
               "ao22": "AO22x1", "aoi22": "AOI22x1", "xor2": "XOR2x1", "buf": "BUFx2", "hold": "HB2xp67"}
FLOP = "spare_00_ff_core_0"
FIRST = "u_regs.q[0]$_DFF_P_"


# master, x and y in um, pin nets
def good_cells():
    cells = {
        "TAP_0": ("TAPCELL_ASAP7_75t_R", 0.0, 0.0, {}),
        "FILLER_0": ("FILLER_ASAP7_75t_R", 5.0, 0.0, {}),
        "clkbuf_0": ("BUFx4_ASAP7_75t_R", 10.0, 0.0, {"A": "clk_core", "Y": "clknet"}),
        FIRST: ("SDFHx1_ASAP7_75t_R", 20.0, 0.27,
                {"CLK": "clknet", "D": "data_in", "SE": "scan_en", "SI": "scan_in[0]", "QN": "q0"}),
        "u_logic": ("NAND2xp5_ASAP7_75t_R", 22.0, 0.0, {"A": "q0", "B": "data_in", "Y": "d1"}),
        "u_reg1": ("SDFHx1_ASAP7_75t_R", 24.0, 0.54, {"CLK": "clknet", "D": "d1", "SE": "scan_en", "SI": "q0",
                                                      "QN": "q1"}),
        "u_out": ("INVx1_ASAP7_75t_R", 26.0, 0.0, {"A": "d1", "Y": "data_out"}),
        "hold_0": ("HB1xp67_ASAP7_75t_R", 27.0, 0.27, {"A": "s0", "Y": "scan_out[0]"}),
        "spare_00_tielo_0": ("TIELOx1_ASAP7_75t_R", 30.0, 1.08, {"L": "tie_low"}),
        "spare_00_tiehi_0": ("TIEHIx1_ASAP7_75t_R", 31.0, 1.08, {"H": "tie_high"}),
        FLOP: ("SDFHx1_ASAP7_75t_R", 32.0, 1.08, {"CLK": "clknet", "D": "tie_high", "SE": "scan_en", "SI": "q1",
                                                  "QN": "s0"}),
    }
    for number, (kind, master) in enumerate(SPARE_KINDS.items()):
        master += "_ASAP7_75t_R"
        cells[f"spare_00_{kind}_0"] = (master, 34.0 + number, 1.35, {pin: "tie_low" for pin in PINS[master][1]})
    return cells


def manifest_of(cells, level="tpe_top_b0"):
    entries = []
    for name, (master, x, y, _) in cells.items():
        match = re.fullmatch(r"spare_\d\d_(\w+)_\d+", name)
        if match:
            flop = name == FLOP
            entries.append({"name": name, "master": master, "kind": match.group(1), "x_um": x, "y_um": y,
                            "orient": "N", "clock_net_root": "clk_core" if flop else "",
                            "chain": "scan_out[0]" if flop else "", "chain_prev": "u_reg1" if flop else ""})
    return {"level": level, "limit_um": 25,
            "clusters": [{"name": "00", "x_um": 34.0, "y_um": 1.35, "domains": ["clk_core"]}], "cells": entries}


def lef_text():
    lines = []
    for master, (width, inputs, outputs) in PINS.items():
        lines += [f"MACRO {master}", "  CLASS CORE ;", f"  SIZE {width} BY 0.27 ;"]
        for pin in inputs + outputs:
            lines += [f"  PIN {pin}", f"    DIRECTION {'INPUT' if pin in inputs else 'OUTPUT'} ;", f"  END {pin}"]
        lines.append(f"END {master}")
    return "\n".join(lines) + "\nEND LIBRARY\n"


def nets_of(cells):
    nets = {}
    for port in PORTS:
        nets.setdefault(port, []).append(("PIN", port))
    for name, (_, _, _, pins) in cells.items():
        for pin, net in pins.items():
            nets.setdefault(net, []).append((name, pin))
    return nets


def escaped(name):
    return re.sub(r"([\[\]])", r"\\\1", name)


def def_text(cells, routes=None, design="tpe_top"):
    nets = nets_of(cells)
    routes = routes or {}
    lines = ["VERSION 5.8 ;", 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;', f"DESIGN {design} ;",
             "UNITS DISTANCE MICRONS 1000 ;", "DIEAREA ( 0 0 ) ( 200000 50000 ) ;", f"COMPONENTS {len(cells)} ;"]
    for name, (master, x, y, _) in cells.items():
        lines.append(f"    - {escaped(name)} {master} + PLACED ( {round(x * 1000)} {round(y * 1000)} ) N ;")
    lines += ["END COMPONENTS", f"PINS {len(PORTS)} ;"]
    for port, direction in PORTS.items():
        lines.append(f"    - {port} + NET {port} + DIRECTION {direction.upper()} + USE SIGNAL ;")
    lines += ["END PINS", f"NETS {len(nets)} ;"]
    for number, (net, members) in enumerate(nets.items()):
        pins = " ".join(f"( {escaped(instance)} {pin} )" for instance, pin in members)
        wiring = routes.get(net, [f"M2 ( {1000 * number} 500 ) ( {1000 * number + 700} * )",
                                  f"M1 ( {1000 * number} 500 ) VIA12_1"])
        use = "CLOCK" if net in ("clk_core", "clknet") else "SIGNAL"
        lines.append(f"    - {escaped(net)} {pins} + USE {use}\n      + ROUTED " + "\n      NEW ".join(wiring) + " ;")
    lines += ["END NETS", "END DESIGN"]
    return "\n".join(lines) + "\n"


def verilog_text(cells, design="tpe_top"):
    nets = nets_of(cells)

    def name(text):
        return text if re.fullmatch(r"[A-Za-z_]\w*", text) else f"\\{text} "

    lines = [f"module {design} (clk_core, scan_en, data_in, data_out, scan_in, scan_out);",
             " input clk_core;", " input scan_en;", " input data_in;", " output data_out;",
             " input [0:0] scan_in;", " output [0:0] scan_out;"]
    lines += [f" wire {net};" for net in nets if net not in PORTS]
    for instance, (master, _, _, pins) in cells.items():
        connections = ", ".join(f".{pin}({net})" for pin, net in pins.items())
        lines.append(f" {master} {name(instance)} ({connections});")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def write_level(folder, cells, manifest=None, design="tpe_top"):
    folder.mkdir(exist_ok=True)
    (folder / "cells.lef").write_text(lef_text())
    (folder / "8_final.def").write_text(def_text(cells, design=design))
    (folder / "8_final.v").write_text(verilog_text(cells, design))
    (folder / "5_spare.json").write_text(json.dumps(manifest or manifest_of(good_cells())))
    return [folder / "8_final.def", folder / "8_final.v", folder / "5_spare.json", "--lef", folder / "cells.lef"]


def run(script, *arguments):
    environment = dict(os.environ, OPENBLAS_NUM_THREADS="1")
    result = subprocess.run([sys.executable, TESTS / script, *map(str, arguments)], capture_output=True, text=True,
                            env=environment, timeout=120)
    assert "Traceback" not in result.stderr, result.stderr
    return result.returncode, result.stdout + result.stderr


# spare check

def test_spares_pass(tmp_path):
    report = tmp_path / "report.json"
    code, output = run("check_spares.py", *write_level(tmp_path, good_cells()), "--json", report)
    assert code == 0, output
    assert "FAIL" not in output
    assert "spare flops of clk_core: 1, clock 1 ungated" in output
    assert "FIGURE spare_cells 13" in output
    data = json.loads(report.read_text())
    assert data["passed"] and data["base_cells"] == 6
    assert data["flops"][0]["chain"] == "scan_out[0]" and data["flops"][0]["previous"] == "u_reg1"
    assert {row["spare"] for row in data["distances"]} == {"ff_core", *SPARE_KINDS}


def moved(cells):
    master, x, y, pins = cells[FLOP]
    cells[FLOP] = (master, x + 2.0, y, pins)


def untied(cells):
    cells[FLOP][3]["D"] = "d1"


def unchained(cells):
    cells["hold_0"][3]["A"] = "q1"
    cells[FLOP][3].update(SI="tie_low", QN="spare_open")


def far(cells):
    master, _, y, pins = cells["u_out"]
    cells["u_out"] = (master, 150.0, y, pins)


def dropped(cells):
    del cells["spare_00_xor2_0"]


def used(cells):
    cells["spare_00_nand2_0"][3]["Y"] = "fix"
    cells["u_out"][3]["A"] = "fix"


@pytest.mark.parametrize("change, message", [
    (moved, f"FAIL spare flop {FLOP} moved: (34.000, 1.080) N in the DEF, (32.000, 1.080) N in the manifest"),
    (untied, f"FAIL spare flop {FLOP}: D is driven by u_logic/Y, not tied by a tie cell"),
    (unchained, f"FAIL spare flop {FLOP} is on no scan chain"),
    (far, "FAIL 1 logic cells are farther than 25 um from a spare ff_core (clk_core), farthest u_out"),
    (dropped, "FAIL spares of the manifest missing from the placed netlist: 1, first spare_00_xor2_0"),
    (used, "FAIL spare outputs connected (tie spares may feed spares only): 1, first spare_00_nand2_0/Y reaches"),
])
def test_spares_fail(tmp_path, change, message):
    cells = good_cells()
    change(cells)
    code, output = run("check_spares.py", *write_level(tmp_path, cells))
    assert code == 1, output
    assert message in output, output


def test_spares_chain_position(tmp_path):
    manifest = manifest_of(good_cells())
    entry = next(cell for cell in manifest["cells"] if cell["name"] == FLOP)
    entry["chain_prev"] = "u_reg1_renamed"
    code, output = run("check_spares.py", *write_level(tmp_path, good_cells(), manifest))
    assert code == 1, output
    assert f"FAIL spare flop {FLOP} follows u_reg1, and the manifest says u_reg1_renamed, which is not in the " \
           "netlist (renamed?)" in output


def gated_cells():
    cells = good_cells()
    cells["u_gate"] = ("ICGx1_ASAP7_75t_R", 12.0, 0.0, {"CLK": "clknet", "ENA": "data_in", "SE": "scan_en",
                                                        "GCLK": "gated"})
    for name in (FIRST, "u_reg1", FLOP):
        cells[name][3]["CLK"] = "gated"
    return cells


def test_spares_gated_top_flop(tmp_path):
    code, output = run("check_spares.py", *write_level(tmp_path, gated_cells()))
    assert code == 1, output
    assert f"FAIL spare flop {FLOP}: CLK passes clock gate u_gate, and spare flops here must be ungated" in output


def test_spares_gated_slice_flop(tmp_path):
    manifest = manifest_of(good_cells(), "tpe_slice_b0")
    code, output = run("check_spares.py", *write_level(tmp_path, gated_cells(), manifest, "tpe_slice"))
    assert code == 0, output
    assert "spare flops of clk_core: 1, clock 1 through u_gate" in output


@pytest.mark.parametrize("damage, message", [
    (lambda folder: (folder / "5_spare.json").write_text('{"level": "tpe_top_b0"'), "not JSON"),
    (lambda folder: (folder / "5_spare.json").write_text('{"level": "tpe_top_b0", "limit_um": 25, "clusters": [],'
                                                         ' "cells": []}'), "lists no clusters"),
    (lambda folder: (folder / "8_final.v").unlink(), "does not exist"),
    (lambda folder: (folder / "8_final.def").write_text(def_text(good_cells()).split(" - q0 ")[0]),
     "section NETS has no END"),
    (lambda folder: (folder / "8_final.def").write_text(def_text(good_cells()).replace("- u_out ", "u_out ")),
     "COMPONENTS declares 21 statements and 20 were read"),
])
def test_spares_unreadable(tmp_path, damage, message):
    arguments = write_level(tmp_path, good_cells())
    damage(tmp_path)
    code, output = run("check_spares.py", *arguments)
    assert code == 2, output
    assert message in output, output


# clock wiring

def wiring_pair(tmp_path, routes):
    before, after = tmp_path / "b0.def", tmp_path / "b1.def"
    before.write_text(def_text(good_cells()))
    after.write_text(def_text(good_cells(), routes))
    return before, after


def test_clock_wiring_same_design(tmp_path):
    code, output = run("check_clock_wiring.py", *wiring_pair(tmp_path, {}))
    assert code == 0, output
    assert "clock nets compared: 2 (2 from clk_core)" in output
    assert "clock cells compared: 1" in output
    assert "signal nets changed: 0" in output


def test_clock_wiring_order_does_not_matter(tmp_path):
    clock_net = list(nets_of(good_cells())).index("clknet")
    route = [f"M1 ( {1000 * clock_net} 500 ) VIA12_1", f"M2 ( {1000 * clock_net + 700} 500 ) ( {1000 * clock_net} * )"]
    code, output = run("check_clock_wiring.py", *wiring_pair(tmp_path, {"clknet": route}))
    assert code == 0, output


def test_clock_wiring_changed_segment(tmp_path):
    clock_net = list(nets_of(good_cells())).index("clknet")
    route = [f"M2 ( {1000 * clock_net} 500 ) ( {1000 * clock_net + 900} * )", f"M1 ( {1000 * clock_net} 500 ) VIA12_1"]
    code, output = run("check_clock_wiring.py", *wiring_pair(tmp_path, {"clknet": route}))
    assert code == 1, output
    assert "FAIL clock net clknet: wiring: 1 pieces only in B0, 1 only in B1" in output
    assert output.count("FAIL") == 1, output


def test_clock_wiring_lists_changed_signal_nets(tmp_path):
    route = ["M2 ( 100 900 ) ( 800 * )", "M1 ( 100 900 ) VIA12_1"]
    code, output = run("check_clock_wiring.py", *wiring_pair(tmp_path, {"d1": route}), "--list-changed")
    assert code == 0, output
    assert "signal nets changed: 1 of" in output
    assert "  changed d1 (wiring)" in output


def test_clock_wiring_moved_clock_buffer(tmp_path):
    before, after = wiring_pair(tmp_path, {})
    after.write_text(after.read_text().replace("clkbuf_0 BUFx4_ASAP7_75t_R + PLACED ( 10000 0 )",
                                               "clkbuf_0 BUFx4_ASAP7_75t_R + PLACED ( 10054 0 )"))
    code, output = run("check_clock_wiring.py", before, after)
    assert code == 1, output
    assert "FAIL clock cell clkbuf_0: placed at (10000 0) N in B0, at (10054 0) N in B1" in output


@pytest.mark.parametrize("damage, message", [
    (lambda text: text.replace("NETS", "NETZ"), "has no NETS section"),
    (lambda text: text.replace("VIA12_1 ;", "VIA12_1 ( 5 ;", 1), "cannot read the wiring"),
    (lambda text: text.replace("+ USE CLOCK", "+ SUBNET x", 1), "cannot read + SUBNET"),
])
def test_clock_wiring_unreadable(tmp_path, damage, message):
    before, after = wiring_pair(tmp_path, {})
    after.write_text(damage(after.read_text()))
    code, output = run("check_clock_wiring.py", before, after)
    assert code == 2, output
    assert message in output, output


def test_clock_wiring_missing_file(tmp_path):
    code, output = run("check_clock_wiring.py", tmp_path / "b0.def", tmp_path / "b1.def")
    assert code == 2, output
    assert "does not exist" in output
