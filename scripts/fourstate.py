#!/usr/bin/env python3
import argparse
import os
import shutil
import subprocess
import sys
import tempfile
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
sys.path[:0] = [str(ROOT / "tb" / "scenarios"), str(ROOT / "scripts")]

import run_top  # noqa: E402
import vpkt_check  # noqa: E402
from vpkt_scen import RESET_BITS, Scenario  # noqa: E402

BUILD = Path(os.environ.get("VPKT_FOURSTATE_BUILD", ROOT / "build" / "fourstate"))
DOMAINS = ["card0", "card1", "card2", "card3", "core", "sched", "egress", "time", "host"]

# Each domain reset alone once the cards have trained, then a read of a register behind it.
RESETS = [("card0", "CARD.STATUS.0"), ("card1", "CARD.STATUS.1"), ("core", "SCRATCH"),
          ("egress", "EGRESS.PACKETS.0"), ("sched", "SLOT_COUNT"), ("time", "TIME_LO")]
FIRST_RESET_NS = 90000.0               # the cards are up about 78 us after power-up
RESET_SPACING_NS = 12000.0


def plan():
    scn = Scenario("fourstate", 0, osc_ppm=2.5, card_ppm=(-10.0, 25.0, 5.0, -40.0),
                   card_skew=((0, 1, 0), (0, 0, 2), (1, 0, 0), (0, 3, 0)))
    scn.boot()
    scn.write_reg("SCRATCH", 0x600D600D)
    at = FIRST_RESET_NS
    for domain, register in RESETS:
        scn.write_reg("RESET_CTRL", 1 << RESET_BITS[domain], at=at)
        name, _, index = register.rpartition(".")
        if index.isdigit():
            scn.read_reg(name, int(index))
        else:
            scn.read_reg(register)
        scn.read_reg("ACCESS_STATUS")
        scn.write_reg("ACCESS_STATUS", 0xFF)
        at += RESET_SPACING_NS
    scn.read_reg("EGRESS.PACKETS", 0)
    scn.duration_ns = scn.spi_free + 5000
    return scn


def compile_bench(rtl_root, out):
    rtl = []
    for folder in run_top.RTL_FOLDERS:
        rtl += sorted(p for p in (rtl_root / folder).glob("*.v") if p.name != "skeleton.v")
    prims = sorted((ROOT / "sim" / "prims").glob("*.v"))
    bench = [ROOT / "tb" / "models" / name for name in run_top.MODELS] + [ROOT / "tb" / "top" / "tb_vpkt.sv"]
    command = ["iverilog", "-g2012", "-DVPKT_FOURSTATE", "-s", "tb_vpkt", "-o", str(out),
               "-I" + str(ROOT / "tb" / "top"), "-I" + str(rtl_root / "gen"), "-I" + str(ROOT / "sim" / "prims")]
    command += [str(p) for p in prims + rtl + bench]
    result = subprocess.run(command, capture_output=True, text=True)
    if result.returncode != 0:
        raise SystemExit("fourstate: iverilog failed\n" + result.stdout[-4000:] + result.stderr[-4000:])


def listed_signals():
    """Checks in fourstate.svh, the indented card ones once a card."""
    lines = (ROOT / "tb" / "top" / "fourstate.svh").read_text().splitlines()
    return sum(4 if line.startswith(" ") else 1 for line in lines if line.strip().startswith("`FS_CHECK("))


def read_records(path):
    if not path.exists():
        return []
    return [line.split() for line in path.read_text().splitlines() if line.strip()]


def check(run_dir, code, errors, resets=True):
    if code != 0:
        errors.append(f"vvp exited with {code}")
    records = read_records(run_dir / "fourstate.log")
    ends = [r for r in records if r[0] == "end"]
    if not ends:
        errors.append("fourstate.log has no end record, the run did not finish")
        return {}
    _, _, signals, unknowns, armed = ends[-1]
    for r in records:
        if r[0] == "unknown":
            errors.append(f"{r[2]} is {r[3]} at {float(r[1]):.3f} ns")
    if int(unknowns) > 50:
        errors.append(f"{int(unknowns) - 50} more unknown values")
    if int(signals) != listed_signals():
        errors.append(f"{signals} signals checked, fourstate.svh lists {listed_signals()}")
    released = {DOMAINS[int(r[2])]: float(r[1]) for r in records if r[0] == "armed"}
    for domain in DOMAINS:
        if domain not in released:
            errors.append(f"the {domain} domain never left reset")

    # every planned reset must have happened after power-up
    probe = read_records(run_dir / "probe.log")
    if not probe or probe[-1][0] != "end":
        errors.append("probe.log has no end record")
    for domain, _ in RESETS if resets else ():
        rises = [float(r[1]) for r in probe
                 if r[0] == "domain_reset" and r[2] == domain and r[3] == "1" and float(r[1]) > FIRST_RESET_NS]
        if not rises:
            errors.append(f"no {domain} reset after power-up")
    return {"signals": int(signals), "unknowns": int(unknowns), "released": released}


def run(rtl_root, name, timeout, scenario=None):
    """One run of the short plan, or of a named top-level scenario, which is then also
    checked against the model."""
    run_dir = BUILD / name
    if run_dir.exists():
        shutil.rmtree(run_dir)
    (run_top.scenario(scenario) if scenario else plan()).save(run_dir)
    binary = BUILD / f"{name}.vvp"
    compile_bench(rtl_root, binary)
    started = time.time()
    with open(run_dir / "sim.log", "w") as log:
        try:
            code = subprocess.run(["vvp", "-n", str(binary), f"+run_dir={run_dir}"], stdout=log,
                                  stderr=subprocess.STDOUT, timeout=timeout).returncode
        except subprocess.TimeoutExpired:
            return [f"vvp ran past {timeout} s"], {}, time.time() - started
    errors = []
    summary = check(run_dir, code, errors, resets=not scenario)
    if scenario:
        model_errors, model_summary = vpkt_check.check_run(run_dir)
        errors += model_errors
        summary.update((k, v) for k, v in model_summary.items() if k != "notes")
    return errors, summary, time.time() - started


def main():
    parser = argparse.ArgumentParser(description="four-state (Icarus) run: no unknown control signal after reset")
    parser.add_argument("--broken", action="store_true",
                        help="also run a copy of the RTL with the planted fault of tests/cases/fourstate, which must fail")
    parser.add_argument("--scenario", help="a top-level scenario instead of the short plan, such as resets")
    parser.add_argument("--timeout", type=int, default=900)
    args = parser.parse_args()
    BUILD.mkdir(parents=True, exist_ok=True)

    failures = 0
    name = args.scenario.replace(":", "_") if args.scenario else "run"
    errors, summary, elapsed = run(ROOT / "rtl", name, args.timeout, args.scenario)
    label = f"fourstate {args.scenario}" if args.scenario else "fourstate"
    print(f"{'PASS' if not errors else 'FAIL'} {label} ({elapsed:.0f} s) "
          + " ".join(f"{k}={v}" for k, v in summary.items() if k != "released"), flush=True)
    for error in errors[:30]:
        print("  " + error)
    failures += bool(errors)

    if args.broken:
        patch = ROOT / "tests" / "cases" / "fourstate" / "sync_valid_no_reset.patch"
        with tempfile.TemporaryDirectory() as folder:
            copy = Path(folder) / "rtl"
            shutil.copytree(ROOT / "rtl", copy)
            applied = subprocess.run(["patch", "-p1", "-d", folder, "-i", str(patch)], capture_output=True, text=True)
            if applied.returncode != 0:
                raise SystemExit("fourstate: the planted fault does not apply\n" + applied.stdout + applied.stderr)
            errors, summary, elapsed = run(copy, "broken", args.timeout)
        caught = any(e.startswith("sync_valid is") for e in errors)
        print(f"{'PASS' if caught else 'FAIL'} fourstate catches {patch.name} ({elapsed:.0f} s)")
        for error in errors[:5]:
            print("  " + error)
        failures += not caught

    print("all passed" if not failures else f"{failures} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
