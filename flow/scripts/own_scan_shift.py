#!/usr/bin/env python3
# ============================================================================
# own_scan_shift.py  scan shift through every chain of the routed top
# ============================================================================

import argparse
import os
import re
import subprocess
import sys
import time

from own_layout import CheckError, finish, run

parser = argparse.ArgumentParser()
parser.add_argument("--name", required=True)
parser.add_argument("--lane-netlist", required=True)
parser.add_argument("--top-netlist", required=True)
parser.add_argument("--lane-chains", required=True)
parser.add_argument("--top-chains", required=True)
parser.add_argument("--work", required=True)
parser.add_argument("--simulate", required=True)
parser.add_argument("--spare-prefix", required=True)
parser.add_argument("--spares-used", metavar="FILE", help="spares that a change took, as LEVEL/INSTANCE")
parser.add_argument("--break-chain", metavar="CHAIN:POSITION")
parser.add_argument("--bypass", metavar="CHAIN:POSITION")
arguments = parser.parse_args()

LANES       = 4
LANE_CHAINS = 4
CHAINS      = 20
TOP_CHAINS  = range(16, 20)
SCAN_FLOP   = re.compile(r"^SDFH")
PASS_CELL   = re.compile(r"^(BUF|HB|INV|CKINV)")
NO_LOGIC    = re.compile(r"^(TAPCELL|FILLER|DECAP|ANTENNA)")
WINDOW      = 256

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
PIN      = re.compile(r"\.(\w+)\(\s*(\{.*?\}|\\\S+\s|[^()]*?)\s*\)", re.S)


# ----------------------------------------------------------------------------
# Netlists and chain lists
# ----------------------------------------------------------------------------
def read_text(path, what):
    try:
        return open(path).read()
    except OSError as error:
        raise CheckError(f"cannot read {what} {path}: {error.strerror}")


def plain(name):
    return name.replace("\\", "").strip()


def bits(net):
    net = net.strip()
    if net.startswith("{"):
        return [plain(item) for item in net[1:-1].split(",")][::-1]
    return [plain(net)]


class Netlist:
    def __init__(self, path, what):
        self.path = path
        self.text = read_text(path, what)
        self.instances = {}
        for match in INSTANCE.finditer(self.text):
            cell, name, body = match.groups()
            if cell in ("module", "wire", "input", "output", "assign"):
                continue
            pins = {pin: bits(net) for pin, net in PIN.findall(body)}
            self.instances[plain(name)] = (cell, pins, match.span())
        if not self.instances:
            raise CheckError(f"no cell instances in {path}")
        self.sinks = {}
        for name, (cell, pins, _) in self.instances.items():
            for pin, nets in pins.items():
                for bit, net in enumerate(nets):
                    self.sinks.setdefault(net, []).append((name, pin, bit))

    def scan_flops(self):
        return {name for name, (cell, _, _) in self.instances.items() if SCAN_FLOP.match(cell)}


def read_chains(path, indices):
    chains = {index: [] for index in indices}
    for number, line in enumerate(read_text(path, "chain list").splitlines(), 1):
        words = line.split()
        if not words:
            continue
        if len(words) != 2 or not words[0].isdigit() or int(words[0]) not in chains:
            raise CheckError(f"{path} line {number} is not a chain and flop: {line.strip()}")
        chains[int(words[0])].append(plain(words[1]))
    for index, flops in chains.items():
        if not flops:
            raise CheckError(f"{path} lists no flop of chain {index}")
    return chains


def read_used(path):
    used = {}
    if not path:
        return used
    for number, line in enumerate(read_text(path, "list of used spares").splitlines(), 1):
        entry = line.split("#", 1)[0].strip()
        if not entry:
            continue
        match = re.fullmatch(r"(snap_lane|snap_top)/(\S+)", entry)
        if not match:
            raise CheckError(f"{path} line {number} is not a used spare: {line.strip()}")
        used.setdefault(match.group(1), set()).add(match.group(2))
    return used


# Spare flops stay out of the chains until a change takes one, lists it as
# used and stitches it in. An unused spare flop in a chain list fails the
# check, since its clock is tied low and the chain would not shift.
def spare_flops(netlist, used):
    prefix = f"{arguments.spare_prefix}_"
    return {flop for flop in netlist.scan_flops() if flop.startswith(prefix) and flop not in used}


def chained_spares(chains, spares, level):
    return [f"{level} chain {index} holds spare flop {flop}"
            for index, flops in sorted(chains.items()) for flop in flops if flop in spares]


# Every listed flop must be a scan flop of the netlist and every scan flop
# but the spares listed, or the list is from another layout than the
# netlist.
def match_chains(netlist, chains, spares, level):
    listed = [flop for flops in chains.values() for flop in flops]
    flops = netlist.scan_flops().difference(spares)
    missing = [flop for flop in listed if flop not in flops]
    unlisted = flops.difference(listed)
    if missing or unlisted or len(set(listed)) != len(listed):
        raise CheckError(f"{level} chain list does not match {netlist.path}: "
                         f"{len(missing)} listed flops missing, {len(unlisted)} scan flops unlisted")


# ----------------------------------------------------------------------------
# Top paths to the partitions
# ----------------------------------------------------------------------------
# Follows a scan net through buffers, inverters and scan flops until it
# reaches the target, a partition pin or a port net, and returns the number
# of flops on the way.
def trace(netlist, net, target):
    flops = 0
    for _ in range(1000):
        sinks = netlist.sinks.get(net, [])
        if net == target or target in sinks:
            return flops
        sinks = [sink for sink in sinks if sink[1] in ("A", "SI")]
        if len(sinks) != 1:
            break
        name, pin, _ = sinks[0]
        cell, pins, _ = netlist.instances[name]
        if pin == "SI" and SCAN_FLOP.match(cell):
            flops += 1
            net = pins["QN"][0]
        elif pin == "A" and PASS_CELL.match(cell) and "Y" in pins:
            net = pins["Y"][0]
        else:
            break
    raise CheckError(f"scan net {net} of the top does not lead to {target}")


def top_flops(netlist, lane, chain):
    instance = f"u_lane{lane}"
    if instance not in netlist.instances:
        raise CheckError(f"no {instance} in {netlist.path}")
    pins = netlist.instances[instance][1]
    index = LANE_CHAINS * lane + chain
    before = trace(netlist, f"scan_in[{index}]", (instance, "scan_in", chain))
    after = trace(netlist, pins["scan_out"][chain], f"scan_out[{index}]")
    return before + after


# ----------------------------------------------------------------------------
# Run-time copies
# ----------------------------------------------------------------------------
# Physical-only cells have no simulation model and are dropped from the copy.
def strip_physical(text):
    return INSTANCE.sub(lambda match: "" if NO_LOGIC.match(match.group(1)) else match.group(0), text)


def set_pin(netlist, text, name, pin, net):
    start, end = netlist.instances[name][2]
    body, count = re.subn(r"\.%s\([^()]*\)" % pin, lambda _: f".{pin}({net})", text[start:end])
    if count != 1:
        raise CheckError(f"no {pin} pin on {name}")
    return text[:start] + body + text[end:]


def flop_at(chains, spec):
    try:
        chain, position = (int(field) for field in spec.split(":"))
        return chain, position, chains[chain][position]
    except (ValueError, KeyError, IndexError):
        raise CheckError(f"no chain flop at {spec}")


# A broken chain has one flop's scan input tied low, and a short one skips a
# flop by moving the next flop's scan input to the skipped flop's.
def damage(netlist, chains):
    text = netlist.text
    if arguments.break_chain:
        chain, position, flop = flop_at(chains, arguments.break_chain)
        text = set_pin(netlist, text, flop, "SI", "1'b0")
        print(f"lane chain {chain} broken at flop {position} ({flop})")
    elif arguments.bypass:
        chain, position, flop = flop_at(chains, arguments.bypass)
        if position + 1 >= len(chains[chain]):
            raise CheckError(f"no flop after {arguments.bypass}")
        start, end = netlist.instances[flop][2]
        source = re.search(r"\.SI\(([^()]*)\)", text[start:end]).group(1)
        text = set_pin(netlist, text, chains[chain][position + 1], "SI", source)
        print(f"lane chain {chain} skips flop {position} ({flop})")
    return text


# ----------------------------------------------------------------------------
# Lengths from the trace
# ----------------------------------------------------------------------------
# After the rising edge of cycle k, a chain of L flops shows the input of
# cycle k - L + 1, inverted when L is odd.
def measure(inputs, outputs):
    cycles = len(inputs)
    inverted = inputs.translate(str.maketrans("01", "10"))
    for length in range(1, cycles - WINDOW + 2):
        shown = outputs[length - 1:]
        if shown == inputs[:len(shown)]:
            return length, "output as input"
        if shown == inverted[:len(shown)]:
            return length, "output inverted"
    tail = outputs[-WINDOW:]
    if "x" in tail or "z" in tail:
        return None, "output unknown"
    if len(set(tail)) == 1:
        return None, f"output stuck at {tail[0]}"
    return None, "pattern never shown"


def read_trace(path, cycles):
    words = read_text(path, "scan trace").split()
    if len(words) != 2 * cycles or any(len(word) != CHAINS for word in words):
        raise CheckError(f"scan trace {path} does not hold {cycles} cycles of {CHAINS} chains")
    inputs = ["".join(words[2 * k][CHAINS - 1 - chain] for k in range(cycles)) for chain in range(CHAINS)]
    outputs = ["".join(words[2 * k + 1][CHAINS - 1 - chain].lower() for k in range(cycles))
               for chain in range(CHAINS)]
    return inputs, outputs


# ----------------------------------------------------------------------------
# Check
# ----------------------------------------------------------------------------
def check():
    lane = Netlist(arguments.lane_netlist, "lane netlist")
    top = Netlist(arguments.top_netlist, "top netlist")
    lane_chains = read_chains(arguments.lane_chains, range(LANE_CHAINS))
    top_chains = read_chains(arguments.top_chains, TOP_CHAINS)
    used = read_used(arguments.spares_used)
    lane_spares = spare_flops(lane, used.get("snap_lane", set()))
    top_spares = spare_flops(top, used.get("snap_top", set()))
    print(f"spare flops left out of the chains: {len(lane_spares)} in the lane, {len(top_spares)} at the top")
    chained = chained_spares(lane_chains, lane_spares, "lane") + chained_spares(top_chains, top_spares, "top")
    if chained:
        shown = ", ".join(chained[:4]) + (f" and {len(chained) - 4} more" if len(chained) > 4 else "")
        return finish(arguments.name, False, shown)
    match_chains(lane, lane_chains, lane_spares, "lane")
    match_chains(top, top_chains, top_spares, "top")

    expected = {}
    for number in range(LANES):
        for chain in range(LANE_CHAINS):
            expected[LANE_CHAINS * number + chain] = len(lane_chains[chain]) + top_flops(top, number, chain)
    for chain in TOP_CHAINS:
        expected[chain] = len(top_chains[chain])

    os.makedirs(arguments.work, exist_ok=True)
    lane_copy = os.path.join(arguments.work, "snap_lane.v")
    top_copy = os.path.join(arguments.work, "snap_top.v")
    with open(lane_copy, "w") as output:
        output.write(strip_physical(damage(lane, lane_chains)))
    with open(top_copy, "w") as output:
        output.write(strip_physical(top.text))

    # A chain up to one window longer than the longest expected one is still
    # measured over a full window.
    cycles = max(expected.values()) + 2 * WINDOW
    trace_path = os.path.join(arguments.work, "scan_trace.txt")
    log_path = os.path.join(arguments.work, "simulation.log")
    if os.path.exists(trace_path):
        os.remove(trace_path)
    command = f"{arguments.simulate} {top_copy} {lane_copy} +cycles={cycles} +trace={trace_path}"
    start = time.time()
    with open(log_path, "w") as log:
        status = subprocess.run(command, shell=True, stdout=log, stderr=subprocess.STDOUT).returncode
    seconds = time.time() - start
    print(f"simulation of {cycles} shift cycles took {seconds:.0f} s, exit {status}, log {log_path}")
    if status != 0:
        raise CheckError(f"simulation ended with exit {status}, see {log_path}")
    inputs, outputs = read_trace(trace_path, cycles)

    faults = []
    measured = {}
    print(f"{'chain':>5}  {'expected':>8}  {'measured':>8}  output")
    for chain in sorted(expected):
        length, note = measure(inputs[chain], outputs[chain])
        measured[chain] = length
        print(f"{chain:>5}  {expected[chain]:>8}  {length if length else '-':>8}  {note}")
        if length is None:
            faults.append(f"chain {chain} broken ({note})")
        elif length != expected[chain]:
            faults.append(f"chain {chain} length {length}, expected {expected[chain]}")

    if faults:
        shown = ", ".join(faults[:6]) + (f" and {len(faults) - 6} more" if len(faults) > 6 else "")
        return finish(arguments.name, False, shown)
    lanes = [" ".join(str(measured[LANE_CHAINS * number + chain]) for chain in range(LANE_CHAINS))
             for number in range(LANES)]
    lane_lengths = f"{lanes[0]} in each lane" if len(set(lanes)) == 1 else f"{' '.join(lanes)} in chains 0 to 15"
    top_lengths = " ".join(str(measured[chain]) for chain in TOP_CHAINS)
    return finish(arguments.name, True,
                  f"{len(expected)} chains shift, lengths {lane_lengths}, {top_lengths} in chains 16 to 19, "
                  f"spare flops left out: {len(lane_spares)} in the lane, {len(top_spares)} at the top")


sys.exit(run(arguments.name, check))
