import argparse
import re
import sys

DIE_WIDTH = 318.384
DIE_HEIGHT = 191.43
TOLERANCE = 0.0005

EDGE_LAYERS = {"west": {"M4", "M6"}, "east": {"M4", "M6"}, "south": {"M5", "M7"}}
SUPPLY_LAYERS = {"M9"}
ROUTED_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
SOUTH_PINS = {"core_clk", "core_rst_n", "scan_clk", "scan_mode", "scan_enable"}
SUPPLIES = {"VDD": "POWER", "VSS": "GROUND"}

# Macros that the kit ships without a layout, which stand in the GDS as
# empty cells
EMPTY_MACROS = {"fakeram_256x128", "fakeregfile_32x46", "fakeram7_256x32", "fakeregfile_64x64"}


def planned_edge(pin):
    base = pin.split("[")[0]
    if base.startswith("rx_"):
        return "west"
    if base.startswith("tx_"):
        return "east"
    if base in SOUTH_PINS or base in ("scan_in", "scan_out"):
        return "south"
    return None


# LEF
def read_lef(path):
    with open(path) as handle:
        lines = [line.split("#")[0].strip() for line in handle]
    macro = {"size": None, "pins": {}, "obstructions": {}}
    pin = None
    section = None
    layer = None
    for number, line in enumerate(lines, 1):
        words = line.rstrip(";").split()
        if not words:
            continue
        keyword = words[0]
        if keyword == "SIZE":
            macro["size"] = (float(words[1]), float(words[3]))
        elif keyword == "PIN":
            pin = {"use": "SIGNAL", "direction": None, "shapes": []}
            macro["pins"][words[1]] = pin
            section = "pin"
        elif keyword == "OBS":
            section = "obs"
        elif keyword == "END" and len(words) > 1 and pin is not None and section == "pin":
            pin = None
            section = None
        elif keyword == "END" and len(words) == 1 and section == "obs":
            section = None
        elif keyword == "USE" and pin is not None:
            pin["use"] = words[1]
        elif keyword == "DIRECTION" and pin is not None:
            pin["direction"] = words[1]
        elif keyword == "LAYER":
            layer = words[1]
        elif keyword == "RECT":
            try:
                box = tuple(float(value) for value in words[-4:])
            except ValueError:
                raise SystemExit(f"FAIL views: line {number} of {path} not understood: {line}")
            if section == "pin":
                pin["shapes"].append((layer, box))
            elif section == "obs":
                macro["obstructions"].setdefault(layer, []).append(box)
        elif keyword in ("POLYGON", "VIA") and section in ("pin", "obs"):
            raise SystemExit(f"FAIL views: line {number} of {path} has a {keyword}, which this check does not read")
    return macro


def edges_touched(box):
    x1, y1, x2, y2 = box
    touched = set()
    if abs(x1) < TOLERANCE:
        touched.add("west")
    if abs(x2 - DIE_WIDTH) < TOLERANCE:
        touched.add("east")
    if abs(y1) < TOLERANCE:
        touched.add("south")
    if abs(y2 - DIE_HEIGHT) < TOLERANCE:
        touched.add("north")
    return touched


def covers(boxes, x, y):
    return any(x1 <= x <= x2 and y1 <= y <= y2 for x1, y1, x2, y2 in boxes)


def check_lef(macro, problems):
    size = macro["size"]
    if size is None:
        problems.append("the LEF has no SIZE")
    elif abs(size[0] - DIE_WIDTH) > TOLERANCE or abs(size[1] - DIE_HEIGHT) > TOLERANCE:
        problems.append(f"size {size[0]} x {size[1]} um, not the frozen die {DIE_WIDTH} x {DIE_HEIGHT} um")

    for name, pin in sorted(macro["pins"].items()):
        if not pin["shapes"]:
            problems.append(f"pin {name} has no shape")
            continue
        if name in SUPPLIES:
            if pin["use"] != SUPPLIES[name]:
                problems.append(f"pin {name} has USE {pin['use']}, not {SUPPLIES[name]}")
            for layer, box in pin["shapes"]:
                if layer not in SUPPLY_LAYERS:
                    problems.append(f"pin {name} has a shape on {layer}, not on M9")
            continue
        edge = planned_edge(name)
        if edge is None:
            problems.append(f"pin {name} has no planned edge")
            continue
        for layer, box in pin["shapes"]:
            if layer not in EDGE_LAYERS[edge]:
                problems.append(f"pin {name} is on {layer}, not on {' or '.join(sorted(EDGE_LAYERS[edge]))} of the {edge} edge")
            touched = edges_touched(box)
            if edge not in touched:
                where = " and ".join(sorted(touched)) or "no"
                problems.append(f"pin {name} is on the {where} edge, not the {edge} edge (at {box[0]:.3f} {box[1]:.3f})")
    for supply in SUPPLIES:
        if supply not in macro["pins"]:
            problems.append(f"supply pin {supply} is missing")

    # Every routed layer must be blocked over the whole die, which a grid
    # of points every 2 um stands for, with the die's edges and corners.
    xs = sorted({min(2.0 * i, DIE_WIDTH) for i in range(int(DIE_WIDTH / 2.0) + 2)})
    ys = sorted({min(2.0 * j, DIE_HEIGHT) for j in range(int(DIE_HEIGHT / 2.0) + 2)})
    points = [(x, y) for x in xs for y in ys]
    for layer in ROUTED_LAYERS:
        boxes = macro["obstructions"].get(layer, [])
        if not boxes:
            problems.append(f"routed layer {layer} has no obstruction")
            continue
        open_points = [point for point in points if not covers(boxes, *point)]
        if open_points:
            x, y = open_points[0]
            problems.append(f"obstruction on {layer} leaves {len(open_points)} points of the die open, the first at {x:.2f} {y:.2f}")


# NETLIST
def netlist_ports(path):
    with open(path) as handle:
        text = handle.read()
    module = re.search(r"\bmodule\s+osu_xc\b(.*?)\bendmodule\b", text, re.S)
    if not module:
        raise SystemExit(f"FAIL views: no module osu_xc in {path}")
    ports = set()
    for direction, width, names in re.findall(r"^\s*(input|output|inout)\s*(\[\d+:\d+\])?\s*([^;]+);", module.group(1), re.M):
        for name in names.split(","):
            name = name.strip()
            if width:
                high, low = (int(value) for value in width[1:-1].split(":"))
                for bit in range(min(high, low), max(high, low) + 1):
                    ports.add(f"{name}[{bit}]")
            else:
                ports.add(name)
    return ports


def check_pins_against_netlist(macro, ports, problems):
    pins = set(macro["pins"]) - set(SUPPLIES)
    for name in sorted(ports - pins):
        problems.append(f"port {name} of the netlist has no pin in the LEF")
    for name in sorted(pins - ports):
        problems.append(f"pin {name} of the LEF is no port of the netlist")


# GDS
def check_gds(path, problems):
    try:
        import klayout.db as db
    except ImportError:
        raise SystemExit("FAIL views: the klayout module is missing (run with $PYTHON_EXE)")
    layout = db.Layout()
    layout.read(path)
    tops = [cell.name for cell in layout.top_cells()]
    if tops != ["osu_xc"]:
        problems.append(f"GDS top cells are {tops}, not osu_xc alone")
        return
    top = layout.top_cell()
    box = top.dbbox()
    if abs(box.left) > TOLERANCE or abs(box.bottom) > TOLERANCE or \
       abs(box.right - DIE_WIDTH) > TOLERANCE or abs(box.top - DIE_HEIGHT) > TOLERANCE:
        problems.append(f"GDS top cell spans {box}, not the die")
    placed = {}
    for instance in top.each_inst():
        name = instance.cell.name
        placed[name] = placed.get(name, 0) + instance.size()
    empty = sorted(cell.name for cell in layout.each_cell() if cell.is_empty())
    for name in empty:
        if name not in EMPTY_MACROS:
            problems.append(f"GDS cell {name} is empty")
    print(f"gds: {len(placed)} cells under osu_xc, {sum(placed.values())} instances")
    for name in sorted(EMPTY_MACROS):
        if not placed.get(name):
            problems.append(f"GDS has no instance of {name}")
            continue
        state = "empty" if name in empty else "with layout"
        print(f"gds: {name} {state}, {placed[name]} placed")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("lef")
    parser.add_argument("--netlist")
    parser.add_argument("--gds")
    arguments = parser.parse_args()

    problems = []
    try:
        macro = read_lef(arguments.lef)
        check_lef(macro, problems)
        if arguments.netlist:
            check_pins_against_netlist(macro, netlist_ports(arguments.netlist), problems)
        if arguments.gds:
            check_gds(arguments.gds, problems)
    except OSError as error:
        print(f"FAIL views: {error}")
        return 1

    pins = len(macro["pins"])
    layers = " ".join(sorted(macro["obstructions"]))
    print(f"lef: {pins} pins, obstructions on {layers}")
    for problem in problems:
        print(f"FAIL views: {problem}")
    if problems:
        print(f"FAIL views: {len(problems)} problem{'' if len(problems) == 1 else 's'} in {arguments.lef}")
        return 1
    print(f"PASS views: {arguments.lef}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
