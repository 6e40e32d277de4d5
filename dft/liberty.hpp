#pragma once

#include <cstdint>
#include <map>
#include <memory>
#include <string>
#include <vector>

[[noreturn]] void fail(const std::string& message);

// LIBERTY GROUPS
struct Group {
    std::string type;
    std::vector<std::string> args;
    std::vector<std::pair<std::string, std::string>> attrs;
    std::vector<Group> groups;

    const std::string* attr(const std::string& name) const;
};

std::vector<Group> read_liberty_cells(const std::string& path);

// BOOLEAN FUNCTIONS
// Operands are the cell's pins, then its state variables.
enum Op : uint8_t { PUSH, CONST0, CONST1, NOT, AND, OR, XOR };

struct Expr {
    std::vector<std::pair<Op, int>> code;
    std::vector<int> operands() const;
    bool empty() const { return code.empty(); }
};

// CELL TYPES
enum class Kind { COMBINATIONAL, FLOP, LATCH, CLOCK_GATE, MACRO, EMPTY };

struct Pin {
    std::string name;
    bool output = false;
    Expr function;                  // outputs only
};

struct StateRow {
    std::vector<char> inputs;       // L, H or -
    char next;                      // L, H or N
};

struct CellType {
    std::string name;
    Kind kind = Kind::EMPTY;
    std::vector<Pin> pins;
    std::vector<std::string> states;    // IQ, IQN or the statetable's node
    Expr clocked_on, next_state, clear, preset, enable, data_in;
    char clear_preset[2] = {'X', 'X'};
    std::vector<int> table_inputs;      // pin indices
    std::vector<StateRow> table;
    std::vector<int> combinational_inputs;  // pins that some output function reads
    std::vector<char> reads_combinationally;    // the same, by pin

    int pin(const std::string& name) const;
    int operand(const std::string& name) const;
};

class Library {
public:
    void read(const std::string& path);
    const CellType& cell(const std::string& name);
    std::vector<std::string> files;
    std::string macro_folder;           // read a macro's typical Liberty file from here when first used

private:
    std::map<std::string, Group> groups;
    std::map<std::string, std::unique_ptr<CellType>> types;
    std::unique_ptr<CellType> build(const Group& group);
};
