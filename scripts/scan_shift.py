#!/usr/bin/env python3
"""Scan shift simulation of a netlist: bench and stimulus, then the verdict from its log"""

import argparse
import re
import sys

CLOCKS = ["core_clk", "lane0_clk", "lane1_clk", "lane2_clk", "lane3_clk"]
# Reset stays asserted: the flops have no reset pin, so shift must not depend on it
HOLD = {"scan_en": 1, "rst_n": 0}
HALF_PERIOD_NS = 5
GAP = 8


def instance_name(odb_name):
    return re.sub(r"\\(.)", r"\1", odb_name)


def read_order(path):
    chains = {}
    with open(path) as order:
        for number, line in enumerate(order, 1):
            fields = line.split()
            if not fields:
                continue
            if len(fields) != 2 or not fields[0].isdigit():
                sys.exit(f"{path}:{number}: expected 'chain instance', found '{line.strip()}'")
            chains.setdefault(int(fields[0]), []).append(instance_name(fields[1]))
    return chains


def read_ports(netlist):
    ports = []
    pattern = re.compile(r"^\s*(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*(\S+);")
    with open(netlist) as text:
        for line in text:
            match = pattern.match(line)
            if match:
                direction, high, low, name = match.groups()
                width = int(high) - int(low) + 1 if high else 1
                ports.append((direction, name, width))
            elif line.startswith(" wire") or line.lstrip().startswith(("assign", "endmodule")):
                break
    return ports


def chain_stream(length):
    """Input bits of one chain, and the cycles after which every flop holds a known bit.

    Window j leaves bit j of its position in each flop, and a last window the
    complement of bit 0, so a flop out of place or out of order holds a wrong bit
    in at least one snapshot. A single one in zeros follows, long enough to
    leave a chain of up to twice the expected length.
    """
    bits = max(1, (length - 1).bit_length())
    windows = [[(k >> j) & 1 for k in range(length)] for j in range(bits)]
    windows.append([1 - (k & 1) for k in range(length)])
    stream = []
    snapshots = []
    for window in windows:
        stream += reversed(window)
        snapshots.append((len(stream) - 1, window))
    walking_one = len(stream) + GAP
    stream += [0] * GAP + [1] + [0] * (2 * length)
    return stream, snapshots, walking_one


def plan(order, count):
    streams = {}
    for chain, flops in order.items():
        if chain < count:
            streams[chain] = chain_stream(len(flops))
    if not streams:
        sys.exit("no chain of the order file has a scan port")
    cycles = max(len(stream) for stream, _, _ in streams.values())
    for stream, _, _ in streams.values():
        stream += [0] * (cycles - len(stream))
    return streams, cycles


ICG_MODEL = """module {name} (
    input  CLK,
    input  ENA,
    input  SE,
    output GCLK
);

    reg enable;

    always @(CLK or ENA or SE) begin
        if (!CLK) begin
            enable <= ENA | SE;
        end
    end

    assign GCLK = CLK & enable;

endmodule
"""


def models(args):
    """Yosys script for the Liberty cells in use, and own models for the rest.

    read_liberty leaves the clock gates out, so they get a latch model here.
    Cells without signal pins (taps, fill) get empty modules.
    """
    with open(args.libraries) as text:
        libraries = [path for path in text.read().split() if not path.endswith("fakeregfile_64x64.lib")]
    liberty = []
    own = []
    with open(args.masters) as text:
        for line in text:
            name, kind, pins = line.split()
            if kind == "block":
                if name != "fakeregfile_64x64":
                    sys.exit(f"no model for the macro {name}")
            elif re.match(r"ICGx\w+_ASAP7_75t_\w+$", name):
                own.append(ICG_MODEL.format(name=name))
            elif pins == "0":
                own.append(f"module {name} ();\nendmodule\n")
            else:
                liberty.append(name)
    with open(f"{args.work}/cells.ys", "w") as script:
        for path in libraries:
            script.write(f"read_liberty -ignore_miss_func {path}\n")
        for name in sorted(liberty):
            script.write(f"select -assert-any {name}\n")
        script.write(f"select {' '.join(sorted(liberty))}\n")
        script.write(f"write_verilog -noattr -selected {args.work}/liberty_cells.v\n")
    with open(f"{args.work}/own_cells.v", "w") as cells:
        cells.write("\n".join(own))
    print(f"models: {len(liberty)} from Liberty, {len(own)} own, fakeregfile_64x64 from model/")


def prepare(args):
    models(args)
    order = read_order(args.order)
    ports = read_ports(args.netlist)
    widths = {name: width for _, name, width in ports}
    if "scan_in" not in widths or "scan_out" not in widths:
        sys.exit(f"{args.netlist}: no scan_in or scan_out port")
    count = widths["scan_in"]
    streams, cycles = plan(order, count)

    # Stimulus: snapshot flags above the scan inputs, chain 0 rightmost
    with open(f"{args.work}/stimulus.mem", "w") as memory:
        for cycle in range(cycles):
            flags = "".join("1" if chain in streams and any(t == cycle for t, _ in streams[chain][1]) else "0"
                            for chain in reversed(range(count)))
            inputs = "".join(str(streams[chain][0][cycle]) if chain in streams else "0"
                             for chain in reversed(range(count)))
            memory.write(flags + inputs + "\n")

    # Testbench
    lines = ["`timescale 1ns / 1ps", "", "module scan_shift_tb;", ""]
    for direction, name, width in ports:
        vector = f"[{width - 1}:0] " if width > 1 else ""
        if direction == "input":
            lines.append(f"    reg {vector}{name} = {width}'d{HOLD.get(name, 0)};")
        else:
            lines.append(f"    wire {vector}{name};")
    lines += ["", "    achillea_lin dut ("]
    lines.append(",\n".join(f"        .{name}({name})" for _, name, _ in ports))
    lines += ["    );", ""]
    lines.append(f"    always #{HALF_PERIOD_NS} begin")
    for clock in CLOCKS:
        lines.append(f"        {clock} = ~{clock};")
    lines += ["    end", ""]
    lines.append(f"    reg [{2 * count - 1}:0] stimulus [0:{cycles - 1}];")
    lines += ["    integer cycle;", "    integer log;", ""]
    for chain in sorted(streams):
        lines.append(f"    task snapshot_{chain};")
        lines.append("        begin")
        lines.append(f'            $fwrite(log, "snap {chain} %0d ", cycle);')
        for flop in order[chain]:
            lines.append(f'            $fwrite(log, "%b", dut.\\{flop} .QN);')
        lines.append('            $fwrite(log, "\\n");')
        lines.append("        end")
        lines += ["    endtask", ""]
    lines += [
        "    initial begin",
        '        $readmemb("stimulus.mem", stimulus);',
        '        log = $fopen("shift.log", "w");',
        f"        for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin",
        f"            @(negedge {CLOCKS[0]});",
        f"            scan_in = stimulus[cycle][{count - 1}:0];",
        f"            @(posedge {CLOCKS[0]});",
        "            #1;",
        '            $fwrite(log, "out %b\\n", scan_out);',
    ]
    for chain in sorted(streams):
        lines.append(f"            if (stimulus[cycle][{count + chain}]) snapshot_{chain};")
    lines += [
        "        end",
        '        $fwrite(log, "done %0d\\n", cycle);',
        "        $fclose(log);",
        "        $finish;",
        "    end",
        "",
        "endmodule",
    ]
    with open(f"{args.work}/scan_shift_tb.v", "w") as bench:
        bench.write("\n".join(lines) + "\n")
    print(f"bench: {count} chains, {sum(len(f) for f in order.values())} flops, {cycles} shift cycles")


def read_log(path):
    outputs = []
    snapshots = {}
    finished = None
    with open(path) as log:
        for line in log:
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "out":
                outputs.append(fields[1][::-1])
            elif fields[0] == "snap":
                snapshots[(int(fields[1]), int(fields[2]))] = fields[3]
            elif fields[0] == "done":
                finished = int(fields[1])
    return outputs, snapshots, finished


def merge(samples):
    return "".join(bits[0] if len(set(bits)) == 1 and bits[0] in "01" else "x" for bits in zip(*samples))


def judge(args):
    order = read_order(args.order)
    count = {name: width for _, name, width in read_ports(args.netlist)}["scan_in"]
    streams, cycles = plan(order, count)

    # Verilator has no X, so each run starts from its own random state and a bit
    # on which the runs disagree counts as unknown
    runs = [read_log(path) for path in args.log]
    outputs = [merge(samples) for samples in zip(*(run[0] for run in runs))]
    snapshots = {}
    for key in set().union(*(run[1] for run in runs)):
        held = [run[1].get(key) for run in runs]
        if None not in held and len({len(bits) for bits in held}) == 1:
            snapshots[key] = merge(held)
    done = all(run[2] == cycles for run in runs)

    failed = not done
    if not done:
        print(f"simulation ended early: {[run[2] for run in runs]} of {cycles} cycles")
    print(f"{'chain':>5}  {'expected':>8}  {'measured':>8}  {'unknown':>7}  {'misplaced':>9}  result")
    for chain in sorted(set(range(count)) | set(order)):
        if chain not in order or chain >= count:
            where = "in the order file" if chain not in order else "in the netlist"
            print(f"{chain:>5}  {'-':>8}  {'-':>8}  {'-':>7}  {'-':>9}  FAIL (missing {where})")
            failed = True
            continue
        length = len(order[chain])
        stream, expected_snapshots, walking_one = streams[chain]
        out = "".join(sample[chain] for sample in outputs)

        # Unknowns once the chain is flushed
        unknown = sum(1 for bit in out[length - 1:] if bit not in "01")

        # Measured length: every delay at which the output repeats the input
        measured = []
        for delay in range(1, len(out) + 1):
            if walking_one + delay - 1 >= len(out):
                break
            invert = delay & 1
            if all(out[t] in "01" and int(out[t]) == stream[t + 1 - delay] ^ invert for t in range(delay - 1, len(out))):
                measured.append(delay)

        # Every flop against its own position
        misplaced = set()
        for cycle, window in expected_snapshots:
            held = snapshots.get((chain, cycle))
            if held is None or len(held) != length:
                misplaced.add("snapshot")
                continue
            for position, bit in enumerate(held):
                if bit != str(window[position] ^ ((position + 1) & 1)):
                    misplaced.add(position)

        shown = str(measured[0]) if len(measured) == 1 else ("none" if not measured else "several")
        good = measured == [length] and unknown == 0 and not misplaced and done
        failed |= not good
        print(f"{chain:>5}  {length:>8}  {shown:>8}  {unknown:>7}  {len(misplaced):>9}  {'PASS' if good else 'FAIL'}")
        for position in sorted(p for p in misplaced if p != "snapshot")[:4]:
            print(f"       wrong bit at position {position}: {order[chain][position]}")
        if "snapshot" in misplaced:
            print("       snapshot missing or short")

    print("scan shift:", "FAIL" if failed else "PASS")
    return 1 if failed else 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("step", choices=["prepare", "judge"])
    parser.add_argument("--work", required=True)
    parser.add_argument("--order", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--masters")
    parser.add_argument("--libraries")
    parser.add_argument("--log", action="append")
    args = parser.parse_args()
    if args.step == "prepare":
        prepare(args)
        return 0
    return judge(args)


if __name__ == "__main__":
    sys.exit(main())
