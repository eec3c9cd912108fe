import argparse
import sys

LIMIT_PS = 1.0
GROUPS = ("all", "from inputs", "to outputs")


def read_slacks(path):
    slacks = {}
    for line in open(path):
        check, *values = line.split()
        if len(values) != len(GROUPS):
            sys.exit(f"{path}: unread line {line.strip()}")
        for group, value in zip(GROUPS, values):
            slacks[(check, group)] = None if value == "none" else float(value)
    return slacks


parser = argparse.ArgumentParser()
parser.add_argument("--run", nargs=4, action="append", required=True, metavar=("MODE", "CORNER", "OWN", "HANDOFF"))
args = parser.parse_args()

failures = 0
print(f"{'mode':6} {'corner':7} {'check':6} {'paths':12} {'own':>10} {'hand-off':>10} {'difference':>10}")
for mode, corner, own_path, handoff_path in args.run:
    own, handoff = read_slacks(own_path), read_slacks(handoff_path)
    for check in ("setup", "hold"):
        for group in GROUPS:
            a, b = own.get((check, group)), handoff.get((check, group))
            if a is None or b is None:
                verdict = "FAIL" if a is not b else ""
                text = f"{'none' if a is None else a:>10} {'none' if b is None else b:>10} {'':>10}"
            else:
                difference = b - a
                # the worst slack of the mode and corner must agree; the port
                # groups are shown beside it
                verdict = "FAIL" if group == "all" and abs(difference) > LIMIT_PS else ""
                text = f"{a:10.3f} {b:10.3f} {difference:+10.3f}"
            failures += verdict == "FAIL"
            print(f"{mode:6} {corner:7} {check:6} {group:12} {text} {verdict}".rstrip())

if failures:
    print(f"handoff sdc: FAIL, {failures} worst slacks differ by more than {LIMIT_PS:g} ps or are missing")
    sys.exit(1)
print(f"handoff sdc: PASS, every worst slack within {LIMIT_PS:g} ps")
