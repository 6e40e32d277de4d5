#pragma once

#include "netlist.hpp"

#include <cstdint>

// THREE-VALUED WORDS
// Each bit is one pattern. A bit set in one is a 1, in zero a 0, and in neither an X.
struct V {
    uint64_t one, zero;
    bool operator==(const V& other) const { return one == other.one && zero == other.zero; }
    bool operator!=(const V& other) const { return !(*this == other); }
};

constexpr V ZERO{0, ~0ull};
constexpr V ONE{~0ull, 0};
constexpr V UNKNOWN{0, 0};

inline V invert(V a) { return {a.zero, a.one}; }

// Choice among outcomes, each with the patterns in which it may happen. A pattern keeps a value
// only where every possible outcome agrees on it.
struct Choice {
    V value{~0ull, ~0ull};
    void add(uint64_t possible, V outcome)
    {
        value.one &= ~possible | outcome.one;
        value.zero &= ~possible | outcome.zero;
    }
};

inline uint64_t maybe0(V a) { return ~a.one; }
inline uint64_t maybe1(V a) { return ~a.zero; }

// FORCED PINS
// A stuck-at fault forces one pin of one instance, an input as its cell reads it or an output
// as it drives its net.
struct Force {
    int instance = -1;
    int pin = -1;
    V value = UNKNOWN;
};

class Simulator {
public:
    explicit Simulator(const Design& design);

    const Design& design;
    std::vector<V> net;
    std::vector<V> state;
    Force force;

    void set_input(int port, V value) { net[design.inputs[port]] = value; }
    V pin(const Instance& instance, int pin) const;
    V evaluate(const Expr& expr, const Instance& instance) const;
    void evaluate(int index);
    void evaluate_all();
    bool update_levels();
    void settle();
    void clock_edge(int clock_port);
    void clear_state();
};
