#!/usr/bin/env python3
"""Copy of a sign-off report with its verdict and one check's status set as given."""

import json
import sys

source, target, verdict, check, status = sys.argv[1:]
with open(source) as handle:
    report = json.load(handle)
if check not in report.get("checks", {}):
    sys.exit(f"{source} has no check {check}")
report["verdict"] = verdict
report["checks"][check]["status"] = status
with open(target, "w") as handle:
    json.dump(report, handle)
