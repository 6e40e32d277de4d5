#include "netlist.hpp"

#include <algorithm>
#include <cstring>
#include <fstream>
#include <functional>
#include <sstream>

// VERILOG TOKENS
namespace {

struct Token {
    std::string text;
    bool escaped = false;
    int line;
};

std::vector<Token> tokenize(const std::string& path)
{
    std::ifstream file(path);
    if (!file)
        fail("cannot open netlist " + path);
    std::stringstream buffer;
    buffer << file.rdbuf();
    const std::string text = buffer.str();
    std::vector<Token> tokens;
    int line = 1;
    size_t pos = 0;
    while (pos < text.size()) {
        char c = text[pos];
        if (c == '\n') {
            line++;
            pos++;
        } else if (isspace(static_cast<unsigned char>(c))) {
            pos++;
        } else if (text.compare(pos, 2, "//") == 0) {
            pos = text.find('\n', pos);
            if (pos == std::string::npos)
                pos = text.size();
        } else if (text.compare(pos, 2, "/*") == 0) {
            size_t end = text.find("*/", pos + 2);
            if (end == std::string::npos)
                fail(path + ":" + std::to_string(line) + ": unterminated comment");
            line += static_cast<int>(std::count(text.begin() + pos, text.begin() + end, '\n'));
            pos = end + 2;
        } else if (text.compare(pos, 2, "(*") == 0) {
            fail(path + ":" + std::to_string(line) + ": attributes are not read");
        } else if (c == '\\') {
            size_t start = ++pos;
            while (pos < text.size() && !isspace(static_cast<unsigned char>(text[pos])))
                pos++;
            tokens.push_back({text.substr(start, pos - start), true, line});
        } else if (isalnum(static_cast<unsigned char>(c)) || c == '_' || c == '$' || c == '\'') {
            size_t start = pos;
            while (pos < text.size() && (isalnum(static_cast<unsigned char>(text[pos])) || text[pos] == '_' ||
                                         text[pos] == '$' || text[pos] == '\''))
                pos++;
            tokens.push_back({text.substr(start, pos - start), false, line});
        } else if (strchr("(){}[]:;,.=#", c)) {
            tokens.push_back({std::string(1, c), false, line});
            pos++;
        } else {
            fail(path + ":" + std::to_string(line) + ": unexpected character '" + std::string(1, c) + "'");
        }
    }
    return tokens;
}

class Parser {
public:
    Parser(const std::string& path, std::vector<Token> tokens) : path(path), tokens(std::move(tokens)) {}

    const Token& peek() const
    {
        static const Token end{"", false, 0};
        return pos < tokens.size() ? tokens[pos] : end;
    }

    const Token& next()
    {
        if (pos >= tokens.size())
            fail(path + ": netlist ends early");
        return tokens[pos++];
    }

    bool is(const char* text) const { return pos < tokens.size() && !tokens[pos].escaped && tokens[pos].text == text; }

    void expect(const char* text)
    {
        if (!is(text))
            error(std::string("expected '") + text + "'");
        pos++;
    }

    [[noreturn]] void error(const std::string& message) const
    {
        fail(path + ":" + std::to_string(peek().line) + ": " + message + " at '" + peek().text + "'");
    }

    bool done() const { return pos >= tokens.size(); }

private:
    std::string path;
    std::vector<Token> tokens;
    size_t pos = 0;
};

}  // namespace

// NETLIST
int Design::add_net(const std::string& name)
{
    auto found = net_index.find(name);
    if (found != net_index.end())
        return found->second;
    int index = static_cast<int>(nets.size());
    nets.push_back(Net());
    nets.back().name = name;
    net_index.emplace(name, index);
    return index;
}

int Design::net(const std::string& name) const
{
    auto found = net_index.find(name);
    return found == net_index.end() ? -1 : found->second;
}

int Design::instance(const std::string& name) const
{
    auto found = instance_index.find(name);
    return found == instance_index.end() ? -1 : found->second;
}

void Design::read(const std::string& path, Library& library)
{
    Parser parser(path, tokenize(path));
    std::unordered_map<std::string, std::pair<int, int>> buses;
    std::vector<std::pair<std::string, bool>> ports;

    auto bits = [&](const std::string& name) {
        std::vector<int> result;
        auto bus = buses.find(name);
        if (bus == buses.end()) {
            result.push_back(add_net(name));
        } else {
            int step = bus->second.first >= bus->second.second ? -1 : 1;
            for (int bit = bus->second.first;; bit += step) {
                result.push_back(add_net(name + "[" + std::to_string(bit) + "]"));
                if (bit == bus->second.second)
                    break;
            }
        }
        return result;
    };

    // A connection, most significant bit first
    std::function<std::vector<int>()> expression = [&]() -> std::vector<int> {
        std::vector<int> result;
        if (parser.is("{")) {
            parser.next();
            for (;;) {
                auto part = expression();
                result.insert(result.end(), part.begin(), part.end());
                if (parser.is(","))
                    parser.next();
                else
                    break;
            }
            parser.expect("}");
            return result;
        }
        const Token& token = parser.next();
        if (!token.escaped && token.text.find('\'') != std::string::npos) {
            size_t tick = token.text.find('\'');
            int width = std::stoi(token.text.substr(0, tick));
            std::string digits = token.text.substr(tick + 2);
            if (token.text[tick + 1] != 'b' || static_cast<int>(digits.size()) != width)
                parser.error("only binary literals of full width are read");
            for (char digit : digits) {
                int index = add_net(std::string("1'b") + digit);
                if (digit == '0' || digit == '1')
                    nets[index].constant = digit - '0';
                result.push_back(index);
            }
            return result;
        }
        std::string name = token.text;
        if (parser.is("[")) {
            parser.next();
            std::string bit = parser.next().text;
            if (parser.is(":"))
                parser.error("part selects are not read");
            parser.expect("]");
            result.push_back(add_net(name + "[" + bit + "]"));
            return result;
        }
        return bits(name);
    };

    // Module header
    parser.expect("module");
    top = parser.next().text;
    parser.expect("(");
    while (!parser.is(")"))
        parser.next();
    parser.expect(")");
    parser.expect(";");

    while (!parser.is("endmodule")) {
        const Token& head = parser.next();

        // Declarations
        if (!head.escaped && (head.text == "input" || head.text == "output" || head.text == "wire" ||
                              head.text == "inout")) {
            if (head.text == "inout")
                parser.error("inout ports are not read");
            std::pair<int, int> range{0, 0};
            bool ranged = false;
            if (parser.is("[")) {
                parser.next();
                range.first = std::stoi(parser.next().text);
                parser.expect(":");
                range.second = std::stoi(parser.next().text);
                parser.expect("]");
                ranged = true;
            }
            for (;;) {
                std::string name = parser.next().text;
                if (ranged)
                    buses[name] = range;
                if (head.text != "wire")
                    for (int index : bits(name))
                        ports.emplace_back(nets[index].name, head.text == "input");
                else
                    bits(name);
                if (parser.is(","))
                    parser.next();
                else
                    break;
            }
            parser.expect(";");
            continue;
        }
        if (!head.escaped && head.text == "assign")
            parser.error("assign statements are not read");

        // Instances
        const CellType& type = library.cell(head.text);
        Instance instance;
        instance.type = &type;
        instance.name = parser.next().text;
        instance.nets.assign(type.pins.size(), -1);
        int index = static_cast<int>(instances.size());
        if (instance_index.count(instance.name))
            parser.error("instance " + instance.name + " appears twice");
        parser.expect("(");
        while (!parser.is(")")) {
            parser.expect(".");
            std::string pin_name = parser.next().text;
            parser.expect("(");
            std::vector<int> connected;
            if (!parser.is(")"))
                connected = expression();
            parser.expect(")");
            if (parser.is(","))
                parser.next();
            int pin = type.pin(pin_name);
            if (pin < 0)
                parser.error("cell " + type.name + " has no pin " + pin_name);
            bool output = type.pins[pin].output;
            if (type.kind == Kind::MACRO) {
                auto& list = output ? instance.macro_outputs : instance.macro_inputs;
                for (int net : connected) {
                    list.push_back(net);
                    if (output && nets[net].driver >= 0)
                        parser.error("net " + nets[net].name + " has two drivers");
                    if (output)
                        nets[net].driver = index, nets[net].driver_pin = pin;
                    else
                        nets[net].fanout.push_back({index, pin});
                }
                continue;
            }
            if (connected.size() > 1)
                parser.error("pin " + pin_name + " of " + instance.name + " takes one bit");
            if (connected.empty())
                continue;
            int net = connected[0];
            instance.nets[pin] = net;
            if (output) {
                if (nets[net].driver >= 0 || nets[net].constant >= 0)
                    parser.error("net " + nets[net].name + " has two drivers");
                nets[net].driver = index;
                nets[net].driver_pin = pin;
            } else {
                nets[net].fanout.push_back({index, pin});
            }
        }
        parser.expect(")");
        parser.expect(";");
        if (type.kind == Kind::FLOP || type.kind == Kind::LATCH || type.kind == Kind::CLOCK_GATE) {
            instance.state = states;
            states += static_cast<int>(type.states.size());
            sequential.push_back(index);
        }
        instance_index.emplace(instance.name, index);
        instances.push_back(std::move(instance));
    }

    // Ports
    for (const auto& port : ports) {
        int index = net(port.first);
        if (port.second) {
            if (nets[index].driver >= 0)
                fail("input port " + port.first + " is driven inside the netlist");
            nets[index].port = static_cast<int>(inputs.size());
            inputs.push_back(index);
        } else {
            outputs.push_back(index);
        }
    }
    levelize();
}

// EVALUATION ORDER
// Flop and latch outputs read only their state, so they start the order. A clock gate's output
// also reads its clock pin, so it is ordered after the clock's driver.
void Design::levelize()
{
    std::vector<int> waiting(instances.size(), 0);
    std::vector<std::vector<char>> reads(instances.size());
    for (size_t i = 0; i < instances.size(); i++) {
        const Instance& instance = instances[i];
        reads[i].assign(instance.type->pins.size(), 0);
        for (int pin : instance.type->combinational_inputs) {
            reads[i][pin] = 1;
            int net = instance.nets[pin];
            if (net >= 0 && nets[net].driver >= 0 && instances[nets[net].driver].type->kind != Kind::MACRO)
                waiting[i]++;
        }
    }
    std::vector<int> ready;
    for (size_t i = 0; i < instances.size(); i++)
        if (waiting[i] == 0)
            ready.push_back(static_cast<int>(i));
    order.clear();
    while (!ready.empty()) {
        int i = ready.back();
        ready.pop_back();
        order.push_back(i);
        const Instance& instance = instances[i];
        if (instance.type->kind == Kind::MACRO)
            continue;
        for (size_t pin = 0; pin < instance.nets.size(); pin++) {
            if (!instance.type->pins[pin].output || instance.nets[pin] < 0)
                continue;
            for (const Fanout& load : nets[instance.nets[pin]].fanout)
                if (instances[load.instance].type->kind != Kind::MACRO && reads[load.instance][load.pin] &&
                    --waiting[load.instance] == 0)
                    ready.push_back(load.instance);
        }
    }
    if (order.size() != instances.size()) {
        std::string example;
        for (size_t i = 0; i < instances.size() && example.empty(); i++)
            if (waiting[i] > 0)
                example = instances[i].name;
        fail("combinational loop: " + std::to_string(instances.size() - order.size()) +
             " instances cannot be ordered, such as " + example);
    }
    rank.assign(instances.size(), 0);
    for (size_t position = 0; position < order.size(); position++)
        rank[order[position]] = static_cast<int>(position);
}

// SCAN CHAINS
void Chains::read(const std::string& path)
{
    std::ifstream file(path);
    if (!file)
        fail("cannot open chains file " + path);
    std::string line;
    int number = 0;
    while (std::getline(file, line)) {
        number++;
        std::stringstream stream(line);
        std::vector<std::string> words;
        std::string word;
        while (stream >> word)
            words.push_back(word);
        if (words.empty() || words[0][0] == '#')
            continue;
        if (words[0] == "lockup" && words.size() == 5 && words[3] == "->") {
            lockups.push_back(words[1]);
        } else if (words.size() == 3 && std::all_of(words[0].begin(), words[0].end(), ::isdigit)) {
            size_t chain = std::stoul(words[0]);
            if (chain >= flops.size())
                flops.resize(chain + 1);
            flops[chain].push_back(words[2]);
        } else {
            fail(path + ":" + std::to_string(number) + " cannot be read: " + line);
        }
    }
    for (size_t chain = 0; chain < flops.size(); chain++)
        if (flops[chain].empty())
            fail(path + " has no flop in chain " + std::to_string(chain));
}
