#include <cstdint>
#include <cstdlib>
#include <memory>
#include <string>

#include "verilated.h"
#include "verilated_saif_c.h"
#include "Vmerlot_tb.h"

// +saif=FILE records activity from time 0, and +saif_to_ps=TIME closes the record after the
// last event at or before TIME, so a window is the difference of two records
static std::string plusarg(VerilatedContext& context, const char* name) {
    const std::string prefix = std::string("+") + name + "=";
    const char* match = context.commandArgsPlusMatch(name);
    std::string text = match ? match : "";
    if (text.rfind(prefix, 0) != 0) return "";
    return text.substr(prefix.size());
}

int main(int argc, char** argv) {
    auto context = std::make_unique<VerilatedContext>();
    context->commandArgs(argc, argv);
    context->traceEverOn(true);
    auto top = std::make_unique<Vmerlot_tb>(context.get());

    const std::string file = plusarg(*context, "saif");
    const std::string until = plusarg(*context, "saif_to_ps");
    const uint64_t stop = until.empty() ? UINT64_MAX : std::strtoull(until.c_str(), nullptr, 10);
    std::unique_ptr<VerilatedSaifC> trace;
    if (!file.empty()) {
        trace = std::make_unique<VerilatedSaifC>();
        top->trace(trace.get(), 99);
        trace->open(file.c_str());
    }

    while (!context->gotFinish()) {
        top->eval();
        if (trace) trace->dump(context->time());
        if (!top->eventsPending()) break;
        const uint64_t next = top->nextTimeSlot();
        if (trace && next > stop) {
            trace->close();
            trace.reset();
        }
        context->time(next);
    }
    if (trace) trace->close();
    top->final();
    return 0;
}
