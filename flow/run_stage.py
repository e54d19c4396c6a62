"""Run one flow stage when the content of its inputs has changed"""

import argparse
import hashlib
import os
import subprocess
import sys
import time


def digest(paths, command):
    total = hashlib.sha256()
    total.update(" ".join(command).encode())
    for path in paths:
        total.update(path.encode())
        with open(path, "rb") as handle:
            for block in iter(lambda: handle.read(1 << 20), b""):
                total.update(block)
    return total.hexdigest()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--dir", required=True)
    parser.add_argument("--stage", required=True)
    parser.add_argument("--inputs", nargs="*", default=[])
    parser.add_argument("--outputs", nargs="*", default=[])
    parser.add_argument("command", nargs=argparse.REMAINDER)
    args = parser.parse_args()
    command = args.command[1:] if args.command[:1] == ["--"] else args.command

    missing = [path for path in args.inputs if not os.path.exists(path)]
    if missing:
        print(f"{args.stage}: missing inputs {missing}", file=sys.stderr)
        return 1

    os.makedirs(os.path.join(args.dir, "logs"), exist_ok=True)
    stamp = os.path.join(args.dir, f"{args.stage}.inputs.sha256")
    wanted = digest(args.inputs, command)
    outputs = [os.path.join(args.dir, path) for path in args.outputs]
    if os.path.exists(stamp) and open(stamp).read().strip() == wanted and all(map(os.path.exists, outputs)):
        print(f"{args.stage}: inputs unchanged, kept")
        return 0

    if os.path.exists(stamp):
        os.remove(stamp)
    log = os.path.join(args.dir, "logs", f"{args.stage}.log")
    print(f"{args.stage}: running, log in {log}", flush=True)
    start = time.time()
    with open(log, "w") as handle:
        result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        with open(log) as handle:
            tail = handle.readlines()[-15:]
        sys.stderr.write("".join(tail))
        print(f"{args.stage}: failed with exit code {result.returncode} after {time.time() - start:.0f} s",
              file=sys.stderr)
        return result.returncode
    with open(stamp, "w") as handle:
        handle.write(wanted + "\n")
    print(f"{args.stage}: done in {time.time() - start:.0f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
