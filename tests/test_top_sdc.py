#!/usr/bin/env python3
# The top's constraints resolved for flat timing (scripts/top_sdc.tcl) on a small hierarchy: resolved, and refused

import os
import re
import subprocess
import sys

from test_flat_timing import report, spef, top, write

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
WORK = os.path.join(ROOT, "build", "scripts", "test_top_sdc")
SCRIPT = os.path.join(ROOT, "scripts", "top_sdc.tcl")
FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
LEF = os.path.join(FLOW_HOME, "platforms", "asap7", "lef")


def part_lef(name):
    # The partition as a block of four pins on M4
    pins = "".join(f"""  PIN {pin}
    DIRECTION {direction} ;
    USE {use} ;
    PORT
      LAYER M4 ;
        RECT {x} 0.0 {x + 0.024} 0.2 ;
    END
  END {pin}
""" for x, (pin, direction, use) in zip((1.0, 2.0, 3.0, 4.0), (
        ("core_clk", "INPUT", "CLOCK"), ("scan_en", "INPUT", "SIGNAL"), ("tone_valid", "INPUT", "SIGNAL"),
        ("est_valid", "OUTPUT", "SIGNAL"))))
    return f"""VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
MACRO {name}
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 10.0 BY 10.0 ;
{pins}END {name}
END LIBRARY
"""


def part_lib(name):
    # Setup and hold at the lane input, and a clock-to-output arc, in the kit's units
    def scalar(group, value):
        return f"{group} (scalar) {{ values (\"{value}\"); }}"
    check = "".join(f"""      timing () {{
        related_pin : "core_clk";
        timing_type : {kind}_rising;
        {scalar("rise_constraint", value)}
        {scalar("fall_constraint", value)}
      }}
""" for kind, value in (("setup", 10), ("hold", 5)))
    return f"""library (sce_part_test) {{
  delay_model : table_lookup;
  time_unit : "1ps";
  voltage_unit : "1V";
  current_unit : "1mA";
  capacitive_load_unit (1, ff);
  pulling_resistance_unit : "1kohm";
  leakage_power_unit : "1nW";
  nom_process : 1;
  nom_voltage : 0.7;
  nom_temperature : 25;
  cell ({name}) {{
    area : 100;
    pin (core_clk) {{ direction : input; clock : true; capacitance : 1; }}
    pin (scan_en) {{ direction : input; capacitance : 1; }}
    pin (tone_valid) {{
      direction : input;
      capacitance : 1;
{check}    }}
    pin (est_valid) {{
      direction : output;
      timing () {{
        related_pin : "core_clk";
        timing_type : rising_edge;
        {scalar("cell_rise", 50)}
        {scalar("cell_fall", 50)}
        {scalar("rise_transition", 10)}
        {scalar("fall_transition", 10)}
      }}
    }}
  }}
}}
"""


def constraints(budgeted):
    # The project's form: port budgets against the register nearest the mean arrival
    reference = "source /opt/signoff/sdc.tcl\nset core [at_mean_arrival core_clk]\n" if budgeted else "set core {-clock core_clk}\n"
    return f"""create_clock -name core_clk -period 900 [get_ports core_clk]
set_case_analysis 0 [get_ports scan_en]
{reference}set_input_delay {{*}}$core -max 100 [get_ports tone_valid]
set_input_delay {{*}}$core -min 0 [get_ports tone_valid]
set_output_delay {{*}}$core -max 100 [get_ports est_valid]
set_output_delay {{*}}$core -min 0 [get_ports est_valid]
"""


def database(folder):
    # The top linked with the partition as a block, written as a routed level's database would be
    odb = os.path.join(folder, "top.odb")
    lefs = [os.path.join(LEF, "asap7_tech_1x_201209.lef"), os.path.join(LEF, "asap7sc7p5t_28_R_1x_220121a.lef"),
            write(os.path.join(folder, "part.lef"), part_lef("sce_part"))]
    script = "".join(f"read_lef {lef}\n" for lef in lefs) + \
        f"read_verilog {write(os.path.join(folder, 'top.v'), top())}\nlink_design sce_top\nwrite_db {odb}\n"
    run = subprocess.run(["openroad", "-no_splash", "-exit", write(os.path.join(folder, "make_odb.tcl"), script)],
                         capture_output=True, text=True, timeout=300)
    if run.returncode != 0 or not os.path.isfile(odb):
        print(run.stdout[-2000:] + run.stderr[-2000:])
        return None
    return odb


# Each case: fault, and the verdict with a line that must appear
CASES = [
    ("resolved", None, "PASS", r"ports budgeted against (lane|east)_flop_\d/CLK"),
    ("view_missing", "no_lib", "FAIL", r"FAIL .*part_ss\.lib is missing"),
    ("view_of_another_cell", "other_lib", "FAIL", r"FAIL .*part_ss\.lib holds no view of sce_part"),
    ("no_budget_against_a_register", "unbudgeted", "FAIL", r"FAIL .* budgets no port against a register"),
]


def run_case(odb, label, fault, verdict, line):
    folder = os.path.join(WORK, label)
    os.makedirs(folder, exist_ok=True)
    lib = os.path.join(folder, "part_ss.lib")
    if fault == "no_lib":
        if os.path.exists(lib):
            os.remove(lib)
    else:
        write(lib, part_lib("other_part" if fault == "other_lib" else "sce_part"))
    environment = dict(os.environ, TOP_SDC_CORNER="SS", TOP_SDC_ODB=odb, TOP_SDC_PART_LIB=lib,
                       TOP_SDC_SPEF=write(os.path.join(folder, "top.spef"),
                                          spef("sce_top", "lane_0", "lane_inverter_0:Y", "u_part0:tone_valid")),
                       TOP_SDC_SOURCE=write(os.path.join(folder, "test.sdc"), constraints(fault != "unbudgeted")),
                       TOP_SDC_OUT=os.path.join(folder, "resolved.sdc"), FLOW_HOME=FLOW_HOME)
    run = subprocess.run(["openroad", "-no_splash", "-exit", SCRIPT], capture_output=True, text=True, cwd=ROOT,
                         env=environment, timeout=600)
    write(os.path.join(folder, "top_sdc.log"), run.stdout + run.stderr)
    said = [text for text in run.stdout.splitlines() if text.startswith("top_sdc: ")]
    ended = "FAIL" if run.returncode != 0 or any(" FAIL " in text for text in said) \
        or not any(text.startswith("top_sdc: wrote ") for text in said) else "PASS"
    good = ended == verdict and any(re.search(line, text) for text in said)
    return report(label, run, ended, verdict, line, said, good)


def main():
    os.makedirs(WORK, exist_ok=True)
    odb = database(WORK)
    if odb is None:
        print("top_sdc test: FAIL the test's database could not be written")
        sys.exit(1)
    outcomes = [run_case(odb, *case) for case in CASES]
    print(f"top_sdc test: {outcomes.count(True)} cases as expected, {outcomes.count(False)} not")
    sys.exit(0 if all(outcomes) else 1)


if __name__ == "__main__":
    main()
