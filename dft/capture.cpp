#include "capture.hpp"

#include <algorithm>
#include <cstdio>
#include <fstream>
#include <map>
#include <set>
#include <sstream>

// SCAN SETUP
namespace {

int port(const Design& design, const std::string& name)
{
    int net = design.net(name);
    if (net < 0 || design.nets[net].port < 0)
        fail("the netlist has no input port " + name);
    return design.nets[net].port;
}

}  // namespace

void ScanSetup::build(const Design& design, const Chains& chains)
{
    clock = port(design, "clk");
    test_mode = port(design, "test_mode");
    reset = port(design, "rst_n");
    scan_enable = port(design, "scan_en");
    for (const char* name : {"codec_bclk", "link_bclk", "host_bclk", "spi_sck"})
        held_low.push_back(port(design, name));
    for (int bit = 0; bit < static_cast<int>(chains.flops.size()); bit++)
        scan_inputs.push_back(port(design, "scan_in[" + std::to_string(bit) + "]"));
    std::set<int> fixed(held_low.begin(), held_low.end());
    fixed.insert(scan_inputs.begin(), scan_inputs.end());
    fixed.insert({clock, test_mode, reset, scan_enable});
    for (int p = 0; p < static_cast<int>(design.inputs.size()); p++)
        if (!fixed.count(p))
            free_inputs.push_back(p);

    // Spare cells, named spare_*, must form islands of their own: a net that reaches one reaches
    // no other cell and no port, so that no fault of the function is counted among theirs.
    spare.assign(design.instances.size(), 0);
    for (size_t i = 0; i < design.instances.size(); i++)
        spare[i] = design.instances[i].name.rfind("spare_", 0) == 0;
    std::set<int> outputs(design.outputs.begin(), design.outputs.end());
    for (size_t n = 0; n < design.nets.size(); n++) {
        const Net& net = design.nets[n];
        std::vector<int> cells;
        if (net.driver >= 0)
            cells.push_back(net.driver);
        for (const Fanout& load : net.fanout)
            cells.push_back(load.instance);
        bool spare_cell = false, function_cell = net.port >= 0 || outputs.count(static_cast<int>(n));
        for (int cell : cells)
            (spare[cell] ? spare_cell : function_cell) = true;
        if (spare_cell && function_cell)
            fail("net " + net.name + " joins a spare cell to the function");
    }

    std::set<int> listed;
    for (const auto& names : chains.flops) {
        chain_flops.emplace_back();
        for (const auto& name : names) {
            int index = design.instance(name);
            if (index < 0)
                fail("chain flop " + name + " is not in the netlist");
            if (design.instances[index].type->kind != Kind::FLOP)
                fail("chain flop " + name + " is a " + design.instances[index].type->name + ", not a flop");
            if (spare[index])
                fail("chain flop " + name + " is a spare");
            if (!listed.insert(index).second)
                fail("chain flop " + name + " is listed twice");
            chain_flops.back().push_back(index);
        }
    }
    int unlisted = 0;
    for (int index : design.sequential)
        if (design.instances[index].type->kind == Kind::FLOP && !listed.count(index) && !spare[index])
            unlisted++;
    if (unlisted)
        fail(std::to_string(unlisted) + " flops of the netlist are in no chain");
}

void ScanSetup::apply_fixed(Simulator& simulator, V scan_enable_value) const
{
    simulator.set_input(clock, ZERO);
    simulator.set_input(test_mode, ONE);
    simulator.set_input(reset, ONE);
    simulator.set_input(scan_enable, scan_enable_value);
    for (int p : held_low)
        simulator.set_input(p, ZERO);
    for (int p : scan_inputs)
        simulator.set_input(p, UNKNOWN);
}

void ScanSetup::load(Simulator& simulator, const std::vector<std::vector<V>>& chain_values) const
{
    simulator.clear_state();
    for (size_t chain = 0; chain < chain_flops.size(); chain++)
        for (size_t position = 0; position < chain_flops[chain].size(); position++) {
            const Instance& flop = simulator.design.instances[chain_flops[chain][position]];
            simulator.state[flop.state] = chain_values[chain][position];
            simulator.state[flop.state + 1] = invert(chain_values[chain][position]);
        }
}

// CLOCK TRACE
ClockTrace trace_clock(const Simulator& simulator, int flop)
{
    const Design& design = simulator.design;
    const Instance& start = design.instances[flop];
    std::vector<int> clock_pins = start.type->clocked_on.operands();
    if (clock_pins.size() != 1)
        fail(start.name + ": the clock of " + start.type->name + " is not one pin");
    bool inverted = start.type->clocked_on.code.size() > 1;
    ClockTrace trace;
    int net = start.nets[clock_pins[0]];
    for (int depth = 0; depth < 200; depth++) {
        if (net < 0)
            fail(start.name + ": the clock path is open");
        const Net& node = design.nets[net];
        if (node.port >= 0) {
            trace.root = node.name;
            trace.inverted = inverted;
            return trace;
        }
        if (node.driver < 0)
            fail(start.name + ": clock net " + node.name + " has no driver");
        const Instance& cell = design.instances[node.driver];
        const CellType& type = *cell.type;
        const Expr& function = type.pins[node.driver_pin].function;
        trace.cells.push_back(node.driver);
        if (type.kind == Kind::CLOCK_GATE) {
            trace.gates.push_back(node.driver);
            net = cell.nets[type.combinational_inputs.at(0)];
        } else if (type.kind == Kind::COMBINATIONAL && type.combinational_inputs.size() == 1) {
            net = cell.nets[type.combinational_inputs[0]];
            if (function.code.size() == 2 && function.code[1].first == NOT)
                inverted = !inverted;
            else if (function.code.size() != 1)
                fail(start.name + ": clock cell " + cell.name + " is neither a buffer nor an inverter");
        } else if (type.kind == Kind::COMBINATIONAL && type.pin("S") >= 0 && type.pin("A0") >= 0 &&
                   type.pin("A1") >= 0) {
            V select = simulator.net[cell.nets[type.pin("S")]];
            if (select == ONE)
                net = cell.nets[type.pin("A1")];
            else if (select == ZERO)
                net = cell.nets[type.pin("A0")];
            else
                fail(start.name + ": clock mux " + cell.name + " has no fixed select in this mode");
        } else {
            fail(start.name + ": the clock passes through " + cell.name + " (" + type.name + ")");
        }
    }
    fail(start.name + ": the clock path is longer than 200 cells");
}

// Every chain flop must take clk, without inversion, in test mode
void check_clocks(const Simulator& simulator, const ScanSetup& setup)
{
    std::map<int, int> by_gates;
    std::set<int> gates;
    for (const auto& chain : setup.chain_flops)
        for (int flop : chain) {
            ClockTrace trace = trace_clock(simulator, flop);
            if (trace.root != "clk" || trace.inverted)
                fail(simulator.design.instances[flop].name + " is clocked by " + (trace.inverted ? "inverted " : "") +
                     trace.root + " in test mode");
            by_gates[static_cast<int>(trace.gates.size())]++;
            gates.insert(trace.gates.begin(), trace.gates.end());
        }
    printf("clock trace: every chain flop takes clk in test mode;");
    for (const auto& entry : by_gates)
        printf(" %d behind %d gate%s;", entry.second, entry.first, entry.first == 1 ? "" : "s");
    printf(" %zu clock gates in use\n", gates.size());
}

// PATTERN FILES
std::vector<Pattern> read_patterns(const std::string& path, const ScanSetup& setup, const Design& design,
                                   std::vector<int>& input_order)
{
    std::ifstream file(path);
    if (!file)
        fail("cannot open pattern file " + path);
    std::vector<Pattern> patterns;
    std::string line;
    int number = 0;
    bool open = false;
    auto where = [&]() { return path + ":" + std::to_string(number) + ": "; };
    while (std::getline(file, line)) {
        number++;
        std::stringstream stream(line);
        std::string word;
        if (!(stream >> word) || word[0] == '#')
            continue;
        if (word == "inputs") {
            if (!input_order.empty() || !patterns.empty())
                fail(where() + "a second inputs line");
            std::string name;
            while (stream >> name) {
                int net = design.net(name);
                if (net < 0 || design.nets[net].port < 0)
                    fail(where() + name + " is no input port");
                int p = design.nets[net].port;
                if (std::find(setup.free_inputs.begin(), setup.free_inputs.end(), p) == setup.free_inputs.end())
                    fail(where() + name + " is held by the capture protocol");
                if (std::find(input_order.begin(), input_order.end(), p) != input_order.end())
                    fail(where() + name + " is listed twice");
                input_order.push_back(p);
            }
            if (input_order.size() != setup.free_inputs.size())
                fail(where() + "the inputs line names " + std::to_string(input_order.size()) + " of the " +
                     std::to_string(setup.free_inputs.size()) + " free inputs");
        } else if (word == "pattern") {
            if (open)
                fail(where() + "pattern without end");
            Pattern pattern;
            if (!(stream >> pattern.number) || pattern.number != static_cast<int>(patterns.size()))
                fail(where() + "patterns must count from 0");
            pattern.chains.resize(setup.chain_flops.size());
            patterns.push_back(pattern);
            open = true;
        } else if (word == "chain" && open) {
            size_t chain;
            std::string bits;
            if (!(stream >> chain >> bits) || chain >= setup.chain_flops.size())
                fail(where() + "cannot be read");
            if (bits.size() != setup.chain_flops[chain].size() || bits.find_first_not_of("01") != std::string::npos)
                fail(where() + "chain " + std::to_string(chain) + " needs " +
                     std::to_string(setup.chain_flops[chain].size()) + " characters 0 or 1");
            patterns.back().chains[chain] = bits;
        } else if (word == "pi" && open) {
            std::string bits;
            stream >> bits;
            if (bits.size() != input_order.size() || bits.find_first_not_of("01") != std::string::npos)
                fail(where() + "pi needs " + std::to_string(input_order.size()) + " characters 0 or 1");
            patterns.back().inputs = bits;
        } else if (word == "end" && open) {
            for (size_t chain = 0; chain < setup.chain_flops.size(); chain++)
                if (patterns.back().chains[chain].empty())
                    fail(where() + "pattern has no chain " + std::to_string(chain));
            if (patterns.back().inputs.size() != input_order.size())
                fail(where() + "pattern has no pi line");
            open = false;
        } else {
            fail(where() + "cannot be read: " + line);
        }
    }
    if (open)
        fail(path + ": the last pattern has no end");
    if (input_order.empty() && !setup.free_inputs.empty())
        fail(path + ": no inputs line");
    if (patterns.empty())
        fail(path + ": no patterns");
    return patterns;
}

void pattern_words(const std::vector<Pattern>& patterns, size_t first, const ScanSetup& setup,
                   const std::vector<int>& input_order, std::vector<std::vector<V>>& chain_values,
                   std::vector<V>& input_values)
{
    size_t count = std::min<size_t>(64, patterns.size() - first);
    auto word = [&](auto bit_of) {
        V value = UNKNOWN;
        for (size_t k = 0; k < count; k++) {
            if (bit_of(patterns[first + k]) == '1')
                value.one |= 1ull << k;
            else
                value.zero |= 1ull << k;
        }
        return value;
    };
    chain_values.assign(setup.chain_flops.size(), {});
    for (size_t chain = 0; chain < setup.chain_flops.size(); chain++)
        for (size_t position = 0; position < setup.chain_flops[chain].size(); position++)
            chain_values[chain].push_back(word([&](const Pattern& p) { return p.chains[chain][position]; }));
    input_values.clear();
    for (size_t i = 0; i < input_order.size(); i++)
        input_values.push_back(word([&](const Pattern& p) { return p.inputs[i]; }));
}

namespace {

char letter(V value, int bit)
{
    if (value.one >> bit & 1)
        return '1';
    if (value.zero >> bit & 1)
        return '0';
    return 'X';
}

}  // namespace

// CAPTURE
int run_capture(const Design& design, const Chains& chains, const Options& options)
{
    ScanSetup setup;
    setup.build(design, chains);
    std::vector<int> input_order;
    std::vector<Pattern> patterns = read_patterns(options.patterns, setup, design, input_order);

    Simulator simulator(design);
    std::vector<std::string> chain_text(patterns.size() * setup.chain_flops.size());
    std::vector<std::string> output_text(patterns.size());
    long unknown_positions = 0, positions = 0;
    bool traced = false;

    for (size_t first = 0; first < patterns.size(); first += 64) {
        size_t count = std::min<size_t>(64, patterns.size() - first);

        // Load and apply the inputs with clk low
        std::vector<std::vector<V>> values;
        std::vector<V> inputs;
        pattern_words(patterns, first, setup, input_order, values, inputs);
        setup.load(simulator, values);
        setup.apply_fixed(simulator, ZERO);
        for (size_t i = 0; i < input_order.size(); i++)
            simulator.set_input(input_order[i], inputs[i]);
        simulator.settle();
        if (!traced) {
            check_clocks(simulator, setup);
            traced = true;
        }

        // Outputs before the edge
        for (size_t k = 0; k < count; k++) {
            std::string& text = output_text[first + k];
            text = "po";
            for (int net : design.outputs)
                text += " " + design.nets[net].name + "=" + letter(simulator.net[net], static_cast<int>(k));
        }

        // One rising edge of clk
        simulator.clock_edge(setup.clock);
        for (size_t chain = 0; chain < setup.chain_flops.size(); chain++)
            for (size_t k = 0; k < count; k++) {
                std::string& text = chain_text[(first + k) * setup.chain_flops.size() + chain];
                for (int flop : setup.chain_flops[chain]) {
                    char c = letter(simulator.state[design.instances[flop].state], static_cast<int>(k));
                    text += c;
                    unknown_positions += c == 'X';
                    positions++;
                }
            }
    }

    // Expected file
    FILE* out = fopen(options.out.c_str(), "w");
    if (!out)
        fail("cannot write " + options.out);
    fprintf(out, "# expected capture of %s by netsim: %zu patterns, %ld of %ld positions X\n",
            options.netlist.c_str(), patterns.size(), unknown_positions, positions);
    for (size_t k = 0; k < patterns.size(); k++) {
        fprintf(out, "pattern %zu\n", k);
        for (size_t chain = 0; chain < setup.chain_flops.size(); chain++)
            fprintf(out, "chain %zu %s\n", chain, chain_text[k * setup.chain_flops.size() + chain].c_str());
        fprintf(out, "%s\nend\n", output_text[k].c_str());
    }
    if (fclose(out) != 0)
        fail("cannot write " + options.out);
    printf("capture: %zu patterns, %ld of %ld chain positions X, written to %s\n", patterns.size(),
           unknown_positions, positions, options.out.c_str());
    return 0;
}
