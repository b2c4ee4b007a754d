#!/usr/bin/env python3
# Scan shift simulation

import argparse
import os
import random
import re
import subprocess
import sys
from pathlib import Path

STAGES = ["6_final", "5_3_eco", "5_route"]
ESTIMATED_STAGES = ["5_1_grt", "4_cts", "3_place"]
PARTITION = "rdo_quadrant"
PARTITION_CHAINS = 8
CLOCKS = ("clk", "ring_clk")
RESETS = ("rst_n", "ring_rst_n")
SRAM_MODEL = "sky130A/libs.ref/sky130_sram_macros/verilog/sky130_sram_2kbyte_1rw1r_32x512_8.v"
CELL_MODELS = ("sky130A/libs.ref/sky130_fd_sc_hd/verilog/primitives.v",
               "sky130A/libs.ref/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v")


class CannotRun(Exception):
    pass


class Report:
    def __init__(self):
        self.failures = 0
        self.items = 0

    def item(self, name, passed, text):
        self.items += 1
        if not passed:
            self.failures += 1
        print(f"own_scan_sim: {'PASS' if passed else 'FAIL'} {name}: {text}", flush=True)


def progress(text):
    print(f"own_scan_sim: {text}", flush=True)


def run(command, log, timeout, env=None):
    progress(f"running {command[0]}, log in {log}")
    try:
        with open(log, "w") as output:
            result = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, timeout=timeout, env=env)
    except FileNotFoundError:
        raise CannotRun(f"{command[0]} is not installed")
    except subprocess.TimeoutExpired:
        raise CannotRun(f"{command[0]} ran past {timeout} s, see {log}")
    if result.returncode != 0:
        tail = Path(log).read_text(errors="replace").splitlines()[-15:]
        raise CannotRun(f"{command[0]} exited with {result.returncode}, see {log}:\n  " + "\n  ".join(tail))


def newest_database(level):
    # Take the routed netlist, or the newest one where estimates are asked for
    stages = STAGES + (ESTIMATED_STAGES if os.environ.get("OWN_ESTIMATED") == "1" else [])
    for stage in stages:
        path = Path("build") / level / f"{stage}.odb"
        if path.exists():
            return path
    raise CannotRun(f"build/{level} holds none of {', '.join(s + '.odb' for s in stages)}")


def verilog_name(name):
    name = name.replace("\\", "")
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name):
        return name
    return "\\" + name + " "


def read_lines(path, pattern, what):
    """Parse every line of a prep output, and fail on one that does not fit."""
    if not path.exists():
        raise CannotRun(f"{path} is missing")
    rows = []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        match = re.fullmatch(pattern, line)
        if not match:
            raise CannotRun(f"{path}:{number} is not a {what} line: {line!r}")
        rows.append(match.groups())
    return rows


def chain_lengths(path):
    """Give each chain's flip-flop count from the flow's scan_chains.txt."""
    if not path.exists():
        raise CannotRun(f"{path} is missing")
    lengths = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        match = re.fullmatch(r"chain (\d+) clock (\S+) flops (\d+) length \S+ um", line)
        if match:
            lengths[int(match.group(1))] = (match.group(2), int(match.group(3)))
        elif not re.fullmatch(r"  \S+", line):
            raise CannotRun(f"{path}:{number} is not a chain line: {line!r}")
    if not lengths:
        raise CannotRun(f"{path} lists no chain")
    return lengths


def prepare(database, work, timeout, threads):
    work.mkdir(parents=True, exist_ok=True)
    env = dict(os.environ, OWN_DATABASE=str(database), OWN_WORK_DIR=str(work))
    run(["openroad", "-exit", "-no_init", "-no_splash", "-threads", str(threads), "scripts/own_scan_prep.tcl"],
        work / "prep.log", timeout, env)
    chains = {}
    for port, flops, inversions, crossings, end in read_lines(
            work / "chains.txt", r"chain (\d+) flops (\d+) inversions (\d+) crossings \d+ ?(.*?) end (.*)", "chain"):
        chains[int(port)] = {"flops": int(flops), "inversions": int(inversions),
                             "crossings": crossings.split(), "end": end}
    members = {}
    for port, name in read_lines(work / "members.txt", r"(\d+) (\S+)", "member"):
        members[name] = int(port)
    stages = {name: how for name, how in read_lines(work / "stages.txt", r"stage (\S+) (.+)", "stage")}
    resets = read_lines(work / "resets.txt", r"reset (\S+) (\S+)", "reset")
    ports = read_lines(work / "ports.txt", r"port (\S+) (input|output|inout)", "port")
    return {"chains": chains, "members": members, "stages": stages, "resets": resets, "ports": ports,
            "netlist": work / "netlist.v"}


def port_buses(ports):
    """Group port bits into buses: name, direction, width (0 for a scalar)."""
    buses = {}
    for name, direction in ports:
        match = re.fullmatch(r"(.+)\[(\d+)\]", name)
        base, bit = (match.group(1), int(match.group(2))) if match else (name, -1)
        width = buses.get(base, (direction, -1))[1]
        buses[base] = (direction, max(width, bit))
    return {name: (direction, top + 1) for name, (direction, top) in buses.items()}


def write_bench(path, module, buses, chain_count, cycles, watched):
    lines = ["`timescale 1ns/1ps", "", "module own_scan_tb;", ""]
    lines += [f"localparam CHAINS = {chain_count};", f"localparam CYCLES = {cycles};",
              f"localparam WATCHED = {len(watched)};", ""]
    lines += ["reg clk = 1'b0;", "reg ring_clk = 1'b0;", f"reg [CHAINS-1:0] scan_in = {{CHAINS{{1'b0}}}};",
              "wire [CHAINS-1:0] scan_out;", "reg [CHAINS-1:0] pattern [0:CYCLES-1];", "reg watching = 1'b0;",
              "integer cycle;", "integer dump;", "integer reset_events = 0;", ""]
    lines += ["// Watch one pin of every asynchronous reset and set net",
              "wire [WATCHED-1:0] reset_pins = {"]
    lines += [f"    dut.{instance}.{pin}{',' if index < len(watched) - 1 else ''}"
              for index, (instance, pin) in enumerate(watched)]
    lines += ["};", ""]
    lines += ["always @(reset_pins) begin",
              "    if (watching && reset_pins !== {WATCHED{1'b1}}) begin",
              "        reset_events = reset_events + 1;",
              "        $display(\"own_scan_tb: reset active at cycle %0d, pins %b\", cycle, reset_pins);",
              "    end", "end", ""]
    connections = []
    for name, (direction, width) in sorted(buses.items()):
        if direction == "output":
            connections.append(f".{name}({'scan_out' if name == 'scan_out' else ''})")
        elif name in CLOCKS or name == "scan_in":
            connections.append(f".{name}({name})")
        elif name in RESETS or name == "scan_en":
            connections.append(f".{name}(1'b1)")
        else:
            connections.append(f".{name}({max(width, 1)}'d0)")
    lines += [f"{module} dut ("] + [f"    {c}{',' if i < len(connections) - 1 else ''}"
                                    for i, c in enumerate(connections)] + [");", ""]
    lines += ["// Shift one pattern bit into every chain a cycle, and record what leaves",
              "initial begin",
              "    $readmemb(\"patterns.mem\", pattern);",
              "    dump = $fopen(\"dump.txt\", \"w\");",
              "    #1 watching = 1'b1;",
              "    for (cycle = 0; cycle < CYCLES; cycle = cycle + 1) begin",
              "        #9 scan_in = pattern[cycle];",
              "        #5 $fwrite(dump, \"%0d %b %b\\n\", cycle, scan_in, scan_out);",
              "        #5 clk = 1'b1;",
              "        ring_clk = 1'b1;",
              "        #20 clk = 1'b0;",
              "        ring_clk = 1'b0;",
              "        #1;",
              "    end",
              "    $fclose(dump);",
              "    $display(\"own_scan_tb: done %0d cycles, %0d reset events\", CYCLES, reset_events);",
              "    $finish;",
              "end", "", "endmodule"]
    path.write_text("\n".join(lines) + "\n")


def patterns_for(chain_count, cycles):
    """Start each chain's pattern with 1100 and go on at random, seeded by chain."""
    columns = []
    for chain in range(chain_count):
        generator = random.Random(1000 + chain)
        bits = [1, 1, 0, 0] + [generator.randint(0, 1) for _ in range(cycles - 4)]
        columns.append(bits)
    return columns


def check_flush(report, port, length, sent, seen, clock):
    """The bit sent in cycle t must leave in cycle t + length."""
    cycles = len(sent)
    window = cycles - length
    if window <= 0:
        report.item(f"flush/{port}", False, f"{cycles} cycles leave no bit to compare after {length} shifts")
        return
    mismatches = sum(1 for t in range(window) if seen[t + length] != sent[t])
    if mismatches == 0:
        report.item(f"flush/{port}", True, f"{window} pattern bits out intact after exactly {length} shifts "
                                          f"(length {length} in scan_chains.txt, clock {clock})")
        return
    found = [lag for lag in range(cycles - 64)
             if all(seen[t + lag] == sent[t] for t in range(cycles - lag))]
    inverted = [lag for lag in range(cycles - 64)
                if all(seen[t + lag] == 1 - sent[t] for t in range(cycles - lag))]
    if found:
        detail = f"the pattern leaves after {found[0]} shifts"
    elif inverted:
        detail = f"the pattern leaves inverted after {inverted[0]} shifts"
    else:
        detail = "the pattern leaves at no lag"
    report.item(f"flush/{port}", False, f"{mismatches} of {window} bits wrong after {length} shifts "
                                        f"(length {length} in scan_chains.txt), {detail}")


def main():
    parser = argparse.ArgumentParser(description="Flush patterns through every scan chain of a level's netlist")
    parser.add_argument("level", choices=[PARTITION, "revati_rdo"])
    parser.add_argument("--database", help="level database (default: its latest stage)")
    parser.add_argument("--partition-database", help="partition database at the top (default: its latest stage)")
    parser.add_argument("--netlist", help="simulate this netlist in place of the one written from the database")
    parser.add_argument("--partition-netlist", help="at the top, this partition netlist in place of its own")
    parser.add_argument("--chains", help="chain list (default build/LEVEL/scan_chains.txt)")
    parser.add_argument("--partition-chains", help="partition chain list (default build/rdo_quadrant/scan_chains.txt)")
    parser.add_argument("--work", help="work folder (default build/own_checks/scan_LEVEL)")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=1800, help="seconds for each tool run")
    parser.add_argument("--extra-cycles", type=int, default=128, help="pattern bits compared beyond the longest chain")
    args = parser.parse_args()

    report = Report()
    try:
        run_checks(args, report)
    except CannotRun as error:
        report.item("could not run", False, str(error))
    if report.failures or not report.items:
        progress(f"{report.failures} of {report.items} items failed")
        return 1
    progress(f"all {report.items} items passed")
    return 0


def run_checks(args, report):
    pdk = os.environ.get("PDK_ROOT")
    if not pdk:
        raise CannotRun("PDK_ROOT is not set")
    top_level = args.level != PARTITION
    work = Path(args.work or f"build/own_checks/scan_{args.level}").resolve()
    work.mkdir(parents=True, exist_ok=True)

    # Write the netlists and trace the chains in the databases
    database = Path(args.database) if args.database else newest_database(args.level)
    progress(f"{args.level} from {database}")
    level = prepare(database, work / "level", args.timeout, args.threads)
    expected = chain_lengths(Path(args.chains or f"build/{args.level}/scan_chains.txt"))
    netlists = [Path(args.netlist) if args.netlist else level["netlist"]]
    partition = None
    if top_level:
        partition_database = Path(args.partition_database) if args.partition_database \
            else newest_database(PARTITION)
        progress(f"{PARTITION} from {partition_database}")
        partition = prepare(partition_database, work / "partition", args.timeout, args.threads)
        partition_expected = chain_lengths(Path(args.partition_chains or f"build/{PARTITION}/scan_chains.txt"))
        for port in range(4 * PARTITION_CHAINS):
            if port in expected:
                raise CannotRun(f"the top's chain list stitches port {port}, which a partition takes")
            clock, flops = partition_expected[port % PARTITION_CHAINS]
            expected[port] = (clock, flops)
        netlists.append(Path(args.partition_netlist) if args.partition_netlist else partition["netlist"])
    for netlist in netlists:
        if not netlist.exists():
            raise CannotRun(f"{netlist} is missing")

    # Compare the traced chains with the flow's list
    buses = port_buses(level["ports"])
    chain_count = buses.get("scan_in", ("input", 0))[1]
    if chain_count == 0 or buses.get("scan_out", ("output", 0))[1] != chain_count:
        raise CannotRun("the level has no scan_in and scan_out buses of one width")
    if sorted(expected) != list(range(chain_count)):
        raise CannotRun(f"scan_chains.txt gives chains {sorted(expected)} for {chain_count} scan ports")
    for port in range(chain_count):
        chain = level["chains"].get(port)
        if chain is None:
            report.item(f"trace/{port}", False, f"scan_in[{port}] drives no chain")
            continue
        flops = chain["flops"]
        for crossing in chain["crossings"]:
            instance, inner = crossing.rsplit(":", 1)
            inner_chain = partition["chains"].get(int(inner)) if partition else None
            if inner_chain is None or inner_chain["end"] != f"scan_out[{inner}]":
                report.item(f"trace/{port}", False, f"{instance} chain {inner} is not whole in the partition")
                flops = -1
                break
            flops += inner_chain["flops"]
        passed = chain["end"] == f"scan_out[{port}]" and chain["inversions"] == 0 and flops == expected[port][1]
        report.item(f"trace/{port}", passed,
                    f"{flops} flip-flops from scan_in[{port}] to {chain['end']} through "
                    f"{len(chain['crossings'])} partition chains, {chain['inversions']} inversions "
                    f"(scan_chains.txt {expected[port][1]}, no inversion)")

    # Keep every reset synchronizer stage off the chains
    for name, data in [(args.level, level)] + ([(PARTITION, partition)] if partition else []):
        stages = data["stages"]
        on_chain = [f"{stage} on chain {data['members'][stage]}" for stage in stages if stage in data["members"]]
        if top_level and name == args.level and not stages:
            report.item(f"reset_stages/{name}", False, "no reset synchronizer stage found, by name or structure")
            continue
        report.item(f"reset_stages/{name}", not on_chain,
                    f"{len(stages)} reset synchronizer stages, {len(on_chain)} on a chain "
                    f"{'; '.join(on_chain[:3])}".rstrip())

    # Watch every reset net of the level, and through each partition's reset pin the partition's own
    watched = [(verilog_name(instance), pin) for instance, pin in level["resets"]]
    if not watched:
        raise CannotRun("the level has no asynchronous reset or set pin to watch")

    # Build the bench and the simulation
    longest = max(flops for _, flops in expected.values())
    cycles = longest + args.extra_cycles
    write_bench(work / "own_scan_tb.v", args.level, buses, chain_count, cycles, watched)
    columns = patterns_for(chain_count, cycles)
    with open(work / "patterns.mem", "w") as patterns:
        for t in range(cycles):
            patterns.write("".join(str(columns[chain][t]) for chain in reversed(range(chain_count))) + "\n")
    sources = [Path(pdk) / model for model in CELL_MODELS]
    if top_level:
        sources.append(Path(pdk) / SRAM_MODEL)
    for source in sources:
        if not source.exists():
            raise CannotRun(f"{source} is missing")
    objects = work / "obj"
    command = ["verilator", "--binary", "--timing", "-j", str(args.threads), "--build-jobs", str(args.threads),
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTIDRIVEN", "-Wno-UNOPTFLAT",
               "--x-initial", "unique", "--x-assign", "unique", "-DFUNCTIONAL", "-DUNIT_DELAY=",
               "--top-module", "own_scan_tb", "-Mdir", str(objects), "-o", "own_scan_tb"]
    command += [str(source) for source in sources] + [str(netlist.resolve()) for netlist in netlists]
    command.append(str(work / "own_scan_tb.v"))
    progress(f"building the simulation of {', '.join(str(n) for n in netlists)}")
    run(command, work / "verilator.log", args.timeout)

    # Shift with scan_en high and both resets inactive
    progress(f"shifting {cycles} cycles through {chain_count} chains")
    dump = work / "dump.txt"
    if dump.exists():
        dump.unlink()
    simulation_log = work / "simulation.log"
    try:
        result = subprocess.run([str(objects / "own_scan_tb"), "+verilator+rand+reset+2", "+verilator+seed+7"],
                                cwd=work, stdout=open(simulation_log, "w"), stderr=subprocess.STDOUT,
                                timeout=args.timeout)
    except subprocess.TimeoutExpired:
        raise CannotRun(f"the simulation ran past {args.timeout} s, see {simulation_log}")
    text = simulation_log.read_text(errors="replace")
    done = re.search(r"own_scan_tb: done (\d+) cycles, (\d+) reset events", text)
    if result.returncode != 0 or not done:
        raise CannotRun(f"the simulation stopped early (exit {result.returncode}), see {simulation_log}")
    reset_events = int(done.group(2))
    report.item("reset_pins", reset_events == 0,
                f"{reset_events} changes to an active level on {len(watched)} watched reset and set nets "
                f"over {cycles} shift cycles (none allowed)")

    # Read what left each chain
    rows = read_lines(dump, r"(\d+) ([01xz]+) ([01xz]+)", "dump")
    if len(rows) != cycles:
        raise CannotRun(f"{dump} holds {len(rows)} of {cycles} cycles")
    for port in range(chain_count):
        column = chain_count - 1 - port
        sent = columns[port]
        seen = []
        for _, _, outputs in rows:
            bit = outputs[column]
            seen.append(int(bit) if bit in "01" else -1)
        check_flush(report, port, expected[port][1], sent, seen, expected[port][0])


if __name__ == "__main__":
    sys.exit(main())
