// Pops come at slot phase 0 and the gap flag is read only at phase 1, after an
// even number of toggles. Until the first sample after a reset the two flags
// may differ, and so may the contexts that take them, but no fill, lock or run
// count has been set that would let them show.
always @* begin
  for (int c = 0; c < 8; c++) begin
    assert (gold_fill[6*c +: 6] <= 6'd32);
  end
  pop_phase : assert (!gold_in_valid || gold_phase == 4'd1);
  no_sample_since_reset : assert (gold_fill != '0 || (gold_locked == '0 && gold_run == '0
                                  && !gold_ctx_a_valid && !gold_ctx_b_valid && !gold_ctx_c_valid));
  gap_toggle : assert (!(gold_in_valid || gold_fill != '0) || (gold_in_gap ^ gate_in_gap) == !gold_phase[0]);
  context_a : assert (gold_ctx_a_gap == gate_ctx_a_gap || (!gold_ctx_a_valid && gold_fill == '0));
  context_b : assert (gold_ctx_b_gap == gate_ctx_b_gap
                      || (!gold_ctx_b_valid && !gold_ctx_c_valid && gold_locked == '0 && gold_run == '0));
  context_c : assert (gold_ctx_c_gap == gate_ctx_c_gap || (!gold_ctx_c_valid && gold_locked == '0 && gold_run == '0));
end
