import gzip
import os
import re
from pathlib import Path

REPOSITORY = Path(__file__).resolve().parent.parent


class CheckError(Exception):
    pass


def read_text(path, what):
    path = Path(path)
    if not path.is_file():
        raise CheckError(f"{what} {path} does not exist")
    try:
        if path.suffix == ".gz":
            with gzip.open(path, "rt") as stream:
                return stream.read()
        return path.read_text()
    except (OSError, UnicodeDecodeError) as error:
        raise CheckError(f"cannot read {what} {path}: {error}") from error


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


# tcl settings

class Computed:
    def __init__(self, text):
        self.text = text


def closing_brace(text, start):
    depth = 0
    index = start
    while index < len(text):
        character = text[index]
        if character == "\\":
            index += 2
            continue
        if character == "{":
            depth += 1
        elif character == "}":
            depth -= 1
            if depth == 0:
                return index
        index += 1
    raise CheckError("unbalanced braces in Tcl text")


def tcl_split(text, commands=True):
    """Split Tcl text into commands of words, or one list's elements when commands is False.

    A word is a pair (text, literal); literal is False where it holds a substitution.
    """
    result = []
    words = []
    index = 0
    separators = " \t" if commands else " \t\n\r"
    while index < len(text):
        character = text[index]
        if character in separators or character == "\r":
            index += 1
        elif character == "\\" and text[index + 1:index + 2] == "\n":
            index += 2
        elif commands and character in "\n;":
            if words:
                result.append(words)
                words = []
            index += 1
        elif commands and character == "#" and not words:
            while index < len(text) and text[index] != "\n":
                index += 1
        elif character == "{":
            end = closing_brace(text, index)
            words.append((text[index + 1:end], True))
            index = end + 1
        elif character == '"':
            end = index + 1
            while end < len(text) and text[end] != '"':
                end += 2 if text[end] == "\\" else 1
            if end >= len(text):
                raise CheckError("unterminated quote in Tcl text")
            word = text[index + 1:end]
            words.append((word, "$" not in word and "[" not in word))
            index = end + 1
        else:
            start = index
            depth = 0
            while index < len(text) and (depth or text[index] not in " \t\n\r;"):
                if text[index] == "[":
                    depth += 1
                elif text[index] == "]":
                    depth -= 1
                elif text[index] == "\\":
                    index += 1
                index += 1
            word = text[start:index]
            words.append((word, "$" not in word and "[" not in word))
    if words:
        result.append(words)
    if commands:
        return result
    return [word for word, _ in (result[0] if result else [])]


def tcl_list(text):
    return tcl_split(text, commands=False)


class Settings:
    def __init__(self, paths):
        self.paths = [Path(path) for path in paths]
        if not self.paths:
            raise CheckError("no settings files given")
        self.values = {}
        self.sources = {}
        for path in self.paths:
            for words in tcl_split(read_text(path, "settings file")):
                if len(words) == 3 and words[0][0] == "set":
                    name = words[1][0]
                    text, literal = words[2]
                    self.values[name] = text if literal else Computed(text)
                    self.sources[name] = path

    def get(self, name):
        if name not in self.values:
            files = ", ".join(str(path) for path in self.paths)
            raise CheckError(f"setting {name} is not set in {files}")
        value = self.values[name]
        if isinstance(value, Computed):
            raise CheckError(f"setting {name} in {self.sources[name]} is computed ({value.text}), "
                             "so it cannot be read without the flow")
        return value

    def number(self, name):
        value = self.get(name)
        try:
            return float(value)
        except ValueError:
            raise CheckError(f"setting {name} is {value!r}, not a number") from None


def level_settings(level, paths=None):
    if paths:
        return Settings(paths)
    folder = REPOSITORY / "flow" / level
    files = sorted(folder.glob("*.tcl"))
    if not files:
        raise CheckError(f"no settings under {folder}")
    return Settings(files)


def layer_number(name):
    match = re.fullmatch(r"M(\d+)", name)
    if not match:
        raise CheckError(f"{name!r} is not a metal layer name")
    return int(match.group(1))


# lef

class Macro:
    def __init__(self, name):
        self.name = name
        self.kind = ""
        self.width = None
        self.height = None
        self.pins = {}


class Library:
    def __init__(self):
        self.macros = {}
        self.sites = {}

    def read(self, path):
        try:
            self.read_statements(path)
        except (ValueError, IndexError) as error:
            raise CheckError(f"{path}: cannot read the LEF ({error})") from None

    def read_statements(self, path):
        macro = None
        pin = None
        site = None
        skipping = False
        for line in read_text(path, "LEF file").splitlines():
            words = line.replace(";", " ; ").split()
            if not words:
                continue
            head = words[0]
            if head == "PROPERTYDEFINITIONS":
                skipping = True
            elif skipping:
                skipping = words[:2] != ["END", "PROPERTYDEFINITIONS"]
            elif head == "MACRO" and len(words) > 1:
                macro = Macro(words[1])
                self.macros[macro.name] = macro
                pin = None
            elif head == "SITE" and macro is None and len(words) > 1:
                site = words[1]
            elif head == "END" and len(words) > 1:
                if pin is not None and words[1] == pin:
                    pin = None
                elif macro is not None and words[1] == macro.name:
                    macro = None
                elif words[1] == site:
                    site = None
            elif head == "PIN" and macro is not None and len(words) > 1:
                pin = words[1]
                macro.pins[pin] = None
            elif head == "DIRECTION" and pin is not None and macro is not None:
                macro.pins[pin] = words[1].lower()
            elif head == "CLASS" and macro is not None and pin is None:
                macro.kind = " ".join(word for word in words[1:] if word != ";")
            elif head == "SIZE" and len(words) >= 4:
                size = (float(words[1]), float(words[3]))
                if macro is not None and pin is None:
                    macro.width, macro.height = size
                elif site is not None:
                    self.sites[site] = size

    def macro(self, name):
        if name not in self.macros:
            raise CheckError(f"no LEF view of {name}")
        return self.macros[name]


def kit_lef_files():
    platform = os.environ.get("PLATFORM_DIR")
    if not platform and os.environ.get("FLOW_HOME"):
        platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
    if not platform:
        raise CheckError("neither PLATFORM_DIR nor FLOW_HOME is set, so the kit's LEF views cannot be found")
    folder = Path(platform) / "lef"
    files = sorted(folder.glob("asap7sc7p5t_28_*_1x_*.lef")) + sorted(folder.glob("fakeram*.lef"))
    if not files:
        raise CheckError(f"no ASAP7 cell LEF views in {folder}")
    return files


def load_library(lef_files, def_path=None, masters=()):
    library = Library()
    for path in lef_files or kit_lef_files():
        library.read(path)

    # hardened blocks take their abstracts from the build folder beside this level
    if def_path is not None and not lef_files:
        build = Path(def_path).resolve().parent.parent
        for master in sorted(set(masters) - set(library.macros)):
            # the routed block's views, else the placed block's abstract
            for stage in ("9_views", "6_abstract"):
                abstract = build / master / stage / f"{master}.lef"
                if abstract.is_file():
                    library.read(abstract)
                    break
    return library


# cell kinds of the kit

STANDARD_CELL = re.compile(r"_ASAP7_75t_(SL|L|R|SRAM)$")
OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "CON", "SN", "H", "L"}


def cell_kind(master):
    if not STANDARD_CELL.search(master):
        return "macro"
    for kind, pattern in (("physical", r"(TAPCELL|FILLER|DECAP)"), ("buffer", r"(BUF|HB)"),
                          ("inverter", r"(INV|CKINV)"), ("flop", r"(DFF|SDF|ASYNC_DFF)"),
                          ("latch", r"(DHL|DLL)"), ("clock_gate", r"ICG"), ("tie_high", r"TIEHI"),
                          ("tie_low", r"TIELO")):
        if re.match(pattern, master):
            return kind
    return "logic"


def threshold(master):
    match = STANDARD_CELL.search(master)
    return match.group(1) if match else None


# connectivity

class Netlist:
    def __init__(self, name, library=None):
        self.name = name
        self.library = library
        self.cells = {}
        self.connections = {}
        self.net_pins = {}
        self.ports = {}
        self.port_nets = {}
        self.net_ports = {}
        self.known_drivers = {}

    def connect(self, instance, pin, net):
        self.connections.setdefault(instance, {})[pin] = net
        self.net_pins.setdefault(net, []).append((instance, pin))

    def add_port(self, port, direction, net):
        self.ports[port] = direction
        self.port_nets[port] = net
        self.net_ports.setdefault(net, []).append(port)

    def direction(self, instance, pin):
        master = self.cells[instance]
        if self.library is not None and master in self.library.macros:
            return self.library.macros[master].pins.get(pin)
        if STANDARD_CELL.search(master):
            return "output" if pin in OUTPUT_PINS else "input"
        return None

    def drivers(self, net):
        if net in self.known_drivers:
            return self.known_drivers[net]
        found = [(None, port) for port in self.net_ports.get(net, ()) if self.ports[port] == "input"]
        found += [(instance, pin) for instance, pin in self.net_pins.get(net, ())
                  if self.direction(instance, pin) == "output"]
        self.known_drivers[net] = found
        return found

    def loads(self, net):
        found = [(None, port) for port in self.net_ports.get(net, ()) if self.ports[port] == "output"]
        found += [(instance, pin) for instance, pin in self.net_pins.get(net, ())
                  if self.direction(instance, pin) != "output"]
        return found

    def kind(self, instance):
        return cell_kind(self.cells[instance])

    def pin_net(self, instance, pin):
        return self.connections.get(instance, {}).get(pin)


class Trace:
    def __init__(self, driver, inversions, clock_gates):
        self.driver = driver
        self.inversions = inversions
        self.clock_gates = clock_gates

    def name(self):
        if self.driver is None:
            return "undriven"
        instance, pin = self.driver
        return pin if instance is None else f"{instance}/{pin}"


def trace_back(netlist, net, through_clock_gates=False):
    inversions = 0
    clock_gates = []
    seen = set()
    while net is not None and net not in seen:
        seen.add(net)
        drivers = netlist.drivers(net)
        if len(drivers) != 1:
            if drivers:
                names = ", ".join(Trace(driver, 0, []).name() for driver in drivers)
                raise CheckError(f"net {net} has several drivers: {names}")
            return Trace(None, inversions, clock_gates)
        instance, pin = drivers[0]
        if instance is None:
            return Trace(drivers[0], inversions, clock_gates)
        kind = netlist.kind(instance)
        if kind in ("buffer", "inverter"):
            inversions += kind == "inverter"
            net = netlist.pin_net(instance, "A")
        elif kind == "clock_gate" and through_clock_gates:
            clock_gates.append(instance)
            net = netlist.pin_net(instance, "CLK")
        else:
            return Trace(drivers[0], inversions, clock_gates)
    return Trace(None, inversions, clock_gates)


def clock_root(netlist, instance, pin="CLK"):
    return trace_back(netlist, netlist.pin_net(instance, pin), through_clock_gates=True)


def tied_value(netlist, net):
    trace = trace_back(netlist, net)
    if trace.driver is None or trace.driver[0] is None:
        return None
    kind = netlist.kind(trace.driver[0])
    if kind not in ("tie_high", "tie_low"):
        return None
    return (kind == "tie_high") ^ (trace.inversions % 2 == 1)


# scan chains

SCAN_IN = re.compile(r"scan_in\[(\d+)\]$")
SCAN_OUT = re.compile(r"scan_out\[(\d+)\]$")


class Chain:
    def __init__(self, bit):
        self.bit = bit
        self.stages = []
        self.inversions = 0
        self.error = None

    def flops(self):
        return [stage for stage in self.stages if isinstance(stage, str)]

    def blocks(self):
        return [stage for stage in self.stages if not isinstance(stage, str)]


def scan_endpoints(netlist, net):
    found = []
    pending = [(net, 0)]
    seen = set()
    while pending:
        net, inversions = pending.pop()
        if net is None or net in seen:
            continue
        seen.add(net)
        for instance, pin in netlist.loads(net):
            if instance is None:
                if SCAN_OUT.match(pin):
                    found.append(((None, pin), inversions))
                continue
            kind = netlist.kind(instance)
            if kind in ("buffer", "inverter") and pin == "A":
                pending.append((netlist.pin_net(instance, "Y"), inversions + (kind == "inverter")))
            elif kind == "flop" and pin == "SI":
                found.append(((instance, pin), inversions))
            elif kind == "macro" and SCAN_IN.match(pin):
                found.append(((instance, pin), inversions))
    return found


def trace_chain(netlist, bit):
    chain = Chain(bit)
    start = f"scan_in[{bit}]"
    net = netlist.port_nets.get(start)
    if net is None:
        chain.error = f"port {start} is not connected"
        return chain
    visited = set()
    place = start
    while True:
        found = scan_endpoints(netlist, net)
        if not found:
            chain.error = f"broken after {place}: its output reaches no scan input or scan_out port"
            return chain
        if len(found) > 1:
            names = ", ".join(Trace(endpoint, 0, []).name() for endpoint, _ in found)
            chain.error = f"forks after {place} into {names}"
            return chain
        (instance, pin), inversions = found[0]
        chain.inversions += inversions
        if instance is None:
            if pin != f"scan_out[{bit}]":
                chain.error = f"ends on {pin}, not scan_out[{bit}]"
            return chain
        if instance in visited and netlist.kind(instance) == "flop":
            chain.error = f"loops back to {instance}"
            return chain
        if netlist.kind(instance) == "flop":
            visited.add(instance)
            chain.stages.append(instance)
            outputs = []
            for output, inverts in (("QN", 1), ("Q", 0)):
                output_net = netlist.pin_net(instance, output)
                if output_net is not None and scan_endpoints(netlist, output_net):
                    outputs.append((output_net, inverts))
            if len(outputs) != 1:
                chain.error = f"broken after {instance}: " + (
                    "no output reaches a scan input" if not outputs else "both Q and QN reach scan inputs")
                return chain
            net, inverts = outputs[0]
            chain.inversions += inverts
            place = instance
        else:
            block_chain = int(SCAN_IN.match(pin).group(1))
            if (instance, block_chain) in visited:
                chain.error = f"loops back to {instance} chain {block_chain}"
                return chain
            visited.add((instance, block_chain))
            chain.stages.append((instance, block_chain))
            net = netlist.pin_net(instance, f"scan_out[{block_chain}]")
            place = f"{instance}/scan_out[{block_chain}]"
            if net is None:
                chain.error = f"broken at {place}, which is not connected"
                return chain


def scan_bits(netlist):
    inputs = {int(SCAN_IN.match(port).group(1)) for port in netlist.ports if SCAN_IN.match(port)}
    outputs = {int(SCAN_OUT.match(port).group(1)) for port in netlist.ports if SCAN_OUT.match(port)}
    return inputs, outputs


def scan_flops(netlist):
    return sorted(instance for instance, master in netlist.cells.items() if re.match(r"SDF", master))


# def

class Component:
    def __init__(self, name, master):
        self.name = name
        self.master = master
        self.location = None
        self.orientation = None
        self.status = None
        self.source = None
        self.halo = None


class Pin:
    def __init__(self, name):
        self.name = name
        self.net = None
        self.direction = None
        self.use = "SIGNAL"
        self.special = False
        self.shapes = []


class Design:
    def __init__(self, path):
        self.path = Path(path)
        self.name = None
        self.units = None
        self.die = None
        self.rows = []
        self.components = {}
        self.pins = {}
        self.nets = {}
        self.net_layers = {}
        self.placement_blockages = []
        self.scan_chains = {}
        self.sections = set()
        try:
            self.parse(read_text(path, "DEF file"))
        except (ValueError, IndexError) as error:
            raise CheckError(f"{path}: cannot read the DEF ({error})") from None

    def parse(self, text):
        tokens = text.split()
        index = 0
        count = len(tokens)

        def statement(start):
            end = start
            while end < count and tokens[end] != ";":
                end += 1
            return tokens[start:end], end + 1

        while index < count:
            token = tokens[index]
            if token == "END":
                index += 2
            elif token == "DESIGN":
                self.name = tokens[index + 1]
                index += 2
            elif token == "UNITS":
                words, index = statement(index)
                self.units = float(words[3])
            elif token == "DIEAREA":
                words, index = statement(index)
                numbers = [float(word) for word in words if re.fullmatch(r"-?\d+(\.\d+)?", word)]
                xs, ys = numbers[0::2], numbers[1::2]
                self.die = (min(xs), min(ys), max(xs), max(ys))
            elif token == "ROW":
                words, index = statement(index)
                step = words[words.index("STEP") + 1:] if "STEP" in words else ["0", "0"]
                self.rows.append({"name": words[1], "site": words[2], "x": float(words[3]),
                                  "y": float(words[4]), "orientation": words[5],
                                  "columns": int(words[7]), "lines": int(words[9]),
                                  "step_x": float(step[0]), "step_y": float(step[1])})
            elif token in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS", "BLOCKAGES", "SCANCHAINS"):
                section = token
                self.sections.add(section)
                _, index = statement(index)
                while index < count and tokens[index] != "END":
                    words, index = statement(index)
                    if words and words[0] == "-":
                        getattr(self, "read_" + section.lower())(words)
                if index >= count:
                    raise CheckError(f"{self.path}: section {section} has no END")
                index += 2
            else:
                index += 1
        if self.die is None or self.units is None:
            raise CheckError(f"{self.path}: no DIEAREA or UNITS, so this is not a DEF file")

    def read_components(self, words):
        component = Component(unescape(words[1]), words[2])
        for position, word in enumerate(words):
            if word in ("PLACED", "FIXED", "COVER") and words[position + 1] == "(":
                component.status = word
                component.location = (float(words[position + 2]), float(words[position + 3]))
                component.orientation = words[position + 5]
            elif word == "SOURCE":
                component.source = words[position + 1]
            elif word == "HALO":
                values = [value for value in words[position + 1:position + 6] if value != "SOFT"][:4]
                component.halo = tuple(float(value) for value in values)
        self.components[component.name] = component

    def read_pins(self, words):
        pin = Pin(unescape(words[1]))
        shapes = []
        position = 2
        while position < len(words):
            word = words[position]
            if word == "NET":
                pin.net = unescape(words[position + 1])
            elif word == "DIRECTION":
                pin.direction = words[position + 1].lower()
            elif word == "USE":
                pin.use = words[position + 1]
            elif word == "SPECIAL":
                pin.special = True
            elif word == "LAYER":
                opening = words.index("(", position)
                numbers = [float(value) for value in words[opening:opening + 8] if value not in "()"]
                shapes.append((words[position + 1], numbers[:4]))
                position = opening + 7
            elif word in ("PLACED", "FIXED", "COVER") and words[position + 1] == "(":
                location = (float(words[position + 2]), float(words[position + 3]))
                orientation = words[position + 5]
                for layer, box in shapes:
                    pin.shapes.append((layer, place_box(box, location, orientation)))
                shapes = []
                position += 5
            position += 1
        self.pins[pin.name] = pin

    def read_nets(self, words):
        name = unescape(words[1])
        members = []
        position = 2
        while position + 3 < len(words) and words[position] == "(":
            members.append((unescape(words[position + 1]), unescape(words[position + 2])))
            position += 4
        layers = set()
        for index in range(position, len(words) - 1):
            if words[index] in ("ROUTED", "FIXED", "COVER", "NEW", "NOSHIELD"):
                layers.add(words[index + 1])
        self.nets[name] = members
        if layers:
            self.net_layers[name] = layers

    def read_specialnets(self, words):
        pass

    def read_blockages(self, words):
        if words[1] != "PLACEMENT":
            return
        position = words.index("RECT") if "RECT" in words else None
        if position is None:
            return
        numbers = [float(value) for value in words[position + 1:position + 7] if value not in "()"]
        self.placement_blockages.append((numbers[0], numbers[1], numbers[2], numbers[3], "SOFT" in words or "PARTIAL" in words))

    def read_scanchains(self, words):
        self.scan_chains[words[1]] = words

    def microns(self, value):
        return value / self.units

    def netlist(self, library):
        netlist = Netlist(self.name, library)
        for component in self.components.values():
            netlist.cells[component.name] = component.master
            netlist.connections.setdefault(component.name, {})
        for net, members in self.nets.items():
            for instance, pin in members:
                if instance == "PIN":
                    continue
                if instance not in netlist.cells:
                    raise CheckError(f"{self.path}: net {net} names unknown component {instance}")
                netlist.connect(instance, pin, net)
        for pin in self.pins.values():
            if pin.special or pin.use in ("POWER", "GROUND"):
                continue
            netlist.add_port(pin.name, pin.direction, pin.net)
        return netlist


def place_box(box, location, orientation):
    x0, y0, x1, y1 = box
    transforms = {
        "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y),
        "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y),
        "W": lambda x, y: (-y, x), "E": lambda x, y: (y, -x),
        "FW": lambda x, y: (y, x), "FE": lambda x, y: (-y, -x),
    }
    if orientation not in transforms:
        raise CheckError(f"unknown orientation {orientation}")
    corners = [transforms[orientation](x, y) for x, y in ((x0, y0), (x1, y1))]
    xs = [x + location[0] for x, _ in corners]
    ys = [y + location[1] for _, y in corners]
    return (min(xs), min(ys), max(xs), max(ys))


# verilog

VERILOG_TOKEN = re.compile(r"""
    (?P<space>\s+|//[^\n]*|/\*.*?\*/|\(\*.*?\*\))
  | (?P<escaped>\\\S+)
  | (?P<number>(\d+)?\s*'[sS]?[bBoOdDhH]\s*[0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{},;:.=#])
""", re.S | re.X)


def verilog_tokens(text, path):
    tokens = []
    position = 0
    line = 1
    while position < len(text):
        match = VERILOG_TOKEN.match(text, position)
        if match is None:
            raise CheckError(f"{path}:{line}: cannot read {text[position:position + 20]!r}")
        kind = match.lastgroup
        if kind == "escaped":
            tokens.append(("name", match.group()[1:], line))
        elif kind != "space":
            tokens.append((kind, match.group(), line))
        line += match.group().count("\n")
        position = match.end()
    return tokens


def constant_bits(text):
    match = re.fullmatch(r"(\d+)?\s*'[sS]?([bBoOdDhH])\s*([0-9a-fA-FxXzZ_?]+)", text)
    if match is None:
        return [f"1'b{bit}" for bit in format(int(text), "032b")]
    width = int(match.group(1) or 32)
    base = match.group(2).lower()
    digits = match.group(3).replace("_", "").lower()
    if base == "b":
        bits = digits
    elif base == "h":
        bits = "".join(digit * 4 if digit in "xz?" else format(int(digit, 16), "04b") for digit in digits)
    elif base == "o":
        bits = "".join(digit * 3 if digit in "xz?" else format(int(digit, 8), "03b") for digit in digits)
    else:
        bits = format(int(digits), "b")
    bits = bits.rjust(width, "0")[-width:]
    return [f"1'b{bit}" for bit in bits]


class Module:
    def __init__(self, name):
        self.name = name
        self.port_order = []
        self.directions = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []

    def bits(self, name):
        if name in self.ranges:
            high, low = self.ranges[name]
            step = -1 if high >= low else 1
            return [f"{name}[{index}]" for index in range(high, low + step, step)]
        return [name]


class VerilogReader:
    def __init__(self, path):
        self.path = path
        self.tokens = verilog_tokens(read_text(path, "netlist"), path)
        self.position = 0
        self.modules = {}
        try:
            while self.position < len(self.tokens):
                self.read_module()
        except (ValueError, IndexError) as error:
            line = self.tokens[min(self.position, len(self.tokens) - 1)][2]
            raise CheckError(f"{path}:{line}: cannot read the netlist ({error})") from None

    def peek(self):
        return self.tokens[self.position][1] if self.position < len(self.tokens) else None

    def take(self, expected=None):
        if self.position >= len(self.tokens):
            raise CheckError(f"{self.path}: ends early")
        _, token, line = self.tokens[self.position]
        if expected is not None and token != expected:
            raise CheckError(f"{self.path}:{line}: expected {expected!r}, found {token!r}")
        self.position += 1
        return token

    def skip_group(self, opening, closing):
        depth = 0
        while True:
            token = self.take()
            if token == opening:
                depth += 1
            elif token == closing:
                depth -= 1
                if depth == 0:
                    return

    def read_range(self):
        self.take("[")
        high = int(self.take())
        self.take(":")
        low = int(self.take())
        self.take("]")
        return high, low

    def read_module(self):
        self.take("module")
        module = Module(self.take())
        self.modules[module.name] = module
        if self.peek() == "#":
            self.take()
            self.skip_group("(", ")")
        if self.peek() == "(":
            self.take()
            while self.peek() != ")":
                token = self.take()
                if token in ("input", "output", "inout"):
                    self.read_declaration(module, token, header=True)
                elif token != ",":
                    module.port_order.append(token)
            self.take(")")
        self.take(";")
        while True:
            token = self.take()
            if token == "endmodule":
                return
            if token in ("input", "output", "inout", "wire", "tri", "supply0", "supply1"):
                self.read_declaration(module, token)
            elif token == "assign":
                self.read_assign(module)
            else:
                self.read_instance(module, token)

    def read_declaration(self, module, kind, header=False):
        if self.peek() in ("wire", "reg", "logic"):
            self.take()
        bus = self.read_range() if self.peek() == "[" else None
        while True:
            name = self.take()
            if bus is not None:
                module.ranges[name] = bus
            if kind in ("input", "output", "inout"):
                module.directions[name] = kind
                if header:
                    module.port_order.append(name)
            if header and self.peek() == "," and self.tokens[self.position + 1][1] in ("input", "output", "inout"):
                self.take()
                return
            if header and self.peek() == ")":
                return
            if self.take() == ";":
                return

    def read_expression(self, module):
        token = self.take()
        if token == "{":
            if self.tokens[self.position][0] == "number" and self.tokens[self.position + 1][1] == "{":
                repeat = int(self.take())
                self.take("{")
                inner = self.read_expression(module)
                self.take("}")
                self.take("}")
                return inner * repeat
            bits = []
            while True:
                bits += self.read_expression(module)
                if self.take() == "}":
                    return bits
        if re.match(r"\d", token) or token.startswith("'"):
            return constant_bits(token)
        if self.peek() == "[":
            self.take()
            high = int(self.take())
            if self.peek() == ":":
                self.take()
                low = int(self.take())
                self.take("]")
                step = -1 if high >= low else 1
                return [f"{token}[{index}]" for index in range(high, low + step, step)]
            self.take("]")
            return [f"{token}[{high}]"]
        return module.bits(token)

    def read_assign(self, module):
        while True:
            left = self.read_expression(module)
            self.take("=")
            right = self.read_expression(module)
            if len(left) != len(right):
                raise CheckError(f"{self.path}: assign of {len(right)} bits to {len(left)} in {module.name}")
            module.assigns += list(zip(left, right))
            if self.take() == ";":
                return

    def read_instance(self, module, master):
        if self.peek() == "#":
            self.take()
            self.skip_group("(", ")")
        name = self.take()
        self.take("(")
        connections = {}
        while self.peek() != ")":
            if self.take() != ".":
                raise CheckError(f"{self.path}: instance {name} connects by position, which is not read")
            pin = self.take()
            self.take("(")
            connections[pin] = [] if self.peek() == ")" else self.read_expression(module)
            self.take(")")
            if self.peek() == ",":
                self.take()
        self.take(")")
        self.take(";")
        module.instances.append((master, name, connections))


def read_verilog(path, top=None, library=None):
    reader = VerilogReader(path)
    modules = reader.modules
    if not modules:
        raise CheckError(f"{path}: no module")
    if top is None:
        used = {master for module in modules.values() for master, _, _ in module.instances}
        tops = [name for name in modules if name not in used]
        if len(tops) != 1:
            raise CheckError(f"{path}: cannot tell the top module among {', '.join(tops)}")
        top = tops[0]
    if top not in modules:
        raise CheckError(f"{path}: no module {top}")

    netlist = Netlist(top, library)
    parents = {}

    def find(net):
        root = net
        while parents.get(root, root) != root:
            root = parents[root]
        while parents.get(net, net) != root:
            parents[net], net = root, parents[net]
        return root

    def join(kept, other):
        kept, other = find(kept), find(other)
        if kept != other:
            parents[other] = kept

    pending = []

    def elaborate(module, prefix, outer):
        def net_of(bit):
            if bit.startswith("1'b"):
                return bit
            return outer.get(bit, prefix + bit)

        for left, right in module.assigns:
            join(net_of(left), net_of(right))
        for master, name, connections in module.instances:
            instance = prefix + name
            if master in modules:
                inner = modules[master]
                mapping = {}
                for pin, bits in connections.items():
                    pin_bits = inner.bits(pin)
                    if len(pin_bits) != len(bits):
                        raise CheckError(f"{path}: {instance}.{pin} has {len(bits)} bits for {len(pin_bits)}")
                    for pin_bit, bit in zip(pin_bits, bits):
                        mapping[pin_bit] = net_of(bit)
                elaborate(inner, instance + "/", mapping)
                continue
            netlist.cells[instance] = master
            netlist.connections.setdefault(instance, {})
            for pin, bits in connections.items():
                if len(bits) == 1 and (library is None or master not in library.macros
                                       or pin in library.macros[master].pins):
                    pending.append((instance, pin, net_of(bits[0])))
                else:
                    for index, bit in enumerate(bits):
                        pending.append((instance, f"{pin}[{len(bits) - 1 - index}]", net_of(bit)))

    module = modules[top]
    for port in module.port_order:
        for bit in module.bits(port):
            parents[bit] = bit
    elaborate(module, "", {})
    for port in module.port_order:
        if port not in module.directions:
            raise CheckError(f"{path}: port {port} of {top} has no direction")
        for bit in module.bits(port):
            netlist.ports[bit] = module.directions[port]

    # a port keeps its own name as the net's name where it can
    for port in netlist.ports:
        root = find(port)
        if root != port and root not in netlist.ports:
            parents[root] = port
            parents[port] = port
    for port in netlist.ports:
        net = find(port)
        netlist.port_nets[port] = net
        netlist.net_ports.setdefault(net, []).append(port)
    for instance, pin, net in pending:
        netlist.connect(instance, pin, find(net))
    return netlist
