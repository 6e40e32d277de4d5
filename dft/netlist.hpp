#pragma once

#include "liberty.hpp"

#include <string>
#include <unordered_map>
#include <vector>

struct Fanout {
    int instance;
    int pin;
};

struct Net {
    std::string name;
    int driver = -1;            // instance, or -1
    int driver_pin = -1;
    int port = -1;              // index into Design::inputs, or -1
    int constant = -1;          // 0 or 1 for a literal
    std::vector<Fanout> fanout;
};

struct Instance {
    std::string name;
    const CellType* type;
    std::vector<int> nets;      // one net per pin of the type, -1 when open
    std::vector<int> macro_inputs, macro_outputs;
    int state = -1;             // first state variable
};

struct Design {
    std::string top;
    std::vector<Net> nets;
    std::vector<Instance> instances;
    std::vector<int> inputs, outputs;       // port nets in declaration order
    std::vector<int> order;                 // instances in evaluation order
    std::vector<int> rank;                  // position of each instance in order
    std::vector<int> sequential;            // flops, latches and clock gates
    std::unordered_map<std::string, int> net_index, instance_index;
    int states = 0;

    void read(const std::string& path, Library& library);
    int net(const std::string& name) const;
    int instance(const std::string& name) const;

private:
    int add_net(const std::string& name);
    void levelize();
};

// SCAN CHAINS
struct Chains {
    std::vector<std::vector<std::string>> flops;
    std::vector<std::string> lockups;
    void read(const std::string& path);
};
