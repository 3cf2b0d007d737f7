// Self-test data background. Bit 8m + j of the word is column[j] ^ row[m]:
// backgrounds 1 to 3 stripe within every eight bits, 4 to 6 stripe by eights
// and background 0 is solid, so one of the two terms is always constant.
module dof_mbist_pattern (
  input  logic [2:0] background,
  input  logic       polarity,
  output logic [7:0] column,
  output logic [5:0] row
);

  // background 7 is never run and gives the solid word
  always_comb begin
    for (int j = 0; j < 8; j++) begin
      logic [2:0] position;
      position = 3'(j);
      case (background)
        3'd1: column[j] = position[0];
        3'd2: column[j] = position[1];
        3'd3: column[j] = position[2];
        default: column[j] = 1'b0;
      endcase
    end
    for (int m = 0; m < 6; m++) begin
      logic [2:0] position;
      position = 3'(m);
      case (background)
        3'd4: row[m] = polarity ^ position[0];
        3'd5: row[m] = polarity ^ position[1];
        3'd6: row[m] = polarity ^ position[2];
        default: row[m] = polarity;
      endcase
    end
  end

endmodule
