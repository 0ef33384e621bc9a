import re

TOKEN = re.compile(r'\s+|/\*.*?\*/|//[^\n]*|\\\n|("(?:[^"\\]|\\.)*")|([{}();:,])|([^\s{}();:,"\[\]]+(?:\[[^\]]*\])*)', re.S)
CAPACITANCE = {"ff": 1e-15, "pf": 1e-12, "nf": 1e-9}
VOLTAGE = {"mv": 1e-3, "v": 1.0}
POWER = {"pw": 1e-12, "nw": 1e-9, "uw": 1e-6, "mw": 1e-3, "w": 1.0}


class LibertyError(Exception):
    pass


class Group:
    def __init__(self, kind, names, line):
        self.kind = kind
        self.names = names
        self.line = line
        self.attributes = {}
        self.groups = []

    def value(self, name, default=None):
        return self.attributes.get(name, default)

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


# PARSER
def tokens(text, path):
    line = 1
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match or match.end() == position:
            raise LibertyError(f"{path}:{line}: cannot read {text[position:position + 20]!r}")
        if match.group(1) is not None:
            yield match.group(1)[1:-1], "string", line
        elif match.group(2) is not None:
            yield match.group(2), "punctuation", line
        elif match.group(3) is not None:
            yield match.group(3), "word", line
        line += text.count("\n", position, match.end())
        position = match.end()


def parse(path):
    items = list(tokens(open(path).read(), path))
    index = 0

    def expect(text):
        nonlocal index
        if index >= len(items) or items[index][0] != text or items[index][1] != "punctuation":
            found = items[index][0] if index < len(items) else "the end of the file"
            where = items[min(index, len(items) - 1)][2]
            raise LibertyError(f"{path}:{where}: expected {text!r}, found {found!r}")
        index += 1

    def statements(group):
        nonlocal index
        while index < len(items):
            text, kind, line = items[index]
            if kind == "punctuation" and text == "}":
                return
            if kind == "punctuation" and text == ";":
                index += 1
                continue
            if kind == "punctuation":
                raise LibertyError(f"{path}:{line}: unexpected {text!r}")
            index += 1
            if index < len(items) and items[index][0] == ":" and items[index][1] == "punctuation":
                index += 1
                if index >= len(items):
                    raise LibertyError(f"{path}:{line}: attribute {text} has no value")
                group.attributes[text] = items[index][0]
                index += 1
                continue
            expect("(")
            arguments = []
            while index < len(items) and not (items[index][0] == ")" and items[index][1] == "punctuation"):
                if items[index][1] != "punctuation" or items[index][0] != ",":
                    arguments.append(items[index][0])
                index += 1
            expect(")")
            if index < len(items) and items[index][0] == "{" and items[index][1] == "punctuation":
                index += 1
                child = Group(text, arguments, line)
                statements(child)
                expect("}")
                group.groups.append(child)
            else:
                group.attributes[text] = arguments

    root = Group("file", [], 1)
    statements(root)
    if index != len(items):
        raise LibertyError(f"{path}:{items[index][2]}: unmatched '}}'")
    libraries = root.children("library")
    if len(libraries) != 1:
        raise LibertyError(f"{path}: holds {len(libraries)} library groups, not one")
    return libraries[0]


# BOOLEAN FUNCTIONS
# Liberty's when and function strings: ! and ' invert, & * and a space are
# AND, ^ is XOR, | and + are OR, in rising order of precedence from OR.
WORD = re.compile(r"\s*(?:([A-Za-z_][\w]*(?:\[\d+\])?)|([01])|(.))")


def parse_function(text):
    items = []
    for match in WORD.finditer(text):
        if match.group(1):
            items.append(("name", match.group(1)))
        elif match.group(2):
            items.append(("constant", match.group(2) == "1"))
        elif match.group(3) and not match.group(3).isspace():
            items.append(("operator", match.group(3)))
    position = 0

    def peek():
        return items[position] if position < len(items) else (None, None)

    def take():
        nonlocal position
        position += 1
        return items[position - 1]

    def either():
        node = exclusive()
        while peek() in (("operator", "|"), ("operator", "+")):
            take()
            node = ("or", node, exclusive())
        return node

    def exclusive():
        node = conjunction()
        while peek() == ("operator", "^"):
            take()
            node = ("xor", node, conjunction())
        return node

    def conjunction():
        node = factor()
        while True:
            kind, text = peek()
            if (kind, text) in (("operator", "&"), ("operator", "*")):
                take()
                node = ("and", node, factor())
            elif kind in ("name", "constant") or (kind, text) in (("operator", "!"), ("operator", "(")):
                node = ("and", node, factor())
            else:
                return node

    def factor():
        kind, text = take() if position < len(items) else (None, None)
        if (kind, text) == ("operator", "!"):
            node = ("not", factor())
        elif (kind, text) == ("operator", "("):
            node = either()
            if peek() != ("operator", ")"):
                raise LibertyError(f"unbalanced parentheses in the function {source!r}")
            take()
        elif kind == "name":
            node = ("pin", text)
        elif kind == "constant":
            node = ("constant", text)
        else:
            raise LibertyError(f"cannot read the function {source!r}")
        while peek() == ("operator", "'"):
            take()
            node = ("not", node)
        return node

    source = text
    node = either()
    if position != len(items):
        raise LibertyError(f"cannot read the function {source!r}")
    return node


def pins_of(node):
    if node[0] == "pin":
        return {node[1]}
    if node[0] == "constant":
        return set()
    return set().union(*(pins_of(child) for child in node[1:]))


def evaluate(node, values):
    kind = node[0]
    if kind == "pin":
        return values[node[1]]
    if kind == "constant":
        return node[1]
    if kind == "not":
        return not evaluate(node[1], values)
    left, right = evaluate(node[1], values), evaluate(node[2], values)
    return {"and": left and right, "or": left or right, "xor": left != right}[kind]


def probability(node, high):
    """Probability that the function is true with every pin independent."""
    kind = node[0]
    if kind == "pin":
        return high[node[1]]
    if kind == "constant":
        return 1.0 if node[1] else 0.0
    if kind == "not":
        return 1.0 - probability(node[1], high)
    left, right = probability(node[1], high), probability(node[2], high)
    if kind == "and":
        return left * right
    if kind == "or":
        return left + right - left * right
    return left + right - 2.0 * left * right


# TABLES
def numbers(text, where):
    try:
        return [float(item) for item in re.split(r"[,\s]+", " ".join(text).strip()) if item]
    except ValueError:
        raise LibertyError(f"{where}: values that are not numbers: {' '.join(text)[:60]!r}")


def interpolate(axis, values, point):
    if len(axis) == 1:
        return values[0]
    upper = 1
    while upper < len(axis) - 1 and axis[upper] < point:
        upper += 1
    lower = upper - 1
    share = (point - axis[lower]) / (axis[upper] - axis[lower])
    return values[lower] + share * (values[upper] - values[lower])


class Table:
    """An energy table: a scalar, or one or two indices over slew and load."""

    def __init__(self, group, templates, where):
        self.where = f"{where}, line {group.line}"
        template = group.names[0] if group.names else "scalar"
        self.variables = []
        self.indices = []
        if template != "scalar":
            if template not in templates:
                raise LibertyError(f"{self.where}: unknown table template {template}")
            known = templates[template]
            for number in (1, 2, 3):
                variable = known.value(f"variable_{number}")
                if variable is None:
                    break
                index = group.value(f"index_{number}", known.value(f"index_{number}"))
                if index is None:
                    raise LibertyError(f"{self.where}: no index_{number} for {variable}")
                self.variables.append(variable)
                self.indices.append(numbers(index, self.where))
        if "values" not in group.attributes:
            raise LibertyError(f"{self.where}: table without values")
        self.values = numbers(group.value("values"), self.where)
        size = 1
        for index in self.indices:
            size *= len(index)
        if len(self.values) != size or len(self.indices) > 2:
            raise LibertyError(f"{self.where}: {len(self.values)} values for indices of sizes "
                               f"{[len(index) for index in self.indices]}")

    def energy(self, point):
        if not self.indices:
            return self.values[0]
        at = []
        for variable in self.variables:
            if point.get(variable) is None:
                raise LibertyError(f"{self.where}: the table is indexed by {variable}, "
                                   f"so it needs a value for it (--slew-ns or --load-pf)")
            at.append(point[variable])
        if len(self.indices) == 1:
            return interpolate(self.indices[0], self.values, at[0])
        width = len(self.indices[1])
        rows = [interpolate(self.indices[1], self.values[row * width:(row + 1) * width], at[1])
                for row in range(len(self.indices[0]))]
        return interpolate(self.indices[0], rows, at[0])


# CELLS
class PowerArc:
    def __init__(self, when, rise, fall, related):
        self.when_text = " ".join(str(when).split()) if when else ""
        self.when = parse_function(when) if when else None
        self.rise = rise
        self.fall = fall
        self.related = related


class Pin:
    def __init__(self, name, direction, is_clock):
        self.name = name
        self.direction = direction
        self.is_clock = is_clock
        self.arcs = []


class Cell:
    def __init__(self, name, leakage_w):
        self.name = name
        self.leakage_w = leakage_w
        self.state_leakage = False
        self.sequential = False
        self.pins = {}


def unit(text, scales, where):
    match = re.fullmatch(r"\s*([\d.eE+-]+)\s*([A-Za-z]+)\s*", text)
    if not match or match.group(2).lower() not in scales:
        raise LibertyError(f"{where}: unknown unit {text!r}")
    return float(match.group(1)) * scales[match.group(2).lower()]


def bit_names(name, types, bus_type):
    match = re.fullmatch(r"(\w+)\[(\d+)(?::(\d+))?\]", name)
    if match:
        first, last = int(match.group(2)), int(match.group(3) or match.group(2))
        return [f"{match.group(1)}[{bit}]" for bit in range(min(first, last), max(first, last) + 1)]
    if bus_type is not None:
        first, last = int(types[bus_type].value("bit_from")), int(types[bus_type].value("bit_to"))
        return [f"{name}[{bit}]" for bit in range(min(first, last), max(first, last) + 1)]
    return [name]


def read_cells(path, point=None, energy=True):
    """Cells of a Liberty file with their pins' energy arcs in joules."""
    point = point or {}
    library = parse(path)
    where = str(path)
    capacitance = library.value("capacitive_load_unit")
    if not capacitance or len(capacitance) != 2:
        raise LibertyError(f"{where}: no capacitive_load_unit")
    energy_unit = unit(capacitance[0] + capacitance[1], CAPACITANCE, where) \
        * unit(library.value("voltage_unit", "1V"), VOLTAGE, where) ** 2
    leakage_unit = unit(library.value("leakage_power_unit", "1nW"), POWER, where)
    templates = {group.names[0]: group for group in library.groups
                 if group.kind in ("power_lut_template", "lu_table_template") and group.names}
    types = {group.names[0]: group for group in library.children("type")}
    cells = {}
    for cell_group in library.children("cell"):
        name = cell_group.names[0]
        cell = Cell(name, float(cell_group.value("cell_leakage_power", "0")) * leakage_unit)
        cell.state_leakage = bool(cell_group.children("leakage_power"))
        cell.sequential = any(cell_group.children(kind) for kind in ("ff", "latch", "ff_bank", "latch_bank", "statetable"))

        def arcs_of(group, pin_where):
            arcs = []
            for power in group.children("internal_power") if energy else []:
                when = power.value("when")
                tables = {}
                for edge in ("rise_power", "fall_power", "power"):
                    found = power.children(edge)
                    if found:
                        tables[edge] = Table(found[0], templates, pin_where).energy(point) * energy_unit
                if not tables:
                    raise LibertyError(f"{pin_where}, line {power.line}: internal_power without a table")
                rise = tables.get("rise_power", tables.get("power", 0.0))
                fall = tables.get("fall_power", tables.get("power", 0.0))
                arcs.append(PowerArc(when, rise, fall, power.value("related_pin")))
            return arcs

        def add_pin(group, names, direction, is_clock):
            for pin_name in names:
                pin_where = f"{where}: {name}/{pin_name}"
                own_direction = group.value("direction", direction)
                own_clock = group.value("clock", "true" if is_clock else "false") == "true"
                arcs = arcs_of(group, pin_where)
                for bit in bit_names(pin_name, types, group.value("bus_type") if group.kind == "bus" else None):
                    pin = cell.pins.setdefault(bit, Pin(bit, own_direction, own_clock))
                    pin.direction = own_direction or pin.direction
                    pin.is_clock = pin.is_clock or own_clock
                    pin.arcs.extend(arcs)

        for group in cell_group.groups:
            if group.kind == "pin":
                add_pin(group, group.names, None, False)
            elif group.kind == "bus":
                bus_name = group.names[0]
                direction = group.value("direction")
                is_clock = group.value("clock") == "true"
                add_pin(group, [bus_name], direction, is_clock)
                for member in group.children("pin"):
                    add_pin(member, member.names, direction, is_clock)
        for pin in cell.pins.values():
            if pin.direction not in ("input", "output", "inout", "internal"):
                raise LibertyError(f"{where}: pin {name}/{pin.name} has no direction")
        cells[name] = cell
    return cells
