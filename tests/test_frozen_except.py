#!/usr/bin/env python3
# The frozen check's exception writer on good and bad change reports

import os
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
WORK = os.path.join(ROOT, "build", "scripts", "test_frozen_except")
WRITER = os.path.join(ROOT, "scripts", "frozen_except.py")

CONFIG = """[frozen]
start = "build/x/6_final.odb"
# except: begin, written by scripts/frozen_except.py from the ECO's change report
except = ["old_cell"]
# except: end

[[goal]]
figure = "eco_changed_pct"
"""

REPORT = """3 of 100 standard cells changed (3.00%, limit 5%)
resize u_a.q\\[1\\]$_DFF_P_ DFFHQNx1_ASAP7_75t_L DFFHQNx2_ASAP7_75t_L
resize _123_ BUFx2_ASAP7_75t_L BUFx4_ASAP7_75t_L
add hold1 BUFx2_ASAP7_75t_L
moved u_a.q\\[1\\]$_DFF_P_
moved _123_
"""


def run(name, config, report):
    folder = os.path.join(WORK, name)
    os.makedirs(folder, exist_ok=True)
    config_path = os.path.join(folder, "eco.toml")
    report_path = os.path.join(folder, "eco_changes.rpt")
    with open(config_path, "w") as handle:
        handle.write(config)
    with open(report_path, "w") as handle:
        handle.write(report)
    result = subprocess.run([sys.executable, WRITER, "--changes", report_path, "--config", config_path],
                            capture_output=True, text=True)
    with open(config_path) as handle:
        return result.returncode, handle.read(), result.stdout + result.stderr


failures = 0


def expect(label, condition, detail):
    global failures
    print(f"{'PASS' if condition else 'FAIL'}  {label}")
    if not condition:
        print(detail)
        failures += 1


# Good report: the two moved, resized cells replace the old list, unescaped, and the rest stays
code, text, output = run("good", CONFIG, REPORT)
expect("good report is written", code == 0 and 'except = ["_123_", "u_a.q[1]$_DFF_P_"]' in text
       and "old_cell" not in text and text.endswith('figure = "eco_changed_pct"\n'), output + text)

# A moved cell that the ECO did not resize: a locked cell moved, which must fail
code, text, output = run("locked_moved", CONFIG, REPORT + "moved u_b.other$_DFF_P_\n")
expect("a moved cell that was not resized fails", code != 0 and "old_cell" in text, output)

# No markers in the configuration
code, text, output = run("no_markers", CONFIG.replace("# except: end\n", ""), REPORT)
expect("a configuration without markers fails", code != 0, output)

# A line that cannot be read
code, text, output = run("bad_line", CONFIG, REPORT + "moved\n")
expect("an unreadable line fails", code != 0, output)

# No moved cell gives an empty list
code, text, output = run("none_moved", CONFIG, "resize _123_ BUFx2_ASAP7_75t_L BUFx4_ASAP7_75t_L\n")
expect("no moved cell gives an empty list", code == 0 and "except = []" in text, output + text)

print(f"test_frozen_except: {'passed' if failures == 0 else f'{failures} failed'}")
sys.exit(1 if failures else 0)
