#include "exchange.hpp"
#include "text.hpp"

#include <cmath>
#include <fstream>
#include <map>
#include <set>
#include <sstream>

namespace regate {

namespace {

struct Line {
    int number = 0;
    std::string text;
    std::vector<std::string_view> fields;
};

class Reader {
public:
    explicit Reader(Export& data) : data_(data) {}

    void read(const std::string& path)
    {
        data_.path = path;
        std::ifstream input(path, std::ios::binary);
        if (!input)
            throw InputError(path + ": cannot open export file");
        std::string text;
        int number = 0;
        bool header = false;
        bool ended = false;
        lines_.reserve(1 << 16);
        while (std::getline(input, text)) {
            ++number;
            if (!text.empty() && text.back() == '\r')
                text.pop_back();
            std::string_view view = trim(text);
            if (view.empty() || view.front() == '#')
                continue;
            if (ended)
                fail_at(number, "", "record after 'end'");
            if (!header) {
                auto fields = split_fields(view);
                if (fields.size() != 2 || fields[0] != "regate-export")
                    fail_at(number, "", "first line must be 'regate-export 3'");
                if (fields[1] == "1" || fields[1] == "2")
                    fail_at(number, "regate-export",
                            "version " + std::string(fields[1]) +
                                " is no longer read, since it gives no enable slack with the enable cone at its fastest cells; "
                                "export the start again with this regate");
                if (fields[1] != "3")
                    fail_at(number, "regate-export", "version " + std::string(fields[1]) + " is not supported (expected 3)");
                header = true;
                continue;
            }
            Line line;
            line.number = number;
            line.text = std::string(view);
            lines_.push_back(std::move(line));
            if (split_fields(lines_.back().text).front() == "end")
                ended = true;
        }
        if (!header)
            throw InputError(path + ": empty export file (no 'regate-export 3' line)");
        if (!ended)
            throw InputError(path + ":" + std::to_string(number) + ": file is truncated (no 'end' record)");
        for (Line& line : lines_)
            line.fields = split_fields(line.text);

        for (Line& line : lines_)
            definitions(line);
        check_definitions();
        for (Line& line : lines_)
            structure(line);
        for (Line& line : lines_)
            figures(line);
        check_structure();
        for (Line& line : lines_)
            loads(line);
    }

private:
    [[noreturn]] void fail_at(int number, std::string_view record, const std::string& message) const
    {
        std::string text = data_.path + ":" + std::to_string(number) + ": ";
        if (!record.empty())
            text += std::string(record) + ": ";
        throw InputError(text + message);
    }

    [[noreturn]] void fail(const std::string& message) const { fail_at(current_->number, current_->fields[0], message); }

    void count(size_t expected)
    {
        if (current_->fields.size() != expected + 1)
            fail("expected " + std::to_string(expected) + " fields, found " + std::to_string(current_->fields.size() - 1));
    }

    std::string field(size_t index) const { return std::string(current_->fields[index]); }

    double number(size_t index, bool allow_infinity = false) const
    {
        double value = 0.0;
        if (!parse_double(current_->fields[index], value) || (!allow_infinity && std::isinf(value)))
            fail("field " + std::to_string(index) + " '" + field(index) + "' is not a number");
        return value;
    }

    double positive(size_t index) const
    {
        double value = number(index);
        if (value <= 0.0)
            fail("field " + std::to_string(index) + " must be positive");
        return value;
    }

    bool flag(size_t index) const
    {
        std::string_view text = current_->fields[index];
        if (text == "0")
            return false;
        if (text == "1")
            return true;
        fail("field " + std::to_string(index) + " must be 0 or 1");
    }

    long integer(size_t index) const
    {
        long value = 0;
        if (!parse_integer(current_->fields[index], value))
            fail("field " + std::to_string(index) + " '" + field(index) + "' is not an integer");
        return value;
    }

    Box box(size_t first) const
    {
        Box result{number(first), number(first + 1), number(first + 2), number(first + 3)};
        if (result.x1 < result.x0 || result.y1 < result.y0)
            fail("box corners are out of order");
        return result;
    }

    int mode(size_t index) const
    {
        for (size_t i = 0; i < data_.modes.size(); ++i)
            if (data_.modes[i] == current_->fields[index])
                return static_cast<int>(i);
        fail("mode '" + field(index) + "' is not defined");
    }

    int corner(size_t index) const
    {
        for (size_t i = 0; i < data_.corners.size(); ++i)
            if (data_.corners[i].name == current_->fields[index])
                return static_cast<int>(i);
        fail("corner '" + field(index) + "' is not defined");
    }

    int scene(size_t index) const
    {
        auto found = scene_index_.find(field(index));
        if (found == scene_index_.end())
            fail("scene '" + field(index) + "' is not defined");
        return found->second;
    }

    Launch launch(size_t index) const
    {
        Launch entry;
        std::string kind = field(index);
        entry.name = field(index + 1);
        entry.line = current_->number;
        if (kind == "root")
            entry.kind = Launch::Kind::root;
        else if (kind == "clock")
            entry.kind = Launch::Kind::clock;
        else if (kind == "port")
            entry.kind = Launch::Kind::port;
        else if (kind != "-")
            fail("launch kind '" + kind + "' must be root, clock, port or -");
        if ((entry.kind == Launch::Kind::none) != (entry.name == "-"))
            fail("launch kind '" + kind + "' does not fit name '" + entry.name + "'");
        return entry;
    }

    int gate(size_t index) const
    {
        auto found = data_.gate_index.find(field(index));
        if (found == data_.gate_index.end())
            fail("gate '" + field(index) + "' is not defined by a gate record");
        return found->second;
    }

    void once(bool& seen)
    {
        if (seen)
            fail("record given twice");
        seen = true;
    }

    void definitions(Line& line)
    {
        current_ = &line;
        std::string_view keyword = line.fields[0];
        if (keyword == "design") {
            count(1);
            once(seen_design_);
            data_.design = field(1);
        } else if (keyword == "core") {
            count(4);
            once(seen_core_);
            data_.core = box(1);
        } else if (keyword == "rows") {
            count(2);
            once(seen_rows_);
            data_.row_height = positive(1);
            data_.site_width = positive(2);
        } else if (keyword == "option") {
            count(2);
            option(field(1));
        } else if (keyword == "corner") {
            count(2);
            Corner entry;
            entry.name = field(1);
            std::string role = field(2);
            if (role == "slow")
                entry.role = Role::slow;
            else if (role == "typical")
                entry.role = Role::typical;
            else if (role == "fast")
                entry.role = Role::fast;
            else
                fail("role '" + role + "' must be slow, typical or fast");
            for (const Corner& other : data_.corners)
                if (other.name == entry.name)
                    fail("corner '" + entry.name + "' defined twice");
            data_.corners.push_back(entry);
        } else if (keyword == "mode") {
            count(1);
            for (const std::string& other : data_.modes)
                if (other == line.fields[1])
                    fail("mode '" + field(1) + "' defined twice");
            data_.modes.push_back(field(1));
        } else if (keyword == "tree") {
            count(3);
            once(seen_tree_);
            data_.tree_buffer = field(1);
            long size = integer(2);
            if (size < 2)
                fail("cluster size must be at least 2");
            data_.cluster_size = static_cast<int>(size);
            data_.cluster_diameter = positive(3);
        } else if (keyword == "derate") {
            count(1);
            once(seen_derate_);
            data_.derate = number(1);
            if (data_.derate < 0.0 || data_.derate >= 0.5)
                fail("derate must be a fraction from 0 to below 0.5");
        } else if (keyword == "cellarea") {
            count(1);
            once(seen_area_);
            data_.cell_area = positive(1);
        } else if (keyword == "gate") {
            count(9);
            Gate entry;
            entry.name = field(1);
            entry.master = field(2);
            entry.location = {number(3), number(4)};
            entry.fixed = flag(5);
            entry.fixed_reason = field(6);
            entry.enable_net = field(7);
            entry.test_signal = field(8);
            entry.output_net = field(9);
            entry.line = line.number;
            if (entry.fixed && entry.fixed_reason == "-")
                fail("a fixed gate needs a fixed reason");
            if (!entry.fixed && entry.fixed_reason != "-")
                fail("a gate that is not fixed has fixed reason '-'");
            if (entry.fixed) {
                std::string reason = entry.fixed_reason;
                if (starts_with(reason, "fixed_"))
                    reason = reason.substr(6);
                if (reason != "dont_touch" && reason != "generated" && reason != "kind")
                    fail("fixed reason '" + entry.fixed_reason + "' must be dont_touch, generated or kind");
                entry.fixed_reason = "fixed_" + reason;
            }
            if (!data_.gate_index.emplace(entry.name, static_cast<int>(data_.gates.size())).second)
                fail("gate '" + entry.name + "' defined twice");
            data_.gates.push_back(entry);
        } else if (keyword == "reg") {
            count(7);
            Register entry;
            entry.name = field(1);
            entry.master = field(2);
            entry.location = {number(3), number(4)};
            entry.width = number(5);
            entry.height = number(6);
            entry.movable = flag(7);
            if (entry.width < 0.0 || entry.height < 0.0)
                fail("negative register size");
            if (!data_.register_index.emplace(entry.name, static_cast<int>(data_.registers.size())).second)
                fail("register '" + entry.name + "' defined twice");
            data_.registers.push_back(entry);
        } else if (keyword == "end") {
            count(0);
        } else {
            static const std::set<std::string_view> known = {
                "liberty", "wire", "scene", "clock", "node", "sink", "margin", "enable", "driver",
                "activity", "logic", "cut", "blockage", "density", "xpath", "launch", "clockpin", "drive", "through", "nodecell",
                "port", "fastest"};
            if (!known.count(keyword))
                fail("unknown record");
        }
    }

    void option(const std::string& key)
    {
        auto whole = [&](long low) {
            long value = integer(2);
            if (value < low)
                fail("option " + key + " must be at least " + std::to_string(low));
            return value;
        };
        auto fraction = [&]() {
            double value = number(2);
            if (value < 0.0)
                fail("option " + key + " must not be negative");
            return value;
        };
        Options& options = data_.options;
        if (key == "guard_ps")
            options.guard_ps = fraction();
        else if (key == "hold_allowance_ps")
            options.hold_allowance_ps = fraction();
        else if (key == "hold_margin_ps")
            options.hold_margin_ps = fraction();
        else if (key == "area_budget_pct")
            options.area_budget_pct = fraction();
        else if (key == "max_displacement_um")
            options.max_displacement_um = fraction();
        else if (key == "save_threshold_pct")
            options.save_threshold_pct = fraction();
        else if (key == "max_clones")
            options.max_clones = static_cast<int>(whole(1));
        else if (key == "cone_limit")
            options.cone_limit = static_cast<int>(whole(1));
        else if (key == "xpath_limit")
            options.xpath_limit = static_cast<int>(whole(0));
        else if (key == "seed")
            options.seed = static_cast<unsigned long>(whole(0));
        else
            fail("unknown option '" + key + "'");
    }

    void check_definitions()
    {
        auto missing = [&](bool seen, const char* record) {
            if (!seen)
                throw InputError(data_.path + ": no '" + record + "' record");
        };
        missing(seen_design_, "design");
        missing(seen_core_, "core");
        missing(seen_rows_, "rows");
        missing(seen_tree_, "tree");
        missing(seen_area_, "cellarea");
        missing(!data_.modes.empty(), "mode");
        for (Role role : {Role::slow, Role::typical, Role::fast}) {
            int found = 0;
            for (const Corner& entry : data_.corners)
                found += entry.role == role;
            const char* name = role == Role::slow ? "slow" : role == Role::typical ? "typical" : "fast";
            if (found != 1)
                throw InputError(data_.path + ": exactly one corner of role " + name + " is required, found " + std::to_string(found));
        }
    }

    void structure(Line& line)
    {
        current_ = &line;
        std::string_view keyword = line.fields[0];
        if (keyword == "liberty") {
            count(2);
            data_.corners[corner(1)].liberty.push_back(field(2));
        } else if (keyword == "wire") {
            count(5);
            Corner& entry = data_.corners[corner(1)];
            if (entry.has_wire)
                fail("corner '" + entry.name + "' has two wire records");
            entry.has_wire = true;
            entry.wire_resistance = positive(2);
            entry.wire_capacitance = positive(3);
            entry.has_signal = true;
            entry.signal_resistance = positive(4);
            entry.signal_capacitance = positive(5);
        } else if (keyword == "scene") {
            count(3);
            Scene entry{field(1), mode(2), corner(3)};
            if (!scene_index_.emplace(entry.name, static_cast<int>(data_.scenes.size())).second)
                fail("scene '" + entry.name + "' defined twice");
            data_.scenes.push_back(entry);
        } else if (keyword == "clock") {
            count(6);
            Clock entry;
            entry.mode = mode(1);
            entry.name = field(2);
            entry.period = positive(3);
            entry.source_instance = field(4);
            entry.source_pin = field(5);
            entry.master = field(6);
            for (const Clock& other : data_.clocks)
                if (other.mode == entry.mode && other.name == entry.name)
                    fail("clock '" + entry.name + "' defined twice in mode " + field(1));
            data_.clocks.push_back(entry);
        } else if (keyword == "node") {
            count(6);
            Node entry;
            entry.mode = mode(1);
            entry.name = field(2);
            std::string kind = field(3);
            if (kind == "source")
                entry.kind = NodeKind::source;
            else if (kind == "gate")
                entry.kind = NodeKind::gate;
            else if (kind == "logic")
                entry.kind = NodeKind::logic;
            else
                fail("node kind '" + kind + "' must be source, gate or logic");
            entry.parent = field(4);
            entry.location = {number(5), number(6)};
            entry.line = line.number;
            if (entry.kind == NodeKind::gate && !data_.gate_index.count(entry.name))
                fail("gate node '" + entry.name + "' has no gate record");
            if (entry.parent == entry.name)
                fail("node is its own parent");
            data_.nodes.push_back(entry);
        } else if (keyword == "sink") {
            count(9);
            Sink entry;
            entry.mode = mode(1);
            entry.parent = field(2);
            std::string kind = field(3);
            if (kind == "reg")
                entry.kind = SinkKind::reg;
            else if (kind == "macro")
                entry.kind = SinkKind::macro;
            else if (kind == "gate")
                entry.kind = SinkKind::gate;
            else if (kind == "logic")
                entry.kind = SinkKind::logic;
            else if (kind == "other")
                entry.kind = SinkKind::other;
            else
                fail("sink kind '" + kind + "' must be reg, macro, gate, logic or other");
            entry.instance = field(4);
            entry.pin = field(5);
            entry.location = {number(6), number(7)};
            entry.capacitance = number(8);
            entry.movable = flag(9);
            entry.line = line.number;
            if (entry.capacitance < 0.0)
                fail("negative pin capacitance");
            if (entry.kind == SinkKind::gate && !data_.gate_index.count(entry.instance))
                fail("gate sink '" + entry.instance + "' has no gate record");
            data_.sinks.push_back(entry);
        } else if (keyword == "clockpin") {
            count(4);
            auto key = std::make_pair(field(1), field(2));
            if (!data_.clock_pins.emplace(key, Point{number(3), number(4)}).second)
                fail("clock pin " + key.first + " " + key.second + " listed twice");
        } else if (keyword == "logic") {
            if (line.fields.size() < 3)
                fail("expected output net, input count, inputs and function");
            Logic entry;
            entry.output = field(1);
            long inputs = integer(2);
            if (inputs < 0 || static_cast<size_t>(inputs) + 4 > line.fields.size())
                fail("input count " + std::to_string(inputs) + " does not match the fields");
            for (long i = 0; i < inputs; ++i)
                entry.inputs.push_back(field(3 + static_cast<size_t>(i)));
            // the function is the rest of the line and may hold spaces
            size_t first = static_cast<size_t>(line.fields[3 + static_cast<size_t>(inputs)].data() - line.text.data());
            entry.function = std::string(trim(std::string_view(line.text).substr(first)));
            entry.line = line.number;
            if (!data_.logic.emplace(entry.output, entry).second)
                fail("net '" + entry.output + "' has two logic records");
        } else if (keyword == "cut") {
            count(2);
            std::string reason = field(2);
            static const std::set<std::string> reasons = {"register", "port", "macro", "limit", "loop"};
            if (!reasons.count(reason))
                fail("cut reason '" + reason + "' must be register, port, macro, limit or loop");
            data_.cuts[field(1)] = reason;
        } else if (keyword == "blockage") {
            count(5);
            std::string kind = field(5);
            if (kind != "macro" && kind != "halo" && kind != "placement")
                fail("blockage kind '" + kind + "' must be macro, halo or placement");
            data_.blockages.push_back({box(1), kind});
        } else if (keyword == "density") {
            count(5);
            double free_fraction = number(5);
            if (free_fraction < 0.0 || free_fraction > 1.0)
                fail("free fraction must lie between 0 and 1");
            data_.density.push_back({box(1), free_fraction});
        }
    }

    void figures(Line& line)
    {
        current_ = &line;
        std::string_view keyword = line.fields[0];
        if (keyword == "margin") {
            count(6);
            auto found = data_.register_index.find(field(1));
            if (found == data_.register_index.end())
                fail("register '" + field(1) + "' is not defined by a reg record");
            Register& entry = data_.registers[found->second];
            entry.margins.resize(data_.scenes.size());
            Margin& margin = entry.margins[scene(2)];
            if (margin.present)
                fail("margin given twice for this register and scene");
            margin = {true, number(3, true), number(4, true), number(5, true), number(6, true)};
        } else if (keyword == "enable") {
            count(4);
            Gate& entry = data_.gates[gate(1)];
            entry.setup.resize(data_.scenes.size(), std::nan(""));
            entry.hold.resize(data_.scenes.size(), std::nan(""));
            int index = scene(2);
            if (!std::isnan(entry.setup[index]))
                fail("enable slack given twice for this gate and scene");
            entry.setup[index] = number(3, true);
            entry.hold[index] = number(4, true);
        } else if (keyword == "fastest") {
            count(3);
            Gate& entry = data_.gates[gate(1)];
            entry.fastest.resize(data_.scenes.size(), std::nan(""));
            int index = scene(2);
            if (data_.corners[data_.scenes[index].corner].role != Role::slow)
                fail("scene '" + field(2) + "' is not of the slow corner");
            if (!std::isnan(entry.fastest[index]))
                fail("fastest enable slack given twice for this gate and scene");
            entry.fastest[index] = number(3, true);
            fastest_lines_[{gate(1), index}] = current_->number;
        } else if (keyword == "launch") {
            if (current_->fields.size() != 9)
                count(6);
            Gate& entry = data_.gates[gate(1)];
            entry.setup_launch.resize(data_.scenes.size());
            entry.hold_launch.resize(data_.scenes.size());
            int index = scene(2);
            if (entry.setup_launch[index].line != 0)
                fail("launch given twice for this gate and scene");
            entry.setup_launch[index] = launch(3);
            entry.hold_launch[index] = launch(5);

            // the launching instances came later, so a record of six fields names none
            if (current_->fields.size() == 9) {
                for (int side = 0; side < 2; ++side) {
                    Launch& target = side == 0 ? entry.setup_launch[index] : entry.hold_launch[index];
                    std::string name = field(7 + side);
                    if (name == "-")
                        continue;
                    if (target.kind != Launch::Kind::root)
                        fail("launching instance '" + name + "' needs a root launch on its side");
                    target.instance = name;
                }
            }
        } else if (keyword == "driver") {
            count(6);
            Gate& entry = data_.gates[gate(1)];
            if (entry.has_driver)
                fail("gate has two driver records");
            entry.has_driver = true;
            entry.driver_instance = field(2);
            entry.driver_pin = field(3);
            entry.driver_location = {number(4), number(5)};
            entry.driver_master = field(6);
            if ((entry.driver_instance == "PORT") != (entry.driver_master == "-"))
                fail("driver master '" + entry.driver_master + "' does not fit driver " + entry.driver_instance);
        } else if (keyword == "activity") {
            // the mode field came later, and a record without it is the first mode's
            if (current_->fields.size() != 4)
                count(4);
            Gate& entry = data_.gates[gate(1)];
            int activity_mode = current_->fields.size() == 5 ? mode(4) : 0;
            if (entry.has_activity.empty()) {
                entry.has_activity.assign(data_.modes.size(), 0);
                entry.rate.assign(data_.modes.size(), 1.0);
                entry.rate_source.assign(data_.modes.size(), "");
            }
            if (entry.has_activity[activity_mode])
                fail("gate has two activity records in mode " + data_.modes[activity_mode]);
            double rate = number(2);
            if (rate < 0.0 || rate > 1.0)
                fail("rate must lie between 0 and 1");
            std::string source = field(3);
            if (source != "saif" && source != "default")
                fail("activity source '" + source + "' must be saif or default");
            entry.has_activity[activity_mode] = 1;
            entry.rate[activity_mode] = rate;
            entry.rate_source[activity_mode] = source;
        } else if (keyword == "port") {
            if (current_->fields.size() < 7)
                fail("expected an id, a mode, a clock, a port and two or more root nodes");
            PortLaunch entry;
            entry.id = field(1);
            entry.mode = mode(2);
            entry.clock = field(3);
            entry.port = field(4);
            for (size_t i = 5; i < current_->fields.size(); ++i)
                entry.roots.push_back(field(i));
            entry.line = current_->number;
            for (const PortLaunch& other : data_.port_launches)
                if (other.id == entry.id)
                    fail("port id '" + entry.id + "' given twice");
            data_.port_launches.push_back(entry);
        } else if (keyword == "xpath") {
            count(6);
            CrossPath entry;
            entry.mode = mode(1);
            entry.scene = scene(2);
            if (data_.scenes[entry.scene].mode != entry.mode)
                fail("scene '" + field(2) + "' is not of mode '" + field(1) + "'");
            entry.launch = field(3);
            entry.capture = field(4);
            entry.setup = number(5, true);
            entry.hold = number(6, true);
            data_.xpaths.push_back(entry);
        }
    }

    // Enable drivers at each scene, after every driver and xpath is known
    void loads(Line& line)
    {
        current_ = &line;
        std::string_view keyword = line.fields[0];
        if (keyword != "drive" && keyword != "through" && keyword != "nodecell")
            return;
        auto known_driver = [&](size_t index) {
            for (const Gate& entry : data_.gates)
                if (entry.has_driver && entry.driver_instance == current_->fields[index] && entry.driver_pin == current_->fields[index + 1])
                    return entry.driver_master;
            fail("driver " + field(index) + " " + field(index + 1) + " is not the driver of any driver record");
        };
        if (keyword == "nodecell") {
            count(5);
            NodeCell entry;
            entry.scene = scene(1);
            entry.node = field(2);
            entry.master = field(3);
            entry.input_pin = field(4);
            entry.transition = number(5);
            entry.line = line.number;
            bool found = false;
            for (const Node& node : data_.nodes)
                found |= node.mode == data_.scenes[entry.scene].mode && node.name == entry.node && node.kind == NodeKind::logic;
            if (!found)
                fail("'" + entry.node + "' is not a logic node of mode " + data_.modes[data_.scenes[entry.scene].mode]);
            if (entry.transition < 0.0)
                fail("negative transition");
            for (const NodeCell& other : data_.node_cells)
                if (other.scene == entry.scene && other.node == entry.node)
                    fail("nodecell given twice for this node and scene");
            data_.node_cells.push_back(entry);
            return;
        }
        if (keyword == "drive") {
            count(6);
            Drive entry;
            entry.instance = field(1);
            entry.pin = field(2);
            entry.scene = scene(3);
            entry.input_pin = field(4);
            entry.transition = number(5);
            entry.load = number(6);
            entry.line = line.number;
            if (known_driver(1) == "-")
                fail("a port driver has no drive record");
            if (entry.transition < 0.0 || entry.load < 0.0)
                fail("negative transition or load");
            for (const Drive& other : data_.drives)
                if (other.instance == entry.instance && other.pin == entry.pin && other.scene == entry.scene)
                    fail("drive given twice for this driver and scene");
            data_.drives.push_back(entry);
            return;
        }
        if (line.fields.size() < 6)
            fail("expected scene, driver instance, driver pin and a path");
        Through entry;
        entry.scene = scene(1);
        entry.instance = field(2);
        entry.pin = field(3);
        entry.line = line.number;
        known_driver(2);
        std::string kind = field(4);
        if (kind == "enable") {
            count(5);
            entry.gate = gate(5);
        } else if (kind == "xpath") {
            count(6);
            for (size_t p = 0; p < data_.xpaths.size() && entry.xpath < 0; ++p)
                if (data_.xpaths[p].scene == entry.scene && data_.xpaths[p].launch == current_->fields[5] &&
                    data_.xpaths[p].capture == current_->fields[6])
                    entry.xpath = static_cast<int>(p);
            if (entry.xpath < 0)
                fail("no xpath from " + field(5) + " to " + field(6) + " in scene " + field(1));
        } else if (kind == "path") {
            count(11);
            DriverPath path;
            path.scene = entry.scene;
            path.end_instance = field(5);
            path.end_pin = field(6);
            path.launch = launch(7);
            path.capture = launch(9);
            path.setup = number(11);
            path.line = line.number;

            // records of one path differ in their driver alone
            std::string key = field(1);
            for (size_t index = 5; index <= 11; ++index)
                key += " " + field(index);
            auto [found, fresh] = path_index_.emplace(key, static_cast<int>(data_.driver_paths.size()));
            if (fresh)
                data_.driver_paths.push_back(path);
            entry.path = found->second;
            if (!path_drivers_.insert(key + " " + entry.instance + " " + entry.pin).second)
                fail("driver given twice on this path");
        } else {
            fail("path kind '" + kind + "' must be enable, xpath or path");
        }
        data_.throughs.push_back(entry);
    }

    void check_structure()
    {
        for (const Corner& entry : data_.corners) {
            if (entry.liberty.empty())
                throw InputError(data_.path + ": corner '" + entry.name + "' has no liberty record");
            if (!entry.has_wire)
                throw InputError(data_.path + ": corner '" + entry.name + "' has no wire record");
        }
        if (data_.scenes.empty())
            throw InputError(data_.path + ": no 'scene' record");
        for (Gate& entry : data_.gates) {
            entry.setup.resize(data_.scenes.size(), std::nan(""));
            entry.hold.resize(data_.scenes.size(), std::nan(""));
            entry.fastest.resize(data_.scenes.size(), std::nan(""));
            entry.setup_launch.resize(data_.scenes.size());
            entry.hold_launch.resize(data_.scenes.size());
        }

        // Every enable slack of a slow scene has its fastest figure, which sizing can only raise. Both are written to
        // two decimals.
        for (size_t g = 0; g < data_.gates.size(); ++g) {
            const Gate& entry = data_.gates[g];
            for (size_t s = 0; s < data_.scenes.size(); ++s) {
                if (data_.corners[data_.scenes[s].corner].role != Role::slow || std::isnan(entry.setup[s]))
                    continue;
                if (std::isnan(entry.fastest[s]))
                    fail_at(entry.line, "gate", "gate '" + entry.name + "' has an enable slack in scene " + data_.scenes[s].name +
                                                    " but no fastest record");
                if (entry.fastest[s] < entry.setup[s] - 0.005)
                    fail_at(fastest_lines_.at({static_cast<int>(g), static_cast<int>(s)}), "fastest",
                            "fastest enable slack " + format_number(entry.fastest[s]) + " ps is below the enable slack " +
                                format_number(entry.setup[s]) + " ps of the cone as placed");
            }
        }
        for (Register& entry : data_.registers)
            entry.margins.resize(data_.scenes.size());

        // nodes unique in each mode, parents defined
        std::set<std::pair<int, std::string>> names;
        for (const Node& node : data_.nodes)
            if (!names.insert({node.mode, node.name}).second)
                fail_at(node.line, "node", "node '" + node.name + "' defined twice in mode " + data_.modes[node.mode]);
        for (const Node& node : data_.nodes)
            if (node.parent != "-" && !names.count({node.mode, node.parent}))
                fail_at(node.line, "node", "parent '" + node.parent + "' is not a node of mode " + data_.modes[node.mode]);
        std::map<std::pair<int, std::string>, std::string> parent_of;
        for (const Node& node : data_.nodes)
            parent_of[{node.mode, node.name}] = node.parent;
        for (const Node& node : data_.nodes) {
            std::string above = node.parent;
            for (size_t steps = 0; above != "-"; ++steps) {
                if (steps > data_.nodes.size())
                    fail_at(node.line, "node", "node '" + node.name + "' is its own ancestor in mode " + data_.modes[node.mode]);
                above = parent_of.at({node.mode, above});
            }
        }
        std::set<std::tuple<int, std::string, std::string>> pins;
        for (const Sink& sink : data_.sinks) {
            if (!names.count({sink.mode, sink.parent}))
                fail_at(sink.line, "sink", "parent '" + sink.parent + "' is not a node of mode " + data_.modes[sink.mode]);
            if (!pins.insert({sink.mode, sink.instance, sink.pin}).second)
                fail_at(sink.line, "sink", "pin " + sink.instance + " " + sink.pin + " listed twice in mode " + data_.modes[sink.mode]);
        }

        for (const auto& [pin, location] : data_.clock_pins) {
            bool found = false;
            for (const Sink& sink : data_.sinks)
                found |= sink.kind == SinkKind::macro && sink.instance == pin.first && sink.pin == pin.second;
            if (!found)
                throw InputError(data_.path + ": clockpin: " + pin.first + " " + pin.second + " is no macro clock sink");
        }

        // each gate node hangs from a gate sink of its parent
        std::set<std::tuple<int, std::string, std::string>> gate_sinks;
        for (const Sink& sink : data_.sinks)
            if (sink.kind == SinkKind::gate)
                gate_sinks.insert({sink.mode, sink.parent, sink.instance});
        for (const Node& node : data_.nodes) {
            if (node.kind != NodeKind::gate)
                continue;
            if (node.parent == "-")
                fail_at(node.line, "node", "gate node '" + node.name + "' has no parent");
            if (!gate_sinks.count({node.mode, node.parent, node.name}))
                fail_at(node.line, "node", "gate '" + node.name + "' has no gate sink under its parent '" + node.parent + "'");
        }
        std::set<std::pair<int, std::string>> gate_nodes;
        for (const Node& node : data_.nodes)
            if (node.kind == NodeKind::gate)
                gate_nodes.insert({node.mode, node.name});
        for (const Sink& sink : data_.sinks)
            if (sink.kind == SinkKind::gate && !gate_nodes.count({sink.mode, sink.instance}))
                fail_at(sink.line, "sink", "gate sink '" + sink.instance + "' has no gate node in mode " + data_.modes[sink.mode]);

        // every source node names a clock of its mode
        for (const Node& node : data_.nodes) {
            if (node.kind != NodeKind::source)
                continue;
            bool found = false;
            for (const Clock& clock : data_.clocks)
                found |= clock.mode == node.mode && clock.source_instance + "/" + clock.source_pin == node.name;
            if (!found)
                fail_at(node.line, "node", "source node '" + node.name + "' is not the source of a clock of mode " + data_.modes[node.mode]);
        }

        for (const auto& [net, entry] : data_.logic) {
            if (entry.function.empty())
                fail_at(entry.line, "logic", "no function");
        }
    }

    Export& data_;
    std::vector<Line> lines_;
    const Line* current_ = nullptr;
    std::map<std::string, int> scene_index_;
    bool seen_design_ = false;
    bool seen_core_ = false;
    bool seen_rows_ = false;
    bool seen_tree_ = false;
    bool seen_area_ = false;
    bool seen_derate_ = false;
    std::map<std::string, int> path_index_;
    std::set<std::string> path_drivers_;
    std::map<std::pair<int, int>, int> fastest_lines_;
};

}  // namespace

int Export::corner_of_role(Role role) const
{
    for (size_t i = 0; i < corners.size(); ++i)
        if (corners[i].role == role)
            return static_cast<int>(i);
    return -1;
}

Export read_export(const std::string& path)
{
    Export data;
    Reader reader(data);
    reader.read(path);
    return data;
}

}  // namespace regate
