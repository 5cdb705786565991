#include "partition.hpp"

#include <algorithm>
#include <cmath>
#include <numeric>
#include <tuple>

namespace regate {

namespace {

uint64_t next_random(uint64_t& state)
{
    state += 0x9e3779b97f4a7c15ULL;
    uint64_t value = state;
    value = (value ^ (value >> 30)) * 0xbf58476d1ce4e5b9ULL;
    value = (value ^ (value >> 27)) * 0x94d049bb133111ebULL;
    return value ^ (value >> 31);
}

double median(std::vector<double>& values)
{
    size_t middle = values.size() / 2;
    std::nth_element(values.begin(), values.begin() + static_cast<long>(middle), values.end());
    return values[middle];
}

}  // namespace

double manhattan(const Point& a, const Point& b)
{
    return std::fabs(a.x - b.x) + std::fabs(a.y - b.y);
}

std::vector<int> capacitated_medians(const std::vector<Point>& points, int clusters, uint64_t seed)
{
    const size_t count = points.size();
    std::vector<int> assignment(count, 0);
    if (clusters <= 1 || count <= 1)
        return assignment;
    clusters = std::min<int>(clusters, static_cast<int>(count));

    // seeding in the k-means++ manner, deterministic for a given seed
    uint64_t state = seed * 0x2545f4914f6cdd1dULL + count;
    std::vector<Point> centres;
    centres.push_back(points[next_random(state) % count]);
    std::vector<double> nearest(count, INFINITY);
    while (static_cast<int>(centres.size()) < clusters) {
        double total = 0.0;
        for (size_t i = 0; i < count; ++i) {
            nearest[i] = std::min(nearest[i], manhattan(points[i], centres.back()));
            total += nearest[i] * nearest[i];
        }
        if (total <= 0.0)
            break;
        double pick = static_cast<double>(next_random(state) >> 11) / 9007199254740992.0 * total;
        size_t chosen = count - 1;
        for (size_t i = 0; i < count; ++i) {
            pick -= nearest[i] * nearest[i];
            if (pick <= 0.0) {
                chosen = i;
                break;
            }
        }
        centres.push_back(points[chosen]);
    }
    const size_t k = centres.size();
    const size_t capacity = (count + k - 1) / k + std::max<size_t>(1, count / (10 * k));

    std::vector<std::tuple<double, size_t, size_t>> pairs;
    pairs.reserve(count * k);
    for (int iteration = 0; iteration < 25; ++iteration) {
        // greedy assignment, nearest pairs first, within capacity
        pairs.clear();
        for (size_t i = 0; i < count; ++i)
            for (size_t j = 0; j < k; ++j)
                pairs.emplace_back(manhattan(points[i], centres[j]), i, j);
        std::sort(pairs.begin(), pairs.end());
        std::vector<int> next(count, -1);
        std::vector<size_t> load(k, 0);
        for (const auto& [distance, i, j] : pairs) {
            if (next[i] >= 0 || load[j] >= capacity)
                continue;
            next[i] = static_cast<int>(j);
            ++load[j];
        }
        bool changed = iteration == 0 || next != assignment;
        assignment = next;
        if (!changed)
            break;

        // medians
        for (size_t j = 0; j < k; ++j) {
            std::vector<double> xs;
            std::vector<double> ys;
            for (size_t i = 0; i < count; ++i) {
                if (assignment[i] == static_cast<int>(j)) {
                    xs.push_back(points[i].x);
                    ys.push_back(points[i].y);
                }
            }
            if (!xs.empty())
                centres[j] = {median(xs), median(ys)};
        }
    }

    // renumber without gaps
    std::vector<int> renumber(k, -1);
    int used = 0;
    for (int& cluster : assignment) {
        if (renumber[cluster] < 0)
            renumber[cluster] = used++;
        cluster = renumber[cluster];
    }
    return assignment;
}

}  // namespace regate
