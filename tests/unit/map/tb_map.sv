// Unit testbench of the mapping unit against the integer reference.
module tb_map;
  import mbe_pkg::*;
  import map_model::*;

  localparam int Latency = 10;
  localparam longint One = 65536;                          // 1.0 in Q16.16
  localparam longint Limit = longint'(1) << 31;

  // COVERAGE BIN_COUNT
  typedef enum int {
    HIT, MISS_WEIGHT, MISS_FAR, MISS_NEGATIVE, MISS_BEYOND, MISS_LAST_FRACTION,
    HIT_COLUMN_0, HIT_COLUMN_31, HIT_ROW_0, HIT_ROW_31, HIT_FRACTION, MISS_UNLOADED, MISS_RESET,
    BIN_COUNT
  } bin_t;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic cf_load = 1'b0;
  logic [3:0] cf_idx = '0;
  logic [COEF_BITS-1:0] cf_data = '0;
  logic rs_vs = 1'b0;
  logic rs_hs = 1'b0;
  logic rs_de = 1'b0;
  logic pipe_clk;
  logic pos_valid;
  logic pos_miss;
  logic [TILE_BITS-1:0] pos_col;
  logic [TILE_BITS-1:0] pos_row;
  logic [FRAC_BITS-1:0] pos_frac_u;
  logic [FRAC_BITS-1:0] pos_frac_v;
  logic busy;

  always #5 clk = ~clk;

  // The instance gates the datapath clock with busy in the same way
  mbe_cg u_pipe_gate (
    .clk         (clk),
    .enable      (busy),
    .test_enable (1'b0),
    .gated_clk   (pipe_clk)
  );

  mbe_map u_map (
    .clk        (clk),
    .pipe_clk   (pipe_clk),
    .rst_n      (rst_n),
    .scan_en    (1'b0),
    .cf_load    (cf_load),
    .cf_idx     (cf_idx),
    .cf_data    (cf_data),
    .rs_vs      (rs_vs),
    .rs_hs      (rs_hs),
    .rs_de      (rs_de),
    .pos_valid  (pos_valid),
    .pos_miss   (pos_miss),
    .pos_col    (pos_col),
    .pos_row    (pos_row),
    .pos_frac_u (pos_frac_u),
    .pos_frac_v (pos_frac_v),
    .busy       (busy)
  );

  // MODEL STATE
  longint coefficient [9];
  longint x;
  longint y;
  bit line_holds;
  bit load_restart;
  bit dirty;
  bit loaded;
  bit reset_seen = 1'b0;
  longint cycle;
  sample_t expected [16];
  bit expected_valid [16];
  bit expected_loaded [16];
  longint expected_x [16];
  longint expected_y [16];
  longint expected_w [16];

  longint errors = 0;
  longint pixels = 0;
  longint tally [BIN_COUNT];
  longint integer_positions = 0;
  longint integer_misses = 0;
  real worst_error = 0.0;

  task automatic fail(input string text);
    errors++;
    if (errors <= 20) begin
      $display("ERROR cycle %0d: %s", cycle, text);
    end
  endtask

  function automatic longint sign_extend(logic [COEF_BITS-1:0] value);
    return longint'($signed(value));
  endfunction

  task automatic model_reset();
    for (int k = 0; k < 9; k++) begin
      coefficient[k] = 0;
    end
    for (int k = 0; k < 16; k++) begin
      expected_valid[k] = 1'b0;
    end
    x = 0;
    y = 0;
    line_holds = 1'b0;
    load_restart = 1'b1;
    dirty = 1'b0;
    loaded = 1'b0;
  endtask

  // Precision of the rounded position against the exact quotient
  task automatic precision(input longint coordinate, input longint w, input longint position);
    real exact;
    real difference;
    exact = 256.0 * real'(coordinate) / real'(w);
    difference = real'(position) - exact;
    if (difference < 0.0) begin
      difference = -difference;
    end
    if (difference > worst_error) begin
      worst_error = difference;
    end
    if (coordinate % w == 0) begin
      integer_positions++;
      if (position != 256 * (coordinate / w)) begin
        integer_misses++;
      end
    end
  endtask

  // OUTPUT CHECK
  task automatic check_outputs();
    int slot;
    sample_t e;
    longint u;
    longint v;
    slot = int'(cycle % 16);
    if (pos_valid !== expected_valid[slot]) begin
      fail($sformatf("pos_valid %b expected %b", pos_valid, expected_valid[slot]));
    end
    if (expected_valid[slot] && pos_valid === 1'b1) begin
      e = expected[slot];
      pixels++;
      if (pos_miss !== e.miss) begin
        fail($sformatf("pos_miss %b expected %b (u %0d v %0d weight %0d)", pos_miss, e.miss, e.u, e.v, expected_w[slot]));
      end else if (!e.miss && (pos_col !== e.u[12:8] || pos_frac_u !== e.u[7:0] || pos_row !== e.v[12:8] || pos_frac_v !== e.v[7:0])) begin
        fail($sformatf("position %0d.%0d, %0d.%0d expected u %0d v %0d", pos_col, pos_frac_u, pos_row, pos_frac_v, e.u, e.v));
      end
      u = longint'(e.u);
      v = longint'(e.v);
      if (!expected_loaded[slot]) begin
        tally[reset_seen ? MISS_RESET : MISS_UNLOADED]++;
      end else if (e.weight_low) begin
        tally[MISS_WEIGHT]++;
      end else if (e.distant) begin
        tally[MISS_FAR]++;
      end else begin
        if (u < 0 || v < 0) begin
          tally[MISS_NEGATIVE]++;
        end
        if (u >= 32 * 256 || v >= 32 * 256) begin
          tally[MISS_BEYOND]++;
        end
        if ((u > 31 * 256 && u < 32 * 256) || (v > 31 * 256 && v < 32 * 256)) begin
          tally[MISS_LAST_FRACTION]++;
        end
        if (!e.miss) begin
          precision(expected_x[slot], expected_w[slot], u);
          precision(expected_y[slot], expected_w[slot], v);
          tally[HIT]++;
          if (u == 0) tally[HIT_COLUMN_0]++;
          if (u == 31 * 256) tally[HIT_COLUMN_31]++;
          if (v == 0) tally[HIT_ROW_0]++;
          if (v == 31 * 256) tally[HIT_ROW_31]++;
          if (u[7:0] != 0 && v[7:0] != 0) tally[HIT_FRACTION]++;
        end
      end
    end
  endtask

  function automatic logic in_flight();
    for (int k = 1; k < Latency; k++) begin
      if (expected_valid[int'((cycle + k) % 16)]) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // ONE CYCLE
  // Inputs are driven just after the clock edge, as the stage-3 flops would,
  // and outputs are checked just before the next edge.
  task automatic step(input bit vs, input bit hs, input bit de, input bit load = 1'b0,
                      input logic [3:0] idx = '0, input logic [31:0] data = '0);
    bit restart;
    int slot;
    if (vs && de) begin
      $display("ERROR testbench drove rs_vs with rs_de");
      $fatal(1);
    end
    rs_vs = vs;
    rs_hs = hs;
    rs_de = de;
    cf_load = load;
    cf_idx = idx;
    cf_data = data;
    #7;

    check_outputs();
    if (busy !== (de || in_flight())) begin
      fail($sformatf("busy %b expected %b", busy, de || in_flight()));
    end

    // Raster counting in the order vs, hs, de
    restart = vs || load_restart;
    if (restart) begin
      x = 0;
      y = 0;
      line_holds = 1'b0;
      dirty = 1'b0;
    end
    if (hs) begin
      x = 0;
      if (line_holds) begin
        y++;
        line_holds = 1'b0;
      end
    end
    slot = int'((cycle + Latency) % 16);
    expected_valid[slot] = de;
    if (de) begin
      if (dirty) begin
        $display("ERROR testbench drove a pixel between a coefficient load and the restart");
        $fatal(1);
      end
      expected_x[slot] = wrap(coefficient[0] * x + coefficient[1] * y + coefficient[2]);
      expected_w[slot] = wrap(coefficient[6] * x + coefficient[7] * y + coefficient[8]);
      expected_y[slot] = wrap(coefficient[3] * x + coefficient[4] * y + coefficient[5]);
      expected[slot] = map(expected_x[slot], expected_y[slot], expected_w[slot]);
      expected_loaded[slot] = loaded;
      x++;
      line_holds = 1'b1;
    end

    // Coefficient load, seen from the next cycle
    load_restart = load && idx == 4'd8;
    if (load && idx <= 4'd8) begin
      coefficient[idx] = sign_extend(data);
      dirty = 1'b1;
      loaded = 1'b1;
    end

    @(posedge clk);
    #1;
    cycle++;
  endtask

  // A pixel is allowed when no load has come since the last restart
  function automatic bit pixel_allowed(bit vs);
    return !dirty || vs || load_restart;
  endfunction

  task automatic idle(input int cycles);
    for (int k = 0; k < cycles; k++) begin
      step(1'b0, 1'b0, 1'b0);
    end
  endtask

  // COEFFICIENT SETS

  function automatic longint random_range(longint low, longint high);
    longint span;
    span = high - low + 1;
    return low + longint'({$urandom, $urandom} % span);
  endfunction

  task automatic make_set(input int kind, output longint h [9]);
    longint w0;
    longint sx;
    longint ox;
    longint oy;
    for (int k = 0; k < 9; k++) begin
      h[k] = 0;
    end
    case (kind)
      // Integer positions, u = +-x + ox and v = y + oy, W constant
      0: begin
        w0 = random_range(1, 2 ** 25);
        sx = $urandom_range(1, 0) ? 1 : -1;
        ox = sx > 0 ? random_range(-6, 0) : random_range(31, 38);
        oy = random_range(-6, 0);
        h[0] = sx * w0;
        h[2] = ox * w0;
        h[4] = w0;
        h[5] = oy * w0;
        h[8] = w0;
      end
      // Same with the axes exchanged
      1: begin
        w0 = random_range(1, 2 ** 25);
        h[1] = w0;
        h[2] = random_range(-6, 0) * w0;
        h[3] = w0;
        h[5] = random_range(-6, 0) * w0;
        h[8] = w0;
      end
      // Affine with fractions around the tile
      2: begin
        w0 = random_range(One / 4, 4 * One);
        h[0] = random_range(-w0, w0);
        h[1] = random_range(-w0 / 4, w0 / 4);
        h[2] = random_range(-4 * w0, 20 * w0);
        h[3] = random_range(-w0 / 4, w0 / 4);
        h[4] = random_range(-w0, w0);
        h[5] = random_range(-4 * w0, 20 * w0);
        h[8] = w0;
      end
      // Perspective, W falls to zero and below across the picture
      3: begin
        w0 = random_range(One / 2, 2 * One);
        h[0] = random_range(w0 / 4, w0);
        h[2] = random_range(-2 * w0, 8 * w0);
        h[4] = random_range(w0 / 4, w0);
        h[5] = random_range(-2 * w0, 8 * w0);
        h[6] = random_range(-w0 / 16, w0 / 64);
        h[7] = random_range(-w0 / 16, w0 / 64);
        h[8] = w0;
      end
      // Small W and large X, far coordinates
      4: begin
        h[0] = random_range(-2 ** 30, 2 ** 30);
        h[2] = random_range(-2 ** 30, 2 ** 30);
        h[4] = random_range(-2 ** 12, 2 ** 12);
        h[5] = random_range(-2 ** 20, 2 ** 20);
        h[6] = random_range(0, 4);
        h[8] = random_range(1, 2 ** 10);
      end
      // Tiny raw W with small X and Y, every normalizing shift to the left
      5: begin
        w0 = random_range(1, 2 ** 12);
        h[0] = random_range(0, w0);
        h[4] = random_range(0, w0);
        h[7] = random_range(0, 2);
        h[8] = w0;
        h[2] = random_range(-w0, 4 * w0);
        h[5] = random_range(-w0, 4 * w0);
      end
      // Huge W near the top of the accumulator, W wraps further out
      6: begin
        h[6] = random_range(2 ** 30, Limit - 2 ** 21);
        h[7] = random_range(2 ** 28, Limit - 2 ** 21);
        h[8] = random_range(2 ** 30, Limit - 1);
        h[0] = h[6] + random_range(-2 ** 20, 2 ** 20);
        h[1] = h[7];
        h[2] = h[8];
        h[3] = h[6] / 2;
        h[4] = h[7] + random_range(-2 ** 20, 2 ** 20);
        h[5] = h[8] / 3;
      end
      // u = x + 2 and v = y + 2, so the start of every line is a hit
      8: begin
        w0 = random_range(1, 2 ** 25);
        h[0] = w0;
        h[2] = 2 * w0;
        h[4] = w0;
        h[5] = 2 * w0;
        h[8] = w0;
      end
      // Any 32-bit values
      default: begin
        for (int k = 0; k < 9; k++) begin
          h[k] = longint'($signed($urandom));
        end
      end
    endcase
    for (int k = 0; k < 9; k++) begin
      if (h[k] >= Limit || h[k] < -Limit) begin
        $display("ERROR testbench coefficient %0d out of range for kind %0d", k, kind);
        $fatal(1);
      end
    end
  endtask

  // Loads 0 to 7 in random order with random gaps, then 8
  task automatic load_set(input longint h [9]);
    int order [8];
    int pick;
    int held;
    for (int k = 0; k < 8; k++) begin
      order[k] = k;
    end
    for (int k = 7; k > 0; k--) begin
      pick = $urandom_range(k, 0);
      held = order[k];
      order[k] = order[pick];
      order[pick] = held;
    end
    for (int k = 0; k < 8; k++) begin
      step($urandom_range(7, 0) == 0, $urandom_range(5, 0) == 0, 1'b0, 1'b1, 4'(order[k]), 32'(h[order[k]]));
      idle($urandom_range(2, 0));
    end
    if ($urandom_range(3, 0) == 0) begin
      step(1'b0, 1'b0, 1'b0, 1'b1, 4'($urandom_range(15, 9)), $urandom);
    end
    step(1'b0, 1'b0, 1'b0, 1'b1, 4'd8, 32'(h[8]));
  endtask

  // One field of lines, with blanking and gaps in the active pixels
  task automatic field(input int lines, input int width, input bit start_with_vs);
    int left;
    if (start_with_vs) begin
      step(1'b1, 1'b0, 1'b0);
      idle($urandom_range(3, 0));
    end
    for (int line = 0; line < lines; line++) begin
      // Blanking, sometimes an extra hs on an empty line
      step(1'b0, 1'b1, 1'b0);
      if ($urandom_range(9, 0) == 0) begin
        idle($urandom_range(2, 0));
        step(1'b0, 1'b1, 1'b0);
      end
      idle($urandom_range(2, 0));
      left = width;
      while (left > 0) begin
        if ($urandom_range(15, 0) == 0) begin
          step(1'b0, 1'b0, 1'b0);
        end else if ($urandom_range(31, 0) == 0) begin
          // Indices above 8 load nothing and never restart the count
          step(1'b0, 1'b0, 1'b1, 1'b1, 4'($urandom_range(15, 9)), $urandom);
          left--;
        end else begin
          step(1'b0, 1'b0, 1'b1);
          left--;
        end
      end
    end
    // Sometimes the next line starts with hs and a pixel in one cycle
    if ($urandom_range(1, 0) == 1) begin
      step(1'b0, 1'b1, 1'b1);
    end
    idle($urandom_range(3, 0));
  endtask

  // Random strobes, legal except for the gap rules of a real raster
  task automatic scramble(input int cycles);
    bit vs;
    bit hs;
    bit de;
    for (int k = 0; k < cycles; k++) begin
      vs = $urandom_range(40, 0) == 0;
      hs = $urandom_range(8, 0) == 0;
      de = !vs && $urandom_range(3, 0) != 0;
      step(vs, hs, de && pixel_allowed(vs));
    end
  endtask

  // Reset for four cycles with the strobes low
  task automatic core_reset();
    rs_vs = 1'b0;
    rs_hs = 1'b0;
    rs_de = 1'b0;
    cf_load = 1'b0;
    rst_n = 1'b0;
    model_reset();
    reset_seen = 1'b1;
    #7;
    if (pos_valid !== 1'b0 || busy !== 1'b0) begin
      fail("pos_valid or busy not low in reset");
    end
    repeat (4) @(posedge clk);
    #1;
    cycle += 4;
    rst_n = 1'b1;
  endtask

  // SEQUENCE
  initial begin
    longint h [9];
    int kind;
    int fields;
    if (!$value$plusargs("fields=%d", fields)) begin
      fields = 120;
    end
    cycle = 0;
    for (int k = 0; k < BIN_COUNT; k++) begin
      tally[k] = 0;
    end
    model_reset();
    rst_n = 1'b0;
    repeat (3) @(posedge clk);
    #1;
    if (pos_valid !== 1'b0 || busy !== 1'b0) begin
      fail("pos_valid or busy not low in reset");
    end
    rst_n = 1'b1;

    // Pixels before any load are misses
    field(3, 40, 1'b0);

    for (int f = 0; f < fields; f++) begin
      kind = f < 16 ? f % 8 : $urandom_range(7, 0);
      make_set(kind, h);
      idle($urandom_range(3, 0));
      load_set(h);
      if ($urandom_range(1, 0) == 0) begin
        // The first pixel comes in the cycle after the load of h'22
        field(kind <= 1 ? 40 : 24, kind <= 1 ? 46 : 40, 1'b0);
      end else begin
        idle($urandom_range(3, 0));
        field(kind <= 1 ? 40 : 24, kind <= 1 ? 46 : 40, 1'b1);
      end
      // A field again with the same coefficients after rs_vs
      if ($urandom_range(3, 0) == 0) begin
        field(4, 33, 1'b1);
      end
      if (f % 10 == 9) begin
        scramble(300);
      end

      // Core reset in mid-traffic, while a set with hits is in use
      if (f == fields / 2) begin
        make_set(8, h);
        load_set(h);
        field(3, 20, 1'b1);
        step(1'b0, 1'b1, 1'b0);
        step(1'b0, 1'b0, 1'b1);
        step(1'b0, 1'b0, 1'b1);
        core_reset();
        field(2, 35, 1'b0);
        field(2, 35, 1'b1);
      end
    end
    idle(Latency + 2);

    $display("pixels %0d, errors %0d", pixels, errors);
    $display("hit %0d (column 0: %0d, column 31: %0d, row 0: %0d, row 31: %0d, both fractions: %0d)",
             tally[HIT], tally[HIT_COLUMN_0], tally[HIT_COLUMN_31], tally[HIT_ROW_0], tally[HIT_ROW_31], tally[HIT_FRACTION]);
    $display("miss W<=0 %0d, far %0d, negative %0d, beyond 31 %0d, last with fraction %0d, before load %0d, after reset %0d",
             tally[MISS_WEIGHT], tally[MISS_FAR], tally[MISS_NEGATIVE], tally[MISS_BEYOND], tally[MISS_LAST_FRACTION],
             tally[MISS_UNLOADED], tally[MISS_RESET]);
    $display("integer positions %0d, rounded elsewhere %0d, worst error %0.3f steps", integer_positions, integer_misses, worst_error);

    for (int k = 0; k < BIN_COUNT; k++) begin
      if (tally[k] == 0) begin
        fail($sformatf("coverage bin %0d never reached", k));
      end
    end
    // Integer positions round to themselves at the accepted precisions
    if (RB >= 16 && integer_misses != 0) begin
      fail("an integer position did not round to itself");
    end
    if (errors == 0) begin
      $display("PASS tb_map RECIP_BITS=%0d pixels=%0d", RB, pixels);
    end else begin
      $display("FAIL tb_map RECIP_BITS=%0d errors=%0d", RB, errors);
      $fatal(1);
    end
    $finish;
  end

endmodule
