#!/usr/bin/env python3
"""Prove mutants of the line store equal to the RTL at the window's outputs."""

import argparse
import pathlib
import re
import shutil
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
RTL = ROOT / "rtl"
STORE = "rtl/dof_line_store.sv"

# A mutant is a list of text edits to one RTL file. A lost reset, as the
# sign-off draws it, holds the reset pin inactive, so the register takes its
# input in every clock, reset or not.
MUTANTS = {
    "valid_e2_never_reset": (STORE, [
        ("      valid_e2 <= 1'b0;\n", ""),
        ("      valid_e2 <= beat_valid;\n", ""),
        ("  // beat control at E3\n",
         "  always_ff @(posedge clk) valid_e2 <= beat_valid;\n\n  // beat control at E3\n"),
    ]),
}

# The SRAM macro is a box. Both copies of the line store drive their SRAMs
# from the one ingest, so their boxes have the same inputs and are merged,
# and the merged read data is left free: any contents, the same for both.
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

# One ingest feeds the original line store and the mutant, each with its
# own window, and the core's reset synchronizer drives their reset as at the
# top. Every input is free, the reset pin too, at any time. Both copies start
# with every register at zero, as the sign-off's own proofs do, because the
# window's registers have no reset and an unknown start would differ.
MITER = """\
module prove_line_store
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

  dof_reset_sync u_core_reset (.clk (clk), .rst_in_n (rst_in_n), .scan_mode (1'b0), .rst_out_n (rst_n));

  dof_ingest u_ingest (.*);

  typedef struct packed {
    logic [NUM_TAPS*WORD_BITS-1:0] tap_words;
    logic [WORD_BITS-1:0]          center_word;
    logic                          valid, first_frame, first_stripe, last;
  } window_t;

  window_t gold, gate;

  for (genvar copy = 0; copy < 2; copy++) begin : side
    logic [9*WORD_BITS-1:0] read_data;
    logic       read_valid, read_emit, read_first_frame, read_first_stripe, read_last;
    logic [7:0] select_x;
    logic [3:0] select_ring;
    window_t    window;

    if (copy == 0) begin : store
      dof_line_store u_store (.*);
    end else begin : store
      MUTANT_MODULE u_store (.*);
    end

    dof_window u_window (
      .clk (clk), .rst_n (rst_n), .scan_en (1'b0), .*,
      .tap_words (window.tap_words), .center_word (window.center_word),
      .window_valid (window.valid), .window_first_frame (window.first_frame),
      .window_first_stripe (window.first_stripe), .window_last (window.last)
    );
  end

  assign gold = side[0].window;
  assign gate = side[1].window;

  always_comb assert (gold == gate);

endmodule
"""

SBY = """\
[options]
mode prove
multiclock on

[engines]
abc pdr

[script]
read_slang --top prove_line_store {files}
prep -top prove_line_store
flatten
memory_map
opt_clean
opt_merge -share_all
select -assert-count {sram_count} t:RM_IHPSG13_1P_256x48_c2_bm_bist
delete t:RM_IHPSG13_1P_256x48_c2_bm_bist
setundef -undriven -anyseq
setundef -zero -init
opt_clean

[files]
{file_list}
"""

SOURCES = ["dof_pkg.sv", "dof_reset_sync.sv", "dof_ingest.sv", "dof_line_store.sv",
           "dof_window.sv", "dof_clock_gate.sv", "dof_sram.sv"]


def read_case(path):
    """A case file holds 'file:' once and pairs of 'old:' and 'new:' lines."""
    rtl_file = None
    edits = []
    for line in path.read_text().splitlines():
        if not line.strip() or line.startswith("#"):
            continue
        key, _, value = line.partition(":")
        value = value.strip()
        if key == "file":
            rtl_file = value
        elif key == "old":
            edits.append([value, None])
        elif key == "new" and edits and edits[-1][1] is None:
            edits[-1][1] = value
        else:
            raise SystemExit(f"{path}: unparsed line: {line}")
    if rtl_file != STORE or not edits or any(new is None for _, new in edits):
        raise SystemExit(f"{path}: needs 'file: {STORE}' and pairs of old and new lines")
    return rtl_file, [(old, new) for old, new in edits]


def make_mutant(rtl_file, edits, module):
    text = (ROOT / rtl_file).read_text()
    for old, new in edits:
        if text.count(old) != 1:
            raise SystemExit(f"edit does not match {rtl_file} exactly once: {old!r}")
        text = text.replace(old, new)
    text, count = re.subn(r"^module dof_line_store\b", f"module {module}", text, flags=re.M)
    if count != 1:
        raise SystemExit(f"{rtl_file}: no module dof_line_store")
    return text


def prove(name, rtl_file, edits, out, seconds):
    folder = out / name
    if folder.exists():
        shutil.rmtree(folder)
    folder.mkdir(parents=True)

    module = "dof_line_store_" + name
    (folder / "mutant.sv").write_text(make_mutant(rtl_file, edits, module))
    (folder / "boxes.sv").write_text(BOXES)
    (folder / "miter.sv").write_text(MITER.replace("MUTANT_MODULE", module))

    paths = [RTL / source for source in SOURCES]
    paths += [folder / "mutant.sv", folder / "boxes.sv", folder / "miter.sv"]
    names = " ".join(path.name for path in paths)
    (folder / "proof.sby").write_text(
        SBY.format(files=names, sram_count=9, file_list="\n".join(str(path) for path in paths)))

    command = ["sby", "-f", "-d", str(folder / "run"), str(folder / "proof.sby")]
    try:
        result = subprocess.run(command, cwd=folder, capture_output=True, text=True, timeout=seconds)
    except subprocess.TimeoutExpired:
        print(f"{name}: FAIL, no answer within {seconds} s")
        return False
    (folder / "sby.log").write_text(result.stdout + result.stderr)
    status = (folder / "run" / "status")
    verdict = status.read_text().split()[0] if status.exists() else "ERROR"
    if result.returncode == 0 and verdict == "PASS":
        print(f"{name}: PROVED, the window's outputs are equal for every input sequence")
        return True
    if verdict == "FAIL":
        print(f"{name}: FAIL, the window's outputs differ (trace in {folder / 'run'})")
    else:
        print(f"{name}: FAIL, sby ended with {verdict} (exit {result.returncode}), see {folder / 'sby.log'}")
    return False


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", required=True, type=pathlib.Path)
    parser.add_argument("--case", type=pathlib.Path, help="prove this mutant instead of the listed ones")
    parser.add_argument("--seconds", type=int, default=900)
    args = parser.parse_args()

    if args.case:
        rtl_file, edits = read_case(args.case)
        jobs = {args.case.stem: (rtl_file, edits)}
    else:
        jobs = MUTANTS
    results = [prove(name, rtl_file, edits, args.out.resolve(), args.seconds)
               for name, (rtl_file, edits) in jobs.items()]
    sys.exit(0 if all(results) else 1)


if __name__ == "__main__":
    main()
