#!/usr/bin/env python3
# ============================================================================
# standby_power.py
# Standby over full-load standard-cell power from netlist simulation
# ============================================================================

import argparse
import os
import re
import shlex
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor

GROUPS = ("sequential", "combinational", "clock", "macro", "pad", "total")
SIM_TIMEOUT_S = 5400
POWER_TIMEOUT_S = 1800


def fail(message):
    print(f"standby_power: {message}")
    print("STANDBY POWER CHECK FAILED")
    sys.exit(1)


def need(path):
    if not os.path.isfile(path):
        fail(f"{path} not found")
    return path


# ----------------------------------------------------------------------------
# Netlist simulation with the bench's stimulus
# ----------------------------------------------------------------------------
def simulate(args, run, vcd, extra, bench_must_pass=True):
    log = os.path.join(args.out, f"{run}.sim.log")
    command = ([args.sim, "sim"] + args.bench + args.models + args.netlists
               + ["tb/trm_activity_dump.sv", "tb/trm_tb.sv"]
               + ["--top", "trm_tb", "--top", "trm_activity_dump", "-nospecify", "--threads", "2",
                  f"+test={run}", f"+activity_vcd={vcd}"] + extra)
    with open(log, "w") as handle:
        handle.write(" ".join(shlex.quote(word) for word in command) + "\n")
        handle.flush()
        try:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT,
                                    timeout=SIM_TIMEOUT_S)
        except subprocess.TimeoutExpired:
            fail(f"simulation of {run} timed out after {SIM_TIMEOUT_S} s ({log})")
    text = open(log).read()
    if bench_must_pass and (result.returncode != 0 or "BENCH PASS" not in text):
        fail(f"simulation of {run} did not pass (exit {result.returncode}, {log})")
    if not bench_must_pass:
        # The bench checks the clock gates itself and fails with them held
        # open; the dump is still taken for the power analysis.
        if not re.search(r"^BENCH (PASS|FAIL)", text, re.M):
            fail(f"simulation of {run} ended without a verdict (exit {result.returncode}, {log})")
        verdict = re.search(r"^BENCH FAIL.*$", text, re.M)
        print(f"{run}: {verdict.group(0) if verdict else 'BENCH PASS'} (clock gates held open)")
    if not os.path.isfile(vcd) or os.path.getsize(vcd) == 0:
        fail(f"simulation of {run} wrote no dump {vcd}")
    return text


def figure(text, name, run="standby"):
    found = re.findall(rf"^FIGURE {name} (\d+(?:\.\d+)?)\s*$", text, re.M)
    if len(found) != 1:
        fail(f"{len(found)} lines FIGURE {name} in the {run} run")
    return float(found[0])


def time_step_ns(vcd):
    units = {"s": 1e9, "ms": 1e6, "us": 1e3, "ns": 1.0, "ps": 1e-3, "fs": 1e-6}
    with open(vcd) as handle:
        header = handle.read(65536)
    match = re.search(r"\$timescale\s+(\d+)\s*(s|ms|us|ns|ps|fs)\s+\$end", header)
    if not match:
        fail(f"no timescale in {vcd}")
    return int(match.group(1)) * units[match.group(2)]


# ----------------------------------------------------------------------------
# Power analysis of one window
# ----------------------------------------------------------------------------
def power(args, name, vcd, window):
    log = os.path.join(args.out, f"{name}.power.log")
    environment = dict(os.environ, PLATFORM_DIR=args.platform, NETLISTS=" ".join(args.netlists),
                       POWER_SDC=args.sdc, VCD=vcd, SPEFS=" ".join(args.spef))
    if window:
        step = time_step_ns(vcd)
        environment["BEGIN_TIME"] = str(round(window[0] / step))
        environment["END_TIME"] = str(round(window[1] / step))
    command = shlex.split(args.pnr) + ["scripts/power_window.tcl"]
    with open(log, "w") as handle:
        try:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT,
                                    env=environment, timeout=POWER_TIMEOUT_S)
        except subprocess.TimeoutExpired:
            fail(f"power analysis of {name} timed out ({log})")
    text = open(log).read()
    if result.returncode != 0:
        print("\n".join(line for line in text.splitlines() if "FAIL" in line))
        fail(f"power analysis of {name} failed (exit {result.returncode}, {log})")
    values = dict(re.findall(r"^POWER (\w+) (\S+)$", text, re.M))
    if set(values) != set(GROUPS):
        fail(f"power groups missing in {log}")
    activity = re.search(r"^activity: .*$", text, re.M)
    print(f"{name}: {activity.group(0) if activity else 'activity line missing'}")
    try:
        return {group: float(values[group]) for group in GROUPS}
    except ValueError:
        fail(f"power value not understood in {log}")


# ----------------------------------------------------------------------------
# Expire sweep: energy of one sweep and standby at a rate of advances
# ----------------------------------------------------------------------------
# The sweep case's window opens before an advance and closes once a second
# advance, held behind that advance's sweep, has been decoded, so that it
# covers one sweep: the period of advances back to back.
SWEEP_REQUESTS = 4096


def cells_of(values):
    """Standard-cell power: every group but the macros and pads."""
    return values["total"] - values["macro"] - values["pad"]


def dump(args, run):
    """Dump and log of one bench run, simulated unless --reuse holds both."""
    if args.reuse:
        vcd = os.path.join(args.reuse, f"{run}.vcd")
        log = os.path.join(args.reuse, f"{run}.sim.log")
        if os.path.isfile(vcd) and os.path.getsize(vcd) > 0 and os.path.isfile(log):
            text = open(log).read()
            if not re.search(r"^BENCH PASS", text, re.M):
                fail(f"reused run {run} did not pass ({log})")
            print(f"{run}: dump reused from {args.reuse}")
            return vcd, text
    vcd = os.path.join(args.out, f"{run}.vcd")
    return vcd, simulate(args, run, vcd, [])


def core_period_ns(text, run):
    match = re.search(r"core clock (\d+(?:\.\d+)?) ns", text)
    if not match:
        fail(f"no core clock in the {run} run")
    return float(match.group(1))


def sweep_window(text, run):
    """Window of the sweep run, which must hold one sweep and nothing else."""
    start = figure(text, "standby_start_ns", run)
    end = figure(text, "standby_end_ns", run)
    inside = text.split("FIGURE standby_start_ns", 1)[1].split("FIGURE standby_end_ns", 1)[0]
    advances = len(re.findall(r"^epoch advance taken at cycle \d+", inside, re.M))
    cycles = (end - start) / core_period_ns(text, run)
    if advances != 2:
        fail(f"sweep window of {run} holds {advances} epoch advances, not 2 "
             "(one that starts the sweep and one held behind it)")
    if not 2 * SWEEP_REQUESTS <= cycles < 4 * SWEEP_REQUESTS:
        fail(f"sweep window of {run} is {cycles:.0f} core cycles, not one sweep "
             f"({2 * SWEEP_REQUESTS} to {4 * SWEEP_REQUESTS - 1})")
    return start, end, cycles


def sweep_main(args):
    if args.gates_open:
        fail("--gates-open does not go with --sweep-case")
    sweep = args.sweep_case
    with ThreadPoolExecutor(max_workers=2) as pool:
        workload_job = None if args.workload_vcd else pool.submit(dump, args, "workload")
        standby_job = pool.submit(dump, args, "standby")
        sweep_job = standby_job if sweep == "standby" else pool.submit(dump, args, sweep)
        sweep_vcd, sweep_log = sweep_job.result()
        start, end, cycles = sweep_window(sweep_log, sweep)
        standby_vcd, standby_log = standby_job.result()
        workload_vcd = args.workload_vcd or workload_job.result()[0]
    need(workload_vcd)
    standby_start = figure(standby_log, "standby_start_ns")
    standby_end = figure(standby_log, "standby_end_ns")
    if not standby_end > standby_start:
        fail(f"standby window {standby_start} to {standby_end} ns is empty")

    with ThreadPoolExecutor(max_workers=2) as pool:
        jobs = {"standby": pool.submit(power, args, "standby", standby_vcd, (standby_start, standby_end)),
                sweep: pool.submit(power, args, sweep, sweep_vcd, (start, end)),
                "workload": pool.submit(power, args, "workload", workload_vcd, None)}
        results = {name: job.result() for name, job in jobs.items()}
    cells = {name: cells_of(values) for name, values in results.items()}
    if cells["workload"] <= 0:
        fail("full-load standard-cell power is not positive")

    # W times ns is nJ
    window_ns = end - start
    energy_uj = (cells[sweep] - cells["standby"]) * window_ns * 1e-3
    if energy_uj <= 0:
        fail(f"sweep window of {sweep} draws {cells[sweep] * 1e3:.3f} mW, not more than standby "
             f"({cells['standby'] * 1e3:.3f} mW): no sweep energy")

    print(f"netlists: {args.stage}; parasitics: {'none' if not args.spef else ', '.join(args.spef[1::2])}")
    print(f"standby window {standby_start:.0f} to {standby_end:.0f} ns; "
          f"sweep window of {sweep} {start:.0f} to {end:.0f} ns, {cycles:.0f} core cycles")
    print(f"{'run':<14} {'sequential':>11} {'combinational':>14} {'clock':>9} {'cells':>9} {'macros':>9}  (mW)")
    for name in ("workload", "standby", sweep):
        values = results[name]
        print(f"{name:<14} {values['sequential'] * 1e3:11.3f} {values['combinational'] * 1e3:14.3f} "
              f"{values['clock'] * 1e3:9.3f} {cells[name] * 1e3:9.3f} {values['macro'] * 1e3:9.3f}")
    print(f"sweep energy {energy_uj:.3f} uJ: ({cells[sweep] * 1e3:.3f} - {cells['standby'] * 1e3:.3f} mW) "
          f"x {window_ns / 1e3:.2f} us ({cycles:.0f} core cycles)")
    print(f"standby ratio without advances {100.0 * cells['standby'] / cells['workload']:.2f}% "
          f"(limit {args.limit_pct:g}%)")

    # Standby with one sweep per interval: its power plus the sweep energy
    # spread over the interval. Back to back, the interval is the window.
    failed = None
    for label, interval_ns, judged in ((f"one advance every {args.epoch_s:g} s", args.epoch_s * 1e9, True),
                                       (f"advances back to back, one every {cycles:.0f} core cycles",
                                        window_ns, False)):
        power_w = cells["standby"] + energy_uj * 1e3 / interval_ns
        ratio = 100.0 * power_w / cells["workload"]
        verdict = "within the limit" if ratio <= args.limit_pct else "EXCEEDS THE LIMIT"
        print(f"standby with {label}: {power_w * 1e3:.3f} mW, ratio {ratio:.3f}% "
              f"(limit {args.limit_pct:g}%), {verdict}")
        if judged and ratio > args.limit_pct:
            failed = f"standby ratio {ratio:.3f}% with {label} exceeds {args.limit_pct:g}%"
    if failed:
        fail(failed)
    print("STANDBY SWEEP CHECK PASSED")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlists", nargs="+", required=True)
    parser.add_argument("--spef", nargs="*", default=[],
                        help="pairs of instance path (. for the top) and SPEF file")
    parser.add_argument("--stage", required=True, help="name of the netlists for the report")
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--platform", required=True)
    parser.add_argument("--models", nargs="+", required=True)
    parser.add_argument("--bench", nargs="+", required=True)
    parser.add_argument("--sim", required=True)
    parser.add_argument("--pnr", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--limit-pct", type=float, default=15.0)
    parser.add_argument("--gates-open", action="store_true",
                        help="simulate the standby run with every clock gate held open")
    parser.add_argument("--workload-vcd", help="reuse this workload dump")
    parser.add_argument("--sweep-case",
                        help="also measure one expire sweep: the bench case whose window covers one sweep")
    parser.add_argument("--epoch-s", type=float, default=2.5,
                        help="epoch period that standby assumes, in seconds (sweep mode)")
    parser.add_argument("--reuse",
                        help="sweep mode: take RUN.vcd and RUN.sim.log from this folder where both exist")
    args = parser.parse_args()

    if len(args.spef) % 2:
        fail("--spef takes pairs of instance path and file")
    for path in args.netlists + args.models + args.bench + [args.sdc] + args.spef[1::2]:
        need(path)
    need("tb/trm_activity_dump.sv")
    need("tb/trm_tb.sv")
    os.makedirs(args.out, exist_ok=True)
    if args.sweep_case:
        sweep_main(args)
        return

    # The two runs are independent, so they simulate side by side.
    standby_vcd = os.path.join(args.out, "standby.vcd")
    workload_vcd = args.workload_vcd or os.path.join(args.out, "workload.vcd")
    with ThreadPoolExecutor(max_workers=2) as pool:
        standby_job = pool.submit(simulate, args, "standby", standby_vcd,
                                  ["+activity_gates_open"] if args.gates_open else [],
                                  not args.gates_open)
        workload_job = None
        if not args.workload_vcd:
            workload_job = pool.submit(simulate, args, "workload", workload_vcd, [])
        standby_log = standby_job.result()
        if workload_job:
            workload_job.result()
    need(workload_vcd)

    start = figure(standby_log, "standby_start_ns")
    end = figure(standby_log, "standby_end_ns")
    if not end > start:
        fail(f"standby window {start} to {end} ns is empty")

    full = power(args, "workload", workload_vcd, None)
    standby = power(args, "standby", standby_vcd, (start, end))

    # Standard cells are every group but the macros and pads.
    cells = {}
    for name, values in (("workload", full), ("standby", standby)):
        cells[name] = values["total"] - values["macro"] - values["pad"]
    if cells["workload"] <= 0:
        fail("full-load standard-cell power is not positive")
    ratio = 100.0 * cells["standby"] / cells["workload"]

    print(f"netlists: {args.stage}; parasitics: {'none' if not args.spef else ', '.join(args.spef[1::2])}")
    print(f"standby window {start:.0f} to {end:.0f} ns{' (clock gates held open)' if args.gates_open else ''}")
    print(f"{'run':<10} {'sequential':>11} {'combinational':>14} {'clock':>9} {'cells':>9} {'macros':>9}  (mW)")
    for name, values in (("workload", full), ("standby", standby)):
        print(f"{name:<10} {values['sequential'] * 1e3:11.3f} {values['combinational'] * 1e3:14.3f} "
              f"{values['clock'] * 1e3:9.3f} {cells[name] * 1e3:9.3f} {values['macro'] * 1e3:9.3f}")
    print(f"standby ratio {ratio:.2f}% (limit {args.limit_pct:g}%)")
    if ratio > args.limit_pct:
        fail(f"standby ratio {ratio:.2f}% exceeds {args.limit_pct:g}%")
    print("STANDBY POWER CHECK PASSED")


if __name__ == "__main__":
    main()
