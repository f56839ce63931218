# Manifest of the hand-off folder: level, view, corner or mode, checksum and origin of each file
#
# usage: manifest.py [--previous MANIFEST] [--change TEXT] RUN OUT FILE...
# A file whose checksum matches the previous manifest keeps the run and commit recorded there,
# so that a second call names the run that made the file, not the one that listed it again.
# --previous names an earlier release's manifest, against which each file is marked unchanged,
# changed or new, and --change names the change that the changed and new files carry.

import csv
import hashlib
import os
import subprocess
import sys

COLUMNS = ["file", "level", "view", "corner_or_mode", "bytes", "sha256", "commit", "tree", "run",
           "change", "previous_release"]
LEVELS = {"fce": "top", "fce_cluster": "partition"}
VIEWS = {"gds": "GDS", "def": "DEF", "v": "netlist", "lef": "LEF abstract", "lib": "Liberty",
         "spef": "SPEF", "sdc": "SDC", "tsv": "spare cell table"}
CORNERS = {"slow": "slow (1.08 V, 125 C)", "typ": "typ (1.20 V, 25 C)", "fast": "fast (1.32 V, -40 C)"}
MODES = {"func", "shift"}


def fail(text):
    sys.exit(f"manifest: {text}")


def git(root, *args):
    try:
        return subprocess.run(["git", "-C", root, *args], check=True, capture_output=True,
                              text=True).stdout
    except (OSError, subprocess.CalledProcessError) as error:
        fail(f"git {' '.join(args)} failed: {error}")


def describe(name):
    """Level, view and corner or mode from a name such as fce_cluster.slow.lib"""
    parts = name.split(".")
    if parts[0] not in LEVELS or parts[-1] not in VIEWS or len(parts) not in (2, 3):
        fail(f"{name} is not a hand-off view")
    view = VIEWS[parts[-1]]
    if len(parts) == 2:
        return LEVELS[parts[0]], view, "every corner" if view == "SPEF" else "-"
    if view == "Liberty" and parts[1] in CORNERS:
        return LEVELS[parts[0]], view, CORNERS[parts[1]]
    if view == "SDC" and parts[1] in MODES:
        return LEVELS[parts[0]], view, parts[1]
    if view == "spare cell table" and parts[1] == "spares":
        return LEVELS[parts[0]], view, "-"
    fail(f"{name} names no known corner or mode")


def checksum(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def main():
    arguments = sys.argv[1:]
    options = {"--previous": None, "--change": None}
    while arguments and arguments[0] in options:
        if len(arguments) < 2:
            fail(f"{arguments[0]} needs a value")
        options[arguments[0]] = arguments[1]
        arguments = arguments[2:]
    if len(arguments) < 3:
        fail("usage: manifest.py [--previous MANIFEST] [--change TEXT] RUN OUT FILE...")
    run, out, files = arguments[0], arguments[1], arguments[2:]

    previous = None
    if options["--previous"]:
        try:
            with open(options["--previous"], newline="") as handle:
                previous = {row["file"]: row["sha256"] for row in csv.DictReader(handle, delimiter="\t")}
        except (OSError, KeyError) as error:
            fail(f"cannot read the previous manifest {options['--previous']}: {error}")
    if not run.strip():
        fail("the run name is empty")
    root = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
    commit = git(root, "rev-parse", "HEAD").strip()
    changed = [line for line in git(root, "status", "--porcelain").splitlines() if line.strip()]
    tree = "clean" if not changed else f"dirty ({len(changed)} paths)"

    earlier = {}
    if os.path.exists(out):
        with open(out, newline="") as handle:
            rows = list(csv.DictReader(handle, delimiter="\t"))
        if rows and {"sha256", "commit", "tree", "run"} - set(rows[0]):
            fail(f"{out} lacks the columns sha256, commit, tree and run")
        earlier = {row["file"]: row for row in rows}

    rows = []
    delivered = 0
    for path in sorted(files, key=lambda p: (os.path.basename(p).startswith("fce_cluster."), p)):
        if not os.path.isfile(path) or os.path.getsize(path) == 0:
            fail(f"{path} is missing or empty")
        name = os.path.basename(path)
        level, view, corner_or_mode = describe(name)
        digest = checksum(path)
        row = {"file": name, "level": level, "view": view, "corner_or_mode": corner_or_mode,
               "bytes": os.path.getsize(path), "sha256": digest, "commit": commit, "tree": tree,
               "run": run, "change": "-", "previous_release": "-"}
        if previous is not None:
            if name not in previous:
                row["previous_release"] = "new"
            else:
                row["previous_release"] = "unchanged" if previous[name] == digest else "changed"
        if options["--change"] and row["previous_release"] != "unchanged":
            row["change"] = options["--change"]
        before = earlier.get(name)
        if before and before["sha256"] == digest:
            row.update({key: before[key] for key in ("commit", "tree", "run")})
        else:
            delivered += 1
        rows.append(row)

    with open(out + ".new", "w", newline="") as handle:
        writer = csv.DictWriter(handle, COLUMNS, delimiter="\t", lineterminator="\n")
        writer.writeheader()
        writer.writerows(rows)
    os.replace(out + ".new", out)
    print(f"manifest: {len(rows)} files in {out}, {delivered} of them new or changed "
          f"(run {run}, commit {commit[:7]}, tree {tree})")


main()
