// Eight-bit channel to five bits, rounded
module fbc_quantize5 (
  input  logic [7:0] value,
  output logic [4:0] code
);

  logic [12:0] scaled;

  assign scaled = ({value, 5'd0} - {5'd0, value}) + 13'd128;
  assign code = scaled[12:8];

endmodule
