// ==============================================================================
// access.f
// Testbench with the macro access monitor bound in
// ==============================================================================
-f tests/xcheck/bench.f
tests/power/access_monitor.sv
