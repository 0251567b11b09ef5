#!/usr/bin/env python3
import re
import sys

# MISSES
# A listed miss is one line: CHECK LEVEL MODE CORNER READING SIDE CLASS -- REASON. It matches a
# failure of that check, level, mode, corner, reading and side in that class, whatever its slack.
FAILURE = re.compile(r"^(\S+): FAIL (\S+) (\S+) (\S+) (\S+) (setup|hold|glitch\S*) .* in (.+) \(\d+ \w+\)$")


def fail(message):
    print(f"crosstalk_verdict: FAIL {message}")
    sys.exit(1)


def read_misses(path):
    misses = {}
    try:
        chan = open(path)
    except OSError:
        fail(f"no list of misses: {path}")
    with chan:
        for number, line in enumerate(chan, 1):
            text = line.split("#", 1)[0].strip()
            if not text:
                continue
            if " -- " not in text:
                fail(f"{path}:{number}: a miss without its reason: {text}")
            key, reason = text.split(" -- ", 1)
            fields = key.split(None, 6)
            if len(fields) != 7 or not reason.strip():
                fail(f"{path}:{number}: unparsed line: {text}")
            misses[tuple(fields[:6]) + (fields[6].strip(),)] = reason.strip()
    return misses


# A list written from the judged logs of a measurement, for make crosstalk-misses.
def write_misses(path, reason, logs):
    keys = []
    for log in logs:
        try:
            lines = open(log).read().splitlines()
        except OSError:
            fail(f"missing log {log}")
        for line in lines:
            match = FAILURE.match(line)
            if match and match.group(1) in ("crosstalk_timing", "glitch_check") and match.groups() not in keys:
                keys.append(match.groups())
    with open(path, "w") as out:
        out.write("# Written by make crosstalk-misses from the judged crosstalk logs; do not edit by hand.\n")
        out.write("# CHECK LEVEL MODE CORNER READING SIDE CLASS -- REASON\n")
        for key in keys:
            out.write(f"{' '.join(key)} -- {reason}\n")
    print(f"crosstalk_verdict: {len(keys)} misses written to {path}")


def main():
    if len(sys.argv) >= 4 and sys.argv[1] == "--write":
        write_misses(sys.argv[2], sys.argv[3], sys.argv[4:])
        return
    if len(sys.argv) < 5:
        fail("usage: crosstalk_verdict.py MISSES CHECK 'LEVEL MODE CORNER READING' LOG... (the last log is judged)")
    misses = read_misses(sys.argv[1])
    check = sys.argv[2]
    scope = tuple(sys.argv[3].split())
    if len(scope) != 4:
        fail(f"unparsed scope: {sys.argv[3]}")
    logs = sys.argv[4:]
    unlisted = []
    listed = []
    for index, log in enumerate(logs):
        judged = index == len(logs) - 1
        try:
            lines = open(log).read().splitlines()
        except OSError:
            fail(f"missing log {log}")
        status = [line for line in lines if line.startswith("exit status ")]
        if not status:
            fail(f"{log} has no exit status")
        code = int(status[-1].split()[-1])
        verdicts = [line for line in lines if line.startswith(f"{check}: PASS") or line.startswith(f"{check}: FAIL")]
        if code == 0 and any(line.startswith(f"{check}: PASS") for line in verdicts):
            if judged:
                print(f"crosstalk_verdict: {log}: {verdicts[-1]}")
            continue
        failures = [line for line in verdicts if line.startswith(f"{check}: FAIL")]
        if code != 1 or not failures:
            fail(f"{log} ended with status {code} and no verdict: {lines[-2] if len(lines) > 1 else ''}")
        for line in failures:
            match = FAILURE.match(line)
            if not match:
                fail(f"{log}: a failure other than a miss: {line}")
            if not judged:
                continue
            key = match.groups()
            if key[1:5] != scope:
                fail(f"{log}: a failure outside {' '.join(scope)}: {line}")
            if key in misses:
                listed.append((key, line))
            else:
                unlisted.append(line)
    # A listed miss of this scope that no longer fails is stale.
    failing = {key for key, line in listed}
    stale = [key for key in misses if key[0] == check and key[1:5] == scope and key not in failing]
    for key, line in listed:
        print(f"crosstalk_verdict: listed miss: {line[len(check) + 2:]} ({misses[key]})")
    for line in unlisted:
        print(f"crosstalk_verdict: unlisted {line}")
    for key in stale:
        print(f"crosstalk_verdict: listed miss passes, so the list is stale: {' '.join(key)}")
    if unlisted or stale:
        sys.exit(1)


if __name__ == "__main__":
    main()
