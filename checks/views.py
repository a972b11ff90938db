import argparse
import json
import os
import re
import sys
import time

from simulation import PDK, PROJECT, CheckError, run

CORNERS = ("slow", "typ", "fast")
MODES = ("func", "shift")
TOP = "ouse_acq"
CORRELATION = "RM_IHPSG13_1P_256x32_c2_bm_bist"

parser = argparse.ArgumentParser()
parser.add_argument("package", help="the hand-off folder")
parser.add_argument("--odb", required=True, help="the signed-off database")
parser.add_argument("--interface", default=os.path.join(PROJECT, "doc/interface.rst"))
parser.add_argument("--sdc", default=os.path.join(PROJECT, "constraints/ouse_acq_func.sdc"),
                    help="the functional SDC that the timing models are written from")
parser.add_argument("--signoff-report", required=True, help="report.json of the sign-off run of this layout")
parser.add_argument("--layer-properties", default=os.path.join(PDK, "ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp"))
parser.add_argument("--tolerance-percent", type=float, default=1.0)
parser.add_argument("--tolerance-ps", type=float, default=5.0)
parser.add_argument("--slack-percent", type=float, default=2.0, help="of the core clock period")
parser.add_argument("--work", default=os.path.join(PROJECT, "build/checks/views"))
parser.add_argument("--threads", type=int, default=4)
parser.add_argument("--timeout", type=int, default=900, help="seconds for each tool run")
arguments = parser.parse_args()

package = os.path.abspath(arguments.package)
os.makedirs(arguments.work, exist_ok=True)
started = time.time()
failures = []
passes = []


def report(passed, item, text):
    line = f"{'PASS' if passed else 'FAIL'} views: {item}: {text}"
    print(line, flush=True)
    (passes if passed else failures).append(line)


def note(text):
    print(f"NOTE views: {text}", flush=True)


def check(item, function, *values):
    """Run one check; one that cannot run fails."""
    try:
        return function(*values)
    except CheckError as error:
        report(False, item, f"cannot run: {error}")
    except Exception as error:
        report(False, item, f"cannot run: {type(error).__name__}: {error}")


def view(name):
    path = os.path.join(package, name)
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        raise CheckError(f"no file {path}")
    return path


def tolerance(value):
    return max(arguments.tolerance_percent / 100 * abs(value), arguments.tolerance_ps / 1000)


# SPECIFICATION
def list_table(path, heading):
    """The rows of the first list-table under a heading of an RST file, header row first."""
    with open(path) as text:
        lines = text.read().splitlines()
    starts = [index for index in range(len(lines) - 1)
              if lines[index].strip() == heading and re.fullmatch(r"[-=~^]{3,}", lines[index + 1].strip())]
    if not starts:
        raise CheckError(f"no section {heading} in {path}")
    rows = []
    inside = False
    for line in lines[starts[0] + 2:]:
        if not inside:
            inside = line.startswith(".. list-table")
            continue
        if not line.strip() or line.strip().startswith(":"):
            continue
        if not line.startswith(" "):
            break
        row = re.match(r"\s*\* - ?(.*)$", line)
        cell = re.match(r"\s+- ?(.*)$", line)
        if row:
            rows.append([row.group(1).strip()])
        elif cell and rows:
            rows[-1].append(cell.group(1).strip())
        elif rows:
            rows[-1][-1] += " " + line.strip()
        else:
            raise CheckError(f"unparsed table line '{line.strip()}' in {path}")
    if len(rows) < 2:
        raise CheckError(f"no table under {heading} in {path}")
    return rows


def specification_ports():
    rows = list_table(arguments.interface, "Ports")
    header = [cell.lower() for cell in rows[0]]
    for column in ("port", "direction", "width", "clock", "edge"):
        if column not in header:
            raise CheckError(f"the port table of {arguments.interface} has no {column} column")
    ports = {}
    for row in rows[1:]:
        if len(row) != len(header):
            raise CheckError(f"unparsed port row {row} in {arguments.interface}")
        entry = dict(zip(header, row))
        name = entry["port"].strip("`")
        direction = {"in": "input", "out": "output"}.get(entry["direction"])
        if not re.fullmatch(r"\w+", name) or direction is None or not entry["width"].isdigit():
            raise CheckError(f"unparsed port row {row} in {arguments.interface}")
        ports[name] = {"direction": direction, "width": int(entry["width"]), "clock": entry["clock"].strip("`"),
                       "edge": entry["edge"]}
    return ports


# NETLIST
def verilog_ports(path):
    with open(path) as text:
        content = text.read()
    module = re.search(rf"\bmodule\s+{TOP}\s*\(([^;]*)\)\s*;(.*?)\bendmodule", content, re.S)
    if module is None:
        raise CheckError(f"no module {TOP} in {path}")
    listed = [name.strip() for name in module.group(1).split(",") if name.strip()]
    ports = {}
    for declaration in re.finditer(r"^\s*(input|output|inout)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s*)?([^;]+);",
                                   module.group(2), re.M):
        direction, high, low, names = declaration.groups()
        for name in (name.strip() for name in names.split(",")):
            if name in ports:
                raise CheckError(f"{name} is declared twice in {path}")
            if high is not None and int(low) != 0:
                raise CheckError(f"bus {name} of {path} does not end at bit 0")
            ports[name] = {"direction": direction, "width": int(high) - int(low) + 1 if high is not None else 1}
    if sorted(listed) != sorted(ports):
        raise CheckError(f"the port list of {TOP} in {path} does not match its declarations")
    return ports


# LEF
def lef_macro(path):
    """SIZE, pins and obstructions of the block's macro; a statement that is not read stops the check."""
    size = None
    pins = {}
    obstructions = []
    stack = []
    layer = None
    with open(path) as text:
        for number, line in enumerate(text, 1):
            words = line.split("#")[0].replace(";", " ; ").split()
            if not words:
                continue
            key = words[0]
            context, name = stack[-1] if stack else (None, None)
            if key == "END":
                if context is None and words[1:2] == ["LIBRARY"]:
                    continue
                if context is None or (context in ("MACRO", "PIN") and words[1:2] != [name]):
                    raise CheckError(f"{path} line {number}: unexpected '{line.strip()}'")
                stack.pop()
                continue
            if context is None and key in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR", "NAMESCASESENSITIVE"):
                continue
            if context is None and key == "UNITS":
                stack.append(("UNITS", None))
                continue
            if context == "UNITS" and key == "DATABASE":
                continue
            if context is None and key == "MACRO":
                if words[1] != TOP or size is not None or pins:
                    raise CheckError(f"{path} line {number}: macro {words[1]}, wanted one macro {TOP}")
                stack.append(("MACRO", words[1]))
                continue
            if context == "MACRO" and key in ("CLASS", "FOREIGN", "ORIGIN", "SYMMETRY", "SITE", "PROPERTY"):
                continue
            if context == "MACRO" and key == "SIZE" and len(words) >= 4 and words[2] == "BY":
                size = (float(words[1]), float(words[3]))
                continue
            if context == "MACRO" and key == "PIN":
                pins[words[1]] = {"direction": None, "use": "SIGNAL", "shapes": []}
                stack.append(("PIN", words[1]))
                continue
            if context == "MACRO" and key == "OBS":
                stack.append(("OBS", None))
                layer = None
                continue
            if context == "PIN" and key in ("DIRECTION", "USE"):
                pins[name][key.lower()] = words[1]
                continue
            if context == "PIN" and (key == "SHAPE" or key.startswith("ANTENNA")):
                continue
            if context == "PIN" and key == "PORT":
                stack.append(("PORT", name))
                layer = None
                continue
            if context in ("PORT", "OBS") and key == "LAYER":
                layer = words[1]
                continue
            if context in ("PORT", "OBS") and key == "RECT" and layer is not None:
                values = [float(word) for word in words[1:] if word not in (";", "MASK")][-4:]
                shape = (layer, min(values[0], values[2]), min(values[1], values[3]),
                         max(values[0], values[2]), max(values[1], values[3]))
                (pins[name]["shapes"] if context == "PORT" else obstructions).append(shape)
                continue
            raise CheckError(f"{path} line {number}: unparsed '{line.strip()}'")
    if stack:
        raise CheckError(f"{path} ends inside {stack[-1][0]}")
    if size is None:
        raise CheckError(f"{path} has no macro {TOP} with a size")
    return size, pins, obstructions


def grouped(bits):
    """{name: width} from bit names such as m_res_tdata[3]; a bus must run from bit 0 without gaps."""
    buses = {}
    for name in bits:
        match = re.fullmatch(r"(\w+)\[(\d+)\]", name)
        base, index = (match.group(1), int(match.group(2))) if match else (name, None)
        buses.setdefault(base, []).append(index)
    widths = {}
    for base, indices in buses.items():
        if indices == [None]:
            widths[base] = 1
        elif None in indices or sorted(indices) != list(range(len(indices))):
            raise CheckError(f"bus {base} has bits {sorted(index for index in indices if index is not None)}")
        else:
            widths[base] = len(indices)
    return widths


# LIBERTY
TOKENS = re.compile(r'/\*.*?\*/|"(?:[^"\\]|\\.)*"|\\\n|\n|[{}();:,]|[^\s{}();:,"\\]+|\\|[ \t\r]+', re.S)


class Group:
    def __init__(self, kind, names):
        self.kind = kind
        self.names = names
        self.attributes = {}
        self.complex = {}
        self.groups = []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


def liberty(path):
    """The library group of a Liberty file and its syntax errors (a missing semicolon, for instance)."""
    with open(path) as text:
        content = text.read()
    tokens = []
    line = 1
    for match in TOKENS.finditer(content):
        token = match.group(0)
        if token.startswith("/*") or token == "\\\n" or token.strip(" \t\r") == "":
            line += token.count("\n")
            continue
        tokens.append((token, line))
        line += token.count("\n")
    errors = []
    position = 0

    def peek(skip_lines=True):
        index = position
        while skip_lines and index < len(tokens) and tokens[index][0] == "\n":
            index += 1
        return (tokens[index][0], tokens[index][1], index) if index < len(tokens) else (None, line, index)

    def take(skip_lines=True):
        nonlocal position
        token, number, index = peek(skip_lines)
        position = index + 1
        return token, number

    def value(token):
        return token[1:-1] if token and token.startswith('"') else token

    def statement(parent):
        name, number = take()
        if name is None or name in ("{", "}", "(", ")", ";", ":", ",", "\n"):
            raise CheckError(f"{path} line {number}: unexpected '{name}'")
        token, number = take()
        if token == ":":
            words = []
            while True:
                token, number, _ = peek(skip_lines=False)
                if token in ("\n", "}", None):
                    errors.append(f"line {number}: attribute {name} has no semicolon")
                    break
                take(skip_lines=False)
                if token == ";":
                    break
                words.append(value(token))
            parent.attributes[name] = " ".join(words)
            return
        if token != "(":
            raise CheckError(f"{path} line {number}: unparsed statement {name}")
        names = []
        while True:
            token, number = take()
            if token == ")":
                break
            if token is None:
                raise CheckError(f"{path}: unterminated {name}(")
            if token != ",":
                names.append(value(token))
        token, number, _ = peek(skip_lines=False)
        if token == "{":
            take(skip_lines=False)
            group = Group(name, names)
            while peek()[0] != "}":
                if peek()[0] is None:
                    raise CheckError(f"{path}: group {name} is not closed")
                statement(group)
            take()
            parent.groups.append(group)
            return
        if token == ";":
            take(skip_lines=False)
        else:
            errors.append(f"line {number}: {name}(...) has no semicolon")
        parent.complex.setdefault(name, []).append(names)

    root = Group("file", [])
    while peek()[0] is not None:
        statement(root)
    libraries = root.children("library")
    if len(libraries) != 1 or len(root.groups) != 1:
        raise CheckError(f"{path} holds {len(root.groups)} groups, wanted one library")
    return libraries[0], errors


def numbers(text):
    return [float(word) for word in text.replace(",", " ").split()]


def liberty_view(path):
    """Ports, timing arcs and syntax errors of the block's Liberty model."""
    library, errors = liberty(path)
    cells = [cell for cell in library.children("cell") if cell.names == [TOP]]
    if len(cells) != 1:
        raise CheckError(f"{path} has no cell {TOP}")
    cell = cells[0]
    types = {group.names[0]: group for group in library.children("type")}
    pins = {}
    ports = {}
    supplies = {}
    for group in cell.groups:
        if group.kind == "pin":
            pins[group.names[0]] = group
            ports[group.names[0]] = {"direction": group.attributes.get("direction"), "width": 1}
        elif group.kind == "bus":
            bus_type = types.get(group.attributes.get("bus_type"))
            if bus_type is None:
                raise CheckError(f"{path}: bus {group.names[0]} has no type")
            width = int(bus_type.attributes["bit_width"])
            low = min(int(bus_type.attributes["bit_from"]), int(bus_type.attributes["bit_to"]))
            bits = {member.names[0] for member in group.children("pin")}
            if low != 0 or bits != {f"{group.names[0]}[{index}]" for index in range(width)}:
                raise CheckError(f"{path}: bus {group.names[0]} bits do not match its type")
            ports[group.names[0]] = {"direction": group.attributes.get("direction"), "width": width}
            for member in group.children("pin"):
                if member.attributes.get("direction") != group.attributes.get("direction"):
                    raise CheckError(f"{path}: {member.names[0]} direction differs from its bus")
                pins[member.names[0]] = member
        elif group.kind == "pg_pin":
            supplies[group.names[0]] = group.attributes.get("pg_type")
        elif group.kind not in ("leakage_power", "internal_power"):
            raise CheckError(f"{path}: cell group {group.kind} is not compared")
    checks, outputs, trees = {}, {}, {}
    for name, pin in pins.items():
        for timing in pin.children("timing"):
            kind = timing.attributes.get("timing_type")
            related = timing.attributes.get("related_pin", "")
            tables = {table.kind: table for table in timing.groups}
            match = re.fullmatch(r"(setup|hold)_(rising|falling)", kind or "")
            if match:
                edge = "rise" if match.group(2) == "rising" else "fall"
                for table, transition in (("rise_constraint", "rise"), ("fall_constraint", "fall")):
                    if table in tables:
                        checks[(name, match.group(1), transition, related, edge)] = numbers(
                            tables[table].complex["values"][0][0])[0]
            elif kind in ("rising_edge", "falling_edge"):
                edge = "rise" if kind == "rising_edge" else "fall"
                if edge != "rise":
                    raise CheckError(f"{path}: {name} has a falling-edge arc, which is not compared")
                for table, transition in (("cell_rise", "rise"), ("cell_fall", "fall")):
                    if table in tables:
                        index = numbers(tables[table].complex["index_1"][0][0])
                        values = numbers(tables[table].complex["values"][0][0])
                        if len(index) != len(values) or len(index) < 2:
                            raise CheckError(f"{path}: {name} {table} table is not one-dimensional")
                        outputs[(name, transition, related)] = (index, values)
            elif kind in ("min_clock_tree_path", "max_clock_tree_path"):
                if timing.attributes.get("timing_sense") != "positive_unate":
                    raise CheckError(f"{path}: {name} has an inverted clock tree path, which is not compared")
                side = kind[:3]
                for table, transition in (("cell_rise", "rise"), ("cell_fall", "fall")):
                    if table in tables:
                        trees[(name, side, transition)] = numbers(tables[table].complex["values"][0][0])[0]
            else:
                raise CheckError(f"{path}: {name} has a {kind} arc, which is not compared")
    return ports, checks, outputs, trees, errors, supplies


def interpolate(index, values, x):
    for position in range(1, len(index)):
        if x <= index[position] or position == len(index) - 1:
            low, high = index[position - 1], index[position]
            return values[position - 1] + (values[position] - values[position - 1]) * (x - low) / (high - low)


# TOOL RUNS
def records(path, log):
    if not os.path.isfile(path):
        raise CheckError(f"no results from the tool run (see {log})")
    with open(path) as text:
        rows = [line.rstrip("\n").split("\t") for line in text]
    if not rows or rows[-1] != ["complete"]:
        raise CheckError(f"the tool run stopped before its end (see {log})")
    return rows[:-1]


def tool(command, log, environment, output):
    if os.path.exists(output):
        os.remove(output)
    try:
        text = run(["timeout", str(arguments.timeout)] + command, log, arguments.timeout + 60,
                   environment=dict(os.environ, **environment))
    except CheckError as error:
        detail = ""
        if os.path.isfile(log):
            with open(log) as text:
                lines = [line.strip() for line in text if line.startswith(("FAIL views:", "Error", "[ERROR"))]
            detail = f": {lines[-1]}" if lines else ""
        raise CheckError(f"{error}{detail}")
    return text, records(output, log)


def model_constraints():
    """The functional SDC as the model saw it: no drivers, loads or port delays."""
    with open(arguments.sdc) as text:
        content = text.read().replace("\\\n", " ")
    kept = [line for line in content.splitlines()
            if not re.match(r"\s*(set_driving_cell|set_load|set_input_delay|set_output_delay)\s", line)]
    path = os.path.join(arguments.work, "model_flat.sdc")
    with open(path, "w") as text:
        text.write("\n".join(kept) + "\n")
    return path


def flat_timing(corner, sdc):
    output = os.path.join(arguments.work, f"flat_{corner}.tsv")
    log = os.path.join(arguments.work, f"flat_{corner}.log")
    _, rows = tool(["openroad", "-no_splash", "-exit", "-threads", str(arguments.threads),
                    os.path.join(PROJECT, "checks/views_timing.tcl")], log,
                   {"CHECK_CORNER": corner, "CHECK_ODB": os.path.abspath(arguments.odb),
                    "CHECK_SPEF": view(f"{TOP}_{corner}.spef"), "CHECK_SDC": sdc, "CHECK_OUT": output}, output)
    flat = {"macros": [], "checks": {}, "outputs": {}, "inputs": [], "loads": {}, "insertion": {}, "through": [],
            "periods": {}}
    for row in rows:
        kind = row[0]
        if kind == "annotation":
            flat["annotation"] = (int(row[1]), int(row[2]))
        elif kind == "die":
            flat["die"] = tuple(float(value) for value in row[1:5])
        elif kind == "macro":
            flat["macros"].append((row[2], row[3], tuple(float(value) for value in row[4:8])))
        elif kind == "period":
            flat["periods"][row[1]] = float(row[2])
        elif kind == "load":
            flat["loads"][row[1]] = float(row[2])
        elif kind == "input":
            flat["inputs"].append(row[1])
        elif kind == "output":
            flat["outputs"][(row[1], row[2], row[3])] = float(row[4])
        elif kind in ("setup", "hold"):
            flat["checks"][(row[1], kind, row[2], row[3], row[4])] = (float(row[5]), row[6])
        elif kind == "insertion":
            flat["insertion"][(row[1], row[2])] = tuple(float(value) for value in row[3:8])
        elif kind == "through":
            flat["through"].append((row[1], row[2]))
        else:
            raise CheckError(f"unparsed line {row} in {output}")
    if "die" not in flat or "annotation" not in flat:
        raise CheckError(f"{output} has no outline or annotation")
    # A few constant nets have no parasitics; more than 2% means the SPEF does not fit the database.
    if flat["annotation"][0] > 0.02 * flat["annotation"][1]:
        raise CheckError(f"{flat['annotation'][0]} of {flat['annotation'][1]} nets have no parasitics in "
                         f"{TOP}_{corner}.spef")
    return flat


# PORTS, OUTLINE, EDGES AND LAYERS
def check_ports(specification, netlist, libraries, lef_pins):
    lef_signals = {name: pin for name, pin in lef_pins.items() if pin["use"] not in ("POWER", "GROUND")}
    lef_widths = grouped(lef_signals)
    lef = {}
    for base, width in lef_widths.items():
        names = [base] if width == 1 and base in lef_signals else [f"{base}[{index}]" for index in range(width)]
        directions = {lef_signals[name]["direction"] for name in names}
        if len(directions) != 1:
            raise CheckError(f"LEF bits of {base} have directions {sorted(directions)}")
        lef[base] = {"direction": directions.pop().lower(), "width": width}
    views = {"specification": {name: {"direction": port["direction"], "width": port["width"]}
                               for name, port in specification.items()},
             "netlist": netlist, "LEF": lef}
    views.update({f"Liberty {corner}": ports for corner, ports in libraries.items()})
    supplies = sorted(name for name, pin in lef_pins.items() if pin["use"] in ("POWER", "GROUND"))
    problems = []
    for label, ports in views.items():
        for name in sorted(set(ports) | set(netlist)):
            if name in supplies and name in ports:
                problems.append(f"supply {name} is a signal {ports[name]['direction']} pin in the {label}")
            elif name not in ports:
                problems.append(f"{name} missing from the {label}")
            elif name not in netlist:
                problems.append(f"{name} in the {label} but not the netlist")
            elif ports[name] != netlist[name]:
                problems.append(f"{name} is {ports[name]['direction']} [{ports[name]['width']}] in the {label}, "
                                f"{netlist[name]['direction']} [{netlist[name]['width']}] in the netlist")
    bits = sum(port["width"] for port in netlist.values())
    if problems:
        report(False, "ports", f"{len(problems)} differences, first: {'; '.join(problems[:4])}")
    else:
        report(True, "ports", f"{len(netlist)} ports ({bits} bits) with the same directions and widths in the "
               f"specification, netlist, LEF and {len(libraries)} Liberty corners")


def check_power_netlist(netlist):
    power = verilog_ports(view(f"{TOP}_pg.v"))
    extra = {name: port for name, port in power.items() if name not in netlist}
    missing = [name for name in netlist if power.get(name) != netlist[name]]
    supplies = {name: port["direction"] for name, port in extra.items()}
    passed = not missing and sorted(supplies) == ["VDD", "VSS"] and all(
        port["width"] == 1 and port["direction"] in ("inout", "input") for port in extra.values())
    report(passed, "power netlist", f"{TOP}_pg.v has the netlist's {len(netlist) - len(missing)} of {len(netlist)} "
           f"ports as in {TOP}.v and supplies {supplies or 'none'}, wanted VDD and VSS")


def check_outline(size, die):
    width, height = die[2] - die[0], die[3] - die[1]
    passed = abs(size[0] - width) < 0.0005 and abs(size[1] - height) < 0.0005 and die[0] == 0 and die[1] == 0
    report(passed, "outline", f"LEF SIZE {size[0]:.3f} by {size[1]:.3f} um, signed-off die "
           f"({die[0]:.3f} {die[1]:.3f}) to ({die[2]:.3f} {die[3]:.3f}) um")


def check_edges(specification, lef_pins, size, macros):
    rows = [box for master, _, box in macros if master == CORRELATION]
    if len(rows) != 4:
        raise CheckError(f"{len(rows)} correlation SRAMs in the database, wanted 4")
    band_bottom = max(box[3] for master, orient, box in macros if master == CORRELATION and orient == "MX")
    band_top = min(box[1] for master, orient, box in macros if master == CORRELATION and orient == "R0")
    rows_east = max(box[2] for box in rows)
    counts = {}
    problems = []
    for name, pin in sorted(lef_pins.items()):
        if pin["use"] in ("POWER", "GROUND"):
            continue
        base = re.sub(r"\[\d+\]$", "", name)
        wanted = specification.get(base, {}).get("edge", "")
        if not pin["shapes"]:
            problems.append(f"{name} has no shape")
            continue
        low_x = min(shape[1] for shape in pin["shapes"])
        low_y = min(shape[2] for shape in pin["shapes"])
        high_x = max(shape[3] for shape in pin["shapes"])
        high_y = max(shape[4] for shape in pin["shapes"])
        found = [edge for edge, touches in (("west", low_x <= 0), ("east", high_x >= size[0]),
                                            ("south", low_y <= 0), ("north", high_y >= size[1])) if touches]
        if found != [wanted]:
            problems.append(f"{name} on {'/'.join(found) or 'no edge'}, wanted {wanted or 'an edge in the specification'}")
            continue
        if found == ["west"] and not (band_bottom <= low_y and high_y <= band_top):
            problems.append(f"{name} at y {low_y:.2f} um, outside the band between the correlation rows")
        if found == ["south"] and low_x < rows_east:
            problems.append(f"{name} at x {low_x:.2f} um, west of the correlation rows' end")
        counts[found[0]] = counts.get(found[0], 0) + 1
    text = ", ".join(f"{count} {edge}" for edge, count in sorted(counts.items()))
    if problems:
        report(False, "pin edges", f"{len(problems)} pins misplaced, first: {'; '.join(problems[:4])}")
    else:
        report(True, "pin edges", f"{text}; west pins between the correlation rows ({band_bottom:.2f} to "
               f"{band_top:.2f} um), south pins east of {rows_east:.2f} um")


def check_order(lef_pins, size):
    """Each bus on the west and east edges lies in index order from the south, at one pitch, with its edge's
    other pins next to it."""
    edges = {}
    for name, pin in lef_pins.items():
        if pin["use"] in ("POWER", "GROUND") or not pin["shapes"]:
            continue
        low_x = min(shape[1] for shape in pin["shapes"])
        high_x = max(shape[3] for shape in pin["shapes"])
        centre = (min(shape[2] for shape in pin["shapes"]) + max(shape[4] for shape in pin["shapes"])) / 2
        edge = "west" if low_x <= 0 else "east" if high_x >= size[0] else None
        if edge:
            edges.setdefault(edge, []).append((name, centre))
    problems = []
    texts = []
    for edge in ("west", "east"):
        pins = edges.get(edge, [])
        buses = {}
        for name, centre in pins:
            match = re.fullmatch(r"(\w+)\[(\d+)\]", name)
            if match:
                buses.setdefault(match.group(1), []).append((int(match.group(2)), centre))
        if len(buses) != 1:
            problems.append(f"{edge} edge has {len(buses)} buses, wanted one")
            continue
        (bus, bits), = buses.items()
        bits.sort()
        steps = [round(high[1] - low[1], 3) for low, high in zip(bits, bits[1:])]
        if any(step <= 0 for step in steps):
            index = next(bits[number + 1][0] for number, step in enumerate(steps) if step <= 0)
            problems.append(f"{bus}[{index}] lies south of {bus}[{index - 1}]")
        elif len(set(steps)) > 1:
            problems.append(f"{bus} bits stand {min(steps):.3f} to {max(steps):.3f} um apart, not at one pitch")
        low, high = bits[0][1], bits[-1][1]
        others = [(name, centre) for name, centre in pins if not name.startswith(bus + "[")]
        pitch = steps[0] if steps else 0
        reach = pitch * (len(others) + 1) + 0.005
        for name, centre in others:
            if not (low - reach <= centre <= high + reach):
                problems.append(f"{name} at y {centre:.2f} um, not next to {bus} ({low:.2f} to {high:.2f} um)")
        texts.append(f"{bus}[{bits[-1][0]}:{bits[0][0]}] from the south at {pitch:.2f} um on the {edge} edge "
                     f"({low:.2f} to {high:.2f} um), {len(others)} more pins next to it")
    if problems:
        report(False, "pin order", f"{len(problems)} problems, first: {'; '.join(problems[:4])}")
    else:
        report(True, "pin order", "; ".join(texts))


def check_supplies(lef_pins):
    supplies = {name: pin for name, pin in lef_pins.items() if pin["use"] in ("POWER", "GROUND")}
    uses = {name: pin["use"] for name, pin in supplies.items()}
    layers = {name: sorted({shape[0] for shape in pin["shapes"]}) for name, pin in supplies.items()}
    straps = {name: len(pin["shapes"]) for name, pin in supplies.items()}
    passed = uses == {"VDD": "POWER", "VSS": "GROUND"} and all(found == ["TopMetal1"] for found in layers.values()) \
        and all(count > 0 for count in straps.values())
    report(passed, "supply pins", f"{uses or 'none'} on {layers}, shapes {straps}, wanted VDD (POWER) and VSS "
           "(GROUND) on TopMetal1 only")


def check_lef_layers(lef_pins, obstructions):
    drawn = [name for name, pin in lef_pins.items() for shape in pin["shapes"] if shape[0] == "TopMetal2"]
    blocked = [shape for shape in obstructions if shape[0] == "TopMetal2"]
    layers = sorted({shape[0] for shape in obstructions})
    report(not drawn and not blocked, "TopMetal2 in the LEF",
           f"{len(drawn)} pin shapes and {len(blocked)} obstructions on TopMetal2 (obstructions on {', '.join(layers)})")


def check_gds(size):
    import klayout.db as database
    with open(arguments.layer_properties) as text:
        properties = text.read()
    numbers = set()
    for name, source in re.findall(r"<name>(\w+)\.\w+</name>\s*<source>(\d+)/\d+</source>", properties):
        if name in ("TopMetal2", "TopVia2"):
            numbers.add(int(source))
    if not numbers:
        raise CheckError(f"no TopMetal2 layer in {arguments.layer_properties}")
    layout = database.Layout()
    layout.read(view(f"{TOP}.gds"))
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [TOP]:
        raise CheckError(f"the GDS top cells are {tops}, wanted {TOP}")
    top = layout.top_cell()
    shapes = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.layer in numbers:
            count = 0
            iterator = top.begin_shapes_rec(index)
            while not iterator.at_end():
                count += 1
                iterator.next()
            if count:
                shapes[f"{info.layer}/{info.datatype}"] = count
    box = top.dbbox()
    inside = box.left >= -0.0005 and box.bottom >= -0.0005 and box.right <= size[0] + 0.0005 \
        and box.top <= size[1] + 0.0005
    report(not shapes and inside, "TopMetal2 in the GDS",
           f"{sum(shapes.values())} shapes on layers {sorted(numbers)} (TopVia2 and TopMetal2 in the kit's layer "
           f"properties){' ' + str(shapes) if shapes else ''}; top cell {TOP} spans ({box.left:.3f} {box.bottom:.3f}) "
           f"to ({box.right:.3f} {box.top:.3f}) um within the outline")


def check_power_cells():
    """Every cell instance of the GDS whose kit subcircuit holds devices is an instance of the netlist with supply
    pins, cell for cell, so that LVS at the chip matches the block's GDS."""
    import klayout.db as database
    cdl = os.path.join(PDK, "ihp-sg13g2/libs.ref/sg13g2_stdcell/cdl/sg13g2_stdcell.cdl")
    if not os.path.isfile(cdl):
        raise CheckError(f"no file {cdl}")
    devices = {}
    subcircuit = None
    with open(cdl) as text:
        for line in text:
            match = re.match(r"\s*\.SUBCKT\s+(\S+)", line, re.I)
            if match:
                subcircuit = match.group(1)
                devices[subcircuit] = 0
            elif re.match(r"\s*\.ENDS", line, re.I):
                subcircuit = None
            elif subcircuit and re.match(r"\s*[MDCRQX]\S*\s", line, re.I):
                devices[subcircuit] += 1
    if len(devices) < 50:
        raise CheckError(f"only {len(devices)} subcircuits in {cdl}")
    layout = database.Layout()
    layout.read(view(f"{TOP}.gds"))
    # Via cells (VIA_*) hold wiring only; any other cell is a standard cell of the CDL or a macro.
    placed = {}
    for instance in layout.top_cell().each_inst():
        name = instance.cell.name
        if not name.startswith("VIA_"):
            placed[name] = placed.get(name, 0) + instance.size()
    listed = {}
    with open(view(f"{TOP}_pg.v")) as text:
        for match in re.finditer(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\(", text.read(), re.M):
            if match.group(1) not in ("module", "input", "output", "inout", "wire", "assign"):
                listed[match.group(1)] = listed.get(match.group(1), 0) + 1
    empty = sorted(name for name in placed if devices.get(name, 1) == 0)
    problems = [f"{name}: {placed.get(name, 0)} in the GDS, {listed.get(name, 0)} in {TOP}_pg.v"
                for name in sorted(set(placed) | set(listed))
                if name not in empty and placed.get(name, 0) != listed.get(name, 0)]
    problems += [f"{name} is listed but holds no device" for name in empty if listed.get(name)]
    counted = sum(count for name, count in placed.items() if name not in empty)
    report(not problems, "power netlist cells",
           f"{len(problems)} differences, first: {'; '.join(problems[:4])}" if problems else
           f"{counted} cell instances with devices in the GDS, each in {TOP}_pg.v; left out: "
           f"{sum(placed[name] for name in empty)} of {', '.join(empty) or 'no cell'}, which hold no device")


# LIBERTY AGAINST FLAT TIMING
def check_liberty(corner, model, flat, specification):
    _, checks, outputs, trees, errors, _ = model
    problems = []
    if errors:
        report(False, f"Liberty {corner} syntax", f"{len(errors)} errors, first: {'; '.join(errors[:3])}")
    else:
        report(True, f"Liberty {corner} syntax", "every attribute is terminated")
    deltas = []
    timed = {re.sub(r"\[\d+\]$", "", key[0]) for key in list(checks) + list(outputs)}
    flat_checks = {key: value for key, (value, _) in flat["checks"].items()}
    for key in sorted(set(checks) | set(flat_checks)):
        port, kind, transition, clock, edge = key
        if key not in flat_checks:
            problems.append(f"{kind} of {port} ({transition}) against {clock} has no flat path")
        elif key not in checks:
            problems.append(f"{kind} of {port} ({transition}) against {clock} is missing from the Liberty")
        else:
            deltas.append((abs(checks[key] - flat_checks[key]), checks[key], flat_checks[key], f"{kind} {port} {transition}"))
    for key in sorted(set(outputs) | set(flat["outputs"])):
        port, transition, clock = key
        if key not in flat["outputs"]:
            problems.append(f"clock-to-output {port} ({transition}) from {clock} has no flat path")
        elif key not in outputs:
            problems.append(f"clock-to-output {port} ({transition}) from {clock} is missing from the Liberty")
        else:
            value = interpolate(*outputs[key], flat["loads"][port])
            deltas.append((abs(value - flat["outputs"][key]), value, flat["outputs"][key],
                           f"clock-to-output {port} {transition}"))
    problems += [f"timed port {port} is not in the specification" for port in sorted(timed - set(specification))]
    for port, endpoint in flat["through"]:
        problems.append(f"combinational path from {port} to {endpoint}, not in the model")
    for key in list(checks) + list(outputs):
        port = re.sub(r"\[\d+\]$", "", key[0])
        clock = key[3] if len(key) == 5 else key[2]
        wanted = specification.get(port, {}).get("clock")
        if wanted and clock != wanted:
            problems.append(f"{key[0]} is related to {clock}, the specification gives {wanted}")
    over = [entry for entry in deltas if entry[0] > tolerance(entry[2]) + 1e-9]
    problems += [f"{label} Liberty {model_value:.4f} ns, flat {flat_value:.4f} ns" for _, model_value, flat_value, label in over]
    worst = max(deltas, default=(0.0, 0.0, 0.0, "none"))
    untimed = sorted(set(flat["loads"]) - {key[0] for key in outputs} - {key[0] for key in flat["outputs"]})
    text = (f"{len(flat_checks)} setup and hold and {len(flat['outputs'])} clock-to-output figures, worst delta "
            f"{worst[0] * 1000:.2f} ps ({worst[3]}: Liberty {worst[1]:.4f}, flat {worst[2]:.4f} ns), tolerance "
            f"{arguments.tolerance_percent:g}% or {arguments.tolerance_ps:g} ps; clock-to-output read at each output's "
            f"own net load ({min(flat['loads'].values()) * 1000:.1f} to {max(flat['loads'].values()) * 1000:.1f} fF)")
    if problems:
        report(False, f"Liberty {corner} against flat timing", f"{len(problems)} differences, first: "
               f"{'; '.join(problems[:4])}; {text}")
    else:
        report(True, f"Liberty {corner} against flat timing", text)
    if untimed:
        note(f"{corner}: {len(untimed)} outputs have no clocked path in the flat run nor an arc in the Liberty "
             f"({', '.join(untimed[:10])}{' ...' if len(untimed) > 10 else ''})")
    unchecked = sorted(set(flat["inputs"]) - {key[0] for key in flat_checks} - {key[0] for key in checks})
    if unchecked:
        note(f"{corner}: {len(unchecked)} inputs have no setup or hold in the flat run nor in the Liberty "
             f"({', '.join(unchecked)})")


def check_insertion(corner, model, flat):
    trees = model[3]
    figures = []
    problems = []
    for clock in sorted(flat["periods"]):
        for transition in ("rise", "fall"):
            sinks, flops, earliest, latest, mean = flat["insertion"][(clock, transition)]
            for side, value in (("min", earliest), ("max", latest)):
                model_value = trees.get((clock, side, transition))
                if model_value is None:
                    problems.append(f"no {side}_clock_tree_path {transition} on {clock}")
                elif abs(model_value - value) > tolerance(value) + 1e-9:
                    problems.append(f"{side}_clock_tree_path {transition} on {clock}: Liberty {model_value:.4f}, "
                                    f"flat {value:.4f} ns")
            if transition == "rise":
                figures.append(f"{clock} mean {mean:.3f} ns over {int(flops)} flops, {earliest:.3f} to {latest:.3f} ns "
                               f"over {int(sinks)} clock pins (Liberty {trees.get((clock, 'min', 'rise'), float('nan')):.3f}"
                               f" to {trees.get((clock, 'max', 'rise'), float('nan')):.3f})")
    extra = sorted({key[0] for key in trees} - set(flat["periods"]))
    problems += [f"clock tree path on {name}, which is no clock" for name in extra]
    text = "; ".join(figures)
    if problems:
        report(False, f"clock insertion {corner}", f"{'; '.join(problems[:4])}; {text}")
    else:
        report(True, f"clock insertion {corner}", text)


# HAND-OFF SDC AND SLACK
SDC_COMMANDS = {
    "create_clock", "create_generated_clock", "set_clock_uncertainty", "set_clock_latency", "set_clock_transition",
    "set_propagated_clock", "set_clock_groups", "set_clock_sense", "set_timing_derate", "set_case_analysis",
    "set_driving_cell", "set_input_transition", "set_load", "set_input_delay", "set_output_delay", "set_max_delay",
    "set_min_delay", "set_false_path", "set_multicycle_path", "set_max_transition", "set_max_capacitance",
    "set_max_fanout", "set_units", "current_design", "set_disable_timing", "group_path", "set_ideal_network",
    "set_operating_conditions", "set_clock_gating_check", "set_max_time_borrow", "set_logic_zero", "set_logic_one",
    "set_sense", "set_data_check", "set_min_pulse_width", "set_max_area"}
SDC_QUERIES = {"get_ports", "get_clocks", "get_pins", "get_cells", "get_nets", "get_lib_cells", "get_lib_pins",
               "all_inputs", "all_outputs", "all_clocks", "all_registers"}


def substitutions(line):
    """What Tcl would substitute in a line: each bracketed command and each variable outside braces."""
    found = []
    depth = 0
    index = 0
    while index < len(line):
        character = line[index]
        if character == "\\":
            index += 2
            continue
        if character == "{":
            depth += 1
        elif character == "}":
            depth -= 1
        elif depth == 0 and character == "[":
            found.append(re.match(r"\s*([^\s\]]*)", line[index + 1:]).group(1))
        elif depth == 0 and character in "$;":
            found.append(character)
        index += 1
    return found


def check_plain_sdc(name):
    path = view(name)
    with open(path) as text:
        content = text.read().replace("\\\n", " ")
    commands = 0
    problems = []
    for number, line in enumerate(content.splitlines(), 1):
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        command = line.split()[0]
        if command not in SDC_COMMANDS:
            problems.append(f"line {number}: {command}")
        for word in substitutions(line):
            if word not in SDC_QUERIES:
                problems.append(f"line {number}: {word if word in ('$', ';') else '[' + word}")
        commands += 1
    return path, commands, problems


def constraint_periods(mode):
    """The clock periods of the project's own SDC of a mode."""
    path = os.path.join(PROJECT, f"constraints/{TOP}_{mode}.sdc")
    with open(path) as text:
        periods = {name: float(period) for name, period in
                   re.findall(r"^\s*create_clock\s+-name\s+(\S+)\s+-period\s+([\d.]+)", text.read(), re.M)}
    if "clk_core" not in periods:
        raise CheckError(f"no clk_core period in {path}")
    return periods


def check_sdc_and_slack(signoff, netlist):
    for mode in MODES:
        periods = constraint_periods(mode)
        for corner in CORNERS:
            name = f"{TOP}_{mode}_{corner}.sdc"
            path, commands, problems = check_plain_sdc(name)
            report(not problems, f"SDC {mode} {corner}", f"{commands} SDC commands"
                   + (f", {len(problems)} not plain SDC: {'; '.join(problems[:3])}" if problems else ", plain SDC"))
            output = os.path.join(arguments.work, f"slack_{mode}_{corner}.tsv")
            log = os.path.join(arguments.work, f"slack_{mode}_{corner}.log")
            item = f"slack {mode} {corner}"
            try:
                text, rows = tool(["sta", "-no_splash", "-no_init", "-exit", "-threads", str(arguments.threads),
                                   os.path.join(PROJECT, "checks/views_slack.tcl")], log,
                                  {"CHECK_CORNER": corner, "CHECK_NETLIST": netlist, "CHECK_SDC": path,
                                   "CHECK_SPEF": view(f"{TOP}_{corner}.spef"), "CHECK_OUT": output}, output)
            except CheckError as error:
                report(False, item, f"cannot run: {error}")
                continue
            clocks = {row[1]: (float(row[2]), row[3] == "1") for row in rows if row[0] == "clock"}
            slack = {row[1]: (float(row[2]), row[3]) for row in rows if row[0] == "slack"}
            annotation = [row for row in rows if row[0] == "annotation"][0]
            missing = sorted(set(re.findall(r"Warning 16(?:48|50): \S+ line \d+, (?:instance|net) (\S+?)(?::\S+)? not found",
                                            text)))
            if missing:
                note(f"{mode} {corner}: {len(missing)} instances and nets of the SPEF are not in the netlist "
                     f"({', '.join(missing[:4])}{' ...' if len(missing) > 4 else ''})")
            problems = []
            for clock, period in periods.items():
                if clock not in clocks or abs(clocks[clock][0] - period) > 1e-6:
                    problems.append(f"{clock} period {clocks.get(clock, ('none',))[0]} ns, the {mode} constraints "
                                    f"give {period:g} ns")
            period = periods["clk_core"]
            ideal = sorted(clock for clock, (_, propagated) in clocks.items() if not propagated)
            if ideal:
                problems.append(f"clocks {', '.join(ideal)} are not propagated")
            if int(annotation[1]) > 0.02 * int(annotation[2]):
                problems.append(f"{annotation[1]} of {annotation[2]} nets have no parasitics")
            limit = arguments.slack_percent / 100 * period
            figures = []
            for side in ("setup", "hold"):
                keys = [key for key in signoff if re.fullmatch(rf"{side}_slack_{mode}_{corner}_\w+_ns", key)]
                if len(keys) != 1:
                    raise CheckError(f"no single {side} slack for {mode} at {corner} in {arguments.signoff_report}")
                reference = float(signoff[keys[0]])
                value, endpoint = slack[side]
                if abs(value - reference) > limit:
                    problems.append(f"{side} {value:+.4f} ns against sign-off {reference:+.4f} ns")
                figures.append(f"{side} {value:+.4f} ns (sign-off {reference:+.4f}, delta {(value - reference) * 1000:+.1f} "
                               f"ps) at {endpoint}")
            text = (f"{'; '.join(figures)}; limit {arguments.slack_percent:g}% of {period:g} ns = {limit * 1000:.0f} ps, "
                    f"{annotation[1]} of {annotation[2]} nets without parasitics")
            report(not problems, item, f"{'; '.join(problems)}; {text}" if problems else text)


# RUN
specification = check("specification", specification_ports)
netlist = check("netlist", lambda: verilog_ports(view(f"{TOP}.v")))
lef = check("LEF", lambda: lef_macro(view(f"{TOP}.lef")))
models = {}
for corner in CORNERS:
    models[corner] = check(f"Liberty {corner}", lambda corner=corner: liberty_view(view(f"{TOP}_{corner}.lib")))
signoff = check("sign-off report", lambda: json.load(open(arguments.signoff_report))["figures"])

flat = {}
sdc = check("model constraints", model_constraints)
for corner in CORNERS:
    if sdc is not None:
        flat[corner] = check(f"flat timing {corner}", flat_timing, corner, sdc)
geometry = next((flat[corner] for corner in CORNERS if flat.get(corner)), None)

if specification and netlist and lef and all(models.values()):
    check("ports", check_ports, specification, netlist, {corner: model[0] for corner, model in models.items()}, lef[1])
else:
    report(False, "ports", "cannot run without the specification, netlist, LEF and every Liberty corner")
if netlist:
    check("power netlist", check_power_netlist, netlist)
check("power netlist cells", check_power_cells)
if lef and geometry:
    check("outline", check_outline, lef[0], geometry["die"])
    if specification:
        check("pin edges", check_edges, specification, lef[1], lef[0], geometry["macros"])
    check("pin order", check_order, lef[1], lef[0])
else:
    report(False, "outline", "cannot run without the LEF and the database")
if lef:
    check("supply pins", check_supplies, lef[1])
    check("TopMetal2 in the LEF", check_lef_layers, lef[1], lef[2])
    check("TopMetal2 in the GDS", check_gds, lef[0])
for corner in CORNERS:
    if models[corner] and flat.get(corner) and specification:
        check(f"Liberty {corner} against flat timing", check_liberty, corner, models[corner], flat[corner],
              specification)
        check(f"clock insertion {corner}", check_insertion, corner, models[corner], flat[corner])
    else:
        report(False, f"Liberty {corner} against flat timing", "cannot run without the Liberty and the flat timing")
        report(False, f"clock insertion {corner}", "cannot run without the Liberty and the flat timing")
if signoff and netlist:
    check("slack", lambda: check_sdc_and_slack(signoff, view(f"{TOP}.v")))
else:
    report(False, "slack", "cannot run without the netlist and the sign-off report")

elapsed = time.time() - started
if failures:
    print(f"FAIL views: {len(failures)} of {len(failures) + len(passes)} checks failed on {package} ({elapsed:.0f} s)")
    sys.exit(1)
print(f"PASS views: all {len(passes)} checks on {package} ({elapsed:.0f} s)")
