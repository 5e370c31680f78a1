// Booth multiplier against the product operator, for one shape given at build time.
#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <random>
#include <vector>
#include "Vrgc_booth_multiplier.h"

#ifndef EXHAUSTIVE_BITS
#define EXHAUSTIVE_BITS 28
#endif

static Vrgc_booth_multiplier *top;
static uint64_t failures = 0;
static uint64_t checked = 0;

static uint64_t mask(int bits) { return bits >= 64 ? ~0ULL : (1ULL << bits) - 1; }

static void check(int64_t a, int64_t b) {
  top->a = static_cast<uint64_t>(a) & mask(A_WIDTH);
  top->b = static_cast<uint64_t>(b) & mask(B_WIDTH);
  top->eval();
  uint64_t got = (static_cast<uint64_t>(top->sum) + static_cast<uint64_t>(top->carry)) & mask(WIDTH);
  uint64_t want = static_cast<uint64_t>(a * b) & mask(WIDTH);
  checked++;
  if (got != want) {
    if (failures < 10) {
      std::printf("mismatch: a %lld b %lld product %llx got %llx\n", static_cast<long long>(a),
                  static_cast<long long>(b), static_cast<unsigned long long>(want),
                  static_cast<unsigned long long>(got));
    }
    failures++;
  }
}

int main() {
  top = new Vrgc_booth_multiplier;
  const int64_t a_min = -(1LL << (A_WIDTH - 1));
  const int64_t a_max = (1LL << (A_WIDTH - 1)) - 1;
  const int64_t b_min = -(1LL << (B_WIDTH - 1));
  const int64_t b_max = (1LL << (B_WIDTH - 1)) - 1;
  const bool exhaustive = A_WIDTH + B_WIDTH <= EXHAUSTIVE_BITS;

  if (exhaustive) {
    for (int64_t a = a_min; a <= a_max; a++) {
      for (int64_t b = b_min; b <= b_max; b++) {
        check(a, b);
      }
    }
  } else {
    // Corners of each operand against every value of the other, where that is short, and against random values
    std::vector<int64_t> a_corners = {a_min, a_min + 1, -1, 0, 1, a_max};
    std::vector<int64_t> b_corners = {b_min, b_min + 1, -1, 0, 1, b_max};
    std::mt19937_64 random(0x5eed + A_WIDTH * 64 + B_WIDTH);
    for (int64_t a : a_corners) {
      for (int64_t b : b_corners) {
        check(a, b);
      }
    }
    for (int64_t a : a_corners) {
      if (B_WIDTH <= 20) {
        for (int64_t b = b_min; b <= b_max; b++) check(a, b);
      } else {
        for (int n = 0; n < (1 << 20); n++) check(a, b_min + static_cast<int64_t>(random() & mask(B_WIDTH)));
      }
    }
    for (int64_t b : b_corners) {
      if (A_WIDTH <= 20) {
        for (int64_t a = a_min; a <= a_max; a++) check(a, b);
      } else {
        for (int n = 0; n < (1 << 20); n++) check(a_min + static_cast<int64_t>(random() & mask(A_WIDTH)), b);
      }
    }
    for (int n = 0; n < (1 << 24); n++) {
      check(a_min + static_cast<int64_t>(random() & mask(A_WIDTH)),
            b_min + static_cast<int64_t>(random() & mask(B_WIDTH)));
    }
  }

  std::printf("multiplier %dx%d modulo 2^%d: %s, %llu products, %llu mismatches\n", A_WIDTH, B_WIDTH, WIDTH,
              exhaustive ? "exhaustive" : "corners and random", static_cast<unsigned long long>(checked),
              static_cast<unsigned long long>(failures));
  delete top;
  return failures == 0 && checked > 0 ? 0 : 1;
}
