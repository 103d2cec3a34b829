#!/usr/bin/env python3
import argparse
import json
import sys

CHAINS = 44
SHORTEST_WINDOW = 64


def expected_region(chain):
    if chain < 32:
        return f"u_quadrant_{chain // 8}/"
    if chain < 40:
        return "u_central/"
    return ""


def read_trace(path):
    inputs = []
    outputs = []
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) != 3 or len(fields[1]) != CHAINS or len(fields[2]) != CHAINS:
                raise ValueError(f"bad trace line: {line.strip()}")
            inputs.append(fields[1][::-1])
            outputs.append(fields[2][::-1])
    return inputs, outputs


def bit_vectors(stream):
    value = 0
    known = 0
    for cycle, bit in enumerate(stream):
        if bit == "1":
            value |= 1 << cycle
        if bit in "01":
            known |= 1 << cycle
    return value, known


# Finds the shortest delay and inversion under which every output bit from then on
# equals the input stream, or else the closest candidate.
def measure(inputs, outputs):
    cycles = len(outputs)
    input_value, input_known = bit_vectors(inputs)
    if input_known != (1 << cycles) - 1:
        raise ValueError("the bench drove an unknown scan_in bit")
    output_value, output_known = bit_vectors(outputs)
    everything = (1 << cycles) - 1
    best = None
    for delay in range(1, cycles - SHORTEST_WINDOW + 1):
        window = everything & ~((1 << delay) - 1)
        unknown = bin(window & ~output_known).count("1")
        for inverted in (0, 1):
            expected = (input_value << delay) ^ (everything if inverted else 0)
            wrong = bin((expected ^ output_value) & output_known & window).count("1")
            candidate = (wrong + unknown, delay, inverted, wrong, unknown, cycles - delay)
            if best is None or candidate < best:
                best = candidate
            if wrong == 0 and unknown == 0:
                return candidate
    return best


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--chains", required=True)
    parser.add_argument("--trace", required=True)
    arguments = parser.parse_args()

    with open(arguments.chains) as handle:
        structure = json.load(handle)
    inputs, outputs = read_trace(arguments.trace)
    chains = structure["chains"]
    failures = 0

    def report(passed, name, text):
        nonlocal failures
        failures += 0 if passed else 1
        print(f"{'PASS' if passed else 'FAIL'} scan_flush/{name}: {text}")

    if len(chains) != CHAINS:
        report(False, "structure", f"{len(chains)} scan_out bits in the netlist, {CHAINS} expected")

    # EVERY CHAIN
    # The simulated stream is judged on its own, so a fault that the structure already
    # shows must also show at scan_out.
    for chain in chains:
        index = chain["index"]
        name = f"chain_{index:02d}"
        flops = len(chain["flops"])
        total, delay, inverted, wrong, unknown, compared = measure(
            [cycle[index] for cycle in inputs], [cycle[index] for cycle in outputs])
        if wrong or unknown:
            simulated = (f"no shift of scan_in[{index}] fits scan_out[{index}], closest is {delay} flops "
                         f"with {wrong} wrong and {unknown} unknown bits of {compared}")
        else:
            simulated = f"{delay} flops in simulation"

        problems = []
        if "error" in chain:
            problems.append(f"broken {flops} flops before scan_out[{index}] ({chain['error']})")
        elif chain["source"] != f"scan_in[{index}]":
            problems.append(f"fed from {chain['source']}")
        else:
            region = expected_region(index)
            outside = [flop for flop in chain["flops"]
                       if not flop.startswith(region) or (region == "" and "/" in flop)]
            if outside:
                problems.append(f"{len(outside)} flops outside its partition, first {outside[0]}")
        if problems:
            report(False, name, f"netlist {problems[0]}; {simulated}")
        elif wrong or unknown:
            report(False, name, f"{flops} flops in the netlist; {simulated}")
        elif delay != flops:
            report(False, name, f"{simulated}, {flops} in the netlist")
        elif inverted != (flops + chain["inverters"]) % 2:
            report(False, name, f"{flops} flops and {chain['inverters']} inverters, but the stream is "
                                f"{'inverted' if inverted else 'true'}")
        else:
            report(True, name, f"{flops} flops in simulation and netlist, "
                               f"{'inverted' if inverted else 'true'}, {compared} bits compared")

    # COVERAGE
    seen = {}
    for chain in chains:
        for flop in chain["flops"]:
            seen[flop] = seen.get(flop, 0) + 1
    all_flops = structure["scan_flops"]
    missing = [flop for flop in all_flops if flop not in seen]
    repeated = [flop for flop, count in seen.items() if count > 1]
    if missing or repeated:
        first = (missing + repeated)[0]
        report(False, "coverage", f"{len(missing)} of {len(all_flops)} scan flops on no chain and "
                                  f"{len(repeated)} on more than one, first {first}")
    else:
        report(True, "coverage", f"all {len(all_flops)} scan flops lie on exactly one chain")

    print(f"{'PASS' if failures == 0 else 'FAIL'} scan_flush: {failures} failures, "
          f"{len(outputs)} shift cycles")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
