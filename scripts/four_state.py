import argparse
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

RTL_FOLDERS = ("rtl/common", "rtl/bank", "rtl/spine", "rtl/macros")
CELL_MODEL = "platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v"
SIMULATION_SECONDS = 300

# Icarus notes that it cannot honour, each harmless here. The kit's specify blocks carry timing only,
# which Icarus ignores without -gspecify. A constant part-select in an always_comb makes the process
# sensitive to the whole vector, which reevaluates it more often and gives the same values.
ACCEPTED_COMPILE_LINES = (
    re.compile(r".*/asap7sc7p5t_SEQ_RVT_TT_\d+\.v:\d+: sorry: ifnone with an edge-sensitive path is not supported\."),
    re.compile(r"rtl/\S+\.sv:\d+: sorry: constant selects in always_\* processes are not fully supported "
               r"\(the process will be sensitive to all bits in '[^']+'\)\."),
)
BENCH_LINE = re.compile(r"FOUR_STATE (READY|RESPONSE|UNKNOWN|FAIL|PASS)\b.*")
FINISH_LINE = re.compile(r"\S+:\d+: \$finish called at \d+ \(\d+[munpf]?s\)")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--bench", default="tests/cases/four_state_tb.sv")
    parser.add_argument("--out", default="build/checks/four_state")
    args = parser.parse_args()
    failures = []

    for tool in ("iverilog", "vvp"):
        if shutil.which(tool) is None:
            print(f"FAIL four_state: {tool} not found")
            return 1
    cell_model = Path(os.environ.get("FLOW_HOME", "")) / CELL_MODEL
    bench = Path(args.bench)
    for path in (cell_model, bench):
        if not path.is_file():
            print(f"FAIL four_state: {path} is missing")
            return 1
    sources = [str(bench)]
    for folder in RTL_FOLDERS:
        files = sorted(Path(folder).glob("*.sv"))
        if not files:
            print(f"FAIL four_state: no RTL in {folder}")
            return 1
        sources += [str(path) for path in files]

    # COMPILE
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    image = out / "four_state.vvp"
    image.unlink(missing_ok=True)
    compile_run = subprocess.run(["iverilog", "-g2012", "-s", "four_state_tb", "-o", str(image), *sources,
                                  "-l", str(cell_model)], capture_output=True, text=True)
    accepted = 0
    for line in (compile_run.stdout + compile_run.stderr).splitlines():
        if any(pattern.fullmatch(line) for pattern in ACCEPTED_COMPILE_LINES):
            accepted += 1
        elif line.strip():
            failures.append(f"compiler: {line}")
    print(f"FIGURE accepted_compiler_notes {accepted}")
    if compile_run.returncode != 0 or not image.is_file():
        failures.append(f"iverilog exited with {compile_run.returncode}")
        return finish(failures)

    # SIMULATE
    try:
        simulation = subprocess.run(["vvp", "-n", str(image)], capture_output=True, text=True,
                                    timeout=SIMULATION_SECONDS)
    except subprocess.TimeoutExpired:
        failures.append(f"simulation did not end within {SIMULATION_SECONDS} s")
        return finish(failures)
    (out / "four_state.log").write_text(simulation.stdout + simulation.stderr)
    passes = 0
    for line in (simulation.stdout + simulation.stderr).splitlines():
        match = BENCH_LINE.fullmatch(line)
        if match:
            if match.group(1) != "UNKNOWN":
                print(line)
            if match.group(1) == "PASS":
                passes += 1
            elif match.group(1) in ("UNKNOWN", "FAIL"):
                failures.append(line)
        elif not FINISH_LINE.fullmatch(line):
            failures.append(f"unread simulator line: {line}")
    if simulation.returncode != 0:
        failures.append(f"vvp exited with {simulation.returncode}")
    if passes != 1:
        failures.append(f"the bench printed {passes} PASS lines")
    return finish(failures)


def finish(failures):
    for failure in failures[:30]:
        print(f"  {failure}")
    if len(failures) > 30:
        print(f"  ... {len(failures) - 30} more")
    print(f"{'FAIL' if failures else 'PASS'} four_state: {len(failures)} problems")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
