`timescale 1ns/1ps

// Testbench of babbitt_mbe in test mode, which sees the bank capture registers through the pixel output.
module babbitt_mbe_test_mode_tb;

  // FIGURES OF THE SPECIFICATION
  localparam int LATENCY = 26;
  localparam int RESET_PCLK_PERIODS = 10;
  localparam int RESET_CLK_CYCLES = 28;
  localparam int VS_TO_DE = 1024;             // rt_vs to the first rt_de, at least 512
  localparam int TAIL = 1024;                 // last rt_de to the next rt_vs, for 2,048 cycles of blanking in all
  localparam int DRAIN = LATENCY + 8;         // cycles after the last rt_de before a fill beat, so no bypass is hit

  // SIZES OF THE CASE FILES
  localparam int PASSES = 8;
  localparam int BEATS = 3;
  localparam int WIDTH = 32;
  localparam int HEIGHT = 32;
  localparam int PIXELS = WIDTH * HEIGHT;
  localparam int QUEUE = 64;

  // REGISTERS
  localparam logic [11:0] CONTROL = 12'h004;
  localparam logic [11:0] STATUS = 12'h008;
  localparam logic [11:0] CLIP = 12'h024;
  localparam logic [11:0] WEIGHT = 12'h040;

  // PORTS
  logic clk;
  logic rst_n;
  logic pclk;
  logic presetn;
  logic scan_en;
  logic test_mode;
  logic [mbe_pkg::TOP_CHAINS-1:0] scan_in;
  logic [mbe_pkg::TOP_CHAINS-1:0] scan_out;
  logic fill_valid;
  logic fill_ready;
  logic [119:0] fill_pix;
  logic [7:0] fill_addr;
  logic [1:0] fill_inst;
  logic rt_vs;
  logic rt_hs;
  logic rt_de;
  logic px_valid;
  logic [29:0] px_data;
  logic apb_psel;
  logic apb_penable;
  logic apb_pwrite;
  logic [11:0] apb_paddr;
  logic [31:0] apb_pwdata;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;

  babbitt_mbe dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .pclk        (pclk),
    .presetn     (presetn),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out),
    .fill_valid  (fill_valid),
    .fill_ready  (fill_ready),
    .fill_pix    (fill_pix),
    .fill_addr   (fill_addr),
    .fill_inst   (fill_inst),
    .rt_vs       (rt_vs),
    .rt_hs       (rt_hs),
    .rt_de       (rt_de),
    .px_valid    (px_valid),
    .px_data     (px_data),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr)
  );

  // CASE FILES
  // Weights: a header {height, width, beats, passes}, then w3 to w0 of each pass in 12 bits each.
  // Beats: {instance, address, quad}. Expected: {checked, bank, pixel} of each pixel of each pass.
  logic [47:0] weight_memory [0:PASSES];
  logic [129:0] beat_memory [0:PASSES*BEATS-1];
  logic [32:0] expected_memory [0:PASSES*PIXELS-1];
  logic [31:0] header_memory [0:3];

  // REPORTING
  string test;
  longint cycle;
  int errors;
  int reported;
  int report_limit;

  task automatic fail(input string text);
    errors++;
    if (reported < report_limit) begin
      $display("ERROR at %0.3f ns, clk cycle %0d: %s", $realtime, cycle, text);
      reported++;
    end
  endtask

  // CLOCKS
  real clk_half;
  localparam real PCLK_HALF = 10.0;
  localparam real PCLK_PHASE = 3.1;

  initial begin
    real period;
    clk = 1'b0;
    period = 7.2727;
    if ($value$plusargs("period_ns=%f", period)) begin
    end
    clk_half = $floor(period * 500.0 + 0.5) / 1000.0;
    forever #(clk_half) clk = ~clk;
  end

  initial begin
    pclk = 1'b0;
    #(PCLK_PHASE);
    forever #(PCLK_HALF) pclk = ~pclk;
  end

  // Resets change only where both clocks are at least 0.4 ns from an edge, so that the cycle of every reset edge
  // is known.
  task automatic to_quiet_time();
    real clk_phase;
    real pclk_phase;
    for (int step = 0; step < 400; step++) begin
      clk_phase = $realtime - $floor($realtime / clk_half + 1.0e-9) * clk_half;
      pclk_phase = ($realtime - PCLK_PHASE) - $floor(($realtime - PCLK_PHASE) / PCLK_HALF + 1.0e-9) * PCLK_HALF;
      if (clk_phase > 0.4 && clk_phase < clk_half - 0.4 && pclk_phase > 0.4 && pclk_phase < PCLK_HALF - 0.4)
        return;
      #0.25;
    end
    fail("bench: no quiet time between the clock edges");
  endtask

  // RANDOM IDLE DATA
  // The fill bus carries random data while fill_valid is low, which no register may take.
  logic [31:0] random_state;

  function automatic logic [31:0] next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  // PIXEL QUEUE
  longint queue_cycle [0:QUEUE-1];
  int queue_pass [0:QUEUE-1];
  int queue_index [0:QUEUE-1];
  int queue_head;
  int queue_tail;

  // CAPTURE REGISTERS SEEN
  logic [29:0] seen_zero [0:3][0:3];
  logic [29:0] seen_one [0:3][0:3];
  int pixels_checked;
  int pixels_out;
  logic [29:0] last_pixel;

  // Each pass puts full weight on one instance, so its pixels show that instance's capture registers.
  function automatic int observed_instance(int pass);
    for (int k = 0; k < 4; k++)
      if (weight_memory[pass + 1][12 * k +: 12] == 12'd1024)
        return k;
    return -1;
  endfunction

  task automatic check_pixel(int pass, int index, logic [29:0] actual);
    logic [32:0] entry;
    int k;
    int bank;
    entry = expected_memory[pass * PIXELS + index];
    pixels_out++;
    if (!entry[32])
      return;
    k = observed_instance(pass);
    bank = int'(entry[31:30]);
    pixels_checked++;
    if (actual !== entry[29:0]) begin
      fail($sformatf("pass %0d pixel (%0d, %0d): instance %0d bank %0d expected %h, got %h", pass, index % WIDTH,
                     index / WIDTH, k, bank, entry[29:0], actual));
      return;
    end
    seen_zero[k][bank] |= ~actual;
    seen_one[k][bank] |= actual;
  endtask

  // Outputs are judged only once the power-up reset has acted.
  bit reset_seen;

  task automatic observe();
    int latency;
    if (!reset_seen)
      return;
    if (px_valid === 1'b1) begin
      if (queue_head == queue_tail) begin
        fail($sformatf("px_valid with no rt_de waiting, px_data %h", px_data));
      end else begin
        latency = int'(cycle - queue_cycle[queue_head % QUEUE]);
        if (latency != LATENCY)
          fail($sformatf("pixel of the rt_de in cycle %0d came %0d cycles later", queue_cycle[queue_head % QUEUE],
                         latency));
        check_pixel(queue_pass[queue_head % QUEUE], queue_index[queue_head % QUEUE], px_data);
        queue_head++;
      end
      last_pixel = px_data;
    end else begin
      if (px_valid !== 1'b0)
        fail("px_valid is unknown");
      if (rst_n === 1'b1 && px_data !== last_pixel)
        fail($sformatf("px_data changed from %h to %h while px_valid is low", last_pixel, px_data));
      if (queue_head != queue_tail && cycle > queue_cycle[queue_head % QUEUE] + LATENCY + 3) begin
        fail($sformatf("no pixel for the rt_de in cycle %0d", queue_cycle[queue_head % QUEUE]));
        queue_head++;
      end
    end
  endtask

  // RASTER
  // One field of WIDTH x HEIGHT pixels with no horizontal blanking, rt_hs with the first rt_de of each line.
  bit field_on;
  int field_pass;
  longint vs_cycle;
  longint first_de;
  longint last_de;

  task automatic drive_raster();
    longint offset;
    rt_vs = 1'b0;
    rt_hs = 1'b0;
    rt_de = 1'b0;
    if (!field_on)
      return;
    if (cycle == vs_cycle)
      rt_vs = 1'b1;
    offset = cycle - first_de;
    if (offset < 0 || offset >= PIXELS)
      return;
    rt_hs = offset % WIDTH == 0;
    rt_de = 1'b1;
    if (fill_ready !== 1'b1)
      fail("fill_ready is low during the raster");
    if (queue_tail - queue_head >= QUEUE)
      fail("bench: pixel queue overflow");
    queue_cycle[queue_tail % QUEUE] = cycle;
    queue_pass[queue_tail % QUEUE] = field_pass;
    queue_index[queue_tail % QUEUE] = int'(offset);
    queue_tail++;
    if (offset == PIXELS - 1) begin
      last_de = cycle;
      field_on = 1'b0;
    end
  endtask

  // FILLS
  int beat_next;
  int beat_last;

  task automatic drive_fill();
    logic [129:0] beat;
    fill_valid = 1'b0;
    fill_inst = 2'(next_random());
    fill_addr = 8'(next_random());
    fill_pix = {next_random(), next_random(), next_random(), next_random()};
    if (beat_next >= beat_last)
      return;
    beat = beat_memory[beat_next];
    fill_valid = 1'b1;
    fill_inst = beat[129:128];
    fill_addr = beat[127:120];
    fill_pix = beat[119:0];
    if (fill_ready !== 1'b1)
      fail("fill_ready is low for a fill beat");
    beat_next++;
  endtask

  always @(negedge clk) begin
    cycle++;
    observe();
    drive_raster();
    drive_fill();
  end

  // APB MASTER
  // Signals change at the falling pclk edge. prdata and pslverr are registered at the end of the setup cycle and
  // are taken in the access cycle once pready is high.
  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                            output logic [31:0] read_data, output bit error);
    @(negedge pclk);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = data;
    @(negedge pclk);
    apb_penable = 1'b1;
    for (int n = 0; apb_pready !== 1'b1; n++) begin
      if (n > 100) begin
        fail($sformatf("APB access to %h never completed", address));
        break;
      end
      @(negedge pclk);
    end
    read_data = apb_prdata;
    error = apb_pslverr;
    @(negedge pclk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  task automatic apb_write(logic [11:0] address, logic [31:0] data);
    logic [31:0] unused;
    bit error;
    apb_access(1'b1, address, data, unused, error);
    if (error)
      fail($sformatf("write of %h to %h gave PSLVERR", data, address));
  endtask

  // The weights and the open clip limits of a pass apply at its rt_vs, which waits for COMMIT_PENDING to clear.
  task automatic commit_pass(int pass);
    logic [31:0] data;
    bit error;
    apb_write(CLIP, {6'd0, 10'd1023, 6'd0, 10'd0});
    for (int k = 0; k < 4; k++)
      apb_write(WEIGHT + 12'(4 * k), {20'd0, weight_memory[pass + 1][12 * k +: 12]});
    apb_write(CONTROL, 32'd1);
    for (int n = 0; n < 100; n++) begin
      apb_access(1'b0, STATUS, 32'd0, data, error);
      if (!error && !data[1] && !data[0])
        return;
    end
    fail("COMMIT_PENDING never cleared");
  endtask

  // PASSES
  task automatic wait_cycle(longint absolute);
    wait (cycle >= absolute);
  endtask

  task automatic run_pass(int pass);
    if (pass > 0)
      wait_cycle(last_de + DRAIN);
    beat_last = (pass + 1) * BEATS;
    wait (beat_next == beat_last);
    commit_pass(pass);
    if (pass > 0)
      wait_cycle(last_de + TAIL - 2);
    @(negedge clk);
    field_pass = pass;
    vs_cycle = cycle + 1;
    first_de = vs_cycle + VS_TO_DE;
    field_on = 1'b1;
    wait (!field_on);
  endtask

  task automatic power_up();
    rst_n = 1'b0;
    presetn = 1'b0;
    reset_seen = 1'b1;
    repeat (RESET_PCLK_PERIODS + 2) @(posedge pclk);
    to_quiet_time();
    presetn = 1'b1;
    rst_n = 1'b1;
    repeat (4) @(negedge clk);
    if (fill_ready !== 1'b1)
      fail("fill_ready is low after rst_n rose in test mode");
  endtask

  task automatic finish_run();
    int both;
    wait_cycle(last_de + LATENCY + 4);
    if (queue_head != queue_tail)
      fail($sformatf("%0d pixels never came out", queue_tail - queue_head));
    both = 0;
    for (int k = 0; k < 4; k++)
      for (int bank = 0; bank < 4; bank++)
        for (int bit_index = 0; bit_index < 30; bit_index++) begin
          if (seen_zero[k][bank][bit_index] && seen_one[k][bank][bit_index])
            both++;
          else
            fail($sformatf("capture register bit %0d of instance %0d bank %0d was not seen at %s", bit_index, k,
                           bank, seen_zero[k][bank][bit_index] ? "1" : "0"));
        end
    $display("run %s: %0d pixels out, %0d checked, %0d of 480 capture registers seen at 0 and at 1", test, pixels_out,
             pixels_checked, both);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", errors);
    $finish;
  endtask

  // RUN
  // test_mode is high and scan_en low from the start, as in the capture cycles of a scan test. Both resets start
  // released and fall after 100 ns, so that flops behind stopped clock gates are reset too.
  initial begin
    test_mode = 1'b1;
    scan_en = 1'b0;
    scan_in = '0;
    rst_n = 1'b1;
    presetn = 1'b1;
    rt_vs = 1'b0;
    rt_hs = 1'b0;
    rt_de = 1'b0;
    fill_valid = 1'b0;
    fill_pix = '0;
    fill_addr = '0;
    fill_inst = '0;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = '0;
    apb_pwdata = '0;
    cycle = 0;
    reset_seen = 1'b0;
    errors = 0;
    reported = 0;
    queue_head = 0;
    queue_tail = 0;
    pixels_checked = 0;
    pixels_out = 0;
    last_pixel = '0;
    field_on = 1'b0;
    field_pass = 0;
    vs_cycle = -1;
    first_de = -1;
    last_de = 0;
    beat_next = 0;
    beat_last = 0;
    random_state = 32'h1357_9BDF;
    for (int k = 0; k < 4; k++)
      for (int bank = 0; bank < 4; bank++) begin
        seen_zero[k][bank] = '0;
        seen_one[k][bank] = '0;
      end
    if (!$value$plusargs("test=%s", test))
      test = "test_mode";
    if (!$value$plusargs("report=%d", report_limit))
      report_limit = 40;

    $readmemh("tests/cases/header.hex", header_memory);
    $readmemh("tests/cases/test_mode_weights.hex", weight_memory);
    $readmemh("tests/cases/test_mode_beats.hex", beat_memory);
    $readmemh("tests/cases/test_mode_expected.hex", expected_memory);
    if (header_memory[0] !== 32'(mbe_pkg::RECIP_BITS))
      fail($sformatf("the cases were generated for RECIP_BITS %0d, the package has %0d: run tests/cases/generate.py",
                     header_memory[0], mbe_pkg::RECIP_BITS));
    if (weight_memory[0] !== {16'd0, 8'(HEIGHT), 8'(WIDTH), 8'(BEATS), 8'(PASSES)})
      fail($sformatf("tests/cases/test_mode_weights.hex has the header %h, not the bench's sizes", weight_memory[0]));
    for (int pass = 0; pass < PASSES; pass++)
      if (observed_instance(pass) < 0)
        fail($sformatf("pass %0d puts full weight on no instance", pass));
    if (test != "test_mode")
      fail($sformatf("unknown test %s", test));

    #100;
    to_quiet_time();
    if (errors == 0) begin
      power_up();
      for (int pass = 0; pass < PASSES; pass++)
        run_pass(pass);
    end
    finish_run();
  end

  // WATCHDOG
  initial begin
    real limit;
    if (!$value$plusargs("limit_us=%f", limit))
      limit = 400.0;
    #(limit * 1000.0);
    $display("ERROR the run did not end within %0.0f us", limit);
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
