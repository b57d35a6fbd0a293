#include <algorithm>
#include <cmath>
#include <cstdio>
#include <cstdlib>
#include <memory>
#include <string>
#include <vector>

#include "Vlemhi_tb.h"
#include "verilated.h"
#include "verilated_saif_c.h"

struct Window {
    std::string file;
    double from_ns;
    double to_ns;
};

// Each +window=FILE,FROM_NS,TO_NS gets its own SAIF file
static std::vector<Window> parse_windows(int argc, char** argv) {
    std::vector<Window> windows;
    const std::string key = "+window=";
    for (int i = 1; i < argc; i++) {
        const std::string argument = argv[i];
        if (argument.compare(0, key.size(), key) != 0) continue;
        const std::string value = argument.substr(key.size());
        const size_t first = value.find(',');
        const size_t second = value.find(',', first + 1);
        if (first == std::string::npos || second == std::string::npos) {
            std::fprintf(stderr, "power_windows: bad argument %s\n", argument.c_str());
            std::exit(2);
        }
        windows.push_back({value.substr(0, first), std::atof(value.substr(first + 1, second - first - 1).c_str()),
                           std::atof(value.substr(second + 1).c_str())});
    }
    std::sort(windows.begin(), windows.end(),
              [](const Window& a, const Window& b) { return a.from_ns < b.from_ns; });
    for (size_t i = 0; i < windows.size(); i++) {
        const bool overlaps = i > 0 && windows[i].from_ns < windows[i - 1].to_ns;
        if (windows[i].to_ns <= windows[i].from_ns || overlaps) {
            std::fprintf(stderr, "power_windows: window %s is empty or overlaps\n", windows[i].file.c_str());
            std::exit(2);
        }
    }
    return windows;
}

int main(int argc, char** argv) {
    const std::unique_ptr<VerilatedContext> context{new VerilatedContext};
    context->threads(1);
    context->commandArgs(argc, argv);
    context->traceEverOn(true);
    const std::vector<Window> windows = parse_windows(argc, argv);
    const std::unique_ptr<Vlemhi_tb> bench{new Vlemhi_tb{context.get(), ""}};

    // Simulation time counts in units of the time precision
    const double units_per_ns = std::pow(10.0, -9 - context->timeprecision());
    size_t next = 0;
    std::unique_ptr<VerilatedSaifC> saif;
    uint64_t opened = 0;

    // TIME LOOP
    // Dump times count from the opening of the window, because the SAIF
    // writer takes its duration from time zero. A window is closed with one
    // more dump at its end time, as nothing changes between the last
    // evaluated slot and the next one.
    while (!context->gotFinish()) {
        const uint64_t now = context->time();
        if (saif && now > windows[next].to_ns * units_per_ns) {
            saif->dump(static_cast<uint64_t>(windows[next].to_ns * units_per_ns) - opened);
            saif->close();
            saif.reset();
            std::printf("power_windows: closed %s at %.1f ns\n", windows[next].file.c_str(), windows[next].to_ns);
            next++;
        }

        bench->eval();

        if (!saif && next < windows.size() && now >= windows[next].from_ns * units_per_ns) {
            saif.reset(new VerilatedSaifC);
            bench->trace(saif.get(), 99);
            saif->open(windows[next].file.c_str());
            opened = now;
            std::printf("power_windows: opened %s at %.1f ns\n", windows[next].file.c_str(), now / units_per_ns);
        }
        if (saif) saif->dump(now - opened);

        if (!bench->eventsPending()) break;
        context->time(bench->nextTimeSlot());
    }

    if (saif) {
        saif->close();
        std::printf("power_windows: window %s was cut short by the end of the run\n", windows[next].file.c_str());
    }
    bench->final();
    if (next < windows.size()) {
        std::printf("power_windows: %zu of %zu windows dumped\n", next, windows.size());
        return 1;
    }
    return 0;
}
