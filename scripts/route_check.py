#!/usr/bin/env python3
# ============================================================================
# route_check.py    Routed layout against the routing and slack targets
# ============================================================================

import argparse
import re
import sys

SIGNAL_LAYERS = ("Metal1", "Metal2", "Metal3", "Metal4", "Metal5")
TIMING_LINE = re.compile(
    r"^(\S+)\s+(\S+)\s+wns\s+(\S+)\s+tns\s+(\S+)\s+failing\s+(\d+)\s+hold\s+(\S+)$")
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
LAYER_STEP = re.compile(r"(?:ROUTED|FIXED|COVER|NEW)\s+(\S+)")
VIA_NAME = re.compile(r"\)\s+([A-Za-z]\w*)\s*(?=NEW|;|$)")

failures = []


def fail(check, message):
    failures.append(check)
    print(f"FAIL  {check}: {message}")


def passed(check, message):
    print(f"pass  {check}: {message}")


def read_lines(path, check):
    try:
        with open(path) as handle:
            return handle.read().splitlines()
    except OSError as error:
        fail(check, f"cannot read {path} ({error.strerror})")
        return None


def pending_keys(path):
    lines = read_lines(path, "pending")
    if lines is None:
        return set()
    keys = set()
    for line in lines:
        if line.strip() and not line.startswith("#"):
            keys.add(line.split()[0])
    return keys


# ----------------------------------------------------------------------------
# Nets of the DEF
# ----------------------------------------------------------------------------
# Each statement of the NETS section ends with ';'. The connections stand
# ahead of the first '+', the wiring after it.
def net_statements(lines):
    inside = False
    statement = []
    for line in lines:
        text = line.strip()
        if text.startswith("NETS "):
            inside = True
            continue
        if text.startswith("END NETS"):
            return
        if not inside or not text:
            continue
        statement.append(text)
        if text.endswith(";"):
            yield " ".join(statement)
            statement = []


def check_nets(path):
    lines = read_lines(path, "nets")
    if lines is None:
        return
    nets = 0
    multi = 0
    unrouted = []
    high = []
    for statement in net_statements(lines):
        nets += 1
        name = statement.split()[1]
        head, _, wiring = statement.partition(" + ")
        if "USE POWER" in statement or "USE GROUND" in statement:
            continue
        pins = len(CONNECTION.findall(head))
        if pins > 1:
            multi += 1
            if not LAYER_STEP.search(wiring):
                unrouted.append(name)
        layers = set(LAYER_STEP.findall(wiring)) | set(VIA_NAME.findall(wiring))
        if any(layer.startswith("Top") for layer in layers):
            high.append(name)
    if nets == 0:
        fail("nets", f"no NETS section in {path}")
        return
    if unrouted:
        fail("unrouted", f"{len(unrouted)} of {multi} nets with two or more pins have no wire, "
                         f"first {unrouted[:5]}")
    else:
        passed("unrouted", f"all {multi} nets with two or more pins are routed")
    if high:
        fail("layers", f"{len(high)} signal nets use a layer above Metal5, first {high[:5]}")
    else:
        passed("layers", f"signal nets stay on {SIGNAL_LAYERS[0]} to {SIGNAL_LAYERS[-1]}")


# ----------------------------------------------------------------------------
# Router violations
# ----------------------------------------------------------------------------
def check_drc(path, waived):
    lines = read_lines(path, "drc")
    if lines is None:
        return
    violations = [line for line in lines if line.strip().startswith("violation type")]
    kinds = sorted({line.split(":", 1)[1].strip() for line in violations})
    if not violations:
        passed("drc", "no router violation")
    elif waived:
        passed("drc", f"{len(violations)} router violations, listed in signoff/pending ({', '.join(kinds[:5])})")
    else:
        fail("drc", f"{len(violations)} router violations ({', '.join(kinds[:5])})")


# ----------------------------------------------------------------------------
# Slack
# ----------------------------------------------------------------------------
def check_timing(path, waived):
    lines = read_lines(path, "slack")
    if lines is None:
        return
    negative = []
    scenes = set()
    for line in lines:
        if not line.strip():
            continue
        match = TIMING_LINE.match(line.strip())
        if not match:
            fail("slack", f"unparsed line in {path}: {line.strip()}")
            return
        scene, label, wns, _, _, hold = match.groups()
        scenes.add(scene)
        for kind, value in (("setup", wns), ("hold", hold)):
            if value != "none" and float(value) < 0.0:
                negative.append(f"{scene} {label} {kind} {value}")
    if not scenes:
        fail("slack", f"{path} holds no timing line")
        return
    if not negative:
        passed("slack", f"setup and hold met in {len(scenes)} scenes")
    elif waived:
        passed("slack", f"{len(negative)} negative slacks, listed in signoff/pending (first {negative[0]})")
    else:
        fail("slack", f"{len(negative)} negative slacks, first {negative[:3]}")


def main():
    parser = argparse.ArgumentParser(description="Routed layout checks")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--drc", required=True)
    parser.add_argument("--timing", required=True)
    parser.add_argument("--pending", required=True)
    parser.add_argument("--block", default="dtu")
    args = parser.parse_args()

    keys = pending_keys(args.pending)
    check_nets(args.def_file)
    check_drc(args.drc, f"{args.block}:routing" in keys)
    check_timing(args.timing, f"{args.block}:slack" in keys)

    print(f"route check: {len(failures)} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
