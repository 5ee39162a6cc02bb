#!/usr/bin/env python3
# Scan chain tracing and report

import argparse
import json
import re
import sys

SYNC_FIRST_STAGE = re.compile(r"(^|[./])(stage1|async1|sync1)([^A-Za-z0-9]|$)")
PASS_THROUGH = re.compile(r"^sg13g2_(buf|dlygate|dlyb)")
INVERTER = re.compile(r"^sg13g2_inv")
SCAN_FLOP = re.compile(r"^sg13g2_sdf")
TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*(?:\s*\[\s*\d+\s*\])?|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|\[\s*\d+\s*:\s*\d+\s*\]|[.(){},=;]")


class TraceError(Exception):
    pass


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.widths = {}
        self.instances = []
        self.by_name = {}
        self.aliases = {}

    def canonical(self, net):
        while net in self.aliases:
            net = self.aliases[net]
        return net

    def bits(self, name):
        # bus bits, MSB first
        if name in self.widths:
            high, low = self.widths[name]
            step = -1 if high >= low else 1
            return [f"{name}[{index}]" for index in range(high, low + step, step)]
        return [name]


def normalize(token):
    if token.startswith("\\"):
        return token
    return re.sub(r"\s+", "", token)


def parse_expression(tokens, position, module):
    # net, bus, constant or concatenation
    token = tokens[position]
    if token == ")":
        return [], position
    if token == "{":
        nets = []
        position += 1
        while tokens[position] != "}":
            if tokens[position] == ",":
                position += 1
                continue
            part, position = parse_expression(tokens, position, module)
            nets.extend(part)
        return nets, position + 1
    token = normalize(token)
    if re.match(r"^\d+'", token):
        width = int(token.split("'")[0])
        return [f"const:{token}"] * width, position + 1
    if token.startswith("\\") or "[" in token:
        return [token], position + 1
    return module.bits(token), position + 1


def parse_netlists(paths):
    modules = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)
        tokens = TOKEN.findall(text)
        position = 0
        module = None
        while position < len(tokens):
            token = tokens[position]
            if token == "module":
                module = Module(tokens[position + 1])
                modules[module.name] = module
                while tokens[position] != ";":
                    position += 1
                position += 1
                continue
            if token == "endmodule":
                module = None
                position += 1
                continue
            statement_end = position
            while tokens[statement_end] != ";":
                statement_end += 1
            statement = tokens[position:statement_end]
            position = statement_end + 1
            if module is None or not statement:
                continue
            keyword = statement[0]
            if keyword in ("input", "output", "inout", "wire", "reg"):
                width = None
                names = []
                for part in statement[1:]:
                    if part.startswith("["):
                        high, low = re.findall(r"\d+", part)
                        width = (int(high), int(low))
                    elif part != ",":
                        names.append(normalize(part))
                for name in names:
                    if width:
                        module.widths[name] = width
                    if keyword != "wire" and keyword != "reg":
                        module.ports[name] = keyword
                continue
            if keyword == "assign":
                equals = statement.index("=")
                left, _ = parse_expression(statement, 1, module)
                right, _ = parse_expression(statement, equals + 1, module)
                for target, source in zip(left, right):
                    if target != source:
                        module.aliases[target] = source
                continue
            if len(statement) >= 3 and statement[2] == "(":
                cell = statement[0]
                name = normalize(statement[1])
                pins = {}
                index = 3
                while index < len(statement) - 1:
                    if statement[index] == ".":
                        pin = statement[index + 1]
                        nets, index = parse_expression(statement, index + 3, module)
                        pins[pin] = nets
                    index += 1
                module.instances.append((cell, name, pins))
                module.by_name[name] = (cell, pins)
    return modules


def pin_bits(modules, cell, pin, nets):
    # expand hard-block pin buses
    if cell in modules and len(nets) > 1:
        bits = modules[cell].bits(pin)
        return dict(zip(bits, nets))
    return {pin: nets[0]} if nets else {}


class Tracer:
    def __init__(self, modules, cell_ports):
        self.modules = modules
        self.cell_ports = cell_ports
        self.cache = {}
        self.indexed = {}
        self.covered = {}

    # index pins by net
    def index(self, module):
        if module.name in self.indexed:
            return self.indexed[module.name]
        sinks = {}
        outputs = {}
        for cell, name, pins in module.instances:
            directions = self.modules[cell].ports if cell in self.modules else self.cell_ports.get(cell, {})
            for pin, nets in pins.items():
                for bit, net in pin_bits(self.modules, cell, pin, nets).items():
                    net = module.canonical(net)
                    base = bit.split("[")[0]
                    if directions.get(base) == "output":
                        outputs[(name, bit)] = net
                    else:
                        sinks.setdefault(net, []).append((cell, name, bit))
        self.indexed[module.name] = (sinks, outputs)
        return sinks, outputs

    def forward(self, module, net, follow_inverters=True):
        # nets behind buffers, with polarity
        sinks, outputs = self.index(module)
        reached = {net: 0}
        queue = [net]
        while queue:
            current = queue.pop()
            for cell, name, pin in sinks.get(current, []):
                if PASS_THROUGH.match(cell) and pin == "A":
                    inverted = reached[current]
                elif follow_inverters and INVERTER.match(cell) and pin == "A":
                    inverted = 1 - reached[current]
                else:
                    continue
                driven = outputs.get((name, "X" if PASS_THROUGH.match(cell) else "Y"))
                if driven is not None and driven not in reached:
                    reached[driven] = inverted
                    queue.append(driven)
        return reached

    def enable_nets(self, module, port):
        reached = self.forward(module, module.canonical(port), follow_inverters=False)
        return set(reached)

    def chain(self, module_name, scan_in, scan_out, scan_enable):
        key = (module_name, scan_in, scan_out)
        if key not in self.cache:
            seen = set()
            try:
                self.cache[key] = self.follow(module_name, scan_in, scan_out, scan_enable, seen)
            finally:
                self.covered.setdefault(module_name, set()).update(seen)
        return self.cache[key]

    def follow(self, module_name, scan_in, scan_out, scan_enable, seen):
        module = self.modules[module_name]
        sinks, outputs = self.index(module)
        enable = self.enable_nets(module, scan_enable)
        out_net = module.canonical(scan_out)
        port_nets = {module.canonical(bit): bit for name, direction in module.ports.items() if direction == "output" for bit in module.bits(name)}
        drivers = {driven: name for (name, _), driven in outputs.items()}
        tied = out_net.startswith("const:") or module.by_name.get(drivers.get(out_net), ("",))[0].startswith("sg13g2_tie")
        net = module.canonical(scan_in)
        length = 0
        inverted = 0
        last = None
        problems = []
        while True:
            # find the next chain step
            reached = self.forward(module, net)
            steps = []
            for reached_net, polarity in reached.items():
                if reached_net == out_net:
                    steps.append(("out", None, None, polarity))
                elif reached_net in port_nets:
                    steps.append(("port", port_nets[reached_net], None, polarity))
                for cell, name, pin in sinks.get(reached_net, []):
                    if SCAN_FLOP.match(cell) and pin == "SCD":
                        steps.append(("flop", name, cell, polarity))
                    elif cell in self.modules and pin.startswith("scan_in["):
                        steps.append(("block", name, (cell, pin), polarity))
            chain_steps = [step for step in steps if step[0] != "port"]
            if not chain_steps:
                others = [step[1] for step in steps if step[0] == "port"]
                if length == 0:
                    tie = f", {scan_out} is tied off" if tied else ""
                    raise TraceError(f"missing, {scan_in} reaches no scan flop{tie}")
                if others:
                    raise TraceError(f"reaches {others[0]} instead of {scan_out} after {length} flops")
                raise TraceError(f"broken after {length} flops, no scan data pin follows {last}")
            if len(chain_steps) > 1:
                names = ", ".join(str(step[1]) for step in chain_steps[:3])
                raise TraceError(f"forks after {last or scan_in} into {names}")
            kind, name, detail, polarity = chain_steps[0]
            inverted ^= polarity
            if kind == "out":
                break
            if name in seen:
                raise TraceError(f"loops back to {name} after {length} flops")
            seen.add(name)
            # step over flop or tile
            if kind == "flop":
                pins = module.by_name[name][1]
                sce = module.canonical(pins["SCE"][0]) if pins.get("SCE") else None
                if sce not in enable:
                    problems.append(f"{name} takes SCE from {sce}, not from {scan_enable}")
                length += 1
                last = name
                q_net = module.canonical(pins["Q"][0]) if pins.get("Q") else None
                if q_net is None:
                    raise TraceError(f"{name} has no Q net")
                net = q_net
                last_q = q_net
            else:
                cell, pin = detail
                index = pin[len("scan_in"):]
                pins = module.by_name[name][1]
                enable_pin = pin_bits(self.modules, cell, "scan_en", pins.get("scan_en", []))
                if module.canonical(enable_pin.get("scan_en", "")) not in enable:
                    problems.append(f"{name} takes scan_en from outside the scan enable tree")
                inner = self.chain(cell, f"scan_in{index}", f"scan_out{index}", "scan_en")
                length += inner["length"]
                inverted ^= inner["inverted"]
                last = f"{name}.{inner['last']}"
                last_q = inner["last_q"]
                net = module.canonical(pin_bits(self.modules, cell, "scan_out", pins["scan_out"])[f"scan_out{index}"])
        if last is None:
            raise TraceError(f"{scan_in} runs straight to {scan_out} without a flop")
        if SYNC_FIRST_STAGE.search(last) or SYNC_FIRST_STAGE.search(last_q):
            problems.append(f"ends on a synchronizer's first stage, {last}")
        if problems:
            more = f" and {len(problems) - 1} more" if len(problems) > 1 else ""
            raise TraceError(problems[0] + more)
        return {"length": length, "inverted": inverted, "last": last.replace("\\", ""), "last_q": last_q}


def trace(arguments):
    cells = parse_netlists([arguments.cells])
    cell_ports = {name: module.ports for name, module in cells.items()}
    modules = parse_netlists(arguments.netlists)
    if arguments.level not in modules:
        print(f"scan: {arguments.level} is not in {' '.join(arguments.netlists)}")
        return 1
    top = modules[arguments.level]
    if "scan_in" not in top.widths or "scan_out" not in top.widths:
        print(f"scan: {arguments.level} has no scan_in and scan_out buses")
        return 1

    # trace every chain
    tracer = Tracer(modules, cell_ports)
    chains = []
    for index in range(top.widths["scan_in"][0] + 1):
        entry = {"chain": index}
        try:
            entry.update(tracer.chain(arguments.level, f"scan_in[{index}]", f"scan_out[{index}]", "scan_en"))
        except TraceError as error:
            entry.update({"length": 0, "inverted": 0, "error": str(error).replace("\\", "")})
        chains.append(entry)
        state = entry.get("error") or f"{entry['length']} flops, ending on {entry['last']}"
        print(f"scan: traced chain {index}: {state}")

    # Every scan flop must be on a chain. A flop that a swapped SCD has cut
    # out of its chain leaves a chain that is continuous but short.
    orphans = []
    for name, module in modules.items():
        flops = [instance for cell, instance, pins in module.instances if SCAN_FLOP.match(cell)]
        if name != arguments.level and name not in tracer.covered:
            continue
        missed = [flop for flop in flops if flop not in tracer.covered.get(name, set())]
        if missed:
            orphans.append({"module": name, "count": len(missed), "example": missed[0].replace("\\", "")})
            print(f"scan: {len(missed)} of {len(flops)} scan flops of {name} are on no chain, for example {orphans[-1]['example']}")
    with open(arguments.json, "w") as handle:
        json.dump({"chains": chains, "orphans": orphans}, handle, indent=1)
    with open(arguments.lengths, "w") as handle:
        for entry in chains:
            handle.write(f"{entry['length']} {entry['inverted']}\n")
    return 0


def report(arguments):
    with open(arguments.json) as handle:
        traced = json.load(handle)
    chains = traced["chains"]

    # read the shifted lengths
    shifted = {}
    with open(arguments.log) as handle:
        for line in handle:
            match = re.match(r"^scan_tb: chain (\d+) length (-?\d+) errors (\d+)$", line.strip())
            if match:
                shifted[int(match.group(1))] = (int(match.group(2)), int(match.group(3)))

    # judge each chain
    failures = 0
    for entry in chains:
        index = entry["chain"]
        ports = f"scan_in[{index}] -> scan_out[{index}]"
        problems = []
        if "error" in entry:
            problems.append(entry["error"])
        if index not in shifted:
            problems.append("no result from the simulation")
            measured = "-"
        else:
            length, errors = shifted[index]
            measured = str(length) if length >= 0 else "none"
            if length < 0:
                problems.append("the marker never came out")
            elif "error" not in entry and length != entry["length"]:
                problems.append(f"shifted length {length} differs from the traced {entry['length']}")
            if length >= 0 and errors:
                problems.append(f"{errors} pattern bits wrong")
        length_traced = str(entry["length"]) if "error" not in entry else "-"
        verdict = "PASS" if not problems else "FAIL (" + "; ".join(problems) + ")"
        print(f"scan: chain {index:2d} {ports:28s} traced {length_traced:>5s} shifted {measured:>5s} {verdict}")
        failures += bool(problems)
    for entry in traced["orphans"]:
        print(f"scan: {entry['count']} scan flops of {entry['module']} are on no chain, for example {entry['example']} FAIL")
    if failures or traced["orphans"]:
        lost = sum(entry["count"] for entry in traced["orphans"])
        off_chain = f", {lost} scan flops on no chain" if lost else ""
        print(f"scan: FAIL, {failures} of {len(chains)} chains{off_chain}")
        return 1
    print(f"scan: PASS, {len(chains)} chains")
    return 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    trace_parser = commands.add_parser("trace")
    trace_parser.add_argument("--level", required=True)
    trace_parser.add_argument("--cells", required=True)
    trace_parser.add_argument("--json", required=True)
    trace_parser.add_argument("--lengths", required=True)
    trace_parser.add_argument("netlists", nargs="+")
    report_parser = commands.add_parser("report")
    report_parser.add_argument("--json", required=True)
    report_parser.add_argument("--log", required=True)
    arguments = parser.parse_args()
    return trace(arguments) if arguments.command == "trace" else report(arguments)


if __name__ == "__main__":
    sys.exit(main())
