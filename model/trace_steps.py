#!/usr/bin/env python3
# Counterexample step list

import re
import sys


def read_trace(path):
    lines = open(path).read().splitlines()
    start = next(i for i, line in enumerate(lines) if "error trace for the error" in line)
    reason = lines[start + 2].strip()
    steps = []
    for line in lines[start + 3:]:
        if line.startswith("Startstate") or line.startswith("Rule"):
            steps.append((line, {}))
        elif ":" in line and steps and not line.startswith("End of"):
            name, value = line.rsplit(":", 1)
            steps[-1][1][name] = value
    return reason, steps


def describe_pipeline(before, after):
    notes = []

    # issues
    for g in range(2):
        key = f"grants[{g}]"
        if after.get(f"{key}.active") == "true" and after.get(f"{key}.stage") == "0" and before.get(f"{key}.stage") != "0":
            source = "ring" if after.get(f"{key}.from_ring") == "true" else "pending list"
            extra = ", port full: pass over" if after.get(f"{key}.pass_over") == "true" else ""
            notes.append(f"grant of connection {after[key + '.owner']} issued from the {source}{extra}")
        if after.get(f"{key}.stage") == "1" and before.get(f"{key}.stage") == "0":
            notes.append(
                f"grant of connection {after[key + '.owner']} takes word outstanding {after.get(key + '.word.outstanding')}"
                f" limit {after.get(key + '.word.limit')}, outcome {after.get(key + '.outcome')}")
        if before.get(f"{key}.active") == "true" and before.get(f"{key}.stage") == "2":
            notes.append(f"grant of connection {before[key + '.owner']} writes back ({before.get(key + '.outcome')})")
    for e in range(2):
        key = f"enqueues[{e}]"
        if after.get(f"{key}.active") == "true" and after.get(f"{key}.stage") == "0" and before.get(f"{key}.stage") != "0":
            notes.append(f"enqueue of connection {after[key + '.owner']} issued into slot {after[key + '.new_slot']}")
        if before.get(f"{key}.active") == "true" and after.get(f"{key}.active") == "false" and before.get(f"{key}.old_tail") != "3":
            notes.append(f"enqueue of connection {before[key + '.owner']} links tail slot {before[key + '.old_tail']}")
    for i in range(2):
        key = f"completions[{i}]"
        if after.get(f"{key}.stage") == "1" and before.get(f"{key}.stage") != "1":
            notes.append(f"completion of tag {after[key + '.completion_tag']} issued")
        if before.get(f"{key}.stage") == "2" and after.get(f"{key}.stage") == "0":
            notes.append(f"completion credits connection {before[key + '.owner']}")
    if after.get("limit_write.active") == "true" and before.get("limit_write.active") != "true":
        notes.append(f"limit write of connection 1 to {after['limit_write.value']} issued")

    # registers and tables
    for c in range(2):
        for field in ("outstanding", "state", "limit"):
            key = f"schedule_table[{c}].{field}"
            if before.get(key) != after.get(key) and after.get(key) not in (None, "Undefined"):
                notes.append(f"table {field} of connection {c} = {after[key]}")
    if before.get("tail_owner") != after.get("tail_owner"):
        notes.append(f"tail register holds connection {after['tail_owner']}".replace("connection 2", "nothing"))
    if before.get("tail_word.outstanding") != after.get("tail_word.outstanding") and after.get("tail_word.outstanding") not in (None, "Undefined"):
        notes.append(f"tail register outstanding = {after['tail_word.outstanding']}")
    if before.get("pending_count") != after.get("pending_count"):
        notes.append(f"pending list holds {after['pending_count']}")
    return notes


def main():
    reason, steps = read_trace(sys.argv[1])
    state = {}
    cycle = 0
    print(f"failure: {reason}")
    for header, changes in steps:
        before = dict(state)
        state.update(changes)
        match = re.match(r'Rule "([^"]+)"(.*) fired', header)
        if not match:
            continue
        rule, arguments = match.group(1), match.group(2).strip(", ")
        if rule == "clock":
            cycle += 1
            notes = describe_pipeline(before, state)
            if notes:
                print(f"cycle {cycle}: " + "; ".join(notes))
        else:
            print(f"before cycle {cycle + 1}: {rule} {arguments}".rstrip())


if __name__ == "__main__":
    main()
