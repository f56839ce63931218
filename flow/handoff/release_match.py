# Rebuilt layout of release 1.0 against the checksums recorded by its release run
#
# usage: release_match.py MANIFEST LAYOUT NAME=PATH...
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


if len(sys.argv) < 4:
    fail("usage: release_match.py MANIFEST LAYOUT NAME=PATH...")

recorded = read_table(sys.argv[1])
recorded.update(read_table(sys.argv[2]))
mismatches = []
for item in sys.argv[3:]:
    name, _, path = item.partition("=")
    if name not in recorded:
        fail(f"{name} is not in the release's records")
    found = checksum(path)
    state = "same" if found == recorded[name] else "DIFFERS"
    print(f"release_match: {name:22} {path:45} {found[:16]} {state}")
    if found != recorded[name]:
        mismatches.append(name)

if mismatches:
    fail(f"{len(mismatches)} files differ from release 1.0: {' '.join(mismatches)}")
print(f"release_match: PASS: {len(sys.argv) - 3} files equal release 1.0")
