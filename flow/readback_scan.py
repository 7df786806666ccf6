#!/usr/bin/env python3
# ===========================================================================
# readback_scan.py  scan DEF of lkc traced against the netlist
# ===========================================================================

import argparse
import os
import re
import sys
from collections import defaultdict, deque

PDK     = os.environ.get("PDK_ROOT", "/opt/pdk")
LIBERTY = [
    f"{PDK}/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib",
    f"{PDK}/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_typ_1p20V_25C.lib",
    f"{PDK}/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_typ_1p20V_25C.lib",
]

SHOWN_PER_CHAIN = 10


class Unread(Exception):
    pass


# ---------------------------------------------------------------------------
# Liberty
# ---------------------------------------------------------------------------

LIBERTY_TOKEN = re.compile(r'\s+|\\\n|/\*.*?\*/|"(?:[^"\\]|\\.)*"|[(){}:;,]|[^\s(){}:;,"\\]+', re.S)


class Group:
    def __init__(self, kind, arguments):
        self.kind = kind
        self.arguments = arguments
        self.attributes = {}
        self.groups = []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]


def unquote(text):
    return text[1:-1] if text.startswith('"') else text


def read_liberty(path):
    text = open(path).read()
    tokens = []
    lines = []
    line = 1
    position = 0
    while position < len(text):
        match = LIBERTY_TOKEN.match(text, position)
        if not match:
            raise Unread(f"{path} line {line}: unreadable text")
        token = match.group()
        if not (token.isspace() or token.startswith("/*") or token == "\\\n"):
            tokens.append(token)
            lines.append(line)
        line += token.count("\n")
        position = match.end()

    root = Group("root", [])
    stack = [root]
    index = 0
    while index < len(tokens):
        token = tokens[index]
        if token == "}":
            if len(stack) == 1:
                raise Unread(f"{path} line {lines[index]}: '}}' closes no group")
            stack.pop()
            index += 1
        elif token == ";":
            index += 1
        elif index + 1 < len(tokens) and tokens[index + 1] == ":":
            # A simple attribute ends at its semicolon or, in the SRAM
            # models, at the end of its line
            end = index + 2
            while end < len(tokens) and tokens[end] not in (";", "}") and lines[end] == lines[index]:
                end += 1
            stack[-1].attributes[token] = " ".join(unquote(value) for value in tokens[index + 2:end])
            index = end
        elif index + 1 < len(tokens) and tokens[index + 1] == "(":
            end = tokens.index(")", index)
            arguments = [unquote(value) for value in tokens[index + 2:end] if value != ","]
            if end + 1 < len(tokens) and tokens[end + 1] == "{":
                group = Group(token, arguments)
                stack[-1].groups.append(group)
                stack.append(group)
                index = end + 2
            else:
                index = end + 1
        else:
            raise Unread(f"{path}: unexpected '{token}'")
    return root


class Cell:
    def __init__(self, group):
        self.name = group.arguments[0]
        self.directions = {}
        self.functions = {}
        self.role = "logic"
        self.clock = None
        self.clock_inverted = False
        self.scan_in = None
        self.scan_out = None
        self.scan_out_inverted = False
        for pin in group.find("pin") + group.find("bus") + group.find("bundle"):
            for name in pin.arguments:
                self.directions[name] = pin.attributes.get("direction", "")
                if "function" in pin.attributes:
                    self.functions[name] = pin.attributes["function"].replace(" ", "")

        inputs = [name for name, direction in self.directions.items() if direction == "input"]
        outputs = [name for name, direction in self.directions.items() if direction == "output"]

        # Buffers and inverters
        if len(inputs) == 1 and len(outputs) == 1 and outputs[0] in self.functions:
            function = re.sub(r"[()]", "", self.functions[outputs[0]])
            self.input, self.output = inputs[0], outputs[0]
            if function == inputs[0]:
                self.role = "buffer"
            elif function in (f"!{inputs[0]}", f"{inputs[0]}'"):
                self.role = "inverter"

        # Clock gates
        if "clock_gating_integrated_cell" in group.attributes:
            for pin in group.find("pin"):
                if pin.attributes.get("clock_gate_clock_pin") == "true":
                    self.clock = pin.arguments[0]
            self.role = "clock gate"

        # Scan flops, by the pins that the test cell marks
        flops = group.find("ff")
        tests = group.find("test_cell")
        if flops and tests:
            clocked_on = flops[0].attributes.get("clocked_on", "").replace(" ", "")
            self.clock = clocked_on.lstrip("!")
            self.clock_inverted = clocked_on.startswith("!")
            for pin in tests[0].find("pin"):
                signal = pin.attributes.get("signal_type", "")
                if signal == "test_scan_in":
                    self.scan_in = pin.arguments[0]
                elif signal in ("test_scan_out", "test_scan_out_inverted"):
                    self.scan_out = pin.arguments[0]
                    self.scan_out_inverted = signal.endswith("inverted")
            if self.clock and self.scan_in and self.scan_out:
                self.role = "scan flop"

    def direction(self, pin):
        return self.directions.get(re.sub(r"\[\d+\]$", "", pin), self.directions.get(pin))


def read_cells(paths):
    cells = {}
    for path in paths:
        if not os.path.exists(path):
            raise Unread(f"no Liberty file {path}")
        for library in read_liberty(path).find("library"):
            for group in library.find("cell"):
                cells[group.arguments[0]] = Cell(group)
    return cells


# ---------------------------------------------------------------------------
# Netlist
# ---------------------------------------------------------------------------

VERILOG_TOKEN = re.compile(
    r"\s+|//[^\n]*|/\*.*?\*/|\\\S+|\d+'[bBoOdDhH][0-9a-fA-FxXzZ_?]+|[A-Za-z_][A-Za-z0-9_$]*|\d+|[()\[\]{},.;:=]",
    re.S)


class Netlist:
    def __init__(self, path, top, cells):
        self.path = path
        self.cells = cells
        self.ports = {}
        self.widths = {}
        self.instances = {}
        self.loads = defaultdict(list)
        self.drivers = defaultdict(list)
        self.tokens = self.tokenize(open(path).read())
        self.index = 0
        self.parse(top)

        for name, (cell, pins, line) in self.instances.items():
            for pin, net in pins.items():
                direction = cell.direction(pin)
                if direction is None:
                    raise Unread(f"{path} line {line}: {cell.name} has no pin {pin}")
                if net is None:
                    continue
                if direction == "input":
                    self.loads[net].append((name, pin))
                elif direction == "output":
                    self.drivers[net].append((name, pin))

    def tokenize(self, text):
        tokens = []
        line = 1
        position = 0
        while position < len(text):
            match = VERILOG_TOKEN.match(text, position)
            if not match:
                raise Unread(f"{self.path} line {line}: unreadable text")
            token = match.group()
            if not (token.isspace() or token.startswith("//") or token.startswith("/*")):
                tokens.append((token, line))
            line += token.count("\n")
            position = match.end()
        return tokens

    def peek(self):
        if self.index >= len(self.tokens):
            raise Unread(f"{self.path}: the netlist ends inside a statement")
        return self.tokens[self.index][0]

    def take(self, expected=None):
        token, line = self.tokens[self.index] if self.index < len(self.tokens) else ("end of file", 0)
        if expected is not None and token != expected:
            raise Unread(f"{self.path} line {line}: '{token}' where '{expected}' was expected")
        self.index += 1
        return token

    def line(self):
        return self.tokens[min(self.index, len(self.tokens) - 1)][1]

    def range(self):
        if self.peek() != "[":
            return None
        self.take("[")
        high = int(self.take())
        self.take(":")
        low = int(self.take())
        self.take("]")
        return high, low

    def bits(self, name, bounds):
        if bounds is None:
            return [name]
        high, low = bounds
        step = -1 if high >= low else 1
        return [f"{name}[{bit}]" for bit in range(high, low + step, step)]

    # One net for each bit of a connection, most significant first, and
    # None for a constant
    def expression(self):
        token = self.peek()
        if token == "{":
            self.take("{")
            nets = self.expression()
            while self.peek() == ",":
                self.take(",")
                nets += self.expression()
            self.take("}")
            return nets
        if token == ")":
            return []
        if re.match(r"\d", token):
            self.take()
            width = int(token.split("'")[0]) if "'" in token else 1
            return [None] * width
        name = self.take()
        if name.startswith("\\"):
            return [name]
        if self.peek() == "[":
            self.take("[")
            bit = self.take()
            if self.peek() == ":":
                raise Unread(f"{self.path} line {self.line()}: part select of {name} is not read")
            self.take("]")
            return [f"{name}[{bit}]"]
        return self.bits(name, self.widths.get(name))

    def parse(self, top):
        self.take("module")
        name = self.take()
        if name != top:
            raise Unread(f"{self.path} line {self.line()}: module {name}, not {top}")
        self.take("(")
        while self.peek() != ")":
            self.take()
        self.take(")")
        self.take(";")

        while True:
            line = self.line()
            keyword = self.take()
            if keyword == "endmodule":
                break
            if keyword in ("input", "output", "inout", "wire"):
                bounds = self.range()
                while True:
                    name = self.take()
                    self.widths[name] = bounds
                    if keyword != "wire":
                        for bit in self.bits(name, bounds):
                            self.ports[bit] = keyword
                    if self.take() == ";":
                        break
                continue
            if keyword not in self.cells:
                raise Unread(f"{self.path} line {line}: '{keyword}' is neither a declaration "
                             f"nor a cell of the Liberty files")
            instance = self.take()
            pins = {}
            self.take("(")
            while self.peek() != ")":
                self.take(".")
                pin = self.take()
                self.take("(")
                nets = self.expression()
                self.take(")")
                if len(nets) == 1:
                    pins[pin] = nets[0]
                else:
                    for offset, net in enumerate(nets):
                        pins[f"{pin}[{len(nets) - 1 - offset}]"] = net
                if self.peek() == ",":
                    self.take(",")
            self.take(")")
            self.take(";")
            self.instances[instance] = (self.cells[keyword], pins, line)

        if self.index != len(self.tokens):
            raise Unread(f"{self.path} line {self.line()}: text after endmodule")


# DEF escapes the bus brackets and the divider inside a name
def def_name(name):
    if name.startswith("\\"):
        return re.sub(r"([\[\]/])", r"\\\1", name[1:])
    return name


# ---------------------------------------------------------------------------
# Chains in the netlist
# ---------------------------------------------------------------------------

class Broken(Exception):
    pass


def scan_loads(netlist, net):
    found = []
    seen = {net}
    queue = deque([(net, 0)])
    while queue:
        net, inversions = queue.popleft()
        if re.fullmatch(r"scan_out\[\d+\]", net) and netlist.ports.get(net) == "output":
            found.append(("port", net, inversions))
        for instance, pin in netlist.loads.get(net, []):
            cell, pins, line = netlist.instances[instance]
            if cell.role == "scan flop":
                if pin == cell.scan_in:
                    found.append(("flop", instance, inversions))
            elif cell.role in ("buffer", "inverter"):
                output = pins.get(cell.output)
                if output is not None and output not in seen:
                    seen.add(output)
                    queue.append((output, inversions + (cell.role == "inverter")))
    return found


def clock_of(netlist, instance):
    cell, pins, line = netlist.instances[instance]
    net = pins.get(cell.clock)
    inversions = int(cell.clock_inverted)
    for depth in range(64):
        if net is None:
            break
        if netlist.ports.get(net) == "input":
            return f"{net}_{'falling' if inversions % 2 else 'rising'}"
        drivers = netlist.drivers.get(net, [])
        if len(drivers) != 1:
            raise Broken(f"the clock net {net} of {def_name(instance)} has {len(drivers)} drivers")
        driver, pin = drivers[0]
        driver_cell, driver_pins, driver_line = netlist.instances[driver]
        if driver_cell.role == "clock gate":
            net = driver_pins.get(driver_cell.clock)
        elif driver_cell.role in ("buffer", "inverter"):
            net = driver_pins.get(driver_cell.input)
            inversions += driver_cell.role == "inverter"
        else:
            raise Broken(f"the clock of {def_name(instance)} comes from {driver_cell.name} {def_name(driver)}")
    raise Broken(f"the clock of {def_name(instance)} reaches no input port")


def trace_chain(netlist, scan_in, name):
    members = []
    net = scan_in
    source = scan_in
    on_chain = set()
    while True:
        position = len(members)
        loads = scan_loads(netlist, net) if net is not None else []
        if len(loads) != 1:
            reached = ", ".join(def_name(item[1]) for item in loads) or "nothing"
            raise Broken(f"{name} position {position}: {def_name(source)} reaches {reached} "
                         f"instead of one scan input or scan_out port")
        kind, target, inversions = loads[0]
        if inversions % 2:
            raise Broken(f"{name} position {position}: the link from {def_name(source)} to "
                         f"{def_name(target)} is inverted, which the view cannot state")
        if kind == "port":
            return members, target
        if target in on_chain:
            raise Broken(f"{name} position {position}: {def_name(target)} is reached a second time")
        on_chain.add(target)
        cell, pins, line = netlist.instances[target]
        if cell.scan_out_inverted:
            raise Broken(f"{name} position {position}: {def_name(target)} shifts out on an inverted pin")
        members.append((def_name(target), cell.scan_in, cell.scan_out, target))
        net = pins.get(cell.scan_out)
        source = target


# ---------------------------------------------------------------------------
# Scan DEF
# ---------------------------------------------------------------------------

def read_view(path, top):
    if not os.path.exists(path):
        raise Unread(f"no scan view {path}")
    words = []
    for number, line in enumerate(open(path), 1):
        for word in line.split("#", 1)[0].split():
            words.append((word, number))
    words += [("end of file", 0)] * 2

    index = 0

    def take(expected=None):
        nonlocal index
        word, number = words[index]
        if expected is not None and word != expected:
            raise Unread(f"{path} line {number}: '{word}' where '{expected}' was expected")
        index += 1
        return word

    def peek():
        return words[index][0]

    def line():
        return words[index][1]

    header = {"VERSION": None, "DIVIDERCHAR": '"/"', "BUSBITCHARS": '"[]"', "DESIGN": top}
    chains = {}
    count = None
    while peek() != "END" or words[index + 1][0] != "DESIGN":
        number = line()
        keyword = take()
        if keyword == "end of file":
            raise Unread(f"{path} ends before END DESIGN")
        if keyword in header:
            value = take()
            if header[keyword] is not None and value != header[keyword]:
                raise Unread(f"{path} line {number}: {keyword} {value}, not {header[keyword]}")
            take(";")
        elif keyword == "UNITS":
            for expected in ("DISTANCE", "MICRONS"):
                take(expected)
            take()
            take(";")
        elif keyword == "SCANCHAINS":
            count = int(take())
            take(";")
            while peek() == "-":
                number = line()
                take("-")
                name = take()
                chain = {"name": name, "members": [], "line": number}
                while peek() != ";":
                    take("+")
                    number = line()
                    section = take()
                    if section == "PARTITION":
                        chain["partition"] = take()
                    elif section in ("START", "STOP"):
                        if peek() != "PIN":
                            raise Unread(f"{path} line {number}: {name} {section} is not a pin")
                        take("PIN")
                        chain[section.lower()] = take()
                    elif section == "ORDERED" and not chain["members"]:
                        while peek() not in ("+", ";"):
                            number = line()
                            instance = take()
                            pins = {}
                            while peek() == "(":
                                take("(")
                                direction = take()
                                if direction not in ("IN", "OUT") or direction in pins:
                                    raise Unread(f"{path} line {number}: '{direction}' in the scan pins of {instance}")
                                pins[direction] = take()
                                take(")")
                            if set(pins) != {"IN", "OUT"}:
                                raise Unread(f"{path} line {number}: {instance} lacks its IN or OUT pin")
                            chain["members"].append((instance, pins["IN"], pins["OUT"], number))
                    else:
                        raise Unread(f"{path} line {number}: '+ {section}' in {name} is not read")
                take(";")
                for part in ("partition", "start", "stop"):
                    if part not in chain:
                        raise Unread(f"{path} line {chain['line']}: {name} has no {part.upper()}")
                if chain["start"] in chains:
                    raise Unread(f"{path} line {chain['line']}: a second chain starts at {chain['start']}")
                chains[chain["start"]] = chain
            take("END")
            take("SCANCHAINS")
        else:
            raise Unread(f"{path} line {number}: '{keyword}' is not read")
    take("END")
    take("DESIGN")
    if peek() != "end of file":
        raise Unread(f"{path} line {line()}: text after END DESIGN")
    if count is None:
        raise Unread(f"{path} has no SCANCHAINS section")
    if count != len(chains):
        raise Unread(f"{path}: SCANCHAINS {count} with {len(chains)} chains")
    return chains


# ---------------------------------------------------------------------------
# Comparison
# ---------------------------------------------------------------------------

def describe(member):
    if member is None:
        return "no flop"
    return f"{member[0]} ( IN {member[1]} ) ( OUT {member[2]} )"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("view")
    parser.add_argument("--top", default="lkc")
    arguments = parser.parse_args()

    faults = []

    def fault(text):
        faults.append(text)
        print(f"FAIL  {text}")

    try:
        cells = read_cells(LIBERTY)
        netlist = Netlist(arguments.netlist, arguments.top, cells)
        view = read_view(arguments.view, arguments.top)
    except (Unread, OSError, ValueError) as error:
        print(f"FAIL  {error}")
        print("read-back scan failed")
        return 1

    scan_ins = sorted((port for port, direction in netlist.ports.items()
                       if direction == "input" and re.fullmatch(r"scan_in\[\d+\]", port)),
                      key=lambda port: int(port[8:-1]))
    if not scan_ins:
        fault(f"{arguments.netlist} has no scan_in port")
    print(f"netlist {arguments.netlist}: {len(netlist.instances)} instances, {len(scan_ins)} scan_in ports")
    print(f"view    {arguments.view}: {len(view)} chains")

    traced = set()
    broken = 0
    for scan_in in scan_ins:
        chain = view.get(scan_in)
        name = chain["name"] if chain else f"chain from {scan_in}"
        try:
            members, scan_out = trace_chain(netlist, scan_in, name)
            partitions = set()
            for position, member in enumerate(members):
                try:
                    partitions.add(clock_of(netlist, member[3]))
                except Broken as error:
                    raise Broken(f"{name} position {position}: {error}")
        except Broken as error:
            fault(str(error))
            broken += 1
            continue
        for member in members:
            if member[3] in traced:
                fault(f"{name}: {member[0]} is on another chain too")
            traced.add(member[3])
        if chain is None:
            fault(f"{name} ({len(members)} flops to {scan_out}) is not in the view")
            continue

        before = len(faults)
        if chain["stop"] != scan_out:
            fault(f"{name} stops at {chain['stop']} in the view and at {scan_out} in the netlist")
        partition = ", ".join(sorted(partitions))
        if chain["partition"] != partition:
            fault(f"{name} has PARTITION {chain['partition']} in the view, and shifts on {partition} in the netlist")
        if len(chain["members"]) != len(members):
            fault(f"{name} has {len(chain['members'])} flops in the view and {len(members)} in the netlist")
        differences = 0
        for position in range(max(len(members), len(chain["members"]))):
            listed = chain["members"][position][:3] if position < len(chain["members"]) else None
            found = members[position][:3] if position < len(members) else None
            if listed == found:
                continue
            differences += 1
            if differences > SHOWN_PER_CHAIN:
                continue
            fault(f"{name} position {position}: view {describe(listed)}, netlist {describe(found)}")
        if differences > SHOWN_PER_CHAIN:
            fault(f"{name}: {differences - SHOWN_PER_CHAIN} more positions differ")
        if len(faults) == before:
            print(f"ok    {name:8} {scan_in:12} {scan_out:12} {partition:16} {len(members):5} flops as in the view")

    for start, chain in view.items():
        if start not in scan_ins:
            fault(f"{chain['name']} starts at {start}, which is no scan_in port of the netlist")

    # Free spare flops, whose output is open, are in no chain
    scan_flops = [name for name, (cell, pins, line) in netlist.instances.items()
                  if cell.role == "scan flop" and (not name.startswith("spare_g") or pins.get("Q"))]
    missing = [name for name in scan_flops if name not in traced]
    if missing and not broken:
        fault(f"{len(missing)} of {len(scan_flops)} scan flops are on no chain, first {def_name(missing[0])}")

    if faults:
        print(f"read-back scan failed with {len(faults)} faults")
        return 1
    print(f"read-back scan passed: {len(traced)} of {len(scan_flops)} scan flops on {len(scan_ins)} chains")
    return 0


if __name__ == "__main__":
    sys.exit(main())
