// Shared constants of the compressor
package fbc_pkg;

  localparam int LANES = 2;

  // block tag fields
  localparam int TAG_W = 13;
  localparam int TAG_VALID = 0;
  localparam int TAG_ROW_LSB = 1;
  localparam int TAG_PHASE = 3;
  localparam int TAG_START = 4;
  localparam int TAG_MASK_LSB = 5;

  // partition mask by candidate, bit i set for pixel i in subset 1
  function automatic logic [15:0] partition_mask(input logic [2:0] candidate);
    case (candidate)
      3'd2: return 16'hCCCC;
      3'd3: return 16'hFF00;
      3'd4: return 16'h08CE;
      3'd5: return 16'hEC80;
      3'd6: return 16'h0660;
      3'd7: return 16'h33CC;
      default: return 16'h0000;
    endcase
  endfunction

endpackage
