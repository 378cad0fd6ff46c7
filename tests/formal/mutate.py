#!/usr/bin/env python3
"""Write the mutated copy of one RTL module that a formal case describes."""
import re
import shlex
import sys
from pathlib import Path

KEYS = ("proof", "file", "line", "from", "to", "expect")


def read_case(path):
    fields = {}
    for number, text in enumerate(path.read_text().splitlines(), 1):
        text = text.strip()
        if not text or text.startswith("#"):
            continue
        key, separator, value = text.partition("=")
        if not separator:
            sys.exit(f"{path}:{number}: expected 'key = value'")
        fields[key.strip()] = value.strip()
    missing = [key for key in KEYS if key not in fields]
    if missing:
        sys.exit(f"{path}: missing {', '.join(missing)}")
    if fields["expect"] not in ("equivalent", "different"):
        sys.exit(f"{path}: expect must be 'equivalent' or 'different'")
    return fields


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: mutate.py CASE OUT_DIR")
    case_path = Path(sys.argv[1])
    out_dir = Path(sys.argv[2])
    case = read_case(case_path)

    # The change must still match the frozen line exactly once
    source = Path(case["file"])
    lines = source.read_text().split("\n")
    index = int(case["line"]) - 1
    if not 0 <= index < len(lines) or lines[index].count(case["from"]) != 1:
        sys.exit(f"{case_path}: line {case['line']} of {source} does not hold '{case['from']}' exactly once")
    lines[index] = lines[index].replace(case["from"], case["to"])

    # Renamed module, so that both copies can be read together
    module = source.stem
    text, renamed = re.subn(rf"^module {module}\b", f"module {module}_mutant", "\n".join(lines), flags=re.M)
    if renamed != 1:
        sys.exit(f"{case_path}: {source} does not declare module {module} once")

    out_dir.mkdir(parents=True, exist_ok=True)
    mutant = out_dir / f"{module}_mutant.v"
    mutant.write_text(text)

    settings = {
        "proof": case["proof"],
        "expect": case["expect"],
        "parameters": case.get("parameters", ""),
        "depth": case.get("depth", ""),
        "mutant": str(mutant),
    }
    for key, value in settings.items():
        print(f"{key}={shlex.quote(value)}")


if __name__ == "__main__":
    main()
