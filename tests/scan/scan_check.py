import argparse
import re
import sys

PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)\w*_ASAP7_75t_\w+$")
DECLARATIONS = {"input", "output", "inout", "wire", "reg", "logic", "supply0", "supply1", "tri"}
NOT_CELLS = DECLARATIONS | {"assign", "parameter", "localparam", "defparam", "specify", "initial", "always",
                            "always_ff", "always_comb", "always_latch", "primitive", "table", "function", "task"}
WINDOW = 64
RANGE = re.compile(r"\[\s*(-?\d+)\s*:\s*(-?\d+)\s*\]")


class Module:
    def __init__(self, name, raw_name, header, body, escaped):
        self.name = name
        self.raw_name = raw_name
        self.escaped = escaped
        self.header = header
        self.ports = {}
        self.order = []
        self.buses = {}
        self.statements = []
        self.cells = []
        self.assigns = []
        self.ansi_ports(header)
        for statement in body.split(";"):
            if statement.strip():
                self.statement(statement)

    def declare(self, direction, statement):
        range_match = RANGE.search(statement)
        rest = RANGE.sub(" ", statement).replace(",", " ").split()
        for name in rest:
            if name in DECLARATIONS or name == "signed":
                continue
            if range_match:
                self.buses[name] = (int(range_match.group(1)), int(range_match.group(2)))
            if direction:
                self.ports[name] = direction
                self.order.append(name)

    def ansi_ports(self, header):
        direction = None
        for part in header.strip().strip("()").split(","):
            words = part.split()
            for word in words:
                if word in ("input", "output", "inout"):
                    direction = word
            if direction:
                self.declare(direction, " ".join(word for word in words if word not in ("input", "output", "inout")))

    def statement(self, text):
        words = text.split()
        if words[0] in ("input", "output", "inout"):
            self.declare(words[0], " ".join(words[1:]))
        elif words[0] in DECLARATIONS:
            self.declare(None, " ".join(words[1:]))
        elif words[0] == "assign":
            left, _, right = " ".join(words[1:]).partition("=")
            self.assigns.append((left.strip(), right.strip()))
            return
        elif words[0] not in NOT_CELLS:
            match = re.match(r"\s*(\w+)\s*(?:#\s*\(.*?\)\s*)?(\w+)\s*\((.*)\)\s*$", text, re.S)
            if match:
                pins = dict((pin, expression.strip())
                            for pin, expression in re.findall(r"\.(\w+)\s*\(([^()]*)\)", match.group(3)))
                self.cells.append((match.group(1), match.group(2), pins))
                self.statements.append(("cell", len(self.cells) - 1, text))
                return
        self.statements.append(("text", None, text))

    def bits(self, expression, width=None):
        expression = expression.strip()
        if not expression:
            return []
        if expression.startswith("{"):
            result = []
            depth = 0
            part = ""
            for char in expression[1:-1]:
                depth += char == "{"
                depth -= char == "}"
                if char == "," and depth == 0:
                    result += self.bits(part)
                    part = ""
                else:
                    part += char
            return result + self.bits(part)
        constant = re.match(r"(\d*)'[bBhHdD]", expression)
        if constant or re.match(r"^\d+$", expression) or expression.startswith("'"):
            return [None] * int(constant.group(1) if constant and constant.group(1) else width or 1)
        match = re.match(r"(\w+)\s*(?:\[\s*(-?\d+)\s*(?::\s*(-?\d+)\s*)?\])?$", expression)
        if not match:
            raise ValueError("unparsed expression %s in %s" % (expression, self.name))
        name, first, last = match.groups()
        if first is None:
            if name not in self.buses:
                return [name]
            first, last = self.buses[name]
        elif last is None:
            return ["%s[%s]" % (name, first)]
        first, last = int(first), int(last)
        step = -1 if first > last else 1
        return ["%s[%d]" % (name, index) for index in range(first, last + step, step)]

    def plain(self, text):
        return re.sub(r"ESCAPED_\d+_", lambda match: self.escaped[match.group(0)], text)


def read_modules(paths):
    modules = {}
    for path in paths:
        text = open(path).read()
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)
        text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
        text = re.sub(r"`\w+[^\n]*", " ", text)
        text = re.sub(r"\bspecify\b.*?\bendspecify\b", " ", text, flags=re.S)
        text = re.sub(r"\bprimitive\b.*?\bendprimitive\b", " ", text, flags=re.S)

        # escaped names may hold any character but white space
        escaped = {}
        keys = {}

        def placeholder(match):
            if match.group(0) not in keys:
                keys[match.group(0)] = "ESCAPED_%d_" % len(keys)
                escaped[keys[match.group(0)]] = match.group(0) + " "
            return keys[match.group(0)]

        text = re.sub(r"\\\S+", placeholder, text)
        for match in re.finditer(r"\bmodule\s+(\w+)\s*(#\s*\(.*?\)\s*)?(\(.*?\))?\s*;(.*?)\bendmodule\b", text, re.S):
            name = escaped.get(match.group(1), match.group(1)).strip().lstrip("\\")
            modules[name] = Module(name, match.group(1), match.group(3) or "", match.group(4), escaped)
    return modules


# cells that reach scan_out with scan_en high, module by module
class Cone:
    def __init__(self, modules, models):
        self.modules = modules
        self.models = models
        self.targets = {}
        self.masked = {}
        self.kept = {}
        self.needed = {}

    def outputs(self, cell_type):
        if cell_type in self.modules:
            module = self.modules[cell_type]
        else:
            module = self.models[cell_type]
        return {name for name, direction in module.ports.items() if direction == "output"}

    def enable_nets(self, module):
        nets = set(module.bits("scan_en")) if module.ports.get("scan_en") == "input" else set()
        changed = True
        while changed:
            changed = False
            for cell_type, _, pins in module.cells:
                source = set(module.bits(pins.get("A", "")))
                if re.match(r"(BUF|HB)", cell_type) and source and source <= nets:
                    for bit in module.bits(pins.get("Y", "")):
                        if bit and bit not in nets:
                            nets.add(bit)
                            changed = True
            for left, right in module.assigns:
                right_bits = module.bits(right)
                if right_bits and set(right_bits) <= nets:
                    for bit in module.bits(left):
                        if bit and bit not in nets:
                            nets.add(bit)
                            changed = True
        return nets

    def walk(self, name):
        module = self.modules[name]
        enable = self.enable_nets(module) if self.masked.get(name, True) else set()
        drivers = {}
        for index, (cell_type, _, pins) in enumerate(module.cells):
            outputs = self.outputs(cell_type)
            for pin, expression in pins.items():
                if pin in outputs:
                    for position, bit in enumerate(self.pin_bits(module, cell_type, pin, expression)):
                        if bit:
                            drivers[bit] = ("cell", index, pin, position)
        for index, (left, right) in enumerate(module.assigns):
            for bit in module.bits(left):
                drivers[bit] = ("assign", index, None, None)

        kept = set()
        needed = set()
        requests = {}
        pending = list(self.targets[name])
        seen = set()
        while pending:
            bit = pending.pop()
            if bit in seen:
                continue
            seen.add(bit)
            driver = drivers.get(bit)
            if driver is None:
                needed.add(bit)
                continue
            kind, index, pin, position = driver
            if kind == "assign":
                pending += [item for item in module.bits(module.assigns[index][1]) if item]
                continue
            cell_type, _, pins = module.cells[index]
            kept.add(index)
            if cell_type in self.modules:
                port_bit = self.modules[cell_type].bits(pin)[position]
                requests.setdefault(cell_type, set()).add(port_bit)
                follow = [port for port in pins if self.input_needed(cell_type, port)]
            else:
                follow = [port for port in pins if port not in self.outputs(cell_type)]

                # with SE on scan_en, a scan flop ignores D and a clock gate ignores ENA
                if re.match(r"SDF[HL]", cell_type) and set(module.bits(pins.get("SE", ""))) <= enable:
                    follow = [port for port in follow if port in ("CLK", "SE", "SI")]
                elif re.match(r"ICG", cell_type) and set(module.bits(pins.get("SE", ""))) <= enable:
                    follow = [port for port in follow if port in ("CLK", "SE")]
            for port in follow:
                pending += [item for item in self.pin_bits(module, cell_type, port, pins[port]) if item]

        # submodules must see scan_en from a copy of it to keep their masks
        for cell_type, _, pins in module.cells:
            if cell_type in self.modules and "scan_en" in pins:
                if not set(module.bits(pins["scan_en"])) <= enable:
                    self.masked[cell_type] = False
        return kept, needed, requests

    def pin_bits(self, module, cell_type, pin, expression):
        width = None
        if cell_type in self.modules:
            width = len(self.modules[cell_type].bits(pin))
        return module.bits(expression, width)

    def input_needed(self, cell_type, port):
        sub = self.modules[cell_type]
        if sub.ports.get(port) != "input":
            return False
        return bool(set(sub.bits(port)) & self.needed.get(cell_type, set(sub.bits(port))))

    def solve(self, top):
        for name, module in self.modules.items():
            self.targets[name] = set(module.bits("scan_out")) if "scan_out" in module.ports else set()
        for _ in range(20):
            before = ({name: frozenset(bits) for name, bits in self.targets.items()}, dict(self.masked))
            for name in self.order(top):
                kept, needed, requests = self.walk(name)
                self.kept[name] = kept
                self.needed[name] = needed
                for sub, bits in requests.items():
                    self.targets[sub] |= bits
            if before == ({name: frozenset(bits) for name, bits in self.targets.items()}, dict(self.masked)):
                return
        sys.exit("the scan cone does not settle")

    def order(self, top, seen=None):
        seen = seen if seen is not None else []
        for cell_type, _, _ in self.modules[top].cells:
            if cell_type in self.modules and cell_type not in seen:
                self.order(cell_type, seen)
        if top not in seen:
            seen.append(top)
        return seen

    def write(self, top, path):
        with open(path, "w") as out:
            for name in self.order(top):
                module = self.modules[name]
                out.write("module %s%s;\n" % (module.plain(module.raw_name), module.plain(module.header)))
                for kind, index, text in module.statements:
                    if kind == "text" or index in self.kept[name]:
                        out.write(module.plain(text).strip() + " ;\n")
                for left, right in module.assigns:
                    out.write("assign %s = %s;\n" % (module.plain(left), module.plain(right)))
                out.write("endmodule\n")


def scan_cells(modules, name, memo):
    if name not in memo:
        count = 0
        for cell_type, _, _ in modules[name].cells:
            if cell_type.startswith("SDFH"):
                count += 1
            elif cell_type in modules:
                count += scan_cells(modules, cell_type, memo)
        memo[name] = count
    return memo[name]


def used_cells(modules, name, seen):
    if name in seen:
        return set()
    seen.add(name)
    cells = set()
    for cell_type, _, _ in modules[name].cells:
        if cell_type in modules:
            cells |= used_cells(modules, cell_type, seen)
        else:
            cells.add(cell_type)
    return cells


def prepare(arguments):
    modules = read_modules(arguments.netlists)
    top = arguments.top
    if top not in modules:
        sys.exit("no module %s in %s" % (top, " ".join(arguments.netlists)))
    ports = modules[top].ports
    for name in ("clk", "scan_en", "scan_in", "scan_out"):
        if name not in ports:
            sys.exit("%s has no port %s" % (top, name))
    chains = len(modules[top].bits("scan_in"))
    if len(modules[top].bits("scan_out")) != chains:
        sys.exit("scan_in and scan_out of %s differ in width" % top)

    # models: the kit copies and tb/models, plus empty physical-only cells
    models = read_modules(arguments.models)
    missing = sorted(cell for cell in used_cells(modules, top, set()) if cell not in models)
    physical = [cell for cell in missing if PHYSICAL.match(cell)]
    unknown = [cell for cell in missing if not PHYSICAL.match(cell)]
    if unknown:
        sys.exit("no model for " + " ".join(unknown))
    with open(arguments.physical, "w") as out:
        for cell in physical:
            out.write("module %s;\nendmodule\n" % cell)
            models[cell] = Module(cell, cell, "", "", {})

    cone = Cone(modules, models)
    cone.solve(top)
    cone.write(top, arguments.cone)

    # every other input low, resets inactive, both clocks from clk
    connections = []
    for name in modules[top].order:
        direction = ports[name]
        width = len(modules[top].bits(name))
        if name in ("clk", "reg_clk"):
            value = "clk"
        elif name in ("scan_en", "scan_in", "scan_out"):
            value = name
        elif direction != "input":
            continue
        elif name.endswith("rst_n"):
            value = "1'b1" if width == 1 else "'1"
        else:
            value = "'0"
        connections.append("    .%s(%s)" % (name, value))
    with open(arguments.wrapper, "w") as out:
        out.write("module scan_dut (\n  input  logic clk,\n  input  logic scan_en,\n")
        out.write("  input  logic [%d:0] scan_in,\n  output logic [%d:0] scan_out\n);\n\n" % (chains - 1, chains - 1))
        out.write("  %s u_top (\n%s\n  );\n\nendmodule\n" % (top, ",\n".join(connections)))

    total = sum(len(module.cells) for module in modules.values())
    kept = sum(len(cells) for cells in cone.kept.values())
    print(chains, scan_cells(modules, top, {}), len(physical), total, kept)


def read_streams(path):
    inputs = {}
    outputs = {}
    cycles = 0
    for line in open(path):
        words = line.split()
        if words and words[0] == "cycles":
            cycles = int(words[1])
        elif len(words) == 3 and words[0] in ("in", "out"):
            (inputs if words[0] == "in" else outputs)[int(words[1])] = words[2]
        else:
            raise ValueError("unparsed line in %s: %s" % (path, line.strip()[:80]))
    if not inputs or sorted(inputs) != sorted(outputs) or cycles < WINDOW:
        raise ValueError("incomplete streams in " + path)
    return cycles, inputs, outputs


def chain_length(cycles, data_in, data_out):
    flip = str.maketrans("01", "10")
    inverted = data_in.translate(flip)

    # candidates from the last window of scan_out, then the whole stream
    candidates = []
    tail = data_out[-WINDOW:]
    for polarity, reference in ((0, data_in), (1, inverted)):
        start = reference.find(tail)
        while start >= 0:
            candidates.append((cycles - WINDOW - start, polarity))
            start = reference.find(tail, start + 1)
    for length, polarity in sorted(candidates):
        reference = inverted if polarity else data_in
        if data_out[length:] == reference[:cycles - length]:
            return length, polarity
    return None


def compare(paths, cells):
    try:
        runs = [read_streams(path) for path in paths]
    except (OSError, ValueError) as error:
        print("FAIL    %s" % error)
        print("0 passed, 1 failed")
        return 1

    passed = failed = 0
    total = 0
    broken = []
    for chain in sorted(runs[0][1]):
        found = []
        reasons = []
        for run, (cycles, inputs, outputs) in enumerate(runs):
            if chain not in inputs:
                reasons.append("no stream in run %d" % run)
                continue
            result = chain_length(cycles, inputs[chain], outputs[chain])
            found.append(result)
            if result is None:
                reasons.append("no length L with scan_out(t) = scan_in(t - L) xor p in %d cycles" % cycles)
            elif cycles < 2 * result[0] + WINDOW:
                reasons.append("length %d needs %d cycles, ran %d" % (result[0], 2 * result[0] + WINDOW, cycles))
            unknown = sum(1 for bit in outputs[chain][cycles // 2:] if bit not in "01")
            if unknown:
                reasons.append("%d X or Z bits in the second half of scan_out" % unknown)
        if not reasons and len(set(found)) > 1:
            reasons.append("lengths differ between power-up states: %s" % ", ".join("%d/%d" % item for item in found))
        if reasons:
            print("FAIL    chain %d: %s" % (chain, ", ".join(dict.fromkeys(reasons))))
            broken.append(chain)
            failed += 1
        else:
            print("pass    chain %d: length %d, polarity %d" % (chain, found[0][0], found[0][1]))
            total += found[0][0]
            passed += 1

    if failed == 0 and total == cells:
        print("pass    chain lengths add up to %d, the netlist has %d SDFH cells" % (total, cells))
        passed += 1
    elif failed == 0:
        print("FAIL    chain lengths add up to %d, the netlist has %d SDFH cells" % (total, cells))
        failed += 1
    else:
        print("FAIL    chain lengths not checked against the %d SDFH cells, %s %s failed"
              % (cells, "chain" if failed == 1 else "chains", ", ".join(str(chain) for chain in broken)))
        failed += 1
    print("%d passed, %d failed" % (passed, failed))
    return 1 if failed else 0


def flop_body(scan, edge, output):
    inputs = "D, SE, SI, CLK" if scan else "D, CLK"
    value = "SE ? SI : D" if scan else "D"
    if output == "QN":
        value = "~(%s)" % value
    edge, level = ("posedge", "1'b1") if edge == "H" else ("negedge", "1'b0")
    return ("\n  output reg %s;\n  input %s;\n  wire next = %s;\n\n"
            "  always @(%s CLK) %s <= CLK === %s ? next : %s === next ? %s : 1'bx;\n"
            % (output, inputs, value, edge, output, level, output, output))


def cell_models(kit_files, skipped, folder):
    for path in kit_files:
        text = open(path).read()
        for flavor in ("L", "SL"):
            parts = []
            for match in re.finditer(r"(`celldefine\s*)?\bmodule\s+(\w+)_ASAP7_75t_R\s*\((.*?)\);(.*?)\bendmodule\b\s*(`endcelldefine)?",
                                     text, re.S):
                name = "%s_ASAP7_75t_%s" % (match.group(2), flavor)
                if name in skipped:
                    continue
                scan_flop = re.match(r"SDF([HL])x", name)
                flop = re.match(r"DFF([HL])(QN?)x", name)
                if scan_flop:
                    body = flop_body(True, scan_flop.group(1), "QN")
                elif flop:
                    body = flop_body(False, flop.group(1), flop.group(2))
                else:
                    body = re.sub(r"\n\s*// Timing\b.*", "\n", match.group(4), flags=re.S)
                    for pin in match.group(3).split(","):
                        if re.search(r"\bdelayed_%s\b" % pin.strip(), body):
                            body += "\tassign delayed_%s = %s;\n" % (pin.strip(), pin.strip())
                parts.append("`celldefine\nmodule %s (%s);%sendmodule\n`endcelldefine\n" % (name, match.group(3), body))
            primitives = re.findall(r"`ifdef \w+\s*`else\s*`define \w+\s*primitive.*?endprimitive\s*`endif", text, re.S)
            name = path.rsplit("/", 1)[-1].replace(".v", "_%s.v" % flavor)
            with open("%s/%s" % (folder, name), "w") as out:
                out.write("`timescale 1ns/10ps\n")
                out.write("\n".join(primitives) + "\n" + "".join(parts))


if __name__ == "__main__":
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    command = commands.add_parser("prepare")
    command.add_argument("--top", required=True)
    command.add_argument("--wrapper", required=True)
    command.add_argument("--physical", required=True)
    command.add_argument("--cone", required=True)
    command.add_argument("--models", nargs="+", required=True)
    command.add_argument("netlists", nargs="+")
    command = commands.add_parser("models")
    command.add_argument("--skip", nargs="*", default=[])
    command.add_argument("--folder", required=True)
    command.add_argument("kit", nargs="+")
    command = commands.add_parser("compare")
    command.add_argument("--cells", type=int, required=True)
    command.add_argument("streams", nargs="+")
    arguments = parser.parse_args()
    if arguments.command == "prepare":
        prepare(arguments)
    elif arguments.command == "models":
        cell_models(arguments.kit, set(arguments.skip), arguments.folder)
    else:
        sys.exit(compare(arguments.streams, arguments.cells))
