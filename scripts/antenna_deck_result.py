#!/usr/bin/env python3
"""Read one report of the strict antenna deck and hold it to what a test case expects.

Usage: antenna_deck_result.py REPORT TOP --expect RULE|none

The report must be readable, be on TOP and declare the deck's Ant.b rules.
With --expect RULE the report must hold a marker of RULE; with --expect
none it must hold no marker at all. Every marker is printed with the
cumulative ratios that the deck stored on it.
"""

import argparse
import sys
import xml.etree.ElementTree as ElementTree


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report")
    parser.add_argument("top")
    parser.add_argument("--expect", required=True)
    args = parser.parse_args()
    try:
        root = ElementTree.parse(args.report).getroot()
    except (OSError, ElementTree.ParseError) as error:
        sys.exit(f"FAIL {args.report}: no readable report ({error})")
    if root.findtext("top-cell") != args.top or root.find("items") is None:
        sys.exit(f"FAIL {args.report}: not a report on {args.top}")
    rules = {entry.findtext("name").strip("'\"") for entry in root.iterfind(".//categories/category")}
    if "Ant.b_Metal3" not in rules:
        sys.exit(f"FAIL {args.report}: the deck declared no Ant.b_Metal3 rule, so it is not the antenna deck")
    found = []
    for item in root.iterfind("items/item"):
        rule = item.findtext("category", "").strip("'\"")
        ratios = [value.text for value in item.iterfind("values/value") if value.text and "sum_m1" in value.text]
        found.append(rule)
        print(f"{rule}: {' '.join(ratios)}")
    if args.expect == "none":
        if found:
            sys.exit(f"FAIL {args.report}: {len(found)} markers where none was expected")
    elif args.expect not in found:
        sys.exit(f"FAIL {args.report}: no {args.expect} marker")
    print(f"PASS {args.report}: {len(found)} markers, {args.expect} expected")


if __name__ == "__main__":
    main()
