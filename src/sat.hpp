#pragma once

#include <cstddef>
#include <cstdint>
#include <vector>

namespace regate {

// Small CDCL solver with two watched literals, first-UIP learning, activity ordering and Luby restarts.
// Literals are 2 * variable + sign, variables count from 0.
class SatSolver {
public:
    enum class Result { satisfiable, unsatisfiable, unknown };

    int new_variable();
    void add_clause(std::vector<int> literals);
    Result solve(long conflict_limit);
    bool value(int variable) const { return assignment_[variable] == 1; }

    static int literal(int variable, bool negative) { return 2 * variable + (negative ? 1 : 0); }

private:
    int value_of(int literal) const;
    void assign(int literal, int reason);
    int propagate();
    void analyze(int conflict, std::vector<int>& learned, int& level);
    void backtrack(int level);
    int pick_branch();
    void bump(int variable);
    void heap_up(int position);
    void heap_down(int position);
    void heap_insert(int variable);
    int heap_pop();

    std::vector<std::vector<int>> clauses_;
    std::vector<std::vector<int>> watches_;
    std::vector<signed char> assignment_;  // -1 unassigned, 0 false, 1 true
    std::vector<int> level_;
    std::vector<int> reason_;
    std::vector<double> activity_;
    std::vector<signed char> saved_phase_;
    std::vector<int> trail_;
    std::vector<int> trail_limits_;
    std::vector<int> heap_;
    std::vector<int> heap_position_;
    std::vector<char> seen_;
    size_t propagated_ = 0;
    double increment_ = 1.0;
    bool contradiction_ = false;
};

}  // namespace regate
