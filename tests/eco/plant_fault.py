#!/usr/bin/env python3
"""Plants one deliberate test bug in the patched copy of release 1.1, for the sign-off faults."""

import pathlib
import sys

TOP = pathlib.Path("build/release11/src/rtl/conchos_pcd.sv")
RELEASE10_TOP = pathlib.Path("rtl/conchos_pcd.sv")
VALID = "  assign rpt_valid = rpt_valid_int & ~scan_mode;\n"
ACK = "  assign reg_ack   = reg_ack_int & ~scan_mode;\n"

# Name: the lines replaced, each old line with its new one
FAULTS = {
    "rpt_valid_ungated": [(VALID, "  assign rpt_valid = rpt_valid_int;\n")],
    "reg_ack_ungated": [(ACK, "  assign reg_ack   = reg_ack_int;\n")],
    "rpt_valid_polarity": [(VALID, "  assign rpt_valid = rpt_valid_int & scan_mode;\n")],
    "reg_ack_polarity": [(ACK, "  assign reg_ack   = reg_ack_int & scan_mode;\n")],
    "rpt_valid_or": [(VALID, "  assign rpt_valid = rpt_valid_int | ~scan_mode;\n")],
    "reg_ack_or": [(ACK, "  assign reg_ack   = reg_ack_int | ~scan_mode;\n")],
    "rpt_valid_stuck": [(VALID, "  assign rpt_valid = 1'b0;\n")],
    "reg_ack_stuck": [(ACK, "  assign reg_ack   = 1'b0;\n")],
    "handshakes_swapped": [(VALID, "  assign rpt_valid = reg_ack_int & ~scan_mode;\n"),
                           (ACK, "  assign reg_ack   = rpt_valid_int & ~scan_mode;\n")],
}


def main():
    if len(sys.argv) != 2 or sys.argv[1] not in list(FAULTS) + ["release10_rtl"]:
        sys.exit(f"usage: plant_fault.py {{{'|'.join(list(FAULTS) + ['release10_rtl'])}}}")
    name = sys.argv[1]
    if not TOP.is_file():
        sys.exit(f"plant_fault: missing {TOP}; run make release11-source first")
    text = TOP.read_text()

    # Release 1.0's top module in place of the patched one
    if name == "release10_rtl":
        if VALID not in text:
            sys.exit(f"plant_fault: {TOP} is not the patched top module")
        TOP.write_text(RELEASE10_TOP.read_text())
        print(f"plant_fault: {TOP} is release 1.0's top module")
        return

    for old, new in FAULTS[name]:
        if text.count(old) != 1:
            sys.exit(f"plant_fault: the line '{old.strip()}' is not in {TOP} exactly once")
        text = text.replace(old, new)
    TOP.write_text(text)
    print(f"plant_fault: {name} planted in {TOP}")


if __name__ == "__main__":
    main()
