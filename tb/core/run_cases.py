#!/usr/bin/env python3
import argparse
import concurrent.futures
import pathlib
import re
import subprocess
import sys


def read_case(path):
    case = {"name": path.stem, "args": "", "links": "20", "suite": "ci"}
    for line in path.read_text().splitlines():
        if not line.strip():
            continue
        key, _, value = line.partition(" ")
        case[key] = value.strip()
    return case


def expand_seeds(case):
    # "seeds 1-10" runs the case once per seed, each under a name of its own
    if "seeds" not in case:
        return [case]
    first, _, last = case["seeds"].partition("-")
    runs = []
    for seed in range(int(first), int(last or first) + 1):
        run = dict(case, name=f"{case['name']}_seed{seed}", args=f"{case['args']} +seed={seed}".strip())
        runs.append(run)
    return runs


def read_known(path):
    known = {}
    if path.exists():
        for line in path.read_text().splitlines():
            if line.strip() and not line.startswith("#"):
                name, _, reason = line.partition(":")
                known[name.strip()] = reason.strip()
    return known


def run(command, log, limit):
    try:
        result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                text=True, timeout=limit)
        output = result.stdout
    except subprocess.TimeoutExpired as expired:
        output = (expired.stdout or b"").decode(errors="replace") if isinstance(expired.stdout, bytes) \
            else (expired.stdout or "")
        output += f"\ntimed out after {limit} s\n"
    except OSError as error:
        output = f"cannot run {command[0]}: {error}\n"
    log.write_text(output)
    return output


def core_case(case, build, logs, limit):
    binary = build / f"core{case['links']}" / "core_tb"
    log = logs / f"{case['name']}.log"
    command = [str(binary), f"+scenario={case['scenario']}"] + case["args"].split()
    output = run(command, log, limit)
    verdict = re.search(r"^RESULT (PASS|FAIL)", output, re.M)
    passed = verdict is not None and verdict.group(1) == case.get("expect", "PASS")
    detail = "" if passed else (verdict.group(0) if verdict else "no verdict (crash or time-out)")
    # a bad input must fail on the assertion that it was written for
    if passed and "assertion" in case and not re.search(rf"^\d+ ASSERTION {case['assertion']}:", output, re.M):
        passed = False
        detail = f"assertion {case['assertion']} did not fire"
    first = re.search(r"^\d+ (FAIL|ASSERTION) .*$", output, re.M)
    if first and not passed:
        detail += f"; first: {first.group(0)}"
    return case["name"], passed, detail


def fault_case(fault, build, logs, limit):
    binary = build / "checker" / "checker_tb"
    log = logs / f"checker_{fault}.log"
    output = run([str(binary), f"+case={fault}"], log, limit)
    count = re.search(r"^checker case \S+: (\d+) assertion failures", output, re.M)
    if count is None:
        return f"checker_{fault}", False, "no verdict (crash or time-out)"
    if fault == "clean":
        passed = count.group(1) == "0"
        return "checker_clean", passed, "" if passed else f"{count.group(1)} failures on a legal sequence"
    passed = re.search(rf"^\d+ ASSERTION {fault}:", output, re.M) is not None
    return f"checker_{fault}", passed, "" if passed else f"assertion {fault} did not fire"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--suite", default="ci")
    parser.add_argument("--cases", default="tests/cases/core")
    parser.add_argument("--build", required=True)
    parser.add_argument("--known", default="tests/known_misses.txt")
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--limit", type=int, default=900)
    parser.add_argument("--only", default="")
    parser.add_argument("--links", help="run every case at this link count instead of its own")
    parser.add_argument("--logs", help="folder of the run logs, the build folder's logs/ by default")
    options = parser.parse_args()

    build = pathlib.Path(options.build)
    logs = pathlib.Path(options.logs) if options.logs else build / "logs"
    logs.mkdir(parents=True, exist_ok=True)
    known = read_known(pathlib.Path(options.known))

    cases = []
    faults = []
    for path in sorted(pathlib.Path(options.cases).glob("*.txt")):
        if path.name == "assertion_faults.txt":
            for line in path.read_text().splitlines():
                key, _, value = line.partition(" ")
                if key in ("checker", "fault"):
                    faults.append(value.strip())
            continue
        case = read_case(path)
        if options.links:
            case["links"] = options.links
        if case["suite"] in (options.suite, "pending") or options.suite == "all":
            cases.extend(expand_seeds(case))
    if options.only:
        cases = [case for case in cases if re.search(options.only, case["name"])]
        faults = [fault for fault in faults if re.search(options.only, f"checker_{fault}")]
    if not cases and not faults:
        print("error: no cases found", file=sys.stderr)
        return 1

    results = []
    with concurrent.futures.ThreadPoolExecutor(max_workers=options.jobs) as pool:
        jobs = []
        for case in cases:
            if case["suite"] == "pending":
                results.append((case["name"], False, f"not built: {case.get('pending', '')}"))
            else:
                jobs.append(pool.submit(core_case, case, build, logs, options.limit))
        for fault in faults:
            jobs.append(pool.submit(fault_case, fault, build, logs, 120))
        for job in jobs:
            results.append(job.result())

    passed = failed = 0
    unexpected = []
    for name, ok, detail in sorted(results):
        if ok:
            passed += 1
            note = ""
            if name in known:
                note = " (listed as a known miss: remove it from the list)"
            print(f"PASS {name}{note}")
        else:
            failed += 1
            listed = name in known
            print(f"{'MISS' if listed else 'FAIL'} {name}: {detail}")
            if listed:
                print(f"     known miss: {known[name]}")
            else:
                unexpected.append(name)
    print(f"{passed} passed, {failed} failed")
    if unexpected:
        print("not in the known-miss list: " + ", ".join(unexpected))
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
