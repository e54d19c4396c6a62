#!/usr/bin/env python3
"""Static IR drop of the bank and the top added per rail"""

import argparse
import json
import os
import re
import sys

LIMIT_PCT = 3.0
DROP_TEXT = re.compile(r"^\s*([0-9.]+(?:[eE][-+]?[0-9]+)?)\s*%(?:.*?,\s*([0-9.]+)\s*mV)?")


def rail_drops(path, level):
    """Worst drop in percent and mV of each rail in one sign-off report, with the problems found"""
    problems = []
    if not os.path.exists(path):
        return {}, [f"no sign-off report of the {level} at {path}; run the {level}'s sign-off with its ir check first"]
    try:
        with open(path) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        return {}, [f"the {level}'s report {path} can't be read: {error}"]

    check = report.get("checks", {}).get("ir")
    if not check:
        return {}, [f"the {level}'s report {path} has no ir check"]
    drops = {}
    for item in check.get("items", []):
        name = item.get("name", "")
        if not name.startswith("drop/"):
            continue
        rail = name.split("/", 1)[1]
        match = DROP_TEXT.match(item.get("text", ""))
        if item.get("status") not in ("pass", "fail") or not match:
            problems.append(f"the {level}'s drop on {rail} has no figure ({item.get('status')}: {item.get('text', '')!r})")
            continue
        millivolts = float(match.group(2)) if match.group(2) else None
        drops[rail] = (float(match.group(1)), millivolts)
    if not drops and not problems:
        problems.append(f"the {level}'s ir check in {path} gives no drop figure ({check.get('status')})")
    return drops, problems


def describe(term):
    percent, millivolts = term
    return f"{percent:.3f} %" + (f" ({millivolts:g} mV)" if millivolts is not None else "")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--bank", required=True, help="report.json of the bank's sign-off")
    parser.add_argument("--top", required=True, help="report.json of the top's sign-off")
    parser.add_argument("--limit", type=float, default=LIMIT_PCT, help="limit of the sum in percent of the supply")
    args = parser.parse_args()

    # Read both levels
    print(f"bank: {args.bank}")
    bank, bank_problems = rail_drops(args.bank, "bank")
    print(f"top:  {args.top}")
    top, top_problems = rail_drops(args.top, "top")
    failed = False
    for problem in bank_problems + top_problems:
        print(f"FAIL  {problem}")
        failed = True

    # Add the worst drops per rail
    for rail in sorted(set(bank) | set(top)):
        if rail not in bank or rail not in top:
            missing = "bank" if rail not in bank else "top"
            print(f"FAIL  {rail}: the {missing}'s report has no drop on this rail")
            failed = True
            continue
        total = bank[rail][0] + top[rail][0]
        passed = total <= args.limit
        failed = failed or not passed
        print(f"{'pass' if passed else 'FAIL'}  {rail}: bank {describe(bank[rail])} + top {describe(top[rail])} "
              f"= {total:.3f} %, limit {args.limit} %")

    if failed or not (bank and top):
        print("IR SUM FAIL")
        sys.exit(1)
    print("IR SUM PASS")


main()
