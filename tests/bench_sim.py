# Build and run the top's bench outside sign-off, for the project's own tests

import subprocess
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent

# Kit cell and SRAM models of the four-state check
MODELS = "tb/sce_xcheck_models.v"


def build(files, top, timescale, out, jobs, label):
    """Build the bench with Verilator into out/obj; return the binary, or None after a failed build."""
    command = ["verilator", "--binary", "--timing", "--timescale", timescale,
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-MODDUP", "-Wno-TIMESCALEMOD",
               "-Wno-ZERODLY", "--top-module", top, "-j", str(jobs),
               "--Mdir", str(out / "obj"), "-o", "bench"] + [str(name) for name in files]
    print(f"{label}: building {top} in {out}", flush=True)
    out.mkdir(parents=True, exist_ok=True)
    with open(out / "build.log", "w") as log:
        result = subprocess.run(command, cwd=ROOT, stdout=log, stderr=subprocess.STDOUT)
    binary = out / "obj" / "bench"
    if result.returncode != 0 or not binary.is_file():
        print(f"{label}: FAIL build, exit {result.returncode}, see {out / 'build.log'}", flush=True)
        return None
    return binary


def run(binary, plusargs, log_path, timeout):
    """Run the bench from the project's root; return its exit code and output (-1 after a time-out)."""
    try:
        result = subprocess.run([str(binary)] + plusargs, cwd=ROOT, capture_output=True, text=True,
                                timeout=timeout)
        text = result.stdout + result.stderr
        code = result.returncode
    except subprocess.TimeoutExpired as timeout_error:
        partial = timeout_error.stdout or b""
        text = partial.decode(errors="replace") if isinstance(partial, bytes) else partial
        text += f"\ntimed out after {timeout} s\n"
        code = -1
    log_path.write_text(text)
    return code, text
