// ============================================================================
// netlist_trace.cpp  Simulation main that dumps one time window
// ============================================================================

#include <memory>
#include <string>

#include "verilated.h"
#include "verilated_vcd_c.h"

// The model is built with --prefix Vbench
#include "Vbench.h"

// Plusarg value as a number, or the fallback
static double plusarg_number(VerilatedContext* context, const char* name, double fallback) {
    const std::string prefix = std::string("+") + name + "=";
    const char* match = context->commandArgsPlusMatch(name);
    if (match == nullptr || std::string(match).rfind(prefix, 0) != 0) {
        return fallback;
    }
    return std::stod(std::string(match).substr(prefix.size()));
}

static std::string plusarg_text(VerilatedContext* context, const char* name) {
    const std::string prefix = std::string("+") + name + "=";
    const char* match = context->commandArgsPlusMatch(name);
    if (match == nullptr || std::string(match).rfind(prefix, 0) != 0) {
        return "";
    }
    return std::string(match).substr(prefix.size());
}

int main(int argc, char** argv) {
    auto context = std::make_unique<VerilatedContext>();
    context->commandArgs(argc, argv);
    context->traceEverOn(true);
    auto top = std::make_unique<Vbench>(context.get(), "TOP");

    // Window in ns, converted to the simulation's time steps
    const std::string file = plusarg_text(context.get(), "trace_file");
    double steps_per_ns = 1.0;
    for (int exponent = context->timeprecision(); exponent < -9; exponent++) {
        steps_per_ns *= 10.0;
    }
    const double from = plusarg_number(context.get(), "trace_from_ns", -1.0) * steps_per_ns;
    const double to = plusarg_number(context.get(), "trace_to_ns", -1.0) * steps_per_ns;
    if (file.empty() || from < 0.0 || to <= from) {
        VL_PRINTF("netlist_trace: give +trace_file=PATH +trace_from_ns=T +trace_to_ns=T\n");
        return 2;
    }

    // The dump opens at the first step inside the window, with every value,
    // and closes at the first step past it
    auto trace = std::make_unique<VerilatedVcdC>();
    top->trace(trace.get(), 99);
    bool open = false;
    bool done = false;
    while (!context->gotFinish()) {
        top->eval();
        const double now = static_cast<double>(context->time());
        if (!done && !open && now >= from) {
            trace->open(file.c_str());
            open = true;
        }
        if (open) {
            trace->dump(context->time());
            if (now >= to) {
                trace->close();
                open = false;
                done = true;
            }
        }
        if (!top->eventsPending()) {
            break;
        }
        context->time(top->nextTimeSlot());
    }
    if (open) {
        trace->close();
    }
    top->final();
    if (!done) {
        VL_PRINTF("netlist_trace: the run ended before the window did\n");
        return 3;
    }
    return 0;
}
