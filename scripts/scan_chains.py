#!/usr/bin/env python3
# Scan chain trace
# Usage: scripts/scan_chains.py --top MODULE --models CELLS.v [--models MORE.v] --out DIR NETLIST...

import argparse
import re
import sys

TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][A-Za-z0-9_$]*)|(\d+'[bBhHdD][0-9a-fA-FxXzZ_]+)|(\d+)|(\S)")
HELD_IN_SHIFT = {"scan_en": 1, "test_mode": 1}
ICG_MODEL = """module NAME (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA;
  input SE;
  input CLK;
  reg enable;
  always_latch begin
    if (!CLK) enable = ENA | SE;
  end
  assign GCLK = CLK & enable;
endmodule

"""


class NetlistError(Exception):
    pass


def fail(message):
    print(f"scan_chains: FAIL {message}", flush=True)
    sys.exit(1)


def tokens(text):
    text = re.sub(r"//[^\n]*", " ", text)
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    for match in TOKEN.finditer(text):
        escaped, name, constant, number, symbol = match.groups()
        if escaped is not None:
            yield ("name", escaped)
        elif name is not None:
            yield ("name", name)
        elif constant is not None:
            yield ("constant", constant)
        elif number is not None:
            yield ("number", number)
        else:
            yield ("symbol", symbol)


def statements(text):
    statement = []
    for token in tokens(text):
        if token == ("symbol", ";"):
            yield statement
            statement = []
        elif token == ("name", "endmodule"):
            if statement:
                raise NetlistError(f"unterminated statement before endmodule: {statement[:6]}")
            yield [token]
        else:
            statement.append(token)
    if statement:
        raise NetlistError(f"unterminated statement at the end: {statement[:6]}")


class Module:
    def __init__(self, name):
        self.name = name
        self.directions = {}
        self.widths = {}
        self.instances = []
        self.assigns = []


def parse_range(items, position):
    if position < len(items) and items[position] == ("symbol", "["):
        msb = int(items[position + 1][1])
        lsb = int(items[position + 3][1])
        if items[position + 2] != ("symbol", ":") or items[position + 4] != ("symbol", "]"):
            raise NetlistError(f"unexpected range {items[position:position + 5]}")
        return (msb, lsb), position + 5
    return None, position


def parse_declaration(module, items):
    kind = items[0][1]
    width, position = parse_range(items, 1)
    names = [value for token_kind, value in items[position:] if token_kind == "name"]
    for name in names:
        if width is not None:
            module.widths[name] = width
        if kind in ("input", "output", "inout"):
            module.directions[name] = kind


def parse_expression(items, position):
    # Return a list of bit names, most significant first, and the next position
    kind, value = items[position]
    if (kind, value) == ("symbol", "{"):
        bits = []
        position += 1
        while True:
            part, position = parse_expression(items, position)
            bits.extend(part)
            if items[position] == ("symbol", ","):
                position += 1
            elif items[position] == ("symbol", "}"):
                return bits, position + 1
            else:
                raise NetlistError(f"unexpected {items[position]} in a concatenation")
    if kind == "constant":
        size, digits = value.split("'")
        base = {"b": 2, "h": 16, "d": 10}[digits[0].lower()]
        number = int(digits[1:].replace("_", ""), base)
        return [f"1'b{(number >> bit) & 1}" for bit in reversed(range(int(size)))], position + 1
    if kind == "name":
        if position + 1 < len(items) and items[position + 1] == ("symbol", "["):
            index = items[position + 2][1]
            if items[position + 3] == ("symbol", "]"):
                return [f"{value}[{index}]"], position + 4
            raise NetlistError(f"part selects are not read: {value}[{index}...")
        return [("whole", value)], position + 1
    raise NetlistError(f"unexpected {items[position]} in an expression")


def bit_names(name, width):
    if width is None:
        return [name]
    msb, lsb = width
    step = -1 if msb >= lsb else 1
    return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]


def expand(module, bits):
    expanded = []
    for bit in bits:
        if isinstance(bit, tuple):
            expanded.extend(bit_names(bit[1], module.widths.get(bit[1])))
        else:
            expanded.append(bit)
    return expanded


def parse_netlist(text, modules):
    module = None
    for items in statements(text):
        if not items:
            continue
        keyword = items[0][1]
        if keyword == "module":
            module = Module(items[1][1])
            modules[module.name] = module
        elif keyword == "endmodule":
            module = None
        elif module is None:
            raise NetlistError(f"statement outside a module: {items[:6]}")
        elif keyword in ("input", "output", "inout", "wire", "reg", "tri", "supply0", "supply1"):
            parse_declaration(module, items)
        elif keyword == "assign":
            equals = items.index(("symbol", "="))
            left, _ = parse_expression(items, 1)
            right, end = parse_expression(items, equals + 1)
            if end != len(items):
                raise NetlistError(f"assign with an operator is not read: {items[:8]}")
            module.assigns.append((left, right))
        elif items[0][0] == "name" and len(items) >= 3 and items[1][0] == "name" and items[2] == ("symbol", "("):
            cell, name = items[0][1], items[1][1]
            pins = {}
            position = 3
            while items[position] != ("symbol", ")"):
                if items[position] == ("symbol", ","):
                    position += 1
                    continue
                if items[position] != ("symbol", ".") or items[position + 1][0] != "name" \
                        or items[position + 2] != ("symbol", "("):
                    raise NetlistError(f"instance {name}: positional or odd connection {items[position:position + 4]}")
                pin = items[position + 1][1]
                if items[position + 3] == ("symbol", ")"):
                    pins[pin] = []
                    position += 4
                    continue
                bits, position = parse_expression(items, position + 3)
                if items[position] != ("symbol", ")"):
                    raise NetlistError(f"instance {name}: unexpected {items[position]} at pin {pin}")
                pins[pin] = bits
                position += 1
            if position != len(items) - 1:
                raise NetlistError(f"instance {name}: text after the connections")
            module.instances.append((cell, name, pins))
        else:
            raise NetlistError(f"statement not read: {items[:8]}")


def read_models(path):
    directions = {}
    module = None
    with open(path) as file:
        for line in file:
            match = re.match(r"\s*module\s+(\S+?)\s*\(", line)
            if match:
                module = match.group(1)
                directions[module] = {}
                continue
            match = re.match(r"\s*(input|output)\s+(?:(?:wire|reg)\s+)?(?:\[[^]]*\]\s*)?([A-Za-z0-9_, ]+);", line)
            if match and module is not None:
                for name in match.group(2).split(","):
                    directions[module][name.strip()] = match.group(1)
    return directions


def cell_kind(cell):
    # Classify a library cell by its name: (kind, inverting)
    base = cell.split("_ASAP7")[0]
    for prefix, kind, inverting in ((r"BUFx", "buffer", False), (r"HB\d", "buffer", False),
                                    (r"INVx", "buffer", True), (r"NAND\d", "and", True),
                                    (r"AND\d", "and", False), (r"NOR\d", "or", True), (r"OR\d", "or", False)):
        if re.match(prefix, base):
            return kind, inverting
    if re.match(r"SDF", base):
        return "scan_flop", None
    if re.match(r"TIEHI", base):
        return "tie", 1
    if re.match(r"TIELO", base):
        return "tie", 0
    return "other", None


class Design:
    def __init__(self, modules, cell_directions):
        self.modules = modules
        self.cell_directions = cell_directions
        self.views = {}
        self.memo = {}

    def direction(self, cell, pin):
        if cell in self.modules:
            module = self.modules[cell]
            return module.directions.get(re.sub(r"\[\d+\]$", "", pin))
        return self.cell_directions.get(cell, {}).get(re.sub(r"\[\d+\]$", "", pin))

    def view(self, name):
        # Connections of one module, with the nets held constant in shift
        if name in self.views:
            return self.views[name]
        module = self.modules[name]
        loads = {}
        outputs = {}
        drivers = {}
        for port, direction in module.directions.items():
            if direction == "input":
                for net in bit_names(port, module.widths.get(port)):
                    drivers.setdefault(net, []).append(f"port {net}")
        for cell, instance, pins in module.instances:
            for pin, bits in pins.items():
                if cell in self.modules:
                    bits = expand(module, bits)
                    names = bit_names(pin, self.modules[cell].widths.get(pin))
                    if len(names) != len(bits):
                        raise NetlistError(f"{instance}.{pin}: {len(bits)} bits for {len(names)}")
                    pairs = zip(names, bits)
                else:
                    bits = expand(module, bits)
                    names = [pin] if len(bits) == 1 else [f"{pin}[{index}]" for index in reversed(range(len(bits)))]
                    pairs = zip(names, bits)
                for pin_name, net in pairs:
                    direction = self.direction(cell, pin_name)
                    if direction == "input":
                        loads.setdefault(net, []).append((cell, instance, pin_name))
                    elif direction == "output":
                        outputs.setdefault(instance, {})[pin_name] = net
                        drivers.setdefault(net, []).append(f"{instance}/{pin_name}")
        for left, right in module.assigns:
            left, right = expand(module, left), expand(module, right)
            if len(left) != len(right):
                raise NetlistError(f"assign of {len(right)} bits to {len(left)}")
            for target, source in zip(left, right):
                loads.setdefault(source, []).append(("assign", target, "A"))
                drivers.setdefault(target, []).append(f"assign from {source}")

        # Refuse a net with several drivers, which a simulator would resolve
        # and the trace would follow as one
        shorted = [f"{net} ({', '.join(sources)})" for net, sources in drivers.items() if len(sources) > 1]
        if shorted:
            raise NetlistError(f"{name}: {len(shorted)} nets have several drivers, first {'; '.join(shorted[:3])}")
        constants = self.shift_constants(module, loads, outputs)
        self.views[name] = (module, loads, outputs, constants)
        return self.views[name]

    def shift_constants(self, module, loads, outputs):
        constants = {"1'b0": 0, "1'b1": 1}
        pending = []
        for port, value in HELD_IN_SHIFT.items():
            if module.directions.get(port) == "input":
                constants[port] = value
                pending.append(port)
        for cell, instance, pins in module.instances:
            kind, value = cell_kind(cell)
            if kind == "tie":
                for net in outputs.get(instance, {}).values():
                    constants[net] = value
                    pending.append(net)
        pending.extend(["1'b0", "1'b1"])
        while pending:
            net = pending.pop()
            for cell, instance, pin in loads.get(net, []):
                if cell == "assign":
                    targets = [(instance, constants[net])]
                else:
                    kind, inverting = cell_kind(cell)
                    if kind != "buffer":
                        continue
                    targets = [(target, constants[net] ^ inverting) for target in outputs.get(instance, {}).values()]
                for target, value in targets:
                    if target not in constants:
                        constants[target] = value
                        pending.append(target)
        return constants

    def successors(self, module_name, net):
        # Find the chain stops reached from a net through buffers, inverters
        # and gates whose other inputs are held in shift
        module, loads, outputs, constants = self.view(module_name)
        stops = []
        seen = {net}
        pending = [(net, 0)]
        while pending:
            current, inversions = pending.pop()
            if re.fullmatch(r"scan_out(\[\d+\])?", current) and module.directions.get(re.sub(r"\[\d+\]$", "", current)) == "output":
                stops.append((("port", current), inversions))
            for cell, instance, pin in loads.get(current, []):
                if cell == "assign":
                    following = [(instance, inversions)]
                elif cell in self.modules:
                    if re.fullmatch(r"scan_in(\[\d+\])?", pin):
                        stops.append((("block", cell, instance, pin), inversions))
                    continue
                else:
                    kind, inverting = cell_kind(cell)
                    if kind == "scan_flop":
                        if pin == "SI":
                            stops.append((("flop", cell, instance), inversions))
                        continue
                    if kind not in ("buffer", "and", "or"):
                        continue
                    if kind != "buffer":
                        held = 1 if kind == "and" else 0
                        others = [bits for other, bits in self.pins_of(module, instance).items()
                                  if other != pin and self.direction(cell, other) == "input"]
                        if not all(len(bits) == 1 and constants.get(expand(module, bits)[0]) == held for bits in others):
                            continue
                    following = [(target, inversions + int(inverting)) for target in outputs.get(instance, {}).values()]
                for target, count in following:
                    if target not in seen:
                        seen.add(target)
                        pending.append((target, count))
        return stops

    def pins_of(self, module, instance):
        if not hasattr(module, "pin_index"):
            module.pin_index = {name: pins for _, name, pins in module.instances}
        return module.pin_index[instance]

    def trace(self, module_name, start):
        # Follow one chain from an input port to a scan_out port of the module
        key = (module_name, start)
        if key in self.memo:
            return self.memo[key]
        outputs = self.view(module_name)[2]
        flops = 0
        inversions = 0
        blocks = []
        visited = set()
        net = start
        while True:
            stops = self.successors(module_name, net)
            if not stops:
                raise NetlistError(f"{module_name}: chain from {start} is cut after {flops} flops at net {net}")
            if len(stops) > 1:
                names = ", ".join(str(stop[0][-1]) for stop in stops[:4])
                raise NetlistError(f"{module_name}: chain from {start} forks after {flops} flops at net {net} into {names}")
            stop, count = stops[0]
            inversions += count
            if stop[0] == "port":
                result = (stop[1], flops, inversions % 2, blocks)
                self.memo[key] = result
                return result
            if stop[0] == "flop":
                _, cell, instance = stop
                if instance in visited:
                    raise NetlistError(f"{module_name}: chain from {start} loops at {instance}")
                visited.add(instance)
                flops += 1
                outputs_of = outputs.get(instance, {})
                if "QN" in outputs_of:
                    inversions += 1
                    net = outputs_of["QN"]
                elif "Q" in outputs_of:
                    net = outputs_of["Q"]
                else:
                    raise NetlistError(f"{module_name}: scan flop {instance} drives nothing, chain from {start} is cut")
                continue
            _, cell, instance, pin = stop
            if (instance, pin) in visited:
                raise NetlistError(f"{module_name}: chain from {start} loops at {instance}/{pin}")
            visited.add((instance, pin))
            out_port, inner_flops, inner_inversions, inner_blocks = self.trace(cell, pin)
            flops += inner_flops
            inversions += inner_inversions
            blocks.append(f"{instance} ({pin} to {out_port})")
            blocks.extend(f"{instance}/{inner}" for inner in inner_blocks)
            net = outputs.get(instance, {}).get(out_port)
            if net is None:
                raise NetlistError(f"{module_name}: {instance}/{out_port} is unconnected, chain from {start} is cut")


def main():
    parser = argparse.ArgumentParser(description="Scan chain trace")
    parser.add_argument("--top", required=True)
    parser.add_argument("--models", action="append", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("netlists", nargs="+")
    arguments = parser.parse_args()
    top, netlists = arguments.top, arguments.netlists
    extra_path = f"{arguments.out}/extra_cells.v"
    chain_path = f"{arguments.out}/chains.txt"

    # Read the netlists and the cell models
    modules = {}
    for path in netlists:
        print(f"scan_chains: reading {path}", flush=True)
        try:
            with open(path) as file:
                parse_netlist(file.read(), modules)
        except OSError as error:
            fail(f"cannot read {path}: {error}")
        except (NetlistError, IndexError, ValueError) as error:
            fail(f"{path}: {error}")
    if top not in modules:
        fail(f"no module {top} in {' '.join(netlists)}")
    cell_directions = {}
    for path in arguments.models:
        try:
            cell_directions.update(read_models(path))
        except OSError as error:
            fail(f"cannot read {path}: {error}")

    # Write models of the clock gates and the cells without logic
    # Liberty gives a clock gate no function, so its latch is written here.
    missing = sorted({cell for module in modules.values() for cell, _, _ in module.instances
                      if cell not in modules and cell not in cell_directions})
    unknown = [cell for cell in missing if not re.fullmatch(r"(ICGx\w+|TAPCELL\w*|FILLER\w*|DECAP\w*)_ASAP7_75t_(L|R|SL)", cell)]
    if unknown:
        fail(f"no model for {', '.join(unknown[:10])}")
    with open(extra_path, "w") as file:
        for cell in missing:
            if cell.startswith("ICG"):
                file.write(ICG_MODEL.replace("NAME", cell))
                cell_directions[cell] = {"GCLK": "output", "ENA": "input", "SE": "input", "CLK": "input"}
            else:
                file.write(f"module {cell};\nendmodule\n\n")
                cell_directions[cell] = {}
    print(f"scan_chains: wrote {len(missing)} models to {extra_path}", flush=True)
    design = Design(modules, cell_directions)
    try:
        for name in modules:
            design.view(name)
    except NetlistError as error:
        fail(error)

    # Check that every scan flop selects its scan input in shift
    unselected = []
    for name, module_item in modules.items():
        constants = design.view(name)[3]
        for cell, instance, pins in module_item.instances:
            if cell_kind(cell)[0] == "scan_flop":
                enable = expand(module_item, pins.get("SE", []))
                if len(enable) != 1 or constants.get(enable[0]) != 1:
                    unselected.append(f"{name}/{instance}")
    if unselected:
        fail(f"{len(unselected)} scan flops have SE not held high by scan_en, first {', '.join(unselected[:3])}")

    # Trace every chain from its scan_in bit
    module = modules[top]
    if "scan_in" not in module.directions or "scan_out" not in module.directions:
        fail(f"{top} has no scan_in or scan_out port")
    width = module.widths.get("scan_in", (0, 0))
    count = abs(width[0] - width[1]) + 1
    chains = []
    problems = []
    for index in range(count):
        start = f"scan_in[{index}]" if "scan_in" in module.widths else "scan_in"
        try:
            end, flops, parity, blocks = design.trace(top, start)
        except NetlistError as error:
            problems.append(str(error))
            print(f"scan_chains: chain {index}: {error}", flush=True)
            continue
        expected = start.replace("scan_in", "scan_out")
        if end != expected:
            problems.append(f"chain {index} starts at {start} but ends at {end}")
        through = f" through {', '.join(blocks)}" if blocks else ""
        print(f"scan_chains: chain {index}: {start} to {end}{through}, {flops} flops, "
              f"{'inverting' if parity else 'not inverting'}", flush=True)
        chains.append((index, flops, parity))

    # Count the scan flops that no chain reaches
    scan_flops = {}
    for name, module_item in modules.items():
        scan_flops[name] = sum(1 for cell, _, _ in module_item.instances if cell_kind(cell)[0] == "scan_flop")
    def total(name):
        module_item = modules[name]
        return scan_flops[name] + sum(total(cell) for cell, _, _ in module_item.instances if cell in modules)
    on_chains = sum(flops for _, flops, _ in chains)
    print(f"scan_chains: {on_chains} flops on {len(chains)} chains, {total(top)} scan flops in {top}", flush=True)
    if not problems and on_chains != total(top):
        problems.append(f"{total(top) - on_chains} scan flops are on no chain")
    if problems:
        for problem in problems:
            print(f"scan_chains: FAIL {problem}", flush=True)
        sys.exit(1)

    # Write the chains for the testbench
    with open(chain_path, "w") as file:
        for index, flops, parity in chains:
            file.write(f"{index} {flops} {parity}\n")
    print(f"scan_chains: wrote {chain_path}", flush=True)


if __name__ == "__main__":
    main()
