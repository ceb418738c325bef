# Abstract pin comparison

import re
import sys


def pin_sections(path):
    """Return the text of each PIN section of the abstract's macro, by pin name."""
    with open(path) as handle:
        lines = handle.read().splitlines()
    sections = {}
    name = None
    body = []
    for number, line in enumerate(lines, 1):
        start = re.match(r"\s*PIN\s+(\S+)\s*$", line)
        if start and name is None:
            name = start.group(1)
            body = [line.strip()]
            continue
        if name is not None:
            body.append(line.strip())
            if re.match(r"\s*END\s+" + re.escape(name) + r"\s*$", line):
                if name in sections:
                    sys.exit(f"pins-compare: FAIL: {path}:{number}: pin {name} twice")
                sections[name] = body
                name = None
    if name is not None:
        sys.exit(f"pins-compare: FAIL: {path}: pin {name} has no END")
    if not sections:
        sys.exit(f"pins-compare: FAIL: {path}: no PIN section")
    return sections


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: pins_compare.py BEFORE.lef AFTER.lef")
    before_path, after_path = sys.argv[1], sys.argv[2]
    before = pin_sections(before_path)
    after = pin_sections(after_path)
    print(f"pins-compare: {len(before)} pins in {before_path}, {len(after)} in {after_path}")

    # Compare the pin sets, then each section line by line
    problems = []
    for name in sorted(set(before) - set(after)):
        problems.append(f"pin {name} missing after the change")
    for name in sorted(set(after) - set(before)):
        problems.append(f"pin {name} added by the change")
    same = 0
    for name in sorted(set(before) & set(after)):
        if before[name] == after[name]:
            same += 1
            continue
        for index, (old, new) in enumerate(zip(before[name], after[name])):
            if old != new:
                problems.append(f"pin {name} line {index + 1}: '{old}' became '{new}'")
                break
        else:
            problems.append(f"pin {name}: {len(before[name])} lines became {len(after[name])}")
    print(f"pins-compare: {same} of {len(before)} pin sections equal")
    for problem in problems:
        print(f"pins-compare:   {problem}")
    if problems:
        print(f"pins-compare: FAIL: {len(problems)} pin sections differ")
        sys.exit(1)
    print("pins-compare: PASS")


if __name__ == "__main__":
    main()
