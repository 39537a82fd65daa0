// Coverage data of a C++ testbench
#pragma once

#include "verilated.h"

#if VM_COVERAGE
#include "verilated_cov.h"

#include <string>
#endif

// Write the points of every model in the context and drop them, which must be done
// before a model is deleted because the coverage table points at its counters. The
// first call writes the file given by +verilator+coverage+file+, later calls number
// their files after it (test.dat, test.2.dat, test.3.dat).
inline void write_coverage(VerilatedContext* context = Verilated::defaultContextp())
{
#if VM_COVERAGE
    static int part = 0;
    std::string name = Verilated::defaultContextp()->coverageFilename();
    part++;
    if (part > 1) {
        const std::string::size_type dot = name.rfind(".dat");
        const std::string number = "." + std::to_string(part);
        name = dot == std::string::npos ? name + number : name.insert(dot, number);
    }
    context->coveragep()->write(name);
    context->coveragep()->clear();
#else
    (void)context;
#endif
}
