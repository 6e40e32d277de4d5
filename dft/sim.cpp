#include "sim.hpp"

#include <algorithm>
#include <functional>

Simulator::Simulator(const Design& design) : design(design)
{
    net.assign(design.nets.size(), UNKNOWN);
    for (size_t i = 0; i < design.nets.size(); i++)
        if (design.nets[i].constant >= 0)
            net[i] = design.nets[i].constant ? ONE : ZERO;
    state.assign(design.states, UNKNOWN);
    hold = state;
}

void Simulator::clear_state()
{
    std::fill(state.begin(), state.end(), UNKNOWN);
}

V Simulator::pin(const Instance& instance, int pin) const
{
    if (force.pin == pin && force.instance >= 0 && &design.instances[force.instance] == &instance &&
        !instance.type->pins[pin].output)
        return force.value;
    if (instance.type == held_type && pin == held_pin)
        return ONE;
    int index = instance.nets[pin];
    return index < 0 ? UNKNOWN : net[index];
}

V Simulator::evaluate(const Expr& expr, const Instance& instance) const
{
    V stack[16];
    int top = 0;
    const int pins = static_cast<int>(instance.type->pins.size());
    for (const auto& step : expr.code) {
        switch (step.first) {
        case PUSH:
            stack[top++] = step.second < pins ? pin(instance, step.second) : state[instance.state + step.second - pins];
            break;
        case CONST0:
            stack[top++] = ZERO;
            break;
        case CONST1:
            stack[top++] = ONE;
            break;
        case NOT:
            stack[top - 1] = invert(stack[top - 1]);
            break;
        case AND:
            top--;
            stack[top - 1] = {stack[top - 1].one & stack[top].one, stack[top - 1].zero | stack[top].zero};
            break;
        case OR:
            top--;
            stack[top - 1] = {stack[top - 1].one | stack[top].one, stack[top - 1].zero & stack[top].zero};
            break;
        case XOR: {
            top--;
            V a = stack[top - 1], b = stack[top];
            stack[top - 1] = {(a.one & b.zero) | (a.zero & b.one), (a.one & b.one) | (a.zero & b.zero)};
            break;
        }
        }
    }
    return stack[0];
}

void Simulator::evaluate(int index)
{
    const Instance& instance = design.instances[index];
    const CellType& type = *instance.type;
    if (type.kind == Kind::MACRO) {
        for (int output : instance.macro_outputs)
            set_net(output, UNKNOWN);
        return;
    }
    for (size_t p = 0; p < type.pins.size(); p++) {
        if (!type.pins[p].output || instance.nets[p] < 0)
            continue;
        V value = evaluate(type.pins[p].function, instance);
        if (force.instance == index && force.pin == static_cast<int>(p))
            value = force.value;
        set_net(instance.nets[p], value);
    }
}

void Simulator::evaluate_all()
{
    for (int index : design.order)
        evaluate(index);
}

// LEVEL-SENSITIVE STATE
// Asynchronous set and reset act as levels, latches follow their data while enabled, and a
// clock gate's latch follows its enables while its clock is low.
namespace {

void apply_set_reset(Choice& q, Choice& qn, V clear, V preset, const char* both, V old_q, V old_qn)
{
    uint64_t none = maybe0(clear) & maybe0(preset);
    uint64_t cleared = maybe1(clear) & maybe0(preset);
    uint64_t set = maybe0(clear) & maybe1(preset);
    uint64_t either = maybe1(clear) & maybe1(preset);
    auto letter = [](char c) { return c == 'L' ? ZERO : c == 'H' ? ONE : UNKNOWN; };
    q.add(none, old_q);
    qn.add(none, old_qn);
    q.add(cleared, ZERO);
    qn.add(cleared, ONE);
    q.add(set, ONE);
    qn.add(set, ZERO);
    q.add(either, letter(both[0]));
    qn.add(either, letter(both[1]));
}

}  // namespace

bool Simulator::update_level(int index)
{
    bool changed = false;
    {
        const Instance& instance = design.instances[index];
        const CellType& type = *instance.type;
        V* node = &state[instance.state];
        const V* kept = &hold[instance.state];
        V clear = type.clear.empty() ? ZERO : evaluate(type.clear, instance);
        V preset = type.preset.empty() ? ZERO : evaluate(type.preset, instance);
        if (type.kind == Kind::FLOP) {
            Choice q, qn;
            apply_set_reset(q, qn, clear, preset, type.clear_preset, kept[0], kept[1]);
            changed |= q.value != node[0] || qn.value != node[1];
            set_state(instance.state, q.value);
            set_state(instance.state + 1, qn.value);
        } else if (type.kind == Kind::LATCH) {
            V enable = evaluate(type.enable, instance);
            V data = evaluate(type.data_in, instance);
            Choice open_q, open_qn;
            open_q.add(maybe1(enable), data);
            open_qn.add(maybe1(enable), invert(data));
            open_q.add(maybe0(enable), kept[0]);
            open_qn.add(maybe0(enable), kept[1]);
            Choice q, qn;
            apply_set_reset(q, qn, clear, preset, type.clear_preset, open_q.value, open_qn.value);
            changed |= q.value != node[0] || qn.value != node[1];
            set_state(instance.state, q.value);
            set_state(instance.state + 1, qn.value);
        } else {
            Choice next;
            for (const StateRow& row : type.table) {
                uint64_t possible = ~0ull;
                for (size_t k = 0; k < row.inputs.size(); k++) {
                    V value = pin(instance, type.table_inputs[k]);
                    if (row.inputs[k] == 'L')
                        possible &= maybe0(value);
                    else if (row.inputs[k] == 'H')
                        possible &= maybe1(value);
                }
                next.add(possible, row.next == 'L' ? ZERO : row.next == 'H' ? ONE : kept[0]);
            }
            changed |= next.value != node[0];
            set_state(instance.state, next.value);
        }
    }
    return changed;
}

bool Simulator::update_levels()
{
    bool changed = false;
    for (int index : design.sequential)
        changed |= update_level(index);
    return changed;
}

// A settle is a function of the state it starts from and the inputs, so a flop whose reset
// comes and goes within it returns to its value from before.
void Simulator::settle()
{
    hold = state;
    for (int round = 0; round < 100; round++) {
        evaluate_all();
        if (!update_levels())
            return;
    }
    fail("the state does not settle within 100 rounds");
}

// CAPTURE EDGE
// Every flop samples its clock and next state before the edge, then the whole netlist is
// evaluated with the clock high and the flops whose clock rose take their next state.
void Simulator::clock_rise(int clock_port, std::vector<V>& before, std::vector<V>& next)
{
    before.clear();
    next.clear();
    for (int index : design.sequential) {
        const Instance& instance = design.instances[index];
        if (instance.type->kind != Kind::FLOP)
            continue;
        before.push_back(evaluate(instance.type->clocked_on, instance));
        next.push_back(evaluate(instance.type->next_state, instance));
    }
    set_input(clock_port, ONE);
    evaluate_all();
}

V captured(V before, V after, V next, V old)
{
    uint64_t rise = maybe0(before) & maybe1(after);
    uint64_t hold = ~(before.zero & after.one);
    Choice q;
    q.add(rise, next);
    q.add(hold, old);
    return q.value;
}

void Simulator::clock_capture(const std::vector<V>& before, const std::vector<V>& next)
{
    size_t k = 0;
    for (int index : design.sequential) {
        const Instance& instance = design.instances[index];
        if (instance.type->kind != Kind::FLOP)
            continue;
        V after = evaluate(instance.type->clocked_on, instance);
        set_state(instance.state, captured(before[k], after, next[k], state[instance.state]));
        set_state(instance.state + 1, captured(before[k], after, invert(next[k]), state[instance.state + 1]));
        k++;
    }
}

void Simulator::clock_edge(int clock_port)
{
    std::vector<V> before, next;
    clock_rise(clock_port, before, next);
    clock_capture(before, next);
    settle();
}

// EVENTS
void Simulator::start_tracking(const std::vector<V>& net_copy, const std::vector<V>& state_copy,
                               const std::vector<V>& hold_copy)
{
    tracking = true;
    base_net = &net_copy;
    base_state = &state_copy;
    base_hold = &hold_copy;
    net = net_copy;
    state = state_copy;
    hold = hold_copy;
    net_touched.assign(net.size(), 0);
    state_touched.assign(state.size(), 0);
    hold_touched.assign(state.size(), 0);
    touched_holds.clear();
    queued.assign(design.instances.size(), 0);
    level_queued.assign(design.instances.size(), 0);
    touched_nets.clear();
    touched_states.clear();
}

void Simulator::set_net(int index, V value)
{
    if (net[index] == value)
        return;
    net[index] = value;
    if (!tracking)
        return;
    if (!net_touched[index]) {
        net_touched[index] = 1;
        touched_nets.push_back(index);
    }
    for (const Fanout& load : design.nets[index].fanout) {
        const CellType& type = *design.instances[load.instance].type;
        if (type.kind == Kind::MACRO)
            continue;
        if (type.reads_combinationally[load.pin])
            schedule(load.instance);
        if (design.instances[load.instance].state >= 0)
            check_level(load.instance);
    }
}

void Simulator::set_state(int index, V value)
{
    if (state[index] == value)
        return;
    state[index] = value;
    if (tracking && !state_touched[index]) {
        state_touched[index] = 1;
        touched_states.push_back(index);
    }
}

void Simulator::set_hold(int index, V value)
{
    if (hold[index] == value)
        return;
    hold[index] = value;
    if (!hold_touched[index]) {
        hold_touched[index] = 1;
        touched_holds.push_back(index);
    }
}

void Simulator::schedule(int index)
{
    if (queued[index])
        return;
    queued[index] = 1;
    heap.push_back(design.rank[index]);
    std::push_heap(heap.begin(), heap.end(), std::greater<int>());
}

void Simulator::check_level(int index)
{
    if (level_queued[index])
        return;
    level_queued[index] = 1;
    levels_waiting.push_back(index);
}

void Simulator::propagate(bool levels)
{
    for (int round = 0; round < 100; round++) {
        while (!heap.empty()) {
            std::pop_heap(heap.begin(), heap.end(), std::greater<int>());
            int index = design.order[heap.back()];
            heap.pop_back();
            queued[index] = 0;
            evaluate(index);
        }
        if (!levels) {
            for (int index : levels_waiting)
                level_queued[index] = 0;
            levels_waiting.clear();
            return;
        }
        std::vector<int> waiting;
        waiting.swap(levels_waiting);
        bool changed = false;
        for (int index : waiting) {
            level_queued[index] = 0;
            if (update_level(index)) {
                schedule(index);
                changed = true;
            }
        }
        if (!changed && heap.empty())
            return;
    }
    fail("the faulty state does not settle within 100 rounds");
}

void Simulator::restore()
{
    for (int index : touched_nets) {
        net[index] = (*base_net)[index];
        net_touched[index] = 0;
    }
    for (int index : touched_states) {
        state[index] = (*base_state)[index];
        state_touched[index] = 0;
    }
    for (int index : touched_holds) {
        hold[index] = (*base_hold)[index];
        hold_touched[index] = 0;
    }
    touched_nets.clear();
    touched_states.clear();
    touched_holds.clear();
    force = Force();
}
