// Ages count from the slot phase 3 cycle that starts a traceback, so every
// flag of the traceback pins the step phase. The fetch of the next block must
// stay far from its last step while the traceback runs, or a second start
// could fall into it.
logic       busy;
logic [7:0] age;

always @* begin
  busy = gold_u_traceback__waiting || gold_u_traceback__issuing || gold_u_traceback__arrive_next
         || gold_u_traceback__arriving || gold_u_traceback__closing || gold_u_traceback__dec_done;
  if (gold_u_traceback__waiting) begin
    age = 8'd1;
  end else if (gold_u_traceback__issuing) begin
    age = 8'd129 - {1'b0, gold_u_traceback__issue_step};
  end else if (gold_u_traceback__arriving) begin
    age = 8'd131 - {1'b0, gold_u_traceback__arrive_step};
  end else if (gold_u_traceback__closing) begin
    age = 8'd132;
  end else begin
    age = 8'd133;
  end
end

always @* begin
  waiting_shape : assert (!gold_u_traceback__waiting || (!gold_u_traceback__issuing && !gold_u_traceback__arrive_next
                          && !gold_u_traceback__arriving && !gold_u_traceback__closing && !gold_u_traceback__dec_done
                          && gold_u_traceback__issue_step == 7'd127 && gold_u_traceback__arrive_step == 7'd127));
  issuing_shape : assert (!gold_u_traceback__issuing || (!gold_u_traceback__waiting && !gold_u_traceback__closing
                          && !gold_u_traceback__dec_done
                          && gold_u_traceback__arrive_next == (gold_u_traceback__issue_step != 7'd127)
                          && gold_u_traceback__arriving == (gold_u_traceback__issue_step < 7'd126)
                          && gold_u_traceback__arrive_step == (gold_u_traceback__issue_step < 7'd126
                                                               ? gold_u_traceback__issue_step + 7'd2 : 7'd127)));
  arriving_shape : assert (gold_u_traceback__issuing || !gold_u_traceback__arriving
                           || (!gold_u_traceback__waiting && !gold_u_traceback__closing && !gold_u_traceback__dec_done
                               && gold_u_traceback__arrive_step == (gold_u_traceback__arrive_next ? 7'd1 : 7'd0)));
  arrive_next_shape : assert (gold_u_traceback__issuing || gold_u_traceback__arriving || !gold_u_traceback__arrive_next);
  closing_shape : assert (!gold_u_traceback__closing || (!gold_u_traceback__waiting && !gold_u_traceback__issuing
                          && !gold_u_traceback__arrive_next && !gold_u_traceback__arriving && !gold_u_traceback__dec_done));
  done_shape : assert (!gold_u_traceback__dec_done || (!gold_u_traceback__waiting && !gold_u_traceback__issuing
                       && !gold_u_traceback__arrive_next && !gold_u_traceback__arriving && !gold_u_traceback__closing));
  traceback_phase : assert (!busy || gold_phase == 2'd3 + age[1:0]);
  idle_fetch : assert (gold_fetch_active || gold_fetch_step == 7'd0);
  fetch_behind : assert (!busy || ((!gold_fetch_active || {gold_fetch_step, 2'b00} <= {1'b0, age} + 9'd6)
                                   && !gold_step_last));
  done_phase : assert (!gold_u_traceback__dec_done || gold_phase == 2'd0);
end
