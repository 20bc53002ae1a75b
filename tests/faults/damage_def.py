#!/usr/bin/env python3
# ============================================================================
# damage_def.py    Plants one known fault in a layout DEF
# ============================================================================

import argparse
import os
import re
import sys

CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
PLACEMENT = re.compile(r"\+\s+(PLACED|FIXED)\s+\(\s*-?\d+\s+-?\d+\s*\)")
WIRING = ("+ ROUTED", "+ FIXED", "+ COVER", "+ NOSHIELD")
OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK"}

# Cells with the same pins and another function
DUALS = {
    "nand2": "nor2", "nand3": "nor3", "nand4": "nor4",
    "and2": "or2", "and3": "or3", "and4": "or4",
    "nand2b": "nor2b", "a21oi": "o21ai", "xor2": "xnor2",
}
DUALS.update({second: first for first, second in DUALS.items()})


def plain(name):
    return name.replace("\\", "")


def fail(message):
    sys.exit(f"damage: {message}")


# ----------------------------------------------------------------------------
# Statements
# ----------------------------------------------------------------------------
# A statement of COMPONENTS or NETS runs from its '-' to the ';' that ends
# it, over one or more lines. Other lines pass through as they are.
def statements(lines):
    section = None
    pending = []
    for line in lines:
        text = line.strip()
        if pending:
            pending.append(line)
            if text.endswith(";"):
                yield section, pending
                pending = []
            continue
        if text.startswith("COMPONENTS ") or text.startswith("NETS "):
            section = text.split()[0]
        elif text.startswith("END "):
            section = None
        if section and text.startswith("- "):
            pending = [line]
            if text.endswith(";"):
                yield section, pending
                pending = []
            continue
        yield None, [line]


# Connections stand ahead of the first '+' of a net.
def connections(lines):
    found = []
    for index, line in enumerate(lines):
        text = line.strip()
        if index > 0 and text.startswith("+"):
            break
        head = text.split(" + ")[0]
        found += [(plain(instance), pin) for instance, pin in CONNECTION.findall(head)]
    return found


# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------
# A target is an instance, or INSTANCE:PIN for the cell that drives that
# pin, so that a fault keeps its place when synthesis renames the gates.
# Each step of 'up' moves to the cell that drives input A of the last one.
class Layout:
    def __init__(self, path):
        self.masters = {}
        self.net_of = {}
        self.driver = {}
        with open(path) as source:
            for section, lines in statements(source):
                if section == "COMPONENTS":
                    fields = lines[0].split()
                    self.masters[plain(fields[1])] = fields[2]
                elif section == "NETS":
                    net = plain(lines[0].split()[1])
                    for instance, pin in connections(lines):
                        self.net_of[(instance, pin)] = net
                        if pin in OUTPUT_PINS and instance != "PIN":
                            self.driver[net] = instance

    def net(self, target):
        instance, _, pin = target.partition(":")
        if not pin:
            return target
        if (instance, pin) not in self.net_of:
            fail(f"{instance}/{pin} is on no net")
        return self.net_of[(instance, pin)]

    def instance(self, target, up=0):
        if ":" not in target:
            return target
        net = self.net(target)
        for step in range(up + 1):
            if net not in self.driver:
                fail(f"net {net} has no driving cell")
            instance = self.driver[net]
            if step < up:
                net = self.net(f"{instance}:A")
        print(f"damage: {target} {'up ' + str(up) + ' ' if up else ''}is {instance} ({self.masters[instance]})")
        return instance

    def dual(self, instance):
        master = self.masters[instance]
        match = re.match(r"(sg13g2_)([a-z0-9]+?)(_\d+)$", master)
        if not match or match.group(2) not in DUALS:
            fail(f"{instance} is a {master}, which has no dual")
        return match.group(1) + DUALS[match.group(2)] + match.group(3)


# ----------------------------------------------------------------------------
# Edits
# ----------------------------------------------------------------------------
def swap(lines, instance, master):
    if plain(lines[0].split()[1]) != instance:
        return lines, False
    head = re.match(r"(\s*-\s+\S+\s+)(\S+)", lines[0])
    print(f"damage: {instance} {head.group(2)} -> {master}")
    return [head.group(1) + master + lines[0][head.end():]] + lines[1:], True


def move(lines, instance, x, y):
    if plain(lines[0].split()[1]) != instance:
        return lines, False
    moved, count = PLACEMENT.subn(lambda match: f"+ {match.group(1)} ( {x} {y} )", "".join(lines), count=1)
    if count != 1:
        fail(f"{instance} has no placement")
    print(f"damage: {instance} moved to ( {x} {y} )")
    return [moved], True


def cut(lines, instance, pin):
    for index, line in enumerate(lines):
        if index > 0 and line.lstrip().startswith("+"):
            break
        for match in CONNECTION.finditer(line):
            if plain(match.group(1)) == instance and match.group(2) == pin:
                print(f"damage: {instance}/{pin} cut from net {plain(lines[0].split()[1])}")
                line = line[:match.start()] + line[match.end():].lstrip(" ")
                return lines[:index] + [line] + lines[index + 1:], True
    return lines, False


# The connections and the net's properties stay, the wiring goes.
def unroute(lines, net):
    if plain(lines[0].split()[1]) != net:
        return lines, False
    kept = []
    wiring = False
    for line in lines:
        text = line.strip()
        if text.startswith(WIRING):
            wiring = True
        elif not text.startswith("NEW "):
            wiring = False
        if not wiring:
            kept.append(line)
    if len(kept) == len(lines):
        fail(f"net {net} has no wiring")
    kept[-1] = kept[-1].rstrip().rstrip(";").rstrip() + " ;\n"
    print(f"damage: net {net} left without wiring")
    return kept, True


# The first plain wire segment on one layer moves to another.
def relayer(lines, net, layer_from, layer_to):
    if plain(lines[0].split()[1]) != net:
        return lines, False
    segment = re.compile(rf"((?:ROUTED|NEW)\s+){layer_from}(\s+\(\s*\S+\s+\S+\s*\)\s+\(\s*\S+\s+\S+\s*\)\s*$)")
    for index, line in enumerate(lines):
        found = segment.search(line)
        if found:
            print(f"damage: net {net} has a {layer_from} segment on {layer_to}")
            edited = line[:found.start()] + found.group(1) + layer_to + found.group(2) + line[found.end():]
            return lines[:index] + [edited] + lines[index + 1:], True
    fail(f"net {net} has no plain segment on {layer_from}")


def def_units(path):
    with open(path) as source:
        for line in source:
            match = re.match(r"\s*UNITS DISTANCE MICRONS (\d+)", line)
            if match:
                return int(match.group(1))
            if line.startswith("COMPONENTS"):
                break
    fail(f"{path} gives no database units")


# ============================================================================
# Main
# ============================================================================

def main():
    parser = argparse.ArgumentParser(description="Plants one fault in a DEF, which is replaced by the damaged copy")
    parser.add_argument("def_file")
    action = parser.add_subparsers(dest="action", required=True)
    command = action.add_parser("swap", help="give a cell another master")
    command.add_argument("target")
    command.add_argument("master")
    command.add_argument("--up", type=int, default=0)
    command = action.add_parser("dual", help="give a gate the master of its dual, for example nand2 for nor2")
    command.add_argument("target")
    command = action.add_parser("move", help="move a cell to a point in um")
    command.add_argument("target")
    command.add_argument("x_um", type=float)
    command.add_argument("y_um", type=float)
    command = action.add_parser("cut", help="take one pin off its net")
    command.add_argument("instance")
    command.add_argument("pin")
    command = action.add_parser("unroute", help="remove the wiring of a net, or of the net on INSTANCE:PIN")
    command.add_argument("target")
    command = action.add_parser("relayer", help="move a wire segment of a net, or of the net on INSTANCE:PIN, to another layer")
    command.add_argument("target")
    command.add_argument("layer_from")
    command.add_argument("layer_to")
    args = parser.parse_args()

    layout = Layout(args.def_file) if ":" in getattr(args, "target", "") or args.action == "dual" else None
    if args.action == "swap":
        instance = layout.instance(args.target, args.up) if layout else args.target
        edit = lambda lines: swap(lines, instance, args.master)
    elif args.action == "dual":
        instance = layout.instance(args.target)
        master = layout.dual(instance)
        edit = lambda lines: swap(lines, instance, master)
    elif args.action == "move":
        instance = layout.instance(args.target) if layout else args.target
        units = def_units(args.def_file)
        x, y = round(args.x_um * units), round(args.y_um * units)
        edit = lambda lines: move(lines, instance, x, y)
    elif args.action == "unroute":
        net = layout.net(args.target) if layout else args.target
        edit = lambda lines: unroute(lines, net)
    elif args.action == "relayer":
        net = layout.net(args.target) if layout else args.target
        edit = lambda lines: relayer(lines, net, args.layer_from, args.layer_to)
    else:
        edit = lambda lines: cut(lines, args.instance, args.pin)
    edited = "NETS" if args.action in ("cut", "unroute", "relayer") else "COMPONENTS"

    done = 0
    temporary = args.def_file + ".damaged"
    with open(args.def_file) as source, open(temporary, "w") as target:
        for section, lines in statements(source):
            if section == edited:
                lines, hit = edit(lines)
                done += hit
            target.writelines(lines)

    # A fault that did not land must stop the run, not leave a clean layout
    # that passes for a damaged one.
    if done != 1:
        os.remove(temporary)
        fail(f"{args.action} matched {done} statements of {args.def_file}, not 1")

    # The build folder of a copy may share its files with the original by
    # hard links, so the DEF is replaced, never written over.
    os.replace(temporary, args.def_file)


if __name__ == "__main__":
    main()
