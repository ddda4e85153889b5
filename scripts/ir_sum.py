import argparse
import gzip
import json
import os
import re
import sys
from pathlib import Path

IR_LIMIT_PCT = 3.0
TYPICAL_LIBERTY = "platforms/asap7/lib/NLDM/asap7sc7p5t_SIMPLE_RVT_TT_nldm_211120.lib.gz"
DROP_TEXT = re.compile(r"(?P<pct>[-+0-9.eE]+) % \(at most [-+0-9.eE]+\), (?P<mv>[-+0-9.eE]+) mV at .*")


def typical_supply():
    """The supply of the typical corner, from the kit's Liberty."""
    path = Path(os.environ.get("FLOW_HOME", "")) / TYPICAL_LIBERTY
    if not path.is_file():
        raise RuntimeError(f"{path} is missing")
    with gzip.open(path, "rt") as stream:
        for line in stream:
            match = re.search(r"voltage_map\s*\(\s*VDD\s*,\s*([0-9.]+)\s*\)", line)
            if match:
                return float(match.group(1))
    raise RuntimeError(f"{path} has no voltage_map for VDD")


def drops(path):
    """Drop in mV of each supply net from the ir check of a sign-off report."""
    if not path.is_file():
        raise RuntimeError(f"{path} is missing")
    report = json.loads(path.read_text())
    check = report.get("checks", {}).get("ir")
    if check is None:
        raise RuntimeError(f"{path} has no ir check (not run: {'ir' in report.get('not_run', [])})")
    result = {}
    for item in check.get("items", []):
        if not item["name"].startswith("drop/"):
            continue
        net = item["name"].split("/", 1)[1]
        if item["status"] == "error":
            raise RuntimeError(f"{path}: {item['name']} could not be measured: {item['text']}")
        match = DROP_TEXT.fullmatch(item["text"])
        if not match:
            raise RuntimeError(f"{path}: cannot read {item['name']}: '{item['text']}'")
        result[net] = float(match.group("mv"))
    if not result:
        raise RuntimeError(f"{path}: the ir check has no drop item (status {check.get('status')})")
    if "ir_drop_mv" not in report.get("figures", {}):
        raise RuntimeError(f"{path} has no ir_drop_mv figure")
    return result


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--bank", type=Path, default=Path("build/signoff/stash_bank/report.json"))
    parser.add_argument("--top", type=Path, default=Path("build/signoff/helene_stm/report.json"))
    args = parser.parse_args()
    try:
        supply = typical_supply()
        bank = drops(args.bank)
        top = drops(args.top)
    except (RuntimeError, ValueError, KeyError) as error:
        print(f"FAIL ir_sum: {error}")
        return 1

    failures = []
    limit_mv = IR_LIMIT_PCT / 100 * supply * 1e3
    if set(bank) != set(top):
        print(f"FAIL ir_sum: the levels name different supply nets (bank {sorted(bank)}, top {sorted(top)})")
        return 1
    for net in sorted(bank):
        total = bank[net] + top[net]
        share = 100 * total / (supply * 1e3)
        verdict = "PASS" if total <= limit_mv else "FAIL"
        if verdict == "FAIL":
            failures.append(net)
        print(f"FIGURE ir_sum_{net}_pct {share:.3f}")
        print(f"{verdict} ir_sum {net}: bank {bank[net]:.3g} mV + top {top[net]:.3g} mV = {total:.3g} mV, "
              f"{share:.3f}% of {supply} V (at most {IR_LIMIT_PCT}%, {limit_mv:.3g} mV)")
    print(f"{'FAIL' if failures else 'PASS'} ir_sum: {len(failures)} of {len(bank)} rails over the limit")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
