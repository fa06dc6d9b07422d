#!/usr/bin/env python3
import argparse
import glob
import hashlib
import os
import sys
import time


def parse_stage(text):
    # name|database|clean targets|result patterns|settings|input files
    fields = text.split("|")
    if len(fields) != 6:
        sys.exit(f"stamp: cannot parse stage '{text}'")
    name, database, cleans, patterns, settings, inputs = fields
    return {
        "name": name,
        "database": database,
        "cleans": cleans.split(),
        "patterns": patterns.split(),
        "settings": settings.strip(),
        "inputs": inputs.split(),
    }


def stamp_text(stage, root):
    lines = []
    if stage["settings"]:
        lines.append(f"settings {stage['settings']}")
    for path in sorted(set(stage["inputs"])):
        if not os.path.isfile(path):
            sys.exit(f"stamp: input {path} of stage {stage['name']} is missing")
        with open(path, "rb") as handle:
            digest = hashlib.sha256(handle.read()).hexdigest()
        name = os.path.relpath(path, root) if os.path.abspath(path).startswith(root + os.sep) else path
        lines.append(f"{digest}  {name}")
    return "\n".join(lines) + "\n"


def stamp_path(results, stage):
    return os.path.join(results, stage["database"] + ".sha256")


def pending_path(folder, stage):
    return os.path.join(folder, stage["database"] + ".sha256")


def has_results(results, stage):
    for pattern in stage["patterns"]:
        for path in glob.glob(os.path.join(results, pattern)):
            if not path.endswith(".sha256"):
                return True
    return False


def refresh_dates(folders):
    # Every file gets a new time from now on, in the order of its old one,
    # so that the flow's own date checks find nothing to redo after a fresh
    # checkout. Files of equal time keep equal times.
    files = []
    for folder in folders:
        for base, _, names in os.walk(folder):
            for name in names:
                path = os.path.join(base, name)
                if not os.path.islink(path):
                    files.append((os.stat(path).st_mtime_ns, path))
    files.sort()
    start = time.time_ns()
    step = -1
    previous = None
    for mtime, path in files:
        if mtime != previous:
            step += 1
            previous = mtime
        new = start + step * 1000
        os.utime(path, ns=(new, new))
    return len(files)


def check(args, stages):
    root = os.path.abspath(args.root)
    kept = []
    cleans = []
    for index, stage in enumerate(stages):
        text = stamp_text(stage, root)
        stamp = stamp_path(args.results, stage)
        present = has_results(args.results, stage)
        old = open(stamp).read() if os.path.isfile(stamp) else None
        if present and old != text:
            reason = "no stamp" if old is None else "inputs changed"
            later = [s for s in stages[index:] if has_results(args.results, s)]
            print(f"stamp: {stage['name']}: {reason}, cleaning {' '.join(s['name'] for s in later)}")
            for other in stages[index:]:
                if os.path.exists(stamp_path(args.results, other)):
                    os.remove(stamp_path(args.results, other))
            for other in later:
                cleans += [target for target in other["cleans"] if target not in cleans]
            break
        kept.append(stage)

    # the stamps to write once each stage has run
    os.makedirs(args.pending, exist_ok=True)
    for stage in stages:
        with open(pending_path(args.pending, stage), "w") as handle:
            handle.write(stamp_text(stage, root))

    stale = []
    for stage in kept:
        stamp = stamp_path(args.results, stage)
        if not os.path.isfile(stamp):
            continue
        since = os.stat(stamp).st_mtime_ns
        stale += [path for path in stage["inputs"] if os.stat(path).st_mtime_ns > since]
    if stale:
        count = refresh_dates(args.dates)
        print(f"stamp: {len(stale)} inputs newer than their stamps, same content; "
              f"{count} files of stages {' '.join(s['name'] for s in kept if has_results(args.results, s))} dated forward")

    with open(args.cleans, "w") as handle:
        handle.write(" ".join(cleans) + "\n")


def write(args, stages):
    for stage in [s for s in stages if s["name"] in args.only]:
        stamp = stamp_path(args.results, stage)
        pending = pending_path(args.pending, stage)
        if not os.path.isfile(pending):
            sys.exit(f"stamp: no pending stamp for stage {stage['name']}, run the check first")
        if not has_results(args.results, stage):
            sys.exit(f"stamp: stage {stage['name']} has no results to stamp")
        os.replace(pending, stamp)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("action", choices=["check", "write"])
    parser.add_argument("--root", required=True, help="project folder, to which input paths are relative")
    parser.add_argument("--results", required=True, help="results folder of the flow")
    parser.add_argument("--pending", required=True, help="folder of the stamps of a run in progress")
    parser.add_argument("--dates", nargs="*", default=[], help="folders whose dates are moved forward")
    parser.add_argument("--cleans", help="file that receives the flow's clean targets")
    parser.add_argument("--only", action="append", default=[], help="stage whose stamp is written")
    parser.add_argument("--stage", action="append", default=[], help="name|database|cleans|patterns|settings|inputs")
    args = parser.parse_args()
    stages = [parse_stage(text) for text in args.stage]
    os.makedirs(args.results, exist_ok=True)
    if args.action == "check":
        if not args.cleans:
            sys.exit("stamp: check needs --cleans")
        check(args, stages)
    else:
        unknown = set(args.only) - {s["name"] for s in stages}
        if unknown or not args.only:
            sys.exit(f"stamp: write needs known stages, not {' '.join(sorted(unknown)) or 'none'}")
        write(args, stages)


if __name__ == "__main__":
    main()
