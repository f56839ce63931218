# Rebuilt layout of a release against the checksums recorded by its release run
#
# usage: release_match.py --release VERSION MANIFEST LAYOUT NAME=PATH...
# MANIFEST is the hand-off manifest of the release run, LAYOUT the checksums of the files that the
# hand-off does not carry (the partition's DEF and the routed databases), taken from the same run.
# Every NAME must be listed in one of them, and every PATH must match its checksum.

import csv
import hashlib
import sys


def fail(text):
    print(f"release_match: FAIL: {text}")
    sys.exit(1)


def read_table(path):
    try:
        with open(path, newline="") as handle:
            return {row["file"]: row["sha256"] for row in csv.DictReader(handle, delimiter="\t")}
    except (OSError, KeyError) as error:
        fail(f"cannot read {path}: {error}")


def checksum(path):
    digest = hashlib.sha256()
    try:
        with open(path, "rb") as handle:
            for block in iter(lambda: handle.read(1 << 20), b""):
                digest.update(block)
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    return digest.hexdigest()


usage = "usage: release_match.py --release VERSION MANIFEST LAYOUT NAME=PATH..."
if len(sys.argv) < 6 or sys.argv[1] != "--release":
    fail(usage)
release = sys.argv[2]
items = sys.argv[5:]

recorded = read_table(sys.argv[3])
recorded.update(read_table(sys.argv[4]))
mismatches = []
for item in items:
    name, _, path = item.partition("=")
    if name not in recorded:
        fail(f"{name} is not in the release's records")
    found = checksum(path)
    state = "same" if found == recorded[name] else "DIFFERS"
    print(f"release_match: {name:22} {path:45} {found[:16]} {state}")
    if found != recorded[name]:
        mismatches.append(name)

if mismatches:
    fail(f"{len(mismatches)} files differ from release {release}: {' '.join(mismatches)}")
print(f"release_match: PASS: {len(items)} files equal release {release}")
