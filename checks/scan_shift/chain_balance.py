#!/usr/bin/env python3
import argparse
import sys

from scan_chains import ChainError, read_netlist, scan_flops, trace_chain


def domain_chains(text):
    """Reads NAME=CHAIN,CHAIN,... into (name, [chains])."""
    name, _, chains = text.partition("=")
    try:
        numbers = [int(chain) for chain in chains.split(",")]
    except ValueError:
        raise argparse.ArgumentTypeError(f"not a domain and its chains: {text}")
    if not name or not numbers:
        raise argparse.ArgumentTypeError(f"not a domain and its chains: {text}")
    return name, numbers


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True, help="flat netlist as Yosys JSON")
    parser.add_argument("--liberty", required=True, help="standard-cell Liberty")
    parser.add_argument("--top", default="abelia_gdc")
    parser.add_argument("--domain", type=domain_chains, action="append", required=True,
                        help="a clock domain and its chains, as core=0,1,2")
    parser.add_argument("--spread", type=int, default=1, help="flops by which chains of a domain may differ")
    parser.add_argument("--first-stage", default="first_stage",
                        help="name part of a synchronizer's first stage, on which no chain may end")
    arguments = parser.parse_args()

    numbers = sorted(chain for _, chains in arguments.domain for chain in chains)
    if numbers != list(range(len(numbers))):
        print(f"SCAN_CHAINS FAIL the domains name chains {numbers}, not 0 to {len(numbers) - 1} once each")
        return 1

    try:
        top, cells, drivers = read_netlist(arguments.netlist, arguments.liberty, arguments.top, len(numbers))
    except (ChainError, OSError, ValueError, KeyError) as error:
        print(f"SCAN_CHAINS FAIL netlist not read: {error}")
        return 1

    # TRACE
    failures = []
    lengths = {}
    owner = {}
    for chain in numbers:
        try:
            flops, _, _ = trace_chain(top, cells, drivers, chain)
        except ChainError as error:
            failures.append(f"chain {chain} not traced: {error}")
            print(f"SCAN_CHAINS chain {chain}: not traced")
            continue
        lengths[chain] = len(flops)
        # The trace runs from scan_out back, so the chain's last flop comes first.
        if flops and arguments.first_stage in flops[0]:
            failures.append(f"chain {chain} ends on {flops[0]}, a synchronizer's first stage")
        for name in flops:
            if name in owner:
                failures.append(f"flop {name} is on chain {owner[name]} and chain {chain}")
            owner.setdefault(name, chain)
        print(f"SCAN_CHAINS chain {chain}: {len(flops)} flops")

    # EVERY SCAN FLOP ON A CHAIN
    flops = scan_flops(top, cells)
    stray = [name for name in flops if name not in owner]
    print(f"SCAN_CHAINS {len(flops)} scan flops in the netlist, {len(owner)} on the chains")
    if stray:
        failures.append(f"{len(stray)} scan flops lie on no traced chain, {stray[0]} first")

    # BALANCE
    for domain, chains in arguments.domain:
        traced = [lengths[chain] for chain in chains if chain in lengths]
        if len(traced) < len(chains):
            print(f"SCAN_CHAINS {domain}: {len(chains) - len(traced)} of {len(chains)} chains not traced")
            continue
        spread = max(traced) - min(traced)
        print(f"SCAN_CHAINS {domain}: {len(chains)} chains of {min(traced)} to {max(traced)} flops, "
              f"spread {spread} (limit {arguments.spread})")
        if spread > arguments.spread:
            failures.append(f"{domain} chains differ by {spread} flops, over {arguments.spread}")
    if lengths:
        print(f"SCAN_CHAINS longest chain {max(lengths.values())} flops")

    # VERDICT
    for failure in failures:
        print(f"SCAN_CHAINS FAIL {failure}")
    if failures:
        return 1
    print(f"SCAN_CHAINS PASS {len(numbers)} chains traced, {len(owner)} flops")
    return 0


if __name__ == "__main__":
    sys.exit(main())
