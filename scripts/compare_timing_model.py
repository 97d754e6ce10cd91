import argparse
import bisect
import csv
import re
import sys

# Residual between the model and the block's nominal timing that still
# counts as the same figure
TOLERANCE_PS = 3.0

# The model has one arc for each edge of an output, made from the late
# arrival, so its earliest figure is no early arrival. That gap is listed,
# not judged.
JUDGED = {"setup", "hold", "late"}

GROUP_PINS = {
    "rx": r"rx_(data|parity){n}\[\d+\]|rx_(sof|valid){n}",
    "tx": r"tx_(data|parity){n}\[\d+\]|tx_(sof|valid){n}",
    "tx_credit": r"tx_credit{n}",
}
FIGURES = {"setup": "setup_rising", "hold": "hold_rising", "late": "rising_edge", "early": "rising_edge"}


# LIBERTY
def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S).replace("\\\n", " ")
    return re.findall(r'"[^"]*"|[{}();:,]|[^\s{}();:,"]+', text)


# A group's body, from after its '{' to its '}': (name, arguments, body) for
# a group and (name, value) for an attribute
def parse_groups(items, position):
    entries = []
    while position < len(items) and items[position] != "}":
        name = items[position]
        if items[position + 1] == ":":
            entries.append((name, items[position + 2].strip('"')))
            position += 3
            if position < len(items) and items[position] == ";":
                position += 1
            continue
        if items[position + 1] != "(":
            raise ValueError(f"Liberty not understood at '{name} {items[position + 1]}'")
        end = items.index(")", position)
        arguments = [word.strip('"') for word in items[position + 2:end] if word != ","]
        position = end + 1
        if position < len(items) and items[position] == "{":
            body, position = parse_groups(items, position + 1)
            entries.append((name, arguments, body))
            position += 1
        else:
            entries.append((name, arguments, None))
            if position < len(items) and items[position] == ";":
                position += 1
    return entries, position


def numbers(arguments):
    return [float(value) for argument in arguments for value in argument.split(",") if value.strip()]


def read_model(path):
    with open(path) as handle:
        items = tokens(handle.read())
    if items[:2] != ["library", "("]:
        raise ValueError(f"{path} is no Liberty library")
    start = items.index("{")
    library, _ = parse_groups(items, start + 1)
    cells = [entry for entry in library if len(entry) == 3 and entry[0] == "cell"]
    if len(cells) != 1:
        raise ValueError(f"{path} has {len(cells)} cells, not one")
    pins = {}
    members = [entry for entry in cells[0][2] if len(entry) == 3 and entry[0] == "pin"]
    for bus in cells[0][2]:
        if len(bus) == 3 and bus[0] == "bus":
            members += [entry for entry in bus[2] if len(entry) == 3 and entry[0] == "pin"]
    for entry in members:
        pin = {"capacitance": 0.0, "arcs": []}
        for item in entry[2]:
            if len(item) == 2 and item[0] == "capacitance":
                pin["capacitance"] = float(item[1])
            elif len(item) == 3 and item[0] == "timing":
                arc = {"tables": {}}
                for part in item[2]:
                    if len(part) == 2:
                        arc[part[0]] = part[1]
                    elif part[2] is not None:
                        table = {key[0]: numbers(key[1]) for key in part[2] if len(key) == 3}
                        arc["tables"][part[0]] = table
                pin["arcs"].append(arc)
        pins[entry[1][0]] = pin
    return pins


def lookup(table, load):
    values = table["values"]
    if "index_1" not in table:
        return values[0]
    index = table["index_1"]
    place = min(max(bisect.bisect_left(index, load), 1), len(index) - 1)
    low, high = index[place - 1], index[place]
    return values[place - 1] + (values[place] - values[place - 1]) * (load - low) / (high - low)


def model_figure(pins, group, clock, figure, load):
    kind, number = re.fullmatch(r"(rx|tx_credit|tx)(\d)", group).groups()
    pattern = re.compile(GROUP_PINS[kind].format(n=number))
    values = []
    names = [name for name in pins if pattern.fullmatch(name)]
    for name in names:
        pin = pins[name]
        for arc in pin["arcs"]:
            if arc.get("related_pin") != clock or arc.get("timing_type") != FIGURES[figure]:
                continue
            for key in ("rise_constraint", "fall_constraint", "cell_rise", "cell_fall"):
                if key in arc["tables"]:
                    values.append(lookup(arc["tables"][key], load + pin["capacitance"]))
    if not values:
        raise ValueError(f"the model has no {figure} arc of {group} against {clock}")
    return (min if figure == "early" else max)(values), len(names)


# COMPARISON
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--model", action="append", required=True, help="CORNER=LIBERTY")
    parser.add_argument("--block", action="append", required=True, help="table of compare_timing_model.tcl")
    parser.add_argument("--csv", required=True)
    parser.add_argument("--rst", required=True)
    arguments = parser.parse_args()

    models = {}
    for item in arguments.model:
        corner, path = item.split("=", 1)
        models[corner] = read_model(path)

    rows = []
    for path in arguments.block:
        with open(path) as handle:
            rows.extend(csv.DictReader(handle))
    if not rows:
        raise ValueError("no block timing to compare")

    misses = []
    for row in rows:
        pins = models[row["corner"]]
        model, count = model_figure(pins, row["group"], row["clock"], row["figure"], float(row["load_ff"]))
        row["model_ps"] = model
        row["difference_ps"] = float(row["block_ps"]) - model
        row["residual_ps"] = float(row["nominal_ps"]) - model
        if row["figure"] in JUDGED and abs(row["residual_ps"]) > TOLERANCE_PS:
            misses.append(f"{row['group']} {row['figure']} at {row['corner']}: model {model:.1f} ps, "
                          f"block without derates and uncertainty {float(row['nominal_ps']):.1f} ps")

    order = {"setup": 0, "hold": 1, "late": 2, "early": 3}
    rows.sort(key=lambda row: (re.sub(r"\d", "", row["group"]), row["group"], order[row["figure"]], row["corner"] != "ss"))
    with open(arguments.csv, "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["group", "corner", "clock", "figure", "model_ps", "block_ps", "difference_ps",
                         "nominal_ps", "residual_ps", "block_pin"])
        for row in rows:
            writer.writerow([row["group"], row["corner"], row["clock"], row["figure"], f"{row['model_ps']:.1f}",
                             f"{float(row['block_ps']):.1f}", f"{row['difference_ps']:.1f}",
                             f"{float(row['nominal_ps']):.1f}", f"{row['residual_ps']:.1f}", row["block_pin"]])

    # One line for each group, inputs and outputs apart, each cell the model
    # against the block
    table = {}
    for row in rows:
        table.setdefault(row["group"], {})[(row["corner"], row["figure"])] = row
    lines = []
    captions = {"setup": "Setup and hold at the pins, model / block (ps)", "late": "Clock to output, model / block (ps)"}
    for kinds, figures in ((("rx", "tx_credit"), ("setup", "hold")), (("tx",), ("late", "early"))):
        names = {"setup": "setup", "hold": "hold", "late": "latest", "early": "earliest"}
        headings = ["port group"] + [f"{corner.upper()} {names[figure]}" for corner in ("ss", "ff") for figure in figures]
        lines += [f".. list-table:: {captions[figures[0]]}", "   :header-rows: 1", ""]
        lines.append("   * - " + headings[0])
        lines.extend("     - " + heading for heading in headings[1:])
        for group, cells in table.items():
            if re.sub(r"\d", "", group) not in kinds:
                continue
            values = []
            for corner in ("ss", "ff"):
                for figure in figures:
                    row = cells.get((corner, figure))
                    values.append(f"{row['model_ps']:.1f} / {float(row['block_ps']):.1f}" if row else "")
            lines.append(f"   * - ``{group}``")
            lines.extend("     - " + value for value in values)
        lines.append("")
    with open(arguments.rst, "w") as handle:
        handle.write("\n".join(lines))

    judged = [row for row in rows if row["figure"] in JUDGED]
    worst = max(judged, key=lambda row: abs(row["residual_ps"]))
    print(f"largest residual {worst['residual_ps']:.1f} ps ({worst['group']} {worst['figure']} at {worst['corner']}), "
          f"limit {TOLERANCE_PS} ps")
    for corner in ("ss", "ff"):
        gaps = [row["residual_ps"] for row in rows if row["figure"] == "early" and row["corner"] == corner]
        if gaps:
            print(f"earliest output arrival at {corner}: the model is {-max(gaps):.1f} to {-min(gaps):.1f} ps later "
                  f"than the block without derates")
    for miss in misses:
        print(f"FAIL compare: {miss}")
    if misses:
        return 1
    print(f"PASS compare: {len(rows)} figures, tables in {arguments.csv} and {arguments.rst}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError, KeyError) as error:
        print(f"FAIL compare: {error}")
        sys.exit(1)
