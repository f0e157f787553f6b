#!/usr/bin/env python3
# ===========================================================================
# stage.py -- run a build stage when its inputs' content changes
# ===========================================================================

import hashlib
import os
import subprocess
import sys
import time


def digest_path(digest, path):
    if os.path.isdir(path):
        for root, folders, files in os.walk(path):
            folders.sort()
            for name in sorted(files):
                digest_path(digest, os.path.join(root, name))
        return
    digest.update(path.encode() + b"\0")
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    digest.update(b"\0")


def parse(words):
    options = {"--inputs": [], "--settings": [], "--outputs": [], "--log": []}
    name, key = words[0], words[1]
    current = None
    for index, word in enumerate(words[2:], start=2):
        if word == "--":
            return name, key, options, words[index + 1:]
        if word in options:
            current = options[word]
        elif current is None:
            sys.exit(f"stage.py: unexpected word {word}")
        else:
            current.append(word)
    sys.exit("usage: stage.py NAME KEY --inputs .. --settings .. --outputs .. --log FILE -- COMMAND..")


def main():
    name, key, options, command = parse(sys.argv[1:])
    digest = hashlib.sha256()
    for path in options["--inputs"]:
        if not os.path.exists(path):
            sys.exit(f"{name}: input {path} is missing")
        digest_path(digest, path)
    digest.update(" ".join(options["--settings"]).encode())
    wanted = digest.hexdigest()

    built = all(os.path.exists(path) for path in options["--outputs"])
    if built and os.path.exists(key) and open(key).read().strip() == wanted:
        print(f"{name}: up to date")
        return 0

    if os.path.exists(key):
        os.remove(key)
    log_path = options["--log"][0] if options["--log"] else os.devnull
    os.makedirs(os.path.dirname(os.path.abspath(log_path)), exist_ok=True)
    start = time.monotonic()
    print(f"{name}: running, log in {log_path}", flush=True)
    with open(log_path, "w") as log:
        process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT)
        for line in process.stdout:
            log.write(line.decode(errors="replace"))
        status = process.wait()
    seconds = time.monotonic() - start
    if status != 0:
        print(f"{name}: failed with exit {status} after {seconds:.0f} s; last lines of {log_path}:")
        with open(log_path, errors="replace") as log:
            print("".join(log.readlines()[-25:]), end="")
        return 1
    missing = [path for path in options["--outputs"] if not os.path.exists(path)]
    if missing:
        print(f"{name}: finished but did not write {' '.join(missing)}")
        return 1
    with open(key, "w") as handle:
        handle.write(wanted + "\n")
    print(f"{name}: done in {seconds:.0f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
