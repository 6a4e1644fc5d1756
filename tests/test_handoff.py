import hashlib
import os
import subprocess
import sys
from pathlib import Path

import pytest

TESTS = Path(__file__).resolve().parent
BUILD = TESTS.parent / "build"
MODES = ["func", "shift", "bist"]
CORNERS = {"slow": (0.63, 100.0), "typical": (0.70, 25.0), "fast": (0.77, 0.0)}
PORTS = [("clk", "input"), ("a[0]", "input"), ("a[1]", "input"), ("y[0]", "output"), ("y[1]", "output")]

BLOCK_NETLIST = """module tiny (clk, a, y);
 input clk;
 input [1:0] a;
 output y;

 fakeram_256x64 \\mem.u_ram  (.clk(clk));
 BUFx2_ASAP7_75t_R buffer (.A(a[0]), .Y(y));
endmodule
"""

TOP_NETLIST = """module tiny_top (clk, a, y);
 input clk;
 input [1:0] a;
 output [1:0] y;

 tiny u_tiny0 (.clk(clk), .a(a), .y(y[0]));
 tiny u_tiny1 (.clk(clk), .a(a), .y(y[1]));
 FILLER_ASAP7_75t_R FILLER_0_1 ();
endmodule
"""

SDC = """###############################################################################
# Created by write_sdc
###############################################################################
current_design tiny_top
create_clock -name clk -period 1111.0000 [get_ports {clk}]
set_propagated_clock [get_clocks {clk}]
set_input_delay 606.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_tiny0/clk}]\\
    [get_ports {a[0]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin {Y} [get_ports {a[0]}]
"""

FIGURES = {"setup all": 21.724, "hold all": 16.896, "setup slow": 21.724, "hold slow": 47.184,
           "setup fast": 245.644, "hold fast": 16.896}


def figures(mode, changes=None, counts=(5, 0)):
    values = dict(FIGURES, **(changes or {}))
    lines = [f"mode {mode}", "time_unit 1ps"] + [f"{key} {value:.3f}" for key, value in values.items()]
    lines += [f"unannotated {counts[0]}", f"partial {counts[1]}"]
    return "\n".join(lines) + "\n"


def liberty(corner):
    voltage, temperature = CORNERS[corner]
    pins = "".join(f'    pin("{name}") {{\n      direction : {direction};\n    }}\n' for name, direction in PORTS)
    return (f"library (tiny_top_{corner}) {{\n  time_unit : \"1ps\";\n  nom_voltage : {voltage};\n"
            f"  nom_temperature : {temperature};\n  cell (\"tiny_top\") {{\n{pins}  }}\n}}\n")


def abstract(ports=PORTS):
    pins = "".join(f"  PIN {name}\n    DIRECTION {direction.upper()} ;\n    USE SIGNAL ;\n  END {name}\n"
                   for name, direction in ports)
    pins += "  PIN VDD\n    DIRECTION INOUT ;\n    USE POWER ;\n  END VDD\n"
    pins += "  PIN VSS\n    DIRECTION INOUT ;\n    USE GROUND ;\n  END VSS\n"
    return f"VERSION 5.8 ;\nMACRO tiny_top\n  CLASS BLOCK ;\n  SIZE 10 BY 8 ;\n{pins}END tiny_top\nEND LIBRARY\n"


def write_gds(path, macros_per_block=1, stray_empty=False):
    import klayout.db as db
    layout = db.Layout()
    layout.dbu = 0.001
    layer = layout.layer(20, 0)
    top = layout.create_cell("tiny_top")
    block = layout.create_cell("tiny")
    memory = layout.create_cell("fakeram_256x64")
    top.shapes(layer).insert(db.DBox(0, 0, 10, 8))
    block.shapes(layer).insert(db.DBox(0, 0, 4, 3))
    for index in range(macros_per_block):
        block.insert(db.DCellInstArray(memory.cell_index(), db.DTrans(db.DVector(1 + index, 1))))
    for index in range(2):
        top.insert(db.DCellInstArray(block.cell_index(), db.DTrans(db.DVector(5 * index, 0))))
    if stray_empty:
        top.insert(db.DCellInstArray(layout.create_cell("lost_cell").cell_index(), db.DTrans()))
    layout.write(str(path))


def write_manifest(folder):
    lines = []
    for path in sorted(folder.iterdir()):
        if path.name != "manifest.txt":
            lines.append(f"{path.name} {path.stat().st_size} {hashlib.sha256(path.read_bytes()).hexdigest()}")
    (folder / "manifest.txt").write_text("\n".join(lines) + "\n")


@pytest.fixture
def handoff(tmp_path):
    folder = tmp_path / "handoff" / "tiny_top"
    blocks = tmp_path / "handoff" / "tiny"
    work = tmp_path / "work"
    for path in (folder, blocks, work / "sdc", work / "readback"):
        path.mkdir(parents=True)
    (blocks / "tiny.v").write_text(BLOCK_NETLIST)
    (folder / "tiny_top.v").write_text(TOP_NETLIST)
    (folder / "tiny_top.lef").write_text(abstract())
    for corner in CORNERS:
        (folder / f"tiny_top_{corner}.lib").write_text(liberty(corner))
    (folder / "tiny_top.spef").write_text('*SPEF "ieee 1481-1999"\n*DESIGN "tiny_top"\n*T_UNIT 1 NS\n')
    for mode in MODES:
        (folder / f"tiny_top_{mode}.sdc").write_text(SDC)
        (work / "sdc" / f"reference_{mode}.rpt").write_text(figures(mode))
        (work / "sdc" / f"{mode}.log").write_text("[INFO RCX-0045] Extract 12 nets\n")
        for timer in ("layout", "open"):
            (work / "readback" / f"{timer}_{mode}.rpt").write_text(figures(mode))
            (work / "readback" / f"{timer}_{mode}.log").write_text("[INFO ORD-0030] Using 2 thread(s).\n")
    write_gds(folder / "tiny_top.gds")
    write_manifest(folder)
    (tmp_path / "8_final.log").write_text("tns max 0.0\nworst slack max 21.7\nworst slack min 16.9\n")
    return tmp_path


def check(root):
    result = subprocess.run(
        [sys.executable, TESTS / "check_handoff.py", "tiny_top", root / "handoff" / "tiny_top",
         "--work", root / "work", "--flow-report", root / "8_final.log", "--modes", *MODES,
         "--block", f"tiny={root / 'handoff' / 'tiny' / 'tiny.v'}"],
        capture_output=True, text=True, timeout=300)
    return result.returncode, result.stdout + result.stderr


def fails(root, message):
    code, output = check(root)
    assert code != 0, output
    assert message in output, output
    assert "Traceback" not in output
    return output


def test_handoff_passes(handoff):
    code, output = check(handoff)
    assert code == 0, output
    assert "PASS hand-off of tiny_top" in output
    assert "tiny_top.gds: 3 cells, 2 fakeram_256x64, 2 tiny, empty fakeram_256x64" in output
    assert "FIGURE handoff_func_setup_slack_ps 21.72" in output


def test_handoff_takes_one_percent_of_a_large_slack(handoff):
    reading = handoff / "work" / "readback" / "layout_shift.rpt"
    reading.write_text(figures("shift", {"setup fast": 245.644 + 2.4}))
    code, output = check(handoff)
    assert code == 0, output


# delivered files

def test_handoff_missing_file(handoff):
    (handoff / "handoff" / "tiny_top" / "tiny_top.spef").unlink()
    fails(handoff, "FAIL tiny_top.spef is listed but does not exist")


def test_handoff_changed_file(handoff):
    sdc = handoff / "handoff" / "tiny_top" / "tiny_top_shift.sdc"
    sdc.write_text(SDC.replace("1111.0000", "1112.0000"))
    fails(handoff, "FAIL tiny_top_shift.sdc does not match its checksum in the manifest")


def test_handoff_unlisted_file(handoff):
    (handoff / "handoff" / "tiny_top" / "tiny_top.def").write_text("DESIGN tiny_top ;\n")
    fails(handoff, "holds tiny_top.def, which is no delivered file")


def test_handoff_without_manifest(handoff):
    (handoff / "handoff" / "tiny_top" / "manifest.txt").unlink()
    fails(handoff, "manifest.txt does not exist")


@pytest.mark.parametrize("name, text, message", [
    ("tiny_top_bist.sdc", SDC + "source /opt/signoff/sdc.tcl\n", "source is no plain constraint"),
    ("tiny_top_bist.sdc", SDC + "read_sdc /var/cache/constraints.sdc\n", "names a path of this machine"),
    ("tiny_top_func.sdc", SDC.replace("-lib_cell", "-library asap7sc7p5t_INVBUF_RVT_SS_nldm_211120 -lib_cell"),
     "the driving cell names a library"),
    ("tiny_top_func.sdc", SDC + "set_load 4 \\\n", "the constraints end within a command"),
    ("tiny_top_fast.lib", liberty("fast").replace("0.77", "0.63"), "not the fast corner's 0.77 V and 0.0 C"),
    ("tiny_top_slow.lib", liberty("slow").replace('pin("y[1]")', 'pin("z[1]")'), "lacks 1 ports of the netlist"),
    ("tiny_top.lef", abstract(PORTS[:-1]), "tiny_top.lef lacks 1 ports of the netlist, first y[1]"),
    ("tiny_top.lef", abstract(PORTS).replace("DIRECTION OUTPUT", "DIRECTION INPUT"), "another direction"),
    ("tiny_top.spef", '*SPEF "ieee 1481-1999"\n*DESIGN "tiny"\n', "describes tiny, not tiny_top"),
])
def test_handoff_bad_view(handoff, name, text, message):
    folder = handoff / "handoff" / "tiny_top"
    (folder / name).write_text(text)
    write_manifest(folder)
    fails(handoff, message)


@pytest.mark.parametrize("options, message", [
    ({"macros_per_block": 2}, "holds the SRAMs {'fakeram_256x64': 4}, the netlists {'fakeram_256x64': 2}"),
    ({"stray_empty": True}, "1 cells have no layout, first lost_cell"),
])
def test_handoff_bad_layout(handoff, options, message):
    folder = handoff / "handoff" / "tiny_top"
    write_gds(folder / "tiny_top.gds", **options)
    write_manifest(folder)
    fails(handoff, message)


# timing

@pytest.mark.parametrize("path, text, message", [
    ("readback/layout_func.rpt", figures("func", {"setup slow": 23.5}), "func setup at slow: read back 23.50 ps"),
    ("readback/layout_func.rpt", figures("func", {"hold all": 18.2, "hold fast": 18.2}),
     "func hold: read back 18.20 ps, the final report 16.90 ps"),
    ("readback/layout_bist.rpt", figures("bist").replace("hold all 16.896\n", ""), "has no hold all"),
    ("readback/layout_bist.rpt", figures("bist") + "slack 12\n", "line 11 is not part of the timing figures"),
    ("readback/layout_bist.rpt", figures("bist").replace("1ps", "1fs"), "time unit 1fs is not 1ps or 1ns"),
    ("readback/layout_shift.rpt", figures("func"), "is of mode func, not shift"),
    ("readback/open_shift.rpt", figures("shift", counts=(7, 0)), "shift, open timer: 7 drivers without parasitics"),
    ("readback/layout_shift.rpt", figures("shift", {"setup fast": 1e30}), "no setup path was timed at fast"),
    ("readback/open_func.log", "[WARNING STA-0366] port 'no_such_port' not found.\n", "constraints name nothing"),
    ("sdc/bist.log", "[ERROR STA-0430] unknown clock\n", "bist.log: [ERROR STA-0430] unknown clock"),
    ("sdc/reference_func.rpt", "", "reference_func.rpt names no mode"),
])
def test_handoff_bad_timing(handoff, path, text, message):
    (handoff / "work" / path).write_text(text)
    fails(handoff, message)


def test_handoff_missing_report(handoff):
    (handoff / "work" / "readback" / "open_bist.rpt").unlink()
    fails(handoff, "open_bist.rpt does not exist")


def test_handoff_flow_report_without_hold(handoff):
    (handoff / "8_final.log").write_text("worst slack max 21.7\n")
    fails(handoff, "gives 0 lines 'worst slack min', not one")


# the hand-off of the build folder, when CHECK_BUILD names it

# The ECO-1 top is delivered as tpe_top, and its final figures are the part of its log after the fill.
@pytest.mark.parametrize("level", ["tpe_slice", "tpe_top", "tpe_top_eco1"])
def test_build_handoff(level):
    names = os.environ.get("CHECK_BUILD", "").split(",")
    if "handoff" not in names and "all" not in names:
        pytest.skip("CHECK_BUILD does not name handoff")
    design = "tpe_top" if level == "tpe_top_eco1" else level
    blocks = ["--block", f"tpe_slice={BUILD / 'handoff' / 'tpe_slice' / 'tpe_slice.v'}"] if design == "tpe_top" else []
    flow_report = BUILD / level / "8_final.log"
    if level == "tpe_top_eco1":
        flow_report = BUILD / "handoff-work" / level / "final_figures.log"
    result = subprocess.run(
        [sys.executable, TESTS / "check_handoff.py", design, BUILD / "handoff" / level, "--work",
         BUILD / "handoff-work" / level, "--flow-report", flow_report, *blocks],
        capture_output=True, text=True, timeout=900)
    assert result.returncode == 0, result.stdout + result.stderr
