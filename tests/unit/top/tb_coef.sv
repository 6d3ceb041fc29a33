// Testbench of the coefficient unit against the specification's integer formulas.
module tb_coef;
  import mbe_pkg::*;

  logic                                   clk = 1'b0;
  logic                                   rst_n = 1'b0;
  logic                                   field_start = 1'b0;
  logic [8:0][COEF_BITS-1:0]              hprev;
  logic [8:0][COEF_BITS-1:0]              hcur;
  logic [INSTANCES-1:0][INSTANT_BITS-1:0] instant;
  logic [INSTANCES-1:0][31:0]             origin;
  logic                                   next_load;
  logic [INSTANCES-1:0]                   cf_load;
  logic [3:0]                             cf_idx;
  logic [COEF_BITS-1:0]                   cf_data;

  mbe_coef u_coef (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (1'b0),
    .field_start (field_start),
    .hprev       (hprev),
    .hcur        (hcur),
    .instant     (instant),
    .origin      (origin),
    .next_load   (next_load),
    .cf_load     (cf_load),
    .cf_idx      (cf_idx),
    .cf_data     (cf_data)
  );

  always #5 clk = !clk;

  int errors = 0;
  int cycle = 0;

  always @(posedge clk) cycle <= cycle + 1;

  task automatic fail(string message);
    errors++;
    $display("FAIL cycle %0d: %s", cycle, message);
  endtask

  // REFERENCE
  function automatic logic [31:0] expected(int k, int e);
    longint prev;
    longint cur;
    longint t;
    longint h [9];
    longint o;
    for (int i = 0; i < 9; i++) begin
      prev = longint'($signed(hprev[i]));
      cur = longint'($signed(hcur[i]));
      t = longint'(instant[k]);
      h[i] = prev + ((t * (cur - prev)) >>> 16);
    end
    if (e < 6) begin
      o = (e < 3) ? longint'($signed(origin[k][15:0])) : longint'($signed(origin[k][31:16]));
      return 32'(h[e] - o * h[6 + e % 3]);
    end
    return 32'(h[e]);
  endfunction

  // BUS MONITOR
  int            start_cycle;
  int            next_load_cycle;
  int            next_loads;
  int            first_load_cycle;
  int            last_load_cycle;
  int            latest_load = 0;
  logic [8:0]    seen [INSTANCES];
  logic [31:0]   loaded [INSTANCES][9];

  always @(posedge clk) begin
    if (rst_n) begin
      if (next_load) begin
        next_loads++;
        next_load_cycle = cycle;
      end
      if (cf_load != '0) begin
        if (!$onehot(cf_load)) fail($sformatf("cf_load %b is not one-hot", cf_load));
        for (int k = 0; k < INSTANCES; k++) begin
          if (cf_load[k]) begin
            if (cf_idx > 4'd8) begin
              fail($sformatf("instance %0d index %0d", k, cf_idx));
            end else begin
              if (seen[k][8]) fail($sformatf("instance %0d index %0d after index 8", k, cf_idx));
              if (seen[k][cf_idx]) fail($sformatf("instance %0d index %0d twice", k, cf_idx));
              seen[k][cf_idx] = 1'b1;
              loaded[k][cf_idx] = cf_data;
            end
          end
        end
        if (first_load_cycle < 0) first_load_cycle = cycle;
        last_load_cycle = cycle;
      end
    end
  end

  // One field. The monitor counts a cycle at the edge that ends it, and the
  // edge that samples field_start puts the boundary in stage 1. Loads seen at
  // that edge still belong to the run before, so the record is cleared after it.
  task automatic start_field();
    @(negedge clk);
    field_start = 1'b1;
    start_cycle = cycle;
    @(negedge clk);
    field_start = 1'b0;
    for (int k = 0; k < INSTANCES; k++) seen[k] = '0;
    next_loads = 0;
    first_load_cycle = -1;
  endtask

  task automatic run_field(int abort_after);
    start_field();
    if (abort_after > 0) begin
      repeat (abort_after) @(negedge clk);
      start_field();
    end
    repeat (260) @(negedge clk);
    if (next_loads != 1) fail($sformatf("%0d next_load pulses", next_loads));
    if (next_load_cycle - start_cycle != 8) fail($sformatf("next_load %0d cycles after the boundary", next_load_cycle - start_cycle));
    if (first_load_cycle - start_cycle < 8) fail($sformatf("first load %0d cycles after the boundary", first_load_cycle - start_cycle));
    if (last_load_cycle - start_cycle > latest_load) latest_load = last_load_cycle - start_cycle;
    if (last_load_cycle - start_cycle > 208) fail($sformatf("last load %0d cycles after the boundary", last_load_cycle - start_cycle));
    for (int k = 0; k < INSTANCES; k++) begin
      if (seen[k] != 9'h1FF) fail($sformatf("instance %0d loaded indices %b", k, seen[k]));
      for (int e = 0; e < 9; e++) begin
        if (seen[k][e] && loaded[k][e] !== expected(k, e)) begin
          fail($sformatf("instance %0d h'%0d = %h, expected %h", k, e, loaded[k][e], expected(k, e)));
        end
      end
    end
  endtask

  // STIMULUS
  // Extremes first: largest differences of either sign, t at both ends and
  // origins at both ends of their range, then random sets.
  task automatic extreme_set(int pattern);
    for (int e = 0; e < 9; e++) begin
      hprev[e] = (pattern[0] ^ e[0]) ? 32'h8000_0000 : 32'h7FFF_FFFF;
      hcur[e] = (pattern[0] ^ e[0]) ? 32'h7FFF_FFFF : 32'h8000_0000;
    end
    for (int k = 0; k < INSTANCES; k++) begin
      instant[k] = (pattern[1] ^ k[0]) ? 16'hFFFF : 16'h0000;
      origin[k] = pattern[2] ? {16'h8000, 16'h7FFF} : {16'h7FFF, 16'h8000};
    end
  endtask

  task automatic random_set();
    for (int e = 0; e < 9; e++) begin
      hprev[e] = $urandom;
      hcur[e] = ($urandom_range(3) == 0) ? $urandom : hprev[e] + 32'($signed(17'($urandom)));
    end
    for (int k = 0; k < INSTANCES; k++) begin
      instant[k] = 16'($urandom);
      origin[k] = $urandom;
    end
  endtask

  int seed;

  initial begin
    #50ms;
    $fatal(1, "FAIL %m: time-out");
  end

  initial begin
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    extreme_set(0);
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    for (int pattern = 0; pattern < 8; pattern++) begin
      extreme_set(pattern);
      run_field(0);
    end
    for (int trial = 0; trial < 200; trial++) begin
      random_set();
      run_field((trial % 10 == 9) ? 1 + $urandom_range(60) : 0);
    end
    if (errors == 0) begin
      $display("PASS tb_coef: 208 fields, 7488 coefficients, last load %0d cycles after the boundary", latest_load);
      $finish;
    end else begin
      $fatal(1, "FAIL tb_coef: %0d errors", errors);
    end
  end

endmodule
