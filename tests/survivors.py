#!/usr/bin/env python3
"""Copy rtl/ and apply one of the mutants that the top-level bench lets through."""

import argparse
import pathlib
import shutil
import sys

# Each mutant: the file, its edits as (anchor, replacement), and the assertion
# that must catch it. Every anchor must occur exactly once, so that an RTL
# change stops the check instead of leaving the copy unmutated.
MUTANTS = {
    # Lane 0 claims entry 10 on every issue, so the claim is never released
    12: {
        "file": "chest_coef.sv",
        "edits": [
            (
                "          claimed[i][lane_entry_a[i]] <= lane_step[i][4:3] != 2'd3;\n"
                "          claimed[i][lane_entry_b[i]] <= lane_step[i][4:3] != 2'd3;\n",
                "          claimed[i][lane_entry_a[i]] <= lane_step[i][4:3] != 2'd3;\n"
                "          if (i == 0) begin\n"
                "            claimed[i][10] <= 1'b1;\n"
                "          end\n"
                "          claimed[i][lane_entry_b[i]] <= lane_step[i][4:3] != 2'd3;\n",
            ),
        ],
        "assertion": "!lane_busy[l] |-> claimed[l] == '0",
    },
    # The release of lane 0's token 3 keeps entry 1 when the token is in
    # entry 1, and clears entry 1 as well when it is anywhere else
    23: {
        "file": "chest_coef.sv",
        "edits": [
            (
                "            token_valid[i][t] <= 1'b0;\n"
                "            coef[x] <= 1'b0;\n",
                "            token_valid[i][t] <= 1'b0;\n"
                "            if (i != 0 || t != 3 || x != RF_AW'(1)) begin\n"
                "              coef[x] <= 1'b0;\n"
                "            end\n"
                "            if (i == 0 && t == 3 && x != RF_AW'(1)) begin\n"
                "              coef[1] <= 1'b0;\n"
                "            end\n",
            ),
        ],
        "assertion": "coef[x] == named",
    },
    # Lane 1 reads stage bit 0 as 0 when it arms entry 2, so a stage-4
    # butterfly reading entry 2 arms it
    25: {
        "file": "chest_seq.sv",
        "edits": [
            (
                "if (issue[i] && stage[i] != 2'd3 && (entry_a[i] == 4'(e) || entry_b[i] == 4'(e))) begin",
                "if (issue[i] && ((i == 1 && e == 2) ? {stage[i][1], 1'b0} : stage[i]) != 2'd3"
                " && (entry_a[i] == 4'(e) || entry_b[i] == 4'(e))) begin",
            ),
        ],
        "assertion": "hold[i][e] != 3'd0 |-> entry_claimed[i][e]",
    },
    # The issue flag is never cleared at the segment's last symbol, so it
    # stays set once the interpolation is done
    96: {
        "file": "chest_interp.sv",
        "edits": [
            (
                "      end else if (symbol_end && op_symbol == 4'd11) begin\n"
                "        ops_more <= 1'b0;\n",
                "      end else if (symbol_end && op_symbol == 4'd11) begin\n"
                "        ops_more <= 1'b1;\n",
            ),
        ],
        "assertion": "!busy |-> !rd_more && !ops_more",
    },
    # Every reader of rd_more sees 1, the read enable and the flop's own hold
    # path alike, so the flag is cleared for one cycle only
    108: {
        "file": "chest_interp.sv",
        "edits": [
            (
                "assign read1 = busy && rd_more && !rd_second",
                "assign read1 = busy && 1'b1 && !rd_second",
            ),
            (
                "        rd_more <= 1'b0;\n"
                "      end\n"
                "      rd_second <= read1;\n",
                "        rd_more <= 1'b0;\n"
                "      end else begin\n"
                "        rd_more <= 1'b1;\n"
                "      end\n"
                "      rd_second <= read1;\n",
            ),
        ],
        "assertion": "!busy |-> !rd_more && !ops_more",
    },
}


def fail(message):
    print(f"survivors.py: {message}", file=sys.stderr)
    sys.exit(1)


def once(text, anchor, where):
    count = text.count(anchor)
    if count != 1:
        fail(f"{where}: anchor found {count} times, expected exactly once:\n{anchor}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("mutant", type=int, choices=sorted(MUTANTS))
    parser.add_argument("--rtl", default="rtl", help="source folder")
    parser.add_argument("--out", required=True, help="folder that receives rtl/ and expect")
    args = parser.parse_args()

    mutant = MUTANTS[args.mutant]
    source = pathlib.Path(args.rtl)
    out = pathlib.Path(args.out)
    copy = out / "rtl"
    if copy.exists():
        shutil.rmtree(copy)
    copy.mkdir(parents=True)
    files = sorted(source.glob("*.sv"))
    if not files:
        fail(f"no .sv files in {source}")
    for path in files:
        shutil.copy2(path, copy / path.name)

    target = copy / mutant["file"]
    if not target.exists():
        fail(f"{source / mutant['file']} does not exist")
    text = target.read_text()
    for anchor, replacement in mutant["edits"]:
        once(text, anchor, mutant["file"])
        text = text.replace(anchor, replacement)
    target.write_text(text)

    # The assertion's line in the mutated copy, as the simulator reports it
    once(text, mutant["assertion"], mutant["file"])
    line = text[: text.index(mutant["assertion"])].count("\n") + 1
    if "assert property" not in text.splitlines()[line - 1]:
        fail(f"{mutant['file']}:{line} is not an assert property line")
    location = f"rtl/{mutant['file']}:{line}"
    (out / "expect").write_text(location + "\n")
    print(f"mutant {args.mutant}: {mutant['file']} edited, expected assertion at {location}")


if __name__ == "__main__":
    main()
