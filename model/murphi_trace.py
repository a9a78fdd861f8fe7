#!/usr/bin/env python3
import argparse
import re
import sys


def read_trace(text):
    steps = []
    state = {}
    rule = None
    for line in text.splitlines():
        line = line.strip()
        if line.startswith("Startstate") or line.startswith("Rule "):
            rule = line
            continue
        if line.startswith("----------") and rule is not None:
            steps.append((rule, dict(state)))
            rule = None
            continue
        match = re.match(r"^([A-Za-z_][\w\.\[\]]*):(.*)$", line)
        if match and rule is not None:
            state[match.group(1)] = match.group(2)
    return steps


def terms(state, prefix):
    held = []
    for key, value in state.items():
        match = re.match(re.escape(prefix) + r"\.words\[(\d+)\]\[(\d+)\]$", key)
        if match and value == "true":
            held.append("w%st%s" % match.groups())
    return "{" + ",".join(sorted(held)) + "}"


def short(text):
    return re.sub(r"tag_t_(\d+)", r"\1", text)


def op(state, stage):
    if state.get(stage + ".valid") != "true":
        return "-"
    kind = state.get(stage + ".kind", "?")
    text = "%s s%s" % (kind.lower(), state.get(stage + ".set"))
    if kind == "ADD":
        text += " g%s t%s" % (state.get(stage + ".tag"), state.get(stage + ".term"))
    if state.get(stage + ".evicts") == "true":
        text += " ev" + terms(state, stage + ".victim")
    return text


def bank_summary(steps):
    rows = []
    for cycle, (rule, state) in enumerate(steps):
        rule = re.sub(r"^Rule \"([^\"]*)\"(.*) fired\.$", r"\1\2", rule)
        rule = short(rule.replace("egress_ready: ", "eg ").replace("advance: ", "adv "))
        sram = " ".join(
            "s%d:%s" % (x, terms(state, "sram[%d]" % x) + "a" + state.get("sram[%d].age" % x, "?") if state.get("dirty[%d]" % x) == "true" else "clean")
            for x in range(2)
        )
        due = "".join("t%d" % t for t in range(8) if state.get("due[%d]" % t) == "true")
        row = "%3d  %-44s RD %-14s A1 %-14s A2 %-20s WB %-20s evb %s q %s %s aging %s due {%s} flag %s" % (
            cycle, rule, op(state, "rd"), op(state, "a1"), op(state, "a2"), op(state, "wb"),
            state.get("evict_count", "?"), state.get("queue_count", "?"), sram,
            state.get("aging_pointer", "?"), due, state.get("flag", "?"))
        # flush pass (pointer and last set) and the sets dirty at a later idle flush start not yet visited
        if "flush_last" in state:
            running = state.get("idle_flush") == "true" or state.get("flag") == "FLAG_SWEEP"
            flush = "s%s..s%s" % (state.get("flush_pointer", "?"), state.get("flush_last", "?")) if running else "-"
            behind = ",".join("s%d" % x for x in range(2) if state.get("flush_behind[%d]" % x) == "true")
            row += " flush %s behind {%s}" % (flush, behind)
        rows.append(short(row))
    return rows


def main():
    parser = argparse.ArgumentParser(description="print a Rumur counterexample one step a line")
    parser.add_argument("log")
    parser.add_argument("--raw", action="store_true", help="print the rule of each step only")
    args = parser.parse_args()
    with open(args.log) as log:
        text = log.read()
    error = re.search(r"error trace for the error:\s*\n\s*(.*)", text) or re.search(r"(liveness property .* violated):", text)
    if not error:
        print("no counterexample in %s" % args.log)
        return 1
    print(error.group(1).strip())
    steps = read_trace(text)
    if args.raw or "rd.valid" not in text:
        for n, (rule, state) in enumerate(steps):
            print("%3d  %s" % (n, rule))
    else:
        print("\n".join(bank_summary(steps)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
