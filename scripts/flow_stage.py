#!/usr/bin/env python3
# =============================================================================
# flow_stage.py : run a flow stage when its inputs' content changes
# =============================================================================

import argparse
import hashlib
import os
import subprocess
import sys
import time


def digest(files, variables, command):
    hasher = hashlib.sha256()
    for name in sorted(files):
        hasher.update(name.encode())
        with open(name, "rb") as handle:
            for block in iter(lambda: handle.read(1 << 20), b""):
                hasher.update(block)
    for name in sorted(variables):
        hasher.update(f"{name}={os.environ.get(name, '')}".encode())
    hasher.update(" ".join(command).encode())
    return hasher.hexdigest()


parser = argparse.ArgumentParser()
parser.add_argument("--stage", required=True)
parser.add_argument("--dir", required=True)
parser.add_argument("--inputs", nargs="*", default=[])
parser.add_argument("--vars", nargs="*", default=[])
parser.add_argument("--outputs", nargs="*", default=[])
parser.add_argument("command", nargs=argparse.REMAINDER)
options = parser.parse_args()

command = options.command[1:] if options.command[:1] == ["--"] else options.command
missing = [name for name in options.inputs if not os.path.isfile(name)]
if missing:
    sys.exit(f"{options.stage}: missing input {' '.join(missing)}")

os.makedirs(os.path.join(options.dir, "logs"), exist_ok=True)
hash_file = os.path.join(options.dir, "logs", f"{options.stage}.sha256")
log_file = os.path.join(options.dir, "logs", f"{options.stage}.log")
current = digest(options.inputs, options.vars, command)

# Skip when the inputs match the last good run
outputs_present = all(os.path.exists(name) for name in options.outputs)
if outputs_present and os.path.isfile(hash_file):
    with open(hash_file) as handle:
        if handle.read().strip() == current:
            print(f"{options.stage}: inputs unchanged, skipped")
            sys.exit(0)

if os.path.isfile(hash_file):
    os.remove(hash_file)
print(f"{options.stage}: running, log {log_file}", flush=True)
start = time.time()
with open(log_file, "w") as log:
    result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT)
elapsed = time.time() - start
with open(log_file, "a") as log:
    log.write(f"\nstage {options.stage} exit {result.returncode} runtime {elapsed:.0f} s\n")
if result.returncode != 0:
    subprocess.run(["tail", "-n", "30", log_file])
    sys.exit(f"{options.stage}: failed after {elapsed:.0f} s")
missing = [name for name in options.outputs if not os.path.exists(name)]
if missing:
    sys.exit(f"{options.stage}: no output {' '.join(missing)}")
with open(hash_file, "w") as handle:
    handle.write(current + "\n")
print(f"{options.stage}: done in {elapsed:.0f} s")
