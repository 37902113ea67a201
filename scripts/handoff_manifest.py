# ============================================================================
# handoff_manifest.py : commit and SHA-256 of each hand-off file
# ============================================================================

import argparse
import hashlib
import os
import subprocess
import sys


def digest(path):
    hashed = hashlib.sha256()
    with open(path, "rb") as source:
        for block in iter(lambda: source.read(1 << 20), b""):
            hashed.update(block)
    return hashed.hexdigest()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--output", required=True)
    parser.add_argument("files", nargs="+")
    arguments = parser.parse_args()

    commit = subprocess.run(["git", "rev-parse", "HEAD"], capture_output=True, text=True)
    if commit.returncode != 0:
        sys.exit("handoff_manifest: no git commit")
    changed = subprocess.run(["git", "status", "--porcelain", "--untracked-files=no"],
                             capture_output=True, text=True).stdout.strip()

    folder = os.path.dirname(arguments.output)
    lines = [f"commit {commit.stdout.strip()}{' with uncommitted changes' if changed else ''}", ""]
    for path in arguments.files:
        if not os.path.isfile(path):
            sys.exit(f"handoff_manifest: {path} is missing")
        lines.append(f"{digest(path)}  {os.path.relpath(path, folder)}")
    with open(arguments.output, "w") as target:
        target.write("\n".join(lines) + "\n")
    print(f"handoff_manifest: {len(arguments.files)} files, commit {commit.stdout.strip()[:12]}")


if __name__ == "__main__":
    main()
