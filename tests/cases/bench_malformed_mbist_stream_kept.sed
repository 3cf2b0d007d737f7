# file: rtl/dof_ingest.sv
# run: +test=malformed +seed=6
# After a run the position tracker goes on with the stripe that the run
# has overwritten, instead of waiting for a frame start.
# expect: ERROR at .* \(malformed\): unexpected output beat
# expect: BENCH FAIL
/if (test_hold) begin/{n;s/sync_state <= WAIT_FRAME;/sync_state <= sync_state;/;}
