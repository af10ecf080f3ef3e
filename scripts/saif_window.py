#!/usr/bin/env python3
# ============================================================================
# saif_window.py : activity of one window from two activity files
# ============================================================================

import argparse
import re
import sys
from pathlib import Path

FIELDS = ("T0", "T1", "TZ", "TX", "TB", "TC")


def fail(message):
    print(f"idle_power: {message}")
    print("idle_power: FAIL")
    sys.exit(1)


# ---------------------------------------------------------------- reading
def tokens(text):
    for match in re.finditer(r"\(|\)|\"[^\"]*\"|(?:\\.|[^\s()\\])+", text):
        yield match.group()


def parse(path):
    """Nested lists of atoms from an activity file."""
    stack = [[]]
    text = re.sub(r"//[^\n]*", "", path.read_text())
    for token in tokens(text):
        if token == "(":
            stack.append([])
        elif token == ")":
            if len(stack) < 2:
                fail(f"{path}: unbalanced parentheses")
            group = stack.pop()
            stack[-1].append(group)
        else:
            stack[-1].append(token)
    if len(stack) != 1 or len(stack[0]) != 1 or stack[0][0][:1] != ["SAIFILE"]:
        fail(f"{path}: not an activity file")
    return stack[0][0]


def header(tree, key, path):
    for item in tree:
        if isinstance(item, list) and item[:1] == [key]:
            return item[1]
    fail(f"{path}: no {key}")


def find_scope(tree, scope, path):
    """The INSTANCE group at the end of a path of instance names."""
    level = tree
    for name in scope:
        found = [item for item in level if isinstance(item, list) and item[:2] == ["INSTANCE", name]]
        if not found:
            fail(f"{path}: no instance {'/'.join(scope)}")
        level = found[0]
    return level


def activities(instance, prefix, table, path):
    """Every net's figures under an instance, keyed by its instance path and name."""
    for item in instance[2:]:
        if not isinstance(item, list):
            fail(f"{path}: stray word {item} in instance {prefix}")
        if item[:1] == ["NET"]:
            for net in item[1:]:
                if not isinstance(net, list) or len(net) != 1 + len(FIELDS):
                    fail(f"{path}: cannot read the net {net} in {prefix}")
                figures = {}
                for field in net[1:]:
                    if not isinstance(field, list) or len(field) != 2 or field[0] not in FIELDS:
                        fail(f"{path}: cannot read {field} of {net[0]} in {prefix}")
                    figures[field[0]] = int(field[1])
                table[(prefix, net[0])] = figures
        elif item[:1] == ["INSTANCE"]:
            activities(item, prefix + (item[1],), table, path)
        else:
            fail(f"{path}: unexpected group {item[:1]} in {prefix}")


def load(path, scope):
    if not path.exists():
        fail(f"input {path} is missing")
    tree = parse(path)
    table = {}
    activities(find_scope(tree, scope, path), (), table, path)
    if not table:
        fail(f"{path}: no activity under {'/'.join(scope)}")
    return int(header(tree, "DURATION", path)), header(tree, "TIMESCALE", path), table


# ---------------------------------------------------------------- writing
def escaped(name):
    """Brackets inside a flat netlist's instance names are part of the name."""
    return re.sub(r"(?<!\\)([\[\]])", r"\\\1", name)


def write(path, top, duration, timescale, table):
    by_instance = {}
    for (instance, net), figures in table.items():
        by_instance.setdefault(instance, []).append((net, figures))

    lines = ["(SAIFILE", '(SAIFVERSION "2.0")', '(DIRECTION "backward")',
             f"(TIMESCALE {timescale})", f"(DURATION {duration})", f"(INSTANCE {top}"]
    for instance in sorted(by_instance):
        if instance:
            lines.append(f" (INSTANCE {escaped(instance[-1])}")
        lines.append("  (NET")
        for net, figures in by_instance[instance]:
            fields = " ".join(f"({field} {figures[field]})" for field in FIELDS)
            lines.append(f"   ({net} {fields})")
        lines.append("  )")
        if instance:
            lines.append(" )")
    lines += [")", ")"]
    path.write_text("\n".join(lines) + "\n")


# ---------------------------------------------------------------- main
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--scope", required=True, help="instance path of the design, with /")
    parser.add_argument("--start", type=Path, help="activity to the window's start; none for time zero")
    parser.add_argument("--end", type=Path, required=True, help="activity to the window's end")
    parser.add_argument("--output", type=Path, required=True)
    arguments = parser.parse_args()
    scope = arguments.scope.split("/")

    end_duration, timescale, end_table = load(arguments.end, scope)
    start_duration, start_table = 0, {}
    if arguments.start:
        start_duration, start_timescale, start_table = load(arguments.start, scope)
        if start_timescale != timescale:
            fail(f"timescales differ: {start_timescale} and {timescale}")
        if set(start_table) != set(end_table):
            fail(f"{arguments.start} and {arguments.end} name different nets")

    duration = end_duration - start_duration
    if duration <= 0:
        fail(f"the window from {start_duration} to {end_duration} is empty")

    # Nested instances of one flat netlist: a cell's pins sit one level down.
    if any(len(instance) > 1 for instance, _ in end_table):
        fail("instances below the cells of a flat netlist")

    window = {}
    for key, after in end_table.items():
        before = start_table.get(key, {field: 0 for field in FIELDS})
        high = after["T1"] - before["T1"]
        toggles = after["TC"] - before["TC"]
        unknown = (after["TZ"] - before["TZ"]) + (after["TX"] - before["TX"])
        if high < 0 or toggles < 0 or unknown < 0 or high + unknown > duration:
            fail(f"{'/'.join(key[0] + (key[1],))}: counts fall between the window's edges")
        window[key] = {"T0": duration - high - unknown, "T1": high,
                       "TZ": after["TZ"] - before["TZ"], "TX": after["TX"] - before["TX"],
                       "TB": after["TB"] - before["TB"], "TC": toggles}

    write(arguments.output, scope[-1], duration, timescale, window)
    print(f"idle_power: {len(window)} nets over {duration} {timescale} in {arguments.output}")


if __name__ == "__main__":
    main()
