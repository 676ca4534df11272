#!/usr/bin/env python3
import re
import sys
from pathlib import Path


def main():
    out = Path(sys.argv[1])
    sessions = sys.argv[2:]
    failures = []
    rows = []
    for session in sessions:
        summary = out / f"{session}.summary"
        annotation = out / f"{session}_annotation.rpt"
        unannotated = out / f"{session}_unannotated.txt"
        if not summary.exists() or not annotation.exists() or not unannotated.exists():
            failures.append(f"{session}: no summary, annotation or unannotated-driver report")
            continue
        found = re.search(r"Found (\d+) unannotated drivers", annotation.read_text())
        counts = dict(re.findall(r"^(unread|timed) (\d+)$", unannotated.read_text(), re.M))
        if not found or set(counts) != {"unread", "timed"}:
            failures.append(f"{session}: annotation reports not understood")
        elif int(counts["unread"]) + int(counts["timed"]) != int(found.group(1)):
            failures.append(f"{session}: {found.group(1)} drivers without parasitics, "
                            f"{counts['unread']} unread and {counts['timed']} timed")
        else:
            rows.append(f"{session:10} unannotated    drivers {found.group(1):>6} "
                        f"({counts['unread']} on unread nets)")
            if int(counts["timed"]) > 0:
                failures.append(f"{session}: {counts['timed']} drivers of timed nets without parasitics")
        for line in summary.read_text().splitlines():
            fields = line.split()
            if len(fields) != 3:
                failures.append(f"{session}: line not understood: {line}")
                continue
            group, check, value = fields
            rows.append(f"{session:10} {group:14} {check:5} {value:>12}")
            if value == "none":
                if group == "all":
                    failures.append(f"{session}: no {check} path at all")
                continue
            try:
                slack = float(value)
            except ValueError:
                failures.append(f"{session}: value not understood: {line}")
                continue
            if slack < 0:
                failures.append(f"{session}: {group} {check} {slack:.1f} ps")
    print("\n".join(rows))
    for failure in failures:
        print("FAIL", failure)
    print("FLAT TIMING", "FAIL" if failures or not sessions else "PASS")
    return 1 if failures or not sessions else 0


if __name__ == "__main__":
    sys.exit(main())
