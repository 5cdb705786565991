#include "logic.hpp"

#include "sat.hpp"
#include "text.hpp"

#include <functional>

namespace regate {

Aig::Aig()
{
    left_.push_back(0);
    right_.push_back(0);
    input_name_.push_back(nullptr);
}

uint32_t Aig::input(const std::string& net)
{
    auto found = inputs_.find(net);
    if (found != inputs_.end())
        return 2 * found->second;
    uint32_t node = static_cast<uint32_t>(left_.size());
    auto inserted = inputs_.emplace(net, node).first;
    left_.push_back(0);
    right_.push_back(0);
    input_name_.push_back(&inserted->first);
    return 2 * node;
}

uint32_t Aig::conjunction(uint32_t a, uint32_t b)
{
    if (a > b)
        std::swap(a, b);
    if (a == false_literal || a == (b ^ 1))
        return false_literal;
    if (a == true_literal || a == b)
        return b;
    uint64_t key = (static_cast<uint64_t>(a) << 32) | b;
    auto found = hashed_.find(key);
    if (found != hashed_.end())
        return 2 * found->second;
    uint32_t node = static_cast<uint32_t>(left_.size());
    left_.push_back(a);
    right_.push_back(b);
    input_name_.push_back(nullptr);
    hashed_.emplace(key, node);
    return 2 * node;
}

namespace {

// Liberty precedence, tightest first: ! and ', then ^, then & * or a space, then | +
class FunctionParser {
public:
    FunctionParser(const Export& data, const Logic& logic, Aig& graph, const std::vector<uint32_t>& inputs)
        : data_(data), logic_(logic), graph_(graph), inputs_(inputs), text_(logic.function) {}

    uint32_t parse()
    {
        uint32_t result = disjunction();
        skip();
        if (position_ != text_.size())
            fail("unexpected '" + std::string(1, text_[position_]) + "'");
        return result;
    }

private:
    [[noreturn]] void fail(const std::string& message) const
    {
        throw InputError(data_.path + ":" + std::to_string(logic_.line) + ": logic: function '" + logic_.function + "': " + message);
    }

    void skip()
    {
        while (position_ < text_.size() && (text_[position_] == ' ' || text_[position_] == '\t'))
            ++position_;
    }

    bool starts_operand()
    {
        skip();
        if (position_ >= text_.size())
            return false;
        char c = text_[position_];
        return c == '(' || c == '!' || c == '$' || c == '0' || c == '1';
    }

    uint32_t disjunction()
    {
        uint32_t result = conjunction();
        for (;;) {
            skip();
            if (position_ < text_.size() && (text_[position_] == '|' || text_[position_] == '+')) {
                ++position_;
                result = graph_.disjunction(result, conjunction());
            } else {
                return result;
            }
        }
    }

    uint32_t conjunction()
    {
        uint32_t result = exclusive();
        for (;;) {
            skip();
            if (position_ < text_.size() && (text_[position_] == '&' || text_[position_] == '*')) {
                ++position_;
                result = graph_.conjunction(result, exclusive());
            } else if (starts_operand()) {
                result = graph_.conjunction(result, exclusive());
            } else {
                return result;
            }
        }
    }

    uint32_t exclusive()
    {
        uint32_t result = unary();
        for (;;) {
            skip();
            if (position_ < text_.size() && text_[position_] == '^') {
                ++position_;
                result = graph_.exclusive(result, unary());
            } else {
                return result;
            }
        }
    }

    uint32_t unary()
    {
        skip();
        if (position_ < text_.size() && text_[position_] == '!') {
            ++position_;
            return unary() ^ 1;
        }
        uint32_t result = primary();
        for (;;) {
            skip();
            if (position_ < text_.size() && text_[position_] == '\'') {
                ++position_;
                result ^= 1;
            } else {
                return result;
            }
        }
    }

    uint32_t primary()
    {
        skip();
        if (position_ >= text_.size())
            fail("operand missing");
        char c = text_[position_];
        if (c == '(') {
            ++position_;
            uint32_t result = disjunction();
            skip();
            if (position_ >= text_.size() || text_[position_] != ')')
                fail("missing ')'");
            ++position_;
            return result;
        }
        if (c == '0' || c == '1') {
            ++position_;
            return c == '1' ? Aig::true_literal : Aig::false_literal;
        }
        if (c == '$') {
            size_t begin = ++position_;
            while (position_ < text_.size() && text_[position_] >= '0' && text_[position_] <= '9')
                ++position_;
            long index = 0;
            if (!parse_integer(std::string_view(text_).substr(begin, position_ - begin), index))
                fail("bad input reference");
            if (index < 0 || static_cast<size_t>(index) >= inputs_.size())
                fail("input $" + std::to_string(index) + " is beyond the input count " + std::to_string(inputs_.size()));
            return inputs_[static_cast<size_t>(index)];
        }
        fail("unexpected '" + std::string(1, c) + "'");
    }

    const Export& data_;
    const Logic& logic_;
    Aig& graph_;
    const std::vector<uint32_t>& inputs_;
    const std::string& text_;
    size_t position_ = 0;
};

uint64_t mix(uint64_t value)
{
    value += 0x9e3779b97f4a7c15ULL;
    value = (value ^ (value >> 30)) * 0xbf58476d1ce4e5b9ULL;
    value = (value ^ (value >> 27)) * 0x94d049bb133111ebULL;
    return value ^ (value >> 31);
}

uint64_t hash_name(const std::string& name)
{
    uint64_t hash = 1469598103934665603ULL;
    for (unsigned char c : name) {
        hash ^= c;
        hash *= 1099511628211ULL;
    }
    return hash;
}

}  // namespace

uint32_t ConeBuilder::net(const std::string& name)
{
    auto found = built_.find(name);
    if (found != built_.end())
        return found->second;
    auto logic = data_.logic.find(name);
    if (logic == data_.logic.end() || visiting_[name]) {
        // a loop back into the cone is cut like any other free input
        uint32_t literal = graph_.input(name);
        if (logic == data_.logic.end())
            built_[name] = literal;
        return literal;
    }
    // the Tcl layer cuts cones far shallower, so this only guards the stack against a bad file
    if (++depth_ > 20000)
        throw InputError(data_.path + ":" + std::to_string(logic->second.line) + ": logic: enable cone deeper than 20000 cells");
    visiting_[name] = true;
    std::vector<uint32_t> inputs;
    inputs.reserve(logic->second.inputs.size());
    for (const std::string& input : logic->second.inputs)
        inputs.push_back(net(input));
    uint32_t literal = function(logic->second, inputs);
    visiting_[name] = false;
    --depth_;
    built_[name] = literal;
    return literal;
}

uint32_t ConeBuilder::function(const Logic& logic, const std::vector<uint32_t>& inputs)
{
    FunctionParser parser(data_, logic, graph_, inputs);
    return parser.parse();
}

std::vector<std::vector<uint64_t>> simulate(const Aig& graph, unsigned long seed, int rounds)
{
    std::vector<std::vector<uint64_t>> words(static_cast<size_t>(rounds), std::vector<uint64_t>(graph.size(), 0));
    auto value = [&](const std::vector<uint64_t>& round, uint32_t literal) {
        uint64_t word = round[literal >> 1];
        return (literal & 1) ? ~word : word;
    };
    for (int r = 0; r < rounds; ++r) {
        std::vector<uint64_t>& round = words[static_cast<size_t>(r)];
        for (uint32_t node = 1; node < graph.size(); ++node) {
            if (graph.is_input(node))
                round[node] = mix(hash_name(graph.input_name(node)) ^ mix(seed * 0x100000001b3ULL + static_cast<uint64_t>(r)));
            else
                round[node] = value(round, graph.left(node)) & value(round, graph.right(node));
        }
    }
    return words;
}

Equivalence prove_equal(const Aig& graph, uint32_t a, uint32_t b, long conflict_limit)
{
    if (a == b)
        return Equivalence::equal;
    if (a == (b ^ 1))
        return Equivalence::different;

    // Tseitin clauses for the nodes both cones reach
    SatSolver solver;
    std::vector<int> variable(graph.size(), -1);
    std::vector<uint32_t> stack{a >> 1, b >> 1};
    std::vector<uint32_t> order;
    while (!stack.empty()) {
        uint32_t node = stack.back();
        stack.pop_back();
        if (variable[node] >= 0)
            continue;
        variable[node] = solver.new_variable();
        order.push_back(node);
        if (node != 0 && !graph.is_input(node)) {
            stack.push_back(graph.left(node) >> 1);
            stack.push_back(graph.right(node) >> 1);
        }
    }
    auto literal = [&](uint32_t aig_literal) { return SatSolver::literal(variable[aig_literal >> 1], aig_literal & 1); };
    for (uint32_t node : order) {
        int output = SatSolver::literal(variable[node], false);
        if (node == 0) {
            solver.add_clause({output ^ 1});
            continue;
        }
        if (graph.is_input(node))
            continue;
        int left = literal(graph.left(node));
        int right = literal(graph.right(node));
        solver.add_clause({output ^ 1, left});
        solver.add_clause({output ^ 1, right});
        solver.add_clause({output, left ^ 1, right ^ 1});
    }

    // miter asserting that the outputs differ
    int first = literal(a);
    int second = literal(b);
    solver.add_clause({first, second});
    solver.add_clause({first ^ 1, second ^ 1});
    switch (solver.solve(conflict_limit)) {
    case SatSolver::Result::unsatisfiable:
        return Equivalence::equal;
    case SatSolver::Result::satisfiable:
        return Equivalence::different;
    default:
        return Equivalence::undecided;
    }
}

}  // namespace regate
