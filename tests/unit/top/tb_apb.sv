// Testbench of the APB register file with its three crossings, wired as in the top level.
module tb_apb;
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
  logic                          psel = 1'b0;
  logic                          penable = 1'b0;
  logic                          pwrite = 1'b0;
  logic [11:0]                   paddr = '0;
  logic [31:0]                   pwdata = '0;
  logic                          pready;
  logic [31:0]                   prdata;
  logic                          pslverr;
  logic [CONFIG_WORDS-1:0][31:0] shadow;
  logic [CONFIG_WORDS-1:0][31:0] working;
  logic                          commit;
  logic                          commit_pending;
  logic                          committed;
  logic [31:0]                   snap_count;
  logic [INSTANCES-1:0][31:0]    miss_count;
  logic [INSTANCES-1:0]          miss_seen;
  logic                          field_start = 1'b0;
  logic                          snapshot = 1'b0;
  logic [INSTANCES-1:0]          sample_miss = '0;
  logic                          memtest_start;
  logic                          memtest_busy;
  logic                          memtest_done;
  logic [INSTANCES*BANKS-1:0]    memtest_fail;
  logic                          fill_hold;
  logic                          mt_start;
  logic [INSTANCES-1:0]          mt_busy = '0;
  logic [INSTANCES-1:0][BANKS-1:0] mt_fail = '0;

  assign pready = apb_rst_n;

  mbe_apb u_apb (
    .pclk           (pclk),
    .rst_n          (apb_rst_n),
    .scan_en        (1'b0),
    .psel           (psel),
    .penable        (penable),
    .pwrite         (pwrite),
    .paddr          (paddr),
    .pwdata         (pwdata),
    .pready         (pready),
    .prdata         (prdata),
    .pslverr        (pslverr),
    .shadow         (shadow),
    .commit         (commit),
    .commit_pending (commit_pending),
    .committed      (committed),
    .core_reset     (!core_view_rst_n),
    .snap_count     (snap_count),
    .miss_count     (miss_count),
    .miss_seen      (miss_seen),
    .memtest_start  (memtest_start),
    .memtest_busy   (memtest_busy),
    .memtest_done   (memtest_done),
    .memtest_fail   (memtest_fail)
  );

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

  mbe_mbist_cdc u_mbist_cdc (
    .scan_en      (1'b0),
    .pclk         (pclk),
    .apb_rst_n    (apb_rst_n),
    .start        (memtest_start),
    .core_reset   (!core_view_rst_n),
    .memtest_busy (memtest_busy),
    .memtest_done (memtest_done),
    .memtest_fail (memtest_fail),
    .clk          (clk),
    .core_rst_n   (core_rst_n),
    .fill_hold    (fill_hold),
    .mt_start     (mt_start),
    .mt_busy      (mt_busy),
    .mt_fail      (mt_fail)
  );

  // INSTANCE MODEL OF THE MEMORY TEST
  // Each instance clears its flags at mt_start, raises mt_busy a few cycles
  // later and drops it with the flags that the test has set, the instances
  // at different times.
  logic [INSTANCES-1:0][BANKS-1:0] fail_pattern = '0;
  int                              memtest_starts = 0;

  always @(posedge clk) begin
    if (mt_start) begin
      memtest_starts <= memtest_starts + 1;
      for (int k = 0; k < INSTANCES; k++) begin
        fork
          automatic int instance_index = k;
          begin
            mt_fail[instance_index] <= '0;
            repeat (2 + instance_index) @(posedge clk);
            mt_busy[instance_index] <= 1'b1;
            repeat (30 + 5 * instance_index) @(posedge clk);
            mt_fail[instance_index] <= fail_pattern[instance_index];
            mt_busy[instance_index] <= 1'b0;
          end
        join_none
      end
    end
  end

  int errors = 0;
  int accesses = 0;
  int edge_count = 0;
  int land_edge;

  always @(posedge pclk) edge_count <= edge_count + 1;

  always @(posedge pclk) begin
    if (miss_seen != '0) land_edge = edge_count;
  end

  task automatic fail(string message);
    errors++;
    $display("FAIL at %0t: %s", $time, message);
  endtask

  // APB MASTER
  // The setup cycle starts at a falling edge, right after the previous
  // transfer when there is one. The transfer ends at the rising edge after a
  // falling edge that sees pready high, and that edge's count is returned.
  task automatic access(input logic write, input logic [11:0] address, input logic [31:0] data,
                        output logic [31:0] read_data, output logic error, output int end_edge);
    if (longint'($realtime * 1000.0) % 20000 != 0) @(negedge pclk);
    psel = 1'b1;
    penable = 1'b0;
    pwrite = write;
    paddr = address;
    pwdata = data;
    @(negedge pclk);
    penable = 1'b1;
    while (!pready) @(negedge pclk);
    read_data = prdata;
    error = pslverr;
    @(posedge pclk);
    end_edge = edge_count;
    @(negedge pclk);
    psel = 1'b0;
    penable = 1'b0;
    accesses++;
  endtask

  task automatic write_expect(logic [11:0] address, logic [31:0] data, logic error_expected);
    logic [31:0] read_data;
    logic        error;
    int          end_edge;
    access(1'b1, address, data, read_data, error, end_edge);
    if (error !== error_expected) fail($sformatf("write %h to %03h: pslverr %b, expected %b", data, address, error, error_expected));
  endtask

  task automatic read_expect(logic [11:0] address, logic [31:0] expected, logic error_expected);
    logic [31:0] read_data;
    logic        error;
    int          end_edge;
    access(1'b0, address, 32'd0, read_data, error, end_edge);
    if (error !== error_expected) fail($sformatf("read %03h: pslverr %b, expected %b", address, error, error_expected));
    if (!error_expected && read_data !== expected) fail($sformatf("read %03h: %h, expected %h", address, read_data, expected));
  endtask

  task automatic read_value(logic [11:0] address, output logic [31:0] value);
    logic error;
    int   end_edge;
    access(1'b0, address, 32'd0, value, error, end_edge);
    if (error) fail($sformatf("read %03h refused", address));
  endtask

  // REGISTER MAP
  localparam logic [11:0] ID = 12'h000;
  localparam logic [11:0] CONTROL = 12'h004;
  localparam logic [11:0] STATUS = 12'h008;
  localparam logic [11:0] SNAP_COUNT = 12'h00C;
  localparam logic [11:0] MISS_COUNT = 12'h010;
  localparam logic [11:0] MEMTEST_CONTROL = 12'h100;
  localparam logic [11:0] MEMTEST_STATUS = 12'h104;

  function automatic logic [11:0] word_address(int word);
    if (word == CFG_BACKGROUND) return 12'h020;
    if (word == CFG_CLIP) return 12'h024;
    if (word < CFG_WEIGHT) return 12'(12'h030 + 4 * (word - CFG_INSTANT));
    if (word < CFG_ORIGIN) return 12'(12'h040 + 4 * (word - CFG_WEIGHT));
    if (word < CFG_HPREV) return 12'(12'h050 + 4 * (word - CFG_ORIGIN));
    if (word < CFG_HCUR) return 12'(12'h080 + 4 * (word - CFG_HPREV));
    return 12'(12'h0C0 + 4 * (word - CFG_HCUR));
  endfunction

  // Register file model, kept by the testbench
  logic [CONFIG_WORDS-1:0][31:0] model_shadow;
  logic [CONFIG_WORDS-1:0][31:0] model_committed;

  function automatic logic is_mapped(logic [11:0] address);
    if (address[1:0] != 2'b00) return 1'b0;
    if (address <= 12'h01C) return 1'b1;
    if (address == MEMTEST_CONTROL || address == MEMTEST_STATUS) return 1'b1;
    for (int word = 0; word < CONFIG_WORDS; word++) begin
      if (address == word_address(word)) return 1'b1;
    end
    return 1'b0;
  endfunction

  function automatic logic [31:0] status_value(logic [3:0] flags);
    return {24'd0, flags, 1'b0, committed, commit_pending, !core_view_rst_n};
  endfunction

  task automatic check_shadow(string when);
    for (int word = 0; word < CONFIG_WORDS; word++) begin
      read_expect(word_address(word), model_shadow[word], 1'b0);
    end
    if (errors != 0) $display("  after %s", when);
  endtask

  task automatic wait_idle();
    int waited = 0;
    while (commit_pending) begin
      @(negedge pclk);
      waited++;
      if (waited > 100) begin
        fail("COMMIT_PENDING never clears");
        return;
      end
    end
  endtask

  task automatic boundary();
    @(negedge clk);
    field_start = 1'b1;
    @(negedge clk);
    field_start = 1'b0;
  endtask

  task automatic status_field(logic [INSTANCES-1:0][31:0] counts);
    int most = 0;
    for (int k = 0; k < INSTANCES; k++) if (counts[k] > most) most = counts[k];
    for (int i = 0; i < most; i++) begin
      @(negedge clk);
      for (int k = 0; k < INSTANCES; k++) sample_miss[k] = (i < counts[k]);
    end
    @(negedge clk);
    sample_miss = '0;
    snapshot = 1'b1;
    @(negedge clk);
    snapshot = 1'b0;
  endtask

  // TESTS
  task automatic test_reset_values();
    read_expect(ID, 32'h4D42_4501, 1'b0);
    read_expect(CONTROL, 32'd0, 1'b0);
    read_expect(STATUS, 32'd0, 1'b0);
    read_expect(SNAP_COUNT, 32'd0, 1'b0);
    for (int k = 0; k < INSTANCES; k++) read_expect(12'(MISS_COUNT + 4 * k), 32'd0, 1'b0);
    read_expect(MEMTEST_CONTROL, 32'd0, 1'b0);
    read_expect(MEMTEST_STATUS, 32'd0, 1'b0);
    model_shadow = CONFIG_RESET;
    check_shadow("reset");
    // The register map's reset values, typed in from the interface notes
    read_expect(12'h020, 32'h0408_0200, 1'b0);
    read_expect(12'h024, 32'h03FB_0004, 1'b0);
    read_expect(12'h03C, 32'h0000_C000, 1'b0);
    read_expect(12'h044, 32'h0000_0100, 1'b0);
    read_expect(12'h080, 32'h0001_0000, 1'b0);
    read_expect(12'h090, 32'h0001_0000, 1'b0);
    read_expect(12'h0A0, 32'h0001_0000, 1'b0);
    read_expect(12'h0C4, 32'h0000_0000, 1'b0);
  endtask

  task automatic test_address_space();
    // Reads of every byte address fail exactly where nothing is mapped
    for (int address = 0; address < 4096; address++) begin
      logic [31:0] read_data;
      logic        error;
      int          end_edge;
      access(1'b0, 12'(address), 32'd0, read_data, error, end_edge);
      if (error !== !is_mapped(12'(address))) fail($sformatf("read %03h: pslverr %b", address, error));
      if (error && read_data !== 32'd0) fail($sformatf("refused read %03h returned %h", address, read_data));
    end
    // Writes to unmapped, misaligned and read-only addresses fail and change nothing
    for (int address = 0; address < 4096; address += 1 + (address % 7)) begin
      if (!is_mapped(12'(address))) write_expect(12'(address), $urandom, 1'b1);
    end
    write_expect(ID, 32'hFFFF_FFFF, 1'b1);
    write_expect(SNAP_COUNT, 32'hFFFF_FFFF, 1'b1);
    for (int k = 0; k < INSTANCES; k++) write_expect(12'(MISS_COUNT + 4 * k), 32'hFFFF_FFFF, 1'b1);
    write_expect(MEMTEST_STATUS, 32'hFFFF_FFFF, 1'b1);
    for (int offset = 1; offset < 4; offset++) write_expect(MEMTEST_CONTROL | 12'(offset), 32'd1, 1'b1);
    for (int word = 0; word < CONFIG_WORDS; word++) begin
      for (int offset = 1; offset < 4; offset++) write_expect(word_address(word) | 12'(offset), 32'hFFFF_FFFF, 1'b1);
    end
    check_shadow("refused writes");
    read_expect(ID, 32'h4D42_4501, 1'b0);
    read_expect(SNAP_COUNT, 32'd0, 1'b0);
    read_expect(STATUS, status_value(4'b0000), 1'b0);
    read_expect(MEMTEST_STATUS, 32'd0, 1'b0);
    if (memtest_starts != 0) fail("a refused write started a memory test");
  endtask

  task automatic test_shadow_registers();
    logic [31:0] value;
    for (int pass = 0; pass < 4; pass++) begin
      for (int word = 0; word < CONFIG_WORDS; word++) begin
        case (pass)
          0: value = 32'hFFFF_FFFF;
          1: value = 32'h0000_0000;
          default: value = $urandom;
        endcase
        write_expect(word_address(word), value, 1'b0);
        model_shadow[word] = value & CONFIG_MASK[word * 32 +: 32];
      end
      check_shadow($sformatf("shadow pass %0d", pass));
    end
    // A write of 0 to CONTROL is accepted and does nothing
    write_expect(CONTROL, 32'hFFFF_FFFE, 1'b0);
    read_expect(STATUS, status_value(4'b0000), 1'b0);
    if (committed || commit_pending) fail("CONTROL write of 0 committed");
  endtask

  task automatic test_commit();
    logic [31:0] value;
    // Accepted commit, then refusals while it is pending. STATUS still shows
    // the commit pending after them, so both were judged while it was.
    write_expect(CONTROL, 32'd1, 1'b0);
    model_committed = model_shadow;
    write_expect(word_address(CFG_HPREV + 3), 32'h1234_5678, 1'b1);
    write_expect(CONTROL, 32'd1, 1'b1);
    read_value(STATUS, value);
    if (value[1] !== 1'b1) fail($sformatf("STATUS %h during a commit shows no COMMIT_PENDING", value));
    if (value[2] !== 1'b1) fail($sformatf("STATUS %h after a commit shows no COMMITTED", value));
    wait_idle();
    write_expect(CONTROL, 32'd0, 1'b0);
    check_shadow("refused shadow write");
    read_expect(STATUS, status_value(4'b0000), 1'b0);
    if (working === model_committed) fail("working set changed before the field boundary");
    boundary();
    #1;
    if (working !== model_committed) fail("committed set not applied at the boundary");

    // Writes after the commit are not applied until committed
    write_expect(word_address(CFG_HCUR + 1), 32'hCAFE_0001, 1'b0);
    model_shadow[CFG_HCUR + 1] = 32'hCAFE_0001;
    boundary();
    #1;
    if (working !== model_committed) fail("an uncommitted write reached the core");
  endtask

  task automatic test_core_reset();
    logic [31:0] value;
    // COMMIT is refused while rst_n is asserted, shadow writes are not
    @(negedge pclk);
    rst_n = 1'b0;
    read_value(STATUS, value);
    if (value[0] !== 1'b1) fail($sformatf("STATUS %h in core reset", value));
    write_expect(CONTROL, 32'd1, 1'b1);
    write_expect(word_address(CFG_WEIGHT), 32'h0000_0321, 1'b0);
    model_shadow[CFG_WEIGHT] = 32'h0000_0321;
    #200;
    rst_n = 1'b1;
    // The core is on reset values until the repeat of the last committed set
    #1;
    if (working !== CONFIG_RESET) fail("core reset did not clear the working set");
    wait (core_view_rst_n);
    wait_idle();
    boundary();
    #1;
    if (working !== model_committed) fail("the last committed set was not repeated after a core reset");
    read_expect(STATUS, status_value(4'b0000) | 32'h4, 1'b0);

    // COMMIT in the first cycle after STATUS shows the core out of reset
    @(negedge pclk);
    rst_n = 1'b0;
    #200;
    rst_n = 1'b1;
    wait (core_view_rst_n);
    @(negedge pclk);
    while (commit_pending) @(negedge pclk);
    write_expect(CONTROL, 32'd1, 1'b0);
    model_committed = model_shadow;
    wait_idle();
    boundary();
    #1;
    if (working !== model_committed) fail("commit right after a core reset not applied");
  endtask

  task automatic test_apb_reset();
    logic [31:0] read_data;
    logic        error;
    int          end_edge;
    int          release_edge;
    logic [CONFIG_WORDS-1:0][31:0] core_set;
    core_set = working;

    // pready falls with presetn and rises at the second rising edge after
    @(negedge pclk);
    #3;
    presetn = 1'b0;
    #1;
    if (pready !== 1'b0) fail("pready high during presetn");
    #196;
    presetn = 1'b1;
    release_edge = edge_count;
    while (!pready) @(posedge pclk or pready);
    if (edge_count - release_edge != 2) fail($sformatf("pready rose %0d edges after presetn", edge_count - release_edge));
    // The shadow set is back at reset values, the core keeps its set
    model_shadow = CONFIG_RESET;
    check_shadow("presetn");
    read_expect(STATUS, 32'd0, 1'b0);
    if (working !== core_set) fail("presetn changed the core's working set");
    boundary();
    #1;
    if (working !== core_set) fail("presetn caused a repeat");

    // A transfer waiting through presetn completes normally after it
    @(negedge pclk);
    presetn = 1'b0;
    fork
      begin
        access(1'b1, word_address(CFG_CLIP), 32'h0123_0045, read_data, error, end_edge);
        if (error) fail("write waiting through presetn refused");
        access(1'b0, ID, 32'd0, read_data, error, end_edge);
        if (error || read_data !== 32'h4D42_4501) fail("read in the first cycle after presetn");
      end
      begin
        #200;
        presetn = 1'b1;
      end
    join
    model_shadow = CONFIG_RESET;
    model_shadow[CFG_CLIP] = 32'h0123_0045;
    check_shadow("write through presetn");
  endtask

  task automatic test_status();
    logic [INSTANCES-1:0][31:0] counts;
    logic [31:0] value;
    logic [31:0] snaps;
    int          end_edge;
    logic        error;
    int          same_edge_clears;
    int          same_edge_set_clears;
    int          same_edge_reads;

    counts = {32'd7, 32'd0, 32'd2, 32'd0};
    read_value(SNAP_COUNT, snaps);
    status_field(counts);
    repeat (8) @(negedge pclk);
    read_expect(SNAP_COUNT, snaps + 1, 1'b0);
    for (int k = 0; k < INSTANCES; k++) read_expect(12'(MISS_COUNT + 4 * k), counts[k], 1'b0);
    read_expect(STATUS, status_value(4'b1010), 1'b0);
    write_expect(STATUS, 32'h0000_0020, 1'b0);
    read_expect(STATUS, status_value(4'b1000), 1'b0);
    write_expect(STATUS, 32'h0000_00FF, 1'b0);
    read_expect(STATUS, status_value(4'b0000), 1'b0);

    // W1C against a landing snapshot, and a read against one, at every offset.
    // The W1C meets the snapshot once with MISS_FLAG0 clear and once with it
    // set by an earlier snapshot. Each must meet a snapshot on the edge that
    // decides it at least once.
    same_edge_clears = 0;
    same_edge_set_clears = 0;
    same_edge_reads = 0;
    for (int offset = 0; offset < 12; offset++) begin
      logic [31:0] read_data;
      counts = {32'd1, 32'd1, 32'd1, 32'd1};
      for (int set_before = 0; set_before < 2; set_before++) begin
        string earlier;
        earlier = set_before == 1 ? "set" : "clear";
        if (set_before == 1) begin
          status_field(counts);
          repeat (8) @(negedge pclk);
          read_expect(STATUS, status_value(4'b1111), 1'b0);
        end
        read_value(SNAP_COUNT, snaps);
        land_edge = -1;
        fork
          status_field(counts);
          begin
            repeat (offset) @(negedge pclk);
            access(1'b1, STATUS, 32'h0000_0010, read_data, error, end_edge);
          end
        join
        repeat (8) @(negedge pclk);
        read_value(STATUS, value);
        if (land_edge < 0) fail("snapshot did not land");
        // The clear is judged at the edge that ends the setup cycle
        if (land_edge == end_edge - 1) begin
          if (set_before == 1) same_edge_set_clears++;
          else same_edge_clears++;
        end
        if (value[4] !== (land_edge >= end_edge - 1)) begin
          fail($sformatf("W1C ending at edge %0d, snapshot at %0d, flag %s before: flag %b", end_edge, land_edge,
                         earlier, value[4]));
        end
        write_expect(STATUS, 32'h0000_00F0, 1'b0);
      end

      read_value(SNAP_COUNT, snaps);
      land_edge = -1;
      fork
        status_field(counts);
        begin
          repeat (offset) @(negedge pclk);
          access(1'b0, SNAP_COUNT, 32'd0, read_data, error, end_edge);
        end
      join
      repeat (8) @(negedge pclk);
      // The response is taken at the edge that ends the setup cycle
      if (land_edge == end_edge - 1) same_edge_reads++;
      if (read_data !== ((land_edge < end_edge - 1) ? snaps + 1 : snaps)) begin
        fail($sformatf("read ending at edge %0d, snapshot at %0d: SNAP_COUNT %0d", end_edge, land_edge, read_data));
      end
      write_expect(STATUS, 32'h0000_00F0, 1'b0);
    end
    if (same_edge_clears == 0) fail("no W1C met a landing snapshot on its edge");
    if (same_edge_set_clears == 0) fail("no W1C of a set flag met a landing snapshot on its edge");
    if (same_edge_reads == 0) fail("no read met a landing snapshot on its edge");
  endtask

  // MEMORY TEST
  // START, a second START refused while BUSY, DONE with the flags of every
  // instance, BUSY clearing after DONE, DONE cleared by the next START, and
  // START refused in a core reset
  task automatic memtest_wait(output logic [31:0] value, input int bit_index, input logic level);
    for (int poll = 0; poll < 200; poll++) begin
      read_value(MEMTEST_STATUS, value);
      if (value[bit_index] === level) return;
    end
    fail($sformatf("MEMTEST_STATUS bit %0d never read %b, last %h", bit_index, level, value));
  endtask

  task automatic test_memtest();
    logic [31:0] value;
    int          starts;
    starts = memtest_starts;
    write_expect(MEMTEST_CONTROL, 32'hFFFF_FFFE, 1'b0);
    repeat (10) @(negedge pclk);
    if (memtest_starts != starts || fill_hold) fail("a write of 0 to START started a memory test");
    read_expect(MEMTEST_CONTROL, 32'd0, 1'b0);

    for (int run = 0; run < 2; run++) begin
      fail_pattern = (run == 0) ? 16'hA05C : 16'h0000;
      write_expect(MEMTEST_CONTROL, 32'd1, 1'b0);
      read_value(MEMTEST_STATUS, value);
      if (value[1:0] !== 2'b01) fail($sformatf("MEMTEST_STATUS %h right after START", value));
      write_expect(MEMTEST_CONTROL, 32'd1, 1'b1);
      wait (fill_hold);
      memtest_wait(value, 1, 1'b1);
      if (value[0] !== 1'b1) fail($sformatf("MEMTEST_STATUS %h: BUSY low when DONE rose", value));
      if (value[31:16] !== fail_pattern) fail($sformatf("FAIL %h, expected %h", value[31:16], fail_pattern));
      if (value[15:2] !== '0) fail($sformatf("MEMTEST_STATUS %h: unused bits set", value));
      if (fill_hold) fail("fill_hold high after DONE");
      memtest_wait(value, 0, 1'b0);
      if (value !== {fail_pattern, 16'h0002}) fail($sformatf("MEMTEST_STATUS %h after BUSY cleared", value));
      if (memtest_starts != starts + run + 1) fail($sformatf("%0d mt_start pulses", memtest_starts - starts));
    end

    @(negedge pclk);
    rst_n = 1'b0;
    wait (!core_view_rst_n);
    write_expect(MEMTEST_CONTROL, 32'd1, 1'b1);
    #200;
    rst_n = 1'b1;
    wait (core_view_rst_n);
    read_expect(MEMTEST_STATUS, 32'h0000_0002, 1'b0);
    if (memtest_starts != starts + 2) fail("START in a core reset started a memory test");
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
    #1;
    rst_n = 1'b0;
    presetn = 1'b0;
    #($urandom_range(20));
    #200;
    rst_n = 1'b1;
    presetn = 1'b1;
    wait (pready && core_view_rst_n);

    test_reset_values();
    test_address_space();
    test_shadow_registers();
    test_commit();
    test_core_reset();
    test_apb_reset();
    test_status();
    test_memtest();

    if (errors == 0) begin
      $display("PASS tb_apb: %0d accesses", accesses);
      $finish;
    end else begin
      $fatal(1, "FAIL tb_apb: %0d errors", errors);
    end
  end

endmodule
