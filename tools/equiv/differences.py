#!/usr/bin/env python3
"""Points compared and points that differ in an equivalence report, by register group."""

import collections
import json
import re
import sys

report = json.load(open(sys.argv[1]))
comparison = report.get("comparison")
if comparison is None:
    sys.exit(f"{sys.argv[1]}: no comparison section")

print(f"verdict {report['verdict']}, {comparison['compare_points_compared']} of "
      f"{comparison['compare_points_comparable']} points compared, {comparison['differences_found']} differ")
if comparison["differences_truncated"]:
    print("the list of differences is cut short, so the groups below are incomplete")

modules = collections.Counter()
groups = collections.Counter()
for difference in comparison["differences"]:
    point = difference.get("candidate") or difference.get("golden") or ""
    group = re.sub(r"(\[\d+\])*\$_.*$", "", point)
    modules[group.split(".")[0]] += 1
    groups[group] += 1
for module, count in sorted(modules.items()):
    print(f"  {count:5d}  {module}")
for group, count in sorted(groups.items()):
    print(f"  {count:5d}    {group}")
