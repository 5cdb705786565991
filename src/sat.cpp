#include "sat.hpp"

#include <algorithm>

namespace regate {

namespace {

long luby(long index)
{
    long size = 1;
    long power = 0;
    while (size < index + 1) {
        ++power;
        size = 2 * size + 1;
    }
    while (size - 1 != index) {
        size = (size - 1) >> 1;
        --power;
        index = index % size;
    }
    return 1L << power;
}

}  // namespace

int SatSolver::new_variable()
{
    int variable = static_cast<int>(assignment_.size());
    assignment_.push_back(-1);
    level_.push_back(0);
    reason_.push_back(-1);
    activity_.push_back(0.0);
    saved_phase_.push_back(0);
    seen_.push_back(0);
    heap_position_.push_back(-1);
    watches_.emplace_back();
    watches_.emplace_back();
    heap_insert(variable);
    return variable;
}

int SatSolver::value_of(int literal) const
{
    signed char value = assignment_[literal >> 1];
    if (value < 0)
        return -1;
    return (literal & 1) ? 1 - value : value;
}

void SatSolver::assign(int literal, int reason)
{
    int variable = literal >> 1;
    assignment_[variable] = (literal & 1) ? 0 : 1;
    level_[variable] = static_cast<int>(trail_limits_.size());
    reason_[variable] = reason;
    trail_.push_back(literal);
}

void SatSolver::add_clause(std::vector<int> literals)
{
    if (contradiction_)
        return;
    std::sort(literals.begin(), literals.end());
    literals.erase(std::unique(literals.begin(), literals.end()), literals.end());
    for (size_t i = 1; i < literals.size(); ++i)
        if ((literals[i] ^ 1) == literals[i - 1])
            return;

    // clauses are added at level zero only
    std::vector<int> kept;
    for (int literal : literals) {
        int value = value_of(literal);
        if (value == 1)
            return;
        if (value == -1)
            kept.push_back(literal);
    }
    if (kept.empty()) {
        contradiction_ = true;
        return;
    }
    if (kept.size() == 1) {
        assign(kept[0], -1);
        if (propagate() >= 0)
            contradiction_ = true;
        return;
    }
    int index = static_cast<int>(clauses_.size());
    watches_[kept[0] ^ 1].push_back(index);
    watches_[kept[1] ^ 1].push_back(index);
    clauses_.push_back(std::move(kept));
}

// Returns the conflicting clause, or -1
int SatSolver::propagate()
{
    while (propagated_ < trail_.size()) {
        int literal = trail_[propagated_++];
        std::vector<int>& watching = watches_[literal];
        size_t keep = 0;
        for (size_t i = 0; i < watching.size(); ++i) {
            int index = watching[i];
            std::vector<int>& clause = clauses_[index];
            int false_literal = literal ^ 1;
            if (clause[0] == false_literal)
                std::swap(clause[0], clause[1]);
            if (value_of(clause[0]) == 1) {
                watching[keep++] = index;
                continue;
            }
            bool moved = false;
            for (size_t k = 2; k < clause.size(); ++k) {
                if (value_of(clause[k]) != 0) {
                    std::swap(clause[1], clause[k]);
                    watches_[clause[1] ^ 1].push_back(index);
                    moved = true;
                    break;
                }
            }
            if (moved)
                continue;
            watching[keep++] = index;
            if (value_of(clause[0]) == 0) {
                for (size_t rest = i + 1; rest < watching.size(); ++rest)
                    watching[keep++] = watching[rest];
                watching.resize(keep);
                propagated_ = trail_.size();
                return index;
            }
            assign(clause[0], index);
        }
        watching.resize(keep);
    }
    return -1;
}

void SatSolver::analyze(int conflict, std::vector<int>& learned, int& level)
{
    learned.assign(1, 0);
    int pending = 0;
    int literal = -1;
    size_t position = trail_.size();
    int current = static_cast<int>(trail_limits_.size());
    int clause_index = conflict;
    do {
        const std::vector<int>& clause = clauses_[clause_index];
        for (size_t k = (literal == -1 ? 0 : 1); k < clause.size(); ++k) {
            int other = clause[k];
            int variable = other >> 1;
            if (seen_[variable] || level_[variable] == 0)
                continue;
            seen_[variable] = 1;
            bump(variable);
            if (level_[variable] == current)
                ++pending;
            else
                learned.push_back(other);
        }
        do {
            literal = trail_[--position];
        } while (!seen_[literal >> 1]);
        clause_index = reason_[literal >> 1];
        seen_[literal >> 1] = 0;
        --pending;
    } while (pending > 0);
    learned[0] = literal ^ 1;

    level = 0;
    size_t highest = 1;
    for (size_t k = 1; k < learned.size(); ++k) {
        int variable_level = level_[learned[k] >> 1];
        if (variable_level > level) {
            level = variable_level;
            highest = k;
        }
    }
    if (learned.size() > 1)
        std::swap(learned[1], learned[highest]);
    for (int other : learned)
        seen_[other >> 1] = 0;
}

void SatSolver::backtrack(int level)
{
    if (static_cast<int>(trail_limits_.size()) <= level)
        return;
    for (size_t k = trail_.size(); k > static_cast<size_t>(trail_limits_[level]); --k) {
        int variable = trail_[k - 1] >> 1;
        saved_phase_[variable] = assignment_[variable];
        assignment_[variable] = -1;
        reason_[variable] = -1;
        if (heap_position_[variable] < 0)
            heap_insert(variable);
    }
    trail_.resize(trail_limits_[level]);
    trail_limits_.resize(level);
    propagated_ = trail_.size();
}

void SatSolver::bump(int variable)
{
    activity_[variable] += increment_;
    if (activity_[variable] > 1e100) {
        for (double& value : activity_)
            value *= 1e-100;
        increment_ *= 1e-100;
    }
    if (heap_position_[variable] >= 0)
        heap_up(heap_position_[variable]);
}

void SatSolver::heap_up(int position)
{
    int variable = heap_[position];
    while (position > 0) {
        int parent = (position - 1) / 2;
        if (activity_[heap_[parent]] >= activity_[variable])
            break;
        heap_[position] = heap_[parent];
        heap_position_[heap_[position]] = position;
        position = parent;
    }
    heap_[position] = variable;
    heap_position_[variable] = position;
}

void SatSolver::heap_down(int position)
{
    int variable = heap_[position];
    int size = static_cast<int>(heap_.size());
    for (;;) {
        int child = 2 * position + 1;
        if (child >= size)
            break;
        if (child + 1 < size && activity_[heap_[child + 1]] > activity_[heap_[child]])
            ++child;
        if (activity_[heap_[child]] <= activity_[variable])
            break;
        heap_[position] = heap_[child];
        heap_position_[heap_[position]] = position;
        position = child;
    }
    heap_[position] = variable;
    heap_position_[variable] = position;
}

void SatSolver::heap_insert(int variable)
{
    heap_.push_back(variable);
    heap_position_[variable] = static_cast<int>(heap_.size()) - 1;
    heap_up(heap_position_[variable]);
}

int SatSolver::heap_pop()
{
    int top = heap_.front();
    heap_position_[top] = -1;
    int last = heap_.back();
    heap_.pop_back();
    if (!heap_.empty()) {
        heap_[0] = last;
        heap_position_[last] = 0;
        heap_down(0);
    }
    return top;
}

int SatSolver::pick_branch()
{
    while (!heap_.empty()) {
        int variable = heap_pop();
        if (assignment_[variable] < 0)
            return literal(variable, saved_phase_[variable] == 0);
    }
    return -1;
}

SatSolver::Result SatSolver::solve(long conflict_limit)
{
    if (contradiction_)
        return Result::unsatisfiable;
    if (propagate() >= 0)
        return Result::unsatisfiable;

    long conflicts = 0;
    long restart = 0;
    long restart_budget = 100 * luby(restart);
    long since_restart = 0;
    std::vector<int> learned;
    for (;;) {
        int conflict = propagate();
        if (conflict >= 0) {
            ++conflicts;
            ++since_restart;
            if (trail_limits_.empty())
                return Result::unsatisfiable;
            if (conflicts > conflict_limit)
                return Result::unknown;
            int level = 0;
            analyze(conflict, learned, level);
            backtrack(level);
            if (learned.size() == 1) {
                assign(learned[0], -1);
            } else {
                int index = static_cast<int>(clauses_.size());
                watches_[learned[0] ^ 1].push_back(index);
                watches_[learned[1] ^ 1].push_back(index);
                clauses_.push_back(learned);
                assign(learned[0], index);
            }
            increment_ *= 1.05;
            continue;
        }
        if (since_restart >= restart_budget) {
            backtrack(0);
            since_restart = 0;
            restart_budget = 100 * luby(++restart);
        }
        int decision = pick_branch();
        if (decision < 0)
            return Result::satisfiable;
        trail_limits_.push_back(static_cast<int>(trail_.size()));
        assign(decision, -1);
    }
}

}  // namespace regate
