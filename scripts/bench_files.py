#!/usr/bin/env python3
# ============================================================================
# bench_files.py    Simulator file list or runs of the design's testbench
# ============================================================================
"""Prints the testbench's file list, with extra files, or its runs' plusargs."""

import argparse
import json
import sys

KIT_MODELS = [
    "${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v",
    "${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v",
    "${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v",
    "${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v",
    "${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v",
    "${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v",
]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("design")
    parser.add_argument("extra", nargs="*")
    parser.add_argument("--plusargs", action="store_true")
    args = parser.parse_args()

    with open(args.design) as handle:
        design = json.load(handle)
    bench = design["bench"]

    if args.plusargs:
        runs = bench.get("plusargs", [])
        if not runs:
            sys.exit("bench_files: the testbench has no runs")
        for run in runs:
            print(run)
        return

    for name in KIT_MODELS + design["files"] + bench["files"] + args.extra:
        print(name)
    for folder in bench.get("inc", []):
        print(f"+incdir+{folder}")


if __name__ == "__main__":
    main()
