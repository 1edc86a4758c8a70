import argparse
import functools
import hashlib
import json
import os
import re
import subprocess
import sys
import tomllib

NOTES = """\
Parasitics. Every SPEF is the sign-off's own extraction of its level, the one on which
its timing was signed off. The flow's extraction, which the ECO stages wrote with the
sign-off's engine, rules and via resistances (final.spef), is not delivered. Its
difference from the sign-off's, in flat timing of both levels, is given below.

Timing models. The unit's functional models (hsr_top_CORNER.lib) and shift models
(hsr_top_shift_CORNER.lib) were each written in a session of its own with only that
corner's libraries loaded, from the mode's SDC less its set_driving_cell lines, on the
sign-off's extraction of the top at that corner. The banks inside are timed by the
bank's functional models in the first and by its shift models in the second, since
the functional constraints hold scan_en at 0 and leave it without any check. The bank's
models of both modes were written on the flow's extraction of the bank, as were the
functional ones that the top's sign-off read (the sign-off's engine and rules, see
Parasitics).

Grades. One layout serves both speed grades, 950 MHz (clk 1.052 ns) and 850 MHz (clk
1.176 ns), with axi_clk at twice the period. The functional SDCs are delivered for each
grade, in the folders 950/ and 850/ of each level; the shift SDCs are the same at both.
The timing models and Liberty views were written at the fast grade's period and serve
both: written again at the slow grade's, the bank's SS view and the top's SS functional
model are the same files (handoff-check in grades_check.txt). The delivered parasitics
and the flat timing below are those of the fast grade's sign-off runs.

Estimates. The register file has a typical Liberty view only, which stands in at every
corner with twice the cells' derate. Every timing view at SS and FF therefore rests on
it and is an estimate, and so is every power and IR drop figure of either level. Such
views are marked 'estimate' below."""

FLAT_MODES = ("func", "shift")
FLAT_CORNERS = ("SS", "FF")
FLAT_LINE = re.compile(r"^flat: (\w+) (\w+) setup WNS (-?[\d.]+) ps TNS -?[\d.]+ ps, "
                       r"hold WNS (-?[\d.]+) ps TNS -?[\d.]+ ps, (\d+) nets without parasitics (PASS|FAIL)$")


@functools.cache
def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def git(*args):
    return subprocess.run(["git", *args], capture_output=True, text=True, check=True).stdout


def signoff_run(folder, layout):
    """The sign-off run in folder, which must have read layout as it is now."""
    report_path = os.path.join(folder, "report.json")
    if not os.path.exists(report_path):
        sys.exit(f"error: no sign-off report {report_path}")
    report = json.load(open(report_path))
    inputs = report.get("inputs", {})
    if layout not in inputs:
        sys.exit(f"error: the sign-off run in {folder} read no {layout}")
    if inputs[layout] != sha256(layout):
        sys.exit(f"error: {layout} changed since the sign-off run in {folder}, whose parasitics are delivered")
    return {"verdict": report.get("verdict", "?"), "layout": layout}


def flat_runs(folder):
    """Worst setup and hold of each mode and corner of a flat run, and the files it read."""
    slacks = {}
    read = set()
    for mode in FLAT_MODES:
        for corner in FLAT_CORNERS:
            summary = os.path.join(folder, f"{mode}_{corner}.txt")
            log = os.path.join(folder, f"{mode}_{corner}.log")
            for path in (summary, log):
                if not os.path.exists(path):
                    sys.exit(f"error: no {path} of the flat timing")
            first = open(summary).readline().strip()
            match = FLAT_LINE.match(first)
            if not match or match[1] != mode or match[2] != corner:
                sys.exit(f"error: {summary} has no summary line of {mode} at {corner}")
            if int(match[5]):
                sys.exit(f"error: {summary} counts {match[5]} nets without parasitics")
            slacks[mode, corner, "setup"] = float(match[3])
            slacks[mode, corner, "hold"] = float(match[4])
            read |= set(re.findall(r"^read (\S+\.(?:v|spef)) ", open(log).read(), re.M))
    return slacks, sorted(read)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("--root", required=True, help="the handoff folder, which the view names start from")
    parser.add_argument("--signoff", required=True, help="the top's sign-off configuration")
    parser.add_argument("--macro", required=True, help="the partition whose views the top's sign-off read")
    parser.add_argument("--view", action="append", default=[],
                        help="VIEW=SOURCE[+SOURCE...]=LOG[,LOG...], the first log that exists, or 'committed'")
    parser.add_argument("--extraction", action="append", default=[],
                        help="FOLDER=LAYOUT, a sign-off run whose parasitics are delivered and the DEF it read")
    parser.add_argument("--flat", required=True, help="the flat timing on the flow's extraction")
    parser.add_argument("--flat-signoff", required=True, help="the flat timing on the sign-off's extraction")
    args = parser.parse_args()

    runs = {}
    for entry in args.extraction:
        folder, layout = entry.split("=")
        runs[os.path.normpath(folder)] = signoff_run(folder, layout)

    commit = git("rev-parse", "HEAD").strip()
    changes = [line for line in git("status", "--porcelain", "--untracked-files=all").splitlines() if line]

    views = []
    for entry in args.view:
        name, sources, logs = entry.split("=")
        found = [log for log in logs.split(",") if log == "committed" or os.path.exists(log)]
        if not found:
            sys.exit(f"error: none of the logs {logs} of {name} exists")
        views.append((name, sources.split("+"), found[0]))

    # The partition's views are the very files that the top's sign-off read.
    config = tomllib.load(open(args.signoff, "rb"))
    macro = next((item for item in config.get("macro", []) if item["name"] == args.macro), None)
    if macro is None:
        sys.exit(f"error: {args.signoff} names no macro {args.macro}")
    read = [macro["lef"], *macro["lib"].values(), macro["gds"]]
    copied = {sources[0] for _, sources, _ in views if len(sources) == 1}
    unread = [path for path in read if path not in copied]
    if unread:
        sys.exit(f"error: the handoff lacks {', '.join(unread)}, which the sign-off of the top read")

    # The product is told by the way count of the design description that the top's
    # sign-off elaborated.
    design = json.load(open(config["design"]))
    ways = design.get("defines", {}).get("HSR_DIR_WAYS", "4")

    lines = ["Zvolen-HSR handoff", "=" * 18, ""]
    lines.append(f"product {ways} directory ways a bank ({config['design']})")
    lines.append(f"commit  {commit}")
    if changes:
        lines.append(f"tree    dirty, {len(changes)} paths changed or new:")
        lines.extend(f"        {line}" for line in changes)
    else:
        lines.append("tree    clean")
    lines += ["", NOTES, ""]

    # PARASITICS
    # A SPEF copied from a sign-off run's parasitics folder is that run's extraction.
    extraction = {}
    for name, sources, _ in views:
        if not name.endswith(".spef"):
            continue
        folder = os.path.dirname(os.path.dirname(os.path.normpath(sources[0])))
        if os.path.basename(os.path.dirname(sources[0])) != "parasitics" or folder not in runs:
            sys.exit(f"error: {name} is copied from {sources[0]}, which is no sign-off run's extraction")
        extraction[name] = folder
    lines.append("Sign-off runs whose extraction is delivered:")
    lines.append("")
    lines.append(f"  {'run':26} {'verdict':8} {'layout':30} SPEF files")
    for folder, run in runs.items():
        spefs = list(dict.fromkeys(sources[0] for name, sources, _ in views if extraction.get(name) == folder))
        if not spefs:
            sys.exit(f"error: no SPEF of the sign-off run in {folder} is delivered")
        corners = [os.path.basename(path).removesuffix(".spef") for path in spefs]
        text = ", ".join(corners[:-1]) + " and " + corners[-1] if len(corners) > 1 else corners[0]
        if len(corners) > 1 and len({sha256(path) for path in spefs}) == 1:
            text += ", all the same file"
        lines.append(f"  {folder:26} {run['verdict']:8} {run['layout']:30} {text}")
    lines.append("")

    # CORRELATION
    flow, flow_read = flat_runs(args.flat)
    signed, signed_read = flat_runs(args.flat_signoff)
    lines.append("Correlation of the flow's extraction to the sign-off's. Both levels' routed netlists")
    lines.append("timed flat, each bank instance on the bank's own wires (make flat-timing and make")
    lines.append("flat-timing-signoff). Worst slack in ps, and the flow's less the sign-off's. TT is not")
    lines.append("timed flat.")
    lines.append("")
    lines.append(f"  {'mode':6} {'corner':7} {'check':6} {'flow':>8} {'sign-off':>9} {'difference':>11}")
    for key in flow:
        mode, corner, check = key
        lines.append(f"  {mode:6} {corner:7} {check:6} {flow[key]:+8.1f} {signed[key]:+9.1f} "
                     f"{flow[key] - signed[key]:+11.1f}")
    lines.append("")
    for folder, read in ((args.flat, flow_read), (args.flat_signoff, signed_read)):
        lines.append(f"  {folder} read:")
        lines.extend(f"      {path}" for path in read)
    netlists = {sources[0] for name, sources, _ in views if name.startswith("hsr_top/") and name.endswith(".v")}
    spefs = {sources[0] for name, sources, _ in views if name.endswith(".spef")}
    other = sorted({path for path in flow_read + signed_read if path.endswith(".v") and path not in netlists})
    other += [path for path in signed_read if path.endswith(".spef") and path not in spefs]
    if other:
        lines.append(f"  Note that the flat runs read {', '.join(other)}, which no view delivered is copied from.")
        print(f"manifest: the flat timing is not of the views delivered, it read {', '.join(other)}")
    lines.append("")
    lines.append("Each view gives its size and sha256, the file it was copied or written from, and the")
    lines.append("log of the run that wrote that file.")
    for name, sources, log in views:
        path = os.path.join(args.root, name)
        if not os.path.exists(path):
            sys.exit(f"error: no view {path}")
        for source in sources:
            if not os.path.exists(source):
                sys.exit(f"error: no source {source} of {name}")
        digest = sha256(path)
        estimate = re.search(r"_(SS|FF)\.lib$", name) is not None
        lines += ["", f"{name}{'  estimate' if estimate else ''}"]
        lines.append(f"  bytes    {os.path.getsize(path):,}")
        lines.append(f"  sha256   {digest}")
        if len(sources) == 1 and sha256(sources[0]) == digest:
            lines.append(f"  copy of  {sources[0]}")
            if name in extraction:
                lines.append(f"  wires    the sign-off's extraction, run {extraction[name]}")
        else:
            lines.append(f"  from     {', '.join(sources)}")
        if log == "committed":
            changed = subprocess.run(["git", "diff", "--quiet", "HEAD", "--", *sources]).returncode != 0
            lines.append(f"  run      none, {'changed since' if changed else 'a file of'} commit {commit[:7]}")
        else:
            lines.append(f"  run      {log} (sha256 {sha256(log)})")

    text = "\n".join(lines) + "\n"
    if not os.path.exists(args.out) or open(args.out).read() != text:
        with open(args.out, "w") as stream:
            stream.write(text)
    print(f"manifest: {len(views)} views, commit {commit[:7]}, tree {'dirty' if changes else 'clean'}")


if __name__ == "__main__":
    main()
