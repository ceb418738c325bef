# SLVT share check

import os
import sys

from layout_text import Design, read_libraries, run

LIMIT = 35.0


def main():
    place_dir = sys.argv[1] if len(sys.argv) > 1 else "build/flow/place"
    path = os.path.join(place_dir, "cluster_refiner.def")
    print(f"SLVT check of {path}")
    design = Design(path)
    masters, _ = read_libraries({component["master"] for component in design.components.values()})

    # Count cells by kind and Vt
    counts = {}
    for component in design.components.values():
        master = masters[component["master"]]
        if master.kind == "BLOCK":
            continue
        physical = master.kind in ("CORE WELLTAP", "CORE SPACER") or master.kind.startswith("ENDCAP") \
            or master.name.startswith(("TAPCELL", "FILLER", "DECAP"))
        vt = master.name.rsplit("_", 1)[-1]
        key = ("tap and fill" if physical else "logic", vt)
        counts[key] = counts.get(key, 0) + 1
    for (kind, vt), count in sorted(counts.items()):
        print(f"  {kind:12s} {vt:3s} {count:7d}")

    logic = sum(count for (kind, _), count in counts.items() if kind == "logic")
    logic_slvt = counts.get(("logic", "SL"), 0)
    every = sum(counts.values())
    every_slvt = logic_slvt + counts.get(("tap and fill", "SL"), 0)
    if not logic:
        print("no standard cells found")
        return False

    # Judge the logic cells, without taps and fill, which only lower the share
    share = 100.0 * logic_slvt / logic
    print(f"  with taps and fill: {every_slvt} SLVT of {every} cells, {100.0 * every_slvt / every:.1f}%")
    print(f"  without taps and fill: {logic_slvt} SLVT of {logic} cells, {share:.1f}% (limit {LIMIT:.0f}%)")
    if share > LIMIT:
        print(f"  SLVT share {share:.1f}% is over the limit of {LIMIT:.0f}%")
    return share <= LIMIT


if __name__ == "__main__":
    run(main, "check-slvt")
