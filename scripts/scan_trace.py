import argparse
import re
import sys
from pathlib import Path

SCAN_CELL = re.compile(r"^SDFH")
BUFFER_CELL = re.compile(r"^(BUF|HB)\w*_ASAP7")
INVERTER_CELL = re.compile(r"^(INV|CKINV)\w*_ASAP7")
STATEMENT = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")
SPARE = re.compile(r"^spare_(.+)_(\d+)$")
SPARE_HEADER = ["group", "instance", "cell", "function"]


def output_pins(model_files):
    outputs = {}
    for path in model_files:
        text = Path(path).read_text(errors="replace")
        for match in re.finditer(r"\bmodule\s+(\w+)\b(.*?)\bendmodule\b", text, re.S):
            name, body = match.groups()
            pins = set()
            for declaration in re.finditer(r"\boutput\b([^;)]*)", body):
                words = re.sub(r"\[[^\]]*\]", " ", declaration.group(1))
                words = re.sub(r"\b(reg|wire|logic)\b", " ", words)
                pins.update(word for word in re.split(r"[\s,]+", words) if word)
            outputs[name] = pins
    return outputs


def read_netlist(path, top):
    text = Path(path).read_text()
    start = re.search(r"\bmodule\s+" + re.escape(top) + r"\b", text)
    if not start:
        sys.exit(f"no module {top} in {path}")
    end = text.find("endmodule", start.end())
    body = text[start.end():end]
    instances = {}
    for statement in body.split(";"):
        match = STATEMENT.match(statement)
        if not match or match.group(1) in ("input", "output", "inout", "wire", "assign", "module"):
            continue
        cell, name, connections = match.groups()
        instances[name] = (cell, dict(CONNECTION.findall(connections)))
    return instances


# from the chain output back to its input, through buffers and inverters
def trace_chain(chain, instances, drivers, scan_in, scan_out):
    net = f"{scan_out}[{chain}]"
    flops = []
    inversions = 0
    for _ in range(10 * len(instances) + 1):
        if net == f"{scan_in}[{chain}]":
            return flops, inversions, None
        if net.startswith(f"{scan_in}["):
            return flops, inversions, f"reaches {net}"
        if net not in drivers:
            return flops, inversions, f"net {net} has no driver"
        name, pin = drivers[net]
        cell, pins = instances[name]
        if SCAN_CELL.match(cell) and pin == "QN":
            flops.append(name)
            inversions += 1
            net = pins.get("SI", "")
        elif BUFFER_CELL.match(cell):
            net = pins.get("A", "")
        elif INVERTER_CELL.match(cell):
            inversions += 1
            net = pins.get("A", "")
        else:
            return flops, inversions, f"net driven by {cell} {name}.{pin}"
    return flops, inversions, "loop"


# used spares by name, and what is wrong with the list
def read_spares_used(path, instances):
    if not path:
        return {}, []
    try:
        lines = Path(path).read_text().splitlines()
    except (OSError, UnicodeDecodeError) as error:
        return {}, [f"{path} cannot be read ({error})"]
    if not lines or lines[0].split("\t") != SPARE_HEADER:
        return {}, [f"{path} does not begin with the header line {' '.join(SPARE_HEADER)}"]
    used = {}
    problems = []
    for number, line in enumerate(lines[1:], start=2):
        if not line.strip():
            continue
        fields = [field.strip() for field in line.split("\t")]
        if len(fields) != len(SPARE_HEADER) or not all(fields):
            problems.append(f"{path} line {number} does not hold four tab-separated fields")
            continue
        group, name, cell, function = fields
        spare = SPARE.match(name)
        if name in used:
            problems.append(f"{path} line {number} names {name} again")
        elif name not in instances:
            problems.append(f"{path} line {number} names {name}, which is not in the netlist")
        elif spare is None:
            problems.append(f"{path} line {number} names {name}, which is not a spare cell")
        elif spare.group(1) != group:
            problems.append(f"{path} line {number} names {name}, which is not in group {group}")
        elif instances[name][0] != cell:
            problems.append(f"{path} line {number} names {name} as {cell}, but it is {instances[name][0]}")
        else:
            used[name] = function
    return used, problems


# where a scan enable comes from, through buffers and inverters
def enable_source(net, instances, drivers, scan_enable):
    inversions = 0
    for _ in range(100):
        if net == scan_enable:
            return "inverted" if inversions % 2 else "scan enable"
        if net not in drivers:
            return f"undriven at {net}"
        name, pin = drivers[net]
        cell, pins = instances[name]
        if cell.startswith("TIE"):
            return "tied " + ("high" if cell.startswith("TIEHI") != bool(inversions % 2) else "low")
        if BUFFER_CELL.match(cell):
            net = pins.get("A", "")
        elif INVERTER_CELL.match(cell):
            inversions += 1
            net = pins.get("A", "")
        else:
            return f"driven by {cell} {name}.{pin}"
    return "in a loop"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--top", required=True)
    parser.add_argument("--models", nargs="+", required=True)
    parser.add_argument("--chains", type=int, required=True)
    parser.add_argument("--scan-in", default="scan_in")
    parser.add_argument("--scan-out", default="scan_out")
    parser.add_argument("--scan-enable", default="scan_en")
    parser.add_argument("--plusargs", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--spares-used", default="")
    arguments = parser.parse_args()

    outputs = output_pins(arguments.models)
    instances = read_netlist(arguments.netlist, arguments.top)
    drivers = {}
    for name, (cell, pins) in instances.items():
        if cell not in outputs:
            sys.exit(f"no model of {cell} ({name})")
        for pin, net in pins.items():
            if pin in outputs[cell] and net:
                drivers[net] = (name, pin)

    failures = []
    plusargs = []
    owner = {}
    with open(arguments.report, "w") as report:
        for chain in range(arguments.chains):
            flops, inversions, problem = trace_chain(chain, instances, drivers, arguments.scan_in, arguments.scan_out)
            flops.reverse()
            for name in flops:
                if name in owner:
                    problem = problem or f"{name} is also on chain {owner[name]}"
                owner.setdefault(name, chain)
            if problem is None and not flops:
                problem = "no flip-flop between the ports"
            invert = inversions % 2
            state = "broken" if problem else "ok"
            print(f"chain {chain:2d}: {state}, length {len(flops)}, {'inverting' if invert else 'not inverting'}"
                  + (f", {problem}" if problem else ""))
            report.write(f"chain {chain} {state} length {len(flops)} invert {invert}\n")
            for name in flops:
                report.write(f"  {name}\n")
            if problem:
                failures.append(chain)
            else:
                plusargs.append(f"+length{chain}={len(flops)}")
                plusargs.append(f"+invert{chain}={invert}")

    # unused spare flip-flops stay off the chains with the scan enable tied low, and used ones are on a
    # chain with the scan enable from its port
    used, list_problems = read_spares_used(arguments.spares_used, instances)
    for problem in list_problems:
        print(f"  spare list: {problem}")
    if list_problems:
        failures.append("spare list")
    scan_flops = [name for name, (cell, pins) in instances.items() if SCAN_CELL.match(cell)]
    spares = [name for name in scan_flops if name.startswith("spare_")]
    for name in spares:
        problems = []
        if name in used:
            source = enable_source(instances[name][1].get("SE"), instances, drivers, arguments.scan_enable)
            if name not in owner:
                problems.append(f"  used spare on no chain: {name}")
            if source != "scan enable":
                problems.append(f"  used spare with its scan enable {source}, not from {arguments.scan_enable}: {name}")
        else:
            driver = drivers.get(instances[name][1].get("SE"))
            if name in owner:
                problems.append(f"  unused spare on chain {owner[name]}: {name}")
            if driver is None or not instances[driver[0]][0].startswith("TIELO"):
                problems.append(f"  unused spare with its scan enable not tied low: {name}")
        for problem in problems:
            print(problem)
        if problems:
            failures.append(f"spare {name}")
    unchained = [name for name in scan_flops if name not in owner and name not in spares]
    print(f"{len(scan_flops)} scan flip-flops, {len(owner)} on the chains, {len(spares)} spares, {len(unchained)} on none")
    if arguments.spares_used:
        print(f"{len(used)} used spares listed in {arguments.spares_used}, "
              f"{sum(name in used for name in spares)} of them flip-flops")
    for name in unchained[:10]:
        print(f"  not on a chain: {name}")

    Path(arguments.plusargs).write_text("\n".join(plusargs) + "\n")
    if failures or unchained:
        print(f"scan trace FAIL: chains broken {failures}, {len(unchained)} scan flip-flops on no chain")
        sys.exit(1)
    print(f"scan trace PASS: {arguments.chains} chains")


if __name__ == "__main__":
    main()
