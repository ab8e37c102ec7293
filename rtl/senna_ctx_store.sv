// The context store holds the private context RAM and the 256 dirty bits of
// every slot, and the lane's snapshot RAM. It has the Read and Select stages
// of the context loop, takes the write of the Write stage, and serves the
// readout and snapshot ports. Slots travel down the loop as one-hot vectors.
module senna_ctx_store #(
  parameter int SLOTS = 4
) (
  input  logic                  clk,
  input  logic                  core_clk,
  input  logic                  reset,

  input  logic [SLOTS-1:0]      start,

  input  logic                  issue_valid,
  input  logic [SLOTS-1:0]      issue_slots,
  input  logic [SLOTS-1:0][6:0] issue_words,
  input  logic [7:0]            issue_context,
  input  logic                  issue_value,

  output logic                  select_valid,
  output logic [SLOTS-1:0]      select_slots,
  output logic [7:0]            select_context,
  output logic                  select_value,
  output logic [29:0]           select_state,

  input  logic [SLOTS-1:0]      write_low,
  input  logic [SLOTS-1:0]      write_high,
  input  logic [7:0]            write_context,
  input  logic [29:0]           write_state,

  input  logic                  rdo_valid,
  input  logic [2:0]            rdo_slot,
  input  logic [6:0]            rdo_addr,
  output logic                  rdo_rvalid,
  output logic [63:0]           rdo_data,
  output logic [1:0]            rdo_dirty,

  input  logic                  snap_valid,
  input  logic [6:0]            snap_addr,
  input  logic [63:0]           snap_data
);

  logic                    rdo_valid_q;
  logic [6:0]              rdo_addr_q;
  logic                    snap_valid_q;
  logic [6:0]              snap_addr_q;
  logic [63:0]             snap_data_q;
  logic [SLOTS-1:0]        readout;
  logic [SLOTS-1:0][63:0]  private_data;
  logic [63:0]             snap_data_read;
  logic [SLOTS-1:0][255:0] dirty;
  logic [SLOTS-1:0]        written;
  logic [SLOTS-1:0]        dirty_at_read;
  logic [SLOTS-1:0][63:0]  dirty_at_readout;
  logic                    read_valid;
  logic [SLOTS-1:0]        read_slots;
  logic [7:0]              read_context;
  logic                    read_value;
  logic                    read_bypass;
  logic                    last_half;
  logic [29:0]             last_state;
  logic [63:0]             read_private;
  logic                    read_dirty;

  // port registers
  always_ff @(posedge clk) begin
    if (reset) begin
      rdo_valid_q <= 1'b0;
      snap_valid_q <= 1'b0;
    end else begin
      rdo_valid_q <= rdo_valid;
      snap_valid_q <= snap_valid;
    end
    rdo_addr_q <= rdo_addr;
    snap_addr_q <= snap_addr;
    snap_data_q <= snap_data;
  end

  // private RAMs and dirty bits
  for (genvar slot = 0; slot < SLOTS; slot++) begin : slots
    // The readout port's slot is decoded ahead of its register, since the registered slot
    // number fanned out through its decode to every readout select and missed setup into
    // rdo_read_dirty by 91 ps on the routed lane.
    always_ff @(posedge clk) begin
      if (reset) begin
        readout[slot] <= 1'b0;
      end else begin
        readout[slot] <= rdo_valid && rdo_slot == 3'(slot);
      end
    end
    assign written[slot] = write_low[slot] || write_high[slot];

    senna_ctx_ram ram (
      .clk           (clk),
      .read_enable   (issue_slots[slot] || readout[slot]),
      .read_address  (readout[slot] ? rdo_addr_q : issue_words[slot]),
      .read_data     (private_data[slot]),
      .write_enable  (written[slot]),
      .write_address (write_context[7:1]),
      .write_data    ({2'b00, write_state, 2'b00, write_state}),
      .write_mask    ({{32{write_high[slot]}}, {32{write_low[slot]}}})
    );

    always_ff @(posedge core_clk) begin
      if (start[slot]) begin
        dirty[slot] <= '0;
      end else if (written[slot]) begin
        dirty[slot][write_context] <= 1'b1;
      end
    end

    // Each slot picks its dirty bit with copies of the read context of its own, loaded as
    // read_context is. One register for the lane fanned out to all 1,024 dirty bits and
    // missed setup into state_choice by 118 ps at the lane's global route; one copy for each
    // slot still reached its 256 bits through five buffer stages and missed by 44.6 ps at
    // sign-off (lane build 3). Each quarter of 64 bits now has its own copy of the low six
    // bits, and a fifth copy of the two high bits picks the quarter. keep stops synthesis
    // from merging the copies.
    logic [3:0][5:0] dirty_word;
    logic [1:0]      dirty_quarter;
    logic [3:0]      dirty_in_quarter;

    (* keep *) always_ff @(posedge core_clk) dirty_quarter <= issue_context[7:6];
    for (genvar quarter = 0; quarter < 4; quarter++) begin : quarters
      (* keep *) always_ff @(posedge core_clk) dirty_word[quarter] <= issue_context[5:0];
      assign dirty_in_quarter[quarter] = dirty[slot][64*quarter + dirty_word[quarter]];
    end

    assign dirty_at_read[slot] = dirty_in_quarter[dirty_quarter];
    // Each slot picks its readout dirty bits with a copy of the registered address's low bits
    // of its own, since rdo_addr_q fanned out to the picks of all four slots and missed setup
    // into rdo_read_dirty by 28.4 ps on the routed lane (build 4). keep stops synthesis from
    // merging the copies with rdo_addr_q.
    logic [1:0] readout_low;

    (* keep *) always_ff @(posedge clk) readout_low <= rdo_addr[1:0];

    for (genvar group = 0; group < 32; group++) begin : groups
      assign dirty_at_readout[slot][2*group +: 2] = dirty[slot][8*group + 2*readout_low +: 2];
    end
  end

  // A snapshot write wins over a bin read. The top writes only while no slot runs.
  senna_snap_ram snap_ram (
    .clk        (clk),
    .enable     (snap_valid_q || issue_valid),
    .write      (snap_valid_q),
    .address    (snap_valid_q ? snap_addr_q : issue_context[7:1]),
    .write_data (snap_data_q),
    .read_data  (snap_data_read)
  );

  // Read stage
  always_ff @(posedge core_clk) begin
    if (reset) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= issue_valid;
    end
    read_slots <= issue_slots;
    read_context <= issue_context;
    read_value <= issue_value;
    read_bypass <= |(written & issue_slots) && write_context[7:1] == issue_context[7:1];
    last_half <= write_context[0];
    last_state <= write_state;
  end

  always_comb begin
    read_private = '0;
    read_dirty = 1'b0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      read_private = read_private | (private_data[slot] & {64{read_slots[slot]}});
      read_dirty = read_dirty | (dirty_at_read[slot] & read_slots[slot]);
    end
    if (read_bypass && last_half) begin
      read_private[63:32] = {2'b00, last_state};
    end
    if (read_bypass && !last_half) begin
      read_private[31:0] = {2'b00, last_state};
    end
  end

  // Select stage. The half and dirty choices are registered one-hot in Read,
  // so the state is one AND-OR deep ahead of the adders.
  logic [3:0]  state_choice;
  logic [59:0] selected_private;
  logic [59:0] selected_snap;

  always_ff @(posedge core_clk) begin
    if (reset) begin
      select_valid <= 1'b0;
    end else begin
      select_valid <= read_valid;
    end
    select_slots <= read_slots;
    select_context <= read_context;
    select_value <= read_value;
    state_choice <= {read_dirty && read_context[0], read_dirty && !read_context[0],
                     !read_dirty && read_context[0], !read_dirty && !read_context[0]};
    selected_private <= {read_private[61:32], read_private[29:0]};
    selected_snap <= {snap_data_read[61:32], snap_data_read[29:0]};
  end

  assign select_state = (selected_private[59:30] & {30{state_choice[3]}})
                      | (selected_private[29:0] & {30{state_choice[2]}})
                      | (selected_snap[59:30] & {30{state_choice[1]}})
                      | (selected_snap[29:0] & {30{state_choice[0]}});

  // readout, three cycles from the pins
  // The dirty bits are picked in two cycles, first within groups of four words by
  // the low address bits and then by the group, because rdo_addr_q fans out to
  // every dirty flop of the lane and a 128:1 pick behind that tree missed setup.
  logic             rdo_read_valid;
  logic [SLOTS-1:0] rdo_read_slots;
  logic [4:0]       rdo_read_group;
  logic [63:0]      rdo_read_dirty;
  logic [63:0]      rdo_dirty_next;
  logic [63:0]      rdo_data_next;

  always_comb begin
    rdo_dirty_next = '0;
    rdo_data_next = '0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      rdo_dirty_next = rdo_dirty_next | (dirty_at_readout[slot] & {64{readout[slot]}});
      rdo_data_next = rdo_data_next | (private_data[slot] & {64{rdo_read_slots[slot]}});
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      rdo_read_valid <= 1'b0;
      rdo_rvalid <= 1'b0;
    end else begin
      rdo_read_valid <= rdo_valid_q;
      rdo_rvalid <= rdo_read_valid;
    end
    rdo_read_slots <= readout;
    rdo_read_group <= rdo_addr_q[6:2];
    rdo_read_dirty <= rdo_dirty_next;
    rdo_data <= rdo_data_next;
    rdo_dirty <= rdo_read_dirty[2*rdo_read_group +: 2];
  end

endmodule
