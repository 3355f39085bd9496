#!/usr/bin/env python3
"""Run str_datapath_tb under Icarus and compare it with the reference model."""

import argparse
import math
import os
import subprocess
import sys
from pathlib import Path

import numpy as np

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "model"))
import str_dsp as model  # noqa: E402

PLATFORM_DIR = Path(os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7"))
RTL = ["str_datapath", "str_transform", "str_butterfly_stage", "str_butterfly", "str_delay_line", "str_twiddle",
       "str_sine_cosine", "str_sine_table", "str_complex_multiply", "str_eighth_multiply", "str_product_sum",
       "str_coef_table", "str_bin_multiply", "str_burst_reader", "str_gardner", "str_clock_gate"]
MODELS = ["models/fakeregfile_64x64", "models/fakeregfile_128x64"]
KIT_CELLS = PLATFORM_DIR / "verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v"

# fwd_first of frame f to the first car_valid of block f-1, and the read of
# spectrum word 0 to the write of output word 0 at the macros
FIRST_OUTPUT = 383
LATENCY_L = 150
FIELDS = ("rst", "valid", "first", "i", "q", "loop", "kp", "ki", "tau_init", "write", "address", "data", "read", "scan")


class Case:
    def __init__(self, name, samples, coef, blocks, tau_init=0, loop=False, kp=13, ki=19, spacing="random",
                 tau_schedule=None, reset_after=None, restart=None, rewrite=None):
        self.name = name
        self.samples = samples
        self.coef = coef
        self.blocks = blocks
        self.tau_init = tau_init
        self.loop = loop
        self.kp = kp
        self.ki = ki
        self.spacing = spacing
        self.tau_schedule = tau_schedule
        self.reset_after = reset_after
        self.restart = restart
        self.rewrite = rewrite


def raised_cosine_root(t, beta=0.2):
    if abs(t) < 1e-9:
        return 1 - beta + 4 * beta / math.pi
    if abs(abs(t) - 1 / (4 * beta)) < 1e-9:
        return beta / math.sqrt(2) * ((1 + 2 / math.pi) * math.sin(math.pi / (4 * beta))
                                      + (1 - 2 / math.pi) * math.cos(math.pi / (4 * beta)))
    return ((math.sin(math.pi * t * (1 - beta)) + 4 * beta * t * math.cos(math.pi * t * (1 + beta)))
            / (math.pi * t * (1 - (4 * beta * t) ** 2)))


def matched_filter():
    # 29 taps at two samples a symbol, zero phase, scaled to unity at the peak bin
    taps = [raised_cosine_root(n / 2.0) for n in range(15)]
    response = [taps[0] + 2 * sum(taps[n] * math.cos(2 * math.pi * k * n / 128) for n in range(1, 15)) for k in range(128)]
    peak = max(abs(value) for value in response)
    return [int(round(value / peak * 0x4000)) & 0xFFFF for value in response]


def qpsk(rng, length, drift, offset, amplitude=9000):
    symbols = rng.choice([-1, 1], size=length + 80) + 1j * rng.choice([-1, 1], size=length + 80)
    out = np.zeros(length, dtype=complex)
    for n in range(length):
        t = n * (1 + drift) / 2.0 + offset + 20
        first = int(math.floor(t)) - 8
        out[n] = sum(symbols[k] * raised_cosine_root(t - k) for k in range(first, first + 17))
    samples = np.stack([np.round(out.real * amplitude), np.round(out.imag * amplitude)], 1)
    return np.clip(samples, -32768, 32767).astype(np.int64)


def expected_blocks(case, samples, blocks):
    state = model.LoopState(tau=case.tau_init)
    history = np.zeros((2, 2), dtype=np.int64)
    start = 0
    result = []
    for b in range(blocks):
        if case.tau_schedule is not None:
            tau = case.tau_schedule[b + 1]
        else:
            tau = state.tau if case.loop else case.tau_init
        coef = case.coef
        if case.rewrite is not None and b + 1 >= case.rewrite[0]:
            coef = case.rewrite[1]
        block = samples[start:start + 128]
        kept = model.filter_block(block, coef, tau)
        before = state.pending
        _, applied, history = model.gardner_block(kept, history, state, b, case.kp, case.ki, case.loop, case.tau_init)
        decided = state.pending if state.pending and (before == 0 or applied) else 0
        result.append(dict(samples=block, tau=tau, kept=kept, applied=applied, decided=decided))
        start += model.ADVANCE - applied
    return result


def write_stimulus(case, path, rng):
    rows = []
    now = dict(rst=1, valid=0, first=0, i=0, q=0, loop=int(case.loop), kp=case.kp, ki=case.ki,
               tau_init=case.tau_init & 0x3FFFF, write=0, address=0, data=0, read=0, scan=0)

    def cycle(**changes):
        row = dict(now)
        row.update(changes)
        rows.append(" ".join(str(row[name]) for name in FIELDS))

    def idle(count):
        for _ in range(count):
            cycle()

    idle(6)
    now["rst"] = 0
    idle(3)
    for k, value in enumerate(case.coef):
        cycle(write=1, address=k, data=value)
    reads = [int(k) for k in rng.integers(0, 128, 12)]
    for k in reads:
        cycle(address=k, read=1)
    idle(1)

    segments = [(case.samples, case.blocks)]
    if case.reset_after is not None:
        segments = [(case.samples, case.reset_after), (case.restart, case.blocks)]
    expected = []
    for number, (samples, blocks) in enumerate(segments):
        blocks_expected = expected_blocks(case, samples, blocks + 1)
        for frame, block in enumerate(blocks_expected):
            if case.tau_schedule is not None:
                now["tau_init"] = case.tau_schedule[frame] & 0x3FFFF
            if case.rewrite is not None and frame == case.rewrite[0]:
                for k, value in enumerate(case.rewrite[1]):
                    cycle(write=1, address=k, data=value)
            x = model.engine_input(block["samples"])
            for p in range(128):
                cycle(valid=1, first=int(p == 0), i=int(x[p, 0]) & 0xFFF, q=int(x[p, 1]) & 0xFFF)
            if case.spacing == "slip":
                gap = 384 - 4 * block["applied"]
            elif case.spacing == "shortest":
                gap = 380
            else:
                gap = int(rng.choice([380, 384, 388]))
            if case.rewrite is not None and frame + 1 == case.rewrite[0]:
                gap -= 128
            if number == 0 and case.reset_after is not None and frame == blocks:
                # reset while the inverse of the last block runs, before its burst
                idle(72)
                now["rst"] = 1
                idle(3)
                now["rst"] = 0
                idle(50)
                break
            idle(gap - 128)
        last = number == len(segments) - 1
        expected.extend(blocks_expected[:-1] if last else blocks_expected[:blocks - 1])
    idle(600)
    Path(path + ".in").write_text("\n".join(rows) + "\n")
    return expected, [(k, case.coef[k]) for k in reads]


def check(case, path, expected, reads, output):
    log = Path(path + ".out").read_text().splitlines()

    def lines(kind):
        return [list(map(int, line.split()[1:])) for line in log if line.startswith(kind + " ")]

    problems = []
    if "assert" in output.lower() or "error" in output.lower():
        problems.append("simulator: " + output.strip().splitlines()[0])
    if lines("X"):
        problems.append("unknown control output at cycle %d" % lines("X")[0][0])
    if lines("M"):
        problems.append("read and write of one address at cycle %d" % lines("M")[0][0])

    outputs = lines("C")
    got = [tuple(row[1:]) for row in outputs]
    want = [(int(v[0]), int(v[1]), int(n % 2 == 0)) for block in expected for n, v in enumerate(block["kept"])]
    if got != want:
        first_bad = next((n for n, (g, w) in enumerate(zip(got, want)) if g != w), min(len(got), len(want)))
        problems.append("carrier: %d samples for %d, first difference at sample %d" % (len(got), len(want), first_bad))

    frames = [row[0] for row in lines("F")]
    starts = [outputs[n][0] for n in range(0, len(outputs), 96)]
    for n in range(0, len(outputs), 96):
        cycles = [row[0] for row in outputs[n:n + 96]]
        if cycles != list(range(cycles[0], cycles[0] + len(cycles))):
            problems.append("burst %d has a gap" % (n // 96))
    latencies = {start - max(f for f in frames if f <= start - 380) for start in starts}
    if latencies - {FIRST_OUTPUT}:
        problems.append("first output %s cycles after fwd_first" % sorted(latencies))

    first_reads = [min(p for p in (row[0] for row in lines("P")) if p > f) for f in frames
                   if any(row[0] > f for row in lines("P"))]
    latency = {w - max(p for p in first_reads if p < w) for w in (row[0] for row in lines("W"))}
    if latency - {LATENCY_L}:
        problems.append("L is %s" % sorted(latency))

    taus = lines("T")
    got_tau = [([t[1] for t in taus if t[0] <= start] or [0])[-1] for start in starts]
    want_tau = [model.signed(block["tau"] & 0x3FFFF, 18) for block in expected]
    if got_tau[:len(want_tau)] != want_tau:
        problems.append("tau port %s for %s" % (got_tau[:6], want_tau[:6]))

    if case.reset_after is None:
        requests = [row[1] == 1 for row in lines("S")]
        applied = [row[1] == 1 for row in lines("A")]
        want_requests = [block["decided"] == 1 for block in expected if block["decided"]]
        want_applied = [block["applied"] == 1 for block in expected if block["applied"]]
        if requests[:len(want_requests)] != want_requests or len(requests) > len(want_requests) + 1:
            problems.append("slip requests %s for %s" % (requests, want_requests))
        if applied[:len(want_applied)] != want_applied or len(applied) > len(want_applied) + 1:
            problems.append("slips applied %s for %s" % (applied, want_applied))

    coef_reads = [row[1] for row in lines("R")]
    if coef_reads[:len(reads)] != [value for _, value in reads]:
        problems.append("coefficient read-back %s" % coef_reads[:4])

    print("%-16s %s  %2d blocks, %2d slips" % (case.name, "PASS" if not problems else "FAIL", len(expected),
                                              sum(1 for block in expected if block["applied"])))
    for problem in problems:
        print("    " + problem)
    return not problems


def cases(rng):
    response = matched_filter()
    random_coef = [int(x) for x in rng.integers(0, 65536, 128)]
    unity = [0x4000] * 128
    impulse = np.zeros((1400, 2), dtype=np.int64)
    impulse[300] = [20000, -12000]
    sweep = [0, 4095, -4096, 8192, -8192, 16383, -16384, 131071, -131072, 1, -1, 65536, -65536, 12345, 0]
    return [
        Case("impulse", impulse, unity, 8),
        Case("random_full", rng.integers(-32768, 32768, size=(1400, 2)), random_coef, 8, tau_init=-70000),
        Case("shortest_frames", rng.integers(-4000, 4000, size=(1400, 2)), response, 8, tau_init=3000,
             spacing="shortest"),
        Case("tau_sweep", qpsk(rng, 1600, 0.0, 0.3), response, 13, tau_schedule=sweep),
        Case("loop_drift_late", qpsk(rng, 5200, 0.001, 0.0), response, 48, loop=True, kp=12, ki=16, spacing="slip"),
        Case("loop_drift_early", qpsk(rng, 5200, -0.001, 0.0), response, 48, loop=True, kp=12, ki=16,
             spacing="slip"),
        Case("loop_high_gain", rng.integers(-30000, 30000, size=(2400, 2)), random_coef, 20, loop=True, kp=0,
             ki=3, tau_init=-100000, spacing="slip"),
        Case("reset", rng.integers(-8000, 8000, size=(1400, 2)), response, 6, tau_init=500, reset_after=4,
             restart=rng.integers(-8000, 8000, size=(1400, 2))),
        Case("coef_rewrite", rng.integers(-8000, 8000, size=(1400, 2)), response, 8, rewrite=(4, random_coef)),
    ]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("names", nargs="*", help="cases to run, all by default")
    parser.add_argument("--build", type=Path, default=ROOT / "build" / "dsp" / "unit")
    args = parser.parse_args()

    args.build.mkdir(parents=True, exist_ok=True)
    image = args.build / "str_datapath_tb.vvp"
    sources = [str(ROOT / "rtl" / (name + ".sv")) for name in RTL + MODELS]
    sources += [str(KIT_CELLS), str(Path(__file__).with_name("str_datapath_tb.sv"))]
    compile_run = subprocess.run(["iverilog", "-g2012", "-s", "str_datapath_tb", "-o", str(image)] + sources,
                                 capture_output=True, text=True)
    if compile_run.returncode != 0:
        print(compile_run.stderr)
        print("0 passed, 1 failed")
        sys.exit(1)

    rng = np.random.default_rng(2024)
    results = []
    for case in cases(rng):
        if args.names and case.name not in args.names:
            continue
        path = str(args.build / case.name)
        expected, reads = write_stimulus(case, path, rng)
        run = subprocess.run(["vvp", "-n", str(image), "+case=" + path], capture_output=True, text=True)
        results.append(check(case, path, expected, reads, run.stdout + run.stderr))
    print("%d passed, %d failed" % (sum(results), len(results) - sum(results)))
    sys.exit(0 if all(results) else 1)


if __name__ == "__main__":
    main()
