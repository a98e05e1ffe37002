#!/usr/bin/env python3
# Planted faults

import argparse
import concurrent.futures
import csv
import difflib
import fnmatch
import io
import os
import random
import re
import shutil
import subprocess
import sys
import threading
import time
import tokenize

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
TABLE = os.path.join(ROOT, "tests", "mutants.csv")
FIELDS = ["id", "file", "before", "line", "operator", "original", "replacement", "occurrence",
          "check", "ci", "status", "reason", "draw"]
HEADER = "# Planted faults. Rows are appended by scripts/mutants.py draw and never removed.\n"
STATUSES = {"open", "caught", "survived", "equivalent", "removed"}

# Fuzzy anchor limits: the drawn line must still look like itself
MATCH_SCORE = 0.80
MATCH_LINE = 0.70
MATCH_MARGIN = 0.02

# Parts of a check, the cheapest first, with their time limits in seconds
PARTS = {
    "pins": ("python3 flow/pinplan.py --check", 120),
    "flow": ("python3 -m pytest -q -p no:cacheprovider flow/test_flow.py", 600),
    "model": ("python3 -m pytest -q -p no:cacheprovider tests/model", 1200),
    "lint": ("scripts/lint.sh", 600),
    "unit-fft": ("SIMULATORS=verilator sim/unit/run.sh fft", 1800),
    "unit-pair": ("SIMULATORS=verilator sim/unit/run.sh pair", 1800),
    "unit-chain": ("SIMULATORS=verilator sim/unit/run.sh chain", 1800),
    "unit-accumulator": ("SIMULATORS=verilator sim/unit/run.sh accumulator", 1800),
    "unit-solver": ("SIMULATORS=verilator sim/unit/run.sh solver", 1800),
    "unit-builder": ("SIMULATORS=verilator sim/unit/run.sh builder", 1800),
    "unit-track": ("SIMULATORS=verilator sim/unit/run.sh track", 1800),
    "unit-adcspi": ("SIMULATORS=verilator sim/unit/run.sh adcspi", 1800),
    "unit-snapshot": ("SIMULATORS=verilator sim/unit/run.sh snapshot", 1800),
    "unit-flash": ("SIMULATORS=verilator sim/unit/run.sh flash", 1800),
    "unit-linktx": ("SIMULATORS=verilator sim/unit/run.sh linktx", 1800),
    "unit-pattern": ("SIMULATORS=verilator sim/unit/run.sh pattern", 1800),
    "unit-sequencer": ("SIMULATORS=verilator sim/unit/run.sh sequencer", 1800),
    "unit-capture": ("SIMULATORS=verilator sim/unit/run.sh release capture", 1800),
    "top": ("sim/top/run.sh ci", 3600),
    "top-calibration": ("sim/top/run_calibration.sh ci", 3600),
    "top-control": ("sim/top/run_control.sh ci", 3600),
    "synth": ("flow/ci.sh build/flow/ci", 1800),
}

DEFAULT_CHECKS = [
    ("model/*.py", "model"),
    ("flow/*", "pins+flow"),
    ("rtl/chain/fft_*.sv", "lint+unit-fft"),
    ("rtl/chain/pair_*.sv", "lint+unit-pair"),
    ("rtl/chain/coef_bank.sv", "lint+unit-pair"),
    ("rtl/chain/*.sv", "lint+unit-chain"),
    ("rtl/calibration/cal_acc*.sv", "lint+unit-accumulator"),
    ("rtl/calibration/cal_solver*.sv", "lint+unit-solver"),
    ("rtl/calibration/cal_builder.sv", "lint+unit-builder"),
    ("rtl/calibration/cal_track*.sv", "lint+unit-track"),
    ("rtl/control/adc_spi_master.sv", "lint+unit-adcspi"),
    ("rtl/control/snapshot*.sv", "lint+unit-snapshot"),
    ("rtl/control/flash_port.sv", "lint+unit-flash"),
    ("rtl/control/sequencer.sv", "lint+unit-sequencer+top-calibration"),
    ("rtl/control/adc_test_pattern.sv", "lint+unit-pattern+top-control"),
    ("rtl/link/link_tx.sv", "lint+unit-linktx+top-control"),
    ("rtl/control/mmc_regs*.sv", "lint+top-control"),
    ("rtl/capture/capture_release.sv", "lint+unit-capture+top"),
    ("rtl/*.sv", "lint+top"),
]

OPERATORS = {
    "sv": ["cmp_flip", "arith_swap", "const_inc", "const_dec", "logic_swap", "invert", "delete", "clock_swap"],
    "py": ["cmp_flip", "arith_swap", "const_inc", "const_dec", "logic_swap", "invert", "delete"],
    "lpf": ["freq_scale", "io_type", "locate_swap", "attr_drop", "delete"],
}

SV_DECLARATION = re.compile(
    r"^(logic|wire|reg|bit|input|output|inout|parameter|localparam|typedef|module|endmodule|import|"
    r"genvar|integer|int|function|endfunction|task|endtask|package|endpackage|generate|endgenerate|"
    r"`)\b")
SV_KEYWORDS = {"if", "else", "for", "while", "case", "begin", "end", "always", "always_ff",
               "always_comb", "initial", "return", "default"}
PY_KEYWORDS = {"def", "class", "if", "elif", "else", "for", "while", "try", "except", "finally",
               "with", "import", "from", "raise", "assert", "pass", "break", "continue", "global",
               "nonlocal", "lambda", "yield", "del", "async", "await", "match", "case"}

CMP_FLIP = {"==": "!=", "!=": "==", "<": ">=", ">=": "<", ">": "<=", "<=": ">"}
LOGIC_SWAP = {"&&": "||", "||": "&&", "&": "|", "|": "&", "and": "or", "or": "and"}
IO_SWAP = {"LVDS": "LVCMOS25", "LVCMOS33": "LVCMOS25", "LVCMOS25": "LVCMOS33"}
FREQUENCY_FACTOR = 0.9

print_lock = threading.Lock()


def say(text):
    with print_lock:
        print(text, flush=True)


class MutantError(Exception):
    pass


# Source kinds and masking

def kind_of(path):
    if path.endswith((".sv", ".v")):
        return "sv"
    if path.endswith(".py"):
        return "py"
    if path.endswith(".lpf"):
        return "lpf"
    return None


def mask_sv(text):
    out = list(text)
    index = 0
    while index < len(text):
        if text.startswith("//", index):
            end = text.find("\n", index)
            end = len(text) if end < 0 else end
        elif text.startswith("/*", index):
            end = text.find("*/", index)
            end = len(text) if end < 0 else end + 2
        elif text[index] == '"':
            end = index + 1
            while end < len(text) and text[end] not in '"\n':
                end += 2 if text[end] == "\\" else 1
            end = min(end + 1, len(text))
        else:
            index += 1
            continue
        for position in range(index, end):
            if out[position] != "\n":
                out[position] = " "
        index = end
    return "".join(out)


def mask_py(text):
    lines = text.splitlines(keepends=True)
    masked = [list(line) for line in lines]
    single = set()
    try:
        tokens = list(tokenize.generate_tokens(io.StringIO(text).readline))
    except (tokenize.TokenError, SyntaxError) as error:
        raise MutantError(f"cannot tokenize: {error}")
    first_row = None
    for token in tokens:
        if token.type in (tokenize.COMMENT, tokenize.STRING):
            (row, col), (end_row, end_col) = token.start, token.end
            for line in range(row, end_row + 1):
                first = col if line == row else 0
                last = end_col if line == end_row else len(masked[line - 1])
                for position in range(first, last):
                    if masked[line - 1][position] != "\n":
                        masked[line - 1][position] = " "

        # Note the logical lines that sit on one physical line
        if token.type == tokenize.NEWLINE:
            if first_row == token.start[0]:
                single.add(first_row - 1)
            first_row = None
        elif token.type not in (tokenize.NL, tokenize.COMMENT, tokenize.INDENT, tokenize.DEDENT,
                                tokenize.ENCODING, tokenize.ENDMARKER) and first_row is None:
            first_row = token.start[0]
    return ["".join(line).rstrip("\n") for line in masked], single


def mask_lines(path, text):
    kind = kind_of(path)
    lines = text.splitlines()
    if kind == "sv":
        return mask_sv(text).splitlines(), set(range(len(lines)))
    if kind == "py":
        masked, single = mask_py(text)
        return masked + [""] * (len(lines) - len(masked)), single
    if kind == "lpf":
        return [line.split("#", 1)[0] for line in lines], set(range(len(lines)))
    raise MutantError(f"{path}: no operators for this kind of file")


# Operator sites: (start, end, original, replacement) in one line

def binary_before(code, start):
    before = code[:start].rstrip()
    return bool(before) and (before[-1].isalnum() or before[-1] in "_)]'")


def sites_cmp(kind, code):
    found = []
    if kind == "sv":
        pattern = re.compile(r"(?<![=!<>])(==|!=|>=|<(?![<=])|>(?![>=]))(?![=>])")
    else:
        pattern = re.compile(r"(?<![=!<>\-])(==|!=|<=|>=|<(?![<=])|>(?![>=]))(?!=)")
    for match in pattern.finditer(code):
        token = match.group(1)
        if kind == "sv" and token in ("<", ">") and code[match.start() - 1:match.start()] in ("-", "=", "<", ">"):
            continue
        found.append((match.start(), match.end(), token, CMP_FLIP[token]))
    return found


def sites_arith(kind, code):
    found = []
    for match in re.finditer(r"(?<![+\-*])[+\-](?![+\-:>])", code):
        start = match.start()
        if not binary_before(code, start):
            continue
        if re.search(r"\d[eE]$|\d\.[eE]$", code[:start]):
            continue
        token = match.group(0)
        found.append((start, start + 1, token, "-" if token == "+" else "+"))
    return found


def sites_const(kind, code, step):
    found = []
    if kind == "sv":
        for match in re.finditer(r"(?<![\w$])(\d+)'([sS]?)([dDhHbB])([0-9a-fA-F_]+)\b", code):
            width = int(match.group(1))
            base = {"d": 10, "h": 16, "b": 2}[match.group(3).lower()]
            value = int(match.group(4).replace("_", ""), base) + step
            if not 0 <= value < (1 << width):
                continue
            digits = {10: str(value), 16: format(value, "x"), 2: format(value, "b")}[base]
            text = f"{width}'{match.group(2)}{match.group(3)}{digits}"
            found.append((match.start(), match.end(), match.group(0), text))
        for match in re.finditer(r"(?<![\w'.$])\d+(?![\w'.])", code):
            value = int(match.group(0)) + step
            if value >= 0:
                found.append((match.start(), match.end(), match.group(0), str(value)))
    else:
        for match in re.finditer(r"(?<![\w.])\d+(?![\w.])", code):
            value = int(match.group(0)) + step
            found.append((match.start(), match.end(), match.group(0), str(value)))
    return found


def sites_logic(kind, code):
    found = []
    if kind == "py":
        for match in re.finditer(r"\b(and|or)\b", code):
            found.append((match.start(), match.end(), match.group(1), LOGIC_SWAP[match.group(1)]))
        pattern = r"(?<![&|])[&|](?![&|=])"
    else:
        for match in re.finditer(r"&&|\|\|", code):
            found.append((match.start(), match.end(), match.group(0), LOGIC_SWAP[match.group(0)]))
        pattern = r"(?<![&|~^])[&|](?![&|=])"
    for match in re.finditer(pattern, code):
        if binary_before(code, match.start()):
            found.append((match.start(), match.end(), match.group(0), LOGIC_SWAP[match.group(0)]))
    return sorted(found)


def sites_invert(kind, code):
    if kind == "sv":
        match = re.search(r"\b(if|while)\s*\(", code)
        if not match:
            return []
        depth = 0
        for position in range(match.end() - 1, len(code)):
            depth += {"(": 1, ")": -1}.get(code[position], 0)
            if depth == 0:
                inner = code[match.end():position]
                return [(match.end(), position, inner, f"!({inner})")]
        return []
    match = re.match(r"(\s*(?:if|elif|while)\s+)(.+?)(:\s*)$", code)
    if not match or ":" in match.group(2) or "lambda" in match.group(2):
        return []
    inner = match.group(2)
    return [(match.start(2), match.end(2), inner, f"not ({inner})")]


def sites_delete(kind, code, single):
    stripped = code.strip()
    indent = code[:len(code) - len(code.lstrip())]
    if kind == "sv":
        if SV_DECLARATION.match(stripped) or not stripped.endswith(";"):
            return []
        first = re.match(r"\w+", stripped)
        if not first or first.group(0) in SV_KEYWORDS - {"assign"}:
            return []
        # Take "==" as a compare, so the tail of a wrapped condition is not taken for a statement
        if not re.match(r"^(assign\s+)?[\w.\[\]:'{}+\- ,]+?\s*(<=|=)(?!=)\s*[^;]+;$", stripped):
            return []
        replacement = "" if stripped.startswith("assign") else ";"
        return [(len(indent), len(code), stripped, replacement)]
    if kind == "py":
        if not single:
            return []
        first = re.match(r"\w+", stripped)
        if not first or first.group(0) in PY_KEYWORDS or stripped.endswith(":") or stripped.startswith("@"):
            return []
        return [(len(indent), len(code), stripped, "pass")]
    if re.match(r"(FREQUENCY|LOCATE|IOBUF|SYSCONFIG)\b", stripped):
        return [(0, len(code), stripped, "")]
    return []


def sites_lpf(operator, code):
    if operator == "freq_scale":
        match = re.match(r'\s*FREQUENCY\s+(?:PORT|NET)\s+"[^"]+"\s+([\d.]+)\s*MHz', code)
        if match:
            value = float(match.group(1))
            return [(match.start(1), match.end(1), match.group(1), f"{value * FREQUENCY_FACTOR:.1f}")]
    if operator == "io_type":
        match = re.search(r"IO_TYPE=(\w+)", code)
        if match and match.group(1) in IO_SWAP:
            return [(match.start(1), match.end(1), match.group(1), IO_SWAP[match.group(1)])]
    if operator == "attr_drop":
        match = re.match(r"\s*IOBUF\b.*?(\s+(?:DIFFRESISTOR|PULLMODE|DRIVE)=\w+)\s*;", code)
        if match:
            return [(match.start(1), match.end(1), match.group(1).strip(), "")]
    if operator == "locate_swap":
        match = re.match(r'\s*LOCATE\s+COMP\s+"([^"]+)"\s+SITE\s+"(\w+)"', code)
        if match:
            return [(match.start(2), match.end(2), match.group(2), None)]
    return []


SV_CLOCK_PORT = re.compile(r"\.(?:\w+_)?clk\s*\(\s*([A-Za-z_]\w*(?:\[\w+\])?)\s*\)")
SV_CLOCK_EDGE = re.compile(r"@\(\s*(?:posedge|negedge)\s+([A-Za-z_]\w*(?:\[\w+\])?)")


def clocks_of(context):
    found = set()
    for line in context:
        for pattern in (SV_CLOCK_PORT, SV_CLOCK_EDGE):
            found.update(match.group(1) for match in pattern.finditer(line))
    return sorted(found)


def sites_clock_swap(kind, code, context):
    # Put a clock port or a process on another clock of the same module
    if kind != "sv" or context is None:
        return []
    clocks = clocks_of(context)
    found = []
    for pattern in (SV_CLOCK_PORT, SV_CLOCK_EDGE):
        for match in pattern.finditer(code):
            for other in clocks:
                if other != match.group(1):
                    found.append((match.start(1), match.end(1), match.group(1), other))
    return sorted(found)


def sites(kind, operator, code, single=True, context=None):
    if operator == "clock_swap":
        return sites_clock_swap(kind, code, context)
    if kind == "lpf" and operator != "delete":
        return sites_lpf(operator, code)
    if operator == "cmp_flip":
        return sites_cmp(kind, code)
    if operator == "arith_swap":
        return sites_arith(kind, code)
    if operator == "const_inc":
        return sites_const(kind, code, +1)
    if operator == "const_dec":
        return sites_const(kind, code, -1)
    if operator == "logic_swap":
        return sites_logic(kind, code)
    if operator == "invert":
        return sites_invert(kind, code)
    if operator == "delete":
        return sites_delete(kind, code, single)
    raise MutantError(f"unknown operator {operator}")


def usable_line(kind, code):
    stripped = code.strip()
    if not stripped:
        return False
    if kind == "sv":
        return not SV_DECLARATION.match(stripped)
    return True


# Locate partner of a LOCATE swap: the next LOCATE line of the same section

def swap_partner(lines, index):
    for other in range(index + 1, len(lines)):
        text = lines[other].strip()
        if not text:
            return None
        match = re.match(r'LOCATE\s+COMP\s+"([^"]+)"', text)
        if match:
            return match.group(1)
    return None


# Table

def read_table(path):
    if not os.path.exists(path):
        return []
    with open(path, newline="") as handle:
        lines = [line for line in handle if not line.startswith("#")]
    rows = list(csv.DictReader(lines))
    for row in rows:
        missing = [field for field in FIELDS if row.get(field) is None]
        if missing:
            raise MutantError(f"{path}: row {row.get('id')} lacks {', '.join(missing)}")
        if row["status"] not in STATUSES:
            raise MutantError(f"{path}: row {row['id']} has unknown status '{row['status']}'")
    return rows


def append_rows(path, rows):
    fresh = not os.path.exists(path)
    with open(path, "a", newline="") as handle:
        if fresh:
            handle.write(HEADER)
        writer = csv.DictWriter(handle, fieldnames=FIELDS, lineterminator="\n")
        if fresh:
            writer.writeheader()
        for row in rows:
            writer.writerow(row)


def rewrite_status(path, updates):
    # Change only the status, reason, ci and check columns, keeping the order and every row
    with open(path, newline="") as handle:
        text = handle.read()
    comments = "".join(line for line in text.splitlines(keepends=True) if line.startswith("#"))
    rows = read_table(path)
    for row in rows:
        row.update(updates.get(row["id"], {}))
    out = io.StringIO()
    out.write(comments)
    writer = csv.DictWriter(out, fieldnames=FIELDS, lineterminator="\n")
    writer.writeheader()
    writer.writerows(rows)
    with open(path, "w", newline="") as handle:
        handle.write(out.getvalue())


def default_check(path):
    for pattern, check in DEFAULT_CHECKS:
        if fnmatch.fnmatch(path, pattern):
            return check
    raise MutantError(f"{path}: no default check, give one with --check")


def listed_files(root):
    result = subprocess.run(["git", "-C", root, "ls-files", "-z", "--cached", "--others", "--exclude-standard"],
                            capture_output=True, text=True)
    if result.returncode != 0:
        raise MutantError(f"git ls-files failed: {result.stderr.strip()}")
    return sorted({path for path in result.stdout.split("\0") if path and os.path.isfile(os.path.join(root, path))})


def previous_text(lines, index):
    for other in range(index - 1, -1, -1):
        if lines[other].strip():
            return lines[other].strip()
    return ""


# Draw

def command_draw(args):
    rows = read_table(args.table)
    files = [path for path in listed_files(ROOT)
             if any(fnmatch.fnmatch(path, pattern) for pattern in args.files) and kind_of(path)]
    if not files:
        raise MutantError("no files match " + " ".join(args.files))
    taken = {(row["file"], row["line"], row["operator"]) for row in rows}

    # Collect every line with at least one applicable operator
    candidates = []
    for path in files:
        text = open(os.path.join(ROOT, path)).read()
        lines = text.splitlines()
        masked, single = mask_lines(path, text)
        kind = kind_of(path)
        anchors = {}
        for index, line in enumerate(lines):
            anchors.setdefault((previous_text(lines, index), line.strip()), []).append(index)
        for index, code in enumerate(masked):
            if not usable_line(kind, code):
                continue
            if len(anchors[(previous_text(lines, index), lines[index].strip())]) != 1:
                continue
            if args.lines and not re.search(args.lines, lines[index]):
                continue
            allowed = [name for name in OPERATORS[kind] if not args.operators or name in args.operators]
            operators = [name for name in allowed
                         if sites(kind, name, code, index in single, masked)
                         and (path, lines[index].strip(), name) not in taken]
            if kind == "lpf" and "locate_swap" in operators and not swap_partner(lines, index):
                operators.remove("locate_swap")
            if operators:
                candidates.append((path, index, operators))
    print(f"draw: {len(candidates)} candidate lines in {len(files)} files")

    generator = random.Random(args.seed)
    number = max([int(row["id"][1:]) for row in rows] + [0])
    drawn = []
    while len(drawn) < args.count and candidates:
        # Pick the operator first, so long files and the delete operator do not crowd out the rest
        operator = generator.choice(sorted({name for _, _, operators in candidates for name in operators}))
        choices = [candidate for candidate in candidates if operator in candidate[2]]
        path, index, operators = choices[generator.randrange(len(choices))]
        candidates.remove((path, index, operators))
        text = open(os.path.join(ROOT, path)).read()
        lines = text.splitlines()
        masked, single = mask_lines(path, text)
        kind = kind_of(path)
        found = sites(kind, operator, masked[index], index in single, masked)
        start, end, original, replacement = generator.choice(found)
        original = lines[index][start:end] if operator != "delete" else lines[index].strip()
        same = [site[0] for site in found if lines[index][site[0]:site[1]] == original
                and (operator != "clock_swap" or site[3] == replacement)]
        occurrence = same.index(start) if operator != "delete" else 0
        if operator == "locate_swap":
            replacement = swap_partner(lines, index)
        number += 1
        drawn.append({
            "id": f"M{number:03d}", "file": path, "before": previous_text(lines, index),
            "line": lines[index].strip(), "operator": operator, "original": original,
            "replacement": replacement, "occurrence": str(occurrence),
            "check": args.check or default_check(path), "ci": "no", "status": "open", "reason": "",
            "draw": f"seed {args.seed}" + (f", lines {args.lines}" if args.lines else ""),
        })
    for row in drawn:
        print(f"draw: {row['id']} {row['file']}: {row['operator']} '{row['original']}' -> "
              f"'{row['replacement']}' in '{row['line']}', check {row['check']}")
    append_rows(args.table, drawn)
    print(f"draw: appended {len(drawn)} rows to {os.path.relpath(args.table, ROOT)}")
    return 0 if len(drawn) == args.count else 1


# Find the anchor and apply the fault in a copy

def find_line(row, lines):
    stripped = [line.strip() for line in lines]
    before = [previous_text(lines, index) for index in range(len(lines))]
    exact = [index for index, text in enumerate(stripped) if text == row["line"] and before[index] == row["before"]]
    if len(exact) == 1:
        return exact[0], "exact"
    alone = [index for index, text in enumerate(stripped) if text == row["line"]]
    if len(alone) == 1:
        return alone[0], "moved"
    if len(exact) > 1 or len(alone) > 1:
        raise MutantError(f"anchor matches {max(len(exact), len(alone))} lines")

    # Score every line against the anchor and the line before it
    scores = []
    for index, text in enumerate(stripped):
        if not text:
            continue
        matcher = difflib.SequenceMatcher(None, row["line"], text)
        if matcher.real_quick_ratio() < MATCH_LINE or matcher.quick_ratio() < MATCH_LINE:
            continue
        line_score = matcher.ratio()
        if line_score < MATCH_LINE:
            continue
        score = 0.75 * line_score + 0.25 * difflib.SequenceMatcher(None, row["before"], before[index]).ratio()
        scores.append((score, index))
    scores.sort(reverse=True)
    if not scores or scores[0][0] < MATCH_SCORE:
        best = f", best score {scores[0][0]:.2f}" if scores else ""
        raise MutantError(f"anchor not found{best}")
    if len(scores) > 1 and scores[0][0] - scores[1][0] < MATCH_MARGIN:
        raise MutantError(f"anchor is ambiguous (lines {scores[0][1] + 1} and {scores[1][1] + 1})")
    return scores[0][1], f"fuzzy {scores[0][0]:.2f}"


def locate_file(row, copy):
    path = os.path.join(copy, row["file"])
    if os.path.exists(path):
        return row["file"]

    # Follow a renamed file by its anchor line
    suffix = os.path.splitext(row["file"])[1]
    holders = []
    names = [os.path.relpath(os.path.join(folder, file), copy)
             for folder, subfolders, files in os.walk(copy) if not folder.startswith(os.path.join(copy, "build"))
             for file in files]
    for name in sorted(names):
        if name.endswith(suffix):
            with open(os.path.join(copy, name), errors="replace") as handle:
                if any(line.strip() == row["line"] for line in handle):
                    holders.append(name)
    if len(holders) != 1:
        raise MutantError(f"{row['file']} is gone and its line is in {len(holders)} other files")
    return holders[0]


def apply_fault(row, copy):
    name = locate_file(row, copy)
    path = os.path.join(copy, name)
    text = open(path).read()
    lines = text.splitlines(keepends=True)
    plain = [line.rstrip("\r\n") for line in lines]
    index, how = find_line(row, plain)
    masked, single = mask_lines(name, text)
    kind = kind_of(name)
    operator = row["operator"]
    if operator not in OPERATORS.get(kind, []):
        raise MutantError(f"operator {operator} does not apply to {name}")
    found = sites(kind, operator, masked[index], index in single, masked)
    if not found:
        raise MutantError(f"operator {operator} no longer applies to line {index + 1}: {plain[index].strip()}")
    same = [site for site in found if plain[index][site[0]:site[1]] == row["original"]] \
        if operator != "delete" else found
    follows = operator in ("const_inc", "const_dec", "freq_scale", "io_type", "attr_drop", "invert", "delete")
    if not same and not follows:
        raise MutantError(f"line {index + 1} no longer holds '{row['original']}'")
    pool = same or found
    if operator == "clock_swap":
        pool = [site for site in pool if site[3] == row["replacement"]]
        if not pool:
            raise MutantError(f"line {index + 1} no longer takes clock {row['replacement']} in place of "
                              f"{row['original']}")
    start, end, original, replacement = pool[min(int(row["occurrence"] or 0), len(pool) - 1)]
    if operator != "delete":
        original = plain[index][start:end]

    # Swap sites with the partner port of a LOCATE line
    if operator == "locate_swap":
        pattern = re.compile(r'(\s*LOCATE\s+COMP\s+"' + re.escape(row["replacement"]) + r'"\s+SITE\s+")(\w+)(")')
        partners = [other for other, line in enumerate(plain) if pattern.match(line)]
        if len(partners) != 1:
            raise MutantError(f"partner {row['replacement']} found {len(partners)} times")
        other = partners[0]
        partner_site = pattern.match(plain[other]).group(2)
        plain[other] = pattern.sub(lambda match: match.group(1) + original + match.group(3), plain[other])
        replacement = partner_site

    plain[index] = plain[index][:start] + replacement + plain[index][end:]
    ending = "\n" if text.endswith("\n") else ""
    mutated = "\n".join(plain) + ending
    if mutated == text:
        raise MutantError("the fault changes nothing")
    with open(path, "w") as handle:
        handle.write(mutated)
    return name, index + 1, how, f"'{original}' -> '{replacement}'"


def make_copy(root, copy):
    if os.path.exists(copy):
        shutil.rmtree(copy)
    for name in listed_files(root):
        target = os.path.join(copy, name)
        os.makedirs(os.path.dirname(target), exist_ok=True)
        shutil.copy2(os.path.join(root, name), target)
    os.makedirs(os.path.join(copy, "build"), exist_ok=True)


def builds(name, copy, log):
    kind = kind_of(name)
    if kind == "py":
        command = ["python3", "-m", "py_compile", name]
    elif kind == "sv" and name.startswith("rtl/"):
        sources = sorted(os.path.relpath(path, copy) for path in
                         (os.path.join(copy, "rtl", area, file) for area in os.listdir(os.path.join(copy, "rtl"))
                          for file in os.listdir(os.path.join(copy, "rtl", area)))
                         if path.endswith(".sv"))
        sources.sort(key=lambda path: not path.endswith("_pkg.sv"))
        models = sorted(os.path.join("sim", "ecp5", file) for file in os.listdir(os.path.join(copy, "sim", "ecp5")))
        command = ["verilator", "--lint-only", "-Wno-fatal", "-Wno-lint", "-Wno-style", "--timing",
                   "--top-module", "mmc_top"] + models + sources
    else:
        return True
    with open(log, "w") as handle:
        result = subprocess.run(command, cwd=copy, stdout=handle, stderr=subprocess.STDOUT)
    return result.returncode == 0


def run_part(part, copy, label):
    command, limit = PARTS[part]
    environment = dict(os.environ, UNIT_BUILD=os.path.join(copy, "build", "unit"),
                       TOP_BUILD=os.path.join(copy, "build", "top-tb"), PYTHONDONTWRITEBYTECODE="1")
    log = os.path.join(copy, f"check-{part}.log")
    start = time.time()
    say(f"{label}: running {part}")
    with open(log, "w") as handle:
        try:
            result = subprocess.run(["bash", "-c", command], cwd=copy, env=environment, stdout=handle,
                                    stderr=subprocess.STDOUT, timeout=limit, start_new_session=True)
            code = result.returncode
        except subprocess.TimeoutExpired:
            code = "timeout"
    return code, round(time.time() - start), log


def failures(part, log):
    # Name every failing item of a check log, so a fault can be judged against a failing baseline
    with open(log, errors="replace") as handle:
        lines = handle.read().splitlines()
    items = set()
    for line in lines:
        if part == "lint" and re.match(r"%(Error|Warning)", line):
            items.add(re.sub(r":\d+:\d+:", ":", line))
        elif part.startswith("unit-") and line.startswith("FAIL "):
            items.add(line.split()[1])
        elif part == "top" and "FAIL" in line:
            items.add(re.sub(r"\d+(\.\d+)?", "#", re.sub(r"^\[[^]]*\]\s*", "", line).split(" (")[0]))
        elif part in ("model", "flow") and line.startswith(("FAILED ", "ERROR ")):
            items.add(line.split(" - ")[0])
        elif part == "pins" and line.startswith("pinplan: ") and ("FAIL" in line or "out of date" in line):
            items.add(line)
        elif part == "synth" and line.startswith("crossings: FAIL"):
            items.add(line)
    return items


def check_parts(check):
    parts = check.split("+")
    unknown = [part for part in parts if part not in PARTS]
    if unknown:
        raise MutantError(f"unknown check part {', '.join(unknown)}")
    return parts


def run_baseline(parts, args):
    copy = os.path.join(args.work, f"base-{os.getpid()}")
    make_copy(ROOT, copy)
    say(f"baseline: {', '.join(parts)} on an unchanged copy")
    results = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        futures = {part: pool.submit(run_part, part, copy, "baseline") for part in parts}
        for part, future in futures.items():
            code, seconds, log = future.result()
            results[part] = (code == 0, failures(part, log))
            verdict = "passes" if code == 0 else f"FAILS (exit {code}), log {log}"
            say(f"baseline: {part} {verdict} in {seconds} s")
    return results


def run_row(row, args, baseline):
    label = row["id"]
    copy = os.path.join(args.work, row["id"])
    started = time.time()
    try:
        parts = check_parts(row["check"])
        broken = [part for part in parts if baseline is not None and not baseline[part][0]]
        if broken and not args.against_baseline:
            raise MutantError(f"{', '.join(broken)} fails without the fault, so it cannot judge it")
        make_copy(ROOT, copy)
        name, number, how, change = apply_fault(row, copy)
        say(f"{label}: {row['operator']} {change} at {name}:{number} ({how} anchor)")
        if not builds(name, copy, os.path.join(copy, "build.log")):
            return row, "removed", f"does not build ({os.path.join(copy, 'build.log')})", started
        for part in parts:
            code, seconds, log = run_part(part, copy, label)

            # Against a failing baseline, only a failure that the baseline lacks counts
            if code != 0 and part in broken:
                new = sorted(failures(part, log) - baseline[part][1])
                if not new:
                    say(f"{label}: {part} failed as in the baseline, after {seconds} s")
                    continue
                if not args.keep:
                    shutil.rmtree(copy, ignore_errors=True)
                return row, "caught", f"caught by {part} against the failing baseline, new failure {new[0]}", started
            if code != 0:
                if not args.keep:
                    shutil.rmtree(copy, ignore_errors=True)
                return row, "caught", f"caught by {part} (exit {code}, {seconds} s)", started
            say(f"{label}: {part} passed in {seconds} s")
        if broken:
            return row, "error", f"not judged, no new failure but {', '.join(broken)} fails without the fault", started
        return row, "survived", f"survived {row['check']}", started
    except MutantError as error:
        return row, "error", str(error), started


def command_run(args):
    rows = read_table(args.table)
    if args.ids:
        rows = [row for row in rows if row["id"] in args.ids]
        if len(rows) != len(args.ids):
            raise MutantError("unknown id in " + " ".join(args.ids))
    elif args.ci:
        rows = [row for row in rows if row["ci"] == "yes"]
        flow_rows = [row for row in rows if kind_of(row["file"]) == "lpf" or row["file"].startswith("flow/")]
        if len(rows) < 3 or not flow_rows:
            print(f"mutants: FAIL, {len(rows)} rows flagged for CI, {len(flow_rows)} in constraints or flow")
            print("0 passed, 1 failed")
            return 1
    skipped = [row for row in rows if row["status"] in ("equivalent", "removed") and not args.ids]
    rows = [row for row in rows if row not in skipped]
    for row in skipped:
        say(f"{row['id']}: skipped, {row['status']} ({row['reason']})")
    if not rows:
        print("mutants: FAIL, no rows to run")
        print("0 passed, 1 failed")
        return 1
    os.makedirs(args.work, exist_ok=True)
    say(f"mutants: {len(rows)} rows from {os.path.relpath(args.table, ROOT)}, work in {args.work}")
    start = time.time()

    baseline = None
    if not args.no_baseline:
        parts = sorted({part for row in rows for part in check_parts(row["check"])}, key=list(PARTS).index)
        baseline = run_baseline(parts, args)

    passed = failed = 0
    updates = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        futures = [pool.submit(run_row, row, args, baseline) for row in rows]
        for future in concurrent.futures.as_completed(futures):
            row, outcome, detail, started = future.result()
            seconds = round(time.time() - started)
            if outcome == "caught":
                passed += 1
                say(f"PASS {row['id']} {row['file']} {row['operator']}: {detail}, {seconds} s in all")
            else:
                failed += 1
                say(f"FAIL {row['id']} {row['file']} {row['operator']}: {outcome}, {detail}")
            if outcome in ("caught", "survived", "removed"):
                updates[row["id"]] = {"status": outcome, "reason": detail.split(" (")[0] if outcome != "survived"
                                      else detail}
    if baseline is not None and not args.keep:
        shutil.rmtree(os.path.join(args.work, f"base-{os.getpid()}"), ignore_errors=True)
    if args.record and updates:
        rewrite_status(args.table, updates)
        say(f"mutants: recorded {len(updates)} outcomes in {os.path.relpath(args.table, ROOT)}")
    say(f"mutants: finished in {round(time.time() - start)} s")
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


def command_mark(args):
    rows = {row["id"]: row for row in read_table(args.table)}
    if args.id not in rows:
        raise MutantError(f"no row {args.id}")
    update = {}
    if args.status:
        if args.status not in STATUSES:
            raise MutantError(f"unknown status {args.status}")
        update["status"] = args.status
    if args.reason is not None:
        update["reason"] = args.reason
    if args.ci:
        update["ci"] = args.ci

    # Let a check only gain parts, so that no row is judged by less than it was drawn with
    if args.check:
        parts = check_parts(args.check)
        lost = [part for part in check_parts(rows[args.id]["check"]) if part not in parts]
        if lost:
            raise MutantError(f"{args.id}: the new check drops {', '.join(lost)}")
        update["check"] = args.check
    rewrite_status(args.table, {args.id: update})
    print(f"mark: {args.id} {update}")
    return 0


def main():
    parser = argparse.ArgumentParser(description="Draw planted faults and check that the checks catch them")
    parser.add_argument("--table", default=TABLE)
    commands = parser.add_subparsers(dest="command", required=True)

    draw = commands.add_parser("draw", help="append newly drawn rows to the table")
    draw.add_argument("--count", type=int, required=True)
    draw.add_argument("--seed", type=int, required=True)
    draw.add_argument("--files", nargs="+", default=["rtl/*/*.sv", "model/*.py", "flow/mmc_top.lpf"])
    draw.add_argument("--check", help="check for the new rows, parts joined by '+'")
    draw.add_argument("--operators", nargs="+", help="draw only these operators")
    draw.add_argument("--lines", help="draw only lines that match this regular expression")

    run = commands.add_parser("run", help="plant each fault in a copy and require its check to fail")
    run.add_argument("ids", nargs="*")
    run.add_argument("--ci", action="store_true", help="only the rows flagged for CI")
    run.add_argument("--jobs", type=int, default=1)
    run.add_argument("--work", default=os.path.join(ROOT, "build", "mutants"))
    run.add_argument("--record", action="store_true", help="write each outcome into the table")
    run.add_argument("--keep", action="store_true", help="keep the copies of caught rows")
    run.add_argument("--no-baseline", action="store_true", help="skip the run of each check on an unchanged copy")
    run.add_argument("--against-baseline", action="store_true",
                     help="where a check fails without the fault, count only failures that the baseline lacks")

    mark = commands.add_parser("mark", help="set the status, reason, CI flag or check of one row")
    mark.add_argument("id")
    mark.add_argument("--status")
    mark.add_argument("--reason")
    mark.add_argument("--ci", choices=["yes", "no"])
    mark.add_argument("--check", help="check parts joined by '+', keeping every part the row has")

    args = parser.parse_args()
    try:
        return {"draw": command_draw, "run": command_run, "mark": command_mark}[args.command](args)
    except MutantError as error:
        print(f"mutants: FAIL, {error}")
        print("0 passed, 1 failed")
        return 1


if __name__ == "__main__":
    sys.exit(main())
