#!/usr/bin/env python3
"""Engine tests on bad Liberty: each file is written at run time, and 'regate-engine cells' must exit 1 with a
message that names the file and the fault."""
import argparse
import subprocess
import sys
from pathlib import Path

HEADER = """library (bad_gates) {
  time_unit : "1ps";
  capacitive_load_unit (1, ff);
  lu_table_template (delay_template) {
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1 ("5, 10");
    index_2 ("1, 2");
  }
"""

def gate(kind="latch_posedge_precontrol", enable_attribute="clock_gate_enable_pin : true;",
         rise='values ("1, 2", "3, 4");'):
    return HEADER + f"""  cell (BADGATE) {{
    area : 1.0;
    clock_gating_integrated_cell : {kind};
    pin (CLK) {{ direction : input; clock : true; clock_gate_clock_pin : true; capacitance : 0.5; }}
    pin (ENA) {{ direction : input; {enable_attribute} capacitance : 0.5; }}
    pin (SE) {{ direction : input; clock_gate_test_pin : true; capacitance : 0.5; }}
    pin (GCLK) {{ direction : output; clock_gate_out_pin : true; function : "CLK * (ENA + SE)";
      timing () {{ related_pin : "CLK"; timing_type : combinational;
        cell_rise (delay_template) {{ index_1 ("5, 10"); index_2 ("1, 2"); {rise} }}
        rise_transition (delay_template) {{ index_1 ("5, 10"); index_2 ("1, 2"); values ("1, 2", "3, 4"); }}
      }}
    }}
  }}
}}
"""

CASES = {
    "table_without_values": (gate(rise=""), "has no values"),
    "enable_pin_missing": (gate(enable_attribute=""), "BADGATE"),
    "unknown_kind": (gate(kind="latch_sideways"), "latch_sideways"),
}

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--engine", required=True)
    parser.add_argument("--work", required=True)
    arguments = parser.parse_args()
    work = Path(arguments.work)
    work.mkdir(parents=True, exist_ok=True)

    good = work / "good.lib"
    good.write_text(gate())
    result = subprocess.run([arguments.engine, "cells", str(good)], capture_output=True, text=True)
    if result.returncode != 0 or "gatecell BADGATE" not in result.stdout:
        print(f"FAIL the well-formed library was refused (exit {result.returncode}): {result.stderr.strip()}")
        return 1

    failures = 0
    for name, (text, expected) in CASES.items():
        path = work / f"{name}.lib"
        path.write_text(text)
        result = subprocess.run([arguments.engine, "cells", str(path)], capture_output=True, text=True)
        message = result.stderr.strip()
        if result.returncode != 1 or path.name not in message or expected not in message:
            print(f"FAIL {name}: exit {result.returncode}, message '{message}', expected exit 1 naming {path.name} and '{expected}'")
            failures += 1
        else:
            print(f"PASS {name}")
    return 1 if failures else 0

if __name__ == "__main__":
    sys.exit(main())
