# Clock gates of the top against release 1.2, in every bench run of check-gate: each gate of the
# top judged edge by edge, and release 1.2's top run in lockstep beside the design
# (scripts/gate_check_top.sv). GATE_TOP_RTL names another RTL folder, to run the check on a
# changed copy, and GATE_TOP_OUT its build folder.
GATE_TOP_DIR = build/gate_top
GATE_TOP_OUT ?= $(GATE_TOP_DIR)/check
GATE_TOP_RTL ?= rtl
GATE_TOP_RELEASE = fc5f5fc
GATE_TOP_SUFFIX = _r12
GATE_TOP_LEVEL = yachats_tr
GATE_TOP_PARTITION = track_channel
GATE_TOP_JOBS = 6
GATE_TOP_FILES = $(patsubst rtl/%,$(GATE_TOP_RTL)/%,$(yachats_tr_RTL))
GATE_TOP_LOGS = $(addprefix $(GATE_TOP_OUT)/,$(addsuffix .log,$(GATE_RUNS)))
GATE_TOP_LISTER = $(GATE_TOP_DIR)/gate_top_lists.py

# Register and gate lists of both designs, and release 1.2's RTL with every module renamed
$(GATE_TOP_LISTER): check-force
	@$(shell mkdir -p $(@D))$(file >$@,$(GATE_TOP_LISTS_SCRIPT))

# One bench run, one thread each, so that six run side by side. The exit code goes to the log.
$(GATE_TOP_OUT)/%.log: check-force
	@timeout $(GATE_TIME_LIMIT) $(call check_simulate,$(GATE_TOP),FUNCTIONAL,$(GATE_TOP_OUT),$(CHECK_MODELS) \
	    $(GATE_TOP_FILES) $$(cat $(GATE_TOP_OUT)/release/files.txt) $(GATE_BENCH) scripts/gate_check_top.sv) \
	    +test=$* > $@ 2>&1; \
	echo "EXIT $$?" >> $@

# A run passes when the bench passes, every gate of the list reported, edges passed and stopped,
# and no edge error or register mismatch was found. The last columns count the compares of soft-code
# registers that differed from release 1.2 only as release 2.1 allows, and of registers that differed
# only as the handoff's reset repair allows.
gate_top_verdict = awk -v run=$(1) ' \
    /^BENCH PASS$$/ { pass = 1 } \
    /^BENCH FAIL/ { fail = 1 } \
    /^EXIT / { code = $$2 } \
    /^GATE_EDGES / { seen++; passed += $$4; stopped += $$6; errors += $$10 } \
    /^LOCKSTEP / { lockstep = 1; for (field = 2; field < NF; field += 2) value[$$field] = $$(field + 1) } \
    END { cycles = value["sclk"] + value["dclk"] + value["rclk"] + value["tclk"]; \
        ok = pass && !fail && code == 0 && lockstep && seen == value["gates"] && seen > 0 && passed > 0 \
            && stopped > 0 && errors == 0 && value["registers"] > 0 && cycles > 0 && value["mismatches"] == 0 \
            && value["soft"] > 0 && value["reset"] > 0; \
        printf "%-16s %-7s %-5s %5d %9d %9d %6d %5d+%-3d %6d/%d/%d/%d %10s %9s %6s\n", run, ok ? "pass" : "FAIL", \
            pass && !fail ? "pass" : "FAIL", seen, passed, stopped, errors, value["registers"], value["outputs"], \
            value["sclk"], value["dclk"], value["rclk"], value["tclk"], lockstep ? value["mismatches"] : "none", \
            lockstep ? value["narrowed"] + 0 : "none", lockstep ? value["reset_narrowed"] + 0 : "none"; \
        if (code != 0) print "    the simulator exited with " code; \
        if (seen != value["gates"]) printf "    %d gates reported, %d in the list\n", seen, value["gates"]; \
        exit !ok }' $(2)

.PHONY: check-gate-top check-gate-top-faults
check-gate-top: $(GATE_TOP_LISTER)
	@start=$$(date +%s); rm -rf $(GATE_TOP_OUT) && mkdir -p $(GATE_TOP_OUT); status=0; \
	test -n "$(GATE_RUNS)" -a -n "$(GATE_BENCH)" -a -n "$(GATE_TOP)" \
	    || { echo "no bench runs in $(yachats_tr_DESIGN)"; echo "check-gate-top FAIL"; exit 1; }; \
	echo "RTL $(GATE_TOP_RTL) against release 1.2 ($(GATE_TOP_RELEASE))"; \
	python3 $(GATE_TOP_LISTER) --out $(GATE_TOP_OUT) --top $(GATE_TOP_LEVEL) --partition $(GATE_TOP_PARTITION) \
	    --release $(GATE_TOP_RELEASE) --suffix $(GATE_TOP_SUFFIX) $(GATE_TOP_FILES) \
	    > $(GATE_TOP_OUT)/lists.log 2>&1 || status=1; \
	cat $(GATE_TOP_OUT)/lists.log; \
	if [ $$status -ne 0 ]; then echo "check-gate-top FAIL"; exit 1; fi; \
	$(MAKE) --no-print-directory -f $(CHECK_MAKEFILE) -j $(GATE_TOP_JOBS) CHECK_THREADS=1 \
	    GATE_TOP_RTL=$(GATE_TOP_RTL) GATE_TOP_OUT=$(GATE_TOP_OUT) $(GATE_TOP_LOGS) || status=1; \
	printf "%-16s %-7s %-5s %5s %9s %9s %6s %9s %22s %10s %9s %6s\n" run verdict bench gates passed stopped errors \
	    registers "cycles s/d/r/t" mismatches narrowed reset; \
	for run in $(GATE_RUNS); do \
	    log=$(GATE_TOP_OUT)/$$run.log; \
	    $(call gate_top_verdict,$$run,$$log) || { grep -v '^GATE_EDGES' $$log | grep -m 3 -iE '^error|BENCH FAIL' | cut -c1-200; status=1; }; \
	done; \
	never=$$(awk '/^GATE_EDGES / { seen[$$2] = 1; stopped[$$2] += $$6 } \
	    END { for (gate in seen) if (stopped[gate] == 0) print gate }' $(GATE_TOP_LOGS) | sort); \
	echo "gates that stopped no edge in any run: $${never:-none}" | tr '\n' ' '; echo; \
	awk '/^NARROWED / { count[$$2] += $$3 } END { for (name in count) printf "%s %d\n", name, count[name] }' \
	    $(GATE_TOP_LOGS) | sort | awk '{ list = list sep $$1 " " $$2; sep = ", " } \
	    END { print "soft-code compares narrowed, all runs: " (list == "" ? "none" : list) }'; \
	awk '/^RESET_NARROWED / { count[$$2] += $$3 } END { for (name in count) printf "%s %d\n", name, count[name] }' \
	    $(GATE_TOP_LOGS) | sort | awk '{ list = list sep $$1 " " $$2; sep = ", " } \
	    END { print "compares narrowed by the reset repair, all runs: " (list == "" ? "none" : list) }'; \
	echo "wall time $$(( $$(date +%s) - start )) s for $(words $(GATE_RUNS)) runs, $(GATE_TOP_JOBS) at a time"; \
	if [ $$status -eq 0 ]; then echo "check-gate-top PASS"; else echo "check-gate-top FAIL"; exit 1; fi

# Deliberate gate faults, each patched into a copy of the RTL, must each make the check fail, and
# the unchanged copy must pass first, so that a failure is the fault's own.
GATE_TOP_PATCHES = $(sort $(wildcard tests/faults/gates/*.patch))

check-gate-top-faults: $(GATE_TOP_LISTER)
	@test -n "$(GATE_TOP_PATCHES)" || { echo "no patches in tests/faults/gates"; echo "check-gate-top-faults FAIL"; exit 1; }; \
	status=0; \
	for patch in none $(GATE_TOP_PATCHES); do \
	    name=$$(basename $$patch .patch); folder=$(GATE_TOP_DIR)/faults/$$name; \
	    rm -rf $$folder && mkdir -p $$folder && cp -r $(GATE_TOP_RTL) $$folder/rtl; \
	    if [ $$patch != none ] && ! patch -d $$folder -p1 -s --no-backup-if-mismatch < $$patch; then \
	        echo "$$name: does not apply"; status=1; continue; \
	    fi; \
	    $(MAKE) --no-print-directory -f $(CHECK_MAKEFILE) check-gate-top GATE_TOP_RTL=$$folder/rtl \
	        GATE_TOP_OUT=$$folder/check > $$folder/check.log 2>&1; result=$$?; \
	    failed=$$(awk '$$1 ~ /^[a-z_]+$$/ && $$2 == "FAIL" { runs++; bench += $$3 == "FAIL"; errors += $$7; \
	        mismatches += $$10 } END { printf "%d runs failed, the bench in %d, edge errors %d, register mismatches %d", \
	        runs, bench, errors, mismatches }' $$folder/check.log); \
	    if [ $$patch = none ]; then \
	        if [ $$result -eq 0 ]; then echo "no fault: passes"; else echo "no fault: FAILS, $$failed"; status=1; fi; \
	    elif [ $$result -ne 0 ]; then \
	        echo "$$name: caught, $$failed"; \
	        grep -hv '^GATE_EDGES' $$folder/check/*.log | grep -m 3 -iE '^error' | cut -c1-200; \
	    else \
	        echo "$$name: NOT caught"; status=1; \
	    fi; \
	done; \
	if [ $$status -eq 0 ]; then echo "check-gate-top-faults PASS"; else echo "check-gate-top-faults FAIL"; exit 1; fi

# The lister: the top's registers (the left-hand sides of its own modules' always_ff blocks,
# expanded over generate loops and unpacked arrays) and clock gates, below the top and outside the
# partitions, in the design and in release 1.2. It fails when a register is missing in either.
define GATE_TOP_LISTS_SCRIPT
import json
import os
import re
import subprocess
import sys

TOKEN = re.compile(r"""
    (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-F_xXzZ?]+|'[01xXzZ]|\d+'(?=\()|\d[\d_]*)
  | (?P<name>[A-Za-z_][\w]*(?:::[A-Za-z_][\w]*)?|\x24[A-Za-z_]\w*)
  | (?P<operator><<<|>>>|===|!==|<<|>>|<=|>=|==|!=|&&|\|\||\+\+|--|::|[-+*/%<>=!&|^~?:;,.#@(){}\[\]'])
  | (?P<space>\s+)
  | (?P<other>.)
""", re.VERBOSE)

TYPES = {"logic", "wire", "reg", "bit", "int", "integer", "byte", "shortint", "longint", "var", "signed", "unsigned"}
SKIP_BLOCKS = {"always_comb", "always_latch", "always", "initial", "final"}

# Registers and outputs of the top that carry soft codes, with their number of 6-bit fields, each
# {~decision, reliability[4:0]} from bit 0 up. Release 2.1 sends a detected output of reliability 0
# with reliability 1, so these are compared with that one difference allowed (GATE_TOP_COMPARE_SOFT).
# The partitions' own soft-output registers are left to check-gate.
SOFT_CODES = {
    "u_retiming.u_engine.pair_low_q": 1,
    "u_retiming.u_engine.rt_word": 2,
    "u_handoff.pair_data": 4,
    "u_handoff.rt_held": 2,
    "u_handoff.soft_data": 8,
    "u_handoff.rt_data": 2,
    "soft_data": 8,
    "rt_data": 2,
}

# Registers and outputs that the handoff's reset repair makes differ from release 1.2 at an sclk
# reset, with the rule that bounds each (GATE_TOP_COMPARE_RESET)
RESET_RULES = {
    "u_retiming.u_engine.rt_word": "sync",
    "u_retiming.u_engine.rt_word_valid": "sync",
    "u_retiming.u_engine.prior_enable": "sync",
    "u_retiming.u_engine.prior_wanted": "sync",
    "u_retiming.u_prior_fifo.space": "sync",
    "u_handoff.prior_ready": "ready",
    "prior_ready": "ready",
    "u_handoff.prior_held_valid": "ready",
    "u_handoff.prior_held": "held",
}


class Failure(Exception):
    pass


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    return re.sub(r'"(?:\\.|[^"\\])*"', '""', text)


def tokenize(text):
    tokens = []
    for match in TOKEN.finditer(strip_comments(text)):
        if match.lastgroup == "space":
            continue
        if match.lastgroup == "other" and match.group() == "`":
            raise Failure("macros are not read: " + text[:40])
        tokens.append(match.group())
    return tokens


def matching(tokens, index, opening, closing):
    depth = 0
    for position in range(index, len(tokens)):
        if tokens[position] == opening:
            depth += 1
        elif tokens[position] == closing:
            depth -= 1
            if depth == 0:
                return position
    raise Failure("no closing " + closing)


def statement_end(tokens, index):
    depth = 0
    for position in range(index, len(tokens)):
        token = tokens[position]
        if token in "([{":
            depth += 1
        elif token in ")]}":
            depth -= 1
        elif token == ";" and depth == 0:
            return position
    raise Failure("no end of statement")


def block_end(tokens, index):
    # index at "begin": position of its "end", and after an optional label
    depth = 0
    for position in range(index, len(tokens)):
        if tokens[position] in ("begin", "fork"):
            depth += 1
        elif tokens[position] in ("end", "join", "join_any", "join_none"):
            depth -= 1
            if depth == 0:
                after = position + 1
                if after < len(tokens) and tokens[after] == ":":
                    after += 2
                return position, after
    raise Failure("no end of block")


def procedural_end(tokens, index):
    # one procedural statement from index: the position after it
    token = tokens[index]
    if token == "begin":
        return block_end(tokens, index)[1]
    if token in ("if", "for", "while", "foreach", "repeat"):
        close = matching(tokens, index + 1, "(", ")")
        after = procedural_end(tokens, close + 1)
        if token == "if" and after < len(tokens) and tokens[after] == "else":
            after = procedural_end(tokens, after + 1)
        return after
    if token in ("unique", "unique0", "priority"):
        return procedural_end(tokens, index + 1)
    if token in ("case", "casez", "casex"):
        position = index
        while tokens[position] != "endcase":
            if tokens[position] == "begin":
                position = block_end(tokens, position)[0]
            position += 1
        return position + 1
    if token == "@":
        close = matching(tokens, index + 1, "(", ")")
        return procedural_end(tokens, close + 1)
    return statement_end(tokens, index) + 1


def left_hand_names(tokens):
    # base names written by nonblocking assignments at depth 0
    names = []
    depth = 0
    position = 0
    while position < len(tokens):
        token = tokens[position]
        if token in "([{":
            depth += 1
        elif token in ")]}":
            depth -= 1
        elif token == "<=" and depth == 0:
            names.extend(target_names(tokens, position))
            while tokens[position] != ";":
                position += 1
        position += 1
    return names


def target_names(tokens, assignment):
    position = assignment - 1
    while True:
        token = tokens[position]
        if token == "]":
            position = opening_of(tokens, position, "[", "]") - 1
        elif token == "}":
            start = opening_of(tokens, position, "{", "}")
            return [piece[0] for piece in split_commas(tokens[start + 1:position]) if piece]
        elif re.fullmatch(r"[A-Za-z_]\w*", token) and tokens[position - 1] == ".":
            position -= 2
        else:
            return [token]


def opening_of(tokens, closing_position, opening, closing):
    depth = 0
    for position in range(closing_position, -1, -1):
        if tokens[position] == closing:
            depth += 1
        elif tokens[position] == opening:
            depth -= 1
            if depth == 0:
                return position
    raise Failure("no opening " + opening)


def split_commas(tokens):
    pieces = [[]]
    depth = 0
    for token in tokens:
        if token in "([{":
            depth += 1
        elif token in ")]}":
            depth -= 1
        if token == "," and depth == 0:
            pieces.append([])
        else:
            pieces[-1].append(token)
    return pieces


def without_brackets(tokens):
    kept = []
    unpacked = {}
    depth = 0
    dimensions = []
    for token in tokens:
        if token == "[":
            depth += 1
            if depth == 1:
                dimensions = []
                continue
        elif token == "]":
            depth -= 1
            if depth == 0:
                if kept and re.fullmatch(r"[A-Za-z_]\w*", kept[-1]) and kept[-1] not in TYPES:
                    unpacked.setdefault(kept[-1], []).append(dimensions)
                continue
        if depth:
            dimensions.append(token)
        else:
            kept.append(token)
    return kept, unpacked


class Scope:
    def __init__(self, kind, label, variable=None, first=None, last=None, condition=None):
        self.kind = kind
        self.label = label
        self.variable = variable
        self.first = first
        self.last = last
        self.condition = condition
        self.items = []
        self.declared = {}


class Module:
    def __init__(self, name):
        self.name = name
        self.parameters = []
        self.ports = []
        self.root = Scope("root", None)


def parse_file(text, modules, packages):
    tokens = tokenize(text)
    position = 0
    while position < len(tokens):
        if tokens[position] == "package":
            name = tokens[position + 1]
            end = tokens.index("endpackage", position)
            values = packages.setdefault(name, {})
            for item in range(position, end):
                if tokens[item] in ("localparam", "parameter"):
                    stop = statement_end(tokens, item)
                    equal = tokens.index("=", item, stop)
                    values[tokens[equal - 1]] = tokens[equal + 1:stop]
            position = end + 1
        elif tokens[position] == "module":
            end = tokens.index("endmodule", position)
            module = parse_module(tokens[position + 1:end])
            modules[module.name] = module
            position = end + 1
        else:
            position += 1


def parse_module(tokens):
    module = Module(tokens[0])
    position = 1
    if tokens[position] == "#":
        close = matching(tokens, position + 1, "(", ")")
        for piece in split_commas(tokens[position + 2:close]):
            if "=" in piece:
                equal = piece.index("=")
                module.parameters.append((piece[equal - 1], piece[equal + 1:]))
        position = close + 1
    close = matching(tokens, position, "(", ")")
    direction = None
    for piece in split_commas(tokens[position + 1:close]):
        kept, unpacked = without_brackets(piece)
        if kept and kept[0] in ("input", "output", "inout"):
            direction = kept[0]
        if kept:
            module.ports.append((direction, kept[-1]))
            module.root.declared[kept[-1]] = unpacked.get(kept[-1], [])
    parse_items(tokens, close + 2, len(tokens), module.root)
    return module


def parse_items(tokens, position, stop, scope):
    while position < stop:
        token = tokens[position]
        if token == ";":
            position += 1
        elif token == "genvar":
            position = statement_end(tokens, position) + 1
        elif token == "for":
            close = matching(tokens, position + 1, "(", ")")
            header = tokens[position + 2:close]
            if header[0] != "genvar":
                raise Failure("generate loop without genvar")
            first_semicolon = header.index(";")
            second_semicolon = header.index(";", first_semicolon + 1)
            variable = header[1]
            first = header[3:first_semicolon]
            condition = header[first_semicolon + 1:second_semicolon]
            step = header[second_semicolon + 1:]
            if condition[:2] != [variable, "<"] and condition[:2] != [variable, "<="]:
                raise Failure("generate loop condition not read: " + " ".join(condition))
            if step not in ([variable, "++"], ["++", variable], [variable, "+=", "1"]):
                raise Failure("generate loop step not read: " + " ".join(step))
            last = condition[2:] if condition[1] == "<" else ["("] + condition[2:] + [")", "+", "1"]
            position = generate_block(tokens, close + 1, scope, Scope("loop", None, variable, first, last))
        elif token == "if":
            close = matching(tokens, position + 1, "(", ")")
            condition = tokens[position + 2:close]
            position = generate_block(tokens, close + 1, scope, Scope("if", None, condition=condition))
            if position < stop and tokens[position] == "else":
                negated = ["!", "("] + condition + [")"]
                if tokens[position + 1] == "if":
                    raise Failure("else if in a generate block is not read")
                position = generate_block(tokens, position + 1, scope, Scope("if", None, condition=negated))
        elif token == "begin":
            position = generate_block(tokens, position, scope, Scope("plain", None))
        elif token == "always_ff":
            if tokens[position + 1] != "@":
                raise Failure("always_ff without an event control")
            close = matching(tokens, position + 2, "(", ")")
            after = procedural_end(tokens, close + 1)
            scope.items.append(("registers", left_hand_names(tokens[close + 1:after])))
            position = after
        elif token in SKIP_BLOCKS:
            position = procedural_end(tokens, position + 1)
        elif token in ("function", "task"):
            position = tokens.index("end" + token, position) + 1
        elif token in ("localparam", "parameter"):
            end = statement_end(tokens, position)
            for piece in split_commas(tokens[position + 1:end]):
                equal = piece.index("=")
                scope.items.append(("parameter", piece[equal - 1], piece[equal + 1:]))
            position = end + 1
        elif token in ("assign", "typedef", "import"):
            position = statement_end(tokens, position) + 1
        elif token in TYPES:
            position = declaration(tokens, position, scope)
        elif re.fullmatch(r"[A-Za-z_][\w:]*", token):
            following = tokens[position + 1]
            if following == "#" or (re.fullmatch(r"[A-Za-z_]\w*", following) and tokens[position + 2] == "("):
                position = instance(tokens, position, scope)
            else:
                position = declaration(tokens, position, scope)
        else:
            raise Failure("module item not read at: " + " ".join(tokens[position:position + 8]))
    return position


def generate_block(tokens, position, parent, scope):
    if tokens[position] != "begin":
        raise Failure("generate block without begin")
    end, after = block_end(tokens, position)
    if tokens[position + 1] == ":":
        scope.label = tokens[position + 2]
        start = position + 3
    else:
        start = position + 1
    if scope.kind == "loop" and scope.label is None:
        raise Failure("generate loop without a label")
    parse_items(tokens, start, end, scope)
    parent.items.append(("scope", scope))
    return after


def declaration(tokens, position, scope):
    end = statement_end(tokens, position)
    kept, unpacked = without_brackets(tokens[position:end])
    for piece in split_commas(kept):
        if "=" in piece:
            piece = piece[:piece.index("=")]
        names = [token for token in piece if re.fullmatch(r"[A-Za-z_]\w*", token)]
        if names:
            scope.declared[names[-1]] = unpacked.get(names[-1], [])
    return end + 1


def instance(tokens, position, scope):
    module = tokens[position]
    position += 1
    overrides = {}
    if tokens[position] == "#":
        close = matching(tokens, position + 1, "(", ")")
        for piece in split_commas(tokens[position + 2:close]):
            if piece and piece[0] == ".":
                overrides[piece[1]] = piece[3:-1]
            elif piece:
                raise Failure("parameters by position are not read: " + module)
        position = close + 1
    name = tokens[position]
    if tokens[position + 1] != "(":
        raise Failure("instance arrays are not read: " + name)
    close = matching(tokens, position + 1, "(", ")")
    scope.items.append(("instance", module, name, overrides))
    if tokens[close + 1] != ";":
        raise Failure("instance list not read: " + name)
    return close + 2


def number(token):
    if "'" not in token:
        return int(token.replace("_", ""))
    value = token.split("'")[1].lstrip("sS")
    if len(value) == 1:
        return 0 if value in "0xXzZ" else 1
    digits = value[1:].replace("_", "")
    if re.search(r"[xXzZ?]", digits):
        raise Failure("unknown digits in " + token)
    return int(digits, {"b": 2, "o": 8, "d": 10, "h": 16}[value[0].lower()])


def evaluate(tokens, values, packages):
    words = []
    position = 0
    while position < len(tokens):
        token = tokens[position]
        if re.fullmatch(r"\d+'", token):
            position += 1
            continue
        if re.match(r"\d|'", token):
            words.append(str(number(token)))
        elif "::" in token:
            package, name = token.split("::")
            words.append("(" + str(evaluate(packages[package][name], {}, packages)) + ")")
        elif token == "\x24clog2":
            words.append("clog2")
        elif re.fullmatch(r"[A-Za-z_]\w*", token):
            if values.get(token) is None:
                raise Failure("value of " + token + " not known")
            words.append(str(values[token]))
        else:
            words.append({"&&": " and ", "||": " or ", "!": " not ", "/": "//"}.get(token, token))
        position += 1
    text = " ".join(words)
    if "?" in text:
        raise Failure("conditional operator in a constant: " + text)
    return int(eval(text, {"__builtins__": {}, "clog2": lambda value: (value - 1).bit_length()}))


def constant(tokens, values, packages):
    # None for a value that no bound or condition may need
    try:
        return evaluate(tokens, values, packages)
    except (Failure, SyntaxError, KeyError, TypeError, NameError):
        return None


class Design:
    def __init__(self, files, top, partition):
        self.modules = {}
        self.packages = {}
        for path in files:
            with open(path) as handle:
                parse_file(handle.read(), self.modules, self.packages)
        self.top = top
        self.partition = partition
        self.registers = []
        self.gates = []
        self.partitions = []
        self.elaborate(self.modules[top], {}, "")

    def elaborate(self, module, overrides, prefix):
        values = {}
        for name, expression in module.parameters:
            values[name] = overrides[name] if name in overrides else constant(expression, values, self.packages)
        self.walk(module.root, values, [(module.root, prefix)], prefix)

    def walk(self, scope, values, frames, prefix):
        values = dict(values)
        for item in scope.items:
            if item[0] == "parameter":
                values[item[1]] = constant(item[2], values, self.packages)
            elif item[0] == "registers":
                for name in item[1]:
                    self.register(name, frames, values)
            elif item[0] == "instance":
                kind, name, overrides = item[1], item[2], item[3]
                path = prefix + name
                if kind == "clock_gate":
                    self.gates.append(path)
                if kind == self.partition:
                    self.partitions.append(path)
                    continue
                if kind in self.modules:
                    given = {key: constant(value, values, self.packages) for key, value in overrides.items()}
                    self.elaborate(self.modules[kind], given, path + ".")
            elif item[0] == "scope":
                child = item[1]
                if child.kind == "loop":
                    first = evaluate(child.first, values, self.packages)
                    last = evaluate(child.last, values, self.packages)
                    for index in range(first, last):
                        inner = dict(values)
                        inner[child.variable] = index
                        path = prefix + "%s[%d]." % (child.label, index)
                        self.walk(child, inner, frames + [(child, path)], path)
                elif child.kind == "if":
                    if evaluate(child.condition, values, self.packages):
                        path = prefix + child.label + "." if child.label else prefix
                        self.walk(child, values, frames + [(child, path)], path)
                else:
                    path = prefix + child.label + "." if child.label else prefix
                    self.walk(child, values, frames + [(child, path)], path)

    def register(self, name, frames, values):
        for scope, path in reversed(frames):
            if name in scope.declared:
                if scope.kind != "root" and scope.label is None:
                    raise Failure("register %s is declared in a generate block without a label" % name)
                for element in elements(scope.declared[name], values, self.packages):
                    full = path + name + element
                    if full not in self.registers:
                        self.registers.append(full)
                return
        raise Failure("register %s of %s is not declared" % (name, frames[-1][1] or self.top))


def elements(dimensions, values, packages):
    # every element of an unpacked array, since whole arrays are compared element by element
    names = [""]
    for dimension in dimensions:
        if ":" in dimension:
            colon = dimension.index(":")
            bounds = [evaluate(dimension[:colon], values, packages), evaluate(dimension[colon + 1:], values, packages)]
            indices = range(min(bounds), max(bounds) + 1)
        else:
            indices = range(evaluate(dimension, values, packages))
        names = [name + "[%d]" % index for name in names for index in indices]
    return names


def release_files(commit, folder):
    design = json.loads(subprocess.run(["git", "show", commit + ":design.json"], check=True,
                                       capture_output=True, text=True).stdout)
    original = os.path.join(folder, "original")
    renamed = os.path.join(folder, "rtl")
    os.makedirs(original, exist_ok=True)
    os.makedirs(renamed, exist_ok=True)
    paths = []
    for path in design["files"]:
        text = subprocess.run(["git", "show", commit + ":" + path], check=True, capture_output=True,
                              text=True).stdout
        with open(os.path.join(original, os.path.basename(path)), "w") as handle:
            handle.write(text)
        paths.append(os.path.basename(path))
    return [os.path.join(original, name) for name in paths], [os.path.join(renamed, name) for name in paths]


def rename(sources, targets, names, suffix):
    pattern = re.compile(r"\b(" + "|".join(sorted(names, key=len, reverse=True)) + r")\b")
    for source, target in zip(sources, targets):
        with open(source) as handle:
            text = handle.read()
        with open(target, "w") as handle:
            handle.write(pattern.sub(lambda match: match.group(1) + suffix, text))


def write_lines(path, lines):
    with open(path, "w") as handle:
        handle.write("".join(line + "\n" for line in lines))


def main(arguments):
    options = {}
    while arguments and arguments[0].startswith("--"):
        options[arguments[0][2:]] = arguments[1]
        arguments = arguments[2:]
    out = options["out"]
    top = options["top"]
    partition = options["partition"]
    suffix = options["suffix"]
    os.makedirs(out, exist_ok=True)

    current = Design(arguments, top, partition)
    original, renamed = release_files(options["release"], os.path.join(out, "release"))
    release = Design(original, top, partition)
    rename(original, renamed, list(release.modules) + list(release.packages), suffix)
    write_lines(os.path.join(out, "release", "files.txt"), renamed)

    # registers and gates of the top's own modules
    ports = release.modules[top].ports
    outputs = [name for direction, name in ports if direction == "output"]
    write_lines(os.path.join(out, "registers.txt"), current.registers)
    write_lines(os.path.join(out, "gates.txt"), current.gates)
    write_lines(os.path.join(out, "release_registers.txt"), release.registers)
    write_lines(os.path.join(out, "gate_top_compare.svh"),
                ["`GATE_TOP_COMPARE_RESET(%s, \"%s\", %d)" % (name, RESET_RULES[name], SOFT_CODES.get(name, 0))
                 if name in RESET_RULES
                 else "`GATE_TOP_COMPARE_SOFT(%s, %d)" % (name, SOFT_CODES[name]) if name in SOFT_CODES
                 else "`GATE_TOP_COMPARE(%s)" % name for name in current.registers + outputs])
    write_lines(os.path.join(out, "gate_top_reset_rules.svh"),
                ["`GATE_TOP_RESET_RULE(%s, \"%s\")" % item for item in RESET_RULES.items()])
    write_lines(os.path.join(out, "gate_top_soft_widths.svh"),
                ["`GATE_TOP_SOFT_WIDTH(%s, %d)" % (name, fields) for name, fields in SOFT_CODES.items()])
    connections = ["    .%s(`GATE_TOP_DUT.%s)" % (name, name) if direction == "input" else "    .%s()" % name
                   for direction, name in ports]
    write_lines(os.path.join(out, "gate_top_shadow.svh"),
                ["%s%s shadow (" % (top, suffix), ",\n".join(connections), ");", ""] +
                ["`GATE_TOP_REFERENCE(%d, %s)" % (index, name) for index, name in enumerate(release.gates)])
    write_lines(os.path.join(out, "gate_top_lists.svh"), [
        "localparam int Registers = %d;" % len(current.registers),
        "localparam int Outputs = %d;" % len(outputs),
        "localparam int Gates = %d;" % len(current.gates),
        "localparam int SoftCodes = %d;" % len(SOFT_CODES),
        "localparam int ResetRules = %d;" % len(RESET_RULES),
        "localparam string Partitions[%d] = '{%s};" % (len(current.partitions),
                                                        ", ".join('"%s."' % name for name in current.partitions))])

    missing_release = [name for name in current.registers if name not in release.registers]
    missing_current = [name for name in release.registers if name not in current.registers]
    missing_outputs = [name for direction, name in current.modules[top].ports
                       if direction == "output" and name not in outputs]
    missing_soft = [name for name in SOFT_CODES
                    if name not in current.registers + outputs or name not in release.registers + outputs]
    print("%d registers and %d outputs of the top's own modules, %d clock gates, %d partitions left out" %
          (len(current.registers), len(outputs), len(current.gates), len(current.partitions)))
    for name in missing_release:
        print("missing in release 1.2: " + name)
    for name in missing_current:
        print("missing in the design: " + name)
    for name in missing_outputs:
        print("output missing in release 1.2: " + name)
    print("%d of them hold soft codes, by 6-bit fields: %s" % (len(SOFT_CODES) - len(missing_soft),
                                                             ", ".join("%s %d" % item for item in SOFT_CODES.items())))
    for name in missing_soft:
        print("soft-code register not found in both designs: " + name)
    missing_reset = [name for name in RESET_RULES
                     if name not in current.registers + outputs or name not in release.registers + outputs]
    print("%d of them are reached by the handoff's reset repair: %s" % (
        len(RESET_RULES) - len(missing_reset), ", ".join("%s %s" % item for item in RESET_RULES.items())))
    for name in missing_reset:
        print("register of the reset repair not found in both designs: " + name)
    return 1 if missing_release or missing_current or missing_outputs or missing_soft or missing_reset else 0


if __name__ == "__main__":
    try:
        sys.exit(main(sys.argv[1:]))
    except Failure as failure:
        print("register list: " + str(failure))
        sys.exit(1)
endef
