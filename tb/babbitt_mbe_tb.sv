`timescale 1ns/1ps

// Self-checking testbench of babbitt_mbe, driven and judged by the model's cases.
module babbitt_mbe_tb;

  // FIGURES OF THE SPECIFICATION
  localparam int LATENCY = 26;
  localparam int RESET_PCLK_PERIODS = 10;
  localparam int RESET_CLK_CYCLES = 28;
  localparam real COMMIT_LEAD_NS = 1000.0;    // a commit this far ahead of rt_vs applies at that boundary
  localparam int STATUS_SETTLE = 150;         // cycles from rt_vs by which the snapshot has reached pclk

  // The snapshot is taken as the boundary passes stage 23. A core reset that falls this many cycles or more after
  // rt_vs may find it taken, so the bench then accepts the snapshot or its loss.
  localparam int SNAPSHOT_EARLIEST = 20;
  localparam int READY_DELAY_MOST = 4;        // clk edges from rst_n release to fill_ready
  localparam int LEAD_PIXELS = 24;            // rt_de before the first rt_vs of the resets runs
  localparam int MEMTEST_OPERATIONS = 5120;   // two passes of March C- on 256 words
  localparam int MBIST_CYCLES = 5136;         // fill_ready low for a test on an idle block
  localparam real START_TO_READY_NS = 4 * 20.0 + 3 * 7.2727;   // START's access cycle to fill_ready falling
  localparam logic [15:0] FAULTY_BANKS = 16'h8421;   // bank k of instance k in FAIL

  // SIZES OF THE CASE FILES
  localparam int MAX_FIELDS = 64;
  localparam int MAX_EXPECTED = 32768;
  localparam int MAX_FILLS = 32768;
  localparam int MAX_IMAGES = 16;
  localparam int MAX_SETS = 64;
  localparam int SET_WORDS = 32;
  localparam int NONE = 255;
  localparam int RELOAD_RING = 2048;
  localparam int PIXEL_QUEUE = 256;
  localparam int APB_RING = 256;
  localparam int STATES = 16;

  // REGISTERS
  localparam logic [11:0] ID = 12'h000;
  localparam logic [11:0] CONTROL = 12'h004;
  localparam logic [11:0] STATUS = 12'h008;
  localparam logic [11:0] SNAP_COUNT = 12'h00C;
  localparam logic [11:0] MISS_COUNT = 12'h010;
  localparam logic [11:0] BACKGROUND = 12'h020;
  localparam logic [11:0] CLIP = 12'h024;
  localparam logic [11:0] MEMTEST_CONTROL = 12'h100;
  localparam logic [11:0] MEMTEST_STATUS = 12'h104;
  localparam logic [31:0] ID_VALUE = 32'h4D42_4501;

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
  logic [159:0] field_memory [0:MAX_FIELDS];
  logic [31:0] candidate_memory [0:4*MAX_FIELDS-1];
  logic [35:0] expected_memory [0:MAX_EXPECTED-1];
  logic [55:0] fill_memory [0:MAX_FILLS-1];
  logic [119:0] tile_memory [0:MAX_IMAGES*256-1];
  logic [31:0] set_memory [0:MAX_SETS*SET_WORDS-1];
  logic [31:0] header_memory [0:3];

  string test;
  int seed;
  int seeds;
  int field_count;
  int fill_count;
  int errors;
  int reported;
  int report_limit;
  logic [29:0] all_missed;

  function automatic int field_width(int f);
    return int'(field_memory[f + 1][7:0]);
  endfunction

  function automatic int field_height(int f);
    return int'({field_memory[f + 1][127:120], field_memory[f + 1][15:8]});
  endfunction

  function automatic int field_hblank(int f);
    return int'(field_memory[f + 1][23:16]);
  endfunction

  function automatic int field_lead(int f);
    return int'(field_memory[f + 1][31:24]);
  endfunction

  function automatic int field_vpre(int f);
    return int'(field_memory[f + 1][47:32]);
  endfunction

  function automatic int field_tail(int f);
    return int'(field_memory[f + 1][63:48]);
  endfunction

  function automatic int field_set(int f);
    return int'(field_memory[f + 1][71:64]);
  endfunction

  function automatic int field_image(int f, int k);
    return int'(field_memory[f + 1][72 + 8 * k +: 8]);
  endfunction

  function automatic int field_first_address(int f);
    return int'(field_memory[f + 1][111:104]);
  endfunction

  function automatic longint field_start(int f);
    return longint'(field_memory[f + 1][159:128]);
  endfunction

  function automatic longint field_end(int f);
    return field_start(f) + field_vpre(f) + (field_height(f) - 1) * (field_width(f) + field_hblank(f)) + field_width(f) - 1;
  endfunction

  function automatic int slot_set(int f, int slot);
    return candidate_memory[4 * f + slot] == 32'hFFFF_FFFF ? -1 : int'(candidate_memory[4 * f + slot][31:24]);
  endfunction

  function automatic int slot_base(int f, int slot);
    return int'(candidate_memory[4 * f + slot][22:0]);
  endfunction

  // A slot with bit 23 set gives one value for every pixel of its field, written once.
  function automatic logic [35:0] expected_entry(int f, int slot, int index);
    return expected_memory[slot_base(f, slot) + (candidate_memory[4 * f + slot][23] ? 0 : index)];
  endfunction

  // REPORTING
  longint cycle;
  int pixels_before;
  int releases_before;
  int checks_before;
  int status_before;

  task automatic fail(input string text);
    errors++;
    if (reported < report_limit) begin
      $display("ERROR at %0.3f ns, clk cycle %0d: %s", $realtime, cycle, text);
      reported++;
    end
  endtask

  // CLOCKS
  // Half periods are whole picoseconds, so that the edges fall where the bench computes them. While clocks_stopped
  // is set both clocks stay low, and they start again at their next rising edge in the original phase.
  real clk_half;
  real pclk_half;
  bit clocks_stopped;
  bit clk_level;
  bit pclk_level;
  localparam real PCLK_PHASE = 3.1;

  initial begin
    real period;
    clk = 1'b0;
    clk_level = 1'b0;
    clocks_stopped = 1'b0;
    period = 7.2727;
    if ($value$plusargs("period_ns=%f", period)) begin
    end
    clk_half = $floor(period * 500.0 + 0.5) / 1000.0;
    forever begin
      #(clk_half);
      clk_level = ~clk_level;
      clk = clk_level && !clocks_stopped;
    end
  end

  initial begin
    pclk = 1'b0;
    pclk_level = 1'b0;
    pclk_half = 10.0;
    #(PCLK_PHASE);
    forever begin
      #(pclk_half);
      pclk_level = ~pclk_level;
      pclk = pclk_level && !clocks_stopped;
    end
  end

  // Resets change only where both clocks are at least 0.4 ns from an edge, so that the cycle of every reset edge
  // is known.
  task automatic to_quiet_time();
    real clk_phase;
    real pclk_phase;
    for (int step = 0; step < 400; step++) begin
      clk_phase = $realtime - $floor($realtime / clk_half + 1.0e-9) * clk_half;
      pclk_phase = ($realtime - PCLK_PHASE) - $floor(($realtime - PCLK_PHASE) / pclk_half + 1.0e-9) * pclk_half;
      if (clk_phase > 0.4 && clk_phase < clk_half - 0.4 && pclk_phase > 0.4 && pclk_phase < pclk_half - 0.4)
        return;
      #0.25;
    end
    fail("bench: no quiet time between the clock edges");
  endtask

  // RANDOM NUMBERS
  // The bench keeps its own generators, so that a run repeats whatever seed the simulator takes. Idle bus data comes
  // from a second one, so that the sequence's choices do not depend on how many cycles it waited.
  logic [31:0] random_state;
  logic [31:0] noise_state;

  function automatic int unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int unsigned next_noise();
    noise_state ^= noise_state << 13;
    noise_state ^= noise_state >> 17;
    noise_state ^= noise_state << 5;
    return noise_state;
  endfunction

  function automatic int random_below(int limit);
    return int'(next_random() % limit);
  endfunction

  // SET TRACKING
  // The core applies at its next field boundary either the settled set or one still on its way, which is certain to
  // arrive from coming_sure on, or may have been lost to presetn.
  int settled_set;
  int coming_set;
  bit coming_certain;
  real coming_sure;
  int transfer_set;
  bit committed_flag;
  bit commit_pending;
  int core_resets;
  int apb_resets;
  int commit_resets;
  longint apb_reset_cycle;

  // PIXEL QUEUE
  longint queue_cycle [0:PIXEL_QUEUE-1];
  int queue_field [0:PIXEL_QUEUE-1];
  int queue_index [0:PIXEL_QUEUE-1];
  bit queue_missed [0:PIXEL_QUEUE-1];
  int queue_head;
  int queue_tail;

  // FIELD STATE
  int field_alive [0:MAX_FIELDS];
  longint field_vs_cycle [0:MAX_FIELDS];
  real field_vs_time [0:MAX_FIELDS];
  bit field_accepted [0:MAX_FIELDS];
  int field_checked [0:MAX_FIELDS];
  longint field_first_out [0:MAX_FIELDS];
  longint field_last_out [0:MAX_FIELDS];
  int field_outputs [0:MAX_FIELDS];
  int boundaries;
  int last_boundary_field;

  // STATUS INTERVAL
  // Misses since the last snapshot, for each candidate set of the interval's field, or of pixels after a core reset.
  int interval_field;
  int interval_missed;
  int interval_counts [0:3][0:3];
  bit marker_pending;
  longint marker_cycle;
  longint marker_boundary;

  typedef struct {
    int kind;                  // 0 snapshot, 1 presetn, 2 W1C
    longint boundary;          // clk cycle of the snapshot's rt_vs
    bit maybe;                 // a reset may have lost the snapshot
    int options;
    logic [127:0] counts [0:3];
    logic [3:0] mask;
  } status_event_t;

  status_event_t status_events[$];

  // RASTER AND FILL STATE
  longint start_cycle;
  bit raster_on;
  bit raster_done;
  int lead_left;
  int raster_field;
  longint next_vs;
  longint first_de;
  int stop_field;
  bit core_missing;
  bit ready_seen;
  int ready_delay;
  longint ready_cycle;
  longint release_cycle;
  logic [29:0] last_pixel;
  int latency_min;
  int latency_max;
  int pixels_checked;
  bit fills_played;
  int fill_next;
  int reload_instance [0:RELOAD_RING-1];
  int reload_address [0:RELOAD_RING-1];
  int reload_image [0:RELOAD_RING-1];
  int reload_head;
  int reload_tail;
  longint reload_start;
  int reload_field;
  int loaded_image [0:3];
  longint taken_cycle [0:7];
  int taken_instance [0:7];
  int taken_address [0:7];
  int taken_image [0:7];
  int taken_count;
  bit beat_on;
  bit beat_from_file;
  int beat_instance;
  int beat_address;
  int beat_image;
  bit beat_inverted;                // reload beats carry the complement of their tile's words

  // MEMORY TEST STATE
  // The raster schedule can be held in a vertical blanking, where the bench
  // then drives probe strobes while fill_ready is low.
  bit memtest_open;                 // a START was sent and its test has not been judged
  bit memtest_low;
  int memtest_lows;                 // periods of fill_ready low since the START
  longint memtest_fall_cycle;
  longint memtest_rise_cycle;
  real memtest_fall_time;
  int mbist_cycles;
  int memtests;
  logic [15:0] fail_shown;          // FAIL of the last result, held until presetn
  bit raster_hold;
  int probe_cycle;
  int probe_pixels;
  int probe_boundaries;

  // PIXEL CHECKS
  task automatic queue_pixel(int f, int index, bit missed);
    if (queue_tail - queue_head >= PIXEL_QUEUE) begin
      fail("bench: pixel queue overflow");
      return;
    end
    queue_cycle[queue_tail % PIXEL_QUEUE] = cycle;
    queue_field[queue_tail % PIXEL_QUEUE] = f;
    queue_index[queue_tail % PIXEL_QUEUE] = index;
    queue_missed[queue_tail % PIXEL_QUEUE] = missed;
    queue_tail++;
  endtask

  task automatic check_pixel(int f, int index, bit missed, logic [29:0] actual);
    int alive;
    int kept;
    logic [35:0] entry;
    pixels_checked++;
    if (missed) begin
      if (actual !== all_missed)
        fail($sformatf("field %0d pixel %0d after a core reset: expected %h (background, every sample missed), got %h",
                       f, index, all_missed, actual));
      if (interval_field < 0)
        interval_missed++;
      return;
    end
    alive = field_alive[f];
    kept = 0;
    for (int slot = 0; slot < 4; slot++)
      if (alive[slot]) begin
        entry = expected_entry(f, slot, index);
        if (entry[29:0] === actual)
          kept |= 1 << slot;
      end
    if (kept == 0) begin
      for (int slot = 0; slot < 4; slot++) begin
        if (alive[slot]) begin
          entry = expected_entry(f, slot, index);
          fail($sformatf("field %0d pixel (%0d, %0d): expected %h under set %0d (missed %b), got %h",
                         f, index % field_width(f), index / field_width(f), entry[29:0], slot_set(f, slot),
                         entry[35:32], actual));
          break;
        end
      end
      kept = alive;
    end
    field_alive[f] = kept;
    field_checked[f]++;
    if (interval_field == f)
      for (int slot = 0; slot < 4; slot++)
        if (alive[slot]) begin
          entry = expected_entry(f, slot, index);
          for (int k = 0; k < 4; k++)
            interval_counts[slot][k] += int'(entry[32 + k]);
        end
  endtask

  // A field's pixels tell which of its allowed sets the core applied.
  task automatic resolve_field(int f);
    int only;
    if (f < 0 || f >= field_count || !field_accepted[f] || field_checked[f] == 0)
      return;
    only = -1;
    for (int slot = 0; slot < 4; slot++) begin
      if (field_alive[f][slot]) begin
        if (only < 0)
          only = slot_set(f, slot);
        else if (only != slot_set(f, slot))
          return;
      end
    end
    if (coming_set >= 0 && only == coming_set) begin
      settled_set = only;
      coming_set = -1;
    end else if (coming_set >= 0 && !coming_certain && field_vs_time[f] >= coming_sure) begin
      coming_set = -1;
    end
  endtask

  task automatic take_boundary(int f);
    real at;
    int allowed [0:1];
    int allowed_count;
    int alive;
    bit found;
    at = $realtime + clk_half;
    resolve_field(last_boundary_field);
    allowed_count = 1;
    allowed[0] = settled_set;
    allowed[1] = settled_set;
    if (coming_set >= 0) begin
      if (coming_certain && at >= coming_sure) begin
        allowed[0] = coming_set;
        settled_set = coming_set;
        coming_set = -1;
      end else begin
        allowed[1] = coming_set;
        allowed_count = 2;
      end
    end
    boundaries++;
    last_boundary_field = f;
    core_missing = 1'b0;
    if (marker_pending)
      fail("bench: two field boundaries within one snapshot");
    marker_pending = 1'b1;
    marker_cycle = cycle + LATENCY + 1;
    marker_boundary = cycle;
    if (f >= field_count)
      return;
    field_accepted[f] = 1'b1;
    field_vs_cycle[f] = cycle;
    field_vs_time[f] = at;
    alive = 0;
    for (int n = 0; n < allowed_count; n++) begin
      found = 1'b0;
      for (int slot = 0; slot < 4; slot++)
        if (slot_set(f, slot) == allowed[n]) begin
          alive |= 1 << slot;
          found = 1'b1;
        end
      if (!found)
        fail($sformatf("bench: field %0d may show set %0d, which has no expected pixels", f, allowed[n]));
    end
    field_alive[f] = alive;
  endtask

  task automatic finish_snapshot(bit maybe);
    status_event_t item;
    item.kind = 0;
    item.boundary = marker_boundary;
    item.maybe = maybe || apb_reset_cycle >= marker_boundary;
    item.options = 0;
    item.mask = 4'h0;
    for (int n = 0; n < 4; n++)
      item.counts[n] = '0;
    if (interval_field < 0) begin
      item.counts[0] = {4{32'(interval_missed)}};
      item.options = 1;
    end else begin
      for (int slot = 0; slot < 4; slot++)
        if (field_alive[interval_field][slot]) begin
          item.counts[item.options] = {32'(interval_counts[slot][3]), 32'(interval_counts[slot][2]),
                                       32'(interval_counts[slot][1]), 32'(interval_counts[slot][0])};
          item.options++;
        end
    end
    status_events.push_back(item);
    marker_pending = 1'b0;
    interval_field = last_boundary_field < field_count ? last_boundary_field : -1;
    interval_missed = 0;
    for (int slot = 0; slot < 4; slot++)
      for (int k = 0; k < 4; k++)
        interval_counts[slot][k] = 0;
  endtask

  task automatic observe();
    int latency;
    int f;
    if (!rst_n) begin
      if (fill_ready !== 1'b0)
        fail("fill_ready is high while rst_n is asserted");
      if (px_valid !== 1'b0 || px_data !== 30'd0)
        fail($sformatf("px_valid %b px_data %h while rst_n is asserted", px_valid, px_data));
      last_pixel = 30'd0;
      ready_seen = 1'b0;
      ready_delay = 0;
      memtest_low = 1'b0;
      return;
    end
    if (!ready_seen) begin
      ready_delay++;
      if (fill_ready === 1'b1) begin
        ready_seen = 1'b1;
        ready_cycle = cycle;
      end
      else if (ready_delay > READY_DELAY_MOST)
        fail($sformatf("fill_ready still low %0d cycles after rst_n rose", ready_delay));
    end else if (fill_ready !== 1'b1) begin
      if (!memtest_open) begin
        fail("fill_ready fell while the core is out of reset and no memory test was started");
      end else if (!memtest_low) begin
        memtest_low = 1'b1;
        memtest_lows++;
        memtest_fall_cycle = cycle;
        memtest_fall_time = $realtime - clk_half;
      end
    end else if (memtest_low) begin
      memtest_low = 1'b0;
      memtest_rise_cycle = cycle;
    end
    if (px_valid === 1'b1) begin
      if (queue_head == queue_tail) begin
        fail($sformatf("px_valid with no rt_de waiting, px_data %h", px_data));
      end else begin
        latency = int'(cycle - queue_cycle[queue_head % PIXEL_QUEUE]);
        f = queue_field[queue_head % PIXEL_QUEUE];
        if (latency < latency_min)
          latency_min = latency;
        if (latency > latency_max)
          latency_max = latency;
        if (latency != LATENCY)
          fail($sformatf("pixel of the rt_de in cycle %0d came %0d cycles later (rst_n last rose in cycle %0d, fill_ready in cycle %0d)",
                         queue_cycle[queue_head % PIXEL_QUEUE], latency, release_cycle, ready_cycle));
        check_pixel(f, queue_index[queue_head % PIXEL_QUEUE], queue_missed[queue_head % PIXEL_QUEUE], px_data);
        if (field_outputs[f] == 0)
          field_first_out[f] = cycle;
        field_last_out[f] = cycle;
        field_outputs[f]++;
        queue_head++;
      end
      last_pixel = px_data;
    end else begin
      if (px_valid !== 1'b0)
        fail("px_valid is unknown");
      if (px_data !== last_pixel)
        fail($sformatf("px_data changed from %h to %h while px_valid is low", last_pixel, px_data));
      if (queue_head != queue_tail && cycle > queue_cycle[queue_head % PIXEL_QUEUE] + LATENCY + 3) begin
        fail($sformatf("no pixel for the rt_de in cycle %0d", queue_cycle[queue_head % PIXEL_QUEUE]));
        queue_head++;
      end
    end
    if (marker_pending && cycle >= marker_cycle)
      finish_snapshot(1'b0);
  endtask

  // RASTER
  task automatic drive_raster();
    longint relative;
    longint offset;
    int f;
    int line;
    int column;
    int period;
    bit accepting;
    rt_vs = 1'b0;
    rt_hs = 1'b0;
    rt_de = 1'b0;
    accepting = fill_ready === 1'b1;
    if (lead_left > 0) begin
      rt_de = 1'b1;
      if (accepting)
        queue_pixel(MAX_FIELDS, lead_left, 1'b1);
      lead_left--;
      return;
    end
    if (!raster_on || raster_done)
      return;
    if (raster_hold) begin
      start_cycle++;
      if (!accepting)
        drive_probe();
      return;
    end
    relative = cycle - start_cycle;
    if (relative == next_vs) begin
      rt_vs = 1'b1;
      next_vs = -1;
      first_de = -1;
      // After the last field one more rt_vs closes its status snapshot.
      if (raster_field + 1 >= field_count || stop_field >= 0 && raster_field + 1 > stop_field) begin
        raster_field = field_count;
        raster_done = 1'b1;
      end else begin
        raster_field++;
        if (field_start(raster_field) != relative)
          fail($sformatf("bench: field %0d starts in cycle %0d, the model has %0d", raster_field, relative,
                         field_start(raster_field)));
        first_de = relative + field_vpre(raster_field);
      end
      if (accepting)
        take_boundary(raster_field);
      return;
    end
    f = raster_field;
    if (f < 0 || f >= field_count || first_de < 0)
      return;
    period = field_width(f) + field_hblank(f);
    offset = relative + field_lead(f) - first_de;
    if (offset >= 0 && offset % period == 0 && offset / period < field_height(f))
      rt_hs = 1'b1;
    offset = relative - first_de;
    if (offset < 0)
      return;
    line = int'(offset / period);
    column = int'(offset % period);
    if (line < field_height(f) && column < field_width(f)) begin
      rt_de = 1'b1;
      if (accepting)
        queue_pixel(f, line * field_width(f) + column, core_missing);
      if (line == field_height(f) - 1 && column == field_width(f) - 1) begin
        next_vs = relative + field_tail(f);
        plan_reload(f + 1, cycle + 11);
      end
    end
  endtask

  // FILLS
  // Beats are played at fixed cycles from the fill file, or, in the runs with resets, each tile whose image changes
  // is reloaded from the first cycle of the fill window and waits while the core is in reset.
  task automatic plan_reload(int f, longint start);
    if (fills_played || f >= field_count)
      return;
    for (int k = 0; k < 4; k++) begin
      if (field_image(f, k) != loaded_image[k]) begin
        for (int step = 0; step < 256; step++) begin
          reload_instance[reload_tail % RELOAD_RING] = k;
          reload_address[reload_tail % RELOAD_RING] = (field_first_address(f) + step) % 256;
          reload_image[reload_tail % RELOAD_RING] = field_image(f, k);
          reload_tail++;
        end
        loaded_image[k] = field_image(f, k);
      end
    end
    reload_start = start;
    reload_field = f;
  endtask

  task automatic drive_fill();
    logic [55:0] beat;
    bit accepting;
    accepting = fill_ready === 1'b1;
    if (!(beat_on && !beat_from_file && !accepting)) begin
      beat_on = 1'b0;
      if (fills_played) begin
        if (raster_on && fill_next < fill_count) begin
          beat = fill_memory[fill_next];
          if (longint'(beat[31:0]) + start_cycle == cycle) begin
            beat_on = 1'b1;
            beat_from_file = 1'b1;
            beat_instance = int'(beat[39:32]);
            beat_address = int'(beat[47:40]);
            beat_image = int'(beat[55:48]);
            fill_next++;
            if (!accepting)
              fail($sformatf("fill beat of cycle %0d not taken, fill_ready is low", beat[31:0]));
          end else if (longint'(beat[31:0]) + start_cycle < cycle) begin
            fail("bench: a fill beat missed its cycle");
            fill_next++;
          end
        end
      end else if (reload_head != reload_tail && cycle >= reload_start) begin
        beat_on = 1'b1;
        beat_from_file = 1'b0;
        beat_instance = reload_instance[reload_head % RELOAD_RING];
        beat_address = reload_address[reload_head % RELOAD_RING];
        beat_image = reload_image[reload_head % RELOAD_RING];
      end
    end
    fill_valid = beat_on;
    fill_inst = 2'(beat_instance);
    fill_addr = 8'(beat_address);
    fill_pix = beat_on ? tile_memory[beat_image * 256 + beat_address] ^ {120{beat_inverted}} : {4{30'(next_noise())}};
    if (!beat_on && !fills_played && accepting && cycle >= stray_first && cycle <= stray_last && loaded_image[0] >= 0)
    begin
      fill_valid = 1'b1;
      fill_inst = 2'd0;
      fill_addr = 8'd0;
      fill_pix = ~tile_memory[loaded_image[0] * 256];
      stray_beats++;
    end
    if (beat_on && accepting) begin
      taken_cycle[taken_count % 8] = cycle;
      taken_instance[taken_count % 8] = beat_instance;
      taken_address[taken_count % 8] = beat_address;
      taken_image[taken_count % 8] = beat_image;
      taken_count++;
      if (!beat_from_file) begin
        reload_head++;
        beat_on = 1'b0;
      end
    end
    if (!fills_played && reload_field >= 0 && reload_field == raster_field && first_de >= 0
        && cycle - start_cycle == first_de + 10 && reload_head != reload_tail)
      fail($sformatf("bench: the reload for field %0d did not end in its fill window", reload_field));
  endtask

  always @(negedge clk) begin
    cycle++;
    observe();
    drive_raster();
    drive_fill();
  end

  // RESET EDGES
  // A core reset drops the pixels in flight and may drop the beats in the fill pipeline, which are sent again. It
  // clears the miss counters and the working set, and loses the status snapshot unless the boundary had reached it.
  task automatic core_reset_fell();
    int first;
    core_resets++;
    resolve_field(last_boundary_field);
    queue_head = queue_tail;
    if (marker_pending) begin
      if (cycle - marker_boundary >= SNAPSHOT_EARLIEST)
        finish_snapshot(1'b1);
      else
        marker_pending = 1'b0;
    end else if (status_events.size() > 0 && status_events[$].kind == 0
                 && cycle - status_events[$].boundary < STATUS_SETTLE) begin
      status_events[$].maybe = 1'b1;
    end
    interval_field = -1;
    interval_missed = 0;
    core_missing = 1'b1;
    settled_set = 0;
    if (!fills_played) begin
      first = taken_count > 8 ? taken_count - 8 : 0;
      for (int n = first; n < taken_count; n++)
        if (taken_cycle[n % 8] >= cycle - 6) begin
          reload_head--;
          reload_instance[reload_head % RELOAD_RING] = taken_instance[n % 8];
          reload_address[reload_head % RELOAD_RING] = taken_address[n % 8];
          reload_image[reload_head % RELOAD_RING] = taken_image[n % 8];
        end
    end
  endtask

  task automatic core_reset_rose();
    release_cycle = cycle;
    if (committed_flag || commit_pending) begin
      coming_set = transfer_set;
      coming_certain = 1'b1;
      coming_sure = $realtime + COMMIT_LEAD_NS;
    end else begin
      coming_set = -1;
    end
  endtask

  task automatic apb_reset_fell();
    status_event_t item;
    apb_resets++;
    fail_shown = 16'h0000;
    apb_reset_cycle = cycle;
    committed_flag = 1'b0;
    if (commit_pending) begin
      coming_certain = 1'b0;
      if (coming_sure < $realtime + COMMIT_LEAD_NS)
        coming_sure = $realtime + COMMIT_LEAD_NS;
      commit_pending = 1'b0;
    end
    item.kind = 1;
    item.boundary = cycle;
    item.maybe = 1'b0;
    item.options = 0;
    item.mask = 4'h0;
    for (int n = 0; n < 4; n++)
      item.counts[n] = '0;
    status_events.push_back(item);
    if (status_events.size() > 1 && status_events[status_events.size() - 2].kind == 0
        && cycle - status_events[status_events.size() - 2].boundary < STATUS_SETTLE) begin
      item = status_events[status_events.size() - 2];
      item.maybe = 1'b1;
      status_events.push_back(item);
    end
  endtask

  // Beats with wrong data for word 0 of instance 0 go out in the three cycles before rst_n falls, where the port is
  // free. The interface notes let the core write or drop the beats of the last 4 cycles before a reset, so these
  // are not sent again. A wrong word would show only if pixel (0, 0) read it under the reset set before a reload
  // rewrote it, which the bench does not arrange.
  longint stray_first;
  longint stray_last;
  int stray_beats;

  task automatic pulse_core_reset(int cycles);
    @(negedge clk);
    stray_first = cycle + 1;
    stray_last = cycle + 3;
    wait (cycle == stray_last);
    to_quiet_time();
    rst_n = 1'b0;
    core_reset_fell();
    repeat (cycles) @(posedge clk);
    release_core_reset();
  endtask

  // CORE RESET AS SEEN IN PCLK
  // STATUS.CORE_RESET follows rst_n through a two-flop synchronizer in pclk. rst_n rises early in a high pclk phase
  // while a STATUS read waits to be driven at the next falling edge, so the read's setup phase ends at the first
  // pclk edge after the release and must still show the core in reset. A release while APB traffic goes on is not
  // checked this way, and the run fails if no release was.
  int view_releases;
  int view_checks;

  task automatic release_core_reset();
    bit timed;
    int ticket;
    logic [31:0] data;
    bit error;
    real done;
    timed = 1'b0;
    for (int n = 0; n < 30 && !timed; n++) begin
      @(posedge pclk);
      timed = presetn === 1'b1 && apb_edges_since_release >= 3 && apb_requests.size() == 0
              && (apb_state == 0 || apb_state == 4);
    end
    to_quiet_time();
    timed = timed && pclk === 1'b1 && apb_requests.size() == 0;
    rst_n = 1'b1;
    core_reset_rose();
    view_releases++;
    if (timed) begin
      view_checks++;
      ticket = apb_post(1'b0, STATUS, 32'd0);
      apb_result(ticket, data, error, done);
      if (error || data[0] !== 1'b1)
        fail($sformatf("STATUS reads %h, PSLVERR %b, at the first pclk edge after rst_n rose; CORE_RESET must hold",
                       data, error));
    end
  endtask

  task automatic pulse_apb_reset(int periods);
    to_quiet_time();
    presetn = 1'b0;
    apb_reset_fell();
    repeat (periods) @(posedge pclk);
    to_quiet_time();
    presetn = 1'b1;
  endtask

  // Both resets fall together and each rises after its minimum length.
  task automatic pulse_both_resets();
    to_quiet_time();
    rst_n = 1'b0;
    presetn = 1'b0;
    core_reset_fell();
    apb_reset_fell();
    fork
      begin
        #(RESET_PCLK_PERIODS * 2.0 * pclk_half);
        presetn = 1'b1;
      end
      begin
        #(RESET_CLK_CYCLES * 2.0 * clk_half);
        rst_n = 1'b1;
        core_reset_rose();
      end
    join
  endtask

  // APB MASTER
  // Requests are served back to back. Signals change at the falling pclk edge. A transfer whose access phase shows
  // pready high at a falling edge completes at the next rising edge, when prdata and pslverr are taken.
  typedef struct {
    bit write;
    logic [11:0] address;
    logic [31:0] data;
  } apb_request_t;

  apb_request_t apb_requests[$];
  int apb_issued;
  int apb_completed;
  logic [31:0] apb_read_data [0:APB_RING-1];
  bit apb_error [0:APB_RING-1];
  real apb_done_time [0:APB_RING-1];
  int apb_state;
  int apb_wait;
  int apb_edges_since_release;

  always @(posedge pclk or negedge presetn) begin
    if (!presetn)
      apb_edges_since_release <= 0;
    else if (apb_edges_since_release < 3)
      apb_edges_since_release <= apb_edges_since_release + 1;
  end

  task automatic apb_complete();
    apb_read_data[apb_completed % APB_RING] = apb_prdata;
    apb_error[apb_completed % APB_RING] = apb_pslverr;
    apb_done_time[apb_completed % APB_RING] = $realtime + pclk_half;
    apb_completed++;
    apb_state = 4;
  endtask

  // The response flops load zero in every pclk cycle without psel, so prdata and pslverr are zero after such a
  // cycle. Idle cycles carry random addresses and directions, most of them refused if they were selected. The idle
  // values come from a generator of their own, so that the runs' other random choices stay as they were.
  logic [31:0] idle_random;
  bit apb_idle_armed;
  bit apb_idle_sampled;
  int apb_idle_checks;

  always @(posedge pclk) begin
    apb_idle_sampled <= apb_idle_armed && apb_psel === 1'b0;
    idle_random <= {idle_random[30:0], idle_random[31] ^ idle_random[21] ^ idle_random[1] ^ idle_random[0]};
  end

  always @(negedge pclk) begin
    if (apb_idle_sampled) begin
      apb_idle_checks++;
      if (apb_pslverr !== 1'b0 || apb_prdata !== 32'd0)
        fail($sformatf("apb_pslverr %b, apb_prdata %h after a pclk cycle without psel; both must be zero",
                       apb_pslverr, apb_prdata));
    end
  end

  always @(negedge pclk) begin
    apb_request_t request;
    if (test_mode === 1'b1) begin
      if (apb_pready !== presetn)
        fail("apb_pready does not follow presetn in test mode");
    end else if (!presetn || apb_edges_since_release < 2) begin
      if (apb_pready !== 1'b0)
        fail("apb_pready is high while the APB slave is in reset");
    end else if (apb_pready !== 1'b1) begin
      fail("apb_pready is low outside reset, although the slave has no wait state");
    end
    case (apb_state)
      1: begin
        apb_penable = 1'b1;
        apb_state = 2;
        apb_wait = 0;
        if (apb_pready === 1'b1)
          apb_complete();
      end
      2: begin
        if (apb_pready === 1'b1) begin
          apb_complete();
        end else begin
          apb_wait++;
          if (apb_wait > 400)
            fail("an APB transfer never completed");
        end
      end
      default: begin
        if (apb_requests.size() > 0) begin
          request = apb_requests.pop_front();
          apb_psel = 1'b1;
          apb_penable = 1'b0;
          apb_pwrite = request.write;
          apb_paddr = request.address;
          apb_pwdata = request.write ? request.data : next_noise();
          apb_state = 1;
        end else begin
          apb_psel = 1'b0;
          apb_penable = 1'b0;
          apb_pwrite = idle_random[0];
          apb_paddr = idle_random[13:2];
          apb_pwdata = idle_random ^ 32'h5A5A_A5A5;
          apb_state = 0;
        end
      end
    endcase
  end

  function automatic int apb_post(bit write, logic [11:0] address, logic [31:0] data);
    apb_request_t request;
    request.write = write;
    request.address = address;
    request.data = data;
    apb_requests.push_back(request);
    apb_issued++;
    return apb_issued - 1;
  endfunction

  task automatic apb_result(int ticket, output logic [31:0] data, output bit error, output real done);
    wait (apb_completed > ticket);
    data = apb_read_data[ticket % APB_RING];
    error = apb_error[ticket % APB_RING];
    done = apb_done_time[ticket % APB_RING];
  endtask

  task automatic apb_read(logic [11:0] address, output logic [31:0] data, output bit error);
    real done;
    apb_result(apb_post(1'b0, address, 32'd0), data, error, done);
  endtask

  task automatic apb_write(logic [11:0] address, logic [31:0] data, output bit error);
    logic [31:0] unused;
    real done;
    apb_result(apb_post(1'b1, address, data), unused, error, done);
  endtask

  task automatic expect_read(logic [11:0] address, logic [31:0] expected, logic [31:0] mask, string what);
    logic [31:0] data;
    bit error;
    apb_read(address, data, error);
    if (error)
      fail($sformatf("read of %s (%h) gave PSLVERR", what, address));
    else if ((data & mask) !== (expected & mask))
      fail($sformatf("%s (%h) reads %h, expected %h", what, address, data & mask, expected & mask));
  endtask

  task automatic expect_write(logic [11:0] address, logic [31:0] data, bit refused, string what);
    bit error;
    apb_write(address, data, error);
    if (error !== refused)
      fail($sformatf("write of %h to %s (%h): PSLVERR %b, expected %b", data, what, address, error, refused));
  endtask

  function automatic logic [11:0] set_address(int word);
    if (word == 0)
      return BACKGROUND;
    if (word == 1)
      return CLIP;
    if (word < 14)
      return 12'h030 + 12'(16 * ((word - 2) / 4) + 4 * ((word - 2) % 4));
    if (word < 23)
      return 12'h080 + 12'(4 * (word - 14));
    return 12'h0C0 + 12'(4 * (word - 23));
  endfunction

  function automatic logic [31:0] set_mask(int word);
    if (word == 0)
      return 32'h3FFF_FFFF;
    if (word == 1)
      return 32'h03FF_03FF;
    if (word < 6)
      return 32'h0000_FFFF;
    if (word < 10)
      return 32'h0000_0FFF;
    return 32'hFFFF_FFFF;
  endfunction

  // SETS AND COMMITS
  task automatic program_set(int id);
    int first;
    first = apb_issued;
    for (int word = 0; word < SET_WORDS; word++)
      void'(apb_post(1'b1, set_address(word), set_memory[id * SET_WORDS + word]));
    for (int word = 0; word < SET_WORDS; word++) begin
      wait (apb_completed > first + word);
      if (apb_error[(first + word) % APB_RING])
        fail($sformatf("shadow write to %h refused while loading set %0d", set_address(word), id));
    end
  endtask

  task automatic note_commit(int id, real done);
    transfer_set = id;
    committed_flag = 1'b1;
    commit_pending = 1'b1;
    coming_set = id;
    coming_certain = 1'b1;
    coming_sure = done + COMMIT_LEAD_NS;
    commit_resets = core_resets;
  endtask

  task automatic commit(int id, output bit refused, output real done);
    logic [31:0] unused;
    apb_result(apb_post(1'b1, CONTROL, 32'd1), unused, refused, done);
    if (!refused)
      note_commit(id, done);
  endtask

  // A read of COMMIT_PENDING clear shows that the core holds the set, so it applies at any later boundary.
  task automatic wait_commit_done();
    logic [31:0] data;
    bit error;
    real done;
    for (int n = 0; n < 100; n++) begin
      apb_result(apb_post(1'b0, STATUS, 32'd0), data, error, done);
      if (!data[1] && !data[0]) begin
        // The read shows the state before its falling edge, half a period ahead of its completion.
        if (commit_pending && commit_resets == core_resets && done - pclk_half < coming_sure)
          coming_sure = done - pclk_half;
        commit_pending = 1'b0;
        return;
      end
    end
    fail("COMMIT_PENDING or CORE_RESET never cleared");
  endtask

  task automatic commit_set(int id);
    bit refused;
    real done;
    program_set(id);
    commit(id, refused, done);
    if (refused)
      fail($sformatf("COMMIT of set %0d refused", id));
    wait_commit_done();
  endtask

  // STATUS MODEL
  // The pclk-side states that may be seen: a snapshot that a reset may have lost forks the list.
  logic [31:0] state_snaps [0:STATES-1];
  logic [127:0] state_counts [0:STATES-1];
  logic [3:0] state_flags [0:STATES-1];
  int state_count;
  int status_reads;

  function automatic logic [3:0] nonzero(logic [127:0] counts);
    return {counts[127:96] != 0, counts[95:64] != 0, counts[63:32] != 0, counts[31:0] != 0};
  endfunction

  logic [31:0] next_snaps [0:STATES-1];
  logic [127:0] next_counts [0:STATES-1];
  logic [3:0] next_flags [0:STATES-1];
  int next_count;

  task automatic add_state(logic [31:0] snaps, logic [127:0] counts, logic [3:0] flags);
    for (int n = 0; n < next_count; n++)
      if (next_snaps[n] == snaps && next_counts[n] == counts && next_flags[n] == flags)
        return;
    if (next_count == STATES) begin
      fail("bench: too many possible status states");
      return;
    end
    next_snaps[next_count] = snaps;
    next_counts[next_count] = counts;
    next_flags[next_count] = flags;
    next_count++;
  endtask

  task automatic apply_status_events();
    status_event_t item;
    while (status_events.size() > 0) begin
      item = status_events.pop_front();
      next_count = 0;
      for (int n = 0; n < state_count; n++) begin
        case (item.kind)
          0: begin
            if (item.maybe)
              add_state(state_snaps[n], state_counts[n], state_flags[n]);
            for (int option = 0; option < item.options; option++)
              add_state(state_snaps[n] + 1, item.counts[option], state_flags[n] | nonzero(item.counts[option]));
          end
          1: add_state(32'd0, 128'd0, 4'd0);
          default: add_state(state_snaps[n], state_counts[n], state_flags[n] & ~item.mask);
        endcase
      end
      state_count = next_count;
      for (int n = 0; n < next_count; n++) begin
        state_snaps[n] = next_snaps[n];
        state_counts[n] = next_counts[n];
        state_flags[n] = next_flags[n];
      end
    end
  endtask

  task automatic read_status(output logic [31:0] status, output logic [31:0] snaps, output logic [127:0] counts);
    int first;
    logic [31:0] data;
    first = apb_issued;
    void'(apb_post(1'b0, STATUS, 32'd0));
    void'(apb_post(1'b0, SNAP_COUNT, 32'd0));
    for (int k = 0; k < 4; k++)
      void'(apb_post(1'b0, MISS_COUNT + 12'(4 * k), 32'd0));
    for (int n = 0; n < 6; n++) begin
      wait (apb_completed > first + n);
      if (apb_error[(first + n) % APB_RING])
        fail("a status read gave PSLVERR");
      data = apb_read_data[(first + n) % APB_RING];
      if (n == 0)
        status = data;
      else if (n == 1)
        snaps = data;
      else
        counts[32 * (n - 2) +: 32] = data;
    end
  endtask

  task automatic adopt_status(logic [31:0] status, logic [31:0] snaps, logic [127:0] counts);
    state_count = 1;
    state_snaps[0] = snaps;
    state_counts[0] = counts;
    state_flags[0] = status[7:4];
  endtask

  // Status is read where no snapshot can land: from STATUS_SETTLE cycles after rt_vs to well before the next one.
  task automatic check_status();
    logic [31:0] status;
    logic [31:0] snaps;
    logic [127:0] counts;
    bit matched;
    read_status(status, snaps, counts);
    apply_status_events();
    status_reads++;
    matched = 1'b0;
    for (int n = 0; n < state_count; n++)
      if (state_snaps[n] === snaps && state_counts[n] === counts && state_flags[n] === status[7:4])
        matched = 1'b1;
    if (!matched)
      fail($sformatf("status: SNAP_COUNT %0d MISS_COUNT %0d %0d %0d %0d flags %b; expected SNAP_COUNT %0d MISS_COUNT %0d %0d %0d %0d flags %b%s",
                     snaps, counts[31:0], counts[63:32], counts[95:64], counts[127:96], status[7:4], state_snaps[0],
                     state_counts[0][31:0], state_counts[0][63:32], state_counts[0][95:64], state_counts[0][127:96],
                     state_flags[0], state_count > 1 ? $sformatf(", or one of %0d other states", state_count - 1) : ""));
    if (status[0] !== 1'b0 || status[1] !== 1'b0 || status[2] !== committed_flag || status[3] !== 1'b0
        || status[31:8] !== 24'd0)
      fail($sformatf("STATUS reads %h; expected CORE_RESET 0, COMMIT_PENDING 0, COMMITTED %b", status, committed_flag));
    adopt_status(status, snaps, counts);
  endtask

  task automatic clear_flags(logic [3:0] mask);
    status_event_t item;
    expect_write(STATUS, {24'd0, mask, 4'hF}, 1'b0, "STATUS");
    item.kind = 2;
    item.boundary = cycle;
    item.maybe = 1'b0;
    item.options = 0;
    item.mask = mask;
    for (int n = 0; n < 4; n++)
      item.counts[n] = '0;
    status_events.push_back(item);
  endtask

  // SEQUENCES
  task automatic wait_cycle(longint absolute);
    wait (cycle >= absolute);
  endtask

  task automatic wait_field(int f, longint after);
    wait (raster_field >= f);
    wait_cycle(start_cycle + field_start(f) + after);
  endtask

  task automatic start_raster();
    @(negedge clk);
    start_cycle = cycle + 1;
    next_vs = 0;
    plan_reload(0, start_cycle + 1);
    raster_on = 1'b1;
  endtask

  task automatic stop_raster();
    stop_field = raster_field;
    wait (raster_done);
    wait_cycle(cycle + STATUS_SETTLE);
    check_status();
  endtask

  // The status of the current field is read in its quiet part, after the snapshot of the one before has landed.
  task automatic quiet_status();
    int f;
    longint relative;
    f = raster_field;
    relative = cycle - start_cycle - field_start(f);
    if (relative < STATUS_SETTLE)
      wait_field(f, STATUS_SETTLE);
    else if (f + 1 < field_count && relative > field_start(f + 1) - field_start(f) - 200)
      wait_field(f + 1, STATUS_SETTLE);
    check_status();
  endtask

  // A set on its way is resolved by the pixels of the fields after it.
  task automatic settle_sets();
    int f;
    for (int n = 0; n < 4 && coming_set >= 0; n++) begin
      f = raster_field + 1;
      if (f >= field_count)
        break;
      wait_field(f, field_end(f) - field_start(f) + LATENCY + 4);
      resolve_field(f);
    end
    if (coming_set >= 0)
      fail($sformatf("set %0d never showed at a field boundary", coming_set));
  endtask

  task automatic power_up();
    logic [31:0] data;
    bit error;
    real done;
    rst_n = 1'b0;
    presetn = 1'b0;
    apb_reset_fell();
    core_reset_fell();
    repeat (RESET_PCLK_PERIODS + 2) @(posedge pclk);
    to_quiet_time();
    presetn = 1'b1;
    rst_n = 1'b1;
    core_reset_rose();
    // The first access waits while presetn rises, so its access phase is the first cycle with pready high.
    apb_result(apb_post(1'b0, ID, 32'd0), data, error, done);
    if (error || data !== ID_VALUE)
      fail($sformatf("first access after presetn: ID reads %h, PSLVERR %b", data, error));
    wait (ready_seen);
    apply_status_events();
    adopt_status(32'd0, 32'd0, 128'd0);
  endtask

  // Fields of a fixed schedule. The status of each field is read after the next rt_vs, and the next field's set is
  // committed early enough to apply at its boundary.
  task automatic run_schedule();
    power_up();
    if (field_set(0) != NONE)
      commit_set(field_set(0));
    start_raster();
    for (int f = 0; f < field_count; f++) begin
      wait_field(f, STATUS_SETTLE);
      check_status();
      if (f + 1 < field_count && field_set(f + 1) != NONE)
        commit_set(field_set(f + 1));
    end
    stop_raster();
  endtask

  // REGISTER TESTS
  task automatic check_reset_values();
    logic [31:0] instants [0:3];
    instants[0] = 32'h0000;
    instants[1] = 32'h4000;
    instants[2] = 32'h8000;
    instants[3] = 32'hC000;
    expect_read(ID, ID_VALUE, '1, "ID");
    expect_read(CONTROL, 32'd0, '1, "CONTROL");
    expect_read(STATUS, 32'd0, '1, "STATUS");
    expect_read(SNAP_COUNT, 32'd0, '1, "SNAP_COUNT");
    for (int k = 0; k < 4; k++)
      expect_read(MISS_COUNT + 12'(4 * k), 32'd0, '1, "MISS_COUNT");
    expect_read(BACKGROUND, {2'b00, 10'd64, 10'd512, 10'd512}, '1, "BACKGROUND");
    expect_read(CLIP, {6'd0, 10'd1019, 6'd0, 10'd4}, '1, "CLIP");
    expect_read(MEMTEST_CONTROL, 32'd0, '1, "MEMTEST_CONTROL");
    expect_read(MEMTEST_STATUS, 32'd0, '1, "MEMTEST_STATUS");
    for (int k = 0; k < 4; k++) begin
      expect_read(set_address(2 + k), instants[k], '1, "INSTANT");
      expect_read(set_address(6 + k), 32'd256, '1, "WEIGHT");
      expect_read(set_address(10 + k), 32'd0, '1, "ORIGIN");
    end
    for (int e = 0; e < 9; e++) begin
      expect_read(set_address(14 + e), e % 4 == 0 ? 32'h0001_0000 : 32'd0, '1, "HPREV");
      expect_read(set_address(23 + e), e % 4 == 0 ? 32'h0001_0000 : 32'd0, '1, "HCUR");
    end
  endtask

  task automatic check_register_access();
    logic [11:0] unmapped [0:10];
    logic [11:0] unaligned [0:3];
    logic [31:0] pattern;
    logic [31:0] data;
    bit error;
    for (int word = 0; word < SET_WORDS; word++) begin
      pattern = 32'hA5C3_5A3C ^ (32'h0101_0101 * word);
      expect_write(set_address(word), 32'hFFFF_FFFF, 1'b0, "a shadow register");
      expect_read(set_address(word), set_mask(word), '1, "a shadow register of all ones");
      expect_write(set_address(word), 32'd0, 1'b0, "a shadow register");
      expect_read(set_address(word), 32'd0, '1, "a shadow register of zeros");
      expect_write(set_address(word), pattern, 1'b0, "a shadow register");
      expect_read(set_address(word), pattern & set_mask(word), '1, "a shadow register");
    end
    expect_write(ID, 32'h1234_5678, 1'b1, "ID");
    expect_read(ID, ID_VALUE, '1, "ID after a refused write");
    expect_write(SNAP_COUNT, 32'h55, 1'b1, "SNAP_COUNT");
    expect_read(SNAP_COUNT, 32'd0, '1, "SNAP_COUNT after a refused write");
    for (int k = 0; k < 4; k++) begin
      expect_write(MISS_COUNT + 12'(4 * k), 32'h77, 1'b1, "MISS_COUNT");
      expect_read(MISS_COUNT + 12'(4 * k), 32'd0, '1, "MISS_COUNT after a refused write");
    end
    expect_write(CONTROL, 32'd0, 1'b0, "CONTROL");
    expect_read(CONTROL, 32'd0, '1, "CONTROL");
    expect_write(STATUS, 32'hFFFF_FFFF, 1'b0, "STATUS");
    expect_read(STATUS, 32'd0, '1, "STATUS after writing ones");
    expect_write(MEMTEST_STATUS, 32'hFFFF_FFFF, 1'b1, "MEMTEST_STATUS");
    expect_write(MEMTEST_CONTROL, 32'hFFFF_FFFE, 1'b0, "MEMTEST_CONTROL without START");
    expect_read(MEMTEST_CONTROL, 32'd0, '1, "MEMTEST_CONTROL");
    expect_read(MEMTEST_STATUS, 32'd0, '1, "MEMTEST_STATUS after a write without START");
    unmapped[0] = 12'h028;
    unmapped[1] = 12'h02C;
    unmapped[2] = 12'h060;
    unmapped[3] = 12'h07C;
    unmapped[4] = 12'h0A4;
    unmapped[5] = 12'h0BC;
    unmapped[6] = 12'h0E4;
    unmapped[7] = 12'h0FC;
    unmapped[8] = 12'h108;
    unmapped[9] = 12'h800;
    unmapped[10] = 12'hFFC;
    for (int n = 0; n < 11; n++) begin
      apb_read(unmapped[n], data, error);
      if (!error)
        fail($sformatf("read of unmapped address %h gave no PSLVERR", unmapped[n]));
      expect_write(unmapped[n], 32'hDEAD_BEEF, 1'b1, "an unmapped address");
    end
    unaligned[0] = 12'h001;
    unaligned[1] = 12'h022;
    unaligned[2] = 12'h0C3;
    unaligned[3] = 12'h00A;
    pattern = 32'hA5C3_5A3C ^ 32'h0101_0101;
    for (int n = 0; n < 4; n++) begin
      apb_read(unaligned[n], data, error);
      if (!error)
        fail($sformatf("read of unaligned address %h gave no PSLVERR", unaligned[n]));
      expect_write(unaligned[n], 32'hFFFF_FFFF, 1'b1, "an unaligned address");
    end
    expect_read(CLIP, pattern & set_mask(1), '1, "CLIP after a refused unaligned write");
    expect_read(set_address(23), (32'hA5C3_5A3C ^ 32'h1717_1717), '1, "HCUR0 after a refused unaligned write");
  endtask

  // Writes that meet a pending commit are refused and change nothing.
  task automatic check_commit_refusals(int id);
    int commit_ticket;
    int shadow_ticket;
    int again_ticket;
    logic [31:0] data;
    bit error;
    real done;
    program_set(id);
    commit_ticket = apb_post(1'b1, CONTROL, 32'd1);
    shadow_ticket = apb_post(1'b1, set_address(14), 32'h1234_5678);
    again_ticket = apb_post(1'b1, CONTROL, 32'd1);
    apb_result(commit_ticket, data, error, done);
    if (error)
      fail("COMMIT refused with nothing pending");
    else
      note_commit(id, done);
    apb_result(shadow_ticket, data, error, done);
    if (!error)
      fail("a shadow write was taken while COMMIT_PENDING is set");
    apb_result(again_ticket, data, error, done);
    if (!error)
      fail("a COMMIT was taken while COMMIT_PENDING is set");
    expect_read(set_address(14), set_memory[id * SET_WORDS + 14], '1, "HPREV0 after a refused write");
    wait_commit_done();
    expect_read(STATUS, 32'h4, '1, "STATUS after a commit");
  endtask

  // Commits swept across a field boundary apply at that boundary or at the next, never in part.
  task automatic commit_near_boundary(int id, int lead);
    bit refused;
    real done;
    int f;
    f = raster_field;
    program_set(id);
    wait_cycle(start_cycle + field_start(f + 1) - lead);
    @(negedge pclk);
    commit(id, refused, done);
    if (refused)
      fail($sformatf("COMMIT %0d cycles ahead of rt_vs refused", lead));
    wait_commit_done();
  endtask

  // A COMMIT while the core is in reset is refused, and after the reset the last committed set returns.
  task automatic commit_in_core_reset(int id);
    logic [31:0] data;
    bit error;
    bit refused;
    real done;
    int f;
    f = raster_field;
    wait_field(f, STATUS_SETTLE + 100);
    fork
      pulse_core_reset(300);
      begin
        wait (!rst_n);
        commit(id, refused, done);
        if (!refused)
          fail("COMMIT taken in the first cycles of a core reset");
        program_set(id);
        apb_read(STATUS, data, error);
        if (data[0] !== 1'b1 || data[2] !== 1'b1)
          fail($sformatf("STATUS reads %h during a core reset; expected CORE_RESET and COMMITTED", data));
        commit(id, refused, done);
        if (!refused)
          fail("COMMIT taken while STATUS shows the core in reset");
      end
    join
    wait_commit_done();
    settle_sets();
    quiet_status();
    commit_set(id);
  endtask

  // EDGE TIMES
  // Times in picoseconds, where the clock edges of the bench fall exactly. Verilator scales $realtime * 1000.0 from
  // whole nanoseconds, so the time is copied to a variable first.
  function automatic longint now_ps();
    real at;
    at = $realtime;
    return longint'(at * 1000.0);
  endfunction

  function automatic longint pclk_rise_after(longint at);
    longint first;
    longint period;
    first = longint'((PCLK_PHASE + pclk_half) * 1000.0);
    period = longint'(2.0 * pclk_half * 1000.0);
    if (at < first)
      return first;
    return first + ((at - first) / period + 1) * period;
  endfunction

  function automatic string signed_text(int value);
    return value < 0 ? $sformatf("%0d", value) : $sformatf("+%0d", value);
  endfunction

  function automatic bit clk_quiet_at(longint at);
    longint half;
    half = longint'(clk_half * 1000.0);
    return at % half >= 400 && at % half <= half - 400;
  endfunction

  // W1C AT A SNAPSHOT
  // The snapshot of a boundary lands at the third rising pclk edge after the boundary enters stage 23, or at the
  // fourth when the two edges come close. Boundaries with a pclk edge within SNAP_MARGIN_PS of that clk edge are not
  // judged. For the others the bench knows the landing edge L, sends a W1C of MISS_FLAG0 whose setup cycle ends at
  // L + offset, and brackets it with SNAP_COUNT reads two edges either side, which check L as well.
  // MISS_FLAG0 is clear before the W1C. The same W1C also clears the flag of instance held, which the snapshot before
  // has set and no write has cleared since, so each W1C meets its snapshot with one flag clear and one set.
  localparam longint SNAP_MARGIN_PS = 1000;
  localparam int W1C_ROUNDS = 2;
  string w1c_flags [0:6];            // MISS_FLAG0 read after each judged W1C, by offset + 3
  string w1c_held_flags [0:6];       // the held flag read after each W1C that found it set, by offset + 3
  int w1c_skipped;
  int w1c_held_judged;

  task automatic clear_flag_at_snapshot(int offset, int held, output bit decided);
    logic [31:0] snap_before;
    logic [31:0] snap_after;
    logic [31:0] status;
    logic [31:0] snaps;
    logic [127:0] counts;
    logic [31:0] old_snaps;
    logic [3:0] expected;
    logic [3:0] cleared;
    bit held_set;
    longint stage_23;
    longint landing;
    longint setup_end;
    longint period;
    int first;
    int f;
    decided = 1'b0;
    period = longint'(2.0 * pclk_half * 1000.0);
    wait (apb_requests.size() == 0 && apb_completed == apb_issued);
    held_set = state_count == 1 && state_flags[0][held];
    cleared = 4'b0001 | 4'(1 << held);
    clear_flags(4'hF & ~4'(1 << held));
    old_snaps = state_snaps[0];
    f = raster_field + 1;
    wait (field_accepted[f] || raster_field > f);
    if (!field_accepted[f]) begin
      fail($sformatf("bench: field %0d was not taken", f));
      return;
    end
    stage_23 = longint'((field_vs_time[f] + 22 * 2.0 * clk_half) * 1000.0);
    landing = pclk_rise_after(stage_23) + 2 * period;
    if (landing - 2 * period - stage_23 < SNAP_MARGIN_PS || stage_23 - (landing - 3 * period) < SNAP_MARGIN_PS) begin
      w1c_skipped++;
    end else begin
      setup_end = landing + offset * period;
      #((setup_end - 55_000 - now_ps()) / 1000.0);
      first = apb_issued;
      void'(apb_post(1'b0, SNAP_COUNT, 32'd0));
      void'(apb_post(1'b1, STATUS, {24'd0, cleared, 4'd0}));
      void'(apb_post(1'b0, SNAP_COUNT, 32'd0));
      wait (apb_completed > first + 2);
      if (longint'(apb_done_time[(first + 1) % APB_RING] * 1000.0) != setup_end + period)
        fail($sformatf("bench: the W1C's setup cycle ended at %0.3f ns, planned %0.3f ns",
                       apb_done_time[(first + 1) % APB_RING] - pclk_half * 2.0, setup_end / 1000.0));
      if (apb_error[(first + 1) % APB_RING])
        fail("W1C of STATUS gave PSLVERR");
      snap_before = apb_read_data[first % APB_RING];
      snap_after = apb_read_data[(first + 2) % APB_RING];
      // A read whose setup cycle ends at L returns the old SNAP_COUNT, one that ends at L + 1 the new.
      if (snap_before !== old_snaps + 32'(offset - 2 >= 1) || snap_after !== old_snaps + 32'(offset + 2 >= 1))
        fail($sformatf("SNAP_COUNT reads %0d at L%s and %0d at L%s, with L the third pclk edge after the boundary entered stage 23 at %0.3f ns; expected %0d and %0d",
                       snap_before, signed_text(offset - 2), snap_after, signed_text(offset + 2), stage_23 / 1000.0,
                       old_snaps + 32'(offset - 2 >= 1), old_snaps + 32'(offset + 2 >= 1)));
      decided = 1'b1;
    end
    wait_field(f, STATUS_SETTLE);
    read_status(status, snaps, counts);
    apply_status_events();
    status_reads++;
    if (state_count != 1 || snaps !== old_snaps + 1 || counts !== state_counts[0]) begin
      fail($sformatf("status after a W1C at a snapshot: SNAP_COUNT %0d, expected %0d", snaps, old_snaps + 1));
      decided = 1'b0;
    end else if (state_counts[0][31:0] == 0) begin
      fail($sformatf("bench: field %0d has no miss of instance 0", f - 1));
      decided = 1'b0;
    end
    if (status[2:0] !== {committed_flag, 2'b00} || status[31:8] !== 24'd0)
      fail($sformatf("STATUS reads %h; expected CORE_RESET 0, COMMIT_PENDING 0, COMMITTED %b", status, committed_flag));
    if (decided) begin
      // A W1C leaves every flag that a snapshot sets at the end of its setup cycle or later, set before or not.
      expected = nonzero(state_counts[0]) & ~(cleared & {4{offset >= 1}});
      w1c_flags[offset + 3] = {w1c_flags[offset + 3], status[4] ? "1" : "0"};
      if (held_set && state_counts[0][32 * held +: 32] != 0) begin
        w1c_held_flags[offset + 3] = {w1c_held_flags[offset + 3], status[4 + held] ? "1" : "0"};
        w1c_held_judged++;
      end
      $display("W1C at L%s: MISS_FLAG0 %b, MISS_FLAG%0d %b (%0s before), the first pclk edge %0.3f ns after the boundary entered stage 23",
               signed_text(offset), status[4], held, status[4 + held], held_set ? "set" : "clear",
               (landing - 2 * period - stage_23) / 1000.0);
      if (status[7:4] !== expected)
        fail($sformatf("miss flags %b after a W1C of flags %b whose setup cycle ended at L%s, expected %b",
                       status[7:4], cleared, signed_text(offset), expected));
    end
    adopt_status(status, snaps, counts);
  endtask

  // Each offset is judged in W1C_ROUNDS boundaries. The phase of pclk against the boundary moves from one field to the
  // next, so the rounds see different phases. The held flag moves from instance 1 to 3, so that the W1C before has
  // not cleared it.
  task automatic clear_flag_sweep();
    string shown;
    string held_shown;
    bit decided;
    int offset;
    int judged;
    w1c_skipped = 0;
    w1c_held_judged = 0;
    judged = 0;
    for (int n = 0; n < 7; n++) begin
      w1c_flags[n] = "";
      w1c_held_flags[n] = "";
    end
    for (int tries = 0; judged < 7 * W1C_ROUNDS && tries < 7 * W1C_ROUNDS + 6; tries++) begin
      offset = judged % 7 - 3;
      clear_flag_at_snapshot(offset, 1 + tries % 3, decided);
      judged += int'(decided);
      wait_field(raster_field, STATUS_SETTLE + 50);
    end
    shown = "";
    held_shown = "";
    for (int offset = -3; offset <= 3; offset++) begin
      shown = {shown, " L", signed_text(offset), ":", w1c_flags[offset + 3]};
      held_shown = {held_shown, " L", signed_text(offset), ":", w1c_held_flags[offset + 3]};
    end
    $display("MISS_FLAG0 after a W1C whose setup cycle ends at L + offset:%s (expected 1 to L+0, 0 from L+1); %0d boundaries judged, %0d not judged with edges within %0d ps",
             shown, judged, w1c_skipped, SNAP_MARGIN_PS);
    $display("Held flag, set before and by the snapshot, after the same W1C:%s (expected 1 to L+0, 0 from L+1); %0d judged",
             held_shown, w1c_held_judged);
    if (judged < 7 * W1C_ROUNDS)
      fail($sformatf("W1C at a snapshot judged at %0d boundaries, fewer than %0d", judged, 7 * W1C_ROUNDS));
    if (w1c_held_judged < 7 * W1C_ROUNDS)
      fail($sformatf("W1C of a flag set before a snapshot judged at %0d boundaries, fewer than %0d", w1c_held_judged,
                     7 * W1C_ROUNDS));
  endtask

  // TEST MODE
  // With test_mode high and scan_en low, as in the capture cycles of a scan test, both reset pins act on the flops
  // directly. apb_pready follows presetn, STATUS shows CORE_RESET clear to a read whose setup phase ends at the first
  // pclk edge after rst_n rises, and fill_ready rises at the first clk edge. Test mode ends only once every reset
  // synchronizer has released, so that leaving it asserts no reset.
  task automatic test_mode_resets();
    logic [31:0] data;
    bit error;
    real done;
    int ticket;
    wait (apb_requests.size() == 0 && apb_completed == apb_issued);
    to_quiet_time();
    test_mode = 1'b1;

    to_quiet_time();
    presetn = 1'b0;
    apb_reset_fell();
    #0.1;
    if (apb_pready !== 1'b0)
      fail("apb_pready still high after presetn fell in test mode");
    repeat (RESET_PCLK_PERIODS) @(posedge pclk);
    to_quiet_time();
    presetn = 1'b1;
    #0.1;
    if (apb_pready !== 1'b1)
      fail("apb_pready still low after presetn rose in test mode");
    first_access_after_presetn(1'b1);

    to_quiet_time();
    rst_n = 1'b0;
    core_reset_fell();
    repeat (RESET_CLK_CYCLES) @(posedge clk);
    @(posedge pclk);
    to_quiet_time();
    rst_n = 1'b1;
    core_reset_rose();
    ticket = apb_post(1'b0, STATUS, 32'd0);
    fork
      begin
        @(posedge clk);
        @(negedge clk);
        if (fill_ready !== 1'b1)
          fail("fill_ready still low at the first clk edge after rst_n rose in test mode");
      end
      begin
        apb_result(ticket, data, error, done);
        if (error || data[0] !== 1'b0)
          fail($sformatf("STATUS reads %h, PSLVERR %b, at the first pclk edge after rst_n rose in test mode; CORE_RESET must be clear",
                         data, error));
      end
    join

    repeat (3) @(posedge pclk);
    to_quiet_time();
    test_mode = 1'b0;
    expect_read(ID, ID_VALUE, '1, "ID after test mode");
  endtask

  // Register access, commits near a boundary and in a core reset, W1C at a snapshot, and resets in test mode
  task automatic test_apb();
    int a;
    int b;
    int id;
    a = slot_set(0, 1);
    b = slot_set(0, 2);
    power_up();
    check_reset_values();
    check_register_access();
    check_commit_refusals(a);
    start_raster();
    wait_field(0, STATUS_SETTLE);
    check_status();
    id = b;
    for (int lead = 200; lead >= -40; lead -= 16) begin
      commit_near_boundary(id, lead);
      id = id == a ? b : a;
      settle_sets();
      quiet_status();
    end
    commit_in_core_reset(id);
    settle_sets();
    quiet_status();
    clear_flags(4'b0101);
    quiet_status();
    clear_flag_sweep();
    stop_raster();
    test_mode_resets();
  endtask

  // RESET TESTS
  // Each seed takes every sixth entry of the sweeps of reset timing across the transfers, and one reset of each kind
  // at a random point of the traffic. Every sixth time of rst_n in the setup cycle of a COMMIT follows.
  localparam int SEEDS = 6;

  // rst_n falls this many picoseconds before the end of a COMMIT's setup cycle. These episodes come after the shuffled
  // ones, so that they leave the random choices of the others as they were.
  int setup_leads [0:11] = '{19500, 15000, 10000, 5000, 2000, 1000, 500, 200, 50, 10, 1, 0};

  string episode_name [1:8] = '{"rst_n in a commit transfer", "presetn in a commit transfer",
                                 "rst_n in a status transfer", "presetn in a status transfer",
                                 "rst_n in traffic", "presetn in a burst", "both resets",
                                 "rst_n in the setup cycle of a COMMIT"};
  int episode_kind [0:127];
  int episode_offset [0:127];
  int episode_count;

  task automatic add_episode(int kind, int offset);
    episode_kind[episode_count] = kind;
    episode_offset[episode_count] = offset;
    episode_count++;
  endtask

  task automatic plan_episodes();
    int all_kind [0:127];
    int all_offset [0:127];
    int all_count;
    all_count = 0;
    for (int offset = 0; offset <= 28; offset += 2) begin
      all_kind[all_count] = 1;
      all_offset[all_count] = offset;
      all_count++;
    end
    for (int offset = 0; offset <= 11; offset++) begin
      all_kind[all_count] = 2;
      all_offset[all_count] = offset;
      all_count++;
    end
    for (int offset = 16; offset <= 58; offset += 3) begin
      all_kind[all_count] = 3;
      all_offset[all_count] = offset;
      all_count++;
    end
    for (int offset = 16; offset <= 76; offset += 4) begin
      all_kind[all_count] = 4;
      all_offset[all_count] = offset;
      all_count++;
    end
    episode_count = 0;
    for (int n = 0; n < all_count; n++)
      if (n % SEEDS == (seed - 1) % SEEDS)
        add_episode(all_kind[n], all_offset[n]);
    add_episode(5, 0);
    add_episode(6, 0);
    add_episode(7, 0);
    for (int n = episode_count - 1; n > 0; n--) begin
      int other = random_below(n + 1);
      int kind = episode_kind[n];
      int offset = episode_offset[n];
      episode_kind[n] = episode_kind[other];
      episode_offset[n] = episode_offset[other];
      episode_kind[other] = kind;
      episode_offset[other] = offset;
    end
    foreach (setup_leads[n])
      if (n % SEEDS == (seed - 1) % SEEDS)
        add_episode(8, setup_leads[n]);
  endtask

  function automatic int other_set(int exclude);
    int id;
    for (int n = 0; n < 3; n++) begin
      id = slot_set(0, 1 + (random_below(3) + n) % 3);
      if (id != exclude && id >= 0)
        return id;
    end
    return slot_set(0, 1);
  endfunction

  // The first access after presetn waits while it rises: STATUS shows nothing but the core's reset state, and the
  // shadow registers are back at their reset values unless a write held through the reset has landed since.
  task automatic first_access_after_presetn(bit shadow_reset);
    logic [31:0] data;
    bit error;
    apb_read(STATUS, data, error);
    if (error || data[31:1] !== 31'd0)
      fail($sformatf("first STATUS read after presetn: %h, PSLVERR %b", data, error));
    if (shadow_reset)
      expect_read(BACKGROUND, {2'b00, 10'd64, 10'd512, 10'd512}, '1, "BACKGROUND after presetn");
  endtask

  task automatic wait_core_out_of_reset();
    logic [31:0] data;
    bit error;
    for (int n = 0; n < 100; n++) begin
      apb_read(STATUS, data, error);
      if (!data[0] && !data[1]) begin
        commit_pending = 1'b0;
        return;
      end
    end
    fail("STATUS never showed the core out of reset");
  endtask

  task automatic reset_in_commit(bit core, int offset);
    bit refused;
    real done;
    int id;
    id = other_set(settled_set);
    wait_field(raster_field, STATUS_SETTLE + 100);
    program_set(id);
    @(negedge pclk);
    commit(id, refused, done);
    if (refused)
      fail("COMMIT refused before a reset");
    if (core) begin
      #(done + offset * 2.0 * clk_half - $realtime);
      pulse_core_reset(RESET_CLK_CYCLES);
      wait_core_out_of_reset();
    end else begin
      #(done + offset * 2.0 * pclk_half - $realtime);
      pulse_apb_reset(RESET_PCLK_PERIODS);
      first_access_after_presetn(1'b1);
    end
  endtask

  // COMMIT AT A CORE RESET
  // rst_n falls lead picoseconds before the rising pclk edge that ends the setup cycle of a COMMIT. Either the COMMIT
  // is refused and the core repeats the set committed before, or it is accepted and its set applies after the reset.
  // The pixels of the fields after the reset tell the two sets apart, and a STATUS read during the reset must show
  // COMMIT_PENDING exactly when the COMMIT was accepted. The fall keeps 0.4 ns from every clk edge, so that the bench
  // knows the clk cycle of the reset.
  int setup_refused;
  int setup_accepted;

  task automatic core_reset_in_commit_setup(int lead);
    logic [31:0] data;
    bit error;
    bit refused;
    real done;
    longint period;
    longint setup_end;
    int previous;
    int id;
    period = longint'(2.0 * pclk_half * 1000.0);
    wait_field(raster_field, STATUS_SETTLE + 100);
    if (!committed_flag)
      commit_set(other_set(settled_set));
    previous = transfer_set;
    id = other_set(previous);
    program_set(id);
    apb_read(STATUS, data, error);
    if (error || data[3:0] !== 4'b0100)
      fail($sformatf("bench: STATUS reads %h before a COMMIT at a core reset; expected COMMITTED alone", data));
    setup_end = pclk_rise_after(now_ps() + 40_000);
    while (!clk_quiet_at(setup_end - lead))
      setup_end += period;
    fork
      begin
        #((setup_end - 19_000 - now_ps()) / 1000.0);
        apb_result(apb_post(1'b1, CONTROL, 32'd1), data, refused, done);
        if (longint'(done * 1000.0) != setup_end + period)
          fail($sformatf("bench: the COMMIT's setup cycle ended at %0.3f ns, planned %0.3f ns", done - 2.0 * pclk_half,
                         setup_end / 1000.0));
        if (refused) begin
          setup_refused++;
        end else begin
          setup_accepted++;
          note_commit(id, done);
        end
        apb_read(STATUS, data, error);
        if (rst_n)
          fail("bench: rst_n rose before the STATUS read that follows a COMMIT at a core reset");
        if (error || data[3:0] !== {2'b01, !refused, 1'b1})
          fail($sformatf("STATUS reads %h during a core reset that fell %0d ps before the end of a COMMIT's setup cycle, which got PSLVERR %b; expected CORE_RESET 1, COMMIT_PENDING %b and COMMITTED 1",
                         data, lead, refused, !refused));
      end
      begin
        #((setup_end - lead - now_ps()) / 1000.0);
        rst_n = 1'b0;
        core_reset_fell();
        repeat (RESET_CLK_CYCLES) @(posedge clk);
        release_core_reset();
      end
    join
    $display("rst_n %0d ps before the end of a COMMIT's setup cycle: PSLVERR %b, set %0d expected after the reset", lead,
             refused, transfer_set);
    wait_core_out_of_reset();
  endtask

  task automatic reset_in_snapshot(bit core, int offset);
    int f;
    f = raster_field + 1;
    wait (field_accepted[f] || raster_field > f);
    wait_cycle(field_vs_cycle[f] + offset);
    if (core) begin
      pulse_core_reset(RESET_CLK_CYCLES);
      wait_core_out_of_reset();
    end else begin
      pulse_apb_reset(RESET_PCLK_PERIODS);
      first_access_after_presetn(1'b1);
    end
  endtask

  // A core reset at a random point, with a COMMIT and a STATUS read while it lasts.
  task automatic core_reset_anywhere();
    logic [31:0] data;
    bit error;
    bit refused;
    real done;
    int f;
    int length;
    f = raster_field + 1;
    length = RESET_CLK_CYCLES + random_below(20);
    wait (raster_field >= f);
    if (random_below(2) == 0)
      wait_cycle(start_cycle + field_start(f) + field_vpre(f) + random_below(50) - length);
    else
      wait_cycle(start_cycle + field_end(f) + 11 + random_below(300));
    fork
      pulse_core_reset(length);
      begin
        wait (!rst_n);
        repeat (2) @(negedge pclk);
        commit(slot_set(0, 1), refused, done);
        if (!refused)
          fail("COMMIT taken while the core is in reset");
        apb_read(STATUS, data, error);
        if (data[0] !== 1'b1)
          fail($sformatf("STATUS reads %h during a core reset", data));
      end
    join
    wait_core_out_of_reset();
  endtask

  // presetn at a random point of a burst of shadow writes, one of which then waits through the reset.
  task automatic apb_reset_anywhere();
    int id;
    id = other_set(settled_set);
    wait_field(raster_field, STATUS_SETTLE + 100);
    fork
      program_set(id);
      begin
        #(random_below(1200) * 1.0);
        pulse_apb_reset(RESET_PCLK_PERIODS + random_below(5));
      end
    join
    wait (apb_requests.size() == 0 && apb_completed == apb_issued);
    first_access_after_presetn(1'b0);
  endtask

  // Both resets together at their minimum length, from a commit transfer, a snapshot or active video.
  task automatic both_resets_anywhere();
    bit refused;
    real done;
    int choice;
    int f;
    int id;
    choice = random_below(3);
    if (choice == 0) begin
      wait_field(raster_field, STATUS_SETTLE + 100);
      id = other_set(settled_set);
      program_set(id);
      commit(id, refused, done);
      #(random_below(300) * 1.0);
    end else if (choice == 1) begin
      f = raster_field + 1;
      wait (field_accepted[f] || raster_field > f);
      wait_cycle(field_vs_cycle[f] + 12 + random_below(60));
    end else begin
      f = raster_field + 1;
      wait (raster_field >= f);
      wait_cycle(start_cycle + field_start(f) + field_vpre(f) + random_below(60));
    end
    pulse_both_resets();
    first_access_after_presetn(1'b1);
    wait_core_out_of_reset();
  endtask

  task automatic test_resets();
    power_up();
    plan_episodes();
    // Pixels ahead of the first rt_vs all miss, because the reset cleared the coefficients. The first snapshot must
    // count them in every instance, since the counters start from the reset and not from a boundary.
    lead_left = LEAD_PIXELS;
    wait (lead_left == 0);
    wait_cycle(cycle + LATENCY + 8);
    start_raster();
    // After power-up without a COMMIT the engine runs on the reset values.
    wait_field(0, STATUS_SETTLE);
    check_status();
    wait_field(1, STATUS_SETTLE);
    check_status();
    commit_set(slot_set(0, 1));
    settle_sets();
    quiet_status();
    for (int n = 0; n < episode_count; n++) begin
      $display("episode %0d at clk cycle %0d, field %0d: %s, offset %0d", n, cycle, raster_field,
               episode_name[episode_kind[n]], episode_offset[n]);
      case (episode_kind[n])
        1: reset_in_commit(1'b1, episode_offset[n]);
        2: reset_in_commit(1'b0, episode_offset[n]);
        3: reset_in_snapshot(1'b1, episode_offset[n]);
        4: reset_in_snapshot(1'b0, episode_offset[n]);
        5: core_reset_anywhere();
        6: apb_reset_anywhere();
        8: core_reset_in_commit_setup(episode_offset[n]);
        default: both_resets_anywhere();
      endcase
      settle_sets();
      quiet_status();
    end
    stop_raster();
  endtask

  // MEMORY TEST
  // Probe strobes while the raster is held and fill_ready is low: a field start and a line of pixels every 1,000
  // cycles, none of which the core may take.
  task automatic drive_probe();
    int phase;
    phase = probe_cycle % 1000;
    probe_cycle++;
    rt_vs = phase == 500;
    rt_hs = phase == 700;
    rt_de = phase > 700 && phase <= 780;
    probe_boundaries += int'(rt_vs);
    probe_pixels += int'(rt_de);
  endtask

  task automatic hold_raster_after(int f);
    wait (raster_field >= f);
    wait_cycle(start_cycle + field_end(f) + LATENCY + 8);
    raster_hold = 1'b1;
  endtask

  // Every tile is loaded again, and the raster goes on once the beats are taken.
  task automatic refill_and_release();
    for (int k = 0; k < 4; k++)
      loaded_image[k] = -1;
    plan_reload(raster_field + 1, cycle + 1);
    wait (reload_head == reload_tail);
    wait_cycle(cycle + 8);
    raster_hold = 1'b0;
  endtask

  task automatic memtest_start(output real access);
    logic [31:0] unused;
    bit error;
    real done;
    memtest_open = 1'b1;
    memtest_lows = 0;
    apb_result(apb_post(1'b1, MEMTEST_CONTROL, 32'd1), unused, error, done);
    access = done - 2.0 * pclk_half;
    if (error)
      fail("START refused with no memory test running and the core out of reset");
  endtask

  // MEMTEST_STATUS is polled until BUSY clears. DONE and FAIL are then judged, and fill_ready must have been low
  // once, from within START_TO_READY_NS of the START's access cycle. A test on an idle block keeps it low for
  // MBIST_CYCLES, and one in traffic for at most the pipeline's depth longer.
  task automatic memtest_finish(real access, logic [15:0] expected, bit idle);
    logic [31:0] data;
    bit error;
    int polls;
    int cycles;
    polls = 0;
    do begin
      repeat (8) @(posedge pclk);
      apb_read(MEMTEST_STATUS, data, error);
      if (error)
        fail("read of MEMTEST_STATUS gave PSLVERR");
      if (polls == 0 && (data[1:0] !== 2'b01 || data[31:16] !== fail_shown))
        fail($sformatf("MEMTEST_STATUS reads %h in the first poll after START; expected BUSY, not DONE, and FAIL %h held",
                       data, fail_shown));
      polls++;
    end while (data[0] === 1'b1 && polls < 1000);
    memtests++;
    if (data[0] !== 1'b0) begin
      fail("BUSY never cleared after START");
      return;
    end
    if (data[1] !== 1'b1 || data[15:2] !== 14'd0 || data[31:16] !== expected)
      fail($sformatf("test %0d: MEMTEST_STATUS reads %h after BUSY cleared; expected DONE with FAIL %h", memtests,
                     data, expected));
    if (memtest_low || memtest_lows != 1) begin
      fail($sformatf("test %0d: fill_ready %s, %0d periods low since START", memtests,
                     memtest_low ? "still low after the result" : "rose", memtest_lows));
      memtest_open = 1'b0;
      return;
    end
    if (memtest_fall_time < access || memtest_fall_time > access + START_TO_READY_NS)
      fail($sformatf("test %0d: fill_ready fell %0.3f ns after the START's access cycle began, allowed 0 to %0.3f",
                     memtests, memtest_fall_time - access, START_TO_READY_NS));
    cycles = int'(memtest_rise_cycle - memtest_fall_cycle);
    if (cycles < MEMTEST_OPERATIONS)
      fail($sformatf("test %0d: fill_ready low for %0d cycles, fewer than the test's %0d operations", memtests,
                     cycles, MEMTEST_OPERATIONS));
    if (idle && mbist_cycles < 0)
      mbist_cycles = cycles;
    if (idle && cycles != MBIST_CYCLES)
      fail($sformatf("test %0d on an idle block: fill_ready low for %0d cycles, the specification gives %0d", memtests,
                     cycles, MBIST_CYCLES));
    else if (!idle && (cycles < MBIST_CYCLES || cycles > MBIST_CYCLES + LATENCY))
      fail($sformatf("test %0d in traffic: fill_ready low for %0d cycles, on an idle block %0d", memtests, cycles,
                     MBIST_CYCLES));
    $display("memory test %0d at clk cycle %0d: MEMTEST_STATUS %h, fill_ready low for %0d cycles", memtests,
             memtest_fall_cycle, data, cycles);
    fail_shown = data[31:16];
    memtest_open = 1'b0;
  endtask

  task automatic memtest_idle(logic [15:0] expected);
    real access;
    wait (apb_requests.size() == 0 && apb_completed == apb_issued);
    memtest_start(access);
    memtest_finish(access, expected, 1'b1);
  endtask

  // A test started in the active video of field f. The pixels taken before fill_ready fell come out as usual, the
  // rest of the field is not taken, and a set committed during the test applies at the next boundary. START and a
  // write of MEMTEST_STATUS are refused while the test runs.
  task automatic memtest_in_traffic(int f);
    logic [31:0] data;
    bit error;
    bit refused;
    real access;
    real done;
    int id;
    id = other_set(settled_set);
    wait_field(f - 1, STATUS_SETTLE);
    program_set(id);
    wait (raster_field >= f);
    wait_cycle(start_cycle + field_start(f) + field_vpre(f) + 8);
    memtest_start(access);
    expect_write(MEMTEST_CONTROL, 32'd1, 1'b1, "MEMTEST_CONTROL while BUSY");
    expect_write(MEMTEST_STATUS, 32'hFFFF_FFFF, 1'b1, "MEMTEST_STATUS");
    commit(id, refused, done);
    if (refused)
      fail("COMMIT refused during a memory test");
    apb_read(MEMTEST_STATUS, data, error);
    if (error || data !== 32'd1)
      fail($sformatf("MEMTEST_STATUS reads %h, PSLVERR %b, during a test; expected BUSY alone", data, error));
    hold_raster_after(f);
    memtest_finish(access, 16'h0000, 1'b0);
    if (probe_boundaries == 0 || probe_pixels == 0)
      fail("bench: no probe strobes while fill_ready was low");
    refill_and_release();
  endtask

  // BUSY is clear from the first rising pclk edge after rst_n falls. The read is posted at that edge, so with the
  // master idle its setup cycle is the next pclk cycle and it completes four half periods after the edge.
  task automatic busy_after_core_reset(string what);
    logic [31:0] data;
    bit error;
    real done;
    real edge_time;
    @(posedge pclk);
    edge_time = $realtime;
    apb_result(apb_post(1'b0, MEMTEST_STATUS, 32'd0), data, error, done);
    if (done - edge_time > 4.0 * pclk_half + 0.01)
      fail($sformatf("bench: the MEMTEST_STATUS read after %s completed %0.3f ns after the first pclk edge", what,
                     done - edge_time));
    if (error || data !== {fail_shown, 16'h0000})
      fail($sformatf("MEMTEST_STATUS reads %h, PSLVERR %b, in the first setup cycle after the first pclk edge after rst_n fell in %s; expected BUSY clear and FAIL %h alone",
                     data, error, what, fail_shown));
  endtask

  // rst_n in the middle of a test, and rst_n in the access cycle of a START, before the core can take it. Neither
  // gives a result, no test runs after the reset, and a START is refused while STATUS shows the core in reset.
  task automatic memtest_core_reset(int f);
    logic [31:0] data;
    bit error;
    real access;
    hold_raster_after(f);
    memtest_start(access);
    wait_cycle(cycle + 1000);
    if (!memtest_low)
      fail("fill_ready high 1,000 cycles into a memory test");
    fork
      pulse_core_reset(RESET_CLK_CYCLES);
      begin
        wait (!rst_n);
        memtest_open = 1'b0;
        busy_after_core_reset("a test");
        for (int n = 0; n < 10; n++) begin
          apb_read(STATUS, data, error);
          if (data[0])
            break;
        end
        apb_read(MEMTEST_STATUS, data, error);
        if (error || data !== {fail_shown, 16'h0000})
          fail($sformatf("MEMTEST_STATUS reads %h during a core reset that cut a test; expected FAIL %h held alone", data,
                         fail_shown));
        expect_write(MEMTEST_CONTROL, 32'd1, 1'b1, "MEMTEST_CONTROL while CORE_RESET");
      end
    join
    wait_core_out_of_reset();
    expect_read(MEMTEST_STATUS, {fail_shown, 16'h0000}, '1, "MEMTEST_STATUS after a core reset that cut a test");

    wait (apb_requests.size() == 0 && apb_completed == apb_issued);
    memtest_open = 1'b1;
    fork
      begin
        logic [31:0] unused;
        real done;
        apb_result(apb_post(1'b1, MEMTEST_CONTROL, 32'd1), unused, error, done);
        if (error)
          fail("START refused before a core reset");
      end
      begin
        wait (apb_psel && apb_penable && apb_paddr == MEMTEST_CONTROL);
        to_quiet_time();
        rst_n = 1'b0;
        memtest_open = 1'b0;
        core_reset_fell();
        repeat (RESET_CLK_CYCLES) @(posedge clk);
        release_core_reset();
      end
    join
    wait_core_out_of_reset();
    wait_cycle(cycle + 200);
    expect_read(MEMTEST_STATUS, {fail_shown, 16'h0000}, '1, "MEMTEST_STATUS after a core reset in the access cycle of START");

    // rst_n right after fill_ready rises at the end of a test, before the result has landed
    memtest_start(access);
    wait (memtest_low);
    wait (!memtest_low);
    fork
      pulse_core_reset(RESET_CLK_CYCLES);
      begin
        wait (!rst_n);
        memtest_open = 1'b0;
      end
    join
    wait_core_out_of_reset();
    data = 32'd1;
    for (int n = 0; n < 100 && data[0]; n++)
      apb_read(MEMTEST_STATUS, data, error);
    if (data !== 32'd0 && data !== 32'd2)
      fail($sformatf("MEMTEST_STATUS reads %h after a core reset between the end of a test and its result; expected the whole fault-free result or none",
                     data));
    $display("rst_n between the end of a test and its result: %0s", data[1] ? "the result landed" : "no result");
    if (data[1])
      fail_shown = data[31:16];
    refill_and_release();
  endtask

  // presetn in the middle of a test clears the pclk side. The core's test runs on, BUSY shows it from the first
  // transfer after presetn, a START meanwhile is refused, and its result is dropped. A new test then passes. Then
  // presetn falls 1 ns after the access cycle of a START, before the core can take it: the test may run or not, and no
  // result lands. Last, rst_n falls in a test that presetn has cut, where BUSY comes from the core's side alone.
  task automatic memtest_apb_reset(int f);
    logic [31:0] data;
    bit error;
    real access;
    hold_raster_after(f);
    memtest_start(access);
    wait_cycle(cycle + 1500);
    pulse_apb_reset(RESET_PCLK_PERIODS);
    apb_read(MEMTEST_STATUS, data, error);
    if (error || data !== 32'd1)
      fail($sformatf("MEMTEST_STATUS reads %h in the first transfer after presetn during a test; expected BUSY alone",
                     data));
    expect_write(MEMTEST_CONTROL, 32'd1, 1'b1, "MEMTEST_CONTROL while the core finishes a test cut by presetn");
    for (int n = 0; n < 1000 && data[0]; n++) begin
      repeat (8) @(posedge pclk);
      apb_read(MEMTEST_STATUS, data, error);
    end
    if (data !== 32'd0)
      fail($sformatf("MEMTEST_STATUS reads %h after the core's test ended; the result of a test cut by presetn must be dropped",
                     data));
    if (memtest_low || memtest_lows != 1)
      fail($sformatf("fill_ready low %0d times during a test cut by presetn, %s", memtest_lows,
                     memtest_low ? "and still low" : "then high"));
    memtest_open = 1'b0;
    first_access_after_presetn(1'b1);
    memtest_idle(16'h0000);

    wait (apb_requests.size() == 0 && apb_completed == apb_issued);
    memtest_start(access);
    #(access + 2.0 * pclk_half + 1.0 - $realtime);
    pulse_apb_reset(RESET_PCLK_PERIODS);
    first_access_after_presetn(1'b1);
    repeat (20) @(posedge pclk);
    data = 32'd1;
    for (int n = 0; n < 1000 && data[0]; n++) begin
      repeat (8) @(posedge pclk);
      apb_read(MEMTEST_STATUS, data, error);
    end
    if (data !== 32'd0 || memtest_low || memtest_lows > 1)
      fail($sformatf("MEMTEST_STATUS %h, fill_ready low %0d times, after presetn right after START; the test may run once and its result must be dropped",
                     data, memtest_lows));
    $display("presetn right after START: %0s", memtest_lows == 0 ? "no test ran" : "the test ran");
    memtest_open = 1'b0;

    // presetn and then rst_n in one test
    wait (apb_requests.size() == 0 && apb_completed == apb_issued);
    memtest_start(access);
    wait_cycle(cycle + 1500);
    pulse_apb_reset(RESET_PCLK_PERIODS);
    apb_read(MEMTEST_STATUS, data, error);
    if (error || data !== 32'd1)
      fail($sformatf("MEMTEST_STATUS reads %h in the first transfer after presetn during a test; expected BUSY alone",
                     data));
    wait_cycle(cycle + 500);
    if (!memtest_low)
      fail("fill_ready high 500 cycles after presetn cut a test");
    fork
      pulse_core_reset(RESET_CLK_CYCLES);
      begin
        wait (!rst_n);
        memtest_open = 1'b0;
        busy_after_core_reset("a test after presetn");
      end
    join
    wait_core_out_of_reset();
    expect_read(MEMTEST_STATUS, 32'd0, '1, "MEMTEST_STATUS after presetn and a core reset in one test");
    refill_and_release();
  endtask

  // test_mode raised around the cycle in which the instances take mt_start, and once inside the test's first
  // element. A test goes on with the banks held off, or does not start, and rst_n falls, test_mode falls while it is
  // low, and rst_n stays low for its minimum length. The bank model checks that no port is enabled near a change of
  // BIST_EN. A new test then passes.
  task automatic memtest_test_mode(int f);
    int delays [0:8] = '{2, 3, 4, 5, 6, 7, 8, 9, 400};
    real access;
    hold_raster_after(f);
    foreach (delays[n]) begin
      wait (apb_requests.size() == 0 && apb_completed == apb_issued);
      memtest_start(access);
      wait (memtest_low);
      wait_cycle(cycle + delays[n]);
      to_quiet_time();
      test_mode = 1'b1;
      wait_cycle(cycle + 40);
      to_quiet_time();
      rst_n = 1'b0;
      memtest_open = 1'b0;
      core_reset_fell();
      repeat (4) @(posedge clk);
      to_quiet_time();
      test_mode = 1'b0;
      repeat (RESET_CLK_CYCLES) @(posedge clk);
      release_core_reset();
      wait_core_out_of_reset();
      expect_read(MEMTEST_STATUS, {fail_shown, 16'h0000}, '1, "MEMTEST_STATUS after a test in test mode and a core reset");
    end
    memtest_idle(16'h0000);
    refill_and_release();
  endtask

  // Fill beats taken in test mode with scan_en low must write no bank, and the banks keep their words through the
  // core reset that ends test mode. Every tile is offered again in complement while the raster is held, and the
  // next field is rendered from the tiles loaded before, without a reload. The reset pins change only with both
  // clocks stopped, as in test mode they reach the flops directly.
  task automatic memtest_test_mode_fill();
    int rendered;
    int taken_before;
    int errors_before;
    int read_samples [0:3];
    int alive;
    logic [35:0] entry;
    commit_set(other_set(settled_set));
    settle_sets();
    hold_raster_after(raster_field);
    rendered = raster_field + 1;
    wait (reload_head == reload_tail);
    for (int k = 0; k < 4; k++)
      if (loaded_image[k] != field_image(rendered, k))
        fail($sformatf("bench: tile %0d holds image %0d, field %0d needs %0d", k, loaded_image[k], rendered,
                       field_image(rendered, k)));
    wait_cycle(cycle + 8);
    wait (apb_requests.size() == 0 && apb_completed == apb_issued);
    to_quiet_time();
    test_mode = 1'b1;

    // Complement beats
    wait_cycle(cycle + 4);
    beat_inverted = 1'b1;
    for (int k = 0; k < 4; k++)
      for (int address = 0; address < 256; address++) begin
        reload_instance[reload_tail % RELOAD_RING] = k;
        reload_address[reload_tail % RELOAD_RING] = address;
        reload_image[reload_tail % RELOAD_RING] = loaded_image[k];
        reload_tail++;
      end
    taken_before = taken_count;
    reload_start = cycle + 1;
    wait (reload_head == reload_tail);
    if (taken_count - taken_before != 1024)
      fail($sformatf("%0d of 1,024 fill beats taken in test mode", taken_count - taken_before));
    wait_cycle(cycle + 16);
    beat_inverted = 1'b0;

    // Reset with the clocks stopped
    to_quiet_time();
    clocks_stopped = 1'b1;
    #(4.0 * pclk_half);
    rst_n = 1'b0;
    memtest_open = 1'b0;
    core_reset_fell();
    #(pclk_half);
    test_mode = 1'b0;
    #(pclk_half);
    to_quiet_time();
    clocks_stopped = 1'b0;
    repeat (RESET_CLK_CYCLES) @(posedge clk);
    release_core_reset();
    wait_core_out_of_reset();
    expect_read(MEMTEST_STATUS, {fail_shown, 16'h0002}, '1, "MEMTEST_STATUS, DONE held through a core reset,");

    // Field from the old tiles
    wait_cycle(cycle + int'(COMMIT_LEAD_NS / (2.0 * clk_half)) + 8);
    errors_before = errors;
    raster_hold = 1'b0;
    wait_field(rendered, field_end(rendered) - field_start(rendered) + LATENCY + 4);
    if (field_checked[rendered] != field_width(rendered) * field_height(rendered))
      fail($sformatf("field %0d after test mode: %0d of %0d pixels checked", rendered, field_checked[rendered],
                     field_width(rendered) * field_height(rendered)));
    if (errors != errors_before)
      fail($sformatf("field %0d after test mode differs from the tiles loaded before it; fill beats taken in test mode reached the banks",
                     rendered));
    for (int k = 0; k < 4; k++)
      read_samples[k] = 0;
    alive = field_alive[rendered];
    for (int slot = 0; slot < 4; slot++)
      if (alive[slot]) begin
        for (int index = 0; index < field_width(rendered) * field_height(rendered); index++) begin
          entry = expected_entry(rendered, slot, index);
          for (int k = 0; k < 4; k++)
            read_samples[k] += int'(!entry[32 + k]);
        end
        break;
      end
    $display("field %0d after fill beats in test mode: %0d, %0d, %0d and %0d samples read from the tiles of instances 0 to 3",
             rendered, read_samples[0], read_samples[1], read_samples[2], read_samples[3]);
    for (int k = 0; k < 4; k++)
      if (read_samples[k] == 0)
        fail($sformatf("bench: field %0d reads no word of instance %0d", rendered, k));
  endtask

  // One test for each fault that the bank model reads from the same argument, then one with none. The fields after
  // them are checked.
  task automatic memtest_faults(string list);
    string name;
    name = "";
    for (int i = 0; i <= list.len(); i++) begin
      if (i == list.len() || list.getc(i) == ",") begin
        memtest_idle(name == "none" ? 16'h0000 : FAULTY_BANKS);
        name = "";
      end else begin
        name = {name, string'(list.getc(i))};
      end
    end
    memtest_idle(16'h0000);
  endtask

  task automatic test_memtest();
    string faults;
    power_up();
    if ($value$plusargs("faults=%s", faults))
      memtest_faults(faults);
    else
      memtest_idle(16'h0000);
    start_raster();
    wait_field(0, STATUS_SETTLE);
    check_status();
    wait_field(1, STATUS_SETTLE);
    check_status();
    if (faults.len() == 0) begin
      memtest_in_traffic(2);
      settle_sets();
      quiet_status();
      memtest_core_reset(raster_field);
      settle_sets();
      quiet_status();
      memtest_apb_reset(raster_field);
      quiet_status();
      memtest_test_mode(raster_field);
      settle_sets();
      quiet_status();
      memtest_test_mode_fill();
      settle_sets();
      quiet_status();
    end
    stop_raster();
    if (mbist_cycles >= 0)
      $display("FIGURE mbist_cycles %0d", mbist_cycles);
  endtask

  // BENCH STATE
  // Everything that a sequence tracks starts afresh here, so that one run can repeat the resets sequence for several
  // seeds from a power-up each. The APB master, the checks' counters and the pixel output history carry on.
  task automatic clear_state();
    start_cycle = 0;
    raster_on = 1'b0;
    raster_done = 1'b0;
    lead_left = 0;
    raster_field = -1;
    next_vs = -1;
    first_de = -1;
    stop_field = -1;
    queue_head = queue_tail;
    boundaries = 0;
    last_boundary_field = -1;
    interval_field = -1;
    interval_missed = 0;
    marker_pending = 1'b0;
    marker_cycle = 0;
    marker_boundary = 0;
    settled_set = 0;
    coming_set = -1;
    coming_certain = 1'b0;
    coming_sure = 0.0;
    transfer_set = -1;
    committed_flag = 1'b0;
    commit_pending = 1'b0;
    core_resets = 0;
    apb_resets = 0;
    commit_resets = 0;
    apb_reset_cycle = -1;
    core_missing = 1'b1;
    ready_seen = 1'b0;
    ready_delay = 0;
    ready_cycle = 0;
    release_cycle = 0;
    fill_next = 0;
    reload_head = reload_tail;
    reload_start = 0;
    reload_field = -1;
    taken_count = 0;
    beat_on = 1'b0;
    beat_from_file = 1'b0;
    beat_instance = 0;
    beat_address = 0;
    beat_image = 0;
    beat_inverted = 1'b0;
    stray_first = -1;
    stray_last = -1;
    state_count = 1;
    state_snaps[0] = '0;
    state_counts[0] = '0;
    state_flags[0] = '0;
    episode_count = 0;
    status_events.delete();
    memtest_open = 1'b0;
    memtest_low = 1'b0;
    memtest_lows = 0;
    raster_hold = 1'b0;
    probe_cycle = 0;
    probe_pixels = 0;
    probe_boundaries = 0;
    for (int k = 0; k < 4; k++)
      loaded_image[k] = -1;
    for (int f = 0; f <= MAX_FIELDS; f++) begin
      field_alive[f] = 0;
      field_accepted[f] = 1'b0;
      field_checked[f] = 0;
      field_outputs[f] = 0;
      field_vs_cycle[f] = 0;
      field_vs_time[f] = 0.0;
      field_first_out[f] = 0;
      field_last_out[f] = 0;
    end
    for (int slot = 0; slot < 4; slot++)
      for (int k = 0; k < 4; k++)
        interval_counts[slot][k] = 0;
  endtask

  // RUN
  initial begin
    string run;
    // Both resets start released and fall after 100 ns. Verilator starts
    // every flop at zero, so the reset synchronizers must first release for
    // their outputs to fall and reset the flops behind stopped gated clocks.
    rst_n = 1'b1;
    presetn = 1'b1;
    idle_random = 32'h2468_ACE1;
    apb_idle_armed = 1'b0;
    apb_idle_sampled = 1'b0;
    #100;
    rst_n = 1'b0;
    presetn = 1'b0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    fill_valid = 1'b0;
    fill_pix = '0;
    fill_addr = '0;
    fill_inst = '0;
    rt_vs = 1'b0;
    rt_hs = 1'b0;
    rt_de = 1'b0;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = '0;
    apb_pwdata = '0;
    errors = 0;
    reported = 0;
    report_limit = 40;
    cycle = 0;
    queue_tail = 0;
    reload_tail = RELOAD_RING;
    mbist_cycles = -1;
    memtests = 0;
    last_pixel = '0;
    latency_min = 1 << 30;
    latency_max = 0;
    pixels_checked = 0;
    apb_issued = 0;
    apb_completed = 0;
    apb_idle_checks = 0;
    apb_idle_armed = 1'b1;
    stray_beats = 0;
    view_releases = 0;
    view_checks = 0;
    setup_refused = 0;
    setup_accepted = 0;
    apb_state = 0;
    apb_wait = 0;
    status_reads = 0;
    pixels_before = 0;
    releases_before = 0;
    checks_before = 0;
    status_before = 0;
    clear_state();

    if (!$value$plusargs("test=%s", test))
      test = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("seeds=%d", seeds))
      seeds = 1;
    if (!$value$plusargs("report=%d", report_limit))
      report_limit = 40;
    random_state = 32'h9E37_79B9 ^ (32'(seed) * 32'd7919);
    noise_state = 32'h1357_9BDF;

    $readmemh("tests/cases/header.hex", header_memory);
    $readmemh("tests/cases/tiles.hex", tile_memory);
    $readmemh("tests/cases/sets.hex", set_memory);
    run = test == "memtest" ? "resets" : test;
    $readmemh({"tests/cases/", run, "_fields.hex"}, field_memory);
    $readmemh({"tests/cases/", run, "_candidates.hex"}, candidate_memory);
    $readmemh({"tests/cases/", run, "_expected.hex"}, expected_memory);
    field_count = int'(field_memory[0][31:0]);
    fill_count = int'(field_memory[0][63:32]);
    fills_played = fill_count > 0;
    if (fills_played)
      $readmemh({"tests/cases/", run, "_fills.hex"}, fill_memory);
    if (header_memory[0] !== 32'(mbe_pkg::RECIP_BITS))
      fail($sformatf("the cases were generated for RECIP_BITS %0d, the package has %0d: run tests/cases/generate.py",
                     header_memory[0], mbe_pkg::RECIP_BITS));
    all_missed = header_memory[1][29:0];
    if (field_count <= 0 || field_count > MAX_FIELDS)
      fail($sformatf("no fields read for test %s", test));
    if (fill_count > MAX_FILLS || int'(header_memory[3]) > MAX_SETS)
      fail($sformatf("test %s has %0d fill beats and %0d sets, more than the bench holds", test, fill_count,
                     header_memory[3]));

    if (errors == 0)
      case (test)
        "workload", "bypass", "misses", "boundary", "range": run_schedule();
        "apb": test_apb();
        "resets": begin
          for (int n = 0; n < seeds; n++) begin
            if (n > 0) begin
              close_sequence();
              clear_state();
              seed++;
              random_state = 32'h9E37_79B9 ^ (32'(seed) * 32'd7919);
            end
            test_resets();
          end
        end
        "memtest": test_memtest();
        default: fail($sformatf("unknown test %s", test));
      endcase
    finish_run();
  end

  // WATCHDOG
  initial begin
    real limit;
    int count;
    if (!$value$plusargs("seeds=%d", count))
      count = 1;
    if (!$value$plusargs("limit_us=%f", limit))
      limit = 1500.0 * count;
    #(limit * 1000.0);
    $display("ERROR the run did not end within %0.0f us", limit);
    $display("BENCH FAIL watchdog");
    $finish;
  end

  // The checks at the end of each sequence, once per seed in a run of several
  task automatic close_sequence();
    int fields_seen;
    wait_cycle(cycle + LATENCY + 4);
    if (queue_head != queue_tail)
      fail($sformatf("%0d pixels never came out", queue_tail - queue_head));
    if (pixels_checked == pixels_before)
      fail("no pixel was checked");
    if (view_releases > releases_before && view_checks == checks_before)
      fail($sformatf("none of %0d core reset releases was checked at the first pclk edge",
                     view_releases - releases_before));
    fields_seen = 0;
    for (int f = 0; f < field_count; f++)
      if (field_outputs[f] > 0)
        fields_seen++;
    $display("run %s seed %0d: %0d pixels checked in %0d fields, %0d boundaries, %0d status reads, %0d core and %0d APB resets",
             test, seed, pixels_checked - pixels_before, fields_seen, boundaries, status_reads - status_before,
             core_resets, apb_resets);
    pixels_before = pixels_checked;
    releases_before = view_releases;
    checks_before = view_checks;
    status_before = status_reads;
  endtask

  task automatic finish_run();
    real worst;
    real rate;
    close_sequence();
    if (apb_idle_checks == 0)
      fail("apb_pslverr and apb_prdata were never checked after an idle pclk cycle");
    if (test == "workload") begin
      // Throughput over each field's active video, where rt_de is high in every cycle.
      worst = 1.0e9;
      for (int f = 0; f < field_count; f++)
        if (field_outputs[f] > 0 && field_hblank(f) == 0) begin
          rate = 1000.0 * field_outputs[f] / real'(field_last_out[f] - field_first_out[f] + 1);
          if (rate < worst)
            worst = rate;
        end
      $display("FIGURE pixels_per_kcycle %0.1f", worst);
    end
    $display("FIGURE latency_cycles %0d", latency_max);
    $display("%0d idle APB cycles checked, %0d of %0d core reset releases checked in pclk, %0d stray fill beats at a core reset",
             apb_idle_checks, view_checks, view_releases, stray_beats);
    if (setup_refused + setup_accepted > 0)
      $display("%0d COMMITs with rst_n falling in their setup cycle: %0d refused with the old set kept, %0d accepted with the new set after the reset",
               setup_refused + setup_accepted, setup_refused, setup_accepted);
    if (memtests > 0)
      $display("%0d memory tests judged, %0d probe rt_de and %0d probe rt_vs not taken", memtests, probe_pixels,
               probe_boundaries);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", errors);
    $finish;
  endtask

endmodule
