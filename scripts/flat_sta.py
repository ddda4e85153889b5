import argparse
import os
import re
import shutil
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

INSERTION_LIMIT_PS = 595.0
SKEW_LIMIT_PS = 100.0
BANKS = 8
SESSION_SECONDS = 3600
SESSIONS = {
    "clock_tree": [(mode, corner) for mode in ("func", "bist", "shift") for corner in ("SS", "FF", "TT")],
    "flat_timing": [(mode, corner) for mode in ("func", "bist") for corner in ("SS", "FF")],
}
# Setup binds at the slow corner only; hold at both.
JUDGED = {"setup": ("SS",), "hold": ("SS", "FF")}
RESULT_LINE = re.compile(r"CHECK (FIGURE (?P<name>\w+) (?P<value>-?[0-9.]+|-?inf|nan)(?P<where>( \S+)*)|DONE)")
# A constraint that names nothing, or a SPEF that names what the netlist lacks, makes the figures wrong.
BAD_LOG_LINE = re.compile(r"^Error|not found|No such file")


def clock_path_slew_limit(paths):
    """The SDC's set_max_transition on clock paths, in ps, or None where it sets none."""
    limits = []
    for path in paths:
        for number, line in enumerate(path.read_text().splitlines(), 1):
            if "set_max_transition" not in line or line.lstrip().startswith("#"):
                continue
            if "-clock_path" not in line:
                continue
            match = re.fullmatch(r"\s*set_max_transition\s+(-clock_path\s+)?([0-9.]+)\s+(-clock_path\s+)?.*", line)
            if not match:
                raise RuntimeError(f"{path}:{number}: cannot read '{line.strip()}'")
            limits.append(float(match.group(2)))
    return min(limits) if limits else None


def run_session(check, mode, corner, args, out):
    log = out / f"{check}_{mode}_{corner}.log"
    env = dict(os.environ, CHECK_MODE=mode, CHECK_CORNER=corner, BANK_NETLIST=str(args.bank_netlist),
               TOP_NETLIST=str(args.top_netlist), BANK_SPEF=str(args.bank_spef or ""), TOP_SPEF=str(args.top_spef or ""),
               CHECK_REPORT=str(out / f"{check}_{mode}_{corner}"))
    try:
        run = subprocess.run(["sta", "-no_init", "-no_splash", "-exit", f"scripts/{check}.tcl"], env=env,
                             capture_output=True, text=True, timeout=SESSION_SECONDS)
    except subprocess.TimeoutExpired:
        return {}, [f"{mode} {corner}: no result within {SESSION_SECONDS} s"]
    text = run.stdout + run.stderr
    log.write_text(text)
    figures = {}
    problems = []
    done = False
    for line in text.splitlines():
        match = RESULT_LINE.fullmatch(line)
        if match and match.group("name"):
            figures[match.group("name")] = (float(match.group("value")), match.group("where").strip())
        elif match:
            done = True
        elif line.startswith("CHECK "):
            problems.append(f"{mode} {corner}: unread result '{line}'")
        elif BAD_LOG_LINE.search(line):
            problems.append(f"{mode} {corner}: {line.strip()}")
    if args.top_spef:
        unannotated = figures.get("unannotated_loaded_drivers", (None, ""))
        if unannotated[0] != 0:
            problems.append(f"{mode} {corner}: drivers of loaded nets without parasitics: {unannotated}")
    if run.returncode != 0 or not done:
        problems.append(f"{mode} {corner}: sta exited with {run.returncode} before the end, see {log}")
    return figures, problems


def judge_clock_tree(results, slew_limit):
    failures = []
    sinks = {session: figures["clk_all_pins"][0] for session, figures in results.items() if "clk_all_pins" in figures}
    if len(set(sinks.values())) > 1:
        failures.append("the sessions reach different numbers of clk pins: "
                        + ", ".join(f"{mode} {corner} {count:.0f}" for (mode, corner), count in sinks.items()))
    for (mode, corner), figures in results.items():
        needed = ("clk_all_latency_max_ps", "clk_all_latency_min_ps", "clk_all_skew_ps", "clock_slew_max_ps")
        if missing := [name for name in needed if name not in figures]:
            failures.append(f"{mode} {corner}: no figure {', '.join(missing)}")
            continue
        if figures.get("clk_bank_sram_pins", (0,))[0] != 2 * BANKS:
            failures.append(f"{mode} {corner}: clk reaches {figures.get('clk_bank_sram_pins', (0,))[0]:.0f} bank SRAMs "
                            f"of {2 * BANKS}")
        high, high_pin = figures["clk_all_latency_max_ps"]
        low, low_pin = figures["clk_all_latency_min_ps"]
        skew = figures["clk_all_skew_ps"][0]
        slew, slew_pin = figures["clock_slew_max_ps"]
        groups = ", ".join(f"{group} {figures[f'clk_{group}_latency_min_ps'][0]:.0f}-{figures[f'clk_{group}_latency_max_ps'][0]:.0f}"
                           for group in ("top_register", "top_sram", "bank_register", "bank_sram")
                           if f"clk_{group}_latency_max_ps" in figures)
        verdict = high <= INSERTION_LIMIT_PS and skew <= SKEW_LIMIT_PS
        print(f"{'PASS' if verdict else 'FAIL'} clock_tree {mode} {corner}: clk latency {low:.1f} to {high:.1f} ps "
              f"(at most {INSERTION_LIMIT_PS:.0f}), skew {skew:.1f} ps (at most {SKEW_LIMIT_PS:.0f}); latest {high_pin}, "
              f"earliest {low_pin}; ps by group: {groups}")
        if not verdict:
            failures.append(f"{mode} {corner}: latency or skew")
        if slew_limit is None:
            print(f"NOTE clock_slew {mode} {corner}: {slew:.1f} ps at {slew_pin}; the SDC sets no clock-path limit")
        else:
            verdict = slew <= slew_limit
            print(f"{'PASS' if verdict else 'FAIL'} clock_slew {mode} {corner}: {slew:.1f} ps at {slew_pin} "
                  f"(at most {slew_limit:g})")
            if not verdict:
                failures.append(f"{mode} {corner}: clock slew")
    return failures


def judge_flat_timing(results):
    failures = []
    for (mode, corner), figures in results.items():
        for kind in ("setup", "hold"):
            needed = (f"{kind}_wns_ps", f"{kind}_tns_ps", f"{kind}_boundary_paths")
            if missing := [name for name in needed if name not in figures]:
                failures.append(f"{mode} {corner}: no figure {', '.join(missing)}")
                continue
            wns = figures[f"{kind}_wns_ps"][0]
            tns = figures[f"{kind}_tns_ps"][0]
            boundary = "no path crosses a bank boundary"
            if f"{kind}_boundary_wns_ps" in figures:
                slack, where = figures[f"{kind}_boundary_wns_ps"]
                boundary = f"worst across a bank boundary {slack:.1f} ps, {where.replace(' ', ' to ')}"
            judged = corner in JUDGED[kind]
            verdict = "NOTE" if not judged else "PASS" if wns >= 0 else "FAIL"
            print(f"{verdict} {kind} {mode} {corner}: WNS {wns:.1f} ps, TNS {tns:.1f} ps; {boundary}")
            if verdict == "FAIL":
                failures.append(f"{kind} {mode} {corner}")
    return failures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("check", choices=sorted(SESSIONS))
    parser.add_argument("--bank-netlist", type=Path, default=Path("build/stash_bank/final.v"))
    parser.add_argument("--top-netlist", type=Path, default=Path("build/helene_stm/final.v"))
    parser.add_argument("--bank-spef", type=Path, default=Path("build/stash_bank/final.spef"))
    parser.add_argument("--top-spef", type=Path, default=Path("build/helene_stm/final.spef"))
    parser.add_argument("--no-parasitics", action="store_true", help="a look at an unrouted layout; never passes")
    parser.add_argument("--out", type=Path, default=Path("build/checks/flat"))
    parser.add_argument("--jobs", type=int, default=2)
    args = parser.parse_args()
    if args.no_parasitics:
        args.bank_spef = args.top_spef = None

    inputs = [args.bank_netlist, args.top_netlist] + ([] if args.no_parasitics else [args.bank_spef, args.top_spef])
    missing = [str(path) for path in inputs if not path.is_file()]
    if shutil.which("sta") is None:
        missing.append("the sta command")
    for corner in ("SS", "FF", "TT"):
        if not os.environ.get(f"LIBS_{corner}") or not os.environ.get("LIBS_MACRO"):
            missing.append(f"LIBS_{corner} and LIBS_MACRO in the environment (run from make)")
    if missing:
        print(f"FAIL {args.check}: missing {', '.join(missing)}")
        return 1
    try:
        slew_limit = clock_path_slew_limit(sorted(Path("constraints").glob("helene_stm*.sdc")))
    except RuntimeError as error:
        print(f"FAIL {args.check}: {error}")
        return 1

    args.out.mkdir(parents=True, exist_ok=True)
    sessions = SESSIONS[args.check]
    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        runs = list(pool.map(lambda session: run_session(args.check, *session, args, args.out), sessions))
    results = {session: figures for session, (figures, _) in zip(sessions, runs)}
    failures = [problem for _, problems in runs for problem in problems]
    if args.check == "clock_tree":
        failures += judge_clock_tree(results, slew_limit)
    else:
        failures += judge_flat_timing(results)
    if args.no_parasitics:
        failures.append("no parasitics were read, so these figures are an estimate")
    for failure in failures:
        print(f"  {failure}")
    print(f"{'FAIL' if failures else 'PASS'} {args.check}: {len(sessions)} sessions, {len(failures)} problems")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
