#include "liberty.hpp"

#include <algorithm>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <fstream>
#include <set>
#include <sstream>

void fail(const std::string& message)
{
    fprintf(stderr, "netsim: error: %s\n", message.c_str());
    fflush(stdout);
    exit(2);
}

const std::string* Group::attr(const std::string& name) const
{
    for (const auto& entry : attrs)
        if (entry.first == name)
            return &entry.second;
    return nullptr;
}

// LIBERTY READER
namespace {

class Reader {
public:
    Reader(const std::string& path, std::string text) : path(path), text(std::move(text)) {}

    std::vector<Group> top()
    {
        std::vector<Group> result;
        skip();
        Group library;
        statement(library);
        if (library.groups.empty() || library.groups[0].type != "library")
            error("no library group");
        for (auto& group : library.groups[0].groups)
            if (group.type == "cell")
                result.push_back(std::move(group));
        return result;
    }

private:
    std::string path;
    std::string text;
    size_t pos = 0;

    [[noreturn]] void error(const std::string& message)
    {
        size_t line = 1 + std::count(text.begin(), text.begin() + std::min(pos, text.size()), '\n');
        fail(path + ":" + std::to_string(line) + ": " + message);
    }

    void skip()
    {
        while (pos < text.size()) {
            char c = text[pos];
            if (c == ' ' || c == '\t' || c == '\r' || c == '\n') {
                pos++;
            } else if (c == '\\' && pos + 1 < text.size() && (text[pos + 1] == '\n' || text[pos + 1] == '\r')) {
                pos += 2;
            } else if (text.compare(pos, 2, "/*") == 0) {
                size_t end = text.find("*/", pos + 2);
                if (end == std::string::npos)
                    error("unterminated comment");
                pos = end + 2;
            } else {
                break;
            }
        }
    }

    std::string word()
    {
        size_t start = pos;
        while (pos < text.size() && !strchr(" \t\r\n(){}:;,\"", text[pos]))
            pos++;
        if (start == pos)
            error(std::string("unexpected character '") + text[pos] + "'");
        return text.substr(start, pos - start);
    }

    // A value runs to the semicolon, or to the end of the line where the semicolon is left out.
    std::string value()
    {
        std::string result;
        bool quoted = false;
        while (pos < text.size()) {
            char c = text[pos];
            if (c == '"') {
                quoted = !quoted;
                pos++;
                continue;
            }
            if (!quoted && (c == ';' || c == '\n' || c == '}'))
                break;
            if (c == '\\' && pos + 1 < text.size() && (text[pos + 1] == '\n' || text[pos + 1] == '\r')) {
                pos += 2;
                continue;
            }
            result += (c == '\n' || c == '\r' || c == '\t') ? ' ' : c;
            pos++;
        }
        if (quoted)
            error("unterminated string");
        if (pos < text.size() && text[pos] == ';')
            pos++;
        size_t first = result.find_first_not_of(' ');
        size_t last = result.find_last_not_of(' ');
        return first == std::string::npos ? "" : result.substr(first, last - first + 1);
    }

    std::vector<std::string> arguments()
    {
        pos++;
        int depth = 1;
        std::string raw;
        while (pos < text.size() && depth > 0) {
            char c = text[pos++];
            if (c == '(')
                depth++;
            if (c == ')' && --depth == 0)
                break;
            raw += c;
        }
        std::vector<std::string> result;
        std::string item;
        bool quoted = false;
        for (char c : raw) {
            if (c == '"') {
                quoted = !quoted;
            } else if (c == ',' && !quoted) {
                result.push_back(item);
                item.clear();
            } else if (c != '\\' && c != '\n' && c != '\r') {
                item += c;
            }
        }
        result.push_back(item);
        for (auto& entry : result) {
            size_t first = entry.find_first_not_of(" \t");
            size_t last = entry.find_last_not_of(" \t");
            entry = first == std::string::npos ? "" : entry.substr(first, last - first + 1);
        }
        if (result.size() == 1 && result[0].empty())
            result.clear();
        return result;
    }

    void statement(Group& parent)
    {
        std::string name = word();
        skip();
        if (pos >= text.size())
            error("file ends inside a statement");
        if (text[pos] == ':') {
            pos++;
            skip();
            parent.attrs.emplace_back(name, value());
            return;
        }
        if (text[pos] != '(')
            error("expected ':' or '(' after " + name);
        std::vector<std::string> args = arguments();
        skip();
        if (pos < text.size() && text[pos] == '{') {
            pos++;
            Group group;
            group.type = name;
            group.args = std::move(args);
            for (;;) {
                skip();
                if (pos >= text.size())
                    error("group " + name + " is not closed");
                if (text[pos] == '}') {
                    pos++;
                    break;
                }
                if (text[pos] == ';') {
                    pos++;
                    continue;
                }
                statement(group);
            }
            parent.groups.push_back(std::move(group));
        } else {
            if (pos < text.size() && text[pos] == ';')
                pos++;
            std::string joined;
            for (const auto& arg : args)
                joined += (joined.empty() ? "" : ",") + arg;
            parent.attrs.emplace_back(name, joined);
        }
    }
};

// EXPRESSION PARSER
// Precedence from high to low: ' and !, then ^, then * & and juxtaposition, then + |.
class ExprParser {
public:
    ExprParser(const std::string& text, const CellType& cell) : text(text), cell(cell) {}

    Expr parse()
    {
        any_or();
        skip();
        if (pos != text.size())
            error("unexpected text");
        return expr;
    }

private:
    const std::string& text;
    const CellType& cell;
    size_t pos = 0;
    Expr expr;

    [[noreturn]] void error(const std::string& message)
    {
        fail("cell " + cell.name + ": cannot read function \"" + text + "\": " + message);
    }

    void skip()
    {
        while (pos < text.size() && (text[pos] == ' ' || text[pos] == '\t'))
            pos++;
    }

    void any_or()
    {
        any_and();
        for (;;) {
            skip();
            if (pos < text.size() && (text[pos] == '+' || text[pos] == '|')) {
                pos++;
                any_and();
                expr.code.push_back({OR, 0});
            } else {
                return;
            }
        }
    }

    void any_and()
    {
        any_xor();
        for (;;) {
            skip();
            if (pos >= text.size())
                return;
            char c = text[pos];
            if (c == '*' || c == '&') {
                pos++;
                any_xor();
            } else if (c == '!' || c == '(' || isalnum(static_cast<unsigned char>(c)) || c == '_') {
                any_xor();
            } else {
                return;
            }
            expr.code.push_back({AND, 0});
        }
    }

    void any_xor()
    {
        unary();
        for (;;) {
            skip();
            if (pos < text.size() && text[pos] == '^') {
                pos++;
                unary();
                expr.code.push_back({XOR, 0});
            } else {
                return;
            }
        }
    }

    void unary()
    {
        skip();
        if (pos < text.size() && text[pos] == '!') {
            pos++;
            unary();
            expr.code.push_back({NOT, 0});
        } else {
            primary();
        }
        for (;;) {
            skip();
            if (pos < text.size() && text[pos] == '\'') {
                pos++;
                expr.code.push_back({NOT, 0});
            } else {
                return;
            }
        }
    }

    void primary()
    {
        skip();
        if (pos >= text.size())
            error("operand missing");
        if (text[pos] == '(') {
            pos++;
            any_or();
            skip();
            if (pos >= text.size() || text[pos] != ')')
                error("')' missing");
            pos++;
            return;
        }
        size_t start = pos;
        while (pos < text.size() && (isalnum(static_cast<unsigned char>(text[pos])) || text[pos] == '_'))
            pos++;
        std::string name = text.substr(start, pos - start);
        if (name.empty())
            error("operand missing");
        if (name == "0" || name == "1") {
            expr.code.push_back({name == "0" ? CONST0 : CONST1, 0});
            return;
        }
        int index = cell.operand(name);
        if (index < 0)
            error("unknown name " + name);
        expr.code.push_back({PUSH, index});
    }
};

Expr compile(const std::string* text, const CellType& cell)
{
    if (!text)
        return Expr();
    return ExprParser(*text, cell).parse();
}

}  // namespace

std::vector<Group> read_liberty_cells(const std::string& path)
{
    std::ifstream file(path);
    if (!file)
        fail("cannot open Liberty file " + path);
    std::stringstream buffer;
    buffer << file.rdbuf();
    return Reader(path, buffer.str()).top();
}

std::vector<int> Expr::operands() const
{
    std::vector<int> result;
    for (const auto& step : code)
        if (step.first == PUSH)
            result.push_back(step.second);
    return result;
}

int CellType::pin(const std::string& name) const
{
    for (size_t i = 0; i < pins.size(); i++)
        if (pins[i].name == name)
            return static_cast<int>(i);
    return -1;
}

int CellType::operand(const std::string& name) const
{
    int index = pin(name);
    if (index >= 0)
        return index;
    for (size_t i = 0; i < states.size(); i++)
        if (states[i] == name)
            return static_cast<int>(pins.size() + i);
    return -1;
}

// CELL TYPES
void Library::read(const std::string& path)
{
    for (auto& group : read_liberty_cells(path))
        if (!group.args.empty() && !groups.count(group.args[0]))
            groups.emplace(group.args[0], std::move(group));
    files.push_back(path);
}

const CellType& Library::cell(const std::string& name)
{
    auto found = types.find(name);
    if (found != types.end())
        return *found->second;
    auto group = groups.find(name);
    if (group == groups.end() && !macro_folder.empty() && name.rfind("RM_IHPSG13_1P_", 0) == 0) {
        read(macro_folder + "/" + name + "_typ_1p20V_25C.lib");
        group = groups.find(name);
    }
    if (group == groups.end())
        fail("cell " + name + " is in no Liberty file read");
    auto type = build(group->second);
    const CellType& result = *type;
    types.emplace(name, std::move(type));
    return result;
}

std::unique_ptr<CellType> Library::build(const Group& group)
{
    auto cell = std::make_unique<CellType>();
    cell->name = group.args[0];
    bool memory = false;
    const Group* sequential = nullptr;
    std::map<std::string, std::string> functions;

    // Pins and buses
    for (const auto& sub : group.groups) {
        if (sub.type == "memory")
            memory = true;
        if (sub.type == "ff" || sub.type == "latch" || sub.type == "statetable") {
            if (sequential)
                fail("cell " + cell->name + " has more than one ff, latch or statetable group");
            sequential = &sub;
        }
        if (sub.type != "pin" && sub.type != "bus")
            continue;
        const std::string* direction = sub.attr("direction");
        if (!direction)
            fail("cell " + cell->name + ": pin " + sub.args.at(0) + " has no direction");
        if (*direction == "internal")
            continue;
        if (*direction != "input" && *direction != "output")
            fail("cell " + cell->name + ": pin " + sub.args.at(0) + " has direction " + *direction);
        for (const auto& name : sub.args) {
            Pin pin;
            pin.name = name;
            pin.output = *direction == "output";
            cell->pins.push_back(pin);
            const std::string* function = sub.attr("function");
            if (!function)
                function = sub.attr("state_function");
            if (function)
                functions[name] = *function;
        }
    }

    // State
    if (sequential) {
        const Group& seq = *sequential;
        if (seq.type == "statetable") {
            if (seq.args.size() != 2)
                fail("cell " + cell->name + ": statetable needs inputs and one node");
            cell->states = {seq.args[1]};
        } else {
            cell->states = seq.args;
            if (cell->states.size() != 2)
                fail("cell " + cell->name + ": " + seq.type + " needs two state names");
        }
    }

    // Output functions
    for (auto& pin : cell->pins) {
        if (!pin.output)
            continue;
        auto function = functions.find(pin.name);
        if (function == functions.end()) {
            if (!memory)
                fail("cell " + cell->name + ": output " + pin.name + " has no function");
            continue;
        }
        pin.function = compile(&function->second, *cell);
    }

    if (memory) {
        cell->kind = Kind::MACRO;
    } else if (!sequential) {
        bool any_output = false;
        for (const auto& pin : cell->pins)
            any_output |= pin.output;
        cell->kind = any_output ? Kind::COMBINATIONAL : Kind::EMPTY;
    } else if (sequential->type == "ff") {
        cell->kind = Kind::FLOP;
        cell->clocked_on = compile(sequential->attr("clocked_on"), *cell);
        cell->next_state = compile(sequential->attr("next_state"), *cell);
        cell->clear = compile(sequential->attr("clear"), *cell);
        cell->preset = compile(sequential->attr("preset"), *cell);
        if (cell->clocked_on.empty() || cell->next_state.empty())
            fail("cell " + cell->name + ": ff without clocked_on or next_state");
    } else if (sequential->type == "latch") {
        cell->kind = Kind::LATCH;
        cell->enable = compile(sequential->attr("enable"), *cell);
        cell->data_in = compile(sequential->attr("data_in"), *cell);
        cell->clear = compile(sequential->attr("clear"), *cell);
        cell->preset = compile(sequential->attr("preset"), *cell);
        if (cell->enable.empty() || cell->data_in.empty())
            fail("cell " + cell->name + ": latch without enable or data_in");
    } else {
        cell->kind = Kind::CLOCK_GATE;
        if (!group.attr("clock_gating_integrated_cell"))
            fail("cell " + cell->name + ": a statetable is read only for an integrated clock gate");
        std::stringstream names(sequential->args[0]);
        std::string name;
        while (names >> name) {
            int index = cell->pin(name);
            if (index < 0)
                fail("cell " + cell->name + ": statetable input " + name + " is no pin");
            cell->table_inputs.push_back(index);
        }
        const std::string* table = sequential->attr("table");
        if (!table)
            fail("cell " + cell->name + ": statetable without table");
        std::stringstream rows(*table);
        std::string row;
        while (std::getline(rows, row, ',')) {
            std::vector<std::string> fields;
            std::stringstream parts(row);
            std::string field;
            while (std::getline(parts, field, ':'))
                fields.push_back(field);
            if (fields.size() != 3)
                fail("cell " + cell->name + ": statetable row \"" + row + "\" cannot be read");
            StateRow entry;
            std::stringstream symbols(fields[0]);
            std::string symbol;
            while (symbols >> symbol) {
                if (symbol != "L" && symbol != "H" && symbol != "-")
                    fail("cell " + cell->name + ": statetable input symbol " + symbol + " is not read");
                entry.inputs.push_back(symbol[0]);
            }
            std::stringstream current(fields[1]);
            if (!(current >> symbol) || symbol != "-")
                fail("cell " + cell->name + ": statetable rows must not depend on the node");
            std::stringstream next(fields[2]);
            if (!(next >> symbol) || (symbol != "L" && symbol != "H" && symbol != "N"))
                fail("cell " + cell->name + ": statetable next state " + symbol + " is not read");
            entry.next = symbol[0];
            if (entry.inputs.size() != cell->table_inputs.size())
                fail("cell " + cell->name + ": statetable row has the wrong number of inputs");
            cell->table.push_back(entry);
        }
    }

    for (const char* name : {"clear_preset_var1", "clear_preset_var2"}) {
        const std::string* value = sequential ? sequential->attr(name) : nullptr;
        if (value)
            cell->clear_preset[name[17] - '1'] = (*value)[0];
    }

    // Pins that outputs read without a state in between
    std::set<int> inputs;
    for (const auto& pin : cell->pins)
        for (int operand : pin.function.operands())
            if (operand < static_cast<int>(cell->pins.size()))
                inputs.insert(operand);
    cell->combinational_inputs.assign(inputs.begin(), inputs.end());
    cell->reads_combinationally.assign(cell->pins.size(), 0);
    for (int pin : inputs)
        cell->reads_combinationally[pin] = 1;
    return cell;
}
