import re

FLOP = re.compile(r"^(DFF|SDF|ASYNC_DFF)")
SCAN_FLOP = re.compile(r"^SDF")
REPEATER = re.compile(r"^(BUF|INV|HB\d)")


class CheckError(Exception):
    pass


def clean(name):
    return name.replace("\\", "")


# LEF

def read_lef(paths):
    layers = []
    macros = {}
    sites = {}
    for path in paths:
        try:
            text = open(path).read()
        except OSError as error:
            raise CheckError(f"cannot read LEF {path}: {error}")
        for match in re.finditer(r"^LAYER (\S+)\s*\n\s*TYPE ROUTING", text, re.M):
            layers.append(match.group(1))
        for match in re.finditer(r"^SITE (\S+)(.*?)^END \1(?=\s)", text, re.M | re.S):
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", match.group(2))
            sites[match.group(1)] = (float(size.group(1)), float(size.group(2)))
        for match in re.finditer(r"^MACRO (\S+)(.*?)^END \1(?=\s)", text, re.M | re.S):
            name, body = match.groups()
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body)
            kind = re.search(r"CLASS ([A-Z ]+?)\s*;", body)
            pins = {}
            for pin in re.finditer(r"^\s*PIN (\S+)(.*?)^\s*END \1(?=\s)", body, re.M | re.S):
                pin_name, pin_body = pin.groups()
                direction = re.search(r"DIRECTION (\w+)", pin_body)
                use = re.search(r"USE (\w+)", pin_body)
                rects = [tuple(float(v) for v in r.groups())
                         for r in re.finditer(r"RECT ([-\d.]+) ([-\d.]+) ([-\d.]+) ([-\d.]+)", pin_body)]
                pins[pin_name] = {"direction": direction.group(1) if direction else "INPUT",
                                  "use": use.group(1) if use else "SIGNAL", "rects": rects}
            if not size or not kind:
                raise CheckError(f"macro {name} in {path} has no SIZE or CLASS")
            macros[name] = {"width": float(size.group(1)), "height": float(size.group(2)),
                            "class": kind.group(1), "pins": pins}
    if not layers:
        raise CheckError("no routing layers in the LEF files")
    return layers, macros, sites


# DEF

def sections(text, path):
    found = {}
    for name in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS"):
        match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.M | re.S)
        if match is None:
            raise CheckError(f"{path} has no {name} section")
        found[name] = [s.strip() for s in match.group(1).split(";") if s.strip()]
    return found


def shape_transform(orientation, x, y):
    """Move a pin shape point relative to its placement point, as the DEF PINS section does."""
    table = {"N": (x, y), "S": (-x, -y), "W": (-y, x), "E": (y, -x),
             "FN": (-x, y), "FS": (x, -y), "FW": (y, x), "FE": (-y, -x)}
    return table[orientation]


def read_def(path):
    try:
        text = open(path).read()
    except OSError as error:
        raise CheckError(f"cannot read DEF {path}: {error}")
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text, re.M)
    design = re.search(r"^DESIGN (\S+)", text, re.M)
    if not units or not die or not design:
        raise CheckError(f"{path} has no DESIGN, UNITS or rectangular DIEAREA")
    scale = float(units.group(1))
    block = {"design": design.group(1), "die": tuple(int(v) / scale for v in die.groups())}

    # Rows
    rows = []
    for row in re.finditer(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) (\w+) DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        site, x, y, orient, count_x, count_y, step_x, step_y = row.groups()
        rows.append((site, int(x) / scale, int(y) / scale, int(count_x), int(count_y),
                     int(step_x) / scale, int(step_y) / scale))
    if not rows:
        raise CheckError(f"{path} has no rows")
    block["rows"] = rows
    parts = sections(text, path)

    # Components
    components = {}
    for statement in parts["COMPONENTS"]:
        fields = statement.split()
        if fields[0] != "-":
            raise CheckError(f"unparsed component: {statement[:80]}")
        place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", statement)
        entry = {"master": fields[2], "status": "UNPLACED"}
        if place:
            entry.update(status=place.group(1), x=int(place.group(2)) / scale,
                         y=int(place.group(3)) / scale, orient=place.group(4))
        components[clean(fields[1])] = entry
    block["components"] = components

    # Pins
    pins = {}
    for statement in parts["PINS"]:
        name = re.match(r"-\s+(\S+)", statement)
        net = re.search(r"\+ NET (\S+)", statement)
        if not name or not net:
            raise CheckError(f"unparsed pin: {statement[:80]}")
        direction = re.search(r"\+ DIRECTION (\w+)", statement)
        use = re.search(r"\+ USE (\w+)", statement)
        shapes = []
        for port in re.split(r"\+ PORT", statement):
            layers = re.findall(r"\+ LAYER (\S+)(?: MASK \d+| SPACING \d+| DESIGNRULEWIDTH \d+)? "
                                r"\( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", port)
            place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", port)
            if layers and not place:
                raise CheckError(f"pin {name.group(1)} has a shape but no placement")
            for layer, *corners in layers:
                x1, y1, x2, y2 = (int(v) for v in corners)
                px, py, orient = int(place.group(2)), int(place.group(3)), place.group(4)
                ax, ay = shape_transform(orient, x1, y1)
                bx, by = shape_transform(orient, x2, y2)
                shapes.append((layer, (px + min(ax, bx)) / scale, (py + min(ay, by)) / scale,
                               (px + max(ax, bx)) / scale, (py + max(ay, by)) / scale))
        pins[clean(name.group(1))] = {"net": clean(net.group(1)),
                                      "direction": direction.group(1) if direction else "INPUT",
                                      "use": use.group(1) if use else "SIGNAL", "shapes": shapes}
    block["pins"] = pins

    # Nets
    nets = {}
    routed = 0
    for statement in parts["NETS"]:
        head = re.split(r"\s\+\s", statement, maxsplit=1)[0]
        rest = statement[len(head):]
        name = re.match(r"-\s+(\S+)", head)
        if not name:
            raise CheckError(f"unparsed net: {statement[:80]}")
        terminals = [(clean(a), clean(b)) for a, b in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)]
        use = re.search(r"\bUSE (\w+)", rest)
        nets[clean(name.group(1))] = {"terminals": terminals, "use": use.group(1) if use else "SIGNAL"}
        if re.search(r"\b(ROUTED|FIXED)\b", rest):
            routed += 1
    block["nets"] = nets
    block["routed_nets"] = routed
    return block


# CONNECTIVITY

class Netlist:
    def __init__(self, block, macros):
        self.block = block
        self.macros = macros
        self.net_of = {}
        for net, entry in block["nets"].items():
            for inst, pin in entry["terminals"]:
                self.net_of[(inst, pin)] = net
        missing = {c["master"] for c in block["components"].values()} - set(macros)
        if missing:
            raise CheckError("no LEF for " + ", ".join(sorted(missing)))

    def master(self, inst):
        return self.block["components"][inst]["master"]

    def pin(self, inst, pin):
        pins = self.macros[self.master(inst)]["pins"]
        if pin not in pins:
            raise CheckError(f"{inst} ({self.master(inst)}) has no pin {pin}")
        return pins[pin]

    def output_net(self, inst):
        for name, pin in self.macros[self.master(inst)]["pins"].items():
            if pin["direction"] == "OUTPUT" and pin["use"] == "SIGNAL":
                return self.net_of.get((inst, name))
        raise CheckError(f"{inst} has no output pin")

    def loads(self, net):
        """Input terminals reached from a net through buffers and inverters, and output ports."""
        found = []
        seen = set()
        stack = [net]
        while stack:
            net = stack.pop()
            if net is None or net in seen:
                continue
            seen.add(net)
            for inst, pin in self.block["nets"][net]["terminals"]:
                if inst == "PIN":
                    if self.block["pins"].get(pin, {}).get("direction") == "OUTPUT":
                        found.append(("PIN", pin))
                    continue
                if inst not in self.block["components"]:
                    raise CheckError(f"net {net} names the unknown instance {inst}")
                if self.pin(inst, pin)["direction"] != "INPUT":
                    continue
                if REPEATER.match(self.master(inst)):
                    stack.append(self.output_net(inst))
                else:
                    found.append((inst, pin))
        return found


def read_settings(path, names):
    """Top-level 'set NAME VALUE' lines of a flow settings file."""
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise CheckError(f"cannot read settings {path}: {error}")
    values = {}
    for line in lines:
        match = re.match(r"set (\w+) (\{[^}]*\}|\S+)", line)
        if match:
            values[match.group(1)] = match.group(2).strip("{}")
    absent = [n for n in names if n not in values]
    if absent:
        raise CheckError(f"{path} does not set " + ", ".join(absent))
    return values


def package_values(path):
    """Integer parameters of the RTL package that plain arithmetic gives."""
    values = {}
    try:
        text = open(path).read()
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error}")
    for key, expression in re.findall(r"localparam\s+int\s+(\w+)\s*=\s*([\w\s*+-]+);", text):
        try:
            values[key] = eval(expression, {"__builtins__": {}}, values)
        except (NameError, SyntaxError):
            continue
    return values
