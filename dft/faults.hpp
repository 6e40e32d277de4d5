#pragma once

#include "capture.hpp"

int run_faults(const Design& design, const Chains& chains, const Options& options);
