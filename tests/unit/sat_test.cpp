// Random small CNF formulas, unit clauses included, solved by the engine's SAT solver and by enumeration
#include "sat.hpp"

#include <cstdio>
#include <random>
#include <vector>

using regate::SatSolver;

static bool satisfied(const std::vector<std::vector<int>>& clauses, unsigned assignment)
{
    for (const auto& clause : clauses) {
        bool any = false;
        for (int literal : clause) {
            bool value = (assignment >> (literal / 2)) & 1;
            if (value != static_cast<bool>(literal & 1)) {
                any = true;
                break;
            }
        }
        if (!any)
            return false;
    }
    return true;
}

int main()
{
    std::mt19937 random(12345);
    int failures = 0;
    int satisfiable = 0;
    const int formulas = 4000;
    for (int trial = 0; trial < formulas; ++trial) {
        int variables = 3 + static_cast<int>(random() % 8);
        int count = 1 + static_cast<int>(random() % (4 * variables));
        std::vector<std::vector<int>> clauses;
        for (int c = 0; c < count; ++c) {
            int width = 1 + static_cast<int>(random() % 3);
            std::vector<int> clause;
            for (int k = 0; k < width; ++k)
                clause.push_back(SatSolver::literal(static_cast<int>(random() % variables), random() % 2));
            clauses.push_back(clause);
        }

        bool expected = false;
        for (unsigned assignment = 0; assignment < (1u << variables) && !expected; ++assignment)
            expected = satisfied(clauses, assignment);

        SatSolver solver;
        for (int v = 0; v < variables; ++v)
            solver.new_variable();
        for (const auto& clause : clauses)
            solver.add_clause(clause);
        SatSolver::Result result = solver.solve(100000);

        bool ok = result == (expected ? SatSolver::Result::satisfiable : SatSolver::Result::unsatisfiable);
        if (ok && expected) {
            unsigned found = 0;
            for (int v = 0; v < variables; ++v)
                found |= (solver.value(v) ? 1u : 0u) << v;
            ok = satisfied(clauses, found);
        }
        satisfiable += expected;
        if (!ok && ++failures <= 5)
            std::printf("FAIL formula %d: %d variables, %d clauses, expected %s\n", trial, variables, count,
                        expected ? "satisfiable with a model that satisfies it" : "unsatisfiable");
    }
    std::printf("%d of %d formulas wrong (%d satisfiable)\n", failures, formulas, satisfiable);
    return failures == 0 ? 0 : 1;
}
