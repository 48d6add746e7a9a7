#!/usr/bin/env python3
"""Cross-check of one revision's hand-off views, as its manifest lists them.

    check_views.py build/handoff/REVISION/manifest.tsv [--top shimoni]
"""

import argparse
import os
import re
import sys

PASS, FAIL, ERROR = 0, 1, 2
BOUNDARY = (235, 4)
TOLERANCE_UM = 0.005


class CannotRun(Exception):
    pass


def read_text(path):
    try:
        with open(path, errors="replace") as handle:
            return handle.read()
    except OSError as error:
        raise CannotRun(f"{path} can't be read ({error.strerror})")


def read_manifest(path):
    rows = []
    for number, line in enumerate(read_text(path).splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split("\t")
        if len(fields) != 4:
            raise CannotRun(f"{path}:{number}: {len(fields)} fields, 4 expected")
        if fields[:2] == ["view", "file"]:
            continue
        rows.append({"view": fields[0], "file": fields[1], "source": fields[2], "method": fields[3]})
    if not rows:
        raise CannotRun(f"{path} lists no view")
    return rows


# port tables: name -> (direction, width, low bit) with directions input,
# output, inout and buses grouped from their bits

def group_bits(bits, where):
    ports = {}
    for name, direction, index in bits:
        entry = ports.setdefault(name, {"direction": direction, "indices": set()})
        if entry["direction"] != direction:
            raise CannotRun(f"{where}: bits of {name} differ in direction")
        if index is not None:
            entry["indices"].add(index)
    table = {}
    for name, entry in ports.items():
        indices = entry["indices"]
        if indices and len(indices) != max(indices) - min(indices) + 1:
            raise CannotRun(f"{where}: {name} has gaps in its bits")
        table[name] = (entry["direction"], len(indices) if indices else 1, min(indices) if indices else 0)
    return table


def netlist_ports(path, top):
    text = read_text(path)
    match = re.search(r"\bmodule\s+" + re.escape(top) + r"\s*\((.*?)\);(.*?)\bendmodule", text, re.S)
    if not match:
        raise CannotRun(f"{path}: no module {top}")
    header = [name.strip() for name in match.group(1).split(",") if name.strip()]
    declared = {}
    for kind, msb, lsb, names in re.findall(
            r"^\s*(input|output|inout)\s*(?:\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*([^;]+);", match.group(2), re.M):
        for name in names.split(","):
            name = name.strip()
            if msb:
                low, high = sorted((int(msb), int(lsb)))
                declared[name] = (kind, high - low + 1, low)
            else:
                declared[name] = (kind, 1, 0)
    missing = [name for name in header if name not in declared]
    if missing or not header:
        raise CannotRun(f"{path}: ports without a declaration: {', '.join(missing[:5]) or 'no ports'}")
    return declared


def lef_macro(path, top):
    text = read_text(path)
    match = re.search(r"^MACRO\s+" + re.escape(top) + r"\s*$(.*?)^END\s+" + re.escape(top) + r"\s*$", text, re.S | re.M)
    if not match:
        raise CannotRun(f"{path}: no MACRO {top}")
    body = match.group(1)
    size = re.search(r"^\s*SIZE\s+([-\d.]+)\s+BY\s+([-\d.]+)\s*;", body, re.M)
    if not size:
        raise CannotRun(f"{path}: MACRO {top} has no SIZE")
    origin = re.search(r"^\s*ORIGIN\s+([-\d.]+)\s+([-\d.]+)\s*;", body, re.M)
    bits, supplies = [], {}
    for name, pin in re.findall(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", body, re.S | re.M):
        direction = re.search(r"^\s*DIRECTION\s+(\w+)", pin, re.M)
        use = re.search(r"^\s*USE\s+(\w+)", pin, re.M)
        if not direction:
            raise CannotRun(f"{path}: pin {name} has no DIRECTION")
        if not re.search(r"^\s*LAYER\s+\S+\s*;", pin, re.M):
            raise CannotRun(f"{path}: pin {name} has no shape")
        kind = {"INPUT": "input", "OUTPUT": "output", "INOUT": "inout"}.get(direction.group(1).upper())
        if kind is None:
            raise CannotRun(f"{path}: pin {name} has direction {direction.group(1)}")
        if use and use.group(1).upper() in ("POWER", "GROUND"):
            supplies[name] = (kind, use.group(1).upper())
            continue
        bit = re.fullmatch(r"(.+)\[(\d+)\]", name)
        bits.append((bit.group(1), kind, int(bit.group(2))) if bit else (name, kind, None))
    if not bits:
        raise CannotRun(f"{path}: MACRO {top} has no signal pin")
    return {
        "size": (float(size.group(1)), float(size.group(2))),
        "origin": (float(origin.group(1)), float(origin.group(2))) if origin else (0.0, 0.0),
        "pins": group_bits(bits, path),
        "supplies": supplies,
    }


# Liberty, read as nested groups

def liberty_groups(text, path):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    tokens = re.findall(r'"[^"]*"|[{}();:,]|[^\s{}();:,"]+', text)
    root = {"kind": "root", "args": [], "attributes": {}, "groups": []}
    stack = [root]
    position = 0
    while position < len(tokens):
        token = tokens[position]
        if token == "}":
            if len(stack) == 1:
                raise CannotRun(f"{path}: unbalanced braces")
            stack.pop()
            position += 1
            continue
        following = tokens[position + 1] if position + 1 < len(tokens) else ""
        if following == ":":
            value, position = [], position + 2
            while position < len(tokens) and tokens[position] not in (";", "}"):
                value.append(tokens[position].strip('"'))
                position += 1
            if position < len(tokens) and tokens[position] == ";":
                position += 1
            stack[-1]["attributes"][token] = " ".join(value)
        elif following == "(":
            args, position = [], position + 2
            while position < len(tokens) and tokens[position] != ")":
                if tokens[position] != ",":
                    args.append(tokens[position].strip('"'))
                position += 1
            position += 1
            if position < len(tokens) and tokens[position] == "{":
                group = {"kind": token, "args": args, "attributes": {}, "groups": []}
                stack[-1]["groups"].append(group)
                stack.append(group)
                position += 1
            else:
                if position < len(tokens) and tokens[position] == ";":
                    position += 1
                stack[-1]["attributes"].setdefault(token, args)
        else:
            raise CannotRun(f"{path}: unexpected '{token}' near token {position}")
    if len(stack) != 1:
        raise CannotRun(f"{path}: unbalanced braces")
    return root


def liberty_ports(path, top):
    root = liberty_groups(read_text(path), path)
    libraries = [group for group in root["groups"] if group["kind"] == "library"]
    if len(libraries) != 1:
        raise CannotRun(f"{path}: {len(libraries)} library groups")
    library = libraries[0]
    types = {}
    for group in library["groups"]:
        if group["kind"] == "type":
            attributes = group["attributes"]
            try:
                low, high = sorted((int(attributes["bit_from"]), int(attributes["bit_to"])))
                width = int(attributes["bit_width"])
            except (KeyError, ValueError):
                raise CannotRun(f"{path}: type {group['args']} lacks its bit range")
            if width != high - low + 1:
                raise CannotRun(f"{path}: type {group['args']} width {width} against bits {low} to {high}")
            types[group["args"][0]] = (width, low)
    cells = [group for group in library["groups"] if group["kind"] == "cell" and group["args"] == [top]]
    if len(cells) != 1:
        raise CannotRun(f"{path}: {len(cells)} cells named {top}")
    table = {}
    for group in cells[0]["groups"]:
        if group["kind"] not in ("pin", "bus"):
            continue
        name = group["args"][0]
        direction = group["attributes"].get("direction")
        if direction not in ("input", "output", "inout"):
            raise CannotRun(f"{path}: pin {name} has direction {direction}")
        if group["kind"] == "bus":
            bus_type = group["attributes"].get("bus_type")
            if bus_type not in types:
                raise CannotRun(f"{path}: bus {name} has unknown type {bus_type}")
            table[name] = (direction, *types[bus_type])
        else:
            table[name] = (direction, 1, 0)
    if not table:
        raise CannotRun(f"{path}: cell {top} has no pin")
    return table


def compare(label, found, expected):
    problems = []
    for name in sorted(set(expected) - set(found)):
        problems.append(f"{label}: port {name} missing")
    for name in sorted(set(found) - set(expected)):
        problems.append(f"{label}: pin {name} not in the netlist")
    for name in sorted(set(found) & set(expected)):
        if found[name] != expected[name]:
            direction, width, low = found[name]
            want_direction, want_width, want_low = expected[name]
            problems.append(f"{label}: {name} is {direction} [{low + width - 1}:{low}], "
                            f"the netlist has {want_direction} [{want_low + want_width - 1}:{want_low}]")
    return problems


def gds_outline(path, top):
    try:
        import klayout.db as kdb
    except ImportError:
        raise CannotRun("the klayout Python module is missing (run with $PYTHON_EXE)")
    layout = kdb.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise CannotRun(f"{path} can't be read ({error})")
    if not layout.has_cell(top):
        raise CannotRun(f"{path} has no cell {top}")
    cell = layout.cell(top)
    bbox = cell.dbbox()
    index = layout.find_layer(*BOUNDARY)
    if index is not None and not cell.shapes(index).is_empty():
        outline = kdb.DBox()
        for shape in cell.shapes(index).each():
            outline += shape.dbbox()
        return outline, bbox, "PR boundary 235/4"
    return bbox, bbox, "top cell's bounding box"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("manifest")
    parser.add_argument("--top", default="shimoni")
    args = parser.parse_args()
    folder = os.path.dirname(os.path.abspath(args.manifest))
    problems = []

    rows = read_manifest(args.manifest)
    paths = {}
    for row in rows:
        path = os.path.join(folder, row["file"])
        paths.setdefault(row["view"], []).append(path)
        if not os.path.isfile(path):
            problems.append(f"{row['view']}: {row['file']} missing")
        elif os.path.getsize(path) == 0:
            problems.append(f"{row['view']}: {row['file']} empty")
        else:
            print(f"exists  {row['view']:<22} {row['file']} ({os.path.getsize(path):,} bytes)")

    def one(view):
        if len(paths.get(view, [])) != 1:
            raise CannotRun(f"the manifest lists {len(paths.get(view, []))} views named {view}, 1 expected")
        return paths[view][0]

    libraries = sorted(view for view in paths if view.startswith("liberty_"))
    if not libraries:
        raise CannotRun("the manifest lists no Liberty model")
    needed = [one("netlist"), one("netlist_pg"), one("lef"), one("gds")] + [one(view) for view in libraries]
    if any(not os.path.isfile(path) or os.path.getsize(path) == 0 for path in needed):
        for problem in problems:
            print(f"FAIL    {problem}")
        print("views FAIL: views missing, nothing compared")
        return FAIL

    ports = netlist_ports(one("netlist"), args.top)
    supply_ports = netlist_ports(one("netlist_pg"), args.top)
    print(f"netlist {len(ports)} ports, {sum(width for _, width, _ in ports.values())} bits")

    macro = lef_macro(one("lef"), args.top)
    found = compare("lef", macro["pins"], ports)
    problems += found
    print(f"{'FAIL' if found else 'match':<7} lef pins against the netlist ({len(macro['pins'])} pins)")

    extra = {name: value for name, value in supply_ports.items() if name not in ports}
    supplies = {name: (kind, 1, 0) for name, (kind, _) in macro["supplies"].items()}
    found = compare("lef supply", supplies, extra)
    uses = {use for _, use in macro["supplies"].values()}
    if uses != {"POWER", "GROUND"}:
        found.append(f"lef: supply pins {sorted(macro['supplies'])} lack a POWER or a GROUND pin")
    problems += found
    print(f"{'FAIL' if found else 'match':<7} lef supply pins {sorted(macro['supplies'])} against the supply netlist")

    for view in libraries:
        found = compare(view, liberty_ports(one(view), args.top), ports)
        problems += found
        print(f"{'FAIL' if found else 'match':<7} {view} pins against the netlist")

    outline, bbox, source = gds_outline(one("gds"), args.top)
    width, height = macro["size"]
    x0, y0 = (-value for value in macro["origin"])
    found = []
    for label, lef_value, gds_value in (("left", x0, outline.left), ("bottom", y0, outline.bottom),
                                        ("width", width, outline.width()), ("height", height, outline.height())):
        if abs(lef_value - gds_value) > TOLERANCE_UM:
            found.append(f"lef SIZE {width} BY {height}: {label} {lef_value:.3f} um, the GDS {source} {gds_value:.3f} um")
    if not outline.contains(bbox.p1) or not outline.contains(bbox.p2):
        found.append(f"gds: drawn shapes {bbox} reach outside the outline {outline}")
    problems += found
    print(f"{'FAIL' if found else 'match':<7} lef SIZE {width} BY {height} against the GDS {source} "
          f"{outline.width():.3f} by {outline.height():.3f}")

    for problem in problems:
        print(f"FAIL    {problem}")
    print(f"views {'FAIL' if problems else 'PASS'}: {len(rows)} views, {len(problems)} problems")
    return FAIL if problems else PASS


if __name__ == "__main__":
    try:
        sys.exit(main())
    except CannotRun as error:
        print(f"views ERROR: {error}")
        sys.exit(ERROR)
    except Exception as error:
        print(f"views ERROR: {type(error).__name__}: {error}")
        sys.exit(ERROR)
