`verilator_config
// Scan chains are stitched in the flow, so the lane reads no scan input yet.
lint_off -rule UNUSEDSIGNAL -file "*rtl/senna_lane.sv" -match "*'scan_in'*"
// Bits 31:30 of each half of a snapshot word are zero by the state format.
lint_off -rule UNUSEDSIGNAL -file "*rtl/senna_ctx_store.sv" -match "*'snap_data_read'*"
// The walker is linted with its own unit bench.
lint_off -file "*rtl/senna_walker*.sv"
