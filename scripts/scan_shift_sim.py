#!/usr/bin/env python3
import argparse
import json
import os
import re
import subprocess
import sys

CHAINS = 16
SRAMS = [
    "RM_IHPSG13_1P_512x64_c2_bm_bist.v",
    "RM_IHPSG13_1P_256x32_c2_bm_bist.v",
    "RM_IHPSG13_1P_core_behavioral_bm_bist.v",
    "RM_IHPSG13_2P_512x32_c2_bm_bist.v",
    "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v",
]


def fail(message):
    print(f"scan_shift_sim: {message}")
    print("SCAN SHIFT FAIL")
    sys.exit(1)


parser = argparse.ArgumentParser(description="Flush a pattern through every scan chain of the top and its partitions.")
parser.add_argument("--top-netlist", required=True)
parser.add_argument("--group-netlist", required=True)
parser.add_argument("--top-chains", required=True)
parser.add_argument("--group-chains", required=True)
parser.add_argument("--drop", help="a case that leaves one element out of a chain description")
parser.add_argument("--work", required=True)
parser.add_argument("--timeout", type=int, default=1800)
args = parser.parse_args()

try:
    with open(args.top_chains) as handle:
        top = json.load(handle)["chains"]
    with open(args.group_chains) as handle:
        group = json.load(handle)["chains"]
    if args.drop:
        with open(args.drop) as handle:
            drop = json.load(handle)
        chains = group if drop["level"] == "bdf_group" else top
        chain = next(chain for chain in chains if chain["name"] == drop["chain"])
        removed = chain["elements"].pop(drop["index"])
        print(f"scan_shift_sim: {removed['name']} left out of {drop['level']} {drop['chain']}")
except (OSError, ValueError, KeyError, IndexError, StopIteration) as error:
    fail(f"can't read the chain descriptions: {error}")

# shift length of each top chain: its own flops and those of the partition chain it passes through
if len(top) != CHAINS:
    fail(f"{len(top)} chains described at the top, {CHAINS} planned")
lengths = []
for index, chain in enumerate(top):
    if chain["scan_in"] != f"scan_in[{index}]" or chain["scan_out"] != f"scan_out[{index}]":
        fail(f"{chain['name']} runs from {chain['scan_in']} to {chain['scan_out']}")
    length = 0
    for element in chain["elements"]:
        if element["kind"] == "flop":
            length += 1
        elif element["kind"] == "partition":
            length += sum(1 for inner in group[element["chain"]]["elements"] if inner["kind"] == "flop")
    lengths.append(length)

# cell models with a clock-to-output delay, because with none Icarus lets a flop behind a gate or
# buffer in the clock path take its predecessor's new value
pdk = os.environ.get("PDK_ROOT")
if not pdk:
    fail("PDK_ROOT is not set")
cells = os.path.join(pdk, "ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog")
srams = os.path.join(pdk, "ihp-sg13g2/libs.ref/sg13g2_sram/verilog")
os.makedirs(args.work, exist_ok=True)
try:
    with open(os.path.join(cells, "sg13g2_stdcell.v")) as handle:
        library = handle.read()
except OSError as error:
    fail(f"can't read the cell models: {error}")
library, delayed = re.subn(r"buf \((Q|Q_N), (int_fwire_IQN?)\);", r"buf #(0.1) (\1, \2);", library)
if delayed == 0:
    fail("no flip-flop or latch output found in the cell models")
models = os.path.join(args.work, "sg13g2_stdcell_delayed.v")
with open(models, "w") as handle:
    handle.write(library)

sources = [os.path.join(os.path.dirname(os.path.abspath(__file__)), "../tests/scan/bdf_scan_tb.sv"),
           args.top_netlist, args.group_netlist, models, os.path.join(cells, "sg13g2_udp.v")]
sources += [os.path.join(srams, name) for name in SRAMS]
for source in sources:
    if not os.path.exists(source):
        fail(f"missing {source}")

image = os.path.join(args.work, "scan_shift.vvp")
log = os.path.join(args.work, "scan_shift.log")
compile_command = ["iverilog", "-g2012", "-DFUNCTIONAL", "-s", "bdf_scan_tb", "-o", image] + sources
run_command = ["vvp", "-n", image] + [f"+length{index}={length}" for index, length in enumerate(lengths)]
try:
    with open(log, "w") as output:
        for command in (compile_command, run_command):
            output.write(" ".join(command) + "\n")
            output.flush()
            result = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, timeout=args.timeout)
            if result.returncode != 0:
                fail(f"{command[0]} stopped with exit code {result.returncode}, see {log}")
except subprocess.TimeoutExpired:
    fail(f"no result within {args.timeout} s, see {log}")
except OSError as error:
    fail(f"can't run the simulator: {error}")

# one line per chain from the bench, else the run counts as failed
with open(log) as handle:
    text = handle.read()
results = {}
for match in re.finditer(r"^SCAN chain (\d+) length (\d+) bits (\d+) misses (\d+) first (-?\d+)$", text, re.MULTILINE):
    results[int(match.group(1))] = [int(value) for value in match.groups()[1:]]
if "SCAN ERROR" in text or not re.search(r"^SCAN done", text, re.MULTILINE):
    fail(f"the bench did not finish, see {log}")

failed = 0
for index, length in enumerate(lengths):
    if index not in results:
        print(f"{top[index]['name']:8} no result")
        failed += 1
        continue
    bench_length, bits, misses, first = results[index]
    ok = misses == 0 and bench_length == length
    failed += not ok
    detail = "" if ok else f", {misses} bits wrong, first at bit {first}"
    print(f"{top[index]['name']:8} scan_in[{index}] to scan_out[{index}]: {length} shifts, {bits} bits"
          f"{detail}  {'PASS' if ok else 'FAIL'}")
print(f"total: {CHAINS - failed} of {CHAINS} chains pass, {sum(lengths)} flops")
print("SCAN SHIFT PASS" if failed == 0 else "SCAN SHIFT FAIL")
sys.exit(1 if failed else 0)
