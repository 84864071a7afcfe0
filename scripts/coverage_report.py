#!/usr/bin/env python3
import argparse
import pathlib
import re
import sys


# line hits per source file, from the lcov file of verilator_coverage --write-info
def read_info(path):
    files = {}
    current = None
    for number, line in enumerate(path.read_text().splitlines(), 1):
        line = line.strip()
        if not line or line.startswith("TN:"):
            continue
        if line.startswith("SF:"):
            current = files.setdefault(line[3:], {})
        elif line.startswith("DA:"):
            if current is None:
                raise ValueError(f"{path}:{number}: line record outside a file")
            fields = line[3:].split(",")
            if len(fields) < 2 or not fields[0].isdigit() or not fields[1].isdigit():
                raise ValueError(f"{path}:{number}: unreadable line record '{line}'")
            row = int(fields[0])
            current[row] = max(current.get(row, 0), int(fields[1]))
        elif line == "end_of_record":
            current = None
        elif line.split(":")[0] in ("FN", "FNDA", "FNF", "FNH", "BRDA", "BRF", "BRH", "LF", "LH"):
            continue
        else:
            raise ValueError(f"{path}:{number}: unknown record '{line}'")
    return files


# Verilator counts lines in always and initial blocks only, so a package or a
# purely structural module has no line to cover. Code for synthesis only is
# never simulated and is left out.
def procedural(path):
    text = re.sub(r"/\*.*?\*/", "", path.read_text(), flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"`ifdef\s+SYNTHESIS\b.*?(`else|`endif)", "", text, flags=re.S)
    return re.search(r"\b(always|always_ff|always_comb|always_latch|initial)\b", text) is not None


def relative(name, root):
    path = pathlib.Path(name)
    try:
        return path.resolve().relative_to(root.resolve()).as_posix()
    except ValueError:
        return path.as_posix()


def main():
    parser = argparse.ArgumentParser(description="line coverage of the RTL, per file and in total")
    parser.add_argument("--info", required=True, type=pathlib.Path, help="merged lcov tracefile")
    parser.add_argument("--sources", default="rtl", help="folder whose .sv files must all be covered")
    parser.add_argument("--minimum", type=float, default=90.0, help="total line coverage in percent")
    options = parser.parse_args()

    if not options.info.is_file():
        print(f"error: no coverage data: {options.info} does not exist")
        print("0 passed, 1 failed")
        return 1
    try:
        data = read_info(options.info)
    except ValueError as error:
        print(f"error: {error}")
        print("0 passed, 1 failed")
        return 1

    root = pathlib.Path.cwd()
    sources = sorted(path.as_posix() for path in pathlib.Path(options.sources).rglob("*.sv"))
    if not sources:
        print(f"error: no .sv files under {options.sources}")
        print("0 passed, 1 failed")
        return 1

    covered = {}
    for name, lines in data.items():
        key = relative(name, root)
        merged = covered.setdefault(key, {})
        for row, hits in lines.items():
            merged[row] = max(merged.get(row, 0), hits)

    failures = []
    total_lines = total_hit = 0
    print(f"{'file':44} {'lines':>6} {'hit':>6} {'cover':>7}")
    for source in sources:
        lines = covered.get(source)
        if not lines:
            if procedural(pathlib.Path(source)):
                failures.append(f"{source} has no coverage data (not simulated)")
                print(f"{source:44} {'':>6} {'':>6} {'no data':>7}")
            else:
                print(f"{source:44} {'':>6} {'':>6} {'no lines':>7}")
            continue
        hit = sum(1 for count in lines.values() if count > 0)
        total_lines += len(lines)
        total_hit += hit
        print(f"{source:44} {len(lines):6} {hit:6} {100.0 * hit / len(lines):6.1f}%")

    percent = 100.0 * total_hit / total_lines if total_lines else 0.0
    print(f"{'total':44} {total_lines:6} {total_hit:6} {percent:6.1f}%")
    if percent < options.minimum:
        failures.append(f"total line coverage {percent:.1f}% is below {options.minimum:g}%")

    for failure in failures:
        print(f"FAIL {failure}")
    checks = 1 + len(sources)
    print(f"{checks - len(failures)} passed, {len(failures)} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
