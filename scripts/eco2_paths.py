#!/usr/bin/env python3
import argparse
import sys


def read(path):
    rows = {}
    try:
        with open(path) as handle:
            header = handle.readline().rstrip("\n").split("\t")
            if header != ["endpoint", "setup_ss_ps", "hold_ff_ps", "touched_setup_ss_ps"]:
                sys.exit(f"eco2-paths: {path} has an unknown header")
            for number, line in enumerate(handle, 2):
                fields = line.rstrip("\n").split("\t")
                if len(fields) != 4:
                    sys.exit(f"eco2-paths: {path}:{number} is not four fields")
                values = [None if field == "-" else float(field) for field in fields[1:]]
                rows[fields[0]] = values
    except OSError as error:
        sys.exit(f"eco2-paths: {error}")
    except ValueError as error:
        sys.exit(f"eco2-paths: {path}: {error}")
    if not rows:
        sys.exit(f"eco2-paths: {path} lists no endpoint")
    return rows


def least(values):
    values = [value for value in values if value is not None]
    return min(values) if values else None


def show(value):
    return "-" if value is None else f"{value:+.1f}"


def main():
    parser = argparse.ArgumentParser(description="ECO 2's paths against the spare top's, endpoint by endpoint")
    parser.add_argument("--before", required=True)
    parser.add_argument("--after", required=True)
    parser.add_argument("--label", required=True)
    parser.add_argument("--touched-min", type=float, required=True, help="least setup slack through a touched cell, ps")
    parser.add_argument("--tolerance", type=float, default=2.0,
                        help="greatest loss of the worst slack of the other endpoints, ps; each endpoint's change is listed")
    parser.add_argument("--hold-min", type=float, help="least hold slack at FF over every endpoint, ps")
    options = parser.parse_args()
    before = read(options.before)
    after = read(options.after)
    failures = []

    touched = {pin: row for pin, row in after.items() if row[2] is not None}
    if not touched:
        failures.append("no endpoint is reached through a touched cell, so the list of cells found nothing")
    for pin, row in sorted(touched.items(), key=lambda item: item[1][2]):
        if row[2] < options.touched_min:
            failures.append(f"{pin}: {row[2]:+.1f} ps through a touched cell, below {options.touched_min:+.1f}")

    moved = []
    for pin, row in after.items():
        if pin in touched:
            continue
        old = before.get(pin)
        if old is None:
            failures.append(f"{pin}: a new endpoint that no touched cell reaches")
            continue
        for index, name in ((0, "setup"), (1, "hold")):
            if row[index] is None or old[index] is None:
                continue
            change = row[index] - old[index]
            if abs(change) > options.tolerance:
                moved.append((abs(change), pin, name, old[index], row[index]))
    for pin in before:
        if pin not in after:
            failures.append(f"{pin}: an endpoint of the spare top that the ECO's layout lacks")

    others_before = least(row[0] for pin, row in before.items() if pin not in touched)
    others_after = least(row[0] for pin, row in after.items() if pin not in touched)
    hold_after = least(row[1] for row in after.values())
    hold_before = least(row[1] for row in before.values())
    worst_touched = min(touched.items(), key=lambda item: item[1][2]) if touched else None
    print(f"eco2-paths {options.label}: {len(after)} endpoints, {len(touched)} through touched cells, "
          f"least {show(worst_touched[1][2] if worst_touched else None)} ps at {worst_touched[0] if worst_touched else '-'}")
    print(f"eco2-paths {options.label}: other endpoints' setup WNS {show(others_before)} -> {show(others_after)} ps, "
          f"hold at FF {show(hold_before)} -> {show(hold_after)} ps")
    losses = sorted((new - old, pin, name) for _, pin, name, old, new in moved)
    print(f"eco2-paths {options.label}: {len(moved)} other endpoints moved more than {options.tolerance} ps "
          f"(coupling to the new wires, clock leaves routed again), {sum(1 for loss in losses if loss[0] < 0)} of them lost; "
          f"most lost {show(losses[0][0] if losses else None)} ps ({losses[0][1] + ' ' + losses[0][2] if losses else '-'})")
    if others_before is not None and (others_after is None or others_after < others_before - options.tolerance):
        failures.append(f"other endpoints' setup WNS {show(others_after)} ps, more than {options.tolerance} ps below {show(others_before)}")
    if hold_after is not None and hold_before is not None and hold_after < hold_before - options.tolerance \
            and options.hold_min is None:
        failures.append(f"hold at FF {show(hold_after)} ps, more than {options.tolerance} ps below {show(hold_before)}")
    if options.hold_min is not None and (hold_after is None or hold_after < options.hold_min):
        failures.append(f"hold at FF {show(hold_after)} ps, below {options.hold_min:+.1f}")
    for failure in failures[:20]:
        print(f"  {failure}")
    if len(failures) > 20:
        print(f"  and {len(failures) - 20} more")
    print(f"{'FAIL' if failures else 'PASS'} eco2-paths {options.label}")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
