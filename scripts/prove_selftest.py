#!/usr/bin/env python3
"""Prove the units that the memory self-test changed equal to release 1.5's while the self-test is idle.

Assumptions, printed with every result:
- the self-test never starts: the request input of the core's controller is
  tied low, and on the APB side mbist_done is tied low;
- the APB unit is compared only for accesses to other addresses than the
  nine self-test registers (0x020 to 0x040), which answer differently by
  design;
- outputs that release 1.5 lacks (the self-test's wires) are not compared.

The controller proof shows that with its request low the controller's
control outputs stay inactive, and the ingest proof takes that as given:
its test_hold and test_op are tied low, and the operation's other wires are
free. The line store proof keeps the controller, wired as at the top. The
top level is not compared as a whole, since it only wires the units.
"""

import argparse
import os
import pathlib
import shutil
import signal
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
RELEASE_1_5 = "9706e98"
CHANGED = ["dof_ingest", "dof_line_store", "dof_apb"]

ASSUMPTIONS = [
    "the self-test never starts (controller request tied low, mbist_done tied low at the APB unit)",
    "the ingest's test_hold and test_op are low, as the controller proof shows for a request held low",
    "no APB access to the self-test registers 0x020 to 0x040 where the APB unit is compared",
    "outputs that release 1.5 lacks are not compared",
]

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

# The controller's inputs from the APB side and from the channels are free,
# its request aside.
CONTROLLER = """\
  logic        mbist_done, test_hold, test_op, test_write;
  logic [7:0]  test_address;
  logic [47:0] test_data;
  logic        channel_enable, channel_clear, test_read, test_polarity;
  logic [2:0]  test_background;
  logic [8:0]  test_inject;
  logic [6:0]  readout_index;
  logic        readout_flip, readout_mode;
  logic [8:0]  result_fail;
  logic [7:0]  result_address;
  logic [2:0]  result_element, result_background;
  logic [3:0]  result_sram;
  logic [47:0] result_syndrome, result_word;

  dof_mbist u_mbist (
    .clk, .rst_n, .scan_en (1'b0), .scan_mode, .mbist_request (1'b0), .mbist_done,
    .control_backgrounds, .inject_enable, .inject_sram, .inject_element, .inject_background,
    .inject_bit, .inject_first, .inject_last,
    .result_fail, .result_address, .result_element, .result_background, .result_sram,
    .result_syndrome, .result_word,
    .test_hold, .test_op, .test_write, .test_address, .test_data,
    .channel_enable, .channel_clear, .test_read, .test_polarity, .test_background,
    .test_inject, .readout_index, .readout_flip, .readout_mode, .report);
"""

CONTROLLER_INPUTS = """\
  input  logic        scan_mode,
  input  logic [2:0]  control_backgrounds,
  input  logic        inject_enable,
  input  logic [3:0]  inject_sram,
  input  logic [2:0]  inject_element,
  input  logic [2:0]  inject_background,
  input  logic [5:0]  inject_bit,
  input  logic [7:0]  inject_first,
  input  logic [7:0]  inject_last"""

# With its request low the controller holds the stream and the SRAMs free and
# never drives a channel, whatever its other inputs.
CONTROLLER_IDLE = f"""\
module prove_controller (
  input  logic        clk,
  input  logic        rst_in_n,
  input  logic [8:0]  report,
{CONTROLLER_INPUTS}
);
  logic rst_n;

  dof_reset_sync u_core_reset (.clk (clk), .rst_in_n (rst_in_n), .scan_mode (1'b0), .rst_out_n (rst_n));

{CONTROLLER}
  always_comb assert ({{mbist_done, test_hold, test_op, channel_enable, channel_clear, test_read}} == 6'd0);
endmodule
"""

# The ingest is compared by EQY, which pairs its registers by name and proves
# each part between them, since a miter of the two ingests takes PDR far
# beyond its time. Both wrappers have the same ports, and every output of
# release 1.5's ingest is compared, all 48 write-data bits included. The
# operation's wires are free; the controller proof gives test_hold and
# test_op low. The new ingest's internal sram_din is left unpaired, because
# release 1.5 drives its top bits with a constant that EQY would pair with
# the new register's output as well.
INGEST_PORTS = """\
  input  logic         clk,
  input  logic         rst_n,
  input  logic [39:0]  s_axis_tdata,
  input  logic         s_axis_tvalid,
  input  logic         s_axis_tlast,
  input  logic [1:0]   s_axis_tuser,
  output logic         s_axis_tready,
  input  logic         settings_held,
  input  logic [18:0]  settings_word,
  input  logic         test_write,
  input  logic [7:0]   test_address,
  input  logic [47:0]  test_data,
  output logic         stream_error_set,
  output logic         beat_valid,
  output logic [7:0]   beat_x,
  output logic [3:0]   beat_ring,
  output logic         beat_emit,
  output logic         beat_first_frame,
  output logic         beat_first_stripe,
  output logic         beat_last,
  output logic [8:0]   sram_men,
  output logic [8:0]   sram_wen,
  output logic [71:0]  sram_addr,
  output logic [47:0]  sram_din"""

INGEST_OLD = f"""\
module prove_ingest (
{INGEST_PORTS}
);
  old_dof_ingest u_ingest (.*);
endmodule
"""

INGEST_NEW = f"""\
module prove_ingest (
{INGEST_PORTS}
);
  dof_ingest u_ingest (.*, .test_hold (1'b0), .test_op (1'b0));
endmodule
"""

EQY = """\
[gold]
read_slang --top prove_ingest {gold}
prep -top prove_ingest
flatten
async2sync
setundef -zero -init

[gate]
read_slang --top prove_ingest {gate}
prep -top prove_ingest
flatten
async2sync
setundef -zero -init

[match prove_ingest]
gold-nomatch u_ingest.sram_din
gate-nomatch u_ingest.sram_din

[strategy sat]
use sat
depth 5
"""

# Both line stores take the same SRAM accesses and beat flags, any of them.
# Their SRAM boxes then have the same inputs and are merged, so both read the
# same data, any contents. The controller drives the new store's self-test
# wires and takes its channels' outputs, as at the top.
LINE_STORE = f"""\
module prove_line_store (
  input  logic        clk,
  input  logic        rst_in_n,
  input  logic [8:0]  sram_men,
  input  logic [8:0]  sram_wen,
  input  logic [71:0] sram_addr,
  input  logic [47:0] sram_din,
  input  logic        beat_valid,
  input  logic [7:0]  beat_x,
  input  logic [3:0]  beat_ring,
  input  logic        beat_emit,
  input  logic        beat_first_frame,
  input  logic        beat_first_stripe,
  input  logic        beat_last,
{CONTROLLER_INPUTS}
);
  logic rst_n;
  logic [8:0] report;

  dof_reset_sync u_core_reset (.clk (clk), .rst_in_n (rst_in_n), .scan_mode (1'b0), .rst_out_n (rst_n));

{CONTROLLER}
  typedef struct packed {{
    logic [7:0]   select_x;
    logic [3:0]   select_ring;
    logic [413:0] read_data;
    logic         read_valid, read_emit, read_first_frame, read_first_stripe, read_last;
  }} store_t;

  store_t old_store, new_store;

  old_dof_line_store u_old (
    .clk, .rst_n, .sram_men, .sram_wen, .sram_addr, .sram_din,
    .beat_valid, .beat_x, .beat_ring, .beat_emit, .beat_first_frame, .beat_first_stripe, .beat_last,
    .select_x (old_store.select_x), .select_ring (old_store.select_ring),
    .read_data (old_store.read_data), .read_valid (old_store.read_valid), .read_emit (old_store.read_emit),
    .read_first_frame (old_store.read_first_frame), .read_first_stripe (old_store.read_first_stripe),
    .read_last (old_store.read_last));

  dof_line_store u_new (
    .clk, .rst_n, .scan_en (1'b0), .sram_men, .sram_wen, .sram_addr, .sram_din,
    .beat_valid, .beat_x, .beat_ring, .beat_emit, .beat_first_frame, .beat_first_stripe, .beat_last,
    .select_x (new_store.select_x), .select_ring (new_store.select_ring),
    .read_data (new_store.read_data), .read_valid (new_store.read_valid), .read_emit (new_store.read_emit),
    .read_first_frame (new_store.read_first_frame), .read_first_stripe (new_store.read_first_stripe),
    .read_last (new_store.read_last),
    .channel_enable, .channel_clear, .test_read, .test_polarity, .test_background, .test_inject,
    .readout_index, .readout_flip, .readout_mode, .report);

  always_comb assert (old_store == new_store);
endmodule
"""

# Both APB units take the same transfers and the same words from the core.
# mbist_done stays low, as no run ever starts, and no transfer selects a
# self-test register.
APB = """\
module prove_apb (
  input  logic        pclk,
  input  logic        presetn_in,
  input  logic [11:0] apb_paddr,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [31:0] apb_pwdata,
  input  logic        settings_ack,
  input  logic        status_request,
  input  logic [23:0] status_word,
  input  logic        core_alive,
  input  logic [8:0]  result_fail,
  input  logic [7:0]  result_address,
  input  logic [2:0]  result_element,
  input  logic [2:0]  result_background,
  input  logic [3:0]  result_sram,
  input  logic [47:0] result_syndrome,
  input  logic [47:0] result_word
);
  logic presetn;

  dof_reset_sync u_apb_reset (.clk (pclk), .rst_in_n (presetn_in), .scan_mode (1'b0), .rst_out_n (presetn));

  always_comb assume (!(apb_psel && apb_paddr >= 12'h020 && apb_paddr <= 12'h040 && apb_paddr[1:0] == 2'b00));

  typedef struct packed {
    logic [31:0] apb_prdata;
    logic        apb_pready, apb_pslverr;
    logic        settings_request;
    logic [19:0] settings_send_word;
    logic        status_ack;
  } apb_t;

  apb_t old_apb, new_apb;

  logic        mbist_request, inject_enable;
  logic [2:0]  control_backgrounds, inject_element, inject_background;
  logic [3:0]  inject_sram;
  logic [5:0]  inject_bit;
  logic [7:0]  inject_first, inject_last;

  old_dof_apb u_old (
    .pclk, .presetn, .scan_en (1'b0), .apb_paddr, .apb_psel, .apb_penable, .apb_pwrite, .apb_pwdata,
    .apb_prdata (old_apb.apb_prdata), .apb_pready (old_apb.apb_pready), .apb_pslverr (old_apb.apb_pslverr),
    .settings_request (old_apb.settings_request), .settings_send_word (old_apb.settings_send_word),
    .settings_ack, .status_request, .status_word, .status_ack (old_apb.status_ack), .core_alive);

  dof_apb u_new (
    .pclk, .presetn, .scan_en (1'b0), .apb_paddr, .apb_psel, .apb_penable, .apb_pwrite, .apb_pwdata,
    .apb_prdata (new_apb.apb_prdata), .apb_pready (new_apb.apb_pready), .apb_pslverr (new_apb.apb_pslverr),
    .settings_request (new_apb.settings_request), .settings_send_word (new_apb.settings_send_word),
    .settings_ack, .status_request, .status_word, .status_ack (new_apb.status_ack), .core_alive,
    .mbist_request, .mbist_done (1'b0), .control_backgrounds, .inject_enable, .inject_sram,
    .inject_element, .inject_background, .inject_bit, .inject_first, .inject_last,
    .result_fail, .result_address, .result_element, .result_background, .result_sram,
    .result_syndrome, .result_word);

  always_comb assert (old_apb == new_apb);
endmodule
"""

NEW_UNITS = ["dof_mbist.sv", "dof_mbist_channel.sv", "dof_mbist_pattern.sv", "dof_sync.sv"]

# name: (claim, top, miter, files, boxes) for SBY
PROOFS = {
    "controller": ("stays idle with its request low", "prove_controller", CONTROLLER_IDLE,
                   ["dof_reset_sync.sv", "dof_clock_gate.sv", *NEW_UNITS], ""),
    "line_store": ("equal to release 1.5's with the self-test idle", "prove_line_store", LINE_STORE,
                   ["dof_pkg.sv", "dof_reset_sync.sv", "dof_clock_gate.sv", "dof_sram.sv", *NEW_UNITS,
                    "old_dof_line_store.sv", "dof_line_store.sv"],
                   "select -assert-count 9 t:RM_IHPSG13_1P_256x48_c2_bm_bist\n"
                   "delete t:RM_IHPSG13_1P_256x48_c2_bm_bist\n"),
    "apb": ("equal to release 1.5's with the self-test idle", "prove_apb", APB,
            ["dof_reset_sync.sv", "dof_clock_gate.sv", "dof_sync.sv", "dof_mbist_apb.sv",
             "old_dof_apb.sv", "dof_apb.sv"], ""),
}

# Both sides start with every register at zero, as the sign-off's own proofs
# do, because the read-data and write-data registers have no reset.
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
    print(f"self-test proof: FAIL {message}")
    sys.exit(1)


def old_source(name):
    result = subprocess.run(["git", "-C", str(ROOT), "show", f"{RELEASE_1_5}:rtl/{name}.sv"],
                            capture_output=True, text=True)
    if result.returncode:
        fail(f"no rtl/{name}.sv at {RELEASE_1_5}: {result.stderr.strip()}")
    text = result.stdout
    if text.count(f"module {name}") != 1:
        fail(f"rtl/{name}.sv at {RELEASE_1_5} does not declare module {name} once")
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


def run_proof(command, out, name, seconds):
    """Run one proof in its own process group, so a timeout ends all of it."""
    process = subprocess.Popen(command, cwd=out, stdout=subprocess.PIPE,
                               stderr=subprocess.STDOUT, text=True, start_new_session=True)
    try:
        output, _ = process.communicate(timeout=seconds)
    except subprocess.TimeoutExpired:
        os.killpg(process.pid, signal.SIGTERM)
        output, _ = process.communicate()
        (out / f"{name}.log").write_text(output)
        return None, output
    (out / f"{name}.log").write_text(output)
    return process.returncode, output


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--out", required=True)
    parser.add_argument("--seconds", type=int, default=600)
    parser.add_argument("--jobs", type=int, default=4)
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

    for assumption in ASSUMPTIONS:
        print(f"self-test proof: assumed {assumption}")

    commands = {}
    for name, (claim, top, miter, files, boxes) in PROOFS.items():
        (source / f"{top}.sv").write_text(miter)
        names = files + ["boxes.sv", f"{top}.sv"]
        (out / f"{name}.sby").write_text(SBY.format(
            top=top, files=" ".join(names), boxes=boxes,
            file_list="\n".join(str(source / file) for file in names)))
        commands[name] = (claim, ["sby", "-f", f"{name}.sby"])

    (source / "prove_ingest_old.sv").write_text(INGEST_OLD)
    (source / "prove_ingest_new.sv").write_text(INGEST_NEW)
    (out / "ingest.eqy").write_text(EQY.format(
        gold=" ".join(str(source / file) for file in ["dof_pkg.sv", "old_dof_ingest.sv", "prove_ingest_old.sv"]),
        gate=" ".join(str(source / file) for file in ["dof_pkg.sv", "dof_ingest.sv", "prove_ingest_new.sv"])))
    commands["ingest"] = ("equal to release 1.5's with the self-test idle",
                          ["eqy", "-f", "-j", str(options.jobs), "ingest.eqy"])

    failures = []
    for name in ["controller", "ingest", "line_store", "apb"]:
        claim, command = commands[name]
        status, output = run_proof(command, out, name, options.seconds)
        if status is None:
            failures.append(f"{name}: undecided after {options.seconds} s")
        elif "DONE (PASS" in output and status == 0:
            print(f"self-test proof: {name} {claim}")
        elif "DONE (FAIL" in output:
            failures.append(f"{name}: not proved ({claim}), see {out / name}")
        else:
            failures.append(f"{name}: no answer (exit {status}), see {out / (name + '.log')}")
    for failure in failures:
        print(f"self-test proof: FAIL {failure}")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
