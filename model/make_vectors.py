import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from adc import ClosedLoop, Multitone, PipelinedAdc  # noqa: E402
from kokyu_model import KokyuLin  # noqa: E402

COMMAND = "python3 model/make_vectors.py"
FIR_TAPS = 4
EXPECTED_SET_BLOCK = 1


def q16(value):
    return int(round(value * 65536)) & 0x3FFFF


def scenario_basic():
    adc = PipelinedAdc(stage1_gain=0.8925, cubic=0.3, stage2_gain=0.985, backend_gain=0.99,
                       stage1_offset=24.0, stage2_offset=4.0, noise=0.3, seed=11)
    right = adc.true_coefficients()
    writes = [
        (0x040, right["g1"]),
        (0x044, right["g2"]),
        (0x048, right["gr"]),
        (0x04C, right["a3"]),
        (0x050, right["gd"] + 40),
        (0x054, q16(0.9)),
        (0x058, q16(0.08)),
        (0x05C, q16(-0.03)),
        (0x060, q16(0.012)),
        (0x064, 0x19),
        (0x068, 0x0A),
        (0x06C, 0x00060504),
        (0x00C, 1),
    ]
    return adc, Multitone(22000, seed=21), 9, writes, 6144


def scenario_cal():
    adc = PipelinedAdc(stage1_gain=0.8925, cubic=0.3, stage2_gain=0.99, backend_gain=0.995,
                       stage1_offset=24.0, stage2_offset=4.0, noise=0.3, seed=12)
    right = adc.true_coefficients()
    writes = [
        (0x040, int(round(right["g1"] / 1.02))),
        (0x044, right["g2"]),
        (0x048, right["gr"]),
        (0x04C, right["a3"] - 1024),
        (0x050, int(round(right["gd"] / 1.02))),
        (0x054, q16(0.95)),
        (0x058, q16(0.05)),
        (0x064, 0x0B),
        (0x068, 0x08),
        (0x06C, 0x00060607),
        (0x00C, 1),
    ]
    return adc, Multitone(26000, seed=22), 11, writes, 8192


SCENARIOS = {"basic": scenario_basic, "cal": scenario_cal}


def generate(name, directory):
    adc, source, loop_delay, writes, cycles = SCENARIOS[name]()
    model = KokyuLin(fir_taps=FIR_TAPS)
    loop = ClosedLoop(adc, source, loop_delay)

    # APB writes land well inside block 0, after its decision cycle
    schedule = {100 + 120 * index: pair for index, pair in enumerate(writes)}
    lines = []
    changes = {"steps": 0, "shifts": 0}
    previous = None
    for n in range(cycles):
        if n in schedule:
            if not model.write(*schedule[n]):
                raise RuntimeError(f"write {schedule[n]} refused")
        raw = loop.raw(n)
        dith, dout, valid = model.step(raw)
        loop.record(dith)
        if valid != (n >= 13):
            raise RuntimeError("dout_valid timing")
        state = (model.active.g1, model.active.gd, model.active.a3, model.shift)
        if previous is not None and model.pos == 33 and model.block_cnt >= 2:
            changes["steps"] += state[:3] != previous[:3]
            changes["shifts"] += state[3] != previous[3]
        if model.pos == 33:
            previous = state
        fields = [value & 0xFFFF for value in raw]
        fields += [code & 0x1F for code in dith]
        fields += [value & 0xFFFF for value in dout]
        lines.append("".join(f"{value:04x}" for value in fields[:4])
                     + "".join(f"{value:02x}" for value in fields[4:8])
                     + "".join(f"{value:04x}" for value in fields[8:]))
    if model.set_block != EXPECTED_SET_BLOCK:
        raise RuntimeError(f"SET_BLOCK {model.set_block}")

    header = f"// {COMMAND} (scenario {name}, FIR_TAPS = {FIR_TAPS}, ADC loop delay {loop_delay})\n"
    with open(os.path.join(directory, f"golden_{name}.mem"), "w") as handle:
        handle.write(header)
        handle.write("\n".join(lines) + "\n")
    words = [len(writes)]
    for address, data in writes:
        words += [address, data & 0xFFFFFFFF]
    words += [EXPECTED_SET_BLOCK, cycles]
    with open(os.path.join(directory, f"golden_{name}.set"), "w") as handle:
        handle.write(header)
        handle.write("\n".join(f"{word:08x}" for word in words) + "\n")
    active = model.active
    print(f"{name}: {cycles} cycles, SET_BLOCK {model.set_block}, coefficient steps {changes['steps']}, "
          f"shift changes {changes['shifts']}, final G1 {active.g1:#x} GD {active.gd:#x} "
          f"A3 {active.a3:#x} shift {model.shift}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default=os.path.join(os.path.dirname(os.path.abspath(__file__)),
                                                      "..", "tests", "cases"))
    parser.add_argument("names", nargs="*", default=sorted(SCENARIOS))
    arguments = parser.parse_args()
    os.makedirs(arguments.out, exist_ok=True)
    for name in arguments.names:
        generate(name, arguments.out)


if __name__ == "__main__":
    main()
