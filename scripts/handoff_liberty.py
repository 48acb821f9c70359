#!/usr/bin/env python3
"""Copy of one of the kit's sequential Liberty files for the timer's constraint sessions.

The kit conditions the falling arc from CLK to GCLK of each integrated clock gate with
when : "(ENA) + (!ENA * SE)". With scan_en held at 1 by case analysis (shift mode) the
timer then loses the rising clock edge behind every gate and leaves most registers without
a check, which also moves the mean clock arrival that the port budgets count from. Sign-off
reads these files with that one condition taken out, and so do the hand-off's constraint
sessions: the copy differs from the kit's file only there, the line left blank as sign-off
leaves it. The condition of the gate's power tables and pulse-width check stays.
"""
import sys

CONDITION = 'when : "(ENA) + (!ENA * SE)";'


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: handoff_liberty.py KIT_SEQ_LIBERTY COPY")
    source, copy = sys.argv[1:]
    lines = open(source).read().split("\n")
    taken = 0
    for index in range(1, len(lines)):
        if lines[index].strip() == CONDITION and lines[index - 1].strip() == "timing_type : combinational_fall;":
            lines[index] = lines[index].replace(CONDITION, "")
            taken += 1
    if not taken:
        sys.exit(f"{source}: no clock gate arc with the condition {CONDITION}")
    with open(copy, "w") as out:
        out.write("\n".join(lines))
    print(f"{copy}: the condition taken out of {taken} clock gate arcs")


if __name__ == "__main__":
    main()
