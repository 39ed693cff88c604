#!/usr/bin/env python3
"""Keep source file dates across checkouts."""

import hashlib
import os
import subprocess
import sys

# A fresh checkout gives every file a new date, so make would rebuild every
# stage. Each tracked file whose content equals the last content seen here
# gets that content's date back, so only stages whose inputs changed rerun.
record = sys.argv[1]

# Leave dates alone outside a git checkout
listing = subprocess.run(["git", "ls-files"], capture_output=True, text=True)
if listing.returncode != 0:
    print("keep_dates: not a git checkout, dates left as they are")
    sys.exit(0)
files = listing.stdout.split()

# Read the last content and date of each file
seen = {}
if os.path.exists(record):
    with open(record) as handle:
        for line in handle:
            path, digest, stamp = line.rstrip("\n").split("\t")
            seen[path] = (digest, int(stamp))

# Restore dates of unchanged files, note the rest
restored = 0
for path in files:
    if not os.path.isfile(path):
        continue
    with open(path, "rb") as handle:
        digest = hashlib.sha256(handle.read()).hexdigest()
    if path in seen and seen[path][0] == digest:
        stamp = seen[path][1]
        if os.stat(path).st_mtime_ns != stamp:
            os.utime(path, ns=(stamp, stamp))
            restored += 1
    else:
        seen[path] = (digest, os.stat(path).st_mtime_ns)

# Write the record
# make signoff starts two makes at once, each of which runs this script: with
# one shared temporary name, the second rename found no file (run rel-9's
# log), so each process writes a temporary file of its own
os.makedirs(os.path.dirname(record) or ".", exist_ok=True)
temporary = f"{record}.{os.getpid()}.new"
with open(temporary, "w") as handle:
    for path in sorted(seen):
        handle.write(f"{path}\t{seen[path][0]}\t{seen[path][1]}\n")
os.replace(temporary, record)
print(f"keep_dates: {len(files)} files, {restored} dates restored")
