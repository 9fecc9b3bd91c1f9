#!/usr/bin/env python3
"""Runs a build step again only when the content of its inputs, its command or its keys change."""

import argparse
import hashlib
import json
import os
import subprocess
import sys
import time

CACHE_NAME = ".hash_cache.json"


def load_cache(folder):
    path = os.path.join(folder, CACHE_NAME)
    try:
        with open(path) as handle:
            return json.load(handle)
    except (OSError, ValueError):
        return {}


def save_cache(folder, cache):
    path = os.path.join(folder, CACHE_NAME)
    temporary = path + f".{os.getpid()}"
    with open(temporary, "w") as handle:
        json.dump(cache, handle, indent=0, sort_keys=True)
    os.replace(temporary, path)


def file_hash(path, cache):
    # Hashes of large kit files are kept by size and modification time, so unchanged files are read once.
    status = os.stat(path)
    key = os.path.realpath(path)
    entry = cache.get(key)
    if entry and entry["size"] == status.st_size and entry["mtime"] == status.st_mtime_ns:
        return entry["sha256"]
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    cache[key] = {"size": status.st_size, "mtime": status.st_mtime_ns, "sha256": digest.hexdigest()}
    return cache[key]["sha256"]


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("stamp")
    parser.add_argument("--in", dest="inputs", nargs="*", default=[])
    parser.add_argument("--out", dest="outputs", nargs="*", default=[])
    parser.add_argument("--key", dest="keys", nargs="*", default=[])
    parser.add_argument("--log")
    if "--" not in sys.argv:
        parser.error("no command after --")
    split = sys.argv.index("--")
    args = parser.parse_args(sys.argv[1:split])
    command = sys.argv[split + 1:]
    if not command:
        parser.error("no command after --")

    folder = os.path.dirname(os.path.abspath(args.stamp))
    os.makedirs(folder, exist_ok=True)
    cache = load_cache(folder)

    missing = [path for path in args.inputs if not os.path.isfile(path)]
    if missing:
        sys.exit(f"stamp: missing input {' '.join(missing)}")

    digest = hashlib.sha256()
    digest.update(json.dumps(command).encode())
    for key in args.keys:
        digest.update(b"key\0" + key.encode() + b"\0")
    for path in sorted(set(args.inputs)):
        digest.update(path.encode() + b"\0" + file_hash(path, cache).encode() + b"\0")
    wanted = digest.hexdigest()

    try:
        with open(args.stamp) as handle:
            recorded = json.load(handle)
    except (OSError, ValueError):
        recorded = {}
    name = os.path.basename(args.stamp)
    if recorded.get("digest") == wanted:
        outputs = recorded.get("outputs", {})
        if all(os.path.isfile(path) and outputs.get(path) == file_hash(path, cache) for path in args.outputs):
            save_cache(folder, cache)
            print(f"stamp: {name} is up to date")
            return 0

    if os.path.exists(args.stamp):
        os.remove(args.stamp)
    save_cache(folder, cache)
    start = time.monotonic()
    if args.log:
        os.makedirs(os.path.dirname(os.path.abspath(args.log)), exist_ok=True)
        with open(args.log, "w") as log:
            result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT)
    else:
        result = subprocess.run(command)
    seconds = time.monotonic() - start
    if result.returncode != 0:
        if args.log:
            with open(args.log) as log:
                sys.stderr.writelines(log.readlines()[-30:])
        sys.exit(f"stamp: {name} failed with exit code {result.returncode} after {seconds:.0f} s")
    missing = [path for path in args.outputs if not os.path.isfile(path)]
    if missing:
        sys.exit(f"stamp: {name} left no {' '.join(missing)}")

    cache = load_cache(folder)
    outputs = {path: file_hash(path, cache) for path in args.outputs}
    save_cache(folder, cache)
    with open(args.stamp, "w") as handle:
        json.dump({"digest": wanted, "seconds": round(seconds, 1), "outputs": outputs}, handle, indent=1)
    print(f"stamp: {name} done in {seconds:.0f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
