// Bench driver with a switching activity window
#include <cmath>
#include <cstdint>
#include <cstdlib>
#include <cstdio>
#include <memory>
#include <string>

#include "verilated.h"
#include "verilated_saif_c.h"
#include "Vrpu_tb.h"

static std::string plusarg(const char* name) {
  const std::string match = Verilated::commandArgsPlusMatch(name);
  const std::string prefix = std::string("+") + name;
  return match.size() > prefix.size() ? match.substr(prefix.size()) : "";
}

int main(int argc, char** argv) {
  auto context = std::make_unique<VerilatedContext>();
  context->commandArgs(argc, argv);
  context->traceEverOn(true);
  auto bench = std::make_unique<Vrpu_tb>(context.get(), "TOP");

  // Window in ns, held in the bench's 1 ps precision
  const std::string path = plusarg("power_saif=");
  const std::string from_text = plusarg("power_from_ns=");
  const std::string to_text = plusarg("power_to_ns=");
  const bool wanted = !path.empty();
  if (wanted && (from_text.empty() || to_text.empty())) {
    std::fprintf(stderr, "power: +power_saif needs +power_from_ns and +power_to_ns\n");
    return 2;
  }
  const uint64_t from = wanted ? static_cast<uint64_t>(std::llround(std::atof(from_text.c_str()) * 1000.0)) : 0;
  const uint64_t to = wanted ? static_cast<uint64_t>(std::llround(std::atof(to_text.c_str()) * 1000.0)) : 0;
  if (wanted && to <= from) {
    std::fprintf(stderr, "power: window %s to %s ns is empty\n", from_text.c_str(), to_text.c_str());
    return 2;
  }

  std::unique_ptr<VerilatedSaifC> saif;
  bool opened = false;
  bool closed = false;
  while (!context->gotFinish()) {
    bench->eval();
    const uint64_t now = context->time();

    // Trace the design alone from the window's start
    if (wanted && !opened && now >= from) {
      saif = std::make_unique<VerilatedSaifC>();
      saif->dumpvars(99, "TOP.rpu_tb.dut");
      bench->trace(saif.get(), 99);
      saif->open(path.c_str());
      std::printf("power: activity from %.3f ns into %s\n", now / 1000.0, path.c_str());
      std::fflush(stdout);
      opened = true;
    }
    if (saif)
      saif->dump(now);
    if (!bench->eventsPending())
      break;

    // Step to the window's edges exactly, so that it has the length asked for
    const uint64_t next = bench->nextTimeSlot();
    if (wanted && !opened && now < from && next > from) {
      context->time(from);
      continue;
    }
    if (saif && next > to) {
      if (to > now)
        saif->dump(to);
      saif->close();
      saif.reset();
      closed = true;
      std::printf("power: activity closed at %.3f ns\n", to / 1000.0);
      std::fflush(stdout);
    }
    context->time(next);
  }
  bench->final();

  // A window that the run never reached or left open is an error
  if (saif) {
    saif->close();
    std::fprintf(stderr, "power: the run ended inside the window\n");
    return 3;
  }
  if (wanted && !closed) {
    std::fprintf(stderr, "power: the run ended before the window\n");
    return 3;
  }
  return 0;
}
