# ============================================================================
# manifest.py
# Manifest of the hand-off views
# ============================================================================
import hashlib
import os
import subprocess
import sys

sources_path, root, manifest_path = sys.argv[1:4]

commit = subprocess.run(["git", "rev-parse", "HEAD"], check=True, capture_output=True, text=True).stdout.strip()
status = subprocess.run(["git", "status", "--porcelain"], check=True, capture_output=True, text=True).stdout
changed = len(status.splitlines())
checkout = f"modified ({changed} paths)" if changed else "clean"

columns = ["file", "level", "view", "corner", "mode", "bytes", "sha256", "source", "commit", "checkout"]
rows = []
with open(sources_path) as sources:
    for line in sources:
        fields = line.rstrip("\n").split("\t")
        if len(fields) != 6:
            sys.exit(f"manifest: unreadable line in {sources_path}: {line.strip()}")
        path, level, view, corner, mode, source = fields
        digest = hashlib.sha256()
        with open(path, "rb") as view_file:
            for block in iter(lambda: view_file.read(1 << 20), b""):
                digest.update(block)
        rows.append([os.path.relpath(path, root), level, view, corner, mode,
                     str(os.path.getsize(path)), digest.hexdigest(), source, commit, checkout])

listed = {row[0] for row in rows}
for folder, _, names in os.walk(root):
    for name in names:
        path = os.path.relpath(os.path.join(folder, name), root)
        if path.split(os.sep)[0] in ("work", "check", "logs") or path == os.path.basename(manifest_path):
            continue
        if path not in listed:
            sys.exit(f"manifest: {path} has no source record")

with open(manifest_path, "w") as manifest:
    manifest.write("\t".join(columns) + "\n")
    for row in sorted(rows):
        manifest.write("\t".join(row) + "\n")
print(f"manifest: {len(rows)} files, commit {commit}, checkout {checkout}")
