"""Readers for the structural netlist, the DEF and the cell LEFs."""

import os
import re

KIT_LEF_DIR = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")
KIT_LEFS = [
    "asap7sc7p5t_28_R_1x_220121a.lef",
    "asap7sc7p5t_28_L_1x_220121a.lef",
    "asap7sc7p5t_28_SL_1x_220121a.lef",
    "fakeram7_256x32.lef",
    "fakeram_256x64.lef",
]


def unescape(name):
    """Drop the escapes that DEF and Verilog put in front of brackets and dots."""
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return name.replace("\\", "")


def read_lefs(paths=None):
    """Return {master: {"size": (w, h), "class": str, "pins": {pin: direction}}}."""
    if paths is None:
        paths = [os.path.join(KIT_LEF_DIR, name) for name in KIT_LEFS]
    masters = {}
    for path in paths:
        master = None
        pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    master = {"size": (0.0, 0.0), "class": "", "pins": {}}
                    masters[words[1]] = master
                elif master is None:
                    continue
                elif words[0] == "CLASS" and pin is None:
                    master["class"] = " ".join(words[1:]).rstrip(" ;")
                elif words[0] == "SIZE":
                    master["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN":
                    pin = words[1]
                    master["pins"][pin] = "INPUT"
                elif words[0] == "DIRECTION" and pin is not None:
                    master["pins"][pin] = words[1]
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
    return masters


def read_verilog(path, bits=False):
    """Return (components {inst: master}, nets {net: [(inst, pin)]}) of a flat netlist.

    With bits, each bit of a bus concatenation is a pin of its own, named pin[index]."""
    components = {}
    nets = {}
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    instance = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.S | re.M)
    connection = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")
    for match in instance.finditer(text):
        master, name, body = match.groups()
        if master in ("module", "input", "output", "wire", "inout", "assign"):
            continue
        name = unescape(name)
        components[name] = master
        for pin, net in connection.findall(body):
            if bits and net.startswith("{"):
                members = [member.strip() for member in net.strip("{} ").split(",")]
                for index, member in enumerate(members):
                    nets.setdefault(unescape(member), []).append((name, f"{pin}[{len(members) - 1 - index}]"))
            elif net:
                nets.setdefault(unescape(net), []).append((name, pin))
    return components, nets


def read_def(path):
    """Return a dict with units, die, components, pins, nets, rows and blockages."""
    design = {"units": 1000, "die": None, "components": {}, "pins": {}, "nets": {},
              "rows": [], "blockages": []}
    section = None
    statement = []
    with open(path) as source:
        for line in source:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "UNITS":
                    design["units"] = int(words[3])
                elif words[0] == "DIEAREA":
                    numbers = [int(w) for w in words if w.lstrip("-").isdigit()]
                    design["die"] = (numbers[0], numbers[1], numbers[2], numbers[3])
                elif words[0] == "ROW":
                    count = int(words[words.index("DO") + 1]) if "DO" in words else 1
                    step = int(words[words.index("STEP") + 1]) if "STEP" in words else 0
                    design["rows"].append((words[1], words[2], int(words[3]), int(words[4]), words[5],
                                           int(words[3]) + count * step))
                elif words[0] in ("COMPONENTS", "PINS", "NETS", "BLOCKAGES"):
                    section = words[0]
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            statement.extend(words)
            if statement[-1] != ";":
                continue
            handle_statement(design, section, statement)
            statement = []
    return design


def handle_statement(design, section, words):
    if section == "COMPONENTS" and words[0] == "-":
        name, master = unescape(words[1]), words[2]
        place = None
        if "PLACED" in words or "FIXED" in words or "FIRM" in words:
            at = words.index("(")
            place = (int(words[at + 1]), int(words[at + 2]), words[at + 4])
        design["components"][name] = (master, place)
    elif section == "PINS" and words[0] == "-":
        name = unescape(words[1])
        pin = {"net": unescape(words[words.index("NET") + 1]) if "NET" in words else name,
               "direction": words[words.index("DIRECTION") + 1] if "DIRECTION" in words else "",
               "use": words[words.index("USE") + 1] if "USE" in words else "SIGNAL",
               "layer": words[words.index("LAYER") + 1] if "LAYER" in words else "",
               "place": None}
        for key in ("PLACED", "FIXED"):
            if key in words:
                at = words.index(key)
                pin["place"] = (int(words[at + 2]), int(words[at + 3]))
        design["pins"][name] = pin
    elif section == "NETS" and words[0] == "-":
        name = unescape(words[1])
        members = []
        at = 2
        while at < len(words) and words[at] == "(":
            members.append((unescape(words[at + 1]), words[at + 2]))
            at += 4
        layers = set()
        for index, word in enumerate(words):
            if word in ("ROUTED", "NEW") and index + 1 < len(words):
                layers.add(words[index + 1])
        design["nets"][name] = members
        design.setdefault("net_layers", {})[name] = layers
    elif section == "BLOCKAGES" and words[0] == "-":
        soft = "SOFT" in words
        if "PLACEMENT" in words and "RECT" in words:
            at = words.index("RECT")
            box = [int(w) for w in words[at:] if w.lstrip("-").isdigit()][:4]
            design["blockages"].append(("soft" if soft else "hard", tuple(box)))


def drivers(nets, components, masters):
    """Return {net: (inst, pin)} for the net's output pin, from LEF directions."""
    found = {}
    for net, members in nets.items():
        for inst, pin in members:
            if inst == "PIN":
                continue
            master = masters.get(components.get(inst, ""), {})
            if master.get("pins", {}).get(pin) == "OUTPUT":
                found[net] = (inst, pin)
                break
    return found


def read_design(path):
    """Read a .def or a .v file; return (components {inst: master}, nets, def or None)."""
    if path.endswith(".def"):
        design = read_def(path)
        components = {name: master for name, (master, _) in design["components"].items()}
        return components, design["nets"], design
    components, nets = read_verilog(path)
    return components, nets, None
