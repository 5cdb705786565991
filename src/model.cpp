#include "model.hpp"

#include <algorithm>
#include <cmath>
#include <functional>

namespace regate {

// Rectilinear Steiner correction for n pins, from the RISA wirelength table (Cheng, "RISA: Accurate and
// Efficient Placement Routability Modeling"), growing as sqrt(n) past its last entry.
double steiner_factor(int pins)
{
    static const std::pair<int, double> table[] = {
        {3, 1.0},     {4, 1.0828},  {5, 1.1536},  {6, 1.2206},  {7, 1.2823},  {8, 1.3385},
        {9, 1.3991},  {10, 1.4493}, {15, 1.6899}, {20, 1.8924}, {25, 2.0743}, {30, 2.2334},
        {35, 2.3895}, {40, 2.5356}, {45, 2.6625}, {50, 2.7933}};
    if (pins <= 3)
        return 1.0;
    if (pins >= 50)
        return 2.7933 * std::sqrt(pins / 50.0);
    for (size_t i = 1; i < std::size(table); ++i) {
        if (pins <= table[i].first) {
            double span = table[i].first - table[i - 1].first;
            double fraction = (pins - table[i - 1].first) / span;
            return table[i - 1].second + fraction * (table[i].second - table[i - 1].second);
        }
    }
    return 2.7933;
}

const GateCell& Model::cell(int corner, const std::string& master) const
{
    return *corners[corner].library.find_gate(master);
}

Stage Model::distribution(int corner, const Plan& plan, const std::vector<int>& leaves, const std::vector<int>& children,
                          const Point& driver, const GateCell* gate) const
{
    const CornerModel& figures = corners[corner];
    Stage stage;
    stage.sinks = static_cast<int>(leaves.size() + children.size());

    Box box{driver.x, driver.y, driver.x, driver.y};
    auto extend = [&](const Point& point) {
        box.x0 = std::min(box.x0, point.x);
        box.y0 = std::min(box.y0, point.y);
        box.x1 = std::max(box.x1, point.x);
        box.y1 = std::max(box.y1, point.y);
    };
    for (int leaf : leaves) {
        extend(sinks[leaf].location);
        stage.pin_capacitance += sinks[leaf].capacitance;
    }
    for (int child : children) {
        const Instance& instance = plan.instances[child];
        extend(instance.location);
        stage.pin_capacitance += cell(corner, instance.master).clock_capacitance;
    }

    double half_perimeter = box.x1 - box.x0 + box.y1 - box.y0;
    int n = stage.sinks;
    stage.steiner = n > 0 ? half_perimeter * steiner_factor(n + 1) : 0.0;

    int cluster_size = data->cluster_size;
    double diameter = data->cluster_diameter;
    double input_capacitance = figures.buffer->input_capacitance;
    stage.wire = stage.steiner;

    // leaf clusters by count and by spread, as the tree builder clusters by size and diameter
    long by_diameter = diameter > 0.0 ? static_cast<long>(std::ceil(half_perimeter / diameter - 1e-9)) : 1;
    if (n <= cluster_size && by_diameter <= 1) {
        stage.load = stage.pin_capacitance + stage.steiner * figures.wire_capacitance;
        stage.wire_delay = figures.elmore(stage.steiner);
    } else {
        long leaf_clusters = std::min<long>(n, std::max<long>((n + cluster_size - 1) / cluster_size, by_diameter));
        stage.levels = 1;
        if (leaf_clusters > 1)
            stage.levels += static_cast<int>(std::ceil(std::log(static_cast<double>(leaf_clusters)) / std::log(static_cast<double>(cluster_size)) - 1e-9));
        std::vector<long> count(static_cast<size_t>(stage.levels) + 1, 1);
        count[stage.levels] = leaf_clusters;
        for (int level = stage.levels - 1; level >= 1; --level)
            count[level] = std::max<long>(1, (count[level + 1] + cluster_size - 1) / cluster_size);

        // the last level's wire, S / 2^L, is shared by its clusters
        double clusters = static_cast<double>(count[stage.levels]);
        double leaf_wire = stage.steiner / std::pow(2.0, stage.levels) / clusters;
        double leaf_load = stage.pin_capacitance / clusters + leaf_wire * figures.wire_capacitance;
        double upper_wire = diameter * figures.wire_capacitance;
        for (int level = 1; level <= stage.levels; ++level) {
            double load = leaf_load;
            if (level < stage.levels)
                load = static_cast<double>(count[level + 1]) / static_cast<double>(count[level]) * input_capacitance + upper_wire;
            stage.buffer_delay += figures.buffer_delay(load);
            stage.buffer_energy += static_cast<double>(count[level]) * figures.buffer_energy(load);
            stage.buffers += static_cast<int>(count[level]);
        }
        stage.load = static_cast<double>(count[1]) * input_capacitance + upper_wire;
        stage.wire_delay = figures.elmore(leaf_wire);
    }
    if (gate)
        stage.cell_delay = gate->delay.lookup(figures.clock_transition, stage.load);
    stage.base = stage.cell_delay + stage.buffer_delay + stage.wire_delay;
    return stage;
}

Figures Model::evaluate(const Plan& plan) const
{
    const size_t corner_count = corners.size();
    const size_t mode_count = data->modes.size();
    const size_t instance_count = plan.instances.size();
    const size_t root_count = plan.roots.size();
    const double nan = std::nan("");

    Figures figures;
    figures.stage.assign(corner_count, std::vector<Stage>(instance_count));
    figures.subtree.assign(corner_count, std::vector<double>(instance_count, nan));
    figures.root_stage.assign(corner_count, std::vector<Stage>(root_count));
    figures.deepest.assign(corner_count, std::vector<double>(root_count, nan));
    figures.root_arrival.assign(corner_count, std::vector<double>(root_count, nan));
    figures.padding.assign(mode_count, std::vector<int>(instance_count, 0));
    figures.leaf_padding.assign(mode_count, std::vector<int>(instance_count, 0));
    figures.root_leaf_padding.assign(mode_count, std::vector<int>(root_count, 0));
    figures.pin_arrival.assign(corner_count, std::vector<std::vector<double>>(mode_count, std::vector<double>(instance_count, nan)));
    figures.lag = figures.pin_arrival;
    figures.sink_arrival = figures.pin_arrival;
    figures.subtree_power.assign(instance_count, 0.0);

    // subtree delay, children first
    std::vector<int> order;
    std::vector<char> state(instance_count, 0);
    std::function<void(int)> visit = [&](int index) {
        if (state[index])
            return;
        state[index] = 1;
        for (int child : plan.instances[index].children)
            visit(child);
        order.push_back(index);
    };
    for (size_t i = 0; i < instance_count; ++i)
        if (!plan.instances[i].removed)
            visit(static_cast<int>(i));

    for (size_t c = 0; c < corner_count; ++c) {
        for (int index : order) {
            const Instance& instance = plan.instances[index];
            Stage stage = distribution(static_cast<int>(c), plan, instance.leaves, instance.children, instance.location,
                                       &cell(static_cast<int>(c), instance.master));
            double deepest_child = 0.0;
            for (int child : instance.children)
                deepest_child = std::max(deepest_child, figures.subtree[c][child]);
            figures.stage[c][index] = stage;
            figures.subtree[c][index] = stage.base + deepest_child;
        }
        for (size_t r = 0; r < root_count; ++r) {
            const Root& root = plan.roots[r];
            Stage stage = distribution(static_cast<int>(c), plan, root.leaves, root.children, root.location, nullptr);
            double deepest_child = 0.0;
            for (int child : root.children)
                deepest_child = std::max(deepest_child, figures.subtree[c][child]);
            figures.root_stage[c][r] = stage;
            figures.deepest[c][r] = stage.base + deepest_child;
        }
        std::function<double(size_t)> arrival = [&](size_t r) {
            double& value = figures.root_arrival[c][r];
            if (std::isnan(value)) {
                int parent = plan.roots[r].parent_root;
                value = figures.deepest[c][r] + (parent >= 0 ? arrival(static_cast<size_t>(parent)) : 0.0);
            }
            return value;
        };
        for (size_t r = 0; r < root_count; ++r)
            arrival(r);
    }

    // padding counts at the slow corner, whole buffers only
    const CornerModel& slow_corner = corners[slow];
    auto whole_buffers = [&](double gap) {
        return gap > 0.0 ? static_cast<int>(std::floor(gap / slow_corner.padding_delay + 1e-9)) : 0;
    };
    std::function<void(int, int, double, double)> pad = [&](int mode, int index, double pin, double deepest) {
        const Instance& instance = plan.instances[index];
        double below = pin + figures.stage[slow][index].base;
        if (!instance.leaves.empty())
            figures.leaf_padding[mode][index] = whole_buffers(deepest - below);
        for (int child : instance.children) {
            int count = whole_buffers(deepest - below - figures.subtree[slow][child]);
            figures.padding[mode][child] = count;
            pad(mode, child, below + count * slow_corner.padding_delay, deepest);
        }
    };
    for (size_t r = 0; r < root_count; ++r) {
        const Root& root = plan.roots[r];
        double deepest = figures.deepest[slow][r];
        double below = figures.root_stage[slow][r].base;
        if (!root.leaves.empty())
            figures.root_leaf_padding[root.mode][r] = whole_buffers(deepest - below);
        for (int child : root.children) {
            int count = whole_buffers(deepest - below - figures.subtree[slow][child]);
            figures.padding[root.mode][child] = count;
            pad(root.mode, child, below + count * slow_corner.padding_delay, deepest);
        }
    }

    // arrivals at every corner with those counts
    for (size_t c = 0; c < corner_count; ++c) {
        double padding_delay = corners[c].padding_delay;
        std::function<void(int, int, int, double)> arrive = [&](int mode, int root, int index, double pin) {
            const Instance& instance = plan.instances[index];
            double offset = plan.roots[root].parent_root >= 0 ? figures.root_arrival[c][plan.roots[root].parent_root] : 0.0;
            figures.pin_arrival[c][mode][index] = offset + pin;
            figures.lag[c][mode][index] = figures.deepest[c][root] - pin;
            double below = pin + figures.stage[c][index].base;
            figures.sink_arrival[c][mode][index] = offset + below + figures.leaf_padding[mode][index] * padding_delay;
            for (int child : instance.children)
                arrive(mode, root, child, below + figures.padding[mode][child] * padding_delay);
        };
        for (size_t r = 0; r < root_count; ++r) {
            const Root& root = plan.roots[r];
            double below = figures.root_stage[c][r].base;
            for (int child : root.children)
                arrive(root.mode, static_cast<int>(r), child, below + figures.padding[root.mode][child] * padding_delay);
        }
    }

    // power at the typical corner, power mode only
    const CornerModel& typical_corner = corners[typical];
    const double square = voltage * voltage;
    const double padding_energy = square * typical_corner.buffer->input_capacitance + typical_corner.buffer_energy(typical_corner.buffer->input_capacitance);
    struct Parts {
        double tree = 0.0;
        double gates = 0.0;
        double registers = 0.0;
    };
    auto stage_energy = [&](const Stage& stage, const std::vector<int>& leaves, int leaf_pad, double rate, Parts& parts) {
        double switched = stage.wire * typical_corner.wire_capacitance + stage.buffers * typical_corner.buffer->input_capacitance;
        double register_capacitance = 0.0;
        for (int leaf : leaves) {
            if (sinks[leaf].kind == SinkKind::reg)
                register_capacitance += sinks[leaf].capacitance;
            else
                switched += sinks[leaf].capacitance;
        }
        parts.tree += rate * (square * switched + stage.buffer_energy + leaf_pad * padding_energy);
        parts.registers += rate * square * register_capacitance;
    };
    std::function<double(int, double, double, Parts&)> energy = [&](int index, double parent_rate, double frequency, Parts& parts) {
        const Instance& instance = plan.instances[index];
        const Stage& stage = figures.stage[typical][index];
        const GateCell& gate = cell(typical, instance.master);
        Parts own;
        own.gates += parent_rate * (square * gate.clock_capacitance + gate.clock_energy.lookup(typical_corner.clock_transition, stage.load));
        own.tree += parent_rate * figures.padding[power_mode][index] * padding_energy;
        double rate = std::isnan(instance.rate) ? parent_rate : instance.rate;
        stage_energy(stage, instance.leaves, figures.leaf_padding[power_mode][index], rate, own);
        double below = 0.0;
        for (int child : instance.children)
            below += energy(child, rate, frequency, parts);
        double scale = frequency * 1000.0;
        parts.tree += own.tree * scale;
        parts.gates += own.gates * scale;
        parts.registers += own.registers * scale;
        double total = (own.tree + own.gates + own.registers) * scale + below;
        figures.subtree_power[index] = total;
        return total;
    };
    Parts parts;
    for (size_t r = 0; r < root_count; ++r) {
        const Root& root = plan.roots[r];
        if (root.mode != power_mode)
            continue;
        Parts own;
        stage_energy(figures.root_stage[typical][r], root.leaves, figures.root_leaf_padding[root.mode][r], root.rate_scale, own);
        double scale = root.frequency * 1000.0;
        parts.tree += own.tree * scale;
        parts.registers += own.registers * scale;
        for (int child : root.children)
            energy(child, root.rate_scale, root.frequency, parts);
    }
    figures.tree_power = parts.tree;
    figures.gate_power = parts.gates;
    figures.register_power = parts.registers;
    return figures;
}

}  // namespace regate
