import argparse
import fnmatch
import re
import sys
import tomllib

from pin_table import read_pins


# SDC
# The budgets are read from the mode's SDC as written: a group is the comment line
# above its delays, and a port set is a literal get_ports or a variable set from one.
# The period is a number or the variable that holds CLK_PERIOD_PS, and a budget is a
# number or a variable set to a share of the period.
def read_budgets(path, clk_period=None):
    lines = open(path).read().splitlines()
    period = None
    variables = {}
    numbers = {}
    groups = []
    label = None
    for line in lines:
        line = line.strip()
        if re.match(r"set (\w+) \$::env\(CLK_PERIOD_PS\)$", line):
            if clk_period is None:
                sys.exit(f"error: {path} takes its period from CLK_PERIOD_PS; give --period")
            numbers[line.split()[1]] = clk_period
            continue
        share = re.match(r"set (\w+) \[expr \{([\d.]+) \* \$(\w+)\}\]$", line)
        if share:
            if share.group(3) not in numbers:
                sys.exit(f"error: {path}: {share.group(3)} is not set before: {line}")
            numbers[share.group(1)] = float(share.group(2)) * numbers[share.group(3)]
            continue
        clock = re.match(r"create_clock .*-period (\S+)", line)
        if clock and period is None:
            value = clock.group(1)
            period = numbers[value[1:]] if value.startswith("$") else float(value)
        if line.startswith("#"):
            text = line.lstrip("# ").strip()
            if text and not text.isupper():
                label = re.sub(r", which .*", "", text)
            continue
        assigned = re.match(r"set (\w+) \[get_ports \{?([^}\]]*)\}?\]", line)
        if assigned:
            variables[assigned.group(1)] = assigned.group(2).split()
            continue
        delay = re.match(r"set_(input|output)_delay .*-max (\S+) (.*)$", line)
        if not delay:
            continue
        target = delay.group(3).strip()
        if target.startswith("$"):
            patterns = variables[target[1:]]
        else:
            literal = re.match(r"\[get_ports \{?([^}\]]*)\}?\]", target)
            if literal is None:
                sys.exit(f"error: {path}: ports not read in: {line}")
            patterns = literal.group(1).split()
        if not groups or groups[-1]["label"] != label:
            groups.append({"label": label, "input": [], "output": []})
        value = delay.group(2)
        if value.startswith("$"):
            if value[1:] not in numbers:
                sys.exit(f"error: {path}: budget {value} is not set: {line}")
            value = numbers[value[1:]]
        groups[-1][delay.group(1)].append((patterns, float(value)))
    return period, groups


def matches(name, patterns):
    port = re.sub(r"\[\d+\]$", "", name)
    return any(fnmatch.fnmatchcase(name, pattern) or fnmatch.fnmatchcase(port, pattern) for pattern in patterns)


def signoff_budget(entries, name, mode, side, period):
    for entry in entries:
        if "modes" in entry and mode not in entry["modes"]:
            continue
        if not fnmatch.fnmatchcase(name, entry["name"]):
            continue
        if f"{side}_ns" in entry:
            return entry[f"{side}_ns"][1] * 1000
        if f"{side}_pct" in entry:
            return entry[f"{side}_pct"][1] / 100 * period
    return None


def port_entries(path):
    """The [[timing.port]] entries of a configuration and of the files it includes, in order."""
    config = tomllib.load(open(path, "rb"))
    included = config.get("include", [])
    entries = []
    for name in [included] if isinstance(included, str) else included:
        entries += port_entries(name)
    return entries + config.get("timing", {}).get("port", [])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--sdc", required=True, help="the functional SDC of the block")
    parser.add_argument("--shift-sdc", required=True)
    parser.add_argument("--signoff", required=True, help="the block's sign-off configuration")
    parser.add_argument("--def", dest="def_file", required=True, help="the block's layout, for its ports")
    parser.add_argument("--period", type=float, help="the period of clk in ps, where the SDC takes it from CLK_PERIOD_PS")
    args = parser.parse_args()

    period, groups = read_budgets(args.sdc, args.period)
    shift_period, shift_groups = read_budgets(args.shift_sdc, args.period)
    entries = port_entries(args.signoff)
    _, _, pins = read_pins(args.def_file)
    ports = {name: direction.lower() for name, direction, _, _ in pins if name not in ("VDD", "VSS")}

    shift_budget = {}
    for group in shift_groups:
        for side in ("input", "output"):
            for patterns, delay in group[side]:
                for name in ports:
                    if matches(name, patterns):
                        shift_budget[(name, side)] = delay

    table = []
    counted = set()
    for group in groups:
        for side in ("input", "output"):
            for patterns, delay in group[side]:
                names = sorted(name for name in ports if matches(name, patterns) and ports[name] == side)
                if not names:
                    sys.exit(f"error: {' '.join(patterns)} match no {side} of the block")
                counted.update(names)
                signoff = {(signoff_budget(entries, name, "func", side, period),
                            signoff_budget(entries, name, "shift", side, shift_period))
                           for name in names}
                shift = {shift_budget.get((name, side)) for name in names}
                buses = sorted({re.sub(r"\[\d+\]$", "", name) for name in names})
                table.append([
                    group["label"], " ".join(buses), side, str(len(names)),
                    f"{delay:.0f}", f"{period - delay:.0f}",
                    ", ".join(f"{value:.0f}" for value in sorted(value for value in shift if value is not None)),
                    ", ".join(f"{func:.0f} / {shift:.0f}" for func, shift in sorted(signoff)),
                ])
    left = sorted(set(port for port in ports if port not in ("clk",)) - counted)
    if left:
        sys.exit(f"error: {len(left)} ports have no budget, first {left[0]}")

    header = ["group", "bank ports", "at the bank", "bits", "spine side (ps)", "bank side (ps)", "shift (ps)",
              "sign-off func / shift (ps)"]
    widths = [max(len(row[column]) for row in table + [header]) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    print(rule)
    print("  ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip())
    print(rule)
    for row in table:
        print("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
    print(rule)
    print(f"period {period:.0f} ps in func, {shift_period:.0f} ps in shift")


if __name__ == "__main__":
    main()
