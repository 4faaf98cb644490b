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

# Reset orders and the bench's plusargs for each
ORDERS = {
    "config-first": [],
    "core-first": ["+core_first"],
}


def fail(message):
    print(f"reset_xcheck: FAIL: {message}", flush=True)
    sys.exit(1)


# Run one reset order and return its failure, or None
def simulate(image, order, seed, out, timeout):
    print(f"reset_xcheck: {order}: simulating", flush=True)
    lines = []
    command = ["vvp", "-n", image] + ORDERS[order] + [f"+seed={seed}"]
    if shutil.which("stdbuf"):
        command = ["stdbuf", "-oL"] + command
    log_path = os.path.join(out, f"sim-{order}.log")
    process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    timer = threading.Timer(timeout, process.kill)
    timer.start()
    with open(log_path, "w") as log:
        log.write(" ".join(command) + "\n")
        for line in process.stdout:
            log.write(line)
            lines.append(line.rstrip("\n"))
            if line.startswith("xcheck:"):
                print(f"reset_xcheck: {order}: {line}", end="", flush=True)
    process.wait()
    if not timer.is_alive():
        return f"simulation ran past {timeout} s"
    timer.cancel()
    if process.returncode != 0:
        return f"vvp exited with {process.returncode}"

    # Pass only on the bench's verdict and no error line
    verdicts = [line for line in lines if line.startswith("xcheck: PASS") or line.startswith("xcheck: FAIL")]
    if not verdicts:
        return "the bench ended without a verdict"
    if verdicts[-1] != "xcheck: PASS" or any("ERROR" in line for line in lines):
        return "unknown control outputs or an incomplete sequence, see " + log_path
    return None


def main():
    parser = argparse.ArgumentParser(description="Four-state simulation of dwln_top from reset in Icarus Verilog")
    parser.add_argument("--design", default="designs/dwln_top.json", help="design file with the RTL file list")
    parser.add_argument("--replace", action="append", default=[], metavar="FILE",
                        help="use FILE instead of the RTL file of the same name")
    parser.add_argument("--out", default="build/own/reset_xcheck", help="output folder")
    parser.add_argument("--timeout", type=int, default=600, help="simulation time limit in seconds")
    parser.add_argument("--order", action="append", choices=sorted(ORDERS), metavar="ORDER",
                        help="reset order to simulate, config-first or core-first; default both")
    parser.add_argument("--seed", type=int, default=1, help="seed of the release edges in the core-first order")
    args = parser.parse_args()
    orders = args.order or ["config-first", "core-first"]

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

    # Simulate each order on its own, then judge them together
    failures = []
    for order in orders:
        failure = simulate(image, order, args.seed, args.out, args.timeout)
        if failure:
            print(f"reset_xcheck: {order}: FAIL: {failure}", flush=True)
            failures.append(order)
        else:
            print(f"reset_xcheck: {order}: PASS", flush=True)
    if failures:
        fail("failed in " + ", ".join(failures))
    print("reset_xcheck: PASS", flush=True)


if __name__ == "__main__":
    main()
