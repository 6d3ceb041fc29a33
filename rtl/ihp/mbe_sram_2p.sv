// IHP 256x32 two-port SRAM, port A writes and port B reads.
module mbe_sram_2p (
  input  logic        clk,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic        write_enable,
  input  logic [7:0]  write_address,
  input  logic [31:0] write_data,
  input  logic        read_enable,
  input  logic [7:0]  read_address,
  output logic [31:0] read_data
);

  // BANK ENABLES
  // Shifting neither writes nor reads the bank.
  logic write_select;
  logic read_select;
  logic [31:0] bank_data;

  assign write_select = write_enable & ~scan_en;
  assign read_select = read_enable & ~scan_en;

  // BIST inputs are tied off, DLY is tied high as the datasheet asks, and
  // the bit mask is all ones because every write is a full word.
  RM_IHPSG13_2P_256x32_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (write_select),
    .A_WEN       (write_select),
    .A_REN       (1'b0),
    .A_ADDR      (write_address),
    .A_DIN       (write_data),
    .A_DLY       (1'b1),
    .A_DOUT      (),
    .A_BM        ({32{1'b1}}),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (8'd0),
    .A_BIST_DIN  (32'd0),
    .A_BIST_BM   (32'd0),
    .B_CLK       (clk),
    .B_MEN       (read_select),
    .B_WEN       (1'b0),
    .B_REN       (read_select),
    .B_ADDR      (read_address),
    .B_DIN       (32'd0),
    .B_DLY       (1'b1),
    .B_DOUT      (bank_data),
    .B_BM        (32'd0),
    .B_BIST_CLK  (1'b0),
    .B_BIST_EN   (1'b0),
    .B_BIST_MEN  (1'b0),
    .B_BIST_WEN  (1'b0),
    .B_BIST_REN  (1'b0),
    .B_BIST_ADDR (8'd0),
    .B_BIST_DIN  (32'd0),
    .B_BIST_BM   (32'd0)
  );

  // TEST-MODE READ DATA
  // In test mode the read data comes from the scan flops that drive the
  // write data and the read address, so that the capture flops take known
  // values while the array content is unknown.
  assign read_data = test_mode ? write_data ^ {4{read_address}} : bank_data;

endmodule
