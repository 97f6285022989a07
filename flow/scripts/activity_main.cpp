#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <memory>
#include <string>

#include "Vbench.h"
#include "verilated.h"
#include "verilated_vcd_c.h"

static std::string plusarg(VerilatedContext* context, const std::string& name) {
  const std::string match = context->commandArgsPlusMatch(name.c_str());
  const std::string prefix = "+" + name + "=";
  if (match.compare(0, prefix.size(), prefix) != 0) return "";
  return match.substr(prefix.size());
}

int main(int argc, char** argv) {
  const std::unique_ptr<VerilatedContext> context{new VerilatedContext};
  context->threads(1);
  context->commandArgs(argc, argv);

  // the activity window, in ns, and the file that receives it
  const std::string file = plusarg(context.get(), "activity_file");
  const std::string scope = plusarg(context.get(), "activity_scope");
  const bool tracing = !file.empty();
  if (tracing) context->traceEverOn(true);
  const std::unique_ptr<Vbench> top{new Vbench{context.get(), ""}};
  std::unique_ptr<VerilatedVcdC> trace;
  uint64_t start = 0;
  uint64_t end = 0;
  if (tracing) {
    const std::string start_text = plusarg(context.get(), "activity_start_ns");
    const std::string end_text = plusarg(context.get(), "activity_end_ns");
    if (start_text.empty() || end_text.empty()) {
      std::fprintf(stderr, "activity: +activity_start_ns and +activity_end_ns are required\n");
      return 2;
    }
    const double precision = context->timeprecision() < 0 ? -context->timeprecision() : 0;
    double scale = 1.0;
    for (int digit = 9; digit < precision; digit++) scale *= 10.0;
    start = static_cast<uint64_t>(std::atof(start_text.c_str()) * scale + 0.5);
    end = static_cast<uint64_t>(std::atof(end_text.c_str()) * scale + 0.5);
    if (end <= start) {
      std::fprintf(stderr, "activity: empty window\n");
      return 2;
    }
    trace.reset(new VerilatedVcdC);
    top->trace(trace.get(), 99);
    if (!scope.empty()) trace->dumpvars(99, scope);
    trace->open(file.c_str());
  }

  // the first dump after the start is a full one, so the file holds the window alone
  bool open = tracing;
  bool covered = false;
  while (!context->gotFinish()) {
    top->eval();
    const uint64_t now = context->time();
    if (open && now >= start) trace->dump(now);
    if (open && now >= end) {
      trace->close();
      open = false;
      covered = true;
    }
    if (!top->eventsPending()) break;
    context->time(top->nextTimeSlot());
  }
  top->final();

  if (!context->gotFinish()) {
    std::fprintf(stderr, "activity: simulation stopped without $finish\n");
    return 3;
  }
  if (tracing && !covered) {
    if (open) trace->close();
    std::fprintf(stderr, "activity: the run ended before the window closed\n");
    return 4;
  }
  return 0;
}
