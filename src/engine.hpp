#pragma once

#include <string>
#include <vector>

namespace regate {

// Reads the export, decides, writes the decision; returns the one-line summary.
std::string decide(const std::string& export_path, const std::string& decision_path);

// Lines for the `cells` command
std::string describe_gate_cells(const std::vector<std::string>& files);

}  // namespace regate
