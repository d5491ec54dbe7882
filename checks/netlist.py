import re

OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L"}
CELL = re.compile(r"_ASAP7_75t_(L|R|SL)$")
SPARE = re.compile(r"(^|/)spare_\d+_\d+_[a-z]+\d*$")
TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?|\S")


def clean(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:].strip()
    return name


class Netlist:
    def __init__(self, path):
        self.modules = {}
        with open(path) as file:
            text = file.read()
        for match in re.finditer(r"\bmodule\s+(\S+)\s*\((.*?)\);(.*?)\bendmodule", text, re.S):
            self.modules[match.group(1)] = Module(match.group(1), match.group(3))


class Module:
    def __init__(self, name, body):
        self.name = name
        self.ports = {}
        self.instances = {}
        self.aliases = {}
        for statement in split_statements(body):
            head = statement.split(None, 1)
            if not head:
                continue
            keyword = head[0]
            if keyword in ("input", "output", "inout"):
                bits = re.match(r"(input|output|inout)\s*(\[(\d+):(\d+)\])?\s*(.*)", statement, re.S)
                names = [clean(name) for name in bits.group(5).split(",")]
                for name in names:
                    if bits.group(2):
                        high, low = int(bits.group(3)), int(bits.group(4))
                        for index in range(min(high, low), max(high, low) + 1):
                            self.ports[f"{name}[{index}]"] = keyword
                    else:
                        self.ports[name] = keyword
            elif keyword in ("wire", "reg", "supply0", "supply1", "tri"):
                continue
            elif keyword == "assign":
                left, right = statement[len("assign"):].split("=", 1)
                self.aliases[clean(left)] = clean(right)
            else:
                connection = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", statement, re.S)
                if not connection:
                    continue
                master, instance, pins = connection.groups()
                self.instances[clean(instance)] = (master, parse_pins(pins))

    def drivers(self, outputs_of):
        driven = {}
        for instance, (master, pins) in self.instances.items():
            for pin, net in pins.items():
                if pin in outputs_of(master):
                    driven[net] = (instance, master, pin)
        return driven


def split_statements(body):
    statements = []
    current = []
    escaped = False
    for character in body:
        if escaped:
            current.append(character)
            if character.isspace():
                escaped = False
            continue
        if character == "\\":
            escaped = True
            current.append(character)
            continue
        if character == ";":
            statements.append("".join(current).strip())
            current = []
            continue
        current.append(character)
    return statements


def parse_pins(text):
    pins = {}
    for match in re.finditer(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)?\s*\)", text):
        pin, net = match.group(1), match.group(2)
        if net is not None:
            pins[pin] = clean(net)
    return pins


def standard_cell(master):
    return CELL.search(master) is not None


def counted_cell(master):
    return standard_cell(master) and not re.match(r"(TAPCELL|FILLER|DECAP|FILLERxp)", master)


def flop(master):
    return re.match(r"(DFF|SDF|ASYNC_DFF)", master) is not None


def clock_path_cell(master):
    return re.match(r"(BUF|INV|HB\d|CKINV)", master) is not None


def spare(instance):
    return SPARE.search(instance) is not None
