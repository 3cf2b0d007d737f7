#!/usr/bin/env python3
"""Prove mutants of the line store and the tile against the RTL."""

import argparse
import json
import os
import pathlib
import re
import shutil
import signal
import subprocess
import sys
import time

ROOT = pathlib.Path(__file__).resolve().parent.parent
RTL = ROOT / "rtl"
STORE = "rtl/dof_line_store.sv"
TILE = "rtl/dof_tile.sv"
TAP = "rtl/dof_tile_tap.sv"

# A mutant is its unit and a list of text edits, each an RTL file with pairs
# of old and new text. Every old text must match its file exactly once. A lost
# reset, as the sign-off draws it, holds the reset pin inactive, so the
# register takes its input in every clock, reset or not.
MUTANTS = {
    "valid_e2_never_reset": ("line_store", [(STORE, [
        ("      valid_e2 <= 1'b0;\n", ""),
        ("      valid_e2 <= beat_valid;\n", ""),
        ("  // beat control at E3\n",
         "  always_ff @(posedge clk) valid_e2 <= beat_valid;\n\n  // beat control at E3\n"),
    ])]),

    # release 1.3's survivors in the first blurred beat after reset
    "tile_fresh_cleared_by_valid": ("tile", [(TILE, [
        ("      if (tap_valid & tap_blur) begin\n        fresh <= 1'b0;\n",
         "      if (tap_valid & 1'b1) begin\n        fresh <= 1'b0;\n"),
    ])]),
    "tile_first_every_beat": ("tile", [(TILE, [
        ("first_e5 <= fresh & tap_valid & tap_blur;", "first_e5 <= 1'b1;"),
    ])]),
    # Only tap[3]'s instance is mutated, so the tap module takes a parameter
    # that the tile sets for that slot alone.
    "tile_first_e6_inverted": ("tile", [
        (TAP, [
            ("module dof_tile_tap (", "module dof_tile_tap #(parameter bit MUTATED = 1'b0) ("),
            ("(valid_e6 & (first_e6 | coverage_e6 != 3'd0))",
             "(valid_e6 & ((MUTATED ? ~first_e6 : first_e6) | coverage_e6 != 3'd0))"),
        ]),
        (TILE, [
            ("    dof_tile_tap u_tap (", "    dof_tile_tap #(.MUTATED (s == 3)) u_tap ("),
        ]),
    ]),
    # fresh has no other reader than first_e5
    "tile_fresh_never": ("tile", [(TILE, [
        ("first_e5 <= fresh & tap_valid & tap_blur;", "first_e5 <= 1'b0 & tap_valid & tap_blur;"),
    ])]),
    "tile_fresh_cleared_by_idle": ("tile", [(TILE, [
        ("      if (tap_valid & tap_blur) begin\n        fresh <= 1'b0;\n",
         "      if (!(tap_valid & tap_blur)) begin\n        fresh <= 1'b0;\n"),
    ])]),
    # the top's mutant in u_tile0, the same edit inside one tile
    "tile_first_after_fresh": ("tile", [(TILE, [
        ("first_e5 <= fresh & tap_valid & tap_blur;", "first_e5 <= ~fresh & tap_valid & tap_blur;"),
    ])]),
}

# the kit's latch gate: the enable is taken while the clock is low
GATE_MODEL = """\
module sg13g2_slgcp_1 (input logic CLK, GATE, SCE, output logic GCLK);
  logic enable;
  always_latch if (!CLK) enable = GATE | SCE;
  assign GCLK = CLK & enable;
endmodule
"""

# The SRAM macro is a box. Both copies of the line store drive their SRAMs
# from the one ingest, so their boxes have the same inputs and are merged,
# and the merged read data is left free: any contents, the same for both.
STORE_BOXES = """\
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

""" + GATE_MODEL

# One ingest feeds the original line store and the mutant, each with its
# own window, and the core's reset synchronizer drives their reset as at the
# top. Every input is free, the reset pin too, at any time. Both copies start
# with every register at zero, as the sign-off's own proofs do, because the
# window's registers have no reset and an unknown start would differ.
STORE_MITER = """\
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

  // the self-test stays idle
  wire         test_hold = 1'b0;
  wire         test_op = 1'b0;
  wire         test_write = 1'b0;
  wire [7:0]   test_address = 8'd0;
  wire [47:0]  test_data = 48'd0;
  wire         scan_en = 1'b0;
  wire         channel_enable = 1'b0;
  wire         channel_clear = 1'b0;
  wire         test_read = 1'b0;
  wire         test_polarity = 1'b0;
  wire [2:0]   test_background = 3'd0;
  wire [8:0]   test_inject = 9'd0;
  wire [6:0]   readout_index = 7'd0;
  wire         readout_flip = 1'b0;
  wire         readout_mode = 1'b0;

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
    logic [8:0] report;

    if (copy == 0) begin : store
      dof_line_store u_store (.*);
    end else begin : store
      MUTANT_TOP u_store (.*);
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

STORE_SBY = """\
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
select -assert-count 9 t:RM_IHPSG13_1P_256x48_c2_bm_bist
delete t:RM_IHPSG13_1P_256x48_c2_bm_bist
setundef -undriven -anyseq
setundef -zero -init
opt_clean

[files]
{file_list}
"""

STORE_SOURCES = ["rtl/dof_pkg.sv", "rtl/dof_reset_sync.sv", "rtl/dof_ingest.sv", STORE,
                 "rtl/dof_window.sv", "rtl/dof_clock_gate.sv", "rtl/dof_sram.sv",
                 "rtl/dof_mbist_channel.sv", "rtl/dof_mbist_pattern.sv"]

# The tile's miter: the original tile and the mutant take the same inputs,
# every one free at every step, the reset too, with scan_en held at 0. They
# start from one arbitrary state, the same register for register, with the
# clock low so that no edge is seen before the first step. STATE_START and
# INVARIANTS are written from the tile's registers. The color channels'
# own registers are left out: what is proved is that each channel takes the
# same clocks and weights in both tiles, and colors that differ only where
# their weight is zero. The channel's proof takes it from there to the sums.
TILE_MITER = """\
(* blackbox *)
module first_step (output logic first);
endmodule

module prove_tile
  import dof_pkg::*;
(
  input  logic                               clk,
  input  logic                               rst_n,
  input  logic                               tap_valid,
  input  logic                               tap_blur,
  input  logic [TAPS_PER_TILE*WORD_BITS-1:0] tap_data,
  input  logic [15:0]                        center_data,
  input  logic [2:0]                         tile_index,
  input  logic [1:0]                         scan_in
);

  logic [SUM_BITS-1:0] gold_sum_data;
  logic [SUM_BITS-1:0] mutant_sum_data;
  logic [1:0]          gold_scan_out;
  logic [1:0]          mutant_scan_out;
  logic                first;

  localparam int COLOR_BITS = COLOR_WIDTH;
  localparam int WEIGHT_BITS = WEIGHT_WIDTH;

  first_step u_first (.first (first));

  dof_tile gold (.*, .scan_en (1'b0), .sum_data (gold_sum_data), .scan_out (gold_scan_out));
  MUTANT_TOP mutant (.*, .scan_en (1'b0), .sum_data (mutant_sum_data), .scan_out (mutant_scan_out));

  // outputs outside the color channels
  always_comb begin
    output_weight_sum: assert (gold_sum_data[SUM_BITS-1 -: TILE_WEIGHT_BITS]
                               == mutant_sum_data[SUM_BITS-1 -: TILE_WEIGHT_BITS]);
    output_scan_out: assert (gold_scan_out == mutant_scan_out);
  end

  // start
  always_comb begin
    if (first) begin
      assume (!clk);
STATE_START
    end
  end

  // registers and the channels' inputs
  always_comb begin
INVARIANTS
  end

endmodule
"""

TILE_SBY = """\
[options]
mode prove
multiclock on
depth {depth}

[engines]
smtbmc yices

[script]
read_verilog -formal first_step.v
read_slang --top prove_tile {files}
prep -top prove_tile
flatten
select -assert-count 1 t:$initstate
opt_clean
setundef -undriven -anyseq
opt_clean

[files]
{file_list}
"""

FIRST_STEP = """\
module first_step (output first);
  assign first = $initstate;
endmodule
"""

# The color channel's proof. Each step is a harness of formal/channel_proof.sv
# on the channel's own RTL. Every step but the last is a lemma that holds for
# any input. The last compares two channels, with the lemmas assumed in place
# of the partial products and the carry-save counters, which it cuts.
CHANNEL_FILES = ["rtl/dof_pkg.sv", "rtl/dof_tile_channel.sv", "rtl/dof_booth_encoder.sv",
                 "rtl/dof_booth_partial_product.sv", "rtl/dof_csa_sum.sv", "rtl/dof_csa_counter.sv"]
HARNESS = ROOT / "formal" / "channel_proof.sv"

CHANNEL_SBY = """\
[options]
mode prove
depth {depth}
multiclock {multiclock}

[engines]
{engine}

[script]
read_verilog -formal first_step.v
read_slang --top {top}{parameters} {files}
{elaborate}
{cuts}
opt_clean
setundef -undriven -anyseq
opt_clean

[files]
{file_list}
"""

PREP = "prep -top {top}\nflatten"

# Without wreduce every sum stays at the full width, so that z3 sees the two
# orders as sums of the same terms and sorts them alike.
NO_WREDUCE = "hierarchy -top {top}\nproc\nflatten"

# Fraiging merges the two running sums group by group, and PDR then has
# nothing left to do. Yices alone stalled on some levels.
FRAIG = "abc &get -n; &fraig -x; &put; pdr"

PRODUCT_CUTS = "w:{copy}.tap?*?.digit?*?.product w:{copy}.tap?*?.top_product"
COUNTER_CUTS = "w:{copy}.u_sum.level?*?.u_counter.sum w:{copy}.u_sum.level?*?.u_counter.majority"


def channel_steps(levels):
    steps = [
        ("booth_rows", "prove_booth_rows", "smtbmc yices", PREP, "", "off", 1, "",
         "a tap of weight 0 gives one row sum for every color, and a tap's rows follow only its weight and color"),
        ("row_order", "prove_row_order", "smtbmc z3 rewriter.sort_sums=true", NO_WREDUCE,
         "cutpoint " + PRODUCT_CUTS.format(copy="u_channel"), "off", 1, "",
         "the tree's operands sum the same in the tree's order and tap by tap"),
    ]
    for level in range(levels):
        steps.append((f"tree_level_{level}", "prove_tree_level", FRAIG, PREP,
                      f"cutpoint w:u_channel.u_sum.level?{level}?.rows_in", "off", 1, f" -G LEVEL={level}",
                      f"carry-save level {level} keeps the sum of its rows"))
    steps += [
        ("tie_offs", "prove_tie_offs", "smtbmc yices", PREP, "", "off", 1, "",
         "the tied-off bits of the E8 and E9 rows equal the tree's own bits"),
        ("channel_pair", "prove_channel_pair", "smtbmc yices", PREP,
         "select -assert-count 1 t:$initstate\ncutpoint " + " ".join(
             cuts.format(copy=copy) for copy in ("gold", "mutant") for cuts in (PRODUCT_CUTS, COUNTER_CUTS)),
         "on", 3, "",
         "two channels with the same clocks and weights, whose colors differ only under a weight of 0,"
         " keep equal sums from the same start"),
    ]
    return steps


# Registers of the tile that the mutants may change. The first beat's control
# and the color clocks' latches take any value, and a color may differ where
# its weight is zero. Every other register is equal in the two copies, but
# for those of the color channels.
FREE = re.compile(r"(fresh|first_e5|first_e6|tap\[\d+\]\.u_tap\.u_color_gate_e[67]\.u_gate\.enable)$")
COLOR_E6 = re.compile(r"tap\[(\d+)\]\.u_tap\.color_e6$")
COLOR_E7 = re.compile(r"tap\[(\d+)\]\.u_tap\.color_e7$")
CHANNELS = ("u_red", "u_green", "u_blue")
CHANNEL = re.compile(rf"({'|'.join(CHANNELS)})\.")


def tile_sources():
    design = json.loads((ROOT / "designs" / "dof_tile.json").read_text())
    return design["files"]


def apply_edits(rtl_file, edits):
    text = (ROOT / rtl_file).read_text()
    for old, new in edits:
        if text.count(old) != 1:
            raise SystemExit(f"edit does not match {rtl_file} exactly once: {old!r}")
        text = text.replace(old, new)
    return text


def make_mutant(name, top, sources, edits):
    """Copies of the edited files and of the unit's top file, with their modules renamed."""
    texts = {rtl_file: apply_edits(rtl_file, file_edits) for rtl_file, file_edits in edits}
    top_file = next(path for path in sources if re.search(rf"^module {top}\b", (ROOT / path).read_text(), re.M))
    texts.setdefault(top_file, (ROOT / top_file).read_text())

    modules = set()
    for rtl_file, text in texts.items():
        found = re.findall(r"^module\s+(\w+)", text, re.M)
        if not found:
            raise SystemExit(f"{rtl_file}: no module")
        modules.update(found)
    renamed = {}
    for rtl_file, text in texts.items():
        for module in modules:
            text = re.sub(rf"\b{module}\b", f"{module}_{name}", text)
        renamed[rtl_file] = text
    return renamed, f"{top}_{name}"


def tile_registers(folder, sources):
    """Name of every register and latch of the original tile, from its netlist."""
    paths = [str(ROOT / path) for path in sources] + [str(folder / "gate_model.sv")]
    script = (f"read_slang --top dof_tile {' '.join(paths)}; prep -top dof_tile; flatten; "
              f"opt_clean; write_json {folder / 'tile.json'}")
    result = subprocess.run(["yosys", "-q", "-p", script], capture_output=True, text=True)
    if result.returncode != 0:
        raise SystemExit(f"the tile's netlist was not written:\n{result.stdout}{result.stderr}")
    module = json.loads((folder / "tile.json").read_text())["modules"]["dof_tile"]

    names = {}
    for net, info in module["netnames"].items():
        if not info.get("hide_name"):
            names.setdefault(tuple(info["bits"]), []).append(net)
    registers = set()
    for cell, info in module["cells"].items():
        if not re.search(r"dff|latch", info["type"]):
            continue
        bits = tuple(info["connections"]["Q"])
        candidates = names.get(bits, [])
        own = cell.removeprefix("$driver$")
        if own in candidates:
            registers.add(own)
        elif len(candidates) == 1:
            registers.add(candidates[0])
        else:
            raise SystemExit(f"register {cell} has no single name: {candidates}")
    if not registers:
        raise SystemExit("the tile has no register")
    widths = {net: len(info["bits"]) for net, info in module["netnames"].items()}
    return sorted(registers), widths


def label(register):
    return re.sub(r"\W+", "_", register).strip("_")


def tile_invariants(registers):
    start = []
    invariants = []
    taps = set()
    for register in registers:
        start.append(f"      assume (gold.{register} == mutant.{register});")
        if FREE.search(register) or CHANNEL.match(register):
            continue
        if match := COLOR_E6.search(register):
            tap = f"tap[{match.group(1)}].u_tap"
            invariants.append(f"    {label(register)}: assert (gold.{register} == mutant.{register}"
                              f" || gold.{tap}.coverage_e6 == 3'd0);")
        elif match := COLOR_E7.search(register):
            taps.add(int(match.group(1)))
            tap = f"tap[{match.group(1)}].u_tap"
            invariants.append(f"    {label(register)}: assert (gold.{register} == mutant.{register}"
                              f" || gold.{tap}.weight_e7 == '0);")
        else:
            invariants.append(f"    {label(register)}: assert (gold.{register} == mutant.{register});")
    if not taps:
        raise SystemExit("the tile has no color_e7 register")

    # inputs of each color channel, the colors tap by tap
    for channel in CHANNELS:
        for port in ("clk_e8", "clk_e9", "clk_e10", "weights"):
            invariants.append(f"    {channel}_{port}: assert (gold.{channel}.{port} == mutant.{channel}.{port});")
        for tap in sorted(taps):
            color = f"colors[{tap}*COLOR_BITS +: COLOR_BITS]"
            weight = f"weights[{tap}*WEIGHT_BITS +: WEIGHT_BITS]"
            invariants.append(f"    {channel}_color_{tap}: assert (gold.{channel}.{color} == mutant.{channel}.{color}"
                              f" || gold.{channel}.{weight} == '0);")
    return "\n".join(start), "\n".join(invariants)


def channel_sizes(folder, paths):
    """Package of the channel's sizes, read from its netlist, for the harnesses."""
    script = (f"read_slang --top dof_tile_channel {' '.join(str(path) for path in paths)}; "
              f"prep -top dof_tile_channel; flatten; write_json {folder / 'channel.json'}")
    result = subprocess.run(["yosys", "-q", "-p", script], capture_output=True, text=True)
    if result.returncode != 0:
        raise SystemExit(f"the channel's netlist was not written:\n{result.stdout}{result.stderr}")
    nets = json.loads((folder / "channel.json").read_text())["modules"]["dof_tile_channel"]["netnames"]
    widths = {net: len(info["bits"]) for net, info in nets.items()}

    width = widths["sum_e10"]
    taps = widths["weights"] // widths["tap[0].weight"]
    levels = len([net for net in widths if re.fullmatch(r"u_sum\.level\[\d+\]\.rows_in", net)])
    if levels == 0:
        raise SystemExit("the channel's tree has no level")
    level_rows = [widths[f"u_sum.level[{level}].rows_in"] // width for level in range(levels)]
    level_rows.append(widths[f"u_sum.level[{levels - 1}].rows_out"] // width)
    sizes = {
        "TAPS": taps,
        "WEIGHT_BITS": widths["tap[0].weight"],
        "COLOR_BITS": widths["tap[0].color"],
        "DIGITS": widths["rows"] // width // taps,
        "OPERANDS": widths["u_sum.operands"] // width,
        "EARLY_ROWS": widths["u_sum.early_rows"] // width,
        "LEVELS": levels,
    }
    lines = [f"  localparam int {name} = {value};" for name, value in sizes.items()]
    lines.append(f"  localparam int LEVEL_ROWS [0:{levels}] = '{{{', '.join(map(str, level_rows))}}};")
    (folder / "channel_sizes.sv").write_text("package channel_sizes;\n" + "\n".join(lines) + "\nendpackage\n")
    return levels


def run_sby(folder, seconds):
    """Verdict of one SymbiYosys run: PASS, FAIL, a time-out or another status."""
    command = ["sby", "-f", "-d", str(folder / "run"), str(folder / "proof.sby")]
    began = time.monotonic()
    # The solvers run in their own session, so that a time-out ends them too.
    process = subprocess.Popen(command, cwd=folder, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                               text=True, start_new_session=True)
    try:
        log, _ = process.communicate(timeout=seconds)
    except subprocess.TimeoutExpired:
        os.killpg(process.pid, signal.SIGKILL)
        process.communicate()
        return "TIMEOUT", "", seconds
    spent = time.monotonic() - began
    (folder / "sby.log").write_text(log)
    status = folder / "run" / "status"
    verdict = status.read_text().split()[0] if status.exists() else "ERROR"
    if verdict == "PASS" and process.returncode != 0:
        verdict = "ERROR"
    return verdict, log, spent


def prove_channel(out, texts, seconds):
    """Every step of the channel's proof, on the RTL with the given file texts."""
    out.mkdir(parents=True, exist_ok=True)
    paths = []
    for rtl_file in CHANNEL_FILES:
        if rtl_file in texts:
            path = out / pathlib.Path(rtl_file).name
            path.write_text(texts[rtl_file])
        else:
            path = ROOT / rtl_file
        paths.append(path)
    levels = channel_sizes(out, paths)
    (out / "first_step.v").write_text(FIRST_STEP)
    paths = [paths[0], out / "channel_sizes.sv"] + paths[1:] + [HARNESS]

    steps = channel_steps(levels)
    for index, (name, top, engine, elaborate, cuts, multiclock, depth, parameters, claim) in enumerate(steps):
        folder = out / name
        if folder.exists():
            shutil.rmtree(folder)
        folder.mkdir()
        (folder / "proof.sby").write_text(CHANNEL_SBY.format(
            depth=depth, multiclock=multiclock, engine=engine, top=top, parameters=parameters,
            files=" ".join(path.name for path in paths), elaborate=elaborate.format(top=top), cuts=cuts,
            file_list="\n".join(str(path) for path in paths + [out / "first_step.v"])))
        verdict, log, spent = run_sby(folder, seconds)
        if verdict == "PASS":
            print(f"channel {name}: PROVED, {claim} ({spent:.0f} s)")
            continue
        if verdict == "FAIL":
            found = re.findall(r"failed assertion (\S+)", log)
            failed = sorted(set(assertion.replace("\\", "") for assertion in found))
            print(f"channel {name}: FAIL, a trace breaks {', '.join(failed) or 'an assertion'}"
                  f" (trace in {folder / 'run'}, {spent:.0f} s)")
        elif verdict == "TIMEOUT":
            print(f"channel {name}: FAIL, no answer within {seconds} s")
        else:
            print(f"channel {name}: FAIL, sby ended with {verdict}, see {folder / 'sby.log'}")
        skipped = [step[0] for step in steps[index + 1:]]
        if skipped:
            print(f"channel: not run after the failure: {', '.join(skipped)}")
        return False
    return True


def write_line_store(folder, name, edits):
    texts, top = make_mutant(name, "dof_line_store", STORE_SOURCES, edits)
    paths = [ROOT / path for path in STORE_SOURCES]
    for rtl_file, text in texts.items():
        path = folder / ("mutant_" + pathlib.Path(rtl_file).name)
        path.write_text(text)
        paths.append(path)
    (folder / "boxes.sv").write_text(STORE_BOXES)
    (folder / "miter.sv").write_text(STORE_MITER.replace("MUTANT_TOP", top))
    paths += [folder / "boxes.sv", folder / "miter.sv"]
    names = " ".join(path.name for path in paths)
    (folder / "proof.sby").write_text(
        STORE_SBY.format(files=names, file_list="\n".join(str(path) for path in paths)))


def write_tile(folder, name, edits, depth):
    sources = tile_sources()
    texts, top = make_mutant(name, "dof_tile", sources, edits)
    (folder / "gate_model.sv").write_text(GATE_MODEL)
    registers, widths = tile_registers(folder, sources)
    start, invariants = tile_invariants(registers)

    paths = [ROOT / path for path in sources]
    for rtl_file, text in texts.items():
        path = folder / ("mutant_" + pathlib.Path(rtl_file).name)
        path.write_text(text)
        paths.append(path)
    miter = TILE_MITER.replace("MUTANT_TOP", top).replace("STATE_START", start).replace("INVARIANTS", invariants)
    miter = miter.replace("COLOR_WIDTH", str(widths["tap[0].u_tap.color_e7"] // 3))
    miter = miter.replace("WEIGHT_WIDTH", str(widths["tap[0].u_tap.weight_e7"]))
    (folder / "miter.sv").write_text(miter)
    (folder / "first_step.v").write_text(FIRST_STEP)
    paths += [folder / "gate_model.sv", folder / "miter.sv"]
    names = " ".join(path.name for path in paths)
    file_list = "\n".join(str(path) for path in paths + [folder / "first_step.v"])
    (folder / "proof.sby").write_text(TILE_SBY.format(depth=depth, files=names, file_list=file_list))


def failed_properties(log):
    """Assertions that a trace from the start breaks, and the step of that trace."""
    found = re.findall(r"basecase: .*Assert failed in \S+: (\S+)", log)
    steps = re.findall(r"basecase: .*Checking assertions in step (\d+)", log)
    return sorted(set(found)), (steps[-1] if steps else "?")


def prove(name, unit, edits, out, seconds, depth, channel):
    folder = out / name
    if folder.exists():
        shutil.rmtree(folder)
    folder.mkdir(parents=True)
    if unit == "line_store":
        write_line_store(folder, name, edits)
    else:
        write_tile(folder, name, edits, depth)

    verdict, log, spent = run_sby(folder, seconds)
    if verdict == "PASS":
        if unit == "line_store":
            print(f"{name}: PROVED, the window's outputs are equal for every input sequence ({spent:.0f} s)")
            return True
        if channel():
            print(f"{name}: PROVED, the tile's outputs are equal for every input sequence from the same start"
                  f" ({spent:.0f} s, k-induction of depth {depth}, with the channel proof)")
            return True
        print(f"{name}: FAIL, the color channels take the same inputs but for colors of weight zero"
              f" ({spent:.0f} s), and the channel proof failed")
        return False
    if verdict == "FAIL":
        properties, step = failed_properties(log)
        if unit == "line_store":
            print(f"{name}: FAIL, the window's outputs differ (trace in {folder / 'run'})")
        else:
            print(f"{name}: FAIL, a trace from the start breaks {', '.join(properties) or 'no named assertion'}"
                  f" at step {step} (trace in {folder / 'run' / 'engine_0'}, {spent:.0f} s)")
    elif verdict == "TIMEOUT":
        print(f"{name}: FAIL, no answer within {seconds} s")
    else:
        print(f"{name}: FAIL, sby ended with {verdict}, see {folder / 'sby.log'}")
    return False


def channel_once(out, seconds):
    """The channel's proof on the RTL as it is, run when first needed."""
    result = []

    def proved():
        if not result:
            result.append(prove_channel(out / "channel", {}, seconds))
        return result[0]
    return proved


def read_case(path):
    """A case file holds 'file:' lines, each followed by pairs of 'old:' and 'new:' lines."""
    edits = []
    for line in path.read_text().splitlines():
        if not line.strip() or line.startswith("#"):
            continue
        key, _, value = line.partition(":")
        value = value.strip()
        if key == "file":
            edits.append((value, []))
        elif key == "old" and edits:
            edits[-1][1].append([value, None])
        elif key == "new" and edits and edits[-1][1] and edits[-1][1][-1][1] is None:
            edits[-1][1][-1][1] = value
        else:
            raise SystemExit(f"{path}: unparsed line: {line}")
    if not edits or any(not pairs or any(new is None for _, new in pairs) for _, pairs in edits):
        raise SystemExit(f"{path}: needs 'file:' lines with pairs of old and new lines")
    files = {rtl_file for rtl_file, _ in edits}
    if files <= set(STORE_SOURCES) and STORE in files:
        unit = "line_store"
    elif files <= set(tile_sources()):
        unit = "tile"
    else:
        raise SystemExit(f"{path}: the files {sorted(files)} are neither the line store's nor the tile's")
    return unit, [(rtl_file, [tuple(pair) for pair in pairs]) for rtl_file, pairs in edits]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", required=True, type=pathlib.Path)
    parser.add_argument("--case", type=pathlib.Path, help="prove this mutant instead of the listed ones")
    parser.add_argument("--only", help="prove only the listed mutants whose names contain this")
    parser.add_argument("--seconds", type=int, default=900)
    parser.add_argument("--depth", type=int, default=4, help="depth of the tile's k-induction, in steps")
    args = parser.parse_args()

    out = args.out.resolve()
    channel = channel_once(out, args.seconds)
    if args.case:
        unit, edits = read_case(args.case)
        name = args.case.stem
        # A case in the channel's own files can only be judged by the
        # channel's steps, which compare a channel with itself.
        if unit == "tile" and any(rtl_file in CHANNEL_FILES for rtl_file, _ in edits):
            texts = {rtl_file: apply_edits(rtl_file, file_edits) for rtl_file, file_edits in edits}
            if prove_channel(out / name / "channel", texts, args.seconds):
                print(f"{name}: FAIL, the case edits the color channel, which this proof does not compare")
            else:
                print(f"{name}: FAIL, the channel proof breaks on the edited channel")
            sys.exit(1)
        jobs = {name: (unit, edits)}
    else:
        jobs = {name: job for name, job in MUTANTS.items() if not args.only or args.only in name}
        if not jobs:
            raise SystemExit(f"no mutant matches {args.only}")
        if any(unit == "tile" for unit, _ in jobs.values()):
            channel()
    results = [prove(name, unit, edits, out, args.seconds, args.depth, channel)
               for name, (unit, edits) in jobs.items()]
    sys.exit(0 if all(results) else 1)


if __name__ == "__main__":
    main()
