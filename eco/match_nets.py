#!/usr/bin/env python3
# ============================================================================
# match_nets.py    Nets of the patched netlist that the layout has
# ============================================================================

import argparse
import random
import re
import sys

PATTERNS = 8192
BIASES = ("half", "half", "low", "high")
MIN_EACH = 24
OUTPUTS = {"Y", "X", "Q", "Q_N", "L_HI", "L_LO", "GCLK"}

INSTANCE = re.compile(r"^\s*(sg13g2_\w+|RM_\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|[^()]*?)\s*\)", re.S)


def fail(message):
    sys.exit(f"match_nets: {message}")


def plain(name):
    return name.strip().lstrip("\\").strip()


def bits(text):
    text = text.strip()
    if text.startswith("{"):
        return [plain(part) for part in text[1:-1].split(",")]
    return [plain(text)]


# ----------------------------------------------------------------------------
# Cell functions from Liberty
# ----------------------------------------------------------------------------
def read_functions(path):
    functions = {}
    with open(path) as file:
        text = file.read()
    for chunk in re.split(r"\n\s*cell\s*\(", text)[1:]:
        name = re.match(r'"?(\w+)"?\)', chunk).group(1)
        pins = {}
        for match in re.finditer(r'pin\s*\("?(\w+)"?\)\s*\{(.*?)\n\s{4}\}', chunk, re.S):
            found = re.search(r'function\s*:\s*"([^"]*)"', match.group(2))
            if found and "IQ" not in found.group(1):
                expression = found.group(1).replace("!", "~").replace("*", "&").replace("+", "|")
                pins[match.group(1)] = compile(expression, name, "eval")
        functions[name] = pins
    return functions


# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------
# Gates are cells whose every output has a Liberty function. Everything else
# (registers, latches, clock gates, SRAMs) is a source whose output bits are
# drawn at random under a key that both netlists share: the register's name
# without the mapping suffix, or the SRAM's name, with the pin and bit.
class Netlist:
    def __init__(self, path, functions):
        with open(path) as file:
            text = file.read()
        self.gates = {}
        self.sources = {}
        self.cells = {}
        for master, name, body in INSTANCE.findall(text):
            name = plain(name)
            pins = {pin: bits(net) for pin, net in PIN.findall(body)}
            self.cells[name] = (master, pins)
            function = functions.get(master, {})
            outputs = [pin for pin in pins if pin in OUTPUTS]
            inputs = set(pins) - OUTPUTS
            if outputs and all(pin in function and set(function[pin].co_names) <= inputs for pin in outputs):
                for pin in outputs:
                    self.gates[pins[pin][0]] = (master, name, pin, pins)
                continue
            key = name.split("$")[0]
            for pin, nets in pins.items():
                if pin in OUTPUTS or re.match(r"[AB]_DOUT", pin):
                    for index, net in enumerate(reversed(nets)):
                        if net:
                            self.sources[net] = f"{key}/{pin}/{index}"

    def evaluate(self, draw, functions):
        values = {"1'b0": 0, "1'b1": (1 << PATTERNS) - 1}
        for net, key in self.sources.items():
            values[net] = draw(key)
        mask = (1 << PATTERNS) - 1
        for net in self.gates:
            if net in values:
                continue
            stack = [net]
            while stack:
                top = stack[-1]
                if top in values:
                    stack.pop()
                    continue
                if top not in self.gates:
                    values[top] = draw(f"port/{top}")
                    stack.pop()
                    continue
                master, name, pin, pins = self.gates[top]
                inputs = {p: nets[0] for p, nets in pins.items() if p not in OUTPUTS}
                waiting = [n for n in inputs.values() if n not in values]
                if waiting:
                    stack.extend(waiting)
                    continue
                scope = {p: values[n] for p, n in inputs.items()}
                values[top] = eval(functions[master][pin], {}, scope) & mask
                stack.pop()
        return values


# ----------------------------------------------------------------------------
# Random sources
# ----------------------------------------------------------------------------
class Draw:
    def __init__(self, seed):
        self.seed = seed
        self.cache = {}

    def __call__(self, key):
        if key not in self.cache:
            rng = random.Random(f"{self.seed}/{key}")
            block = PATTERNS // len(BIASES)
            value = 0
            for part, bias in enumerate(BIASES):
                words = [rng.getrandbits(block) for _ in range(3)]
                if bias == "low":
                    word = words[0] & words[1] & words[2]
                elif bias == "high":
                    word = words[0] | words[1] | words[2]
                else:
                    word = words[0]
                value |= word << (part * block)
            self.cache[key] = value
        return self.cache[key]


def main():
    parser = argparse.ArgumentParser(description="Finds layout nets equal to nets in the new registers' cones")
    parser.add_argument("layout", help="netlist of the start layout")
    parser.add_argument("patched", help="netlist of the patched RTL")
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    functions = read_functions(args.liberty)
    layout = Netlist(args.layout, functions)
    patched = Netlist(args.patched, functions)

    # New registers: sequential cells whose names the layout lacks
    known = {name.split("$")[0] for name in layout.cells}
    new_registers = sorted(name for name, (master, pins) in patched.cells.items()
                           if re.match(r"sg13g2_(s?df|dl)", master) and name.split("$")[0] not in known)
    if not new_registers:
        fail("the patched netlist has no new register")

    # Fan-in cones of the new registers' data pins
    cone = set()
    queue = []
    for cell in new_registers:
        if cell not in patched.cells:
            fail(f"register {cell} is not in {args.patched}")
        master, pins = patched.cells[cell]
        queue += [nets[0] for pin, nets in pins.items() if pin not in OUTPUTS and pin != "CLK"]
    while queue:
        net = queue.pop()
        if net in cone or net not in patched.gates:
            continue
        cone.add(net)
        master, name, pin, pins = patched.gates[net]
        queue += [nets[0] for p, nets in pins.items() if p not in OUTPUTS]

    # Signatures of both netlists from the same sources, under two seeds. A
    # net matches only where both seeds agree.
    mask = (1 << PATTERNS) - 1
    found = None
    for seed in (1, 2):
        draw = Draw(seed)
        layout_values = layout.evaluate(draw, functions)
        patched_values = patched.evaluate(draw, functions)

        # Layout nets by signature, a gate's own output ahead of buffer copies
        by_value = {}
        for net in sorted(layout.gates):
            rank = 1 if re.match(r"sg13g2_(buf|dlygate|inv)", layout.gates[net][0]) else 0
            value = layout_values[net]
            if value not in by_value or rank < by_value[value][0]:
                by_value[value] = (rank, net)

        matched = {}
        for net in sorted(cone):
            value = patched_values[net]
            ones = bin(value).count("1")
            if min(ones, PATTERNS - ones) < MIN_EACH:
                continue
            if value in by_value:
                matched[net] = (by_value[value][1], "same", min(ones, PATTERNS - ones))
            elif value ^ mask in by_value:
                matched[net] = (by_value[value ^ mask][1], "inverted", min(ones, PATTERNS - ones))
        if found is None:
            found = matched
        else:
            found = {net: item for net, item in found.items()
                     if net in matched and matched[net][:2] == item[:2]}
    found = [(net, *found[net]) for net in sorted(found)]

    with open(args.out, "w") as file:
        file.write("# generated by eco/match_nets.py: nets of the new registers' cones with a layout net\n")
        file.write(f"# of equal signature over {PATTERNS} random patterns, proven by equivalence after the ECO\n")
        for item in found:
            file.write(f"{item[0]} {item[1]} {item[2]}\n")
    print(f"match_nets: {len(new_registers)} new registers, {len(cone)} cone nets, {len(found)} with a layout net "
          f"({sum(1 for item in found if item[2] == 'inverted')} inverted)")


if __name__ == "__main__":
    main()
