`timescale 1ns/1ps
module sram_bench;

  reg         clk = 1'b0;
  reg         write_enable = 1'b0;
  reg  [7:0]  write_address = 8'd0;
  reg  [31:0] write_data = 32'd0;
  reg         read_enable = 1'b0;
  reg  [7:0]  read_address = 8'd0;
  wire [31:0] read_data;
  integer     errors = 0;

  // Tied as the bank wrapper ties them
  RM_IHPSG13_2P_256x32_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (write_enable),
    .A_WEN       (write_enable),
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
    .B_MEN       (read_enable),
    .B_WEN       (1'b0),
    .B_REN       (read_enable),
    .B_ADDR      (read_address),
    .B_DIN       (32'd0),
    .B_DLY       (1'b1),
    .B_DOUT      (read_data),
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

  // ONE ACCESS PER CYCLE
  task access(input write, input [7:0] write_word, input [31:0] data, input read, input [7:0] read_word);
    begin
      write_enable = write;
      write_address = write_word;
      write_data = data;
      read_enable = read;
      read_address = read_word;
      #10 clk = 1'b1;
      #10 clk = 1'b0;
      write_enable = 1'b0;
      read_enable = 1'b0;
    end
  endtask

  task expect_data(input [31:0] expected, input [8*48:1] case_name);
    if (read_data !== expected) begin
      $display("FAIL sram model: %0s returns %h, expected %h", case_name, read_data, expected);
      errors = errors + 1;
    end
  endtask

  initial begin
    access(1'b0, 8'd0, 32'd0, 1'b1, 8'd17);
    expect_data(32'bx, "a word not written since power-up");

    access(1'b1, 8'd17, 32'h2a5f_0c93, 1'b0, 8'd0);
    access(1'b0, 8'd0, 32'd0, 1'b1, 8'd17);
    expect_data(32'h2a5f_0c93, "a written word");

    access(1'b1, 8'd17, 32'h1234_5678, 1'b1, 8'd17);
    expect_data(32'bx, "a read in the cycle of a write to its word");

    access(1'b0, 8'd0, 32'd0, 1'b1, 8'd17);
    expect_data(32'h1234_5678, "the word after that write");

    access(1'b1, 8'd40, 32'h0f0f_f0f0, 1'b1, 8'd18);
    expect_data(32'bx, "another word not written");

    access(1'b0, 8'd0, 32'd0, 1'b1, 8'd40);
    expect_data(32'h0f0f_f0f0, "a word written beside a read");

    if (errors == 0) begin
      $display("PASS sram model: unwritten words and reads in the cycle of a write to the word return unknown");
    end
    $finish;
  end

endmodule
