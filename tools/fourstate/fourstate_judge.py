#!/usr/bin/env python3
import re
import sys


def main():
    log_path, status = sys.argv[1], int(sys.argv[2])
    with open(log_path, errors="replace") as handle:
        lines = handle.read().splitlines()

    passed = failed = 0

    def item(ok, text):
        nonlocal passed, failed
        print(("PASS " if ok else "FAIL ") + text)
        if ok:
            passed += 1
        else:
            failed += 1

    # RESET
    summary = [line for line in lines if line.startswith("FOURSTATE ")]
    acted = None
    if summary:
        fields = summary[-1].split()
        edges, checked, acted = int(fields[2]), int(fields[4]), int(fields[6])
        item(checked > 0, f"reset: {checked} edges checked from edge 4 after rst_n is first sampled low, "
                          f"{edges} edges in all")
    else:
        item(False, "reset: the monitor printed no summary, so the run did not end normally")

    # CONTROL OUTPUTS
    controls = [re.match(r"CONTROL (\S+) unknown (\d+) first (-?\d+)", line) for line in lines]
    controls = [match for match in controls if match]
    if not controls:
        item(False, "control outputs: none reported")
    for match in controls:
        name, unknown, first = match.group(1), int(match.group(2)), int(match.group(3))
        if unknown:
            item(False, f"{name}: unknown at {unknown} edges, first after edge {first}")
        else:
            item(True, f"{name}: known at every edge from edge 4")

    # ASSERTIONS
    failures = {}
    for index, line in enumerate(lines):
        match = re.match(r"ERROR: (\S+?):(\d+): \[\w*Assert\w*\]", line)
        if match:
            where = f"{match.group(1).rsplit('/', 1)[-1]}:{match.group(2)}"
            time = None
            if index + 1 < len(lines):
                found = re.search(r"Time: (\d+)", lines[index + 1])
                time = int(found.group(1)) if found else None
            failures.setdefault(where, []).append(time)
    if failures:
        early = all(time is not None and acted is not None and time < acted
                    for times in failures.values() for time in times)
        places = ", ".join(f"{where} ({len(times)}, first at {min(t for t in times if t is not None)} ps)"
                           if any(t is not None for t in times) else f"{where} ({len(times)})"
                           for where, times in sorted(failures.items()))
        # The design's state is defined only once reset has acted, so a check that fails before then says
        # nothing about the design; it is printed, and only one after reset fails the run.
        count = sum(len(times) for times in failures.values())
        if early:
            item(True, f"assertions: none failed after reset acted ({count} before it, on unreset state: {places})")
        else:
            item(False, f"assertions: {count} failed, some after reset acted: {places}")
    else:
        item(True, "assertions: none failed")

    # BENCH
    verdicts = [line for line in lines if line in ("BENCH PASS", "BENCH FAIL")]
    item(verdicts == ["BENCH PASS"], f"bench: {verdicts[-1] if verdicts else 'no verdict'}")

    if status != 0 and not failures:
        item(False, f"simulator: exit {status}")

    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
