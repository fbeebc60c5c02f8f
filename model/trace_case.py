# ------------------------------------------------------------------
# trace_case.py  Test case text from a model counterexample
# ------------------------------------------------------------------

import argparse
import re
import sys

RULE_NAMES = {
    "RELEASE_1_2": "release 1.2, head_live && !mnt_busy",
    "FLUSH_ONLY": "flush gate alone, head_live && !mnt_busy && !config_flush",
    "FIX": "release 1.3, head_live && !mnt_busy && !config_flush && !config_pending",
}

MISS_STATES = {
    "MC_IDLE": "idle",
    "MC_RESTART": "restart",
    "MC_BANK": "bank",
    "MC_RESULT": "result",
    "MC_WALK_REQUEST": "walk request",
    "MC_WALK_WAIT": "walk wait",
}

COLUMNS = ["edge", "inputs", "config", "miss 0", "miss 1", "walk", "queue", "bank", "array"]


def fail(message):
    sys.exit("trace_case.py: " + message)


def constant(model_text, name):
    match = re.search(r"^  %s\s*:\s*(\w+);" % name, model_text, re.M)
    if not match:
        fail("no constant %s in the model" % name)
    return match.group(1)


# Trace reading

def read_trace(path):
    lines = open(path).read().splitlines()
    if not lines or lines[0] != "The following is the error trace for the error:":
        fail(path + ": not a counterexample trace")
    if lines[-1] != "End of the error trace.":
        fail(path + ": trace not complete")
    message = lines[2].strip()
    steps = []
    state = {}
    inputs = None
    for line in lines[3:-1]:
        if line == "" or line == "----------":
            continue
        if line == "Startstate 1 fired.":
            inputs = {}
            continue
        rule = re.match(r'Rule "clock", (.*) fired\.$', line)
        if rule:
            steps.append((inputs, dict(state)))
            inputs = dict(item.split(": ") for item in rule.group(1).split(", "))
            continue
        field = re.match(r"(st\.[^:]+):(.*)$", line)
        if not field:
            fail(path + ": line not understood: " + line)
        state[field.group(1)] = field.group(2)
    steps.append((inputs, dict(state)))
    return message, steps


# Cell text

def markers(state, prefix):
    marks = []
    for name in ("old", "restarted", "doomed", "dead"):
        if state.get(prefix + ".copy." + name) == "true" or state.get(prefix + "." + name) == "true":
            marks.append(name)
    return " [" + ", ".join(marks) + "]" if marks else ""


def input_text(inputs):
    if inputs == {}:
        return "start"
    words = []
    for port in (0, 1):
        page = int(inputs["r%d" % port])
        if page:
            words.append("lookup p%d page %d" % (port, page - 1))
    if inputs["op"] != "0":
        words.append("op %s" % inputs["op"])
    if inputs["wk_ready"] == "true":
        words.append("walk taken")
    response = int(inputs["wk_response"])
    if response:
        words.append("walk answered id %d.%d" % ((response - 1) // 2, (response - 1) % 2))
    if inputs["rst"] == "true":
        words.append("rst_n low")
    if inputs["cw"] == "1":
        words.append("LPID write")
    return ", ".join(words) or "-"


def miss_text(state, port):
    prefix = "st.miss[%d]" % port
    text = MISS_STATES[state[prefix + ".state"]]
    if state.get(prefix + ".stale") == "true":
        text += " stale"
    if text != "idle":
        text += markers(state, prefix + ".segment")
    return text


def walk_text(state):
    words = []
    if state["st.walker_out.valid"] == "true":
        words.append("request page %s%s" % (state["st.walker_out.copy.page"], markers(state, "st.walker_out")))
    for toggle in (0, 1):
        for port in (0, 1):
            prefix = "st.walks[%d][%d]" % (toggle, port)
            if state[prefix + ".valid"] == "true":
                words.append("walking %d.%d page %s%s" % (toggle, port, state[prefix + ".copy.page"],
                                                       markers(state, prefix)))
    if state["st.walker_in.valid"] == "true":
        words.append("response page %s%s" % (state["st.walker_in.copy.page"], markers(state, "st.walker_in")))
    return ", ".join(words) or "-"


def queue_text(state):
    words = []
    for entry in (0, 1):
        prefix = "st.queue[%d]" % entry
        if state[prefix + ".valid"] == "true":
            live = "stale" if state[prefix + ".stale"] == "true" else "live"
            words.append("page %s %s%s" % (state[prefix + ".copy.page"], live, markers(state, prefix)))
    return ", ".join(words) or "-"


def bank_text(state):
    words = []
    if state["st.stage_a.valid"] == "true":
        source = state["st.stage_a.source"]
        if source == "SOURCE_REFILL":
            words.append("refill page %s granted%s" % (state["st.stage_a.copy.page"], markers(state, "st.stage_a")))
        elif source == "SOURCE_PROBE":
            words.append("maintenance probe")
        else:
            words.append("probe of miss %s" % source[-1])
    if state["st.install.valid"] == "true":
        words.append("install page %s way %s%s" % (state["st.install.copy.page"], state["st.install.way"],
                                                  markers(state, "st.install")))
    return ", ".join(words) or "-"


def array_text(state):
    words = []
    for way in (0, 1):
        prefix = "st.ways[%d]" % way
        if state[prefix + ".valid"] == "true":
            words.append("way %d page %s%s" % (way, state[prefix + ".copy.page"], markers(state, prefix)))
    return ", ".join(words) or "-"


def config_text(state):
    return {"CONFIG_IDLE": "-", "CONFIG_PENDING": "pending", "CONFIG_FLUSH": "flush"}[state["st.config"]]


# Case text

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--run", required=True)
    parser.add_argument("--model", required=True)
    parser.add_argument("trace")
    args = parser.parse_args()

    model_text = open(args.model).read()
    rule = constant(model_text, "REFILL_RULE")
    if rule not in RULE_NAMES:
        fail("unknown refill rule " + rule)
    message, steps = read_trace(args.trace)

    writes = [index for index, (inputs, _) in enumerate(steps) if inputs and inputs.get("cw") == "1"]
    if len(writes) != 1:
        fail("%s: expected one configuration write, found %d" % (args.trace, len(writes)))
    write = writes[0]

    rows = []
    for index, (inputs, state) in enumerate(steps):
        if index == 0:
            edge = "start"
        elif index == write:
            edge = "w"
        else:
            edge = "w%+d" % (index - write)
        rows.append([edge, input_text(inputs), config_text(state), miss_text(state, 0), miss_text(state, 1),
                     walk_text(state), queue_text(state), bank_text(state), array_text(state)])

    # Columns that never change are left out
    keep = [0, 1] + [c for c in range(2, len(COLUMNS)) if len({row[c] for row in rows}) > 1]
    widths = [max(len(COLUMNS[c]), *(len(row[c]) for row in rows)) for c in keep]

    print("Generated by make -C model cases from the counterexample of run %s." % args.run)
    print("Do not edit. Regenerate after a change of the pipeline model.")
    print()
    print("Run:          %s" % args.run)
    print("Refill rule:  %s (%s)" % (rule, RULE_NAMES[rule]))
    print("Check failed: %s" % message)
    print("Checks on:    CHECK_RESTART %s, CHECK_OLD_VALUES %s" % (constant(model_text, "CHECK_RESTART"),
                                                                 constant(model_text, "CHECK_OLD_VALUES")))
    print()
    print("Edge w writes LPID. Each row gives the inputs taken at its edge and the")
    print("registers just after it. A walk id is toggle.port. The design's own")
    print("stale bits show as stale, and the model's markers in brackets: old for")
    print("a copy held just after edge w, restarted for one held at the flush edge.")
    print()
    rule_line = "  ".join("-" * width for width in widths)
    print(rule_line)
    print("  ".join(COLUMNS[c].ljust(width) for c, width in zip(keep, widths)).rstrip())
    print(rule_line)
    for row in rows:
        print("  ".join(row[c].ljust(width) for c, width in zip(keep, widths)).rstrip())
    print(rule_line)


if __name__ == "__main__":
    main()
