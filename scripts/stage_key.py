#!/usr/bin/env python3
import argparse
import glob
import hashlib
import os
import shutil
import sys
from pathlib import Path


def digest(files, values):
    hasher = hashlib.sha256()
    for value in values:
        hasher.update(b"value %d\n" % len(value.encode()) + value.encode())
    for name in files:
        data = Path(name).read_bytes()
        hasher.update(b"file %d\n" % len(data) + data)
    return hasher.hexdigest()


# The key file is rewritten only when the digest changes, so its date moves
# only with the content of the stage's inputs.
def write_key(args):
    missing = [name for name in args.files if not Path(name).is_file()]
    if missing:
        print(f"stage key {args.key}: missing input {' '.join(missing)}", file=sys.stderr)
        return 1

    key_file = Path(args.key)
    new_key = digest(args.files, args.values) + "\n"
    if key_file.is_file() and key_file.read_text() == new_key:
        return 0

    # outputs of this stage and the stages after it go before the key changes
    cleared = 0
    for pattern in args.clear:
        for path in glob.glob(pattern):
            if os.path.isdir(path) and not os.path.islink(path):
                shutil.rmtree(path)
            else:
                os.remove(path)
            cleared += 1

    key_file.parent.mkdir(parents=True, exist_ok=True)
    temporary = key_file.with_suffix(".tmp")
    temporary.write_text(new_key)
    temporary.replace(key_file)
    print(f"stage key {args.key}: inputs changed, {cleared} outputs cleared")
    return 0


# A file is copied only when its content differs, for tools whose own rules
# compare file dates.
def sync_folder(args):
    source = Path(args.source)
    target = Path(args.target)
    if not source.is_dir():
        print(f"stage sync: no folder {source}", file=sys.stderr)
        return 1

    wanted = set()
    for path in sorted(source.rglob("*")):
        if not path.is_file():
            continue
        relative = path.relative_to(source)
        wanted.add(relative)
        copy = target / relative
        if copy.is_file() and copy.read_bytes() == path.read_bytes():
            continue
        copy.parent.mkdir(parents=True, exist_ok=True)
        shutil.copyfile(path, copy)

    # files removed from the source go from the copy too
    if target.is_dir():
        for path in sorted(target.rglob("*")):
            if path.is_file() and path.relative_to(target) not in wanted:
                path.unlink()
    return 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    key = commands.add_parser("key")
    key.add_argument("key")
    key.add_argument("--files", nargs="*", default=[])
    key.add_argument("--values", nargs="*", default=[])
    key.add_argument("--clear", nargs="*", default=[])
    key.set_defaults(run=write_key)

    sync = commands.add_parser("sync")
    sync.add_argument("source")
    sync.add_argument("target")
    sync.set_defaults(run=sync_folder)

    args = parser.parse_args()
    return args.run(args)


if __name__ == "__main__":
    sys.exit(main())
