#!/usr/bin/env python3
# Scan shift simulation on good and broken chains
#
# python3 tests/test_scan_shift.py [--netlist NETLIST --chains REPORT]
# With a stitched partition netlist, it also cuts one link in a copy of it.

import argparse
import os
import re
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
WORK = os.path.join(ROOT, "build", "scripts", "test_scan_shift")
SIMULATOR = os.path.join(ROOT, "scripts", "scan_shift.py")

# Flip-flops of each partition chain and of the top's own chains
PART_CHAINS = [3, 4, 5, 6]
TOP_CHAINS = [2, 3, 2, 2, 3]


def partition(broken=None):
    lines = ["module sce_part (core_clk, core_rst_n, scan_en, scan_mode, scan_in, scan_out, tone_valid, est_valid);",
             " input core_clk;", " input core_rst_n;", " input scan_en;", " input scan_mode;",
             " input [3:0] scan_in;", " output [3:0] scan_out;", " input tone_valid;", " output est_valid;",
             " wire gated_clk;", " wire tie;"]
    lines.append(" TIELOx1_ASAP7_75t_R tie_cell (.L(tie));")

    # Gate chain 2's clock, enabled by scan_en in shift
    lines.append(" ICGx2_ASAP7_75t_R u_gate (.CLK(core_clk), .ENA(tone_valid), .SE(scan_en), .GCLK(gated_clk));")
    for chain, length in enumerate(PART_CHAINS):
        previous = f"scan_in[{chain}]"
        for stage in range(length):
            name = f"r{chain}_{stage}"
            scan_input = previous
            if broken == "cut" and chain == 2 and stage == 2:
                scan_input = "tie"
            if broken == "skip" and chain == 1 and stage == 1:
                scan_input = f"scan_in[{chain}]"
            clock = "gated_clk" if chain == 2 else "core_clk"
            lines.append(f" wire {name}_qn;")
            lines.append(f" wire {name}_d;")
            lines.append(f" NAND2xp5_ASAP7_75t_R {name}_logic (.A(tone_valid), .B({previous}), .Y({name}_d));")
            lines.append(f" SDFHx1_ASAP7_75t_L {name} (.CLK({clock}), .D({name}_d), .SE(scan_en), "
                         f".SI({scan_input}), .QN({name}_qn));")
            previous = f"{name}_qn"

            # Buffer chain 1 after its first stage, and put an inverter pair in chain 3
            if chain == 1 and stage == 0:
                lines.append(f" wire {name}_buffered;")
                lines.append(f" BUFx2_ASAP7_75t_SL {name}_buffer (.A({previous}), .Y({name}_buffered));")
                previous = f"{name}_buffered"
            if chain == 3 and stage == 2:
                lines.append(f" wire {name}_inverted, {name}_restored;")
                lines.append(f" INVx1_ASAP7_75t_R {name}_inverter (.A({previous}), .Y({name}_inverted));")
                lines.append(f" INVx1_ASAP7_75t_R {name}_restorer (.A({name}_inverted), .Y({name}_restored));")
                previous = f"{name}_restored"
        lines.append(f" assign scan_out[{chain}] = {previous};")
    lines.append(" assign est_valid = r0_0_qn;")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def top(broken=None):
    lines = ["module sce_top (core_clk, reg_clk, core_rst_n, reg_rst_n, scan_en, scan_mode, scan_in, scan_out, "
             "tone_valid, est_valid);",
             " input core_clk;", " input reg_clk;", " input core_rst_n;", " input reg_rst_n;", " input scan_en;",
             " input scan_mode;", " input [20:0] scan_in;", " output [20:0] scan_out;", " input [3:0] tone_valid;",
             " output [3:0] est_valid;"]
    for copy in range(4):
        chains = range(4 * copy, 4 * copy + 4)
        for chain in chains:
            lines.append(f" wire part_in_{chain}, part_out_{chain};")
            lines.append(f" BUFx2_ASAP7_75t_R in_buffer_{chain} (.A(scan_in[{chain}]), .Y(part_in_{chain}));")
        inputs = ", ".join(f"part_in_{chain}" for chain in reversed(chains))
        outputs = ", ".join(f"part_out_{chain}" for chain in reversed(chains))
        lines.append(f" sce_part u_part{copy} (.core_clk(core_clk), .core_rst_n(core_rst_n), .scan_en(scan_en), "
                     f".scan_mode(scan_mode), .scan_in({{{inputs}}}), .scan_out({{{outputs}}}), "
                     f".tone_valid(tone_valid[{copy}]), .est_valid(est_valid[{copy}]));")
        for chain in chains:
            # A stray flip-flop of the top, on no chain report
            if broken == "extra" and chain == 6:
                lines.append(f" wire behind_{chain};")
                lines.append(f" SDFHx2_ASAP7_75t_R behind_flop_{chain} (.CLK(core_clk), .D(1'b0), .SE(scan_en), "
                             f".SI(part_out_{chain}), .QN(behind_{chain}));")
                lines.append(f" assign scan_out[{chain}] = behind_{chain};")
            else:
                lines.append(f" assign scan_out[{chain}] = part_out_{chain};")
    for offset, length in enumerate(TOP_CHAINS):
        chain = 16 + offset
        clock = "reg_clk" if chain == 20 else "core_clk"
        previous = f"scan_in[{chain}]"
        for stage in range(length):
            name = f"t{chain}_{stage}"
            lines.append(f" wire {name}_qn;")
            lines.append(f" SDFHx1_ASAP7_75t_L {name} (.CLK({clock}), .D(tone_valid[0]), .SE(scan_en), "
                         f".SI({previous}), .QN({name}_qn));")
            previous = f"{name}_qn"
        lines.append(f" assign scan_out[{chain}] = {previous};")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def reports(wrong_length=False, garbled=False):
    # Chain reports as the flow writes them; the top's lists only its own chains
    part = ["# Scan chains of the test", "level sce_part"]
    for chain, length in enumerate(PART_CHAINS):
        reported = length + 1 if wrong_length and chain == 0 else length
        part.append(f"chain {chain} scan_in[{chain}] to scan_out[{chain}], clock core_clk, {reported} flip-flops")
        part += [f"{stage} r{chain}_{stage} {'inverted' if stage % 2 else 'true'}" for stage in range(reported)]
    if garbled:
        part.insert(4, "2 r0_1 true")
    top_lines = ["# Scan chains of the test", "level sce_top"]
    for offset, length in enumerate(TOP_CHAINS):
        chain = 16 + offset
        clock = "reg_clk" if chain == 20 else "core_clk"
        top_lines.append(f"chain {chain} scan_in[{chain}] to scan_out[{chain}], clock {clock}, {length} flip-flops")
        top_lines += [f"{stage} t{chain}_{stage} {'inverted' if stage % 2 else 'true'}" for stage in range(length)]
    return "\n".join(part) + "\n", "\n".join(top_lines) + "\n"


def write(path, text):
    with open(path, "w") as handle:
        handle.write(text)
    return path


def simulate(label, level, netlist, part_netlist, chain_reports):
    command = [sys.executable, SIMULATOR, "--level", level, "--netlist", netlist,
               "--out", os.path.join(WORK, label, "run")]
    if part_netlist:
        command += ["--partition", part_netlist]
    for path in chain_reports:
        command += ["--chains", path]
    run = subprocess.run(command, capture_output=True, text=True, timeout=7200)
    write(os.path.join(WORK, label, "scan_shift.log"), run.stdout + run.stderr)
    failed = sorted({int(found) for found in re.findall(r"^FAIL  chain (\d+)", run.stdout, re.M)})
    verdict = re.search(r"^scan shift of \S+: (PASS|FAIL)$", run.stdout, re.M)
    return run, failed, verdict.group(1) if verdict else None


# Each case: level, the netlist's fault, a wrong chain report, and the chains that must fail (None for a run
# that must fail before it shifts)
CASES = [
    ("part_good", "sce_part", None, None, []),
    ("top_good", "sce_top", None, None, []),
    ("part_cut", "sce_part", "cut", None, [2]),
    ("top_cut", "sce_top", "cut", None, [2, 6, 10, 14]),
    ("top_extra", "sce_top", "extra", None, [6]),
    ("part_skip", "sce_part", "skip", None, [1]),
    ("part_wrong_report", "sce_part", None, "length", [0]),
    ("part_garbled_report", "sce_part", None, "garbled", None),
]


def run_case(label, level, broken, wrong_report, expected):
    folder = os.path.join(WORK, label)
    os.makedirs(folder, exist_ok=True)
    part_fault = broken if broken in ("cut", "skip") else None
    part_path = write(os.path.join(folder, "sce_part.v"), partition(part_fault))
    part_report, top_report = reports(wrong_report == "length", wrong_report == "garbled")
    part_chains = write(os.path.join(folder, "sce_part.chains"), part_report)
    if level == "sce_part":
        run, failed, verdict = simulate(label, level, part_path, None, [part_chains])
    else:
        top_path = write(os.path.join(folder, "sce_top.v"), top(broken))
        top_chains = write(os.path.join(folder, "sce_top.chains"), top_report)
        run, failed, verdict = simulate(label, level, top_path, part_path, [top_chains, part_chains])
    should_fail = expected != []
    good = verdict == ("FAIL" if should_fail else "PASS") and (run.returncode != 0) == should_fail \
        and failed == (expected or [])
    wanted = "a run that stops" if expected is None else expected or "none"
    print(f"{'ok  ' if good else 'BAD '} {label}: exit {run.returncode}, {verdict}, failing chains "
          f"{failed or 'none'}, expected {wanted}", flush=True)
    if not good:
        print(run.stdout + run.stderr)
    return good


# Cut one link of a stitched netlist in a copy, and expect a failure
def run_real(netlist, chains):
    folder = os.path.join(WORK, "cut_netlist")
    os.makedirs(folder, exist_ok=True)
    with open(netlist) as handle:
        text = handle.read()
    links = list(re.finditer(r"\.SI\(([^)\s]+)\)", text))
    inner = [link for link in links if not link.group(1).startswith("scan_in")]
    if not inner:
        print(f"BAD  cut_netlist: no scan input in {netlist} is driven by another flip-flop")
        return False
    link = inner[len(inner) // 2]
    copy = write(os.path.join(folder, os.path.basename(netlist)),
                 text[:link.start()] + ".SI(1'b0)" + text[link.end():])
    print(f"     cut_netlist: {link.group(0)} tied low in {copy}", flush=True)
    run, failed, verdict = simulate("cut_netlist", "sce_part", copy, None, [chains])
    good = verdict == "FAIL" and run.returncode != 0 and len(failed) == 1
    print(f"{'ok  ' if good else 'BAD '} cut_netlist: exit {run.returncode}, {verdict}, failing chains "
          f"{failed or 'none'}, expected one", flush=True)
    if not good:
        print(run.stdout[-3000:] + run.stderr[-3000:])
    return good


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", help="a stitched partition netlist, to cut one link in a copy of it")
    parser.add_argument("--chains", help="its chain report")
    args = parser.parse_args()
    os.makedirs(WORK, exist_ok=True)
    outcomes = [run_case(*case) for case in CASES]
    if args.netlist:
        outcomes.append(run_real(args.netlist, args.chains))
    print(f"scan_shift test: {outcomes.count(True)} cases as expected, {outcomes.count(False)} not")
    sys.exit(0 if all(outcomes) else 1)


main()
