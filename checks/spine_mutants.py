"""Mutants of the top-only RTL, run through the top bench on a copy of the source, survivors then proven against their module."""
import argparse
import concurrent.futures
import glob
import json
import os
import random
import re
import shlex
import shutil
import signal
import subprocess
import sys
import threading
import time

# sites

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<number>\d[\d_]*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|'[01xXzZ]\b
               |\d[\d_]*\.\d+|\d[\d_]*)
  | (?P<ident>[A-Za-z_][A-Za-z0-9_$]*|\$[A-Za-z0-9_$]+|\\\S+)
  | (?P<directive>`[A-Za-z_]\w*)
  | (?P<op><<<|>>>|===|!==|==|!=|<=|>=|&&|\|\||<<|>>|\+:|-:|~&|~\||~\^|\^~|\*\*|->|[-+*/%<>!~&|^?:;,.=()\[\]{}#@'])
""", re.X)

DECLARATION = {"input", "output", "inout", "reg", "logic", "integer", "genvar", "localparam", "parameter", "real",
               "realtime", "time", "tri", "supply0", "supply1", "wand", "wor", "event", "defparam", "specparam",
               "module", "macromodule", "function", "task", "assert", "assume", "cover", "property", "sequence"}
BOUNDARY = {"begin", "end", "else", "generate", "endgenerate", "endfunction", "endtask", "endmodule", "endcase",
            "default", "fork", "join", "always", "always_ff", "always_comb", "always_latch", "initial", "final"}
KEYWORDS = DECLARATION | BOUNDARY | {"if", "for", "while", "repeat", "case", "casez", "casex", "assign", "wire",
                                     "posedge", "negedge", "or", "signed", "unsigned", "automatic"}
OPERAND_END = {"ident", "number"}

# control classes by the parts of the assigned name (split at underscores and digits)
CONTROL_WORDS = {
    "enable": {"en", "enable", "load", "take", "push", "pop", "clear", "fire", "start", "stop", "hold", "stall",
               "flush", "swap", "issue", "step", "advance", "go", "gate"},
    "valid/ready": {"valid", "ready", "credit", "req", "ack", "grant"},
    "state": {"state", "phase", "mode", "busy", "done", "active", "pending", "halt", "halted", "abort", "error",
              "err", "fail", "final", "last", "end", "seen", "wait"},
    "count": {"count", "cnt", "ptr", "index", "left", "level", "head", "tail", "full", "empty", "total", "sent"},
}

# operator tokens and what each becomes
SWAP = {"==": "!=", "!=": "==", "===": "!==", "!==": "===", "<": "<=", "<=": "<", ">": ">=", ">=": ">",
        "&&": "||", "||": "&&", "<<": ">>", ">>": "<<"}
SWAP_NAME = {"==": "== vs !=", "!=": "== vs !=", "===": "== vs !=", "!==": "== vs !=", "<": "< vs <=",
             "<=": "< vs <=", ">": "> vs >=", ">=": "> vs >=", "&&": "&& vs ||", "||": "&& vs ||",
             "<<": "<< vs >>", ">>": "<< vs >>"}


class CheckError(Exception):
    """The check cannot judge: it fails, it never passes."""


class Token:
    __slots__ = ("kind", "text", "line", "col", "region", "stmt", "label", "index", "tcond")

    def __init__(self, kind, text, line, col):
        self.kind, self.text, self.line, self.col = kind, text, line, col
        self.region = "lhs"      # lhs, rhs, cond, masked
        self.stmt = None
        self.label = False
        self.index = False       # inside a bit or part select
        self.tcond = False       # inside a ternary condition


def mask(text):
    """The text with comments, strings and `ifndef SYNTHESIS blocks blanked, lines and columns kept."""
    out = list(text)
    i, n = 0, len(text)
    while i < n:
        if text.startswith("//", i):
            j = text.find("\n", i)
            j = n if j < 0 else j
        elif text.startswith("/*", i):
            j = text.find("*/", i + 2)
            j = n if j < 0 else j + 2
        elif text[i] == '"':
            j = i + 1
            while j < n and text[j] != '"':
                j += 2 if text[j] == "\\" else 1
            j += 1
        else:
            i += 1
            continue
        for k in range(i, min(j, n)):
            if out[k] != "\n":
                out[k] = " "
        i = j
    lines = "".join(out).split("\n")
    depth = 0
    for number, line in enumerate(lines):
        stripped = line.strip()
        if stripped.startswith("`ifndef SYNTHESIS") or (depth and stripped.startswith(("`ifdef", "`ifndef"))):
            depth += 1
        if depth or stripped.startswith("`"):
            if stripped.startswith("`endif") and depth:
                depth -= 1
            lines[number] = " " * len(line)
    return lines


def tokenize(lines):
    tokens = []
    for number, line in enumerate(lines, 1):
        col = 0
        while col < len(line):
            match = TOKEN.match(line, col)
            if not match:
                raise CheckError("line %d: cannot read %r" % (number, line[col:col + 20]))
            kind = match.lastgroup
            if kind != "space":
                tokens.append(Token(kind, match.group(), number, col))
            col = match.end()
    return tokens


def annotate(tokens):
    """Marks each token's region and statement; returns the statements (lhs, kind, assignment index, end index)."""
    statements = []
    stack = []                   # open brackets: (char, kind)
    skip = None                  # None, "semicolon" or "net" (a net declaration up to its '=')
    stmt = None                  # the current statement
    label_start = None           # index where a possible case label starts
    i, n = 0, len(tokens)

    def paren_depth():
        return sum(1 for char, _ in stack if char == "(")

    def boundary(at):
        nonlocal stmt, label_start
        stmt = None
        label_start = at + 1

    boundary(-1)
    while i < n:
        tok = tokens[i]
        text = tok.text
        nxt = tokens[i + 1].text if i + 1 < n else ""
        inside = [kind for _, kind in stack]
        if skip:
            tok.region = "skipped"
            if text in "([{":
                stack.append((text, "skip"))
            elif text in ")]}" and stack:
                stack.pop()
            elif text == ";" and not stack:
                skip = None
                boundary(i)
            elif skip == "net" and text == "=" and not stack:
                skip = None
                name = next(t.text for t in reversed(tokens[:i]) if t.kind == "ident")
                stmt = {"lhs": name, "kind": "net", "op": i, "end": None}
                statements.append(stmt)
            i += 1
            continue
        # regions
        if any(kind in ("for", "sens") for kind in inside):
            tok.region = "masked"
        elif any(kind in ("if", "case") for kind in inside):
            tok.region = "cond"
        elif stmt is not None and stmt["op"] is not None:
            tok.region = "rhs"
        tok.index = any(kind == "index" for kind in inside)
        tok.stmt = stmt
        at_start = stmt is None and not stack
        if at_start and tok.kind == "ident" and text in DECLARATION:
            skip = "semicolon"
            tok.region = "masked"
        elif at_start and text == "wire":
            skip = "net"
            tok.region = "masked"
        elif at_start and text == "assign":
            stmt = {"lhs": None, "kind": "assign", "op": None, "end": None}
            statements.append(stmt)
            tok.region = "masked"
        elif text in BOUNDARY and not stack:
            boundary(i)
            tok.region = "masked"
            if text == "begin" and nxt == ":":
                tokens[i + 1].region = "masked"
                if i + 2 < n:
                    tokens[i + 2].region = "masked"
                boundary(i + 2)
                i += 3
                continue
        elif at_start and tok.kind == "ident" and text not in KEYWORDS and (nxt == "#" or (
                i + 1 < n and tokens[i + 1].kind == "ident" and nxt not in KEYWORDS)):
            skip = "semicolon"          # an instance: its connections are left alone
            tok.region = "masked"
        elif text in ("if", "for", "while", "repeat", "case", "casez", "casex", "@"):
            tok.region = "masked"
            if text == "@" and nxt == "*":
                tokens[i + 1].region = "masked"
                boundary(i + 1)
                i += 2
                continue
        elif text == "(":
            before = tokens[i - 1].text if i else ""
            kind = {"if": "if", "for": "for", "while": "for", "repeat": "for", "@": "sens", "case": "case",
                    "casez": "case", "casex": "case"}.get(before, "expr")
            stack.append(("(", kind))
            if kind != "expr":
                tok.region = "masked"
        elif text == ")":
            if not stack:
                raise CheckError("line %d: ')' without '('" % tok.line)
            _, kind = stack.pop()
            if kind != "expr":
                tok.region = "masked"
                if not stack:
                    boundary(i)
        elif text in "[{":
            stack.append((text, "index" if text == "[" else "brace"))
        elif text in "]}":
            if not stack:
                raise CheckError("line %d: %r without opening" % (tok.line, text))
            stack.pop()
        elif text == ";" and not stack:
            if stmt is not None:
                stmt["end"] = i
            tok.region = "masked"
            boundary(i)
        elif text == ":" and not stack and (stmt is None or stmt["op"] is None):
            # a case label ends here (or a named block's name)
            for k in range(label_start, i):
                tokens[k].label = True
                tokens[k].region = "label"
            tok.region = "masked"
            boundary(i)
        elif text in ("=", "<=") and not stack and (stmt is None or stmt["op"] is None):
            if stmt is None:
                lhs = next((t.text for t in tokens[label_start:i] if t.kind == "ident"), None)
                stmt = {"lhs": lhs, "kind": "nba" if text == "<=" else "blocking", "op": i, "end": None}
                statements.append(stmt)
            else:
                stmt["op"] = i
                stmt["lhs"] = next((t.text for t in tokens[label_start + 1:i] if t.kind == "ident"), None)
            tok.region = "masked"
            tok.stmt = stmt
            # tokens of the left side belong to the statement too
            for k in range(label_start, i):
                tokens[k].stmt = stmt
        elif at_start:
            # the first token of a statement whose assignment comes later
            pass
        i += 1
    if stack:
        raise CheckError("unbalanced brackets at the end of the file")
    return statements


def name_classes(name):
    """The control classes of an assigned name."""
    if not name:
        return []
    parts = set(re.split(r"[_\d]+", name.lower())) - {""}
    return [cls for cls, words in CONTROL_WORDS.items() if parts & words]


def flip_number(text):
    """The literal with its lowest bit flipped, or None for one with x, z or ? or a real."""
    if "." in text or re.search(r"[xXzZ?]", text.split("'")[-1][1:] if "'" in text else text):
        return None
    if "'" not in text:
        return str(int(text.replace("_", "")) ^ 1)
    head, tail = text.rsplit("'", 1)
    if len(tail) == 1:                      # '0, '1
        return "'" + ("1" if tail == "0" else "0")
    signed = tail[0] in "sS"
    base = tail[1] if signed else tail[0]
    digits = tail[2:] if signed else tail[1:]
    stem = digits.rstrip("_")
    if not stem:
        return None
    prefix = head + "'" + tail[:len(tail) - len(digits)]
    if base in "dD":
        return prefix + str(int(stem.replace("_", "")) ^ 1)
    radix = {"b": 2, "B": 2, "o": 8, "O": 8, "h": 16, "H": 16}[base]
    last = stem[-1]
    flipped = "%x" % (int(last, radix) ^ 1)
    flipped = flipped.upper() if last.isupper() else flipped
    return prefix + stem[:-1] + flipped


class Site:
    __slots__ = ("file", "line", "col", "end", "op", "replacement", "control", "old", "new")

    def key(self):
        return (self.file, self.line, self.col, self.op)


def find_sites(path, text):
    """Every mutation site of one file, in text order."""
    raw_lines = text.split("\n")
    tokens = tokenize(mask(text))
    annotate(tokens)
    sites = []

    def add(first, last, op, replacement, control):
        if first.line != last.line:
            return
        site = Site()
        site.file, site.line, site.col, site.end = path, first.line, first.col, last.col + len(last.text)
        site.op, site.replacement, site.control = op, replacement, control
        line = raw_lines[site.line - 1]
        # the smallest stretch around the edit that the line holds once
        a, b = site.col, site.end
        while line.count(line[a:b]) != 1:
            a, b = max(0, a - 1), min(len(line), b + 1)
        site.old = line[a:b]
        site.new = line[a:site.col] + replacement + line[site.end:b]
        sites.append(site)

    def classes(tok, op, inside=True):
        found = []
        if op in ("if condition inverted", "?: condition inverted") or (
                inside and (tok.region == "cond" or tok.tcond or tok.label)):
            found.append("condition")
        stmt = tok.stmt
        if stmt:
            found += name_classes(stmt["lhs"])
            if stmt["op"] is not None and stmt["end"] is not None and stmt["lhs"]:
                rhs = tokens[stmt["op"] + 1:stmt["end"]]
                if any(t.text == stmt["lhs"] for t in rhs) and any(t.text in ("+", "-") for t in rhs):
                    found.append("count")
        return ",".join(dict.fromkeys(found))

    # ternary conditions first, so that the tokens inside them count as conditions
    ternaries = []
    for i, tok in enumerate(tokens):
        if tok.text != "?" or tok.region not in ("rhs", "cond") or tok.index:
            continue
        nest, j = 0, i - 1
        while j >= 0:
            t = tokens[j]
            if t.text in ")]}":
                nest += 1
            elif t.text in "([{":
                if nest == 0:
                    break
                nest -= 1
            elif nest == 0 and (t.text in (",", "?", ":", ";") or t.region in ("masked", "skipped")):
                break
            j -= 1
        if j + 1 < i:
            for t in tokens[j + 1:i]:
                t.tcond = True
            ternaries.append((tokens[j + 1], tokens[i - 1], tok))

    for first, last, question in ternaries:
        if first.line == last.line:
            line = raw_lines[first.line - 1]
            cond = line[first.col:last.col + len(last.text)]
            add(first, last, "?: condition inverted", "!(%s)" % cond, classes(question, "?: condition inverted"))

    for i, tok in enumerate(tokens):
        text = tok.text
        prev = tokens[i - 1] if i else None
        binary = prev is not None and (prev.kind in OPERAND_END or prev.text in ")]}")
        if text == "if" and tok.region == "masked" and i + 1 < len(tokens) and tokens[i + 1].text == "(":
            nest, j = 0, i + 1
            while j < len(tokens):
                nest += {"(": 1, ")": -1}.get(tokens[j].text, 0)
                if nest == 0:
                    break
                j += 1
            open_tok, close_tok = tokens[i + 1], tokens[j]
            if open_tok.line == close_tok.line:
                line = raw_lines[tok.line - 1]
                inner = line[open_tok.col + 1:close_tok.col]
                add(open_tok, close_tok, "if condition inverted", "(!(%s))" % inner, "condition")
            continue
        if tok.region not in ("rhs", "cond", "label") or tok.index:
            continue
        if tok.region == "label":
            if tok.kind == "number" and flip_number(text) is not None:
                add(tok, tok, "constant changed", flip_number(text), classes(tok, ""))
            continue
        if text in SWAP and (binary or text in ("<<", ">>")):
            add(tok, tok, SWAP_NAME[text], SWAP[text], classes(tok, ""))
        elif text in ("&", "|"):
            other = "|" if text == "&" else "&"
            add(tok, tok, "& vs |" if binary else "reduction & vs |", other, classes(tok, ""))
        elif text in ("+", "-") and binary:
            add(tok, tok, "+ vs -", "-" if text == "+" else "+", classes(tok, ""))
        elif text in ("!", "~") and not binary:
            add(tok, tok, "%s dropped" % text, "", classes(tok, ""))
        elif tok.kind == "number":
            after = tokens[i + 1].text if i + 1 < len(tokens) else ""
            if after != "{" and flip_number(text) is not None:
                add(tok, tok, "constant changed", flip_number(text), classes(tok, ""))

    # right sides held at 0
    seen = set()
    for tok in tokens:
        stmt = tok.stmt
        if not stmt or id(stmt) in seen or stmt["op"] is None or stmt["end"] is None:
            continue
        seen.add(id(stmt))
        rhs = tokens[stmt["op"] + 1:stmt["end"]]
        if not rhs or any(t.text == "," and not t.index for t in rhs if t.region == "rhs" and _depth0(rhs, t)):
            continue
        if len(rhs) == 1 and rhs[0].kind == "number" and re.fullmatch(r"(\d+'[sS]?[bdhoBDHO])?[0_]+|'0|0",
                                                                      rhs[0].text):
            continue
        kind = {"nba": "<= right side held at 0", "blocking": "= right side held at 0",
                "assign": "assign held at 0", "net": "assign held at 0"}[stmt["kind"]]
        add(rhs[0], rhs[-1], kind, "0", classes(rhs[0], kind, inside=False))
    sites.sort(key=lambda s: (s.line, s.col, s.op))
    return sites


def _depth0(rhs, target):
    """Whether target stands outside every bracket of the right side."""
    nest = 0
    for t in rhs:
        if t is target:
            return nest == 0
        nest += {"(": 1, "[": 1, "{": 1, ")": -1, "]": -1, "}": -1}.get(t.text, 0)
    return False


def spine_files():
    design = json.load(open("design.json"))
    group = set(json.load(open("designs/lane_group.json"))["files"])
    return [path for path in design["files"] if path not in group]


def all_sites(files):
    sites = []
    for path in files:
        if not os.path.exists(path):
            raise CheckError("missing file %s" % path)
        sites += find_sites(path, open(path).read())
    return sites


def draw(sites, seed):
    """The order of all sites and, separately, of the control sites, both shuffled by the seed."""
    ordered = sorted(sites, key=Site.key)
    rng = random.Random(seed)
    everything = list(ordered)
    rng.shuffle(everything)
    control = [site for site in ordered if site.control]
    rng.shuffle(control)
    return everything, control


# running

def mem_available_gb():
    with open("/proc/meminfo") as meminfo:
        for line in meminfo:
            if line.startswith("MemAvailable:"):
                return int(line.split()[1]) / 1024 / 1024
    raise CheckError("/proc/meminfo has no MemAvailable")


class Runner:
    def __init__(self, args, command):
        self.args = args
        self.command = command
        self.lock = threading.Lock()
        self.log = open(os.path.join(args.out, "progress.log"), "a")
        design = json.load(open("design.json"))
        bench = design["bench"]
        self.design_files = design["files"]
        self.bench_files = sorted(glob.glob("tb/models/*.v")) + (args.bench or bench["files"])
        self.options = ["+incdir+%s" % d for d in (design.get("inc") or []) + (bench.get("inc") or [])]
        self.options += ["+define+%s" % d for d in (design.get("defines") or []) + (bench.get("defines") or [])]
        self.period = design["clocks"][0]["period_ns"]
        self.clock = design["clocks"][0]["port"]
        self.macros = design.get("macros") or []
        self.plusargs = args.plusargs or bench["plusargs"]
        self.children = set()
        self.stopping = False

    def say(self, text):
        with self.lock:
            stamp = time.strftime("%H:%M:%S", time.gmtime())
            print("%s %s" % (stamp, text), flush=True)
            self.log.write("%s %s\n" % (stamp, text))
            self.log.flush()

    def wait_memory(self):
        waited = False
        while mem_available_gb() < self.args.min_free_gb:
            if not waited:
                self.say("waiting: MemAvailable %.1f GB, under %.0f GB" % (mem_available_gb(), self.args.min_free_gb))
                waited = True
            time.sleep(15)
        if waited:
            self.say("memory free again: %.1f GB" % mem_available_gb())

    def scratch(self, name, site=None):
        """A copy of the design's RTL in out/NAME, with the mutant's edit applied; returns the file list."""
        folder = os.path.join(self.args.out, name)
        shutil.rmtree(folder, ignore_errors=True)
        os.makedirs(folder)
        paths = []
        for path in self.design_files:
            if not os.path.exists(path):
                raise CheckError("missing file %s" % path)
            copy = os.path.join(folder, path)
            os.makedirs(os.path.dirname(copy), exist_ok=True)
            shutil.copyfile(path, copy)
            paths.append(copy)
        if site is not None:
            apply_edit(os.path.join(folder, site.file), site.line, site.old, site.new)
        for path in self.bench_files:
            if not os.path.exists(path):
                raise CheckError("missing file %s" % path)
        file_list = os.path.join(folder, "files.f")
        with open(file_list, "w") as out:
            out.writelines("%s\n" % word for word in self.options + paths + self.bench_files)
        return folder, file_list

    def run(self, folder, file_list, plusargs, timeout):
        """One bench run: (verdict, seconds, log path), verdict pass, fail, no-compile or time-out."""
        if self.stopping:
            raise CheckError("stopped")
        self.wait_memory()
        log = os.path.join(folder, re.sub(r"[^\w=]+", "_", plusargs.replace("+", " ").strip()) + ".log")
        command = self.command + [file_list] + plusargs.split() + ["+period_ns=%s" % self.period]
        start = time.time()
        with open(log + ".out", "w") as out, open(log + ".err", "w") as err:
            child = subprocess.Popen(command, stdout=out, stderr=err, start_new_session=True)
            with self.lock:
                self.children.add(child)
            try:
                status = child.wait(timeout=timeout)
            except subprocess.TimeoutExpired:
                os.killpg(child.pid, signal.SIGKILL)
                child.wait()
                status = None
            finally:
                with self.lock:
                    self.children.discard(child)
        seconds = time.time() - start
        out = open(log + ".out").read().splitlines()
        err = open(log + ".err").read().splitlines()
        with open(log, "w") as merged:
            merged.write("$ %s\n" % " ".join(shlex.quote(w) for w in command))
            merged.write("\n".join(out + ["--- stderr"] + err) + "\n")
        os.remove(log + ".out")
        os.remove(log + ".err")
        if status is None:
            return "time-out", seconds, log
        lines = [line.strip() for line in out if line.strip()]
        verdicts = [line for line in lines if line in ("BENCH PASS", "BENCH FAIL")]
        if status < 0:
            raise CheckError("simulator ended on signal %d (%s)" % (-status, log))
        if verdicts:
            if status == 0 and lines[-1] == "BENCH PASS":
                return "pass", seconds, log
            return "fail", seconds, log
        if status != 0 and any(re.match(r"\S+:\d+: error:", line) for line in err + out):
            return "no-compile", seconds, log
        raise CheckError("no bench verdict in the output, exit %d (%s)" % (status, log))

    def kill_all(self):
        self.stopping = True
        with self.lock:
            for child in list(self.children):
                try:
                    os.killpg(child.pid, signal.SIGKILL)
                except ProcessLookupError:
                    pass


def edited(path, text, line_number, old, new):
    """The text with old replaced by new on the line; old must stand there exactly once."""
    lines = text.split("\n")
    if not 1 <= line_number <= len(lines):
        raise CheckError("%s has no line %d" % (path, line_number))
    line = lines[line_number - 1]
    if line.count(old) != 1:
        raise CheckError("%s:%d: %r is found %d times, not once" % (path, line_number, old, line.count(old)))
    lines[line_number - 1] = line.replace(old, new, 1)
    return "\n".join(lines)


def apply_edit(path, line_number, old, new):
    if not os.path.exists(path):
        raise CheckError("missing file %s" % path)
    text = edited(path, open(path).read(), line_number, old, new)
    with open(path, "w") as out:
        out.write(text)


def baseline(runner):
    folder, file_list = runner.scratch("baseline")
    times = {}
    failed = []
    for plusargs in runner.plusargs:
        verdict, seconds, log = runner.run(folder, file_list, plusargs, runner.args.baseline_timeout)
        runner.say("baseline %-30s %-10s %6.1f s" % (plusargs, verdict, seconds))
        times[plusargs] = seconds
        if verdict != "pass":
            failed.append((plusargs, verdict, log))
    with open(os.path.join(runner.args.out, "baseline.tsv"), "w") as out:
        out.write("run\tseconds\tresult\n")
        for plusargs in runner.plusargs:
            result = next((v for p, v, _ in failed if p == plusargs), "pass")
            out.write("%s\t%.1f\t%s\n" % (plusargs, times[plusargs], result))
    return times, failed


def run_mutant(runner, number, site, order, timeouts):
    name = "m%02d" % number
    folder, file_list = runner.scratch(name, site)
    before = open(site.file).read().split("\n")[site.line - 1]
    after = open(os.path.join(folder, site.file)).read().split("\n")[site.line - 1]
    with open(os.path.join(folder, "edit.txt"), "w") as out:
        out.write("%s:%d %s\n- %s\n+ %s\n" % (site.file, site.line, site.op, before, after))
    total = 0.0
    for plusargs in order:
        verdict, seconds, log = runner.run(folder, file_list, plusargs, timeouts[plusargs])
        total += seconds
        if verdict == "no-compile":
            return "no compile", plusargs, total, log
        if verdict == "fail":
            return "caught", plusargs, total, log
        if verdict == "time-out":
            return "time-out", plusargs, total, log
    return "survived", "", total, ""


def run_draw(runner, label, candidates, count, order, timeouts, results, used):
    """Runs the first COUNT candidates that compile, in the draw's order, JOBS at a time."""
    queue = [site for site in candidates if site.key() not in used]
    position = 0
    done = 0
    pending = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=runner.args.jobs) as pool:
        while True:
            while position < len(queue) and done + len(pending) < count and len(pending) < runner.args.jobs:
                site = queue[position]
                position += 1
                used.add(site.key())
                number = len(results) + 1
                record = {"id": "m%02d" % number, "draw": label, "site": site}
                results.append(record)
                pending[pool.submit(run_mutant, runner, number, site, order, timeouts)] = record
            if not pending:
                break
            finished, _ = concurrent.futures.wait(pending, return_when=concurrent.futures.FIRST_COMPLETED)
            for future in finished:
                record = pending.pop(future)
                try:
                    result, run, seconds, log = future.result()
                except Exception:
                    runner.kill_all()
                    raise
                record.update(result=result, run=run, seconds=seconds, log=log)
                site = record["site"]
                runner.say("%s %-7s %s:%d %-28s %s%s" % (record["id"], label, site.file, site.line, site.op, result,
                                                          (" by " + run) if run else ""))
                if result != "no compile":
                    done += 1
    if done < count:
        raise CheckError("draw %s: only %d mutants that compile, %d asked" % (label, done, count))


# equivalence of survivors

PROOF_LINE = re.compile(r"^PROOF (EQUAL|DIFFERENT|UNDECIDED) (\S+) s: (.*)$")
PROOF_WORDS = {"EQUAL": "equal", "DIFFERENT": "different", "UNDECIDED": "undecided"}


def module_at(path, line_number):
    """The name and the input ports of the module that holds the line."""
    with open(path) as source:
        lines = mask(source.read())
    text = "\n".join(lines[:line_number])
    starts = list(re.finditer(r"\bmodule\s+(\w+)", text))
    if not starts:
        raise CheckError("%s:%d is in no module" % (path, line_number))
    whole = "\n".join(lines)
    header = whole[starts[-1].start():whole.index(";", starts[-1].start())]
    inputs = re.findall(r"\binput\s+(?:wire\s+|logic\s+)?(?:signed\s+)?(?:\[[^\]]*\]\s*)?(\w+)", header)
    return starts[-1].group(1), inputs


def read_proof(output, status):
    """(verdict, seconds, note) from the proof's last line; anything unparsed is undecided."""
    lines = [line.strip() for line in output.splitlines() if line.startswith("PROOF ")]
    match = PROOF_LINE.match(lines[-1]) if lines else None
    if not match:
        return "undecided", 0.0, "no proof verdict in the output, exit %s" % status
    verdict = PROOF_WORDS[match.group(1)]
    if {"equal": 0, "different": 1, "undecided": 2}[verdict] != status:
        return "undecided", 0.0, "verdict %s with exit %s" % (match.group(1), status)
    try:
        seconds = float(match.group(2))
    except ValueError:
        seconds = 0.0
    return verdict, seconds, match.group(3)


class Prover:
    def __init__(self, runner, command):
        self.runner = runner
        self.args = runner.args
        self.command = command
        self.folder = os.path.join(runner.args.out, "proofs")
        self.bases = {}
        text = "".join(open(path).read() for path in runner.design_files)
        self.boxes = [name for name in runner.macros if re.search(r"\bmodule\s+%s\b" % re.escape(name), text)]

    def call(self, words, folder):
        os.makedirs(folder, exist_ok=True)
        log = os.path.join(folder, "proof.log")
        # the hook applies the search's own time-out; this one is for a hook that hangs
        limit = self.args.proof_timeout + 600
        with open(log, "w") as out:
            out.write("$ %s\n" % " ".join(shlex.quote(w) for w in words))
            out.flush()
            child = subprocess.Popen(words, stdout=subprocess.PIPE, stderr=out, text=True, start_new_session=True)
            try:
                output, _ = child.communicate(timeout=limit)
            except subprocess.TimeoutExpired:
                os.killpg(child.pid, signal.SIGKILL)
                child.communicate()
                return "undecided", float(limit), "no answer after %d s, stopped" % limit
            out.write(output)
        if child.returncode < 0:
            return "undecided", 0.0, "the proof ended on signal %d (%s)" % (-child.returncode, log)
        return read_proof(output, child.returncode)

    def options(self, top, inputs):
        words = ["--top", top, "--clock", self.runner.clock, "--reset-cycles", str(self.args.proof_reset_cycles),
                 "--timeout", "%d" % self.args.proof_timeout, "--bound", "%d" % self.args.proof_bound]
        for name in inputs:
            if re.fullmatch(r"(rst|reset)(_\w+)?_n", name):
                words += ["--reset", name]
            elif name == "scan_en":
                words += ["--hold", "scan_en=0"]
        return words + [word for box in self.boxes for word in ("--blackbox", box)]

    def base(self, top, options):
        """The module's netlist proven equal to its own RTL, once a module, or no mutant of it can be judged."""
        if top not in self.bases:
            self.runner.wait_memory()
            folder = os.path.join(self.folder, "base_" + top)
            verdict, seconds, note = self.call(
                self.command + ["base"] + self.runner.design_files + options + ["--out", folder], folder)
            self.runner.say("proof base %-16s %-9s %5.0f s %s" % (top, verdict, seconds, note))
            self.bases[top] = (verdict, folder, note)
        return self.bases[top]

    def prove(self, record):
        site = record["site"]
        if site.file not in self.runner.design_files:
            return "undecided", 0.0, "%s is not a design file" % site.file
        top, inputs = module_at(site.file, site.line)
        if self.runner.clock not in inputs:
            return "undecided", 0.0, "module %s has no input %s" % (top, self.runner.clock)
        options = self.options(top, inputs)
        if "--reset" not in options:
            return "undecided", 0.0, "module %s has no reset input" % top
        verdict, base_folder, note = self.base(top, options)
        if verdict != "equal":
            return "undecided", 0.0, "the netlist of %s is not proven equal to its RTL: %s" % (top, note)
        folder = os.path.join(self.folder, record["id"])
        copies = []
        for path in self.runner.design_files:
            copy = os.path.join(folder, "src", path)
            os.makedirs(os.path.dirname(copy), exist_ok=True)
            shutil.copyfile(path, copy)
            copies.append(copy)
        apply_edit(os.path.join(folder, "src", site.file), site.line, site.old, site.new)
        self.runner.wait_memory()
        return self.call(self.command + ["mutant"] + copies + options +
                         ["--base", base_folder, "--out", os.path.join(folder, "run")], folder)


def prove_survivors(runner, results):
    """Each survivor against its module, sequentially from reset; only a proof of equality takes it off the count."""
    command = shlex.split(os.environ.get("MUTANT_PROOF", ""))
    if not command:
        raise CheckError("MUTANT_PROOF is not set: no equivalence checker to run (make spine-mutants sets it from "
                         "tools/tools.mk; --no-proof leaves the survivors unproven)")
    prover = Prover(runner, command)
    for record in results:
        if record.get("result") != "survived":
            continue
        verdict, seconds, note = prover.prove(record)
        record.update(proof=verdict, proof_seconds=seconds, proof_note=note)
        site = record["site"]
        runner.say("%s proof %s:%d %-9s %5.0f s %s" % (record["id"], site.file, site.line, verdict, seconds, note))


COLUMNS = ["id", "draw", "site", "operator", "class", "original", "mutated", "result", "run", "seconds",
           "source line", "proof", "proof seconds", "proof note"]


def write_table(runner, results, order, times, bars):
    out = runner.args.out
    with open(os.path.join(out, "mutants.tsv"), "w") as table:
        table.write("\t".join(COLUMNS) + "\n")
        for r in results:
            site = r["site"]
            source = open(site.file).read().split("\n")[site.line - 1].strip()
            result = r.get("result", "not run")
            shown = {"caught": "caught by %s" % r.get("run"), "time-out": "time-out in %s" % r.get("run")}.get(
                result, result)
            table.write("%s\t%s\t%s:%d\t%s\t%s\t%s\t%s\t%s\t%s\t%.1f\t%s\t%s\t%.0f\t%s\n" % (
                r["id"], r["draw"], site.file, site.line, site.op, site.control or "-", site.old.strip(),
                site.new.strip(), shown, r.get("run", ""), r.get("seconds", 0.0), source, r.get("proof", "-"),
                r.get("proof_seconds", 0.0), r.get("proof_note", "")))
    lines = ["spine mutants: seed %d, %d files, runs in order %s" % (
        runner.args.seed, len(spine_files()), ", ".join("%s (%.0f s)" % (p, times[p]) for p in order))]
    verdict = True
    for label, count, bar in bars:
        drawn = [r for r in results if r["draw"] == label and r.get("result") not in ("no compile", None)]
        equal = [r for r in drawn if r.get("proof") == "equal"]
        mine = [r for r in drawn if r.get("proof") != "equal"]
        caught = [r for r in mine if r["result"] in ("caught", "time-out")]
        timeouts = [r for r in mine if r["result"] == "time-out"]
        no_compile = [r for r in results if r["draw"] == label and r.get("result") == "no compile"]
        rate = 100.0 * len(caught) / len(mine) if mine else 0.0
        ok = bool(mine) and rate >= bar
        verdict &= ok
        lines.append("%-8s %d/%d caught (%.1f%%, bar %d%%) %s; %d proven equal and left out, %d time-outs among "
                     "them, %d did not compile" % (label, len(caught), len(mine), rate, bar, "pass" if ok else "FAIL",
                                                   len(equal), len(timeouts), len(no_compile)))
        for r in drawn:
            if r["result"] in ("survived", "time-out"):
                site = r["site"]
                proof = {"equal": "equal, proven", "different": "refuted", "undecided": "undecided"}.get(
                    r.get("proof"), "not proven")
                lines.append("  %s %s %s:%d %s: %s -> %s; %s%s" % (
                    r["result"], r["id"], site.file, site.line, site.op, site.old.strip(), site.new.strip(), proof,
                    " (%s)" % r["proof_note"] if r.get("proof_note") and proof != "equal, proven" else ""))
    if bars:
        lines.append("SPINE MUTANTS %s" % ("PASS" if verdict else "FAIL"))
    else:
        verdict = False
        lines.append("partial table: the check stopped before its end")
    with open(os.path.join(out, "summary.txt"), "w") as summary:
        summary.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return verdict


def read_table(path, sites):
    """The results of an earlier run from its mutants.tsv, each site found again in the current source."""
    if not os.path.exists(path):
        raise CheckError("%s is missing: no earlier run to reuse" % path)
    rows = open(path).read().splitlines()
    if not rows or rows[0].split("\t")[:len(COLUMNS) - 3] != COLUMNS[:-3]:
        raise CheckError("%s: not a mutant table of this check" % path)
    known = {}
    for site in sites:
        known.setdefault((site.file, site.line, site.op, site.old.strip(), site.new.strip()), site)
    results = []
    for number, row in enumerate(rows[1:], 2):
        cells = row.split("\t")
        name, line = cells[2].rsplit(":", 1)
        site = known.get((name, int(line), cells[3], cells[5], cells[6]))
        if site is None or open(name).read().split("\n")[int(line) - 1].strip() != cells[10]:
            raise CheckError("%s:%d: %s %s is not a site of the current source" % (path, number, cells[0], cells[2]))
        words = cells[7].split(" ")
        result = {"caught": "caught", "time-out": "time-out", "survived": "survived", "no": "no compile"}.get(words[0])
        if result is None:
            raise CheckError("%s:%d: %s was not run (%s)" % (path, number, cells[0], cells[7]))
        results.append({"id": cells[0], "draw": cells[1], "site": site, "result": result, "run": cells[8],
                        "seconds": float(cells[9]), "log": ""})
    return results


def read_list(path):
    """Mutants from a TSV with the columns file, line, operator, original, mutated (and draw, optional)."""
    sites = []
    for number, row in enumerate(open(path).read().splitlines(), 1):
        if not row.strip() or row.startswith("#") or row.startswith("file\t"):
            continue
        cells = row.split("\t")
        if len(cells) < 5:
            raise CheckError("%s:%d: five tab-separated columns wanted" % (path, number))
        site = Site()
        site.file, site.line, site.op, site.old, site.new = cells[0], int(cells[1]), cells[2], cells[3], cells[4]
        site.col, site.end, site.replacement = 0, 0, ""
        site.control = "condition" if len(cells) > 5 and cells[5] == "control" else ""
        sites.append((cells[5] if len(cells) > 5 else "all", site))
    return sites


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("--out", required=True, help="output folder (scratch copies, logs, table)")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--count", type=int, default=30, help="mutants drawn over all sites")
    parser.add_argument("--control", type=int, default=20, help="more mutants drawn over the control sites")
    parser.add_argument("--bar", type=float, default=85, help="percent caught of the first draw")
    parser.add_argument("--control-bar", type=float, default=70, help="percent caught of the control draw")
    parser.add_argument("--jobs", type=int, default=2, help="mutants at a time")
    parser.add_argument("--timeout-factor", type=float, default=3.0, help="a run's time-out against its baseline")
    parser.add_argument("--timeout-floor", type=float, default=120.0,
                        help="seconds, the least time-out of a run (the baseline may have had a quieter machine)")
    parser.add_argument("--baseline-timeout", type=float, default=600.0, help="seconds, time-out of a baseline run")
    parser.add_argument("--min-free-gb", type=float, default=10.0, help="no simulation starts below this MemAvailable")
    parser.add_argument("--mutants", help="run these mutants (TSV: file, line, operator, original, mutated[, draw])")
    parser.add_argument("--bench", nargs="+", help="bench files in place of design.json's")
    parser.add_argument("--plusargs", action="append", help="a run's plusargs in place of design.json's (repeated)")
    parser.add_argument("--list", action="store_true", help="print the draw and the site counts, run nothing")
    parser.add_argument("--proof-timeout", type=int, default=1200, help="seconds, time-out of a survivor's proof")
    parser.add_argument("--proof-bound", type=int, default=5 * 10 ** 10, help="search steps of a survivor's proof")
    parser.add_argument("--proof-reset-cycles", type=int, default=3,
                        help="cycles of reset ahead of the proof (the top's reset stretch gives each unit three)")
    parser.add_argument("--no-proof", action="store_true", help="leave the survivors unproven")
    parser.add_argument("--reuse", action="store_true",
                        help="take the bench results from the output folder's mutants.tsv and run only the proofs")
    args = parser.parse_args()
    try:
        return check(args)
    except CheckError as error:
        print("spine mutants: %s" % error)
        print("SPINE MUTANTS ERROR")
        return 2


def check(args):
    files = spine_files()
    sites = all_sites(files)
    everything, control = draw(sites, args.seed)
    if args.list:
        for path in files:
            mine = [s for s in sites if s.file == path]
            print("%-28s %4d sites, %4d control" % (path, len(mine), sum(bool(s.control) for s in mine)))
        print("%d sites, %d control" % (len(sites), len(control)))
        for label, queue, count in (("all", everything, args.count), ("control", control, args.control)):
            for site in queue[:count + 10]:
                print("%-7s %s:%d  %-26s %-22s %s  ->  %s" % (label, site.file, site.line, site.op, site.control or "-",
                                                            site.old.strip(), site.new.strip()))
        return 0
    if args.reuse:
        return reuse(args, sites)
    command = shlex.split(os.environ.get("BENCH_SIM", ""))
    if not command:
        raise CheckError("BENCH_SIM is not set: no simulator to run (make spine-mutants sets it from tools/tools.mk)")
    os.makedirs(args.out, exist_ok=True)
    runner = Runner(args, command)
    runner.say("spine mutants: %d files, %d sites (%d control), seed %d, %d jobs" % (
        len(files), len(sites), len(control), args.seed, args.jobs))
    if args.mutants:
        listed = read_list(args.mutants)
        for _, site in listed:
            if site.file not in files:
                raise CheckError("%s: %s is not a file of the spine" % (args.mutants, site.file))
            edited(site.file, open(site.file).read(), site.line, site.old, site.new)
    times, failed = baseline(runner)
    if failed:
        for plusargs, verdict, log in failed:
            print("baseline: %s gives %s without a mutant (%s)" % (plusargs, verdict, log))
        print("SPINE MUTANTS FAIL: the baseline fails, so no mutant can be judged")
        return 1
    order = list(runner.plusargs)
    timeouts = {p: max(args.timeout_factor * times[p], args.timeout_floor) for p in order}
    results = []
    used = set()
    try:
        if args.mutants:
            labels = list(dict.fromkeys(label for label, _ in listed))
            for label in labels:
                mine = [site for lab, site in listed if lab == label]
                run_draw(runner, label, mine, len(mine), order, timeouts, results, used)
            bars = [(label, 0, args.control_bar if label == "control" else args.bar) for label in labels]
        else:
            run_draw(runner, "all", everything, args.count, order, timeouts, results, used)
            run_draw(runner, "control", control, args.control, order, timeouts, results, used)
            bars = [("all", args.count, args.bar), ("control", args.control, args.control_bar)]
        if not args.no_proof:
            prove_survivors(runner, results)
    except (CheckError, KeyboardInterrupt):
        write_table(runner, results, order, times, [])
        raise
    return 0 if write_table(runner, results, order, times, bars) else 1


def reuse(args, sites):
    runner = Runner(args, [])
    results = read_table(os.path.join(args.out, "mutants.tsv"), sites)
    times = {}
    path = os.path.join(args.out, "baseline.tsv")
    if os.path.exists(path):
        for row in open(path).read().splitlines()[1:]:
            cells = row.split("\t")
            times[cells[0]] = float(cells[1])
    order = list(runner.plusargs)
    if any(plusargs not in times for plusargs in order):
        raise CheckError("%s does not time every run of the bench" % path)
    runner.say("spine mutants: proofs of the survivors in %s" % os.path.join(args.out, "mutants.tsv"))
    labels = list(dict.fromkeys(r["draw"] for r in results))
    bars = [(label, 0, args.control_bar if label == "control" else args.bar) for label in labels]
    if not args.no_proof:
        try:
            prove_survivors(runner, results)
        except (CheckError, KeyboardInterrupt):
            write_table(runner, results, order, times, [])
            raise
    return 0 if write_table(runner, results, order, times, bars) else 1


if __name__ == "__main__":
    sys.exit(main())
