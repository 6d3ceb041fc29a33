// Testbench of the configuration and status crossings, with each reset in each cycle of a transfer.
module tb_crossings;
  import mbe_pkg::*;

  // CLOCKS AND RESETS
  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b1;
  logic presetn = 1'b1;
  logic core_rst_n;
  logic apb_rst_n;
  logic core_view_rst_n;

  always #3.63635 clk = !clk;
  always #10 pclk = !pclk;

  mbe_rst_sync u_core_reset (
    .clk       (clk),
    .rst_in_n  (rst_n),
    .test_mode (1'b0),
    .rst_out_n (core_rst_n)
  );

  mbe_rst_sync u_apb_reset (
    .clk       (pclk),
    .rst_in_n  (presetn),
    .test_mode (1'b0),
    .rst_out_n (apb_rst_n)
  );

  mbe_rst_sync u_core_reset_view (
    .clk       (pclk),
    .rst_in_n  (rst_n),
    .test_mode (1'b0),
    .rst_out_n (core_view_rst_n)
  );

  // DEVICES
  logic [CONFIG_WORDS-1:0][31:0] shadow;
  logic                          commit = 1'b0;
  logic                          commit_pending;
  logic                          committed;
  logic                          field_start = 1'b0;
  logic [CONFIG_WORDS-1:0][31:0] working;

  mbe_cfg_cdc u_cfg_cdc (
    .scan_en        (1'b0),
    .pclk           (pclk),
    .apb_rst_n      (apb_rst_n),
    .shadow         (shadow),
    .commit         (commit),
    .core_reset     (!core_view_rst_n),
    .commit_pending (commit_pending),
    .committed      (committed),
    .clk            (clk),
    .core_rst_n     (core_rst_n),
    .field_start    (field_start),
    .working        (working)
  );

  logic [INSTANCES-1:0]       sample_miss = '0;
  logic                       snapshot = 1'b0;
  logic [31:0]                snap_count;
  logic [INSTANCES-1:0][31:0] miss_count;
  logic [INSTANCES-1:0]       miss_seen;

  mbe_stat_cdc u_stat_cdc (
    .scan_en     (1'b0),
    .clk         (clk),
    .core_rst_n  (core_rst_n),
    .sample_miss (sample_miss),
    .snapshot    (snapshot),
    .pclk        (pclk),
    .apb_rst_n   (apb_rst_n),
    .snap_count  (snap_count),
    .miss_count  (miss_count),
    .miss_seen   (miss_seen)
  );

  int errors = 0;
  int trials = 0;

  task automatic fail(string message);
    errors++;
    $display("FAIL trial %0d at %0t: %s", trials, $time, message);
  endtask

  // CONFIGURATION SETS
  // Every set differs from the others in every word, so a mix shows.
  typedef logic [CONFIG_WORDS-1:0][31:0] set_t;

  set_t set_old;
  set_t set_new;
  int   set_number = 0;

  function automatic set_t make_set(int number);
    set_t value;
    for (int word = 0; word < CONFIG_WORDS; word++) begin
      value[word] = (32'(number) * 32'h0101_0101 + 32'(word) * 32'h0010_0003 + 32'h1) & CONFIG_MASK[word * 32 +: 32];
    end
    return value;
  endfunction

  // The working set may only ever be the reset set or a complete committed one
  set_t committed_sets [$];

  function automatic logic known_set(set_t value);
    if (value === CONFIG_RESET) return 1'b1;
    foreach (committed_sets[i]) begin
      if (value === committed_sets[i]) return 1'b1;
    end
    return 1'b0;
  endfunction


  logic checking = 1'b0;

  always @(posedge clk) begin
    if (checking && !known_set(working)) begin
      fail("working configuration is a mix");
      if (errors < 3) for (int w = 0; w < CONFIG_WORDS; w++) $display("  word %0d %h last %h", w, working[w], committed_sets[committed_sets.size()-1][w]);
    end
  end

  // Commit as the register file does, only when pending and core reset are clear
  task automatic commit_set(set_t value);
    int waited = 0;
    @(negedge pclk);
    while (!apb_rst_n || commit_pending || !core_view_rst_n) begin
      @(negedge pclk);
      waited++;
      if (waited > 100) begin
        fail("commit is never allowed");
        return;
      end
    end
    shadow = value;
    committed_sets.push_back(value);
    commit = 1'b1;
    @(negedge pclk);
    commit = 1'b0;
    shadow = '0;
  endtask

  task automatic field_boundary();
    @(negedge clk);
    field_start = 1'b1;
    @(negedge clk);
    field_start = 1'b0;
  endtask

  task automatic wait_idle();
    int waited = 0;
    while (commit_pending || !apb_rst_n || !core_view_rst_n) begin
      @(negedge pclk);
      waited++;
      if (waited > 100) begin
        fail("commit stays pending");
        return;
      end
    end
  endtask

  // Reset kind 0 is rst_n alone, 1 is presetn alone, 2 is both together
  task automatic pulse_reset(int kind);
    if (kind != 1) rst_n = 1'b0;
    if (kind != 0) presetn = 1'b0;
    #200;
    rst_n = 1'b1;
    presetn = 1'b1;
  endtask

  // CONFIGURATION TRIALS
  task automatic configuration_trial(int kind, int offset);
    // Known start: the old set applied
    set_number++;
    set_old = make_set(set_number);
    set_new = set_old;
    commit_set(set_old);
    wait_idle();
    field_boundary();
    #1;
    if (working !== set_old) fail("old set not applied");

    // New set, reset at the offset
    set_number++;
    set_new = make_set(set_number);
    fork
      commit_set(set_new);
      begin
        @(posedge commit);
        #(offset);
        pulse_reset(kind);
      end
    join
    repeat (3) @(negedge pclk);
    wait_idle();
    repeat (4) @(negedge clk);
    field_boundary();
    #1;
    case (kind)
      0: begin
        if (working !== set_new) fail($sformatf("rst_n at %0d ns: working is not the committed set", offset));
        if (!committed) fail("rst_n cleared COMMITTED");
      end
      1: begin
        if (working !== set_old && working !== set_new) fail($sformatf("presetn at %0d ns: working is neither set", offset));
        if (committed) fail("presetn left COMMITTED set");
      end
      default: begin
        if (working !== CONFIG_RESET && working !== set_new) fail($sformatf("both resets at %0d ns: working is neither reset nor new", offset));
        if (committed) fail("presetn left COMMITTED set");
      end
    endcase
    trials++;
  endtask

  // STATUS
  logic [INSTANCES-1:0][31:0] count_old;
  logic [INSTANCES-1:0][31:0] count_new;

  // MISS_COUNT is only ever zero or one whole snapshot
  logic [INSTANCES-1:0][31:0] snapshots [$];

  function automatic logic known_snapshot(logic [INSTANCES-1:0][31:0] value);
    if (value === '0) return 1'b1;
    foreach (snapshots[i]) begin
      if (value === snapshots[i]) return 1'b1;
    end
    return 1'b0;
  endfunction

  always @(posedge pclk) begin
    if (checking && !known_snapshot(miss_count)) fail("MISS_COUNT is a mix");
  end

  // Misses of one field, instance k missing base + k times, then the
  // snapshot. The handshake's state at the snapshot's edge is returned.
  logic running;

  task automatic status_field(int base, output logic [INSTANCES-1:0][31:0] counts);
    for (int k = 0; k < INSTANCES; k++) counts[k] = 32'(base + k);
    for (int i = 0; i < base + INSTANCES; i++) begin
      @(negedge clk);
      for (int k = 0; k < INSTANCES; k++) sample_miss[k] = (i < base + k);
    end
    @(negedge clk);
    sample_miss = '0;
    snapshots.push_back(counts);
    snapshot = 1'b1;
    @(posedge clk);
    running = u_stat_cdc.request || u_stat_cdc.acknowledge_seen;
    @(negedge clk);
    snapshot = 1'b0;
  endtask

  task automatic wait_status();
    repeat (12) @(negedge pclk);
  endtask

  task automatic status_trial(int kind, int offset);
    logic [31:0] snaps_before;
    logic [INSTANCES-1:0][31:0] counts;
    count_new = count_old;
    status_field(3 + trials % 5, counts);
    count_old = counts;
    count_new = counts;
    wait_status();
    if (miss_count !== count_old) fail("status: old snapshot not landed");
    snaps_before = snap_count;
    fork
      begin
        status_field(9 + trials % 7, counts);
        count_new = counts;
      end
      begin
        #(offset);
        pulse_reset(kind);
      end
    join
    wait_status();
    case (kind)
      0: begin
        if (miss_count !== count_old && miss_count !== count_new) fail($sformatf("status rst_n at %0d ns: MISS_COUNT neither", offset));
      end
      default: begin
        if (miss_count !== '0 && miss_count !== count_new) fail($sformatf("status presetn at %0d ns: MISS_COUNT neither zero nor new", offset));
        if (snap_count > 32'd1) fail("SNAP_COUNT not cleared by presetn");
      end
    endcase
    // Counting goes on normally after the reset
    status_field(20, counts);
    count_old = count_new;
    count_new = counts;
    wait_status();
    if (miss_count !== counts) fail($sformatf("status after reset at %0d ns: next snapshot %h", offset, miss_count));
    count_old = counts;
    trials++;
  endtask

  // DIRECTED STATUS CASES
  task automatic status_directed();
    logic [INSTANCES-1:0][31:0] counts;
    logic [31:0] snaps;
    logic [INSTANCES-1:0] seen_flags;
    int dropped;
    int taken;

    // Snapshot lands, SNAP_COUNT counts, flags follow nonzero counts
    snaps = snap_count;
    seen_flags = '0;
    fork
      status_field(0, counts);
      repeat (40) begin
        @(posedge pclk);
        seen_flags |= miss_seen;
      end
    join
    count_old = count_new;
    count_new = counts;
    wait_status();
    if (miss_count !== counts) fail("directed: counts 0, 1, 2, 3 not landed");
    if (snap_count !== snaps + 1) fail("directed: SNAP_COUNT did not count");
    if (seen_flags !== 4'b1110) fail($sformatf("directed: miss flags %b, expected 1110", seen_flags));

    // A snapshot while the transfer runs is dropped, the counters still clear
    snaps = snap_count;
    status_field(5, counts);
    count_old = count_new;
    count_new = counts;
    status_field(2, counts);
    wait_status();
    if (snap_count !== snaps + 1) fail("directed: a snapshot during a transfer was not dropped");
    if (miss_count !== count_new) fail("directed: dropped snapshot changed MISS_COUNT");
    status_field(1, counts);
    count_old = count_new;
    count_new = counts;
    wait_status();
    if (miss_count !== counts) fail("directed: counters not cleared by the dropped snapshot");

    // A snapshot is dropped exactly while the previous transfer runs, its
    // return phase included. The sweep must see both outcomes.
    dropped = 0;
    taken = 0;
    for (int delay = 0; delay < 32; delay++) begin
      logic [INSTANCES-1:0][31:0] first;
      snaps = snap_count;
      status_field(1, first);
      repeat (delay) @(negedge clk);
      status_field(6, counts);
      wait_status();
      if (running) begin
        dropped++;
        if (snap_count !== snaps + 1 || miss_count !== first) fail($sformatf("snapshot %0d cycles later was not dropped", delay));
      end else begin
        taken++;
        if (snap_count !== snaps + 2 || miss_count !== counts) fail($sformatf("snapshot %0d cycles later was lost", delay));
      end
    end
    if (dropped == 0 || taken == 0) fail($sformatf("drop sweep saw %0d dropped and %0d taken", dropped, taken));
    count_old = counts;
    count_new = counts;

    // The carry crosses between the counter's halves, and counters saturate
    // at 2^32 - 1. Both start from a value set into the counter's flops.
    @(negedge clk);
    u_stat_cdc.g_counter[0].low = 16'hFFFD;
    u_stat_cdc.g_counter[0].high = 16'h1234;
    u_stat_cdc.g_counter[1].low = 16'hFFFE;
    u_stat_cdc.g_counter[1].high = 16'hFFFF;
    u_stat_cdc.g_counter[1].low_full = 1'b0;
    u_stat_cdc.g_counter[1].saturated = 1'b0;
    for (int i = 0; i < 4; i++) begin
      @(negedge clk);
      sample_miss = (i < 3) ? 4'b0011 : 4'b0010;
    end
    @(negedge clk);
    sample_miss = '0;
    count_old = count_new;
    count_new = {32'd0, 32'd0, 32'hFFFF_FFFF, 32'h1235_0000};
    snapshots.push_back(count_new);
    snapshot = 1'b1;
    @(negedge clk);
    snapshot = 1'b0;
    wait_status();
    if (miss_count !== count_new) fail($sformatf("directed: carry and saturation give %h %h", miss_count[0], miss_count[1]));
  endtask

  // SEQUENCE
  int seed;

  initial begin
    #50ms;
    $fatal(1, "FAIL %m: time-out");
  end

  initial begin
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    shadow = '0;
    set_old = CONFIG_RESET;
    set_new = CONFIG_RESET;
    count_old = '0;
    count_new = '0;
    #1;
    rst_n = 1'b0;
    presetn = 1'b0;
    #($urandom_range(20));
    #200;
    rst_n = 1'b1;
    presetn = 1'b1;
    checking = 1'b1;
    repeat (4) @(negedge pclk);
    if (working !== CONFIG_RESET) fail("working configuration not at reset values");
    if (committed || commit_pending) fail("STATUS bits set after reset");

    status_directed();

    // Each reset in each clk cycle of a transfer and well past it
    for (int kind = 0; kind < 3; kind++) begin
      for (int offset = 0; offset < 260; offset += 7) begin
        configuration_trial(kind, offset);
      end
    end
    for (int kind = 0; kind < 3; kind++) begin
      for (int offset = 0; offset < 420; offset += 7) begin
        status_trial(kind, offset);
      end
    end

    if (errors == 0) begin
      $display("PASS tb_crossings: %0d reset trials", trials);
      $finish;
    end else begin
      $fatal(1, "FAIL tb_crossings: %0d errors", errors);
    end
  end

endmodule
