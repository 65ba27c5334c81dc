import argparse
import re
import shutil
import sys
import tomllib
from pathlib import Path

# A mode's file sources the level's common constraints by a path relative to
# itself, and those source the sign-off helper by its absolute path.
RELATIVE = re.compile(r"^\s*source\s+\[file join \[file dirname \[info script\]\] (\S+?)\]\s*$", re.M)
ABSOLUTE = re.compile(r"^\s*source\s+(/\S+)\s*$", re.M)


def sourced(path, found, outside):
    if path in found:
        return
    if not path.is_file():
        sys.exit(f"mode constraints: {path} cannot be read")
    found.append(path)
    text = path.read_text()
    for line in re.findall(r"^\s*source\b.*$", text, re.M):
        relative = RELATIVE.match(line)
        absolute = ABSOLUTE.match(line)
        if relative:
            sourced(path.parent / relative[1], found, outside)
        elif absolute:
            outside.add(absolute[1])
        else:
            sys.exit(f"mode constraints: {path} sources a file that is not resolved: {line.strip()}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("config", help="a level's sign-off configuration")
    parser.add_argument("folder", help="where the constraints are copied")
    args = parser.parse_args()

    modes = tomllib.loads(Path(args.config).read_text()).get("mode", [])
    if not modes or not all(mode.get("sdc") for mode in modes):
        sys.exit(f"mode constraints: {args.config} names no constraints for a mode")
    found = []
    outside = set()
    for mode in modes:
        for name in mode["sdc"]:
            sourced(Path(name), found, outside)

    folder = Path(args.folder)
    folder.mkdir(parents=True, exist_ok=True)
    for path in found:
        if (folder / path.name).exists():
            sys.exit(f"mode constraints: two files named {path.name}")
        shutil.copy(path, folder / path.name)
    print(f"mode constraints: {' '.join(mode['name'] for mode in modes)} from {len(found)} files copied to {folder}: "
          f"{' '.join(path.name for path in found)}; sourced from outside the repository: {' '.join(sorted(outside)) or 'none'}")


if __name__ == "__main__":
    main()
