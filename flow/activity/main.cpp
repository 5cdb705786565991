// Runs the testbench and records every net's switching as SAIF, named by the +saif= plusarg
#include <memory>
#include <string>

#include "Vbench.h"
#include "verilated.h"
#include "verilated_saif_c.h"

int main(int argc, char** argv) {
    const auto context = std::make_unique<VerilatedContext>();
    context->commandArgs(argc, argv);
    context->traceEverOn(true);
    const std::string path = context->commandArgsPlusMatch("saif=");
    if (path.size() <= 6) {
        VL_PRINTF("activity: no +saif=FILE given\n");
        return 1;
    }

    const auto bench = std::make_unique<Vbench>(context.get(), "TOP");
    VerilatedSaifC saif;
    bench->trace(&saif, 99);
    saif.open(path.substr(6).c_str());

    // Event loop with timing, tracing after every evaluation
    while (!context->gotFinish()) {
        bench->eval();
        saif.dump(context->time());
        if (!bench->eventsPending()) break;
        context->time(bench->nextTimeSlot());
    }
    if (!context->gotFinish()) {
        VL_PRINTF("activity: the testbench stopped without $finish\n");
        return 1;
    }
    bench->final();
    saif.close();
    return 0;
}
