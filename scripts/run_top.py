#!/usr/bin/env python3
import argparse
import importlib
import os
import shutil
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
sys.path[:0] = [str(ROOT / "tb" / "top"), str(ROOT / "tb" / "scenarios"), str(ROOT / "tb" / "models")]

import cosim_check  # noqa: E402
import egress_check  # noqa: E402
import loopback  # noqa: E402
import selftest  # noqa: E402
import vpkt_check  # noqa: E402

BUILD = Path(os.environ.get("VPKT_VERIF_BUILD", ROOT / "build" / "verif"))
CI_SET = ["basic", "all32", "burst", "pause", "drift", "wrap", "commit", "cardloss", "resets",
          "spi_cs", "lateline", "errors", "short_line", "refuse", "longpause", "farload", "cov_regs", "commit_lost", "commit_lost:1", "rx96",
          "all32:1", "hist_snap", "phase_step", "lane_map", "lane_errors", "link_test", "cosim_short"]
# These would take the CI set past about 6 minutes on two jobs.
OUTSIDE_CI = ["full", "phases", "phases:1", "phases:2", "phases:3", "idle", "idle:1", "phase_sweep",
              "hist_reset", "hist_board", "phase_board", "phase_loss", "lane_map:1", "cosim", "cosim_sweep"]
# Steering runs need a few milliseconds of a shortened second each, too long for CI.
SERVO = ["servo_lock", "servo_lock:1", "servo_hold", "servo_return", "servo_return:1", "servo_set",
         "servo_gap", "servo_reset", "servo_short"]
OUTSIDE_CI += SERVO
RTL_FOLDERS = ["cdc", "ingress", "core", "sched", "egress", "ctrl", "gen", "top"]
MODELS = ["tb_8b10b.sv", "card_tx.sv", "bridge_rx.sv", "spi_host.sv", "timing_source.sv"]
# The SPI host's co-simulation link, which the plan runs leave unused
COSIM_C = [ROOT / "tb" / "cosim" / "cosim_dpi.c"]


def sources(top_file=None, replace=None):
    rtl = []
    for folder in RTL_FOLDERS:
        rtl += sorted(p for p in (ROOT / "rtl" / folder).glob("*.v") if p.name != "skeleton.v")
    if top_file:
        rtl = [p for p in rtl if p.name != "vpkt_top.v"] + [Path(top_file).resolve()]
    if replace:
        copies = {p.name: p.resolve() for p in Path(replace).glob("*.v")}
        unknown = sorted(set(copies) - {p.name for p in rtl})
        if not copies or unknown:
            raise SystemExit(f"run_top: {replace} holds no RTL file to replace" + (f" ({', '.join(unknown)})" if unknown else ""))
        rtl = [copies.get(p.name, p) for p in rtl]
    prims = sorted((ROOT / "sim" / "prims").glob("*.v"))
    bench = [ROOT / "tb" / "models" / name for name in MODELS] + [ROOT / "tb" / "top" / "tb_vpkt.sv"]
    return rtl, prims, bench


def build_top(jobs, top_file=None, coverage=False, replace=None):
    rtl, prims, bench = sources(top_file, replace)
    if not (ROOT / "rtl" / "top" / "vpkt_top.v").exists():
        raise SystemExit("run_top: rtl/top/vpkt_top.v does not exist yet")
    BUILD.mkdir(parents=True, exist_ok=True)
    obj = BUILD / ("obj_top" if not (top_file or replace) else "obj_top_alt")
    if coverage:
        obj = obj.with_name(obj.name + "_cov")
    binary = obj / "Vtb_vpkt"
    inputs = rtl + prims + bench + COSIM_C + [ROOT / "tb" / "top" / "probes.svh", ROOT / "tb" / "cosim" / "cosim_wire.h"]
    if binary.exists() and binary.stat().st_mtime > max(p.stat().st_mtime for p in inputs):
        return binary
    command = ["verilator", "--binary", "--timing", "-O3", "--x-assign", "fast", "--x-initial", "fast",
               "-MAKEFLAGS", "OPT_FAST=-O2", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "-Wno-TIMESCALEMOD", "-Wno-MULTIDRIVEN", "--top-module", "tb_vpkt", "-j", str(jobs),
               "-Mdir", str(obj), "-I" + str(ROOT / "tb" / "top"), "-I" + str(ROOT / "rtl" / "gen"),
               "-I" + str(ROOT / "sim" / "prims"), "+define+VPKT_COSIM", "-CFLAGS", "-I" + str(ROOT / "tb" / "cosim")] \
        + [str(p) for p in prims + rtl + bench + COSIM_C]
    if coverage:
        command.insert(1, "--coverage-line")
    print("building", binary, flush=True)
    result = subprocess.run(command, capture_output=True, text=True)
    log = BUILD / (obj.name.replace("obj_", "build_") + ".log")
    log.write_text(result.stdout + result.stderr)
    if result.returncode != 0:
        sys.stderr.write(result.stderr[-6000:])
        raise SystemExit(f"run_top: verilator build failed, see {log}")
    return binary


def scenario(name):
    """A scenario by name. NAME:N builds variant N of a scenario that has variants."""
    module, _, variant = name.partition(":")
    build = importlib.import_module(module).build
    plan = build(int(variant)) if variant else build()
    # every run ends with the egress counters read on a quiet link
    return egress_check.add_final_reads(plan)


def run_folder(name):
    return BUILD / "runs" / name.replace(":", "_")


def start_scenario(binary, name, coverage=False):
    run_dir = run_folder(name)
    if run_dir.exists():
        shutil.rmtree(run_dir)
    plan = scenario(name)
    plan.save(run_dir)
    # extra simulator arguments, such as the PLL phase seed, are kept with the run
    plusargs = list(getattr(plan, "plusargs", ()))
    (run_dir / "plusargs").write_text("".join(arg + "\n" for arg in plusargs))
    if coverage:
        plusargs.append(f"+verilator+coverage+file+{run_dir / 'coverage.dat'}")
    log = open(run_dir / "sim.log", "w")
    process = subprocess.Popen([str(binary), f"+run_dir={run_dir}"] + plusargs, stdout=log,
                               stderr=subprocess.STDOUT)
    return {"name": name, "dir": run_dir, "process": process, "log": log, "started": time.time()}


def finish_scenario(job, timeout):
    try:
        code = job["process"].wait(timeout=max(1, timeout - (time.time() - job["started"])))
    except subprocess.TimeoutExpired:
        job["process"].kill()
        job["process"].wait()
        job["log"].close()
        return [f"simulation ran past {timeout} s"], {}, time.time() - job["started"]
    job["log"].close()
    elapsed = time.time() - job["started"]
    if code != 0:
        tail = (job["dir"] / "sim.log").read_text()[-400:]
        return [f"simulation exited with {code}: {tail}"], {}, elapsed
    errors, summary = check_run(job["dir"])
    return errors, summary, elapsed


def check_run(run_dir):
    # a co-simulated run has its transfers listed from its log, as a plan would list them
    if (Path(run_dir) / "cosim.cfg").exists():
        cosim_check.complete(run_dir)
    return vpkt_check.check_run(run_dir)


def report(name, errors, summary, elapsed):
    print(f"{'PASS' if not errors else 'FAIL'} {name} ({elapsed:.0f} s) "
          + " ".join(f"{k}={v}" for k, v in summary.items() if k != "notes"), flush=True)
    for note in summary.get("notes", [])[:5]:
        print("  note: " + note)
    for error in errors[:25]:
        print("  " + error)
    if len(errors) > 25:
        print(f"  ... {len(errors) - 25} more")


def main():
    parser = argparse.ArgumentParser(description="top-level testbench runs checked against the model")
    parser.add_argument("scenarios", nargs="*", help="scenario names (default: the CI set)")
    parser.add_argument("--list", action="store_true", help="list the scenarios")
    parser.add_argument("--models", action="store_true", help="loopback check of the bus models")
    parser.add_argument("--selftest", action="store_true", help="the checker must catch every planted fault")
    parser.add_argument("--check-only", action="store_true", help="check existing run folders again")
    parser.add_argument("--jobs", type=int, default=2, help="compile jobs")
    parser.add_argument("--parallel", type=int, default=2, help="simulations at once")
    parser.add_argument("--top", help="another file for vpkt_top, for trying a change")
    parser.add_argument("--rtl", help="a folder of changed copies of RTL files, which replace the files of the same name")
    parser.add_argument("--timeout", type=int, default=1200)
    parser.add_argument("--coverage", action="store_true",
                        help="run a line-coverage build, keeping coverage.dat in each run folder")
    args = parser.parse_args()

    if args.list:
        print("CI:", " ".join(CI_SET))
        print("outside CI:", " ".join(OUTSIDE_CI))
        return 0

    failures = 0
    if args.models:
        for seed, corrupt in ((1, False), (2, False), (3, True)):
            errors = loopback.run(BUILD / "models", seed, corrupt_link=corrupt)
            label = f"models seed {seed}" + (" with a corrupted symbol" if corrupt else "")
            print(("PASS " if not errors else "FAIL ") + label)
            for error in errors[:10]:
                print("  " + error)
            failures += bool(errors)
        # a wrong expectation must be reported
        expect = loopback.make_plans(BUILD / "models" / "seed1", 1)
        expect["link"][0] = (expect["link"][0][0], expect["link"][0][1] + 1)
        caught = bool(loopback.check(BUILD / "models" / "seed1", expect))
        print(("PASS " if caught else "FAIL ") + "models check reports a wrong expectation")
        failures += not caught

    if args.selftest:
        results = selftest.run(ROOT / "tests" / "cases" / "top" / "checker_mutations.json",
                               BUILD / "selftest", scenario)
        for name, ok, errors in results:
            print(("PASS " if ok else "FAIL ") + "checker self-test " + name)
            if not ok:
                for error in errors:
                    print("  " + error)
        failures += sum(not ok for _, ok, _ in results)

    # Scenarios that fail today stay in the run; each is listed with its reason.
    known = {}
    for line in (ROOT / "tests" / "known_misses.txt").read_text().splitlines():
        if line.strip() and not line.startswith("#"):
            name, _, reason = line.partition(":")
            known[name.strip()] = reason.strip()
    passed, missed = 0, []

    def tally(name, errors):
        nonlocal failures, passed
        if errors and name in known:
            missed.append(name)
            print(f"KNOWN MISS {name}: {known[name]}")
        elif errors:
            failures += 1
        elif name in known:
            failures += 1
            print(f"FAIL {name} passes but is listed as a known miss; take it off tests/known_misses.txt")
        else:
            passed += 1

    names = args.scenarios or ([] if (args.models or args.selftest) else CI_SET)
    if names and args.check_only:
        for name in names:
            started = time.time()
            errors, summary = check_run(run_folder(name))
            report(name, errors, summary, time.time() - started)
            tally(name, errors)
    elif names:
        binary = build_top(args.jobs, args.top, args.coverage, args.rtl)
        waiting, running = list(names), []
        while waiting or running:
            while waiting and len(running) < args.parallel:
                name = waiting.pop(0)
                try:
                    running.append(start_scenario(binary, name, args.coverage))
                except (ValueError, KeyError) as error:
                    report(name, [f"scenario could not be built: {error}"], {}, 0)
                    tally(name, [str(error)])
            if not running:
                break
            job = running.pop(0)
            errors, summary, elapsed = finish_scenario(job, args.timeout)
            report(job["name"], errors, summary, elapsed)
            tally(job["name"], errors)
    if names:
        print(f"scenarios: {passed} passed, {failures + len(missed)} failed")
        if missed:
            print(f"known misses, listed in tests/known_misses.txt: {' '.join(missed)}")
    print("all passed" if not failures else f"{failures} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
