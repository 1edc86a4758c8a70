"""Compare two timing views written at two clock periods.

The files must be the same text, but a number may differ from its counterpart by up
to the tolerance: a figure that a view derives through the period, such as the top's
axi_clk minimum period from the falling-edge ready flops' half-cycle paths, comes out
with the float rounding of that period (1092.22803 against 1092.22852 ps). Any other
difference, and any number further apart, fails. Exit 0 when the views agree, 1 when
they differ, 2 when a file can't be read."""
import re
import sys

NUMBER = re.compile(r"[-+]?\d+\.\d+(?:[eE][-+]?\d+)?|[-+]?\d+")


def split(text):
    parts = NUMBER.split(text)
    numbers = NUMBER.findall(text)
    return parts, numbers


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: same_view.py FIRST SECOND TOLERANCE")
    try:
        first = open(sys.argv[1]).read()
        second = open(sys.argv[2]).read()
        tolerance = float(sys.argv[3])
    except (OSError, ValueError) as error:
        print(f"same-view: FAIL {error}")
        return 2
    text_a, numbers_a = split(first)
    text_b, numbers_b = split(second)
    if text_a != text_b or len(numbers_a) != len(numbers_b):
        print("same-view: FAIL the views differ outside their numbers")
        return 1
    worst = 0.0
    for a, b in zip(numbers_a, numbers_b):
        gap = abs(float(a) - float(b))
        if gap > tolerance:
            print(f"same-view: FAIL {a} against {b}, {gap:g} apart, more than {tolerance:g}")
            return 1
        worst = max(worst, gap)
    print(f"same-view: PASS {len(numbers_a)} numbers, at most {worst:g} apart")
    return 0


if __name__ == "__main__":
    sys.exit(main())
