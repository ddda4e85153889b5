import argparse
import re
import sys
from pathlib import Path

import odb

SLVT_LIMIT = 0.28
BANK_COPIES = 8
VT_SUFFIX = re.compile(r"_ASAP7_75t_(R|L|SL)$")
PHYSICAL_ONLY = ("TAPCELL", "FILLER", "DECAP")


def count_cells(path):
    """Standard cells by threshold voltage; taps, fill and decap carry no logic and are left out."""
    if not path.is_file():
        raise RuntimeError(f"{path} is missing")
    db = odb.dbDatabase.create()
    odb.read_db(db, str(path))
    block = db.getChip().getBlock()
    counts = {"R": 0, "L": 0, "SL": 0}
    for inst in block.getInsts():
        master = inst.getMaster()
        name = master.getName()
        if master.isBlock() or name.startswith(PHYSICAL_ONLY):
            continue
        match = VT_SUFFIX.search(name)
        if not match:
            raise RuntimeError(f"{path}: cell {inst.getName()} has master {name} of no known threshold voltage")
        counts[match.group(1)] += 1
    return counts


def judge(item, counts, failures):
    cells = sum(counts.values())
    if cells == 0:
        failures.append(item)
        print(f"FAIL slvt_share {item}: no standard cells")
        return
    share = counts["SL"] / cells
    verdict = "PASS" if share <= SLVT_LIMIT else "FAIL"
    if verdict == "FAIL":
        failures.append(item)
    print(f"FIGURE slvt_share_{item}_pct {100 * share:.2f}")
    print(f"{verdict} slvt_share {item}: {counts['SL']} SLVT of {cells} cells ({100 * share:.2f}%, "
          f"LVT {counts['L']}, RVT {counts['R']}), limit {100 * SLVT_LIMIT:.0f}%")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("bank", type=Path)
    parser.add_argument("top", type=Path)
    args = parser.parse_args()
    failures = []
    try:
        bank = count_cells(args.bank)
        top = count_cells(args.top)
    except RuntimeError as error:
        print(f"FAIL slvt_share: {error}")
        return 1

    judge("stash_bank", bank, failures)
    judge("helene_stm", top, failures)
    judge("both_levels", {vt: BANK_COPIES * bank[vt] + top[vt] for vt in bank}, failures)
    print(f"{'FAIL' if failures else 'PASS'} slvt_share: {len(failures)} of 3 items over the limit or empty")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
