#!/usr/bin/env python3
"""Prove the units that release 1.4 changed equal to release 1.3's at their outputs, the self-test idle."""

import argparse
import pathlib
import shutil
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
RELEASE_1_3 = "386e777"
CHANGED = ["dof_line_store", "dof_window", "dof_output"]

BOXES = """\
(* blackbox *)
module RM_IHPSG13_1P_256x48_c2_bm_bist (
  input  logic        A_CLK, A_MEN, A_WEN, A_REN, A_DLY,
  input  logic [7:0]  A_ADDR,
  input  logic [47:0] A_DIN, A_BM,
  output logic [47:0] A_DOUT,
  input  logic        A_BIST_CLK, A_BIST_EN, A_BIST_MEN, A_BIST_WEN, A_BIST_REN,
  input  logic [7:0]  A_BIST_ADDR,
  input  logic [47:0] A_BIST_DIN, A_BIST_BM
);
endmodule

// the kit's latch gate: the enable is taken while the clock is low
module sg13g2_slgcp_1 (input logic CLK, GATE, SCE, output logic GCLK);
  logic enable;
  always_latch if (!CLK) enable = GATE | SCE;
  assign GCLK = CLK & enable;
endmodule
"""

# One ingest feeds both line stores, each with its own window. Their SRAM
# boxes have the same inputs and are merged, so both read the same data,
# any contents. The core reset's synchronizer drives both, and every input
# is free, the reset too.
STORE_WINDOW = """\
module prove_store_window
  import dof_pkg::*;
(
  input  logic        clk,
  input  logic        rst_in_n,
  input  logic [39:0] s_axis_tdata,
  input  logic        s_axis_tvalid,
  input  logic        s_axis_tlast,
  input  logic [1:0]  s_axis_tuser,
  input  logic        settings_held,
  input  logic [18:0] settings_word
);
  logic        rst_n;
  logic        s_axis_tready, stream_error_set;
  logic        beat_valid, beat_emit, beat_first_frame, beat_first_stripe, beat_last;
  logic [7:0]  beat_x;
  logic [3:0]  beat_ring;
  logic [8:0]  sram_men, sram_wen;
  logic [71:0] sram_addr;
  logic [47:0] sram_din;

  // the self-test stays idle
  wire         test_hold = 1'b0;
  wire         test_op = 1'b0;
  wire         test_write = 1'b0;
  wire [7:0]   test_address = 8'd0;
  wire [47:0]  test_data = 48'd0;

  dof_reset_sync u_core_reset (.clk (clk), .rst_in_n (rst_in_n), .scan_mode (1'b0), .rst_out_n (rst_n));
  dof_ingest u_ingest (.*);

  typedef struct packed {
    logic [NUM_TAPS*WORD_BITS-1:0] tap_words;
    logic [WORD_BITS-1:0]          center_word;
    logic                          valid, first_frame, first_stripe, last;
  } window_t;

  window_t old_window, new_window;

  // release 1.3
  logic [9*WORD_BITS-1:0] old_data;
  logic       old_valid, old_emit, old_first_frame, old_first_stripe, old_last;
  logic [7:0] old_x;
  logic [3:0] old_ring;

  old_dof_line_store u_old_store (
    .clk, .rst_n, .sram_men, .sram_wen, .sram_addr, .sram_din,
    .beat_valid, .beat_x, .beat_ring, .beat_emit, .beat_first_frame, .beat_first_stripe, .beat_last,
    .read_data (old_data), .read_valid (old_valid), .read_x (old_x), .read_ring (old_ring),
    .read_emit (old_emit), .read_first_frame (old_first_frame), .read_first_stripe (old_first_stripe),
    .read_last (old_last));
  old_dof_window u_old_window (
    .clk, .rst_n, .scan_en (1'b0),
    .read_data (old_data), .read_valid (old_valid), .read_x (old_x), .read_ring (old_ring),
    .read_emit (old_emit), .read_first_frame (old_first_frame), .read_first_stripe (old_first_stripe),
    .read_last (old_last),
    .tap_words (old_window.tap_words), .center_word (old_window.center_word),
    .window_valid (old_window.valid), .window_first_frame (old_window.first_frame),
    .window_first_stripe (old_window.first_stripe), .window_last (old_window.last));

  // this release
  logic [9*WORD_BITS-1:0] new_data;
  logic       new_valid, new_emit, new_first_frame, new_first_stripe, new_last;
  logic [7:0] select_x;
  logic [3:0] select_ring;

  dof_line_store u_new_store (
    .clk, .rst_n, .sram_men, .sram_wen, .sram_addr, .sram_din,
    .beat_valid, .beat_x, .beat_ring, .beat_emit, .beat_first_frame, .beat_first_stripe, .beat_last,
    .select_x, .select_ring,
    .read_data (new_data), .read_valid (new_valid), .read_emit (new_emit),
    .read_first_frame (new_first_frame), .read_first_stripe (new_first_stripe), .read_last (new_last),
    .scan_en (1'b0), .channel_enable (1'b0), .channel_clear (1'b0), .test_read (1'b0),
    .test_polarity (1'b0), .test_background (3'd0), .test_inject (9'd0), .readout_index (7'd0),
    .readout_flip (1'b0), .readout_mode (1'b0), .report ());
  dof_window u_new_window (
    .clk, .rst_n, .scan_en (1'b0), .select_x, .select_ring,
    .read_data (new_data), .read_valid (new_valid), .read_emit (new_emit),
    .read_first_frame (new_first_frame), .read_first_stripe (new_first_stripe), .read_last (new_last),
    .tap_words (new_window.tap_words), .center_word (new_window.center_word),
    .window_valid (new_window.valid), .window_first_frame (new_window.first_frame),
    .window_first_stripe (new_window.first_stripe), .window_last (new_window.last));

  always_comb assert (old_window == new_window);
endmodule
"""

OUTPUT = """\
module prove_output (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        window_valid,
  input  logic        window_first_frame,
  input  logic        window_first_stripe,
  input  logic        window_last,
  input  logic        blur,
  input  logic [45:0] center_word,
  input  logic [10:0] quotient_r,
  input  logic [10:0] quotient_g,
  input  logic [10:0] quotient_b
);
  logic        old_valid, new_valid, old_last, new_last;
  logic [1:0]  old_user, new_user;
  logic [29:0] old_data, new_data;
  logic [21:0] old_count, new_count;

  old_dof_output u_old (.*, .scan_en (1'b0), .m_axis_tvalid (old_valid), .m_axis_tlast (old_last),
                        .m_axis_tuser (old_user), .m_axis_tdata (old_data), .pass_count (old_count));
  dof_output u_new (.*, .scan_en (1'b0), .m_axis_tvalid (new_valid), .m_axis_tlast (new_last),
                    .m_axis_tuser (new_user), .m_axis_tdata (new_data), .pass_count (new_count));

  always_comb assert ({old_valid, old_last, old_user, old_data, old_count}
                      == {new_valid, new_last, new_user, new_data, new_count});
endmodule
"""

PROOFS = {
    "store_window": ("prove_store_window", STORE_WINDOW,
                     ["dof_pkg.sv", "dof_reset_sync.sv", "dof_ingest.sv", "dof_sram.sv", "dof_clock_gate.sv",
                      "old_dof_line_store.sv", "old_dof_window.sv", "dof_line_store.sv", "dof_window.sv",
                      "dof_mbist_channel.sv", "dof_mbist_pattern.sv"],
                     "select -assert-count 9 t:RM_IHPSG13_1P_256x48_c2_bm_bist\n"
                     "delete t:RM_IHPSG13_1P_256x48_c2_bm_bist\n"),
    "output": ("prove_output", OUTPUT, ["dof_clock_gate.sv", "old_dof_output.sv", "dof_output.sv"], ""),
}

# Both sides start with every register at zero, as the sign-off's own proofs
# do, because the window's registers have no reset.
SBY = """\
[options]
mode prove
multiclock on

[engines]
abc pdr

[script]
read_slang --top {top} {files}
prep -top {top}
flatten
memory_map
opt_clean
opt_merge -share_all
{boxes}setundef -undriven -anyseq
setundef -zero -init
opt_clean

[files]
{file_list}
"""


def fail(message):
    print(f"grade proof: FAIL {message}")
    sys.exit(1)


def old_source(name):
    result = subprocess.run(["git", "-C", str(ROOT), "show", f"{RELEASE_1_3}:rtl/{name}.sv"],
                            capture_output=True, text=True)
    if result.returncode:
        fail(f"no rtl/{name}.sv at {RELEASE_1_3}: {result.stderr.strip()}")
    text = result.stdout
    if text.count(f"module {name}") != 1:
        fail(f"rtl/{name}.sv at {RELEASE_1_3} does not declare module {name} once")
    return text.replace(f"module {name}", f"module old_{name}")


def read_case(path):
    """A case gives 'file:', 'old:' and 'new:' lines; the edit must match once."""
    fields = {}
    for line in open(path):
        if line.startswith("#") or not line.strip():
            continue
        key, _, value = line.partition(":")
        fields[key.strip()] = value.strip().replace("\\n", "\n")
    if set(fields) != {"file", "old", "new"}:
        fail(f"{path}: a case needs file, old and new lines")
    return fields


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", required=True)
    parser.add_argument("--seconds", type=int, default=600)
    parser.add_argument("--case", help="an edit of this release's RTL that must break a proof")
    options = parser.parse_args()

    out = pathlib.Path(options.out).resolve()
    shutil.rmtree(out, ignore_errors=True)
    source = out / "src"
    source.mkdir(parents=True)
    for path in (ROOT / "rtl").glob("*.sv"):
        shutil.copy(path, source / path.name)
    for name in CHANGED:
        (source / f"old_{name}.sv").write_text(old_source(name))
    if options.case:
        edit = read_case(options.case)
        target = source / edit["file"]
        if not target.is_file():
            fail(f"{options.case}: no file {edit['file']}")
        text = target.read_text()
        if text.count(edit["old"]) != 1:
            fail(f"{options.case}: the edit matches {text.count(edit['old'])} times in {edit['file']}")
        target.write_text(text.replace(edit["old"], edit["new"]))
    (source / "boxes.sv").write_text(BOXES)

    failures = []
    for name, (top, miter, files, boxes) in PROOFS.items():
        (source / f"{top}.sv").write_text(miter)
        names = files + ["boxes.sv", f"{top}.sv"]
        (out / f"{name}.sby").write_text(SBY.format(
            top=top, files=" ".join(names), boxes=boxes,
            file_list="\n".join(str(source / file) for file in names)))
        try:
            result = subprocess.run(["sby", "-f", f"{name}.sby"], cwd=out, capture_output=True, text=True,
                                    timeout=options.seconds)
        except subprocess.TimeoutExpired:
            subprocess.run(["pkill", "-f", str(out / name)], check=False)
            failures.append(f"{name}: undecided after {options.seconds} s")
            continue
        (out / f"{name}.log").write_text(result.stdout + result.stderr)
        if "DONE (PASS" in result.stdout and result.returncode == 0:
            print(f"grade proof: {name} equal to release 1.3's")
        elif "DONE (FAIL" in result.stdout:
            failures.append(f"{name}: a trace breaks the equality, see {out / name}")
        else:
            failures.append(f"{name}: no answer (exit {result.returncode}), see {out / (name + '.log')}")
    for failure in failures:
        print(f"grade proof: FAIL {failure}")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
