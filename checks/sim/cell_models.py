#!/usr/bin/env python3
"""Cell models for gate-level simulation"""

import argparse
import glob
import os
import re
import sys

CELL_NAME = re.compile(r"^\s*([A-Za-z0-9]+)_ASAP7_75t_(R|L|SL|SRAM)\s+\S", re.MULTILINE)
MODULE = re.compile(r"^module\s+(\w+)\b.*?^endmodule", re.MULTILINE | re.DOTALL)
PRIMITIVE = re.compile(r"^primitive\s+(\w+)\b.*?^endprimitive", re.MULTILINE | re.DOTALL)
SPECIFY = re.compile(r"^\s*specify\b.*?^\s*endspecify\b", re.MULTILINE | re.DOTALL)
UDP_CALL = re.compile(r"^(\s*)(altos_\w+)\s*\(([^;]*)\);", re.MULTILINE)

# Two-state stand-ins for the kit's UDPs, for Verilator
TWO_STATE_UDPS = """\
module cell_dff (output reg q, input clk, input d);
    always @(posedge clk) q <= d;
endmodule

module cell_dff_sr (output reg q, input clk, input d, input s, input r);
    parameter SET_WINS = 0;
    always @(posedge clk or posedge s or posedge r)
        if (r && !(SET_WINS && s))
            q <= 1'b0;
        else if (s)
            q <= 1'b1;
        else
            q <= d;
endmodule

module cell_latch (output reg q, input enable, input d);
    always_latch
        if (enable)
            q = d;
endmodule
"""


def fail(message):
    print(f"cell_models: FAIL: {message}", file=sys.stderr)
    sys.exit(1)


def cells_in(netlists):
    names = set()
    for path in netlists:
        with open(path) as handle:
            for base, flavour in CELL_NAME.findall(handle.read()):
                names.add((base, flavour))
    return names


# Replace each UDP call with a named instance of its two-state stand-in
def two_state_call(match):
    indent, name, arguments = match.groups()
    pins = [pin.strip() for pin in arguments.split(",")]
    if name.endswith("_err"):
        return ""
    if name == "altos_dff":
        q, _, clk, d, _ = pins
        return f"{indent}cell_dff u_state ({q}, {clk}, {d});"
    if name in ("altos_dff_sr_0", "altos_dff_sr_1"):
        q, _, clk, d, s, r, _ = pins
        wins = 1 if name.endswith("_1") else 0
        return f"{indent}cell_dff_sr #({wins}) u_state ({q}, {clk}, {d}, {s}, {r});"
    if name == "altos_latch":
        q, _, enable, d = pins
        return f"{indent}cell_latch u_state ({q}, {enable}, {d});"
    fail(f"no stand-in for UDP {name}")


# The timing checks drive the delayed copies of the inputs, so tie them to the pins
def tie_delayed(text):
    header = re.match(r"module\s+\w+\s*\(([^)]*)\)", text)
    if not header:
        return text
    ports = [port.strip() for port in header.group(1).split(",")]
    ties = [f"\tassign delayed_{port} = {port};\n" for port in ports if f"delayed_{port}" in text]
    return re.sub(r"^endmodule", "".join(ties) + "endmodule", text, flags=re.MULTILINE)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("--four-state", action="store_true",
                        help="keep the kit's UDPs, for Icarus")
    parser.add_argument("netlists", nargs="*")
    args = parser.parse_args()

    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    model_dir = os.path.join(flow_home, "platforms/asap7/verilog/stdcell")
    sources = sorted(glob.glob(os.path.join(model_dir, "asap7sc7p5t_*.v")))
    sources.append(os.path.join(model_dir, "empty.v"))
    if len(sources) < 2:
        fail(f"no cell models in {model_dir}")

    # read every module and primitive of the kit
    modules = {}
    primitives = {}
    for path in sources:
        with open(path) as handle:
            text = handle.read()
        for match in MODULE.finditer(text):
            modules.setdefault(match.group(1), match.group(0))
        for match in PRIMITIVE.finditer(text):
            primitives.setdefault(match.group(1), match.group(0))
    print(f"cell_models: {len(modules)} kit modules from {model_dir}")

    wanted = cells_in(args.netlists)
    if not wanted:
        fail("no kit cells found")

    # the models are RVT, and the other flavours share their function
    parts = ["`timescale 1ns/1ps\n"]
    parts.append("\n".join(primitives.values()) if args.four_state else TWO_STATE_UDPS)
    for base, flavour in sorted(wanted):
        source = modules.get(f"{base}_ASAP7_75t_R")
        if source is None:
            fail(f"no kit model for {base}_ASAP7_75t_{flavour}")
        text = SPECIFY.sub("", source)
        text = tie_delayed(text)
        text = re.sub(r"^(module\s+\w+)_ASAP7_75t_R\b", rf"\1_ASAP7_75t_{flavour}", text)
        if not args.four_state:
            text = UDP_CALL.sub(two_state_call, text)
        parts.append(text + "\n")

    with open(args.out, "w") as handle:
        handle.write("\n".join(parts))
    print(f"cell_models: {len(wanted)} cells written to {args.out}")


if __name__ == "__main__":
    main()
