#!/usr/bin/env python3
import argparse
import hashlib
import random
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
TABLE = ROOT / "tests/faults/table.tsv"
HEADER = "id\tgroup\tfile\toperator\toriginal\tmutated\tbuild\tcheck"

OPERATORS = [
    ("relational", re.compile(r"(?<= )(<=|>=|<|>)(?= )"), {"<": ">=", ">": "<=", "<=": ">", ">=": "<"}),
    ("arithmetic", re.compile(r"(?<=[\w)\]] )([+\-])(?= [\w(])"), {"+": "-", "-": "+"}),
    ("logical", re.compile(r"(&&|\|\|)"), {"&&": "||", "||": "&&"}),
    ("constant", re.compile(r"(?<![\w.])(\d+\.\d+|\d+)(?![\w.])"), None),
    ("delete", re.compile(r"^(\s*\S.*)$"), None),
]


def mutate(line, operator):
    name, pattern, swap = operator
    match = pattern.search(line)
    if not match:
        return None
    token = match.group(1)
    if name == "delete":
        return "(deleted)"
    if swap:
        replacement = swap[token]
    elif "." in token:
        replacement = repr(round(float(token) * 2.0 + 0.5, 3))
    else:
        replacement = str(int(token) * 2 + 1)
    return line[: match.start(1)] + replacement + line[match.end(1):]


def candidates(files, skip):
    for path in files:
        for text in (ROOT / path).read_text().splitlines():
            stripped = text.strip()
            if not stripped or stripped.startswith(("#", "//", "use ", "mod ", "package ")):
                continue
            if skip.search(stripped):
                continue
            yield path, text


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--group", required=True)
    parser.add_argument("--files", nargs="+", required=True)
    parser.add_argument("--build", required=True)
    parser.add_argument("--check", required=True)
    parser.add_argument("--operators", default="relational,arithmetic,logical,constant")
    parser.add_argument("--seed", type=int, required=True)
    arguments = parser.parse_args()

    allowed = [op for op in OPERATORS if op[0] in arguments.operators.split(",")]
    skip = re.compile(r"(eprintln|println|puts|error|assert|format!|->|=>\s*$)")
    pool = []
    for path, text in candidates(arguments.files, skip):
        for operator in allowed:
            mutated = mutate(text, operator)
            if mutated is not None and mutated != text:
                pool.append((path, operator[0], text, mutated))
                break
    if not pool:
        sys.exit("draw: no line fits any operator")

    pool.sort(key=lambda row: hashlib.sha256("\t".join(row).encode()).hexdigest())
    path, operator, original, mutated = random.Random(arguments.seed).choice(pool)

    # rows are only ever appended, never redrawn
    rows = TABLE.read_text().splitlines()[1:] if TABLE.exists() else []
    number = len(rows) + 1
    rows.append("\t".join([f"F{number}", arguments.group, path, operator,
                           original, mutated, arguments.build, arguments.check]))
    TABLE.write_text("\n".join([HEADER] + rows) + "\n")
    print(f"F{number} {path}: {operator}\n  - {original.strip()}\n  + {mutated.strip()}")


if __name__ == "__main__":
    main()
