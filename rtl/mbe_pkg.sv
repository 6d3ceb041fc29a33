// Shared sizes and formats of the motion-blur engine.
package mbe_pkg;

  // RECIPROCAL
  parameter int RECIP_BITS = 16;                 // fraction bits of m, r0, r0^2 and r
  parameter int SEED_BITS = RECIP_BITS / 2;      // seed table index width

  // COORDINATES
  parameter int COEF_BITS = 32;                  // Q16.16 matrix elements
  parameter int ACC_BITS = 40;                   // Q24.16 homogeneous accumulators
  parameter int FRAC_BITS = 8;                   // sample position fraction
  parameter int TILE_BITS = 5;                   // 32x32 tile

  // PIXELS
  parameter int COMP_BITS = 10;
  parameter int PIX_BITS = 3 * COMP_BITS;        // {Y, Cb, Cr}
  parameter int WEIGHT_BITS = 12;                // Q2.10, 1024 is full weight
  parameter int INSTANT_BITS = 16;               // Q0.16 fraction of the field

  // INSTANCES AND CACHE
  parameter int INSTANCES = 4;
  parameter int BANKS = 4;
  parameter int WORD_ADDR_BITS = 8;
  parameter int FILL_BITS = BANKS * PIX_BITS;    // one 2x2 quad

  // SCAN
  parameter int TOP_CHAINS = 12;
  parameter int INSTANCE_CHAINS = 2;

  // PIPELINE
  parameter int LATENCY = 26;                    // rt_de at the west pins to px_valid at the east pins
  parameter int FILL_TO_SAMPLE = 10;             // a sample sees fills accepted up to this many cycles after its rt_de

endpackage
