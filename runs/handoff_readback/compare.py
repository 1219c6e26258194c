import re
import sys

# Per-port setup and hold slack of two sessions: the largest difference in
# each port group, and over all ports timed in both.
first, second = sys.argv[1:3]


def table(path):
    rows = {}
    for line in open(path):
        port, direction, setup, hold = line.split()
        rows[port] = (direction, float(setup), float(hold))
    return rows


one, two = table(first), table(second)
groups = {}
skipped = []
for port in sorted(one):
    direction, setup_one, hold_one = one[port]
    _, setup_two, hold_two = two[port]
    group = "%s (%s)" % (re.sub(r"\[\d+\]$", "", port), direction)
    if max(abs(setup_one), abs(setup_two), abs(hold_one), abs(hold_two)) > 1e20:
        skipped.append(port)
        continue
    entry = groups.setdefault(group, [0, (0.0, ""), (0.0, "")])
    entry[0] += 1
    for side, difference in ((1, setup_one - setup_two), (2, hold_one - hold_two)):
        if abs(difference) >= abs(entry[side][0]):
            entry[side] = (difference, port)

print("%-22s %5s %14s %14s" % ("port", "pins", "setup (ps)", "hold (ps)"))
for group, (count, setup, hold) in sorted(groups.items()):
    print("%-22s %5d %14.1f %14.1f" % (group, count, setup[0] * 1000, hold[0] * 1000))
setup = max((entry[1] for entry in groups.values()), key=lambda item: abs(item[0]))
hold = max((entry[2] for entry in groups.values()), key=lambda item: abs(item[0]))
print("largest setup difference %.1f ps at %s" % (setup[0] * 1000, setup[1]))
print("largest hold difference %.1f ps at %s" % (hold[0] * 1000, hold[1]))
print("untimed in one of the two: %s" % (" ".join(skipped) or "none"))
