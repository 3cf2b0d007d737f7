# Address bit 0 of our model is ignored, so the line store's neighbouring
# words are one word. The top's bench fails on our model, where it passes
# on the kit's, and the lines of the two runs differ.
# expect: ^sim workload: FAILED, the lines differ from those on our model
# expect: ^sim reset_apb_handover: FAILED, the lines differ from those on our model
# expect: ^bench on the kit's SRAM model: FAIL, 2 of 2 runs
s/^  wire \[7:0\]  address = bist ? A_BIST_ADDR : A_ADDR;$/  wire [7:0]  address = (bist ? A_BIST_ADDR : A_ADDR) \& 8'hfe;/
