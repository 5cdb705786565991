#include "engine.hpp"

#include "evaluate.hpp"
#include "exchange.hpp"
#include "liberty.hpp"
#include "logic.hpp"
#include "model.hpp"
#include "partition.hpp"
#include "placement.hpp"
#include "text.hpp"

#include <algorithm>
#include <cmath>
#include <cstdio>
#include <fstream>
#include <functional>
#include <map>
#include <memory>
#include <numeric>
#include <set>
#include <sstream>

namespace regate {

namespace {

const double nan_value = std::nan("");
// the deepest-arrival step sizes up to this many depths of a root, each by up to this many cells at once
const size_t deepest_levels = 4;
const int deepest_rungs = 2;
const long conflict_limit = 20000;
const int simulation_rounds = 4;

uint64_t hash_text(const std::string& text, uint64_t seed)
{
    uint64_t hash = 1469598103934665603ULL ^ seed;
    for (unsigned char c : text) {
        hash ^= c;
        hash *= 1099511628211ULL;
    }
    return hash;
}

struct Family {
    int id = 0;
    int survivor = -1;
    std::vector<int> members;
    std::vector<int> instances;
    Rates rates;
    double budget = infinity;
    double minimum_base = 0.0;
    double minimum_through = 0.0;  // own stage to the latest child gate, which hands its budget down
    double minimum_delay = 0.0;
    std::string action = "keep";
    std::string reason;
    std::vector<std::pair<int, std::string>> unfixable;  // mode, arithmetic
    bool sized_only = false;  // edited by lower_deepest alone, so its registers stay put
};

// The cell each instance of a partition takes: the smallest that drives its load within the limits, the quickest
// on its own arc, or the one that leaves its enable the most slack
enum class CellChoice { sized, quickest, fastest };

struct Candidate {
    Plan plan;
    Figures figures;
    std::vector<int> instances;
    int clusters = 1;
    bool identity = false;
    CellChoice choice = CellChoice::sized;
    double worst = infinity;      // worst predicted enable setup slack of the family, slow scenes
    double worst_hold = infinity; // worst predicted enable hold slack of the family, fast scenes
    double deepest = 0.0;         // largest subtree delay of the family, slow corner
    double widest_base = 0.0;     // largest own stage delay of the family, slow corner
    double widest_through = 0.0;  // largest delay from the family's clock pins to a child gate's, slow corner
    double power = 0.0;
    double added_area = 0.0;
    bool harms = false;
    int failing = 0;              // enables of the whole plan predicted below zero in a slow scene
};

class Engine {
public:
    explicit Engine(const Export& data) : data_(data), space_(data) {}

    std::vector<std::string> run();
    std::string summary() const { return summary_; }
    void start(const StartUser& use);

private:
    // setup
    void load_libraries();
    void build_graph();
    void classify_gates();
    void build_cones();

    // steps
    void merge_families();
    void set_budgets();
    void partition_families();
    void decide_family(int f);
    void decide_partition(int f);
    void drive_within_limits(int f);
    void lower_deepest();
    void pull_registers();

    // candidates
    Candidate identity(const Plan& plan, const Figures& figures, const std::vector<int>& instances) const;
    Candidate partition(const Plan& plan, const Figures& figures, int survivor, const std::vector<int>& members,
                        const std::vector<int>& instances, int clusters, const Rates& rates,
                        CellChoice choice = CellChoice::sized) const;
    void measure(Candidate& candidate) const;
    std::pair<double, double> quick_base(const Plan& plan, const std::vector<int>& instances, int clusters, uint64_t seed) const;
    void accept(Candidate& candidate, int family);
    void try_merge(std::vector<int> members);
    int largest_clusters(const Plan& plan, const std::vector<int>& instances) const;
    bool area_fits(const Candidate& candidate, const Candidate& current) const;
    bool enable_harmed(const Plan& plan, const Figures& figures, int instance) const;
    bool family_harmed(const Plan& plan, const Figures& figures, int family) const;
    std::vector<int> open_harmed(const Plan& plan, const Figures& figures) const;
    bool xpath_harmed(const Figures& figures, const std::vector<int>& owner, size_t p) const;
    bool driver_path_harmed(const Figures& figures, size_t p) const;
    size_t judged_paths() const { return data_.xpaths.size() + data_.driver_paths.size(); }
    bool path_harmed(const Figures& figures, const std::vector<int>& owner, size_t p) const;
    double side_arrival(const Figures& figures, int corner, int side) const;

    // figures
    double ideal_setup(int gate, int scene) const;
    double fastest_setup(int gate, int scene) const;
    double ideal_hold(int gate, int scene) const;
    double enable_wire(int corner, int gate, const Point& at) const;
    double predicted_setup(const Plan& plan, const Figures& figures, int instance, int scene) const;
    bool fails_setup(const Plan& plan, const Figures& figures, int instance) const;
    int failing_enables(const Plan& plan, const Figures& figures) const;
    double predicted_hold(const Plan& plan, const Figures& figures, int instance, int scene) const;
    bool setup_harms(double after, double start) const;
    bool hold_harms(double after, double start) const;
    Rates gate_rates(int gate) const;
    double launch_offset(const Figures& figures, int gate, int enable, int scene, bool hold) const;
    double derate_loss(const Plan& plan, const Figures& figures, int instance, int enable, int scene, double lag, bool hold) const;
    double clock_derate(const Plan& plan, const Figures& figures, int instance, int scene, bool hold) const;
    double clock_latency(const Figures& figures, int corner, int clock) const;
    double sink_arrival(const Figures& figures, const std::vector<int>& owner, int corner, int mode, int sink) const;
    std::vector<int> leaf_owners(const Plan& plan) const;
    double cross_skew(const Figures& figures, const std::vector<int>* owner, size_t path) const;
    double plan_area(const Plan& plan, const Figures& figures) const;
    bool drives(const GateCell& cell, double load) const;
    const GateCell* sized_cell(const std::string& master, double load) const;
    const GateCell* quickest_cell(const std::string& master, double load) const;
    const GateCell* fastest_cell(const Plan& plan, const Instance& instance, const Point& at, double load, double deepest_child,
                                 const std::function<double(const std::string&)>& added) const;
    double setup_growth(int gate, int scene, const std::string& master) const;
    const GateCell* next_faster(const Plan& plan, const Figures& figures, int instance, const std::string& master) const;
    bool swappable(const GateCell& cell, const GateCell& current) const;
    double cell_width(const std::string& master) const;
    std::vector<double> current_slacks(const Plan& plan, const Figures& figures, int instance) const;

    // output
    std::vector<std::string> records();
    std::string unique_name(const std::string& base);

    const Export& data_;
    Model model_;
    FreeSpace space_;

    std::map<std::pair<int, std::string>, const Node*> nodes_;
    std::vector<int> physical_parent_;
    std::vector<std::vector<std::string>> parent_node_;
    std::vector<bool> clocked_;
    std::vector<std::string> fixed_reason_;
    std::vector<int> depth_;
    std::vector<int> leaf_parent_;                 // original gate of each sink, -1 under a root
    std::vector<std::vector<int>> sink_root_;      // [mode][sink] root of a sink in that mode
    std::map<std::string, int> sink_of_instance_;  // first sink of each instance name
    std::vector<int> gate_instance_;               // instance of each gate in the original plan
    std::vector<std::pair<int, int>> xpath_sinks_; // launch and capture sink of each cross-tree path
    std::vector<std::vector<int>> gate_root_;      // [mode][gate] root of a gate in that mode
    std::vector<std::vector<int>> setup_launch_;   // [gate][scene] launching root, a clock or port set as -2 - index, -1 own root
    std::vector<std::vector<int>> hold_launch_;
    std::vector<std::vector<int>> setup_launch_sink_;  // [gate][scene] sink whose clock pin launches, -1 for none
    std::vector<std::vector<int>> hold_launch_sink_;
    std::vector<std::pair<int, int>> path_sides_;       // launch and capture side of each driver path, coded as a launch
    std::vector<std::vector<std::pair<int, int>>> clock_roots_;  // [clock, then port launch] roots with their register counts
    std::vector<std::vector<double>> start_slack_; // [gate][scene] start slack: setup slow, hold fast
    std::vector<int> start_owner_;                 // gate instance of each sink at the start
    std::vector<int> slow_scenes_;
    std::vector<int> fast_scenes_;

    Aig graph_;
    std::vector<uint32_t> enable_literal_;
    std::vector<bool> has_cone_;

    Plan original_;
    Figures before_;
    Plan plan_;
    Figures figures_;
    std::vector<Family> families_;
    std::vector<int> family_of_;
    std::vector<std::pair<int, int>> undecided_;

    struct Move {
        int register_index;
        Point location;
    };
    std::vector<Move> moves_;
    struct Stuck {
        int register_index;
        int scene;
        double margin;
    };
    std::vector<Stuck> stuck_;
    std::set<std::pair<int, int>> movers_;  // root and family whose accepted edit moved the root's arrival
    void note_movers(const Figures& after, const std::vector<int>& families);
    std::vector<int> group_of_;  // [family] joint step that sized it, -1 for none

    // Partition pass. A family still to be decided may carry harm that the edits below or beside it cause, and
    // must clear it when its turn comes, or the pass goes back to the first edit that harmed it.
    std::vector<char> open_;                  // [family] still to be decided, so its enables may carry harm
    std::vector<char> open_paths_;            // [xpath, then driver path] judged when the pass ends
    std::map<int, std::set<int>> carriers_;   // open family f (or path p as -1 - p), and the families whose edits left it harmed
    struct Checkpoint {
        size_t position;
        int family;
        Plan plan;
        Figures figures;
        std::vector<Family> families;
        std::set<std::pair<int, int>> movers;
        std::map<int, std::set<int>> carriers;
    };
    std::vector<Checkpoint> checkpoints_;
    size_t position_ = 0;
    void restore(Checkpoint& point);
    int group_count_ = 0;
    void join_group(const std::vector<int>& families);
    std::set<std::string> names_;
    std::string summary_;
};

// Setup

void Engine::load_libraries()
{
    model_.data = &data_;
    model_.slow = data_.corner_of_role(Role::slow);
    model_.typical = data_.corner_of_role(Role::typical);
    model_.power_mode = 0;
    model_.corners.resize(data_.corners.size());
    std::set<std::string> driver_masters;
    for (const Gate& gate : data_.gates)
        if (gate.has_driver && !gate.driver_master.empty() && gate.driver_master != "-")
            driver_masters.insert(gate.driver_master);
    for (const NodeCell& entry : data_.node_cells)
        driver_masters.insert(entry.master);

    for (size_t c = 0; c < data_.corners.size(); ++c) {
        const Corner& corner = data_.corners[c];
        CornerModel& figures = model_.corners[c];
        figures.role = corner.role;
        figures.library = read_cell_library(corner.liberty, data_.tree_buffer, driver_masters);
        if (!figures.library.buffer)
            throw InputError(data_.path + ": tree buffer " + data_.tree_buffer + " is not in the Liberty of corner " + corner.name);
        figures.buffer = &*figures.library.buffer;
        figures.wire_resistance = corner.wire_resistance;
        figures.wire_capacitance = corner.wire_capacitance;

        // A gate's clock pin sits behind a tree buffer that drives one macro cluster of the smallest gate cell
        double smallest_pin = infinity;
        for (const GateCell& cell : figures.library.gates)
            if (cell.clock_capacitance > 0.0)
                smallest_pin = std::min(smallest_pin, cell.clock_capacitance);
        if (std::isinf(smallest_pin))
            smallest_pin = figures.buffer->input_capacitance;
        figures.settle(model_.limits.macro_cluster_size * smallest_pin + 0.5 * data_.cluster_diameter * figures.wire_capacitance);
        if (figures.padding_delay <= 0.0)
            throw InputError(data_.path + ": tree buffer " + data_.tree_buffer + " has no positive delay in corner " + corner.name);

        for (const Gate& gate : data_.gates)
            if (!figures.library.find_gate(gate.master))
                throw InputError(data_.path + ":" + std::to_string(gate.line) + ": gate: master " + gate.master + " of " + gate.name +
                                 " is not a clock-gating cell in the Liberty of corner " + corner.name);
    }
    model_.load_drivers();
    model_.voltage = model_.corners[model_.typical].library.voltage;
    if (model_.voltage <= 0.0)
        throw InputError(data_.path + ": the Liberty of corner " + data_.corners[model_.typical].name + " gives no nom_voltage");

    for (size_t s = 0; s < data_.scenes.size(); ++s) {
        Role role = data_.corners[data_.scenes[s].corner].role;
        if (role == Role::slow)
            slow_scenes_.push_back(static_cast<int>(s));
        else if (role == Role::fast)
            fast_scenes_.push_back(static_cast<int>(s));
    }

    // The power mode is always priced, and any other mode whose activity the export gives
    const size_t mode_count = data_.modes.size();
    model_.rates.assign(mode_count, Rates(data_.gates.size(), nan_value));
    model_.priced.assign(mode_count, 0);
    model_.priced[model_.power_mode] = 1;
    for (size_t g = 0; g < data_.gates.size(); ++g)
        for (size_t m = 0; m < data_.gates[g].has_activity.size(); ++m)
            if (data_.gates[g].has_activity[m]) {
                model_.rates[m][g] = data_.gates[g].rate[m];
                model_.priced[m] = 1;
            }
}

void Engine::build_graph()
{
    const size_t gate_count = data_.gates.size();
    const size_t mode_count = data_.modes.size();
    for (const Node& node : data_.nodes)
        nodes_[{node.mode, node.name}] = &node;

    physical_parent_.assign(gate_count, -1);
    parent_node_.assign(gate_count, std::vector<std::string>(mode_count));
    clocked_.assign(gate_count, false);
    for (const Node& node : data_.nodes) {
        if (node.kind != NodeKind::gate)
            continue;
        int gate = data_.gate_index.at(node.name);
        clocked_[gate] = true;
        parent_node_[gate][node.mode] = node.parent;
        const Node* parent = nodes_.at({node.mode, node.parent});
        int parent_gate = parent->kind == NodeKind::gate ? data_.gate_index.at(parent->name) : -1;
        bool first = true;
        for (size_t m = 0; m < mode_count; ++m)
            if (static_cast<int>(m) != node.mode && !parent_node_[gate][m].empty())
                first = false;
        if (first) {
            physical_parent_[gate] = parent_gate;
        } else if (physical_parent_[gate] != parent_gate) {
            throw InputError(data_.path + ":" + std::to_string(node.line) + ": node: gate " + node.name +
                             " hangs from a different gate in another mode");
        }
    }

    // depth, refusing loops
    depth_.assign(gate_count, -1);
    for (size_t g = 0; g < gate_count; ++g) {
        std::vector<int> chain;
        int current = static_cast<int>(g);
        while (current >= 0 && depth_[current] < 0) {
            if (std::find(chain.begin(), chain.end(), current) != chain.end())
                throw InputError(data_.path + ": gate " + data_.gates[current].name + " is its own ancestor");
            chain.push_back(current);
            current = physical_parent_[current];
        }
        int depth = current >= 0 ? depth_[current] : -1;
        for (auto it = chain.rbegin(); it != chain.rend(); ++it)
            depth_[*it] = ++depth;
    }

    // sinks, merged over modes
    leaf_parent_.clear();
    std::map<std::pair<std::string, std::string>, int> sink_index;
    std::vector<std::vector<std::pair<int, std::string>>> sink_modes;
    for (const Sink& sink : data_.sinks) {
        if (sink.kind == SinkKind::gate)
            continue;
        auto key = std::make_pair(sink.instance, sink.pin);
        auto found = sink_index.find(key);
        int index = 0;
        if (found == sink_index.end()) {
            index = static_cast<int>(model_.sinks.size());
            sink_index.emplace(key, index);
            PhysicalSink entry;
            entry.instance = sink.instance;
            entry.pin = sink.pin;
            entry.kind = sink.kind;
            entry.location = sink.location;
            auto pin = data_.clock_pins.find({sink.instance, sink.pin});
            if (pin != data_.clock_pins.end())
                entry.location = pin->second;
            entry.capacitance = sink.capacitance;
            entry.movable = sink.movable;
            auto reg = data_.register_index.find(sink.instance);
            entry.register_index = reg != data_.register_index.end() ? reg->second : -1;
            model_.sinks.push_back(entry);
            leaf_parent_.push_back(-2);
            sink_modes.emplace_back();
            sink_of_instance_.emplace(sink.instance, index);
        } else {
            index = found->second;
        }
        const Node* parent = nodes_.at({sink.mode, sink.parent});
        int parent_gate = parent->kind == NodeKind::gate ? data_.gate_index.at(parent->name) : -1;
        if (leaf_parent_[index] != -2 && leaf_parent_[index] != parent_gate)
            throw InputError(data_.path + ":" + std::to_string(sink.line) + ": sink: " + sink.instance + " " + sink.pin +
                             " hangs from different gates in different modes");
        leaf_parent_[index] = parent_gate;
        sink_modes[index].push_back({sink.mode, sink.parent});
    }

    // one instance for each clocked gate
    gate_instance_.assign(gate_count, -1);
    for (size_t g = 0; g < gate_count; ++g) {
        if (!clocked_[g])
            continue;
        Instance instance;
        instance.name = data_.gates[g].name;
        instance.gate = static_cast<int>(g);
        instance.master = data_.gates[g].master;
        instance.location = data_.gates[g].location;
        instance.enable_gate = static_cast<int>(g);
        instance.rates = gate_rates(static_cast<int>(g));
        gate_instance_[g] = static_cast<int>(original_.instances.size());
        original_.instances.push_back(instance);
    }
    for (size_t g = 0; g < gate_count; ++g) {
        if (!clocked_[g] || physical_parent_[g] < 0)
            continue;
        int parent = gate_instance_[physical_parent_[g]];
        original_.instances[gate_instance_[g]].parent = parent;
        original_.instances[parent].children.push_back(gate_instance_[g]);
    }
    for (size_t s = 0; s < model_.sinks.size(); ++s)
        if (leaf_parent_[s] >= 0)
            original_.instances[gate_instance_[leaf_parent_[s]]].leaves.push_back(static_cast<int>(s));

    // source and logic nodes start the roots
    std::map<std::pair<int, std::string>, int> root_index;
    for (const Node& node : data_.nodes) {
        if (node.kind == NodeKind::gate)
            continue;
        Root root;
        root.mode = node.mode;
        root.node = node.name;
        root.location = node.location;
        root.logic = node.kind == NodeKind::logic;
        root_index[{node.mode, node.name}] = static_cast<int>(original_.roots.size());
        original_.roots.push_back(root);
    }
    for (Root& root : original_.roots) {
        const Node* node = nodes_.at({root.mode, root.node});
        std::string above = node->parent;
        while (above != "-") {
            const Node* parent = nodes_.at({root.mode, above});
            if (parent->kind != NodeKind::gate) {
                root.parent_root = root_index.at({root.mode, above});
                break;
            }
            above = parent->parent;
        }
    }
    for (const Node& node : data_.nodes) {
        if (node.kind != NodeKind::gate)
            continue;
        const Node* parent = nodes_.at({node.mode, node.parent});
        if (parent->kind == NodeKind::gate)
            continue;
        int gate = data_.gate_index.at(node.name);
        if (physical_parent_[gate] >= 0)
            throw InputError(data_.path + ":" + std::to_string(node.line) + ": node: gate " + node.name +
                             " hangs from a gate in one mode and from node " + node.parent + " in another");
        original_.roots[root_index.at({node.mode, node.parent})].children.push_back(gate_instance_[gate]);
    }
    sink_root_.assign(data_.modes.size(), std::vector<int>(model_.sinks.size(), -1));
    for (size_t s = 0; s < model_.sinks.size(); ++s) {
        for (const auto& [mode, parent] : sink_modes[s]) {
            const Node* node = nodes_.at({mode, parent});
            if (node->kind != NodeKind::gate)
                original_.roots[root_index.at({mode, parent})].leaves.push_back(static_cast<int>(s));
        }
    }

    // clock of each root, and its rate relative to that clock
    auto clock_at = [&](int mode, const std::string& node) -> const Clock* {
        for (const Clock& clock : data_.clocks)
            if (clock.mode == mode && clock.source_instance + "/" + clock.source_pin == node)
                return &clock;
        return nullptr;
    };
    auto clock_named = [&](int mode, const std::string& name) -> const Clock* {
        for (const Clock& clock : data_.clocks)
            if (clock.mode == mode && clock.name == name)
                return &clock;
        return nullptr;
    };
    std::function<double(int, const std::string&)> node_rate = [&](int mode, const std::string& name) -> double {
        if (name == "-")
            return 1.0;
        const Node* node = nodes_.at({mode, name});
        if (node->kind == NodeKind::gate) {
            double rate = model_.rates[mode][data_.gate_index.at(name)];
            return std::isnan(rate) ? node_rate(mode, node->parent) : rate;
        }
        double above = node_rate(mode, node->parent);
        if (node->kind == NodeKind::source) {
            const Clock* clock = clock_at(mode, name);
            const Clock* master = clock && clock->master != "-" ? clock_named(mode, clock->master) : nullptr;
            if (master)
                above *= std::min(1.0, master->period / clock->period);
        }
        return above;
    };
    for (Root& root : original_.roots) {
        int top = static_cast<int>(&root - &original_.roots[0]);
        while (original_.roots[top].parent_root >= 0)
            top = original_.roots[top].parent_root;
        const Clock* clock = clock_at(root.mode, original_.roots[top].node);
        if (!clock)
            for (const Clock& candidate : data_.clocks)
                if (candidate.mode == root.mode && !clock)
                    clock = &candidate;
        // a generated clock's rate is already relative to its master
        const Clock* master = clock && clock->master != "-" ? clock_named(root.mode, clock->master) : nullptr;
        root.frequency = master ? 1.0 / master->period : clock ? 1.0 / clock->period : 0.0;
        root.rate_scale = node_rate(root.mode, root.node);
    }

    // The register that divides a generated clock is a sink of its master's tree, so the generated tree starts
    // where the master's tree ends, as the core tree below the clock mux does.
    for (Root& root : original_.roots) {
        const Clock* clock = clock_at(root.mode, root.node);
        const Clock* master = clock && clock->master != "-" ? clock_named(root.mode, clock->master) : nullptr;
        if (root.parent_root >= 0 || !master)
            continue;
        auto found = root_index.find({root.mode, master->source_instance + "/" + master->source_pin});
        if (found != root_index.end() && &original_.roots[found->second] != &root)
            root.parent_root = found->second;
    }
    for (size_t r = 0; r < original_.roots.size(); ++r) {
        const Root& root = original_.roots[r];
        for (int leaf : root.leaves)
            sink_root_[root.mode][leaf] = static_cast<int>(r);
    }
    std::vector<std::vector<int>> gate_root(data_.modes.size(), std::vector<int>(original_.instances.size(), -1));
    std::function<void(int, int, int)> mark = [&](int mode, int root, int instance) {
        gate_root[mode][instance] = root;
        for (int leaf : original_.instances[instance].leaves)
            sink_root_[mode][leaf] = root;
        for (int child : original_.instances[instance].children)
            mark(mode, root, child);
    };
    for (size_t r = 0; r < original_.roots.size(); ++r)
        for (int child : original_.roots[r].children)
            mark(original_.roots[r].mode, static_cast<int>(r), child);

    for (const CrossPath& path : data_.xpaths) {
        int ends[2] = {-1, -1};
        for (int end = 0; end < 2; ++end) {
            const std::string& name = end == 0 ? path.launch : path.capture;
            auto sink = sink_of_instance_.find(name);
            if (sink != sink_of_instance_.end() && sink_root_[path.mode][sink->second] >= 0)
                ends[end] = sink->second;
            else
                throw InputError(data_.path + ": xpath: " + name + " is not a clock sink of mode " + data_.modes[path.mode]);
        }
        xpath_sinks_.push_back({ends[0], ends[1]});
    }

    gate_root_.assign(mode_count, std::vector<int>(gate_count, -1));
    for (size_t m = 0; m < mode_count; ++m)
        for (size_t g = 0; g < gate_count; ++g)
            if (gate_instance_[g] >= 0)
                gate_root_[m][g] = gate_root[m][gate_instance_[g]];

    // roots of each clock with their registers, as a port's delay follows the clock's latency, and after them the
    // roots of each port that counts from its own registers' roots
    clock_roots_.assign(data_.clocks.size(), {});
    for (size_t k = 0; k < data_.clocks.size(); ++k) {
        const Clock& clock = data_.clocks[k];
        for (size_t r = 0; r < original_.roots.size(); ++r) {
            const Root& root = original_.roots[r];
            if (root.mode != clock.mode)
                continue;
            size_t top = r;
            while (original_.roots[top].parent_root >= 0 && nodes_.at({root.mode, original_.roots[top].node})->kind != NodeKind::source)
                top = static_cast<size_t>(original_.roots[top].parent_root);
            if (original_.roots[top].node != clock.source_instance + "/" + clock.source_pin)
                continue;
            int registers = 0;
            for (size_t s = 0; s < model_.sinks.size(); ++s)
                registers += model_.sinks[s].kind == SinkKind::reg && sink_root_[root.mode][s] == static_cast<int>(r);
            if (registers > 0)
                clock_roots_[k].push_back({static_cast<int>(r), registers});
        }
    }
    std::map<std::string, int> port_set;
    for (const PortLaunch& port : data_.port_launches) {
        auto where = [&](const std::string& message) {
            return data_.path + ":" + std::to_string(port.line) + ": port: " + message;
        };
        int clock = -1;
        for (size_t k = 0; k < data_.clocks.size(); ++k)
            if (data_.clocks[k].mode == port.mode && data_.clocks[k].name == port.clock)
                clock = static_cast<int>(k);
        if (clock < 0)
            throw InputError(where(port.clock + " is not a clock of mode " + data_.modes[port.mode]));
        std::vector<std::pair<int, int>> own;
        for (const std::string& name : port.roots) {
            auto found = root_index.find({port.mode, name});
            if (found == root_index.end())
                throw InputError(where(name + " is not a source or logic node of mode " + data_.modes[port.mode]));
            for (const auto& entry : clock_roots_[clock])
                if (entry.first == found->second)
                    own.push_back(entry);
        }
        // roots without registers of the port's clock leave the clock's own latency, as retiming sets it
        port_set[port.id] = static_cast<int>(clock_roots_.size());
        clock_roots_.push_back(own.empty() ? clock_roots_[clock] : own);
    }

    // what launches each enable's worst paths, a root as its index, a clock as -2 - index, none as -1
    auto resolve = [&](const Launch& launch, int mode, const std::string& record) {
        if (launch.kind == Launch::Kind::root) {
            auto found = root_index.find({mode, launch.name});
            if (found == root_index.end())
                throw InputError(data_.path + ":" + std::to_string(launch.line) + ": " + record + ": " + launch.name +
                                 " is not a source or logic node of mode " + data_.modes[mode]);
            return found->second;
        }
        if (launch.kind == Launch::Kind::clock) {
            for (size_t k = 0; k < data_.clocks.size(); ++k)
                if (data_.clocks[k].mode == mode && data_.clocks[k].name == launch.name)
                    return -2 - static_cast<int>(k);
            throw InputError(data_.path + ":" + std::to_string(launch.line) + ": " + record + ": " + launch.name +
                             " is not a clock of mode " + data_.modes[mode]);
        }
        if (launch.kind == Launch::Kind::port) {
            auto found = port_set.find(launch.name);
            if (found == port_set.end())
                throw InputError(data_.path + ":" + std::to_string(launch.line) + ": " + record + ": port " + launch.name +
                                 " has no port record");
            if (data_.port_launches[found->second - data_.clocks.size()].mode != mode)
                throw InputError(data_.path + ":" + std::to_string(launch.line) + ": " + record + ": port " + launch.name +
                                 " is not of mode " + data_.modes[mode]);
            return -2 - found->second;
        }
        return -1;
    };
    setup_launch_.assign(gate_count, std::vector<int>(data_.scenes.size(), -1));
    hold_launch_ = setup_launch_;
    setup_launch_sink_ = setup_launch_;
    hold_launch_sink_ = setup_launch_;
    std::set<int> traced;
    for (size_t g = 0; g < gate_count; ++g) {
        for (size_t s = 0; s < data_.scenes.size(); ++s) {
            int mode = data_.scenes[s].mode;
            for (int side = 0; side < 2; ++side) {
                const Launch& launch = side == 0 ? data_.gates[g].setup_launch[s] : data_.gates[g].hold_launch[s];
                int& target = side == 0 ? setup_launch_[g][s] : hold_launch_[g][s];
                target = resolve(launch, mode, "launch");
                if (launch.instance.empty())
                    continue;
                auto sink = sink_of_instance_.find(launch.instance);
                if (sink == sink_of_instance_.end() || sink_root_[mode][sink->second] != target)
                    throw InputError(data_.path + ":" + std::to_string(launch.line) + ": launch: " + launch.instance +
                                     " is not a clock sink below " + launch.name + " in mode " + data_.modes[mode]);
                (side == 0 ? setup_launch_sink_ : hold_launch_sink_)[g][s] = sink->second;
                traced.insert(sink->second);
            }
        }
    }
    model_.traced.assign(traced.begin(), traced.end());
    model_.traced_index.assign(model_.sinks.size(), -1);
    for (size_t k = 0; k < model_.traced.size(); ++k)
        model_.traced_index[model_.traced[k]] = static_cast<int>(k);

    // the two ends of each path through enable drivers
    for (const DriverPath& path : data_.driver_paths) {
        int mode = data_.scenes[path.scene].mode;
        path_sides_.push_back({resolve(path.launch, mode, "through"), resolve(path.capture, mode, "through")});
    }

    // every instance name stays taken
    for (const Gate& gate : data_.gates)
        names_.insert(gate.name);
    for (const Register& reg : data_.registers)
        names_.insert(reg.name);
    for (const PhysicalSink& sink : model_.sinks)
        names_.insert(sink.instance);
    for (const Gate& gate : data_.gates)
        if (gate.has_driver)
            names_.insert(gate.driver_instance);
}

void Engine::classify_gates()
{
    const size_t gate_count = data_.gates.size();
    fixed_reason_.assign(gate_count, "");
    for (size_t g = 0; g < gate_count; ++g) {
        const Gate& gate = data_.gates[g];
        if (!clocked_[g])
            fixed_reason_[g] = "not_clocked";
        else if (gate.fixed)
            fixed_reason_[g] = gate.fixed_reason;
        else if (!model_.corners[model_.slow].library.find_gate(gate.master)->supported)
            fixed_reason_[g] = "fixed_kind";
    }

    // generated clocks at or below a gate, or above it
    auto is_generated = [&](const Node& node) {
        if (node.kind != NodeKind::source)
            return false;
        for (const Clock& clock : data_.clocks)
            if (clock.mode == node.mode && clock.source_instance + "/" + clock.source_pin == node.name)
                return clock.master != "-";
        return false;
    };
    auto mark = [&](int gate) {
        if (fixed_reason_[gate].empty())
            fixed_reason_[gate] = "fixed_generated";
    };
    for (const Node& node : data_.nodes) {
        if (is_generated(node)) {
            std::string above = node.parent;
            while (above != "-") {
                const Node* parent = nodes_.at({node.mode, above});
                if (parent->kind == NodeKind::gate)
                    mark(data_.gate_index.at(parent->name));
                above = parent->parent;
            }
        }
        if (node.kind == NodeKind::gate) {
            std::string above = node.parent;
            while (above != "-") {
                const Node* parent = nodes_.at({node.mode, above});
                if (is_generated(*parent))
                    mark(data_.gate_index.at(node.name));
                above = parent->parent;
            }
        }
    }
}

void Engine::build_cones()
{
    ConeBuilder builder(data_, graph_);
    enable_literal_.assign(data_.gates.size(), 0);
    has_cone_.assign(data_.gates.size(), false);
    for (size_t g = 0; g < data_.gates.size(); ++g) {
        if (!fixed_reason_[g].empty())
            continue;
        enable_literal_[g] = builder.net(data_.gates[g].enable_net);
        has_cone_[g] = true;
    }
}

// Figures

double Engine::ideal_setup(int gate, int scene) const
{
    double value = data_.gates[gate].setup[scene];
    return std::isnan(value) ? infinity : value;
}

double Engine::fastest_setup(int gate, int scene) const
{
    double value = data_.gates[gate].fastest[scene];
    return std::isnan(value) ? infinity : value;
}

double Engine::ideal_hold(int gate, int scene) const
{
    double value = data_.gates[gate].hold[scene];
    return std::isnan(value) ? infinity : value;
}

double Engine::enable_wire(int corner, int gate, const Point& at) const
{
    const Gate& entry = data_.gates[gate];
    if (!entry.has_driver)
        return 0.0;
    return model_.corners[corner].elmore(manhattan(entry.driver_location, at));
}

bool Engine::fails_setup(const Plan& plan, const Figures& figures, int instance) const
{
    for (int scene : slow_scenes_) {
        double slack = predicted_setup(plan, figures, instance, scene);
        if (!std::isnan(slack) && slack < 0.0)
            return true;
    }
    return false;
}

int Engine::failing_enables(const Plan& plan, const Figures& figures) const
{
    int failing = 0;
    for (size_t i = 0; i < plan.instances.size(); ++i)
        failing += !plan.instances[i].removed && fails_setup(plan, figures, static_cast<int>(i));
    return failing;
}

double Engine::predicted_setup(const Plan& plan, const Figures& figures, int instance, int scene) const
{
    const Scene& entry = data_.scenes[scene];
    double lag = figures.lag[entry.corner][entry.mode][instance];
    if (std::isnan(lag))
        return nan_value;
    const Instance& item = plan.instances[instance];
    int enable = item.enable_gate;
    double ideal = ideal_setup(enable, scene);
    if (std::isinf(ideal))
        return ideal;
    double shift = enable_wire(entry.corner, enable, data_.gates[enable].location) - enable_wire(entry.corner, enable, item.location);
    return ideal + shift - lag + launch_offset(figures, item.gate, enable, scene, false) -
           derate_loss(plan, figures, instance, enable, scene, lag, false) - model_.enable_penalty(figures, item, scene);
}

double Engine::predicted_hold(const Plan& plan, const Figures& figures, int instance, int scene) const
{
    const Scene& entry = data_.scenes[scene];
    double lag = figures.lag[entry.corner][entry.mode][instance];
    if (std::isnan(lag))
        return nan_value;
    const Instance& item = plan.instances[instance];
    int enable = item.enable_gate;
    double ideal = ideal_hold(enable, scene);
    if (std::isinf(ideal))
        return ideal;
    double shift = enable_wire(entry.corner, enable, item.location) - enable_wire(entry.corner, enable, data_.gates[enable].location);
    return ideal + shift + lag - launch_offset(figures, item.gate, enable, scene, true) -
           derate_loss(plan, figures, instance, enable, scene, lag, true);
}

// The lag is taken from the gate's own root. An enable launched under another root, or from a port whose delay
// follows its clock's latency or the roots of its own registers, gains or loses the gap between that arrival and
// the own root's.
double Engine::launch_offset(const Figures& figures, int gate, int enable, int scene, bool hold) const
{
    const Scene& entry = data_.scenes[scene];
    int launch = hold ? hold_launch_[enable][scene] : setup_launch_[enable][scene];
    int own = gate_root_[entry.mode][gate];
    if (launch == -1 || own < 0 || launch == own)
        return 0.0;
    double from = launch >= 0 ? figures.root_arrival[entry.corner][launch] : clock_latency(figures, entry.corner, -2 - launch);
    return figures.root_arrival[entry.corner][own] - from;
}

// The derates lengthen one clock path of the check and shorten the other below the point where they part. Under one
// root that point comes from the model's tree, where the launching register and the gate's clock pin last share a
// buffer, a gate or chain steps. Elsewhere it is taken at the source of the nearest root above both, where the
// common-path credit begins at the latest, so the loss is never understated. A port launch counts the capture path
// alone.
double Engine::derate_loss(const Plan& plan, const Figures& figures, int instance, int enable, int scene, double lag,
                           bool hold) const
{
    const double derate = data_.derate;
    const Scene& entry = data_.scenes[scene];
    int own = instance >= 0 ? gate_root_[entry.mode][plan.instances[instance].gate] : -1;
    if (derate <= 0.0 || own < 0)
        return 0.0;
    const std::vector<double>& arrival = figures.root_arrival[entry.corner];
    const std::vector<double>& deepest = figures.deepest[entry.corner];
    auto source = [&](int root) { return arrival[root] - deepest[root]; };
    double capture = arrival[own] - lag;
    int launch = hold ? hold_launch_[enable][scene] : setup_launch_[enable][scene];
    if (launch == -1 || launch == own) {
        double parting = source(own);
        int sink = (hold ? hold_launch_sink_ : setup_launch_sink_)[enable][scene];
        double point = model_.parting(figures, entry.corner, entry.mode, sink, instance);
        if (!std::isnan(point))
            parting = std::max(parting, std::min(source(own) + point, std::min(arrival[own], capture)));
        return derate * (arrival[own] - parting + capture - parting);
    }
    if (launch < -1)
        return derate * capture;
    std::set<int> above;
    for (int root = own; root >= 0; root = plan.roots[root].parent_root)
        above.insert(root);
    int common = launch;
    while (common >= 0 && !above.count(common))
        common = plan.roots[common].parent_root;
    double parting = common >= 0 ? source(common) : 0.0;
    return derate * std::max(0.0, arrival[launch] - parting + capture - parting);
}

// The arrival of the root nearest the register-weighted mean of a clock's roots, or of a port's own roots, as the
// Tcl layer sets it
double Engine::clock_latency(const Figures& figures, int corner, int clock) const
{
    const std::vector<std::pair<int, int>>& roots = clock_roots_[clock];
    if (roots.empty())
        return 0.0;
    double total = 0.0;
    int count = 0;
    for (const auto& [root, registers] : roots) {
        total += registers * figures.root_arrival[corner][root];
        count += registers;
    }
    double mean = total / count;
    double nearest = figures.root_arrival[corner][roots.front().first];
    for (const auto& [root, registers] : roots) {
        double arrival = figures.root_arrival[corner][root];
        if (std::fabs(arrival - mean) < std::fabs(nearest - mean))
            nearest = arrival;
    }
    return nearest;
}

std::vector<int> Engine::leaf_owners(const Plan& plan) const
{
    std::vector<int> owner(model_.sinks.size(), -1);
    for (size_t i = 0; i < plan.instances.size(); ++i)
        if (!plan.instances[i].removed)
            for (int leaf : plan.instances[i].leaves)
                owner[leaf] = static_cast<int>(i);
    return owner;
}

// A register below a gate takes the gate's sink arrival, one on a root's own stage the root's arrival
double Engine::sink_arrival(const Figures& figures, const std::vector<int>& owner, int corner, int mode, int sink) const
{
    if (owner[sink] >= 0) {
        double arrival = figures.sink_arrival[corner][mode][owner[sink]];
        if (!std::isnan(arrival))
            return arrival;
    }
    int root = sink_root_[mode][sink];
    return root >= 0 ? figures.root_arrival[corner][root] : 0.0;
}

// The Tcl layer's harm rule. A setup path at a slow scene may not lose more than the guard and end below the
// guard. A hold path at a fast scene may not add more than the allowance to what hold repair must insert on it,
// and repair inserts up to the flow's hold margin, not up to zero slack.
bool Engine::setup_harms(double after, double start) const
{
    const double guard = data_.options.guard_ps;
    return after < start - guard && after < guard;
}

bool Engine::hold_harms(double after, double start) const
{
    const double margin = data_.options.hold_margin_ps;
    return std::max(0.0, margin - after) - std::max(0.0, margin - start) > data_.options.hold_allowance_ps;
}

Rates Engine::gate_rates(int gate) const
{
    Rates rates(data_.modes.size());
    for (size_t m = 0; m < rates.size(); ++m)
        rates[m] = model_.rates[m][gate];
    return rates;
}

double Engine::cell_width(const std::string& master) const
{
    const GateCell* cell = model_.corners[model_.slow].library.find_gate(master);
    return std::max(data_.site_width, cell->area / data_.row_height);
}

double Engine::plan_area(const Plan& plan, const Figures& figures) const
{
    const CornerModel& slow = model_.corners[model_.slow];
    double area = 0.0;
    for (size_t i = 0; i < plan.instances.size(); ++i) {
        const Instance& instance = plan.instances[i];
        if (instance.removed)
            continue;
        area += slow.library.find_gate(instance.master)->area;
        const std::string& test = data_.gates[instance.gate].test_signal;
        if (instance.clone && (test == "tie0" || test == "tie1")) {
            const TieCell* tie = slow.library.smallest_tie(test == "tie1" ? 1 : 0);
            area += tie ? tie->area : 0.0;
        }
    }
    // one tree is built for every mode, so it takes the buffers of the mode that needs the most
    int buffers = 0;
    for (int count : figures.buffers)
        buffers = std::max(buffers, count);
    return area + static_cast<double>(buffers) * slow.buffer->area;
}

bool Engine::swappable(const GateCell& cell, const GateCell& current) const
{
    if (!cell.supported || cell.kind != current.kind || cell.clock_pin != current.clock_pin || cell.enable_pin != current.enable_pin ||
        cell.test_pin != current.test_pin || cell.out_pin != current.out_pin)
        return false;
    for (const CornerModel& corner : model_.corners)
        if (!corner.library.find_gate(cell.name))
            return false;
    return true;
}

// Smaller in area than the best so far, the name breaking a tie
bool smaller(const GateCell& cell, const GateCell* best)
{
    return !best || cell.area < best->area || (cell.area == best->area && cell.name < best->name);
}

// Within the cell's output limits at a load, its transition taken at the slow corner
bool Engine::drives(const GateCell& cell, double load) const
{
    const CornerModel& slow = model_.corners[model_.slow];
    const GateCell* figures = slow.library.find_gate(cell.name);
    return cell.max_capacitance >= load && table_value(figures->transition, slow.clock_transition, load) <= cell.max_transition;
}

// The gate's own cell where it drives its load within its limits, else the smallest cell that does
const GateCell* Engine::sized_cell(const std::string& master, double load) const
{
    const CellLibrary& library = model_.corners[model_.slow].library;
    const GateCell* current = library.find_gate(master);
    if (drives(*current, load))
        return current;
    auto smallest = [&](auto fits) {
        const GateCell* best = nullptr;
        for (const GateCell& cell : library.gates)
            if (swappable(cell, *current) && fits(cell) && smaller(cell, best))
                best = &cell;
        return best;
    };
    const GateCell* best = smallest([&](const GateCell& cell) { return drives(cell, load); });
    if (!best)
        best = smallest([&](const GateCell& cell) { return cell.max_capacitance >= load; });
    return best ? best : current;
}

// The quickest cell at this load in the slow corner, on its own arc
const GateCell* Engine::quickest_cell(const std::string& master, double load) const
{
    const CornerModel& slow = model_.corners[model_.slow];
    const GateCell* current = sized_cell(master, load);
    const GateCell* best = current;
    double best_delay = current->delay.lookup(slow.clock_transition, load);
    for (const GateCell& cell : slow.library.gates) {
        if (!swappable(cell, *current) || !drives(cell, load))
            continue;
        double delay = cell.delay.lookup(slow.clock_transition, load);
        if (delay < best_delay - 1e-9) {
            best = &cell;
            best_delay = delay;
        }
    }
    return best;
}

// The cell offered to a failing enable, the one that leaves it the most slack at the slow scenes with its stage
// delay and its setup growth against the start's cell together. The quickest arc alone would pick a cell with a DC
// suffix, whose setup is about 45 ps larger. The added capacitance on the enable net is given for each master.
const GateCell* Engine::fastest_cell(const Plan& plan, const Instance& instance, const Point& at, double load, double deepest_child,
                                     const std::function<double(const std::string&)>& added) const
{
    const int slow = model_.slow;
    const int enable = instance.enable_gate;
    const int driver = model_.driver_of[enable];
    auto slack = [&](const GateCell& cell) {
        Stage stage = model_.distribution(slow, plan, instance.leaves, instance.children, at, &cell);
        double delay = stage.delay(deepest_child);
        double worst = infinity;
        for (int scene : slow_scenes_) {
            double ideal = ideal_setup(enable, scene);
            if (std::isinf(ideal))
                continue;
            double growth = driver >= 0 ? model_.pin_penalty(model_.driver_load(driver, scene, added(cell.name)), driver, scene, cell.name,
                                                             data_.gates[enable].master)
                                        : 0.0;
            worst = std::min(worst, ideal - delay - growth);
        }
        return std::isinf(worst) ? -delay : worst;
    };
    const GateCell* current = sized_cell(instance.master, load);
    const GateCell* best = current;
    double best_slack = slack(*current);
    for (const GateCell& cell : model_.corners[slow].library.gates) {
        if (&cell == current || !swappable(cell, *current) || !drives(cell, load))
            continue;
        double value = slack(cell);
        if (value > best_slack + 1e-9) {
            best = &cell;
            best_slack = value;
        }
    }
    return best;
}

// Growth of a gate's setup time with the given master in place of its start's cell, at the enable transition of
// the start, as the enable load prices it
double Engine::setup_growth(int gate, int scene, const std::string& master) const
{
    int driver = model_.driver_of[gate];
    if (driver < 0)
        return 0.0;
    return model_.pin_penalty(model_.driver_load(driver, scene, 0.0), driver, scene, master, data_.gates[gate].master);
}

// The smallest cell that takes the instance's subtree quicker than the given master at the slow corner. The cell's
// own arc is not enough to judge by, because a larger cell gains most through the sharper transition that it hands
// its root buffers.
const GateCell* Engine::next_faster(const Plan& plan, const Figures& figures, int instance, const std::string& master) const
{
    const int slow = model_.slow;
    const Instance& item = plan.instances[instance];
    auto subtree = [&](const GateCell& cell) {
        Stage stage = model_.distribution(slow, plan, item.leaves, item.children, item.location, &cell);
        double deepest = stage.has_registers ? stage.register_delay : 0.0;
        for (const Branch& branch : stage.branches)
            deepest = std::max(deepest, branch.delay + (branch.child >= 0 ? figures.subtree[slow][branch.child] : 0.0));
        return std::make_pair(stage.cell_delay + deepest, stage.load);
    };
    const GateCell* current = model_.corners[slow].library.find_gate(master);
    double current_delay = subtree(*current).first;
    const GateCell* best = nullptr;
    for (const GateCell& cell : model_.corners[slow].library.gates) {
        if (!swappable(cell, *current) || (best && cell.area > best->area))
            continue;
        auto [delay, load] = subtree(cell);
        if (!drives(cell, load) || delay > current_delay - 0.5)
            continue;
        if (smaller(cell, best))
            best = &cell;
    }
    return best;
}

std::vector<double> Engine::current_slacks(const Plan& plan, const Figures& figures, int instance) const
{
    // setup at the slow scenes, hold at the fast ones
    std::vector<double> slacks(data_.scenes.size(), nan_value);
    for (size_t s = 0; s < data_.scenes.size(); ++s) {
        int scene = static_cast<int>(s);
        bool fast = std::find(fast_scenes_.begin(), fast_scenes_.end(), scene) != fast_scenes_.end();
        slacks[s] = fast ? predicted_hold(plan, figures, instance, scene) : predicted_setup(plan, figures, instance, scene);
    }
    return slacks;
}

// Candidates

Candidate Engine::identity(const Plan& plan, const Figures& figures, const std::vector<int>& instances) const
{
    Candidate candidate;
    candidate.plan = plan;
    candidate.figures = figures;
    candidate.instances = instances;
    candidate.clusters = static_cast<int>(instances.size());
    candidate.identity = true;
    measure(candidate);
    return candidate;
}

std::pair<double, double> Engine::quick_base(const Plan& plan, const std::vector<int>& instances, int clusters, uint64_t seed) const
{
    std::vector<int> leaves;
    std::vector<int> children;
    for (int index : instances) {
        leaves.insert(leaves.end(), plan.instances[index].leaves.begin(), plan.instances[index].leaves.end());
        children.insert(children.end(), plan.instances[index].children.begin(), plan.instances[index].children.end());
    }
    std::vector<Point> points;
    for (int leaf : leaves)
        points.push_back(model_.sinks[leaf].location);
    for (int child : children)
        points.push_back(plan.instances[child].location);
    std::vector<int> assignment = capacitated_medians(points, clusters, seed);
    int count = assignment.empty() ? 1 : *std::max_element(assignment.begin(), assignment.end()) + 1;
    const GateCell& cell = model_.cell(model_.slow, plan.instances[instances.front()].master);
    double widest = 0.0;
    double through = 0.0;
    for (int j = 0; j < count; ++j) {
        std::vector<int> own_leaves;
        std::vector<int> own_children;
        Point centre;
        double weight = 0.0;
        for (size_t i = 0; i < points.size(); ++i) {
            if (assignment[i] != j)
                continue;
            if (i < leaves.size())
                own_leaves.push_back(leaves[i]);
            else
                own_children.push_back(children[i - leaves.size()]);
            centre.x += points[i].x;
            centre.y += points[i].y;
            weight += 1.0;
        }
        if (weight > 0.0)
            centre = {centre.x / weight, centre.y / weight};
        Stage stage = model_.distribution(model_.slow, plan, own_leaves, own_children, centre, &cell);
        widest = std::max(widest, stage.base);
        through = std::max(through, stage.through());
    }
    return {widest, through};
}

Candidate Engine::partition(const Plan& plan, const Figures& figures, int survivor, const std::vector<int>& members,
                            const std::vector<int>& instances, int clusters, const Rates& rates, CellChoice choice) const
{
    Candidate candidate;
    candidate.plan = plan;
    candidate.choice = choice;
    Plan& next = candidate.plan;

    // items to split: leaves and child instances of the current instances
    std::vector<int> leaves;
    std::vector<int> children;
    for (int index : instances) {
        leaves.insert(leaves.end(), plan.instances[index].leaves.begin(), plan.instances[index].leaves.end());
        children.insert(children.end(), plan.instances[index].children.begin(), plan.instances[index].children.end());
    }
    std::vector<Point> points;
    std::vector<double> weights;
    for (int leaf : leaves) {
        points.push_back(model_.sinks[leaf].location);
        weights.push_back(std::max(1e-3, model_.sinks[leaf].capacitance));
    }
    for (int child : children) {
        points.push_back(plan.instances[child].location);
        weights.push_back(std::max(1e-3, model_.cell(model_.slow, plan.instances[child].master).clock_capacitance));
    }
    uint64_t seed = hash_text(data_.gates[survivor].name, data_.options.seed) + static_cast<uint64_t>(clusters);
    std::vector<int> assignment = capacitated_medians(points, clusters, seed);
    int count = assignment.empty() ? 1 : *std::max_element(assignment.begin(), assignment.end()) + 1;
    candidate.clusters = count;

    std::vector<std::vector<int>> cluster_leaves(count);
    std::vector<std::vector<int>> cluster_children(count);
    std::vector<Point> centres(count);
    std::vector<double> totals(count, 0.0);
    for (size_t i = 0; i < points.size(); ++i) {
        int j = assignment[i];
        if (i < leaves.size())
            cluster_leaves[j].push_back(leaves[i]);
        else
            cluster_children[j].push_back(children[i - leaves.size()]);
        centres[j].x += weights[i] * points[i].x;
        centres[j].y += weights[i] * points[i].y;
        totals[j] += weights[i];
    }
    // the survivor keeps the cluster nearest to it
    int survivor_instance = -1;
    for (int index : instances)
        if (plan.instances[index].gate == survivor && !plan.instances[index].clone)
            survivor_instance = index;
    if (survivor_instance < 0)
        survivor_instance = instances.front();
    for (int j = 0; j < count; ++j) {
        if (totals[j] > 0.0)
            centres[j] = {centres[j].x / totals[j], centres[j].y / totals[j]};
        else
            centres[j] = plan.instances[survivor_instance].location;
    }
    int home = 0;
    for (int j = 1; j < count; ++j)
        if (manhattan(centres[j], plan.instances[survivor_instance].location) < manhattan(centres[home], plan.instances[survivor_instance].location))
            home = j;

    // detach the old instances from their parent
    int parent = plan.instances[instances.front()].parent;
    for (int index : instances)
        next.instances[index].removed = true;
    std::vector<int> fresh;
    for (int j = 0; j < count; ++j) {
        int index = 0;
        if (j == home) {
            index = survivor_instance;
            next.instances[index].removed = false;
        } else {
            index = static_cast<int>(next.instances.size());
            Instance clone;
            clone.gate = survivor;
            clone.clone = true;
            clone.master = plan.instances[survivor_instance].master;
            next.instances.push_back(clone);
        }
        Instance& instance = next.instances[index];
        instance.family = plan.instances[survivor_instance].family;
        instance.rates = rates;
        instance.parent = parent;
        instance.leaves = cluster_leaves[j];
        instance.children = cluster_children[j];
        for (int child : instance.children)
            next.instances[child].parent = index;
        fresh.push_back(index);
    }
    auto replace = [&](std::vector<int>& list) {
        bool touched = false;
        std::vector<int> kept;
        for (int index : list) {
            if (std::find(instances.begin(), instances.end(), index) != instances.end())
                touched = true;
            else
                kept.push_back(index);
        }
        if (touched) {
            kept.insert(kept.end(), fresh.begin(), fresh.end());
            list = kept;
        }
    };
    if (parent >= 0)
        replace(next.instances[parent].children);
    else
        for (Root& root : next.roots)
            replace(root.children);

    // Pins already on each enable net, the family's own gates apart since they move with the candidate. Each
    // instance is priced with the load that it and the instances placed before it add, so a clone is not put
    // far out on a weak driver's net.
    const double signal = data_.corners[model_.slow].signal_capacitance;
    std::map<int, std::vector<Point>> net_pins;
    std::map<int, double> net_added;
    auto pins_of = [&](int driver) -> std::vector<Point>& {
        auto found = net_pins.find(driver);
        if (found != net_pins.end())
            return found->second;
        std::vector<Point>& pins = net_pins[driver];
        pins.push_back(model_.drivers[driver].location);
        for (const Instance& other : plan.instances)
            if (!other.removed && other.enable_gate >= 0 && model_.driver_of[other.enable_gate] == driver &&
                std::find(members.begin(), members.end(), other.gate) == members.end())
                pins.push_back(other.location);
        return pins;
    };
    auto added_load = [&](int driver, const Point& point, const std::string& master) {
        double nearest = infinity;
        for (const Point& pin : pins_of(driver))
            nearest = std::min(nearest, manhattan(pin, point));
        nearest = std::max(nearest, model_.cell_width(master));
        return net_added[driver] + model_.cell(model_.slow, master).enable_capacitance + nearest * signal;
    };

    // place each instance between its centre and an enable driver
    for (int j = 0; j < count; ++j) {
        Instance& instance = next.instances[fresh[j]];
        const GateCell& cell = model_.cell(model_.slow, instance.master);
        double deepest_child = 0.0;
        for (int child : instance.children)
            deepest_child = std::max(deepest_child, figures.subtree[model_.slow][child]);
        double best_score = -infinity;
        Point best_point = centres[j];
        int best_enable = survivor;
        for (int member : members) {
            // the survivor keeps its own enable pin and net
            if (j == home && member != survivor)
                continue;
            const Gate& gate = data_.gates[member];
            int steps = gate.has_driver ? 10 : 0;
            for (int step = 0; step <= steps; ++step) {
                double t = steps > 0 ? static_cast<double>(step) / steps : 0.0;
                Point point = centres[j];
                if (gate.has_driver)
                    point = {centres[j].x + t * (gate.driver_location.x - centres[j].x), centres[j].y + t * (gate.driver_location.y - centres[j].y)};
                Stage stage = model_.distribution(model_.slow, next, instance.leaves, instance.children, point, &cell);
                double delay = stage.delay(deepest_child);
                double score = infinity;
                int driver = model_.driver_of[member];
                double added = driver >= 0 ? added_load(driver, point, instance.master) : 0.0;
                for (int scene : slow_scenes_) {
                    double ideal = ideal_setup(member, scene);
                    if (std::isinf(ideal))
                        continue;
                    double shift = enable_wire(model_.slow, member, gate.location) - enable_wire(model_.slow, member, point);
                    double load = driver >= 0 ? model_.pin_penalty(model_.driver_load(driver, scene, added), driver, scene, instance.master, gate.master) : 0.0;
                    score = std::min(score, ideal + shift - delay - load);
                }
                if (std::isinf(score))
                    score = -delay * 1e-3;
                if (score > best_score + 1e-9) {
                    best_score = score;
                    best_point = point;
                    best_enable = member;
                }
            }
        }
        instance.enable_gate = best_enable;
        int driver = model_.driver_of[best_enable];
        Stage stage = model_.distribution(model_.slow, next, instance.leaves, instance.children, best_point, &cell);
        const GateCell* chosen = nullptr;
        if (choice == CellChoice::fastest) {
            auto added = [&](const std::string& master) { return driver >= 0 ? added_load(driver, best_point, master) : 0.0; };
            chosen = fastest_cell(next, instance, best_point, stage.load, deepest_child, added);
        } else {
            chosen = choice == CellChoice::quickest ? quickest_cell(instance.master, stage.load) : sized_cell(instance.master, stage.load);
        }
        if (driver >= 0) {
            net_added[driver] = added_load(driver, best_point, instance.master);
            pins_of(driver).push_back(best_point);
        }
        instance.master = chosen->name;
        // The free room is taken only when a candidate is accepted, so two instances of one candidate, both drawn
        // to their enable driver or to the one free spot near it, could land on one site. The tree model would then
        // order them by index alone. A later instance steps aside, onto the grid where no free site is left.
        double width = cell_width(instance.master);
        auto clash_of = [&](const Point& point) -> const Instance* {
            for (int k = 0; k < j; ++k) {
                const Instance& other = next.instances[fresh[k]];
                if (std::fabs(other.location.y - point.y) < 0.5 * data_.row_height &&
                    std::fabs(other.location.x - point.x) < 0.5 * (width + cell_width(other.master)) - 1e-9)
                    return &other;
            }
            return nullptr;
        };
        Point snapped;
        if (space_.snap(best_point, width, data_.row_height, snapped))
            instance.location = snapped;
        else
            instance.location = space_.on_grid(best_point, width, data_.row_height);
        for (int attempt = 0; attempt < 16; ++attempt) {
            const Instance* clash = clash_of(instance.location);
            if (!clash)
                break;
            double step = 0.5 * (width + cell_width(clash->master)) * (attempt / 2 + 1);
            Point target{clash->location.x + (attempt % 2 == 0 ? step : -step), clash->location.y};
            if (space_.snap(target, width, data_.row_height, snapped) && !clash_of(snapped))
                instance.location = snapped;
            else
                instance.location = space_.on_grid(target, width, data_.row_height);
        }
    }
    candidate.instances = fresh;
    candidate.figures = model_.evaluate(next);
    measure(candidate);
    return candidate;
}

void Engine::measure(Candidate& candidate) const
{
    const Plan& plan = candidate.plan;
    const Figures& figures = candidate.figures;
    candidate.worst = infinity;
    candidate.worst_hold = infinity;
    candidate.deepest = 0.0;
    candidate.widest_base = 0.0;
    candidate.widest_through = 0.0;
    for (int index : candidate.instances) {
        for (int scene : slow_scenes_) {
            double slack = predicted_setup(plan, figures, index, scene);
            if (!std::isnan(slack))
                candidate.worst = std::min(candidate.worst, slack);
        }
        for (int scene : fast_scenes_) {
            double slack = predicted_hold(plan, figures, index, scene);
            if (!std::isnan(slack))
                candidate.worst_hold = std::min(candidate.worst_hold, slack);
        }
        candidate.deepest = std::max(candidate.deepest, figures.subtree[model_.slow][index]);
        candidate.widest_base = std::max(candidate.widest_base, figures.stage[model_.slow][index].base);
        candidate.widest_through = std::max(candidate.widest_through, figures.stage[model_.slow][index].through());
    }
    candidate.power = figures.total();
    candidate.added_area = plan_area(plan, figures) - plan_area(original_, before_);
    if (candidate.identity)
        return;

    // The Tcl layer's rule against the start, clones answering for their original's start. A family still open
    // in the partition pass answers at its own turn.
    for (size_t i = 0; i < plan.instances.size() && !candidate.harms; ++i) {
        int family = plan.instances[i].family;
        if (family >= 0 && static_cast<size_t>(family) < open_.size() && open_[family])
            continue;
        candidate.harms = enable_harmed(plan, figures, static_cast<int>(i));
    }

    // Paths between trees move with their roots' deepest arrivals, and the Tcl layer retimes them with each
    // register at its gate's predicted sink arrival, which padding steps can move further. Both must pass.
    if (candidate.harms || judged_paths() == 0)
        return;
    std::vector<int> owner = leaf_owners(plan);
    for (size_t p = 0; p < judged_paths() && !candidate.harms; ++p)
        candidate.harms = !(p < open_paths_.size() && open_paths_[p]) && path_harmed(figures, owner, p);
}

bool Engine::path_harmed(const Figures& figures, const std::vector<int>& owner, size_t p) const
{
    if (p < data_.xpaths.size())
        return xpath_harmed(figures, owner, p);
    return driver_path_harmed(figures, p - data_.xpaths.size());
}

double Engine::side_arrival(const Figures& figures, int corner, int side) const
{
    if (side >= 0)
        return figures.root_arrival[corner][side];
    return side < -1 ? clock_latency(figures, corner, -2 - side) : 0.0;
}

// A path through enable drivers loses their added delay, and moves with its two ends' arrivals as retiming sets them
bool Engine::driver_path_harmed(const Figures& figures, size_t p) const
{
    const DriverPath& path = data_.driver_paths[p];
    int corner = data_.scenes[path.scene].corner;
    if (data_.corners[corner].role != Role::slow)
        return false;
    auto [launch, capture] = path_sides_[p];
    auto skew = [&](const Figures& state) { return side_arrival(state, corner, capture) - side_arrival(state, corner, launch); };
    double load = model_.path_penalty(figures, static_cast<int>(p)) - model_.path_penalty(before_, static_cast<int>(p));
    return setup_harms(path.setup + skew(figures) - load, path.setup + skew(before_));
}

bool Engine::xpath_harmed(const Figures& figures, const std::vector<int>& owner, size_t p) const
{
    const CrossPath& path = data_.xpaths[p];
    Role role = data_.corners[data_.scenes[path.scene].corner].role;
    if (role == Role::typical)
        return false;
    std::pair<double, double> skews[2] = {{cross_skew(before_, nullptr, p), cross_skew(figures, nullptr, p)},
                                          {cross_skew(before_, &start_owner_, p), cross_skew(figures, &owner, p)}};
    const double load = model_.xpath_penalty(figures, static_cast<int>(p)) - model_.xpath_penalty(before_, static_cast<int>(p));
    for (const auto& [start, after] : skews) {
        if (role == Role::slow && !std::isinf(path.setup) && setup_harms(path.setup + after - load, path.setup + start))
            return true;
        if (role == Role::fast && !std::isinf(path.hold) && hold_harms(path.hold - after, path.hold - start))
            return true;
    }
    return false;
}

// Derate loss of an instance's enable check, as its predicted slack takes it
double Engine::clock_derate(const Plan& plan, const Figures& figures, int instance, int scene, bool hold) const
{
    const Scene& entry = data_.scenes[scene];
    double lag = figures.lag[entry.corner][entry.mode][instance];
    if (instance < 0 || std::isnan(lag))
        return nan_value;
    return derate_loss(plan, figures, instance, plan.instances[instance].enable_gate, scene, lag, hold);
}

// An enable is harmed with the change of its clock paths' derate loss, and also without it, since retiming sets the
// predicted latencies on ideal clocks, which the timer does not derate. A clone answers for its original's start.
bool Engine::enable_harmed(const Plan& plan, const Figures& figures, int instance) const
{
    if (plan.instances[instance].removed)
        return false;
    int gate = plan.instances[instance].gate;
    const std::vector<double>& start = start_slack_[gate];
    auto underated = [&](double after, int scene, bool hold) {
        double change = clock_derate(plan, figures, instance, scene, hold) - clock_derate(original_, before_, gate_instance_[gate], scene, hold);
        return std::isnan(change) ? after : after + change;
    };
    for (int scene : slow_scenes_) {
        double after = predicted_setup(plan, figures, instance, scene);
        if (!std::isnan(after) && !std::isnan(start[scene]) &&
            (setup_harms(after, start[scene]) || setup_harms(underated(after, scene, false), start[scene])))
            return true;
    }
    for (int scene : fast_scenes_) {
        double after = predicted_hold(plan, figures, instance, scene);
        if (!std::isnan(after) && !std::isnan(start[scene]) &&
            (hold_harms(after, start[scene]) || hold_harms(underated(after, scene, true), start[scene])))
            return true;
    }
    return false;
}

bool Engine::family_harmed(const Plan& plan, const Figures& figures, int family) const
{
    for (size_t i = 0; i < plan.instances.size(); ++i)
        if (plan.instances[i].family == family && enable_harmed(plan, figures, static_cast<int>(i)))
            return true;
    return false;
}

std::vector<int> Engine::open_harmed(const Plan& plan, const Figures& figures) const
{
    std::set<int> harmed;
    for (size_t i = 0; i < plan.instances.size(); ++i) {
        int family = plan.instances[i].family;
        if (family >= 0 && static_cast<size_t>(family) < open_.size() && open_[family] && !harmed.count(family) &&
            enable_harmed(plan, figures, static_cast<int>(i)))
            harmed.insert(family);
    }
    if (std::find(open_paths_.begin(), open_paths_.end(), 1) != open_paths_.end()) {
        std::vector<int> owner = leaf_owners(plan);
        for (size_t p = 0; p < open_paths_.size(); ++p)
            if (open_paths_[p] && path_harmed(figures, owner, p))
                harmed.insert(-1 - static_cast<int>(p));
    }
    return {harmed.begin(), harmed.end()};
}

// Capture arrival less launch arrival of a cross-tree path, at the roots or, given the owners, at the registers
double Engine::cross_skew(const Figures& figures, const std::vector<int>* owner, size_t path) const
{
    const CrossPath& entry = data_.xpaths[path];
    int corner = data_.scenes[entry.scene].corner;
    auto [launch, capture] = xpath_sinks_[path];
    auto arrival = [&](int sink) {
        if (owner)
            return sink_arrival(figures, *owner, corner, entry.mode, sink);
        return figures.root_arrival[corner][sink_root_[entry.mode][sink]];
    };
    return arrival(capture) - arrival(launch);
}

void Engine::accept(Candidate& candidate, int family)
{
    // an edit that leaves open families harmed can be taken back when one of them can't clear it
    std::vector<int> carried = open_harmed(candidate.plan, candidate.figures);
    if (!carried.empty())
        checkpoints_.push_back({position_, family, plan_, figures_, families_, movers_, carriers_});
    for (int other : carried)
        carriers_[other].insert(family);

    // free room follows the gates that appear, move or go
    const CellLibrary& library = model_.corners[model_.slow].library;
    for (size_t i = 0; i < plan_.instances.size(); ++i) {
        const Instance& old = plan_.instances[i];
        if (!old.removed)
            space_.give(old.location, library.find_gate(old.master)->area);
    }
    for (size_t i = 0; i < candidate.plan.instances.size(); ++i) {
        const Instance& fresh = candidate.plan.instances[i];
        if (!fresh.removed)
            space_.take(fresh.location, library.find_gate(fresh.master)->area);
    }
    note_movers(candidate.figures, {family});
    plan_ = std::move(candidate.plan);
    figures_ = std::move(candidate.figures);
    families_[family].instances = candidate.instances;
    for (int index : candidate.instances)
        plan_.instances[index].family = family;
}

void Engine::restore(Checkpoint& point)
{
    const CellLibrary& library = model_.corners[model_.slow].library;
    for (const Instance& instance : plan_.instances)
        if (!instance.removed)
            space_.give(instance.location, library.find_gate(instance.master)->area);
    for (const Instance& instance : point.plan.instances)
        if (!instance.removed)
            space_.take(instance.location, library.find_gate(instance.master)->area);
    plan_ = std::move(point.plan);
    figures_ = std::move(point.figures);
    families_ = std::move(point.families);
    movers_ = std::move(point.movers);
    carriers_ = std::move(point.carriers);
}

// The Tcl layer blames a moved root arrival on these families alone when it retimes
void Engine::note_movers(const Figures& after, const std::vector<int>& families)
{
    const int corner = model_.slow;
    for (size_t r = 0; r < plan_.roots.size() && r < after.root_arrival[corner].size(); ++r) {
        double old_arrival = figures_.root_arrival[corner][r];
        double new_arrival = after.root_arrival[corner][r];
        if (std::isnan(old_arrival) || std::isnan(new_arrival) || std::fabs(new_arrival - old_arrival) < 1e-3)
            continue;
        for (int family : families)
            movers_.insert({static_cast<int>(r), family});
    }
}

// Families sized by one step are kept or dropped together. A family that two steps sized joins their groups,
// because dropping it undoes both.
void Engine::join_group(const std::vector<int>& families)
{
    group_of_.resize(families_.size(), -1);
    std::set<int> joined;
    for (int family : families)
        if (group_of_[family] >= 0)
            joined.insert(group_of_[family]);
    int label = group_count_++;
    for (int& group : group_of_)
        if (group >= 0 && joined.count(group))
            group = label;
    for (int family : families)
        group_of_[family] = label;
}

int Engine::largest_clusters(const Plan& plan, const std::vector<int>& instances) const
{
    size_t items = 0;
    for (int index : instances)
        items += plan.instances[index].leaves.size() + plan.instances[index].children.size();
    return static_cast<int>(std::max<size_t>(1, std::min<size_t>(static_cast<size_t>(data_.options.max_clones), items)));
}

bool Engine::area_fits(const Candidate& candidate, const Candidate& current) const
{
    double budget = data_.options.area_budget_pct / 100.0 * data_.cell_area;
    return candidate.added_area <= budget + 1e-9 || candidate.added_area <= current.added_area + 1e-9;
}

// Merge

void Engine::try_merge(std::vector<int> members)
{
    auto best_ideal = [&](int gate) {
        double worst = infinity;
        for (int scene : slow_scenes_)
            worst = std::min(worst, ideal_setup(gate, scene));
        return worst;
    };
    std::stable_sort(members.begin(), members.end(), [&](int a, int b) { return best_ideal(a) > best_ideal(b); });

    int family = family_of_[members.front()];
    for (size_t n = 1; n < members.size(); ++n) {
        int joining = members[n];
        Family& target = families_[family];
        Family& other = families_[family_of_[joining]];
        std::vector<int> trial = target.members;
        trial.push_back(joining);
        std::vector<int> instances = target.instances;
        instances.insert(instances.end(), other.instances.begin(), other.instances.end());
        // the merged family switches whenever either member did, in every mode
        Rates rates = target.rates;
        for (size_t m = 0; m < rates.size(); ++m)
            if (std::isnan(rates[m]) || (!std::isnan(other.rates[m]) && other.rates[m] > rates[m]))
                rates[m] = other.rates[m];

        // the separate gates as they stand
        std::vector<double> setup(data_.scenes.size(), infinity);
        std::vector<double> hold(data_.scenes.size(), infinity);
        for (int index : instances) {
            for (int scene : slow_scenes_) {
                double value = predicted_setup(plan_, figures_, index, scene);
                if (!std::isnan(value))
                    setup[scene] = std::min(setup[scene], value);
            }
            for (int scene : fast_scenes_) {
                double value = predicted_hold(plan_, figures_, index, scene);
                if (!std::isnan(value))
                    hold[scene] = std::min(hold[scene], value);
            }
        }
        Candidate current = identity(plan_, figures_, instances);

        // gates that meet merge only for the power threshold
        bool meets = true;
        for (int scene : slow_scenes_)
            meets &= setup[scene] >= data_.options.guard_ps;
        double own_power = 0.0;
        for (int index : instances)
            own_power += figures_.subtree_power[index];
        double least_saving = meets ? data_.options.save_threshold_pct / 100.0 * own_power : 0.0;

        int limit = std::min<int>(static_cast<int>(trial.size()), data_.options.max_clones);
        std::optional<Candidate> chosen;
        for (int clusters = 1; clusters <= limit; ++clusters) {
            Candidate candidate = partition(plan_, figures_, target.survivor, trial, instances, clusters, rates);
            if (candidate.harms || !area_fits(candidate, current) || candidate.power > figures_.total() - least_saving + 1e-9)
                continue;
            bool no_worse = true;
            for (int scene : slow_scenes_) {
                double worst = infinity;
                for (int index : candidate.instances) {
                    double value = predicted_setup(candidate.plan, candidate.figures, index, scene);
                    if (!std::isnan(value))
                        worst = std::min(worst, value);
                }
                no_worse &= worst >= setup[scene] - 1e-6;
            }
            for (int scene : fast_scenes_) {
                double worst = infinity;
                for (int index : candidate.instances) {
                    double value = predicted_hold(candidate.plan, candidate.figures, index, scene);
                    if (!std::isnan(value))
                        worst = std::min(worst, value);
                }
                no_worse &= worst >= hold[scene] - 1e-6;
            }
            if (no_worse && (!chosen || candidate.power < chosen->power))
                chosen = std::move(candidate);
        }
        if (!chosen)
            continue;

        int dissolved = family_of_[joining];
        target.members = trial;
        target.rates = rates;
        families_[dissolved].members.clear();
        families_[dissolved].instances.clear();
        family_of_[joining] = family;
        accept(*chosen, family);
    }
}

void Engine::merge_families()
{
    const size_t gate_count = data_.gates.size();
    families_.assign(gate_count, Family());
    family_of_.assign(gate_count, -1);
    for (size_t g = 0; g < gate_count; ++g) {
        Family& family = families_[g];
        family.id = static_cast<int>(g) + 1;
        family.survivor = static_cast<int>(g);
        family.members = {static_cast<int>(g)};
        family.rates = gate_rates(static_cast<int>(g));
        if (gate_instance_[g] >= 0) {
            family.instances = {gate_instance_[g]};
            plan_.instances[gate_instance_[g]].family = static_cast<int>(g);
        }
        family_of_[g] = static_cast<int>(g);
    }

    std::vector<std::vector<uint64_t>> words = simulate(graph_, data_.options.seed, simulation_rounds);
    auto signature = [&](int gate) {
        std::vector<uint64_t> value;
        uint32_t literal = enable_literal_[gate];
        for (const auto& round : words)
            value.push_back((literal & 1) ? ~round[literal >> 1] : round[literal >> 1]);
        return value;
    };

    int deepest = 0;
    for (int depth : depth_)
        deepest = std::max(deepest, depth);
    for (int depth = 0; depth <= deepest; ++depth) {
        // same parent family in every mode, same test-enable signal
        std::map<std::string, std::vector<int>> groups;
        for (size_t g = 0; g < gate_count; ++g) {
            if (depth_[g] != depth || !fixed_reason_[g].empty() || !has_cone_[g])
                continue;
            std::string key;
            for (size_t m = 0; m < data_.modes.size(); ++m) {
                const std::string& parent = parent_node_[g][m];
                if (parent.empty())
                    key += "-";
                else if (nodes_.at({static_cast<int>(m), parent})->kind == NodeKind::gate)
                    key += "family " + std::to_string(family_of_[data_.gate_index.at(parent)]);
                else
                    key += "node " + parent;
                key += '\n';
            }
            key += data_.gates[g].test_signal;
            groups[key].push_back(static_cast<int>(g));
        }
        for (const auto& [key, group] : groups) {
            if (group.size() < 2)
                continue;
            std::map<std::vector<uint64_t>, std::vector<int>> buckets;
            for (int gate : group)
                buckets[signature(gate)].push_back(gate);
            for (const auto& [value, bucket] : buckets) {
                if (bucket.size() < 2)
                    continue;
                std::vector<std::vector<int>> classes;
                for (int gate : bucket) {
                    bool joined = false;
                    for (std::vector<int>& members : classes) {
                        Equivalence result = prove_equal(graph_, enable_literal_[members.front()], enable_literal_[gate], conflict_limit);
                        if (result == Equivalence::equal) {
                            members.push_back(gate);
                            joined = true;
                            break;
                        }
                        if (result == Equivalence::undecided)
                            undecided_.push_back({members.front(), gate});
                    }
                    if (!joined)
                        classes.push_back({gate});
                }
                for (const std::vector<int>& members : classes)
                    if (members.size() > 1)
                        try_merge(members);
            }
        }
    }
}

// Budgets and partitions

void Engine::set_budgets()
{
    std::vector<int> order;
    for (size_t f = 0; f < families_.size(); ++f)
        if (!families_[f].members.empty() && !families_[f].instances.empty())
            order.push_back(static_cast<int>(f));
    std::stable_sort(order.begin(), order.end(), [&](int a, int b) { return depth_[families_[a].survivor] < depth_[families_[b].survivor]; });

    double guard = data_.options.guard_ps;
    for (int f : order) {
        Family& family = families_[f];
        double own = infinity;
        for (int scene : slow_scenes_) {
            double best = -infinity;
            for (int member : family.members)
                best = std::max(best, ideal_setup(member, scene));
            own = std::min(own, best - guard);
        }
        int parent_gate = physical_parent_[family.survivor];
        double from_parent = infinity;
        if (parent_gate >= 0) {
            const Family& parent = families_[family_of_[parent_gate]];
            from_parent = parent.budget - parent.minimum_through;
        }
        family.budget = std::min(own, from_parent);

        const Stage& stage = figures_.stage[model_.slow][family.instances.front()];
        if (!fixed_reason_[family.survivor].empty()) {
            family.minimum_base = stage.base;
            family.minimum_through = stage.through();
            continue;
        }
        family.minimum_base = infinity;
        family.minimum_through = infinity;
        int limit = largest_clusters(plan_, family.instances);
        for (int clusters = 1; clusters <= limit; ++clusters) {
            uint64_t seed = hash_text(data_.gates[family.survivor].name, data_.options.seed) + static_cast<uint64_t>(clusters);
            auto [base, through] = quick_base(plan_, family.instances, clusters, seed);
            family.minimum_base = std::min(family.minimum_base, base);
            family.minimum_through = std::min(family.minimum_through, through);
        }
        if (family.members.size() == 1) {
            family.minimum_base = std::min(family.minimum_base, stage.base);
            family.minimum_through = std::min(family.minimum_through, stage.through());
        }
    }
}

void Engine::partition_families()
{
    std::vector<int> order;
    for (size_t f = 0; f < families_.size(); ++f)
        if (!families_[f].members.empty())
            order.push_back(static_cast<int>(f));
    std::stable_sort(order.begin(), order.end(), [&](int a, int b) { return depth_[families_[a].survivor] > depth_[families_[b].survivor]; });

    // Every family is decided once in this order, unless a later one can't clear the harm that earlier edits left
    // on it. The pass then goes back to the first such edit, and that family's enables are judged with every edit
    // from then on. Paths between trees are judged in the same way once every family is decided.
    open_.assign(families_.size(), 0);
    for (int f : order)
        open_[f] = !families_[f].instances.empty() && fixed_reason_[families_[f].survivor].empty();
    open_paths_.assign(judged_paths(), 1);
    std::vector<char> strict(families_.size(), 0);
    carriers_.clear();
    checkpoints_.clear();
    position_ = 0;
    while (true) {
        std::set<int> owed;
        if (position_ < order.size()) {
            int f = order[position_];
            open_[f] = 0;
            decide_family(f);
            auto carried = carriers_.find(f);
            if (carried != carriers_.end() && family_harmed(plan_, figures_, f)) {
                owed = carried->second;
                strict[f] = 1;
            }
        } else {
            std::vector<int> owner = leaf_owners(plan_);
            for (size_t p = 0; p < judged_paths(); ++p) {
                auto carried = carriers_.find(-1 - static_cast<int>(p));
                if (open_paths_[p] && carried != carriers_.end() && path_harmed(figures_, owner, p)) {
                    owed.insert(carried->second.begin(), carried->second.end());
                    open_paths_[p] = 0;
                }
            }
            if (owed.empty())
                break;
        }
        if (owed.empty()) {
            ++position_;
            continue;
        }

        // back to the first edit that left this harm
        size_t first = 0;
        while (first < checkpoints_.size() && !owed.count(checkpoints_[first].family))
            ++first;
        if (first == checkpoints_.size())
            throw std::logic_error("harm carried by no recorded edit in the partition pass");
        Checkpoint point = std::move(checkpoints_[first]);
        checkpoints_.resize(first);
        restore(point);
        position_ = point.position;
        for (size_t later = position_; later < order.size(); ++later) {
            int family = order[later];
            open_[family] = !strict[family] && !families_[family].instances.empty() && fixed_reason_[families_[family].survivor].empty();
        }
    }
    open_.clear();
    open_paths_.clear();
    carriers_.clear();
    checkpoints_.clear();
}

void Engine::decide_family(int f)
{
    decide_partition(f);
    drive_within_limits(f);
}

// A gate left alone whose cell drives its load past the output's transition limit is sized to the smallest cell
// that drives it within the limit, where that harms nothing and the area fits
void Engine::drive_within_limits(int f)
{
    Family& family = families_[f];
    if (family.action != "keep" || family.instances.empty() || !fixed_reason_[family.survivor].empty())
        return;
    const CellLibrary& library = model_.corners[model_.slow].library;
    Candidate current = identity(plan_, figures_, family.instances);
    Candidate candidate;
    candidate.plan = plan_;
    candidate.instances = family.instances;
    bool sized = false;
    for (int index : family.instances) {
        Instance& instance = candidate.plan.instances[index];
        double load = figures_.stage[model_.slow][index].load;
        if (drives(*library.find_gate(instance.master), load))
            continue;
        const GateCell* cell = sized_cell(instance.master, load);
        if (cell->name == instance.master || !drives(*cell, load))
            continue;
        instance.master = cell->name;
        sized = true;
    }
    if (!sized)
        return;
    candidate.figures = model_.evaluate(candidate.plan);
    measure(candidate);
    if (candidate.harms || hold_harms(candidate.worst_hold, current.worst_hold) || !area_fits(candidate, current))
        return;
    accept(candidate, f);
    family.action = "resize";
    family.reason = "edited";
    family.sized_only = true;
}

void Engine::decide_partition(int f)
{
    const double guard = data_.options.guard_ps;
    Family& family = families_[f];
    if (family.instances.empty()) {
        family.reason = "not_clocked";
        return;
    }

    // smallest subtree delay of everything below
    double deepest_child = 0.0;
    std::string deepest_name = "-";
    for (int index : family.instances) {
        for (int child : plan_.instances[index].children) {
            double below = families_[plan_.instances[child].family].minimum_delay;
            if (below > deepest_child) {
                deepest_child = below;
                deepest_name = data_.gates[plan_.instances[child].gate].name;
            }
        }
    }

    if (!fixed_reason_[family.survivor].empty()) {
        family.reason = fixed_reason_[family.survivor];
        const Stage& stage = figures_.stage[model_.slow][family.instances.front()];
        family.minimum_delay = std::max(stage.base, stage.through() + deepest_child);
        return;
    }

    bool merged = family.members.size() > 1;
    Candidate current = identity(plan_, figures_, family.instances);
    std::vector<Candidate> candidates;
    int limit = largest_clusters(plan_, family.instances);
    bool failing = current.worst < guard;
    // A failing enable is offered the cell that leaves it the most slack. The same partitions at the quickest cells
    // are never offered, but give the smallest subtree delay that the gates above count on, whether this enable
    // fails or meets, since a child's setup time is no part of its parent's enable.
    std::vector<Candidate> quickest;
    for (int clusters = 1; clusters <= limit; ++clusters) {
        if (merged || clusters > 1)
            candidates.push_back(partition(plan_, figures_, family.survivor, family.members, family.instances, clusters, family.rates));
        if (failing)
            candidates.push_back(partition(plan_, figures_, family.survivor, family.members, family.instances, clusters, family.rates,
                                           CellChoice::fastest));
        quickest.push_back(partition(plan_, figures_, family.survivor, family.members, family.instances, clusters, family.rates,
                                     CellChoice::quickest));
    }

    family.minimum_base = current.widest_base;
    family.minimum_through = current.widest_through;
    for (const std::vector<Candidate>* list : {&candidates, &quickest}) {
        for (const Candidate& candidate : *list) {
            if (candidate.choice == CellChoice::fastest)
                continue;
            family.minimum_base = std::min(family.minimum_base, candidate.widest_base);
            family.minimum_through = std::min(family.minimum_through, candidate.widest_through);
        }
    }
    family.minimum_delay = std::max(family.minimum_base, family.minimum_through + deepest_child);

    // hold gains the subtree delay, so a shorter subtree may add to hold repair only what the allowance absorbs
    auto holds = [&](const Candidate& candidate) { return !hold_harms(candidate.worst_hold, current.worst_hold); };
    auto feasible = [&](const Candidate& candidate) {
        return !candidate.harms && holds(candidate) && candidate.worst >= guard && candidate.deepest <= family.budget + 1e-9;
    };
    auto lowest_power = [&](bool with_area) -> Candidate* {
        Candidate* best = nullptr;
        for (Candidate& candidate : candidates)
            if (feasible(candidate) && (!with_area || area_fits(candidate, current)) && (!best || candidate.power < best->power - 1e-12))
                best = &candidate;
        return best;
    };
    auto edit = [&](Candidate& candidate) {
        accept(candidate, f);
        family.action = merged ? "merge" : "clone";
        family.reason = "edited";
    };

    if (merged) {
        // a merged family that meets takes a new partition only where it costs less
        Candidate* best = lowest_power(true);
        if (best && current.worst >= guard && best->power >= current.power - 1e-12)
            best = nullptr;
        // where nothing closes the enable, a partial gain is taken only if it costs no power
        if (!best && current.worst < guard) {
            for (Candidate& candidate : candidates)
                if (!candidate.harms && holds(candidate) && area_fits(candidate, current) && candidate.worst > current.worst + 1e-9 &&
                    candidate.power <= current.power + 1e-12 && (!best || candidate.worst > best->worst))
                    best = &candidate;
        }
        if (best)
            edit(*best);
        family.action = "merge";
        family.reason = "edited";
        return;
    }

    if (current.worst >= guard) {
        // the enable meets: edit only for a parent's budget or for power
        bool within_budget = current.deepest <= family.budget + 1e-9;
        Candidate* best = lowest_power(true);
        bool saves = best && current.power - best->power >= data_.options.save_threshold_pct / 100.0 *
                                                              current.figures.subtree_power[family.instances.front()];
        if (best && (!within_budget || (saves && best->power < current.power)))
            edit(*best);
        else if (!best && !within_budget && lowest_power(false))
            family.reason = "area_budget";
        else
            family.reason = "meets";
        return;
    }

    // the enable fails
    if (Candidate* best = lowest_power(true)) {
        edit(*best);
        return;
    }

    // Unfixable in a mode only when no cell leaves the enable any slack in that mode's slow scenes, with the enable
    // cone at its fastest cells and every gate below at its smallest subtree delay. Each cell is timed on every
    // partition looked at, where it drives each instance's load within the limits or the instance already has it.
    struct Bound {
        const GateCell* cell = nullptr;
        double base = infinity;
        double through = infinity;
        int clusters = 0;
        double delay = 0.0;
        int scene = -1;
        double enable = infinity;
        double placed = infinity;
        double offset = 0.0;
        double loss = 0.0;
        double growth = 0.0;
        double result = -infinity;
    };
    const int slow = model_.slow;
    const CellLibrary& library = model_.corners[slow].library;
    std::vector<const Candidate*> layouts{&current};
    for (const std::vector<Candidate>* list : {&candidates, &quickest})
        for (const Candidate& candidate : *list)
            layouts.push_back(&candidate);
    const GateCell& start_cell = *library.find_gate(data_.gates[family.survivor].master);
    std::vector<Bound> most(data_.modes.size());
    for (const GateCell& cell : library.gates) {
        if (&cell != &start_cell && !swappable(cell, start_cell))
            continue;
        Bound bound;
        bound.cell = &cell;
        for (const Candidate* layout : layouts) {
            double widest = 0.0;
            double latest = 0.0;
            bool fits = true;
            for (int index : layout->instances) {
                const Instance& instance = layout->plan.instances[index];
                const Stage& built = layout->figures.stage[slow][index];
                if (instance.master == cell.name) {
                    widest = std::max(widest, built.base);
                    latest = std::max(latest, built.through());
                    continue;
                }
                if (!drives(cell, built.load)) {
                    fits = false;
                    break;
                }
                Stage stage = model_.distribution(slow, layout->plan, instance.leaves, instance.children, instance.location, &cell);
                widest = std::max(widest, stage.base);
                latest = std::max(latest, stage.through());
            }
            if (!fits)
                continue;
            if (widest < bound.base) {
                bound.base = widest;
                bound.clusters = layout->clusters;
            }
            bound.through = std::min(bound.through, latest);
        }
        if (std::isinf(bound.base))
            continue;
        bound.delay = std::max(bound.base, bound.through + deepest_child);

        // each mode at its worst slow scene, each scene at the member that leaves the most
        for (size_t mode = 0; mode < data_.modes.size(); ++mode) {
            Bound worst = bound;
            worst.result = infinity;
            for (int scene : slow_scenes_) {
                if (data_.scenes[scene].mode != static_cast<int>(mode))
                    continue;
                Bound best = bound;
                for (int member : family.members) {
                    double fastest = fastest_setup(member, scene);
                    double gap = launch_offset(figures_, member, member, scene, false);
                    double derated = derate_loss(plan_, figures_, gate_instance_[member], member, scene, bound.delay, false);
                    double growth = setup_growth(member, scene, cell.name);
                    double result = fastest + gap - derated - bound.delay - growth;
                    if (result > best.result) {
                        best.result = result;
                        best.scene = scene;
                        best.enable = fastest;
                        best.placed = ideal_setup(member, scene);
                        best.offset = gap;
                        best.loss = derated;
                        best.growth = growth;
                    }
                }
                if (best.scene >= 0 && best.result < worst.result)
                    worst = best;
            }
            if (worst.scene >= 0 && (!most[mode].cell || worst.result > most[mode].result + 1e-9))
                most[mode] = worst;
        }
    }
    for (size_t mode = 0; mode < data_.modes.size(); ++mode) {
        const Bound& bound = most[mode];
        if (!bound.cell || bound.result >= 0.0)
            continue;
        std::ostringstream text;
        text << "scene " << data_.scenes[bound.scene].name << ": fastest enable slack " << format_number(bound.enable)
             << " ps (" << format_number(bound.placed) << " ps as placed)";
        if (bound.offset != 0.0)
            text << " + launch from another root " << format_number(bound.offset) << " ps";
        if (bound.loss != 0.0)
            text << " - clock derates " << format_number(bound.loss) << " ps";
        text << " - smallest subtree delay " << format_number(bound.delay) << " ps (own stage " << format_number(bound.base)
             << " ps with " << bound.clusters << " instances, deepest gate below " << deepest_name << " at "
             << format_number(deepest_child) << " ps) - setup growth of " << bound.cell->name << " "
             << format_number(bound.growth) << " ps = " << format_number(bound.result) << " ps";
        family.unfixable.emplace_back(static_cast<int>(mode), text.str());
    }
    if (!family.unfixable.empty()) {
        family.reason = "unfixable";
        return;
    }
    if (lowest_power(false))
        family.reason = "area_budget";
    else
        family.reason = "no_gain";
}

// Deepest arrival

// The tree builder pads every branch up to its root's deepest arrival, so lowering that arrival lowers the
// padding on every other branch. The gates at one depth on the unpadded branches within a padding step of it are
// sized up together, since sizing only some of the near-equal branches moves nothing. A step stands when the
// predicted clock power falls and no path is harmed.
void Engine::lower_deepest()
{
    const int slow = model_.slow;
    const double tolerance = model_.corners[slow].padding_delay;
    const size_t root_count = plan_.roots.size();
    const size_t mode_count = data_.modes.size();

    for (int round = 0; round < 32; ++round) {
        // root and depth of every instance below every root, in the root's mode
        // A branch that padding brings near W is not one that sets it, so only unpadded paths count
        std::vector<std::vector<int>> root_of(mode_count, std::vector<int>(plan_.instances.size(), -1));
        std::vector<std::vector<int>> level(mode_count, std::vector<int>(plan_.instances.size(), 0));
        std::vector<std::vector<char>> unpadded(mode_count, std::vector<char>(plan_.instances.size(), 0));
        std::function<void(int, int, int, int, bool)> descend = [&](int mode, int index, int root, int depth, bool clear) {
            root_of[mode][index] = root;
            level[mode][index] = depth;
            unpadded[mode][index] = clear && figures_.padding[mode][index] == 0;
            for (int child : plan_.instances[index].children)
                descend(mode, child, root, depth + 1, unpadded[mode][index]);
        };
        for (size_t r = 0; r < root_count; ++r)
            for (int child : plan_.roots[r].children)
                descend(plan_.roots[r].mode, child, static_cast<int>(r), 0, true);

        bool accepted = false;
        for (size_t r = 0; r < root_count && !accepted; ++r) {
            const int mode = plan_.roots[r].mode;
            std::map<int, std::vector<int>> critical;
            for (size_t i = 0; i < plan_.instances.size(); ++i) {
                const Instance& instance = plan_.instances[i];
                if (instance.removed || root_of[mode][i] != static_cast<int>(r) || !unpadded[mode][i])
                    continue;
                double lag = figures_.lag[slow][mode][i];
                if (std::isnan(lag) || figures_.subtree[slow][i] - lag < -tolerance)
                    continue;
                critical[level[mode][i]].push_back(static_cast<int>(i));
            }

            // The cells of each depth one and two rungs up, a depth that can't size every critical gate left out
            using Sizing = std::vector<std::pair<int, std::string>>;
            std::vector<std::vector<Sizing>> rungs;
            for (const auto& [depth, members] : critical) {
                if (rungs.size() == deepest_levels)
                    break;
                // The children of one gate are replicas more often than not, and the model can't rank replicas
                // within its own error, so the others below a critical gate's parent gate are sized with it
                std::set<int> critical_set(members.begin(), members.end());
                std::vector<int> sized = members;
                for (int index : members) {
                    int parent = plan_.instances[index].parent;
                    if (parent < 0)
                        continue;
                    for (int child : plan_.instances[parent].children)
                        if (!critical_set.count(child) && !plan_.instances[child].removed &&
                            fixed_reason_[plan_.instances[child].gate].empty())
                            sized.push_back(child);
                }
                std::sort(sized.begin(), sized.end());
                sized.erase(std::unique(sized.begin(), sized.end()), sized.end());

                std::vector<Sizing> ladder;
                std::vector<std::string> masters;
                for (int index : sized)
                    masters.push_back(plan_.instances[index].master);
                for (int rung = 0; rung < deepest_rungs; ++rung) {
                    Sizing sizing;
                    bool complete = true;
                    for (size_t n = 0; n < sized.size(); ++n) {
                        int index = sized[n];
                        const GateCell* faster = fixed_reason_[plan_.instances[index].gate].empty()
                                                     ? next_faster(plan_, figures_, index, masters[n])
                                                     : nullptr;
                        if (faster)
                            masters[n] = faster->name;
                        else if (critical_set.count(index))
                            complete = false;
                        if (masters[n] != plan_.instances[index].master)
                            sizing.push_back({index, masters[n]});
                    }
                    if (!complete || sizing.empty())
                        break;
                    ladder.push_back(std::move(sizing));
                }
                if (!ladder.empty())
                    rungs.push_back(std::move(ladder));
            }

            // One depth alone can lower W by part of a chain step. Every shallow branch with less than that to
            // spare then loses a whole step of padding, and its enable the rest of the step. Another depth or a
            // further rung can make up the step, so every combination of rungs is judged. Of those that stand, the
            // one that leaves the fewest enables failing is taken, since sizing the replicas on the deepest branch
            // together is the only way to shorten their own D(g), and then the lowest power.
            Candidate current = identity(plan_, figures_, {});
            std::unique_ptr<Candidate> best;
            std::vector<int> best_families;
            std::vector<size_t> choice(rungs.size(), 0);
            while (true) {
                size_t k = 0;
                while (k < choice.size() && choice[k] == rungs[k].size()) {
                    choice[k] = 0;
                    ++k;
                }
                if (k == choice.size())
                    break;
                ++choice[k];

                Candidate candidate = identity(plan_, figures_, {});
                candidate.identity = false;
                std::vector<int> families;
                for (size_t d = 0; d < rungs.size(); ++d) {
                    if (choice[d] == 0)
                        continue;
                    for (const auto& [index, master] : rungs[d][choice[d] - 1]) {
                        candidate.plan.instances[index].master = master;
                        candidate.instances.push_back(index);
                        families.push_back(family_of_[candidate.plan.instances[index].gate]);
                    }
                }
                candidate.figures = model_.evaluate(candidate.plan);
                measure(candidate);
                if (candidate.harms || !area_fits(candidate, current) ||
                    candidate.figures.deepest[slow][r] > figures_.deepest[slow][r] - 1e-3 ||
                    candidate.power > figures_.total() - 1e-3)
                    continue;
                candidate.failing = failing_enables(candidate.plan, candidate.figures);
                if (best && (candidate.failing > best->failing ||
                             (candidate.failing == best->failing && candidate.power > best->power - 1e-3 &&
                              (candidate.power > best->power + 1e-3 || candidate.instances.size() >= best->instances.size()))))
                    continue;
                best = std::make_unique<Candidate>(std::move(candidate));
                best_families = std::move(families);
            }
            if (!best)
                continue;

            std::vector<int>& families = best_families;
            std::sort(families.begin(), families.end());
            families.erase(std::unique(families.begin(), families.end()), families.end());
            note_movers(best->figures, families);
            join_group(families);
            plan_ = std::move(best->plan);
            figures_ = std::move(best->figures);
            for (int family : families) {
                if (families_[family].action == "keep") {
                    families_[family].action = "resize";
                    families_[family].reason = "edited";
                    families_[family].sized_only = true;
                }
            }
            accepted = true;
        }
        if (!accepted)
            break;
    }
}

// Register pulls

void Engine::pull_registers()
{
    const double guard = data_.options.guard_ps;
    const CornerModel& slow = model_.corners[model_.slow];
    std::set<int> handled;
    for (const Family& family : families_) {
        if (family.action == "keep" || family.sized_only)
            continue;
        for (int index : family.instances) {
            const Instance& instance = plan_.instances[index];
            // the cluster's capacitance-weighted centre
            Point centre;
            double weight = 0.0;
            for (int leaf : instance.leaves) {
                const PhysicalSink& sink = model_.sinks[leaf];
                double share = std::max(1e-3, sink.capacitance);
                centre.x += share * sink.location.x;
                centre.y += share * sink.location.y;
                weight += share;
            }
            for (int child : instance.children) {
                double share = std::max(1e-3, model_.cell(model_.slow, plan_.instances[child].master).clock_capacitance);
                centre.x += share * plan_.instances[child].location.x;
                centre.y += share * plan_.instances[child].location.y;
                weight += share;
            }
            if (weight <= 0.0)
                continue;
            centre = {centre.x / weight, centre.y / weight};

            // registers beyond the median distance are pulled in
            std::vector<int> candidates;
            std::vector<double> distances;
            for (int leaf : instance.leaves) {
                const PhysicalSink& sink = model_.sinks[leaf];
                if (sink.kind != SinkKind::reg || sink.register_index < 0)
                    continue;
                candidates.push_back(leaf);
                distances.push_back(manhattan(sink.location, centre));
            }
            if (candidates.empty())
                continue;
            std::vector<double> sorted = distances;
            std::sort(sorted.begin(), sorted.end());
            double median = sorted[sorted.size() / 2];

            for (size_t n = 0; n < candidates.size(); ++n) {
                PhysicalSink& sink = model_.sinks[candidates[n]];
                const Register& reg = data_.registers[sink.register_index];
                double distance = distances[n];
                if (distance <= median + data_.site_width || !reg.movable || !handled.insert(sink.register_index).second)
                    continue;

                // smallest margin over every scene
                double margin = infinity;
                int margin_scene = -1;
                for (size_t s = 0; s < reg.margins.size(); ++s) {
                    const Margin& entry = reg.margins[s];
                    if (!entry.present)
                        continue;
                    double smallest = std::min({entry.setup_in, entry.setup_out, entry.hold_in, entry.hold_out});
                    if (smallest < margin) {
                        margin = smallest;
                        margin_scene = static_cast<int>(s);
                    }
                }
                if (margin_scene < 0)
                    continue;
                if (margin < guard) {
                    stuck_.push_back({sink.register_index, margin_scene, margin});
                    continue;
                }

                // a diamond whose wire delay stays inside the margin
                double radius = std::isinf(margin) ? infinity
                                                   : std::sqrt(2.0 * (margin - guard) / (slow.wire_resistance * slow.wire_capacitance * 1e-3));
                double allowed = std::min({radius, data_.options.max_displacement_um, distance - median});
                if (allowed < data_.site_width)
                    continue;
                double width = reg.width > 0.0 ? reg.width : data_.site_width;
                double height = reg.height > 0.0 ? reg.height : data_.row_height;
                for (double share : {1.0, 0.75, 0.5, 0.25}) {
                    double fraction = share * allowed / distance;
                    Point target{reg.location.x + fraction * (centre.x - reg.location.x),
                                 reg.location.y + fraction * (centre.y - reg.location.y)};
                    target = space_.on_grid(target, width, height);
                    if (manhattan(target, reg.location) > data_.options.max_displacement_um + 1e-6)
                        continue;
                    if (!space_.fits(target, width, height))
                        continue;
                    space_.take(target, width * height);
                    space_.give(reg.location, width * height);
                    moves_.push_back({sink.register_index, target});
                    for (PhysicalSink& other : model_.sinks)
                        if (other.register_index == sink.register_index)
                            other.location = target;
                    break;
                }
            }
        }
    }
}

// Output

std::string Engine::unique_name(const std::string& base)
{
    std::string name = base;
    for (int suffix = 2; names_.count(name); ++suffix)
        name = base + "_" + std::to_string(suffix);
    names_.insert(name);
    return name;
}

std::vector<std::string> Engine::records()
{
    std::vector<std::string> lines;
    auto add = [&](std::initializer_list<std::string> fields) {
        std::string line;
        for (const std::string& field : fields) {
            if (!line.empty())
                line += ' ';
            line += field;
        }
        lines.push_back(line);
    };
    auto number = [](double value) { return format_number(value); };
    const CornerModel& slow = model_.corners[model_.slow];

    // names of the new instances
    std::map<int, int> clone_count;
    for (size_t i = 0; i < plan_.instances.size(); ++i) {
        Instance& instance = plan_.instances[i];
        if (instance.removed || !instance.clone)
            continue;
        int count = ++clone_count[instance.gate];
        instance.name = unique_name(data_.gates[instance.gate].name + "_clone" + std::to_string(count));
    }

    // families
    for (const Family& family : families_) {
        if (family.members.empty())
            continue;
        std::string line = "family " + std::to_string(family.id) + " " + data_.gates[family.survivor].name;
        for (int member : family.members)
            if (member != family.survivor)
                line += " " + data_.gates[member].name;
        lines.push_back(line);
    }

    // groups of two or more families, numbered in the order of their first family
    std::vector<int> group_first(families_.size());
    std::iota(group_first.begin(), group_first.end(), 0);
    std::map<int, std::vector<int>> grouped;
    for (size_t f = 0; f < group_of_.size(); ++f)
        if (group_of_[f] >= 0)
            grouped[group_of_[f]].push_back(static_cast<int>(f));
    std::vector<std::vector<int>> groups;
    for (const auto& [label, members] : grouped)
        if (members.size() > 1)
            groups.push_back(members);
    std::sort(groups.begin(), groups.end());
    for (size_t n = 0; n < groups.size(); ++n) {
        std::string line = "group " + std::to_string(n + 1);
        for (int family : groups[n]) {
            line += " " + std::to_string(families_[family].id);
            group_first[family] = groups[n].front();
        }
        lines.push_back(line);
    }

    // new gates and ties
    int tie_count = 0;
    for (size_t i = 0; i < plan_.instances.size(); ++i) {
        const Instance& instance = plan_.instances[i];
        if (instance.removed || !instance.clone)
            continue;
        add({"clone", instance.name, data_.gates[instance.gate].name, instance.master, number(instance.location.x),
             number(instance.location.y), data_.gates[instance.enable_gate].name});
    }
    for (size_t i = 0; i < plan_.instances.size(); ++i) {
        const Instance& instance = plan_.instances[i];
        if (instance.removed || !instance.clone)
            continue;
        const std::string& test = data_.gates[instance.gate].test_signal;
        if (test != "tie0" && test != "tie1")
            continue;
        const TieCell* tie = slow.library.smallest_tie(test == "tie1" ? 1 : 0);
        if (!tie)
            throw InputError(data_.path + ": clone of " + data_.gates[instance.gate].name + " needs a tie cell of value " +
                             (test == "tie1" ? "1" : "0") + " and the Liberty has none");
        double tie_width = std::max(data_.site_width, tie->area / data_.row_height);
        Point beside{instance.location.x + cell_width(instance.master) / 2 + tie_width / 2, instance.location.y};
        beside = space_.on_grid(beside, tie_width, data_.row_height);
        add({"tie", unique_name(instance.name + "_tie"), instance.name, tie->name, number(beside.x), number(beside.y)});
        ++tie_count;
    }
    for (size_t i = 0; i < plan_.instances.size(); ++i) {
        const Instance& instance = plan_.instances[i];
        if (!instance.removed && !instance.clone && instance.master != data_.gates[instance.gate].master)
            add({"resize", instance.name, instance.master});
    }

    // sink reconnection
    int connections = 0;
    for (size_t i = 0; i < plan_.instances.size(); ++i) {
        const Instance& instance = plan_.instances[i];
        if (instance.removed)
            continue;
        for (int leaf : instance.leaves) {
            const PhysicalSink& sink = model_.sinks[leaf];
            if (leaf_parent_[leaf] < 0 || data_.gates[leaf_parent_[leaf]].name != instance.name) {
                add({"connect", sink.instance, sink.pin, instance.name});
                ++connections;
            }
        }
        for (int child : instance.children) {
            const Instance& below = plan_.instances[child];
            int start = physical_parent_[below.gate];
            if (start < 0 || data_.gates[start].name != instance.name) {
                add({"connect", below.name, model_.cell(model_.slow, below.master).clock_pin, instance.name});
                ++connections;
            }
        }
    }

    // removals
    int removals = 0;
    for (const Family& family : families_) {
        for (int member : family.members) {
            if (member != family.survivor) {
                add({"remove", data_.gates[member].name});
                ++removals;
            }
        }
    }

    // target locations and register moves
    for (size_t i = 0; i < plan_.instances.size(); ++i) {
        const Instance& instance = plan_.instances[i];
        if (instance.removed)
            continue;
        const Point& start = data_.gates[instance.gate].location;
        if (instance.clone || std::fabs(instance.location.x - start.x) > 1e-6 || std::fabs(instance.location.y - start.y) > 1e-6)
            add({"place", instance.name, number(instance.location.x), number(instance.location.y)});
    }
    for (const Move& move : moves_)
        add({"move", data_.registers[move.register_index].name, number(move.location.x), number(move.location.y)});

    // latencies and deepest arrivals at the slow corner, then at each other corner in the export's order, and
    // padding at the slow corner
    const int corner = model_.slow;
    auto at_corners = [&](std::string line, const std::vector<std::vector<double>>& first,
                          const std::vector<std::vector<double>>& second, size_t index) {
        line += " " + number(first[corner][index]) + " " + number(second[corner][index]);
        for (size_t c = 0; c < data_.corners.size(); ++c)
            if (static_cast<int>(c) != corner)
                line += " " + number(first[c][index]) + " " + number(second[c][index]);
        lines.push_back(line);
    };
    for (size_t m = 0; m < data_.modes.size(); ++m) {
        const std::string& mode = data_.modes[m];
        std::vector<std::vector<double>> pins(data_.corners.size());
        std::vector<std::vector<double>> sinks(data_.corners.size());
        for (size_t c = 0; c < data_.corners.size(); ++c) {
            pins[c] = before_.pin_arrival[c][m];
            sinks[c] = before_.sink_arrival[c][m];
        }
        for (size_t i = 0; i < original_.instances.size(); ++i)
            if (!std::isnan(before_.pin_arrival[corner][m][i]))
                at_corners("latency " + mode + " " + original_.instances[i].name + " before", pins, sinks, i);
        for (size_t c = 0; c < data_.corners.size(); ++c) {
            pins[c] = figures_.pin_arrival[c][m];
            sinks[c] = figures_.sink_arrival[c][m];
        }
        for (size_t i = 0; i < plan_.instances.size(); ++i)
            if (!plan_.instances[i].removed && !std::isnan(figures_.pin_arrival[corner][m][i]))
                at_corners("latency " + mode + " " + plan_.instances[i].name + " after", pins, sinks, i);
    }
    for (size_t r = 0; r < plan_.roots.size(); ++r)
        at_corners("deepest " + data_.modes[plan_.roots[r].mode] + " " + plan_.roots[r].node, before_.root_arrival,
                   figures_.root_arrival, r);
    std::set<std::pair<int, int>> movers;
    for (const auto& [root, family] : movers_)
        movers.insert({root, group_first[family]});
    for (const auto& [root, family] : movers)
        add({"mover", data_.modes[plan_.roots[root].mode], plan_.roots[root].node, std::to_string(families_[family].id)});
    for (size_t m = 0; m < data_.modes.size(); ++m) {
        for (size_t i = 0; i < plan_.instances.size(); ++i) {
            if (plan_.instances[i].removed || std::isnan(figures_.pin_arrival[corner][m][i]))
                continue;
            int count = figures_.padding[m][i];
            add({"padding", data_.modes[m], plan_.instances[i].name, std::to_string(count), number(count * slow.padding_delay)});
        }
    }

    // enable slack before and after
    int failing_before = 0;
    int failing_after = 0;
    for (size_t g = 0; g < data_.gates.size(); ++g)
        failing_before += gate_instance_[g] >= 0 && fails_setup(original_, before_, gate_instance_[g]);
    std::set<int> failing_families;
    for (size_t i = 0; i < plan_.instances.size(); ++i) {
        const Instance& instance = plan_.instances[i];
        if (instance.removed)
            continue;
        bool fails = false;
        int origin = gate_instance_[instance.gate];
        for (size_t s = 0; s < data_.scenes.size(); ++s) {
            double before = predicted_setup(original_, before_, origin, static_cast<int>(s));
            double after = predicted_setup(plan_, figures_, static_cast<int>(i), static_cast<int>(s));
            if (std::isnan(before) || std::isnan(after))
                continue;
            add({"predict", instance.name, data_.scenes[s].name, number(before), number(after)});
            if (data_.corners[data_.scenes[s].corner].role == Role::slow)
                fails |= after < 0.0;
        }
        if (fails)
            failing_families.insert(family_of_[instance.gate]);
    }
    for (size_t g = 0; g < data_.gates.size(); ++g)
        failing_after += failing_families.count(family_of_[g]) > 0;
    for (size_t p = 0; p < data_.xpaths.size(); ++p) {
        const CrossPath& path = data_.xpaths[p];
        add({"xpredict", data_.modes[path.mode], data_.scenes[path.scene].name, path.launch, path.capture,
             number(path.setup + cross_skew(before_, nullptr, p) - model_.xpath_penalty(before_, static_cast<int>(p))),
             number(path.setup + cross_skew(figures_, nullptr, p) - model_.xpath_penalty(figures_, static_cast<int>(p)))});
    }

    // power
    add({"power", "tree", number(before_.tree_power), number(figures_.tree_power)});
    add({"power", "gates", number(before_.gate_power), number(figures_.gate_power)});
    add({"power", "registers", number(before_.register_power), number(figures_.register_power)});

    // a row for every gate
    int merged_gates = 0;
    int clones = 0;
    int unfixable = 0;
    for (size_t g = 0; g < data_.gates.size(); ++g) {
        const Family& family = families_[family_of_[g]];
        std::string action = "keep";
        std::string reason = family.reason.empty() ? "no_gain" : family.reason;
        int family_clones = 0;
        for (int index : family.instances)
            family_clones += plan_.instances[index].clone && !plan_.instances[index].removed;
        if (family.survivor != static_cast<int>(g)) {
            action = "merged";
            reason = "edited";
            ++merged_gates;
        } else {
            action = family.action;
            if (action != "keep")
                reason = "edited";
            // a partition left with no clone only resized or moved the gate
            if (action == "clone" && family_clones == 0)
                action = "resize";
            clones += family_clones;
        }
        // An edit that leaves the enable failing, or that of another family moving a gate that met below zero
        // within the harm rule, must not read as done
        if ((reason == "edited" || reason == "meets") && failing_families.count(family_of_[g]))
            reason = "fails_after";
        int sinks = 0;
        if (gate_instance_[g] >= 0)
            sinks = static_cast<int>(original_.instances[gate_instance_[g]].leaves.size() + original_.instances[gate_instance_[g]].children.size());
        add({"row", data_.gates[g].name, action, reason, std::to_string(family.id),
             std::to_string(family.survivor == static_cast<int>(g) ? family_clones : 0), std::to_string(sinks)});
    }
    for (const Stuck& entry : stuck_)
        add({"stuck", data_.registers[entry.register_index].name, data_.scenes[entry.scene].name, number(entry.margin)});
    for (const Family& family : families_) {
        for (const auto& [mode, arithmetic] : family.unfixable)
            lines.push_back("unfixable " + data_.gates[family.survivor].name + " " + data_.modes[mode] + " " + arithmetic);
        unfixable += !family.unfixable.empty();
    }
    for (const auto& [first, second] : undecided_)
        add({"undecided", data_.gates[first].name, data_.gates[second].name});

    double added_area = plan_area(plan_, figures_) - plan_area(original_, before_);
    add({"summary", "gates", std::to_string(data_.gates.size())});
    add({"summary", "merged_gates", std::to_string(merged_gates)});
    add({"summary", "clones", std::to_string(clones)});
    add({"summary", "ties", std::to_string(tie_count)});
    add({"summary", "connections", std::to_string(connections)});
    add({"summary", "removals", std::to_string(removals)});
    add({"summary", "register_moves", std::to_string(moves_.size())});
    add({"summary", "stuck_registers", std::to_string(stuck_.size())});
    add({"summary", "unfixable_gates", std::to_string(unfixable)});
    add({"summary", "undecided_pairs", std::to_string(undecided_.size())});
    add({"summary", "failing_gates_before", std::to_string(failing_before)});
    add({"summary", "failing_gates_after", std::to_string(failing_after)});
    add({"summary", "area_added_um2", number(added_area)});
    add({"summary", "area_budget_um2", number(data_.options.area_budget_pct / 100.0 * data_.cell_area)});
    add({"summary", "power_before_uw", number(before_.total())});
    add({"summary", "power_after_uw", number(figures_.total())});
    add({"summary", "power_mode", data_.modes[model_.power_mode]});
    for (size_t m = 0; m < data_.modes.size(); ++m) {
        if (!model_.priced[m])
            continue;
        add({"summary", "power_" + data_.modes[m] + "_before_uw", number(before_.mode_power[m])});
        add({"summary", "power_" + data_.modes[m] + "_after_uw", number(figures_.mode_power[m])});
    }
    for (size_t m = 0; m < data_.modes.size(); ++m) {
        auto chains = [&](const Figures& figures) {
            int total = 0;
            for (int count : figures.chain_buffers[m])
                total += count;
            for (int count : figures.root_chain_buffers[m])
                total += count;
            return std::to_string(total);
        };
        add({"summary", "chain_buffers_" + data_.modes[m] + "_before", chains(before_)});
        add({"summary", "chain_buffers_" + data_.modes[m] + "_after", chains(figures_)});
    }

    std::ostringstream text;
    text << "regate-engine: " << data_.gates.size() << " gates, " << merged_gates << " merged, " << clones << " clones, "
         << moves_.size() << " register moves, " << unfixable << " unfixable, failing " << failing_before << " -> " << failing_after
         << ", clock power " << number(before_.total()) << " -> " << number(figures_.total()) << " uW";
    summary_ = text.str();
    return lines;
}

std::vector<std::string> Engine::run()
{
    load_libraries();
    build_graph();
    classify_gates();
    build_cones();

    before_ = model_.evaluate(original_);
    plan_ = original_;
    figures_ = before_;
    start_owner_ = leaf_owners(original_);
    start_slack_.assign(data_.gates.size(), std::vector<double>(data_.scenes.size(), nan_value));
    for (size_t g = 0; g < data_.gates.size(); ++g)
        if (gate_instance_[g] >= 0)
            start_slack_[g] = current_slacks(original_, before_, gate_instance_[g]);

    merge_families();
    set_budgets();
    partition_families();
    lower_deepest();
    const std::vector<PhysicalSink> placed = model_.sinks;
    pull_registers();

    // Pulls move only registers of edited families. Each family answers for the arrivals that its own pulls move,
    // because retiming drops a mover with its whole group.
    const std::vector<PhysicalSink> pulled_sinks = model_.sinks;
    std::map<int, std::vector<const Move*>> pulling;
    for (const Move& move : moves_) {
        int gate = leaf_parent_[sink_of_instance_.at(data_.registers[move.register_index].name)];
        if (gate >= 0)
            pulling[family_of_[gate]].push_back(&move);
    }
    for (const auto& [family, moves] : pulling) {
        model_.sinks = placed;
        for (const Move* move : moves)
            for (PhysicalSink& sink : model_.sinks)
                if (sink.register_index == move->register_index)
                    sink.location = move->location;
        note_movers(model_.evaluate(plan_), {family});
    }
    model_.sinks = pulled_sinks;
    figures_ = model_.evaluate(plan_);
    return records();
}

// The unedited design as run() models it, for evaluating a decision with some of its families undone
void Engine::start(const StartUser& use)
{
    load_libraries();
    build_graph();
    Judge judge;
    judge.setup = [this](const Plan& plan, const Figures& figures, int instance, int scene) {
        return predicted_setup(plan, figures, instance, scene);
    };
    judge.area = [this](const Plan& plan, const Figures& figures) { return plan_area(plan, figures); };
    use(model_, original_, model_.evaluate(original_), judge);
}

}  // namespace

void with_start(const Export& data, const StartUser& use)
{
    Engine engine(data);
    engine.start(use);
}

std::string decide(const std::string& export_path, const std::string& decision_path)
{
    Export data = read_export(export_path);
    Engine engine(data);
    std::vector<std::string> lines = engine.run();

    // written aside and renamed, so a failure never leaves half a decision
    std::string temporary = decision_path + ".tmp";
    {
        std::ofstream output(temporary, std::ios::binary | std::ios::trunc);
        if (!output)
            throw std::runtime_error("cannot write " + temporary);
        output << "regate-decision 2\n";
        for (const std::string& line : lines)
            output << line << '\n';
        output << "end\n";
        if (!output.flush())
            throw std::runtime_error("cannot write " + temporary);
    }
    if (std::rename(temporary.c_str(), decision_path.c_str()) != 0) {
        std::remove(temporary.c_str());
        throw std::runtime_error("cannot rename " + temporary + " to " + decision_path);
    }
    return engine.summary();
}

std::string describe_gate_cells(const std::vector<std::string>& files)
{
    CellLibrary library = read_cell_library(files, "");
    std::ostringstream text;
    for (const GateCell& cell : library.gates)
        text << "gatecell " << cell.name << " " << cell.kind << " " << (cell.supported ? 1 : 0) << " " << cell.clock_pin << " "
             << cell.enable_pin << " " << (cell.test_pin.empty() ? "-" : cell.test_pin) << " " << cell.out_pin << " "
             << format_number(cell.area, 5) << "\n";
    return text.str();
}

}  // namespace regate
