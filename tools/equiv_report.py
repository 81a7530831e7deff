#!/usr/bin/env python3
import argparse
import json
import re
from collections import Counter


def register_name(point):
    """u_power_accum.aa_re[3]$_DFF_P_:data -> u_power_accum.aa_re"""
    name = point.rsplit(":", 1)[0]
    name = re.sub(r"\$_\w+_$", "", name)
    return re.sub(r"\[\d+\]$", "", name)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report")
    parser.add_argument("--name", required=True)
    parser.add_argument("--exit", type=int, required=True)
    parser.add_argument("--seconds", type=float, required=True)
    parser.add_argument("--status", required=True)
    args = parser.parse_args()

    try:
        report = json.load(open(args.report))
    except (OSError, ValueError) as error:
        report = {"verdict": "NO-REPORT", "why": str(error)}
    verdict = report.get("verdict", "NO-VERDICT")
    print(f"{args.name}: {verdict} (exit {args.exit}) in {args.seconds:.0f} s")
    if report.get("why"):
        print(f"  why: {report['why']}")
    for line in report.get("assumes", []):
        print(f"  assumes: {line}")

    # registers whose next value differs where they are paired by name
    diagnosis = report.get("diagnosis") or {}
    failing = diagnosis.get("failing") or []
    if failing:
        groups = Counter(register_name(item.get("candidate", "")) for item in failing)
        print(f"  registers that load otherwise: {diagnosis.get('failing_found', len(failing))} points, "
              f"of which {len(failing)} listed")
        for name, bits in sorted(groups.items()):
            print(f"    {name}: {bits}")

    with open(args.status, "w") as handle:
        handle.write(f"{args.name} {verdict} {args.exit} {args.seconds:.0f}\n")


if __name__ == "__main__":
    main()
