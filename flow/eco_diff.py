import argparse
import fnmatch
import hashlib
import itertools
import os
import random
import re
import subprocess

parser = argparse.ArgumentParser()
parser.add_argument("--start", required=True, help="netlist of the start database")
parser.add_argument("--liberty", required=True)
parser.add_argument("--patched", required=True, help="synthesized netlist of the changed rtl")
parser.add_argument("--prefix", required=True)
parser.add_argument("--edits", required=True)
parser.add_argument("--summary", required=True)
parser.add_argument("--inserted", nargs="*", default=[], help="output ports that the layout rewires")
options = parser.parse_args()

OUTPUT_PINS = {"X", "Y", "Z", "Q", "Q_N", "GCLK", "L_HI", "L_LO"}
CLOCK_PINS = {"CLK", "A_CLK", "B_CLK"}
SCAN_PINS = {"SCD", "SCE"}
TRANSPARENT = re.compile(r"sg13g2_(buf_\d+|dlygate\w+)$")
INVERTER = re.compile(r"sg13g2_inv_\d+$")
REGISTER = re.compile(r"sg13g2_s?df\w+$|sg13g2_dll\w+$")
GATE = re.compile(r"sg13g2_s?lgcp_\d+$")
MACRO = re.compile(r"RM_IHPSG13\w+$")
PASSIVE = re.compile(r"sg13g2_(antennanp|fill_\d+|decap_\d+)$")
TIE = {"sg13g2_tiehi": "1", "sg13g2_tielo": "0"}


def is_output(pin):
    base = pin.split("[")[0]
    return base in OUTPUT_PINS or base in ("A_DOUT", "B_DOUT")


def register_key(name):
    return re.sub(r"\$_[A-Z0-9_]+_$", "", name)


def base_master(master):
    return re.sub(r"_\d+$", "", master)


# the database keeps an escaped identifier's brackets escaped, and a bus bit's plain
def database_name(name):
    if name.startswith("\\"):
        return name[1:].replace("[", "\\[").replace("]", "\\]")
    return name


class Netlist:
    def __init__(self, path):
        text = open(path).read()
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        text = re.sub(r"//[^\n]*", "", text)
        body = text[text.index(";", text.index("module")) + 1: text.rindex("endmodule")]
        self.widths = {}
        self.inputs = []
        self.outputs = []
        self.insts = {}
        self.parent = {}
        assigns = []
        for statement in self.statements(body):
            words = statement.split(None, 1)
            if not words:
                continue
            kind = words[0]
            if kind in ("input", "output", "inout", "wire", "reg"):
                match = re.match(r"(?:\[(\d+):(\d+)\]\s*)?(\\\S+|\S+)$", words[1].strip())
                msb, lsb, name = match.groups()
                name = database_name(name)
                if msb is not None:
                    self.widths[name] = (int(msb), int(lsb))
                if kind == "input":
                    self.inputs.append(name)
                elif kind == "output":
                    self.outputs.append(name)
            elif kind == "assign":
                left, right = words[1].split("=", 1)
                assigns.append((left, right))
            else:
                match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", statement, re.S)
                master, name, pins = match.groups()
                if PASSIVE.match(master):
                    continue
                connections = {}
                for pin, expression in re.findall(r"\.(\w+)\s*\(((?:[^()]|\([^()]*\))*)\)", pins):
                    bits = self.expand(expression)
                    if len(bits) == 1:
                        connections[pin] = bits[0]
                    else:
                        for index, bit in enumerate(bits):
                            connections[f"{pin}[{len(bits) - 1 - index}]"] = bit
                self.insts[database_name(name)] = (master, connections)
        self.input_bits = {bit for name in self.inputs for bit in self.expand_name(name)}
        self.output_bits = [bit for name in self.outputs for bit in self.expand_name(name)]
        for left, right in assigns:
            for a, b in zip(self.expand(left), self.expand(right)):
                self.union(a, b)

        # drivers, with the instance and pin that drive each net
        self.driver = {}
        self.loads = {}
        for name, (master, connections) in self.insts.items():
            for pin, net in connections.items():
                if net.startswith("'"):
                    continue
                if is_output(pin):
                    self.driver[self.find(net)] = (name, pin)
                else:
                    self.loads.setdefault(self.find(net), []).append((name, pin))
        self.ids = {}

    @staticmethod
    def statements(body):
        current = []
        for piece in body.split(";"):
            current.append(piece)
            joined = ";".join(current)
            if joined.count("(") == joined.count(")"):
                yield joined.strip()
                current = []

    def expand_name(self, name):
        if name in self.widths:
            msb, lsb = self.widths[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
        return [name]

    def expand(self, expression):
        expression = expression.strip()
        if not expression:
            return []
        if expression.startswith("{"):
            bits = []
            for part in self.split_concat(expression[1:-1]):
                bits.extend(self.expand(part))
            return bits
        match = re.match(r"(\d+)'([bhd])([0-9a-fA-FxzXZ]+)$", expression)
        if match:
            width, radix, digits = int(match.group(1)), match.group(2), match.group(3)
            if re.search(r"[xzXZ]", digits):
                value = 0
            else:
                value = int(digits, {"b": 2, "h": 16, "d": 10}[radix])
            return [f"'{(value >> index) & 1}" for index in range(width - 1, -1, -1)]
        match = re.match(r"(\\\S+|[A-Za-z_][\w$]*)\s*(?:\[(\d+)(?::(\d+))?\])?$", expression)
        name, first, last = match.groups()
        name = database_name(name)
        if first is None:
            return self.expand_name(name)
        if last is None:
            return [f"{name}[{first}]"]
        first, last = int(first), int(last)
        step = -1 if first >= last else 1
        return [f"{name}[{index}]" for index in range(first, last + step, step)]

    @staticmethod
    def split_concat(text):
        parts = []
        depth = 0
        current = ""
        for char in text:
            if char == "," and depth == 0:
                parts.append(current)
                current = ""
                continue
            depth += char in "{("
            depth -= char in "})"
            current += char
        parts.append(current)
        return parts

    def find(self, net):
        root = net
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while self.parent.get(net, net) != root:
            self.parent[net], net = root, self.parent[net]
        return root

    def union(self, a, b):
        a, b = self.find(a), self.find(b)
        if a != b:
            # constants and input ports stay the representative
            if b.startswith("'") or b in self.input_bits:
                a, b = b, a
            self.parent[b] = a

    @staticmethod
    def kind(master):
        if master in TIE:
            return "tie"
        if TRANSPARENT.match(master):
            return "buffer"
        if REGISTER.match(master) or GATE.match(master) or MACRO.match(master):
            return "leaf"
        return "logic"


def symmetric_key(master, pin):
    base = base_master(master).replace("sg13g2_", "")
    if pin.endswith("_N") or base.startswith("mux"):
        return pin
    if re.match(r"(and|or|nand|nor|xor|xnor)\d", base):
        return "S"
    return re.sub(r"\d+$", "", pin)


# structural ids, shared by the netlists, so that equal ids mean equal logic
table = {}
keys = []


def node(key):
    if key not in table:
        table[key] = len(keys)
        keys.append(key)
    return table[key]


# random simulation: every leaf (port, register, memory output) gets the same random word in both
# netlists, so that nets of equal function carry equal signatures whatever their structure
WIDTH = 16384
MASK = (1 << WIDTH) - 1


def leaf_word(key):
    seed = hashlib.sha256(repr(key).encode()).digest()
    return random.Random(seed).getrandbits(WIDTH)


def digest(word):
    return hashlib.blake2b(word.to_bytes(WIDTH // 8, "little"), digest_size=16).digest()


# a function that is almost constant on random words (an address decode) could match a different
# one, so only words with enough of both values identify a net
def balanced(word):
    ones = word.bit_count()
    return WIDTH // 64 <= ones <= WIDTH - WIDTH // 64


def liberty_functions(path):
    text = open(path).read()
    functions = {}
    starts = [match for match in re.finditer(r"\bcell\s*\(\s*\"?(\w+)\"?\s*\)", text)]
    for index, match in enumerate(starts):
        end = starts[index + 1].start() if index + 1 < len(starts) else len(text)
        body = text[match.end():end]
        for pin, function in re.findall(r"pin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{(?:(?!pin\s*\().)*?function\s*:\s*\"([^\"]*)\"", body, re.S):
            variables = sorted(set(re.findall(r"\b[A-Za-z_]\w*\b", function)))
            expression = function.replace("!", "~").replace("*", "&").replace("+", "|")
            expression = re.sub(r"\b([A-Za-z_]\w*)\b", r"value['\1']", expression)
            expression = re.sub(r"^\s*1\s*$", "MASK", expression)
            evaluate = eval(f"lambda value: ({expression}) & MASK")
            functions.setdefault(match.group(1), {})[pin] = (evaluate, variables)
    return functions


functions = liberty_functions(options.liberty)


def analyse(netlist, net):
    stack = [netlist.find(net)]
    values = netlist.values
    while stack:
        current = stack[-1]
        if current in values:
            stack.pop()
            continue
        if current.startswith("'"):
            values[current] = (MASK if current == "'1" else 0, node(("const", current[1])), False)
            stack.pop()
            continue
        found = netlist.driver.get(current)
        if found is None:
            if current in netlist.input_bits:
                values[current] = (leaf_word(("port", current)), node(("port", current)), False)
            else:
                values[current] = (0, node(("undriven", current)), False)
            stack.pop()
            continue
        name, pin = found
        master, connections = netlist.insts[name]
        kind = netlist.kind(master)
        if kind == "tie":
            constant = TIE[master]
            values[current] = (MASK if constant == "1" else 0, node(("const", constant)), False)
            stack.pop()
            continue
        if kind == "leaf":
            key = ("leaf", register_key(name), pin)
            values[current] = (leaf_word(key), node(key), register_key(name) in netlist.fresh)
            stack.pop()
            continue
        inputs = [(p, netlist.find(n)) for p, n in connections.items() if not is_output(p)]
        missing = [n for p, n in inputs if n not in values]
        if missing:
            stack.extend(missing)
            continue
        fresh = any(values[n][2] for p, n in inputs)
        if kind == "buffer":
            values[current] = values[inputs[0][1]]
        elif INVERTER.match(master):
            word, identity, _ = values[inputs[0][1]]
            if keys[identity][0] == "inverted":
                # an inverter pair of the repair is a buffer
                identity = keys[identity][1]
            else:
                identity = node(("inverted", identity))
            values[current] = (~word & MASK, identity, fresh)
        else:
            groups = {}
            for p, n in inputs:
                groups.setdefault(symmetric_key(master, p), []).append(values[n][1])
            key = (base_master(master), pin, tuple(sorted((g, tuple(sorted(v))) for g, v in groups.items())))
            word = functions[master][pin][0]({p: values[n][0] for p, n in inputs})
            values[current] = (word, node(key), fresh)
        stack.pop()
    return values[netlist.find(net)]


def endpoints(netlist):
    found = {}
    for name, (master, connections) in netlist.insts.items():
        if netlist.kind(master) != "leaf":
            continue
        pins = {}
        for pin, net in connections.items():
            if is_output(pin) or pin in CLOCK_PINS or (pin in SCAN_PINS and REGISTER.match(master)):
                continue
            pins[pin] = net
        found[register_key(name)] = (name, master, pins)
    return found


def clock_root(netlist, net):
    net = netlist.find(net)
    while True:
        if net in netlist.input_bits:
            return ["port", net]
        found = netlist.driver.get(net)
        if found is None:
            raise SystemExit(f"clock net {net} of a new register has no driver")
        name, pin = found
        master, connections = netlist.insts[name]
        if netlist.kind(master) == "buffer":
            net = netlist.find(connections["A"])
        elif GATE.match(master):
            return ["gate", name]
        else:
            raise SystemExit(f"clock of a new register comes from {name}/{pin}, which is no port or clock gate")


start = Netlist(options.start)
patched = Netlist(options.patched)
start_ends = endpoints(start)
patched_ends = endpoints(patched)
start.fresh = set()
patched.fresh = {key for key, (name, master, pins) in patched_ends.items()
                 if key not in start_ends and REGISTER.match(master)}
start.values = {}
patched.values = {}

# existing nets, each named by the instance and pin that drive it; logic drivers come first
by_id = {}
by_word = {}
for prefer_logic in (True, False):
    for net, (name, pin) in start.driver.items():
        if prefer_logic and start.kind(start.insts[name][0]) == "buffer":
            continue
        word, identity, _ = analyse(start, net)
        by_id.setdefault(identity, ["db", name, pin])
        if balanced(word):
            by_word.setdefault(digest(word), ["db", name, pin])
for net in sorted(start.input_bits):
    word, identity, _ = analyse(start, net)
    by_id.setdefault(identity, ["port", net])
    by_word.setdefault(digest(word), ["port", net])



def tcl(item):
    return "{" + str(item) + "}"


def tcl_list(items):
    return " ".join(tcl(item) for item in items)


# the changes, given the register inputs and the function matches that a proof has refuted
def patch(refuted_inputs, refuted_matches):
    lines = []
    summary = []
    claims = []
    count = {"cells": 0, "structure": 0, "function": 0}
    references = {}
    new_registers = {}

    # a net of the patched netlist, as an existing net of equal structure or function, or as copied
    # gates. A net that reads a new register never matches by function, since it may differ from an
    # old one only where the new register is set
    def reference(net):
        word, identity, fresh = analyse(patched, net)
        if identity in references:
            return references[identity]
        key = keys[identity]
        if identity in by_id:
            count["structure"] += 1
            references[identity] = by_id[identity]
            return references[identity]
        if key[0] == "const":
            return ["const", key[1]]
        if key[0] == "leaf":
            if key[1] in new_registers:
                return ["new", new_registers[key[1]]]
            raise SystemExit(f"register {key[1]} is in neither netlist")
        if key[0] in ("port", "undriven"):
            raise SystemExit(f"{key[0]} {key[1]} of the patched netlist is missing in the start database")
        if not fresh and balanced(word) and digest(word) in by_word and identity not in refuted_matches:
            count["function"] += 1
            references[identity] = by_word[digest(word)]
            claims.append(("match", identity, net, start_net(by_word[digest(word)])))
            return references[identity]
        root = patched.find(net)
        name, pin = patched.driver[root]
        master, connections = patched.insts[name]
        if patched.kind(master) == "buffer":
            result = reference(connections["A"])
            references[identity] = result
            return result
        count["cells"] += 1
        cell = f"{options.prefix}_cell_{count['cells']}"
        output = f"{options.prefix}_net_{count['cells']}"
        references[identity] = ["new", output]
        lines.append(f"eco_cell {tcl(cell)} {master}")
        lines.append(f"eco_net {tcl(output)}")
        lines.append(f"eco_connect {tcl(cell)} {pin} [list new {tcl(output)}]")
        for input_pin, input_net in connections.items():
            if is_output(input_pin):
                continue
            lines.append(f"eco_connect {tcl(cell)} {input_pin} [list {tcl_list(reference(input_net))}]")
        return references[identity]

    # an input changes where it reads a new register, where its function differs on the random words,
    # or where a proof refuted that it is unchanged; inputs of equal function but other structure are
    # claims for the proof
    def changed(point, start_net, patched_net):
        word, identity, fresh = analyse(patched, patched_net)
        if start_net is None or fresh or point in refuted_inputs:
            return True
        start_word, start_identity, _ = analyse(start, start_net)
        if identity == start_identity:
            return False
        if word != start_word:
            return True
        claims.append(("input", point, patched_net, start_net))
        return False

    start_nets = set(start.driver) | start.input_bits
    for key, (name, master, pins) in sorted(patched_ends.items()):
        if key not in patched.fresh:
            continue
        output = patched.find(patched.insts[name][1]["Q"])
        net = output if output not in start_nets else f"{options.prefix}_{output}"
        new_registers[key] = net
        root = clock_root(patched, patched.insts[name][1]["CLK"])
        lines.append(f"eco_register {tcl(name)} {master} {tcl(net)} [list {tcl_list(root)}]")
        summary.append(f"new {name} clock {root[0]} {root[1]}")
    for key, (name, master, pins) in sorted(patched_ends.items()):
        if key in start_ends:
            continue
        if key not in patched.fresh:
            raise SystemExit(f"new instance {name} ({master}) is no register; only registers may be added")
        for pin, net in pins.items():
            lines.append(f"eco_connect {tcl(name)} {pin} [list {tcl_list(reference(net))}]")

    # changed inputs of existing registers, clock gates and memories
    for key, (name, master, pins) in sorted(patched_ends.items()):
        if key not in start_ends:
            continue
        start_name, start_master, start_pins = start_ends[key]
        for pin, net in pins.items():
            if not changed((key, pin), start_pins.get(pin), net):
                continue
            lines.append(f"eco_reconnect {tcl(start_name)} {pin} [list {tcl_list(reference(net))}]")
            summary.append(f"changed {start_name}/{pin}")
    for key, (name, master, pins) in sorted(start_ends.items()):
        if key not in patched_ends:
            lines.append(f"eco_remove {tcl(name)}")
            summary.append(f"removed {name}")
    for bit in patched.output_bits:
        if any(fnmatch.fnmatchcase(bit, pattern) for pattern in options.inserted):
            continue
        if not changed(bit, bit, bit):
            continue
        lines.append(f"eco_output {tcl(bit)} [list {tcl_list(reference(bit))}]")
        summary.append(f"changed output {bit}")
    return lines, summary, claims, count, new_registers


def start_net(reference):
    if reference[0] == "port":
        return reference[1]
    master, connections = start.insts[reference[1]]
    return connections[reference[2]]


# cones of the claimed nets down to registers, memories and ports, as BLIF for ABC's equivalence check
def truth_table(master, pin):
    evaluate, variables = functions[master][pin]
    rows = []
    for bits in itertools.product((0, 1), repeat=len(variables)):
        if evaluate({variable: MASK if bit else 0 for variable, bit in zip(variables, bits)}) & 1:
            rows.append("".join(str(bit) for bit in bits) + " 1")
    return variables, rows


def write_cones(netlist, nets):
    body = [".names c1", "1", ".names c0"]
    names = {}
    inputs = set()
    for root in nets:
        stack = [netlist.find(root)]
        while stack:
            current = stack[-1]
            if current in names:
                stack.pop()
                continue
            found = netlist.driver.get(current)
            if current.startswith("'"):
                names[current] = "c1" if current == "'1" else "c0"
            elif found is None:
                if current in netlist.input_bits:
                    names[current] = f"i{node(('port', current))}"
                    inputs.add(names[current])
                else:
                    names[current] = "c0"
            else:
                name, pin = found
                master, connections = netlist.insts[name]
                kind = netlist.kind(master)
                if kind == "tie":
                    names[current] = "c1" if TIE[master] == "1" else "c0"
                elif kind == "leaf":
                    names[current] = f"i{node(('leaf', register_key(name), pin))}"
                    inputs.add(names[current])
                else:
                    variables = ["A"] if kind == "buffer" or INVERTER.match(master) else functions[master][pin][1]
                    pending = [netlist.find(connections[v]) for v in variables if netlist.find(connections[v]) not in names]
                    if pending:
                        stack.extend(pending)
                        continue
                    signal = f"n{len(names)}"
                    operands = " ".join(names[netlist.find(connections[v])] for v in variables)
                    body.append(f".names {operands} {signal}")
                    if kind == "buffer":
                        body.append("1 1")
                    elif INVERTER.match(master):
                        body.append("0 1")
                    else:
                        body.extend(truth_table(master, pin)[1])
                    names[current] = signal
            stack.pop()
    for index, root in enumerate(nets):
        body.append(f".names {names[netlist.find(root)]} o{index}")
        body.append("1 1")
    return inputs, body


def prove(claims, folder):
    start_inputs, start_body = write_cones(start, [claim[3] for claim in claims])
    patched_inputs, patched_body = write_cones(patched, [claim[2] for claim in claims])
    inputs = sorted(start_inputs | patched_inputs)
    outputs = [f"o{index}" for index in range(len(claims))]
    for name, body in (("start", start_body), ("patched", patched_body)):
        with open(os.path.join(folder, f"eco_proof_{name}.blif"), "w") as handle:
            handle.write(".model cones\n.inputs " + " ".join(inputs) + "\n.outputs " + " ".join(outputs) + "\n")
            handle.write("\n".join(body) + "\n.end\n")
    result = subprocess.run(["yosys-abc", "-c", f"cec -T 1200 -C 1000000 {folder}/eco_proof_start.blif "
                             f"{folder}/eco_proof_patched.blif"], capture_output=True, text=True)
    text = result.stdout + result.stderr
    with open(os.path.join(folder, "eco_proof.log"), "a") as handle:
        handle.write(text)
    if "Networks are equivalent" in text:
        return set()
    failing = set()
    for line in text.splitlines():
        # ABC names only the first three failing outputs, so every output that differs under its
        # counterexample, which it prints with the values of both networks, is refuted as well
        match = re.match(r"Verification failed for at least \d+ outputs:\s*(.*)$", line)
        if match:
            failing.update(name for name in match.group(1).split() if re.fullmatch(r"o\d+", name))
        match = re.match(r"Output (o\d+):", line)
        if match:
            failing.add(match.group(1))
        parts = re.split(r"\(eco_proof_(?:start|patched)\)", line)
        if line.startswith("INPUT:") and len(parts) == 3:
            values = [dict(re.findall(r"\b(o\d+) = 1'h([01])", part)) for part in parts[:2]]
            failing.update(name for name, value in values[0].items() if values[1].get(name, value) != value)
    if "NOT EQUIVALENT" not in text or not failing:
        raise SystemExit(f"the equivalence check of {len(claims)} claims ended undecided, see eco_proof.log")
    return {int(name[1:]) for name in failing}


# generation and proof in rounds: every match by function and every unchanged input of other
# structure is proved, and a refuted one is taken as changed in the next round
folder = os.path.dirname(os.path.abspath(options.edits))
open(os.path.join(folder, "eco_proof.log"), "w").close()
refuted_inputs = set()
refuted_matches = set()
for round in range(20):
    lines, summary, claims, count, new_registers = patch(refuted_inputs, refuted_matches)
    if not claims:
        break
    failing = prove(claims, folder)
    print(f"eco_diff: round {round}, {len(claims)} claims proved, {len(failing)} refuted")
    if not failing:
        break
    for index in failing:
        kind, item = claims[index][:2]
        if kind == "match":
            refuted_matches.add(item)
        else:
            refuted_inputs.add(item)
else:
    raise SystemExit("eco_diff: claims still refuted after 20 rounds")

with open(options.edits, "w") as handle:
    handle.write("\n".join(lines) + "\n")
with open(options.summary, "w") as handle:
    handle.write("\n".join(summary) + "\n")
    handle.write(f"registers added {len(new_registers)}\n")
    handle.write(f"cells copied {count['cells']}\n")
    handle.write(f"nets reused by structure {count['structure']}, by function {count['function']}\n")
    handle.write(f"claims proved {len(claims)}, refuted inputs {len(refuted_inputs)}, refuted matches {len(refuted_matches)}\n")
print(f"eco_diff: {len(summary)} changes, {len(new_registers)} new registers, {count['cells']} cells copied")
