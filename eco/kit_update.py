#!/usr/bin/env python3
# Late kit update

import argparse
import gzip
import os
import re
import sys

# Capacitance factors of the update by metal layer; layers not listed keep their values
UPDATE_FACTORS = "M1-M4:1.10,M5-M7:1.06"
CAP_FACTORS = {}

# Thresholds from the lowest up, by the tag that ends a master's name
VT_ORDER = ["SL", "L", "R"]
VT_LIBRARY = {"SL": "SLVT", "L": "LVT", "R": "RVT"}
MASTER = re.compile(r"^(\w+?)_ASAP7_75t_(SL|L|R)$")
DRIVE = re.compile(r"^(.*?x)(\d*)(?:p(\d+))?([A-Za-z]*)$")

MIN_INPUTS = 4
SMALLEST_COUNT = 2


def fail(message):
    print(f"kit-update: FAIL {message}")
    sys.exit(1)


# Liberty reader

TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[{}();:,]|\n|[^\s{}();:,"]+')
COMMENT = re.compile(r"/\*.*?\*/", re.S)
KEPT_GROUPS = {"library", "cell", "pin", "bus", "bundle", "ff", "ff_bank", "latch", "latch_bank", "statetable"}


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.children = []

    def find(self, kind):
        return [child for child in self.children if child.kind == kind]


def read_liberty(path):
    """Library tree with cells, pins and their simple attributes; timing and power groups are skipped."""
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        text = handle.read()
    text = COMMENT.sub(" ", text).replace("\\\n", " ")
    tokens = TOKEN.findall(text)
    root = Group("root", [])
    stack = [root]
    skipping = 0
    index = 0
    count = len(tokens)
    while index < count:
        token = tokens[index]
        if token == "\n" or token == ";":
            index += 1
            continue
        if token == "}":
            if skipping:
                skipping -= 1
            else:
                stack.pop()
                if not stack:
                    fail(f"{path}: unbalanced braces")
            index += 1
            continue
        following = tokens[index + 1] if index + 1 < count else ""
        if following == ":":
            # A simple attribute ends at its semicolon or, as some of the kit's cells have it, at the line's end
            end = index + 2
            while end < count and tokens[end] not in (";", "\n", "}"):
                end += 1
            if not skipping:
                value = " ".join(tokens[index + 2:end]).strip('"')
                stack[-1].attributes[token] = value
            index = end
            continue
        if following == "(":
            end = index + 2
            while end < count and tokens[end] != ")":
                end += 1
            args = [item.strip('"') for item in tokens[index + 2:end] if item not in (",", "\n")]
            end += 1
            while end < count and tokens[end] == "\n":
                end += 1
            if end < count and tokens[end] == "{":
                if skipping or token not in KEPT_GROUPS:
                    skipping += 1
                else:
                    group = Group(token, args)
                    stack[-1].children.append(group)
                    stack.append(group)
                end += 1
            elif not skipping:
                stack[-1].attributes[token] = args
            index = end
            continue
        fail(f"{path}: unexpected token {token!r} near token {index}")
    if len(stack) != 1 or skipping:
        fail(f"{path}: unbalanced braces at the end")
    return root


class Cell:
    def __init__(self, group, path):
        self.name = group.args[0]
        self.path = path
        self.area = float(group.attributes.get("area", "nan"))
        self.gating = group.attributes.get("clock_gating_integrated_cell", "")
        self.sequential = any(group.find(kind) for kind in ("ff", "ff_bank", "latch", "latch_bank", "statetable"))
        self.sequential = self.sequential or bool(self.gating)
        self.pins = {}
        for pin in group.find("pin"):
            self.pins[pin.args[0]] = pin.attributes
        # Take each bit of a bus or bundle as a pin of the bus's direction
        for bus in group.find("bus") + group.find("bundle"):
            members = [pin.args[0] for pin in bus.find("pin")] or list(bus.attributes.get("members", []))
            if not members:
                fail(f"{path}: {self.name}: bus {bus.args[0]} without member pins")
            for name in members:
                attributes = dict(bus.attributes)
                attributes.update(next((pin.attributes for pin in bus.find("pin") if pin.args[0] == name), {}))
                self.pins[name] = attributes
        match = MASTER.match(self.name)
        self.base, self.vt = (match.group(1), match.group(2)) if match else (self.name, "")
        drive = DRIVE.match(self.base)
        if drive and (drive.group(2) or drive.group(3)):
            self.family = drive.group(1) + "*" + drive.group(4)
            self.drive = float((drive.group(2) or "0") + "." + (drive.group(3) or "0"))
        else:
            self.family = self.base
            self.drive = 0.0

    def inputs(self):
        return sorted(name for name, pin in self.pins.items() if pin.get("direction") == "input")

    def outputs(self):
        return sorted(name for name, pin in self.pins.items() if pin.get("direction") == "output")

    def signature(self):
        """Pins and output functions, which a replacement must match."""
        functions = tuple((name, re.sub(r"\s+", "", self.pins[name].get("function", ""))) for name in self.outputs())
        return (tuple(self.inputs()), functions, self.gating)


def read_cells(files):
    cells = {}
    for path in files:
        for library in read_liberty(path).find("library"):
            for group in library.find("cell"):
                cell = Cell(group, path)
                if cell.name in cells:
                    fail(f"cell {cell.name} in both {cells[cell.name].path} and {path}")
                cells[cell.name] = cell
    return cells


# Ban queries

def one_to_one(cell):
    """Input and output name of a cell with a single input and a single output, else None."""
    if len(cell.inputs()) != 1 or len(cell.outputs()) != 1 or cell.sequential:
        return None
    return cell.inputs()[0], cell.outputs()[0]


def is_inverter(cell):
    pins = one_to_one(cell)
    if pins is None:
        return False
    function = re.sub(r"[\s()]", "", cell.pins[pins[1]].get("function", ""))
    return function in (f"!{pins[0]}", f"{pins[0]}'")


def is_buffer(cell):
    pins = one_to_one(cell)
    if pins is None:
        return False
    function = re.sub(r"[\s()]", "", cell.pins[pins[1]].get("function", ""))
    # The HB cells are the kit's delay cells, whose function is also Y = A. They are left out of the buffers,
    # because the kit sizes them for delay and not for drive. Counted, HB1xp67 and HB2xp67 would take both places
    # and leave BUFx2 and BUFx3 allowed.
    return function == pins[0] and not cell.base.startswith("HB")


def logic_inputs(cell):
    """Inputs other than the clock and the scan pins, for the summary only."""
    return [name for name in cell.inputs() if cell.pins[name].get("clock") != "true" and name not in ("SE", "SI")]


def smallest(cells, count):
    """Smallest cells by area. At equal area the weaker drive is the smaller, with the strength read from the
    name (INVxp33 0.33, INVx1 1, ICGx2p67DC 2.67)."""
    return sorted(cells, key=lambda cell: (cell.area, cell.drive, cell.name))[:count]


def find_banned(cells):
    slvt = [cell for cell in cells.values() if cell.vt == "SL"]
    banned = {}

    # Count every pin that the Liberty declares as an input: clock, clock-gate enable, scan enable and scan data
    # pins included, because the update bans by input pins and each of these is a gate input of the cell
    for cell in slvt:
        if len(cell.inputs()) >= MIN_INPUTS:
            banned[cell.name] = f"slvt_inputs_{len(cell.inputs())}"

    for cell in smallest([cell for cell in slvt if is_inverter(cell)], SMALLEST_COUNT):
        banned.setdefault(cell.name, "slvt_smallest_inverter")
    for cell in smallest([cell for cell in slvt if is_buffer(cell)], SMALLEST_COUNT):
        banned.setdefault(cell.name, "slvt_smallest_buffer")

    for vt in VT_ORDER:
        gates = [cell for cell in cells.values() if cell.vt == vt and cell.gating and cell.base.startswith("ICG")]
        if not gates:
            fail(f"no integrated clock gate in the {VT_LIBRARY[vt]} libraries")
        for cell in smallest(gates, 1):
            banned.setdefault(cell.name, "smallest_icg")
    return banned


def replacement(cell, cells, banned):
    """Nearest allowed master of the same pins and function: the same cell at the next higher threshold, else
    the next size up of its family, at its own threshold first."""
    signature = cell.signature()
    start = VT_ORDER.index(cell.vt)
    for vt in VT_ORDER[start + 1:]:
        other = cells.get(f"{cell.base}_ASAP7_75t_{vt}")
        if other and other.name not in banned and other.signature() == signature:
            return other, "higher_vt"
    for vt in VT_ORDER[start:]:
        larger = [other for other in cells.values()
                  if other.vt == vt and other.family == cell.family and other.drive > cell.drive
                  and other.name not in banned and other.signature() == signature]
        if larger:
            return smallest(larger, 1)[0], "next_size"
    return None, "none"


# Extraction rules

RULE_DATA = re.compile(r"^\s*[-+0-9.eE]+(\s+[-+0-9.eE]+){3}\s*$")
RULE_HEADER = re.compile(r"^Metal (\d+) (RESOVER|OVER|UNDER|DIAGUNDER|OVERUNDER)(?: (\d+))?(?: UNDER (\d+))?$")
RULE_PLAIN = re.compile(r"^(Extraction Rules for OpenRCX|DIAGMODEL \w+|LayerCount \d+|DensityRate .*|DensityModel \d+|"
                        r"END DensityModel \d+|WIDTH Table \d+ entries:.*|DIST count \d+ width \S+|END DIST|)$")


def scale_rules(source, target):
    """Scale the capacitance columns of every capacitance table by the factor of the table's own metal.

    Each DIST line holds spacing, coupling, fringe and resistance per length. In the OVER, UNDER, DIAGUNDER and
    OVER n UNDER m tables the coupling and fringe columns are both scaled, and spacing and resistance stay. A
    table that couples two layers, such as Metal 4 UNDER 5 or the diagonal Metal 4 DIAGUNDER 5, holds the
    capacitance of the wire on its first layer, so that layer's factor applies. The RESOVER tables give the
    resistance by the spacings on either side, and their third column holds no capacitance (it is zero but for
    the writer's last row, which repeats a spacing), so they are copied as they are.
    """
    counts = {"tables": {}, "values": 0, "resistance_tables": 0}
    layer = None
    kind = None
    in_dist = False
    lines_left = 0
    output = []
    with open(source) as handle:
        lines = handle.read().split("\n")
    for number, line in enumerate(lines, 1):
        text = line.strip()
        header = RULE_HEADER.match(text)
        if header:
            layer = int(header.group(1))
            kind = "RESOVER" if header.group(2) == "RESOVER" else ("OVERUNDER" if header.group(4) else header.group(2))
            output.append(line)
            continue
        if text.startswith("DIST count"):
            if layer is None:
                fail(f"{source}:{number}: table before any Metal line")
            lines_left = int(text.split()[2])
            in_dist = True
            if kind == "RESOVER":
                counts["resistance_tables"] += 1
            elif CAP_FACTORS.get(layer, 1.0) != 1.0:
                counts["tables"][layer] = counts["tables"].get(layer, 0) + 1
            output.append(line)
            continue
        if text == "END DIST":
            if lines_left != 0:
                fail(f"{source}:{number}: table of Metal {layer} {kind} ends {lines_left} lines short")
            in_dist = False
            output.append(line)
            continue
        if in_dist and RULE_DATA.match(text):
            lines_left -= 1
            factor = CAP_FACTORS.get(layer, 1.0)
            if kind == "RESOVER" or factor == 1.0:
                output.append(line)
                continue
            columns = text.split()
            for column in (1, 2):
                value = float(columns[column])
                if value != 0.0:
                    columns[column] = f"{value * factor:.9g}"
                    counts["values"] += 1
            output.append(" ".join(columns))
            continue
        if RULE_PLAIN.match(text):
            output.append(line)
            continue
        fail(f"{source}:{number}: line of an unknown form: {text[:60]}")
    if in_dist:
        fail(f"{source}: file ends inside a table")
    with open(target, "w") as handle:
        handle.write("\n".join(output))
    return counts


# Layer RC for estimates

LAYER_RC = re.compile(r"^(set_layer_rc\s+-layer\s+M(\d+)\s+-resistance\s+\S+\s+-capacitance\s+)(\S+)(.*)$")
WIRE_RC = re.compile(r"^(set_wire_rc\s+-(signal|clock)\s+-resistance\s+\S+\s+-capacitance\s+)(\S+)(.*)$")


def parse_factors(text):
    factors = {}
    for item in text.split(","):
        match = re.fullmatch(r"M(\d+)(?:-M(\d+))?:([0-9.]+)", item.strip())
        if not match:
            fail(f"factor {item!r} is not of the form M1-M4:1.10")
        low = int(match.group(1))
        high = int(match.group(2) or low)
        for layer in range(low, high + 1):
            factors[layer] = float(match.group(3))
    return factors


def layer_span(settings, name):
    with open(settings) as handle:
        match = re.search(rf"^set {name} \{{M(\d+) M(\d+)\}}", handle.read(), re.M)
    if not match:
        fail(f"{settings}: no line 'set {name} {{Mlow Mhigh}}'")
    return int(match.group(1)), int(match.group(2))


def scale_layer_rc(source, target, spans):
    """Scale each layer's capacitance, and the averaged signal and clock wire values by the mean factor of the
    layers that the flow routes each class on."""
    changed = []
    output = []
    with open(source) as handle:
        lines = handle.read().split("\n")
    for line in lines:
        layer = LAYER_RC.match(line)
        wire = WIRE_RC.match(line)
        if layer:
            number = int(layer.group(2))
            factor = CAP_FACTORS.get(number, 1.0)
            value = float(layer.group(3))
            # M1's value is the platform's placeholder for a negative fit, so it stays as it is
            if number == 1 and value <= 1e-6:
                output.append(line)
                changed.append(f"M1 placeholder {layer.group(3)} kept")
                continue
            if factor != 1.0:
                line = f"{layer.group(1)}{value * factor:.6E}{layer.group(4)}"
                changed.append(f"M{number} x{factor:.2f}")
        elif wire:
            low, high = spans[wire.group(2)]
            factors = [CAP_FACTORS.get(number, 1.0) for number in range(low, high + 1)]
            factor = sum(factors) / len(factors)
            value = float(wire.group(3))
            line = f"{wire.group(1)}{value * factor:.6E}{wire.group(4)}"
            changed.append(f"{wire.group(2)} wire x{factor:.4f} (mean of M{low}-M{high})")
        output.append(line)
    if not any(item.startswith("signal") for item in changed) or not any(item.startswith("clock") for item in changed):
        fail(f"{source}: no set_wire_rc line for signal and clock")
    header = ("# Layer RC of the late kit update, scaled from the platform's setRC.tcl\n"
              "# The signal and clock wire values take the mean factor of the layers each class is routed on\n")
    with open(target, "w") as handle:
        handle.write(header + "\n".join(output))
    return changed


# Updated platform

def mirror_platform(platform, out):
    """A platform folder that links every entry of the installed one but the two updated files."""
    folder = os.path.join(out, "platform")
    os.makedirs(folder, exist_ok=True)
    replaced = {"setRC.tcl": "set_rc.tcl", "rcx_patterns.rules": "rcx_patterns.rules"}
    for entry in os.listdir(folder):
        os.unlink(os.path.join(folder, entry))
    for entry in sorted(os.listdir(platform)):
        link = os.path.join(folder, entry)
        if entry in replaced:
            os.symlink(os.path.join("..", replaced[entry]), link)
        else:
            os.symlink(os.path.abspath(os.path.join(platform, entry)), link)
    return folder


def main():
    parser = argparse.ArgumentParser(description="Derive the late kit update from the installed platform")
    parser.add_argument("--platform", required=True, help="installed platform folder")
    parser.add_argument("--settings", required=True, help="layout settings, for the routing layers")
    parser.add_argument("--out", required=True, help="output folder")
    parser.add_argument("--corner", default="SS", help="Liberty corner to read; area and pins do not vary")
    parser.add_argument("--factors", default=UPDATE_FACTORS, help="capacitance factors by layer range")
    args = parser.parse_args()
    CAP_FACTORS.update(parse_factors(args.factors))

    platform = os.path.abspath(args.platform)
    folder = os.path.join(platform, "lib", "NLDM")
    if not os.path.isdir(folder):
        fail(f"no Liberty folder {folder}")
    os.makedirs(args.out, exist_ok=True)

    # Read the standard cells of every threshold
    pattern = re.compile(rf"^asap7sc7p5t_\w+?_(SLVT|LVT|RVT)_{args.corner}_nldm_\w+\.lib(\.gz)?$")
    files = sorted(os.path.join(folder, name) for name in os.listdir(folder) if pattern.match(name))
    if not files:
        fail(f"no Liberty files at {args.corner} in {folder}")
    print(f"kit-update: reading {len(files)} Liberty files at {args.corner}")
    cells = read_cells(files)
    by_vt = {vt: sum(1 for cell in cells.values() if cell.vt == vt) for vt in VT_ORDER}
    print("kit-update: " + ", ".join(f"{by_vt[vt]} {VT_LIBRARY[vt]}" for vt in VT_ORDER) + " cells")
    for vt in VT_ORDER:
        if by_vt[vt] == 0:
            fail(f"no {VT_LIBRARY[vt]} cells")

    # Query the banned masters and their replacements
    banned = find_banned(cells)
    rows = []
    for name in sorted(banned, key=lambda item: (banned[item], item)):
        cell = cells[name]
        target, kind = replacement(cell, cells, banned)
        if target is None:
            fail(f"no allowed master with the pins and function of {name}")
        rows.append((name, banned[name], target.name, kind, cell, target))
    with open(os.path.join(args.out, "banned.txt"), "w") as handle:
        for name, reason, _, _, _, _ in rows:
            handle.write(f"{name} {reason}\n")
    with open(os.path.join(args.out, "swap.txt"), "w") as handle:
        for name, _, target, kind, _, _ in rows:
            handle.write(f"{name} {target} {kind}\n")

    # Report the ban
    reasons = {}
    for _, reason, _, _, _, _ in rows:
        key = "slvt_inputs" if reason.startswith("slvt_inputs") else reason
        reasons[key] = reasons.get(key, 0) + 1
    print(f"kit-update: {len(rows)} banned masters: "
          + ", ".join(f"{count} {key}" for key, count in sorted(reasons.items())))
    by_test_pins = [cell for cell in cells.values() if cell.vt == "SL" and cell.name in banned
                    and banned[cell.name].startswith("slvt_inputs") and len(logic_inputs(cell)) < MIN_INPUTS]
    if by_test_pins:
        print(f"kit-update: {len(by_test_pins)} of them reach {MIN_INPUTS} inputs only with clock or scan pins: "
              + " ".join(sorted(cell.base for cell in by_test_pins)))
    for label, test in (("inverters", is_inverter), ("buffers", is_buffer)):
        ranked = smallest([cell for cell in cells.values() if cell.vt == "SL" and test(cell)], 4)
        print(f"kit-update: smallest SLVT {label}: "
              + ", ".join(f"{cell.base} {cell.area:g} um2 x{cell.drive:g}" for cell in ranked))
    by_inputs = {}
    for _, reason, _, _, cell, _ in rows:
        if reason.startswith("slvt_inputs"):
            by_inputs[len(cell.inputs())] = by_inputs.get(len(cell.inputs()), 0) + 1
    print("kit-update: SLVT masters by input count: "
          + ", ".join(f"{count} with {inputs}" for inputs, count in sorted(by_inputs.items())))
    for name, reason, target, kind, cell, other in rows:
        if not reason.startswith("slvt_inputs"):
            print(f"kit-update: {reason} {name}, {cell.area:g} um2, to {target} ({kind})")
    print(f"kit-update: wrote banned.txt and swap.txt with {len(rows)} masters")

    # Scale the extraction rules
    rules = os.path.join(platform, "rcx_patterns.rules")
    if not os.path.isfile(rules):
        fail(f"no extraction rules {rules}")
    counts = scale_rules(rules, os.path.join(args.out, "rcx_patterns.rules"))
    tables = ", ".join(f"M{layer} {count} x{CAP_FACTORS[layer]:.2f}"
                       for layer, count in sorted(counts["tables"].items()))
    print(f"kit-update: rules: {counts['values']} capacitance values scaled in tables {tables}; "
          f"{counts['resistance_tables']} resistance tables copied")

    # Scale the layer RC
    spans = {"signal": layer_span(args.settings, "signal_layers"), "clock": layer_span(args.settings, "clock_layers")}
    set_rc = os.path.join(platform, "setRC.tcl")
    if not os.path.isfile(set_rc):
        fail(f"no layer RC script {set_rc}")
    changed = scale_layer_rc(set_rc, os.path.join(args.out, "set_rc.tcl"), spans)
    print(f"kit-update: layer RC: {'; '.join(changed)}")

    # Link the updated platform
    mirror = mirror_platform(platform, args.out)
    print(f"kit-update: updated platform in {mirror}")
    print("kit-update: done")


if __name__ == "__main__":
    main()
