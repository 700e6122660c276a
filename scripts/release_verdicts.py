"""Print each level's sign-off verdict from a release worktree's reports.

Usage: release_verdicts.py RELEASE WORKTREE LEVEL...
A level without a report is printed as such and makes the exit status 1.
"""
import json
import os
import sys


def main():
    release, worktree, levels = sys.argv[1], sys.argv[2], sys.argv[3:]
    status = 0
    for level in levels:
        path = os.path.join(worktree, "build", "signoff", level, "report.json")
        if not os.path.isfile(path):
            print(f"release {release} {level}: no sign-off report at {path}")
            status = 1
            continue
        report = json.load(open(path))
        failed = [name for name, check in report["checks"].items() if check["status"] not in ("pass", "n/a")]
        print(f"release {release} {level}: SIGNOFF {report['verdict']}; not passed: {' '.join(failed) or 'none'}")
    return status


if __name__ == "__main__":
    sys.exit(main())
