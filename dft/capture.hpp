#pragma once

#include "sim.hpp"

#include <string>
#include <vector>

struct Options {
    std::string command, netlist, chains, patterns, out, fault_list, pattern_file;
    std::vector<std::string> libraries;
    unsigned long long seed = 1;
    int sample = 0;
    int threads = 1;
    int verify = 0;
};

// SCAN SETUP
// The ports that the capture protocol holds, the chain flops by position, and the clock trace.
struct ScanSetup {
    int clock = -1, test_mode = -1, reset = -1, scan_enable = -1;
    std::vector<int> held_low;                  // bit clocks and spi_sck
    std::vector<int> scan_inputs;
    std::vector<int> free_inputs;               // every other input, in port order
    std::vector<std::vector<int>> chain_flops;  // instance per position
    std::vector<char> spare;                    // per instance

    void build(const Design& design, const Chains& chains);
    void apply_fixed(Simulator& simulator, V scan_enable_value) const;
    void load(Simulator& simulator, const std::vector<std::vector<V>>& chain_values) const;
};

// A flop's clock pin, followed back through buffers, inverters, clock muxes and clock gates
struct ClockTrace {
    std::string root;
    bool inverted = false;
    std::vector<int> gates;
    std::vector<int> cells;     // every instance on the way
};

ClockTrace trace_clock(const Simulator& simulator, int flop);
void check_clocks(const Simulator& simulator, const ScanSetup& setup);

// PATTERN FILES
struct Pattern {
    int number;
    std::vector<std::string> chains;
    std::string inputs;
};

std::vector<Pattern> read_patterns(const std::string& path, const ScanSetup& setup, const Design& design,
                                   std::vector<int>& input_order);

// Chain and input words of up to 64 patterns from first on. Bits past the last pattern are X.
void pattern_words(const std::vector<Pattern>& patterns, size_t first, const ScanSetup& setup,
                   const std::vector<int>& input_order, std::vector<std::vector<V>>& chain_values,
                   std::vector<V>& input_values);

int run_capture(const Design& design, const Chains& chains, const Options& options);
