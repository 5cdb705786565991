#pragma once

#include <limits>
#include <map>
#include <string>
#include <vector>

namespace regate {

constexpr double infinity = std::numeric_limits<double>::infinity();

struct Point {
    double x = 0.0;
    double y = 0.0;
};

struct Box {
    double x0 = 0.0;
    double y0 = 0.0;
    double x1 = 0.0;
    double y1 = 0.0;

    bool contains(const Point& point) const { return point.x >= x0 && point.x <= x1 && point.y >= y0 && point.y <= y1; }
    bool overlaps(const Box& other) const { return x0 < other.x1 && other.x0 < x1 && y0 < other.y1 && other.y0 < y1; }
};

enum class Role { slow, typical, fast };

struct Options {
    double guard_ps = 2.0;
    double hold_allowance_ps = 20.0;
    double hold_margin_ps = 0.0;
    double area_budget_pct = 1.0;
    double max_displacement_um = 10.0;
    double save_threshold_pct = 2.0;
    int max_clones = 8;
    int cone_limit = 200;
    int xpath_limit = 2000;
    unsigned long seed = 1;
};

struct Corner {
    std::string name;
    Role role = Role::slow;
    std::vector<std::string> liberty;
    bool has_wire = false;
    double wire_resistance = 0.0;   // ohm per um
    double wire_capacitance = 0.0;  // fF per um
    bool has_signal = false;
    double signal_resistance = 0.0;   // ohm per um
    double signal_capacitance = 0.0;  // fF per um
};

struct Scene {
    std::string name;
    int mode = 0;
    int corner = 0;
};

struct Clock {
    int mode = 0;
    std::string name;
    double period = 0.0;
    std::string source_instance;
    std::string source_pin;
    std::string master;
};

// What launches the worst path into an enable on one side
struct Launch {
    enum class Kind { none, root, clock, port };
    Kind kind = Kind::none;
    std::string name;
    std::string instance;  // whose clock pin starts the path, empty for a port or where the export names none
    int line = 0;
};

// A port whose registers sit below two or more roots of its clock, counted from those roots
struct PortLaunch {
    std::string id;
    int mode = 0;
    std::string clock;
    std::string port;
    std::vector<std::string> roots;
    int line = 0;
};

struct Gate {
    std::string name;
    std::string master;
    Point location;
    bool fixed = false;
    std::string fixed_reason;
    std::string enable_net;
    std::string test_signal;
    std::string output_net;
    int line = 0;

    bool has_driver = false;
    std::string driver_instance;
    std::string driver_pin;
    std::string driver_master;  // "-" for a port
    Point driver_location;

    // [mode], empty until the gate's first activity record
    std::vector<char> has_activity;
    std::vector<double> rate;
    std::vector<std::string> rate_source;

    std::vector<double> setup;  // ideal-clock enable slack for each scene, NaN when not exported
    std::vector<double> fastest;  // the same with the enable cone sized to its fastest cells, slow scenes only
    std::vector<double> hold;
    std::vector<Launch> setup_launch;  // for each scene
    std::vector<Launch> hold_launch;
};

enum class NodeKind { source, gate, logic };
enum class SinkKind { reg, macro, gate, logic, other };

struct Node {
    int mode = 0;
    std::string name;
    NodeKind kind = NodeKind::source;
    std::string parent;
    Point location;
    int line = 0;
};

struct Sink {
    int mode = 0;
    std::string parent;
    SinkKind kind = SinkKind::reg;
    std::string instance;
    std::string pin;
    Point location;
    double capacitance = 0.0;
    bool movable = false;
    int line = 0;
};

struct Margin {
    bool present = false;
    double setup_in = infinity;
    double setup_out = infinity;
    double hold_in = infinity;
    double hold_out = infinity;
};

struct Register {
    std::string name;
    std::string master;
    Point location;
    double width = 0.0;
    double height = 0.0;
    bool movable = false;
    std::vector<Margin> margins;  // for each scene
};

// The timer's view of an enable driver at one scene
struct Drive {
    std::string instance;
    std::string pin;
    int scene = 0;
    std::string input_pin;    // input of the worst setup path through the driver
    double transition = 0.0;  // ps at that input
    double load = 0.0;        // fF on the driven net, pins and wire
    int line = 0;
};

// The cell of a logic node, with the transition at its clock input in one scene
struct NodeCell {
    int scene = 0;
    std::string node;
    std::string master;
    std::string input_pin;
    double transition = 0.0;
    int line = 0;
};

// An exported setup path that runs through an enable driver's output without ending on its net
struct Through {
    int scene = 0;
    std::string instance;
    std::string pin;
    int gate = -1;   // a gate's enable
    int xpath = -1;  // or a path between trees
    int path = -1;   // or a path to any other endpoint
    int line = 0;
};

// A setup path through enable drivers to an endpoint other than a gate's enable, at one scene
struct DriverPath {
    int scene = 0;
    std::string end_instance;  // PORT for an output port
    std::string end_pin;
    Launch launch;
    Launch capture;
    double setup = infinity;
    int line = 0;
};

struct Logic {
    std::string output;
    std::vector<std::string> inputs;
    std::string function;
    int line = 0;
};

struct Blockage {
    Box box;
    std::string kind;
};

struct DensityBin {
    Box box;
    double free_fraction = 0.0;
};

struct CrossPath {
    int mode = 0;
    int scene = 0;
    std::string launch;
    std::string capture;
    double setup = infinity;
    double hold = infinity;
};

struct Export {
    std::string path;
    std::string design;
    Box core;
    double row_height = 0.0;
    double site_width = 0.0;
    Options options;
    std::vector<Corner> corners;
    std::vector<std::string> modes;
    std::vector<Scene> scenes;
    std::vector<Clock> clocks;
    std::string tree_buffer;
    int cluster_size = 0;
    double cluster_diameter = 0.0;
    double cell_area = 0.0;
    double derate = 0.0;  // early and late, on the clock paths of every check
    std::vector<Gate> gates;
    std::vector<Node> nodes;
    std::vector<Sink> sinks;
    std::vector<Register> registers;
    std::map<std::string, Logic> logic;
    std::map<std::string, std::string> cuts;
    std::vector<Blockage> blockages;
    std::vector<DensityBin> density;
    std::vector<CrossPath> xpaths;
    std::vector<PortLaunch> port_launches;
    std::vector<Drive> drives;
    std::vector<Through> throughs;
    std::vector<DriverPath> driver_paths;
    std::vector<NodeCell> node_cells;
    std::map<std::pair<std::string, std::string>, Point> clock_pins;  // macro clock pins at their own place

    std::map<std::string, int> gate_index;
    std::map<std::string, int> register_index;

    int corner_of_role(Role role) const;
};

Export read_export(const std::string& path);

}  // namespace regate
