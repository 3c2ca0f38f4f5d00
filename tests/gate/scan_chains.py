#!/usr/bin/env python3
"""Scan chains of a netlist, traced along the SI pins and compared with the test-floor description."""
import argparse
import csv
import os
import re
import sys
from collections import defaultdict

SPREAD_LIMIT = 0.01
DIFFERENCE_LIMIT = 20
CHAIN_COLUMNS = ["chain", "scan_in", "scan_out", "length", "own_flops", "lockup_latches", "scan_out_polarity"]
BANK_COLUMNS = ["bank", "bank_chains", "bank_flops"]
CELL_COLUMNS = ["chain", "position", "element", "master", "kind", "inverts", "load_polarity", "unload_polarity"]
NAME_COLUMNS = {"scan_in", "scan_out", "element", "bank"}
SCAN_FLOP = re.compile(r"^SDF[HL]x\d+_ASAP7_75t_[LRS]L?$")
LATCH = re.compile(r"^D[HL]Lx\d+_ASAP7_75t_[LRS]L?$")
BUFFER = re.compile(r"^(BUF|HB)\w*_ASAP7_75t_[LRS]L?$")
INVERTER = re.compile(r"^(INV|CKINV)\w*_ASAP7_75t_[LRS]L?$")
TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|[(){}\[\]:;,.#=]")
DECLARATIONS = {"input", "output", "inout", "wire", "reg", "supply0", "supply1", "tri"}


class TraceError(Exception):
    pass


class Module:
    def __init__(self, name):
        self.name = name
        self.widths = {}
        self.directions = {}
        self.instances = []
        self.loads = defaultdict(list)

    def bits(self, name, high=None, low=None):
        if name.startswith("\\"):
            return [name]
        if high is None:
            if name not in self.widths:
                return [name]
            high, low = self.widths[name]
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]

    def port_bits(self, direction):
        found = []
        for name, kind in self.directions.items():
            if kind == direction:
                found.extend(self.bits(name))
        return found


class Instance:
    def __init__(self, cell, name):
        self.cell = cell
        self.name = name
        self.pins = {}


def parse_expression(tokens, position, module):
    token = tokens[position]
    if token == "{":
        bits = []
        position += 1
        while tokens[position] != "}":
            part, position = parse_expression(tokens, position, module)
            bits.extend(part)
            if tokens[position] == ",":
                position += 1
        return bits, position + 1
    if re.match(r"\d+'", token):
        size, value = token.split("'")
        return [f"'{value[-1]}"] * int(size), position + 1
    name = token[:-1] if token.endswith(" ") else token
    position += 1
    if position < len(tokens) and tokens[position] == "[" and not name.startswith("\\"):
        high = int(tokens[position + 1])
        if tokens[position + 2] == ":":
            low = int(tokens[position + 3])
            return module.bits(name, high, low), position + 5
        return [f"{name}[{high}]"], position + 3
    return module.bits(name), position


def parse_netlist(text, modules):
    tokens = TOKEN.findall(re.sub(r"//[^\n]*|/\*.*?\*/", "", text, flags=re.S))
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
        elif token == "endmodule":
            module = None
            position += 1
        elif token in DECLARATIONS:
            kind = token
            position += 1
            high = low = None
            if tokens[position] == "[":
                high, low = int(tokens[position + 1]), int(tokens[position + 3])
                position += 5
            while tokens[position] != ";":
                if tokens[position] != ",":
                    name = tokens[position]
                    if high is not None:
                        module.widths[name] = (high, low)
                    if kind in ("input", "output", "inout"):
                        module.directions[name] = kind
                position += 1
            position += 1
        elif token == "assign":
            left, position = parse_expression(tokens, position + 1, module)
            right, position = parse_expression(tokens, position + 1, module)
            for target, source in zip(left, right):
                instance = Instance("assign", f"assign {target}")
                instance.pins = {"A": [source], "Y": [target]}
                module.instances.append(instance)
                module.loads[source].append((instance, "A", 0))
            position += 1
        else:
            instance = Instance(token, tokens[position + 1])
            position += 2
            if tokens[position] == "#":
                raise TraceError(f"parameterized instance {instance.name} in {module.name}")
            position += 1
            while tokens[position] != ")":
                if tokens[position] == ".":
                    pin = tokens[position + 1].rstrip()
                    position += 3
                    if tokens[position] == ")":
                        bits = []
                    else:
                        bits, position = parse_expression(tokens, position, module)
                    instance.pins[pin.lstrip("\\")] = bits
                    position += 1
                else:
                    position += 1
            position += 2
            module.instances.append(instance)
            for pin, bits in instance.pins.items():
                for index, bit in enumerate(bits):
                    module.loads[bit].append((instance, pin, index))


def pin_bit(modules, instance, pin, index):
    """Net on bit `index` of a pin of a hierarchical instance, with index counted as in the port range."""
    child = modules[instance.cell]
    if f"{pin}[{index}]" in instance.pins:
        return instance.pins[f"{pin}[{index}]"][0]
    bits = instance.pins.get(pin, [])
    width = len(child.bits(pin))
    if len(bits) != width:
        raise TraceError(f"{instance.name}.{pin} connects {len(bits)} of {width} bits")
    high, low = child.widths.get(pin, (0, 0))
    return bits[high - index] if high >= low else bits[index - high]


class Tracer:
    def __init__(self, modules):
        self.modules = modules
        self.cache = {}

    def successors(self, module, net, parity, end_ports):
        """Chain loads of a net as (kind, target, pin, inversion, inverters passed)."""
        found = []
        stack = [(net, parity, ())]
        seen = set()
        while stack:
            current, inversion, inverters = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            if current in end_ports:
                found.append(("port", current, None, inversion, inverters))
            for instance, pin, index in module.loads.get(current, []):
                cell = instance.cell
                if instance.cell == "assign" or (pin == "A" and (BUFFER.match(cell) or INVERTER.match(cell))):
                    output = instance.pins.get("Y", [])
                    if output:
                        inverting = bool(INVERTER.match(cell))
                        passed = inverters + (instance,) if inverting else inverters
                        stack.append((output[0], inversion ^ inverting, passed))
                elif pin == "SI" and SCAN_FLOP.match(cell):
                    found.append(("flop", instance, pin, inversion, inverters))
                elif pin == "D" and LATCH.match(cell):
                    found.append(("latch", instance, pin, inversion, inverters))
                elif cell in self.modules and pin == "scan_in":
                    found.append(("segment", instance, self.modules[cell].bits(pin)[index], inversion, inverters))
                elif cell in self.modules and re.fullmatch(r"scan_in\[\d+\]", pin):
                    found.append(("segment", instance, pin, inversion, inverters))
        return found

    def trace(self, module_name, start):
        key = (module_name, start)
        if key in self.cache:
            return self.cache[key]
        module = self.modules[module_name]
        end_ports = {bit for bit in module.port_bits("output") if bit.startswith("scan_out[")}
        chain = {"start": start, "flops": 0, "own_flops": 0, "latches": 0, "own_latches": 0, "parity": 0,
                 "elements": [], "segments": [], "parts": []}
        net, parity = start, 0
        visited = set()
        while True:
            found = self.successors(module, net, parity, end_ports)
            if len(found) != 1:
                names = ", ".join(f"{item[0]} {getattr(item[1], 'name', item[1])}" for item in found) or "nothing"
                raise TraceError(f"{module_name} chain from {start}: net {net} leads to {names}")
            kind, target, pin, inversion, inverters = found[0]
            for inverter in inverters:
                chain["elements"].append({"kind": "inverter", "name": inverter.name, "master": inverter.cell,
                                          "inverts": True})
            if kind == "port":
                chain["end"] = target
                chain["parity"] = inversion
                break
            place = f"{target.name}/{pin}" if kind == "segment" else target.name
            if place in visited:
                raise TraceError(f"{module_name} chain from {start} loops at {place}")
            visited.add(place)
            if kind == "flop":
                chain["flops"] += 1
                chain["own_flops"] += 1
                if not chain["parts"] or chain["parts"][-1][0] != module_name:
                    chain["parts"].append((module_name, [0]))
                chain["parts"][-1][1][0] += 1
                parity = inversion ^ 1
                net = target.pins["QN"][0]
                chain["elements"].append({"kind": "flop", "name": target.name, "master": target.cell,
                                          "inverts": True})
            elif kind == "latch":
                chain["latches"] += 1
                chain["own_latches"] += 1
                parity = inversion
                net = target.pins["Q"][0]
                chain["elements"].append({"kind": "lockup latch", "name": target.name, "master": target.cell,
                                          "inverts": False})
            else:
                inner = self.trace(target.cell, pin)
                chain["flops"] += inner["flops"]
                chain["latches"] += inner["latches"]
                parity = inversion ^ inner["parity"]
                end_index = int(re.search(r"\[(\d+)\]", inner["end"]).group(1))
                net = pin_bit(self.modules, target, "scan_out", end_index)
                chain["segments"].append((target.name, pin, inner["end"], inner["flops"]))
                if not chain["parts"] or chain["parts"][-1][0] != target.name:
                    chain["parts"].append((target.name, []))
                chain["parts"][-1][1].append(inner["flops"])
                chain["elements"].append({"kind": "bank chain", "name": f"{target.name}/{pin}..{inner['end']}",
                                          "master": f"{target.cell} chain {chain_index(pin)}",
                                          "inverts": bool(inner["parity"]), "length": inner["flops"]})
        self.cache[key] = chain
        return chain


def spread(lengths):
    return (max(lengths) - min(lengths)) / min(lengths) if lengths and min(lengths) > 0 else float("inf")


# description comparison

class DescriptionError(Exception):
    pass


def spelled(name):
    # Both sides drop backslashes (netlist \a[0].b, database a\[0\].b) and read a '/' divider as '.'.
    return name.strip().replace("\\", "").replace("/", ".")


def polarity(count):
    return "inverted" if count % 2 else "true"


def chain_index(port):
    return int(re.search(r"\[(\d+)\]", port).group(1))


def read_description(path, columns):
    """Rows of a description file by chain, and the database it was written from."""
    try:
        with open(path, newline="") as source:
            text = source.read()
    except OSError as error:
        raise DescriptionError(f"cannot read {path}: {error.strerror}")
    source_match = re.search(r"^# Generated by \S+ from (\S+) of (\S+)", text, flags=re.M)
    lines = [(number, line) for number, line in enumerate(text.splitlines(), 1)
             if line.strip() and not line.startswith("#")]
    if not lines:
        raise DescriptionError(f"{path} has no header line")
    try:
        rows = list(csv.reader(line for _, line in lines))
    except csv.Error as error:
        raise DescriptionError(f"{path}: {error}")

    header = [column.strip() for column in rows[0]]
    unknown = [column for column in header if column not in columns]
    missing = [column for column in columns if column not in header]
    if unknown or missing or len(set(header)) != len(header):
        raise DescriptionError(f"{path} line {lines[0][0]}: columns {','.join(header)}, "
                               f"expected {','.join(columns)}")

    by_chain = defaultdict(list)
    for (number, _), row in zip(lines[1:], rows[1:]):
        if len(row) != len(header):
            raise DescriptionError(f"{path} line {number}: {len(row)} fields for {len(header)} columns")
        record = dict(zip(header, (value.strip() for value in row)))
        if not record["chain"].isdigit():
            raise DescriptionError(f"{path} line {number}: chain {record['chain']!r} is not a number")
        by_chain[int(record["chain"])].append(record)
    if not by_chain:
        raise DescriptionError(f"{path} describes no chain")
    return by_chain, source_match.groups() if source_match else None


def traced_chain_row(chain, banked):
    row = {"chain": str(chain_index(chain["start"])), "scan_in": chain["start"], "scan_out": chain["end"],
           "length": str(chain["flops"]), "own_flops": str(chain["own_flops"]),
           "lockup_latches": str(chain["own_latches"]), "scan_out_polarity": polarity(chain["parity"])}
    if banked:
        row["bank"] = " ".join(sorted({name for name, _, _, _ in chain["segments"]}))
        row["bank_chains"] = str(len(chain["segments"]))
        row["bank_flops"] = str(sum(flops for _, _, _, flops in chain["segments"]))
    return row


def traced_cell_rows(chain):
    """Rows of a chain as the description writes them, with positions and polarities from scan_in."""
    numbered = []
    position = 0
    inversions = 0
    for element in chain["elements"]:
        load = inversions
        if element["kind"] == "flop":
            position += 1
            place = str(position)
        elif element["kind"] == "bank chain":
            place = f"{position + 1}-{position + element['length']}"
            position += element["length"]
        else:
            place = ""
        inversions += element["inverts"]
        numbered.append((element, place, load))

    rows = []
    for element, place, load in numbered:
        # A flop's or an inverter's own bit is taken at its input, so its own inversion counts.
        own = element["inverts"] and element["kind"] != "bank chain"
        unload = inversions - load - (0 if own else element["inverts"])
        rows.append({"chain": str(chain_index(chain["start"])), "position": place, "element": element["name"],
                     "master": element["master"], "kind": element["kind"],
                     "inverts": "yes" if element["inverts"] else "no",
                     "load_polarity": polarity(load), "unload_polarity": polarity(unload)})
    return rows


def normal(row, column):
    return spelled(row[column]) if column in NAME_COLUMNS else row[column].strip()


def field_differences(described, traced, columns):
    return [f"{column} described {normal(described, column) or '-'}, netlist {normal(traced, column) or '-'}"
            for column in columns if normal(described, column) != normal(traced, column)]


def chain_differences(described_chain, described_cells, chain, chain_columns, cells):
    differences = []
    if len(described_chain) != 1:
        differences.append(f"chains file: {len(described_chain)} rows for this chain")
    else:
        fields = field_differences(described_chain[0], traced_chain_row(chain, "bank" in chain_columns),
                                   chain_columns[1:])
        if fields:
            differences.append("chains file: " + "; ".join(fields))
    for number in range(max(len(described_cells), len(cells))):
        row = described_cells[number] if number < len(described_cells) else cells[number]
        label = f"cell row {number + 1}" + (f", position {row['position']}" if row["position"] else "")
        if number >= len(cells):
            differences.append(f"{label}: {normal(row, 'element')} described, not in the netlist")
        elif number >= len(described_cells):
            differences.append(f"{label}: {normal(row, 'element')} in the netlist, not described")
        else:
            fields = field_differences(described_cells[number], cells[number], CELL_COLUMNS[1:])
            if fields:
                differences.append(f"{label}: " + "; ".join(fields))
    return differences


def compare_description(module_name, chains, directory, banked):
    """Prints the differences between the traced chains and a module's description, up to a limit per chain."""
    chains_path = os.path.join(directory, f"{module_name}_scan_chains.csv")
    cells_path = os.path.join(directory, f"{module_name}_scan_cells.csv")
    chain_columns = CHAIN_COLUMNS + (BANK_COLUMNS if banked else [])
    described_chains, source = read_description(chains_path, chain_columns)
    described_cells, _ = read_description(cells_path, CELL_COLUMNS)
    if source:
        print(f"{module_name}: description written from {source[0]} of {source[1]}")
    if source and source[1] != module_name:
        raise DescriptionError(f"{chains_path} describes {source[1]}, not {module_name}")

    traced = {chain_index(chain["start"]): chain for chain in chains}
    total = 0
    failing = 0
    rows = 0
    for index in sorted(set(traced) | set(described_chains) | set(described_cells)):
        if index in traced:
            cells = traced_cell_rows(traced[index])
            rows += len(cells)
            differences = chain_differences(described_chains.get(index, []), described_cells.get(index, []),
                                            traced[index], chain_columns, cells)
        else:
            differences = [f"described, but the netlist has no chain from scan_in[{index}]"]
        if differences:
            print(f"{module_name} chain {index}: {len(differences)} difference(s) with the description")
            for difference in differences[:DIFFERENCE_LIMIT]:
                print(f"  {difference}")
            if len(differences) > DIFFERENCE_LIMIT:
                print(f"  and {len(differences) - DIFFERENCE_LIMIT} more")
            total += len(differences)
            failing += 1

    files = f"{chains_path} and {os.path.basename(cells_path)}"
    if total:
        print(f"DESCRIPTION FAIL: {module_name}, {total} difference(s) in {failing} chain(s), against {files}")
    else:
        print(f"DESCRIPTION PASS: {module_name}, {len(traced)} chains and {rows} cell rows as in {files}")
    return total, described_chains


def main(argv):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("top_module")
    parser.add_argument("expected", help="chain lengths and inversions for the shift testbench")
    parser.add_argument("traced_cells", help="the top module's traced chains in the description's columns")
    parser.add_argument("description", help="folder with <module>_scan_chains.csv and <module>_scan_cells.csv")
    parser.add_argument("netlists", nargs="+")
    arguments = parser.parse_args(argv)
    top_name = arguments.top_module

    # no testbench input from an earlier run
    if os.path.exists(arguments.expected):
        os.remove(arguments.expected)

    modules = {}
    try:
        for path in arguments.netlists:
            with open(path) as netlist:
                parse_netlist(netlist.read(), modules)
        if top_name not in modules:
            raise TraceError(f"module {top_name} not found in {', '.join(arguments.netlists)}")
        top = modules[top_name]
        starts = [bit for bit in top.port_bits("input") if bit.startswith("scan_in[")]
        if not starts:
            raise TraceError(f"{top_name} has no scan_in port")
        tracer = Tracer(modules)
        chains = [tracer.trace(top_name, start) for start in starts]
    except (TraceError, OSError, KeyError, IndexError, ValueError) as error:
        print(f"SCAN TRACE FAIL: {error}")
        return 1

    failures = 0
    chains.sort(key=lambda chain: chain_index(chain["start"]))
    for index, chain in enumerate(chains):
        ends = chain["end"] == f"scan_out[{index}]" and chain["start"] == f"scan_in[{index}]"
        inversion = "inverting" if chain["parity"] else "non-inverting"
        detail = ""
        if chain["segments"]:
            detail = ", " + " then ".join(f"{' + '.join(str(count) for count in counts)} in {name}"
                                           for name, counts in chain["parts"])
        print(f"chain {index}: {chain['start']} to {chain['end']}, {chain['flops']} flops{detail}, "
              f"{chain['latches']} lockup latches, {inversion}")
        if not ends:
            print(f"chain {index}: FAIL, ends at {chain['end']}")
            failures += 1

    # traced cells in the description's columns
    with open(arguments.traced_cells, "w", newline="") as handle:
        writer = csv.writer(handle, lineterminator="\n")
        writer.writerow(CELL_COLUMNS)
        for chain in chains:
            for row in traced_cell_rows(chain):
                writer.writerow([normal(row, column) for column in CELL_COLUMNS])

    # every scan flop on a chain
    own = sum(1 for instance in top.instances if SCAN_FLOP.match(instance.cell))
    chained = sum(chain["own_flops"] for chain in chains)
    print(f"{top_name}: {own} scan flops, {chained} on chains")
    if own != chained:
        print(f"SCAN TRACE FAIL: {own - chained} scan flops of {top_name} are on no chain")
        failures += 1

    # lengths at each level
    levels = [(f"{top_name} chains", [chain["flops"] for chain in chains], True)]
    if any(chain["segments"] for chain in chains):
        levels.append((f"{top_name} own segments", [chain["own_flops"] for chain in chains], False))
        for name in sorted({tracer.modules[instance.cell].name for instance in top.instances
                            if instance.cell in tracer.modules}):
            lengths = [chain["flops"] for (module, _), chain in tracer.cache.items() if module == name]
            levels.append((f"{name} chains", lengths, True))
    for name, lengths, judged in levels:
        value = spread(lengths)
        verdict = ("PASS" if value <= SPREAD_LIMIT else "FAIL") if judged else "for information"
        print(f"{name}: {min(lengths)} to {max(lengths)} flops, spread {100 * value:.2f}% "
              f"(limit {100 * SPREAD_LIMIT:.0f}%), {verdict}")
        if judged and value > SPREAD_LIMIT:
            failures += 1

    # the description of every level the chains pass
    described = {}
    inner_modules = sorted({module for module, _ in tracer.cache if module != top_name})
    try:
        for module_name in [top_name] + inner_modules:
            module_chains = [chain for (module, _), chain in tracer.cache.items() if module == module_name]
            banked = any(chain["segments"] for chain in module_chains)
            differences, described[module_name] = compare_description(module_name, module_chains,
                                                                      arguments.description, banked)
            if differences:
                failures += 1
    except DescriptionError as error:
        print(f"DESCRIPTION FAIL: {error}")
        failures += 1

    if failures:
        print(f"SCAN TRACE FAIL: {failures} problem(s)")
        return 1

    # testbench input from the description, which matches the trace
    with open(arguments.expected, "w") as expected:
        for index, rows in sorted(described[top_name].items()):
            row = rows[0]
            expected.write(f"{index} {row['length']} {1 if row['scan_out_polarity'] == 'inverted' else 0}\n")
    print(f"SCAN TRACE PASS: {len(chains)} chains of {top_name}, as described in {arguments.description}")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
