module tracker_subcarrier (
  input  logic [5:0] item,
  output logic [5:0] position,
  output logic [5:0] offset,
  output logic [2:0] left,
  output logic [6:0] weight
);

  // position is k + 25, offset is bitrev6(k mod 64), weight is in 1/64 of the right pilot
  always_comb begin
    case (item)
      6'd0: {position, offset, left, weight} = {6'd0, 6'd57, 3'd0, 7'd0};
      6'd1: {position, offset, left, weight} = {6'd2, 6'd37, 3'd0, 7'd8};
      6'd2: {position, offset, left, weight} = {6'd3, 6'd21, 3'd0, 7'd16};
      6'd3: {position, offset, left, weight} = {6'd4, 6'd53, 3'd0, 7'd24};
      6'd4: {position, offset, left, weight} = {6'd5, 6'd13, 3'd0, 7'd32};
      6'd5: {position, offset, left, weight} = {6'd6, 6'd45, 3'd0, 7'd40};
      6'd6: {position, offset, left, weight} = {6'd7, 6'd29, 3'd0, 7'd48};
      6'd7: {position, offset, left, weight} = {6'd8, 6'd61, 3'd0, 7'd56};
      6'd8: {position, offset, left, weight} = {6'd10, 6'd35, 3'd1, 7'd8};
      6'd9: {position, offset, left, weight} = {6'd11, 6'd19, 3'd1, 7'd16};
      6'd10: {position, offset, left, weight} = {6'd12, 6'd51, 3'd1, 7'd24};
      6'd11: {position, offset, left, weight} = {6'd13, 6'd11, 3'd1, 7'd32};
      6'd12: {position, offset, left, weight} = {6'd14, 6'd43, 3'd1, 7'd40};
      6'd13: {position, offset, left, weight} = {6'd15, 6'd27, 3'd1, 7'd48};
      6'd14: {position, offset, left, weight} = {6'd16, 6'd59, 3'd1, 7'd56};
      6'd15: {position, offset, left, weight} = {6'd18, 6'd39, 3'd2, 7'd11};
      6'd16: {position, offset, left, weight} = {6'd19, 6'd23, 3'd2, 7'd21};
      6'd17: {position, offset, left, weight} = {6'd20, 6'd55, 3'd2, 7'd32};
      6'd18: {position, offset, left, weight} = {6'd21, 6'd15, 3'd2, 7'd43};
      6'd19: {position, offset, left, weight} = {6'd22, 6'd47, 3'd2, 7'd53};
      6'd20: {position, offset, left, weight} = {6'd24, 6'd63, 3'd3, 7'd16};
      6'd21: {position, offset, left, weight} = {6'd26, 6'd32, 3'd3, 7'd48};
      6'd22: {position, offset, left, weight} = {6'd28, 6'd48, 3'd4, 7'd11};
      6'd23: {position, offset, left, weight} = {6'd29, 6'd8, 3'd4, 7'd21};
      6'd24: {position, offset, left, weight} = {6'd30, 6'd40, 3'd4, 7'd32};
      6'd25: {position, offset, left, weight} = {6'd31, 6'd24, 3'd4, 7'd43};
      6'd26: {position, offset, left, weight} = {6'd32, 6'd56, 3'd4, 7'd53};
      6'd27: {position, offset, left, weight} = {6'd34, 6'd36, 3'd5, 7'd8};
      6'd28: {position, offset, left, weight} = {6'd35, 6'd20, 3'd5, 7'd16};
      6'd29: {position, offset, left, weight} = {6'd36, 6'd52, 3'd5, 7'd24};
      6'd30: {position, offset, left, weight} = {6'd37, 6'd12, 3'd5, 7'd32};
      6'd31: {position, offset, left, weight} = {6'd38, 6'd44, 3'd5, 7'd40};
      6'd32: {position, offset, left, weight} = {6'd39, 6'd28, 3'd5, 7'd48};
      6'd33: {position, offset, left, weight} = {6'd40, 6'd60, 3'd5, 7'd56};
      6'd34: {position, offset, left, weight} = {6'd42, 6'd34, 3'd6, 7'd8};
      6'd35: {position, offset, left, weight} = {6'd43, 6'd18, 3'd6, 7'd16};
      6'd36: {position, offset, left, weight} = {6'd44, 6'd50, 3'd6, 7'd24};
      6'd37: {position, offset, left, weight} = {6'd45, 6'd10, 3'd6, 7'd32};
      6'd38: {position, offset, left, weight} = {6'd46, 6'd42, 3'd6, 7'd40};
      6'd39: {position, offset, left, weight} = {6'd47, 6'd26, 3'd6, 7'd48};
      6'd40: {position, offset, left, weight} = {6'd48, 6'd58, 3'd6, 7'd56};
      6'd41: {position, offset, left, weight} = {6'd50, 6'd38, 3'd6, 7'd64};
      default: {position, offset, left, weight} = {6'd0, 6'd0, 3'd0, 7'd0};
    endcase
  end

endmodule
