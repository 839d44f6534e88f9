#!/usr/bin/env python3
"""Plants one deliberate test bug in the patched copy of release 5.1, for the sign-off faults."""

import pathlib
import sys

RTL = pathlib.Path("build/release51/src/rtl")
RELEASE50_RTL = pathlib.Path("build/lanes64/src/rtl")
PATCHED = ["conchos_pcd.sv", "pcd_cap.sv", "pcd_chipbuf.sv", "pcd_cor.sv", "pcd_ctl.sv", "pcd_slc.sv"]

COMPARE = "    assign below_min_peak = $signed(best_score_q) < $signed(min_peak_q);\n"
FLAG = "    assign result_data  = {tag_q, !best_found_q || below_min_peak, truncated_q, chips_q, period_q,\n"
FIELDS = "                           best_score_q, best_code_q};\n"
RECORD = "      record_config_q[fill_choice] <= shadow_q;\n"
SHADOW = "      shadow_q <= cfg_source;\n"
SHADOW_RESET = "    15'h4000,\n"
CORRELATOR_INPUT = "    .cb_min_peak      (cb_min_peak),\n"
BUFFER_SELECT = "  assign cb_min_peak = buf_min_peak[cb_rd_sel];\n"
REGISTER_RESET = "      min_peak_q <= 15'h4000;\n"
REGISTER_WRITE = "        min_peak_q <= wdata_q[14:0];\n"

# Name: the file and the lines replaced in it, each old line with its new one
FAULTS = {
    "min_peak_reversed": ("pcd_cor.sv", [(COMPARE, COMPARE.replace(") < $", ") > $"))]),
    "min_peak_equal_below": ("pcd_cor.sv", [(COMPARE, COMPARE.replace(") < $", ") <= $"))]),
    "min_peak_unsigned": ("pcd_cor.sv", [(COMPARE, "    assign below_min_peak = best_score_q < min_peak_q;\n")]),
    "min_peak_ignored": ("pcd_cor.sv", [(FLAG, FLAG.replace("!best_found_q || below_min_peak", "!best_found_q"))]),
    "min_peak_clears_match": ("pcd_cor.sv", [(FIELDS, "                           below_min_peak ? 23'd0 : {best_score_q, best_code_q}};\n")]),
    "min_peak_from_buffer": ("pcd_cor.sv", [(COMPARE, COMPARE.replace("$signed(min_peak_q)", "$signed(cb_min_peak)"))]),
    "min_peak_record_live": ("pcd_cap.sv", [(RECORD, "      record_config_q[fill_choice] <= {cfg_source[428:414], shadow_q[413:0]};\n")]),
    "min_peak_not_committed": ("pcd_cap.sv", [(SHADOW, "      shadow_q <= {shadow_q[428:414], cfg_source[413:0]};\n")]),
    "min_peak_shadow_reset_zero": ("pcd_cap.sv", [(SHADOW_RESET, "    15'h0000,\n")]),
    "min_peak_correlator_live": ("conchos_pcd.sv", [(CORRELATOR_INPUT, "    .cb_min_peak      (cfg_source[428:414]),\n")]),
    "min_peak_one_buffer": ("pcd_slc.sv", [(BUFFER_SELECT, "  assign cb_min_peak = buf_min_peak[0];\n")]),
    "min_peak_reset_zero": ("pcd_ctl.sv", [(REGISTER_RESET, "      min_peak_q <= 15'h0000;\n")]),
    "min_peak_sign_dropped": ("pcd_ctl.sv", [(REGISTER_WRITE, "        min_peak_q <= {1'b0, wdata_q[13:0]};\n")]),
}


def main():
    names = list(FAULTS) + ["release50_rtl"]
    if len(sys.argv) != 2 or sys.argv[1] not in names:
        sys.exit(f"usage: plant_fault.py {{{'|'.join(names)}}}")
    name = sys.argv[1]
    for file in PATCHED:
        if not (RTL / file).is_file():
            sys.exit(f"plant_fault: missing {RTL / file}; run make release51-source first")
    if "below_min_peak" not in (RTL / "pcd_cor.sv").read_text():
        sys.exit(f"plant_fault: {RTL} does not hold the patched sources")

    # Release 5.0's modules in place of the patched ones
    if name == "release50_rtl":
        for file in PATCHED:
            if not (RELEASE50_RTL / file).is_file():
                sys.exit(f"plant_fault: missing {RELEASE50_RTL / file}")
            (RTL / file).write_text((RELEASE50_RTL / file).read_text())
        print(f"plant_fault: {RTL} holds release 5.0's {', '.join(PATCHED)}")
        return

    file, lines = FAULTS[name]
    path = RTL / file
    text = path.read_text()
    for old, new in lines:
        if text.count(old) != 1:
            sys.exit(f"plant_fault: the line '{old.strip()}' is not in {path} exactly once")
        text = text.replace(old, new)
    path.write_text(text)
    print(f"plant_fault: {name} planted in {path}")


if __name__ == "__main__":
    main()
