// APB3 slave and register file of the engine.
module mbe_apb
  import mbe_pkg::*;
(
  input  logic                                pclk,
  input  logic                                rst_n,
  input  logic                                scan_en,

  input  logic                                psel,
  input  logic                                penable,
  input  logic                                pwrite,
  input  logic [11:0]                         paddr,
  input  logic [31:0]                         pwdata,
  input  logic                                pready,
  output logic [31:0]                         prdata,
  output logic                                pslverr,

  output logic [CONFIG_WORDS-1:0][31:0]       shadow,
  output logic                                commit,
  input  logic                                commit_pending,
  input  logic                                committed,
  input  logic                                core_reset,

  input  logic [31:0]                         snap_count,
  input  logic [INSTANCES-1:0][31:0]          miss_count,
  input  logic [INSTANCES-1:0]                miss_seen,

  output logic                                memtest_start,
  input  logic                                memtest_busy,
  input  logic                                memtest_done,
  input  logic [INSTANCES*BANKS-1:0]          memtest_fail
);

  localparam logic [31:0] ID_VALUE = 32'h4D42_4501;

  localparam logic [11:0] ID_ADDRESS = 12'h000;
  localparam logic [11:0] CONTROL_ADDRESS = 12'h004;
  localparam logic [11:0] STATUS_ADDRESS = 12'h008;
  localparam logic [11:0] SNAP_COUNT_ADDRESS = 12'h00C;
  localparam logic [11:0] MISS_COUNT_ADDRESS = 12'h010;
  localparam logic [11:0] MEMTEST_CONTROL_ADDRESS = 12'h100;
  localparam logic [11:0] MEMTEST_STATUS_ADDRESS = 12'h104;

  function automatic logic [11:0] config_address(int word);
    if (word == CFG_BACKGROUND) return 12'h020;
    if (word == CFG_CLIP) return 12'h024;
    if (word < CFG_WEIGHT) return 12'(12'h030 + 4 * (word - CFG_INSTANT));
    if (word < CFG_ORIGIN) return 12'(12'h040 + 4 * (word - CFG_WEIGHT));
    if (word < CFG_HPREV) return 12'(12'h050 + 4 * (word - CFG_ORIGIN));
    if (word < CFG_HCUR) return 12'(12'h080 + 4 * (word - CFG_HPREV));
    return 12'(12'h0C0 + 4 * (word - CFG_HCUR));
  endfunction

  // ADDRESS DECODE
  logic [CONFIG_WORDS-1:0] config_hit;
  logic                    id_hit;
  logic                    control_hit;
  logic                    status_hit;
  logic                    snap_count_hit;
  logic                    miss_count_hit;
  logic                    memtest_control_hit;
  logic                    memtest_status_hit;

  always_comb begin
    for (int word = 0; word < CONFIG_WORDS; word++) begin
      config_hit[word] = (paddr == config_address(word));
    end
  end

  assign id_hit = (paddr == ID_ADDRESS);
  assign control_hit = (paddr == CONTROL_ADDRESS);
  assign status_hit = (paddr == STATUS_ADDRESS);
  assign snap_count_hit = (paddr == SNAP_COUNT_ADDRESS);
  assign miss_count_hit = (paddr[11:4] == MISS_COUNT_ADDRESS[11:4]) && (paddr[1:0] == 2'b00);
  assign memtest_control_hit = (paddr == MEMTEST_CONTROL_ADDRESS);
  assign memtest_status_hit = (paddr == MEMTEST_STATUS_ADDRESS);

  // READ DATA
  logic [INSTANCES-1:0] miss_flag;
  logic [31:0]          status_value;
  logic [31:0]          memtest_status_value;
  logic [31:0]          read_value;

  assign status_value = {24'd0, miss_flag, 1'b0, committed, commit_pending, core_reset};
  assign memtest_status_value = {memtest_fail, 14'd0, memtest_done, memtest_busy};

  always_comb begin
    read_value = '0;
    for (int word = 0; word < CONFIG_WORDS; word++) begin
      read_value |= config_hit[word] ? shadow[word] : 32'd0;
    end
    read_value |= id_hit ? ID_VALUE : 32'd0;
    read_value |= status_hit ? status_value : 32'd0;
    read_value |= snap_count_hit ? snap_count : 32'd0;
    read_value |= miss_count_hit ? miss_count[paddr[3:2]] : 32'd0;
    read_value |= memtest_status_hit ? memtest_status_value : 32'd0;
  end

  // REFUSALS
  logic mapped;
  logic read_only;
  logic refused;

  assign mapped = (|config_hit) || id_hit || control_hit || status_hit || snap_count_hit || miss_count_hit || memtest_control_hit || memtest_status_hit;
  assign read_only = id_hit || snap_count_hit || miss_count_hit || memtest_status_hit;

  always_comb begin
    refused = !mapped;
    if (pwrite && read_only) refused = 1'b1;
    if (pwrite && (|config_hit) && commit_pending) refused = 1'b1;
    if (pwrite && control_hit && pwdata[0] && (commit_pending || core_reset)) refused = 1'b1;
    if (pwrite && memtest_control_hit && pwdata[0] && (memtest_busy || core_reset)) refused = 1'b1;
  end

  // RESPONSE
  // The response is registered in every cycle that does not end a transfer,
  // so prdata and pslverr come from flops and hold the decision taken on the
  // state of the setup cycle. These flops have no reset: a transfer that waits
  // in its access phase while pready is low must still be answered from the
  // registers' reset values in the first cycle after pready rises.
  // core_reset rises asynchronously to pclk, so pslverr is the one flop that
  // takes a transfer's decision, and the write follows it. Two flops sampling
  // refused could settle apart and answer OKAY with no effect, or PSLVERR
  // with one.
  logic                 access;
  logic                 write_wanted;
  logic [INSTANCES-1:0] clear_mask;

  assign access = psel && penable && pready;

  always_ff @(posedge pclk) begin
    if (!access) begin
      prdata <= (psel && !pwrite && !refused) ? read_value : 32'd0;
      pslverr <= psel && refused;
      write_wanted <= psel && pwrite;
      clear_mask <= (psel && pwrite && status_hit) ? pwdata[4 +: INSTANCES] & miss_flag & ~miss_seen : '0;
    end
  end

  // WRITES
  logic write;

  assign write = access && write_wanted && !pslverr;
  assign commit = write && control_hit && pwdata[0];
  assign memtest_start = write && memtest_control_hit && pwdata[0];

  // SHADOW REGISTERS
  for (genvar word = 0; word < CONFIG_WORDS; word++) begin : g_shadow
    logic        shadow_clk;
    logic [31:0] value;

    mbe_cg u_cg (
      .clk         (pclk),
      .enable      (write && config_hit[word]),
      .test_enable (scan_en),
      .gated_clk   (shadow_clk)
    );

    always_ff @(posedge shadow_clk or negedge rst_n) begin
      if (!rst_n) begin
        value <= CONFIG_RESET[word * 32 +: 32];
      end else begin
        value <= pwdata & CONFIG_MASK[word * 32 +: 32];
      end
    end

    assign shadow[word] = value;
  end

  // MISS FLAGS
  // A W1C leaves every flag that a snapshot sets at the end of its setup
  // cycle or later, whether or not the flag was set before. The mask takes
  // only the flags its setup cycle showed set and leaves out those that
  // miss_seen sets at the edge that ends it.
  logic [INSTANCES-1:0] flag_clear;

  assign flag_clear = write ? clear_mask : '0;

  always_ff @(posedge pclk or negedge rst_n) begin
    if (!rst_n) begin
      miss_flag <= '0;
    end else begin
      miss_flag <= (miss_flag & ~flag_clear) | miss_seen;
    end
  end

endmodule
