#!/usr/bin/env python3
# Functional ECO patch from two synthesized netlists of the same design.
#
# Both netlists are simulated on the same random values of every register
# output, macro output, clock-gate output and input port, 4,096 patterns at
# once. An endpoint (a register or macro input, a clock-gate input or an
# output port) whose value differs between them, or that only the new
# netlist has, is changed, and the fan-in cone of each changed endpoint in
# the new netlist, up to registers, macros and ports, is written as a patch.
# Equal values on every pattern are no proof of equal functions: sign-off's
# equiv check proves the patched layout against the new netlist.
import argparse
import gzip
import hashlib
import os
import re
import subprocess
import sys

PATTERNS = 4096
INVERTER = "INVx1_ASAP7_75t_R"
BUFFER = "BUFx2_ASAP7_75t_R"
BUFFER_LOADS = 4
MASK = (1 << PATTERNS) - 1

# CELL LIBRARY

def read_liberty(paths, wanted):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        cell = None
        pin = None
        with opener(path, "rt") as handle:
            for line in handle:
                match = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if match:
                    cell = match.group(1) if match.group(1) in wanted else None
                    if cell:
                        cells[cell] = {"inputs": [], "outputs": {}}
                    pin = None
                    continue
                if cell is None:
                    continue
                match = re.match(r"\s*(pin|bus)\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if match:
                    pin = match.group(2)
                    continue
                match = re.match(r"\s*direction\s*:\s*(\w+)", line)
                if match and pin:
                    if match.group(1) == "input":
                        cells[cell]["inputs"].append(pin)
                    else:
                        cells[cell]["outputs"].setdefault(pin, None)
                    continue
                match = re.match(r"\s*function\s*:\s*\"([^\"]*)\"", line)
                if match and pin and pin in cells[cell]["outputs"]:
                    cells[cell]["outputs"][pin] = match.group(1)
    missing = sorted(set(wanted) - set(cells))
    if missing:
        sys.exit(f"eco_cones: no Liberty cell for {', '.join(missing)}")
    return cells


def compile_function(text, inputs):
    expression = text.replace("!", " ~").replace("*", "&").replace("+", "|")
    for name in re.findall(r"[A-Za-z_]\w*", expression):
        if name not in inputs:
            raise ValueError(f"function {text} reads {name}")
    expression = re.sub(r"([A-Za-z_]\w*)", r"v['\1']", expression)
    return compile(f"({expression}) & MASK", text, "eval")


# Registers, clock gates and macros hold state: their outputs are the cuts.
def cell_kind(master):
    if master.startswith(("DFF", "SDF")):
        return "register"
    if master.startswith("ICG"):
        return "gate"
    if master.startswith("fake"):
        return "macro"
    if master.startswith("TIEHI"):
        return "high"
    if master.startswith("TIELO"):
        return "low"
    return "logic"


# NETLIST

TOKEN = re.compile(r"\\(\S+)\s|([A-Za-z_][\w$]*)|(\d+)'b([01xz]+)|(\d+)|([\[\]{}(),.:;=])")


def tokens(text):
    position = 0
    result = []
    while position < len(text):
        if text[position].isspace():
            position += 1
            continue
        match = TOKEN.match(text, position)
        if not match:
            raise ValueError(f"unparsed netlist text: {text[position:position + 60]}")
        position = match.end()
        if match.group(1) is not None:
            result.append(("name", match.group(1)))
        elif match.group(2) is not None:
            result.append(("name", match.group(2)))
        elif match.group(3) is not None:
            result.append(("const", match.group(4)))
        elif match.group(5) is not None:
            result.append(("number", int(match.group(5))))
        else:
            result.append(("mark", match.group(6)))
    return result


class Netlist:
    def __init__(self, path):
        self.ranges = {}
        self.inputs = []
        self.outputs = []
        self.cells = {}
        self.aliases = []
        with open(path) as handle:
            text = handle.read()
        body = text[text.index(");", text.index("module ")) + 2:text.rindex("endmodule")]
        for statement in self.statements(body):
            self.parse(statement)

    @staticmethod
    def statements(body):
        start = 0
        depth = 0
        for index, char in enumerate(body):
            if char == "(":
                depth += 1
            elif char == ")":
                depth -= 1
            elif char == ";" and depth == 0:
                yield body[start:index]
                start = index + 1

    def bits(self, items, position):
        kind, value = items[position]
        if kind == "mark" and value == "{":
            result = []
            position += 1
            while True:
                part, position = self.bits(items, position)
                result.extend(part)
                kind, value = items[position]
                position += 1
                if value == "}":
                    return result, position
        if kind == "const":
            return [f"const:{bit}" for bit in value], position + 1
        if kind != "name":
            raise ValueError(f"unexpected {value}")
        name = value
        position += 1
        if position < len(items) and items[position] == ("mark", "["):
            high = items[position + 1][1]
            if items[position + 2] == ("mark", ":"):
                low = items[position + 3][1]
                position += 5
            else:
                low = high
                position += 3
            step = -1 if high >= low else 1
            return [f"{name}[{index}]" for index in range(high, low + step, step)], position
        if name in self.ranges:
            high, low = self.ranges[name]
            step = -1 if high >= low else 1
            return [f"{name}[{index}]" for index in range(high, low + step, step)], position
        return [name], position

    def parse(self, statement):
        items = tokens(statement)
        if not items:
            return
        head = items[0][1]
        if head in ("input", "output", "wire"):
            if items[1] == ("mark", "["):
                high, low = items[2][1], items[4][1]
                name = items[6][1]
                self.ranges[name] = (high, low)
                names = [f"{name}[{index}]" for index in range(min(high, low), max(high, low) + 1)]
            else:
                names = [items[1][1]]
            if head == "input":
                self.inputs.extend(names)
            elif head == "output":
                self.outputs.extend(names)
            return
        if head == "assign":
            equal = items.index(("mark", "="))
            left, _ = self.bits(items, 1)
            right, _ = self.bits(items, equal + 1)
            if len(left) != len(right):
                raise ValueError(f"assign widths differ: {statement.strip()[:80]}")
            self.aliases.extend(zip(left, right))
            return
        master = head
        name = items[1][1]
        pins = {}
        position = 3
        while position < len(items):
            if items[position] == ("mark", "."):
                pin = items[position + 1][1]
                if items[position + 3] == ("mark", ")"):
                    pins[pin] = []
                    position += 4
                    continue
                connected, position = self.bits(items, position + 3)
                pins[pin] = connected
                position += 1
            else:
                position += 1
        self.cells[name] = (master, pins)


def read_places(path):
    places = {}
    inside = False
    component = re.compile(r"^\s*-\s+(\S+)\s+(\S+).*\+\s+(PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
    with open(path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                match = component.match(line)
                if match:
                    places[match.group(1).replace("\\", "")] = (int(match.group(4)), int(match.group(5)))
    if not places:
        sys.exit(f"eco_cones: no placed components in {path}")
    return places


def leaf_value(key):
    digest = hashlib.shake_256(key.encode()).digest(PATTERNS // 8)
    return int.from_bytes(digest, "little")


class Design:
    def __init__(self, netlist, library, functions, common=(), aliases=None):
        self.netlist = netlist
        self.library = library
        self.alias = {}
        for left, right in netlist.aliases:
            self.alias[left] = right
        self.driver = {}
        self.leaves = {}
        self.endpoints = {}
        for port in netlist.inputs:
            self.leaves[port] = f"port:{port}"
        for name, (master, pins) in netlist.cells.items():
            kind = cell_kind(master)
            cell = library[master]
            for pin, nets in pins.items():
                is_output = pin in cell["outputs"]
                for index, net in enumerate(nets):
                    pin_name = pin if len(nets) == 1 else f"{pin}[{len(nets) - 1 - index}]"
                    if is_output:
                        if kind == "logic":
                            self.driver[net] = name
                        elif kind == "high":
                            self.leaves[net] = "const:1"
                        elif kind == "low":
                            self.leaves[net] = "const:0"
                        elif name in common:
                            self.leaves[net] = f"common:{pin_name}"
                        elif aliases is not None and name in aliases:
                            self.leaves[net] = f"pin:{aliases[name]}/{pin_name}" if aliases[name] else f"new:{name}/{pin_name}"
                        else:
                            self.leaves[net] = f"pin:{name}/{pin_name}"
                    elif kind in ("register", "gate", "macro"):
                        self.endpoints[f"{name}/{pin_name}"] = net
        for port in netlist.outputs:
            self.endpoints[f"port:{port}"] = port
        self.functions = functions
        self.values = {}

    def resolve(self, net):
        seen = 0
        while net in self.alias:
            net = self.alias[net]
            seen += 1
            if seen > 100:
                raise ValueError(f"alias loop at {net}")
        return net

    def value(self, net):
        net = self.resolve(net)
        if net in self.values:
            return self.values[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            if current.startswith("const:"):
                self.values[current] = MASK if current == "const:1" else 0
                stack.pop()
                continue
            if current in self.leaves:
                key = self.leaves[current]
                if key == "const:1":
                    self.values[current] = MASK
                elif key == "const:0":
                    self.values[current] = 0
                else:
                    self.values[current] = leaf_value(key)
                stack.pop()
                continue
            if current not in self.driver:
                raise ValueError(f"net {current} has no driver")
            master, pins = self.netlist.cells[self.driver[current]]
            waiting = [self.resolve(pins[pin][0]) for pin in self.functions[master]["inputs"] if pin in pins]
            waiting = [item for item in waiting if item not in self.values]
            if waiting:
                if len(stack) > 200000:
                    raise ValueError("combinational loop")
                stack.extend(waiting)
                continue
            values = {pin: self.values[self.resolve(nets[0])] for pin, nets in pins.items()
                      if pin in self.functions[master]["inputs"]}
            for pin, code in self.functions[master]["outputs"].items():
                if pin in pins and pins[pin]:
                    self.values[self.resolve(pins[pin][0])] = eval(code, {"MASK": MASK}, {"v": values})
            stack.pop()
        return self.values[net]

    def cone(self, net):
        cells = set()
        stack = [self.resolve(net)]
        seen = set()
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            if current in self.driver:
                name = self.driver[current]
                cells.add(name)
                master, pins = self.netlist.cells[name]
                for pin in self.functions[master]["inputs"]:
                    if pin in pins:
                        stack.append(self.resolve(pins[pin][0]))
        return cells


def escaped(name):
    return "\\" + name + " "


def cut_netlist(design, module, inputs, outputs, prefix):
    """outputs: name -> (net, inverted)"""
    lines = [f"module {module} ("]
    ports = [escaped("in:" + key) for key in inputs] + [escaped("out:" + name) for name in outputs]
    lines.append(",\n".join("  " + port for port in ports))
    lines.append(");")
    for key in inputs:
        lines.append(f"  input {escaped('in:' + key)};")
    for name in outputs:
        lines.append(f"  output {escaped('out:' + name)};")

    def wire(net):
        net = design.resolve(net)
        if net.startswith("const:"):
            return "1'b1" if net == "const:1" else "1'b0"
        key = design.leaves.get(net)
        if key is not None:
            if key.startswith("const:"):
                return "1'b1" if key == "const:1" else "1'b0"
            return escaped("in:" + key)
        return escaped(prefix + net)

    cells = set()
    for net, _ in outputs.values():
        cells |= design.cone(net)
    nets = set()
    body = []
    for name in sorted(cells):
        master, pins = design.netlist.cells[name]
        connections = []
        for pin, bits in sorted(pins.items()):
            if bits:
                connection = wire(bits[0])
                if connection.startswith("\\" + prefix):
                    nets.add(connection)
                connections.append(f".{pin}({connection})")
        body.append(f"  {master} {escaped(prefix + 'cell:' + name)} ({', '.join(connections)});")
    lines.extend(f"  wire {net};" for net in sorted(nets))
    lines.extend(body)
    for name, (net, inverted) in outputs.items():
        lines.append(f"  assign {escaped('out:' + name)} = {'~' if inverted else ''}{wire(net)};")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def prove_pairs(old_design, new_design, old_outputs, new_outputs, liberty, work, what):
    """Proves each output of the old cut equal to the same-named output of
    the new cut; returns the names not proved."""
    if not old_outputs:
        return []
    os.makedirs(work, exist_ok=True)
    inputs = sorted({key for design in (old_design, new_design) for key in design.leaves.values()
                     if not key.startswith("const:")})
    with open(os.path.join(work, "old_cut.v"), "w") as handle:
        handle.write(cut_netlist(old_design, "old_cut", inputs, old_outputs, "o:"))
    with open(os.path.join(work, "new_cut.v"), "w") as handle:
        handle.write(cut_netlist(new_design, "new_cut", inputs, new_outputs, "n:"))
    script = [f"read_liberty -overwrite -ignore_miss_func {path}" for path in liberty if "fake" not in path]
    script += [f"read_verilog -noautowire {os.path.join(work, 'old_cut.v')}",
               f"read_verilog -noautowire {os.path.join(work, 'new_cut.v')}",
               "hierarchy -check", "flatten -wb old_cut new_cut", "opt_clean old_cut new_cut",
               "equiv_make old_cut new_cut equiv", "equiv_simple equiv",
               f"tee -o {os.path.join(work, 'equiv_status.txt')} equiv_status equiv"]
    with open(os.path.join(work, "prove.ys"), "w") as handle:
        handle.write("\n".join(script) + "\n")
    result = subprocess.run(["yosys", "-q", "-l", os.path.join(work, "prove.log"), "-s", os.path.join(work, "prove.ys")],
                            capture_output=True, text=True)
    if result.returncode != 0:
        sys.exit(f"eco_cones: the equivalence proof did not run, see {work}/prove.log")
    status = open(os.path.join(work, "equiv_status.txt")).read()
    match = re.search(r"Of those cells (\d+) are proven and (\d+) are unproven", status)
    if not match:
        match = re.search(r"Found (\d+) \$equiv cells in equiv", status)
        if not match or "unproven" in status:
            sys.exit(f"eco_cones: unparsed equivalence status in {work}/equiv_status.txt")
    unproved = []
    for line in status.splitlines():
        found = re.search(r"Unproven \$equiv \S+: \\out:(\S+)_gold ", line + " ")
        if found:
            unproved.append(found.group(1))
    if match.lastindex and match.lastindex > 1 and len(unproved) != int(match.group(2)):
        sys.exit(f"eco_cones: {match.group(2)} unproven in {work}/equiv_status.txt, {len(unproved)} named")
    print(f"eco_cones: {len(old_outputs) - len(unproved)} {what} proved equal, {len(unproved)} not", file=sys.stderr)
    return sorted(set(unproved))


def prove_equal(old_design, new_design, endpoints, liberty, work):
    old_outputs = {endpoint: (old_design.endpoints[endpoint], False) for endpoint in endpoints}
    new_outputs = {endpoint: (new_design.endpoints[endpoint], False) for endpoint in endpoints}
    return prove_pairs(old_design, new_design, old_outputs, new_outputs, liberty, work, "endpoints")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--old", required=True)
    parser.add_argument("--new", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--prefix", default="eco_")
    parser.add_argument("--work", required=True)
    parser.add_argument("--names", required=True)
    parser.add_argument("--layout", help="the layout's netlist, whose proved-equal nets the patch reuses")
    parser.add_argument("--def", dest="def_file", help="the layout's DEF, for the places of the reused nets' drivers")
    arguments = parser.parse_args()

    old = Netlist(arguments.old)
    new = Netlist(arguments.new)
    layout = Netlist(arguments.layout) if arguments.layout else None
    masters = {master for netlist in (old, new, layout) if netlist for master, _ in netlist.cells.values()}
    library = read_liberty(arguments.liberty, masters)
    functions = {}
    for master, cell in library.items():
        if cell_kind(master) != "logic":
            continue
        outputs = {}
        for pin, text in cell["outputs"].items():
            if text is None:
                sys.exit(f"eco_cones: {master}/{pin} has no function")
            outputs[pin] = compile_function(text, cell["inputs"])
        functions[master] = {"inputs": cell["inputs"], "outputs": outputs}

    # REGISTER CORRESPONDENCE
    # Synthesis can give a register another name in the new netlist: the
    # numbered ones, and the words of a register array (egress port 0's
    # buffer is named in another order). Registers are first paired by name.
    # Those whose inputs then differ, and those without a partner, are
    # suspects, and every suspect's output reads one common value. Each
    # suspect of the new netlist is paired with the one suspect of the old
    # whose inputs have the same value, if there is exactly one, and the
    # suspects are found again, until they stay the same. A suspect left
    # without a partner keeps the register of its own name (its function
    # changed), or else is a new register. An old register left without a
    # partner stops the patch.
    old_registers = {name for name, (master, _) in old.cells.items() if cell_kind(master) == "register"}
    new_registers = {name for name, (master, _) in new.cells.items() if cell_kind(master) == "register"}
    partner = {name: (name if name in old_registers else None) for name in new_registers}

    def inputs_value(design, name):
        master, pins = design.netlist.cells[name]
        return tuple(design.value(pins[pin][0]) for pin in sorted(design.library[master]["inputs"])
                     if pins.get(pin) and pin != "CLK")

    def designs(suspects):
        old_suspects = old_registers - {partner[name] for name in new_registers - suspects}
        return (old_suspects, Design(old, library, functions, common=old_suspects),
                Design(new, library, functions, common=suspects, aliases=partner))

    suspects = {name for name in new_registers if partner[name] is None}
    previous = None
    for _ in range(10):
        _, old_design, new_design = designs(suspects)
        found = suspects | {name for name in new_registers - suspects
                            if inputs_value(new_design, name) != inputs_value(old_design, partner[name])}
        if found == previous:
            suspects = found
            break
        previous = found
        suspects = found
        old_suspects, old_design, new_design = designs(suspects)
        old_values = {}
        for name in old_suspects:
            old_values.setdefault(inputs_value(old_design, name), []).append(name)
        new_values = {}
        for name in suspects:
            new_values.setdefault(inputs_value(new_design, name), []).append(name)
        paired = set()
        for value, names in new_values.items():
            if len(names) == 1 and len(old_values.get(value, [])) == 1:
                partner[names[0]] = old_values[value][0]
                paired.add(names[0])
        for name in suspects - paired:
            partner[name] = None
        suspects = suspects - paired
    else:
        sys.exit("eco_cones: the register correspondence does not settle in 10 rounds")
    taken = {old_name for old_name in partner.values() if old_name is not None}
    for name in suspects:
        if name in old_registers and name not in taken:
            partner[name] = name
            taken.add(name)
    unpaired_old = sorted(old_registers - taken)
    if unpaired_old:
        sys.exit(f"eco_cones: {len(unpaired_old)} registers of the old netlist have no partner in the new, "
                 f"such as {unpaired_old[0]}; this patch does not remove registers")
    renamed = {name: old_name for name, old_name in partner.items() if old_name is not None and old_name != name}
    added_registers = sorted(name for name, old_name in partner.items() if old_name is None)

    # The new netlist takes the old names, so that the patch names the
    # layout's registers. A cell that holds such a name already moves aside.
    cells = new.cells
    new.cells = {}
    for name, cell in cells.items():
        if name in renamed:
            new.cells[renamed[name]] = cell
        elif name in set(renamed.values()) or (name in old_registers and name not in partner):
            new.cells[name + "_new"] = cell
        else:
            new.cells[name] = cell
    old_design = Design(old, library, functions)
    new_design = Design(new, library, functions)

    # CHANGED ENDPOINTS
    changed = []
    added = []
    for endpoint, net in sorted(new_design.endpoints.items()):
        if endpoint not in old_design.endpoints:
            added.append(endpoint)
        elif new_design.value(net) != old_design.value(old_design.endpoints[endpoint]):
            changed.append(endpoint)
    removed = sorted(set(old_design.endpoints) - set(new_design.endpoints))

    # PROOF OF THE UNCHANGED
    # Random values miss a change that shows only under a rare condition (a
    # frame writer's register whose next state differs only when a 5-bit
    # count ends and two other conditions hold went unseen on 4,096
    # patterns). Every endpoint that simulated equal is therefore proved
    # equal by Yosys on the two netlists cut at the same points; one that is
    # not proved counts as changed.
    candidates = [endpoint for endpoint, net in sorted(new_design.endpoints.items())
                  if endpoint in old_design.endpoints and endpoint not in changed]
    # The same holds here: the endpoints not proved are taken out and the
    # rest proved again, until a round proves all that it compares.
    unproved = []
    for attempt in range(1, 11):
        failed = prove_equal(old_design, new_design, candidates, arguments.liberty,
                             os.path.join(arguments.work, f"endpoints_{attempt}"))
        if not failed:
            break
        unproved += failed
        candidates = [endpoint for endpoint in candidates if endpoint not in failed]
    else:
        sys.exit("eco_cones: the unchanged endpoints are not all proved in one round after 10 rounds")
    changed = sorted(changed + unproved)

    # CONES
    # Each changed data, reset or enable input gets its whole fan-in cone,
    # copied under new names. A new register's clock pin is left to the
    # stage, which joins the clock tree.
    patched = [endpoint for endpoint in changed + added if not endpoint.endswith("/CLK")]
    for endpoint in changed:
        if endpoint.endswith("/CLK"):
            sys.exit(f"eco_cones: clock of {endpoint} changed, which this patch does not handle")

    # REUSE OF THE LAYOUT'S NETS
    # Most of a changed endpoint's new cone computes functions that the
    # layout already has: a copy of the whole cone added 4,086 unsized gates
    # (eco-layout-8) for a patch of a few dozen. Each net of the new cones
    # is looked up, by its value on the same random patterns, among the nets
    # of the layout's own netlist (buffers and sizing included), directly or
    # inverted. A cone is copied only up to the nets so found, and each net
    # where the copy stops is proved equal to its layout net by Yosys on the
    # two netlists cut at registers, macros and ports; a pair not proved is
    # dropped and the copy goes on behind it.
    reuse = {}
    layout_nets = 0
    if layout:
        layout_design = Design(layout, library, functions)
        driver_pin = {}
        for name, (master, pins) in layout.cells.items():
            if cell_kind(master) != "logic":
                continue
            for pin in library[master]["outputs"]:
                if pins.get(pin):
                    driver_pin[layout_design.resolve(pins[pin][0])] = (name, pin)
        loads = {}
        for name, (master, pins) in layout.cells.items():
            for pin, nets in pins.items():
                if pin not in library[master]["outputs"]:
                    for net in nets:
                        net = layout_design.resolve(net)
                        loads[net] = loads.get(net, 0) + 1
        by_value = {}
        unvalued = 0
        for net, (name, pin) in sorted(driver_pin.items()):
            if net.startswith("clknet") or name.startswith(("clkbuf", "clkload")):
                continue
            try:
                value = layout_design.value(net)
            except (ValueError, IndexError, KeyError):
                unvalued += 1
                continue
            if value in (0, MASK):
                continue
            by_value.setdefault(value, []).append(net)
        layout_nets = len(by_value)
        print(f"eco_cones: {layout_nets} distinct functions among the layout's nets, {unvalued} nets not valued",
              file=sys.stderr)

        # Several layout nets can carry one function (a buffer tree, a
        # cloned gate). The patch takes the one whose driver is nearest to
        # the registers that the new net feeds, so that its loads do not
        # stretch a far branch across the die.
        places = read_places(arguments.def_file) if arguments.def_file else {}
        reach = {}
        for endpoint in patched:
            instance = endpoint.rsplit("/", 1)[0]
            if instance not in places:
                continue
            for name in new_design.cone(new_design.endpoints[endpoint]):
                master, pins = new.cells[name]
                for pin in functions[master]["outputs"]:
                    if pins.get(pin):
                        net = new_design.resolve(pins[pin][0])
                        total = reach.setdefault(net, [0.0, 0.0, 0])
                        total[0] += places[instance][0]
                        total[1] += places[instance][1]
                        total[2] += 1

        def distance(net, candidate):
            if net not in reach or driver_pin[candidate][0] not in places:
                return 0.0
            x, y, count = reach[net]
            place = places[driver_pin[candidate][0]]
            return abs(place[0] - x / count) + abs(place[1] - y / count)

        # A pair that is not proved rules out every layout net of that
        # value for the new net, since they carry one function.
        rejected = set()

        def lookup(net):
            value = new_design.value(net)
            for candidate, inverted in ((value, False), (MASK ^ value, True)):
                if (net, inverted) not in rejected and candidate in by_value:
                    found = min(by_value[candidate], key=lambda item: (distance(net, item), loads.get(item, 0), item))
                    return found, inverted
            return None

        def plan():
            copied = set()
            used = {}
            stack = [new_design.resolve(new_design.endpoints[endpoint]) for endpoint in patched]
            seen = set()
            while stack:
                net = stack.pop()
                if net in seen:
                    continue
                seen.add(net)
                if net not in new_design.driver:
                    continue
                found = lookup(net)
                if found:
                    used[net] = found
                    continue
                name = new_design.driver[net]
                copied.add(name)
                master, pins = new.cells[name]
                for pin in functions[master]["inputs"]:
                    if pins.get(pin):
                        stack.append(new_design.resolve(pins[pin][0]))
            return copied, used

        # equiv_simple proves each pair with the pairs in its cone taken as
        # equal, so a round's proofs hold only when none of its pairs fails.
        # Every round therefore proves all pairs in use again, and the patch
        # is taken from the first round in which all of them are proved.
        for attempt in range(1, 31):
            cone_cells, reuse = plan()
            pairs = sorted((net, found, inverted) for net, (found, inverted) in reuse.items())
            old_outputs = {f"r{index}": (found, False) for index, (net, found, inverted) in enumerate(pairs)}
            new_outputs = {f"r{index}": (net, inverted) for index, (net, found, inverted) in enumerate(pairs)}
            unproved = set(prove_pairs(layout_design, new_design, old_outputs, new_outputs, arguments.liberty,
                                       os.path.join(arguments.work, f"reuse_{attempt}"), "reused nets"))
            if not unproved:
                break
            for index, item in enumerate(pairs):
                if f"r{index}" in unproved:
                    rejected.add((item[0], item[2]))
        else:
            sys.exit("eco_cones: the reused nets are not all proved in one round after 30 rounds")
    else:
        cone_cells = set()
        for endpoint in patched:
            cone_cells |= new_design.cone(new_design.endpoints[endpoint])

    # One inverter for each layout net that the patch reads inverted. A
    # layout net that the patch gives several loads feeds them through a new
    # buffer, which the stage can size: the release's drivers are held, and
    # an INVx1 of the release with 13 new loads took 138 ps (eco-layout-12).
    inverters = {}
    for net, (found, inverted) in sorted(reuse.items()):
        if inverted and found not in inverters:
            inverters[found] = arguments.prefix + f"inv_{len(inverters)}"
    new_loads = {}
    sources = [new_design.endpoints[endpoint] for endpoint in patched]
    for name in cone_cells:
        master, pins = new.cells[name]
        sources += [pins[pin][0] for pin in functions[master]["inputs"] if pins.get(pin)]
    for net in sources:
        net = new_design.resolve(net)
        if net in reuse and not reuse[net][1]:
            new_loads[reuse[net][0]] = new_loads.get(reuse[net][0], 0) + 1
    buffers = {}
    for found, count in sorted(new_loads.items()):
        if count >= BUFFER_LOADS:
            buffers[found] = arguments.prefix + f"buf_{len(buffers)}"

    def net_of(net):
        net = new_design.resolve(net)
        if net.startswith("const:"):
            return ("const", net[6:])
        if net in reuse:
            found, inverted = reuse[net]
            if inverted:
                return ("net", inverters[found] + "_net")
            if found in buffers:
                return ("net", buffers[found] + "_net")
            name, pin = driver_pin[found]
            return ("pin", name, pin)
        if net in new_design.driver and new_design.driver[net] in cone_cells:
            return ("net", arguments.prefix + "net_" + re.sub(r"[^\w]", "_", net))
        key = new_design.leaves.get(net)
        if key is None:
            raise ValueError(f"net {net} is neither in a cone nor a leaf")
        if key.startswith("const:"):
            return ("const", key[6:])
        if key.startswith("port:"):
            return ("port", key[5:])
        instance, pin = key[4:].rsplit("/", 1)
        return ("pin", instance, pin)

    def cell_name(name):
        return arguments.prefix + re.sub(r"[^\w]", "_", name)

    with open(arguments.tcl, "w") as handle:
        handle.write("# Generated by scripts/eco_cones.py from\n")
        handle.write(f"# {arguments.old} and {arguments.new}\n")
        # A new register is clocked and stitched like a register of its own
        # unit that has the same clock in the new netlist.
        for name in added_registers:
            master, pins = new.cells[name]
            unit = name.rsplit(".", 1)[0]
            clock = new_design.resolve(pins["CLK"][0])
            partners = sorted(other for other, (other_master, other_pins) in new.cells.items()
                              if other.startswith(unit + ".") and other in old_registers and other != name and
                              cell_kind(other_master) == "register" and other_pins.get("CLK") and
                              new_design.resolve(other_pins["CLK"][0]) == clock)
            if not partners:
                sys.exit(f"eco_cones: new register {name} has no register of its unit on its clock")
            handle.write(f"eco_register {{{name}}} {master} {{{' '.join('{' + other + '}' for other in partners)}}}\n")
        for name in sorted(cone_cells):
            master, _ = new.cells[name]
            handle.write(f"eco_cell {{{cell_name(name)}}} {master}\n")
        for found, name in sorted(inverters.items(), key=lambda item: item[1]):
            handle.write(f"eco_cell {{{name}}} {INVERTER}\n")
            driver, pin = driver_pin[found]
            handle.write(f"eco_connect {{{name}}} A pin {{{driver}}} {{{pin}}}\n")
            handle.write(f"eco_connect {{{name}}} Y net {{{name}_net}}\n")
        for found, name in sorted(buffers.items(), key=lambda item: item[1]):
            handle.write(f"eco_cell {{{name}}} {BUFFER}\n")
            driver, pin = driver_pin[found]
            handle.write(f"eco_connect {{{name}}} A pin {{{driver}}} {{{pin}}}\n")
            handle.write(f"eco_connect {{{name}}} Y net {{{name}_net}}\n")
        for name in sorted(cone_cells):
            master, pins = new.cells[name]
            instance = cell_name(name)
            for pin, nets in sorted(pins.items()):
                if nets:
                    handle.write(f"eco_connect {{{instance}}} {pin} {' '.join('{' + item + '}' for item in net_of(nets[0]))}\n")
        for endpoint in patched:
            if endpoint.startswith("port:"):
                sys.exit(f"eco_cones: output port {endpoint[5:]} changed, which this patch does not handle")
            instance, pin = endpoint.rsplit("/", 1)
            source = net_of(new_design.endpoints[endpoint])
            handle.write(f"eco_endpoint {{{instance}}} {pin} {' '.join('{' + item + '}' for item in source)}\n")

    # LAYOUT NAMES
    # The new netlist with its renamed registers under the names that the
    # layout gives them, for sign-off's equiv, which pairs registers by name:
    # egress port 0's buffer words are named in another order in the two
    # netlists, so the same name would stand for different registers.
    layout_names = {new_name: old_name for new_name, old_name in renamed.items()}
    taken_names = set(layout_names.values())
    header = re.compile(r"^(  \S+ )(\\\S+|[A-Za-z_][\w$]*)( +\($)")
    with open(arguments.new) as source, open(arguments.names, "w") as target:
        for line in source:
            match = header.match(line)
            if match:
                name = match.group(2)[1:] if match.group(2).startswith("\\") else match.group(2)
                if name in layout_names:
                    line = f"{match.group(1)}\\{layout_names[name]} {match.group(3).lstrip()}\n"
                elif name in taken_names:
                    line = f"{match.group(1)}\\{name}_new {match.group(3).lstrip()}\n"
            target.write(line)

    with open(arguments.report, "w") as handle:
        handle.write(f"patterns {PATTERNS}\n")
        handle.write(f"endpoints {len(new_design.endpoints)} in the new netlist, {len(old_design.endpoints)} in the old\n")
        handle.write(f"renamed registers {len(renamed)}\n")
        handle.write(f"changed {len(changed)}\n")
        handle.write(f"added {len(added)} (registers {len(added_registers)})\n")
        handle.write(f"removed {len(removed)}\n")
        handle.write(f"cone cells {len(cone_cells)}\n")
        handle.write(f"reused layout nets {len(reuse)} ({len(inverters)} through a new inverter, "
                     f"{len(buffers)} through a new buffer), "
                     f"of {layout_nets} distinct functions\n")
        for endpoint in changed:
            handle.write(f"changed {endpoint}\n")
        for endpoint in added:
            handle.write(f"added {endpoint}\n")
        for endpoint in removed:
            handle.write(f"removed {endpoint}\n")
    print(f"eco_cones: {len(changed)} endpoints changed, {len(added)} added ({len(added_registers)} registers), "
          f"{len(removed)} removed, {len(cone_cells)} cells copied from their cones, {len(reuse)} layout nets reused, "
          f"{len(inverters)} inverters, {len(buffers)} buffers")


if __name__ == "__main__":
    main()
