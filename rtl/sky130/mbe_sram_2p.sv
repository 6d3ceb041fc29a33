// sky130 256x32 1RW+1R SRAM, port 0 writes and port 1 reads.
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

  // The macro latches its inputs at the rising edge and drives dout1 after
  // the falling edge, so the next rising edge captures it. That is the same
  // one-cycle read as the IHP macro gives.
  sky130_sram_1kbyte_1rw1r_32x256_8 u_macro (
    .clk0   (clk),
    .csb0   (~write_select),
    .web0   (~write_select),
    .wmask0 (4'b1111),
    .addr0  (write_address),
    .din0   (write_data),
    .dout0  (),
    .clk1   (clk),
    .csb1   (~read_select),
    .addr1  (read_address),
    .dout1  (bank_data)
  );

  // TEST-MODE READ DATA
  // In test mode the read data comes from the scan flops that drive the
  // write data and the read address, so that the capture flops take known
  // values while the array content is unknown.
  assign read_data = test_mode ? write_data ^ {4{read_address}} : bank_data;

endmodule
