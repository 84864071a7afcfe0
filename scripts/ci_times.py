#!/usr/bin/env python3
"""Prefix the output of make test with the seconds since its start, and list when each target ended.

make runs with --output-sync=target and --trace, so each target's output reaches
this filter whole, after the target has ended, headed by make's line
"update target 'NAME'". That line is dropped and its time kept.
"""
import re
import sys
import time

HEADER = re.compile(r"^\S+:[0-9]+: update target '([^']+)'")


def main():
    start = time.time()
    ended = {}
    for line in sys.stdin:
        elapsed = time.time() - start
        match = HEADER.match(line)
        if match:
            ended[match.group(1)] = elapsed
            continue
        sys.stdout.write(f"{elapsed:6.0f} {line}")
        sys.stdout.flush()
    targets = sys.argv[1:]
    named = {name: seconds for name, seconds in ended.items() if name in targets or "/" not in name}
    print("targets, seconds from the start of make test to the end of their own recipe:")
    for name, seconds in sorted(named.items(), key=lambda item: -item[1]):
        print(f"  {name:24} {seconds:6.0f}")
    unseen = [name for name in targets if name not in ended]
    if unseen:
        print("  without a recipe of their own, ended with their last prerequisite: " + " ".join(unseen))
    print(f"make test: {time.time() - start:.0f} s")


if __name__ == "__main__":
    main()
