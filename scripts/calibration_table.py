#!/usr/bin/env python3
"""Compare two clock tree timings written by flow/lionrock_spc/calibrate.tcl.

    calibration_table.py ESTIMATE.txt SIGNOFF.txt

Each file comes with its ESTIMATE.txt.sinks and SIGNOFF.txt.sinks (one line
per register clock sink: insertion in ns, pin). Prints, as reStructuredText
tables: the extremes of both, the difference sink by sink (sign-off less
estimate), and, for each path that both files list, the arrival at each
stage. Stops on a line that it cannot read, a sink set that differs, or a
path that the files list differently.
"""
import statistics
import sys


def fail(message):
    sys.exit("calibration_table: " + message)


def read_result(path):
    result = {"paths": {}, "order": []}
    current = None
    with open(path) as channel:
        for number, line in enumerate(channel, 1):
            words = line.split()
            if not words:
                continue
            key = words[0]
            if key in ("database", "parasitics"):
                result[key] = line.split(None, 1)[1].strip()
            elif key == "insertion":
                result["min"], result["max"], result["skew"] = float(words[3]), float(words[5]), float(words[7])
            elif key in ("earliest", "latest"):
                result[key] = (float(words[1]), words[2].strip("{}"))
            elif key == "tree_slew_ns":
                result["slew"] = float(words[1])
                result["slew_pin"] = words[2]
            elif key == "path":
                current = words[1].strip("{}")
                if current not in result["paths"]:
                    result["paths"][current] = []
                    result["order"].append(current)
                else:
                    current = None
            elif key == "stage":
                if current is not None:
                    result["paths"][current].append((words[1], words[2], float(words[3]), float(words[4])))
            else:
                fail(f"{path}:{number}: unread line: {line.strip()}")
    for key in ("min", "max", "skew", "slew", "earliest", "latest"):
        if key not in result:
            fail(f"{path}: no {key}")
    return result


def read_sinks(path):
    sinks = {}
    with open(path) as channel:
        for number, line in enumerate(channel, 1):
            words = line.split()
            if len(words) != 2:
                fail(f"{path}:{number}: unread line: {line.strip()}")
            sinks[words[1]] = float(words[0])
    if not sinks:
        fail(f"{path}: no sink")
    return sinks


def table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    lines.append(rule)
    return "\n".join(lines)


def main():
    if len(sys.argv) != 3:
        fail("usage: calibration_table.py ESTIMATE.txt SIGNOFF.txt")
    estimate, signoff = (read_result(path) for path in sys.argv[1:])
    estimate_sinks, signoff_sinks = (read_sinks(path + ".sinks") for path in sys.argv[1:])
    if set(estimate_sinks) != set(signoff_sinks):
        fail("the two files time different sinks")

    print(f"Estimate: {estimate['parasitics']}, {estimate['database']}")
    print(f"Sign-off: {signoff['parasitics']}, {signoff['database']}\n")
    rows = []
    for key, name in (("max", "Latest sink"), ("min", "Earliest sink"), ("skew", "Skew"), ("slew", "Tree transition")):
        rows.append((name, f"{estimate[key]:.3f}", f"{signoff[key]:.3f}", f"{signoff[key] - estimate[key]:+.3f}"))
    print(table(("Figure (ns)", "Estimate", "Sign-off", "Difference"), rows))
    print()

    differences = sorted(signoff_sinks[pin] - estimate_sinks[pin] for pin in estimate_sinks)
    count = len(differences)
    rows = [("Sinks", str(count)),
            ("Mean", f"{statistics.mean(differences):+.3f}"),
            ("Standard deviation", f"{statistics.pstdev(differences):.3f}"),
            ("1st percentile", f"{differences[count // 100]:+.3f}"),
            ("99th percentile", f"{differences[99 * count // 100]:+.3f}"),
            ("Least", f"{differences[0]:+.3f}"),
            ("Most", f"{differences[-1]:+.3f}")]
    print(table(("Sink by sink, sign-off less estimate", "ns"), rows))

    for pin in [pin for pin in signoff["order"] if pin in estimate["paths"]]:
        stages_estimate, stages_signoff = estimate["paths"][pin], signoff["paths"][pin]
        if [stage[0] for stage in stages_estimate] != [stage[0] for stage in stages_signoff]:
            print(f"\nPath to {pin}: the two trees differ on it, not compared")
            continue
        print(f"\nPath to {pin} (estimate {estimate_sinks[pin]:.3f}, sign-off {signoff_sinks[pin]:.3f} ns)\n")
        rows = []
        for (name, master, arrival, slew), (_, signoff_master, signoff_arrival, signoff_slew) in zip(
                stages_estimate, stages_signoff):
            cell = master if master == signoff_master else f"{master} / {signoff_master}"
            rows.append((name.replace("\\", ""), cell, f"{arrival:.3f}", f"{signoff_arrival:.3f}",
                         f"{signoff_arrival - arrival:+.3f}", f"{slew:.3f}", f"{signoff_slew:.3f}"))
        print(table(("Pin", "Cell", "Estimate", "Sign-off", "Difference", "Slew est.", "Slew s/o"), rows))


main()
