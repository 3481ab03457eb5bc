#!/usr/bin/env python3
"""Write a flow stage's content key, and touch the file only when the key changes.

make compares the key's date with the stage's stamp, so a stage reruns when
the content of its inputs changes, never because a file was only touched.
"""
import argparse
import hashlib
import pathlib
import re
import sys


def config_sections(path, names):
    # settings are grouped by stage under a bare lower-case label; the lines
    # above the first label belong to every stage
    sections = {"": []}
    current = ""
    for line in pathlib.Path(path).read_text().splitlines():
        if re.fullmatch(r"# [a-z][a-z ]*", line):
            current = line[2:]
            sections.setdefault(current, [])
        elif line.strip():
            sections[current].append(line)
    missing = [name for name in names if name not in sections]
    if missing:
        sys.exit(f"stage_key: {path} has no section {', '.join(missing)}")
    return "\n".join("\n".join(sections[name]) for name in [""] + names)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("key")
    parser.add_argument("--files", nargs="*", default=[])
    parser.add_argument("--config")
    parser.add_argument("--sections", nargs="*", default=[])
    parser.add_argument("--text", default="")
    parser.add_argument("--after", nargs="*", default=[])
    args = parser.parse_args()

    digest = hashlib.sha256()
    for name in sorted(set(args.files)):
        path = pathlib.Path(name)
        if not path.is_file():
            sys.exit(f"stage_key: input {name} is missing")
        digest.update(name.encode() + b"\0" + hashlib.sha256(path.read_bytes()).digest())
    if args.config:
        digest.update(config_sections(args.config, args.sections).encode())
    digest.update(args.text.encode())
    for name in args.after:
        digest.update(pathlib.Path(name).read_bytes())

    key = pathlib.Path(args.key)
    value = digest.hexdigest() + "\n"
    if not key.exists() or key.read_text() != value:
        key.parent.mkdir(parents=True, exist_ok=True)
        key.write_text(value)


if __name__ == "__main__":
    main()
