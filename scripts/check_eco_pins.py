#!/usr/bin/env python3
# ============================================================================
# check_eco_pins.py : replay pins and route of the ECO revision
# ============================================================================

import argparse
import re
import sys


def read_def(path):
    units = 1000
    die = None
    pins = {}
    parts = {}
    wires = {}
    members = {}
    section = None
    name = None
    with open(path) as handle:
        for line in handle:
            text = line.strip()
            if text.startswith("UNITS DISTANCE MICRONS"):
                units = int(text.split()[3])
            elif text.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", text)]
                die = (numbers[0], numbers[1], numbers[2], numbers[3])
            elif re.match(r"^(PINS|COMPONENTS|NETS) ", text):
                section = text.split()[0]
            elif text.startswith("END "):
                section = None
            elif section == "PINS":
                match = re.match(r"^- (\S+) ", text)
                if match:
                    name = match.group(1)
                    pins[name] = {}
                match = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
                if match:
                    pins[name]["layer"] = match.group(1)
                    pins[name]["shape"] = tuple(int(value) for value in match.groups()[1:])
                match = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", text)
                if match:
                    pins[name]["at"] = (int(match.group(1)), int(match.group(2)))
            elif section == "COMPONENTS":
                match = re.match(r"^- (\S+) psrt_part .*\( (-?\d+) (-?\d+) \) (\S+)", text)
                if match:
                    parts[match.group(1)] = (int(match.group(2)), int(match.group(3)), match.group(4))
            elif section == "NETS":
                match = re.match(r"^- (\S+)", text)
                if match:
                    name = match.group(1)
                if "ROUTED" not in text and "NEW" not in text:
                    for inst, pin in re.findall(r"\( (\S+) (\S+) \)", text):
                        members.setdefault(name, []).append(inst)
                for layer, x0, y0, x1, y1 in re.findall(
                        r"(?:ROUTED|NEW) (M\d+) (?:\d+ )?\( (\d+) (\d+)(?: \d+)? \) \( (\S+) (\S+)", text):
                    x1 = int(x0) if x1 == "*" else int(x1)
                    y1 = int(y0) if y1 == "*" else int(y1)
                    wires.setdefault(name, []).append((layer, int(x0), int(y0), x1, y1))
    return units, die, pins, parts, wires, members


def pin_box(pin):
    x, y = pin["at"]
    x0, y0, x1, y1 = pin["shape"]
    return (x + x0, y + y0, x + x1, y + y1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--order", required=True)
    parser.add_argument("--partition", default="u_part7")
    parser.add_argument("--lef", required=True)
    arguments = parser.parse_args()

    with open(arguments.order) as handle:
        order = [line.strip() for line in handle if line.strip() and not line.startswith("#")]
    units, die, pins, parts, wires, members = read_def(arguments.def_path)
    faults = []

    # Pins
    replay = sorted(name for name in pins if name.startswith("rp_"))
    if sorted(order) != replay or len(set(order)) != len(order):
        faults.append("the order file does not list each rp_ port once")
    quarter = die[0] + 0.75 * (die[2] - die[0])
    for name in replay:
        box = pin_box(pins[name])
        if box[1] != die[1]:
            faults.append(f"{name} is not on the south edge (y {box[1] / units:.3f} um)")
        if box[0] < quarter or box[2] > die[2]:
            faults.append(f"{name} at x {box[0] / units:.3f} um lies outside the east quarter")
    placed = sorted(replay, key=lambda name: pins[name]["at"][0])
    if placed != [name for name in order if name in pins]:
        first = next(index for index, (a, b) in enumerate(zip(placed, order)) if a != b)
        faults.append(f"pin order differs from the file at position {first}: {placed[first]} where {order[first]} belongs")

    # Clearance from every other pin on the south edge
    others = [name for name in pins if not name.startswith("rp_") and pin_box(pins[name])[1] == die[1]]
    west = min(pin_box(pins[name])[0] for name in replay)
    east = max(pin_box(pins[name])[2] for name in replay)
    for name in others:
        box = pin_box(pins[name])
        if box[2] > west - units and box[0] < east + units:
            faults.append(f"{name} lies within 1 um of the replay pins")

    # Replay nets: the port nets and every net of their port buffers
    buffers = {inst for name in replay for inst in members.get(name, []) if inst != "PIN"}
    replay_nets = {net for net, insts in members.items() if buffers & set(insts)} | set(replay)

    # Over the partition the top has M6 and M7. Only replay nets may run
    # there, and only over its east half. Wires that end on the partition's
    # pins reach less than 1 um into its outline.
    x, y, orient = parts[arguments.partition]
    with open(arguments.lef) as handle:
        width, height = (float(value) for value in re.search(r"SIZE ([\d.]+) BY ([\d.]+)", handle.read()).groups())
    x1 = x + round(width * units)
    y1 = y + round(height * units)
    middle = (x + x1) / 2
    x, y, x1, y1 = x + units, y + units, x1 - units, y1 - units
    over = {}
    for net, segments in wires.items():
        for layer, a0, b0, a1, b1 in segments:
            if max(a0, a1) <= x or min(a0, a1) >= x1 or max(b0, b1) <= y or min(b0, b1) >= y1:
                continue
            over.setdefault(net, set()).add(layer)
            if net in replay_nets and min(a0, a1) < middle:
                faults.append(f"{net} runs over the west half of {arguments.partition} on {layer}")
    stray = sorted(net for net in over if net not in replay_nets)
    if stray:
        faults.append(f"{len(stray)} other nets run over {arguments.partition}, first {stray[:3]}")
    layers = sorted(set().union(*over.values())) if over else []

    # Replay nets that run south in the channel east of the partition
    channel = sorted(net for net in replay_nets
                     if any(min(a0, a1) >= x1 + units and min(b0, b1) < y1 for _, a0, b0, a1, b1 in wires.get(net, [])))
    if channel:
        faults.append(f"{len(channel)} replay nets run south in the channel east of {arguments.partition}, first {channel[:3]}")

    print(f"replay pins: {len(replay)}, x {west / units:.3f} to {east / units:.3f} um on the south edge, "
          f"east quarter from {quarter / units:.3f} um, {len(others)} other pins on that edge")
    print(f"over {arguments.partition}: {len(over)} nets, layers {layers}; "
          f"{len(channel)} replay nets in the channel east of it")
    for fault in faults[:20]:
        print("  " + fault)
    print("PINS FAIL" if faults else "PINS PASS")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
