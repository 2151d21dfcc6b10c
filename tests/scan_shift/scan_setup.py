#!/usr/bin/env python3
"""Scan shift bench setup"""

import argparse
import re
import sys

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bhdoBHDO][0-9a-fA-FxzXZ_]+|\d+|//[^\n]*|/\*.*?\*/|\S", re.S)
FLAVOR = re.compile(r"_ASAP7_75t_(?:L|SL|R)$")


def fail(message):
    sys.exit("scan_setup: " + message)


def net_name(token):
    # An escaped identifier names the same net as its plain spelling
    if token.startswith("\\"):
        token = token[1:]
    return token


def output_ports(paths):
    outputs = {}
    for path in paths:
        text = open(path).read()
        for match in re.finditer(r"\bmodule\s+(\S+?)\s*[(;](.*?)\bendmodule\b", text, re.S):
            names = set()
            for declaration in re.finditer(r"\boutput\b([^;]*?)(?=;|\binput\b|\boutput\b|\)\s*;)", match.group(2), re.S):
                body = re.sub(r"\b(reg|wire|logic)\b|\[[^\]]*\]", " ", declaration.group(1))
                names.update(name.strip() for name in body.split(",") if name.strip())
            outputs[match.group(1)] = names
    return outputs


class Module:
    """One module of a netlist as statements, with the nets of each instance pin"""

    def __init__(self, name, tokens, start):
        self.name = name
        self.header = []
        self.widths = {}
        self.inputs = set()
        self.outputs = set()
        self.instances = []
        self.assigns = []
        index = start
        statement = []
        while index < len(tokens):
            token = tokens[index]
            index += 1
            if token == "endmodule":
                self.end = index
                return
            statement.append(token)
            if token == ";":
                self.read_statement(statement)
                statement = []
        fail("module %s has no endmodule" % name)

    def read_statement(self, words):
        head = words[0]
        if head in ("input", "output", "wire", "inout"):
            width = None
            names = words[1:-1]
            if names and names[0] == "[":
                close = names.index("]")
                high, low = int(names[1]), int(names[3])
                width = (high, low)
                names = names[close + 1:]
            for name in names:
                if name != ",":
                    self.widths[net_name(name)] = width
                    if head == "input":
                        self.inputs.add(net_name(name))
                    elif head == "output":
                        self.outputs.add(net_name(name))
            self.header.append(words)
        elif head == "assign":
            equals = words.index("=")
            self.assigns.append((self.bits(words[1:equals]), self.bits(words[equals + 1:-1]), words))
        elif head == "module" or head.startswith("//") or head.startswith("/*"):
            self.header.append(words)
        else:
            cell, name = words[0], words[1]
            if name == "#":
                fail("%s: parameters on instance of %s are not read" % (self.name, cell))
            pins = {}
            index = 2
            if words[index] != "(":
                fail("%s: unparsed instance %s" % (self.name, " ".join(words[:6])))
            index += 1
            while words[index] == ".":
                pin = words[index + 1]
                depth = 0
                expression = []
                index += 3
                while True:
                    token = words[index]
                    if token == "(":
                        depth += 1
                    elif token == ")":
                        if depth == 0:
                            break
                        depth -= 1
                    expression.append(token)
                    index += 1
                pins[pin] = expression
                index += 1
                if words[index] == ",":
                    index += 1
            self.instances.append((cell, name, pins, words))

    # Nets of an expression, one a bit, MSB first
    def bits(self, words):
        nets = []
        index = 0
        while index < len(words):
            token = words[index]
            if token in ("{", "}", ","):
                index += 1
                continue
            if re.match(r"\d", token):
                nets.append(None)
                index += 1
                continue
            name = net_name(token)
            if index + 1 < len(words) and words[index + 1] == "[":
                if words[index + 3] == ":":
                    high, low = int(words[index + 2]), int(words[index + 4])
                    step = -1 if high >= low else 1
                    nets.extend("%s[%d]" % (name, bit) for bit in range(high, low + step, step))
                    index += 6
                else:
                    nets.append("%s[%s]" % (name, words[index + 2]))
                    index += 4
                continue
            width = self.widths.get(name)
            if width:
                high, low = width
                step = -1 if high >= low else 1
                nets.extend("%s[%d]" % (name, bit) for bit in range(high, low + step, step))
            else:
                nets.append(name)
            index += 1
        return nets


def parse_netlist(path):
    text = open(path).read()
    tokens = [token for token in TOKEN.findall(text) if not token.startswith("//") and not token.startswith("/*")]
    modules = {}
    index = 0
    while index < len(tokens):
        if tokens[index] != "module":
            fail("%s: unparsed text at token %r" % (path, tokens[index]))
        module = Module(tokens[index + 1], tokens, index)
        modules[module.name] = module
        index = module.end
    return modules


def write_words(out, words):
    out.write("  " + " ".join(words) + "\n")


def reduce_module(module, outputs, live_ports, out):
    """Keep only the cells that shift needs: the scan inputs of every scan flop, the enable and clock
    of every clock gate and the cones behind them. Functional data and gate enables are left
    undriven, which the scan flop and clock gate models ignore while scan_en is 1."""
    drivers = {}
    for number, (cell, name, pins, words) in enumerate(module.instances):
        cell = FLAVOR.sub("_ASAP7_75t_R", cell)
        if cell not in outputs:
            fail("%s: no model for cell %s of %s" % (module.name, cell, name))
        for pin, expression in pins.items():
            if pin in outputs[cell]:
                for net in module.bits(expression):
                    if net is not None:
                        drivers[net] = ("instance", number)
    for number, (left, right, words) in enumerate(module.assigns):
        for net in left:
            drivers[net] = ("assign", number)

    # Seeds: scan flops, submodules' live inputs, scan outputs
    pending = []
    for cell, name, pins, words in module.instances:
        if cell.startswith("SDFH"):
            for pin in ("SI", "SE", "CLK"):
                pending.extend(module.bits(pins.get(pin, [])))
        elif cell in live_ports:
            for pin in live_ports[cell]:
                pending.extend(module.bits(pins.get(pin, [])))
    for port in module.outputs:
        if port.startswith("scan_out"):
            pending.extend(module.bits([port]))

    kept_instances = set()
    kept_assigns = set()
    live_inputs = set()
    seen = set()
    while pending:
        net = pending.pop()
        if net is None or net in seen:
            continue
        seen.add(net)
        base = net.split("[")[0]
        if base in module.inputs:
            live_inputs.add(base)
            continue
        if net not in drivers:
            continue
        kind, number = drivers[net]
        if kind == "assign":
            kept_assigns.add(number)
            pending.extend(module.assigns[number][1])
            continue
        if number in kept_instances:
            continue
        kept_instances.add(number)
        cell, name, pins, words = module.instances[number]
        if cell.startswith("SDFH"):
            wanted = ("SI", "SE", "CLK")
        elif cell.startswith("ICG"):
            wanted = ("SE", "CLK")
        else:
            wanted = [pin for pin in pins if pin not in outputs[FLAVOR.sub("_ASAP7_75t_R", cell)]]
        for pin in wanted:
            pending.extend(module.bits(pins.get(pin, [])))

    # Submodule instances stay, scan flops stay so that every chain can be read by name
    for number, (cell, name, pins, words) in enumerate(module.instances):
        if cell in live_ports or cell.startswith("SDFH"):
            kept_instances.add(number)

    for words in module.header:
        write_words(out, words)
    for number in sorted(kept_instances):
        cell, name, pins, words = module.instances[number]
        write_words(out, [FLAVOR.sub("_ASAP7_75t_R", words[0])] + words[1:])
    for number in sorted(kept_assigns):
        write_words(out, module.assigns[number][2])
    out.write("endmodule\n")
    print("scan_setup: %s keeps %d of %d cells and %d of %d assigns for shift"
          % (module.name, len(kept_instances), len(module.instances), len(kept_assigns), len(module.assigns)))
    return live_inputs


def verilog_name(name):
    # OpenROAD escapes brackets in instance names, and the netlist writes them as escaped identifiers
    plain = re.sub(r"\\(.)", r"\1", name)
    return "\\" + plain + " "


def read_chains(path):
    chains = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.strip()
            if not line or line.startswith("#"):
                continue
            if line.startswith("chain "):
                match = re.fullmatch(r"chain (\d+) scan_in\[(\d+)\] scan_out\[(\d+)\] (\d+)", line)
                if not match or match.group(2) != match.group(3):
                    fail("%s:%d: unparsed chain line: %s" % (path, number, line))
                chains.append({"port": int(match.group(2)), "length": int(match.group(4)), "flops": []})
            elif not chains:
                fail("%s:%d: flop before the first chain line" % (path, number))
            elif " " in line:
                fail("%s:%d: unparsed flop line: %s" % (path, number, line))
            else:
                chains[-1]["flops"].append(line)
    if not chains:
        fail("%s: no chains" % path)
    for chain in chains:
        if chain["length"] != len(chain["flops"]):
            fail("%s: chain at scan_in[%d] says %d flops and lists %d"
                 % (path, chain["port"], chain["length"], len(chain["flops"])))
    return chains


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", action="append", required=True, help="final netlists, submodules first")
    parser.add_argument("--models", action="append", default=[], help="cell and macro models")
    parser.add_argument("--chains", action="append", required=True,
                        help="FILE:INSTANCE:OFFSET, INSTANCE empty for the top's own flops")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # Reduce each netlist to its shift logic, submodules first
    outputs = output_ports(args.models)
    live_ports = {}
    with open(args.out + "/shift_netlist.v", "w") as out:
        for path in args.netlist:
            print("scan_setup: reading %s" % path)
            for name, module in parse_netlist(path).items():
                outputs[name] = module.outputs
                live_ports[name] = reduce_module(module, outputs, live_ports, out)
    if args.top not in live_ports:
        fail("no module %s in the netlists" % args.top)

    # Read every chain file, with its instance path and port offset
    chains = []
    for entry in args.chains:
        path, instance, offset = entry.rsplit(":", 2)
        for chain in read_chains(path):
            chain["port"] += int(offset)
            chain["instance"] = instance
            chains.append(chain)
    ports = sorted(chain["port"] for chain in chains)
    if ports != list(range(len(ports))):
        fail("chains cover ports %s, expected 0 to %d once each" % (ports, len(ports) - 1))
    flops = sum(chain["length"] for chain in chains)
    longest = max(chain["length"] for chain in chains)
    print("scan_setup: %d chains, %d flops, %d to %d long"
          % (len(chains), flops, min(chain["length"] for chain in chains), longest))

    # Sizes
    with open(args.out + "/scan_sizes.vh", "w") as out:
        out.write("localparam CHAINS = %d;\n" % len(chains))
        out.write("localparam FLOPS = %d;\n" % flops)
        out.write("localparam LONGEST = %d;\n" % longest)

    # Design, a reading of every listed flop, chain table
    with open(args.out + "/scan_dut.vh", "w") as out:
        out.write("%s dut (\n  .clk(clk),\n  .rst_n(rst_n),\n  .scan_en(scan_en),\n"
                  "  .test_mode(test_mode),\n  .scan_in(scan_in),\n  .scan_out(scan_out)\n);\n\n" % args.top)
        out.write("task sample_probes;\n  begin\n")
        index = 0
        names = open(args.out + "/probe_names.txt", "w")
        for chain in chains:
            path = "dut." + (chain["instance"] + "." if chain["instance"] else "")
            for flop in chain["flops"]:
                out.write("    probe[%d] = %s%s.QN;\n" % (index, path, verilog_name(flop)))
                names.write("%d %s%s\n" % (index, chain["instance"] + "/" if chain["instance"] else "", flop))
                index += 1
        names.close()
        out.write("  end\nendtask\n\ntask load_chains;\n  begin\n")
        first = 0
        for number, chain in enumerate(chains):
            out.write("    chain_port[%d] = %d;\n    chain_length[%d] = %d;\n    chain_first[%d] = %d;\n"
                      % (number, chain["port"], number, chain["length"], number, first))
            first += chain["length"]
        out.write("  end\nendtask\n")


if __name__ == "__main__":
    main()
