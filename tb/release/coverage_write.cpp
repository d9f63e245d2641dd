#include "verilated.h"
#include "verilated_cov.h"

// the file name comes from +verilator+coverage+file+
extern "C" void coverage_write() {
    Verilated::threadContextp()->coveragep()->write();
}
