# Clock gate arcs for case analysis

import argparse
import gzip
import os
import re
import sys

ENABLED = '"(ENA) + (!ENA * SE)"'


def read_lines(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as stream:
        return stream.read().splitlines(keepends=True)


def brace_change(line):
    # count braces outside quoted text
    text = re.sub(r'"[^"]*"', "", line)
    return text.count("{"), text.count("}")


def rewrite(lines):
    # The GCLK fall arc of an ASAP7 clock gate carries the condition
    # ENA + !ENA*SE. Case analysis that ties SE high makes it true, and
    # OpenSTA then disables the gate's unconditional arc, which holds the
    # only rise table. Drop the condition so that both edges pass.
    output = []
    stack = []
    gates = {}
    group_start = 0
    for line in lines:
        stripped = line.strip()
        opened, closed = brace_change(line)
        header = re.match(r"(\w+)\s*\(([^)]*)\)\s*\{", stripped)
        cell = stack[1][1] if len(stack) > 1 and stack[1][0] == "cell" else None

        # open a group
        if header and opened:
            stack.append((header.group(1), header.group(2).strip().strip('"')))
            opened -= 1
            if header.group(1) == "timing":
                group_start = len(output)
        elif cell and stripped.startswith("clock_gating_integrated_cell"):
            gates.setdefault(cell, 0)

        # drop the enabled fall condition
        in_gate_timing = (
            cell in gates
            and len(stack) > 3
            and stack[-1][0] == "timing"
            and stack[-2] == ("pin", "GCLK")
        )
        if in_gate_timing and re.fullmatch(r"when\s*:\s*" + re.escape(ENABLED) + r"\s*;", stripped):
            if "combinational_fall" in "".join(output[group_start:]):
                gates[cell] += 1
                continue
        output.append(line)

        # close groups
        for _ in range(closed - opened):
            if stack:
                stack.pop()
    return output, gates


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--output-dir", required=True)
    parser.add_argument("--list", required=True)
    parser.add_argument("libraries", nargs="+")
    options = parser.parse_args()

    os.makedirs(options.output_dir, exist_ok=True)
    paths = []
    for library in options.libraries:
        if not os.access(library, os.R_OK):
            print(f"liberty: ERROR library missing: {library}")
            return 1
        lines = read_lines(library)
        if not any("clock_gating_integrated_cell" in line for line in lines):
            paths.append(library)
            continue

        # edit every clock gate once
        output, gates = rewrite(lines)
        wrong = {cell: count for cell, count in gates.items() if count != 1}
        if not gates or wrong:
            print(f"liberty: ERROR {library}: expected one conditional GCLK fall arc per clock gate, found {wrong or 'no gates'}")
            return 1
        name = os.path.basename(library)
        if name.endswith(".gz"):
            name = name[:-3]
        target = os.path.join(options.output_dir, name)
        with open(target + ".part", "w") as stream:
            stream.writelines(output)
        os.replace(target + ".part", target)
        print(f"liberty: {name}, condition dropped in {len(gates)} clock gates")
        paths.append(target)

    if paths == options.libraries:
        print("liberty: ERROR no library among the inputs has a clock gate")
        return 1
    with open(options.list + ".part", "w") as stream:
        stream.write("\n".join(paths) + "\n")
    os.replace(options.list + ".part", options.list)
    print(f"liberty: wrote {options.list}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
