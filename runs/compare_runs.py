#!/usr/bin/env python3
"""Compare two runs' results, item by item, for a run record.

Each argument is KIND:LABEL:A:B, with KIND one of
  text    files compared line by line (a DEF, a report excerpt)
  gds     GDS files compared record by record, with the dates of BGNLIB and
          BGNSTR set to zero, since the streamer stamps each write's time
  figures sign-off report.json files, compared figure by figure
Prints one line per item (SAME or DIFF with the lines, records or figures
that differ) and exits 1 if any file is missing or unreadable. It judges
nothing about the design: it says only where two runs differ.
"""
import difflib
import hashlib
import json
import struct
import sys


def gds_records(path):
    """SHA-256 of the GDS stream with BGNLIB/BGNSTR dates zeroed, the record
    count, and the raw file's SHA-256."""
    masked = hashlib.sha256()
    raw = hashlib.sha256()
    count = 0
    with open(path, "rb") as handle:
        data = handle.read()
    raw.update(data)
    pos = 0
    while pos + 4 <= len(data):
        length, rectype = struct.unpack(">HB", data[pos:pos + 3])
        if length < 4:
            if length == 0:  # padding after ENDLIB
                break
            raise ValueError(f"{path}: bad record length {length} at byte {pos}")
        record = data[pos:pos + length]
        if rectype in (0x01, 0x05):  # BGNLIB, BGNSTR: modification and access dates
            record = record[:4] + bytes(length - 4)
        masked.update(record)
        count += 1
        pos += length
        if rectype == 0x04:  # ENDLIB
            break
    return masked.hexdigest(), count, raw.hexdigest()


def compare(kind, label, a, b):
    if kind == "text":
        with open(a) as fa, open(b) as fb:
            la, lb = fa.readlines(), fb.readlines()
        if la == lb:
            return f"SAME  {label}: {len(la)} lines equal ({a} = {b})"
        diff = [line for line in difflib.unified_diff(la, lb, a, b, n=0)
                if line[:1] in "+-" and line[:3] not in ("+++", "---")]
        return f"DIFF  {label}: {len(diff)} changed lines of {len(la)}/{len(lb)}\n" + \
            "".join(f"      {line}" for line in diff[:20])
    if kind == "gds":
        ma, ca, ra = gds_records(a)
        mb, cb, rb = gds_records(b)
        raw = "raw files equal" if ra == rb else "raw files differ in dates only" \
            if ma == mb else "raw files differ"
        if ma == mb:
            return f"SAME  {label}: {ca} records equal apart from dates ({raw})"
        return f"DIFF  {label}: {ca} against {cb} records, masked sums {ma[:16]} / {mb[:16]}"
    if kind == "figures":
        with open(a) as fa, open(b) as fb:
            fa_, fb_ = json.load(fa)["figures"], json.load(fb)["figures"]
        keys = sorted(set(fa_) | set(fb_))
        differ = [k for k in keys if fa_.get(k) != fb_.get(k)]
        if not differ:
            return f"SAME  {label}: {len(keys)} figures equal"
        return f"DIFF  {label}: {len(differ)} of {len(keys)} figures differ\n" + \
            "".join(f"      {k}: {fa_.get(k)} -> {fb_.get(k)}\n" for k in differ).rstrip("\n")
    raise ValueError(f"unknown kind {kind}")


def main(argv):
    print(__doc__.splitlines()[0])
    status = 0
    for arg in argv:
        try:
            kind, label, a, b = arg.split(":", 3)
            print(compare(kind, label, a, b))
        except (OSError, ValueError, KeyError, json.JSONDecodeError) as err:
            print(f"ERROR {arg}: {err}")
            status = 1
    return status


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
