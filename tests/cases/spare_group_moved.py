#!/usr/bin/env python3
"""Copy of a placed DEF with every cell of the first spare group moved 20 um east."""
import re
import sys

source, target = sys.argv[1:3]
text = open(source).read()
groups = sorted(set(re.findall(r"- (spare_r\d+_c\d+)_", text)))
if not groups:
    sys.exit("spare_group_moved: no spare group in " + source)
group = groups[0]


def moved(match):
    return f"{match.group(1)} ( {int(match.group(2)) + 20000} {match.group(3)} )"


text, count = re.subn(r"(- " + group + r"_\S+ \S+ \+ (?:FIXED|FIRM|PLACED)) \( (\d+) (\d+) \)", moved, text)
if count == 0:
    sys.exit("spare_group_moved: no cell of " + group + " moved")
open(target, "w").write(text)
print(f"spare_group_moved: {count} cells of {group} moved 20 um east")
