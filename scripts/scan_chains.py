"""Scan chains and clock domains of a flat netlist, found by tracing its nets."""
import re
from collections import defaultdict
from pathlib import Path

CHAINS = 2
PASS_THROUGH = r"sg13g2_(buf|dlygate4sd\d|dlygate)\w*"
INVERTING = r"sg13g2_inv\w*"
CLOCK_GATE = r"sg13g2_slgcp\w*"
PHYSICAL = [r"bondpad_\w+", r"sg13g2_(fill|decap|antennanp)\w*"]


class ChainError(Exception):
    pass


def parse_netlist(text):
    """Instances as name: (cell, pins), and the loads of every net as (instance, pin)."""
    instances = {}
    loads = defaultdict(list)
    statement = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.M | re.S)
    connection = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)?\s*\)")
    for cell, name, body in statement.findall(text):
        if cell in ("module", "assign"):
            continue
        pins = {pin: net.strip() for pin, net in connection.findall(body)}
        instances[name.strip()] = (cell, pins)
        for pin, net in pins.items():
            if net:
                loads[net].append((name.strip(), pin))
    for left, right in re.findall(r"^\s*assign\s+(\S+)\s*=\s*(\S+)\s*;", text, re.M):
        loads[right].extend(loads.get(left, []))
    return instances, loads


def is_scan_flop(pins):
    return "SCD" in pins and "SCE" in pins


def chain_sinks(net, instances, loads, inverted, seen):
    """Chain inputs fed by a net, through buffers and inverters."""
    found = []
    for name, pin in loads.get(net, []):
        cell, pins = instances[name]
        if pin == "SCD" and "SCE" in pins:
            found.append((name, "flop", inverted))
        elif pin == "D" and "GATE_N" in pins:
            found.append((name, "latch", inverted))
        elif pin == "c2p" and re.search(r"scan_out", pins.get("pad", "")):
            found.append((name, "end", inverted))
        elif pin == "A" and name not in seen and (re.fullmatch(PASS_THROUGH, cell) or re.fullmatch(INVERTING, cell)):
            seen.add(name)
            output = pins.get("X") or pins.get("Y")
            flip = inverted ^ bool(re.fullmatch(INVERTING, cell))
            found.extend(chain_sinks(output, instances, loads, flip, seen))
    return found


def trace(chain, instances, loads):
    """Flops of one chain from scan_in outwards, each with the inversion between scan_in and its SCD pin,
    then the lockup latch count and the inversion between scan_in and scan_out."""
    pad = [name for name, (cell, pins) in instances.items()
           if "p2c" in pins and re.fullmatch(rf"scan_in\[{chain}\]", pins.get("pad", ""))]
    if len(pad) != 1:
        raise ChainError(f"no single input pad on scan_in[{chain}]")
    net = instances[pad[0]][1]["p2c"]
    flops, latches, inverted = [], 0, False
    while True:
        sinks = chain_sinks(net, instances, loads, inverted, set())
        if len(sinks) != 1:
            where = flops[-1][0] if flops else pad[0]
            raise ChainError(f"chain {chain} forks or stops after {where} ({len(sinks)} chain inputs on its output)")
        name, kind, inverted = sinks[0]
        if kind == "end":
            return flops, latches, inverted
        if kind == "flop":
            flops.append((name, inverted))
        else:
            latches += 1
        if len(flops) > len(instances):
            raise ChainError(f"chain {chain} runs in a loop")
        net = instances[name][1]["Q"]


def read_chains(path):
    """The netlist's text, instances, loads and scan flop count, and the trace of every chain, which must
    hold every scan flop once."""
    path = Path(path)
    if not path.exists():
        raise ChainError(f"netlist {path} is missing")
    text = path.read_text()
    instances, loads = parse_netlist(text)
    scan_flops = sum(1 for cell, pins in instances.values() if is_scan_flop(pins))
    chains = [trace(chain, instances, loads) for chain in range(CHAINS)]
    traced = {name for links, _, _ in chains for name, _ in links}
    if len(traced) != scan_flops:
        raise ChainError(f"the chains hold {len(traced)} of {scan_flops} scan flops")
    return text, instances, loads, scan_flops, chains


def clock_domains(instances, flops):
    """The clock pin that reaches each flop, through buffers, inverters and clock gates; None where the
    clock comes from anything else or reaches the flop inverted."""
    drivers = {}
    for name, (cell, pins) in instances.items():
        for pin in ("X", "Y", "GCLK", "p2c"):
            if pins.get(pin):
                drivers[pins[pin]] = name
    found = {}
    for flop in flops:
        net, inverted, port = instances[flop][1].get("CLK"), False, None
        for _ in range(100):
            source = drivers.get(net)
            if source is None:
                break
            cell, pins = instances[source]
            if "p2c" in pins:
                port = pins.get("pad")
                break
            if re.fullmatch(CLOCK_GATE, cell):
                net = pins.get("CLK")
            elif re.fullmatch(PASS_THROUGH, cell) or re.fullmatch(INVERTING, cell):
                inverted ^= bool(re.fullmatch(INVERTING, cell))
                net = pins.get("A")
            else:
                break
        found[flop] = None if inverted else port
    return found


def clock_gates(instances, flops):
    """The clock gate whose output reaches each flop's clock pin through buffers and inverters, or None."""
    drivers = {pins[pin]: name for name, (cell, pins) in instances.items() for pin in ("X", "Y", "GCLK")
               if pins.get(pin)}
    found = {}
    for flop in flops:
        net, gate = instances[flop][1].get("CLK"), None
        for _ in range(100):
            source = drivers.get(net)
            if source is None:
                break
            cell, pins = instances[source]
            if re.fullmatch(CLOCK_GATE, cell):
                gate = source
                break
            if not (re.fullmatch(PASS_THROUGH, cell) or re.fullmatch(INVERTING, cell)):
                break
            net = pins.get("A")
        found[flop] = gate
    return found


def tie_pin(text, instance, pin, value):
    """The netlist text with one pin of one instance tied to a constant."""
    pattern = re.compile(rf"(^\s*\w+\s+{re.escape(instance)}\s*\([^;]*?\.{pin}\s*\()\s*[^();]*?\s*(\))", re.M)
    text, count = pattern.subn(rf"\g<1>{value}\2", text, count=1)
    if count != 1:
        raise ChainError(f"no pin {pin} on {instance}")
    return text
