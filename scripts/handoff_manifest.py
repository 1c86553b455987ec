#!/usr/bin/env python3
import datetime
import hashlib
import os
import re
import subprocess
import sys

DESIGN = "kokyu_lin"

# FILE KINDS
# Pattern, content, and the stage whose log tells how the file was made.
KINDS = [
    (r"\.gds$", "layout, filled, merged with the standard cells; SRAMs as empty cells", "", "6_gds"),
    (r"\.lef$", "abstract", "", "views_ss"),
    (r"_lvs\.v$", "netlist with fill, taps and supply pins, for LVS", "", "views_ss"),
    (r"\.v$", "netlist, logic cells and SRAMs only", "", "views_ss"),
    (r"_pins\.csv$", "pin order on the south, north and west edges", "", ""),
    (r"_(ss|tt|ff)\.lib$", "Liberty timing model", "corner", "views"),
    (r"_(ss|tt|ff)\.spef$", "parasitics", "corner", "handoff"),
    (r"_(func|shift)_(ss|tt|ff)\.sdc$", "constraints", "mode and corner", "handoff"),
    (r"_(electrical|crossings)\.sdc$", "constraints sourced by both modes", "", ""),
]


def describe(name):
    for pattern, content, scope, stage in KINDS:
        match = re.search(pattern, name)
        if not match:
            continue
        groups = [group.upper() if group in ("ss", "tt", "ff") else group for group in match.groups()]
        where = " ".join(groups) if scope else "all"
        if stage in ("views", "handoff"):
            stage = f"{stage}_{match.groups()[-1]}"
        return content, where, stage
    raise ValueError(f"{name}: not a hand-off file")


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()[:16]


def main():
    if len(sys.argv) < 3:
        sys.exit("usage: handoff_manifest.py FOLDER FILE...")
    folder = sys.argv[1]
    commit = subprocess.run(["git", "rev-parse", "--short", "HEAD"], capture_output=True, text=True)
    status = subprocess.run(["git", "status", "--porcelain", "--untracked-files=no"], capture_output=True, text=True)
    if commit.returncode or status.returncode:
        sys.exit("handoff_manifest: cannot read the commit")
    tree = "clean" if not status.stdout.strip() else "with local changes"
    rows = []
    for path in sys.argv[2:]:
        if not os.path.isfile(path) or os.path.getsize(path) == 0:
            sys.exit(f"handoff_manifest: {path} is missing or empty")
        content, where, stage = describe(os.path.basename(path))
        made = datetime.datetime.fromtimestamp(os.path.getmtime(path), datetime.timezone.utc)
        stage_text = f"stage {stage}, " if stage else "copied, "
        rows.append((os.path.basename(path), content, where, f"{stage_text}{made:%Y-%m-%d %H:%M} UTC", digest(path)))
    now = datetime.datetime.now(datetime.timezone.utc)
    widths = [max(len(row[column]) for row in rows) for column in range(5)]
    with open(os.path.join(folder, "MANIFEST.txt"), "w") as handle:
        target = os.environ.get("HANDOFF_TARGET", "make handoff")
        logs = os.environ.get("HANDOFF_LOG_DIR", "build/back")
        handle.write(f"{DESIGN} hand-off set, made by '{target}' at commit {commit.stdout.strip()} "
                     f"(working tree {tree}), {now:%Y-%m-%d %H:%M} UTC.\n")
        handle.write(f"Each stage's log is in {logs}/STAGE.log.\n\n")
        header = ("File", "Content", "Corner or mode", "Made by", "SHA-256 (first 16)")
        widths = [max(width, len(title)) for width, title in zip(widths, header)]
        for row in [header] + rows:
            handle.write("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() + "\n")
    print(f"handoff: {len(rows)} files in {folder}, manifest written")


if __name__ == "__main__":
    main()
