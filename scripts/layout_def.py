import fnmatch
import glob
import os
import re

# DEF orientation names against OpenROAD's
ORIENTATIONS = {"N": "R0", "S": "R180", "W": "R90", "E": "R270",
                "FN": "MY", "FS": "MX", "FW": "MXR90", "FE": "MYR90"}


# LEF

class Master:
    def __init__(self, name):
        self.name = name
        self.width = 0.0
        self.height = 0.0
        self.kind = ""
        self.pins = {}           # name: direction
        self.pin_x = {}          # signal pin: centre x in the master's frame

    @property
    def is_block(self):
        return self.kind.startswith("BLOCK")


def read_lef(paths):
    masters = {}
    for path in paths:
        master = None
        pin = None
        pin_use = ""
        pin_layer_rects = []
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    master = Master(words[1])
                    masters[master.name] = master
                elif master is None:
                    continue
                elif words[0] == "CLASS" and pin is None:
                    master.kind = " ".join(words[1:]).rstrip(" ;")
                elif words[0] == "SIZE":
                    master.width = float(words[1])
                    master.height = float(words[3])
                elif words[0] == "PIN":
                    pin = words[1]
                    pin_use = "SIGNAL"
                    pin_layer_rects = []
                    master.pins[pin] = "INOUT"
                elif pin is not None and words[0] == "DIRECTION":
                    master.pins[pin] = words[1]
                elif pin is not None and words[0] == "USE":
                    pin_use = words[1]
                elif pin is not None and words[0] == "RECT":
                    pin_layer_rects.append([float(value) for value in words[1:5]])
                elif pin is not None and words[0] == "END" and len(words) > 1 and words[1] == pin:
                    if pin_use == "SIGNAL" and pin_layer_rects:
                        x1, _, x2, _ = pin_layer_rects[0]
                        master.pin_x[pin] = (x1 + x2) / 2
                    pin = None
                elif words[0] == "END" and len(words) > 1 and words[1] == master.name:
                    master = None
    return masters


def kit_lefs(platform, vt_tags, macro_masters):
    lef = os.path.join(platform, "lef")
    paths = [os.path.join(lef, f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in vt_tags]
    paths += [os.path.join(lef, f"{name}.lef") for name in macro_masters]
    for path in paths:
        if not glob.glob(path):
            raise FileNotFoundError(path)
    return paths


# SETTINGS

def read_settings(path):
    """Returns the plain 'set name value' lines of a Tcl settings file."""
    settings = {}
    text = open(path).read()
    for match in re.finditer(r"^set\s+(\w+)\s+", text, re.M):
        start = match.end()
        if text[start] == "{":
            depth = 0
            for end in range(start, len(text)):
                depth += {"{": 1, "}": -1}.get(text[end], 0)
                if depth == 0:
                    break
            value = text[start + 1:end]
        else:
            value = text[start:].split()[0]
        settings[match.group(1)] = value
    return settings


def tcl_list(value):
    """Splits a Tcl list with one level of braces."""
    items = []
    depth = 0
    word = ""
    for char in value:
        if char == "{":
            if depth:
                word += char
            depth += 1
        elif char == "}":
            depth -= 1
            if depth:
                word += char
            else:
                items.append(word)
                word = ""
        elif char.isspace() and depth == 0:
            if word:
                items.append(word)
                word = ""
        else:
            word += char
    if word:
        items.append(word)
    return items


# DEF

class Component:
    def __init__(self, name, master, status, x, y, orient):
        self.name = name
        self.master = master
        self.status = status
        self.x = x
        self.y = y
        self.orient = orient


class Pin:
    def __init__(self, name, net):
        self.name = name
        self.net = net
        self.direction = None
        self.layer = None
        self.x = None
        self.y = None


class Layout:
    def __init__(self):
        self.dbu = 1000.0
        self.die = (0.0, 0.0, 0.0, 0.0)
        self.components = {}
        self.pins = {}
        self.blockages = []
        self.nets = {}           # name: list of (component or PIN, pin)
        self.routed_layers = {}  # net: set of layers in its routing
        self.special_layers = {}


def _statements(lines):
    """Joins DEF lines of one section into statements that start with '-'."""
    statement = []
    for line in lines:
        words = line.split()
        if words and words[0] == "-" and statement:
            yield statement
            statement = []
        statement.extend(words)
    if statement:
        yield statement


def read_def(path):
    layout = Layout()
    sections = {}
    current = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if current is None:
                if words[0] == "UNITS":
                    layout.dbu = float(words[3])
                elif words[0] == "DIEAREA":
                    numbers = [float(word) for word in words if re.fullmatch(r"-?\d+", word)]
                    layout.die = tuple(value / layout.dbu for value in numbers[:4])
                elif words[0] in ("COMPONENTS", "PINS", "BLOCKAGES", "NETS", "SPECIALNETS"):
                    current = words[0]
                    sections[current] = []
            elif words[0] == "END" and len(words) > 1 and words[1] == current:
                current = None
            else:
                sections[current].append(line)

    scale = layout.dbu
    for words in _statements(sections.get("COMPONENTS", [])):
        name, master = words[1], words[2]
        status, x, y, orient = None, None, None, None
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "FIRM", "COVER"):
                status = word
                x = float(words[index + 2]) / scale
                y = float(words[index + 3]) / scale
                orient = ORIENTATIONS[words[index + 5]]
        layout.components[name] = Component(name, master, status, x, y, orient)

    for words in _statements(sections.get("PINS", [])):
        pin = Pin(words[1], words[words.index("NET") + 1] if "NET" in words else None)
        for index, word in enumerate(words):
            if word == "DIRECTION":
                pin.direction = words[index + 1]
            if word == "LAYER" and pin.layer is None:
                pin.layer = words[index + 1]
            if word in ("PLACED", "FIXED", "FIRM") and pin.x is None:
                pin.x = float(words[index + 2]) / scale
                pin.y = float(words[index + 3]) / scale
        layout.pins[pin.name] = pin

    for words in _statements(sections.get("BLOCKAGES", [])):
        if words[1] == "PLACEMENT" and "RECT" in words:
            index = words.index("RECT")
            numbers = [float(words[index + offset]) / scale for offset in (2, 3, 6, 7)]
            layout.blockages.append(tuple(numbers))

    for words in _statements(sections.get("NETS", [])):
        name = words[1]
        connections = []
        index = 2
        while index < len(words) and words[index] == "(":
            connections.append((words[index + 1], words[index + 2]))
            index += 4
        layout.nets[name] = connections
        layers = {words[position + 1] for position, word in enumerate(words[:-1])
                  if word in ("ROUTED", "NEW", "FIXED", "COVER", "NOSHIELD")}
        if layers:
            layout.routed_layers[name] = layers

    for words in _statements(sections.get("SPECIALNETS", [])):
        layers = {words[position + 1] for position, word in enumerate(words[:-1])
                  if word in ("ROUTED", "NEW", "FIXED", "COVER", "SHIELD")}
        layout.special_layers[words[1]] = layers
    return layout


def box(component, master):
    """Placed outline of a component, in microns."""
    width, height = master.width, master.height
    if component.orient in ("R90", "R270", "MXR90", "MYR90"):
        width, height = height, width
    return (component.x, component.y, component.x + width, component.y + height)


def overlaps(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def cell_families(masters):
    """Patterns that take every drive strength of each cell (DLLx1_ASAP7_75t_R: DLLx*)."""
    return [re.sub(r"x\d.*$", "x*", name) for name in masters]


def matches(name, patterns):
    return any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns)


# NETLIST TRACING

class Netlist:
    def __init__(self, layout, masters):
        self.layout = layout
        self.masters = masters
        self.net_of = {}      # (component, pin): net
        self.driver = {}      # net: (component, pin), or ("PIN", input port)
        self.loads = {}       # net: list of (component, pin), or ("PIN", output port)
        for net, connections in layout.nets.items():
            for component, pin in connections:
                self.net_of[(component, pin)] = net
                if component == "PIN":
                    driving = layout.pins[pin].direction == "INPUT"
                else:
                    driving = self.master_of(component).pins.get(pin) == "OUTPUT"
                if driving:
                    self.driver[net] = (component, pin)
                else:
                    self.loads.setdefault(net, []).append((component, pin))

    def master_of(self, component):
        return self.masters[self.layout.components[component].master]

    def inputs_of(self, component):
        master = self.master_of(component)
        return [pin for pin, direction in master.pins.items()
                if direction == "INPUT" and (component, pin) in self.net_of]

    def clock_of(self, component, pin="CLK"):
        """Follows a clock pin back through buffers, inverters and clock gates to a port."""
        net = self.net_of.get((component, pin))
        inverted = False
        for _ in range(64):
            driver = self.driver.get(net)
            if driver is None:
                return None
            if driver[0] == "PIN":
                return driver[1], inverted
            name = self.master_of(driver[0]).name
            if name.startswith("ICG"):
                net = self.net_of.get((driver[0], "CLK"))
                continue
            inputs = self.inputs_of(driver[0])
            if len(inputs) != 1:
                return None
            if "INV" in name:
                inverted = not inverted
            net = self.net_of.get((driver[0], inputs[0]))
        return None


def is_repeater(master):
    """A buffer or inverter of the kit, clock ones included (BUFx2, HB1, CKINVDCx20)."""
    signals = [direction for direction in master.pins.values() if direction in ("INPUT", "OUTPUT")]
    return len(signals) == 2 and ("BUF" in master.name or "INV" in master.name or master.name.startswith("HB"))


def scan_output_pin(master):
    return "QN" if "QN" in master.pins else "Q"


# Each chain ends on an AND with scan_en, so scan_out is 0 outside shift.
SCAN_OUT_GATES = ["AND2x*"]
SCAN_ENABLE = "scan_en"


def _enable_of(netlist, component, pin):
    """The input port that drives a pin through buffers and pairs of inverters."""
    net = netlist.net_of.get((component, pin))
    inverted = False
    for _ in range(64):
        driver = netlist.driver.get(net)
        if driver is None:
            return None
        if driver[0] == "PIN":
            return None if inverted else driver[1]
        master = netlist.master_of(driver[0])
        if not is_repeater(master):
            return None
        if "INV" in master.name:
            inverted = not inverted
        net = netlist.net_of.get((driver[0], "A"))
    return None


def _next_step(netlist, net, lockup_masters, depth=0):
    """The chain element that a scan net feeds: a flop's SI, a lockup latch, a
    scan output port, or a buffer or inverter on the way to one of these."""
    loads = netlist.loads.get(net, [])
    for component, pin in loads:
        if component == "PIN":
            continue
        master = netlist.master_of(component)
        if pin == "SI":
            return (component, master, "flop", scan_output_pin(master))
        if pin == "D" and matches(master.name, lockup_masters):
            return (component, master, "lockup", "Q")
        if pin in ("A", "B") and matches(master.name, SCAN_OUT_GATES) \
                and _enable_of(netlist, component, "B" if pin == "A" else "A") == SCAN_ENABLE:
            return (component, master, "gate", "Y")
    for component, pin in loads:
        if component == "PIN" and pin.startswith("scan_out"):
            return ("PIN", None, "port", pin)
    if depth < 64:
        for component, pin in loads:
            if component == "PIN" or pin != "A":
                continue
            master = netlist.master_of(component)
            if is_repeater(master):
                output = netlist.net_of.get((component, "Y"))
                if output is not None and _next_step(netlist, output, lockup_masters, depth + 1):
                    kind = "inverter" if "INV" in master.name else "buffer"
                    return (component, master, kind, "Y")
    return None


def trace_chain(netlist, scan_in, lockup_masters):
    """Walks from a scan_in port to a port. Returns the elements and the port reached."""
    elements = []
    net = netlist.layout.pins[scan_in].net
    seen = set()
    while net is not None and net not in seen:
        seen.add(net)
        step = _next_step(netlist, net, lockup_masters)
        if step is None:
            return elements, None
        if step[2] == "port":
            return elements, step[3]
        elements.append(step)
        net = netlist.net_of.get((step[0], step[3]))
    return elements, None
