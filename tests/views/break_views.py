#!/usr/bin/env python3
"""Copies of the hand-off views with one known fault, for the views check."""

import re
import sys
from pathlib import Path


def link_views(source, copy, broken):
    copy.mkdir(parents=True, exist_ok=True)
    for path in copy.iterdir():
        path.unlink()
    for path in sorted(source.iterdir()):
        if path.is_file() and path.name != broken:
            (copy / path.name).symlink_to(path.resolve())


def moved_pin(source, copy):
    """fe_valid[0] moved from the south edge to the north edge of the abstract"""
    text = (source / "auklet_tbtx.lef").read_text()
    height = float(re.search(r"^\s*SIZE\s+\S+\s+BY\s+(\S+)\s*;", text, re.M).group(1))
    pin = re.search(r"^\s*PIN fe_valid\[0\]\n(.*?)^\s*END fe_valid\[0\]\n", text, re.M | re.S)
    if pin is None:
        sys.exit("no bad input: no pin fe_valid[0] in auklet_tbtx.lef")
    rects = re.findall(r"RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;", pin.group(1))
    if len(rects) != 1 or float(rects[0][1]) != 0.0:
        sys.exit("no bad input: fe_valid[0] is not a single shape on the south edge")
    left, bottom, right, top = (float(value) for value in rects[0])
    moved = "RECT  %g %g %g %g ;" % (left, height - (top - bottom), right, height)
    body = re.sub(r"RECT\s+[^;]*;", moved, pin.group(1))
    link_views(source, copy, "auklet_tbtx.lef")
    (copy / "auklet_tbtx.lef").write_text(text[:pin.start(1)] + body + text[pin.end(1):])
    print("fe_valid[0] moved to the north edge of the abstract: %s" % moved)


def dropped_arc(source, copy):
    """the setup arc of enc_valid[0] left out of the SS view"""
    name = "auklet_tbtx_ss.lib"
    text = (source / name).read_text()
    pin = re.search(r'^\s*pin\("enc_valid\[0\]"\) \{\n', text, re.M)
    if pin is None:
        sys.exit("no bad input: no pin enc_valid[0] in " + name)
    arc = re.compile(r"^\s*timing\(\) \{\n\s*related_pin : \"clk\";\n\s*timing_type : setup_rising;\n.*?^      \}\n", re.M | re.S)
    match = arc.search(text, pin.end())
    following = re.search(r'^\s*pin\(', text[pin.end():], re.M)
    if match is None or (following is not None and match.start() > pin.end() + following.start()):
        sys.exit("no bad input: no setup arc of enc_valid[0] in " + name)
    link_views(source, copy, name)
    (copy / name).write_text(text[:match.start()] + text[match.end():])
    print("setup arc of enc_valid[0] removed from %s, %d lines" % (name, match.group(0).count("\n")))


def main():
    cases = {"moved_pin": moved_pin, "dropped_arc": dropped_arc}
    if len(sys.argv) != 4 or sys.argv[1] not in cases:
        sys.exit("usage: break_views.py %s VIEWS COPY" % "|".join(cases))
    source = Path(sys.argv[2])
    if not source.is_dir():
        sys.exit("no bad input: no views in %s" % source)
    cases[sys.argv[1]](source, Path(sys.argv[3]))


if __name__ == "__main__":
    main()
