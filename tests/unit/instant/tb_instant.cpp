#include <algorithm>
#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <memory>
#include <random>
#include <string>
#include <vector>

#include "Vmbe_instant.h"
#include "Vmbe_instant___024root.h"
#include "verilated.h"

#ifndef MBE_RECIP_BITS
#error "MBE_RECIP_BITS must be given, equal to RECIP_BITS of mbe_pkg"
#endif

namespace {

constexpr int RB = MBE_RECIP_BITS;
constexpr int S = RB / 2;
constexpr int TILE = 32;
constexpr int BANKS = 4;
constexpr int PIX_BITS = 30;
constexpr uint32_t PIX_MASK = (1u << PIX_BITS) - 1;

// Offsets at the instance ports, from the pipeline table of the specification
constexpr int LATENCY = 19;          // rs_de to smp_valid
constexpr int FILL_TO_SAMPLE = 10;   // a sample sees fills up to this many cycles after its rs_de
constexpr int FILL_WRITE = 2;        // fw_en to the macro's write edge
constexpr int READ = 12;             // rs_de to the cycle ending with the SRAM read edge
constexpr int IN_FLIGHT = 18;        // cycles after rs_de that the pixel holds a stage up to 20
constexpr int RESET_CYCLES = 28;     // minimum reset length

struct Inputs {
  bool rst_n = true;
  bool cf_load = false;
  uint32_t cf_idx = 0;
  uint32_t cf_data = 0;
  bool vs = false;
  bool hs = false;
  bool de = false;
  bool fw_en = false;
  uint32_t fw_addr = 0;
  uint32_t fw_pix[BANKS] = {0, 0, 0, 0};
};

struct Position {
  bool miss;
  int ui;
  int vi;
  int fu;
  int fv;
};

// The output register loads in the cycle before smp_valid shows the sample,
// so a reset in that cycle clears smp_valid but leaves the new smp_pix
struct Expected {
  bool load = false;
  bool valid = false;
  bool miss = false;
  uint32_t pix = 0;
  bool pipe_enable = false;
  bool read_enable = false;
};

using Matrix = std::vector<int32_t>;

// MAPPING

int64_t wrap40(int64_t v) {
  return static_cast<int64_t>(static_cast<uint64_t>(v) << 24) >> 24;
}

int64_t seed_r0(int64_t i) {
  int64_t d = (int64_t{1} << (S + 1)) + 2 * i + 1;
  return ((int64_t{1} << (RB + S + 2)) + d) / (2 * d);
}

Position locate(const Matrix& h, int64_t x, int64_t y) {
  Position p{false, 0, 0, 0, 0};
  int64_t xi = wrap40(int64_t{h[0]} * x + int64_t{h[1]} * y + int64_t{h[2]});
  int64_t yi = wrap40(int64_t{h[3]} * x + int64_t{h[4]} * y + int64_t{h[5]});
  int64_t wi = wrap40(int64_t{h[6]} * x + int64_t{h[7]} * y + int64_t{h[8]});
  if (wi <= 0) {
    p.miss = true;
    return p;
  }
  int e = 63 - __builtin_clzll(static_cast<uint64_t>(wi));
  int64_t limit = int64_t{1} << (e + 8);
  if (xi >= limit || xi < -limit || yi >= limit || yi < -limit) {
    p.miss = true;
    return p;
  }
  int64_t m;
  int64_t xn;
  int64_t yn;
  if (e >= RB) {
    m = wi >> (e - RB);
    xn = xi >> (e - RB);
    yn = yi >> (e - RB);
  } else {
    m = wi << (RB - e);
    xn = xi * (int64_t{1} << (RB - e));
    yn = yi * (int64_t{1} << (RB - e));
  }
  int64_t index = (m >> (RB - S)) & ((int64_t{1} << S) - 1);
  int64_t r0 = seed_r0(index);
  int64_t sq = (r0 * r0 + (int64_t{1} << (RB - 1))) >> RB;
  int64_t r = 2 * r0 - ((m * sq + (int64_t{1} << (RB - 1))) >> RB);
  if (r < 0) r = 0;
  if (r > (int64_t{1} << RB)) r = int64_t{1} << RB;
  int64_t u = (xn * r + (int64_t{1} << (2 * RB - 9))) >> (2 * RB - 8);
  int64_t v = (yn * r + (int64_t{1} << (2 * RB - 9))) >> (2 * RB - 8);
  int64_t ui = u >> 8;
  int64_t vi = v >> 8;
  p.fu = static_cast<int>(u & 255);
  p.fv = static_cast<int>(v & 255);
  if (ui < 0 || ui > 31 || (ui == 31 && p.fu != 0)) p.miss = true;
  if (vi < 0 || vi > 31 || (vi == 31 && p.fv != 0)) p.miss = true;
  p.ui = static_cast<int>(ui & 31);
  p.vi = static_cast<int>(vi & 31);
  return p;
}

// CACHE AND FILTER

int word_of(int row, int col) {
  return ((row >> 1) << 4) | (col >> 1);
}

// Words read by the four banks for a footprint, indexed by bank
void footprint_words(const Position& p, int words[BANKS]) {
  for (int dr = 0; dr < 2; dr++) {
    for (int dc = 0; dc < 2; dc++) {
      int row = (p.vi + dr) % TILE;
      int col = (p.ui + dc) % TILE;
      words[2 * (row & 1) + (col & 1)] = word_of(row, col);
    }
  }
}

struct Tile {
  uint32_t pix[TILE][TILE];
  bool known[TILE][TILE];

  Tile() {
    for (auto& row : known) {
      for (auto& k : row) k = false;
    }
  }

  void write(const Inputs& in) {
    int quad_row = (in.fw_addr >> 4) & 15;
    int quad_col = in.fw_addr & 15;
    for (int b = 0; b < BANKS; b++) {
      int row = 2 * quad_row + (b >> 1);
      int col = 2 * quad_col + (b & 1);
      pix[row][col] = in.fw_pix[b] & PIX_MASK;
      known[row][col] = true;
    }
  }
};

uint32_t filter(const Tile& tile, const Position& p, bool& unknown) {
  int r1 = (p.vi + 1) % TILE;
  int c1 = (p.ui + 1) % TILE;
  unknown = !tile.known[p.vi][p.ui] || (p.fu && !tile.known[p.vi][c1]) ||
            (p.fv && !tile.known[r1][p.ui]) || (p.fu && p.fv && !tile.known[r1][c1]);
  uint32_t result = 0;
  for (int c = 0; c < 3; c++) {
    auto comp = [&](int row, int col) -> int64_t {
      return tile.known[row][col] ? (tile.pix[row][col] >> (10 * c)) & 1023 : 0;
    };
    int64_t top = comp(p.vi, p.ui) * (256 - p.fu) + comp(p.vi, c1) * p.fu;
    int64_t bottom = comp(r1, p.ui) * (256 - p.fu) + comp(r1, c1) * p.fu;
    int64_t sample = (top * (256 - p.fv) + bottom * p.fv + (1 << 15)) >> 16;
    result |= static_cast<uint32_t>(sample) << (10 * c);
  }
  return result;
}

// STIMULUS

class Stimulus {
 public:
  std::vector<Inputs> cycles;
  size_t now = 0;

  Inputs& at(size_t k) {
    if (k >= cycles.size()) cycles.resize(k + 1);
    return cycles[k];
  }

  void idle(size_t n) {
    now += n;
    at(now);
  }

  void reset(size_t n) {
    for (size_t k = 0; k < n; k++) at(now + k).rst_n = false;
    now += n;
  }

  void load(const Matrix& h) {
    for (int i = 0; i < 9; i++) {
      Inputs& in = at(now + i);
      in.cf_load = true;
      in.cf_idx = i;
      in.cf_data = static_cast<uint32_t>(h[i]);
    }
    now += 9;
  }

  bool fill(size_t k, uint32_t addr, std::mt19937& rng) {
    Inputs& in = at(k);
    if (in.fw_en) return false;
    in.fw_en = true;
    in.fw_addr = addr & 255;
    for (auto& p : in.fw_pix) p = rng() & PIX_MASK;
    return true;
  }
};

// A field of lines, with the planned pixel cycles and positions returned for
// targeted fills
struct Pixel {
  size_t cycle;
  int x;
  int y;
};

std::vector<Pixel> field(Stimulus& s, int width, int height, int blank, double gap, std::mt19937& rng) {
  std::vector<Pixel> pixels;
  std::bernoulli_distribution skip(gap);
  s.at(s.now).vs = true;
  s.idle(4);
  for (int y = 0; y < height; y++) {
    s.at(s.now).hs = true;
    s.idle(3);
    int x = 0;
    while (x < width) {
      if (gap > 0 && skip(rng)) {
        s.idle(1);
        continue;
      }
      s.at(s.now).de = true;
      pixels.push_back({s.now, x, y});
      x++;
      s.idle(1);
    }
    s.idle(blank);
  }
  return pixels;
}

Matrix affine(double a, double b, double c, double d, double e, double f) {
  auto q = [](double value) { return static_cast<int32_t>(value * 65536.0); };
  return {q(a), q(b), q(c), q(d), q(e), q(f), 0, 0, 65536};
}

// The middle of the raster lands near the middle of the tile
Matrix random_matrix(std::mt19937& rng, bool perspective) {
  std::uniform_real_distribution<double> scale(-1.2, 1.2);
  std::uniform_real_distribution<double> shift(-6.0, 6.0);
  std::uniform_real_distribution<double> tilt(-0.01, 0.01);
  double a = scale(rng);
  double b = scale(rng);
  double d = scale(rng);
  double e = scale(rng);
  Matrix h = affine(a, b, 16.0 - 24.0 * a - 12.0 * b + shift(rng), d, e, 16.0 - 24.0 * d - 12.0 * e + shift(rng));
  if (perspective) {
    h[6] = static_cast<int32_t>(tilt(rng) * 65536.0);
    h[7] = static_cast<int32_t>(tilt(rng) * 65536.0);
  }
  return h;
}

// Fills just before, at and just after the read edge of chosen samples
void collide(Stimulus& s, const std::vector<Pixel>& pixels, const Matrix& h, int stride, std::mt19937& rng) {
  for (size_t i = 0; i < pixels.size(); i += stride) {
    Position p = locate(h, pixels[i].x, pixels[i].y);
    if (p.miss) continue;
    int words[BANKS];
    footprint_words(p, words);
    int offset = FILL_TO_SAMPLE - 1 + static_cast<int>(rng() % 3);
    s.fill(pixels[i].cycle + offset, words[rng() % BANKS], rng);
  }
}

void random_fills(Stimulus& s, size_t from, size_t to, double rate, std::mt19937& rng) {
  std::bernoulli_distribution pick(rate);
  for (size_t k = from; k < to; k++) {
    if (pick(rng)) s.fill(k, rng() & 255, rng);
  }
}

void fill_tile(Stimulus& s, std::mt19937& rng) {
  for (uint32_t a = 0; a < 256; a++) s.fill(s.now + a, a, rng);
  s.idle(256 + 8);
}

// MODEL

struct Counts {
  long samples = 0;
  long misses = 0;
  long integer_last = 0;
  long bypass = 0;
  long fill_early = 0;
  long fill_late = 0;
  long fills = 0;
  long fills_dropped = 0;
  long samples_dropped = 0;
  long isolated = 0;
  long first_after_reset = 0;
};

bool alive(const std::vector<Inputs>& cycles, size_t from, size_t to) {
  for (size_t k = from; k <= to; k++) {
    if (k < cycles.size() && !cycles[k].rst_n) return false;
  }
  return true;
}

std::vector<Expected> predict(const std::vector<Inputs>& cycles, Counts& counts) {
  std::vector<Expected> out(cycles.size() + LATENCY + 1);
  Tile tile;
  Matrix h(9, 0);
  int64_t x = 0;
  int64_t y = 0;
  bool line_used = false;
  size_t applied = 0;

  auto apply_fills = [&](size_t upto) {
    for (; applied <= upto && applied < cycles.size(); applied++) {
      const Inputs& in = cycles[applied];
      if (!in.fw_en) continue;
      if (alive(cycles, applied, applied + FILL_WRITE)) {
        tile.write(in);
        counts.fills++;
      } else {
        counts.fills_dropped++;
      }
    }
  };

  for (size_t t = 0; t < cycles.size(); t++) {
    const Inputs& in = cycles[t];
    if (!in.rst_n) {
      std::fill(h.begin(), h.end(), 0);
      x = 0;
      y = 0;
      line_used = false;
      continue;
    }
    if (in.vs) {
      x = 0;
      y = 0;
      line_used = false;
    }
    if (in.hs) {
      x = 0;
      if (line_used) {
        y++;
        line_used = false;
      }
    }
    if (in.de) {
      apply_fills(t + FILL_TO_SAMPLE);
      Position p = locate(h, x, y);
      x++;
      line_used = true;
      bool alone = true;
      for (size_t k = t - std::min(t, size_t{IN_FLIGHT}); k <= t + IN_FLIGHT && k < cycles.size(); k++) {
        alone = alone && (k == t || !cycles[k].de);
      }
      counts.isolated += alone;
      for (size_t k = t + 1; k <= t + IN_FLIGHT; k++) {
        if (alive(cycles, t, k)) out[k].pipe_enable = true;
      }
      if (!p.miss && alive(cycles, t, t + READ)) out[t + READ].read_enable = true;
      if (!alive(cycles, t, t + LATENCY)) counts.samples_dropped++;
      if (alive(cycles, t, t + LATENCY - 1)) {
        Expected& e = out[t + LATENCY];
        e.load = true;
        e.valid = alive(cycles, t, t + LATENCY);
        e.miss = p.miss;
        counts.samples += e.valid;
        if (t > 0 && !cycles[t - 1].rst_n) counts.first_after_reset++;
        if (p.miss) {
          counts.misses++;
        } else {
          bool unknown = false;
          e.pix = filter(tile, p, unknown);
          if (unknown) {
            std::fprintf(stderr, "bench error: sample at cycle %zu reads an unfilled pixel\n", t);
            std::exit(2);
          }
          if ((p.ui == 31 && p.fu == 0) || (p.vi == 31 && p.fv == 0)) counts.integer_last++;
          int words[BANKS];
          footprint_words(p, words);
          for (int offset = FILL_TO_SAMPLE - 1; offset <= FILL_TO_SAMPLE + 1; offset++) {
            size_t c = t + offset;
            if (c >= cycles.size() || !cycles[c].fw_en) continue;
            bool touches = false;
            for (int w : words) touches |= (w == static_cast<int>(cycles[c].fw_addr));
            if (!touches) continue;
            if (offset < FILL_TO_SAMPLE) counts.fill_early++;
            if (offset == FILL_TO_SAMPLE) counts.bypass++;
            if (offset > FILL_TO_SAMPLE) counts.fill_late++;
          }
        }
      }
    }
    if (in.cf_load && in.cf_idx < 9) {
      h[in.cf_idx] = static_cast<int32_t>(in.cf_data);
      if (in.cf_idx == 8) {
        x = 0;
        y = 0;
        line_used = false;
      }
    }
  }
  return out;
}

// SIMULATION

void drive(Vmbe_instant& dut, const Inputs& in) {
  dut.rst_n = in.rst_n;
  dut.cf_load = in.cf_load;
  dut.cf_idx = in.cf_idx;
  dut.cf_data = in.cf_data;
  dut.rs_vs = in.vs;
  dut.rs_hs = in.hs;
  dut.rs_de = in.de;
  dut.fw_en = in.fw_en;
  dut.fw_addr = in.fw_addr;
  uint32_t words[4] = {0, 0, 0, 0};
  for (int b = 0; b < BANKS; b++) {
    for (int i = 0; i < PIX_BITS; i++) {
      int bit = b * PIX_BITS + i;
      if ((in.fw_pix[b] >> i) & 1) words[bit / 32] |= 1u << (bit % 32);
    }
  }
  for (int w = 0; w < 4; w++) dut.fw_pix[w] = words[w];
}

}  // namespace

int main(int argc, char** argv) {
  auto context = std::make_unique<VerilatedContext>();
  context->commandArgs(argc, argv);
  uint32_t seed = 1;
  for (int i = 1; i < argc; i++) {
    std::string arg = argv[i];
    if (arg.rfind("+seed=", 0) == 0) seed = static_cast<uint32_t>(std::stoul(arg.substr(6)));
  }
  std::mt19937 rng(seed);

  // SCENARIO
  Stimulus s;
  s.reset(RESET_CYCLES);
  s.idle(4);
  fill_tile(s, rng);

  // Integer positions over the whole tile and its border
  Matrix shifted = affine(1.0, 0.0, -4.0, 0.0, 1.0, -4.0);
  s.load(shifted);
  s.idle(8);
  field(s, 40, 40, 12, 0.0, rng);

  // Fractional positions with fills against the samples
  for (int n = 0; n < 3; n++) {
    Matrix h = affine(0.73, -0.21, 6.3 + n, 0.19, 0.81, 3.7 - n);
    s.load(h);
    s.idle(8);
    auto pixels = field(s, 36, 30, 10, 0.0, rng);
    collide(s, pixels, h, 2, rng);
  }

  // Perspective, W through zero and far coordinates
  Matrix horizon = {65536, 0, 0, 0, 65536, 0, -4096, -2048, 65536 * 3};
  s.load(horizon);
  s.idle(8);
  field(s, 64, 40, 10, 0.0, rng);

  // Random maps, random fills, gaps in the pixel stream
  for (int n = 0; n < 6; n++) {
    Matrix h = random_matrix(rng, n % 2 == 1);
    s.load(h);
    s.idle(8);
    size_t start = s.now;
    auto pixels = field(s, 48, 24, 8, n >= 4 ? 0.3 : 0.0, rng);
    random_fills(s, start, s.now, 0.15, rng);
    collide(s, pixels, h, 5, rng);
  }

  // Single pixels far apart, so that each runs through the pipeline alone
  Matrix sparse = affine(0.9, 0.1, 2.5, -0.1, 0.9, 5.5);
  s.load(sparse);
  s.idle(8);
  field(s, 1, 24, 30, 0.0, rng);

  // Reset in mid-traffic, with fills in flight and held during the reset,
  // then a pixel and a fill in the first cycle after it
  Matrix h = affine(0.5, 0.0, 3.0, 0.0, 0.5, 2.0);
  s.load(h);
  s.idle(8);
  size_t start = s.now;
  field(s, 40, 6, 8, 0.0, rng);
  size_t cut = start + 150;
  for (size_t k = cut - 3; k < cut + RESET_CYCLES; k++) s.fill(k, 0x55, rng);
  for (size_t k = cut; k < cut + RESET_CYCLES; k++) s.at(k).rst_n = false;
  s.at(cut + RESET_CYCLES).de = true;
  s.fill(cut + RESET_CYCLES, 0x66, rng);
  s.now = std::max(s.now, cut + RESET_CYCLES + 40);
  s.idle(1);
  s.load(shifted);
  s.idle(8);
  field(s, 40, 40, 12, 0.0, rng);
  s.idle(LATENCY + 8);

  Counts counts;
  std::vector<Expected> expected = predict(s.cycles, counts);

  // RUN
  auto dut = std::make_unique<Vmbe_instant>(context.get());
  dut->clk = 0;
  dut->scan_en = 0;
  dut->test_mode = 0;
  dut->scan_in = 0;
  long errors = 0;
  bool loaded = false;
  uint32_t pix = 0;
  for (size_t k = 0; k < s.cycles.size(); k++) {
    drive(*dut, s.cycles[k]);
    dut->eval();
    const Expected& e = expected[k];
    if (e.load) {
      loaded = true;
      pix = e.miss ? 0 : e.pix;
    }
    bool ok = dut->smp_valid == e.valid;
    ok = ok && dut->smp_miss == (e.valid && e.miss);
    ok = ok && (!loaded || dut->smp_pix == pix);
    ok = ok && dut->scan_out == 0;

    // Clock gates and SRAM enables, for power
    const auto* root = dut->rootp;
    bool fill_before = k >= 1 && s.cycles[k - 1].fw_en && alive(s.cycles, k - 1, k);
    bool write = k >= FILL_WRITE && s.cycles[k - FILL_WRITE].fw_en && alive(s.cycles, k - FILL_WRITE, k);
    ok = ok && root->mbe_instant__DOT__pipe_enable == e.pipe_enable;
    ok = ok && root->mbe_instant__DOT__fill_enable == fill_before;
    ok = ok && root->mbe_instant__DOT__u_cache__DOT__write_enable == write;
    ok = ok && root->mbe_instant__DOT__u_cache__DOT__read_enable == (e.read_enable ? 15 : 0);
    if (!ok) {
      if (errors < 20) {
        std::printf("cycle %zu: smp_valid %d miss %d pix %08x, expected valid %d miss %d pix %08x\n", k,
                    dut->smp_valid, dut->smp_miss, dut->smp_pix, e.valid, e.valid && e.miss, pix);
      }
      errors++;
    }
    dut->clk = 1;
    dut->eval();
    dut->clk = 0;
    dut->eval();
  }
  dut->final();

  // COVERAGE
  struct Item {
    const char* name;
    long value;
  };
  const Item items[] = {
      {"samples checked", counts.samples},
      {"misses", counts.misses},
      {"integer positions on the last row or column", counts.integer_last},
      {"fills at the read edge (bypass)", counts.bypass},
      {"fills one cycle before the read edge", counts.fill_early},
      {"fills one cycle after the read edge", counts.fill_late},
      {"fills written", counts.fills},
      {"fills dropped by reset", counts.fills_dropped},
      {"samples dropped by reset", counts.samples_dropped},
      {"samples in the first cycle after reset", counts.first_after_reset},
      {"pixels alone in the pipeline", counts.isolated},
  };
  bool covered = true;
  std::printf("seed %u, RECIP_BITS %d, %zu cycles\n", seed, RB, s.cycles.size());
  for (const Item& item : items) {
    std::printf("  %-46s %ld\n", item.name, item.value);
    covered = covered && item.value > 0;
  }
  if (!covered) std::printf("FAIL: a case above was never reached\n");
  if (errors) std::printf("FAIL: %ld mismatching cycles\n", errors);
  if (errors || !covered) return 1;
  std::printf("PASS\n");
  return 0;
}
