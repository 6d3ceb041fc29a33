// Reciprocal of the homogeneous weight from a seed table and one Newton step.
module mbe_recip
  import mbe_pkg::*;
(
  input  logic                               clk,
  input  logic signed [ACC_BITS-1:0]         weight,      // stage 4
  output logic                               positive,    // stage 5
  output logic [$clog2(ACC_BITS)-1:0]        shift,       // stage 5
  output logic [RECIP_BITS:0]                reciprocal   // stage 9, Q1.RECIP_BITS
);

  localparam int ShiftBits = $clog2(ACC_BITS);
  localparam int Top = ACC_BITS - 2;                  // highest bit of a positive weight
  localparam int Seeds = 2 ** SEED_BITS;
  localparam int Parts = (RECIP_BITS + 3) / 4;        // four bits of sq each
  localparam int TripleBits = RECIP_BITS + 2;
  localparam int PartProductBits = RECIP_BITS + 4;
  localparam int ProductBits = 2 * RECIP_BITS;

  // SEED TABLE

  // Entry i serves the interval whose centre is c = (2^(S+1) + 2i + 1) / 2^(S+1),
  // and round(2^RB / c) with halves upwards is floor((2N + D) / (2D)) for N / D.
  function automatic longint seed_of(longint index);
    longint divisor;
    divisor = (longint'(1) << (SEED_BITS + 1)) + 2 * index + 1;
    return ((longint'(1) << (RECIP_BITS + SEED_BITS + 2)) + divisor) / (2 * divisor);
  endfunction

  function automatic longint square_of(longint seed);
    return (seed * seed + (longint'(1) << (RECIP_BITS - 1))) >> RECIP_BITS;
  endfunction

  // The table holds 2 r0 - sq in place of r0. The step then ends in one
  // subtraction, and the result is the same integer.
  logic [RECIP_BITS-1:0] square_table [Seeds];
  logic [RECIP_BITS:0] base_table [Seeds];

  for (genvar i = 0; i < Seeds; i++) begin : g_seed
    localparam longint Seed = seed_of(longint'(i));
    localparam longint Square = square_of(Seed);
    assign square_table[i] = RECIP_BITS'(Square);
    assign base_table[i] = (RECIP_BITS + 1)'(2 * Seed - Square);
  end

  // STAGE 5: NORMALIZE

  logic [ShiftBits-1:0] lead_zeros;
  logic [RECIP_BITS-1:0] mantissa;

  always_comb begin
    lead_zeros = '0;
    for (int k = 0; k <= Top; k++) begin
      if (weight[k]) begin
        lead_zeros = ShiftBits'(Top - k);
      end
    end
  end

  always_ff @(posedge clk) begin
    positive <= !weight[ACC_BITS-1] && weight != '0;
    shift <= lead_zeros;
    mantissa <= RECIP_BITS'((weight[Top:0] << lead_zeros) >> (Top - RECIP_BITS));
  end

  // STAGE 6: SEED LOOKUP

  logic [RECIP_BITS-1:0] square;
  logic [RECIP_BITS:0] base;
  logic [RECIP_BITS-1:0] mantissa_seeded;
  logic [TripleBits-1:0] mantissa_triple;

  always_ff @(posedge clk) begin
    square <= square_table[mantissa[RECIP_BITS-1 -: SEED_BITS]];
    base <= base_table[mantissa[RECIP_BITS-1 -: SEED_BITS]];
    mantissa_seeded <= mantissa;
    mantissa_triple <= TripleBits'(mantissa) + (TripleBits'(mantissa) << 1);
  end

  // STAGE 7: PARTIAL PRODUCTS

  // m = 2^RB + mantissa, so (m sq + 2^(RB-1)) >> RB is sq plus the rounded
  // high half of mantissa * sq. The sq term is already folded into base.
  // Each pair of sq bits selects 0, 1, 2 or 3 times the mantissa.
  logic [4*Parts-1:0] square_padded;
  logic [TripleBits-1:0] row [2*Parts];
  logic [PartProductBits-1:0] part [Parts];
  logic [RECIP_BITS:0] base_multiplied;

  assign square_padded = (4 * Parts)'(square);

  always_comb begin
    for (int j = 0; j < 2 * Parts; j++) begin
      case (square_padded[2*j +: 2])
        2'd0: row[j] = '0;
        2'd1: row[j] = TripleBits'(mantissa_seeded);
        2'd2: row[j] = TripleBits'(mantissa_seeded) << 1;
        default: row[j] = mantissa_triple;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < Parts; k++) begin
      part[k] <= PartProductBits'(row[2*k]) + (PartProductBits'(row[2*k+1]) << 2);
    end
    base_multiplied <= base;
  end

  // STAGE 8: PRODUCT SUM AND ROUNDING

  logic [ProductBits-1:0] product;
  logic [RECIP_BITS-1:0] correction;
  logic [RECIP_BITS:0] base_summed;

  always_comb begin
    product = ProductBits'(1) << (RECIP_BITS - 1);
    for (int k = 0; k < Parts; k++) begin
      product = product + (ProductBits'(part[k]) << (4 * k));
    end
  end

  always_ff @(posedge clk) begin
    correction <= RECIP_BITS'(product >> RECIP_BITS);
    base_summed <= base_multiplied;
  end

  // STAGE 9: NEWTON STEP

  // The step gives 2^(RB-1) <= r <= 2^RB for every m at every RECIP_BITS from
  // 14 to 20, so the limit to 0..2^RB never acts and has no logic here.
  always_ff @(posedge clk) begin
    reciprocal <= base_summed - (RECIP_BITS + 1)'(correction);
  end

endmodule
