#!/usr/bin/env python3
"""Proves survivors of release 4.0's mutant draws equivalent, on the derivative's sources."""

import argparse
import os
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
PROOFS_DIR = os.path.join(HERE, "..", "proofs")
sys.path.insert(0, PROOFS_DIR)

import prove  # noqa: E402

SOURCES = "build/wide/src/rtl"

# Entries as in tests/proofs/prove.py, each with the folder of its miter. The sources are the
# derivative's, as make wide-design writes them.
PROOFS = [
    {
        "name": "wide_trec_live_reset",
        "mutant": "seed 2, number 0: pcd_trec.sv:182, live_q loses its reset",
        "folder": HERE,
        "miter": "trec_wide_miter",
        "files": [f"{SOURCES}/pcd_farrow.sv", f"{SOURCES}/pcd_trec.sv"],
        "renamed": ["pcd_trec"],
        "file": f"{SOURCES}/pcd_trec.sv",
        "old": ("    if (rst) begin\n      live_q <= '0;\n      end_q <= '0;\n    end else begin\n"
                "      live_q <= {live_q[5:1], live_now};\n      end_q <= {end_q[8:1], end_now};\n    end\n"),
        "new": ("    if (rst) begin\n      end_q <= '0;\n    end else begin\n"
                "      end_q <= {end_q[8:1], end_now};\n    end\n    live_q <= {live_q[5:1], live_now};\n"),
        "control_parameters": ["RESET_EDGES=6", "STATE=0"],
        "induction": 2,
        "trace": 24,
        "apart": ["live_q"],
    },
    {
        "name": "wide_max_tree_valid_reset",
        "mutant": "seed 2, number 95: pcd_max_tree.sv:58, valid_q loses its reset",
        "folder": PROOFS_DIR,
        "miter": "cor_miter",
        "files": ["tb/models/fakeram7_256x256.sv", f"{SOURCES}/pcd_sram_256x256.sv",
                  f"{SOURCES}/pcd_max_select.sv", f"{SOURCES}/pcd_max_stage.sv", f"{SOURCES}/pcd_max_tree.sv",
                  f"{SOURCES}/pcd_cor_lane.sv", f"{SOURCES}/pcd_cor_group.sv", f"{SOURCES}/pcd_cor.sv"],
        "renamed": ["pcd_cor", "pcd_max_tree"],
        "file": f"{SOURCES}/pcd_max_tree.sv",
        "old": ("        if (rst) begin\n            valid_q <= '0;\n        end else begin\n"
                "            valid_q <= {valid_q[2:1], in_valid};\n"),
        "new": ("        if (1'b0) begin\n            valid_q <= '0;\n        end else begin\n"
                "            valid_q <= {valid_q[2:1], in_valid};\n"),
        "control": ("        if (rst) begin\n            valid_q <= '0;\n        end else begin\n"
                    "            valid_q <= {valid_q[1], valid_q[1], in_valid};\n"),
        "control_parameters": ["STATE=0"],
        "control_files": {"tb/models/fakeram7_256x256.sv": "tests/wide/fakeram7_control.sv"},
        "induction": 2,
        "trace": 24,
        "apart": ["u_max_tree.valid_q", "u_max_tree.tag_q", "u_max_tree.u_stage2", "u_max_tree.u_stage3",
                  "best_found_q", "best_score_q", "best_code_q"],
    },
]


def main():
    parser = argparse.ArgumentParser(description="Prove release 4.0's listed mutants equivalent")
    parser.add_argument("--out", required=True, help="work folder")
    parser.add_argument("--seconds", type=int, default=900, help="time limit of each proof")
    parser.add_argument("names", nargs="*")
    arguments = parser.parse_args()
    for proof in PROOFS:
        path = os.path.join(prove.ROOT, proof["file"])
        if not os.path.isfile(path):
            print(f"FAIL {proof['name']}: {proof['file']} is missing, run make wide-design first")
            return 1

    passed = failed = 0
    for proof in PROOFS:
        if arguments.names and proof["name"] not in arguments.names:
            continue

        # The runner of tests/proofs reads each miter from its module folder.
        prove.HERE = proof["folder"]
        folder = os.path.join(arguments.out, proof["name"])
        verdict = prove.run(proof, proof["new"], [], folder, arguments.seconds)
        control = prove.run(proof, proof.get("control", proof["new"]), proof.get("control_parameters", []),
                            folder + "_control", arguments.seconds, control=True)
        good = verdict == "PASS" and control == "FAIL"
        passed += good
        failed += not good
        word = "PASS" if good else "FAIL"
        print(f"{word} {proof['name']} ({proof['mutant']}): mutant {verdict}, control {control}")
    print(f"{passed} passed, {failed} failed")
    return 1 if failed or not passed else 0


if __name__ == "__main__":
    sys.exit(main())
