#include <memory>

#include "Vbench.h"
#include "verilated.h"
#include "verilated_cov.h"

int main(int argc, char** argv) {
    const std::unique_ptr<VerilatedContext> context{new VerilatedContext};
    context->threads(1);
    context->commandArgs(argc, argv);

    // The four partitions are instances of one module, so points stay per instance: by
    // default the coverage file sums every instance into one count.
    context->coveragep()->forcePerInstance(true);

    const std::unique_ptr<Vbench> bench{new Vbench{context.get(), ""}};
    while (!context->gotFinish()) {
        bench->eval();
        if (!bench->eventsPending())
            break;
        context->time(bench->nextTimeSlot());
    }
    bench->final();
    context->coveragep()->write();
    return 0;
}
