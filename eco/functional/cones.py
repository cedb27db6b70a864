#!/usr/bin/env python3
# ============================================================================
# cones.py: changed register cones between two synthesized netlists
# ============================================================================
#
# Usage: cones.py OLD.v NEW.v --lef-dir DIR --liberty-dir DIR --work DIR --patch OUT.tsv

import argparse
import glob
import os
import re
import subprocess
import sys
from collections import defaultdict, deque

SEQUENTIAL = re.compile(r"^(DFF|SDF|ICG|DHL|DLL)")
CLOCK_PINS = {"CLK"}
FLAVOURS   = ("L", "R", "SL")
LIB_VT     = {"L": "LVT", "R": "RVT", "SL": "SLVT"}


# ============================================================================
# Netlist reading
# ============================================================================

TOKEN = re.compile(r"\\\S+|[A-Za-z_$][A-Za-z0-9_$]*|\d+'[bhd][0-9a-fA-FxzXZ]+|\d+|[()\[\]{}.,;:=#]")


def tokens(text):
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    return [token[1:] if token.startswith("\\") else token for token in TOKEN.findall(text)]


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []                 # (direction, bit)
        self.widths = {}
        self.assigns = []               # (lhs bits, rhs bits)
        self.cells = {}                 # name -> (type, {pin: [bits]})
        self.text = ""


def read_bits(stream, widths):
    """One connection expression as a list of bits, most significant first."""
    token = stream.popleft()
    if token == "{":
        bits = []
        while stream[0] != "}":
            bits += read_bits(stream, widths)
            if stream[0] == ",":
                stream.popleft()
        stream.popleft()
        return bits
    constant = re.match(r"(\d+)'([bhd])([0-9a-fA-FxzXZ]+)$", token)
    if constant:
        size, base, digits = int(constant.group(1)), constant.group(2), constant.group(3)
        value = int(digits, {"b": 2, "h": 16, "d": 10}[base])
        return ["1'b%d" % ((value >> index) & 1) for index in reversed(range(size))]
    if stream and stream[0] == "[":
        stream.popleft()
        high = int(stream.popleft())
        low = high
        if stream[0] == ":":
            stream.popleft()
            low = int(stream.popleft())
        stream.popleft()
        step = -1 if high >= low else 1
        return ["%s[%d]" % (token, index) for index in range(high, low + step, step)]
    if token in widths and widths[token] is not None:
        high, low = widths[token]
        step = -1 if high >= low else 1
        return ["%s[%d]" % (token, index) for index in range(high, low + step, step)]
    return [token]


def read_netlist(path):
    text = open(path).read()
    modules = {}
    for match in re.finditer(r"^module\s+(.*?)^endmodule", text, re.M | re.S):
        stream = deque(tokens(match.group(0)))
        stream.popleft()
        module = Module(stream.popleft())
        module.text = re.sub(r"\(\*.*?\*\)", "", match.group(0), flags=re.S)
        while stream.popleft() != ";":
            pass
        while stream:
            word = stream.popleft()
            if word == "endmodule":
                break
            if word in ("input", "output", "inout", "wire"):
                width = None
                if stream[0] == "[":
                    stream.popleft()
                    high = int(stream.popleft())
                    stream.popleft()
                    low = int(stream.popleft())
                    stream.popleft()
                    width = (high, low)
                names = []
                while stream[0] != ";":
                    token = stream.popleft()
                    if token != ",":
                        names.append(token)
                stream.popleft()
                for name in names:
                    if word != "wire" or name not in module.widths:
                        module.widths[name] = width
                    if word != "wire":
                        bits = read_bits(deque([name]), module.widths)
                        module.ports += [(word, bit) for bit in bits]
            elif word == "assign":
                left = read_bits(stream, module.widths)
                assert stream.popleft() == "="
                right = read_bits(stream, module.widths)
                assert stream.popleft() == ";"
                if len(left) != len(right):
                    raise SystemExit("cones: %s: assign of %d bits from %d" % (module.name, len(left), len(right)))
                module.assigns.append((left, right))
            else:
                kind, name = word, stream.popleft()
                if name == "#":
                    raise SystemExit("cones: %s: parameterized instance of %s" % (module.name, kind))
                assert stream.popleft() == "("
                pins = {}
                while stream[0] != ")":
                    if stream[0] == ",":
                        stream.popleft()
                        continue
                    assert stream.popleft() == "."
                    pin = stream.popleft()
                    assert stream.popleft() == "("
                    pins[pin] = read_bits(stream, module.widths) if stream[0] != ")" else []
                    assert stream.popleft() == ")"
                stream.popleft()
                assert stream.popleft() == ";"
                module.cells[name] = (kind, pins)
        modules[module.name] = module
    return modules


def normalized(module):
    return re.sub(r"\s+", " ", module.text).strip()


# ============================================================================
# Cell library
# ============================================================================

def pin_directions(lef_dir):
    directions = {}
    for path in glob.glob(os.path.join(lef_dir, "asap7sc7p5t_28_*_1x_220121a.lef")):
        text = open(path).read()
        for macro in re.finditer(r"MACRO (\S+)(.*?)END \1", text, re.S):
            pins = {}
            for pin in re.finditer(r"PIN (\S+)(.*?)END \1", macro.group(2), re.S):
                direction = re.search(r"DIRECTION (\w+)", pin.group(2))
                use = re.search(r"USE (\w+)", pin.group(2))
                if use and use.group(1) in ("POWER", "GROUND"):
                    continue
                pins[pin.group(1)] = direction.group(1) if direction else "INPUT"
            directions[macro.group(1)] = pins
    return directions


# ============================================================================
# Flattened view of the changed module
# ============================================================================

class Flat:
    """The module with its submodules inlined, assigns merged, and its
    sequential cells as cut points: their data inputs are compare points,
    their outputs leaves."""

    def __init__(self, modules, top, directions):
        self.parent = {}
        self.cells = {}
        self.inputs = []
        self.outputs = []
        self.directions = directions
        module = modules[top]
        for direction, bit in module.ports:
            (self.inputs if direction == "input" else self.outputs).append(bit)
        self.inline(modules, module, "", {})
        self.driver = {}
        for name, (kind, pins) in self.cells.items():
            for pin, bit in pins.items():
                if self.directions[kind].get(pin) == "OUTPUT":
                    net = self.find(bit)
                    if net in self.driver:
                        raise SystemExit("cones: %s driven twice" % net)
                    self.driver[net] = (name, pin)

    def find(self, bit):
        while self.parent.get(bit, bit) != bit:
            bit = self.parent[bit]
        return bit

    def union(self, left, right):
        left, right = self.find(left), self.find(right)
        if left == right:
            return
        # Constants and the shorter name stay the representative
        if right.startswith("1'b") or (not left.startswith("1'b") and (len(right), right) < (len(left), left)):
            left, right = right, left
        self.parent[right] = left

    def inline(self, modules, module, prefix, binding):
        def bit_name(bit):
            if bit.startswith("1'b"):
                return bit
            return binding.get(bit, prefix + bit)

        for left, right in module.assigns:
            for target, source in zip(left, right):
                self.union(bit_name(target), bit_name(source))
        for name, (kind, pins) in module.cells.items():
            if kind in modules:
                child = modules[kind]
                inner = {}
                for direction, port in child.ports:
                    base = re.sub(r"\[\d+\]$", "", port)
                    bits = pins.get(base, [])
                    ports_of_base = [p for d, p in child.ports if re.sub(r"\[\d+\]$", "", p) == base]
                    if len(bits) != len(ports_of_base):
                        raise SystemExit("cones: %s%s: port %s has %d bits connected" % (prefix, name, base, len(bits)))
                    inner[port] = bit_name(bits[ports_of_base.index(port)])
                self.inline(modules, child, prefix + name + "/", inner)
            else:
                if kind not in self.directions:
                    raise SystemExit("cones: cell %s of %s%s is not in the kit's LEF" % (kind, prefix, name))
                connections = {}
                for pin, bits in pins.items():
                    if len(bits) != 1:
                        raise SystemExit("cones: %s%s/%s has %d bits" % (prefix, name, pin, len(bits)))
                    connections[pin] = bit_name(bits[0])
                self.cells[prefix + name] = (kind, connections)

    def sequential(self, name):
        return bool(SEQUENTIAL.match(self.cells[name][0]))

    def compare_points(self):
        """Data inputs of sequential cells, and output ports."""
        points = {}
        for name, (kind, pins) in self.cells.items():
            if not self.sequential(name):
                continue
            for pin, bit in pins.items():
                if self.directions[kind].get(pin) == "INPUT" and pin not in CLOCK_PINS:
                    points["d:%s:%s" % (name, pin)] = self.find(bit)
        for bit in self.outputs:
            points["o:%s" % bit] = self.find(bit)
        return points

    def leaves(self):
        found = {}
        for name, (kind, pins) in self.cells.items():
            if not self.sequential(name):
                continue
            for pin, bit in pins.items():
                if self.directions[kind].get(pin) == "OUTPUT":
                    found[self.find(bit)] = "q:%s:%s" % (name, pin)
        for bit in self.inputs:
            found[self.find(bit)] = "i:%s" % bit
        return found

    def signatures(self):
        """Structure of each net's cone in terms of the leaves: nets of equal
        signature in two versions compute the same function."""
        leaves = self.leaves()
        memo = {}

        def signature(net):
            net = self.find(net)
            if net not in memo:
                if net in leaves:
                    memo[net] = ("leaf", leaves[net])
                elif net.startswith("1'b") or net not in self.driver:
                    memo[net] = ("constant", net)
                else:
                    name, pin = self.driver[net]
                    kind, pins = self.cells[name]
                    if self.sequential(name):
                        memo[net] = ("leaf", name, pin)
                    else:
                        memo[net] = (kind, pin, tuple(sorted((other, signature(bit)) for other, bit in pins.items()
                                                             if self.directions[kind].get(other) == "INPUT")))
            return memo[net]

        found = {}
        for name, (kind, pins) in sorted(self.cells.items()):
            if self.sequential(name):
                continue
            for pin, bit in sorted(pins.items()):
                if self.directions[kind].get(pin) == "OUTPUT":
                    found.setdefault(signature(bit), (name, pin))
        return found, signature

    def cone(self, net, leaves, reused=()):
        """Combinational cells behind a net, back to leaves, constants and
        reused nets."""
        seen = set()
        order = []
        stack = [net]
        while stack:
            net = stack.pop()
            if net in leaves or net in reused or net.startswith("1'b"):
                continue
            if net not in self.driver:
                raise SystemExit("cones: net %s has no driver and is no leaf" % net)
            name, _ = self.driver[net]
            if name in seen:
                continue
            if self.sequential(name):
                raise SystemExit("cones: sequential cell %s reached without its leaf" % name)
            seen.add(name)
            order.append(name)
            kind, pins = self.cells[name]
            for pin, bit in pins.items():
                if self.directions[kind].get(pin) == "INPUT":
                    stack.append(self.find(bit))
        return order


# ============================================================================
# Equivalence of each compare point
# ============================================================================

def write_combinational(flat, name, keys, path, tag):
    """The module as logic between leaves and compare points, with ports
    named by the key indices, so that both versions share their port names."""
    leaves = flat.leaves()
    nets = {}

    def net(bit):
        bit = flat.find(bit)
        if bit.startswith("1'b"):
            return bit
        if bit not in nets:
            nets[bit] = "%s_n%d" % (tag, len(nets))
        return nets[bit]

    lines = []
    ports = []
    for bit, key in leaves.items():
        ports.append(("input", "k%d" % keys[key]))
        lines.append("  assign %s = k%d;" % (net(bit), keys[key]))
    for key, bit in flat.compare_points().items():
        ports.append(("output", "k%d" % keys[key]))
        lines.append("  assign k%d = %s;" % (keys[key], net(bit)))
    for index, (cell, (kind, pins)) in enumerate(sorted(flat.cells.items())):
        if flat.sequential(cell):
            continue
        connections = ", ".join(".%s(%s)" % (pin, net(bit)) for pin, bit in sorted(pins.items()))
        lines.append("  %s %s_c%d (%s);" % (kind, tag, index, connections))
    with open(path, "w") as handle:
        handle.write("module %s (%s);\n" % (name, ", ".join(port for _, port in ports)))
        for direction, port in ports:
            handle.write("  %s %s;\n" % (direction, port))
        for wire in sorted(set(nets.values())):
            handle.write("  wire %s;\n" % wire)
        handle.write("\n".join(lines) + "\n")
        handle.write("endmodule\n")


def unproven_points(old, new, liberty_dir, work):
    old_keys = set(old.leaves().values()) | set(old.compare_points())
    new_keys = set(new.leaves().values()) | set(new.compare_points())
    if old_keys != new_keys:
        only_old = sorted(old_keys - new_keys)
        only_new = sorted(new_keys - new_keys)
        raise SystemExit("cones: the registers or ports differ: only in the old netlist %s, only in the new %s"
                         % (only_old[:10], sorted(new_keys - old_keys)[:10]))
    keys = {key: index for index, key in enumerate(sorted(old_keys))}
    names = {index: key for key, index in keys.items()}
    write_combinational(old, "gold", keys, os.path.join(work, "gold.v"), "old")
    write_combinational(new, "gate", keys, os.path.join(work, "gate.v"), "new")
    libraries = []
    for flavour in FLAVOURS:
        for group in ("AO", "INVBUF", "OA", "SIMPLE"):
            libraries += glob.glob(os.path.join(liberty_dir, "asap7sc7p5t_%s_%s_TT_nldm_*.lib*" % (group, LIB_VT[flavour])))
    script = ["read_liberty -ignore_miss_func %s" % path for path in sorted(libraries)]
    script += ["read_verilog %s" % os.path.join(work, "gold.v"),
               "read_verilog %s" % os.path.join(work, "gate.v"),
               "flatten", "opt_clean",
               "equiv_make gold gate equiv", "hierarchy -top equiv",
               "equiv_simple", "equiv_status"]
    with open(os.path.join(work, "equiv.ys"), "w") as handle:
        handle.write("\n".join(script) + "\n")
    result = subprocess.run(["yosys", "-q", "-l", os.path.join(work, "equiv.log"), "-s", os.path.join(work, "equiv.ys")],
                            stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True, env=dict(os.environ, TMPDIR="/tmp"))
    if result.returncode != 0:
        raise SystemExit("cones: yosys failed:\n%s" % result.stdout[-3000:])
    log = open(os.path.join(work, "equiv.log")).read()
    total = re.search(r"Found (\d+) \$equiv cells in equiv", log)
    summary = re.search(r"Of those cells (\d+) are proven and (\d+) are unproven", log)
    if not total:
        raise SystemExit("cones: no equiv_status summary in %s/equiv.log" % work)
    compared = int(total.group(1))
    unproven = set()
    for match in re.finditer(r"Unproven \$equiv \S+: \\?k(\d+)_gold \\?k(\d+)_gate", log):
        unproven.add(names[int(match.group(1))])
    expected = int(summary.group(2)) if summary else 0
    if len(unproven) != expected:
        raise SystemExit("cones: %d unproven points reported, %d read from %s/equiv.log" % (expected, len(unproven), work))
    outputs = {key for key in keys if not key.startswith(("q:", "i:"))}
    if compared < len(outputs):
        raise SystemExit("cones: %d compare points, only %d compared" % (len(outputs), compared))
    return sorted(unproven), len(outputs)


# ============================================================================
# Patch
# ============================================================================

def main():
    parser = argparse.ArgumentParser(description="Changed register cones between two synthesized netlists.")
    parser.add_argument("old")
    parser.add_argument("new")
    parser.add_argument("--lef-dir", required=True)
    parser.add_argument("--liberty-dir", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--patch", required=True)
    parser.add_argument("--rtl-module", required=True, help="the RTL module whose source changed")
    parser.add_argument("--synth", required=True, help="the netlist of the corrected RTL, written")
    parser.add_argument("--def", dest="def_file", required=True, help="DEF of the layout, for the cells it still has")
    parser.add_argument("--prefix", default="eco22")
    arguments = parser.parse_args()
    os.makedirs(arguments.work, exist_ok=True)

    old_modules = read_netlist(arguments.old)
    new_modules = read_netlist(arguments.new)
    if set(old_modules) != set(new_modules):
        raise SystemExit("cones: the module lists differ")

    # The changed RTL module and the modules inside it are taken from the
    # new synthesis, the rest from the old one. Synthesis of the whole new
    # RTL also restructures unchanged modules (other names reach ABC), which
    # would make their cells differ from the layout's for no change of
    # function.
    matches = [name for name in old_modules if name.split("$")[0] == arguments.rtl_module]
    if len(matches) != 1:
        raise SystemExit("cones: %d synthesized modules of %s" % (len(matches), arguments.rtl_module))
    module = matches[0]
    taken = []
    pending = [module]
    while pending:
        name = pending.pop()
        taken.append(name)
        pending += sorted({kind for kind, _ in new_modules[name].cells.values() if kind in new_modules} - set(taken))
    if old_modules[module].ports != new_modules[module].ports:
        raise SystemExit("cones: the ports of %s changed" % module)
    instances = [(parent, name) for parent, body in old_modules.items()
                 for name, (kind, _) in body.cells.items() if kind == module]
    if len(instances) != 1:
        raise SystemExit("cones: %s has %d instances" % (module, len(instances)))
    parents = [name for name in old_modules
               if not any(kind == name for body in old_modules.values() for kind, _ in body.cells.values())]
    if instances[0][0] not in parents:
        raise SystemExit("cones: %s is not instantiated by the top module" % module)
    prefix = instances[0][1] + "/"
    changed = [name for name in taken if normalized(old_modules[name]) != normalized(new_modules[name])]
    print("cones: %s and %d modules inside it taken from the new synthesis, %d of them changed"
          % (module, len(taken) - 1, len(changed)))

    old_text = open(arguments.old).read()
    new_text = open(arguments.new).read()
    spliced = old_text
    for name in taken:
        pattern = r"^module\s+\\?%s\s*\(.*?^endmodule\n" % re.escape(name)
        old_body = re.search(pattern, spliced, re.M | re.S)
        new_body = re.search(pattern, new_text, re.M | re.S)
        if not old_body or not new_body:
            raise SystemExit("cones: module %s not found for the splice" % name)
        spliced = spliced[:old_body.start()] + new_body.group(0) + spliced[old_body.end():]
    with open(arguments.synth, "w") as handle:
        handle.write(spliced)
    if set(read_netlist(arguments.synth)) != set(old_modules):
        raise SystemExit("cones: the spliced netlist lost a module")
    print("cones: netlist of the corrected RTL written to %s" % arguments.synth)

    directions = pin_directions(arguments.lef_dir)
    old = Flat(old_modules, module, directions)
    new = Flat(new_modules, module, directions)
    unproven, compared = unproven_points(old, new, arguments.liberty_dir, arguments.work)
    print("cones: %d compare points, %d changed" % (compared, len(unproven)))
    for key in unproven:
        print("cones: changed %s" % key)

    # The new cones, each cell once. A net whose cone has the same structure
    # as one of the old netlist's reuses that net's gates in the database.
    leaves = new.leaves()
    old_signatures, _ = old.signatures()
    _, new_signature = new.signatures()
    placed = set()
    def_nets = set()
    section = None
    with open(arguments.def_file) as handle:
        for line in handle:
            word = re.match(r"\s*(COMPONENTS|NETS|SPECIALNETS|PINS|END)\b", line)
            if word:
                section = word.group(1) if word.group(1) != "END" else None
            match = re.match(r"\s*- (\S+)", line)
            if match and section == "COMPONENTS":
                placed.add(match.group(1).replace("\\", ""))
            elif match and section == "NETS":
                def_nets.add(match.group(1).replace("\\", ""))

    # Nets of the parent that the module's input ports connect to
    parent_kind, parent_pins = old_modules[instances[0][0]].cells[instances[0][1]]
    parent_nets = {}
    for direction, port in old_modules[module].ports:
        base = re.sub(r"\[\d+\]$", "", port)
        bits = parent_pins.get(base, [])
        ports_of_base = [p for d, p in old_modules[module].ports if re.sub(r"\[\d+\]$", "", p) == base]
        if len(bits) == len(ports_of_base):
            parent_nets[port] = bits[ports_of_base.index(port)]
    reused = {}
    for net in new.driver:
        if net not in leaves and new_signature(net) in old_signatures:
            cell, pin = old_signatures[new_signature(net)]
            if prefix + cell in placed:
                reused[net] = (cell, pin)
    cells = []
    for key in unproven:
        for cell in new.cone(new.compare_points()[key], leaves, reused):
            if cell not in cells:
                cells.append(cell)
    nets = {}
    used = set()
    inputs_used = set()

    def reference(bit):
        bit = new.find(bit)
        if bit.startswith("1'b"):
            raise SystemExit("cones: constant %s on a cell pin; the netlist has tie cells" % bit)
        if bit in reused:
            cell, pin = reused[bit]
            used.add(bit)
            return "pin %s %s" % (prefix + cell, pin)
        if bit in leaves:
            leaf = leaves[bit]
            if leaf.startswith("q:"):
                _, cell, pin = leaf.split(":")
                return "pin %s %s" % (prefix + cell, pin)
            inputs_used.add(leaf[2:])
            return "input %s" % leaf[2:]
        if bit not in nets:
            nets[bit] = "%s%s_net%d" % (prefix, arguments.prefix, len(nets))
        return "net %s" % nets[bit]

    # An input port is found in the database on a pin of the old netlist
    # that reads it
    old_leaves = old.leaves()
    port_pins = defaultdict(list)
    for cell, (kind, pins) in sorted(old.cells.items()):
        for pin, bit in sorted(pins.items()):
            bit = old.find(bit)
            if directions[kind].get(pin) == "INPUT" and bit in old_leaves and old_leaves[bit].startswith("i:"):
                port_pins[old_leaves[bit][2:]].append("%s\t%s" % (prefix + cell, pin))

    lines = ["# generated by eco/functional/cones.py from %s and %s" % (arguments.old, arguments.new)]
    names = {}
    for index, cell in enumerate(cells):
        names[cell] = "%s%s_%d" % (prefix, arguments.prefix, index)
        lines.append("cell\t%s\t%s\t%s" % (names[cell], new.cells[cell][0], cell))
    for cell in cells:
        kind, pins = new.cells[cell]
        for pin, bit in sorted(pins.items()):
            lines.append("connect\t%s\t%s\t%s" % (names[cell], pin, reference(bit).replace(" ", "\t")))
    for key in unproven:
        bit = new.compare_points()[key]
        if key.startswith("d:"):
            _, cell, pin = key.split(":")
            lines.append("rewire\t%s\t%s\t%s" % (prefix + cell, pin, reference(bit).replace(" ", "\t")))
        else:
            raise SystemExit("cones: output port %s changed; the ECO rewires register and clock gate inputs only" % key)
    for port in sorted(inputs_used):
        readers = [entry for entry in port_pins[port] if entry.split("\t")[0] in placed]
        if not readers and parent_nets.get(port) in def_nets:
            lines.append("port\t%s\tnet\t%s" % (port, parent_nets[port]))
        elif not readers:
            raise SystemExit("cones: no cell or net of the layout gives input %s" % port)
        else:
            lines.append("port\t%s\t%s" % (port, "\t".join(readers)))
    with open(arguments.patch, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("cones: %d cells in the changed cones, %d new nets, %d nets of the layout reused; patch %s"
          % (len(cells), len(nets), len(used), arguments.patch))
    return 0


if __name__ == "__main__":
    sys.exit(main())
