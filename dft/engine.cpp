// Stuck-at pattern generator and fault simulator

#include <algorithm>
#include <array>
#include <cstdarg>
#include <atomic>
#include <chrono>
#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <fstream>
#include <functional>
#include <map>
#include <mutex>
#include <numeric>
#include <set>
#include <sstream>
#include <stdexcept>
#include <string>
#include <thread>
#include <vector>

using namespace std;
typedef uint64_t W;
static const W ALL = ~0ULL;

// Tokens of a cell program
enum { T_AND = -1, T_OR = -2, T_XOR = -3, T_NOT = -4, T_C0 = -5, T_C1 = -6 };

enum Kind { K_COMB, K_TIE, K_FLOP, K_NONSCAN, K_ICG, K_MACRO };

// Fault sites
enum Site { S_STEM, S_BRANCH, S_MACRO, S_CLOCK, S_NONE };

// Fault classes
enum Class { C_NONE, C_DT, C_DI, C_TI, C_UU, C_RE, C_AU, C_ND };
static const char *class_name[] = {"--", "DT", "DI", "TI", "UU", "RE", "AU", "ND"};

// Causes of untestable faults
enum Cause { A_NONE, A_HELD, A_MACRO, A_NONSCAN, A_ABORT, A_PROOF, A_CLOCK, A_SHIFT, A_SCAN_ENABLE };
static const char *cause_name[] = {"-", "test_mode", "macro", "nonscan", "aborted", "proof", "clock", "shift", "scan_en"};

static double now() {
    return chrono::duration<double>(chrono::steady_clock::now().time_since_epoch()).count();
}

static void fail(const string &message) {
    fprintf(stderr, "engine: %s\n", message.c_str());
    exit(2);
}

struct Rng {
    W state;
    explicit Rng(W seed) : state(seed * 0x9E3779B97F4A7C15ULL + 1) {}
    W next() {
        W z = (state += 0x9E3779B97F4A7C15ULL);
        z = (z ^ (z >> 30)) * 0xBF58476D1CE4E5B9ULL;
        z = (z ^ (z >> 27)) * 0x94D049BB133111EBULL;
        return z ^ (z >> 31);
    }
    int below(int n) { return (int)(next() % (W)n); }
};

struct CellType {
    string name;
    Kind kind;
    int inputs, outputs;
    vector<string> pins;
    vector<vector<int>> programs;
    int words = 0, clock_pin = -1, enable_pin = -1, write_pin = -1;
    vector<int> address_pins, data_pins;
    // Prime cubes of each output: mask of specified inputs, their values, the output value
    vector<vector<array<unsigned, 3>>> primes;
};

struct Cell {
    int type;
    vector<int> in, out;
    int root = -1;
    vector<int> gates;
    bool clocked = false;
};

// An evaluation node: a cell's logic or a pseudo gate of the capture model
struct Node {
    int program;   // first program index, one per output
    int cell = -1; // owning cell for real gates
    vector<int> in, out;
    int level = 0;
};

struct Fault {
    int cell, pin, stuck;
    Site site = S_NONE;
    int net = -1, node = -1, input = -1, macro = -1;
    int cls = C_NONE, cause = A_NONE, rep = -1, pattern = -1;
    bool shift_only = false, shift_macro = false;
    vector<int> killed;
};

struct Macro {
    int cell;
    int words;
    int enable, write;
    vector<int> address, data, read;  // nets
};

// Global model
static vector<CellType> types;
static vector<Cell> cells;
static int net_count;
static vector<int> input_nets, output_nets;
static vector<string> input_role;
static vector<int> input_shift;
static vector<vector<int>> chains;
static vector<pair<int, int>> chain_ports;
static vector<vector<int>> programs;
static vector<Node> nodes;
static vector<int> order;  // nodes by level
static vector<vector<pair<int, int>>> readers;  // net -> (node, input)
static vector<int> driver_node;
static vector<int> state_net, qn_node, ns_net, next_net, ns_node, next_node;  // per cell (flops)
static vector<int> en_net;                    // per cell (icg)
static vector<int> flop_of_state;             // state net -> cell
static vector<int> scan_flops;                // chain order
static vector<int> flop_index;                // cell -> scan index or -1
static vector<Macro> macros;
static vector<int> macro_of_cell;
static vector<char> is_output, is_observed;
static vector<int> source_kind;               // per net: 0 none, 1 free input, 2 held input, 3 scan state, 4 macro read, 5 nonscan state, 6 constant, 7 clock or scan enable
static vector<W> fixed_one, fixed_zero;       // fixed source values in capture
static vector<int> nonscan_cells;
static int scan_enable_net = -1;
static vector<Fault> faults;
static int max_level = 0;

// Per-net SCOAP-like costs
static vector<int> cc0, cc1, co;

// Evaluate a program in dual rail
static inline void run_program(const vector<int> &program, const W *in1, const W *in0, W &out1, W &out0) {
    W s1[24], s0[24];
    int top = 0;
    for (int token : program) {
        if (token >= 0) {
            s1[top] = in1[token];
            s0[top] = in0[token];
            top++;
        } else if (token == T_NOT) {
            W t = s1[top - 1];
            s1[top - 1] = s0[top - 1];
            s0[top - 1] = t;
        } else if (token == T_C0) {
            s1[top] = 0;
            s0[top] = ALL;
            top++;
        } else if (token == T_C1) {
            s1[top] = ALL;
            s0[top] = 0;
            top++;
        } else {
            W a1 = s1[top - 2], a0 = s0[top - 2], b1 = s1[top - 1], b0 = s0[top - 1];
            top--;
            if (token == T_AND) {
                s1[top - 1] = a1 & b1;
                s0[top - 1] = a0 | b0;
            } else if (token == T_OR) {
                s1[top - 1] = a1 | b1;
                s0[top - 1] = a0 & b0;
            } else {
                s1[top - 1] = (a1 & b0) | (a0 & b1);
                s0[top - 1] = (a1 & b1) | (a0 & b0);
            }
        }
    }
    out1 = s1[0];
    out0 = s0[0];
}

static int bool_program(const vector<int> &program, unsigned row) {
    W in1[24], in0[24];
    for (int i = 0; i < 24; i++) {
        in1[i] = (row >> i) & 1 ? ALL : 0;
        in0[i] = ~in1[i];
    }
    W o1, o0;
    run_program(program, in1, in0, o1, o0);
    return o1 ? 1 : 0;
}

// Read the model file
static void read_model(const string &name) {
    ifstream in(name);
    if (!in)
        fail("cannot read " + name);
    string word;
    int count;
    in >> word >> count;
    if (word != "types")
        fail("model: types expected");
    for (int t = 0; t < count; t++) {
        CellType type;
        string kind;
        in >> word >> type.name >> kind >> type.inputs >> type.outputs;
        map<string, Kind> kinds = {{"comb", K_COMB}, {"tie", K_TIE}, {"flop", K_FLOP}, {"nonscan", K_NONSCAN}, {"icg", K_ICG}, {"macro", K_MACRO}};
        if (word != "type" || !kinds.count(kind))
            fail("model: bad type line for " + type.name);
        type.kind = kinds[kind];
        in >> word;
        if (word != "pins")
            fail("model: pins expected");
        for (int p = 0; p < type.inputs + type.outputs; p++) {
            in >> word;
            type.pins.push_back(word);
        }
        if (type.kind == K_COMB || type.kind == K_TIE) {
            string line;
            getline(in, line);
            for (int o = 0; o < type.outputs; o++) {
                getline(in, line);
                istringstream tokens(line);
                tokens >> word;
                if (word != "prog")
                    fail("model: prog expected for " + type.name);
                vector<int> program;
                while (tokens >> word) {
                    if (word == "&") program.push_back(T_AND);
                    else if (word == "|") program.push_back(T_OR);
                    else if (word == "^") program.push_back(T_XOR);
                    else if (word == "!") program.push_back(T_NOT);
                    else if (word == "0") program.push_back(T_C0);
                    else if (word == "1") program.push_back(T_C1);
                    else if (word[0] == 'i') program.push_back(atoi(word.c_str() + 1));
                    else fail("model: bad token " + word);
                }
                type.programs.push_back(program);
            }
        }
        if (type.kind == K_MACRO) {
            int n;
            in >> word >> type.words >> type.clock_pin >> type.enable_pin >> type.write_pin >> n;
            if (word != "macro")
                fail("model: macro line expected");
            type.address_pins.resize(n);
            for (auto &p : type.address_pins) in >> p;
            in >> n;
            type.data_pins.resize(n);
            for (auto &p : type.data_pins) in >> p;
        }
        types.push_back(type);
    }
    in >> word >> net_count;
    if (word != "nets")
        fail("model: nets expected");
    in >> word >> count;
    for (int i = 0; i < count; i++) {
        int net;
        string role, shift;
        in >> word >> net >> role >> shift;
        input_nets.push_back(net);
        input_role.push_back(role);
        input_shift.push_back(shift == "-" ? -1 : atoi(shift.c_str()));
    }
    in >> word >> count;
    for (int i = 0; i < count; i++) {
        int net;
        in >> word >> net;
        output_nets.push_back(net);
    }
    in >> word >> count;
    for (int i = 0; i < count; i++) {
        Cell cell;
        in >> word >> cell.type;
        const CellType &type = types[cell.type];
        cell.in.resize(type.inputs);
        cell.out.resize(type.outputs);
        for (auto &n : cell.in) in >> n;
        for (auto &n : cell.out) in >> n;
        cells.push_back(cell);
    }
    in >> word >> count;
    for (int i = 0; i < count; i++) {
        int n, scan_in, scan_out;
        in >> word >> scan_in >> scan_out >> n;
        chain_ports.push_back({scan_in, scan_out});
        vector<int> chain(n);
        for (auto &c : chain) in >> c;
        chains.push_back(chain);
    }
    in >> word >> count;
    for (int i = 0; i < count; i++) {
        int cell, root, n;
        in >> word >> cell >> root >> n;
        cells[cell].root = root;
        cells[cell].clocked = true;
        cells[cell].gates.resize(n);
        for (auto &g : cells[cell].gates) in >> g;
    }
    in >> word;
    if (word != "end")
        fail("model: end expected");
}

// Prime cubes of a program
static vector<array<unsigned, 3>> prime_cubes(const vector<int> &program, int width) {
    vector<int> table(1u << width);
    for (unsigned row = 0; row < (1u << width); row++)
        table[row] = bool_program(program, row);
    vector<array<unsigned, 3>> constant;
    // Enumerate cubes as (mask of specified inputs, values)
    for (unsigned mask = 0; mask < (1u << width); mask++) {
        for (unsigned values = mask;; values = (values - 1) & mask) {
            int first = -1;
            bool same = true;
            unsigned free_bits = ~mask & ((1u << width) - 1);
            for (unsigned sub = free_bits;; sub = (sub - 1) & free_bits) {
                int v = table[values | sub];
                if (first < 0) first = v;
                else if (v != first) { same = false; break; }
                if (sub == 0) break;
            }
            if (same)
                constant.push_back({mask, values, (unsigned)first});
            if (values == 0) break;
        }
    }
    vector<array<unsigned, 3>> primes;
    for (auto &cube : constant) {
        bool prime = true;
        for (auto &other : constant) {
            if (other[0] != cube[0] && (other[0] & cube[0]) == other[0] && (cube[1] & other[0]) == other[1]) {
                prime = false;
                break;
            }
        }
        if (prime)
            primes.push_back(cube);
    }
    return primes;
}

static int add_program(const vector<int> &program) {
    programs.push_back(program);
    return (int)programs.size() - 1;
}

static int new_net() { return net_count++; }

static int add_node(const vector<vector<int>> &progs, const vector<int> &in, const vector<int> &out, int cell) {
    Node node;
    node.program = (int)programs.size();
    for (auto &p : progs) add_program(p);
    node.in = in;
    node.out = out;
    node.cell = cell;
    nodes.push_back(node);
    return (int)nodes.size() - 1;
}

// Build the capture model
static void build() {
    for (auto &type : types)
        if (type.kind == K_COMB || type.kind == K_TIE)
            for (auto &p : type.programs)
                type.primes.push_back(prime_cubes(p, type.inputs));
    int cell_count = cells.size();
    state_net.assign(cell_count, -1);
    qn_node.assign(cell_count, -1);
    ns_net.assign(cell_count, -1);
    next_net.assign(cell_count, -1);
    ns_node.assign(cell_count, -1);
    next_node.assign(cell_count, -1);
    en_net.assign(cell_count, -1);
    flop_index.assign(cell_count, -1);
    macro_of_cell.assign(cell_count, -1);
    for (auto &chain : chains)
        for (int c : chain) {
            flop_index[c] = scan_flops.size();
            scan_flops.push_back(c);
        }
    // Real gates, except the clock tree
    for (int c = 0; c < cell_count; c++) {
        const CellType &type = types[cells[c].type];
        if ((type.kind == K_COMB || type.kind == K_TIE) && !cells[c].clocked) {
            vector<int> out = cells[c].out;
            for (auto &o : out)
                if (o < 0) o = new_net();
            cells[c].out = out;
            add_node(type.programs, cells[c].in, out, c);
        }
    }
    // Clock gates: enable is ENA or SE
    for (int c = 0; c < cell_count; c++) {
        const CellType &type = types[cells[c].type];
        if (type.kind != K_ICG) continue;
        en_net[c] = new_net();
        add_node({{0, 1, T_OR}}, {cells[c].in[1], cells[c].in[2]}, {en_net[c]}, c);
    }
    // Flops: stored bit, inverted output, next state
    for (int c = 0; c < cell_count; c++) {
        const CellType &type = types[cells[c].type];
        if (type.kind != K_FLOP && type.kind != K_NONSCAN) continue;
        state_net[c] = new_net();
        if (cells[c].out[0] < 0) cells[c].out[0] = new_net();
        qn_node[c] = add_node({{0, T_NOT}}, {state_net[c]}, {cells[c].out[0]}, c);
        if (type.kind == K_NONSCAN || flop_index[c] < 0) {
            nonscan_cells.push_back(c);
            continue;
        }
        ns_net[c] = new_net();
        // stored bit = SE ? SI : D
        ns_node[c] = add_node({{1, 2, T_AND, 1, T_NOT, 0, T_AND, T_OR}}, {cells[c].in[0], cells[c].in[1], cells[c].in[2]}, {ns_net[c]}, c);
        vector<int> enables;
        for (int g : cells[c].gates) enables.push_back(en_net[g]);
        int enable = -1;
        if (enables.size() == 1) enable = enables[0];
        else if (enables.size() > 1) {
            enable = new_net();
            vector<int> prog = {0};
            for (size_t i = 1; i < enables.size(); i++) { prog.push_back(i); prog.push_back(T_AND); }
            add_node({prog}, enables, {enable}, c);
        }
        if (enable < 0 && cells[c].clocked) {
            next_net[c] = ns_net[c];
        } else if (!cells[c].clocked) {
            next_net[c] = state_net[c];
        } else {
            next_net[c] = new_net();
            // next = en ? ns : state, with the consensus term for an unknown enable
            next_node[c] = add_node({{0, 1, T_AND, 0, T_NOT, 2, T_AND, T_OR, 1, 2, T_AND, T_OR}}, {enable, ns_net[c], state_net[c]}, {next_net[c]}, c);
        }
    }
    // Macros
    for (int c = 0; c < cell_count; c++) {
        const CellType &type = types[cells[c].type];
        if (type.kind != K_MACRO) continue;
        Macro m;
        m.cell = c;
        m.words = type.words;
        m.enable = cells[c].in[type.enable_pin];
        m.write = cells[c].in[type.write_pin];
        for (int p : type.address_pins) m.address.push_back(cells[c].in[p]);
        for (int p : type.data_pins) m.data.push_back(cells[c].in[p]);
        for (auto &o : cells[c].out) {
            if (o < 0) o = new_net();
            m.read.push_back(o);
        }
        if (m.read.size() != m.data.size())
            fail("macro read and write widths differ");
        macro_of_cell[c] = macros.size();
        macros.push_back(m);
    }
    // Sources
    source_kind.assign(net_count, 0);
    fixed_one.assign(net_count, 0);
    fixed_zero.assign(net_count, 0);
    source_kind[0] = source_kind[1] = 6;
    fixed_zero[0] = ALL;
    fixed_one[1] = ALL;
    for (size_t i = 0; i < input_nets.size(); i++) {
        int n = input_nets[i];
        const string &role = input_role[i];
        if (role == "free") source_kind[n] = 1;
        else if (role == "held0" || role == "held1") {
            source_kind[n] = 2;
            (role == "held1" ? fixed_one : fixed_zero)[n] = ALL;
        } else if (role == "scan_enable") {
            source_kind[n] = 7;
            fixed_zero[n] = ALL;
            scan_enable_net = n;
        } else source_kind[n] = 7;
    }
    for (int c : scan_flops) source_kind[state_net[c]] = 3;
    for (int c : nonscan_cells) source_kind[state_net[c]] = 5;
    for (auto &m : macros)
        for (int n : m.read) source_kind[n] = 4;
    flop_of_state.assign(net_count, -1);
    for (int c = 0; c < cell_count; c++)
        if (state_net[c] >= 0) flop_of_state[state_net[c]] = c;
    // Drivers and readers
    driver_node.assign(net_count, -1);
    readers.assign(net_count, {});
    for (size_t k = 0; k < nodes.size(); k++) {
        for (int o : nodes[k].out) {
            if (driver_node[o] >= 0) fail("net driven twice in the capture model");
            driver_node[o] = k;
        }
        for (size_t i = 0; i < nodes[k].in.size(); i++)
            readers[nodes[k].in[i]].push_back({(int)k, (int)i});
    }
    for (int n = 2; n < net_count; n++)
        if (!source_kind[n] && driver_node[n] < 0) {
            bool used = !readers[n].empty();
            if (used) fail("net " + to_string(n) + " has readers but no driver in the capture model");
        }
    // Levels, with a loop check
    vector<int> pending(nodes.size());
    vector<int> ready;
    for (size_t k = 0; k < nodes.size(); k++) {
        int unknown = 0;
        for (int n : nodes[k].in)
            if (driver_node[n] >= 0) unknown++;
        pending[k] = unknown;
        if (!unknown) ready.push_back(k);
    }
    while (!ready.empty()) {
        int k = ready.back();
        ready.pop_back();
        order.push_back(k);
        int level = 0;
        for (int n : nodes[k].in)
            if (driver_node[n] >= 0) level = max(level, nodes[driver_node[n]].level + 1);
        nodes[k].level = level;
        max_level = max(max_level, level);
        for (int o : nodes[k].out)
            for (auto &r : readers[o])
                if (--pending[r.first] == 0) ready.push_back(r.first);
    }
    if (order.size() != nodes.size())
        fail("combinational loop: " + to_string(nodes.size() - order.size()) + " gates are not ordered");
    stable_sort(order.begin(), order.end(), [](int a, int b) { return nodes[a].level < nodes[b].level; });
    // Observation points of a single capture
    is_output.assign(net_count, 0);
    is_observed.assign(net_count, 0);
    for (int n : output_nets) is_output[n] = is_observed[n] = 1;
    for (int c : scan_flops) is_observed[next_net[c]] = 1;
}

// Good-machine evaluation of every node
static void eval_all(W *one, W *zero, const vector<char> *mask = nullptr) {
    W in1[24], in0[24];
    for (int k : order) {
        if (mask && !(*mask)[k]) continue;
        const Node &node = nodes[k];
        for (size_t i = 0; i < node.in.size(); i++) {
            in1[i] = one[node.in[i]];
            in0[i] = zero[node.in[i]];
        }
        for (size_t o = 0; o < node.out.size(); o++)
            run_program(programs[node.program + o], in1, in0, one[node.out[o]], zero[node.out[o]]);
    }
}

// Clock-tree fan-out: sequential cells below a clock cell
static vector<vector<int>> clock_children;  // cell -> cells whose clock comes through it

static void build_clock_children() {
    clock_children.assign(cells.size(), {});
    // A cell's clock input is reached through the clock cell that drives its net
    vector<int> clock_driver(net_count, -1);
    for (size_t c = 0; c < cells.size(); c++) {
        const CellType &type = types[cells[c].type];
        if (cells[c].clocked && (type.kind == K_COMB || type.kind == K_ICG))
            for (int o : cells[c].out)
                if (o >= 0) clock_driver[o] = c;
    }
    for (size_t c = 0; c < cells.size(); c++) {
        const CellType &type = types[cells[c].type];
        if (!cells[c].clocked) continue;
        int clock_in = type.kind == K_MACRO ? cells[c].in[type.clock_pin] : type.kind == K_FLOP || type.kind == K_NONSCAN ? cells[c].in[3 - (type.kind == K_NONSCAN ? 2 : 0)] : cells[c].in[0];
        int parent = clock_driver[clock_in];
        if (parent >= 0) clock_children[parent].push_back(c);
    }
}

// Sequential cells that lose their clock below a clock cell's output
static void killed_below(int c, vector<int> &out) {
    const CellType &type = types[cells[c].type];
    if (type.kind == K_FLOP || type.kind == K_NONSCAN || type.kind == K_MACRO) {
        out.push_back(c);
        return;
    }
    for (int child : clock_children[c]) killed_below(child, out);
}

static int clock_input_pin(const CellType &type) {
    if (type.kind == K_FLOP) return 3;
    if (type.kind == K_NONSCAN) return 1;
    if (type.kind == K_MACRO) return type.clock_pin;
    return 0;
}

// Every pin of every cell, stuck at 0 and at 1
static void build_faults() {
    build_clock_children();
    for (size_t c = 0; c < cells.size(); c++) {
        const CellType &type = types[cells[c].type];
        int pin_count = type.inputs + type.outputs;
        for (int p = 0; p < pin_count; p++) {
            for (int v = 0; v < 2; v++) {
                Fault f;
                f.cell = c;
                f.pin = p;
                f.stuck = v;
                bool is_input = p < type.inputs;
                int index = is_input ? p : p - type.inputs;
                if (cells[c].clocked && (type.kind == K_COMB || type.kind == K_ICG) && (type.kind == K_COMB || p == 0 || p == 3)) {
                    // Clock tree pin: everything below loses its clock
                    f.site = S_CLOCK;
                    killed_below(c, f.killed);
                } else if (cells[c].clocked && is_input && p == clock_input_pin(type) && type.kind != K_COMB && type.kind != K_TIE) {
                    f.site = S_CLOCK;
                    f.killed.push_back(c);
                } else if (type.kind == K_COMB || type.kind == K_TIE) {
                    if (is_input) {
                        f.site = S_BRANCH;
                        f.node = -1;
                        f.input = index;
                    } else {
                        f.site = S_STEM;
                        f.net = cells[c].out[index];
                    }
                } else if (type.kind == K_ICG) {
                    if (p == 1 || p == 2) {
                        f.site = S_BRANCH;
                        f.input = p - 1;
                    } else f.site = S_NONE;
                } else if (type.kind == K_FLOP || type.kind == K_NONSCAN) {
                    if (!is_input) {
                        f.site = S_STEM;
                        f.net = cells[c].out[0];
                    } else if (type.kind == K_FLOP && ns_node[c] >= 0 && p < 3) {
                        f.site = S_BRANCH;
                        f.node = ns_node[c];
                        f.input = p;
                    } else f.site = S_NONE;
                } else if (type.kind == K_MACRO) {
                    if (is_input) {
                        f.site = S_MACRO;
                        f.macro = macro_of_cell[c];
                        f.input = p;
                    } else {
                        f.site = S_STEM;
                        f.net = cells[c].out[index];
                    }
                }
                faults.push_back(f);
            }
        }
    }
    // Attach branch faults to their nodes
    vector<int> node_of_cell(cells.size(), -1), en_node_of_cell(cells.size(), -1);
    for (size_t k = 0; k < nodes.size(); k++) {
        int c = nodes[k].cell;
        if (c < 0) continue;
        const CellType &type = types[cells[c].type];
        if ((type.kind == K_COMB || type.kind == K_TIE) && node_of_cell[c] < 0) node_of_cell[c] = k;
        if (type.kind == K_ICG) en_node_of_cell[c] = k;
    }
    for (auto &f : faults) {
        if (f.site != S_BRANCH || f.node >= 0) continue;
        const CellType &type = types[cells[f.cell].type];
        f.node = type.kind == K_ICG ? en_node_of_cell[f.cell] : node_of_cell[f.cell];
        if (f.node < 0) fail("branch fault without a node");
    }
}

// Net of a fault's pin, or -1
static int fault_pin_net(const Fault &f) {
    const CellType &type = types[cells[f.cell].type];
    if (f.pin < type.inputs) return cells[f.cell].in[f.pin];
    return cells[f.cell].out[f.pin - type.inputs];
}

// Structural classes: tied nets and pins without a path to an observation point
static vector<char> net_observable;

static void structural_classes() {
    vector<char> tie_net(net_count, 0);
    tie_net[0] = tie_net[1] = 1;
    for (size_t c = 0; c < cells.size(); c++)
        if (types[cells[c].type].kind == K_TIE)
            for (int o : cells[c].out)
                if (o >= 0) tie_net[o] = 1;
    // Backward reach from every observation point
    net_observable.assign(net_count, 0);
    vector<int> stack;
    auto mark = [&](int n) {
        if (n >= 0 && !net_observable[n]) {
            net_observable[n] = 1;
            stack.push_back(n);
        }
    };
    for (int n : output_nets) mark(n);
    for (int c : scan_flops) mark(next_net[c]);
    for (auto &m : macros) {
        mark(m.enable);
        mark(m.write);
        for (int n : m.address) mark(n);
        for (int n : m.data) mark(n);
    }
    for (int c : nonscan_cells)
        if (cells[c].clocked) mark(cells[c].in[0]);
    while (!stack.empty()) {
        int n = stack.back();
        stack.pop_back();
        int k = driver_node[n];
        if (k < 0) continue;
        for (int i : nodes[k].in) mark(i);
    }
    for (auto &f : faults) {
        int net = fault_pin_net(f);
        if (net >= 0 && tie_net[net]) {
            f.cls = C_TI;
            continue;
        }
        bool observable;
        bool nonscan_clock = false;
        if (f.site == S_CLOCK) {
            observable = false;
            for (int c : f.killed) {
                if (flop_index[c] >= 0 || macro_of_cell[c] >= 0) observable = true;
                else if (cells[c].out[0] >= 0 && net_observable[cells[c].out[0]]) nonscan_clock = true;
            }
            if (!observable && nonscan_clock) {
                f.cls = C_AU;
                f.cause = A_NONSCAN;
                continue;
            }
        } else if (f.site == S_STEM) observable = net_observable[f.net];
        else if (f.site == S_BRANCH) {
            observable = false;
            for (int o : nodes[f.node].out)
                if (net_observable[o]) observable = true;
        } else if (f.site == S_MACRO) observable = true;
        else {
            // Data pins of flops outside the chains and clock gates' clock pins
            const CellType &type = types[cells[f.cell].type];
            observable = type.kind == K_NONSCAN && cells[f.cell].clocked;
        }
        if (!observable) f.cls = C_UU;
        else if (f.site == S_NONE) {
            f.cls = C_AU;
            f.cause = A_NONSCAN;
        }
    }
}

// Equivalence collapsing
static vector<int> parent_of;
static int find_root(int x) {
    while (parent_of[x] != x) x = parent_of[x] = parent_of[parent_of[x]];
    return x;
}
static void unite(int a, int b) {
    a = find_root(a);
    b = find_root(b);
    if (a != b) parent_of[max(a, b)] = min(a, b);
}

static void collapse() {
    parent_of.resize(faults.size());
    iota(parent_of.begin(), parent_of.end(), 0);
    // Index faults by cell and pin
    vector<int> first_fault(cells.size(), -1);
    for (size_t i = 0; i < faults.size(); i++)
        if (first_fault[faults[i].cell] < 0) first_fault[faults[i].cell] = i;
    auto fault_at = [&](int cell, int pin, int stuck) { return first_fault[cell] + 2 * pin + stuck; };
    // Within a gate: faults with the same faulty function
    for (size_t c = 0; c < cells.size(); c++) {
        const CellType &type = types[cells[c].type];
        if (type.kind != K_COMB) continue;
        int width = type.inputs;
        map<vector<int>, vector<int>> groups;
        for (int p = 0; p < type.inputs + type.outputs; p++)
            for (int v = 0; v < 2; v++) {
                vector<int> table;
                for (unsigned row = 0; row < (1u << width); row++) {
                    unsigned r = row;
                    if (p < type.inputs) r = v ? (r | (1u << p)) : (r & ~(1u << p));
                    for (int o = 0; o < type.outputs; o++) {
                        int value = bool_program(type.programs[o], r);
                        if (p >= type.inputs && o == p - type.inputs) value = v;
                        table.push_back(value);
                    }
                }
                groups[table].push_back(fault_at(c, p, v));
            }
        for (auto &g : groups)
            for (size_t i = 1; i < g.second.size(); i++) {
                const Fault &a = faults[g.second[0]], &b = faults[g.second[i]];
                if (a.cls == C_NONE && b.cls == C_NONE && (a.site == S_CLOCK) == (b.site == S_CLOCK))
                    unite(g.second[0], g.second[i]);
            }
    }
    // Across a net with one reader pin
    vector<int> reader_count(net_count, 0), reader_fault(net_count, -1), driver_fault(net_count, -1);
    for (size_t c = 0; c < cells.size(); c++) {
        const CellType &type = types[cells[c].type];
        for (int p = 0; p < type.inputs; p++) {
            int n = cells[c].in[p];
            reader_count[n]++;
            reader_fault[n] = fault_at(c, p, 0);
        }
        for (int o = 0; o < type.outputs; o++)
            if (cells[c].out[o] >= 0) driver_fault[cells[c].out[o]] = fault_at(c, type.inputs + o, 0);
    }
    for (int n = 2; n < net_count; n++) {
        if (reader_count[n] != 1 || driver_fault[n] < 0 || is_output[n]) continue;
        for (int v = 0; v < 2; v++) {
            const Fault &a = faults[driver_fault[n] + v], &b = faults[reader_fault[n] + v];
            if (a.cls == C_NONE && b.cls == C_NONE && (a.site == S_CLOCK) == (b.site == S_CLOCK))
                unite(driver_fault[n] + v, reader_fault[n] + v);
        }
    }
    for (size_t i = 0; i < faults.size(); i++) faults[i].rep = find_root(i);
}

// Single capture: good machine over 64 patterns
struct Block {
    int count = 0;                       // patterns in use
    vector<W> state1, state0;            // per scan flop
    vector<W> input1, input0;            // per input port
    vector<W> one, zero;                 // per net after evaluation
    vector<int> pulses;                  // per pattern
};

static void set_capture_sources(W *one, W *zero, const vector<W> &state1, const vector<W> &state0,
                                const vector<W> &input1, const vector<W> &input0) {
    for (int n = 0; n < net_count; n++) {
        if (source_kind[n]) {
            one[n] = fixed_one[n];
            zero[n] = fixed_zero[n];
        }
    }
    for (size_t i = 0; i < input_nets.size(); i++)
        if (source_kind[input_nets[i]] == 1) {
            one[input_nets[i]] = input1[i];
            zero[input_nets[i]] = input0[i];
        }
    for (size_t f = 0; f < scan_flops.size(); f++) {
        int n = state_net[scan_flops[f]];
        one[n] = state1[f];
        zero[n] = state0[f];
    }
}

static void simulate_block(Block &b) {
    b.one.assign(net_count, 0);
    b.zero.assign(net_count, 0);
    set_capture_sources(b.one.data(), b.zero.data(), b.state1, b.state0, b.input1, b.input0);
    eval_all(b.one.data(), b.zero.data());
}

// Event-driven fault propagation against a good block
struct Propagator {
    vector<W> f1, f0;
    vector<int> stamp, queued;
    vector<vector<int>> buckets;
    int epoch = 0;
    Propagator() : f1(net_count), f0(net_count), stamp(net_count, 0), queued(nodes.size(), 0), buckets(max_level + 1) {}

    inline W value1(const Block &b, int n) { return stamp[n] == epoch ? f1[n] : b.one[n]; }
    inline W value0(const Block &b, int n) { return stamp[n] == epoch ? f0[n] : b.zero[n]; }

    // Returns the lanes in which the fault is seen
    W detect(const Fault &f, const Block &b, W valid, bool stop_early) {
        epoch++;
        W seen = 0;
        int low = max_level + 1, high = -1;
        auto schedule = [&](int n) {
            for (auto &r : readers[n]) {
                int k = r.first;
                if (queued[k] != epoch) {
                    queued[k] = epoch;
                    int level = nodes[k].level;
                    buckets[level].push_back(k);
                    low = min(low, level);
                    high = max(high, level);
                }
            }
        };
        auto set = [&](int n, W one, W zero) -> bool {
            if (one == b.one[n] && zero == b.zero[n]) return false;
            stamp[n] = epoch;
            f1[n] = one;
            f0[n] = zero;
            if (is_observed[n]) seen |= ((b.one[n] & zero) | (b.zero[n] & one)) & valid;
            schedule(n);
            return true;
        };
        W in1[24], in0[24];
        int branch_node = -1, branch_input = -1;
        if (f.site == S_STEM) {
            if (!set(f.net, f.stuck ? ALL : 0, f.stuck ? 0 : ALL)) return 0;
        } else if (f.site == S_BRANCH) {
            branch_node = f.node;
            branch_input = f.input;
            int k = f.node;
            queued[k] = epoch;
            buckets[nodes[k].level].push_back(k);
            low = high = nodes[k].level;
        } else if (f.site == S_CLOCK) {
            for (int c : f.killed) {
                if (flop_index[c] < 0) continue;
                int n = next_net[c], s = state_net[c];
                seen |= ((b.one[n] & b.zero[s]) | (b.zero[n] & b.one[s])) & valid;
            }
            return seen;
        } else return 0;
        for (int level = low; level <= high && level <= max_level; level++) {
            auto &bucket = buckets[level];
            for (size_t j = 0; j < bucket.size(); j++) {
                int k = bucket[j];
                const Node &node = nodes[k];
                for (size_t i = 0; i < node.in.size(); i++) {
                    in1[i] = value1(b, node.in[i]);
                    in0[i] = value0(b, node.in[i]);
                }
                if (k == branch_node) {
                    in1[branch_input] = f.stuck ? ALL : 0;
                    in0[branch_input] = f.stuck ? 0 : ALL;
                }
                for (size_t o = 0; o < node.out.size(); o++) {
                    int n = node.out[o];
                    if (f.site == S_STEM && n == f.net) continue;
                    W o1, o0;
                    run_program(programs[node.program + o], in1, in0, o1, o0);
                    set(n, o1, o0);
                }
            }
            bucket.clear();
            if (stop_early && seen) {
                for (int rest = level + 1; rest <= high; rest++) buckets[rest].clear();
                break;
            }
        }
        return seen;
    }
};

// Several pulses, one machine per lane
struct Event {
    int address;                 // -1: every word unknown
    vector<uint8_t> data;        // 0, 1, 2 = X
};

struct Sequencer {
    vector<W> one, zero;
    vector<W> state1, state0;                     // per scan flop
    vector<vector<W>> read1, read0;               // per macro, per bit: the read register
    vector<vector<vector<Event>>> memory;         // per macro, per lane
    // Injections
    vector<int> stem_slot;                        // net -> slot or -1
    vector<pair<W, W>> stem_masks;                // (stuck-at-1 lanes, stuck-at-0 lanes)
    vector<int> stems;
    vector<vector<array<W, 3>>> branch_masks;     // node -> (input, s1, s0)
    vector<int> branch_nodes;
    vector<W> kill;                               // per cell: lanes without clock
    vector<int> killed_cells;
    vector<vector<array<W, 3>>> macro_masks;      // macro -> (pin, s1, s0)
    const vector<char> *mask = nullptr;
    bool model_macros = true;

    Sequencer() {
        one.assign(net_count, 0);
        zero.assign(net_count, 0);
        state1.assign(scan_flops.size(), 0);
        state0.assign(scan_flops.size(), 0);
        read1.assign(macros.size(), {});
        read0.assign(macros.size(), {});
        for (size_t m = 0; m < macros.size(); m++) {
            read1[m].assign(macros[m].read.size(), 0);
            read0[m].assign(macros[m].read.size(), 0);
        }
        memory.assign(macros.size(), vector<vector<Event>>(64));
        stem_slot.assign(net_count, -1);
        branch_masks.assign(nodes.size(), {});
        kill.assign(cells.size(), 0);
        macro_masks.assign(macros.size(), {});
    }

    void clear_faults() {
        for (int n : stems) stem_slot[n] = -1;
        stems.clear();
        stem_masks.clear();
        for (int k : branch_nodes) branch_masks[k].clear();
        branch_nodes.clear();
        for (int c : killed_cells) kill[c] = 0;
        killed_cells.clear();
        for (auto &m : macro_masks) m.clear();
    }

    void reset_memory() {
        for (auto &m : memory)
            for (auto &lane : m) lane.clear();
        for (size_t m = 0; m < macros.size(); m++) {
            fill(read1[m].begin(), read1[m].end(), 0);
            fill(read0[m].begin(), read0[m].end(), 0);
        }
    }

    void inject(const Fault &f, W lanes) {
        W s1 = f.stuck ? lanes : 0, s0 = f.stuck ? 0 : lanes;
        if (f.site == S_STEM) {
            if (stem_slot[f.net] < 0) {
                stem_slot[f.net] = stem_masks.size();
                stem_masks.push_back({0, 0});
                stems.push_back(f.net);
            }
            stem_masks[stem_slot[f.net]].first |= s1;
            stem_masks[stem_slot[f.net]].second |= s0;
        } else if (f.site == S_BRANCH) {
            if (branch_masks[f.node].empty()) branch_nodes.push_back(f.node);
            branch_masks[f.node].push_back({(W)f.input, s1, s0});
        } else if (f.site == S_CLOCK) {
            for (int c : f.killed) {
                if (!kill[c]) killed_cells.push_back(c);
                kill[c] |= lanes;
            }
        } else if (f.site == S_MACRO) {
            macro_masks[f.macro].push_back({(W)f.input, s1, s0});
        }
    }

    inline void apply_stem(int n) {
        int slot = stem_slot[n];
        if (slot < 0) return;
        W s1 = stem_masks[slot].first, s0 = stem_masks[slot].second;
        one[n] = (one[n] | s1) & ~s0;
        zero[n] = (zero[n] | s0) & ~s1;
    }

    // Evaluate the logic for the current state and inputs
    void evaluate(const vector<W> &input1, const vector<W> &input0, bool shift) {
        for (int n = 0; n < net_count; n++)
            if (source_kind[n]) {
                one[n] = fixed_one[n];
                zero[n] = fixed_zero[n];
            }
        for (size_t i = 0; i < input_nets.size(); i++) {
            int n = input_nets[i];
            int kind = source_kind[n];
            if (kind == 1 || (shift && kind == 7 && n == scan_enable_net)) {
                one[n] = input1[i];
                zero[n] = input0[i];
            }
        }
        for (size_t f = 0; f < scan_flops.size(); f++) {
            int n = state_net[scan_flops[f]];
            one[n] = state1[f];
            zero[n] = state0[f];
        }
        for (size_t m = 0; m < macros.size(); m++)
            for (size_t bit = 0; bit < macros[m].read.size(); bit++) {
                int n = macros[m].read[bit];
                one[n] = read1[m][bit];
                zero[n] = read0[m][bit];
            }
        for (int n : stems)
            if (source_kind[n]) apply_stem(n);
        W in1[24], in0[24];
        for (int k : order) {
            if (mask && !(*mask)[k]) continue;
            const Node &node = nodes[k];
            for (size_t i = 0; i < node.in.size(); i++) {
                in1[i] = one[node.in[i]];
                in0[i] = zero[node.in[i]];
            }
            for (auto &b : branch_masks[k]) {
                int i = (int)b[0];
                in1[i] = (in1[i] | b[1]) & ~b[2];
                in0[i] = (in0[i] | b[2]) & ~b[1];
            }
            for (size_t o = 0; o < node.out.size(); o++) {
                int n = node.out[o];
                run_program(programs[node.program + o], in1, in0, one[n], zero[n]);
                if (stem_slot[n] >= 0) apply_stem(n);
            }
        }
    }

    // Evaluate a list of nodes in level order, with the injections
    void evaluate_nodes(const vector<int> &list) {
        W in1[24], in0[24];
        for (int k : list) {
            const Node &node = nodes[k];
            for (size_t i = 0; i < node.in.size(); i++) {
                in1[i] = one[node.in[i]];
                in0[i] = zero[node.in[i]];
            }
            for (auto &b : branch_masks[k]) {
                int i = (int)b[0];
                in1[i] = (in1[i] | b[1]) & ~b[2];
                in0[i] = (in0[i] | b[2]) & ~b[1];
            }
            for (size_t o = 0; o < node.out.size(); o++) {
                int n = node.out[o];
                run_program(programs[node.program + o], in1, in0, one[n], zero[n]);
                if (stem_slot[n] >= 0) apply_stem(n);
            }
        }
    }

    // One clock edge on every clocked cell
    void pulse() {
        vector<W> next1(scan_flops.size()), next0(scan_flops.size());
        for (size_t f = 0; f < scan_flops.size(); f++) {
            int c = scan_flops[f];
            int n = next_net[c];
            W keep = kill[c];
            next1[f] = (one[n] & ~keep) | (state1[f] & keep);
            next0[f] = (zero[n] & ~keep) | (state0[f] & keep);
        }
        if (model_macros)
            for (size_t m = 0; m < macros.size(); m++) pulse_macro(m);
        state1.swap(next1);
        state0.swap(next0);
    }

    inline int lane_value(int n, int lane, const vector<array<W, 3>> &masks, int pin) {
        W o = one[n], z = zero[n];
        for (auto &b : masks)
            if ((int)b[0] == pin) {
                o = (o | b[1]) & ~b[2];
                z = (z | b[2]) & ~b[1];
            }
        if ((o >> lane) & 1) return 1;
        if ((z >> lane) & 1) return 0;
        return 2;
    }

    void pulse_macro(size_t m) {
        const Macro &macro = macros[m];
        const CellType &type = types[cells[macro.cell].type];
        const auto &masks = macro_masks[m];
        size_t width = macro.read.size();
        W keep = kill[macro.cell];
        for (int lane = 0; lane < 64; lane++) {
            if ((keep >> lane) & 1) continue;
            W bit = 1ULL << lane;
            int enable = lane_value(macro.enable, lane, masks, type.enable_pin);
            int write = lane_value(macro.write, lane, masks, type.write_pin);
            int address = 0;
            bool address_known = true;
            for (size_t a = 0; a < macro.address.size(); a++) {
                int v = lane_value(macro.address[a], lane, masks, type.address_pins[a]);
                if (v == 2) address_known = false;
                else address |= v << a;
            }
            auto &events = memory[m][lane];
            auto set_read_unknown = [&]() {
                for (size_t i = 0; i < width; i++) {
                    read1[m][i] &= ~bit;
                    read0[m][i] &= ~bit;
                }
            };
            if (enable == 0) {
                set_read_unknown();
                continue;
            }
            if (enable == 2 || write == 2 || !address_known) {
                if (write != 0) events.push_back({-1, {}});
                set_read_unknown();
                continue;
            }
            // Read the old word, then write
            const Event *found = nullptr;
            for (int e = (int)events.size() - 1; e >= 0; e--) {
                if (events[e].address == -1 || events[e].address == address) {
                    found = &events[e];
                    break;
                }
            }
            for (size_t i = 0; i < width; i++) {
                int v = (found && found->address >= 0) ? found->data[i] : 2;
                read1[m][i] = (read1[m][i] & ~bit) | (v == 1 ? bit : 0);
                read0[m][i] = (read0[m][i] & ~bit) | (v == 0 ? bit : 0);
            }
            if (write == 1) {
                Event e;
                e.address = address;
                e.data.resize(width);
                for (size_t i = 0; i < width; i++)
                    e.data[i] = lane_value(macro.data[i], lane, masks, type.data_pins[i]);
                events.push_back(e);
            }
        }
    }
};

// Search configurations
enum Relax { R_NORMAL = 0, R_HELD = 1, R_MACRO = 2, R_NONSCAN = 4, R_ALL = 7, R_SEQUENCE = 8 };
static const int INF = 100000000;

struct Config {
    int relax;
    vector<char> free_source, observe;
    vector<W> base_one, base_zero;   // lanes 0 and 1
    vector<int> cc0, cc1, co;
};
static Config configs[9];
static vector<vector<array<unsigned, 3>>> program_primes;

static void build_primes() {
    program_primes.resize(programs.size());
    // Primes need the node's input count
    map<pair<vector<int>, int>, vector<array<unsigned, 3>>> cache;
    for (auto &node : nodes)
        for (size_t o = 0; o < node.out.size(); o++) {
            int p = node.program + o;
            auto key = make_pair(programs[p], (int)node.in.size());
            auto it = cache.find(key);
            if (it == cache.end()) it = cache.emplace(key, prime_cubes(programs[p], node.in.size())).first;
            program_primes[p] = it->second;
        }
}

static void build_config(int relax) {
    Config &c = configs[relax];
    c.relax = relax;
    c.free_source.assign(net_count, 0);
    c.observe = is_observed;
    for (int n = 0; n < net_count; n++) {
        int k = source_kind[n];
        if (k == 1 || k == 3) c.free_source[n] = 1;
        if (relax == R_SEQUENCE) continue;
        if (k == 2 && (relax & R_HELD)) c.free_source[n] = 1;
        if (k == 4 && (relax & R_MACRO)) c.free_source[n] = 1;
        if (k == 5 && (relax & R_NONSCAN)) c.free_source[n] = 1;
    }
    if (relax == R_SEQUENCE) {
        // Free as in a single capture, observed only at the macro inputs
        // A difference on an enable or address pin leaves an unwritten word, which reads back unknown
        fill(c.observe.begin(), c.observe.end(), 0);
        for (auto &m : macros)
            for (int n : m.data) c.observe[n] = 1;
    }
    if ((relax & R_MACRO) && relax != R_SEQUENCE)
        for (auto &m : macros) {
            c.observe[m.enable] = c.observe[m.write] = 1;
            for (int n : m.address) c.observe[n] = 1;
            for (int n : m.data) c.observe[n] = 1;
        }
    if ((relax & R_NONSCAN) && relax != R_SEQUENCE)
        for (int cell : nonscan_cells)
            if (cells[cell].clocked) c.observe[cells[cell].in[0]] = 1;
    // Baseline values with every free source unknown
    c.base_one.assign(net_count, 0);
    c.base_zero.assign(net_count, 0);
    for (int n = 0; n < net_count; n++)
        if (source_kind[n] && !c.free_source[n]) {
            c.base_one[n] = fixed_one[n] & 3;
            c.base_zero[n] = fixed_zero[n] & 3;
        }
    eval_all(c.base_one.data(), c.base_zero.data());
    for (int n = 0; n < net_count; n++) {
        c.base_one[n] &= 3;
        c.base_zero[n] &= 3;
    }
    // Controllability
    c.cc0.assign(net_count, INF);
    c.cc1.assign(net_count, INF);
    for (int n = 0; n < net_count; n++) {
        if (c.free_source[n]) c.cc0[n] = c.cc1[n] = 1;
        else if (source_kind[n]) {
            if (c.base_one[n] & 1) c.cc1[n] = 0;
            if (c.base_zero[n] & 1) c.cc0[n] = 0;
        }
    }
    for (int k : order) {
        const Node &node = nodes[k];
        for (size_t o = 0; o < node.out.size(); o++) {
            int best[2] = {INF, INF};
            for (auto &cube : program_primes[node.program + o]) {
                long cost = 1;
                for (size_t i = 0; i < node.in.size(); i++)
                    if (cube[0] >> i & 1) cost += (cube[1] >> i & 1) ? c.cc1[node.in[i]] : c.cc0[node.in[i]];
                if (cost < best[cube[2]]) best[cube[2]] = (int)min<long>(cost, INF);
            }
            c.cc0[node.out[o]] = best[0];
            c.cc1[node.out[o]] = best[1];
        }
    }
    // Observability
    c.co.assign(net_count, INF);
    for (int n = 0; n < net_count; n++)
        if (c.observe[n]) c.co[n] = 0;
    for (auto it = order.rbegin(); it != order.rend(); ++it) {
        const Node &node = nodes[*it];
        int out = INF;
        for (int o : node.out) out = min(out, c.co[o]);
        if (out >= INF) continue;
        for (size_t i = 0; i < node.in.size(); i++) {
            int side = 0;
            for (size_t j = 0; j < node.in.size(); j++)
                if (j != i) side += min(min(c.cc0[node.in[j]], c.cc1[node.in[j]]), 1000);
            int n = node.in[i];
            c.co[n] = min(c.co[n], out + 1 + side);
        }
    }
}

enum Outcome { FOUND, UNTESTABLE, ABORTED };

struct Search {
    const Config *cfg;
    vector<W> one, zero;
    vector<int> trail_net;
    vector<W> trail_one, trail_zero;
    vector<int> queued;
    vector<vector<int>> buckets;
    int epoch = 0;
    const Fault *fault = nullptr;
    int site_net = -1;
    vector<int> cone_nodes, cone_observed;
    vector<char> in_cone;
    vector<int> xpath_stamp;
    int xpath_epoch = 0;
    vector<pair<int, int>> objectives;
    struct Decision { int net, value; bool flipped; size_t trail; };
    Rng *shuffle = nullptr;
    vector<Decision> decisions;
    long backtracks = 0;

    explicit Search(const Config *config) : cfg(config) {
        one = cfg->base_one;
        zero = cfg->base_zero;
        queued.assign(nodes.size(), 0);
        buckets.assign(max_level + 1, {});
        in_cone.assign(nodes.size(), 0);
        xpath_stamp.assign(net_count, 0);
    }

    void set_config(const Config *config) {
        undo_to(0);
        cfg = config;
        one = cfg->base_one;
        zero = cfg->base_zero;
    }

    void record(int n) {
        trail_net.push_back(n);
        trail_one.push_back(one[n]);
        trail_zero.push_back(zero[n]);
    }

    void undo_to(size_t mark) {
        while (trail_net.size() > mark) {
            int n = trail_net.back();
            one[n] = trail_one.back();
            zero[n] = trail_zero.back();
            trail_net.pop_back();
            trail_one.pop_back();
            trail_zero.pop_back();
        }
    }

    // Force the faulty lane where the fault sits
    inline void inject_stem(int n, W &o1, W &o0) {
        if (fault && fault->site == S_STEM && n == fault->net) {
            if (fault->stuck) { o1 |= 2; o0 &= ~2ULL; }
            else { o0 |= 2; o1 &= ~2ULL; }
        }
    }

    void evaluate_node(int k, W *out1, W *out0) {
        const Node &node = nodes[k];
        W in1[24], in0[24];
        for (size_t i = 0; i < node.in.size(); i++) {
            in1[i] = one[node.in[i]];
            in0[i] = zero[node.in[i]];
        }
        if (fault && fault->site == S_BRANCH && fault->node == k) {
            int i = fault->input;
            if (fault->stuck) { in1[i] |= 2; in0[i] &= ~2ULL; }
            else { in0[i] |= 2; in1[i] &= ~2ULL; }
        }
        for (size_t o = 0; o < node.out.size(); o++) {
            run_program(programs[node.program + o], in1, in0, out1[o], out0[o]);
            out1[o] &= 3;
            out0[o] &= 3;
            inject_stem(node.out[o], out1[o], out0[o]);
        }
    }

    void schedule_readers(int n, int &low, int &high) {
        for (auto &r : readers[n]) {
            int k = r.first;
            if (queued[k] != epoch) {
                queued[k] = epoch;
                buckets[nodes[k].level].push_back(k);
                low = min(low, nodes[k].level);
                high = max(high, nodes[k].level);
            }
        }
    }

    void propagate(vector<int> start_nets, int start_node = -1) {
        epoch++;
        int low = max_level + 1, high = -1;
        for (int n : start_nets) schedule_readers(n, low, high);
        if (start_node >= 0) {
            queued[start_node] = epoch;
            buckets[nodes[start_node].level].push_back(start_node);
            low = min(low, nodes[start_node].level);
            high = max(high, nodes[start_node].level);
        }
        W o1[4], o0[4];
        for (int level = low; level <= high; level++) {
            auto &bucket = buckets[level];
            for (size_t j = 0; j < bucket.size(); j++) {
                int k = bucket[j];
                evaluate_node(k, o1, o0);
                const Node &node = nodes[k];
                for (size_t o = 0; o < node.out.size(); o++) {
                    int n = node.out[o];
                    if (o1[o] != one[n] || o0[o] != zero[n]) {
                        record(n);
                        one[n] = o1[o];
                        zero[n] = o0[o];
                        schedule_readers(n, low, high);
                    }
                }
            }
            bucket.clear();
        }
    }

    void assign(int n, int v) {
        record(n);
        one[n] = v ? 3 : 0;
        zero[n] = v ? 0 : 3;
        inject_stem(n, one[n], zero[n]);
        propagate({n});
    }

    // Good-lane value: 0, 1 or 2
    inline int good(int n) const { return (one[n] & 1) ? 1 : (zero[n] & 1) ? 0 : 2; }
    inline int bad(int n) const { return (one[n] & 2) ? 1 : (zero[n] & 2) ? 0 : 2; }
    inline bool has_d(int n) const { int g = good(n), b = bad(n); return g != 2 && b != 2 && g != b; }
    inline bool unknown(int n) const { return good(n) == 2 || bad(n) == 2; }

    void build_cone() {
        for (int k : cone_nodes) in_cone[k] = 0;
        cone_nodes.clear();
        cone_observed.clear();
        if (!fault) return;
        vector<int> stack;
        vector<int> start;
        if (fault->site == S_STEM) {
            site_net = fault->net;
            if (cfg->observe[site_net]) cone_observed.push_back(site_net);
            for (auto &r : readers[site_net]) stack.push_back(r.first);
        } else if (fault->site == S_BRANCH) {
            site_net = nodes[fault->node].in[fault->input];
            stack.push_back(fault->node);
        } else if (fault->site == S_MACRO) {
            site_net = cells[fault->cell].in[fault->input];
            return;
        }
        while (!stack.empty()) {
            int k = stack.back();
            stack.pop_back();
            if (in_cone[k]) continue;
            in_cone[k] = 1;
            cone_nodes.push_back(k);
            for (int o : nodes[k].out) {
                if (cfg->observe[o]) cone_observed.push_back(o);
                for (auto &r : readers[o]) stack.push_back(r.first);
            }
        }
        sort(cone_nodes.begin(), cone_nodes.end(), [](int a, int b) { return nodes[a].level < nodes[b].level; });
    }

    bool detected() const {
        if (fault && fault->site == S_MACRO) {
            int g = good(site_net);
            return cfg->observe[site_net] && g != 2 && g != fault->stuck;
        }
        for (int n : cone_observed)
            if (has_d(n)) return true;
        return false;
    }

    bool xpath(int n) {
        if (xpath_stamp[n] == xpath_epoch) return false;
        xpath_stamp[n] = xpath_epoch;
        if (cfg->observe[n]) return true;
        for (auto &r : readers[n]) {
            const Node &node = nodes[r.first];
            for (int o : node.out)
                if (unknown(o) && xpath(o)) return true;
        }
        return false;
    }

    // Inputs of a node with the fault injected
    bool input_d(int k, size_t i) const {
        int n = nodes[k].in[i];
        if (fault && fault->site == S_BRANCH && fault->node == k && (int)i == fault->input) {
            int g = good(n);
            return g != 2 && g != fault->stuck;
        }
        return has_d(n);
    }

    // Pick the next objective; false when the state is a conflict
    bool objective(int &net, int &value) {
        // Carry the difference first, then meet the side objectives, so that a
        // conflict between them undoes the side decisions before the path
        if (!fault || detected()) {
            for (auto &ob : objectives) {
                int g = good(ob.first);
                if (g == 2) { net = ob.first; value = ob.second; return true; }
            }
            return false;
        }
        if (fault->site == S_MACRO || fault->site == S_STEM || fault->site == S_BRANCH) {
            int g = good(site_net);
            if (g == 2) { net = site_net; value = !fault->stuck; return true; }
        }
        if (fault->site == S_MACRO) return false;
        // D-frontier, best observability first
        vector<pair<int, int>> frontier;
        for (int k : cone_nodes) {
            const Node &node = nodes[k];
            bool any_d = false, any_x = false;
            for (size_t i = 0; i < node.in.size(); i++)
                if (input_d(k, i)) { any_d = true; break; }
            if (!any_d) continue;
            for (int o : node.out)
                if (unknown(o)) any_x = true;
            if (!any_x) continue;
            int best = INF;
            for (int o : node.out) best = min(best, cfg->co[o]);
            frontier.push_back({best, k});
        }
        if (frontier.empty()) return false;
        sort(frontier.begin(), frontier.end());
        xpath_epoch++;
        bool any_path = false;
        for (auto &entry : frontier) {
            for (int o : nodes[entry.second].out)
                if (unknown(o) && xpath(o)) { any_path = true; break; }
            if (any_path) break;
        }
        if (!any_path) return false;
        for (auto &entry : frontier) {
            if (propagation_objective(entry.second, net, value)) return true;
        }
        return false;
    }

    // Choose side-input values that carry the difference through a node
    bool propagation_objective(int k, int &net, int &value) {
        const Node &node = nodes[k];
        vector<int> free_inputs;
        for (size_t i = 0; i < node.in.size(); i++)
            if (good(node.in[i]) == 2 && bad(node.in[i]) == 2 && !input_d(k, i)) free_inputs.push_back(i);
        if (free_inputs.empty() || free_inputs.size() > 8) return false;
        W in1[24], in0[24];
        long best_cost = -1;
        int best_input = -1, best_value = 0;
        for (unsigned combo = 0; combo < (1u << free_inputs.size()); combo++) {
            for (size_t i = 0; i < node.in.size(); i++) {
                in1[i] = one[node.in[i]];
                in0[i] = zero[node.in[i]];
            }
            if (fault && fault->site == S_BRANCH && fault->node == k) {
                int i = fault->input;
                if (fault->stuck) { in1[i] |= 2; in0[i] &= ~2ULL; }
                else { in0[i] |= 2; in1[i] &= ~2ULL; }
            }
            long cost = 0;
            int hardest = -1, hardest_cost = -1, hardest_value = 0;
            for (size_t j = 0; j < free_inputs.size(); j++) {
                int i = free_inputs[j];
                int v = combo >> j & 1;
                in1[i] = v ? 3 : 0;
                in0[i] = v ? 0 : 3;
                int c = v ? cfg->cc1[node.in[i]] : cfg->cc0[node.in[i]];
                cost += c;
                if (c > hardest_cost) { hardest_cost = c; hardest = i; hardest_value = v; }
            }
            bool carries = false;
            for (size_t o = 0; o < node.out.size(); o++) {
                W o1, o0;
                run_program(programs[node.program + o], in1, in0, o1, o0);
                int g = (o1 & 1) ? 1 : (o0 & 1) ? 0 : 2, b = (o1 & 2) ? 1 : (o0 & 2) ? 0 : 2;
                if (g != 2 && b != 2 && g != b) carries = true;
            }
            if (carries && cost < INF && (best_cost < 0 || cost < best_cost)) {
                best_cost = cost;
                best_input = hardest;
                best_value = hardest_value;
            }
        }
        if (best_input < 0) return false;
        net = node.in[best_input];
        value = best_value;
        return true;
    }

    // Walk back from an objective to a free source
    bool backtrace(int &net, int &value) {
        for (int guard = 0; guard < 100000; guard++) {
            if (cfg->free_source[net]) return good(net) == 2;
            int k = driver_node[net];
            if (k < 0) return false;
            const Node &node = nodes[k];
            size_t o = 0;
            while (node.out[o] != net) o++;
            long best = -1;
            int choice = -1, choice_value = 0;
            for (auto &cube : program_primes[node.program + o]) {
                if ((int)cube[2] != value) continue;
                bool consistent = true;
                long cost = 0;
                int hardest = -1, hardest_cost = -1, hardest_value = 0;
                for (size_t i = 0; i < node.in.size(); i++) {
                    if (!(cube[0] >> i & 1)) continue;
                    int want = cube[1] >> i & 1;
                    int g = good(node.in[i]);
                    if (g == 2) {
                        int c = want ? cfg->cc1[node.in[i]] : cfg->cc0[node.in[i]];
                        if (c >= INF) { consistent = false; break; }
                        cost += c;
                        if (c > hardest_cost) { hardest_cost = c; hardest = i; hardest_value = want; }
                    } else if (g != want) { consistent = false; break; }
                }
                if (!consistent || hardest < 0) continue;
                if (shuffle && best >= 0 && (shuffle->next() & 1)) continue;
                if (best < 0 || cost < best || shuffle) { best = cost; choice = hardest; choice_value = hardest_value; }
            }
            if (choice < 0) return false;
            net = node.in[choice];
            value = choice_value;
        }
        return false;
    }

    bool objectives_met() const {
        for (auto &ob : objectives)
            if (good(ob.first) != ob.second) return false;
        return true;
    }

    bool objectives_conflict() const {
        for (auto &ob : objectives) {
            int g = good(ob.first);
            if (g != 2 && g != ob.second) return true;
        }
        return false;
    }

    // Run the search; fixed holds source assignments taken as given
    Outcome run(const Fault *target, const vector<pair<int, int>> &goals, const vector<pair<int, int>> &fixed, long limit) {
        undo_to(0);
        fault = target;
        objectives = goals;
        decisions.clear();
        backtracks = 0;
        build_cone();
        // Inject the fault into the baseline
        if (fault && fault->site == S_STEM) {
            record(fault->net);
            inject_stem(fault->net, one[fault->net], zero[fault->net]);
            propagate({fault->net});
        } else if (fault && fault->site == S_BRANCH) {
            propagate({}, fault->node);
        }
        fixed_sources = fixed;
        for (auto &f : fixed) {
            if (!cfg->free_source[f.first]) { undo_to(0); return UNTESTABLE; }
            int g = good(f.first);
            if (g == 2) assign(f.first, f.second);
            else if (g != f.second) { undo_to(0); return UNTESTABLE; }
        }
        while (true) {
            bool conflict = objectives_conflict();
            if (!conflict) {
                bool done = objectives_met() && (!fault || detected());
                if (done) return FOUND;
                int net, value;
                bool ok = objective(net, value) && backtrace(net, value);
                if (ok) {
                    decisions.push_back({net, value, false, trail_net.size()});
                    assign(net, value);
                    continue;
                }
            }
            // Backtrack
            while (!decisions.empty() && decisions.back().flipped) {
                undo_to(decisions.back().trail);
                decisions.pop_back();
            }
            if (decisions.empty()) { undo_to(0); return UNTESTABLE; }
            if (++backtracks > limit) { undo_to(0); return ABORTED; }
            Decision &d = decisions.back();
            undo_to(d.trail);
            d.flipped = true;
            d.value = !d.value;
            assign(d.net, d.value);
        }
    }

    // Source assignments of the last success
    vector<pair<int, int>> fixed_sources;
    vector<pair<int, int>> cube() const {
        vector<pair<int, int>> out = fixed_sources;
        for (auto &d : decisions) out.push_back({d.net, d.value});
        return out;
    }

    void release() { undo_to(0); }
};

// Patterns
struct Pattern {
    int pulses = 1;
    bool chain = false;
    vector<uint8_t> load;            // stored bit per scan flop
    vector<uint8_t> inputs;          // per input port: 0, 1, 2 = unknown
    vector<string> scan_in;          // chain test only: bits shifted per chain
    vector<uint8_t> expect_out;      // per output port, 0 1 2
    vector<uint8_t> expect_state;    // per scan flop, 0 1 2
    int detects = 0;
    string note;
};

static vector<Pattern> patterns;
static int threads = 4;
static long backtrack_limit = 200;
static int random_blocks = 32;
static int max_pulses = 5;
static W seed = 1;
static FILE *log_file = stdout;
static double start_time;

static void say(const char *format, ...) {
    va_list args;
    va_start(args, format);
    char buffer[2048];
    vsnprintf(buffer, sizeof buffer, format, args);
    va_end(args);
    fprintf(log_file, "[%7.1f s] %s\n", now() - start_time, buffer);
    fflush(log_file);
}

template <class F>
static void parallel(int count, F body) {
    atomic<int> next(0);
    vector<thread> pool;
    int workers = max(1, min(threads, count));
    for (int t = 0; t < workers; t++)
        pool.emplace_back([&, t]() {
            while (true) {
                int i = next++;
                if (i >= count) break;
                body(i, t);
            }
        });
    for (auto &th : pool) th.join();
}

static vector<int> representatives() {
    vector<int> out;
    for (size_t i = 0; i < faults.size(); i++)
        if (faults[i].rep == (int)i && faults[i].cls == C_NONE) out.push_back(i);
    return out;
}

// Fill a block from patterns; fixed inputs are taken from the model
static void fill_block(Block &b, const vector<int> &members) {
    b.count = members.size();
    b.state1.assign(scan_flops.size(), 0);
    b.state0.assign(scan_flops.size(), 0);
    b.input1.assign(input_nets.size(), 0);
    b.input0.assign(input_nets.size(), 0);
    for (size_t lane = 0; lane < members.size(); lane++) {
        const Pattern &p = patterns[members[lane]];
        W bit = 1ULL << lane;
        for (size_t f = 0; f < scan_flops.size(); f++) {
            if (p.load[f] == 1) b.state1[f] |= bit;
            else if (p.load[f] == 0) b.state0[f] |= bit;
        }
        for (size_t i = 0; i < input_nets.size(); i++) {
            if (p.inputs[i] == 1) b.input1[i] |= bit;
            else if (p.inputs[i] == 0) b.input0[i] |= bit;
        }
    }
    simulate_block(b);
}

// Fault-simulate single-capture patterns against every open fault
static int fault_simulate(const vector<int> &members, vector<int> &targets, vector<Propagator> &workers) {
    Block b;
    fill_block(b, members);
    W valid = members.size() == 64 ? ALL : ((1ULL << members.size()) - 1);
    vector<int> seen_lane(targets.size(), -1);
    int chunk = 256;
    int chunks = (targets.size() + chunk - 1) / chunk;
    parallel(chunks, [&](int c, int t) {
        for (size_t i = c * chunk; i < min(targets.size(), (size_t)(c + 1) * chunk); i++) {
            W seen = workers[t].detect(faults[targets[i]], b, valid, true);
            if (seen) seen_lane[i] = __builtin_ctzll(seen);
        }
    });
    int found = 0;
    vector<int> remaining;
    for (size_t i = 0; i < targets.size(); i++) {
        if (seen_lane[i] >= 0) {
            Fault &f = faults[targets[i]];
            f.cls = C_DT;
            f.pattern = members[seen_lane[i]];
            patterns[members[seen_lane[i]]].detects++;
            found++;
        } else remaining.push_back(targets[i]);
    }
    targets.swap(remaining);
    return found;
}

static Pattern random_pattern(Rng &rng) {
    Pattern p;
    p.load.resize(scan_flops.size());
    for (auto &v : p.load) v = rng.next() & 1;
    p.inputs.resize(input_nets.size());
    for (size_t i = 0; i < input_nets.size(); i++) {
        int kind = source_kind[input_nets[i]];
        p.inputs[i] = kind == 1 ? (rng.next() & 1) : 2;
    }
    return p;
}

// Chain test: shift 0011 through every chain, then 1100, by fault simulation
static int chain_length() {
    size_t l = 0;
    for (auto &c : chains) l = max(l, c.size());
    return l;
}

// Chain test loads: 0011 with a phase of its own on each chain, then a
// pseudo-random word on each chain, then 0011 again to unload it. Chains that
// shift the same bits side by side would hide a flop that loads its data
// input from a neighbour on another chain.
static const int CHAIN_LOADS = 3;
static int chain_bit(int load, int cycle, int chain) {
    if (load == 1) {
        W z = (W)(chain + 1) * 0x9E3779B97F4A7C15ULL + (W)cycle * 0xBF58476D1CE4E5B9ULL;
        z = (z ^ (z >> 31)) * 0x94D049BB133111EBULL;
        return (z >> 29) & 1;
    }
    return ((cycle + chain) >> 1) & 1;
}

static vector<int> scan_in_index;   // per chain: input port index
static vector<int> scan_out_index;  // per chain: output port index

// Backward cone of a net; in shift mode the data input of a scan flop and the
// functional enable of a clock gate are left out, because scan enable at 1 masks them
static void add_cone(int start, vector<char> &mask, vector<char> &seen, bool shift) {
    vector<int> stack = {start};
    while (!stack.empty()) {
        int x = stack.back();
        stack.pop_back();
        if (x < 0 || seen[x]) continue;
        seen[x] = 1;
        int k = driver_node[x];
        if (k < 0) continue;
        mask[k] = 1;
        int c = nodes[k].cell;
        for (size_t i = 0; i < nodes[k].in.size(); i++) {
            if (shift && c >= 0 && k == ns_node[c] && i == 0) continue;
            if (shift && c >= 0 && types[cells[c].type].kind == K_ICG && i == 0) continue;
            stack.push_back(nodes[k].in[i]);
        }
    }
}

static vector<int> chain_of_flop;  // scan index -> chain

static void set_shift_inputs(vector<W> &input1, vector<W> &input0, int load, int cycle) {
    input1.assign(input_nets.size(), 0);
    input0.assign(input_nets.size(), 0);
    for (size_t i = 0; i < input_nets.size(); i++) {
        int n = input_nets[i];
        if (n == scan_enable_net) input1[i] = ALL;
        else if (input_shift[i] >= 0) (input_shift[i] ? input1 : input0)[i] = ALL;
        else if (source_kind[n] == 1) input0[i] = ALL;
    }
    for (size_t c = 0; c < chains.size(); c++) {
        int v = chain_bit(load, cycle, c);
        input1[scan_in_index[c]] = v ? ALL : 0;
        input0[scan_in_index[c]] = v ? 0 : ALL;
    }
}

static vector<int> ordered(const vector<char> &mask) {
    vector<int> list;
    for (int k : order)
        if (mask[k]) list.push_back(k);
    return list;
}

static void chain_test() {
    int length = chain_length();
    int cycles = CHAIN_LOADS * length;
    chain_of_flop.assign(scan_flops.size(), -1);
    for (size_t c = 0; c < chains.size(); c++)
        for (int cell : chains[c]) chain_of_flop[flop_index[cell]] = c;
    // Shift-path logic: cones of the next states and the scan outputs
    vector<char> shift_mask(nodes.size(), 0), net_seen(net_count, 0);
    for (int c : scan_flops) add_cone(next_net[c], shift_mask, net_seen, true);
    for (int n : output_nets) add_cone(n, shift_mask, net_seen, true);
    vector<char> se_cone(net_count, 0);
    {
        vector<char> scratch(nodes.size(), 0);
        for (int c : scan_flops) add_cone(cells[c].in[1], scratch, se_cone, true);
        for (size_t c = 0; c < cells.size(); c++)
            if (types[cells[c].type].kind == K_ICG && cells[c].clocked) add_cone(cells[c].in[2], scratch, se_cone, true);
    }
    vector<int> shift_list = ordered(shift_mask);
    // Flops behind each clock gate
    vector<vector<int>> behind(cells.size());
    for (int c : scan_flops)
        for (int g : cells[c].gates) behind[g].push_back(flop_index[c]);
    // Good machine, cycle by cycle, for the flops a group does not simulate
    vector<vector<W>> good1(cycles + 1), good0(cycles + 1);
    {
        Sequencer s;
        s.model_macros = false;
        vector<W> input1, input0;
        for (int k = 0; k <= cycles; k++) {
            good1[k].assign((scan_flops.size() + 63) / 64, 0);
            good0[k].assign((scan_flops.size() + 63) / 64, 0);
            for (size_t f = 0; f < scan_flops.size(); f++) {
                if (s.state1[f] & 1) good1[k][f / 64] |= 1ULL << (f % 64);
                if (s.state0[f] & 1) good0[k][f / 64] |= 1ULL << (f % 64);
            }
            if (k == cycles) break;
            set_shift_inputs(input1, input0, k / length, k % length);
            for (size_t i = 0; i < input_nets.size(); i++) {
                s.one[input_nets[i]] = input1[i];
                s.zero[input_nets[i]] = input0[i];
            }
            for (int n = 0; n < net_count; n++)
                if (source_kind[n] == 2 || source_kind[n] == 6) {
                    s.one[n] = fixed_one[n];
                    s.zero[n] = fixed_zero[n];
                }
            for (size_t f = 0; f < scan_flops.size(); f++) {
                s.one[state_net[scan_flops[f]]] = s.state1[f];
                s.zero[state_net[scan_flops[f]]] = s.state0[f];
            }
            s.evaluate_nodes(shift_list);
            s.pulse();
        }
    }
    // Candidates, with the flops that each can disturb
    struct Candidate { int fault; vector<int> flops; bool drops_enable; bool wide; };
    vector<Candidate> candidates;
    for (int i : representatives()) {
        const Fault &f = faults[i];
        Candidate cand{i, {}, false, false};
        int site = -1;
        if (f.site == S_CLOCK) {
            for (int c : f.killed)
                if (flop_index[c] >= 0) cand.flops.push_back(flop_index[c]);
            if (cand.flops.empty()) continue;
        } else if (f.site == S_STEM || f.site == S_BRANCH) {
            int start_node = -1;
            if (f.site == S_STEM) {
                if (!net_seen[f.net]) continue;
                site = f.net;
            } else {
                int c = nodes[f.node].cell;
                bool ns = c >= 0 && f.node == ns_node[c];
                bool en = c >= 0 && types[cells[c].type].kind == K_ICG;
                if (ns && f.input == 0) continue;
                if (en && f.input == 0) continue;
                if (!ns && !en && !shift_mask[f.node]) continue;
                site = nodes[f.node].in[f.input];
                start_node = f.node;
            }
            cand.drops_enable = se_cone[site] && f.stuck == 0;
            // Forward through the shift path
            vector<int> frontier;
            vector<char> visited;
            auto visit_node = [&](int k, int input) {
                int c = nodes[k].cell;
                if (c >= 0 && k == ns_node[c]) { if (input != 0) cand.flops.push_back(flop_index[c]); }
                else if (c >= 0 && types[cells[c].type].kind == K_ICG) { if (input == 1) for (int x : behind[c]) cand.flops.push_back(x); }
                else if (shift_mask[k])
                    for (int o : nodes[k].out) frontier.push_back(o);
            };
            if (start_node >= 0) visit_node(start_node, f.input);
            else frontier.push_back(site);
            vector<int> seen_nets;
            size_t steps = 0;
            while (!frontier.empty() && !cand.wide) {
                int n = frontier.back();
                frontier.pop_back();
                if (++steps > 4000) { cand.wide = true; break; }
                for (int o = 0; o < (int)chains.size(); o++)
                    if (output_nets[scan_out_index[o]] == n) cand.flops.push_back(flop_index[chains[o].back()]);
                for (auto &r : readers[n]) visit_node(r.first, r.second);
            }
            if (cand.flops.size() > 2000) cand.wide = true;
        } else continue;
        sort(cand.flops.begin(), cand.flops.end());
        cand.flops.erase(unique(cand.flops.begin(), cand.flops.end()), cand.flops.end());
        if (cand.flops.empty() && !cand.wide) continue;
        candidates.push_back(cand);
    }
    // Group by the chains they touch
    struct Group { vector<int> members; vector<int> chains; bool enable = false; bool full = false; bool pairs = false; };
    map<pair<vector<int>, int>, vector<int>> by_chains;
    vector<int> wide;
    for (size_t j = 0; j < candidates.size(); j++) {
        auto &cand = candidates[j];
        if (cand.wide) { wide.push_back(j); continue; }
        vector<int> touched;
        for (int x : cand.flops) touched.push_back(chain_of_flop[x]);
        sort(touched.begin(), touched.end());
        touched.erase(unique(touched.begin(), touched.end()), touched.end());
        if (touched.size() > 4) { wide.push_back(j); continue; }
        // A flop without clock, or one that loads its data input, may hold an unknown constant
        bool pairs = faults[cand.fault].site == S_CLOCK || (cand.drops_enable && cand.flops.size() == 1);
        by_chains[{touched, cand.drops_enable + 2 * pairs}].push_back(j);
    }
    vector<Group> groups;
    for (auto &entry : by_chains) {
        bool pairs = entry.first.second >= 2;
        size_t size = pairs ? 31 : 63;
        for (size_t i = 0; i < entry.second.size(); i += size) {
            Group g;
            g.members.assign(entry.second.begin() + i, entry.second.begin() + min(entry.second.size(), i + size));
            g.chains = entry.first.first;
            g.enable = entry.first.second & 1;
            g.pairs = pairs;
            groups.push_back(g);
        }
    }
    vector<int> wide_clock, wide_other;
    for (int j : wide) (faults[candidates[j].fault].site == S_CLOCK ? wide_clock : wide_other).push_back(j);
    for (size_t i = 0; i < wide_other.size(); i += 63) {
        Group g;
        g.members.assign(wide_other.begin() + i, wide_other.begin() + min(wide_other.size(), i + 63));
        g.full = true;
        groups.push_back(g);
    }
    for (size_t i = 0; i < wide_clock.size(); i += 31) {
        Group g;
        g.members.assign(wide_clock.begin() + i, wide_clock.begin() + min(wide_clock.size(), i + 31));
        g.full = true;
        g.pairs = true;
        groups.push_back(g);
    }
    // Flops whose data input comes from a macro read pin, which holds no known value in shift
    vector<int> macro_fed(scan_flops.size(), -1);
    auto fed_by_macro = [&](int x) {
        if (macro_fed[x] >= 0) return macro_fed[x] == 1;
        vector<int> stack = {cells[scan_flops[x]].in[0]};
        set<int> seen;
        bool found = false;
        while (!stack.empty() && !found && seen.size() < 200) {
            int n = stack.back();
            stack.pop_back();
            if (!seen.insert(n).second) continue;
            if (source_kind[n] == 4) found = true;
            else if (driver_node[n] >= 0)
                for (int i : nodes[driver_node[n]].in) stack.push_back(i);
        }
        macro_fed[x] = found;
        return found;
    };
    for (auto &cand : candidates) {
        Fault &f = faults[cand.fault];
        f.shift_only = cand.drops_enable || f.site == S_CLOCK;
        if (cand.drops_enable && !cand.flops.empty()) {
            bool all = true;
            for (int x : cand.flops)
                if (!fed_by_macro(x)) { all = false; break; }
            f.shift_macro = all;
        }
    }
    say("chain test: %zu candidate faults in %zu groups, %zu faults simulated on the whole netlist, %d shift cycles per load",
        candidates.size(), groups.size(), wide.size(), length);
    vector<char> detected(faults.size(), 0);
    parallel(groups.size(), [&](int gi, int) {
        const Group &g = groups[gi];
        Sequencer s;
        // A flop without clock holds an unknown constant: run it from 0 and from 1, and count only both
        for (size_t j = 0; j < g.members.size(); j++) {
            const Fault &f = faults[candidates[g.members[j]].fault];
            if (!g.pairs) {
                s.inject(f, 2ULL << j);
                continue;
            }
            W low = 2ULL << (2 * j), high = 4ULL << (2 * j);
            s.inject(f, low | high);
            for (int x : candidates[g.members[j]].flops) {
                s.state0[x] |= low;
                s.state1[x] |= high;
            }
        }
        vector<W> input1, input0;
        W seen = 0;
        if (g.full) {
            s.model_macros = true;
            for (int k = 0; k < cycles; k++) {
                set_shift_inputs(input1, input0, k / length, k % length);
                s.evaluate(input1, input0, true);
                if (k >= length)
                    for (size_t c = 0; c < chains.size(); c++) {
                        if (k % length >= (int)chains[c].size()) continue;
                        int n = output_nets[scan_out_index[c]];
                        W g1 = (s.one[n] & 1) ? ALL : 0, g0 = (s.zero[n] & 1) ? ALL : 0;
                        seen |= (g1 & s.zero[n]) | (g0 & s.one[n]);
                    }
                s.pulse();
            }
        } else {
            s.model_macros = false;
            vector<char> mask(nodes.size(), 0), seen_nets(net_count, 0);
            vector<int> own;
            for (int c : g.chains)
                for (int cell : chains[c]) {
                    own.push_back(flop_index[cell]);
                    add_cone(next_net[cell], mask, seen_nets, true);
                }
            for (int c : g.chains) add_cone(output_nets[scan_out_index[c]], mask, seen_nets, true);
            if (g.enable) {
                vector<char> data_seen(net_count, 0);
                for (int j : g.members)
                    for (int x : candidates[j].flops) {
                        int cell = scan_flops[x];
                        add_cone(cells[cell].in[0], mask, data_seen, false);
                        for (int gate : cells[cell].gates) add_cone(cells[gate].in[1], mask, data_seen, false);
                    }
            }
            vector<int> list = ordered(mask);
            vector<char> is_own(scan_flops.size(), 0);
            for (int x : own) is_own[x] = 1;
            vector<int> external;
            vector<char> ext_seen(scan_flops.size(), 0);
            for (int k : list)
                for (int i : nodes[k].in) {
                    int cell = flop_of_state[i];
                    if (cell >= 0 && flop_index[cell] >= 0 && !is_own[flop_index[cell]] && !ext_seen[flop_index[cell]]) {
                        ext_seen[flop_index[cell]] = 1;
                        external.push_back(flop_index[cell]);
                    }
                }
            for (int n = 0; n < net_count; n++)
                if (source_kind[n] == 2 || source_kind[n] == 6 || source_kind[n] == 7) {
                    s.one[n] = fixed_one[n];
                    s.zero[n] = fixed_zero[n];
                }
            for (int k = 0; k < cycles; k++) {
                set_shift_inputs(input1, input0, k / length, k % length);
                for (size_t i = 0; i < input_nets.size(); i++) {
                    s.one[input_nets[i]] = input1[i];
                    s.zero[input_nets[i]] = input0[i];
                }
                for (int x : own) {
                    s.one[state_net[scan_flops[x]]] = s.state1[x];
                    s.zero[state_net[scan_flops[x]]] = s.state0[x];
                }
                for (int x : external) {
                    s.one[state_net[scan_flops[x]]] = (good1[k][x / 64] >> (x % 64) & 1) ? ALL : 0;
                    s.zero[state_net[scan_flops[x]]] = (good0[k][x / 64] >> (x % 64) & 1) ? ALL : 0;
                }
                s.evaluate_nodes(list);
                if (k >= length)
                    for (int c : g.chains) {
                        if (k % length >= (int)chains[c].size()) continue;
                        int n = output_nets[scan_out_index[c]];
                        W g1 = (s.one[n] & 1) ? ALL : 0, g0 = (s.zero[n] & 1) ? ALL : 0;
                        seen |= (g1 & s.zero[n]) | (g0 & s.one[n]);
                    }
                for (int x : own) {
                    int cell = scan_flops[x];
                    W keep = s.kill[cell];
                    int n = next_net[cell];
                    W n1 = (s.one[n] & ~keep) | (s.state1[x] & keep), n0 = (s.zero[n] & ~keep) | (s.state0[x] & keep);
                    s.state1[x] = n1;
                    s.state0[x] = n0;
                }
            }
        }
        for (size_t j = 0; j < g.members.size(); j++) {
            bool hit = g.pairs ? ((seen >> (2 * j + 1)) & 3) == 3 : ((seen >> (j + 1)) & 1);
            if (hit) detected[candidates[g.members[j]].fault] = 1;
        }
    });
    int found = 0;
    for (size_t i = 0; i < faults.size(); i++)
        if (detected[i]) {
            faults[i].cls = C_DI;
            faults[i].pattern = 0;
            found++;
        }
    for (int load = 0; load < CHAIN_LOADS; load++) {
        Pattern p;
        p.chain = true;
        p.pulses = 0;
        p.load.resize(scan_flops.size());
        int k = (load + 1) * length;
        for (size_t f = 0; f < scan_flops.size(); f++) {
            W bit = 1ULL << (f % 64);
            p.load[f] = (good1[k][f / 64] & bit) ? 1 : (good0[k][f / 64] & bit) ? 0 : 2;
            if (p.load[f] == 2) fail("chain test leaves a scan flop unknown after its load");
        }
        p.inputs.assign(input_nets.size(), 2);
        for (size_t c = 0; c < chains.size(); c++) {
            string bits;
            for (int cycle = 0; cycle < length; cycle++) bits += char('0' + chain_bit(load, cycle, c));
            p.scan_in.push_back(bits);
        }
        p.detects = load == 0 ? found : 0;
        p.note = load == 0 ? "chain test" : load == 1 ? "chain test, random load" : "chain test, unload";
        patterns.push_back(p);
    }
    say("chain test: %d faults detected (DI)", found);
}

// Merge a cube into the first pattern that takes it
static bool merge_cube(Pattern &p, const vector<pair<int, int>> &cube) {
    for (auto &a : cube) {
        int n = a.first;
        int f = flop_of_state[n];
        if (f >= 0 && flop_index[f] >= 0) {
            uint8_t &slot = p.load[flop_index[f]];
            if (slot != 2 && slot != a.second) return false;
        } else {
            auto it = find(input_nets.begin(), input_nets.end(), n);
            if (it == input_nets.end()) return false;
            uint8_t &slot = p.inputs[it - input_nets.begin()];
            if (slot != 2 && slot != a.second) return false;
        }
    }
    for (auto &a : cube) {
        int n = a.first;
        int f = flop_of_state[n];
        if (f >= 0 && flop_index[f] >= 0) p.load[flop_index[f]] = a.second;
        else p.inputs[find(input_nets.begin(), input_nets.end(), n) - input_nets.begin()] = a.second;
    }
    return true;
}

static Pattern empty_pattern() {
    Pattern p;
    p.load.assign(scan_flops.size(), 2);
    p.inputs.assign(input_nets.size(), 2);
    return p;
}

static void random_fill(Pattern &p, Rng &rng) {
    for (auto &v : p.load)
        if (v == 2) v = rng.next() & 1;
    for (size_t i = 0; i < input_nets.size(); i++)
        if (source_kind[input_nets[i]] == 1 && p.inputs[i] == 2) p.inputs[i] = rng.next() & 1;
}

// Deterministic patterns for the faults that random patterns left
static void deterministic(vector<int> &targets, vector<Propagator> &workers, vector<int> &untestable, Rng &rng) {
    vector<Search> searches;
    for (int t = 0; t < threads; t++) searches.emplace_back(&configs[R_NORMAL]);
    size_t position = 0;
    int rounds = 0;
    long aborted_total = 0;
    vector<char> tried(faults.size(), 0);
    long limit = backtrack_limit;
    bool second_pass = false;
    while (true) {
        // Next targets not yet tried
        vector<int> batch;
        for (int i : targets) {
            if (tried[i]) continue;
            batch.push_back(i);
            if ((int)batch.size() >= 64 * 4) break;
        }
        if (batch.empty()) {
            // Try the aborted ones once more with a larger limit
            if (second_pass || targets.empty()) break;
            second_pass = true;
            limit = backtrack_limit * 20;
            fill(tried.begin(), tried.end(), 0);
            say("deterministic: %zu aborted faults again, with %ld backtracks", targets.size(), limit);
            continue;
        }
        vector<Outcome> outcome(batch.size());
        vector<vector<pair<int, int>>> cubes(batch.size());
        parallel(batch.size(), [&](int j, int t) {
            Search &s = searches[t];
            outcome[j] = s.run(&faults[batch[j]], {}, {}, limit);
            if (outcome[j] == FOUND) cubes[j] = s.cube();
            s.release();
        });
        vector<Pattern> built;
        for (size_t j = 0; j < batch.size(); j++) {
            tried[batch[j]] = 1;
            if (outcome[j] == UNTESTABLE) {
                untestable.push_back(batch[j]);
                continue;
            }
            if (outcome[j] == ABORTED) {
                aborted_total++;
                continue;
            }
            bool placed = false;
            for (auto &p : built)
                if (merge_cube(p, cubes[j])) { placed = true; break; }
            if (!placed) {
                built.push_back(empty_pattern());
                merge_cube(built.back(), cubes[j]);
            }
        }
        // Drop the untestable ones from the open list
        {
            vector<char> gone(faults.size(), 0);
            for (int i : untestable) gone[i] = 1;
            vector<int> keep;
            for (int i : targets)
                if (!gone[i]) keep.push_back(i);
            targets.swap(keep);
        }
        int found = 0;
        for (size_t start = 0; start < built.size(); start += 64) {
            vector<int> members;
            for (size_t j = start; j < min(built.size(), start + 64); j++) {
                random_fill(built[j], rng);
                built[j].note = "deterministic";
                patterns.push_back(built[j]);
                members.push_back(patterns.size() - 1);
            }
            found += fault_simulate(members, targets, workers);
        }
        rounds++;
        position += batch.size();
        if (rounds % 10 == 0 || batch.size() < 256)
            say("deterministic: round %d, %zu tried, %d detected, %zu open, %zu untestable so far, %ld aborted", rounds, batch.size(), found, targets.size(), untestable.size(), aborted_total);
    }
}

// Proof of redundancy with an SMT solver
static string solver = "z3";
static int proof_seconds = 20;

static string smt_expression(const vector<int> &program, const vector<string> &inputs) {
    vector<string> stack;
    for (int token : program) {
        if (token >= 0) stack.push_back(inputs[token]);
        else if (token == T_NOT) stack.back() = "(not " + stack.back() + ")";
        else if (token == T_C0) stack.push_back("false");
        else if (token == T_C1) stack.push_back("true");
        else {
            string b = stack.back();
            stack.pop_back();
            string a = stack.back();
            stack.pop_back();
            stack.push_back(string(token == T_AND ? "(and " : token == T_OR ? "(or " : "(xor ") + a + " " + b + ")");
        }
    }
    return stack[0];
}

// 1: proven redundant, 0: a test exists, -1: undecided
static int prove_redundant(const Fault &f, const string &folder, int index) {
    const Config &c = configs[R_ALL];
    // Forward cone of the fault
    vector<char> forward(nodes.size(), 0), fanin(nodes.size(), 0);
    vector<int> stack, cone;
    int site = -1;
    if (f.site == S_STEM) {
        site = f.net;
        for (auto &r : readers[f.net]) stack.push_back(r.first);
    } else if (f.site == S_BRANCH) stack.push_back(f.node);
    else return -1;
    while (!stack.empty()) {
        int k = stack.back();
        stack.pop_back();
        if (forward[k]) continue;
        forward[k] = 1;
        for (int o : nodes[k].out)
            for (auto &r : readers[o]) stack.push_back(r.first);
    }
    // Every node that feeds the cone
    vector<int> nets;
    for (size_t k = 0; k < nodes.size(); k++)
        if (forward[k]) stack.push_back(k);
    if (site >= 0 && driver_node[site] >= 0) stack.push_back(driver_node[site]);
    while (!stack.empty()) {
        int k = stack.back();
        stack.pop_back();
        if (fanin[k]) continue;
        fanin[k] = 1;
        for (int i : nodes[k].in)
            if (driver_node[i] >= 0) stack.push_back(driver_node[i]);
    }
    string name = folder + "/proofs/fault_" + to_string(index) + ".smt2";
    FILE *out = fopen(name.c_str(), "w");
    if (!out) return -1;
    fprintf(out, "(set-logic QF_UF)\n");
    vector<char> declared(net_count, 0);
    auto good_name = [&](int n) -> string {
        if (!c.free_source[n] && source_kind[n]) return (c.base_one[n] & 1) ? "true" : (c.base_zero[n] & 1) ? "false" : "";
        return "g" + to_string(n);
    };
    auto declare_source = [&](int n) {
        if (declared[n] || driver_node[n] >= 0) return;
        declared[n] = 1;
        if (c.free_source[n]) fprintf(out, "(declare-const g%d Bool)\n", n);
    };
    bool unknown_source = false;
    for (int k : order)
        if (fanin[k])
            for (int i : nodes[k].in) {
                declare_source(i);
                if (driver_node[i] < 0 && good_name(i).empty()) unknown_source = true;
            }
    if (unknown_source) {
        fclose(out);
        return -1;
    }
    for (int k : order) {
        if (!fanin[k]) continue;
        vector<string> inputs;
        for (int i : nodes[k].in) inputs.push_back(good_name(i));
        for (size_t o = 0; o < nodes[k].out.size(); o++)
            fprintf(out, "(define-fun g%d () Bool %s)\n", nodes[k].out[o], smt_expression(programs[nodes[k].program + o], inputs).c_str());
    }
    // Faulty copy of the forward cone
    vector<char> faulty(net_count, 0);
    auto bad_name = [&](int n) { return faulty[n] ? "b" + to_string(n) : good_name(n); };
    if (site >= 0) {
        faulty[site] = 1;
        fprintf(out, "(define-fun b%d () Bool %s)\n", site, f.stuck ? "true" : "false");
    }
    vector<string> differences;
    if (site >= 0 && c.observe[site]) differences.push_back("(not (= g" + to_string(site) + " b" + to_string(site) + "))");
    for (int k : order) {
        if (!forward[k]) continue;
        vector<string> inputs;
        for (size_t i = 0; i < nodes[k].in.size(); i++) {
            if (f.site == S_BRANCH && k == f.node && (int)i == f.input) inputs.push_back(f.stuck ? "true" : "false");
            else inputs.push_back(bad_name(nodes[k].in[i]));
        }
        for (size_t o = 0; o < nodes[k].out.size(); o++) {
            int n = nodes[k].out[o];
            if (n == site) continue;
            faulty[n] = 1;
            fprintf(out, "(define-fun b%d () Bool %s)\n", n, smt_expression(programs[nodes[k].program + o], inputs).c_str());
            if (c.observe[n]) differences.push_back("(not (= g" + to_string(n) + " b" + to_string(n) + "))");
        }
    }
    if (differences.empty()) fprintf(out, "(assert false)\n");
    else {
        fprintf(out, "(assert (or");
        for (auto &d : differences) fprintf(out, " %s", d.c_str());
        fprintf(out, "))\n");
    }
    fprintf(out, "(check-sat)\n");
    fclose(out);
    string command = solver + " -smt2 -T:" + to_string(proof_seconds) + " " + name + " 2>&1";
    FILE *pipe = popen(command.c_str(), "r");
    if (!pipe) return -1;
    char line[256];
    string answer;
    while (fgets(line, sizeof line, pipe)) answer += line;
    int status = pclose(pipe);
    if (answer.rfind("unsat", 0) == 0 && status == 0) {
        remove(name.c_str());
        return 1;
    }
    if (answer.rfind("sat", 0) == 0) return 0;
    return -1;
}

// Faults that scan_en reaches: their proof holds scan_en at 0, so it proves nothing about shift
static vector<char> scan_enable_cone;
static bool in_scan_enable_cone(const Fault &f) {
    if (scan_enable_cone.empty()) {
        scan_enable_cone.assign(net_count, 0);
        vector<int> stack = {scan_enable_net};
        while (!stack.empty()) {
            int n = stack.back();
            stack.pop_back();
            if (n < 0 || scan_enable_cone[n]) continue;
            scan_enable_cone[n] = 1;
            for (auto &r : readers[n])
                for (int o : nodes[r.first].out) stack.push_back(o);
        }
    }
    if (f.site == S_STEM) return scan_enable_cone[f.net];
    if (f.site == S_BRANCH) return scan_enable_cone[nodes[f.node].in[f.input]];
    return false;
}

// Classes of the faults that the search found untestable
static void classify_untestable(const vector<int> &untestable, const string &folder) {
    vector<Search> searches;
    for (int t = 0; t < threads; t++) searches.emplace_back(&configs[R_ALL]);
    vector<int> result(untestable.size(), 0);
    // 0 RE candidate, 1 AU, 2 ND aborted
    parallel(untestable.size(), [&](int j, int t) {
        Fault &f = faults[untestable[j]];
        Search &s = searches[t];
        s.set_config(&configs[R_ALL]);
        Outcome all = s.run(&f, {}, {}, backtrack_limit * 5);
        s.release();
        if (all == ABORTED) {
            result[j] = 2;
            return;
        }
        if (all == FOUND) {
            result[j] = 1;
            f.cause = A_MACRO;
            for (int relax : {R_HELD, R_MACRO, R_NONSCAN}) {
                s.set_config(&configs[relax]);
                Outcome one = s.run(&f, {}, {}, backtrack_limit);
                s.release();
                if (one == FOUND) {
                    f.cause = relax == R_HELD ? A_HELD : relax == R_MACRO ? A_MACRO : A_NONSCAN;
                    break;
                }
            }
            return;
        }
        result[j] = 0;
    });
    vector<int> candidates;
    for (size_t j = 0; j < untestable.size(); j++) {
        Fault &f = faults[untestable[j]];
        bool macro_clock = f.site == S_CLOCK;
        for (int c : f.killed)
            if (macro_of_cell[c] < 0) macro_clock = false;
        if (macro_clock) { f.cls = C_AU; f.cause = A_MACRO; }
        else if (f.site == S_CLOCK) { f.cls = C_ND; f.cause = A_CLOCK; }
        else if (f.shift_only && f.shift_macro) { f.cls = C_AU; f.cause = A_MACRO; }
        else if (f.shift_only) { f.cls = C_ND; f.cause = A_SHIFT; }
        else if (result[j] == 0 && in_scan_enable_cone(f)) { f.cls = C_AU; f.cause = A_SCAN_ENABLE; }
        else if (result[j] == 1) f.cls = C_AU;
        else if (result[j] == 2) { f.cls = C_ND; f.cause = A_ABORT; }
        else candidates.push_back(untestable[j]);
    }
    say("untestable: %zu faults, %zu need a proof of redundancy", untestable.size(), candidates.size());
    string proofs = folder + "/proofs";
    if (system(("mkdir -p '" + proofs + "'").c_str()) != 0) fail("cannot make " + proofs);
    vector<int> proof(candidates.size(), -1);
    parallel(candidates.size(), [&](int j, int) { proof[j] = prove_redundant(faults[candidates[j]], folder, j); });
    int proven = 0, refuted = 0, open = 0;
    for (size_t j = 0; j < candidates.size(); j++) {
        Fault &f = faults[candidates[j]];
        if (proof[j] == 1) { f.cls = C_RE; proven++; }
        else { f.cls = C_ND; f.cause = A_PROOF; proof[j] == 0 ? refuted++ : open++; }
    }
    say("redundancy: %d proven, %d refuted by the solver, %d undecided", proven, refuted, open);
}

// Good machine of up to 64 patterns with the same pulse count
static void expected_responses(const vector<int> &members) {
    Sequencer s;
    s.reset_memory();
    int pulses = patterns[members[0]].pulses;
    vector<W> input1(input_nets.size(), 0), input0(input_nets.size(), 0);
    for (size_t lane = 0; lane < members.size(); lane++) {
        const Pattern &p = patterns[members[lane]];
        W bit = 1ULL << lane;
        for (size_t f = 0; f < scan_flops.size(); f++) {
            if (p.load[f] == 1) s.state1[f] |= bit;
            else if (p.load[f] == 0) s.state0[f] |= bit;
        }
        for (size_t i = 0; i < input_nets.size(); i++) {
            if (p.inputs[i] == 1) input1[i] |= bit;
            else if (p.inputs[i] == 0) input0[i] |= bit;
        }
    }
    for (int k = 0; k < pulses; k++) {
        s.evaluate(input1, input0, false);
        if (k == 0)
            for (size_t lane = 0; lane < members.size(); lane++) {
                Pattern &p = patterns[members[lane]];
                p.expect_out.resize(output_nets.size());
                for (size_t o = 0; o < output_nets.size(); o++) {
                    int n = output_nets[o];
                    p.expect_out[o] = (s.one[n] >> lane & 1) ? 1 : (s.zero[n] >> lane & 1) ? 0 : 2;
                }
            }
        s.pulse();
    }
    for (size_t lane = 0; lane < members.size(); lane++) {
        Pattern &p = patterns[members[lane]];
        p.expect_state.resize(scan_flops.size());
        for (size_t f = 0; f < scan_flops.size(); f++)
            p.expect_state[f] = (s.state1[f] >> lane & 1) ? 1 : (s.state0[f] >> lane & 1) ? 0 : 2;
    }
}

// Several-pulse fault simulation: lane 0 good, lanes 1 to 63 faulty
static int sequential_fault_simulate(int pattern_index, vector<int> &targets) {
    const Pattern &p = patterns[pattern_index];
    vector<W> input1(input_nets.size(), 0), input0(input_nets.size(), 0);
    for (size_t i = 0; i < input_nets.size(); i++) {
        if (p.inputs[i] == 1) input1[i] = ALL;
        else if (p.inputs[i] == 0) input0[i] = ALL;
    }
    int groups = (targets.size() + 62) / 63;
    vector<char> hit(targets.size(), 0);
    parallel(groups, [&](int g, int) {
        Sequencer s;
        s.reset_memory();
        size_t first = g * 63, last = min(targets.size(), first + 63);
        for (size_t j = first; j < last; j++) s.inject(faults[targets[j]], 2ULL << (j - first));
        for (size_t f = 0; f < scan_flops.size(); f++) {
            if (p.load[f] == 1) s.state1[f] = ALL;
            else if (p.load[f] == 0) s.state0[f] = ALL;
        }
        W seen = 0;
        for (int k = 0; k < p.pulses; k++) {
            s.evaluate(input1, input0, false);
            if (k == 0)
                for (int n : output_nets) {
                    W g1 = (s.one[n] & 1) ? ALL : 0, g0 = (s.zero[n] & 1) ? ALL : 0;
                    seen |= (g1 & s.zero[n]) | (g0 & s.one[n]);
                }
            s.pulse();
        }
        for (size_t f = 0; f < scan_flops.size(); f++) {
            W g1 = (s.state1[f] & 1) ? ALL : 0, g0 = (s.state0[f] & 1) ? ALL : 0;
            seen |= (g1 & s.state0[f]) | (g0 & s.state1[f]);
        }
        for (size_t j = first; j < last; j++)
            if (seen >> (j - first + 1) & 1) hit[j] = 1;
    });
    int found = 0;
    vector<int> remaining;
    for (size_t j = 0; j < targets.size(); j++) {
        if (hit[j]) {
            faults[targets[j]].cls = C_DT;
            faults[targets[j]].cause = A_NONE;
            faults[targets[j]].pattern = pattern_index;
            found++;
        } else remaining.push_back(targets[j]);
    }
    targets.swap(remaining);
    patterns[pattern_index].detects += found;
    return found;
}

// Macro operations frame by frame, justified backwards from the last
struct Operation { int enable, write, address; };
static map<pair<int, int>, int> sequence_failures;

static bool justify_sequence(Search &s, const Macro &m, const vector<Operation> &ops, Pattern &out) {
    vector<pair<int, int>> fixed_inputs, required;
    for (int k = (int)ops.size() - 1; k >= 0; k--) {
        vector<pair<int, int>> goals;
        const Operation &op = ops[k];
        if (op.enable >= 0) goals.push_back({m.enable, op.enable});
        if (op.write >= 0) goals.push_back({m.write, op.write});
        if (op.address >= 0)
            for (size_t a = 0; a < m.address.size(); a++) goals.push_back({m.address[a], op.address >> a & 1});
        for (auto &r : required) {
            int cell = flop_of_state[r.first];
            goals.push_back({next_net[cell], r.second});
        }
        Outcome o = s.run(nullptr, goals, fixed_inputs, backtrack_limit * 10);
        if (o != FOUND) {
            s.release();
            sequence_failures[{(int)ops.size() * 10 + k, o}]++;
            return false;
        }
        vector<pair<int, int>> cube = s.cube();
        s.release();
        required.clear();
        for (auto &a : cube) {
            if (flop_of_state[a.first] >= 0) required.push_back(a);
            else if (find(fixed_inputs.begin(), fixed_inputs.end(), a) == fixed_inputs.end()) fixed_inputs.push_back(a);
        }
    }
    out = empty_pattern();
    vector<pair<int, int>> first = required;
    first.insert(first.end(), fixed_inputs.begin(), fixed_inputs.end());
    return merge_cube(out, first);
}

static void ram_sequential(vector<int> &targets, Rng &rng, int rounds) {
    if (macros.empty() || max_pulses < 3) return;
    Search s(&configs[R_NORMAL]);
    for (int round = 0; round < rounds && !targets.empty(); round++) {
        int found_round = 0, made = 0, failed = 0;
        for (size_t mi = 0; mi < macros.size() && !targets.empty(); mi++) {
            const Macro &m = macros[mi];
            int words = m.words, bits = m.address.size();
            vector<vector<Operation>> plans;
            int a = rng.below(words);
            plans.push_back({{1, 1, a}, {1, 0, a}});
            if (max_pulses >= 4) {
                for (int b = 0; b < bits; b++) {
                    int x = rng.below(words), y = x ^ (1 << b);
                    if (y >= words) continue;
                    plans.push_back({{1, 1, x}, {1, 1, y}, {1, 0, x}});
                }
                int w = rng.below(words);
                plans.push_back({{1, 1, w}, {1, 0, w}, {1, 0, w}});
                plans.push_back({{1, 1, w}, {0, 1, w}, {1, 0, w}});
            }
            for (auto &plan : plans) {
                Pattern p;
                if (!justify_sequence(s, m, plan, p)) { failed++; continue; }
                random_fill(p, rng);
                p.pulses = plan.size() + 1;
                p.note = "macro " + to_string(mi) + " sequence of " + to_string(p.pulses) + " pulses";
                patterns.push_back(p);
                made++;
                found_round += sequential_fault_simulate(patterns.size() - 1, targets);
            }
        }
        say("macro sequences: round %d, %d patterns, %d sequences not justified, %d faults detected, %zu open", round + 1, made, failed, found_round, targets.size());
        for (auto &entry : sequence_failures)
            say("  sequences of %d operations failing at operation %d: %d %s", entry.first.first / 10, entry.first.first % 10 + 1, entry.second, entry.first.second == UNTESTABLE ? "impossible" : "aborted");
        sequence_failures.clear();
        if (found_round == 0) break;
    }
}

// Sequences aimed at one fault: its difference is written into a macro at
// the first pulse, read back at the second and captured at the third
static void targeted_sequences(vector<int> &targets, Rng &rng) {
    if (macros.empty() || max_pulses < 3 || targets.empty()) return;
    // Macros whose inputs each net reaches
    vector<vector<char>> reaches(macros.size(), vector<char>(net_count, 0));
    for (size_t m = 0; m < macros.size(); m++) {
        vector<int> stack = {macros[m].enable, macros[m].write};
        for (int n : macros[m].address) stack.push_back(n);
        for (int n : macros[m].data) stack.push_back(n);
        while (!stack.empty()) {
            int n = stack.back();
            stack.pop_back();
            if (reaches[m][n]) continue;
            reaches[m][n] = 1;
            if (driver_node[n] >= 0)
                for (int i : nodes[driver_node[n]].in) stack.push_back(i);
        }
    }
    auto macro_of_fault = [&](const Fault &f) -> int {
        int net = f.site == S_STEM ? f.net : f.site == S_BRANCH ? nodes[f.node].out[0] : f.site == S_MACRO ? cells[f.cell].in[f.input] : -1;
        if (f.site == S_MACRO) return f.macro;
        if (net < 0) return -1;
        for (size_t m = 0; m < macros.size(); m++)
            if (reaches[m][net]) return m;
        return -1;
    };
    vector<int> target_macro(faults.size(), -1);
    for (int i : targets) target_macro[i] = macro_of_fault(faults[i]);
    // Read cubes: the second pulse reads the address that the first wrote
    struct Read { int address; vector<pair<int, int>> state, inputs; };
    vector<vector<Read>> reads(macros.size());
    {
        Search s(&configs[R_NORMAL]);
        Rng choices(rng.next());
        for (size_t m = 0; m < macros.size(); m++)
            for (int attempt = 0; attempt < 32 && reads[m].size() < 8; attempt++) {
                s.shuffle = attempt ? &choices : nullptr;
                int address = rng.below(macros[m].words);
                vector<pair<int, int>> goals = {{macros[m].enable, 1}, {macros[m].write, 0}};
                for (size_t a = 0; a < macros[m].address.size(); a++) goals.push_back({macros[m].address[a], address >> a & 1});
                if (s.run(nullptr, goals, {}, backtrack_limit * 10) == FOUND) {
                    Read r;
                    r.address = address;
                    for (auto &x : s.cube()) (flop_of_state[x.first] >= 0 ? r.state : r.inputs).push_back(x);
                    reads[m].push_back(r);
                }
                s.release();
            }
    }
    vector<Search> searches;
    for (int t = 0; t < threads; t++) searches.emplace_back(&configs[R_SEQUENCE]);
    vector<char> tried(faults.size(), 0);
    int made = 0, total = 0, rounds = 0;
    long outcomes[3] = {0, 0, 0};
    while (true) {
        vector<int> batch;
        for (int i : targets)
            if (!tried[i] && faults[i].cls != C_DT && target_macro[i] >= 0 && !reads[target_macro[i]].empty()) {
                batch.push_back(i);
                if ((int)batch.size() >= 64) break;
            }
        if (batch.empty()) break;
        vector<vector<pair<int, int>>> cubes(batch.size());
        vector<int> outcome(batch.size(), UNTESTABLE);
        vector<W> seeds(batch.size());
        for (auto &x : seeds) x = rng.next();
        parallel(batch.size(), [&](int j, int t) {
            int i = batch[j];
            int m = target_macro[i];
            Search &s = searches[t];
            for (size_t attempt = 0; attempt < min<size_t>(3, reads[m].size()); attempt++) {
                const Read &r = reads[m][(seeds[j] + attempt) % reads[m].size()];
                vector<pair<int, int>> goals = {{macros[m].enable, 1}, {macros[m].write, 1}};
                for (size_t a = 0; a < macros[m].address.size(); a++) goals.push_back({macros[m].address[a], r.address >> a & 1});
                for (auto &x : r.state) goals.push_back({next_net[flop_of_state[x.first]], x.second});
                Outcome o = s.run(&faults[i], goals, r.inputs, backtrack_limit * 10);
                if (o == FOUND) cubes[j] = s.cube();
                s.release();
                if (o == FOUND || o == ABORTED) outcome[j] = o;
                if (o == FOUND) break;
            }
        });
        // Merge the cubes of a batch into as few patterns as they allow
        vector<Pattern> built;
        vector<vector<char>> built_macros;
        for (size_t j = 0; j < batch.size(); j++) {
            tried[batch[j]] = 1;
            outcomes[outcome[j]]++;
            if (outcome[j] != FOUND) continue;
            bool placed = false;
            for (size_t b = 0; b < built.size() && !placed; b++)
                if (merge_cube(built[b], cubes[j])) {
                    placed = true;
                    built_macros[b][target_macro[batch[j]]] = 1;
                }
            if (!placed) {
                built.push_back(empty_pattern());
                merge_cube(built.back(), cubes[j]);
                built_macros.push_back(vector<char>(macros.size(), 0));
                built_macros.back()[target_macro[batch[j]]] = 1;
            }
        }
        for (size_t b = 0; b < built.size(); b++) {
            Pattern &p = built[b];
            random_fill(p, rng);
            p.pulses = 3;
            p.note = "macro write, read and capture";
            patterns.push_back(p);
            // Simulate the faults of the macros that the pattern writes
            vector<int> local, rest;
            for (int i : targets)
                (target_macro[i] >= 0 && built_macros[b][target_macro[i]] ? local : rest).push_back(i);
            int found = sequential_fault_simulate(patterns.size() - 1, local);
            local.insert(local.end(), rest.begin(), rest.end());
            targets.swap(local);
            total += found;
            made++;
        }
        if (++rounds % 10 == 0) say("aimed sequences: %d patterns, %d faults detected, %zu open", made, total, targets.size());
    }
    say("aimed sequences: searches found %ld, proved %ld impossible, aborted %ld", outcomes[FOUND], outcomes[UNTESTABLE], outcomes[ABORTED]);
    say("aimed sequences: %d patterns, %d faults detected, %zu open", made, total, targets.size());
}

static void write_outputs(const string &folder) {
    // Keep the chain test and every pattern that detects a fault first
    vector<int> number(patterns.size(), -1);
    vector<int> kept;
    int next_capture = 1;
    for (size_t i = 0; i < patterns.size(); i++) {
        if (patterns[i].chain) { number[i] = 0; kept.push_back(i); }
        else if (patterns[i].detects > 0) { number[i] = next_capture++; kept.push_back(i); }
    }
    // Expected responses, grouped by pulse count
    map<int, vector<int>> by_pulses;
    for (int i : kept)
        if (!patterns[i].chain) by_pulses[patterns[i].pulses].push_back(i);
    vector<vector<int>> groups;
    for (auto &entry : by_pulses)
        for (size_t j = 0; j < entry.second.size(); j += 64)
            groups.push_back(vector<int>(entry.second.begin() + j, entry.second.begin() + min(entry.second.size(), j + 64)));
    parallel(groups.size(), [&](int g, int) { expected_responses(groups[g]); });
    for (int i : kept)
        if (patterns[i].chain) {
            patterns[i].expect_state = patterns[i].load;
            patterns[i].expect_out.assign(output_nets.size(), 2);
        }
    FILE *out = fopen((folder + "/patterns.txt").c_str(), "w");
    if (!out) fail("cannot write patterns");
    fprintf(out, "patterns %zu flops %zu inputs %zu outputs %zu chains %zu length %d\n", kept.size(), scan_flops.size(), input_nets.size(), output_nets.size(), chains.size(), chain_length());
    auto text = [](const vector<uint8_t> &v) {
        string s;
        for (auto x : v) s += x == 2 ? 'X' : char('0' + x);
        return s;
    };
    for (int i : kept) {
        const Pattern &p = patterns[i];
        fprintf(out, "pattern %d %s %d %d %s\n", number[i], p.chain ? "chain" : "capture", p.pulses, p.detects, p.note.c_str());
        fprintf(out, "load %s\n", text(p.load).c_str());
        if (p.chain)
            for (auto &bits : p.scan_in) fprintf(out, "scan_in %s\n", bits.c_str());
        fprintf(out, "inputs %s\n", text(p.inputs).c_str());
        fprintf(out, "outputs %s\n", text(p.expect_out).c_str());
        fprintf(out, "state %s\n", text(p.expect_state).c_str());
    }
    fclose(out);
    out = fopen((folder + "/faults.txt").c_str(), "w");
    for (auto &f : faults) {
        const Fault &r = faults[f.rep];
        int cls = f.cls != C_NONE && f.rep != &f - &faults[0] ? f.cls : r.cls;
        int cause = f.cls != C_NONE && f.rep != &f - &faults[0] ? f.cause : r.cause;
        int pattern = r.pattern >= 0 ? number[r.pattern] : -1;
        if (f.cls == C_TI || f.cls == C_UU || (f.cls == C_AU && f.site == S_NONE)) { cls = f.cls; cause = f.cause; pattern = -1; }
        if (cls == C_NONE) { cls = C_ND; cause = A_ABORT; }
        if (cls == C_DI) pattern = 0;
        fprintf(out, "%s %s %d\n", class_name[cls], cause_name[cause], pattern);
    }
    fclose(out);
}

static void apply_mode(const string &file, const string &folder) {
    ifstream in(file);
    if (!in) fail("cannot read " + file);
    string word, load, inputs;
    int pulses;
    in >> word >> load >> word >> inputs >> word >> pulses;
    if (load.size() != scan_flops.size() || inputs.size() != input_nets.size()) fail("apply: wrong vector lengths");
    Pattern p = empty_pattern();
    for (size_t f = 0; f < load.size(); f++) p.load[f] = load[f] == 'X' ? 2 : load[f] - '0';
    for (size_t i = 0; i < inputs.size(); i++) p.inputs[i] = inputs[i] == 'X' ? 2 : inputs[i] - '0';
    p.pulses = pulses;
    patterns.push_back(p);
    if (pulses < 1) fail("apply: at least one pulse");
    expected_responses({0});
    FILE *out = fopen((folder + "/response.txt").c_str(), "w");
    auto text = [](const vector<uint8_t> &v) {
        string s;
        for (auto x : v) s += x == 2 ? 'X' : char('0' + x);
        return s;
    };
    fprintf(out, "outputs %s\nstate %s\n", text(patterns[0].expect_out).c_str(), text(patterns[0].expect_state).c_str());
    fclose(out);
}

int main(int argc, char **argv) {
    start_time = now();
    string model, folder, apply;
    int macro_rounds = 4;
    for (int i = 1; i < argc; i++) {
        string a = argv[i];
        auto value = [&]() -> string {
            if (i + 1 >= argc) fail("missing value for " + a);
            return argv[++i];
        };
        if (a == "--model") model = value();
        else if (a == "--out") folder = value();
        else if (a == "--threads") threads = atoi(value().c_str());
        else if (a == "--seed") seed = strtoull(value().c_str(), nullptr, 10);
        else if (a == "--backtracks") backtrack_limit = atol(value().c_str());
        else if (a == "--random-blocks") random_blocks = atoi(value().c_str());
        else if (a == "--max-pulses") max_pulses = atoi(value().c_str());
        else if (a == "--macro-rounds") macro_rounds = atoi(value().c_str());
        else if (a == "--solver") solver = value();
        else if (a == "--proof-seconds") proof_seconds = atoi(value().c_str());
        else if (a == "--apply") apply = value();
        else fail("unknown option " + a);
    }
    if (model.empty() || folder.empty()) fail("usage: engine --model FILE --out FOLDER [options]");
    log_file = fopen((folder + "/engine.log").c_str(), "w");
    if (!log_file) fail("cannot write the log in " + folder);
    read_model(model);
    build();
    for (auto &port : chain_ports) {
        auto in_it = find(input_nets.begin(), input_nets.end(), port.first);
        auto out_it = find(output_nets.begin(), output_nets.end(), port.second);
        if (in_it == input_nets.end() || out_it == output_nets.end()) fail("chain ports are not ports");
        scan_in_index.push_back(in_it - input_nets.begin());
        scan_out_index.push_back(out_it - output_nets.begin());
    }
    say("model: %zu cells, %zu gates in the capture model, %d levels, %zu scan flops in %zu chains, %zu macros, %zu flops outside the chains",
        cells.size(), nodes.size(), max_level + 1, scan_flops.size(), chains.size(), macros.size(), nonscan_cells.size());
    if (!apply.empty()) {
        apply_mode(apply, folder);
        say("apply: done");
        return 0;
    }
    build_faults();
    structural_classes();
    collapse();
    build_primes();
    for (int relax : {R_NORMAL, R_HELD, R_MACRO, R_NONSCAN, R_ALL, R_SEQUENCE}) build_config(relax);
    {
        long ti = 0, uu = 0, open = 0;
        for (auto &f : faults) {
            ti += f.cls == C_TI;
            uu += f.cls == C_UU;
        }
        open = representatives().size();
        say("faults: %zu in all, %ld tied, %ld unused, %ld classes after collapsing", faults.size(), ti, uu, open);
    }
    Rng rng(seed);
    chain_test();
    vector<Propagator> workers;
    for (int t = 0; t < threads; t++) workers.emplace_back();
    vector<int> targets = representatives();
    // Random patterns while they pay
    for (int block = 0; block < random_blocks && !targets.empty(); block++) {
        vector<int> members;
        for (int j = 0; j < 64; j++) {
            Pattern p = random_pattern(rng);
            p.note = "random";
            patterns.push_back(p);
            members.push_back(patterns.size() - 1);
        }
        int found = fault_simulate(members, targets, workers);
        say("random: block %d, %d detected, %zu open", block + 1, found, targets.size());
        if (found < 64) break;
    }
    vector<int> untestable;
    deterministic(targets, workers, untestable, rng);
    say("deterministic: done, %zu open, %zu untestable", targets.size(), untestable.size());
    for (int i : targets) {
        faults[i].cls = C_ND;
        faults[i].cause = A_ABORT;
    }
    classify_untestable(untestable, folder);
    // Macro paths by sequences of pulses
    vector<int> macro_targets;
    for (size_t i = 0; i < faults.size(); i++)
        if (faults[i].rep == (int)i && (faults[i].cls == C_AU || faults[i].cls == C_ND) && faults[i].site != S_NONE) macro_targets.push_back(i);
    say("macro sequences: %zu faults to try", macro_targets.size());
    ram_sequential(macro_targets, rng, macro_rounds);
    targeted_sequences(macro_targets, rng);
    write_outputs(folder);
    long counts[8] = {0};
    for (auto &f : faults) {
        const Fault &r = faults[f.rep];
        int cls = (f.cls == C_TI || f.cls == C_UU || f.site == S_NONE) ? f.cls : r.cls;
        if (cls == C_NONE) cls = C_ND;
        counts[cls]++;
    }
    say("classes: DT %ld DI %ld TI %ld UU %ld RE %ld AU %ld ND %ld", counts[C_DT], counts[C_DI], counts[C_TI], counts[C_UU], counts[C_RE], counts[C_AU], counts[C_ND]);
    return 0;
}
