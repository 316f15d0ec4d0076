#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# stamp.py  Content stamp of one flow stage's inputs
# ----------------------------------------------------------------------------

import argparse
import hashlib
import os
import re
import subprocess
import sys

# ============================================================================
# Inputs
# ============================================================================


def level_variables(root, level):
    """Variables that the level's configuration files set, as make expands them."""
    env = {key: value for key, value in os.environ.items()
           if key not in ("MAKEFLAGS", "MFLAGS", "MAKELEVEL", "MAKEOVERRIDES")}
    run = subprocess.run(["make", "-s", "--no-print-directory", "-f", os.path.join(root, "flow/lib/vars.mk"),
                          f"LEVEL_CONFIG={root}/flow/{level}/config.mk"],
                         env=env, capture_output=True, text=True)
    if run.returncode != 0:
        sys.stderr.write(run.stderr)
        raise SystemExit(f"stamp: the configuration of {level} does not read")
    found = {}
    for line in run.stdout.splitlines():
        name, _, value = line.partition("=")
        found[name] = " ".join(value.split())
    return found


def tool_versions():
    versions = []
    for command in (["yosys", "-V"], ["openroad", "-version"]):
        run = subprocess.run(command, capture_output=True, text=True)
        versions.append(run.stdout.strip())
    return " | ".join(versions)


def file_digest(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def project_files(value, root):
    """Files under the project named in a variable's value."""
    return [token for token in value.split()
            if token.startswith(root + "/") and os.path.isfile(token)]


# ============================================================================
# Stamp
# ============================================================================


def main():
    parser = argparse.ArgumentParser(description="Writes a stage's stamp when its inputs' content changes.")
    parser.add_argument("--root", required=True, help="checkout")
    parser.add_argument("--level", required=True)
    parser.add_argument("--stage", required=True)
    parser.add_argument("--out", required=True, help="stamp file, NAME.sha")
    parser.add_argument("--vars", nargs="*", default=[], help="level variables of this stage")
    parser.add_argument("--others", nargs="*", default=[],
                        help="level variables of the later stages; this stage takes all the rest")
    # Repeated options add up: the final stage names its ECO memberships
    # one --values each, and with the default action only the last counted.
    parser.add_argument("--files", nargs="*", action="extend", default=[], help="further input files")
    parser.add_argument("--values", nargs="*", action="extend", default=[], help="NAME=VALUE pairs of the calling make")
    parser.add_argument("--tools", action="store_true", help="count the tool versions in")
    args = parser.parse_args()
    root = os.path.realpath(args.root)

    variables = level_variables(root, args.level)
    if args.others:
        chosen = sorted(name for name in variables if name not in args.others)
    else:
        chosen = sorted(name for name in args.vars if name in variables)
    values = {name: variables[name] for name in chosen}
    for pair in args.values:
        name, _, value = pair.partition("=")
        values[name] = " ".join(value.split())
    if args.tools:
        values["tool versions"] = tool_versions()

    # Paths are taken relative to the checkout, so that a checkout laid
    # elsewhere gives the same stamp.
    checkout = re.compile(re.escape(root) + r"(?=/|\s|$)")
    files = set(os.path.abspath(path) for path in args.files)
    entries = []
    for name in sorted(values):
        files.update(project_files(values[name], root))
        text = checkout.sub(".", values[name])
        entries.append((hashlib.sha256(text.encode()).hexdigest(), f"variable {name}"))
    for path in sorted(files):
        if not os.path.isfile(path):
            raise SystemExit(f"stamp: {args.level} {args.stage} input {path} is missing")
        entries.append((file_digest(path), "file " + os.path.relpath(path, root)))
    manifest = "".join(f"{digest}  {name}\n" for digest, name in entries)
    stamp = hashlib.sha256(manifest.encode()).hexdigest() + "\n"

    # The stamp is replaced only on a change, since its date is what the
    # stage's result is compared against.
    inputs = os.path.splitext(args.out)[0] + ".inputs"
    old_stamp = open(args.out).read() if os.path.exists(args.out) else ""
    if old_stamp == stamp:
        return 0
    old_entries = set(open(inputs).read().splitlines()) if os.path.exists(inputs) else set()
    changed = [line.split("  ", 1)[1] for line in manifest.splitlines() if line not in old_entries]
    shown = ", ".join(changed[:6]) + (f" and {len(changed) - 6} more" if len(changed) > 6 else "")
    print(f"stamp: {args.level} {args.stage} changed: {shown or 'inputs removed'}")
    os.makedirs(os.path.dirname(args.out), exist_ok=True)
    with open(inputs, "w") as handle:
        handle.write(manifest)
    with open(args.out, "w") as handle:
        handle.write(stamp)
    return 0


if __name__ == "__main__":
    sys.exit(main())
