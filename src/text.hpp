#pragma once

#include <stdexcept>
#include <string>
#include <string_view>
#include <vector>

namespace regate {

// Bad input, with a message that already names the file, line and record
class InputError : public std::runtime_error {
public:
    explicit InputError(const std::string& message) : std::runtime_error(message) {}
};

std::vector<std::string_view> split_fields(std::string_view line);
std::string_view trim(std::string_view text);

bool parse_double(std::string_view text, double& value);
bool parse_integer(std::string_view text, long& value);

// Fixed three-decimal output, "inf" and "-inf" for unbounded values
std::string format_number(double value, int decimals = 3);

bool starts_with(std::string_view text, std::string_view prefix);
bool ends_with(std::string_view text, std::string_view suffix);

}  // namespace regate
