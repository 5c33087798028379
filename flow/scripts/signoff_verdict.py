#!/usr/bin/env python3
# ============================================================================
# signoff_verdict.py  partial sign-off run without a failed check
# ============================================================================

import argparse
import json
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report", help="report.json of the run")
    parser.add_argument("checks", nargs="*", help="checks that must have passed")
    parser.add_argument("--named", action="store_true",
                        help="judge the named checks alone, in a run that serves several steps")
    parser.add_argument("--seconds", action="store_true",
                        help="print when the last named check ended, in seconds from the start of the run")
    arguments = parser.parse_args()

    try:
        with open(arguments.report) as text:
            report = json.load(text)
    except (OSError, ValueError) as error:
        print(f"no readable report: {error}")
        return 1

    verdict = report.get("verdict", "")
    checks = report.get("checks", {})

    if arguments.seconds:
        ended = [checks[name].get("seconds") for name in arguments.checks if name in checks]
        if not ended or None in ended:
            print(f"no time recorded for {' '.join(arguments.checks)}")
            return 1
        print(round(max(ended)))
        return 0

    judged = arguments.checks if arguments.named else list(checks)
    if arguments.named and not judged:
        print("no check named")
        return 1
    failed = {name: checks[name].get("status", "") for name in judged
              if name in checks and checks[name].get("status", "") not in ("pass", "n/a")}
    missing = [name for name in arguments.checks
               if checks.get(name, {}).get("status") != "pass" and name not in failed]

    for name, status in sorted(failed.items()):
        items = [item for item in checks[name].get("items", [])
                 if isinstance(item, dict) and item.get("status", "pass") not in ("pass", "n/a")]
        print(f"{name}: {status}")
        for item in items[:6]:
            print(f"    {item.get('name', '')} {item.get('text', item.get('status', ''))}")
    for name in missing:
        print(f"{name}: not run")

    # Another step's check may have failed the run as a whole, so a run judged
    # by name may end in FAIL.
    verdicts = ("PARTIAL", "FAIL") if arguments.named else ("PARTIAL",)
    if verdict not in verdicts or failed or missing:
        print(f"SIGNOFF {verdict}: {len(failed) + len(missing)} checks failed or missing")
        return 1
    passed = sorted(name for name in judged if checks[name].get("status") == "pass")
    if arguments.named:
        print(f"passed in a run that ended {verdict}: {', '.join(passed)}")
    else:
        print(f"SIGNOFF PARTIAL with no failed check: {', '.join(passed)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
