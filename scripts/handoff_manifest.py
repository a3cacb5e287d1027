"""Manifest of the hand-off folder: each file's name, size and sha256, and the commit it was built from."""

import hashlib
import os
import subprocess
import sys

if len(sys.argv) < 3:
    sys.exit("usage: handoff_manifest.py FOLDER OUTPUT FILE...")
folder, output, names = sys.argv[1], sys.argv[2], sys.argv[3:]
release = os.environ.get("HANDOFF_RELEASE", "")
if not release:
    sys.exit("handoff_manifest: HANDOFF_RELEASE is not set")


def git(*words):
    return subprocess.run(["git", *words], capture_output=True, text=True, check=True).stdout.strip()


commit = git("rev-parse", "HEAD")
changes = git("status", "--porcelain")
rows = []
for name in names:
    path = os.path.join(folder, name)
    if not os.path.isfile(path):
        sys.exit(f"handoff_manifest: {path} is missing")
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    rows.append(f"{digest.hexdigest()}  {os.path.getsize(path):>11}  {name}")

with open(output + ".new", "w") as handle:
    handle.write(f"design meerkat_trr\nrelease {release}\ncommit {commit}\n")
    handle.write(f"tree {'dirty' if changes else 'clean'}\n")
    if changes:
        for line in changes.split("\n"):
            handle.write(f"changed {line}\n")
    handle.write("\n# sha256  bytes  file\n")
    handle.write("\n".join(rows) + "\n")
os.replace(output + ".new", output)
print(f"handoff_manifest: release {release}, {len(rows)} files, commit {commit[:12]}, tree {'dirty' if changes else 'clean'}")
