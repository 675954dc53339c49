#!/usr/bin/env python3
# Counterexample step list

import re
import sys


def read_trace(path):
    lines = open(path).read().splitlines()
    start = next(i for i, line in enumerate(lines) if "error trace for the error" in line)
    reason = lines[start + 2].strip()
    steps = []
    state = {}
    for line in lines[start + 3:]:
        if line.startswith("Startstate") or line.startswith("Rule"):
            steps.append((line, {}))
        elif line.startswith("End of"):
            break
        elif ":" in line and steps and not line.startswith("-"):
            name, value = line.rsplit(":", 1)
            steps[-1][1][name.strip()] = value.strip()
    full = []
    for rule, changes in steps:
        state = dict(state)
        state.update(changes)
        full.append((rule, changes, state))
    return reason, full


# Fields worth naming in a step, by prefix
WATCH = (
    "doorbell", "enqueue_stage", "activation", "pending_list", "pending_count", "check.",
    "flight", "requests", "request_count", "dequeue_stage", "responses", "response_count",
    "join.", "waits", "return_", "update.", "limit.", "tag_live", "tag_room", "credits_due",
    "credit_count", "credit_left", "captured", "engine_holds", "ports", "ring_count", "head_",
    "tail_owner", "tail_word", "round", "pending_phase", "links", "link_", "slot_free",
    "descriptor_queue", "schedule_table", "enqueue_table", "pool",
)


def describe(rule, changes):
    name = re.sub(r"^Rule\s+", "", rule).split(",")[0].strip().strip('"')
    shown = []
    for key, value in changes.items():
        if key.startswith(WATCH) and value != "Undefined":
            shown.append(f"{key}={value}")
    return name, shown


def main():
    reason, steps = read_trace(sys.argv[1])
    print(f"failure: {reason}")
    cycle = 0
    for rule, changes, _ in steps:
        if rule.startswith("Startstate"):
            print("reset")
            continue
        name, shown = describe(rule, changes)
        if "clock" in rule:
            cycle += 1
            print(f"cycle {cycle}: " + ", ".join(shown))
        else:
            print(f"  before cycle {cycle + 1}, {rule.strip()}: " + ", ".join(shown))


if __name__ == "__main__":
    main()
