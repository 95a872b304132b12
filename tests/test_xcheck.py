#!/usr/bin/env python3
# Four-state reset check on designs with a lost reset

import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
WORK = ROOT / "build" / "xcheck" / "test"
CHECK = ROOT / "scripts" / "xcheck.py"

# Each case drops the reset of one control register and names the output
# that must then be reported unknown.
CASES = [
    ("reg_ack", "rtl/sce_top_reg_port.sv", "      reg_ack   <= 1'b0;\n      reg_rdata <= '0;\n",
     "      reg_rdata <= '0;\n", "ERROR reg_ack is x"),
    ("core_ready", "rtl/sce_top_reset.sv", "      hold_count <= '0;\n      core_ready <= 1'b0;\n",
     "      hold_count <= '0;\n", "ERROR est_valid is x"),
]


def main():
    failures = 0
    for name, source, text, replacement, expected in CASES:
        print(f"test_xcheck: {name}, the reset removed from {source}", flush=True)
        original = (ROOT / source).read_text()
        if original.count(text) != 1:
            print(f"test_xcheck: FAIL {source} no longer holds the reset to remove")
            failures += 1
            continue
        folder = WORK / name
        folder.mkdir(parents=True, exist_ok=True)
        broken = folder / Path(source).name
        broken.write_text(original.replace(text, replacement))

        result = subprocess.run([sys.executable, str(CHECK), "idle", "--replace", str(broken),
                                 "--out", str(folder / "build")],
                                cwd=ROOT, capture_output=True, text=True)
        print("\n".join("    " + line for line in result.stdout.splitlines()[-8:]))
        log = folder / "build" / "idle.log"
        found = log.is_file() and expected in log.read_text()
        if result.returncode == 1 and found:
            print(f"test_xcheck: {name} passed, the check failed as it must")
        else:
            print(f"test_xcheck: FAIL {name}: exit {result.returncode}, '{expected}' "
                  f"{'found' if found else 'not found'} in {log}")
            failures += 1
    print(f"{len(CASES) - failures} passed, {failures} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
