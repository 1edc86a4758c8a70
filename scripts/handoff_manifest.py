import argparse
import hashlib
import os
import re
import subprocess
import sys
import tomllib

NOTES = """\
Parasitics. The kit has one extraction rule set, so each level was extracted once, and
its SPEF serves SS, TT and FF alike. The SPEF names no corner.

Timing models. The unit's models are of the functional mode. Each corner was written in
a session of its own with only that corner's libraries loaded, from the functional SDC
less its set_driving_cell line, on the top's extracted wires. The banks inside are timed
by their own models, which hold the bank's extracted wires.

Estimates. The register file has a typical Liberty view only, which stands in at every
corner with twice the cells' derate. Every timing view at SS and FF therefore rests on
it and is an estimate, and so is every power and IR drop figure of either level. Such
views are marked 'estimate' below."""


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def git(*args):
    return subprocess.run(["git", *args], capture_output=True, text=True, check=True).stdout


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("--root", required=True, help="the handoff folder, which the view names start from")
    parser.add_argument("--signoff", required=True, help="the top's sign-off configuration")
    parser.add_argument("--macro", required=True, help="the partition whose views the top's sign-off read")
    parser.add_argument("--view", action="append", default=[],
                        help="VIEW=SOURCE[+SOURCE...]=LOG[,LOG...], the first log that exists, or 'committed'")
    args = parser.parse_args()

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

    lines = ["Zvolen-HSR handoff", "=" * 18, ""]
    lines.append(f"commit  {commit}")
    if changes:
        lines.append(f"tree    dirty, {len(changes)} paths changed or new:")
        lines.extend(f"        {line}" for line in changes)
    else:
        lines.append("tree    clean")
    lines += ["", NOTES, ""]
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
