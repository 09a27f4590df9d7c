#!/usr/bin/env python3
import argparse
import re
import sys

CHANGEABLE = {"M2", "M3", "M4", "M5"}


def read_plan(path):
    changed, branches, moved = set(), {}, {}
    for line in open(path):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if words[0] == "changed_net":
            changed.add(words[1])
        elif words[0] == "branch_net":
            branches[words[1]] = (words[2], words[3])
        elif words[0] == "connect":
            moved[(words[1], words[2])] = words[3]
        elif words[0] in ("new_net", "check_box"):
            pass
        else:
            sys.exit(f"unknown plan line: {line.strip()}")
    return changed, branches, moved


def split_sections(text):
    """header up to NETS, the net entries, and the rest"""
    start = re.search(r"^NETS (\d+) ;\n", text, re.M)
    end = re.search(r"^END NETS\n", text, re.M)
    if not start or not end:
        sys.exit("no NETS section")
    body = text[start.end():end.start()]
    entries = re.split(r"(?m)^(?=    - )", body)
    entries = [entry for entry in entries if entry.strip()]
    return text[:start.start()], entries, text[end.start():]


def entry_name(entry):
    return entry.split()[1]


def unescape(name):
    return name.replace("\\", "")


def entry_parts(entry):
    """pins and attributes, and the routing statements; a taper back to the default rule is the default anyway"""
    match = re.search(r"\+ ROUTED ", entry)
    if not match:
        return entry.rstrip().rstrip(";").rstrip(), []
    head = entry[:match.start()].rstrip()
    routing = entry[match.end():].rstrip().rstrip(";").rstrip()
    statements = [re.sub(r"^(M\d+) TAPER ", r"\1 ", statement.strip())
                  for statement in re.split(r"\s+NEW\s+", " " + routing) if statement.strip()]
    return head, statements


def join_entry(head, statements):
    if not statements:
        return head + " ;\n"
    lines = [head, "      + ROUTED " + statements[0]]
    lines += ["      NEW " + statement for statement in statements[1:]]
    return "\n".join(lines) + " ;\n"


def statement_geometry(statement):
    """layer points of one routing statement: ('wire', layer, p1, p2), ('via', bottom layer, point, name) or ('patch', layer, point)"""
    match = re.match(r"(M\d+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*(?:-?\d+\s*)?\)\s*(.*)$", statement)
    if not match:
        sys.exit(f"cannot read routing statement: {statement}")
    layer, x, y, rest = match.group(1), int(match.group(2)), int(match.group(3)), match.group(4).strip()
    if rest.startswith("RECT"):
        return ("patch", layer, (x, y))
    second = re.match(r"\(\s*(\*|-?\d+)\s+(\*|-?\d+)\s*(?:-?\d+\s*)?\)\s*(.*)$", rest)
    if second:
        x2 = x if second.group(1) == "*" else int(second.group(1))
        y2 = y if second.group(2) == "*" else int(second.group(2))
        if second.group(3):
            sys.exit(f"a wire that ends in a via: {statement}")
        return ("wire", layer, (x, y), (x2, y2))
    if re.match(r"^VIA\w+$", rest):
        return ("via", layer, (x, y), rest)
    sys.exit(f"cannot read routing statement: {statement}")


def nodes(geometry):
    """(layer, x, y) points through which the element connects"""
    kind = geometry[0]
    if kind == "wire":
        return [(geometry[1],) + geometry[2], (geometry[1],) + geometry[3]]
    if kind == "via":
        bottom = int(geometry[1][1:])
        return [(geometry[1],) + geometry[2], (f"M{bottom + 1}",) + geometry[2]]
    return [(geometry[1],) + geometry[2]]


def touches(a, b):
    """elements share a point, or a point of one lies on a wire of the other"""
    points_a, points_b = set(nodes(a)), set(nodes(b))
    if points_a & points_b:
        return True
    for wire, others in ((a, points_b), (b, points_a)):
        if wire[0] != "wire":
            continue
        layer, (x1, y1), (x2, y2) = wire[1], wire[2], wire[3]
        for layer_b, x, y in others:
            if layer_b == layer and min(x1, x2) <= x <= max(x1, x2) and min(y1, y2) <= y <= max(y1, y2):
                return True
    return False


def changeable(geometry):
    if geometry[0] == "via":
        return geometry[1] in ("M1", "M2", "M3", "M4")
    return geometry[1] in CHANGEABLE


def cut_layer(geometry):
    """the cut takes the first via and the wires on M2 and M3 and their vias, and keeps M4 and M5 with the
    held layers above, so that what stays keeps the area of its landings"""
    if geometry[0] == "via":
        return geometry[1] in ("M1", "M2", "M3")
    return geometry[1] in ("M2", "M3")


def cut(args):
    changed, branches, moved = read_plan(args.plan)
    places = component_places(open(args.source).read())
    header, entries, footer = split_sections(open(args.source).read())
    out = []
    for entry in entries:
        name = unescape(entry_name(entry))
        if name not in branches:
            out.append(entry)
            continue
        head, statements = entry_parts(entry)
        geometry = [statement_geometry(statement) for statement in statements]
        pins = re.findall(r"\( (\S+) (\S+) \)", head)
        anchor = branches[name]
        lost = [(inst, pin) for inst, pin in pins if moved.get((unescape(inst), pin), name) != name]
        if not lost:
            out.append(entry)
            continue
        anchor_place = places[anchor[0]]
        removed = set()
        for inst, pin in lost:
            # the first via on the lost pin: the one nearest the pin's cell, not the anchor's
            place = places[unescape(inst)]
            landings = [index for index, element in enumerate(geometry) if element[0] == "via" and element[1] == "M1"]
            landing = min(landings, key=lambda index: abs(geometry[index][2][0] - place[0]) + abs(geometry[index][2][1] - place[1]))
            anchor_landing = min(landings, key=lambda index: abs(geometry[index][2][0] - anchor_place[0]) + abs(geometry[index][2][1] - anchor_place[1]))
            if landing == anchor_landing:
                sys.exit(f"{name}: cannot tell the via on {inst}/{pin} from the anchor's")
            # on a net of two pins, everything on the lower layers that the lost pin reaches before a held layer
            if len(pins) != 2:
                sys.exit(f"{name}: a cut is made only on a net of two pins")
            # the wire and patch on a held via's landing stay with it, for the landing's area
            held = [index for index, element in enumerate(geometry) if not changeable(element)]
            keep = {index for index, element in enumerate(geometry)
                    if element[0] != "via" and any(touches(element, geometry[other]) for other in held)}
            stack = [landing]
            while stack:
                index = stack.pop()
                if index in removed:
                    continue
                removed.add(index)
                stack.extend(other for other in range(len(geometry))
                             if other not in removed and other not in keep and cut_layer(geometry[other])
                             and touches(geometry[index], geometry[other]))
            if anchor_landing in removed:
                sys.exit(f"{name}: the cut from {inst}/{pin} reaches the anchor on the lower layers")
        kept = [statement for index, statement in enumerate(statements) if index not in removed]
        say = f"cut {name}: {len(removed)} of {len(statements)} wires and vias off"
        print(say)
        out.append(join_entry(head, kept))
    with open(args.output, "w") as file:
        file.write(header + f"NETS {len(out)} ;\n" + "".join(out) + footer)


def component_places(text):
    places = {}
    section = re.search(r"^COMPONENTS \d+ ;\n(.*?)^END COMPONENTS", text, re.M | re.S).group(1)
    for match in re.finditer(r"- (\S+) \S+ .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", section):
        places[unescape(match.group(1))] = (int(match.group(2)), int(match.group(3)))
    return places


def splice(args):
    changed, branches, _ = read_plan(args.plan)
    source_text = open(args.source).read()
    header, entries, footer = split_sections(source_text)
    _, edited_entries, _ = split_sections(open(args.edited).read())
    routed_text = open(args.routed).read()
    _, routed_entries, _ = split_sections(routed_text)
    edited = {unescape(entry_name(entry)): entry for entry in edited_entries}
    routed = {unescape(entry_name(entry)): entry for entry in routed_entries}
    source_names = {unescape(entry_name(entry)) for entry in entries}
    out = []
    replaced = 0
    for entry in entries:
        name = unescape(entry_name(entry))
        if name in changed or name in branches:
            out.append(changed_entry(name, edited, routed, branches, entry))
            replaced += 1
        else:
            out.append(entry)
    added = 0
    for name in sorted(set(edited) - source_names):
        out.append(changed_entry(name, edited, routed, branches, None))
        added += 1
    # vias that the router defined for the new wires
    vias_needed = set(re.findall(r"\) (\w+)\s*$", "".join(out), re.M))
    header = add_vias(header, routed_text, vias_needed)
    with open(args.output, "w") as file:
        file.write(header + f"NETS {len(out)} ;\n" + "".join(out) + footer)
    print(f"spliced: {replaced} nets changed, {added} added, {len(out)} nets")

    # wire length of each changed and new net, before and after, by layer
    if args.lengths:
        _, start_entries, _ = split_sections(open(args.start).read())
        start = {unescape(entry_name(entry)): entry for entry in start_entries}
        units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", source_text, re.M).group(1))
        final = {unescape(entry_name(entry)): entry for entry in out}
        with open(args.lengths, "w") as file:
            file.write("net\tkind\tbefore_um\tafter_um\tafter_by_layer\n")
            for name in sorted(changed | set(branches) | (set(edited) - source_names)):
                kind = "kept with a branch" if name in branches else ("changed" if name in changed else "new")
                before = wire_length(start[name], units) if name in start else {}
                after = wire_length(final[name], units)
                layers = " ".join(f"{layer}:{length:.1f}" for layer, length in sorted(after.items()))
                file.write(f"{name}\t{kind}\t{sum(before.values()):.1f}\t{sum(after.values()):.1f}\t{layers}\n")


def wire_length(entry, units):
    lengths = {}
    for statement in entry_parts(entry)[1]:
        geometry = statement_geometry(statement)
        if geometry[0] == "wire":
            (x1, y1), (x2, y2) = geometry[2], geometry[3]
            lengths[geometry[1]] = lengths.get(geometry[1], 0.0) + (abs(x2 - x1) + abs(y2 - y1)) / units
    return lengths


def changed_entry(name, edited, routed, branches, source_entry):
    if name not in edited:
        sys.exit(f"{name} is not in the edited DEF")
    head, _ = entry_parts(edited[name])
    statements = []
    if name in branches:
        # remaining wires from the cut DEF, then the branch
        _, statements = entry_parts(source_entry)
        branch = routed.get(name)
        if branch is None:
            sys.exit(f"no routed branch of {name}")
        _, branch_statements = entry_parts(branch)
        statements = statements + branch_statements
    else:
        if name not in routed:
            sys.exit(f"{name} is not in the routed DEF")
        _, statements = entry_parts(routed[name])
    if not statements and len(re.findall(r"\( \S+ \S+ \)", head)) > 1:
        sys.exit(f"{name} has pins but no wires")
    return join_entry(head, statements)


def add_vias(header, routed_text, needed):
    have = set(re.findall(r"^\s+- (\S+)", re.search(r"^VIAS \d+ ;\n(.*?)^END VIAS", header, re.M | re.S).group(1), re.M))
    routed_vias = re.search(r"^VIAS \d+ ;\n(.*?)^END VIAS", routed_text, re.M | re.S)
    if not routed_vias:
        return header
    definitions = {match.group(1): match.group(0) for match in re.finditer(r"(?ms)^\s+- (\S+).*?;\s*$", routed_vias.group(1))}
    new = [definitions[name] for name in sorted(needed - have) if name in definitions]
    if not new:
        return header
    count = len(have) + len(new)
    header = re.sub(r"^VIAS \d+ ;\n", f"VIAS {count} ;\n", header, flags=re.M)
    return header.replace("END VIAS", "\n".join(new) + "\nEND VIAS", 1)


def only_changed(args):
    """a copy of the revision's DEF in which only the changed and new nets keep their wires, for a picture"""
    changed, branches, moved = read_plan(args.plan)
    shown = changed | set(branches) | set(moved.values())
    header, entries, footer = split_sections(open(args.source).read())
    out = []
    for entry in entries:
        name = unescape(entry_name(entry))
        head, statements = entry_parts(entry)
        out.append(entry if name in shown else join_entry(head, []))
    with open(args.output, "w") as file:
        file.write(header + f"NETS {len(out)} ;\n" + "".join(out) + footer)
    print(f"wires of {len(shown)} nets kept for the picture")


def read_markers(path):
    markers = []
    text = open(path).read()
    for block in text.split("violation type:")[1:]:
        kind = block.split("\n")[0].strip()
        nets = tuple(sorted(re.findall(r"net:(\S+)", block)))
        box = re.search(r"bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\) on Layer (\S+)", block)
        if not box:
            sys.exit(f"{path}: cannot read a marker: {block.strip()[:200]}")
        markers.append((kind, nets, tuple(float(value) for value in box.groups()[:4]), box.group(5)))
    return markers


def blockages(args):
    """the router's markers of the revision that A0 does not have and that touch a changed or new net become
    routing blockages of the next pass, grown by a margin, beside those of the passes before"""
    changed, branches, moved = read_plan(args.plan)
    ours = changed | set(branches) | set(moved.values())
    before = set(read_markers(args.start_report))
    new = [marker for marker in read_markers(args.report) if marker not in before]
    touching = [marker for marker in new if any(net in ours for net in marker[1])]
    lines = open(args.previous).read().splitlines() if args.previous else []
    for kind, nets, (x1, y1, x2, y2), layer in touching:
        margin = args.margin
        lines.append(f"{layer} {x1 - margin:.4f} {y1 - margin:.4f} {x2 + margin:.4f} {y2 + margin:.4f}")
    with open(args.output, "w") as file:
        file.write("\n".join(lines) + ("\n" if lines else ""))
    print(f"router's markers: {len(new)} not in A0, {len(touching)} of them on changed or new nets")
    return len(touching)


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    cut_parser = commands.add_parser("cut")
    cut_parser.add_argument("source")
    cut_parser.add_argument("--plan", required=True)
    cut_parser.add_argument("--output", required=True)
    splice_parser = commands.add_parser("splice")
    splice_parser.add_argument("source")
    splice_parser.add_argument("--plan", required=True)
    splice_parser.add_argument("--edited", required=True)
    splice_parser.add_argument("--routed", required=True)
    splice_parser.add_argument("--output", required=True)
    splice_parser.add_argument("--start", help="the routed DEF before the revision, for the lengths")
    splice_parser.add_argument("--lengths", help="table of the changed and new nets' wire lengths")
    picture_parser = commands.add_parser("picture")
    picture_parser.add_argument("source")
    picture_parser.add_argument("--plan", required=True)
    picture_parser.add_argument("--output", required=True)
    blockage_parser = commands.add_parser("blockages")
    blockage_parser.add_argument("report")
    blockage_parser.add_argument("--start-report", required=True)
    blockage_parser.add_argument("--plan", required=True)
    blockage_parser.add_argument("--previous")
    blockage_parser.add_argument("--margin", type=float, default=0.03)
    blockage_parser.add_argument("--output", required=True)
    args = parser.parse_args()
    {"cut": cut, "splice": splice, "picture": only_changed, "blockages": blockages}[args.command](args)


if __name__ == "__main__":
    main()
