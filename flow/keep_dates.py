#!/usr/bin/env python3
"""Give every source whose content is unchanged since the last build its old date back.

make compares dates, so a fresh checkout or an edit that is undone would redo
every stage. We keep a manifest of content hashes and dates under build/ and
restore a file's date when its hash still matches, so a stage is redone only
when the content of one of its inputs changed.
"""
import hashlib
import json
import os
import subprocess
import sys

manifest_path = os.path.join("build", ".dates.json")
folders = ("rtl", "flow", "constraints", "tools", "tb", "signoff", "design.json")

try:
    listed = subprocess.run(["git", "ls-files", "--cached", "--others", "--exclude-standard", "--", *folders],
                            capture_output=True, text=True, check=True).stdout.split()
except (OSError, subprocess.CalledProcessError):
    sys.exit(0)

try:
    with open(manifest_path) as handle:
        manifest = json.load(handle)
except (OSError, ValueError):
    manifest = {}

updated = {}
for path in listed:
    if not os.path.isfile(path):
        continue
    with open(path, "rb") as handle:
        digest = hashlib.sha256(handle.read()).hexdigest()
    known = manifest.get(path)
    if known and known[0] == digest:
        os.utime(path, ns=(known[1], known[1]))
        updated[path] = known
    else:
        updated[path] = [digest, os.stat(path).st_mtime_ns]

# Parallel make calls each run this script, so the manifest is replaced whole.
if os.path.isdir("build"):
    temporary = f"{manifest_path}.{os.getpid()}"
    with open(temporary, "w") as handle:
        json.dump(updated, handle)
    os.replace(temporary, manifest_path)
