// Bilinear filter: horizontal interpolation per bank row, then vertical.
module mbe_filt
  import mbe_pkg::*;
(
  input  logic                            clk,
  input  logic                            pipe_clk,
  input  logic                            rst_n,

  input  logic                            word_valid,    // stage 16
  input  logic                            word_miss,
  input  logic [PIX_BITS-1:0]             bank_pix [BANKS],
  input  logic                            word_col_odd,
  input  logic                            word_row_odd,
  input  logic [FRAC_BITS-1:0]            word_select_u, // fu XOR ui[0]
  input  logic [FRAC_BITS-1:0]            word_frac_v,

  output logic                            sample_valid,  // stage 20
  output logic                            sample_miss,
  output logic [PIX_BITS-1:0]             sample_pix,

  output logic                            busy
);

  // Each weighted pair a (256 - f) + b f is summed from nine operands, a and
  // (f[j] ? b : a) << j for every bit j of f. That is one adder tree per pair
  // instead of two multipliers. The products stage adds the operands in three
  // groups of three, each kept shifted right by its lowest operand shift, and
  // the sum stage adds the groups.
  localparam int COMPONENTS = 3;
  localparam int OPERANDS = FRAC_BITS + 1;
  localparam int GROUP_SIZE = 3;
  localparam int GROUPS = OPERANDS / GROUP_SIZE;
  localparam int ROW_BITS = COMP_BITS + FRAC_BITS;
  localparam int HORIZONTAL_BITS = COMP_BITS + GROUP_SIZE;
  localparam int VERTICAL_BITS = ROW_BITS + GROUP_SIZE;
  localparam int SUM_BITS = ROW_BITS + FRAC_BITS;

  function automatic int operand_shift(int k);
    return (k == 0) ? 0 : k - 1;
  endfunction

  function automatic int group_shift(int g);
    return operand_shift(g * GROUP_SIZE);
  endfunction

  // VALID FLAGS
  logic valid_17;
  logic valid_18;
  logic valid_19;
  logic valid_20;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_17 <= 1'b0;
      valid_18 <= 1'b0;
      valid_19 <= 1'b0;
      valid_20 <= 1'b0;
    end else begin
      valid_17 <= word_valid;
      valid_18 <= valid_17;
      valid_19 <= valid_18;
      valid_20 <= valid_19;
    end
  end

  assign busy = valid_17 | valid_18 | valid_19 | valid_20;

  // STAGE 17 HORIZONTAL PRODUCTS
  // Bank 2r + 1 holds the odd column of bank row r. The left pixel of the
  // footprint is in the odd column when ui is odd.
  logic [HORIZONTAL_BITS-1:0] horizontal_next [2][COMPONENTS][GROUPS];
  logic [HORIZONTAL_BITS-1:0] horizontal [2][COMPONENTS][GROUPS];
  logic                       miss_17;
  logic                       row_odd_17;
  logic [FRAC_BITS-1:0]       frac_v_17;

  always_comb begin
    logic [COMP_BITS-1:0] even_pix;
    logic [COMP_BITS-1:0] odd_pix;
    logic                 take_odd;
    for (int r = 0; r < 2; r++) begin
      for (int c = 0; c < COMPONENTS; c++) begin
        even_pix = bank_pix[2 * r][c * COMP_BITS +: COMP_BITS];
        odd_pix = bank_pix[2 * r + 1][c * COMP_BITS +: COMP_BITS];
        for (int g = 0; g < GROUPS; g++) begin
          horizontal_next[r][c][g] = '0;
        end
        for (int k = 0; k < OPERANDS; k++) begin
          take_odd = (k == 0) ? word_col_odd : word_select_u[operand_shift(k)];
          horizontal_next[r][c][k / GROUP_SIZE] += HORIZONTAL_BITS'(take_odd ? odd_pix : even_pix)
                                                   << (operand_shift(k) - group_shift(k / GROUP_SIZE));
        end
      end
    end
  end

  always_ff @(posedge pipe_clk) begin
    for (int r = 0; r < 2; r++) begin
      for (int c = 0; c < COMPONENTS; c++) begin
        for (int g = 0; g < GROUPS; g++) begin
          horizontal[r][c][g] <= horizontal_next[r][c][g];
        end
      end
    end
    miss_17 <= word_miss;
    row_odd_17 <= word_row_odd;
    frac_v_17 <= word_frac_v;
  end

  // STAGE 18 HORIZONTAL SUMS
  logic [ROW_BITS-1:0]  row_sum_next [2][COMPONENTS];
  logic [ROW_BITS-1:0]  row_sum [2][COMPONENTS];
  logic                 miss_18;
  logic                 row_odd_18;
  logic [FRAC_BITS-1:0] select_v_18;

  always_comb begin
    for (int r = 0; r < 2; r++) begin
      for (int c = 0; c < COMPONENTS; c++) begin
        row_sum_next[r][c] = '0;
        for (int g = 0; g < GROUPS; g++) begin
          row_sum_next[r][c] += ROW_BITS'(horizontal[r][c][g]) << group_shift(g);
        end
      end
    end
  end

  always_ff @(posedge pipe_clk) begin
    for (int r = 0; r < 2; r++) begin
      for (int c = 0; c < COMPONENTS; c++) begin
        row_sum[r][c] <= row_sum_next[r][c];
      end
    end
    miss_18 <= miss_17;
    row_odd_18 <= row_odd_17;
    select_v_18 <= frac_v_17 ^ {FRAC_BITS{row_odd_17}};
  end

  // STAGE 19 VERTICAL PRODUCTS
  // Row sum 1 is the odd bank row. The top row of the footprint is odd when
  // vi is odd.
  logic [VERTICAL_BITS-1:0] vertical_next [COMPONENTS][GROUPS];
  logic [VERTICAL_BITS-1:0] vertical [COMPONENTS][GROUPS];
  logic                     miss_19;

  always_comb begin
    logic take_odd;
    for (int c = 0; c < COMPONENTS; c++) begin
      for (int g = 0; g < GROUPS; g++) begin
        vertical_next[c][g] = '0;
      end
      for (int k = 0; k < OPERANDS; k++) begin
        take_odd = (k == 0) ? row_odd_18 : select_v_18[operand_shift(k)];
        vertical_next[c][k / GROUP_SIZE] += VERTICAL_BITS'(take_odd ? row_sum[1][c] : row_sum[0][c])
                                            << (operand_shift(k) - group_shift(k / GROUP_SIZE));
      end
    end
  end

  always_ff @(posedge pipe_clk) begin
    for (int c = 0; c < COMPONENTS; c++) begin
      for (int g = 0; g < GROUPS; g++) begin
        vertical[c][g] <= vertical_next[c][g];
      end
    end
    miss_19 <= miss_18;
  end

  // STAGE 20 VERTICAL SUM AND ROUNDING
  logic [SUM_BITS-1:0] vertical_sum [COMPONENTS];
  logic                miss_20;

  always_comb begin
    for (int c = 0; c < COMPONENTS; c++) begin
      vertical_sum[c] = SUM_BITS'(1 << (2 * FRAC_BITS - 1));
      for (int g = 0; g < GROUPS; g++) begin
        vertical_sum[c] += SUM_BITS'(vertical[c][g]) << group_shift(g);
      end
    end
  end

  always_ff @(posedge pipe_clk) begin
    for (int c = 0; c < COMPONENTS; c++) begin
      sample_pix[c * COMP_BITS +: COMP_BITS] <= vertical_sum[c][SUM_BITS-1 -: COMP_BITS];
    end
    miss_20 <= miss_19;
  end

  assign sample_valid = valid_20;
  assign sample_miss = miss_20;

endmodule
