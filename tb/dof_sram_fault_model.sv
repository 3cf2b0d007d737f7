// Line SRAM model with one fault, chosen by plusargs, for the self-test's fault runs
`timescale 1ns / 1ps

package dof_sram_fault;

  typedef enum int {
    NONE, STUCK0, STUCK1, RISE, FALL, ALIAS, NO_WORD, INVERT, IDEMPOTENT, STATE, BITS, RETENTION
  } kind_t;

  typedef struct {
    kind_t kind;
    int sram;
    int address;
    int victim;
    int data_bit;
    int victim_bit;
    bit rising;
    bit state;
    bit value;
    int clocks;
  } fault_t;

  // instance that took the fault, and how often it acted
  int armed = 0;
  string armed_path = "";
  int effects = 0;

  function automatic kind_t kind_from_name(string name);
    case (name)
      "none":       return NONE;
      "stuck0":     return STUCK0;
      "stuck1":     return STUCK1;
      "rise":       return RISE;
      "fall":       return FALL;
      "alias":      return ALIAS;
      "no_word":    return NO_WORD;
      "invert":     return INVERT;
      "idempotent": return IDEMPOTENT;
      "state":      return STATE;
      "bits":       return BITS;
      "retention":  return RETENTION;
      default: $fatal(1, "unknown fault '%s'", name);
    endcase
    return NONE;
  endfunction

  function automatic int number(string name, int fallback);
    int found;
    if ($value$plusargs({name, "=%d"}, found)) return found;
    return fallback;
  endfunction

  function automatic fault_t from_plusargs();
    fault_t fault;
    string name = "none";
    void'($value$plusargs("fault=%s", name));
    fault.kind = kind_from_name(name);
    fault.sram = number("fault_sram", 0);
    fault.address = number("fault_address", 0);
    fault.victim = number("fault_victim", 0);
    fault.data_bit = number("fault_bit", 0);
    fault.victim_bit = number("fault_victim_bit", 0);
    fault.rising = number("fault_rise", 1) != 0;
    fault.state = number("fault_state", 0) != 0;
    fault.value = number("fault_value", 0) != 0;
    fault.clocks = number("fault_clocks", 2000);
    return fault;
  endfunction

  function automatic string describe(fault_t fault);
    case (fault.kind)
      NONE:       return "none";
      STUCK0:     return $sformatf("stuck-at 0, bit %0d", fault.data_bit);
      STUCK1:     return $sformatf("stuck-at 1, bit %0d", fault.data_bit);
      RISE:       return $sformatf("rising transition, address %0d bit %0d", fault.address, fault.data_bit);
      FALL:       return $sformatf("falling transition, address %0d bit %0d", fault.address, fault.data_bit);
      ALIAS:      return $sformatf("address %0d reaches word %0d", fault.address, fault.victim);
      NO_WORD:    return $sformatf("address %0d reaches no word", fault.address);
      INVERT:     return $sformatf("inversion coupling, %s of %0d inverts %0d, bit %0d",
                                   fault.rising ? "rise" : "fall", fault.address, fault.victim, fault.data_bit);
      IDEMPOTENT: return $sformatf("idempotent coupling, %s of %0d sets %0d to %0d, bit %0d",
                                   fault.rising ? "rise" : "fall", fault.address, fault.victim, fault.value, fault.data_bit);
      STATE:      return $sformatf("state coupling, %0d at %0d holds %0d at %0d, bit %0d",
                                   fault.state, fault.address, fault.value, fault.victim, fault.data_bit);
      BITS:       return $sformatf("bit coupling in word %0d, bit %0d at %0d holds bit %0d at %0d",
                                   fault.address, fault.data_bit, fault.state, fault.victim_bit, fault.value);
      RETENTION:  return $sformatf("retention, address %0d bit %0d decays to %0d after %0d clocks",
                                   fault.address, fault.data_bit, fault.value, fault.clocks);
    endcase
    return "unknown";
  endfunction

endpackage

module RM_IHPSG13_1P_256x48_c2_bm_bist (
  input  logic        A_CLK,
  input  logic        A_MEN,
  input  logic        A_WEN,
  input  logic        A_REN,
  input  logic [7:0]  A_ADDR,
  input  logic [47:0] A_DIN,
  input  logic        A_DLY,
  output logic [47:0] A_DOUT,
  input  logic [47:0] A_BM,
  input  logic        A_BIST_CLK,
  input  logic        A_BIST_EN,
  input  logic        A_BIST_MEN,
  input  logic        A_BIST_WEN,
  input  logic        A_BIST_REN,
  input  logic [7:0]  A_BIST_ADDR,
  input  logic [47:0] A_BIST_DIN,
  input  logic [47:0] A_BIST_BM
);
  import dof_sram_fault::*;

  logic [47:0] memory [256];
  logic [47:0] read_data;
  fault_t fault;
  int idle_clocks = 0;

  assign A_DOUT = read_data;

  function automatic bit contains(string text, string part);
    for (int start = 0; start + part.len() <= text.len(); start++)
      if (text.substr(start, start + part.len() - 1) == part) return 1;
    return 0;
  endfunction

  // fault of this instance, none under +fault_off
  initial begin
    string path;
    path = $sformatf("%m");
    fault = from_plusargs();
    if (fault.kind != NONE && !$test$plusargs("fault_off") && contains(path, $sformatf(".u_sram%0d.", fault.sram))) begin
      armed++;
      armed_path = path;
    end else begin
      fault.kind = NONE;
    end
  end

  // word that an address reaches, -1 for none
  function automatic int word_of(logic [7:0] address);
    if (fault.kind == ALIAS && address == fault.address) return fault.victim;
    if (fault.kind == NO_WORD && address == fault.address) return -1;
    return int'(address);
  endfunction

  function automatic logic [47:0] sense(int word);
    logic [47:0] data;
    if (word < 0) return '1;
    data = memory[word];
    if (fault.kind == STUCK0) data[fault.data_bit] = 1'b0;
    if (fault.kind == STUCK1) data[fault.data_bit] = 1'b1;
    return data;
  endfunction

  function automatic void force_bit(int word, int index, logic value);
    if (memory[word][index] === ~value) effects++;
    memory[word][index] = value;
  endfunction

  // write with the cell faults and the couplings that the write sets off
  function automatic void store(int word, logic [47:0] data);
    logic previous;
    logic written;
    int index;

    if (word < 0) return;
    index = fault.data_bit;
    previous = memory[word][index];
    written = data[index];
    memory[word] = data;

    case (fault.kind)
      STUCK0: force_bit(word, index, 1'b0);
      STUCK1: force_bit(word, index, 1'b1);
      RISE: if (word == fault.address && previous === 1'b0 && written === 1'b1) force_bit(word, index, 1'b0);
      FALL: if (word == fault.address && previous === 1'b1 && written === 1'b0) force_bit(word, index, 1'b1);
      INVERT, IDEMPOTENT:
        if (word == fault.address && (fault.rising ? previous === 1'b0 && written === 1'b1 : previous === 1'b1 && written === 1'b0)) begin
          if (fault.kind == IDEMPOTENT) force_bit(fault.victim, index, fault.value);
          else if (!$isunknown(memory[fault.victim][index])) force_bit(fault.victim, index, ~memory[fault.victim][index]);
        end
      STATE:
        if ((word == fault.address || word == fault.victim) && memory[fault.address][index] === fault.state)
          force_bit(fault.victim, index, fault.value);
      BITS:
        if (word == fault.address && memory[word][index] === fault.state) force_bit(word, fault.victim_bit, fault.value);
      default: ;
    endcase
  endfunction

  // One access per clock, as the kit's model: a write with A_REN also sets
  // the output to the word written, and an unknown address reads unknown.
  always @(posedge A_CLK) begin
    logic [47:0] merged;
    int word;

    if (A_BIST_EN === 1'b1) $fatal(1, "%m: A_BIST_EN is set, and this model has no BIST port");

    if (A_MEN === 1'b1 && (A_WEN === 1'b1 || A_REN === 1'b1)) begin
      if ($isunknown(A_ADDR)) begin
        read_data <= 'x;
      end else begin
        word = word_of(A_ADDR);
        if (A_WEN === 1'b1) begin
          merged = (sense(word) & ~A_BM) | (A_DIN & A_BM);
          store(word, merged);
          if (A_REN === 1'b1) read_data <= merged;
        end else begin
          read_data <= sense(word);
        end
      end
    end

    // retention: the cell decays once its word has gone unaccessed for the set number of clocks
    if (fault.kind == RETENTION) begin
      if (A_MEN === 1'b1 && (A_WEN === 1'b1 || A_REN === 1'b1) && A_ADDR === 8'(fault.address)) begin
        idle_clocks = 0;
      end else if (++idle_clocks == fault.clocks) begin
        force_bit(fault.address, fault.data_bit, fault.value);
      end
    end
  end

endmodule
