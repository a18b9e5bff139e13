"""Compare the hand-off LEF and Liberty views of a level with those of its start level.

usage: python3 handoff_compare.py NEW_DIR OLD_DIR CELL [-threshold PS]

The LEF must match line for line, header comment aside; any difference fails. Liberty
arcs are compared table by table at each corner, and every arc whose largest change
exceeds the threshold is listed. A pin set that differs fails.
"""

import re
import sys


def fail(message):
    print(f"FAIL handoff compare: {message}")
    sys.exit(1)


def read_lef(path):
    try:
        with open(path) as lef:
            lines = [line.rstrip("\n") for line in lef]
    except OSError as error:
        fail(f"can't read {path}: {error}")
    body = [line for line in lines if not line.startswith("#")]
    if not any(line.startswith("MACRO ") for line in body):
        fail(f"{path} holds no MACRO")
    return body


def compare_lef(new_path, old_path):
    new = read_lef(new_path)
    old = read_lef(old_path)
    pin = "header"
    differences = []
    for index in range(max(len(new), len(old))):
        new_line = new[index] if index < len(new) else "<end>"
        old_line = old[index] if index < len(old) else "<end>"
        match = re.match(r"\s*PIN (\S+)", old_line)
        if match:
            pin = match.group(1)
        if new_line != old_line:
            differences.append((pin, index + 1, old_line.strip(), new_line.strip()))
    return len(new), differences


# Liberty: pin name, then each timing group's related pin, type and condition, then its tables
# A table's grid comes from its template. The model writer picks each arc's load points from
# one fixed list, so two tables of one arc are compared at the grid points that they share.

def numbers(text):
    return [float(value) for value in re.findall(r"-?\d+(?:\.\d+)?(?:e-?\d+)?", text)]


def read_liberty(path):
    try:
        with open(path) as lib:
            text = lib.read()
    except OSError as error:
        fail(f"can't read {path}: {error}")
    templates = {"scalar": ([0.0], [0.0])}
    for name, body in re.findall(r"lu_table_template\((\w+)\)\s*\{(.*?)\}", text, flags=re.S):
        index_1 = re.search(r'index_1\("([^"]*)"\)', body)
        index_2 = re.search(r'index_2\("([^"]*)"\)', body)
        templates[name] = (numbers(index_1.group(1)) if index_1 else [0.0],
                           numbers(index_2.group(1)) if index_2 else [0.0])
    arcs = {}
    pin = None
    group = None
    table = None
    count = 0
    for line in text.splitlines():
        words = line.strip()
        match = re.match(r'pin\("?([^")]+)"?\)\s*\{', words)
        if match:
            pin = match.group(1)
            count = 0
            continue
        if words.startswith("timing()") and pin:
            group = {"related_pin": "", "timing_type": "", "sdf_cond": ""}
            count += 1
            continue
        if group is not None:
            match = re.match(r'(related_pin|timing_type|sdf_cond)\s*:\s*"?([^";]*)"?\s*;', words)
            if match:
                group[match.group(1)] = match.group(2)
                continue
            match = re.match(r"(cell_rise|cell_fall|rise_transition|fall_transition|rise_constraint|fall_constraint)"
                             r"\((\w+)\)\s*\{", words)
            if match:
                table = match.group(1)
                if match.group(2) not in templates:
                    fail(f"{path}: table {table} of {pin} names an unknown template {match.group(2)}")
                grid = templates[match.group(2)]
                values = []
                continue
            if table is not None:
                if words.startswith("index_1("):
                    grid = (numbers(words[8:]), grid[1])
                    continue
                if words.startswith("index_2("):
                    grid = (grid[0], numbers(words[8:]))
                    continue
                values += numbers(words.replace("values", ""))
                if words.endswith("}"):
                    key = (pin, group["related_pin"], group["timing_type"], group["sdf_cond"] != "", table)
                    if key in arcs:
                        key = key + (count,)
                    rows, columns = grid
                    if len(values) != len(rows) * len(columns):
                        fail(f"{path}: table {table} of {pin} has {len(values)} values on a "
                             f"{len(rows)} x {len(columns)} grid")
                    arcs[key] = {(row, column): values[i * len(columns) + j]
                                 for i, row in enumerate(rows) for j, column in enumerate(columns)}
                    table = None
                continue
    if not arcs:
        fail(f"{path} holds no timing arc")
    return arcs


def compare_liberty(new_path, old_path, threshold):
    new = read_liberty(new_path)
    old = read_liberty(old_path)
    if set(new) != set(old):
        only_new = sorted(set(new) - set(old))[:5]
        only_old = sorted(set(old) - set(new))[:5]
        fail(f"{new_path} and {old_path} have different arcs (new only {only_new}, old only {only_old})")
    moved = []
    largest = 0.0
    for key, table in new.items():
        shared = set(table) & set(old[key])
        if not shared:
            fail(f"table {key} shares no grid point in {new_path} and {old_path}")
        change = max(abs(table[point] - old[key][point]) for point in shared)
        largest = max(largest, change)
        if change > threshold:
            moved.append((change, key))
    return len(new), largest, sorted(moved, reverse=True)


def main():
    args = sys.argv[1:]
    threshold = 0.5
    if "-threshold" in args:
        position = args.index("-threshold")
        threshold = float(args[position + 1])
        del args[position:position + 2]
    if len(args) != 3:
        print(__doc__)
        sys.exit(2)
    new_dir, old_dir, cell = args

    lines, differences = compare_lef(f"{new_dir}/{cell}.lef", f"{old_dir}/{cell}.lef")
    if differences:
        for pin, line, old_line, new_line in differences[:10]:
            print(f"lef: {pin} line {line}: '{old_line}' became '{new_line}'")
        fail(f"{len(differences)} LEF lines differ from {old_dir}/{cell}.lef")
    print(f"lef: {lines} lines, identical to {old_dir}/{cell}.lef but for the header")

    for corner in ("slow", "fast"):
        tables, largest, moved = compare_liberty(f"{new_dir}/{cell}_{corner}.lib", f"{old_dir}/{cell}_{corner}.lib",
                                                 threshold)
        pins = sorted({key[0] for _, key in moved})
        print(f"liberty {corner}: {tables} tables, largest change {largest:.2f} ps, "
              f"{len(moved)} tables on {len(pins)} pins moved by more than {threshold} ps")
        for change, key in moved[:12]:
            pin, related, kind, early, table = key[:5]
            print(f"liberty {corner}: {pin} from {related} {kind}{' early' if early else ''} {table} {change:.2f} ps")


main()
