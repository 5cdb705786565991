#pragma once

#include "exchange.hpp"

#include <cstdint>
#include <map>
#include <string>
#include <unordered_map>
#include <vector>

namespace regate {

// And-inverter graph. A literal is 2 * node + complement, node 0 is constant false.
class Aig {
public:
    static constexpr uint32_t false_literal = 0;
    static constexpr uint32_t true_literal = 1;

    Aig();

    uint32_t input(const std::string& net);
    uint32_t conjunction(uint32_t a, uint32_t b);
    uint32_t disjunction(uint32_t a, uint32_t b) { return conjunction(a ^ 1, b ^ 1) ^ 1; }
    uint32_t exclusive(uint32_t a, uint32_t b) { return disjunction(conjunction(a, b ^ 1), conjunction(a ^ 1, b)); }

    size_t size() const { return left_.size(); }
    bool is_input(uint32_t node) const { return input_name_[node] != nullptr; }
    uint32_t left(uint32_t node) const { return left_[node]; }
    uint32_t right(uint32_t node) const { return right_[node]; }
    const std::string& input_name(uint32_t node) const { return *input_name_[node]; }

private:
    std::vector<uint32_t> left_;
    std::vector<uint32_t> right_;
    std::vector<const std::string*> input_name_;
    std::map<std::string, uint32_t> inputs_;
    std::unordered_map<uint64_t, uint32_t> hashed_;
};

// Builds enable cones from the export's logic records. Nets without a record are free inputs.
class ConeBuilder {
public:
    ConeBuilder(const Export& data, Aig& graph) : data_(data), graph_(graph) {}

    uint32_t net(const std::string& name);

private:
    uint32_t function(const Logic& logic, const std::vector<uint32_t>& inputs);

    const Export& data_;
    Aig& graph_;
    std::map<std::string, uint32_t> built_;
    std::map<std::string, bool> visiting_;
    size_t depth_ = 0;
};

// 64-bit random simulation, `rounds` words for each node
std::vector<std::vector<uint64_t>> simulate(const Aig& graph, unsigned long seed, int rounds);

enum class Equivalence { equal, different, undecided };

Equivalence prove_equal(const Aig& graph, uint32_t a, uint32_t b, long conflict_limit);

}  // namespace regate
