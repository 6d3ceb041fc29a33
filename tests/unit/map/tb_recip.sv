// Exhaustive check of the reciprocal over every mantissa.
module tb_recip;
  import mbe_pkg::*;
  import map_model::*;

  localparam longint Mantissas = longint'(1) << RB;
  localparam int Random = 20000;

  logic clk = 1'b0;
  logic signed [ACC_BITS-1:0] weight = '0;
  logic positive;
  logic [$clog2(ACC_BITS)-1:0] shift;
  logic [RB:0] reciprocal;

  always #5 clk = ~clk;

  mbe_recip u_recip (
    .clk        (clk),
    .weight     (weight),
    .positive   (positive),
    .shift      (shift),
    .reciprocal (reciprocal)
  );

  longint history [8];
  longint errors = 0;
  longint checked = 0;
  longint limit_acts = 0;

  function automatic longint expected_reciprocal(longint w);
    int e;
    e = leading_one(w);
    return limited(newton(normalize(w, e)));
  endfunction

  task automatic apply(input longint w, input longint n);
    longint old;
    weight = ACC_BITS'(w);
    history[3'(n)] = w;
    @(posedge clk);
    #1;

    // STAGE 5 OUTPUTS
    old = history[3'(n)];
    if (positive !== (old > 0)) begin
      errors++;
      if (errors < 10) $display("ERROR weight %0d positive %b", old, positive);
    end
    if (old > 0 && shift !== 6'(ACC_BITS - 2 - leading_one(old))) begin
      errors++;
      if (errors < 10) $display("ERROR weight %0d shift %0d", old, shift);
    end

    // STAGE 9 OUTPUT
    if (n >= 4) begin
      old = history[3'(n - 4)];
      if (old > 0) begin
        checked++;
        if (longint'(reciprocal) !== expected_reciprocal(old)) begin
          errors++;
          if (errors < 10) $display("ERROR weight %0d reciprocal %0d expected %0d", old, reciprocal, expected_reciprocal(old));
        end
      end
    end
  endtask

  initial begin
    longint n;
    longint w;
    longint m;
    n = 0;

    // EVERY MANTISSA, AT SHIFTING EXPONENTS
    for (longint f = 0; f < Mantissas; f++) begin
      m = Mantissas + f;
      if (newton(m) < 0 || newton(m) > Mantissas) begin
        limit_acts++;
      end
      w = m << (f % longint'(ACC_BITS - 1 - RB));
      apply(w, n);
      n++;
    end

    // RANDOM WEIGHTS, ALSO BELOW 2^RB AND NOT POSITIVE
    for (int k = 0; k < Random; k++) begin
      w = (longint'($urandom) << 32 | longint'($urandom)) >>> ($urandom_range(63, 24));
      apply(w, n);
      n++;
    end
    for (int k = 0; k < 6; k++) begin
      apply(0, n);
      n++;
    end

    if (errors == 0 && limit_acts == 0 && checked >= Mantissas) begin
      $display("PASS tb_recip RECIP_BITS=%0d mantissas=%0d checked=%0d", RB, Mantissas, checked);
    end else begin
      $display("FAIL tb_recip RECIP_BITS=%0d errors=%0d limit_acts=%0d checked=%0d", RB, errors, limit_acts, checked);
      $fatal(1);
    end
    $finish;
  end

endmodule
