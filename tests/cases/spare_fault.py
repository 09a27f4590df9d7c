#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

HEADER = "group\tinstance\tcell\tfunction"


def read_list(spares):
    lines = Path(spares).read_text().splitlines()
    if not lines or lines[0] != HEADER:
        sys.exit(f"{spares}: no list of used spares")
    return lines


# line, group and name of the first spare flip-flop of the list
def first_flop(lines):
    for number, line in enumerate(lines[1:], start=1):
        fields = line.split("\t")
        if len(fields) == 4 and fields[2].startswith("SDFH"):
            return number, fields[0], fields[1]
    sys.exit("no spare flip-flop is listed")


# statement of one instance in the netlist, and the net on one of its pins
def statement(text, name):
    at = re.search(r"\s" + re.escape(name) + r"\s*\(", text)
    if not at:
        sys.exit(f"no instance {name}")
    return at.start(), text.index(";", at.end())


def pin_net(text, name, pin):
    start, end = statement(text, name)
    found = re.search(r"\." + pin + r"\s*\(\s*([^()]*?)\s*\)", text[start:end])
    if not found:
        sys.exit(f"{name} has no connection on {pin}")
    return found.group(1)


def reconnect(text, name, pin, net):
    start, end = statement(text, name)
    changed, count = re.subn(r"\." + pin + r"\s*\([^()]*\)", f".{pin}({net})", text[start:end])
    if count != 1:
        sys.exit(f"{name} has no connection on {pin}")
    return text[:start] + changed + text[end:]


# pin list of each net of the DEF, up to the first + or ;
def net_headers(lines):
    headers = {}
    index = next(number for number, line in enumerate(lines) if line.startswith("NETS "))
    while not lines[index].startswith("END NETS"):
        named = re.match(r"\s*- (\S+)", lines[index])
        if not named:
            index += 1
            continue
        start = index
        text = ""
        while True:
            text += " " + lines[index].strip()
            index += 1
            stop = re.search(r"\s[+;](\s|$)", text)
            if stop:
                break
        headers[named.group(1)] = [start, index, text[:stop.start()].strip(), text[stop.start():].strip()]
    return headers


def def_pin(name, pin):
    return re.compile(r"\s*\(\s*" + re.escape(name) + r"\s+" + pin + r"\s*\)")


def net_of_pin(headers, name, pin):
    for net, (start, stop, pins, rest) in headers.items():
        if def_pin(name, pin).search(pins):
            return net
    sys.exit(f"no net on {name} {pin}")


def move_pin(headers, name, pin, source, target):
    if target not in headers:
        sys.exit(f"no net {target}")
    headers[source][2] = def_pin(name, pin).sub("", headers[source][2], count=1)
    headers[target][2] += f" ( {name} {pin} )"


def write_def(lines, headers, changed, copy):
    for net in sorted(changed, key=lambda net: -headers[net][0]):
        start, stop, pins, rest = headers[net]
        lines[start:stop] = [f"    {pins} {rest}"]
    Path(copy).write_text("\n".join(lines))


# a chain around the first listed flip-flop, whose own scan input goes back to its group's tie
def bypass(arguments):
    number, group, spare = first_flop(read_list(arguments.spares))
    low = f"spare_{group}_low"
    if arguments.source.endswith(".def"):
        lines = Path(arguments.source).read_text().split("\n")
        headers = net_headers(lines)
        scan_in = net_of_pin(headers, spare, "SI")
        output = net_of_pin(headers, spare, "QN")
        loads = re.findall(r"\(\s*(\S+)\s+SI\s*\)", headers[output][2])
        for name in loads:
            move_pin(headers, name, "SI", output, scan_in)
        move_pin(headers, spare, "SI", scan_in, low)
        moved = len(loads)
    else:
        text = Path(arguments.source).read_text()
        scan_in = pin_net(text, spare, "SI")
        output = pin_net(text, spare, "QN")
        text, moved = re.subn(r"\.SI\(\s*" + re.escape(output) + r"\s*\)", f".SI({scan_in})", text)
        text = reconnect(text, spare, "SI", low)
    if not moved:
        sys.exit(f"{spare}: no scan input on its output {output}")
    if arguments.source.endswith(".def"):
        write_def(lines, headers, {scan_in, output, low}, arguments.copy)
    else:
        Path(arguments.copy).write_text(text)
    print(f"chain bypasses {spare}: {moved} scan inputs moved from {output} to {scan_in}, its own to {low}")


# the list without its first flip-flop
def unlist(arguments):
    lines = read_list(arguments.spares)
    number, group, spare = first_flop(lines)
    Path(arguments.copy).write_text("\n".join(lines[:number] + lines[number + 1:]) + "\n")
    print(f"{spare} left out of the list of used spares")


# the scan enable of the first listed flip-flop back on its group's tie
def tie(arguments):
    number, group, spare = first_flop(read_list(arguments.spares))
    low = f"spare_{group}_low"
    if arguments.source.endswith(".def"):
        lines = Path(arguments.source).read_text().split("\n")
        headers = net_headers(lines)
        enable = net_of_pin(headers, spare, "SE")
        if enable == low:
            sys.exit(f"scan enable of {spare} is already on {low}")
        move_pin(headers, spare, "SE", enable, low)
        write_def(lines, headers, {enable, low}, arguments.copy)
    else:
        text = Path(arguments.source).read_text()
        enable = pin_net(text, spare, "SE")
        if enable == low:
            sys.exit(f"scan enable of {spare} is already on {low}")
        Path(arguments.copy).write_text(reconnect(text, spare, "SE", low))
    print(f"scan enable of {spare} moved from {enable} to {low}")


parser = argparse.ArgumentParser()
modes = parser.add_subparsers(required=True)
for name, action in (("bypass", bypass), ("tie", tie)):
    mode = modes.add_parser(name)
    mode.add_argument("spares")
    mode.add_argument("source")
    mode.add_argument("copy")
    mode.set_defaults(action=action)
mode = modes.add_parser("unlist")
mode.add_argument("spares")
mode.add_argument("copy")
mode.set_defaults(action=unlist)
arguments = parser.parse_args()
arguments.action(arguments)
