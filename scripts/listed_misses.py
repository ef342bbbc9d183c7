"""Judge a project check's log against the listed misses of signoff/pending.

A check that fails passes here only where signoff/pending has a row for it, and a listed check that passes fails
here, so that its row is removed. A log with no verdict line, or a failing exit without a FAIL line, fails, and so
does a check that could not run, which no row excuses.
"""
import argparse
import re
import sys

VERDICT = re.compile(r"^CHECK (\S+) (PASS|FAIL)\b(.*)$")


def listed_names(pending_path):
    names = {}
    with open(pending_path) as pending:
        for line in pending:
            line = line.strip()
            if not line or line.startswith("#"):
                continue
            name, _, reason = line.partition(" ")
            if ":" not in name:
                names[name] = reason.strip()
    return names


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--log", required=True)
    parser.add_argument("--status", type=int, required=True, help="exit status of the check")
    parser.add_argument("--pending", required=True)
    arguments = parser.parse_args()

    listed = listed_names(arguments.pending)
    verdicts = []
    with open(arguments.log) as log:
        for line in log:
            match = VERDICT.match(line.rstrip("\n"))
            if match:
                verdicts.append((match.group(1), match.group(2), match.group(3)))
    problems = []
    if not verdicts:
        problems.append("the log holds no verdict")
    failed = [name for name, verdict, _ in verdicts if verdict == "FAIL"]
    if arguments.status != 0 and not failed:
        problems.append(f"exit {arguments.status} without a failing verdict")
    for name, verdict, detail in verdicts:
        if verdict == "FAIL" and detail.strip().startswith("could not run"):
            problems.append(f"{name} could not run")
        elif verdict == "FAIL" and name in listed:
            print(f"LISTED {name}: a miss that signoff/pending lists: {listed[name]}")
        elif verdict == "FAIL":
            problems.append(f"{name} fails and signoff/pending does not list it")
        elif name in listed:
            problems.append(f"{name} passes and signoff/pending still lists it: remove the row")
    for problem in problems:
        print(f"JUDGE FAIL {problem}")
    if not problems:
        print(f"JUDGE PASS {len(verdicts)} verdicts, {len(failed)} of them listed misses")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
