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

// Patterns where both machines are known and differ
inline uint64_t differs(V good, V faulty) { return (good.one & faulty.zero) | (good.zero & faulty.one); }

V captured(V before, V after, V next, V old);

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
    std::vector<V> hold;            // what each state keeps while nothing sets, clears or opens it
    Force force;
    const CellType* held_type = nullptr;    // one pin of every cell of this type held at 1
    int held_pin = -1;

    void set_input(int port, V value) { net[design.inputs[port]] = value; }
    V pin(const Instance& instance, int pin) const;
    V evaluate(const Expr& expr, const Instance& instance) const;
    void evaluate(int index);
    void evaluate_all();
    bool update_level(int index);
    bool update_levels();
    void settle();
    void clock_edge(int clock_port);
    void clock_rise(int clock_port, std::vector<V>& before, std::vector<V>& next);
    void clock_capture(const std::vector<V>& before, const std::vector<V>& next);
    void clear_state();

    // EVENTS
    // With tracking on, every net and state that differs from the base copy is listed, so that
    // a faulty machine can be walked through the fanout of its fault and put back afterwards.
    void start_tracking(const std::vector<V>& base_net, const std::vector<V>& base_state,
                        const std::vector<V>& base_hold);
    void set_hold(int index, V value);
    void schedule(int index);
    void check_level(int index);
    void set_state(int index, V value);
    void propagate(bool levels);
    void restore();

    std::vector<int> touched_nets, touched_states, touched_holds;

private:
    bool tracking = false;
    const std::vector<V>* base_net = nullptr;
    const std::vector<V>* base_state = nullptr;
    const std::vector<V>* base_hold = nullptr;
    std::vector<char> net_touched, state_touched, hold_touched, queued, level_queued;
    std::vector<int> heap, levels_waiting;

    void set_net(int index, V value);
};
