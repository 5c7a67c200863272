#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# update_files.py : RTL file list of cgh.json in compile order
# ----------------------------------------------------------------------------
import json
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
DESIGN = ROOT / "designs" / "cgh.json"


def code(path):
    text = path.read_text()
    return re.sub(r"//[^\n]*|/\*.*?\*/", " ", text, flags=re.S)


# Packages first, then every module that the top reaches, each after the
# modules that it instantiates
def main():
    design = json.loads(DESIGN.read_text())
    sources = {path: code(path) for path in sorted((ROOT / "rtl").glob("*.sv"))}
    defines = {}
    for path, text in sources.items():
        for name in re.findall(r"\b(?:module|package)\s+(\w+)", text):
            defines[name] = path

    def needs(path):
        words = set(re.findall(r"\b\w+\b", sources[path]))
        own = set(re.findall(r"\b(?:module|package)\s+(\w+)", sources[path]))
        return [defines[name] for name in sorted(words - own) if name in defines]

    ordered, visiting = [], set()

    def visit(path):
        if path in ordered:
            return
        if path in visiting:
            sys.exit(f"update_files: instantiation loop through {path.name}")
        visiting.add(path)
        for other in needs(path):
            visit(other)
        visiting.discard(path)
        ordered.append(path)

    visit(defines[design["top"]])
    packages = [path for path in ordered if re.search(r"\bpackage\b", sources[path])]
    files = [str(path.relative_to(ROOT)) for path in packages + [path for path in ordered if path not in packages]]

    if "--check" in sys.argv:
        if files != design["files"]:
            sys.exit("update_files: designs/cgh.json lists other RTL files than rtl/ holds; run designs/update_files.py")
        return
    design["files"] = files
    DESIGN.write_text(json.dumps(design, indent=2) + "\n")


if __name__ == "__main__":
    main()
