module viterbi_acs (
  input  logic [7:0] metric_even,
  input  logic [7:0] metric_odd,
  input  logic [4:0] branch_same,
  input  logic [4:0] branch_cross,
  input  logic [5:0] offset_low,
  input  logic [5:0] offset_high,
  input  logic       forced,
  output logic [7:0] metric_low,
  output logic [7:0] metric_high,
  output logic       decision_low,
  output logic       decision_high
);

  logic [7:0] low_from_even;
  logic [7:0] low_from_odd;
  logic [7:0] high_from_even;
  logic [7:0] high_from_odd;
  logic [7:0] low_difference;
  logic [7:0] high_difference;

  // candidates
  assign low_from_even = metric_even + {3'b000, branch_same};
  assign low_from_odd = metric_odd + {3'b000, branch_cross};
  assign high_from_even = metric_even + {3'b000, branch_cross};
  assign high_from_odd = metric_odd + {3'b000, branch_same};

  // the offsets already hold the +1 of the negated even metric, so each
  // comparison is a single three-input sum whose sign bit is the decision
  assign low_difference = metric_odd + ~metric_even + {{2{offset_low[5]}}, offset_low};
  assign high_difference = metric_odd + ~metric_even + {{2{offset_high[5]}}, offset_high};

  // select, ties keep the even predecessor
  assign decision_low = low_difference[7] & ~forced;
  assign decision_high = high_difference[7] & ~forced;
  assign metric_low = decision_low ? low_from_odd : low_from_even;
  assign metric_high = decision_high ? high_from_odd : high_from_even;

endmodule
