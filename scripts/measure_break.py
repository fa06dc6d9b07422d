#!/usr/bin/env python3
"""Writes a copy of a text file with one pattern replaced, as a bad input for a self-test."""
import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("source")
    parser.add_argument("copy")
    parser.add_argument("pattern", help="a regular expression, in which ^ and $ match at each line")
    parser.add_argument("replacement", help="as re.sub takes it, with \\n and \\g<1>")
    args = parser.parse_args()
    try:
        with open(args.source, errors="replace") as handle:
            text = handle.read()
    except OSError as error:
        print(f"measure_break: cannot read {args.source}: {error}")
        return 1
    # The first match only, and never none, so that each bad copy holds
    # exactly the one fault that its test expects.
    broken, count = re.subn(args.pattern, args.replacement, text, count=1, flags=re.MULTILINE)
    if count != 1:
        print(f"measure_break: '{args.pattern}' matches nothing in {args.source}")
        return 1
    with open(args.copy, "w") as handle:
        handle.write(broken)
    print(f"measure_break: {args.copy} is {args.source} with '{args.pattern}' replaced")
    return 0


if __name__ == "__main__":
    sys.exit(main())
