#pragma once

#include "exchange.hpp"

#include <cstdint>
#include <vector>

namespace regate {

// Capacitated k-medians on Manhattan distance. Returns a cluster for each point, clusters numbered from 0
// with no empty cluster, so fewer than k come back when points coincide.
std::vector<int> capacitated_medians(const std::vector<Point>& points, int clusters, uint64_t seed);

double manhattan(const Point& a, const Point& b);

}  // namespace regate
