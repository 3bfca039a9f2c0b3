#!/usr/bin/env python3
"""Write a mutated copy of frozen RTL modules for the proofs."""
import argparse
import pathlib
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent

# MUTATIONS
# A copied module takes the suffix _mutant unless it is to replace the clean
# one in a proof. Every pattern must be found exactly once, so that a change
# of the RTL stops the run instead of leaving a copy unmutated.
SKID_GATE = "  llb_clock_gate u_skid_gate (\n"
OUTPUT_GATE = "  llb_clock_gate u_output_gate (\n"
GATE_CLOCK = "    .CLK  (clk),\n"
RELAY_ENABLE = ("        relay_en[bank]   <= read_valid & ((read_bank == 3'(bank))"
                " | (second_bank == 3'(bank)));\n")

MUTATIONS = {
    "skid_gate_inverted": [
        ("rtl/llb_clock_gate.sv", [(GATE_CLOCK, "    .CLK  (~clk),\n")]),
        ("rtl/llb_isp_out.sv", [(SKID_GATE, "  llb_clock_gate_mutant u_skid_gate (\n")]),
    ],
    "output_gate_inverted": [
        ("rtl/llb_clock_gate.sv", [(GATE_CLOCK, "    .CLK  (~clk),\n")]),
        ("rtl/llb_isp_out.sv", [(OUTPUT_GATE, "  llb_clock_gate_mutant u_output_gate (\n")]),
    ],
    # Only bank 3 of the class 1 unit takes the inverted term, as in the
    # netlist of the draw, so the copy gets the class as a parameter.
    "class1_bank3_inverted": [
        ("rtl/llb_replay.sv", [
            ("module llb_replay_mutant (\n",
             "module llb_replay_mutant #(\n  parameter int CLASS_INDEX = 0\n) (\n"),
            (RELAY_ENABLE,
             "        relay_en[bank]   <= read_valid & ((((CLASS_INDEX == 1) && (bank == 3))"
             " ? ~(read_bank == 3'(bank)) : (read_bank == 3'(bank))) | (second_bank == 3'(bank)));\n"),
        ]),
        ("rtl/llb_tx_path.sv", [
            ("    llb_replay u_replay (\n",
             "    llb_replay_mutant #(\n      .CLASS_INDEX (class_index)\n    ) u_replay (\n"),
        ]),
    ],
    # Failing variant of the slot hold check: the slot is held only in the
    # cycle of the frame start, not while its rows are issued.
    "slot_held_at_start": [
        ("rtl/llb_replay.sv", [
            ("  assign read_now      = frame_start | issuing;\n",
             "  assign read_now      = frame_start;\n"),
        ]),
    ],
}


def replace_once(text, old, new, source):
    count = text.count(old)
    if count != 1:
        sys.exit(f"mutate: {source}: pattern found {count} times, expected once:\n{old}")
    return text.replace(old, new)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("mutation", choices=sorted(MUTATIONS))
    parser.add_argument("output")
    parser.add_argument("--same-name", action="store_true")
    args = parser.parse_args()

    copies = []
    for source, edits in MUTATIONS[args.mutation]:
        text = (ROOT / source).read_text()
        module = pathlib.Path(source).stem
        if not args.same_name:
            text = replace_once(text, f"module {module} (", f"module {module}_mutant (", source)
        for old, new in edits:
            text = replace_once(text, old, new, source)
        copies.append(text)

    output = pathlib.Path(args.output)
    output.parent.mkdir(parents=True, exist_ok=True)
    output.write_text("\n".join(copies))


if __name__ == "__main__":
    main()
