#!/usr/bin/env python3
import argparse
import collections
import glob
import gzip
import math
import random
import re
import sys

REASONS = range(1, 11)
GROUP_COUNT = len(REASONS)

# index of each cell in a grid group, in the order of SPARE_GROUP
NAND_A, NAND_B, NOR_A, NOR_B, AOI, OAI, XOR, INV_A, INV_B, BUF, FLOP, FLOP_B = range(12)

# index of each cell in a lane group, in the order of SPARE_CELLS
LANE_NAND = [0, 1, 2, 3]
LANE_INV = [10, 11]
LANE_NOR = [4, 5, 6, 7]
LANE_AO22 = [8, 9]
LANE_BUF = [12, 13]
LANE_JOINS = 4

SEQUENTIAL = ("SDF", "DFF", "DHL", "DLL", "ICG", "TAP", "FILL", "DECAP")

# setup slack at SS that a tap's wire costs its register, and that a read join costs the read data register, in
# place by its distance from the register or beside it in the lane group, from layouts E and F
TAP_PS_PER_UM = 1.2
READ_JOIN_PS = 100
READ_JOIN_PS_PER_UM = 2.1
LANE_JOIN_PS = 110

# a changed net with at least this many loads keeps its wires (routed anew, the write decode's pin access
# left a corner spacing marker that no blockage removed)
KEEP_LOADS = 8

DEF_UNITS = None


def parse_args():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("def_file")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--spares", required=True)
    parser.add_argument("--tap-slack", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--vectors", type=int, default=4096)
    parser.add_argument("--seed", type=int, default=1)
    return parser.parse_args()


def clean(name):
    return name.strip().lstrip("\\").replace("\\", "")


def read_netlist(path):
    text = open(path).read()
    instances = {}
    drivers = {}
    loads = collections.defaultdict(list)
    body = text[text.index(");") + 2:]
    for match in re.finditer(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", body, re.M | re.S):
        cell, name, pins_text = match.groups()
        if cell in ("input", "output", "wire", "assign", "inout"):
            continue
        pins = {pin: clean(net) for pin, net in re.findall(r"\.(\w+)\(\s*(\\\S+\s|[\w\[\]']+)\s*\)", pins_text)}
        instances[clean(name)] = (cell, pins)
    return instances


def read_functions(files):
    functions = {}
    for path in files:
        text = (gzip.open(path, "rt") if path.endswith(".gz") else open(path)).read()
        starts = [match for match in re.finditer(r"\n\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", text)]
        for index, match in enumerate(starts):
            end = starts[index + 1].start() if index + 1 < len(starts) else len(text)
            body = text[match.end():end]
            outputs = {}
            pins = list(re.finditer(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)", body))
            for pin_index, pin in enumerate(pins):
                pin_end = pins[pin_index + 1].start() if pin_index + 1 < len(pins) else len(body)
                segment = body[pin.end():pin_end]
                direction = re.search(r"direction\s*:\s*\"?(\w+)\"?", segment)
                function = re.search(r"function\s*:\s*\"([^\"]*)\"", segment)
                if direction and direction.group(1) == "output" and function:
                    outputs[pin.group(1)] = function.group(1)
            functions[base_cell(match.group(1))] = outputs
    return functions


def base_cell(cell):
    return re.sub(r"_ASAP7_75t_\w+$", "", cell)


def read_def(path):
    places = {}
    net_layers = {}
    section = None
    net = None
    global DEF_UNITS
    for line in open(path):
        if line.startswith("UNITS DISTANCE MICRONS"):
            DEF_UNITS = int(line.split()[3])
        if line.startswith("COMPONENTS "):
            section = "components"
            continue
        if line.startswith("NETS "):
            section = "nets"
            continue
        if line.startswith("END "):
            section = None
            continue
        if section == "components":
            match = re.match(r"\s*- (\S+) (\S+) .*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", line)
            if match:
                places[clean(match.group(1))] = (int(match.group(3)), int(match.group(4)))
        elif section == "nets":
            match = re.match(r"\s*- (\S+)", line)
            if match:
                net = clean(match.group(1))
                net_layers[net] = set()
            if net is not None:
                for layer in re.findall(r"(?:ROUTED|NEW) (M\d)\b(?! \( -?\d+ -?\d+ \) VIA)", line):
                    net_layers[net].add(layer)
                for via in re.findall(r"\) (VIA\d)\d", line):
                    net_layers[net].add(via)
    return places, net_layers


class Netlist:
    def __init__(self, instances, functions):
        self.instances = instances
        self.functions = functions
        self.drivers = {}
        self.loads = collections.defaultdict(list)
        for name, (cell, pins) in instances.items():
            outputs = functions.get(base_cell(cell), {})
            for pin, net in pins.items():
                if pin in outputs or pin == "QN" or (cell.startswith("fakeram") and pin.startswith("rd_out")):
                    self.drivers[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        self.combinational = {}
        for name, (cell, pins) in instances.items():
            base = base_cell(cell)
            if base.startswith(SEQUENTIAL) or cell.startswith("fakeram") or not functions.get(base):
                continue
            self.combinational[name] = base
        self.order = self.levelize()

    def levelize(self):
        waiting = {}
        users = collections.defaultdict(list)
        for name, base in self.combinational.items():
            cell, pins = self.instances[name]
            sources = set()
            for pin, net in pins.items():
                if pin in self.functions[base]:
                    continue
                driver = self.drivers.get(net)
                if driver and driver[0] in self.combinational:
                    sources.add(driver[0])
            waiting[name] = len(sources)
            for source in sources:
                users[source].append(name)
        ready = [name for name, count in waiting.items() if count == 0]
        order = []
        while ready:
            name = ready.pop()
            order.append(name)
            for user in users[name]:
                waiting[user] -= 1
                if waiting[user] == 0:
                    ready.append(user)
        if len(order) != len(self.combinational):
            sys.exit("combinational loop in the netlist")
        return order

    def simulate(self, sources, width):
        mask = (1 << width) - 1
        compiled = {}
        values = dict(sources)
        for name in self.order:
            cell, pins = self.instances[name]
            base = self.combinational[name]
            env = {"M": mask}
            for pin, net in pins.items():
                env[pin] = mask if net == "1'b1" else values.get(net, 0)
            for pin, function in self.functions[base].items():
                if pin not in pins:
                    continue
                key = (base, pin)
                if key not in compiled:
                    expression = function.replace("!", " ~").replace("*", "&").replace("+", "|")
                    expression = re.sub(r"~\s*(\w+)", r"(M^\1)", expression)
                    expression = re.sub(r"~\s*\(", "M^(", expression)
                    compiled[key] = compile(expression.strip(), str(key), "eval")
                values[pins[pin]] = eval(compiled[key], env) & mask
        return values


def flop_name(netlist, register):
    """instance of an RTL register, whose name carries the synthesis suffix"""
    for name in netlist.instances:
        if name == register or name.startswith(register + "$"):
            return name
    sys.exit(f"no flip-flop for {register}")


def output_net(netlist, instance):
    return netlist.instances[instance][1]["QN"]


def main():
    args = parse_args()
    functions = read_functions(args.liberty)
    netlist = Netlist(read_netlist(args.netlist), functions)
    places, net_layers = read_def(args.def_file)
    random.seed(args.seed)
    width = args.vectors
    mask = (1 << width) - 1
    report = open(args.report, "w")

    def say(text):
        print(text)
        report.write(text + "\n")

    # random states of every flip-flop and input; a flip-flop holds its register's value and drives QN
    sources = {}
    for name, (cell, pins) in netlist.instances.items():
        if "QN" in pins and name not in netlist.combinational:
            sources[pins["QN"]] = random.getrandbits(width)
    for net in netlist.loads:
        if net not in netlist.drivers and net not in sources:
            sources[net] = random.getrandbits(width)

    def set_register(register, bits):
        value = 0
        for index, bit in enumerate(bits):
            value |= int(bit) << index
        sources[output_net(netlist, flop_name(netlist, register))] = mask ^ value
        return value

    # accesses near STATUS, so that its decode terms are exercised
    status_address = 0x004
    addresses = []
    for index in range(width):
        draw = random.random()
        if draw < 0.3:
            addresses.append(status_address)
        elif draw < 0.7:
            addresses.append(status_address ^ (1 << random.randrange(12)))
        elif draw < 0.85:
            addresses.append(status_address ^ (1 << random.randrange(12)) ^ (1 << random.randrange(12)))
        else:
            addresses.append(random.getrandbits(12))
    variables = {}
    for bit in range(12):
        variables[f"addr{bit}"] = set_register(f"u_regs.access_addr[{bit}]", [(a >> bit) & 1 for a in addresses])
    for bit in range(4):
        variables[f"strb{bit}"] = set_register(f"u_regs.access_strb[{bit}]", [random.random() < 0.8 for _ in range(width)])
    variables["write"] = set_register("u_regs.access_write", [random.random() < 0.5 for _ in range(width)])
    variables["busy"] = set_register("u_regs.busy", [random.random() < 0.7 for _ in range(width)])
    variables["command_write"] = set_register("u_regs.command_write", [random.random() < 0.2 for _ in range(width)])
    variables["command_read"] = set_register("u_regs.command_read", [random.random() < 0.2 for _ in range(width)])
    values = netlist.simulate(sources, width)

    def cube(literals):
        value = mask
        for name, level in literals.items():
            value &= variables[name] if level else mask ^ variables[name]
        return value

    def find_net(literals, what):
        """a net equal to the conjunction, the one with most loads first"""
        target = cube(literals)
        found = [net for net, value in values.items()
                 if value == target and net in netlist.drivers and netlist.drivers[net][0] in netlist.combinational]
        if not found:
            sys.exit(f"no net computes {what}")
        found.sort(key=lambda net: (-len(netlist.loads[net]), net))
        say(f"tap {what}: {found[0]} ({len(netlist.loads[found[0]])} loads)")
        return found[0]

    status_low = {f"addr{bit}": (status_address >> bit) & 1 for bit in list(range(4)) + list(range(8, 12))}
    status_middle = {f"addr{bit}": 0 for bit in range(4, 8)}
    full_write = {"busy": 1, "command_write": 0, "command_read": 0, "write": 1, "strb0": 1, "strb1": 1, "strb2": 1, "strb3": 1}
    decode_low = find_net(status_low, "address bits 11:8 and 3:0 of STATUS")
    decode_middle = find_net(status_middle, "address bits 7:4 of STATUS")
    write_decode = find_net(full_write, "a decoded write with every strobe")

    # the register block's run signal (not in reset) is the reset synchronizer's inverted output; every net of
    # its buffer and inverter tree with an even count of inverters carries it, so a group can tap a leaf near it
    reset_flop = flop_name(netlist, "u_core_reset_sync.stage2")
    root = output_net(netlist, reset_flop)
    run_nets = []
    frontier = [(root, 0)]
    seen = set()
    while frontier:
        net, parity = frontier.pop()
        if net in seen:
            continue
        seen.add(net)
        if parity == 0 and net != root:
            run_nets.append(net)
        for name, pin in netlist.loads[net]:
            cell, pins = netlist.instances[name]
            base = base_cell(cell)
            if base.startswith("BUF"):
                frontier.append((pins["Y"], parity))
            elif base.startswith("INV"):
                frontier.append((pins["Y"], 1 - parity))
    say(f"run signal: {len(run_nets)} nets of the tree below {reset_flop}")

    upper = {"M6", "M7", "M8", "M9", "VIA5", "VIA6", "VIA7", "VIA8"}

    def low_wires(net):
        return not (net_layers.get(net, set()) & upper)

    # spare groups: the ten grid groups nearest the register block, and the south lane group nearest it
    register_cells = [places[name] for name in netlist.instances if name.startswith("u_regs.") and name in places]
    centre = (sum(x for x, _ in register_cells) / len(register_cells), sum(y for _, y in register_cells) / len(register_cells))
    groups = {}
    for name in places:
        match = re.match(r"spare_(grid\d+|edit\d+|lane\d+)_tie$", name)
        if match:
            groups[match.group(1)] = places[name]

    def distance(a, b):
        return math.hypot(a[0] - b[0], a[1] - b[1])

    grid_groups = sorted((g for g in groups if not g.startswith("lane")), key=lambda g: distance(groups[g], centre))[:GROUP_COUNT]
    die_middle = (min(y for _, y in places.values()) + max(y for _, y in places.values())) / 2
    lane_group = min((g for g in groups if g.startswith("lane") and groups[g][1] < die_middle),
                     key=lambda g: distance(groups[g], centre))
    say(f"grid groups: {' '.join(grid_groups)}")
    say(f"lane group: {lane_group}")

    # each reason's taps: the registered event count, the written data bit and the read data register
    taps = {}
    for reason in REASONS:
        counts = [output_net(netlist, flop_name(netlist, f"u_regs.g_count[{reason}].g_counter.increment[{bit}]")) for bit in range(3)]
        data = output_net(netlist, flop_name(netlist, f"u_regs.access_wdata[{reason}]"))
        read_flop = flop_name(netlist, f"u_regs.rdata[{reason}]")
        taps[reason] = {"counts": counts, "data": data, "read_flop": read_flop}

    # the read data register loads through a multiplexer cell; its data pin is the one whose net has one load
    # and does not come from the register itself, and its polarity is read from the simulated values
    for reason in REASONS:
        flop = taps[reason]["read_flop"]
        flop_output = output_net(netlist, flop)
        mux_net = netlist.instances[flop][1]["D"]
        mux, _ = netlist.drivers[mux_net]
        mux_cell, mux_pins = netlist.instances[mux]
        candidates = []
        for pin, net in mux_pins.items():
            if pin in functions[base_cell(mux_cell)]:
                continue
            driver = netlist.drivers.get(net)
            from_register = net == flop_output or (driver and flop_output in netlist.instances[driver[0]][1].values())
            if not from_register and len(netlist.loads[net]) == 1:
                candidates.append((pin, net))
        if len(candidates) != 1:
            sys.exit(f"read data multiplexer {mux} of {flop}: {len(candidates)} data pins")
        pin, net = candidates[0]
        same = bin(values[mux_net] ^ values[net] ^ mask).count("1")
        inverted = bin(values[mux_net] ^ values[net]).count("1")
        polarity = "same" if same > inverted else "inverted"
        taps[reason].update({"mux": mux, "mux_pin": pin, "read_net": net, "polarity": polarity})
        say(f"reason {reason}: read data {net} into {mux}/{pin} ({base_cell(mux_cell)}, {polarity}, agreement {max(same, inverted)} of {width})")

    # one reason a group: the assignment whose taps and read joins cost the released registers the least slack,
    # then the one that keeps taps and read data nearest, by search over swaps; the read data of the groups
    # farthest from the read data registers are joined beside them, from the lane group
    tap_slack = {}
    for line in open(args.tap_slack).read().splitlines()[1:]:
        register, slack = line.split("\t")
        tap_slack[register] = float(slack)
    for reason in REASONS:
        for register in [netlist.drivers[net][0] for net in taps[reason]["counts"] + [taps[reason]["data"]]] + [taps[reason]["read_flop"]]:
            if register not in tap_slack:
                sys.exit(f"no slack for the register {register}")
    mux_centre = (sum(places[taps[r]["mux"]][0] for r in REASONS) / GROUP_COUNT,
                  sum(places[taps[r]["mux"]][1] for r in REASONS) / GROUP_COUNT)
    lane_joined_groups = sorted(grid_groups, key=lambda g: -distance(groups[g], mux_centre))[:LANE_JOINS]

    def manhattan(a, b):
        return (abs(a[0] - b[0]) + abs(a[1] - b[1])) / DEF_UNITS

    def margins(reason, group):
        registers = [netlist.drivers[net][0] for net in taps[reason]["counts"] + [taps[reason]["data"]]]
        left = [tap_slack[register] - TAP_PS_PER_UM * manhattan(places[register], groups[group]) for register in registers]
        if group in lane_joined_groups:
            join = LANE_JOIN_PS
        else:
            join = READ_JOIN_PS + READ_JOIN_PS_PER_UM * manhattan(places[taps[reason]["mux"]], groups[group])
        left.append(tap_slack[taps[reason]["read_flop"]] - join)
        return left

    def cost(reason, group):
        points = [places[netlist.drivers[net][0]] for net in taps[reason]["counts"]]
        points.append(places[taps[reason]["mux"]])
        return sum(distance(groups[group], point) for point in points)

    def objective(assignment):
        missed = [max(0.0, -margin) for reason in REASONS for margin in margins(reason, assignment[reason])]
        return (round(max(missed), 1), round(sum(missed), 1), sum(cost(reason, assignment[reason]) for reason in REASONS))

    assignment = dict(zip(REASONS, grid_groups))
    improved = True
    while improved:
        improved = False
        for first in REASONS:
            for second in REASONS:
                if first >= second:
                    continue
                swapped = dict(assignment)
                swapped[first], swapped[second] = assignment[second], assignment[first]
                if objective(swapped) < objective(assignment):
                    assignment = swapped
                    improved = True
    for reason in REASONS:
        left = margins(reason, assignment[reason])
        say(f"reason {reason}: {assignment[reason]}, by the estimate {min(left[:-1]):.1f} ps left at the taps, "
            f"{left[-1]:.1f} ps at the read data register")

    # scan: the chain link whose both ends hang on the spare flip-flop's own clock leaf
    scan_link = {}
    for name, (cell, pins) in netlist.instances.items():
        if "SI" in pins and not name.startswith("spare_"):
            driver = netlist.drivers.get(pins["SI"])
            if driver and driver[1] == "QN":
                scan_link[driver[0]] = name
    by_leaf = collections.defaultdict(list)
    for before, after in scan_link.items():
        leaf = netlist.instances[before][1].get("CLK")
        if leaf and leaf == netlist.instances[after][1].get("CLK"):
            by_leaf[leaf].append((before, after))

    commands = []
    spares = []
    new_nets = set()
    changed = set()

    def connect(instance, pin, net):
        if net not in netlist.drivers and net not in new_nets and net not in netlist.loads:
            new_nets.add(net)
        commands.append(f"connect {instance} {pin} {net}")

    def use(group, index, function):
        instance = f"spare_{group}_{index}"
        cell = netlist.instances[instance][0]
        spares.append((group, instance, cell, function))
        changed.add(f"spare_{group}_low")
        return instance

    def place_of(instance):
        return places[instance]

    # read joins beside the read data register, from the lane group, for the bits whose groups lie farthest from
    # it: the read value is late, so it must not travel to a far group and back (first sign-off: -313.8 ps)
    slots = ["ao22_a", "ao22_b", "nor", "nand"]
    lane_joined = sorted((r for r in REASONS if assignment[r] in lane_joined_groups), key=lambda r: taps[r]["polarity"] == "inverted")
    near_join = dict(zip(lane_joined, slots))
    in_group = [r for r in REASONS if r not in near_join]

    # a group joins its bit by an XOR2 of the read value and select & blocked: with STATUS selected no other
    # register drives the read data, so the read value is idle there and the XOR2 acts as the OR
    select_value = cube({**status_low, **status_middle})
    for reason in in_group:
        net = taps[reason]["read_net"]
        idle = mask if taps[reason]["polarity"] == "inverted" else 0
        if not select_value or (values[net] ^ idle) & select_value:
            sys.exit(f"reason {reason}: read data {net} is not idle while STATUS is selected")
    say(f"read data idle while STATUS is selected: reasons {' '.join(str(r) for r in in_group)}")

    # the lane group: the STATUS select and the write-one-to-clear strobe
    lane = lane_group
    select_n = use(lane, LANE_NAND[0], "STATUS address, inverted")
    connect(select_n, "A", decode_low)
    connect(select_n, "B", decode_middle)
    connect(select_n, "Y", "a1_status_select_n")
    select = use(lane, LANE_INV[0], "STATUS address")
    connect(select, "A", "a1_status_select_n")
    connect(select, "Y", "a1_status_select")
    write_n = use(lane, LANE_NAND[3], "decoded write, inverted (both inputs joined)")
    connect(write_n, "A", write_decode)
    connect(write_n, "B", write_decode)
    connect(write_n, "Y", "a1_write_n")
    clear = use(lane, LANE_NOR[0], "STATUS write strobe")
    connect(clear, "A", "a1_status_select_n")
    connect(clear, "B", "a1_write_n")
    connect(clear, "Y", "a1_status_clear")
    changed.update([decode_low, decode_middle, write_decode])

    # the select reaches the groups that join in place through the buffer of the one nearest the lane group,
    # and those west of the register block through a second buffer there
    lane_place = groups[lane]
    register_west = min(x for x, _ in register_cells)
    west = [g for g in grid_groups if groups[g][0] < register_west]
    east = [g for g in grid_groups if g not in west]
    joining = [assignment[r] for r in in_group]
    select_hub = min(joining, key=lambda g: distance(groups[g], lane_place))
    hub_buffer = use(select_hub, BUF, "STATUS address fan-out to the groups that join in place")
    connect(hub_buffer, "A", "a1_status_select_n")
    connect(hub_buffer, "Y", "a1_status_select_n_buffered")
    select_net = {g: "a1_status_select_n_buffered" for g in joining}
    joining_west = [g for g in joining if g in west]
    select_west = None
    if len(joining_west) > 1:
        select_west = min(joining_west, key=lambda g: distance(groups[g], groups[select_hub]))
        west_buffer = use(select_west, BUF, f"STATUS address fan-out to {' '.join(joining_west)}")
        connect(west_buffer, "A", "a1_status_select_n_buffered")
        connect(west_buffer, "Y", "a1_status_select_n_west")
        for group in joining_west:
            select_net[group] = "a1_status_select_n_west"
    for group in joining:
        say(f"select of {group}: {select_net[group]}")

    # the strobe: the groups west of the register block hang on the two lane buffers, split by bearing from the
    # lane group, and the others on the buffer of the nearest of them that does not carry the select
    west.sort(key=lambda g: -math.atan2(groups[g][1] - lane_place[1], groups[g][0] - lane_place[0]))
    strobe_net = {}
    halves = [west[:(len(west) + 1) // 2], west[(len(west) + 1) // 2:]]
    for index, (half, name) in enumerate(zip(halves, ["west", "north"])):
        if not half:
            continue
        buffer = use(lane, LANE_BUF[index], f"STATUS write strobe fan-out to {' '.join(half)}")
        connect(buffer, "A", "a1_status_clear")
        connect(buffer, "Y", f"a1_status_clear_{name}")
        for group in half:
            strobe_net[group] = f"a1_status_clear_{name}"
    if east:
        hub = min((g for g in east if g not in (select_hub, select_west)), key=lambda g: distance(groups[g], lane_place))
        repeater = use(hub, BUF, f"STATUS write strobe fan-out to {' '.join(east)}")
        connect(repeater, "A", "a1_status_clear")
        connect(repeater, "Y", f"a1_status_clear_{hub}")
        for group in east:
            strobe_net[group] = f"a1_status_clear_{hub}"
    for group in grid_groups:
        say(f"strobe of {group}: {strobe_net[group]}")

    leaves_used = collections.Counter()
    for reason in REASONS:
        group = assignment[reason]
        tap = taps[reason]
        stem = f"a1_blocked{reason}"
        flop = None
        for index in (FLOP, FLOP_B):
            candidate = f"spare_{group}_{index}"
            leaf = netlist.instances[candidate][1]["CLK"]
            if by_leaf.get(leaf):
                flop = candidate
                break
        if flop is None:
            say(f"reason {reason}: no chain link on the clock leaf of the spare flip-flops of {group}; the bit stays off the chains")
            flop = f"spare_{group}_{FLOP}"
        flop = use(group, int(flop.rsplit("_", 1)[1]), f"BLOCKED {reason} register")
        flop_place = places[flop]

        # next state: D = !(!(run & (event | blocked)) | !event & data & clear), the strobe at the last gate
        blocked = use(group, INV_A, f"BLOCKED {reason}")
        connect(blocked, "A", f"{stem}_n")
        connect(blocked, "Y", stem)
        low_events = use(group, NAND_A, f"BLOCKED {reason} event bits 1:0")
        connect(low_events, "A", tap["counts"][0])
        connect(low_events, "B", tap["counts"][1])
        connect(low_events, "Y", f"{stem}_low_events")
        no_low_event = use(group, INV_B, f"BLOCKED {reason} no event in bits 1:0")
        connect(no_low_event, "A", f"{stem}_low_events")
        connect(no_low_event, "Y", f"{stem}_no_low_event")
        event = use(group, NAND_B, f"BLOCKED {reason} event")
        connect(event, "A", f"{stem}_no_low_event")
        connect(event, "B", tap["counts"][2])
        connect(event, "Y", f"{stem}_event")
        clearable = use(group, NOR_A, f"BLOCKED {reason} written with one, no event")
        connect(clearable, "A", f"{stem}_event")
        connect(clearable, "B", tap["data"])
        connect(clearable, "Y", f"{stem}_clearable")
        oai = f"spare_{group}_{OAI}"
        run_net = min(run_nets, key=lambda net: (leaves_used[net] >= 2, distance(places[netlist.drivers[net][0]], places[oai])))
        leaves_used[run_net] += 1
        kept_n = use(group, OAI, f"BLOCKED {reason} set or held, inverted")
        connect(kept_n, "A1", f"{stem}_event")
        connect(kept_n, "A2", stem)
        connect(kept_n, "B1", run_net)
        connect(kept_n, "B2", run_net)
        connect(kept_n, "Y", f"{stem}_kept_n")
        next_state = use(group, AOI, f"BLOCKED {reason} next state")
        connect(next_state, "A1", f"{stem}_clearable")
        connect(next_state, "A2", strobe_net[group])
        connect(next_state, "B1", f"{stem}_kept_n")
        connect(next_state, "B2", f"{stem}_kept_n")
        connect(next_state, "Y", f"{stem}_next")
        changed.update(tap["counts"] + [tap["data"], run_net])

        # the register: its clock leaf stays, the scan path is spliced between two chain flip-flops of the leaf
        connect(flop, "D", f"{stem}_next")
        connect(flop, "QN", f"{stem}_n")
        links = by_leaf.get(netlist.instances[flop][1]["CLK"], [])
        if links:
            before, after = min(links, key=lambda link: (not low_wires(output_net(netlist, link[0])),
                                                         distance(places[link[0]], flop_place) + distance(places[link[1]], flop_place)))
            links.remove((before, after))
            leaf = netlist.instances[flop][1]["CLK"]
            enables = sorted({pins["SE"] for name, (cell, pins) in netlist.instances.items()
                              if pins.get("CLK") == leaf and "SE" in pins and not name.startswith("spare_")})
            scan_enable = min(enables, key=lambda net: (not low_wires(net), net != netlist.instances[after][1]["SE"]))
            connect(flop, "SI", output_net(netlist, before))
            connect(flop, "SE", scan_enable)
            connect(after, "SI", f"{stem}_n")
            changed.update([output_net(netlist, before), scan_enable])
            say(f"reason {reason}: {flop} in {group}, scan path {before} -> {flop} -> {after} on {netlist.instances[flop][1]['CLK']}")

        # read data: joined ahead of the read data register's load condition
        inverted = tap["polarity"] == "inverted"
        buffer_free = f"spare_{group}_{BUF}" not in {instance for _, instance, _, _ in spares}
        if reason in near_join:
            slot = near_join[reason]
            say(f"reason {reason}: read join beside the register ({slot}), {group} sends the bit")
            # the group's buffer drives the bit to the lane group, in the polarity that the join takes
            sent = stem if slot == "nand" or (slot.startswith("ao22") and not inverted) else f"{stem}_n"
            if buffer_free:
                sender = use(group, BUF, f"BLOCKED {reason}{'' if sent == stem else ', inverted,'} to the lane group")
                connect(sender, "A", sent)
                connect(sender, "Y", f"{sent}_sent")
                sent = f"{sent}_sent"
            if slot.startswith("ao22"):
                join = use(lane, LANE_AO22[0 if slot == "ao22_a" else 1], f"BLOCKED {reason} read join")
                if inverted:
                    # read value held inverted & (!select | !blocked)
                    connect(join, "A1", tap["read_net"])
                    connect(join, "A2", "a1_status_select_n")
                    connect(join, "B1", tap["read_net"])
                    connect(join, "B2", sent)
                else:
                    # read value | select & blocked
                    connect(join, "A1", tap["read_net"])
                    connect(join, "A2", tap["read_net"])
                    connect(join, "B1", "a1_status_select")
                    connect(join, "B2", sent)
                connect(join, "Y", f"{stem}_read")
            elif slot == "nor":
                term = use(lane, LANE_NOR[1], f"BLOCKED {reason} read term")
                connect(term, "A", "a1_status_select_n")
                connect(term, "B", sent)
                connect(term, "Y", f"{stem}_read_term")
                inverter = use(lane, LANE_NOR[2], f"BLOCKED {reason} read inverter (one input on the tie)")
                join = use(lane, LANE_NOR[3], f"BLOCKED {reason} read join")
                if inverted:
                    # !(read value held inverted, inverted | select & blocked)
                    connect(inverter, "A", tap["read_net"])
                    connect(inverter, "B", f"spare_{lane}_low")
                    connect(inverter, "Y", f"{stem}_read_inverted")
                    connect(join, "A", f"{stem}_read_inverted")
                    connect(join, "B", f"{stem}_read_term")
                    connect(join, "Y", f"{stem}_read")
                else:
                    # !(!(read value | select & blocked))
                    connect(join, "A", tap["read_net"])
                    connect(join, "B", f"{stem}_read_term")
                    connect(join, "Y", f"{stem}_read_joined_n")
                    connect(inverter, "A", f"{stem}_read_joined_n")
                    connect(inverter, "B", f"spare_{lane}_low")
                    connect(inverter, "Y", f"{stem}_read")
            else:
                term_n = use(lane, LANE_NAND[1], f"BLOCKED {reason} read term, inverted")
                connect(term_n, "A", "a1_status_select")
                connect(term_n, "B", sent)
                connect(term_n, "Y", f"{stem}_read_term_n")
                join = use(lane, LANE_NAND[2], f"BLOCKED {reason} read join")
                inverter = use(lane, LANE_INV[1], f"BLOCKED {reason} read inverter")
                if inverted:
                    # !(!(read value held inverted & !(select & blocked)))
                    connect(join, "A", tap["read_net"])
                    connect(join, "B", f"{stem}_read_term_n")
                    connect(join, "Y", f"{stem}_read_joined_n")
                    connect(inverter, "A", f"{stem}_read_joined_n")
                    connect(inverter, "Y", f"{stem}_read")
                else:
                    # !(!read value & !(select & blocked))
                    connect(inverter, "A", tap["read_net"])
                    connect(inverter, "Y", f"{stem}_read_inverted")
                    connect(join, "A", f"{stem}_read_inverted")
                    connect(join, "B", f"{stem}_read_term_n")
                    connect(join, "Y", f"{stem}_read")
        else:
            term = use(group, NOR_B, f"BLOCKED {reason} read term")
            connect(term, "A", select_net[group])
            connect(term, "B", f"{stem}_n")
            connect(term, "Y", f"{stem}_read_term")
            join = use(group, XOR, f"BLOCKED {reason} read join")
            connect(join, "A", tap["read_net"])
            connect(join, "B", f"{stem}_read_term")
            if buffer_free:
                # the group's buffer drives the joined read data back to the register
                connect(join, "Y", f"{stem}_read_local")
                back = use(group, BUF, f"BLOCKED {reason} read data driver")
                connect(back, "A", f"{stem}_read_local")
                connect(back, "Y", f"{stem}_read")
            else:
                connect(join, "Y", f"{stem}_read")
        connect(tap["mux"], tap["mux_pin"], f"{stem}_read")
        changed.add(tap["read_net"])

    # a changed net whose wires lie on M2 to M5 alone is routed anew; one with wires above M5 keeps them, less
    # the wires on M2 to M5 that lead to a pin it loses, and reaches its new pins by a branch from its driver
    original_pins = {}
    for name, (cell, pins) in netlist.instances.items():
        for pin, net in pins.items():
            original_pins.setdefault(net, set()).add((name, pin))
    final_pins = {net: set(pins) for net, pins in original_pins.items()}
    for command in commands:
        _, instance, pin, net = command.split()
        for other in final_pins.values():
            other.discard((instance, pin))
        final_pins.setdefault(net, set()).add((instance, pin))
    branches = {}
    for net in sorted(changed):
        layers = net_layers.get(net, set())
        lost = original_pins.get(net, set()) - final_pins.get(net, set())
        gained = final_pins.get(net, set()) - original_pins.get(net, set())
        if not lost and len(netlist.loads[net]) >= KEEP_LOADS and gained and net in netlist.drivers:
            # a wide net keeps its wires and reaches its new pins from its driver
            branches[net] = netlist.drivers[net]
            say(f"changed net {net}: {' '.join(sorted(layers))}, kept, with a branch from its driver to its new pins")
        elif low_wires(net):
            say(f"changed net {net}: {' '.join(sorted(layers)) or 'no wires'}, routed anew")
        elif not lost:
            branches[net] = netlist.drivers[net]
            say(f"changed net {net}: {' '.join(sorted(layers))}, kept, with a branch from its driver to its new pins")
        else:
            branches[net] = netlist.drivers[net]
            say(f"changed net {net}: {' '.join(sorted(layers))}, kept less the wires to its lost pins, with a branch")

    # the area of the router's rule check: every cell that the revision connects, and a margin
    touched = {name for command in commands for name in [command.split()[1]] if name in places}
    if not DEF_UNITS:
        sys.exit("no UNITS line in the DEF")
    margin = 10 * DEF_UNITS
    box = (min(places[name][0] for name in touched) - margin, min(places[name][1] for name in touched) - margin,
           max(places[name][0] for name in touched) + margin, max(places[name][1] for name in touched) + margin)

    with open(args.tcl, "w") as out:
        out.write("# connections of the metal revision A1, written by scripts/revision_plan.py\n")
        out.write("check_box " + " ".join(f"{value / DEF_UNITS:.3f}" for value in box) + "\n")
        for net in sorted(new_nets):
            out.write(f"new_net {net}\n")
        for command in commands:
            out.write(command + "\n")
        for net in sorted(changed):
            if net in branches:
                out.write(f"branch_net {net} {branches[net][0]} {branches[net][1]}\n")
            else:
                out.write(f"changed_net {net}\n")
    with open(args.spares, "w") as out:
        out.write("group\tinstance\tcell\tfunction\n")
        for row in spares:
            out.write("\t".join(row) + "\n")
    twice = [instance for instance, count in collections.Counter(instance for _, instance, _, _ in spares).items() if count > 1]
    if twice:
        sys.exit(f"spares used twice: {' '.join(twice)}")
    say(f"spares used: {len(spares)}, new nets: {len(new_nets)}, changed nets: {len(changed)}")

    # what stays for a second revision, group by group
    used = {instance for _, instance, _, _ in spares}
    for group in sorted(groups):
        left = collections.Counter(base_cell(netlist.instances[name][0]) for name in netlist.instances
                                   if name.startswith(f"spare_{group}_") and not name.endswith("_tie") and name not in used)
        touched = any(instance.startswith(f"spare_{group}_") for instance in used)
        say(f"left in {group}{' (used)' if touched else ''}: {', '.join(f'{count} {cell}' for cell, count in sorted(left.items()))}")


if __name__ == "__main__":
    main()
