#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# check_no_64x256.py  No level or view uses the withdrawn macro
# -----------------------------------------------------------------------------
import gzip
import pathlib
import re
import sys

WITHDRAWN = "fakeram7_64x256"
NAME = re.escape(WITHDRAWN)

# Patterns by view
PATTERNS = {
    "netlist": re.compile(rf"^\s*{NAME}\s+(#|\\?[\w\[\]\.$]+\s*\()", re.M),
    "def":     re.compile(rf"^\s*-\s+\S+\s+{NAME}\b", re.M),
    "lef":     re.compile(rf"^\s*MACRO\s+{NAME}\b", re.M),
    "liberty": re.compile(rf"\bcell\s*\(\s*\"?{NAME}\"?\s*\)"),
    "list":    re.compile(rf"\b{NAME}\b"),
}

SUFFIXES = {
    ".v": "netlist", ".sv": "netlist", ".vg": "netlist",
    ".def": "def", ".lef": "lef", ".lib": "liberty",
}


def view_of(path):
    suffixes = [s for s in path.suffixes if s != ".gz"]
    return SUFFIXES.get(suffixes[-1] if suffixes else "", "list")


def read_text(path):
    opener = gzip.open if path.suffix == ".gz" else open
    with opener(path, "rt", errors="replace") as handle:
        return handle.read()


def files_under(argument):
    path = pathlib.Path(argument)
    if path.is_dir():
        return sorted(p for p in path.rglob("*") if p.is_file())
    if path.is_file():
        return [path]
    raise FileNotFoundError(argument)


def main(arguments):
    if not arguments:
        print("usage: check_no_64x256.py FILE_OR_FOLDER ...", file=sys.stderr)
        return 2

    failures = 0
    checked = 0
    for argument in arguments:
        try:
            paths = files_under(argument)
        except FileNotFoundError:
            print(f"FAIL {argument}: missing")
            failures += 1
            continue
        for path in paths:
            if path.suffix.lower() in (".gds", ".oas", ".odb"):
                continue
            view = view_of(path)
            text = read_text(path)
            checked += 1
            for match in PATTERNS[view].finditer(text):
                line = text.count("\n", 0, match.start()) + 1
                print(f"FAIL {path}:{line}: {view} names {WITHDRAWN}")
                failures += 1
            # A list or a LEF may also name the view file itself.
            if view in ("lef", "list") and re.search(rf"{NAME}\.(lef|lib|gds|v|sv)\b", text):
                print(f"FAIL {path}: lists a {WITHDRAWN} view")
                failures += 1

    if checked == 0:
        print("FAIL no file was checked")
        return 1
    if failures:
        print(f"check_no_64x256: {failures} finding(s) in {checked} file(s)")
        return 1
    print(f"check_no_64x256: PASS, {checked} file(s)")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
