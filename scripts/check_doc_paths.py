#!/usr/bin/env python3
"""Every repository path that the documents name must exist.

A path counts as the repository's where its first part is a top-level folder or file of the checkout; paths under
build/ and the hand-off's own folders are results of make and are not checked. A part written in capitals (RELEASE,
CORNER) stands for any name and must match at least one file; a path with '...' in it is left out and counted.
"""
import argparse
import glob
import os
import re
import sys

QUOTED = re.compile(r"``([^`\s]+)``|(?<!`)`([^`\s]+)`(?!`)|\]\(([^)\s]+)\)")
PLACEHOLDER = re.compile(r"(?<![A-Za-z0-9])[A-Z][A-Z0-9]*(?:_[A-Z][A-Z0-9]*)*(?![A-Za-z0-9])")


def top_level(root):
    try:
        names = set(os.listdir(root))
    except OSError as error:
        sys.exit(f"FAIL paths: cannot list {root}: {error}")
    if "README.md" not in names:
        sys.exit(f"FAIL paths: {root} is not the repository's root")
    return names - {".git"}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("documents", nargs="+")
    parser.add_argument("--root", default=".")
    args = parser.parse_args()
    tops = top_level(args.root) - {"build"}
    checked, skipped, missing = 0, 0, []
    for document in args.documents:
        try:
            text = open(document).read()
        except OSError as error:
            sys.exit(f"FAIL paths: cannot read {document}: {error}")
        for number, line in enumerate(text.splitlines(), 1):
            for match in QUOTED.finditer(line):
                path = next(group for group in match.groups() if group)
                path = path.rstrip(".,;:")
                if "/" not in path and path not in tops:
                    continue
                if path.split("/")[0] not in tops or "://" in path:
                    continue
                if "..." in path:
                    skipped += 1
                    continue
                pattern = PLACEHOLDER.sub("*", path.rstrip("/"))
                # a capital that stands for itself, such as README.md or Makefile, is kept
                if pattern != path.rstrip("/") and os.path.exists(os.path.join(args.root, path.rstrip("/"))):
                    pattern = path.rstrip("/")
                checked += 1
                if not glob.glob(os.path.join(args.root, pattern)):
                    missing.append(f"{document}:{number}: {path}")
    for item in missing:
        print(f"FAIL paths: {item} does not exist")
    if missing:
        sys.exit(1)
    if checked == 0:
        sys.exit("FAIL paths: no repository path found in the documents")
    print(f"PASS paths: {checked} repository paths named in {len(args.documents)} documents exist "
          f"({skipped} with '...' not checked)")


if __name__ == "__main__":
    main()
