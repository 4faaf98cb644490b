#!/usr/bin/env python3
# Reset X-check of the top RTL

import argparse
import glob
import json
import os
import shutil
import subprocess
import sys
import threading

BENCH = "tests/xcheck/dwln_xcheck_tb.v"
BENCH_TOP = "dwln_xcheck_tb"


def fail(message):
    print(f"reset_xcheck: FAIL: {message}", flush=True)
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description="Four-state simulation of dwln_top from reset in Icarus Verilog")
    parser.add_argument("--design", default="designs/dwln_top.json", help="design file with the RTL file list")
    parser.add_argument("--replace", action="append", default=[], metavar="FILE",
                        help="use FILE instead of the RTL file of the same name")
    parser.add_argument("--out", default="build/own/reset_xcheck", help="output folder")
    parser.add_argument("--timeout", type=int, default=600, help="simulation time limit in seconds")
    args = parser.parse_args()

    # Find the tools
    for tool in ("iverilog", "vvp"):
        if shutil.which(tool) is None:
            fail(f"{tool} not found")

    # Collect the RTL, the macro models and the bench
    with open(args.design) as handle:
        design = json.load(handle)
    files = list(design["files"])
    for replacement in args.replace:
        name = os.path.basename(replacement)
        matches = [index for index, path in enumerate(files) if os.path.basename(path) == name]
        if not matches or not os.path.isfile(replacement):
            fail(f"{replacement} replaces no RTL file of {args.design}")
        files[matches[0]] = replacement
        print(f"reset_xcheck: {replacement} replaces {name}", flush=True)
    models = sorted(glob.glob("tb/models/*.v"))
    sources = [BENCH] + files + models
    for path in sources:
        if not os.path.isfile(path):
            fail(f"{path} is missing")
    print(f"reset_xcheck: {len(files)} RTL files, {len(models)} macro models, bench {BENCH}", flush=True)

    # Compile
    os.makedirs(args.out, exist_ok=True)
    image = os.path.join(args.out, "xcheck.vvp")
    compile_command = ["iverilog", "-g2012", "-s", BENCH_TOP, "-o", image]
    compile_command += [f"-I{folder}" for folder in design.get("inc", [])]
    compile_command += sources
    print("reset_xcheck: compiling with iverilog -g2012", flush=True)
    result = subprocess.run(compile_command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    with open(os.path.join(args.out, "compile.log"), "w") as log:
        log.write(" ".join(compile_command) + "\n" + result.stdout)
    if result.returncode != 0:
        print(result.stdout, end="")
        fail("compilation failed")

    # Simulate, passing the bench's own lines through
    print("reset_xcheck: simulating", flush=True)
    lines = []
    command = ["vvp", "-n", image]
    if shutil.which("stdbuf"):
        command = ["stdbuf", "-oL"] + command
    process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    timer = threading.Timer(args.timeout, process.kill)
    timer.start()
    with open(os.path.join(args.out, "sim.log"), "w") as log:
        for line in process.stdout:
            log.write(line)
            lines.append(line.rstrip("\n"))
            if line.startswith("xcheck:"):
                print(line, end="", flush=True)
    process.wait()
    if not timer.is_alive():
        fail(f"simulation ran past {args.timeout} s")
    timer.cancel()
    if process.returncode != 0:
        fail(f"vvp exited with {process.returncode}")

    # Pass only on the bench's verdict and no error line
    verdicts = [line for line in lines if line.startswith("xcheck: PASS") or line.startswith("xcheck: FAIL")]
    if not verdicts:
        fail("the bench ended without a verdict")
    if verdicts[-1] != "xcheck: PASS" or any("ERROR" in line for line in lines):
        fail("unknown control outputs or an incomplete sequence, see " + os.path.join(args.out, "sim.log"))
    print("reset_xcheck: PASS", flush=True)


if __name__ == "__main__":
    main()
