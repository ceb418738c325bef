# Base digest fault

import os
import re
import sys

NAME = "cluster_refiner.def"
LOGIC = re.compile(r"(NAND|NOR|AND|OR|XOR|XNOR|AOI|OAI|MAJ)\d\w*_ASAP7_75t_(L|R|SL)$")
PLACED = re.compile(r"^(\s*- (\S+) (\S+) .*\+ PLACED \( )(-?\d+) (-?\d+)( \) \w+ ;\s*)$")
ROW_STEP = re.compile(r"^ROW \S+ \S+ .* STEP (\d+) \d+ ;")


def main():
    source, target = sys.argv[1:3]
    with open(source) as handle:
        lines = handle.readlines()

    # Find the site width and the first placed logic gate. Buffers and inverters are passed over, since
    # they may be the clock tree's, and spares, since they serve no function.
    step = next((int(match.group(1)) for match in map(ROW_STEP.match, lines) if match), None)
    if step is None:
        sys.exit(f"fault base_digest: no ROW with a STEP in {source}")
    start = next(index for index, line in enumerate(lines) if line.startswith("COMPONENTS "))
    chosen = None
    for index in range(start + 1, len(lines)):
        if lines[index].startswith("END COMPONENTS"):
            break
        match = PLACED.match(lines[index])
        if match and LOGIC.match(match.group(3)) and not match.group(2).startswith("spare_"):
            chosen = index, match
            break
    if chosen is None:
        sys.exit(f"fault base_digest: no placed logic cell in {source}")

    # Move it one site to the east
    index, match = chosen
    x, y = int(match.group(4)), int(match.group(5))
    lines[index] = f"{match.group(1)}{x + step} {y}{match.group(6)}"
    os.makedirs(target, exist_ok=True)
    with open(os.path.join(target, NAME), "w") as handle:
        handle.writelines(lines)
    with open(os.path.join(target, "moved_cell.txt"), "w") as handle:
        handle.write(match.group(2) + "\n")
    print(f"fault base_digest: moved {match.group(2)} ({match.group(3)}) one site from ({x}, {y}) to "
          f"({x + step}, {y}), written to {target}/{NAME}")


if __name__ == "__main__":
    main()
