#!/usr/bin/env python3
import argparse
import json
import os
import subprocess
import sys
import tempfile

FLOPS = {"$dff", "$dffe", "$sdff", "$sdffe", "$sdffce", "$adff", "$adffe", "$aldff", "$aldffe", "$dffsr", "$dffsre",
         "$dlatch", "$adlatch", "$dlatchsr"}
BUFFERS = {"$not", "$logic_not", "$pos", "$buf"}


def netlist(root, files, work):
    script = os.path.join(work, "read.ys")
    out = os.path.join(work, "flat.json")
    with open(script, "w") as handle:
        handle.write("read_verilog -sv " + " ".join(os.path.join(root, f) for f in files) + "\n")
        handle.write("hierarchy -top douro_iommu\n")
        # reset_sync stays a cell, so that its output can be found after flattening
        handle.write("blackbox reset_sync\n")
        handle.write("proc\nflatten\nopt_clean\nopt -nodffe\nopt_dff -nodffe\nopt_clean\n")
        handle.write("write_json " + out + "\n")
    subprocess.run(["yosys", "-q", "-s", script], check=True, cwd=root)
    with open(out) as handle:
        return json.load(handle)["modules"]["douro_iommu"]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--replace", action="append", default=[], metavar="FILE=OTHER")
    parser.add_argument("root", nargs="?", default=".")
    arguments = parser.parse_args()
    root = os.path.abspath(arguments.root)
    with open(os.path.join(root, "design.json")) as handle:
        design = json.load(handle)
    replace = dict(item.split("=", 1) for item in arguments.replace)
    rtl = [replace.get(f, f) for f in design["files"] if not os.path.basename(f).startswith("sram_")]
    for name in rtl:
        if not os.path.exists(os.path.join(root, name)):
            print(f"RESET FAIL missing {name}")
            return 1

    # Each clock's own reset, paired in the order that design.json lists them.
    clocks = [c["port"] for c in design["clocks"]]
    resets = [design["reset"]["port"]] + [r["port"] for r in design.get("more_resets", [])]
    own_reset = dict(zip(clocks, resets))

    with tempfile.TemporaryDirectory() as work:
        top = netlist(root, rtl, work)

    port_of_bit = {}
    for name, port in top["ports"].items():
        for bit in port["bits"]:
            port_of_bit[bit] = name
    name_of_bit = {}
    for name, net in sorted(top["netnames"].items(), key=lambda item: item[1].get("hide_name", 0)):
        for bit in net["bits"]:
            name_of_bit.setdefault(bit, name)

    sinks = {}
    for cell_name, cell in top["cells"].items():
        for pin, bits in cell["connections"].items():
            if cell.get("port_directions", {}).get(pin) == "output":
                continue
            for bit in bits:
                sinks.setdefault(bit, []).append((cell_name, pin))

    failures = []
    checked = 0
    for name, cell in top["cells"].items():
        if cell["type"] != "reset_sync":
            continue
        clock = port_of_bit.get(cell["connections"]["clk"][0], "?")
        source = port_of_bit.get(cell["connections"]["rst_n_in"][0], "?")
        output = cell["connections"]["rst_n_out"][0]
        crossing = own_reset.get(clock) != source
        print(f"{name}: {source} into {clock}" + (" (that domain keeps running while it asserts)" if crossing else ""))

        # Walk the combinational fanout of the output to the first flop or macro on each path.
        seen = set()
        stack = [(output, [])]
        while stack:
            bit, path = stack.pop()
            for sink, pin in sinks.get(bit, []):
                if (sink, pin, bit) in seen:
                    continue
                seen.add((sink, pin, bit))
                target = top["cells"][sink]
                kind = target["type"]
                if kind in FLOPS:
                    checked += 1
                    flop_clock = port_of_bit.get(target["connections"].get("CLK", [None])[0], "?")
                    q_name = name_of_bit.get(target["connections"]["Q"][0], sink)
                    if flop_clock != clock:
                        failures.append(f"{name} reaches {q_name} ({pin}) on {flop_clock}, not on {clock}")
                    elif crossing and not (pin == "D" and all(k in BUFFERS for k in path)):
                        through = " through " + ", ".join(path) if path else ""
                        failures.append(f"{name} asserts asynchronously into running logic: {q_name} ({pin}){through}")
                elif kind.startswith("$"):
                    for out_pin, direction in target.get("port_directions", {}).items():
                        if direction == "output":
                            for out_bit in target["connections"][out_pin]:
                                stack.append((out_bit, path + [kind]))
                else:
                    if crossing:
                        failures.append(f"{name} reaches the {kind} cell {sink}")

    failures = list(dict.fromkeys(failures))
    for failure in failures:
        print("RESET FAIL " + failure)
    if checked == 0:
        print("RESET FAIL no flop input reached from a reset synchronizer")
        return 1
    print(f"RESET {'FAIL' if failures else 'PASS'} {checked} flop inputs checked, {len(failures)} failures")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
