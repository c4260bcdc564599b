#!/usr/bin/env python3
import argparse
import json
import re
import sys


def drops(path):
    """Static drop per supply net, in percent of the supply, from a sign-off report."""
    with open(path) as stream:
        report = json.load(stream)
    check = report.get("checks", {}).get("ir")
    if check is None:
        raise ValueError(f"{path} has no ir check (verdict {report.get('verdict', 'unknown')})")
    found = {}
    for item in check.get("items", []):
        name = item.get("name", "")
        if not name.startswith("drop/"):
            continue
        value = re.match(r"\s*([-+]?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?)\s*%", item.get("text", ""))
        if not value:
            raise ValueError(f"{path}: {name} gives no drop: {item.get('text', '')!r}")
        found[name[len("drop/"):]] = float(value.group(1))
    if not found:
        raise ValueError(f"{path}: the ir check ({check.get('status', 'no status')}) gives no drop per net")
    return found


def main():
    parser = argparse.ArgumentParser(description="Static drop of the partition and the top added per rail.")
    parser.add_argument("--partition", required=True, help="the partition's sign-off report.json")
    parser.add_argument("--top", required=True, help="the top's sign-off report.json")
    parser.add_argument("--limit", type=float, default=3.0, help="largest sum per rail, in percent")
    parser.add_argument("--partition-limit", type=float, help="largest drop of the partition alone, in percent")
    parser.add_argument("--top-limit", type=float, help="largest drop of the top alone, in percent")
    options = parser.parse_args()

    try:
        partition = drops(options.partition)
        top = drops(options.top)
    except (OSError, ValueError) as error:
        print(f"ir: {error}")
        print("FAIL ir sum")
        return 1

    failed = False
    for rail in sorted(set(partition) | set(top)):
        if rail not in partition or rail not in top:
            where = "partition" if rail not in partition else "top"
            print(f"ir {rail}: no figure from the {where}: FAIL")
            failed = True
            continue
        total = partition[rail] + top[rail]
        missed = total > options.limit
        failed |= missed
        print(f"ir {rail}: partition {partition[rail]:.3f}% + top {top[rail]:.3f}% = {total:.3f}% "
              f"(at most {options.limit:g}%): {'FAIL' if missed else 'ok'}")
        for level, limit in (("partition", options.partition_limit), ("top", options.top_limit)):
            if limit is None:
                continue
            drop = partition[rail] if level == "partition" else top[rail]
            missed = drop > limit
            failed |= missed
            print(f"ir {rail}: {level} {drop:.3f}% (at most {limit:g}%): {'FAIL' if missed else 'ok'}")
    print(f"{'FAIL' if failed else 'PASS'} ir sum")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
