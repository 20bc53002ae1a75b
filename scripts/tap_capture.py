#!/usr/bin/env python3
# ============================================================================
# tap_capture.py    Chain cells and TAP reference for the capture simulation
# ============================================================================

import argparse
import json
import os
import re
import subprocess
import sys

TAP_INSTANCE = "u_tap"
REFERENCE = "reference"
CONTROL_CHAIN = 15

# Chain 15 starts with the controllers' control bits, which the report does
# not list. ctl_si enters at ctl_q[2] and u_occ_bus feeds u_occ_core.
CONTROL_BITS = (
    "u_occ_bus.ctl_q[2]", "u_occ_bus.ctl_q[1]", "u_occ_bus.ctl_q[0]",
    "u_occ_core.ctl_q[2]", "u_occ_core.ctl_q[1]", "u_occ_core.ctl_q[0]",
)

# ----------------------------------------------------------------------------
# Registers that synthesis renamed or merged
# ----------------------------------------------------------------------------
# RENAMED: chain register -> RTL bit of the TAP that it holds.
# MERGED: RTL bit without a flop of its own -> chain register that holds its
# value, or "0" or "1" where synthesis found it constant.
# Names are as in the chain report, for example "u_tap.dr[5]". Both tables
# are empty for the current netlist, and every entry is printed in the log.
RENAMED = {}
MERGED = {}

REPORT_HEADER = re.compile(r"^chain\s+(\d+)\s+cells\s+(\d+)\s+lockups\s+(\d+)\s+domains\s+(.+)$")
REPORT_CELL = re.compile(r"^\s+(\S+)$")

# Flop kinds in the cell names: clock edge, then reset polarity and value,
# then enable polarity.
FLOP_KIND = re.compile(r"^(.+)\$_DFFE?_[PN](?:[PN]([01]))?[PN]?_$")


def fail(message):
    print(f"TAP CAPTURE FAIL: {message}")
    sys.exit(1)


# ============================================================================
# Chain report
# ============================================================================

# The kit's scan flops reset to 0 only, so a register that resets to 1 sits
# in its flop as the complement, which is what the chain shifts.
def register_name(cell):
    kind = FLOP_KIND.match(cell)
    if not kind:
        fail(f"{cell} is a flop of a kind that the check does not know")
    return kind.group(1), int(kind.group(2) == "1")


def read_report(path):
    chains = {}
    current = None
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        fail(f"cannot read {path} ({error.strerror})")
    for line in lines:
        header = REPORT_HEADER.match(line)
        cell = REPORT_CELL.match(line)
        if header:
            current = int(header.group(1))
            chains[current] = {"cells": int(header.group(2)), "registers": [], "complement": []}
        elif cell and current is not None:
            name, complement = register_name(cell.group(1))
            chains[current]["registers"].append(name)
            chains[current]["complement"].append(complement)
        elif line.strip():
            fail(f"unparsed line in {path}: {line}")
    return chains


# ============================================================================
# RTL registers of the TAP
# ============================================================================
# The elaborated RTL comes from Verilator's JSON dump. A register is every
# variable written by a non-blocking assignment in an edge-triggered block.

def index_nodes(tree):
    nodes = {}
    stack = [tree]
    while stack:
        node = stack.pop()
        if isinstance(node, dict):
            if "addr" in node:
                nodes[node["addr"]] = node
            stack.extend(node.values())
        elif isinstance(node, list):
            stack.extend(node)
    return nodes


def bit_range(nodes, address, name):
    dtype = nodes.get(address)
    while dtype is not None and dtype["type"] in ("REFDTYPE", "ENUMDTYPE"):
        target = dtype.get("refDTypep")
        if target in (None, "UNLINKED", dtype["addr"]):
            target = dtype.get("dtypep")
        dtype = nodes.get(target)
    if dtype is None or dtype["type"] != "BASICDTYPE":
        fail(f"RTL register {name} has a type that the check does not take apart")
    if "range" not in dtype:
        return 0, 0
    msb, lsb = (int(value) for value in dtype["range"].split(":"))
    return msb, lsb


def is_edge_block(node):
    if node.get("keyword") == "always_ff":
        return True
    for tree in node.get("sentreep", []):
        for item in tree.get("sensesp", []):
            if item.get("edgeType") in ("POS", "NEG"):
                return True
    return False


def written_variables(node, found):
    if isinstance(node, list):
        for item in node:
            written_variables(item, found)
        return
    if not isinstance(node, dict):
        return
    if node.get("type") == "ASSIGNDLY":
        target = node["lhsp"]
        while target and target[0]["type"] != "VARREF":
            target = target[0].get("fromp", [])
        if not target:
            fail(f"an assignment in an edge-triggered block of the TAP at {node['loc']} has no plain target")
        found.add(target[0]["varp"])
    for value in node.values():
        if isinstance(value, (list, dict)):
            written_variables(value, found)


def walk_instance(module, prefix, nodes, registers):
    variables = {}
    blocks = []
    cells = []
    stack = [(item, "") for item in module["stmtsp"]]
    while stack:
        item, scope = stack.pop()
        kind = item["type"]
        if kind == "VAR":
            variables[item["addr"]] = (scope + item["name"], item)
        elif kind == "GENBLOCK":
            stack.extend((child, f"{scope}{item['name']}.") for child in item["itemsp"])
        elif kind == "CELL":
            cells.append((scope + item["name"], item["modp"]))
        elif kind == "ALWAYS" and is_edge_block(item):
            blocks.append(item)

    written = set()
    for block in blocks:
        written_variables(block["stmtsp"], written)
    for address in written:
        if address not in variables:
            fail(f"a register written in {module['name']} is not declared in it")
        name, variable = variables[address]
        msb, lsb = bit_range(nodes, variable["dtypep"], prefix + name)
        registers.append((prefix + name, msb, lsb))

    for name, address in cells:
        walk_instance(nodes[address], f"{prefix}{name}.", nodes, registers)


def rtl_registers(sources, work_dir):
    os.makedirs(work_dir, exist_ok=True)
    dump = os.path.join(work_dir, "dtu_tap.tree.json")
    command = ["verilator", "--json-only", "--json-only-output", dump,
               "--json-only-meta-output", os.path.join(work_dir, "dtu_tap.meta.json"),
               "--top-module", "dtu_tap", "--Mdir", work_dir, "-Wno-fatal", "-Wno-lint",
               "-Wno-style"] + sources
    try:
        with open(os.path.join(work_dir, "verilator.log"), "w") as log:
            status = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT).returncode
    except FileNotFoundError:
        fail("verilator is not installed")
    if status != 0:
        fail(f"the TAP RTL did not elaborate, see {work_dir}/verilator.log")
    with open(dump) as handle:
        tree = json.load(handle)
    nodes = index_nodes(tree)
    tops = [module for module in tree["modulesp"] if module["name"] == "dtu_tap"]
    if len(tops) != 1:
        fail("dtu_tap is not in the elaborated RTL")
    registers = []
    walk_instance(tops[0], "", nodes, registers)
    return sorted(registers)


def register_bits(registers):
    bits = []
    for name, msb, lsb in registers:
        width = abs(msb - lsb) + 1
        step = -1 if msb >= lsb else 1
        for index in range(msb, lsb + step, step):
            bits.append((name, index, width))
    return bits


# A one-bit register carries no index in the chain names.
def bit_label(name, index, width):
    return name if width == 1 else f"{name}[{index}]"


# ============================================================================
# Outputs
# ============================================================================

def write_cells(path, chains):
    with open(path, "w") as handle:
        for chain in sorted(chains):
            registers = chains[chain]["registers"]
            complement = chains[chain]["complement"]
            if chain == CONTROL_CHAIN:
                registers = list(CONTROL_BITS) + registers
                complement = [0] * len(CONTROL_BITS) + complement
            for position, (name, inverted) in enumerate(zip(registers, complement), start=1):
                handle.write(f"{chain} {position} {name} {inverted}\n")


def write_reference(path, registers, chain_of_rtl, merged):
    lines = [
        "// tap_reference.svh    TAP reference loads and reads, generated",
        "",
        "task automatic load_reference();",
    ]
    for name, msb, lsb in registers:
        width = abs(msb - lsb) + 1
        step = -1 if msb >= lsb else 1
        parts = []
        for index in range(msb, lsb + step, step):
            label = bit_label(name, index, width)
            source = chain_of_rtl.get(label, merged.get(label))
            parts.append(f"1'b{source}" if source in ("0", "1") else f'loaded_bit("{source}")')
        lines.append(f"  {{>>{{{REFERENCE}.{name}}}}} = {{{', '.join(parts)}}};")
    lines += ["endtask", "", "function automatic void read_reference();"]

    # Merged bits are checked once every chain register has its expected value.
    checks = []
    for name, msb, lsb in registers:
        width = abs(msb - lsb) + 1
        step = -1 if msb >= lsb else 1
        for index in range(msb, lsb + step, step):
            label = bit_label(name, index, width)
            value = f"{REFERENCE}.{name}" + ("" if width == 1 else f"[{index}]")
            if label in chain_of_rtl:
                lines.append(f'  reference_bit("{chain_of_rtl[label]}", {value});')
            elif merged[label] in ("0", "1"):
                checks.append(f'  reference_constant("{TAP_INSTANCE}.{label}", 1\'b{merged[label]}, {value});')
            else:
                checks.append(f'  reference_alias("{TAP_INSTANCE}.{label}", "{merged[label]}", {value});')
    lines += checks + ["endfunction", ""]
    with open(path, "w") as handle:
        handle.write("\n".join(lines))


# ============================================================================
# Main
# ============================================================================

def main():
    parser = argparse.ArgumentParser(description="Chain cells and TAP reference for the capture simulation")
    parser.add_argument("--report", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("sources", nargs="+", help="TAP RTL and the cell models it instantiates")
    args = parser.parse_args()

    chains = read_report(args.report)
    if sorted(chains) != list(range(CONTROL_CHAIN + 1)):
        fail(f"{args.report} lists chains {sorted(chains)}, 0 to {CONTROL_CHAIN} expected")
    for chain, content in sorted(chains.items()):
        expected = content["cells"] - (len(CONTROL_BITS) if chain == CONTROL_CHAIN else 0)
        if len(content["registers"]) != expected:
            fail(f"chain {chain} lists {len(content['registers'])} registers, its header {expected}")

    # Chain registers of the TAP against its RTL
    registers = rtl_registers(args.sources, os.path.join(args.out, "rtl"))
    rtl_labels = {bit_label(*bit) for bit in register_bits(registers)}
    prefix = TAP_INSTANCE + "."
    on_chains = [name for content in chains.values() for name in content["registers"]
                 if name.startswith(prefix) or name in RENAMED]

    chain_of_rtl = {}
    problems = []
    for name in on_chains:
        target = RENAMED.get(name, name)
        label = target[len(prefix):] if target.startswith(prefix) else target
        if label not in rtl_labels:
            problems.append(f"{name} is on a chain but is no register bit of the TAP RTL")
        elif label in chain_of_rtl:
            problems.append(f"{name} and {chain_of_rtl[label]} both stand for {label}")
        else:
            chain_of_rtl[label] = name
    merged = {}
    for label in sorted(rtl_labels - set(chain_of_rtl)):
        full = prefix + label
        if full not in MERGED:
            problems.append(f"{full} of the RTL has no flop on the chains and is not listed as merged")
        else:
            merged[label] = MERGED[full]
    tap_cells = set(on_chains)
    for source in merged.values():
        if source not in ("0", "1") and source not in tap_cells:
            problems.append(f"merged source {source} is no TAP register on the chains")
    if problems:
        for problem in problems[:20]:
            print(f"tap capture: {problem}")
        fail(f"{len(problems)} TAP registers differ between the RTL and the chains")

    inverted = [name for content in chains.values()
                for name, complement in zip(content["registers"], content["complement"])
                if complement and name in tap_cells]
    for name in sorted(inverted):
        print(f"tap capture: {name} holds its complement")
    for name, target in sorted(RENAMED.items()):
        print(f"tap capture: renamed {name} holds {target}")
    for label, source in sorted(merged.items()):
        print(f"tap capture: merged {prefix}{label} takes {source}")
    print(f"tap capture: {len(rtl_labels)} register bits in the TAP RTL, {len(chain_of_rtl)} on the chains, "
          f"{len(RENAMED)} renamed, {len(merged)} merged or constant, {len(inverted)} complemented")

    write_cells(os.path.join(args.out, "cells.txt"), chains)
    write_reference(os.path.join(args.out, "tap_reference.svh"), registers, chain_of_rtl, merged)


if __name__ == "__main__":
    main()
