// The issue stage picks one slot with a ready bin per cycle, in rotation after
// the last slot that issued, and keeps a slot out while its bin is in Read,
// Select or Update. The grant is the walker's bin_taken and the private RAM's
// read enable, so the read of the chosen context is captured on the next edge.
module senna_issue #(
  parameter int SLOTS = 4
) (
  input  logic                  clk,
  input  logic                  reset,

  input  logic [SLOTS-1:0]      bin_valid,
  input  logic [SLOTS-1:0][7:0] bin_context,
  input  logic [SLOTS-1:0]      bin_value,
  output logic [SLOTS-1:0]      grant,

  output logic                  issue_valid,
  output logic [7:0]            issue_context,
  output logic                  issue_value,

  output logic [SLOTS-1:0]      in_flight
);

  logic [SLOTS-1:0] in_read;
  logic [SLOTS-1:0] in_select;
  logic [SLOTS-1:0] in_update;
  logic [SLOTS-1:0] in_write;
  logic [SLOTS-1:0] ready;
  logic [SLOTS-1:0] eligible;

  // Round robin pick. ahead[slot] holds the slots that come before it in this
  // cycle's rotation, registered at each issue, so the grant is two gates deep.
  logic [SLOTS-1:0][SLOTS-1:0] ahead;

  assign eligible = bin_valid & ready;
  assign issue_valid = |eligible;

  for (genvar slot = 0; slot < SLOTS; slot++) begin : picks
    assign grant[slot] = eligible[slot] && !(|(eligible & ahead[slot]));
  end

  always_comb begin
    issue_context = '0;
    issue_value = 1'b0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      issue_context = issue_context | (bin_context[slot] & {8{grant[slot]}});
      issue_value = issue_value | (bin_value[slot] & grant[slot]);
    end
  end

  // slots in the loop
  always_ff @(posedge clk) begin
    if (reset) begin
      in_read <= '0;
      in_select <= '0;
      in_update <= '0;
      in_write <= '0;
      ready <= '1;
    end else begin
      in_read <= grant;
      in_select <= in_read;
      in_update <= in_select;
      in_write <= in_update;
      ready <= ~(grant | in_read | in_select);
    end
  end

  // rotation after the last issuer, slot 0 first after reset
  function automatic logic [SLOTS-1:0] slots_ahead(input int slot, input int last);
    for (int other = 0; other < SLOTS; other++) begin
      slots_ahead[other] = (other + SLOTS - last - 1) % SLOTS < (slot + SLOTS - last - 1) % SLOTS;
    end
  endfunction

  for (genvar slot = 0; slot < SLOTS; slot++) begin : rotation
    always_ff @(posedge clk) begin
      if (reset) begin
        ahead[slot] <= slots_ahead(slot, SLOTS - 1);
      end else begin
        for (int last = 0; last < SLOTS; last++) begin
          if (grant[last]) begin
            ahead[slot] <= slots_ahead(slot, last);
          end
        end
      end
    end
  end

  assign in_flight = in_read | in_select | in_update | in_write;

endmodule
