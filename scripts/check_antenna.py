#!/usr/bin/env python3
# check_antenna.py REPORT.lyrdb -- markers of the stricter antenna deck, by rule
import re
import sys
import xml.etree.ElementTree as ElementTree

# a cumulative metal ratio up to 220, against the rule's 200, may stand; any other marker is a violation
METAL_RULE = re.compile(r"^Ant\.b_")
METAL_RATIO_LIMIT = 220.0

try:
    root = ElementTree.parse(sys.argv[1]).getroot()
except (OSError, ElementTree.ParseError) as error:
    sys.exit(f"FAIL report: {error}")
categories = [element.text for element in root.iter("name") if element.text and element.text.startswith("Ant")]
items = root.find("items")
if not categories or items is None:
    sys.exit(f"FAIL report: {sys.argv[1]} has no antenna rules or no item list")

by_rule = {}
for item in items.iter("item"):
    rule = item.findtext("category", "").strip("'")
    ratios = []
    for value in item.iter("value"):
        match = re.match(r"\[#(\w+)_ratio\] float: ([-0-9.e+]+)", value.text or "")
        if match:
            ratios.append(float(match.group(2)))
    worst = max(ratios, default=float("inf"))
    standing = bool(METAL_RULE.match(rule)) and worst <= METAL_RATIO_LIMIT
    count, violations, rule_worst = by_rule.get(rule, (0, 0, 0.0))
    by_rule[rule] = (count + 1, violations + (0 if standing else 1), max(rule_worst, worst))

total = sum(violations for _, violations, _ in by_rule.values())
for rule, (count, violations, worst) in sorted(by_rule.items()):
    print(f"{rule}: {count} markers, {violations} violations, worst ratio {worst:.1f}")
print(f"{'PASS' if total == 0 else 'FAIL'} antenna: {total} violations in {sum(c for c, _, _ in by_rule.values())} "
      f"markers of {len(categories)} rules, metal ratios up to {METAL_RATIO_LIMIT:.0f} standing")
sys.exit(1 if total else 0)
