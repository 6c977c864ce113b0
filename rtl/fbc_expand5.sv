// Five-bit channel to eight bits by bit replication
module fbc_expand5 (
  input  logic [4:0] code,
  output logic [7:0] value
);

  assign value = {code, code[4:2]};

endmodule
