#!/usr/bin/env python3

import argparse
import hashlib
import re
import subprocess
import sys
import time
from pathlib import Path


def read_settings(config):
    settings = {}
    joined = re.sub(r"\\\n", " ", Path(config).read_text())
    for line in joined.splitlines():
        match = re.match(r"\s*(?:export\s+)?([A-Z_][A-Z0-9_]*)\s*[:?]?=\s*(.*)$", line)
        if match:
            settings[match.group(1)] = " ".join(match.group(2).split())
    return settings


def stage_key(command, inputs, config, names):
    digest = hashlib.sha256()
    digest.update("\0".join(command).encode())
    for name in inputs:
        path = Path(name)
        if not path.is_file():
            sys.exit(f"stage: input {name} does not exist")
        digest.update(f"\0file {name}\0".encode())
        with path.open("rb") as handle:
            for block in iter(lambda: handle.read(1 << 20), b""):
                digest.update(block)
    if names:
        settings = read_settings(config)
        for name in names:
            if name not in settings:
                sys.exit(f"stage: {config} does not set {name}")
            digest.update(f"\0set {name}={settings[name]}".encode())
    return digest.hexdigest()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--name", required=True)
    parser.add_argument("--dir", required=True, help="build folder of the level")
    parser.add_argument("--inputs", nargs="*", default=[])
    parser.add_argument("--outputs", nargs="+", required=True)
    parser.add_argument("--config")
    parser.add_argument("--settings", nargs="*", default=[])
    parser.add_argument("command", nargs=argparse.REMAINDER)
    args = parser.parse_args()

    command = args.command[1:] if args.command[:1] == ["--"] else args.command
    build = Path(args.dir)
    build.mkdir(parents=True, exist_ok=True)
    (build / "logs").mkdir(exist_ok=True)
    stamp = build / f"{args.name}.key"
    key = stage_key(command, args.inputs, args.config, args.settings)

    if stamp.is_file() and stamp.read_text().strip() == key and all(Path(o).exists() for o in args.outputs):
        print(f"{args.name}: inputs unchanged, kept")
        return 0

    stamp.unlink(missing_ok=True)
    log = build / "logs" / f"{args.name}.log"
    print(f"{args.name}: running, log {log}", flush=True)
    start = time.monotonic()
    with log.open("w") as handle:
        result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT)
    seconds = time.monotonic() - start

    with (build / "stage_times.tsv").open("a") as times:
        times.write(f"{time.strftime('%Y-%m-%dT%H:%M:%S')}\t{args.name}\t{seconds:.0f}\t{result.returncode}\n")
    missing = [o for o in args.outputs if not Path(o).exists()]
    if result.returncode != 0 or missing:
        tail = log.read_text(errors="replace").splitlines()[-25:]
        print("\n".join(tail))
        print(f"{args.name}: FAILED after {seconds:.0f} s (exit {result.returncode}"
              + (f", missing {' '.join(missing)}" if missing else "") + ")")
        return 1

    stamp.write_text(key + "\n")
    print(f"{args.name}: done in {seconds:.0f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
