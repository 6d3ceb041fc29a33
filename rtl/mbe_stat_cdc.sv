// Miss counters and their crossing from the core clock to the APB clock.
module mbe_stat_cdc
  import mbe_pkg::*;
(
  input  logic                       scan_en,

  input  logic                       clk,
  input  logic                       core_rst_n,
  input  logic [INSTANCES-1:0]       sample_miss,
  input  logic                       snapshot,

  input  logic                       pclk,
  input  logic                       apb_rst_n,
  output logic [31:0]                snap_count,
  output logic [INSTANCES-1:0][31:0] miss_count,
  output logic [INSTANCES-1:0]       miss_seen
);

  // MISS COUNTERS
  logic [INSTANCES-1:0][31:0] counts;

  for (genvar k = 0; k < INSTANCES; k++) begin : g_counter
    logic        counter_clk;
    logic [15:0] low;
    logic [15:0] high;
    logic        low_full;
    logic        saturated;
    logic [31:0] count;

    mbe_cg u_cg (
      .clk         (clk),
      .enable      (sample_miss[k] || snapshot),
      .test_enable (scan_en),
      .gated_clk   (counter_clk)
    );

    // The count is kept in two halves, and flags registered with them say
    // that the low half is all ones and that the count has saturated, so no
    // carry runs through all 32 bits in one cycle.
    always_ff @(posedge counter_clk or negedge core_rst_n) begin
      if (!core_rst_n) begin
        low <= '0;
        high <= '0;
        low_full <= 1'b0;
        saturated <= 1'b0;
      end else if (snapshot) begin
        low <= '0;
        high <= '0;
        low_full <= 1'b0;
        saturated <= 1'b0;
      end else if (!saturated) begin
        low <= low + 16'd1;
        low_full <= (low == 16'hFFFE);
        if (low_full) begin
          high <= high + 16'd1;
        end
        saturated <= (low == 16'hFFFE) && (high == 16'hFFFF);
      end
    end

    assign count = {high, low};
    assign counts[k] = count;
  end

  // CLK SIDE
  logic                       request;
  logic                       acknowledge;
  logic                       acknowledge_seen;
  logic                       start;
  logic                       holding_clk;
  logic [INSTANCES-1:0][31:0] holding;

  mbe_sync u_acknowledge_sync (
    .clk   (clk),
    .rst_n (core_rst_n),
    .d     (acknowledge),
    .q     (acknowledge_seen)
  );

  // A snapshot that comes while the previous transfer runs is dropped.
  assign start = snapshot && !request && !acknowledge_seen;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      request <= 1'b0;
    end else if (start) begin
      request <= 1'b1;
    end else if (acknowledge_seen) begin
      request <= 1'b0;
    end
  end

  mbe_cg u_holding_cg (
    .clk         (clk),
    .enable      (start),
    .test_enable (scan_en),
    .gated_clk   (holding_clk)
  );

  always_ff @(posedge holding_clk) begin
    holding <= counts;
  end

  // PCLK SIDE
  logic request_seen;
  logic land;
  logic status_clk;

  mbe_sync u_request_sync (
    .clk   (pclk),
    .rst_n (apb_rst_n),
    .d     (request),
    .q     (request_seen)
  );

  assign land = request_seen && !acknowledge;

  always_ff @(posedge pclk or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      acknowledge <= 1'b0;
    end else begin
      acknowledge <= request_seen;
    end
  end

  mbe_cg u_status_cg (
    .clk         (pclk),
    .enable      (land),
    .test_enable (scan_en),
    .gated_clk   (status_clk)
  );

  always_ff @(posedge status_clk or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      snap_count <= '0;
      miss_count <= '0;
    end else begin
      snap_count <= snap_count + 32'd1;
      miss_count <= holding;
    end
  end

  // The holding register is stable while the request is up, so it can be
  // compared here in the pclk domain.
  for (genvar k = 0; k < INSTANCES; k++) begin : g_seen
    assign miss_seen[k] = land && (holding[k] != '0);
  end

endmodule
