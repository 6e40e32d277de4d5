#include "faults.hpp"

#include <algorithm>
#include <chrono>
#include <cmath>
#include <cstdio>
#include <map>
#include <memory>
#include <numeric>
#include <random>
#include <set>
#include <thread>

namespace {

// FAULT LIST
// One site is a connected pin of a standard cell. Fault 2 * site + v is the site stuck at v.
struct Site {
    int instance;
    int pin;
};

bool standard_cell(const CellType& type)
{
    return type.name.rfind("sg13g2_", 0) == 0 && type.name.rfind("sg13g2_IOPad", 0) != 0;
}

struct UnionFind {
    std::vector<int> parent;
    explicit UnionFind(size_t size) : parent(size) { std::iota(parent.begin(), parent.end(), 0); }
    int find(int x)
    {
        while (parent[x] != x)
            x = parent[x] = parent[parent[x]];
        return x;
    }
    void join(int a, int b)
    {
        a = find(a);
        b = find(b);
        if (a != b)
            parent[std::max(a, b)] = std::min(a, b);
    }
};

// Truth table of one output over the cell's inputs, with one input forced or none (forced < 0)
uint64_t truth_table(const CellType& type, const std::vector<int>& inputs, int output, int forced, int value)
{
    uint64_t tables[6] = {0xaaaaaaaaaaaaaaaaull, 0xccccccccccccccccull, 0xf0f0f0f0f0f0f0f0ull,
                          0xff00ff00ff00ff00ull, 0xffff0000ffff0000ull, 0xffffffff00000000ull};
    uint64_t stack[16];
    int top = 0;
    for (const auto& step : type.pins[output].function.code) {
        switch (step.first) {
        case PUSH: {
            int k = static_cast<int>(std::find(inputs.begin(), inputs.end(), step.second) - inputs.begin());
            stack[top++] = step.second == forced ? (value ? ~0ull : 0) : tables[k];
            break;
        }
        case CONST0:
            stack[top++] = 0;
            break;
        case CONST1:
            stack[top++] = ~0ull;
            break;
        case NOT:
            stack[top - 1] = ~stack[top - 1];
            break;
        case AND:
            top--;
            stack[top - 1] &= stack[top];
            break;
        case OR:
            top--;
            stack[top - 1] |= stack[top];
            break;
        case XOR:
            top--;
            stack[top - 1] ^= stack[top];
            break;
        }
    }
    int size = 1 << inputs.size();
    return size == 64 ? stack[0] : stack[0] & ((1ull << size) - 1);
}

// Pins that any function, state rule or table of the cell reads
std::vector<char> read_pins(const CellType& type)
{
    std::vector<char> read(type.pins.size(), 0);
    auto mark = [&](const Expr& expr) {
        for (int operand : expr.operands())
            if (operand < static_cast<int>(type.pins.size()))
                read[operand] = 1;
    };
    for (size_t pin = 0; pin < type.pins.size(); pin++) {
        mark(type.pins[pin].function);
        if (type.pins[pin].output)
            read[pin] = 1;
    }
    for (const Expr* expr : {&type.clocked_on, &type.next_state, &type.clear, &type.preset, &type.enable,
                             &type.data_in})
        mark(*expr);
    for (int pin : type.table_inputs)
        read[pin] = 1;
    return read;
}

struct FaultList {
    std::vector<Site> sites;
    std::vector<int> representative;    // per fault
    std::vector<int> classes;           // representative faults
    std::vector<int> spare_classes;     // representatives of classes on spare cells alone
    std::vector<int> class_size;        // per fault, valid for representatives
    std::vector<char> reads;            // per site
};

FaultList build_faults(const Design& design, const std::vector<char>& spare)
{
    FaultList list;
    std::map<const CellType*, std::vector<char>> read_by_type;
    std::vector<std::vector<int>> site_of(design.instances.size());
    for (size_t i = 0; i < design.instances.size(); i++) {
        const Instance& instance = design.instances[i];
        if (!standard_cell(*instance.type))
            continue;
        auto read = read_by_type.find(instance.type);
        if (read == read_by_type.end())
            read = read_by_type.emplace(instance.type, read_pins(*instance.type)).first;
        site_of[i].assign(instance.nets.size(), -1);
        for (size_t pin = 0; pin < instance.nets.size(); pin++)
            if (instance.nets[pin] >= 0) {
                site_of[i][pin] = static_cast<int>(list.sites.size());
                list.sites.push_back({static_cast<int>(i), static_cast<int>(pin)});
                list.reads.push_back(read->second[pin]);
            }
    }
    UnionFind sets(2 * list.sites.size());

    // Equivalence inside a cell: faults that leave the same function
    for (size_t i = 0; i < design.instances.size(); i++) {
        const Instance& instance = design.instances[i];
        const CellType& type = *instance.type;
        if (site_of[i].empty() || type.kind != Kind::COMBINATIONAL)
            continue;
        std::vector<int> inputs, outputs;
        for (size_t pin = 0; pin < type.pins.size(); pin++)
            (type.pins[pin].output ? outputs : inputs).push_back(static_cast<int>(pin));
        if (outputs.size() != 1 || inputs.size() > 6 || site_of[i][outputs[0]] < 0)
            continue;
        int output = outputs[0];
        uint64_t all = inputs.size() == 6 ? ~0ull : (1ull << (1 << inputs.size())) - 1;
        std::map<uint64_t, int> seen;
        seen[0] = 2 * site_of[i][output];
        seen[all] = 2 * site_of[i][output] + 1;
        for (int pin : inputs) {
            if (site_of[i][pin] < 0)
                continue;
            for (int value = 0; value < 2; value++) {
                uint64_t table = truth_table(type, inputs, output, pin, value);
                int fault = 2 * site_of[i][pin] + value;
                auto found = seen.find(table);
                if (found == seen.end())
                    seen.emplace(table, fault);
                else
                    sets.join(found->second, fault);
            }
        }
    }

    // Equivalence along a net with one load and no port
    std::set<int> port_nets(design.outputs.begin(), design.outputs.end());
    for (size_t n = 0; n < design.nets.size(); n++) {
        const Net& net = design.nets[n];
        if (net.driver < 0 || net.fanout.size() != 1 || port_nets.count(static_cast<int>(n)))
            continue;
        if (site_of[net.driver].empty() || site_of[net.fanout[0].instance].empty())
            continue;
        int driver = site_of[net.driver][net.driver_pin];
        int load = site_of[net.fanout[0].instance][net.fanout[0].pin];
        for (int value = 0; value < 2; value++)
            sets.join(2 * driver + value, 2 * load + value);
    }

    // Spare cells drive nothing, so no pattern can test their faults. Their classes are kept
    // apart from the function's.
    list.representative.resize(2 * list.sites.size());
    list.class_size.assign(2 * list.sites.size(), 0);
    std::vector<char> on_spare(2 * list.sites.size(), 1);
    for (size_t fault = 0; fault < list.representative.size(); fault++) {
        int root = sets.find(static_cast<int>(fault));
        list.representative[fault] = root;
        list.class_size[root]++;
        if (!spare[list.sites[fault / 2].instance])
            on_spare[root] = 0;
    }
    for (size_t fault = 0; fault < list.representative.size(); fault++)
        if (list.representative[fault] == static_cast<int>(fault))
            (on_spare[fault] ? list.spare_classes : list.classes).push_back(static_cast<int>(fault));
    return list;
}

// PATTERNS
uint64_t next_random(uint64_t& seed)
{
    uint64_t z = (seed += 0x9e3779b97f4a7c15ull);
    z = (z ^ (z >> 30)) * 0xbf58476d1ce4e5b9ull;
    z = (z ^ (z >> 27)) * 0x94d049bb133111ebull;
    return z ^ (z >> 31);
}

V random_word(uint64_t& seed)
{
    uint64_t bits = next_random(seed);
    return {bits, ~bits};
}

// The good machine of one block of 64 patterns, at each step of the capture
struct Block {
    std::vector<V> before_edge, clock_high, after_edge;   // nets
    std::vector<V> load, loaded, captured, settled;       // states
    uint64_t valid = ~0ull;                               // patterns in use
};

struct Stimulus {
    std::vector<std::vector<V>> chains;
    std::vector<V> inputs;          // free inputs in port order, then the scan inputs
    V scan_enable = ZERO;
    V reset = ONE;
    uint64_t valid = ~0ull;
};

Stimulus random_stimulus(const ScanSetup& setup, V scan_enable, uint64_t& seed)
{
    Stimulus stimulus;
    stimulus.scan_enable = scan_enable;
    stimulus.chains.resize(setup.chain_flops.size());
    for (size_t chain = 0; chain < setup.chain_flops.size(); chain++)
        for (size_t position = 0; position < setup.chain_flops[chain].size(); position++)
            stimulus.chains[chain].push_back(random_word(seed));
    for (size_t i = 0; i < setup.free_inputs.size() + setup.scan_inputs.size(); i++)
        stimulus.inputs.push_back(random_word(seed));
    return stimulus;
}

void apply(Simulator& simulator, const ScanSetup& setup, const Stimulus& stimulus)
{
    setup.load(simulator, stimulus.chains);
    setup.apply_fixed(simulator, stimulus.scan_enable);
    simulator.set_input(setup.reset, stimulus.reset);
    for (size_t i = 0; i < setup.free_inputs.size(); i++)
        simulator.set_input(setup.free_inputs[i], stimulus.inputs[i]);
    if (stimulus.scan_enable == ONE)
        for (size_t i = 0; i < setup.scan_inputs.size(); i++)
            simulator.set_input(setup.scan_inputs[i], stimulus.inputs[setup.free_inputs.size() + i]);
}

void simulate_good(Simulator& good, const ScanSetup& setup, const Stimulus& stimulus, Block& block)
{
    apply(good, setup, stimulus);
    block.load = good.state;
    good.settle();
    block.before_edge = good.net;
    block.loaded = good.state;
    std::vector<V> before, next;
    good.clock_rise(setup.clock, before, next);
    block.clock_high = good.net;
    good.clock_capture(before, next);
    block.captured = good.state;
    good.settle();
    block.after_edge = good.net;
    block.settled = good.state;
    block.valid = stimulus.valid;
}

inline uint64_t unequal(V good, V faulty) { return (good.one ^ faulty.one) | (good.zero ^ faulty.zero); }

// FAULTY MACHINES
// Three copies follow the fault through the inputs with clk low, the clock high before the
// flops change, and the settled state after the edge.
class Worker {
public:
    Worker(const Design& design, const std::vector<char>& observed_state, const std::vector<char>& output_net,
           const std::vector<int>& state_owner)
        : design(design), low(design), high(design), after(design), observed_state(observed_state),
          output_net(output_net), state_owner(state_owner), marked(design.instances.size(), 0)
    {
    }

    void start(const Block& good)
    {
        block = &good;
        low.start_tracking(good.before_edge, good.loaded, good.load);
        high.start_tracking(good.clock_high, good.loaded, good.loaded);
        after.start_tracking(good.after_edge, good.settled, good.captured);
    }

    void hold_pin(const CellType* type, int pin)
    {
        for (Simulator* machine : {&low, &high, &after}) {
            machine->held_type = type;
            machine->held_pin = pin;
        }
    }

    uint64_t simulate(const Site& site, int value)
    {
        Force force;
        force.instance = site.instance;
        force.pin = site.pin;
        force.value = value ? ONE : ZERO;
        const Instance& instance = design.instances[site.instance];
        int net = instance.nets[site.pin];
        if (block->before_edge[net] == force.value && block->clock_high[net] == force.value &&
            block->after_edge[net] == force.value)
            return 0;
        low.force = high.force = after.force = force;
        bool sequential = instance.state >= 0;

        // Inputs applied, clk low
        low.schedule(site.instance);
        if (sequential)
            low.check_level(site.instance);
        low.propagate(true);
        uint64_t detected = 0;
        potential = 0;
        for (int n : low.touched_nets)
            if (output_net[n]) {
                detected |= differs(block->before_edge[n], low.net[n]);
                potential |= unequal(block->before_edge[n], low.net[n]);
            }

        // Clock high, flops not yet changed
        for (int s : low.touched_states) {
            high.set_state(s, low.state[s]);
            high.schedule(state_owner[s]);
        }
        high.schedule(site.instance);
        high.propagate(false);

        // Capture
        std::vector<int> flops;
        auto candidate = [&](int index) {
            if (!marked[index] && design.instances[index].type->kind == Kind::FLOP) {
                marked[index] = 1;
                flops.push_back(index);
            }
        };
        for (const Simulator* machine : {&low, &high})
            for (int n : machine->touched_nets)
                for (const Fanout& load : design.nets[n].fanout)
                    candidate(load.instance);
        for (int s : low.touched_states) {
            candidate(state_owner[s]);
            if (design.instances[state_owner[s]].type->kind != Kind::FLOP) {
                after.set_state(s, low.state[s]);
                after.set_hold(s, low.state[s]);
                after.schedule(state_owner[s]);
                after.check_level(state_owner[s]);
            }
        }
        candidate(site.instance);
        for (int index : flops) {
            marked[index] = 0;
            const Instance& flop = design.instances[index];
            V before = low.evaluate(flop.type->clocked_on, flop);
            V next = low.evaluate(flop.type->next_state, flop);
            V rise = high.evaluate(flop.type->clocked_on, flop);
            V q = captured(before, rise, next, low.state[flop.state]);
            V qn = captured(before, rise, invert(next), low.state[flop.state + 1]);
            if (q != block->captured[flop.state] || qn != block->captured[flop.state + 1]) {
                after.set_state(flop.state, q);
                after.set_state(flop.state + 1, qn);
                after.set_hold(flop.state, q);
                after.set_hold(flop.state + 1, qn);
                after.schedule(index);
                after.check_level(index);
            }
        }

        // Settled after the edge
        after.schedule(site.instance);
        if (sequential)
            after.check_level(site.instance);
        after.propagate(true);
        for (int s : after.touched_states)
            if (observed_state[s]) {
                detected |= differs(block->settled[s], after.state[s]);
                potential |= unequal(block->settled[s], after.state[s]);
            }

        low.restore();
        high.restore();
        after.restore();
        potential &= ~detected;
        return detected;
    }

    uint64_t potential = 0;     // patterns where the fault shows only against an X

private:
    const Design& design;
    Simulator low, high, after;
    const std::vector<char>& observed_state;
    const std::vector<char>& output_net;
    const std::vector<int>& state_owner;
    std::vector<char> marked;
    const Block* block = nullptr;
};

// STRUCTURE
// What a net can reach: the data, clock or enable of a flop or an output port in capture, the
// scan path alone, or a macro.
enum Reach : uint8_t { DATA = 1, CLOCK = 2, ENABLE = 4, SHIFT = 8, MACRO_DATA = 16, MACRO_CONTROL = 32 };
constexpr uint8_t MACRO = MACRO_DATA | MACRO_CONTROL;

uint8_t pin_reach(const Design& design, const std::vector<uint8_t>& net_reach, int index, int pin)
{
    const Instance& instance = design.instances[index];
    const CellType& type = *instance.type;
    const std::string& name = type.pins[pin].name;
    switch (type.kind) {
    case Kind::MACRO:
        return name == "A_DIN" ? MACRO_DATA : MACRO_CONTROL;
    case Kind::EMPTY:
        return 0;
    case Kind::FLOP:
        if (name == "SCD")
            return SHIFT;
        return type.clocked_on.operands()[0] == pin ? CLOCK : DATA;
    case Kind::LATCH:
        return SHIFT;
    case Kind::CLOCK_GATE: {
        uint8_t reach = 0;
        for (size_t output = 0; output < type.pins.size(); output++)
            if (type.pins[output].output && instance.nets[output] >= 0)
                reach |= net_reach[instance.nets[output]];
        if (reach & (DATA | CLOCK | ENABLE))
            return type.reads_combinationally[pin] ? CLOCK : ENABLE;
        return reach;
    }
    case Kind::COMBINATIONAL: {
        uint8_t reach = 0;
        for (size_t output = 0; output < type.pins.size(); output++)
            if (type.pins[output].output && instance.nets[output] >= 0)
                reach |= net_reach[instance.nets[output]];
        return reach;
    }
    }
    return 0;
}

std::vector<uint8_t> net_reach(const Design& design, const std::vector<int>& scan_outputs)
{
    std::vector<uint8_t> reach(design.nets.size(), 0);
    std::set<int> shift_ports(scan_outputs.begin(), scan_outputs.end());
    for (int n : design.outputs)
        reach[n] |= DATA;
    auto fill = [&](int n) {
        for (const Fanout& load : design.nets[n].fanout)
            reach[n] |= pin_reach(design, reach, load.instance, load.pin);
    };
    // A clock gate's enable can come later in the order than the gate, so the walk is repeated
    // until the gates' outputs are known to their enables.
    for (int round = 0;; round++) {
        std::vector<uint8_t> before = reach;
        for (auto position = design.order.rbegin(); position != design.order.rend(); ++position) {
            const Instance& instance = design.instances[*position];
            for (size_t pin = 0; pin < instance.nets.size(); pin++)
                if (instance.type->pins[pin].output && instance.nets[pin] >= 0)
                    fill(instance.nets[pin]);
            for (int n : instance.macro_outputs)
                fill(n);
        }
        for (int n : design.inputs)
            fill(n);
        if (reach == before)
            return reach;
        if (round == 10)
            fail("the reach of the nets does not settle");
    }
}

// Held ports and tie cells behind each net
enum Source : uint8_t { TEST_MODE = 1, SCAN_ENABLE = 2, RESET = 4, BIT_CLOCK = 8, TIE = 16, MACRO_OUTPUT = 32 };

std::vector<uint8_t> net_sources(const Design& design, const ScanSetup& setup)
{
    std::vector<uint8_t> sources(design.nets.size(), 0);
    sources[design.inputs[setup.test_mode]] = TEST_MODE;
    sources[design.inputs[setup.scan_enable]] = SCAN_ENABLE;
    sources[design.inputs[setup.reset]] = RESET;
    for (int p : setup.held_low)
        sources[design.inputs[p]] = BIT_CLOCK;
    for (int index : design.order) {
        const Instance& instance = design.instances[index];
        const CellType& type = *instance.type;
        if (type.kind == Kind::MACRO)
            for (int n : instance.macro_outputs)
                sources[n] = MACRO_OUTPUT;
        if (type.kind != Kind::COMBINATIONAL && type.kind != Kind::CLOCK_GATE)
            continue;
        uint8_t from = 0;
        bool inputs = false;
        for (size_t pin = 0; pin < type.pins.size(); pin++)
            if (!type.pins[pin].output && instance.nets[pin] >= 0) {
                from |= sources[instance.nets[pin]];
                inputs = true;
            }
        if (!inputs)
            from = TIE;
        for (size_t pin = 0; pin < type.pins.size(); pin++)
            if (type.pins[pin].output && instance.nets[pin] >= 0)
                sources[instance.nets[pin]] |= from;
    }
    return sources;
}

double wilson(double hits, double total, double sign)
{
    const double z = 1.96;
    double p = hits / total;
    double centre = (p + z * z / (2 * total)) / (1 + z * z / total);
    double half = z * std::sqrt(p * (1 - p) / total + z * z / (4 * total * total)) / (1 + z * z / total);
    return centre + sign * half;
}

// Each fault again on a whole copy of the design, forced and simulated from the start, to check
// the event-driven machines on the first block
void verify(const Simulator& good, const ScanSetup& setup, const Stimulus& stimulus, const Block& block,
            const FaultList& list, const std::vector<int>& simulated, const Options& options, Worker* worker)
{
    const Design& design = good.design;
    std::vector<int> faults = simulated;
    std::mt19937_64 generator(options.seed + 1);
    std::shuffle(faults.begin(), faults.end(), generator);
    if (static_cast<int>(faults.size()) > options.verify)
        faults.resize(options.verify);
    worker->start(block);
    Simulator whole(design);
    int mismatches = 0, hits = 0;
    for (int fault : faults) {
        uint64_t fast = worker->simulate(list.sites[fault / 2], fault % 2) & block.valid;
        whole.force.instance = list.sites[fault / 2].instance;
        whole.force.pin = list.sites[fault / 2].pin;
        whole.force.value = fault % 2 ? ONE : ZERO;
        Block faulty;
        simulate_good(whole, setup, stimulus, faulty);
        uint64_t slow = 0;
        for (int n : design.outputs)
            slow |= differs(block.before_edge[n], faulty.before_edge[n]);
        for (const auto& chain : setup.chain_flops)
            for (int flop : chain) {
                int s = design.instances[flop].state;
                slow |= differs(block.settled[s], faulty.settled[s]);
            }
        slow &= block.valid;
        hits += slow != 0;
        if (fast != slow) {
            const Instance& instance = design.instances[list.sites[fault / 2].instance];
            printf("verify: %s/%s sa%d event-driven %016llx whole %016llx\n", instance.name.c_str(),
                   instance.type->pins[list.sites[fault / 2].pin].name.c_str(), fault % 2,
                   static_cast<unsigned long long>(fast), static_cast<unsigned long long>(slow));
            mismatches++;
        }
    }
    printf("verify: %zu faults on the first block, %d detected, %d mismatches\n", faults.size(), hits, mismatches);
    if (mismatches)
        fail("the event-driven fault simulation differs from whole simulation");
}

}  // namespace

// FAULT SIMULATION
int run_faults(const Design& design, const Chains& chains, const Options& options)
{
    auto started = std::chrono::steady_clock::now();
    ScanSetup setup;
    setup.build(design, chains);
    int threads = std::max(1, options.threads);

    // Stimulus, random or from a pattern file
    std::vector<Stimulus> stimuli;
    uint64_t seed = options.seed;
    int pattern_count = 0;
    if (!options.pattern_file.empty()) {
        std::vector<int> input_order;
        std::vector<Pattern> patterns = read_patterns(options.pattern_file, setup, design, input_order);
        if (input_order != setup.free_inputs)
            fail(options.pattern_file + ": the inputs line must list the free inputs in port order");
        for (size_t first = 0; first < patterns.size(); first += 64) {
            Stimulus stimulus;
            pattern_words(patterns, first, setup, input_order, stimulus.chains, stimulus.inputs);
            size_t count = std::min<size_t>(64, patterns.size() - first);
            stimulus.valid = count == 64 ? ~0ull : (1ull << count) - 1;
            stimuli.push_back(stimulus);
        }
        pattern_count = static_cast<int>(patterns.size());
    } else {
        pattern_count = options.patterns.empty() ? 4096 : std::stoi(options.patterns);
        if (pattern_count <= 0 || pattern_count % 64)
            fail("--patterns must be a positive multiple of 64");
        for (int b = 0; b < pattern_count / 64; b++)
            stimuli.push_back(random_stimulus(setup, ZERO, seed));
    }
    int blocks = static_cast<int>(stimuli.size());

    // Fault list and sample
    FaultList list = build_faults(design, setup.spare);
    std::vector<int> simulated = list.classes;
    if (options.sample > 0 && options.sample < static_cast<int>(simulated.size())) {
        std::mt19937_64 generator(options.seed);
        std::shuffle(simulated.begin(), simulated.end(), generator);
        simulated.resize(options.sample);
        std::sort(simulated.begin(), simulated.end());
    }
    size_t spare_faults = 0;
    for (int fault : list.spare_classes)
        spare_faults += list.class_size[fault];
    printf("faults: %zu sites, %zu faults, %zu classes after collapsing, %zu simulated, %zu classes (%zu faults) "
           "on spare cells\n", list.sites.size(), 2 * list.sites.size(), list.classes.size(), simulated.size(),
           list.spare_classes.size(), spare_faults);
    fflush(stdout);

    // Observation
    std::vector<char> observed_state(design.states, 0), output_net(design.nets.size(), 0);
    std::vector<int> state_owner(design.states, -1);
    for (int index : design.sequential)
        for (size_t k = 0; k < design.instances[index].type->states.size(); k++)
            state_owner[design.instances[index].state + k] = index;
    for (const auto& chain : setup.chain_flops)
        for (int flop : chain)
            observed_state[design.instances[flop].state] = 1;
    for (int n : design.outputs)
        output_net[n] = 1;

    // Capture with random fill, then one shift cycle for the faults left
    std::vector<char> detected(2 * list.sites.size(), 0), shifted(2 * list.sites.size(), 0);
    std::vector<char> reset_hits(2 * list.sites.size(), 0), masked(2 * list.sites.size(), 0);
    std::vector<char> open_hits(2 * list.sites.size(), 0);
    std::vector<char> seen0(design.nets.size(), 0), seen1(design.nets.size(), 0);
    std::vector<int> first_pattern(2 * list.sites.size(), -1);
    Simulator good(design);
    {
        Block block;
        simulate_good(good, setup, stimuli[0], block);
        good.net = block.before_edge;
        check_clocks(good, setup);
    }
    std::vector<std::unique_ptr<Worker>> workers;
    for (int t = 0; t < threads; t++)
        workers.emplace_back(new Worker(design, observed_state, output_net, state_owner));

    auto run_block = [&](const Block& block, std::vector<char>& hits, const std::vector<char>& skip, int first) {
        std::vector<int> open;
        for (int fault : simulated)
            if (!hits[fault] && !skip[fault])
                open.push_back(fault);
        std::vector<std::thread> pool;
        for (int t = 0; t < threads; t++)
            pool.emplace_back([&, t]() {
                workers[t]->start(block);
                for (size_t k = t; k < open.size(); k += threads) {
                    int fault = open[k];
                    uint64_t bits = workers[t]->simulate(list.sites[fault / 2], fault % 2) & block.valid;
                    if (bits) {
                        hits[fault] = 1;
                        if (first >= 0)
                            first_pattern[fault] = first + __builtin_ctzll(bits);
                    } else if (first >= 0 && (workers[t]->potential & block.valid)) {
                        masked[fault] = 1;
                    }
                }
            });
        for (auto& thread : pool)
            thread.join();
        return open.size();
    };

    std::vector<char> none(2 * list.sites.size(), 0);
    std::vector<int> gates;
    for (int index : design.sequential)
        if (design.instances[index].type->kind == Kind::CLOCK_GATE)
            gates.push_back(index);
    std::vector<int> gate_open(gates.size(), 0);
    for (int b = 0; b < blocks; b++) {
        Block block;
        simulate_good(good, setup, stimuli[b], block);
        for (size_t g = 0; g < gates.size(); g++)
            gate_open[g] += __builtin_popcountll(block.loaded[design.instances[gates[g]].state].one & block.valid);
        for (size_t n = 0; n < design.nets.size(); n++) {
            seen0[n] |= (block.before_edge[n].zero | block.clock_high[n].zero) != 0;
            seen1[n] |= (block.before_edge[n].one | block.clock_high[n].one) != 0;
        }
        size_t open = run_block(block, detected, none, b * 64);
        if (b == 0 && options.verify > 0)
            verify(good, setup, stimuli[0], block, list, simulated, options, workers[0].get());
        if (b % 8 == 7 || b == blocks - 1) {
            size_t hits = 0;
            for (int fault : simulated)
                hits += detected[fault];
            printf("patterns %d: %zu of %zu detected, %zu simulated in the last block, %.0f s\n", (b + 1) * 64, hits,
                   simulated.size(), open,
                   std::chrono::duration<double>(std::chrono::steady_clock::now() - started).count());
            fflush(stdout);
        }
    }
    const int shift_blocks = std::max(1, blocks / 16);
    for (int b = 0; b < shift_blocks; b++) {
        Block block;
        simulate_good(good, setup, random_stimulus(setup, ONE, seed), block);
        run_block(block, shifted, detected, -1);
    }

    // Capture with rst_n random as well, an extension of the protocol that is reported apart
    for (int b = 0; b < shift_blocks; b++) {
        Stimulus stimulus = random_stimulus(setup, ZERO, seed);
        stimulus.reset = random_word(seed);
        Block block;
        simulate_good(good, setup, stimulus, block);
        run_block(block, reset_hits, detected, -1);
    }

    // Capture with the test enable of every clock gate held at 1, a design change reported apart
    const CellType* gate_type = nullptr;
    for (int index : design.sequential)
        if (design.instances[index].type->kind == Kind::CLOCK_GATE)
            gate_type = design.instances[index].type;
    if (gate_type && gate_type->pin("SCE") >= 0) {
        good.held_type = gate_type;
        good.held_pin = gate_type->pin("SCE");
        for (auto& worker : workers)
            worker->hold_pin(good.held_type, good.held_pin);
        for (int b = 0; b < shift_blocks; b++) {
            Block block;
            simulate_good(good, setup, random_stimulus(setup, ZERO, seed), block);
            run_block(block, open_hits, detected, -1);
        }
        good.held_type = nullptr;
    }

    // Classes of the faults left
    std::vector<int> scan_outputs;
    for (int n : design.outputs)
        if (design.nets[n].name.rfind("scan_out", 0) == 0)
            scan_outputs.push_back(n);
    std::vector<uint8_t> reach = net_reach(design, scan_outputs);
    std::vector<uint8_t> sources = net_sources(design, setup);
    auto classify = [&](int fault) -> std::string {
        const Site& site = list.sites[fault / 2];
        const Instance& instance = design.instances[site.instance];
        const CellType& type = *instance.type;
        int net = instance.nets[site.pin];
        bool output = type.pins[site.pin].output;
        int value = fault % 2;
        if (!list.reads[fault / 2])
            return "pin read by no function (antenna diode)";
        uint8_t where = output ? reach[net] : pin_reach(design, reach, site.instance, site.pin);
        bool excited = value ? seen0[net] : seen1[net];
        uint8_t from = sources[net];
        if (where == MACRO_DATA)
            return "SRAM shadow: observed only by a macro's write data";
        if ((where & ~MACRO) == 0)
            return where ? "SRAM shadow: observed only by a macro's address, mask or enables"
                         : "unobserved (no load)";
        if ((where & (DATA | CLOCK | ENABLE)) == 0)
            return "scan path: read only in shift";
        if (!seen0[net] && !seen1[net])
            return from & MACRO_OUTPUT ? "SRAM shadow: value always X (driven through a macro output)"
                                       : "value always X";
        if (!excited) {
            if (from & RESET)
                return "tied by rst_n";
            if (from & (TEST_MODE | SCAN_ENABLE))
                return "tied by test_mode or scan_en";
            if (from & BIT_CLOCK)
                return "tied by a held bit clock";
            if (from & TIE)
                return "tied by a tie cell";
            return "random-pattern resistant: never excited";
        }
        if ((from & BIT_CLOCK) && (where & DATA) == 0)
            return "bit clock path, deselected in test mode";
        if (masked[fault])
            return "masked by X: differs only where one machine is X";
        if (type.kind == Kind::CLOCK_GATE && !type.reads_combinationally[site.pin])
            return "clock gate enable pin";
        if ((where & (DATA | CLOCK)) == 0)
            return "clock gate enable logic";
        if ((where & DATA) == 0)
            return "clock network";
        return "random-pattern resistant: excited, not observed";
    };

    // Report
    FILE* out = fopen(options.out.c_str(), "w");
    if (!out)
        fail("cannot write " + options.out);
    size_t hits = 0, weighted_hits = 0, weighted_total = 0, shift_hits = 0, weighted_shift = 0;
    for (int fault : simulated) {
        hits += detected[fault];
        weighted_total += list.class_size[fault];
        weighted_hits += detected[fault] ? list.class_size[fault] : 0;
        shift_hits += shifted[fault];
        weighted_shift += shifted[fault] ? list.class_size[fault] : 0;
    }
    double seconds = std::chrono::duration<double>(std::chrono::steady_clock::now() - started).count();
    fprintf(out, "netlist %s\n", options.netlist.c_str());
    fprintf(out, "chains %s\n", options.chains.c_str());
    fprintf(out, "patterns %d%s, seed %llu, shift cycles %d, reset captures %d, captures with gates open %d\n",
            pattern_count, options.pattern_file.empty() ? " random" : "", options.seed, shift_blocks * 64,
            shift_blocks * 64, shift_blocks * 64);
    fprintf(out, "sites %zu\nfaults %zu\ncollapsed %zu\nsimulated %zu\n", list.sites.size(), 2 * list.sites.size(),
            list.classes.size(), simulated.size());
    fprintf(out, "spare_collapsed %zu\nspare_faults %zu\n", list.spare_classes.size(), spare_faults);
    fprintf(out, "detected %zu\ncoverage %.2f%%\n", hits, 100.0 * hits / simulated.size());
    if (simulated.size() < list.classes.size())
        fprintf(out, "interval95 %.2f%% %.2f%%\n", 100 * wilson(hits, simulated.size(), -1),
                100 * wilson(hits, simulated.size(), 1));
    fprintf(out, "detected_uncollapsed %zu of %zu\ncoverage_uncollapsed %.2f%%\n", weighted_hits, weighted_total,
            100.0 * weighted_hits / weighted_total);
    fprintf(out, "shift_detected %zu\ncoverage_with_shift %.2f%%\n", shift_hits,
            100.0 * (hits + shift_hits) / simulated.size());
    fprintf(out, "coverage_uncollapsed_with_shift %.2f%%\n",
            100.0 * (weighted_hits + weighted_shift) / weighted_total);
    size_t reset_count = 0;
    for (int fault : simulated)
        reset_count += reset_hits[fault];
    size_t any = 0;
    for (int fault : simulated)
        any += detected[fault] || shifted[fault] || reset_hits[fault];
    fprintf(out, "reset_capture_detected %zu\ncoverage_with_shift_and_reset %.2f%%\n", reset_count,
            100.0 * any / simulated.size());
    size_t open_count = 0;
    for (int fault : simulated)
        open_count += open_hits[fault];
    fprintf(out, "gates_open_detected %zu\n", open_count);
    if (!list.spare_classes.empty() && simulated.size() == list.classes.size())
        fprintf(out, "coverage_counting_spares %.2f%%\n",
                100.0 * hits / (list.classes.size() + list.spare_classes.size()));
    fprintf(out, "seconds %.0f\nthreads %d\n", seconds, threads);

    // Gates that random fill seldom opens keep their flops from capturing
    int seldom = 0;
    for (size_t g = 0; g < gates.size(); g++)
        if (gate_open[g] * 64 < pattern_count) {
            fprintf(out, "gate %s open in %d of %d patterns\n", design.instances[gates[g]].name.c_str(), gate_open[g],
                    pattern_count);
            seldom++;
        }
    fprintf(out, "gates_seldom_open %d of %zu\n", seldom, gates.size());

    std::map<std::string, std::vector<int>> classes;
    for (int fault : simulated)
        if (!detected[fault])
            classes[classify(fault)].push_back(fault);
    auto describe = [&](int fault) {
        const Site& site = list.sites[fault / 2];
        const Instance& instance = design.instances[site.instance];
        return instance.name + "/" + instance.type->pins[site.pin].name + " (" + instance.type->name + ") sa" +
               std::to_string(fault % 2);
    };
    for (const auto& entry : classes) {
        size_t weighted = 0, by_shift = 0, by_reset = 0, by_open = 0;
        for (int fault : entry.second) {
            weighted += list.class_size[fault];
            by_shift += shifted[fault];
            by_reset += reset_hits[fault];
            by_open += open_hits[fault];
        }
        fprintf(out, "class \"%s\" %zu uncollapsed %zu shift_detected %zu reset_capture_detected %zu "
                "gates_open_detected %zu\n", entry.first.c_str(), entry.second.size(), weighted, by_shift, by_reset,
                by_open);
        std::vector<int> examples = entry.second;
        std::mt19937_64 generator(options.seed);
        std::shuffle(examples.begin(), examples.end(), generator);
        for (size_t k = 0; k < examples.size() && k < 6; k++)
            fprintf(out, "  example %s\n", describe(examples[k]).c_str());
    }
    if (fclose(out) != 0)
        fail("cannot write " + options.out);

    if (!options.fault_list.empty()) {
        FILE* faults = fopen(options.fault_list.c_str(), "w");
        if (!faults)
            fail("cannot write " + options.fault_list);
        std::vector<char> in_sample(2 * list.sites.size(), 0);
        for (int fault : simulated)
            in_sample[fault] = 1;
        std::vector<char> spare_class(2 * list.sites.size(), 0);
        for (int fault : list.spare_classes)
            spare_class[fault] = 1;
        for (size_t member = 0; member < list.representative.size(); member++) {
            int fault = list.representative[member];
            if (spare_class[fault])
                fprintf(faults, "%s SPARE class %s\n", describe(static_cast<int>(member)).c_str(),
                        describe(fault).c_str());
            if (!in_sample[fault])
                continue;
            std::string status = detected[fault] ? "DETECTED pattern " + std::to_string(first_pattern[fault])
                                                 : (shifted[fault] ? "SHIFT " : "UNDETECTED ") + classify(fault);
            fprintf(faults, "%s %s class %s\n", describe(static_cast<int>(member)).c_str(), status.c_str(),
                    describe(fault).c_str());
        }
        if (fclose(faults) != 0)
            fail("cannot write " + options.fault_list);
    }
    printf("coverage %.2f%% (%zu of %zu), with shift %.2f%%, %.0f s, report in %s\n", 100.0 * hits / simulated.size(),
           hits, simulated.size(), 100.0 * (hits + shift_hits) / simulated.size(), seconds, options.out.c_str());
    return 0;
}
