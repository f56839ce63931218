# Checksums of the layout files that the hand-off does not carry, for the check of a rebuilt
# release before a change starts from it
#
# usage: layout_sums.py RUN OUT NAME=LEVEL:VIEW:PATH...

import hashlib
import sys


def fail(text):
    sys.exit(f"layout_sums: {text}")


if len(sys.argv) < 4:
    fail("usage: layout_sums.py RUN OUT NAME=LEVEL:VIEW:PATH...")
run, out = sys.argv[1], sys.argv[2]
rows = []
for item in sys.argv[3:]:
    name, _, rest = item.partition("=")
    parts = rest.split(":", 2)
    if not name or len(parts) != 3:
        fail(f"{item} is not NAME=LEVEL:VIEW:PATH")
    level, view, path = parts
    digest = hashlib.sha256()
    try:
        with open(path, "rb") as handle:
            for block in iter(lambda: handle.read(1 << 20), b""):
                digest.update(block)
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    rows.append((name, level, view, digest.hexdigest(), run))

with open(out, "w") as handle:
    handle.write("file\tlevel\tview\tsha256\trun\n")
    for row in rows:
        handle.write("\t".join(row) + "\n")
print(f"layout_sums: {len(rows)} files in {out}")
