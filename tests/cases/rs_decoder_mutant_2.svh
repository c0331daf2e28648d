// Block dones fall only at step phase 0, which the proof on viterbi alone shows
// for any input (done_phase in viterbi_done_phase.svh), so it is assumed here.
always @* assume (!gold_u_viterbi__u_traceback__dec_done || gold_u_viterbi__phase == 2'd0);

// The mutant's bit toggles in every cycle without a write, so it agrees with
// the original at every done once a block 0, 2 or 3 of channel 5 has written
// it. Before that the original holds 0 in bits 0 and 2, and no codeword can
// complete in either design.
always @* begin
  other_bits : assert ({gate_u_rs__blocks_stored[31:23], gate_u_rs__blocks_stored[21:0]}
                       == {gold_u_rs__blocks_seen[31:23], gold_u_rs__blocks_seen[21:0]});
  toggled_bit : assert ((gate_u_rs__blocks_stored[22] ^ gold_u_rs__blocks_seen[22]) == !gold_u_viterbi__phase[0]
                        || ((gate_u_rs__blocks_stored[22] ^ gold_u_rs__blocks_seen[22]) == gold_u_viterbi__phase[0]
                            && !gold_u_rs__blocks_seen[22] && !gold_u_rs__blocks_seen[20]));
end
