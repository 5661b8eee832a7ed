#!/usr/bin/env python3
"""Hand-off modes and collection."""

import argparse
import hashlib
import json
import os
import re
import shutil
import subprocess
import sys
import tomllib


def read_config(path, seen=None):
    """A sign-off configuration with the files that it includes."""
    seen = seen or set()
    if path in seen:
        sys.exit(f"FAIL: {path} includes itself")
    seen.add(path)
    if not os.path.isfile(path):
        sys.exit(f"FAIL: no configuration {path}")
    with open(path, "rb") as source:
        config = tomllib.load(source)
    included = config.get("include", [])
    for name in [included] if isinstance(included, str) else included:
        other = read_config(name, seen)
        for mode in other.get("mode", []):
            config.setdefault("mode", []).append(mode)
        for key, value in other.get("vars", {}).items():
            config.setdefault("vars", {}).setdefault(key, value)
    return config


def expand(text, names):
    """A path with its $NAME words replaced from [vars] and the environment."""
    def replace(match):
        name = match.group(1)
        if name in names:
            return str(names[name])
        if name in os.environ:
            return os.environ[name]
        sys.exit(f"FAIL: ${name} in {text} is not set")
    return re.sub(r"\$\{?([A-Za-z_][A-Za-z0-9_]*)\}?", replace, text)


def tcl_word(text):
    """A Tcl list element in braces."""
    if "{" in text or "}" in text or "\\" in text:
        sys.exit(f"FAIL: a mode variable holds a brace or backslash: {text}")
    return "{" + text + "}"


def modes(args):
    """Print each mode: name, its SDC files and its variables as a Tcl list."""
    config = read_config(args.config)
    found = config.get("mode", [])
    if not found:
        sys.exit(f"FAIL: {args.config} has no [[mode]]")
    names = config.get("vars", {})
    for mode in found:
        sdc = mode.get("sdc", [])
        sdc = [sdc] if isinstance(sdc, str) else sdc
        if not sdc:
            sys.exit(f"FAIL: mode {mode.get('name')} of {args.config} has no sdc")
        files = [expand(name, names) for name in sdc]
        for name in files:
            if not os.path.isfile(name):
                sys.exit(f"FAIL: mode {mode['name']} of {args.config} names {name}, which is missing")
        variables = " ".join(f"{tcl_word(key)} {tcl_word(str(value))}" for key, value in mode.get("vars", {}).items())
        print("\t".join([mode["name"], " ".join(files), variables]))


def digest(path):
    """SHA-256 of a file."""
    hasher = hashlib.sha256()
    with open(path, "rb") as source:
        for block in iter(lambda: source.read(1 << 20), b""):
            hasher.update(block)
    return hasher.hexdigest()


def commit():
    """The checkout's commit, and whether it has changes."""
    try:
        head = subprocess.run(["git", "rev-parse", "--short", "HEAD"], capture_output=True, text=True,
                              check=True).stdout.strip()
        changes = subprocess.run(["git", "status", "--porcelain", "--untracked-files=no"], capture_output=True,
                                 text=True, check=True).stdout.strip()
    except (OSError, subprocess.CalledProcessError):
        return "unknown commit"
    return f"commit {head}" + (" with local changes" if changes else "")


def collect(args):
    """Copy every file of the hand-off, then write its manifest."""
    entries = [args.file[index:index + 3] for index in range(0, len(args.file), 3)]
    missing = [source for _, source, _ in entries if not os.path.isfile(source) or os.path.getsize(source) == 0]
    reports = {}
    for path in args.signoff:
        if not os.path.isfile(path):
            missing.append(path)
            continue
        with open(path) as source:
            reports[path] = json.load(source)
    if missing:
        for path in missing:
            print(f"FAIL: missing {path}")
        sys.exit(f"FAIL: {len(missing)} inputs of the hand-off are missing")

    # Start from an empty folder, so that nothing stale is handed over
    if os.path.isdir(args.out):
        shutil.rmtree(args.out)
    failures = 0
    rows = []
    for destination, source, run in entries:
        target = os.path.join(args.out, destination)
        os.makedirs(os.path.dirname(target), exist_ok=True)
        print(f"Hand-off: {destination} from {source}")
        shutil.copyfile(source, target)
        sha = digest(target)
        judged = []
        for path, report in reports.items():
            recorded = report.get("inputs", {}).get(os.path.normpath(source))
            if recorded is None:
                continue
            if recorded != sha:
                print(f"FAIL: {source} is not the file that the sign-off run in {path} judged")
                failures += 1
            judged.append(f"judged by {os.path.dirname(path)} ({report.get('verdict', 'no verdict')})")
        rows.append([destination, sha, source, "; ".join([run] + judged)])
    if failures:
        sys.exit(f"FAIL: {failures} files differ from their sign-off runs")
    for path, report in reports.items():
        print(f"Hand-off: sign-off run {path}: {report.get('name')} {report.get('verdict')}")

    # Write the manifest
    with open(os.path.join(args.out, "MANIFEST"), "w") as manifest:
        manifest.write("# Hand-off of the channel-estimation array\n")
        manifest.write(f"# Generated by scripts/handoff.py in make {args.target} at {commit()}.\n")
        manifest.write(f"# Assemblies: {' '.join(args.sets)}\n")
        for path, report in reports.items():
            manifest.write(f"# Sign-off run {os.path.dirname(path)}: {report.get('name')} {report.get('verdict')}\n")
        manifest.write("# file\tsha256\tsource\trun\n")
        for row in rows:
            manifest.write("\t".join(row) + "\n")
    print(f"PASS: {len(rows)} files and MANIFEST in {args.out}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    listing = commands.add_parser("modes", help="modes of a sign-off configuration")
    listing.add_argument("config")
    gathering = commands.add_parser("collect", help="copy the hand-off files and write MANIFEST")
    gathering.add_argument("--out", required=True)
    gathering.add_argument("--target", required=True, help="make target of the run")
    gathering.add_argument("--sets", nargs="+", required=True, help="assemblies handed over")
    gathering.add_argument("--signoff", action="append", default=[], metavar="REPORT",
                           help="report.json of a sign-off run whose inputs the files must match")
    gathering.add_argument("--file", nargs=3, action="extend", default=[], metavar=("DEST", "SOURCE", "RUN"))
    args = parser.parse_args()
    if args.command == "modes":
        modes(args)
    else:
        collect(args)


if __name__ == "__main__":
    main()
