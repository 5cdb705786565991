#include "evaluate.hpp"

#include "text.hpp"

#include <algorithm>
#include <cmath>
#include <cstdio>
#include <fstream>
#include <map>
#include <set>
#include <sstream>

namespace regate {

namespace {

struct Record {
    int line = 0;
    std::vector<std::string> fields;  // keyword first
};

// Field count of every decision record, exact for the records that evaluate reads and a least count elsewhere
const std::map<std::string, std::pair<size_t, bool>> record_fields = {
    {"family", {2, false}}, {"group", {2, false}},   {"clone", {6, true}},     {"tie", {5, true}},
    {"resize", {2, true}},  {"connect", {3, true}},  {"remove", {1, true}},    {"place", {3, true}},
    {"move", {3, true}},    {"latency", {5, false}}, {"deepest", {4, false}},  {"mover", {3, true}},
    {"padding", {4, true}}, {"predict", {4, false}}, {"xpredict", {6, false}}, {"power", {3, false}},
    {"row", {6, true}},     {"stuck", {3, false}},   {"unfixable", {3, false}}, {"undecided", {2, false}},
    {"summary", {2, false}}, {"end", {0, true}}};

class Decision {
public:
    std::string path;
    std::vector<Record> records;
    std::map<long, std::vector<std::string>> families;  // id, its gates
    std::map<std::string, long> family_of_gate;          // from the rows
    std::map<long, long> group_of_family;
    std::map<long, std::vector<long>> groups;

    void read(const std::string& file)
    {
        path = file;
        std::ifstream input(file, std::ios::binary);
        if (!input)
            throw InputError(file + ": cannot open decision file");
        std::string text;
        int number = 0;
        bool header = false;
        bool ended = false;
        while (std::getline(input, text)) {
            ++number;
            std::string_view view = trim(text);
            if (view.empty() || view.front() == '#')
                continue;
            if (ended)
                throw InputError(file + ":" + std::to_string(number) + ": record after 'end'");
            if (!header) {
                if (view != "regate-decision 2")
                    throw InputError(file + ":" + std::to_string(number) + ": first line must be 'regate-decision 2'");
                header = true;
                continue;
            }
            Record record;
            record.line = number;
            for (std::string_view field : split_fields(view))
                record.fields.emplace_back(field);
            auto known = record_fields.find(record.fields[0]);
            if (known == record_fields.end())
                fail(record, "unknown record");
            auto [least, exact] = known->second;
            size_t count = record.fields.size() - 1;
            if (count < least || (exact && count != least))
                fail(record, "expected " + std::to_string(least) + " fields, found " + std::to_string(count));
            ended = record.fields[0] == "end";
            records.push_back(std::move(record));
        }
        if (!header)
            throw InputError(file + ": empty decision file (no 'regate-decision 2' line)");
        if (!ended)
            throw InputError(file + ":" + std::to_string(number) + ": file is truncated (no 'end' record)");

        for (const Record& record : records) {
            const std::string& keyword = record.fields[0];
            if (keyword == "family") {
                long id = integer(record, 1);
                if (!families.emplace(id, std::vector<std::string>(record.fields.begin() + 2, record.fields.end())).second)
                    fail(record, "family " + record.fields[1] + " is given twice");
            } else if (keyword == "row") {
                family_of_gate[record.fields[1]] = integer(record, 4);
            }
        }
        for (const Record& record : records) {
            if (record.fields[0] == "row" && !families.count(family_of_gate[record.fields[1]]))
                fail(record, "family " + record.fields[4] + " has no family record");
            if (record.fields[0] != "group")
                continue;
            long group = integer(record, 1);
            if (groups.count(group))
                fail(record, "group " + record.fields[1] + " is given twice");
            for (size_t i = 2; i < record.fields.size(); ++i) {
                long family = integer(record, i);
                if (!families.count(family))
                    fail(record, "family " + record.fields[i] + " has no family record");
                if (!group_of_family.emplace(family, group).second)
                    fail(record, "family " + record.fields[i] + " is already in group " + std::to_string(group_of_family[family]));
                groups[group].push_back(family);
            }
        }
    }

    // The named families with every family of their groups
    std::set<long> read_dropped(const std::string& file) const
    {
        std::ifstream input(file, std::ios::binary);
        if (!input)
            throw InputError(file + ": cannot open the list of dropped families");
        std::set<long> undone;
        std::string text;
        int number = 0;
        while (std::getline(input, text)) {
            ++number;
            std::string_view view = trim(text);
            if (view.empty() || view.front() == '#')
                continue;
            long family = 0;
            if (!parse_integer(view, family) || !families.count(family))
                throw InputError(file + ":" + std::to_string(number) + ": '" + std::string(view) + "' is no family id of " + path);
            auto group = group_of_family.find(family);
            if (group == group_of_family.end())
                undone.insert(family);
            else
                undone.insert(groups.at(group->second).begin(), groups.at(group->second).end());
        }
        return undone;
    }

    [[noreturn]] void fail(const Record& record, const std::string& message) const
    {
        throw InputError(path + ":" + std::to_string(record.line) + ": " + record.fields[0] + ": " + message);
    }

    long integer(const Record& record, size_t index) const
    {
        long value = 0;
        if (!parse_integer(record.fields[index], value))
            fail(record, "field " + std::to_string(index) + " '" + record.fields[index] + "' is not an integer");
        return value;
    }

    double number(const Record& record, size_t index) const
    {
        double value = 0.0;
        if (!parse_double(record.fields[index], value) || std::isinf(value))
            fail(record, "field " + std::to_string(index) + " '" + record.fields[index] + "' is not a number");
        return value;
    }
};

// The start plan with the edits of every family outside `undone`, applied in the decision's order as the Tcl
// layer applies them. Register moves go into the model's sinks.
class Rebuild {
public:
    Rebuild(const Export& data, Model& model, const Plan& start, const Decision& decision)
        : data_(data), model_(model), start_(start), decision_(decision)
    {
        for (size_t i = 0; i < start.instances.size(); ++i)
            start_index_[start.instances[i].name] = static_cast<int>(i);
        for (size_t s = 0; s < model.sinks.size(); ++s) {
            sink_index_[{model.sinks[s].instance, model.sinks[s].pin}] = static_cast<int>(s);
            register_sinks_[model.sinks[s].instance].push_back(static_cast<int>(s));
        }
        start_holder_.assign(model.sinks.size(), -1);
        for (size_t i = 0; i < start.instances.size(); ++i)
            for (int leaf : start.instances[i].leaves)
                start_holder_[leaf] = static_cast<int>(i);
    }

    // edit records that the last build applied, by keyword
    std::map<std::string, int> applied;

    Plan build(const std::set<long>& undone)
    {
        plan_ = start_;
        index_ = start_index_;
        holder_ = start_holder_;
        clone_family_.clear();
        register_family_.clear();
        applied.clear();
        for (const Record& record : decision_.records) {
            const std::string& keyword = record.fields[0];
            if (keyword == "clone")
                clone(record, undone);
            else if (keyword == "tie")
                applied["tie"] += !undone.count(owner(record, record.fields[2]));
            else if (keyword == "resize")
                resize(record, undone);
            else if (keyword == "connect")
                connect(record, undone);
            else if (keyword == "remove")
                remove(record, undone);
            else if (keyword == "place")
                place(record, undone);
            else if (keyword == "move")
                move(record, undone);
        }
        return plan_;
    }

private:
    long owner(const Record& record, const std::string& name) const
    {
        auto row = decision_.family_of_gate.find(name);
        if (row != decision_.family_of_gate.end())
            return row->second;
        auto clone = clone_family_.find(name);
        if (clone != clone_family_.end())
            return clone->second;
        decision_.fail(record, name + " is neither a gate nor a clone of the decision");
    }

    int instance(const Record& record, const std::string& name) const
    {
        auto found = index_.find(name);
        if (found == index_.end())
            decision_.fail(record, name + " is no clocked gate of the export and no clone of the decision");
        return found->second;
    }

    void check_master(const Record& record, const std::string& master) const
    {
        for (const CornerModel& corner : model_.corners)
            if (!corner.library.find_gate(master))
                decision_.fail(record, master + " is not a clock-gating cell in every corner's Liberty");
    }

    static void erase(std::vector<int>& list, int item) { list.erase(std::remove(list.begin(), list.end(), item), list.end()); }

    void detach(int index)
    {
        Instance& item = plan_.instances[index];
        if (item.parent >= 0)
            erase(plan_.instances[item.parent].children, index);
        else
            for (Root& root : plan_.roots)
                erase(root.children, index);
    }

    void clone(const Record& record, const std::set<long>& undone)
    {
        const std::string& name = record.fields[1];
        long family = owner(record, record.fields[2]);
        if (clone_family_.count(name) || decision_.family_of_gate.count(name))
            decision_.fail(record, name + " is created twice");
        clone_family_[name] = family;
        if (undone.count(family))
            return;
        ++applied["clone"];
        int original = instance(record, record.fields[2]);
        auto enable = data_.gate_index.find(record.fields[6]);
        if (enable == data_.gate_index.end())
            decision_.fail(record, record.fields[6] + " is no gate of the export");
        check_master(record, record.fields[3]);

        // on its original's clock net
        Instance item;
        item.name = name;
        item.gate = plan_.instances[original].gate;
        item.clone = true;
        item.master = record.fields[3];
        item.location = {decision_.number(record, 4), decision_.number(record, 5)};
        item.enable_gate = enable->second;
        item.rates = plan_.instances[original].rates;
        item.parent = plan_.instances[original].parent;
        int index = static_cast<int>(plan_.instances.size());
        plan_.instances.push_back(item);
        index_[name] = index;
        if (item.parent >= 0) {
            plan_.instances[item.parent].children.push_back(index);
        } else {
            for (Root& root : plan_.roots)
                if (std::find(root.children.begin(), root.children.end(), original) != root.children.end())
                    root.children.push_back(index);
        }
    }

    void resize(const Record& record, const std::set<long>& undone)
    {
        if (undone.count(owner(record, record.fields[1])))
            return;
        check_master(record, record.fields[2]);
        plan_.instances[instance(record, record.fields[1])].master = record.fields[2];
    }

    // A kept family's connection stands even where the cell it moves belongs to an undone family, as the Tcl
    // layer makes it again after a drop. A clone of an undone family is simply absent.
    void connect(const Record& record, const std::set<long>& undone)
    {
        const std::string& name = record.fields[1];
        long family = owner(record, record.fields[3]);
        bool gate = decision_.family_of_gate.count(name) || clone_family_.count(name);
        if (!gate)
            register_family_.emplace(name, family);
        if (undone.count(family) || (clone_family_.count(name) && undone.count(clone_family_.at(name))))
            return;
        ++applied["connect"];
        int parent = instance(record, record.fields[3]);
        if (gate) {
            int child = instance(record, name);
            detach(child);
            plan_.instances[parent].children.push_back(child);
            plan_.instances[child].parent = parent;
            return;
        }
        auto sink = sink_index_.find({name, record.fields[2]});
        if (sink == sink_index_.end())
            decision_.fail(record, name + " " + record.fields[2] + " is no clock sink of the export");
        int leaf = sink->second;
        if (holder_[leaf] >= 0)
            erase(plan_.instances[holder_[leaf]].leaves, leaf);
        else
            for (Root& root : plan_.roots)
                erase(root.leaves, leaf);
        plan_.instances[parent].leaves.push_back(leaf);
        holder_[leaf] = parent;
    }

    void remove(const Record& record, const std::set<long>& undone)
    {
        if (undone.count(owner(record, record.fields[1])))
            return;
        ++applied["remove"];
        int index = instance(record, record.fields[1]);
        detach(index);
        plan_.instances[index].removed = true;
    }

    void place(const Record& record, const std::set<long>& undone)
    {
        if (undone.count(owner(record, record.fields[1])))
            return;
        plan_.instances[instance(record, record.fields[1])].location = {decision_.number(record, 2), decision_.number(record, 3)};
    }

    // A register belongs to the family that connected it, or else to the family of the gate it starts under
    void move(const Record& record, const std::set<long>& undone)
    {
        const std::string& name = record.fields[1];
        auto sinks = register_sinks_.find(name);
        if (sinks == register_sinks_.end())
            decision_.fail(record, name + " is no clock sink of the export");
        long family = 0;
        auto connected = register_family_.find(name);
        if (connected != register_family_.end()) {
            family = connected->second;
        } else {
            int holder = start_holder_[sinks->second.front()];
            if (holder < 0)
                decision_.fail(record, name + " hangs from no gate, so no family moves it");
            family = owner(record, start_.instances[holder].name);
        }
        if (undone.count(family))
            return;
        ++applied["move"];
        Point location{decision_.number(record, 2), decision_.number(record, 3)};
        for (int sink : sinks->second)
            model_.sinks[sink].location = location;
    }

    const Export& data_;
    Model& model_;
    const Plan& start_;
    const Decision& decision_;
    std::map<std::string, int> start_index_;
    std::map<std::pair<std::string, std::string>, int> sink_index_;
    std::map<std::string, std::vector<int>> register_sinks_;
    std::vector<int> start_holder_;

    Plan plan_;
    std::map<std::string, int> index_;
    std::vector<int> holder_;
    std::map<std::string, long> clone_family_;
    std::map<std::string, long> register_family_;
};

struct Timing {
    std::vector<std::string> lines;
    std::map<std::string, std::vector<double>> values;  // record without its figures, and its figures
};

// latency and deepest records at the slow corner and then at each other corner in the export's order, and padding
// records at the slow corner, in the order and format of the decision
Timing timing_records(const Export& data, const Model& model, const Plan& start, const Figures& before, const Plan& plan,
                      const Figures& after)
{
    Timing timing;
    const int corner = model.slow;
    auto add = [&](const std::string& key, const std::vector<double>& figures, const std::vector<int>& decimals) {
        std::string line = key;
        for (size_t i = 0; i < figures.size(); ++i)
            line += " " + format_number(figures[i], decimals[i]);
        timing.lines.push_back(line);
        timing.values[key] = figures;
    };
    auto at_corners = [&](const std::string& key, const std::vector<std::vector<double>>& first,
                          const std::vector<std::vector<double>>& second, size_t index) {
        std::string line = key + " " + format_number(first[corner][index]) + " " + format_number(second[corner][index]);
        std::vector<double> figures = {first[corner][index], second[corner][index]};
        for (size_t c = 0; c < data.corners.size(); ++c) {
            if (static_cast<int>(c) == corner)
                continue;
            line += " " + format_number(first[c][index]) + " " + format_number(second[c][index]);
            figures.push_back(first[c][index]);
            figures.push_back(second[c][index]);
        }
        timing.lines.push_back(line);
        timing.values[key] = figures;
    };
    for (size_t m = 0; m < data.modes.size(); ++m) {
        const std::string& mode = data.modes[m];
        std::vector<std::vector<double>> pins(data.corners.size());
        std::vector<std::vector<double>> sinks(data.corners.size());
        for (size_t c = 0; c < data.corners.size(); ++c) {
            pins[c] = before.pin_arrival[c][m];
            sinks[c] = before.sink_arrival[c][m];
        }
        for (size_t i = 0; i < start.instances.size(); ++i)
            if (!std::isnan(before.pin_arrival[corner][m][i]))
                at_corners("latency " + mode + " " + start.instances[i].name + " before", pins, sinks, i);
        for (size_t c = 0; c < data.corners.size(); ++c) {
            pins[c] = after.pin_arrival[c][m];
            sinks[c] = after.sink_arrival[c][m];
        }
        for (size_t i = 0; i < plan.instances.size(); ++i)
            if (!plan.instances[i].removed && !std::isnan(after.pin_arrival[corner][m][i]))
                at_corners("latency " + mode + " " + plan.instances[i].name + " after", pins, sinks, i);
    }
    for (size_t r = 0; r < plan.roots.size(); ++r)
        at_corners("deepest " + data.modes[plan.roots[r].mode] + " " + plan.roots[r].node, before.root_arrival,
                   after.root_arrival, r);
    const double step = model.corners[corner].padding_delay;
    for (size_t m = 0; m < data.modes.size(); ++m) {
        for (size_t i = 0; i < plan.instances.size(); ++i) {
            if (plan.instances[i].removed || std::isnan(after.pin_arrival[corner][m][i]))
                continue;
            int count = after.padding[m][i];
            add("padding " + data.modes[m] + " " + plan.instances[i].name, {static_cast<double>(count), count * step}, {0, 3});
        }
    }
    return timing;
}

// The decision's own figures of the same record kinds, keyed as above. A latency or deepest record written
// before the engine gave every corner's figures holds the slow corner's alone, and only those are compared.
std::map<std::string, std::pair<int, std::vector<double>>> decision_timing(const Decision& decision, size_t corners)
{
    std::map<std::string, std::pair<int, std::vector<double>>> result;
    for (const Record& record : decision.records) {
        const std::string& keyword = record.fields[0];
        if (keyword != "latency" && keyword != "deepest" && keyword != "padding")
            continue;
        const size_t named = keyword == "latency" ? 4 : 3;
        size_t figures = record.fields.size() - named;
        if (keyword != "padding" && figures != 2 && figures != 2 * corners)
            decision.fail(record, "expected two figures at the slow corner and two at each other corner, " +
                                      std::to_string(2 * corners) + " in all, found " + std::to_string(figures));
        std::string key;
        for (size_t i = 0; i < named; ++i)
            key += (i ? " " : "") + record.fields[i];
        std::vector<double> values;
        for (size_t i = named; i < record.fields.size(); ++i)
            values.push_back(decision.number(record, i));
        result[key] = {record.line, values};
    }
    return result;
}

// The whole edit must give back the decision's own figures, or the two files don't belong together. Figures
// are compared to a thousandth of a ps beyond their printed rounding, because the rebuilt plan may sum the same
// loads in another order.
void check_match(const Decision& decision, const std::string& export_path, const Timing& whole, size_t corners)
{
    // in the decision's line order, so the first record that differs is the one named
    auto expected = decision_timing(decision, corners);
    std::vector<std::pair<int, std::string>> order;
    for (const auto& [key, entry] : expected)
        order.emplace_back(entry.first, key);
    std::sort(order.begin(), order.end());

    for (const auto& [line, key] : order) {
        const auto& figures = expected.at(key).second;
        auto found = whole.values.find(key);
        if (found == whole.values.end())
            throw InputError(decision.path + ":" + std::to_string(line) + ": '" + key + "' has no counterpart in " +
                             export_path + " with the whole edit, so the decision was not made from this export");
        for (size_t i = 0; i < figures.size() && i < found->second.size(); ++i) {
            if (std::fabs(found->second[i] - figures[i]) > 0.0015)
                throw InputError(decision.path + ":" + std::to_string(line) + ": '" + key + "' gives " +
                                 format_number(figures[i]) + " where " + export_path + " with the whole edit gives " +
                                 format_number(found->second[i]) + ", so the decision was not made from this export");
        }
    }
    for (const auto& [key, figures] : whole.values) {
        if (!expected.count(key))
            throw InputError(decision.path + ": no '" + key + "' record, which " + export_path +
                             " gives with the whole edit, so the decision was not made from this export");
    }
}

// predict, power and summary records of the edit left, as decide writes them for the whole edit. What the drops
// can't change (the before figures, stuck registers, unfixable gates, the budget) is taken from the decision.
std::vector<std::string> applied_records(const Export& data, const Model& model, const Judge& judge,
                                         const Decision& decision, const Plan& start, const Figures& before,
                                         const Plan& plan, const Figures& after, const std::map<std::string, int>& applied)
{
    std::vector<std::string> lines;
    auto number = [](double value) { return format_number(value); };
    auto count = [&](const std::string& keyword) {
        auto found = applied.find(keyword);
        return std::to_string(found == applied.end() ? 0 : found->second);
    };

    // enable slack before and after
    std::map<std::string, int> start_instance;
    for (size_t i = 0; i < start.instances.size(); ++i)
        start_instance[start.instances[i].name] = static_cast<int>(i);
    std::set<long> failing_families;
    for (size_t i = 0; i < plan.instances.size(); ++i) {
        const Instance& instance = plan.instances[i];
        if (instance.removed)
            continue;
        const std::string& original = data.gates[instance.gate].name;
        int origin = start_instance.at(original);
        bool fails = false;
        for (size_t s = 0; s < data.scenes.size(); ++s) {
            double early = judge.setup(start, before, origin, static_cast<int>(s));
            double late = judge.setup(plan, after, static_cast<int>(i), static_cast<int>(s));
            if (std::isnan(early) || std::isnan(late))
                continue;
            lines.push_back("predict " + instance.name + " " + data.scenes[s].name + " " + number(early) + " " +
                            number(late));
            if (data.corners[data.scenes[s].corner].role == Role::slow)
                fails |= late < 0.0;
        }
        if (fails)
            failing_families.insert(decision.family_of_gate.at(original));
    }
    int failing = 0;
    for (const Gate& gate : data.gates)
        failing += failing_families.count(decision.family_of_gate.at(gate.name)) > 0;

    lines.push_back("power tree " + number(before.tree_power) + " " + number(after.tree_power));
    lines.push_back("power gates " + number(before.gate_power) + " " + number(after.gate_power));
    lines.push_back("power registers " + number(before.register_power) + " " + number(after.register_power));

    // the decision's summary with the figures of the edit left
    std::map<std::string, std::string> figures = {
        {"merged_gates", count("remove")},
        {"clones", count("clone")},
        {"ties", count("tie")},
        {"connections", count("connect")},
        {"removals", count("remove")},
        {"register_moves", count("move")},
        {"failing_gates_after", std::to_string(failing)},
        {"area_added_um2", number(judge.area(plan, after) - judge.area(start, before))},
        {"power_after_uw", number(after.total())}};
    for (size_t m = 0; m < data.modes.size(); ++m) {
        if (model.priced[m])
            figures["power_" + data.modes[m] + "_after_uw"] = number(after.mode_power[m]);
        int chains = 0;
        for (int buffers : after.chain_buffers[m])
            chains += buffers;
        for (int buffers : after.root_chain_buffers[m])
            chains += buffers;
        figures["chain_buffers_" + data.modes[m] + "_after"] = std::to_string(chains);
    }
    for (const Record& record : decision.records) {
        if (record.fields[0] != "summary")
            continue;
        auto found = figures.find(record.fields[1]);
        if (found == figures.end()) {
            std::string line = "summary";
            for (size_t i = 1; i < record.fields.size(); ++i)
                line += " " + record.fields[i];
            lines.push_back(line);
            continue;
        }
        lines.push_back("summary " + found->first + " " + found->second);
        figures.erase(found);
    }
    if (!figures.empty())
        throw InputError(decision.path + ": no '" + figures.begin()->first +
                         "' summary record, so it was not written by this engine");
    return lines;
}

void write_records(const std::string& path, const std::vector<std::string>& lines)
{
    // written aside and renamed, as the decision is
    std::string temporary = path + ".tmp";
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
    if (std::rename(temporary.c_str(), path.c_str()) != 0) {
        std::remove(temporary.c_str());
        throw std::runtime_error("cannot rename " + temporary + " to " + path);
    }
}

}  // namespace

std::string evaluate(const std::string& export_path, const std::string& decision_path, const std::string& dropped_path,
                     const std::string& out_path, const std::string& applied_path)
{
    Export data = read_export(export_path);
    Decision decision;
    decision.read(decision_path);
    std::set<long> undone = decision.read_dropped(dropped_path);

    std::vector<std::string> lines;
    std::vector<std::string> applied;
    int moved_roots = 0;
    with_start(data, [&](Model& model, const Plan& start, const Figures& before, const Judge& judge) {
        Rebuild rebuild(data, model, start, decision);
        const std::vector<PhysicalSink> start_sinks = model.sinks;
        Plan whole = rebuild.build({});
        check_match(decision, export_path, timing_records(data, model, start, before, whole, model.evaluate(whole)),
                    data.corners.size());

        model.sinks = start_sinks;
        Plan plan = rebuild.build(undone);
        Figures after = model.evaluate(plan);
        Timing timing = timing_records(data, model, start, before, plan, after);

        // movers of the families left, on roots whose arrival still moves
        std::set<std::string> moved;
        for (size_t r = 0; r < plan.roots.size(); ++r) {
            if (format_number(before.root_arrival[model.slow][r]) != format_number(after.root_arrival[model.slow][r])) {
                moved.insert(data.modes[plan.roots[r].mode] + " " + plan.roots[r].node);
                ++moved_roots;
            }
        }
        std::vector<std::string> movers;
        for (const Record& record : decision.records) {
            if (record.fields[0] != "mover")
                continue;
            long family = decision.integer(record, 3);
            if (!decision.families.count(family))
                decision.fail(record, "family " + record.fields[3] + " has no family record");
            if (!undone.count(family) && moved.count(record.fields[1] + " " + record.fields[2]))
                movers.push_back("mover " + record.fields[1] + " " + record.fields[2] + " " + record.fields[3]);
        }

        auto padding = std::find_if(timing.lines.begin(), timing.lines.end(), [](const std::string& line) { return starts_with(line, "padding "); });
        lines.assign(timing.lines.begin(), padding);
        lines.insert(lines.end(), movers.begin(), movers.end());
        lines.insert(lines.end(), padding, timing.lines.end());

        if (!applied_path.empty())
            applied = applied_records(data, model, judge, decision, start, before, plan, after, rebuild.applied);
    });

    write_records(out_path, lines);
    if (!applied_path.empty())
        write_records(applied_path, applied);

    std::ostringstream text;
    text << "regate-engine: " << undone.size() << " families undone, deepest arrival moved at " << moved_roots << " roots";
    return text.str();
}

}  // namespace regate
