#!/usr/bin/env python3
"""Holds each rail's static IR drop, as the two levels' sign-off reports give it, to its share and to the total."""
import argparse
import json
import pathlib
import re
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
DROP = re.compile(r"^(\d+(?:\.\d+)?) % \(at most (\d+(?:\.\d+)?)\)")


class Stop(Exception):
    pass


def spec_limits():
    text = (ROOT / "doc" / "specification.rst").read_text()
    text = " ".join(text.split())
    total = re.search(r"Static IR drop is limited to (\d+(?:\.\d+)?)% per rail in total", text)
    shares = re.search(r"shared as (\d+(?:\.\d+)?)% inside a partition and (\d+(?:\.\d+)?)% at the top", text)
    if not total or not shares:
        raise Stop("the specification gives no IR drop limit and shares")
    return float(shares.group(1)), float(shares.group(2)), float(total.group(1))


def read_drops(path, level):
    """Each rail's drop in percent, from the ir check's items drop/NET."""
    try:
        report = json.loads(pathlib.Path(path).read_text())
    except (OSError, ValueError) as error:
        raise Stop(f"{level}: cannot read {path}: {error}")
    if report.get("top") != level:
        raise Stop(f"{path} is the report of {report.get('top')}, not {level}")
    check = report.get("checks", {}).get("ir")
    if check is None or "ir" in report.get("not_run", []):
        raise Stop(f"{level}: {path} has no ir check")
    # open is a fail under a pending row, with its figures
    if check.get("status") not in ("pass", "fail", "open"):
        raise Stop(f"{level}: the ir check ended {check.get('status')}, so it gave no figure")
    drops = {}
    for item in check.get("items", []):
        name = item.get("name", "")
        if not name.startswith("drop/"):
            raise Stop(f"{level}: unknown ir item {name}")
        match = DROP.match(item.get("text", ""))
        if not match:
            raise Stop(f"{level}: unparsed ir item {name}: {item.get('text')}")
        drops[name[len("drop/"):]] = float(match.group(1))
    if not drops:
        raise Stop(f"{level}: the ir check has no rail")
    return drops


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("port_report")
    parser.add_argument("top_report")
    args = parser.parse_args()
    try:
        port_share, top_share, total = spec_limits()
        port = read_drops(args.port_report, "ipg_port")
        top = read_drops(args.top_report, "ipg_top")
    except Stop as error:
        print(f"ir_split: error: {error}")
        return 1

    failures = 0
    if set(port) != set(top):
        print(f"ir_split: FAIL the rails differ: ipg_port {sorted(port)}, ipg_top {sorted(top)}")
        failures += 1
    print(f"ir_split: {'rail':6s} {'ipg_port':>9s} {'ipg_top':>9s} {'sum':>9s}")
    for rail in sorted(set(port) & set(top)):
        drop_sum = port[rail] + top[rail]
        print(f"ir_split: {rail:6s} {port[rail]:8.3f}% {top[rail]:8.3f}% {drop_sum:8.3f}%")
        for what, value, limit in (("ipg_port", port[rail], port_share), ("ipg_top", top[rail], top_share),
                                   ("sum", drop_sum, total)):
            if value > limit:
                print(f"ir_split: FAIL {rail} {what} {value:.3f}% over {limit:g}%")
                failures += 1
    if failures:
        print(f"ir_split: FAIL, {failures} problems")
        return 1
    print(f"ir_split: passed, at most {port_share:g}% in a partition, {top_share:g}% at the top, {total:g}% in all")
    return 0


if __name__ == "__main__":
    sys.exit(main())
