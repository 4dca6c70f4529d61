"""Count KLayout DRC markers per rule and compare a layout with its control."""
import sys

import klayout.rdb as rdb


def counts(path):
    report = rdb.ReportDatabase("")
    report.load(path)
    found = {}
    for category in report.each_category():
        if category.num_items():
            found[category.name()] = category.num_items()
    return found


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: drc_summary.py TRIAL.lyrdb CONTROL.lyrdb")
    trial = counts(sys.argv[1])
    control = counts(sys.argv[2])

    print(f"{'rule':24} {'trial':>8} {'control':>8}")
    for rule in sorted(set(trial) | set(control)):
        print(f"{rule:24} {trial.get(rule, 0):8} {control.get(rule, 0):8}")

    # MARKERS THAT THE TURN ADDS
    added = [rule for rule in trial if trial[rule] > control.get(rule, 0)]
    if added:
        print("turned layout adds markers: " + " ".join(sorted(added)))
        sys.exit(1)
    print("turned layout adds no marker to the control")


if __name__ == "__main__":
    main()
