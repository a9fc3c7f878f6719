`verilator_config
// ============================================================================
// scan_flush.vlt : Verilator settings of the scan flush bench
// ============================================================================
// The kit's latches (DLL, DHL) and the clock gates' enable latches are
// latches by function.
lint_off -rule LATCH -file "*/scan_flush_cells.v"
