#!/usr/bin/env python3
# sign-off adds each macro's power figure to what its Liberty states, so the
# copy for power and IR states none; timing is left as it is
import re
import sys


def strip(text):
    out = []
    at = 0
    for match in re.finditer(r"^\s*internal_power\s*\(\s*\)\s*\{", text, re.M):
        if match.start() < at:
            continue
        depth = 0
        end = match.end() - 1
        while True:
            if text[end] == "{":
                depth += 1
            elif text[end] == "}":
                depth -= 1
                if depth == 0:
                    break
            end += 1
        out.append(text[at:match.start()])
        at = end + 1
    out.append(text[at:])
    stripped = "".join(out)
    stripped, count = re.subn(r"(?m)^\s*cell_leakage_power\s*:\s*[0-9.eE+-]+\s*;", "cell_leakage_power : 0.0;", stripped)
    if "internal_power" in stripped or count != 1:
        raise SystemExit("macro_liberty: power groups left in the copy, or no single cell leakage")
    return stripped


def main():
    if len(sys.argv) != 3:
        raise SystemExit("usage: macro_liberty.py KIT.lib COPY.lib")
    with open(sys.argv[1]) as source:
        text = strip(source.read())
    with open(sys.argv[2], "w") as copy:
        copy.write(text)


if __name__ == "__main__":
    main()
