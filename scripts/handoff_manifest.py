#!/usr/bin/env python3
import argparse
import datetime
import hashlib
import re
import subprocess
import sys
from pathlib import Path

STAGE_LOG = re.compile(r"(\d_\w+|final|final_gds|views_\w+|handoff_\w+)\.log")


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as file:
        for block in iter(lambda: file.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def git(*words):
    result = subprocess.run(["git", *words], capture_output=True, text=True)
    if result.returncode:
        sys.exit(f"FAIL manifest: git {' '.join(words)}: {result.stderr.strip()}")
    return result.stdout.strip()


def stamped(path):
    return datetime.datetime.fromtimestamp(path.stat().st_mtime).strftime("%Y-%m-%d %H:%M:%S")


parser = argparse.ArgumentParser()
parser.add_argument("folder", type=Path)
parser.add_argument("--build", type=Path, required=True)
parser.add_argument("--run", default="")
parser.add_argument("--rules", type=Path, required=True, help="extraction rules of the SPEF")
parser.add_argument("--check", type=Path, action="append", default=[], help="log whose PASS lines are kept")
parser.add_argument("--eco", default="", help="name of the ECO that made the layout")
parser.add_argument("--start", type=Path, help="the layout that the ECO started from")
parser.add_argument("views", nargs="+", help="VIEW:SCOPE:FILE, the file in the folder")
arguments = parser.parse_args()

# COMMIT
commit = git("rev-parse", "HEAD")
if git("status", "--porcelain"):
    commit += "-dirty"

# STAGE INPUTS
# Each stage's stamp holds the checksums of its inputs, so a file that differs from the
# stamp was changed after the run that built the layout.
stamps = sorted(arguments.build.glob("*.stamp"))
if not stamps:
    sys.exit(f"FAIL manifest: no stage stamps in {arguments.build}")
changed = []
for stamp in stamps:
    for line in stamp.read_text().splitlines():
        match = re.fullmatch(r"([0-9a-f]{64})  (\S+)", line)
        if match and (not Path(match[2]).is_file() or sha256(match[2]) != match[1]):
            changed.append(match[2])
inputs = "as at this commit" if not changed else "changed since the run: " + ", ".join(sorted(set(changed)))

# EXTRACTION CORNERS
models = len(re.findall(r"^END DensityModel", arguments.rules.read_text(), re.MULTILINE))
if models != 1:
    sys.exit(f"FAIL manifest: {arguments.rules} holds {models} extraction models, and the hand-off has one SPEF")
parasitics = (f"one extraction corner, since the kit's RC rules ({arguments.rules.name}) hold a single model; "
              "the one SPEF serves SS and FF")

# CHECKS
checks = []
for log in arguments.check:
    passed = [line for line in log.read_text().splitlines() if line.startswith("PASS")] if log.is_file() else []
    if not passed:
        sys.exit(f"FAIL manifest: no PASS line in {log}")
    checks += passed

# VIEWS
rows = []
for entry in arguments.views:
    view, scope, name = entry.split(":")
    path = arguments.folder / name
    if not path.is_file() or not path.stat().st_size:
        sys.exit(f"FAIL manifest: {path} is missing or empty")
    rows.append((view, scope, name, str(path.stat().st_size), sha256(path)))

logs = sorted((path for path in arguments.build.glob("*.log") if STAGE_LOG.fullmatch(path.name)),
              key=lambda path: path.stat().st_mtime)

# MANIFEST
lines = [
    f"design      {arguments.build.name}",
    f"commit      {commit}",
    f"run         {arguments.run or 'not named; see the stage logs below'}",
    f"inputs      {inputs}",
    f"parasitics  {parasitics}",
]
if arguments.eco:
    if not arguments.start or not arguments.start.is_file():
        sys.exit(f"FAIL manifest: the start layout of {arguments.eco} is missing")
    lines.append(f"eco         {arguments.eco}, from {arguments.start} (sha256 {sha256(arguments.start)})")
lines += [f"check       {line}" for line in checks]
lines.append("")
widths = [max(len(row[column]) for row in rows + [("view", "scope", "file", "bytes", "sha256")]) for column in range(5)]
for row in [("view", "scope", "file", "bytes", "sha256")] + rows:
    lines.append("  ".join(value.ljust(width) for value, width in zip(row, widths)).rstrip())
lines += ["", "stage log                  written"]
lines += [f"{path.name:26} {stamped(path)}" for path in logs]
(arguments.folder / "manifest.txt").write_text("\n".join(lines) + "\n")
print("\n".join(lines[:5 + len(checks) + bool(arguments.eco)]))
