#!/usr/bin/env python3
"""Setup and hold of the ECO's changed registers at three points of the ECO.

Reads eco_function_before.rpt (release 1.2's extraction), eco_function_after.rpt
(the patch route's extraction) and eco_function_final.rpt (the final layout,
scripts/eco_endpoint_timing.tcl) of one ECO build folder, which time the same
endpoints in the same session set-up (both corners loaded; setup and hold are
each endpoint's worst over SS and FF), and prints a reStructuredText excerpt:
the worst-slack lines of each, a summary over all endpoints and the endpoints
with the least setup slack on the final layout. Every line of each report must
parse and the three must name the same endpoints, else it stops with an error.
"""
import re
import statistics
import sys

SUMMARY = re.compile(r"^(ss|ff): setup worst (-?[0-9.]+) ps, total (-?[0-9.]+) ps; "
                     r"hold worst (-?[0-9.]+) ps, total (-?[0-9.]+) ps$")
ENDPOINT = re.compile(r"^(\S+) setup (-?[0-9.]+) ps hold (-?[0-9.]+) ps$")


def read(path):
    summary, endpoints = {}, {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            if not line:
                continue
            match = SUMMARY.match(line)
            if match:
                summary[match[1]] = tuple(float(value) for value in match.groups()[1:])
                continue
            match = ENDPOINT.match(line)
            if not match:
                sys.exit(f"{path}:{number}: unparsed line: {line}")
            if match[1] in endpoints:
                sys.exit(f"{path}:{number}: endpoint {match[1]} twice")
            endpoints[match[1]] = (float(match[2]), float(match[3]))
    if set(summary) != {"ss", "ff"} or not endpoints:
        sys.exit(f"{path}: no SS and FF summary or no endpoints")
    return summary, endpoints


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: eco_timing_compare.py ECO_FLOW_DIR COUNT")
    folder, count = sys.argv[1], int(sys.argv[2])
    names = ("before", "after", "final")
    reports = [read(f"{folder}/eco_function_{name}.rpt") for name in names]
    keys = set(reports[0][1])
    for name, (_, endpoints) in zip(names, reports):
        if set(endpoints) != keys:
            sys.exit(f"eco_function_{name}.rpt names other endpoints than eco_function_before.rpt")
    print(".. code-block:: text\n")
    for name, (summary, _) in zip(names, reports):
        for corner in ("ss", "ff"):
            setup, setup_total, hold, hold_total = summary[corner]
            print(f"   {name:7s} {corner}: setup worst {setup:.1f} ps, total {setup_total:.1f} ps; "
                  f"hold worst {hold:.1f} ps, total {hold_total:.1f} ps")
    print()
    print(".. list-table:: the changed registers' inputs, "
          f"{len(keys)} endpoints (worst of SS and FF, ps)\n   :header-rows: 1\n")
    print("   * - figure\n     - release 1.2\n     - after the patch route\n     - final")
    rows = [
        ("least setup slack", lambda e: min(v[0] for v in e.values())),
        ("median setup slack", lambda e: statistics.median(v[0] for v in e.values())),
        ("endpoints under 0 ps of setup", lambda e: sum(v[0] < 0 for v in e.values())),
        ("least hold slack", lambda e: min(v[1] for v in e.values())),
        ("endpoints under 0 ps of hold", lambda e: sum(v[1] < 0 for v in e.values())),
    ]
    for label, figure in rows:
        values = [figure(endpoints) for _, endpoints in reports]
        cells = [f"{value:.1f}" if isinstance(value, float) else str(value) for value in values]
        print(f"   * - {label}\n" + "".join(f"     - {cell}\n" for cell in cells), end="")
    print()
    final = reports[2][1]
    worst = sorted(keys, key=lambda key: (final[key][0], key))[:count]
    print(f".. list-table:: the {count} endpoints with the least setup slack on the final layout (ps)\n"
          "   :header-rows: 1\n")
    print("   * - endpoint\n     - setup: release 1.2, patch route, final\n     - hold: release 1.2, patch route, final")
    for key in worst:
        setups = ", ".join(f"{endpoints[key][0]:.1f}" for _, endpoints in reports)
        holds = ", ".join(f"{endpoints[key][1]:.1f}" for _, endpoints in reports)
        print(f"   * - ``{key}``\n     - {setups}\n     - {holds}")


if __name__ == "__main__":
    main()
