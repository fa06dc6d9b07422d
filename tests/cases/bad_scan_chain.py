#!/usr/bin/env python3

import argparse
import importlib.util
import os
import re
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
spec = importlib.util.spec_from_file_location("scan_run", os.path.join(ROOT, "tests", "scan", "run.py"))
scan = importlib.util.module_from_spec(spec)
spec.loader.exec_module(scan)


def net_text(net):
    return net + " " if net.startswith("\\") else net


def set_scan_input(text, instance, net):
    pattern = re.compile(r"(\s" + re.escape(instance) + r"\s*\([^;]*?\.SI\()([^)]*)(\))")
    text, count = pattern.subn(lambda match: match.group(1) + net + match.group(3), text, count=1)
    if count != 1:
        scan.fail(f"no SI pin of {instance} found")
    return text


def main():
    parser = argparse.ArgumentParser(description="Writes a partition netlist with one chain broken.")
    parser.add_argument("mode", choices=["cut", "swap", "truncate"])
    parser.add_argument("output")
    parser.add_argument("--design", help="database or netlist of ipg_port, the newest stage result unless given")
    args = parser.parse_args()
    out = os.path.dirname(os.path.abspath(args.output))
    os.makedirs(out, exist_ok=True)

    design_file = args.design or scan.newest_stage(os.path.join(ROOT, "build", "ipg_port", "results", "asap7", "ipg_port", "base"))
    netlist = scan.netlist_of(design_file, out, "ipg_port")
    text = scan.read(netlist)

    if args.mode == "truncate":
        text = text[:len(text) // 2]
        print(f"bad_scan_chain: {netlist} cut off at half its length")
    else:
        design = scan.Design([netlist], scan.cell_directions())
        view = design.view("ipg_port")
        chains = {}
        for index in (2, 3, 5):
            net = f"scan_in[{index}]"
            found = []
            for _ in range(200):
                kind, item, pin, _ = scan.scan_sinks(design, view, net, [])[0]
                if kind != "flop":
                    break
                found.append(item)
                net = item.bits["QN"]
            chains[index] = found
        # a flop halfway along chain 3 loses its scan input
        if args.mode == "cut":
            flop = chains[3][180]
            text = set_scan_input(text, flop.name, "")
            print(f"bad_scan_chain: SI of {scan.shown(flop.name)} (chain 3) left open")
        # chains 2 and 5 exchange their tails
        else:
            first, second = chains[2][180], chains[5][180]
            text = set_scan_input(text, first.name, net_text(second.bits["SI"]))
            text = set_scan_input(text, second.name, net_text(first.bits["SI"]))
            print(f"bad_scan_chain: SI of {scan.shown(first.name)} (chain 2) and "
                  f"{scan.shown(second.name)} (chain 5) exchanged")

    with open(args.output, "w") as handle:
        handle.write(text)


if __name__ == "__main__":
    main()
