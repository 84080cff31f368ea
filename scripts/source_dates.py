#!/usr/bin/env python3
"""Dates of the tracked source files by their content, for make.

make rebuilds a stage when an input is newer than its output. A checkout laid
anew gives every file a new date, so make would rebuild every stage of a build
folder kept from before, although no input changed. This script keeps, in the
build folder, the content hash and date of each tracked file as make last saw
it. A file whose content is the same gets its recorded date back; a file whose
content changed, or that is new, keeps its date and that date is recorded. So
make redoes a stage when its inputs' content changes, not their dates.

Usage: source_dates.py BUILD_FOLDER
Does nothing when the build folder does not exist yet. Prints one line.
"""
import hashlib
import json
import os
import subprocess
import sys


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: source_dates.py BUILD_FOLDER")
    build = sys.argv[1]
    if not os.path.isdir(build):
        print(f"source dates: no build folder {build} yet, nothing recorded")
        return
    try:
        files = subprocess.run(["git", "ls-files", "-z"], check=True, capture_output=True).stdout
    except (OSError, subprocess.CalledProcessError) as error:
        sys.exit(f"source dates: cannot list the tracked files ({error})")
    state_path = os.path.join(build, ".source_dates.json")
    state = {}
    if os.path.exists(state_path):
        with open(state_path) as stream:
            state = json.load(stream)
    restored = recorded = 0
    for name in files.decode().split("\0"):
        if not name or os.path.islink(name) or not os.path.isfile(name):
            continue
        with open(name, "rb") as stream:
            digest = hashlib.sha1(stream.read()).hexdigest()
        mtime = os.stat(name).st_mtime_ns
        entry = state.get(name)
        if entry and entry[0] == digest:
            if entry[1] != mtime:
                os.utime(name, ns=(entry[1], entry[1]))
                restored += 1
        else:
            state[name] = [digest, mtime]
            recorded += 1
    temporary = state_path + ".new"
    with open(temporary, "w") as stream:
        json.dump(state, stream)
    os.replace(temporary, state_path)
    print(f"source dates: {restored} files given their recorded dates back, {recorded} recorded anew")


if __name__ == "__main__":
    main()
