#!/usr/bin/env python3
"""Mutants of the rank limit RTL."""

import argparse
import concurrent.futures
import csv
import difflib
import json
import os
import re
import shutil
import signal
import subprocess
import sys
import threading
import time

NAME = "max-rank-mutants"
TREE_PARTS = ["rtl", "tb", "tests", "views", "design.json"]
DEFAULT_EXTRA_RUNS = ["axi", "workload"]

OPERATORS = {
    "relational": "< to <=, > to >=, == to !=, != to ==",
    "constant": "a sized literal moved by one within its width, where it is compared against "
                "(< only down, > only up, because the other way repeats the relational mutant), "
                "is a field of a concatenation, or is the whole right side of a non-reset assignment",
    "swap": "the two arms of ?: swapped",
    "slice": "a constant part-select moved one bit up and to bit 0 (or, at bit 0, to the next field "
             "of its width) inside the declared width; an indexed part-select [expression +: w] fixed to [0 +: w]",
    "logical": "&& to ||, || to &&",
    "invert": "an if condition negated, unless it is one comparison (the relational mutant covers it); "
              "a bare signal operand of && or || negated",
    "zero": "the right side of a non-reset flop assignment replaced by '0",
    "reset": "a reset assignment removed",
    "reduction": "a unary reduction | to &, & to |",
}

TOKEN = re.compile(r"\d+'[sS]?[bBoOdDhH][0-9a-fA-F_xXzZ]+|'[01xXzZ]|[A-Za-z_]\w*|\d+"
                   r"|<=|>=|==|!=|&&|\|\||\+:|-:|\S")
LITERAL = re.compile(r"(\d+)'([bBdDhH])([0-9a-fA-F_]+)")
SKIPPED_LINE = re.compile(r"^\s*(input|output|inout|logic|wire|reg|bit|localparam|parameter|typedef|genvar|for)\b")
CONNECTION = re.compile(r"^\s*\.\w+\s*\(")
ASSIGNMENT = re.compile(r"^(?P<indent>\s*)(?P<label>[\w']+\s*:\s*(?!=))?(?P<assign>assign\s+)?"
                        r"(?P<target>[A-Za-z_][\w.]*(?:\s*\[[^\]]*\])*)\s*(?P<kind><=|=)\s*(?P<value>.*?)\s*;\s*$")
RESET_CONDITION = re.compile(r"\bif\s*\(\s*!?\s*\w*(rst|reset)\w*\s*\)")
RELATIONAL = re.compile(r"(?<![<>=!\-])(==|!=|<|>)(?![<>=])")
LOGICAL = re.compile(r"&&|\|\|")
PART_SELECT = re.compile(r"\b(\w+)\s*\[(\d+):(\d+)\]")
INDEXED_SELECT = re.compile(r"\[([^\[\]]*?[A-Za-z_][^\[\]]*?)\s*\+:\s*(\d+)\]")
IF_OPENING = re.compile(r"^\s*(?:end\s+)?(?:else\s+)?if\s*\(")

print_lock = threading.Lock()


class MutantError(Exception):
    pass


def say(text):
    with print_lock:
        print(text, flush=True)


# patch reading

def read_patch(path):
    added = []
    target = None
    new_line = 0
    removed_block = []
    added_block = []

    def close_block():
        for entry in added_block:
            entry["old"] = best_match(entry["text"], removed_block)
        removed_block.clear()
        added_block.clear()

    with open(path, encoding="utf-8") as stream:
        for raw in stream:
            text = raw.rstrip("\n")
            if text.startswith("diff ") or text.startswith("--- "):
                close_block()
                continue
            if text.startswith("+++ "):
                close_block()
                name = text[4:].split("\t")[0].strip()
                target = None if name == "/dev/null" else name.split("/", 1)[1] if "/" in name else name
                continue
            match = re.match(r"^@@ -\d+(?:,\d+)? \+(\d+)(?:,\d+)? @@", text)
            if match:
                close_block()
                new_line = int(match.group(1))
                continue
            if target is None or text.startswith("\\"):
                continue
            if text.startswith("+"):
                entry = {"file": target, "line": new_line, "text": text[1:], "old": None}
                added.append(entry)
                added_block.append(entry)
                new_line += 1
            elif text.startswith("-"):
                if added_block:
                    close_block()
                removed_block.append(text[1:])
            else:
                close_block()
                new_line += 1
    close_block()
    return added


def best_match(text, candidates):
    best, best_ratio = None, 0.5
    for candidate in candidates:
        ratio = difflib.SequenceMatcher(None, candidate.strip(), text.strip(), autojunk=False).ratio()
        if ratio > best_ratio:
            best, best_ratio = candidate, ratio
    return best


def tokens(text):
    return [(match.group(0), match.start(), match.end()) for match in TOKEN.finditer(text)]


def changed_spans(old, new):
    if old is None:
        return [(0, len(new))]
    old_tokens = [token[0] for token in tokens(old)]
    new_tokens = tokens(new)
    matcher = difflib.SequenceMatcher(None, old_tokens, [token[0] for token in new_tokens], autojunk=False)
    spans = []
    for tag, _, _, start, end in matcher.get_opcodes():
        if tag in ("replace", "insert") and end > start:
            spans.append((new_tokens[start][1], new_tokens[end - 1][2]))
    return spans


# line classification

def code_part(text):
    return text.split("//", 1)[0].rstrip()


def unsynthesized_lines(lines):
    skipped = set()
    inside = False
    for number, text in enumerate(lines, 1):
        if "translate_off" in text:
            inside = True
        if inside:
            skipped.add(number)
        if "translate_on" in text:
            inside = False
    return skipped


def in_reset_branch(lines, number):
    text = lines[number - 1]
    indent = len(text) - len(text.lstrip())
    for previous in range(number - 2, -1, -1):
        line = lines[previous]
        if not line.strip():
            continue
        if len(line) - len(line.lstrip()) < indent:
            return bool(RESET_CONDITION.search(line))
    return False


def declared_width(file_text, name):
    match = re.search(r"^\s*(?:(?:input|output|inout)\s+)?(?:logic|wire|reg|bit)\s*(?:signed\s*)?"
                      r"\[\s*(\d+)\s*:\s*0\s*\]\s*" + re.escape(name) + r"\b", file_text, re.M)
    return int(match.group(1)) + 1 if match else None


def closing_paren(text, opening):
    depth = 0
    for index in range(opening, len(text)):
        if text[index] == "(":
            depth += 1
        elif text[index] == ")":
            depth -= 1
            if depth == 0:
                return index
    return None


def top_level(text, pattern):
    depth = 0
    for index, character in enumerate(text):
        if character in "([{":
            depth += 1
        elif character in ")]}":
            depth -= 1
        elif depth == 0 and re.match(pattern, text[index:]):
            return index
    return None


def literal_value(base, digits):
    return int(digits.replace("_", ""), {"b": 2, "d": 10, "h": 16}[base.lower()])


def literal_text(width, base, value):
    base = base.lower()
    if base == "b":
        return f"{width}'b{value:b}"
    if base == "h":
        return f"{width}'h{value:x}"
    return f"{width}'d{value}"


# mutation sites of one added line

def line_mutants(entry, lines, file_text):
    text = lines[entry["line"] - 1]
    code = code_part(text)
    spans = changed_spans(entry["old"], text)
    sites = []

    def add(operator, start, end, replacement, anchor=None):
        left, right = anchor or (start, end)
        if any(left < span_end and right > span_start for span_start, span_end in spans):
            sites.append((operator, start, end, replacement))

    assignment = ASSIGNMENT.match(code)
    reset = assignment is not None and in_reset_branch(lines, entry["line"])
    value_start = assignment.start("value") if assignment else 0
    target_end = assignment.end("target") if assignment else 0
    continuous = assignment is not None and assignment.group("assign") is not None

    # reset assignment removed
    if reset:
        add("reset", 0, len(code), None)
        return sites

    # relational operators
    swaps = {"<": "<=", ">": ">=", "==": "!=", "!=": "=="}
    for match in RELATIONAL.finditer(code):
        if match.start() >= target_end:
            add("relational", match.start(), match.end(), swaps[match.group(1)])

    # constants moved by one
    for match in LITERAL.finditer(code):
        width, base, digits = int(match.group(1)), match.group(2), match.group(3)
        value = literal_value(base, digits)
        before = code[:match.start()].rstrip()
        after = code[match.end():].lstrip()
        if not before.strip() and after.startswith(":"):
            continue
        if assignment and assignment.group("label") and match.end() <= assignment.end("label"):
            continue
        steps = []
        comparison = re.search(r"(==|!=|<|>)$", before)
        if comparison and not before.endswith(("<=", ">=")):
            steps = {"<": [-1], ">": [1]}.get(comparison.group(1), [-1, 1])
        elif before.endswith(("{", ",")) and after.startswith(("}", ",")):
            steps = [1, -1]
        elif assignment and assignment.group("value") == match.group(0):
            steps = [1, -1]
        for step in steps:
            if 0 <= value + step < 2 ** width:
                add("constant", match.start(), match.end(), literal_text(width, base, value + step))

    # arms of ?: swapped
    if assignment:
        value = assignment.group("value")
        question = top_level(value, r"\?")
        colon = top_level(value, r":") if question is not None else None
        if question is not None and colon is not None and colon > question:
            condition = value[:question].rstrip()
            first = value[question + 1:colon].strip()
            second = value[colon + 1:].strip()
            add("swap", value_start, value_start + len(value), f"{condition} ? {second} : {first}",
                (value_start + question, value_start + question + 1))

    # part-selects moved
    for match in PART_SELECT.finditer(code):
        if continuous and match.start() < target_end:
            continue
        high, low = int(match.group(2)), int(match.group(3))
        width = high - low + 1
        declared = declared_width(file_text, match.group(1))
        moves = []
        if declared is not None and high + 1 < declared:
            moves.append((high + 1, low + 1))
        if low > 0:
            moves.append((width - 1, 0))
        elif declared is not None and 2 * width - 1 < declared:
            moves.append((2 * width - 1, width))
        bracket = code.index("[", match.start())
        for new_high, new_low in moves:
            add("slice", bracket, match.end(), f"[{new_high}:{new_low}]")
    for match in INDEXED_SELECT.finditer(code):
        if continuous and match.start() < target_end:
            continue
        add("slice", match.start(), match.end(), f"[0 +: {match.group(2)}]")

    # && and || exchanged
    for match in LOGICAL.finditer(code):
        add("logical", match.start(), match.end(), "||" if match.group(0) == "&&" else "&&")

    # conditions inverted
    opening = IF_OPENING.match(code)
    if opening:
        start = opening.end() - 1
        end = closing_paren(code, start) or len(code)
        condition = code[start + 1:end]
        single = top_level(condition, r"&&|\|\|") is None and RELATIONAL.search(condition)
        if not single:
            keyword = code.index("if")
            add("invert", start + 1, end, f"!({condition})", (keyword, keyword + 2))
    for match in re.finditer(r"(?<=[(&|])\s*([A-Za-z_]\w*)\s*(?=&&|\|\||\))", code):
        neighbours = code[max(0, match.start() - 2):match.start()] + code[match.end():match.end() + 2]
        if "&&" in neighbours or "||" in neighbours:
            add("invert", match.start(1), match.end(1), f"!{match.group(1)}")

    # reduction operators exchanged
    if assignment:
        for match in re.finditer(r"(?:^|(?<=[=(,{?:!~]))\s*([|&])(?=\s*[A-Za-z_(])", assignment.group("value")):
            if match.group(0).strip() and not match.group(0).lstrip().startswith(("||", "&&")):
                start = value_start + match.start(1)
                add("reduction", start, start + 1, "&" if match.group(1) == "|" else "|")

    # flop input tied to zero
    if assignment and assignment.group("kind") == "<=" and not continuous:
        value = assignment.group("value")
        if value not in ("'0", "0") and not re.fullmatch(r"\d+'[bdh]0+", value):
            add("zero", value_start, value_start + len(value), "'0")

    return sites


def excerpt(text, start, end):
    words = [(match.start(), match.end()) for match in re.finditer(r"\S+", text)]
    inside = [index for index, (left, right) in enumerate(words) if left < max(end, start + 1) and right > start]
    if not inside:
        return text.strip()
    first, last = inside[0], inside[-1]

    # widen by one operand each way, then to balanced brackets
    def operator(index):
        return re.fullmatch(r"[=<>!?:&|+*\-]+", text[words[index][0]:words[index][1]]) is not None

    first = max(0, first - 1)
    while first > 0 and operator(first):
        first -= 1
    last = min(len(words) - 1, last + 1)
    while last < len(words) - 1 and operator(last):
        last += 1
    while True:
        snippet = text[words[first][0]:words[last][1]]
        balance = sum(snippet.count(bracket) for bracket in "([{") - sum(snippet.count(bracket) for bracket in ")]}")
        if balance < 0 and first > 0:
            first -= 1
        elif balance > 0 and last < len(words) - 1:
            last += 1
        else:
            return snippet.rstrip(";")


def build_mutants(added, source):
    mutants = []
    checked = {}
    for entry in added:
        path = os.path.join(source, entry["file"])
        if entry["file"] not in checked:
            with open(path, encoding="utf-8") as stream:
                file_text = stream.read()
            lines = file_text.split("\n")
            checked[entry["file"]] = (file_text, lines, unsynthesized_lines(lines))
        file_text, lines, unsynthesized = checked[entry["file"]]
        if entry["line"] > len(lines) or lines[entry["line"] - 1] != entry["text"]:
            raise MutantError(f"{entry['file']}:{entry['line']} does not hold the patch's added line, "
                              f"so the patch is not applied to {source}")
        code = code_part(entry["text"])
        if not code.strip() or entry["line"] in unsynthesized:
            continue
        if SKIPPED_LINE.match(code) or CONNECTION.match(code):
            continue
        for operator, start, end, replacement in line_mutants(entry, lines, file_text):
            text = lines[entry["line"] - 1]
            if replacement is None:
                mutated = ""
                before, after = text.strip(), "(removed)"
            else:
                mutated = text[:start] + replacement + text[end:]
                shift = len(replacement) - (end - start)
                before = excerpt(text, start, end)
                after = excerpt(mutated, start, end + shift)
            mutants.append({
                "file": entry["file"],
                "line": entry["line"],
                "column": start,
                "operator": operator,
                "original": text,
                "mutated": mutated,
                "before": before,
                "after": after,
            })

    # drop repeats and number in a fixed order
    unique = {}
    for mutant in mutants:
        unique.setdefault((mutant["file"], mutant["line"], mutant["mutated"]), mutant)
    ordered = sorted(unique.values(), key=lambda item: (item["file"], item["line"], item["column"],
                                                          item["operator"], item["mutated"]))
    for number, mutant in enumerate(ordered, 1):
        mutant["number"] = number
        if mutant["mutated"] == mutant["original"]:
            raise MutantError(f"mutant {number} at {mutant['file']}:{mutant['line']} changes nothing")
    return ordered


# tree copies and bench runs

def copy_tree(source, destination):
    if os.path.exists(destination):
        shutil.rmtree(destination)
    os.makedirs(destination)
    for part in TREE_PARTS:
        origin = os.path.join(source, part)
        if os.path.isdir(origin):
            shutil.copytree(origin, os.path.join(destination, part), symlinks=True)
        elif os.path.isfile(origin):
            shutil.copy2(origin, os.path.join(destination, part))
        else:
            raise MutantError(f"{origin} is missing")


def apply_mutant(folder, mutant):
    path = os.path.join(folder, mutant["file"])
    with open(path, encoding="utf-8") as stream:
        original = stream.read()
    lines = original.split("\n")
    if lines[mutant["line"] - 1] != mutant["original"]:
        raise MutantError(f"{path}:{mutant['line']} is not the line the mutant was made from")
    lines[mutant["line"] - 1] = mutant["mutated"]
    changed = "\n".join(lines)
    if changed == original:
        raise MutantError(f"mutant {mutant['number']} left {path} unchanged")
    with open(path, "w", encoding="utf-8") as stream:
        stream.write(changed)
    with open(os.path.join(folder, "mutant.txt"), "w", encoding="utf-8") as stream:
        stream.write(f"{mutant['file']}:{mutant['line']} {mutant['operator']}\n"
                     f"- {mutant['original']}\n+ {mutant['mutated']}\n")


def run_bench(folder, runs, timeout):
    log_path = os.path.join(folder, "bench.log")
    environment = dict(os.environ, BUILD_DIR=os.path.join(folder, "bench"))
    command = ["bash", os.path.join(folder, "tests", "run_bench.sh"), *runs]
    with open(log_path, "w", encoding="utf-8") as log:
        process = subprocess.Popen(command, cwd=folder, env=environment, stdout=log,
                                   stderr=subprocess.STDOUT, start_new_session=True)
        try:
            code = process.wait(timeout=timeout)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            return "timeout", []
    with open(log_path, encoding="utf-8", errors="replace") as log:
        output = log.read()

    # keep the logs, drop the model
    shutil.rmtree(os.path.join(folder, "bench", "obj"), ignore_errors=True)

    if "run_bench: the build failed" in output:
        return "does not build", []
    failed = re.findall(r"^run_bench: (\S+)\s+FAIL", output, re.M)
    passed = re.findall(r"^run_bench: (\S+)\s+pass", output, re.M)
    summary = re.search(r"^(\d+) passed, (\d+) failed$", output, re.M)
    if code == 0 and summary and int(summary.group(1)) == len(runs) and sorted(passed) == sorted(runs):
        return "survived", []
    if code != 0 and failed:
        return "killed", failed
    return "bench error", []


def mutant_task(work, source, mutant, runs, timeout):
    folder = os.path.join(work, f"{mutant['number']:03d}")
    copy_tree(source, folder)
    apply_mutant(folder, mutant)
    start = time.monotonic()
    verdict, failed = run_bench(folder, runs, timeout)
    mutant["verdict"] = verdict
    mutant["failed_runs"] = failed
    detail = f" ({', '.join(failed)})" if failed else ""
    say(f"{NAME}: {mutant['number']:03d} {mutant['file']}:{mutant['line']} {mutant['operator']}: "
        f"{mutant['before']}  ->  {mutant['after']}  {verdict}{detail}  {time.monotonic() - start:.0f} s")
    return mutant


# run selection

def bench_runs(source):
    with open(os.path.join(source, "design.json"), encoding="utf-8") as stream:
        design = json.load(stream)
    names = []
    for entry in design.get("bench", {}).get("plusargs", []):
        names += re.findall(r"\+test=(\S+)", str(entry))
    return names


def main():
    parser = argparse.ArgumentParser(
        description="Mutate the RTL lines that the rank limit patch adds and run the bench on each mutant.",
        epilog="operators: " + "; ".join(f"{name}: {text}" for name, text in OPERATORS.items()))
    parser.add_argument("--src", required=True)
    parser.add_argument("--patch", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--jobs", type=int, default=3)
    parser.add_argument("--runs", nargs="+", help="bench runs, by default the rank_ runs with axi and workload")
    parser.add_argument("--timeout", type=int, default=1200, help="seconds per mutant")
    parser.add_argument("--list", action="store_true", help="list the mutants and stop")
    arguments = parser.parse_args()

    started = time.monotonic()
    source = os.path.abspath(arguments.src)
    work = os.path.abspath(arguments.work)

    # choose the runs
    known = bench_runs(source)
    if arguments.runs:
        runs = arguments.runs
        unknown = [name for name in runs if name not in known]
        if unknown:
            raise MutantError(f"runs not in design.json: {', '.join(unknown)}")
    else:
        runs = [name for name in known if name.startswith("rank_") or name in DEFAULT_EXTRA_RUNS]
        if not any(name.startswith("rank_") for name in runs):
            raise MutantError("no rank_ run in the run list")
    say(f"{NAME}: runs {' '.join(runs)}")

    # list the mutants
    added = read_patch(arguments.patch)
    rtl_added = [entry for entry in added if entry["file"].startswith("rtl/")]
    if not rtl_added:
        raise MutantError(f"{arguments.patch} adds no RTL line")
    mutants = build_mutants(rtl_added, source)
    if not mutants:
        raise MutantError(f"no mutant on the {len(rtl_added)} added RTL lines")
    lines = sorted({(mutant["file"], mutant["line"]) for mutant in mutants})
    say(f"{NAME}: {len(mutants)} mutants on {len(lines)} of {len(rtl_added)} added RTL lines")
    if arguments.list:
        for mutant in mutants:
            say(f"{NAME}: {mutant['number']:03d} {mutant['file']}:{mutant['line']} {mutant['operator']}: "
                f"{mutant['before']}  ->  {mutant['after']}")
        return 0

    # clear earlier results
    os.makedirs(work, exist_ok=True)
    for name in os.listdir(work):
        if re.fullmatch(r"\d{3}|base", name):
            shutil.rmtree(os.path.join(work, name))

    # run the unmutated tree
    base = os.path.join(work, "base")
    copy_tree(source, base)
    verdict, failed = run_bench(base, runs, arguments.timeout)
    if verdict != "survived":
        problem = f"fails {', '.join(failed)}" if failed else verdict
        raise MutantError(f"the unmutated tree {problem}, see {base}/bench.log")
    say(f"{NAME}: unmutated tree passes {len(runs)} runs in {time.monotonic() - started:.0f} s")

    # run the mutants
    with concurrent.futures.ThreadPoolExecutor(max_workers=max(1, arguments.jobs)) as pool:
        futures = [pool.submit(mutant_task, work, source, mutant, runs, arguments.timeout) for mutant in mutants]
        for future in futures:
            future.result()

    # write the table
    with open(os.path.join(work, "mutants.csv"), "w", newline="", encoding="utf-8") as stream:
        writer = csv.writer(stream)
        writer.writerow(["number", "file", "line", "operator", "before", "after", "verdict"])
        for mutant in mutants:
            writer.writerow([mutant["number"], mutant["file"], mutant["line"], mutant["operator"],
                             mutant["original"].strip(), mutant["mutated"].strip() or "(removed)",
                             mutant["verdict"]])

    # give the verdict
    built = [mutant for mutant in mutants if mutant["verdict"] != "does not build"]
    killed = [mutant for mutant in built if mutant["verdict"] == "killed"]
    unbuilt = [mutant for mutant in mutants if mutant["verdict"] == "does not build"]
    if unbuilt:
        say(f"{NAME}: does not build: " + ", ".join(f"{mutant['number']:03d}" for mutant in unbuilt))
    say(f"{NAME}: table in {os.path.join(work, 'mutants.csv')}, {time.monotonic() - started:.0f} s in all")
    if built and len(killed) == len(built):
        say(f"{NAME}: PASS {len(killed)} of {len(built)} killed")
        return 0
    survivors = [f"{mutant['number']:03d} {mutant['file']}:{mutant['line']} {mutant['operator']}"
                 + ("" if mutant["verdict"] == "survived" else f" ({mutant['verdict']})")
                 for mutant in built if mutant["verdict"] != "killed"]
    say(f"{NAME}: FAIL {len(killed)} of {len(built)} killed, survivors: " + ("; ".join(survivors) or "none built"))
    return 1


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (MutantError, OSError, ValueError, json.JSONDecodeError) as error:
        print(f"{NAME}: error: {error}", flush=True)
        print(f"{NAME}: FAIL", flush=True)
        sys.exit(1)
