#!/usr/bin/env python3
import re
import sys

CHAINS = 8
CORE_CHAINS = range(7)
BALANCE = 0.05
SCAN_FLOP = "sg13g2_sdfrbp_1"
BUFFER = re.compile(r"sg13g2_(buf|dlygate4sd[123])_\d+$")
INVERTER = re.compile(r"sg13g2_inv_\d+$")
FLOP = re.compile(r"sg13g2_(s?df\w+|sdfbbp_1)$")
SIMULATION_FLOP = "scan_shift_sdfrbp_1"
DECLARATION = re.compile(r"^([ \t]*)(\S+)([ \t]+)(\\\S+|[\w$]+)(?=[ \t]*\()", re.M)
PIN = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")
INSTANCE = re.compile(r"(\S+)\s+(\\\S+|[\w$]+)\s*\((.*)\)$", re.S)


class TraceError(Exception):
    pass


def net_key(text):
    text = text.strip()
    if text.startswith("\\"):
        return text.split()[0]
    return re.sub(r"\s+", "", text)


def read_netlist(path):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"//[^\n]*", "", text)
    statements = text.split(";")

    modules = 0
    cells = {}
    loads = {}
    alias = {}
    declared = set()

    def find(key):
        while alias.get(key, key) != key:
            key = alias[key]
        return key

    for statement in statements:
        statement = statement.strip()
        if not statement or statement == "endmodule":
            continue
        word = statement.split()[0]
        if word == "endmodule":
            statement = statement[len("endmodule"):].strip()
            if not statement:
                continue
            word = statement.split()[0]
        if word == "module":
            modules += 1
            continue
        if word in ("input", "output", "inout", "wire", "supply0", "supply1"):
            declared.update(net_key(name) for name in re.findall(r"\\\S+|[\w$]+", statement)[1:])
            continue
        if word == "assign":
            left, _, right = statement[len("assign"):].partition("=")
            if not right:
                raise TraceError(f"cannot read: assign {left.strip()}")
            left_root = find(net_key(left))
            right_root = find(net_key(right))
            if left_root != right_root:
                alias[left_root] = right_root
            continue
        match = INSTANCE.match(statement)
        if not match:
            raise TraceError(f"cannot read: {statement[:120]}")
        cell, name, connections = match.groups()
        pins = {pin: net_key(net) for pin, net in PIN.findall(connections) if net}
        cells[name] = (cell, pins)

    if modules != 1:
        raise TraceError(f"expected one flat module, found {modules}")

    groups = {}
    for key in list(alias):
        groups.setdefault(find(key), set()).add(key)
    for name, (cell, pins) in cells.items():
        for pin, net in pins.items():
            loads.setdefault(find(net), []).append((name, pin))
    for root, members in groups.items():
        members.add(root)
    return cells, loads, find, groups, declared


def write_simulation(path, simulation, cells, declared):
    # Some tools name a cloned cell after its output net, which Verilog does not allow in one scope, so the copy
    # renames such instances.
    clashes = {name for name in cells if name in declared}

    def rename(match):
        indent, cell, space, name = match.groups()
        if cell == SCAN_FLOP:
            cell = SIMULATION_FLOP
        if name in clashes:
            name = name + "_instance"
        return indent + cell + space + name

    with open(path) as handle:
        text = handle.read()
    with open(simulation, "w") as handle:
        handle.write(DECLARATION.sub(rename, text))
    return sorted(clashes)


def trace(cells, loads, find, groups, index, on_chain):
    net = find(f"scan_in[{index}]")
    parity = 0
    flops = []
    previous = f"scan_in[{index}]"
    while True:
        ends = []
        pending = [(net, parity)]
        visited = set()
        while pending:
            current, sign = pending.pop()
            if current in visited:
                continue
            visited.add(current)
            for member in groups.get(current, {current}):
                port = re.fullmatch(r"scan_out\[(\d+)\]", member)
                if port:
                    ends.append(("port", int(port.group(1)), sign))
            for name, pin in loads.get(current, []):
                cell, pins = cells[name]
                if pin == "SCD" and FLOP.match(cell):
                    ends.append(("flop", name, sign))
                elif pin == "A" and BUFFER.match(cell) and "X" in pins:
                    pending.append((find(pins["X"]), sign))
                elif pin == "A" and INVERTER.match(cell) and "Y" in pins:
                    pending.append((find(pins["Y"]), sign ^ 1))
        if not ends:
            raise TraceError(f"chain {index} breaks after {previous}, reaching no scan input and no scan output")
        if len(ends) > 1:
            targets = ", ".join(str(end[1]) for end in ends[:4])
            raise TraceError(f"chain {index} forks after {previous} into {targets}")
        kind, target, parity = ends[0]
        if kind == "port":
            if target != index:
                raise TraceError(f"chain {index} ends on scan_out[{target}]")
            return flops, parity
        if target in on_chain:
            raise TraceError(f"chain {index} reaches {target} again, which is already on chain {on_chain[target]}")
        on_chain[target] = index
        flops.append(target)
        previous = target
        pins = cells[target][1]
        if "Q" not in pins:
            raise TraceError(f"chain {index} ends at {target}, whose Q is unconnected")
        net = find(pins["Q"])


def main():
    if len(sys.argv) != 5:
        sys.exit("usage: trace.py NETLIST ARGUMENTS LOG SIMULATION")
    failures = []
    try:
        cells, loads, find, groups, declared = read_netlist(sys.argv[1])
    except (OSError, TraceError) as error:
        print(f"scan trace: FAIL {error}")
        sys.exit(1)

    log = open(sys.argv[3], "w")
    on_chain = {}
    lengths = {}
    inverted = {}
    for index in range(CHAINS):
        try:
            flops, parity = trace(cells, loads, find, groups, index, on_chain)
        except TraceError as error:
            failures.append(str(error))
            continue
        lengths[index] = len(flops)
        inverted[index] = parity
        first = flops[0] if flops else "-"
        last = flops[-1] if flops else "-"
        polarity = ", inverting" if parity else ""
        log.write(f"chain {index}: {len(flops)} flops{polarity}, {first} to {last}\n")
        log.writelines(f"  {flop}\n" for flop in flops)

    flop_cells = {}
    for name, (cell, pins) in cells.items():
        if FLOP.match(cell):
            flop_cells.setdefault(cell, []).append(name)
    for cell, names in sorted(flop_cells.items()):
        if cell != SCAN_FLOP:
            failures.append(f"{len(names)} flops are {cell}, not {SCAN_FLOP}, for example {names[0]}")
    off_chain = [name for name in flop_cells.get(SCAN_FLOP, []) if name not in on_chain]
    if off_chain:
        failures.append(f"{len(off_chain)} scan flops are on no chain, for example {off_chain[0]}")

    core = [lengths[index] for index in CORE_CHAINS if index in lengths]
    if len(core) == len(CORE_CHAINS):
        shortest, longest = min(core), max(core)
        if shortest == 0 or longest > shortest * (1 + BALANCE):
            failures.append(f"chains 0 to 6 hold {shortest} to {longest} flops, more than 5% apart")
        else:
            print(f"scan trace: chains 0 to 6 hold {shortest} to {longest} flops, "
                  f"{100.0 * (longest - shortest) / shortest:.1f}% apart")

    clashes = write_simulation(sys.argv[1], sys.argv[4], cells, declared)
    if clashes:
        print(f"scan trace: {len(clashes)} instances have the name of a net and are renamed for simulation, "
              f"for example {clashes[0]}")

    for failure in failures:
        print(f"scan trace: FAIL {failure}")
        log.write(f"FAIL {failure}\n")
    log.close()
    with open(sys.argv[2], "w") as handle:
        for index, length in lengths.items():
            handle.write(f"+length{index}={length}\n+inverted{index}={inverted[index]}\n")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
