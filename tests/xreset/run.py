#!/usr/bin/env python3

import argparse
import json
import os
import re
import shutil
import subprocess
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
BENCH = os.path.join(ROOT, "tests", "xreset", "ipg_xreset_tb.sv")
MODULE = re.compile(r"^\s*module\s+(\w+)", re.MULTILINE)


def fail(message):
    print(f"xreset: error: {message}")
    sys.exit(1)


def read(path):
    if not os.path.isfile(path):
        fail(f"missing file {path}")
    with open(path, errors="replace") as handle:
        return handle.read()


def modules(path):
    return set(MODULE.findall(read(path)))


def rtl_files():
    path = os.path.join(ROOT, "designs", "ipg_top.json")
    try:
        files = json.loads(read(path))["files"]
    except (ValueError, KeyError) as error:
        fail(f"{path} has no file list ({error})")
    return [os.path.join(ROOT, name) for name in files]


# Icarus 13 rejects ifnone on edge-sensitive paths, which the kit uses in its
# flops with asynchronous set and reset. Those lines are left out of a
# run-time copy. The kit has RVT models only, so the LVT and SLVT cells are
# copies under their own names.
def cell_models(out, with_all_cells):
    kit = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "verilog", "stdcell")
    names = ["asap7sc7p5t_SEQ_RVT_TT_220101.v"]
    if with_all_cells:
        names += ["asap7sc7p5t_AO_RVT_TT_201020.v", "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
                  "asap7sc7p5t_OA_RVT_TT_201020.v", "asap7sc7p5t_SIMPLE_RVT_TT_201020.v", "empty.v"]
    edge_ifnone = re.compile(r"^\s*ifnone\s*\(\s*(posedge|negedge)\b.*\n", re.MULTILINE)
    copies = []
    for name in names:
        text = edge_ifnone.sub("", read(os.path.join(kit, name)))
        for vt in (["R", "L", "SL"] if with_all_cells else ["R"]):
            copy = os.path.join(out, f"{vt}_{name}")
            with open(copy, "w") as handle:
                handle.write(text if vt == "R" else re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{vt}", text))
            copies.append(copy)
    return copies


def main():
    parser = argparse.ArgumentParser(description="Four-state reset simulation of ipg_top in Icarus Verilog.")
    parser.add_argument("--out", default=os.path.join(ROOT, "build", "xreset"))
    parser.add_argument("replacements", nargs="*",
                        help="netlists or modules that replace the RTL files defining the same modules")
    args = parser.parse_args()
    args.out = os.path.abspath(args.out)

    for tool in ("iverilog", "vvp"):
        if shutil.which(tool) is None:
            fail(f"{tool} not found")

    # replaced modules
    replaced = set()
    for path in args.replacements:
        found = modules(path)
        if not found:
            fail(f"{path} defines no module")
        replaced |= found
    defined = {}
    packages = []
    for path in rtl_files():
        found = modules(path)
        if not found:
            packages.append(path)
        elif found <= replaced:
            continue
        elif found & replaced:
            fail(f"{path} is replaced only in part ({', '.join(sorted(found & replaced))})")
        for name in found:
            defined[name] = path

    # RTL files that the bench or the replacements reach
    sources = []
    pending = [read(BENCH)] + [read(path) for path in args.replacements]
    while pending:
        text = re.sub(r'//[^\n]*|/\*.*?\*/|\(\*.*?\*\)|"[^"\n]*"', " ", pending.pop(), flags=re.DOTALL)
        words = set(re.findall(r"\b(\w+)\s+(?:#|\\?[\w$]+\s*[(\[])", text))
        for name in sorted(words & set(defined)):
            path = defined[name]
            if path not in sources:
                sources.append(path)
                pending.append(read(path))
    sources = packages + [path for path in rtl_files() if path in sources]
    macros = [os.path.join(ROOT, "tb", "macros", name) for name in ("fakeregfile_64x64.sv", "fakeram7_256x34.sv")]
    for path in macros + [BENCH]:
        read(path)

    os.makedirs(args.out, exist_ok=True)
    defines = ["-DTOP_NETLIST"] if "ipg_top" in replaced else []
    command = (["iverilog", "-g2012", "-s", "ipg_xreset_tb", "-o", os.path.join(args.out, "xreset.vvp")]
               + defines + sources + [os.path.abspath(p) for p in args.replacements] + macros
               + cell_models(args.out, bool(args.replacements)) + [BENCH])

    # compile
    compiled = subprocess.run(command, cwd=ROOT, capture_output=True, text=True)
    log = compiled.stdout + compiled.stderr
    with open(os.path.join(args.out, "compile.log"), "w") as handle:
        handle.write(" ".join(command) + "\n" + log)
    if compiled.returncode != 0:
        for line in log.splitlines():
            if "error" in line or "sorry" in line:
                print(line)
        fail(f"Icarus cannot compile the design, see {args.out}/compile.log")
    sorry = sum(1 for line in log.splitlines() if "sorry:" in line)
    print(f"xreset: compiled {len(sources)} RTL files and {len(args.replacements)} replacements, {sorry} Icarus 'sorry' notes")

    # simulate
    simulated = subprocess.run(["vvp", "-n", os.path.join(args.out, "xreset.vvp")],
                               cwd=args.out, capture_output=True, text=True, timeout=1800)
    with open(os.path.join(args.out, "sim.log"), "w") as handle:
        handle.write(simulated.stdout + simulated.stderr)
    results = [line for line in simulated.stdout.splitlines() if line.startswith("xreset:")]
    for line in results:
        print(line)
    if simulated.returncode != 0 or not any(line.startswith("xreset: pass") for line in results):
        if not results:
            fail(f"the simulation printed no result, see {args.out}/sim.log")
        sys.exit(1)


if __name__ == "__main__":
    main()
