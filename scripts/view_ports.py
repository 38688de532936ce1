#!/usr/bin/env python3
"""Each port group's arcs in a level's timing view at the least input slew and load."""
import argparse
import re
import sys

GROUPS = (
    ("link_data, link_valid", ("link_data", "link_valid"), ("setup_rising", "hold_rising")),
    ("egress_data, egress_valid", ("egress_data", "egress_valid"), ("rising_edge",)),
    ("lookup_req_valid, lookup_req_flow", ("lookup_req_valid", "lookup_req_flow"), ("setup_rising", "hold_rising")),
    ("lookup_rsp_valid, lookup_rsp_mask", ("lookup_rsp_valid", "lookup_rsp_mask"), ("rising_edge",)),
    ("ring_in_valid, ring_in_data", ("ring_in_valid", "ring_in_data"), ("setup_rising", "hold_rising")),
    ("ring_out_valid, ring_out_data, ring_irq", ("ring_out_valid", "ring_out_data", "ring_irq"), ("rising_edge",)),
)
TABLES = {"setup_rising": ("rise_constraint", "fall_constraint"), "hold_rising": ("rise_constraint", "fall_constraint"),
          "rising_edge": ("cell_rise", "cell_fall")}
PIN = re.compile(r'^\s*pin\("?([A-Za-z_]\w*)(?:\[\d+\])?"?\)\s*\{', re.M)


def first_value(block, table):
    match = re.search(table + r'\([^)]*\)\s*\{\s*values\(\s*"\s*([-0-9.eE+]+)', block)
    return float(match.group(1)) if match else None


def arcs(text):
    """{(port, timing type): [first value of each table of each arc]}"""
    found = {}
    starts = [(match.start(), match.group(1)) for match in PIN.finditer(text)]
    for number, (start, port) in enumerate(starts):
        end = starts[number + 1][0] if number + 1 < len(starts) else len(text)
        for timing in re.split(r"\btiming\(\)\s*\{", text[start:end])[1:]:
            kind = re.search(r"timing_type\s*:\s*(\w+)", timing)
            if not kind or kind.group(1) not in TABLES:
                continue
            for table in TABLES[kind.group(1)]:
                value = first_value(timing, table)
                if value is not None:
                    found.setdefault((port, kind.group(1)), []).append(value)
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("lib", nargs="+", help="timing views, one corner each")
    options = parser.parse_args()
    failed = False
    for path in options.lib:
        with open(path) as handle:
            found = arcs(handle.read())
        for label, ports, kinds in GROUPS:
            parts = []
            for kind in kinds:
                values = [value for port in ports for value in found.get((port, kind), [])]
                if not values:
                    print(f"FAIL view ports {path}: no {kind} arc on {label}")
                    failed = True
                    continue
                parts.append(f"{kind} {min(values):.1f} to {max(values):.1f}")
            print(f"{path}: {label}: {'; '.join(parts)}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
