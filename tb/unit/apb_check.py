#!/usr/bin/env python3
# ============================================================================
# apb_check.py
# APB bridge and registers under core and APB resets
# ============================================================================

import os
import subprocess
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
BUILD = os.path.join(ROOT, "build", "control", "apb_unit")
SEEDS = (1, 2, 3, 4, 5)


def main():
    os.makedirs(BUILD, exist_ok=True)
    sources = [os.path.join(ROOT, "rtl", name) for name in (
        "bbmd_apb_bridge.v", "bbmd_regs.v", "bbmd_sequencer.v", "bbmd_sync.v",
        "bbmd_reset_sync.v", "bbmd_clock_gate.v")]
    sources += [os.path.join(ROOT, "tb", "models", "ICGx1_ASAP7_75t_R.v"),
                os.path.join(ROOT, "tb", "unit", "bbmd_apb_tb.sv")]
    subprocess.run(["verilator", "--binary", "-j", "4", "--timescale", "1ps/1ps",
                    "-Wno-fatal", "-Wno-lint", "-Wno-style", "--top-module", "bbmd_apb_tb",
                    "-Mdir", os.path.join(BUILD, "obj")] + sources,
                   check=True, stdout=subprocess.DEVNULL)
    passed = True
    for seed in SEEDS:
        result = subprocess.run([os.path.join(BUILD, "obj", "Vbbmd_apb_tb"), "+seed=%d" % seed],
                                cwd=BUILD, capture_output=True, text=True)
        lines = [line for line in result.stdout.splitlines() if not line.startswith("-")]
        print("seed %d:\n  %s" % (seed, "\n  ".join(lines)))
        passed = passed and result.returncode == 0 and any(
            line.startswith("PASS") for line in lines)
    sys.exit(0 if passed else 1)


if __name__ == "__main__":
    main()
