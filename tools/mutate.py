#!/usr/bin/env python3
import argparse
import random
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
TARGETS = ROOT / "tests/cases/mutation_targets.tsv"
TABLE = ROOT / "tests/cases/mutants.tsv"
COLUMNS = ["id", "file", "line", "operator", "original", "mutated", "check", "note"]


def _swap(pattern, replacement):
    def apply(text):
        match = re.search(pattern, text)
        if not match:
            return None
        return text[:match.start()] + match.expand(replacement) + text[match.end():]
    return apply


def _increment(text):
    for match in re.finditer(r"(?<!['\w.])(\d+)(?![\w.'])", text):
        value = int(match.group(1))
        return text[:match.start()] + str(value + 1) + text[match.end():]
    return None


def _halve_frequency(text):
    match = re.search(r"(FREQUENCY\s+(?:PORT|NET)\s+\"[^\"]+\"\s+)([\d.]+)(\s*MHZ)", text, re.I)
    if not match:
        return None
    value = float(match.group(2)) / 2
    return text[:match.start()] + f"{match.group(1)}{value:g}{match.group(3)}" + text[match.end():]


def _move_site(text):
    match = re.search(r"(LOCATE\s+COMP\s+\"[^\"]+\"\s+SITE\s+\")([A-Z]+)(\d+)(\")", text)
    if not match:
        return None
    number = int(match.group(3))
    moved = number + 1 if number < 20 else number - 1
    return text[:match.start()] + f"{match.group(1)}{match.group(2)}{moved}{match.group(4)}" + text[match.end():]


OPERATORS = {
    "equality_flip": _swap(r"(?<![=!<>])==(?!=)", "!="),
    "inequality_flip": _swap(r"!=(?!=)", "=="),
    "and_to_or": _swap(r"&&", "||"),
    "or_to_and": _swap(r"\|\|", "&&"),
    "plus_to_minus": _swap(r"(?<=\w|\)|\]) \+ (?=[\w(])", " - "),
    "minus_to_plus": _swap(r"(?<=\w|\)|\]) - (?=[\w(])", " + "),
    "bit_flip_one": _swap(r"1'b1", "1'b0"),
    "bit_flip_zero": _swap(r"1'b0", "1'b1"),
    "constant_plus_one": _increment,
    "frequency_halved": _halve_frequency,
    "site_moved": _move_site,
}

RTL_OPERATORS = [name for name in OPERATORS if name not in ("frequency_halved", "site_moved")]
CONSTRAINT_OPERATORS = ["frequency_halved", "site_moved"]


def read_tsv(path):
    if not path.exists():
        return []
    lines = path.read_text().splitlines()
    header = lines[0].split("\t")
    return [dict(zip(header, line.split("\t"))) for line in lines[1:] if line.strip()]


def write_table(rows):
    with TABLE.open("w") as out:
        out.write("\t".join(COLUMNS) + "\n")
        for row in rows:
            out.write("\t".join(str(row.get(column, "")) for column in COLUMNS) + "\n")


def candidate_lines(path, operators):
    found = []
    in_block_comment = False
    for number, line in enumerate(path.read_text().splitlines(), start=1):
        code = line
        if in_block_comment:
            if "*/" not in code:
                continue
            code = code.split("*/", 1)[1]
            in_block_comment = False
        if "/*" in code:
            in_block_comment = "*/" not in code.split("/*", 1)[1]
            code = code.split("/*", 1)[0]
        code = code.split("//", 1)[0]
        if path.suffix == ".lpf":
            code = code.split("#", 1)[0]
        if not code.strip() or re.match(r"\s*(localparam|parameter|`|import|module|input|output|logic \[)", code):
            continue
        for name in operators:
            mutated = OPERATORS[name](code)
            if mutated is not None and mutated != code:
                found.append((number, name, line, line.replace(code, mutated, 1)))
    return found


def draw(count, seed, kind):
    targets = [row for row in read_tsv(TARGETS) if row["kind"] == kind]
    if not targets:
        sys.exit(f"mutate: no targets of kind {kind} in {TARGETS.relative_to(ROOT)}")
    rows = read_tsv(TABLE)
    taken = {(row["file"], row["line"]) for row in rows}
    generator = random.Random(seed)
    operators = CONSTRAINT_OPERATORS if kind == "constraint" else RTL_OPERATORS
    added = 0
    attempts = 0
    while added < count:
        attempts += 1
        if attempts > 1000:
            sys.exit("mutate: no more candidate lines")
        target = generator.choice(targets)
        candidates = candidate_lines(ROOT / target["file"], operators)
        candidates = [c for c in candidates if (target["file"], str(c[0])) not in taken]
        if not candidates:
            continue
        number, name, original, mutated = generator.choice(candidates)
        row = {
            "id": f"m{len(rows) + 1:03d}",
            "file": target["file"],
            "line": number,
            "operator": name,
            "original": original.strip(),
            "mutated": mutated.strip(),
            "check": target["check"],
            "note": "",
        }
        rows.append(row)
        taken.add((target["file"], str(number)))
        added += 1
        print(f"{row['id']} {row['file']}:{number} {name}")
    write_table(rows)


def copy_tree(destination):
    if destination.exists():
        shutil.rmtree(destination)
    files = subprocess.run(["git", "ls-files"], cwd=ROOT, capture_output=True, text=True, check=True).stdout.split()
    for name in files:
        source = ROOT / name
        if source.is_file():
            target = destination / name
            target.parent.mkdir(parents=True, exist_ok=True)
            shutil.copy2(source, target)
    (destination / "build").mkdir()


def run(ids, timeout, jobs):
    rows = read_tsv(TABLE)
    if not rows:
        sys.exit("mutate: the table is empty")
    if ids:
        rows = [row for row in rows if row["id"] in ids]
    work = ROOT / "build/mutants"
    work.mkdir(parents=True, exist_ok=True)
    pending = []
    results = {}
    moved = {}
    for row in rows:
        if row["note"].startswith("equivalent"):
            results[row["id"]] = "equivalent (listed)"
            continue
        path = ROOT / row["file"]
        lines = path.read_text().splitlines(keepends=True) if path.exists() else []
        index = int(row["line"]) - 1
        if index >= len(lines) or lines[index].strip() != row["original"]:
            # a line that moved is still the same mutant when its text occurs exactly once
            found = [i for i, line in enumerate(lines) if line.strip() == row["original"]]
            if len(found) != 1:
                results[row["id"]] = "line gone"
                continue
            index = found[0]
            moved[row["id"]] = index + 1
        copy = work / row["id"]
        copy_tree(copy)
        ending = "\n" if lines[index].endswith("\n") else ""
        indent = lines[index][:len(lines[index]) - len(lines[index].lstrip())]
        lines[index] = indent + row["mutated"] + ending
        (copy / row["file"]).write_text("".join(lines))
        pending.append((row, copy))

    running = []
    while pending or running:
        while pending and len(running) < jobs:
            row, copy = pending.pop(0)
            log = open(copy / "check.log", "w")
            process = subprocess.Popen(row["check"], shell=True, cwd=copy, stdout=log, stderr=subprocess.STDOUT)
            running.append((row, process, time.time(), log))
        for item in list(running):
            row, process, started, log = item
            status = process.poll()
            if status is None and time.time() - started > timeout:
                process.kill()
                status = "timeout"
            if status is None:
                continue
            log.close()
            running.remove(item)
            if status == "timeout":
                results[row["id"]] = "timeout"
            else:
                results[row["id"]] = "caught" if status != 0 else "MISSED"
        time.sleep(1)

    missed = 0
    for row in read_tsv(TABLE):
        if row["id"] not in results:
            continue
        result = results[row["id"]]
        where = f" (moved to line {moved[row['id']]})" if row["id"] in moved else ""
        print(f"{row['id']}  {result:20s} {row['file']}:{row['line']} {row['operator']}{where}")
        if result in ("MISSED", "timeout", "line gone"):
            missed += 1
    caught = sum(1 for result in results.values() if result == "caught")
    print(f"{caught} caught, {missed} missed")
    if caught < 3:
        print("mutate: fewer than three planted faults ran and were caught")
        return 1
    return 1 if missed else 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    drawing = commands.add_parser("draw")
    drawing.add_argument("--count", type=int, default=1)
    drawing.add_argument("--seed", type=int, required=True)
    drawing.add_argument("--kind", choices=["rtl", "constraint", "flow"], default="rtl")
    running = commands.add_parser("run")
    running.add_argument("ids", nargs="*")
    running.add_argument("--timeout", type=int, default=900)
    running.add_argument("--jobs", type=int, default=4)
    arguments = parser.parse_args()
    if arguments.command == "draw":
        draw(arguments.count, arguments.seed, arguments.kind)
        return 0
    return run(arguments.ids, arguments.timeout, arguments.jobs)


if __name__ == "__main__":
    sys.exit(main())
