# Planted faults in a copy of the used spare list

import os
import sys

NAME = "spare_cells.txt"


# Leave the first listed cell out of the list
def spare_unlisted(lines):
    for index, line in enumerate(lines):
        words = line.split("#", 1)[0].split()
        if len(words) == 2:
            del lines[index]
            return f"left out {words[1]} ({words[0]})"


FAULTS = {function.__name__: function for function in (spare_unlisted,)}


def main():
    fault, source, target = sys.argv[1:4]
    with open(source) as handle:
        lines = handle.read().split("\n")
    done = FAULTS[fault](lines)
    if not done:
        print(f"fault {fault}: found nothing to damage in {source}")
        sys.exit(1)
    os.makedirs(target, exist_ok=True)
    with open(os.path.join(target, NAME), "w") as handle:
        handle.write("\n".join(lines))
    print(f"fault {fault}: {done}, written to {target}/{NAME}")


if __name__ == "__main__":
    main()
