import re
import sys

# Port slack of two sessions by interface and direction: the worst slack of
# each and the largest difference, first minus second. Further arguments name
# ports to leave out, such as those held constant by case analysis.
first, second = sys.argv[1:3]
left_out = set(sys.argv[3:])
UNTIMED = 1e20


def table(path):
    rows = {}
    for line in open(path):
        port, direction, setup, hold = line.split()
        rows[port] = (direction, float(setup), float(hold))
    return rows


def group_of(port, direction):
    if re.match(r"(pix|cfg)_(clk|rst_n)$", port):
        return "clocks and resets"
    if re.match(r"(scan_|test_mode)", port):
        return "scan"
    prefix = re.match(r"[a-z]+_", port).group(0)
    if port in ("in_tready", "prev_tready", "out_tready"):
        return port
    return "%s %ss" % (prefix, direction)


one, two = table(first), table(second)
groups = {}
untimed = []
for port in sorted(set(one) - left_out):
    direction, setup_one, hold_one = one[port]
    _, setup_two, hold_two = two[port]
    if max(abs(setup_one), abs(setup_two), abs(hold_one), abs(hold_two)) > UNTIMED:
        untimed.append(port)
        continue
    entry = groups.setdefault(group_of(port, direction), {"pins": 0})
    entry["pins"] += 1
    for check, new, old in (("setup", setup_one, setup_two), ("hold", hold_one, hold_two)):
        difference = (new - old, port)
        if abs(difference[0]) >= abs(entry.get(check, (0.0, ""))[0]):
            entry[check] = difference
        entry[check + " first"] = min(entry.get(check + " first", UNTIMED), new)
        entry[check + " second"] = min(entry.get(check + " second", UNTIMED), old)

print("%-20s %4s %12s %-16s %12s %-16s %9s %9s %9s %9s" % (
    "group", "pins", "setup (ps)", "at", "hold (ps)", "at", "setup 1st", "setup 2nd", "hold 1st", "hold 2nd"))
for name, entry in sorted(groups.items()):
    print("%-20s %4d %+12.1f %-16s %+12.1f %-16s %9.3f %9.3f %9.3f %9.3f" % (
        name, entry["pins"], entry["setup"][0] * 1000, entry["setup"][1], entry["hold"][0] * 1000,
        entry["hold"][1], entry["setup first"], entry["setup second"], entry["hold first"], entry["hold second"]))
for check in ("setup", "hold"):
    worst = [min(groups.items(), key=lambda item: item[1][check + " " + side]) for side in ("first", "second")]
    print("worst %s slack: %.4f ns (%s) and %.4f ns (%s)" % (
        check, worst[0][1][check + " first"], worst[0][0], worst[1][1][check + " second"], worst[1][0]))
print("untimed in one of the two: %s" % (" ".join(untimed) or "none"))
print("left out: %s" % (" ".join(sorted(left_out)) or "none"))
