#!/usr/bin/env python3
# ==============================================================================
# chain_lengths.py
# Scan chains traced in the final netlist
# ==============================================================================

import re

import common

CHAIN_COUNT = 8
SCAN_MODE_REGISTER = "u_core.u_tap.scan_mode_q"
SCAN_FLOP = re.compile(r"^sg13g2_sdf")
LATCH = re.compile(r"^sg13g2_dl[lh]")
PASS_THROUGH = re.compile(r"^sg13g2_(buf|dlygate)")


def end_buffer(chain):
    return f"u_core.g_scan_out[{chain}].u_buf.u_cell"


def pad_inputs(netlist):
    pads = {}
    for name, (master, pins) in netlist.instances.items():
        if master.startswith("sg13g2_IOPad") and "pad" in pins and "p2c" in pins:
            pads[pins["pad"]] = name
    return pads


# Scan elements fed by a net, through buffers and hold delays
def next_element(netlist, net, chain):
    found = []
    pending = [net]
    seen = set()
    while pending:
        current = netlist.find(pending.pop())
        if current in seen:
            continue
        seen.add(current)
        for instance, pin in netlist.pins_on(current):
            master = netlist.instances[instance][0]
            if instance == end_buffer(chain) and pin == "A":
                found.append(("end", instance))
            elif SCAN_FLOP.match(master) and pin == "SCD":
                found.append(("flop", instance))
            elif LATCH.match(master) and pin == "D":
                found.append(("latch", instance))
            elif PASS_THROUGH.match(master) and pin == "A" and instance != end_buffer(chain):
                pending.append(netlist.net_of(instance, "X"))
    return found


def trace(netlist, pads, chain):
    port = f"adc_data[{chain}]"
    if port not in pads:
        raise common.CheckError(f"no input pad on {port}")
    net = netlist.net_of(pads[port], "p2c")
    elements = []
    visited = set()
    while True:
        found = next_element(netlist, net, chain)
        if len(found) != 1:
            where = elements[-1][1] if elements else port
            listing = ", ".join(f"{kind} {name}" for kind, name in found[:4]) or "nothing"
            raise common.CheckError(f"chain {chain} after {where} reaches {listing}")
        kind, instance = found[0]
        if kind == "end":
            return elements
        if instance in visited:
            raise common.CheckError(f"chain {chain} loops at {instance}")
        visited.add(instance)
        elements.append((kind, instance))
        net = netlist.net_of(instance, "Q")


def body():
    folder = common.work_folder("chain_lengths")
    netlist_source = common.setting("CHAIN_NETLIST", "build/flow/6_final.v")
    netlist_path = common.copy_input(netlist_source, folder)
    chains_path = common.copy_input(common.setting("SCAN_CHAINS", "build/flow/reports/scan_chains.txt"), folder)
    netlist = common.Netlist(netlist_path)
    definitions = common.read_chains(chains_path)
    pads = pad_inputs(netlist)

    problems = []
    if sorted(definitions) != list(range(CHAIN_COUNT)):
        problems.append(f"definitions list chains {sorted(definitions)}")

    traced = {chain: trace(netlist, pads, chain) for chain in range(CHAIN_COUNT)}

    # Lengths and membership
    lengths = {chain: sum(kind == "flop" for kind, name in elements) for chain, elements in traced.items()}
    latches = sum(kind == "latch" for elements in traced.values() for kind, name in elements)
    if max(lengths.values()) - min(lengths.values()) > 1:
        problems.append(f"lengths {min(lengths.values())} to {max(lengths.values())} differ by more than one")

    scan_flops = set(netlist.masters(SCAN_FLOP.pattern))
    if SCAN_MODE_REGISTER not in scan_flops:
        problems.append(f"{SCAN_MODE_REGISTER} is not a scan flop in the netlist")
    expected = scan_flops - {SCAN_MODE_REGISTER}
    membership = {}
    for chain, elements in traced.items():
        for kind, name in elements:
            if kind == "flop":
                membership.setdefault(name, []).append(chain)
    twice = sorted(name for name, chains in membership.items() if len(chains) > 1)
    missing = sorted(expected - set(membership))
    if SCAN_MODE_REGISTER in membership:
        problems.append(f"{SCAN_MODE_REGISTER} is in chain {membership[SCAN_MODE_REGISTER][0]}")
    if twice:
        problems.append(f"{len(twice)} flops in more than one chain (first {twice[0]})")
    if missing:
        problems.append(f"{len(missing)} scan flops in no chain (first {missing[0]})")

    # Agreement with the chain definitions
    for chain in range(CHAIN_COUNT):
        definition = definitions.get(chain)
        if definition is None:
            continue
        if definition["in"] != f"adc_data[{chain}]" or definition["out"] != f"gate_out[{chain}]":
            problems.append(f"chain {chain} is defined from {definition['in']} to {definition['out']}")
        listed = [(kind, common.plain(name)) for kind, name in definition["elements"]]
        if listed != traced[chain]:
            for position, (seen, defined) in enumerate(zip(traced[chain], listed)):
                if seen != defined:
                    problems.append(f"chain {chain} position {position} is {seen[0]} {seen[1]}, "
                                    f"defined as {defined[0]} {defined[1]}")
                    break
            else:
                problems.append(f"chain {chain} has {len(traced[chain])} elements, "
                                f"{len(listed)} defined")

    figures = (f"{len(traced)} chains, flops {min(lengths.values())} to {max(lengths.values())}, "
               f"{latches} lockup latches, {len(membership)} of {len(expected)} scan flops chained, "
               f"netlist {netlist_source}")
    if problems:
        figures += "; " + "; ".join(problems[:6])
    return not problems, figures


if __name__ == "__main__":
    common.main("chain_lengths", body)
