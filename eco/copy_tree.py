#!/usr/bin/env python3
"""Copy the tree (files that git tracks or would track) into a folder and apply the change's patches to the copy."""

import argparse
import hashlib
import os
import pathlib
import shutil
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent


def tracked_files():
    result = subprocess.run(["git", "ls-files", "-z", "--cached", "--others", "--exclude-standard"], cwd=ROOT, capture_output=True)
    if result.returncode != 0:
        sys.exit(f"copy_tree: git ls-files failed: {result.stderr.decode().strip()}")
    names = [name for name in result.stdout.decode().split("\0") if name]
    if not names:
        sys.exit("copy_tree: git lists no files")
    return names


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", required=True, help="folder of the copy, emptied first")
    parser.add_argument("--build", required=True, help="target of the copy's build link, relative to the copy")
    parser.add_argument("--patch", action="append", default=[], help="patch to apply, in order (-p1)")
    parser.add_argument("--then", action="append", default=[],
                        help="command to run in the copy once the patches are in, such as a generator")
    options = parser.parse_args()

    names = tracked_files()
    patches = [pathlib.Path(name) for name in options.patch]

    # The copy is made again only when a file or a patch changed, so that its dates
    # stay as they were for the stages built from it.
    digest = hashlib.sha256()
    for name in names + [str(path) for path in patches]:
        path = ROOT / name
        if path.is_file() and not path.is_symlink():
            digest.update(name.encode() + b"\0" + path.read_bytes())
    digest.update(options.build.encode())
    for command in options.then:
        digest.update(command.encode())
    out = pathlib.Path(options.out)
    stamp = out / ".copy_tree.sha256"
    if stamp.is_file() and stamp.read_text().strip() == digest.hexdigest():
        print(f"copy_tree: {out} unchanged")
        return

    if out.exists():
        shutil.rmtree(out)
    out.mkdir(parents=True)
    for name in names:
        source = ROOT / name
        target = out / name
        target.parent.mkdir(parents=True, exist_ok=True)
        if source.is_symlink():
            os.symlink(os.readlink(source), target)
        elif source.is_file():
            shutil.copy2(source, target)
    (out / "build").symlink_to(options.build)

    for path in patches:
        result = subprocess.run(["patch", "-p1", "--forward", "--no-backup-if-mismatch", "-s",
                                 "-d", str(out), "-i", str(path.resolve())], capture_output=True, text=True)
        if result.returncode != 0:
            sys.exit(f"copy_tree: {path} does not apply:\n{result.stdout}{result.stderr}")
        print(f"copy_tree: applied {path}")

    for command in options.then:
        result = subprocess.run(command, shell=True, cwd=out, capture_output=True, text=True)
        if result.returncode != 0:
            sys.exit(f"copy_tree: '{command}' failed in the copy:\n{result.stdout[-2000:]}{result.stderr[-2000:]}")
        print(f"copy_tree: ran {command}")

    stamp.write_text(digest.hexdigest() + "\n")
    print(f"copy_tree: {len(names)} files copied to {out}")


if __name__ == "__main__":
    main()
