#!/usr/bin/env python3
# Model sources against a run record

import argparse
import ast
import hashlib
import os
import re
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

STANDS = 0
CHANGED = 1
UNJUDGED = 2

IMPORT_TIME = re.compile(r"^import time:\s+\d+ \|\s+\d+ \|(\s*)(\S+)\s*$")


def read_record(path):
    listed = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            match = re.fullmatch(r"([0-9a-f]{64})  (\S+)\n?", line)
            if match is None:
                raise ValueError(f"{path}:{number}: not a sha256sum line: {line.rstrip()}")
            listed[match.group(2)] = match.group(1)
    if not listed:
        raise ValueError(f"{path}: no files listed")
    return listed


def module_file(root, name):
    parts = name.split(".")
    for candidate in (os.path.join(*parts) + ".py", os.path.join(*parts, "__init__.py")):
        if os.path.exists(os.path.join(root, candidate)):
            return candidate
    return None


def traced_modules(root, entry, package):
    # Load the entry as python3 -m does, with the import trace on. The
    # --help run stops after the argument parser, once every top-level
    # import has run.
    command = [sys.executable, "-X", "importtime", "-m", entry, "--help"]
    result = subprocess.run(command, cwd=root, capture_output=True, text=True,
                            env=dict(os.environ, PYTHONPATH=root, PYTHONDONTWRITEBYTECODE="1"))
    if result.returncode != 0:
        raise RuntimeError(f"{' '.join(command[1:])} exited with {result.returncode}: {result.stderr[-2000:]}")
    names = {entry}
    for line in result.stderr.splitlines():
        match = IMPORT_TIME.match(line)
        if match and (match.group(2) == package or match.group(2).startswith(package + ".")):
            names.add(match.group(2))
    return names


def lazy_imports(root, path, name, package):
    # Imports inside functions run only on some paths, so read them from the
    # source of every traced module as well
    with open(os.path.join(root, path)) as handle:
        tree = ast.parse(handle.read(), path)
    base = name.split(".")[:-1] if not path.endswith("__init__.py") else name.split(".")
    found = set()
    for node in ast.walk(tree):
        if isinstance(node, ast.Import):
            found.update(alias.name for alias in node.names)
        elif isinstance(node, ast.ImportFrom):
            if node.level:
                parent = base[: len(base) - node.level + 1]
                module = ".".join(parent + ([node.module] if node.module else []))
            else:
                module = node.module or ""
            found.add(module)
            found.update(f"{module}.{alias.name}" for alias in node.names)
    return {module for module in found if module == package or module.startswith(package + ".")}


def imported_files(root, entry):
    package = entry.split(".")[0]
    names = traced_modules(root, entry, package)
    files = {}
    pending = sorted(names)
    while pending:
        name = pending.pop()
        path = module_file(root, name)
        if path is None:
            # A name from "from package import constant" is no module
            continue
        if path in files.values():
            continue
        files[name] = path
        for module in lazy_imports(root, path, name, package):
            if module not in files and module not in pending:
                pending.append(module)
    return files


def sha256(path):
    with open(path, "rb") as handle:
        return hashlib.sha256(handle.read()).hexdigest()


def main():
    parser = argparse.ArgumentParser(description="Judge whether a model run record still covers the model sources")
    parser.add_argument("record", help="sha256sum list kept with the record")
    parser.add_argument("--entry", default="model.quality", help="module the record's runs start (model.quality)")
    parser.add_argument("--root", default=ROOT, help="tree holding the model sources")
    args = parser.parse_args()

    try:
        listed = read_record(args.record)
    except (OSError, ValueError) as error:
        print(f"model_record: FAIL, {error}")
        return UNJUDGED
    print(f"model_record: {len(listed)} files listed in {args.record}")

    # Compare exactly the listed files
    changed = []
    for path, digest in sorted(listed.items()):
        full = os.path.join(args.root, path)
        if not os.path.exists(full):
            print(f"model_record: FAIL, {path} is listed but missing")
            return UNJUDGED
        if sha256(full) != digest:
            changed.append(path)
            print(f"model_record: {path} differs from the record")
    print(f"model_record: {len(listed) - len(changed)} of {len(listed)} listed files match")

    # Trace what the entry imports and require every such file to be listed
    try:
        files = imported_files(args.root, args.entry)
    except (RuntimeError, OSError, SyntaxError) as error:
        print(f"model_record: FAIL, the import trace did not run: {error}")
        return UNJUDGED
    print(f"model_record: python3 -m {args.entry} imports {', '.join(sorted(files.values()))}")
    unlisted = sorted(path for path in files.values() if path not in listed)
    for path in unlisted:
        print(f"model_record: FAIL, {path} is imported by {args.entry} but not listed in the record")
    unused = sorted(set(listed) - set(files.values()))
    if unused:
        print(f"model_record: listed but not imported by {args.entry}: {', '.join(unused)}")

    if unlisted:
        return UNJUDGED
    if changed:
        print("model_record: the record does not stand")
        return CHANGED
    print("model_record: the record stands")
    return STANDS


if __name__ == "__main__":
    sys.exit(main())
