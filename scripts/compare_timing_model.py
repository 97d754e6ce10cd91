import argparse
import bisect
import csv
import math
import re
import sys

# Residual between the model and the block's nominal timing that still
# counts as the same figure
TOLERANCE_PS = 3.0

# The setup model has one arc for each edge of an output, made from the late
# arrival, so its earliest figure is no early arrival. That gap is listed,
# not judged. The hold model is judged on the hold of the inputs and the
# earliest output.
JUDGED = {"setup", "hold", "late"}
HOLD_JUDGED = {"hold", "early"}

GROUPS = [f"{kind}{number}" for kind in ("rx", "tx", "tx_credit") for number in range(4)]
GROUP_FIGURES = {"rx": ("setup", "hold"), "tx_credit": ("setup", "hold"), "tx": ("late", "early")}
GROUP_SIZES = {"rx": 74, "tx": 74, "tx_credit": 1}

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
    library, end = parse_groups(items, start + 1)
    if end != len(items) - 1:
        raise ValueError(f"{path} does not end where its library group ends")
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
        if len(values) != 1:
            raise ValueError(f"scalar table with {len(values)} values")
        return values[0]
    index = table["index_1"]
    if len(values) != len(index) or len(index) < 2:
        raise ValueError(f"table of {len(values)} values on {len(index)} load indexes")
    place = min(max(bisect.bisect_left(index, load), 1), len(index) - 1)
    low, high = index[place - 1], index[place]
    return values[place - 1] + (values[place] - values[place - 1]) * (load - low) / (high - low)


# Every pin of the group must have exactly one arc of the figure, with its
# rise and fall tables.
def model_figure(pins, group, clock, figure, load):
    kind, number = re.fullmatch(r"(rx|tx_credit|tx)(\d)", group).groups()
    pattern = re.compile(GROUP_PINS[kind].format(n=number))
    values = []
    names = [name for name in pins if pattern.fullmatch(name)]
    if len(names) != GROUP_SIZES[kind]:
        raise ValueError(f"the model has {len(names)} pins of {group}, not {GROUP_SIZES[kind]}")
    keys = ("rise_constraint", "fall_constraint") if figure in ("setup", "hold") else ("cell_rise", "cell_fall")
    for name in names:
        pin = pins[name]
        arcs = [arc for arc in pin["arcs"]
                if arc.get("related_pin") == clock and arc.get("timing_type") == FIGURES[figure]]
        if len(arcs) != 1:
            raise ValueError(f"the model has {len(arcs)} {figure} arcs of {name} against {clock}, not one")
        for key in keys:
            if key not in arcs[0]["tables"]:
                raise ValueError(f"the {figure} arc of {name} against {clock} has no {key} table")
            value = lookup(arcs[0]["tables"][key], load + pin["capacitance"])
            if not math.isfinite(value):
                raise ValueError(f"the {figure} arc of {name} against {clock} gives {value}")
            values.append(value)
    return (min if figure == "early" else max)(values), len(names)


def read_models(items):
    models = {}
    for item in items:
        corner, separator, path = item.partition("=")
        if not separator or corner in models:
            raise ValueError(f"model '{item}' is not CORNER=LIBERTY for a new corner")
        models[corner] = read_model(path)
    return models


# COMPARISON
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--model", action="append", required=True, help="CORNER=LIBERTY")
    parser.add_argument("--hold-model", action="append", required=True, help="CORNER=LIBERTY")
    parser.add_argument("--block", action="append", required=True, help="table of compare_timing_model.tcl")
    parser.add_argument("--csv", required=True)
    parser.add_argument("--rst", required=True)
    arguments = parser.parse_args()

    models = read_models(arguments.model)
    hold_models = read_models(arguments.hold_model)
    if set(hold_models) != set(models):
        raise ValueError(f"setup models for {sorted(models)}, hold models for {sorted(hold_models)}")

    rows = []
    for path in arguments.block:
        with open(path) as handle:
            rows.extend(csv.DictReader(handle))
    if not rows:
        raise ValueError("no block timing to compare")

    # Every group needs both of its figures at every corner, once.
    found = {}
    for row in rows:
        key = (row["group"], row["corner"], row["figure"])
        found[key] = found.get(key, 0) + 1
        for column in ("block_ps", "nominal_ps", "load_ff"):
            if not math.isfinite(float(row[column])):
                raise ValueError(f"{row['group']} {row['figure']} at {row['corner']}: {column} is {row[column]}")
    for corner in models:
        for group in GROUPS:
            for figure in GROUP_FIGURES[re.sub(r"\d", "", group)]:
                if found.get((group, corner, figure)) != 1:
                    raise ValueError(f"the block timing has {found.get((group, corner, figure), 0)} rows of "
                                     f"{group} {figure} at {corner}, not one")
    if len(found) != len(rows) or len(rows) != 2 * len(GROUPS) * len(models):
        raise ValueError(f"the block timing has {len(rows)} rows, not {2 * len(GROUPS) * len(models)}")

    misses = []
    for row in rows:
        if row["corner"] not in models:
            raise ValueError(f"no model for corner {row['corner']}")
        load = float(row["load_ff"])
        nominal = float(row["nominal_ps"])
        model, count = model_figure(models[row["corner"]], row["group"], row["clock"], row["figure"], load)
        row["model_ps"] = model
        row["difference_ps"] = float(row["block_ps"]) - model
        row["residual_ps"] = nominal - model
        if row["figure"] in JUDGED and abs(row["residual_ps"]) > TOLERANCE_PS:
            misses.append(f"{row['group']} {row['figure']} at {row['corner']}: model {model:.1f} ps, "
                          f"block without derates and uncertainty {nominal:.1f} ps")
        if row["figure"] in HOLD_JUDGED:
            hold_model, _ = model_figure(hold_models[row["corner"]], row["group"], row["clock"], row["figure"], load)
            row["hold_model_ps"] = hold_model
            row["hold_residual_ps"] = nominal - hold_model
            if abs(row["hold_residual_ps"]) > TOLERANCE_PS:
                misses.append(f"{row['group']} {row['figure']} at {row['corner']}: hold model {hold_model:.1f} ps, "
                              f"block without derates and uncertainty {nominal:.1f} ps")

    order = {"setup": 0, "hold": 1, "late": 2, "early": 3}
    rows.sort(key=lambda row: (re.sub(r"\d", "", row["group"]), row["group"], order[row["figure"]], row["corner"] != "ss"))
    with open(arguments.csv, "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["group", "corner", "clock", "figure", "model_ps", "block_ps", "difference_ps",
                         "nominal_ps", "residual_ps", "hold_model_ps", "hold_residual_ps", "block_pin"])
        for row in rows:
            hold = [f"{row[key]:.1f}" if key in row else "" for key in ("hold_model_ps", "hold_residual_ps")]
            writer.writerow([row["group"], row["corner"], row["clock"], row["figure"], f"{row['model_ps']:.1f}",
                             f"{float(row['block_ps']):.1f}", f"{row['difference_ps']:.1f}",
                             f"{float(row['nominal_ps']):.1f}", f"{row['residual_ps']:.1f}", *hold,
                             row["block_pin"]])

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

    # The hold models against the block without derates and uncertainty
    corners = sorted(models, key=lambda corner: (corner != "ss", corner))
    lines += [".. list-table:: Hold models, model / block without derates and uncertainty (ps)",
              "   :header-rows: 1", "", "   * - port group", "     - figure"]
    lines.extend(f"     - {corner.upper()}" for corner in corners)
    for kinds, figure in ((("rx", "tx_credit"), "hold"), (("tx",), "early")):
        for group, cells in table.items():
            if re.sub(r"\d", "", group) not in kinds:
                continue
            lines.append(f"   * - ``{group}``")
            lines.append("     - " + ("hold" if figure == "hold" else "earliest output"))
            for corner in corners:
                row = cells[(corner, figure)]
                lines.append(f"     - {row['hold_model_ps']:.1f} / {float(row['nominal_ps']):.1f}")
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
            print(f"earliest output arrival at {corner}: the setup model is {-max(gaps):.1f} to {-min(gaps):.1f} ps "
                  f"later than the block without derates")
    worst = max((row for row in rows if "hold_residual_ps" in row), key=lambda row: abs(row["hold_residual_ps"]))
    print(f"hold models: largest residual {worst['hold_residual_ps']:.1f} ps ({worst['group']} {worst['figure']} "
          f"at {worst['corner']}), limit {TOLERANCE_PS} ps")
    for miss in misses:
        print(f"FAIL compare: {miss}")
    if misses:
        return 1
    print(f"PASS compare: {len(rows)} figures, tables in {arguments.csv} and {arguments.rst}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except KeyError as error:
        print(f"FAIL compare: {error} missing")
        sys.exit(1)
    except (OSError, ValueError, IndexError, TypeError) as error:
        print(f"FAIL compare: {error}")
        sys.exit(1)
