#!/usr/bin/env python3
"""Open points of the ECO's netlist against release 1.3's, held to the expected list."""
import json
import os
import re
import sys

LABEL = os.environ.get("EQ_LABEL", "equivalence-eco1")
CELL_SUFFIX = re.compile(r"\$_[A-Z0-9_]+_$")
KNOWN = ("eqcheck: the search is at work", "A B, step: storage cells of B with no partner",
         "the first of them fails in a state", "not proved: unmatched-registers")
RANGE = re.compile(r"^(?P<first>.+?)\[(?P<high>\d+)\](?P<tail>\S*) \.\. (?P<last>.+?)\[(?P<low>\d+)\]\S* \((?P<bits>\d+) bits\)$")


def fail(message):
    print(f"{LABEL}: {message}")
    sys.exit(1)


def point_name(name):
    name = name.removeprefix("next A:")
    name = re.sub(r":(data|q|d|enable)$", "", name)
    return CELL_SUFFIX.sub("", name)


def expand(item):
    match = RANGE.match(item)
    if not match:
        return [point_name(item)]
    high, low, bits = int(match["high"]), int(match["low"]), int(match["bits"])
    if match["first"] != match["last"] or high - low + 1 != bits:
        return [item]
    return [point_name(f"{match['first']}[{index}]{match['tail']}") for index in range(high, low - 1, -1)]


def read_report(path):
    try:
        with open(path) as file:
            report = json.load(file)
    except (OSError, ValueError) as error:
        fail(f"no report of the register comparison ({error})")
    codes = [reason["code"] for reason in report.get("reasons", [])]
    if report.get("budget") or any(code != "unmatched-registers" for code in codes):
        fail(f"the register comparison ended with {', '.join(codes) or report.get('verdict')}")
    diagnosis = report["diagnosis"]
    if diagnosis["undecided"]:
        fail(f"{diagnosis['undecided']} points of the register comparison are undecided")
    if diagnosis["failing_found"] != len(diagnosis["failing"]):
        fail(f"{diagnosis['failing_found']} points differ and only {len(diagnosis['failing'])} are listed")
    unpaired = {point_name(entry["register"]) for entry in diagnosis["unmatched"]}
    differing = {point_name(entry["candidate"]) for entry in diagnosis["failing"]}
    return unpaired, differing


def read_relation(path):
    proved = total = None
    nothing_open = False
    false = set()
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"no output of the relation of equal names ({error})")
    for line in lines:
        text = line.strip()
        if not text or text.startswith(KNOWN):
            continue
        match = re.fullmatch(r"(\d+) of (\d+) goals proved", text)
        if match:
            proved, total = int(match[1]), int(match[2])
            continue
        if text.startswith("false under this relation: "):
            items = text.removeprefix("false under this relation: ").split(", ")
            if items[-1] == "...":
                fail("the relation's list of false goals is cut short")
            for item in items:
                false.update(expand(item))
            continue
        if text == "proved, with all lemmas taken as true: nothing is open":
            nothing_open = True
            continue
        if text.startswith("not decided"):
            fail(f"goals of the relation are undecided: {text[:200]}")
        match = re.fullmatch(r"the designs differ at (\S+)", text)
        if match:
            false.add(point_name(match[1]))
            continue
        fail(f"unparsed line of the relation's output: {text[:200]}")
    if proved is not None and total - proved != len(false):
        fail(f"{total - proved} goals of the relation are not proved and {len(false)} are listed")
    return proved, total, false, nothing_open


def read_expected(path):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"no expected list ({error})")
    return {line.strip() for line in lines if line.strip() and not line.startswith("#")}


def main():
    if len(sys.argv) != 5:
        fail("usage: open_points.py REPORT RELATION_OUTPUT EXPECTED FOUND")
    report, relation, expected_path, found_path = sys.argv[1:]
    unpaired, differing = read_report(report)
    proved, total, false, nothing_open = read_relation(relation)
    expected = read_expected(expected_path)

    found = unpaired | differing | false
    with open(found_path, "w") as file:
        file.write("".join(f"{point}\n" for point in sorted(found)))

    # a run that reaches a difference stops there and lists no false goals
    if nothing_open:
        print(f"{LABEL}: the relation of equal names leaves nothing open; open points {len(found)} from the register "
              f"comparison ({len(unpaired)} registers without a partner, {len(differing)} points that differ)")
    elif proved is None:
        print(f"{LABEL}: points proved: not counted, the relation run ended on a difference")
    else:
        print(f"{LABEL}: points proved {proved} of {total}, points open {len(found)} "
              f"({len(unpaired)} registers without a partner, {len(found - unpaired)} points that differ)")
    for point in sorted(found - expected):
        print(f"  open, not expected: {point}")
    if proved is not None or nothing_open:
        for point in sorted(expected - found):
            print(f"  expected, not open: {point}")
    if found != expected:
        fail(f"open points differ from {expected_path}")
    if proved is None and not nothing_open:
        fail("no count of the points proved")
    print(f"{LABEL}: open points as in {expected_path}")


main()
