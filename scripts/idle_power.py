import argparse
import json
import sys
from pathlib import Path

IDLE_LIMIT = 0.15
BANK_COPIES = 8
NEEDED = ("power_mw", "macro_power_mw", "pad_power_mw", "workload_ns")


def standard_cell_power(path):
    """Standard-cell power in mW of one sign-off run, its window in ns and the database it measured."""
    if not path.is_file():
        raise RuntimeError(f"{path} is missing")
    report = json.loads(path.read_text())
    check = report.get("checks", {}).get("power")
    if check is None or check.get("status") != "pass":
        raise RuntimeError(f"{path}: the power check did not pass ({check.get('status') if check else 'not run'})")
    figures = report.get("figures", {})
    if missing := [name for name in NEEDED if name not in figures]:
        raise RuntimeError(f"{path} has no figure {', '.join(missing)}")
    databases = {name: digest for name, digest in report.get("inputs", {}).items() if name.endswith(".odb")}
    power = figures["power_mw"] - figures["macro_power_mw"] - figures["pad_power_mw"]
    return power, figures["workload_ns"], databases


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--bank-load", type=Path, default=Path("build/signoff/stash_bank_load/report.json"))
    parser.add_argument("--top-load", type=Path, default=Path("build/signoff/helene_stm_load/report.json"))
    parser.add_argument("--bank-idle", type=Path, default=Path("build/signoff/stash_bank_idle/report.json"))
    parser.add_argument("--top-idle", type=Path, default=Path("build/signoff/helene_stm_idle/report.json"))
    args = parser.parse_args()
    try:
        bank_load, bank_load_ns, bank_load_db = standard_cell_power(args.bank_load)
        top_load, top_load_ns, top_load_db = standard_cell_power(args.top_load)
        bank_idle, bank_idle_ns, bank_idle_db = standard_cell_power(args.bank_idle)
        top_idle, top_idle_ns, top_idle_db = standard_cell_power(args.top_idle)
    except (RuntimeError, ValueError, TypeError) as error:
        print(f"FAIL idle_power: {error}")
        return 1

    # Both windows must come from the same layout of each level
    if bank_load_db != bank_idle_db or top_load_db != top_idle_db:
        print("FAIL idle_power: the full-load and idle runs measured different databases")
        return 1
    if top_load <= 0 or bank_load <= 0:
        print(f"FAIL idle_power: no standard-cell power at full load (bank {bank_load:.3g} mW, top {top_load:.3g} mW)")
        return 1

    load = top_load + BANK_COPIES * bank_load
    idle = top_idle + BANK_COPIES * bank_idle
    print(f"FIGURE idle_power_bank_pct {100 * bank_idle / bank_load:.2f}")
    print(f"FIGURE idle_power_top_pct {100 * top_idle / top_load:.2f}")
    print(f"FIGURE idle_power_pct {100 * idle / load:.2f}")
    print(f"NOTE idle_power: bank {bank_idle:.3g} of {bank_load:.3g} mW, spine {top_idle:.3g} of {top_load:.3g} mW; "
          f"windows of {bank_idle_ns:g} and {top_idle_ns:g} ns idle, {bank_load_ns:g} and {top_load_ns:g} ns at full load")
    verdict = idle <= IDLE_LIMIT * load
    print(f"{'PASS' if verdict else 'FAIL'} idle_power: {idle:.3g} mW idle against {load:.3g} mW at full load, "
          f"{100 * idle / load:.1f}% (at most {100 * IDLE_LIMIT:.0f}%), standard cells of the spine and eight banks")
    return 0 if verdict else 1


if __name__ == "__main__":
    sys.exit(main())
