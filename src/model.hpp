#pragma once

#include "exchange.hpp"
#include "liberty.hpp"

#include <algorithm>
#include <map>
#include <string>
#include <vector>

namespace regate {

// Timing and energy tables read as the timer reads them, extrapolated past their edges
double table_value(const Table& table, double transition, double load);
double energy_value(const EnergyModel& model, double transition, double load);

// Liberty and wire figures of one corner
struct CornerModel {
    Role role = Role::slow;
    CellLibrary library;
    const BufferCell* buffer = nullptr;
    double wire_resistance = 0.0;   // ohm per um
    double wire_capacitance = 0.0;  // fF per um
    double clock_transition = 0.0;  // ps at a gate's clock pin, behind a tree buffer
    double padding_delay = 0.0;     // ps, one chain step: the tree buffer driving another at its settled transition
    double padding_transition = 0.0;

    double buffer_delay(double load) const { return buffer_delay(clock_transition, load); }
    double buffer_delay(double transition, double load) const { return table_value(buffer->delay, transition, load); }
    double buffer_transition(double transition, double load) const { return table_value(buffer->transition, transition, load); }
    double buffer_energy(double load) const { return energy_value(buffer->energy, clock_transition, load); }
    double elmore(double length) const { return 0.5 * wire_resistance * wire_capacitance * length * length * 1e-3; }
    // wire of a length into a lumped load at its end
    double wire_delay(double length, double load) const
    {
        return wire_resistance * length * (0.5 * wire_capacitance * length + load) * 1e-3;
    }
    // chain step and the clock pins' transition from the tree buffer's own tables
    void settle(double cluster_load);
};

// A clock pin below a node, merged over modes
struct PhysicalSink {
    std::string instance;
    std::string pin;
    SinkKind kind = SinkKind::reg;
    Point location;
    double capacitance = 0.0;
    bool movable = false;
    int register_index = -1;
};

// Output clock rate of a gate in each mode, NaN to follow the parent
using Rates = std::vector<double>;

// A gate or a clone in a plan
struct Instance {
    std::string name;
    int gate = -1;         // original gate, or the gate a clone copies
    int family = -1;
    bool clone = false;
    bool removed = false;
    std::string master;
    Point location;
    int enable_gate = -1;  // gate whose enable net this instance takes
    Rates rates;           // [mode], a missing mode follows the parent
    int parent = -1;       // parent instance, -1 below a root node
    std::vector<int> leaves;
    std::vector<int> children;
};

// Source or logic node that starts a balanced tree in one mode
struct Root {
    int mode = 0;
    std::string node;
    Point location;
    int parent_root = -1;
    bool logic = false;      // a logic node, such as a clock mux, rather than a clock source
    double frequency = 0.0;  // 1/ps of the mode's root clock above it
    double rate_scale = 1.0; // clock rate at this node relative to the root clock
    std::vector<int> leaves;
    std::vector<int> children;
};

struct Plan {
    std::vector<Instance> instances;
    std::vector<Root> roots;
};

// A child gate or macro clock pin of a driver's macro tree, with the tree buffers it hangs from
struct Branch {
    int child = -1;      // child instance, or -1 for a macro pin
    int sink = -1;       // macro pin sink
    int leaf = -1;       // leaf buffer of the tree, -1 when the pin hangs on the driver's own net
    int cluster = -1;    // cluster buffer, -1 when the tree has none
    double delay = 0.0;  // from the driver's output to the pin
    // from the driver's output to the outputs of the tree buffers above the pin
    double root_out = 0.0;
    double leaf_out = 0.0;
    double cluster_out = 0.0;
};

// Per-corner figures of the trees below one driver (a gate or a root). The tree builder gives the register sinks
// and the macro sinks (child gates, macro clock pins) a tree each when the driver has both, and one tree otherwise.
struct Stage {
    int sinks = 0;
    int levels = 0;           // buffers on the deepest own path
    int buffers = 0;          // tree buffers, chains apart
    double steiner = 0.0;
    double wire = 0.0;        // total wire for power
    double buffer_energy = 0.0;
    double pin_capacitance = 0.0;
    double load = 0.0;        // what the driver itself drives
    double cell_delay = 0.0;
    double buffer_delay = 0.0;
    double wire_delay = 0.0;
    double base = 0.0;        // cell to the deepest own pin
    bool has_registers = false;
    double register_delay = 0.0;  // driver output to the register sinks, mean
    int leaf_buffers = 0;         // of the macro tree
    int cluster_buffers = 0;
    std::vector<Branch> branches;

    // from the driver's input to its deepest sink, with the given delay below its deepest child
    double delay(double below) const;
    // from the driver's input to its latest child gate's clock pin
    double through() const;
};

// Added load on one enable net at one scene, rising then falling output of its driver
struct EnableLoad {
    double capacitance = 0.0;
    double delay[2] = {0.0, 0.0};       // added driver delay
    double before[2] = {0.0, 0.0};      // driver output transition at the present load
    double after[2] = {0.0, 0.0};       // and with the clones on the net
    double worst_delay() const { return std::max(delay[0], delay[1]); }
};

// The cell of a logic root, with the transition at its clock input
struct RootCell {
    const DriverArc* arc = nullptr;
    double transition = 0.0;
};

// A cell or port that drives gate enables, with the timer's view of it at each scene
struct EnableDriver {
    std::string instance;
    std::string pin;
    Point location;
    std::vector<int> gates;                 // gates whose enable net it drives
    std::vector<const DriverArc*> arc;      // [scene], null where the net is not loaded in that scene's model
    std::vector<double> transition;         // [scene] at the arc's input
    std::vector<double> load;               // [scene] on the net before the edit
    double start_length = 0.0;              // spanning tree over the driver and its gates' enable pins at the start
    std::vector<double> start_pins;         // [corner] their enable pin capacitance
};

// The balanced tree below a root, a point for its own start, each buffer, gate clock pin, register tree and macro
// pin
struct RootTree {
    std::vector<int> parent;
    std::vector<int> need;    // chain steps in front of the point, summed from the root
    std::vector<double> out;  // [point * corners + corner] natural arrival at its output, from the root's own start
};

struct PointRef {
    int root = -1;
    int point = -1;
};

struct Figures {
    // [corner][instance]
    std::vector<std::vector<Stage>> stage;
    std::vector<std::vector<double>> subtree;      // D without chains
    // [corner][root]
    std::vector<std::vector<Stage>> root_stage;
    std::vector<std::vector<double>> deepest;      // W
    std::vector<std::vector<double>> root_arrival; // T, sinks of the root arrive here
    // [mode][instance], chain steps at the slow corner between the nearest gate or root above and this pin
    std::vector<std::vector<int>> padding;
    std::vector<std::vector<int>> leaf_padding;      // in front of the instance's register tree
    std::vector<std::vector<int>> root_leaf_padding; // [mode][root]
    std::vector<std::vector<int>> chain_buffers;     // [mode][instance], chain buffers on the instance's own nets
    std::vector<std::vector<int>> root_chain_buffers;
    std::vector<int> buffers;                        // [mode] tree and chain buffers of the mode's roots
    // [corner][mode][instance]
    std::vector<std::vector<std::vector<double>>> pin_arrival;
    std::vector<std::vector<std::vector<double>>> lag;  // W - clock pin arrival, D(g) as built
    std::vector<std::vector<std::vector<double>>> sink_arrival;
    // power at the typical corner, summed over the priced modes, uW
    double tree_power = 0.0;
    double gate_power = 0.0;
    double register_power = 0.0;
    std::vector<double> subtree_power;  // [instance], own cost and everything below
    std::vector<double> mode_power;     // [mode], zero where the mode is not priced
    std::vector<std::vector<EnableLoad>> enable_load;  // [scene][driver]
    std::vector<RootTree> tree;                         // [root]
    std::vector<std::vector<PointRef>> pin_point;       // [mode][instance] a gate's clock pin
    std::vector<std::vector<PointRef>> traced_point;    // [mode][traced sink] the tree or macro pin it hangs from
    double total() const { return tree_power + gate_power + register_power; }
};

// Fixed figures of the tree builder, as its documentation gives them
struct TreeLimits {
    int leaf_sinks = 15;            // an H-tree level splits while a region holds more sinks than this
    int register_clustering = 200;  // register sinks are clustered above this count
    int macro_clustering = 10;      // macro sinks are clustered above this count
    int macro_cluster_size = 4;
};

struct Model {
    const Export* data = nullptr;
    std::vector<CornerModel> corners;
    std::vector<PhysicalSink> sinks;
    std::vector<Rates> rates;   // [mode][gate], output clock rate or NaN when unknown
    std::vector<char> priced;   // [mode], its power counts in every decision
    TreeLimits limits;
    int slow = 0;
    int typical = 0;
    int power_mode = 0;
    double voltage = 0.0;

    // enable drivers, and what else runs through their nets
    std::vector<EnableDriver> drivers;
    std::vector<int> driver_of;                         // [gate], -1 without a driver
    std::vector<std::vector<std::vector<int>>> through; // [gate][scene] other drivers on its enable's worst path
    std::vector<std::vector<int>> xpath_through;        // [xpath] drivers on its worst setup path
    std::vector<std::vector<int>> path_through;         // [driver path] drivers on it
    std::map<std::pair<int, std::string>, std::vector<RootCell>> root_cells;  // (mode, logic node) to [corner]
    void load_drivers();
    void add_enable_load(const Plan& plan, Figures& figures) const;
    EnableLoad driver_load(int driver, int scene, double added) const;
    double pin_penalty(const EnableLoad& load, int driver, int scene, const std::string& master, const std::string& reference) const;
    double enable_penalty(const Figures& figures, const Instance& instance, int scene) const;
    double xpath_penalty(const Figures& figures, int xpath) const;
    double path_penalty(const Figures& figures, int path) const;

    // sinks whose place in the tree is kept, the launching registers of enables
    std::vector<int> traced;        // sink indices
    std::vector<int> traced_index;  // [sink] index into traced, or -1
    // arrival as built, from the root's own start, where the clock paths to a traced sink and to a gate's clock
    // pin part; NaN where the two sit under different roots or the sink is not traced, infinity where the gate is
    // above the sink
    double parting(const Figures& figures, int corner, int mode, int sink, int instance) const;

    const GateCell& cell(int corner, const std::string& master) const;
    double cell_width(const std::string& master) const;
    Stage distribution(int corner, const Plan& plan, const std::vector<int>& leaves, const std::vector<int>& children,
                       const Point& driver, const GateCell* gate, const RootCell* root_cell = nullptr) const;
    Figures evaluate(const Plan& plan) const;
};

double steiner_factor(int pins);

}  // namespace regate
