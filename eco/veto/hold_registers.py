import argparse
import re
import sys
from pathlib import Path

# A register held at a value becomes a tie cell on its output. The
# flip-flops have an inverted output alone, so a register held at 0 drives 1.
TIE = {"1": ("TIEHIx1_ASAP7_75t_R", "H"), "0": ("TIELOx1_ASAP7_75t_R", "L")}


def main():
    parser = argparse.ArgumentParser(description="Hold registers of a synthesized netlist at a constant value.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--registers", nargs="+", required=True)
    parser.add_argument("--value", choices=["0", "1"], required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    text = Path(args.netlist).read_text()
    master, pin = TIE["1" if args.value == "0" else "0"]
    for index, register in enumerate(args.registers):
        escaped = re.escape("\\" + register + " ")
        pattern = re.compile(r"^(\s*)(?:DFFHQNx\d|SDFHx\d)_ASAP7_75t_\w+\s+" + escaped + r"\s*\((.*?)\);", re.M | re.S)
        found = pattern.findall(text)
        if len(found) != 1:
            sys.exit(f"hold: {register} found {len(found)} times")
        indent, body = found[0]
        output = re.search(r"\.QN\(([^()]*)\)", body)
        if not output:
            sys.exit(f"hold: {register} has no QN connection")
        tie = f"{indent}{master} held_register_{index} (.{pin}({output.group(1).strip()} ));"
        text = pattern.sub(lambda match: tie, text, count=1)
    Path(args.out).write_text(text)
    print(f"hold: {len(args.registers)} registers held at {args.value}")


if __name__ == "__main__":
    main()
