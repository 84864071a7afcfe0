#!/usr/bin/env python3
"""Prefix each line of make test with the seconds since its start, and end with the total.

make runs with --output-sync=target, so a target's output arrives whole when the
target ends, and the number in front of its lines is the time at which it ended.
"""
import sys
import time


def main():
    start = time.time()
    for line in sys.stdin:
        sys.stdout.write(f"{time.time() - start:6.0f} {line}")
        sys.stdout.flush()
    print(f"make test: {time.time() - start:.0f} s")


if __name__ == "__main__":
    main()
