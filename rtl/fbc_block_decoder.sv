// Block decoder: turns one code every four cycles into the four 128-bit rows of its 4x4 block.
// A code spends four cycles in the endpoint stage (expansion, palette mixing one channel a cycle) and
// four in the palette stage, where the row stage rebuilds one row a cycle by palette lookup and by the
// planar function side by side. The output register keeps the one the mode asks for, and a row whose
// tile slot is still being streamed holds the whole pipeline.
module fbc_block_decoder (
  input  logic         clk,
  input  logic         rst,

  input  logic         code_available,
  input  logic [114:0] code,
  output logic         code_pop,

  input  logic [1:0]   slot_full,
  output logic         fill_done,
  output logic         fill_slot,

  output logic         row_valid,
  output logic         row_slot,
  output logic [7:0]   row_address,
  output logic [127:0] row_data
);

  logic        stall;
  logic        advance;
  logic        code_step;
  logic [1:0]  phase;
  logic [5:0]  next_block;
  logic        next_slot;

  logic        endpoint_valid;
  logic [2:0]  endpoint_mode;
  logic [5:0]  endpoint_block;
  logic        endpoint_slot;
  logic [31:0] endpoint [4];
  logic [31:0] endpoint_indices;
  logic        two_subsets;
  logic [31:0] expanded [4];

  logic        palette_valid;
  logic        palette_planar;
  logic [5:0]  palette_block;
  logic        palette_slot;
  logic [15:0] palette_mask;
  logic [31:0] palette_indices;
  logic [31:0] palette_end [4];
  logic [31:0] palette_color1 [2];
  logic [31:0] palette_color2 [2];
  logic [7:0]  mixed_color1 [2];
  logic [7:0]  mixed_color2 [2];
  logic [23:0] held_color1 [2];
  logic [23:0] held_color2 [2];

  logic         pending_valid;
  logic         pending_planar;
  logic         pending_slot;
  logic         pending_last;
  logic [7:0]   pending_address;
  logic [127:0] pending_palette;
  logic [127:0] pending_plane;
  logic [127:0] palette_row;
  logic [127:0] plane_row;

  // Pipeline control
  assign stall = pending_valid && slot_full[pending_slot];
  assign advance = !stall;
  assign code_step = advance && (phase == 2'd3);
  assign code_pop = code_step && code_available;

  always_ff @(posedge clk) begin
    if (rst) begin
      phase <= 2'd0;
      next_block <= 6'd0;
      next_slot <= 1'b0;
    end else begin
      if (advance) begin
        phase <= phase + 2'd1;
      end
      if (code_pop) begin
        next_block <= next_block + 6'd1;
        if (next_block == 6'd63) begin
          next_slot <= !next_slot;
        end
      end
    end
  end

  // Endpoint stage
  assign two_subsets = code[2:1] != 2'd0;

  for (genvar c = 0; c < 4; c++) begin : g_expand
    fbc_expand5 u_low0 (.code(code[3 + 5*c +: 5]), .value(expanded[0][8*c +: 8]));
    fbc_expand5 u_high0 (.code(code[23 + 5*c +: 5]), .value(expanded[1][8*c +: 8]));
    fbc_expand5 u_low1 (.code(code[43 + 5*c +: 5]), .value(expanded[2][8*c +: 8]));
    fbc_expand5 u_high1 (.code(code[63 + 5*c +: 5]), .value(expanded[3][8*c +: 8]));
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      endpoint_valid <= 1'b0;
    end else if (code_step) begin
      endpoint_valid <= code_available;
    end
  end

  // Modes 0 and 1 keep their RGBA8888 fields as they are. Mode 1 reads them as origin and anchors.
  always_ff @(posedge clk) begin
    if (code_step) begin
      endpoint_mode <= code[2:0];
      endpoint_block <= next_block;
      endpoint_slot <= next_slot;
      endpoint_indices <= two_subsets ? code[114:83] : code[98:67];
    end
  end

  // The endpoints rotate by one channel a cycle, so that the mixers always read the low byte and no
  // channel select sits in front of them.
  always_ff @(posedge clk) begin
    if (code_step) begin
      endpoint[0] <= two_subsets ? expanded[0] : code[34:3];
      endpoint[1] <= two_subsets ? expanded[1] : code[66:35];
      endpoint[2] <= two_subsets ? expanded[2] : code[98:67];
      endpoint[3] <= expanded[3];
    end else if (advance) begin
      for (int j = 0; j < 4; j++) begin
        endpoint[j] <= {endpoint[j][7:0], endpoint[j][31:8]};
      end
    end
  end

  // Palette stage
  // Two mixers serve the eight subset channels, one channel a cycle while the endpoints rotate.
  // Channels 0 to 2 shift into the mix registers, and channel 3 goes straight into the palette register.
  // A shift rather than a write at 8*phase, because Yosys dropped the upper bytes of that indexed write.
  for (genvar s = 0; s < 2; s++) begin : g_mix
    fbc_palette_mix u_mix (
      .e0(endpoint[2*s][7:0]),
      .e1(endpoint[2*s + 1][7:0]),
      .color1(mixed_color1[s]),
      .color2(mixed_color2[s])
    );

    always_ff @(posedge clk) begin
      if (advance && (phase != 2'd3)) begin
        held_color1[s] <= {mixed_color1[s], held_color1[s][23:8]};
        held_color2[s] <= {mixed_color2[s], held_color2[s][23:8]};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      palette_valid <= 1'b0;
    end else if (code_step) begin
      palette_valid <= endpoint_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (code_step) begin
      palette_planar <= endpoint_mode == 3'd1;
      palette_mask <= fbc_pkg::partition_mask(endpoint_mode);
      palette_block <= endpoint_block;
      palette_slot <= endpoint_slot;
      palette_indices <= endpoint_indices;
      for (int j = 0; j < 4; j++) begin
        palette_end[j] <= {endpoint[j][7:0], endpoint[j][31:8]};
      end
      for (int s = 0; s < 2; s++) begin
        palette_color1[s] <= {mixed_color1[s], held_color1[s]};
        palette_color2[s] <= {mixed_color2[s], held_color2[s]};
      end
    end
  end

  // Row stage
  for (genvar k = 0; k < 4; k++) begin : g_pixel
    logic       subset;
    logic [1:0] index;

    assign subset = palette_mask[{phase, 2'(k)}];
    assign index = palette_indices[{phase, 2'(k), 1'b0} +: 2];

    for (genvar c = 0; c < 4; c++) begin : g_channel
      logic [7:0] color0;
      logic [7:0] color1;
      logic [7:0] color2;
      logic [7:0] color3;

      assign color0 = subset ? palette_end[2][8*c +: 8] : palette_end[0][8*c +: 8];
      assign color1 = subset ? palette_color1[1][8*c +: 8] : palette_color1[0][8*c +: 8];
      assign color2 = subset ? palette_color2[1][8*c +: 8] : palette_color2[0][8*c +: 8];
      assign color3 = subset ? palette_end[3][8*c +: 8] : palette_end[1][8*c +: 8];
      assign palette_row[32*k + 8*c +: 8] = index[1] ? (index[0] ? color3 : color2) : (index[0] ? color1 : color0);

      fbc_planar_channel u_plane (
        .origin(palette_end[0][8*c +: 8]),
        .horizontal(palette_end[1][8*c +: 8]),
        .vertical(palette_end[2][8*c +: 8]),
        .x(2'(k)),
        .y(phase),
        .value(plane_row[32*k + 8*c +: 8])
      );
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      pending_valid <= 1'b0;
    end else if (advance) begin
      pending_valid <= palette_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      pending_planar <= palette_planar;
      pending_slot <= palette_slot;
      pending_last <= (palette_block == 6'd63) && (phase == 2'd3);
      pending_address <= {palette_block[5:3], phase, palette_block[2:0]};
      pending_palette <= palette_row;
      pending_plane <= plane_row;
    end
  end

  // Output register
  assign fill_done = advance && pending_valid && pending_last;
  assign fill_slot = pending_slot;

  always_ff @(posedge clk) begin
    if (rst) begin
      row_valid <= 1'b0;
    end else begin
      row_valid <= advance && pending_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      row_slot <= pending_slot;
      row_address <= pending_address;
      row_data <= pending_planar ? pending_plane : pending_palette;
    end
  end

endmodule
