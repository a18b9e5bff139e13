"""Fan-in cones of the new and changed registers of a patched netlist, as edits of a routed layout.

usage: python3 eco_cones.py NEW.v LAYOUT.v CHANGED.txt PLANNED.txt OUT.tcl LEF...
"""

import re
import sys

CELL_PREFIX = "eco1_"
TIE_MASTERS = {"0": "TIELOx1_ASAP7_75t_R", "1": "TIEHIx1_ASAP7_75t_R"}
TIE_PINS = {"TIELOx1_ASAP7_75t_R": "L", "TIEHIx1_ASAP7_75t_R": "H"}
CLOCK_PINS = ("CLK", "clk")


def fail(message):
    print(f"eco cones: {message}", file=sys.stderr)
    sys.exit(1)


# LEF pin directions

def read_directions(paths):
    """Pin directions of each LEF macro, and the set of macros of class BLOCK."""
    directions = {}
    blocks = set()
    for path in paths:
        master = pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    master = words[1]
                    directions[master] = {}
                elif words[0] == "CLASS" and master and pin is None and words[1] == "BLOCK":
                    blocks.add(master)
                elif words[0] == "PIN" and master:
                    pin = words[1]
                elif words[0] == "DIRECTION" and master and pin:
                    directions[master][pin] = words[1]
                elif words[0] == "END" and len(words) > 1 and words[1] == master:
                    master = pin = None
    return directions, blocks


# Netlist

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|\S")


def layout_name(token):
    """Name as the layout database holds it: an escaped identifier keeps its brackets escaped."""
    if token.startswith("\\"):
        return re.sub(r"([\[\]])", r"\\\1", token[1:])
    return token


class Netlist:
    def __init__(self, path):
        self.ports = {}
        self.cells = {}
        with open(path) as source:
            text = re.sub(r"/\*.*?\*/|//[^\n]*", "", source.read(), flags=re.S)
        for statement in text.split(";"):
            tokens = TOKEN.findall(statement)
            if not tokens or tokens[0] in ("module", "endmodule", "wire"):
                continue
            if tokens[0] in ("input", "output", "inout"):
                self.read_port(tokens)
            elif tokens[0] == "assign":
                fail(f"{path}: assign statements are not handled ({' '.join(tokens[:6])})")
            else:
                self.read_cell(tokens, path)

    def read_port(self, tokens):
        bits = None
        names = tokens[1:]
        if names[0] == "[":
            high, low = int(names[1]), int(names[3])
            bits = range(min(high, low), max(high, low) + 1)
            names = names[5:]
        for name in names:
            if name == ",":
                continue
            if bits is None:
                self.ports[name] = tokens[0]
            else:
                for bit in bits:
                    self.ports[f"{name}[{bit}]"] = tokens[0]

    def read_cell(self, tokens, path):
        master, name = tokens[0], layout_name(tokens[1])
        if tokens[2] != "(":
            fail(f"{path}: cannot read the statement of {name}")
        pins = {}
        position = 3
        while position < len(tokens) and tokens[position] == ".":
            pin = tokens[position + 1]
            position += 3
            depth = 1
            expression = []
            while depth > 0:
                token = tokens[position]
                if token == "(":
                    depth += 1
                elif token == ")":
                    depth -= 1
                if depth > 0:
                    expression.append(token)
                position += 1
            nets = self.read_expression(expression)
            if len(nets) == 1:
                pins[pin] = nets[0]
            else:
                for offset, net in enumerate(nets):
                    if net is not None:
                        pins[f"{pin}[{len(nets) - 1 - offset}]"] = net
            if position < len(tokens) and tokens[position] == ",":
                position += 1
        self.cells[name] = (master, pins)

    def read_expression(self, tokens):
        """Bits of a connection, most significant first: net names, or ('const', value)."""
        nets = []
        position = 0
        while position < len(tokens):
            token = tokens[position]
            if token in ("{", "}", ","):
                position += 1
                continue
            if "'" in token:
                width, value = token.split("'")
                digits = bin(int(value[1:].replace("_", ""), {"b": 2, "h": 16, "d": 10}[value[0].lower()]))[2:]
                digits = digits.zfill(int(width))[-int(width):]
                nets.extend(("const", digit) for digit in digits)
                position += 1
                continue
            name = layout_name(token)
            if position + 3 < len(tokens) and tokens[position + 1] == "[" and tokens[position + 3] == "]":
                name = f"{name}[{tokens[position + 2]}]"
                position += 3
            nets.append(name)
            position += 1
        return nets


def register_key(name):
    """Register name without the suffix that synthesis appends ($_DFF_P_, $_DFFE_PP_ and the like)."""
    return re.sub(r"\$_[A-Za-z0-9_]*$", "", name)


def is_register(master):
    return re.match(r"^(DFF|SDF)", master) is not None


def read_list(path):
    with open(path) as listing:
        names = [line.split("#")[0].strip() for line in listing]
    names = [name for name in names if name]
    if not names:
        fail(f"{path} names no register")
    return names


def changed_patterns(path):
    patterns = []
    for line in read_list(path):
        pattern = re.escape(line.replace("\\", "")).replace(r"\*", ".*")
        patterns.append((line, re.compile(f"^{pattern}$")))
    return patterns


def tcl_word(text):
    return "{" + text + "}"


def main():
    if len(sys.argv) < 7:
        fail(__doc__.strip().splitlines()[-1])
    new_path, layout_path, changed_path, planned_path, out_path = sys.argv[1:6]
    directions, blocks = read_directions(sys.argv[6:])
    new = Netlist(new_path)
    layout = Netlist(layout_path)

    def direction(master, pin):
        base = re.sub(r"\[\d+\]$", "", pin)
        pins = directions.get(master)
        if pins is None:
            fail(f"{master} is in no LEF")
        return pins.get(pin) or pins.get(base) or fail(f"{master} has no pin {pin}")

    # Drivers and loads of the new netlist
    drivers = {}
    loads = {}
    for name, (master, pins) in new.cells.items():
        for pin, net in pins.items():
            if isinstance(net, tuple):
                continue
            if direction(master, pin) == "OUTPUT":
                drivers[net] = (name, pin)
            else:
                loads.setdefault(net, []).append((name, pin))

    # Registers of both netlists, by name without suffix
    layout_registers = {register_key(name): (name, master)
                        for name, (master, pins) in layout.cells.items() if is_register(master)}
    new_registers = {register_key(name): name for name, (master, pins) in new.cells.items() if is_register(master)}
    added = sorted(key for key in new_registers if key not in layout_registers)
    missing = sorted(key for key in layout_registers if key not in new_registers)
    if missing:
        fail(f"{len(missing)} registers of the layout are not in {new_path}: {missing[:4]}")
    planned = set(read_list(planned_path))
    plain = {key.replace("\\", ""): key for key in added}
    if set(plain) != planned:
        fail(f"the new registers are not those of {planned_path}: "
             f"unplanned {sorted(set(plain) - planned)[:4]}, not found {sorted(planned - set(plain))[:4]}")
    changed = []
    for line, pattern in changed_patterns(changed_path):
        matches = [key for key in new_registers if pattern.match(key.replace("\\", ""))]
        if not matches:
            fail(f"'{line}' of {changed_path} matches no register of {new_path}")
        missing = [key for key in matches if key not in layout_registers]
        if missing:
            fail(f"'{line}' names registers that the layout lacks: {missing[:4]}")
        changed.extend(matches)
    changed = sorted(set(changed) - set(added))
    added_cells = {new_registers[key] for key in added}

    # Cones, traced back to registers, macros and ports
    copied = []
    copied_set = set()
    references = {}

    def reference(net):
        if isinstance(net, tuple):
            return ("const", net[1])
        if net in references:
            return references[net]
        driver = drivers.get(net)
        if driver is None:
            if new.ports.get(net) == "input":
                result = ("port", net)
            else:
                fail(f"net {net} of {new_path} has no driver")
        else:
            cell, pin = driver
            master = new.cells[cell][0]
            if cell in added_cells:
                result = ("net", net)
            elif is_register(master):
                result = ("register", layout_registers[register_key(cell)][0], pin)
            elif master in blocks:
                result = ("macro", cell, pin)
            elif any(clock in new.cells[cell][1] for clock in CLOCK_PINS):
                fail(f"the cone of a new or changed register reaches {master} {cell}")
            else:
                result = ("net", net)
                if cell not in copied_set:
                    copied_set.add(cell)
                    copied.append(cell)
                    pending.append(cell)
        references[net] = result
        return result

    pending = []
    targets = [(new_registers[key], "new") for key in added] + [(new_registers[key], "changed") for key in changed]
    for cell, kind in targets:
        master, pins = new.cells[cell]
        for pin, net in pins.items():
            if pin not in CLOCK_PINS and direction(master, pin) == "INPUT":
                reference(net)
    while pending:
        master, pins = new.cells[pending.pop()]
        for pin, net in pins.items():
            if direction(master, pin) == "INPUT":
                reference(net)

    # New logic must reach only the copied cells and the registers that it feeds.
    inside = copied_set | {new_registers[key] for key in added + changed}
    for key in added:
        cell = new_registers[key]
        for pin, net in new.cells[cell][1].items():
            if direction(new.cells[cell][0], pin) != "OUTPUT":
                continue
            outside = [load for load, load_pin in loads.get(net, []) if load not in inside]
            if outside or new.ports.get(net) == "output":
                fail(f"new register {cell} reaches {outside[:3] or net}, which no new or changed register's cone holds")

    # Edits, as Tcl lists for the netlist stage
    # A constant input gets a tie cell of its own, placed later beside its load.
    lines = []
    ties = []

    def net_words(ref):
        if ref[0] == "net":
            return ["net", tcl_word(CELL_PREFIX + ref[1])]
        if ref[0] == "const":
            index = len(ties) // 2
            master = TIE_MASTERS[ref[1]]
            ties.append(f"cell {tcl_word(f'{CELL_PREFIX}tie_{index}')} {master}")
            ties.append(f"pin {tcl_word(f'{CELL_PREFIX}tie_{index}')} {TIE_PINS[master]} net {tcl_word(f'{CELL_PREFIX}tie_net_{index}')}")
            return ["net", tcl_word(f"{CELL_PREFIX}tie_net_{index}")]
        return [ref[0]] + [tcl_word(word) for word in ref[1:]]

    for cell, kind in targets:
        master, pins = new.cells[cell]
        if kind == "new":
            lines.append(f"register new {tcl_word(cell)} {master}")
            layout_cell = cell
        else:
            layout_cell = layout_registers[register_key(cell)][0]
            lines.append(f"register changed {tcl_word(layout_cell)} {layout_registers[register_key(cell)][1]}")
        for pin, net in sorted(pins.items()):
            if pin in CLOCK_PINS:
                if kind == "new" and net != "clk":
                    fail(f"new register {cell} is clocked from {net}, not from clk")
                continue
            if direction(master, pin) == "INPUT":
                lines.append(f"pin {tcl_word(layout_cell)} {pin} {' '.join(net_words(reference(net)))}")
            elif kind == "new":
                lines.append(f"pin {tcl_word(layout_cell)} {pin} net {tcl_word(CELL_PREFIX + net)}")
    for cell in copied:
        master, pins = new.cells[cell]
        lines.append(f"cell {tcl_word(CELL_PREFIX + cell)} {master}")
        for pin, net in sorted(pins.items()):
            if direction(master, pin) == "OUTPUT":
                lines.append(f"pin {tcl_word(CELL_PREFIX + cell)} {pin} net {tcl_word(CELL_PREFIX + net)}")
            else:
                lines.append(f"pin {tcl_word(CELL_PREFIX + cell)} {pin} {' '.join(net_words(reference(net)))}")

    boundary = {}
    for ref in references.values():
        boundary[ref[0]] = boundary.get(ref[0], 0) + 1
    with open(out_path, "w") as out:
        out.write(f"# {len(added)} new registers, {len(changed)} changed, {len(copied)} cone cells\n")
        out.write("\n".join(ties + lines) + "\n")
    print(f"eco cones: {len(added)} new registers, {len(changed)} changed registers, {len(copied)} cone cells; "
          f"cone inputs: {boundary.get('register', 0)} registers, {boundary.get('port', 0)} ports, "
          f"{boundary.get('macro', 0)} macro pins, {boundary.get('const', 0)} constants")


if __name__ == "__main__":
    main()
