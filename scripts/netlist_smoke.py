#!/usr/bin/env python3
import argparse
import os
import re
import shutil
import subprocess
import sys
import tempfile
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT / "scripts"))

import run_top  # noqa: E402

BUILD = Path(os.environ.get("VPKT_NETLIST_BUILD", ROOT / "build" / "netlist"))
DATDIR = Path(subprocess.run(["yosys-config", "--datdir"], capture_output=True, text=True).stdout.strip())
CELLS = DATDIR / "ecp5"

SCENARIO = "basic"


def training():
    """The card training lengths that the testbench sets on vpkt_top, which the netlist is built with."""
    found = dict(re.findall(r"\.(RX_[A-Z_]+)\s*\((\d+)\)", (ROOT / "tb" / "top" / "tb_vpkt.sv").read_text()))
    if len(found) != 4:
        raise SystemExit(f"netlist_smoke: expected four RX_ parameters in tb_vpkt.sv, found {sorted(found)}")
    return found


def rtl_files(rtl_root):
    files = []
    for folder in run_top.RTL_FOLDERS:
        files += sorted(p for p in (rtl_root / folder).glob("*.v") if p.name != "skeleton.v")
    return files


def synthesize(rtl_root, out_dir):
    """synth_ecp5 as the Makefile runs it, with the testbench's training lengths."""
    out_dir.mkdir(parents=True, exist_ok=True)
    json_file = out_dir / "vpkt_top.json"
    sources = " ".join(str(p) for p in rtl_files(rtl_root))
    chparam = " ".join(f"-set {name} {value}" for name, value in training().items())
    print(f"synthesizing {rtl_root} into {json_file}", flush=True)
    result = subprocess.run([str(ROOT / "scripts" / "synth.sh"), "vpkt_top", str(json_file),
                             str(out_dir / "yosys.log"), str(out_dir / "stat.txt")] + sources.split(),
                            capture_output=True, text=True, env={**os.environ, "CHPARAM": chparam})
    if result.returncode != 0 or not json_file.exists():
        raise SystemExit("netlist_smoke: synthesis failed\n" + result.stderr[-4000:])
    return json_file


def write_netlist(json_file, out_dir):
    """The netlist as Verilog, its modules renamed so that the RTL can run beside it."""
    netlist = out_dir / "vpkt_top_netlist.v"
    script = (f"read_json {json_file}; rename vpkt_top vpkt_top_netlist; "
              "rename vpkt_enc_8b10b vpkt_enc_8b10b_netlist; chtype -map vpkt_enc_8b10b vpkt_enc_8b10b_netlist; "
              f"write_verilog -noattr {netlist}")
    result = subprocess.run(["yosys", "-q", "-p", script], capture_output=True, text=True)
    if result.returncode != 0:
        raise SystemExit("netlist_smoke: write_verilog failed\n" + result.stderr[-4000:])
    return netlist


def build(netlist, rtl_root, out_dir, jobs):
    obj = out_dir / "obj"
    if obj.exists():
        shutil.rmtree(obj)
    prims = sorted((ROOT / "sim" / "prims").glob("*.v")) + sorted((ROOT / "sim" / "cells").glob("*.v"))
    bench = [ROOT / "tb" / "models" / name for name in run_top.MODELS] + [ROOT / "tb" / "top" / "tb_vpkt.sv"]
    # NO_INCLUDES keeps the FD* and I/O wrappers out. The DP16KD of cells_sim.v is an empty
    # stub, so the two model files are read alone and sim/cells supplies the block RAM.
    fabric = [CELLS / "common_sim.vh", CELLS / "ccu2c_sim.vh"]
    # Grouped into a few compile units the generated C++ (about 240 MB) takes gcc over an
    # hour, so every file is compiled alone, at -O1.
    command = ["verilator", "--binary", "--timing", "-O3", "--x-assign", "fast", "--x-initial", "fast",
               "--output-groups", "0", "-MAKEFLAGS", "OPT_FAST=-O1", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-TIMESCALEMOD",
               "-Wno-MULTIDRIVEN", "-Wno-SPECIFYIGN", "--timescale", "1ns/1ps", "+define+VPKT_NETLIST",
               "+define+NO_INCLUDES", "--top-module", "tb_vpkt", "-j", str(jobs), "-Mdir", str(obj),
               "-I" + str(ROOT / "tb" / "top"), "-I" + str(rtl_root / "gen"), "-I" + str(ROOT / "sim" / "prims"),
               "-I" + str(CELLS)]
    command += [str(p) for p in prims + fabric + [netlist] + rtl_files(rtl_root) + bench]
    print(f"building {obj}", flush=True)
    started = time.time()
    result = subprocess.run(command, capture_output=True, text=True)
    (out_dir / "build.log").write_text(result.stdout + result.stderr)
    if result.returncode != 0:
        raise SystemExit(f"netlist_smoke: verilator build failed, see {out_dir / 'build.log'}\n"
                         + result.stderr[-3000:])
    print(f"built in {time.time() - started:.0f} s", flush=True)
    return obj / "Vtb_vpkt"


def compare_ports(run_dir, errors, summary):
    """The netlist's outputs against the RTL's beside it."""
    path = run_dir / "netlist.log"
    records = [line.split() for line in path.read_text().splitlines()] if path.exists() else []
    ends = [r for r in records if r and r[0] == "compared"]
    if not ends:
        errors.append("netlist.log has no compared record, the port comparison did not run")
        return
    compares, mismatches = int(ends[-1][2]), int(ends[-1][3])
    summary["port_compares"] = compares
    summary["port_mismatches"] = mismatches
    if compares == 0:
        errors.append("the port comparison saw no change on any output")
    for group in ("egress", "host"):
        if not any(r[0] == "compare" and r[2] == group for r in records):
            errors.append(f"the {group} ports were never compared, their reset never ended")
    for r in records:
        if r[0] == "mismatch":
            errors.append(f"netlist ports {r[2]} against RTL {r[3]} at {float(r[1]):.3f} ns")
    if mismatches > 20:
        errors.append(f"{mismatches - 20} more port mismatches")


def smoke(rtl_root, json_file, out_dir, jobs, timeout):
    if json_file is None:
        json_file = synthesize(rtl_root, out_dir)
    netlist = write_netlist(json_file, out_dir)
    # the RTL beside the netlist is always the checkout's own
    binary = build(netlist, ROOT / "rtl", out_dir, jobs)
    run_top.BUILD = out_dir
    job = run_top.start_scenario(binary, SCENARIO)
    errors, summary, elapsed = run_top.finish_scenario(job, timeout)
    compare_ports(job["dir"], errors, summary)
    return errors, summary, elapsed


def main():
    parser = argparse.ArgumentParser(description="top-level smoke test on the synthesized netlist")
    parser.add_argument("--json", type=Path, help="a synth_ecp5 JSON built with the testbench's training lengths")
    parser.add_argument("--broken", action="store_true",
                        help="also synthesize and run a copy of the RTL with the fault of tests/cases/netlist, "
                             "which must fail")
    parser.add_argument("--jobs", type=int, default=3)
    parser.add_argument("--timeout", type=int, default=7200)
    args = parser.parse_args()

    failures = 0
    errors, summary, elapsed = smoke(ROOT / "rtl", args.json, BUILD, args.jobs, args.timeout)
    run_top.report(f"netlist {SCENARIO}", errors, summary, elapsed)
    failures += bool(errors)

    if args.broken:
        patch = ROOT / "tests" / "cases" / "netlist" / "builder_operator.patch"
        with tempfile.TemporaryDirectory() as folder:
            copy = Path(folder) / "rtl"
            shutil.copytree(ROOT / "rtl", copy)
            applied = subprocess.run(["patch", "-p1", "-d", folder, "-i", str(patch)], capture_output=True, text=True)
            if applied.returncode != 0:
                raise SystemExit("netlist_smoke: the planted fault does not apply\n" + applied.stdout + applied.stderr)
            errors, summary, elapsed = smoke(copy, None, BUILD / "broken", args.jobs, args.timeout)
        run_top.report(f"netlist {SCENARIO} from {patch.name}", errors, summary, elapsed)
        caught = bool(errors)
        print(f"{'PASS' if caught else 'FAIL'} the smoke test catches {patch.name}")
        failures += not caught

    print("all passed" if not failures else f"{failures} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
