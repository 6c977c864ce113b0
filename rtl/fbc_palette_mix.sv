// Inner palette colors of one channel, weights 21 and 43 over 64
module fbc_palette_mix (
  input  logic [7:0] e0,
  input  logic [7:0] e1,
  output logic [7:0] color1,
  output logic [7:0] color2
);

  logic [13:0] e0_times_21;
  logic [13:0] e0_times_43;
  logic [13:0] e1_times_21;
  logic [13:0] e1_times_43;
  logic [14:0] sum1;
  logic [14:0] sum2;

  // 21 = 16 + 4 + 1, 43 = 32 + 8 + 2 + 1
  assign e0_times_21 = {2'd0, e0, 4'd0} + {4'd0, e0, 2'd0} + {6'd0, e0};
  assign e1_times_21 = {2'd0, e1, 4'd0} + {4'd0, e1, 2'd0} + {6'd0, e1};
  assign e0_times_43 = {1'd0, e0, 5'd0} + {3'd0, e0, 3'd0} + {5'd0, e0, 1'd0} + {6'd0, e0};
  assign e1_times_43 = {1'd0, e1, 5'd0} + {3'd0, e1, 3'd0} + {5'd0, e1, 1'd0} + {6'd0, e1};

  assign sum1 = {1'b0, e0_times_43} + {1'b0, e1_times_21} + 15'd32;
  assign sum2 = {1'b0, e0_times_21} + {1'b0, e1_times_43} + 15'd32;

  assign color1 = sum1[13:6];
  assign color2 = sum2[13:6];

endmodule
