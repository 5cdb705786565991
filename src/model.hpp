#pragma once

#include "exchange.hpp"
#include "liberty.hpp"

#include <string>
#include <vector>

namespace regate {

// Liberty and wire figures of one corner
struct CornerModel {
    Role role = Role::slow;
    CellLibrary library;
    const BufferCell* buffer = nullptr;
    double wire_resistance = 0.0;   // ohm per um
    double wire_capacitance = 0.0;  // fF per um
    double clock_transition = 0.0;  // ps at every clock pin
    double padding_delay = 0.0;     // ps, tree buffer at its own input load

    double buffer_delay(double load) const { return buffer->delay.lookup(clock_transition, load); }
    double buffer_energy(double load) const { return buffer->energy.lookup(clock_transition, load); }
    double elmore(double length) const { return 0.5 * wire_resistance * wire_capacitance * length * length * 1e-3; }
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
    double rate = 1.0;     // output clock rate, NaN to follow the parent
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
    double frequency = 0.0;  // 1/ps of the mode's root clock above it
    double rate_scale = 1.0; // clock rate at this node relative to the root clock
    std::vector<int> leaves;
    std::vector<int> children;
};

struct Plan {
    std::vector<Instance> instances;
    std::vector<Root> roots;
};

// Per-corner figures of one distribution (the wire and buffers below a gate or root)
struct Stage {
    int sinks = 0;
    int levels = 0;
    int buffers = 0;
    double steiner = 0.0;
    double wire = 0.0;        // total wire for power
    double buffer_energy = 0.0;
    double pin_capacitance = 0.0;
    double load = 0.0;        // what the gate itself drives
    double cell_delay = 0.0;
    double buffer_delay = 0.0;
    double wire_delay = 0.0;
    double base = 0.0;        // cell + buffers + wire
};

struct Figures {
    // [corner][instance]
    std::vector<std::vector<Stage>> stage;
    std::vector<std::vector<double>> subtree;      // D
    // [corner][root]
    std::vector<std::vector<Stage>> root_stage;
    std::vector<std::vector<double>> deepest;      // W
    std::vector<std::vector<double>> root_arrival; // T, sinks of the root arrive here
    // [mode][instance], padding counts at the slow corner
    std::vector<std::vector<int>> padding;
    std::vector<std::vector<int>> leaf_padding;
    std::vector<std::vector<int>> root_leaf_padding;
    // [corner][mode][instance]
    std::vector<std::vector<std::vector<double>>> pin_arrival;
    std::vector<std::vector<std::vector<double>>> lag;  // W - clock pin arrival
    std::vector<std::vector<std::vector<double>>> sink_arrival;
    // power at the typical corner in the power mode, uW
    double tree_power = 0.0;
    double gate_power = 0.0;
    double register_power = 0.0;
    std::vector<double> subtree_power;  // [instance], own cost and everything below
    double total() const { return tree_power + gate_power + register_power; }
};

struct Model {
    const Export* data = nullptr;
    std::vector<CornerModel> corners;
    std::vector<PhysicalSink> sinks;
    std::vector<double> rates;  // for each gate, its output clock rate or NaN when unknown
    int slow = 0;
    int typical = 0;
    int power_mode = 0;
    double voltage = 0.0;

    const GateCell& cell(int corner, const std::string& master) const;
    Stage distribution(int corner, const Plan& plan, const std::vector<int>& leaves, const std::vector<int>& children,
                       const Point& driver, const GateCell* gate) const;
    Figures evaluate(const Plan& plan) const;
};

double steiner_factor(int pins);

}  // namespace regate
