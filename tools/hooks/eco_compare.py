#!/usr/bin/env python3
"""Lists the endpoints whose logic differs between two synthesized netlists, by eqcheck.

Usage: eco_compare.py OLD_SYNTH NEW_SYNTH LEF_DIR FOLDER THREADS

Both netlists are cut open at their registers (scripts/eco_cones.py cut), so that each register
input is an output compared by name. Each round leaves out the outputs that the last round found
different, until the rest are proved equal. FOLDER/different.txt then lists the outputs left out.
"""
import glob
import gzip
import json
import os
import shutil
import subprocess
import sys

old, new, lef_dir, folder, threads = sys.argv[1:6]
folder = os.path.realpath(folder)
inputs = os.path.join(folder, "in")
os.makedirs(os.path.join(inputs, "lib"), exist_ok=True)
different_path = os.path.join(folder, "different.txt")
open(different_path, "w").close()

libraries = []
kit = os.path.join(os.environ["FLOW_HOME"], "platforms/asap7/lib/NLDM")
for path in sorted(glob.glob(os.path.join(kit, "asap7sc7p5t_*_[LRS]*VT_SS_nldm_2*.lib*"))):
    plain = os.path.join(inputs, "lib", os.path.basename(path).removesuffix(".gz"))
    if not os.path.exists(plain):
        with (gzip.open(path) if path.endswith(".gz") else open(path, "rb")) as source, open(plain, "wb") as target:
            shutil.copyfileobj(source, target)
    libraries += ["--lib", os.path.relpath(plain, folder)]

different = set()
for round_number in range(1, 21):
    subprocess.run([sys.executable, "scripts/eco_cones.py", "cut", old, new, lef_dir, inputs, different_path], check=True)
    for name in ("report.json", "eqcheck.log"):
        if os.path.exists(os.path.join(folder, name)):
            os.remove(os.path.join(folder, name))
    command = ["eqcheck", "in/old.v", "in/new.v", "--top", "cut", *libraries, "--report", "report.json",
               "--log", "eqcheck.log", "--threads", threads, "--wall", "900"]
    result = subprocess.run(command, cwd=folder, capture_output=True, text=True)
    print(f"round {round_number}: eqcheck exit {result.returncode}, {len(different)} outputs left out")
    if result.returncode == 0:
        print(f"equal: every other output; different: {len(different)}")
        sys.exit(0)
    if result.returncode != 1:
        print(result.stdout[-2000:])
        sys.exit(f"eqcheck gave no answer (exit {result.returncode})")
    report = json.load(open(os.path.join(folder, "report.json")))
    found = {item["golden"] for item in report["comparison"].get("differences", [])}
    found |= {item["golden"] for item in report.get("diagnosis", {}).get("failing", [])}
    if not found - different:
        sys.exit("eqcheck reports a difference that is already left out")
    different |= found
    with open(different_path, "w") as handle:
        handle.write("\n".join(sorted(different)) + "\n")
sys.exit("no proof after 20 rounds")
