#!/usr/bin/env python3
# ============================================================================
# eco_held_route.py    Held-wire route of ECO nets through a DEF
# ============================================================================

import argparse
import sys

ORIENTS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}


class DefError(Exception):
    pass


# ----------------------------------------------------------------------------
# DEF sections
# ----------------------------------------------------------------------------
def read_lines(path):
    with open(path) as handle:
        return handle.read().split("\n")


def section(lines, name):
    start = end = None
    for index, line in enumerate(lines):
        if start is None and line.startswith(name + " "):
            start = index
        elif start is not None and line.startswith("END " + name):
            end = index
            break
    if start is None or end is None:
        raise DefError(f"no {name} section")
    return start, end


# Each statement of a NETS section starts with '-' and ends with a ';' token.
def statements(lines, start, end):
    found = []
    first = None
    for index in range(start + 1, end):
        line = lines[index]
        if first is None:
            if not line.strip():
                continue
            if not line.lstrip().startswith("- "):
                raise DefError(f"line {index + 1}: statement expected")
            first = index
        if line.rstrip().endswith(" ;") or line.strip() == ";":
            found.append((first, index + 1))
            first = None
    if first is not None:
        raise DefError(f"line {first + 1}: statement without ';'")
    return found


def statement_name(text):
    return text.split(None, 2)[1]


# Connections come ahead of the first '+', the options after it.
def split_statement(text):
    tokens = text.split()
    if tokens[-1] != ";":
        raise DefError(f"{tokens[1]}: statement without ';'")
    tokens = tokens[2:-1]
    pins = []
    index = 0
    while index < len(tokens) and tokens[index] != "+":
        if tokens[index] != "(":
            raise DefError("connection expected")
        close = tokens.index(")", index)
        pins.append(tuple(tokens[index + 1:close]))
        index = close + 1
    options = []
    while index < len(tokens):
        following = index + 1
        while following < len(tokens) and tokens[following] != "+":
            following += 1
        options.append(tokens[index + 1:following])
        index = following
    return pins, options


def plain_options(options):
    return [option for option in options if option[0] not in ("ROUTED", "FIXED", "COVER", "NOSHIELD")]


def routed(options):
    return any(option[0] in ("ROUTED", "FIXED", "COVER", "NOSHIELD") for option in options)


# ----------------------------------------------------------------------------
# Widths
# ----------------------------------------------------------------------------
def layer_widths(lef_paths, dbu):
    widths = {}
    for path in lef_paths:
        layer = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if line.startswith("LAYER ") and len(words) == 2:
                    layer = words[1]
                elif line.startswith("END "):
                    layer = None
                elif layer is not None and words[0] == "WIDTH" and len(words) == 3 and words[2] == ";":
                    widths[layer] = round(float(words[1]) * dbu)
    return widths


def rule_widths(lines):
    rules = {}
    try:
        start, end = section(lines, "NONDEFAULTRULES")
    except DefError:
        return rules
    name = None
    for line in lines[start + 1:end]:
        words = line.split()
        if words[:1] == ["-"]:
            name = words[1]
            rules[name] = {}
        elif words[:2] == ["+", "LAYER"] and "WIDTH" in words:
            rules[name][words[2]] = int(words[words.index("WIDTH") + 1])
    return rules


def database_units(lines):
    for line in lines[:200]:
        if line.startswith("UNITS DISTANCE MICRONS"):
            return int(line.split()[3])
    raise DefError("no UNITS DISTANCE MICRONS line")


# ----------------------------------------------------------------------------
# Regular wiring to shapes
# ----------------------------------------------------------------------------
# A regular wire reaches past each end point by half its width, unless the
# point gives its own extension. Rectangles and vias are kept as drawn.
def wiring_shapes(name, wiring, widths, rule):
    rects = []
    vias = []
    tokens = []
    for option in wiring:
        if option[0] not in ("ROUTED", "FIXED", "COVER"):
            raise DefError(f"{name}: wiring option {option[0]} is not handled")
        tokens.extend(["NEW"] + option[1:])
    index = 0
    count = len(tokens)
    while index < count:
        if tokens[index] != "NEW":
            raise DefError(f"{name}: wiring step expected at '{tokens[index]}'")
        layer = tokens[index + 1]
        index += 2
        width = rule.get(layer, widths[layer]) if rule is not None else widths[layer]
        if index < count and tokens[index] == "TAPER":
            width = widths[layer]
            index += 1
        elif index < count and tokens[index] == "TAPERRULE":
            raise DefError(f"{name}: TAPERRULE is not handled")
        if index < count and tokens[index] in ("STYLE", "MASK", "VIRTUAL"):
            raise DefError(f"{name}: {tokens[index]} is not handled")
        if width % 2:
            raise DefError(f"{name}: odd width {width} on {layer}")
        points = []
        last = None
        while index < count and tokens[index] != "NEW":
            token = tokens[index]
            if token == "(":
                close = tokens.index(")", index)
                values = tokens[index + 1:close]
                x = last[0] if values[0] == "*" else int(values[0])
                y = last[1] if values[1] == "*" else int(values[1])
                extension = int(values[2]) if len(values) > 2 else None
                last = (x, y)
                points.append((x, y, extension))
                index = close + 1
            elif token == "RECT":
                if tokens[index + 1] != "(" or tokens[index + 6] != ")":
                    raise DefError(f"{name}: RECT without four offsets")
                dx1, dy1, dx2, dy2 = (int(value) for value in tokens[index + 2:index + 6])
                rects.append((layer, last[0] + dx1, last[1] + dy1, last[0] + dx2, last[1] + dy2))
                index += 7
            elif token in ("MASK", "VIRTUAL", "STYLE"):
                raise DefError(f"{name}: {token} is not handled")
            else:
                orient = None
                if index + 1 < count and tokens[index + 1] in ORIENTS:
                    orient = tokens[index + 1]
                vias.append((layer, last[0], last[1], token, orient))
                index += 2 if orient else 1
        half = width // 2
        for (x1, y1, e1), (x2, y2, e2) in zip(points, points[1:]):
            e1 = half if e1 is None else e1
            e2 = half if e2 is None else e2
            if y1 == y2:
                left, right = (x1 - e1, x2 + e2) if x1 <= x2 else (x2 - e2, x1 + e1)
                rects.append((layer, left, y1 - half, right, y1 + half))
            elif x1 == x2:
                low, high = (y1 - e1, y2 + e2) if y1 <= y2 else (y2 - e2, y1 + e1)
                rects.append((layer, x1 - half, low, x1 + half, high))
            else:
                raise DefError(f"{name}: diagonal wire on {layer}")
    return rects, vias


# The DEF reader takes a special RECT as a path, so one side must be even. A
# rectangle with two odd sides is written as two overlapping ones that are
# one unit narrower, whose union is the rectangle.
def even_rects(name, rect):
    layer, xl, yl, xh, yh = rect
    if (xh - xl) % 2 == 0 or (yh - yl) % 2 == 0:
        return [rect]
    if xh - xl > 1:
        return [(layer, xl, yl, xh - 1, yh), (layer, xl + 1, yl, xh, yh)]
    if yh - yl > 1:
        return [(layer, xl, yl, xh, yh - 1), (layer, xl, yl + 1, xh, yh)]
    raise DefError(f"{name}: rectangle of one unit on {layer}")


def special_statement(name, pins, options, rects, vias):
    head = f"    - {name}"
    for pin in pins:
        head += " ( " + " ".join(pin) + " )"
    for option in options:
        if option[0] == "USE":
            head += " + USE " + option[1]
    lines = [head]
    status = "+ ROUTED"
    for layer, xl, yl, xh, yh in [part for rect in rects for part in even_rects(name, rect)]:
        lines.append(f"      {status} + RECT {layer} ( {xl} {yl} ) ( {xh} {yh} )")
    for layer, x, y, via, orient in vias:
        via_text = f"{via} {orient}" if orient else via
        lines.append(f"      {status} {layer} 0 ( {x} {y} ) {via_text}")
    lines[-1] += " ;"
    return lines


# ----------------------------------------------------------------------------
# Scratch DEF
# ----------------------------------------------------------------------------
def open_nets(lines, spans):
    names = []
    for first, last in spans:
        text = " ".join(lines[first:last])
        pins, options = split_statement(text)
        if len(pins) >= 2 and not routed(options):
            names.append(statement_name(text))
    return names


def write_scratch(arguments):
    lines = read_lines(arguments.def_file)
    dbu = database_units(lines)
    widths = layer_widths(arguments.lef, dbu)
    rules = rule_widths(lines)
    nets_start, nets_end = section(lines, "NETS")
    special_start, special_end = section(lines, "SPECIALNETS")
    spans = statements(lines, nets_start, nets_end)

    if arguments.nets:
        with open(arguments.nets) as handle:
            chosen = [line.split()[0] for line in handle if line.strip() and not line.startswith("#")]
    else:
        chosen = open_nets(lines, spans)
    chosen_set = set(chosen)

    # Held nets and nets left to the router
    special = []
    regular = []
    held = 0
    other = 0
    seen = set()
    for first, last in spans:
        text = " ".join(lines[first:last])
        name = statement_name(text)
        pins, options = split_statement(text)
        if name in chosen_set:
            seen.add(name)
            if routed(options):
                raise DefError(f"{name}: a net to route already has wiring")
            regular.extend(lines[first:last])
            continue
        wiring = [option for option in options if option[0] in ("ROUTED", "FIXED", "COVER", "NOSHIELD")]
        if not wiring:
            regular.extend(lines[first:last])
            other += 1
            continue
        rule = None
        for option in options:
            if option[0] == "NONDEFAULTRULE":
                rule = rules[option[1]]
            elif option[0] not in ("USE", "ROUTED", "FIXED", "COVER", "NOSHIELD"):
                raise DefError(f"{name}: option {option[0]} is not handled")
        rects, vias = wiring_shapes(name, wiring, widths, rule)
        special.extend(special_statement(name, pins, options, rects, vias))
        held += 1
    missing = chosen_set - seen
    if missing:
        raise DefError(f"{len(missing)} nets to route are not in the DEF, {sorted(missing)[0]} first")

    special_count = int(lines[special_start].split()[1]) + held
    regular_count = len(chosen) + other
    out = lines[:special_start]
    out.append(f"SPECIALNETS {special_count} ;")
    out.extend(lines[special_start + 1:special_end])
    out.extend(special)
    out.extend(lines[special_end:nets_start])
    out.append(f"NETS {regular_count} ;")
    out.extend(regular)
    out.extend(lines[nets_end:])
    with open(arguments.out, "w") as handle:
        handle.write("\n".join(out))
    if arguments.list:
        with open(arguments.list, "w") as handle:
            handle.write("".join(name + "\n" for name in chosen))
    print(f"scratch: {held} nets held as special wiring, {len(chosen)} nets to route, "
          f"{other} other nets without wiring")


# ----------------------------------------------------------------------------
# Splice
# ----------------------------------------------------------------------------
def section_text(lines, name):
    start, end = section(lines, name)
    return lines[start:end + 1]


def write_splice(arguments):
    lines = read_lines(arguments.def_file)
    routed_lines = read_lines(arguments.routed)

    # The router may add cells (antenna diodes), which a wiring splice would
    # leave out, so the cells of both files must match.
    if section_text(lines, "COMPONENTS") != section_text(routed_lines, "COMPONENTS"):
        raise DefError("the routed DEF has other cells than the pre-route DEF")

    chosen = set()
    for path in arguments.nets:
        with open(path) as handle:
            chosen.update(line.split()[0] for line in handle if line.strip() and not line.startswith("#"))

    routed_start, routed_end = section(routed_lines, "NETS")
    wiring = {}
    for first, last in statements(routed_lines, routed_start, routed_end):
        text = " ".join(routed_lines[first:last])
        name = statement_name(text)
        if name not in chosen:
            continue
        body = routed_lines[first:last]
        for offset, line in enumerate(body):
            if line.lstrip().startswith("+ ROUTED"):
                break
        else:
            continue
        wiring[name] = (split_statement(text), body[offset:])

    nets_start, nets_end = section(lines, "NETS")
    out = lines[:nets_start + 1]
    position = nets_start + 1
    spliced = 0
    unrouted = []
    for first, last in statements(lines, nets_start, nets_end):
        out.extend(lines[position:first])
        position = last
        body = lines[first:last]
        text = " ".join(body)
        name = statement_name(text)
        if name not in chosen:
            out.extend(body)
            continue
        if name not in wiring:
            unrouted.append(name)
            out.extend(body)
            continue
        (routed_pins, routed_options), routed_body = wiring[name]
        pins, options = split_statement(text)
        if sorted(pins) != sorted(routed_pins):
            raise DefError(f"{name}: the routed DEF connects other pins")
        if plain_options(routed_options) != plain_options(options):
            raise DefError(f"{name}: the routed DEF gives other options")
        if routed_body[-1].strip() != ";" and not routed_body[-1].rstrip().endswith(" ;"):
            raise DefError(f"{name}: the routed wiring does not end the statement")
        # Connections and options stay as they were, the wiring is the router's.
        for offset, line in enumerate(body):
            if line.lstrip().startswith("+ ROUTED"):
                head = body[:offset]
                break
        else:
            last_line = body[-1].rstrip()
            head = body[:-1] + ([last_line[:-2].rstrip()] if last_line.strip() != ";" else [])
        out.extend(head + routed_body)
        spliced += 1
    out.extend(lines[position:])
    with open(arguments.out, "w") as handle:
        handle.write("\n".join(out))
    print(f"splice: wiring of {spliced} nets taken from {arguments.routed}")
    if unrouted:
        print(f"splice: {len(unrouted)} nets to route have no wiring in the routed DEF")
        for name in unrouted[:20]:
            print(f"  {name}")
        return 1
    return 0


# ----------------------------------------------------------------------------
# Changed nets
# ----------------------------------------------------------------------------
def net_texts(path):
    lines = read_lines(path)
    start, end = section(lines, "NETS")
    texts = {}
    for first, last in statements(lines, start, end):
        body = lines[first:last]
        texts[statement_name(body[0])] = "\n".join(body)
    return texts


def write_compare(arguments):
    layout = net_texts(arguments.def_file)
    reference = net_texts(arguments.reference)
    changed = sorted(name for name in layout if name in reference and layout[name] != reference[name])
    added = sorted(name for name in layout if name not in reference)
    removed = sorted(name for name in reference if name not in layout)
    total = len(changed) + len(added) + len(removed)
    print(f"compare: {total} nets differ ({len(changed)} changed, {len(added)} new, {len(removed)} removed)")
    if arguments.list:
        with open(arguments.list, "w") as handle:
            for kind, names in (("changed", changed), ("new", added), ("removed", removed)):
                for name in names:
                    handle.write(f"{kind:8s} {name}\n")
    return 0


# ----------------------------------------------------------------------------
# Command line
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description="Route the ECO's nets with every other net's wires held.")
    steps = parser.add_subparsers(dest="step", required=True)

    scratch = steps.add_parser("scratch", help="write the scratch DEF with held nets as special wiring")
    scratch.add_argument("def_file", help="pre-route DEF")
    scratch.add_argument("--lef", action="append", required=True, help="LEF with the routing layers")
    scratch.add_argument("--nets", help="nets to route, one a line (default: every open net of two or more pins)")
    scratch.add_argument("--list", help="file that gets the nets to route")
    scratch.add_argument("--out", required=True, help="scratch DEF")

    splice = steps.add_parser("splice", help="put the routed nets' wiring into the pre-route DEF")
    splice.add_argument("def_file", help="pre-route DEF")
    splice.add_argument("--routed", required=True, help="routed scratch DEF")
    splice.add_argument("--nets", action="append", required=True,
                        help="nets to take, one a line (the nets routed and those let go)")
    splice.add_argument("--out", required=True, help="spliced DEF")

    compare = steps.add_parser("compare", help="count the nets whose NETS statement differs")
    compare.add_argument("def_file", help="layout DEF")
    compare.add_argument("--reference", required=True, help="reference DEF")
    compare.add_argument("--list", help="file that gets the differing nets")

    arguments = parser.parse_args()
    try:
        if arguments.step == "scratch":
            write_scratch(arguments)
            return 0
        if arguments.step == "splice":
            return write_splice(arguments)
        return write_compare(arguments)
    except DefError as error:
        print(f"{arguments.step}: {error}", file=sys.stderr)
        return 1


if __name__ == "__main__":
    sys.exit(main())
