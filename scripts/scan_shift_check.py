#!/usr/bin/env python3
# Scan shift check

import argparse
import collections
import os
import re
import shutil
import sys

import simulation_run

CHAINS = 8
NAME = "scan_shift_check"

# Spare flops of a base for metal-only fixes, stitched into the chains like every other flop
SPARE_FLOP = re.compile(r"spare_\d{2}_flop")
SPARE_INSTANCE = re.compile(r"^\s*\S+\s+(spare_\d{2}_flop)\s*\(", re.MULTILINE)


def say(message):
    print(f"{NAME}: {message}", flush=True)


def stop(message):
    say(f"FAIL, {message}")
    sys.exit(1)


def read_chains(path):
    chains = collections.defaultdict(list)
    with open(path) as listing:
        for number, line in enumerate(listing, 1):
            fields = line.split()
            if not fields:
                continue
            if len(fields) != 3 or not fields[0].isdigit():
                stop(f"{path}:{number} is not 'chain domain instance': {line.strip()}")
            chain, domain, instance = fields
            if domain != "lockup":
                chains[int(chain)].append(re.sub(r"\\(.)", r"\1", instance))
    return chains


def verilog_name(name):
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name):
        return name
    return "\\" + name + " "


# Find the scan data pin of an instance in the netlist text
def scan_pin(text, instance):
    header = re.search(r"\s" + re.escape(verilog_name(instance)) + r"\s*\(", text)
    if header is None:
        stop(f"instance {instance} is not in the netlist")
    end = text.index(");", header.end())
    pin = re.compile(r"\.SCD\(([^()]*)\)").search(text, header.end(), end)
    if pin is None:
        stop(f"instance {instance} has no SCD pin")
    return pin


# Copy the netlist with one chain damaged in its middle
def damage_netlist(source, target, chains, chain, kind):
    order = chains[chain]
    middle = len(order) // 2
    with open(source) as netlist:
        text = netlist.read()
    victim = scan_pin(text, order[middle + 1])
    if kind == "cut":
        replacement = "1'b0"
        say(f"cutting chain {chain} at {order[middle + 1]} (scan input tied low)")
    else:
        replacement = scan_pin(text, order[middle]).group(1)
        say(f"shortening chain {chain}: {order[middle + 1]} now takes the input of {order[middle]}")
    text = text[:victim.start(1)] + replacement + text[victim.end(1):]
    with open(target, "w") as netlist:
        netlist.write(text)


# Run the simulator, echo the bench's lines and keep the whole output
def simulate(command, log_path, timeout):
    return simulation_run.simulate(command, log_path, timeout, r"^SCAN", say, stop)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True, help="chain listing written by the scan stitch")
    parser.add_argument("--work", required=True, help="scratch folder, also holding files.f")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=600)
    parser.add_argument("--damage", choices=["cut", "short"], help="damage one chain and expect the check to fail")
    parser.add_argument("--damage-chain", type=int, default=3)
    parser.add_argument("command", nargs=argparse.REMAINDER, help="-- simulator command reading WORK/files.f")
    args = parser.parse_args()
    command = args.command[1:] if args.command[:1] == ["--"] else args.command
    if not command:
        stop("no simulator command given")

    # Read the chain listing
    for path in (args.netlist, args.chains):
        if not os.path.isfile(path):
            stop(f"{path} is missing")
    chains = read_chains(args.chains)
    if sorted(chains) != list(range(CHAINS)):
        stop(f"{args.chains} lists chains {sorted(chains)}, expected 0 to {CHAINS - 1}")
    lengths = [len(chains[chain]) for chain in range(CHAINS)]
    say(f"{args.chains}: chain lengths {' '.join(map(str, lengths))}, {sum(lengths)} flops")

    # Find every spare flop of the netlist on a listed chain, because the flush shifts only what the listing holds
    with open(args.netlist) as netlist:
        netlist_spares = set(SPARE_INSTANCE.findall(netlist.read()))
    spares = [sum(1 for name in chains[chain] if SPARE_FLOP.fullmatch(name)) for chain in range(CHAINS)]
    listed_spares = {name for chain in range(CHAINS) for name in chains[chain] if SPARE_FLOP.fullmatch(name)}
    unlisted = sorted(netlist_spares - listed_spares)
    if unlisted:
        stop(f"{len(unlisted)} spare flops of the netlist are on no listed chain, so no flush reaches them: "
             f"{' '.join(unlisted[:5])}")
    if netlist_spares or listed_spares:
        say(f"{sum(spares)} spare flops on the chains, {' '.join(map(str, spares))} per chain, "
            f"counted in the chain lengths and shifted with the other flops")
    else:
        say("no spare flops in the netlist or the listing")

    # Prepare the scratch folder and the netlist
    shutil.rmtree(args.work, ignore_errors=True)
    os.makedirs(args.work)
    netlist = os.path.abspath(args.netlist)
    if args.damage:
        netlist = os.path.join(os.path.abspath(args.work), "damaged.v")
        damage_netlist(args.netlist, netlist, chains, args.damage_chain, args.damage)
    repository = os.path.abspath(os.path.join(os.path.dirname(__file__), ".."))
    models = sorted(os.path.join(repository, "tb/models", name) for name in os.listdir(os.path.join(repository, "tb/models")))
    with open(os.path.join(args.work, "files.f"), "w") as files:
        files.write("\n".join(models + [netlist, os.path.join(repository, "tb/tb_scan_shift.sv")]) + "\n")

    # Shift the chains
    plusargs = [f"+length{chain}={lengths[chain]}" for chain in range(CHAINS)] + [f"+seed={args.seed}"]
    status, lines = simulate(command + plusargs, os.path.join(args.work, "sim.log"), args.timeout)
    results = {}
    for line in lines:
        match = re.match(r"SCAN chain (\d+): length (\d+), report (\d+), (\d+) bits wrong: (\w+)", line)
        if match:
            results[int(match.group(1))] = (int(match.group(2)), int(match.group(4)), match.group(5) == "ok")
    passed = status == 0 and "SCAN PASS" in lines and len(results) == CHAINS and all(r[2] for r in results.values())
    if len(results) != CHAINS:
        stop(f"the bench reported {len(results)} of {CHAINS} chains, see {args.work}/sim.log")

    # Judge a damaged netlist, which must fail on its own chain only
    if args.damage:
        length, wrong, good = results[args.damage_chain]
        others = all(results[chain][2] for chain in results if chain != args.damage_chain)
        want_length = lengths[args.damage_chain] - 1 if args.damage == "short" else 0
        if passed or good or not others or length != want_length or wrong == 0:
            stop(f"the damaged chain {args.damage_chain} was not caught as expected (length {length}, "
                 f"{wrong} bits wrong)")
        say(f"PASS, the damaged chain {args.damage_chain} failed as it must (length {length}, {wrong} bits wrong)")
        return

    if not passed:
        stop(f"see {args.work}/sim.log")
    say(f"PASS, {CHAINS} chains of {sum(lengths)} flops shift without loss")


if __name__ == "__main__":
    main()
