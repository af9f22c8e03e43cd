#!/usr/bin/env python3
# =============================================================================
# survivor_bench.py: sign-off bench check on a mutated source copy
# =============================================================================

"""Runs the sign-off's bench check on a copy of B0's sources, with one bench
in place of the design bench, and judges its runs.

    survivor_bench.py COPY OUT BENCH pass
    survivor_bench.py COPY OUT BENCH fail PATTERN

BENCH is 'survivors' (tests/survivors_tb.sv) or 'faults' (the locked bench
built with BRUBRU_FAULTS, in its sched_bank0 run). With 'fail', some run must
end in BENCH FAIL with a line that matches PATTERN; a crash, a time-out or a
failure for another reason is no catch.
"""

import json
import pathlib
import re
import subprocess
import sys

B0_DESIGN = "flow/b0/design_b0.json"
B0_SOURCE = "build/b0/src"
BASE_CONFIG = ["signoff/brubru.limits.toml", "signoff/brubru_common.toml"]

SURVIVORS_RUNS = ["+test=held_command", "+test=bypass_records"]
FAULTS_RUNS = ["+test=bist_stuck +stuck_macro=sched_bank0 +stuck_bit=16 +stuck_value=0"]


def bench_of(name, copy):
    if name == "survivors":
        return {"top": "survivors_tb", "files": ["tests/survivors_tb.sv"], "inc": [], "data": [],
                "seconds": 40, "timescale": "1ns/1ps", "plusargs": SURVIVORS_RUNS}
    if name == "faults":
        files = [f"{copy}/{path}" for path in
                 ("model/brubru_model.sv", "tb/brubru_stimulus.sv", "tb/brubru_scoreboard.sv", "tb/brubru_tb.sv")]
        return {"top": "brubru_tb", "files": files, "inc": [], "data": [], "seconds": 40,
                "timescale": "1ns/1ps", "defines": ["BRUBRU_FAULTS"], "plusargs": FAULTS_RUNS}
    sys.exit(f"SURVIVORS FAIL: no bench named {name}")


def moved(path, copy):
    if not path.startswith(B0_SOURCE + "/"):
        sys.exit(f"SURVIVORS FAIL: {path} of {B0_DESIGN} is not under {B0_SOURCE}")
    return copy + path[len(B0_SOURCE):]


def main():
    if len(sys.argv) not in (5, 6) or sys.argv[4] not in ("pass", "fail") or (sys.argv[4] == "fail") != (len(sys.argv) == 6):
        sys.exit(__doc__)
    copy, out, bench_name, expected = sys.argv[1:5]
    pattern = sys.argv[5] if expected == "fail" else None
    out_dir = pathlib.Path(out)
    out_dir.mkdir(parents=True, exist_ok=True)

    # Design file and configuration of the copy
    design = json.loads(pathlib.Path(B0_DESIGN).read_text())
    design["files"] = [moved(path, copy) for path in design["files"]]
    design["model"] = moved(design["model"], copy)
    design["bench"] = bench_of(bench_name, copy)
    for path in design["files"] + design["bench"]["files"]:
        if not pathlib.Path(path).is_file():
            sys.exit(f"SURVIVORS FAIL: {path} is missing")
    (out_dir / "design.json").write_text(json.dumps(design, indent=2) + "\n")
    includes = ", ".join(f'"{path}"' for path in BASE_CONFIG)
    (out_dir / "check.toml").write_text(
        "# written by tests/cases/survivor_bench.py\n"
        f"include = [{includes}]\n"
        f'name    = "survivors-{out_dir.name}"\n'
        f'design  = "{out_dir}/design.json"\n')

    # Bench check
    signoff_dir = out_dir / "signoff"
    report_path = signoff_dir / "report.json"
    report_path.unlink(missing_ok=True)
    command = ["signoff", "run", str(out_dir / "check.toml"), "--only", "bench", "--out", str(signoff_dir)]
    with open(out_dir / "signoff.log", "w") as log:
        subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, check=False)
    if not report_path.is_file():
        sys.exit(f"SURVIVORS FAIL: the sign-off wrote no report; see {out_dir}/signoff.log")
    items = json.loads(report_path.read_text()).get("checks", {}).get("bench", {}).get("items", [])
    runs = [item for item in items if item["name"].startswith("run/")]
    if len(runs) != len(design["bench"]["plusargs"]):
        sys.exit(f"SURVIVORS FAIL: the report has {len(runs)} runs of the {bench_name} bench, "
                 f"expected {len(design['bench']['plusargs'])}")

    # Verdict
    failed = [run for run in runs if run["status"] != "pass"]
    for run in runs:
        print(f"{run['name']}: {run['status']}, {run['text']}")
    if expected == "pass":
        if failed:
            sys.exit(f"SURVIVORS FAIL: {len(failed)} runs of the {bench_name} bench failed on {copy}")
        print(f"SURVIVORS PASS: every run of the {bench_name} bench passed on {copy}")
        return

    caught = []
    for run in failed:
        log_path = signoff_dir / "bench" / f"run.{run['name'][4:]}.log"
        if not log_path.is_file():
            sys.exit(f"SURVIVORS FAIL: {log_path} is missing")
        lines = log_path.read_text(errors="replace").splitlines()
        matching = [line for line in lines if re.search(pattern, line)]
        if any(line.startswith("BENCH FAIL") for line in lines) and matching:
            caught.append(run["name"])
            print("\n".join(matching[:3]))
    if not failed:
        sys.exit(f"SURVIVORS FAIL: every run of the {bench_name} bench passed on {copy}, so the mutant survives")
    if not caught:
        sys.exit(f"SURVIVORS FAIL: runs failed on {copy} without BENCH FAIL and a line matching '{pattern}'")
    print(f"SURVIVORS PASS: the {bench_name} bench caught the mutant in {copy} ({', '.join(caught)})")


if __name__ == "__main__":
    main()
