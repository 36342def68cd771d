// Scan pattern generator and fault simulator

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
enum Cause { A_NONE, A_HELD, A_MACRO, A_NONSCAN, A_ABORT, A_PROOF, A_CLOCK, A_SHIFT, A_SCAN_ENABLE, A_INPUT, A_RESET, A_OUTPUT,
             A_TIMEOUT, A_STATE };
static const char *cause_name[] = {"-", "test_mode", "macro", "nonscan", "aborted", "proof", "clock", "shift", "scan_en",
                                   "held_input", "reset", "output", "time-out", "state"};

// Pin kinds of the transition fault list
enum PinKind { P_SCAN_INPUT, P_SCAN_ENABLE, P_SCAN_WIRING, P_FLOP_OUTPUT, P_FLOP_DATA, P_CLOCK, P_LOGIC, P_MACRO, P_PORT, P_OTHER };
static const char *kind_name[] = {"scan_input", "scan_enable", "scan_wiring", "flop_output", "flop_data", "clock", "logic",
                                  "macro_pin", "port", "other"};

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

// Launch-on-capture transition model: a second copy of the logic for the
// frame between the launch and capture edges, appended after the first
static bool transition = false;
static int model_nets = 0;                    // nets of the netlist itself
static int frame_nets = 0;
static size_t frame_nodes = 0;
static vector<int> net2, node2;               // frame-2 copy of a frame-1 net or node
static vector<int> next2;                     // per cell: frame-2 next state
static vector<int> order1;                    // frame-1 nodes by level
static vector<char> reset_input;              // per net: held only in the at-speed test
static vector<int> chain_polarity;            // per scan flop: stored bit = scan-in bit ^ polarity
static int select_change = -1, select_reset = -1, select_scan = -1, scan_enable_copy = -1;
static vector<Fault> faults2;                 // the faults moved into frame 2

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
    if (word == "polarity") {
        in >> count;
        chain_polarity.resize(count);
        for (auto &p : chain_polarity) in >> p;
        in >> word;
    }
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

// Copy the logic for the frame between the launch and capture edges. The
// state of frame 2 is the next state of frame 1, the macros' read data and
// the registers outside the chains are new unknown sources, and each input
// passes through a multiplexer whose select only a relaxed search sets, so
// that it holds its value in the protocol and may change in that search
static void build_second_frame() {
    auto source = [&](int kind) {
        int n = new_net();
        source_kind.resize(net_count, 0);
        fixed_one.resize(net_count, 0);
        fixed_zero.resize(net_count, 0);
        reset_input.resize(net_count, 0);
        source_kind[n] = kind;
        return n;
    };
    net2.assign(frame_nets, -1);
    select_change = source(8);
    select_reset = source(8);
    select_scan = source(8);
    fixed_zero[select_change] = fixed_zero[select_reset] = fixed_zero[select_scan] = ALL;
    for (int n = 0; n < frame_nets; n++) {
        int kind = source_kind[n];
        if (kind == 6 || (kind == 7 && n != scan_enable_net)) net2[n] = n;
        else if (kind == 3) net2[n] = next_net[flop_of_state[n]];
        else if (kind == 4 || kind == 5) net2[n] = source(kind);
    }
    for (int n : input_nets) {
        int kind = source_kind[n];
        if (kind != 1 && kind != 2) continue;
        int changed = source(9);
        reset_input[changed] = reset_input[n];
        int held = source(0);
        net2[n] = held;
        int select = reset_input[n] ? select_reset : select_change;
        add_node({{0, 1, T_AND, 0, T_NOT, 2, T_AND, T_OR}}, {select, changed, n}, {held}, -1);
    }
    // The scan enable holds 0 too, and may switch in the search that sets it free
    scan_enable_copy = source(9);
    int held = source(0);
    net2[scan_enable_net] = held;
    add_node({{0, 1, T_AND, 0, T_NOT, 2, T_AND, T_OR}}, {select_scan, scan_enable_copy, scan_enable_net}, {held}, -1);
    for (size_t k = 0; k < frame_nodes; k++)
        for (int o : nodes[k].out) net2[o] = new_net();
    source_kind.resize(net_count, 0);
    fixed_one.resize(net_count, 0);
    fixed_zero.resize(net_count, 0);
    reset_input.resize(net_count, 0);
    node2.assign(frame_nodes, -1);
    for (size_t k = 0; k < frame_nodes; k++) {
        Node copy = nodes[k];
        copy.cell = -1;
        for (auto &n : copy.in) {
            if (net2[n] < 0) fail("net " + to_string(n) + " has no copy in the second frame");
            n = net2[n];
        }
        for (auto &n : copy.out) n = net2[n];
        node2[k] = nodes.size();
        nodes.push_back(copy);
    }
    next2.assign(cells.size(), -1);
    for (int c : scan_flops) next2[c] = net2[next_net[c]];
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
    reset_input.assign(net_count, 0);
    for (size_t i = 0; i < input_nets.size(); i++) {
        int n = input_nets[i];
        const string &role = input_role[i];
        if (role == "free") source_kind[n] = 1;
        else if (role == "held0" || role == "held1") {
            source_kind[n] = 2;
            (role == "held1" ? fixed_one : fixed_zero)[n] = ALL;
        } else if (role == "atspeed0" || role == "atspeed1") {
            if (!transition) fail("model: input held at speed in a stuck-at run");
            source_kind[n] = 2;
            reset_input[n] = 1;
            (role == "atspeed1" ? fixed_one : fixed_zero)[n] = ALL;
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
    frame_nets = net_count;
    frame_nodes = nodes.size();
    if (transition) {
        build_second_frame();
        flop_of_state.resize(net_count, -1);
    }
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
    for (int k : order)
        if (k < (int)frame_nodes) order1.push_back(k);
    // The at-speed test observes the scan flops at the capture edge only
    if (transition) {
        fill(is_observed.begin(), is_observed.end(), 0);
        for (int c : scan_flops) is_observed[next2[c]] = 1;
    }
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
    vector<int> stamp, queued, muted;
    vector<vector<int>> buckets;
    int epoch = 0;
    Propagator() : f1(net_count), f0(net_count), stamp(net_count, 0), queued(nodes.size(), 0), muted(net_count, 0), buckets(max_level + 1) {}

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

    // Transition fault: its stuck-at fault in frame 2, counted in the lanes
    // where the site holds the initial value in frame 1
    W detect_transition(const Fault &f, const Fault &moved, const Block &b, W valid, bool stop_early) {
        if (f.site == S_CLOCK) return detect_clock(f, b, valid, stop_early);
        if (f.site != S_STEM && f.site != S_BRANCH) return 0;
        int site = f.site == S_STEM ? f.net : nodes[f.node].in[f.input];
        valid &= f.stuck ? b.one[site] : b.zero[site];
        if (!valid) return 0;
        return detect(moved, b, valid, stop_early);
    }

    // A clock held high after the launch loses the capture edge only; one held
    // low loses both, so frame 2 sees the loaded state of the flops below it
    W detect_clock(const Fault &f, const Block &b, W valid, bool stop_early) {
        W seen = 0;
        if (f.stuck) {
            for (int c : f.killed) {
                if (flop_index[c] < 0) continue;
                int n = next2[c], s = next_net[c];
                seen |= ((b.one[n] & b.zero[s]) | (b.zero[n] & b.one[s])) & valid;
            }
            return seen;
        }
        epoch++;
        int low = max_level + 1, high = -1;
        auto set = [&](int n, W one, W zero) {
            if (one == b.one[n] && zero == b.zero[n]) return;
            stamp[n] = epoch;
            f1[n] = one;
            f0[n] = zero;
            if (is_observed[n] && muted[n] != epoch) seen |= ((b.one[n] & zero) | (b.zero[n] & one)) & valid;
            for (auto &r : readers[n]) {
                int k = r.first;
                if (queued[k] != epoch) {
                    queued[k] = epoch;
                    buckets[nodes[k].level].push_back(k);
                    low = min(low, nodes[k].level);
                    high = max(high, nodes[k].level);
                }
            }
        };
        for (int c : f.killed) {
            if (flop_index[c] < 0) continue;
            int n = next2[c], s = state_net[c];
            muted[n] = epoch;
            seen |= ((b.one[n] & b.zero[s]) | (b.zero[n] & b.one[s])) & valid;
        }
        for (int c : f.killed)
            if (flop_index[c] >= 0) set(next_net[c], b.one[state_net[c]], b.zero[state_net[c]]);
        W in1[24], in0[24];
        for (int level = low; level <= high && level <= max_level; level++) {
            auto &bucket = buckets[level];
            for (size_t j = 0; j < bucket.size(); j++) {
                const Node &node = nodes[bucket[j]];
                for (size_t i = 0; i < node.in.size(); i++) {
                    in1[i] = value1(b, node.in[i]);
                    in0[i] = value0(b, node.in[i]);
                }
                for (size_t o = 0; o < node.out.size(); o++) {
                    W o1, o0;
                    run_program(programs[node.program + o], in1, in0, o1, o0);
                    set(node.out[o], o1, o0);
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
    // Transition faults act in the at-speed frame only: the logic between the
    // launch and capture edges, the clocks at those edges, the macro inputs at capture
    enum { ALWAYS, SLOW, LAUNCH, CAPTURE };
    int edge = ALWAYS;
    bool faults_on = true;
    vector<W> kill_launch;                        // per cell: lanes that miss the launch edge too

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
        kill_launch.assign(cells.size(), 0);
        macro_masks.assign(macros.size(), {});
    }

    void clear_faults() {
        for (int n : stems) stem_slot[n] = -1;
        stems.clear();
        stem_masks.clear();
        for (int k : branch_nodes) branch_masks[k].clear();
        branch_nodes.clear();
        for (int c : killed_cells) kill[c] = kill_launch[c] = 0;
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

    // A slow-to-rise clock stays low through both edges, a slow-to-fall one stays high after the launch
    void inject_transition(const Fault &f, W lanes) {
        inject(f, lanes);
        if (f.site == S_CLOCK && f.stuck == 0)
            for (int c : f.killed) kill_launch[c] |= lanes;
    }

    inline W held_lanes(int c) const {
        if (edge == ALWAYS || edge == CAPTURE) return kill[c];
        return edge == LAUNCH ? kill_launch[c] : 0;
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
        if (faults_on)
            for (int n : stems)
                if (source_kind[n]) apply_stem(n);
        W in1[24], in0[24];
        for (int k : order1) {
            if (mask && !(*mask)[k]) continue;
            const Node &node = nodes[k];
            for (size_t i = 0; i < node.in.size(); i++) {
                in1[i] = one[node.in[i]];
                in0[i] = zero[node.in[i]];
            }
            if (faults_on)
                for (auto &b : branch_masks[k]) {
                    int i = (int)b[0];
                    in1[i] = (in1[i] | b[1]) & ~b[2];
                    in0[i] = (in0[i] | b[2]) & ~b[1];
                }
            for (size_t o = 0; o < node.out.size(); o++) {
                int n = node.out[o];
                run_program(programs[node.program + o], in1, in0, one[n], zero[n]);
                if (faults_on && stem_slot[n] >= 0) apply_stem(n);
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
            W keep = held_lanes(c);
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
        static const vector<array<W, 3>> none;
        const auto &masks = edge == ALWAYS || edge == CAPTURE ? macro_masks[m] : none;
        size_t width = macro.read.size();
        W keep = held_lanes(macro.cell);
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
// Relaxations of the at-speed protocol, T_FRAME for a search of the stuck-at
// fault in one frame, and T_READ for read data that earlier slow pulses set up
static const int T_READ = 8, T_OUTPUT = 16, T_RESET = 32, T_FRAME = 64, T_SCAN = 128, T_LATE = 256,
                 T_ALL = R_HELD | R_MACRO | R_NONSCAN | T_OUTPUT | T_RESET;
static const int INF = 100000000;

struct Config {
    int relax;
    int node_limit = 1 << 30;        // nodes at or past it are outside the search
    vector<char> free_source, observe;
    vector<W> base_one, base_zero;   // lanes 0 and 1
    vector<int> cc0, cc1, co;
};
static Config configs[512];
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

static void finish_config(Config &c);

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
    finish_config(c);
}

// Baseline values, controllability and observability of a configuration
static void finish_config(Config &c) {
    // Baseline values with every free source unknown
    c.base_one.assign(net_count, 0);
    c.base_zero.assign(net_count, 0);
    for (int n = 0; n < net_count; n++)
        if (source_kind[n] && !c.free_source[n]) {
            c.base_one[n] = fixed_one[n] & 3;
            c.base_zero[n] = fixed_zero[n] & 3;
        }
    if (transition) {
        bool change = c.relax & R_HELD, reset = c.relax & T_RESET, scan = c.relax & T_SCAN;
        c.base_one[select_change] = change ? 3 : 0;
        c.base_zero[select_change] = change ? 0 : 3;
        c.base_one[select_reset] = reset ? 3 : 0;
        c.base_zero[select_reset] = reset ? 0 : 3;
        c.base_one[select_scan] = scan ? 3 : 0;
        c.base_zero[select_scan] = scan ? 0 : 3;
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

// Configurations of the at-speed test. The protocol holds the inputs, leaves
// the macros' read data and the registers outside the chains unknown and
// observes the scan flops at the capture edge only. With T_FRAME the search
// runs on frame 1 alone with its state free, which no two-frame test can
// beat, so an untestable fault there is untestable in two frames too.
static void build_transition_config(int relax) {
    Config &c = configs[relax];
    c.relax = relax;
    bool single = relax & T_FRAME;
    c.node_limit = single ? (int)frame_nodes : (int)nodes.size();
    c.free_source.assign(net_count, 0);
    c.observe.assign(net_count, 0);
    for (int n = 0; n < net_count; n++) {
        int k = source_kind[n];
        bool own = reset_input[n] ? relax & T_RESET : relax & R_HELD;
        if (k == 1 || k == 3) c.free_source[n] = 1;
        else if (n == scan_enable_copy) c.free_source[n] = (relax & T_SCAN) && !single;
        else if (k == 2 || (k == 9 && !single)) c.free_source[n] = own;
        else if (k == 4) c.free_source[n] = (relax & R_MACRO) || ((relax & T_READ) && n < frame_nets) || ((relax & T_LATE) && n >= frame_nets);
        else if (k == 5) c.free_source[n] = (relax & R_NONSCAN) != 0;
        else if (k == 7 && n == scan_enable_net) c.free_source[n] = (relax & T_SCAN) != 0;
    }
    auto watch = [&](int n) {
        int at = single ? n : net2[n];
        if (at >= 0) c.observe[at] = 1;
    };
    for (int cell : scan_flops) c.observe[single ? next_net[cell] : next2[cell]] = 1;
    if (relax & T_OUTPUT)
        for (int n : output_nets) watch(n);
    if (relax & R_MACRO)
        for (auto &m : macros) {
            watch(m.enable);
            watch(m.write);
            for (int n : m.address) watch(n);
            for (int n : m.data) watch(n);
        }
    if (relax & R_NONSCAN)
        for (int cell : nonscan_cells)
            if (cells[cell].clocked) watch(cells[cell].in[0]);
    finish_config(c);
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
            if (k >= cfg->node_limit) continue;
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
            site_net = fault->net >= 0 ? fault->net : cells[fault->cell].in[fault->input];
            return;
        }
        while (!stack.empty()) {
            int k = stack.back();
            stack.pop_back();
            if (in_cone[k] || k >= cfg->node_limit) continue;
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
            if (r.first >= cfg->node_limit) continue;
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
    int launch = 0;                  // transition: the at-speed pulses are launch and launch + 1
    vector<uint8_t> cube;            // transition: the load before the fill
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
            W seen = transition ? workers[t].detect_transition(faults[targets[i]], faults2[targets[i]], b, valid, true)
                                : workers[t].detect(faults[targets[i]], b, valid, true);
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
static vector<char> chain_filter;  // transition: the faults that the chain test may credit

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
        if (!chain_filter.empty() && !chain_filter[i]) continue;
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
static int proof_relax = R_ALL;

static int prove_redundant(const Fault &f, const string &folder, int index) {
    const Config &c = configs[proof_relax];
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
        if (forward[k] || k >= (int)frame_nodes) continue;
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

static vector<int> pattern_number, kept_patterns;
static vector<int> fault_kind;

static void write_outputs(const string &folder) {
    // Keep the chain test and every pattern that detects a fault first
    vector<int> &number = pattern_number;
    vector<int> &kept = kept_patterns;
    number.assign(patterns.size(), -1);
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
    // No output is strobed after the launch, and the reset is held inactive
    if (transition)
        for (int i : kept) {
            Pattern &p = patterns[i];
            p.expect_out.assign(output_nets.size(), 2);
            if (p.chain) continue;
            for (size_t j = 0; j < input_nets.size(); j++)
                if (reset_input[input_nets[j]]) p.inputs[j] = (fixed_one[input_nets[j]] & 1) ? 1 : 0;
        }
    FILE *out = fopen((folder + "/patterns.txt").c_str(), "w");
    if (!out) fail("cannot write patterns");
    fprintf(out, "patterns %zu flops %zu inputs %zu outputs %zu chains %zu length %d%s\n", kept.size(), scan_flops.size(), input_nets.size(), output_nets.size(), chains.size(), chain_length(),
            transition ? " model transition" : "");
    auto text = [](const vector<uint8_t> &v) {
        string s;
        for (auto x : v) s += x == 2 ? 'X' : char('0' + x);
        return s;
    };
    for (int i : kept) {
        const Pattern &p = patterns[i];
        fprintf(out, "pattern %d %s %d %d %s\n", number[i], p.chain ? "chain" : "capture", p.pulses, p.detects, p.note.c_str());
        if (transition && !p.chain) fprintf(out, "launch %d\n", p.launch);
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
        if (transition)
            fprintf(out, "%s %s %d %s\n", class_name[cls], cause_name[cause], pattern, kind_name[fault_kind[&f - &faults[0]]]);
        else
            fprintf(out, "%s %s %d\n", class_name[cls], cause_name[cause], pattern);
    }
    fclose(out);
}

// Transition-delay test

enum Fill { F_RANDOM, F_ADJACENT };
static int fill_mode = F_RANDOM;
static double phase_seconds = 600;
static const char *fill_name[] = {"random", "adjacent"};

// Frame-1 net of a fault's site, or -1
static int site_net1(const Fault &f) {
    if (f.site == S_STEM) return f.net;
    if (f.site == S_BRANCH) return nodes[f.node].in[f.input];
    if (f.site == S_MACRO) return cells[f.cell].in[f.input];
    return -1;
}

// Move every fault into frame 2
static void move_faults() {
    faults2 = faults;
    for (auto &f : faults2) {
        if (f.site == S_STEM) f.net = net2[f.net];
        else if (f.site == S_BRANCH) f.node = node2[f.node];
        else if (f.site == S_MACRO) f.net = net2[cells[f.cell].in[f.input]];
    }
}

// Pins that serve the scan path alone, and the pin kind of every fault
static vector<char> scan_only_fault;

static void classify_pins() {
    int count = cells.size();
    vector<vector<pair<int, int>>> pin_readers(net_count);
    for (int c = 0; c < count; c++)
        for (size_t p = 0; p < cells[c].in.size(); p++) pin_readers[cells[c].in[p]].push_back({c, (int)p});
    vector<char> scan_in(net_count, 0), scan_out(net_count, 0), other_output(net_count, 0);
    for (auto &port : chain_ports) {
        scan_in[port.first] = 1;
        scan_out[port.second] = 1;
    }
    for (int n : output_nets)
        if (!scan_out[n]) other_output[n] = 1;

    // A net is scan-only when every reader is a scan or test-enable pin, a scan
    // output or a gate whose connected outputs are all scan-only
    vector<char> only(net_count, 0);
    auto gate_only = [&](int c) {
        bool any = false;
        for (int o : cells[c].out) {
            if (o < 0 || (pin_readers[o].empty() && !is_output[o])) continue;
            if (!only[o]) return false;
            any = true;
        }
        return any;
    };
    auto reader_only = [&](int c, int p) {
        const CellType &type = types[cells[c].type];
        if (type.kind == K_FLOP && flop_index[c] >= 0) return p == 1 || p == 2;
        if (type.kind == K_ICG) return p == 2;
        if (type.kind == K_COMB && !cells[c].clocked) return gate_only(c);
        return false;
    };
    for (bool changed = true; changed;) {
        changed = false;
        for (int n = 2; n < model_nets; n++) {
            if (only[n]) continue;
            bool yes;
            if (n == scan_enable_net || scan_in[n]) yes = true;
            else if (other_output[n] || (pin_readers[n].empty() && !scan_out[n])) yes = false;
            else {
                yes = true;
                for (auto &r : pin_readers[n])
                    if (!reader_only(r.first, r.second)) { yes = false; break; }
            }
            if (yes) {
                only[n] = 1;
                changed = true;
            }
        }
    }

    // Scan-only logic reached from the scan enable and from the scan inputs
    auto spread = [&](int start, vector<char> &mark) {
        vector<int> stack = {start};
        while (!stack.empty()) {
            int n = stack.back();
            stack.pop_back();
            if (mark[n]) continue;
            mark[n] = 1;
            for (auto &r : pin_readers[n]) {
                int c = r.first;
                if (types[cells[c].type].kind == K_COMB && !cells[c].clocked && gate_only(c))
                    for (int o : cells[c].out)
                        if (o >= 0) stack.push_back(o);
            }
        }
    };
    vector<char> from_enable(net_count, 0), from_input(net_count, 0);
    spread(scan_enable_net, from_enable);
    for (auto &port : chain_ports) spread(port.first, from_input);
    vector<char> port_cell(count, 0);
    for (int c = 0; c < count; c++) {
        for (int n : cells[c].in)
            if (source_kind[n] == 1 || source_kind[n] == 2) port_cell[c] = 1;
        for (int o : cells[c].out)
            if (o >= 0 && is_output[o]) port_cell[c] = 1;
    }

    scan_only_fault.assign(faults.size(), 0);
    fault_kind.assign(faults.size(), P_OTHER);
    for (size_t i = 0; i < faults.size(); i++) {
        const Fault &f = faults[i];
        int c = f.cell;
        const CellType &type = types[cells[c].type];
        bool input = f.pin < type.inputs;
        int kind = P_OTHER;
        bool scan = false;
        if (f.site == S_CLOCK) kind = P_CLOCK;
        else if (type.kind == K_MACRO) kind = P_MACRO;
        else if (type.kind == K_FLOP || type.kind == K_NONSCAN) {
            if (!input) kind = P_FLOP_OUTPUT;
            else if (type.kind == K_FLOP && f.pin == 1) { kind = P_SCAN_ENABLE; scan = flop_index[c] >= 0; }
            else if (type.kind == K_FLOP && f.pin == 2) { kind = P_SCAN_WIRING; scan = flop_index[c] >= 0; }
            else if (f.pin == 0) kind = P_FLOP_DATA;
        } else if (type.kind == K_ICG) {
            if (f.pin == 2) { kind = P_SCAN_ENABLE; scan = true; }
            else if (f.pin == 1) kind = P_LOGIC;
        } else if (type.kind == K_COMB && !cells[c].clocked) {
            int net = input ? -1 : cells[c].out[f.pin - type.inputs];
            scan = input ? gate_only(c) : net >= 0 && only[net];
            if (scan) {
                bool enable = false, scan_input = false;
                for (int n : cells[c].in) {
                    enable = enable || from_enable[n];
                    scan_input = scan_input || from_input[n];
                }
                kind = enable ? P_SCAN_ENABLE : scan_input ? P_SCAN_INPUT : P_SCAN_WIRING;
            } else kind = port_cell[c] ? P_PORT : P_LOGIC;
        }
        fault_kind[i] = kind;
        scan_only_fault[i] = scan;
    }
}

// Equivalence collapsing that holds for transitions: across a net with one
// reader pin, and through a buffer or an inverter with its polarity. The
// inputs of a wider gate each need their own transition, so they stay apart.
static void collapse_transition() {
    parent_of.resize(faults.size());
    iota(parent_of.begin(), parent_of.end(), 0);
    vector<int> first_fault(cells.size(), -1);
    for (size_t i = 0; i < faults.size(); i++)
        if (first_fault[faults[i].cell] < 0) first_fault[faults[i].cell] = i;
    auto fault_at = [&](int cell, int pin, int stuck) { return first_fault[cell] + 2 * pin + stuck; };
    // The chain test credits scan-only pins alone, so they stay apart from the rest
    auto join = [&](int a, int b) {
        const Fault &x = faults[a], &y = faults[b];
        if (x.cls == C_NONE && y.cls == C_NONE && (x.site == S_CLOCK) == (y.site == S_CLOCK) && scan_only_fault[a] == scan_only_fault[b])
            unite(a, b);
    };

    // Buffers and inverters; a clock inverter is left alone, because the clock
    // model loses both edges for a slow rise and the capture edge for a slow fall
    for (size_t c = 0; c < cells.size(); c++) {
        const CellType &type = types[cells[c].type];
        if (type.kind != K_COMB || type.inputs != 1 || type.outputs != 1) continue;
        int low = bool_program(type.programs[0], 0), high = bool_program(type.programs[0], 1);
        if (low == high) continue;
        int invert = low;
        if (cells[c].clocked && invert) continue;
        for (int v = 0; v < 2; v++) join(fault_at(c, 0, v), fault_at(c, 1, v ^ invert));
    }

    // Nets with one reader pin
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
        for (int v = 0; v < 2; v++) join(driver_fault[n] + v, reader_fault[n] + v);
    }
    for (size_t i = 0; i < faults.size(); i++) faults[i].rep = find_root(i);
}

// Random cubes: a quarter of the flops and every free input specified, so
// that both fills can be compared on the same care bits
static Pattern random_cube(Rng &rng) {
    Pattern p = empty_pattern();
    for (auto &v : p.load) {
        W r = rng.next();
        if ((r & 3) == 0) v = (r >> 2) & 1;
    }
    for (size_t i = 0; i < input_nets.size(); i++)
        if (source_kind[input_nets[i]] == 1) p.inputs[i] = rng.next() & 1;
    return p;
}

// Each don't-care flop holds what the flop before it in its chain holds, and
// a chain's first flops hold 0 up to its first care bit
static void adjacent_fill(vector<uint8_t> &load) {
    size_t f = 0;
    for (auto &chain : chains) {
        uint8_t previous = 0;
        for (size_t position = 0; position < chain.size(); position++, f++) {
            if (load[f] == 2) load[f] = previous;
            previous = load[f];
        }
    }
}

static void transition_fill(Pattern &p, Rng &rng) {
    p.cube = p.load;
    if (fill_mode == F_RANDOM) {
        random_fill(p, rng);
        return;
    }
    adjacent_fill(p.load);
    for (size_t i = 0; i < input_nets.size(); i++)
        if (source_kind[input_nets[i]] == 1 && p.inputs[i] == 2) p.inputs[i] = rng.next() & 1;
}

static void transition_random(vector<int> &targets, vector<Propagator> &workers, Rng &rng, Rng &fill_rng) {
    for (int block = 0; block < random_blocks && !targets.empty(); block++) {
        vector<int> members;
        for (int j = 0; j < 64; j++) {
            Pattern p = random_cube(rng);
            transition_fill(p, fill_rng);
            p.pulses = 2;
            p.launch = 1;
            p.note = "random";
            patterns.push_back(p);
            members.push_back(patterns.size() - 1);
        }
        int found = fault_simulate(members, targets, workers);
        say("random: block %d, %d detected, %zu open", block + 1, found, targets.size());
        if (found < 64) break;
    }
}

// Two-frame patterns: one search over both frames, with the fault in frame 2
// and the initial value of its site in frame 1 as a goal. A search of the
// stuck-at fault in one frame with its state free goes first, because it
// proves most of the untestable faults in a fraction of the time.
static Outcome transition_search(Search &single, Search &both, int i, long limit) {
    Outcome first = single.run(&faults[i], {}, {}, limit);
    single.release();
    if (first == UNTESTABLE) return UNTESTABLE;
    return both.run(&faults2[i], {{site_net1(faults[i]), faults[i].stuck}}, {}, limit);
}

static void deterministic_transition(vector<int> &targets, vector<Propagator> &workers, vector<int> &untestable,
                                     vector<int> &late, Rng &fill_rng) {
    vector<Search> searches, singles;
    for (int t = 0; t < threads; t++) {
        searches.emplace_back(&configs[R_NORMAL]);
        singles.emplace_back(&configs[T_FRAME]);
    }
    vector<char> tried(faults.size(), 0);
    long limit = backtrack_limit, aborted_total = 0;
    bool second_pass = false;
    int rounds = 0;
    double start = now();
    while (true) {
        if (now() - start > phase_seconds) {
            for (int i : targets)
                if (!tried[i]) late.push_back(i);
            say("deterministic: time-out after %.0f s, %zu faults not tried", now() - start, late.size());
            break;
        }
        vector<int> batch;
        for (int i : targets) {
            if (tried[i]) continue;
            batch.push_back(i);
            if ((int)batch.size() >= 64 * 4) break;
        }
        if (batch.empty()) {
            if (second_pass || targets.empty()) break;
            second_pass = true;
            limit = backtrack_limit * 5;
            fill(tried.begin(), tried.end(), 0);
            say("deterministic: %zu aborted faults again, with %ld backtracks", targets.size(), limit);
            continue;
        }
        vector<Outcome> outcome(batch.size());
        vector<vector<pair<int, int>>> cubes(batch.size());
        parallel(batch.size(), [&](int j, int t) {
            Search &s = searches[t];
            outcome[j] = transition_search(singles[t], s, batch[j], limit);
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
        {
            vector<char> gone(faults.size(), 0);
            for (int i : untestable) gone[i] = 1;
            vector<int> keep;
            for (int i : targets)
                if (!gone[i]) keep.push_back(i);
            targets.swap(keep);
        }
        int found = 0;
        for (size_t first = 0; first < built.size(); first += 64) {
            vector<int> members;
            for (size_t j = first; j < min(built.size(), first + 64); j++) {
                transition_fill(built[j], fill_rng);
                built[j].pulses = 2;
                built[j].launch = 1;
                built[j].note = "deterministic";
                patterns.push_back(built[j]);
                members.push_back(patterns.size() - 1);
            }
            found += fault_simulate(members, targets, workers);
        }
        rounds++;
        if (rounds % 10 == 0 || batch.size() < 256)
            say("deterministic: round %d, %zu tried, %d detected, %zu open, %zu untestable so far, %ld aborted", rounds, batch.size(), found, targets.size(), untestable.size(), aborted_total);
    }
}

// A clock that stays high after the launch keeps the flops below it from
// the capture edge, so one of them must change between the launch and the
// capture; one that stays low keeps them from both edges, and a flop that
// changes at neither edge shows nothing. Only the first flops below a wide
// clock net are tried, and the search then gives no proof.
static Outcome clock_search(Search &s, const Fault &f, long limit, vector<pair<int, int>> *cube) {
    bool open = false;
    int tried = 0;
    for (int c : f.killed) {
        if (flop_index[c] < 0) continue;
        if (++tried > 16) {
            open = true;
            break;
        }
        int before = f.stuck ? next_net[c] : state_net[c];
        for (int v = 0; v < 2; v++) {
            Outcome o = s.run(nullptr, {{before, v}, {next2[c], !v}}, {}, limit);
            if (o == FOUND) {
                if (cube) *cube = s.cube();
                s.release();
                return FOUND;
            }
            s.release();
            if (o == ABORTED) open = true;
            if (f.stuck == 0) {
                Outcome launch = s.run(nullptr, {{state_net[c], v}, {next_net[c], !v}}, {}, limit);
                s.release();
                if (launch != UNTESTABLE) open = true;
            }
        }
    }
    return open ? ABORTED : UNTESTABLE;
}

// Two-frame patterns for the clock faults that the random patterns left
static void clock_patterns(vector<int> &clocks, vector<Propagator> &workers, vector<int> &untestable, Rng &fill_rng) {
    vector<Search> searches;
    for (int t = 0; t < threads; t++) searches.emplace_back(&configs[R_NORMAL]);
    vector<Outcome> outcome(clocks.size());
    vector<vector<pair<int, int>>> cubes(clocks.size());
    parallel(clocks.size(), [&](int j, int t) { outcome[j] = clock_search(searches[t], faults[clocks[j]], backtrack_limit, &cubes[j]); });
    vector<Pattern> built;
    vector<int> open;
    for (size_t j = 0; j < clocks.size(); j++) {
        if (outcome[j] == UNTESTABLE) untestable.push_back(clocks[j]);
        else open.push_back(clocks[j]);
        if (outcome[j] != FOUND) continue;
        bool placed = false;
        for (auto &p : built)
            if (merge_cube(p, cubes[j])) { placed = true; break; }
        if (!placed) {
            built.push_back(empty_pattern());
            merge_cube(built.back(), cubes[j]);
        }
    }
    int found = 0;
    for (size_t first = 0; first < built.size(); first += 64) {
        vector<int> members;
        for (size_t j = first; j < min(built.size(), first + 64); j++) {
            transition_fill(built[j], fill_rng);
            built[j].pulses = 2;
            built[j].launch = 1;
            built[j].note = "deterministic";
            patterns.push_back(built[j]);
            members.push_back(patterns.size() - 1);
        }
        found += fault_simulate(members, open, workers);
    }
    clocks.swap(open);
    say("clock faults: %zu patterns, %d detected, %zu untestable, %zu open", built.size(), found, untestable.size(), clocks.size());
}

// Faults whose stuck-at fault is untestable in one frame with the protocol's
// constraints all free, scan_en included, are untestable at speed in every
// relaxation, because a transition test is a stuck-at test of frame 2. They
// are RE with a proof of that stuck-at fault, or AU scan_en in its cone as
// in the stuck-at test.
static void prove_untestable(vector<int> &untestable, const string &folder) {
    vector<Search> widest;
    for (int t = 0; t < threads; t++) widest.emplace_back(&configs[T_ALL | T_SCAN | T_FRAME]);
    vector<Outcome> outcome(untestable.size(), ABORTED);
    parallel(untestable.size(), [&](int j, int t) {
        if (faults[untestable[j]].site == S_CLOCK) return;
        outcome[j] = widest[t].run(&faults[untestable[j]], {}, {}, backtrack_limit * 5);
        widest[t].release();
    });
    vector<int> candidates, rest;
    for (size_t j = 0; j < untestable.size(); j++) {
        Fault &f = faults[untestable[j]];
        if (outcome[j] != UNTESTABLE || f.site == S_MACRO) rest.push_back(untestable[j]);
        else if (in_scan_enable_cone(f)) { f.cls = C_AU; f.cause = A_SCAN_ENABLE; }
        else candidates.push_back(untestable[j]);
    }
    untestable.swap(rest);
    say("untestable: %zu faults untestable with everything free, %zu of them need a proof of redundancy", outcome.size() - untestable.size(),
        candidates.size());
    string proofs = folder + "/proofs";
    if (system(("mkdir -p '" + proofs + "'").c_str()) != 0) fail("cannot make " + proofs);
    proof_relax = T_FRAME | T_ALL | T_SCAN;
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

// Causes of the faults left untestable under the protocol. Its constraints
// are set free one after another, and the first that makes the fault
// testable is its cause. The macros and the registers outside the chains go
// first, so that a fault that also needs an input, an output, the reset or
// the scan enable is put down to the protocol. One whose stuck-at fault is
// testable in one frame with all of them free but not in two frames needs a
// capture state that no launch sets up.
static const int cause_steps[] = {R_MACRO, R_MACRO | R_NONSCAN, R_MACRO | R_NONSCAN | T_OUTPUT, R_MACRO | R_NONSCAN | T_OUTPUT | R_HELD, T_ALL,
                                  T_ALL | T_SCAN};

static void classify_transition(const vector<int> &untestable) {
    const int *steps = cause_steps;
    static const int step_cause[] = {A_MACRO, A_NONSCAN, A_OUTPUT, A_INPUT, A_RESET, A_SCAN_ENABLE};
    const int step_count = 6;
    vector<vector<Search>> searches(step_count), singles(step_count);
    for (int step = 0; step < step_count; step++)
        for (int t = 0; t < threads; t++) {
            searches[step].emplace_back(&configs[steps[step]]);
            singles[step].emplace_back(&configs[steps[step] | T_FRAME]);
        }
    // 1 AU, 2 ND aborted, 3 ND time-out, 4 ND state
    vector<int> result(untestable.size(), 2);
    double start = now();
    parallel(untestable.size(), [&](int j, int t) {
        if (now() - start > phase_seconds) {
            result[j] = 3;
            return;
        }
        int i = untestable[j];
        Fault &f = faults[i];
        if (f.site == S_CLOCK) {
            for (int step = 0; step < step_count; step++)
                if (clock_search(searches[step][t], f, backtrack_limit, nullptr) == FOUND) {
                    result[j] = 1;
                    f.cause = step_cause[step];
                    return;
                }
            return;
        }
        for (int step = 0; step < step_count; step++) {
            bool last = step == step_count - 1;
            long limit = last ? backtrack_limit * 5 : backtrack_limit;
            Search &single = singles[step][t], &both = searches[step][t];
            Outcome first = single.run(&faults[i], {}, {}, limit);
            single.release();
            if (first == UNTESTABLE) continue;
            Outcome o = both.run(&faults2[i], {{site_net1(f), f.stuck}}, {}, limit);
            both.release();
            if (o == FOUND) {
                result[j] = 1;
                f.cause = step_cause[step];
                return;
            }
            if (last && first == FOUND && o == UNTESTABLE) result[j] = 4;
        }
    });
    int late = 0;
    for (size_t j = 0; j < untestable.size(); j++) {
        Fault &f = faults[untestable[j]];
        if (result[j] == 1) f.cls = C_AU;
        else {
            f.cls = C_ND;
            f.cause = result[j] == 3 ? A_TIMEOUT : result[j] == 4 ? A_STATE : f.site == S_CLOCK ? A_CLOCK : A_ABORT;
            late += result[j] == 3;
        }
    }
    if (late) say("untestable: time-out after %.0f s, %d faults not classified", now() - start, late);
    say("untestable: %zu faults classified in %.0f s", untestable.size(), now() - start);
}

// RAM-sequential at-speed patterns. The read side writes two words, reads the
// first and launches the read of the second, which the capture edge takes
// through the capture gate. The write side writes at the capture edge with
// the address, data and enables launched, then reads the word back at 10 ns.
struct Step { int enable, write, address, data; };  // data: -1 free, 0 the word, 1 its complement
struct Plan { vector<Step> steps; int launch; string note; };

// Goals of a macro operation in one frame
static void operation_goals(const Macro &m, const Step &op, const vector<uint8_t> *word, vector<pair<int, int>> &goals) {
    if (op.enable >= 0) goals.push_back({m.enable, op.enable});
    if (op.write >= 0) goals.push_back({m.write, op.write});
    if (op.address >= 0)
        for (size_t a = 0; a < m.address.size(); a++) goals.push_back({m.address[a], op.address >> a & 1});
    if (word && op.data >= 0)
        for (size_t i = 0; i < m.data.size(); i++)
            if ((*word)[i] != 2) goals.push_back({m.data[i], (*word)[i] ^ op.data});
}

// Justify frame goals from the last frame to the first. The state that a
// frame needs becomes next-state goals of the frame before it, and the inputs
// hold, so they are fixed from the frame that first sets them. A cube that the
// frames before cannot meet is searched again with other choices.
struct Justifier {
    Search single;
    long limit;
    explicit Justifier(long backtracks) : single(&configs[T_FRAME]), limit(backtracks) {}
};

static bool justify_frames(Justifier &j, const vector<vector<pair<int, int>>> &frames, int k, const vector<pair<int, int>> &required,
                           const vector<pair<int, int>> &fixed_inputs, Rng &rng, int &budget, Pattern &out) {
    if (k < 0) {
        out = empty_pattern();
        vector<pair<int, int>> first = required;
        first.insert(first.end(), fixed_inputs.begin(), fixed_inputs.end());
        return merge_cube(out, first);
    }
    Search &s = j.single;
    vector<pair<int, int>> goals = frames[k];
    for (auto &r : required) goals.push_back({next_net[flop_of_state[r.first]], r.second});
    bool found = false;
    for (int attempt = 0; attempt < 3 && budget > 0 && !found; attempt++) {
        budget--;
        s.shuffle = attempt ? &rng : nullptr;
        Outcome o = s.run(nullptr, goals, fixed_inputs, j.limit);
        s.shuffle = nullptr;
        if (o != FOUND) {
            s.release();
            if (o == UNTESTABLE) break;
            continue;
        }
        vector<pair<int, int>> cube = s.cube(), state, inputs = fixed_inputs;
        s.release();
        for (auto &a : cube) {
            if (flop_of_state[a.first] >= 0) state.push_back(a);
            else if (find(inputs.begin(), inputs.end(), a) == inputs.end()) inputs.push_back(a);
        }
        found = justify_frames(j, frames, k - 1, state, inputs, rng, budget, out);
    }
    return found;
}

// A macro returns the old word on a write as well, so a read that cannot be
// justified is tried again as any enabled access. The state and inputs that
// the frame after the last operation needs come as the starting requirement.
static bool justify_plan(Justifier &j, const Macro &m, const Plan &plan, const vector<uint8_t> *word, const vector<pair<int, int>> &last_state,
                         const vector<pair<int, int>> &last_inputs, Rng &rng, Pattern &out) {
    for (int loose = 0; loose < 2; loose++) {
        vector<vector<pair<int, int>>> frames(plan.steps.size());
        bool reads = false;
        for (size_t k = 0; k < plan.steps.size(); k++) {
            Step op = plan.steps[k];
            if (op.enable == 1 && op.write == 0) {
                reads = true;
                if (loose) op.write = -1;
            }
            operation_goals(m, op, word, frames[k]);
        }
        if (loose && !reads) break;
        int budget = 12;
        if (justify_frames(j, frames, plan.steps.size() - 1, last_state, last_inputs, rng, budget, out)) return true;
    }
    return false;
}

// Faults that can reach or be reached from each macro, and those on its read side
static vector<vector<int>> macro_faults, read_side_faults;

static void build_macro_faults() {
    macro_faults.assign(macros.size(), {});
    read_side_faults.assign(macros.size(), {});
    for (size_t m = 0; m < macros.size(); m++) {
        vector<char> back(net_count, 0), ahead(net_count, 0), node_ahead(nodes.size(), 0), flops_ahead(cells.size(), 0);
        vector<int> stack = {macros[m].enable, macros[m].write};
        for (int n : macros[m].address) stack.push_back(n);
        for (int n : macros[m].data) stack.push_back(n);
        while (!stack.empty()) {
            int n = stack.back();
            stack.pop_back();
            if (back[n]) continue;
            back[n] = 1;
            if (driver_node[n] >= 0)
                for (int i : nodes[driver_node[n]].in) stack.push_back(i);
        }
        stack = macros[m].read;
        while (!stack.empty()) {
            int n = stack.back();
            stack.pop_back();
            if (ahead[n]) continue;
            ahead[n] = 1;
            for (auto &r : readers[n]) {
                int k = r.first;
                if (k >= (int)frame_nodes) continue;
                node_ahead[k] = 1;
                if (nodes[k].cell >= 0) flops_ahead[nodes[k].cell] = 1;
                for (int o : nodes[k].out) stack.push_back(o);
            }
        }
        // The logic after the registers that capture the read data launches from them
        for (int c : scan_flops)
            if (flops_ahead[c] && node_ahead[ns_node[c]]) stack.push_back(cells[c].out[0]);
        while (!stack.empty()) {
            int n = stack.back();
            stack.pop_back();
            if (ahead[n]) continue;
            ahead[n] = 1;
            for (auto &r : readers[n]) {
                int k = r.first;
                if (k >= (int)frame_nodes) continue;
                node_ahead[k] = 1;
                for (int o : nodes[k].out) stack.push_back(o);
            }
        }
        for (size_t i = 0; i < faults.size(); i++) {
            const Fault &f = faults[i];
            if (f.rep != (int)i) continue;
            bool related = false, read_side = false;
            if (f.site == S_MACRO) related = f.macro == (int)m;
            else if (f.site == S_CLOCK) {
                for (int c : f.killed)
                    if (c == macros[m].cell || (flop_index[c] >= 0 && flops_ahead[c])) related = true;
            } else if (f.site == S_STEM) {
                read_side = ahead[f.net];
                related = back[f.net] || read_side;
            } else if (f.site == S_BRANCH) {
                read_side = node_ahead[f.node];
                related = read_side;
                for (int o : nodes[f.node].out) related = related || back[o];
            }
            if (related) macro_faults[m].push_back(i);
            if (read_side) read_side_faults[m].push_back(i);
        }
    }
}

// Several pulses, lane 0 good and up to 63 faults, with each fault active
// only at speed and only where its site held the initial value before the launch
static W sequence_group(const Pattern &p, const int *group, size_t count) {
    vector<W> input1(input_nets.size(), 0), input0(input_nets.size(), 0);
    for (size_t i = 0; i < input_nets.size(); i++) {
        if (p.inputs[i] == 1) input1[i] = ALL;
        else if (p.inputs[i] == 0) input0[i] = ALL;
    }
    int capture = p.launch + 1;
    Sequencer s;
    s.reset_memory();
    for (size_t j = 0; j < count; j++) s.inject_transition(faults[group[j]], 2ULL << j);
    for (size_t f = 0; f < scan_flops.size(); f++) {
        if (p.load[f] == 1) s.state1[f] = ALL;
        else if (p.load[f] == 0) s.state0[f] = ALL;
    }
    W launched = 0;
    for (int k = 1; k <= p.pulses; k++) {
        s.faults_on = k == capture;
        s.edge = k == p.launch ? Sequencer::LAUNCH : k == capture ? Sequencer::CAPTURE : Sequencer::SLOW;
        s.evaluate(input1, input0, false);
        if (k == p.launch)
            for (size_t j = 0; j < count; j++) {
                const Fault &f = faults[group[j]];
                int n = site_net1(f);
                bool initial = f.site == S_CLOCK || (n >= 0 && ((f.stuck ? s.one[n] : s.zero[n]) & 1));
                if (initial) launched |= 2ULL << j;
            }
        s.pulse();
    }
    W seen = 0;
    for (size_t f = 0; f < scan_flops.size(); f++) {
        W g1 = (s.state1[f] & 1) ? ALL : 0, g0 = (s.state0[f] & 1) ? ALL : 0;
        seen |= (g1 & s.state0[f]) | (g0 & s.state1[f]);
    }
    return seen & launched;
}

static int sequential_transition_simulate(int pattern_index, vector<int> &targets) {
    const Pattern &p = patterns[pattern_index];
    int groups = (targets.size() + 62) / 63;
    vector<char> hit(targets.size(), 0);
    parallel(groups, [&](int g, int) {
        size_t first = g * 63, last = min(targets.size(), first + 63);
        W seen = sequence_group(p, targets.data() + first, last - first);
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

// Fault simulation of up to 64 patterns with the same pulses whose capture is
// their last pulse. The good machine runs to the launch with the macros
// modelled, and the two frames around the launch go to the propagator with
// the macros' read data of both frames taken from it. A clock fault that
// stops a macro is left out, because the propagator holds the read data good.
static int simulate_last_capture(const vector<int> &members, vector<int> &targets, vector<Propagator> &workers) {
    const Pattern &first = patterns[members[0]];
    Sequencer s;
    s.reset_memory();
    Block b;
    b.count = members.size();
    b.input1.assign(input_nets.size(), 0);
    b.input0.assign(input_nets.size(), 0);
    for (size_t lane = 0; lane < members.size(); lane++) {
        const Pattern &p = patterns[members[lane]];
        W bit = 1ULL << lane;
        for (size_t f = 0; f < scan_flops.size(); f++) {
            if (p.load[f] == 1) s.state1[f] |= bit;
            else if (p.load[f] == 0) s.state0[f] |= bit;
        }
        for (size_t i = 0; i < input_nets.size(); i++) {
            if (p.inputs[i] == 1) b.input1[i] |= bit;
            else if (p.inputs[i] == 0) b.input0[i] |= bit;
        }
    }
    for (int k = 1; k < first.launch; k++) {
        s.evaluate(b.input1, b.input0, false);
        s.pulse();
    }
    s.evaluate(b.input1, b.input0, false);
    b.state1 = s.state1;
    b.state0 = s.state0;
    vector<vector<W>> before1 = s.read1, before0 = s.read0;
    s.pulse();
    b.one.assign(net_count, 0);
    b.zero.assign(net_count, 0);
    set_capture_sources(b.one.data(), b.zero.data(), b.state1, b.state0, b.input1, b.input0);
    for (size_t m = 0; m < macros.size(); m++)
        for (size_t bit = 0; bit < macros[m].read.size(); bit++) {
            int n = macros[m].read[bit];
            b.one[n] = before1[m][bit];
            b.zero[n] = before0[m][bit];
            b.one[net2[n]] = s.read1[m][bit];
            b.zero[net2[n]] = s.read0[m][bit];
        }
    eval_all(b.one.data(), b.zero.data());
    W valid = members.size() == 64 ? ALL : ((1ULL << members.size()) - 1);
    vector<int> seen_lane(targets.size(), -1);
    int chunk = 256;
    int chunks = (targets.size() + chunk - 1) / chunk;
    parallel(chunks, [&](int c, int t) {
        for (size_t i = c * chunk; i < min(targets.size(), (size_t)(c + 1) * chunk); i++) {
            const Fault &f = faults[targets[i]];
            bool stops_macro = false;
            if (f.site == S_CLOCK)
                for (int cell : f.killed)
                    if (macro_of_cell[cell] >= 0) stops_macro = true;
            if (stops_macro) continue;
            W seen = workers[t].detect_transition(f, faults2[targets[i]], b, valid, true);
            if (seen) seen_lane[i] = __builtin_ctzll(seen);
        }
    });
    int found = 0;
    vector<int> remaining;
    for (size_t i = 0; i < targets.size(); i++) {
        if (seen_lane[i] >= 0) {
            Fault &f = faults[targets[i]];
            f.cls = C_DT;
            f.cause = A_NONE;
            f.pattern = members[seen_lane[i]];
            patterns[members[seen_lane[i]]].detects++;
            found++;
        } else remaining.push_back(targets[i]);
    }
    targets.swap(remaining);
    return found;
}

// Simulate patterns whose capture is their last pulse, 64 of the same timing at a time
static int simulate_pending(const vector<int> &list, vector<int> &targets, vector<Propagator> &workers) {
    map<pair<int, int>, vector<int>> by_timing;
    for (int i : list) by_timing[{patterns[i].pulses, patterns[i].launch}].push_back(i);
    int found = 0;
    for (auto &entry : by_timing)
        for (size_t j = 0; j < entry.second.size(); j += 64) {
            vector<int> members(entry.second.begin() + j, entry.second.begin() + min(entry.second.size(), j + 64));
            found += simulate_last_capture(members, targets, workers);
        }

    // Clock faults that stop a macro go pulse by pulse, each pattern on its own
    vector<int> stopping;
    for (int i : targets)
        if (faults[i].site == S_CLOCK)
            for (int cell : faults[i].killed)
                if (macro_of_cell[cell] >= 0) {
                    stopping.push_back(i);
                    break;
                }
    if (stopping.empty() || list.empty()) return found;
    vector<char> hit(faults.size(), 0);
    for (size_t first = 0; first < stopping.size(); first += 63) {
        size_t count = min<size_t>(63, stopping.size() - first);
        vector<W> seen(list.size(), 0);
        parallel(list.size(), [&](int j, int) { seen[j] = sequence_group(patterns[list[j]], stopping.data() + first, count); });
        for (size_t k = 0; k < count; k++)
            for (size_t j = 0; j < list.size(); j++)
                if (seen[j] >> (k + 1) & 1) {
                    Fault &f = faults[stopping[first + k]];
                    f.cls = C_DT;
                    f.cause = A_NONE;
                    f.pattern = list[j];
                    patterns[list[j]].detects++;
                    hit[stopping[first + k]] = 1;
                    found++;
                    break;
                }
    }
    vector<int> remaining;
    for (int i : targets)
        if (!hit[i]) remaining.push_back(i);
    targets.swap(remaining);
    return found;
}

// Plans keep one address where they can, because the address registers of
// the banks do not reach any address in the next cycle. The read side
// launches at the third pulse: read data that switch from one known word to
// another, or a capture register that takes a known word. The write side
// launches at the first pulse into a write at the second, which a slow read
// at the third brings back for the fourth to capture.
// Address bits that a tie or a held input sets keep their value
static int reachable_address(const Macro &m, int address) {
    const Config &c = configs[T_FRAME];
    for (size_t a = 0; a < m.address.size(); a++) {
        int n = m.address[a];
        if (c.base_one[n] & 1) address |= 1 << a;
        else if (c.base_zero[n] & 1) address &= ~(1 << a);
    }
    return address;
}

static vector<Plan> macro_plans(const Macro &m, Rng &rng) {
    int words = m.words, bits = m.address.size();
    int a = reachable_address(m, rng.below(words));
    int b = reachable_address(m, a ^ (1 << rng.below(bits)));
    if (b >= words) b = a + 1 < words ? a + 1 : a - 1;
    vector<Plan> plans;
    plans.push_back({{{1, 1, a, 0}, {1, 1, a, 1}, {1, 0, a, -1}}, 3, "read launch"});
    plans.push_back({{{1, 1, a, 0}, {1, 0, a, -1}, {-1, -1, -1, -1}}, 3, "capture launch"});
    plans.push_back({{{1, 1, a, 0}, {1, 1, a, 1}, {1, 0, a, -1}}, 1, "write launch from a write"});
    plans.push_back({{{0, -1, -1, 0}, {1, 1, a, 1}, {1, 0, a, -1}}, 1, "write launch from idle"});
    plans.push_back({{{1, 0, a, 0}, {1, 1, a, 1}, {1, 0, a, -1}}, 1, "write launch from a read"});
    plans.push_back({{{1, 1, a, 0}, {1, 0, a, 1}, {1, 0, a, -1}}, 1, "read launch from a write"});
    plans.push_back({{{1, 1, a, 0}, {0, 1, a, 1}, {1, 0, a, -1}}, 1, "idle launch from a write"});
    plans.push_back({{{1, 1, a, 0}, {1, 1, b, 0}, {1, 1, a, 1}, {1, 0, a, -1}}, 2, "write launch from another address"});
    return plans;
}

// The word read back after a write must reach a scan flop at the last pulse.
// A search of one read-data bit stuck, in one frame with the read data free,
// gives the state and inputs that carry it there.
static bool read_back_cube(Search &s, const Macro &m, int bit, vector<pair<int, int>> &state, vector<pair<int, int>> &inputs) {
    Fault probe;
    probe.cell = m.cell;
    probe.site = S_STEM;
    probe.net = m.read[bit];
    probe.stuck = 0;
    Outcome o = s.run(&probe, {}, {}, backtrack_limit);
    if (o == FOUND)
        for (auto &a : s.cube()) {
            if (flop_of_state[a.first] >= 0) state.push_back(a);
            else if (source_kind[a.first] == 1) inputs.push_back(a);
        }
    s.release();
    return o == FOUND;
}

static void ram_sequential_transition(vector<int> &targets, vector<Propagator> &workers, Rng &rng, Rng &fill_rng, int rounds) {
    if (macros.empty() || targets.empty()) return;
    Justifier justifier(backtrack_limit * 10);
    Search reader(&configs[T_READ | T_FRAME]);
    double start = now();
    for (int round = 0; round < rounds; round++) {
        int found_round = 0, made = 0, failed = 0, plain = 0;
        vector<int> pending;
        vector<char> open(faults.size(), 0);
        for (int i : targets) open[i] = 1;
        for (size_t mi = 0; mi < macros.size(); mi++) {
            if (now() - start > phase_seconds) break;
            const Macro &m = macros[mi];
            int number = 0;
            for (auto &plan : macro_plans(m, rng)) {
                if ((int)plan.steps.size() + 1 > max_pulses) continue;
                // A word of equal bits and then its complement makes every bit switch, and BIST
                // data can write it; the polarity alternates so that both edges are launched
                vector<uint8_t> word(m.data.size(), (round + number++) & 1);
                vector<pair<int, int>> seen_state, seen_inputs;
                if (plan.launch + 1 < (int)plan.steps.size() + 1) read_back_cube(reader, m, rng.below(m.read.size()), seen_state, seen_inputs);
                Pattern p;
                bool data_goals = true;
                if (!justify_plan(justifier, m, plan, &word, seen_state, seen_inputs, rng, p)
                    && !justify_plan(justifier, m, plan, &word, {}, {}, rng, p)) {
                    data_goals = false;
                    if (!justify_plan(justifier, m, plan, nullptr, {}, {}, rng, p)) { failed++; continue; }
                }
                plain += !data_goals;
                transition_fill(p, fill_rng);
                p.pulses = plan.steps.size() + 1;
                p.launch = plan.launch;
                p.note = "macro " + to_string(mi) + " " + plan.note;
                patterns.push_back(p);
                made++;
                if (p.launch + 1 == p.pulses) {
                    pending.push_back(patterns.size() - 1);
                    continue;
                }
                // Slow pulses after the capture read the word back: simulate pulse by pulse
                vector<int> local;
                for (int i : macro_faults[mi])
                    if (open[i] && faults[i].cls != C_DT) local.push_back(i);
                found_round += sequential_transition_simulate(patterns.size() - 1, local);
            }
        }
        vector<int> remaining;
        for (int i : targets)
            if (faults[i].cls != C_DT) remaining.push_back(i);
        targets.swap(remaining);
        found_round += simulate_pending(pending, targets, workers);
        say("macro sequences: round %d, %d patterns (%d without data goals), %d plans not justified, %d faults detected, %zu open",
            round + 1, made, plain, failed, found_round, targets.size());
        if (now() - start > phase_seconds) {
            say("macro sequences: time-out after %.0f s", now() - start);
            break;
        }
        if (found_round == 0) break;
    }
}

// Sequences aimed at faults behind a macro's read data. A two-frame search
// with read data free gives the bits that the macro must return. With the
// read data before the launch alone (a launch from a capture register), a
// slow write of those bits and a slow read of them go before the launch.
// With the read data after the launch too (read data that switch at speed),
// two slow writes of the two words go before a launch that reads the second.
static void aimed_read_sequences(vector<int> &targets, vector<Propagator> &workers, Rng &rng, Rng &fill_rng, bool late_read) {
    if (macros.empty() || targets.empty()) return;
    const char *name = late_read ? "aimed read launches" : "aimed capture launches";
    vector<char> open(faults.size(), 0);
    for (int i : targets) open[i] = 1;
    vector<int> macro_of_read(net_count, -1), bit_of_read(net_count, -1);
    for (size_t m = 0; m < macros.size(); m++)
        for (size_t bit = 0; bit < macros[m].read.size(); bit++) {
            int n = macros[m].read[bit];
            macro_of_read[n] = m;
            bit_of_read[n] = bit;
            if (late_read) {
                macro_of_read[net2[n]] = m;
                bit_of_read[net2[n]] = bit;
            }
        }
    int relax = late_read ? T_READ | T_LATE : T_READ;
    vector<Search> searches;
    for (int t = 0; t < threads; t++) searches.emplace_back(&configs[relax]);
    Justifier justifier(backtrack_limit * 2);
    vector<char> tried(faults.size(), 0);
    long outcomes[3] = {0, 0, 0};
    int made = 0, failed = 0, total = 0, sweeps = 0;
    vector<int> pending;
    double start = now();
    bool late = false;
    // Take a batch of each macro in turn, so that a time-out leaves none of them untried
    vector<char> done(macros.size(), 0);
    for (size_t left = macros.size(); left > 0 && !late;) {
        for (size_t mi = 0; mi < macros.size() && !late; mi++) {
            if (done[mi]) continue;
            if (now() - start > phase_seconds) {
                late = true;
                break;
            }
            const Macro &m = macros[mi];
            vector<int> batch;
            for (int i : read_side_faults[mi]) {
                const Fault &f = faults[i];
                if (!open[i] || tried[i] || f.cls == C_DT) continue;
                batch.push_back(i);
                if (batch.size() >= 64) break;
            }
            if (batch.empty()) {
                done[mi] = 1;
                left--;
                continue;
            }
            // The read at the launch goes into the search as goals
            int address = reachable_address(m, rng.below(m.words));
            vector<pair<int, int>> read_goals;
            if (late_read) {
                read_goals.push_back({m.enable, 1});
                for (size_t a = 0; a < m.address.size(); a++) read_goals.push_back({m.address[a], address >> a & 1});
            }
            vector<vector<pair<int, int>>> cubes(batch.size());
            vector<int> outcome(batch.size());
            parallel(batch.size(), [&](int j, int t) {
                Search &s = searches[t];
                const Fault &f = faults[batch[j]];
                vector<pair<int, int>> goals = read_goals;
                goals.push_back({site_net1(f), f.stuck});
                outcome[j] = s.run(&faults2[batch[j]], goals, {}, backtrack_limit);
                if (outcome[j] == FOUND) cubes[j] = s.cube();
                s.release();
            });

            // Merge the cubes that read this macro alone, and at the launch too in a late read
            vector<map<int, int>> groups;
            for (size_t j = 0; j < batch.size(); j++) {
                tried[batch[j]] = 1;
                outcomes[outcome[j]]++;
                if (outcome[j] != FOUND) continue;
                bool reads = false, other = false;
                for (auto &a : cubes[j]) {
                    int owner = macro_of_read[a.first];
                    if (owner == (int)mi && (!late_read || a.first >= frame_nets)) reads = true;
                    else if (owner >= 0 && owner != (int)mi) other = true;
                }
                if (!reads || other) continue;
                bool placed = false;
                for (auto &group : groups) {
                    bool fits = true;
                    for (auto &a : cubes[j]) {
                        auto it = group.find(a.first);
                        if (it != group.end() && it->second != a.second) { fits = false; break; }
                    }
                    if (!fits) continue;
                    for (auto &a : cubes[j]) group[a.first] = a.second;
                    placed = true;
                    break;
                }
                if (!placed) groups.push_back(map<int, int>(cubes[j].begin(), cubes[j].end()));
            }

            // Write the words and read them back, then launch and capture
            for (auto &group : groups) {
                vector<uint8_t> before(m.data.size(), 2), after(m.data.size(), 2);
                vector<pair<int, int>> state, inputs;
                for (auto &a : group) {
                    if (macro_of_read[a.first] >= 0) (a.first >= frame_nets ? after : before)[bit_of_read[a.first]] = a.second;
                    else if (flop_of_state[a.first] >= 0) state.push_back(a);
                    else inputs.push_back(a);
                }
                Pattern p;
                bool justified = false;
                for (int write : {0, -1}) {
                    vector<vector<pair<int, int>>> frames(2);
                    operation_goals(m, {1, 1, address, 0}, &before, frames[0]);
                    if (late_read) operation_goals(m, {1, 1, address, 0}, &after, frames[1]);
                    else operation_goals(m, {1, write, address, -1}, nullptr, frames[1]);
                    int budget = 6;
                    justified = justify_frames(justifier, frames, 1, state, inputs, rng, budget, p);
                    if (justified || late_read) break;
                }
                if (!justified) {
                    failed++;
                    continue;
                }
                transition_fill(p, fill_rng);
                p.pulses = 4;
                p.launch = 3;
                p.note = "macro " + to_string(mi) + (late_read ? " aimed read launch" : " aimed capture launch");
                patterns.push_back(p);
                pending.push_back(patterns.size() - 1);
                made++;
            }
            if (pending.size() >= 64) {
                total += simulate_pending(pending, targets, workers);
                pending.clear();
                fill(open.begin(), open.end(), 0);
                for (int i : targets) open[i] = 1;
            }
        }
        if (++sweeps % 10 == 0) say("%s: %d patterns, %d faults detected, %zu open", name, made, total, targets.size());
    }
    total += simulate_pending(pending, targets, workers);
    if (late) say("%s: time-out after %.0f s", name, now() - start);
    say("%s: searches found %ld, proved %ld impossible, aborted %ld", name, outcomes[FOUND], outcomes[UNTESTABLE], outcomes[ABORTED]);
    say("%s: %d patterns, %d not justified, %d faults detected, %zu open", name, made, failed, total, targets.size());
}

// Switching between the frame before the launch edge and the frame after it
static vector<int> activity_nets;
static vector<long> net_weight;

static void build_activity_nets() {
    net_weight.assign(net_count, 0);
    for (auto &cell : cells)
        for (int n : cell.in)
            if (n >= 0) net_weight[n]++;
    for (int n : output_nets) net_weight[n]++;
    vector<char> listed(net_count, 0);
    for (size_t i = 0; i < input_nets.size(); i++)
        if (input_role[i] != "clock") listed[input_nets[i]] = 1;
    for (int n = 2; n < model_nets; n++) {
        int k = driver_node[n];
        if ((k >= 0 && k < (int)frame_nodes && nodes[k].cell >= 0) || source_kind[n] == 4) listed[n] = 1;
    }
    for (int n = 2; n < model_nets; n++)
        if (listed[n]) activity_nets.push_back(n);
}

struct Switching { long toggles = 0, weighted = 0; };

static void count_switching(const vector<W> &before1, const vector<W> &before0, const vector<W> &after1, const vector<W> &after0,
                            W lanes, vector<Switching> &out, vector<char> *nets) {
    for (int n : activity_nets) {
        // An unknown value on either side counts as a toggle
        W toggled = ~((before1[n] & after1[n]) | (before0[n] & after0[n])) & lanes;
        if (nets) (*nets)[n] = toggled & 1;
        while (toggled) {
            int lane = __builtin_ctzll(toggled);
            out[lane].toggles++;
            out[lane].weighted += net_weight[n];
            toggled &= toggled - 1;
        }
    }
}

static void capture_switching(const vector<int> &members, const vector<const vector<uint8_t> *> &loads, vector<Switching> &out,
                              vector<char> *nets) {
    Sequencer s;
    s.reset_memory();
    const Pattern &first = patterns[members[0]];
    vector<W> input1(input_nets.size(), 0), input0(input_nets.size(), 0);
    for (size_t lane = 0; lane < members.size(); lane++) {
        const Pattern &p = patterns[members[lane]];
        W bit = 1ULL << lane;
        for (size_t f = 0; f < scan_flops.size(); f++) {
            if ((*loads[lane])[f] == 1) s.state1[f] |= bit;
            else if ((*loads[lane])[f] == 0) s.state0[f] |= bit;
        }
        for (size_t i = 0; i < input_nets.size(); i++) {
            if (p.inputs[i] == 1) input1[i] |= bit;
            else if (p.inputs[i] == 0) input0[i] |= bit;
        }
    }
    vector<W> before1, before0;
    for (int k = 1; k <= first.launch + 1; k++) {
        s.evaluate(input1, input0, false);
        if (k == first.launch) {
            before1 = s.one;
            before0 = s.zero;
        }
        if (k <= first.launch) s.pulse();
    }
    W lanes = members.size() == 64 ? ALL : (1ULL << members.size()) - 1;
    out.assign(members.size(), Switching());
    count_switching(before1, before0, s.one, s.zero, lanes, out, nets);
}

static void write_net_activity(const string &name, const string &header, const vector<char> &nets) {
    FILE *out = fopen(name.c_str(), "w");
    if (!out) fail("cannot write " + name);
    fprintf(out, "%s\n", header.c_str());
    for (int n : activity_nets) fprintf(out, "%d %d\n", n, nets[n]);
    fclose(out);
}

// The busiest launch-to-capture cycle for either fill of the same cubes
static void capture_activity(const string &folder) {
    vector<int> capture;
    for (int i : kept_patterns)
        if (!patterns[i].chain) capture.push_back(i);
    if (capture.empty()) fail("no capture pattern to measure");
    vector<vector<uint8_t>> versions[2];
    for (int fill = 0; fill < 2; fill++) versions[fill].resize(capture.size());
    for (size_t j = 0; j < capture.size(); j++) {
        const Pattern &p = patterns[capture[j]];
        const vector<uint8_t> &cube = p.cube.empty() ? p.load : p.cube;
        versions[fill_mode][j] = p.load;
        vector<uint8_t> other = cube;
        if (fill_mode == F_RANDOM) adjacent_fill(other);
        else {
            Rng side(seed * 0x9E3779B97F4A7C15ULL + capture[j] + 1);
            for (auto &v : other)
                if (v == 2) v = side.next() & 1;
        }
        versions[1 - fill_mode][j] = other;
    }
    map<pair<int, int>, vector<int>> by_timing;
    for (size_t j = 0; j < capture.size(); j++) by_timing[{patterns[capture[j]].pulses, patterns[capture[j]].launch}].push_back(j);
    vector<vector<int>> groups;
    for (auto &entry : by_timing)
        for (size_t j = 0; j < entry.second.size(); j += 64)
            groups.push_back(vector<int>(entry.second.begin() + j, entry.second.begin() + min(entry.second.size(), j + 64)));
    vector<Switching> result[2];
    for (int fill = 0; fill < 2; fill++) result[fill].resize(capture.size());
    parallel(groups.size() * 2, [&](int task, int) {
        int fill = task % 2;
        const vector<int> &group = groups[task / 2];
        vector<int> members;
        vector<const vector<uint8_t> *> loads;
        for (int j : group) {
            members.push_back(capture[j]);
            loads.push_back(&versions[fill][j]);
        }
        vector<Switching> out;
        capture_switching(members, loads, out, nullptr);
        for (size_t lane = 0; lane < group.size(); lane++) result[fill][group[lane]] = out[lane];
    });
    for (int fill = 0; fill < 2; fill++) {
        map<string, long> busiest;
        for (size_t j = 0; j < capture.size(); j++) {
            string kind = patterns[capture[j]].note.substr(0, patterns[capture[j]].note.find(' '));
            busiest[kind] = max(busiest[kind], result[fill][j].weighted);
        }
        string text;
        for (auto &entry : busiest) text += " " + entry.first + " " + to_string(entry.second);
        say("capture switching, %s fill: busiest weighted count by pattern kind:%s", fill_name[fill], text.c_str());
    }
    for (int fill = 0; fill < 2; fill++) {
        size_t best = 0;
        for (size_t j = 1; j < capture.size(); j++)
            if (result[fill][j].weighted > result[fill][best].weighted) best = j;
        vector<char> nets(net_count, 0);
        vector<Switching> out;
        capture_switching({capture[best]}, {&versions[fill][best]}, out, &nets);
        char header[256];
        snprintf(header, sizeof header, "pattern %d toggles %ld weighted %ld", pattern_number[capture[best]], out[0].toggles, out[0].weighted);
        write_net_activity(folder + "/capture_" + fill_name[fill] + ".txt", header, nets);
        say("capture switching, %s fill: busiest pattern %d, %ld of %zu nets toggle, %ld weighted by fan-out", fill_name[fill],
            pattern_number[capture[best]], out[0].toggles, activity_nets.size(), out[0].weighted);
    }
}

// The busiest shift cycle, over a sample of loads shifted in while the
// previous responses shift out
static void shift_activity(const string &folder) {
    if (chain_polarity.size() != scan_flops.size()) fail("model: no polarity for every scan flop");
    vector<int> order_kept = kept_patterns;
    vector<pair<int, int>> sample;  // (pattern, pattern before it)
    vector<int> capture_positions;
    for (size_t j = 0; j < order_kept.size(); j++)
        if (!patterns[order_kept[j]].chain) capture_positions.push_back(j);
    size_t count = min<size_t>(64, capture_positions.size());
    for (size_t j = 0; j < count; j++) {
        size_t position = capture_positions[j * capture_positions.size() / count];
        sample.push_back({order_kept[position], order_kept[position - 1]});
    }
    int length = chain_length();
    vector<size_t> offset(chains.size(), 0);
    for (size_t c = 1; c < chains.size(); c++) offset[c] = offset[c - 1] + chains[c - 1].size();
    auto run = [&](const vector<pair<int, int>> &lanes, int wanted, vector<Switching> *best, int *best_cycle, vector<char> *nets) {
        Sequencer s;
        s.model_macros = false;
        for (size_t lane = 0; lane < lanes.size(); lane++) {
            const Pattern &previous = patterns[lanes[lane].second];
            W bit = 1ULL << lane;
            for (size_t f = 0; f < scan_flops.size(); f++) {
                if (previous.expect_state[f] == 1) s.state1[f] |= bit;
                else if (previous.expect_state[f] == 0) s.state0[f] |= bit;
            }
        }
        W lanes_mask = lanes.size() == 64 ? ALL : (1ULL << lanes.size()) - 1;
        vector<W> input1, input0, before1, before0;
        vector<Switching> cycle(lanes.size());
        int step = length > 64 ? 4 : 1;
        for (int t = 0; t <= length; t++) {
            set_shift_inputs(input1, input0, 0, 0);
            for (size_t c = 0; c < chains.size(); c++) {
                W one = 0, zero = 0;
                int place = length - 1 - t;
                for (size_t lane = 0; lane < lanes.size(); lane++) {
                    int bit = 0;
                    if (place < (int)chains[c].size()) {
                        size_t f = offset[c] + place;
                        bit = patterns[lanes[lane].first].load[f] ^ chain_polarity[f];
                    }
                    (bit ? one : zero) |= 1ULL << lane;
                }
                input1[scan_in_index[c]] = one;
                input0[scan_in_index[c]] = zero;
            }
            s.evaluate(input1, input0, true);
            bool measured = wanted >= 0 ? t == wanted : t % step == 0 && t > 0;
            if (measured) {
                fill(cycle.begin(), cycle.end(), Switching());
                count_switching(before1, before0, s.one, s.zero, lanes_mask, cycle, nets);
                for (size_t lane = 0; lane < lanes.size() && best; lane++)
                    if (cycle[lane].weighted > (*best)[lane].weighted) {
                        (*best)[lane] = cycle[lane];
                        best_cycle[lane] = t;
                    }
            }
            bool next_measured = wanted >= 0 ? t + 1 == wanted : (t + 1) % step == 0;
            if (next_measured) {
                before1 = s.one;
                before0 = s.zero;
            }
            if (t < length) s.pulse();
        }
        // The chains must now hold the loads, which checks the polarities
        for (size_t lane = 0; lane < lanes.size(); lane++) {
            const Pattern &p = patterns[lanes[lane].first];
            for (size_t f = 0; f < scan_flops.size(); f++) {
                int v = (s.state1[f] >> lane & 1) ? 1 : (s.state0[f] >> lane & 1) ? 0 : 2;
                if (v != p.load[f]) fail("shift: scan flop " + to_string(f) + " does not hold its load after the shift");
            }
        }
        return cycle;
    };
    vector<Switching> best(sample.size());
    vector<int> best_cycle(sample.size(), -1);
    run(sample, -1, &best, best_cycle.data(), nullptr);
    size_t top = 0;
    for (size_t lane = 1; lane < sample.size(); lane++)
        if (best[lane].weighted > best[top].weighted) top = lane;
    if (best_cycle[top] < 0) best_cycle[top] = length;
    vector<char> nets(net_count, 0);
    vector<Switching> single = run({sample[top]}, best_cycle[top], nullptr, nullptr, &nets);
    char header[256];
    snprintf(header, sizeof header, "pattern %d cycle %d toggles %ld weighted %ld", pattern_number[sample[top].first], best_cycle[top],
             single[0].toggles, single[0].weighted);
    write_net_activity(folder + "/shift.txt", header, nets);
    say("shift switching: %zu loads sampled, busiest is shift cycle %d of pattern %d, %ld nets toggle, %ld weighted", sample.size(),
        best_cycle[top], pattern_number[sample[top].first], single[0].toggles, single[0].weighted);
}

static void run_transition(const string &folder, Rng &rng, int macro_rounds) {
    Rng fill_rng(seed * 0xD1B54A32D192ED03ULL + 5);
    chain_filter = scan_only_fault;
    chain_test();
    vector<Propagator> workers;
    for (int t = 0; t < threads; t++) workers.emplace_back();

    // Scan-only pins that the chain test missed cannot be seen in a capture.
    // Those on the scan enable could be launched by it alone, which the protocol holds.
    vector<int> targets, macro_pins;
    int shift = 0;
    for (int i : representatives()) {
        if (scan_only_fault[i] && in_scan_enable_cone(faults[i])) { faults[i].cls = C_AU; faults[i].cause = A_SCAN_ENABLE; shift++; }
        else if (scan_only_fault[i]) { faults[i].cls = C_ND; faults[i].cause = A_SHIFT; shift++; }
        else if (faults[i].site == S_MACRO) macro_pins.push_back(i);
        else targets.push_back(i);
    }
    say("transition: %zu targets, %zu macro pins, %d scan-only faults left to the shift", targets.size(), macro_pins.size(), shift);
    transition_random(targets, workers, rng, fill_rng);

    vector<int> clocks, logic;
    for (int i : targets) (faults[i].site == S_CLOCK ? clocks : logic).push_back(i);
    vector<int> untestable, late;
    deterministic_transition(logic, workers, untestable, late, fill_rng);
    say("deterministic: done, %zu open, %zu untestable, %zu not tried", logic.size(), untestable.size(), late.size());
    vector<char> is_late(faults.size(), 0);
    for (int i : late) is_late[i] = 1;
    for (int i : logic) {
        faults[i].cls = C_ND;
        faults[i].cause = is_late[i] ? A_TIMEOUT : A_ABORT;
    }
    vector<int> flop_clocks;
    for (int i : clocks) {
        bool macro_only = true;
        for (int c : faults[i].killed)
            if (macro_of_cell[c] < 0) macro_only = false;
        if (macro_only) {
            faults[i].cls = C_AU;
            faults[i].cause = A_MACRO;
        } else flop_clocks.push_back(i);
    }
    clock_patterns(flop_clocks, workers, untestable, fill_rng);
    for (int i : flop_clocks) {
        faults[i].cls = C_ND;
        faults[i].cause = A_CLOCK;
    }
    untestable.insert(untestable.end(), macro_pins.begin(), macro_pins.end());
    prove_untestable(untestable, folder);

    // Macro sequences try every fault left, and the causes come after them
    for (int i : untestable) {
        faults[i].cls = C_AU;
        faults[i].cause = A_MACRO;
    }
    vector<int> macro_targets;
    for (size_t i = 0; i < faults.size(); i++)
        if (faults[i].rep == (int)i && (faults[i].cls == C_AU || faults[i].cls == C_ND) && faults[i].site != S_NONE && !scan_only_fault[i])
            macro_targets.push_back(i);
    say("macro sequences: %zu faults to try", macro_targets.size());
    build_macro_faults();
    ram_sequential_transition(macro_targets, workers, rng, fill_rng, macro_rounds);
    aimed_read_sequences(macro_targets, workers, rng, fill_rng, false);
    aimed_read_sequences(macro_targets, workers, rng, fill_rng, true);
    vector<int> causes;
    for (int i : untestable)
        if (faults[i].cls != C_DT) causes.push_back(i);
    classify_transition(causes);
    write_outputs(folder);
    build_activity_nets();
    capture_activity(folder);
    shift_activity(folder);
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
        else if (a == "--fault-model") {
            string model_name = value();
            if (model_name != "stuck-at" && model_name != "transition") fail("unknown fault model " + model_name);
            transition = model_name == "transition";
        } else if (a == "--fill") {
            string name = value();
            if (name != "random" && name != "adjacent") fail("unknown fill " + name);
            fill_mode = name == "adjacent" ? F_ADJACENT : F_RANDOM;
        } else if (a == "--phase-seconds") phase_seconds = atof(value().c_str());
        else fail("unknown option " + a);
    }
    if (model.empty() || folder.empty()) fail("usage: engine --model FILE --out FOLDER [options]");
    log_file = fopen((folder + "/engine.log").c_str(), "w");
    if (!log_file) fail("cannot write the log in " + folder);
    read_model(model);
    model_nets = net_count;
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
    if (transition) {
        move_faults();
        classify_pins();
        collapse_transition();
    } else collapse();
    build_primes();
    if (transition) {
        for (int steps : {0, T_READ, T_READ | T_LATE})
            for (int relax : {steps, steps | T_FRAME}) build_transition_config(relax);
        for (int steps : cause_steps)
            for (int relax : {steps, steps | T_FRAME}) build_transition_config(relax);
    } else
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
    if (transition) {
        say("transition model, %s fill, %zu nets and %zu gates in the two frames", fill_name[fill_mode], (size_t)net_count, nodes.size());
        run_transition(folder, rng, macro_rounds);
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
