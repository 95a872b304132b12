#!/usr/bin/env python3
# Flat timing on a small hierarchy, met, missed and broken

import os
import re
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
WORK = os.path.join(ROOT, "build", "scripts", "test_flat_timing")
SCRIPT = os.path.join(ROOT, "scripts", "flat_timing.tcl")


def partition(unclocked=False):
    # Input register, one gate, output register; a gated register on the way out
    clock = "floating" if unclocked else "core_clk"
    return f"""module sce_part (core_clk, scan_en, tone_valid, est_valid);
 input core_clk;
 input scan_en;
 input tone_valid;
 output est_valid;
 wire floating;
 wire gated_clk;
 wire first_qn;
 wire middle;
 wire second_qn;
 SDFHx1_ASAP7_75t_R first (.CLK(core_clk), .D(tone_valid), .SE(scan_en), .SI(1'b0), .QN(first_qn));
 NAND2xp5_ASAP7_75t_R logic (.A(first_qn), .B(tone_valid), .Y(middle));
 ICGx2_ASAP7_75t_R gate (.CLK(core_clk), .ENA(tone_valid), .SE(scan_en), .GCLK(gated_clk));
 SDFHx1_ASAP7_75t_R second (.CLK(gated_clk), .D(middle), .SE(scan_en), .SI(first_qn), .QN(second_qn));
 SDFHx1_ASAP7_75t_R third (.CLK({clock}), .D(second_qn), .SE(scan_en), .SI(second_qn), .QN(est_valid));
endmodule
"""


def top():
    lines = ["module sce_top (core_clk, scan_en, tone_valid, est_valid);", " input core_clk;", " input scan_en;",
             " input [3:0] tone_valid;", " output [3:0] est_valid;"]
    for copy in range(4):
        lines += [f" wire lane_{copy};", f" wire lane_qn_{copy};", f" wire out_{copy};",
                  f" SDFHx1_ASAP7_75t_R lane_flop_{copy} (.CLK(core_clk), .D(tone_valid[{copy}]), .SE(scan_en), "
                  f".SI(1'b0), .QN(lane_qn_{copy}));",
                  f" INVx1_ASAP7_75t_R lane_inverter_{copy} (.A(lane_qn_{copy}), .Y(lane_{copy}));",
                  f" sce_part u_part{copy} (.core_clk(core_clk), .scan_en(scan_en), .tone_valid(lane_{copy}), "
                  f".est_valid(out_{copy}));",
                  f" SDFHx1_ASAP7_75t_R east_flop_{copy} (.CLK(core_clk), .D(out_{copy}), .SE(scan_en), "
                  f".SI(1'b0), .QN(est_valid[{copy}]));"]
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def spef(design, net, driver, load):
    return f"""*SPEF "IEEE 1481-1998"
*DESIGN "{design}"
*DATE "0"
*VENDOR "test"
*PROGRAM "test"
*VERSION "1"
*DESIGN_FLOW "test"
*DIVIDER /
*DELIMITER :
*BUS_DELIMITER [ ]
*T_UNIT 1 PS
*C_UNIT 1 FF
*R_UNIT 1 OHM
*L_UNIT 1 HENRY

*D_NET {net} 0.5
*CONN
*I {driver} O
*I {load} I
*CAP
1 {driver} 0.25
2 {load} 0.25
*RES
1 {driver} {load} 10
*END
"""


def constraints(period, scan_en):
    return f"""create_clock -name core_clk -period {period} [get_ports core_clk]
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
set_input_delay -clock core_clk -max 100 [get_ports tone_valid]
set_input_delay -clock core_clk -min 50 [get_ports tone_valid]
set_output_delay -clock core_clk -max 100 [get_ports est_valid]
set_output_delay -clock core_clk -min 0 [get_ports est_valid]
set_case_analysis {scan_en} [get_ports scan_en]
"""


def report(label, run, ended, verdict, line, said, good):
    # One case's line, and what the script said where the case went wrong
    print(f"{'ok  ' if good else 'BAD '} {label}: exit {run.returncode}, {ended}, expected {verdict} "
          f"with /{line}/", flush=True)
    if not good:
        print("\n".join(said) + "\n" + run.stderr[-2000:])
    return good


def write(path, text):
    with open(path, "w") as handle:
        handle.write(text)
    return path


# Each case: mode, clock period in ps, fault, and the verdict with a line that must appear. In shift, scan_en
# is held at 1, and every gated register must still be timed.
CASES = [
    ("met", "func", 900, None, "PASS", r"func/SS setup WNS \d"),
    ("shift_gated", "shift", 10000, None, "PASS", r"core_clk u_part3 +3 "),
    ("setup_missed", "func", 20, None, "FAIL", r"func/SS setup WNS -"),
    ("unclocked_register", "func", 900, "unclocked", "FAIL", r"no clock reaches 4 register clock pins"),
    ("partition_missing", "func", 900, "no_partition", "FAIL", r"FAIL u_part0 is not linked"),
    ("parasitics_missing", "func", 900, "no_spef", "FAIL", r"FAIL .*part\.spef is missing"),
]


def run_case(label, mode, period, fault, verdict, line):
    folder = os.path.join(WORK, label)
    os.makedirs(folder, exist_ok=True)
    part_text = partition(fault == "unclocked")
    if fault == "no_partition":
        part_text = part_text.replace("module sce_part", "module other_part")
    part_netlist = write(os.path.join(folder, "part.v"), part_text)
    top_netlist = write(os.path.join(folder, "top.v"), top())
    part_spef = os.path.join(folder, "part.spef")
    if fault == "no_spef":
        if os.path.exists(part_spef):
            os.remove(part_spef)
    else:
        write(part_spef, spef("sce_part", "middle", "logic:Y", "second:D"))
    top_spef = write(os.path.join(folder, "top.spef"),
                     spef("sce_top", "lane_0", "lane_inverter_0:Y", "u_part0:tone_valid"))
    environment = dict(os.environ, FLAT_MODE=mode, FLAT_CORNER="SS", FLAT_CLOCKS="propagated",
                       FLAT_TOP_NETLIST=top_netlist, FLAT_PART_NETLIST=part_netlist, FLAT_TOP_SPEF=top_spef,
                       FLAT_PART_SPEF=part_spef, FLAT_REPORTS=os.path.join(folder, "reports"),
                       FLAT_SDC=write(os.path.join(folder, "test.sdc"), constraints(period, int(mode == "shift"))))
    environment.setdefault("FLOW_HOME", "/opt/orfs/flow")
    run = subprocess.run(["sta", "-no_splash", "-exit", SCRIPT], capture_output=True, text=True, cwd=ROOT,
                         env=environment, timeout=600)
    write(os.path.join(folder, "flat_timing.log"), run.stdout + run.stderr)
    said = [text for text in run.stdout.splitlines() if text.startswith("flat_timing: ") and "reading" not in text]
    ended = "PASS" if any(text.endswith(" PASS") for text in said) else "FAIL"
    good = ended == verdict and any(re.search(line, text) for text in said) \
        and (verdict == "PASS") == (run.returncode == 0 and any(text.endswith(" PASS") for text in said))
    return report(label, run, ended, verdict, line, said, good)


def main():
    os.makedirs(WORK, exist_ok=True)
    outcomes = [run_case(*case) for case in CASES]
    print(f"flat_timing test: {outcomes.count(True)} cases as expected, {outcomes.count(False)} not")
    sys.exit(0 if all(outcomes) else 1)


if __name__ == "__main__":
    main()
