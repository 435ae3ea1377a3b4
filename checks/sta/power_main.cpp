// Simulation loop of the power bench, writing toggle counts for every instance on its own

#include <memory>
#include <string>

#include "Vwga_power_bench.h"
#include "verilated.h"
#include "verilated_cov.h"

int main(int argc, char** argv) {
    const std::unique_ptr<VerilatedContext> context{new VerilatedContext};
    context->commandArgs(argc, argv);

    // Verilator otherwise sums the counts of a module's instances into one, so the twelve
    // tiles would share one figure per net
    context->coveragep()->forcePerInstance(true);

    const std::unique_ptr<Vwga_power_bench> bench{new Vwga_power_bench{context.get()}};
    while (!context->gotFinish()) {
        bench->eval();
        if (!bench->eventsPending()) break;
        context->time(bench->nextTimeSlot());
    }
    if (!context->gotFinish()) {
        VL_PRINTF("POWER FAIL the simulation stopped without $finish\n");
        return 1;
    }
    bench->final();

    const std::string option = context->commandArgsPlusMatch("toggles=");
    if (!option.empty()) {
        const std::string file = option.substr(std::string{"+toggles="}.size());
        context->coveragep()->write(file.c_str());
        VL_PRINTF("POWER TOGGLES %s at %s\n", file.c_str(), std::to_string(context->time()).c_str());
    }
    return 0;
}
