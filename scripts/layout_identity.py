#!/usr/bin/env python3
import hashlib
import os
import struct
import sys

# GDS records that carry the writer's dates: BGNLIB and BGNSTR
DATED_RECORDS = (0x0102, 0x0502)


def gds_digest(path):
    with open(path, "rb") as stream:
        data = stream.read()
    digest = hashlib.sha256()
    position = 0
    while position < len(data):
        if position + 4 > len(data):
            raise ValueError(f"{path}: record header cut off at byte {position}")
        length, kind = struct.unpack(">HH", data[position:position + 4])
        if length < 4 or position + length > len(data):
            raise ValueError(f"{path}: bad record length {length} at byte {position}")
        record = data[position:position + length]
        if kind in DATED_RECORDS:
            record = record[:4] + bytes(length - 4)
        digest.update(record)
        position += length
        if kind == 0x0400:
            break
    else:
        raise ValueError(f"{path}: no ENDLIB record")
    return digest.hexdigest()


def digests(path):
    with open(path, "rb") as stream:
        raw = hashlib.sha256(stream.read()).hexdigest()
    content = gds_digest(path) if path.endswith(".gds") else raw
    return raw, content


def write(list_file, paths):
    with open(list_file, "w") as text:
        text.write("# Written by scripts/layout_identity.py write from a clean build; file, bytes, content\n")
        for path in paths:
            raw, content = digests(path)
            text.write(f"{path} {raw} {content}\n")


# Every listed file must match in content. A GDS may differ in bytes only in its
# write dates, which the writer takes from the clock.
def check(list_file, root):
    misses = 0
    entries = [line.split() for line in open(list_file) if line.strip() and not line.startswith("#")]
    if not entries:
        sys.exit(f"layout-identity: {list_file} lists no file")
    for path, raw, content in entries:
        here = os.path.join(root, path)
        if not os.path.exists(here):
            print(f"{path}: missing")
            misses += 1
            continue
        try:
            now_raw, now_content = digests(here)
        except ValueError as fault:
            print(f"{path}: unreadable ({fault})")
            misses += 1
            continue
        if now_raw == raw:
            print(f"{path}: byte-identical")
        elif now_content == content:
            print(f"{path}: identical except the GDS write dates")
        else:
            print(f"{path}: DIFFERENT")
            misses += 1
    print(f"layout-identity: {len(entries) - misses} of {len(entries)} match: {'PASS' if misses == 0 else 'FAIL'}")
    sys.exit(1 if misses else 0)


def main():
    if len(sys.argv) >= 4 and sys.argv[1] == "write":
        write(sys.argv[2], sys.argv[3:])
    elif len(sys.argv) in (3, 4) and sys.argv[1] == "check":
        check(sys.argv[2], sys.argv[3] if len(sys.argv) == 4 else ".")
    else:
        sys.exit("usage: layout_identity.py write LIST FILE... | check LIST [ROOT]")


if __name__ == "__main__":
    main()
