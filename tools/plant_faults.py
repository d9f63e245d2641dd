#!/usr/bin/env python3
"""Plant faults in copies of the design and require its checks to catch them."""

import argparse
import concurrent.futures
import difflib
import fnmatch
import glob
import hashlib
import json
import os
import random
import re
import shutil
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
TABLE = "tests/cases/plants/plants.txt"
FILES_F = "flow/files.f"
TOP = "deprec_top"
IODB = "/usr/local/share/trellis/database/ECP5/LFE5U-85F/iodb.json"
PACKAGE = "CABGA381"

FIELDS = ["row", "file", "line", "before", "after", "operator", "site", "from", "to",
          "check", "equivalent", "drawn"]

# file groups, their checks and the operators drawn in them
RTL_OPERATORS = ["invert-condition", "negate-equality", "swap-add-sub", "constant-by-one",
                 "swap-signals", "drop-or-term", "drop-and-term"]
LPF_OPERATORS = ["lpf-site", "lpf-io-type", "lpf-frequency", "lpf-drop-attribute", "lpf-vccio"]
FLOW_OPERATORS = ["flow-option"]

GROUPS = [
    ("rx", ["rtl/rx/*.sv"], RTL_OPERATORS, "rx-tb"),
    ("tx", ["rtl/tx/*.sv"], RTL_OPERATORS, "txctrl-tx-tb"),
    ("ctrl", ["rtl/ctrl/*.sv"], RTL_OPERATORS, "txctrl-ctrl-tb"),
    ("common", ["rtl/common/*.sv"], RTL_OPERATORS, "sim-common"),
    ("idft", ["rtl/idft/*.sv"], RTL_OPERATORS, "idft-tb"),
    # lane_tables.sv is compared with its generator, so it is not drawn
    ("lane", ["rtl/lane/lane.sv", "rtl/lane/lane_[!t]*.sv"], RTL_OPERATORS, "lane-dev"),
    # clock_reset.sv and the phys are not drawn yet
    ("top", ["rtl/top/deprec_top.sv"], RTL_OPERATORS, "plants-top-ci"),
    ("constraints", ["constraints/deprec.lpf"], LPF_OPERATORS, "check-pins"),
    ("flow", ["flow/*.sh", "mk/flow.mk"], FLOW_OPERATORS, None),
]
SETTINGS_GROUPS = ("constraints", "flow")

# synth and pack take over ten minutes, so their lines are not drawn
QUICK_CHECKS = {"check-pins", "rx-tb", "txctrl-tx-tb", "txctrl-ctrl-tb", "sim-common",
                "idft-tb", "lane-dev", "plants-top-ci", "lint-rtl", "lint", "sim"}

IDENT = r"[A-Za-z_][A-Za-z0-9_$]*"
OPERAND = rf"[!~]?\s*(?:{IDENT}(?:::{IDENT})?(?:\[[^\]]*\])*|\([^()]*\))"
DECLARATION = re.compile(r"^\s*(input|output|inout|logic|wire|reg|bit|localparam|parameter|typedef|"
                         r"genvar|integer|int|module|import|package|function|task)\b")
SKIPPED = re.compile(r"\$(display|error|fatal|warning|info|finish)|`|^\s*(module|endmodule|import)\b")

# substitutions of tool options, by tool
FLOW_SUBSTITUTIONS = [
    ("verilator", "-Wall", "-Wno-fatal"),
    ("verilator", "--top-module $(FLOW_TOP)", "--top-module rx_core"),
    ("verilator", "-y sim/ecp5", ""),
    ("verilator", "--timing", "--no-timing"),
    ("nextpnr", "--85k", "--45k"),
    ("nextpnr", "--speed 8", "--speed 6"),
    ("nextpnr", "--package CABGA381", "--package CABGA256"),
    ("nextpnr", "--lpf $(LPF)", ""),
    ("nextpnr", "--placer $(PLACER)", "--placer sa"),
    ("yosys", "synth_ecp5 -top $top", "synth_ecp5 -top $top -nodsp"),
    ("yosys", "read_slang -v $cells", "read_slang"),
    ("yosys", "stat -json", "stat"),
]


class TableError(Exception):
    pass


def normal(text):
    return " ".join(text.split())


def code_part(line, path):
    marker = "//" if path.endswith(".sv") else "#"
    index = line.find(marker)
    return line if index < 0 else line[:index]


def bracket_depth(text):
    depth, depths = 0, []
    for char in text:
        if char == "[":
            depth += 1
        depths.append(depth)
        if char == "]":
            depth -= 1
    return depths


def matching_paren(text, start):
    depth = 0
    for index in range(start, len(text)):
        if text[index] == "(":
            depth += 1
        elif text[index] == ")":
            depth -= 1
            if depth == 0:
                return index
    return -1


# operator sites as (start, end, old, new)

def sites_invert_condition(line, context):
    found = []
    for match in re.finditer(r"\b(if|while)\s*\(", line):
        start = match.end() - 1
        end = matching_paren(line, start)
        if end > start:
            inner = line[start + 1:end]
            # a flipped reset only shows that reset works
            if re.fullmatch(r"\s*!\s*\w*rst_n\s*", inner):
                continue
            found.append((start, end + 1, line[start:end + 1], f"(!({inner}))"))
    return found


def sites_negate_equality(line, context):
    swap = {"==": "!=", "!=": "=="}
    return [(m.start(), m.end(), m.group(0), swap[m.group(0)])
            for m in re.finditer(r"(?<![=!<>])(==|!=)(?!=)", line)]


def sites_swap_add_sub(line, context):
    depths = bracket_depth(line)
    found = []
    for match in re.finditer(r"(?<=[\w)\]])(\s*)([+-])(?![+\-:=])(?=\s*[\w(])", line):
        position = match.start(2)
        if depths[position] or line[position - 1:position] in ("+", "-"):
            continue
        if re.search(r"\d[eE]$", line[:position]):
            continue
        new = "-" if match.group(2) == "+" else "+"
        found.append((position, position + 1, match.group(2), new))
    return found


def change_by_one(value, limit):
    return value + 1 if value + 1 < limit else value - 1


def sites_constant_by_one(line, context):
    depths = bracket_depth(line)
    declaration = bool(DECLARATION.match(line))
    found = []
    for match in re.finditer(r"(?<![\w'$.])(\d+)?'([sS]?)([dDhHbB])([0-9a-fA-F_]+)\b|(?<![\w'$.])(\d+)(?![\w'.])",
                             line):
        if declaration and depths[match.start()]:
            continue
        if match.group(5) is not None:
            value = int(match.group(5))
            found.append((match.start(), match.end(), match.group(0), str(change_by_one(value, 1 << 32))))
            continue
        size = int(match.group(1)) if match.group(1) else 32
        base = {"d": 10, "h": 16, "b": 2}[match.group(3).lower()]
        digits = match.group(4).replace("_", "")
        value = change_by_one(int(digits, base), 1 << size)
        text = {10: str(value), 16: f"{value:X}", 2: f"{value:0{len(digits)}b}"}[base]
        prefix = (match.group(1) or "") + "'" + match.group(2) + match.group(3)
        found.append((match.start(), match.end(), match.group(0), prefix + text))
    return found


COMMUTATIVE = re.compile(r"^\s*(&&|\|\||&|\||\^|\+|\*|==|!=)\s*$")


def declared_widths(text):
    widths = {}
    for raw in text.splitlines():
        line = code_part(raw, ".sv")
        match = re.match(r"^\s*(?:(?:input|output|inout)\s+)?(?:var\s+)?(logic|wire|reg|bit)\s*(signed\s*)?"
                         r"((?:\[[^\]]*\]\s*)*)(.*)$", line)
        if not match:
            match = re.match(rf"^\s*(?:(?:input|output)\s+)?({IDENT}(?:::{IDENT})?_t)\s*()()(.*)$", line)
        if not match:
            continue
        kind = normal(match.group(1) + " " + (match.group(2) or "") + (match.group(3) or ""))
        kind = kind.replace("logic", "").replace("wire", "").replace("reg", "").replace("bit", "").strip()
        for name in re.split(r",", match.group(4).split("=")[0].rstrip(";) ")):
            named = re.match(rf"\s*({IDENT})\s*((?:\[[^\]]*\]\s*)*)$", name.strip())
            if named:
                widths[named.group(1)] = kind + normal(named.group(2))
    return widths


def sites_swap_signals(line, context):
    widths = context["widths"]
    stripped = line.strip()
    if re.match(r"^(end\s+)?(else\s+)?(if|while)\b", stripped):
        start = line.find("(")
        end = matching_paren(line, start)
    else:
        assignment = re.search(r"(<=|(?<![=!<>])=(?!=))", line)
        if not assignment or DECLARATION.match(line):
            return []
        start, end = assignment.end(), len(line)
    if start < 0 or end < 0:
        return []
    names = []
    for match in re.finditer(rf"(?<![\w'$.:]){IDENT}\b(?!\s*::)", line[start:end]):
        if match.group(0) in widths and match.group(0) not in [n for n, _ in names]:
            names.append((match.group(0), start + match.start()))
    found = []
    for first in range(len(names)):
        for second in range(first + 1, len(names)):
            (name_a, at_a), (name_b, at_b) = names[first], names[second]
            if widths[name_a] != widths[name_b]:
                continue
            between = line[at_a + len(name_a):at_b]
            if COMMUTATIVE.match(between):
                continue
            old = line[at_a:at_b + len(name_b)]
            found.append((at_a, at_b + len(name_b), old, name_b + between + name_a))
    return found


def sites_drop_term(line, symbols):
    operator = r"(?:\|\||(?<!\|)\|(?![|=]))" if symbols == "|" else r"(?:&&|(?<!&)&(?![&=]))"
    found = []
    pattern = re.compile(rf"(?=({OPERAND})(\s*{operator}\s*)({OPERAND}))")
    for match in pattern.finditer(line):
        left_start, left_end = match.start(1), match.end(1)
        if left_start > 0 and re.match(r"[\w'$.]", line[left_start - 1]):
            continue
        right_end = match.end(3)
        if right_end < len(line) and re.match(r"[\w'(\[]", line[right_end]):
            continue
        found.append((left_end, right_end, line[left_end:right_end], ""))
        found.append((left_start, match.start(3), line[left_start:match.start(3)], ""))
    return found


def sites_lpf_site(line, context):
    match = re.search(r'\bSITE\s+"(\w+)"', line)
    if not match:
        return []
    free = context["free_sites"]
    return [(match.start(1), match.end(1), match.group(1), site) for site in free]


def sites_lpf_io_type(line, context):
    swap = {"LVDS": "LVCMOS25", "LVCMOS33": "LVCMOS25", "LVCMOS25": "LVCMOS33"}
    return [(m.start(1), m.end(1), m.group(1), swap[m.group(1)])
            for m in re.finditer(r"\bIO_TYPE=(\w+)", line) if m.group(1) in swap]


def sites_lpf_frequency(line, context):
    match = re.search(r'^\s*FREQUENCY\s+(?:PORT|NET)\s+"[^"]+"\s+(\d+(?:\.\d+)?)\s*MHz', line)
    if not match:
        return []
    value = float(match.group(1)) * 0.9
    return [(match.start(1), match.end(1), match.group(1), f"{value:g}")]


def sites_lpf_drop_attribute(line, context):
    return [(m.start(), m.end(), m.group(0), "")
            for m in re.finditer(r"\s+(DIFFRESISTOR|PULLMODE|DRIVE)=\w+", line)]


def sites_lpf_vccio(line, context):
    swap = {"2.5": "3.3", "3.3": "2.5"}
    return [(m.start(1), m.end(1), m.group(1), swap[m.group(1)])
            for m in re.finditer(r"\bVCCIO\s+(\d\.\d)", line) if m.group(1) in swap]


def flow_tool(line):
    if "verilator" in line:
        return "verilator"
    if re.search(r"yosys|read_slang|synth_ecp5|stat -json", line):
        return "yosys"
    if re.search(r"nextpnr|DEVICE_OPTIONS", line):
        return "nextpnr"
    return None


def sites_flow_option(line, context):
    tool = flow_tool(line)
    found = []
    for owner, old, new in FLOW_SUBSTITUTIONS:
        if owner != tool:
            continue
        for match in re.finditer(r"(?<!\S)" + re.escape(old) + r"(?!\S)", line):
            found.append((match.start(), match.end(), old, new))
    return found


SITES = {
    "invert-condition": sites_invert_condition,
    "negate-equality": sites_negate_equality,
    "swap-add-sub": sites_swap_add_sub,
    "constant-by-one": sites_constant_by_one,
    "swap-signals": sites_swap_signals,
    "drop-or-term": lambda line, context: sites_drop_term(line, "|"),
    "drop-and-term": lambda line, context: sites_drop_term(line, "&"),
    "lpf-site": sites_lpf_site,
    "lpf-io-type": sites_lpf_io_type,
    "lpf-frequency": sites_lpf_frequency,
    "lpf-drop-attribute": sites_lpf_drop_attribute,
    "lpf-vccio": sites_lpf_vccio,
    "flow-option": sites_flow_option,
}


def check_of(path, line):
    for name, patterns, operators, check in GROUPS:
        if any(fnmatch.fnmatch(path, pattern) for pattern in patterns):
            if check:
                return check
            tool = flow_tool(line)
            if tool == "verilator":
                return "lint-rtl"
            if tool == "yosys":
                return "synth"
            if tool == "nextpnr":
                return "pack" if re.search(r"--pack-only|DEVICE_OPTIONS", line) else "pnr"
    return None


def group_of(path):
    for name, patterns, operators, check in GROUPS:
        if any(fnmatch.fnmatch(path, pattern) for pattern in patterns):
            return name, operators
    return None, []


def file_context(root, path, text):
    context = {"widths": declared_widths(text) if path.endswith(".sv") else {}}
    if path.endswith(".lpf"):
        with open(IODB) as handle:
            pins = sorted(json.load(handle)["packages"][PACKAGE])
        used = set(re.findall(r'\bSITE\s+"(\w+)"', text))
        context["free_sites"] = [pin for pin in pins if pin not in used]
    return context


def operator_sites(operator, line, path, context):
    code = code_part(line, path)
    if path.endswith(".sv") and SKIPPED.search(code):
        return []
    return SITES[operator](code, context)


def neighbours(lines, index):
    before = next((normal(lines[i]) for i in range(index - 1, -1, -1) if lines[i].strip()), "")
    after = next((normal(lines[i]) for i in range(index + 1, len(lines)) if lines[i].strip()), "")
    return before, after


# table

def read_table(path):
    if not os.path.exists(path):
        return []
    rows, row = [], None
    with open(path) as handle:
        for number, raw in enumerate(handle, 1):
            text = raw.rstrip("\n")
            if text.startswith("#"):
                continue
            if not text.strip():
                row = None
                continue
            match = re.match(r"^([a-z]+):(?: (.*))?$", text)
            if not match or match.group(1) not in FIELDS:
                raise TableError(f"{path}:{number}: unparsed line: {text}")
            if match.group(1) == "row":
                row = {}
                rows.append(row)
            elif row is None:
                raise TableError(f"{path}:{number}: field outside a row")
            row[match.group(1)] = match.group(2) or ""
    for row in rows:
        missing = [field for field in FIELDS if field not in row]
        if missing:
            raise TableError(f"row {row.get('row')}: missing {', '.join(missing)}")
        if row["operator"] not in SITES:
            raise TableError(f"row {row['row']}: unknown operator {row['operator']}")
    return rows


def format_row(row):
    return "".join(f"{field}: {row[field]}".rstrip() + "\n" for field in FIELDS)


# locating a row's line in the current tree

def candidate_files(root, row):
    path = os.path.join(root, row["file"])
    if os.path.exists(path):
        return [row["file"]]
    group, _ = group_of(row["file"])
    patterns = next(p for name, p, o, c in GROUPS if name == group) if group else []
    return sorted({os.path.relpath(f, root) for pattern in patterns for f in glob.glob(os.path.join(root, pattern))})


def locate(root, row):
    scored = []
    for path in candidate_files(root, row):
        with open(os.path.join(root, path)) as handle:
            lines = handle.read().split("\n")
        for index, line in enumerate(lines):
            if not line.strip():
                continue
            before, after = neighbours(lines, index)
            exact = normal(line) == row["line"]
            score = (0.6 * difflib.SequenceMatcher(None, normal(line), row["line"]).ratio()
                     + 0.2 * difflib.SequenceMatcher(None, before, row["before"]).ratio()
                     + 0.2 * difflib.SequenceMatcher(None, after, row["after"]).ratio())
            scored.append((exact, score, path, index, lines))
    exact = [item for item in scored if item[0]]
    if exact:
        exact.sort(key=lambda item: -item[1])
        if len(exact) > 1 and exact[0][1] - exact[1][1] < 0.01:
            raise TableError(f"line found {len(exact)} times with the same context in {row['file']}")
        _, _, path, index, lines = exact[0]
        note = "" if path == row["file"] else f"moved to {path}"
        return path, index, lines, note
    scored.sort(key=lambda item: -item[1])
    if not scored or scored[0][1] < 0.75:
        raise TableError(f"line not found in {row['file']}: {row['line']}")
    if len(scored) > 1 and scored[0][1] - scored[1][1] < 0.05:
        raise TableError(f"line not found, two candidates equally close in {row['file']}")
    _, score, path, index, lines = scored[0]
    return path, index, lines, f"followed to {path}:{index + 1} (score {score:.2f}): {normal(lines[index])}"


def plant(root, row):
    path, index, lines, note = locate(root, row)
    text = "\n".join(lines)
    line = lines[index]
    sites = operator_sites(row["operator"], line, path, file_context(root, path, text))
    if row["operator"] == "lpf-site":
        sites = [site for site in sites if site[3] == row["to"]]
    ordinal = int(row["site"])
    same = [site for site in sites if normal(site[2]) == normal(row["from"]) and normal(site[3]) == normal(row["to"])]
    if ordinal < len(sites) and sites[ordinal] in same:
        site = sites[ordinal]
    elif same:
        site = min(same, key=lambda item: abs(sites.index(item) - ordinal))
    elif ordinal < len(sites):
        site = sites[ordinal]
        note = (note + "; " if note else "") + f"rewritten, applying to {site[2]!r}"
    else:
        raise TableError(f"{row['operator']} no longer applies to {path}:{index + 1}: {normal(line)}")
    start, end, old, new = site
    planted = line[:start] + new + line[end:]
    lines = list(lines)
    lines[index] = planted
    return path, "\n".join(lines), f"{path}:{index + 1}: {normal(planted)}", note


# draw

def draw(arguments):
    table = os.path.abspath(arguments.table)
    rows = read_table(table)
    taken = {(row["file"], row["line"], row["operator"], row["from"], row["to"]) for row in rows}
    rng = random.Random(arguments.seed)
    allowed = set(arguments.checks.split(",")) if arguments.checks else QUICK_CHECKS

    wanted = arguments.groups.split(",") if arguments.groups else None
    unknown = set(wanted or []) - {name for name, _, _, _ in GROUPS}
    if unknown:
        raise TableError(f"unknown group {', '.join(sorted(unknown))}")
    only = arguments.operators.split(",") if arguments.operators else None
    if only and set(only) - set(SITES):
        raise TableError(f"unknown operator {', '.join(sorted(set(only) - set(SITES)))}")

    groups = []
    for name, patterns, operators, check in GROUPS:
        if wanted and name not in wanted:
            continue
        if only:
            operators = [operator for operator in operators if operator in only]
        files = sorted({os.path.relpath(f, ROOT) for pattern in patterns
                        for f in glob.glob(os.path.join(ROOT, pattern))})
        if files and operators:
            groups.append((name, files, operators))
    if not groups:
        raise TableError("no design files found")
    restriction = "".join([f", groups {arguments.groups}" if wanted else "",
                           f", operators {arguments.operators}" if only else ""])

    has_settings = any(group_of(row["file"])[0] in SETTINGS_GROUPS for row in rows)
    # removed rows are named in the table's comments, so their numbers are not used again
    text = ""
    if os.path.exists(table):
        with open(table) as handle:
            text = handle.read()
    number = max([int(found) for found in re.findall(r"\bP(\d+)\b", text)] + [0])
    new_rows = []
    for draw_index in range(arguments.count):
        last = draw_index == arguments.count - 1
        choices = groups
        if last and not has_settings and not wanted:
            choices = [group for group in groups if group[0] in SETTINGS_GROUPS]
        for attempt in range(1000):
            name, files, operators = rng.choice(choices)
            path = rng.choice(files)
            with open(os.path.join(ROOT, path)) as handle:
                text = handle.read()
            lines = text.split("\n")
            context = file_context(ROOT, path, text)
            index = rng.randrange(len(lines))
            line = lines[index]
            check = check_of(path, line)
            if check not in allowed:
                continue
            operator = rng.choice(operators)
            sites = operator_sites(operator, line, path, context)
            if not sites:
                continue
            ordinal = rng.randrange(len(sites))
            start, end, old, new = sites[ordinal]
            if operator == "lpf-site":
                ordinal = 0
            before, after = neighbours(lines, index)
            key = (path, normal(line), operator, normal(old), normal(new))
            if key in taken:
                continue
            taken.add(key)
            number += 1
            new_rows.append({
                "row": f"P{number}", "file": path, "line": normal(line), "before": before,
                "after": after, "operator": operator, "site": str(ordinal), "from": normal(old),
                "to": normal(new), "check": check, "equivalent": "",
                "drawn": f"seed {arguments.seed}, draw {draw_index + 1} of {arguments.count}{restriction}",
            })
            has_settings = has_settings or name in SETTINGS_GROUPS
            break
        else:
            raise TableError("no line with an applicable operator after 1000 attempts")

    os.makedirs(os.path.dirname(table), exist_ok=True)
    fresh = not os.path.exists(table)
    with open(table, "a") as handle:
        if fresh:
            handle.write("# rows appended by tools/plant_faults.py draw, equivalent reasons by "
                         "tools/plant_faults.py equivalent\n")
        for row in new_rows:
            handle.write("\n" + format_row(row))
    for row in new_rows:
        print(f"{row['row']}: {row['file']}: {row['operator']} {row['from']!r} -> {row['to']!r}, "
              f"check {row['check']}")
    return 0


def mark_equivalent(arguments):
    table = os.path.abspath(arguments.table)
    rows = read_table(table)
    if arguments.row not in [row["row"] for row in rows]:
        raise TableError(f"no row {arguments.row}")
    if not arguments.reason.strip():
        raise TableError("an equivalent row needs its reason")
    with open(table) as handle:
        text = handle.read().split("\n")
    current = None
    for index, line in enumerate(text):
        if line.startswith("row: "):
            current = line[5:]
        elif line.startswith("equivalent:") and current == arguments.row:
            text[index] = "equivalent: " + normal(arguments.reason)
    with open(table, "w") as handle:
        handle.write("\n".join(text))
    return 0


# run

def tracked_files(root):
    listing = subprocess.run(["git", "-C", root, "ls-files", "-z", "--cached", "--others", "--exclude-standard"],
                             capture_output=True, check=True).stdout.decode()
    return sorted(f for f in set(listing.split("\0")) if f and not f.startswith("build/")
                  and os.path.isfile(os.path.join(root, f)))


def make_copy(root, files, target, planted=None):
    if os.path.exists(target):
        shutil.rmtree(target)
    for path in files:
        destination = os.path.join(target, path)
        os.makedirs(os.path.dirname(destination), exist_ok=True)
        shutil.copy2(os.path.join(root, path), destination)
    if planted:
        path, text = planted
        with open(os.path.join(target, path), "w") as handle:
            handle.write(text)


BUILD_ERRORS = [
    re.compile(r"^%Error(-[A-Z0-9_]+)?: [^\s:]+:\d+:\d+: .*"),
    re.compile(r"^\S+\.s?v:\d+: (syntax error|error: .*)"),
    re.compile(r"^ERROR: .*"),
    re.compile(r"^check_pins: error: .*"),
    re.compile(r"^make(\[\d+\])?: \*\*\* No rule to make target .*"),
]
LINT_WARNING = re.compile(r"^%Warning-([A-Z0-9_]+): ")
EVIDENCE = [re.compile(r"\bFAIL"), re.compile(r"%Fatal|Assertion failed|%Error"), re.compile(r"^check_pins: "),
            re.compile(r"^[\w.]+(Error|Exception): "), re.compile(r"[Ee]rror|[Mm]ismatch")]


def run_check(tree, build, check, timeout, log):
    environment = {key: value for key, value in os.environ.items()
                   if key not in ("MAKEFLAGS", "MFLAGS", "MAKELEVEL", "MAKEOVERRIDES")}
    environment["TMPDIR"] = environment.get("TMPDIR", "/tmp")
    start = time.time()
    with open(log, "w") as handle:
        try:
            status = subprocess.run(["make", "--no-print-directory", "-C", tree, f"BUILD={build}", check],
                                    stdout=handle, stderr=subprocess.STDOUT, env=environment,
                                    timeout=timeout, start_new_session=True).returncode
        except subprocess.TimeoutExpired:
            status = None
    return status, time.time() - start


def elaborate(tree, timeout, log):
    # benches build with lint warnings off, so the synthesis front end decides
    # whether a planted copy of the RTL builds at all
    datdir = subprocess.run(["yosys-config", "--datdir"], capture_output=True, text=True, check=True).stdout.strip()
    script = f"read_slang -v {datdir}/ecp5/cells_bb.v -f {FILES_F} --top {TOP}"
    environment = dict(os.environ, TMPDIR=os.environ.get("TMPDIR", "/tmp"))
    with open(log, "w") as handle:
        try:
            status = subprocess.run(["yosys", "-p", script], cwd=tree, stdout=handle, stderr=subprocess.STDOUT,
                                    env=environment, timeout=timeout).returncode
        except subprocess.TimeoutExpired:
            return "elaboration time-out"
    if status == 0:
        return None
    with open(log, errors="replace") as handle:
        lines = [line.strip() for line in handle]
    return next((line for line in lines if ": error: " in line), f"elaboration exit {status}")[:160]


def judge(status, log):
    with open(log, errors="replace") as handle:
        lines = [line.rstrip() for line in handle]
    if status is None:
        return "undecided", "time-out"
    if status == 0:
        return "escaped", "check passed"
    for pattern in BUILD_ERRORS:
        for line in lines:
            if pattern.match(line):
                return "not built", line[:160]
    warnings = [LINT_WARNING.match(line).group(1) for line in lines if LINT_WARNING.match(line)]
    if warnings and any("Exiting due to" in line for line in lines):
        return "caught", "bench build stopped on Verilator warning " + ", ".join(sorted(set(warnings)))
    for pattern in EVIDENCE:
        evidence = next((line for line in lines if pattern.search(line) and not line.startswith(("make", "!"))), None)
        if evidence:
            return "caught", evidence.replace(os.path.dirname(os.path.dirname(log)) + "/", "").strip()[:160]
    last = next((line for line in reversed(lines) if line.strip() and not line.startswith("make")), "")
    return "caught", f"exit {status}, last line: {last.strip()[:120]}"


def content_key(files, table):
    digest = hashlib.sha256()
    for command in (["verilator", "--version"], ["yosys", "-V"]):
        digest.update(subprocess.run(command, capture_output=True).stdout)
    for path in files + [os.path.relpath(table, ROOT), os.path.relpath(__file__, ROOT)]:
        digest.update(path.encode() + b"\0")
        with open(os.path.join(ROOT, path), "rb") as handle:
            digest.update(hashlib.sha256(handle.read()).digest())
    return digest.hexdigest()[:16]


def run(arguments):
    table = os.path.abspath(arguments.table)
    rows = read_table(table)
    if not rows:
        raise TableError(f"{arguments.table} holds no row")
    work = os.path.abspath(arguments.work)
    os.makedirs(work, exist_ok=True)
    selected = [row for row in rows if not arguments.rows or row["row"] in arguments.rows.split(",")]

    results = {}
    planted = {}
    for row in selected:
        if row["equivalent"]:
            results[row["row"]] = ("equivalent", row["equivalent"], 0.0)
            continue
        try:
            path, text, description, note = plant(ROOT, row)
            planted[row["row"]] = (path, text)
            print(f"{row['row']}: planted {description}" + (f" ({note})" if note else ""))
        except TableError as error:
            results[row["row"]] = ("not found", str(error), 0.0)
            print(f"{row['row']}: {error}")
    files = tracked_files(ROOT)
    key = content_key(files, table)
    summary = os.path.join(work, f"pass-{key}.txt")
    if arguments.reuse and not arguments.rows and os.path.exists(summary):
        with open(summary) as handle:
            print(handle.read(), end="")
        print(f"plants: inputs unchanged since this summary passed (key {key})")
        return 0
    checks = sorted({row["check"] for row in selected if row["row"] in planted})

    # unplanted copy first, every check must pass on it
    base_tree = os.path.join(work, "base", "tree")
    make_copy(ROOT, files, base_tree)

    def base_job(check):
        log = os.path.join(work, "base", f"{check}.log")
        status, seconds = run_check(base_tree, os.path.join(work, "base", "build"), check, arguments.timeout, log)
        return check, status, seconds

    def row_job(row):
        folder = os.path.join(work, row["row"])
        tree = os.path.join(folder, "tree")
        make_copy(ROOT, files, tree, planted[row["row"]])
        if planted[row["row"]][0].startswith("rtl/"):
            start = time.time()
            error = elaborate(tree, arguments.timeout, os.path.join(folder, "elaborate.log"))
            if error:
                return row["row"], "not built", error, time.time() - start
        log = os.path.join(folder, "check.log")
        status, seconds = run_check(tree, os.path.join(folder, "build"), row["check"], arguments.timeout, log)
        outcome, evidence = judge(status, log)
        return row["row"], outcome, evidence, seconds

    base_failed = {}
    if any(planted[name][0].startswith("rtl/") for name in planted):
        error = elaborate(base_tree, arguments.timeout, os.path.join(work, "base", "elaborate.log"))
        if error:
            print(f"base elaboration: FAIL ({error})")
            for row in selected:
                if row["row"] in planted and planted[row["row"]][0].startswith("rtl/"):
                    results[row["row"]] = ("not judged", "the unplanted copy does not elaborate", 0.0)
        else:
            print("base elaboration: pass")
    with concurrent.futures.ThreadPoolExecutor(arguments.jobs) as pool:
        for check, status, seconds in pool.map(base_job, checks):
            if status != 0:
                base_failed[check] = "time-out" if status is None else f"exit {status}"
                print(f"base {check}: FAIL ({base_failed[check]}), log {work}/base/{check}.log")
            else:
                print(f"base {check}: pass ({seconds:.0f} s)")
        pending = [row for row in selected if row["row"] in planted and row["check"] not in base_failed
                   and row["row"] not in results]
        for row in selected:
            if row["row"] in planted and row["check"] in base_failed:
                results[row["row"]] = ("not judged", f"{row['check']} fails on the unplanted copy", 0.0)
        for name, outcome, evidence, seconds in pool.map(row_job, pending):
            results[name] = (outcome, evidence, seconds)
            print(f"{name}: {outcome} ({seconds:.0f} s): {evidence}")

    report = [f"{'row':5} {'check':15} {'operator':19} {'result':11} evidence"]
    failed = 0
    for row in selected:
        outcome, evidence, seconds = results[row["row"]]
        if outcome not in ("caught", "equivalent"):
            failed += 1
        report.append(f"{row['row']:5} {row['check']:15} {row['operator']:19} {outcome:11} {evidence}")
    caught = sum(1 for row in selected if results[row["row"]][0] == "caught")
    report.append(f"plants: {caught} caught, {failed} failed, "
                  f"{sum(1 for row in selected if row['equivalent'])} equivalent, {len(selected)} rows")
    print("\n" + "\n".join(report))
    for old in glob.glob(os.path.join(work, "pass-*.txt")):
        os.remove(old)
    if failed or caught == 0:
        return 1
    if not arguments.rows:
        with open(summary, "w") as handle:
            handle.write("\n".join(report) + "\n")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    commands = parser.add_subparsers(dest="command", required=True)
    drawing = commands.add_parser("draw")
    drawing.add_argument("--count", type=int, required=True)
    drawing.add_argument("--seed", type=int, required=True)
    drawing.add_argument("--checks", help="comma-separated checks a drawn line may use")
    drawing.add_argument("--groups", help="comma-separated file groups to draw from, all by default")
    drawing.add_argument("--operators", help="comma-separated operators to draw, all of a group by default")
    drawing.add_argument("--table", default=os.path.join(ROOT, TABLE))
    running = commands.add_parser("run")
    running.add_argument("--table", default=os.path.join(ROOT, TABLE))
    running.add_argument("--work", default=os.path.join(ROOT, "build", "plants"))
    running.add_argument("--reuse", action="store_true", help="skip the run when a pass has the same content key")
    running.add_argument("--jobs", type=int, default=2)
    running.add_argument("--timeout", type=int, default=600)
    running.add_argument("--rows", help="comma-separated rows, all by default")
    marking = commands.add_parser("equivalent")
    marking.add_argument("row")
    marking.add_argument("reason")
    marking.add_argument("--table", default=os.path.join(ROOT, TABLE))
    arguments = parser.parse_args()
    try:
        return {"draw": draw, "run": run, "equivalent": mark_equivalent}[arguments.command](arguments)
    except (TableError, OSError, subprocess.CalledProcessError) as error:
        print(f"plant_faults: error: {error}")
        return 2


if __name__ == "__main__":
    sys.exit(main())
