// Weighted accumulator with background substitution, rounding and clipping.
module mbe_acc
  import mbe_pkg::*;
(
  input  logic                                   clk,
  input  logic                                   rst_n,
  input  logic                                   scan_en,

  input  logic                                   boundary,
  output logic                                   snapshot,
  output logic [INSTANCES-1:0]                   sample_miss,

  input  logic [INSTANCES-1:0]                   smp_valid,
  input  logic [INSTANCES-1:0][PIX_BITS-1:0]     smp_pix,
  input  logic [INSTANCES-1:0]                   smp_miss,

  input  logic                                   next_load,
  input  logic [INSTANCES-1:0][WEIGHT_BITS-1:0]  next_weight,
  input  logic [PIX_BITS-1:0]                    next_background,
  input  logic [COMP_BITS-1:0]                   next_clip_lo,
  input  logic [COMP_BITS-1:0]                   next_clip_hi,

  output logic                                   px_valid,
  output logic [PIX_BITS-1:0]                    px_data
);

  localparam int SUM_BITS = 25;                  // signed, never wraps
  localparam int ROWS = INSTANCES * COMP_BITS + 1;
  localparam int VALUE_BITS = SUM_BITS - 10;     // sum >> 10

  // Chroma is weighted about 512 as sum w_k C_k - 512 sum w_k, so its rows
  // are unsigned like luma's and the second term is a per-field constant.
  // Adding 2^19 before the shift adds 512 after it, and 512 rounds.
  localparam logic [SUM_BITS-1:0] LUMA_CONSTANT = SUM_BITS'(512);
  localparam logic [SUM_BITS-1:0] CHROMA_BASE = SUM_BITS'(512 + (1 << 19));

  // Three to two compression of the rows, down to nine vectors in four
  // levels. The last four levels are left to stage 24, which has time for
  // them, because six levels and the row select did not fit stage 23.
  localparam int KEPT = 9;

  function automatic logic [KEPT-1:0][SUM_BITS-1:0] compress(input logic [ROWS-1:0][SUM_BITS-1:0] rows);
    logic [ROWS-1:0][SUM_BITS-1:0] current;
    logic [ROWS-1:0][SUM_BITS-1:0] next;
    int count;
    int used;
    current = rows;
    count = ROWS;
    while (count > KEPT) begin
      next = '0;
      used = 0;
      for (int group = 0; group < count / 3; group++) begin
        next[used] = current[3*group] ^ current[3*group+1] ^ current[3*group+2];
        next[used+1] = ((current[3*group] & current[3*group+1])
                      | (current[3*group] & current[3*group+2])
                      | (current[3*group+1] & current[3*group+2])) << 1;
        used += 2;
      end
      for (int row = count / 3 * 3; row < count; row++) begin
        next[used] = current[row];
        used++;
      end
      current = next;
      count = used;
    end
    return current[KEPT-1:0];
  endfunction

  // BOUNDARY DELAY
  // The field boundary leaves the strip register in stage 2 and follows the
  // pixels through stages 3 to 25.
  logic [22:3] boundary_delay;
  logic        boundary_23;
  logic        boundary_24;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      boundary_delay <= '0;
      boundary_23 <= 1'b0;
      boundary_24 <= 1'b0;
    end else begin
      boundary_delay <= {boundary_delay[21:3], boundary};
      boundary_23 <= boundary_delay[22];
      boundary_24 <= boundary_23;
    end
  end

  assign snapshot = boundary_delay[22];

  // NEXT FIELD SETTINGS
  logic                                  next_clk;
  logic [INSTANCES-1:0][WEIGHT_BITS-1:0] pending_weight;
  logic [PIX_BITS-1:0]                   pending_background;
  logic [COMP_BITS-1:0]                  pending_clip_lo;
  logic [COMP_BITS-1:0]                  pending_clip_hi;

  mbe_cg u_next_cg (
    .clk         (clk),
    .enable      (next_load),
    .test_enable (scan_en),
    .gated_clk   (next_clk)
  );

  always_ff @(posedge next_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 0; k < INSTANCES; k++) begin
        pending_weight[k] <= CONFIG_RESET[(CFG_WEIGHT + k) * 32 +: WEIGHT_BITS];
      end
      pending_background <= CONFIG_RESET[CFG_BACKGROUND * 32 +: PIX_BITS];
      pending_clip_lo <= CONFIG_RESET[CFG_CLIP * 32 +: COMP_BITS];
      pending_clip_hi <= CONFIG_RESET[CFG_CLIP * 32 + 16 +: COMP_BITS];
    end else begin
      pending_weight <= next_weight;
      pending_background <= next_background;
      pending_clip_lo <= next_clip_lo;
      pending_clip_hi <= next_clip_hi;
    end
  end

  // The background is substituted on the way into stage 22, so it switches
  // as the boundary enters stage 22. This gives the same pixels as a switch
  // at stage 23, because no pixel travels with the boundary, and it keeps the
  // miss select out of stage 23.
  logic                background_clk;
  logic [PIX_BITS-1:0] background;

  mbe_cg u_background_cg (
    .clk         (clk),
    .enable      (boundary_delay[21]),
    .test_enable (scan_en),
    .gated_clk   (background_clk)
  );

  always_ff @(posedge background_clk or negedge rst_n) begin
    if (!rst_n) begin
      background <= CONFIG_RESET[CFG_BACKGROUND * 32 +: PIX_BITS];
    end else begin
      background <= pending_background;
    end
  end

  // Weights switch as the boundary enters stage 23
  logic                                  weight_clk;
  logic [INSTANCES-1:0][WEIGHT_BITS-1:0] weight;
  logic [SUM_BITS-1:0]                   chroma_constant;
  logic [SUM_BITS-1:0]                   pending_chroma_constant;
  logic [SUM_BITS-1:0]                   reset_chroma_constant;

  always_comb begin
    pending_chroma_constant = CHROMA_BASE;
    reset_chroma_constant = CHROMA_BASE;
    for (int k = 0; k < INSTANCES; k++) begin
      pending_chroma_constant -= SUM_BITS'(pending_weight[k]) << 9;
      reset_chroma_constant -= SUM_BITS'(CONFIG_RESET[(CFG_WEIGHT + k) * 32 +: WEIGHT_BITS]) << 9;
    end
  end

  mbe_cg u_weight_cg (
    .clk         (clk),
    .enable      (boundary_delay[22]),
    .test_enable (scan_en),
    .gated_clk   (weight_clk)
  );

  always_ff @(posedge weight_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 0; k < INSTANCES; k++) begin
        weight[k] <= CONFIG_RESET[(CFG_WEIGHT + k) * 32 +: WEIGHT_BITS];
      end
      chroma_constant <= reset_chroma_constant;
    end else begin
      weight <= pending_weight;
      chroma_constant <= pending_chroma_constant;
    end
  end

  // Clip limits switch as the boundary enters stage 25
  logic                 clip_clk;
  logic [COMP_BITS-1:0] clip_lo;
  logic [COMP_BITS-1:0] clip_hi;

  mbe_cg u_clip_cg (
    .clk         (clk),
    .enable      (boundary_24),
    .test_enable (scan_en),
    .gated_clk   (clip_clk)
  );

  always_ff @(posedge clip_clk or negedge rst_n) begin
    if (!rst_n) begin
      clip_lo <= CONFIG_RESET[CFG_CLIP * 32 +: COMP_BITS];
      clip_hi <= CONFIG_RESET[CFG_CLIP * 32 + 16 +: COMP_BITS];
    end else begin
      clip_lo <= pending_clip_lo;
      clip_hi <= pending_clip_hi;
    end
  end

  // STAGE 22 STRIP RETURN REGISTERS
  // The four instances run in step, so the first one's valid stands for all.
  // A missed sample is replaced by the background here.
  logic                               return_valid;
  logic [INSTANCES-1:0]               return_miss;
  logic                               return_clk;
  logic [INSTANCES-1:0][PIX_BITS-1:0] sample;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      return_valid <= 1'b0;
      return_miss <= '0;
    end else begin
      return_valid <= smp_valid[0];
      return_miss <= smp_valid & smp_miss;
    end
  end

  mbe_cg u_return_cg (
    .clk         (clk),
    .enable      (|smp_valid),
    .test_enable (scan_en),
    .gated_clk   (return_clk)
  );

  always_ff @(posedge return_clk) begin
    for (int k = 0; k < INSTANCES; k++) begin
      sample[k] <= smp_miss[k] ? background : smp_pix[k];
    end
  end

  assign sample_miss = return_miss;

  // STAGE 23 PRODUCTS IN CARRY-SAVE FORM
  // Every sample bit selects one row of its weight, and the rows of all four
  // instances and the rounding constant are compressed to nine vectors.
  logic [2:0][ROWS-1:0][SUM_BITS-1:0] rows;
  logic [2:0][KEPT-1:0][SUM_BITS-1:0]   compressed;

  for (genvar component = 0; component < 3; component++) begin : g_rows
    for (genvar k = 0; k < INSTANCES; k++) begin : g_instance
      for (genvar bit_index = 0; bit_index < COMP_BITS; bit_index++) begin : g_bit
        assign rows[component][k*COMP_BITS + bit_index] =
          sample[k][component*COMP_BITS + bit_index] ? (SUM_BITS'(weight[k]) << bit_index) : '0;
      end
    end

    assign rows[component][ROWS-1] = (component == 2) ? LUMA_CONSTANT : chroma_constant;
    assign compressed[component] = compress(rows[component]);
  end

  logic                          valid_23;
  logic                          stage_23_clk;
  logic [2:0][KEPT-1:0][SUM_BITS-1:0] partial_23;

  mbe_cg u_stage_23_cg (
    .clk         (clk),
    .enable      (return_valid),
    .test_enable (scan_en),
    .gated_clk   (stage_23_clk)
  );

  always_ff @(posedge stage_23_clk) begin
    partial_23 <= compressed;
  end

  // STAGE 24 SUM
  logic                          valid_24;
  logic                          stage_24_clk;
  logic [2:0][VALUE_BITS-1:0]    value_24;
  logic [2:0][SUM_BITS-1:0]      sum;
  logic [2:0][VALUE_BITS-1:0]    rounded;

  function automatic logic [1:0][SUM_BITS-1:0] add_3_to_2(logic [SUM_BITS-1:0] a, logic [SUM_BITS-1:0] b, logic [SUM_BITS-1:0] c);
    return {((a & b) | (a & c) | (b & c)) << 1, a ^ b ^ c};
  endfunction

  for (genvar component = 0; component < 3; component++) begin : g_sum
    logic [5:0][SUM_BITS-1:0] level_1;
    logic [3:0][SUM_BITS-1:0] level_2;
    logic [1:0][SUM_BITS-1:0] level_3;
    logic [1:0][SUM_BITS-1:0] level_4;

    assign level_1[1:0] = add_3_to_2(partial_23[component][0], partial_23[component][1], partial_23[component][2]);
    assign level_1[3:2] = add_3_to_2(partial_23[component][3], partial_23[component][4], partial_23[component][5]);
    assign level_1[5:4] = add_3_to_2(partial_23[component][6], partial_23[component][7], partial_23[component][8]);
    assign level_2[1:0] = add_3_to_2(level_1[0], level_1[1], level_1[2]);
    assign level_2[3:2] = add_3_to_2(level_1[3], level_1[4], level_1[5]);
    assign level_3 = add_3_to_2(level_2[0], level_2[1], level_2[2]);
    assign level_4 = add_3_to_2(level_3[0], level_3[1], level_2[3]);
    assign sum[component] = level_4[0] + level_4[1];
    assign rounded[component] = sum[component][SUM_BITS-1:10];
  end

  mbe_cg u_stage_24_cg (
    .clk         (clk),
    .enable      (valid_23),
    .test_enable (scan_en),
    .gated_clk   (stage_24_clk)
  );

  always_ff @(posedge stage_24_clk) begin
    value_24 <= rounded;
  end

  // STAGE 25 ROUND AND CLIP
  // The rounding constant is already in the sum, so the shift by 10 is the
  // bit selection above. A value below lo gives lo, otherwise a value above
  // hi gives hi.
  logic                          valid_25;
  logic                          stage_25_clk;
  logic [PIX_BITS-1:0]           clipped;
  logic [PIX_BITS-1:0]           pixel_25;

  for (genvar component = 0; component < 3; component++) begin : g_clip
    logic signed [VALUE_BITS-1:0] value;
    logic signed [VALUE_BITS-1:0] lo;
    logic signed [VALUE_BITS-1:0] hi;
    logic [COMP_BITS-1:0]         limited;

    assign value = value_24[component];
    assign lo = VALUE_BITS'(clip_lo);
    assign hi = VALUE_BITS'(clip_hi);

    always_comb begin
      if (value < lo) begin
        limited = clip_lo;
      end else if (value > hi) begin
        limited = clip_hi;
      end else begin
        limited = value[COMP_BITS-1:0];
      end
    end

    assign clipped[component*COMP_BITS +: COMP_BITS] = limited;
  end

  mbe_cg u_stage_25_cg (
    .clk         (clk),
    .enable      (valid_24),
    .test_enable (scan_en),
    .gated_clk   (stage_25_clk)
  );

  always_ff @(posedge stage_25_clk) begin
    pixel_25 <= clipped;
  end

  // STAGE 26 EAST PORT REGISTERS
  logic east_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_23 <= 1'b0;
      valid_24 <= 1'b0;
      valid_25 <= 1'b0;
      px_valid <= 1'b0;
    end else begin
      valid_23 <= return_valid;
      valid_24 <= valid_23;
      valid_25 <= valid_24;
      px_valid <= valid_25;
    end
  end

  mbe_cg u_east_cg (
    .clk         (clk),
    .enable      (valid_25),
    .test_enable (scan_en),
    .gated_clk   (east_clk)
  );

  always_ff @(posedge east_clk or negedge rst_n) begin
    if (!rst_n) begin
      px_data <= '0;
    end else begin
      px_data <= pixel_25;
    end
  end

endmodule
