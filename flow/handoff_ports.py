import re
import sys

COLUMNS = ["port", "direction", "max_ps", "min_ps", "setup_ps", "setup_end", "setup_clock_ps",
           "hold_ps", "hold_end", "hold_clock_ps"]
NO_PATH = re.compile(r"^(constant [01]|no path)$")


def fail(message):
    sys.exit(f"handoff_ports: {message}")


def number(text, where):
    try:
        return float(text)
    except ValueError:
        fail(f"{where}: '{text}' is not a number")


def read_table(path):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    heading = re.match(r"^# mode (\w+), corner (\w+), mean register clock arrival (-?[\d.]+) ps$",
                       lines[0] if lines else "")
    if not heading or len(lines) < 3 or lines[1].split("\t") != COLUMNS:
        fail(f"{path} does not start with its mode, corner and columns")
    rows = {}
    for index, line in enumerate(lines[2:], 3):
        where = f"{path} line {index}"
        fields = line.split("\t")
        if len(fields) != len(COLUMNS):
            fail(f"{where}: {len(fields)} fields")
        row = dict(zip(COLUMNS, fields))
        if row["direction"] not in ("input", "output"):
            fail(f"{where}: direction '{row['direction']}'")
        for check in ("setup", "hold"):
            if row[f"{check}_ps"] == "-":
                if not NO_PATH.match(row[f"{check}_end"]):
                    fail(f"{where}: no {check} slack and no reason")
                continue
            row[f"{check}_ps"] = number(row[f"{check}_ps"], where)
            if row[f"{check}_clock_ps"] != "-":
                row[f"{check}_clock_ps"] = number(row[f"{check}_clock_ps"], where)
            elif not row[f"{check}_end"].startswith("port "):
                fail(f"{where}: {check} end {row[f'{check}_end']} has no clock arrival")
        rows[row["port"]] = row
    return heading.group(1), heading.group(2), float(heading.group(3)), rows


def group_of(port):
    return re.sub(r"\[\d+\]$", "", port)


def span(values):
    if not values:
        return "-"
    if min(values) == max(values):
        return f"{values[0]:.1f}"
    return f"{min(values):.1f}..{max(values):.1f}"


def spread(values):
    if not values:
        return "-"
    if min(values) == max(values):
        return f"{values[0]:+.1f}"
    return f"{min(values):+.1f}..{max(values):+.1f}"


def table(rows, check, budget):
    groups = {}
    for row in rows.values():
        groups.setdefault((group_of(row["port"]), row["direction"]), []).append(row)
    heading = ["group", "dir", "ports", "budget", "slack", "worst port", "other end of the worst path",
               "clock", "clock range"]
    lines = [heading]
    for (group, direction), members in sorted(groups.items()):
        timed = [row for row in members if row[f"{check}_ps"] != "-"]
        budgets = [float(row[budget]) for row in members if row[budget] != "-"]
        entry = [group, "in" if direction == "input" else "out", str(len(members)), span(budgets)]
        if not timed:
            lines.append(entry + ["-", "-", members[0][f"{check}_end"], "-", "-"])
            continue
        worst = min(timed, key=lambda row: row[f"{check}_ps"])
        clocks = [row[f"{check}_clock_ps"] for row in timed if row[f"{check}_clock_ps"] != "-"]
        clock = worst[f"{check}_clock_ps"]
        lines.append(entry + [f"{worst[f'{check}_ps']:+.1f}", worst["port"], worst[f"{check}_end"],
                              "-" if clock == "-" else f"{clock:+.1f}", spread(clocks)])
    widths = [max(len(line[column]) for line in lines) for column in range(len(heading))]
    numeric = {2, 3, 4, 7}
    return ["  ".join(cell.rjust(width) if column in numeric else cell.ljust(width)
                      for column, (cell, width) in enumerate(zip(line, widths))).rstrip()
            for line in lines]


if len(sys.argv) != 4:
    sys.exit("usage: handoff_ports.py PORTS_SS.tsv PORTS_FF.tsv REPORT")
slow_mode, slow_corner, slow_mean, slow = read_table(sys.argv[1])
fast_mode, fast_corner, fast_mean, fast = read_table(sys.argv[2])
if (slow_corner, fast_corner) != ("ss", "ff") or slow_mode != fast_mode:
    fail(f"expected one mode at ss and ff, got {slow_mode} {slow_corner} and {fast_mode} {fast_corner}")
if set(slow) != set(fast):
    fail("the two corners list different ports")

untimed = sorted({f"{row['port']} ({row['setup_end']})" for row in slow.values() if row["setup_ps"] == "-"} |
                 {f"{row['port']} ({row['hold_end']})" for row in fast.values() if row["hold_ps"] == "-"})
report = [
    f"urbino_fpu port budgets, mode {slow_mode}: setup at SS, hold at FF",
    f"Mean register clock arrival {slow_mean:.1f} ps at SS and {fast_mean:.1f} ps at FF.",
    "Slack is against the port's budget, counted from that mean. Clock is the arrival at the",
    "other end of the worst path against the mean, and clock range spans the worst paths of",
    "every port in the group.",
    "",
    "Setup at SS",
    *table(slow, "setup", "max_ps"),
    "",
    "Hold at FF",
    *table(fast, "hold", "min_ps"),
    "",
    "Ports without a timed path: " + (", ".join(untimed) if untimed else "none"),
]
with open(sys.argv[3], "w") as output:
    output.write("\n".join(report) + "\n")
