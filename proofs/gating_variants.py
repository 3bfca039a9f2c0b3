#!/usr/bin/env python3
"""Write the copies of the clock-gated RTL that the gating proofs read."""
import argparse
import pathlib
import sys

# COPIES
# Each copy is taken from the patched RTL and written under the name of the
# module it holds. Every pattern must be found exactly once, so that a change
# of the patch stops the run instead of leaving a copy unchanged.
MACRO_WRITE_UNKNOWN = "$isunknown(wen_in) || (wen_in && $isunknown(waddr_in))"
MACRO_READ_UNKNOWN = "$isunknown(ren_in) || (ren_in && $isunknown(raddr_in))"
GATED_MODULE = ("module llb_sram_128x64 (\n", "module llb_sram_128x64_gated (\n")
# The wrapper's own containment assertion is the wrapper proof's assumption,
# so its copies leave it out.
WRAPPER_ASSERTION = (
    "  // CONTAINMENT\n"
    "  // An access in a cycle whose port clock is gated off would be lost. An\n"
    "  // unknown access enable before reset is no access.\n"
    "  always_ff @(posedge clk) begin\n"
    "    assert (wr_en !== 1'b1 || wr_clock_en === 1'b1) else $error(\"write access with the write clock gated off\");\n"
    "    assert (rd_en !== 1'b1 || rd_clock_en === 1'b1) else $error(\"read access with the read clock gated off\");\n"
    "  end\n"
    "\n", "")
REPLAY_MACROS = "  // MACROS\n  for (genvar bank = 0; bank < 5; bank++) begin : g_bank\n"
REPLAY_READ_GATE = "      .rd_clock_en (relay_en[bank]),\n"
REPLAY_WRITE_GATE = "      .wr_clock_en (wr_en[bank]),\n"
RX_READ_GATE = "    assign bank_rd_clock_en[b] = (read_pointer[8:7] == 2'(b));\n"


def last_cycle(name, source):
    return ("  // MACROS\n"
            f"  logic [4:0] {name};\n"
            "\n"
            "  always_ff @(posedge clk) begin\n"
            f"    {name} <= {source};\n"
            "  end\n"
            "\n"
            "  for (genvar bank = 0; bank < 5; bank++) begin : g_bank\n")


COPIES = {
    # The prover is two-valued, so nothing is unknown and the macro's checks
    # for unknown enables and addresses are constant 0.
    "fakeregfile_128x64": ("models/fakeregfile_128x64.sv", [
        (MACRO_WRITE_UNKNOWN, "1'b0"),
        (MACRO_READ_UNKNOWN, "1'b0"),
    ]),
    "llb_sram_128x64_gated": ("llb_sram_128x64.sv", [GATED_MODULE, WRAPPER_ASSERTION]),

    # Failing variants
    "write_gate_inverted": ("llb_sram_128x64.sv", [
        GATED_MODULE,
        WRAPPER_ASSERTION,
        ("    .enable      (wr_clock_en),\n", "    .enable      (~wr_clock_en),\n"),
    ]),
    "replay_read_late": ("llb_replay.sv", [
        (REPLAY_MACROS, last_cycle("relay_en_last", "relay_en")),
        (REPLAY_READ_GATE, "      .rd_clock_en (relay_en_last[bank]),\n"),
    ]),
    "replay_write_late": ("llb_replay.sv", [
        (REPLAY_MACROS, last_cycle("wr_en_last", "wr_en")),
        (REPLAY_WRITE_GATE, "      .wr_clock_en (wr_en_last[bank]),\n"),
    ]),
    "rx_next_bank": ("llb_rx_buffer.sv", [
        (RX_READ_GATE, "    assign bank_rd_clock_en[b] = (read_pointer[8:7] == 2'(b + 1));\n"),
    ]),
}


def replace_once(text, old, new, source):
    count = text.count(old)
    if count != 1:
        sys.exit(f"gating_variants: {source}: pattern found {count} times, expected once:\n{old}")
    return text.replace(old, new)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--rtl", required=True, help="the patched RTL")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    rtl = pathlib.Path(args.rtl)
    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    for name, (source, edits) in COPIES.items():
        text = (rtl / source).read_text()
        for old, new in edits:
            text = replace_once(text, old, new, source)
        (out / f"{name}.sv").write_text(text)


if __name__ == "__main__":
    main()
