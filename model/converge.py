import argparse
import copy
import os
import sys
import time

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from adc import ClosedLoop, Held, Multitone, PipelinedAdc, Sine, Triangle  # noqa: E402
from kokyu_model import (ACC_MAX, ACC_MIN, LANES, NEAR_HIGH, NEAR_LOW, SEEDS, SET_POS,  # noqa: E402
                         CoefficientSet, KokyuLin, decide)


class LfsrStream:
    """Raw LFSR codes of one lane, cycle after cycle, from the bit sequence of x^31 + x^28 + 1."""

    # b[i] = b[i-31] ^ b[i-28] also gives b[i] = b[i-31*2^k] ^ b[i-28*2^k] over GF(2), so
    # the bits are filled 28*2^k at a time once that much history exists.
    LARGEST_POWER = 1 << 10
    HISTORY = 31 << 10

    def __init__(self, seed):
        self.bits = np.array([(seed >> (30 - i)) & 1 for i in range(31)], dtype=np.uint8)

    def codes(self, cycles):
        bits = np.concatenate([self.bits, np.zeros(5 * cycles, dtype=np.uint8)])
        index = self.bits.size
        while index < bits.size:
            power = 1
            while 62 * power <= index and power < self.LARGEST_POWER:
                power *= 2
            width = min(28 * power, bits.size - index)
            bits[index:index + width] = (bits[index - 31 * power:index - 31 * power + width]
                                         ^ bits[index - 28 * power:index - 28 * power + width])
            index += width
        groups = bits[self.bits.size:].reshape(cycles, 5).astype(np.int64)
        self.bits = bits[-self.HISTORY:]
        value = (groups[:, 0] << 4) | (groups[:, 1] << 3) | (groups[:, 2] << 2) | (groups[:, 3] << 1) | groups[:, 4]
        return value - ((value >> 4) << 5)


class FastRunner:
    """Block-at-a-time copy of the cycle model for long runs, with a fixed block length.
    Each chunk runs from one set cycle to the next, and run() can be called again to go on."""

    HISTORY = 16

    def __init__(self, adc, source, loop_delay, start_set, shift=None, fir_taps=3):
        self.adc = adc
        self.source = source
        self.loop_delay = loop_delay
        self.active = start_set.copy()
        self.shift = start_set.shift_min if shift is None else shift
        self.fir_taps = fir_taps
        self.length = 1 << start_set.block_log2
        self.lfsr = [LfsrStream(seed) for seed in SEEDS]
        self.cycle = 0
        self.sent_tail = np.zeros((self.HISTORY, LANES), dtype=np.int64)
        self.previous_y = np.zeros(LANES, dtype=np.int64)
        self.acc = np.zeros(4, dtype=np.int64)
        self.sums = np.zeros(4, dtype=np.int64)
        self.near_acc = False
        self.near_last = False
        self.acc_ovf_cycle = None
        self.pending = None
        self.history = []
        self.statistics = {}

    def commit(self, coefficient_set):
        """Commit a set that applies at the next set cycle (written before that block's decision)."""
        if coefficient_set.block_log2 != self.active.block_log2:
            raise ValueError("the block runner keeps one block length")
        self.pending = coefficient_set.copy()

    def run(self, blocks, keep=False):
        length = self.length
        kept = {"raw": [], "dout": [], "vin": [], "t": [], "aligned": []}
        chunks = [(0, SET_POS)] if self.cycle == 0 else []
        first = SET_POS if self.cycle == 0 else self.cycle
        chunks += [(first + j * length, first + (j + 1) * length) for j in range(blocks)]
        for first, last in chunks:
            if first > 0:
                if self.pending is not None:
                    self.active = self.pending
                    self.shift = self.pending.shift_min
                    self.pending = None
                else:
                    self.active, self.shift = decide(self.active, self.shift,
                                                     [int(v) for v in self.sums], self.near_last)
            cs = self.active
            self.history.append((first, cs.g1, cs.gd, cs.a3, self.shift, [int(v) for v in self.sums]))
            n = np.arange(first, last)
            pos = n % length
            second = (pos >= length // 2)[:, None]

            # dither
            codes = np.stack([stream.codes(last - first) for stream in self.lfsr], axis=1)
            scaled = codes >> self.shift
            chunk_sent = np.where(second, ~scaled, scaled) if cs.dither_en else np.zeros_like(scaled)
            sent = np.vstack([self.sent_tail, chunk_sent])
            self.sent_tail = sent[-self.HISTORY:]
            aligned = sent[self.HISTORY - cs.delay:sent.shape[0] - cs.delay]
            injected = sent[self.HISTORY - self.loop_delay:sent.shape[0] - self.loop_delay]

            # ADC and reconstruction
            vin = self.source(4 * first, 4 * (last - first)).reshape(-1, LANES)
            raw = self.adc.convert(vin, injected)
            c1 = ((raw >> 12) & 0xF) - (((raw >> 15) & 1) << 4)
            c2 = ((raw >> 9) & 0x7) - (((raw >> 11) & 1) << 3)
            r = (raw & 0x1FF) - (((raw >> 8) & 1) << 9)
            e1 = c2 * 512 + r
            c3 = (e1 * e1 * e1) >> 14
            t = ((cs.g2 * c2) >> 5) + ((cs.gr * r) >> 14) + ((cs.a3 * c3) >> 24) - ((cs.gd * aligned) >> 9)
            y = ((cs.g1 * c1) >> 2) + t

            # correlators
            s = np.where(aligned < 0, -1, 1)
            linear = (s * np.clip(t >> 2, -8192, 8191)).sum(axis=1)
            t8 = np.clip(t >> 6, -128, 127)
            cubic = (s * t8 * t8 * t8).sum(axis=1)
            near = ((e1 > NEAR_HIGH) | (e1 < NEAR_LOW)).any(axis=1)
            block = n // length
            for number in np.unique(block):
                inside = block == number
                if pos[inside][0] == 0:
                    self.sums = self.acc.copy()
                    self.near_last = self.near_acc
                    self.acc[:] = 0
                    self.near_acc = False
                self.near_acc = self.near_acc or bool(near[inside].any())
                for half in (0, 1):
                    select = inside & ((pos >= length // 2) == bool(half))
                    if select.any():
                        self.acc[half] = self._accumulate(self.acc[half], linear[select], n[select])
                        self.acc[2 + half] = self._accumulate(self.acc[2 + half], cubic[select], n[select])

            # FIR
            total = np.zeros_like(y)
            shifted = np.vstack([self.previous_y[None, :], y])
            for j in range(self.fir_taps):
                for lane in range(LANES):
                    source = lane - j
                    column = y[:, source] if source >= 0 else shifted[:-1, source + LANES]
                    total[:, lane] += cs.taps[j] * column
            self.previous_y = y[-1].copy()
            dout = np.clip((total + (1 << 17) - (total < 0)) >> 18, -32768, 32767)
            self._statistics(self.statistics, block, dout, vin)
            if keep:
                kept["raw"].append(raw)
                kept["dout"].append(dout)
                kept["vin"].append(vin)
                kept["t"].append(t)
                kept["aligned"].append(aligned)
            self.cycle = last
        if keep:
            self.kept = {key: np.concatenate(value) for key, value in kept.items()}
        return self.history

    def _accumulate(self, start, values, cycles):
        running = start + np.cumsum(values)
        if running.max() <= ACC_MAX and running.min() >= ACC_MIN:
            return running[-1]
        total = int(start)
        for value, cycle in zip(values, cycles):
            total += int(value)
            if total > ACC_MAX or total < ACC_MIN:
                total = min(max(total, ACC_MIN), ACC_MAX)
                if self.acc_ovf_cycle is None:
                    self.acc_ovf_cycle = int(cycle)
        return total

    @staticmethod
    def _statistics(statistics, block, dout, vin):
        error = dout - vin
        for number in np.unique(block):
            inside = block == number
            entry = statistics.setdefault(int(number), [0.0, 0.0, 0.0, 0])
            entry[0] += float((error[inside] ** 2).sum())
            entry[1] += float((vin[inside] ** 2).sum())
            entry[2] = max(entry[2], float(np.abs(error[inside]).max()))
            entry[3] += int(inside.sum()) * LANES


# SETUP

def make_set(adc, block_log2, step_g, step_a, gain_error=0.0, a3=None, shift_min=0, delay=8,
             cal_en=1, auto_scale=0, taps=(1 << 16, 0, 0, 0)):
    """Start set with G1 and GD off by gain_error (relative) from the right values."""
    right = adc.true_coefficients()
    cs = CoefficientSet()
    cs.g1 = int(round(right["g1"] / (1.0 + gain_error)))
    cs.gd = int(round(right["gd"] / (1.0 + gain_error)))
    cs.g2 = right["g2"]
    cs.gr = right["gr"]
    cs.a3 = right["a3"] if a3 is None else a3
    cs.taps = list(taps)
    cs.delay = delay
    cs.shift_min = shift_min
    cs.block_log2 = block_log2
    cs.cal_en = cal_en
    cs.auto_scale = auto_scale
    cs.step_g = step_g
    cs.step_a = step_a
    return cs


def sndr(statistics, blocks):
    error = sum(statistics[b][0] for b in blocks)
    power = sum(statistics[b][1] for b in blocks)
    peak = max(statistics[b][2] for b in blocks)
    return 10.0 * np.log10(power / error), peak


def settle_block(history, right_g, right_a, step_g, step_a):
    """First block from which G1 stays within two steps and A3 within two steps of right."""
    for index in range(len(history)):
        if all(abs(h[1] - right_g) <= 2 * step_g and abs(h[3] - right_a) <= 2 * step_a
               for h in history[index:]):
            return index
    return None


# CHECK AGAINST THE CYCLE MODEL

def check(arguments):
    adc = PipelinedAdc(cubic=1.27, stage2_gain=0.99, backend_gain=0.98, noise=0.3, seed=5)
    adc_copy = PipelinedAdc(cubic=1.27, stage2_gain=0.99, backend_gain=0.98, noise=0.3, seed=5)
    source = Multitone(26000)
    start = make_set(adc, 8, 6, 8, gain_error=0.02, a3=80000, auto_scale=1, delay=9,
                     taps=(60000, 3000, -2000, 0))
    blocks = 12
    gear_block = 6
    length = 1 << start.block_log2
    fast = FastRunner(adc, source, 9, start)
    fast.run(gear_block, keep=True)
    kept = dict(fast.kept)
    finer = fast.active.copy()
    finer.step_g = 2
    finer.step_a = 5
    fast.commit(finer)
    fast.run(blocks - gear_block, keep=True)
    kept = {key: np.concatenate([kept[key], fast.kept[key]]) for key in kept}
    model = KokyuLin()
    model.load_active(start)
    loop = ClosedLoop(adc_copy, source, 9)
    cycles = SET_POS + blocks * length

    # the cycle model gets the finer steps as firmware would write them, inside block 5
    write_cycle = (gear_block - 1) * length + 100
    mismatches = 0
    for n in range(cycles):
        if n == write_cycle:
            for offset in (0x00, 0x0C, 0x10):
                model.write(0x040 + offset, model.read(0x080 + offset)[0])
            model.write(0x06C, (model.read(0x0AC)[0] & ~0xF0F00) | (2 << 8) | (5 << 16))
            model.write(0x00C, 1)
        raw = loop.raw(n)
        dith, dout, valid = model.step(raw)
        loop.record(dith)
        if raw != [int(v) for v in kept["raw"][n]]:
            mismatches += 1
        if n >= 13 and dout != [int(v) for v in kept["dout"][n - 13]]:
            mismatches += 1
    if model.set_block != gear_block:
        mismatches += 1
    final = (model.active.g1, model.active.gd, model.active.a3, model.shift, model.active.step_g)
    fast_final = (fast.active.g1, fast.active.gd, fast.active.a3, fast.shift, fast.active.step_g)
    print(f"cycles {cycles}, mismatching cycles {mismatches}, cycle model {final}, block runner {fast_final}")
    if mismatches or final != fast_final:
        print("CHECK FAIL")
        return 1
    print("CHECK PASS")
    return 0


# STUDIES

def study_convergence(arguments):
    """Stage-1 loop from stated errors and from the right values."""
    busy = Multitone(26000)
    quiet = Sine(300, frequency=0.0007, offset=3 * 4096 * 0.8925)
    cases = [
        ("busy", busy, 10, 6, 8, 200, "error", 1),
        ("busy", busy, 10, 6, 8, 200, "right", 1),
        ("busy", busy, 16, 6, 8, 80, "error", 1),
        ("busy", busy, 16, 6, 8, 40, "right", 1),
        ("quiet", quiet, 10, 6, 8, 120, "error", 0),
        ("quiet", quiet, 10, 6, 8, 120, "right", 0),
    ]
    if arguments.quick:
        cases = [case[:5] + (min(case[5], 20),) + case[6:] for case in cases if case[2] == 10]
    print(f"ADC: stage-1 gain 0.8925, cubic A3 = {arguments.cubic} (exact inverse), loop delay 8, "
          f"noise 0.3 LSB rms. Start 'error': G1 and GD 2% low, A3 low by {arguments.a3_error}.")
    print(f"{'input':>6} {'B':>3} {'STEP':>5} {'start':>6} {'blocks':>6} {'settled':>7} "
          f"{'G1 off':>7} {'A3 off':>7} {'G1 max':>7} {'A3 max':>7} {'SNDR first':>10} {'SNDR last':>9} "
          f"{'err first':>9} {'err last':>8}")
    for name, source, block_log2, step_g, step_a, blocks, start_kind, shift_min in cases:
        adc = PipelinedAdc(cubic=arguments.cubic, seed=1, noise=0.3)
        right = adc.true_coefficients()
        if start_kind == "error":
            start = make_set(adc, block_log2, step_g, step_a, gain_error=0.02,
                             a3=right["a3"] - arguments.a3_error, shift_min=shift_min)
        else:
            start = make_set(adc, block_log2, step_g, step_a, shift_min=shift_min)
        runner = FastRunner(adc, source, 8, start)
        history = runner.run(blocks)
        settled = settle_block(history, right["g1"], right["a3"], 1 << step_g, 1 << step_a)
        g_max = max(abs(h[1] - right["g1"]) for h in history[settled or 0:]) >> step_g
        a_max = max(abs(h[3] - right["a3"]) for h in history[settled or 0:]) >> step_a
        first = sndr(runner.statistics, [1, 2])
        last = sndr(runner.statistics, list(range(blocks - 3, blocks)))
        print(f"{name:>6} {block_log2:>3} {step_g:>2}/{step_a:<2} {start_kind:>6} {blocks:>6} {str(settled):>7} "
              f"{history[-1][1] - right['g1']:>7} {history[-1][3] - right['a3']:>7} {g_max:>7} {a_max:>7} "
              f"{first[0]:>10.1f} {last[0]:>9.1f} {first[1]:>9.1f} {last[1]:>8.1f}")
        if arguments.trace:
            for index in range(0, len(history), arguments.trace):
                entry = history[index]
                print(f"       block {index:4d}  G1-right {entry[1] - right['g1']:6d}  "
                      f"A3-right {entry[3] - right['a3']:6d}  shift {entry[4]}")
    print("settled: first block after which G1 and A3 stay within two steps of right; "
          "G1/A3 max: largest distance from right after that (or over the run), in steps; "
          "SNDR and max |dout - input| in LSB over blocks 1-2 and the last three blocks")


def open_loop(adc, source, start, blocks):
    runner = FastRunner(adc, source, 8, start)
    runner.run(blocks, keep=True)
    kept = runner.kept
    skip = SET_POS + (1 << start.block_log2)
    return {key: value[skip:] for key, value in kept.items()}, runner


def block_means(values, length, blocks):
    per_block = values[: length * blocks].reshape(blocks, -1).sum(axis=1).astype(np.float64)
    return per_block.mean() / (length * LANES), per_block.std() / (length * LANES) / np.sqrt(blocks)


def study_stage2(arguments):
    """Correlations of the dither sign with stage-2 quantities against the stage-2 gain."""
    block_log2 = 14
    blocks = 8 if not arguments.quick else 3
    length = 1 << block_log2
    print(f"Open loop, busy input, B = {block_log2}, {blocks} blocks, per-sample mean +- standard error")
    print(f"{'true g2':>8} {'G2 set':>8} {'s*r':>14} {'s*r^3/2^16':>16} {'s*(T2+T3)/4':>16} {'s*t/4':>14}")
    rows = [(g2, g2) for g2 in (0.97, 0.985, 1.0, 1.015, 1.03)] + [(1.0, 0.985), (1.0, 1.015)]
    for true_g2, set_g2 in rows:
        adc = PipelinedAdc(cubic=0.0, stage2_gain=true_g2, seed=1, noise=0.3)
        start = make_set(adc, block_log2, 6, 8, cal_en=0, shift_min=1)
        start.g2 = int(round(set_g2 * 65536))
        kept, _ = open_loop(adc, Multitone(26000), start, blocks + 1)
        raw = kept["raw"]
        s = np.where(kept["aligned"] < 0, -1, 1)
        c2 = ((raw >> 9) & 0x7) - (((raw >> 11) & 1) << 3)
        r = (raw & 0x1FF) - (((raw >> 8) & 1) << 9)
        stage2 = ((start.g2 * c2) >> 5) + ((start.gr * r) >> 14)
        cells = []
        for values in (s * r, s * r ** 3 / 65536.0, s * stage2 / 4.0, s * kept["t"] / 4.0):
            mean, error = block_means(values, length, blocks)
            cells.append(f"{mean:9.3f}+-{error:<6.3f}")
        print(f"{true_g2:>8.3f} {set_g2:>8.3f} " + " ".join(f"{c:>16}" for c in cells))
    print("Closed loop with G2 set 1.5% off (true 1.0), B = 16, steps 6/8, from right G1/GD/A3:")
    for set_g2 in (1.0, 1.015):
        adc = PipelinedAdc(cubic=0.0, stage2_gain=1.0, seed=1, noise=0.3)
        right = adc.true_coefficients()
        start = make_set(adc, 16, 6, 8, shift_min=1)
        start.g2 = int(round(set_g2 * 65536))
        runner = FastRunner(adc, Multitone(26000), 8, start)
        history = runner.run(40 if not arguments.quick else 6)
        tail = history[-10:]
        print(f"   G2 set {set_g2:.3f}: G1-right over the last 10 blocks "
              f"{[h[1] - right['g1'] for h in tail]}, SNDR last 3 blocks "
              f"{sndr(runner.statistics, list(range(len(history) - 4, len(history) - 1)))[0]:.1f} dB")


def study_coupling(arguments):
    """Sign and size of each sum against the GD and A3 errors."""
    block_log2 = 14
    blocks = 12 if not arguments.quick else 3
    length = 1 << block_log2
    adc = PipelinedAdc(cubic=arguments.cubic, seed=1, noise=0.3)
    right = adc.true_coefficients()
    print(f"Open loop, busy input, B = {block_log2}, {blocks} blocks, A3 right = {right['a3']}, "
          f"GD right = {right['gd']}; CL and CC per sample (mean +- standard error)")
    print(f"{'GD-right':>9} {'A3-right':>9} {'CL':>18} {'CC':>22}")
    points = [(0, 0), (-1147, 0), (1147, 0), (0, -4096), (0, 4096)]
    results = {}
    for gd_error, a3_error in points:
        start = make_set(adc, block_log2, 6, 8, cal_en=0, shift_min=1)
        start.g1 += gd_error
        start.gd += gd_error
        start.a3 += a3_error
        kept, _ = open_loop(adc, Multitone(26000), start, blocks + 1)
        s = np.where(kept["aligned"] < 0, -1, 1)
        t = kept["t"]
        linear = s * np.clip(t >> 2, -8192, 8191)
        t8 = np.clip(t >> 6, -128, 127)
        cubic = s * t8 * t8 * t8
        results[(gd_error, a3_error)] = (block_means(linear, length, blocks), block_means(cubic, length, blocks))
        (cl, cl_e), (cc, cc_e) = results[(gd_error, a3_error)]
        print(f"{gd_error:>9} {a3_error:>9} {cl:>10.3f}+-{cl_e:<6.3f} {cc:>12.1f}+-{cc_e:<8.1f}")
    d_cl_gd = (results[(1147, 0)][0][0] - results[(-1147, 0)][0][0]) / 2294
    d_cl_a3 = (results[(0, 4096)][0][0] - results[(0, -4096)][0][0]) / 8192
    d_cc_gd = (results[(1147, 0)][1][0] - results[(-1147, 0)][1][0]) / 2294
    d_cc_a3 = (results[(0, 4096)][1][0] - results[(0, -4096)][1][0]) / 8192
    print(f"dCL/dGD {d_cl_gd:.5f}  dCL/dA3 {d_cl_a3:.6f}  dCC/dGD {d_cc_gd:.3f}  dCC/dA3 {d_cc_a3:.4f} (per Q2.16 LSB)")
    print(f"GD step sign +sign(CL): restoring if dCL/dGD < 0: {d_cl_gd < 0}")
    print(f"A3 step sign -sign(CC): restoring if dCC/dA3 > 0: {d_cc_a3 > 0}")
    # GD moves with +sign(CL) and A3 with -sign(CC), so the update matrix is
    # [[dCL/dGD, dCL/dA3], [-dCC/dGD, -dCC/dA3]]; it is stable with a negative trace and a
    # positive determinant.
    trace = d_cl_gd - d_cc_a3
    determinant = -d_cl_gd * d_cc_a3 + d_cl_a3 * d_cc_gd
    print(f"update matrix trace {trace:.4g}, determinant {determinant:.4g} "
          f"(own terms {-d_cl_gd * d_cc_a3:.4g}, cross terms {-d_cl_a3 * d_cc_gd:.4g}), "
          f"stable: {trace < 0 and determinant > 0}")


def study_overflow(arguments):
    """Cubic accumulator limit at the longest blocks, on the cycle model."""
    from kokyu_model import pack_raw
    print("Held residue, DITHER_EN = 0 (s = +1), set active from cycle 0, cycle model")
    cases = [
        ("c1=-8 c2=-4 r=-256, G2=GR=1.0", pack_raw(-8, -4, -256), 1 << 16),
        ("c1=7 c2=3 r=255, G2=1.9", pack_raw(7, 3, 255), int(round(1.9 * 65536))),
    ]
    for block_log2 in (17, 18):
        for label, raw, g2 in cases:
            cs = CoefficientSet()
            cs.block_log2 = block_log2
            cs.dither_en = 0
            cs.g2 = g2
            model = KokyuLin()
            model.load_active(cs)
            half = 1 << (block_log2 - 1)
            overflow = None
            for n in range(half + 8):
                model.step([raw] * LANES)
                if model.acc_ovf and overflow is None:
                    overflow = n
                    break
            t8 = max(min(model.last["t"][0] >> 6, 127), -128)
            print(f"   B = {block_log2}, {label}: t = {model.last['t'][0]}, t8 = {t8}, "
                  f"four-lane term {4 * t8 ** 3}, ACC_OVF "
                  f"{'set by the sample of cycle ' + str(overflow) if overflow is not None else 'not set'}"
                  f" (half block {half} cycles), CUB_P {model.acc[2]}")


def offsets(history, right, key):
    column = {"g1": 1, "gd": 2, "a3": 3}[key]
    return np.array([entry[column] - right[key] for entry in history[1:]])


def reach_and_hold(offset, step):
    """Blocks until the offset first lies within one step, and the largest offset after that."""
    inside = np.flatnonzero(np.abs(offset) <= step)
    if inside.size == 0:
        return None, None
    return int(inside[0]) + 1, int(np.abs(offset[inside[0]:]).max())


def quiet_sources():
    return {
        "held 4": Held(4.0),
        "held 32": Held(32.0),
        "held 128": Held(128.0),
        "sine 100": Sine(100, frequency=1e-4, noise=0.0),
        "sine 300": Sine(300, frequency=1e-4, noise=0.0),
    }


def study_idle(arguments):
    """Idle and small inputs: stay from the right values, and converge from G1 and GD 2% low."""
    noise = arguments.noise
    blocks = 40 if arguments.quick else 160
    names = arguments.inputs.split(",") if arguments.inputs else list(quiet_sources())
    print(f"ADC: stage-1 gain 0.8925, cubic A3 = {arguments.cubic}, back-end noise {noise} LSB rms, "
          f"loop delay 8, steps {arguments.step_g}/{arguments.step_a}, shift 0, {blocks} blocks a run")
    print("reach: blocks until G1 is first within one step of right; hold: largest |G1 - right| after "
          "that, in Q2.16 LSB; A3 range: lowest and highest A3 - right over the run")
    print(f"{'input':>9} {'B':>3} {'start':>6} {'reach':>6} {'hold':>6} {'G1 last':>8} "
          f"{'A3 range':>16} {'A3 last':>8}")
    for name in names:
        for block_log2 in arguments.blocks_log2:
            for start_kind in ("right", "error"):
                adc = PipelinedAdc(cubic=arguments.cubic, seed=1, noise=noise)
                right = adc.true_coefficients()
                gain_error = 0.02 if start_kind == "error" else 0.0
                start = make_set(adc, block_log2, arguments.step_g, arguments.step_a,
                                 gain_error=gain_error, a3=right["a3"] + arguments.a3_start)
                runner = FastRunner(adc, quiet_sources()[name], 8, start)
                history = runner.run(blocks)
                g_offset = offsets(history, right, "g1")
                a_offset = offsets(history, right, "a3")
                reach, hold = reach_and_hold(g_offset, 1 << arguments.step_g)
                print(f"{name:>9} {block_log2:>3} {start_kind:>6} {str(reach):>6} {str(hold):>6} "
                      f"{g_offset[-1]:>8} {a_offset.min():>7} {a_offset.max():>7} {a_offset[-1]:>8}")
                if arguments.trace:
                    print("          G1 - right:", " ".join(str(v) for v in g_offset[::arguments.trace]))
                    print("          A3 - right:", " ".join(str(v) for v in a_offset[::arguments.trace]))


def busy_run(arguments, block_log2, coarse_blocks, fine_blocks, variants, source, a3_error):
    """Coarse steps from G1 and GD 2% low, then one commit per variant, each run on a copy."""
    adc = PipelinedAdc(cubic=arguments.cubic, seed=1, noise=0.3)
    right = adc.true_coefficients()

    reference = FastRunner(adc, source, 8, make_set(adc, block_log2, 6, 8, cal_en=0))
    reference.run(2)
    best = sndr(reference.statistics, [1])

    start = make_set(adc, block_log2, 6, 8, gain_error=0.02, a3=right["a3"] - a3_error)
    coarse = FastRunner(adc, source, 8, start)
    coarse.run(coarse_blocks)
    coarse_g = offsets(coarse.history, right, "g1")
    coarse_a = offsets(coarse.history, right, "a3")
    tail = slice(coarse_blocks - 8, coarse_blocks)
    before = sndr(coarse.statistics, list(range(coarse_blocks - 4, coarse_blocks)))
    reach, _ = reach_and_hold(coarse_g, 64)
    print(f"B = {block_log2}: SNDR {best[0]:.1f} dB at the right values. Coarse 6/8 from G1, GD 2% low "
          f"and A3 {-a3_error}: G1 first within one step after {reach} blocks; last 8 coarse blocks "
          f"G1 - right {coarse_g[tail].min()} to {coarse_g[tail].max()}, A3 - right "
          f"{coarse_a[tail].min()} to {coarse_a[tail].max()}, SNDR {before[0]:.1f} dB over the last 4")
    print(f"{'then':>14} {'blocks':>6} {'G1 range':>13} {'G1 last':>8} {'A3 range':>15} {'A3 last':>8} "
          f"{'SNDR last 4':>11}")
    for label, step_g, step_a, mode in variants:
        runner = copy.deepcopy(coarse)
        following = runner.active.copy()
        if mode == "mean":
            recent = runner.history[-8:]
            following.g1 = int(round(np.mean([entry[1] for entry in recent])))
            following.gd = following.g1 + (runner.active.gd - runner.active.g1)
            following.a3 = int(round(np.mean([entry[3] for entry in recent])))
        following.step_g = step_g
        following.step_a = step_a
        runner.commit(following)
        runner.run(fine_blocks)
        fine_g = offsets(runner.history, right, "g1")[coarse_blocks:]
        fine_a = offsets(runner.history, right, "a3")[coarse_blocks:]
        total = coarse_blocks + fine_blocks
        after = sndr(runner.statistics, list(range(total - 4, total)))
        print(f"{label:>14} {fine_blocks:>6} {fine_g.min():>6} {fine_g.max():>6} {fine_g[-1]:>8} "
              f"{fine_a.min():>7} {fine_a.max():>7} {fine_a[-1]:>8} {after[0]:>11.1f}")
        if arguments.trace:
            print("          G1 - right:", " ".join(str(v) for v in fine_g[::arguments.trace]))
            print("          A3 - right:", " ".join(str(v) for v in fine_a[::arguments.trace]))


def study_gears(arguments):
    """Busy input: coarse steps, then a commit of the active values with finer steps."""
    coarse_blocks, fine_blocks = {16: (32, 48), 18: (24, 32)}[arguments.gear_block_log2]
    if arguments.coarse_blocks:
        coarse_blocks = arguments.coarse_blocks
    if arguments.quick:
        coarse_blocks, fine_blocks = 6, 4
    variants = [
        ("stay 6/8", 6, 8, "last"),
        ("4/6", 4, 6, "last"),
        ("2/4", 2, 4, "last"),
        ("0/2", 0, 2, "last"),
        ("2/4 mean of 8", 2, 4, "mean"),
    ]
    print(f"Busy input (seven tones, peak 26000 LSB), cubic A3 = {arguments.cubic}, loop delay 8, "
          f"shift 0; G1 and A3 ranges are over the blocks after the commit, in Q2.16 LSB")
    busy_run(arguments, arguments.gear_block_log2, coarse_blocks, fine_blocks, variants,
             Multitone(26000), arguments.a3_error)


def study_a3(arguments):
    """A3 from a stated error under full-range inputs, with G1 and GD starting right."""
    block_log2 = arguments.gear_block_log2
    blocks = 6 if arguments.quick else {10: 96, 12: 96, 14: 64, 16: 48, 18: 40}[block_log2]
    sources = {
        "sine": Sine(26000, frequency=1e-5),
        "triangle": Triangle(26000, 1 << 16),
        "tones": Multitone(26000),
    }
    names = arguments.inputs.split(",") if arguments.inputs else list(sources)
    print(f"B = {block_log2}, {blocks} blocks, cubic A3 = {arguments.cubic} (right A3 "
          f"{int(round(arguments.cubic * 65536))}), A3 starting {-arguments.a3_error} from right, "
          f"G1 and GD right with STEP_G 6, loop delay 8, shift 0")
    print(f"{'input':>9} {'STEP_A':>6} {'A3 range, last half':>20} {'A3 last':>8} {'G1 range':>13} "
          f"{'SNDR first':>10} {'SNDR last':>9}")
    for name in names:
        for step_a in arguments.a3_steps:
            adc = PipelinedAdc(cubic=arguments.cubic, seed=1, noise=0.3)
            right = adc.true_coefficients()
            start = make_set(adc, block_log2, 6, step_a, a3=right["a3"] - arguments.a3_error)
            runner = FastRunner(adc, sources[name], 8, start)
            history = runner.run(blocks)
            a_offset = offsets(history, right, "a3")
            g_offset = offsets(history, right, "g1")
            late = a_offset[blocks // 2:]
            first = sndr(runner.statistics, [1, 2])[0]
            last = sndr(runner.statistics, list(range(blocks - 3, blocks)))[0]
            print(f"{name:>9} {step_a:>6} {late.min():>10} {late.max():>9} {a_offset[-1]:>8} "
                  f"{g_offset.min():>6} {g_offset.max():>6} {first:>10.1f} {last:>9.1f}")
            if arguments.trace:
                print("          A3 - right:", " ".join(str(v) for v in a_offset[::arguments.trace]))


def bench_writes(right, block_log2, step_g, step_a, a3_error, delay):
    return [
        (0x040, int(round(right["g1"] / 1.02))),
        (0x044, right["g2"]),
        (0x048, right["gr"]),
        (0x04C, right["a3"] - a3_error),
        (0x050, int(round(right["gd"] / 1.02))),
        (0x064, delay),
        (0x068, block_log2),
        (0x06C, 0x7 | (step_g << 8) | (step_a << 16)),
        (0x00C, 1),
    ]


def study_bench(arguments):
    """Short testbench run on the cycle model: writes from reset, then G1 and GD from 2% low."""
    block_log2 = arguments.gear_block_log2
    cycles = arguments.cycles
    delay = 9
    adc = PipelinedAdc(stage1_gain=0.8925, cubic=0.3, stage2_gain=0.99, backend_gain=0.995,
                       stage1_offset=24.0, stage2_offset=4.0, noise=arguments.noise, seed=13)
    right = adc.true_coefficients()
    writes = bench_writes(right, block_log2, arguments.step_g, arguments.step_a, arguments.a3_error, delay)
    source = Held(arguments.level)
    model = KokyuLin()
    loop = ClosedLoop(adc, source, delay)
    schedule = {100 + 120 * index: pair for index, pair in enumerate(writes)}
    print(f"Cycle model, {cycles} cycles, input held at {arguments.level} LSB, ADC seed 13, stage-1 gain "
          f"0.8925, cubic 0.3, stage-2 gain 0.99, back end 0.995, comparator offsets 24 and 4 LSB, "
          f"back-end noise {arguments.noise} LSB rms, loop delay {delay}")
    print("writes after reset (address, data): " + ", ".join(f"{a:03x} {d:05x}" for a, d in writes))
    trace = []
    for n in range(cycles):
        if n in schedule and not model.write(*schedule[n]):
            raise RuntimeError(f"write {schedule[n]} refused")
        dith, _, _ = model.step(loop.raw(n))
        loop.record(dith)
        if model.pos == SET_POS + 1:
            trace.append((n, model.block_cnt, model.active.g1 - right["g1"],
                          model.active.gd - right["gd"], model.active.a3 - right["a3"], model.shift))
    applied = [entry for entry in trace if entry[1] >= 1]
    g_offset = np.array([entry[2] for entry in applied])
    step = 1 << arguments.step_g
    reach, hold = reach_and_hold(g_offset, step)
    print(f"right G1 {right['g1']:#x}, GD {right['gd']:#x}, A3 {right['a3']:#x}; set applied at cycle "
          f"{applied[0][0]} (SET_BLOCK {model.set_block})")
    if reach is not None:
        print(f"G1 first within one step ({step}) of right at the set cycle of block "
              f"{applied[reach - 1][1]}, cycle {applied[reach - 1][0]}; largest |G1 - right| after that {hold}")
    print(f"{'cycle':>7} {'block':>5} {'G1-right':>8} {'GD-right':>8} {'A3-right':>8} {'shift':>5}")
    for entry in applied[::arguments.trace or 4]:
        print(f"{entry[0]:>7} {entry[1]:>5} {entry[2]:>8} {entry[3]:>8} {entry[4]:>8} {entry[5]:>5}")
    last = applied[-1]
    print(f"{last[0]:>7} {last[1]:>5} {last[2]:>8} {last[3]:>8} {last[4]:>8} {last[5]:>5}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("study", choices=["check", "converge", "stage2", "coupling", "overflow", "idle", "gears", "a3", "bench"])
    parser.add_argument("--cubic", type=float, default=1.27)
    parser.add_argument("--a3-error", type=int, default=4096)
    parser.add_argument("--trace", type=int, default=0)
    parser.add_argument("--quick", action="store_true")
    parser.add_argument("--noise", type=float, default=0.5)
    parser.add_argument("--step-g", type=int, default=6)
    parser.add_argument("--step-a", type=int, default=8)
    parser.add_argument("--a3-start", type=int, default=0)
    parser.add_argument("--blocks-log2", type=int, nargs="+", default=[8, 10])
    parser.add_argument("--inputs", default="")
    parser.add_argument("--gear-block-log2", type=int, default=16)
    parser.add_argument("--coarse-blocks", type=int, default=0)
    parser.add_argument("--a3-steps", type=int, nargs="+", default=[8, 10])
    parser.add_argument("--level", type=float, default=4.0)
    parser.add_argument("--cycles", type=int, default=100000)
    arguments = parser.parse_args()
    started = time.time()
    studies = {"check": check, "converge": study_convergence, "stage2": study_stage2,
               "coupling": study_coupling, "overflow": study_overflow, "idle": study_idle, "gears": study_gears, "a3": study_a3, "bench": study_bench}
    status = studies[arguments.study](arguments)
    print(f"run time {time.time() - started:.1f} s")
    return status or 0


if __name__ == "__main__":
    sys.exit(main())
