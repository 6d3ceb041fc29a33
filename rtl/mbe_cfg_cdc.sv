// Configuration crossing from the APB clock to the core clock.
module mbe_cfg_cdc
  import mbe_pkg::*;
(
  input  logic                          scan_en,

  input  logic                          pclk,
  input  logic                          apb_rst_n,
  input  logic [CONFIG_WORDS-1:0][31:0] shadow,
  input  logic                          commit,
  input  logic                          core_reset,
  output logic                          commit_pending,
  output logic                          committed,

  input  logic                          clk,
  input  logic                          core_rst_n,
  input  logic                          field_start,
  output logic [CONFIG_WORDS-1:0][31:0] working
);

  // PCLK SIDE
  logic request;
  logic acknowledge;
  logic acknowledge_seen;
  logic repeat_wanted;
  logic repeat_start;

  mbe_sync u_acknowledge_sync (
    .clk   (pclk),
    .rst_n (apb_rst_n),
    .d     (acknowledge),
    .q     (acknowledge_seen)
  );

  // A core reset loses whatever the core had received, so once the core is
  // out of reset and the handshake is idle the last committed set is sent
  // again from the transfer register.
  assign repeat_start = repeat_wanted && !core_reset && !request && !acknowledge_seen;
  assign commit_pending = request || acknowledge_seen || (repeat_wanted && !core_reset);

  always_ff @(posedge pclk or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      request <= 1'b0;
      committed <= 1'b0;
      repeat_wanted <= 1'b0;
    end else begin
      if (commit || repeat_start) begin
        request <= 1'b1;
      end else if (acknowledge_seen) begin
        request <= 1'b0;
      end

      if (commit) begin
        committed <= 1'b1;
      end

      if (core_reset && (committed || commit)) begin
        repeat_wanted <= 1'b1;
      end else if (repeat_start) begin
        repeat_wanted <= 1'b0;
      end
    end
  end

  // Transfer register
  logic                          transfer_clk;
  logic [CONFIG_WORDS-1:0][31:0] transfer;

  mbe_cg u_transfer_cg (
    .clk         (pclk),
    .enable      (commit),
    .test_enable (scan_en),
    .gated_clk   (transfer_clk)
  );

  // The mask makes the unused bits constant here, so that they are removed
  // from the transfer, receive and working registers alike
  always_ff @(posedge transfer_clk) begin
    transfer <= shadow & CONFIG_MASK;
  end

  // CLK SIDE
  logic request_seen;
  logic take;
  logic received;

  mbe_sync u_request_sync (
    .clk   (clk),
    .rst_n (core_rst_n),
    .d     (request),
    .q     (request_seen)
  );

  assign take = request_seen && !acknowledge;

  // A set that arrives in the cycle of a field start waits for the next one.
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      acknowledge <= 1'b0;
      received <= 1'b0;
    end else begin
      acknowledge <= request_seen;
      received <= take || (received && !field_start);
    end
  end

  // Receive register
  logic                          receive_clk;
  logic [CONFIG_WORDS-1:0][31:0] receive;

  mbe_cg u_receive_cg (
    .clk         (clk),
    .enable      (take),
    .test_enable (scan_en),
    .gated_clk   (receive_clk)
  );

  always_ff @(posedge receive_clk) begin
    receive <= transfer;
  end

  // Working configuration
  logic working_clk;

  mbe_cg u_working_cg (
    .clk         (clk),
    .enable      (field_start && received),
    .test_enable (scan_en),
    .gated_clk   (working_clk)
  );

  always_ff @(posedge working_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      working <= CONFIG_RESET;
    end else begin
      working <= receive;
    end
  end

endmodule
