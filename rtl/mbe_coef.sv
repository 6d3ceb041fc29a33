// Per-field coefficient interpolation and origin folding for the four instants.
module mbe_coef
  import mbe_pkg::*;
(
  input  logic                                    clk,
  input  logic                                    rst_n,
  input  logic                                    scan_en,

  input  logic                                    field_start,
  input  logic [8:0][COEF_BITS-1:0]               hprev,
  input  logic [8:0][COEF_BITS-1:0]               hcur,
  input  logic [INSTANCES-1:0][INSTANT_BITS-1:0]  instant,
  input  logic [INSTANCES-1:0][31:0]              origin,

  output logic                                    next_load,
  output logic [INSTANCES-1:0]                    cf_load,
  output logic [3:0]                              cf_idx,
  output logic [COEF_BITS-1:0]                    cf_data
);

  // For each instant the multiplier runs a fixed schedule of 20 slots:
  //
  //   0 to 2    h20, h21, h22 = prev + ((t (cur - prev)) >> 16), kept for folding
  //   3 to 6    idle until h20 is kept
  //   7 to 9    f0j = prev0j - ox h2j
  //   10 to 12  h'0j = (t (cur0j - prev0j) + f0j 2^16) >> 16
  //   13 to 15  f1j = prev1j - oy h2j
  //   16 to 18  h'1j = (t (cur1j - prev1j) + f1j 2^16) >> 16
  //   19        h'22 loaded last
  //
  // Adding f 2^16 before the shift adds f after it, so slots 10 to 12 and 16
  // to 18 give the folded coefficient h_k[e] - o h2j mod 2^32. Each takes f
  // from the result register, which then holds the op of three slots before,
  // because that is the pipeline's depth from the compressor to the result.
  localparam int SLOTS = 20;
  localparam int START_DELAY = 7;
  localparam int WIDTH = 48;                     // products are exact mod 2^48
  localparam int ROWS = 19;

  typedef struct packed {
    logic       fold;                            // b = origin, a = -h2j, result not loaded
    logic       chain;                           // c = previous result << 16
    logic       keep;                            // row 2 result kept for folding
    logic       load;                            // result goes to the instance
    logic       last;                            // load kept h22
    logic [3:0] element;
    logic [1:0] instant;
  } op_t;

  // Three to two compression of the rows, down to a sum and a carry vector
  function automatic logic [1:0][WIDTH-1:0] compress(input logic [ROWS-1:0][WIDTH-1:0] rows);
    logic [ROWS-1:0][WIDTH-1:0] current;
    logic [ROWS-1:0][WIDTH-1:0] next;
    int count;
    int used;
    current = rows;
    count = ROWS;
    while (count > 2) begin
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
    return {current[1], current[0]};
  endfunction

  // SEQUENCER
  logic [2:0] delay;
  logic       run;
  logic [4:0] slot;
  logic [1:0] instant_index;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      delay <= '0;
      run <= 1'b0;
      slot <= '0;
      instant_index <= '0;
      next_load <= 1'b0;
    end else begin
      next_load <= 1'b0;
      if (field_start) begin
        delay <= 3'(START_DELAY);
        run <= 1'b0;
      end else if (delay != '0) begin
        delay <= delay - 3'd1;
        if (delay == 3'd1) begin
          run <= 1'b1;
          slot <= '0;
          instant_index <= '0;
          next_load <= 1'b1;
        end
      end else if (run) begin
        if (slot == 5'(SLOTS - 1)) begin
          slot <= '0;
          instant_index <= instant_index + 2'd1;
          if (instant_index == 2'(INSTANCES - 1)) begin
            run <= 1'b0;
          end
        end else begin
          slot <= slot + 5'd1;
        end
      end
    end
  end

  // Slot decode
  op_t  op;
  logic op_valid;

  always_comb begin
    op = '0;
    op.instant = instant_index;
    op_valid = run;
    case (slot)
      5'd0, 5'd1, 5'd2: begin
        op.keep = 1'b1;
        op.load = (slot != 5'd2);
        op.element = 4'(slot + 6);
      end
      5'd7, 5'd8, 5'd9: begin
        op.fold = 1'b1;
        op.element = 4'(slot - 7);
      end
      5'd10, 5'd11, 5'd12: begin
        op.chain = 1'b1;
        op.load = 1'b1;
        op.element = 4'(slot - 10);
      end
      5'd13, 5'd14, 5'd15: begin
        op.fold = 1'b1;
        op.element = 4'(slot - 10);
      end
      5'd16, 5'd17, 5'd18: begin
        op.chain = 1'b1;
        op.load = 1'b1;
        op.element = 4'(slot - 13);
      end
      5'd19: begin
        op.last = 1'b1;
        op.load = 1'b1;
        op.element = 4'd8;
      end
      default: begin
        op_valid = 1'b0;
      end
    endcase
  end

  // PIPELINE
  // Stage valids have a reset, the data behind them runs on a clock that is
  // gated off between fields. A field start empties the pipeline, so a run
  // cut short by an early boundary loads nothing more.
  logic [6:0] valid;
  logic       pipe_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid <= '0;
    end else begin
      valid <= field_start ? '0 : {valid[5:0], op_valid};
    end
  end

  mbe_cg u_pipe_cg (
    .clk         (clk),
    .enable      (run || (|valid)),
    .test_enable (scan_en),
    .gated_clk   (pipe_clk)
  );

  // Kept row 2 results
  logic [2:0][COEF_BITS-1:0] row_2;

  // STAGE 0 DECODED OP
  op_t op_0;

  always_ff @(posedge pipe_clk) begin
    op_0 <= op;
  end

  // STAGE 1 OPERANDS
  // a = x - y is formed over the next two stages, b is t_k or the origin.
  logic [1:0]           fold_column;
  logic [31:0]          origin_word;
  logic [15:0]          origin_part;
  op_t                  op_1;
  logic [COEF_BITS-1:0] x_1;
  logic [COEF_BITS-1:0] y_1;
  logic [COEF_BITS-1:0] prev_1;
  logic [16:0]          b_1;

  assign fold_column = (op_0.element < 4'd3) ? op_0.element[1:0] : 2'(op_0.element - 4'd3);
  assign origin_word = origin[op_0.instant];
  assign origin_part = (op_0.element < 4'd3) ? origin_word[15:0] : origin_word[31:16];

  always_ff @(posedge pipe_clk) begin
    op_1 <= op_0;
    prev_1 <= hprev[op_0.element];
    if (op_0.fold) begin
      x_1 <= '0;
      y_1 <= row_2[fold_column];
      b_1 <= {origin_part[15], origin_part};
    end else begin
      x_1 <= hcur[op_0.element];
      y_1 <= hprev[op_0.element];
      b_1 <= {1'b0, instant[op_0.instant]};
    end
  end

  // STAGE 2 LOW HALF OF A
  op_t                  op_2;
  logic [16:0]          a_low_2;                 // bit 16 is the borrow
  logic [15:0]          x_high_2;
  logic [15:0]          y_high_2;
  logic [COEF_BITS-1:0] prev_2;
  logic [16:0]          b_2;

  always_ff @(posedge pipe_clk) begin
    op_2 <= op_1;
    a_low_2 <= {1'b0, x_1[15:0]} - {1'b0, y_1[15:0]};
    x_high_2 <= x_1[31:16];
    y_high_2 <= y_1[31:16];
    prev_2 <= prev_1;
    b_2 <= b_1;
  end

  // STAGE 3 HIGH HALF OF A
  op_t                  op_3;
  logic [32:0]          a_3;
  logic [COEF_BITS-1:0] prev_3;
  logic [16:0]          b_3;

  always_ff @(posedge pipe_clk) begin
    op_3 <= op_2;
    a_3 <= {17'({x_high_2[15], x_high_2} - {y_high_2[15], y_high_2} - 17'(a_low_2[16])), a_low_2[15:0]};
    prev_3 <= prev_2;
    b_3 <= b_2;
  end

  // STAGE 4 PRODUCT IN CARRY-SAVE FORM
  // Row i is a << i where b[i] is set. Rows are not sign-extended: row i
  // carries a with its sign bit inverted, or 2^32 where b[i] is clear, and
  // the constant row takes off 2^(32 + i) for every row, which is +2^32 mod
  // 2^48. The sign bit of b has negative weight, so row 16 carries -a as its
  // inverse with the sign bit kept, and the constant row adds the 2^16 that
  // completes it.
  logic [WIDTH-1:0]            result_6;
  logic [ROWS-1:0][WIDTH-1:0]  rows;
  logic [1:0][WIDTH-1:0]       compressed;

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      rows[i] = WIDTH'(b_3[i] ? {!a_3[32], a_3[31:0]} : {1'b1, 32'd0}) << i;
    end
    rows[16] = WIDTH'(b_3[16] ? {a_3[32], ~a_3[31:0]} : {1'b0, 32'hFFFF_FFFF}) << 16;
    rows[17] = (WIDTH'(1) << 32) + (WIDTH'(1) << 16);
    if (op_3.chain) begin
      rows[18] = {result_6[31:0], 16'd0};
    end else if (op_3.fold) begin
      rows[18] = WIDTH'(prev_3);
    end else begin
      rows[18] = {prev_3, 16'd0};
    end
  end

  assign compressed = compress(rows);

  op_t              op_4;
  logic [WIDTH-1:0] sum_4;
  logic [WIDTH-1:0] carry_4;

  always_ff @(posedge pipe_clk) begin
    op_4 <= op_3;
    sum_4 <= compressed[0];
    carry_4 <= compressed[1];
  end

  // STAGE 5 LOW HALF OF THE RESULT
  localparam int HALF = WIDTH / 2;

  op_t             op_5;
  logic [HALF:0]   low_5;                        // top bit is the carry
  logic [HALF-1:0] sum_high_5;
  logic [HALF-1:0] carry_high_5;

  always_ff @(posedge pipe_clk) begin
    op_5 <= op_4;
    low_5 <= {1'b0, sum_4[HALF-1:0]} + {1'b0, carry_4[HALF-1:0]};
    sum_high_5 <= sum_4[WIDTH-1:HALF];
    carry_high_5 <= carry_4[WIDTH-1:HALF];
  end

  // STAGE 6 RESULT
  op_t op_6;

  always_ff @(posedge pipe_clk) begin
    op_6 <= op_5;
    result_6 <= {sum_high_5 + carry_high_5 + HALF'(low_5[HALF]), low_5[HALF-1:0]};
  end

  for (genvar column = 0; column < 3; column++) begin : g_row_2
    logic                 keep_clk;
    logic [COEF_BITS-1:0] kept;

    mbe_cg u_cg (
      .clk         (clk),
      .enable      (valid[6] && op_6.keep && (op_6.element == 4'(column + 6))),
      .test_enable (scan_en),
      .gated_clk   (keep_clk)
    );

    always_ff @(posedge keep_clk) begin
      kept <= result_6[47:16];
    end

    assign row_2[column] = kept;
  end

  // STAGE 7 COEFFICIENT BUS
  logic load_6;
  logic bus_clk;

  assign load_6 = valid[6] && op_6.load && !field_start;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cf_load <= '0;
    end else begin
      for (int k = 0; k < INSTANCES; k++) begin
        cf_load[k] <= load_6 && (op_6.instant == 2'(k));
      end
    end
  end

  mbe_cg u_bus_cg (
    .clk         (clk),
    .enable      (load_6),
    .test_enable (scan_en),
    .gated_clk   (bus_clk)
  );

  always_ff @(posedge bus_clk) begin
    cf_idx <= op_6.element;
    cf_data <= op_6.last ? row_2[2] : result_6[47:16];
  end

endmodule
