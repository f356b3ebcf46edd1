#!/usr/bin/env python3
"""Static IR drop of the slice per rail: the top's drop plus the bank's."""

import argparse
import json
import re
import sys

LIMIT_PCT = 3.0
RAILS = ["VDD", "VSS"]
COMPLETED = {"pass", "fail", "open"}
DROP_TEXT = re.compile(r"^([0-9.eE+-]+) % \(at most ([0-9.eE+-]+)\), ([0-9.eE+-]+) mV\b")


class Unmeasurable(Exception):
    pass


def level_drops(path, design):
    """Drop of each rail in one level's sign-off report: {rail: (percent, mV)}."""
    try:
        with open(path) as stream:
            report = json.load(stream)
    except (OSError, ValueError) as error:
        raise Unmeasurable(f"cannot read the report: {error}")
    if report.get("name") != design:
        raise Unmeasurable(f"the report is of {report.get('name')!r}, not {design}")
    check = report.get("checks", {}).get("ir")
    if check is None:
        raise Unmeasurable("the run did not include the ir check")
    if check.get("status") not in COMPLETED:
        raise Unmeasurable(f"the ir check did not complete (status {check.get('status')!r})")

    items = {item.get("name"): item for item in check.get("items", [])}
    drops = {}
    for rail in RAILS:
        item = items.get(f"drop/{rail}")
        if item is None:
            raise Unmeasurable(f"the ir check gives no drop/{rail}")
        if item.get("status") not in COMPLETED:
            raise Unmeasurable(f"drop/{rail} was not measured (status {item.get('status')!r}): {item.get('text', '')[:80]}")
        match = DROP_TEXT.match(item.get("text", ""))
        if match is None:
            raise Unmeasurable(f"cannot read drop/{rail}: {item.get('text', '')[:80]!r}")
        drops[rail] = (float(match.group(1)), float(match.group(3)))

    # The level's own worst figure must agree with its rails.
    worst = check.get("figures", {}).get("ir_drop_pct", {}).get("value")
    if worst is None:
        raise Unmeasurable("the ir check gives no figure ir_drop_pct")
    if abs(worst - max(percent for percent, _ in drops.values())) > 1e-3 * max(worst, 1.0):
        raise Unmeasurable(f"ir_drop_pct {worst:.5g} is not the worst of the rails")

    databases = [name for name in report.get("inputs", {}) if name.endswith((".odb", ".def"))]
    return drops, ", ".join(databases) or "no database listed"


def main():
    parser = argparse.ArgumentParser(description="Sum of the two levels' static IR drop against the slice's limit")
    parser.add_argument("--top", default="build/signoff/lwaftr_top/report.json")
    parser.add_argument("--bank", default="build/signoff/lwaftr_bank/report.json")
    arguments = parser.parse_args()

    failures = 0
    levels = {}
    for design, path in (("lwaftr_top", arguments.top), ("lwaftr_bank", arguments.bank)):
        try:
            drops, databases = level_drops(path, design)
        except Unmeasurable as error:
            print(f"FAIL ir/{design}: {error} [{path}]")
            failures += 1
            continue
        levels[design] = drops
        figures = ", ".join(f"{rail} {percent:.4g} % ({millivolts:.3g} mV)" for rail, (percent, millivolts) in drops.items())
        print(f"PASS ir/{design}: read {figures}, on {databases} [{path}]")

    source = f"{arguments.top}, {arguments.bank}"
    for rail in RAILS:
        if len(levels) != 2:
            print(f"FAIL ir-sum/{rail}: not measured, since a level's drop is missing [{source}]")
            failures += 1
            continue
        top_pct, top_mv = levels["lwaftr_top"][rail]
        bank_pct, bank_mv = levels["lwaftr_bank"][rail]
        total = top_pct + bank_pct
        passed = total <= LIMIT_PCT
        failures += not passed
        print(f"{'PASS' if passed else 'FAIL'} ir-sum/{rail}: top {top_pct:.4g} % + bank {bank_pct:.4g} % = {total:.4g} % "
              f"({top_mv + bank_mv:.3g} mV), at most {LIMIT_PCT:g} % [{source}]")

    print(f"IR SUM FAIL ({failures})" if failures else "IR SUM PASS")
    return 1 if failures else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception as error:
        print(f"FAIL ir-sum: the check stopped: {type(error).__name__}: {error}")
        print("IR SUM FAIL (1)")
        sys.exit(1)
