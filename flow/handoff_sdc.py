import argparse
import re
import sys

REFERENCE = re.compile(r"-clock \[get_clocks \{(\S+)\}\].* -reference_pin \[get_pins \{(\S+)\}\]")


def read_sdc(path):
    lines = [line for line in open(path).read().splitlines() if line and not line.startswith("#")]
    pins = {}
    for line in lines:
        match = REFERENCE.search(line)
        if match:
            pins.setdefault(match.group(1), set()).add(match.group(2))
    for clock, found in pins.items():
        if len(found) != 1:
            sys.exit(f"{path}: {clock} has {len(found)} reference pins")
    return lines, {clock: found.pop() for clock, found in pins.items()}


def read_arrivals(path):
    means, arrivals = {}, {}
    for line in open(path):
        words = line.split()
        if words[0] == "mean":
            means[words[1]] = float(words[2])
        else:
            arrivals.setdefault(words[1], {})[words[2]] = (float(words[3]), float(words[4]))
    return means, arrivals


def with_placeholders(lines, pins):
    text = "\n".join(lines)
    for clock, pin in pins.items():
        text = text.replace("{" + pin + "}", "{@" + clock + "@}")
    return text


parser = argparse.ArgumentParser()
parser.add_argument("--slow", nargs=2, required=True, metavar=("SDC", "ARRIVALS"))
parser.add_argument("--fast", nargs=2, required=True, metavar=("SDC", "ARRIVALS"))
parser.add_argument("--out", required=True)
args = parser.parse_args()

slow_lines, slow_pins = read_sdc(args.slow[0])
fast_lines, fast_pins = read_sdc(args.fast[0])
slow_means, slow_arrivals = read_arrivals(args.slow[1])
fast_means, fast_arrivals = read_arrivals(args.fast[1])

# the two corners must write the same constraints apart from the register
# that each picked as its reference
body = with_placeholders(slow_lines, slow_pins)
if set(slow_pins) != set(fast_pins) or body != with_placeholders(fast_lines, fast_pins):
    sys.exit(f"{args.slow[0]} and {args.fast[0]} differ in more than their reference pins")

# sign-off picks the register nearest the mean at each corner, and the
# credit for the clock path that a port path shares with it follows that
# register's branch, so no one register gives sign-off's figures at both
# corners. The fast corner's is named, where the worst hold and setup paths
# start or end at ports.
notes = []
for clock in sorted(slow_pins):
    slow_pin, fast_pin = slow_pins[clock], fast_pins[clock]
    offset = max(abs(a - b) for a, b in zip(slow_arrivals[clock][fast_pin], slow_arrivals[clock][slow_pin]))
    body = body.replace("{@" + clock + "@}", "{" + fast_pin + "}")
    notes.append(f"# {clock}: mean arrival {slow_means[clock]:.1f} ps slow and {fast_means[clock]:.1f} ps fast, "
                 f"referred to {fast_pin},")
    notes.append(f"# which sign-off takes at the fast corner; at the slow corner it arrives within {offset:.2f} ps "
                 f"of sign-off's {slow_pin}")
    print(f"{clock}: reference {fast_pin}, at the slow corner {offset:.2f} ps from {slow_pin}")

with open(args.out, "w") as stream:
    stream.write("# port delays count from the arrival of their clock at one register\n")
    stream.write("\n".join(notes) + "\n")
    stream.write(body + "\n")
