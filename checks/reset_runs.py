#!/usr/bin/env python3
import argparse
import os
import re
import sys

import netlist
from scan_chains import Design, TraceError, used_cells, wrappers


def file_list(options):
    """The simulator's file list: cell models, the design's RTL or netlists, macro models and the testbench."""
    files = list(options.models)
    if options.netlist:
        cells = netlist.read_verilog(options.models)
        modules = netlist.read_verilog(options.netlist)
        if options.top not in modules:
            raise TraceError(f"no module {options.top} in {' '.join(options.netlist)}")
        design = Design(modules, cells)
        design.macros = netlist.read_verilog(options.macros) if options.macros else {}
        cell_file = os.path.join(options.work, "cells.v")
        os.makedirs(options.work, exist_ok=True)
        with open(cell_file, "w") as stream:
            stream.write(wrappers(design, used_cells(design)))
        files += [cell_file] + options.netlist
    files += options.rtl + options.macros + options.bench
    missing = [path for path in files if not os.path.isfile(path)]
    if missing:
        raise OSError(f"missing input {missing[0]}")
    with open(options.output, "w") as stream:
        for name in options.define:
            stream.write(f"+define+{name}\n")
        for path in files:
            stream.write(os.path.abspath(path) + "\n")


def judge(options):
    failed = False
    for run in options.run:
        name, status, log = run.split(":", 2)
        try:
            with open(log, errors="replace") as stream:
                text = stream.read()
        except OSError:
            print(f"reset {name} {options.view}: no log {log}: FAIL")
            failed = True
            continue
        summary = re.search(r"^cycles (\d+), frames started (\d+), done (\d+)", text, re.M)
        errors = len(re.findall(r"^(?:\d+ ERROR |ERROR:)", text, re.M))
        passed = status == "0" and "BENCH PASS" in text and "BENCH FAIL" not in text
        failed |= not passed
        cycles = summary.group(1) if summary else "no"
        print(f"reset {name} {options.view}: {cycles} cycles, {errors} failed checks, simulator status {status}, "
              f"{'BENCH PASS' if 'BENCH PASS' in text else 'no BENCH PASS'}: {'ok' if passed else 'FAIL'}")
    print(f"{'FAIL' if failed else 'PASS'} reset runs {options.view}")
    return 1 if failed else 0


def main():
    parser = argparse.ArgumentParser(description="File lists and verdicts of the testbench's reset runs.")
    commands = parser.add_subparsers(dest="command", required=True)
    first = commands.add_parser("files")
    first.add_argument("--top", default="voxel_sorter")
    first.add_argument("--models", nargs="+", required=True, help="the kit's Verilog cell models")
    first.add_argument("--rtl", nargs="*", default=[])
    first.add_argument("--netlist", nargs="*", default=[])
    first.add_argument("--macros", nargs="*", default=[], help="macro models")
    first.add_argument("--bench", nargs="+", required=True)
    first.add_argument("--define", nargs="*", default=[], help="macros that the testbench reads")
    first.add_argument("--work", required=True)
    first.add_argument("--output", required=True)
    second = commands.add_parser("judge")
    second.add_argument("--view", required=True)
    second.add_argument("--run", nargs="+", required=True, help="NAME:STATUS:LOG for each run")
    options = parser.parse_args()

    if options.command == "judge":
        return judge(options)
    try:
        file_list(options)
    except (OSError, netlist.ParseError, TraceError) as error:
        print(f"reset runs: {error}")
        print("FAIL reset runs files")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
