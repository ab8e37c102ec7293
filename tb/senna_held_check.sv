// Held counters and the cleared flag against APB counter reads, and the snapshot handshake
// through APB resets, bound into the bench by tb/bench.mk
module senna_held_check (
  input logic         apb_pclk,
  input logic         apb_presetn,
  input logic         apb_psel,
  input logic         apb_penable,
  input logic         apb_pwrite,
  input logic [11:0]  apb_paddr,
  input logic         apb_pready,
  input logic [159:0] held_counters,
  input logic         counters_cleared,
  input logic         clk,
  input logic         snapshot_request,
  input logic         apb_active,
  input logic         active_sync,
  input logic         copy
);
  logic [159:0] held_at_edge;
  bit changed_in_setup;
  bit waited;
  int errors;

  function void report(string message);
    errors++;
    $display("BENCH ERROR held counters at %0t ps: %s", $time, message);
  endfunction

  // A counter read must see the held counters steady in its setup and access
  // phases. A read that waits for a snapshot in flight is the exception: the
  // snapshot may change them in its setup or wait cycles, but never in the
  // cycle in which the read ends. Each check covers the cycle that the edge
  // ends, as seen on the pins.
  always @(posedge apb_pclk) begin
    bit changed;
    changed = held_counters !== held_at_edge;
    held_at_edge = held_counters;
    if (!(apb_presetn && apb_psel === 1'b1 && apb_pwrite === 1'b0 && apb_paddr >= 12'h020 && apb_paddr <= 12'h030)) begin
      changed_in_setup = 1'b0;
      waited = 1'b0;
    end else if (apb_penable !== 1'b1) begin
      changed_in_setup = changed;
      waited = 1'b0;
    end else if (apb_pready !== 1'b1) begin
      waited = 1'b1;
    end else if (changed) begin
      report($sformatf("changed in the last cycle of a read of %h", apb_paddr));
    end else if (changed_in_setup && !waited) begin
      report($sformatf("changed in the setup phase of a read of %h that did not wait", apb_paddr));
    end
  end

  // The cleared flag lives in the APB domain, so only a change on the edge that
  // ends the setup phase can reach the read. It is sampled mid-cycle to stay
  // clear of that edge.
  logic cleared_before;

  always @(negedge apb_pclk) begin
    if (apb_presetn && apb_psel === 1'b1 && apb_pwrite === 1'b0 && apb_paddr >= 12'h020 && apb_paddr <= 12'h030
        && apb_penable === 1'b1 && apb_pready === 1'b1 && counters_cleared !== cleared_before)
      report($sformatf("cleared flag changed on the edge that ended the setup phase of a read of %h", apb_paddr));
    cleared_before = counters_cleared;
  end

  // The request and apb_active cross through separate synchronizer flops, so
  // the request must not change on the edge where apb_active falls, or the core
  // may see it first and copy. The flops are sampled mid-cycle, and apb_presetn
  // on the edge, where it is steady.
  bit reset_at_edge;
  logic request_before;
  logic active_before;

  always @(posedge apb_pclk)
    reset_at_edge = !apb_presetn;

  always @(negedge apb_pclk) begin
    if (reset_at_edge && active_before === 1'b1 && snapshot_request !== request_before)
      report("snapshot request changed on the edge where apb_active fell; an APB reset may clear it only from its second cycle");
    request_before = snapshot_request;
    active_before = apb_active;
  end

  // no copy while the APB side is in reset
  always @(negedge clk)
    if (copy === 1'b1 && active_sync !== 1'b1)
      report("core copied the counters while active_sync was low; an APB reset must not make a copy");

  // after the bench's own verdict, so that the run fails
  final
    if (errors > 0)
      $display("BENCH FAIL held counters: %0d errors", errors);

endmodule

// The check reaches inside the design, so the sign-off bench leaves it out.
bind senna_re_tb senna_held_check held_check (
  .apb_pclk, .apb_presetn, .apb_psel, .apb_penable, .apb_pwrite, .apb_paddr, .apb_pready,
  .held_counters({dut.u_core_regs.held_candidates, dut.u_core_regs.held_context_bins,
                  dut.u_core_regs.held_bypass_bits, dut.u_core_regs.held_stall_cycles,
                  dut.u_core_regs.held_refused}),
  .counters_cleared(dut.u_apb.counters_cleared),
  .clk,
  .snapshot_request(dut.u_apb.snapshot_request), .apb_active(dut.u_apb.apb_active),
  .active_sync(dut.u_core_regs.active_sync), .copy(dut.u_core_regs.copy)
);
