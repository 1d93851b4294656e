#!/usr/bin/env python3
# ============================================================================
# stamp.py   Content stamps and stage times of the flow
# ============================================================================

import argparse
import hashlib
import os
import re
import subprocess
import sys
import time


def digest(data):
    return hashlib.sha256(data).hexdigest()


def file_digest(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            hasher.update(block)
    return hasher.hexdigest()


# Environment names read by a Tcl or Python flow script
ENV_PATTERN = re.compile(r"::env\((\w+)\)|environ\[[\"'](\w+)|(?:environ\.get|getenv)\([\"'](\w+)")


def environment_names(paths):
    names = set()
    for path in paths:
        if path.endswith((".tcl", ".py")):
            with open(path) as handle:
                for match in ENV_PATTERN.finditer(handle.read()):
                    names.update(name for name in match.groups() if name)
    return sorted(names)


def read(path):
    try:
        with open(path) as handle:
            return handle.read()
    except FileNotFoundError:
        return None


def write(path, text):
    temporary = path + ".tmp"
    with open(temporary, "w") as handle:
        handle.write(text)
    os.replace(temporary, path)


def stamp_paths(build, stage):
    folder = os.path.join(build, "stamps")
    return folder, os.path.join(folder, stage), os.path.join(folder, stage + ".done")


def log_time(build, label, seconds, status):
    folder = os.path.join(build, "logs")
    os.makedirs(folder, exist_ok=True)
    started = time.strftime("%Y-%m-%d %H:%M:%S", time.localtime(time.time() - seconds))
    verdict = "done" if status == 0 else f"FAILED ({status})"
    line = f"{label:<16} {seconds:9.1f} s   {seconds / 60:7.2f} min   started {started}   {verdict}\n"
    with open(os.path.join(folder, "stage_times.log"), "a") as handle:
        handle.write(line)
    print(f"stamp: {label} {verdict} after {seconds:.1f} s")


# ----------------------------------------------------------------------------
# Stamp update
# ----------------------------------------------------------------------------
# The stamp is rewritten only when its content changes. Where the content is
# unchanged, the stage finished for it and every output is there, the stamp
# takes the oldest output's date, so that make keeps outputs whose dates were
# lost in a copy.
def update(args):
    folder, path, done_path = stamp_paths(args.build, args.stage)
    os.makedirs(folder, exist_ok=True)

    lines = []
    for name in args.input:
        if not os.path.isfile(name):
            sys.exit(f"stamp: {name}, an input of stage {args.stage}, is missing")
        lines.append(f"file    {file_digest(name)}  {name}")
    # Paths into the build folder are kept relative to it, so that a build
    # folder that was moved or restored elsewhere keeps its stamps.
    for name in environment_names(args.input):
        value = os.environ.get(name)
        if value is None:
            lines.append(f"setting {name} unset")
            continue
        if value == args.build or value.startswith(args.build.rstrip("/") + "/"):
            value = "$BUILD" + value[len(args.build.rstrip("/")):]
        lines.append(f"setting {name}={value}")
    for setting in args.setting:
        name, _, value = setting.partition("=")
        lines.append(f"setting {name}={value}")
    for stage in args.after:
        previous = read(os.path.join(folder, stage))
        if previous is None:
            sys.exit(f"stamp: no stamp of stage {stage}, which {args.stage} follows")
        lines.append(f"stage   {digest(previous.encode())}  {stage}")
    content = "\n".join(lines) + "\n"

    if read(path) != content:
        write(path, content)
        print(f"stamp: {args.stage} inputs changed")
        return 0

    missing = [name for name in args.output if not os.path.exists(name)]
    if read(done_path) != digest(content.encode()) or missing:
        os.utime(path)
        return 0

    oldest = min(os.stat(name).st_mtime_ns for name in args.output)
    if os.stat(path).st_mtime_ns > oldest:
        os.utime(path, ns=(oldest, oldest))
    return 0


# ----------------------------------------------------------------------------
# Stage run and times
# ----------------------------------------------------------------------------
def run(args):
    _, path, done_path = stamp_paths(args.build, args.stage)
    content = read(path)
    if content is None:
        sys.exit(f"stamp: stage {args.stage} has no stamp")
    if os.path.exists(done_path):
        os.remove(done_path)

    start = time.monotonic()
    status = subprocess.call(args.command)
    log_time(args.build, args.stage, time.monotonic() - start, status)
    if status == 0:
        write(done_path, digest(content.encode()))
    return status


def timed(args):
    start = time.monotonic()
    status = subprocess.call(args.command)
    log_time(args.build, args.stage, time.monotonic() - start, status)
    return status


def main():
    parser = argparse.ArgumentParser(
        description="Keep a flow stage's stamp of input hashes, run a stage and log its time.")
    parser.add_argument("--build", required=True, help="build folder")
    commands = parser.add_subparsers(dest="action", required=True)

    stamp = commands.add_parser("update", help="rewrite a stage's stamp where its inputs changed")
    stamp.add_argument("stage")
    stamp.add_argument("--input", action="append", default=[], metavar="FILE")
    stamp.add_argument("--setting", action="append", default=[], metavar="NAME=VALUE")
    stamp.add_argument("--after", action="append", default=[], metavar="STAGE")
    stamp.add_argument("--output", action="append", default=[], metavar="FILE")

    for name, text in (("run", "run a stage and mark its stamp done"),
                       ("time", "run a command and log its time")):
        command = commands.add_parser(name, help=text)
        command.add_argument("stage")
        command.add_argument("command", nargs=argparse.REMAINDER)

    args = parser.parse_args()
    if args.action in ("run", "time"):
        if args.command[:1] == ["--"]:
            args.command = args.command[1:]
        if not args.command:
            parser.error("no command given")
    if args.action == "update" and not args.output:
        parser.error("a stage needs at least one output")
    return {"update": update, "run": run, "time": timed}[args.action](args)


if __name__ == "__main__":
    sys.exit(main())
