// ----------------------------------------------------------------------------
// flat_power_sim.cpp : gate-level simulation with a SAIF activity window
// ----------------------------------------------------------------------------

#include <cstdlib>
#include <cstring>
#include <memory>
#include <string>

#include "verilated.h"
#include "verilated_saif_c.h"
#include "Vbench.h"

static long plusarg(VerilatedContext* context, const char* name, long fallback) {
  std::string match = std::string(name) + "=";
  const char* found = context->commandArgsPlusMatch(match.c_str());
  if (!found || !*found) return fallback;
  return std::atol(found + match.size() + 1);
}

int main(int argc, char** argv) {
  auto context = std::make_unique<VerilatedContext>();
  context->commandArgs(argc, argv);
  context->traceEverOn(true);
  auto bench = std::make_unique<Vbench>(context.get());

  std::string saif = "activity.saif";
  const char* saif_arg = context->commandArgsPlusMatch("saif=");
  if (saif_arg && *saif_arg) saif = std::string(saif_arg).substr(6);

  // Activity is recorded from window_from_ps up to window_to_ps
  const long window_from_ps = plusarg(context.get(), "window_from_ps", -1);
  const long window_to_ps = plusarg(context.get(), "window_to_ps", -1);

  auto trace = std::make_unique<VerilatedSaifC>();
  bench->trace(trace.get(), 99);
  bool opened = false;
  bool closed = false;
  long opened_ps = 0;
  long closed_ps = 0;

  while (!context->gotFinish()) {
    bench->eval();
    const long now_ps = static_cast<long>(context->time());
    const bool active = now_ps >= window_from_ps && now_ps < window_to_ps;
    if (active && !opened) {
      trace->open(saif.c_str());
      opened = true;
      opened_ps = now_ps;
    }
    if (opened && !closed) trace->dump(context->time());
    if (!active && opened && !closed) {
      trace->close();
      closed = true;
      closed_ps = now_ps;
    }
    if (!bench->eventsPending()) break;
    context->time(bench->nextTimeSlot());
  }
  bench->final();

  // The window must have opened and closed inside the run
  if (!opened || !closed) {
    if (opened) trace->close();
    std::printf("FAIL activity window %s\n", opened ? "did not close before the end" : "never opened");
    return 3;
  }
  std::printf("WINDOW %ld %ld ps\n", opened_ps, closed_ps);
  return 0;
}
