#!/usr/bin/env python3
import os
import re
import sys

PIN = "dout_2[5]"
SHIFT_PS = 50.0


def main():
    path = sys.argv[1]
    with open(path) as handle:
        lines = handle.readlines()

    # LATE CLOCK-TO-OUTPUT ARC OF ONE PIN
    # The early arc carries an sdf_cond, so the late one is the timing group without it.
    start = next((number for number, line in enumerate(lines) if re.match(rf'\s*pin\("?{re.escape(PIN)}"?\)', line)), None)
    if start is None:
        sys.exit(f"{path} has no pin {PIN}")
    end = next(number for number in range(start + 1, len(lines)) if re.match(r"\s*pin\(", lines[number]))
    groups = [number for number in range(start, end) if re.match(r"\s*timing\(\)", lines[number])] + [end]
    late = [(low, high) for low, high in zip(groups, groups[1:])
            if not any("sdf_cond" in line for line in lines[low:high])]
    if len(late) != 1:
        sys.exit(f"{PIN} has {len(late)} timing groups without sdf_cond, not one")
    low, high = late[0]

    # SHIFTED DELAYS
    inside = False
    shifted = 0
    for number in range(low, high):
        line = lines[number]
        if re.match(r"\s*cell_(rise|fall)\(", line):
            inside = True
        elif inside and "}" in line:
            inside = False
        elif inside:
            lines[number] = re.sub(r"-?\d+(\.\d*)?(e-?\d+)?", lambda value: f"{float(value.group()) + SHIFT_PS:g}", line)
            shifted += 1
    if not shifted:
        sys.exit(f"no cell_rise or cell_fall values in the late arc of {PIN}")
    with open(path + ".fault", "w") as handle:
        handle.writelines(lines)
    os.replace(path + ".fault", path)
    print(f"{PIN}: late clock-to-output arc {SHIFT_PS:+g} ps in {shifted} table rows of {path}")


if __name__ == "__main__":
    main()
