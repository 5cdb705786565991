#pragma once

#include "exchange.hpp"

#include <vector>

namespace regate {

// Free room for new and moved cells inside the core, outside blockages and within density bins
class FreeSpace {
public:
    explicit FreeSpace(const Export& data);

    bool fits(const Point& centre, double width, double height) const;
    // Nearest legal-looking spot on the row and site grid, or false when none lies within reach
    bool snap(const Point& target, double width, double height, Point& result) const;
    void take(const Point& centre, double area);
    void give(const Point& centre, double area);
    Point on_grid(const Point& centre, double width, double height) const;

private:
    int bin(const Point& point) const;

    const Export& data_;
    std::vector<double> free_area_;

    // density bins by bucket of a coarse grid over the core
    int buckets_ = 1;
    double bucket_width_ = 1.0;
    double bucket_height_ = 1.0;
    std::vector<std::vector<int>> bucket_bins_;
};

}  // namespace regate
