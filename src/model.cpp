#include "model.hpp"

#include "partition.hpp"
#include "text.hpp"

#include <algorithm>
#include <cmath>
#include <functional>
#include <map>
#include <numeric>
#include <tuple>

namespace regate {

namespace {

double axis_fraction(const std::vector<double>& index, double x, size_t& low)
{
    low = 0;
    if (index.size() <= 1)
        return 0.0;
    while (low + 2 < index.size() && x > index[low + 1])
        ++low;
    double span = index[low + 1] - index[low];
    return span > 0.0 ? (x - index[low]) / span : 0.0;
}

// Rectilinear spanning tree over a net's pins, grown from the first. Two cells can't overlap, so an edge is never
// shorter than the wider cell's width.
double spanning_length(const std::vector<Point>& points, const std::vector<double>& widths)
{
    if (points.size() < 2)
        return 0.0;
    std::vector<double> distance(points.size(), infinity);
    std::vector<char> joined(points.size(), 0);
    double total = 0.0;
    size_t next = 0;
    for (size_t step = 0; step < points.size(); ++step) {
        joined[next] = 1;
        if (step > 0)
            total += distance[next];
        size_t nearest = next;
        double best = infinity;
        for (size_t i = 0; i < points.size(); ++i) {
            if (joined[i])
                continue;
            double edge = std::max(manhattan(points[next], points[i]), std::max(widths[next], widths[i]));
            distance[i] = std::min(distance[i], edge);
            if (distance[i] < best) {
                best = distance[i];
                nearest = i;
            }
        }
        next = nearest;
    }
    return total;
}

// Position along the tree builder's space-filling curve over the unit square
double curve_position(double x, double y, int depth = 0)
{
    const double one = 1.0 - 1e-12;
    if ((x >= one && y >= one) || depth > 40)
        return 0.5;
    int column = std::min(static_cast<int>(2.0 * x), 1);
    int row = std::min(static_cast<int>(2.0 * y), 1);
    static const int quadrant[2][2] = {{0, 1}, {3, 2}};
    int quad = quadrant[column][row];
    double t = curve_position(2.0 * std::fabs(x - 0.5), 2.0 * std::fabs(y - 0.5), depth + 1);
    if (quad % 2 == 1)
        t = 1.0 - t;
    double whole = 0.0;
    return std::modf((quad + t) / 4.0 + 7.0 / 8.0, &whole);
}

Box bounds(const std::vector<Point>& points, const std::vector<int>& members)
{
    Box box{infinity, infinity, -infinity, -infinity};
    for (int member : members) {
        box.x0 = std::min(box.x0, points[member].x);
        box.y0 = std::min(box.y0, points[member].y);
        box.x1 = std::max(box.x1, points[member].x);
        box.y1 = std::max(box.y1, points[member].y);
    }
    return box;
}

Point centre_of(const std::vector<Point>& points, const std::vector<int>& members)
{
    Point centre;
    for (int member : members) {
        centre.x += points[member].x;
        centre.y += points[member].y;
    }
    if (!members.empty())
        centre = {centre.x / members.size(), centre.y / members.size()};
    return centre;
}

double steiner_length(const Point& driver, const std::vector<Point>& points, const std::vector<int>& members)
{
    if (members.empty())
        return 0.0;
    Box box = bounds(points, members);
    box.x0 = std::min(box.x0, driver.x);
    box.y0 = std::min(box.y0, driver.y);
    box.x1 = std::max(box.x1, driver.x);
    box.y1 = std::max(box.y1, driver.y);
    return (box.x1 - box.x0 + box.y1 - box.y0) * steiner_factor(static_cast<int>(members.size()) + 1);
}

// The regions of an H-tree: each level halves every region across its longer side
std::vector<std::vector<int>> bisect(const std::vector<Point>& points, const std::vector<int>& members, int levels)
{
    std::vector<std::vector<int>> groups{members};
    for (int level = 0; level < levels; ++level) {
        std::vector<std::vector<int>> next;
        for (std::vector<int>& group : groups) {
            if (group.size() <= 1) {
                next.push_back(std::move(group));
                continue;
            }
            Box box = bounds(points, group);
            bool across_x = box.x1 - box.x0 >= box.y1 - box.y0;
            // Ties are broken on the other axis, so a region never depends on the order of the plan's lists,
            // which evaluate rebuilds in another order than decide leaves them.
            std::stable_sort(group.begin(), group.end(), [&](int a, int b) {
                if (across_x)
                    return std::tie(points[a].x, points[a].y) < std::tie(points[b].x, points[b].y);
                return std::tie(points[a].y, points[a].x) < std::tie(points[b].y, points[b].x);
            });
            size_t half = (group.size() + 1) / 2;
            next.emplace_back(group.begin(), group.begin() + static_cast<long>(half));
            next.emplace_back(group.begin() + static_cast<long>(half), group.end());
        }
        groups = std::move(next);
    }
    return groups;
}

// The tree builder's sink clustering: points in curve order, cut into runs of at most size points within the
// diameter, taking the best of the size possible starting offsets
std::vector<std::vector<int>> cluster_runs(const std::vector<Point>& points, const std::vector<int>& members, int size,
                                           double diameter)
{
    Box box = bounds(points, members);
    double width = box.x1 - box.x0;
    double height = box.y1 - box.y0;
    std::vector<std::pair<double, int>> order;
    for (int member : members) {
        double x = width > 0.0 ? (points[member].x - box.x0) / width : 0.0;
        double y = height > 0.0 ? (points[member].y - box.y0) / height : 0.0;
        order.emplace_back(curve_position(x, y), member);
    }
    std::sort(order.begin(), order.end());

    std::vector<std::vector<int>> best;
    double best_cost = infinity;
    const size_t count = order.size();
    for (size_t start = 0; start < static_cast<size_t>(size) && start < count; ++start) {
        std::vector<std::vector<int>> runs(1);
        std::vector<double> spans(1, 0.0);
        for (size_t n = 0; n < count; ++n) {
            int member = order[(start + n) % count].second;
            double span = 0.0;
            for (int other : runs.back())
                span = std::max(span, manhattan(points[member], points[other]));
            if (static_cast<int>(runs.back().size()) >= size || (diameter > 0.0 && span > diameter)) {
                runs.emplace_back();
                spans.push_back(0.0);
                span = 0.0;
            }
            runs.back().push_back(member);
            spans.back() = std::max(spans.back(), span);
        }
        double cost = 0.0;
        for (size_t r = 0; r < runs.size(); ++r)
            cost += spans[r] > 0.0 ? spans[r] : diameter;
        if (cost < best_cost - 1e-9) {
            best_cost = cost;
            best = runs;
        }
    }
    return best;
}

// The tree builder's cut of a macro tree's sinks: places scaled into the unit square of their box, in curve order,
// cut into runs of size from the second to the size-th place. A cut is scored by the largest distance within each
// run but the last, as the tree builder scores it.
std::vector<std::vector<int>> macro_runs(const std::vector<Point>& places, const std::vector<int>& members, int size)
{
    Box box = bounds(places, members);
    double width = box.x1 - box.x0;
    double height = box.y1 - box.y0;
    std::vector<std::pair<double, int>> order;
    std::vector<Point> unit(places.size());
    for (int member : members) {
        Point scaled{width > 0.0 ? (places[member].x - box.x0) / width : 0.0,
                     height > 0.0 ? (places[member].y - box.y0) / height : 0.0};
        unit[member] = scaled;
        order.emplace_back(curve_position(scaled.x, scaled.y), member);
    }
    std::sort(order.begin(), order.end());

    std::vector<std::vector<int>> best;
    double best_score = infinity;
    const size_t count = order.size();
    for (size_t start = 1; start < static_cast<size_t>(size) && start < count; ++start) {
        std::vector<std::vector<int>> runs(1);
        double score = 0.0;
        double widest = 0.0;
        for (size_t n = 0; n < count; ++n) {
            int member = order[(start + n) % count].second;
            if (static_cast<int>(runs.back().size()) >= size) {
                score += widest;
                runs.emplace_back();
                widest = 0.0;
            }
            for (int other : runs.back())
                widest = std::max(widest, manhattan(unit[member], unit[other]));
            runs.back().push_back(member);
        }
        if (score < best_score) {
            best_score = score;
            best = runs;
        }
    }
    return best;
}

}  // namespace

double table_value(const Table& table, double transition, double load)
{
    size_t t = 0;
    size_t l = 0;
    double ft = axis_fraction(table.transition_index, transition, t);
    double fl = axis_fraction(table.load_index, load, l);
    const size_t transitions = table.transition_index.size();
    const size_t loads = table.load_index.size();
    auto at = [&](size_t ti, size_t li) { return table.values[std::min(ti, transitions - 1) * loads + std::min(li, loads - 1)]; };
    double low = at(t, l) * (1.0 - fl) + at(t, l + 1) * fl;
    double high = at(t + 1, l) * (1.0 - fl) + at(t + 1, l + 1) * fl;
    return low * (1.0 - ft) + high * ft;
}

double energy_value(const EnergyModel& model, double transition, double load)
{
    double total = 0.0;
    for (const auto& [table, weight] : model.terms)
        total += weight * std::max(0.0, table_value(table, transition, load));
    return total;
}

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

void CornerModel::settle(double pin_load)
{
    const double input = buffer->input_capacitance;
    double transition = 0.0;
    for (int i = 0; i < 4; ++i)
        transition = buffer_transition(transition, input);
    padding_transition = transition;
    padding_delay = buffer_delay(transition, input);
    double pin = padding_transition;
    for (int i = 0; i < 2; ++i)
        pin = buffer_transition(pin, pin_load);
    clock_transition = pin;
}

double Stage::delay(double below) const
{
    double deepest = has_registers ? register_delay : 0.0;
    for (const Branch& branch : branches)
        deepest = std::max(deepest, branch.delay + (branch.child >= 0 ? below : 0.0));
    return cell_delay + deepest;
}

double Stage::through() const
{
    double latest = 0.0;
    for (const Branch& branch : branches)
        if (branch.child >= 0)
            latest = std::max(latest, branch.delay);
    return cell_delay + latest;
}

const GateCell& Model::cell(int corner, const std::string& master) const
{
    return *corners[corner].library.find_gate(master);
}

double Model::cell_width(const std::string& master) const
{
    return std::max(data->site_width, cell(slow, master).area / data->row_height);
}

Stage Model::distribution(int corner, const Plan& plan, const std::vector<int>& leaves, const std::vector<int>& children,
                          const Point& driver, const GateCell* gate, const RootCell* root_cell) const
{
    const CornerModel& figures = corners[corner];
    const double input = figures.buffer->input_capacitance;
    const double wire_capacitance = figures.wire_capacitance;
    Stage stage;

    // register sinks apart from macro sinks (child gates and macro clock pins)
    std::vector<Point> points;
    std::vector<double> capacitance;
    std::vector<int> registers;
    std::vector<int> items;
    std::vector<int> on_net;  // logic inputs, which the tree builder leaves on the driver's net
    std::vector<Branch> branches;
    for (int leaf : leaves) {
        const PhysicalSink& sink = sinks[leaf];
        int index = static_cast<int>(points.size());
        points.push_back(sink.location);
        capacitance.push_back(sink.capacitance);
        stage.pin_capacitance += sink.capacitance;
        if (sink.kind == SinkKind::logic) {
            on_net.push_back(index);
            branches.emplace_back();
        } else if (sink.kind == SinkKind::macro) {
            items.push_back(index);
            Branch branch;
            branch.sink = leaf;
            branches.push_back(branch);
        } else {
            registers.push_back(index);
            branches.emplace_back();
        }
    }
    for (int child : children) {
        const Instance& instance = plan.instances[child];
        int index = static_cast<int>(points.size());
        points.push_back(instance.location);
        double pin = cell(corner, instance.master).clock_capacitance;
        capacitance.push_back(pin);
        stage.pin_capacitance += pin;
        items.push_back(index);
        Branch branch;
        branch.child = child;
        branches.push_back(branch);
    }
    stage.sinks = static_cast<int>(points.size());

    // A child gate's place on the tree builder's curve is the centre of its own sinks, where its trees start
    std::vector<Point> places = points;
    for (size_t c = 0; c < children.size(); ++c) {
        const Instance& instance = plan.instances[children[c]];
        std::vector<Point> own;
        for (int leaf : instance.leaves)
            own.push_back(sinks[leaf].location);
        for (int grandchild : instance.children)
            own.push_back(plan.instances[grandchild].location);
        if (own.size() < 2)
            continue;
        std::vector<int> all(own.size());
        std::iota(all.begin(), all.end(), 0);
        Box box = bounds(own, all);
        places[points.size() - children.size() + c] = Point{(box.x0 + box.x1) / 2, (box.y0 + box.y1) / 2};
    }

    auto pins_of = [&](const std::vector<int>& members) {
        double total = 0.0;
        for (int member : members)
            total += capacitance[member];
        return total;
    };
    auto add_wire = [&](double length) {
        stage.wire += length;
        stage.steiner += length;
    };
    auto add_buffer = [&](double transition, double load) {
        stage.buffers += 1;
        stage.buffer_energy += energy_value(figures.buffer->energy, transition, load);
    };
    auto levels_for = [&](size_t count) {
        int levels = 1;
        while (static_cast<double>(count) / std::pow(2.0, levels) > limits.leaf_sinks)
            ++levels;
        return levels;
    };

    // The driver's own output transition feeds the first buffer of each tree
    double driver_transition = figures.clock_transition;
    double driver_load = 0.0;
    double register_delay = 0.0;
    bool split = !registers.empty() && !items.empty();
    std::vector<double> item_delay(points.size(), 0.0);

    // evaluated once the driver's load, and so its transition, is known
    std::vector<std::function<void()>> trees;
    std::function<void(const std::vector<int>&, bool, double, double&, bool, const Point&, double)> build;
    Point register_origin = driver;
    Point item_origin = driver;
    double register_lead = 0.0;
    double item_lead = 0.0;

    for (int index : on_net) {
        double length = manhattan(driver, points[index]);
        add_wire(length);
        driver_load += capacitance[index] + length * wire_capacitance;
    }
    const size_t tree_sinks = registers.size() + items.size();
    if (tree_sinks == 1) {
        // one sink is left on the driver's net
        int only = registers.empty() ? items.front() : registers.front();
        double length = manhattan(driver, points[only]);
        add_wire(length);
        driver_load += capacitance[only] + length * wire_capacitance;
        double wire = figures.wire_delay(length, capacitance[only]);
        if (registers.empty())
            item_delay[only] = wire;
        else
            register_delay = wire;
    } else if (tree_sinks > 1) {
        // A tree below its root buffer: regions halved until each holds at most the leaf limit, a leaf buffer
        // for each region, and a cluster buffer for each cluster where the sinks were clustered first
        build = [&](const std::vector<int>& members, bool macro, double transition, double& mean_delay,
                    bool record_branches, const Point& origin, double lead) {
            const size_t count = members.size();
            std::vector<std::vector<int>> clusters;
            if (macro && static_cast<int>(count) > limits.macro_clustering)
                clusters = macro_runs(places, members, limits.macro_cluster_size);
            else if (!macro && static_cast<int>(count) > limits.register_clustering)
                clusters = cluster_runs(points, members, data->cluster_size, data->cluster_diameter);

            // cluster buffers stand in for their sinks in the H-tree
            std::vector<Point> nodes;
            std::vector<double> node_load;
            std::vector<std::vector<int>> node_members;
            if (clusters.empty()) {
                for (int member : members) {
                    nodes.push_back(points[member]);
                    node_load.push_back(capacitance[member]);
                    node_members.push_back({member});
                }
            } else {
                for (const std::vector<int>& run : clusters) {
                    nodes.push_back(centre_of(points, run));
                    node_load.push_back(input);
                    node_members.push_back(run);
                }
            }
            std::vector<int> all(nodes.size());
            std::iota(all.begin(), all.end(), 0);
            std::vector<std::vector<int>> regions = bisect(nodes, all, levels_for(nodes.size()));
            regions.erase(std::remove_if(regions.begin(), regions.end(), [](const std::vector<int>& r) { return r.empty(); }),
                          regions.end());

            // root buffer at the origin, driving the leaf buffers over the H-tree's trunk
            std::vector<Point> leaf_points;
            for (const std::vector<int>& region : regions)
                leaf_points.push_back(centre_of(nodes, region));
            std::vector<int> leaf_all(leaf_points.size());
            std::iota(leaf_all.begin(), leaf_all.end(), 0);
            double trunk = steiner_length(origin, leaf_points, leaf_all);
            add_wire(trunk);
            double root_load = regions.size() * input + trunk * wire_capacitance;
            double root_delay = lead + figures.buffer_delay(transition, root_load);
            double root_transition = figures.buffer_transition(transition, root_load);
            add_buffer(transition, root_load);

            double total = 0.0;
            int counted = 0;
            for (size_t r = 0; r < regions.size(); ++r) {
                const std::vector<int>& region = regions[r];
                double to_leaf = figures.wire_delay(manhattan(origin, leaf_points[r]), input);
                double local = steiner_length(leaf_points[r], nodes, region);
                add_wire(local);
                double load = local * wire_capacitance;
                for (int node : region)
                    load += node_load[node];
                double leaf_delay = figures.buffer_delay(root_transition, load);
                double leaf_transition = figures.buffer_transition(root_transition, load);
                add_buffer(root_transition, load);
                for (int node : region) {
                    double reach_node = figures.wire_delay(manhattan(leaf_points[r], nodes[node]), node_load[node]);
                    double at_node = root_delay + to_leaf + leaf_delay + reach_node;
                    if (clusters.empty()) {
                        int member = node_members[node].front();
                        item_delay[member] = at_node;
                        if (record_branches) {
                            branches[member].leaf = static_cast<int>(r);
                            branches[member].root_out = root_delay;
                            branches[member].leaf_out = root_delay + to_leaf + leaf_delay;
                        }
                        total += at_node;
                        ++counted;
                        continue;
                    }
                    const std::vector<int>& run = node_members[node];
                    std::vector<int> run_all(run.size());
                    std::vector<Point> run_points;
                    for (int member : run)
                        run_points.push_back(points[member]);
                    std::iota(run_all.begin(), run_all.end(), 0);
                    double cluster_wire = steiner_length(nodes[node], run_points, run_all);
                    add_wire(cluster_wire);
                    double cluster_load = pins_of(run) + cluster_wire * wire_capacitance;
                    double cluster_delay = figures.buffer_delay(leaf_transition, cluster_load);
                    add_buffer(leaf_transition, cluster_load);
                    for (int member : run) {
                        double at = at_node + cluster_delay + figures.wire_delay(manhattan(nodes[node], points[member]), capacitance[member]);
                        item_delay[member] = at;
                        if (record_branches) {
                            branches[member].leaf = static_cast<int>(r);
                            branches[member].cluster = node;
                            branches[member].root_out = root_delay;
                            branches[member].leaf_out = root_delay + to_leaf + leaf_delay;
                            branches[member].cluster_out = at_node + cluster_delay;
                        }
                        total += at;
                        ++counted;
                    }
                }
            }
            mean_delay = counted > 0 ? total / counted : 0.0;
            stage.levels = std::max(stage.levels, clusters.empty() ? 2 : 3);
            if (macro || !split) {
                stage.leaf_buffers = static_cast<int>(regions.size());
                stage.cluster_buffers = static_cast<int>(clusters.size());
            }
        };

        // A gate sits among its sinks, and its trees start at its output. A logic root such as a clock mux can sit
        // far from them, and the tree builder puts each tree's root buffer at the centre of its sinks' region, so
        // the cell drives the wire to it.
        auto origin_of = [&](const std::vector<int>& members) {
            if (!root_cell || !root_cell->arc)
                return driver;
            Box box = bounds(points, members);
            return Point{(box.x0 + box.x1) / 2, (box.y0 + box.y1) / 2};
        };
        auto lead_of = [&](const Point& origin) { return figures.wire_delay(manhattan(driver, origin), input); };
        register_origin = origin_of(registers);
        item_origin = origin_of(items);
        if (root_cell && root_cell->arc) {
            // the trees' roots share one wire from the cell
            std::vector<Point> origins;
            if (!registers.empty())
                origins.push_back(register_origin);
            if (items.size() > 1 || (!split && !items.empty()))
                origins.push_back(item_origin);
            std::vector<int> all(origins.size());
            std::iota(all.begin(), all.end(), 0);
            double length = steiner_length(driver, origins, all);
            add_wire(length);
            driver_load += length * wire_capacitance;
        }
        if (!registers.empty()) {
            register_lead = lead_of(register_origin);
            if (split) {
                // The register tree hangs behind a buffer of its own on the driver's net
                driver_load += input;
                trees.push_back([&]() {
                    // A lone register is wired straight to the buffer, which sits at the tree's origin
                    bool lone = registers.size() == 1;
                    double lone_wire = lone ? manhattan(register_origin, points[registers.front()]) : 0.0;
                    double split_load =
                        lone ? capacitance[registers.front()] + lone_wire * wire_capacitance : input;
                    double split_delay = figures.buffer_delay(driver_transition, split_load);
                    double split_transition = figures.buffer_transition(driver_transition, split_load);
                    add_buffer(driver_transition, split_load);
                    double mean = 0.0;
                    if (lone) {
                        add_wire(lone_wire);
                        mean = figures.wire_delay(lone_wire, capacitance[registers.front()]);
                    } else {
                        build(registers, false, split_transition, mean, false, register_origin, 0.0);
                    }
                    register_delay = register_lead + split_delay + mean;
                });
            } else {
                driver_load += input;
                trees.push_back([&]() {
                    double mean = 0.0;
                    build(registers, false, driver_transition, mean, false, register_origin, register_lead);
                    register_delay = mean;
                });
            }
        }
        if (!items.empty()) {
            if (split && items.size() == 1) {
                double length = manhattan(driver, points[items.front()]);
                add_wire(length);
                driver_load += capacitance[items.front()] + length * wire_capacitance;
                item_delay[items.front()] = figures.wire_delay(length, capacitance[items.front()]);
            } else {
                item_lead = lead_of(item_origin);
                driver_load += input;
                trees.push_back([&]() {
                    double mean = 0.0;
                    build(items, split, driver_transition, mean, true, item_origin, item_lead);
                });
            }
        }
    }

    stage.load = driver_load;
    if (gate) {
        stage.cell_delay = table_value(gate->delay, figures.clock_transition, driver_load);
        driver_transition = table_value(gate->transition, figures.clock_transition, driver_load);
    } else if (root_cell && root_cell->arc && root_cell->arc->has[0]) {
        stage.cell_delay = table_value(root_cell->arc->delay[0], root_cell->transition, driver_load);
        driver_transition = table_value(root_cell->arc->transition[0], root_cell->transition, driver_load);
    }
    for (const std::function<void()>& tree : trees)
        tree();

    stage.has_registers = !registers.empty();
    stage.register_delay = register_delay;
    for (size_t i = 0; i < points.size(); ++i)
        branches[i].delay = item_delay[i];
    for (const Branch& branch : branches)
        if (branch.child >= 0 || branch.sink >= 0)
            stage.branches.push_back(branch);

    double own = stage.has_registers ? register_delay : 0.0;
    for (const Branch& branch : stage.branches)
        own = std::max(own, branch.delay);
    stage.buffer_delay = own;
    stage.base = stage.cell_delay + own;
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
    figures.chain_buffers.assign(mode_count, std::vector<int>(instance_count, 0));
    figures.root_chain_buffers.assign(mode_count, std::vector<int>(root_count, 0));
    figures.buffers.assign(mode_count, 0);
    figures.pin_arrival.assign(corner_count, std::vector<std::vector<double>>(mode_count, std::vector<double>(instance_count, nan)));
    figures.lag = figures.pin_arrival;
    figures.sink_arrival = figures.pin_arrival;
    figures.subtree_power.assign(instance_count, 0.0);

    // subtree delay without chains, children first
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

    auto natural = [&](const Stage& stage, const std::vector<double>& below) {
        double deepest = stage.has_registers ? stage.register_delay : 0.0;
        for (const Branch& branch : stage.branches)
            deepest = std::max(deepest, branch.delay + (branch.child >= 0 ? below[branch.child] : 0.0));
        return stage.cell_delay + deepest;
    };
    for (size_t c = 0; c < corner_count; ++c) {
        for (int index : order) {
            const Instance& instance = plan.instances[index];
            figures.stage[c][index] = distribution(static_cast<int>(c), plan, instance.leaves, instance.children, instance.location,
                                                   &cell(static_cast<int>(c), instance.master));
            figures.subtree[c][index] = natural(figures.stage[c][index], figures.subtree[c]);
        }
        for (size_t r = 0; r < root_count; ++r) {
            const Root& root = plan.roots[r];
            // The timer's transition at a logic root's input holds only where the root is the one sink of its net.
            // Otherwise the tree builder buffers that net, and the input sees a tree buffer as a gate does.
            RootCell root_cell;
            auto found = root_cells.find({root.mode, root.node});
            if (found != root_cells.end()) {
                root_cell = found->second[c];
                int above = root.parent_root;
                if (above >= 0 && plan.roots[above].leaves.size() + plan.roots[above].children.size() > 1)
                    root_cell.transition = corners[c].clock_transition;
            }
            figures.root_stage[c][r] = distribution(static_cast<int>(c), plan, root.leaves, root.children, root.location, nullptr,
                                                    root_cell.arc ? &root_cell : nullptr);
        }
    }

    // The balancer's graph of each root: every gate clock pin, tree buffer, register tree and macro pin is a node.
    // A node needs floor((W - its deepest natural arrival) / step) chain steps, a node's need is the smallest of
    // its children's, and a chain of the difference sits in front of each child, shared by the children of one node.
    struct Node {
        int parent = -1;
        int owner = -1;      // instance whose nets hold the node's chains, or -1 - root
        int instance = -1;   // gate clock pin
        bool leaf = false;
        bool registers = false;  // the register tree of the node's owner
        std::vector<int> children;
        std::vector<double> arrival;  // natural, at the node's input, for each corner
        std::vector<double> out;      // natural, at the node's output
        std::vector<double> deepest;
        int need = 0;
    };
    const CornerModel& slow_corner = corners[slow];
    std::vector<std::vector<double>> root_final(corner_count, std::vector<double>(root_count, 0.0));
    std::vector<std::vector<std::vector<double>>> pin_final(
        corner_count, std::vector<std::vector<double>>(mode_count, std::vector<double>(instance_count, nan)));
    std::vector<std::vector<std::vector<double>>> sink_final = pin_final;
    figures.tree.assign(root_count, {});
    figures.pin_point.assign(mode_count, std::vector<PointRef>(instance_count));
    figures.traced_point.assign(mode_count, std::vector<PointRef>(traced.size()));

    for (size_t r = 0; r < root_count; ++r) {
        const Root& root = plan.roots[r];
        const int mode = root.mode;
        std::vector<Node> nodes;
        auto add = [&](int parent, int owner, std::vector<double> arrival) {
            Node node;
            node.parent = parent;
            node.owner = owner;
            node.out = arrival;
            node.arrival = std::move(arrival);
            nodes.push_back(std::move(node));
            int index = static_cast<int>(nodes.size()) - 1;
            if (parent >= 0)
                nodes[parent].children.push_back(index);
            return index;
        };

        // nodes below a driver's clock pin
        std::function<void(int, int, const std::vector<const Stage*>&)> attach = [&](int node, int owner,
                                                                                   const std::vector<const Stage*>& stage) {
            std::vector<double> out(corner_count);
            for (size_t c = 0; c < corner_count; ++c)
                out[c] = nodes[node].arrival[c] + stage[c]->cell_delay;
            nodes[node].out = out;
            auto trace = [&](int sink, int point) {
                if (!traced_index.empty() && traced_index[sink] >= 0)
                    figures.traced_point[mode][traced_index[sink]] = {static_cast<int>(r), point};
            };
            auto after = [&](size_t b, double Branch::*part) {
                std::vector<double> at(corner_count);
                for (size_t c = 0; c < corner_count; ++c)
                    at[c] = out[c] + stage[c]->branches[b].*part;
                return at;
            };
            const Stage& shape = *stage[slow];
            if (shape.has_registers) {
                std::vector<double> at(corner_count);
                for (size_t c = 0; c < corner_count; ++c)
                    at[c] = out[c] + stage[c]->register_delay;
                int leaf = add(node, owner, at);
                nodes[leaf].leaf = true;
                nodes[leaf].registers = true;
                const std::vector<int>& leaves = owner >= 0 ? plan.instances[owner].leaves : plan.roots[r].leaves;
                for (int sink : leaves)
                    if (sinks[sink].kind != SinkKind::macro && sinks[sink].kind != SinkKind::logic)
                        trace(sink, leaf);
            }
            int root_buffer = -1;
            std::map<int, int> leaf_buffers;
            std::map<int, int> cluster_buffers;
            for (size_t b = 0; b < shape.branches.size(); ++b) {
                const Branch& branch = shape.branches[b];
                int parent = node;
                if (branch.leaf >= 0) {
                    if (root_buffer < 0) {
                        root_buffer = add(node, owner, out);
                        nodes[root_buffer].out = after(b, &Branch::root_out);
                    }
                    auto found = leaf_buffers.find(branch.leaf);
                    if (found == leaf_buffers.end()) {
                        found = leaf_buffers.emplace(branch.leaf, add(root_buffer, owner, out)).first;
                        nodes[found->second].out = after(b, &Branch::leaf_out);
                    }
                    parent = found->second;
                    if (branch.cluster >= 0) {
                        auto cluster = cluster_buffers.find(branch.cluster);
                        if (cluster == cluster_buffers.end()) {
                            cluster = cluster_buffers.emplace(branch.cluster, add(parent, owner, out)).first;
                            nodes[cluster->second].out = after(b, &Branch::cluster_out);
                        }
                        parent = cluster->second;
                    }
                }
                std::vector<double> at(corner_count);
                for (size_t c = 0; c < corner_count; ++c)
                    at[c] = out[c] + stage[c]->branches[b].delay;
                int item = add(parent, owner, at);
                if (branch.child < 0) {
                    nodes[item].leaf = true;
                    if (branch.sink >= 0)
                        trace(branch.sink, item);
                    continue;
                }
                figures.pin_point[mode][branch.child] = {static_cast<int>(r), item};
                nodes[item].instance = branch.child;
                nodes[item].owner = branch.child;
                std::vector<const Stage*> below(corner_count);
                for (size_t c = 0; c < corner_count; ++c)
                    below[c] = &figures.stage[c][branch.child];
                attach(item, branch.child, below);
            }
        };
        int top = add(-1, -1 - static_cast<int>(r), std::vector<double>(corner_count, 0.0));
        std::vector<const Stage*> root_stages(corner_count);
        for (size_t c = 0; c < corner_count; ++c)
            root_stages[c] = &figures.root_stage[c][r];
        attach(top, -1 - static_cast<int>(r), root_stages);

        // deepest natural arrival below every node, children after their parents in the list
        for (Node& node : nodes)
            node.deepest.assign(corner_count, -infinity);
        for (size_t n = nodes.size(); n-- > 0;) {
            Node& node = nodes[n];
            if (node.leaf || node.children.empty())
                for (size_t c = 0; c < corner_count; ++c)
                    node.deepest[c] = std::max(node.deepest[c], node.arrival[c]);
            if (node.parent >= 0)
                for (size_t c = 0; c < corner_count; ++c)
                    nodes[node.parent].deepest[c] = std::max(nodes[node.parent].deepest[c], node.deepest[c]);
        }

        // chain steps at the slow corner, where the tree builder balances
        const double deepest = nodes[top].deepest[slow];
        for (Node& node : nodes)
            node.need = std::max(0, static_cast<int>(std::floor((deepest - node.deepest[slow]) / slow_corner.padding_delay + 1e-9)));
        for (size_t n = 0; n < nodes.size(); ++n) {
            const Node& node = nodes[n];
            int widest = node.need;
            for (int child : node.children)
                widest = std::max(widest, nodes[child].need);
            int chains = widest - node.need;
            if (node.owner >= 0)
                figures.chain_buffers[mode][node.owner] += chains;
            else
                figures.root_chain_buffers[mode][-1 - node.owner] += chains;
            figures.buffers[mode] += chains;
        }

        RootTree& tree = figures.tree[r];
        tree.out.reserve(nodes.size() * corner_count);
        for (const Node& node : nodes) {
            tree.parent.push_back(node.parent);
            tree.need.push_back(node.need);
            tree.out.insert(tree.out.end(), node.out.begin(), node.out.end());
        }

        for (size_t c = 0; c < corner_count; ++c) {
            double step = corners[c].padding_delay;
            double latest = -infinity;
            for (const Node& node : nodes)
                if (node.leaf)
                    latest = std::max(latest, node.arrival[c] + node.need * step);
            figures.deepest[c][r] = std::isinf(latest) ? 0.0 : latest;
        }
        figures.buffers[mode] += figures.root_stage[slow][r].buffers;

        // pins, their chain steps from the gate or root above, and register trees
        std::function<int(int)> gate_above = [&](int n) {
            int p = nodes[n].parent;
            while (p >= 0 && nodes[p].instance < 0 && p != top)
                p = nodes[p].parent;
            return p;
        };
        for (size_t n = 0; n < nodes.size(); ++n) {
            const Node& node = nodes[n];
            if (node.instance >= 0) {
                int i = node.instance;
                figures.padding[mode][i] = node.need - nodes[gate_above(static_cast<int>(n))].need;
                figures.buffers[mode] += figures.stage[slow][i].buffers;
                for (size_t c = 0; c < corner_count; ++c) {
                    double step = corners[c].padding_delay;
                    pin_final[c][mode][i] = node.arrival[c] + node.need * step;
                    sink_final[c][mode][i] = node.deepest[c] + node.need * step;
                    figures.lag[c][mode][i] = figures.deepest[c][r] - pin_final[c][mode][i];
                }
            }
            if (node.registers && node.owner >= 0) {
                int i = node.owner;
                figures.leaf_padding[mode][i] = node.need - nodes[node.parent].need;
                for (size_t c = 0; c < corner_count; ++c)
                    sink_final[c][mode][i] = node.arrival[c] + node.need * corners[c].padding_delay;
            } else if (node.registers) {
                figures.root_leaf_padding[mode][r] = node.need - nodes[node.parent].need;
            }
        }
    }

    // A root's sinks arrive at its deepest arrival plus the arrival of the root it hangs from. A logic root's
    // input stays on the net of the root above, ahead of that root's trees.
    for (size_t c = 0; c < corner_count; ++c) {
        std::function<double(size_t)> arrival = [&](size_t r) {
            double& value = figures.root_arrival[c][r];
            if (std::isnan(value)) {
                int parent = plan.roots[r].parent_root;
                double above = 0.0;
                if (parent >= 0) {
                    above = arrival(static_cast<size_t>(parent));
                    if (plan.roots[r].logic)
                        above -= figures.deepest[c][parent];
                }
                value = figures.deepest[c][r] + above;
            }
            return value;
        };
        for (size_t r = 0; r < root_count; ++r)
            arrival(r);
    }
    std::vector<std::vector<int>> root_of(mode_count, std::vector<int>(instance_count, -1));
    std::function<void(int, int, int)> mark = [&](int mode, int root, int index) {
        root_of[mode][index] = root;
        for (int child : plan.instances[index].children)
            mark(mode, root, child);
    };
    for (size_t r = 0; r < root_count; ++r)
        for (int child : plan.roots[r].children)
            mark(plan.roots[r].mode, static_cast<int>(r), child);
    for (size_t c = 0; c < corner_count; ++c) {
        for (size_t m = 0; m < mode_count; ++m) {
            for (size_t i = 0; i < instance_count; ++i) {
                int r = root_of[m][i];
                if (r < 0 || std::isnan(pin_final[c][m][i]))
                    continue;
                // where the root's own trees start, on the time base of root_arrival
                double offset = figures.root_arrival[c][r] - figures.deepest[c][r];
                figures.pin_arrival[c][m][i] = offset + pin_final[c][m][i];
                figures.sink_arrival[c][m][i] = offset + sink_final[c][m][i];
            }
        }
    }

    // power at the typical corner, each priced mode at its own rates and frequency
    const CornerModel& typical_corner = corners[typical];
    const double square = voltage * voltage;
    const double padding_energy = square * typical_corner.buffer->input_capacitance +
                                  energy_value(typical_corner.buffer->energy, typical_corner.padding_transition,
                                               typical_corner.buffer->input_capacitance);
    struct Parts {
        double tree = 0.0;
        double gates = 0.0;
        double registers = 0.0;
    };
    auto stage_energy = [&](const Stage& stage, const std::vector<int>& leaves, int chains, double rate, Parts& parts) {
        double switched = stage.wire * typical_corner.wire_capacitance + stage.buffers * typical_corner.buffer->input_capacitance;
        double register_capacitance = 0.0;
        for (int leaf : leaves) {
            if (sinks[leaf].kind == SinkKind::reg)
                register_capacitance += sinks[leaf].capacitance;
            else
                switched += sinks[leaf].capacitance;
        }
        parts.tree += rate * (square * switched + stage.buffer_energy + chains * padding_energy);
        parts.registers += rate * square * register_capacitance;
    };
    std::function<double(int, int, double, double, Parts&)> energy = [&](int mode, int index, double parent_rate, double frequency,
                                                                         Parts& parts) {
        const Instance& instance = plan.instances[index];
        const Stage& stage = figures.stage[typical][index];
        const GateCell& gate = cell(typical, instance.master);
        Parts own;
        double rate = static_cast<size_t>(mode) < instance.rates.size() ? instance.rates[mode] : nan;
        if (std::isnan(rate))
            rate = parent_rate;
        own.gates += parent_rate * (square * gate.clock_capacitance +
                                    energy_value(gate.clock_energy, typical_corner.clock_transition, stage.load)) +
                     rate * energy_value(gate.output_energy, typical_corner.clock_transition, stage.load);
        stage_energy(stage, instance.leaves, figures.chain_buffers[mode][index], rate, own);
        double below = 0.0;
        for (int child : instance.children)
            below += energy(mode, child, rate, frequency, parts);
        double scale = frequency * 1000.0;
        parts.tree += own.tree * scale;
        parts.gates += own.gates * scale;
        parts.registers += own.registers * scale;
        double total = (own.tree + own.gates + own.registers) * scale + below;
        figures.subtree_power[index] += total;
        return total;
    };
    Parts parts;
    figures.mode_power.assign(mode_count, 0.0);
    for (size_t r = 0; r < root_count; ++r) {
        const Root& root = plan.roots[r];
        if (static_cast<size_t>(root.mode) >= priced.size() || !priced[root.mode])
            continue;
        Parts own;
        stage_energy(figures.root_stage[typical][r], root.leaves, figures.root_chain_buffers[root.mode][r], root.rate_scale, own);
        double scale = root.frequency * 1000.0;
        Parts below;
        below.tree = own.tree * scale;
        below.registers = own.registers * scale;
        for (int child : root.children)
            energy(root.mode, child, root.rate_scale, root.frequency, below);
        figures.mode_power[root.mode] += below.tree + below.gates + below.registers;
        parts.tree += below.tree;
        parts.gates += below.gates;
        parts.registers += below.registers;
    }
    figures.tree_power = parts.tree;
    figures.gate_power = parts.gates;
    figures.register_power = parts.registers;

    add_enable_load(plan, figures);
    return figures;
}

void Model::load_drivers()
{
    const size_t scene_count = data->scenes.size();
    drivers.clear();
    driver_of.assign(data->gates.size(), -1);
    std::map<std::pair<std::string, std::string>, int> index;
    for (size_t g = 0; g < data->gates.size(); ++g) {
        const Gate& gate = data->gates[g];
        if (!gate.has_driver)
            continue;
        auto [found, fresh] = index.emplace(std::make_pair(gate.driver_instance, gate.driver_pin), static_cast<int>(drivers.size()));
        if (fresh) {
            EnableDriver driver;
            driver.instance = gate.driver_instance;
            driver.pin = gate.driver_pin;
            driver.location = gate.driver_location;
            driver.arc.assign(scene_count, nullptr);
            driver.transition.assign(scene_count, 0.0);
            driver.load.assign(scene_count, 0.0);
            drivers.push_back(driver);
        }
        driver_of[g] = found->second;
        drivers[found->second].gates.push_back(static_cast<int>(g));
    }

    for (EnableDriver& driver : drivers) {
        std::vector<Point> points{driver.location};
        std::vector<double> widths{0.0};
        driver.start_pins.assign(corners.size(), 0.0);
        for (int g : driver.gates) {
            points.push_back(data->gates[g].location);
            widths.push_back(cell_width(data->gates[g].master));
            for (size_t c = 0; c < corners.size(); ++c)
                driver.start_pins[c] += cell(static_cast<int>(c), data->gates[g].master).enable_capacitance;
        }
        driver.start_length = spanning_length(points, widths);
    }

    for (const Drive& drive : data->drives) {
        int d = index.at({drive.instance, drive.pin});
        const std::string& master = data->gates[drivers[d].gates.front()].driver_master;
        const Corner& corner = data->corners[data->scenes[drive.scene].corner];
        const DriverCell* cell = corners[data->scenes[drive.scene].corner].library.find_driver(master);
        std::string where = data->path + ":" + std::to_string(drive.line) + ": drive: ";
        if (!cell)
            throw InputError(where + "master " + master + " of enable driver " + drive.instance + " is not in the Liberty of corner " + corner.name);
        const DriverArc* arc = cell->arc(drive.input_pin, drive.pin);
        if (!arc)
            throw InputError(where + master + " has no delay arc from " + drive.input_pin + " to " + drive.pin + " in the Liberty of corner " +
                             corner.name);
        drivers[d].arc[drive.scene] = arc;
        drivers[d].transition[drive.scene] = drive.transition;
        drivers[d].load[drive.scene] = drive.load;
    }

    root_cells.clear();
    for (const NodeCell& entry : data->node_cells) {
        const Scene& scene = data->scenes[entry.scene];
        std::string where = data->path + ":" + std::to_string(entry.line) + ": nodecell: ";
        const DriverCell* found = corners[scene.corner].library.find_driver(entry.master);
        if (!found)
            throw InputError(where + "master " + entry.master + " of " + entry.node + " is not in the Liberty of corner " +
                             data->corners[scene.corner].name);
        std::string output = entry.node.substr(entry.node.rfind('/') + 1);
        const DriverArc* arc = found->arc(entry.input_pin, output);
        if (!arc)
            throw InputError(where + entry.master + " has no delay arc from " + entry.input_pin + " to " + output);
        std::vector<RootCell>& cells = root_cells[{scene.mode, entry.node}];
        cells.resize(corners.size());
        cells[scene.corner] = {arc, entry.transition};
    }

    through.assign(data->gates.size(), std::vector<std::vector<int>>(scene_count));
    xpath_through.assign(data->xpaths.size(), {});
    path_through.assign(data->driver_paths.size(), {});
    for (const Through& entry : data->throughs) {
        int d = index.at({entry.instance, entry.pin});
        if (entry.gate >= 0 && driver_of[entry.gate] != d)
            through[entry.gate][entry.scene].push_back(d);
        else if (entry.xpath >= 0)
            xpath_through[entry.xpath].push_back(d);
        else if (entry.path >= 0)
            path_through[entry.path].push_back(d);
    }
}

// The net's pins and its wire as a rectilinear spanning tree from the driver, before and after the edit, so a gate
// moved away from its driver loads it as a clone does
void Model::add_enable_load(const Plan& plan, Figures& figures) const
{
    const size_t scene_count = data->scenes.size();
    figures.enable_load.assign(scene_count, std::vector<EnableLoad>(drivers.size()));
    if (drivers.empty())
        return;

    std::vector<std::vector<Point>> points(drivers.size());
    std::vector<std::vector<double>> widths(drivers.size(), std::vector<double>{0.0});
    std::vector<std::vector<double>> pins(drivers.size(), std::vector<double>(corners.size(), 0.0));
    std::vector<char> placed(data->gates.size(), 0);
    for (size_t d = 0; d < drivers.size(); ++d)
        points[d].push_back(drivers[d].location);
    for (const Instance& instance : plan.instances) {
        if (!instance.clone && instance.gate >= 0)
            placed[instance.gate] = 1;
        if (instance.removed || instance.enable_gate < 0 || driver_of[instance.enable_gate] < 0)
            continue;
        int d = driver_of[instance.enable_gate];
        points[d].push_back(instance.location);
        widths[d].push_back(cell_width(instance.master));
        for (size_t c = 0; c < corners.size(); ++c)
            pins[d][c] += cell(static_cast<int>(c), instance.master).enable_capacitance;
    }
    for (size_t d = 0; d < drivers.size(); ++d) {
        for (int g : drivers[d].gates) {
            if (placed[g])
                continue;
            points[d].push_back(data->gates[g].location);
            widths[d].push_back(cell_width(data->gates[g].master));
            for (size_t c = 0; c < corners.size(); ++c)
                pins[d][c] += cell(static_cast<int>(c), data->gates[g].master).enable_capacitance;
        }
    }

    std::vector<std::vector<double>> added(drivers.size(), std::vector<double>(corners.size(), 0.0));
    for (size_t d = 0; d < drivers.size(); ++d) {
        double length = spanning_length(points[d], widths[d]) - drivers[d].start_length;
        for (size_t c = 0; c < corners.size(); ++c) {
            double change = pins[d][c] - drivers[d].start_pins[c] + length * data->corners[c].signal_capacitance;
            added[d][c] = std::fabs(change) < 1e-9 ? 0.0 : change;
        }
    }

    for (size_t s = 0; s < scene_count; ++s)
        for (size_t d = 0; d < drivers.size(); ++d)
            figures.enable_load[s][d] = driver_load(static_cast<int>(d), static_cast<int>(s), added[d][data->scenes[s].corner]);
}

EnableLoad Model::driver_load(int driver, int scene, double added) const
{
    EnableLoad load;
    load.capacitance = added;
    const DriverArc* arc = drivers[driver].arc[scene];
    if (!arc)
        return load;
    double transition = drivers[driver].transition[scene];
    double before = drivers[driver].load[scene];
    double after = before + added;
    for (int edge = 0; edge < 2; ++edge) {
        if (!arc->has[edge])
            continue;
        load.delay[edge] = table_value(arc->delay[edge], transition, after) - table_value(arc->delay[edge], transition, before);
        load.before[edge] = table_value(arc->transition[edge], transition, before);
        load.after[edge] = table_value(arc->transition[edge], transition, after);
    }
    return load;
}

// An enable pin on a loaded net loses the added delay and its setup growth, on the worse edge. A path that only
// runs through a loaded net loses the added delay.
// The export's slack holds the reference cell's setup time at the present transition
double Model::pin_penalty(const EnableLoad& load, int driver, int scene, const std::string& master, const std::string& reference) const
{
    const DriverArc* arc = drivers[driver].arc[scene];
    if (!arc || (load.capacitance == 0.0 && master == reference))
        return 0.0;
    int corner = data->scenes[scene].corner;
    const GateCell& gate = cell(corner, master);
    const GateCell& before = cell(corner, reference);
    double clock = corners[corner].clock_transition;
    double worst = -infinity;
    for (int edge = 0; edge < 2; ++edge) {
        if (!arc->has[edge])
            continue;
        double growth = load.delay[edge];
        if (gate.has_setup && before.has_setup)
            growth += table_value(gate.setup[edge], load.after[edge], clock) - table_value(before.setup[edge], load.before[edge], clock);
        worst = std::max(worst, growth);
    }
    return std::isinf(worst) ? 0.0 : worst;
}

double Model::enable_penalty(const Figures& figures, const Instance& instance, int scene) const
{
    if (figures.enable_load.empty() || instance.enable_gate < 0)
        return 0.0;
    double penalty = 0.0;
    int own = driver_of[instance.enable_gate];
    if (own >= 0)
        penalty += pin_penalty(figures.enable_load[scene][own], own, scene, instance.master, data->gates[instance.enable_gate].master);
    for (int other : through[instance.enable_gate][scene])
        penalty += figures.enable_load[scene][other].worst_delay();
    return penalty;
}

double Model::path_penalty(const Figures& figures, int path) const
{
    if (figures.enable_load.empty())
        return 0.0;
    double penalty = 0.0;
    for (int driver : path_through[path])
        penalty += figures.enable_load[data->driver_paths[path].scene][driver].worst_delay();
    return penalty;
}

// The last point that both clock paths pass, with the chain steps in front of it and those that the two branches
// still share below it, since a node's chains are shared by every child that needs at least as many
double Model::parting(const Figures& figures, int corner, int mode, int sink, int instance) const
{
    if (sink < 0 || traced_index.empty() || traced_index[sink] < 0 || instance < 0)
        return std::nan("");
    PointRef launch = figures.traced_point[mode][traced_index[sink]];
    PointRef capture = figures.pin_point[mode][instance];
    if (launch.root < 0 || launch.root != capture.root)
        return std::nan("");
    const RootTree& tree = figures.tree[launch.root];
    std::map<int, int> below;  // ancestors of the launch, each with its child towards the launch
    for (int child = launch.point, point = tree.parent[child]; point >= 0; child = point, point = tree.parent[point])
        below.emplace(point, child);

    // The gate is above the launching register, so the paths part at its clock pin, where the caller stops them
    if (below.count(capture.point))
        return infinity;
    int child = capture.point;
    int point = tree.parent[child];
    while (point >= 0 && !below.count(point)) {
        child = point;
        point = tree.parent[point];
    }
    if (point < 0)
        return std::nan("");
    int shared = std::min(tree.need[child], tree.need[below.at(point)]);
    return tree.out[point * corners.size() + corner] + shared * corners[corner].padding_delay;
}

double Model::xpath_penalty(const Figures& figures, int xpath) const
{
    if (figures.enable_load.empty())
        return 0.0;
    double penalty = 0.0;
    for (int driver : xpath_through[xpath])
        penalty += figures.enable_load[data->xpaths[xpath].scene][driver].worst_delay();
    return penalty;
}

}  // namespace regate
