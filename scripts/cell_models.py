#!/usr/bin/env python3
import argparse
import glob
import os
import re

GROUPS = ("AO", "INVBUF", "OA", "SEQ", "SIMPLE")
FLAVOURS = ("R", "L", "SL")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("kit", help="the platform's verilog/stdcell folder")
    parser.add_argument("out")
    parser.add_argument("--clock-to-q", default="0", help="delay of each flop's output, in ns")
    arguments = parser.parse_args()

    text = ""
    for group in GROUPS:
        found = sorted(glob.glob(os.path.join(arguments.kit, f"asap7sc7p5t_{group}_RVT_*.v")))
        if len(found) != 1:
            raise SystemExit(f"cell models: {len(found)} files for {group} in {arguments.kit}")
        with open(found[0]) as file:
            text += file.read() + "\n"
    with open(os.path.join(arguments.kit, "empty.v")) as file:
        text += "`timescale 1ns/10ps\n" + file.read() + "\n"

    # flop outputs get a clock-to-Q delay, since the clock tree has none and every clock
    # pin sees its edge in one time step; the delay keeps a flop from sampling what a flop
    # earlier in the tree has just launched. It must stay far below the bench's input
    # offsets (rst_n falls 20 ps before an edge), which needs 1 ps precision.
    text = text.replace("`timescale 1ns/10ps", "`timescale 1ns/1ps")
    if float(arguments.clock_to_q) > 0:
        def delay(match):
            body = match.group(0)
            if re.match(r"module\s+(DFF|SDF)", body):
                body, count = re.subn(r"\bbuf\s*\((QN?),", rf"buf #({arguments.clock_to_q}) (\1,", body)
                if count != 1:
                    raise SystemExit(f"cell models: no output buffer in {body.split('(')[0]}")
            return body
        text = re.sub(r"module\s.*?endmodule", delay, text, flags=re.S)

    # the kit models only RVT; the other flavours differ in timing alone
    models = []
    for flavour in FLAVOURS:
        models.append(re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavour}", text))
    with open(arguments.out, "w") as file:
        file.write("\n".join(models))


if __name__ == "__main__":
    main()
