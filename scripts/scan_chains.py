#!/usr/bin/env python3
# =============================================================================
# scan_chains.py : scan chains traced through the netlist
# =============================================================================

import json
import re
import sys

CHAINS = 18
PARTITIONS = 8

FLOP = re.compile(r"^SDFHx\d+_ASAP7_75t_(R|L|SL)$")
BUFFER = re.compile(r"^(BUFx\w+|HB\dx\w+)_ASAP7_75t_(R|L|SL)$")
INVERTER = re.compile(r"^INVx\w+_ASAP7_75t_(R|L|SL)$")


class ChainError(Exception):
    pass


class Module:
    def __init__(self, body):
        self.ports = body["ports"]
        self.cells = body["cells"]
        self.loads = {}
        self.outputs = {}
        for port, data in body["ports"].items():
            if data["direction"] == "output":
                for index, bit in enumerate(data["bits"]):
                    self.outputs.setdefault(bit, []).append((port, index))
        for cell, data in self.cells.items():
            for pin, bits in data["connections"].items():
                if data["port_directions"].get(pin) != "input":
                    continue
                for index, bit in enumerate(bits):
                    self.loads.setdefault(bit, []).append((cell, pin, index))
        self.flops = {cell for cell, data in self.cells.items() if FLOP.match(data["type"])}

    def port_bit(self, port, index):
        return self.ports[port]["bits"][index]

    # Chain successors of a net: scan inputs, a partition's scan input or a
    # scan output, found through buffers and inverters
    def successors(self, bit):
        found = []
        pending = [(bit, 0)]
        while pending:
            net, parity = pending.pop()
            for port, index in self.outputs.get(net, []):
                if port == "scan_out":
                    found.append(("port", index, parity))
            for cell, pin, index in self.loads.get(net, []):
                kind = self.cells[cell]["type"]
                if FLOP.match(kind) and pin == "SI":
                    found.append(("flop", cell, parity))
                elif kind == "psrt_part" and pin == "scan_in":
                    found.append(("partition", (cell, index), parity))
                elif BUFFER.match(kind) or INVERTER.match(kind):
                    step = 1 if INVERTER.match(kind) else 0
                    pending.append((self.cells[cell]["connections"]["Y"][0], parity ^ step))
        return found


def walk(module, bit, partition_chains, label):
    # Flops in order and inversions from a net to the scan output it reaches
    flops = []
    inversions = 0
    visited = set()
    while True:
        found = module.successors(bit)
        if len(found) != 1:
            where = ", ".join(f"{kind} {target}" for kind, target, _ in found) or "nothing"
            raise ChainError(f"{label}: after {len(flops)} flops the chain reaches {where}")
        kind, target, parity = found[0]
        inversions += parity
        if kind == "port":
            return flops, inversions, target
        if kind == "flop":
            if target in visited:
                raise ChainError(f"{label}: loops back to {target}")
            visited.add(target)
            flops.append(target)
            inversions += 1
            bit = module.cells[target]["connections"]["QN"][0]
            continue
        instance, index = target
        inner = partition_chains[index]
        flops.extend(f"{instance}/{flop}" for flop in inner["flops"])
        inversions += inner["inversions"]
        bit = module.cells[instance]["connections"]["scan_out"][inner["out"]]


def main():
    netlist = json.load(open(sys.argv[1]))["modules"]
    top = Module(netlist["psrt_top"])
    part = Module(netlist["psrt_part"])
    errors = []

    # Partition chains from their own ports
    partition_chains = {}
    for index in range(2):
        try:
            flops, inversions, out = walk(part, part.port_bit("scan_in", index), {}, f"psrt_part scan_in[{index}]")
        except ChainError as error:
            errors.append(str(error))
            continue
        if out != index:
            errors.append(f"psrt_part scan_in[{index}] ends at scan_out[{out}]")
        partition_chains[index] = {"flops": flops, "inversions": inversions, "out": out}
    on_chain = [flop for chain in partition_chains.values() for flop in chain["flops"]]
    if len(partition_chains) == 2 and set(on_chain) != part.flops:
        errors.append(f"psrt_part: {len(part.flops - set(on_chain))} scan flops on no chain")

    # Top chains, partition chains included
    instances = {cell for cell, data in top.cells.items() if data["type"] == "psrt_part"}
    if len(instances) != PARTITIONS:
        errors.append(f"psrt_top holds {len(instances)} partitions, not {PARTITIONS}")
    expected = {}
    top_flops = []
    for chain in range(CHAINS):
        try:
            flops, inversions, out = walk(top, top.port_bit("scan_in", chain), partition_chains, f"scan_in[{chain}]")
        except (ChainError, KeyError) as error:
            errors.append(str(error))
            continue
        if out != chain:
            errors.append(f"scan_in[{chain}] ends at scan_out[{out}]")
        top_flops += [flop for flop in flops if "/" not in flop]
        through = sorted({flop.split("/")[0] for flop in flops if "/" in flop})
        if chain < 2 * PARTITIONS and through != [f"u_part{chain // 2}"]:
            errors.append(f"scan_in[{chain}] runs through {through or 'no partition'}, not u_part{chain // 2}")
        if chain >= 2 * PARTITIONS and through:
            errors.append(f"scan_in[{chain}] runs through {through}")
        expected[chain] = (len(flops), inversions % 2)
        print(f"TRACE chain {chain} flops {len(flops)} inverted {inversions % 2} through {' '.join(through) or 'top'}")
    if len(set(top_flops)) != len(top_flops) or set(top_flops) != top.flops:
        errors.append(f"psrt_top: {len(top.flops - set(top_flops))} scan flops on no chain")

    total = len(top.flops) + PARTITIONS * len(part.flops)
    print(f"TRACE scan flops {total}: top {len(top.flops)}, partition {len(part.flops)} x {PARTITIONS}")

    # Shift simulation against the trace
    if len(sys.argv) > 2:
        measured = {}
        unmatched = set()
        for line in open(sys.argv[2]):
            hit = re.match(r"SCAN chain (\d+) latency (\d+) inverted (\d)", line)
            if hit:
                measured[int(hit.group(1))] = (int(hit.group(2)), int(hit.group(3)))
            elif re.match(r"SCAN chain (\d+) no match", line):
                unmatched.add(int(line.split()[2]))
                errors.append(f"chain {line.split()[2]}: scan_out never delivers the pattern of scan_in")
        for chain in range(CHAINS):
            if chain not in measured:
                if chain in expected and chain not in unmatched:
                    errors.append(f"chain {chain}: no result from the simulation")
                continue
            if chain in expected and measured[chain] != expected[chain]:
                errors.append(f"chain {chain}: simulation shows latency {measured[chain][0]} inverted {measured[chain][1]}, "
                              f"netlist {expected[chain][0]} flops inverted {expected[chain][1]}")

    for error in errors:
        print(f"SCAN FAIL {error}")
    if errors:
        sys.exit(1)
    print("SCAN PASS" if len(sys.argv) > 2 else "TRACE PASS")


if __name__ == "__main__":
    main()
