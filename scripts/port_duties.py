#!/usr/bin/env python3
"""Enable duty of each register file port at the workload, and the power it predicts.

usage: port_duties.py ACTIVITY LIBERTY FREQUENCY_MHZ OUT

ACTIVITY is the activity that the sign-off's power check annotated (one Tcl line a
pin, toggle rate and duty, then the loop that applies them), LIBERTY the register file's view. A gated port draws its
clock pin energy on enabled cycles only, so its power is duty x (rise + fall energy)
x frequency.
"""
import re
import sys

MACROS = 12
LINE = re.compile(r'^set "::so::activity\((?P<pin>[^)]+)\)" \{(?P<rate>\S+) (?P<duty>\S+)\}$')
PORT = re.compile(r'^(?P<macro>.+)\.u_macro\.(?P<port>ren_in|wen_in)$')


def pin_energy(liberty, pin):
    """Rise plus fall internal energy of a clock pin, in the view's energy unit (pJ)."""
    block = re.search(r'pin\s*\(\s*%s\s*\)\s*\{(.*?)\n\s*pin\s*\(' % pin, liberty, re.S)
    if not block:
        sys.exit(f"port_duties: no pin {pin} in the register file's view")
    energies = []
    for kind in ("rise_power", "fall_power"):
        found = re.search(kind + r'\s*\([^)]*\)\s*\{[^}]*values\s*\(\s*"([^"]+)"', block.group(1), re.S)
        if not found:
            sys.exit(f"port_duties: no {kind} on pin {pin}")
        values = [float(value) for value in found.group(1).split(",")]
        energies.append(max(values))
    return sum(energies)


def main():
    if len(sys.argv) != 5:
        sys.exit(__doc__)
    activity_file, liberty_file, frequency_mhz, out_file = sys.argv[1:]
    frequency = float(frequency_mhz) * 1e6
    with open(liberty_file) as text:
        liberty = text.read()
    energy = {"ren_in": pin_energy(liberty, "rclk"), "wen_in": pin_energy(liberty, "wclk")}

    duties = {}
    with open(activity_file) as text:
        for number, line in enumerate(text, 1):
            line = line.strip()
            if not line:
                continue
            if line.startswith("foreach {objects setter}"):
                break
            match = LINE.match(line)
            if not match:
                sys.exit(f"port_duties: line {number} of {activity_file} is not an activity line")
            port = PORT.match(match.group("pin").replace("\\", ""))
            if port:
                duties[(port.group("macro"), port.group("port"))] = float(match.group("duty"))
    macros = sorted({macro for macro, _ in duties})
    if len(macros) != MACROS or len(duties) != 2 * MACROS:
        sys.exit(f"port_duties: {len(duties)} register file enables in {activity_file}, {2 * MACROS} expected")

    lines = [f"{'register file':32} {'read duty':>9} {'write duty':>10} {'read mW':>8} {'write mW':>8}"]
    total = {"ren_in": 0.0, "wen_in": 0.0}
    for macro in macros:
        power = {}
        for port in ("ren_in", "wen_in"):
            power[port] = duties[(macro, port)] * energy[port] * 1e-12 * frequency * 1e3
            total[port] += power[port]
        lines.append(f"{macro:32} {duties[(macro, 'ren_in')]:9.3f} {duties[(macro, 'wen_in')]:10.3f} "
                     f"{power['ren_in']:8.2f} {power['wen_in']:8.2f}")
    full = energy["ren_in"] * 1e-12 * frequency * 1e3
    lines.append(f"port-duties: {MACROS} register files, clock pin energy {energy['ren_in']:.3f} pJ a cycle, "
                 f"{full:.2f} mW a port enabled every cycle, predicted {total['ren_in']:.2f} mW of reads "
                 f"and {total['wen_in']:.2f} mW of writes, {total['ren_in'] + total['wen_in']:.2f} mW in all")
    with open(out_file, "w") as text:
        text.write("\n".join(lines) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
