#!/usr/bin/env python3
# ==============================================================================
# slvt_share.py
# SLVT share of the standard cells
# ==============================================================================

import argparse
import re

from layout_files import CheckError, fail, netlist_cells, read_def

LIMIT = 0.35
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")


def share(masters):
    logic = [master for master in masters if "_ASAP7_75t_" in master and not PHYSICAL.match(master)]
    if not logic:
        raise CheckError("no standard cell found")
    slvt = sum(1 for master in logic if master.endswith("_SL"))
    return slvt, len(logic)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("files", nargs="+", help="gate netlists (.v) or layouts (.def)")
    arguments = parser.parse_args()
    worst = 0.0
    try:
        for path in arguments.files:
            if path.endswith(".def"):
                masters = [component.master for component in read_def(path).components.values()]
            else:
                masters = netlist_cells(path)
            slvt, total = share(masters)
            print(f"{path}: {slvt} of {total} cells are SLVT ({100.0 * slvt / total:.1f}%)")
            worst = max(worst, slvt / total)
    except CheckError as error:
        fail(str(error))
    if worst > LIMIT:
        fail(f"SLVT share {100.0 * worst:.1f}% is over {100.0 * LIMIT:.0f}%")
    print("PASS: SLVT share")


if __name__ == "__main__":
    main()
