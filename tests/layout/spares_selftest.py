#!/usr/bin/env python3

import argparse
import os
import re
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
CASE = os.path.join(HERE, "..", "cases", "spares", "good.def")
REACH = 50

OUTPUT_JOINED = [("( _11_ Y ) ( reg_1 D )", "( _11_ Y ) ( spare_0_8_mux2_1 X ) ( reg_1 D )")]

# name, rules expected to fail, edits of the good case, used list
VARIANTS = [
    ("good", set(), [], None),
    ("missing_cell", {"groups"},
     [("    - spare_1_0_inv_2 sg13g2_inv_2 + FIXED ( 160320 30240 ) N ;\n", ""),
      ("( spare_1_0_inv_2 A ) ", "")], None),
    ("output_joined", {"outputs"}, OUTPUT_JOINED, None),
    ("untied_input", {"inputs"},
     [("( spare_1_6_a21oi_1 B1 ) ", ""),
      ("( PIN in_a ) ( _10_ A )", "( PIN in_a ) ( _10_ A ) ( spare_1_6_a21oi_1 B1 )")], None),
    ("floating_input", {"inputs"}, [("( spare_0_3_nand2_1 B ) ", "")], None),
    ("scan_chain", {"inputs", "outputs", "scan"},
     [(" ( spare_0_15_sdfrbpq_1 SCD )", ""),
      ("( reg_1 Q ) ( reg_2 SCD )", "( reg_1 Q ) ( spare_0_15_sdfrbpq_1 SCD )"),
      ("END NETS", "    - q_spare ( spare_0_15_sdfrbpq_1 Q ) ( reg_2 SCD ) + USE SIGNAL ;\nEND NETS")], None),
    ("beyond_reach", {"reach"}, [("ROW ROW_1 CoreSite 0 3780 FS DO 500", "ROW ROW_1 CoreSite 0 3780 FS DO 625")], None),
    ("tie_overload", {"ties"},
     [("( spare_0_tie3 L_LO ) ( spare_0_10_mux2_1 S )", "( spare_0_tie3 L_LO )"),
      ("( spare_0_10_mux2_1 A1 ) +", "( spare_0_10_mux2_1 A1 ) ( spare_0_10_mux2_1 S ) +")], None),
    ("clock_off_tree", {"inputs"},
     [("      ( spare_1_15_sdfrbpq_1 CLK ) + USE CLOCK", "      + USE CLOCK"),
      ("( PIN clk_stream ) ( reg_2 CLK )", "( PIN clk_stream ) ( reg_2 CLK ) ( spare_1_15_sdfrbpq_1 CLK )")], None),
    ("reset_off_tree", {"inputs"},
     [("( reg_2 RESET_B ) ( spare_0_15_sdfrbpq_1 RESET_B )", "( reg_2 RESET_B )"),
      ("( _10_ Y ) ( reg_0 D )", "( _10_ Y ) ( reg_0 D ) ( spare_0_15_sdfrbpq_1 RESET_B )")], None),
    ("reset_inverted", {"inputs"},
     [("( reg_2 RESET_B ) ( spare_0_15_sdfrbpq_1 RESET_B )", "( reg_2 RESET_B ) ( _12_ A )"),
      ("    - reg_2 sg13g2_sdfrbpq_1", "    - _12_ sg13g2_inv_1 + PLACED ( 110400 15120 ) N ;\n    - reg_2 sg13g2_sdfrbpq_1"),
      ("END NETS", "    - rst_core_n ( _12_ Y ) ( spare_0_15_sdfrbpq_1 RESET_B ) + USE SIGNAL ;\nEND NETS")], None),
    ("antenna_joined", {"antenna"},
     [("( PIN in_a ) ( _10_ A )", "( PIN in_a ) ( _10_ A ) ( spare_0_13_antennanp A )")], None),
    ("gap_in_run", {"runs"}, [("( 160320 30240 )", "( 159840 30240 )")], None),
    ("two_rows", {"runs"}, [("( 201600 30240 ) N", "( 201600 34020 ) FS")], None),
    ("group_missing", {"groups"}, [("spare_1_", "spare_2_", True)], None),
    ("missing_tie", {"groups", "inputs", "scan"},
     [("    - spare_0_tie3 sg13g2_tielo + FIXED ( 84000 7560 ) N ;\n", ""),
      (re.compile(r"    - spare_0_tie3 .*?;\n", re.S), "")], None),
    ("wrong_master", {"groups", "runs"}, [("spare_0_12_buf_4 sg13g2_buf_4", "spare_0_12_buf_4 sg13g2_buf_2")], None),
    ("used_exempt", set(), OUTPUT_JOINED, "# cells of the metal change\nspare_0_8_mux2_1\n"),
    ("used_unknown", {"used"}, [], "spare_5_0_inv_2\n"),
    ("unparsed_component", {"def"}, [("( 25920 7560 ) N ;", "( 25920 7560 N ;")], None),
    ("no_nets", {"def"}, [(re.compile(r"^NETS .*?^END NETS\n", re.S | re.M), "")], None),
    ("no_groups", {"groups"}, [("spare_", "extra_", True)], None),
]


def edit(text, old, new, everywhere=False):
    if isinstance(old, re.Pattern):
        result, count = old.subn(new, text)
    else:
        count = text.count(old)
        result = text.replace(old, new)
    if count == 0 or (count > 1 and not everywhere):
        sys.exit(f"FAIL: edit {old!r} matched {count} times in the good case")
    return result


# statement counts in the section headers follow the edits
def recount(text):
    for section in ("COMPONENTS", "NETS"):
        body = re.search(rf"^{section} \d+ ;\n(.*?)^END {section}$", text, re.S | re.M)
        if body:
            count = len(re.findall(r"^    - ", body.group(1), re.M))
            text = re.sub(rf"^{section} \d+ ;", f"{section} {count} ;", text, count=1, flags=re.M)
    return text


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("--cells", required=True)
    parser.add_argument("--tie", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    args = parser.parse_args()

    os.makedirs(args.out, exist_ok=True)
    with open(CASE) as case:
        good = case.read()
    misses = 0
    for name, expected, edits, used in VARIANTS:
        text = good
        for change in edits:
            text = edit(text, *change)
        layout = os.path.join(args.out, f"{name}.def")
        with open(layout, "w") as variant:
            variant.write(recount(text))
        command = [sys.executable, os.path.join(HERE, "spares.py"), "--def", layout, "--cells", args.cells,
                   "--tie", args.tie, "--reach", str(REACH), "--lef"] + args.lef
        if used is not None:
            used_path = os.path.join(args.out, f"{name}.used")
            with open(used_path, "w") as used_file:
                used_file.write(used)
            command += ["--used", used_path]
        try:
            run = subprocess.run(command, capture_output=True, text=True, timeout=120)
        except subprocess.TimeoutExpired:
            print(f"miss {name:<20} timed out")
            misses += 1
            continue
        with open(os.path.join(args.out, f"{name}.log"), "w") as log:
            log.write(run.stdout + run.stderr)
        failed = {line.split()[1] for line in run.stdout.splitlines() if line.startswith("FAIL ")}
        exit_right = run.returncode == (1 if expected else 0)
        verdict = "ok  " if failed == expected and exit_right else "miss"
        misses += verdict == "miss"
        print(f"{verdict} {name:<20} exit {run.returncode}, failed: {' '.join(sorted(failed)) or 'none'}"
              f" (expected {' '.join(sorted(expected)) or 'none'})")
        if verdict == "miss":
            print("\n".join(f"     {line}" for line in (run.stdout + run.stderr).splitlines()[-12:]))
    print(f"spare check self-test: {len(VARIANTS) - misses} of {len(VARIANTS)} cases as expected")
    sys.exit(1 if misses else 0)


if __name__ == "__main__":
    main()
