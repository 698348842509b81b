"""Excerpt of sign-off reports for runs/: the slack, routing, placement and IR items of each run.

usage: python3 flow/signoff_excerpt.py RUN_LABEL NAME=REPORT.json [NAME=REPORT.json ...]
Each REPORT.json is a sign-off run's build/signoff/<out>/report.json. A report without one of the
four checks is an error.
"""
import json
import sys

if len(sys.argv) < 3:
    sys.exit(__doc__)
print(f"# sign-off report excerpt of run {sys.argv[1]}: each slack item's worst path and the routing,"
      " placement and IR items; written by flow/signoff_excerpt.py")
for arg in sys.argv[2:]:
    name, _, path = arg.partition("=")
    if not path:
        sys.exit(f"signoff_excerpt: {arg} is not NAME=REPORT.json")
    checks = json.load(open(path))["checks"]
    print(f"== {name}")
    for check in ("slack", "routing", "placement", "ir"):
        if check not in checks or not checks[check].get("items"):
            sys.exit(f"signoff_excerpt: {path} has no items of {check}")
        for item in checks[check]["items"]:
            print(f"{check:9s} {item['name']:28s} {item['status']:5s} {item['text'][:160]}")
