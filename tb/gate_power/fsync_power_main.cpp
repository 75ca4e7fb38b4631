// Windowed activity dump

#include <cstdio>
#include <cstdlib>
#include <memory>
#include <string>

#include "Vfsync_power_tb.h"
#include "verilated.h"
#include "verilated_vcd_c.h"

static std::string plusarg(VerilatedContext& context, const std::string& name) {
  const std::string match = context.commandArgsPlusMatch((name + "=").c_str());
  return match.empty() ? std::string() : match.substr(name.size() + 2);
}

int main(int argc, char** argv) {
  auto context = std::make_unique<VerilatedContext>();
  context->commandArgs(argc, argv);
  context->traceEverOn(true);
  auto top = std::make_unique<Vfsync_power_tb>(context.get(), "");

  // Read the window, in ns, and the dump file
  const std::string vcd_file = plusarg(*context, "power_vcd");
  const std::string from_text = plusarg(*context, "power_from_ns");
  const std::string to_text = plusarg(*context, "power_to_ns");
  const bool dumping = !vcd_file.empty();
  if (dumping && (from_text.empty() || to_text.empty())) {
    std::fprintf(stderr, "power_main: +power_vcd needs +power_from_ns and +power_to_ns\n");
    return 2;
  }
  const double picoseconds = 1.0e3;
  const uint64_t from_time = dumping ? static_cast<uint64_t>(std::atof(from_text.c_str()) * picoseconds) : 0;
  const uint64_t to_time = dumping ? static_cast<uint64_t>(std::atof(to_text.c_str()) * picoseconds) : 0;

  VerilatedVcdC trace;
  if (dumping) {
    top->trace(&trace, 99);
  }
  bool open = false;
  bool closed = false;

  while (!context->gotFinish()) {
    top->eval();
    const uint64_t now = context->time();
    if (dumping && !open && !closed && now >= from_time) {
      trace.open(vcd_file.c_str());
      open = true;
      std::printf("POWER dump from %.1f ns\n", now / picoseconds);
    }
    if (open) {
      trace.dump(now);
      if (now >= to_time) {
        trace.close();
        open = false;
        closed = true;
        std::printf("POWER dump to %.1f ns\n", now / picoseconds);
      }
    }
    if (!top->eventsPending()) break;
    context->time(top->nextTimeSlot());
  }

  if (open) {
    trace.close();
    std::printf("POWER dump cut at %.1f ns by the end of the run\n", context->time() / picoseconds);
  }
  top->final();
  return 0;
}
